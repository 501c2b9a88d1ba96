#!/usr/bin/env python3
# ===========================================================================
# kca_model.py -- transaction-level reference model of koocanusa-ca
# ===========================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

PAIRS = 4
JUNCTIONS = 3
LAYERS = 5
HALF_HITS = 128
MAX_CELLS = 255
EMPTY_LINK = 255
PAIR_SCALE = (45, 29, 34, 34)

DEFAULT_CUT_WORDS = [0x0040FFC0] * 4 + [0x0200FE00] * 4 + [0x00080008] * 3

STATUS_HIT_OVERFLOW = 0
STATUS_CELL_OVERFLOW = 1
STATUS_SATURATION = 2
STATUS_WINDOW_OVERFLOW = 3
STATUS_CANDIDATE_OVERFLOW = 4
STATUS_SLICE_DROPPED = 5
STATUS_FRAMING = 6
STATUS_LINK_OVERFLOW = 7

RESET_TRAILER = (1 << 64) | (1 << 63)


# ---------------------------------------------------------------------------
# Field helpers
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat10(value):
    return max(-512, min(511, value))


def hit_word(phi, z, split=0, size=1):
    return (phi & 0x3FFF) | ((z & 0x1FFF) << 14) | ((size & 0xF) << 27) | ((split & 1) << 31)


def hit_phi(word):
    return word & 0x3FFF


def hit_z(word):
    return signed(word >> 14, 13)


def hit_split(word):
    return (word >> 31) & 1


def older(a, b):
    """Serial-number order: slice a is older than slice b."""
    return 1 <= ((b - a) & 0xFFFF) <= 32768


# ---------------------------------------------------------------------------
# Cut set
# ---------------------------------------------------------------------------

@dataclass
class Cuts:
    words: list

    @classmethod
    def default(cls):
        return cls(list(DEFAULT_CUT_WORDS))

    def phi_min(self, pair):
        return signed(self.words[pair], 16)

    def phi_max(self, pair):
        return signed(self.words[pair] >> 16, 16)

    def z_min(self, pair):
        return signed(self.words[4 + pair], 16)

    def z_max(self, pair):
        return signed(self.words[4 + pair] >> 16, 16)

    def slope_cut(self, junction):
        return self.words[8 + junction] & 0x3FF

    def curv_cut(self, junction):
        return (self.words[8 + junction] >> 16) & 0x3FF


def cut_words(phi_windows, z_windows, link_cuts):
    """Register words from ((min, max) x4, (min, max) x4, (slope, curv) x3)."""
    words = []
    for low, high in list(phi_windows) + list(z_windows):
        words.append((low & 0xFFFF) | ((high & 0xFFFF) << 16))
    for slope, curv in link_cuts:
        words.append((slope & 0x3FF) | ((curv & 0x3FF) << 16))
    return words


# ---------------------------------------------------------------------------
# Cell word
# ---------------------------------------------------------------------------

@dataclass
class Cell:
    inner: int
    outer: int
    window_start: int
    slope: int
    curvature: int
    inner_split: int
    outer_split: int
    saturated: int

    def word(self):
        return (self.inner
                | (self.outer << 8)
                | (self.window_start << 16)
                | ((self.slope & 0x3FF) << 24)
                | ((self.curvature & 0x3FF) << 34)
                | (self.inner_split << 44)
                | (self.outer_split << 45)
                | (self.saturated << 46))


# ---------------------------------------------------------------------------
# Ingress
# ---------------------------------------------------------------------------

@dataclass
class ClosedHalf:
    number: int
    hits: list
    hit_overflow: bool


@dataclass
class Ingress:
    discarding: bool = True
    hits: list = field(default_factory=list)
    overflow: bool = False
    closed: list = field(default_factory=list)

    def reset(self):
        self.discarding = True
        self.hits = []
        self.overflow = False
        self.closed = []

    def beat(self, beat, events):
        """One accepted beat (bit 33 tuser, bit 32 tlast, bits 31:0 tdata)."""
        tuser = (beat >> 33) & 1
        tlast = (beat >> 32) & 1
        tdata = beat & 0xFFFFFFFF
        closing = tuser or tlast

        if self.discarding:
            if closing:
                self.discarding = False
            return

        if not closing:
            if len(self.hits) < HALF_HITS:
                self.hits.append(tdata)
            else:
                self.overflow = True
                events.hit_drops += 1
                events.status |= 1 << STATUS_HIT_OVERFLOW
            return

        if tuser != tlast:
            events.status |= 1 << STATUS_FRAMING
        self.closed.append(ClosedHalf(tdata & 0xFFFF, self.hits, self.overflow))
        self.hits = []
        self.overflow = False


# ---------------------------------------------------------------------------
# Builder
# ---------------------------------------------------------------------------

@dataclass
class BuildResult:
    cells: list
    saturated_hits: int
    dropped: int
    compare_steps: int = 0
    outer_hits: int = 0


def build_pair(pair, inner_hits, outer_hits, cuts, lanes=4):
    width = 4 * lanes
    scale = PAIR_SCALE[pair]
    phi_min = cuts.phi_min(pair)
    phi_max = cuts.phi_max(pair)
    z_min = cuts.z_min(pair)
    z_max = cuts.z_max(pair)
    n_outer = len(outer_hits)
    cells = []
    saturated_hits = 0
    dropped = 0
    compare_steps = 0
    start = 0

    for inner_index, inner in enumerate(inner_hits):
        def dphi(k):
            return hit_phi(outer_hits[k]) - hit_phi(inner)

        # advance
        while start < n_outer and dphi(start) < phi_min:
            start += 1

        # phi-prefix of the window
        window = list(range(start, min(start + width, n_outer)))
        prefix = []
        for k in window:
            if dphi(k) > phi_max:
                break
            prefix.append(k)

        saturated = len(window) == width and len(prefix) == width
        if saturated:
            saturated_hits += 1

        # one compare step per started group of lanes, at least one
        compare_steps += max(1, -(-len(prefix) // lanes))

        # z test and cell words
        for k in prefix:
            dz = hit_z(outer_hits[k]) - hit_z(inner)
            if dz < z_min or dz > z_max:
                continue
            if len(cells) == MAX_CELLS:
                dropped += 1
                continue
            cells.append(Cell(inner=inner_index,
                              outer=k,
                              window_start=start,
                              slope=sat10((dz * scale) >> 6),
                              curvature=sat10((dphi(k) * scale) >> 6),
                              inner_split=hit_split(inner),
                              outer_split=hit_split(outer_hits[k]),
                              saturated=int(saturated)))

    return BuildResult(cells, saturated_hits, dropped, compare_steps, n_outer)


# ---------------------------------------------------------------------------
# Linker
# ---------------------------------------------------------------------------

@dataclass
class LinkResult:
    neighbours: list
    window_overflows: int
    candidate_overflow_cells: int
    candidate_overflows: int
    links_over_four: int
    links: int
    candidates_tested: int
    fullest_window: int = 0
    most_candidates: int = 0
    lanes_used: list = field(default_factory=list)


def link_condition(inner, outer, cuts, junction):
    return (abs(outer.slope - inner.slope) <= cuts.slope_cut(junction)
            and abs(outer.curvature - inner.curvature) <= cuts.curv_cut(junction))


def link_junction(junction, inner_cells, outer_cells, cuts, lanes=4, stepping="A"):
    width = 4 * lanes
    most_candidates = 2 * lanes
    slots = [None] * width
    following = 0
    neighbours = []
    result = LinkResult([], 0, 0, 0, 0, 0, 0)

    for outer in outer_cells:
        middle = outer.inner

        # free
        for s in range(width):
            if slots[s] is not None and (slots[s][1].outer >> 1) < (middle >> 1):
                slots[s] = None

        # fill
        while following < len(inner_cells) and inner_cells[following].window_start <= (middle | 1):
            address = following
            cell = inner_cells[following]
            following += 1
            if (cell.outer >> 1) < (middle >> 1):
                continue
            free = [s for s in range(width) if slots[s] is None]
            if free:
                slots[free[0]] = (address, cell)
            else:
                result.window_overflows += 1

        result.fullest_window = max(result.fullest_window, sum(slot is not None for slot in slots))

        # candidates
        candidates = []
        for s in range(width):
            if slots[s] is None:
                continue
            address, cell = slots[s]
            if cell.outer == middle:
                candidates.append(slots[s])
            elif (cell.outer ^ middle) == 1 and cell.outer_split and outer.inner_split:
                candidates.append(slots[s])
        result.most_candidates = max(result.most_candidates, len(candidates))
        if len(candidates) > most_candidates:
            result.candidate_overflow_cells += 1
            result.candidate_overflows += len(candidates) - most_candidates
        tested = candidates[:most_candidates]
        result.candidates_tested += len(tested)

        # links, with the compare lane of each (candidate rank mod LANES)
        links = []
        lanes_used = []
        for rank, (address, cell) in enumerate(tested):
            if not link_condition(cell, outer, cuts, junction):
                continue
            if cell.outer != middle and stepping != "B":
                continue
            if len(links) == 4:
                result.links_over_four += 1
                continue
            links.append(address)
            lanes_used.append(rank % lanes)
        result.links += len(links)
        neighbours.append(links)
        result.lanes_used.append(lanes_used)

    result.neighbours = neighbours
    return result


def neighbour_word(links):
    word = 0
    for byte in range(4):
        value = links[byte] if byte < len(links) else EMPTY_LINK
        word |= value << (8 * byte)
    return word


# ---------------------------------------------------------------------------
# Evolution and readout
# ---------------------------------------------------------------------------

def evolve(cell_counts, neighbours):
    states = [[0] * cell_counts[0]]
    for pair in range(1, PAIRS):
        below = states[pair - 1]
        row = []
        for links in neighbours[pair - 1]:
            if links:
                row.append(min(3, 1 + max(below[a] for a in links)))
            else:
                row.append(0)
        states.append(row)
    return states


def record(cell, state, pair, address, number):
    tdata = (cell.word()
             | (state << 48)
             | (pair << 50)
             | (address << 52)
             | ((number & 0xF) << 60))
    return tdata


def trailer(number, counts, flags):
    tdata = number & 0xFFFF
    for pair in range(PAIRS):
        tdata |= counts[pair] << (16 + 8 * pair)
    for bit, flag in enumerate(flags):
        if flag:
            tdata |= 1 << (48 + bit)
    return (1 << 64) | tdata


# ---------------------------------------------------------------------------
# One slice
# ---------------------------------------------------------------------------

@dataclass
class SliceResult:
    number: int
    cells: list
    states: list
    links: list
    beats: list
    flags: list
    saturated_hits: int = 0
    cell_drops: int = 0
    window_overflows: int = 0
    candidate_overflow_cells: int = 0
    candidate_overflows: int = 0
    links_over_four: int = 0
    link_count: list = field(default_factory=list)
    budget: int = 0


# ---------------------------------------------------------------------------
# Slice budget
# ---------------------------------------------------------------------------

HANDOFF_CYCLES = 40
ALIGNMENT_CYCLES = 8


def slice_budget(builds, counts, lanes=4):
    """Cycles of the worst-case budget, counted from the slice's own sizes.

    A builder needs its compare steps, one cycle per outer hit read and one
    per cell written. A linker takes each inner cell once and gives each
    outer cell C/LANES compare rounds, and pair 0 readout shares cell bank 0
    with linker 0 fills. Pairs 1 to 3 leave at one cell per cycle. The
    testbench counts from the last closing beat, because the build start is
    not visible at the ports, so the alignment of the slice is added: the
    input register, the closing of the half and the sequencer's sample,
    compare and decide steps.
    """
    rounds = (2 * lanes) // lanes
    build = max(b.compare_steps + b.outer_hits + len(b.cells) for b in builds)
    link = max([counts[j] + rounds * counts[j + 1] for j in range(JUNCTIONS)] + [2 * counts[0]])
    return ALIGNMENT_CYCLES + build + link + sum(counts[1:]) + HANDOFF_CYCLES


def run_slice(number, layer_hits, hit_overflow, slice_dropped, cuts, lanes=4, stepping="A"):
    builds = [build_pair(p, layer_hits[p], layer_hits[p + 1], cuts, lanes) for p in range(PAIRS)]
    cells = [b.cells for b in builds]
    links = [link_junction(j, cells[j], cells[j + 1], cuts, lanes, stepping) for j in range(JUNCTIONS)]
    counts = [len(c) for c in cells]
    states = evolve(counts, [lk.neighbours for lk in links])

    beats = []
    for pair in range(PAIRS):
        for address, cell in enumerate(cells[pair]):
            beats.append(record(cell, states[pair][address], pair, address, number))

    flags = [hit_overflow,
             any(b.dropped for b in builds),
             any(b.saturated_hits for b in builds),
             any(lk.window_overflows for lk in links),
             any(lk.candidate_overflow_cells for lk in links),
             slice_dropped]
    beats.append(trailer(number, counts, flags))

    return SliceResult(number=number,
                       cells=cells,
                       states=states,
                       links=links,
                       beats=beats,
                       flags=flags,
                       saturated_hits=sum(b.saturated_hits for b in builds),
                       cell_drops=sum(b.dropped for b in builds),
                       window_overflows=sum(lk.window_overflows for lk in links),
                       candidate_overflow_cells=sum(lk.candidate_overflow_cells for lk in links),
                       candidate_overflows=sum(lk.candidate_overflows for lk in links),
                       links_over_four=sum(lk.links_over_four for lk in links),
                       link_count=[lk.links for lk in links],
                       budget=slice_budget(builds, counts, lanes))


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

@dataclass
class Events:
    status: int = 0
    hit_drops: int = 0
    cell_drops: int = 0
    link_drops: int = 0
    slices_built: int = 0
    slices_dropped: int = 0


def saturate16(value):
    return min(value, 0xFFFF)


class Block:
    """Slices are aligned and built as soon as all five layers have closed one.

    candidate_count selects how LINK_DROPS counts candidate overflows:
    'cell' adds one per outer-pair cell with candidates beyond C, and
    'candidate' adds one per candidate dropped.
    """

    def __init__(self, lanes=4, stepping="A", candidate_count="cell"):
        self.lanes = lanes
        self.stepping = stepping
        self.candidate_count = candidate_count
        self.ingress = [Ingress() for _ in range(LAYERS)]
        self.events = Events()
        self.output = [RESET_TRAILER]
        self.slices = []
        self.pending_dropped = False

    def core_reset(self):
        for unit in self.ingress:
            unit.reset()
        self.events = Events()
        self.pending_dropped = False
        self.output.append(RESET_TRAILER)

    def push(self, layer, beats):
        for beat in beats:
            self.ingress[layer].beat(beat, self.events)

    def align(self, cuts_for_slice):
        """Build or drop while every layer has a closed half."""
        while all(unit.closed for unit in self.ingress):
            heads = [unit.closed[0].number for unit in self.ingress]
            if all(n == heads[0] for n in heads):
                halves = [unit.closed.pop(0) for unit in self.ingress]
                self.build(halves, cuts_for_slice(len(self.slices)))
                continue
            doomed = [layer for layer in range(LAYERS)
                      if any(older(heads[layer], heads[other]) for other in range(LAYERS))]
            for layer in doomed:
                self.ingress[layer].closed.pop(0)
                self.events.slices_dropped += 1
                self.pending_dropped = True
            self.events.status |= 1 << STATUS_SLICE_DROPPED

    def build(self, halves, cuts):
        result = run_slice(halves[0].number,
                           [h.hits for h in halves],
                           any(h.hit_overflow for h in halves),
                           self.pending_dropped,
                           cuts,
                           self.lanes,
                           self.stepping)
        self.pending_dropped = False
        self.slices.append(result)
        self.output.extend(result.beats)

        events = self.events
        for bit, flag in enumerate(result.flags):
            if flag:
                events.status |= 1 << bit
        if self.stepping == "B" and result.links_over_four:
            events.status |= 1 << STATUS_LINK_OVERFLOW
        events.cell_drops += result.cell_drops
        events.link_drops += result.window_overflows
        if self.candidate_count == "cell":
            events.link_drops += result.candidate_overflow_cells
        else:
            events.link_drops += result.candidate_overflows
        events.slices_built += 1

    def registers(self):
        events = self.events
        return [events.status,
                saturate16(events.hit_drops),
                saturate16(events.cell_drops),
                saturate16(events.link_drops),
                saturate16(events.slices_built) | (saturate16(events.slices_dropped) << 16)]


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_counted(path):
    values = read_hex(path)
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count line does not match the data")
    return values[1:]


def run_streams(layers, cut_sets, selection=(), resets=(), lanes=4, stepping="A",
                candidate_count="cell"):
    """Replay layer streams with reset points (9 words each, see generate.py)."""

    def cuts_for_slice(built):
        if built < len(selection):
            return cut_sets[selection[built]]
        return cut_sets[0]

    block = Block(lanes, stepping, candidate_count)
    sent = [0] * LAYERS
    for point in range(0, len(resets), 9):
        counts = resets[point:point + 5]
        readout = resets[point + 5]
        for layer in range(LAYERS):
            block.push(layer, layers[layer][sent[layer]:counts[layer]])
            sent[layer] = counts[layer]
        block.align(cuts_for_slice)
        if readout > len(block.output):
            raise ValueError(f"reset point asks for {readout} readout beats, "
                             f"the model gives {len(block.output)}")
        del block.output[readout:]
        block.core_reset()
    for layer in range(LAYERS):
        block.push(layer, layers[layer][sent[layer]:])
    block.align(cuts_for_slice)
    return block


def run_case(folder, lanes=4, stepping="A", candidate_count="cell"):
    """Replay a case folder: layers, cut sets, cut selection and reset points."""
    layers = [read_counted(os.path.join(folder, f"layer{n}.hex")) for n in range(LAYERS)]
    cut_sets = [Cuts(read_hex(os.path.join(folder, "cuts.hex")))]
    index = 1
    while os.path.exists(os.path.join(folder, f"cuts{index}.hex")):
        cut_sets.append(Cuts(read_hex(os.path.join(folder, f"cuts{index}.hex"))))
        index += 1
    selection_path = os.path.join(folder, "cutsel.hex")
    selection = read_counted(selection_path) if os.path.exists(selection_path) else []
    resets_path = os.path.join(folder, "resets.hex")
    resets = read_counted(resets_path) if os.path.exists(resets_path) else []
    return run_streams(layers, cut_sets, selection, resets, lanes, stepping, candidate_count)


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def summary(block):
    lines = []
    for s in block.slices:
        states = [0, 0, 0, 0]
        for row in s.states:
            for value in row:
                states[value] += 1
        counts = "/".join(str(len(c)) for c in s.cells)
        links = "/".join(str(n) for n in s.link_count)
        flags = "".join("1" if f else "0" for f in s.flags)
        lines.append(f"slice {s.number:5d}  cells {counts:15s} links {links:11s} "
                     f"states {states}  flags {flags}  sat {s.saturated_hits} "
                     f"wov {s.window_overflows} cov {s.candidate_overflows} "
                     f"over4 {s.links_over_four}  budget {s.budget}")
    registers = block.registers()
    lines.append("status %08x hit_drops %d cell_drops %d link_drops %d slices %08x"
                 % tuple(registers))
    lines.append(f"readout beats {len(block.output)}")
    return "\n".join(lines)


def check(folder, block):
    expect = read_counted(os.path.join(folder, "expect.hex"))
    status = read_hex(os.path.join(folder, "status.hex"))
    problems = []
    if expect != block.output:
        first = next((i for i, (a, b) in enumerate(zip(expect, block.output)) if a != b),
                     min(len(expect), len(block.output)))
        problems.append(f"expect.hex differs from the model at beat {first} "
                        f"({len(expect)} beats on file, {len(block.output)} from the model)")
    if status != block.registers():
        problems.append("status.hex differs from the model")
    budget_path = os.path.join(folder, "budget.hex")
    if os.path.exists(budget_path):
        budgets = read_counted(budget_path)
        if len(budgets) != len(block.slices) or any(
                wanted not in (0, s.budget) for wanted, s in zip(budgets, block.slices)):
            problems.append("budget.hex differs from the model")
    return problems


def main():
    parser = argparse.ArgumentParser(description="koocanusa-ca reference model")
    parser.add_argument("command", choices=["summary", "check"])
    parser.add_argument("case", nargs="+", help="case folder under tests/cases")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--stepping", choices=["A", "B"], default="A")
    parser.add_argument("--candidate-count", choices=["cell", "candidate"], default="cell")
    args = parser.parse_args()

    failed = False
    for folder in args.case:
        if not os.path.isdir(folder):
            continue
        block = run_case(folder, args.lanes, args.stepping, args.candidate_count)
        print(f"== {folder}")
        if args.command == "summary":
            print(summary(block))
        else:
            problems = check(folder, block)
            for text in problems:
                print(f"FAIL {text}")
            if not problems:
                print("PASS")
            failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
