# ============================================================================
# crosstalk_classes.tcl: crosstalk bound by endpoint class and net
# ============================================================================

proc stop {message} {
  puts stderr "ERROR: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  stop "environment variable $name is not set"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner       [string toupper [setting CORNER]]
set top_netlist  [setting TOP_NETLIST]
set tile_netlist [setting TILE_NETLIST]
set top_spef     [setting TOP_SPEF]
set tile_spef    [setting TILE_SPEF]
set top_sdc      [setting TOP_SDC]
set bound_table  [setting BOUND_TABLE]
set output_dir   [setting OUTPUT_DIR]
set top_module   [setting TOP_MODULE sd_top]
set tile_module  [setting TILE_MODULE sd_tile]
set tile_count   [setting TILE_COUNT 8]
set endpoint_limit [setting ENDPOINT_LIMIT 20000]
set class_paths  [setting CLASS_PATHS 40]
set class_nets   [setting CLASS_NETS 8]

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [file join [setting FLOW_HOME] platforms asap7]
}

# The bound's own factors: coupling twice for setup at SS, none for hold at FF
set bounds {
  SS {max setup 2.0}
  FF {min hold  0.0}
}
if {![dict exists $bounds $corner]} {
  stop "no crosstalk bound is defined at corner $corner (SS or FF)"
}
lassign [dict get $bounds $corner] min_max check factor
set sign [dict get {max 1.0 min -1.0} $min_max]

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $top_sdc $bound_table] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $output_dir

# Worst slack by group as the bound script printed it at this corner
proc printed_bound {file corner check} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set printed [dict create]
  set inside 0
  foreach line [split $text "\n"] {
    if {[string match "Worst $check slack by path group at $corner,*" $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[string trim $line] eq ""} {
      break
    }
    if {[regexp {^\s+group\s} $line]} {
      continue
    }
    if {![regexp {^\s+(.+?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[-+][0-9.]+$} $line -> group before after]} {
      stop "cannot read the line '$line' of $file"
    }
    if {$group ne "all"} {
      dict set printed $group $after
    }
  }
  if {[dict size $printed] == 0} {
    stop "$file has no $check table at $corner"
  }
  return $printed
}
set printed [printed_bound $bound_table $corner $check]

set libraries {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain [file join $platform lib NLDM \
      asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]]
    if {[llength $found] == 0} {
      stop "no $family $flavour Liberty file at $corner in $platform"
    }
    lappend libraries [lindex $found end]
  }
}
foreach memory {fakeram_256x64 fakeregfile_32x46} {
  set library [file join $platform lib NLDM $memory.lib]
  if {![file readable $library]} {
    stop "cannot read $library"
  }
  lappend libraries $library
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints, as the bound reads them
# ----------------------------------------------------------------------------

if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design $top_module
} message]} {
  stop "reading the design failed: $message"
}

set tiles {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] eq $tile_module} {
    lappend tiles [get_full_name $cell]
  }
}
if {[llength $tiles] != $tile_count} {
  stop "found [llength $tiles] instances of $tile_module, expected $tile_count"
}

set factors [dict create nominal 1.0 bound $factor]
if {[catch {
  dict for {name value} $factors {
    read_spef -name $name -keep_capacitive_coupling -coupling_reduction_factor $value $top_spef
    foreach tile $tiles {
      read_spef -name $name -keep_capacitive_coupling -coupling_reduction_factor $value \
        -path $tile $tile_spef
    }
  }
  set library_names {}
  foreach library [get_libs *] {
    lappend library_names [get_name $library]
  }
  foreach name [dict keys $factors] {
    define_scene $name -liberty $library_names -spef $name
  }
  read_sdc $top_sdc
} message]} {
  stop "reading parasitics or constraints failed: $message"
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach memory {fakeram_256x64 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$memory]
}
set_cmd_units -time ps

# ----------------------------------------------------------------------------
# Worst slack by group, against the bound's own table
# ----------------------------------------------------------------------------

proc group_of {end} {
  if {[$end is_path_delay]} {
    return "path delay"
  } elseif {[$end is_gated_clock]} {
    return "gated clock"
  } elseif {[$end target_clk] ne "NULL"} {
    return [get_name [$end target_clk]]
  }
  return unclocked
}

proc slack_ps {end} {
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    stop "cannot read the slack of the path to [get_full_name [$end pin]]"
  }
  return $slack
}

set worst [dict create]
foreach end [find_timing_paths -scenes bound -path_delay $min_max -group_path_count 1 -sort_by_slack] {
  set group [group_of $end]
  set slack [slack_ps $end]
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
}

puts ""
puts "Worst $check slack by group at $corner, coupling x[format %.1f $factor]:"
puts [format "  %-16s %12s %12s %10s" group "this ps" "bound ps" "diff ps"]
foreach group [lsort [dict keys $printed]] {
  if {![dict exists $worst $group]} {
    stop "group $group of the bound's table is not timed here"
  }
  set mine [dict get $worst $group]
  set theirs [dict get $printed $group]
  puts [format "  %-16s %12.1f %12.1f %10.2f" $group $mine $theirs [expr {$mine - $theirs}]]
  # The table is printed to 0.1 ps, so a rounding of 0.05 is allowed on top
  if {abs($mine - $theirs) > 0.1 + 0.05} {
    stop "worst $check slack of group $group differs from the bound's by more than 0.1 ps"
  }
}

# ----------------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------------
# A pin is on a tile when its name starts with a tile instance. Every path
# from the top into a tile starts on the broadcast bus or the dealer, since
# items, configuration and reset all reach the tiles through its stages.

proc owner {name} {
  set slash [string first / $name]
  if {$slash > 0} {
    set head [string range $name 0 [expr {$slash - 1}]]
    if {$head in $::tiles} {
      return $head
    }
  }
  return top
}

# Launch and capture clock delays and the reconvergence credit of a path,
# from its report
proc clock_parts {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]
  set delays {}
  set credit 0.0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> delay]} {
      lappend delays $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> delay]} {
      set credit $delay
    }
  }
  if {[llength $delays] != 2} {
    stop "cannot read the clock delays of the path to [get_full_name [$end pin]]"
  }
  return [list {*}$delays $credit]
}

# The startpoint is the first point of the path's report, since the path's
# own pins begin at the clock source
proc start_point {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> name]} {
      return $name
    }
  }
  stop "cannot read the startpoint of the path to [get_full_name [$end pin]]"
}

proc end_class {end start_name} {
  set end_pin [$end pin]
  set start_pin [get_pins -quiet $start_name]
  if {$start_pin eq ""} {
    set start_pin [get_ports -quiet $start_name]
  }
  if {$start_pin eq ""} {
    stop "cannot find the startpoint $start_name"
  }
  set end_name [get_full_name $end_pin]
  if {[group_of $end] eq "path delay"} {
    return "max delay"
  }
  if {[group_of $end] eq "hclk"} {
    return "fabric clock"
  }
  if {[get_ports -quiet $start_name] ne "" || [$end_pin is_top_level_port]} {
    return "port"
  }
  set from [owner $start_name]
  set to [owner $end_name]
  if {$from ne "top" && $from eq $to} {
    return "inside tile"
  }
  if {$from eq "top" && $to ne "top"} {
    return "broadcast bus"
  }
  if {$from ne "top" && $to eq "top"} {
    return "merge path"
  }
  if {$from ne "top" && $to ne "top"} {
    return "tile to tile"
  }
  return "top internal"
}

# ----------------------------------------------------------------------------
# Stage costs
# ----------------------------------------------------------------------------
# As in the bound, a stage is the cell arc into a net and its wire to the next
# pin; its cost is the change of the two delays from x1 to the bound on the
# path's own edges, without derates.

proc stage_delay {from to from_edge to_edge scene} {
  set worst ""
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge_name] ne $from_edge || [$arc to_edge_name] ne $to_edge} {
        continue
      }
      set delay [expr {[$edge arc_delay $arc [sta::find_scene $scene] $::min_max] * 1e12}]
      if {$worst eq "" || $::sign * ($delay - $worst) > 0} {
        set worst $delay
      }
    }
  }
  return $worst
}

proc wire_ff {net scene} {
  return [expr {[$net wire_capacitance [sta::find_scene $scene] $::min_max] * 1e15}]
}

proc pin_ff {net scene} {
  return [expr {[$net pin_capacitance [sta::find_scene $scene] $::min_max] * 1e15}]
}

sta::set_report_path_format full
sta::set_report_path_fields 1 0 0 0 1 0 0 0
sta::set_report_path_no_split 1
sta::set_report_path_digits 1

# Stage costs of one path, with the slew at each stage's far pin
proc path_stages {end} {
  set endpoint [get_full_name [$end pin]]
  sta::redirect_string_begin
  sta::report_path_end $end
  set report [sta::redirect_string_end]
  set points {}
  foreach line [split $report "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+([v^])\s+(\S+)\s+\(} $line -> slew edge name]} {
      lappend points $name [dict get {^ rise v fall} $edge] $slew
    }
  }
  if {[llength $points] < 6 || [lindex $points end-2] ne $endpoint} {
    stop "cannot read the report of the path to $endpoint"
  }
  set pins [lreverse [[$end path] pins]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] [lindex $points 0]]
  if {$first < 0} {
    stop "the report of the path to $endpoint starts at a pin off the path"
  }
  set stages [dict create]
  set index $first
  foreach {name edge slew} $points {
    set pin [lindex $pins $index]
    if {$pin eq "" || [get_full_name $pin] ne $name} {
      stop "the report of the path to $endpoint does not follow the path at $name"
    }
    if {$index > $first} {
      set nominal [stage_delay $from $pin $from_edge $edge nominal]
      set bound   [stage_delay $from $pin $from_edge $edge bound]
      if {$nominal eq "" || $bound eq ""} {
        stop "no $from_edge to $edge arc from [get_full_name $from] to $name"
      }
      if {[$pin is_driver]} {
        set driver $pin
      } else {
        set driver $from
      }
      if {[$driver is_top_level_port]} {
        set net [[$driver term] net]
      } else {
        set net [$driver net]
      }
      if {$net eq "NULL"} {
        stop "no net at [get_full_name $driver] on the path to $endpoint"
      }
      set net [$net highest_connected_net]
      set net_name [get_full_name $net]
      set cost [expr {$::sign * ($bound - $nominal)}]
      if {[dict exists $stages $net_name]} {
        lassign [dict get $stages $net_name] before old_driver old_slew
        set cost [expr {$cost + $before}]
        set slew [expr {max($slew, $old_slew)}]
        set driver $old_driver
      }
      dict set stages $net_name [list $cost $driver $slew]
      set ::net_by_name($net_name) $net
    }
    set from $pin
    set from_edge $edge
    incr index
  }
  return $stages
}

# ----------------------------------------------------------------------------
# Failing endpoints at the bound
# ----------------------------------------------------------------------------
# A later path search frees the path ends of the one before, so everything
# that is needed of them is taken before the x1 search.

if {[catch {
  set ends [find_timing_paths -scenes bound -path_delay $min_max -group_path_count $endpoint_limit \
              -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
} message]} {
  stop "path search failed: $message"
}
if {[llength $ends] >= $endpoint_limit} {
  stop "more than $endpoint_limit failing endpoints: raise ENDPOINT_LIMIT"
}

set classes {"broadcast bus" "merge path" "top internal" "inside tile" \
  "tile to tile" "fabric clock" "port" "max delay"}
set class_paths_done [dict create]
set class_costs [dict create]
set class_details [dict create]
set class_seen [dict create]
foreach class $classes {
  dict set class_paths_done $class 0
  dict set class_costs $class [dict create]
  dict set class_details $class [dict create]
  dict set class_seen $class [dict create]
}

set records {}
set end_pins {}
foreach end $ends {
  set start_name [start_point $end]
  set class [end_class $end $start_name]
  set end_name [get_full_name [$end pin]]
  lappend records [list $class [group_of $end] $end_name $start_name [slack_ps $end] {*}[clock_parts $end]]
  lappend end_pins [$end pin]

  if {[dict get $class_paths_done $class] >= $class_paths} {
    continue
  }
  dict incr class_paths_done $class
  set costs [dict get $class_costs $class]
  set details [dict get $class_details $class]
  set seen [dict get $class_seen $class]
  dict for {net_name item} [path_stages $end] {
    lassign $item cost driver slew
    set tile [owner $net_name]
    set key $net_name
    if {$tile ne "top"} {
      set key $::tile_module/[string range $net_name [expr {[string length $tile] + 1}] end]
    }
    dict incr seen $key
    if {![dict exists $costs $key] || $cost > [dict get $costs $key]} {
      dict set costs $key $cost
      dict set details $key [list $net_name $driver $slew $tile]
    }
  }
  dict set class_costs $class $costs
  dict set class_details $class $details
  dict set class_seen $class $seen
}

# The same endpoints at x1, in one search
set nominal [dict create]
if {[llength $end_pins]} {
  if {[catch {
    set nominal_ends [find_timing_paths -scenes nominal -path_delay $min_max -to $end_pins \
                        -group_path_count [expr {[llength $end_pins] + 10}] -endpoint_path_count 1]
  } message]} {
    stop "x1 path search failed: $message"
  }
  foreach end $nominal_ends {
    dict set nominal [get_full_name [$end pin]] [list [slack_ps $end] {*}[clock_parts $end]]
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The clock part of an endpoint's change is that of its capture clock delay
# and reconvergence credit less that of its launch clock delay, from x1 to
# the bound, on the worst path to it in each.

set count [dict create]
set total [dict create]
set worst_class [dict create]
set clock_total [dict create]
set clock_worst [dict create]
set saved [dict create]
foreach class $classes {
  dict set count $class 0
  dict set total $class 0.0
  dict set clock_total $class 0.0
  dict set clock_worst $class 0.0
  dict set saved $class 0
}

set channel [open [file join $output_dir endpoints_$corner.csv] w]
puts $channel "class,group,endpoint,startpoint,slack_bound_ps,slack_nominal_ps,clock_change_ps"
foreach record $records {
  lassign $record class group end_name start_name slack launch capture credit
  if {![dict exists $nominal $end_name]} {
    stop "no x1 path to $end_name"
  }
  lassign [dict get $nominal $end_name] nominal_slack nominal_launch nominal_capture nominal_credit
  set clock [expr {$sign * (($capture - $nominal_capture) + ($credit - $nominal_credit) \
                            - ($launch - $nominal_launch))}]
  dict incr count $class
  dict set total $class [expr {[dict get $total $class] + $slack}]
  if {![dict exists $worst_class $class] || $slack < [dict get $worst_class $class]} {
    dict set worst_class $class $slack
  }
  dict set clock_total $class [expr {[dict get $clock_total $class] + $clock}]
  if {$clock < [dict get $clock_worst $class]} {
    dict set clock_worst $class $clock
  }
  # An endpoint that passes once the clock nets' own change is taken away
  if {$slack - $clock >= 0} {
    dict incr saved $class
  }
  puts $channel [format "%s,%s,%s,%s,%.1f,%.1f,%.1f" $class $group $end_name $start_name \
    $slack $nominal_slack $clock]
}
close $channel

puts ""
puts "Failing $check endpoints by class at $corner, coupling x[format %.1f $factor]:"
puts [format "  %-20s %9s %10s %12s %14s %14s %12s" class endpoints "worst ps" "total ps" \
  "clock sum ps" "clock worst ps" "clock-only"]
set all_count 0
set all_total 0.0
foreach class $classes {
  set n [dict get $count $class]
  incr all_count $n
  set all_total [expr {$all_total + [dict get $total $class]}]
  set worst_text [expr {$n ? [format %.1f [dict get $worst_class $class]] : "-"}]
  puts [format "  %-20s %9d %10s %12.1f %14.1f %14.1f %12d" $class $n $worst_text \
    [dict get $total $class] [dict get $clock_total $class] [dict get $clock_worst $class] \
    [dict get $saved $class]]
}
puts [format "  %-20s %9d %10s %12.1f" all $all_count "" $all_total]

# ----------------------------------------------------------------------------
# Costly nets of each class
# ----------------------------------------------------------------------------

set channel [open [file join $output_dir nets_$corner.csv] w]
puts $channel "class,net,level,cost_ps,driver,driver_cell,fanout,pin_ff,wire_ff,coupling_ff,slew_ps,paths"
puts ""
puts "Costliest nets by class at $corner, over the $class_paths worst failing paths of each:"
puts [format "  %-20s %-44s %-6s %8s %-22s %6s %8s %8s %9s %8s %6s" class net level "cost ps" \
  "driver cell" fanout "pin fF" "wire fF" "coupl. fF" "slew ps" paths]
foreach class $classes {
  set costs [dict get $class_costs $class]
  set details [dict get $class_details $class]
  set seen [dict get $class_seen $class]
  set ranked [lrange [lsort -real -decreasing -stride 2 -index 1 $costs] 0 [expr {2 * $class_nets - 1}]]
  foreach {key cost} $ranked {
    lassign [dict get $details $key] net_name driver slew tile
    set net $::net_by_name($net_name)
    set cell [expr {[$driver is_top_level_port] ? "port" : [get_property [$driver instance] ref_name]}]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set nominal_wire [wire_ff $net nominal]
    set bound_wire [wire_ff $net bound]
    set coupling [expr {$factor == 1.0 ? 0.0 : abs($bound_wire - $nominal_wire) / abs($factor - 1.0)}]
    set level [expr {$tile eq "top" ? "top" : "tile"}]
    puts [format "  %-20s %-44s %-6s %8.1f %-22s %6d %8.2f %8.2f %9.2f %8.1f %6d" $class $key $level \
      $cost $cell $fanout [pin_ff $net nominal] $nominal_wire $coupling $slew [dict get $seen $key]]
    puts $channel [format "%s,%s,%s,%.2f,%s,%s,%d,%.3f,%.3f,%.3f,%.1f,%d" $class $key $level $cost \
      [get_full_name $driver] $cell $fanout [pin_ff $net nominal] $nominal_wire $coupling $slew \
      [dict get $seen $key]]
  }
}
close $channel
puts ""
puts "Classes written to [file join $output_dir endpoints_$corner.csv] and nets_$corner.csv"
exit 0
