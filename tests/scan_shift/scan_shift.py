#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py -- scan chain trace, testbench and shift result
# ===========================================================================

import argparse
import json
import os
import random
import re
import sys

CHAINS = 8
MARGIN = 64
Q_DELAY = "1.0"

DRIVEN = ("clk", "pclk", "scan_in")
HELD = {"rst_n": "1'b1", "presetn": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Verilog tokens
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        yield kind, match.group(kind), match.start()


def statements(text):
    current = []
    for kind, value, start in tokens(text):
        current.append((kind, value, start))
        if kind == "symbol" and value == ";":
            yield current
            current = []
        elif kind == "name" and value in ("endmodule", "endprimitive", "endspecify"):
            yield current
            current = []
    if current:
        raise CheckError(f"text ends inside a statement near offset {current[0][2]}")


# ---------------------------------------------------------------------------
# Kit cell models
# ---------------------------------------------------------------------------

PRIMITIVE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w\s,]+);",
                         re.MULTILINE)


def module_blocks(text):
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.MULTILINE | re.DOTALL):
        yield match.group(1), match.group(0)


def module_pins(block):
    pins = {}
    for match in DECLARATION.finditer(block):
        for pin in match.group(5).split(","):
            pins[pin.strip()] = match.group(1)
    return pins


def read_cells(stdcell_path, sram_paths):
    cells = {}
    text = open(stdcell_path).read()
    sim_parts = ["`timescale 1ns/10ps\n"]
    delayed_flops = 0

    for name, block in module_blocks(text):
        pins = module_pins(block)
        body = re.sub(r"^\s*specify\b.*?endspecify", "", block, flags=re.MULTILINE | re.DOTALL)
        primitives = PRIMITIVE.findall(body)
        inputs = [pin for pin, way in pins.items() if way == "input"]
        outputs = [pin for pin, way in pins.items() if way == "output"]
        kind = "logic"
        if "ihp_dff" in body and "SCD" in pins:
            kind = "scan_flop"
        elif "ihp_dff" in body:
            kind = "flop"
        elif "ihp_latch" in body and "GCLK" not in pins:
            kind = "latch"
        elif len(inputs) == 1 and len(outputs) == 1 and len(primitives) == 1:
            gate, out, into = primitives[0]
            if (out, into) == (outputs[0], inputs[0]):
                kind = "buffer" if gate == "buf" else "inverter"
        cells[name] = {"pins": pins, "kind": kind}

        # The specify blocks drive the delayed_* nets, and Icarus drops them,
        # so the nets are renamed to the pins.
        body = re.sub(r"delayed_(\w+)", r"\1", body)

        # Every flop output gets a delay and no other cell may have one, so
        # that every clock edge reaches its flops before any flop output
        # moves. Without the delay a flop behind more clock buffers would
        # sample its neighbour's new value in the same time step.
        for match in re.finditer(r"#\s*\(?\s*(\d*\.?\d+)", body):
            if float(match.group(1)) > 0:
                raise CheckError(f"cell model {name} has a delay of {match.group(1)}")
        if kind in ("scan_flop", "flop"):
            body, count = re.subn(r"^(\s*)(buf|not)(\s*)\((\s*)(Q|Q_N)(\s*),",
                                  rf"\1\2 #({Q_DELAY})\3(\4\5\6,", body, flags=re.MULTILINE)
            outputs_with_delay = [pin for pin in outputs if pin in ("Q", "Q_N")]
            if count != len(outputs) or count != len(outputs_with_delay):
                raise CheckError(f"cell model {name}: {count} flop outputs delayed of {len(outputs)}")
            delayed_flops += 1
        sim_parts.append("`celldefine\n" + body + "\n`endcelldefine\n\n")

    if delayed_flops == 0:
        raise CheckError("no flop models found in the kit cell library")

    for path in sram_paths:
        text = open(path).read()
        for name, block in module_blocks(text):
            cells[name] = {"pins": module_pins(block), "kind": "macro"}
    return cells, "".join(sim_parts)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.top = None
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self._parse()

    # Net name, escaped name, bit select or constant
    def _net(self, items, index):
        kind, value, _ = items[index]
        if kind == "number":
            return "const:" + value, index + 1
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.path}: unexpected '{value}' in a connection")
        name = value
        index += 1
        if index < len(items) and items[index][1] == "[":
            close = index
            while items[close][1] != "]":
                close += 1
            name += "[" + "".join(item[1] for item in items[index + 1:close]) + "]"
            index = close + 1
        return name, index

    def _parse(self):
        modules = 0
        for items in statements(self.text):
            head = items[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{self.path}: more than one module, a flat netlist is expected")
                self.top = items[1][1]
            elif head in ("input", "output", "inout"):
                width = None
                rest = items[1:-1]
                if rest and rest[0][1] == "[":
                    high, low = int(rest[1][1]), int(rest[3][1])
                    width = (high, low)
                    rest = rest[5:]
                for kind, value, _ in rest:
                    if value != ",":
                        self.ports[value] = (head, width)
            elif head in ("wire", "endmodule", "supply0", "supply1"):
                continue
            elif head == "assign":
                left, index = self._net(items, 1)
                if items[index][1] != "=":
                    raise CheckError(f"{self.path}: unparsed assign near offset {items[0][2]}")
                right, index = self._net(items, index + 1)
                if items[index][1] != ";":
                    raise CheckError(f"{self.path}: unparsed assign near offset {items[0][2]}")
                self.aliases[left] = right
            elif items[0][0] == "name" and items[1][0] in ("name", "escaped") and items[2][1] == "(":
                self.instances.append(self._instance(items))
            else:
                raise CheckError(f"{self.path}: unparsed statement '{head}' near offset {items[0][2]}")
        if self.top is None:
            raise CheckError(f"{self.path}: no module found")

    def _instance(self, items):
        cell, name = items[0][1], items[1][1]
        pins = {}
        index = 3
        while items[index][1] != ")":
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != "." or items[index + 2][1] != "(":
                raise CheckError(f"{self.path}: unparsed connection of {name}")
            pin = items[index + 1][1]
            index += 3
            if items[index][1] == ")":
                pins[pin] = None
            elif items[index][1] == "{":
                bits = []
                index += 1
                while items[index][1] != "}":
                    if items[index][1] == ",":
                        index += 1
                        continue
                    net, index = self._net(items, index)
                    bits.append(net)
                pins[pin] = bits
                index += 1
            else:
                pins[pin], index = self._net(items, index)
            if items[index][1] != ")":
                raise CheckError(f"{self.path}: unparsed connection {pin} of {name}")
            index += 1
        if items[index + 1][1] != ";":
            raise CheckError(f"{self.path}: unparsed end of instance {name}")
        return {"cell": cell, "name": name, "pins": pins, "offset": items[0][2]}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

def trace_chains(netlist, cells):
    missing = sorted({inst["cell"] for inst in netlist.instances} - set(cells))
    if missing:
        raise CheckError("cells without a kit model: " + " ".join(missing))

    loads = {}
    for number, inst in enumerate(netlist.instances):
        directions = cells[inst["cell"]]["pins"]
        for pin, net in inst["pins"].items():
            if pin not in directions:
                raise CheckError(f"{inst['name']}: pin {pin} is not on {inst['cell']}")
            if isinstance(net, str) and directions[pin] != "output":
                loads.setdefault(netlist.resolve(net), []).append((number, pin))

    out_ports = {netlist.resolve(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def outputs(inst):
        directions = cells[inst["cell"]]["pins"]
        return [(pin, netlist.resolve(net)) for pin, net in inst["pins"].items()
                if directions[pin] == "output" and isinstance(net, str)]

    # Scan loads of a net, looking through buffers and inverters
    def targets(net, inverted, depth=0):
        found = []
        if net in out_ports:
            found.append(("port", out_ports[net], inverted))
        if depth > 64:
            raise CheckError(f"buffer path deeper than 64 stages at {net}")
        for number, pin in loads.get(net, []):
            inst = netlist.instances[number]
            kind = cells[inst["cell"]]["kind"]
            if kind == "scan_flop" and pin == "SCD":
                found.append(("flop", number, inverted))
            elif kind in ("buffer", "inverter"):
                for _, out in outputs(inst):
                    found += targets(out, inverted ^ (kind == "inverter"), depth + 1)
        return found

    # Spare flops stay off the chains, ready for metal fixes.
    counts = {"scan_flop": 0, "flop": 0, "spare": 0}
    for inst in netlist.instances:
        kind = cells[inst["cell"]]["kind"]
        if kind not in ("scan_flop", "flop", "latch"):
            continue
        if inst["name"].startswith("spare_"):
            counts["spare"] += 1
        elif kind == "scan_flop":
            counts["scan_flop"] += 1
        else:
            counts["flop"] += 1

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inverted": False, "error": None}
        chains.append(chain)
        found = targets(netlist.resolve(f"scan_in[{index}]"), False)
        while True:
            if len(found) != 1:
                where = "at scan_in"
                if chain["flops"]:
                    where = "after " + netlist.instances[chain["flops"][-1]]["name"]
                what = "no scan load" if not found else f"{len(found)} scan loads"
                chain["error"] = f"{what} {where} (flop {len(chain['flops'])})"
                break
            kind, number, inverted = found[0]
            if kind == "port":
                if number != index:
                    chain["error"] = f"ends at scan_out[{number}]"
                chain["inverted"] = inverted
                break
            if number in on_chain:
                chain["error"] = f"meets {netlist.instances[number]['name']} of chain {on_chain[number]}"
                break
            on_chain[number] = index
            chain["flops"].append(number)
            found = []
            for pin, net in outputs(netlist.instances[number]):
                found += targets(net, inverted ^ (pin == "Q_N"))
    return chains, counts


# ---------------------------------------------------------------------------
# Broken chain
# ---------------------------------------------------------------------------

# Middle flop of one chain fed from a constant, in a copy of the netlist
def break_chain(netlist, chains, index, path):
    flops = chains[index]["flops"]
    if not flops:
        raise CheckError(f"chain {index} has no flops to break")
    inst = netlist.instances[flops[len(flops) // 2]]
    start = inst["offset"]
    end = netlist.text.index(";", start)
    statement = netlist.text[start:end]
    edited, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise CheckError(f"no SCD connection found on {inst['name']}")
    with open(path, "w") as out:
        out.write(netlist.text[:start] + edited + netlist.text[end:])
    return f"chain {index}, flop {len(flops) // 2 + 1} of {len(flops)} ({inst['name']}): SCD tied low"


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------

def write_testbench(netlist, path, cycles):
    for port in list(DRIVEN) + list(HELD) + ["scan_out"]:
        if port not in netlist.ports:
            raise CheckError(f"port {port} is missing from {netlist.top}")
    for port in ("scan_in", "scan_out"):
        width = netlist.ports[port][1]
        if width is None or abs(width[0] - width[1]) + 1 != CHAINS:
            raise CheckError(f"port {port} is not {CHAINS} bits wide")

    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        bits = 1 if width is None else abs(width[0] - width[1]) + 1
        if port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in DRIVEN:
            value = port
        elif port in HELD:
            value = HELD[port]
        else:
            value = f"{bits}'d0"
        connections.append(f"    .{port:<16}({value})")

    # Scan data is applied on the falling edge and scan_out is read 1 ns
    # before the rising edge, so the value read before edge k is the bit
    # that entered the chain a chain length earlier.
    text = f"""// ===========================================================================
// scan_shift_tb.v -- scan shift testbench, generated by scan_shift.py
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CYCLES = {cycles};

  reg        clk = 1'b0;
  reg        pclk = 1'b0;
  reg  [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;
  wire [{CHAINS - 1}:0] scan_out;

  reg  [{CHAINS - 1}:0] stimulus [0:CYCLES - 1];
  integer    cycle;
  integer    log;

  {netlist.top} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      clk     = 1'b0;
      pclk    = 1'b0;
      scan_in = stimulus[cycle];
      #19;
      $fdisplay(log, "%b", scan_out);
      #1;
      clk  = 1'b1;
      pclk = 1'b1;
      #20;
    end
    $fclose(log);
    $display("scan_shift_tb: %0d cycles done", CYCLES);
    $finish;
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def write_stimulus(path, cycles, seed):
    streams = []
    for index in range(CHAINS):
        generator = random.Random(seed * 1000 + index)
        streams.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
    with open(path, "w") as out:
        out.write("// scan_in bits per cycle, scan_in[7] first, generated by scan_shift.py\n")
        for cycle in range(cycles):
            out.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
    return streams


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    sram = [os.path.join(args.sram, name) for name in sorted(os.listdir(args.sram))
            if name.startswith("RM_IHPSG13_") and name.endswith(".v")]
    cells, sim_text = read_cells(args.cells, sram)
    with open(os.path.join(args.out, "cells.v"), "w") as out:
        out.write("// Kit cell models without timing and with delayed flop outputs, "
                  "generated by scan_shift.py\n")
        out.write(sim_text)

    netlist = Netlist(args.netlist)
    chains, counts = trace_chains(netlist, cells)
    simulated = args.netlist
    broken = None

    if args.break_chain is not None:
        if any(chain["error"] for chain in chains):
            raise CheckError("the netlist to break has a broken chain already")
        simulated = os.path.join(args.out, "netlist_broken.v")
        broken = break_chain(netlist, chains, args.break_chain, simulated)
        print(f"break: {broken}")
        netlist = Netlist(simulated)
        chains, counts = trace_chains(netlist, cells)

    # Chains are searched up to the bound, and at that delay the compared
    # stream is still longer than the longest chain.
    bound = max(len(chain["flops"]) for chain in chains) + MARGIN
    cycles = 2 * bound
    write_testbench(netlist, os.path.join(args.out, "scan_shift_tb.v"), cycles)
    streams = write_stimulus(os.path.join(args.out, "stimulus.mem"), cycles, args.seed)

    record = {
        "netlist": simulated,
        "cycles": cycles,
        "bound": bound,
        "scan_flops": counts["scan_flop"],
        "plain_flops": counts["flop"],
        "spare_flops": counts["spare"],
        "instances": len(netlist.instances),
        "macros": sum(1 for inst in netlist.instances if cells[inst["cell"]]["kind"] == "macro"),
        "broken": broken,
        "chains": [{"index": chain["index"], "length": len(chain["flops"]),
                    "inverted": chain["inverted"], "error": chain["error"],
                    "first": netlist.instances[chain["flops"][0]]["name"] if chain["flops"] else None,
                    "last": netlist.instances[chain["flops"][-1]]["name"] if chain["flops"] else None}
                   for chain in chains],
        "streams": streams,
    }
    with open(os.path.join(args.out, "chains.json"), "w") as out:
        json.dump(record, out, indent=1)
    print(f"netlist: {record['instances']} instances, {record['macros']} macros, "
          f"{record['scan_flops']} scan flops, {record['spare_flops']} spare flops, "
          f"{record['plain_flops']} flops without scan")
    print(f"stimulus: {cycles} cycles")
    for chain in record["chains"]:
        state = chain["error"] or ("inverted" if chain["inverted"] else "ok")
        print(f"trace: chain {chain['index']}  {chain['length']:5d} flops  {state}")


# Smallest delay at which the stream reappears, either polarity
def measure(stream, seen, bound):
    cycles = len(stream)
    flipped = stream.translate(str.maketrans("01", "10"))
    for delay in range(0, bound + 1):
        tail = seen[delay:]
        if tail == stream[:cycles - delay]:
            return delay, False
        if tail == flipped[:cycles - delay]:
            return delay, True
    return None, None


def compare(args):
    record = json.load(open(os.path.join(args.out, "chains.json")))
    cycles = record["cycles"]
    lines = [line.strip().lower() for line in open(os.path.join(args.out, "scan_out.txt")) if line.strip()]
    if len(lines) != cycles:
        raise CheckError(f"scan_out.txt has {len(lines)} of {cycles} cycles")
    for line in lines:
        if len(line) != CHAINS or set(line) - set("01xz"):
            raise CheckError(f"unparsed scan_out line '{line}'")

    failures = []
    traced_total = 0
    print(f"{'chain':<7}{'measured':>9}{'traced':>8}  result")
    for chain in record["chains"]:
        index = chain["index"]
        stream = record["streams"][index]
        seen = "".join(line[CHAINS - 1 - index] for line in lines)
        delay, inverted = measure(stream, seen, record["bound"])
        traced = chain["length"]
        traced_total += traced
        problems = []
        if delay is None:
            known = [bit for bit in seen if bit in "01"]
            if known and len(set(known)) == 1:
                problems.append(f"pattern not seen, scan_out stuck at {known[0]} "
                                f"after {cycles - len(known)} unknown bits")
            else:
                problems.append(f"pattern not seen, {len(known)} of {cycles} bits known")
        elif delay != traced:
            problems.append(f"measured {delay}, traced {traced}")
        if chain["error"]:
            problems.append("trace: " + chain["error"])
        if delay is not None and inverted != chain["inverted"]:
            problems.append("polarity differs from the trace")
        measured = "-" if delay is None else str(delay)
        if problems:
            result = "FAIL (" + "; ".join(problems) + ")"
        else:
            result = "PASS, inverted" if inverted else "PASS"
        print(f"{index:<7}{measured:>9}{traced:>8}  {result}")
        if problems:
            failures.append(f"chain {index}")

    print(f"scan flops: {record['scan_flops']} in the netlist, {traced_total} on chains, "
          f"{record['spare_flops']} spares, {record['plain_flops']} flops without scan")
    if traced_total != record["scan_flops"]:
        failures.append(f"{record['scan_flops'] - traced_total} scan flops off the chains")
    if record["plain_flops"]:
        failures.append(f"{record['plain_flops']} flops without scan")

    if failures:
        print("scan_shift: FAIL (" + ", ".join(failures) + ")")
        return 1
    print("scan_shift: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--cells", required=True)
    step.add_argument("--sram", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--break-chain", type=int, choices=range(CHAINS))

    step = commands.add_parser("compare")
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return compare(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        label = "scan_shift" if args.command == "compare" else args.command
        print(f"{label}: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
