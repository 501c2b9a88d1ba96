#!/usr/bin/env python3
# ===========================================================================
# stage_stamps.py -- stale flow stages by content of their inputs
# ===========================================================================

# The flow decides by file dates, so an edited hook or constraint leaves
# later stages in place. Each stage's inputs are hashed, and the first
# stage whose hash changed is printed with every later one, for the
# Makefile to clean. The stamps are written with --commit after a clean.
import argparse
import glob
import hashlib
import json
import os
import sys

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]

INPUTS = {
    "synth": ["design.json", "rtl/*.sv", "constraints/*.sdc"],
    "floorplan": ["flow/keep_provisions.tcl", "flow/make_tracks.tcl", "flow/fastroute.tcl",
                  "flow/macro_place.tcl", "flow/tapcell.tcl", "flow/pdn.tcl",
                  "flow/scan_replace.tcl", "flow/set_rc.tcl", "flow/evolution_region.tcl",
                  "flow/linker_regions.tcl", "flow/unit_plan.tcl"],
    "place": ["flow/io_pins.tcl", "flow/place_buffers.tcl", "flow/place_repair.tcl",
              "flow/scan_stitch.tcl", "flow/spares.tcl", "flow/place_detail_repair.tcl",
              "flow/place_global_post.tcl"],
    "cts": ["flow/cts_sram_detach.tcl", "flow/cts_post.tcl", "flow/clock_trunk.tcl"],
    "grt": ["flow/grt_setup.tcl", "flow/grt_antenna.tcl"],
    "route": ["flow/route_spares.tcl", "flow/route_spares_open.tcl", "flow/route_spares_close.tcl",
              "flow/decap.tcl"],
    "finish": [],
}


# The configuration is read by its ruled sections, each of which belongs to
# one stage. Anything outside them counts for synthesis.
SECTIONS = {"Floorplan": "floorplan", "Placement": "place",
            "Clock tree and repair": "cts", "Global routing": "grt",
            "Detailed routing": "route", "Finish": "finish", "ECO rounds": "finish"}


def config_sections(root):
    sections = {stage: "" for stage in STAGES}
    stage = "synth"
    lines = open(os.path.join(root, "flow", "config.mk")).read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("# ---") and index + 1 < len(lines):
            title = lines[index + 1][2:].strip()
            if lines[index + 1].startswith("# ") and title in SECTIONS:
                stage = SECTIONS[title]
            elif lines[index + 1].startswith("# "):
                stage = "synth"
        sections[stage] += line + "\n"
    return sections


def stage_hash(root, stage, settings):
    digest = hashlib.sha1(settings.encode())
    digest.update(config_sections(root)[stage].encode())
    for pattern in INPUTS[stage]:
        paths = sorted(glob.glob(os.path.join(root, pattern)))
        if not paths:
            raise FileNotFoundError(f"no file matches {pattern}")
        for path in paths:
            digest.update(os.path.relpath(path, root).encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp_file")
    parser.add_argument("--root", default=".")
    parser.add_argument("--settings", default="")
    parser.add_argument("--commit", action="store_true")
    arguments = parser.parse_args()

    try:
        current = {stage: stage_hash(arguments.root, stage, arguments.settings) for stage in STAGES}
    except OSError as error:
        print(f"stage_stamps: {error}", file=sys.stderr)
        return 2

    if arguments.commit:
        with open(arguments.stamp_file, "w") as handle:
            json.dump(current, handle, indent=1)
        return 0

    stored = {}
    if os.path.exists(arguments.stamp_file):
        with open(arguments.stamp_file) as handle:
            stored = json.load(handle)

    # A change in one stage's inputs makes it and every later stage stale.
    for index, stage in enumerate(STAGES):
        if stored.get(stage) != current[stage]:
            print(" ".join(STAGES[index:]))
            return 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
