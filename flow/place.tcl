# Global placement, scan stitching, repair at SS and detailed placement

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/scan.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

set density $::env(LAYOUT_DENSITY)

# first placement, for the chains
global_placement -density $density
stitch_scan_chains 7 $layout/scan_chains.tsv

# A buffer on every port: repair keeps these, where it may remove the
# output buffers that synthesis left.
buffer_ports

# delay cells on the hub stream inputs
# Their budget counts from a reference register's clock pin, and the timer
# takes back no common path between that pin and the capturing register,
# so the 5% derates on the whole hub tree (about 15 ps at FF) stand against
# the 0 ps minimum input delay. The port buffers become delay cells that
# cover it, where hold repair would add a cell to each.
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set swapped 0
foreach port [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}] {
    set name [get_full_name $port]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "input $name drives [llength $loads] pins, expected its port buffer alone"
    }
    $buffer swapMaster $delay_cell
    incr swapped
}
puts "place: $swapped hub stream inputs buffered by delay cells"

# input and scan port buffers at their pins
# Fixed before the timing-driven placement, so that the registers behind
# them are drawn toward the pins and the rest is placed around them. Only
# the macros and tap cells stand in their way yet. The clock ports have
# their trees, and scan_en gets its buffer in the ECO round.
set block [ord::get_db_block]
set buffers {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {core_clk hub_clk scan_en}} continue
    if {$direction ne "input" && ![string match scan_out* $name]} continue
    set pins [[[$block findBTerm $name] getNet] getITerms]
    set buffer [[lindex $pins 0] getInst]
    if {[llength $pins] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        error "port $name has [llength $pins] cell pins on its net, expected its port buffer alone"
    }
    dict set buffers $name $buffer
}
set reach [expr {12 * [$block getDbUnitsPerMicron]}]
set pins_x {}
set pins_y {}
dict for {name buffer} $buffers {
    lassign [port_center $name] x y
    lappend pins_x $x
    lappend pins_y $y
}
set near_x0 [expr {[tcl::mathfunc::min {*}$pins_x] - $reach}]
set near_x1 [expr {[tcl::mathfunc::max {*}$pins_x] + $reach}]
set near_y0 [expr {[tcl::mathfunc::min {*}$pins_y] - $reach}]
set near_y1 [expr {[tcl::mathfunc::max {*}$pins_y] + $reach}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box xMax] < $near_x0 || [$box xMin] > $near_x1 || [$box yMax] < $near_y0 || [$box yMin] > $near_y1} continue
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
fix_buffers_at_pins $buffers $obstacles
puts "place: [dict size $buffers] port buffers fixed at their pins"

# placement with the chains, timing and routability driven
global_placement -incremental -density $density -timing_driven -routability_driven
save_stage 5_1_global_place

# repair at SS
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
save_stage 5_place
write_verilog -remove_cells {TAPCELL*} $layout/5_place.v
