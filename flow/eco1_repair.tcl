# ECO 1: the ECO round on the routed patch, fill, and the final DEF and netlist

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

file mkdir $layout/reports
set rules $kit/rcx_patterns.rules

# scan_en free for slew, its paths cut, as at the clock tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_eco1_routed
foreach corner {SS FF} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/11_eco1_routed.hold_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/11_eco1_routed.setup_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout/reports/11_eco1_routed.limits.txt

# Setup and limits first, with the delay cells barred, so that repair_design
# never takes one as a slew buffer. The setup aim is the release's own reading
# in this session (140 ps at SS), less 5 ps, so that only paths the patch made
# are worked on. Hold follows with the delay cells freed, at the release's aim.
# The fillers go first so that repair can place cells, and come back after.
remove_fillers
repair_routed_timing -rounds 3 -skip_hold -setup_margin $::env(ECO_SETUP_AIM) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $layout/reports/11_eco1.drc.rpt]
report_stage 11_eco1_setup
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_routed_timing -rounds 3 -skip_design -hold_margin $::env(HOLD_AIM_ECO) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $layout/reports/11_eco1.drc.rpt]
set_dont_use {HB*xp67_ASAP7_75t_*}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -output_drc $layout/reports/11_eco1.drc.rpt
check_wiring

# The DEF goes out before extraction, which drops the router's patches.
save_stage heulandite
write_verilog -remove_cells {TAPCELL* FILLER*} $layout/heulandite.v

extract_parasitics -for_timing -ext_model_file $rules
report_stage 11_eco1
foreach corner {SS FF} {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/11_eco1.hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout/reports/11_eco1.limits.txt
puts [exec cat $layout/reports/11_eco1.limits.txt]
