#!/usr/bin/env python3
"""Shift and capture through every scan chain of a stitched kiensa_rde netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
MACRO_MODELS = [ROOT / "views" / "fakeram7_64x256.sv", ROOT / "views" / "fakeregfile_64x64.sv"]
CHAIN_COUNT = 16
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        for line in listing:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append(row)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, rows in chains.items():
        if [int(row["position"]) for row in rows] != list(range(len(rows))):
            sys.exit(f"{path}: chain {index} positions are not 0 to {len(rows) - 1}")
    return [[dict(row, instance=plain(row["instance"])) for row in chains[index]]
            for index in range(CHAIN_COUNT)]


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        instances[plain(name)] = (cell, match.span(3), pins)
    return instances


def break_chain(text, chains, index):
    """Skip one flop: its successor's SI moves to the net on its own SI."""
    chain = chains[index]
    if len(chain) < 3:
        sys.exit(f"chain {index} is too short to break")
    position = len(chain) // 2
    instances = read_instances(text)
    skipped = instances[chain[position - 1]["instance"]]
    victim = instances[chain[position]["instance"]]
    before = re.search(r"\.SI\(([^()]*)\)", skipped[2]).group(1)
    start, end = victim[1]
    pins = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({before})", victim[2], count=1)
    print(f"broken: chain {index} position {position} ({chain[position]['instance']}) "
          f"now takes SI from {before.strip()}")
    return text[:start] + pins + text[end:]


def write_models(netlist_text, out):
    used = {}
    for cell, _, pins in read_instances(netlist_text).values():
        used.setdefault(cell, set()).add(bool(pins.strip()))

    own = []
    for cell in sorted(used):
        if cell.startswith("ICG"):
            own.append(f"""module {cell} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
""")
        elif cell.startswith("SDFH"):
            own.append(f"""module {cell} (input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK) begin
    if (!SE)
      $display("CAPTURE %m %b", D);
    QN <= ~(SE ? SI : D);
  end
endmodule
""")
        elif cell == "kiensa_pll":
            # Test mode bypasses the PLL, so its stand-in stays quiet.
            own.append("""module kiensa_pll (input ref_clk, input [6:0] fb_div, input [3:0] ref_div,
                  input en, output clk_out, output lock);
  assign clk_out = 1'b0;
  assign lock = 1'b0;
endmodule
""")
        elif used[cell] == {False} and not cell.startswith(("fakeram", "fakeregfile")):
            own.append(f"module {cell} ();\nendmodule\n")

    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME must point at OpenROAD-flow-scripts/flow")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    liberty = sorted(kit.glob("asap7sc7p5t_*_*VT_TT_nldm_*.lib*"))
    if not liberty:
        sys.exit(f"no kit Liberty under {kit}")
    derived = out / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}\n" for path in liberty)
    script += f"write_verilog -noattr {derived}\n"
    (out / "liberty_cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(out / "liberty_cells.ys")], out / "yosys.log")

    modeled = {re.match(r"module (\w+)", text).group(1) for text in own}
    modeled |= {path.stem for path in MACRO_MODELS}
    kept = []
    for text in re.findall(r"^module .*?^endmodule\n", derived.read_text(), re.M | re.S):
        name = re.match(r"module (\w+)", text).group(1)
        if name in used and name not in modeled:
            kept.append(text)
            modeled.add(name)
    missing = sorted(set(used) - modeled)
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")
    models = out / "cells.v"
    models.write_text("`timescale 1ns/1ps\n" + "".join(own) + "".join(kept))
    return models


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"{command[0]} failed, see {log}")


def stimulus_lines(lengths, seed):
    """Flush, then three captures of one loaded state: rst_n high, low, high."""
    random_bits = random.Random(seed)
    longest = max(lengths)
    lines = [(1, 1, random_bits.getrandbits(16)) for _ in range(longest + 64)]
    flush_end = len(lines)
    load = [random_bits.getrandbits(16) for _ in range(longest + 2)]
    captures = []
    for reset_n in (1, 0, 1):
        lines += [(1, 1, bits) for bits in load]
        captures.append((len(lines), reset_n))
        lines.append((0, reset_n, random_bits.getrandbits(16)))
    lines += [(1, 1, random_bits.getrandbits(16)) for _ in range(longest + 2)]
    return lines, flush_end, captures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched netlist (Verilog)")
    source.add_argument("--odb", help="stitched database, written out as Verilog first")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv written by the stitch")
    parser.add_argument("--out", required=True, help="scratch folder")
    parser.add_argument("--break-chain", type=int, help="reconnect one SI of this chain first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    chains = read_chains(arguments.chains)
    lengths = [len(chain) for chain in chains]

    if arguments.odb:
        written = out / "written.v"
        script = out / "write_verilog.tcl"
        script.write_text(f"read_db {Path(arguments.odb).resolve()}\nwrite_verilog {written}\n")
        run(["openroad", "-no_splash", "-exit", str(script)], out / "openroad.log")
        arguments.netlist = written
    text = Path(arguments.netlist).read_text()
    if arguments.break_chain is not None:
        text = break_chain(text, chains, arguments.break_chain)
    netlist = out / "netlist.v"
    netlist.write_text(text)
    models = write_models(text, out)

    # Every scan flop of the netlist must sit on exactly one listed chain.
    scan_flops = {name for name, (cell, _, _) in read_instances(text).items() if cell.startswith("SDFH")}
    listed = [flop["instance"] for chain in chains for flop in chain]
    unlisted = scan_flops - set(listed)
    missing = set(listed) - scan_flops
    coverage_errors = len(unlisted) + len(missing) + len(listed) - len(set(listed))
    if coverage_errors:
        print(f"FAIL: {len(unlisted)} scan flops on no chain, {len(missing)} listed flops "
              f"not in the netlist, {len(listed) - len(set(listed))} listed twice")

    # SIMULATION
    lines, flush_end, captures = stimulus_lines(lengths, arguments.seed)
    stimulus = out / "stimulus.txt"
    stimulus.write_text("".join(f"{shift} {reset_n} {bits:04x}\n" for shift, reset_n, bits in lines))
    response = out / "response.txt"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--top-module", "tb_scan",
         "--build-jobs", str(arguments.jobs), "--Mdir", str(out / "obj"), "-o", "tb_scan",
         str(HERE / "tb_scan.sv"), str(models), *map(str, MACRO_MODELS), str(netlist)],
        out / "verilator.log")
    simulation = out / "simulation.log"
    run([str(out / "obj" / "tb_scan"), f"+stimulus={stimulus}", f"+response={response}"], simulation)

    samples = []
    for line in response.read_text().splitlines():
        value = line.split()[1]
        samples.append(int(value, 16) if re.fullmatch(r"[0-9a-fA-F]{4}", value) else None)
    scan_in = [bits for _, _, bits in lines]

    captured = [{} for _ in captures]
    capture = -1
    for line in simulation.read_text().splitlines():
        if line.startswith("CAPTURE_CYCLE"):
            capture += 1
        elif line.startswith("CAPTURE "):
            _, path, value = line.split()
            captured[capture][path.split(".", 2)[2]] = int(value)

    # SHIFT: scan_out after edge t - 1 is scan_in at t - L, inverted when L is odd
    failures = coverage_errors
    print("chain  length  polarity  shift errors  capture errors")
    for index, chain in enumerate(chains):
        length = lengths[index]
        odd = length & 1
        shift_errors = 0
        for cycle in range(length, flush_end + 1):
            bit = samples[cycle]
            if bit is None or (bit >> index & 1) != (scan_in[cycle - length] >> index & 1) ^ odd:
                shift_errors += 1

        # CAPTURE: each flop either loads ~D at the edge or keeps its loaded state
        capture_errors = 0
        for number, (edge, _) in enumerate(captures):
            for position, flop in enumerate(chain):
                loaded = (scan_in[edge - 1 - position] >> index & 1) ^ ((position + 1) & 1)
                data = captured[number].get(flop["instance"])
                expected = loaded if data is None else 1 - data
                shifts = length - 1 - position
                bit = samples[edge + 1 + shifts]
                if bit is None or (bit >> index & 1) ^ (shifts & 1) != expected:
                    capture_errors += 1
        failures += shift_errors + capture_errors
        print(f"{index:5d}  {length:6d}  {'inverted' if odd else 'true':>8s}  "
              f"{shift_errors:12d}  {capture_errors:14d}")

    # RESET IN TEST MODE
    # With one loaded state, rst_n alone separates the first and second
    # captures. Flops that differ there but agree between the first and third
    # are held by the reset only when rst_n is low.
    core = {flop["instance"] for chain in chains for flop in chain if flop["domain"] == "core"}
    first, reset, third = captured
    loaded_core = [name for name in core if name in first and name in third and name in reset]
    steady = [name for name in loaded_core if first[name] == third[name]]
    released = [name for name in steady if first[name] != reset[name]]
    print(f"core flops: {len(core)}, clocked at every capture {len(loaded_core)}, "
          f"steady {len(steady)}, following rst_n {len(released)}")
    if not released:
        print("FAIL: no core flop changes with rst_n in test mode")
        failures += 1

    total = sum(lengths)
    if failures:
        print(f"FAIL: {failures} errors over {total} scan flops in {CHAIN_COUNT} chains")
        return 1
    print(f"PASS: {total} scan flops in {CHAIN_COUNT} chains shift and capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
