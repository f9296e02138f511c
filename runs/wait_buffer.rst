Wait-buffer arbitration while a replay is awaited
=================================================

These are testbench runs of the RTL, not flow runs.
They decided the wait buffer's arbitration while the replay control has a hole outstanding (review cases S7 and S8).

The failing case
----------------

Until commit 7687cbf the write won every wait-buffer meeting while a replay was awaited.
The new ``hole_drain`` run stores 17 flits behind flit N (its NAK reaches the transmitter 300 cycles late) and fails the first, third or sixth new flit j after N's replay.
On the RTL of commit 4148418 the flits between N and j left at the input rate in all three rounds::

   j the new flit 1 after the replay: 17 stored, 17 flits ahead of j, 272 beats in 308 cycles (0.883 a cycle), idle cycles before each: 3 0 4 3 2 2 2 3 2 2 3 2 2 2 3 2 2
   j the new flit 3 after the replay: 17 stored, 19 flits ahead of j, 304 beats in 345 cycles (0.881 a cycle), idle cycles before each: 3 0 0 0 0 0 0 0 2 2 3 2 2 2 3 2 2 3 2
   j the new flit 6 after the replay: 17 stored, 22 flits ahead of j, 352 beats in 400 cycles (0.880 a cycle), idle cycles before each: 3 0 0 0 0 0 0 0 3 2 2 3 2 2 2 3 2 2 3 2 2 2
   ERROR cycle 2246: port 0: the 17 flits ahead of the awaited replay left in 308 cycles, expected one beat a cycle

The engine trails the writer by one macro and reaches each macro 2 or 3 cycles before the writer leaves it.
Getting past the writer costs somebody about 30 cycles, whichever of the two waits, so the question is who pays and when.

Trials
------

The trials ran on a copy of the RTL outside the repository, whose limits were read from plusargs, with ``hole_drain``, ``overtaken``, ``awaited`` and ``drain``.
A wider sweep, also outside the repository, ran the ``overtaken`` case with 9 to 20 stored flits, 0 to 2 new flits before j and 6 to 18 after it on all eight ports (3,744 cases), and ``hole_drain`` with NAK delays of 200 to 400 cycles and j the first to ninth new flit (45 rounds).

=====================================================  ===============  ====================  =======================  ==========================
rule while a replay is awaited                         ``hole_drain``   ``overtaken``         sweep, ``overtaken``      sweep, ``hole_drain``
=====================================================  ===============  ====================  =======================  ==========================
write wins every meeting (commit 4148418)              0 of 3 rounds    0 of 22 over, 10      not run                  not run
read wins as with no replay awaited                    3 of 3           10 of 24 over, 26     not run                  not run
take with a lead of 13, keep with 12 (commit 7687cbf)  3 of 3           0 of 22 over, 10      0 of 1,632 over, 10      24 of 45 at one beat a cycle
take with 2D + r >= 28, keep with 6 (commit 46be320)   3 of 3           0 of 22 over, 10      13 of 1,736 over, 14     29 of 45
as above, keep with 13 in an overtake begun with no    3 of 3           0 of 26 over, 10      0 of 1,728 over, 10      29 of 45
hole and the flit after it (commit cdb76a6)
=====================================================  ===============  ====================  =======================  ==========================

The ``overtaken`` run had 36 cases (22 or 24 counted) in every row but the last, where it has 44 (26 counted).

A first copy, whose lead was one cycle late when a hole opened, passed ``overtaken`` with fixed limits of 8 and above and ``hole_drain`` with 14 and below.
With the fixed limit of 13 the estimate in the specification (Derived sizes, RX ring) left one beat uncovered at 13.
The rule 2D + r >= 28 counts the writer's beats left, so it takes the first meeting of a drain, where the writer has just begun a flit, with as few as 7 flits left.
Its keep limit of 6 let an overtake that had begun before j's hole opened go on into its second macro: with 9 stored flits, 2 new flits before j and 8 after it, j's replay left 14 cycles after its last beat on all eight ports.
Keeping a macro in such an overtake only with a lead of 13 brought those cases back to 10.
The ``overtaken`` run now runs that case on every port as well (s = 9, n = 2, k = 8 or 9).

What is left
------------

In 16 of the 45 ``hole_drain`` rounds of the sweep the engine met the writer with a lead too short to overtake, and the flits left ahead of j leave at the input rate: 0.938 to 0.995 beats a cycle over the flits between N and j.
An overtake that begins before a hole opens is not judged, because a rule that held the engine behind the writer with no hole outstanding would drain a backlog only at the input rate, which the ``drain`` run forbids.
The forward bound of an awaited replay therefore rests on the estimate and on the cases run, not on a proof.
The pipeline model checks order, the ring's capacity and liveness with the same rule at its size, but not latency.
