#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--seq", required=True, help="the kit's sequential libraries as the views were timed with")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
args = parser.parse_args()
folder = Path(args.folder)

# a wrapper with the top's LEF pins as its ports, buses by their bits
buses = {}
lef = (folder / "rdu_top" / "rdu_top.lef").read_text()
for name, direction, use in re.findall(r"^  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;", lef, re.M):
    if use in ("POWER", "GROUND"):
        continue
    bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
    buses.setdefault(base, [direction.lower(), set()])[1].add(bit)
if not buses:
    sys.exit("model compare: no pins in the top's LEF")
lines = [f"module rdu_wrapper ({', '.join(sorted(buses))});"]
for base, (direction, bits) in sorted(buses.items()):
    width = "" if bits == {None} else f" [{max(bits)}:{min(bits)}]"
    lines.append(f"  {direction}{width} {base};")
lines.append(f"  rdu_top u_engine ({', '.join(f'.{base}({base})' for base in sorted(buses))});")
lines.append("endmodule")
work = tempfile.TemporaryDirectory(prefix="handoff_compare_")
wrapper = Path(work.name) / "rdu_wrapper.v"
wrapper.write_text("\n".join(lines) + "\n")


def session(corner, kind):
    env = dict(os.environ, COMPARE_FOLDER=str(folder), COMPARE_SEQ_DIR=args.seq, COMPARE_CORNER=corner,
               COMPARE_KIND=kind, COMPARE_WRAPPER=str(wrapper))
    done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/handoff_model_compare.tcl"],
                          env=env, capture_output=True, text=True, timeout=1800)
    found = {tuple(line.split()[1:4]): line.split()[4]
             for line in done.stdout.splitlines() if line.startswith("compare: ")}
    if done.returncode != 0 or not found:
        sys.exit(f"model compare: the {kind} session at {corner} failed: {(done.stdout + done.stderr)[-400:]}")
    return found


runs = [(corner, kind) for corner in args.corners for kind in ("model", "netlist")]
with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
    slacks = dict(zip(runs, pool.map(lambda run: session(*run), runs)))

print(f"{'corner':6} {'ports':4} {'check':5} {'model - netlist (ps)':>22}  worst group")
for corner in args.corners:
    model, netlist = slacks[(corner, "model")], slacks[(corner, "netlist")]
    for direction in ("in", "out"):
        for side, check in (("max", "setup"), ("min", "hold")):
            differences = {key[1]: float(model[key]) - float(netlist[key]) for key in model
                           if key[0] == direction and key[2] == side and "none" not in (model[key], netlist.get(key, "none"))}
            low, high = min(differences.values()), max(differences.values())
            print(f"{corner:6} {direction:4} {check:5} {low:+10.1f} to {high:+6.1f}  {max(differences, key=differences.get)}")
