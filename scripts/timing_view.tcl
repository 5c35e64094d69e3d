# ----------------------------------------------------------------------------
# timing_view.tcl   slack of one mode and corner on given parasitics
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL  timing_view  $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# ---- Settings --------------------------------------------------------------

set platform [setting FLOW_HOME]/platforms/ihp-sg13g2
set kit      [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set corner     [setting TIMING_CORNER]
set mode       [setting TIMING_MODE]
set spef       [readable [setting TIMING_SPEF]]
set spef_scope [setting TIMING_SPEF_SCOPE corner]
set both       [setting TIMING_BOTH_CORNERS 0]
set endpoints  [setting TIMING_ENDPOINTS 200]
set result     [setting TIMING_OUT]

if {$corner ni {slow fast}} {
  fail "TIMING_CORNER is $corner, not slow or fast"
}
if {$spef_scope ni {corner all}} {
  fail "TIMING_SPEF_SCOPE is $spef_scope, not corner or all"
}
if {![string is integer -strict $endpoints] || $endpoints < 1} {
  fail "TIMING_ENDPOINTS is $endpoints, not a positive count"
}
set sdc_files [setting TIMING_SDC]
foreach file $sdc_files {
  readable $file
}

set_thread_count [setting TIMING_THREADS 4]

# ---- Liberty ---------------------------------------------------------------

# Two corners are loaded only to reproduce a flow session, where the
# parasitics read without -corner serve both.
set corners [expr {$both ? {slow fast} : [list $corner]}]
if {$corner ni $corners} {
  fail "corner $corner is not among the loaded corners $corners"
}
define_corners {*}$corners

set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach view $corners {
  lassign [dict get $views $view] cells pads srams
  read_liberty -corner $view [readable $platform/lib/$cells.lib]
  read_liberty -corner $view [readable $platform/lib/$pads.lib]
  foreach macro $macros {
    read_liberty -corner $view [readable $kit/sg13g2_sram/lib/${macro}_$srams.lib]
  }
}

# ---- Design ----------------------------------------------------------------

# An .odb is read by the router alone, a DEF by either tool
if {[info exists ::env(TIMING_DB)] && $::env(TIMING_DB) ne ""} {
  read_db [readable $::env(TIMING_DB)]
  set layout $::env(TIMING_DB)
} elseif {[info exists ::env(TIMING_DEF)] && $::env(TIMING_DEF) ne ""} {
  foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    read_lef [readable $platform/lef/$lef.lef]
  }
  foreach macro $macros {
    read_lef [readable $kit/sg13g2_sram/lef/$macro.lef]
  }
  read_def [readable $::env(TIMING_DEF)]
  set layout $::env(TIMING_DEF)
} else {
  fail "neither TIMING_DB nor TIMING_DEF is set"
}
set top [[ord::get_db_block] getName]

# Sign-off writes its effective constraints with capacitance in fF, while the
# kit's Liberty is in pF. Such files are read with TIMING_SDC_CAP_UNIT=fF, or
# their 10 pF board loads would be taken as 10 nF.
set cap_unit [setting TIMING_SDC_CAP_UNIT pF]
if {$cap_unit ni {pF fF}} {
  fail "TIMING_SDC_CAP_UNIT is $cap_unit, not pF or fF"
}
set_cmd_units -capacitance $cap_unit
foreach file $sdc_files {
  read_sdc $file
}
set_cmd_units -capacitance pF
set_propagated_clock [all_clocks]

# ---- Parasitics ------------------------------------------------------------

set handle [open $spef]
set header [read $handle 4096]
close $handle
if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> spef_design]} {
  fail "$spef has no SPEF header"
}
if {$spef_design ne $top} {
  fail "$spef is of $spef_design, the layout of $top"
}

set scope_args [expr {$spef_scope eq "corner" ? [list -corner $corner] : {}}]
if {[catch {read_spef {*}$scope_args $spef} message]} {
  fail "cannot read $spef: $message"
}

# Every driven net must take its wires from the file, because a name that
# the SPEF spells differently leaves its net bare without an error. Sign-off
# writes no wires for the nets between the ports and the pad cells, so a
# driver on a port's net may stay bare.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set kind   ""
set listed 0
set found  0
set bare   {}
set ports  0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    incr found $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$kind eq ""} {
    fail "unparsed annotation line: $line"
  }
  incr listed
  set port [get_ports -quiet $name]
  if {$port eq "" && [set pin [get_pins -quiet $name]] ne ""} {
    set port [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  }
  if {$kind eq "unannotated" && $port ne ""} {
    incr ports
  } else {
    lappend bare "$name ($kind)"
  }
}
if {$kind eq "" || $listed != $found} {
  fail "the annotation report counts $found drivers and lists $listed"
}
if {[llength $bare] > 0} {
  fail "[llength $bare] drivers without wires after reading $spef, such as [lindex $bare 0]"
}

# ---- Slack -----------------------------------------------------------------

set worst_setup [sta::worst_slack -corner $corner -max]
set worst_hold  [sta::worst_slack -corner $corner -min]
if {abs($worst_setup) > 1e6 || abs($worst_hold) > 1e6} {
  fail "no constrained path, worst setup $worst_setup and hold $worst_hold"
}

# Paths come per path group, so an endpoint captured by two clocks can show
# twice. Each endpoint keeps its smallest slack.
proc worst_endpoints {corner delay count} {
  set slacks [dict create]
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set sorted [lsort -real -stride 2 -index 1 $slacks]
  return [lrange $sorted 0 [expr {2 * $count - 1}]]
}

set setup_ends [worst_endpoints $corner max $endpoints]
set hold_ends  [worst_endpoints $corner min $endpoints]
if {[llength $setup_ends] == 0 || [llength $hold_ends] == 0} {
  fail "no timed endpoint for setup or hold"
}

# ---- Result ----------------------------------------------------------------

set handle [open $result w]
puts $handle "layout      $layout"
puts $handle "parasitics  $spef"
puts $handle "scope       $spef_scope"
puts $handle "corners     $corners"
puts $handle "constraints $sdc_files"
puts $handle "bare        $ports"
puts $handle [format "worst  setup  %-5s %-6s %.4f" $corner $mode $worst_setup]
puts $handle [format "worst  hold   %-5s %-6s %.4f" $corner $mode $worst_hold]
foreach {check ends} [list setup $setup_ends hold $hold_ends] {
  foreach {pin slack} $ends {
    puts $handle [format "%-6s %s %.4f" $check $pin $slack]
  }
}
close $handle

puts [format "timing_view  %s %s  setup %.4f ns  hold %.4f ns  %d and %d endpoints" \
  $mode $corner $worst_setup $worst_hold [expr {[llength $setup_ends] / 2}] [expr {[llength $hold_ends] / 2}]]
