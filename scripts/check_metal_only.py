#!/usr/bin/env python3
import hashlib
import re
import sys
from collections import Counter

USAGE = "usage: check_metal_only.py REFERENCE.def CHANGED.def MACRO_MASTER[,MACRO_MASTER...]"

COUNTED_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "COMPONENTMASKSHIFT"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
WIRING = ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")

COMMENT = re.compile(r"(^|\s)#.*")
ROUTING_START = re.compile(r"\s\+(?!\s+SYNTHESIZED\s)\s")
# SHAPE, MASK and STYLE qualify the wire they follow in a special net, so they stay in its segment
SEGMENT_START = re.compile(r" (?=NEW |\+ (?!SHAPE |MASK |STYLE )\S+ )")


class ParseError(Exception):
    pass


class Layout:
    def __init__(self):
        self.header = {}
        self.units = None
        self.die = None
        self.rows = {}
        self.tracks = Counter()
        self.gcells = Counter()
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}
        self.vias = {}
        self.rules = {}
        self.other = {}
        self.ended = False


def statements(path):
    pending = []
    quoted = False
    start = 0
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line and not quoted:
                line = COMMENT.sub("", line)
            if not pending:
                text = line.strip()
                if not text:
                    continue
                if text == "END" or text.startswith("END "):
                    yield number, text.split(), None
                    continue
                start = number
            if ";" not in line and '"' not in line and not quoted:
                pending.append(line)
                continue

            # A ';' token ends a statement unless it sits inside a quoted string
            tokens = line.split()
            first = 0
            for index, token in enumerate(tokens):
                if '"' in token:
                    quoted ^= token.count('"') % 2 == 1
                elif token == ";" and not quoted:
                    pending.append(" ".join(tokens[first:index]))
                    yield start, None, " ".join(pending)
                    pending = []
                    first = index + 1
                    start = number
            if first < len(tokens):
                pending.append(" ".join(tokens[first:]))
    if pending:
        raise ParseError(f"{path} line {start}: statement not ended with ';' before the end of the file")


def read_def(path):
    layout = Layout()
    section = None
    declared = 0
    seen = 0
    last_pin = None
    for number, end, text in statements(path):
        try:
            if layout.ended:
                raise ParseError("text after END DESIGN")

            # SECTION ENDS
            if end is not None:
                if section is None and end == ["END", "DESIGN"]:
                    layout.ended = True
                elif section is not None and end == ["END", section]:
                    if section in COUNTED_SECTIONS and seen != declared:
                        raise ParseError(f"{section} declares {declared} items but holds {seen}")
                    section = None
                else:
                    raise ParseError(f"unexpected {' '.join(end)} in {section or 'the design'}")
                continue

            # TOP LEVEL
            if section is None:
                fields = text.split()
                keyword = fields[0]
                if keyword in COUNTED_SECTIONS:
                    if len(fields) != 2 or not fields[1].isdigit():
                        raise ParseError(f"bad section header: {text}")
                    section, declared, seen = keyword, int(fields[1]), 0
                    if keyword not in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES"):
                        layout.other.setdefault(keyword, Counter())
                elif keyword == "PROPERTYDEFINITIONS":
                    section = keyword
                    layout.other.setdefault(keyword, Counter())
                elif keyword in HEADER_KEYWORDS:
                    layout.header[keyword] = " ".join(fields[1:])
                elif keyword == "UNITS":
                    if fields[1:3] != ["DISTANCE", "MICRONS"] or len(fields) != 4 or not fields[3].isdigit():
                        raise ParseError(f"bad UNITS: {text}")
                    layout.units = int(fields[3])
                elif keyword == "DIEAREA":
                    layout.die = points(fields[1:])
                elif keyword == "ROW":
                    if len(fields) < 6 or fields[1] in layout.rows:
                        raise ParseError(f"bad or repeated ROW: {text}")
                    layout.rows[fields[1]] = " ".join(fields[2:])
                elif keyword == "TRACKS":
                    layout.tracks[" ".join(fields[1:])] += 1
                elif keyword == "GCELLGRID":
                    layout.gcells[" ".join(fields[1:])] += 1
                elif keyword == "HISTORY":
                    # Free text that an editing tool may append, so it is not compared
                    pass
                else:
                    raise ParseError(f"unknown statement {keyword}")
                continue

            # SECTION ITEMS
            if text.lstrip().startswith("-"):
                seen += 1
            if section == "COMPONENTS":
                read_component(text.split(), layout.components)
            elif section == "PINS":
                last_pin = read_pin(text.split(), last_pin, layout.pins)
            elif section == "NETS":
                read_net(text, layout.nets)
            elif section == "SPECIALNETS":
                read_net(text, layout.special_nets)
            elif section in ("VIAS", "NONDEFAULTRULES"):
                fields = text.split()
                table = layout.vias if section == "VIAS" else layout.rules
                if len(fields) < 2 or fields[0] != "-" or fields[1] in table:
                    raise ParseError(f"bad or repeated {section} item: {' '.join(fields[:3])}")
                table[fields[1]] = " ".join(fields[2:])
            else:
                layout.other[section][" ".join(text.split())] += 1
        except (ParseError, ValueError, IndexError) as error:
            raise ParseError(f"{path} line {number}: {error}") from None

    # REQUIRED PARTS
    missing = [name for name, value in (("END DESIGN", layout.ended), ("UNITS", layout.units), ("DIEAREA", layout.die),
                                        ("COMPONENTS", layout.components), ("NETS", layout.nets)) if not value]
    if section is not None:
        missing.append(f"END {section}")
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)}")
    return layout


def points(fields):
    if len(fields) < 8 or len(fields) % 4 != 0 or set(fields[0::4]) != {"("} or set(fields[3::4]) != {")"}:
        raise ParseError(f"bad point list: {' '.join(fields)}")
    return tuple((int(fields[index]), int(fields[index + 1])) for index in range(1, len(fields), 4))


def read_component(fields, components):
    if len(fields) < 3 or fields[0] != "-":
        raise ParseError(f"bad component: {' '.join(fields[:4])}")
    name, master = fields[1], fields[2]
    if name in components:
        raise ParseError(f"component {name} given twice")
    place = None
    mask = None
    index = 3
    while index < len(fields):
        if fields[index] != "+":
            raise ParseError(f"component {name}: expected '+' at {fields[index]}")
        option = fields[index + 1]
        index += 2
        if option in PLACEMENTS:
            if place or fields[index] != "(" or fields[index + 3] != ")":
                raise ParseError(f"component {name}: bad or repeated placement")
            place = (option, int(fields[index + 1]), int(fields[index + 2]), fields[index + 4])
            index += 5
        elif option == "UNPLACED":
            if place:
                raise ParseError(f"component {name}: repeated placement")
            place = ("UNPLACED",)
        elif option in COMPONENT_OPTIONS:
            if option == "MASKSHIFT":
                mask = fields[index]
            index += COMPONENT_OPTIONS[option]
        elif option == "HALO":
            index += 5 if fields[index] == "SOFT" else 4
        elif option in ("PROPERTY", "GENERATE"):
            while index < len(fields) and fields[index] != "+":
                index += 1
        else:
            raise ParseError(f"component {name}: unknown option {option}")
        if index > len(fields):
            raise ParseError(f"component {name}: option {option} cut short")
    components[name] = (master,) + (place or ("no placement",)) + ((f"MASKSHIFT {mask}",) if mask else ())


# Pin attributes and each port's shapes are compared as sets, so their order within the pin does not matter
def read_pin(fields, last_pin, pins):
    if fields[0] == "-":
        if len(fields) < 2 or fields[1] in pins:
            raise ParseError(f"bad or repeated pin: {' '.join(fields[:3])}")
        last_pin = fields[1]
        pins[last_pin] = ([], [])
        fields = fields[2:]
    elif fields[0] != "+" or last_pin is None:
        raise ParseError(f"bad pin statement: {' '.join(fields[:4])}")
    attributes, ports = pins[last_pin]
    if fields and fields[0] != "+":
        raise ParseError(f"pin {last_pin}: expected '+' at {fields[0]}")
    groups = []
    for token in fields:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    port = None
    for group in map(" ".join, groups):
        if group == "PORT":
            port = []
            ports.append(port)
        elif port is not None:
            port.append(group)
        else:
            attributes.append(group)
    return last_pin


def read_net(text, nets):
    match = ROUTING_START.search(text)
    head = (text[:match.start()] if match else text).split()
    if len(head) < 2 or head[0] != "-":
        raise ParseError(f"bad net: {' '.join(head[:3])}")
    name = head[1]
    if name in nets:
        raise ParseError(f"net {name} given twice")

    # CONNECTIONS
    connections = set()
    index = 2
    while index < len(head):
        if head[index] == "MUSTJOIN":
            index += 1
        if head[index] != "(":
            raise ParseError(f"net {name}: expected '(' at {head[index]}")
        if head[index + 3] == ")":
            connections.add((head[index + 1], head[index + 2]))
            index += 4
        elif head[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
            connections.add((head[index + 1], head[index + 2]))
            index += 6
        else:
            raise ParseError(f"net {name}: bad connection near {' '.join(head[index:index + 4])}")

    # WIRES
    # Segments are sorted, so a net written out in another order still counts as unchanged
    keys = []
    if match:
        kind = ""
        for segment in SEGMENT_START.split(" ".join(text[match.start():].split())):
            if segment.startswith("NEW "):
                keys.append(kind + segment[3:])
            elif segment.startswith(WIRING):
                kind = segment[:segment.index(" ", 2)]
                keys.append(segment)
            elif segment.startswith("+ SHIELD "):
                kind = " ".join(segment.split()[:3])
                keys.append(segment)
            else:
                keys.append(segment)
        keys.sort()
    nets[name] = (frozenset(connections), hashlib.blake2b("\n".join(keys).encode(), digest_size=16).digest())


def canonical_pin(pin):
    attributes, ports = pin
    return sorted(attributes), sorted(sorted(port) for port in ports)


def show_pairs(pairs):
    return " ".join(f"( {component} {pin} )" for component, pin in sorted(pairs)) or "none"


def show_component(record):
    if record is None:
        return "absent"
    if len(record) >= 5:
        return f"{record[0]} {record[1]} ( {record[2]} {record[3]} ) {' '.join(record[4:])}"
    return " ".join(record)


def main():
    if len(sys.argv) != 4:
        print(USAGE, file=sys.stderr)
        return 2
    reference_path, changed_path = sys.argv[1:3]
    masters = set(name for name in sys.argv[3].split(",") if name)
    try:
        reference = read_def(reference_path)
        changed = read_def(changed_path)
    except (OSError, UnicodeDecodeError, ParseError) as error:
        print(f"FAIL metal-only: cannot read {error}")
        return 2
    failed = []

    def verdict(name, ok, detail):
        if not ok:
            failed.append(name)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    def differing(before, after):
        return sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))

    # OUTLINE
    verdict("header", reference.header == changed.header,
            f"design {reference.header.get('DESIGN')} and {changed.header.get('DESIGN')}; "
            f"differ {differing(reference.header, changed.header)}")
    verdict("units", reference.units == changed.units, f"{reference.units} and {changed.units} per micron")
    verdict("die", reference.die == changed.die, f"{reference.die} and {changed.die}")
    rows = differing(reference.rows, changed.rows)
    verdict("rows", not rows, f"{len(reference.rows)} and {len(changed.rows)} rows; differ {rows[:5]}")
    verdict("tracks", reference.tracks == changed.tracks,
            f"{sum(reference.tracks.values())} and {sum(changed.tracks.values())} statements; "
            f"{sum(((reference.tracks - changed.tracks) + (changed.tracks - reference.tracks)).values())} differ")
    verdict("gcell grid", reference.gcells == changed.gcells,
            f"{sum(reference.gcells.values())} and {sum(changed.gcells.values())} statements; "
            f"{sum(((reference.gcells - changed.gcells) + (changed.gcells - reference.gcells)).values())} differ")

    # COMPONENTS
    before, after = reference.components, changed.components
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    moved = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    verdict("components", not removed and not added and not moved,
            f"{len(before)} and {len(after)}; removed {removed[:5]}, added {added[:5]}, "
            f"changed in master, place, orientation or status {moved[:5]}")
    for name in (moved + removed + added)[:10]:
        print(f"      {name}: {show_component(before.get(name))} and {show_component(after.get(name))}")
    macros_before = {name: record for name, record in before.items() if record[0] in masters}
    macros_after = {name: record for name, record in after.items() if record[0] in masters}
    macros = differing(macros_before, macros_after)
    verdict("macros", bool(macros_before) and not macros,
            f"{len(macros_before)} and {len(macros_after)} of {sorted(masters)}; differ {macros[:5]}")

    # PINS
    pins_before = {name: canonical_pin(pin) for name, pin in reference.pins.items()}
    pins_after = {name: canonical_pin(pin) for name, pin in changed.pins.items()}
    pins = differing(pins_before, pins_after)
    verdict("pins", not pins,
            f"{len(pins_before)} and {len(pins_after)}; differ in net, direction, use, shapes or place {pins[:5]}")

    # POWER GRID AND RULES
    special = differing(reference.special_nets, changed.special_nets)
    verdict("special nets", not special,
            f"{len(reference.special_nets)} and {len(changed.special_nets)}; differ {special[:5]}")
    for title, old, new in (("vias", reference.vias, changed.vias), ("nondefault rules", reference.rules, changed.rules)):
        lost = sorted(name for name in old if new.get(name) != old[name])
        verdict(title, not lost,
                f"{len(old)} and {len(new)} definitions; changed or removed {lost[:5]}, added {len(set(new) - set(old))}")
    for section in sorted(set(reference.other) | set(changed.other)):
        old, new = reference.other.get(section, Counter()), changed.other.get(section, Counter())
        verdict(section.lower(), old == new, f"{sum(old.values())} and {sum(new.values())} statements")

    # CONNECTIONS
    # Every connected pin of the changed layout must exist and sit on a single net
    owners = {}
    unknown = []
    shared = []
    for net, (connections, _) in changed.nets.items():
        for component, pin in connections:
            if component == "*":
                continue
            if (component == "PIN" and pin not in changed.pins) or (component != "PIN" and component not in after):
                unknown.append(f"{net} ( {component} {pin} )")
            if (component, pin) in owners:
                shared.append(f"( {component} {pin} ) on {owners[component, pin]} and {net}")
            owners[component, pin] = net
    verdict("connections", not unknown and not shared,
            f"{len(owners)} pins on {len(changed.nets)} nets; unknown {sorted(unknown)[:5]}, on two nets {sorted(shared)[:5]}")

    # NETS
    reconnected = []
    rerouted = []
    unchanged = 0
    for net in sorted(set(reference.nets) | set(changed.nets)):
        old = reference.nets.get(net, (frozenset(), None))
        new = changed.nets.get(net, (frozenset(), None))
        if old[0] != new[0] or net not in reference.nets or net not in changed.nets:
            reconnected.append((net, old[0] - new[0], new[0] - old[0]))
        elif old[1] != new[1]:
            rerouted.append(net)
        else:
            unchanged += 1
    for net, lost, gained in reconnected:
        state = " (new net)" if net not in reference.nets else " (net removed)" if net not in changed.nets else ""
        print(f"NET  {net}{state}: removed {show_pairs(lost)}, added {show_pairs(gained)}")
    if rerouted:
        more = f" and {len(rerouted) - 20} more" if len(rerouted) > 20 else ""
        print(f"      rerouted: {' '.join(rerouted[:20])}{more}")

    counts = f"{len(reconnected)} nets reconnected, {len(rerouted)} nets rerouted, {unchanged} unchanged"
    if failed:
        print(f"FAIL metal-only: {', '.join(failed)} failed; {counts}")
        return 1
    print(f"PASS metal-only: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
