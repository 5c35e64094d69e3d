# ----------------------------------------------------------------------------
# scan_clock.tcl   scan_clk branches to the test clock muxes
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the trees below the muxes are final. The tree
# builder balances the three scan inputs of the test clock muxes as if they
# were flops, so the hclk mux beside the pad waits behind the long branch to
# the smp_clk mux, and both functional trees, which are shallow below their
# muxes, reach their flops late in shift (spec 5.4). Each of those two leaf
# buffers is hung below the root through one repeater at the midpoint, a
# drive-16 buffer where the leaf stands further than scan_hop from the root
# and a drive-4 one elsewhere. Hung on the root itself, the hclk flops came
# 0.2 ns before clk's in shift.
set scan_hop 1000.0

set scan_pad [$block findInst u_pad_scan_clk]
if {$scan_pad eq "NULL"} {
  error "no scan_clk input pad"
}
set scan_net "NULL"
foreach iterm [$scan_pad getITerms] {
  set net [$iterm getNet]
  if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set scan_net $net
  }
}
set scan_loads [input_loads $scan_net]
if {[llength $scan_loads] != 1 || ![is_tree_buffer [[lindex $scan_loads 0] getInst]]} {
  error "the scan_clk pad does not drive one tree buffer"
}
set scan_root     [[lindex $scan_loads 0] getInst]
set scan_root_net [[$scan_root findITerm X] getNet]

# Leaf buffers of the mux inputs
set scan_leaves {}
set nets [list $scan_root_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets current]
  foreach iterm [input_loads $current] {
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend nets [[$inst findITerm X] getNet]
    } elseif {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      lappend scan_leaves [[$current getFirstOutput] getInst]
    } else {
      error "scan_clk reaches [$inst getName] ahead of the test clock muxes"
    }
  }
}
if {[llength $scan_leaves] != 3} {
  error "scan_clk reaches [llength $scan_leaves] test clock muxes, not 3"
}

# Branches from the root
lassign [centre $scan_root] root_x root_y
foreach leaf $scan_leaves {
  set input [$leaf findITerm A]
  set above [$input getNet]
  if {$above eq $scan_root_net} {
    continue
  }
  lassign [centre $leaf] leaf_x leaf_y
  set distance [ord::dbu_to_microns [expr {abs($leaf_x - $root_x) + abs($leaf_y - $root_y)}]]
  set master   [expr {$distance > $scan_hop ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
  set base     [string map {. _} [$leaf getName]]
  set repeater [sram_new_buffer scanbuf_$base $master \
                  [expr {($root_x + $leaf_x) / 2}] [expr {($root_y + $leaf_y) / 2}]]
  set hop      [sram_new_net scannet_$base]
  [$repeater findITerm A] connect $scan_root_net
  [$repeater findITerm X] connect $hop
  $input disconnect
  $input connect $hop
  sram_prune $above
  puts [format "scan clock: %s %.0f um from the root, through %s" [$leaf getName] $distance $master]
}
