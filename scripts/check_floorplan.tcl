# Holds the placed design and the layout settings to the floorplan and scan targets
#
# Runs in the router on LAYOUT_INPUT (a placed DEF) with the layout
# environment of flow/layout.mk. Prints PASS or FAIL for each rule and
# exits 1 on any FAIL.

# The outline was fixed at 46%; the offset-table banks of release 2.0 start it at 46.4%.
set start_utilization 0.464
set start_tolerance 0.005
set placed_utilization_max 0.65
set aspect_range {1.9 2.1}
set removed_layers {V7 M8 V8 M9 V9 Pad}
set top_layer M7
set chain_count 8
if {[info exists ::env(LAYOUT_ROUTE_SETTINGS)]} {
    set route_settings $::env(LAYOUT_ROUTE_SETTINGS)
} else {
    set route_settings $::env(LAYOUT_FLOW)/route_settings.tcl
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Layer names are looked for in the DEF's text first, since a DEF that
# names a layer of the full stack cannot be read on the reduced one.
set layer_problems {}
set line_number 0
foreach line [split [read_text $::env(LAYOUT_INPUT)] "\n"] {
    incr line_number
    foreach layer $removed_layers {
        if {[regexp "(LAYER|TRACKS\[^;\]*LAYER|ROUTED|NEW|FIXED|COVER) +$layer\\M" $line]} {
            lappend layer_problems "line $line_number of the DEF names $layer"
        }
    }
}

source $::env(LAYOUT_FLOW)/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc result {rule problems passed} {
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] {
            puts "FAIL $rule: $problem"
        }
        if {[llength $problems] > 10} {
            puts "FAIL $rule: [expr {[llength $problems] - 10}] more"
        }
        set ::failed 1
    } else {
        puts "PASS $rule: $passed"
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set placed_area [expr {$placed_area + $area}]
    }
}

# utilization
namespace eval outline {
    source $::env(LAYOUT_OUTLINE)
}
set problems {}
set free [expr {$die_width * $die_height - $macro_area}]
set start [expr {$outline::cell_area / $free}]
set placed [expr {$placed_area / $free}]
set aspect [expr {$die_width / $die_height}]
if {abs($start - $start_utilization) > $start_tolerance} {
    lappend problems [format "starting utilization %.2f%% is off %.1f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}
if {$placed > $placed_utilization_max} {
    lappend problems [format "placed utilization %.1f%% is over %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    lappend problems [format "outline %.2f x %.2f um has aspect %.3f" $die_width $die_height $aspect]
}
if {abs($die_width - $outline::core_width) > 0.06 || abs($die_height - $outline::core_height) > 0.06} {
    lappend problems [format "die %.3f x %.3f um is not the outline %.3f x %.3f um" $die_width $die_height \
        $outline::core_width $outline::core_height]
}
result utilization $problems [format "start %.1f%%, placed %.1f%%, aspect %.3f" [expr {100 * $start}] \
    [expr {100 * $placed}] $aspect]

# keep-out around every macro, by the halo in the floorplan script
set text [read_text $::env(LAYOUT_FLOW)/floorplan.tcl]
if {![regexp -line {^set halo_x ([0-9.]+)} $text -> halo_x] || ![regexp -line {^set halo_y ([0-9.]+)} $text -> halo_y]} {
    error "no halo in $::env(LAYOUT_FLOW)/floorplan.tcl"
}
set problems {}
set zones {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}] [$macro getName]]
}
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 name
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend problems "[$inst getName] lies within the keep-out of $name"
            break
        }
    }
}
if {$unplaced} {
    lappend problems "$unplaced cells are not placed"
}
result keep-out $problems [format "no cell within %.2f x %.2f um of the %d macros" $halo_x $halo_y [llength $macros]]

# pin sides: every port on the north edge
set problems {}
set positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend problems "[$bterm getName] has no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[$box yMax] != [$die yMax]} {
        lappend problems [format "%s is at y = %.3f um, not on the north edge" [$bterm getName] [um [$box yMax]]]
    }
    dict set positions [$bterm getName] [$box xCenter]
}
result pin-side $problems "[dict size $positions] ports on the north edge"

# pin order: west to east as in the order file
set problems {}
set listed {}
foreach line [split [read_text $::env(LAYOUT_PIN_ORDER)] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "order\t*" $line]} continue
    lappend listed [lindex [split $line "\t"] 1]
}
set previous ""
foreach port $listed {
    if {![dict exists $positions $port]} {
        lappend problems "$port of the order file is not a placed port"
        continue
    }
    if {$previous ne "" && [dict get $positions $port] <= [dict get $positions $previous]} {
        lappend problems "$port is not east of $previous"
    }
    set previous $port
}
if {[llength $listed] != [dict size $positions]} {
    lappend problems "the order file lists [llength $listed] ports, the design has [dict size $positions]"
}
result pin-order $problems "[llength $listed] ports in the order file's order"

# macro orientation: never rotated, slot halves facing across their pin
# channel at one height, tiers within a track of the core's north and south
# edges
set problems {}
set halves {}
foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
        lappend problems "[$macro getName] is $orient, not R0 or MY"
    }
    if {[[$macro getMaster] getName] eq "fakeram7_256x256" &&
            [regexp {g_slot\W*(\d+)\W.*g_half\W*(\d+)\W} [$macro getName] -> slot half]} {
        dict set halves $slot $half $macro
    }
}
if {[dict size $halves] != 8} {
    lappend problems "found [dict size $halves] page-buffer slots, not 8"
}
dict for {slot pair} $halves {
    if {[dict size $pair] != 2} {
        lappend problems "slot $slot has [dict size $pair] macros"
        continue
    }
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend problems "slot $slot halves are [$west getOrient] and [$east getOrient], not MY and R0"
    }
    if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
        lappend problems "slot $slot halves stand at different heights"
    }
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
        lappend problems "slot $slot halves leave no pin channel between them"
    }
    set y0 [[$west getBBox] yMin]
    set y1 [[$west getBBox] yMax]
    set core [$block getCoreArea]
    if {$y0 - [$core yMin] >= 0.048 * $dbu && [$core yMax] - $y1 >= 0.048 * $dbu} {
        lappend problems "slot $slot is flush with neither the north nor the south core edge"
    }
}
result orientation $problems "[llength $macros] macros R0 or MY, 8 slot pairs facing across their pin channels"

# scan chains: traced from each scan_in through the scan flops' SI pins
set domain {}
foreach clock {hub_clk core_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend domain [$inst getName] $clock
        }
    }
}

# Loads of a net, followed through the buffers and inverter pairs that
# repair put on it
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[loads [$output getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc samples_other_domain {inst own} {
    foreach pin [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only] {
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] in {core_rst_n hub_rst_n}} { return 1 }
            continue
        }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $::domain $name] && [dict get $::domain $name] ne $own} {
            return 1
        }
    }
    return 0
}

set problems {}
set visited {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected [expr {$chain == 0 ? "hub_clk" : "core_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out "scan_out\[$chain\]"
    set net [$scan_in getNet]
    set flops {}
    set ended 0
    while {1} {
        set next {}
        foreach load [loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq $scan_out} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$ended || [llength $next] != 1} {
            if {!$ended} {
                lappend problems "chain $chain stops after [llength $flops] flops with [llength $next] next flops"
            }
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            lappend problems "chain $chain comes back to $name"
            break
        }
        dict set visited $name $chain
        lappend flops $inst
        if {![dict exists $domain $name] || [dict get $domain $name] ne $expected} {
            set clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "no clock"}]
            lappend problems "chain $chain ($expected) holds $name on $clocks"
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] && [samples_other_domain [lindex $flops end] $expected]} {
        lappend problems "chain $chain ends on [[lindex $flops end] getName], the first stage of a synchronizer"
    }
    lappend lengths [llength $flops]
}
# Spare flops stay out of the chains: each has D, SI and SE tied low and
# its output open, and comes into use only through a metal ECO.
set loose 0
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        if {[dict exists $visited [$inst getName]]} {
            lappend problems "spare flop [$inst getName] is in chain [dict get $visited [$inst getName]]"
        }
        incr spares
    } elseif {![dict exists $visited [$inst getName]]} {
        incr loose
    }
}
if {$loose} {
    lappend problems "$loose scan flops are in no chain"
}
set spare_note [expr {$spares ? ", $spares spare flops outside the chains (tied inputs, open output, used only through a metal ECO)" : ""}]
result chain $problems "$chain_count chains of [join $lengths {, }] flops, each in one clock domain$spare_note"

# routing layers: the technology ends at the top layer and the flow routes
# nothing above it
set problems $layer_problems
set names [lmap layer [$tech getLayers] {$layer getName}]
foreach layer $removed_layers {
    if {$layer in $names} {
        lappend problems "the technology has $layer"
    }
}
set routing [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
if {[lindex $routing end] ne $top_layer} {
    lappend problems "the technology's top routing layer is [lindex $routing end]"
}
foreach path [list $::env(LAYOUT_FLOW)/setup.tcl $route_settings] {
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
            foreach {option range} $arguments {
                set high [lindex [split $range -] end]
                if {[lsearch -exact $routing $high] < 0} {
                    lappend problems "[file tail $path] routes $option up to $high"
                }
            }
        }
    }
}
result layers $problems "routing layers end at $top_layer"

if {$failed} {
    puts "floorplan check: FAIL"
    exit 1
}
puts "floorplan check: PASS"
