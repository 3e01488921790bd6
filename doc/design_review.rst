..
   ===========================================================================
   design_review.rst   Faults found in the plan and their handling
   ===========================================================================

#########################
Gamelan-IOR Design Review
#########################

1 First review
==============

The plan was reviewed against the requirements alone before design work. Concrete
cases were worked through it step by step and its budgets were recomputed, and each
fault below is shown by its failing case. The results are given in the following
table. Runs named ``+test=NAME`` are runs of the top testbench, and the status
column is explained in section 4.

=====  ========================================  ========  ========================================  ========================  ==================
ID     Failing case                              Severity  Fix or reason for none                    Covered by                Status
=====  ========================================  ========  ========================================  ========================  ==================
DR-1   Only lane 2 receives at full rate, and    high      Drain reads win the payload bank and the  +test=drain_single_lane   bench run passes
       an epoch of ten 32-beat packets from it             packer's input waits in the elastic
       is released. With the packer first at               buffer (1,024 bytes, records in a
       the payload bank, 320 beats take about              16-entry queue). The worst case of 890
       410 cycles (0.78 beats per cycle).                  bytes is derived in the Specification,
                                                           section 14.1.
DR-2   Lane 1 stamps a 32-beat write at 1000,    high      Each lane reports a floor that never      +test=merge_order         bench run passes
       at its head near 1165. Lane 0 stamps an             decreases, and a head is popped only
       interrupt at 1010, at its head near                 when it is no newer than every other
       1030. Popping valid heads puts 1010                 lane's floor. An overlong packet is
       first, in another epoch if the markers              aborted.
       match at 1100.
DR-3   A drops a_ready in cycle 20 only. Edge    high      Ready latency of two, and one enable      +test=stalls              bench run passes
       21 still loads beat n from the readies              formed from both registered readies for
       of cycle 19, so with a ready latency of             both sides.
       one B takes beat n twice.
DR-4   Lane 2's bank holds 10 packets and its    high      Every reset of a lane's logic ends in a   +test=reset_core,         bench runs pass
       adapter 6 credits. A core reset alone               flush and a credit restart. No credit is  +test=reset_rx
       clears lane_credit, which grants 16                 granted from the cycle the flush cause
       credits again, so the adapter holds 22              is seen until the adapter's K28.3 has
       for 16 buffers.                                     completed the restart, and the restart
                                                           voids the adapter's credits.
DR-5   A code violation replaces an SOP. The     high      Each packet sent returns its credit       +test=errors              bench run passes
       packet is dropped as a framing error, no            once. A data run without SOP is one
       credit returns, and after 16 such errors            ORPHAN record, which ends one credit
       the lane stops.                                     and starts a credit restart.
DR-6   At DESC_DEPTH 8 with 16 credits per       medium    A credit reserves one queue entry and 32  +test=full, unit bench    bench run and unit
       bank, packet 9 finds no queue entry, the            beats, and the unused part returns at     of the lane credits at    benches pass
       parser stalls and the elastic buffer                the packet's end (Specification, section  DESC_DEPTH 8, 16 and 24
       overflows with credited packets.                    14.3).
DR-7   An asynchronous core reset drops a_valid  medium    u_core_reset_sync asserts and releases    +test=reset_core          bench run passes
       8.3 ns and b_valid 9.2 ns after an edge,            the core reset at a core edge, two edges
       so B takes a beat that A does not.                  after the pin, so every core register
                                                           enters reset in the same cycle.
DR-8   The ready crossing the die was planned    medium    Each side's ready runs from its edge      make flat-timing, rows    run top_repeat, slow,
       on TopMetal1, which runs north to south             pin to its register beside the drain      DR-8 ready a and b        flat: setup +1.860 ns
       only, while TopMetal2 carries power.                over sg13g2_buf_4 repeaters, in wire      crossing, and make        (A) and +1.664 ns
                                                           segments of 0.66 to 0.92 mm. Metal5 was   ready-trace               (B), hold +0.948 and
                                                           planned, but run top_repeat routes 1,295                            +1.127 ns, met;
                                                           um of A's crossing on Metal3 and 636 um                             Metal5 guides kept
                                                           on Metal5, and 879 um and 883 um of                                 on one segment per
                                                           B's. Each segment is short enough that                              side only (open)
                                                           Metal3 holds the timing (Specification,
                                                           section 14.8).
DR-9   a_data was taken to settle 3.74 ns after  none      Not taken. Port budgets count from the    top timing (sdc,          sign-off of runs
       the edge at the block pin, which fails              mean clock arrival at the registers, so   clocks), flat timing of   lane_close and top_close,
       at 4.6 ns of insertion.                             insertion cancels. Registers on port      the port paths            port skew met in the
                                                           paths must sit within the sign-off                                  functional mode at both
                                                           window of that mean.                                                levels, open in shift
DR-10  The payload bank's 6.5 ns output was      none      Not taken. The beat is registered beside  flat timing of the        placed timing run,
       taken to the top in one cycle.                      the bank and the trip to the top has a    payload path at both      timing +6.205 ns
                                                           cycle of its own (Specification, section  corners                   (lane 0, slow)
                                                           8.5, edges 8 and 9).
=====  ========================================  ========  ========================================  ========================  ==================

The first fix of DR-4 made the adapter's credit count belong to the link, cleared
only by that lane's receive reset. It has been replaced. Any reset of a lane's
logic, core or receive, now ends in a flush and a credit restart, in which the
adapter discards its credits and acknowledges with K28.3 before any new grant. A
credit can therefore not be granted twice (Specification, section 7.2).

2 Second review
===============

The revised plan was reviewed again in the same way, which gave the five cases in
the following table.

=====  ========================================  ========  ========================================  ========================  ==================
ID     Failing case                              Severity  Fix or reason for none                    Covered by                Status
=====  ========================================  ========  ========================================  ========================  ==================
C1     A stalls for one cycle while B is ready,  high      The valid register loads every cycle      +test=stalls              bench run passes
       and B accepts the same beat twice.                  from both registered readies, so a side
                                                           accepts exactly when valid is high.
C2     Lane 3's receive clock stops during       high      A watchdog of 256 core cycles, or the     +test=offline_restart     bench run passes
       traffic. Its floor stops rising and the             lane's receive reset, takes the lane
       merge holds all lanes.                              offline. An offline lane bounds the
                                                           merge only by a head it still shows, and
                                                           a ring access to its receive registers
                                                           ends in the station's time-out.
C3     A bit slip loses alignment mid-packet.    high      Alignment loss, every FRAMING, ORPHAN     +test=offline_restart,    bench runs pass
       The packet and its credit are lost, and             or ABORT record, and outside a restart    +test=errors
       repeated slips use up the adapter's                 wait every other dropped packet force a
       credits.                                            credit restart. The receive side ignores
                                                           K28.3 for 72 receive cycles after each
                                                           request, and the core side takes a
                                                           RESTART_ACK only if it is stamped 32
                                                           core cycles after the latest request.
                                                           No credit is granted during a flush.
C4     The side ports carry no kind, so a side   high      a_kind and b_kind mark each beat as DMA,  +test=workload, which     bench run passes
       cannot tell a closing beat or an                    interrupt or closing.                     checks a_kind
       interrupt from DMA data.
C5     A descriptor that waits more than 2^31    high      Stamps are extended to 56 bits on the     unit benches of the       unit benches
       cycles (18.7 s), for example while the              core side and compared as unsigned        merge compare and the     pass
       sides present no marker, compares as                numbers.                                  stamp extension, at ages
       newer than a fresh floor modulo 2^32 and                                                      just under 2^31 and 2^32
       is misordered.
=====  ========================================  ========  ========================================  ========================  ==================

3 Protocol model findings
=========================

The model runs of the drain found two faults in its first design, and the floor
snapshot rule was corrected while the models were written. They are given in the
following table. The scenarios are written out in the Gamelan-IOR protocol models,
sections 5 and 6.

=====  ========================================  ========  ========================================  ========================  ==================
ID     Failing case                              Severity  Fix or reason for none                    Covered by                Status
=====  ========================================  ========  ========================================  ========================  ==================
M1     Both readies drop for one cycle as the    medium    Each edge has a two-entry skid, and the   drain_pipeline model,     model passes,
       first beat of an epoch reaches the                  centre loads its beat register from a     seeded fault of a         fixed in
       centre. The centre, which pops on its               copy of the edge skid count instead of    one-entry skid            top_drain
       delayed enable, misses one cycle, and               on the delayed enable.
       valid is low once inside the epoch.
M2     An epoch starts with an interrupt and a   medium    Every token completes 4 cycles after      drain_pipeline model      model passes,
       2-beat DMA entry. The interrupt beat,               issue, whatever its kind.                                           fixed in top_drain
       complete at issue, leaves 4 cycles ahead
       of the DMA beats, a gap in the epoch.
M3     Records keep arriving during a floor      medium    A snapshot is applied once the            argued, not modelled      fixed in
       handshake, so the record pointer passes             synchronized record pointer has reached                             lane_elastic
       the value carried with the snapshot. An             or passed the carried pointer.
       equality test never applies it, and the
       lane goes offline after 256 cycles.
=====  ========================================  ========  ========================================  ========================  ==================

4 Implementation findings
=========================

The routed runs, probes and bench runs found seven faults that change the plan's
clocking, power, reset or register access. They are given in the following table
in the same form.

=====  ========================================  ========  ========================================  ========================  ==================
ID     Failing case                              Severity  Fix or reason for none                    Covered by                Status
=====  ========================================  ========  ========================================  ========================  ==================
I1     Lanes send skips only and both sides are  high      Root gates at each partition's receive    make idle-power on the    open
       parked. Standard-cell power was 66.72%              mux and core_clk pin and over the top's   final netlists
       of full load on the routed netlists                 units stop the trees above the unit
       before freeze, 42.71 of its 63.35 mW in             gates, and an idle lane's floor comes
       clock nets (run top_scangate), and                  from the top's count (head_floor_idle,
       52.17% after it (run top_skew).                     Specification, sections 6.2 and 12).
                                                           The synthesis netlists give 12.68%
                                                           (35.34% frozen). The routed build of
                                                           runs lane_root and top_root (the top
                                                           before its repair rounds) gives 19.25%
                                                           (18.08 of 93.91 mW); the top idles at
                                                           32% of its own load, each partition at
                                                           15%. The final netlists of runs
                                                           lane_repeat and top_repeat, whose
                                                           partitions' free delay chains are of
                                                           sg13g2_buf_2, give 16.37% (14.48 of
                                                           88.48 mW).
I2     In shift mode each partition's scan_clk   medium    Each partition's scan_clk pin takes the   make flat-timing, shift   fixed in ior_top
       pin gets the scan clock about 2 ns                  core clock through a gate that only       mode
       before its core_clk pin, which comes                scan mode opens. The gate hangs on the
       through the top's core tree. The                    input of the buffer that drives the
       partitions' receive-to-core                         core_clk pin, so both pins come one cell
       synchronizers miss hold by up to 1.826              after the same net (Specification,
       ns.                                                 section 3). Flat shift hold passes at
                                                           the slow corner (run top_scangate).
I3     Shift-mode hold at the mean scan arrival  low       The scan ports keep 2.0 ns outside the    sign-off slack of run     fixed in the top's
       puts 1.5 ns of delay on the receive                 block in functional mode, where nothing   top_close                 constraints
       chains' scan outputs, which then miss a             uses them (Specification, section 11).
       functional budget of 5.2 ns by 1.6 ns.
I4     From one random start the two-state       medium    The testbench releases every reset for    signoff gatesim,          fixed in the
       gate-level simulation leaves the                    four ring cycles before it asserts the    random starts             testbench
       partition's core reset low from time                power-on reset, so each reset
       zero, so no asynchronous reset branch               synchronizer falls once whatever its
       runs, and registers behind a unit clock             start value. Gate-level simulation then
       gate that stays closed during reset keep            passes every run on both netlists from
       their start value: a lane stops after 8             three random starts and all ones (run
                                                           top_scangate).
       packets. In silicon the reset acts on
       its level.
I5     A receive or core reset takes effect      medium    The register bridge's answer side, its    bench runs reset_rx and   fixed in
       within four ring cycles after the                   req synchronizer, ack and rdata, has no   reset_core                ior_reg_bridge
       partition's register bridge has raised              reset, so a reset after ack leaves the
       ack for a ring read. The answer frame               answer standing until req falls. The
       carries 0x00000000 with hop count 0xFF,             hop-0xFF answer must carry the read data
       in 48 of 63 reads swept across the                  (Interface Specification, section 6.2).
       window, at both bridges.                            Both runs sweep the reset at 20 ns
                                                           steps across the answer window of a read
                                                           at lanes 0 and 3, with 16 bad answers
                                                           each on the old bridge and none now.
I6     Lane 1's receive clock stops one edge     medium    The station withdrew a request at its     bench runs                bench runs pass
       after its register bridge has started a             time-out that the domain may still carry  offline_restart and
       read of register 8. The station answers             out. Each domain's request and command    ring_stopped_domain
       0xFE, takes the next frame for that                 now stay up until the domain answers,
       domain, a read of register 10, and the              and an answer that arrives after the
       read of register 8 answers it as                    time-out is dropped. A domain takes a
       00000001 under hop count 0xFF.                      new request only after its ack has
                                                           fallen (Interface Specification, section
                                                           6.2).
I7     Lane 2's receive clock stops while its    medium    A station is idle after its reply         bench runs                bench runs pass
       bridge holds ack high for a read. The               whether or not its domain has lowered     offline_restart and
       station waits in its release state for              ack. The lane station keeps one           ring_stopped_domain
       ack to fall and forwards no frame, so no            handshake per domain, so only the
       station answers until the clock runs                stopped domain answers by time-out and
       again.                                              the core registers stay readable.
=====  ========================================  ========  ========================================  ========================  ==================

5 Status
========

All fixes above are part of the specification. The status column states only what
exists now, as follows.

- "bench run passes" means that the named run of the top testbench passes in
  signoff run --only design,bench at both levels (the partition is tested where it
  stands in the top). All twelve runs (workload, idle, reset_core, reset_rx,
  reset_ring, stalls, markers, errors, full, drain_single_lane, merge_order and
  offline_restart) pass, and so do the unit benches in tests/unit. Run
  offline_restart ends with the ring accesses to stopped receive domains of I6 and
  I7, which +test=ring_stopped_domain also runs on its own. That run is not one of
  the twelve that signoff runs.
- "model passes" means that the Murphi models drain_pipeline and epoch_messages ran
  without error with the sizes of the Specification, sections 8.3 and 8.4. Every
  bench run checks that valid never drops inside an epoch in a cycle whose readies
  were both high two cycles earlier, which M1 and M2 would break, but no run
  replays their exact counterexample cycles.
- "placed timing run" means that placed timing exists for both levels. In run
  placed_d8, with ideal clocks at the slow corner, the worst setup slack was
  +1.078 ns in ior_lane and +0.132 ns in ior_top.
- Runs lane_close and top_close routed both levels to GDS, and each had a whole
  sign-off run. Their figures and the flat timing of both are in the run
  records.
