# ECO round on the routed design and fill, before the spare cells

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/scan.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

file mkdir $layout/reports
set rules $kit/rcx_patterns.rules

# scan_en free for slew, its paths cut, as at the clock tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# scan port buffers to their pins
# Moved on the routed block, where each lands on a free site, so that no
# other cell moves; their nets are routed again.
global_route -start_incremental
set touched {}
foreach inst [place_scan_port_buffers] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $layout/reports/9_eco_scan.drc.rpt
puts "eco: [dict size $touched] nets of the scan port buffers routed again"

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
# the limits that the hold cells break, aiming 5 ps under the slew limits:
# without that margin its rounds were taken back and left one select net
# of the crossbar at 330 ps against 320 (run r4).
set repair_settings [list -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $layout/reports/9_eco.drc.rpt]]
repair_routed_timing -rounds 3 -more_rounds -setup_margin 10 -skip_hold {*}$repair_settings
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 3 -more_rounds -setup_margin 10 -hold_margin $::env(HOLD_AIM_ECO) -skip_design \
    {*}$repair_settings
set_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 2 -more_rounds -setup_margin 10 -skip_hold -design_args {-slew_margin 5} \
    {*}$repair_settings

# fill, supplies and a last check of the wiring
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -output_drc $layout/reports/9_eco.drc.rpt
check_wiring

# The DEF goes out before extraction, which drops the router's patches.
save_stage 9_eco
write_verilog -remove_cells {TAPCELL* FILLER*} $layout/9_eco.v

extract_parasitics -for_timing -ext_model_file $rules
report_stage 9_eco
foreach corner {SS FF} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/9_eco.hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout/reports/9_eco.limits.txt
puts [exec cat $layout/reports/9_eco.limits.txt]
