#!/usr/bin/env python3
"""Power by unit and cell class from the sign-off's power table."""
import argparse
import re
import sys
import tomllib
from collections import defaultdict

MEMORY_CELLS = ("fakeregfile_", "fakeram7_")
REGISTER_CELLS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|clk_tx_|clk_scan_|.*_tree$)")
REPAIR_NAMES = re.compile(r"^(rebuffer|remap|load_slew|split|gate_clone|wire)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rdata_out", "rd_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Drivers' output nets and each net's loads, from a flat netlist."""
    outputs = defaultdict(list)
    loads = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\").strip()
        for pin, net in CONNECTION.findall(statement):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)
    return outputs, loads


def owner_by_loads(instance, outputs, loads, named):
    """Unit of the first named instance that the cell's output reaches."""
    seen = {instance}
    frontier = [instance]
    while frontier:
        following = []
        for current in frontier:
            for net in outputs.get(current, ()):
                for load in loads.get(net, ()):
                    if load in seen:
                        continue
                    if load in named:
                        return named[load]
                    seen.add(load)
                    following.append(load)
        frontier = following
    return None


def cell_class(instance, cell):
    if cell.startswith(MEMORY_CELLS):
        return "macros"
    if cell.startswith("ICG") or cell.startswith("AO22") and instance.startswith("u_clocks.") \
            or CLOCK_NAMES.match(instance):
        return "clock network"
    if cell.startswith(REGISTER_CELLS) or instance.startswith("scan_lockup"):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    return "combinational"


def unit_of(instance):
    head = instance.split(".")[0]
    if head.startswith("g_lane["):
        return "lanes"
    if head.startswith("u_"):
        return head
    if CLOCK_NAMES.match(head):
        return "clock tree"
    if head.startswith("hold"):
        return "hold repair"
    if REPAIR_NAMES.match(head):
        return "timing repair"
    if head.startswith(("input", "output")):
        return "port buffers"
    if head.startswith("spare_"):
        return "spare cells"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("limits", help="limits file with [power.macro_mw]")
    parser.add_argument("--netlist", help="flat netlist, to give cells without a unit the unit that they feed")
    args = parser.parse_args()

    # Read the stated memory power
    with open(args.limits, "rb") as handle:
        stated = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not stated:
        sys.exit(f"POWER BREAKDOWN FAIL: no [power.macro_mw] in {args.limits}")

    # Sum the table
    entries = []
    units = defaultdict(float)
    classes = defaultdict(float)
    memory = defaultdict(float)
    stated_total = 0.0
    rows = 0
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"POWER BREAKDOWN FAIL: unexpected header in {args.table}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                instance, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
            except (IndexError, ValueError):
                sys.exit(f"POWER BREAKDOWN FAIL: line {number} of {args.table} does not parse")
            if len(fields) != 6:
                sys.exit(f"POWER BREAKDOWN FAIL: line {number} of {args.table} has {len(fields)} fields")
            rows += 1
            kind = cell_class(instance, cell)
            if kind == "macros":
                master = next((name for name in stated if cell.startswith(name)), None)
                if master is None:
                    sys.exit(f"POWER BREAKDOWN FAIL: no stated power for {cell}")
                total += stated[master]
                stated_total += stated[master]
                memory["stated"] += stated[master]
                memory["leakage"] += leakage
                memory["internal and switching"] += internal + switching
            entries.append((instance, total))
            classes[kind] += total
    if rows == 0:
        sys.exit(f"POWER BREAKDOWN FAIL: {args.table} has no rows")

    # Give unnamed cells the unit of the named cells that they feed
    named = {}
    for instance, _ in entries:
        unit = unit_of(instance)
        if unit.startswith("u_") or unit == "lanes":
            named[instance] = unit
    outputs = loads = None
    if args.netlist:
        outputs, loads = read_netlist(args.netlist)
        if not outputs:
            sys.exit(f"POWER BREAKDOWN FAIL: no cells read from {args.netlist}")
    for instance, total in entries:
        unit = named.get(instance) or unit_of(instance)
        if outputs is not None and unit in ("other", "timing repair", "hold repair"):
            unit = owner_by_loads(instance, outputs, loads, named) or unit
        units[unit] += total

    # Report
    grand = sum(classes.values())
    print(f"power from {args.table}: {rows} instances, {grand:.2f} mW with {stated_total:.2f} mW of stated memory power")
    print("\nby cell class")
    for name, value in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  {name:<24} {value:8.2f} mW  {100 * value / grand:5.1f}%")
    print("\nmemories")
    for name in ("stated", "leakage", "internal and switching"):
        print(f"  {name:<24} {memory[name]:8.2f} mW")
    print("\nby unit")
    for name, value in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {name:<24} {value:8.2f} mW  {100 * value / grand:5.1f}%")
    print(f"\nPOWER BREAKDOWN DONE {grand:.2f} mW")


if __name__ == "__main__":
    main()
