# ----------------------------------------------------------------------------
# power_report.tcl   cell power of a layout from pin activity
# ----------------------------------------------------------------------------

# power_report.py runs this script twice, first for the simulation netlist
# (POWER_STEP=netlist), then for the power of each activity file.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set out      $::env(POWER_OUT)

proc fail {message} {
  puts "FAIL  power  $message"
  exit 1
}

if {![file readable $::env(POWER_DEF)]} {
  fail "no readable layout $::env(POWER_DEF)"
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

read_def $::env(POWER_DEF)

# ---- Layout state ----------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
puts "layout routed $routed clock_buffers $clock_buffers"

# ---- Simulation netlist ----------------------------------------------------

# Bond pads are drawn cells with no model, so they are left out
if {$::env(POWER_STEP) eq "netlist"} {
  write_verilog -remove_cells {bondpad_70x70} $::env(POWER_NETLIST)
  exit 0
}

# ---- Constraints and parasitics --------------------------------------------

# extract_parasitics alone leaves the timer and the power report without
# wire parasitics, so the extracted set is read back as SPEF

read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics spef $::env(POWER_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted $::env(POWER_OUT)/extracted.spef
  write_spef $extracted
  read_spef $extracted
  puts "parasitics extracted"
} else {
  estimate_parasitics -placement
  puts "parasitics estimated"
}

# ---- Power of each activity file -------------------------------------------

set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $sram_cells] != 11} {
  fail "found [llength $sram_cells] SRAM macros instead of 11"
}

foreach entry [split $::env(POWER_SAIFS)] {
  lassign [split $entry =] name saif
  if {![file readable $saif]} {
    fail "no readable activity file $saif"
  }
  read_saif -scope $::env(POWER_SCOPE) $saif

  sta::with_output_to_variable annotation { report_activity_annotation }
  sta::with_output_to_variable groups { report_power -digits 6 }
  sta::with_output_to_variable srams [list report_power -instances $sram_cells -digits 6]
  sta::with_output_to_variable cells [list report_power -instances [get_cells *] -digits 6]

  set report [open $out/$name.power.txt w]
  puts $report $annotation
  puts $report $groups
  puts $report $srams
  close $report

  set report [open $out/$name.instances.txt w]
  puts $report $cells
  close $report
  puts "power $name written"
}
