# Scan: flops swapped to scan flops after the floorplan, chains stitched
# by location after the first global placement

# The kit's scan flop has only QN, like the plain flop it replaces, so the
# data path keeps its polarity and the chains invert at every stage.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
            if {$scan_master eq "NULL"} {
                error "no scan flop SDFHx${drive}_ASAP7_75t_$vt for $master"
            }
            set name [$inst getName]
            set group [$inst getGroup]
            foreach term {D CLK QN} {
                set nets($term) [[$inst findITerm $term] getNet]
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block $scan_master $name]
            foreach term {D CLK QN} {
                [$inst findITerm $term] connect $nets($term)
            }
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            [$inst findITerm SE] connect $scan_en
            incr swapped
        } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
            lappend left "[$inst getName] ($master)"
        }
    }
    if {[llength $left]} {
        error "[llength $left] registers have no scan twin, first [lindex $left 0]"
    }
    puts "scan: $swapped flops swapped to scan flops"

    # Every clock gate takes scan_en at SE, through buffers at most.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set net [[$inst findITerm SE] getNet]
        while {$net ne "NULL" && $net ne $scan_en} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "clock gate [$inst getName] has SE on [$net getName], not scan_en"
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            error "clock gate [$inst getName] has SE unconnected"
        }
    }
    puts "scan: $gates clock gates take scan_en"
}

# A chain visits its flops in vertical strips, north to south in the first
# strip and back up in the next, so that each link is short.
proc order_by_location {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list [expr {int($x / $strip)}] $y $inst]
    }
    set ordered {}
    set direction -decreasing
    foreach column [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]] {
        set members [lsearch -all -inline -index 0 -integer $keyed $column]
        foreach entry [lsort -integer $direction -index 1 $members] {
            lappend ordered [lindex $entry 2]
        }
        set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
    }
    return $ordered
}

# Clock-gate branch of a flop: the net on its clock pin before the tree,
# either a gate's output or the clock's own net.
proc clock_branch {inst} {
    [[$inst findITerm CLK] getNet] getName
}

proc distance {inst x y} {
    lassign [$inst getLocation] fx fy
    expr {abs($fx - $x) + abs($fy - $y)}
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Hold on a hop between two flops of one branch is set by the flop's own
# clock-to-output, since the tree's leaves of one branch arrive together,
# while a hop between branches carries their skew. A chain therefore takes
# its flops branch by branch, each branch by location, and goes on to the
# branch nearest to where the last one ended. Branches are kept whole
# where the chain lengths allow.
proc order_by_branch {insts strip} {
    set branches {}
    foreach inst $insts {
        dict lappend branches [clock_branch $inst] $inst
    }
    set ordered {}
    lassign {0 0} last_x last_y
    set first 1
    while {[dict size $branches]} {
        set best ""
        set best_distance 0
        dict for {name members} $branches {
            lassign [centroid $members] x y
            set gap [expr {$first ? $x - $y : abs($x - $last_x) + abs($y - $last_y)}]
            if {$best eq "" || $gap < $best_distance || ($gap == $best_distance && [string compare $name $best] < 0)} {
                set best $name
                set best_distance $gap
            }
        }
        set members [order_by_location [dict get $branches $best] $strip]
        if {!$first && [distance [lindex $members end] $last_x $last_y] < [distance [lindex $members 0] $last_x $last_y]} {
            set members [lreverse $members]
        }
        lappend ordered {*}$members
        lassign [[lindex $members end] getLocation] last_x last_y
        set first 0
        dict unset branches $best
    }
    return $ordered
}

# Seven core chains of equal length: whole branches go to a chain in order
# of their centroids from west to east, and a branch is cut only where a
# chain is full.
proc split_by_branch {insts chains} {
    set branches {}
    foreach inst $insts {
        dict lappend branches [clock_branch $inst] $inst
    }
    set keyed {}
    dict for {name members} $branches {
        lappend keyed [list [lindex [centroid $members] 0] $name]
    }
    set sequence {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        set members [dict get $branches [lindex $entry 1]]
        set by_x [lsort -integer -index 0 [lmap inst $members {list [lindex [$inst getLocation] 0] $inst}]]
        lappend sequence {*}[lmap entry $by_x {lindex $entry 1}]
    }
    set count [llength $sequence]
    set parts {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        lappend parts [lrange $sequence $first $last]
    }
    return $parts
}

# A flop that samples another clock's register or a raw reset is the first
# stage of a synchronizer, and must not drive a scan output.
proc samples_other_domain {inst own_domain} {
    set startpoints [get_fanin -to [sta::db_to_sta_pin [$inst findITerm D]] -startpoints_only]
    foreach pin $startpoints {
        if {[$pin is_top_level_port]} {
            if {[get_full_name $pin] in {core_rst_n hub_rst_n}} { return 1 }
            continue
        }
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $::scan_domain $name] && [dict get $::scan_domain $name] ne $own_domain} {
            return 1
        }
    }
    return 0
}

proc stitch_scan_chains {core_chains report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # clock domains of the scan flops
    set ::scan_domain {}
    foreach clock {hub_clk core_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            if {[dict exists $::scan_domain $name]} {
                error "flop $name is clocked by both clocks"
            }
            dict set ::scan_domain $name $clock
        }
    }
    set hub {}
    set core {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $::scan_domain [$inst getName]]} {
            error "scan flop [$inst getName] is clocked by neither clock"
        }
        if {[dict get $::scan_domain [$inst getName]] eq "hub_clk"} {
            lappend hub $inst
        } else {
            lappend core $inst
        }
    }

    # chain 0 the hub_clk flops, the others the core_clk flops from west to east
    set strip [expr {6 * $dbu}]
    set chains [list [order_by_branch $hub $strip]]
    foreach part [split_by_branch $core $core_chains] {
        lappend chains [order_by_branch $part $strip]
    }

    set report [open $report_file w]
    puts $report "# generated by flow/scan.tcl: scan chains in shift order\nchain\tposition\tclock\tinstance\tx_um\ty_um"
    set index 0
    foreach flops $chains {
        set domain [expr {$index == 0 ? "hub_clk" : "core_clk"}]

        # the last flop may not be a synchronizer's first stage
        set end [expr {[llength $flops] - 1}]
        while {$end >= 0 && [samples_other_domain [lindex $flops $end] $domain]} {
            incr end -1
        }
        if {$end < 0} {
            error "chain $index has only synchronizer first stages"
        }
        set tail [lindex $flops $end]
        set flops [linsert [lreplace $flops $end $end] end $tail]

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set previous [$scan_in getNet]
        set position 0
        set changes 0
        set branch ""
        foreach inst $flops {
            if {$position > 0 && [clock_branch $inst] ne $branch} {
                incr changes
            }
            set branch [clock_branch $inst]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            lassign [$inst getLocation] x y
            puts $report [format "%d\t%d\t%s\t%s\t%.3f\t%.3f" $index $position $domain [$inst getName] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr position
        }

        # The scan output was tied low until now: the tie goes, and the port
        # joins the last flop's output.
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                if {![$iterm isOutputSignal]} {
                    error "scan_out\[$index\] was on net [$tied getName] with loads"
                }
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
        $scan_out connect $previous
        puts [format "scan: chain %d, %s, %d flops, %d hops between branches" $index $domain [llength $flops] $changes]
        incr index
    }
    close $report
}

# Scan port buffers at their pins
# The ECO round moves every scan port's buffer to the free site nearest its
# pin. scan_en is a constant under the functional constraints and gets no
# buffer from buffer_ports, so it gets one here.
proc place_scan_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set window [expr {6 * $dbu}]

    # buffers of the scan ports
    set buffers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^scan_(in|out)\[\d+\]$} $name]} continue
        set iterms [[$bterm getNet] getITerms]
        set buffer [[lindex $iterms 0] getInst]
        if {[llength $iterms] != 1 || ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            error "$name has [llength $iterms] cell pins on its net, expected its port buffer alone"
        }
        dict set buffers $name $buffer
    }
    set scan_en [[$block findBTerm scan_en] getNet]
    set iterms [$scan_en getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        dict set buffers scan_en [[lindex $iterms 0] getInst]
    } else {
        set master [[dict get $buffers {scan_in[0]}] getMaster]
        set buffer [odb::dbInst_create $block $master scan_en_buffer]
        set net [odb::dbNet_create $block scan_en_buffered]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_en
        [$buffer findITerm Y] connect $net
        dict set buffers scan_en $buffer
        puts "scan: scan_en buffered for [llength $iterms] pins"
    }

    # placed cells near the north edge, the buffers themselves left out
    set top [[$block getCoreArea] yMax]
    set moving [dict values $buffers]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || $inst in $moving} continue
        set box [$inst getBBox]
        if {[$box yMax] < $top - 2 * $window} continue
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    return [fix_buffers_at_pins $buffers $blocked]
}
