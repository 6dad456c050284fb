# ============================================================================
# scan_chains.py  Reader of the scan stitch's chain report
# ============================================================================

import sys
from dataclasses import dataclass, field


@dataclass
class Element:
    chain: int
    position: int
    kind: str
    clock: str
    first_stage: bool
    master: str
    name: str


@dataclass
class ChainReport:
    path: str
    level: str = ""
    chains: int = 0
    trees: list = field(default_factory=list)
    left_off: list = field(default_factory=list)
    summary: dict = field(default_factory=dict)
    elements: dict = field(default_factory=dict)

    def flops(self, chain):
        return [element for element in self.elements.get(chain, []) if element.kind == "flop"]


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_chain_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"chain report {path} can't be read ({error.strerror}); run the scan stitch first")
    report = ChainReport(path)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "level":
                report.level = words[1]
            elif words[0] == "chains":
                report.chains = int(words[1])
            elif words[0] == "trees":
                report.trees = words[1].split(",")
            elif words[0] == "left_off":
                report.left_off.append((words[1], words[2]))
            elif words[0] == "chain":
                chain, flops, lockups, segments = (int(word) for word in words[1:5])
                report.summary[chain] = (flops, lockups, segments)
            elif words[0] == "element":
                element = Element(int(words[1]), int(words[2]), words[3], words[4],
                                  words[5] == "1", words[6], " ".join(words[7:]))
                report.elements.setdefault(element.chain, []).append(element)
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            fail(f"{path}:{number}: line not understood: {line}")
    if not report.level or report.chains <= 0:
        fail(f"{path}: no level or chain count")
    for chain in range(report.chains):
        if chain not in report.summary or chain not in report.elements:
            fail(f"{path}: chain {chain} is missing")
        positions = [element.position for element in report.elements[chain]]
        if positions != list(range(len(positions))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1} in order")
        if len(report.flops(chain)) != report.summary[chain][0]:
            fail(f"{path}: chain {chain} lists {len(report.flops(chain))} flops, "
                 f"its summary {report.summary[chain][0]}")
    return report


def verilog_name(odb_name):
    """Instance name as the netlist writer spells it, without odb's escapes."""
    return odb_name.replace("\\", "")
