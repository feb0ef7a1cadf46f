#!/usr/bin/env python3
import re
import sys

USAGE = "usage: compare_def.py REFERENCE.def LAYOUT.def MACRO_MASTER..."


def read_def(path, macro_masters):
    units = None
    die = None
    rows = []
    pins = {}
    macros = {}
    section = None
    pin = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", text))
                elif text.startswith("ROW "):
                    fields = text.split()
                    rows.append((int(fields[3]), int(fields[4]), fields[5], int(fields[7]), int(fields[11])))
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            if section == "PINS":
                pin = parse_pin(statement, pin, pins)
            else:
                parse_component(statement, macro_masters, macros)
            statement = ""
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    return units, die, rows, pins, macros


# One pin statement, or a PORT continuation of the last pin, which the DEF writes as a statement of its own
def parse_pin(statement, pin, pins):
    fields = statement.split()
    if fields[0] == "-":
        pin = fields[1]
        pins[pin] = []
    if pin is None:
        raise SystemExit(f"pin shape before any pin name: {statement}")
    for layer, box in re.findall(r"\+ LAYER (\S+)\s+(\(.*?\)\s*\(.*?\))", statement):
        pins[pin].append(["shape", layer, tuple(int(value) for value in re.findall(r"-?\d+", box))])
    for kind, x, y, orient in re.findall(r"\+ (PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement):
        pins[pin].append(["place", int(x), int(y), orient])
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    if direction:
        pins[pin].append(["direction", direction.group(1)])
    return pin


def parse_component(statement, macro_masters, macros):
    fields = statement.split()
    if len(fields) < 3 or fields[0] != "-" or fields[2] not in macro_masters:
        return
    place = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
    macros[fields[1]] = (fields[2],) + ((int(place.group(2)), int(place.group(3)), place.group(4)) if place else ("unplaced",))


def core_box(rows):
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows), max(row[0] + row[3] * row[4] for row in rows),
            max(row[1] for row in rows))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(USAGE)
    reference_path, layout_path = sys.argv[1:3]
    masters = set(sys.argv[3:])
    reference = read_def(reference_path, masters)
    layout = read_def(layout_path, masters)
    failed = False

    def verdict(name, ok, detail):
        nonlocal failed
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")

    # OUTLINE
    verdict("units", reference[0] == layout[0], f"{reference[0]} and {layout[0]} per micron")
    verdict("die", reference[1] == layout[1], f"{reference[1]} and {layout[1]}")
    verdict("core", core_box(reference[2]) == core_box(layout[2]),
            f"rows span {core_box(reference[2])} and {core_box(layout[2])}")

    # PINS
    reference_pins, layout_pins = reference[3], layout[3]
    missing = sorted(set(reference_pins) - set(layout_pins))
    added = sorted(set(layout_pins) - set(reference_pins))
    moved = sorted(name for name in set(reference_pins) & set(layout_pins)
                   if sorted(map(str, reference_pins[name])) != sorted(map(str, layout_pins[name])))
    verdict("pin names", not missing and not added,
            f"{len(reference_pins)} and {len(layout_pins)} pins; missing {missing[:5]}, added {added[:5]}")
    verdict("pin shapes", not moved, f"{len(moved)} pins differ in layer, shape, place or direction {moved[:5]}")

    # MACROS
    reference_macros, layout_macros = reference[4], layout[4]
    differ = sorted(name for name in set(reference_macros) | set(layout_macros)
                    if reference_macros.get(name) != layout_macros.get(name))
    verdict("macros", bool(reference_macros) and not differ,
            f"{len(reference_macros)} and {len(layout_macros)} of {sorted(masters)}; differ {differ[:5]}")
    for name in differ[:5]:
        print(f"      {name}: {reference_macros.get(name)} and {layout_macros.get(name)}")

    print("DEF comparison", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
