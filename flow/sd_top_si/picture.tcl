# ============================================================================
# picture.tcl: the crosstalk ECO's changes as a PNG
# ============================================================================
# The viewer highlights nothing in batch mode, so everything else is removed:
# only the resized cells and the nets under the spacing rule are drawn. The
# window is the band (north or south of the tiles) with the most resized
# cells, over the 100 um of it that hold the most, at 0.03 um a pixel.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set channel [open $::env(CHANGES) r]
set resized {}
set ruled {}
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        resized { lappend resized [lindex $line 1] }
        rule    { lappend ruled [lindex $line 1] }
    }
}
close $channel
if {![llength $resized] || ![llength $ruled]} {
    error "picture: no resized cells or ruled nets in $::env(CHANGES)"
}

# Window along the strip
set units [expr {double([$block getDefUnits])}]
set centres {}
foreach name $resized {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(DEF_FILE)"
    }
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
# The band with the most resized cells
set tile_box ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tile_box [$inst getBBox]
        break
    }
}
set tile_low [expr {[$tile_box yMin] / $units}]
set tile_high [expr {[$tile_box yMax] / $units}]
set north {}
set south {}
foreach item $centres {
    if {[lindex $item 1] >= $tile_high} {
        lappend north $item
    } elseif {[lindex $item 1] <= $tile_low} {
        lappend south $item
    }
}
set die [$block getDieArea]
if {[llength $north] >= [llength $south]} {
    set centres $north
    set y0 [expr {$tile_high - 2}]
    set y1 [expr {[$die yMax] / $units}]
} else {
    set centres $south
    set y0 [expr {[$die yMin] / $units}]
    set y1 [expr {$tile_low + 2}]
}

set width 100.0
set best_count 0
set best_x 0.0
foreach item $centres {
    set start [expr {[lindex $item 0] - $width / 2}]
    set count 0
    foreach other $centres {
        if {[lindex $other 0] >= $start && [lindex $other 0] < $start + $width} { incr count }
    }
    if {$count > $best_count} {
        set best_count $count
        set best_x $start
    }
}
set area [list [expr {max(0.0, $best_x)}] $y0 [expr {min([$die xMax] / $units, $best_x + $width)}] $y1]

# Only the changes
set keep [dict create]
foreach name $resized {
    dict set keep $name 1
}
set ruled_names [dict create]
foreach name $ruled {
    dict set ruled_names $name 1
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $ruled_names [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "picture: $best_count of [llength $resized] resized cells and the ruled nets in x [lindex $area 0]\
    to [lindex $area 2] um, y [lindex $area 1] to [lindex $area 3] um"

save_image -area $area -resolution 0.03 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
