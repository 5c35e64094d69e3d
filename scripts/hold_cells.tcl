# ----------------------------------------------------------------------------
# hold_cells.tcl   hold repair cells by stage, master and endpoint
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set trees    {clk hclk smp_clk}
set started  [clock seconds]

proc fail {message} {
  puts "FAIL  hold_cells  $message"
  exit 1
}

# Endpoint kinds in the order that decides a cell with loads of several kinds
set kinds {
  sram      "SRAM input"
  scan      "scan link"
  crossing  "crossing in shift"
  port      "port"
  rest      "the rest"
}
set families {A_ADDR A_DIN A_BM A_WEN A_MEN A_REN}
set stages {
  tree    "clock tree"
  global  "global route"
  routed  "after routing"
}

# Pins of a tree register or gate that a hold path of its own tree can end on
set data_pins {D GATE}

# Cells that a hold cell's output is followed through, and tree cells with the
# input pin that carries the clock
set through_cells {sg13g2_buf_* sg13g2_dlygate*}
set tree_kinds {
  sg13g2_buf_*     A
  sg13g2_dlygate*  A
  sg13g2_inv_*     A
  sg13g2_slgcp_*   CLK
  sg13g2_lgcp_*    CLK
}

# ---- Inputs ----------------------------------------------------------------

foreach {variable what} {
  HOLD_DEF       "final layout"
  HOLD_TREE_DEF  "layout after the clock tree"
  HOLD_GR_DEF    "layout after global route"
} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "no readable $what in $variable"
  }
}
if {![info exists ::env(HOLD_REPORT)] || $::env(HOLD_REPORT) eq ""} {
  fail "no report file in HOLD_REPORT"
}
if {![file isdirectory [file dirname $::env(HOLD_REPORT)]]} {
  fail "no folder for the report $::env(HOLD_REPORT)"
}
foreach corner {fast slow} {
  set variable HOLD_SPEF_[string toupper $corner]
  set spef($corner) [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$spef($corner) ne "" && ![file readable $spef($corner)]} {
    fail "no readable parasitics $spef($corner) in $variable"
  }
}
if {$spef(slow) ne "" && $spef(fast) eq ""} {
  fail "parasitics in HOLD_SPEF_SLOW need those of the fast corner in HOLD_SPEF_FAST"
}
set corners [expr {$spef(slow) eq "" ? {fast} : {fast slow}}]

# ---- Hold cells in each layout ---------------------------------------------

proc hold_names {def} {
  set handle [open $def]
  set names {}
  set section 0
  while {[gets $handle line] >= 0} {
    if {$section == 0 && [regexp {^\s*COMPONENTS\s+[0-9]+\s*;} $line]} {
      set section 1
    } elseif {$section == 1 && [regexp {^\s*END\s+COMPONENTS} $line]} {
      set section 2
      break
    } elseif {$section == 1 && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  if {$section != 2} {
    fail "$def has no complete COMPONENTS section"
  }
  return $names
}

set final_names [hold_names $::env(HOLD_DEF)]
if {[llength $final_names] == 0} {
  fail "no hold cell in $::env(HOLD_DEF)"
}
foreach name [hold_names $::env(HOLD_TREE_DEF)] {
  set in_tree($name) 1
}
foreach name [hold_names $::env(HOLD_GR_DEF)] {
  set in_global($name) 1
}
foreach name $final_names {
  if {[info exists in_tree($name)]} {
    set stage($name) tree
  } elseif {[info exists in_global($name)]} {
    set stage($name) global
  } else {
    set stage($name) routed
  }
}
set kept(tree) 0
set kept(global) 0
foreach name $final_names {
  if {[info exists in_tree($name)]} {
    incr kept(tree)
  }
  if {[info exists in_global($name)]} {
    incr kept(global)
  }
}

# ---- Views -----------------------------------------------------------------

set libraries(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set libraries(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
  lappend libraries(fast) $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  lappend libraries(slow) $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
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

if {[catch {read_def $::env(HOLD_DEF)} message]} {
  fail "cannot read $::env(HOLD_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no design in $::env(HOLD_DEF)"
}

# The scan input of each scan flop, from the test_cell of its Liberty model
set handle [open [lindex $libraries(fast) 0]]
set cell ""
set pin ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set cell $name
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {signal_type\s*:\s*"?test_scan_in"?} $line] && $cell ne "" && $pin ne ""} {
    set scan_input($cell) $pin
  }
}
close $handle
if {[array size scan_input] == 0} {
  fail "no scan input pin in [lindex $libraries(fast) 0]"
}

# ---- Modes and parasitics --------------------------------------------------

read_sdc -mode shift constraints/shift.sdc
read_sdc -mode func constraints/func.sdc
source $platform/setRC.tcl

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The extracted set is read back as SPEF, because extract_parasitics alone
# leaves the timer without wire parasitics
foreach corner $corners {
  set scene_spef($corner) {}
}
if {$spef(fast) ne ""} {
  foreach corner $corners {
    read_spef -name $corner $spef($corner)
    set scene_spef($corner) [list -spef $corner]
    set parasitics($corner) "from $spef($corner)"
  }
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set extracted [file rootname $::env(HOLD_REPORT)].spef
  write_spef $extracted
  foreach corner $corners {
    read_spef -name $corner $extracted
    set scene_spef($corner) [list -spef $corner]
    set parasitics($corner) "extracted, one set for every corner"
  }
  file delete $extracted
} else {
  foreach corner $corners {
    set parasitics($corner) "estimated from placement"
  }
}

set scenes {}
foreach mode {shift func} {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) {*}$scene_spef($corner)
    lappend scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {$spef(fast) eq "" && !$routed} {
  estimate_parasitics -placement
}
if {$scene_spef(fast) ne ""} {
  foreach corner $corners {
    sta::with_output_to_variable annotation [list report_parasitic_annotation -name $corner]
    if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
      fail "no count of unannotated drivers in: [string trim $annotation]"
    }
    append parasitics($corner) " ($unannotated drivers of the design unannotated)"
  }
}

# ---- Tree of each test clock mux -------------------------------------------

foreach pin [all_registers -clock_pins] {
  set register_pin([get_full_name $pin]) 1
}
foreach cell [all_registers -cells] {
  set register_cell([get_full_name $cell]) 1
}

proc master_of {cell} {
  return [[sta::sta_to_db_inst $cell] getMaster]
}

proc loads {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      lappend found $pin
    }
  }
  return $found
}

proc output_net {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    return ""
  }
  return [get_nets -quiet -of_objects $output]
}

proc clock_input {master pin} {
  foreach {pattern inputs} $::tree_kinds {
    if {[string match $pattern $master]} {
      return [expr {$pin in $inputs}]
    }
  }
  return 0
}

# Each clock's mux is found behind its input pad, through buffers only
foreach clock $trees {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the $clock port"
  }
  set queue {}
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      set net [output_net [get_cells [$pad getName]]]
      if {$net ne ""} {
        lappend queue $net
      }
    }
  }
  set muxes {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [loads $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_mux2_* $master]} {
        lappend muxes $cell
      } elseif {[clock_input $master [get_property $pin lib_pin_name]]} {
        lappend queue [output_net $cell]
      }
    }
  }
  if {[llength $muxes] != 1} {
    fail "[llength $muxes] test clock muxes behind the $clock pad, not one"
  }
  set mux($clock) [get_full_name [lindex $muxes 0]]
}

# Registers, macros and gates below each mux output
foreach clock $trees {
  set count($clock,register) 0
  set count($clock,macro) 0
  set count($clock,gate) 0
  set queue [list [output_net [get_cells $mux($clock)]]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [loads $net] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set macro [[master_of $cell] isBlock]
      set gate [expr {[string match sg13g2_*lgcp_* $master] && [get_property $pin lib_pin_name] eq "CLK"}]
      if {[info exists register_pin([get_full_name $pin])] || $macro || $gate} {
        if {[info exists tree($name)] && $tree($name) ne $clock} {
          fail "$name is on the trees of $tree($name) and $clock"
        }
        if {![info exists tree($name)]} {
          incr count($clock,[expr {$gate ? "gate" : $macro ? "macro" : "register"}])
        }
        set tree($name) $clock
        if {!$gate} {
          continue
        }
      }
      if {$gate || [clock_input $master [get_property $pin lib_pin_name]]} {
        set next [output_net $cell]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
  if {$count($clock,register) == 0} {
    fail "the tree below $mux($clock) reaches no register"
  }
}

set off_tree {}
foreach name [array names register_cell] {
  if {![info exists tree($name)]} {
    lappend off_tree $name
  }
}

# ---- Loads of each hold cell -----------------------------------------------

# The output is followed through buffers, delay cells and logic gates to the
# pins of registers, gates, macros and pads, and to ports
proc reached {start} {
  set found {}
  set seen([get_full_name $start]) 1
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry cell logic
    set net [output_net $cell]
    if {$net eq ""} {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        lappend found [list port $port $logic]
      }
    }
    foreach pin [loads $net] {
      set load [get_cells -of_objects $pin]
      set name [get_full_name $load]
      set master [get_property $load ref_name]
      set view [master_of $load]
      set pin_name [get_property $pin lib_pin_name]
      if {[$view isBlock]} {
        lappend found [list sram $pin $logic]
      } elseif {[$view isPad]} {
        lappend found [list port $pin $logic]
      } elseif {[info exists ::tree($name)]} {
        if {[info exists ::scan_input($master)] && $pin_name eq $::scan_input($master)} {
          lappend found [list scan $pin $logic]
        } else {
          lappend found [list register $pin $logic]
        }
      } elseif {[info exists ::register_cell($name)]} {
        lappend found [list orphan $pin $logic]
      } elseif {[info exists seen($name)]} {
        continue
      } elseif {[llength [get_pins -quiet -of_objects $load -filter "direction == output"]] == 0} {
        continue
      } else {
        set seen($name) 1
        set through 0
        foreach pattern $::through_cells {
          if {[string match $pattern $master]} {
            set through 1
          }
        }
        lappend queue [list $load [expr {$logic || !$through}]]
      }
    }
  }
  return $found
}

proc family {pin} {
  set name [get_property $pin lib_pin_name]
  foreach family $::families {
    if {[regexp "^${family}(\\\[|$)" $name]} {
      return $family
    }
  }
  return other
}

# A cell whose loads include a tree register's data pin is a crossing when
# the worst shift hold path through it to such a pin starts in another tree
proc crossing {cell candidates} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -path_delay min -through $output -to $candidates -scenes shift_fast \
    -group_path_count [llength $candidates] -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[$start is_top_level_port]} {
      set ::from_port([get_full_name $cell]) 1
      continue
    }
    set from [get_full_name [get_cells -of_objects $start]]
    set to [get_full_name [get_cells -of_objects $end]]
    if {![info exists ::tree($from)]} {
      fail "the shift hold path through [get_full_name $cell] starts at $from, which is on no tree"
    }
    if {$::tree($from) ne $::tree($to)} {
      return [list $::tree($from) $::tree($to)]
    }
  }
  return {}
}

set cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend cells $cell
  }
}

set unclassified {}
foreach cell $cells {
  set name [get_full_name $cell]
  if {![info exists stage($name)]} {
    fail "$name is in the design but not in the COMPONENTS of $::env(HOLD_DEF)"
  }
  set cell_master($name) [get_property $cell ref_name]
  set found [reached $cell]
  array unset by
  set logic_only 1
  foreach entry $found {
    lassign $entry type pin logic
    lappend by($type) $pin
    if {!$logic} {
      set logic_only 0
    }
  }
  if {[info exists by(orphan)]} {
    lappend unclassified "$name reaches [get_full_name [lindex $by(orphan) 0]], a register on no tree"
    continue
  }
  set kind($name) ""
  if {[info exists by(sram)]} {
    set kind($name) sram
    set pin_family($name) other
    set present [lmap pin $by(sram) {family $pin}]
    foreach family $families {
      if {$family in $present} {
        set pin_family($name) $family
        break
      }
    }
    if {$pin_family($name) eq "other"} {
      foreach pin $by(sram) {
        set other_pin([regsub {\[.*} [get_property $pin lib_pin_name] ""]) 1
      }
    }
  } elseif {[info exists by(scan)]} {
    set kind($name) scan
  } else {
    set candidates {}
    if {[info exists by(register)]} {
      foreach pin $by(register) {
        if {[get_property $pin lib_pin_name] in $data_pins} {
          lappend candidates $pin
        }
      }
    }
    set pair {}
    if {[llength $candidates] > 0} {
      set pair [crossing $cell $candidates]
    }
    if {$pair ne ""} {
      set kind($name) crossing
      set crossed($name) [join $pair " to "]
    } elseif {[info exists by(port)]} {
      set kind($name) port
    } elseif {[info exists by(register)]} {
      set kind($name) rest
    }
  }
  if {$kind($name) eq ""} {
    lappend unclassified "$name reaches [expr {[llength $found] == 0 ? "no load" :
      "only [get_full_name [lindex $found 0 1]]"}]"
    continue
  }
  set through_logic($name) [expr {[llength $found] > 0 && $logic_only}]
}
if {[llength $unclassified] > 0} {
  foreach line [lrange $unclassified 0 9] {
    puts "  $line"
  }
  fail "[llength $unclassified] hold cells have loads that cannot be classified"
}

# ---- Crossings into the clk tree -------------------------------------------

proc tree_pins {clock kind} {
  set pins {}
  foreach name [array names ::tree] {
    if {$::tree($name) ne $clock} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[[master_of $cell] isBlock] || [string match sg13g2_*lgcp_* $master]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set clock_side [info exists ::register_pin([get_full_name $pin])]
      if {($kind eq "clock") == $clock_side} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set into [tree_pins clk data]
foreach scene $scenes {
  foreach from {hclk smp_clk} {
    set paths [find_timing_paths -path_delay min -from [tree_pins $from clock] -to $into -scenes $scene \
      -group_path_count [llength $into] -endpoint_path_count 1]
    set ends 0
    set below 0
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
      }
      incr ends
      if {$slack < 0} {
        incr below
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set crossing_paths($scene,$from) [list $ends $below $worst]
  }
}

# ---- Report ----------------------------------------------------------------

set report [open $::env(HOLD_REPORT) w]
proc emit {handle line} {
  puts $handle $line
  puts $line
}
proc rule {handle title} {
  emit $handle ""
  emit $handle "---- $title [string repeat - [expr {74 - [string length $title]}]]"
  emit $handle ""
}
proc cell_count {table key} {
  upvar 1 $table counts
  return [expr {[info exists counts($key)] ? $counts($key) : 0}]
}

emit $report "Hold repair cells of gusty_tof"
emit $report ""
emit $report "layout        $::env(HOLD_DEF) ([expr {$routed ? "routed" : "placed"}])"
emit $report "stages        $::env(HOLD_TREE_DEF), $::env(HOLD_GR_DEF)"
foreach corner $corners {
  emit $report [format "%-13s %s" "$corner RC" $parasitics($corner)]
}
emit $report "constraints   constraints/shift.sdc and constraints/func.sdc"
emit $report "hold cells    instances named hold<N> in the final layout"
emit $report "stage         the first of the stage layouts whose COMPONENTS hold the name"
emit $report "endpoint      kind of the loads reached through buffers, delay cells and logic gates, the\
  first in table order where there are several"
if {!$routed} {
  emit $report ""
  emit $report "ESTIMATE: the layout is not routed."
}

set total [llength $final_names]
set rest_from_port 0
foreach name $final_names {
  incr by_stage($stage($name))
  incr by_master($cell_master($name),$stage($name))
  incr by_master($cell_master($name),all)
  incr by_kind($kind($name),$stage($name))
  incr by_kind($kind($name),all)
  if {$kind($name) eq "sram"} {
    incr by_family($pin_family($name),$stage($name))
    incr by_family($pin_family($name),all)
  }
  if {$kind($name) eq "crossing"} {
    incr by_pair($crossed($name))
  }
  if {$through_logic($name)} {
    incr by_logic($kind($name))
  }
  if {$kind($name) eq "rest" && [info exists from_port($name)]} {
    incr rest_from_port
  }
}

rule $report "Clock trees"
emit $report "Registers below each test clock mux, walked through buffers, inverters and clock gates."
emit $report ""
emit $report [format "%-10s %-22s %10s %8s %8s" tree mux registers macros gates]
foreach clock $trees {
  emit $report [format "%-10s %-22s %10d %8d %8d" $clock $mux($clock) $count($clock,register) \
    $count($clock,macro) $count($clock,gate)]
}

rule $report "Hold cells by master and stage"
emit $report "The stage is the one that added the cell. [llength [array names in_tree]] hold cells were\
  present after the clock tree, $kept(tree) of them remain, and [llength [array names in_global]]\
  after global route, of which $kept(global) remain."
emit $report ""
set header [format "%-22s" master]
foreach {key label} $stages {
  append header [format " %14s" $label]
}
emit $report [format "%s %8s" $header all]
foreach key [lsort [array names by_master *,all]] {
  set name [lindex [split $key ,] 0]
  set line [format "%-22s" $name]
  foreach {key label} $stages {
    append line [format " %14d" [cell_count by_master $name,$key]]
  }
  emit $report [format "%s %8d" $line $by_master($name,all)]
}
set line [format "%-22s" total]
foreach {key label} $stages {
  append line [format " %14d" [cell_count by_stage $key]]
}
emit $report [format "%s %8d" $line $total]

rule $report "Hold cells by endpoint kind"
emit $report "A cell that reaches loads of several kinds counts under the first. The last column counts the\
  cells that reach their loads only through logic gates."
emit $report ""
set header [format "%-22s" kind]
foreach {key label} $stages {
  append header [format " %14s" $label]
}
emit $report [format "%s %8s %8s" $header all "logic"]
foreach {key label} $kinds {
  set line [format "%-22s" $label]
  foreach {stage_key stage_label} $stages {
    append line [format " %14d" [cell_count by_kind $key,$stage_key]]
  }
  emit $report [format "%s %8d %8d" $line [cell_count by_kind $key,all] [cell_count by_logic $key]]
}
emit $report ""
emit $report "SRAM inputs by pin family, the first family of the list deciding for a cell that reaches several."
emit $report ""
emit $report [format "%-22s %14s %14s %14s %8s" family {*}[dict values $stages] all]
foreach family [concat $families other] {
  set line [format "%-22s" $family]
  foreach {key label} $stages {
    append line [format " %14d" [cell_count by_family $family,$key]]
  }
  emit $report [format "%s %8d" $line [cell_count by_family $family,all]]
}
if {[array size other_pin] > 0} {
  emit $report ""
  emit $report "The other family holds the pins [join [lsort [array names other_pin]] ", "]."
}
emit $report ""
emit $report "Of the rest, $rest_from_port cells lie on a shift hold path that starts at an input port."
if {[array size by_pair] > 0} {
  emit $report ""
  emit $report "Crossings in shift by the tree of the launching register and of the capturing one."
  emit $report ""
  emit $report [format "%-22s %8s" "trees" cells]
  foreach pair [lsort [array names by_pair]] {
    emit $report [format "%-22s %8d" $pair $by_pair($pair)]
  }
}

rule $report "Hold paths into the clk tree"
emit $report "Hold paths from the registers of the hclk and smp_clk trees to the flops of the clk tree, one\
  path for each flop, at every mode and corner timed."
emit $report ""
emit $report [format "%-8s %-8s %-10s %10s %12s %12s" mode corner from flops "below zero" "worst ns"]
foreach scene $scenes {
  lassign [split $scene _] mode corner
  foreach from {hclk smp_clk} {
    lassign $crossing_paths($scene,$from) ends below worst
    if {$worst eq ""} {
      set worst none
    } else {
      set worst [format %.3f $worst]
    }
    emit $report [format "%-8s %-8s %-10s %10d %12d %12s" $mode $corner $from $ends $below $worst]
  }
}
set func_paths 0
foreach scene $scenes {
  if {[string match func_* $scene]} {
    foreach from {hclk smp_clk} {
      incr func_paths [lindex $crossing_paths($scene,$from) 0]
    }
  }
}
if {$func_paths == 0} {
  emit $report ""
  emit $report "No such path is timed in func mode, where the constraints cut hold between clk, hclk and smp_clk."
}

set summed [tcl::mathop::+ {*}[lmap {key label} $stages {cell_count by_stage $key}]]
set verdicts {}
if {$summed != $total || [llength $cells] != $total} {
  lappend verdicts "FAIL  hold_cells  the stages hold $summed cells, the design [llength $cells] and the\
    DEF $total"
}
if {[llength $off_tree] > 0} {
  lappend verdicts "FAIL  hold_cells  [llength $off_tree] registers are on no tree, such as [lindex $off_tree 0]"
}
emit $report ""
emit $report "Run time [expr {[clock seconds] - $started}] s."
emit $report ""
foreach line $verdicts {
  emit $report $line
}
if {[llength $verdicts] == 0} {
  emit $report "PASS  hold_cells  $total hold cells, all classified, and the stages add up to the instance count"
}
close $report
exit [expr {[llength $verdicts] > 0 ? 1 : 0}]
