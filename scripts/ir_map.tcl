# ----------------------------------------------------------------------------
# ir_map.tcl   static IR drop of the core rails at full load
# ----------------------------------------------------------------------------

# IR_SAIF is the full-load pin activity that power_report.py writes.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set out      $::env(IR_OUT)
set supply   1.2
set failed   0

proc fail {message} {
  puts "FAIL  ir_map  $message"
  exit 1
}

foreach name {IR_DEF IR_SAIF IR_LIMITS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name[expr {$name eq "IR_SAIF" ? ", which power-report writes" : ""}]"
  }
}

# The locked limit is taken at full-load power
set limits [read [open $::env(IR_LIMITS)]]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  fail "no ir_drop_pct in $::env(IR_LIMITS)"
}

# ---- Views, typical corner -------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

read_def $::env(IR_DEF)
set block [ord::get_db_block]

read_sdc constraints/func.sdc

# setRC.tcl puts its per-micron wire values into the layer resistances that
# the IR solver reads, ten times the kit's Metal1 sheet resistance and a tenth
# of its via resistance. The LEF values are kept here and put back once the
# parasitics are in.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  set sheet([$layer getName]) [$layer getResistance]
}
source $platform/setRC.tcl

# ---- Parasitics and activity -----------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics "from $::env(IR_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted $::env(IR_OUT)/extracted.spef
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Solver resistances from the LEF
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$sheet($name) <= 0.0} {
    continue
  }
  if {[$layer getType] eq "ROUTING"} {
    set per_meter [expr {$sheet($name) / [ord::dbu_to_microns [$layer getWidth]] * 1e6}]
    set_layer_rc -layer $name -resistance [sta::resistance_sta_ui [expr {$per_meter * [sta::distance_ui_sta 1.0]}]]
  } elseif {[$layer getType] eq "CUT"} {
    set_layer_rc -via $name -resistance [sta::resistance_sta_ui $sheet($name)]
  }
  if {abs([$layer getResistance] - $sheet($name)) > 1e-6 * $sheet($name)} {
    fail "resistance of $name is [$layer getResistance], not $sheet($name) as in the LEF"
  }
}

read_saif -scope gusty_tof $::env(IR_SAIF)

# ---- Sources ---------------------------------------------------------------

# The solver feeds each rail at its block pins, which the pad ring puts on the
# bond pads of the core supply pads. Every pin must sit on such a pad.
set supply_master(VDD) sg13g2_IOPadVdd
set supply_master(VSS) sg13g2_IOPadVss

set pad_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss bondpad_70x70}} {
    lappend pad_cells $inst
  }
}

foreach rail {VDD VSS} {
  set sources($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail "no net $rail"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pad ""
      foreach inst $pad_cells {
        set bounds [$inst getBBox]
        if {$x >= [$bounds xMin] && $x <= [$bounds xMax] && $y >= [$bounds yMin] && $y <= [$bounds yMax]} {
          set pad [string map {IO_BOND_ ""} [$inst getName]]
          break
        }
      }
      if {$pad eq "" || [$block findInst $pad] eq "NULL"
          || [[[$block findInst $pad] getMaster] getName] ne $supply_master($rail)} {
        fail "$rail pin at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is on no $supply_master($rail) pad"
      }
      lappend sources($rail) $pad
    }
  }
  if {[llength $sources($rail)] != 6} {
    fail "$rail has [llength $sources($rail)] pad sources instead of 6"
  }
}

# Pad current is left out, as the sign-off IR check does
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# ---- Static drop and map per rail ------------------------------------------

set report [open $out/ir.txt w]
puts $report "Static IR drop of gusty_tof at typ_1p20V_25C, full-load activity"
puts $report ""
puts $report "layout        $::env(IR_DEF)"
puts $report "parasitics    $parasitics"
puts $report "activity      $::env(IR_SAIF)"
puts $report "limit         $limit_pct% of $supply V at full-load power"
if {!$routed} {
  puts $report ""
  puts $report "ESTIMATE: the layout is not routed, so the activity and loads come from the placed netlist."
}
puts $report ""
puts $report [format "%-6s %10s %10s %12s %12s  %s" rail "drop mV" "drop %" "at 1.25x %" "average mV" sources]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach rail {VDD VSS} {
  set csv $out/ir_$rail.csv
  file delete $csv
  analyze_power_grid -net $rail -voltage_file $csv
  if {![file readable $csv]} {
    fail "no voltages written for $rail"
  }

  # Worst and average drop over the cell supply pins
  set nominal [expr {$rail eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set sum 0.0
  set count 0
  set handle [open $csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set drop [expr {abs($nominal - [lindex [split $line ,] end])}]
    set worst [expr {max($worst, $drop)}]
    set sum [expr {$sum + $drop}]
    incr count
  }
  close $handle
  if {$count == 0} {
    fail "no cell pins in the voltages of $rail"
  }
  set drop_pct [expr {100.0 * $worst / $supply}]
  puts $report [format "%-6s %10.2f %10.3f %12.3f %12.2f  %s" $rail [expr {$worst * 1e3}] $drop_pct \
    [expr {1.25 * $drop_pct}] [expr {1e3 * $sum / $count}] [lsort $sources($rail)]]

  gui::set_heatmap IRDrop Net $rail
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  save_image -resolution 2.0 \
    -display_option {{Heat Maps/IR Drop} true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {{Instances/*} false} \
    -display_option {{Layers/*} false} \
    $out/ir_$rail.png
  if {![file exists $out/ir_$rail.png]} {
    fail "no map written for $rail"
  }

  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set result($rail) [format "%s  ir_%-12s %.3f%% of %.1f V (at most %.1f%%)%s" $verdict $rail $drop_pct $supply \
    $limit_pct [expr {$routed ? "" : " (estimate)"}]]
}

puts $report ""
foreach rail {VDD VSS} {
  puts $report $result($rail)
}
close $report
puts [read [open $out/ir.txt]]
exit [expr {$failed > 0 ? 1 : 0}]
