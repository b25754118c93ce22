# ECO round on the routed design, fill, and the final DEF and netlist

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

file mkdir $layout/reports
set rules $kit/rcx_patterns.rules

# scan_en free for slew, its paths cut, as at the clock tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# routed design as it stands
extract_parasitics -for_timing -ext_model_file $rules
report_stage 9_eco_routed
foreach corner {SS FF} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/9_eco_routed.hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout/reports/9_eco_routed.limits.txt

# Each round repairs on extracted wires, routes the changed nets again and
# extracts; a round that loses is taken back. Slew, capacitance and setup
# go first with the delay cells barred, because repair_design otherwise
# takes an HB1xp67 as a slew buffer on the long detoured nets beside the
# south pin channels. Hold follows with them freed, and a last pass mends
# the limits that the hold cells break.
set repair_settings [list -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $layout/reports/9_eco.drc.rpt]]

# Clock leaves that the placement stretched across the south pin channels
# (a slot 3 leaf spans 52 um and reached 74.0 ps at SS and 66.5 ps at TT in
# run e8c, against 60 ps at TT) get a buffer at the far sinks, before the
# repairs below time the clocks. TT reads 0.9 of SS there, so only leaves
# over 64 ps at SS are split: splitting all fifteen over 50 ps moved the
# skew by up to 70 ps and left 187 routing violations (run e8e). The tree
# repair that evens out whole trees was tried first and undid itself.
set leaf_slew_aim 64.0
set split_leaves 0
foreach net [get_nets -hierarchical clknet_leaf*] {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set sinks [get_pins -of_objects $net -filter "direction == input"]
    set worst 0.0
    foreach sink $sinks {
        set worst [expr {max($worst, [get_property $sink slew_max])}]
    }
    if {$worst <= $leaf_slew_aim} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 15000} {
            lappend far $sink
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {![llength $far]} continue
    set location [list [expr {$sum_x / [llength $far] / 1000.0}] [expr {$sum_y / [llength $far] / 1000.0}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far -location $location \
        -buffer_name clock_leaf_split -net_name clock_leaf_split
    incr split_leaves
    puts [format "leaf %s: %.1f ps, %d far sinks buffered at %.1f %.1f" [get_full_name $net] $worst \
        [llength $far] {*}$location]
}
if {$split_leaves} {
    set edits [follow_edits -detailed {*}$repair_settings]
    puts "clock leaves split: $split_leaves, $edits"
}
repair_routed_timing -rounds 3 -more_rounds -setup_margin 10 -skip_hold {*}$repair_settings
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 3 -more_rounds -setup_margin 10 -hold_margin $::env(HOLD_AIM_ECO) -skip_design \
    {*}$repair_settings
set_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 2 -more_rounds -setup_margin 10 -skip_hold {*}$repair_settings

# fill, supplies and a last check of the wiring
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -output_drc $layout/reports/9_eco.drc.rpt
check_wiring

# The DEF goes out before extraction, which drops the router's patches.
save_stage heulandite
write_verilog -remove_cells {TAPCELL* FILLER*} $layout/heulandite.v

extract_parasitics -for_timing -ext_model_file $rules
report_stage 9_eco
foreach corner {SS FF} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/9_eco.hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout/reports/9_eco.limits.txt
puts [exec cat $layout/reports/9_eco.limits.txt]
