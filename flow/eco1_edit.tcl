# ECO 1 on release 1.1's routed block: the patched logic, its clocks and scan, then
# placement and routing of what changed

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
source $::env(LAYOUT_FLOW)/route_settings.tcl
source $::env(LAYOUT_FLOW)/scan.tcl

file mkdir $layout/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $kit/rcx_patterns.rules

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# release cells by name
set release {}
foreach inst [$block getInsts] {
    dict set release [$inst getName] [[$inst getMaster] getName]
}
puts "eco1: release block has [dict size $release] cells"

# The incremental session opens before the edits, so that it sees every net
# that they change. It takes the fillers out; they come back after repair.
extract_parasitics -for_timing -ext_model_file $rules
follow_edits -detailed -extract_args [list -ext_model_file $rules]

# Patched logic
# update_netlist pairs registers, clock gates, macros and ports by name and
# gives each input the signal of the patched netlist: the fan-in cones of the
# changed registers come in, and cells that no longer serve go.
update_netlist $::env(ECO_TARGET)

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name]} {
        lappend added $inst
    } elseif {[dict get $release $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed {}
dict for {name master} $release {
    if {![string match FILLER* $master] && [$block findInst $name] eq "NULL"} {
        lappend removed $name
    }
}
puts "eco1: [llength $added] cells added, [llength $removed] removed, [llength $resized] changed master"
set changes [open $layout/reports/10_eco1.changes.txt w]
foreach inst $added {
    puts $changes "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed {
    puts $changes "removed\t$name\t[dict get $release $name]"
}
foreach inst $resized {
    puts $changes "resized\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $changes

# Clocks
# A flop's clock source is the clock gate or port at the root of its branch,
# found through the tree's buffers and inverters.
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$inst getName]]
        }
        if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
            return [list cell [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc distance_between {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        set gap [distance_between $inst $candidate]
        if {$best eq "" || $gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    return $best
}

set new_flops {}
set new_gates {}
foreach inst $added {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend new_flops $inst }
    if {[string match ICG* $master]} { lappend new_gates $inst }
}

# release flops and gates by clock source
set release_flops {}
set release_gates {}
set flops_by_source {}
foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend release_flops $inst
        dict lappend flops_by_source [clock_source [[$inst findITerm CLK] getNet]] $inst
    } elseif {[string match ICG* $master]} {
        lappend release_gates $inst
    }
}

# New clock gates hang off the branch that clocks the engine's table copies,
# at the nearest of its gates.
set branch_gates {}
foreach inst $release_gates {
    if {[string match $::env(ECO_GATE_BRANCH) [$inst getName]]} {
        lappend branch_gates $inst
    }
}
if {[llength $new_gates] && ![llength $branch_gates]} {
    error "no clock gate matches $::env(ECO_GATE_BRANCH)"
}
foreach gate $new_gates {
    set anchor [nearest $gate $branch_gates]
    [$gate findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    [$gate findITerm SE] connect [[$anchor findITerm SE] getNet]
    puts "eco1: clock gate [$gate getName] on [[[$anchor findITerm CLK] getNet] getName], beside [$anchor getName]"
}

# A new flop under a release gate or port takes the leaf of the nearest flop
# of that branch, so that the tree's sinks of a branch stay together; one
# under a new gate stays on the gate's own net.
set sinks_of_new_gates 0
foreach flop $new_flops {
    set source [clock_source [[$flop findITerm CLK] getNet]]
    if {[lindex $source 0] eq "gate" && [lsearch -exact [lmap gate $new_gates {$gate getName}] [lindex $source 1]] >= 0} {
        incr sinks_of_new_gates
    } elseif {[dict exists $flops_by_source $source]} {
        set anchor [nearest $flop [dict get $flops_by_source $source]]
        [$flop findITerm CLK] connect [[$anchor findITerm CLK] getNet]
    } else {
        error "new flop [$flop getName] has clock source '$source', which no release flop has"
    }
    set anchor [nearest $flop $release_flops]
    [$flop findITerm SE] connect [[$anchor findITerm SE] getNet]
}
puts "eco1: [llength $new_flops] new flops, $sinks_of_new_gates of them under new clock gates"

# A new gate's branch copies the tree under the gate it hangs beside: a root
# buffer, then leaf buffers of the same masters, each with as many sinks as
# the copied leaves have on average, so that both branches arrive together.
proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { $iterm getInst } else { continue }
    }
}

proc branch_shape {gate} {
    set roots [loads_of [[$gate findITerm GCLK] getNet]]
    if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
        error "the tree under [$gate getName] does not start with one buffer"
    }
    set root [lindex $roots 0]
    set leaves [loads_of [[$root findITerm Y] getNet]]
    set sinks 0
    foreach leaf $leaves {
        if {![string match BUF* [[$leaf getMaster] getName]]} {
            error "the tree under [$gate getName] has [$leaf getName] where a leaf buffer stands"
        }
        incr sinks [llength [loads_of [[$leaf findITerm Y] getNet]]]
    }
    list [[$root getMaster] getName] [[[lindex $leaves 0] getMaster] getName] \
        [expr {int(ceil(double($sinks) / [llength $leaves]))}]
}

set db [ord::get_db]
set tree_cells 0
foreach gate $new_gates {
    set anchor [nearest $gate $branch_gates]
    lassign [branch_shape $anchor] root_master leaf_master per_leaf
    set sinks [loads_of [[$gate findITerm GCLK] getNet]]
    set gate_net [[$gate findITerm GCLK] getNet]
    set prefix [string map {. _ \\ {} [ {} ] {}} [$gate getName]]

    set root [odb::dbInst_create $block [$db findMaster $root_master] clkbuf_eco1_0_$prefix]
    set root_net [odb::dbNet_create $block clknet_eco1_0_$prefix]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $gate_net
    [$root findITerm Y] connect $root_net
    incr tree_cells

    set ordered [order_by_location $sinks [expr {6 * $dbu}]]
    set count [expr {int(ceil(double([llength $ordered]) / $per_leaf))}]
    set leaf_centres {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $ordered] / $count}]
        set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
        set members [lrange $ordered $first $last]
        set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] clkbuf_eco1_leaf_${index}_$prefix]
        set leaf_net [odb::dbNet_create $block clknet_eco1_leaf_${index}_$prefix]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $root_net
        [$leaf findITerm Y] connect $leaf_net
        foreach sink $members {
            [$sink findITerm CLK] connect $leaf_net
        }
        lassign [centroid $members] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        lappend leaf_centres $leaf
        incr tree_cells
    }
    lassign [centroid $leaf_centres] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    puts "eco1: branch of [$gate getName]: $root_master and $count $leaf_master for [llength $sinks] sinks"
}

# Scan
# The release chains, less the flops that the patch removed, take the new
# flops in pieces of one clock branch, each at the hop that adds the least
# wire, and no chain grows past the mean of the core chains.
set chains {}
set domain_of {}
set handle [open $::env(ECO_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string match chain\t* $line]} continue
    lassign [split $line \t] chain position clock name
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict lappend chains $chain $inst
        dict set domain_of $chain $clock
    }
}
close $handle

set core_total [llength $new_flops]
set core_chains {}
dict for {chain members} $chains {
    if {[dict get $domain_of $chain] eq "core_clk"} {
        lappend core_chains $chain
        incr core_total [llength $members]
    }
}
set ceiling [expr {($core_total + [llength $core_chains] - 1) / [llength $core_chains]}]

set pieces {}
set groups {}
foreach flop $new_flops {
    dict lappend groups [clock_source [[$flop findITerm CLK] getNet]] $flop
}
set piece_size [expr {max(1, ([llength $new_flops] + [llength $core_chains] - 1) / [llength $core_chains])}]
dict for {source members} $groups {
    set ordered [order_by_location $members [expr {6 * $dbu}]]
    for {set first 0} {$first < [llength $ordered]} {incr first $piece_size} {
        lappend pieces [lrange $ordered $first [expr {$first + $piece_size - 1}]]
    }
}

# Cost of putting a piece between two chain neighbours, in database units: the
# wire it adds, and 20 um for each hop between clock branches that it adds,
# since such a hop carries the branches' skew into hold.
set source_of {}
foreach flop [concat $release_flops $new_flops] {
    dict set source_of $flop [clock_source [[$flop findITerm CLK] getNet]]
}
set crossing_cost [expr {20 * $dbu}]

proc crossings {a b} {
    expr {[dict get $::source_of $a] ne [dict get $::source_of $b]}
}

proc hop_cost {before piece after} {
    set cost [distance_between $before [lindex $piece 0]]
    incr cost [distance_between [lindex $piece end] $after]
    incr cost [expr {-[distance_between $before $after]}]
    set added [expr {[crossings $before [lindex $piece 0]] + [crossings [lindex $piece end] $after] - [crossings $before $after]}]
    expr {$cost + $added * $::crossing_cost}
}

foreach piece [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $pieces] {
    set best ""
    foreach chain $core_chains {
        set members [dict get $chains $chain]
        if {[llength $members] + [llength $piece] > $ceiling} continue
        # never behind the last flop, whose output net is the scan output port's
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set before [lindex $members $position]
            set after [lindex $members [expr {$position + 1}]]
            foreach order [list $piece [lreverse $piece]] {
                set cost [hop_cost $before $order $after]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $chain $position $order]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no core chain has room for a piece of [llength $piece] flops under $ceiling"
    }
    lassign $best cost chain position order
    set members [dict get $chains $chain]
    set after [lindex $members [expr {$position + 1}]]

    # the piece takes the net that fed the next flop's scan input, and the next
    # flop takes the piece's last output
    set previous [[$after findITerm SI] getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$after findITerm SI] connect $previous
    dict set chains $chain [linsert $members [expr {$position + 1}] {*}$order]
    puts [format "eco1: %d flops into chain %d after %s (cost %.1f um)" [llength $order] $chain \
        [[lindex $members $position] getName] [expr {$cost / double($dbu)}]]
}

set report [open $layout/scan_chains.tsv w]
puts $report "# generated by flow/eco1_edit.tcl: scan chains in shift order\nchain\tposition\tclock\tinstance\tx_um\ty_um"
dict for {chain members} $chains {
    set position 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        puts $report [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $chain $position [dict get $domain_of $chain] [$inst getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr position
    }
    puts "eco1: chain $chain, $position flops"
}
close $report

# Placement and routing of what changed
# Release cells stay where they are: only new and resized cells are placed,
# and fillers make room for them.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $release [$inst getName]] && [lsearch -exact $resized $inst] < 0 && ![is_filler $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set result [follow_edits -detailed -route_args [list -output_drc $layout/reports/10_eco1.drc.rpt] \
    -extract_args [list -ext_model_file $rules]]
puts "eco1: follow_edits $result"
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

check_placement -verbose
check_wiring

save_stage 10_eco1_route
write_verilog -remove_cells {TAPCELL* FILLER*} $layout/10_eco1_route.v
report_stage 10_eco1_route
