# ----------------------------------------------------------------------------
# pdn.tcl   core supply ring, straps, rails and SRAM grids
# ----------------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring sits in the gap between core and pads and takes its supply from
# the pads' own rails. Metal1 rails join TopMetal1 by stacked vias. Its 10 um
# rails lie 3 um apart on TopMetal1 (east and west) and 5 um apart on
# TopMetal2 (north and south), the kit's recommended least space beside a
# TopMetal2 line over 5 um wide along a run of more than 50 um (TM2.bR).
# TopMetal1 has no such rule, and its rails hold the via stacks that block
# Metal2 to Metal5 beside the core, which global placement's routing
# estimate reads.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring    -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 5.0 -connect_to_pads
add_pdn_stripe  -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe  -grid core_grid -layer TopMetal2 -width 4.0  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 and the core grid never reaches
# them. Metal5 straps cross each macro, join VDD!, VDDARRAY! and VSS! and
# rise to the TopMetal1 straps. A pitch of 20 um puts a VDD strap over the
# 39 um band of VDD! pins in either orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -voltage_domains CORE

add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
