# ----------------------------------------------------------------------------
# sram_inputs.tcl   SRAM input slacks and clock arrivals per corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root     [file normalize [file join [file dirname [info script]] ..]]
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set gates    {u_core.u_cg_bufs.u_cell u_core.u_cg_accs.u_cell u_core.u_cg_twiddle.u_cell}
set kinds    {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN A_BIST_ADDR A_BIST_DIN A_BIST_BM A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_EN}
set clock_pins {A_CLK A_BIST_CLK}
set hold_floor 0.10
set unclocked  1e10

proc fail {message} {
  puts "FAIL  sram_inputs  $message"
  exit 1
}

foreach name {SRAM_LAYOUT SRAM_SPEF SRAM_CORNER SRAM_MODE SRAM_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SRAM_CORNER)
set mode   $::env(SRAM_MODE)
set out    $::env(SRAM_OUT)
foreach name {SRAM_LAYOUT SRAM_SPEF} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name) ($name)"
  }
}
if {$mode ni {func shift}} {
  fail "no mode $mode"
}

# ---- Views -----------------------------------------------------------------

switch -- $corner {
  slow {
    set views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_suffix slow_1p08V_125C
  }
  fast {
    set views [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_suffix fast_1p32V_m55C
  }
  default {
    fail "no corner $corner"
  }
}
foreach macro $macros {
  lappend views $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# One thread per session, so that four sessions run side by side
set_thread_count 1

define_corners $corner
foreach view $views {
  if {![file readable $view]} {
    fail "cannot read $view"
  }
  read_liberty -corner $corner $view
}

# ---- Design, constraints and parasitics ------------------------------------

if {[catch {read_db $::env(SRAM_LAYOUT)} message]} {
  fail "cannot read $::env(SRAM_LAYOUT): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no design in $::env(SRAM_LAYOUT)"
}

if {[catch {read_sdc $root/constraints/$mode.sdc} message]} {
  fail "cannot read constraints/$mode.sdc: $message"
}
set_propagated_clock [all_clocks]

if {[catch {read_spef -corner $corner $::env(SRAM_SPEF)} message]} {
  fail "cannot read $::env(SRAM_SPEF): $message"
}

# ---- SRAM pins -------------------------------------------------------------

set srams {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master in $macros} {
    lappend srams [get_full_name $cell] $master
  }
}
if {[llength $srams] != 22} {
  fail "found [expr {[llength $srams] / 2}] SRAMs, expected 11"
}

set input_pins {}
set output_pins {}
foreach {sram master} $srams {
  foreach pin [get_pins -of_objects [get_cells $sram]] {
    set name [get_property $pin lib_pin_name]
    set kind [regsub {\[\d+\]$} $name {}]
    if {$name in $clock_pins || $name eq "A_DLY"} {
      continue
    }
    if {$kind eq "A_DOUT"} {
      lappend output_pins $pin
      set pin_master([get_full_name $pin]) $master
      continue
    }
    if {$kind ni $kinds} {
      fail "unknown SRAM pin $sram/$name"
    }
    lappend input_pins $pin
    set pin_master([get_full_name $pin]) $master
    set pin_kind([get_full_name $pin]) $kind
  }
}

proc value {number} {
  expr {abs($number) > $::unclocked ? "-" : [format %.3f $number]}
}

# ---- Hold paths into the SRAMs ---------------------------------------------

# The worst hold path of every input gives the library hold time, the
# pessimism removed and the delay of the ECO's hold cells along it.
set ends [find_timing_paths -to $input_pins -path_delay min -group_path_count [llength $input_pins] \
            -endpoint_path_count 1]
foreach end $ends {
  set points [get_property $end points]
  set name [get_full_name [get_property [lindex $points end] pin]]
  set margin($name) [format %.3f [expr {[$end margin] * 1e9}]]
  set crpr($name)   [format %.3f [expr {[$end check_crpr] * 1e9}]]
  set start($name)  [get_full_name [get_property $end startpoint]]
  set cells {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$previous ne "" && [lindex $previous 0] eq $cell && [regexp {^hold\d+$} $cell]} {
      lappend cells $cell [format %.4f [expr {[get_property $point arrival] - [lindex $previous 1]}]]
    }
    set previous [list $cell [get_property $point arrival]]
  }
  set hold_cells($name) $cells
}

# ---- Clock tree of clk -----------------------------------------------------

# The walk follows the tree structurally from the clk pad through buffers,
# inverters, gates and test clock muxes, so that shift mode finds the same
# flops as func mode. Each flop is marked with the unit gate above it.
set tree_cells {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_mux2_* sg13g2_IOPad*}
set clock_net [[$block findBTerm clk] getNet]
set queue [list $clock_net ""]
set flops {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net gate]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set port   [[$iterm getMTerm] getName]
    if {[string match sg13g2_*df* $master] && $port eq "CLK"} {
      lappend flops "[$inst getName]/CLK" $gate
      continue
    }
    set below $gate
    if {[$inst getName] in $::gates} {
      set below [$inst getName]
    }
    foreach pattern $tree_cells {
      if {[string match $pattern $master] && $port ni {S GATE SCE}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] $below
          }
        }
        break
      }
    }
  }
}
if {[llength $flops] < 1000} {
  fail "clk tree walk found [expr {[llength $flops] / 2}] flops"
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return nan
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

set arrivals {}
foreach {flop gate} $flops {
  set arrival [get_property [get_pins $flop] arrival_max_rise]
  if {abs($arrival) > $unclocked} {
    continue
  }
  lappend arrivals $arrival
  lappend gate_arrivals($gate) $arrival
}
if {[llength $arrivals] < 1000} {
  fail "only [llength $arrivals] clocked flops on the clk tree"
}
set flop_median [median $arrivals]

# ---- Report ----------------------------------------------------------------

set tsv [open $out.tsv w]
set text [open $out.txt w]
puts $tsv [join {record name master kind setup hold library_hold crpr startpoint hold_cells} \t]
puts $text "SRAM inputs, $corner corner, $mode mode"
puts $text ""

foreach pin $input_pins {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  set master $pin_master($name)
  set kind $pin_kind($name)
  set library [expr {[info exists margin($name)] ? $margin($name) : "-"}]
  set removed [expr {[info exists crpr($name)] ? $crpr($name) : "-"}]
  set source  [expr {[info exists start($name)] ? $start($name) : "-"}]
  set cells   [expr {[info exists hold_cells($name)] ? [join $hold_cells($name) ,] : ""}]
  puts $tsv [join [list pin $name $master $kind [value $setup] [value $hold] $library $removed $source $cells] \t]

  set key $master,$kind
  lappend pins_of($key) $name
  foreach {variable number} [list worst_setup $setup worst_hold $hold] {
    if {abs($number) < $unclocked && (![info exists ${variable}($key)] || $number < [set ${variable}($key)])} {
      set ${variable}($key) $number
      if {$variable eq "worst_hold"} {
        set worst_hold_pin($key) $name
      }
    }
  }
  if {![info exists tight($key)]} {
    set tight($key) 0
  }
  if {abs($hold) < $unclocked && $hold < $hold_floor} {
    incr tight($key)
  }
}

puts $text [format "%-32s %-12s %5s %8s %8s %8s %8s %6s %6s" macro kind pins setup hold "lib hold" crpr "<0.10" cells]
foreach macro $macros {
  foreach kind $kinds {
    set key $macro,$kind
    if {![info exists pins_of($key)]} {
      continue
    }
    set setup [expr {[info exists worst_setup($key)] ? [value $worst_setup($key)] : "-"}]
    set hold  [expr {[info exists worst_hold($key)]  ? [value $worst_hold($key)]  : "-"}]
    set library "-"
    set removed "-"
    if {[info exists worst_hold_pin($key)] && [info exists margin($worst_hold_pin($key))]} {
      set library $margin($worst_hold_pin($key))
      set removed $crpr($worst_hold_pin($key))
    }
    set cells {}
    foreach name $pins_of($key) {
      if {[info exists hold_cells($name)]} {
        foreach {cell delay} $hold_cells($name) {
          dict set cells $cell 1
        }
      }
    }
    puts $text [format "%-32s %-12s %5d %8s %8s %8s %8s %6d %6d" $macro $kind [llength $pins_of($key)] \
                  $setup $hold $library $removed $tight($key) [dict size $cells]]
    puts $tsv [join [list kind $key $macro $kind $setup $hold $library $removed [llength $pins_of($key)] $tight($key)] \t]
  }
}

# ---- Read paths ------------------------------------------------------------

puts $text ""
puts $text [format "%-32s %8s" "read paths from A_DOUT" setup]
foreach pin $output_pins {
  set master $pin_master([get_full_name $pin])
  set setup [get_property $pin slack_max]
  if {abs($setup) < $unclocked && (![info exists read_setup($master)] || $setup < $read_setup($master))} {
    set read_setup($master) $setup
  }
}
foreach macro $macros {
  set setup [expr {[info exists read_setup($macro)] ? [value $read_setup($macro)] : "-"}]
  puts $text [format "%-32s %8s" $macro $setup]
  puts $tsv [join [list read $macro $macro A_DOUT $setup] \t]
}

# ---- Clock arrivals --------------------------------------------------------

puts $text ""
puts $text [format "%-40s %9s %7s %9s" "clock pin" arrival slew offset]
set clock_rows {}
foreach {sram master} $srams {
  foreach port $clock_pins {
    lappend clock_rows $sram/$port $master
  }
}
foreach gate $gates {
  lappend clock_rows $gate/CLK gate $gate/GCLK gate
}
foreach {name master} $clock_rows {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max_rise]
  set offset  [expr {abs($arrival) > $unclocked ? "-" : [format %.3f [expr {$flop_median - $arrival}]]}]
  puts $text [format "%-40s %9s %7s %9s" $name [value $arrival] [value $slew] $offset]
  puts $tsv [join [list clock $name $master - [value $arrival] [value $slew] $offset] \t]
}
puts $text [format "%-40s %9.3f %7s" "median of [llength $arrivals] clk tree flops" $flop_median ""]
puts $tsv [join [list flops median - - [format %.3f $flop_median] [llength $arrivals]] \t]

puts $text ""
puts $text [format "%-28s %6s %9s %9s %9s %9s" "flops below" count earliest median latest "from CLK"]
foreach gate [concat $gates [list ""]] {
  if {![info exists gate_arrivals($gate)]} {
    fail "no flops below [expr {$gate eq "" ? "the root" : $gate}]"
  }
  set values [lsort -real $gate_arrivals($gate)]
  set label [expr {$gate eq "" ? "no unit gate" : $gate}]
  set depth "-"
  if {$gate ne ""} {
    set depth [format %.3f [expr {[median $values] - [get_property [get_pins $gate/CLK] arrival_max_rise]}]]
  }
  puts $text [format "%-28s %6d %9.3f %9.3f %9.3f %9s" $label [llength $values] [lindex $values 0] \
                [median $values] [lindex $values end] $depth]
  puts $tsv [join [list below $label [llength $values] - [format %.3f [lindex $values 0]] [format %.3f [median $values]] \
                     [format %.3f [lindex $values end]] $depth] \t]
}

# ---- Unit gate enables -----------------------------------------------------

puts $text ""
puts $text [format "%-40s %8s %8s" "gate enable" setup hold]
foreach gate $gates {
  foreach port {GATE SCE} {
    set pin [get_pins $gate/$port]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $text [format "%-40s %8s %8s" $gate/$port [value $setup] [value $hold]]
    puts $tsv [join [list enable $gate/$port gate $port [value $setup] [value $hold]] \t]
  }
}

close $tsv
close $text
puts "sram_inputs: $corner $mode written to $out.txt"
