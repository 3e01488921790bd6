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
table.

=====  ========================================  ========  ========================================  ========================  ==============
ID     Failing case                              Severity  Fix or reason for none                    Covered by                Status
=====  ========================================  ========  ========================================  ========================  ==============
DR-1   Only lane 2 receives at full rate, and    high      Drain reads win the payload bank and the  +test=drain_single_lane   fixed in
       an epoch of ten 32-beat packets from it             packer's input waits in the elastic                                 specification,
       is released. With the packer first at               buffer (1,024 bytes, records in a                                   test planned
       the payload bank, 320 beats take about              16-entry queue). The worst case of 890
       410 cycles (0.78 beats per cycle).                  bytes is derived in the Specification,
                                                           section 14.1.
DR-2   Lane 1 stamps a 32-beat write at 1000,    high      Each lane reports a floor that never      +test=merge_order         fixed in
       at its head near 1165. Lane 0 stamps an             decreases, and a head is popped only                                specification,
       interrupt at 1010, at its head near                 when it is no newer than every other                                test planned
       1030. Popping valid heads puts 1010                 lane's floor. An overlong packet is
       first, in another epoch if the markers              aborted.
       match at 1100.
DR-3   A drops a_ready in cycle 20 only. Edge    high      Ready latency of two, and one enable      +test=stalls              fixed in
       21 still loads beat n from the readies              formed from both registered readies for                             specification,
       of cycle 19, so with a ready latency of             both sides.                                                         test planned
       one B takes beat n twice.
DR-4   Lane 2's bank holds 10 packets and its    high      Each reset now ends in a credit           +test=reset_core          fixed in
       adapter 6 credits. A core reset alone               restart, which voids the adapter's                                  specification,
       clears lane_credit, which grants 16                 credits before any new grant (see                                   test planned
       credits again, so the adapter holds 22              below).
       for 16 buffers.
DR-5   A code violation replaces an SOP. The     high      Each packet sent returns its credit       +test=errors              fixed in
       packet is dropped as a framing error, no            once. A data run without SOP is one                                 specification,
       credit returns, and after 16 such errors            ORPHAN record and returns one credit.                               test planned
       the lane stops.
DR-6   At DESC_DEPTH 8 with 16 credits per       medium    A credit reserves one queue entry and 32  +test=full at DESC_DEPTH  fixed in
       bank, packet 9 finds no queue entry, the            beats, and the unused part returns at     8 and 24                  specification,
       parser stalls and the elastic buffer                the packet's end (Specification, section                            test planned
       overflows with credited packets.                    14.3).
DR-7   An asynchronous core reset drops a_valid  medium    The core reset is synchronized once at    +test=reset_core          fixed in
       8.3 ns and b_valid 9.2 ns after an edge,            the top and reaches every core register                             specification,
       so B takes a beat that A does not.                  asserted and released at a core edge.                               test planned
DR-8   The ready crossing the die was planned    medium    Both ready crossings run on Metal5 with   placed and routed timing  fixed in
       on TopMetal1, which runs north to south             a repeater about every millimetre, about  of the stall path, flat   specification,
       only, while TopMetal2 carries power.                3 ns of the 8.4 ns.                       timing                    runs planned
DR-9   a_data was taken to settle 3.74 ns after  none      Not taken. Port budgets count from the    top timing (sdc,          runs planned
       the edge at the block pin, which fails              mean clock arrival at the registers, so   clocks), flat timing of
       at 4.6 ns of insertion.                             insertion cancels. Registers on port      the port paths
                                                           paths must sit within the sign-off
                                                           window of that mean.
DR-10  The payload bank's 6.5 ns output was      none      Not taken. The beat is registered beside  flat timing of the        runs planned
       taken to the top in one cycle.                      the bank and the trip to the top has a    payload path at both
                                                           cycle of its own (Specification, section  corners
                                                           8.5, edges 7 and 8).
=====  ========================================  ========  ========================================  ========================  ==============

The first fix of DR-4 made the adapter's credit count belong to the link, cleared
only by that lane's receive reset. It has been replaced. Any reset of a lane's
logic, core or receive, now ends in a flush and a credit restart, in which the
adapter discards its credits and acknowledges with K28.3 before any new grant. A
credit can therefore not be granted twice (Specification, section 7.2).

2 Second review
===============

The revised plan was reviewed again in the same way, which gave the five cases in
the following table.

=====  ========================================  ========  ========================================  ========================  ==============
ID     Failing case                              Severity  Fix or reason for none                    Covered by                Status
=====  ========================================  ========  ========================================  ========================  ==============
C1     A stalls for one cycle while B is ready,  high      The valid register loads every cycle      +test=stalls              fixed in
       and B accepts the same beat twice.                  from both registered readies, so a side                             specification,
                                                           accepts exactly when valid is high.                                 test planned
C2     Lane 3's receive clock stops during       high      A watchdog of 256 core cycles, or the     +test=offline_lane        fixed in
       traffic. Its floor stops rising and the             lane's receive reset, takes the lane                                specification,
       merge holds all lanes.                              offline, and an offline lane no longer                              test planned
                                                           bounds the merge.
C3     A bit slip loses alignment mid-packet.    high      A loss of alignment forces a credit       +test=restart             fixed in
       The packet and its credit are lost, and             restart, which the adapter acknowledges                             specification,
       repeated slips use up the adapter's                 with K28.3.                                                         test planned
       credits.
C4     The side ports carry no kind, so a side   high      a_kind and b_kind mark each beat as DMA,  +test=workload, which     fixed in
       cannot tell a closing beat or an                    interrupt or closing.                     checks a_kind             specification,
       interrupt from DMA data.                                                                                                test planned
C5     A descriptor that waits more than 2^31    high      Stamps are extended to 56 bits on the     unit test of the          fixed in
       cycles (18.7 s), for example while the              core side and compared as unsigned        extension and the merge   specification,
       sides present no marker, compares as                numbers.                                  compare across 2^31 and   test planned
       newer than a fresh floor modulo 2^32 and                                                      2^32 (tests/unit)
       is misordered.
=====  ========================================  ========  ========================================  ========================  ==============

3 Status
========

All fixes above are part of the specification. No test or run named here has been
run yet, so all are marked planned. Test names are the ``+test=NAME`` runs of the
top testbench.
