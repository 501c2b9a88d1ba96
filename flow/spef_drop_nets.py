# ===========================================================================
# spef_drop_nets.py -- SPEF copy without the nets named
# ===========================================================================

# Usage: python3 flow/spef_drop_nets.py IN.spef OUT.spef NAMES
#
# NAMES holds one net name a line, as the database spells it. Every
# *D_NET section of those nets is left out of the copy, so that a timer
# which estimates all nets and then reads the copy keeps its estimates on
# them. Prints the number of sections dropped and exits 1 on a SPEF that
# ends inside a section or has no name map.
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py IN.spef OUT.spef NAMES")
    source, target, names_file = sys.argv[1:]
    with open(names_file) as handle:
        names = {line.strip() for line in handle if line.strip()}

    index_of = {}
    dropped = 0
    sections = 0
    in_map = False
    seen_map = False
    skipping = False
    inside = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
                seen_map = True
            elif in_map and words and not (len(words) == 2 and words[0].startswith("*")):
                in_map = False
            if in_map and len(words) == 2 and words[1] in names:
                index_of[words[0]] = words[1]
            if words[:1] == ["*D_NET"]:
                if inside:
                    sys.exit(f"spef_drop_nets: FAIL: section without *END before {line.strip()}")
                inside = True
                sections += 1
                skipping = words[1] in index_of or words[1] in names
                if skipping:
                    dropped += 1
            if not skipping:
                out.write(line)
            if words[:1] == ["*END"]:
                if not inside:
                    sys.exit("spef_drop_nets: FAIL: *END outside a section")
                inside = False
                skipping = False
    if inside:
        sys.exit("spef_drop_nets: FAIL: the SPEF ends inside a section")
    if not seen_map:
        sys.exit("spef_drop_nets: FAIL: no *NAME_MAP")
    print(f"spef_drop_nets: {dropped} of {sections} nets dropped, {len(names)} named")


if __name__ == "__main__":
    main()
