# ECO 2 on the base's routed block, in metal only: the gate change made with spare cells

set ::clock_tree_built 1
source $::env(LAYOUT_FLOW)/setup.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $layout/reports

# base timing at SS, on the base's own extracted wires
read_spef $::env(ECO_BASE_SPEF)

# The gate change, as the equivalence run between the base's final netlist
# and the patched synthesized netlist finds it: of every compare point, only
# the next state of irq_error[0] (length) and irq_error[2] (rule) differ.
# In the length flag, the configuration-kind term ANDs (kind != 3) into an
# OA211 from the kind registers' inverted outputs; its A1 taken to 1 leaves
# (kind != 0). In the rule flag, an AO332's B term is the reserved-kind
# decode, accept & kind[0] & kind[1]; its B2 taken to 0 removes it. Synthesis
# names these gates afresh on every netlist, so each is found in its flag's
# fan-in by its function and the signal on its pin, and exactly one must match.
set kind_0_n [[[$block findInst {u_ingress_fifo.fifo_data[0]$_DFF_P_}] findITerm QN] getNet]
set kind_1_n [[[$block findInst {u_ingress_fifo.fifo_data[1]$_DFF_P_}] findITerm QN] getNet]
set changes {
    {OA211* A1 kind_1_n 1 {u_parser.irq_error[0]$_DFF_P_}}
    {AO332* B2 kind_1 0 {u_parser.irq_error[2]$_DFF_P_}}
}

# whether a pin is on the signal that the change assumes
proc on_signal {iterm signal} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    if {$signal eq "kind_1_n"} {
        return [expr {$net eq $::kind_1_n}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set input [lindex [lmap term [[$driver getInst] getITerms] \
        {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    return [expr {[$input getNet] eq $::kind_1_n}]
}

# the one gate of the given function in a flop's fan-in, up to four levels deep,
# whose pin is on the signal
proc changed_pin {flop masters pin signal} {
    set found {}
    set seen [dict create]
    set nets [list [[[$::block findInst $flop] findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isSequential]} {
                continue
            }
            dict set seen [$inst getName] 1
            set iterm [$inst findITerm $pin]
            if {[string match $masters [[$inst getMaster] getName]] && $iterm ne "NULL" && [on_signal $iterm $signal]} {
                lappend found $iterm
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend next [$term getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $found] != 1} {
        error "eco2: [llength $found] gates $masters in the fan-in of $flop have $pin on $signal, where the change assumes one"
    }
    return [lindex $found 0]
}

# Spare functions that give a constant with their inputs tied low
set constant_cells {
    0 {XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L}
    1 {INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# a spare whose output drives nothing
proc free_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
        }
    }
    return 0
}

# the nearest free spare of the given masters, and its distance in um
proc nearest_spare {gate masters} {
    lassign [center $gate] x y
    set best {}
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $masters || ![free_spare $inst]} {
            continue
        }
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no free spare of [join $masters {, }] is left"
    }
    return [list $best $best_distance]
}

# pin shapes of a net's pins, for the splice step that cuts a lost pin's branch
proc pin_lines {net lost} {
    set lines {}
    foreach iterm [$net getITerms] {
        set kind [expr {$iterm eq $lost ? "lost" : "keep"}]
        set mterm [$iterm getMTerm]
        set transform [[$iterm getInst] getTransform]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend lines [join [list [$net getName] $kind [[$iterm getInst] getName]/[$mterm getName] \
                    [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] "\t"]
            }
        }
    }
    return $lines
}

set reach $::env(SPARE_REACH_UM)
set report [open $layout/reports/10_eco2_edit.txt w]
puts $report "gate\tpin\told_net\tvalue\tflop\tbase_slack_ss_ps\tspare\tspare_master\tdistance_um\tnew_net"
set new_nets {}
set pins {}
foreach change $changes {
    lassign $change masters pin signal value flop
    set iterm [changed_pin $flop $masters $pin $signal]
    set inst [$iterm getInst]
    set gate [$inst getName]

    # slack of the flag's path at SS, at 900 MHz, before the change
    set gate_output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set slack [get_property [get_pins $gate/[[$gate_output getMTerm] getName]] slack_max]

    lassign [nearest_spare $inst [dict get $constant_cells $value]] spare distance
    if {$distance > $reach} {
        error "eco2: the nearest spare for $gate/$pin lies [format %.1f $distance] um away, beyond the reach of $reach um"
    }

    # rewire: the spare's output to the gate's pin, the old net keeps its other pins
    set old_net [$iterm getNet]
    foreach line [pin_lines $old_net $iterm] {
        lappend pins $line
    }
    set net [odb::dbNet_create $block eco2_[string trim $gate _]_$pin]
    foreach term [$spare getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    $iterm disconnect
    $iterm connect $net
    lappend new_nets [$net getName]
    puts $report [join [list $gate $pin [$old_net getName] $value $flop [format %.1f $slack] [$spare getName] \
        [[$spare getMaster] getName] [format %.1f $distance] [$net getName]] "\t"]
}
close $report
puts [exec cat $layout/reports/10_eco2_edit.txt]

set handle [open $layout/10_eco2_nets.txt w]
puts $handle [join $new_nets "\n"]
close $handle
set handle [open $layout/10_eco2_pins.tsv w]
puts $handle [join $pins "\n"]
close $handle
write_def $layout/10_eco2_edit.def
