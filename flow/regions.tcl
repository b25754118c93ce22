# Homes of the read path, for the placement candidates of the 900 MHz layout
#
# Sourced by the floorplan after the macros are placed. LAYOUT_HOMES names
# the plans to apply, none by default. A home is an inclusive region with a
# group: its registers, clock gates and the combinational cells of their
# fan-in that no other home claims must stay inside its boxes, and the
# placer counts its rows as taken for every other cell.

set home_plans {}
if {[info exists ::env(LAYOUT_HOMES)]} {
    set home_plans $::env(LAYOUT_HOMES)
}
foreach plan $home_plans {
    if {$plan ni {slots slices_spread slices32 columns hub}} {
        error "unknown home plan $plan"
    }
}

set home_fill_max 0.75

# pin channels, central channel and tier gap, from the page-buffer macros
lassign [page_columns] columns channels
if {[llength $channels] != 5} {
    error "expected four pin channels and the central channel, found [llength $channels] channels"
}
set pin_channels [lreplace $channels 2 2]
lassign [lindex $channels 2] central_x0 central_x1
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set gap_y0 [expr {$south_y + $page_height}]
set gap_y1 $north_y
set west_split [expr {([lindex $channels 0 1] + [lindex $channels 1 0]) / 2.0}]
set east_split [expr {([lindex $channels 3 1] + [lindex $channels 4 0]) / 2.0}]

# top of the read pin band
set read_top 0.0
foreach mterm [$macro getMTerms] {
    if {[string match rd_out* [$mterm getName]]} {
        set read_top [expr {max($read_top, [[$mterm getBBox] yMax] / double($dbu))}]
    }
}
set slot_height [expr {$read_top + 10.0}]

proc channel_box {channel y0 y1} {
    lassign [lindex $::pin_channels $channel] x0 x1
    return [list [expr {$x0 + $::halo_x}] $y0 [expr {$x1 - $::halo_x}] $y1]
}

proc gap_box {x0 x1} {
    return [list $x0 [expr {$::gap_y0 + $::halo_y}] $x1 [expr {$::gap_y1 - $::halo_y}]]
}

proc is_register {master} {
    return [expr {[string match DFF* $master] || [string match ICG* $master]}]
}

# Registers and clock gates that match any of the patterns. A pattern is a
# list of a regular expression and, where its first group is a bit index,
# the lowest and highest index taken.
proc home_registers {patterns} {
    set members {}
    foreach inst [$::block getInsts] {
        if {![is_register [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            lassign $pattern expression low high
            if {![regexp $expression $name -> bit]} continue
            if {$low ne "" && ($bit < $low || $bit > $high)} continue
            lappend members $inst
            break
        }
    }
    return $members
}

# Combinational cells in the fan-in of the registers, up to the registers,
# macros and ports that feed them; the clock pins are not followed.
proc fanin_cone {registers} {
    set cone {}
    set front $registers
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
                if {[[$iterm getMTerm] getName] in {CLK}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[$master isBlock] || [is_register [$master getName]]} continue
                    if {[dict exists $cone $source]} continue
                    dict set cone $source 1
                    lappend next $source
                }
            }
        }
        set front $next
    }
    return [dict keys $cone]
}

# Cells claimed by one home only
set home_claims {}
proc claim_home {name patterns} {
    set registers [home_registers $patterns]
    if {![llength $registers]} {
        error "home $name matches no register"
    }
    dict set ::home_registers_of $name $registers
    foreach inst [fanin_cone $registers] {
        dict lappend ::home_claims $inst $name
    }
}

proc cell_area {inst} {
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
        return $::scan_flop_area
    }
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

proc add_home {name boxes} {
    set members [dict get $::home_registers_of $name]
    set shared 0
    dict for {inst names} $::home_claims {
        if {[lindex $names 0] ne $name} continue
        if {[llength [lsort -unique $names]] == 1} {
            lappend members $inst
        } else {
            incr shared
        }
    }
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [cell_area $inst]}]
    }
    set rows 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set rows [expr {$rows + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set fill [expr {$area / $rows}]
    if {$fill > $::home_fill_max} {
        error [format "home %s: cells take %.0f um2 of %.0f um2 (%.0f%%)" $name $area $rows [expr {100 * $fill}]]
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
            [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "home %-12s %6d cells %7.1f um2 in %7.1f um2 of rows (%.0f%%), %d boxes, %d cells shared and left out" \
        $name [llength $members] $area $rows [expr {100 * $fill}] [llength $boxes] $shared]
}

# Register patterns of the read path

proc slot_patterns {slot} {
    return [list [list "u_page_buffer\\.g_slot\\W+$slot\\W"]]
}

# crossbar ports and engine lanes of one 64-bit group, optionally only the
# bits low to high of the group with or without the group's selects, gates
# and table copy
proc group_patterns {group {low ""} {high ""} {shared 1}} {
    if {$low eq ""} {
        set patterns [list \
            [list "u_crossbar\\.g_port\\W+\\d\\W+\\.g_group\\W+$group\\W"] \
            [list "u_comp_engine\\.g_lanes\\W+$group\\W"] \
            [list "u_comp_engine\\.g_group\\W+$group\\W"]]
        return $patterns
    }
    set patterns [list \
        [list "u_crossbar\\.g_port\\W+\\d\\W+\\.g_group\\W+$group\\W+\\.data_q\\W+(\\d+)\\W" $low $high] \
        [list "u_comp_engine\\.g_group\\W+$group\\W+\\.data_q\\W+(\\d+)\\W" $low $high]]
    if {$shared} {
        lappend patterns \
            [list "u_crossbar\\.g_port\\W+\\d\\W+\\.g_group\\W+$group\\W+\\.(select_q|g_aggressor|u_gate)"] \
            [list "u_comp_engine\\.g_lanes\\W+$group\\W"] \
            [list "u_comp_engine\\.g_group\\W+$group\\W+\\.(kind_q|load_q|u_gate)"]
    }
    return $patterns
}

# Plans. Each claims its cells first, so that a cell in the fan-in of two
# homes is left to the placer, and then places its homes.

# slots: the slot registers and selects over their macros' read pins, in
# their own column's pin channel and tier
if {"slots" in $home_plans} {
    for {set slot 0} {$slot < 8} {incr slot} {
        claim_home slot$slot [slot_patterns $slot]
    }
}

# slices_spread: bit group 0 of the crossbar, engine and egress storage in
# the west pin channels above the slots and the tier gap beside them, and
# group 3 east
if {"slices_spread" in $home_plans} {
    foreach {name group} {slices_west 0 slices_east 3} {
        claim_home $name [concat [group_patterns $group] [list \
            [list "u_egress\\.g_entry\\W+\\d+\\W+\\.g_group\\W+$group\\W"] \
            [list "u_egress\\.read_slot_q\\W+$group\\W"]]]
    }
}

# slices32: 32 bits of the crossbar ports and engine lanes above the slots
# in each pin channel, groups 0 and 3, with the group's selects, gates and
# table copy in the inner channel
set slices32 {0 0 0 31 0  1 0 32 63 1  2 3 0 31 1  3 3 32 63 0}
if {"slices32" in $home_plans} {
    foreach {channel group low high shared} $slices32 {
        claim_home slice$channel [group_patterns $group $low $high $shared]
    }
}

# columns: each pin channel and the tier gap beside it hold slots c and c+4
# and the whole of bit group c
if {"columns" in $home_plans} {
    for {set column 0} {$column < 4} {incr column} {
        claim_home column$column [concat [slot_patterns $column] [slot_patterns [expr {$column + 4}]] \
            [group_patterns $column]]
    }
}

# hub: the FIFO, parser and control units in the west half of the central
# channel, around the FIFO and tracker macros
if {"hub" in $home_plans} {
    claim_home hub_side [list \
        [list "u_ingress_fifo\\."] [list "u_parser\\."] [list "u_scoreboard\\."] [list "u_tracker\\."] \
        [list "u_credit_link\\."] [list "u_reset_ctrl\\."] \
        [list "u_page_buffer\\.(read_|write_enable)"]]
}

if {"slots" in $home_plans} {
    for {set slot 0} {$slot < 8} {incr slot} {
        set tier_y [expr {$slot < 4 ? $north_y : $south_y}]
        add_home slot$slot [list [channel_box [expr {$slot % 4}] $tier_y [expr {$tier_y + $slot_height}]]]
    }
}

if {"slices_spread" in $home_plans} {
    foreach {name channel_list gap_x0 gap_x1} [list \
            slices_west {0 1} $core_x0 [expr {$central_x0 - $halo_x}] \
            slices_east {2 3} [expr {$central_x1 + $halo_x}] $core_x1] {
        set boxes {}
        foreach channel $channel_list {
            lappend boxes [channel_box $channel [expr {$south_y + $slot_height}] [expr {$gap_y0 - $halo_y}]]
            lappend boxes [channel_box $channel [expr {$north_y + $slot_height}] $core_y1]
        }
        lappend boxes [gap_box $gap_x0 $gap_x1]
        add_home $name $boxes
    }
}

if {"slices32" in $home_plans} {
    foreach {channel group low high shared} $slices32 {
        add_home slice$channel [list \
            [channel_box $channel [expr {$south_y + $slot_height}] [expr {$gap_y0 - $halo_y}]] \
            [channel_box $channel [expr {$north_y + $slot_height}] $core_y1]]
    }
}

if {"columns" in $home_plans} {
    set spans [list [list $core_x0 $west_split] [list $west_split [expr {$central_x0 - $halo_x}]] \
        [list [expr {$central_x1 + $halo_x}] $east_split] [list $east_split $core_x1]]
    for {set column 0} {$column < 4} {incr column} {
        add_home column$column [list \
            [channel_box $column $south_y [expr {$gap_y0 - $halo_y}]] \
            [channel_box $column [expr {$north_y + $halo_y}] $core_y1] \
            [gap_box {*}[lindex $spans $column]]]
    }
}

if {"hub" in $home_plans} {
    set hub_x1 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeregfile_64x64" || $master eq "fakeram7_64x28"} {
            set hub_x1 [expr {max($hub_x1, [[$inst getBBox] xMax] / double($dbu) + $halo_x)}]
        }
    }
    add_home hub_side [list [list [expr {$central_x0 + $halo_x}] $core_y0 $hub_x1 $core_y1]]
}
