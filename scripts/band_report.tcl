# ============================================================================
# band_report.tcl: what the top's bands hold, on a placed or routed database
# ============================================================================
# Reads DATABASE (a layout database of the top) and prints, for the south
# band (below the tile row) and the north band (above it), the standard-cell
# area in each 100 um of x, and every 25 um the number of nets that cross
# that x and lie wholly within the band, which routing must carry along it.
# Tap cells are left out. Fails where the database has no tile.
#
# Run by make band-report; the figures feed the specification, section 6.2.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tile_y0 ""
set tile_y1 ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$tile_y0 eq "" || [$box yMin] < $tile_y0} { set tile_y0 [$box yMin] }
    if {$tile_y1 eq "" || [$box yMax] > $tile_y1} { set tile_y1 [$box yMax] }
}
if {$tile_y0 eq ""} {
    puts "FAIL: $::env(DATABASE) holds no tile"
    exit 1
}
set core [$block getCoreArea]
puts [format "Tile row %.2f to %.2f um; south band %.2f um, north band %.2f um" \
    [expr {$tile_y0 / double($dbu)}] [expr {$tile_y1 / double($dbu)}] \
    [expr {($tile_y0 - [$core yMin]) / double($dbu)}] [expr {([$core yMax] - $tile_y1) / double($dbu)}]]

# Cell area by band and 100 um of x
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$y >= $tile_y0 && $y < $tile_y1} continue
    set band [expr {$y < $tile_y0 ? "south" : "north"}]
    set key "$band [expr {int($x / $dbu / 100) * 100}]"
    set before [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
    dict set area $key [expr {$before + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "\nCell area (um2) by 100 um of x"
puts [format "%-8s %10s %10s" x south north]
set width [expr {int([[$block getDieArea] xMax] / $dbu / 100) * 100}]
for {set x 0} {$x <= $width} {incr x 100} {
    set s [expr {[dict exists $area "south $x"] ? [dict get $area "south $x"] : 0}]
    set n [expr {[dict exists $area "north $x"] ? [dict get $area "north $x"] : 0}]
    puts [format "%-8d %10.1f %10.1f" $x $s $n]
}

# Nets that cross x and lie wholly within a band
set sections {}
for {set x 25} {$x < $width + 100} {incr x 25} { lappend sections $x }
set crossings [dict create]
foreach x $sections { dict set crossings "south $x" 0; dict set crossings "north $x" 0 }
set margin [expr {$dbu / 2}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} continue
    set xs [lsort -integer [lmap p $points { lindex $p 0 }]]
    set ys [lsort -integer [lmap p $points { lindex $p 1 }]]
    if {[lindex $ys end] <= $tile_y0 + $margin} {
        set band south
    } elseif {[lindex $ys 0] >= $tile_y1 - $margin} {
        set band north
    } else {
        continue
    }
    foreach x $sections {
        set xd [expr {$x * $dbu}]
        if {[lindex $xs 0] < $xd && [lindex $xs end] > $xd} { dict incr crossings "$band $x" }
    }
}
puts "\nSignal nets along each band, crossing x"
puts [format "%-8s %10s %10s" x south north]
set busiest [dict create south {0 0} north {0 0}]
foreach x $sections {
    set s [dict get $crossings "south $x"]
    set n [dict get $crossings "north $x"]
    puts [format "%-8d %10d %10d" $x $s $n]
    if {$s > [lindex [dict get $busiest south] 0]} { dict set busiest south [list $s $x] }
    if {$n > [lindex [dict get $busiest north] 0]} { dict set busiest north [list $n $x] }
}
foreach band {south north} {
    lassign [dict get $busiest $band] count x
    puts "busiest $band: $count nets at x = $x um"
}
