# ----------------------------------------------------------------------------
# eco.tcl   timing repair on extracted parasitics of the routed layout
# ----------------------------------------------------------------------------

source flow/setup.tcl

set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef    $::env(LAYOUT_OUT).spef

# Extraction with the kit's nominal rules. Sign-off scales their capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, which the margins of
# the repair below cover. Slew and capacitance misses are counted but do not
# call for a round, because those left after routing sit at the pad pins,
# which face the board's load and its driver.
proc extract_and_report {rules spef label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef

  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "%s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" \
    $label $setup $hold $slews $caps]
  return [expr {$setup < 0.05 || $hold < 0.02}]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

set needs_repair [extract_and_report $rules $spef "routed"]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold_before.txt

# The latest paths of clk lose their slow edges. Sign-off reads wires 12%
# heavier at the slow corner than this extraction, which costs most where a
# weak driver faces a long wire: the pkt_ctrl path that sign-off found
# latest (0.95 ns) reads 1.58 ns here. Each driver with an edge slower than
# eco_slew on a clk path within eco_slack takes the next drive strength that
# the library has.
set eco_slack 1.70
set eco_slew  0.50
set upsized   {}
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 2000 -endpoint_path_count 1 \
                -sort_by_slack -slack_max $eco_slack] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $eco_slew} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[lsearch -exact $upsized $name] >= 0 || ![regexp {^(sg13g2_\w+_)(\d+)$} [get_property $cell ref_name] -> base drive]} {
      continue
    }
    foreach stronger {2 4 8} {
      if {$stronger > $drive && [get_lib_cells -quiet */${base}$stronger] ne ""} {
        lappend upsized $name ${base}$stronger
        break
      }
    }
  }
}
puts "slow edges on late clk paths: [expr {[llength $upsized] / 2}] drivers to upsize"
if {[llength $upsized] > 0} {
  set needs_repair 1
}

# Sign-off reads wires 12% lighter at the fast corner, which costs most on
# the SRAM inputs, whose hold is longest: their repair aims eco_sram_hold
# higher, by a larger hold uncertainty at the SRAM clock pins for the
# repair alone.
set eco_sram_hold   0.04
set sram_clock_pins [get_pins -quiet {*/A_CLK */A_BIST_CLK}]
if {[llength $sram_clock_pins] == 0} {
  error "no SRAM clock pins"
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# The router keeps the wires of every net that the repair leaves alone and
# routes the changed nets again from their new guides.
if {$needs_repair} {
  global_route -start_incremental
  foreach {name master} $upsized {
    replace_cell [get_cells $name] $master
  }
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.10
  set_clock_uncertainty -hold [expr {0.05 + $eco_sram_hold}] $sram_clock_pins
  repair_timing -hold  -hold_margin  0.05
  set_clock_uncertainty -hold 0.05 $sram_clock_pins
  detailed_placement
  global_route -end_incremental

  set tool_args [expr {[info exists ::env(DROUTE_EXTRA_ARGS)] ? $::env(DROUTE_EXTRA_ARGS) : ""}]
  detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -output_drc           $reports/eco_drc.rpt \
    -verbose              1 \
    {*}$tool_args

  extract_and_report $rules $spef "after repair"
}

check_antennas -report_file $reports/eco_antennas.rpt

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
