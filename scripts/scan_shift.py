#!/usr/bin/env python3
"""Scan shift simulation of the final netlist through every chain."""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import gate_models

CHAINS = 8
# Output pins of the kit's cells
OUTPUTS = ("Y", "QN", "GCLK", "CON", "SN", "H", "L")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def instances(text):
    """(master, name, {pin: net}) of each cell, and the nets that assigns join; escaped names lose the backslash."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    cells, joined, statement, modules = [], [], [], 0
    for match in TOKEN.finditer(text):
        word = match[1] or match[2] or match[3]
        if match[4] != ";":
            statement.append(word if word is not None else match[4])
            continue
        head = statement[0] if statement else ""
        if head == "endmodule":
            statement = statement[1:]
            head = statement[0] if statement else ""
        if head == "module":
            modules += 1
        elif head == "assign":
            joined.append(_assign(statement))
        elif head not in ("input", "output", "inout", "wire", "supply0", "supply1"):
            cells.append(_instance(statement))
        statement = []
    if statement != ["endmodule"] or modules != 1:
        raise gate_models.CannotRun(f"expected one flat module; {modules} modules, and the text ends with {statement[:8]}")
    return cells, joined


def _net(words):
    """A net's name from name or name [ index ]; None for a constant, a concatenation or nothing."""
    if not words or words[0] == "{" or len(words) == 1 and re.fullmatch(r"\d+'\w+|\d+", words[0]):
        return None
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    raise gate_models.CannotRun(f"unparsed connection {' '.join(words)}")


def _assign(words):
    equals = words.index("=")
    left, right = _net(words[1:equals]), _net(words[equals + 1:])
    if left is None:
        raise gate_models.CannotRun(f"unparsed assign {' '.join(words)}")
    return left, right


def _instance(words):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise gate_models.CannotRun(f"unparsed statement {' '.join(words[:12])}")
    master, name, pins, at = words[0], words[1], {}, 3
    while at < len(words) - 1:
        if words[at] == ",":
            at += 1
            continue
        if words[at] != "." or words[at + 2] != "(":
            raise gate_models.CannotRun(f"unparsed connection list of {name}")
        depth, end = 1, at + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[words[at + 1]] = _net(words[at + 3:end - 1])
        at = end
    return master, name, pins


def trace(cells, joined):
    """{chain: (flops, inversions)} from scan_in[i] through SI and QN to scan_out[i], through buffers and inverters."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in joined:
        if right is not None and root(left) != root(right):
            alias[root(left)] = root(right)

    loads = defaultdict(list)
    for master, name, pins in cells:
        for pin in ("A", "SI"):
            if pins.get(pin):
                loads[root(pins[pin])].append((master, name, pin, pins))

    def successors(net, inverted, target, depth=0):
        found = [("out", inverted, None)] if net == target else []
        for master, name, pin, pins in loads[net]:
            if pin == "SI" and master.startswith("SDF"):
                found.append((name, inverted, pins))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master) and pins.get("Y") and depth < 32:
                found += successors(root(pins["Y"]), inverted ^ master.startswith(("INV", "CKINV")), target, depth + 1)
        return found

    chains = {}
    for chain in range(CHAINS):
        net, target = root(f"scan_in[{chain}]"), root(f"scan_out[{chain}]")
        inverted, flops, seen = False, [], set()
        while True:
            found = successors(net, inverted, target)
            if len(found) != 1:
                raise gate_models.CannotRun(f"chain {chain} {'ends' if not found else 'forks'} at net {net} after {len(flops)} flops")
            if found[0][0] == "out":
                break
            name, inverted, pins = found[0]
            if name in seen or not pins.get("QN"):
                raise gate_models.CannotRun(f"chain {chain} {'loops' if name in seen else 'stops'} at {name}")
            seen.add(name)
            flops.append(name)
            inverted = not inverted
            net = root(pins["QN"])
        chains[chain] = (flops, int(found[0][1]))
    return chains, root


def ring_flops(cells, root):
    """Flops whose clock pin lies in the fan-out of ring_clk, through buffers, the bypass mux and clock gates."""
    loads = defaultdict(list)
    for master, name, pins in cells:
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads[root(net)].append((master, name, pin, pins))
    found, pending, visited = set(), [root("ring_clk")], set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for master, name, pin, pins in loads[net]:
            if master.startswith(("SDF", "DFF")):
                if pin == "CLK":
                    found.add(name)
            elif master.startswith("ICG"):
                if pin == "CLK" and pins.get("GCLK"):
                    pending.append(root(pins["GCLK"]))
            else:
                pending += [root(pins[output]) for output in OUTPUTS if pins.get(output)]
    return found


def membership(cells, chains, root):
    """Faults of the chains' make-up: every scan flop on one chain, chain 7 exactly the ring_clk flops."""
    scan_flops = {name for master, name, _ in cells if master.startswith("SDF")}
    other_flops = sorted(name for master, name, _ in cells if master.startswith("DFF"))
    traced = [name for flops, _ in chains.values() for name in flops]
    ring = ring_flops(cells, root)
    ring_chain = set(chains[CHAINS - 1][0])
    faults = []
    if other_flops:
        faults.append(f"{len(other_flops)} flops without scan: {', '.join(other_flops[:5])}")
    off_chain = sorted(scan_flops - set(traced))
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain: {', '.join(off_chain[:5])}")
    repeated = sorted(name for name, count in Counter(traced).items() if count > 1)
    if repeated:
        faults.append(f"{len(repeated)} flops on several chains: {', '.join(repeated[:5])}")
    if not ring:
        faults.append("no flop is clocked from ring_clk")
    for label, names in (("ring_clk flops off chain 7", ring - ring_chain), ("core flops on chain 7", ring_chain - ring)):
        if names:
            faults.append(f"{len(names)} {label}: {', '.join(sorted(names)[:5])}")
    print(f"scan flops: {len(scan_flops)} in the netlist, {len(traced)} on the chains, "
          f"{len(ring)} clocked from ring_clk, {len(ring_chain)} on chain {CHAINS - 1}")
    return faults


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/layout/final.v"
    folder = Path(sys.argv[2] if len(sys.argv) > 2 else "build/checks/scan_shift")
    try:
        cells, joined = instances(gate_models.netlist_text(netlist))
        chains, root = trace(cells, joined)
        for chain, (flops, inverted) in chains.items():
            print(f"chain {chain}: {len(flops)} flops, scan_out {'inverted' if inverted else 'true'}")
        faults = membership(cells, chains, root)
        if faults:
            print("".join(f"scan_shift: {fault}\n" for fault in faults), end="")
            print("scan_shift: FAIL, the chains do not hold every scan flop once, with the ring_clk flops alone on chain 7")
            return 1
        models = gate_models.build(netlist, folder)
        lengths = "".join(f"{len(chains[chain][0]):08x}" for chain in reversed(range(CHAINS)))
        inversions = "".join(str(chains[chain][1]) for chain in reversed(range(CHAINS)))
        bench = Path(__file__).with_name("scan_shift_tb.v")
        output = gate_models.simulate([bench, netlist, *models], "scan_shift_tb", folder,
                                      parameters=[("LENGTHS", f"256'h{lengths}"), ("INVERTED", f"8'b{inversions}")])
    except gate_models.CannotRun as error:
        print(f"scan_shift: {error}")
        return 1

    print("".join(line + "\n" for line in output.splitlines() if line.startswith("chain ")), end="")
    results = re.findall(r"^chain (\d) compared (\d+) bits, (\d+) wrong$", output, re.M)
    if sorted(int(chain) for chain, _, _ in results) != list(range(CHAINS)):
        print(f"scan_shift: the simulation reported {len(results)} of {CHAINS} chains")
        return 1
    wrong = sum(int(count) for _, _, count in results)
    compared = sum(int(count) for _, count, _ in results)
    if wrong or not all(int(count) for _, count, _ in results):
        print(f"scan_shift: FAIL, {wrong} wrong bits of {compared}")
        return 1
    print(f"scan_shift: PASS, {compared} bits through {CHAINS} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
