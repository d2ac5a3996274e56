#!/usr/bin/env python3
# ============================================================================
# lib_summary.py   port timing of a hand-off timing model, by port group
# ============================================================================
#
# Reads a Liberty model written by make handoff and prints, for each port
# group of the integration notes, the clock tree arcs, the worst setup or
# hold constraint, and the clock-to-output delay at the SDC's load, so that
# the tables of the notes can be filled from the model that is handed over.
#
#   python3 scripts/lib_summary.py build/handoff/frx_deinterleaver_slow.lib
#
# Every group must match at least one pin, or the script stops.

import re
import sys

GROUPS = [
    ("pcs0_*, pcs1_*", re.compile(r"^pcs[01]_"), None),
    ("client_ready", re.compile(r"^client_ready$"), None),
    ("client_* outputs", re.compile(r"^client_(valid|block|instance|slot|calendar)"), 10.0),
    ("ring_in_*", re.compile(r"^ring_in_"), None),
    ("ring_out_*", re.compile(r"^ring_out_"), 4.0),
]


def parse(text):
    """Pins with their timing groups: {pin: [(type, related, {table: (index, values)})]}"""
    pins = {}
    pin = None
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{|timing\(\)\s*\{|'
                             r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;|'
                             r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{'
                             r'(?:\s*index_1\("([^"]*)"\);)?(?:\s*index_2\("[^"]*"\);)?\s*values\(([^;]*)\);',
                             text):
        if match.group(1):
            pin = match.group(1)
            pins.setdefault(pin, [])
        elif match.group(2):
            pins[pin][-1][match.group(2)] = match.group(3).strip()
        elif match.group(0).startswith("timing"):
            pins[pin].append({"tables": {}})
        elif match.group(4):
            index = [float(value) for value in match.group(5).split(",")] if match.group(5) else []
            values = [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(6))]
            pins[pin][-1]["tables"][match.group(4)] = (index, values)
    return pins


def at_load(index, values, load):
    """Linear interpolation of a one-dimensional table at the load."""
    if not index:
        return values[0]
    for left in range(len(index) - 1):
        if index[left] <= load <= index[left + 1]:
            share = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    sys.exit(f"lib_summary: load {load} outside the table {index}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lib_summary.py MODEL.lib")
    pins = parse(open(sys.argv[1]).read())
    for clock in ("core_clk", "ring_clk"):
        arcs = {group.get("timing_type"): group["tables"] for group in pins.get(clock, [])}
        if "min_clock_tree_path" not in arcs or "max_clock_tree_path" not in arcs:
            sys.exit(f"lib_summary: no clock tree arcs on {clock}")
        if "cell_rise" not in arcs["min_clock_tree_path"] or "cell_rise" not in arcs["max_clock_tree_path"]:
            sys.exit(f"lib_summary: no rising clock tree arc on {clock}")
        low = arcs["min_clock_tree_path"]["cell_rise"][1][0]
        high = arcs["max_clock_tree_path"]["cell_rise"][1][0]
        print(f"{clock:18s} clock tree, rising edge, {low:8.1f} to {high:8.1f} ps")
    for name, pattern, load in GROUPS:
        members = [pin for pin in pins if pattern.match(pin)]
        if not members:
            sys.exit(f"lib_summary: no pin in group {name}")
        setup, hold, delay = [], [], []
        for pin in members:
            for group in pins[pin]:
                kind = group.get("timing_type", "")
                tables = group["tables"]
                if kind.startswith("setup"):
                    setup += [max(values) for _, values in tables.values()]
                elif kind.startswith("hold"):
                    hold += [max(values) for _, values in tables.values()]
                elif kind == "rising_edge" and load is not None:
                    delay += [at_load(index, values, load) for table, (index, values) in tables.items()
                              if table.startswith("cell_")]
        line = f"{name:18s} {len(members):5d} pins"
        if setup:
            line += f"  setup {max(setup):8.1f} ps"
        if hold:
            line += f"  hold {max(hold):8.1f} ps"
        if delay:
            line += f"  clock to output {min(delay):8.1f} to {max(delay):8.1f} ps at {load} fF"
        print(line)


main()
