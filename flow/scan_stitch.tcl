# ----------------------------------------------------------------------------
# scan_stitch.tcl   eight scan chains stitched by placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count 8

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Follows a net back through buffers and inverter pairs to the cell that
# drives it, which is NULL where the inverters leave the net inverted
proc driver_behind {net} {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [expr {$inverted ? "NULL" : $inst}]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Tree and edge of a flop clock: back through buffers, inverters and clock
# gates to the test clock mux that roots the tree
proc clock_of {net} {
  set start    [$net getName]
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net $start has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_inv_*   { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
      sg13g2_buf_*   { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_lgcp_*  { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_*  {
        if {![regexp {u_(clk|hclk|smp_clk)_mux} [$inst getName] -> tree]} {
          error "scan stitch: clock net $start comes from mux [$inst getName]"
        }
        return [list $tree $inverted]
      }
      default {
        error "scan stitch: clock net $start passes through $master [$inst getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan stitch: no scan flops, so the swap has not run"
}

foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  if {![info exists clock_cache($net)]} {
    set clock_cache($net) [clock_of $net]
  }
  lassign $clock_cache($net) tree($flop) falling($flop)
  lassign [$flop getLocation] x($flop) y($flop)
}

# ---- Synchronizer pairs ----------------------------------------------------

# The first stage of each synchronizer is stitched straight into its second
# stage, so that its output reaches nothing else and no chain ends on it
set first_stages {}
foreach flop $flops {
  set name [string map {\\ {}} [$flop getName]]
  if {[regexp {\.(meta(\[[0-9]+\])?|stages\[0\])\$} $name]} {
    set loads [net_loads [output_net $block $flop Q]]
    set second [lindex $loads 0]
    if {[llength $loads] != 1 || [[$second getMTerm] getName] ne "D" ||
        ![string match sg13g2_sdf* [[[$second getInst] getMaster] getName]]} {
      error "scan stitch: first stage $name does not feed exactly one flop"
    }
    set second_stage($flop) [$second getInst]
    set is_second([$second getInst]) 1
    lappend first_stages $flop
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Falling-edge flops come first, so that they lead whichever chain they fall
# in. The rising-edge flops follow tree by tree, so a chain changes tree only
# where one tree's flops end. Within a group the flops run in a serpentine
# over bands 40 um high.
set band [expr {40.0 * $dbu}]
set groups {{smp_clk 1} {clk 1} {hclk 1} {smp_clk 0} {clk 0} {hclk 0}}

set keyed {}
foreach flop $flops {
  if {[info exists is_second($flop)]} {
    continue
  }
  set group [lsearch -exact $groups [list $tree($flop) $falling($flop)]]
  set row   [expr {int($y($flop) / $band)}]
  set along [expr {$row % 2 ? -$x($flop) : $x($flop)}]
  lappend keyed [list $group $row $along $flop]
}
# lsort is a stable merge sort, so the key sorted last ranks first
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

set units {}
foreach entry $keyed {
  set flop [lindex $entry 3]
  if {[info exists second_stage($flop)]} {
    lappend units [list $flop $second_stage($flop)]
  } else {
    lappend units [list $flop]
  }
}

# ---- Split into balanced chains --------------------------------------------

# A pair that would straddle a chain end is held for the next chain, and the
# next single flop takes its place
set total [llength $flops]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members($chain) {}
  while {[llength $members($chain)] < $target} {
    if {[llength $units] == 0} {
      error "scan stitch: flops ran out in chain $chain"
    }
    set unit [lindex $units 0]
    if {[llength $members($chain)] + [llength $unit] <= $target} {
      set units [lrange $units 1 end]
    } else {
      set index -1
      for {set i 1} {$i < [llength $units]} {incr i} {
        if {[llength [lindex $units $i]] == 1} {
          set index $i
          break
        }
      }
      if {$index < 0} {
        error "scan stitch: no single flop left to balance chain $chain"
      }
      set unit  [lindex $units $index]
      set units [lreplace $units $index $index]
    }
    lappend members($chain) {*}$unit
  }
}
if {[llength $units] > 0} {
  error "scan stitch: [llength $units] flops left over"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# A signal pad is found by its port net
proc port_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "scan stitch: no pad on port $port"
}

set test_mode_pad [$block findInst u_pad_test_mode]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_pad  [port_pad $block "hin_data\[$chain\]"]
  set scan_out_pad [port_pad $block "hout_data\[$chain\]"]
  set scan_in($chain) [output_net $block $scan_in_pad p2c]

  # The scan-out mux is the kept kit mux in front of the output pad, with its
  # select on test_mode. Synthesis folds a plain RTL mux with the tied scan
  # output into an AND gate, which leaves no input for the chain.
  set mux [driver_behind [[$scan_out_pad findITerm c2p] getNet]]
  if {$mux eq "NULL" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]] ||
      [driver_behind [[$mux findITerm S] getNet]] ne $test_mode_pad} {
    error "scan stitch: hout_data\[$chain\] has no scan-out mux on test_mode in front of its pad"
  }
  set scan_out($chain) [$mux findITerm A1]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The lockup latch is open while the clock of the flop ahead of it is low, so
# the next tree samples the bit half a cycle after it was launched
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set tie_net      NULL
set lockup_count 0

proc place_beside {inst flop} {
  $inst setLocation {*}[$flop getLocation]
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous {}
  set net      $scan_in($chain)
  set lockups($chain) 0
  set heads($chain)   0
  set length($chain)  0.0

  foreach flop $members($chain) {
    if {$previous ne {}} {
      if {$falling($flop) && !$falling($previous)} {
        error "scan stitch: falling-edge flop [$flop getName] follows a rising-edge flop in chain $chain"
      }
      set length($chain) [expr {$length($chain) + abs($x($flop) - $x($previous)) + abs($y($flop) - $y($previous))}]
    }
    if {$falling($flop)} {
      incr heads($chain)
    }

    if {$previous ne {} && $tree($flop) ne $tree($previous)} {
      if {$falling($previous)} {
        error "scan stitch: chain $chain leaves the $tree($previous) tree from a falling-edge flop"
      }
      if {$tie_net eq "NULL"} {
        set tie     [odb::dbInst_create $block $tie_master scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
        [$tie findITerm L_HI] connect $tie_net
        place_beside $tie $previous
      }
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockup_count"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockup_count}_q"]
      [$latch findITerm D]       connect $net
      [$latch findITerm GATE_N]  connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm Q]       connect $latch_net
      place_beside $latch $previous
      set net $latch_net
      incr lockup_count
      incr lockups($chain)
    }

    [$flop findITerm SCD] connect $net
    set net      [output_net $block $flop Q]
    set previous $flop
  }

  # Chain output onto the scan-out mux, dropping the tie cell it replaces
  set old [$scan_out($chain) getNet]
  $scan_out($chain) disconnect
  $scan_out($chain) connect $net
  if {$old ne "NULL" && [llength [net_loads $old]] == 0} {
    set driver [net_driver $old]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old
  }
}

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [llength $members($chain)]
  set last [lindex $members($chain) end]
  if {[lsearch -exact $first_stages $last] >= 0} {
    error "scan stitch: chain $chain ends on synchronizer first stage [$last getName]"
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan stitch: chain lengths $lengths differ by more than one"
}

set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-13s %-14s %6s %8s %8s %10s" chain scan_in scan_out flops falling lockups wire_um]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set line [format "%-6d %-13s %-14s %6d %8d %8d %10.0f" $chain "hin_data\[$chain\]" "hout_data\[$chain\]" \
    [llength $members($chain)] $heads($chain) $lockups($chain) [expr {$length($chain) / $dbu}]]
  puts $report $line
  puts "scan stitch: $line"
}
puts $report ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach flop $members($chain) {
    puts $report [format "%d %4d %-8s %d %s" $chain $position $tree($flop) $falling($flop) [$flop getName]]
    incr position
  }
}
close $report

# Supplies of the lockup latches and their tie cell
global_connect

puts "scan stitch: [llength $flops] flops in $chain_count chains, $lockup_count lockup latches, [llength $first_stages] synchronizer pairs"
