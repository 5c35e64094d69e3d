# ----------------------------------------------------------------------------
# scan_swap.tcl   replace every flop by its scan twin
# ----------------------------------------------------------------------------

# The scan data inputs stay open until the chains are stitched after global
# placement.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Scan twins ------------------------------------------------------------

# Each twin keeps the pins of its flop and adds SCD and SCE
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_twin(sg13g2_dfrbp_1)  sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2)  sg13g2_sdfrbp_2

# ---- Scan enable net -------------------------------------------------------

set scan_en_pad [$block findInst u_pad_scan_en]
if {$scan_en_pad eq "NULL"} {
  error "scan swap: no pad u_pad_scan_en"
}
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en_core]
  [$scan_en_pad findITerm p2c] connect $scan_en_net
}

# ---- Swap ------------------------------------------------------------------

# The kit flops cannot take a new master in place, since the scan twin has
# more pins, so each flop is rebuilt under its own name with its own nets.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists scan_twin($master)]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl\[hl\]* $master]} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
}

foreach inst $flops {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set pins   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped($master)
}

# ---- Inferred clock gates --------------------------------------------------

# Synthesis ties the test enable of the gates that it infers low. Each is
# moved to scan_en, so that shift reaches every flop behind them, and the
# tie cells and buffers left without a load go. The unit gates keep test_mode.
set inferred 0
set freed    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_core.u_cg_* [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set old    [$enable getNet]
  $enable disconnect
  $enable connect $scan_en_net
  incr inferred

  while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      set next NULL
    } elseif {[string match sg13g2_buf_* $master]} {
      set next [[$cell findITerm A] getNet]
    } else {
      break
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    incr freed
    set old $next
  }
}
puts [format "scan swap: %d inferred clock gates on scan_en net, %d tie cells and buffers removed" $inferred $freed]

foreach master [lsort [array names swapped]] {
  puts [format "scan swap: %5d %s -> %s" $swapped($master) $master $scan_twin($master)]
}
puts [format "scan swap: %d flops on scan_en net %s" [llength $flops] [$scan_en_net getName]]
