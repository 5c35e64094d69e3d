# ----------------------------------------------------------------------------
# pads.tcl   pad ring: pads by side, corners, fillers, bond pads
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Pad order
# ----------------------------------------------------------------------------

# Signal pads are named by their port, supply pads by kind. South and north
# run west to east, west and east run south to north. Each clock pad sits
# between supply pads. clk faces the south corridor with the host output
# pads beside it, and smp_clk faces channel B, where the sample port is.
set pad_order(south) {
  IOVDD test_mode scan_en rst_n hrst_n hout_ready hout_valid hout_data[0]
  hout_data[1] IOVSS VDD clk VSS hclk IOVDD scan_clk IOVSS hout_data[2]
  hout_data[3] hout_data[4] hout_data[5] hout_data[6] hout_data[7]
}
set pad_order(west) {
  IOVDD IOVSS smp_rst_n smp_trig smp_data[0] smp_data[1] smp_data[2] VSS
  smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7] VDD smp_clk VDD
  smp_data[8] smp_data[9] smp_data[10] smp_data[11] IOVDD IOVSS
}
set pad_order(east) {
  IOVDD IOVSS hin_ready hin_valid VSS hin_data[0] hin_data[1] hin_data[2]
  VDD hin_data[3] hin_data[4] hin_data[5] VSS hin_data[6] hin_data[7]
  IOVDD IOVSS
}
set pad_order(north) {
  IOVDD VDD VSS IOVSS IOVDD VDD VSS IOVSS IOVDD IOVSS
}

set supply_masters(VDD)   sg13g2_IOPadVdd
set supply_masters(VSS)   sg13g2_IOPadVss
set supply_masters(IOVDD) sg13g2_IOPadIOVdd
set supply_masters(IOVSS) sg13g2_IOPadIOVss

# ----------------------------------------------------------------------------
# Pad instances by query
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# A signal pad is the pad cell whose pad pin is on the port's net
proc signal_pad {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$inst getName]
    }
  }
  error "no pad cell on port $port"
}

# Supply pads carry their side in the instance name
proc supply_pads {block master side} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*_${side}_*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

foreach side {south west east north} {
  foreach kind {VDD VSS IOVDD IOVSS} {
    set free($side,$kind) [supply_pads $block $supply_masters($kind) $side]
  }
  set pad_names($side) {}
  foreach entry $pad_order($side) {
    if {[info exists supply_masters($entry)]} {
      if {[llength $free($side,$entry)] == 0} {
        error "too few $entry pads on the $side side"
      }
      lappend pad_names($side) [lindex $free($side,$entry) 0]
      set free($side,$entry) [lrange $free($side,$entry) 1 end]
    } else {
      lappend pad_names($side) [signal_pad $block $entry]
    }
  }
  foreach kind {VDD VSS IOVDD IOVSS} {
    if {[llength $free($side,$kind)] > 0} {
      error "$side pads left out of the order: $free($side,$kind)"
    }
  }
}

set listed [concat $pad_names(south) $pad_names(west) $pad_names(east) $pad_names(north)]
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [lsearch -exact $listed [$inst getName]] < 0} {
    error "pad [$inst getName] has no side"
  }
}

# ----------------------------------------------------------------------------
# Pad rows and placement
# ----------------------------------------------------------------------------

# The I/O cells start 140 um in from the die edge: a 70 um seal-ring offset
# and the 70 um bond pad
set io_offset 140.0
set io_length 180.0

make_fake_io_site -name io_site        -width 1          -height $io_length
make_fake_io_site -name io_corner_site -width $io_length -height $io_length
make_io_sites -horizontal_site io_site -vertical_site io_site -corner_site io_corner_site -offset $io_offset

place_pads -row IO_SOUTH -mode uniform $pad_names(south)
place_pads -row IO_WEST  -mode uniform $pad_names(west)
place_pads -row IO_EAST  -mode uniform $pad_names(east)
place_pads -row IO_NORTH -mode uniform $pad_names(north)

place_corners sg13g2_Corner

foreach row {IO_SOUTH IO_WEST IO_EAST IO_NORTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

connect_by_abutment

# The bond pad lies outside the I/O cell, over its pad pin. The command
# takes patterns, so the brackets of bus pads are escaped.
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [lmap name $listed {string map {[ \\[ ] \\]} $name}]

remove_io_rows

# The bond pads carry the port pins on TopMetal2. Signal nets keep to Metal5
# and below, so each signal pin is drawn again on the bond pad's Metal5,
# which is the same metal stack. Supply pins stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 {*}$corners
    $bpin setPlacementStatus FIRM
  }
}
