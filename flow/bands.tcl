# M6 demand per pin band where the slot buses enter the central channel
#
# Reads the guides of the last global route. At each edge of the central
# channel, every M6 guide that crosses the edge takes one track in the band
# that holds its centre. The bands follow the page-buffer macro's pins:
# read data, write data, then address and control, in each tier, and the
# gap between the tiers.

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# pin bands of the macro, from its LEF
set master [[ord::get_db] findMaster fakeram7_256x256]
foreach group {rd_out wd_in} {
    set low($group) 1e9
    set high($group) -1e9
}
foreach mterm [$master getMTerms] {
    set group [lindex [split [$mterm getName] "\["] 0]
    if {![info exists low($group)]} continue
    set box [$mterm getBBox]
    set low($group) [expr {min($low($group), [$box yMin] / $dbu)}]
    set high($group) [expr {max($high($group), [$box yMax] / $dbu)}]
}
set macro_height [expr {[$master getHeight] / $dbu}]

set tiers {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        lappend tiers [expr {[lindex [$inst getLocation] 1] / $dbu}]
    }
}
set tiers [lsort -real -unique $tiers]
if {[llength $tiers] != 2} {
    error "expected two tiers of page-buffer macros, found [llength $tiers]"
}
lassign $tiers south north
set bands {}
foreach {tier y} [list south $south north $north] {
    lappend bands [list "$tier read" $y [expr {$y + $high(rd_out)}]]
    lappend bands [list "$tier write" [expr {$y + $high(rd_out)}] [expr {$y + $high(wd_in)}]]
    lappend bands [list "$tier control" [expr {$y + $high(wd_in)}] [expr {$y + $macro_height}]]
    if {$tier eq "south" && $north > $y + $macro_height} {
        lappend bands [list "tier gap" [expr {$y + $macro_height}] $north]
    }
}

# edges of the central channel
lassign [page_columns] columns channels
set central {}
foreach channel $channels {
    lassign $channel x0 x1
    if {![llength $central] || $x1 - $x0 > [lindex $central 1] - [lindex $central 0]} {
        set central $channel
    }
}
set edges [list west [lindex $central 0] east [lindex $central 1]]

# M6 tracks in each band, less those the grid straps take
set origins [[$block findTrackGrid $m6] getGridY]
set half [expr {[$m6 getWidth] / 2 + 72 * $dbu / 1000}]
set taken {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDX] < [$box getDY]} continue
            foreach track $origins {
                if {$track > [$box yMin] - $half && $track < [$box yMax] + $half} {
                    dict set taken $track 1
                }
            }
        }
    }
}

# guides, one crossing per net and gcell row
set guide_file $layout/6_groute.guide
if {[info exists ::env(LAYOUT_GUIDE)]} {
    set guide_file $::env(LAYOUT_GUIDE)
}
if {![file exists $guide_file] || [file size $guide_file] == 0} {
    error "guide file $guide_file is missing or empty"
}
set crossings {}
set seen {}
set net ""
set inside 0
set line_number 0
set channel [open $guide_file r]
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "("} {
        set inside 1
        continue
    }
    if {$line eq ")"} {
        set inside 0
        continue
    }
    if {!$inside && [regexp {^\S+$} $line]} {
        set net $line
        continue
    }
    if {!$inside || ![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$} $line -> x0 y0 x1 y1 layer]} {
        close $channel
        error "$guide_file line $line_number not understood: $line"
    }
    if {$layer ne "M6"} continue
    foreach {edge x} $edges {
        set edge_dbu [expr {$x * $dbu}]
        set key "$net $edge $y0"
        if {$x0 < $edge_dbu && $x1 > $edge_dbu && ![dict exists $seen $key]} {
            dict set seen $key 1
            lappend crossings [list $edge [expr {($y0 + $y1) / 2.0 / $dbu}] $net]
        }
    }
}
close $channel
if {![llength $crossings]} {
    error "no M6 guide crosses the central channel's edges"
}

# Each crossing is listed with its band, for the count by unit. Crossings in
# the rows above and below the macros fall in no band and are listed as such.
set report [open $layout/reports/6_groute.m6_bands.txt w]
set listing [open $layout/reports/6_groute.m6_crossings.tsv w]
puts $report [format "%-14s %8s %8s %7s %7s %7s %7s %7s" band y0_um y1_um tracks free west east worst]
puts $listing "edge\tband\ty_um\tnet"
set placed {}
foreach band $bands {
    lassign $band name y0 y1
    set tracks 0
    set free 0
    foreach track $origins {
        set y [expr {$track / $dbu}]
        if {$y >= $y0 && $y < $y1} {
            incr tracks
            if {![dict exists $taken $track]} { incr free }
        }
    }
    if {$free == 0} {
        close $report
        close $listing
        error "band $name ($y0 to $y1 um) has no free M6 track"
    }
    set use {}
    foreach {edge x} $edges {
        set count 0
        foreach crossing $crossings {
            lassign $crossing side y net
            if {$side eq $edge && $y >= $y0 && $y < $y1} {
                incr count
                dict set placed $crossing 1
                puts $listing [format "%s\t%s\t%.3f\t%s" $edge $name $y $net]
            }
        }
        dict set use $edge $count
    }
    set worst [expr {max([dict get $use west], [dict get $use east])}]
    puts $report [format "%-14s %8.2f %8.2f %7d %7d %7d %7d %6.0f%%" $name $y0 $y1 $tracks $free \
        [dict get $use west] [dict get $use east] [expr {100.0 * $worst / $free}]]
}
foreach crossing $crossings {
    if {![dict exists $placed $crossing]} {
        lassign $crossing edge y net
        puts $listing [format "%s\t%s\t%.3f\t%s" $edge outside $y $net]
    }
}
close $listing
close $report
puts [exec cat $layout/reports/6_groute.m6_bands.txt]
