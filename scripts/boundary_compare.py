# ==============================================================================
# boundary_compare.py  Top port slack, timing model against flat
# ==============================================================================

import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}")
    rows = {}
    header = None
    for line in path.read_text().splitlines():
        if line.startswith("==="):
            header = line
            continue
        if line.startswith("interface"):
            continue
        match = re.match(r"^(.+?)\s+(input|output)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+|none)$", line)
        if not match:
            fail(f"{path}: unread line: {line}")
        name, direction, ports, setup, hold = match.groups()
        rows[name] = (direction, int(ports), float(setup), None if hold == "none" else float(hold))
    if header is None or not rows:
        fail(f"{path}: no table")
    return rows


folder = Path(sys.argv[1])
worst = {}
for corner in ("slow", "fast"):
    flat = read_table(folder / f"flat_{corner}" / "boundary.txt")
    model = read_table(folder / f"model_{corner}" / "boundary.txt")
    if flat.keys() != model.keys():
        fail(f"{corner}: flat and model tables list different interfaces")
    print(f"=== top boundary, func mode, {corner} corner: slack in ns, model minus flat ===")
    print(f"{'interface':<18} {'dir':<6} {'setup flat':>10} {'model':>8} {'diff':>7}"
          f" {'hold flat':>10} {'model':>8} {'diff':>7}")
    for name, (direction, ports, setup, hold) in flat.items():
        model_direction, model_ports, model_setup, model_hold = model[name]
        if (direction, ports) != (model_direction, model_ports):
            fail(f"{corner} {name}: ports differ between flat and model")
        setup_diff = model_setup - setup
        cells = [f"{name:<18} {direction:<6} {setup:>10.3f} {model_setup:>8.3f} {setup_diff:>+7.3f}"]
        worst[(corner, "setup")] = max(worst.get((corner, "setup"), 0.0), abs(setup_diff))
        if hold is None or model_hold is None:
            cells.append(f" {'none' if hold is None else f'{hold:.3f}':>10} "
                         f"{'none' if model_hold is None else f'{model_hold:.3f}':>8} {'':>7}")
        else:
            hold_diff = model_hold - hold
            worst[(corner, "hold")] = max(worst.get((corner, "hold"), 0.0), abs(hold_diff))
            cells.append(f" {hold:>10.3f} {model_hold:>8.3f} {hold_diff:>+7.3f}")
        print("".join(cells))
    print()

for (corner, check), value in sorted(worst.items()):
    print(f"largest {check} difference at the {corner} corner: {value:.3f} ns")
