#!/usr/bin/env python3
"""Show from a netlist that no register takes a scan input in functional mode.

The functional constraints of the top take the paths from the scan inputs as
false (flow/top/func.sdc), since scan_en is held at 0 there. That holds if
every scan input port reaches, through buffers alone, only the SI pins of
scan flops or a lane's scan_in pins, and if the SE pin of every scan flop
(and each lane's scan_en pin) hangs on the scan_en port through buffers
alone. This script checks both on a level's netlist and prints PASS or FAIL.
"""

import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF")
PARTITION = "vlsu_lane"


def read(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)", text)
    if not module:
        raise SystemExit(f"FAIL scan inputs: no module in {path}")
    loads = collections.defaultdict(list)
    outputs = {}
    cells = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if not net:
                    continue
                if pin in ("Y", "Q", "QN"):
                    outputs.setdefault(name, []).append(net)
                else:
                    loads[net].append((cell, name, pin))
    ports = sorted(set(re.findall(r"\bscan_in\[\d+\]", text)), key=lambda p: int(p[8:-1]))
    return module.group(1), cells, loads, outputs, ports


# Every sink behind a net, through buffers
def sinks(net, loads, outputs):
    found = []
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, name, pin in loads.get(current, []):
            if BUFFER.match(cell):
                stack.extend(outputs.get(name, []))
            else:
                found.append((cell, name, pin))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    module, cells, loads, outputs, ports = read(arguments.netlist)
    problems = []
    if not ports:
        problems.append("no scan_in port")

    # Scan inputs reach only SI pins and lanes' scan_in pins
    kinds = collections.Counter()
    for port in ports:
        for cell, name, pin in sinks(port, loads, outputs):
            if SCAN_FLOP.match(cell) and pin == "SI":
                kinds["SI pins"] += 1
            elif cell == PARTITION and pin == "scan_in":
                kinds["lane scan_in pins"] += 1
            else:
                problems.append(f"{port} reaches {name} ({cell}) pin {pin}")

    # Every scan flop's SE and each lane's scan_en hang on scan_en
    enabled = collections.Counter()
    for cell, name, pin in sinks("scan_en", loads, outputs):
        if (SCAN_FLOP.match(cell) and pin == "SE") or (cell == PARTITION and pin == "scan_en"):
            enabled[name] += 1
    for name, cell in cells.items():
        if (SCAN_FLOP.match(cell) or cell == PARTITION) and enabled[name] != 1:
            problems.append(f"{name} ({cell}) has its scan enable {enabled[name]} times from scan_en")
    flops = sum(1 for cell in cells.values() if SCAN_FLOP.match(cell))

    print(f"scan inputs: {module}: {len(ports)} scan inputs reach "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
          + f"; scan_en reaches the SE pins of {flops} scan flops and "
          + f"{sum(1 for cell in cells.values() if cell == PARTITION)} lanes")
    for problem in problems[:20]:
        print(f"scan inputs: {problem}")
    if problems:
        print(f"FAIL scan inputs {module}: {len(problems)} problems")
        return 1
    print(f"PASS scan inputs {module}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
