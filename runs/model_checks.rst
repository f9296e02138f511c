Replay model checks
===================

Tools were rumur v2025.02.02-1 and cc (Debian 12.4.0-5) 12.4.0.
Every verifier was generated with ``--deadlock-detection stuck --value-type int16_t`` and compiled with ``cc -O2 -mcx16 -pthread``.
The wider value type is needed because the modular differences go negative before the modulo.

Final runs
----------

``make model`` was run once on the final models, with four verifier threads:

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

The case "fail 5, fail its replay, fail 10" needs three failed flits and the message model allows two.
The wrap from 1,023 to 0 is not exercised, because the message model keeps numbers relative to the transmitter's oldest flit.
The full-size ring overflow and the return to cut-through after a drain under the hold limit are not checked by these models.
