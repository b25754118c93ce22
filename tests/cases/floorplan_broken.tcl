# Breaks the placed design once for each rule of the floorplan check
#
# Writes LAYOUT_BROKEN.def for make check-floorplan-fault. Every change is
# a deliberate fault.

source $::env(LAYOUT_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# utilization: a die 20 um narrower than the outline
set narrow [odb::Rect]
$narrow init [$die xMin] [$die yMin] [expr {[$die xMax] - 20 * $dbu}] [$die yMax]
$block setDieArea $narrow

# keep-out: a cell moved against a page-buffer macro
set macro [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]}}] 0]
set cell [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R" ? $inst : [continue]}}] 0]
set box [$macro getBBox]
$cell setPlacementStatus PLACED
$cell setLocation [$box xMax] [$box yMin]

# pin side and pin order: one port on the south edge, two ingress bits swapped
set top [expr {[$die yMax] / double($dbu)}]
foreach port {s_axis_tdata[4] s_axis_tdata[5]} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x($port) [expr {[$pin xCenter] / double($dbu)}]
}
place_pin -pin_name s_axis_tdata\[4\] -layer M5 -location [list $x(s_axis_tdata\[5\]) $top] -force_to_die_boundary
place_pin -pin_name s_axis_tdata\[5\] -layer M5 -location [list $x(s_axis_tdata\[4\]) $top] -force_to_die_boundary
place_pin -pin_name irq_error\[0\] -layer M5 -location [list 200 0] -force_to_die_boundary

# orientation: a page-buffer macro turned
$macro setPlacementStatus PLACED
$macro setOrient R180

# chain: one scan flop taken off its chain
set flop [lindex [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}] 100]
[$flop findITerm SI] disconnect

write_def $::env(LAYOUT_BROKEN).def
