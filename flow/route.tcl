# Global and detailed route on M2 to M7, each a stage of its own
#
# ROUTE_STEP is global (from the clock tree stage's DEF) or detailed (from
# the global route's DEF and guides).

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

set step $::env(ROUTE_STEP)
file mkdir $layout/reports

if {$step eq "global"} {
    estimate_parasitics -placement
    read_sdc $::env(LAYOUT_SDC)

    # scan_en free for slew, its paths cut, as at the clock tree
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]

    # The south read band of the pin channels east of the central channel
    # stays over the router's adjusted M6 capacity, about 26% of the die
    # over 100%, on every placement of the 900 MHz netlist tried. Detailed
    # routing clears it, so the global route keeps its overflow, and the
    # router's violations at the end of the flow decide.
    global_route -allow_congestion -congestion_report_file $layout/reports/7_groute_tree.congestion.rpt
    estimate_parasitics -global_routing
    report_stage 7_groute_unrepaired

    # repair on the global routes at SS and FF
    # Hold cells added here are routed with everything else, and the ECO
    # round only catches the ends that detailed routing moves. The kit's
    # delay cells are freed for hold alone, where one of them replaces two
    # or three buffers.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10
    unset_dont_use {HB*xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin $::env(HOLD_AIM_GROUTE)
    set_dont_use {HB*xp67_ASAP7_75t_*}
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $layout/reports/7_groute.congestion.rpt
    check_placement -verbose

    estimate_parasitics -global_routing
    report_stage 7_groute
    write_guides $layout/7_groute.guide
    save_stage 7_groute
} elseif {$step eq "detailed"} {
    read_guides $layout/7_groute.guide

    detailed_route -output_drc $layout/reports/8_route.drc.rpt
    check_placement -verbose
    check_wiring

    # The DEF goes out before extraction, which drops the router's patches.
    save_stage 8_route

    extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
    report_stage 8_route
} else {
    error "ROUTE_STEP is $step, not global or detailed"
}
