# Reduced technology, cells and macros at SS, and the design

set platform $::env(LAYOUT_PLATFORM)
set kit $::env(LAYOUT_KIT)
set layout $::env(LAYOUT_DIR)
set_thread_count $::env(LAYOUT_THREADS)

read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}

# The cell libraries go first because they set the time unit (ps) that
# the constraints are written in. The macros have a typical view only, so
# the same view serves every corner. Up to placement the flow times SS
# alone; from the clock tree on, LAYOUT_CORNERS adds FF for hold.
set corners {SS}
if {[info exists ::env(LAYOUT_CORNERS)]} {
    set corners $::env(LAYOUT_CORNERS)
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$scene [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$scene [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    }
    foreach lib $::env(LAYOUT_MACRO_LIBS) {
        read_liberty {*}$scene $lib
    }
}

# design: the netlist at the first stage, the last stage's DEF after it
if {$::env(LAYOUT_INPUT) eq "netlist"} {
    read_verilog $::env(LAYOUT_NETLIST)
    link_design heulandite
} else {
    read_def $::env(LAYOUT_INPUT)
}
read_sdc $::env(LAYOUT_SDC)

# wires
proc set_wires {} {
    set_routing_layers -signal M2-M7 -clock M2-M7
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}
if {$::env(LAYOUT_INPUT) ne "netlist"} {
    set_wires
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc save_stage {name} {
    global_connect
    write_def $::layout/$name.def
    write_db $::layout/$name.odb
    puts "saved $::layout/$name.def"
}

# Macro columns are the x spans of the page-buffer macros, merged where two
# macros abut; the channels lie between them, west to east.
proc page_columns {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
            set box [$inst getBBox]
            lappend spans [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
        }
    }
    set columns {}
    foreach span [lsort -real -index 0 [lsort -unique $spans]] {
        lassign $span x0 x1
        if {[llength $columns] && $x0 <= [lindex $columns end 1] + 0.001} {
            lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
        } else {
            lappend columns [list $x0 $x1]
        }
    }
    set core [$block getCoreArea]
    set channels {}
    set x [expr {[$core xMin] / $dbu}]
    foreach column $columns {
        if {[lindex $column 0] > $x + 0.001} {
            lappend channels [list $x [lindex $column 0]]
        }
        set x [lindex $column 1]
    }
    if {[$core xMax] / $dbu > $x + 0.001} {
        lappend channels [list $x [expr {[$core xMax] / $dbu}]]
    }
    return [list $columns $channels]
}

# Timing per clock, area and cell mix of a stage, into the reports folder
proc report_stage {name} {
    set folder $::layout/reports
    file mkdir $folder
    set summary [open $folder/$name.summary.txt w]
    foreach clock {core_clk hub_clk} {
        set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no timed path in clock $clock"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $summary [format "wns_%s_ps %.1f" $clock $slack]
    }
    puts $summary [format "tns_ps %.1f" [total_negative_slack -max]]
    puts $summary [format "worst_hold_ps %.1f" [worst_slack -min]]

    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set slvt 0
    set flops 0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} { incr slvt }
        if {[string match SDF* [$master getName]]} { incr flops }
        if {[string match hold* [$inst getName]]} { incr hold_cells }
    }
    puts $summary [format "cells %d" $cells]
    puts $summary [format "scan_flops %d" $flops]
    puts $summary [format "hold_cells %d" $hold_cells]
    puts $summary [format "cell_area_um2 %.1f" $cell_area]
    puts $summary [format "utilization_outside_macros_pct %.1f" [expr {100 * $cell_area / ($die_area - $macro_area)}]]
    puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
    close $summary

    foreach clock {core_clk hub_clk} {
        report_checks -path_delay max -path_group $clock -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $folder/$name.$clock.paths.txt
    }
    report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $folder/$name.ends.txt

    # hold slack of every register input, to compare the stages' readings with sign-off's
    set ends [open $folder/$name.hold_ends.tsv w]
    puts $ends "pin\thold_slack_ps"
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e6} {
            puts $ends [format "%s\t%.2f" [get_full_name $pin] $slack]
        }
    }
    close $ends
    puts [exec cat $folder/$name.summary.txt]
}

proc port_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
        error "port $name has no pin"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xCenter] [$box yCenter]
}

# Port buffers at their pins
# The hand-off timing model is written without the cell that drives a port
# and does not price a long wire between a pin and its buffer as flat timing
# does, so a port buffer goes to the free site nearest its pin and is fixed
# there. Ports are taken west to east. A site is free where none of the
# obstacle boxes and no buffer placed before lies within the room of a
# BUFx12f, because a resized buffer grows eastward. buffers is a dict of
# port name and instance; the instances are returned.
proc fix_buffers_at_pins {buffers obstacles} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {6 * $dbu}]
    set room [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] getWidth]

    set order {}
    dict for {name buffer} $buffers {
        lappend order [list {*}[port_center $name] $name]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry pin_x pin_y name
        set buffer [dict get $buffers $name]
        set width [[$buffer getMaster] getWidth]
        set height [[$buffer getMaster] getHeight]
        set reserve [expr {max($width, $room)}]

        # sites within the window, nearest first
        set sites {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] < $pin_y - $window || [$box yMin] > $pin_y + $window} continue
            if {[$box xMax] < $pin_x - $window || [$box xMin] > $pin_x + $window} continue
            set site [[$row getSite] getWidth]
            set y [$box yMin]
            set row_gap [expr {abs($y + $height / 2 - $pin_y)}]
            set first_site [expr {max(0, ($pin_x - $window - [$box xMin]) / $site)}]
            set last_x [expr {min([$box xMax] - $reserve, $pin_x + $window)}]
            for {set x [expr {[$box xMin] + $first_site * $site}]} {$x <= $last_x} {incr x $site} {
                lappend sites [list [expr {abs($x + $width / 2 - $pin_x) + $row_gap}] $x $y [$row getOrient]]
            }
        }

        # A buffer already at a site keeps it without the room to grow,
        # which the cells around it may have taken since.
        lassign [$buffer getLocation] now_x now_y
        set best ""
        foreach candidate [lsort -integer -index 0 $sites] {
            lassign $candidate gap x y orient
            set span [expr {$x == $now_x && $y == $now_y && [$buffer isPlaced] ? $width : $reserve}]
            set free 1
            foreach other $obstacles {
                lassign $other x0 y0 x1 y1
                if {$x < $x1 && $x + $span > $x0 && $y < $y1 && $y + $height > $y0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list {*}$candidate $span]
                break
            }
        }
        if {$best eq ""} {
            error "no free site within [expr {$window / $dbu}] um of $name"
        }
        lassign $best gap x y orient span
        $buffer setPlacementStatus PLACED
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend obstacles [list $x $y [expr {$x + $span}] [expr {$y + $height}]]
        puts [format "%s buffer %s fixed %.2f um from its pin" $name [$buffer getName] [expr {$gap / double($dbu)}]]
    }
    return [dict values $buffers]
}
