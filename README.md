# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed top with its four partitions, run top_scangate (RTL before freeze)](runs/top_scangate_ior_top.png)

![Routed partition of the frozen RTL, run lane_freeze](runs/lane_freeze_ior_lane.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The RTL is frozen at commit 90ac3b1. Its last changes gate the receive stages
and hold unchanging registers for idle power (review item I1), and keep the
register bridge's answer out of its domain's reset (review item I5). The
partition was built again from it to GDS (run lane_freeze), and its whole
`signoff run` ends in SIGNOFF OPEN (run lane_freeze, 27 checks pass, DRC and LVS clean), with one item open
under its pending row: two port registers of its core tree sit 0.530 ns from
the mean arrival against 0.5. The top of this pass (run top_freeze) was still
in its routed repair rounds when this was landed, so the top's figures below
come from run top_scangate, which was built and signed off (SIGNOFF PASS) on
the RTL before freeze. The partition measures 980.16 um by 1,020.60 um
(1.00 mm2, 51.2% placed), and the die that four of them in a row give is
4,140.96 um by 2,071.44 um (2:1, 8.58 mm2).

Two targets are missed on the frozen RTL, and the top's figures on it are not
known yet. The partition's own core tree spans 0.899 ns at the slow corner,
over the 0.8 ns that the whole hierarchy may take, because the parser's unit
gate takes its clock round the payload bank (run lane_freeze, section 4). Idle
power is 35.34% of full load on the synthesis netlists of the frozen RTL
(66.72% on the routed netlists before freeze) against 15%, and has not been
measured on routed netlists of this pass. Every miss is a row of
`signoff/pending` or of the review table with its figure and cause.

The partition's figures come from run lane_freeze (flow of 206b698, RTL of
90ac3b1) and its sign-off run at commit 206b698. The top's figures come from
run top_scangate (flow of 505fa67, RTL of 2f02fb1) unless marked otherwise
(records in `runs/`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass, func port skew open | lane_freeze |
| Top sign-off | SIGNOFF PASS | not run on the frozen RTL; SIGNOFF PASS, 31 checks, on the RTL before freeze | top_scangate |
| Lane setup, slow corner | no negative slack | +0.170 ns in sign-off (+0.468 ns in the flow's timing, derates in) | lane_freeze |
| Lane hold, both modes | no negative slack | +0.069 ns in sign-off (fast), +0.243 ns (slow) | lane_freeze |
| Lane DRC and LVS | kit decks, no waiver | 0 violations (862 rules), LVS clean | lane_freeze |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | 0.530 ns func slow (open), 0.530 ns shift | lane_freeze |
| Lane static IR drop | 1.5% | 0.217% (2.6 mV) | lane_freeze |
| Lane power on the workload | none | 10.48 mW (typical), 14.14 mW before freeze | lane_freeze, lane_ring |
| Top static IR drop | 1.5% | 0.159% (1.90 mV) | top_scangate |
| Top setup, slow corner | no negative slack | +0.164 ns in sign-off | top_scangate |
| Top hold | no negative slack | +0.062 ns in sign-off (fast, func), +0.070 ns in shift mode | top_scangate |
| Top DRC and LVS | kit decks, no waiver | 0 violations (main decks; extra decks not run), LVS clean | top_scangate |
| Core skew across the hierarchy | 0.8 ns | 0.778 ns slow before freeze; the frozen partition alone spans 0.899 ns (open) | `make clock-skew` on top_scangate; lane_freeze |
| Core insertion to any sink | 5.1 ns | 4.726 ns slow before freeze | `make clock-skew` on top_scangate |
| Receive insertion and skew | 2.7 ns, 0.5 ns | partition 1.918 to 2.313 ns, skew 0.395 ns (slow); 0.519 ns before freeze | lane_freeze |
| Ring skew across stations | 0.5 ns | 0.230 ns slow before freeze; partition stations within 0.030 ns | `make clock-skew` on top_scangate; lane_freeze |
| Flat timing across the hierarchy | no negative slack | passes in both modes at both corners before freeze; not run on the frozen RTL | `make flat-timing` on top_scangate |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.457 ns worst, 1.070 ns spread (slow) before freeze | `make gray-spread` on top_scangate |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains, before freeze | `make scan-shift` on top_scangate |
| Idle standard-cell power | 15% of full load | 35.34% on the frozen RTL's synthesis netlists; 66.72% on the routed netlists before freeze (open) | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 97.7% and 97.1%, top 98.0% and 97.3% | lane_freeze; `make test` at 5fb9b58 |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 | lane_freeze |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 on the frozen RTL | `make test` at 5fb9b58 |
| Partition utilization | 52% | 51.2% placed | lane_freeze |
| Partition outline | set by 52% utilization | 980.16 x 1,020.60 um (1.00 mm2) | lane_freeze |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2) | top floorplan stage of top_freeze |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 13,263 logic (19,822 routed) a partition; 11,486 logic at the top before freeze | lane_freeze, top_scangate |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels, frozen, and the self-checking testbench: twelve
  runs pass at both levels on RTL, and on both netlists of the partition of
  run lane_freeze from signoff's three random starts and from all ones (the
  top's netlists of the frozen RTL are not built yet). Coverage and both
  mutant draws run in CI, and both levels' draws meet both bars.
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
- The partition's receive tree meets its skew (0.395 ns against 0.5).
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending` or the review table:

- The top of the frozen RTL (run top_freeze) is not finished: it was in its
  routed repair rounds at landing, so its whole sign-off and the project's flat
  checks on it have not run.
- Core skew across the hierarchy: the partition's own core sinks span 0.899 ns
  (limit 0.8 ns for the whole tree), because the parser's unit gate takes its
  clock round the payload bank on Metal2 and Metal3. The partition's func port
  skew (0.530 ns against 0.5) has the same cause. The fix is a Metal5 guide for
  that net across the bank, or the delay chain placed beside the gate.
- Idle power: 35.34% of full load on the synthesis netlists of the frozen RTL
  against 15% (review item I1). The receive side's time synchronizer and
  floor and the core tree above the unit gates keep running at idle.

- The ready crossings of DR-8 are routed partly on Metal3, not only on Metal5
  as the review states; their timing is met.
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
