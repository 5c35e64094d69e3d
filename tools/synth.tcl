# ----------------------------------------------------------------------------
# synth.tcl   gatesyn script for the whole chip
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out      $::env(SYNTH_DIR)
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# Cell and pad views are the platform's, as in layout and sign-off, and the
# SRAM views the kit's. The standard cells come first, since the first
# library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pad cells would otherwise serve as buffers. The gate without a test enable
# stays barred, so that scan can open every inferred gate.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Every register of the source stays under its own name and polarity, so that
# the equivalence and register checks pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped by module, so flat names carry the unit path
set_keep_hierarchy -all -across

# Pads sit on every port, so the layout adds no port buffers
set_layout_estimate -no_port_buffers

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# The test clock muxes are read in their synthesis view, since gatesyn gates
# nothing behind a clock that passes a cell; the Makefile puts them back
set sources {}
foreach source $::env(SYNTH_SOURCES) {
  lappend sources [expr {[file tail $source] eq "clock_mux.sv" ? "tools/clock_mux_synth.sv" : $source}]
}
read_rtl -top gusty_tof -parameter DATA_WIDTH=$::env(DATA_WIDTH) {*}$sources
read_sdc $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Register-level clock gates
# ----------------------------------------------------------------------------

# Banks of four flops or more get a gate of the latch cell with test enable
# (doc/spec.rst section 5.4). Registers with an asynchronous reset whose
# enable is not shown high in reset keep their multiplexer.
set except {}
set except_file $::env(SYNTH_GATE_EXCEPT)
if {$except_file ne ""} {
  set channel [open $except_file]
  foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend except $line
    }
  }
  close $channel
}
set gating [list -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS)]
if {[llength $except] > 0} {
  lappend gating -except $except
}
set_clock_gating {*}$gating

synthesize

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out/gusty_tof.synth.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

set cells     [get_cells *]
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    lappend registers $cell
  }
}

set counts(buffers)   0
set counts(ties)      0
set counts(macros)    0
set counts(pads)      0
set area(standard)    0.0
set area(macros)      0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master]} {
    incr counts(pads)
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr counts(macros)
    set area(macros) [expr {$area(macros) + [get_property $cell area]}]
    continue
  }
  set area(standard) [expr {$area(standard) + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr counts(buffers)
  } elseif {[string match sg13g2_tie* $master]} {
    incr counts(ties)
  }
}

# A register counts as gated when a unit gate lies on its clock path, through
# any inferred gate below it. Flops behind inferred gates are counted apart.
set gated    0
set inferred 0
foreach register $registers {
  set clock_pins [get_pins -of_objects $register -filter "is_register_clock == 1"]
  set unit  0
  set below 0
  foreach cell [get_fanin -to $clock_pins -only_cells] {
    if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
      continue
    }
    if {[regexp {^u_core[./]u_cg_[a-z_]+[./]u_cell$} [get_full_name $cell]]} {
      set unit 1
    } else {
      set below 1
    }
  }
  incr gated    $unit
  incr inferred $below
}

set standard [expr {[llength $cells] - $counts(pads) - $counts(macros)}]
set flops    [llength $registers]
set share    [expr {$flops > 0 ? 100.0 * $gated / $flops : 0.0}]

set summary [open $out/summary.txt w]
puts $summary [format "%-32s %12d" "standard cells" $standard]
puts $summary [format "%-32s %12d" "buffers" $counts(buffers)]
puts $summary [format "%-32s %12d" "tie cells" $counts(ties)]
puts $summary [format "%-32s %12d" "standard cells less buffers, ties" [expr {$standard - $counts(buffers) - $counts(ties)}]]
puts $summary [format "%-32s %12d" "macros" $counts(macros)]
puts $summary [format "%-32s %12d" "pads" $counts(pads)]
puts $summary [format "%-32s %12.0f" "standard cell area um2" $area(standard)]
puts $summary [format "%-32s %12.0f" "macro area um2" $area(macros)]
puts $summary [format "%-32s %12d" "flops" $flops]
puts $summary [format "%-32s %12d" "gated flops" $gated]
puts $summary [format "%-32s %12.1f" "gated share %" $share]
puts $summary [format "%-32s %12d" "flops behind inferred gates" $inferred]
close $summary
