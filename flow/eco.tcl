# ----------------------------------------------------------------------------
# eco.tcl   timing repair of one mode on sign-off's parasitics
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Options of the router's own for hold repair come from the environment
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
source flow/wire_rc.tcl

set_propagated_clock [all_clocks]

set mode    $::env(ECO_MODE)
set reports $::env(REPORT_DIR)
set work    $::env(LAYOUT_OUT)_parasitics
file mkdir $work

# Aims of spec 5.4.3: hold 0.05 ns beyond the hold uncertainty at both corners,
# and a picosecond for the difference of the repair's timer and sign-off's
# on hold (0.3 ps, run 034); setup on clk at least the 1.3 release's slack
set hold_aim  0.051
set setup_aim 1.01

# ----------------------------------------------------------------------------
# Parasitics as sign-off extracts them
# ----------------------------------------------------------------------------

# One extraction with the kit's rules and the LEF's cut resistances, and a
# copy for each corner with its capacitance factor (spec 5.4.2). Each corner
# reads its own file.
array set cap_factor {slow 1.12 fast 0.88}

proc extract_corners {label} {
  global work cap_factor
  set def  $work/$label.def
  set spef $work/$label.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(OPENROAD) -no_init -exit -threads $::env(NUM_THREADS) \
    flow/extract.tcl > $work/$label.extract.log 2>@1
  foreach corner {slow fast} {
    set in  [open $spef r]
    set out [open $work/${label}_$corner.spef w]
    set scaled 0
    while {[gets $in line] >= 0} {
      if {!$scaled && [string match {\*C_UNIT *} $line]} {
        if {$line ne "*C_UNIT 1 PF"} {
          error "unexpected capacitance unit in $spef: $line"
        }
        set line "*C_UNIT $cap_factor($corner) PF"
        set scaled 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$scaled} {
      error "no capacitance unit in $spef"
    }
    read_spef -corner $corner $work/${label}_$corner.spef
  }
}

proc report_corners {label} {
  global mode
  foreach corner {slow fast} {
    puts [format "%s: %s %s setup %.3f ns, hold %.3f ns" $label $mode $corner \
      [corner_worst $corner max] [corner_worst $corner min]]
  }
  puts [format "%s: slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc corner_worst {corner kind} {
  set path [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    error "no timed path at the $corner corner"
  }
  return [get_property [lindex $path 0] slack]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_corners routed
report_corners routed
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $reports/eco_${mode}_setup_${corner}_before.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $reports/eco_${mode}_hold_${corner}_before.txt
}

proc hold_missed {} {
  global hold_aim
  foreach corner {slow fast} {
    if {[corner_worst $corner min] < $hold_aim} {
      return 1
    }
  }
  return 0
}

set final routed
set needs_repair [hold_missed]
foreach corner {slow fast} {
  if {[corner_worst $corner max] < $setup_aim} {
    set needs_repair 1
  }
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# The router keeps the wires of every net that the repair leaves alone and
# routes the changed nets again from their new guides. Detailed routes of
# the new nets can leave an end a picosecond under its hold aim, so a round
# follows while hold misses on the new extraction, three at most.
set tool_args [expr {[info exists ::env(DROUTE_EXTRA_ARGS)] ? $::env(DROUTE_EXTRA_ARGS) : ""}]
set round 0
while {$needs_repair && $round < 3} {
  incr round
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin $setup_aim
  repair_timing -hold  -hold_margin  $hold_aim {*}$hold_args
  detailed_placement
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -output_drc           $reports/eco_${mode}_drc.rpt \
    -verbose              1 \
    {*}$tool_args

  set final round$round
  extract_corners $final
  report_corners "after repair"
  puts "after repair: round $round"
  set needs_repair [hold_missed]
}

check_antennas -report_file $reports/eco_${mode}_antennas.rpt

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def
foreach corner {slow fast} {
  file copy -force $work/${final}_$corner.spef ${result}_$corner.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_${mode}_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_${mode}_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${mode}_electrical.txt
