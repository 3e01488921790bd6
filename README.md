# Gamelan-IOR

Gamelan-IOR is the inbound I/O replicator of a dual-lockstep rail-interlocking
computer. Four 8b/10b lanes from I/O adapters are received, aligned, decoded,
stamped and checked in four copies of one hardened lane partition (`ior_lane`).
The top (`ior_top`) merges the lanes' descriptors by timestamp into epochs and,
when both processor sides present the same epoch marker, delivers each epoch to
side A and side B as identical 64-bit beats in the same cycles. The block is
built in IHP SG13G2 for a 115 MHz core clock, with 10 SRAM macros.

![Routed top with its four partitions, run top_ring](runs/top_ring_ior_top.png)

![Routed partition, run lane_sinks](runs/lane_sinks_ior_lane.png)

The specification, interface, integration notes, protocol models and review
table are in `doc/` (start at `doc/specification.rst`).

## Status

The RTL was frozen at commit 90ac3b1, and both levels built from it to GDS with
the flow of commit f474b8d (runs lane_skew and top_skew) end in SIGNOFF PASS:
the partition with 28 checks, the top with 30, DRC (main decks), LVS and levels
included. That design missed one target, idle power (52.17% of full load on the
routed netlists against 15%), so the RTL has been reopened (Specification,
section 14.10):

- Root clock gates behind each partition's receive clock mux and at its
  core_clk pin, and over the top's merge, epoch banks, drain and side outputs,
  stop the trees above the unit gates at idle. An idle lane raises
  head_floor_idle and the merge bounds it by the top's count less 16 cycles, so
  the floor pipeline, the time registers and the write pointers' synchronizers
  sleep with their lane, and the floor handshake slows to a heartbeat.
- The register ring's stations keep each domain's request up until it answers
  and are idle after every reply, so a late answer is dropped and a stopped
  clock no longer blocks the ring (review items I6 and I7).

The changed RTL passes the bench at both levels (twelve runs, plus extra runs
for the merge rate and, at the partition, ring reads in capture mode) and both
mutant bars, and its synthesis netlists give 12.68% idle power against 35.34%
for the frozen RTL. Wake-up from idle runs at the end of the markers run and
the resets at idle at the end of reset_ring, so gate-level simulation covers
them.
The partition of the HEAD RTL is built to GDS on the outline fixed at freeze
(run lane_outline, flow of commit ad847c2), with one more routed round that moves
three late receive registers off a leaf net that spanned the partition (run
lane_sinks, flow of commit 4e87e45). Its whole `signoff run` ends in SIGNOFF PASS
with 29 checks, and runs/signoff.csv holds its figures. The receive tree still misses its limits of the
specification across the hierarchy (`make clock-skew`: 2.749 to 3.277 ns at the
slow corner against 2.7 ns insertion and 0.5 ns skew), because the root gate and
the mux stand at the middle of their sinks and the receive registers sit behind
up to three gate levels; sign-off's own clock checks pass. The top of the HEAD
RTL (run top_ring, flow of commit 4e87e45) is the build of run top_outline with
the partition's ring delay chain mirrored ahead of its own ring sinks and hold
rounds against the partition's final views, streamed to GDS; its whole `signoff
run` ends in SIGNOFF PASS with 30 checks, DRC (main decks), LVS and levels
included. Both levels of the HEAD RTL are therefore signed off by sign-off's
own checks, and RTL freeze is declared again at commit 3c9dbab, the last
change of the RTL (Specification, section 14.10). Two of the specification's
targets stay open on this design: idle power, 18.53% of full load on the
final netlists of both levels (typical) against 15%, and the receive tree's
insertion and skew across the hierarchy. `make signoff` from a clean checkout
and release 1.0 have not been run on it.

The table gives the targets against two signed-off builds: rows marked HEAD
RTL come from runs lane_sinks and top_ring (RTL of 3c9dbab, flow of 4e87e45),
the other rows from runs lane_skew and
top_skew (RTL of 90ac3b1, flow of f474b8d), except where a row names another
run. Records are in `runs/`. The partition measures 980.16 um by 1,020.60 um
(1.00 mm2, 51.2% placed), and the die that four of them in a row give is
4,140.96 um by 2,071.44 um (2:1, 8.58 mm2), with channels of 39.84 to 40.32 um.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane_skew |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC, LVS and levels included | top_skew |
| Lane sign-off, HEAD RTL | SIGNOFF PASS | SIGNOFF PASS, 29 checks (clocks: rx port skew 0.397 ns, clock slew 123.03 ps typical; setup +0.042 ns, hold +0.035 ns) | lane_sinks |
| Top sign-off, HEAD RTL | SIGNOFF PASS | SIGNOFF PASS, 30 checks, DRC (main decks), LVS and levels included (setup +0.116 ns, hold +0.078 ns, IR 0.085%) | top_ring |
| Lane setup, slow corner | no negative slack | +0.573 ns in sign-off and in the flow's timing (derates in) | lane_skew |
| Lane hold, both modes | no negative slack | +0.037 ns in sign-off (fast, shift), +0.054 ns (fast, func), +0.227 ns (slow) | lane_skew |
| Lane DRC and LVS | kit decks, no waiver | 0 violations, LVS clean | lane_skew |
| Lane core skew at port registers | 0.5 ns (func), 1.2 ns (shift) | 0.461 ns (worst of both modes and corners) | lane_skew |
| Lane static IR drop | 1.5% | 0.215% (2.58 mV) | lane_skew |
| Top static IR drop | 1.5% | 0.117% (1.41 mV) | top_skew |
| Top setup, slow corner | no negative slack | +0.116 ns in sign-off | top_skew |
| Top hold | no negative slack | +0.072 ns in sign-off (fast, func), +0.078 ns in shift mode | top_skew |
| Top DRC and LVS | kit decks, no waiver | 0 violations on the main decks (extra decks not run), LVS clean | top_skew |
| Core skew across the hierarchy | 0.8 ns | 0.703 ns slow (4.172 to 4.875 ns), 0.316 ns fast | `make clock-skew` |
| Core insertion to any sink | 5.1 ns | 4.875 ns slow | `make clock-skew` |
| Receive insertion and skew | 2.7 ns, 0.5 ns | 2.335 ns, 0.398 ns (slow) | `make clock-skew` |
| Receive insertion and skew, HEAD RTL | 2.7 ns, 0.5 ns | 3.277 ns, 0.528 ns (slow; 1.348 and 0.239 ns fast) (open) | `make clock-skew` (lane_sinks, top_ring) |
| Core insertion and skew across the hierarchy, HEAD RTL | 5.1 ns, 0.8 ns | 5.052 ns, 0.647 ns (slow); 2.189 ns, 0.360 ns (fast) | `make clock-skew` (lane_sinks, top_ring) |
| Ring skew across stations, HEAD RTL | 0.5 ns | 0.321 ns slow (4.939 to 5.260 ns, all five stations), 0.125 ns fast | `make clock-skew` (lane_sinks, top_ring) |
| Ring skew across stations | 0.5 ns | 0.294 ns slow | `make clock-skew` |
| Flat timing across the hierarchy | no negative slack | setup +0.105 ns (slow, func); hold +0.059 ns (fast, func), +0.026 ns (fast, shift), +0.232 ns (slow) | `make flat-timing` |
| Flat timing across the hierarchy, HEAD RTL | no negative slack | setup +0.042 ns (slow, func); hold +0.032 ns (fast, func and shift), +0.204 ns (slow, func), +0.108 ns (slow, shift) | `make flat-timing` (lane_sinks, top_ring) |
| Ready crossing (DR-8), pin to register | met with repeaters | a_ready 1.394 ns (slack +1.972 ns), b_ready 1.029 ns (+2.345 ns), slow, flat; partly on Metal3 | `make flat-timing`, `make ready-trace` |
| Gray bits to the first synchronizer stage | 6.0 ns, spread 2.0 ns | 2.005 ns worst, 0.738 ns spread (slow); 0.720 and 0.278 ns fast | `make gray-spread` |
| Gray bits to the first synchronizer stage, HEAD RTL | 6.0 ns, spread 2.0 ns | 2.099 ns worst, 0.822 ns spread (slow); 0.768 and 0.262 ns fast | `make gray-spread` (lane_sinks, top_ring) |
| Scan shift through every chain | every bit at its length | pass, 14 top chains and 3 partition chains | `make scan-shift` |
| Scan shift through every chain, HEAD RTL | every bit at its length | pass, 14 top chains and 3 partition chains, Verilator and Icarus | `make scan-shift` (lane_sinks, top_ring) |
| Idle standard-cell power | 15% of full load | HEAD RTL: 18.53% on the final netlists of both levels (17.21 of 92.86 mW, typical) (open); 18.60% with the top after its slow round (lane_outline, top_outline); frozen RTL: 52.17% routed (45.48 of 87.18 mW); synthesis netlists 35.34% (frozen), 12.68% (HEAD) | `make idle-power POWER_STAGE=6_final` (lane_sinks, top_ring; top_skew) |
| Drain rate over released epochs | at least 6,400 Mb/s | 6,979.3 Mb/s (`FIGURE drain_mbps`) | bench, workload |
| Marker to first beat | at most 12 core cycles | 11 edges (empty epoch 9) | bench and drain model |
| Coverage | 90% of lines and branches | lane 97.7% and 97.1%, top 98.0% and 97.3%; HEAD RTL by its own bench: lane 98.2% and 98.1%, top 98.2% and 97.5% | lane_skew, top_skew; HEAD bench |
| Mutants caught, partition draw | 85% of 30, 70% of 20 | 26 of 30, 14 of 20; HEAD RTL 26 of 30, 15 of 20 | lane_skew; HEAD bench |
| Mutants caught, top draw | 85% of 30, 70% of 20 | 27 of 30, 16 of 20; HEAD RTL 26 of 30, 17 of 20 | top_skew; HEAD bench |
| Partition utilization | 52% | 51.2% placed | lane_skew |
| Partition outline | set by 52% utilization | 980.16 x 1,020.60 um (1.00 mm2) | lane_skew |
| Die | 2:1, channels at most 60 um | 4,140.96 x 2,071.44 um (8.58 mm2), channels 39.84 to 40.32 um | top_skew |
| Cells | 13,000 a partition, 10,000 top, 62,000 block | 13,263 logic (19,998 routed) a partition; 11,497 logic at the top; 64,549 logic in all levels | lane_skew, top_skew |

## Release

Release 1.0 is not made. `make signoff` from a clean checkout has not been run
on the HEAD design. As a trial of the release bars, `signoff run --release` was
run on the final databases of runs lane_sinks and top_ring (this checkout's
build, flow of 4e87e45, RTL of 3c9dbab):

- ior_lane: SIGNOFF FAIL, 29 passed; failed: mutants. At a release only the
  design's own twelve runs count, and they catch 25 of 30 of the partition's
  draw (83.3% against 85%). The one more survivor than in the run without
  release bars is the receive clock mux's scan clock stuck at 0, which only the
  extra run with ring reads in capture mode catches; the receive root gate's
  scan_mode input stuck at 1 survives both. This is a release miss until the
  twelve runs reach them.
- ior_top: SIGNOFF PASS, 31 checks, record included.

The design is therefore not released, and is signed off only by the two
whole runs without release bars (runs lane_sinks and top_ring).

## Closed and open

Closed:

- Both levels of the HEAD RTL (commit 3c9dbab) end their whole `signoff run`
  in SIGNOFF PASS: the partition with 29 checks (run lane_sinks), the top with
  30, DRC (main decks), LVS and levels included (run top_ring); runs/signoff.csv
  holds their figures. On the same final databases `make flat-timing`,
  `make gray-spread`, `make scan-shift`, `make utilization`, `make xcheck`,
  `make views` and `make reports` pass or are written, and `make clock-skew`
  meets core and ring across the hierarchy (the receive tree does not, below).
- Specification, interface, integration notes and review table, the protocol
  models (`make model`), the Python reference model and generated cases.
- Full RTL of both levels and the self-checking testbench. On the frozen RTL
  the twelve runs pass at both levels on RTL and on both netlists of each
  level of runs lane_skew and top_skew, from signoff's three random starts and
  from all ones. On the HEAD RTL they pass on RTL and on the synthesis
  netlists of both levels, from the same four starts, with extra runs that
  count for coverage and mutants (merge rate, and at the partition ring reads
  in capture mode); coverage and both mutant draws run in CI. For the top's
  gate-level runs the partition's Liberty came from an abstract of its placed
  stage. The partition is simulated as RTL there, so the views give only its
  pins. No final netlist of the HEAD RTL exists, so gate-level simulation of
  final netlists has not been run on it.
- Constraints per level and mode, synthesis with clock gating, the project's
  floorplan, macro, pin, grid, scan, port buffer, placement, clock tree, hold
  repair in both modes, routing, repair rounds on the routed database (with a
  level's own edits: the partition's ring tree delay, core chain trim and core
  sink delay, the top's partition pin drivers, pin and branch alignment and
  its scan_clk gates), a last routed ECO stage at both levels, extraction and final stages (`flow/`). Both levels
  are routed with no router or antenna violation and streamed to GDS.
- signoff's DRC on the top runs the kit's main decks with the partition's
  passing DRC taken for its cells. The kit's extra decks are left out above
  10,000 cells, as a release run does (`extra_rules = false` in
  `signoff/ior_top.toml`). Density rules are not checked at either level,
  since the design carries no metal fill.
- Review items I2 (scan_clk gates), I4 (resets released once before the
  power-on reset) and I5 (register bridge answer without reset, with a bench
  sweep of receive and core resets across a ring read) are fixed, and I6 and
  I7 (a late ring answer, a ring blocked by a stopped clock) are fixed in the
  HEAD RTL with a bench run that failed on the frozen RTL.
- The frozen RTL's build is signed off: each whole `signoff run` ends in
  SIGNOFF PASS (runs lane_skew and top_skew). Every clock tree meets its targets: core
  skew across the hierarchy 0.703 ns against 0.8 and insertion 4.875 ns
  against 5.1, receive 0.398 ns, ring 0.294 ns, partition port skew 0.461 ns
  against 0.5.
- The project's own scripts, each seen to fail on a damaged input from
  `tests/cases/`: flat timing across the hierarchy, the Gray-bus spread report,
  core skew and insertion across the hierarchy (`scripts/checks.mk`), the
  utilization and channel report and the idle-to-load power figure
  (`scripts/power.mk`), the scan shift simulation through every chain and the
  four-state reset simulation (`scripts/sim.mk`).

- Hand-off views and reports of the last signed-off build: `make views`
  writes GDS, abstract LEF, Liberty at three corners, netlists with and
  without supplies, SPEF and boundary SDC of both levels from their final
  databases and reads each back (`scripts/views.mk`); `make reports` writes the
  Gray-bus spread report and the idle-to-load power figure with its breakdown
  by level, domain and group. Both ran on runs lane_skew and top_skew, and
  again on runs lane_sinks and top_ring (HEAD RTL).
- The DR-8 ready crossings are traced on run top_skew (`make ready-trace`) and
  timed from pin to register in flat timing; the review row and the
  specification now state what was built.

Open, each with its figure and cause in `signoff/pending` or the review table:

- The receive tree misses its limits across the hierarchy on the final
  netlists of the HEAD RTL (`make clock-skew`, runs lane_sinks and top_ring):
  2.749 to 3.277 ns at the slow corner against 2.7 ns insertion and 0.5 ns
  skew, because the receive root gate and the mux stand at the middle of their
  sinks and the registers sit behind up to three gate levels. Sign-off's own
  clock checks of the partition pass (rx port skew 0.397 ns).
- Idle power (review item I1): 18.53% of full load on the final netlists of
  both levels (runs lane_sinks and top_ring), against 15%; the frozen RTL's
  routed figure was 52.17%. The tree builder's delay chains ahead of the root
  gates take about a third of the idle power (Specification, section 12.2).
  This is the second of the three attempts that the specification's target
  allows before it stays open with its best figure (the first, run lane_idle,
  gave no routed figure).
- The top's trees are built against the partition's view from before its
  shift round, which adds the partition's ring delay; a routed round of the top
  mirrors that chain afterwards (run top_ring). The ring stations then meet
  their skew (0.321 ns), but the tree builder never balances them itself.
- The DR-8 crossings run partly on Metal3 (run top_ring, `make ready-trace`:
  A 1,288 of 2,038 um, B 869 of 1,900 um; run top_skew: A 1,491 of 2,244 um,
  B 852 of 1,699 um): the Metal5 guides written at global routing are lost,
  except on the segments that a later round reroutes. Timing is met with
  repeaters.
- Thin margins: flat hold at the fast corner is +0.032 ns in both modes, and
  the partition's sign-off hold is +0.035 ns (fast, both modes), runs
  lane_sinks and top_ring.
- The top's Liberty model reads input ports up to 0.67 ns (setup) and
  0.39 ns (hold) better than flat timing at the slow corner (run top_ring,
  `doc/integration.rst`).
- Back-to-back interrupt packets on four lanes are held back by their credits
  (the merge pops one head every 3 core cycles, 38.33 M descriptors/s); DMA
  writes of one beat and more are not (Specification, section 14.4).
- Read against the RTL this session, without a bench run: while a lane's
  receive side sleeps and its core side stays awake (payload beats still in
  the bank), the heartbeat snapshots carry a frozen count, so the lane's
  head_floor stands still until head_floor_idle rises; no document states a
  rate at which the floor must advance. The margin that Specification 6.2
  gives for the idle bound (count - 1, 10 cycles) was not reproduced from its
  own figures (about count - 3 against a bound of count - 17); the bound holds
  either way. Two RTL comments disagree with the RTL (lane_elastic.sv on the
  heartbeat's only user, ior_lane.sv on the time synchronizer's clock); the
  frozen RTL was left unchanged.
- The bench does not reach time-count bits 24 and up (2^24 cycles) or the
  saturation of the CRC and framing-drop counters (65,535 bad packets a lane);
  the code-error counter's saturation is tested. Mutant survivors that change
  nothing at the pins are argued in the run records, not proved.
- Release 1.0 is not made, and `make signoff` has not been run from a clean
  checkout on the HEAD design (a full rebuild of both levels takes longer than
  the time that was left). `signoff run --release` on this build fails the
  partition on its mutant bar (25 of 30 by the design's own runs; see Release). `make views`, `make reports` and the project's
  scripts ran on the final databases of runs lane_sinks and top_ring.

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
| `make views`, `make reports` | hand-off views of both levels from their final databases, read back, and the Gray-bus and idle-power reports |
| `make ready-trace` | routed layers of the DR-8 ready crossings on the final top |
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
