# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Placed top, run placed_d8](runs/placed_d8_ior_top.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The design is **not signed off**. The RTL of both levels is complete, the
self-checking testbench passes at both levels, both levels are placed at 115 MHz
within the placement target, and first clock trees exist for the partition and
the top. Routing, GDS and the whole sign-off run are open.

Figures come from the runs named in the table (run records in `runs/`, each with
its commit); the bench and mutant figures come from commit b97d9a8.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, placed | 115 MHz, worst setup no worse than -0.43 ns | +1.078 ns lane, +0.132 ns top (slow corner, ideal clocks) | placed_d8 |
| Receive clocks, placed | 9.997 ns | +1.762 ns lane | placed_d8 |
| Ring clock, placed | 40 ns | +12.94 ns lane | placed_d8 |
| Lane setup after its trees | no negative slack | core +0.761, rx +1.303, ring +12.832 ns; hold +0.016 ns | lane_core_tree |
| Core insertion, partition share | 2.2 ns planned of 5.1 ns | 2.441 ns (slow), skew 0.428 ns | lane_core_tree |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.229 ns, 0.485 ns | lane_core_tree |
| Core insertion to partition pins, top share | 2.4 ns planned | 2.053 to 2.232 ns | top_cts |
| Core insertion to any sink | 5.1 ns | 4.976 ns at the top's registers | top_cts |
| Core skew across the hierarchy | 0.8 ns | about 0.91 ns (estimated from the views, no flat timing) | top_cts |
| Gray bits to the first synchronizer stage | 6.0 ns | +1.589 ns of slack on the bound in the partition after its tree | lane_core_tree |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Cells per partition | about 13,000 planned | 12,595 logic, 15,281 placed (DESC_DEPTH 8) | placed_d8 |
| Cells at the top | about 10,000 planned | 11,441 logic, 15,042 placed | placed_d8 |
| Block | about 62,000 cells | 61,821 logic, 76,166 placed | placed_d8 |
| Partition utilization | 52% | 50.3% placed, 900.00 x 1,092.42 um | placed_d8 |
| Die | 2:1 | 3,820.32 x 1,908.90 um, 40 um channels | placed_d8 |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 25 of 30 (83.3%, open), 16 of 20 | bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 26 of 30, 14 of 20 (both met, exactly at the bars) | bench |
| Channels between partitions | at most 60 um | 40 um | placed_d8 |
| Static IR drop, idle power, Gray spread, flat timing | see the specification | not measured yet | |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (DR-1 to DR-10,
  the five further cases C1 to C5, and three cases found by the protocol models).
- Two Murphi models of the epoch messages and the drain pipeline (`make model`),
  both passing, with four seeded faults that each fail.
- Python reference model and the generated test cases in `tests/cases/`.
- Full RTL of both levels, one module per file, SRAMs, clock gates, clock muxes and
  synchronizers behind wrappers. DESC_DEPTH is 8, the depth whose synthesis comes
  nearest the planned 13,000 cells per partition.
- Self-checking top-level testbench, twelve runs, all passing in `signoff run
  --only design,bench` on both levels (the partition is tested where it stands,
  as `dut.u_lane0` to `dut.u_lane3`). Unit benches for the stamp compare across
  2^31 and 2^32 and for DESC_DEPTH 8, 16 and 24 (`make unit`).
- Constraints per level and mode (`constraints/`), synthesis with fine-grained
  clock gating, the project's own floorplan, macro and pin placement, power grid,
  scan insertion and placement stages (`flow/`), and the floorplan and scan check,
  which fails on a damaged database (`tests/cases/floorplan_damage.tcl`).
- Both levels placed at 115 MHz within the placement target (run placed_d8).

Open, each listed in `signoff/pending` where sign-off judges it:

- Mutants: the top's draw catches 25 of 30 (the bar is 26); its shortfall is a
  pending row with the reason for each survivor left. The partition's draw
  meets both bars exactly (26 of 30, 14 of 20). CI runs both draws.
- Core skew across the hierarchy (about 0.91 ns against 0.8 ns) and the
  partition's core insertion (2.44 ns against its planned 2.2 ns share).
- Routing, abstract and timing views from the routed partition, GDS and the
  whole `signoff run` at both levels; flat timing, Gray spread, idle-to-load
  power, scan shift and four-state simulation scripts; coverage.
- Known weaknesses listed in `doc/design_review.rst` and the run records,
  among them: a ring answer arriving after a station's time-out can be taken by
  the next frame of that station; a ring acknowledge held high by a stopped clock
  blocks the ring until that clock returns or the ring is reset; the bench does
  not reach the saturation of the 16-bit counters.

## Building and testing

The project needs the installed tools of this machine kind: the `signoff` command
(the project's sign-off; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and Debian's `rumur` for the protocol
models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | CI: lock, design, bench and mutants at both levels, unit benches, lane flow through placement, early sign-off at both levels, floorplan check |
| `make model` | both Murphi models and their seeded faults (outside CI) |
| `make unit` | unit benches (stamp compare, DESC_DEPTH 8, 16 and 24) |
| `make place-ior_lane`, `make place-ior_top` | synthesis and the project's stages through placement |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |

CI runs `.ci/run`, which calls `make test`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases and unit benches |
| `constraints/` | SDC per level and mode |
| `flow/` | flow settings and the project's Tcl stages |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification and related documents |
