#!/usr/bin/env python3
"""Scan chains of a netlist: chains.py trace NETLIST WORK_DIR, then chains.py check WORK_DIR."""

import json
import random
import re
import sys
from pathlib import Path

CHAINS = 16
PATTERN_BITS = 100

# Each clock shifts alone, so a chain that strays onto the other clock fails.
CLOCKS = {"clk": range(0, 15), "hclk": [15]}

# Output pins of the kit's cells and of the fakeram macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    drivers = {}
    aliases = {}
    scan_flops = 0
    cells = {}
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = clean(name)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        if cell.startswith("SDFH"):
            scan_flops += 1
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    return cells, drivers, aliases, scan_flops


# A chain is followed backwards from scan_out through SI of each flop, and
# through buffers and inverters. Every SDFH stage inverts, since it has QN only.
def trace(chain, cells, drivers, aliases):
    """Returns (flops, inversions, problem) for one chain."""
    source = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    seen = set()
    flops = 0
    inversions = 0
    while True:
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net == source:
            return flops, inversions, None
        if not net:
            return flops, inversions, f"pin {pin} of {name} is unconnected"
        if net in seen:
            return flops, inversions, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        name = drivers[net]
        cell, pins = cells[name]
        if cell.startswith("SDFH"):
            flops += 1
            inversions += 1
            pin = "SI"
        elif cell.startswith(("BUF", "HB")):
            pin = "A"
        elif cell.startswith("INV"):
            inversions += 1
            pin = "A"
        else:
            return flops, inversions, f"stops at {cell} {name}"
        net = pins.get(pin, "")


def random_bits(seed, count):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]


def do_trace(netlist, work):
    cells, drivers, aliases, scan_flops = read_netlist(netlist)
    chains = []
    for chain in range(CHAINS):
        flops, inversions, problem = trace(chain, cells, drivers, aliases)
        chains.append({"chain": chain, "length": flops, "invert": inversions % 2, "problem": problem})

    # Two different patterns per chain, one after the other. The second runs on
    # until every bit of both has passed the longest chain of its clock.
    summary = {"netlist": str(netlist), "scan_flops": scan_flops, "pattern_bits": PATTERN_BITS, "clocks": {}}
    for clock, members in CLOCKS.items():
        cycles = 2 * PATTERN_BITS + max(chains[chain]["length"] for chain in members)
        lines = [["0"] * CHAINS for _ in range(cycles)]
        for chain in members:
            stream = random_bits(1000 + chain, PATTERN_BITS) + random_bits(2000 + chain, cycles - PATTERN_BITS)
            chains[chain]["stream"] = stream
            for cycle in range(cycles):
                lines[cycle][CHAINS - 1 - chain] = str(stream[cycle])
        (work / f"stimulus_{clock}.txt").write_text("".join("".join(line) + "\n" for line in lines))
        summary["clocks"][clock] = cycles
    summary["chains"] = chains
    (work / "chains.json").write_text(json.dumps(summary))

    for chain in chains:
        note = f", trace {chain['problem']}" if chain["problem"] else ""
        print(f"chain {chain['chain']:2}: {chain['length']} flops, {'inverting' if chain['invert'] else 'non-inverting'}{note}")
    shifts = ", ".join(f"{cycles} on {clock}" for clock, cycles in summary["clocks"].items())
    print(f"{sum(c['length'] for c in chains)} of {scan_flops} scan flops traced on chains, shift cycles {shifts}")
    return 0


def fit(observed, stream, length, invert, first, last):
    """Mismatching cycles in first..last-1 when the chain has this length and parity."""
    bad = 0
    for cycle in range(first, last):
        expected = str(stream[cycle - length + 1] ^ invert)
        if observed[cycle] != expected:
            bad += 1
    return bad


def learn(observed, stream):
    """Length and parity that explain the whole shift, or None."""
    for length in range(1, len(observed) - 32):
        for invert in (0, 1):
            if fit(observed, stream, length, invert, length - 1, len(observed)) == 0:
                return length, invert
    return None


def do_check(work):
    summary = json.loads((work / "chains.json").read_text())
    pattern_bits = summary["pattern_bits"]
    failures = 0
    for clock, members in CLOCKS.items():
        cycles = summary["clocks"][clock]
        lines = (work / f"observed_{clock}.txt").read_text().split()
        if len(lines) != cycles:
            print(f"observed {len(lines)} cycles on {clock}, expected {cycles}")
            print("SCAN FAIL")
            return 1
        for number in members:
            chain = summary["chains"][number]
            observed = [line[CHAINS - 1 - number] for line in lines]
            stream = chain["stream"]
            length = chain["length"]
            invert = chain["invert"]
            detail = []
            if chain["problem"] or length == 0:
                detail.append(f"trace {chain['problem'] or 'found no flop'}")
            else:
                # bits of the first pattern leave scan_out up to cycle pattern_bits + length - 2
                first_bad = fit(observed, stream, length, invert, length - 1, pattern_bits + length - 1)
                second_bad = fit(observed, stream, length, invert, pattern_bits + length - 1, cycles)
                if first_bad or second_bad:
                    detail.append(f"{first_bad} wrong bits of pattern 1 and {second_bad} of pattern 2")
            if detail:
                learned = learn(observed, stream)
                if learned:
                    detail.append(f"shift shows {learned[0]} stages, {'inverting' if learned[1] else 'non-inverting'}")
                else:
                    detail.append("no chain length explains what scan_out shows")
                failures += 1
            if chain["problem"]:
                shape = f"broken after {length} flops"
            else:
                shape = f"{length} flops, {'inverting' if invert else 'non-inverting'}"
            verdict = "FAIL: " + "; ".join(detail) if detail else "pass"
            print(f"chain {number:2}: {shape} on {clock}, {verdict}")

    traced = sum(chain["length"] for chain in summary["chains"])
    print(f"{traced} of {summary['scan_flops']} scan flops on the chains")
    if traced != summary["scan_flops"]:
        failures += 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 0 if failures == 0 else 1


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "trace":
        return do_trace(Path(sys.argv[2]), Path(sys.argv[3]))
    if len(sys.argv) == 3 and sys.argv[1] == "check":
        return do_check(Path(sys.argv[2]))
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
