# ----------------------------------------------------------------------------
# wire_estimates.tcl   SRAM clock offsets on estimated and extracted wires
# ----------------------------------------------------------------------------

# Runs in the router on one stage's database, one corner a session.
# ESTIMATE_SOURCE is placement, global_routing or a SPEF file; ESTIMATE_RC is
# platform (the platform's values alone) or calibrated (flow/wire_rc.tcl).

proc fail {message} {
  puts "FAIL  wire_estimates  $message"
  exit 1
}

foreach name {LAYOUT_IN ESTIMATE_CORNER ESTIMATE_SOURCE ESTIMATE_RC ESTIMATE_REPORT SDC_FILE FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(ESTIMATE_CORNER)
set source $::env(ESTIMATE_SOURCE)

# ---- Views of one corner ---------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  fail "ESTIMATE_CORNER is $corner"
}
lassign [dict get $views $corner] cells pads srams
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
read_liberty -corner $corner $platform/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# ---- Wires -----------------------------------------------------------------

# flow/wire_rc.tcl sets values per corner by name; the session's one corner
# takes them under its own name.
switch $::env(ESTIMATE_RC) {
  platform   {}
  calibrated { source flow/wire_rc.tcl }
  default    { fail "ESTIMATE_RC is $::env(ESTIMATE_RC)" }
}
set_propagated_clock [all_clocks]

switch $source {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    if {![file readable $source]} {
      fail "cannot read $source"
    }
    read_spef $source
  }
}

# ---- Offsets ---------------------------------------------------------------

proc late {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no arrival at $pin"
  }
  return $value
}

set values {}
foreach pin [all_registers -clock_pins -clock clk] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend values [late [get_full_name $pin]]
}
if {[llength $values] < 1000} {
  fail "only [llength $values] flop clock pins of clk"
}
set values [lsort -real $values]
set median [lindex $values [expr {[llength $values] / 2}]]

set report [open $::env(ESTIMATE_REPORT) w]
puts $report "layout      $::env(LAYOUT_IN)"
puts $report "wires       $source, $::env(ESTIMATE_RC) values, $corner corner"
puts $report [format "flops       %d, median %.3f ns, spread %.3f ns" [llength $values] $median \
  [expr {[lindex $values end] - [lindex $values 0]}]]
puts $report ""
puts $report [format "%-34s %8s %8s %8s" "SRAM clock pin" "arrival" "offset" "branch"]
set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
  set pin $inst/A_CLK
  set arrival [late $pin]

  # The branch runs from the input of the first tree cell behind the unit gate
  set net [[[$block findInst $inst] findITerm A_CLK] getNet]
  set start $pin
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set start "[$driver getName]/A"
    set net [[$driver findITerm A] getNet]
  }
  puts $report [format "%-34s %8.3f %8.3f %8.3f" $pin $arrival [expr {$median - $arrival}] \
    [expr {$arrival - [late $start]}]]
}
close $report
puts "PASS  wire_estimates  $::env(ESTIMATE_REPORT)"
