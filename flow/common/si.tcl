# ============================================================================
# si.tcl: resizing and legalising of the crosstalk ECOs
# ============================================================================

# Drive strength from a cell name: xp5 is 0.5, x1p5 is 1.5, and an f
# (fast) variant ranks just above its plain size
proc drive_of {name} {
    if {![regexp {x(p?)([0-9]+)(p[0-9]+)?(f?)_ASAP7} $name -> point whole fraction fast]} {
        return ""
    }
    set value [expr {$point eq "p" ? double("0.$whole") : double($whole)}]
    if {$fraction ne ""} {
        set value [expr {$value + double("0.[string range $fraction 1 end]")}]
    }
    return [expr {$value + ($fast eq "f" ? 0.01 : 0.0)}]
}

proc family_of {name} {
    regsub {x(p?)[0-9]+(p[0-9]+)?f?_ASAP7} $name {x*_ASAP7} family
    return $family
}

# Larger cells of the same function and threshold that the cell list allows
proc larger_cells {master_name} {
    set family [family_of $master_name]
    set drive [drive_of $master_name]
    set found {}
    foreach lib_cell [get_lib_cells -quiet $family] {
        set name [get_name $lib_cell]
        if {[family_of $name] ne $family || $name in $::barred} continue
        set size [drive_of $name]
        if {$size eq "" || $size <= $drive} continue
        lappend found [list $name $size]
    }
    return [lmap item [lsort -real -index 1 -unique $found] { lindex $item 0 }]
}

proc load_edge {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Each driver in the list takes the smallest cell of its own function and
# threshold whose edge at every load meets the rule, timed as the session
# times it. Hold buffers keep their size. A second pass follows, since a
# larger cell loads the stage before it.
proc resize_to_edge {names rule} {
    set block [ord::get_db_block]
    set ::barred [barred_cells]
    foreach pass {1 2} {
        foreach name $names {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[string match HB* $master]} continue
            if {[load_edge $inst] <= $rule} continue
            set choice ""
            foreach candidate [larger_cells $master] {
                replace_cell $name $candidate
                set choice $candidate
                if {[load_edge $inst] <= $rule} break
            }
            if {$choice eq ""} {
                replace_cell $name $master
            }
        }
    }
}

# Resized cells are legalised in place, with every other cell locked first;
# a resized cell that finds no room frees its neighbours
proc legalise_changed {start} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} continue
        if {[[$inst getMaster] getName] eq [lindex [dict get $start $name] 0]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 3]
        }
    }
}
