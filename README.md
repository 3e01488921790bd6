# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed lane partition, run lane_route](runs/lane_route_ior_lane.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The design is **not signed off**, and RTL freeze is not declared. Both levels
are routed to GDS. The lane partition has had a whole `signoff run`: 24 checks
pass, DRC and LVS among them, and mutants, slack, clocks and electrical fail,
each listed in `signoff/pending`. The top was routed on the views of the placed
partition, before the routed partition came out 980.16 um wide, so the top's
layout does not yet match the partition's; its whole sign-off run is listed in
`signoff/pending` as far as it went. The idle-to-load power figure (54% against
15%) calls for a further RTL change in the receive side and the core's idle
units, so the RTL is not frozen.

The lane figures come from run lane_route and its whole sign-off run at commit
283ed19; the top figures from runs top_balance and top_route at commit
cdbcb58; the idle power figure from `make idle-power` at commit 10f0637; the
bench figures from commit 10f0637.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane setup, routed, slow corner | no negative slack | +0.072 ns (core_clk), sign-off's extraction | lane_route |
| Lane hold, routed, func | no negative slack | +0.035 slow, +0.012 fast, -0.005 ns typical (1 endpoint) | lane_route |
| Lane hold, shift mode | no negative slack | -1.427 ns slow, up to 94 endpoints (open) | lane_route |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_route |
| Lane static IR drop | 1.5% | 0.163% (1.96 mV) | lane_route |
| Lane core skew at port registers | 0.5 ns | 1.458 ns (one late gated branch, open) | lane_route |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.229 ns, 0.485 ns before routing | lane_core_tree |
| Core skew across the hierarchy | 0.8 ns | 0.540 ns slow on the placed lane's views; 2.088 ns in flat timing of both routed levels (open) | top_balance; `make clock-skew` on top_route and lane_route |
| Core insertion to any sink | 5.1 ns | 4.933 ns on the placed lane's views, 6.135 ns in flat timing of both routed levels (open) | top_route; `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | setup +0.072 ns; recovery -0.476 ns, fast hold -0.020 ns, shift hold -2.901 ns (open) | `make flat-timing` on top_route and lane_route |
| Ready crossing (DR-8) | about 3 ns of 8.4 ns | a_ready 1.002 ns, b_ready 1.211 ns from port buffer to register, slow | top_route |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 1.598 ns worst, 1.090 ns spread, slow corner, routed levels | `make gray-spread` on top_route and lane_route |
| Idle standard-cell power | 15% of full load | 54.12% (19.70 of 36.40 mW, synthesis netlists, typical) (open) | `make idle-power` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 96.6% and 96.0%, top 97.1% and 96.5% | bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 25 of 30 (open), 15 of 20 | lane_route |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 25 of 30 (open), 16 of 20 | bench |
| Partition utilization | 52% | 50.6% placed, 69.8% routed with tree and repair cells | lane_route |
| Partition outline | set by 52% utilization | 980.16 x 1,001.70 um (0.98 mm2), widened for routing beside the payload bank | lane_route |
| Die | 2:1, channels at most 60 um | 3,820.32 x 1,908.90 um with 40 um channels as routed; 4,140.96 x 2,071.44 um (8.58 mm2) for the routed partition, floorplanned only | top_route |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 12,595 logic (17,615 placed) a partition; 11,441 logic at the top | lane_route, placed_d8 |

## Closed and open

Closed:

- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels, and the self-checking testbench: twelve runs pass at
  both levels on RTL and, for the lane, on the synthesized and final netlists
  from three random starts and from all ones (gatesim 24 of 24). Coverage runs
  in CI.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, placement, clock tree, hold repair,
  routing, repair rounds on the routed database, extraction and final stages
  (`flow/`). The lane partition is routed with no router or antenna violation,
  and its GDS passes the kit's DRC and LVS.
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

Open, each with its figure and cause in `signoff/pending`:

- The lane's core tree: one copy of the payload bank's clock gate was placed
  across the bank from the gate it drives, so 12 registers are clocked 1.4 ns
  late. This also breaks the top's skew and insertion on the routed views. The
  lane's shift-mode hold, a few slew and capacitance pins and port buffers are
  open too.
- The top on the routed partition's views: a new floorplan (4,140.96 x 2,071.44
  um) placed with setup met, but its clock tree stage stopped, so the routed
  top and its GDS still hold the earlier partition size.
- Idle power at 54% of full load, and the flat timing and clock skew misses
  above. Most of what remains at idle is the receive
  front end, its synchronizers and registers that load every cycle.
- Mutants: both draws catch 25 of 30, one short of the bar.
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
