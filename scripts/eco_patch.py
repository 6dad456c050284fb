#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch from two netlists onto a routed one
# ============================================================================
"""Derive a functional ECO patch.

The old and new netlists are syntheses of the released and the patched RTL.
Both are cut at the same points (ports, registers, latches, clock gates,
macros and partitions, matched by instance name), and every net is given a
signature by simulating its cone on random values at the cuts. A cut input
whose signature differs between the two is a changed sink. Its new cone is
copied from the new netlist, gate by gate, back to nets whose signature an
old net has too and whose driver still stands in the routed netlist, which
are reused. The patch lists the new cells, their connections and the sinks
to move, as Tcl data for the layout's ECO stage, which proves nothing: the
ECO netlist is checked for equivalence against the new synthesis after it.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

EVEN = 65536
SPARSE = 8192
WIDTH = EVEN + 2 * SPARSE
NEIGHBOURS = 12
LEAST_FIX = 2
MASK = (1 << WIDTH) - 1
BALANCE = 96

# ============================================================================
# Liberty
# ============================================================================


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths):
    """Cell name -> {'pins': {pin: direction}, 'functions': {pin: expr},
    'sequential': bool}. Bus pins are expanded to name[i] from bus_type."""
    cells = {}
    for path in paths:
        text = read_text(path)
        bus_widths = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
            body = match.group(2)
            width = re.search(r"bit_width\s*:\s*(\d+)", body)
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if width:
                bus_widths[match.group(1)] = (int(first.group(1)) if first else int(width.group(1)) - 1,
                                              int(last.group(1)) if last else 0)
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            start = cell_match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"pins": {}, "functions": {}, "sequential": False}
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or \
                    re.search(r"clock_gating_integrated_cell", body):
                cell["sequential"] = True
            for pin_match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                kind, pin = pin_match.group(1), pin_match.group(2)
                pin_start = pin_match.end()
                depth = 1
                end = pin_start
                while depth and end < len(body):
                    char = body[end]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    end += 1
                pin_body = body[pin_start:end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body)
                    high, low = bus_widths[bus_type.group(1)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        cell["pins"][f"{pin}[{bit}]"] = direction.group(1)
                    continue
                cell["pins"][pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and direction.group(1) == "output":
                    cell["functions"][pin] = function.group(1)
            cells.setdefault(name, cell)
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w]*)|([01])|(!)|(\*|&)|(\+|\|)|(\^)|(\()|(\))|(')|(\s+))")


def compile_function(expr, pins):
    """Liberty function -> Python expression over the dict 'v' (values)."""
    out = []
    position = 0
    expr = expr.strip()
    previous_operand = False
    while position < len(expr):
        match = TOKEN.match(expr, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read function '{expr}'")
        position = match.end()
        name, const, negate, conj, disj, xor, open_, close, postfix, _ = match.groups()
        if name or const or open_ or negate:
            if previous_operand:
                out.append("&")
            previous_operand = False
        if name:
            if name not in pins:
                raise ValueError(f"function '{expr}' names unknown pin {name}")
            out.append(f"v[{name!r}]")
            previous_operand = True
        elif const:
            out.append("MASK" if const == "1" else "0")
            previous_operand = True
        elif negate:
            out.append("~")
        elif conj:
            out.append("&")
            previous_operand = False
        elif disj:
            out.append("|")
            previous_operand = False
        elif xor:
            out.append("^")
            previous_operand = False
        elif open_:
            out.append("(")
        elif close:
            out.append(")")
            previous_operand = True
        elif postfix:
            raise ValueError(f"postfix negation in '{expr}' is not read")
    return "(" + " ".join(out) + ") & MASK"


# ============================================================================
# Verilog netlists
# ============================================================================

VERILOG_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+)|(.))", re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    result = []
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, name, number, symbol = match.groups()
        if escaped:
            result.append(("id", escaped[1:]))
        elif name:
            result.append(("id", name))
        elif number:
            result.append(("num", number))
        elif symbol and not symbol.isspace():
            result.append(("sym", symbol))
    return result


class Netlist:
    """Flat netlist: instances with pin -> net bit, port directions, widths."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self._parse(tokens(read_text(path)))

    def _range(self, toks, index):
        if toks[index] == ("sym", "["):
            high = int(toks[index + 1][1])
            low = int(toks[index + 3][1])
            return (high, low), index + 5
        return None, index

    def _bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def _expr(self, toks, index):
        kind, value = toks[index]
        if kind == "sym" and value == "{":
            bits = []
            index += 1
            while toks[index] != ("sym", "}"):
                sub, index = self._expr(toks, index)
                bits.extend(sub)
                if toks[index] == ("sym", ","):
                    index += 1
            return bits, index + 1
        if kind == "num":
            match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_]+)", value)
            if not match:
                return [f"const:{int(value) & 1}"], index + 1
            width = int(match.group(1))
            number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            return [f"const:{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
        if kind == "id":
            if index + 1 < len(toks) and toks[index + 1] == ("sym", "["):
                high = int(toks[index + 2][1])
                if toks[index + 3] == ("sym", ":"):
                    low = int(toks[index + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)], index + 6
                return [f"{value}[{high}]"], index + 4
            return self._bits(value), index + 1
        raise ValueError(f"unexpected token {value}")

    def _parse(self, toks):
        index = 0
        while toks[index] != ("id", "module"):
            index += 1
        while toks[index] != ("sym", ";"):
            index += 1
        index += 1
        while index < len(toks):
            kind, value = toks[index]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                index += 1
                width, index = self._range(toks, index)
                names = []
                while toks[index] != ("sym", ";"):
                    if toks[index][0] == "id":
                        names.append(toks[index][1])
                    index += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if value != "wire":
                        for bit in self._bits(name):
                            self.ports[bit] = value
                index += 1
                continue
            if value == "assign":
                left, index = self._expr(toks, index + 1)
                index += 1
                right, index = self._expr(toks, index)
                self.assigns.extend(zip(left, right))
                index += 1
                continue
            master = value
            name = toks[index + 1][1]
            index += 3
            pins = {}
            while toks[index] != ("sym", ")"):
                if toks[index] == ("sym", "."):
                    pin = toks[index + 1][1]
                    index += 3
                    if toks[index] == ("sym", ")"):
                        bits = []
                    else:
                        bits, index = self._expr(toks, index)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                    index += 1
                elif toks[index] == ("sym", ","):
                    index += 1
                else:
                    raise ValueError(f"unexpected token {toks[index]} in {name}")
            index += 2
            self.instances[name] = (master, pins)


# ============================================================================
# Signatures
# ============================================================================


def random_bits(key):
    """Values with ones at 1/2, then at 1/8 and 7/8, so that wide decodes (an
    address compare, say) are reached in the sparse rounds."""
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    draw = generator.getrandbits
    even = draw(EVEN)
    sparse = draw(SPARSE) & draw(SPARSE) & draw(SPARSE)
    dense = draw(SPARSE) | draw(SPARSE) | draw(SPARSE)
    return even | (sparse << EVEN) | (dense << (EVEN + SPARSE))


class Model:
    """Combinational view of a netlist cut at its sequential cells and boxes."""

    def __init__(self, netlist, cells, boxes):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.sinks = {}
        self.sources = {}
        self.gates = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources[port] = f"port:{port}"
            else:
                self.sinks[f"port:{port}"] = port
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master) or boxes.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty view of {master} ({name})")
            cut = master in boxes or cell["sequential"]
            for pin, net in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    continue
                if direction == "output":
                    self.driver[net] = (name, pin)
                    if cut:
                        self.sources[net] = f"inst:{name}/{pin}"
                elif cut:
                    self.sinks[f"inst:{name}/{pin}"] = net
                else:
                    self.loads[net].append((name, pin))
            if not cut:
                self.gates[name] = (master, pins, cell)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current in self.sources:
                self.values[current] = random_bits(self.sources[current])
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] in self.values:
                    self.values[current] = self.values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            name, pin = driver
            master, pins, cell = self.gates[name]
            inputs = [pins[p] for p, d in cell["pins"].items() if d == "input" and p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.values[pins[p]] for p, d in cell["pins"].items() if d == "input" and p in pins}
            self.values[current] = eval(cell["compiled"][pin], {"MASK": MASK}, {"v": values})
            stack.pop()
        return self.values[net]


# ============================================================================
# Patch
# ============================================================================


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def balanced(signature):
    ones = signature.bit_count()
    return BALANCE <= ones <= WIDTH - BALANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesis of the released RTL")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and box views")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl data of the patch")
    parser.add_argument("--report", required=True, help="text summary of the patch")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    boxes = {name: cell for name, cell in cells.items() if not cell["functions"]}
    for cell in cells.values():
        if cell["sequential"]:
            cell["compiled"] = {}
            continue
        cell["compiled"] = {pin: compile(compile_function(expr, cell["pins"]), "liberty", "eval")
                            for pin, expr in cell["functions"].items()}

    old = Model(Netlist(args.old), cells, boxes)
    new = Model(Netlist(args.new), cells, boxes)
    routed = Netlist(args.routed)

    missing_sinks = sorted(set(old.sinks) ^ set(new.sinks))
    if missing_sinks:
        raise SystemExit(f"eco_patch: the netlists' cut points differ: {missing_sinks[:8]}")

    changed = sorted(sink for sink in new.sinks if old.value(old.sinks[sink]) != new.value(new.sinks[sink]))
    if not changed:
        raise SystemExit("eco_patch: no cut input differs between the two netlists")
    for net in list(old.driver) + list(old.sources):
        old.value(net)
    for net in list(new.driver) + list(new.sources):
        new.value(net)

    # ------------------------------------------------------------------------
    # Rectification: an old net whose loads, moved to a new function, make
    # changed sinks right and leave every other sink as it was
    # ------------------------------------------------------------------------

    order = {}
    for net in old.values:
        order.setdefault(net, len(order))
    old_loads = defaultdict(list)
    for net, loads in old.loads.items():
        for name, pin in loads:
            old_loads[net].append(name)
    gate_outputs = defaultdict(list)
    for net, driver in old.driver.items():
        if driver[0] != "assign" and driver[0] in old.gates:
            gate_outputs[driver[0]].append(net)
    sink_of_net = defaultdict(list)
    for sink, net in old.sinks.items():
        sink_of_net[net].append(sink)

    def fanout(net):
        found = []
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name in old_loads.get(current, ()):
                for output in gate_outputs.get(name, ()):
                    if output not in seen:
                        seen.add(output)
                        found.append(output)
                        stack.append(output)
        return sorted(found, key=lambda n: order.get(n, 0))

    def evaluate(overlay, nets):
        values = dict(overlay)
        for net in nets:
            name, pin = old.driver[net]
            master, pins, cell = old.gates[name]
            inputs = {p: values.get(pins[p], old.values.get(pins[p])) for p, d in cell["pins"].items()
                      if d == "input" and p in pins}
            values[net] = eval(cell["compiled"][pin], {"MASK": MASK}, {"v": inputs})
        return values

    def fanin(model, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = model.driver.get(net)
            if net in model.sources or driver is None or driver[0] == "assign" or driver[0] not in model.gates:
                continue
            master, pins, cell = model.gates[driver[0]]
            stack.extend(pins[p] for p, d in cell["pins"].items() if d == "input" and p in pins)
        return seen

    old_signatures = set(old.values.values())
    new_cone = fanin(new, [new.sinks[sink] for sink in changed])
    new_functions = [net for net in new_cone if net not in new.sources and balanced(new.values[net])
                     and new.values[net] not in old_signatures]
    old_cone = [net for net in fanin(old, [old.sinks[sink] for sink in changed])
                if net not in old.sources and net in old.driver and old.driver[net][0] in old.gates
                and old.driver[net][0] in routed.instances and balanced(old.values[net])
                and not any(s.startswith("port:") for s in sink_of_net.get(net, ()))]

    # Each new function is tried on the old nets nearest to it in signature.
    # A trial whose fanout meets a taken one is tried again after it.
    def trial_of(net, candidate, overlay, remaining):
        if net not in fanout_cache:
            fanout_cache[net] = fanout(net)
        downstream = fanout_cache[net]
        trial = evaluate({**overlay, net: new.values[candidate]}, downstream)
        fixed = set()
        broken = 0
        for changed_net in [net] + downstream:
            for sink in sink_of_net.get(changed_net, ()):
                right = trial[changed_net] == new.values[new.sinks[sink]]
                if sink in remaining and right:
                    fixed.add(sink)
                elif sink not in remaining and not right:
                    broken += 1
        return fixed, broken, trial, set(downstream) | {net}

    overlay = {}
    substitutions = []
    remaining = set(changed)
    fanout_cache = {}
    pairs = []
    for candidate in new_functions:
        target = new.values[candidate]
        distances = sorted(((old.values[net] ^ target).bit_count(), net) for net in old_cone)
        for distance, net in distances[:NEIGHBOURS]:
            if 0 < distance <= WIDTH:
                pairs.append((net, candidate))
    trials = {}
    for pair in pairs:
        trials[pair] = trial_of(*pair, overlay, remaining)
    while remaining:
        best = None
        for pair, (fixed, broken, trial, region) in trials.items():
            if broken == 0 and len(fixed) >= LEAST_FIX and (best is None or len(fixed) > len(trials[best][0])):
                best = pair
        if best is None:
            break
        net, candidate = best
        fixed, broken, trial, region = trials.pop(best)
        overlay.update(trial)
        substitutions.append((net, candidate, len(fixed)))
        remaining -= fixed
        print(f"eco_patch: loads of {net} take {candidate}, {len(fixed)} sinks right, {len(remaining)} left")
        for pair in list(trials):
            if pair[0] in overlay:
                del trials[pair]
            elif trials[pair][3] & region or trials[pair][0] & fixed:
                trials[pair] = trial_of(*pair, overlay, remaining)

    # Old nets by signature, for those whose driver stands in the routed
    # netlist and whose function the rewiring leaves as it was
    moved_away = set()
    for net, _, _ in substitutions:
        moved_away.update(fanout_cache[net])
    by_signature = {}
    for net, signature in old.values.items():
        if net.startswith("const:") or net in moved_away or not balanced(signature):
            continue
        if net in old.sources:
            reference = ("source", old.sources[net])
        else:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "assign" or driver[0] not in routed.instances:
                continue
            reference = ("pin", driver[0], driver[1])
        by_signature.setdefault(signature, reference)

    new_cells = []
    copied = {}
    reused = {}
    counter = [0]

    def resolve(net):
        if net in copied:
            return ("new", copied[net])
        if net.startswith("const:"):
            raise SystemExit(f"eco_patch: constant {net} reaches a copied gate directly")
        if net in new.sources:
            source = new.sources[net]
            if source.startswith("port:"):
                return ("port", source[5:])
            name, pin = source[5:].rsplit("/", 1)
            if name not in routed.instances:
                raise SystemExit(f"eco_patch: cut point {name} is not in the routed netlist")
            return ("pin", name, pin)
        signature = new.value(net)
        reference = by_signature.get(signature) if balanced(signature) else None
        if reference:
            reused[net] = reference
            if reference[0] == "source":
                source = reference[1]
                if source.startswith("port:"):
                    return ("port", source[5:])
                name, pin = source[5:].rsplit("/", 1)
                return ("pin", name, pin)
            return reference
        name, pin = new.driver[net]
        master, pins, cell = new.gates[name]
        counter[0] += 1
        cell_name = f"{args.prefix}{counter[0]}"
        output_net = f"{args.prefix}net{counter[0]}"
        copied[net] = output_net
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        if len(outputs) != 1:
            raise SystemExit(f"eco_patch: {master} has {len(outputs)} outputs; copying it is not supported")
        connections = [(pin, ("new", output_net))]
        for input_pin, direction in cell["pins"].items():
            if direction == "input" and input_pin in pins:
                input_net = pins[input_pin]
                if input_net.startswith("const:"):
                    connections.append((input_pin, ("tie", input_net[-1])))
                else:
                    connections.append((input_pin, resolve(input_net)))
        new_cells.append((cell_name, master, connections))
        return ("new", output_net)

    rewires = []
    for net, candidate, _ in substitutions:
        name, pin = old.driver[net]
        rewires.append((name, pin, resolve(candidate)))

    moves = []
    for sink in sorted(remaining):
        target = resolve(new.sinks[sink])
        if sink.startswith("port:"):
            raise SystemExit(f"eco_patch: output port {sink[5:]} changes, which the ECO stage does not patch")
        name, pin = sink[5:].rsplit("/", 1)
        if name not in routed.instances:
            raise SystemExit(f"eco_patch: changed sink {name} is not in the routed netlist")
        moves.append((name, pin, target))

    def tcl_reference(reference):
        if reference[0] == "new":
            return "{new " + reference[1] + "}"
        if reference[0] == "port":
            return "{port {" + db_name(reference[1]) + "}}"
        if reference[0] == "tie":
            return "{tie " + reference[1] + "}"
        return "{pin {" + db_name(reference[1]) + "} {" + reference[2] + "}}"

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the two syntheses and the routed netlist\n")
        handle.write("set eco_cells {\n")
        for cell_name, master, connections in new_cells:
            pins = " ".join("{" + pin + " " + tcl_reference(ref) + "}" for pin, ref in connections)
            handle.write(f"  {{{cell_name} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for name, pin, target in rewires:
            handle.write(f"  {{{{{db_name(name)}}} {pin} {tcl_reference(target)}}}\n")
        handle.write("}\nset eco_moves {\n")
        for name, pin, target in moves:
            handle.write(f"  {{{{{db_name(name)}}} {pin} {tcl_reference(target)}}}\n")
        handle.write("}\n")

    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    with open(args.report, "w") as handle:
        handle.write(f"changed sinks   {len(changed)}\n")
        for sink in changed:
            handle.write(f"  {sink}\n")
        handle.write(f"rewired nets    {len(rewires)}\n")
        for net, candidate, fixed in substitutions:
            handle.write(f"  loads of {net} ({'/'.join(old.driver[net])}) take a new function, {fixed} sinks\n")
        handle.write(f"moved sinks     {len(moves)}\n")
        handle.write(f"new cells       {len(new_cells)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:5d} {master}\n")
        handle.write(f"reused nets     {len(reused)}\n")
        handle.write(f"signatures      {EVEN} random values per cut point with ones at 1/2, {SPARSE} at 1/8, {SPARSE} at 7/8\n")
    print(f"eco_patch: {len(changed)} changed sinks, {len(rewires)} rewired nets, {len(moves)} moved sinks, "
          f"{len(new_cells)} new cells, {len(reused)} reused nets")


if __name__ == "__main__":
    sys.exit(main())
