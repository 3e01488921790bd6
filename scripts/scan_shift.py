#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py        Shift simulation of a level's scan chains
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
THREADS = 3


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if result.returncode:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


def config_value(level, name):
    text = (ROOT / "flow" / level / "config.mk").read_text().replace("\\\n", " ")
    match = re.search(rf"^export\s+{name}\s*=\s*(.+)$", text, re.M)
    if not match:
        fail(f"flow/{level}/config.mk sets no {name}")
    return match.group(1).strip()


def read_counts(path):
    counts = {}
    if not Path(path).is_file():
        fail(f"no chain counts in {path}")
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unreadable line in {path}: {line!r}")
        counts[int(fields[0])] = int(fields[2])
    return counts


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
parser.add_argument("--level", required=True, choices=["ior_lane", "ior_top"])
parser.add_argument("--db", required=True, help="database with stitched chains")
parser.add_argument("--out", required=True, help="build folder of this run")
parser.add_argument("--lane-out", help="build folder of the lane's run, for the top")
parser.add_argument("--damage", default="", help="openroad script that damages the netlist")
parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
args = parser.parse_args()

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
database = Path(args.db).resolve()
if not database.is_file():
    fail(f"no database {database}")
for name in ("FLOW_HOME", "PDK_ROOT"):
    if name not in os.environ:
        fail(f"{name} is not set")

# ------------------------------------------------------------------------------
# Netlist and chain counts
# ------------------------------------------------------------------------------

netlist = out / f"{args.level}.v"
counts_file = out / "chains.txt"
for stale in (netlist, counts_file):
    stale.unlink(missing_ok=True)

env = dict(os.environ)
env.update(ROOT=str(ROOT), SCAN_DB=str(database), SCAN_CHAINS=config_value(args.level, "SCAN_CHAINS"),
           SCAN_COUNTS=str(counts_file), SCAN_NETLIST=str(netlist),
           SCAN_DAMAGE=str(Path(args.damage).resolve()) if args.damage else "")
run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/scan_shift.tcl")],
    out / "netlist.log", env)
counts = read_counts(counts_file)

netlists = [netlist]
if args.level == "ior_top":
    if not args.lane_out:
        fail("the top needs --lane-out, the lane's run")
    lane_out = Path(args.lane_out).resolve()
    lane_counts = read_counts(lane_out / "chains.txt")
    if sorted(lane_counts) != [0, 1, 2]:
        fail(f"the lane has chains {sorted(lane_counts)}, not 0 1 2")
    if not (lane_out / "ior_lane.v").is_file():
        fail(f"no lane netlist in {lane_out}")
    netlists.append(lane_out / "ior_lane.v")
    for lane in range(4):
        for chain, flops in lane_counts.items():
            counts[3 * lane + chain] = flops
    chains = 14
else:
    chains = 3
if sorted(counts) != list(range(chains)):
    fail(f"chains {sorted(counts)} found, 0 to {chains - 1} expected")

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Run-time models from Liberty functions. The clock gates come from the
# project's own file, and SRAMs are empty shells, since shift never reads them.
models = out / "cells.v"
shells = out / "srams.v"
srams = sorted({name for path in netlists for name in re.findall(r"\b(RM_IHPSG13_\w+)\s", path.read_text())})
sram_libs = [f"{os.environ['PDK_ROOT']}/{SRAM_LIB_DIR}/{name}_typ_1p20V_25C.lib" for name in srams]
script = f"read_liberty -ignore_miss_func {os.environ['FLOW_HOME']}/{STDCELL_LIB}; "
script += "".join(f"read_liberty -lib {lib}; " for lib in sram_libs)
script += f"write_verilog -noattr {models}; write_verilog -noattr -blackboxes {shells}"
env = dict(os.environ, TMPDIR="/tmp")
run(["yosys", "-q", "-p", script], out / "models.log", env)

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

bench = ROOT / "tests/scan/scan_shift_tb.sv"
sources = [bench, ROOT / "tests/scan/scan_cells.v", models, shells] + netlists
defines = ["-DSCAN_TOP"] if args.level == "ior_top" else []
lengths = out / "lengths.hex"
lengths.write_text("".join(f"{counts[chain]:x}\n" for chain in range(chains)))
log = out / "shift.log"

# The Liberty models update their flops with nonblocking assignments, so a
# zero-delay clock tree does not race them in Icarus, as it does the kit's own
# Verilog models. Verilator is two-valued, so every flop starts from a random value, and a
# chain that loses the pattern cannot pass on a lucky start. Icarus starts
# every flop unknown, and an unknown bit at scan_out fails the compare.
if args.simulator == "verilator":
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "--Mdir", str(objects), "-o", "scan_shift_tb"] + defines + [str(path) for path in sources]
    run(command, out / "build.log")
    plusargs = [f"+lengths={lengths}", "+verilator+seed+7", "+verilator+rand+reset+2"]
    run([str(objects / "scan_shift_tb")] + plusargs, log)
else:
    image = out / "scan_shift_tb.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + defines
    run(command + [str(path) for path in sources], out / "build.log")
    if Path(out / "build.log").read_text().strip():
        print(Path(out / "build.log").read_text()[-3000:])
        fail(f"iverilog printed messages, see {out / 'build.log'}")
    run(["vvp", "-n", str(image), f"+lengths={lengths}"], log)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lines = log.read_text().splitlines()
passed = set()
for line in lines:
    match = re.match(r"chain (\d+) length (\d+) (PASS|FAIL)", line)
    if match and match.group(3) == "PASS" and int(match.group(2)) == counts[int(match.group(1))]:
        passed.add(int(match.group(1)))
print("\n".join(line for line in lines if line.startswith(("chain", "SCAN"))))
verdicts = [line for line in lines if line.startswith("SCAN ")]
if verdicts != [f"SCAN PASS {chains} chains"] or len(passed) != chains:
    fail(f"{args.level} in {args.simulator}: {chains - len(passed)} of {chains} chains do not shift as counted, see {log}")
print(f"scan_shift: PASS {args.level} in {args.simulator}, {chains} chains from {database}")
