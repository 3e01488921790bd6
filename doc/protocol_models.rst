===============================================================================
Gamelan-IOR protocol models
===============================================================================

1 Drain design checked by the models
===============================================================================

The drain reads a released epoch from its bank, turns every entry into tokens (one per
DMA beat, interrupt or closing beat), fetches payload from the lanes and hands beats to
the side output registers. At most one token is issued per core cycle, in entry order.
A token is issued only when a drain FIFO slot is free for it, and it takes that slot at
issue. Every lane returns payload exactly 3 cycles after the request is at its pin, so
returns arrive in issue order and at most one per cycle, whatever mix of lanes is in
flight. A tag pipeline at the top carries the slot number, the lane and a DMA flag beside
the request. Interrupt and closing beats write their slot at issue and are marked
complete by the same tag pipeline, so every token reaches the FIFO at the same stage.
The closing beat takes its marker and beat count into its slot at issue, because two
closing beats of back-to-back empty epochs can be in flight together.

The stages are listed in the following table. Edges are counted from edge 0, at which
both markers are first captured valid and equal, with both sides ready and no older
epoch in the drain.

======  ===================================================================
Edge    Register loaded
======  ===================================================================
0       marker and marker_valid captured at the west and east edges
1       release at the centre (swap pulse)
2       marker_ready at both edges, top_epoch fixes the entry count,
        drain read of entry 0 registered (speculative)
3       epoch bank read
4       entry buffer
5       payload request toward the lane (pay_rd_en, pay_rd_addr)
6       partition pin register
7       payload bank read
8       partition output register (pay_rd_valid, pay_rd_data)
9       drain FIFO slot
10      beat register at the centre
11      output registers of both sides
======  ===================================================================

The first beat is therefore valid after edge 11, one cycle inside the limit of 12. The
read of entry 0 is made before the entry count is known and is dropped when the epoch is
empty. It cannot meet the merge write of the swap cycle on the single bank port, because
that write is made at edge 2 and the read at edge 3.

The sizes and rules that the RTL must follow are given in the following table.

==========================  =====================  =================================================================
Item                        Value                  Reason
==========================  =====================  =================================================================
Tokens issued per cycle     1                      the sides take one beat per cycle
Entry read-ahead            4                      read loop of 4 cycles at one entry per cycle
Drain FIFO depth            8                      refill loop of 6 cycles after a stall, plus the skid, with margin
FIFO space test             used + reserved < 8    registered counts, the pop of the same cycle not counted
Payload requests in flight  up to 4                any lanes, returns in issue order
pay_free                    last request           same cycle as the entry's last pay_rd_en
done (draining bank empty)  pulse                  registered, in the cycle after the closing token is issued
Skid depth at each edge     2                      the centre sees the enable one cycle late
Centre load rule            skid copy + valid < 2  with the FIFO head complete
Boundary ignore window      2 cycles               after the release decision
==========================  =====================  =================================================================

pay_free is safe in the cycle of the last request because the lane registers both at its
pins at the same edge, the read takes the bank port in the next cycle and reads always
win, so the packer can first write freed beats one cycle after the read. done is raised
as soon as nothing more is read from the draining bank. busy in top_epoch falls at the
edge after done, so the boundary can release the next epoch while the closing beat is
still on its way to the FIFO.

Every signal between the centre and an edge has a register at each end, so the centre
sees the enable of cycle t in cycle t+1. The centre therefore does not pop on the enable.
It keeps a copy of the edge skid count, updated from the delayed enable, and loads its
beat register when the copy plus its own valid beat is below the skid depth. Each edge
loads its output register from the skid first, and while the enable is low it places the
centre's beat in the skid. A one-entry skid under this rule gives half rate.

2 Epoch message model
===============================================================================

The model (epoch_messages.m) is cycle based. Each rule is one core edge with a choice of
inputs: both readies, each processor side's marker action, a merge write of 1 or 2 beats
and a core reset. It contains the marker capture and compare, the ignore window, the
sticky mismatch status, busy and done, both epoch banks with the swap, a drain source
that emits one token per cycle into a 2-slot FIFO, the centre beat register with its
skid copy, and both edges with ready registers, output registers and skids.

Side A always presents the next marker of its sequence. Side B can also present a wrong
one, which is held until accepted and so leaves the block in the mismatch state until a
core reset. A core reset can be taken at any edge and clears every core register. What
was released before it is abandoned by the checker, so any later beat must belong to an
epoch released after the reset.

The following properties are checked.

- Both sides show the same valid and beat in every cycle, and valid is high only when
  both readies were high two cycles earlier.
- marker_ready is high on both sides together, only while the side presents a marker,
  and the marker accepted is the one that was released, once per release.
- Every descriptor merged up to and including the swap cycle is delivered in that epoch,
  once and in merge order, followed by one closing beat with the right marker, beat count
  and entry count. A beat without a released epoch is an error.
- The skid never overflows and the centre's copy of the skid count is exact.
- From every state the block can return to idle with nothing owed (liveness).

The model leaves out the payload latency and the read-ahead of the drain, which the
second model covers, the time stamps and the merge order, and epochs larger than 2
descriptors of up to 2 beats. A run is bounded to 2 releases, counted across resets.

3 Drain pipeline model
===============================================================================

The model (drain_pipeline.m) contains top_drain cycle by cycle: the speculative first
read, the epoch bank with one cycle of read latency, the entry buffer, the request
stage with its beat counter, the tag pipeline, two lanes with pin, bank and output
registers, pay_free at each lane, the drain FIFO with slot reservation, the centre beat
register and both edges. The packer of each lane may ask for the bank port in any cycle
and is refused while a read holds it. Entry contents are chosen when the drain reads
them (interrupt, or DMA of 1, 2 or 10 beats from either lane), so every epoch of up to 2
entries is covered without storing it in advance. Both sides get the same ready here,
because the drain sees only their AND. One-sided stalls are in the first model.

The following properties are checked.

- Beats leave in order with the right entry, beat number (address + 8k), kind, lane and
  payload, and each epoch ends with one closing beat with the right marker and counts.
- A FIFO slot is reserved before its return arrives, pay_rd_valid comes back for every
  request and never without one.
- pay_free reaches each lane once per DMA entry, in order, with its beat count, and the
  packer never writes while a freed beat is still unread.
- Once the first beat of an epoch has been taken, valid never drops while both sides are
  ready until the closing beat (the rate property, as an invariant on the output).
- The first beat is valid within 11 edges of edge 0, and with both sides ready no more
  than 12 cycles pass without a beat while work is pending.

The model leaves out lanes 2 and 3, the payload bank address and its wrap, epochs of
more than 2 entries and DMA entries of other lengths. A run is bounded to 2 releases.
The liveness statement was removed from this model because rumur did not finish its
proof within the time limit. The progress invariant above is used instead.

4 Results
===============================================================================

The runs with the sizes above gave the following results (make model, rumur 2025.02.02,
compiled with cc -O2 -mcx16 -pthread).

=================  ===========  ===========  ========  ==================================
Model              States       Rules fired  Time      Result
=================  ===========  ===========  ========  ==================================
drain_pipeline     1,698,346    7,857,544    221 s     no error, all 5 covers hit
epoch_messages     1,211,294    35,548,752   180 s     no error, all 4 covers hit
=================  ===========  ===========  ========  ==================================

The drain figure is from a run on one thread, the epoch figure from a run on two. The
epoch model covers hit the merge write in the swap cycle, the mismatch status, a full
skid and a release held back by a draining bank. The liveness statement was removed from
the epoch model for the same reason as in the drain model, and the epoch model has no
progress invariant in its place. That a released epoch finishes when both sides become
ready is therefore checked only in the drain model.

5 Counterexamples and seeded faults
===============================================================================

The model runs found the following faults in the first drain design. Each is written as
a scenario that the top testbench can replay.

**Bubble after a stall (fixed).** The centre first popped its FIFO on its delayed enable.
Both readies are low in cycle 3. In cycle 4 the epoch's first beat is at the FIFO head,
the beat register is empty, and the centre still sees the enable of cycle 3 and loads
the beat. In cycle 5 both edges load it (valid in cycle 6), but the centre now sees the
low enable of cycle 4 and does not load. Valid is low in cycle 7 although both sides were
ready. The fix is the skid-count rule of section 1. Test: drop both readies for one cycle
exactly when the first beat of an epoch reaches the centre, and check that valid stays
high from the first beat to the closing beat.

**Gap behind an early interrupt (fixed).** An interrupt beat that was complete at issue
left 4 cycles ahead of the DMA beat behind it, which leaves a gap inside the epoch. Every
token now completes at edge 9. Test: an epoch of one interrupt followed by a 2-beat DMA
entry, with both sides ready, must deliver 3 beats and the closing beat in 4 adjacent
cycles.

The seeded faults in the following table are run by make model. Each must report an
error.

==================  ================  ===================================  ========
Fault               Model             Error reported                       States
==================  ================  ===================================  ========
skid depth 1        drain_pipeline    bubble inside an epoch               45,086
read-ahead 1        drain_pipeline    bubble inside an epoch               21,032
FIFO depth 5        drain_pipeline    bubble inside an epoch               191,634
ignore window 0     epoch_messages    swap while the drain still works     2,017
==================  ================  ===================================  ========

The ignore-window fault releases the same marker a second time from the stale compare in
the swap cycle, when busy is still low. Note that the model bounds mean read-ahead 3 is
not caught (an epoch has only 2 entries), so the read-ahead of 4 rests on the loop count
in section 1. FIFO depths 6 and 7 were not run, so the smallest safe depth is not known
from the model. The ignore window of 1 was not run either.

6 Floor snapshot order
===============================================================================

This point was argued, not modelled. The rx side samples rx_floor and its record write
pointer at the same rx edge and holds both through the handshake. A record written
after that edge belongs to the packet then in progress, whose stamp is the floor, or to a
later packet, whose stamp is larger. A record written before that edge can be older than
the floor. Without the pointer test, a packet stamped 100 whose record is written in rx
cycle 300 and a snapshot of 301 taken in the next cycle reach the core side in either
order. If the snapshot arrives first, the core side shows floor 301 with no visible
record, the merge pops another lane's entry stamped 200, and the record stamped 100
appears afterwards, out of order.

The test must be "the synchronized write pointer has reached or passed the carried
pointer" (modulo the pointer range, within the 16 entries of the queue), not equality.
Because records written after the snapshot are never older than it, passing is safe,
while an equality test misses the pointer when records keep arriving during the
handshake and holds the floor until the watchdog takes the lane offline.
