# The scratch session of the metal-only change routes the changed nets alone, and every
# other net leaves it without wires. Its routing is judged on the spliced layout, whose
# stage ends on the router's checks.
check_run -note [list routed off "judged on the spliced layout of the next step"]
source flow/metal_route.tcl
