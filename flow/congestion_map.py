# ===========================================================================
# congestion_map.py -- routed track usage by tile from the final DEF
# ===========================================================================

# The wires of every signal net are summed by layer over square tiles and
# set against the track length that the tile holds on that layer. The map
# shows the busiest layer of each tile: green below 50%, yellow near 75%,
# red from 100%.
import re
import struct
import sys
import zlib

import numpy

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
TILE = 20.0

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")


def read_def(path):
    units = 1000.0
    die = None
    segments = []
    in_nets = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", text)]
                die = (values[2] / units, values[3] / units)
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            elif in_nets and ("ROUTED" in text or "NEW" in text):
                layer = LAYER.search(text)
                if not layer or layer.group(1) not in PITCH:
                    continue
                points = POINT.findall(text)
                previous = None
                for x, y in points:
                    if previous is None:
                        current = (float(x), float(y))
                    else:
                        current = (previous[0] if x == "*" else float(x),
                                   previous[1] if y == "*" else float(y))
                        segments.append((layer.group(1), previous, current))
                    previous = current
    return units, die, segments


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            out.write(struct.pack(">I", len(data)) + tag + data)
            out.write(struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


def colour(ratio):
    ratio = numpy.clip(ratio, 0.0, 1.0)
    red = numpy.clip(ratio / 0.5, 0, 1)
    green = numpy.clip((1.0 - ratio) / 0.5, 0, 1)
    blue = numpy.zeros_like(ratio)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def main():
    if len(sys.argv) != 3:
        print("usage: congestion_map.py DEF PNG")
        print("congestion_map: FAIL (usage)")
        return 1
    def_path, png_path = sys.argv[1], sys.argv[2]
    try:
        units, die, segments = read_def(def_path)
    except OSError as error:
        print(f"congestion_map: FAIL ({error})")
        return 1
    if die is None or not segments:
        print("congestion_map: FAIL (no die area or no routed segments)")
        return 1

    columns, rows = int(die[0] / TILE) + 1, int(die[1] / TILE) + 1
    usage = {layer: numpy.zeros((rows, columns)) for layer in PITCH}

    # Each segment is cut at tile edges along its own direction.
    for layer, (x0, y0), (x1, y1) in segments:
        x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
        grid = usage[layer]
        if y0 == y1:
            row = min(int(y0 / TILE), rows - 1)
            low, high = sorted((x0, x1))
            start = int(low / TILE)
            while low < high:
                edge = min(high, (start + 1) * TILE)
                grid[row, min(start, columns - 1)] += edge - low
                low, start = edge, start + 1
        elif x0 == x1:
            column = min(int(x0 / TILE), columns - 1)
            low, high = sorted((y0, y1))
            start = int(low / TILE)
            while low < high:
                edge = min(high, (start + 1) * TILE)
                grid[min(start, rows - 1), column] += edge - low
                low, start = edge, start + 1

    ratio = numpy.zeros((rows, columns))
    print(f"tile {TILE:.0f} um, {columns} x {rows}, {len(segments)} segments")
    print(f"{'layer':8s} {'mean':>6s} {'p99':>6s} {'max':>6s} {'tiles over 90%':>15s}")
    for layer, grid in usage.items():
        capacity = (TILE / PITCH[layer]) * TILE
        use = grid / capacity
        ratio = numpy.maximum(ratio, use)
        print(f"{layer:8s} {use.mean():6.2f} {numpy.percentile(use, 99):6.2f} {use.max():6.2f} "
              f"{int((use > 0.9).sum()):15d}")

    scale = max(1, 1600 // columns)
    image = colour(ratio)[::-1]
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)
    write_png(png_path, numpy.ascontiguousarray(image))
    print(f"congestion_map: wrote {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
