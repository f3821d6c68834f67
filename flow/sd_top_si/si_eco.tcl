# ============================================================================
# si_eco.tcl: crosstalk ECO on the routed revision 2 top
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/sd_top_si/setup.tcl
source flow/common/si.tcl

set ::clock_tree_built 1
set start_dir $::env(START_DIR)

read_design $start_dir/6_final.odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/clock.tcl

# Setup is timed at the crosstalk bound, with every coupling capacitance
# counted twice, and hold with the extracted parasitics as they are
read_spef -corner slow -coupling_reduction_factor $bound_factor $start_dir/6_final_slow.spef
read_spef -corner fast $start_dir/6_final_fast.spef

set block [ord::get_db_block]
set db [ord::get_db]
report_stage 8_start

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Every stage of a path that fails setup at the bound whose driver is a cell
# of the top and whose edge at the bound is slower than the rule, or whose
# wire is longer than the rule, is a target. Clock nets are not among them.

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [microns [$wire getLength]]
}

set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
                 -sort_by_slack]
set targets [dict create]
foreach end $failing {
    foreach pin [[$end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {$cell eq "sd_tile" || [string match *DFF* $cell] || [string match SDF* $cell]} continue
        set name [get_full_name $inst]
        if {[dict exists $targets $name]} continue
        set net [$block findNet [get_full_name [$pin net]]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set slew [get_property $pin slew_max]
        set length [wire_length $net]
        if {$slew > $edge_rule_ps || $length > $length_rule_um} {
            dict set targets $name [list $cell [$net getName] [format %.1f $slew] [format %.1f $length]]
        }
    }
}
set channel [open $report_dir/8_targets.txt w]
puts $channel [format "%-28s %-24s %-16s %9s %10s" driver cell net "edge ps" "length um"]
dict for {name item} $targets {
    lassign $item cell net slew length
    puts $channel [format "%-28s %-24s %-16s %9s %10s" $name $cell $net $slew $length]
}
close $channel
puts "SI ECO: [llength $failing] endpoints fail at the bound, [dict size $targets] target drivers"

# ----------------------------------------------------------------------------
# Wider spacing
# ----------------------------------------------------------------------------
# The target nets with the most coupling, within the spare tracks of the
# north band, where the bus runs. The clock nets take the rule only when
# ndr_clocks is set.

set ndr_nets {}
if {"spacing" in $fixes} {
    create_ndr -name $ndr_name -spacing $ndr_spacing
    if {$ndr_clocks} {
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                lappend ndr_nets $net
            }
        }
    }
    set clock_count [llength $ndr_nets]

    # Both parasitics files hold the same capacitances, so the slow corner's
    # wire capacitance less the fast corner's is the coupling counted once more
    set ranked {}
    dict for {name item} $targets {
        set net [$block findNet [lindex $item 1]]
        set sta_net [get_nets [$net getName]]
        set coupling [expr {([$sta_net wire_capacitance [sta::find_corner slow] max]
                             - [$sta_net wire_capacitance [sta::find_corner fast] max]) / ($bound_factor - 1.0) * 1e15}]
        lappend ranked [list $net $coupling]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$ndr_data_nets - 1}]] {
        lappend ndr_nets [lindex $item 0]
    }
    foreach net $ndr_nets {
        assign_ndr -ndr $ndr_name -net [$net getName]
    }

    puts "SI ECO: rule $ndr_name on $clock_count clock nets and [expr {[llength $ndr_nets] - $clock_count}] data nets"
}

# ----------------------------------------------------------------------------
# Resizing
# ----------------------------------------------------------------------------
# Target drivers take the edge rule at the bound, and resized cells are
# legalised in place with every other cell locked.

if {"resize" in $fixes} {
    resize_to_edge [dict keys $targets] $edge_rule_ps
}

legalise_changed $start

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_route -start_incremental
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {$now eq [lrange [dict get $start $name] 0 2]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net $ndr_nets {
    dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "SI ECO: [dict size $nets] nets to route"

global_route -end_incremental -congestion_report_file $report_dir/8_eco_congestion.rpt
check_placement -verbose
check_vt_share

detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/8_eco_antenna.rpt

save_stage 8_eco
report_stage 8_eco

# ----------------------------------------------------------------------------
# Changes against the start
# ----------------------------------------------------------------------------

set counts [dict create added 0 removed 0 resized 0 moved 0]
set channel [open $report_dir/8_eco_changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        dict incr counts added
        puts $channel "added    $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} {
        dict incr counts resized
        puts $channel "resized  $name $master -> [[$inst getMaster] getName]"
    }
    if {[list $x $y] ne [$inst getLocation]} {
        dict incr counts moved
        puts $channel "moved    $name"
    }
}
foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
        puts $channel "removed  $name [lindex [dict get $start $name] 0]"
    }
}
foreach net $ndr_nets {
    puts $channel "rule     [$net getName] $ndr_name"
}
close $channel
puts "SI ECO: cells [join [lmap {key value} $counts { list $key $value }] {, }], [dict size $nets] nets rerouted,\
    [llength $ndr_nets] nets under $ndr_name"

# ----------------------------------------------------------------------------
# Fill, final database and parasitics
# ----------------------------------------------------------------------------

write_verilog $build_dir/6_final.v
filler_placement $filler_masters
global_connect
check_placement -verbose
set antenna_violations [check_antennas -report_file $report_dir/6_final_antenna.rpt]
puts "Antenna check: $antenna_violations violations"
check_supplies
save_stage 6_final 0

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner {slow typical fast} {
    write_spef $build_dir/6_final_$spef_corner.spef
}
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef
report_stage 6_final

# Setup of the top alone at the bound, the tile views as they are
read_spef -corner slow -coupling_reduction_factor $bound_factor $build_dir/6_final_slow.spef
puts "SI ECO: top alone at the bound, worst setup [format %.1f [worst_slack -max -corner slow]] ps,\
    total [format %.1f [total_negative_slack -max -corner slow]] ps"
