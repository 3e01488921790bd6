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
self-checking testbench passes, and both levels are placed at 115 MHz with
positive setup slack at the slow corner. Clock trees, routing, GDS and the whole
sign-off run are open.

Figures below come from commit 48bd193 unless the run column names another.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.696 ns) | met at placement, worst setup +1.078 ns (lane), +0.132 ns (top), ideal clocks | placed_d8 |
| Receive clocks | 100 MHz + 300 ppm (9.997 ns) | +1.762 ns (lane), placed | placed_d8 |
| Ring clock | 25 MHz | +12.94 ns (lane), placed | placed_d8 |
| Placed timing within 5% of the period | -0.43 ns on core_clk | met on every clock at both levels | placed_d8 |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Cells per partition | about 13,000 planned | 12,595 logic, 15,281 placed (DESC_DEPTH 8) | placed_d8 |
| Cells at the top | about 10,000 planned | 11,441 logic, 15,042 placed | placed_d8 |
| Block | about 62,000 cells | 61,821 logic, 76,166 placed | placed_d8 |
| Partition utilization | 52% | 50.3% placed, 900.00 x 1,092.42 um | placed_d8 |
| Die | 2:1 | 3,820.32 x 1,908.90 um, 40 um channels | placed_d8 |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Hold (50 ps uncertainty, fast corner) | no negative slack | -0.236 ns lane, -0.158 ns top, before hold repair | placed_d8 |
| Skew, insertion, Gray spread, IR drop, idle power | see the specification | not measured yet | |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (DR-1 to DR-10,
  the five further cases C1 to C5, and three cases found by the protocol models).
- Two Murphi models of the epoch messages and the drain pipeline (`make model`),
  both passing, with four seeded faults that each fail.
- Python reference model and the generated test cases in `tests/cases/`.
- Full RTL of both levels, one module per file, SRAMs, clock gates, clock muxes and
  synchronizers behind wrappers.
- Self-checking top-level testbench, twelve runs, all passing in `signoff run
  --only design,bench` on both levels (the partition is tested where it stands,
  as `dut.u_lane0`). Unit benches for the stamp compare across 2^31 and 2^32
  and for DESC_DEPTH 8, 16 and 24 (`make unit`).
- Constraints per level and mode (`constraints/`), synthesis with fine-grained
  clock gating, the project's own floorplan, macro and pin placement, power grid,
  scan insertion and placement stages (`flow/`), and the floorplan and scan check.
- Both levels placed at 115 MHz within the placement target (run placed_d8).

Open:

- Mutants in CI: being brought in now; see the table in `runs/` when recorded.
- Clock trees, routing, abstract and timing views per corner, GDS and the whole
  `signoff run` at both levels; flat timing, Gray spread, skew and insertion,
  idle-to-load power, scan shift and four-state simulation scripts; coverage.
- Hold repair (every hold miss is at an SRAM input fed straight from a flop).
- Known weaknesses listed in `doc/design_review.rst` and the run records,
  among them: a ring access answered late after a time-out can be taken by the
  next frame of that station; a ring acknowledge held high by a stopped clock
  blocks the ring until that clock returns or the ring is reset; the bench
  does not reach the saturation of the 16-bit counters.

## Building and testing

The project needs the installed tools of this machine kind: the `signoff` command
(the project's sign-off; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and Debian's `rumur` for the protocol
models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | CI: lock, design and bench at both levels, lane flow through placement, early sign-off at both levels, floorplan check |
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
