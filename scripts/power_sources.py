#!/usr/bin/env python3
# ===========================================================================
# power_sources.py -- sign-off feed points at the TopMetal2 crossings
# ===========================================================================

# Prints the sources of the [power] section: one point on every TopMetal1
# strap where a TopMetal2 strap of its net crosses it. The strap positions
# are those of flow/pdn.tcl on the outline given (Integration Notes,
# section 4): by default release 1.1's, and with --die that of the
# KCA_OUTLINE setting in flow/config.mk.
import argparse

DIE = (4939.68, 1251.18)
CORE_MARGIN_X = 10.08
STRAP_PITCH = 100.8
STRAP_WIDTH = 4.0
FIRST_STRAP = {"VDD": 85.68, "VSS": 35.28}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pitch", type=float, help="TopMetal2 pitch per net in um")
    parser.add_argument("--die", type=float, nargs=2, default=DIE, metavar=("WIDTH", "HEIGHT"),
                        help="die width and height in um")
    args = parser.parse_args()
    pitch = args.pitch
    WIDTH, HEIGHT = args.die
    if not 20.0 <= pitch <= HEIGHT:
        parser.error(f"pitch {pitch} um is outside 20 to {HEIGHT} um")
    core_right = WIDTH - CORE_MARGIN_X
    straps = {net: int((core_right - STRAP_WIDTH / 2 - first) // STRAP_PITCH) + 1
              for net, first in FIRST_STRAP.items()}

    count = int(round(HEIGHT / pitch))
    offset = {"VDD": pitch / 4, "VSS": 3 * pitch / 4}
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for k in range(count):
            y = offset[net] + k * pitch
            points = [f'["TopMetal1", {FIRST_STRAP[net] + STRAP_PITCH * i:.2f}, {y:.1f}]'
                      for i in range(straps[net])]
            lines.append(f"  # y = {y:g}")
            row = "  "
            for point in points:
                if len(row) + len(point) + 2 > 100:
                    lines.append(row.rstrip())
                    row = "  "
                row += point + ", "
            lines.append(row.rstrip())
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
