#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(PROJECT, "tests", "scan_shift_tb.sv")
OWN_MODELS = [os.path.join(PROJECT, "tests", "scan_clock_gate.v")]

BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv_")


class CheckError(Exception):
    pass


def run(command, log, timeout=600):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=PROJECT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------

# Fill and other cells without signal pins are left out. A net that has the
# name of a cell makes the netlist illegal for every Verilog reader, so it is
# renamed in this session, and the count is reported. A net that has the
# name of a port but is not on it is joined to the port by every netlist
# written from the database, so it is renamed too and counted as a fault.
WRITE_NETLIST = """read_db {DATABASE}
set block [ord::get_db_block]
foreach inst [$block getInsts] { set cell_names([$inst getName]) 1 }
set renamed {}
set detached {}
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    lappend detached $name
  } elseif {![info exists cell_names($name)]} {
    continue
  }
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [info exists cell_names($new_name)]} {
    append new_name _
  }
  $net rename $new_name
  if {[info exists cell_names($name)]} {
    lappend renamed $name
  }
}
puts "renamed [llength $renamed] nets: [lrange $renamed 0 3]"
puts "detached [llength $detached] nets: $detached"

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical {NETLIST}
"""


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(WRITE_NETLIST.replace("DATABASE", database).replace("NETLIST", netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script],
        os.path.join(work, "write_netlist.log"))
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise CheckError(f"openroad wrote no netlist, see {work}/write_netlist.log")
    renamed = re.search(r"^renamed (\d+) nets: (.*)$", open(f"{work}/write_netlist.log").read(), re.M)
    if renamed is None:
        raise CheckError(f"no count of renamed nets in {work}/write_netlist.log")
    if renamed.group(1) != "0":
        print(f"note: {renamed.group(1)} nets had the names of cells and were renamed, "
              f"first {renamed.group(2)}")
    detached = re.search(r"^detached (\d+) nets: (.*)$", open(f"{work}/write_netlist.log").read(), re.M)
    if detached is None:
        raise CheckError(f"no count of detached nets in {work}/write_netlist.log")
    faults = []
    for name in tcl_words(detached.group(2)):
        faults.append(f"net {name} has the name of port {name} but is not on it, so a Verilog "
                      f"netlist from the database joins them (renamed for this run)")
    return faults


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functions come from the kit's Liberty. The generated flip-flops update with
# nonblocking assignments, so a clock tree of zero-delay buffers can't race
# the data as the kit's primitive-based models do. Unused inverted state is
# removed, which takes a third off the run.
def write_cell_models(liberty, models, work):
    generated = os.path.join(work, "liberty_cells.v")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {liberty}; opt_clean -purge; "
         f"write_verilog -noattr {generated}"],
        os.path.join(work, "cell_models.log"))
    own = set()
    for path in OWN_MODELS:
        own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    text = open(generated).read()
    kept = []
    for block in re.findall(r"^module .*?^endmodule\n", text, re.S | re.M):
        name = re.match(r"module\s+(\w+)", block).group(1)
        if name not in own:
            kept.append(block)
    with open(models, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the kit's Liberty\n")
        out.writelines(kept)
    names = set(re.findall(r"^module\s+(\w+)", "".join(kept), re.M)) | own
    plain = {re.match(r"module\s+(\w+)", block).group(1) for block in kept
             if re.search(r"always @\((pos|neg)edge", block) and not re.search(r"\bSCD\b", block)}
    return names, plain


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def read_design(netlists, top, libraries, work):
    design_json = os.path.join(work, "design.json")
    reads = [f"read_liberty -lib {path}" for path in libraries]
    reads += [f"read_verilog {path}" for path in netlists]
    reads += [f"hierarchy -check -top {top}", "flatten -noscopeinfo", f"write_json {design_json}"]
    run(["yosys", "-q", "-p", "; ".join(reads)], os.path.join(work, "design.log"))
    design = json.load(open(design_json))
    return design["modules"][top]


def port_bits(module, direction, pattern):
    bits = []
    for name, port in module["ports"].items():
        if port["direction"] != direction or not re.search(pattern, name):
            continue
        offset = module["netnames"][name].get("offset", 0)
        width = len(port["bits"])
        for index, bit in enumerate(port["bits"]):
            label = name if width == 1 else f"{name}[{offset + index}]"
            bits.append((label, bit))
    return bits


def trace_chains(module, scan_in_pattern, scan_out_pattern):
    loads = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, pin))

    def is_scan_cell(cell):
        pins = cell["connections"]
        return "SCD" in pins and "SCE" in pins and ("Q" in pins or "Q_N" in pins)

    scan_cells = {name for name, cell in module["cells"].items() if is_scan_cell(cell)}
    outputs = {}
    for label, bit in port_bits(module, "output", scan_out_pattern):
        outputs.setdefault(bit, []).append(label)

    # Ends reached from one net through buffers and inverters
    def ends_of(bit, inverted):
        found_cells, found_ports, seen = [], [], set()
        pending = [(bit, inverted)]
        while pending:
            net, polarity = pending.pop()
            if net in seen or not isinstance(net, int):
                continue
            seen.add(net)
            for label in outputs.get(net, []):
                found_ports.append((label, polarity))
            for name, pin in loads.get(net, []):
                cell = module["cells"][name]
                kind = cell["type"]
                if name in scan_cells and pin == "SCD":
                    found_cells.append((name, polarity))
                elif BUFFERS.match(kind) and pin == "A":
                    pending.append((cell["connections"]["X"][0], polarity))
                elif INVERTERS.match(kind) and pin == "A":
                    pending.append((cell["connections"]["Y"][0], 1 - polarity))
        return found_cells, found_ports

    chains, faults, on_chain = [], [], {}
    for label, bit in port_bits(module, "input", scan_in_pattern):
        members, polarity, net = [], 0, bit
        while True:
            cells, ports = ends_of(net, polarity)
            if len(cells) == 1 and not ports:
                name, polarity = cells[0]
                if name in on_chain:
                    faults.append(f"{label}: {name} is reached again, already on {on_chain[name]}")
                    break
                on_chain[name] = label
                members.append(name)
                pins = module["cells"][name]["connections"]
                if "Q" in pins:
                    net = pins["Q"][0]
                else:
                    net, polarity = pins["Q_N"][0], 1 - polarity
                continue
            if len(ports) == 1 and not cells:
                chains.append({"in": label, "out": ports[0][0], "length": len(members),
                               "inverted": ports[0][1], "members": members})
            elif not cells and not ports:
                faults.append(f"{label}: ends after {len(members)} scan cells at a net "
                              f"that reaches no scan cell and no scan output")
            else:
                ends = [name for name, _ in cells] + [port for port, _ in ports]
                faults.append(f"{label}: forks after {len(members)} scan cells into {' '.join(ends[:6])}")
            break

    left = sorted(scan_cells - set(on_chain))
    if left:
        faults.append(f"{len(left)} scan cells are on no chain, first {' '.join(left[:4])}")
    reached = {}
    for chain in chains:
        reached.setdefault(chain["out"], []).append(chain["in"])
    for port, sources in reached.items():
        if len(sources) > 1:
            faults.append(f"{port} is reached from {' and '.join(sources)}")
    unused = sorted(label for labels in outputs.values() for label in labels if label not in reached)
    return chains, faults, len(scan_cells), unused


def tcl_words(line):
    words, index = [], 0
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            depth, end = 1, index + 1
            while depth:
                if end == len(line):
                    raise CheckError(f"unbalanced braces in {line[:60]}")
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                end += 1
            words.append(line[index + 1:end - 1])
            index = end
        else:
            word = ""
            while index < len(line) and not line[index].isspace():
                if line[index] == "\\" and index + 1 < len(line):
                    index += 1
                word += line[index]
                index += 1
            words.append(word)
    return words


def read_flow_chains(path):
    lines, faults = [], []
    for line in open(path):
        fields = tcl_words(line)
        if not fields:
            continue
        if len(fields) < 3 or not fields[2].isdigit() or int(fields[2]) != len(fields) - 3:
            faults.append(f"{path}: unreadable line starting {' '.join(fields[:3])}")
            continue
        # The database escapes brackets inside instance names
        members = [re.sub(r"\\(.)", r"\1", name) for name in fields[3:]]
        lines.append((fields[0], fields[1], members))
    return lines, faults


# Order and lengths stated by the flow's stitching, one chain a line as a
# Tcl list: scan input, scan output, length, member names. A chain that
# runs through one instance of a hardened block is held to the order that
# the block's own flow stitched.
def compare_flow_chains(chains, path, block_paths):
    stitched, faults = read_flow_chains(path)
    by_input = {chain["in"]: chain for chain in chains}
    for scan_in, scan_out, members in stitched:
        chain = by_input.get(scan_in)
        if chain is None:
            faults.append(f"{scan_in}: stitched by the flow, no chain in the netlist")
        elif chain["out"] != scan_out or chain["length"] != len(members):
            faults.append(f"{scan_in}: the flow stitched {len(members)} cells to {scan_out}, "
                          f"the netlist has {chain['length']} to {chain['out']}")
        elif chain["members"] != members:
            faults.append(f"{scan_in}: the netlist's order differs from the flow's")
        else:
            chain["source"] = "flow"

    block_chains = {}
    for block_path in block_paths:
        lines, block_faults = read_flow_chains(block_path)
        faults += block_faults
        for scan_in, _, members in lines:
            block_chains[tuple(members)] = scan_in
    stitched_inputs = {scan_in for scan_in, _, _ in stitched}
    for chain in chains:
        if chain["length"] == 0 or chain["in"] in stitched_inputs:
            continue
        instance = chain["members"][0].split(".", 1)[0]
        inner = tuple(name[len(instance) + 1:] for name in chain["members"]
                      if name.startswith(instance + "."))
        if len(inner) == chain["length"] and inner in block_chains:
            chain["source"] = f"{instance} {block_chains[inner]}"
        else:
            faults.append(f"{chain['in']}: a chain in the netlist that no flow stitched in this order")
    return faults


# ----------------------------------------------------------------------------
# Wrapper, chain table and simulation
# ----------------------------------------------------------------------------

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_wrapper(module, top, chains, clocks, holds, others, path):
    chain_in = {chain["in"]: index for index, chain in enumerate(chains)}
    chain_out = {chain["out"]: index for index, chain in enumerate(chains)}
    used = set()
    lines = ["// Generated by scripts/scan_shift.py for one netlist", "",
             "module scan_dut (",
             "  input  wire clock,",
             f"  input  wire [{len(chains) - 1}:0] scan_in,",
             f"  output wire [{len(chains) - 1}:0] scan_out",
             ");", ""]
    connections, assigns = [], []
    for name, port in module["ports"].items():
        offset = module["netnames"][name].get("offset", 0)
        width = len(port["bits"])
        labels = [name if width == 1 else f"{name}[{offset + index}]" for index in range(width)]
        if port["direction"] == "input":
            values = []
            for label in labels:
                if label in clocks or name in clocks:
                    values.append("clock")
                    used.add(label if label in clocks else name)
                elif label in holds or name in holds:
                    key = label if label in holds else name
                    values.append(f"1'b{holds[key]}")
                    used.add(key)
                elif label in chain_in:
                    values.append(f"scan_in[{chain_in[label]}]")
                else:
                    values.append(f"1'b{others}")
            connections.append(f"    .{verilog_name(name)}({{{', '.join(reversed(values))}}})")
        else:
            wire = re.sub(r"\W", "_", name) + "_out"
            lines.append(f"  wire [{width - 1}:0] {wire};")
            connections.append(f"    .{verilog_name(name)}({wire})")
            for index, label in enumerate(labels):
                if label in chain_out:
                    assigns.append(f"  assign scan_out[{chain_out[label]}] = {wire}[{index}];")
    missing = (set(clocks) | set(holds)) - used
    if missing:
        raise CheckError(f"no input port {' '.join(sorted(missing))} in {top}")
    lines += ["", f"  {verilog_name(top)} u_netlist ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""] + assigns + ["", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_chain_table(chains, path):
    lines = ["// Generated by scripts/scan_shift.py for one netlist",
             f"localparam int CHAINS  = {len(chains)};",
             f"localparam int LONGEST = {max(chain['length'] for chain in chains)};", ""]
    for function, kind, key in (("chain_length", "int", "length"),
                                ("chain_inverted", "bit", "inverted"),
                                ("chain_name", "string", None)):
        lines.append(f"function automatic {kind} {function}(input int chain);")
        lines.append("  case (chain)")
        for index, chain in enumerate(chains):
            value = f"\"{chain['in']} -> {chain['out']}\"" if key is None else chain[key]
            lines.append(f"    {index}: {function} = {value};")
        default = '""' if key is None else "0"
        lines.append(f"    default: {function} = {default};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def simulate(netlists, models, macro_models, work, chains):
    binary = os.path.join(work, "scan_shift.vvp")
    sources = [models] + OWN_MODELS + macro_models + netlists + \
              [os.path.join(work, "scan_dut.v"), BENCH]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", work, "-o", binary] + sources,
        os.path.join(work, "build.log"))
    log = os.path.join(work, "run.log")
    run(["vvp", "-n", binary], log)
    text = open(log).read()
    results = re.findall(r"^chain .*$", text, re.M)
    reports = [line for line in results if re.match(r"chain \S+ -> \S+ length \d+: ", line)]
    if len(reports) != len(chains):
        raise CheckError(f"the bench reported {len(reports)} of {len(chains)} chains, see {log}")
    verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL)$", text, re.M)
    if len(verdicts) != 1:
        raise CheckError(f"the bench gave no verdict, see {log}")
    return results, verdicts[0] == "PASS"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database", help="placed or later database of the level")
    source.add_argument("--netlist", help="netlist of the level, in place of a database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--submodule", action="append", default=[],
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--macro-model", action="append", default=[],
                        help="simulation model of a macro, such as an SRAM")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of a macro, for its pins")
    parser.add_argument("--liberty", required=True, help="the kit's standard cell Liberty")
    parser.add_argument("--clock", action="append", default=[], required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--others", choices=["0", "1", "x"], default="x",
                        help="value of every other input")
    parser.add_argument("--scan-in", default=r"scan_in$")
    parser.add_argument("--scan-out", default=r"scan_out$")
    parser.add_argument("--flow-chains", help="chain order written by the flow's stitching")
    parser.add_argument("--submodule-chains", action="append", default=[],
                        help="chain order that a hardened block's own flow wrote")
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in ("run.log", "chains.txt", "scan_dut.v", "scan_chains.svh"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--hold {item}: the value must be 0 or 1")
        holds[port] = value

    for tool in ["yosys", "iverilog", "vvp"] + (["openroad"] if args.database else []):
        if shutil.which(tool) is None:
            raise CheckError(f"missing tool {tool}")
    if args.submodule_chains and not args.flow_chains:
        raise CheckError("--submodule-chains needs --flow-chains")
    inputs = [args.database or args.netlist, args.liberty, BENCH] + OWN_MODELS + \
             args.submodule + args.macro_model + args.macro_liberty + \
             ([args.flow_chains] if args.flow_chains else []) + args.submodule_chains
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    if args.database:
        netlist = os.path.join(work, f"{args.top}.v")
        netlist_faults = write_netlist(os.path.abspath(args.database), netlist, work)
        print(f"netlist: {os.path.relpath(netlist, PROJECT)} from {args.database}")
    else:
        netlist = os.path.abspath(args.netlist)
        netlist_faults = []
        print(f"netlist: {args.netlist}")
    netlists = [os.path.abspath(path) for path in args.submodule] + [netlist]
    macro_models = [os.path.abspath(path) for path in args.macro_model]

    models = os.path.join(work, "cell_models.v")
    modelled, plain_flops = write_cell_models(args.liberty, models, work)
    module = read_design(netlists, args.top, [args.liberty] + args.macro_liberty, work)
    macros = set()
    for path in macro_models:
        macros.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    unmodelled = {cell["type"] for cell in module["cells"].values()} - modelled - macros
    if unmodelled:
        raise CheckError(f"no simulation model for {' '.join(sorted(unmodelled))}")

    chains, faults, scan_cells, unused = trace_chains(module, args.scan_in, args.scan_out)
    faults = netlist_faults + faults
    plain = sorted(name for name, cell in module["cells"].items() if cell["type"] in plain_flops)
    if plain:
        faults.append(f"{len(plain)} flip-flops have no scan, first {' '.join(plain[:4])}")
    if args.flow_chains:
        if args.database and os.path.getmtime(args.flow_chains) > os.path.getmtime(args.database):
            faults.append(f"{args.flow_chains} is newer than the database, so the flow has "
                          f"stitched again since")
        faults += compare_flow_chains(chains, args.flow_chains, args.submodule_chains)
    with open(os.path.join(work, "chains.txt"), "w") as out:
        for chain in chains:
            out.write(f"{chain['in']} {chain['out']} {chain['length']} {' '.join(chain['members'])}\n")

    print(f"{scan_cells} scan cells, {len(chains)} chains from the scan ports")
    print(f"{'scan input':<20} {'scan output':<20} {'length':>6}  stitched by")
    for chain in chains:
        print(f"{chain['in']:<20} {chain['out']:<20} {chain['length']:>6}  "
              f"{chain.get('source', '-'):<28}{'inverting' if chain['inverted'] else ''}")
    if unused:
        print(f"scan outputs on no chain: {' '.join(unused)}")
    for fault in faults:
        print(f"fault: {fault}")
    if not chains:
        raise CheckError("no chain runs from a scan input to a scan output")

    write_wrapper(module, args.top, chains, args.clock, holds, args.others,
                  os.path.join(work, "scan_dut.v"))
    write_chain_table(chains, os.path.join(work, "scan_chains.svh"))
    results, passed = simulate(netlists, models, macro_models, work, chains)
    for line in results:
        print(line)

    print(f"run time {time.time() - start:.0f} s")
    if faults or not passed:
        print("scan-shift: FAIL")
        return 1
    print("scan-shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift: {error}")
        print("scan-shift: FAIL")
        sys.exit(1)
