#!/usr/bin/env python3
# ===========================================================================
# compare_timing.py -- flow and sign-off endpoint slacks side by side
# ===========================================================================

# Usage: compare_timing.py SIGNOFF_MODE_DIR FLOW_TSV [--count N] [--limit NS]
#
# SIGNOFF_MODE_DIR is one mode of the sign-off command's timing output, and
# FLOW_TSV the table that flow_timing.tcl writes. Any input that does not
# read whole fails the comparison, as does a pair over the limit.
import argparse
import glob
import math
import os
import sys

# Records of the sign-off facts file that hold no slack
SIGNOFF_OTHER = {"call", "cell", "cell_arc", "clock", "derived", "diode", "included", "loaded",
                 "macro_pin", "no_view", "origin", "pad", "pin_latency", "port",
                 "reference", "register", "sdc", "sink", "unannotated", "warning", "width"}
SIDES = {"max": "setup", "min": "hold"}


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        raise InputError(f"{where}: not a finite number: {text!r}")
    return value


def keep_worst(table, pin, slack):
    if pin not in table or slack < table[pin]:
        table[pin] = slack


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    worst = {}
    nearest = []
    ended = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise InputError(f"{where}: line after the end record")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in slacks:
                    raise InputError(f"{where}: unparsed slack record")
                keep_worst(slacks[fields[1]], fields[5], number(fields[4], where))
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in slacks:
                    raise InputError(f"{where}: unparsed worst record")
                worst[fields[1]] = number(fields[2], where)
            elif kind == "nearest":
                if len(fields) != 2 or "," not in fields[1]:
                    raise InputError(f"{where}: unparsed nearest record")
                nearest.append(tuple(fields[1].split(",", 1)))
            elif kind == "end":
                ended = True
            elif kind not in SIGNOFF_OTHER:
                raise InputError(f"{where}: unknown record {kind!r}")
    if not ended:
        raise InputError(f"{path}: no end record (run cut short?)")
    for side, table in slacks.items():
        if not table or side not in worst:
            raise InputError(f"{path}: no {SIDES[side]} slacks")
        # The file's own worst figure must be one of its endpoints.
        if abs(min(table.values()) - worst[side]) > 1e-6:
            raise InputError(f"{path}: worst {side} {worst[side]} is not the least endpoint slack "
                             f"{min(table.values())}")
    return slacks, nearest


def read_flow(path):
    slacks = {}
    facts = {"liberty": [], "reference": [], "order": []}
    ended = False
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise InputError(f"{where}: line after the end record")
            if fields[0] == "slack" and len(fields) == 6 and fields[2] in SIDES:
                table = slacks.setdefault((fields[1], fields[2]), {})
                keep_worst(table, fields[5], number(fields[4], where))
            elif fields[0] in ("liberty", "reference") and len(fields) == 3:
                facts[fields[0]].append((fields[1], fields[2]))
            elif fields[0] == "order" and len(fields) == 2:
                facts["order"].append(fields[1])
            elif fields == ["end"]:
                ended = True
            else:
                raise InputError(f"{where}: unparsed line")
    if not ended:
        raise InputError(f"{path}: no end record (run cut short?)")
    if not slacks or not facts["liberty"] or len(facts["order"]) != 1:
        raise InputError(f"{path}: no slack, liberty or order records")
    return slacks, facts


def corner_folder(mode_dir, corner):
    found = glob.glob(os.path.join(mode_dir, f"{corner}_*", "sta.tsv"))
    if len(found) != 1:
        raise InputError(f"{mode_dir}: {len(found)} sta.tsv for corner {corner}, expected one")
    return found[0]


def compare(name, signoff, flow, count, limit):
    ranked_signoff = sorted(signoff, key=lambda pin: (signoff[pin], pin))
    ranked_flow = sorted(flow, key=lambda pin: (flow[pin], pin))
    rank_signoff = {pin: index + 1 for index, pin in enumerate(ranked_signoff)}
    rank_flow = {pin: index + 1 for index, pin in enumerate(ranked_flow)}
    pins = list(dict.fromkeys(ranked_signoff[:count] + ranked_flow[:count]))
    pins.sort(key=lambda pin: (signoff.get(pin, flow.get(pin)), pin))

    print(f"\n{name}")
    print(f"{'rank':>4} {'flow':>4}  {'sign-off':>9}  {'flow':>9}  {'diff':>8}  endpoint")
    failures = 0
    for pin in pins:
        if pin not in signoff or pin not in flow:
            side = "sign-off" if pin not in signoff else "flow"
            print(f"{rank_signoff.get(pin, '-'):>4} {rank_flow.get(pin, '-'):>4}  not timed by {side}  {pin}  FAIL")
            failures += 1
            continue
        diff = flow[pin] - signoff[pin]
        mark = "" if abs(diff) <= limit else "  FAIL"
        failures += bool(mark)
        print(f"{rank_signoff[pin]:>4} {rank_flow[pin]:>4}  {signoff[pin]:+9.4f}  {flow[pin]:+9.4f}  "
              f"{diff:+8.4f}  {pin}{mark}")

    common = set(signoff) & set(flow)
    if not common:
        raise InputError(f"{name}: no endpoint timed by both sides")
    spread = max(abs(flow[pin] - signoff[pin]) for pin in common)
    print(f"all endpoints: {len(common)} timed by both, {len(set(signoff) ^ set(flow))} by one only, "
          f"largest difference {spread:.4f} ns")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_mode_dir")
    parser.add_argument("flow_tsv")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=0.02)
    arguments = parser.parse_args()

    try:
        flow, facts = read_flow(arguments.flow_tsv)
        print(f"flow session order: {facts['order'][0]}")
        for corner, path in facts["liberty"]:
            print(f"flow liberty, {corner}: {path}")
        for clock, pin in facts["reference"]:
            print(f"flow port reference, {clock}: {pin}")
        failures = 0
        for corner in sorted({corner for corner, _ in flow}, reverse=True):
            signoff, nearest = read_signoff(corner_folder(arguments.signoff_mode_dir, corner))
            for clock, pin in nearest:
                print(f"sign-off port reference, {corner}, {clock}: {pin}")
            for side in ("max", "min"):
                if (corner, side) not in flow:
                    raise InputError(f"{arguments.flow_tsv}: no {SIDES[side]} slacks at {corner}")
                failures += compare(f"{SIDES[side]}, {corner} corner (ns)", signoff[side],
                                    flow[(corner, side)], arguments.count, arguments.limit)
    except (InputError, OSError) as error:
        print(f"compare_timing: {error}", file=sys.stderr)
        print("COMPARISON FAILED: input not read")
        return 1

    if failures:
        print(f"\nCOMPARISON FAILED: {failures} endpoints differ by more than {arguments.limit} ns "
              "or are timed by one side only")
        return 1
    print(f"\nCOMPARISON PASSED: every pair within {arguments.limit} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
