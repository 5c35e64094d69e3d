# ----------------------------------------------------------------------------
# check_placed.tcl   constraints, macros and supplies of a placed layout
# ----------------------------------------------------------------------------

# Runs in the router from the project's root, with the flow's settings.
# Every rule prints PASS or FAIL, and any FAIL exits 1.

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

foreach name {LAYOUT_IN SDC_FILE PLACED_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict 0 input "$name is not set"
    finish
  }
}
if {![file readable $::env(LAYOUT_IN)]} {
  verdict 0 input "no readable layout in $::env(LAYOUT_IN)"
  finish
}

# ----------------------------------------------------------------------------
# Names in the constraints
# ----------------------------------------------------------------------------

# A list of patterns matches as long as one of them does, so each pattern of
# a query in the constraints is tried on its own, quietly, before the query
# runs as written.
set sdc_reading 0
set unmatched   {}

proc record_unmatched {command arguments} {
  set options  {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-filter -of_objects -hsc}} {
      if {$word eq "-of_objects"} {
        return
      }
      lappend options $word [lindex $arguments [incr index]]
    } elseif {$word eq "-quiet"} {
      return
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [uplevel 2 [list ::plain_$command -quiet {*}$options [list $pattern]]]] == 0} {
      lappend ::unmatched "$command $pattern"
    }
  }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::plain_$command
  proc ::$command {args} [format {
    if {$::sdc_reading} {
      record_unmatched %1$s $args
    }
    return [uplevel 1 [list ::plain_%1$s {*}$args]]
  } $command]
}

rename ::read_sdc ::plain_read_sdc
proc ::read_sdc {args} {
  set ::sdc_reading 1
  catch {uplevel 1 [list ::plain_read_sdc {*}$args]} result options
  set ::sdc_reading 0
  return -options $options $result
}

source flow/setup.tcl

set unmatched [lsort -unique $unmatched]
verdict [expr {[llength $unmatched] == 0}] "constraint names" \
  "[llength $unmatched] patterns in $::env(SDC_FILE) match nothing [lrange $unmatched 0 5]"

# ----------------------------------------------------------------------------
# Timing checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : [file dirname $::env(PLACED_NETLIST)]}]
file mkdir $reports

# check_setup prints a warning for each kind of gap and lists its pins, and
# writes nothing when there is none
foreach {rule option} {
  "unconstrained endpoints" -unconstrained_endpoints
  "unclocked registers"     -no_clock
  "combinational loops"     -loops
} {
  set report $reports/check_placed[string map {- _} $option].txt
  check_setup -verbose $option > $report
  set stream [open $report]
  set lines  [split [string trim [read $stream]] "\n"]
  close $stream
  set warnings [lsearch -all -inline -regexp $lines {^Warning}]
  verdict [expr {[llength $warnings] == 0}] $rule \
    [expr {[llength $warnings] == 0 ? "none" : "[join $warnings { }] ([file tail $report])"}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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

set core  [box_of [$block getCoreArea]]
set grid  [expr {round([$tech getManufacturingGrid])}]
set grid  [expr {$grid > 0 ? $grid : 1}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 11}] "macro count" "[llength $macros] macros, 11 expected"

set unfixed    {}
set outside    {}
set off_grid   {}
set stacked    {}
set under_rows {}
set blocked    {}
foreach inst $macros {
  set name [$inst getName]
  set box  [box_of [$inst getBBox]]
  lassign [$inst getLocation] x y

  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unfixed "$name:[$inst getPlacementStatus]"
  }
  if {![covers $core $box]} {
    lappend outside $name
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend off_grid $name
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0 && [overlaps $box [box_of [$other getBBox]]]} {
      lappend stacked "$name/[$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $box [box_of [$row getBBox]]]} {
      lappend under_rows $name
      break
    }
  }
  foreach blockage [$block getBlockages] {
    if {[overlaps $box [box_of [$blockage getBBox]]]} {
      lappend blocked $name
      break
    }
  }
}
verdict [expr {[llength $unfixed] == 0}]    "macros fixed"        "[llength $unfixed] placed but movable [lrange $unfixed 0 4]"
verdict [expr {[llength $outside] == 0}]    "macros in core"      "[llength $outside] beyond the core area [lrange $outside 0 4]"
verdict [expr {[llength $off_grid] == 0}]   "macro grid"          "[llength $off_grid] off the manufacturing grid [lrange $off_grid 0 4]"
verdict [expr {[llength $stacked] == 0}]    "macro overlaps"      "[llength $stacked] overlapping pairs [lrange $stacked 0 4]"
verdict [expr {[llength $under_rows] == 0}] "macro rows"          "[llength $under_rows] with cell rows beneath [lrange $under_rows 0 4]"
verdict [expr {[llength $blocked] == 0}]    "macro blockages"     "[llength $blocked] on a placement blockage [lrange $blocked 0 4]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net
set open_pins {}
set pins      0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {$pins > 0 && [llength $open_pins] == 0}] "supply pins" \
  "[llength $open_pins] of $pins off a supply net [lrange $open_pins 0 4]"

# The cells are not yet on their rows, so the grid is judged as at the
# floorplan: pads, rings, straps and macro pins joined on each net
foreach net {VDD VSS IOVDD IOVSS} {
  if {[$block findNet $net] eq "NULL"} {
    verdict 0 "supply grid $net" "no such net"
    continue
  }
  set report $reports/check_placed_grid_$net.txt
  file delete $report
  set joined [expr {![catch {check_power_grid -net $net -floorplanning -error_file $report} message]}]
  verdict $joined "supply grid $net" [expr {$joined ? "all shapes joined" : "$message ([file tail $report])"}]
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The netlist goes to the equivalence check. Pad fillers, corners and bond
# pads carry no logic, so they are left out.
set physical {bondpad_70x70}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_Filler* [$master getName]] || [$master getName] eq "sg13g2_Corner"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_NETLIST)

finish
