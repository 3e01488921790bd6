# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed top with its four partitions, run top_pinbuf](runs/top_pinbuf_ior_top.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The design is **not signed off**, and RTL freeze is not declared. The lane
partition is: its whole `signoff run` ends in SIGNOFF PASS (run lane_ring,
recorded at commit 70144b9; rebuilt from an empty build folder at commit 91732af
with the same figures, where the whole run passed again, 29 checks), and the
top's levels check accepts it. The top is routed to GDS on that partition's
final views (run top_pinbuf). Its sign-off passes every timing item (setup
+0.064 ns, hold +0.022 ns), every clock and electrical item, LVS, equivalence,
rtl, crossings, bench, coverage, placement, power, routing, grid, IR drop and
antenna; it misses gate-level simulation from one random start on each
netlist and the mutant bar by one (25 of 30), and its DRC is not known:
signoff stopped two DRC decks on an earlier top after its 180-minute limit,
and the project's stand-in does not match sign-off's rule selection yet. The
project's flat checks find core and ring skew and insertion within their
limits, the partition's receive skew 0.019 ns over, and flat hold misses of
up to 0.060 ns at partition synchronizers in shift mode. Idle power is 66.72%
of full load against 15%, which needs an RTL change, so the RTL is not frozen.
Every miss is a row of `signoff/pending` with its figure and cause.

The lane figures come from run lane_ring (flow of be8d8d6, reproduced at
91732af) and the top figures from run top_pinbuf (flow of ff4b4cf, RTL of
2f02fb1), with their sign-off runs (records in `runs/`). The bench figures
come from commit c7d4da7.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane_ring |
| Lane setup, slow corner | no negative slack | +0.314 ns (rx_clk), +0.525 ns (core_clk), flow's extraction; +0.184 ns in sign-off | lane_ring |
| Lane hold, both modes | no negative slack | +0.226 ns slow, +0.068 ns fast (func); +0.055 ns in sign-off | lane_ring |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_ring |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | met in both modes | lane_ring |
| Lane static IR drop | 1.5% | 0.161% (1.93 mV) | lane_ring |
| Top static IR drop | 1.5% | 0.159% (1.90 mV) | top_pinbuf |
| Top setup, slow corner | no negative slack | +0.064 ns in sign-off; +0.070 ns after the flow's slow routed round | top_pinbuf |
| Top hold | no negative slack | +0.022 ns in sign-off, both modes | top_pinbuf |
| Top slew, capacitance, port buffers | kit and macro limits | met at every corner and mode | top_pinbuf |
| Top DRC and LVS | kit decks, no waiver | LVS clean; DRC not run by signoff on this GDS (open) | top_pinbuf |
| Core skew across the hierarchy | 0.8 ns | 0.772 ns slow (3.952 to 4.724 ns), 0.373 ns fast | `make clock-skew` on top_pinbuf and lane_ring |
| Core insertion to any sink | 5.1 ns | 4.724 ns slow | `make clock-skew` |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.084 ns, 0.519 ns (open) | `make clock-skew` |
| Ring skew across stations | 0.5 ns | 0.233 ns slow | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | func setup met (+0.000 ns, no failing endpoint), fast func hold -0.015 ns (1), shift hold -0.060 ns slow (20) and -0.034 ns fast (18) (open) | `make flat-timing` |
| Ready crossing (DR-8) | about 3 ns of 8.4 ns | setup slack 5.509 ns or more, hold 0.427 ns or more, slow, flat | `make flat-timing` |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.365 ns worst, 1.034 ns spread (slow); 0.817 and 0.277 ns fast | `make gray-spread` |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains | `make scan-shift` |
| Idle standard-cell power | 15% of full load | 66.72% on the routed netlists (63.36 of 94.96 mW, typical) (open) | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 96.6% and 96.0%, top 97.1% and 96.5% | bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 27 of 30, 15 of 20 | lane_ring |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 25 of 30 (open), 16 of 20 | top_pinbuf |
| Partition utilization | 52% | 51.4% placed | lane_close |
| Partition outline | set by 52% utilization | 980.16 x 1,001.70 um (0.98 mm2) | lane_ring |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | top_pinbuf |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 12,595 logic (18,751 routed) a partition; 11,441 logic at the top | lane_ring, placed_d8 |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels, and the self-checking testbench: twelve runs pass at
  both levels on RTL. Coverage and both mutant draws run in CI; the partition's
  draws meet both bars.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, port buffer, placement, clock tree, hold
  repair in both modes, routing, repair rounds on the routed database (with a
  level's own edits: the partition's ring tree delay, the top's routed pin and
  branch alignment), extraction and final stages (`flow/`). Both levels are
  routed with no router or antenna violation and streamed to GDS.
- The lane partition is signed off (SIGNOFF PASS, run lane_ring).
- The top's port buffers stand at their pins, three rows below the partitions
  holding those of the lane ports, and each partition's scan_clk pin takes the
  core clock's branch through a gate that only scan mode opens (review item I2).
- The top meets setup and hold in sign-off, with a buffer at each long
  partition output pin, and its core and ring trees meet skew and insertion
  across the hierarchy (run top_pinbuf).
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending`:

- Top gate-level simulation from one random start on each netlist: a lane
  stops after 8 packets. On the synthesized netlist the cause is that the
  two-state simulator starts the partition's core reset low, so it never
  falls, and registers behind a unit clock gate that stays closed during
  reset keep their random start; opening the gates during reset cured that
  netlist in a scratch copy but not the final one (a wrong payload word), so
  no RTL change was made and the second cause is not found.
- Top DRC: signoff runs each kit deck flat on one thread and stopped two of
  them on an earlier top after its 180-minute limit (a `tool:` row); it was
  not run on this GDS. The project's stand-in (`make drc-deep`, the kit's own
  runner in deep mode, seen to fail on a generated Metal1 spacing fault) does
  not match sign-off's rule selection yet: it reports 1,044 items on the
  partition's GDS, which signoff's DRC passes. On run top_pinbuf's GDS all of
  its rule tables ended within an hour and reported only Metal1 pin off-grid
  items inside the kit's two SRAM cells (2,048) and density and filler items
  at the die (251; the design carries no metal fill); the runner's remaining
  rules had not ended at this commit.
- Flat hold in shift mode at the partitions' synchronizer first stages
  (-0.060 ns): the top balances each partition's scan_clk and core_clk pins
  only in func mode. One fast-corner func hold endpoint (-0.015 ns).
- Each partition's receive tree is 0.019 ns over its 0.5 ns skew.
- Idle power, and with it RTL freeze (see above).
- Top mutants: 25 of 30, one short of the bar.
- Known weaknesses listed in `doc/design_review.rst` and the run records: a
  ring answer arriving after a station's time-out can be taken by the next
  frame; a ring acknowledge held by a stopped clock blocks the ring; the bench
  does not reach the saturation of the 16-bit counters or time-count bits 24
  and up.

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
| `make drc-deep`, `make check-drc-bad` | the kit's DRC runner in deep mode on the top's GDS (a stand-in, not sign-off), and its damaged-input check |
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
