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

Both demands on the same inputs
-------------------------------

The ``hole_drain_sweep`` and ``late_hole`` runs hold the flits ahead of an awaited replay to one beat a cycle and every awaited replay whose earlier flits have left to the 12-cycle bound, on the inputs of the 45-round sweep above and of an awaited replay after an overtake that ended before its hole opened.
On the RTL of commit cdb76a6 both fail (``make bench-misses``)::

   test=hole_drain_sweep  BENCH FAIL (1 errors)
                          rounds at one beat a cycle: 29 of 45
                          ERROR cycle 69048: port 0: idle cycles ahead of an awaited replay in 16 of 45 rounds, worst d 400 g 7 with 28 idle cycles in 492
   test=late_hole         BENCH FAIL (3 errors)
                          late hole s 12 n 24 k 7: the flit before j left the slice 8 cycles before j's decision, j's first beat on the uplink 14 cycles after its last beat
                          late holes: 289 of 450 cases with the earlier flits gone by j's decision, 1 of them over 12 cycles, worst 14
                          ERROR cycle 48579: overtaken shape s 10 n 10 k 8: j's first beat on the uplink 13 cycles after its last beat, bound 12

A log of the wait buffer's meetings on port 0 (a probe outside the repository) shows the 12/24/7 case.
The engine overtook the writer while no replay was awaited, and the ring rose to 41 beats.
34 cycles after that overtake ended, with j's replay awaited and a lead of 7, the writer began a flit in the macro that the engine was reading and waited 14 cycles for it, while the ring rose from 23 to 35 beats.
The last case, s 10, n 10, k 8, came from a sweep of the ``overtaken`` shape outside the repository (9 to 24 stored flits, 0 to 10 new flits before j, 4 to 30 after it, 4,752 cases), where it was the only case over the bound.

The same runs then ran on a copy of the RTL whose limits were read from plusargs, as in the trials above.

The columns give the rounds of ``hole_drain_sweep`` at one beat a cycle, its rounds in which j's replay took more than 12 cycles, the cycles of j's replay in ``late_hole``'s first case (12 stored, 24 new flits before j, 7 after), the counted cases, those over 12 cycles and the worst of its 450 cases, the cycles of its last case (10 stored, 10 before j, 8 after) and the same three figures for ``overtaken``.

=====================================  ======  ==================  ===========  ===========  ===========  ==========
rule while a replay is awaited         rounds  j over 12           12/24/7      450 cases    10/10/8      overtaken
=====================================  ======  ==================  ===========  ===========  ===========  ==========
read wins as with no replay awaited    45      9, 13 to 26 cycles  14           307, 88, 33  13           32, 16, 26
lead rule (commit cdb76a6)             29      none                14           289, 1, 14   13           26, 0, 10
take with 2D + r >= 24, keep with 8    31      none                not counted  273, 0, 10   not counted  26, 0, 10
write wins every meeting (4148418)     8       none                not counted  276, 0, 10   not counted  26, 0, 10
=====================================  ======  ==================  ===========  ===========  ===========  ==========

"Not counted" means that the flit ahead of j left after j's decision, because the engine had been held behind the writer, so the case does not count against the bound.
An engine that wins every meeting gives the flits ahead of the hole one beat a cycle in all 45 rounds, and in 9 of those same rounds j's replay then leaves 13 to 26 cycles after its last beat although every earlier flit has left.
The first is d 250, g 4, with j's replay at 13 cycles, where the lead rule waits for the writer and leaves 18 idle cycles ahead of j.
In the meeting log of the worst round of the lead rule, d 400 g 7, the read lost every meeting from a lead of 12 down, and each flit from then on left 2 or 3 idle cycles on the uplink, so on these inputs only the first row leaves none.
Every rule tried lies on the same line, and a sweep of take limits from 20 to 28 outside the repository, which held the 45 rounds to the three-round run's check, moved along it: a limit of 20 gave 33 of 45 rounds and 22 cases of the wide sweep over the bound (worst 17), a limit of 24 gave 31 rounds and 1 case (13).
No rule of the wait buffer's arbitration therefore meets both demands on these inputs: at a meeting the only choice is which of the engine and the writer waits, and a writer that waits can be late for the next replay.
A keep limit of 8 removes the late case of ``late_hole`` only by holding the engine back until the case no longer counts.
The RTL is unchanged, and both runs stand as misses.
