# Moves the buffer of scan_in[7] 114.48 um west of its pin, where release
# 2.0's placement left it, and writes LAYOUT_BROKEN.def for make
# check-scan-buffers-fault.

source $::env(LAYOUT_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[lindex [[[$block findBTerm scan_in\[7\]] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] buffer_x buffer_y
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$buffer_x - round(114.48 * $dbu)}] $buffer_y
write_def $::env(LAYOUT_BROKEN).def
