# ===========================================================================
# congestion_map.py -- routing demand map from the global route guides
# ===========================================================================

# Each net's guide covers the gcells it may use on each layer, so the count
# of guides over a gcell and layer, against that layer's free tracks, is the
# demand that the global router planned. The map shows the worst layer of
# each gcell.
import os
import struct
import sys
import zlib

import numpy

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
ADJUST = {"Metal2": 0.65, "Metal3": 0.50, "Metal4": 0.15, "Metal5": 0.15}


def read_guides(path, dbu):
    boxes = []
    inside = False
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "(":
                inside = True
            elif fields[0] == ")":
                inside = False
            elif inside and len(fields) == 5:
                x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
                boxes.append((x0, y0, x1, y1, fields[4]))
    return boxes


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
    # green below 50%, yellow to 90%, red above
    ratio = numpy.clip(ratio, 0.0, 1.2)
    red = numpy.clip(ratio / 0.7, 0, 1)
    green = numpy.clip((1.2 - ratio) / 0.5, 0, 1)
    blue = numpy.zeros_like(ratio)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def main():
    guide_path, png_path = sys.argv[1], sys.argv[2]
    dbu = float(os.environ.get("DBU", "1000"))
    boxes = read_guides(guide_path, dbu)
    if not boxes:
        print("congestion_map: FAIL (no guides read)")
        return 1

    sizes = sorted(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    gcell = sizes[len(sizes) // 10]
    width = max(box[2] for box in boxes)
    height = max(box[3] for box in boxes)
    columns, rows = int(width / gcell) + 1, int(height / gcell) + 1

    demand = {layer: numpy.zeros((rows, columns)) for layer in PITCH}
    for x0, y0, x1, y1, layer in boxes:
        if layer not in demand:
            continue
        c0, c1 = int(x0 / gcell), max(int(x0 / gcell) + 1, int(round(x1 / gcell)))
        r0, r1 = int(y0 / gcell), max(int(y0 / gcell) + 1, int(round(y1 / gcell)))
        demand[layer][r0:r1, c0:c1] += 1

    ratio = numpy.zeros((rows, columns))
    print(f"gcell {gcell:.2f} um, {columns} x {rows}")
    print(f"{'layer':8s} {'tracks':>7s} {'mean':>6s} {'p99':>6s} {'max':>6s} {'over 100%':>10s}")
    for layer, grid in demand.items():
        tracks = gcell / PITCH[layer] * (1.0 - ADJUST[layer])
        use = grid / tracks
        ratio = numpy.maximum(ratio, use)
        busy = use[grid > 0]
        if busy.size == 0:
            print(f"{layer:8s} {tracks:7.1f} unused")
            continue
        print(f"{layer:8s} {tracks:7.1f} {busy.mean():6.2f} {numpy.percentile(busy, 99):6.2f} "
              f"{busy.max():6.2f} {int((use > 1.0).sum()):10d}")

    scale = max(1, 1600 // columns)
    image = colour(ratio)[::-1]
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)
    write_png(png_path, numpy.ascontiguousarray(image))
    print(f"congestion_map: wrote {png_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
