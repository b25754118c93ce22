# Scan port buffers of the final layout at their pins
#
# Runs in the router on LAYOUT_INPUT (the final DEF). Every scan port's net
# joins its pin to one cell, and that cell lies within the reach below, so
# that the hand-off model sees a short port wire. Exits 1 on a failure.

source $::env(LAYOUT_FLOW)/setup.tcl

# The ports at the ends of the central channel stand over the macro
# keep-out, and the ECO round finds their buffers free sites in the full
# rows beside it, up to 4.9 um out.
set reach 5.0
set expected_ports 17

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set problems {}
set farthest 0.0
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(en|in\[\d+\]|out\[\d+\])$} $name]} continue
    incr ports
    set net [$bterm getNet]
    set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $iterms] != 1} {
        lappend problems "$name reaches [llength $iterms] cell pins, not its buffer alone"
        continue
    }
    set iterm [lindex $iterms 0]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lappend problems "[[$iterm getInst] getName] on $name has no pin shape"
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set gap [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $dbu}]
    set farthest [expr {max($farthest, $gap)}]
    if {$gap > $reach} {
        lappend problems [format "%s buffer %s is %.2f um from its pin" $name [[$iterm getInst] getName] $gap]
    }
}
if {$ports != $expected_ports} {
    lappend problems "found $ports scan ports, expected $expected_ports"
}

if {[llength $problems]} {
    foreach problem $problems {
        puts "SCAN-BUFFERS FAIL: $problem"
    }
    exit 1
}
puts [format "SCAN-BUFFERS PASS: %d scan port buffers within %.1f um of their pins, farthest %.2f um" \
    $ports $reach $farthest]
