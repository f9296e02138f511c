Replay model checks
===================

Tools were rumur v2025.02.02-1 and cc (Debian 12.4.0-5) 12.4.0.
Every verifier was generated with ``--deadlock-detection stuck --value-type int16_t`` and compiled with ``cc -O2 -mcx16 -pthread``.
The wider value type is needed because the modular differences go negative before the modulo.

Final runs
----------

``make model`` was run on commit cdb76a6, whose pipeline model takes the writer's macro while a replay is awaited only when twice the lead over the oldest hole plus the writer's beats left reach 7, keeps its own with a lead of 2, or 3 in and after an overtake begun with no hole outstanding, with the verifier's four threads, beside a slice layout run:

.. code-block:: text

   make model
   model llr_link
           7203792 states, 27833150 rules fired in 206s.
   model llr_link_fails
           2348873 states, 8554398 rules fired in 72s.
   model llr_replay_pipe
           73742 states, 241667 rules fired in 4s.

All three reported "No error found", with every cover hit: in the pipeline model the read took the writer's macro at a flit boundary 1,566 times, twice of them while a replay was awaited, and the write won a kept macro near an awaited hole 42 times.
A cover of a read refused by the keep limit of an overtake begun with no hole outstanding was tried with the committed limits and five other sets and never reached at this size, so it is not in the model.

The run before it, with the wait-buffer rule that gave the write every macro meeting while a replay was awaited, with the verifier's four threads, beside a slice layout run:

.. code-block:: text

   make model BUILD=/var/cache/current-llr/t32m
   model llr_link
           7203792 states, 27833150 rules fired in 245s.
   model llr_link_fails
           2348873 states, 8554398 rules fired in 73s.
   model llr_replay_pipe
           62472 states, 204829 rules fired in 4s.

All three reported "No error found", with every cover hit, the read taking the writer's macro at a flit boundary 826 times in the pipeline model.
The message model has no configuration requests, so the rule that a request's ACK follows its response is not in it.

The run before it, with the ACK at the cluster's exit and the new rules of replay taken:

It was made with three verifier threads, on a machine shared with other jobs (load average 11 to 14):

.. code-block:: text

   make model RUMUR_FLAGS="--deadlock-detection stuck --value-type int16_t --threads 3"
   model llr_link
           7203792 states, 27833150 rules fired in 265s.
   model llr_link_fails
           2348873 states, 8554398 rules fired in 79s.
   model llr_replay_pipe
           51054 states, 164744 rules fired in 2s.
   real    6m3.692s

All three reported "No error found", with every cover hit.
The same ``llr_link`` had taken 85 s on three threads earlier, at a lower load.
``llr_link`` with three failed flits as well as the lost message and the reset (8.8 million states) was stopped after 186 s of its liveness proof, with 8.5 million states still to prove, and the third failed flit went into ``llr_link_fails`` instead.
A first version with a transmitter that could end its burst, and a liveness property that then required every flit to be acknowledged, was stopped at 17.6 million states in its liveness proof; the invariant on replay taken replaced it.

The earlier final run, before these changes, was made with four verifier threads:

.. code-block:: text

   rumur --deadlock-detection stuck --value-type int16_t --threads 4 --output build/model/llr_link.c model/llr_link.m
   cc -O2 -mcx16 -pthread -o build/model/llr_link.bin build/model/llr_link.c
   rumur --deadlock-detection stuck --value-type int16_t --threads 4 --output build/model/llr_replay_pipe.c model/llr_replay_pipe.m
   cc -O2 -mcx16 -pthread -o build/model/llr_replay_pipe.bin build/model/llr_replay_pipe.c
   model llr_link
           5616847 states, 20540589 rules fired in 202s.
   model llr_replay_pipe
           51054 states, 164744 rules fired in 3s.
   real    3m35.222s

Both reported "No error found", with every cover hit.
A separate run of the same message model on a quieter machine took 187 s, of which about 41 s was the search and the rest the liveness proof.

To show that the target fails on a bad model, the pipeline model with the hold limit removed was run through the same target:

.. code-block:: text

   make model MODELS=llr_replay_pipe MODEL_SRC=build/model/bad BUILD=build/model/badrun
   invariant "ring within its capacity" failed
   15892 states, 41338 rules fired in 0s.
   model llr_replay_pipe failed (exit 1)

``make`` exited with status 2.

Counterexamples
---------------

Each change to the rules was switched off in turn and the model run single-threaded, so that the search is breadth-first and the trace the shortest.
Numbers in the traces below are written as absolute flit numbers.

===========================  ===============================================  ===========
constant set to 0            first error                                      states
===========================  ===============================================  ===========
``REDELIVER_AFTER_RESET``    flit delivered out of order, lost, duplicated    27,896
                             or stale
``ACK_AFTER_DEPARTURE``      flit delivered out of order, lost, duplicated    48,921
                             or stale
``FAILED_KEEPS_TAKEN``       a lost flit beyond ``next_new`` leaves replay    2,062
                             taken set (``llr_link_fails``)
``RETRIED_KEEPS_TAKEN``      a lost flit beyond ``next_new`` leaves replay    26,721
                             taken set (``llr_link_fails``)
``FULL_WINDOW_FIX``          ``next_new`` stays within the window              20,664
``RESET_QUIET_FIX``          ``next_new`` at most one ahead of the             5,289
                             transmitter
``HOLD_LIMIT`` = 99          ring within its capacity                         12,887
===========================  ===============================================  ===========

Forwarding again after a reset.
Sync request, sync flit 0 and flit 0 sent; the port synchronizes and forwards flit 0; ACK 0 is lost; the port is reset; after the quiet time the port requests a sync flit, the transmitter (oldest still 0) sends sync flit 0 and resends flit 0, and the port forwards flit 0 again.
This behaviour was accepted, and the output check now allows a repeat after a reset.

Failed flit with the window full.
Two sync requests; the transmitter sends sync flit 0, flits 0 to 3, and a second sync flit 0 with a resend.
The port synchronizes on the first sync flit, forwards 0 and stores 1 to 3 (``next_new`` = 4).
The second sync flit arrives failed, no hole is outstanding, the port NAKs 4 and sets ``next_new`` to 5.
With the two checks on ``next_new`` also removed, the model ran to the end (5,757,686 states, 42 s) with no error other than the cover of the new rule not being hit.

Stale sync flit after a reset.
Two sync requests; the transmitter sends sync flit 0, flit 0, and a second sync flit 0 with a resend of 0.
The port synchronizes on the first, forwards 0, and the transmitter receives ACK 0.
The port is reset and at once takes the stale second sync flit, loading ``next_fwd`` = 0 while the transmitter's oldest flit is 1.
In an earlier version of the model, whose transmitter treated a NAK of a released number as an error, the continuation was found: the stale resend of 0 arrives failed, is taken as new, and the port NAKs 0, which the transmitter has released.
A first fix (a NAK of a released number draws a sync flit, and a sync flit ahead of ``next_fwd`` restarts the port) was checked with 8 sequence numbers and gave a deadlock after 23,138,474 states: the port had synchronized a whole window behind the transmitter, every later flit looked old, and no NAK was sent.
That fix was dropped for the quiet time after reset.

ACK before the flit has left the cluster.
Sync request, sync flit 0 and flit 0 sent; the port synchronizes and accepts 0; the last beat of 0 leaves for the egress queue and ACK 0 is sent; the transmitter releases 0; the port is reset; after the quiet time the transmitter answers with sync flit 1 and flit 1, which the port forwards and delivers while 0 was never delivered.

Failed flit NAKed as new after a taken replay.
Sync flit 0, flits 0, 1 and 2 sent; 0 fails (NAK 0, ``next_new`` 1); 1 fails with hole 0 outstanding and is taken as its replay; the resend of 0 arrives good and no hole remains; 2 fails with no hole, the port NAKs 1 and moves ``next_new`` to 2, and with replay taken cleared flit 2 is held by the transmitter with nothing left to NAK it.

Resend of ``next_new`` taken for a new flit.
Sync flit 0, flits 0, 1 and 2 sent; all three fail, 1 and 2 as replays of 0; the resend of 0 arrives good; the retry timer NAKs 1, the transmitter resends it, and the good resend of 1 at ``next_new`` clears replay taken under the old rule, leaving 2 with nothing to NAK it.

Ring overflow with held flits.
Flits 0 to 6 arrive back to back at 3 beats in 4 cycles, all good.
The egress refuses in cycles 8 and 9 during the cut-through of flit 1, which spills into its slot, and flit 2 is held and then cut through from cycle 11.
The egress refuses in cycles 13 and 14, flit 2 spills and flit 3 is held.
In cycle 17 the ring holds 7 beats, one more than its capacity of 6.

Ring sweep
----------

The pipeline model was run with the capacity raised one beat at a time until the ring check passed, which gives the peak occupancy.
All runs used four threads and took under 30 s each.

=========================================  =========  =====================  ==========  =====================
configuration                              hold       peak (states)          hold        peak (states)
                                           limit                             limit
=========================================  =========  =====================  ==========  =====================
2 beats, 6 flits, 1 lost, 2 refusals       none       8 (11,113)
2 beats, 6 flits, 1 lost, 3 refusals       none       8 (19,668)
2 beats, 8 flits, 1 lost, 4 refusals       none       11 (74,602)            4           6 (51,054)
2 beats, 8 flits, 2 lost, 2 refusals       none       10 (69,651)
2 beats, 10 flits, 2 lost, 6 refusals      none       15 (1,348,189)         4           6 (365,746)
3 beats, 7 flits, 1 lost, 4 refusals       none       13 (88,167)            5           8 (65,797)
2 beats, 8 flits, 1 lost, 4 refusals       0          5 (34,248)             3           5 (38,046)
=========================================  =========  =====================  ==========  =====================

The derived capacity is 6 beats for 2-beat flits and 9 for 3-beat flits.
With the hold limit set to one flit plus the arrivals in one verdict delay the peak stays within it.

Not checked
-----------

Three failed flits are checked only without a lost message or a reset, and two only with at most one of these.
The wrap from 1,023 to 0 is not exercised, because the message model keeps numbers relative to the transmitter's oldest flit.
The full-size ring overflow and the return to cut-through after a drain under the hold limit are not checked by these models.
