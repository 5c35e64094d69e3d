# ----------------------------------------------------------------------------
# sram_schedule.tcl   SRAM clock offsets and their tolerance
# ----------------------------------------------------------------------------

# Offsets in ns before the median late arrival at clk's flop clock pins, by
# macro type and corner, and the tolerance of each pin (spec 5.4.1)

set sram_offset(RM_IHPSG13_1P_512x64_c2_bm_bist,slow)  0.69
set sram_offset(RM_IHPSG13_1P_512x64_c2_bm_bist,fast)  0.30
set sram_offset(RM_IHPSG13_1P_512x32_c2_bm_bist,slow)  0.62
set sram_offset(RM_IHPSG13_1P_512x32_c2_bm_bist,fast)  0.25
set sram_offset(RM_IHPSG13_1P_256x32_c2_bm_bist,slow)  0.10
set sram_offset(RM_IHPSG13_1P_256x32_c2_bm_bist,fast)  0.05

set sram_tolerance(slow)  0.07
set sram_tolerance(fast)  0.06
