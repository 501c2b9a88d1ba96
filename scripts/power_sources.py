#!/usr/bin/env python3
# ===========================================================================
# power_sources.py -- sign-off feed points at the TopMetal2 crossings
# ===========================================================================

# Prints the sources of the [power] section: one point on every TopMetal1
# strap where a TopMetal2 strap of its net crosses it. The strap positions
# are those of flow/pdn.tcl on the current outline (Integration Notes,
# section 4).
import argparse

HEIGHT = 1251.18
STRAP_PITCH = 100.8
STRAPS = 49
FIRST_STRAP = {"VDD": 85.68, "VSS": 35.28}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pitch", type=float, help="TopMetal2 pitch per net in um")
    pitch = parser.parse_args().pitch
    if not 20.0 <= pitch <= HEIGHT:
        parser.error(f"pitch {pitch} um is outside 20 to {HEIGHT} um")

    count = int(round(HEIGHT / pitch))
    offset = {"VDD": pitch / 4, "VSS": 3 * pitch / 4}
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for k in range(count):
            y = offset[net] + k * pitch
            points = [f'["TopMetal1", {FIRST_STRAP[net] + STRAP_PITCH * i:.2f}, {y:.1f}]'
                      for i in range(STRAPS)]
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
