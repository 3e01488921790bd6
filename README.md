# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed top with its four partitions, run top_freeze](runs/top_freeze_ior_top.png)

![Routed partition, run lane_freeze](runs/lane_freeze_ior_lane.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The RTL is frozen at commit 90ac3b1. Its last changes gate the receive stages
and hold unchanging registers for idle power (review item I1), and keep the
register bridge's answer out of its domain's reset (review item I5). Both
levels were built again from it to GDS (runs lane_freeze and top_freeze). The
partition's whole `signoff run` ends in SIGNOFF OPEN, 27 checks passing, with
one item open under its pending row: two port registers of its core tree sit
0.530 ns from the mean arrival against 0.5. The top's whole run on it passes
29 checks, DRC and LVS included. Its levels check is open because the
partition's run is, and its record check failed only on two figures recorded
from run top_scangate: power on the workload fell from 71.46 to 56.69 mW and
cell area from 386,880 to 378,960 um2. A run of power, placement and routing
with `--record` then wrote the new figures to `runs/signoff.csv`, and the
whole run was not repeated after it. The partition measures 980.16 um by
1,020.60 um (1.00 mm2, 51.2% placed), and the die that four of them in a row
give is 4,140.96 um by 2,071.44 um (2:1, 8.58 mm2), with channels of 39.84 to
40.32 um.

The project's flat checks pass flat timing in both modes at both corners, the
Gray-bus spread, scan shift through all 14 chains and the four-state reset
simulation. Two targets are missed. The core tree spans 1.189 ns across the
hierarchy against 0.8 ns, because each partition's own core sinks span
0.899 ns: the parser's unit gate takes its clock round the payload bank
(run lane_freeze, section 4). Idle power is 52.54% of full load on the routed
netlists against 15% (66.72% before freeze). Every miss is a row of
`signoff/pending` or of the review table with its figure and cause.

All figures come from runs lane_freeze and top_freeze (flow of 9373220, RTL of
90ac3b1) and their sign-off runs on the bench of the same commit (records in
`runs/`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, func port skew open | lane_freeze |
| Top sign-off | SIGNOFF PASS | 29 checks pass, DRC and LVS included; levels open (the partition), record failed on the power and cell area recorded before freeze (renewed since, whole run not repeated) | top_freeze |
| Lane setup, slow corner | no negative slack | +0.170 ns in sign-off (+0.468 ns in the flow's timing, derates in) | lane_freeze |
| Lane hold, both modes | no negative slack | +0.069 ns in sign-off (fast), +0.243 ns (slow) | lane_freeze |
| Lane DRC and LVS | kit decks, no waiver | 0 violations (862 rules), LVS clean | lane_freeze |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | 0.530 ns func slow (open), 0.530 ns shift | lane_freeze |
| Lane static IR drop | 1.5% | 0.217% (2.6 mV) | lane_freeze |
| Top static IR drop | 1.5% | 0.173% (2.08 mV) | top_freeze |
| Top setup, slow corner | no negative slack | +0.135 ns in sign-off | top_freeze |
| Top hold | no negative slack | +0.070 ns in sign-off (fast, func), +0.097 ns in shift mode | top_freeze |
| Top DRC and LVS | kit decks, no waiver | 0 violations (590 rules of the main decks; extra decks not run), LVS clean | top_freeze |
| Core skew across the hierarchy | 0.8 ns | 1.189 ns slow (3.911 to 5.099 ns), 0.536 ns fast (open) | `make clock-skew` |
| Core insertion to any sink | 5.1 ns | 5.099 ns slow | `make clock-skew` |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.332 ns, 0.395 ns (slow) | `make clock-skew` |
| Ring skew across stations | 0.5 ns | 0.452 ns slow | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | setup +0.111 ns (slow, func); hold +0.062 ns (fast, func and shift), +0.191 ns (slow) | `make flat-timing` |
| Ready crossing (DR-8) | about 3 ns of 8.4 ns | setup slack 5.637 ns or more, slow, flat | `make flat-timing` |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.189 ns worst, 0.678 ns spread (slow); 0.784 and 0.277 ns fast | `make gray-spread` |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains | `make scan-shift` |
| Idle standard-cell power | 15% of full load | 52.54% on the routed netlists (45.36 of 86.33 mW, typical) (open); 35.34% on the synthesis netlists | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 97.7% and 97.1%, top 98.0% and 97.3% | lane_freeze, top_freeze |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | lane_freeze |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | top_freeze |
| Partition utilization | 52% | 51.2% placed | lane_freeze |
| Partition outline | set by 52% utilization | 980.16 x 1,020.60 um (1.00 mm2) | lane_freeze |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | top_freeze |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 13,263 logic (19,822 routed) a partition; 11,497 logic at the top; 64,549 in all levels | lane_freeze, top_freeze |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels, frozen, and the self-checking testbench: twelve
  runs pass at both levels on RTL and on both netlists of each level of runs
  lane_freeze and top_freeze, from signoff's three random starts and from all
  ones. Coverage and both mutant draws run in CI, and both levels' draws meet
  both bars.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, port buffer, placement, clock tree, hold
  repair in both modes, routing, repair rounds on the routed database (with a
  level's own edits: the partition's ring tree delay and core chain trim, the
  top's routed pin and branch alignment and its scan_clk gates), a last routed
  ECO stage at both levels, extraction and final stages (`flow/`). Both levels
  are routed with no router or antenna violation and streamed to GDS.
- signoff's DRC on the top runs the kit's main decks with the partition's
  passing DRC taken for its cells. The kit's extra decks are left out above
  10,000 cells, as a release run does (`extra_rules = false` in
  `signoff/ior_top.toml`). Density rules are not checked at either level,
  since the design carries no metal fill.
- Review items I2 (scan_clk gates), I4 (resets released once before the
  power-on reset) and I5 (register bridge answer without reset, with a bench
  sweep of receive and core resets across a ring read) are fixed.
- The partition's receive tree meets its skew (0.395 ns against 0.5), and the
  core insertion across the hierarchy is within 5.1 ns (5.099 ns).
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending` or the review table:

- Core skew across the hierarchy: 1.189 ns at the slow corner against 0.8 ns.
  Each partition's own core sinks span 0.899 ns, because the parser's unit
  gate takes its clock round the payload bank on Metal2 and Metal3, and the
  partition's func port skew (0.530 ns against 0.5) has the same cause. The
  fix is a Metal5 guide for that net across the bank, or the delay chain
  placed beside the gate, and then the top's pin alignment again.
- Idle power: 52.54% of full load on the routed netlists against 15% (review
  item I1). The receive side's time synchronizer and floor, the core side of
  the elastic buffer and the clock trees above the unit gates keep running at
  idle.
- The ready crossings of DR-8 were routed partly on Metal3 in run top_scangate,
  not only on Metal5 as the review states, and were not traced again in run
  top_freeze; their timing is met (5.637 ns of slack or more, flat).
- Known weaknesses listed in `doc/design_review.rst` and the run records: a
  ring answer arriving after a station's time-out can be taken by the next
  frame; a ring acknowledge held by a stopped clock blocks the ring; the bench
  does not reach the saturation of the 16-bit counters or time-count bits 24
  and up (top mutants 23 and 25 survive for that reason); partition mutant
  105 (a blocked packet's record) is reachable but no run drives it, because
  the bench's adapter matches acknowledges to packets in sending order.

## Building and testing

The project needs the installed tools of this machine kind: the `signoff` command
(the project's sign-off; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and Debian's `rumur` for the protocol
models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | CI: lock, design, bench and coverage, and mutants at both levels, unit benches, lane flow through placement, early sign-off at both levels, floorplan check |
| `make model` | both Murphi models and their seeded faults (outside CI) |
| `make unit` | unit benches (stamp compare, DESC_DEPTH 8, 16 and 24) |
| `make place-ior_lane`, `make place-ior_top` | synthesis and the project's stages through placement |
| `make route-ior_lane`, `make abstract-ior_lane`, `make route-ior_top` | routing to GDS, SPEF and netlist, and the partition's views for the top |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make flat-timing`, `make gray-spread`, `make clock-skew` | flat timing, Gray-bus spread, and clock skew and insertion across the hierarchy |
| `make utilization`, `make idle-power` | partition utilization, channels and die, and the idle-to-load power figure |
| `make scan-shift`, `make xcheck` | scan shift through every chain, and the four-state reset simulation |
| `make signoff` | rebuilds every level to GDS, runs `signoff run` on each and every script above (hours, outside CI) |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, damaged inputs for the checks, unit, scan and reset benches |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings and the project's Tcl stages |
| `scripts/` | the project's own checks: floorplan and scan, timing, power, simulations |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification and related documents |
