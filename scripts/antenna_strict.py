#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Antenna ratios with diodes joined below each layer
# ============================================================================
"""Usage: antenna_strict.py [--tolerated R] [--threads N] [--timeout S] LEVEL GDS TOPCELL WORK

The kit's antenna deck is edited into WORK/strict.drc, so that a diode or
driver counts for a layer only when the net formed up to that layer joins
it. Its report is WORK/antenna.lyrdb.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each marker of the metal and via rules is checked on
METAL_RATIOS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
RATIO_RULES = {f"Ant.b_{layer}": (layer, ratio) for layer, ratio in METAL_RATIOS.items()}
RATIO_RULES.update({f"Ant.d_{layer}": (layer, ratio) for layer, ratio in VIA_RATIOS.items()})
LAYER_ORDER = list(METAL_RATIOS) + list(VIA_RATIOS)

# Per-layer ratios, the same for every gate of a net
NET_KEYS = ("m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
            "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio")

# Lines of the strict deck that the edit must have produced
DECK_EDITS = (
    "{ \"d\" => diode, var => eval(layer.to_s) }",
    "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)",
    "put('has_diode', 0)",
)
LAST_RULE = "Executing rule Ant.i"

VALUE = re.compile(r"^\[#(\w+)\]\s+\w+:\s+(\S+)$")
POINT = re.compile(r"(-?[0-9.]+),(-?[0-9.]+)")
LIMIT = re.compile(r"= ([0-9]+(?:\.[0-9]+)?)\.?$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Deck and run
# ----------------------------------------------------------------------------

def make_deck(work):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError(f"missing kit deck {source}")
    deck = os.path.join(work, "strict.drc")
    with open(deck, "w") as handle:
        subprocess.run(["sed",
                        "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
                              "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
                        "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|",
                        source], stdout=handle, check=True)
    with open(deck) as handle:
        text = handle.read()
    for line in DECK_EDITS + (f"script_dir = '{deck_dir}'",):
        if line not in text:
            raise CheckError(f"the strict deck lacks the edit {line}")
    return deck


def run_deck(deck, gds, top_cell, work, threads, timeout):
    report = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top_cell}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"klayout ran past {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"cannot run klayout: {error}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode}, see {log}")

    # klayout exits with 0 when it cannot save the report, so its log is read too
    if "ERROR" in text or LAST_RULE not in text:
        raise CheckError(f"klayout did not finish the deck cleanly, see {log}")
    if not os.path.isfile(report):
        raise CheckError(f"klayout wrote no report {report}")
    return report


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_report(report, top_cell):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read {report}: {error}")
    if root.findtext("top-cell") != top_cell:
        raise CheckError(f"{report} is for top cell {root.findtext('top-cell')}, not {top_cell}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        if name in RATIO_RULES:
            match = LIMIT.search(description.strip())
            if not match:
                raise CheckError(f"no limit in the description of {name}: {description}")
            limits[name] = float(match.group(1))
    missing = sorted(set(RATIO_RULES) - set(limits))
    if missing:
        raise CheckError(f"{report} has no category {', '.join(missing)}")

    markers = []
    items = root.find("items")
    if items is None:
        raise CheckError(f"{report} has no items section")
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = {}
        location = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif location is None:
                points = [(float(x), float(y)) for x, y in POINT.findall(text)]
                if points:
                    location = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        marker = dict(rule=rule, cell=cell, location=location, values=values)
        if rule in RATIO_RULES:
            layer, key = RATIO_RULES[rule]
            if key not in values:
                raise CheckError(f"a marker of {rule} in {cell} carries no {key}")
            marker.update(layer=layer, ratio=values[key], limit=limits[rule])
        markers.append(marker)
    return markers, limits


def net_rows(markers, tolerated):
    """One row per net and rule: the first layer at or over the limit and the worst ratio."""
    rows = {}
    for marker in markers:
        if "ratio" not in marker:
            continue
        family = marker["rule"].split("_")[0]
        net = (family, marker["cell"], tuple(marker["values"].get(key) for key in NET_KEYS))
        row = rows.setdefault(net, dict(rule=family, layer=marker["layer"], cell=marker["cell"], key=net[2],
                                         location=marker["location"], ratio=0.0, limit=marker["limit"],
                                         markers=0))
        row["markers"] += 1
        if marker["ratio"] > row["ratio"]:
            row["ratio"] = marker["ratio"]
        if LAYER_ORDER.index(marker["layer"]) < LAYER_ORDER.index(row["layer"]):
            row["layer"] = marker["layer"]
            row["location"] = marker["location"]
    for row in rows.values():
        row["status"] = "FAIL" if exceeds(row["rule"], row["ratio"], tolerated) else "tolerated"
    return sorted(rows.values(), key=lambda row: -row["ratio"])


def exceeds(rule, ratio, tolerated):
    """A metal ratio is tolerated up to TOLERATED, any via marker fails."""
    return rule != "Ant.b" or ratio > tolerated


def where(row):
    if row["location"] is None:
        return f"in {row['cell']}"
    return f"at ({row['location'][0]:.2f}, {row['location'][1]:.2f}) in {row['cell']}"


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def nets(count):
    return f"{count} net" if count == 1 else f"{count} nets"


def summarize(level, markers, limits, tolerated, work, seconds):
    rows = net_rows(markers, tolerated)
    others = [marker for marker in markers if "ratio" not in marker]
    ratios = [marker for marker in markers if "ratio" in marker]
    failing = [marker for marker in ratios if exceeds(marker["rule"].split("_")[0], marker["ratio"], tolerated)]
    net_keys = {(row["cell"], row["key"]) for row in rows}
    failing_keys = {(row["cell"], row["key"]) for row in rows if row["status"] == "FAIL"}
    tolerated_rows = [row for row in rows if row["status"] == "tolerated"]

    table = [f"{'status':<10} {'rule':<6} {'from':<10} {'ratio':>9} {'limit':>7} {'markers':>7}  location"]
    for row in rows:
        table.append(f"{row['status']:<10} {row['rule']:<6} {row['layer']:<10} {row['ratio']:9.2f} "
                     f"{row['limit']:7.1f} {row['markers']:7d}  {where(row)}")
    for marker in others:
        table.append(f"{'FAIL':<10} {marker['rule']:<6} {'-':<10} {'-':>9} {'-':>7} {1:7d}  {where(marker)}")
    with open(os.path.join(work, "violations.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")

    band = f"{min(limits[f'Ant.b_{layer}'] for layer in METAL_RATIOS):g} to {tolerated:g}"
    print(f"markers    {len(markers):6d} on {nets(len(net_keys))}, run {seconds:.0f} s")
    print(f"failing    {len(failing):6d} on {nets(len(failing_keys))}")
    print(f"tolerated  {len(ratios) - len(failing):6d} on {nets(len(tolerated_rows))}, metal ratio {band}")
    print(f"other      {len(others):6d} of Ant.a, Ant.c and Ant.e to Ant.i")
    if markers:
        print("worst ten, by gate position, as the report names no nets")
        for line in table[:11]:
            print(f"  {line}")
    if len(table) > 11:
        print(f"  {len(table) - 11} more in {os.path.join(work, 'violations.txt')}")
    passed = not failing and not others
    print(f"ANTENNA STRICT {'PASS' if passed else 'FAIL'} {level}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("top_cell")
    parser.add_argument("work")
    parser.add_argument("--tolerated", type=float, default=220.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800)
    arguments = parser.parse_args()

    print(f"antenna strict {arguments.level}: {arguments.gds}, top cell {arguments.top_cell}")
    start = time.time()
    try:
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"missing GDS {arguments.gds}")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        deck = make_deck(work)
        report = run_deck(deck, os.path.abspath(arguments.gds), arguments.top_cell, work,
                          arguments.threads, arguments.timeout)
        markers, limits = read_report(report, arguments.top_cell)
    except (CheckError, subprocess.CalledProcessError, OSError, ValueError) as error:
        print(f"FAIL  antenna strict  {error}")
        print(f"ANTENNA STRICT FAIL {arguments.level}")
        return 1
    return summarize(arguments.level, markers, limits, arguments.tolerated, arguments.work, time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
