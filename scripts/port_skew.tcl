# ----------------------------------------------------------------------------
# port_skew.tcl   clock skew at the port registers per corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set failed   0

proc fail {message} {
  puts "FAIL  port_skew  $message"
  exit 1
}

if {![info exists ::env(SKEW_DEF)] || ![file readable $::env(SKEW_DEF)]} {
  fail "no readable layout in SKEW_DEF"
}

# With macros in the design, each port register may lie 3% of the period or
# 500 ps from the mean arrival of its clock, whichever is wider
set window_pct 3.0
set window_min 0.5

# Ports by clock
set port_inputs(hclk)     {hin_data[*] hin_valid hout_ready}
set port_outputs(hclk)    {hin_ready hout_valid hout_data[*]}
set port_inputs(smp_clk)  {smp_data[*] smp_trig}
set port_outputs(smp_clk) {}

# ---- Views at every corner -------------------------------------------------

define_corners slow typ fast
foreach {corner cells pads srams} {
  slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

read_def $::env(SKEW_DEF)
set block [ord::get_db_block]

read_sdc constraints/func.sdc
source $platform/setRC.tcl

# ---- Layout state and parasitics -------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Placement estimates skip the nets of ideal clocks, and extract_parasitics
# alone leaves the timer without wire parasitics, so the clocks are
# propagated first and the extracted set is read back as SPEF
set_propagated_clock [all_clocks]
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set parasitics "from $::env(SKEW_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted [file rootname $::env(SKEW_REPORT)].spef
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted, one set for every corner"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---- Port registers --------------------------------------------------------

foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

set registers {}
foreach clock {hclk smp_clk} {
  set found {}
  if {$port_inputs($clock) ne ""} {
    foreach cell [get_fanout -from [get_ports $port_inputs($clock)] -flat -endpoints_only -only_cells] {
      lappend found [get_full_name $cell]
    }
  }
  if {$port_outputs($clock) ne ""} {
    foreach cell [get_fanin -to [get_ports $port_outputs($clock)] -flat -startpoints_only -only_cells] {
      lappend found [get_full_name $cell]
    }
  }
  # The scan chains start and end on these ports too, at registers of other
  # clocks, so only registers that the port's own clock reaches are kept
  set port_registers($clock) {}
  set other_registers($clock) {}
  foreach name [lsort -unique $found] {
    if {![info exists clock_pin($name)]} {
      continue
    }
    set clocks {}
    foreach arriving [get_property $clock_pin($name) clocks] {
      lappend clocks [get_full_name $arriving]
    }
    if {$clock in $clocks} {
      lappend port_registers($clock) $name
    } else {
      lappend other_registers($clock) [format "%s (%s)" $name [expr {$clocks eq "" ? "no clock" : [join $clocks ,]}]]
    }
  }
  if {[llength $port_registers($clock)] == 0} {
    fail "no register on the $clock port paths"
  }
}

# ---- Arrival at each register clock pin ------------------------------------

# The arrival of the edge that rises at the clock pin, less the time of the
# source edge, is the insertion delay. A register fed through an inverter
# takes the falling source edge.
proc insertion {pin scene clock period} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock (\\^|v)\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> edge early late]} {
      set offset [expr {$edge eq "v" ? $period / 2.0 : 0.0}]
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

set report [open $::env(SKEW_REPORT) w]
proc emit {handle line} {
  puts $handle $line
  puts $line
}

emit $report "Clock arrival at the port registers of gusty_tof, func mode"
emit $report ""
emit $report "layout        $::env(SKEW_DEF) ([expr {$routed ? "routed" : "placed"}])"
emit $report "parasitics    $parasitics"
emit $report "window        $window_pct% of the period or [expr {int($window_min * 1000)}] ps of the mean, the wider"
if {!$routed} {
  emit $report ""
  emit $report "ESTIMATE: the layout is not routed, and a clock without a tree is timed over its bare net."
}
emit $report ""
emit $report [format "%-8s %-6s %9s %10s %10s %10s %10s %10s" clock corner registers \
  "mean ns" "min ns" "max ns" "spread ns" "window ns"]

set verdicts {}
foreach clock {hclk smp_clk} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {max($window_pct / 100.0 * $period, $window_min)}]
  foreach scene {slow typ fast} {
    set arrivals {}
    foreach name $port_registers($clock) {
      set delay [insertion $clock_pin($name) $scene $clock $period]
      if {$delay eq ""} {
        fail "$clock reaches no clock pin of $name at $scene"
      }
      lappend arrivals [lindex $delay 1]
      set arrival($name) [lindex $delay 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set spread [expr {max($high - $mean, $mean - $low)}]
    emit $report [format "%-8s %-6s %9d %10.3f %10.3f %10.3f %10.3f %10.3f" $clock $scene [llength $arrivals] \
      $mean $low $high $spread $window]

    set verdict [expr {$spread <= $window ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
      foreach name $port_registers($clock) {
        if {abs($arrival($name) - $mean) > $window} {
          lappend outliers($clock,$scene) [format "%s %.3f" $name $arrival($name)]
        }
      }
    }
    lappend verdicts [format "%s  %-10s %-5s %.3f ns from the mean of %.3f ns (at most %.3f ns)%s" $verdict \
      $clock $scene $spread $mean $window [expr {$routed ? "" : " (estimate)"}]]
  }
}

emit $report ""
foreach clock {hclk smp_clk} {
  emit $report [format "%-8s %d port registers, %d registers of other clocks left out" $clock \
    [llength $port_registers($clock)] [llength $other_registers($clock)]]
  foreach line $other_registers($clock) {
    emit $report "  left out  $line"
  }
}

emit $report ""
foreach line $verdicts {
  emit $report $line
}
foreach key [lsort [array names outliers]] {
  emit $report ""
  emit $report "Outside the window, $key:"
  foreach line [lrange $outliers($key) 0 9] {
    emit $report "  $line"
  }
}
close $report
exit [expr {$failed > 0 ? 1 : 0}]
