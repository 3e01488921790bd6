# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed lane partition, run lane_close](runs/lane_close_ior_lane.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The design is **not signed off**, and RTL freeze is not declared. Both levels
are routed to GDS, the top on the routed partition's own abstract and GDS. Each
level has had a whole `signoff run` on its final database. The partition's run
passes 25 checks, DRC, LVS, gate-level simulation, mutants and every slack and
electrical item among them, and leaves one listed miss, the shift mode's port
skew. The top's run passes gate-level simulation, equivalence, rtl, crossings, grid,
IR drop, routing and antenna checks, and fails setup on the merge path (-0.273
ns), some hold, electrical and shift-mode clock items, and its partition
abstract check. Its LVS is clean, run again once the partition's own run had
passed LVS, and its DRC had not finished when these figures were written. Every
miss is a row of `signoff/pending` with its figure and cause. The idle-to-load power (66.5% on the routed netlists, against 15%) needs
an RTL change to the receive side and to the clock gating of the idle units, so
the RTL is not frozen.

The lane figures come from run lane_close and the top figures from run
top_close, both made with the flow of commit 09ee28a, and their sign-off runs
at that commit (records in `runs/`). The bench figures come from commit
cf3975e and the idle power figure from `make idle-power POWER_STAGE=6_final` on
the final databases of those runs.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane setup, slow corner | no negative slack | +0.315 ns (rx_clk), +0.524 ns (core_clk), flow's extraction | lane_close |
| Lane hold, both modes | no negative slack | +0.226 ns slow, +0.068 ns fast (func); shift met at every corner in sign-off | lane_close |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_close |
| Lane slew, capacitance, port buffers | kit and macro limits | met at every corner and mode | lane_close |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | met in func; 1.367 ns in shift (ring pin registers, open) | lane_close |
| Lane static IR drop | 1.5% | 0.161% (1.93 mV, VSS) | lane_close |
| Top static IR drop | 1.5% | 0.10% (1.21 mV) | top_close |
| Top setup, slow corner | no negative slack | -0.273 ns, 4 head_pop endpoints (open) | top_close |
| Top hold | no negative slack | -0.013 ns at one fast endpoint; shift output hold -0.287 ns at scan_out[0] (open) | top_close |
| Top DRC and LVS | kit decks, no waiver | LVS clean; DRC not finished (open) | top_close |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.081 ns, 0.518 ns (open) | `make clock-skew` on top_close and lane_close |
| Core skew across the hierarchy | 0.8 ns | 1.238 ns (3.800 to 5.038 ns, open) | `make clock-skew` |
| Core insertion to any sink | 5.1 ns | 5.038 ns | `make clock-skew` |
| Ring skew across stations | 0.5 ns | 0.484 ns | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | func setup -0.429 ns (4), fast hold -0.025 ns (4); shift hold -1.826 ns at 403 partition synchronizers (open) | `make flat-timing` |
| Ready crossing (DR-8) | about 3 ns of 8.4 ns | a_ready 1.027 ns from port buffer to register, slow | top_close |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.547 ns worst, 1.001 ns spread (slow); met at both corners | `make gray-spread` |
| Idle standard-cell power | 15% of full load | 66.50% on the routed netlists (61.89 of 93.07 mW, typical), 54.12% on the synthesis netlists (open) | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 96.6% and 96.0%, top 97.1% and 96.5% | bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 27 of 30, 15 of 20 | lane_close |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 25 of 30 (open), 16 of 20 | top_close |
| Partition utilization | 52% | 51.4% placed, 61.4% routed with tree, hold and port buffers | lane_close |
| Partition outline | set by 52% utilization | 980.16 x 1,001.70 um (0.98 mm2) | lane_close |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | top_close |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 12,595 logic (18,724 routed) a partition; 11,441 logic at the top | lane_close, placed_d8 |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels, and the self-checking testbench: twelve runs pass at
  both levels on RTL and on the synthesized and final netlists from three
  random starts and from all ones (gatesim 24 of 24 at each level). Coverage
  and both mutant draws run in CI; the partition's draws meet both bars.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, port buffer, placement, clock tree, hold
  repair in both modes, routing, repair rounds on the routed database,
  extraction and final stages (`flow/`). Both levels are routed with no router
  or antenna violation and streamed to GDS, the top with the routed partition.
- The partition passes every timing, electrical, layout and function check of
  sign-off except the shift mode's port skew (section Open).
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending`:

- Clock balance across the hierarchy: the top was balanced on the partition's
  placed views, and after routing its own registers arrive early (3.80 ns)
  while the partitions' sinks reach 5.04 ns, 1.238 ns of core skew. Each
  partition's receive tree is 0.018 ns over its 0.5 ns skew.
- Shift mode across the hierarchy: each partition's scan_clk pin gets the scan
  clock about 2 ns before its core_clk pin, which comes through the top's core
  tree, so flat timing finds 403 hold misses of up to 1.826 ns at the
  partitions' synchronizers. The partitions' ring trees are early against the
  rest in shift mode (port skew 1.367 ns in the partition, 1.495 ns at the top).
- Top: setup -0.273 ns on the merge's head_pop path, one fast hold endpoint,
  96 ports that reach partition pins with no buffer at the top (no row lies
  between the die edge and the partitions), two SRAM output loads over the
  macro's 64 fF, and the partition abstract's obstructions differ from the ones
  the top was floorplanned with.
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
