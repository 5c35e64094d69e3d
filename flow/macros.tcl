# ----------------------------------------------------------------------------
# macros.tcl   SRAM rows facing the two logic channels
# ----------------------------------------------------------------------------

# Rows from south to north. Each SRAM has its pins on the south edge of its
# LEF view, so R0 faces them south and MX faces them north.
#
#   row  macros                                       orientation  pins face
#   A1   u_acc_up_b0 u_acc_up_b1                      MX           channel A
#   A2   u_acc_dn_b0 u_acc_dn_b1                      R0           channel A
#   B1   u_buf0_b0 u_buf0_b1 | u_buf1_b0 u_twiddle    MX           channel B
#   B2   u_buf1_b1 u_buf2_b0 u_buf2_b1                R0           channel B
#
# A1, A2 and B1 are split at the middle of the core, which leaves the south
# corridor in A1 and one aligned gap through A2 and B1 for the FFT output.
# The twiddle macro is shorter and stands back to back with A2 like the rest,
# so channel B is deeper at its east end.

set block [ord::get_db_block]

# Macros are found by the instance name of their wrapper
proc macro_inst {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}?u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set core        [$block getCoreArea]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x0     [expr {double([$core xMin]) / $dbu}]
set core_y0     [expr {double([$core yMin]) / $dbu}]
set core_x1     [expr {double([$core xMax]) / $dbu}]
set core_y1     [expr {double([$core yMax]) / $dbu}]

# Places one macro with its lower left corner at x y from the core origin
proc place_in_core {block wrapper x y orientation} {
  set inst [macro_inst $block $wrapper]
  place_macro -macro_name [$inst getName] -location [list [expr {$::core_x0 + $x}] [expr {$::core_y0 + $y}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Positions keep to the site width in x and the track pitch in y, but for
# rows that abut another row or the core edge
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# The 512-word macros share one height
lassign [macro_size [macro_inst $block u_acc_up_b0]] acc_width tall
set buf_width [lindex [macro_size [macro_inst $block u_buf0_b0]] 0]

# ----------------------------------------------------------------------------
# Row heights
# ----------------------------------------------------------------------------

set channel_a 500.0
set macro_gap 2.0
set row_a1    0.0
set row_a2    [snap_up [expr {$row_a1 + $tall + $channel_a}] 0.42]
set row_b1    [snap_up [expr {$row_a2 + $tall + $macro_gap}] 0.42]
set row_b2    [expr {$core_height - $tall}]
set channel_b [expr {$row_b2 - $row_b1 - $tall}]

if {$channel_b < 300.0} {
  error [format "channel B is %.1f um high, below 300 um" $channel_b]
}

set acc_east     [snap_down [expr {$core_width - $acc_width}] 0.48]
set buf0_b1_x    [snap_up [expr {$buf_width + $macro_gap}] 0.48]
set twiddle_x    [snap_down [expr {$core_width - $buf_width}] 0.48]
set buf1_b0_x    [snap_down [expr {$twiddle_x - $buf_width - $macro_gap}] 0.48]
set buf2_b1_x    [snap_up [expr {$buf0_b1_x + $buf_width + $macro_gap}] 0.48]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place_in_core $block u_acc_up_b0 0.0          $row_a1 MX
place_in_core $block u_acc_up_b1 $acc_east    $row_a1 MX

place_in_core $block u_acc_dn_b0 0.0          $row_a2 R0
place_in_core $block u_acc_dn_b1 $acc_east    $row_a2 R0

place_in_core $block u_buf0_b0   0.0          $row_b1 MX
place_in_core $block u_buf0_b1   $buf0_b1_x   $row_b1 MX
place_in_core $block u_buf1_b0   $buf1_b0_x   $row_b1 MX
place_in_core $block u_twiddle   $twiddle_x   $row_b1 MX

place_in_core $block u_buf1_b1   0.0          $row_b2 R0
place_in_core $block u_buf2_b0   $buf0_b1_x   $row_b2 R0
place_in_core $block u_buf2_b1   $buf2_b1_x   $row_b2 R0

puts [format "macro rows: channel A %.2f um, channel B %.2f um, corridor %.2f um, B1 gap %.2f um" \
  [expr {$row_a2 - $tall}] $channel_b [expr {$acc_east - $acc_width}] [expr {$buf1_b0_x - $buf0_b1_x - $buf_width}]]

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Rows stop 40 um short of every macro, which leaves room to reach the pins
set halo 40.0
cut_rows -halo_width_x $halo -halo_width_y $halo
