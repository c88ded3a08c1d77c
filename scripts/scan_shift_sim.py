#!/usr/bin/env python3
"""Scan shift simulation of the stitched nma_tile or nma_top netlist against its chain lists."""

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TILE_CHAINS = 12
TOP_CHAINS = 60
# scan_in bits 0 to 47 of the top, twelve a tile in this order
TILE_INSTANCES = ("u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne")
MAX_CHAIN_LENGTH = 1000
EXTRA_BITS = 64
FLAVOURS = ("LVT", "RVT", "SLVT")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")


def fail(message):
    print(f"scan_shift_sim: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran out of its {timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def chain_clock(chain):
    """The last chain of each group of twelve runs on ring_clk, the others on core_clk."""
    return "ring_clk" if chain % TILE_CHAINS == TILE_CHAINS - 1 else "core_clk"


def read_chains(path, chains):
    """Chain lengths and clocks from the list, whose positions must run 0, 1, 2 ... a chain."""
    if not path.is_file():
        fail(f"no chain list {path}")
    lengths = {}
    clocks = {}
    names = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot parse '{text}'")
        chain = int(fields[0])
        position = int(fields[1])
        if chain not in chains:
            fail(f"{path}:{number}: chain {chain} does not belong in this list")
        if position != lengths.get(chain, 0):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        if clocks.setdefault(chain, fields[2]) != fields[2]:
            fail(f"{path}:{number}: chain {chain} mixes {clocks[chain]} and {fields[2]}")
        lengths[chain] = position + 1
        names.setdefault(chain, []).append(fields[3].replace("\\", ""))

    for chain in chains:
        if chain not in lengths:
            fail(f"{path}: chain {chain} is missing")
        if clocks[chain] != chain_clock(chain):
            fail(f"{path}: chain {chain} is on {clocks[chain]}, not {chain_clock(chain)}")
        if lengths[chain] > MAX_CHAIN_LENGTH:
            fail(f"{path}: chain {chain} has {lengths[chain]} flops, over {MAX_CHAIN_LENGTH}")
    return lengths, clocks, names


def trace_chains(netlist, names):
    """Problems found by following each chain from scan_in to scan_out through the netlist.

    Buffers on the way in, between flops and on the way out are passed through.
    """
    text = netlist.read_text()
    loads = {}
    outputs = {}
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        instance = match.group(1).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(2)))
        if "SI" not in pins or "QN" not in pins:
            fail(f"{netlist}: cannot parse the pins of {instance}")
        loads.setdefault(pins["SI"].lstrip("\\"), []).append(instance)
        outputs[instance] = pins["QN"].lstrip("\\")
    # Hold repair at the top uses the kit's hold buffers (HB1xp67 to HB4xp67),
    # which carry a value as a BUF does.
    buffers = {}
    for match in re.finditer(r"^\s*(?:BUF|HB)\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(2)))
        if "A" in pins and "Y" in pins:
            buffers.setdefault(pins["A"].lstrip("\\"), []).append(pins["Y"].lstrip("\\"))
    aliases = {}
    for port, net in re.findall(r"^\s*assign (scan_out\[\d+\]) = (\\\S+|[^;\s]+)\s*;", text, re.M):
        aliases.setdefault(net.lstrip("\\"), []).append(port)

    def reaches(net, port):
        nets = [net]
        for _ in range(32):
            if any(net == port or port in aliases.get(net, []) for net in nets):
                return True
            nets = [output for net in nets for output in buffers.get(net, [])]
        return False

    # Scan inputs fed from a net directly or through buffers that placement
    # or repair put on it (a flop's output may also drive logic, and a long
    # hop between flops gets wire buffers).
    def scan_loads(net):
        found = []
        nets = [net]
        for _ in range(32):
            found += [load for net in nets for load in loads.get(net, [])]
            nets = [output for net in nets for output in buffers.get(net, [])]
            if not nets:
                break
        return found

    problems = []
    for chain in sorted(names):
        net = f"scan_in[{chain}]"
        for position, name in enumerate(names[chain]):
            found = scan_loads(net)
            if found != [name]:
                problems.append(f"chain {chain} position {position}: {net} feeds {found or 'no scan input'}, "
                                f"not {name}")
                break
            net = outputs[name]
        else:
            port = f"scan_out[{chain}]"
            if not reaches(net, port):
                problems.append(f"chain {chain}: {port} is not driven by the last flop {names[chain][-1]}")
    return problems


def liberty_files(lib_dir, platform_dir):
    files = []
    for flavour in FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib"))
            if len(found) != 1:
                fail(f"expected one {group} {flavour} SS Liberty in {lib_dir}, found {len(found)}")
            files += found
        sequential = platform_dir / f"lib/NLDM/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib"
        if not sequential.is_file():
            fail(f"no Liberty {sequential}")
        files.append(sequential)
    return files


def write_netlist(odb, edit, out, design):
    """The stitched database as Verilog, with an optional odb edit ahead of it."""
    script = out / f"write_netlist_{design}.tcl"
    netlist = out / f"{design}_scan.v"
    lines = [f"read_db {odb}"]
    if edit:
        lines.append(f"source {edit}")
    # Tap, filler and decap cells have no logic and no model.
    lines += [
        "set physical {}",
        "foreach library [[ord::get_db] getLibs] {",
        "  foreach master [$library getMasters] {",
        "    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]",
        "        || [string match DECAP* [$master getName]]} {",
        "      lappend physical [$master getName]",
        "    }",
        "  }",
        "}",
        f"write_verilog -remove_cells $physical {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / f"write_netlist_{design}.log", 600)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"openroad wrote no netlist {netlist}")
    return netlist


def write_cell_models(netlists, libraries, out):
    """Cell models from the Liberty functions, and the clock gate from its own model."""
    masters = set()
    for netlist in netlists:
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist.read_text(), re.M))
    if not masters:
        fail(f"no kit cells found in {', '.join(str(path) for path in netlists)}")

    models = out / "cells.v"
    script = out / "cells.ys"
    script.write_text(
        "read_liberty -ignore_miss_func " + " ".join(str(path) for path in libraries) + "\n"
        + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 600)
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))

    # Liberty gives the clock gate no function, so its behavioural model
    # serves every flavour under that flavour's name.
    clock_gate = (ROOT / "tests/models/ICGx1_ASAP7_75t_R.v").read_text()
    gate_models = out / "clock_gates.v"
    texts = []
    for master in sorted(masters):
        if master.startswith("ICGx1_"):
            texts.append(clock_gate.replace("ICGx1_ASAP7_75t_R", master))
            defined.add(master)
    gate_models.write_text("\n".join(texts))

    # A netlist written by another flow may keep the tap, filler and decap
    # cells, which have no pins to model.
    physical = sorted(master for master in masters - defined if re.match(r"(TAPCELL|FILLER|DECAP)", master))
    physical_models = out / "physical_cells.v"
    physical_models.write_text("".join(f"module {master};\nendmodule\n" for master in physical))
    defined |= set(physical)

    missing = sorted(masters - defined)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [models, gate_models, physical_models]


def build_and_run(simulator, sources, out, threads, cycles, defines):
    pattern = out / "pattern.mem"
    trace = out / "trace.txt"
    plusargs = [f"+pattern={pattern}", f"+trace={trace}", f"+cycles={cycles}"]
    if trace.exists():
        trace.unlink()

    if simulator == "verilator":
        build = out / "verilator"
        command = ["verilator", "--binary", "--timing", "-j", str(threads),
                   "--top-module", "scan_shift_sim_tb", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-CFLAGS", "-O1", "--Mdir", str(build), "-o", "scan_shift_sim"]
        command += [f"-D{define}" for define in defines]
        run(command + [str(path) for path in sources], out / "build.log", 1800)
        executable = build / "scan_shift_sim"
        start = time.monotonic()
        run([str(executable)] + plusargs, out / "run.log", 1800)
    else:
        image = out / "scan_shift_sim.vvp"
        command = ["iverilog", "-g2012", "-s", "scan_shift_sim_tb", "-o", str(image)]
        command += [f"-D{define}" for define in defines]
        run(command + [str(path) for path in sources], out / "build.log", 1800)
        start = time.monotonic()
        run(["vvp", "-n", str(image)] + plusargs, out / "run.log", 3600)
    if not trace.is_file():
        fail(f"the simulation wrote no trace {trace}")
    return trace, time.monotonic() - start


def read_trace(trace, cycles, width):
    outputs = []
    for number, line in enumerate(trace.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+) ([01xzXZ]{%d})" % width, line.strip())
        if not match or int(match.group(1)) != number:
            fail(f"{trace}:{number}: cannot parse '{line}'")
        outputs.append(match.group(2)[::-1])
    if len(outputs) != cycles:
        fail(f"{trace}: {len(outputs)} cycles for {cycles}")
    return outputs


def measured_length(stream, bits, longest):
    """The delay and inversion at which the output repeats the whole pattern, if any."""
    for delay in range(longest + EXTRA_BITS):
        for inverted in (0, 1):
            if all(stream[index + delay] == str(bits[index] ^ inverted)
                   for index in range(len(stream) - delay)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--odb", type=pathlib.Path, default=ROOT / "build/tile/scan/5_scan.odb")
    parser.add_argument("--chains", type=pathlib.Path, default=ROOT / "build/tile/scan/chains.txt")
    parser.add_argument("--tile-netlist", type=pathlib.Path,
                        help="top only: the stitched tile as .odb or Verilog")
    parser.add_argument("--tile-chains", type=pathlib.Path, help="top only: the tile's chain list")
    parser.add_argument("--lib-dir", type=pathlib.Path, default=ROOT / "build/lib")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/tile/scan/sim")
    parser.add_argument("--edit", type=pathlib.Path, help="odb script applied before the netlist is written")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    top = arguments.level == "top"

    tools = ["openroad", "yosys"] + (["verilator"] if arguments.simulator == "verilator" else ["iverilog", "vvp"])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    platform_dir = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    sources = [ROOT / "scripts/scan_shift_sim_tb.sv", ROOT / "macros/fakeregfile_128x64.v",
               ROOT / "tests/models/ICGx1_ASAP7_75t_R.v"]
    inputs = [arguments.odb] + sources + ([arguments.edit] if arguments.edit else [])
    if top:
        if arguments.tile_netlist is None or arguments.tile_chains is None:
            fail("the top needs --tile-netlist and --tile-chains")
        inputs += [arguments.tile_netlist, arguments.tile_chains]
    for path in inputs:
        if not path.is_file():
            fail(f"no file {path}")
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    result_file = out / "result.txt"
    if result_file.exists():
        result_file.unlink()

    # chain lists
    # At the top the spine's list gives chains 48 to 59, and each tile copy
    # repeats the tile's list on its own twelve bits.
    if top:
        chain_count = TOP_CHAINS
        spine = range(len(TILE_INSTANCES) * TILE_CHAINS, TOP_CHAINS)
        lengths, clocks, names = read_chains(arguments.chains, spine)
        tile_lengths, tile_clocks, tile_names = read_chains(arguments.tile_chains, range(TILE_CHAINS))
        for index in range(len(TILE_INSTANCES)):
            for chain in range(TILE_CHAINS):
                lengths[index * TILE_CHAINS + chain] = tile_lengths[chain]
                clocks[index * TILE_CHAINS + chain] = tile_clocks[chain]
    else:
        chain_count = TILE_CHAINS
        lengths, clocks, names = read_chains(arguments.chains, range(TILE_CHAINS))
    longest = max(lengths.values())
    pattern_bits = longest + EXTRA_BITS
    cycles = pattern_bits + longest

    # stimulus
    # Each chain gets its own random bits, so a chain of the wrong length or
    # polarity, or two chains swapped, cannot repeat the pattern by chance.
    generator = random.Random(arguments.seed)
    bits = [[generator.randint(0, 1) for _ in range(cycles + 1)] for _ in range(chain_count)]
    with open(out / "pattern.mem", "w") as pattern:
        for cycle in range(cycles + 1):
            pattern.write("".join(str(bits[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

    # netlists
    edit = arguments.edit.resolve() if arguments.edit else None
    design = "nma_top" if top else "nma_tile"
    netlist = write_netlist(arguments.odb.resolve(), edit, out, design)
    netlists = [netlist]
    problems = trace_chains(netlist, names)
    if top:
        tile_netlist = arguments.tile_netlist.resolve()
        if tile_netlist.suffix == ".odb":
            tile_netlist = write_netlist(tile_netlist, None, out, "nma_tile")
        netlists.append(tile_netlist)
        problems += [f"nma_tile {problem}" for problem in trace_chains(tile_netlist, tile_names)]
    for problem in problems:
        print(f"scan_shift_sim: {problem}")

    # simulation
    models = write_cell_models(netlists, liberty_files(arguments.lib_dir.resolve(), platform_dir), out)
    sources = [ROOT / "scripts/scan_shift_sim_tb.sv"] + netlists + [ROOT / "macros/fakeregfile_128x64.v"] + models
    defines = ["SCAN_TOP"] if top else []
    trace, run_time = build_and_run(arguments.simulator, sources, out, arguments.threads, cycles, defines)
    outputs = read_trace(trace, cycles, chain_count)

    # check
    # After posedge k the output of a chain of L flops shows input bit k - L,
    # inverted when L is odd, because every SDFH drives its QN onwards.
    rows = []
    misses = 0
    for chain in range(chain_count):
        length = lengths[chain]
        inverted = length % 2
        stream = [outputs[cycle - 1][chain] for cycle in range(1, cycles + 1)]
        observed = stream[length - 1:length - 1 + pattern_bits]
        expected = [str(bit ^ inverted) for bit in bits[chain][:pattern_bits]]
        wrong = sum(1 for seen, wanted in zip(observed, expected) if seen != wanted)
        if wrong == 0 and len(observed) == pattern_bits:
            verdict = "pass"
            seen_length = str(length)
        else:
            misses += 1
            found = measured_length(stream, bits[chain], longest)
            if found is None:
                seen_length = "none"
            else:
                seen_length = f"{found[0] + 1}{' inverted' if found[1] != (found[0] + 1) % 2 else ''}"
            verdict = f"FAIL ({wrong} of {pattern_bits} bits wrong)"
        row = f"{chain:5d}  {clocks[chain]:8s}  {length:6d}  {seen_length:>14s}  {verdict}"
        if top:
            part = TILE_INSTANCES[chain // TILE_CHAINS] if chain < len(TILE_INSTANCES) * TILE_CHAINS else "spine"
            row = f"{row[:5]}  {part:9s}{row[5:]}"
        rows.append(row)

    report = [f"scan shift of {arguments.odb.name}: {cycles} cycles, {pattern_bits} pattern bits a chain, "
              f"{arguments.simulator} run {run_time:.1f} s",
              "chain  part       clock     listed  seen at length  result" if top
              else "chain  clock     listed  seen at length  result"] + rows
    report += [f"netlist: {problem}" for problem in problems]
    if misses == 0 and not problems:
        report.append("scan_shift_sim: PASS")
    else:
        report.append(f"scan_shift_sim: FAIL: {misses} of {chain_count} chains miss in the shift, "
                      f"{len(problems)} differ from the chain list in the netlist")
    result_file.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if misses == 0 and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
