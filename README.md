# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed top with its four partitions, run top_align](runs/top_align_ior_top.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The design is **not signed off**, and RTL freeze is not declared. The lane
partition is: its whole `signoff run` ends in SIGNOFF PASS (run lane_ring,
28 checks, at commit be8d8d6 and again at 70144b9 after the top's RTL change),
and the top's levels check accepts it. The top is routed to GDS on that partition's final
views. Its sign-off passes equivalence, rtl, crossings, bench, coverage,
placement, power, routing, grid, IR drop, antenna, every electrical item and
every clock item, and misses setup on the merge path (-0.513 ns), fast-corner
hold at four pins (-0.028 ns), gate-level simulation from one random start on
each netlist, and the mutant bar by one (25 of 30). Its LVS is clean. Its DRC
had not reported when these figures were written, and signoff stopped two DRC
decks on the earlier top after its 180-minute limit. The project's flat checks find the
core and ring skew across the hierarchy over their limits, from clock buffers
that the routed repair rounds put in front of every partition pin; the flow no
longer does that. Idle power is 67.25% of full load against 15%, which needs an
RTL change, so the RTL is not frozen. Every miss is a row of `signoff/pending`
with its figure and cause.

The lane figures come from run lane_ring and the top figures from run top_align,
both made with the flow of commit be8d8d6 (the top's RTL of commit c7d4da7), and
their sign-off runs (records in `runs/`). Commit 2f02fb1 then changed the top's
scan_clk gates, the clock leaf repair and two of the project's checks, as the
records describe; no run has been made with it yet. The bench figures come from
commit c7d4da7.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane_ring |
| Lane setup, slow corner | no negative slack | +0.314 ns (rx_clk), +0.525 ns (core_clk), flow's extraction; +0.184 ns in sign-off | lane_ring |
| Lane hold, both modes | no negative slack | +0.226 ns slow, +0.068 ns fast (func); +0.055 ns in sign-off | lane_ring |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_ring |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | met in both modes | lane_ring |
| Lane static IR drop | 1.5% | 0.161% (1.93 mV) | lane_ring |
| Top static IR drop | 1.5% | 0.24% (2.88 mV, VDD) | top_align |
| Top setup, slow corner | no negative slack | -0.513 ns in sign-off, 4 head_pop endpoints (open) | top_align |
| Top hold | no negative slack | -0.028 ns at 4 fast endpoints in both modes (open) | top_align |
| Top slew, capacitance, port buffers | kit and macro limits | met at every corner and mode | top_align |
| Top DRC and LVS | kit decks, no waiver | LVS clean; DRC not reported (open) | top_align |
| Core skew across the hierarchy | 0.8 ns | 1.470 ns slow (4.246 to 5.716 ns), 0.716 ns fast (open) | `make clock-skew` on top_align and lane_ring |
| Core insertion to any sink | 5.1 ns | 5.716 ns slow (open) | `make clock-skew` |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.084 ns, 0.519 ns (open) | `make clock-skew` |
| Ring skew across stations | 0.5 ns | 1.139 ns slow, 0.473 ns fast (open) | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | func setup -0.657 ns (4), fast hold -0.116 ns (48); shift not timed (open) | `make flat-timing` |
| Ready crossing (DR-8) | about 3 ns of 8.4 ns | setup slack 5.535 ns, hold 0.699 ns, slow, flat | `make flat-timing` |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.141 ns worst, 0.832 ns spread (slow); met at both corners | `make gray-spread` |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains | `make scan-shift` |
| Idle standard-cell power | 15% of full load | 67.25% on the routed netlists (63.99 of 95.16 mW, typical) (open) | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 96.6% and 96.0%, top 97.1% and 96.5% | bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 27 of 30, 15 of 20 | lane_ring |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 25 of 30 (open), 16 of 20 | top_align |
| Partition utilization | 52% | 51.4% placed | lane_close |
| Partition outline | set by 52% utilization | 980.16 x 1,001.70 um (0.98 mm2) | lane_ring |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | top_align |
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
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending`:

- Top clock balance: the routed rounds of run top_align put three clock
  buffers in front of every partition's core_clk pin and four in front of one
  ring_clk pin, since the partition's view gives the pin 0.46 pF and no buffer
  meets the clock slew limit there. Core skew is 1.470 ns and insertion 5.716 ns
  at the slow corner, ring skew 1.139 ns, and the fast-corner hold misses follow
  from the same buffers. The flow now leaves partition pins to the tree; the
  top must run again from its first routed round.
- Top setup on the merge path (-0.513 ns): each partition's head_floor_valid
  leaves it 3.2 ns after its pin's clock with 0.44 pF on its output pin, and
  the compare crosses the die in one cycle.
- Top gate-level simulation from one random start (lane 2 stops with no credit
  returned); the cause has not been found.
- Top shift mode flat: the timer holds each partition's scan_clk gate at 0
  while its enable is tied low; commit 2f02fb1 gives the enable scan_mode.
- Top DRC of run top_align not reported; on the earlier top, signoff stopped
  two DRC decks after its 180-minute limit (a `tool:` row), and no own DRC run
  of the kit's decks stands in for them yet.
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
