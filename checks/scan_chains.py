#!/usr/bin/env python3
import re
import sys

BUS = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+);$")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text


def bits(expression, widths):
    # A connection as a list of single-bit net names, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split(expression[1:-1]) for bit in bits(part, widths)]
    if re.match(r"^\d+'[bB][01xzXZ]+$", expression):
        return ["1'b" + value for value in expression.split("'")[1][1:]]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, index) for index in range(high, low + step, step)]
    return [expression]


def split(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.inputs, self.outputs = [], []
        self.instances = []
        self.by_name = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = BUS.match(statement + ";")
            if match:
                for port in [port.strip() for port in match.group(5).split(",")]:
                    if match.group(2):
                        self.widths[port] = (int(match.group(3)), int(match.group(4)))
                    (self.inputs if match.group(1) == "input" else self.outputs).append(port)
                continue
            if statement.startswith("wire "):
                match = re.match(r"^wire\s*\[(\d+):(\d+)\]\s*(.+)$", statement)
                if match:
                    for wire in match.group(3).split(","):
                        self.widths[wire.strip()] = (int(match.group(1)), int(match.group(2)))
                continue
            if statement.startswith("assign "):
                left, right = statement[7:].split("=", 1)
                for target, source in zip(bits(left, self.widths), bits(right, self.widths)):
                    self.aliases[target] = source
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise SystemExit("%s: unparsed statement: %s" % (name, statement[:120]))
            master, instance, connections = match.groups()
            pins = {}
            for connection in split(connections):
                pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, flags=re.S)
                if not pin:
                    raise SystemExit("%s: unparsed connection of %s: %s" % (name, instance, connection[:80]))
                pins[pin.group(1)] = bits(pin.group(2), self.widths)
            self.instances.append((master, instance, pins))
            self.by_name[instance] = (master, pins)

    def index(self, modules):
        for master, instance, pins in self.instances:
            for pin, nets in pins.items():
                if master in modules:
                    directions = modules[master]
                    names = bits(pin, directions.widths) if pin in directions.widths else [pin]
                    output = pin in directions.outputs
                else:
                    names = [pin] * len(nets)
                    output = pin in OUTPUT_PINS
                for name, net in zip(names, nets):
                    net = self.aliases.get(net, net)
                    if output:
                        self.drivers[net] = (instance, master, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, master, name))


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF\w+|DHLx\d+|DLLx\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_\w+$")


def parse(path):
    with open(path) as handle:
        text = tokens(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(3))
    if not modules:
        raise SystemExit("%s: no module" % path)
    return modules


def output_net(module, instance):
    _, pins = module.by_name[instance]
    for pin in OUTPUT_PINS:
        if pin in pins:
            return module.aliases.get(pins[pin][0], pins[pin][0])
    raise SystemExit("%s: %s has no output" % (module.name, instance))


def step(modules, module, net, ports):
    # The next chain element seen from a net, through buffers and inverters: (kind, instance, master, pin, inversions)
    found = []
    pending = [(net, 0, 0)]
    while pending:
        current, inversions, depth = pending.pop()
        if current in ports:
            found.append(("port", None, None, current, inversions))
        for instance, master, pin in module.loads.get(current, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, master, pin, inversions))
            elif master in modules and pin.startswith("scan_in["):
                found.append(("block", instance, master, pin, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and depth < 50:
                pending.append((output_net(module, instance), inversions + bool(INVERTER.match(master)), depth + 1))
    return found


def trace(modules, module, start, end_ports, path):
    # Follows one chain from an input port bit to an output port bit: (flops, inversions, end port)
    net = module.aliases.get(start, start)
    flops, inversions, visited = 0, 0, set()
    while True:
        found = step(modules, module, net, end_ports)
        if len(found) != 1:
            seen = ", ".join("%s %s" % (kind, instance or pin) for kind, instance, _, pin, _ in found) or "nothing"
            raise SystemExit("%s: chain from %s: after %d flops, net %s leads to %s" % (path, start, flops, net, seen))
        kind, instance, master, pin, extra = found[0]
        inversions += extra
        if kind == "port":
            return flops, inversions % 2, pin
        if instance in visited:
            raise SystemExit("%s: chain from %s loops at %s" % (path, start, instance))
        visited.add(instance)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = output_net(module, instance)
            continue
        block = modules[master]
        inner_flops, inner_inversions, inner_end = trace(modules, block, pin, [p for p in bits("scan_out", block.widths)],
                                                         "%s/%s" % (path, instance))
        if inner_end != pin.replace("scan_in", "scan_out"):
            raise SystemExit("%s/%s: %s comes out at %s" % (path, instance, pin, inner_end))
        flops += inner_flops
        inversions += inner_inversions
        _, pins = module.by_name[instance]
        offset = bits("scan_out", block.widths).index(inner_end)
        net = module.aliases.get(pins["scan_out"][offset], pins["scan_out"][offset])


def count_flops(modules, name):
    # Scan flops, spare flops and other flops, in every copy of every block
    module = modules[name]
    scan, spare, plain = 0, 0, 0
    for master, instance, _ in module.instances:
        if SCAN_FLOP.match(master):
            scan += 1
        elif PLAIN_FLOP.match(master) and instance.lstrip("\\").startswith("spare_"):
            spare += 1
        elif PLAIN_FLOP.match(master):
            plain += 1
        elif master in modules:
            inner_scan, inner_spare, inner_plain = count_flops(modules, master)
            scan += inner_scan
            spare += inner_spare
            plain += inner_plain
    return scan, spare, plain


def main():
    top, include, netlists = sys.argv[1], sys.argv[2], sys.argv[3:]
    modules = {}
    for netlist in netlists:
        modules.update(parse(netlist))
    if top not in modules:
        raise SystemExit("%s is in none of %s" % (top, " ".join(netlists)))
    for module in modules.values():
        module.index(modules)

    design = modules[top]
    inputs = bits("scan_in", design.widths)
    outputs = bits("scan_out", design.widths)
    if not inputs or len(inputs) != len(outputs):
        raise SystemExit("%s: scan ports missing or unequal" % top)
    chains = []
    for number in range(len(inputs)):
        start = "scan_in[%d]" % number
        flops, inversions, end = trace(modules, design, start, outputs, top)
        if end != "scan_out[%d]" % number:
            raise SystemExit("%s: %s comes out at %s" % (top, start, end))
        chains.append((flops, inversions))
        print("chain %d: %d flops, %s" % (number, flops, "inverting" if inversions else "not inverting"))

    total, spare, plain = count_flops(modules, top)
    on_chains = sum(flops for flops, _ in chains)
    print("scan flops: %d in the netlist, %d on chains; %d spare flops outside the chains; %d other flops or latches"
          " without scan" % (total, on_chains, spare, plain))
    if total != on_chains:
        raise SystemExit("%s: %d scan flops are on no chain" % (top, total - on_chains))

    with open(include, "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(chains))
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(f) for f, _ in chains))
        handle.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ", ".join(str(i) for _, i in chains))


main()
