# Global route of the placed design: congestion, timing and M6 use per pin band

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

file mkdir $layout/reports
global_route -allow_congestion -congestion_report_file $layout/reports/6_groute_unrepaired.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute_unrepaired

# repair on global-route wires, which run longer than placement foresaw
# where they bend around the crowded M6 over the macros
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $layout/reports/6_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_groute

write_guides $layout/6_groute.guide
source $::env(LAYOUT_FLOW)/bands.tcl
save_stage 6_groute
