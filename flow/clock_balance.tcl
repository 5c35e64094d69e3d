# ----------------------------------------------------------------------------
# clock_balance.tcl   inferred gates moved a level up or down the tree
# ----------------------------------------------------------------------------

# Sourced by cts.tcl after the tree builder, with the inferred gates in
# inferred_gates. Arrivals are late rise arrivals at the slow corner on
# placement parasitics. A gate whose bank's mean arrival lies more than
# balance_step from the median of clk's sinks moves onto the net that feeds
# its own net (late bank) or onto the nearest net that its own net feeds
# (early bank), where that net has room under the fanout limit and the move
# brings the bank at least 0.03 ns nearer the median. One pass.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balance_step  0.10
set balance_loads 8

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc db_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc load_count {net} {
  global added
  set count [llength [input_loads $net]]
  if {[info exists added([$net getName])]} {
    incr count $added([$net getName])
  }
  return $count
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock pins of the flops below a net, through buffers
proc flops_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend pins [db_pin $iterm]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [rise_arrival $pin]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $sum / $count}]
}

proc clk_sink_spread {} {
  set values {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set value [rise_arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

lassign [clk_sink_spread] first target last
puts [format "clock balance: clk sinks %.3f to %.3f ns (%.3f), median %.3f ns before" \
  $first $last [expr {$last - $first}] $target]

set moves {}
array set added {}
foreach name $inferred_gates {
  set gate  [$block findInst $name]
  set clock [$gate findITerm CLK]
  set net   [$clock getNet]
  set bank  [mean_arrival [flops_below [[$gate findITerm GCLK] getNet]]]
  set here  [rise_arrival [db_pin $clock]]
  if {$bank eq "" || $here eq ""} {
    continue
  }
  set error [expr {$bank - $target}]
  if {abs($error) <= $balance_step} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set choice ""
  if {$error > 0 && [is_tree_buffer $driver]} {
    # Late: one level up, onto the net that feeds this one
    set above [[$driver findITerm A] getNet]
    if {[load_count $above] < $balance_loads} {
      set shift [expr {[rise_arrival [db_pin [$driver findITerm A]]] - $here}]
      set choice [list $above $shift]
    }
  } elseif {$error < 0} {
    # Early: one level down, onto the nearest net that this one feeds
    set box [$gate getBBox]
    set best ""
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst]} {
        continue
      }
      set below [[$inst findITerm X] getNet]
      if {[load_count $below] >= $balance_loads} {
        continue
      }
      set ibox [$inst getBBox]
      set distance [expr {abs([$ibox xMin] - [$box xMin]) + abs([$ibox yMin] - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $below $distance [expr {[rise_arrival [db_pin [$inst findITerm X]]] - $here}]]
      }
    }
    if {$best ne ""} {
      set choice [list [lindex $best 0] [lindex $best 2]]
    }
  }
  if {$choice eq ""} {
    continue
  }
  lassign $choice to shift
  if {abs($error + $shift) < abs($error) - 0.03} {
    lappend moves [list $clock $to]
    incr added([$to getName])
  }
}
set emptied {}
foreach move $moves {
  lassign $move clock to
  set from [$clock getNet]
  $clock disconnect
  $clock connect $to
  if {[llength [input_loads $from]] == 0} {
    lappend emptied [[$from getFirstOutput] getInst]
  }
}
# A tree buffer left without loads goes, and so does its net
foreach inst $emptied {
  set out [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$out getITerms]] == 0} {
    odb::dbNet_destroy $out
  }
}
estimate_parasitics -placement
lassign [clk_sink_spread] first target last
puts [format "clock balance: %d gates moved; clk sinks %.3f to %.3f ns (%.3f), median %.3f ns after" \
  [llength $moves] $first $last [expr {$last - $first}] $target]
