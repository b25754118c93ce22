# Clock trees at SS, an early branch for the macros, repair at SS and FF

source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# macro clock pins off the clocks
# The tree builder would balance the macros with the registers, so they
# come off the clock nets here and get their own branch once the register
# trees stand.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        dict lappend macro_clocks [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
}
dict for {clock pins} $macro_clocks {
    puts "cts: [llength $pins] macro clock pins taken off $clock"
}

# clock gates to the centre of their sinks
# Each gate's output gets a tree of its own, so a gate at the centroid of
# its sinks keeps that tree short on every side. The gate then sits apart
# from its enable logic, which repair below pays for.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set moves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {!$sinks} continue
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {$sum_x / $sinks - [$master getWidth] / 2}]
    set new_y [expr {$sum_y / $sinks - [$master getHeight] / 2}]
    $inst setLocation $new_x $new_y
    lappend moves [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu}]
}
puts [format "cts: %d clock gates moved to the centroid of their sinks, %.1f um on average, %.1f um at most" \
    [llength $moves] [expr {[tcl::mathop::+ 0 {*}$moves] / max(1, [llength $moves])}] [tcl::mathfunc::max 0 {*}$moves]]
detailed_placement

# register trees
# The trees take no non-default rule: a DEF that names one carries it only
# for M2 to M7, and the kit's full LEF, which sign-off reads it with, then
# refuses the rule for lacking M8 and M9.
#
# Every clock pin is built to 48 ps at SS, 12 ps under the clock pin slew
# limit, because routing round the crowded bands added up to 18 ps to 99%
# of the inner pins of a tree built to 54 ps. A leaf takes at most 16 sinks
# within 20 um: on a BUFx12f it stays under 54 ps over 43 um of M2, twice
# its span, so its route may detour.
set_max_transition 48 -clock_path [all_clocks]
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew 30 -apply_ndr none \
    -sink_clustering_size 16 -sink_clustering_max_diameter 20

# macro branches
# The core_clk branch starts behind the root buffer of its register tree and
# the hub_clk branch at the port. From the port, the 22 core_clk macro pins
# would lead their registers by about 160 ps at SS, over the 150 ps that the
# read paths can give; the hub_clk tree is shallow and its four write clocks
# need the whole lead at FF.
set branch_nets {}
dict for {clock pins} $macro_clocks {
    set source [$block findNet $clock]
    if {$clock eq "core_clk"} {
        set loads [$source getITerms]
        if {[llength $loads] != 1} {
            error "$clock drives [llength $loads] pins after the tree, expected its root buffer alone"
        }
        set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set net [odb::dbNet_create $block ${clock}_macros]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${clock}_macro_root]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    # A branch from the port starts beside it, so that the port's driver
    # sees two buffer inputs and no long wire.
    foreach port [$source getBTerms] {
        lassign [$port getFirstPinLocation] found port_x port_y
        $buffer setLocation $port_x $port_y
    }
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    puts "cts: $clock macro branch from [$source getName] to [llength $pins] pins"
    lappend branch_nets ${clock}_macros
}
detailed_placement
clock_tree_synthesis -clk_nets $branch_nets -buf_list $tree_buffers -max_skew 30 -apply_ndr none

# port budgets and propagated clocks follow the tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

# core_clk macro lead
# The register trees built to the slew limit are deeper than the macro
# branch, which starts at the root, so the macros would lead the registers
# that feed them by about 80 ps at FF, and every macro read would need hold
# cells at the slot and FIFO registers. Buffers ahead of the branch's root
# bring the mean lead at FF to within 5 ps of the aim, release 2.0's mean.
# mean core_clk arrival over the pins that have one
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        set at [string first "(core_clk ^) r " $text]
        if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} continue
        set sum [expr {$sum + ($early + $late) / 2}]
        incr count
    }
    if {!$count} {
        error "no rising core_clk arrival at any of [llength $pins] pins in $corner"
    }
    return [expr {$sum / $count}]
}

set lead_aim 50.0
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [get_cells [$inst getName]]
    }
}
set macro_clock_pins {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {clk rclk}} {
        lappend macro_clock_pins $pin
    }
}
if {![llength $macro_clock_pins]} {
    error "no core_clk macro clock pin found"
}
set feeding_clock_pins {}
foreach cell [get_fanin -to [get_pins -of_objects $macro_cells -filter "direction == input"] -startpoints_only -only_cells] {
    if {[string match DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} {
            lappend feeding_clock_pins $pin
        }
    }
}
set feeding_mean [mean_arrival $feeding_clock_pins FF]
set macro_root [$block findInst core_clk_macro_root]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
lassign [$macro_root getLocation] root_x root_y
for {set stage 1} {$stage <= 8} {incr stage} {
    set lead [expr {$feeding_mean - [mean_arrival $macro_clock_pins FF]}]
    puts [format "cts: core_clk macro lead at FF %.1f ps with %d delay buffers" $lead [expr {$stage - 1}]]
    if {$lead <= $lead_aim + 5.0} break
    set input [$macro_root findITerm A]
    set source [$input getNet]
    set net [odb::dbNet_create $block core_clk_macro_delayed$stage]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master core_clk_macro_delay$stage]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
}
if {$lead > $lead_aim + 5.0} {
    error [format "core_clk macro lead at FF stays %.1f ps after 8 delay buffers" $lead]
}
detailed_placement
estimate_parasitics -placement

# scan_en is a constant in both modes of sign-off, which times no path from
# it but does hold its tree to the slew limit. The timer computes no slew on
# a net that case analysis holds, so the flow frees the pin and cuts its
# paths instead: repair then sizes the tree and spends nothing on paths
# between the clocks that the free pin would make.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# repair at SS and FF
# Hold is repaired from global route on, where its aim is set against
# sign-off's reading.
repair_design
repair_timing -setup -setup_margin 20
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 6_cts
save_stage 6_cts
