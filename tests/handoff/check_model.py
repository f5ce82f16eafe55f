#!/usr/bin/env python3
"""The timing models against the flat routed database, one probe port per port class: setup
from the late model, read with read_liberty -max, and hold from the early one, read with -min."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

import verilog_ports

HERE = Path(__file__).resolve().parent
TOP = "kiensa_rde"

# A model error of 5 ps is half the hold uncertainty that the SDCs give every
# clock and about 0.5% of the core period. Above it the model would move a
# port's slack by a share that integration can no longer ignore.
BOUND_PS = 5.0

PROBES = [
    ("mac_input", "rx_data[0]", "in"),
    ("egress_input", "eg0_req_valid", "in"),
    ("egress_output", "eg0_rsp_data[0]", "out"),
    ("occupancy_output", "occ_words[0]", "out"),
    ("apb_input", "apb_paddr[0]", "in"),
    ("apb_output", "apb_prdata[0]", "out"),
]


def fail(text):
    print(f"FAIL model: {text}")
    sys.exit(1)


def write_wrapper(netlist, path):
    """A top module with the block's ports around one instance of the model."""
    try:
        ports = verilog_ports.declarations(netlist, TOP)
    except (OSError, ValueError) as error:
        fail(f"ports of {TOP} not read: {error}")
    lines = [f"module {TOP}_wrapper ({', '.join(name for _, name, _ in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, name, width in ports]
    lines.append(f"  {TOP} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def start(command, environment, log):
    stream = open(log, "w")
    try:
        return subprocess.Popen(command, env=environment, stdout=stream, stderr=subprocess.STDOUT), stream
    except OSError as error:
        fail(f"{command[0]} did not start: {error}")


def probes(log, view):
    """Setup and hold slack in ps of each probe, from one session's log."""
    found = {}
    lines = Path(log).read_text().splitlines()
    if f"DONE {view}" not in lines:
        fail(f"the {view} session did not finish; see {log}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "PROBE" and len(fields) == 5:
            try:
                found[fields[1]] = tuple(None if value == "none" else float(value) for value in fields[3:5])
            except ValueError:
                fail(f"{log}: slack not a number: {line!r}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="late timing model, read with read_liberty -max")
    parser.add_argument("--early", required=True, help="early timing model, read with read_liberty -min")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"], help="corner of the flat session")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog whose top module gives the ports")
    parser.add_argument("--out", required=True, help="scratch folder")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (arguments.lib, arguments.early, arguments.odb, arguments.spef, arguments.netlist):
        if not Path(path).is_file():
            fail(f"{path} not found")
    wrapper = out / "wrapper.v"
    write_wrapper(arguments.netlist, wrapper)

    # FLAT AND MODEL SESSIONS, SIDE BY SIDE
    probe_words = " ".join(f"{name} {{{port}}} {direction}" for name, port, direction in PROBES)
    common = dict(os.environ, RETIME_CORNER=arguments.corner, RETIME_PROBES=probe_words)
    flat = start(["openroad", "-no_splash", "-exit", "-threads", "2", str(HERE / "retime.tcl")],
                 dict(common, RETIME_ODB=str(Path(arguments.odb).resolve()),
                      RETIME_SPEF=str(Path(arguments.spef).resolve())),
                 out / "flat.log")
    model = start(["sta", "-no_splash", "-exit", str(HERE / "retime.tcl")],
                  dict(common, RETIME_LIB=str(Path(arguments.lib).resolve()),
                       RETIME_LIB_EARLY=str(Path(arguments.early).resolve()), RETIME_WRAPPER=str(wrapper)),
                  out / "model.log")
    for process, stream in (flat, model):
        try:
            process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{process.args[0]} timed out")
        stream.close()
    flat_slack = probes(out / "flat.log", "flat database")
    model_slack = probes(out / "model.log", "model")

    # COMPARISON
    rows = []
    problems = []
    for name, port, _ in PROBES:
        for index, check in enumerate(("setup", "hold")):
            reference = flat_slack.get(name, (None, None))[index]
            modelled = model_slack.get(name, (None, None))[index]
            if reference is None or modelled is None:
                problems.append(f"{name} {port} {check}: no path in the "
                                f"{'flat database' if reference is None else 'model'}")
                continue
            difference = modelled - reference
            rows.append(f"{name:17} {port:16} {check:5} flat {reference:9.2f} model {modelled:9.2f} "
                        f"difference {difference:+7.2f} ps")
            if abs(difference) > BOUND_PS:
                problems.append(f"{name} {port} {check} differs by {difference:+.2f} ps")

    print(f"model {arguments.lib} (setup) and {arguments.early} (hold) against {arguments.odb}, "
          f"{arguments.corner} corner, bound {BOUND_PS:g} ps")
    for line in (out / "flat.log").read_text().splitlines():
        if line.startswith("FORWARD\t"):
            late, early = line.split("\t")[1:3]
            print(f"  flat database: clk_core_out {late} ps late, {early} ps early after the PLL output, "
                  "with the port load")
    for row in rows:
        print(f"  {row}")
    if problems:
        fail("; ".join(problems))
    print(f"PASS model: {len(rows)} slacks within {BOUND_PS:g} ps of the flat database")


if __name__ == "__main__":
    main()
