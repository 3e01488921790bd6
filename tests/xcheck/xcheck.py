#!/usr/bin/env python3
# ==============================================================================
# xcheck.py            Four-state reset simulation of the RTL
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
STDCELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = "sg13g2_sram/verilog"
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
RUN_SECONDS = 600

# Messages that Icarus prints for constructs it handles conservatively. Any
# other line in the compile log fails the run.
BENIGN = [
    r"sorry: ifnone with an edge-sensitive path is not supported\.$",
    r"sorry: constant selects in always_\* processes are not fully supported",
    r"vvp\.tgt sorry: Case unique/unique0 qualities are ignored\.$",
]


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Unknown control outputs of ior_top after reset")
parser.add_argument("--out", required=True, help="build folder of this run")
parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
args = parser.parse_args()

out = Path(args.out).resolve()
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"

design = json.loads((ROOT / "designs/ior_top.json").read_text())
sources = [ROOT / name for name in design["files"]]

# ------------------------------------------------------------------------------
# RTL copy with the patch
# ------------------------------------------------------------------------------

if args.patch:
    copy = out / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(out),
                             "-i", str(Path(args.patch).resolve())], capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode:
        print(result.stderr.strip())
        fail(f"{args.patch} does not apply")
    sources = [copy / path.relative_to(ROOT / "rtl") for path in sources]

# ------------------------------------------------------------------------------
# Kit models
# ------------------------------------------------------------------------------

models = [kit / name for name in STDCELL_MODELS]
for macro in design["macros"]:
    if macro == "ior_lane":
        continue
    models.append(kit / SRAM_MODELS / f"{macro}.v")
    ports = re.match(r"RM_IHPSG13_(1P|2P)_", macro)
    if not ports:
        fail(f"no behavioural core known for macro {macro}")
    core = kit / SRAM_MODELS / SRAM_CORES[ports.group(1)]
    if core not in models:
        models.append(core)
for path in sources + models:
    if not path.is_file():
        fail(f"missing file {path}")

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

image = out / "xcheck.vvp"
compile_log = out / "compile.log"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(image),
           str(ROOT / "tests/xcheck/xcheck_tb.sv")] + [str(path) for path in sources + models]
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
compile_log.write_text(result.stdout)
unexpected = [line for line in result.stdout.splitlines()
              if line.strip() and not any(re.search(pattern, line) for pattern in BENIGN)]
if result.returncode or unexpected or not image.is_file():
    print("\n".join(unexpected[:40]))
    fail(f"iverilog exit code {result.returncode}, {len(unexpected)} unexpected messages, see {compile_log}")

run_log = out / "xcheck.log"
try:
    result = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=RUN_SECONDS, cwd=ROOT)
except subprocess.TimeoutExpired:
    fail(f"the run took over {RUN_SECONDS} s")
run_log.write_text(result.stdout)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lines = result.stdout.splitlines()
print("\n".join(line for line in lines if line.startswith(("xcheck", "XCHECK"))))
verdicts = [line for line in lines if line.startswith("XCHECK ")]
if result.returncode or verdicts != ["XCHECK PASS"]:
    fail(f"unknown outputs or an incomplete run, see {run_log}")
print("xcheck: PASS")
