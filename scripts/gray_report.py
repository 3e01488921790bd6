# ==============================================================================
# gray_report.py       Gray-bus bits of both corners in one report
# ==============================================================================

import re
import sys
from pathlib import Path

DELAY_LIMIT = 6.0
SPREAD_LIMIT = 2.0
WIDTHS = {"time": 32, "word_wr": 9, "word_rd": 9, "record_wr": 6, "record_rd": 6}
LANES = 4
CORNERS = ("slow", "fast")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_bits(path):
    if not path.is_file():
        fail(f"missing {path}")
    bits = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("lane"):
        fail(f"{path}: no header")
    for line in lines[1:]:
        match = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$",
                         line)
        if not match:
            fail(f"{path}: unread line: {line}")
        lane, bus, bit, launch, delay, launch_at, capture_at, relative = match.groups()
        bits[(int(lane), bus, int(bit))] = (launch, float(delay), float(relative))
    return bits


folder = Path(sys.argv[1])
report = Path(sys.argv[2])

corners = {}
for corner in CORNERS:
    summary = folder / corner / "gray_spread.txt"
    if not summary.is_file():
        fail(f"missing {summary}: the analysis did not finish")
    corners[corner] = read_bits(folder / corner / "gray_bits.rpt")

expected = {(lane, bus, bit) for lane in range(LANES) for bus, width in WIDTHS.items() for bit in range(width)}
for corner, bits in corners.items():
    if set(bits) != expected:
        fail(f"{corner}: {len(bits)} bits reported, {len(expected)} expected")

lines = [
    "Gray buses to their first synchronizer stage, flat timing of the routed netlists",
    f"Limits: delay {DELAY_LIMIT} ns from the launching clock pin, spread {SPREAD_LIMIT} ns of the delays",
    "relative to the capture clock (launch arrival + delay - capture arrival).",
    "",
    "Buses",
    f"{'lane':<5} {'bus':<10} {'bits':>4} {'slow worst':>11} {'slow spread':>12} {'fast worst':>11} "
    f"{'fast spread':>12}  result",
]
failures = 0
for lane in range(LANES):
    for bus, width in WIDTHS.items():
        cells = []
        passed = True
        for corner in CORNERS:
            delays = [corners[corner][(lane, bus, bit)][1] for bit in range(width)]
            relative = [corners[corner][(lane, bus, bit)][2] for bit in range(width)]
            worst = max(delays)
            spread = max(relative) - min(relative)
            passed &= worst <= DELAY_LIMIT and spread <= SPREAD_LIMIT
            cells.append(f"{worst:>11.3f} {spread:>12.3f}")
        failures += not passed
        lines.append(f"{lane:<5} {bus:<10} {width:>4} {' '.join(cells)}  {'PASS' if passed else 'FAIL'}")

lines += [
    "",
    "Bits (ns)",
    f"{'lane':<5} {'bus':<10} {'bit':>3} {'slow delay':>11} {'slow rel':>9} {'fast delay':>11} {'fast rel':>9}  "
    "result  launching register",
]
for lane in range(LANES):
    for bus, width in WIDTHS.items():
        for bit in range(width):
            launch, slow_delay, slow_relative = corners["slow"][(lane, bus, bit)]
            _, fast_delay, fast_relative = corners["fast"][(lane, bus, bit)]
            verdict = "PASS" if max(slow_delay, fast_delay) <= DELAY_LIMIT else "FAIL"
            lines.append(f"{lane:<5} {bus:<10} {bit:>3} {slow_delay:>11.3f} {slow_relative:>9.3f} "
                         f"{fast_delay:>11.3f} {fast_relative:>9.3f}  {verdict:<6}  {launch}")

lines += ["", f"{len(expected)} bits at each corner, {failures} buses over a limit"]
report.write_text("\n".join(lines) + "\n")
print("\n".join(lines[:6 + LANES * len(WIDTHS)]))
print(lines[-1])
print(f"report: {report}")
