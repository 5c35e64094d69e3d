# ----------------------------------------------------------------------------
# synth.sdc   functional constraints for synthesis
# ----------------------------------------------------------------------------

# Synthesis builds the functional netlist. The test clock muxes are out of its
# view, so scan_clk reaches nothing here, and shift is timed from flow.sdc in
# layout and from shift.sdc in sign-off.

# ---- Clocks ----------------------------------------------------------------

create_clock -name clk      -period  8.695 [get_ports clk]
create_clock -name hclk     -period 20.000 [get_ports hclk]
create_clock -name smp_clk  -period 76.920 [get_ports smp_clk]

source [file join [file dirname [info script]] common.sdc]

# ---- Sample port, smp_clk --------------------------------------------------

set sample_data [get_ports {smp_data[*]}]

set_input_delay -clock smp_clk             -add_delay -max 17.0 $sample_data
set_input_delay -clock smp_clk             -add_delay -min  0.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -add_delay -max 17.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -add_delay -min  0.0 $sample_data

set_input_delay -clock smp_clk -add_delay -max 17.0 [get_ports smp_trig]
set_input_delay -clock smp_clk -add_delay -min  0.0 [get_ports smp_trig]

# ---- Host link, hclk -------------------------------------------------------

set host_inputs  [get_ports {hin_data[*] hin_valid hout_ready}]
set host_outputs [get_ports {hout_data[*] hout_valid hin_ready}]

set_input_delay  -clock hclk -add_delay -max 10.0 $host_inputs
set_input_delay  -clock hclk -add_delay -min  2.0 $host_inputs
set_output_delay -clock hclk -add_delay -max  8.0 $host_outputs
set_output_delay -clock hclk -add_delay -min  0.0 $host_outputs

# ---- Test controls and core reset ------------------------------------------

# Synthesis turns a load enable into a clock gate only where the register's
# asynchronous reset is timed, and here the core reset reaches the flops
# through the test bypass. test_mode, scan_en and rst_n are therefore timed
# to clk with 1 ns of input delay, which bounds the bypass and the reset
# recovery by the core clock period. These pins are static or asynchronous on
# the chip, and layout and sign-off constrain them as before.
set_input_delay 1.0 -clock clk [get_ports {test_mode scan_en rst_n}]

# The host and sample resets keep the 8 ns bound of the flow
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {hrst_n smp_rst_n}]

# ---- Crossings between clk, hclk and smp_clk -------------------------------

set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk]    -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks smp_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -from [get_clocks hclk]    -to [get_clocks smp_clk]
set_false_path -from [get_clocks smp_clk] -to [get_clocks hclk]
