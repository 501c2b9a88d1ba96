#!/usr/bin/env python3
# ===========================================================================
# mutate.py -- mutated copies of the RTL for proofs and bench runs
# ===========================================================================

import argparse
import json
import os
import re
import sys
from dataclasses import dataclass
from typing import Optional

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = "koocanusa_ca"


# ---------------------------------------------------------------------------
# Mutant table
# ---------------------------------------------------------------------------
#
# Each entry names the module, the top-level instance that the sign-off draw
# put it in (None when the module has one instance), and the text edits. An
# edit must match exactly once in the module's file.

@dataclass
class Mutant:
    module: str
    instance: Optional[str]
    edits: list
    change: str


MUTANTS = {
    # sign-off mutant 98, and the same term stuck at 0
    "inner_active_1": Mutant(
        "kca_linker", "u_linker0",
        [("    .active     (busy && !outer_all_done),",
          "    .active     (busy && 1'b1),")],
        "'!outer_all_done' stuck at 1 in 'busy && !outer_all_done' (inner stream active)"),
    "inner_active_0": Mutant(
        "kca_linker", "u_linker0",
        [("    .active     (busy && !outer_all_done),",
          "    .active     (busy && 1'b0),")],
        "'!outer_all_done' stuck at 0 in 'busy && !outer_all_done' (inner stream active)"),

    # set aside by the sign-off rule, never proved
    "bank1_men": Mutant(
        "kca_sram_1p", "u_cell_bank1",
        [("    .A_MEN       (en),",
          "    .A_MEN       (1'b1),")],
        "en stuck at 1 at pin A_MEN of the macro"),
    "builder0_sce": Mutant(
        "kca_builder", "u_builder0",
        [("    .enable    (slice_start || start || (state != IDLE) || build_done_q || draining),\n"
          "    .scan_en   (scan_en),",
          "    .enable    (slice_start || start || (state != IDLE) || build_done_q || draining),\n"
          "    .scan_en   (1'b0),")],
        "scan_en stuck at 0 at pin SCE of u_clock_gate"),

    # non-equivalent variants that each proof must reject
    "bank1_men_0": Mutant(
        "kca_sram_1p", "u_cell_bank1",
        [("    .A_MEN       (en),",
          "    .A_MEN       (1'b0),")],
        "en stuck at 0 at pin A_MEN of the macro"),
    "builder0_sce_1": Mutant(
        "kca_builder", "u_builder0",
        [("    .enable    (slice_start || start || (state != IDLE) || build_done_q || draining),\n"
          "    .scan_en   (scan_en),",
          "    .enable    (slice_start || start || (state != IDLE) || build_done_q || draining),\n"
          "    .scan_en   (1'b1),")],
        "scan_en stuck at 1 at pin SCE of u_clock_gate"),
    "stream_entry_open": Mutant(
        "kca_linker_stream", None,
        [("      .enable    (write_entry && (write_pointer == 2'(i))),",
          "      .enable    (1'b1),")],
        "queue entry gates always open, so entries take read data without rvalid"),
    "readout_unmasked": Mutant(
        "kca_readout", None,
        [("      cell_return_data = cell_return_data | (cell_rdata[p] & {48{cell_rvalid[p]}});",
          "      cell_return_data = cell_return_data | cell_rdata[p];")],
        "cell read data taken without its rvalid"),

    "builder1_prefix_step_0": Mutant(
        "kca_builder", "u_builder1",
        [("    end else if (step == 2'd0) begin\n      prefix_q    <= in_prefix;",
          "    end else if (1'b0) begin\n      prefix_q    <= in_prefix;")],
        "'step == 2'd0' stuck at 0 as the condition of the prefix_q load"),

    # survivors of earlier draws whose expression is still in the RTL
    "builder1_prefix_step": Mutant(
        "kca_builder", "u_builder1",
        [("    end else if (step == 2'd0) begin\n      prefix_q    <= in_prefix;",
          "    end else if (1'b1) begin\n      prefix_q    <= in_prefix;")],
        "'step == 2'd0' stuck at 1 as the condition of the prefix_q load"),
    "sequencer_half_range": Mutant(
        "kca_sequencer", None,
        [("  always_comb begin\n    logic [15:0] difference;",
          "  int mutant_pair;\n\n"
          "  initial begin\n"
          "    if (!$value$plusargs(\"mutant_pair=%d\", mutant_pair)) mutant_pair = -1;\n"
          "  end\n\n"
          "  always_comb begin\n    logic [15:0] difference;"),
         ("          if (!difference[15] || (difference[14:0] == 15'd0)) begin",
          "          if (!difference[15] || (((mutant_pair < 0 || mutant_pair == first * 5 + second)\n"
          "                                   ? (difference[14:0] | 15'd8) : difference[14:0]) == 15'd0)) begin")],
        "bit 3 of the difference stuck at 1 in 'difference[14:0] == 15'd0' "
        "(+mutant_pair=5*first+second selects one pair, default all)"),
    "linker0_result_address5": Mutant(
        "kca_linker", "u_linker0",
        [("    assign result_address[k] = address_q;",
          "    assign result_address[k] = (k == 3) ? (address_q | 8'h20) : address_q;")],
        "g_lane[3].address_q[5] stuck at 1"),
    "linker2_slot_address4": Mutant(
        "kca_linker", "u_linker2",
        [("    assign slot_address[s] = address_q;",
          "    assign slot_address[s] = (s == 3) ? (address_q | 8'h10) : address_q;")],
        "g_slot[3].address_q[4] stuck at 1"),
    "linker2_next_candidate10": Mutant(
        "kca_linker", "u_linker2",
        [("  assign load_candidate = slot_kept & next_candidate;",
          "  assign load_candidate = slot_kept & (next_candidate | W'(1 << 10));")],
        "next_candidate[10] stuck at 1 in 'slot_kept & next_candidate'"),
    "linker1_lane3_middle0": Mutant(
        "kca_linker", "u_linker1",
        [("    assign equal_link = pick_present && (pick_middle0 == pick_outer_middle0) && cuts_ok;",
          "    assign equal_link = pick_present && (((k == 3) ? 1'b0 : pick_middle0) == pick_outer_middle0)\n"
          "                     && cuts_ok;")],
        "g_lane[3].pick_middle0 stuck at 0 in 'pick_middle0 == pick_outer_middle0'"),
}


# ---------------------------------------------------------------------------
# Editing
# ---------------------------------------------------------------------------

def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return [os.path.basename(name) for name in json.load(handle)["files"]]


def module_file(module, rtl):
    path = os.path.join(rtl, module + ".sv")
    if not os.path.exists(path):
        sys.exit(f"mutate: no file for module {module} in {rtl}")
    return path


def apply_edits(text, edits, where):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: edit matches {count} times in {where}: {old.splitlines()[0].strip()}")
        text = text.replace(old, new)
    return text


def rename_module(text, module, name):
    pattern = re.compile(r"^module\s+" + module + r"\b", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"mutate: module {module} not found once")
    return pattern.sub("module " + name, text)


def retarget_instance(text, module, instance, name):
    pattern = re.compile(r"\b" + module + r"(\s*(?:#\s*\([^;]*?\))?\s*)" + instance + r"(\s*\()")
    matches = pattern.findall(text)
    if len(matches) != 1:
        sys.exit(f"mutate: instance {instance} of {module} found {len(matches)} times in the top")
    return pattern.sub(name + r"\1" + instance + r"\2", text)


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# Whole design: every RTL file in design.json order, with the mutated module
# under its own name where the draw placed it in one instance only.
def write_design(name, mutant, rtl, out):
    os.makedirs(out, exist_ok=True)
    files = []
    copy_name = f"{mutant.module}_{name}"
    for base in design_files():
        with open(os.path.join(rtl, base)) as handle:
            text = handle.read()
        if base == mutant.module + ".sv" and mutant.instance is None:
            text = apply_edits(text, mutant.edits, base)
        if base == TOP + ".sv" and mutant.instance is not None:
            text = retarget_instance(text, mutant.module, mutant.instance, copy_name)
        write(os.path.join(out, base), text)
        files.append(os.path.join(out, base))
    if mutant.instance is not None:
        with open(module_file(mutant.module, rtl)) as handle:
            text = handle.read()
        text = apply_edits(rename_module(text, mutant.module, copy_name), mutant.edits, copy_name)
        path = os.path.join(out, copy_name + ".sv")
        write(path, text)
        files.insert(len(files) - 1, path)
    write(os.path.join(out, "files.txt"), "\n".join(files) + "\n")


# Unit: the mutated module alone, renamed, for a miter against the original.
def write_unit(name, mutant, rtl, out, suffix):
    os.makedirs(out, exist_ok=True)
    with open(module_file(mutant.module, rtl)) as handle:
        text = handle.read()
    text = apply_edits(rename_module(text, mutant.module, mutant.module + suffix), mutant.edits, name)
    write(os.path.join(out, f"{mutant.module}{suffix}.sv"), text)


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of the RTL.")
    parser.add_argument("name", nargs="?", help="mutant name (see --list)")
    parser.add_argument("out", nargs="?", help="output folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--unit", metavar="SUFFIX", help="write only the mutated module, renamed with SUFFIX")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        for name, mutant in MUTANTS.items():
            print(f"{name:26} {mutant.module}:{mutant.instance or '-'}  {mutant.change}")
        return
    if args.name not in MUTANTS or not args.out:
        parser.error("a known mutant name and an output folder are needed")

    mutant = MUTANTS[args.name]
    if args.unit is not None:
        write_unit(args.name, mutant, args.rtl, args.out, args.unit)
    else:
        write_design(args.name, mutant, args.rtl, args.out)


if __name__ == "__main__":
    main()
