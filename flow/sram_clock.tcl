# ----------------------------------------------------------------------------
# sram_clock.tcl   early SRAM clock branches below the unit gates
# ----------------------------------------------------------------------------

# Sourced by cts.tcl after the balancing stage. The unit gates of the FFT
# buffers and the accumulator banks move onto the input net of the tree's
# central buffer, beside it and one level nearer the root, with their
# subtree root buffers beside them, and the flops below each get their lost depth back from a
# chain of buffers ahead of their old first level. The twiddle gate keeps its
# place, since its depth would cost a chain of four (spec 5.4.1). Below each
# gate a second root feeds a buffer at each SRAM's clock pins.

set sram_gates {u_core.u_cg_bufs.u_cell u_core.u_cg_accs.u_cell u_core.u_cg_twiddle.u_cell}
set sram_moved {u_core.u_cg_bufs.u_cell u_core.u_cg_accs.u_cell}
set sram_chain_limit 4

set_propagated_clock [all_clocks]

proc sram_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc sram_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc sram_new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [sram_master $master] $name]
  sram_place $inst $x $y
  return $inst
}

proc sram_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Clock pins of the SRAMs and flops below a net, through tree buffers
proc sram_sinks_below {net} {
  set srams {}
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [input_loads $current] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_tree_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*gcp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match RM_IHPSG13_* $master]} {
        lappend srams $iterm
      } else {
        lappend flops [db_pin $iterm]
      }
    }
  }
  return [list $srams $flops]
}

proc sram_flop_median {} {
  set values {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set value [rise_arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A buffer at each SRAM's clock pins. Two clock pins of 3.8 fF and a few
# microns of wire are a load for drive 2.
proc sram_macro_buffers {macros net} {
  foreach macro $macros {
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set base   [string map {. _} [$macro getName]]
    set buffer [sram_new_buffer clkbuf_sram_$base sg13g2_buf_2 $x $y]
    set out    [sram_new_net clknet_sram_$base]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    [$macro findITerm A_CLK] connect $out
    [$macro findITerm A_BIST_CLK] connect $out
  }
}

proc sram_offsets {name macros} {
  estimate_parasitics -placement
  set median [sram_flop_median]
  set lines {}
  foreach macro $macros {
    set arrival [rise_arrival [get_pins [$macro getName]/A_CLK]]
    lappend lines [format "%-32s %-34s %6.3f %6.3f %6.3f" $name [$macro getName] $arrival $median \
                     [expr {$median - $arrival}]]
  }
  return $lines
}

# Tree buffers left without loads go, up the tree
proc sram_prune {net} {
  while {$net ne "NULL" && [llength [input_loads $net]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return
    }
    set inst  [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# ----------------------------------------------------------------------------
# Net of the central buffer
# ----------------------------------------------------------------------------

# The central buffer is the lowest tree buffer that the moved gates hang
# below. The gates join its input net beside it, so that they see their
# clock at the central buffer's level with no cell of their own above them.
set gate_insts {}
set chains {}
foreach name $sram_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no unit gate $name"
  }
  lappend gate_insts $inst
  if {[lsearch -exact $sram_moved $name] < 0} {
    continue
  }
  set chain {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend chains [lreverse $chain]
}
set central ""
for {set level 0} {1} {incr level} {
  set here [lindex $chains 0 $level]
  if {$here eq ""} {
    break
  }
  set shared 1
  foreach chain $chains {
    if {[lindex $chain $level] ne $here} {
      set shared 0
    }
  }
  if {!$shared} {
    break
  }
  set central $here
}
if {$central eq ""} {
  error "the moved unit gates share no tree buffer"
}
set central_net [[$central findITerm A] getNet]
if {[llength [input_loads $central_net]] + [llength $sram_moved] > $balance_loads} {
  error "no room for the moved gates on [$central_net getName]"
}
lassign [centre $central] central_x central_y

# ----------------------------------------------------------------------------
# Branches of each gate
# ----------------------------------------------------------------------------

set summary {}
foreach inst $gate_insts {
  set name [$inst getName]
  set gate_net [[$inst findITerm GCLK] getNet]
  set roots [input_loads $gate_net]
  if {[llength $roots] != 1 || ![is_tree_buffer [[lindex $roots 0] getInst]]} {
    error "$name does not drive a single root buffer"
  }
  set root     [[lindex $roots 0] getInst]
  set root_net [[$root findITerm X] getNet]
  lassign [sram_sinks_below $gate_net] sram_pins flop_pins
  if {[llength $sram_pins] == 0} {
    error "$name clocks no SRAM"
  }

  # SRAM pins off the flops' tree
  set macros {}
  foreach iterm $sram_pins {
    set from [$iterm getNet]
    $iterm disconnect
    sram_prune $from
    lappend macros [$iterm getInst]
  }
  set macros [lsort -unique $macros]

  # A gate that stays keeps its place and depth, and its SRAMs branch off
  # beside it
  set label [string map {. _} $name]
  if {[lsearch -exact $sram_moved $name] < 0} {
    lassign [centre $inst] gate_x gate_y
    set sram_root [sram_new_buffer clkbuf_sram_root_$label sg13g2_buf_8 $gate_x $gate_y]
    set sram_net  [sram_new_net clknet_sram_root_$label]
    [$sram_root findITerm A] connect $gate_net
    [$sram_root findITerm X] connect $sram_net
    sram_macro_buffers $macros $sram_net
    lappend summary $name $macros
    puts [format "sram clock: %s stays, %d SRAMs, %d flops" $name [llength $macros] [llength $flop_pins]]
    continue
  }

  # Gate and root beside the central buffer. The builder's drive-16 root
  # cell comes from its root option; the root now drives the wire to the
  # chain, 40 to 80 fF in the first routed trials, a load for drive 4, and
  # so does the chain's tail (spec 5.4.1).
  set first_level [input_loads $root_net]
  lassign [centre $root] old_root_x old_root_y
  set clock [$inst findITerm CLK]
  set from  [$clock getNet]
  $clock disconnect
  $clock connect $central_net
  sram_prune $from
  sram_place $inst $central_x $central_y
  sram_place $root $central_x $central_y
  replace_cell [get_cells [$root getName]] sg13g2_buf_4

  # SRAM root beside the gate
  set sram_root [sram_new_buffer clkbuf_sram_root_$label sg13g2_buf_8 $central_x $central_y]
  set sram_net  [sram_new_net clknet_sram_root_$label]
  [$sram_root findITerm A] connect $gate_net
  [$sram_root findITerm X] connect $sram_net
  sram_macro_buffers $macros $sram_net

  # Chain buffers ahead of the old first level until the gate's flops reach
  # the median; a last buffer that overshoots by more than it gained goes.
  # The chain's tail drives the old first level, a few buffers near the old
  # root. Each stage ahead of the tail drives one buffer, a load for drive 2.
  set chain {}
  set tail_net ""
  set last_error ""
  for {set length 0} {$length <= $sram_chain_limit} {incr length} {
    if {$length == 1} {
      set tail_net [sram_new_net clknet_sram_chain_$label]
      foreach iterm $first_level {
        $iterm disconnect
        $iterm connect $tail_net
      }
      set buffer [sram_new_buffer clkbuf_sram_chain_1_$label sg13g2_buf_4 $old_root_x $old_root_y]
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm X] connect $tail_net
      set chain [list $buffer]
    } elseif {$length > 1} {
      set between [sram_new_net clknet_sram_link_${length}_$label]
      set head    [lindex $chain 0]
      set buffer  [sram_new_buffer clkbuf_sram_chain_${length}_$label sg13g2_buf_2 $old_root_x $old_root_y]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $between
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm X] connect $between
      set chain [linsert $chain 0 $buffer]
    }
    estimate_parasitics -placement
    set median [sram_flop_median]
    set bank   [mean_arrival $flop_pins]
    set error  [expr {$bank - $median}]
    puts [format "sram clock: %s chain of %d, flops %.3f ns against median %.3f ns" $name $length $bank $median]
    if {$error > -0.05} {
      break
    }
    set last_error $error
  }
  if {[llength $chain] > 0 && $last_error ne "" && abs($last_error) < abs($error)} {
    set head [lindex $chain 0]
    set chain [lrange $chain 1 end]
    set out [[$head findITerm X] getNet]
    if {[llength $chain] == 0} {
      foreach iterm $first_level {
        $iterm disconnect
        $iterm connect $root_net
      }
    } else {
      [[lindex $chain 0] findITerm A] disconnect
      [[lindex $chain 0] findITerm A] connect $root_net
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $out
    puts [format "sram clock: %s chain back to %d" $name [llength $chain]]
  }

  lappend summary $name $macros
  puts [format "sram clock: %s moved up to the central buffer's net, %d SRAMs, %d flops, chain of %d" \
          $name [llength $macros] [llength $flop_pins] [llength $chain]]
}

puts "sram clock: gate                             SRAM                               pin   median offset (slow, placement)"
foreach {name macros} $summary {
  foreach line [sram_offsets $name $macros] {
    puts "sram clock: $line"
  }
}

# ----------------------------------------------------------------------------
# Aim at the schedule
# ----------------------------------------------------------------------------

# Called by cts.tcl once the gates have moved ahead of their chains, which
# can put a chain between a gate and its SRAM root. Each gate's SRAM root
# takes the tap below the gate and the drive whose worst pin lies nearest
# its scheduled offset at the slow corner (flow/sram_schedule.tcl), and then
# each macro's buffer the drive that brings its own pin nearest. A tap is
# the gate's own output or a net below it, down to the first net with more
# than two loads, never a net above the gate.
source flow/sram_schedule.tcl
set sram_root_drives  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_macro_drives {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Load in farads per unit of drive at 0.2 ns of slew, slow corner: the
# drive-2 buffer reaches it at 59 fF with a 0.1 ns input slew
set sram_slew_load 29.5e-15

# The routed offsets came 0.02 to 0.05 ns below this estimate, and the far
# pins of the FFT buffers sit near the low edge of their fast window, where
# wire delay scales less than the cells do. The aim is therefore 0.05 ns
# above the scheduled offset, which puts the routed pins near the middle of
# both corners' windows.
set sram_aim_lead 0.05

proc sram_errors {macros} {
  global sram_offset sram_aim_lead
  estimate_parasitics -placement
  set median [sram_flop_median]
  set errors {}
  foreach macro $macros {
    set arrival [rise_arrival [get_pins [$macro getName]/A_CLK]]
    set target  [expr {$sram_offset([[$macro getMaster] getName],slow) + $sram_aim_lead}]
    lappend errors [expr {$median - $arrival - $target}]
  }
  return $errors
}

proc sram_worst {errors} {
  set worst 0.0
  foreach error $errors {
    set worst [expr {max($worst, abs($error))}]
  }
  return $worst
}

proc sram_aim {} {
  global summary sram_root_drives sram_macro_drives sram_slew_load
  set block [ord::get_db_block]
  foreach {name macros} $summary {
    set label [string map {. _} $name]
    set root  [$block findInst clkbuf_sram_root_$label]
    set gate  [$block findInst $name]
    set root_pin [$root findITerm A]

    # Taps below the gate
    set taps {}
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
      lappend taps $net
      set next {}
      foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {$inst ne $root && [is_tree_buffer $inst]} {
          lappend next $inst
        }
      }
      if {[llength $next] != 1 || [llength [input_loads $net]] > 2} {
        break
      }
      set net [[[lindex $next 0] findITerm X] getNet]
    }

    # The root drives 0.3 to 1.5 mm of wire to its macros. On drive 8 and
    # 360 fF the far pins came 0.04 ns later after routing than the
    # estimate showed, so a root takes at least the drive that holds the
    # slew aim of 0.2 ns on its net.
    set load   [[sta::find_net [[[$root findITerm X] getNet] getName]] capacitance [sta::find_corner slow] max]
    set drives {}
    foreach cell $sram_root_drives {
      if {[lindex [split $cell _] end] * $sram_slew_load >= $load} {
        lappend drives $cell
      }
    }
    if {[llength $drives] == 0} {
      set drives [lrange $sram_root_drives end end]
    }

    set before [sram_worst [sram_errors $macros]]
    set best ""
    foreach tap $taps {
      $root_pin disconnect
      $root_pin connect $tap
      foreach cell $drives {
        replace_cell [get_cells [$root getName]] $cell
        set worst [sram_worst [sram_errors $macros]]
        if {$best eq "" || $worst < [lindex $best 0]} {
          set best [list $worst $tap $cell]
        }
      }
    }
    lassign $best worst tap cell
    $root_pin disconnect
    $root_pin connect $tap
    replace_cell [get_cells [$root getName]] $cell

    foreach macro $macros {
      set buffer [$block findInst clkbuf_sram_[string map {. _} [$macro getName]]]
      set index  [lsearch -exact $macros $macro]
      set choice ""
      foreach drive $sram_macro_drives {
        replace_cell [get_cells [$buffer getName]] $drive
        set error [lindex [sram_errors $macros] $index]
        if {$choice eq "" || abs($error) < abs([lindex $choice 0])} {
          set choice [list $error $drive]
        }
      }
      replace_cell [get_cells [$buffer getName]] [lindex $choice 1]
    }
    set errors [sram_errors $macros]
    puts [format "sram aim: %s root %s on %s, worst pin %.3f ns off its offset (%.3f before)" $name $cell \
            [$tap getName] [sram_worst $errors] $before]
  }

  puts "sram aim: gate                             SRAM                               pin   median offset (slow, placement)"
  foreach {name macros} $summary {
    foreach line [sram_offsets $name $macros] {
      puts "sram aim: $line"
    }
  }
}
