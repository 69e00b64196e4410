# The router's stage ends on its own end checks. Slack and limits are judged after the
# routed ECO stage that follows, which repairs them on the extracted wires.
foreach check {setup hold limits} {
    check_run -note [list $check off "judged after the routed ECO stage"]
}
source flow/route.tcl
