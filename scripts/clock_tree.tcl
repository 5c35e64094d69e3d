# ----------------------------------------------------------------------------
# clock_tree.tcl   clock tree cells, delays, wiring and power
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set loads    {full partial idle}
set failed   0

proc fail {message} {
  puts "FAIL  clock_tree  $message"
  exit 1
}

# Skew bounds in ns, from the clock tree section of doc/spec.rst
array set skew_bound {
  clk      0.35
  hclk     0.35
  smp_clk  0.50
  scan_clk 0.50
}

# The kit's fanout limit for a clock net
set max_loads 8

# Tree cells and the input pin that carries the clock
set tree_kinds {
  sg13g2_buf_*     buffer    A
  sg13g2_dlygate*  buffer    A
  sg13g2_inv_*     inverter  A
  sg13g2_slgcp_*   gate      CLK
  sg13g2_lgcp_*    gate      CLK
  sg13g2_mux2_*    mux       {A0 A1}
}

if {![info exists ::env(TREE_DEF)] || ![file readable $::env(TREE_DEF)]} {
  fail "no readable layout in TREE_DEF"
}
if {![info exists ::env(TREE_REPORT)] || $::env(TREE_REPORT) eq ""} {
  fail "no report file in TREE_REPORT"
}

# The fast corner takes its own parasitics where TREE_SPEF_FAST names them,
# else those of TREE_SPEF unscaled
set spef(slow) [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set spef(fast) [expr {[info exists ::env(TREE_SPEF_FAST)] ? $::env(TREE_SPEF_FAST) : ""}]
foreach {corner variable} {slow TREE_SPEF fast TREE_SPEF_FAST} {
  if {$spef($corner) ne "" && ![file readable $spef($corner)]} {
    fail "no readable parasitics $spef($corner) in $variable"
  }
}
if {$spef(fast) ne "" && $spef(slow) eq ""} {
  fail "parasitics in TREE_SPEF_FAST need those of the slow corner in TREE_SPEF"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set schedule $root/flow/sram_schedule.tcl
if {[info exists ::env(TREE_SCHEDULE)] && $::env(TREE_SCHEDULE) ne ""} {
  set schedule $::env(TREE_SCHEDULE)
}
if {![file readable $schedule]} {
  fail "no readable SRAM clock schedule $schedule"
}

set power_dir ""
if {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER) ne ""} {
  set power_dir $::env(TREE_POWER)
  foreach load $loads {
    if {![file readable $power_dir/$load.instances.txt]} {
      fail "no readable $power_dir/$load.instances.txt, which power-report writes"
    }
  }
}

# ---- Views -----------------------------------------------------------------

set corners {slow fast}
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
  lappend libraries(slow) $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend libraries(fast) $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty $library
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

if {[catch {read_def $::env(TREE_DEF)} message]} {
  fail "cannot read $::env(TREE_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no design in $::env(TREE_DEF)"
}

# ---- SRAM clock schedule ---------------------------------------------------

# The schedule is evaluated in a safe interpreter, so that it can set its
# arrays and do nothing else
set handle [open $schedule]
set text [read $handle]
close $handle
set reader [interp create -safe]
if {[catch {$reader eval $text} message]} {
  fail "cannot read the SRAM clock schedule $schedule: $message"
}

proc scheduled {reader name} {
  if {![$reader eval [list info exists $name]]} {
    return ""
  }
  set value [$reader eval [list set $name]]
  if {![string is double -strict $value]} {
    fail "$name is $value in the SRAM clock schedule, not a time in ns"
  }
  return $value
}

foreach corner $corners {
  set tolerance($corner) [scheduled $reader sram_tolerance($corner)]
  if {$tolerance($corner) eq "" || $tolerance($corner) < 0} {
    fail "the SRAM clock schedule $schedule has no tolerance at the $corner corner"
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ni $macros} {
    fail "macro [$inst getName] is a $master, which has no views here"
  }
  lappend srams [list [$inst getName] $master]
  foreach corner $corners {
    if {[info exists target($master,$corner)]} {
      continue
    }
    set target($master,$corner) [scheduled $reader sram_offset($master,$corner)]
    if {$target($master,$corner) eq ""} {
      fail "the SRAM clock schedule $schedule has no $corner offset for $master"
    }
  }
}
interp delete $reader
if {[llength $srams] == 0} {
  fail "no SRAM in $::env(TREE_DEF)"
}
set srams [lsort -index 0 $srams]

# The mode's constraints: func by default, shift where TREE_MODE says so
set mode [expr {[info exists ::env(TREE_MODE)] && $::env(TREE_MODE) ne "" ? $::env(TREE_MODE) : "func"}]
if {$mode ni {func shift}} {
  fail "no mode $mode"
}
read_sdc constraints/$mode.sdc

# ---- Layout state ----------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ---- Walk of each tree -----------------------------------------------------

foreach pin [all_registers -clock_pins] {
  set register_pin([get_full_name $pin]) 1
}

proc tree_kind {master pin} {
  foreach {pattern kind inputs} $::tree_kinds {
    if {[string match $pattern $master]} {
      return [expr {$pin in $inputs ? $kind : ""}]
    }
  }
  return ""
}

# The walk starts behind the input pad, which is not counted as a level. A
# cell's level is the number of tree cells above it, and a net's level is
# that of the cells it feeds.
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
foreach clock $clocks {
  if {![info exists skew_bound($clock)]} {
    fail "no skew bound for clock $clock"
  }
  set source [get_property [get_clocks $clock] sources]
  if {[llength $source] != 1 || [get_ports -quiet [get_full_name $source]] eq ""} {
    fail "clock $clock has no single port as its source"
  }
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the $clock port"
  }

  set roots {}
  set pads($clock) {}
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
      continue
    }
    foreach term [$pad getITerms] {
      if {[$term getIoType] eq "OUTPUT" && [$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set pad_pin [get_pins [$pad getName]/[[$term getMTerm] getName]]
        lappend roots [get_nets -of_objects $pad_pin]
        lappend pad_pins($clock) $pad_pin
        lappend pads($clock) [$pad getName]
      }
    }
  }
  if {[llength $roots] == 0} {
    lappend roots [get_nets [get_full_name $source]]
  }

  set tree($clock) {}
  set nets($clock) {}
  set sinks($clock) {}
  set others($clock) {}
  set reached($clock) 0
  set queue [lmap root $roots {list $root 0 "" 0 "" 0 pad ""}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level gate inverted bank hops driver mux
    set net_name [get_full_name $net]
    if {[info exists net_level($net_name)]} {
      fail "clock net $net_name is reached twice"
    }
    set net_level($net_name) $level
    set fanout [llength [get_ports -quiet -of_objects $net]]
    set leaf 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        continue
      }
      incr fanout
      set name [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]

      # The timer lists only A_CLK of a macro among the register clock pins,
      # but A_BIST_CLK hangs on the same leaf net, so every macro pin on the
      # tree is taken as a sink
      set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
      if {[info exists register_pin($name)] || $macro} {
        set leaf 1
        lappend sinks($clock) [list $pin $level $gate $inverted [expr {$macro ? "macro" : "flop"}] \
          $bank $hops $driver $mux]
        if {[info exists register_pin($name)]} {
          incr reached($clock)
        }
        if {!$macro} {
          incr net_flops($net_name)
        }
        continue
      }

      set kind [tree_kind $master [get_property $pin lib_pin_name]]
      if {$kind eq ""} {
        lappend others($clock) "$name ($master)"
        continue
      }
      if {$kind eq "gate"} {
        set kind [expr {[string match u_core.u_cg_* $cell_name] ? "unit" : "inferred"}]
      }
      lappend tree($clock) [list $cell_name $master $kind $level]
      set below $gate
      if {$kind eq "unit"} {
        set below [regsub {\.[^.]*$} $cell_name ""]
        set unit_pin($below) $pin
        set unit_level($below) $level
        set unit_clock($below) $clock
        set unit_inverted($below) $inverted
      }
      if {$kind eq "inferred"} {
        set inferred_pin($cell_name) $pin
        set inferred_level($cell_name) $level
        set inferred_clock($cell_name) $clock
        set inferred_inverted($cell_name) $inverted
        incr net_inferred($net_name)
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $output] != 1} {
        fail "tree cell $cell_name has [llength $output] outputs"
      }
      set next [get_nets -quiet -of_objects $output]
      if {$next ne ""} {
        lappend queue [list $next [expr {$level + 1}] $below [expr {$inverted ^ ($kind eq "inverter")}] \
          [expr {$kind eq "inferred" ? $cell_name : $bank}] [expr {$kind eq "inferred" ? 0 : $hops + 1}] $kind \
          [expr {$kind eq "mux" ? $cell_name : $mux}]]
      }
    }
    lappend nets($clock) [list $net $net_name $level $fanout $leaf]
  }
  if {$reached($clock) == 0} {
    fail "clock $clock reaches no register"
  }
}

# ---- Wire length -----------------------------------------------------------

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Lengths are read before extraction, which reorders the wires. The router
# prints each net's length as a message, which stops after 1,000 nets, so the
# lengths are read from its file instead.
set microns [expr {double([[[$block getDb] getTech] getDbUnitsPerMicron])}]
if {$routed} {
  set names {}
  foreach clock $clocks {
    foreach entry $nets($clock) {
      lassign $entry net name
      if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
        fail "clock net $name has no route"
      }
      lappend names $name
    }
  }
  set lengths_file [file rootname $::env(TREE_REPORT)].lengths.csv
  file delete $lengths_file
  utl::redirectStringBegin
  report_wire_length -net $names -detailed_route -file $lengths_file
  utl::redirectStringEnd
  if {![file readable $lengths_file]} {
    fail "the router wrote no wire lengths"
  }
  set channel [open $lengths_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
      set routed_length($name) $length
    }
  }
  close $channel
  file delete $lengths_file
}
foreach clock $clocks {
  foreach entry $nets($clock) {
    lassign $entry net name
    if {$routed} {
      if {![info exists routed_length($name)]} {
        fail "no routed length of $name"
      }
      set length $routed_length($name)
    } else {
      set length [expr {[half_perimeter [sta::sta_to_db_net $net]] / $microns}]
    }
    set wire_length($name) $length
  }
}

# ---- Parasitics ------------------------------------------------------------

# Extraction uses the kit's nominal rules. Each corner reads a copy with its
# capacitance unit scaled, by 1.12 at the slow corner and 0.88 at the fast
# one, as sign-off extracts them.
array set cap_scale {slow 1.12 fast 0.88}

proc scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set found 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
      break
    }
    puts $output $line
  }
  if {$found} {
    fcopy $input $output
  }
  close $input
  close $output
  if {!$found} {
    fail "no capacitance unit in the extracted $source"
  }
}

foreach corner $corners {
  set scene_spef($corner) {}
}
if {$spef(slow) ne ""} {
  read_spef -name slow $spef(slow)
  set scene_spef(slow) {-spef slow}
  set parasitics(slow) "from $spef(slow)"
  if {$spef(fast) ne ""} {
    read_spef -name fast $spef(fast)
    set scene_spef(fast) {-spef fast}
    set parasitics(fast) "from $spef(fast)"
  } else {
    set scene_spef(fast) {-spef slow}
    set parasitics(fast) "from $spef(slow), the slow corner's set, not scaled"
  }
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted [file rootname $::env(TREE_REPORT)].spef
  write_spef $extracted
  foreach corner $corners {
    scaled_spef $extracted $extracted.$corner $cap_scale($corner)
    read_spef -name $corner $extracted.$corner
    file delete $extracted.$corner
    set scene_spef($corner) [list -spef $corner]
    set parasitics($corner) "extracted, capacitance scaled by $cap_scale($corner)"
  }
  file delete $extracted
} else {
  foreach corner $corners {
    set parasitics($corner) "estimated from placement, the same wire RC at both corners"
  }
}

# The wire RC for placement estimates is kept per scene, so it is set once
# the scenes exist
foreach corner $corners {
  define_scene $corner -liberty $libraries($corner) {*}$scene_spef($corner)
}
source $platform/setRC.tcl

# Placement estimates skip the nets of ideal clocks, so the clocks are
# propagated first
set_propagated_clock [all_clocks]
if {$spef(slow) eq "" && !$routed} {
  estimate_parasitics -placement
}
foreach corner $corners {
  set command report_parasitic_annotation
  if {$scene_spef($corner) ne ""} {
    lappend command -name [lindex $scene_spef($corner) 1]
  }
  sta::with_output_to_variable annotation $command
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    fail "no count of unannotated drivers in: [string trim $annotation]"
  }
  append parasitics($corner) " ($unannotated drivers of the design unannotated)"
}

set scene [sta::find_scene slow]
set bare {}
foreach clock $clocks {
  foreach entry $nets($clock) {
    lassign $entry net name level fanout
    set wire_cap($name) [expr {[$net wire_capacitance $scene max] * 1e12}]
    set total_cap($name) [expr {[$net capacitance $scene max] * 1e12}]
    if {$wire_cap($name) <= 0.0 && $fanout > 0} {
      lappend bare $name
    }
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock nets have no wire parasitics, [lindex $bare 0] the first"
}

# Every register that the timer clocks must have been reached through the
# tree cells, else the walk missed a kind of cell
foreach clock $clocks {
  set timed($clock) 0
}
foreach pin [all_registers -clock_pins] {
  foreach arriving [get_property $pin clocks] {
    incr timed([get_full_name $arriving])
  }
}
foreach clock $clocks {
  if {$timed($clock) != $reached($clock)} {
    fail "$clock clocks $timed($clock) register pins but the walk of its tree reached $reached($clock)"
  }
}

# ---- Insertion delay -------------------------------------------------------

# The timer gives a pin's arrival as the worst over all corners. The
# arrival at one corner is the worst of the paths whose tag names that
# corner's scene, and the worst of those must be the timer's own figure,
# within path_tolerance ns. The timer's figure for a pin and its own paths'
# figures can differ by tens of femtoseconds: in run 038 the falling path
# into an inferred gate's GATE pin in shift mode read 0.04 ps below the
# pin's slack. A path that the reading missed differs by far more.
set path_tolerance 1e-4
proc corner_arrival {pin edge corner} {
  set name [get_full_name $pin],$edge
  if {![info exists ::arrivals($name)]} {
    set worst [get_property $pin arrival_max_$edge]
    set ::arrivals($name) {}
    if {[string is double -strict $worst] && abs($worst) < 1e6} {
      set vertex [lindex [sta::Pin_vertices $pin] 0]
      set paths [sta::Vertex_path_iterator $vertex $edge max]
      array unset found
      while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        if {![regexp {^[0-9]+ (\S+) } [sta::Path_tag $path] -> scene] || $scene ni $::corners} {
          fail "no corner in the tag [sta::Path_tag $path] at [get_full_name $pin]"
        }
        set arrival [expr {[sta::Path_arrival $path] * 1e9}]
        if {![info exists found($scene)] || $arrival > $found($scene)} {
          set found($scene) $arrival
        }
      }
      sta::VertexPathIterator_finish $paths
      set values [lmap {scene arrival} [array get found] {set arrival}]
      if {[llength $values] == 0 || abs([tcl::mathfunc::max {*}$values] - $worst) > $::path_tolerance} {
        fail "the arrivals at [get_full_name $pin] by corner ([array get found]) miss the timer's $worst ns"
      }
      set ::arrivals($name) [array get found]
    }
  }
  set by_corner [dict create {*}$::arrivals($name)]
  return [expr {[dict exists $by_corner $corner] ? [dict get $by_corner $corner] : ""}]
}

# The late arrival of the edge that rises at the pin, less the time of the
# source edge, derates included. Pins behind an odd number of inverters take
# the falling source edge.
proc insertion {pin inverted period {corner slow}} {
  set arrival [corner_arrival $pin rise $corner]
  if {$arrival eq ""} {
    fail "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return [expr {$arrival - ($inverted ? $period / 2.0 : 0.0)}]
}

foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach corner $corners {
    foreach sink $sinks($clock) {
      lassign $sink pin level gate inverted kind
      set edge [expr {$inverted ? "fall" : "rise"}]
      set delay [insertion $pin $inverted $period $corner]
      lappend delays($corner,$clock,$kind,$edge) $delay
      lappend delays($corner,$clock,register,$edge) $delay
      if {$gate ne "" && $kind eq "flop" && $corner eq "slow"} {
        lappend behind($gate,$edge) $delay
      }
    }
    if {[info exists pad_pins($clock)]} {
      foreach pin $pad_pins($clock) {
        lappend delays($corner,$clock,pad,rise) [insertion $pin 0 $period $corner]
        set fall [corner_arrival $pin fall $corner]
        if {$fall ne ""} {
          lappend delays($corner,$clock,pad,fall) [expr {$fall - $period / 2.0}]
        }
      }
    }
    foreach unit [array names unit_clock] {
      if {$unit_clock($unit) eq $clock} {
        set delay [insertion $unit_pin($unit) $unit_inverted($unit) $period $corner]
        lappend delays($corner,$clock,gate,[expr {$unit_inverted($unit) ? "fall" : "rise"}]) $delay
        if {$corner eq "slow"} {
          set unit_delay($unit) $delay
        }
      }
    }
  }
}

proc spread {key} {
  if {![info exists ::delays($key)] && ![info exists ::behind($key)]} {
    return [list 0 - - -]
  }
  set values [expr {[info exists ::delays($key)] ? $::delays($key) : $::behind($key)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

# ---- Insertion by sink group -----------------------------------------------

# A flop below an inferred gate is in a bare bank when the gate drives its
# net, and in a bank with a buffer when buffers lie between them. The tree
# builder may have put leaf buffers below a bank's own buffer.
set sink_groups {
  ungated   "flops, ungated clusters"
  bare      "flops, bare banks"
  buffered  "flops, banks with a buffer"
  other     "flops, other"
  inferred  "inferred gate CLK pins"
  unit      "unit gate CLK pins"
  macro     "SRAM clock pins"
}

foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach sink $sinks($clock) {
    lassign $sink pin level gate inverted kind bank hops driver
    set edge [expr {$inverted ? "fall" : "rise"}]
    if {$kind eq "macro"} {
      set group macro
    } elseif {$bank eq ""} {
      set group [expr {$driver in {buffer inverter} ? "ungated" : "other"}]
    } elseif {$hops == 0} {
      set group bare
    } elseif {$driver eq "buffer"} {
      set group buffered
    } else {
      set group other
    }
    set delay [insertion $pin $inverted $period]
    lappend grouped($clock,$group,$edge) $delay
    if {$bank ne "" && $kind eq "flop"} {
      lappend bank_delays($bank) $delay
      lappend bank_groups($bank) $group
      if {![info exists bank_buffers($bank)] || $hops > $bank_buffers($bank)} {
        set bank_buffers($bank) $hops
      }
    }
  }
  foreach unit [array names unit_clock] {
    if {$unit_clock($unit) eq $clock} {
      lappend grouped($clock,unit,[expr {$unit_inverted($unit) ? "fall" : "rise"}]) $unit_delay($unit)
    }
  }
  foreach name [array names inferred_clock] {
    if {$inferred_clock($name) eq $clock} {
      set inferred_delay($name) [insertion $inferred_pin($name) $inferred_inverted($name) $period]
      lappend grouped($clock,inferred,[expr {$inferred_inverted($name) ? "fall" : "rise"}]) $inferred_delay($name)
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# ---- Inferred gates --------------------------------------------------------

# Setup slack at one corner, read from the paths as corner_arrival does,
# with the same tolerance. An unconstrained pin has none.
proc corner_slack {pin corner} {
  set worst [get_property $pin slack_max]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    return ""
  }
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  array unset found
  foreach edge {rise fall} {
    set paths [sta::Vertex_path_iterator $vertex $edge max]
    while {[sta::VertexPathIterator_has_next $paths]} {
      set path [sta::VertexPathIterator_next $paths]
      if {![regexp {^[0-9]+ (\S+) } [sta::Path_tag $path] -> scene] || $scene ni $::corners} {
        fail "no corner in the tag [sta::Path_tag $path] at [get_full_name $pin]"
      }
      set slack [expr {[sta::Path_slack $path] * 1e9}]
      if {abs($slack) < 1e6 && (![info exists found($scene)] || $slack < $found($scene))} {
        set found($scene) $slack
      }
    }
    sta::VertexPathIterator_finish $paths
  }
  set values [lmap {scene slack} [array get found] {set slack}]
  if {[llength $values] == 0 || abs([tcl::mathfunc::min {*}$values] - $worst) > $::path_tolerance} {
    fail "the slacks at [get_full_name $pin] by corner ([array get found]) miss the timer's $worst ns"
  }
  return [expr {[info exists found($corner)] ? $found($corner) : ""}]
}

# Setup slack at each inferred gate's enable, in the mode timed, and the delay from
# its CLK pin to the latest flop of its bank
set gate_margin 0.1
foreach name [array names inferred_clock] {
  set cell [get_cells -of_objects $inferred_pin($name)]
  set enable ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "GATE"} {
      set enable $pin
    }
  }
  if {$enable eq ""} {
    fail "inferred gate $name has no GATE pin"
  }
  if {![info exists bank_delays($name)]} {
    fail "inferred gate $name clocks no flop"
  }
  set enable_slack($name) [corner_slack $enable slow]
  set bank_delay($name) [expr {[tcl::mathfunc::max {*}$bank_delays($name)] - $inferred_delay($name)}]
  set groups [lsort -unique $bank_groups($name)]
  set bank_kind($name) [expr {$groups eq "bare" ? "bare" : $groups eq "buffered" ? "buffer" : "mixed"}]
}

# ---- SRAM clock offsets ----------------------------------------------------

# The SRAM clock pins are timed against the flops of clk's tree, which scan_clk
# reaches through clk's test clock mux in shift mode
set reference [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
set reference_mux u_clk_mux
set reference_flops_label [expr {$mode eq "shift" ? "flops that $reference reaches through $reference_mux" :
  "flops of $reference"}]
if {![info exists sinks($reference)]} {
  fail "no clock $reference in $mode mode"
}
set period [get_property [get_clocks $reference] period]
foreach corner $corners {
  set values {}
  foreach sink $sinks($reference) {
    lassign $sink pin level gate inverted kind bank hops driver mux
    if {$kind eq "flop" && ($mode ne "shift" || [string match $reference_mux.* $mux])} {
      lappend values [insertion $pin $inverted $period $corner]
    }
  }
  if {[llength $values] == 0} {
    fail "no flop of $reference comes through $reference_mux"
  }
  set reference_flops [llength $values]
  set reference_median($corner) [median $values]
}

foreach sink $sinks($reference) {
  lassign $sink pin level gate inverted kind
  if {$kind eq "macro"} {
    set sram_inverted([get_full_name $pin]) $inverted
  }
}

set sram_verdicts {}
foreach corner $corners {
  set sram_rows($corner) {}
  foreach sram $srams {
    lassign $sram instance master
    foreach port {A_CLK A_BIST_CLK} {
      set name $instance/$port
      set row [list $name [regsub {^RM_IHPSG13_1P_(.*)_c2_bm_bist$} $master {\1}] - - \
        [format %.3f $target($master,$corner)] - FAIL]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend sram_verdicts "FAIL  clock_tree  $name is not a pin of the layout"
      } elseif {![info exists sram_inverted($name)]} {
        lappend sram_verdicts "FAIL  clock_tree  $name is not on the tree of $reference"
      } else {
        set arrival [corner_arrival $pin rise $corner]
        if {$arrival eq ""} {
          lappend sram_verdicts "FAIL  clock_tree  $name has no clock arrival at the $corner corner"
        } else {
          set arrival [expr {$arrival - ($sram_inverted($name) ? $period / 2.0 : 0.0)}]
          set offset [expr {$reference_median($corner) - $arrival}]
          set error [expr {$offset - $target($master,$corner)}]
          set verdict [expr {abs($error) <= $tolerance($corner) + 1e-9 ? "pass" : "FAIL"}]
          set row [lreplace $row 2 6 [format %.3f $arrival] [format %.3f $offset] \
            [format %.3f $target($master,$corner)] [format %+.3f $error] $verdict]
          if {$verdict eq "FAIL"} {
            lappend outside($corner) [list $name $offset $target($master,$corner) $error]
          }
        }
      }
      lappend sram_rows($corner) $row
    }
  }
  if {[info exists outside($corner)]} {
    set worst [lindex [lsort -real -decreasing -index 3 [lmap entry $outside($corner) {
      lset entry 3 [expr {abs([lindex $entry 3])}]
    }]] 0]
    lappend sram_verdicts [format "FAIL  clock_tree  %d of %d SRAM clock pins are off their scheduled offset by more\
      than %.2f ns at the %s corner, the worst %s at %.3f ns against %.3f ns" [llength $outside($corner)] \
      [llength $sram_rows($corner)] $tolerance($corner) $corner {*}[lrange $worst 0 2]]
  }
}

# ---- Clock power -----------------------------------------------------------

# The power files escape the brackets in names, so backslashes are dropped
# on both sides
if {$power_dir ne ""} {
  foreach clock $clocks {
    foreach cell $tree($clock) {
      set tree_cell([string map {\\ ""} [lindex $cell 0]]) 1
    }
  }
  set number {[-+]?[0-9.]+(?:e[-+]?[0-9]+)?}
  foreach load $loads {
    set found 0
    set handle [open $power_dir/$load.instances.txt]
    while {[gets $handle line] >= 0} {
      if {![regexp "^\\s*($number)\\s+($number)\\s+$number\\s+$number\\s+(\\S+)\\s*$" $line -> internal switching name]} {
        continue
      }
      set name [string map {\\ ""} $name]
      if {[info exists tree_cell($name)]} {
        set cell_power($load,$name) [expr {($internal + $switching) * 1e3}]
        incr found
      }
    }
    close $handle
    if {$found != [array size tree_cell]} {
      fail "$power_dir/$load.instances.txt lacks [expr {[array size tree_cell] - $found}] of the\
        [array size tree_cell] clock tree cells, so it is not of this layout"
    }
  }
}

# ---- Report ----------------------------------------------------------------

proc add {table key value} {
  upvar 1 $table sums
  if {![info exists sums($key)]} {
    set sums($key) 0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

set report [open $::env(TREE_REPORT) w]
set gates_path "[file rootname $::env(TREE_REPORT)]_gates.txt"
proc emit {handle line} {
  puts $handle $line
  puts $line
}

emit $report "Clock trees of gusty_tof, $mode mode, slow and fast corners"
emit $report ""
emit $report "layout        $::env(TREE_DEF) ([expr {$routed ? "routed" : "placed"}])"
emit $report "slow RC       $parasitics(slow)"
emit $report "fast RC       $parasitics(fast)"
emit $report "SRAM schedule $schedule"
emit $report "wire length   [expr {$routed ? "routed, from the database" : "half-perimeter of the pins of each net"}]"
emit $report "power         [expr {$power_dir eq "" ? "not given" : "from $power_dir"}]"
emit $report "level         tree cells between the clock's input pad and the cell or pin"
emit $report "insertion     late arrival at the pin less the time of the source edge, derates included"
emit $report "skew          over the flop clock pins that one source edge clocks, at each corner"
emit $report "SRAM offset   median insertion at the $reference_flops_label less the insertion at the SRAM pin"
if {!$routed} {
  emit $report ""
  emit $report "ESTIMATE: the layout is not routed, and a clock without a tree is timed over its bare net."
}

set verdicts {}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set title "$clock, period [format %g $period] ns"
  emit $report ""
  emit $report "---- $title [string repeat - [expr {74 - [string length $title]}]]"
  emit $report ""
  if {[llength $pads($clock)] > 0} {
    emit $report "The tree of $clock starts at the input pad [join $pads($clock) ", "], which is not counted as a level."
  } else {
    emit $report "The tree of $clock starts at its port, with no input pad."
  }

  # Cells by master and level
  array unset cells
  set depth 0
  set rows {}
  foreach entry $tree($clock) {
    lassign $entry name master kind level
    set row [expr {$kind in {unit inferred} ? "$master ($kind)" : $master}]
    if {$row ni $rows} {
      lappend rows $row
    }
    foreach key [list $row total $kind] {
      incr cells($key,$level)
      incr cells($key,all)
    }
    set depth [expr {max($depth, $level)}]
  }
  foreach entry $sinks($clock) {
    lassign $entry pin level gate inverted kind
    incr cells($kind,$level)
    incr cells($kind,all)
    set depth [expr {max($depth, $level)}]
  }
  set header [format "%-26s" "master, level"]
  for {set level 0} {$level <= $depth} {incr level} {
    append header [format " %4d" $level]
  }
  emit $report ""
  emit $report "Tree cells by master and level, with the clock pins of flops and macros by the level of the net feeding them."
  emit $report ""
  emit $report [format "%s %6s" $header all]
  set table {}
  foreach row [lsort $rows] {
    lappend table $row $row
  }
  lappend table total total "" "" flop "flop clock pins" macro "macro clock pins"
  foreach {row label} $table {
    if {$row eq ""} {
      emit $report ""
      continue
    }
    set line [format "%-26s" $label]
    for {set level 0} {$level <= $depth} {incr level} {
      append line [format " %4s" [expr {[info exists cells($row,$level)] ? $cells($row,$level) : ""}]]
    }
    emit $report [format "%s %6d" $line [expr {[info exists cells($row,all)] ? $cells($row,all) : 0}]]
  }
  foreach kind {unit inferred} {
    set levels {}
    for {set level 0} {$level <= $depth} {incr level} {
      if {[info exists cells($kind,$level)]} {
        lappend levels $level
      }
    }
    set count [expr {[info exists cells($kind,all)] ? $cells($kind,all) : 0}]
    emit $report [format "%-26s %s" "$kind clock gates" [expr {$count == 0 ? "none" :
      "$count at level [join $levels ", "]"}]]
  }

  # Leaf nets and fanout
  set leaf_loads {}
  set crowded {}
  foreach entry $nets($clock) {
    lassign $entry net name level fanout leaf
    if {$leaf} {
      lappend leaf_loads $fanout
    }
    if {$fanout > $max_loads} {
      lappend crowded [list $name $level $fanout]
    }
  }
  set crowded [lsort -integer -decreasing -index 2 $crowded]
  emit $report ""
  emit $report "Leaf nets feed the clock pins of flops or macros. The kit allows $max_loads loads on a clock net."
  emit $report ""
  emit $report [format "%-10s %10s %8s %8s %8s %10s %10s" clock "leaf nets" "min" "mean" "max" "all nets" "over $max_loads"]
  emit $report [format "%-10s %10d %8d %8.2f %8d %10d %10d" $clock [llength $leaf_loads] \
    [tcl::mathfunc::min {*}$leaf_loads] [expr {double([tcl::mathop::+ {*}$leaf_loads]) / [llength $leaf_loads]}] \
    [tcl::mathfunc::max {*}$leaf_loads] [llength $nets($clock)] [llength $crowded]]
  if {[llength $crowded] > 0} {
    emit $report ""
    emit $report "Clock nets over the limit."
    emit $report ""
    emit $report [format "%-48s %6s %6s" net level loads]
    foreach entry $crowded {
      emit $report [format "%-48s %6d %6d" {*}$entry]
    }
  }
  if {[llength $others($clock)] > 0} {
    emit $report ""
    emit $report "Loads of the tree that are neither tree cells nor clock pins of flops or macros."
    emit $report ""
    foreach name $others($clock) {
      emit $report "  $name"
    }
  }

  # Insertion delay and skew
  foreach corner $corners {
    emit $report ""
    emit $report "Insertion delay and skew at the $corner corner, by the source edge that clocks the pins, with the\
      arrival at the input pad's output for reference."
    emit $report ""
    emit $report [format "%-26s %5s %6s %8s %8s %8s" pins edge count "min ns" "max ns" "skew ns"]
    set edges [expr {[info exists delays($corner,$clock,register,fall)] ? {rise fall} : {rise}}]
    foreach {kind label} {pad "input pad output" flop "flop clock pins" macro "macro clock pins"
                          register "flops and macros" gate "unit gate CLK pins"} {
      foreach edge $edges {
        if {$edge eq "rise" || [info exists delays($corner,$clock,$kind,$edge)]} {
          emit $report [format "%-26s %5s %6s %8s %8s %8s" $label $edge {*}[spread $corner,$clock,$kind,$edge]]
        }
      }
    }
  }

  set units {}
  foreach unit [lsort [array names unit_clock]] {
    if {$unit_clock($unit) eq $clock} {
      lappend units $unit
    }
  }
  if {[llength $units] > 0} {
    emit $report ""
    emit $report "Unit clock gates, with the insertion delay at the CLK pin and to the flops behind each gate."
    emit $report ""
    emit $report [format "%-24s %6s %8s %5s %6s %8s %8s %8s" gate level "CLK ns" edge flops "min ns" "max ns" "skew ns"]
    foreach unit $units {
      foreach edge {rise fall} {
        if {$edge eq "rise" || [info exists behind($unit,$edge)]} {
          emit $report [format "%-24s %6d %8.3f %5s %6s %8s %8s %8s" $unit $unit_level($unit) $unit_delay($unit) \
            $edge {*}[spread $unit,$edge]]
        }
      }
    }
  }

  # Insertion by sink group
  emit $report ""
  emit $report "Insertion delay at the slow corner by group of sinks. Ungated flops hang on the net of a tree\
    buffer with no inferred gate above them."
  emit $report ""
  emit $report [format "%-28s %5s %6s %8s %8s %8s %8s" group edge count "min ns" "mean ns" "max ns" "skew ns"]
  set means {}
  set sink_means {}
  foreach {group label} $sink_groups {
    foreach edge {rise fall} {
      if {![info exists grouped($clock,$group,$edge)]} {
        if {$edge eq "rise" && $group ne "other"} {
          emit $report [format "%-28s %5s %6d %8s %8s %8s %8s" $label $edge 0 - - - -]
        }
        continue
      }
      set values $grouped($clock,$group,$edge)
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      emit $report [format "%-28s %5s %6d %8.3f %8.3f %8.3f %8.3f" $label $edge [llength $values] $low \
        [mean $values] $high [expr {$high - $low}]]
      if {$edge eq "rise"} {
        lappend means [mean $values]
        if {$group ni {inferred unit}} {
          lappend sink_means [mean $values]
        }
      }
    }
  }
  emit $report ""
  if {[llength $sink_means] > 1} {
    emit $report [format "The rising-edge group means spread over %.3f ns across the %d groups of flop and SRAM\
      pins, and over %.3f ns across all %d groups." \
      [expr {[tcl::mathfunc::max {*}$sink_means] - [tcl::mathfunc::min {*}$sink_means]}] [llength $sink_means] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] [llength $means]]
  } elseif {[llength $means] > 1} {
    emit $report [format "The rising-edge flop and SRAM pins form one group. With the gate CLK pins, the group means\
      spread over %.3f ns." [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }

  # Inferred gates
  set gates {}
  foreach name [lsort [array names inferred_clock]] {
    if {$inferred_clock($name) eq $clock} {
      lappend gates $name
    }
  }
  emit $report ""
  if {[llength $gates] == 0} {
    emit $report "No inferred clock gate is on this tree."
  } else {
    set slacks {}
    set delays_of_banks {}
    set tight 0
    set open 0
    set deep 0
    array unset banks
    foreach name $gates {
      lappend delays_of_banks $bank_delay($name)
      incr banks($bank_kind($name))
      if {$bank_buffers($name) > 1} {
        incr deep
      }
      if {$enable_slack($name) eq ""} {
        incr open
        continue
      }
      lappend slacks $enable_slack($name)
      if {$enable_slack($name) < $bank_delay($name) + $gate_margin} {
        incr tight
      }
    }
    set kinds_text {}
    foreach {kind label} {bare "bare banks" buffer "banks with a buffer" mixed "mixed banks"} {
      if {[info exists banks($kind)]} {
        lappend kinds_text "$banks($kind) $label"
      }
    }
    set kinds_text [join $kinds_text ", "]
    emit $report "Inferred clock gates ([llength $gates], $kinds_text), with the setup slack at the GATE pin in\
      $mode mode and the bank delay from the CLK pin to the latest flop of the bank. Every gate is listed in\
      [file tail $gates_path]."
    emit $report ""
    emit $report [format "%-20s %6s %8s %8s %8s" value count "min ns" "med ns" "max ns"]
    foreach {label values} [list "GATE setup slack" $slacks "bank delay" $delays_of_banks] {
      if {[llength $values] == 0} {
        emit $report [format "%-20s %6d %8s %8s %8s" $label 0 - - -]
        continue
      }
      emit $report [format "%-20s %6d %8.3f %8.3f %8.3f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
        [median $values] [tcl::mathfunc::max {*}$values]]
    }
    emit $report ""
    emit $report "$tight of [llength $slacks] gates have a GATE slack below their bank delay plus $gate_margin ns."
    if {$deep > 0} {
      emit $report "$deep banks have more than one buffer level between the gate and their flops."
    }
    if {$open > 0} {
      emit $report "$open gates have no timed path to the GATE pin."
    }
  }

  # Nets of inferred gates
  set mixed 0
  set leaves 0
  array unset by_level
  foreach entry $nets($clock) {
    lassign $entry net name level fanout leaf
    set gate_pins [expr {[info exists net_inferred($name)] ? $net_inferred($name) : 0}]
    set flop_pins [expr {[info exists net_flops($name)] ? $net_flops($name) : 0}]
    if {$leaf} {
      incr leaves
      if {$gate_pins > 0 && $flop_pins > 0} {
        incr mixed
      }
    }
    if {$gate_pins > 0} {
      add by_level $level,nets 1
      add by_level $level,pins $gate_pins
      add by_level $level,mixed [expr {$flop_pins > 0}]
    }
  }
  emit $report ""
  emit $report "$mixed of the $leaves leaf nets carry both the CLK pin of an inferred gate and flop clock pins."
  if {[array size by_level] > 0} {
    emit $report ""
    emit $report "Nets that carry CLK pins of inferred gates, by level of the net."
    emit $report ""
    emit $report [format "%-8s %6s %10s %12s" level nets "gate pins" "with flops"]
    for {set level 0} {$level <= $depth} {incr level} {
      if {[info exists by_level($level,nets)]} {
        emit $report [format "%-8d %6d %10d %12d" $level $by_level($level,nets) $by_level($level,pins) \
          $by_level($level,mixed)]
      }
    }
  }

  # Wire length and capacitance by level
  array unset wiring
  foreach entry $nets($clock) {
    lassign $entry net name level
    foreach key [list $level all] {
      add wiring $key,nets 1
      add wiring $key,length $wire_length($name)
      add wiring $key,wire $wire_cap($name)
      add wiring $key,total $total_cap($name)
    }
  }
  emit $report ""
  emit $report "Clock wire length ([expr {$routed ? "routed" : "half-perimeter"}]) and net capacitance\
    (wire and pins), by level of the net."
  emit $report ""
  emit $report [format "%-8s %6s %10s %9s %9s" level nets "wire um" "wire pF" "total pF"]
  for {set level 0} {$level <= $depth} {incr level} {
    if {[info exists wiring($level,nets)]} {
      emit $report [format "%-8d %6d %10.1f %9.3f %9.3f" $level $wiring($level,nets) $wiring($level,length) \
        $wiring($level,wire) $wiring($level,total)]
    }
  }
  emit $report [format "%-8s %6d %10.1f %9.3f %9.3f" all $wiring(all,nets) $wiring(all,length) \
    $wiring(all,wire) $wiring(all,total)]

  # Power by level and master
  if {$power_dir ne ""} {
    array unset power
    set masters {}
    foreach entry $tree($clock) {
      lassign $entry name master kind level
      set name [string map {\\ ""} $name]
      if {$master ni $masters} {
        lappend masters $master
      }
      foreach load $loads {
        foreach key [list $level $master all] {
          add power $key,$load $cell_power($load,$name)
        }
      }
    }
    emit $report ""
    emit $report "Internal and switching power of the tree cells by level, per load."
    emit $report ""
    emit $report [format "%-16s %10s %10s %10s" level "full mW" "partial mW" "idle mW"]
    for {set level 0} {$level <= $depth} {incr level} {
      if {[info exists power($level,full)]} {
        emit $report [format "%-16d %10.4f %10.4f %10.4f" $level {*}[lmap load $loads {set power($level,$load)}]]
      }
    }
    emit $report [format "%-16s %10.4f %10.4f %10.4f" all {*}[lmap load $loads {set power(all,$load)}]]
    emit $report ""
    emit $report "The same power by master."
    emit $report ""
    emit $report [format "%-16s %10s %10s %10s" master "full mW" "partial mW" "idle mW"]
    foreach master [lsort $masters] {
      emit $report [format "%-16s %10.4f %10.4f %10.4f" $master {*}[lmap load $loads {set power($master,$load)}]]
    }
  }

  # Checks of the clock
  if {[llength $crowded] > 0} {
    incr failed
    lappend verdicts [format "FAIL  clock_tree  %s has more than %d loads on %d clock nets, %s the worst with %d" \
      $clock $max_loads [llength $crowded] [lindex $crowded 0 0] [lindex $crowded 0 2]]
  }
  foreach corner $corners {
    set skew 0.0
    foreach edge {rise fall} {
      set worst [lindex [spread $corner,$clock,flop,$edge] 3]
      if {$worst ne "-" && $worst > $skew} {
        set skew $worst
        set skew_edge $edge
      }
    }
    if {$skew > $skew_bound($clock)} {
      incr failed
      lappend verdicts [format "FAIL  clock_tree  %s skew %.3f ns at the %s edge is above %.2f ns at the %s corner" \
        $clock $skew $skew_edge $skew_bound($clock) $corner]
    } else {
      lappend verdicts [format "PASS  %-8s skew %.3f ns, at most %.2f ns at the %s corner" $clock $skew \
        $skew_bound($clock) $corner]
    }
  }
}

# SRAM clock offsets
emit $report ""
emit $report "---- SRAM clock pins [string repeat - 56]"
foreach corner $corners {
  emit $report ""
  emit $report [format "SRAM clock pins at the %s corner, against the median insertion delay of %.3f ns over the %d\
    %s. Every pin must lie within %.2f ns of its scheduled offset." $corner $reference_median($corner) \
    $reference_flops $reference_flops_label $tolerance($corner)]
  emit $report ""
  emit $report [format "%-38s %-7s %10s %10s %10s %9s %7s" pin macro "arrival ns" "offset ns" "target ns" "error ns" \
    verdict]
  foreach row $sram_rows($corner) {
    emit $report [format "%-38s %-7s %10s %10s %10s %9s %7s" {*}$row]
  }
}
if {[llength $sram_verdicts] > 0} {
  incr failed
  set verdicts [concat $verdicts $sram_verdicts]
} else {
  lappend verdicts [format "PASS  SRAM     %d clock pins within their scheduled offsets at both corners" \
    [llength $sram_rows(slow)]]
}

# Every inferred gate, tightest first
set handle [open $gates_path w]
puts $handle "Inferred clock gates of gusty_tof, $mode mode, slow corner, layout $::env(TREE_DEF)"
puts $handle ""
puts $handle "Arrivals are insertion delays at the gate's CLK pin and at the latest flop of its bank, and the\
  bank delay is their difference. The slack is the setup slack at the GATE pin, and the margin is the slack\
  less the bank delay."
puts $handle ""
puts $handle [format "%-44s %-8s %5s %-6s %7s %5s %8s %9s %8s %8s %9s" gate clock level bank buffers flops \
  "CLK ns" "latest ns" "bank ns" "slack ns" "margin ns"]
set rows {}
foreach name [array names inferred_clock] {
  set margin [expr {$enable_slack($name) eq "" ? 1e9 : $enable_slack($name) - $bank_delay($name)}]
  lappend rows [list $name $margin]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row name margin
  set slack none
  set shown -
  if {$enable_slack($name) ne ""} {
    set slack [format %.3f $enable_slack($name)]
    set shown [format %.3f $margin]
  }
  puts $handle [format "%-44s %-8s %5d %-6s %7d %5d %8.3f %9.3f %8.3f %8s %9s" $name $inferred_clock($name) \
    $inferred_level($name) $bank_kind($name) $bank_buffers($name) [llength $bank_delays($name)] $inferred_delay($name) \
    [tcl::mathfunc::max {*}$bank_delays($name)] $bank_delay($name) $slack $shown]
}
if {[llength $rows] == 0} {
  puts $handle "none"
}
close $handle

emit $report ""
foreach line $verdicts {
  emit $report $line
}
if {$failed == 0} {
  emit $report "PASS  clock_tree  [llength $clocks] clocks within their skew bounds and $max_loads loads a net, SRAM\
    clock pins on schedule"
}
close $report
exit [expr {$failed > 0 ? 1 : 0}]
