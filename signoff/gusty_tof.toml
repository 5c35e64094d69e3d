# ----------------------------------------------------------------------------
# gusty_tof.toml   sign-off configuration of the gusty-tof chip
# ----------------------------------------------------------------------------

include = "signoff/gusty_tof.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/gusty_tof.v"
def   = "build/final/gusty_tof.def"
gds   = "build/final/gusty_tof.gds"

# The pad cells and bond pads have views of their own beside the kit's
# technology and standard cell LEF.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The kit's own views are named, because the layout platform's copy of the
# 512x64 view gives its output capacitance limit in the wrong unit.

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib.slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib.slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib.slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ----------------------------------------------------------------------------
# Corners, ports and crossings
# ----------------------------------------------------------------------------
# Pad Liberty at each locked corner

# The I/O cells have no view in the kit's stdcell set, so each corner takes
# the pad library at its own supply and temperature.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Ports in shift mode

# In shift mode (which covers slow capture) the sample pins are driven by the
# tester on scan_clk, like the host link pins. The limits give them a budget
# in func only, so shift needs its own entry.
[[timing.port]]
name     = ["smp_data*", "smp_trig"]
modes    = ["shift"]
input_ns = [2.0, 10.0]

# Output pads facing the board

[[timing.macro_pin]]
name   = ["u_pad_hout_valid/pad", "u_pad_hin_ready/pad", "u_pad_hout_data*/pad"]
reason = "each sg13g2_IOPadOut16mA drives the 10 pF board load, inside its delay tables (1 to 15 pF); its Liberty max_capacitance (2.10 pF slow, 4.21 pF typical, 6.50 pF fast) is only where the library default 1.2 ns transition is reached, and at 10 pF the outputs meet the 12 ns clock-to-out budget with 4.47 ns to spare at the slow corner, with enough I/O supply pads beside them (doc/spec.rst section 7.5)"

# Crossings

# Resets: pins into the reset synchronizers, func only. In shift the pins are
# held inactive by case analysis, so they start no crossing there.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hrst_n", "smp_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted directly and released through the two-flop reset_sync of their own domain"

# The core's synchronized reset into the link and sample domains
[[crossing]]
scheme = "reset"
from   = ["u_core.u_rst_clk.stages[1]"]
to     = ["u_core.u_rst_core_hclk.stages*", "u_core.u_rst_core_smp.stages*"]
modes  = ["func"]
reason = "the core domain's reset clears the two-flop reset_sync u_rst_core_hclk on hclk and u_rst_core_smp on smp_clk at once, so a pulse shorter than their clock period or one given while their clock is stopped is held there until two of their own edges have passed"

# Reset state of one domain seen by another
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rst_smp_clk.stages*", "u_core.link_cleared", "u_core.sample_cleared"]
reason = "the sample domain's reset reaches the sequencer through sync_2ff on clk. link_cleared and sample_cleared fall with the core reset or their own domain's reset and rise once their domain's FIFO sides have been held in reset, and reach clk through sync_2ff, which holds the core sides of the crossing FIFOs in reset until then"

# Sample port clock gate enable, from the sequencer on clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_seq.smp_on"]
reason = "the smp_port gate enable passes through sync_2ff on smp_clk, so the gate never sees it change near its own edge"

# The sample port's enable as the port sees it, back to the sequencer on clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sync_smp_on.q"]
reason = "the enable that the smp_port gate uses returns through sync_2ff on clk, so that a START waits until the port has stopped"

# Gray pointers of the three FIFOs
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_fifo.wgray*", "u_core.u_sample_fifo.rgray*",
          "u_core.u_in_fifo.wgray*", "u_core.u_in_fifo.rgray*",
          "u_core.u_out_fifo.wgray*", "u_core.u_out_fifo.rgray*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, into sync_2ff of the other side"

# FIFO words, read once the synchronized write pointer shows them
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_fifo.storage*", "u_core.u_in_fifo.storage*", "u_core.u_out_fifo.storage*"]
reason = "FIFO words are written before the Gray write pointer that covers them moves, and read only once that pointer has passed the read side's synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# With test_mode and scan_en low every scan flop takes its functional input
# and the scan-out muxes pass the host output data, so the netlist is compared
# with the RTL in functional mode.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops, lockup latches and the eight chains are added in layout after synthesis, and in test mode the chain ends reach hout_data through the scan-out muxes"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next, open while the clock of the flop ahead of them is low"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# A stuck read data bit in one buffer bank must be reported as memory 3
[[fault]]
patch   = "tests/faults/buf1_b0_read_bit.patch"
command = "make bist-detail"
says    = "memory 3 u_buf1_b0 failed"

# A stuck address line aliases words of one accumulator bank, which March C-
# must find as memory 7
[[fault]]
patch   = "tests/faults/acc_up_b0_address_bit.patch"
command = "make bist-detail"
says    = "memory 7 u_acc_up_b0 failed"

# A read data bit of the twiddle memory stuck at 0 must be reported as memory 11
[[fault]]
patch   = "tests/faults/twiddle_read_bit.patch"
command = "make bist-detail"
says    = "memory 11 u_twiddle failed"
