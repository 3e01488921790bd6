# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed top with its four partitions, run top_repeat](runs/top_repeat_ior_top.png)

![Routed partition after the ECO, run lane_repeat](runs/lane_repeat_ior_lane.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The design is the RTL of commit 850a88c, on which RTL freeze is declared
(Specification, section 14.10), with one ECO made on it. Three rules of the frozen
RTL differ from the RTL of the earlier signed-off runs lane_sinks and top_ring:

- Every packet that the lane drops outside a restart wait (CODE and OVERFLOW
  records, and GOOD records that fail the CRC, header or length check) starts a
  credit restart, as a FRAMING record does (Specification, section 7.2).
- The packet age limit counts symbols. Every packet of at most 384 symbols from
  SOP to EOP is taken at both symbol offsets, and the 385th symbol aborts it
  (Specification, section 14.2).
- The ring station's command and write data have no reset, so an access whose
  request a register bridge has seen is performed unchanged, at most once, after
  a ring reset (Interface Specification, section 6.2).

Each rule has a testbench run that fails on the RTL of commit 3c9dbab and passes
on the frozen RTL (ack_after_drop and joined_code inside the errors run, age_limit
inside merge_order), and the ring reset is tested by a unit bench that skews each
command bit into the bridge (`make unit`). In every run the adapter model
counts each ack against its oldest unacknowledged packet.

The ECO (`make eco`, `eco/eco.mk`) keeps a restart request from being repeated in
the cycle in which a RESTART_ACK completes the restart, so that no request leaves
the core side outside its restart wait (Specification, section 7.2). Its RTL and
testbench changes are patches in `eco/` that make applies to a copy in
`build/eco/src`. The testbench patch adds a phase to run offline_restart that
consumes a RESTART_ACK in the cycle in which the repeat falls due and then requires
the lane to acknowledge its packets. It fails on the frozen RTL, which
`signoff/ior_lane_eco.toml` plants as a fault.

Make rebuilds both levels from the frozen RTL and scripts (runs lane_trees and
top_trees, flow of commit cbdd66c). The ECO then adds two gates to the partition's
final database (`eco/restart_repeat.tcl`, run lane_repeat) and streams the top,
whose own database is not edited, with the edited partition (run top_repeat). The
ECO's configurations, `signoff/ior_lane_eco.toml` and `signoff/ior_top_eco.toml`,
hold the same limits as the frozen ones. The partition's adds a [frozen] table, the
ECO's own goals and the planted fault. The top's has no [frozen] table, since the
ECO does not edit the top's database and signoff refuses a start that is the final
layout itself. Both whole
`signoff run`s end in SIGNOFF PASS: the partition with 31 checks, the top
with 30, DRC (main decks), LVS, equivalence and levels included, and
runs/signoff.csv holds their figures. Two of the specification's targets stay open
on this design: the receive tree's insertion across the hierarchy (`make
clock-skew`) and idle power (`make idle-power`). `make signoff` from a clean
checkout and release 1.0 have not been run on it.

`flow/ior_lane/clock_sinks.tcl` (late receive registers moved to nearby leaf nets)
is not part of the build, since the partition has no late receive register. It runs
with the flow of commit 9230412 (run lane_sinks).

The table gives the targets on runs lane_repeat and top_repeat (RTL of 850a88c with
the ECO, code of commit 4320cb7, top configuration of commit 9728915), with the project's own scripts run on their final
databases (`make eco-checks`, `make eco-views`). Earlier builds, among them the
frozen RTL's signed-off runs lane_skew and top_skew and the root-gate RTL's runs
lane_sinks and top_ring, are recorded in `runs/`. The partition measures 980.16 um
by 1,020.60 um (1.00 mm2, 52.6% placed), and the die that four of them in a row
give is 4,140.96 um by 2,071.44 um (2:1, 8.58 mm2).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, [frozen] table, ECO goals and planted fault included | lane_repeat |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC (main decks), LVS and levels included | top_repeat |
| Lane setup, slow corner | no negative slack | +0.133 ns in sign-off | lane_repeat |
| Lane hold, both modes | no negative slack | +0.094 ns (fast, shift), +0.094 ns (fast, func), +0.201 ns (slow, func) in sign-off | lane_repeat |
| Lane port skew | 0.5 ns (func), 1.2 ns (shift) | core 0.274 ns, receive 0.137 ns, ring 0.058 ns (slow, func) | lane_repeat |
| Clock slew at register pins | 150 ps (typical) | 141.34 ps in the partition | lane_repeat |
| Lane static IR drop | 1.5% | 0.091% (1.09 mV) | lane_repeat |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_repeat |
| Top setup, slow corner | no negative slack | +0.129 ns in sign-off | top_repeat |
| Top hold, both modes | no negative slack | +0.030 ns (fast, shift), +0.069 ns (fast, func), +0.214 ns (slow, func) in sign-off | top_repeat |
| Top static IR drop | 1.5% | 0.088% (1.06 mV); block 0.178% of 3% | top_repeat |
| Top DRC and LVS | kit decks, no waiver | 0 violations on the main decks (extra decks not run), LVS clean | top_repeat |
| Core insertion and skew across the hierarchy | 5.1 ns, 0.8 ns | 5.072 ns, 0.687 ns (slow, 4.385 to 5.072 ns, SRAM clock pins included); 2.140 ns, 0.356 ns (fast) | `make clock-skew` |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 3.179 ns (open), 0.404 ns (slow, 2.775 to 3.179 ns); 1.301 ns, 0.197 ns (fast) | `make clock-skew` |
| Ring skew across the five stations | 0.5 ns | 0.265 ns (slow, 4.746 to 5.012 ns), 0.170 ns (fast) | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | setup +0.108 ns (slow, func); hold +0.050 ns (fast, func), +0.027 ns (fast, shift), +0.201 ns (slow, func), +0.201 ns (slow, shift) | `make flat-timing` |
| Ready crossing (DR-8), pin to register | met with repeaters | setup +1.860 ns (a_ready), +1.664 ns (b_ready), slow, flat; Metal3 1,295 of 2,033 um and 879 of 1,857 um | `make flat-timing`, `make ready-trace` |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.608 ns worst, 0.887 ns spread (slow); 0.933 and 0.296 ns (fast) | `make gray-spread` |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains (Verilator), partition also in Icarus with four states | `make scan-shift` |
| Unknown outputs after reset | none | pass (patched RTL) | `make xcheck` |
| Idle standard-cell power | 15% of full load | 16.37% (14.48 of 88.48 mW, typical, final netlists) (open) | `make idle-power POWER_STAGE=6_final` |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,951.2 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 98.1% and 97.9%, top 98.1% and 97.4% | lane_repeat, top_repeat |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | lane_repeat |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 17 of 20 | top_repeat |
| Partition utilization | 52% | 52.6% placed | `make utilization` |
| Partition outline and die | set by 52%; 2:1, channels at most 60 um | 980.16 x 1,020.60 um; die 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | `make utilization` |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 14,402 synthesized from the patched RTL (the layout holds the frozen synthesis of 14,353 and two ECO gates, 20,486 routed) a partition; 13,359 synthesized (21,300 routed) at the top; 66,069 in all levels | lane_repeat, top_repeat |

## Release

Release 1.0 is not made. `make signoff` from a clean checkout and `signoff run
--release` have not been run on this design. At a release only the design's own
twelve runs count for the mutant bars. In the whole run of lane_repeat they catch
83.3% of the partition's first draw and 75.0% of its control draw, against 85% and
70%, so the partition would miss the first bar (the extra runs raise it to 26 of
30). The top's own runs catch 90.0% and 85.0% (run top_repeat).

## Closed and open

Closed:

- The restart repeat: a RESTART_ACK consumed in the cycle in which the repeat falls
  due completes the restart and no repeat is sent (ECO, run offline_restart's
  phase fails on the frozen RTL and passes with the ECO at both levels, on RTL and
  on the synthesis and final netlists).
- The partition with the ECO ends its whole `signoff run` in SIGNOFF PASS with
  31 checks (run lane_repeat), and the top ends its whole `signoff run` in
  SIGNOFF PASS with 30 checks, DRC (main decks), LVS and levels included (run
  top_repeat). runs/signoff.csv holds the figures of both runs.
- The core tree across the hierarchy, SRAM clock pins included, meets its limits
  at both corners (`make clock-skew`: 4.385 to 5.072 ns at the slow corner, skew
  0.687 ns, against 5.1 ns and 0.8 ns). The partition's slow round after its last
  ECO puts its SRAM clock pins behind delay buffers with its early registers and
  trims its delay chains back, the free core chain to 3.05 ns behind the pin.
- Credit accounting after dropped packets, the packet age limit at both symbol
  offsets, and the ring command under a ring reset (Specification, sections 7.2
  and 14.2; Interface Specification, section 6.2), each with a directed run that
  fails on the RTL of commit 3c9dbab (ack_after_drop, joined_code, age_limit, and
  the ring unit bench).
- On the final databases of runs lane_repeat and top_repeat, `make flat-timing`,
  `make gray-spread`, `make scan-shift`, `make utilization` and `make xcheck` (on
  the patched RTL) pass, `make clock-skew` meets the core tree and the ring across
  all five stations and every tree at the fast corner, `make ready-trace` traces
  the DR-8 crossings, and `make views`, `make reports` and `make boundary-timing`
  write the hand-off views and reports whose figures the Integration Notes give.
  `make eco-checks` and `make eco-views` run them with the edited partition.
- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels and the self-checking testbench: the twelve runs pass
  on the patched RTL and on the synthesis and final netlists of the partition (run
  lane_repeat) and of the top (run top_repeat), from signoff's three random starts
  and from all ones. Coverage and both mutant draws run in CI on the frozen RTL,
  and the ECO's bench runs in CI on the patched copy.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, port buffer, placement, clock tree, hold
  repair in both modes, routing, repair rounds on the routed database (with a
  level's own edits: the partition's ring tree delay, core chain trim, core and
  SRAM sink delay, free delay chains of sg13g2_buf_2, late receive branches and
  delay cells for registers fed across its clock ports in shift mode, the top's
  partition pin drivers, ring delay and side port delay cells), last routed ECO
  stages at both levels, the partition's last ECO in shift mode, extraction and
  final stages (`flow/`), and the functional ECO on the partition's final
  database (`eco/`). Both levels are routed with no router or antenna violation
  and streamed to GDS.
- signoff's DRC on the top runs the kit's main decks with the partition's
  passing DRC taken for its cells. The kit's extra decks are left out above
  10,000 cells, as a release run does (`extra_rules = false` in
  `signoff/ior_top_eco.toml`). Density rules are not checked at either level,
  since the design carries no metal fill.
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).
- CI: `.ci/run` on a clean clone of commit 4320cb7 with an empty HOME passed
  here in 53 minutes, beside the sign-off runs ("ci: 8 passed, 0 failed"). The
  later commits change the top's ECO configuration, which CI does not read,
  documents and run records only.

Open, each with its figure and cause in `signoff/pending` or the review table:

- The receive tree misses its insertion across the hierarchy (2.775 to 3.179 ns
  at the slow corner against 2.7 ns, skew 0.404 ns within 0.5 ns), because the
  receive root gate and the mux stand at the middle of their sinks and the
  registers sit behind up to three gate levels.
- Idle power (review item I1): 16.37% of full load against 15%. Most of what is
  left runs in clock tree cells while the root gates are shut: the top's free
  register tree and delay chains, which are not changed, and the partitions' free
  chains of sg13g2_buf_2 (Specification, section 12.2). This is the third of the
  three attempts that the specification's target allows before it stays open with
  its best figure.
- Thin margins: flat hold at the fast corner is +0.027 ns in shift mode and
  +0.050 ns in functional mode, flat setup +0.108 ns (slow), the core tree's
  insertion across the hierarchy 0.028 ns inside 5.1 ns, and the top's sign-off
  hold +0.030 ns (fast, shift).
- The router of the ECO reads the routed partition with 580 spacing markers of its
  own at clock buffer pins, which the kit's DRC does not flag, and writes 143
  clock nets back without the taper marks on their segments into pins (shapes
  unchanged). A later routed ECO must again stop the router before it rips up the
  nets around those markers.
- The DR-8 crossings run partly on Metal3: the Metal5 guides written at global
  routing are lost except on the segment nearest each register. Timing is met
  with repeaters.
- The top's trees are built against the partition's view from before its shift
  round, and a routed round of the top mirrors the partition's ring delay
  afterwards; the tree builder never balances the ring stations itself.
- Back-to-back interrupt packets on four lanes are held back by their credits
  (the merge pops one head every 3 core cycles, 38.33 M descriptors/s); DMA
  writes of one beat and more are not (Specification, section 14.4).
- The bench does not reach time-count bits 24 and up (2^24 cycles) or the
  saturation of the CRC and framing-drop counters (65,535 bad packets a lane).
  The restart repeat phase finds the due cycle through port timing alone, on lane
  0 and after a receive reset. Mutant survivors are argued in the run records, not
  proved. The ring unit bench skews the command bits with behavioural delays, not
  with the layout's. Two RTL comments disagree with the RTL (lane_elastic.sv on the
  heartbeat's only user, ior_lane.sv on the time synchronizer's clock).
- Release 1.0 is not made, and `make signoff` has not been run from a clean
  checkout (see Release).

## Building and testing

The project needs the installed tools of this machine kind: the `signoff` command
(the project's sign-off; only its SIGNOFF PASS is sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and Debian's `rumur` for the protocol
models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make test` | CI: lock, design, bench and coverage at both levels, the ECO's bench on the patched copy, mutants at both levels, unit benches, lane flow through placement, early sign-off at both levels, floorplan check |
| `make model` | both Murphi models and their seeded faults (outside CI) |
| `make unit` | unit benches (stamp compare, lane at DESC_DEPTH 8, 16 and 24, ring reset under a register access) |
| `make place-ior_lane`, `make place-ior_top` | synthesis and the project's stages through placement |
| `make route-ior_lane`, `make abstract-ior_lane`, `make route-ior_top` | routing to GDS, SPEF and netlist, and the partition's views for the top |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make flat-timing`, `make gray-spread`, `make clock-skew` | flat timing, Gray-bus spread, and clock skew and insertion across the hierarchy |
| `make utilization`, `make idle-power` | partition utilization, channels and die, and the idle-to-load power figure |
| `make scan-shift`, `make xcheck` | scan shift through every chain, and the four-state reset simulation |
| `make views`, `make reports` | hand-off views of both levels from their final databases, read back, and the Gray-bus and idle-power reports |
| `make ready-trace` | routed layers of the DR-8 ready crossings on the final top |
| `make eco`, `make eco-bench` | the restart repeat ECO on the frozen layouts (patched copy, edited partition, both streams, the patched RTL's synthesis), and the ECO's bench |
| `make eco-checks`, `make eco-views` | the own checks, and the views and reports, on the edited design |
| `make signoff` | rebuilds every level to GDS, makes the ECO, runs `signoff run` on the ECO's configurations and every script above (hours, outside CI) |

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
| `eco/` | the restart repeat ECO: RTL and testbench patches, routed edit, make rules |
| `signoff/` | sign-off configuration and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification and related documents |
