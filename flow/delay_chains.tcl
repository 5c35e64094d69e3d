# ----------------------------------------------------------------------------
# delay_chains.tcl   delay chains merged and sized down
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is complete. The tree builder pads each
# shallow cluster with a chain of buffers that drive one buffer each, and it
# builds one such chain per cluster even where two clusters lie side by side
# and hang on the same net. Two chains of the same length from one net carry
# the same delay, so the nearer pair of ends within merge_reach shares one
# chain: the second chain's loads move to the first chain's last net, and the
# second chain goes. The first chain's last buffer takes the smallest drive
# that keeps the mean arrival of each cluster's sinks within merge_tolerance
# of its own, and where none does the loads go back.

set merge_reach     100.0
set merge_tolerance 0.03
set merge_loads     8
set merge_drives    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc merge_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc merge_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A buffer and the buffers after it whose nets feed only the next one
proc merge_chain {head} {
  set chain [list $head]
  set inst $head
  while {1} {
    set loads [merge_input_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] != 1 || ![merge_is_buffer [[lindex $loads 0] getInst]]} {
      return $chain
    }
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
  }
}

# Clock pins of the flops and macros below a net, through buffers and gates
proc merge_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [merge_input_loads $current] {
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

proc merge_mean {pins} {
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

proc merge_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [ord::dbu_to_microns [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
}

proc merge_move {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Pairs of chains
# ----------------------------------------------------------------------------

# SRAM branches keep their buffers for the aim at their schedule
set merge_pairs {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set chains {}
  foreach iterm [merge_input_loads $net] {
    set inst [$iterm getInst]
    if {![merge_is_buffer $inst] || [string match clkbuf_sram_* [$inst getName]]} {
      continue
    }
    set chain [merge_chain $inst]
    if {[llength $chain] >= 2} {
      lappend chains $chain
    }
  }
  set used {}
  foreach first $chains {
    set best ""
    foreach second $chains {
      if {$first eq $second || [llength $first] != [llength $second] \
            || [lindex $first 0] in $used || [lindex $second 0] in $used} {
        continue
      }
      set first_end  [lindex $first end]
      set second_end [lindex $second end]
      set count [expr {[llength [merge_input_loads [[$first_end findITerm X] getNet]]] \
                     + [llength [merge_input_loads [[$second_end findITerm X] getNet]]]}]
      set distance [merge_distance $first_end $second_end]
      if {$count > $merge_loads || $distance > $merge_reach} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $second $distance]
      }
    }
    if {$best ne ""} {
      lappend used [lindex $first 0] [lindex $best 0 0]
      lappend merge_pairs [list $first [lindex $best 0]]
    }
  }
}

# ----------------------------------------------------------------------------
# Merges
# ----------------------------------------------------------------------------

set merged  0
set removed 0
set undone  {}
foreach pair $merge_pairs {
  lassign $pair first second
  set last      [lindex $first end]
  set last_net  [[$last findITerm X] getNet]
  set other_net [[[lindex $second end] findITerm X] getNet]
  set first_sinks  [merge_sinks $last_net]
  set second_sinks [merge_sinks $other_net]
  set first_before  [merge_mean $first_sinks]
  set second_before [merge_mean $second_sinks]
  set master [[$last getMaster] getName]
  set moved  [merge_input_loads $other_net]
  merge_move $moved $last_net

  # The second chain leaves the shared net here, so the timing of each
  # drive is that of the merged tree
  set head_pin   [[lindex $second 0] findITerm A]
  set shared_net [$head_pin getNet]
  $head_pin disconnect

  set choice ""
  foreach cell $merge_drives {
    replace_cell [get_cells [$last getName]] $cell
    estimate_parasitics -placement
    set first_after  [merge_mean $first_sinks]
    set second_after [merge_mean $second_sinks]
    if {abs($first_after - $first_before) <= $merge_tolerance \
          && abs($second_after - $second_before) <= $merge_tolerance} {
      set choice $cell
      break
    }
  }
  if {$choice eq ""} {
    replace_cell [get_cells [$last getName]] $master
    $head_pin connect $shared_net
    merge_move $moved $other_net
    estimate_parasitics -placement
    lappend undone [[lindex $second 0] getName]
    continue
  }
  foreach inst $second {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  estimate_parasitics -placement
  incr merged
  incr removed [llength $second]
}
puts [format "delay chains: %d of %d pairs of sibling chains merged, %d buffers removed" \
  $merged [llength $merge_pairs] $removed]
if {[llength $undone] > 0} {
  puts "delay chains: left apart, beyond the tolerance: [lrange $undone 0 9]"
}

# ----------------------------------------------------------------------------
# Links sized down
# ----------------------------------------------------------------------------

# A link drives the next buffer of its chain, a load of 2 to 3 fF, on which
# drive 1 is as fast as drive 2 and takes 40% less internal energy (kit
# Liberty, typical corner). A link more than size_reach from its load takes
# drive 2 at the least, for the clock slew. Each link is tried alone, head
# first, and keeps the smaller drive while the chain's sinks stay within the
# tolerance of their first mean arrival. Chains that a gate feeds were sized
# when the gate moved ahead of them (gate_first.tcl).
set size_reach 30.0
set size_order {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set sized        0
set sized_chains 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [merge_input_loads $net] {
    set head [$iterm getInst]
    if {![merge_is_buffer $head] || [string match clkbuf_sram_* [$head getName]]} {
      continue
    }
    set chain [merge_chain $head]
    if {[llength $chain] < 2 || ($driver ne "NULL" && [merge_is_buffer [$driver getInst]] \
          && [llength [merge_input_loads $net]] == 1)} {
      continue
    }
    set sinks  [merge_sinks [[[lindex $chain end] findITerm X] getNet]]
    set before [merge_mean $sinks]
    if {$before eq ""} {
      continue
    }
    set count 0
    foreach link [lrange $chain 0 end-1] next [lrange $chain 1 end] {
      set master [[$link getMaster] getName]
      set floor  [expr {[merge_distance $link $next] <= $size_reach ? 0 : 1}]
      foreach cell [lrange $size_order $floor [expr {[lsearch -exact $size_order $master] - 1}]] {
        replace_cell [get_cells [$link getName]] $cell
        estimate_parasitics -placement
        set after [merge_mean $sinks]
        if {$after ne "" && abs($after - $before) <= $merge_tolerance} {
          set master $cell
          incr count
          break
        }
      }
      if {[[$link getMaster] getName] ne $master} {
        replace_cell [get_cells [$link getName]] $master
        estimate_parasitics -placement
      }
    }
    if {$count > 0} {
      incr sized_chains
      incr sized $count
    }
  }
}
puts [format "delay chains: %d links of %d chains sized down" $sized $sized_chains]
