#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch from two netlists onto a routed one
# ============================================================================
"""Derive a functional ECO patch.

The routed netlist of the released layout and the synthesis of the patched
RTL are cut at the same points (ports, registers, latches, clock gates,
macros and partitions, matched by instance name), and every net is given a
signature by simulating its cone on random values at the cuts. A cut input
whose signature differs between the two is a changed sink. Where moving the
loads of one routed net to a new function puts changed sinks right and
leaves the others as they are, the patch does that. Other changed sinks
take their new cone, copied gate by gate back to routed nets with the same
signature, which are reused. ABC then proves the patched routed netlist
equal to the new synthesis at every cut input. Where it finds a difference,
the reused nets that its counterexample tells apart are copied instead, or
the failing sinks' cones are copied back to the cut points, and the proof
runs again. A register that only the new synthesis has is a new cell under
its synthesis name, clocked from the leaf net of the first standing register
that it feeds. The patch lists the new cells, their connections, the rewired
nets and the sinks to move, as Tcl data for the layout's ECO stage.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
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

    def __init__(self, netlist, cells, boxes, pattern=None):
        self.netlist = netlist
        self.pattern = pattern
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
                if self.pattern is None:
                    self.values[current] = random_bits(self.sources[current])
                else:
                    self.values[current] = MASK if self.pattern.get(self.sources[current]) else 0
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
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--held", nargs="*", default=[], help="cut inputs left out, as INSTANCE/PIN with * allowed")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and box views")
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl data of the patch")
    parser.add_argument("--report", required=True, help="text summary of the patch")
    parser.add_argument("--abc", default="yosys-abc", help="ABC, which proves the patch")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    boxes = {name: cell for name, cell in cells.items() if not cell["functions"]}
    for cell in cells.values():
        if cell["sequential"]:
            cell["compiled"] = {}
            continue
        cell["compiled"] = {pin: compile(compile_function(expr, cell["pins"]), "liberty", "eval")
                            for pin, expr in cell["functions"].items()}

    new = Model(Netlist(args.new), cells, boxes)
    routed = Netlist(args.routed)

    # A register that synthesis now maps with another suffix ($_SDFF_ for
    # $_SDFFE_, say) is the same register: the routed one takes the new name.
    def register_base(name):
        return name.split("$", 1)[0]

    def is_register(netlist, name):
        master = netlist.instances[name][0]
        return master in cells and cells[master]["sequential"] and master not in boxes

    unmatched_new = defaultdict(list)
    for name in new.netlist.instances:
        if name not in routed.instances and is_register(new.netlist, name):
            unmatched_new[register_base(name)].append(name)
    unmatched_old = defaultdict(list)
    for name in routed.instances:
        if name not in new.netlist.instances and is_register(routed, name):
            unmatched_old[register_base(name)].append(name)
    renames = []
    for base, names in sorted(unmatched_new.items()):
        if len(names) == 1 and len(unmatched_old.get(base, ())) == 1:
            old_name = unmatched_old[base][0]
            renames.append((old_name, names[0]))
            routed.instances[names[0]] = routed.instances.pop(old_name)
    old = Model(routed, cells, boxes)

    # Cut inputs of the new synthesis, less those held out (scan hops that
    # layout feeds from the chains). The routed netlist has more, such as
    # the scan flops' SI and SE pins, which the change leaves alone.
    held = [re.compile(re.escape(pattern).replace(r"\*", ".*")) for pattern in args.held]
    compared = sorted(sink for sink in new.sinks
                      if not any(pattern.fullmatch(sink[5:]) for pattern in held))

    # Registers of the new synthesis that the routed netlist lacks. Their
    # inputs are built by the patch and proved with the rest.
    added_registers = sorted(name for name, (master, pins) in new.netlist.instances.items()
                             if name not in routed.instances and master in cells
                             and cells[master]["sequential"] and master not in boxes)
    for name in added_registers:
        master = new.netlist.instances[name][0]
        if not re.match(r"^DFF[HL]QNx\d+_ASAP7_75t_[A-Z]+$", master):
            raise SystemExit(f"eco_patch: new register {name} is a {master}, which the ECO stage does not add")
    added_sinks = sorted(sink for sink in compared if sink[5:].rsplit("/", 1)[0] in added_registers)
    compared = [sink for sink in compared if sink not in added_sinks]
    missing_sinks = [sink for sink in compared if sink not in old.sinks]
    if missing_sinks:
        raise SystemExit(f"eco_patch: cut inputs of the new netlist are not in the routed one: {missing_sinks[:8]}")

    changed = [sink for sink in compared if old.value(old.sinks[sink]) != new.value(new.sinks[sink])]
    if not changed and not added_registers:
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
    for sink in compared:
        sink_of_net[old.sinks[sink]].append(sink)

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
    def trial_of(net, candidate, overlay, remaining, keep=False):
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
        return fixed, broken, (trial if keep else None), set(downstream) | {net}

    overlay = {}
    substitutions = []
    remaining = set(changed)
    fanout_cache = {}
    pairs = []
    for candidate in new_functions:
        target = new.values[candidate]
        distances = sorted(((old.values[net] ^ target).bit_count(), net) for net in old_cone)
        for distance, net in distances[:NEIGHBOURS]:
            if distance > 0:
                pairs.append((net, candidate))
    trials = {}
    for pair in pairs:
        trials[pair] = trial_of(*pair, overlay, remaining)
    while remaining:
        best = None
        for pair, (fixed, broken, _, region) in trials.items():
            if broken == 0 and len(fixed) >= LEAST_FIX and (best is None or len(fixed) > len(trials[best][0])):
                best = pair
        if best is None:
            break
        net, candidate = best
        del trials[best]
        fixed, broken, trial, region = trial_of(net, candidate, overlay, remaining, keep=True)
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

    # Each new register takes the clock leaf of the first standing register
    # that its output reaches, which the new synthesis clocks from the same
    # net, so that it lands on a tree branch near its own logic.
    new_loads = defaultdict(list)
    for net, loads in new.loads.items():
        for name, pin in loads:
            new_loads[net].append(name)
    new_gate_outputs = defaultdict(list)
    for net, driver in new.driver.items():
        if driver[0] != "assign" and driver[0] in new.gates:
            new_gate_outputs[driver[0]].append(net)
    new_sink_loads = defaultdict(list)
    for sink, net in new.sinks.items():
        if sink.startswith("inst:"):
            new_sink_loads[net].append(sink[5:].rsplit("/", 1)[0])
    added_outputs = {}
    clock_neighbours = {}
    for name in added_registers:
        master, pins = new.netlist.instances[name]
        cell = cells[master]
        outputs = [p for p, d in cell["pins"].items() if d == "output" and p in pins]
        if len(outputs) != 1 or "CLK" not in pins:
            raise SystemExit(f"eco_patch: new register {name} ({master}) needs one output and a CLK pin")
        added_outputs[name] = (outputs[0], f"{args.prefix}q{len(added_outputs) + 1}")
        clock_net = pins["CLK"]
        seen = {pins[outputs[0]]}
        queue = [pins[outputs[0]]]
        neighbour = None
        while queue and neighbour is None:
            net = queue.pop(0)
            for load in sorted(new_sink_loads.get(net, ())):
                if load in routed.instances and load not in added_registers \
                        and new.netlist.instances.get(load, ("", {}))[1].get("CLK") == clock_net \
                        and "CLK" in routed.instances[load][1]:
                    neighbour = load
                    break
            for load in new_loads.get(net, ()):
                for output in new_gate_outputs.get(load, ()):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        if neighbour is None:
            raise SystemExit(f"eco_patch: new register {name} reaches no standing register on its clock")
        clock_neighbours[name] = neighbour

    def build_patch(strict_sinks):
        """Rewires, moves and new cells. A strict sink's cone is copied back to
        the cut points, reusing no old net."""
        new_cells = []
        copied = {}
        copied_strict = {}
        reused = {}
        counter = [0]

        def resolve(net, strict=False):
            memo = copied_strict if strict else copied
            if net in memo:
                return ("new", memo[net])
            if net.startswith("const:"):
                raise SystemExit(f"eco_patch: constant {net} reaches a copied gate directly")
            if net in new.sources:
                source = new.sources[net]
                if source.startswith("port:"):
                    return ("port", source[5:])
                name, pin = source[5:].rsplit("/", 1)
                if name in added_outputs:
                    return ("new", added_outputs[name][1])
                if name not in routed.instances:
                    raise SystemExit(f"eco_patch: cut point {name} is not in the routed netlist")
                return ("pin", name, pin)
            signature = new.value(net)
            reference = None
            if not strict and net not in banned and balanced(signature):
                reference = by_signature.get(signature)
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
            memo[net] = output_net
            # A cell with more outputs (a full adder) is copied once, and its
            # other outputs get nets of their own for later reuse.
            connections = [(pin, ("new", output_net))]
            for other_pin, direction in cell["pins"].items():
                if direction == "output" and other_pin != pin and other_pin in pins:
                    memo[pins[other_pin]] = f"{output_net}_{other_pin}"
                    connections.append((other_pin, ("new", memo[pins[other_pin]])))
            for input_pin, direction in cell["pins"].items():
                if direction == "input" and input_pin in pins:
                    input_net = pins[input_pin]
                    if input_net.startswith("const:"):
                        connections.append((input_pin, ("tie", input_net[-1])))
                    else:
                        connections.append((input_pin, resolve(input_net, strict)))
            new_cells.append((cell_name, master, connections))
            return ("new", output_net)

        # New registers come first, so that the cones of their inputs can
        # reach their outputs
        for name in added_registers:
            master, pins = new.netlist.instances[name]
            output_pin, output_net = added_outputs[name]
            connections = [(output_pin, ("new", output_net))]
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin) != "input":
                    continue
                if pin == "CLK":
                    connections.append((pin, ("pin", clock_neighbours[name], "CLK")))
                elif net.startswith("const:"):
                    connections.append((pin, ("tie", net[-1])))
                else:
                    connections.append((pin, resolve(net, f"inst:{name}/{pin}" in strict_sinks)))
            new_cells.append((name, master, connections))

        rewires = []
        for net, candidate, _ in substitutions:
            name, pin = old.driver[net]
            rewires.append((name, pin, resolve(candidate)))

        moves = []
        for sink in sorted((remaining | strict_sinks) - set(added_sinks)):
            if sink.startswith("port:"):
                raise SystemExit(f"eco_patch: output port {sink[5:]} changes, which the ECO stage does not patch")
            target = resolve(new.sinks[sink], sink in strict_sinks)
            name, pin = sink[5:].rsplit("/", 1)
            if name not in routed.instances:
                raise SystemExit(f"eco_patch: changed sink {name} is not in the routed netlist")
            moves.append((name, pin, target))
        return new_cells, rewires, moves, reused

    # ------------------------------------------------------------------------
    # Proof: the old netlist with the patch against the new one, at every cut
    # input, by combinational equivalence. A sink that fails is copied again
    # with no reuse, until the proof passes.
    # ------------------------------------------------------------------------

    def net_of(reference):
        if reference[0] in ("new", "port"):
            return reference[1]
        if reference[0] == "tie":
            return f"const:{reference[1]}"
        return old.netlist.instances[reference[1]][1][reference[2]]

    def patched_netlist(new_cells, rewires, moves):
        patched = Netlist.__new__(Netlist)
        patched.ports = dict(old.netlist.ports)
        patched.widths = dict(old.netlist.widths)
        patched.assigns = list(old.netlist.assigns)
        patched.instances = {name: (master, dict(pins)) for name, (master, pins) in old.netlist.instances.items()}
        for name, pin, target in rewires:
            moved_net = old.netlist.instances[name][1][pin]
            target_net = net_of(target)
            for other, (master, pins) in patched.instances.items():
                cell = cells.get(master) or boxes.get(master)
                for other_pin, net in pins.items():
                    if net == moved_net and cell["pins"].get(other_pin) == "input":
                        pins[other_pin] = target_net
        for name, pin, target in moves:
            patched.instances[name][1][pin] = net_of(target)
        for cell_name, master, connections in new_cells:
            patched.instances[cell_name] = (master, {pin: net_of(ref) for pin, ref in connections})
        return patched

    names = {}

    def blif_name(key, kind):
        if key not in names:
            names[key] = f"{kind}{len(names)}"
        return names[key]

    def write_blif(model, path, source_keys, sink_keys):
        lines = [".model cut", ".inputs " + " ".join(blif_name(k, "i") for k in source_keys),
                 ".outputs " + " ".join(blif_name(k, "o") for k in sink_keys)]
        net_names = {}

        def name_of(net):
            if net in model.sources:
                return blif_name(model.sources[net], "i")
            if net not in net_names:
                net_names[net] = f"n{len(net_names)}"
                driver = model.driver.get(net)
                if net.startswith("const:"):
                    lines.append(f".names {net_names[net]}" + ("\n1" if net.endswith("1") else ""))
                elif driver is None:
                    lines.append(f".names {net_names[net]}")
                elif driver[0] == "assign":
                    lines.append(f".names {name_of(driver[1])} {net_names[net]}\n1 1")
            return net_names[net]

        truth = {}
        for name, (master, pins, cell) in model.gates.items():
            inputs = [p for p, d in cell["pins"].items() if d == "input" and p in pins]
            for pin, code in cell["compiled"].items():
                if pin not in pins:
                    continue
                key = (master, pin, tuple(inputs))
                if key not in truth:
                    rows = []
                    for row in range(1 << len(inputs)):
                        values = {p: (row >> index) & 1 for index, p in enumerate(inputs)}
                        if eval(code, {"MASK": 1}, {"v": values}) & 1:
                            rows.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1"
                                        if inputs else "1")
                    truth[key] = rows
                rows = truth[key]
                header = " ".join([name_of(pins[p]) for p in inputs] + [name_of(pins[pin])])
                lines.append(f".names {header}" + ("\n" + "\n".join(rows) if rows else ""))
        for key in sink_keys:
            lines.append(f".names {name_of(model.sinks[key])} {blif_name(key, 'o')}\n1 1")
        lines.append(".end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    source_keys = sorted(set(old.sources.values()) | set(new.sources.values()))
    sink_keys = compared + added_sinks
    proof_dir = os.path.join(os.path.dirname(os.path.abspath(args.out)), "proof")
    os.makedirs(proof_dir, exist_ok=True)
    write_blif(new, f"{proof_dir}/new.blif", source_keys, sink_keys)
    strict_sinks = set()
    banned = set()
    for attempt in range(1, 41):
        new_cells, rewires, moves, reused = build_patch(strict_sinks)
        write_blif(Model(patched_netlist(new_cells, rewires, moves), cells, boxes), f"{proof_dir}/patched.blif",
                   source_keys, sink_keys)
        run = subprocess.run([args.abc, "-c", f"cec -T 1800 -C 1000000 {proof_dir}/new.blif {proof_dir}/patched.blif"],
                             capture_output=True, text=True, timeout=3600)
        with open(f"{proof_dir}/cec{attempt}.log", "w") as handle:
            handle.write(run.stdout + run.stderr)
        if "Networks are equivalent" in run.stdout:
            print(f"eco_patch: proof {attempt}: the patched netlist equals the new one at all {len(sink_keys)} "
                  f"cut inputs")
            break
        failed = re.search(r"Verification failed for at least \d+ outputs:(.*)", run.stdout)
        if not failed:
            raise SystemExit(f"eco_patch: the equivalence run gave no verdict, see {proof_dir}/cec{attempt}.log")
        by_name = {name: key for key, name in names.items()}
        failing = {by_name[name] for name in failed.group(1).split() if name in by_name}
        pattern_text = re.search(r"Input pattern:(.*)", run.stdout)
        if not failing or not pattern_text:
            raise SystemExit(f"eco_patch: proof {attempt} failed without a readable counterexample, "
                             f"see {proof_dir}/cec{attempt}.log")

        # A reused old net that differs from its new twin on the counterexample
        # is banned from reuse. Where none does, the failing sinks are copied
        # back to the cut points.
        pattern = {}
        for item in pattern_text.group(1).split():
            name, value = item.split("=")
            pattern[by_name[name]] = value == "1"
        old_on_pattern = Model(old.netlist, cells, boxes, pattern)
        new_on_pattern = Model(new.netlist, cells, boxes, pattern)
        false_matches = set()
        for net, reference in reused.items():
            if reference[0] == "source":
                continue
            old_net = old.netlist.instances[reference[1]][1][reference[2]]
            if old_on_pattern.value(old_net) != new_on_pattern.value(net):
                false_matches.add(net)
        if false_matches - banned:
            banned |= false_matches
            print(f"eco_patch: proof {attempt} fails at {sorted(failing)[:2]}; {len(false_matches)} reused nets "
                  f"differ on its counterexample and are copied instead")
            continue
        if failing <= strict_sinks:
            raise SystemExit(f"eco_patch: proof {attempt} fails at {sorted(failing)[:4]}, which are copied already")
        print(f"eco_patch: proof {attempt} fails at {sorted(failing)[:2]} with no false reuse on its "
              f"counterexample; copying the cones of those sinks back to the cut points")
        strict_sinks |= failing
    else:
        raise SystemExit("eco_patch: the patch was not proved after 40 attempts")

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
            if cell_name in added_outputs:
                cell_name = "{" + db_name(cell_name) + "}"
            handle.write(f"  {{{cell_name} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for name, pin, target in rewires:
            handle.write(f"  {{{{{db_name(name)}}} {pin} {tcl_reference(target)}}}\n")
        if renames:
            handle.write("}\nset eco_renames {\n")
            for old_name, new_name in renames:
                handle.write(f"  {{{{{db_name(old_name)}}} {{{db_name(new_name)}}}}}\n")
        handle.write("}\nset eco_moves {\n")
        for name, pin, target in moves:
            handle.write(f"  {{{{{db_name(name)}}} {pin} {tcl_reference(target)}}}\n")
        handle.write("}\n")

    # ------------------------------------------------------------------------
    # Expected layout figures: the routed netlist's cells that the change
    # leaves without loads, and the nets whose pins change
    # ------------------------------------------------------------------------

    routed_loads = defaultdict(set)
    routed_driver = {}
    for name, (master, pins) in routed.instances.items():
        cell = cells.get(master) or boxes.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "output":
                routed_driver[net] = name
            else:
                routed_loads[net].add((name, pin))
    # Standing nets that the new cells read keep their drivers
    for cell_name, master, connections in new_cells:
        for pin, reference in connections:
            if reference[0] == "pin" and cells[master]["pins"].get(pin) == "input":
                routed_loads[net_of(reference)].add((cell_name, pin))
    changed_nets = set()
    for name, pin, target in rewires:
        net = routed.instances[name][1][pin]
        changed_nets.add(net)
        routed_loads[net] = set()
    for name, pin, target in moves:
        for net, loads in routed_loads.items():
            if (name, pin) in loads:
                loads.discard((name, pin))
                changed_nets.add(net)
                break
    swept = set()
    queue = [net for net in changed_nets]
    while queue:
        net = queue.pop()
        name = routed_driver.get(net)
        if name is None or name in swept or routed_loads[net] or net in routed.ports:
            continue
        master, pins = routed.instances[name]
        cell = cells.get(master)
        if cell is None or cell["sequential"] or not cell["functions"]:
            continue
        outputs = [n for p, n in pins.items() if cell["pins"].get(p) == "output"]
        if any(routed_loads[n] or n in routed.ports for n in outputs):
            continue
        swept.add(name)
        for pin, input_net in pins.items():
            if cell["pins"].get(pin) == "input":
                routed_loads[input_net].discard((name, pin))
                changed_nets.add(input_net)
                queue.append(input_net)
    new_nets = {ref[1] for _, _, connections in new_cells for _, ref in connections
                if ref[0] == "new" and ref[1].startswith(args.prefix)}
    ties = sum(1 for _, _, connections in new_cells for _, ref in connections if ref[0] == "tie")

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
        handle.write(f"moved sinks     {len(moves)} ({len(strict_sinks)} copied without reuse after a failed proof)\n")
        handle.write(f"renamed registers {len(renames)}\n")
        for old_name, new_name in renames:
            handle.write(f"  {old_name} is now {new_name}\n")
        handle.write(f"new registers   {len(added_registers)}\n")
        for name in added_registers:
            handle.write(f"  {name} clocked beside {clock_neighbours[name]}\n")
        handle.write(f"new cells       {len(new_cells)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:5d} {master}\n")
        handle.write(f"reused nets     {len(reused)}\n")
        handle.write(f"expected layout figures, before repair\n")
        handle.write(f"  cells added   {len(new_cells) + ties} ({ties} of them ties)\n")
        handle.write(f"  cells removed {len(swept)} (left without loads in the routed netlist)\n")
        handle.write(f"  nets changed  {len(changed_nets) + len(new_nets)} ({len(new_nets)} new, "
                     f"{len(changed_nets)} standing nets whose pins change)\n")
        handle.write(f"signatures      {EVEN} random values per cut point with ones at 1/2, {SPARSE} at 1/8, {SPARSE} at 7/8\n")
    print(f"eco_patch: {len(changed)} changed sinks, {len(rewires)} rewired nets, {len(moves)} moved sinks, "
          f"{len(new_cells)} new cells, {len(reused)} reused nets")


if __name__ == "__main__":
    sys.exit(main())
