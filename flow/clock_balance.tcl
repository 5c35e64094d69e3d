# ----------------------------------------------------------------------------
# clock_balance.tcl   gates and leaf buffers moved a level in the tree
# ----------------------------------------------------------------------------

# Sourced by cts.tcl after the tree builder, with the inferred gates in
# inferred_gates. Arrivals are late rise arrivals at the slow corner on
# placement parasitics. An inferred gate or a leaf buffer of clk whose flops'
# mean arrival lies more than 0.05 ns from the median of clk's sinks moves
# onto the net that feeds its own net (late) or onto the nearest net that its
# own net feeds (early), where that net has room under the fanout limit and
# the move brings its flops at least 0.03 ns nearer the median. Up to three
# passes, largest error first. A move also loads the net that it joins,
# which delays that net's other sinks, so each move is tried alone and kept
# only where the spread of clk's sinks shrinks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set balance_step   0.05
set balance_loads  8
set balance_passes 3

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

# Candidates: the inferred gates, and the leaf buffers that drive flops of
# clk directly, each with the pin that takes the clock and the pin that
# drives its sinks
set clk_pins {}
foreach pin [all_registers -clock_pins -clock clk] {
  dict set clk_pins [get_full_name $pin] 1
}
set candidates {}
foreach name $inferred_gates {
  lappend candidates [list [$block findInst $name] CLK GCLK]
}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst]} {
    continue
  }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} {
    continue
  }
  foreach iterm [input_loads $out] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      if {[dict exists $clk_pins [get_full_name [db_pin $iterm]]]} {
        lappend candidates [list $inst A X]
      }
      break
    }
  }
}

# Up to balance_passes passes, each on the arrivals that the last one left
set left   {}
set kept   0
set tried  0
set spread [expr {$last - $first}]
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set kept_before $kept
  lassign [clk_sink_spread] low target high
  set moves {}
  array unset added
  array set added {}
  foreach candidate $candidates {
    lassign $candidate gate in_pin out_pin
    set clock [$gate findITerm $in_pin]
    set net   [$clock getNet]
    set bank  [mean_arrival [flops_below [[$gate findITerm $out_pin] getNet]]]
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
        if {![is_tree_buffer $inst] || $inst eq $gate} {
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
      lappend moves [list $clock $to [expr {abs($error)}]]
      incr added([$to getName])
    }
  }

  # The largest errors are tried first
  set moves [lsort -real -decreasing -index 2 $moves]
  incr tried [llength $moves]
  foreach move $moves {
    lassign $move clock to
    set from [$clock getNet]
    if {[llength [input_loads $to]] >= $balance_loads} {
      continue
    }
    $clock disconnect
    $clock connect $to
    estimate_parasitics -placement
    lassign [clk_sink_spread] low middle high
    if {$high - $low < $spread - 0.005} {
      set spread [expr {$high - $low}]
      incr kept
      lappend left [$from getName]
    } else {
      $clock disconnect
      $clock connect $from
    }
  }
  if {$kept == $kept_before} {
    break
  }
}
# A tree buffer left without loads goes, and so does its net
foreach name [lsort -unique $left] {
  set net [$block findNet $name]
  if {[llength [input_loads $net]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
estimate_parasitics -placement
lassign [clk_sink_spread] first target last
puts [format "clock balance: %d of %d moves kept; clk sinks %.3f to %.3f ns (%.3f), median %.3f ns after" \
  $kept $tried $first $last [expr {$last - $first}] $target]
