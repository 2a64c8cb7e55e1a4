#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power of a sign-off run by unit and role
# ============================================================================

"""Reads a sign-off run's report.json, power/instances.tsv and
activity/activity.tcl and prints reStructuredText tables: power by group,
by unit and role, and the registers by clock activity.

    power_breakdown.py RUN_DIR --level tile|top [--base RUN_DIR]
"""

import argparse
import collections
import json
import re
import sys

CLOCK_HZ = 118e6

TILE_UNITS = [
    (r"u_lanes/", "Lanes and feedthroughs"),
    (r"u_window/", "Window and edge buffers"),
    (r"g_evaluator\[\d+\]\.u_evaluator/", "Evaluators"),
    (r"(u_select|g_issue_\w+)/", "Select"),
]

TOP_UNITS = [
    (r"u_loader/", "Loader"),
    (r"g_feeder\[\d+\]\.u_feeder/", "Feeders"),
    (r"u_bank_[ab]\d/u_macro$", "Candidate banks (8 SRAMs)"),
    (r"u_bank_[ab]\d/", "Candidate bank wrappers"),
    (r"u_vector\d/u_macro$", "Vector memories (4 SRAMs)"),
    (r"u_vector\d/", "Vector memory wrappers"),
    (r"u_boundary_memory/u_macro$", "Boundary memory (SRAM)"),
    (r"u_boundary_memory/", "Boundary memory wrapper"),
    (r"u_boundary/", "Boundary"),
    (r"u_streamer/", "Streamer"),
    (r"u_sequencer/", "Sequencer"),
    (r"(u_regs|u_reset_sync)/", "Registers and reset"),
    (r"u_line\d_repeater\d", "Clock line repeaters"),
    (r"u_tile\d$", "Tiles"),
]

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_breakdown: unexpected header in %s" % path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_breakdown: line %d of %s has %d fields" % (number, path, len(fields)))
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit("power_breakdown: line %d of %s is not numeric" % (number, path))
            rows.append((fields[0], fields[1], *values))
    return rows


def pin_rate(activity, instance, pin):
    """Transitions a clock cycle at an instance pin, or None."""
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        return None
    return activity[key] / CLOCK_HZ


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None or cell.startswith("sg13g2_dll")


def is_clock_cell(name, cell, activity):
    """A buffer or inverter on the clock: its input toggles near twice a cycle
    or it belongs to the tree by name."""
    if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return False
    if re.search(r"(^|/)(clkbuf|clkload|delaybuf|clock_|clk_)", name) or re.search(r"clock", name.split("/")[-1]):
        return True
    rate = pin_rate(activity, name, "A")
    return rate is not None and rate > 1.5


def role_of(name, cell, activity):
    if re.match(r"sg13g2_(fill|decap|antenna|tap)", cell):
        return "Fill and taps"
    if "gcp" in cell:
        return "Clock gates"
    if is_register(cell):
        return "Registers"
    if cell.startswith("RM_IHPSG13") or cell == "mvpp_tile":
        return "Macros"
    if is_clock_cell(name, cell, activity):
        leaf = name.split("/")[-1]
        if re.match(r"(eco_|clock_leaf_delay|leaf_delay|clock_sram_delay|clock_root_delay|clock_delay)", leaf):
            return "Clock tree, delay buffers"
        if re.search(r"repeater", name):
            return "Clock line repeaters"
        return "Clock tree buffers"
    if cell.startswith("sg13g2_dlygate") or re.match(r"hold\d+$", name.split("/")[-1]):
        return "Hold delay cells"
    if re.match(r"(input|output)\d+$", name):
        return "Port buffers"
    if cell.startswith("sg13g2_buf"):
        return "Repair buffers"
    return "Logic"


def unit_of(name, units):
    for pattern, unit in units:
        if re.match(pattern, name):
            return unit
    return "Top level (flow cells)" if units is TOP_UNITS else "Tile level (flow cells)"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).rjust(widths[i]) if re.match(r"^[\d.,]+$", str(row[i]))
                               else str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines.append(rule)
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    arguments = parser.parse_args()

    report = json.load(open(arguments.run + "/report.json"))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            sys.exit("power_breakdown: report.json has no %s" % key)
    activity = read_activity(arguments.run + "/activity/activity.tcl")
    rows = read_instances(arguments.run + "/power/instances.tsv")
    units = TILE_UNITS if arguments.level == "tile" else TOP_UNITS

    print(table("Sign-off groups (mW)", ["Group", "Power"],
                [[key.replace("_power_mw", "").replace("power_mw", "total").capitalize(), "%.3f" % figures[key]]
                 for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                             "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")]))

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    count = collections.defaultdict(lambda: collections.defaultdict(int))
    total = 0.0
    for name, cell, internal, switching, leakage, power in rows:
        unit = unit_of(name, units)
        role = role_of(name, cell, activity)
        by_unit[unit][role] += power
        count[unit][role] += 1
        total += power
    if abs(total * 1e3 - figures["power_mw"]) > 0.01 * figures["power_mw"] and arguments.level == "tile":
        sys.exit("power_breakdown: instances add up to %.3f mW against %.3f" % (total * 1e3, figures["power_mw"]))

    roles = sorted({role for unit in by_unit.values() for role in unit})
    lines = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        for role in sorted(by_unit[unit], key=lambda role: -by_unit[unit][role]):
            if by_unit[unit][role] < 1e-6:
                continue
            lines.append([unit, role, count[unit][role], milliwatts(by_unit[unit][role])])
    lines.append(["Total", "", sum(sum(c.values()) for c in count.values()), milliwatts(total)])
    print(table("Units and roles (mW)", ["Unit", "Role", "Cells", "Power"], lines))

    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, power in rows:
        if not is_register(cell):
            continue
        clock = pin_rate(activity, name, "CLK")
        data = pin_rate(activity, name, "Q")
        if clock is None or data is None:
            sys.exit("power_breakdown: no activity for %s" % name)
        if clock > 1.98:
            kind = "clocked every cycle, output changes in under 5% of cycles" if data < 0.1 else "clocked every cycle"
        elif clock > 0.02:
            kind = "gated, enabled in 1% to 99% of cycles"
        else:
            kind = "gated, enabled in under 1% of cycles"
        entry = registers[(unit_of(name, units), kind)]
        entry[0] += 1
        entry[1] += power
        entry[2] += clock / 2
        entry[3] += data / 2
    lines = [[unit, kind, value[0], "%.2f" % (value[2] / value[0]), "%.2f" % (value[3] / value[0]), milliwatts(value[1])]
             for (unit, kind), value in sorted(registers.items(), key=lambda item: -item[1][1])]
    print(table("Registers by clock activity", ["Unit", "Clock", "Registers", "Edges a cycle", "Output changes a cycle",
                                                  "Power (mW)"], lines))


if __name__ == "__main__":
    main()
