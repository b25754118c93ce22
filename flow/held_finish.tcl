# A layout whose few changed nets were routed apart and spliced in: checks,
# the stage's database, netlist and parasitics, and its reports

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
set stage $::env(HELD_STAGE)
set rules $kit/rcx_patterns.rules

# wiring and rules of the spliced layout
set faults [check_wiring -verbose]
if {$faults > 0} {
    error "$stage: check_wiring finds $faults faults in the spliced wiring"
}
detailed_route -check_only -output_drc $layout/reports/$stage.drc.rpt
check_placement -verbose

# Spare cells stay as they are through every later step; DEF does not
# carry the mark, so it is set again here.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# The DEF goes out before extraction, which drops the router's patches.
save_stage $stage
write_verilog -remove_cells {TAPCELL* FILLER*} $layout/$stage.v

extract_parasitics -for_timing -ext_model_file $rules
write_spef $layout/$stage.spef
report_stage $stage
foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
        > $layout/reports/$stage.hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout/reports/$stage.limits.txt
puts [exec cat $layout/reports/$stage.limits.txt]
