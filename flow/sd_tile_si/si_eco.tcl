# ============================================================================
# si_eco.tcl: crosstalk ECO on the routed tile of release 1.1
# ============================================================================

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/sd_tile_si/setup.tcl
source flow/common/si.tcl

set ::clock_tree_built 1
set start_dir $::env(START_DIR)

read_design $start_dir/6_final.odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Setup is timed at the crosstalk bound, and hold as extracted
read_spef -corner slow -coupling_reduction_factor $bound_factor $start_dir/6_final_slow.spef
read_spef -corner fast $start_dir/6_final_fast.spef

set block [ord::get_db_block]
report_stage 8_start

remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Port stages
# ----------------------------------------------------------------------------
# The stages between the tile's pins and its registers are the tile's part of
# the failing paths of the bound: the buffer behind each input pin, and the
# driver of the net into each output pin's buffer. Those whose edge at the
# bound is slower than the rule are resized to it.

set port_stages {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer_cell [$iterm getInst]]} {
                lappend port_stages [[$iterm getInst] getName]
            }
        }
    } elseif {[$port getIoType] eq "OUTPUT"} {
        set buffer [net_driver $net]
        if {$buffer eq "" || ![is_buffer_cell [$buffer getInst]]} continue
        foreach iterm [[$buffer getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "" && ![regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [[[$driver getInst] getMaster] getName]]} {
                lappend port_stages [[$driver getInst] getName]
            }
        }
    }
}
set port_stages [lsort -unique $port_stages]

set targets {}
set channel [open $report_dir/8_targets.txt w]
puts $channel [format "%-28s %-24s %9s" driver cell "edge ps"]
foreach name $port_stages {
    set inst [$block findInst $name]
    set edge [load_edge $inst]
    if {$edge > $edge_rule_ps && ![string match HB* [[$inst getMaster] getName]]} {
        lappend targets $name
        puts $channel [format "%-28s %-24s %9.1f" $name [[$inst getMaster] getName] $edge]
    }
}
close $channel
puts "SI ECO: [llength $port_stages] port stages, [llength $targets] slower than $edge_rule_ps ps at the bound"

resize_to_edge $targets $edge_rule_ps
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
close $channel
puts "SI ECO: cells [join [lmap {key value} $counts { list $key $value }] {, }], [dict size $nets] nets rerouted"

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


# Setup of the tile alone at the bound
read_spef -corner slow -coupling_reduction_factor $bound_factor $build_dir/6_final_slow.spef
puts "SI ECO: tile alone at the bound, worst setup [format %.1f [worst_slack -max -corner slow]] ps"
