# ----------------------------------------------------------------------------
# reset_window.tcl   reset pin fall against the first counted edge
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc fail {message} {
  puts "FAIL  reset_window  $message"
  exit 1
}

foreach name {WINDOW_DEF WINDOW_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
  }
}
set corner [expr {[info exists ::env(WINDOW_CORNER)] ? $::env(WINDOW_CORNER) : ""}]
array set cells {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set pads  {slow sg13g2_io_slow_1p08V_3p0V_125C fast sg13g2_io_fast_1p32V_3p6V_m40C}
array set srams {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists cells($corner)]} {
  fail "WINDOW_CORNER must be slow or fast, not '$corner'"
}

# Interface sections 4.2 and 5: a fall less than this before an edge may be
# counted from the next edge. Each pin's first synchronizer flop is the one
# whose edge the interface counts.
set limits [expr {[info exists ::env(WINDOW_LIMITS)] ? $::env(WINDOW_LIMITS) : {rst_n 4.0 smp_rst_n 2.5}}]
set firsts {rst_n u_core.u_sync_core_up_hclk.meta smp_rst_n u_core.u_sync_sample_up_clk.meta}

# The reset pins are bounded by this delay in constraints/func.sdc
set reset_bound 8.0

# ---- Design at one corner --------------------------------------------------

read_liberty $platform/lib/$cells($corner).lib
read_liberty $platform/lib/$pads($corner).lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$srams($corner).lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(WINDOW_DEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

# The fall passes the asynchronous clear of a reset_sync on its way
set sta_preset_clear_arcs_enabled 1

# ---- Windows ---------------------------------------------------------------

set report [open $::env(WINDOW_REPORT) a]
set failed 0
foreach {port limit} $limits {
  if {![dict exists $firsts $port]} {
    fail "no first synchronizer flop is known for $port"
  }
  set flop [get_cells -quiet "[dict get $firsts $port]*"]
  if {[llength $flop] != 1} {
    fail "[llength $flop] cells match [dict get $firsts $port] in $::env(WINDOW_DEF)"
  }
  set flop_name [get_full_name $flop]
  set path [lindex [find_timing_paths -fall_from [get_ports $port] -to [get_pins $flop_name/D] -path_delay max] 0]
  if {$path eq ""} {
    fail "no timed path from $port to $flop_name/D"
  }

  # The data's late arrival plus setup, against the clock's early arrival
  set data [get_property [lindex [get_property $path points] end] arrival]
  set setup [expr {$reset_bound - [get_property $path slack] - $data}]
  set clock [get_property [get_pins $flop_name/CLK] arrival_min_rise]
  set window [expr {$data + $setup - $clock}]
  if {$setup <= 0.0 || $setup > 1.0 || $clock <= 0.0} {
    fail "$port: setup [format %.3f $setup] ns or clock arrival [format %.3f $clock] ns is out of range"
  }

  set line [format "%-9s %-5s data %6.3f  setup %5.3f  clock %6.3f  window %6.3f ns  limit %.1f ns" \
    $port $corner $data $setup $clock $window $limit]
  puts $report $line
  if {$window < $limit} {
    puts "PASS  reset_window  $line"
  } else {
    puts "FAIL  reset_window  $line"
    set failed 1
  }
}
close $report
exit $failed
