# ============================================================================
# picture.tcl: the revision 2 patch region as a PNG
# ============================================================================
# Only the cells that the ECO added, their nets and the tiles are drawn, in
# the band that holds them, since the viewer highlights nothing in batch
# mode. The supply nets are hidden.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set channel [open $::env(CHANGES) r]
set added {}
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} {
        lappend added [lindex $line 1]
    }
}
close $channel
if {![llength $added]} {
    error "picture: no added cells in $::env(CHANGES)"
}

# The band of the added cells, with a margin of 10 um
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "picture: no cell $name in $::env(DEF_FILE)"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}

set keep [dict create]
foreach name $added {
    dict set keep $name 1
}
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
# Nets of the added cells only, and of those not the clock and scan enable
# trees, whose leaves would cover the band
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touches 0
    foreach iterm [$net getITerms] {
        if {[dict exists $keep [[$iterm getInst] getName]]} { set touches 1 }
    }
    if {!$touches || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 12} {
        odb::dbNet_destroy $net
    }
}
set units [$block getDefUnits]
set die [$block getDieArea]
set area [list \
    [expr {max(0.0, $x0 / double($units) - 10)}] [expr {[$die yMin] / double($units)}] \
    [expr {min([$die xMax] / double($units), $x1 / double($units) + 10)}] [expr {[$die yMax] / double($units)}]]
puts "picture: [llength $added] added cells in x [lindex $area 0] to [lindex $area 2] um"

save_image -area $area -resolution 0.3 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
