# Hand-off views of the block, one session per step

set platform $::env(VIEW_PLATFORM)
set kit $::env(VIEW_KIT)
set out $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(VIEW_THREADS)
file mkdir $out

# technology, cells and macros at one corner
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
# The macros have a typical view only, so it stands for every corner.
foreach macro $macro_masters {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_def $::env(VIEW_DEF)
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
}
if {$::env(VIEW_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

switch $step {
    abstract {
        # The whole outline is blocked on every layer that the block uses,
        # because the stack ends at M7 and leaves the top nothing to cross
        # it on. The writer also blocks the implant layers and gives the
        # supplies their rail and strap ends at the die edge as pins, so
        # the copy keeps only the metal obstructions and the M7 straps.
        write_abstract_lef -bloat_occupied_layers $out/heulandite.full.lef
        set metals {M1 M2 M3 M4 M5 M6 M7}
        set channel [open $out/heulandite.full.lef r]
        set lines [split [read $channel] "\n"]
        close $channel
        set kept {}
        set pin ""
        set keep 1
        foreach line $lines {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {[regexp {^\s*OBS\s*$} $line]} {
                set pin OBS
            }
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                if {$pin in {VDD VSS}} {
                    set keep [expr {$layer eq "M7"}]
                } elseif {$pin eq "OBS"} {
                    set keep [expr {$layer in $metals}]
                } else {
                    set keep 1
                }
            } elseif {![regexp {^\s*RECT\s} $line]} {
                set keep 1
            }
            if {$keep} {
                lappend kept $line
            }
        }

        # M7 obstruction between the supply straps
        # A single M7 obstruction over the outline covers the VDD and VSS
        # straps too, and the top's router then takes every M7 strap that
        # joins them for a short. The obstruction is cut into strips that
        # keep 0.1 um clear of each strap and leave its ends open.
        set straps {}
        set pin ""
        foreach line $kept {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin in {VDD VSS} && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s} $line -> x0 x1]} {
                lappend straps [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
            }
        }
        if {![llength $straps]} {
            error "the abstract has no VDD or VSS strap on M7"
        }
        set clearance 0.1
        set lines $kept
        set kept {}
        set section ""
        set layer ""
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set section OBS
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set section ""
            }
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                lappend kept $line
                continue
            }
            if {$section eq "OBS" && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
                set from $x0
                foreach strap [lsort -real -index 0 $straps] {
                    lassign $strap left right
                    if {$right < $x0 || $left > $x1} continue
                    if {$left - $clearance > $from} {
                        lappend kept [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $y0 [expr {$left - $clearance}] $y1]
                    }
                    set from [expr {$right + $clearance}]
                }
                if {$from < $x1} {
                    lappend kept [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $y0 $x1 $y1]
                }
                continue
            }
            lappend kept $line
        }

        set channel [open $out/heulandite.lef w]
        puts -nonewline $channel [join $kept "\n"]
        close $channel
        file delete $out/heulandite.full.lef

        write_verilog -remove_cells {TAPCELL* FILLER*} $out/heulandite.v
    }
    sdc {
        # The SDC was read with scan_en free, so that its port budgets count
        # from every register as in sign-off, and the mode's own value goes
        # back on before writing.
        set_case_analysis $::env(VIEW_SCAN_CASE) [get_ports scan_en]
        write_sdc $out/$::env(VIEW_NAME).$corner.sdc
    }
    corner {
        # The kit has one set of extraction rules, so the parasitics are the
        # same at every corner and only the cell delays differ. A placed
        # design has no wires to extract, so its SPEF holds the placement
        # estimate, for a trial of the views only.
        source $platform/setRC.tcl
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        if {$routed} {
            extract_parasitics -ext_model_file $kit/rcx_patterns.rules
            write_spef $out/heulandite_$corner.spef
            read_spef $out/heulandite_$corner.spef
        } else {
            estimate_parasitics -placement -spef_file $out/heulandite_$corner.spef
        }
        write_timing_model -library_name heulandite_$corner $out/heulandite_$corner.lib
    }
    default {
        error "unknown view step $step"
    }
}
