#!/usr/bin/env python3
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expression(text):
    text = text.strip().strip('"')
    text = re.sub(r"\s+", " ", text)
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return text


def cells(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def groups(body, kind):
    # Top-level groups of one kind within a cell body: (arguments, contents)
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, body):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), body[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*(\"[^\"]*\"|[^;]+);" % name, body)
    return match.group(1).strip() if match else None


def strip_groups(body):
    # The pin's own attributes, without its timing and power tables
    out, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


def model(name, body):
    pins = []
    for pin, contents in groups(body, "pin"):
        own = strip_groups(contents)
        pins.append((pin, attribute(own, "direction"), attribute(own, "function"), attribute(own, "state_function")))
    if not pins:
        return None

    inputs = [pin for pin, direction, _, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _, _ in pins if direction == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        # Only the latch-before-AND gate of the kit is known here.
        if gating.strip('"') != "latch_posedge_precontrol":
            raise SystemExit("%s: clock gate of kind %s has no model" % (name, gating))
        enables = " | ".join(pin for pin in inputs if pin != "CLK")
        lines += ["  reg state;",
                  "  always @(CLK or %s) if (!CLK) state <= %s;" % (" or ".join(p for p in inputs if p != "CLK"), enables),
                  "  assign %s = CLK & state;" % outputs[0], "endmodule"]
        return "\n".join(lines)

    for kind in ("ff", "latch"):
        for arguments, contents in groups(body, kind):
            state, complement = [part.strip() for part in arguments.split(",")]
            if attribute(contents, "clear") or attribute(contents, "preset"):
                return None
            lines += ["  reg %s;" % state, "  wire %s = ~%s;" % (complement, state)]
            if kind == "ff":
                clock = attribute(contents, "clocked_on").strip('"')
                edge = "negedge %s" % clock[1:] if clock.startswith("!") else "posedge %s" % clock
                lines.append("  always @(%s) %s <= %s;" % (edge, state, expression(attribute(contents, "next_state"))))
            else:
                enable = expression(attribute(contents, "enable"))
                data = expression(attribute(contents, "data_in"))
                lines.append("  always @* if (%s) %s <= %s;" % (enable, state, data))
    if "statetable" in body:
        return None

    for pin, direction, function, _ in pins:
        if direction == "output":
            if function is None:
                return None
            lines.append("  assign %s = %s;" % (pin, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    output, libraries = sys.argv[1], sys.argv[2:]
    written, skipped = 0, []
    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for library in libraries:
            for name, body in cells(read(library)):
                text = model(name, body)
                if text is None:
                    skipped.append(name)
                    continue
                handle.write(text + "\n\n")
                written += 1
    print("%s: %d cell models, %d cells without one (%s)" % (output, written, len(skipped), " ".join(skipped)))
    if not written:
        raise SystemExit("no cell model written")


main()
