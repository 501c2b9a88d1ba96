# ===========================================================================
# spef_drop_nets.py -- SPEF copy without the nets named or changed
# ===========================================================================

# Usage: python3 flow/spef_drop_nets.py IN.spef OUT.spef NAMES [PINS]
#
# NAMES holds one net name a line, as the database spells it. PINS, if
# given, holds a line for each net of the database: its name, then its
# pins as instance:pin or P:port, separated by tabs. Every *D_NET section
# of a net named, or of a net whose *CONN pins differ from PINS, is left
# out of the copy, so that a timer which estimates all nets and then reads
# the copy keeps its estimates on them. Exits 1 on a SPEF that ends inside
# a section or has no name map.
import sys


def plain(name):
    """Names without escapes: the SPEF escapes '.', '$' and brackets, the
    database brackets only."""
    return name.replace("\\", "")


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = plain(line.rstrip("\n")).split("\t")
            if fields[0]:
                pins[fields[0]] = frozenset(fields[1:])
    return pins


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spef_drop_nets.py IN.spef OUT.spef NAMES [PINS]")
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        names = {plain(line.strip()) for line in handle if line.strip()}
    pins = read_pins(sys.argv[4]) if len(sys.argv) == 5 else None

    name_map = {}
    named = 0
    changed = 0
    sections = 0
    in_map = False
    seen_map = False
    inside = False
    section = []
    net = None
    conn = set()
    part = None

    def resolve(token):
        if token.startswith("*"):
            head, _, pin = token[1:].partition(":")
            name = name_map.get("*" + head, head)
            return f"{name}:{pin}" if pin else name
        return plain(token)

    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["*NAME_MAP"]:
                in_map = True
                seen_map = True
            elif in_map and words and not (len(words) == 2 and words[0].startswith("*")):
                in_map = False
            if in_map and len(words) == 2 and words[0] != "*NAME_MAP":
                name_map[words[0]] = plain(words[1])
            if words[:1] == ["*D_NET"]:
                if inside:
                    sys.exit(f"spef_drop_nets: FAIL: section without *END before {line.strip()}")
                inside = True
                sections += 1
                net = name_map.get(words[1], plain(words[1]))
                section = [line]
                conn = set()
                part = None
                continue
            if not inside:
                out.write(line)
                continue
            section.append(line)
            if words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                part = words[0]
            elif part == "*CONN" and words[:1] == ["*I"]:
                conn.add(resolve(words[1]))
            elif part == "*CONN" and words[:1] == ["*P"]:
                conn.add("P:" + resolve(words[1]))
            if words[:1] == ["*END"]:
                inside = False
                if net in names:
                    named += 1
                elif pins is not None and pins.get(net) != frozenset(conn):
                    changed += 1
                else:
                    out.writelines(section)
    if inside:
        sys.exit("spef_drop_nets: FAIL: the SPEF ends inside a section")
    if not seen_map:
        sys.exit("spef_drop_nets: FAIL: no *NAME_MAP")
    print(f"spef_drop_nets: {sections} nets, {named} named and {changed} with other pins dropped")


if __name__ == "__main__":
    main()
