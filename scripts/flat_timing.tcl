# ============================================================================
# flat_timing.tcl: flat timing and clock skew across the hierarchy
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
set top_module   [setting TOP_MODULE sd_top]
set tile_module  [setting TILE_MODULE sd_tile]
set tile_count   [setting TILE_COUNT 8]
set clock_name   [setting CLOCK core_clk]
set skew_limit   [setting SKEW_LIMIT_PS 100]
set unannotated_limit [setting UNANNOTATED_LIMIT 0]

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform [file join [setting FLOW_HOME] platforms asap7]
}

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $top_sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read $file"
  }
}

set libraries {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach flavour {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain [file join $platform lib NLDM \
      asap7sc7p5t_${family}_${flavour}_${corner}_nldm_*.lib*]]]
    if {[llength $found] == 0} {
      stop "no $family $flavour Liberty file at $corner in $platform"
    }
    # The kit ships a second SIMPLE RVT FF file with a later date: the latest
    # of each family stands, as the names end in the date
    lappend libraries [lindex $found end]
  }
}

# The memory views exist for one corner only
foreach memory {fakeram_256x64 fakeregfile_32x46} {
  set library [file join $platform lib NLDM $memory.lib]
  if {![file readable $library]} {
    stop "cannot read $library"
  }
  lappend libraries $library
}

# ----------------------------------------------------------------------------
# Design and parasitics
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
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is not linked to the $tile_module netlist"
    }
    lappend tiles $cell
  }
}
if {[llength $tiles] != $tile_count} {
  stop "found [llength $tiles] instances of $tile_module, expected $tile_count"
}

if {[catch {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  read_sdc $top_sdc
} message]} {
  stop "reading parasitics or constraints failed: $message"
}

# The specification's 5% OCV derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tile's SRAM macros have only a typical view, as in the tile's own
# constraints, which the flat run does not read
foreach memory {fakeram_256x64 fakeregfile_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$memory]
}
set_cmd_units -time ps

if {[llength [get_clocks -quiet $clock_name]] != 1} {
  stop "clock $clock_name is not defined by $top_sdc"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_clock_latency -clock $clock_name -digits 1

# A wrong instance path or a missing port net leaves drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split [string trimright $annotation] "\n"]
puts [join [lrange $lines 0 20] "\n"]
if {[llength $lines] > 21} {
  puts "  ([expr {[llength $lines] - 21}] more lines)"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}

# A driver whose net has no load, such as an SRAM output bit that no logic
# reads, has no wire to extract; every other listed driver counts
set unloaded 0
set section ""
foreach line $lines {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr unloaded
  }
}
puts "unannotated drivers without a load: $unloaded"
set unannotated [expr {$unannotated - $unloaded}]

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]

# The tool's own skew report, with the derates: latest late arrival less
# earliest early arrival over the clock's sinks. It is printed for the run
# record and not judged.
puts ""
# The report takes all clocks, since its -clocks option fails in this
# OpenSTA (an unset variable).
puts "Clock skew report with the 5% derates, $clock_name and hclk (not judged):"
if {[catch {report_clock_skew -digits 1} message]} {
  stop "report_clock_skew failed: $message"
}

# The core clock skew of the specification (section 6.3) is the spread of
# the late rising arrivals at every register and macro clock pin at this
# corner, without derates, so the derates are taken off before it is taken
unset_timing_derate
set clock_pins [all_registers -clock $clock_name -clock_pins]
if {[llength $clock_pins] == 0} {
  stop "no register is clocked by $clock_name"
}
set tile_paths {}
foreach tile $tiles {
  lappend tile_paths "[get_full_name $tile]/*"
}
set latest ""
set earliest ""
set tile_registers 0
set missing 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e20} {
    incr missing
    continue
  }
  set name [get_full_name $pin]
  foreach path $tile_paths {
    if {[string match $path $name]} {
      incr tile_registers
      break
    }
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0
proc result {name measured limit ok} {
  upvar failures failures
  if {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-34s %-30s %-16s %s" $name $measured $limit $verdict]
}

puts ""
puts "Flat timing of $top_module with [llength $tiles] $tile_module instances at $corner"
result "drivers without full parasitics" "$unannotated missing, $partial partial" \
  "<= $unannotated_limit" [expr {$unannotated + $partial <= $unannotated_limit}]
result "setup WNS" [format "%.1f ps" $setup_wns] ">= 0 ps" \
  [expr {abs($setup_wns) < 1e20 && $setup_wns >= 0}]
result "hold WNS" [format "%.1f ps" $hold_wns] ">= 0 ps" \
  [expr {abs($hold_wns) < 1e20 && $hold_wns >= 0}]
set top_registers [expr {[llength $clock_pins] - $tile_registers - $missing}]
result "$clock_name register clock pins" \
  "$top_registers top, $tile_registers tiles" "clock at every pin" [expr {$missing == 0}]
if {$latest ne ""} {
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "  earliest %8.1f ps  %s" [lindex $earliest 0] [lindex $earliest 1]]
  puts [format "  latest   %8.1f ps  %s" [lindex $latest 0] [lindex $latest 1]]
  result "$clock_name skew" [format "%.1f ps" $skew] "<= $skew_limit ps" [expr {$skew <= $skew_limit}]
}

if {$failures} {
  puts "FAIL: $failures items failed"
  exit 1
}
puts "PASS"
exit 0
