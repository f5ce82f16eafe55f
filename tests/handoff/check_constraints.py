#!/usr/bin/env python3
"""Netlist, SPEF and one mode's SDC load in OpenSTA without a warning or an unannotated driver."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PHASES = ["liberty", "netlist", "parasitics", "constraints", "annotation", "done"]
KEEP = 20


def fail(name, text):
    print(f"FAIL constraints/{name}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    name = Path(arguments.sdc).stem
    for path in (arguments.netlist, arguments.spef, arguments.sdc):
        if not Path(path).is_file():
            fail(name, f"{path} not found")

    environment = dict(os.environ, CHECK_NETLIST=arguments.netlist, CHECK_SPEF=arguments.spef, CHECK_SDC=arguments.sdc)
    command = ["sta", "-no_splash", "-exit", str(HERE / "load_constraints.tcl")]

    # WARNINGS BY PHASE
    # OpenSTA prints every warning; the log keeps the first few of each kind.
    phase = None
    seen = []
    found = {phase: {} for phase in PHASES}
    kept = []
    last = "no output"
    try:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            line = line.rstrip("\n")
            last = line or last
            match = re.match(r"^PHASE (\w+)$", line)
            if match:
                phase = match[1]
                seen.append(phase)
            elif phase and re.search(r"\b(Warning|WARNING|Error|ERROR)\b", line):
                kind = re.sub(r"^.*?((?:Warning|Error|STA-)\s*-?\d+).*$", r"\1", line)
                found[phase][kind] = found[phase].get(kind, 0) + 1
                if found[phase][kind] > KEEP:
                    continue
            kept.append(line)
        process.wait(timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(name, f"sta did not run: {error}")
    output = "\n".join(kept)
    Path(arguments.log).write_text(output + "\n")
    if seen != PHASES or process.returncode:
        fail(name, f"sta stopped after phase {seen[-1] if seen else 'none'} (exit {process.returncode}): "
                   f"{last}; see {arguments.log}")

    unannotated = re.search(r"Found (\d+) unannotated drivers", output)
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    loaded = re.search(r"unannotated drivers listed (\d+), with loads (\d+)", output)
    if not unannotated or not partial or not loaded:
        fail(name, f"no annotation report; see {arguments.log}")
    if loaded[1] != unannotated[1]:
        fail(name, f"{unannotated[1]} unannotated drivers reported, {loaded[1]} listed; see {arguments.log}")

    problems = []
    counts = []
    for phase in ("netlist", "parasitics", "constraints"):
        total = sum(found[phase].values())
        counts.append(f"{phase} {total}")
        if total:
            first = next(line for line in kept if any(kind in line for kind in found[phase]))
            problems.append(f"{total} warnings reading the {phase} "
                            f"({', '.join(f'{kind} x{count}' for kind, count in found[phase].items())}), first: {first}")
    if int(loaded[2]) or int(partial[1]):
        problems.append(f"{loaded[2]} loaded drivers without and {partial[1]} with partial parasitics")

    summary = (f"{Path(arguments.netlist).name}, {Path(arguments.spef).name}, {Path(arguments.sdc).name}: "
               f"warnings {', '.join(counts)}")
    if problems:
        fail(name, summary + "; " + "; ".join(problems) + f"; see {arguments.log}")
    print(f"PASS constraints/{name}: {summary} load without a warning, every loaded driver annotated "
          f"({unannotated[1]} drivers of nets without a load have none)")


if __name__ == "__main__":
    main()
