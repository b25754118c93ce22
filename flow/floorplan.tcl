# Outline, macro columns and channels, rows and taps

source $::env(LAYOUT_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set m4_pitch 0.048

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# outline
source $::env(LAYOUT_OUTLINE)
foreach name {core_width core_height} {
    if {![info exists $name]} {
        error "outline file $::env(LAYOUT_OUTLINE) sets no $name"
    }
}
set width $core_width
set height $core_height
set aspect [expr {$width / $height}]
if {$aspect < 1.9 || $aspect > 2.1} {
    error [format "outline %.2f x %.2f um has aspect %.3f, outside 1.9 to 2.1" $width $height $aspect]
}

# The core spans the die's width and stops one row short of its north and
# south edges, so that the outer rails and straps stay inside the block
# while the page-buffer macros sit one row from its edges.
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $::env(LAYOUT_PLATFORM)/make_tracks.tcl
set_wires

# Rows may trim the core below the requested height.
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# macros by instance name
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> first second]} {
            lappend found [list $inst $first $second]
        }
    }
    return $found
}

set page_macros [find_macros fakeram7_256x256 {g_slot\W*(\d+)\W.*g_half\W*(\d+)\W}]
set fifo_macros [find_macros fakeregfile_64x64 {g_bank\W*(\d+)\W()}]
set tracker_macros [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [find_macros fakeram7_64x28 {u_tracker\W()()}]]
foreach {set count} [list page_macros 16 fifo_macros 4 tracker_macros 2] {
    if {[llength [set $set]] != $count} {
        error "found [llength [set $set]] of $count macros for $set"
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 22} {
    error "netlist has $macro_count macros, the floorplan places 22"
}

set page_width 33.25
set page_height 84.0

# Keep-out around every macro: rows stop this far from its edges.
set halo_x 0.54
set halo_y 0.27

# Pin channels. Each carries the 256 read bits of a slot in each tier from
# the read pin band to slot registers spread over the whole macro height,
# so its width is set by the vertical tracks on M5 and M7 left beside the
# grid straps, plus a halo on each side.
set read_bits 256
set m5_free 0.90
set m7_free 0.85
set tracks_per_um [expr {$m5_free / 0.048 + $m7_free / 0.064}]
set pin_channel [snap_up [expr {$read_bits / $tracks_per_um + 2 * $halo_x}] $site_width]

# The central channel takes the rest of the width.
set central [expr {$width - 8 * $page_width - 4 * $pin_channel}]

# Both tiers sit on M4 tracks, within a track of the core's edges.
set south_y [snap_up $core_y0 $m4_pitch]
set north_y [snap [expr {$core_y1 - $page_height}] $m4_pitch]
set gap [expr {$north_y - $south_y - $page_height}]
if {$central < 30.0 || $gap < 2 * $halo_y} {
    error [format "outline leaves a central channel of %.2f um and a tier gap of %.2f um" $central $gap]
}

# Column c holds slot c in the north tier and slot c+4 in the south tier.
# Half 0 is mirrored with its pins to the east, half 1 faces it from the
# east side of the pin channel, so pin i of both lies at one height.
set column_x {}
set x 0.0
for {set column 0} {$column < 4} {incr column} {
    if {$column == 2} {
        set central_x $x
        set x [expr {$x + $central}]
    }
    lappend column_x $x
    set x [expr {$x + 2 * $page_width + $pin_channel}]
}

foreach entry $page_macros {
    lassign $entry inst slot half
    set column [expr {$slot % 4}]
    set tier_y [expr {$slot < 4 ? $north_y : $south_y}]
    set x0 [lindex $column_x $column]
    if {$half == 0} {
        set location [list $x0 $tier_y]
        set orientation MY
    } else {
        set location [list [expr {$x0 + $page_width + $pin_channel}] $tier_y]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# FIFO banks: two columns of two facing each other across a small pin
# channel, in the west half of the central channel under the ingress
# ports. A band of rows above them holds the input register.
set fifo_width 8.36
set fifo_height 28.0
set fifo_channel 4.32
set fifo_row_gap 1.152
set ingress_band 8.1
set fifo_x [snap [expr {$central_x + $halo_x}] $site_width]
set fifo_top [snap [expr {$core_y1 - $ingress_band}] $m4_pitch]
foreach entry $fifo_macros {
    lassign $entry inst bank
    set row [expr {$bank / 2}]
    set y [expr {$fifo_top - ($row + 1) * $fifo_height - $row * $fifo_row_gap}]
    if {$bank % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation MY
    } else {
        set x [expr {$fifo_x + $fifo_width + $fifo_channel}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    }
}

# Tracker: below the FIFO, pins to the east, toward the parser.
set tracker_height 6.0
set y [snap [expr {$fifo_top - 2 * $fifo_height - $fifo_row_gap - 4.0 - $tracker_height}] $m4_pitch]
foreach entry $tracker_macros {
    set inst [lindex $entry 0]
    place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation MY
    set y [snap [expr {$y - $tracker_height - 3.0}] $m4_pitch]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Register bands. A region holds the cells whose names match, and the placer
# keeps every other cell out of it, so each box is sized from its cells'
# area (flops counted as the scan flops they become) at a fill of
# region_fill, and no wider than the room it is given.
set region_fill 0.4
set scan_flop_area [expr {1.35 * $row_height}]

proc add_region {name pattern x0 x1 y0 y1} {
    set members {}
    set area 0.0
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lappend members $inst
        set master [$inst getMaster]
        if {[string match DFF* [$master getName]]} {
            set area [expr {$area + $::scan_flop_area}]
        } else {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
        }
    }
    if {![llength $members]} {
        error "region $name matches no instance"
    }
    set width [snap_up [expr {$area / $::region_fill / ($y1 - $y0)}] $::site_width]
    if {$width > $x1 - $x0} {
        error [format "region %s needs %.2f um, has %.2f um" $name $width [expr {$x1 - $x0}]]
    }
    set left [snap [expr {($x0 + $x1 - $width) / 2.0}] $::site_width]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round(($left + $width) * $::dbu)}] [expr {round($y1 * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "region %-16s %4d cells %7.1f um2  x %.2f to %.2f  y %.2f to %.2f" $name \
        [llength $members] $area $left [expr {$left + $width}] $y0 $y1]
}

# The slot registers are left to the placer. Held each 64-bit group to its
# own quarter of the pin channel, the upper groups' read bits crossed the
# macros on the M6 tracks that the write data needs, and both the M6 use at
# the central channel and the slot-to-crossbar slack got worse.

# The write data of a tier runs straight west and east on M6 to the same
# pin heights in all eight of its macros, so its register sits in the
# central channel beside the write pin band, east of the FIFO.
set macro [[ord::get_db] findMaster fakeram7_256x256]
set write_low 1e9
set write_high -1e9
foreach mterm [$macro getMTerms] {
    if {[string match wd_in* [$mterm getName]]} {
        set box [$mterm getBBox]
        set write_low [expr {min($write_low, [$box yMin] / double($dbu))}]
        set write_high [expr {max($write_high, [$box yMax] / double($dbu))}]
    }
}
set x0 [expr {$fifo_x + 2 * $fifo_width + $fifo_channel + $halo_x}]
set x1 [expr {$central_x + $central - $halo_x}]
for {set tier 0} {$tier < 2} {incr tier} {
    set tier_y [expr {$tier == 0 ? $north_y : $south_y}]
    add_region write_tier$tier "u_page_buffer\\.g_tier\\W*$tier\\W" \
        $x0 $x1 [expr {$tier_y + $write_low}] [expr {$tier_y + $write_high}]
}

source $::env(LAYOUT_FLOW)/regions.tcl

# rows, taps and endcaps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# report
puts [format "outline        %.3f x %.3f um, aspect %.3f" $width $height $aspect]
puts [format "pin channels   %.3f um (%.1f vertical tracks per um)" $pin_channel $tracks_per_um]
puts [format "central        %.3f um from x = %.3f" $central $central_x]
puts [format "tier gap       %.3f um" $gap]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "  %-20s %-6s %8.3f %8.3f  %s" [[$inst getMaster] getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getName]]
}

save_stage 1_floorplan
