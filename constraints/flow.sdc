# ----------------------------------------------------------------------------
# flow.sdc   merged func and shift constraints for layout
# ----------------------------------------------------------------------------

# test_mode and scan_en stay free here, so that placement and routing repair
# the paths of both modes at once. Every port delay is added, so that sourcing
# the file again after the clock tree replaces each value and drops none.

# ---- Clocks ----------------------------------------------------------------

create_clock -name clk      -period  8.695 [get_ports clk]
create_clock -name hclk     -period 20.000 [get_ports hclk]
create_clock -name smp_clk  -period 76.920 [get_ports smp_clk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# The test clock muxes pass either scan_clk or a functional clock, never both,
# so a path between scan_clk and a functional clock cannot occur.
set_clock_groups -name test_clock_select -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {clk hclk smp_clk}]

source [file join [file dirname [info script]] common.sdc]

# ---- Sample port, smp_clk and scan_clk -------------------------------------

set sample_data [get_ports {smp_data[*]}]

set_input_delay -clock smp_clk             -add_delay -max 17.0 $sample_data
set_input_delay -clock smp_clk             -add_delay -min  0.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -add_delay -max 17.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -add_delay -min  0.0 $sample_data

set_input_delay -clock smp_clk -add_delay -max 17.0 [get_ports smp_trig]
set_input_delay -clock smp_clk -add_delay -min  0.0 [get_ports smp_trig]

set_input_delay -clock scan_clk -add_delay -max 10.0 [get_ports {smp_data[*] smp_trig}]
set_input_delay -clock scan_clk -add_delay -min  2.0 [get_ports {smp_data[*] smp_trig}]

# ---- Host link, hclk and scan_clk ------------------------------------------

set host_inputs  [get_ports {hin_data[*] hin_valid hout_ready}]
set host_outputs [get_ports {hout_data[*] hout_valid hin_ready}]

set_input_delay  -clock hclk     -add_delay -max 10.0 $host_inputs
set_input_delay  -clock hclk     -add_delay -min  2.0 $host_inputs
set_input_delay  -clock scan_clk -add_delay -max 10.0 $host_inputs
set_input_delay  -clock scan_clk -add_delay -min  2.0 $host_inputs
set_output_delay -clock hclk     -add_delay -max  8.0 $host_outputs
set_output_delay -clock hclk     -add_delay -min  0.0 $host_outputs
set_output_delay -clock scan_clk -add_delay -max  8.0 $host_outputs
set_output_delay -clock scan_clk -add_delay -min  0.0 $host_outputs

# ---- Test controls, scan_clk -----------------------------------------------

# test_mode is timed like scan_en, so that its net to the clock gates' test
# enables and the reset bypasses is buffered for the tester's timing.
set test_inputs [get_ports {test_mode scan_en}]

set_input_delay -clock scan_clk -add_delay -max 10.0 $test_inputs
set_input_delay -clock scan_clk -add_delay -min  2.0 $test_inputs

# test_mode is a static mode pin, set before the clocks start, so its arcs
# through the test clock mux selects are disabled rather than checked as
# clock gating.
set_disable_timing -from S -to X [get_cells {u_clk_mux.u_mux u_hclk_mux.u_mux u_smp_clk_mux.u_mux}]

# ---- Resets ----------------------------------------------------------------

set resets [get_ports {rst_n hrst_n smp_rst_n}]

# The reset pins are asynchronous. Bound them by 8 ns, a core clock period
# less margin, so that assertion lands within one core cycle in every domain,
# and cut hold because release is resynchronized. With test_mode free the
# bound also covers the synchronizer bypass to every flop.
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ---- Crossings between clk, hclk and smp_clk -------------------------------

# These clocks are asynchronous and meet only at two-flop synchronizers and
# Gray-pointer FIFOs. Bound every such path by 8 ns, less than one core clock
# period, so that a Gray pointer or FIFO word settles before the next capture
# edge, and cut hold, which a synchronizer cannot use. The same paths under
# scan_clk keep their hold check, which slow capture needs.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk]    -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks smp_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]    -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# ---- Scan links under functional clocks ------------------------------------

# With scan_en free, the stitched chains join the hclk and smp_clk trees, and
# join the host link pins to the clk and smp_clk trees through the chain heads
# and the scan output mux. No functional path does either, and scan_clk times
# every such link, so these paths are cut for the functional clocks.
set_false_path -from [get_clocks hclk]    -to [get_clocks smp_clk]
set_false_path -from [get_clocks smp_clk] -to [get_clocks hclk]
set_false_path -from $host_inputs -to [get_clocks {clk smp_clk}]
set_false_path -from [get_clocks {clk smp_clk}] -to $host_outputs
