#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh   eqcheck proof of a layout netlist against the RTL
# ----------------------------------------------------------------------------

set -euo pipefail

for name in EQUIV_DIR EQUIV_NETLIST EQUIV_SYNTH_NETLIST EQUIV_MUXED_NETLIST EQUIV_SOURCES EQUIV_SDC DATA_WIDTH; do
  if [ -z "${!name:-}" ]; then
    echo "equivalence: $name is not set" >&2
    exit 2
  fi
done
for netlist in "$EQUIV_NETLIST" "$EQUIV_MUXED_NETLIST"; do
  if [ ! -s "$netlist" ]; then
    echo "equivalence: no netlist at $netlist" >&2
    exit 2
  fi
done

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-900}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in" "$work/layout/in"

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
pads=$platform/sg13g2_io_slow_1p08V_3p0V_125C.lib
libraries=(
  "$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$pads"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done

# ----------------------------------------------------------------------------
# Stages and reference
# ----------------------------------------------------------------------------

# Without the stages as hints the proof was still open after 20 minutes.
# The synthesis that writes them must give the flow's netlist byte for byte,
# or they guide the search through another design.
mkdir -p "$work/synth"
SYNTH_DIR=$work/synth SYNTH_THREADS=$threads DATA_WIDTH=$DATA_WIDTH \
  SYNTH_SOURCES="$EQUIV_SOURCES" SYNTH_SDC=$EQUIV_SDC EQUIV_STAGES=$work/in/stages \
  gatesyn tools/equiv_synth.tcl > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; exit 2; }
if ! cmp -s "$work/synth/gusty_tof.synth.v" "$EQUIV_SYNTH_NETLIST"; then
  echo "equivalence: the stages come from another netlist than $EQUIV_SYNTH_NETLIST" >&2
  exit 2
fi

# The synthesis read the test clock muxes in their synthesis view, and its
# stages lead from that view to the netlist without the muxes. The first
# proof pairs these two with the stages and hints. The second proves the
# layout netlist against the synthesized netlist with the kit muxes put back,
# which has the RTL's structure at the clock roots.
view_sources=""
for source in $EQUIV_SOURCES; do
  if [ "$(basename "$source")" = clock_mux.sv ]; then
    source=tools/clock_mux_synth.sv
  fi
  view_sources="$view_sources $source"
done
gatesyn ref --top gusty_tof -G "DATA_WIDTH=$DATA_WIDTH" "${library_options[@]}" \
  -o "$work/in/ref.v" --findings "$work/findings.txt" $view_sources > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 2; }

cp "$EQUIV_SYNTH_NETLIST" "$work/in/net.v"
cp "$EQUIV_MUXED_NETLIST" "$work/layout/in/golden.v"
cp "$EQUIV_NETLIST" "$work/layout/in/net.v"
cp "$work/in/ref.v.boxes" "$work/layout/in/ref.v.boxes"

# eqcheck takes a cell marked as a pad for a box and leaves its output free,
# so a constant on a pin would stop at the pad. The pads are read from a
# copy of their Liberty without these marks, which gives them their logic.
grep -v -E '^\s*(pad_cell|is_pad)\s*:\s*true\s*;' "$pads" > "$work/in/pads_logic.lib"
job_libraries=("${libraries[@]/#$pads/$work/in/pads_logic.lib}")

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The RTL leaves some values open (x), which synthesis may fill as it likes
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
fi

# Stitched chains reach the host output pins only in test mode, where the
# RTL drives zeros, so test mode is held off once scan flops are in
constants="scan_en: 0"
if grep -q -E '^ *sg13g2_sdf' "$work/layout/in/net.v"; then
  constants="scan_en: 0, test_mode: 0"
fi

# The hints name the keys that the job needs for the inferred clock gates
needs=$(sed -n 's/^# the job needs \(.*\)$/\1/p' "$work/in/stages/hints.lec")
if ! grep -q '^# generated-by' "$work/in/stages/hints.lec"; then
  echo "equivalence: no hints at $work/in/stages/hints.lec" >&2
  exit 2
fi
quoted=$(printf "'%s', " "${job_libraries[@]}")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gusty_tof'
verilog_design2_top: 'gusty_tof'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk', 'smp_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
${needs}
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

cat > "$work/layout/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gusty_tof'
verilog_design2_top: 'gusty_tof'
liberty_files: [${quoted%, }]
mode: replace
clock: ['clk', 'hclk', 'smp_clk', 'scan_clk']
control_rule: off
constants: {$constants}
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal
status=0
for job in "$work" "$work/layout"; do
  result=0
  (cd "$job" && eqcheck --config job.yaml > eqcheck.out 2>&1) || result=$?
  verdict=$(grep -h -m 1 -o 'Verdict: .*' "$job/eqcheck.out" || tail -n 5 "$job/eqcheck.out")
  echo "equivalence, $(basename "$job"): $verdict"
  if [ "$result" -ne 0 ]; then
    status=$result
  fi
done
exit "$status"
