# Power grid: M1 and M2 rails, M5 over channels and macros, M6 and M7 mesh

source $::env(LAYOUT_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign [page_columns] columns channels

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 pairs in a span, centred, at most one pair per pitch.
proc add_m5_pairs {x0 x1 margin width spacing pitch} {
    set pair [expr {2 * $width + $spacing}]
    set room [expr {$x1 - $x0 - 2 * $margin - $pair}]
    if {$room < 0} {
        error [format "no room for M5 straps in %.3f to %.3f" $x0 $x1]
    }
    set count [expr {int(floor($room / $pitch)) + 1}]
    set used [expr {($count - 1) * $pitch + $pair}]
    set offset [expr {$x0 + ($x1 - $x0 - $used) / 2.0 - $::core_x0}]
    add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -number_of_straps $count
    return $count
}

# Narrow straps in the channels bridge the rails to M6 and leave M5 to the
# signals that run down the channels. Over the macros the widest straps that
# the width table allows run from the north to the south edge, every 2.88 um,
# and cover 68% of M5 there. With the chip's grid joined only at the north
# and south edges they carry most of the current between the edges, and the
# routed signals use only about 5% of the M5 tracks over the macros.
#
# The central channel holds the FIFO's register files in two columns with a
# 4.3 um gap of rows between them. The register files' own grid below cuts
# the channel pairs over them and their halos, so pdngen's channel repair
# adds one narrow pair down the gap (x = 162.25 and 162.44 um, 58 um long),
# the only feed of the gap's rails.
foreach channel $channels {
    lassign $channel x0 x1
    set count [add_m5_pairs $x0 $x1 1.5 0.12 0.072 5.4]
    puts [format "M5 channel  %8.3f to %8.3f: %d narrow pairs" $x0 $x1 $count]
}
foreach column $columns {
    lassign $column x0 x1
    set count [add_m5_pairs $x0 $x1 1.0 0.984 0.456 2.88]
    puts [format "M5 macros   %8.3f to %8.3f: %d wide pairs" $x0 $x1 $count]
}

# M6 and M7 straps, one VDD and one VSS every 100 tracks. M7 takes the
# widest straps of the width table, 22% of its tracks. M6 is the only layer
# that carries the slot buses east and west over the macros, so its straps
# stay narrow.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.912 -pitch 6.4 -offset 1.536
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 6.4 -offset 1.472

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 arrays break the deck's 45 nm cut spacing at its default pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# The macros' M4 supply pins join the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.54 0.27}
add_pdn_connect -grid macros -layers {M4 M5}

# Small macros in the central channel
#
# The FIFO's register files and the tracker's macros sit in the central
# channel, where only the narrow pairs would cross them (a single pair over
# each west register file, which gave the block's worst drop). Pairs of
# 0.312 um every 2.88 um over each of them take their current up to M6 in
# place of the channel pairs. They end at the macros' edges, at least 8 um
# below the north edge, so the pin script still finds the same free M5
# tracks for the ports.
define_pdn_grid -name channel_macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_64x28} \
    -halo {0.54 0.27}
add_pdn_stripe -grid channel_macros -layer M5 -width 0.312 -spacing 0.072 -pitch 2.88 -offset 0.6
add_pdn_connect -grid channel_macros -layers {M4 M5}
add_pdn_connect -grid channel_macros -layers {M5 M6}

pdngen

# Track share of the straps on M6 and M7: a track is taken where a
# minimum-width wire on it would come within the wide-metal spacing of a strap.
proc track_share {layer_name} {
    set layer [$::tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$::block findTrackGrid $layer]
    set origins [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half [expr {[$layer getWidth] / 2 + 72 * $::dbu / 1000}]
    set taken {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    set low [$box yMin]; set high [$box yMax]; set long [expr {[$box getDX] > [$box getDY]}]
                } else {
                    set low [$box xMin]; set high [$box xMax]; set long [expr {[$box getDY] > [$box getDX]}]
                }
                if {!$long} continue
                foreach track $origins {
                    if {$track > $low - $half && $track < $high + $half} {
                        dict set taken $track 1
                    }
                }
            }
        }
    }
    return [list [dict size $taken] [llength $origins]]
}
set limits {M6 0.20 M7 0.25}
foreach {layer limit} $limits {
    lassign [track_share $layer] taken total
    set share [expr {double($taken) / $total}]
    puts [format "grid share %s: %d of %d tracks, %.1f%% (limit %.0f%%)" $layer $taken $total \
        [expr {100 * $share}] [expr {100 * $limit}]]
    if {$share > $limit} {
        error "grid takes more than [expr {100 * $limit}]% of $layer tracks"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

# Every macro's M4 supply pins must have vias up to M5 on both nets.
foreach name {VDD VSS} {
    set points($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend points($name) [$shape getViaXY]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set count 0
        foreach point $points($name) {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            error "[$inst getName] has no $name via from its M4 pins to M5"
        }
    }
}

save_stage 2_grid
