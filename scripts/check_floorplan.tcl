# ----------------------------------------------------------------------------
# check_floorplan.tcl   placed layout held to the floorplan targets
# ----------------------------------------------------------------------------

# Runs in OpenROAD on a DEF of the flow (CHECK_DEF), from the project's root.
# Every rule prints PASS or FAIL, and any FAIL or a missing input exits 1.

set passed 0
set failed 0

proc verdict {ok rule detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-24s %s" $rule $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-24s %s" $rule $detail]
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  verdict 0 input "no readable DEF in CHECK_DEF"
  finish
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_min  50.0
set utilization_max  56.0
set core_width_min   1860.0
set keepout_size     300.0
set corridor_min     250.0
set channel_a_min    400.0
set channel_a_max    600.0
set row_gap_max     4.0
set signal_top_layer Metal5

# Signal pads by side
set port_side(smp_clk)    west
set port_side(smp_data)   west
set port_side(smp_trig)   west
set port_side(smp_rst_n)  west
set port_side(hin_data)   east
set port_side(hin_valid)  east
set port_side(hin_ready)  east
set port_side(hout_data)  south
set port_side(hout_valid) south
set port_side(hout_ready) south
set port_side(clk)        south
set port_side(hclk)       south
set port_side(scan_clk)   south
set port_side(rst_n)      south
set port_side(hrst_n)     south
set port_side(test_mode)  south
set port_side(scan_en)    south

# Supply pads by side: VDD VSS IOVDD IOVSS, and pads in all
set supply_side(west)  {2 1 2 2 22}
set supply_side(east)  {1 2 2 2 17}
set supply_side(south) {1 1 2 2 23}
set supply_side(north) {2 2 3 3 10}

# Macro rows from south to north, with orientation
set macro_rows {
  A1 MX {u_acc_up_b0 u_acc_up_b1}
  A2 R0 {u_acc_dn_b0 u_acc_dn_b1}
  B1 MX {u_buf0_b0 u_buf0_b1 u_buf1_b0 u_twiddle}
  B2 R0 {u_buf1_b1 u_buf2_b0 u_buf2_b1}
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

if {[catch {read_def $::env(CHECK_DEF)} message]} {
  verdict 0 input "the DEF does not read: $message"
  finish
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Boxes are lists of x0 y0 x1 y1 in database units
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

set die  [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# ----------------------------------------------------------------------------
# Outline and placement
# ----------------------------------------------------------------------------

set die_width  [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
verdict [expr {$die_width == $die_height}] "square die" [format "%.2f x %.2f um" $die_width $die_height]

set core_width  [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]
verdict [expr {$core_width >= $core_width_min}] "core width" [format "%.2f um, at least %.0f" $core_width $core_width_min]

set unplaced   {}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
verdict [expr {[llength $unplaced] == 0}] placed "[llength $unplaced] instances unplaced [lrange $unplaced 0 4]"

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), limits %.0f to %.0f" \
    $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $utilization_min $utilization_max]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set size    [expr {round($keepout_size * $dbu)}]
set keepout [list [expr {$core_x1 - $size}] [expr {$core_y1 - $size}] $core_x1 $core_y1]
set lowest_free_level [[$tech findLayer TopMetal1] getRoutingLevel]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out instances" "[llength $intruders] inside [lrange $intruders 0 4]"

set intruders {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[overlaps [box_of $shape] $keepout]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out pins" "[llength $intruders] inside [lrange $intruders 0 4]"

set intruders {}
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    lappend intruders [$row getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out rows" "[llength $intruders] inside [lrange $intruders 0 4]"

# Supply wires and vias below TopMetal1
proc low_layer {layer} {
  return [expr {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $::lowest_free_level}]
}
set intruders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps [box_of $sbox] $keepout]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set low [low_layer [$via getBottomLayer]]
      } else {
        set low [low_layer [$sbox getTechLayer]]
      }
      if {$low} {
        lappend intruders [$net getName]
      }
    }
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out supply wires" "[llength $intruders] inside [lsort -unique $intruders]"

# Signal wires: each path is followed point to point on its layer, and the
# layers are held to the signal range at the same time
set signal_max_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set intruders {}
set too_high  {}
set routed    0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  set layer NULL
  set last  {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {![catch {$decoder getLayer} found] && $found ne "NULL"} {
      set layer $found
      if {[$layer getRoutingLevel] > $signal_max_level} {
        lappend too_high [$net getName]
      }
    }
    if {[catch {$decoder getPoint} point]} {
      set last {}
      continue
    }
    lassign $point x y
    if {$last ne {} && $layer ne "NULL" && [low_layer $layer]} {
      lassign $last lx ly
      set segment [list [expr {min($x, $lx)}] [expr {min($y, $ly)}] [expr {max($x, $lx) + 1}] [expr {max($y, $ly) + 1}]]
      if {[overlaps $segment $keepout]} {
        lappend intruders [$net getName]
      }
    }
    set last [list $x $y]
  }
}
verdict [expr {[llength $intruders] == 0}] "keep-out signal wires" "[llength [lsort -unique $intruders]] nets inside, $routed nets routed"
verdict [expr {[llength $too_high] == 0}] "signal layers" "[llength [lsort -unique $too_high]] nets above $signal_top_layer [lrange [lsort -unique $too_high] 0 4]"

set too_high {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $signal_max_level} {
        lappend too_high [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $too_high] == 0}] "signal pin layers" "[llength $too_high] ports above $signal_top_layer [lrange $too_high 0 4]"

# The flow's own guards: a placement blockage and obstructions on Metal1 to Metal5
set blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_of [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
verdict $blocked "keep-out blockage" "placement blockage over the keep-out"

set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set found 0
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer && [covers [box_of [$obstruction getBBox]] $keepout]} {
      set found 1
    }
  }
  if {!$found} {
    lappend missing $layer
  }
}
verdict [expr {[llength $missing] == 0}] "keep-out obstructions" "Metal1 to Metal5, missing: [llength $missing] [list $missing]"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# A pad's side is the die edge nearest to it
proc side_of {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set distances [list \
    west  [expr {$x0 - $::die_x0}] \
    east  [expr {$::die_x1 - $x1}] \
    south [expr {$y0 - $::die_y0}] \
    north [expr {$::die_y1 - $y1}]]
  set best {}
  foreach {side distance} $distances {
    if {$best eq {} || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set misplaced {}
set checked   0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  regsub {\[.*$} $port {} base
  if {![info exists port_side($base)]} {
    continue
  }
  set pad {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  incr checked
  if {$pad eq {}} {
    lappend misplaced "$port:no-pad"
  } elseif {[side_of $pad] ne $port_side($base)} {
    lappend misplaced "$port:[side_of $pad]"
  }
}
verdict [expr {$checked == 42 && [llength $misplaced] == 0}] "signal pad sides" "$checked signal ports, wrong [lrange $misplaced 0 5]"

foreach side {west east south north} {
  foreach kind {VDD VSS IOVDD IOVSS all} {
    set count($side,$kind) 0
  }
}
set masters_by_kind {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [side_of $inst]
  incr count($side,all)
  if {[dict exists $masters_by_kind $master]} {
    incr count($side,[dict get $masters_by_kind $master])
  }
}
foreach side {west east south north} {
  lassign $supply_side($side) vdd vss iovdd iovss all
  set found [list $count($side,VDD) $count($side,VSS) $count($side,IOVDD) $count($side,IOVSS) $count($side,all)]
  verdict [expr {$found eq [list $vdd $vss $iovdd $iovss $all]}] "$side pads" \
    "VDD VSS IOVDD IOVSS all: $found, expected $supply_side($side)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro_of {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}?u_macro" [$inst getName]]} {
      return $inst
    }
  }
  return {}
}

set rows_found {}
foreach {row orientation wrappers} $macro_rows {
  set boxes {}
  foreach wrapper $wrappers {
    set inst [macro_of $wrapper]
    if {$inst eq {}} {
      verdict 0 "macro $wrapper" "not found"
      continue
    }
    set box [box_of [$inst getBBox]]
    lappend boxes $box
    verdict [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] "macro $wrapper" \
      "row $row, [$inst getOrient] [$inst getPlacementStatus], expected $orientation and fixed"
  }
  dict set rows_found $row $boxes
}

proc row_span {boxes} {
  set y0 {}
  set y1 {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set y0 [expr {$y0 eq {} ? $by0 : min($y0, $by0)}]
    set y1 [expr {$y1 eq {} ? $by1 : max($y1, $by1)}]
  }
  return [list $y0 $y1]
}

# The widest free x range between the boxes of one row, inside the core
proc row_gap {boxes} {
  set edges [lsort -integer -index 0 $boxes]
  set best {0 0}
  set x $::core_x0
  foreach box $edges {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 - $x > [lindex $best 1] - [lindex $best 0]} {
      set best [list $x $bx0]
    }
    set x [expr {max($x, $bx1)}]
  }
  if {$::core_x1 - $x > [lindex $best 1] - [lindex $best 0]} {
    set best [list $x $::core_x1]
  }
  return $best
}

if {[dict size $rows_found] == 4 && [llength [dict get $rows_found B2]] == 3} {
  lassign [row_span [dict get $rows_found A1]] a1_y0 a1_y1
  lassign [row_span [dict get $rows_found A2]] a2_y0 a2_y1
  lassign [row_span [dict get $rows_found B1]] b1_y0 b1_y1
  lassign [row_span [dict get $rows_found B2]] b2_y0 b2_y1

  verdict [expr {$a1_y0 == $core_y0}] "row A1" "on the south core edge"
  set channel_a [um [expr {$a2_y0 - $a1_y1}]]
  verdict [expr {$channel_a >= $channel_a_min && $channel_a <= $channel_a_max}] "channel A" [format "%.1f um high" $channel_a]
  # Macros that abut short their supply pins on Metal4, so B1 stands a
  # little above A2, all at one height
  set b1_bottoms [lsort -unique [lmap box [dict get $rows_found B1] {lindex $box 1}]]
  set row_gap    [um [expr {[lindex $b1_bottoms 0] - $a2_y1}]]
  verdict [expr {[llength $b1_bottoms] == 1 && $row_gap > 0 && $row_gap <= $row_gap_max}] \
    "row B1" [format "back to back with row A2, %.2f um apart" $row_gap]
  verdict [expr {$b2_y1 == $core_y1 && $b2_y0 > $b1_y1}] "row B2" "on the north core edge, above B1"

  set east_end [lindex [lsort -integer -decreasing [lmap box [dict get $rows_found B2] {lindex $box 2}]] 0]
  verdict [expr {$east_end <= [lindex $keepout 0]}] "row B2 keep-out" [format "east end %.2f um, keep-out from %.2f um" [um $east_end] [um [lindex $keepout 0]]]

  lassign [row_gap [dict get $rows_found A1]] corridor_x0 corridor_x1
  set corridor_width [um [expr {$corridor_x1 - $corridor_x0}]]
  set corridor_middle [um [expr {($corridor_x0 + $corridor_x1) / 2 - ($core_x0 + $core_x1) / 2}]]
  verdict [expr {$corridor_width >= $corridor_min && abs($corridor_middle) < 0.1 * $core_width}] "south corridor" \
    [format "%.1f um wide, %.1f um off the middle" $corridor_width $corridor_middle]

  lassign [row_gap [dict get $rows_found A2]] a2_gap_x0 a2_gap_x1
  lassign [row_gap [dict get $rows_found B1]] b1_gap_x0 b1_gap_x1
  set shared [um [expr {min($a2_gap_x1, $b1_gap_x1) - max($a2_gap_x0, $b1_gap_x0)}]]
  verdict [expr {$shared >= 100.0}] "aligned gaps" [format "A2 and B1 gaps share %.1f um" $shared]
} else {
  verdict 0 "macro rows" "rows incomplete, not judged"
}

finish
