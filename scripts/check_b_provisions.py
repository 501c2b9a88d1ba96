#!/usr/bin/env python3
# ==========================================================================
# check_b_provisions.py -- B-stepping provisions in a netlist
# ==========================================================================
"""Usage: check_b_provisions.py NETLIST [--lanes N]

Exits 1 when a provision is missing, 2 when the netlist can't be read.
"""

import argparse
import re
import sys

LINKERS = 3
SLOTS_PER_LANE = 4

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "endmodule", "reg"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def strip(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# Both Yosys and OpenROAD netlists are read: a statement runs to its
# semicolon, whatever its line breaks.
def read_netlist(path):
    cells = {}
    wires = set()
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = ATTRIBUTE.sub("", line.split("//")[0])
            if not statement:
                wire = WIRE.match(line)
                if wire:
                    wires.add(strip(wire.group(1)))
                    continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            cell = STATEMENT.match(statement)
            statement = ""
            if not cell or cell.group(1) in KEYWORDS:
                continue
            pins = {pin: strip(net) for pin, net in PIN.findall(cell.group(3))}
            cells[strip(cell.group(2))] = (cell.group(1), pins)
    return cells, wires


def drivers_of(cells):
    drivers = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (kind, name, pin)
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lanes", type=int, default=4)
    arguments = parser.parse_args()

    try:
        cells, wires = read_netlist(arguments.netlist)
    except OSError as error:
        print(f"FAIL: cannot read {arguments.netlist}: {error}")
        return 2
    if not cells:
        print(f"FAIL: no cell instances found in {arguments.netlist}")
        return 2
    drivers = drivers_of(cells)
    misses = []
    found = 0

    # Kept OR and split term of every lane
    for linker in range(LINKERS):
        for lane in range(arguments.lanes):
            gate = f"u_linker{linker}.g_lane[{lane}].u_split_link.u_cell"
            if gate not in cells:
                misses.append(f"{gate}: kept link OR missing")
            else:
                kind, pins = cells[gate]
                # The OR is symmetric, and timing repair may swap its inputs,
                # so either input may carry the tie.
                tied_low = False
                for pin in ("A", "B"):
                    tie = drivers.get(pins.get(pin, ""))
                    if pins.get(pin) == "1'h0" or (tie is not None and tie[2] == "L_LO"):
                        tied_low = True
                # Timing repair may size the OR up; any drive strength serves.
                if not kind.startswith("sg13g2_or2_"):
                    misses.append(f"{gate}: is {kind}, not a two-input OR")
                elif not tied_low:
                    misses.append(f"{gate}: neither input is tied low")
                else:
                    found += 1
            term = f"u_linker{linker}.split_term[{lane}]"
            if term not in drivers:
                misses.append(f"{term}: kept split-term net has no driver")
            else:
                found += 1

        # Links beyond four
        net = f"u_linker{linker}.links_over_four"
        if net not in drivers:
            misses.append(f"{net}: kept net has no driver")
        else:
            found += 1

        # Split flags in every window slot and the outer-cell register
        for slot in range(SLOTS_PER_LANE * arguments.lanes):
            flop = f"u_linker{linker}.g_slot[{slot}].split_q"
            if not any(name.startswith(flop + "$") or name == flop for name in cells):
                misses.append(f"{flop}: slot split flag flop missing")
            else:
                found += 1
        outer = f"u_linker{linker}.outer_split"
        if not any(name.startswith(outer + "$") or name == outer for name in cells):
            misses.append(f"{outer}: outer-cell split flag flop missing")
        else:
            found += 1

    # Reserved STATUS bit
    flag = "u_control.u_core_regs.link_overflow_flag"
    if not any(name.startswith(flag + "$") or name == flag for name in cells):
        misses.append(f"{flag}: reserved STATUS flop missing")
    else:
        found += 1

    for miss in misses:
        print(f"MISS {miss}")
    print(f"provisions found: {found}, missing: {len(misses)}")
    if misses:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
