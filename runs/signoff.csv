name,figure,value
gusty_tof,bench_idle_end_ns,394856
gusty_tof,bench_idle_start_ns,47056.2
gusty_tof,bench_symbol_cycles,5722
gusty_tof,bench_window_end_ns,1.00145e+06
gusty_tof,bench_window_start_ns,653652
gusty_tof,cell_area_um2,604850
gusty_tof,core_area_um2,3.30448e+06
gusty_tof,die_area_um2,6.9696e+06
gusty_tof,excepted_endpoints,646
gusty_tof,exceptions,15
gusty_tof,hold_slack_ns,0.051093
gusty_tof,max_delays_ns,8
gusty_tof,period_ns,8.695
gusty_tof,power_mw,17.0659
gusty_tof,setup_slack_ns,1.51576
gusty_tof,synth_cells,30900
gusty_tof,timed_endpoints,23517
gusty_tof,wire_length_um,2.35221e+06
