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

Both levels end in SIGNOFF PASS, but two of the specification's targets that
the project's own scripts measure are still missed, and RTL freeze is not
declared. The lane partition's whole `signoff run` passes (run lane_ring,
rebuilt at commit ad17108 with the same figures and run again on this bench,
29 checks), and so does the top's (run top_scangate, 31 checks, DRC included).
The top meets setup (+0.164 ns) and hold (+0.062 ns) in sign-off, its
gate-level simulation passes every run on both netlists from signoff's three
random starts and from all ones, and signoff's DRC decks find nothing in its
GDS. The project's flat checks pass flat timing in both modes at both corners,
and core and ring skew and insertion across the hierarchy. The partition's
receive skew (0.519 ns against 0.5) and idle power (66.72% of full load against
15%) are missed. Idle power needs an RTL change, and so does a ring access
fault found by a probe (review item I5), so the RTL is not frozen. Every miss
is a row of `signoff/pending` or of the review table with its figure and cause.

The lane figures come from run lane_ring (flow of be8d8d6, reproduced at
ad17108) and the top figures from run top_scangate (flow of 505fa67, RTL of
2f02fb1), with their sign-off runs on the bench of 505fa67 (records in
`runs/`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | lane_ring |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (the kit's extra decks not run, as at a release) | top_scangate |
| Lane setup, slow corner | no negative slack | +0.314 ns (rx_clk), +0.525 ns (core_clk), flow's extraction; +0.184 ns in sign-off | lane_ring |
| Lane hold, both modes | no negative slack | +0.226 ns slow, +0.068 ns fast (func); +0.055 ns in sign-off | lane_ring |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_ring |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | met in both modes | lane_ring |
| Lane static IR drop | 1.5% | 0.161% (1.93 mV) | lane_ring |
| Top static IR drop | 1.5% | 0.159% (1.90 mV) | top_scangate |
| Top setup, slow corner | no negative slack | +0.164 ns in sign-off | top_scangate |
| Top hold | no negative slack | +0.062 ns in sign-off (fast, func), +0.070 ns in shift mode | top_scangate |
| Top slew, capacitance, port buffers | kit and macro limits | met at every corner and mode | top_scangate |
| Top DRC and LVS | kit decks, no waiver | 0 violations (main decks; extra decks not run), LVS clean | top_scangate |
| Core skew across the hierarchy | 0.8 ns | 0.778 ns slow (3.948 to 4.726 ns), 0.371 ns fast | `make clock-skew` on top_scangate and lane_ring |
| Core insertion to any sink | 5.1 ns | 4.726 ns slow | `make clock-skew` |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.084 ns, 0.519 ns (open) | `make clock-skew` |
| Ring skew across stations | 0.5 ns | 0.230 ns slow | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | setup +0.105 ns (slow, func); hold +0.063 ns (fast, func), +0.040 ns (fast, shift), +0.151 ns (slow) | `make flat-timing` |
| Ready crossing (DR-8) | about 3 ns of 8.4 ns | setup slack 5.494 ns or more, slow, flat | `make flat-timing` |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.457 ns worst, 1.070 ns spread (slow); 0.854 and 0.328 ns fast | `make gray-spread` |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains | `make scan-shift` |
| Idle standard-cell power | 15% of full load | 66.72% on the routed netlists (63.35 of 94.95 mW, typical) (open) | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 96.6% and 96.0%, top 97.1% and 96.5% | bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 27 of 30, 14 of 20 | sign-off of lane_ring on this bench |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20 | top_scangate |
| Partition utilization | 52% | 51.4% placed | lane_close |
| Partition outline | set by 52% utilization | 980.16 x 1,001.70 um (0.98 mm2) | lane_ring |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | top_scangate |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 12,595 logic (18,751 routed) a partition; 11,486 logic at the top; 61,866 in all levels | lane_ring, top_scangate |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels, and the self-checking testbench: twelve runs pass at
  both levels on RTL and on both netlists of each level, from signoff's
  three random starts and from all ones. Coverage and both mutant draws run in CI, and both levels' draws meet
  both bars.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, port buffer, placement, clock tree, hold
  repair in both modes, routing, repair rounds on the routed database (with a
  level's own edits: the partition's ring tree delay, the top's routed pin and
  branch alignment and its scan_clk gates), the top's last routed ECO stage,
  extraction and final stages (`flow/`). Both levels are routed with no router
  or antenna violation and streamed to GDS.
- The lane partition is signed off (SIGNOFF PASS, run lane_ring), and so is the
  top on it (SIGNOFF PASS, run top_scangate). signoff's DRC on the top runs the
  kit's main decks with the partition's passing DRC taken for its cells. The
  kit's extra decks are left out above 10,000 cells, as a release run does
  (`extra_rules = false` in `signoff/ior_top.toml`). Density rules are not
  checked at either level, since the design carries no metal fill.
- The top's port buffers stand at their pins, each partition's scan_clk pin
  takes the core clock through a gate that only scan mode opens, one cell
  after the same net as its core_clk pin (review item I2), and the top's core
  and ring trees meet skew and insertion across the hierarchy.
- The testbench releases every reset for four ring cycles before the power-on
  reset, so that a two-state netlist simulation from a random start sees each
  reset synchronizer fall (review item I4).
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending` or the review table:

- Idle power, 66.72% of full load against 15%, and with it RTL freeze. An RTL
  revision that gates the receive stages and holds unchanging registers gave
  35.34% on the synthesis netlists (54.09% before) but was not taken through
  the flow, and the receive side's time synchronizer and floor keep about 30%
  (review item I1).
- Each partition's receive tree is 0.019 ns over its 0.5 ns skew.
- A receive or core reset within four ring cycles after a partition's register
  bridge has acknowledged a ring read makes the answer frame carry zeros,
  because the bridge's reset clears the read data that the ring station still
  takes (review item I5, found by a probe of the bench, not by a bench run).
  The fix is in the bridge's RTL and is not made yet.
- The ready crossings of DR-8 are routed partly on Metal3, not only on Metal5
  as the review states; their timing is met.
- Known weaknesses listed in `doc/design_review.rst` and the run records: a
  ring answer arriving after a station's time-out can be taken by the next
  frame; a ring acknowledge held by a stopped clock blocks the ring; the bench
  does not reach the saturation of the 16-bit counters or time-count bits 24
  and up (top mutants 23 and 25 survive for that reason).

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
