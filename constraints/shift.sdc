# ----------------------------------------------------------------------------
# shift.sdc   scan shift and slow capture timing constraints
# ----------------------------------------------------------------------------

# ---- Mode ------------------------------------------------------------------

# Hold test_mode high so that scan_clk reaches every flop through the test
# clock muxes, every clock gate is open and the reset pins bypass their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Hold the reset pins inactive, as the tester does, so that no flop is reset
# while the chains shift.
set_case_analysis 1 [get_ports {rst_n hrst_n smp_rst_n}]

# ---- Clocks ----------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

source [file join [file dirname [info script]] common.sdc]

# ---- Scan enable and tester inputs, scan_clk -------------------------------

# scan_en stays free, so shift and capture paths are both timed.
set tester_inputs [get_ports {scan_en hin_data[*] hin_valid hout_ready smp_data[*] smp_trig}]

set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min  2.0 $tester_inputs

# ---- Scan outputs and host link outputs, scan_clk --------------------------

set host_outputs [get_ports {hout_data[*] hout_valid hin_ready}]

set_output_delay -clock scan_clk -max 8.0 $host_outputs
set_output_delay -clock scan_clk -min 0.0 $host_outputs
