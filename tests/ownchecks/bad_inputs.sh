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
expect_fail "scan shift, missing layout" \
  python3 scripts/scan_shift.py --def "$missing" --chains "$work/missing.txt" --out "$work/scan" \
  --simulator "$SIMULATOR"
expect_fail "scan shift, stitched netlist without scan" \
  python3 scripts/scan_shift.py --netlist tests/ownchecks/gated_half.v --chains design.json --out "$work/scan" \
  --simulator "$SIMULATOR"
expect_fail "IR map, missing activity" \
  env IR_DEF=design.json IR_SAIF="$work/missing.saif" IR_OUT="$work" IR_LIMITS=signoff/gusty_tof.limits.toml \
  $OPENROAD -no_init -exit scripts/ir_map.tcl

if [ "$failures" -ne 0 ]; then
  echo "FAIL  bad_inputs  $failures cases were not rejected"
  exit 1
fi
echo "PASS  bad_inputs  every case was rejected"
