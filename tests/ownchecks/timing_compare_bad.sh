#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# timing_compare_bad.sh   timing views and their comparison reject bad inputs
# ----------------------------------------------------------------------------

# Run from the project's root with OPENROAD and ROUTER set, as the Makefile
# does. TIMING_BUILD names a build folder that holds the ECO's layout and
# SPEF, the final DEF and sign-off's output. Every case must exit non-zero
# with a FAIL line, and the good pair must pass.

set -u

work=${WORK:-build/checks/timing_compare_bad}
build=${TIMING_BUILD:-build}
constraints=${TIMING_CONSTRAINTS:-constraints}
threads=${THREADS:-4}
limit=${TIMING_TIMEOUT:-900}
layout=${TIMING_FLOW_DB:-$build/layout/6_eco.odb}
spef=${TIMING_FLOW_SPEF:-$build/layout/6_eco.spef}
signoff=$build/signoff/gusty_tof
report=$signoff/report.json
mkdir -p "$work"
failures=0

for tool in "${OPENROAD:-}" "${ROUTER:-}"; do
  if [ -z "$tool" ] || ! command -v "${tool%% *}" > /dev/null; then
    echo "FAIL  timing_compare_bad  OPENROAD and ROUTER must name installed tools"
    exit 1
  fi
done

for input in "$layout" "$spef" "$build/final/gusty_tof.def" \
             "$signoff/parasitics/slow_1p08V_125C.spef" "$signoff/timing/func/slow_1p08V_125C/effective.sdc" \
             "$report"; do
  if [ ! -r "$input" ]; then
    echo "FAIL  timing_compare_bad  no $input"
    exit 1
  fi
done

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

# The ECO's layout and parasitics under one mode's constraints, by the router
flow_view() {
  local mode=$1 corner=$2 out=$3
  env TIMING_DB="$layout" TIMING_SPEF="$spef" TIMING_SPEF_SCOPE=corner \
    TIMING_SDC="$constraints/$mode.sdc" TIMING_CORNER="$corner" TIMING_MODE="$mode" TIMING_THREADS="$threads" \
    TIMING_OUT="$out" timeout "$limit" $ROUTER scripts/timing_view.tcl > "$out.log" 2>&1
}

compare() {
  python3 scripts/timing_compare.py --report "$report" "$@"
}

# ---- Good pair -------------------------------------------------------------

env TIMING_DEF="$build/final/gusty_tof.def" TIMING_SPEF="$signoff/parasitics/slow_1p08V_125C.spef" \
  TIMING_SDC="$signoff/timing/func/slow_1p08V_125C/effective.sdc" TIMING_SDC_CAP_UNIT=fF TIMING_CORNER=slow \
  TIMING_MODE=func TIMING_THREADS="$threads" TIMING_OUT="$work/signoff.txt" \
  timeout "$limit" $OPENROAD -no_init -exit scripts/timing_view.tcl > "$work/signoff.txt.log" 2>&1 \
  || { echo "FAIL  timing_compare_bad  sign-off view, see $work/signoff.txt.log"; exit 1; }
for view in "func slow flow" "shift slow shift" "func fast fast"; do
  set -- $view
  flow_view "$1" "$2" "$work/$3.txt" || { echo "FAIL  timing_compare_bad  view $3, see $work/$3.txt.log"; exit 1; }
done
if ! compare --flow "$work/flow.txt" --signoff "$work/signoff.txt" > "$work/good.txt"; then
  echo "not accepted  the ECO's func view against sign-off's"
  failures=$((failures + 1))
fi

# ---- Timing view -----------------------------------------------------------

expect_fail "view, missing parasitics" \
  env TIMING_DB="$layout" TIMING_SPEF="$work/missing.spef" TIMING_SDC="$constraints/func.sdc" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl
expect_fail "view, missing layout" \
  env TIMING_DB="$work/missing.odb" TIMING_SPEF="$spef" TIMING_SDC="$constraints/func.sdc" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl
expect_fail "view, unknown corner" \
  env TIMING_DB="$layout" TIMING_SPEF="$spef" TIMING_SDC="$constraints/func.sdc" \
  TIMING_CORNER=typ TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl

sed 's/^\*DESIGN .*/*DESIGN "other"/' "$spef" > "$work/other.spef"
expect_fail "view, parasitics of another design" \
  env TIMING_DB="$layout" TIMING_SPEF="$work/other.spef" TIMING_SDC="$constraints/func.sdc" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl

head -c 200000 "$spef" > "$work/cut.spef"
expect_fail "view, parasitics cut off" \
  env TIMING_DB="$layout" TIMING_SPEF="$work/cut.spef" TIMING_SDC="$constraints/func.sdc" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl

# Whole nets removed, so the file still reads and leaves them bare
awk '/^\*D_NET/ { count++; skip = count % 2 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
  "$spef" > "$work/half.spef"
expect_fail "view, half the nets without parasitics" \
  env TIMING_DB="$layout" TIMING_SPEF="$work/half.spef" TIMING_SDC="$constraints/func.sdc" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl

printf '# no clock\n' > "$work/unclocked.sdc"
expect_fail "view, constraints without a clock" \
  env TIMING_DB="$layout" TIMING_SPEF="$spef" TIMING_SDC="$work/unclocked.sdc" \
  TIMING_CORNER=slow TIMING_MODE=func TIMING_OUT="$work/bad.txt" timeout "$limit" $ROUTER scripts/timing_view.tcl

# ---- Comparison ------------------------------------------------------------

expect_fail "compare, missing flow view" \
  compare --flow "$work/missing.txt" --signoff "$work/signoff.txt"
expect_fail "compare, missing report" \
  python3 scripts/timing_compare.py --flow "$work/flow.txt" --signoff "$work/signoff.txt" --report "$work/missing.json"

printf '{"figures": {"setup_slack_ns": 1.0}}\n' > "$work/no_figure.json"
expect_fail "compare, report without the mode's figures" \
  python3 scripts/timing_compare.py --flow "$work/flow.txt" --signoff "$work/signoff.txt" --report "$work/no_figure.json"

expect_fail "compare, flow view at another corner" \
  compare --flow "$work/fast.txt" --signoff "$work/signoff.txt"
expect_fail "compare, flow view of another mode" \
  compare --flow "$work/shift.txt" --signoff "$work/signoff.txt"
expect_fail "compare, the flow's view given as sign-off's" \
  compare --flow "$work/flow.txt" --signoff "$work/flow.txt"
# The ECO's own view must pass a 10 ps limit, and fail it 15 ps late
eco_view=$build/reports/eco_timing/func_slow.txt
if [ ! -r "$eco_view" ]; then
  echo "no input      the ECO's view $eco_view (make eco-timing)"
  failures=$((failures + 1))
else
  if ! compare --flow "$eco_view" --signoff "$work/signoff.txt" --limit-ps 10 > "$work/eco_good.txt"; then
    echo "not accepted  the ECO's view within 10 ps of sign-off's"
    failures=$((failures + 1))
  fi
  awk '/^(worst|setup|hold) / { $NF = sprintf("%.4f", $NF - 0.015) } { print }' "$eco_view" > "$work/eco_late.txt"
  expect_fail "compare, flow view 15 ps beyond a 10 ps limit" \
    compare --flow "$work/eco_late.txt" --signoff "$work/signoff.txt" --limit-ps 10
fi

# Every instance renamed stands for a flow view of another layout
sed 's/^\(setup\|hold\)\( *\)u_core\./\1\2u_other./' "$work/flow.txt" > "$work/renamed.txt"
expect_fail "compare, flow view of another layout" \
  compare --flow "$work/renamed.txt" --signoff "$work/signoff.txt"

# Every slack of sign-off's view 5 ps better
awk '/^(worst|setup|hold) / { $NF = sprintf("%.4f", $NF + 0.005) } { print }' "$work/signoff.txt" > "$work/shifted.txt"
expect_fail "compare, sign-off view 5 ps off its figures" \
  compare --flow "$work/flow.txt" --signoff "$work/shifted.txt"

sed 's/^\(worst  setup .*\) \([-0-9.]*\)$/\1 9.9999/' "$work/signoff.txt" > "$work/worst_edited.txt"
expect_fail "compare, worst slack unlike the worst endpoint" \
  compare --flow "$work/flow.txt" --signoff "$work/worst_edited.txt"

head -n 60 "$work/signoff.txt" > "$work/short.txt"
expect_fail "compare, sign-off view cut short" \
  compare --flow "$work/flow.txt" --signoff "$work/short.txt"

{ cat "$work/signoff.txt"; echo "setup u_core.u_extra/D not-a-number"; } > "$work/garbled.txt"
expect_fail "compare, unparsed line" \
  compare --flow "$work/flow.txt" --signoff "$work/garbled.txt"

if [ "$failures" -ne 0 ]; then
  echo "FAIL  timing_compare_bad  $failures cases were not rejected"
  exit 1
fi
echo "PASS  timing_compare_bad  every case was rejected and the good pair passed"
