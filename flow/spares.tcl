# Spare cell groups on free sites of the routed block

source $::env(LAYOUT_FLOW)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $layout/reports

# Reach of a group, from a flop's centre to the group's centre, Manhattan (um).
# The hub-side registers have no free site within 12 um, the reach of a
# drive-2 driver at 20 ps, so the groups are planned at 15 um, where a fix
# behind a weak driver needs a few ps more slack. Placement aims inside it
# so that a group split over rows still reaches.
set reach 15.0
set aim_reach 13.5

# how far a group's pieces may lie from its anchor, tried in turn, and its
# flop from a sink of its leaf (um)
set piece_reach 4.0
set piece_spreads {4.0 6.0}
set leaf_reach 3.0

# group contents in row order
set group_cells {
    sdfh_0 SDFHx1 inv_0 INVx1 inv_1 INVx2 nand2_0 NAND2x1 nand2_1 NAND2x2 tielo_0 TIELOx1
    nor2_0 NOR2x1 nor2_1 NOR2x2 xor2_0 XOR2x1 aoi21_0 AOI21x1 oai21_0 OAI21x1 ao22_0 AO22x1
}
# A group goes on one run where it can, else in pieces on nearby rows. Each
# piece takes a tie-low cell of its own at its end, so that the tie net
# stays inside the piece, under the free M2 run that the piece is given:
# one tie net for a whole group spread over five pieces needed routes that
# the held wires did not leave room for.
# Parts of the pin channels have no free run longer than about 1.8 um, so
# groups there take four or five pieces, and beside the scoreboard's queue
# the free sites that a router can still reach come one cell at a time.
set piece_cuts {
    {{sdfh_0 inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 xor2_0 aoi21_0 oai21_0 ao22_0}}
    {{sdfh_0 inv_0 inv_1 nand2_0 nand2_1} {nor2_0 nor2_1 xor2_0 aoi21_0 oai21_0 ao22_0}}
    {{sdfh_0} {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1} {xor2_0 aoi21_0 oai21_0 ao22_0}}
    {{sdfh_0} {inv_0 inv_1 nand2_0 nand2_1} {nor2_0 nor2_1 xor2_0} {aoi21_0 oai21_0 ao22_0}}
    {{sdfh_0} {inv_0 inv_1 nand2_0} {nand2_1 nor2_0 nor2_1} {xor2_0 aoi21_0} {oai21_0 ao22_0}}
    {{sdfh_0} {inv_0} {inv_1} {nand2_0} {nand2_1} {nor2_0} {nor2_1} {xor2_0} {aoi21_0} {oai21_0} {ao22_0}}
}

# Masters: LVT, in both the LEF and the SS Liberty, and none that synthesis is barred from.
set barred {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
foreach {cell base} $group_cells {
    set name ${base}_ASAP7_75t_L
    set master($cell) [$db findMaster $name]
    if {$master($cell) eq "NULL" || ![llength [get_lib_cells -quiet */$name]]} {
        error "spare master $name is missing from the LEF or the Liberty"
    }
    foreach pattern $barred {
        if {[string match $pattern $name]} {
            error "spare master $name is barred from synthesis"
        }
    }
    set width($cell) [$master($cell) getWidth]
}

# The SS LVT Liberty gives TIELOx1 no max_fanout or max_capacitance, and the
# limits set no max_fanout, so a tie cell could take every tied pin of its
# group; each piece has one anyway.
set tie_pin_limit 25
for {set piece_index 1} {$piece_index < 12} {incr piece_index} {
    set master(tielo_$piece_index) $master(tielo_0)
    set width(tielo_$piece_index) $width(tielo_0)
}

# lock every existing cell
set locations {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
        $inst setPlacementStatus LOCKED
    }
    dict set locations [$inst getName] [$inst getLocation]
}

# regions: the pin channels and the central channel between the page
# columns, and the tier gap between the north and south tiers
lassign [page_columns] columns channels
set pin_channels [lreplace $channels 2 2]
set central [lindex $channels 2]
set gap_y0 0.0
set gap_y1 1e9
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) < $middle} {
        set gap_y0 [expr {max($gap_y0, [$box yMax] / double($dbu))}]
    } else {
        set gap_y1 [expr {min($gap_y1, [$box yMin] / double($dbu))}]
    }
}

proc location_region {x y} {
    foreach channel $::pin_channels index {0 1 2 3} {
        if {$x >= [lindex $channel 0] && $x <= [lindex $channel 1]} {
            return pin$index
        }
    }
    if {$x >= [lindex $::central 0] && $x <= [lindex $::central 1]} {
        return central
    }
    if {$y >= $::gap_y0 && $y <= $::gap_y1} {
        return gap
    }
    return other
}

# Hub-clock flops form the hub side wherever they sit, since their groups
# need a hub leaf.
proc flop_region {x y domain} {
    if {$domain eq "hub_clk"} {
        return hub
    }
    return [location_region $x $y]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# clock port that a clock net comes from, back through buffers and gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set upstream NULL
        foreach term {A CLK} {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL"} {
                set upstream [$iterm getNet]
                break
            }
        }
        set net $upstream
    }
    return ""
}

proc is_register {master} {
    regexp {^(SDF|DFF|ASYNC)} $master
}

# registers of the release, binned by 5 um
set bin 5.0
set flops {}
foreach inst [$block getInsts] {
    if {![is_register [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set net_name [$clock getName]
    if {![info exists domain_of($net_name)]} {
        set domain_of($net_name) [clock_root $clock]
    }
    set leaf_of([string map {\\ {}} [$inst getName]]) $net_name
    lassign [centre $inst] x y
    set index [llength $flops]
    lappend flops [list [$inst getName] $x $y $domain_of($net_name)]
    set covered($index) 0
    lappend flop_bins($domain_of($net_name),[expr {int($x / $bin)}],[expr {int($y / $bin)}]) $index
}
puts "spares: [llength $flops] flops"

# Leaves that capture a path with little hold slack take no spare flop,
# because the added sink delays the leaf and that comes off the hold slack
# of every path it captures. A spare flop on the leaf of hub_reset took
# sign-off's worst hold at FF from 10.35 to 9.96 ps, under its 10 ps aim.
set hold_margin 15.0
set tight_leaves {}
set ends [open $layout/reports/9_eco.hold_ends.tsv]
gets $ends
while {[gets $ends line] >= 0} {
    lassign [split $line \t] pin slack
    set register [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$slack < $hold_margin && [info exists leaf_of($register)]} {
        dict set tight_leaves $leaf_of($register) $pin
    }
}
close $ends
puts "spares: [dict size $tight_leaves] leaves capture a path under $hold_margin ps of hold slack and take no spare flop"

# leaf sinks by domain, binned the same way
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [dict exists $tight_leaves [$net getName]]} continue
    set domain [clock_root $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_register [[$inst getMaster] getName]]} continue
        lassign [centre $inst] x y
        lappend sink_bins($domain,[expr {int($x / $bin)}],[expr {int($y / $bin)}]) [list $x $y [$net getName]]
    }
}

proc nearest_sink {x y domain} {
    set best {}
    set best_distance 1e9
    set bx [expr {int($x / $::bin)}]
    set by [expr {int($y / $::bin)}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![info exists ::sink_bins($domain,$i,$j)]} continue
            foreach sink $::sink_bins($domain,$i,$j) {
                lassign $sink sx sy net
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $net $distance]
                }
            }
        }
    }
    return $best
}

# free sites: runs of abutting filler cells, per row, in database units
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend fill_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
proc merge_runs {cells} {
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1
        if {[llength $runs] && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    return $runs
}
set row_ys [lsort -integer [array names fill_cells]]
foreach y $row_ys {
    set free($y) [merge_runs $fill_cells($y)]
}

proc free_sites {} {
    set sites {}
    foreach y $::row_ys {
        foreach run $::free($y) {
            lassign $run x0 x1
            set region [location_region [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y + $::row_height / 2.0) / $::dbu}]]
            dict incr sites $region [expr {($x1 - $x0) / $::site_width}]
        }
    }
    return $sites
}
set sites_before [free_sites]

# Pin access. The routed nets stay where they are, so a spare's tied pin
# must find an M2 track over it that no wire or via of another net blocks:
# a via there needs 32 nm clear of M2 along the track and 27 nm across it.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_tracks [[$block findTrackGrid $m2] getGridY]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            if {[[$shape getTechVia] getName] ni {VIA12 VIA23}} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set bx [expr {[$shape xMin] / $dbu}]} {$bx <= [$shape xMax] / $dbu} {incr bx} {
            lappend m2_bins([expr {[$shape yMin] / $row_height}],$bx) $box
            lappend m2_bins([expr {[$shape yMax] / $row_height}],$bx) $box
        }
    }
}

# M1 pin shapes of each spare master that the route must reach, in the
# master's own frame
foreach {cell base} $group_cells {
    set pin_boxes($cell) {}
    foreach mterm [$master($cell) getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT" && ![string match tielo_* $cell]} continue
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend pin_boxes($cell) $boxes
    }
}

# M2 that a master draws itself (the scan flop has pins and blockages on
# M2), which no routed wire may touch
foreach {cell base} $group_cells {
    set own_m2($cell) {}
    set shapes_of_master {}
    foreach mterm [$master($cell) getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes_of_master {*}[$mpin getGeometry]
        }
    }
    lappend shapes_of_master {*}[$master($cell) getObstructions]
    foreach box $shapes_of_master {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
            lappend own_m2($cell) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

for {set piece_index 1} {$piece_index < 12} {incr piece_index} {
    set pin_boxes(tielo_$piece_index) $pin_boxes(tielo_0)
    set own_m2(tielo_$piece_index) $own_m2(tielo_0)
}

# No routed M2 within the spacing of a box: 18 nm across the tracks, and
# 45 nm along them, where the rules of line ends ask for more.
proc m2_box_clear {x0 y0 x1 y1} {
    set row0 [expr {$y0 / $::row_height}]
    set row1 [expr {$y1 / $::row_height}]
    for {set row $row0} {$row <= $row1} {incr row} {
        for {set bin [expr {$x0 / $::dbu - 1}]} {$bin <= $x1 / $::dbu + 1} {incr bin} {
            if {![info exists ::m2_bins($row,$bin)]} continue
            foreach box $::m2_bins($row,$bin) {
                lassign $box bx0 by0 bx1 by1
                if {$x1 + 45 > $bx0 && $x0 - 45 < $bx1 && $y1 + 18 > $by0 && $y0 - 18 < $by1} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc m2_free {x y} {
    if {[info exists ::m2_free_at($x,$y)]} {
        return $::m2_free_at($x,$y)
    }
    set ::m2_free_at($x,$y) [m2_clear $x $y]
    return $::m2_free_at($x,$y)
}

proc m2_clear {x y} {
    set row [expr {$y / $::row_height}]
    set bin [expr {$x / $::dbu}]
    foreach key [list $row,$bin $row,[expr {$bin - 1}] $row,[expr {$bin + 1}]] {
        if {![info exists ::m2_bins($key)]} continue
        foreach box $::m2_bins($key) {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - 32 && $x < $x1 + 32 && $y > $y0 - 27 && $y < $y1 + 27} {
                return 0
            }
        }
    }
    return 1
}

# no M2 of another net near a run of track y from x0 to x1
proc m2_run_clear {x0 x1 y} {
    set row [expr {$y / $::row_height}]
    for {set bin [expr {$x0 / $::dbu - 1}]} {$bin <= $x1 / $::dbu + 1} {incr bin} {
        if {![info exists ::m2_bins($row,$bin)]} continue
        foreach box $::m2_bins($row,$bin) {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 - 32 && $x0 < $bx1 + 32 && $y > $by0 - 27 && $y < $by1 + 27} {
                return 0
            }
        }
    }
    return 1
}

# whether every pin of a piece placed at x in row y has a free track over it
# Places where the router found no way into a spare's pin on an earlier
# try of this stage, as x and y of the cell's origin: no spare goes there.
if {[info exists ::env(SPARES_BARRED)] && [file exists $::env(SPARES_BARRED)]} {
    set handle [open $::env(SPARES_BARRED)]
    foreach {bx by} [read $handle] {
        lappend barred_places($by) $bx
    }
    close $handle
}

proc barred {piece x y} {
    if {![info exists ::barred_places($y)]} {
        return 0
    }
    foreach cell $piece {
        foreach bx $::barred_places($y) {
            if {$bx >= $x && $bx < $x + $::width($cell)} {
                return 1
            }
        }
        incr x $::width($cell)
    }
    return 0
}

proc piece_reachable {piece x y} {
    if {[barred $piece $x $y]} {
        return 0
    }
    set key [join $piece ,]@$x,$y
    if {![info exists ::reachable($key)]} {
        set ::reachable($key) [pins_reachable $piece $x $y]
    }
    return $::reachable($key)
}

proc pins_reachable {piece x y} {
    set flipped [expr {$::row_orient($y) in {FS MX}}]

    # A free M2 track along the whole piece lets the tie net join its pins
    # without leaving the piece.
    set end $x
    foreach cell $piece {
        incr end $::width($cell)
    }
    set corridor 0
    foreach track $::m2_tracks {
        if {$track <= $y || $track >= $y + $::row_height} continue
        if {[m2_run_clear $x $end $track]} {
            set corridor 1
            break
        }
    }
    if {!$corridor} {
        return 0
    }
    set left $x
    foreach cell $piece {
        foreach box $::own_m2($cell) {
            lassign $box bx0 by0 bx1 by1
            if {$flipped} {
                set height [$::master($cell) getHeight]
                lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
            }
            if {![m2_box_clear [expr {$left + $bx0}] [expr {$y + $by0}] [expr {$left + $bx1}] [expr {$y + $by1}]]} {
                return 0
            }
        }
        incr left $::width($cell)
    }
    foreach cell $piece {
        foreach pin $::pin_boxes($cell) {
            if {![pin_reachable $cell $pin $x $y $flipped]} {
                return 0
            }
        }
        incr x $::width($cell)
    }
    return 1
}

# A pin is reached where any of its shapes has a free track over it.
proc pin_reachable {cell boxes x y flipped} {
    foreach box $boxes {
        lassign $box px0 py0 px1 py1
        if {$flipped} {
            set height [$::master($cell) getHeight]
            lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1
        }
        set pin_x [expr {$x + ($px0 + $px1) / 2}]
        foreach track $::m2_tracks {
            if {$track < $y + $py0 || $track > $y + $py1} continue
            if {[m2_free $pin_x $track]} {
                return 1
            }
        }
    }
    return 0
}

# Pieces of a group near an anchor, on the free runs as they stand. The
# flop goes first and must land within leaf_reach of a sink of its domain,
# unless the group is to have no flop. Returns the cells with their
# places, or nothing.
proc place_group {ax ay domain with_flop} {
    set ax_dbu [expr {round($ax * $::dbu)}]
    set ay_dbu [expr {round($ay * $::dbu)}]
    set reach_dbu [expr {round($::piece_reach * $::dbu)}]
    foreach pieces $::piece_cuts {
        set trial {}
        foreach y $::row_ys {
            if {abs($y + $::row_height / 2 - $ay_dbu) <= $reach_dbu} {
                dict set trial $y $::free($y)
            }
        }
        set placed {}
        set leaf {}
        set failed 0
        set piece_index 0
        foreach piece $pieces {
            if {!$with_flop} {
                set piece [lsearch -all -inline -not $piece sdfh_0]
            }
            if {![llength $piece]} continue
            lappend piece tielo_$piece_index
            set piece_width 0
            foreach cell $piece {
                incr piece_width $::width($cell)
            }
            set best {}
            set best_distance 1e18
            dict for {y runs} $trial {
                set dy [expr {abs($y + $::row_height / 2 - $ay_dbu)}]
                foreach run $runs index [lsearch -all $runs *] {
                    lassign $run x0 x1
                    if {$x1 - $x0 < $piece_width} continue
                    set x [expr {$ax_dbu - $piece_width / 2}]
                    set x [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
                    set x [expr {min(max($x, $x0), $x1 - $piece_width)}]

                    # the nearest place in the run whose pins the router can reach
                    set start $x
                    set x {}
                    for {set step 0} {$step * $::site_width <= $reach_dbu} {incr step} {
                        foreach side {-1 1} {
                            set trial_x [expr {$start + $side * $step * $::site_width}]
                            if {$trial_x < $x0 || $trial_x > $x1 - $piece_width} continue
                            if {[piece_reachable $piece $trial_x $y]} {
                                set x $trial_x
                                break
                            }
                        }
                        if {$x ne ""} break
                    }
                    if {$x eq ""} continue
                    set distance [expr {abs($x + $piece_width / 2 - $ax_dbu) + $dy}]
                    if {$distance > $reach_dbu || $distance >= $best_distance} continue
                    set sink {}
                    if {[lindex $piece 0] eq "sdfh_0"} {
                        set flop_x [expr {($x + $::width(sdfh_0) / 2.0) / $::dbu}]
                        set flop_y [expr {($y + $::row_height / 2.0) / $::dbu}]
                        set sink [nearest_sink $flop_x $flop_y $domain]
                        if {![llength $sink] || [lindex $sink 1] > $::leaf_reach} continue
                    }
                    set best [list $y $index $x $sink]
                    set best_distance $distance
                }
            }
            if {![llength $best]} {
                set failed 1
                break
            }
            lassign $best y index x sink
            if {[llength $sink]} {
                set leaf $sink
            }
            lassign [lindex [dict get $trial $y] $index] x0 x1
            set rest {}
            if {$x > $x0} {
                lappend rest [list $x0 $x]
            }
            if {$x1 > $x + $piece_width} {
                lappend rest [list [expr {$x + $piece_width}] $x1]
            }
            dict set trial $y [lreplace [dict get $trial $y] $index $index {*}$rest]
            foreach cell $piece {
                lappend placed [list $cell $x $y $piece_index]
                incr x $::width($cell)
            }
            incr piece_index
        }
        if {!$failed} {
            return [list $placed $trial $leaf]
        }
    }
    return {}
}

proc group_centre {placed} {
    set x0 1e18
    set x1 -1e18
    set y0 1e18
    set y1 -1e18
    foreach entry $placed {
        lassign $entry cell x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x + $::width($cell))}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y + $::row_height)}]
    }
    list [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]
}

# uncovered flops of a domain within a distance of a point
proc uncovered_near {x y domain distance} {
    set found {}
    set span [expr {int(ceil($distance / $::bin))}]
    set bx [expr {int($x / $::bin)}]
    set by [expr {int($y / $::bin)}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
        for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
            if {![info exists ::flop_bins($domain,$i,$j)]} continue
            foreach index $::flop_bins($domain,$i,$j) {
                if {$::covered($index)} continue
                lassign [lindex $::flops $index] name fx fy
                if {abs($fx - $x) + abs($fy - $y) <= $distance} {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

# Cover the flops region by region. The seed is the lowest uncovered flop
# of the region; each anchor within aim_reach of it on a 1 um grid is
# scored by the uncovered flops of its domain that it reaches, and the
# best anchor that takes a whole group wins. Coverage counts groups of the
# flop's own domain only, since a spare flop serves its own clock.
set core [$block getCoreArea]
set groups {}
foreach region {hub central pin0 pin1 pin2 pin3 gap other} {
    set members {}
    foreach flop $flops index [lsearch -all $flops *] {
        lassign $flop name x y domain
        if {[flop_region $x $y $domain] eq $region} {
            lappend members [list $index $y $x]
        }
    }
    foreach member [lsort -real -index 1 [lsort -real -index 2 $members]] {
        set seed [lindex $member 0]
        if {$covered($seed)} continue
        lassign [lindex $flops $seed] seed_name sx sy domain

        set anchors {}
        set span [expr {int($aim_reach)}]
        for {set dx -$span} {$dx <= $span} {incr dx} {
            for {set dy -$span} {$dy <= $span} {incr dy} {
                if {abs($dx) + abs($dy) > $aim_reach} continue
                set ax [expr {$sx + $dx}]
                set ay [expr {$sy + $dy}]
                if {$ax * $dbu < [$core xMin] || $ax * $dbu > [$core xMax] \
                    || $ay * $dbu < [$core yMin] || $ay * $dbu > [$core yMax]} continue
                set score [llength [uncovered_near $ax $ay $domain $aim_reach]]
                lappend anchors [list $ax $ay $score [expr {abs($dx) + abs($dy)}]]
            }
        }
        set anchors [lsort -integer -decreasing -index 2 [lsort -real -index 3 $anchors]]

        set result {}
        foreach spread $piece_spreads {
            set piece_reach $spread
            foreach with_flop {1 0} {
                foreach anchor $anchors {
                    lassign $anchor ax ay
                    set result [place_group $ax $ay $domain $with_flop]
                    if {![llength $result]} continue
                    lassign [group_centre [lindex $result 0]] gx gy
                    if {abs($gx - $sx) + abs($gy - $sy) <= $reach} break
                    set result {}
                }
                if {[llength $result]} break
            }
            if {[llength $result]} break
        }
        if {![llength $result]} {
            puts "spares: no free sites within reach of $seed_name in region $region"
            set covered($seed) -1
            continue
        }

        lassign $result placed trial leaf
        dict for {y runs} $trial {
            set free($y) $runs
        }
        set group [format g%03d [expr {[llength $groups] + 1}]]
        lassign [group_centre $placed] gx gy
        set home [location_region $gx $gy]
        if {$home ne $region && !($region eq "hub")} {
            puts "spares: $group of region $region sits in region $home"
        }
        foreach index [uncovered_near $gx $gy $domain $reach] {
            set covered($index) 1
        }
        lappend groups [list $group $region $home $domain $gx $gy $placed $leaf]
    }
}

# Cells: fill taken out under each spare, single sites left beside them
# filled again, the spares placed and locked.
array unset spare_spans
foreach group $groups {
    lassign $group name region home domain gx gy placed leaf
    foreach entry $placed {
        lassign $entry cell x y
        lappend spare_spans($y) [list $x [expr {$x + $width($cell)}]]
    }
}
set refills 0
foreach y [array names spare_spans] {
    set spans [lsort -integer -index 0 $spare_spans($y)]
    foreach cell $fill_cells($y) {
        lassign $cell x0 x1 inst
        set taken {}
        foreach span $spans {
            lassign $span s0 s1
            if {$s0 < $x1 && $s1 > $x0} {
                lappend taken $span
            }
        }
        if {![llength $taken]} continue
        regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
        set orient [$inst getOrient]
        dict unset locations [$inst getName]
        odb::dbInst_destroy $inst
        for {set x $x0} {$x < $x1} {incr x $site_width} {
            set busy 0
            foreach span $taken {
                if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
                    set busy 1
                }
            }
            if {$busy} continue
            set site [expr {$x / $site_width}]
            set row [expr {$y / $row_height - 1}]
            set refill [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$vt] FILLER_${row}_${site}_refill]
            $refill setOrient $orient
            $refill setLocation $x $y
            $refill setPlacementStatus LOCKED
            incr refills
        }
    }
}
puts "spares: $refills single sites filled again beside the spares"

set tie_nets {}
set leaf_nets {}
set report [open $layout/reports/10_spares.groups.tsv w]
puts $report "group\tregion\tsits_in\tdomain\tcentre_x_um\tcentre_y_um\tcells\trows\tleaf\tleaf_um"
foreach group $groups {
    lassign $group name region home domain gx gy placed leaf
    set insts {}
    set rows {}
    set piece_of {}
    foreach entry $placed {
        lassign $entry cell x y piece_index
        set inst [odb::dbInst_create $block $master($cell) spare_${name}_$cell]
        $inst setOrient $row_orient($y)
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        dict set insts $cell $inst
        dict set piece_of $cell $piece_index
        dict set rows $y 1
    }

    # every input but the flop's clock tied low, to the tie cell of its piece
    dict for {cell inst} $insts {
        if {![string match tielo_* $cell]} continue
        set tie_net [odb::dbNet_create $block spare_${name}_tie_[dict get $piece_of $cell]]
        [$inst findITerm L] connect $tie_net
        lappend tie_nets [$tie_net getName]
    }
    dict for {cell inst} $insts {
        set tie_net [$block findNet spare_${name}_tie_[dict get $piece_of $cell]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                $iterm connect $tie_net
            }
        }
    }
    foreach tie_net [lsearch -all -inline $tie_nets spare_${name}_tie_*] {
        set tied [expr {[llength [[$block findNet $tie_net] getITerms]] - 1}]
        if {$tied > $tie_pin_limit} {
            error "spare tie net $tie_net ties $tied pins to one cell, over $tie_pin_limit"
        }
    }

    # flop clocked from the nearest leaf of its domain
    set leaf_name -
    set leaf_distance -
    if {[dict exists $insts sdfh_0]} {
        lassign $leaf leaf_name leaf_distance
        [[dict get $insts sdfh_0] findITerm CLK] connect [$block findNet $leaf_name]
        lappend leaf_nets $leaf_name
        set leaf_distance [format %.2f $leaf_distance]
    } else {
        puts "spares: $name ($region) has no flop, no leaf of $domain within $leaf_reach um"
    }
    dict for {cell inst} $insts {
        $inst setDoNotTouch 1
    }
    puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%d\t%d\t%s\t%s" $name $region $home $domain $gx $gy \
        [dict size $insts] [dict size $rows] $leaf_name $leaf_distance]
}
close $report

# no existing cell moved
dict for {name location} $locations {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $location} {
        error "cell $name moved or went missing"
    }
}

# summary per region
set sites_after [free_sites]
set summary [open $layout/reports/10_spares.regions.tsv w]
puts $summary "region\tflops\tgroups\tgroups_sitting\tfree_sites_before\tfree_sites_after"
foreach region {hub central pin0 pin1 pin2 pin3 gap other} {
    set flop_count 0
    foreach flop $flops {
        lassign $flop name x y domain
        if {[flop_region $x $y $domain] eq $region} {
            incr flop_count
        }
    }
    set placed_count 0
    set sitting 0
    foreach group $groups {
        if {[lindex $group 1] eq $region} { incr placed_count }
        if {[lindex $group 2] eq $region} { incr sitting }
    }
    set before [expr {[dict exists $sites_before $region] ? [dict get $sites_before $region] : 0}]
    set after [expr {[dict exists $sites_after $region] ? [dict get $sites_after $region] : 0}]
    if {$flop_count || $placed_count || $before} {
        puts $summary "$region\t$flop_count\t$placed_count\t$sitting\t$before\t$after"
    }
}
close $summary
puts [exec cat $layout/reports/10_spares.regions.tsv]

set missed 0
foreach index [array names covered] {
    if {$covered($index) != 1} {
        incr missed
    }
}
puts "spares: [llength $groups] groups, $missed flops beyond reach"

check_placement -verbose
save_stage 10_spares_edit
write_verilog -remove_cells {TAPCELL* FILLER*} $layout/10_spares_edit.v

set nets [open $layout/10_spares_nets.txt w]
puts $nets [join [concat $tie_nets [lsort -unique $leaf_nets]] \n]
close $nets
