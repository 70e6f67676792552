#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist (Icarus Verilog, the kit's cell models)."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
ELEMENT_LINE = re.compile(r"(\d+) (\d+) (flop|tile|lockup) (\S+)(?: (\d+))?$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", re.M)
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}

# known notice from the timing part of the kit's clock-gate models, which the simulation does not use
KIT_NOTICE = "sorry: ifnone with an edge-sensitive path is not supported."

PERIOD_NS = 10
EXTRA_CYCLES = 128


def fail(message):
    print(f"scan flush: FAIL, {message}")
    sys.exit(1)


def need_file(path):
    if not path.is_file():
        fail(f"{path}: no such file")
    return path


def read_chains(path):
    """Chains in order, each a dict of clock and elements (kind, name, tile chain)."""
    chains = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chain, clock, scan_in, scan_out = match.groups()
            if int(chain) != len(chains) or int(scan_in) != len(chains) or int(scan_out) != len(chains):
                fail(f"{where}: chain {chain} out of order")
            chains.append({"clock": clock, "elements": [], "positions": 0})
            continue
        match = ELEMENT_LINE.match(line)
        if not match or not chains:
            fail(f"{where}: unparsed line")
        chain, position, kind, name, tile_chain = match.groups()
        current = chains[-1]
        if int(chain) != len(chains) - 1:
            fail(f"{where}: element of chain {chain} under chain {len(chains) - 1}")
        if (kind == "tile") != (tile_chain is not None):
            fail(f"{where}: unparsed line")
        if kind == "lockup":
            if not current["elements"] or current["elements"][-1][0] != "tile" or \
                    int(position) != current["positions"] - 1:
                fail(f"{where}: lockup latch not after a tile")
        elif int(position) != current["positions"]:
            fail(f"{where}: position {position}, expected {current['positions']}")
        else:
            current["positions"] += 1
        current["elements"].append((kind, name, None if tile_chain is None else int(tile_chain)))
    if not chains:
        fail(f"{path}: no chains")
    for number, chain in enumerate(chains):
        if not chain["elements"]:
            fail(f"{path}: chain {number} is empty")
    return chains


def read_netlist(path, module):
    text = need_file(path).read_text()
    start = re.search(rf"^module {re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {module} has no end")
    body = text[start.end():end]
    header_end = body.find(";")
    ports = {}
    for direction, high, low, name in PORT_LINE.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width, high != "")
    cells = {}
    for cell, name in INSTANCE_LINE.findall(body[header_end + 1:]):
        if cell not in KEYWORDS:
            cells[name.lstrip("\\")] = cell
    declarations = "\n".join(line for line in body[header_end + 1:].splitlines()
                             if PORT_LINE.match(line))
    return {"ports": ports, "cells": cells, "declarations": declarations}


def write_netlist(odb, path, timeout):
    need_file(odb)
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {path}.tmp\n")
    openroad = os.environ.get("OPENROAD", "openroad")
    if shutil.which(openroad) is None:
        fail(f"{openroad} not found")
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"write_verilog on {odb} timed out after {timeout:g} s")
    if result.returncode != 0 or not Path(f"{path}.tmp").is_file():
        fail(f"write_verilog on {odb} failed: {(result.stdout + result.stderr).strip()[-400:]}")
    os.replace(f"{path}.tmp", path)


def write_cell_models(kit_dir, flavors, path):
    """The kit ships models for one flavour only. They are renamed for each flavour in the netlist,
    and each register output gets 10 ps, so that no flop behind a zero-delay gated clock or buffer
    sees its neighbour's new value on the same edge."""
    sources = sorted(kit_dir.glob("asap7sc7p5t_*.v")) + [kit_dir / "empty.v"]
    primitives = {}
    modules = []
    for source in sources:
        text = need_file(source).read_text()
        for primitive in re.findall(r"^primitive\b.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        text = re.sub(r"^primitive\b.*?^endprimitive", "", text, flags=re.S | re.M)
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
        modules.append(text)
    models = "\n".join(primitives.values())
    for flavor in sorted(flavors):
        models += "\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", "\n".join(modules))
    path.write_text(models + "\n")
    return set(re.findall(r"^module (\S+?)\s*[(;]", models, re.M))


def tile_model(tile, tile_chains):
    """The tile as one shift register a chain, of the chain's own length, inverting at every stage."""
    lines = [f"module {tile['name']} ({', '.join(tile['ports'])});", tile["declarations"]]
    for number, chain in enumerate(tile_chains):
        length = chain["length"]
        clock = chain["clock"]
        lines += [f"  reg [{length - 1}:0] chain_{number};",
                  f"  always @(posedge {clock}) if (scan_en) chain_{number} <= #(0.01) "
                  f"~{{chain_{number}[{max(length - 2, 0)}:0], scan_in[{number}]}};"
                  if length > 1 else
                  f"  always @(posedge {clock}) if (scan_en) chain_{number} <= #(0.01) ~scan_in[{number}];",
                  f"  assign scan_out[{number}] = chain_{number}[{length - 1}];"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def escaped(name):
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="module of the stitched netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stage database, written out as the netlist")
    source.add_argument("--netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--tile", default="vxu_lane", help="module of the hardened tile")
    tile_source = parser.add_mutually_exclusive_group()
    tile_source.add_argument("--tile-odb")
    tile_source.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains", help="the tile's own chain list")
    parser.add_argument("--tiles", choices=("model", "netlist"), default="model",
                        help="tiles as shift models from their chain list, or as their stitched netlist")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds for each tool")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("flush.vvp", "compile.log", "sim.log"):
        (out / stale).unlink(missing_ok=True)

    # inputs
    chains = read_chains(Path(args.chains))
    if args.odb:
        netlist_path = out / f"{args.level}.v"
        write_netlist(Path(args.odb), netlist_path, args.timeout)
    else:
        netlist_path = Path(args.netlist)
    netlist = read_netlist(netlist_path, args.level)
    uses_tiles = any(kind == "tile" for chain in chains for kind, _, _ in chain["elements"])
    tile = None
    tile_chains = []
    if uses_tiles:
        if not args.tile_chains or not (args.tile_odb or args.tile_netlist):
            fail("chains thread tiles: give --tile-chains and --tile-odb or --tile-netlist")
        tile_chains = read_chains(Path(args.tile_chains))
        for chain in tile_chains:
            if any(kind != "flop" for kind, _, _ in chain["elements"]):
                fail(f"{args.tile_chains}: a tile chain holds more than flops")
            chain["length"] = len(chain["elements"])
        if args.tile_odb:
            tile_path = out / f"{args.tile}.v"
            write_netlist(Path(args.tile_odb), tile_path, args.timeout)
        else:
            tile_path = Path(args.tile_netlist)
        tile = read_netlist(tile_path, args.tile)
        tile["name"] = args.tile
        tile["path"] = tile_path
        tile["ports"] = list(tile["ports"])

    # the chain list against the netlist
    cells = netlist["cells"]
    listed = set()
    for number, chain in enumerate(chains):
        for kind, name, tile_chain in chain["elements"]:
            cell = cells.get(name)
            expected = {"flop": "SDF", "lockup": "DLL", "tile": args.tile}[kind]
            if cell is None or not cell.startswith(expected):
                fail(f"chain {number}: {kind} {name} is {cell or 'not in the netlist'}")
            key = name if kind != "tile" else (name, tile_chain)
            if key in listed:
                fail(f"chain {number}: {name} is listed twice")
            listed.add(key)
            if kind == "tile" and not 0 <= tile_chain < len(tile_chains):
                fail(f"chain {number}: {name} has no chain {tile_chain}")
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
    unlisted = sorted(scan_flops - listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops on no chain, first {unlisted[0]}")
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist["ports"]:
            fail(f"{netlist_path}: no port {port}")
    if netlist["ports"]["scan_in"][1] != len(chains) or netlist["ports"]["scan_out"][1] != len(chains):
        fail(f"{netlist_path}: {netlist['ports']['scan_in'][1]} scan inputs for {len(chains)} chains")

    # lengths and the flops of each chain in order, inside the tiles too when they are simulated
    for chain in chains:
        chain["length"] = 0
        chain["flops"] = []
        for kind, name, tile_chain in chain["elements"]:
            if kind == "flop":
                chain["flops"].append(f"dut.{escaped(name)}")
                chain["length"] += 1
            elif kind == "tile":
                inner = tile_chains[tile_chain]["elements"]
                for _, flop, _ in inner:
                    chain["flops"].append(f"dut.{escaped(name)}.{escaped(flop)}" if args.tiles == "netlist" else None)
                chain["length"] += len(inner)

    # cell models
    used = set(cells.values()) | (set(tile["cells"].values()) if tile and args.tiles == "netlist" else set())
    used.discard(args.tile)
    flavors = {match.group(1) for cell in used for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match}
    models = write_cell_models(Path(args.kit_models), flavors, out / "cells.v")
    missing = sorted(used - models)
    if missing:
        fail(f"no kit model for {', '.join(missing[:5])}")

    # testbench
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if netlist["ports"].get(clock, ("",))[0] != "input":
            fail(f"{netlist_path}: no clock input {clock}")

    bench = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    connections = []
    for name, (direction, width, is_bus) in netlist["ports"].items():
        vector = f"[{width - 1}:0] " if is_bus else ""
        if direction == "input":
            value = "1" if name in ("scan_en", "scan_mode") else "0"
            bench.append(f"  reg {vector}{name} = {{{width}{{1'b{value}}}}};")
        else:
            bench.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    bench.append(f"  {args.level} dut ({', '.join(connections)});")
    for number, pattern in enumerate(patterns):
        bits = "".join(str(bit) for bit in reversed(pattern))
        bench.append(f"  reg [{cycles - 1}:0] pattern_{number} = {cycles}'b{bits};")
        bench.append(f"  integer wrong_{number} = 0;")
    bench += ["  integer cycle;", "  integer errors = 0;"]
    for clock in clocks:
        bench.append(f"  always #{PERIOD_NS / 2:g} {clock} = ~{clock};")

    # Inputs change and outputs are sampled 2 ns into the low phase, when every lockup latch is open.
    bench += ["  initial begin", "    #2;", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for number, chain in enumerate(chains):
        parity = chain["length"] % 2
        bench += [f"      if (cycle >= {chain['length']} && scan_out[{number}] !== "
                  f"(pattern_{number}[cycle - {chain['length']}] ^ 1'b{parity}))",
                  f"        wrong_{number} = wrong_{number} + 1;",
                  f"      scan_in[{number}] = pattern_{number}[cycle];"]
    bench += [f"      #{PERIOD_NS};", "    end"]

    # After the last edge, flop k of a chain holds the bit shifted in k edges before, inverted unless k is odd.
    for number, chain in enumerate(chains):
        compared = cycles - chain["length"]
        bench += [f"    $display(\"scan flush: chain %0d, {chain['length']} flops, %0d of {compared} bits wrong\", "
                  f"{number}, wrong_{number});",
                  f"    errors = errors + wrong_{number};"]
        for position, flop in enumerate(chain["flops"]):
            if flop is None:
                continue
            expected = patterns[number][cycles - 1 - position] ^ ((position + 1) % 2)
            bench += [f"    if ({flop}.QN !== 1'b{expected}) begin",
                      f"      errors = errors + 1;",
                      f"      $display(\"scan flush: chain {number} flop {position} ({flop[4:].replace(chr(92), '').strip()}) "
                      f"holds %b\", {flop}.QN);",
                      "    end"]
    bench += ["    $display(\"scan flush: done, %0d errors\", errors);", "    $finish;", "  end", "endmodule"]
    (out / "flush_tb.v").write_text("\n".join(bench) + "\n")

    sources = [out / "flush_tb.v", netlist_path, out / "cells.v"]
    if uses_tiles:
        if args.tiles == "model":
            (out / "tile_model.v").write_text(tile_model(tile, tile_chains))
            sources.append(out / "tile_model.v")
        else:
            sources.append(tile["path"])

    # compile and run
    image = out / "flush.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(image)] + [str(path) for path in sources]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {args.timeout:g} s")
    output = result.stdout + result.stderr
    (out / "compile.log").write_text(output)
    unexpected = [line for line in output.splitlines() if line.strip() and not line.endswith(KIT_NOTICE)]
    if result.returncode != 0 or not image.is_file() or unexpected:
        first = unexpected[0] if unexpected else f"exit status {result.returncode}"
        fail(f"compile error, {first} (see {out / 'compile.log'})")
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {args.timeout:g} s")
    output = result.stdout + result.stderr
    (out / "sim.log").write_text(output)

    # verdict
    lines = output.splitlines()
    reports = [line for line in lines if line.startswith("scan flush: chain")]
    for line in reports:
        print(line)
    done = [line for line in lines if line.startswith("scan flush: done")]
    if result.returncode != 0 or len(done) != 1 or len(reports) < len(chains):
        fail(f"simulation ended without its summary (exit status {result.returncode}, see {out / 'sim.log'})")
    errors = int(done[0].split()[3])
    if errors:
        broken = sorted({int(re.match(r"scan flush: chain (\d+)", line).group(1)) for line in reports
                         if " flop " in line or " 0 of " not in line})
        fail(f"{errors} errors in chain {', '.join(str(number) for number in broken)} (see {out / 'sim.log'})")
    tiles = "" if not uses_tiles else \
        f", tiles as {'shift models from their chain list' if args.tiles == 'model' else 'their stitched netlist'}"
    lengths = [chain["length"] for chain in chains]
    print(f"scan flush: PASS, {args.level}, {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {cycles} shift cycles{tiles}")


if __name__ == "__main__":
    main()
