#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_compare.py   flow and sign-off slack of one mode and corner
# ----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys

HEADER_KEYS = ("layout", "parasitics", "scope", "corners", "constraints", "bare")
CHECKS      = ("setup", "hold")
MODES       = ("func", "shift")

# Corner names of sign-off's figures
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# The views print slack to 0.1 ps
ROUNDING_NS = 0.00005

WORST_LINE    = re.compile(r"^worst\s+(setup|hold)\s+(slow|fast)\s+(\S+)\s+(-?\d+\.\d{4})$")
ENDPOINT_LINE = re.compile(r"^(setup|hold)\s+(\S+)\s+(-?\d+\.\d{4})$")


class Failure(Exception):
    pass


def read_view(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the view {path}: {error.strerror}")

    view = {"path": path, "header": {}, "worst": {}, "ends": {check: {} for check in CHECKS}}
    order = {check: [] for check in CHECKS}
    labels = set()
    for number, line in enumerate(lines, 1):
        key = line.split(None, 1)[0] if line.strip() else ""
        if key in HEADER_KEYS:
            view["header"][key] = line.split(None, 1)[1] if len(line.split(None, 1)) > 1 else ""
            continue
        match = WORST_LINE.match(line)
        if match:
            check, corner, mode, slack = match.groups()
            if check in view["worst"]:
                raise Failure(f"{path}:{number}: a second worst {check} line")
            view["worst"][check] = float(slack)
            labels.add((corner, mode))
            continue
        match = ENDPOINT_LINE.match(line)
        if match:
            check, pin, slack = match.groups()
            if pin in view["ends"][check]:
                raise Failure(f"{path}:{number}: {pin} is listed twice for {check}")
            view["ends"][check][pin] = float(slack)
            order[check].append(float(slack))
            continue
        raise Failure(f"{path}:{number}: unparsed line: {line!r}")

    missing = [key for key in HEADER_KEYS if key not in view["header"]]
    if missing:
        raise Failure(f"{path} has no {', '.join(missing)} line")
    for check in CHECKS:
        if check not in view["worst"]:
            raise Failure(f"{path} has no worst {check} line")
        if not order[check]:
            raise Failure(f"{path} lists no {check} endpoint")
        if order[check] != sorted(order[check]):
            raise Failure(f"{path}: the {check} endpoints are not in slack order")
        # The worst slack of a view is that of its worst endpoint
        if abs(order[check][0] - view["worst"][check]) > 2 * ROUNDING_NS:
            raise Failure(f"{path}: worst {check} {view['worst'][check]:.4f} ns, "
                          f"but its worst endpoint has {order[check][0]:.4f} ns")
    if len(labels) != 1:
        raise Failure(f"{path}: the worst lines name more than one corner and mode")
    view["corner"], view["mode"] = labels.pop()
    view["sorted"] = order
    return view


def signoff_figures(path, mode, corner):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read sign-off's report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"sign-off's report {path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"sign-off's report {path} has no figures")
    values = {}
    for check in CHECKS:
        key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"sign-off's report {path} has no figure {key}")
        values[check] = float(value)
    return values


def compare_endpoints(flow, signoff, check, count):
    # An endpoint that the other view does not list has there at least that
    # view's last listed slack, which bounds its difference from below
    chosen = set()
    for view in (flow, signoff):
        chosen.update(sorted(view["ends"][check], key=view["ends"][check].get)[:count])
    differences = []
    missing = []
    for pin in sorted(chosen):
        in_flow = flow["ends"][check].get(pin)
        in_signoff = signoff["ends"][check].get(pin)
        if in_flow is not None and in_signoff is not None:
            differences.append((abs(in_flow - in_signoff), in_flow - in_signoff, pin))
        else:
            lacking = signoff if in_signoff is None else flow
            known = in_flow if in_signoff is None else in_signoff
            bound = max(lacking["sorted"][check][-1] - known, 0.0)
            missing.append((bound, pin, "sign-off" if in_signoff is None else "flow"))
    return chosen, differences, missing


def main():
    parser = argparse.ArgumentParser(description="Compare a flow timing view with sign-off's.")
    parser.add_argument("--flow", required=True, help="view of the flow's layout and parasitics")
    parser.add_argument("--signoff", required=True, help="view of sign-off's layout, parasitics and constraints")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--endpoints", type=int, default=100, help="worst endpoints of each view compared")
    parser.add_argument("--limit-ps", type=float, help="largest allowed difference of worst slack")
    parser.add_argument("--out", help="table file")
    args = parser.parse_args()

    flow = read_view(args.flow)
    signoff = read_view(args.signoff)

    # Sign-off times one mode at one corner on its own parasitics
    if signoff["mode"] not in MODES:
        raise Failure(f"the sign-off view is of mode {signoff['mode']}, not of {' or '.join(MODES)}")
    if signoff["header"]["scope"] != "corner" or len(signoff["header"]["corners"].split()) != 1:
        raise Failure("the sign-off view must load one corner and read its parasitics with -corner")
    if flow["corner"] != signoff["corner"]:
        raise Failure(f"the flow view is at the {flow['corner']} corner, sign-off's at the {signoff['corner']} corner")
    if flow["mode"] in MODES and flow["mode"] != signoff["mode"]:
        raise Failure(f"the flow view is of mode {flow['mode']}, sign-off's of mode {signoff['mode']}")
    for view in (flow, signoff):
        for check in CHECKS:
            if len(view["ends"][check]) < args.endpoints:
                raise Failure(f"{view['path']} lists {len(view['ends'][check])} {check} endpoints, "
                              f"fewer than the {args.endpoints} compared")

    figures = signoff_figures(args.report, signoff["mode"], signoff["corner"])

    lines = []
    lines.append(f"Timing of {signoff['mode']} at the {signoff['corner']} corner, flow view of mode {flow['mode']}")
    lines.append("")
    lines.append(f"flow      {flow['header']['layout']}")
    lines.append(f"          {flow['header']['parasitics']} ({flow['header']['scope']})")
    lines.append(f"          {flow['header']['constraints']}")
    lines.append(f"sign-off  {signoff['header']['layout']}")
    lines.append(f"          {signoff['header']['parasitics']} ({signoff['header']['scope']})")
    lines.append(f"          {signoff['header']['constraints']}")
    lines.append("")
    lines.append(f"{'check':6} {'flow':>9} {'sign-off':>9} {'difference':>11} {'figure':>10} "
                 f"{'union':>6} {'both':>5} {'max abs':>8} {'mean abs':>9}  largest difference at")

    verdicts = []
    for check in CHECKS:
        chosen, differences, missing = compare_endpoints(flow, signoff, check, args.endpoints)
        if differences:
            largest = max(differences)
            mean = sum(item[0] for item in differences) / len(differences)
            where = f"{largest[2]} ({largest[1]:+.4f})"
            largest_text, mean_text = f"{largest[0]:8.4f}", f"{mean:9.4f}"
        else:
            where, largest_text, mean_text = "no endpoint in both lists", f"{'-':>8}", f"{'-':>9}"
        worst_difference = flow["worst"][check] - signoff["worst"][check]
        lines.append(f"{check:6} {flow['worst'][check]:9.4f} {signoff['worst'][check]:9.4f} "
                     f"{worst_difference:+11.4f} {figures[check]:10.6f} {len(chosen):6d} "
                     f"{len(differences):5d} {largest_text} {mean_text}  {where}")
        if missing:
            bound, pin, lacking = max(missing)
            lines.append(f"{'':6} {len(missing)} endpoints are listed by one view only. Their difference is at least "
                         f"{bound:.4f} ns at {pin}, which the {lacking} view does not list.")

        # Merged constraints time paths of both modes, so their worst
        # endpoints need not be sign-off's
        if flow["mode"] == signoff["mode"] and len(differences) < len(chosen) / 2:
            verdicts.append(f"the views share {len(differences)} of their {len(chosen)} worst {check} "
                            "endpoints, so they are of different designs or constraints")
        off_ps = abs(signoff["worst"][check] - figures[check]) * 1000.0
        if off_ps > 1.0:
            verdicts.append(f"the sign-off view's worst {check} {signoff['worst'][check]:.4f} ns is "
                            f"{off_ps:.1f} ps from sign-off's {figures[check]:.6f} ns")
        if args.limit_ps is not None and abs(worst_difference) * 1000.0 > args.limit_ps:
            verdicts.append(f"worst {check} differs by {worst_difference * 1000.0:+.1f} ps, "
                            f"more than {args.limit_ps:g} ps")

    lines.append("")
    lines.extend(f"FAIL  timing_compare  {verdict}" for verdict in verdicts)
    if not verdicts:
        lines.append(f"PASS  timing_compare  sign-off view within 1 ps of sign-off's figures"
                     + (f", flow within {args.limit_ps:g} ps" if args.limit_ps is not None else ""))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if verdicts else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  timing_compare  {failure}")
        sys.exit(1)
