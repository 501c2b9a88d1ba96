# ===========================================================================
# fit_rc.py -- capacitance per unit length by layer from a routed run
# ===========================================================================

# Usage: python3 flow/fit_rc.py FINAL.def CORNER.spef
#
# Reads the routed length of every signal net by layer from the DEF and the
# total capacitance of the same net from the SPEF (scaled by its C_UNIT),
# and fits capacitance = sum(length_layer * c_layer) + pin term by least
# squares over nets of 50 um and more. The figures in flow/set_rc.tcl come
# from this script (parasitics record, section 2).
import re
import sys

import numpy

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(path):
    units = 1000.0
    lengths = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets and text.startswith("- "):
                current = text.split()[1]
                lengths[current] = {}
            elif in_nets and ("ROUTED" in text or "NEW" in text):
                layer = LAYER.search(text)
                if not layer:
                    continue
                name = layer.group(1)
                previous = None
                for x, y in POINT.findall(text):
                    if previous is None:
                        point = (float(x), float(y))
                    else:
                        point = (previous[0] if x == "*" else float(x),
                                 previous[1] if y == "*" else float(y))
                        step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                        lengths[current][name] = lengths[current].get(name, 0.0) + step / units
                    previous = point
    return lengths


def net_capacitances(path):
    names = {}
    caps = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                scale = float(line.split()[1])
                if line.split()[2] != "PF":
                    sys.exit("fit_rc: C_UNIT not in PF: " + line.strip())
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif in_map and line.strip() == "":
                continue
            else:
                in_map = False
                if line.startswith("*D_NET"):
                    _, key, value = line.split()
                    caps[names.get(key, key)] = float(value)
    if scale is None:
        sys.exit("fit_rc: no C_UNIT in " + path)
    return {name: value * scale for name, value in caps.items()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_rc.py FINAL.def CORNER.spef")
    lengths = routed_lengths(sys.argv[1])
    caps = net_capacitances(sys.argv[2])
    rows = []
    values = []
    totals = []
    for name, cap in caps.items():
        by_layer = lengths.get(name)
        if not by_layer or sum(by_layer.values()) < 50.0:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS] + [1.0])
        totals.append([sum(by_layer.values()), 1.0])
        values.append(cap)
    if len(rows) < 100:
        sys.exit("fit_rc: only %d nets matched between DEF and SPEF" % len(rows))
    fit = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)[0]
    whole = numpy.linalg.lstsq(numpy.array(totals), numpy.array(values), rcond=None)[0]
    print("nets %d" % len(rows))
    for layer, value in zip(LAYERS, fit):
        print("%-7s %.3e pF/um" % (layer, value))
    print("pins    %.3e pF" % fit[-1])
    print("whole   %.3e pF/um" % whole[0])


if __name__ == "__main__":
    main()
