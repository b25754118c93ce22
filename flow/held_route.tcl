# Routing of a few nets with every other wire held
#
# The router loads wires that are already there but moves them to make way,
# and it moves clock trunks too. Here every net that is not to be routed has
# its wiring turned into special wiring, which the router never moves, and the
# listed nets are routed whole on the layers given. The result is a scratch
# DEF: only the listed nets' routes are taken from it, by the splice step.

set platform $::env(LAYOUT_PLATFORM)
set kit $::env(LAYOUT_KIT)
set_thread_count $::env(LAYOUT_THREADS)

read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(LAYOUT_INPUT)
set block [ord::get_db_block]

# nets to route
set routed {}
set handle [open $::env(HELD_ROUTE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "held route: no net $name"
    }
    dict set routed $name $net
}
close $handle
puts "held route: [dict size $routed] nets to route on $::env(HELD_ROUTE_LAYERS)"

# every other wire held as special wiring
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held route: $held nets held as special wiring"

# route the listed nets alone
set_routing_layers -signal $::env(HELD_ROUTE_LAYERS)
global_route -allow_congestion
set iterations {}
if {[info exists ::env(HELD_ROUTE_END_ITER)]} {
    set iterations [list -droute_end_iter $::env(HELD_ROUTE_END_ITER)]
}
detailed_route -no_timing -output_drc $::env(HELD_ROUTE_OUT).drc.rpt {*}$iterations
set violations 0
set report [open $::env(HELD_ROUTE_OUT).drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
if {$violations > 0} {
    error "held route: $violations violations left"
}
write_def $::env(HELD_ROUTE_OUT)
