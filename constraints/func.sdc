# ----------------------------------------------------------------------------
# func.sdc   functional mode timing constraints
# ----------------------------------------------------------------------------

# ---- Mode ------------------------------------------------------------------

# Hold test_mode low so that every test clock mux passes its functional clock
# and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low so that every scan flop takes its functional data input.
set_case_analysis 0 [get_ports scan_en]

# The kit's scan flops check SCD against CLK whatever SCE holds, so the chain
# links between clock trees would be timed as functional crossings. SCD is
# never sampled while scan_en is low, so its checks are disabled here. Shift
# mode times them.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# ---- Clocks ----------------------------------------------------------------

create_clock -name clk     -period  8.695 [get_ports clk]
create_clock -name hclk    -period 20.000 [get_ports hclk]
create_clock -name smp_clk -period 76.920 [get_ports smp_clk]

source [file join [file dirname [info script]] common.sdc]

# ---- Sample port, smp_clk --------------------------------------------------

set sample_data [get_ports {smp_data[*]}]

set_input_delay -clock smp_clk                        -max 17.0 $sample_data
set_input_delay -clock smp_clk                        -min  0.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -add_delay -max 17.0 $sample_data
set_input_delay -clock smp_clk -clock_fall -add_delay -min  0.0 $sample_data

set_input_delay -clock smp_clk -max 17.0 [get_ports smp_trig]
set_input_delay -clock smp_clk -min  0.0 [get_ports smp_trig]

# ---- Host link, hclk -------------------------------------------------------

set host_inputs  [get_ports {hin_data[*] hin_valid hout_ready}]
set host_outputs [get_ports {hout_data[*] hout_valid hin_ready}]

set_input_delay  -clock hclk -max 10.0 $host_inputs
set_input_delay  -clock hclk -min  2.0 $host_inputs
set_output_delay -clock hclk -max  8.0 $host_outputs
set_output_delay -clock hclk -min  0.0 $host_outputs

# ---- Resets ----------------------------------------------------------------

set resets [get_ports {rst_n hrst_n smp_rst_n}]

# The reset pins are asynchronous and here reach only the reset synchronizers.
# Bound them by 8 ns, a core clock period less margin, so that assertion lands
# within one core cycle in every domain, and cut hold because release is
# resynchronized.
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ---- Crossings between clk, hclk and smp_clk -------------------------------

# These clocks are asynchronous and meet only at two-flop synchronizers and
# Gray-pointer FIFOs. Bound every such path by 8 ns, less than one core clock
# period, so that a Gray pointer or FIFO word settles before the next capture
# edge, and cut hold, which a synchronizer cannot use.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk]    -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks smp_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk]    -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
