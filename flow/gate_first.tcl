# ----------------------------------------------------------------------------
# gate_first.tcl   clock gates ahead of the delay buffers that feed them alone
# ----------------------------------------------------------------------------

# Sourced by cts.tcl after the tree builder, ahead of the balancing stage,
# and again after sram_clock.tcl. The tree builder balances a short branch
# with buffers that drive nothing but the next buffer, and where such a chain
# ends at a clock gate it runs at every clock edge, gate open or not. Each
# gate, unit or inferred, moves to the head of the chain that feeds it alone,
# and the chain follows the gate, so that it toggles only while the gate is
# open (spec section 5.4.4). The same cells lie on the path, but the gate now
# drives the chain's first buffer and the chain's last buffer drives the
# gate's old load, so the branch's delay changes a little; the balancing
# stage, which runs after the first pass, takes that in. The gate's own clock
# pin comes earlier by the chain's delay, which the enable's setup check then
# pays. A gate stays where it is when the net at the head of the chain also
# feeds flop or macro clock pins, so that no leaf net mixes gate and flop
# pins, and the gates named in gate_first_skip wait for a later pass.

proc gate_first_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc gate_first_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of the flops and macros below a net, through buffers and gates
proc gate_first_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [gate_first_loads $current] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp_* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc gate_first_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $sum / $count}]
}

# head_net -> gate -> head ... last -> the gate's old loads, and back. The
# net between the last buffer and the gate carries the gate's output to the
# head of the chain.
proc gate_first_swap {gate head last head_net between behind} {
  set clock_pin [$gate findITerm CLK]
  set gated_pin [$gate findITerm GCLK]
  $clock_pin disconnect
  $clock_pin connect $head_net
  [$head findITerm A] disconnect
  $gated_pin disconnect
  [$last findITerm X] disconnect
  [$last findITerm X] connect $behind
  $gated_pin connect $between
  [$head findITerm A] connect $between
}

proc gate_first_undo {gate head last head_net between behind} {
  set clock_pin [$gate findITerm CLK]
  set gated_pin [$gate findITerm GCLK]
  $clock_pin disconnect
  [$head findITerm A] disconnect
  $gated_pin disconnect
  [$last findITerm X] disconnect
  [$head findITerm A] connect $head_net
  [$last findITerm X] connect $between
  $clock_pin connect $between
  $gated_pin connect $behind
}

# A move is kept where the mean arrival at the sinks behind the gate moves
# by at most gate_first_tolerance. The chain's buffers take the smallest
# drives that keep the arrival within that tolerance, the first and the
# inner ones from drive 1 to 4, the inner ones alike, and the last, which now
# drives the gate's old load, from drive 1 to 8: the gate (drive 1) drove
# that load before, and the gate's time on it is what the weaker buffers
# make up.
set gate_first_tolerance 0.03
set gate_first_heads     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set gate_first_drives    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Drive of a buffer master, by its name
proc gate_first_drive {cell} {
  return [lindex [split $cell _] end]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set gate_first_moves   0
set gate_first_buffers 0
set gate_first_kept    {}
set gate_first_undone  {}
set gate_first_shift   0.0
if {![info exists gate_first_skip]} {
  set gate_first_skip {}
}
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || [$gate getName] in $gate_first_skip} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set gated_pin [$gate findITerm GCLK]

  # The buffers whose output nets have the chain's next cell as their only
  # load, nearest the gate first
  set chain {}
  set net [$clock_pin getNet]
  while {[llength [gate_first_loads $net]] == 1} {
    set driver [gate_first_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    continue
  }
  set head     [lindex $chain end]
  set last     [lindex $chain 0]
  set head_net [[$head findITerm A] getNet]

  set mixed 0
  foreach iterm [gate_first_loads $head_net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
      set mixed 1
    }
  }
  if {$mixed} {
    lappend gate_first_kept [$gate getName]
    continue
  }

  set between [$clock_pin getNet]
  set behind  [$gated_pin getNet]
  set sinks   [gate_first_sinks $behind]
  set before  [gate_first_mean $sinks]
  set master  [[$last getMaster] getName]
  set box     [$gate getBBox]
  set gate_x  [$box xMin]
  set gate_y  [$box yMin]
  gate_first_swap $gate $head $last $head_net $between $behind

  # The gate stands beside the head of the chain, and the legalization of
  # cts.tcl finds it a free site
  set box [$head getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  set best ""
  set masters {}
  foreach inst $chain {
    lappend masters $inst [[$inst getMaster] getName]
  }
  set combinations {}
  set middle [lrange $chain 1 end-1]
  if {$head eq $last} {
    foreach drive [concat $gate_first_heads $gate_first_drives] {
      lappend combinations [list $last $drive]
    }
  } else {
    foreach head_drive $gate_first_heads {
      foreach middle_drive [expr {[llength $middle] > 0 ? $gate_first_heads : [list ""]}] {
        foreach drive $gate_first_drives {
          set sizes [list $head $head_drive $last $drive]
          foreach inst $middle {
            lappend sizes $inst $middle_drive
          }
          lappend combinations $sizes
        }
      }
    }
  }
  set closest ""
  foreach sizes [lsort -unique $combinations] {
    foreach {inst cell} $sizes {
      if {[[$inst getMaster] getName] ne $cell} {
        replace_cell [get_cells [$inst getName]] $cell
      }
    }
    estimate_parasitics -placement
    set after [gate_first_mean $sinks]
    if {$before eq "" || $after eq ""} {
      continue
    }
    set shift [expr {$after - $before}]
    set drive 0
    foreach {inst cell} $sizes {
      incr drive [gate_first_drive $cell]
    }
    if {$closest eq "" || abs($shift) < abs([lindex $closest 0])} {
      set closest [list $shift $sizes]
    }
    if {abs($shift) <= $gate_first_tolerance && ($best eq "" || $drive < [lindex $best 2])} {
      set best [list $shift $sizes $drive]
    }
  }
  if {$best eq ""} {
    foreach {inst cell} $masters {
      if {[[$inst getMaster] getName] ne $cell} {
        replace_cell [get_cells [$inst getName]] $cell
      }
    }
    gate_first_undo $gate $head $last $head_net $between $behind
    $gate setLocation $gate_x $gate_y
    estimate_parasitics -placement
    lappend gate_first_undone [list [$gate getName] [expr {$closest eq "" ? "none" : [format "%.3f" [lindex $closest 0]]}]]
    continue
  }
  lassign $best shift sizes
  foreach {inst cell} $sizes {
    if {[[$inst getMaster] getName] ne $cell} {
      replace_cell [get_cells [$inst getName]] $cell
    }
  }
  estimate_parasitics -placement
  set gate_first_shift [expr {max($gate_first_shift, abs($shift))}]


  incr gate_first_moves
  incr gate_first_buffers [llength $chain]
}
puts [format "gate first: %d gates moved ahead of %d buffers, largest shift behind a gate %.3f ns; %d kept behind a net with flop or macro pins, %d whose shift stayed above %.2f ns" \
  $gate_first_moves $gate_first_buffers $gate_first_shift [llength $gate_first_kept] [llength $gate_first_undone] $gate_first_tolerance]
if {[llength $gate_first_undone] > 0} {
  puts "gate first: left in place, with the least shift in ns: [lrange $gate_first_undone 0 9]"
}
if {[llength $gate_first_kept] > 0} {
  puts "gate first: kept [lrange $gate_first_kept 0 9]"
}
