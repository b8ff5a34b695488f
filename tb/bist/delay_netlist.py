#!/usr/bin/env python3
# ==========================================================================
# delay_netlist.py : SDF delays written into a netlist copy
# ==========================================================================
"""Write a copy of a flat netlist that carries the delays of an SDF file.

Icarus cannot annotate the SDF of the full block itself: its parser stops
on bit-selects in IOPATH ports and splits instance names at their escaped
dots, and its instance search made the annotation of 98,916 instances run
for more than half an hour without finishing. The delays are therefore
placed in the netlist as continuous assignments with rise and fall delays:

  - each input pin of a gate is delayed by its wire delay plus the gate's
    arc from that pin, the rise and fall delays swapped for a negative-unate
    arc and the worst of both taken for a non-unate one (the kit's Liberty
    gives the sense), and the gate output itself has no delay;
  - each output of a flip-flop, clock gate, latch or SRAM is delayed by the
    cell's worst arc to that output, conditional arcs included;
  - the SRAM read arcs (A_CLK to A_DOUT) are kept per bit, and also stand
    for the BIST read, because the kit's Liberty has no arc from A_BIST_CLK.

"Worst" is the largest value at the slow corner and the smallest at the
fast one. The models sample at the clock edge, so the setup times of the
SDF's timing checks are added to the checked pins of every flip-flop,
clock gate and SRAM, and the recovery time to a rising reset. The SRAMs
have negative setup times: their clock pins are delayed by the most
negative one, each other input by that amount plus its own setup, and
their read arcs are shortened by it. A late input is then missed in
simulation as it is by the timer. Hold times are not simulated, except
that an SRAM input that changes sooner after the clock than its negative
setup time allows is taken in the same cycle.

Without a clock tree, --ideal-clocks gives the clock network no delay.
With --unit and no SDF, every register and SRAM output gets one small
delay and nothing else, which keeps a zero-delay netlist free of races.

Every instance and pin named in the SDF must be found in the netlist, or
the script fails.
"""

import argparse
import re
import sys
from collections import defaultdict

MINIMUM_NS = 0.0005
WIRE_SHARE = 0.5


def fail(message):
    print(f"delay_netlist: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# --------------------------------------------------------------------------
# Cell models and Liberty
# --------------------------------------------------------------------------
def read_outputs(paths):
    """Output pins of every module: name -> {pin: (msb, lsb) or None}."""
    outputs = {}
    for path in paths:
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", read_text(path), re.M | re.S):
            pins = {}
            for declaration in re.finditer(r"^\s*output\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);",
                                           module.group(2), re.M):
                width = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(1) else None
                for name in declaration.group(4).split(","):
                    pins[name.strip()] = width
            outputs[module.group(1)] = pins
    return outputs


def read_senses(path):
    """(cell, related pin, pin) -> positive_unate, negative_unate or non_unate."""
    senses = {}
    cell = pin = related = None
    for line in read_text(path).split("\n"):
        match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"^\s*related_pin\s*:\s*\"?(\w+)\"?", line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"^\s*timing_sense\s*:\s*(\w+)", line)
        if match:
            key = (cell, related, pin)
            sense = match.group(1)
            if senses.get(key, sense) != sense:
                sense = "non_unate"
            senses[key] = sense
    if not senses:
        fail(f"no timing_sense in {path}")
    return senses


# --------------------------------------------------------------------------
# SDF
# --------------------------------------------------------------------------
def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """inst/pin (escaped SDF name) -> (instance, pin); a port -> ('', port)."""
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    if match is None:
        return "", unescape(text)
    return unescape(match.group(1)), match.group(2)


def triples(text, corner):
    found = []
    for item in re.finditer(r"\(([^()]*)\)", text):
        fields = item.group(1).split(":")
        if fields == [""]:
            found.append(None)
            continue
        if len(fields) != 3:
            fail(f"unparsed delay ({item.group(1)})")
        if corner == "slow":
            value = fields[2] or fields[0]
        else:
            value = fields[0] or fields[2]
        found.append(float(value))
    if len(found) == 1:
        found = found * 2
    if len(found) != 2:
        fail(f"expected rise and fall delays in '{text}'")
    return found


def check_port(label):
    """A timing check's port: a pin with or without its edge, with or without a condition."""
    edge = r"\((?:posedge|negedge) (?P<{}>[^\s()]+)\)"
    bare = r"(?P<{}>[^\s()]+)"
    conditional = r"\(COND [^()]*? (?:" + edge.format(label + "0") + "|" + bare.format(label + "1") + r")\)"
    return "(?:" + conditional + "|" + edge.format(label + "2") + "|" + bare.format(label + "3") + ")"


def read_sdf(path, corner):
    arcs = defaultdict(list)
    wires = {}
    checks = defaultdict(list)
    counts = defaultdict(int)
    instance = None
    iopath = re.compile(r"\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")
    interconnect = re.compile(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")
    check = re.compile(rf"\((SETUP|RECOVERY) {check_port('pin')} {check_port('reference')} (\([^()]*\))\)")
    for number, line in enumerate(read_text(path).split("\n"), 1):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            instance = unescape(stripped[len("(INSTANCE"):-1].strip())
        elif "(IOPATH " in stripped:
            match = iopath.search(stripped)
            if match is None or match.group(1).startswith("("):
                fail(f"{path}:{number}: unparsed IOPATH")
            arcs[instance].append((match.group(1), match.group(2), *triples(match.group(3), corner)))
            counts["iopath"] += 1
        elif stripped.startswith("(INTERCONNECT "):
            match = interconnect.match(stripped)
            if match is None:
                fail(f"{path}:{number}: unparsed INTERCONNECT")
            delays = triples(match.group(3), corner)
            wires[split_pin(match.group(2))] = delays
            counts["interconnect"] += 1
            if max(delays) > 0.0:
                counts["wire delays"] += 1
        elif stripped.startswith(("(SETUP ", "(RECOVERY ")):
            match = check.match(stripped)
            if match is None:
                fail(f"{path}:{number}: unparsed timing check")
            kind, value = match.group(1), match.group(match.lastindex)
            pin = next(name for name in match.group(*[f"pin{k}" for k in range(4)]) if name)
            reference = next(name for name in match.group(*[f"reference{k}" for k in range(4)]) if name)
            checks[instance].append((kind, pin, reference, triples(value, corner)[0]))
            counts[kind.lower()] += 1
    if counts["iopath"] == 0:
        fail(f"{path} holds no IOPATH")
    return arcs, wires, checks, counts


def worst(values, corner):
    known = [value for value in values if value is not None]
    if not known:
        return 0.0
    return max(known) if corner == "slow" else min(known)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
def tokens(text):
    """Split a connection expression into net tokens and braces."""
    found = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace() or char == ",":
            position += 1
        elif char in "{}":
            found.append(char)
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            found.append(text[position:end])
            position = end
        else:
            match = re.match(r"[A-Za-z0-9_$'\[\]:]+", text[position:])
            if match is None:
                fail(f"unparsed connection '{text}'")
            found.append(match.group(0))
            position += len(match.group(0))
    return found


def parse_instance(text):
    match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", text, re.S)
    if match is None:
        fail(f"unparsed instance '{text[:120]}'")
    cell, name, body = match.groups()
    connections = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            break
        pin = re.match(r"\.(\w+)\s*\(", body[start:])
        if pin is None:
            fail(f"unparsed pin in {name}")
        depth = 1
        cursor = start + pin.end()
        while depth:
            if cursor >= len(body):
                fail(f"unbalanced connection in {name}")
            if body[cursor] == "\\":
                while cursor < len(body) and not body[cursor].isspace():
                    cursor += 1
                continue
            if body[cursor] == "(":
                depth += 1
            elif body[cursor] == ")":
                depth -= 1
            cursor += 1
        connections.append([pin.group(1), tokens(body[start + pin.end():cursor - 1])])
        position = cursor
    return cell, name, connections


def emit_net(token):
    return token + " " if token.startswith("\\") else token


def emit_instance(cell, name, connections):
    parts = []
    for pin, items in connections:
        if items and items[0] == "{":
            parts.append(f".{pin}({{{', '.join(emit_net(t) for t in items[1:-1])}}})")
        else:
            parts.append(f".{pin}({''.join(emit_net(t) for t in items)})")
    return f" {cell} {emit_net(name)} (" + ",\n    ".join(parts) + ");"


def pin_bits(pin, items):
    """(pin key, index into items) for each bit of a connection; vectors are [N-1:0]."""
    if items and items[0] == "{":
        count = len(items) - 2
        return [(f"{pin}[{count - 1 - k}]", k + 1) for k in range(count)]
    if len(items) != 1:
        fail(f"pin {pin}: unexpected connection {items}")
    return [(pin, 0)]


def delay_text(rise, fall):
    return f"#({max(rise, 0.0):.4f}, {max(fall, 0.0):.4f})"


# --------------------------------------------------------------------------
# Delays of one instance
# --------------------------------------------------------------------------
def plan_instance(cell, name, entries, checks, outputs, senses, corner, figures):
    """Output delays and input delays {pin: (rise, fall)}, and whether the cell is sequential."""
    output_pins = outputs[cell]
    setups = {}
    recovery = {}
    references = set()
    for kind, pin, reference, value in checks:
        if kind == "SETUP":
            references.add(reference)
            setups[pin] = value if pin not in setups else max(setups[pin], value)
        elif value > 0.0:
            recovery[pin] = max(recovery.get(pin, 0.0), value)
    sources = {base(start) for start, _, _, _ in entries}
    ends = {base(end) for _, end, _, _ in entries}
    unknown = ends - set(output_pins)
    if unknown:
        fail(f"{name}: SDF arcs to {sorted(unknown)}, which {cell} has not as outputs")

    sequential = bool(checks) or cell.startswith("RM_IHPSG13_")
    output_delays = {}
    input_delays = {}
    if not sequential:
        if len(ends) > 1:
            fail(f"{name}: gate with arcs to more than one output")
        end = next(iter(ends), None)
        for start in sources:
            rises = [r for s, _, r, _ in entries if s == start]
            falls = [f for s, _, _, f in entries if s == start]
            rise, fall = worst(rises, corner), worst(falls, corner)
            sense = senses.get((cell, start, end))
            if sense is None:
                fail(f"{name}: no timing sense for {cell} {start} to {end}")
            if sense == "negative_unate":
                rise, fall = fall, rise
            elif sense == "non_unate":
                rise = fall = worst([rise, fall], corner)
            input_delays[start] = (rise, fall)
        figures["gates"] += 1
        return output_delays, input_delays, False

    # A latch has an arc from a checked pin and keeps its pins as they are.
    latch = bool(sources & {base(pin) for pin in setups})
    shift = 0.0
    if not latch:
        shift = max([0.0] + [-value for value in setups.values()])
        for pin, value in setups.items():
            input_delays[pin] = (shift + value, shift + value)
        for reference in references:
            input_delays[reference] = (shift, shift)
        for pin, value in recovery.items():
            input_delays[pin] = (shift + value, shift)
        if shift > 0.0:
            input_delays["*"] = (shift, shift)
            if not sources <= references | set(recovery):
                fail(f"{name}: negative setup on a cell with arcs from data pins")
            if cell.startswith("RM_IHPSG13_"):
                figures["shifted clocks"] += 1
            else:
                figures["shifted register clocks"] += 1
    else:
        figures["latches"] += 1

    # A register's output takes its clock arcs only. The reset arcs are
    # zero at the fast corner on some flops and would stand for clk-to-Q.
    clocked = [entry for entry in entries if base(entry[0]) in references]
    for end in {end for _, end, _, _ in entries}:
        arcs = [entry for entry in clocked if entry[1] == end] or [entry for entry in entries if entry[1] == end]
        rise = worst([r for _, _, r, _ in arcs], corner) - shift
        fall = worst([f for _, _, _, f in arcs], corner) - shift
        if (rise != -shift or fall != -shift) and min(rise, fall) <= 0.0:
            fail(f"{name} {end}: arc shorter than the clock shift")
        output_delays[end] = (rise, fall)
    figures["sequential"] += 1
    return output_delays, input_delays, True


def plan_unit(cell, outputs, unit):
    """Registers and SRAMs get one delay on every output, all else none."""
    if cell.startswith("sg13g2_slgcp") or not re.match(r"^(sg13g2_(sdf|df|dl[hl])|RM_IHPSG13_)", cell):
        return {}, {}, False
    output_delays = {}
    for pin, width in outputs[cell].items():
        if width is None:
            output_delays[pin] = (unit, unit)
            continue
        for bit in range(min(width), max(width) + 1):
            output_delays[f"{pin}[{bit}]"] = (unit, unit)
    return output_delays, {}, True


def trace_clocks(statements, plans, ports):
    """Input pins {(instance, pin key)} reached by the clocks, through gates and clock gates."""
    loads = defaultdict(list)
    driven = defaultdict(list)
    for number, (_, _, cell, name, connections) in enumerate(statements):
        for pin, items in connections:
            for key, position in pin_bits(pin, items):
                if pin in plans[number]["outputs"]:
                    driven[number].append(items[position])
                else:
                    loads[items[position]].append((number, key))
    reached = set()
    cells = set()
    pending = list(ports)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for number, key in loads.get(net, []):
            reached.add((number, key))
            plan = plans[number]
            cell = statements[number][2]
            if plan["sequential"] and not cell.startswith("sg13g2_slgcp_"):
                continue
            cells.add(number)
            for output in driven[number]:
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return reached, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sdf")
    parser.add_argument("--corner", choices=["slow", "fast"])
    parser.add_argument("--liberty")
    parser.add_argument("--ideal-clocks", nargs="+", metavar="PORT", default=[])
    parser.add_argument("--unit", type=float, metavar="NS")
    parser.add_argument("--wires", action="store_true")
    arguments = parser.parse_args()
    corner = arguments.corner
    if (arguments.unit is None) == (arguments.sdf is None):
        fail("give either --sdf or --unit")
    if arguments.sdf and not (arguments.corner and arguments.liberty):
        fail("--sdf needs --corner and --liberty")

    outputs = read_outputs(arguments.models)
    arcs, wires, checks, counts = {}, {}, {}, defaultdict(int)
    if arguments.sdf:
        senses = read_senses(arguments.liberty)
        arcs, wires, checks, counts = read_sdf(arguments.sdf, corner)

    # An SDF written without the parasitics bound to its corner has wire
    # delays on port nets only, and its cell delays see pin loads only.
    # Most routed or estimated nets have a wire delay of 0.1 ps or more.
    if arguments.wires and counts["wire delays"] < WIRE_SHARE * counts["interconnect"]:
        fail(f"{arguments.sdf}: {counts['wire delays']} of {counts['interconnect']} INTERCONNECT entries have a "
             f"delay, fewer than {WIRE_SHARE:.0%}; the SDF was written without wires")
    lines = read_text(arguments.netlist).split("\n")

    # Instance statements
    statements = []
    start_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    index = 0
    while index < len(lines):
        match = start_pattern.match(lines[index])
        if match and match.group(1) in outputs:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            cell, name, connections = parse_instance("\n".join(lines[index:end + 1]))
            statements.append((index, end, cell, name, connections))
            index = end + 1
        else:
            index += 1
    if not statements:
        fail(f"no cell instance in {arguments.netlist}")
    names = {name.lstrip("\\") for _, _, _, name, _ in statements}
    missing = sorted({instance for instance in list(arcs) + list(checks) if instance and instance not in names})
    missing += sorted({key[0] for key in wires if key[0] and key[0] not in names})
    if missing:
        fail(f"{len(missing)} SDF instances are not in the netlist, first {missing[:3]}")

    # Delays of every instance
    figures = defaultdict(int)
    plans = []
    for _, _, cell, name, _ in statements:
        plain = name.lstrip("\\")
        if arguments.unit is not None:
            output_delays, input_delays, sequential = plan_unit(cell, outputs, arguments.unit)
            figures["sequential" if sequential else "gates"] += 1
        else:
            output_delays, input_delays, sequential = plan_instance(cell, name, arcs.get(plain, []),
                                                                    checks.get(plain, []), outputs, senses,
                                                                    corner, figures)
        plans.append({"outputs": outputs[cell], "output delays": output_delays, "input delays": input_delays,
                      "sequential": sequential})

    # Ideal clocks
    # A netlist without a clock tree drives every register of a clock from
    # one pin, so its clock network is given no delay, as in the timer's
    # ideal clock mode. The sinks keep their own clock shift.
    ideal_pins = set()
    clock_cells = set()
    if arguments.ideal_clocks:
        ideal_pins, clock_cells = trace_clocks(statements, plans, arguments.ideal_clocks)
        if not ideal_pins:
            fail(f"no load of {' '.join(arguments.ideal_clocks)} found")
        for number in clock_cells:
            plans[number]["output delays"] = {}
        figures["ideal clock pins"] = len(ideal_pins)
        figures["ideal clock cells"] = len(clock_cells)

    declarations = []
    assignments = []
    rewritten = {}
    seen_loads = set()

    for number, (start, end, cell, name, connections) in enumerate(statements):
        plain = name.lstrip("\\")
        plan = plans[number]
        output_delays = plan["output delays"]
        input_delays = plan["input delays"]
        clock_cell = number in clock_cells
        changed = False
        for pin, items in connections:
            is_output = pin in outputs[cell]
            for key, position in pin_bits(pin, items):
                net = items[position]
                if re.match(r"^\d*'[bhd]", net):
                    continue
                if is_output:
                    rise, fall = output_delays.get(key, (0.0, 0.0))
                    if max(rise, fall) < MINIMUM_NS:
                        continue
                    wire = f"sdf_drive_{figures['driver delays']}"
                    figures["driver delays"] += 1
                    declarations.append(f" wire {wire};")
                    assignments.append(f" assign {delay_text(rise, fall)} {emit_net(net)} = {wire};")
                else:
                    wire_rise, wire_fall = wires.get((plain, key), (0.0, 0.0))
                    if (plain, key) in wires:
                        seen_loads.add((plain, key))
                    own_rise, own_fall = input_delays.get(key, input_delays.get(base(key),
                                                          input_delays.get("*", (0.0, 0.0))))
                    if (number, key) in ideal_pins:
                        wire_rise = wire_fall = 0.0
                        if clock_cell:
                            own_rise = own_fall = 0.0
                    rise, fall = wire_rise + own_rise, wire_fall + own_fall
                    if max(rise, fall) < MINIMUM_NS:
                        continue
                    wire = f"sdf_load_{figures['load delays']}"
                    figures["load delays"] += 1
                    declarations.append(f" wire {wire};")
                    assignments.append(f" assign {delay_text(rise, fall)} {wire} = {emit_net(net)};")
                items[position] = wire
                changed = True
        if changed:
            rewritten[start] = (end, emit_instance(cell, name, connections))

    lost = [key for key in wires if key[0] and key not in seen_loads]
    if lost:
        fail(f"{len(lost)} loads of the SDF were not found on the netlist's input pins, first {lost[:3]}")

    out = ["`timescale 1ns/1ps"]
    first = statements[0][0]
    index = 0
    while index < len(lines):
        if index == first:
            out.extend(declarations)
        if index in rewritten:
            end, text = rewritten[index]
            out.append(text)
            index = end + 1
            continue
        if lines[index].strip() == "endmodule":
            out.extend(assignments)
        out.append(lines[index])
        index += 1
    try:
        open(arguments.output, "w").write("\n".join(out) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error}")
    if arguments.unit is not None:
        print(f"delay_netlist: {arguments.unit} ns on every output of {figures['sequential']} registers and "
              f"SRAMs, no other delay, {len(statements)} instances, {figures['driver delays']} output delays "
              f"written")
        return
    clocks = "propagated clocks"
    if arguments.ideal_clocks:
        clocks = (f"ideal clocks ({figures['ideal clock pins']} clock pins, "
                  f"{figures['ideal clock cells']} clock cells without delay)")
    print(f"delay_netlist: {corner} corner, {len(statements)} instances ({figures['gates']} gates, "
          f"{figures['sequential']} sequential, {figures['shifted clocks']} SRAM and "
          f"{figures['shifted register clocks']} register clocks shifted, "
          f"{figures['latches']} latches), {counts['iopath']} IOPATH, {counts['interconnect']} INTERCONNECT "
          f"({counts['wire delays']} with a delay), "
          f"{counts['setup']} SETUP and {counts['recovery']} RECOVERY entries read, "
          f"{figures['driver delays']} output and {figures['load delays']} input delays written, {clocks}")

if __name__ == "__main__":
    main()
