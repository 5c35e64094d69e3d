#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bad_inputs.sh   each own check rejects a missing or bad input
# ----------------------------------------------------------------------------

# Run from the project's root with SIMULATOR and OPENROAD set, as the
# Makefile does. Every case must exit non-zero with a FAIL line.

set -u

work=${WORK:-build/checks/bad_inputs}
mkdir -p "$work"
missing=$work/missing.def
failures=0

expect_fail() {
  local name=$1
  shift
  local output
  if output=$("$@" 2>&1); then
    echo "not rejected  $name"
    failures=$((failures + 1))
  elif ! grep -q '^FAIL' <<< "$output"; then
    echo "no FAIL line  $name"
    failures=$((failures + 1))
  else
    echo "rejected      $name: $(grep -m 1 '^FAIL' <<< "$output")"
  fi
}

# ---- Gated-flop share ------------------------------------------------------

expect_fail "gated share, missing netlist" \
  python3 scripts/gated_share.py "$work/missing.v"
expect_fail "gated share, no netlist" \
  python3 scripts/gated_share.py design.json
expect_fail "gated share, half the flops gated" \
  python3 scripts/gated_share.py tests/ownchecks/gated_half.v

# Four flops behind an inferred gate on hclk, which has no unit gate, and one
# behind a unit gate. The second netlist moves the inferred gate behind the
# unit gate, which must pass
expect_fail "gated share, inferred gate on a clock without unit gate" \
  python3 scripts/gated_share.py tests/ownchecks/gated_inferred_free.v
if ! python3 scripts/gated_share.py tests/ownchecks/gated_inferred_unit.v > /dev/null; then
  echo "not accepted  gated share, inferred gate behind a unit gate"
  failures=$((failures + 1))
fi

# ---- Four-state outputs ----------------------------------------------------

expect_fail "xprop, missing netlist" \
  python3 scripts/xprop_check.py --netlist "$work/missing.v" --work "$work/xprop" --simulator "$SIMULATOR"
expect_fail "xprop, netlist that does not build" \
  python3 scripts/xprop_check.py --netlist tests/ownchecks/gated_half.v --work "$work/xprop" \
  --simulator "$SIMULATOR"

# ---- Layout checks ---------------------------------------------------------

expect_fail "power, missing layout" \
  python3 scripts/power_report.py --def "$missing" --work "$work/power" --report "$work/power.txt" \
  --simulator "$SIMULATOR" --activity "" --openroad "$OPENROAD"
expect_fail "port skew, missing layout" \
  env SKEW_DEF="$missing" SKEW_REPORT="$work/port_skew.txt" $OPENROAD -no_init -exit scripts/port_skew.tcl
expect_fail "clock tree, missing layout" \
  env TREE_DEF="$missing" TREE_REPORT="$work/clock_tree.txt" $OPENROAD -no_init -exit scripts/clock_tree.tcl

# The flow's SRAM clock schedule, and a copy that lacks one macro type
schedule=$work/sram_schedule.tcl
cp flow/sram_schedule.tcl "$schedule"
grep -v 256x32 "$schedule" > "$work/sram_schedule_short.tcl"

tree_check() {
  env TREE_DEF="$1" TREE_SCHEDULE="$2" TREE_REPORT="$work/clock_tree.txt" \
    $OPENROAD -no_init -exit -threads 4 scripts/clock_tree.tcl
}

# Like expect_fail, but the FAIL line must match a pattern, and the output
# stays in tree_output for further checks
expect_fail_line() {
  local name=$1 pattern=$2
  shift 2
  if tree_output=$("$@" 2>&1); then
    echo "not rejected  $name"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL.*$pattern" <<< "$tree_output"; then
    echo "no FAIL line  $name: none matches '$pattern'"
    failures=$((failures + 1))
  else
    echo "rejected      $name: $(grep -m 1 "^FAIL.*$pattern" <<< "$tree_output")"
  fi
}

# The clock pins of one leaf net of the placed tree moved onto another leaf
# net, which then drives more than the kit's 8 loads
cts_def=${CTS_DEF:-build/layout/3_cts.def}
if [ -r "$cts_def" ]; then
  python3 -c 'import re, sys
text = open(sys.argv[1]).read()
nets = [match for match in re.finditer(r"- (clknet_leaf_\S+) ([^;]*);", text)
        if len(re.findall(r"\( \S+ CLK \)", match.group(2))) >= 4][:2]
target, source = nets
moved = re.findall(r"\( \S+ CLK \)", source.group(2))
kept = re.sub(r"\( \S+ CLK \)\s*", "", source.group(2))
grown = " ".join(moved) + " " + target.group(2)
text = (text[:target.start()] + f"- {target.group(1)} {grown};" + text[target.end():source.start()]
        + f"- {source.group(1)} {kept};" + text[source.end():])
open(sys.argv[2], "w").write(text)' "$cts_def" "$work/crowded.def"
  expect_fail_line "clock tree, a leaf net with more than 8 loads" "more than 8 loads" \
    env TREE_DEF="$work/crowded.def" TREE_SCHEDULE="$schedule" TREE_REPORT="$work/clock_tree.txt" \
    $OPENROAD -no_init -exit scripts/clock_tree.tcl
else
  echo "no input      clock tree, a leaf net with more than 8 loads: no $cts_def"
  failures=$((failures + 1))
fi

if [ -r "$cts_def" ]; then
  expect_fail_line "clock tree, missing SRAM clock schedule" "no readable SRAM clock schedule" \
    tree_check "$cts_def" "$work/missing_schedule.tcl"
  expect_fail_line "clock tree, schedule without the 256x32 SRAM" "no slow offset for RM_IHPSG13_1P_256x32" \
    tree_check "$cts_def" "$work/sram_schedule_short.tcl"
else
  echo "no input      clock tree, SRAM clock schedule: no $cts_def"
  failures=$((failures + 1))
fi

# An SRAM's A_CLK moved onto a net of the flops' tree sits at the flops'
# depth, as every SRAM clock pin of release 1.3 does. Placement estimates
# put most SRAM pins of the placed tree off their schedule already, so the
# pin moved is one that is on schedule as built, and it must be off it once
# moved.
tree_check "$cts_def" "$schedule" > /dev/null 2>&1
on_schedule=$(awk '$1 ~ /u_macro\/A_CLK$/ && $NF == "pass" {sub("/A_CLK", "", $1); print $1; exit}' \
  "$work/clock_tree.txt")
if [ -n "$on_schedule" ] && \
   moved=$(python3 tests/ownchecks/clock_tree_move.py sram "$cts_def" "$work/sram_late.def" "$on_schedule"); then
  pin=$(awk '{print $2}' <<< "$moved")
  baseline=$(grep -m 1 "^$pin " "$work/clock_tree.txt")
  if ! grep -q "^$pin .* pass$" <<< "$baseline"; then
    echo "not accepted  clock tree, $pin of $cts_def as built"
    failures=$((failures + 1))
  fi
  expect_fail_line "clock tree, an SRAM clock pin at the flops' depth" "SRAM clock pins are off" \
    tree_check "$work/sram_late.def" "$schedule"
  if ! grep -q "^$pin .* FAIL$" "$work/clock_tree.txt"; then
    echo "not rejected  clock tree, $pin once moved"
    failures=$((failures + 1))
  fi
else
  echo "no input      clock tree, an SRAM clock pin at the flops' depth: $cts_def"
  failures=$((failures + 1))
fi

# The routed layout must keep every clock within its skew bound and every
# SRAM pin on its schedule at both corners. Placement estimates of the tree
# are too coarse for the skew bound.
routed_def=${FINAL_DEF:-build/final/gusty_tof.def}
if [ -r "$routed_def" ]; then
  tree_output=$(tree_check "$routed_def" "$schedule" 2>&1)
  if ! grep -q "^PASS  SRAM" <<< "$tree_output"; then
    echo "not accepted  clock tree, SRAM clock pins of $routed_def"
    failures=$((failures + 1))
  fi
  for clock in clk hclk smp_clk; do
    for corner in slow fast; do
      if ! grep -q "^PASS  $clock .* at the $corner corner" <<< "$tree_output"; then
        echo "not accepted  clock tree, $clock skew at the $corner corner of $routed_def"
        failures=$((failures + 1))
      fi
    done
  done
else
  echo "no input      clock tree, skew of the routed layout: no $routed_def"
  failures=$((failures + 1))
fi

# A flop of clk moved onto the net of the root buffer
if python3 tests/ownchecks/clock_tree_move.py flop "$cts_def" "$work/flop_early.def" > /dev/null; then
  expect_fail_line "clock tree, a flop on the root net of clk" "clk skew .* above 0.35 ns" \
    tree_check "$work/flop_early.def" "$schedule"
else
  echo "no input      clock tree, a flop on the root net of clk: $cts_def"
  failures=$((failures + 1))
fi

expect_fail "scan shift, missing layout" \
  python3 scripts/scan_shift.py --def "$missing" --chains "$work/missing.txt" --out "$work/scan" \
  --simulator "$SIMULATOR"
expect_fail "scan shift, stitched netlist without scan" \
  python3 scripts/scan_shift.py --netlist tests/ownchecks/gated_half.v --chains design.json --out "$work/scan" \
  --simulator "$SIMULATOR"
expect_fail "IR map, missing activity" \
  env IR_DEF=design.json IR_SAIF="$work/missing.saif" IR_OUT="$work" IR_LIMITS=signoff/gusty_tof.limits.toml \
  $OPENROAD -no_init -exit scripts/ir_map.tcl

# ---- SRAM accesses ---------------------------------------------------------

# A record of three windows in which every enable is a write or a read, then
# copies with one fault each
memories="u_acc_dn_b0 u_acc_dn_b1 u_acc_up_b0 u_acc_up_b1 u_buf0_b0 u_buf0_b1 u_buf1_b0 u_buf1_b1
          u_buf2_b0 u_buf2_b1 u_twiddle"

access_record() {
  local dir=$1 load memory
  rm -rf "$dir"
  mkdir -p "$dir"
  for load in full partial idle; do
    for memory in $memories; do
      echo "SRAM gusty_tof_tb.dut.u_core.$memory.u_macro.probe from 1000 to 900000 edges 100 enables 30" \
           "writes 10 reads 20 others 0 unknown 0 raced 0 bist 0"
    done > "$dir/$load.activity.log"
  done
  python3 -c 'import json, sys
loads = ("full", "partial", "idle")
names = sys.argv[2:]
json.dump({"memories": names, "windows_ps": dict.fromkeys(loads, [1000, 900000]),
           "saif_enables": {load: dict.fromkeys(names, 30.0) for load in loads}},
          open(sys.argv[1] + "/access.json", "w"))' "$dir" $memories
}

access_record "$work/access_good"
if ! python3 scripts/power_report.py --access-only --work "$work/access_good" \
     --report "$work/access_good.txt" > /dev/null; then
  echo "not accepted  SRAM accesses, record with no fault"
  failures=$((failures + 1))
fi

access_record "$work/access_neither"
sed -i '/u_buf1_b0/s/reads 20 others 0/reads 19 others 1/' "$work/access_neither/full.activity.log"
expect_fail "SRAM accesses, an enable that is neither a write nor a read" \
  python3 scripts/power_report.py --access-only --work "$work/access_neither" --report "$work/access.txt"

access_record "$work/access_cut"
sed -i '/u_twiddle/d' "$work/access_cut/idle.activity.log"
expect_fail "SRAM accesses, a run that ends before the window does" \
  python3 scripts/power_report.py --access-only --work "$work/access_cut" --report "$work/access.txt"

access_record "$work/access_bist"
sed -i '/u_acc_up_b1/s/bist 0/bist 2/' "$work/access_bist/partial.activity.log"
expect_fail "SRAM accesses, BIST-port edges in a functional workload" \
  python3 scripts/power_report.py --access-only --work "$work/access_bist" --report "$work/access.txt"

mkdir -p "$work/rtl"
cp rtl/accum.sv rtl/peak.sv "$work/rtl/"
sed 's/a_twiddle_read_used/a_twiddle_read_seen/' rtl/fft.sv > "$work/rtl/fft.sv"
expect_fail "SRAM reader table, an assertion missing from the RTL" \
  python3 scripts/power_report.py --access-only --work "$work/access_good" --rtl "$work/rtl" \
  --report "$work/access.txt"

# ---- Memory BIST -----------------------------------------------------------

# A bench log cut off after the first BIST_DONE, with no verdict
printf '%s\n' "run bist, clk period 8.695 ns, cases from tests/cases" \
  "bist: first BIST: BIST_DONE detail 00" > "$work/bist_no_verdict.log"
expect_fail "BIST detail, log with no verdict" \
  python3 scripts/bist_detail.py --log "$work/bist_no_verdict.log"
expect_fail "BIST detail, missing log" \
  python3 scripts/bist_detail.py --log "$work/missing.log"

# A controller that keeps the failing memory of an earlier BIST, and a log
# whose BIST_DONE lines are gone
expect_fail "BIST faults, failing memory kept into the next BIST" \
  python3 scripts/bist_fault.py --simulator "$BENCH_SIMULATOR" --work "$work/bist_fault" \
  --patch tests/bist_fault/fail_id_kept.patch
printf '%s\n' "run bist_fault ends at 219.5 us" "BENCH PASS" > "$work/bist_fault_no_detail.log"
expect_fail "BIST faults, log with no BIST_DONE" \
  python3 scripts/bist_fault.py --log "$work/bist_fault_no_detail.log"

# ---- Mutant proofs ---------------------------------------------------------

# The control mutant reaches the output, so a table that claims it equal
# must fail, as must a table with no proof
printf '%s\n' "fft_rounding_bit  tests/mutants/fft_rounding_bit.patch  rtl/fft.sv  fft  paired  equal" \
  > "$work/proofs_wrong.txt"
expect_fail "mutant proofs, a mutant that changes the output claimed equal" \
  env MUTANT_TABLE="$work/proofs_wrong.txt" MUTANT_DIR="$work/mutant_proofs" DATA_WIDTH=14 \
  bash tools/mutant_proofs.sh
printf '# no rows\n' > "$work/proofs_empty.txt"
expect_fail "mutant proofs, empty table" \
  env MUTANT_TABLE="$work/proofs_empty.txt" MUTANT_DIR="$work/mutant_proofs" DATA_WIDTH=14 \
  bash tools/mutant_proofs.sh

# ---- Power by kind ---------------------------------------------------------

expect_fail "power kinds, missing power work folder" \
  python3 scripts/power_kinds.py --work "$work/missing" --report "$work/power_kinds.txt"

# ---- Clock-gate banks ------------------------------------------------------

expect_fail "gate banks, missing power work folder" \
  python3 scripts/gate_banks.py --work "$work/missing" --report "$work/gate_banks.txt"

# ---- Decap capacitance -----------------------------------------------------

expect_fail "decap capacitance, a cell the kit does not have" \
  python3 scripts/decap_cap.py "$work/decap" --report "$work/decap_cap.txt" --cells sg13g2_decap_8 sg13g2_decap_16
expect_fail "decap capacitance, missing layout" \
  python3 scripts/decap_cap.py "$work/decap" --report "$work/decap_cap.txt" --def "$missing"

# ---- Clock-gate assertions -------------------------------------------------

# Leaving the BIST command out of the control gate's enable is covered by the
# packet controller's busy term, so its assertion never fires
expect_fail "gate assertions, a narrowing that another term covers" \
  python3 scripts/gate_asserts.py --simulator "$BENCH_SIMULATOR" --patches tests/ownchecks/gates_covered \
  --work "$work/gates"
expect_fail "gate assertions, no patch" \
  python3 scripts/gate_asserts.py --simulator "$BENCH_SIMULATOR" --patches "$work/missing" --work "$work/gates"

# ---- Clock gates in reset -------------------------------------------------

# Each netlist holds one inferred gate in front of four reset flops. Its
# enable is a reset flop's Q in the first (shut in reset) and that Q inverted
# in the second (open in reset), which must pass
expect_fail "gate reset, an enable that is low in reset" \
  python3 scripts/gate_reset.py --netlist tests/ownchecks/gate_reset_shut.v --check --report "$work/gate_reset.txt"
expect_fail "gate reset, missing netlist" \
  python3 scripts/gate_reset.py --netlist "$work/missing.v" --check --report "$work/gate_reset.txt"
expect_fail "gate reset, netlist without an inferred gate" \
  python3 scripts/gate_reset.py --netlist tests/ownchecks/gated_half.v --check --report "$work/gate_reset.txt"
if ! python3 scripts/gate_reset.py --netlist tests/ownchecks/gate_reset_open.v --check \
     --report "$work/gate_reset_open.txt" > /dev/null; then
  echo "not accepted  gate reset, an enable that is high in reset"
  failures=$((failures + 1))
fi

# ---- Test clock muxes put back after synthesis -----------------------------

# A netlist without the clock pads has no clock net to put a mux on
expect_fail "clock mux insertion, netlist without the clock pads" \
  python3 scripts/clock_mux_insert.py tests/ownchecks/gated_half.v "$work/muxed.v"

# ---- Test clock mux structure ----------------------------------------------

# Small netlists with the clock pads, the three muxes and a few flops. The
# good one selects the third mux through an inverter pair, as layout does,
# and must pass
expect_fail "clock mux check, missing netlist" \
  python3 scripts/clock_mux_check.py "$work/missing.v"
expect_fail "clock mux check, mux inputs swapped" \
  python3 scripts/clock_mux_check.py tests/ownchecks/mux_swapped.v
expect_fail "clock mux check, select on scan_en" \
  python3 scripts/clock_mux_check.py tests/ownchecks/mux_select_scan_en.v
expect_fail "clock mux check, select inverted once" \
  python3 scripts/clock_mux_check.py tests/ownchecks/mux_select_inverted.v
expect_fail "clock mux check, a load on the pad side" \
  python3 scripts/clock_mux_check.py tests/ownchecks/mux_pad_load.v
if ! python3 scripts/clock_mux_check.py tests/ownchecks/mux_good.v > /dev/null; then
  echo "not accepted  clock mux check, muxes wired as intended"
  failures=$((failures + 1))
fi

# ---- Hold cells ------------------------------------------------------------

# The placed layout comes before any hold repair, so it holds no hold cell.
# A copy of the routed layout cut short loses the end of its COMPONENTS.
place_def=$(dirname "$cts_def")/2_3_place_detail.def
final_def=${FINAL_DEF:-build/final/gusty_tof.def}
expect_fail "hold cells, missing layout" \
  env HOLD_DEF="$missing" HOLD_TREE_DEF="$cts_def" HOLD_GR_DEF="$cts_def" HOLD_REPORT="$work/hold_cells.txt" \
  $OPENROAD -no_init -exit scripts/hold_cells.tcl
if [ -r "$place_def" ] && [ -r "$cts_def" ] && [ -r "$final_def" ]; then
  expect_fail "hold cells, a layout with no hold cell" \
    env HOLD_DEF="$place_def" HOLD_TREE_DEF="$cts_def" HOLD_GR_DEF="$cts_def" HOLD_REPORT="$work/hold_cells.txt" \
    $OPENROAD -no_init -exit scripts/hold_cells.tcl
  head -c 3000000 "$final_def" > "$work/cut.def"
  expect_fail "hold cells, a layout cut off in its COMPONENTS" \
    env HOLD_DEF="$work/cut.def" HOLD_TREE_DEF="$cts_def" HOLD_GR_DEF="$cts_def" HOLD_REPORT="$work/hold_cells.txt" \
    $OPENROAD -no_init -exit scripts/hold_cells.tcl
else
  echo "no input      hold cells: no $place_def, $cts_def or $final_def"
  failures=$((failures + 1))
fi

# ---- Reset windows ---------------------------------------------------------

# Limits below the measured windows, a missing SPEF, and a pin with no known
# first synchronizer flop
window_spef=${WINDOW_SPEF:-build/signoff/gusty_tof/parasitics/slow_1p08V_125C.spef}
expect_fail "reset window, missing parasitics" \
  env WINDOW_DEF="$final_def" WINDOW_SPEF="$work/missing.spef" WINDOW_CORNER=slow \
  WINDOW_REPORT="$work/reset_window.txt" $OPENROAD -no_init -exit scripts/reset_window.tcl
if [ -r "$final_def" ] && [ -r "$window_spef" ]; then
  expect_fail "reset window, limits below the windows" \
    env WINDOW_DEF="$final_def" WINDOW_SPEF="$window_spef" WINDOW_CORNER=slow WINDOW_LIMITS="rst_n 3.0 smp_rst_n 2.0" \
    WINDOW_REPORT="$work/reset_window.txt" $OPENROAD -no_init -exit scripts/reset_window.tcl
  expect_fail "reset window, a pin with no synchronizer named" \
    env WINDOW_DEF="$final_def" WINDOW_SPEF="$window_spef" WINDOW_CORNER=slow WINDOW_LIMITS="hrst_n 4.0" \
    WINDOW_REPORT="$work/reset_window.txt" $OPENROAD -no_init -exit scripts/reset_window.tcl
else
  echo "no input      reset window: no $final_def or $window_spef"
  failures=$((failures + 1))
fi

# ---- TopMetal2 space beside wide lines -------------------------------------

# Two 10 um rails 3 um apart along 200 um, and a GDS whose top cell has
# another name
klayout_python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
expect_fail "wide space, missing GDS" \
  $klayout_python scripts/wide_space.py --gds "$work/missing.gds" --topcell gusty_tof --report "$work/wide_space.txt"
if $klayout_python tests/ownchecks/wide_rails.py --space 3.0 --out "$work/wide_rails.gds"; then
  expect_fail "wide space, 10 um rails 3 um apart" \
    $klayout_python scripts/wide_space.py --gds "$work/wide_rails.gds" --topcell gusty_tof --report "$work/wide_space.txt"
  expect_fail "wide space, no cell of the chip's name" \
    $klayout_python scripts/wide_space.py --gds "$work/wide_rails.gds" --topcell chip --report "$work/wide_space.txt"
else
  echo "no input      wide space: tests/ownchecks/wide_rails.py failed"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL  bad_inputs  $failures cases were not rejected"
  exit 1
fi
echo "PASS  bad_inputs  every case was rejected"
