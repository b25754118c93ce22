# Static drop of VDD and VSS with the M7 straps fed only at the north and south die edges

set platform $::env(IR_PLATFORM)
set kit $::env(IR_KIT)
set out $::env(IR_DIR)
set supply $::env(IR_SUPPLY)
set limit_pct $::env(IR_LIMIT_PCT)
set corner $::env(IR_CORNER)
set_thread_count $::env(IR_THREADS)
file mkdir $out

# technology, cells and macros at the typical corner
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28}
foreach macro $macro_masters {
    read_lef $kit/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro $macro_masters {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Wires: read from IR_SPEF where given, else extracted where the design is
# routed, else estimated from placement. The extraction goes out to a SPEF and
# back in, because the timer and the power report see no extracted wires until
# they are read as a SPEF.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    set wires "read from $::env(IR_SPEF)"
} elseif {$routed} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/wires.spef
    read_spef $out/wires.spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# switching activity
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
    set activity $::env(IR_ACTIVITY)
    if {[string match *.saif $activity]} {
        read_saif -scope $::env(IR_ACTIVITY_SCOPE) $activity
    } else {
        read_vcd -scope $::env(IR_ACTIVITY_SCOPE) $activity
    }
    set activity "of $activity"
} else {
    set activity "the timer's default, no workload dump"
}

# The cells take the timer's power, and each macro the specification's figure in place of its Liberty's.
set powers [sta::design_power [sta::cmd_corner]]
set cell_mw [expr {1e3 * ([lindex $powers 3] - [lindex $powers 19])}]
set macro_mw 0.0
set macro_count 0
array set macro_power $::env(IR_MACRO_MW)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {![info exists macro_power($master)]} {
        error "no power given for macro $master ([$inst getName])"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $macro_power($master)}]
    set macro_mw [expr {$macro_mw + $macro_power($master)}]
    incr macro_count
}
report_power > $out/power.txt

set_pdnsim_net_voltage -net VDD -voltage $supply
set volts(VDD) $supply
set volts(VSS) 0.0

# Source files. Edge: one source on each end of an M7 strap that lies within
# reach of the north or south die edge. Sides: the edge sources and one on
# each end of an M6 strap at the east or west die edge, where the block also
# has supply pins. Pitch: the edge sources and points every P um along each M7
# strap, counted from its south or north end. Rows: the edge sources and one
# point on each M7 strap at every height in IR_FEED_ROWS, in um from the south
# die edge. Length: sources every step along every M7 strap, as sign-off
# feeds the strap pins. A source takes the nodes inside its square, or the
# nearest one if there are none.
proc write_sources {net file feed {pitch 0} {from south}} {
    set die [$::block getDieArea]
    set reach [expr {$::env(IR_EDGE_REACH) * $::dbu}]
    set step $::env(IR_LENGTH_STEP)
    set channel [open $file w]
    set count 0
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M6" && $feed eq "sides" && [$box getDX] > [$box getDY]} {
                set height [expr {[$box getDY] / $::dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
                set ends {}
                if {[$box xMin] - [$die xMin] <= $reach} {
                    lappend ends [expr {[$box xMin] / $::dbu + $height / 2}]
                }
                if {[$die xMax] - [$box xMax] <= $reach} {
                    lappend ends [expr {[$box xMax] / $::dbu - $height / 2}]
                }
                foreach x $ends {
                    puts $channel [format "%.4f,%.4f,%.4f,%.3f" $x $y $height $::volts($net)]
                    incr count
                }
                continue
            }
            if {$layer ne "M7" || [$box getDY] <= [$box getDX]} continue
            set width [expr {[$box getDX] / $::dbu}]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set y0 [expr {[$box yMin] / $::dbu}]
            set y1 [expr {[$box yMax] / $::dbu}]
            if {$feed eq "length"} {
                for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
                    puts $channel [format "%.4f,%.4f,%.4f,%.3f" $x $y $step $::volts($net)]
                    incr count
                }
                continue
            }
            set ends {}
            if {[$box yMin] - [$die yMin] <= $reach} {
                lappend ends [expr {$y0 + $width / 2}]
            }
            if {[$die yMax] - [$box yMax] <= $reach} {
                lappend ends [expr {$y1 - $width / 2}]
            }
            if {![llength $ends]} continue
            set points $ends
            if {$feed eq "rows"} {
                foreach row $::env(IR_FEED_ROWS) {
                    set y [expr {[$die yMin] / $::dbu + $row}]
                    if {$y <= $y0 || $y >= $y1} {
                        error "feed row at $row um misses the M7 strap at x = $x um"
                    }
                    lappend points $y
                }
            }
            if {$feed eq "pitch"} {
                set south [expr {$y0 + $width / 2}]
                set north [expr {$y1 - $width / 2}]
                for {set k 1} {$k * $pitch < $north - $south - 0.001} {incr k} {
                    lappend points [expr {$from eq "south" ? $south + $k * $pitch : $north - $k * $pitch}]
                }
            }
            foreach y $points {
                puts $channel [format "%.4f,%.4f,%.4f,%.3f" $x $y $width $::volts($net)]
                incr count
            }
        }
    }
    close $channel
    return $count
}

# Worst drop at an instance pin, from the voltage file
proc worst_drop {net file} {
    set channel [open $file]
    gets $channel
    set worst -1.0
    set place {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 6} {
            error "unparsed line in $file: $line"
        }
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VSS" ? $voltage : $::volts(VDD) - $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place [list [join [lrange $fields 0 end-5] ,] [lindex $fields end-2] [lindex $fields end-1]]
        }
    }
    close $channel
    if {$worst < 0} {
        error "no instance pin in $file"
    }
    return [list [expr {1e3 * $worst}] {*}$place]
}

proc solve {net feed tag {pitch 0} {from south}} {
    set sources $::out/$net.$feed.vsrc
    if {[write_sources $net $sources $feed $pitch $from] == 0} {
        puts "IR-EDGE FAIL: no M7 strap of $net reaches the north or south die edge"
        exit 1
    }
    set voltages $::out/$net.$feed$tag.voltage.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    return [worst_drop $net $voltages]
}

# edge-fed, judged, and length-fed for comparison
set feeds {edge length}
if {[info exists ::env(IR_FEED_SIDES)] && $::env(IR_FEED_SIDES)} {
    lappend feeds sides
}
set rows {}
if {[info exists ::env(IR_FEED_ROWS)]} {
    set rows $::env(IR_FEED_ROWS)
}
if {[llength $rows]} {
    lappend feeds rows
}
foreach net {VDD VSS} {
    foreach feed $feeds {
        set result($net,$feed) [solve $net $feed ""]
    }
}

# Optionally, the drop with the M7 straps also fed at points every P um,
# for P in steps up to the strap length. Each P is solved from both ends and
# the worse is kept, since the points then fall differently on the load.
set pitches {}
if {[info exists ::env(IR_FEED_PITCH_STEP)] && $::env(IR_FEED_PITCH_STEP) > 0} {
    set pitch_step $::env(IR_FEED_PITCH_STEP)
    set die [$block getDieArea]
    set height [expr {[$die dy] / $dbu}]
    for {set k 1} {$k * $pitch_step < $height + $pitch_step} {incr k} {
        lappend pitches [expr {min($k * $pitch_step, $height)}]
    }
    foreach pitch $pitches {
        foreach net {VDD VSS} {
            set worst {-1.0}
            foreach from {south north} {
                set found [solve $net pitch ".pitch" $pitch $from]
                if {[lindex $found 0] > [lindex $worst 0]} {
                    set worst [list {*}$found $from]
                }
            }
            set fed($net,$pitch) $worst
        }
    }
}

# Optionally, the drop again with each part of the grid near ideal in turn
# (its resistance over 1000), to show where the edge-fed drop comes from.
set parts {}
if {[info exists ::env(IR_BREAKDOWN)] && $::env(IR_BREAKDOWN)} {
    set resistance {}
    set rc [open $platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name value]} {
            dict set resistance $name [list $kind $value]
        }
    }
    close $rc
    set parts {
        "M7 straps" {M7}
        "M6 straps" {M6}
        "M5 straps" {M5}
        "vias V4 to V6" {V4 V5 V6}
        "macro pins (M4)" {M4}
        "rails, M1 to M3 and V1 to V3" {M1 M2 M3 V1 V2 V3}
    }
    foreach {part layers} $parts {
        foreach layer $layers {
            lassign [dict get $resistance $layer] kind value
            set_layer_rc -$kind $layer -resistance [expr {$value / 1000.0}]
        }
        foreach net {VDD VSS} {
            set ideal($part,$net) [lindex [solve $net edge ".ideal_[lindex $layers 0]"] 0]
        }
        foreach layer $layers {
            lassign [dict get $resistance $layer] kind value
            set_layer_rc -$kind $layer -resistance $value
        }
    }
}

# report
set limit_mv [expr {10.0 * $limit_pct * $supply}]
set report [open $out/report.txt w]
set lines {}
lappend lines "design     $::env(IR_DEF)"
lappend lines [format "cells      %.1f mW at %s, activity %s, wires %s" $cell_mw $corner $activity $wires]
lappend lines [format "macros     %d, %.1f mW (%s MHz grade), constraints %s" $macro_count $macro_mw \
    $::env(IR_GRADE) $::env(IR_SDC)]
lappend lines [format "limit      %.1f%% of %.2f V, %.1f mV per rail" $limit_pct $supply $limit_mv]
lappend lines ""
lappend lines [format "%-4s  %-28s  %8s  %6s  %s" net feed "drop mV" "%" "worst pin (x, y um)"]
set feed_names {
    edge "M7 ends at north and south"
    length "M7 along its length"
    sides "M7 ends and M6 east and west"
}
dict set feed_names rows "M7 ends and rows at [join $rows {, }]"
foreach net {VDD VSS} {
    foreach feed $feeds {
        lassign $result($net,$feed) mv inst x y
        set name [dict get $feed_names $feed]
        lappend lines [format "%-4s  %-28s  %8.1f  %6.2f  %s (%s, %s)" $net $name $mv \
            [expr {100.0 * $mv / 1e3 / $supply}] $inst $x $y]
    }
}
if {[llength $parts]} {
    lappend lines ""
    lappend lines "edge-fed drop with one part of the grid near ideal, and the share of the part"
    lappend lines [format "%-30s  %8s  %8s  %8s  %8s" part "VDD mV" share "VSS mV" share]
    foreach {part layers} $parts {
        set row [format "%-30s" $part]
        foreach net {VDD VSS} {
            set whole [lindex $result($net,edge) 0]
            append row [format "  %8.1f  %8.1f" $ideal($part,$net) [expr {$whole - $ideal($part,$net)}]]
        }
        lappend lines $row
    }
}
if {[llength $pitches]} {
    lappend lines ""
    lappend lines "M7 straps fed at both ends and every P um along them, worse of the two starting ends"
    lappend lines [format "%9s  %8s  %-6s  %8s  %-6s" "P um" "VDD mV" from "VSS mV" from]
    foreach pitch $pitches {
        set row [format "%9.1f" $pitch]
        foreach net {VDD VSS} {
            append row [format "  %8.1f  %-6s" [lindex $fed($net,$pitch) 0] [lindex $fed($net,$pitch) end]]
        }
        lappend lines $row
    }
    foreach net {VDD VSS} {
        set largest 0.0
        foreach pitch $pitches {
            if {[lindex $fed($net,$pitch) 0] > $limit_mv} break
            set largest $pitch
        }
        if {$largest > 0} {
            lappend lines [format "FEED-PITCH %s: within %.1f mV for every P up to %.1f um" $net $limit_mv $largest]
        } else {
            lappend lines [format "FEED-PITCH %s: over %.1f mV at the smallest P tried, %.1f um" $net $limit_mv \
                [lindex $pitches 0]]
        }
    }
}
if {[llength $rows]} {
    set rows_limit $::env(IR_ROWS_LIMIT_MV)
    lappend lines ""
    foreach net {VDD VSS} {
        set mv [lindex $result($net,rows) 0]
        set verdict [expr {$mv > $rows_limit ? "FAIL" : "PASS"}]
        set relation [expr {$mv > $rows_limit ? "over" : "within"}]
        lappend lines [format "FEED-ROWS %s: %s drops %.1f mV fed at the M7 ends and at %s um, %s %.1f mV" \
            $verdict $net $mv [join $rows " and "] $relation $rows_limit]
    }
}
lappend lines ""
set failed 0
foreach net {VDD VSS} {
    set mv [lindex $result($net,edge) 0]
    set pct [expr {100.0 * $mv / 1e3 / $supply}]
    if {$mv > $limit_mv} {
        lappend lines [format "IR-EDGE FAIL: %s drops %.1f mV (%.2f%%) fed at the M7 ends, over %.1f mV" \
            $net $mv $pct $limit_mv]
        set failed 1
    } else {
        lappend lines [format "IR-EDGE PASS: %s drops %.1f mV (%.2f%%) fed at the M7 ends, within %.1f mV" \
            $net $mv $pct $limit_mv]
    }
}
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
if {$failed} {
    exit 1
}
