Current-LLR replay models
=========================

The replay rules of the port slice are checked in two Murphi models before ``llr_replay_ctrl`` is written.
``model/llr_link.m`` models the messages between the far transmitter and one port, and ``model/llr_replay_pipe.m`` models the replay-control pipeline of one port cycle by cycle.
Both are cut down to the smallest size at which requests meet, and both are checked exhaustively by rumur.
``make model`` generates, compiles and runs them, and fails if either reports an error or runs past five minutes.
The message model is run twice, as written and with three failed flits and no lost message or reset (``llr_link_fails``, made from the same file by the make target).

Message model
-------------

What is modelled
~~~~~~~~~~~~~~~~

The transmitter keeps a window of unacknowledged flits, sends new flits while the window has room, releases flits on an ACK, resends a NAKed flit that it has sent and not released, and ignores a NAK of a number that it has not sent yet.
On a sync request it sends a sync flit carrying its oldest unacknowledged number (or its next number) and then resends every unacknowledged flit in order.
Resends of NAKed flits go before new flits, in any order among themselves.

The forward link and the return path are in order.
Any flit can arrive failed, and any ACK, NAK or sync request can be lost, within the fault budget below.

The receiver follows the replay rules of the specification: the sync handshake, holes and the hole walk, the NAK of a failed flit, a failed flit taken as the awaited replay while a hole is outstanding, replay taken and the new flit retried bit, the three cases of the retry timer, and one ACK a flit from ``next_ack``.
A flit is accepted in one step.
The forwarding engine's last beat leaving for the egress queue is a second step, at which the slot is released and ``next_fwd`` advances.
The last beat leaving the cluster is a third, at which the flit is delivered and its ACK is sent.
The second step waits until the flit before has left the cluster, because the egress path holds fewer beats than a flit.
The retry timer can fire at any time at which one of its cases holds, so every timeout from the shortest up is covered.
A receiver reset in mid-traffic clears the port, the flit between the second and third steps included, while the transmitter keeps its state.

Sizes
~~~~~

================================  ============  ===============
quantity                          model         design
================================  ============  ===============
window (slots)                    4             64
sequence numbers                  16            1,024
flits on the forward link         2             any
messages on the return path       2             any
failed flits                      2 (3)         any
lost return messages              1 (0)         any
receiver resets                   1 (0)         any
faults in one run                 3             any
================================  ============  ===============

Figures in parentheses are those of ``llr_link_fails``.

Each flit number also carries a lap bit, so a flit from an earlier lap with the same sequence number would be caught at the output.
All numbers are stored relative to the transmitter's oldest flit, which folds rotated states into one.
This is exact because every comparison in the rules is modular, but as a result the wrap from 1,023 to 0 itself is exercised only in the testbench.

The model leaves out the beat-level pipeline, the wait-buffer arbitration, the write of a stored flit (a stored flit is complete at once), and the beats of the egress queue and the uplinks, which it holds as one flit between the engine and the cluster's exit.
A held flit is treated as a stored one, because the engine takes it in the same order.
Three failed flits, which the case "fail 5, fail its replay, fail 10" and both cases of replay taken below need, are checked only without a lost message or a reset.
Two failed flits with a lost message and a reset, and three with either, are left out, because each run must finish within five minutes and both together took longer than that in the liveness proof.

Checks
~~~~~~

- Every flit leaving for the egress is the next number in order, with the lap bit that the transmitter sent.
  After a reset, a flit forwarded before the reset may be forwarded again (see below), but no number is skipped.
- The transmitter never gets an ACK of a number that it has not sent or has released, or a NAK of a number that it has released.
- A slot is claimed only when empty, and a claimed slot holds its own number within the window.
- ``next_new`` stays within the window and at most one number ahead of the transmitter's next number.
- ``next_ack`` trails ``next_fwd`` only by the flit between the engine and the cluster's exit.
- While replay taken is clear, every flit that the transmitter holds is below ``next_new``, already forwarded, on the link, NAKed or due for a resend, so none is lost beyond ``next_new`` without a later flit to show it.
- Every reachable state has a successor (rumur's stuck deadlock check).
- From every reachable state, a state can be reached in which every flit sent has been acknowledged, the links are empty and the port is synchronized (rumur liveness).

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Three counterexamples were found against the rules as first written, and three more against later rules.
Each constant below switches its change off when set to 0.

Forwarding again after a reset (``REDELIVER_AFTER_RESET``).
The port forwards flit 0, its ACK is lost, and the port is reset.
After the handshake the sync flit carries 0, because the transmitter has not released it, and flit 0 is forwarded a second time.
The port keeps no state across a reset, so no rule can prevent this.
It was decided to allow it: after a reset, every flit forwarded before the reset whose ACK had not reached the transmitter can be forwarded again.
The model checks that nothing is skipped and that a repeated flit is at most two windows behind.

Failed flit with the window full (``FULL_WINDOW_FIX``).
The port sends a second sync request while the first sync flit is on its way, so the transmitter sends two sync flits.
The port synchronizes on the first and accepts flits 0 to 3, which fills the window (``next_new`` = 4).
The second sync flit then arrives failed, no hole is outstanding, and it is taken as new: NAK 4, ``next_new`` = 5, which is outside the window.
At full size this is ``next_new`` = ``next_fwd`` + 65, and the hole bitmap then aliases a number outside the window onto a slot inside it.
With the check on ``next_new`` removed, the model found no loss or hang from this, only ``next_new`` two ahead of the transmitter.
The rule was changed: a failed flit with no hole outstanding and ``next_new`` = ``next_fwd`` + 64 is dropped without a NAK, because the transmitter cannot have sent a new flit beyond the window.

Stale sync flit after a reset (``RESET_QUIET_FIX``).
The port sends two sync requests, the transmitter answers both with sync flits carrying 0, each followed by a resend of flit 0.
The port synchronizes on the first, forwards 0, and its ACK reaches the transmitter, which releases 0.
The port is reset before the second sync flit arrives.
It then synchronizes on that stale sync flit with ``next_fwd`` = 0, while the transmitter's oldest flit is 1.
The stale resend of 0 arrives failed and is taken as new, so the port NAKs 0, which the transmitter has released and ignores.
The retry timer NAKs 0 forever and the port hangs.
If the stale resend arrives good instead, flit 0 is forwarded again and the transmitter gets an ACK of a released flit.
Two sync flits can be on the link when the retry timeout is shorter than the round trip, or when resets follow each other within a round trip.
A first fix was tried and rejected: the transmitter answered a NAK of a released number with a sync flit, and a port took a sync flit ahead of ``next_fwd`` as a new start.
It hung when the stale gap was a whole window, because every later flit was then beyond the window and no NAK was sent.
The rule was changed instead: after reset the port drops every flit, sync flits included, for ``RETRY_TIMEOUT`` cycles, and sends its first sync request at the end of that time rather than in its first cycle.
Because ``RETRY_TIMEOUT`` is longer than the round trip, every sync flit and sync request sent before the reset has then arrived.
The model lets the quiet time end only when no sync flit, sync request or pending sync answer is left in flight.

ACK before the flit has left the cluster (``ACK_AFTER_DEPARTURE``).
The port synchronizes at 0 and accepts flit 0, whose last beat leaves for the egress queue, and the ACK of 0 is sent at that step.
The transmitter releases 0, and the port is reset while 0 is still in the egress path.
After the handshake the sync flit carries 1, and flit 1 is delivered while 0 never is.
The rule was changed: a flit's ACK is sent when its last beat leaves the cluster, and carries ``next_ack``.
With the ACK later than the advance, the full window is measured from ``next_ack``, which is the transmitter's view of it.

Failed flit NAKed as new after a taken replay (``FAILED_KEEPS_TAKEN``).
Flit 0 fails (NAK 0, ``next_new`` = 1), flit 1 fails and is taken as the replay of 0 (replay taken set), and the replay of 0 arrives.
New flit 2 then fails with no hole outstanding, so the port NAKs 1, moves ``next_new`` to 2 and, under the old rule, clears replay taken.
Flit 2 is then lost with nothing to show it.
The rule was changed: a failed flit leaves replay taken as it is.

Resend of ``next_new`` taken for a new flit (``RETRIED_KEEPS_TAKEN``).
Flit 0 fails, and flits 1 and 2 fail and are both taken as the replay of 0.
The replay of 0 fills the hole, the retry timer NAKs ``next_new`` = 1, and the resend of 1 arrives good at ``next_new``, which under the old rule cleared replay taken.
Flit 2 is then lost with nothing to show it.
The rule was changed: the retry timer's NAK of ``next_new`` sets the new flit retried bit, and a flit at ``next_new`` clears replay taken only while that bit is clear.
Both cases need three failed flits, and the message model first allowed two.
A third rule, clearing replay taken when a retry of ``next_new`` goes unanswered until the next expiry, was not taken, because with ``RETRY_TIMEOUT`` below the round trip the answer can still be on its way.
It was not run in the model.

The following were decided while writing the model, where the rules were silent.

- A sync flit is never seen as a sync flit when it fails, so a failed sync flit after synchronization counts as a failed flit (rule 6).
- The transmitter ignores a NAK of any number inside its window that it has not sent yet.
- A held flit counts as claimed, so a copy of it is a duplicate and its number is not a hole.

Pipeline model
--------------

What is modelled
~~~~~~~~~~~~~~~~

One rule fires per clock cycle, with three inputs: whether a beat arrives, whether the egress refuses to take a beat this cycle, and what a flit turns out to be when its verdict is known.
A flit's number is chosen at its verdict: the transmitter's next new number (within the window), the oldest missing number, a lost new flit, or a duplicate.

The model holds the RX ring as a queue of flits with their beats, the verdict delay, ``next_fwd``, the claimed bitmap, the per-slot count of beats written (the complete bit) and read, the wait-buffer slots in two single-port macros, the forwarding engine, the read data in flight, and the egress queue.
Arrivals are limited to three beats in any four cycles.

Each cycle does, in order: the egress queue passes a beat on unless it refuses; read data from the previous cycle enter the egress queue; verdicts that are due are made known; the held flit goes to its slot if the engine stalls; the engine and the ring head request their macros; each macro is arbitrated; the ring head moves one beat (cut-through or write) or drops a whole flit; the engine reads one beat; the engine start and the head decision are made for the next cycle; and a beat may arrive.

The engine streams from a request for a flit's first beat made in the cycle after it finished the flit before, read or cut through, for as long as it requests a read in every cycle.
When the engine's read and the ring's write meet on a macro, the read wins only while the engine streams, and in a macro that it did not read in the previous cycle only while the ring holds at most the overtake limit.
While a hole is outstanding, the read takes the writer's macro only while twice its lead, the flits from ``next_fwd`` to the oldest hole, plus the beats of the writer's flit not yet written reach the take cover, and keeps its own only with at least the keep lead, or the free keep lead in an overtake begun with no hole outstanding and in the flit after it.
Otherwise the ring's write wins.
The model sees a hole in the cycle in which it opens or closes, while the RTL registers it and sees it two cycles later.
A stored flit is read only after its last beat is written.
A cut-through flit whose beat finds the egress queue full is spilled: its remaining beats are written into its slot and the engine finishes it from there.
The next flit in order is held while the engine drains the flit before it and is then cut through, unless the engine stalls, in which case it is written into its slot.
A flit is never held while the engine is stalled.
The engine reads only if the egress queue has room for the beat, counting the read in flight.

Sizes
~~~~~

================================  =================  ================
quantity                          model              design
================================  =================  ================
beats a flit                      2                  16
arrival limit                     3 in 4 cycles      7 in 8 cycles
verdict after the last beat       2 cycles           4 cycles
slots                             4 in 2 macros      64 in 4 macros
sequence numbers                  8                  1,024
egress queue                      2 beats            6 to 12 beats
new flits                         8                  any
lost flits                        1                  any
egress refusals                   4                  any
ring capacity                     6 beats            48 beats
hold limit                        4 beats            32 beats
overtake limit                    4 beats            20 beats
take cover                        7                  28
keep lead                         2 flits            6 flits
free keep lead                    3 flits            13 flits
================================  =================  ================

The ring capacity is scaled the way the specification derives it: one flit waiting for its verdict (2 beats) plus the arrivals in the verdict delay and the longest overtake (2 + 2 x 2 - 1 = 5 cycles at 3/4, rounded up to 4 beats).
The hold limit is two flits, the held flit and one behind it (2 + 2 beats, and 16 + 16 at full size).
The model was first written with the limit read as one flit and one verdict delay of arrivals (16 + 4 at full size), which coincides with two flits only at this size; the design uses two flits, because the smaller limit stopped the return to cut-through in the testbench.
The overtake limit is one flit waiting for its verdict and the arrivals in the verdict delay (2 + 2 beats, and 16 + 4 at full size), to which an overtake adds at most 2 beats (27 at full size).
At this size the ring also stays within its capacity when the overtake limit or the need to stream is taken out, so both rest on the testbench, where the ``contention`` run overflowed the ring without the limit.
With reads that always win, the model overflows the ring.
In the model a read takes the writer's macro while a replay is awaited only with a lead of 3, the most that four slots leave ahead of a hole, and keeps its own with 2, so that both limits are reached; at full size they are derived in the specification (Derived sizes, RX ring).
At this size a cover of a read refused by the free keep lead alone was never reached, so that rule rests on the testbench's ``overtaken`` run.

The model leaves out the FEC and CRC, the route lookup, NAKs and ACKs, the credit loop behind the egress queue with the ACK counter that it times, and the rows of a slot within its macro.
Only one beat enters the egress queue in a cycle, so a ring beat waits one cycle when read data land in the same cycle.
That wait is not counted as a stall and does not spill the flit.

Checks
~~~~~~

- The ring never holds more than its capacity.
- A slot is claimed only when it holds no unread beats, and only the flit that claimed it writes into it.
- Beats enter the egress queue in flit order and in beat order within each flit.
- Every reachable state has a successor, and from every reachable state the ring, the slots, the engine and the egress queue can all become empty (rumur liveness).
- Covers confirm that a read loses its macro to the ring, a write loses its macro to a streaming read, a read takes the writer's macro at a flit boundary, also while a replay is awaited, a write wins a kept macro near an awaited hole, a cut-through flit spills, a flit is held and then cut through, a held flit goes to its slot on a stall or as the ring fills, and the ring reaches its capacity.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Ring overflow with held flits (``HOLD_LIMIT``).
Under the rules as first written (no hold limit) the ring exceeded its capacity with no lost flit at all.
Flits 0 to 6 arrive in order at the full rate.
The egress refuses in cycles 8 and 9 while flit 1 is cut through, so flit 1 spills into its slot.
Flit 2 is held while the engine drains flit 1, and is cut through from cycle 11.
The egress refuses again in cycles 13 and 14, flit 2 spills, and flit 3 is held behind it.
Each episode leaves the ring's read port idle while the held flit waits, and the read data landing in the egress queue delay the next cut-through by a cycle.
At cycle 17 the ring holds 7 beats against a capacity of 6.
The peak grows with the number of refusals, so the ring has no bound under this rule:

==============================================  ============  ==========
configuration (2-beat flits unless stated)      no limit      limit
==============================================  ============  ==========
6 flits, 1 lost, 2 refusals                     8             not run
8 flits, 1 lost, 4 refusals                     11            6
10 flits, 2 lost, 6 refusals                    15            6
3-beat flits, 7 flits, 1 lost, 4 refusals       13 (cap. 9)   8
8 flits, 1 lost, 4 refusals, no holding at all  5             5
==============================================  ============  ==========

The rule was changed: a flit is held only while the ring holds at most 20 beats, and a held flit is written into its slot as soon as the ring holds more.
In the model the limit is 4 beats (5 with 3-beat flits), the peak then stays at the derived capacity, and a held flit is still cut through (the cover is hit).
The full-size overflow is inferred from the scaled model and has not been run at full size.
The return to cut-through after a replay drain is not checked by the model, because the model does not measure latency.

The following were decided while writing the model.

- A decision made at the ring head takes effect from the next cycle, so a cut-through starts the cycle after the verdict.
- The engine is stalled when it has a beat to send (a complete slot with unread beats, or a cut-through beat) and the egress queue is full.
- A cut-through flit spills at the first beat that finds the egress queue full, and the spilled beats keep their beat numbers in the slot.

Results
-------

The models of commit cdb76a6 were run with ``make model`` (rumur v2025.02.02-1, cc 12.4.0, four threads) on a machine shared with a layout run.

==================  ===========  =============  =======  ==========
model               states       rules fired    time     result
==================  ===========  =============  =======  ==========
llr_link            7,203,792    27,833,150     206 s    no error
llr_link_fails      2,348,873    8,554,398      72 s     no error
llr_replay_pipe     73,742       241,667        4 s      no error
==================  ===========  =============  =======  ==========

Most of the message model's time goes to the liveness proof after the search.
The same ``llr_link`` took 85 s in an earlier run at a lower load, so its margin to the five-minute limit depends on the machine's load.
The counterexamples above came from runs with the constant in question set to 0, recorded in the model runs record.
