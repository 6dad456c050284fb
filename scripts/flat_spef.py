#!/usr/bin/env python3
# ============================================================================
# flat_spef.py  One SPEF for the top with its partitions
# ============================================================================

# The timer keeps a single set of parasitics for each corner, and a second
# read_spef replaces the first, the -path reads of the partitions included.
# Nor does it join a net's two halves at a partition pin. So each partition's
# nets are written under its instance path into one file with the top's, and
# every net that crosses a partition pin is joined into one network at a node
# where the pin was. Name maps are resolved on the way.

import argparse
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
UNIT_KEYS = {"*CAP": "*C_UNIT", "*RES": "*R_UNIT", "*INDUC": "*L_UNIT"}
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6,
         "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6, "NH": 1e-9}
SECTIONS = ("*CONN", "*CAP", "*RES", "*INDUC")
MAP_REFERENCE = re.compile(r"\*\d+")


class SpefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.sections = {key: [] for key in SECTIONS}


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.settings = {}
        self.names = {}
        self.ports = []
        self.nets = []
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise SpefError(f"{path} can't be read ({error.strerror})")
        part = "header"
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or line.startswith("//"):
                continue
            key = words[0]
            if key == "*NAME_MAP":
                part = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                part = key
            elif key == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: unreadable *D_NET line")
                self.nets.append(Net(self.resolve(words[1]), float(words[2])))
                part = "net"
            elif key == "*R_NET":
                raise SpefError(f"{path}:{number}: reduced nets (*R_NET) are not read here")
            elif part == "header":
                self.header.append(line)
                if key in HEADER_KEYS:
                    self.settings[key] = " ".join(words[1:])
            elif part == "names":
                if len(words) != 2 or not MAP_REFERENCE.fullmatch(key):
                    raise SpefError(f"{path}:{number}: unreadable name map line")
                self.names[key] = words[1]
            elif part == "*PORTS":
                self.ports.append([self.resolve(word) for word in words])
            elif part == "net" and key in SECTIONS:
                section = key
            elif part == "net" and key == "*END":
                part = "between"
            elif part == "net":
                self.nets[-1].sections[section].append([self.resolve(word) for word in words])
            else:
                raise SpefError(f"{path}:{number}: line out of place")
        if not self.nets:
            raise SpefError(f"{path} holds no *D_NET")
        if self.settings.get("*DIVIDER") != "/" or self.settings.get("*DELIMITER") != ":":
            raise SpefError(f"{path}: divider / and delimiter : are expected")

    def unit(self, key):
        words = self.settings.get(key, "").split()
        if len(words) != 2 or words[1].upper() not in UNITS:
            raise SpefError(f"{self.path}: unreadable {key}")
        return float(words[0]) * UNITS[words[1].upper()]

    def resolve(self, token):
        """A token with its name map references written out."""
        if "*" not in token or token in SECTIONS:
            return token
        return MAP_REFERENCE.sub(lambda found: self.name_of(found.group(0)), token)

    def name_of(self, reference):
        if reference not in self.names:
            raise SpefError(f"{self.path}: {reference} is not in the name map")
        return self.names[reference]


# ----------------------------------------------------------------------------
# Partition nets under an instance
# ----------------------------------------------------------------------------

def moved(net, instance, ports, junction, scales):
    """The partition net as the top sees it. The pin of a port that the top's
    net reaches becomes the junction node; other ports stay pins of the
    instance."""
    port_names = {words[1] for words in net.sections["*CONN"] if words[0] == "*P"}

    def node(name):
        if ":" in name:
            return f"{instance}/{name}"
        if name in port_names and junction:
            return junction
        if name in ports:
            return f"{instance}:{name}"
        raise SpefError(f"partition node {name} of net {net.name} is neither a pin nor a port")

    result = Net(f"{instance}/{net.name}", net.total * scales["*CAP"])
    for words in net.sections["*CONN"]:
        if words[0] == "*P":
            if not junction:
                result.sections["*CONN"].append(["*I", f"{instance}:{words[1]}"] + words[2:])
        else:
            result.sections["*CONN"].append([words[0], f"{instance}/{words[1]}"] + words[2:])
    for key in ("*CAP", "*RES", "*INDUC"):
        for words in net.sections[key]:
            value = float(words[-1]) * scales[key]
            result.sections[key].append([words[0]] + [node(name) for name in words[1:-1]] + [f"{value:.6g}"])
    return result


def write_net(out, net):
    out.write(f"*D_NET {net.name} {net.total:.6g}\n")
    for key in SECTIONS:
        lines = net.sections[key]
        if not lines and key != "*CONN":
            continue
        out.write(f"{key}\n")
        for index, words in enumerate(lines, 1):
            if key == "*CONN":
                out.write(" ".join(words) + "\n")
            else:
                out.write(" ".join([str(index)] + words[1:]) + "\n")
    out.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description="Merge a top's SPEF with its partitions' SPEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = Spef(args.top)
        partition = Spef(args.partition)
        # Values of the partition in the top's units
        scales = {key: partition.unit(unit) / top.unit(unit) for key, unit in UNIT_KEYS.items()}

        ports = {words[0] for words in partition.ports}
        by_port = {}
        for net in partition.nets:
            for words in net.sections["*CONN"]:
                if words[0] == "*P":
                    if words[1] in by_port:
                        raise SpefError(f"partition port {words[1]} is on two nets")
                    by_port[words[1]] = net
        instances = set(args.instances)

        # Join each top net with the partition nets behind the pins it reaches
        joined = set()
        for net in top.nets:
            pins = {}
            kept = []
            for words in net.sections["*CONN"]:
                instance, _, port = words[1].partition(":")
                if words[0] == "*I" and instance in instances and port in by_port:
                    pins[words[1]] = (instance, by_port[port])
                else:
                    kept.append(words)
            if not pins:
                continue
            junctions = {pin: f"{net.name}:{900000 + index}" for index, pin in enumerate(sorted(pins))}
            net.sections["*CONN"] = kept
            for key in ("*CAP", "*RES", "*INDUC"):
                net.sections[key] = [[words[0]] + [junctions.get(name, name) for name in words[1:-1]] + [words[-1]]
                                     for words in net.sections[key]]
            for pin, (instance, inner) in pins.items():
                if (instance, inner.name) in joined:
                    raise SpefError(f"{instance}/{inner.name} meets the top at two pins")
                joined.add((instance, inner.name))
                part = moved(inner, instance, ports, junctions[pin], scales)
                for key in SECTIONS:
                    net.sections[key].extend(part.sections[key])
                net.total += part.total

        with open(args.out, "w") as out:
            out.write("\n".join(top.header) + "\n\n")
            if top.ports:
                out.write("*PORTS\n" + "\n".join(" ".join(words) for words in top.ports) + "\n\n")
            for net in top.nets:
                write_net(out, net)
            for instance in args.instances:
                for net in partition.nets:
                    if (instance, net.name) not in joined:
                        write_net(out, moved(net, instance, ports, "", scales))
    except SpefError as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        return 1
    print(f"flat_spef: {len(top.nets)} top nets, {len(partition.nets)} nets under each of "
          f"{' '.join(args.instances)}, {len(joined)} joined at partition pins, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
