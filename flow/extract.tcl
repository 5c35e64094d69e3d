# ----------------------------------------------------------------------------
# extract.tcl   parasitics of a routed DEF with the kit's rules
# ----------------------------------------------------------------------------

# Runs in the open timer's own session on a DEF, since the router's
# extraction reads 3 to 10% more capacitance than sign-off's (run 034). The
# technology LEF's cut resistances stand, as in sign-off's extraction, and
# the rules are the kit's nominal ones. One nominal SPEF is written, and each
# corner's copy scales its capacitance unit (spec 5.4.2).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
