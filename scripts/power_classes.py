#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_classes.py  Sign-off power of one level by cell class
# ----------------------------------------------------------------------------
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

# Tree cells and the pins that carry the clock through them
TREE_CELL = re.compile(r"^(BUF|INV|HB|ICG)")
TREE_INPUTS = {"A", "CLK"}
TREE_OUTPUTS = {"Y", "GCLK"}

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
THRESHOLD_NAME = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# The class of a level's hardened blocks and macros, whose power the run
# gives as one figure
BLOCKS_CLASS = "{} (macro_power_mw)"

# The sign-off power figure and the table's sum may differ by rounding
SUM_TOLERANCE = 0.005

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class PowerClassError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, design):
    """Each instance's master, the loads of each net by (instance, pin), and
    the nets on each instance's tree output pins."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PowerClassError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise PowerClassError(f"{path} has no module {design}")
    masters = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for statement in match.group(1).split(";"):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in {"input", "output", "inout", "wire", "assign", "reg"}:
            continue
        master, name = found.group(1), plain(found.group(2))
        masters[name] = master
        for pin, net in CONNECTION.findall(found.group(3)):
            if not net:
                continue
            if pin in TREE_OUTPUTS:
                outputs[name].append(plain(net))
            else:
                loads[plain(net)].append((name, pin))
    if not masters:
        raise PowerClassError(f"{path}: module {design} has no instances")
    return masters, loads, outputs


def tree_stages(masters, loads, outputs, clock):
    """Stage of every buffer, inverter and gate between the clock port and the sinks."""
    if clock not in loads:
        raise PowerClassError(f"the netlist has no clock net {clock}")
    stage = {}
    nets = [clock]
    depth = 0
    while nets:
        depth += 1
        following = []
        for net in nets:
            for name, pin in loads[net]:
                if name in stage or pin not in TREE_INPUTS or not TREE_CELL.match(masters[name]):
                    continue
                stage[name] = depth
                following += outputs[name]
        nets = following
    return stage


def classify(name, master, stage, blocks):
    if name in stage:
        if master.startswith("ICG"):
            return "clock gates"
        return f"clock tree stage {stage[name]}"
    if master in blocks:
        return blocks[master]
    if PHYSICAL.match(master):
        return "taps and fill"
    if FLOP.match(master):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith("hold"):
        return "hold cells"
    if BUFFER.match(master):
        return "repair buffers"
    return "combinational"


def read_power(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise PowerClassError(f"cannot read {path}: {error.strerror}")
    with handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows:
        raise PowerClassError(f"{path} is empty")
    header = [column.strip().lower() for column in rows[0]]
    columns = {}
    for key in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
        if key not in header:
            raise PowerClassError(f"{path}: no column {key} in {rows[0]}")
        columns[key.removesuffix("_w")] = header.index(key)
    power = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        try:
            values = {key: float(row[index]) for key, index in columns.items() if key not in ("instance", "cell")}
            values["cell"] = row[columns["cell"]].strip()
        except (ValueError, IndexError):
            raise PowerClassError(f"{path} line {number} does not parse: {row}")
        power[row[columns["instance"]].strip()] = values
    return power


def report_figure(path, name):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise PowerClassError(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get(name)
    if not isinstance(figure, (int, float)):
        raise PowerClassError(f"{path} has no figure {name}")
    return float(figure)


def power_classes(arguments):
    masters, loads, outputs = read_netlist(arguments.netlist, arguments.design)
    stage = tree_stages(masters, loads, outputs, arguments.clock)
    power = read_power(arguments.instances)
    blocks = dict(block.split("=", 1) for block in arguments.block)

    # The netlist leaves out fill and taps, which the table lists
    missing = sorted(set(masters) - set(power))
    unknown = sorted(name for name in set(power) - set(masters) if not PHYSICAL.match(power[name]["cell"]))
    changed = sorted(name for name in masters if name in power and power[name]["cell"] != masters[name])
    if missing:
        raise PowerClassError(f"{len(missing)} netlist instances have no power row, first {missing[0]}")
    if unknown:
        raise PowerClassError(f"{len(unknown)} power rows name no netlist instance, first {unknown[0]}")
    if changed:
        raise PowerClassError(f"{len(changed)} instances have another cell in the table, first {changed[0]}")

    sums = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    leakage = defaultdict(float)
    for name, row in power.items():
        master = row["cell"]
        kind = classify(name, master, stage, blocks)
        entry = sums[kind]
        entry["count"] += 1
        for key in ("internal", "switching", "leakage", "total"):
            entry[key] += power[name][key] * 1000.0
        flavour = THRESHOLD.search(master)
        if flavour:
            leakage[THRESHOLD_NAME[flavour.group(1)]] += power[name]["leakage"] * 1000.0

    # At a level with blocks, the table holds only the switching at their
    # pins; the run adds each block's own power, the tiles' from their
    # sign-off and the macros' fixed figure, as macro_power_mw. The blocks
    # are then one class of that figure, which includes their table rows.
    if blocks:
        classes = sorted(set(blocks.values()))
        counted = [kind for kind in classes if kind in sums]
        if not counted:
            raise PowerClassError(f"the table has no row of the blocks {sorted(blocks)}")
        merged = {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
        pins = 0.0
        for kind in counted:
            entry = sums.pop(kind)
            merged["count"] += entry["count"]
            pins += entry["total"]
        merged["total"] = report_figure(arguments.report, "macro_power_mw")
        if merged["total"] < pins:
            raise PowerClassError(f"macro_power_mw {merged['total']:.3f} mW is below the blocks' pin power "
                                  f"{pins:.3f} mW in the table")
        sums[BLOCKS_CLASS.format(", ".join(counted))] = merged

    total = sum(entry["total"] for entry in sums.values())
    signed_off = report_figure(arguments.report, "power_mw")
    if abs(total - signed_off) > SUM_TOLERANCE * signed_off:
        raise PowerClassError(f"the classes add up to {total:.3f} mW, the sign-off run gives {signed_off:.3f} mW")
    return sums, leakage, total


def order(kind):
    if kind.startswith("clock tree stage"):
        return (0, int(kind.rsplit(" ", 1)[1]))
    ranks = ["clock gates", "flops", "combinational", "repair buffers", "hold cells", "taps and fill"]
    return (1, ranks.index(kind)) if kind in ranks else (2, kind)


def blocks_class(kind):
    return kind.endswith(BLOCKS_CLASS.format(""))


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by cell class")
    parser.add_argument("--netlist", required=True, help="final netlist that the power run read")
    parser.add_argument("--design", required=True)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--clock", default="gclk")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=CLASS",
                        help="hardened block or macro master and its class")
    arguments = parser.parse_args()
    try:
        sums, leakage, total = power_classes(arguments)
    except PowerClassError as error:
        sys.exit(f"POWER CLASSES FAIL: {error}")

    print(f"{'class':36s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for kind in sorted(sums, key=order):
        entry = sums[kind]
        print(f"{kind:36s} {entry['count']:7d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
              f"{entry['leakage']:9.4f} {entry['total']:9.3f} {100.0 * entry['total'] / total:5.1f}%")
    tree = sum(entry["total"] for kind, entry in sums.items() if kind.startswith("clock tree"))
    print(f"{'clock tree, all stages':36s} {'':7s} {'':9s} {'':9s} {'':9s} {tree:9.3f} {100.0 * tree / total:5.1f}%")
    print(f"{'total':36s} {sum(e['count'] for e in sums.values()):7d} {'':9s} {'':9s} {'':9s} {total:9.3f}")
    own = sum(entry["total"] for kind, entry in sums.items() if not blocks_class(kind))
    if own != total:
        print(f"{'own cells (total less blocks)':36s} {'':7s} {'':9s} {'':9s} {'':9s} {own:9.3f} {100.0 * own / total:5.1f}%")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"leakage {flavour:5s} {leakage[flavour]:.4f} mW")
    print(f"POWER CLASSES PASS: {total:.3f} mW in {len(sums)} classes")


if __name__ == "__main__":
    main()
