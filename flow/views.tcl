# ----------------------------------------------------------------------------
# views.tcl   hand-off views of the routed chip, one corner and mode
# ----------------------------------------------------------------------------

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS_DIR)

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner a session, so that no other corner's delays enter the model.
# The SRAMs have no view at -40 C.
switch $corner {
  slow_1p08V_125C {
    set cells $corner
    set pads  slow_1p08V_3p0V_125C
    set srams slow_1p08V_125C
  }
  typ_1p20V_25C {
    set cells $corner
    set pads  typ_1p2V_3p3V_25C
    set srams typ_1p20V_25C
  }
  fast_1p32V_m40C {
    set cells $corner
    set pads  fast_1p32V_3p6V_m40C
    set srams fast_1p32V_m55C
  }
  default {
    error "no views for corner $corner"
  }
}

define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams.lib
}

read_db $::env(LAYOUT_IN)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction as sign-off extracts, once for all corners and in the open
# timer's session (spec 5.4.2), and a copy for this corner with its
# capacitance factor
set spef $views/gusty_tof.spef
if {![file exists $spef]} {
  exec env EXTRACT_DEF=[file rootname $::env(LAYOUT_IN)].def EXTRACT_SPEF=$spef \
    $::env(OPENROAD) -no_init -exit -threads $::env(NUM_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
}
array set cap_factor {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
set corner_spef [file rootname $::env(LAYOUT_IN)]_$corner.spef
set in  [open $spef r]
set out [open $corner_spef w]
set scaled 0
while {[gets $in line] >= 0} {
  if {!$scaled && [string match {\*C_UNIT *} $line]} {
    if {$line ne "*C_UNIT 1 PF"} {
      error "unexpected capacitance unit in $spef: $line"
    }
    set line "*C_UNIT $cap_factor($corner) PF"
    set scaled 1
  }
  puts $out $line
}
close $in
close $out
if {!$scaled} {
  error "no capacitance unit in $spef"
}

# ----------------------------------------------------------------------------
# Timing model of the mode
# ----------------------------------------------------------------------------

# The board's driving cell is kept out of the model, because the model would
# count it into every arc from an input. It is applied again for the SDC.
set mode $::env(VIEW_MODE)
set board_drivers {}

rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {
  lappend ::board_drivers $args
}

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $corner_spef

write_timing_model -library_name gusty_tof_${mode}_$corner -cell_name gusty_tof \
  $views/gusty_tof_${mode}_$corner.lib

foreach driver $board_drivers {
  board_driving_cell {*}$driver
}
if {![file exists $views/gusty_tof_$mode.sdc]} {
  write_sdc -digits 3 $views/gusty_tof_$mode.sdc
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {![file exists $views/gusty_tof.lef]} {
  write_abstract_lef -bloat_occupied_layers $views/gusty_tof.lef
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1 bondpad_70x70} \
    $views/gusty_tof.v
}
