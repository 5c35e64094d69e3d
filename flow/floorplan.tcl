# ----------------------------------------------------------------------------
# floorplan.tcl   die, pad ring, macros, keep-out and power grid
# ----------------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Standard cell and macro area of the synthesized netlist
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze: 470 rows of 3.78 um, the fewest at
# which the frozen netlist's cell area with 20% growth and the macros stays
# at or below 53% of the core. Later netlists keep it, and the planned
# utilization is printed so that a drift shows in the log.
set growth      1.20
set row_height  3.78
set site_width  0.48
set core_rows   470

# Row A1 sets the width: two 512x64 SRAMs, the 250 um corridor and halos
set core_width  1860.0
set core_height [expr {$core_rows * $row_height}]
set planned     [expr {100.0 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]

# Each pad row begins 320 um in from the die edge: seal-ring offset 70 um,
# bond pad 70 um and I/O cell 180 um. A 70 um gap between pads and core
# holds the core supply ring and the wires from the pads.
set pad_depth   320.0
set routing_gap 70.0
set die_size    [expr {max($core_width, $core_height) + 2 * ($pad_depth + $routing_gap)}]
set die_size    [expr {ceil($die_size / 10.0) * 10.0}]

set core_x0 [expr {round(($die_size - $core_width) / 2 / $site_width) * $site_width}]
set core_y0 [expr {round(($die_size - $core_height) / 2 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um, planned utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_size $planned]

initialize_floorplan \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      CoreSite

# Tracks on the cells' own grid of 0.48 um by 0.42 um, which the router
# reaches pins on in a third of the time that the layer pitches take
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The rules come ahead of the pads, so that the supply rails which the pad
# cells join by abutment are the VDD and VSS nets of the core
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD   -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}

# ----------------------------------------------------------------------------
# Pads and macros
# ----------------------------------------------------------------------------

source flow/pads.tcl
source flow/macros.tcl

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The northeast core corner is left to the trim-fuse bank and the process
# monitor: no rows, no cells and no wires below TopMetal1
set keepout_size 300.0
set keepout [list [expr {$core_x1 - $keepout_size}] [expr {$core_y1 - $keepout_size}] $core_x1 $core_y1]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] kx0 ky0 kx1 ky1

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box yMin] >= $ky1 || [$box xMax] <= $kx0 || [$box xMin] >= $kx1} {
    continue
  }
  set site      [$row getSite]
  set name      [$row getName]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set keep      [expr {($kx0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$keep > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $keep $spacing
  }
}

odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# ----------------------------------------------------------------------------
# Test clock muxes
# ----------------------------------------------------------------------------

# Each clock mux is fixed on the row site nearest to its pad, so the clock
# tree starts at the pad and not among the registers
foreach mux {u_clk_mux u_hclk_mux u_smp_clk_mux} {
  set cell {}
  foreach inst [$block getInsts] {
    if {[string match "*${mux}?u_mux" [$inst getName]]} {
      set cell $inst
    }
  }
  if {$cell eq {}} {
    error "no cell for $mux"
  }
  set pad_net [[$cell findITerm A0] getNet]
  set pad_pin {}
  foreach iterm [$pad_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "p2c"} {
      set pad_pin $iterm
    }
  }
  lassign [$pad_pin getAvgXY] found pad_x pad_y

  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {min(max($pad_x, [$box xMin]), [$box xMax] - [[$cell getMaster] getWidth])}]
    set y [$box yMin]
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set site_step [[$row getSite] getWidth]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_step) * $site_step}]
      set best [list $x $y [$row getOrient]]
      set best_distance $distance
    }
  }
  lassign $best x y orient
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  puts [format "%s at %.2f %.2f um, %.1f um from its pad" $mux [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan and power grid
# ----------------------------------------------------------------------------

# Scan flops are swapped in here, once a script for it is named. The swap
# goes ahead of the power grid, which the kit's flop swap has crashed on.
if {[info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne ""} {
  source $::env(SCAN_SWAP_TCL)
}

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def

report_design_area
