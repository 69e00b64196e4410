# setup endpoints of a routed layout by path class, on the flow's extracted wires
source flow/settings.tcl
source flow/checks.tcl
set out $::env(PNR_OUT)
set stage_db $out/final.odb
source flow/open_timed.tcl
read_spef -corner slow $out/final_slow.spef
read_spef -corner fast $out/final_fast.spef
write_endpoint_classes $out/reports/final_classes.rpt slow $::env(CLASS_BOUND)
