# ----------------------------------------------------------------------------
# finish.tcl   fill cells, final checks and the final views
# ----------------------------------------------------------------------------

source flow/setup.tcl

set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Decap cells take every gap of four sites or more, and plain fill the rest
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/finish_antennas.rpt
drt::check_drc -output_file $reports/finish_drc.rpt

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

set final $::env(FINAL_DIR)/gusty_tof
file mkdir $::env(FINAL_DIR)

write_db  $final.odb
write_def $final.def
write_verilog -remove_cells [concat $fill_cells bondpad_70x70] $final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
