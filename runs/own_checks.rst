The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately bad input, in a scratch copy under ``build/``, to see it fail.
Nothing here was committed in its broken form.

==========================================  ==========================================================  ==========================================
check                                       bad input                                                   outcome
==========================================  ==========================================================  ==========================================
``scripts/check_floorplan.py``              a DEF with one pin moved to the north edge on M5            exit 1, pin side and layer reported
``scripts/check_floorplan.py``              a macro rotated R0                                          exit 1, orientation reported
``scripts/check_floorplan.py``              a missing input file; an unreadable database                exit 1
``scripts/check_floorplan.py``              the slice at its first outline (59.3% utilization)          exit 1, utilization outside 53 +/- 3%
``scripts/check_floorplan.py``              the slice after global placement only                       exit 1, cells inside the macro keep-outs
``make flow-ci-slice``                      a development netlist whose placement buffers had no        failed on 7,534 unconnected supply pins
                                            supply connection
``make flow-ci-slice`` SDC filter           the CI check's session on a scratch SDC that names a        the filter printed STA-0366,
                                            port ``rx_frame``, which does not exist                     port 'rx_frame' not found
cluster placement reports                   the unplaced floorplan database                             failed on 10,694 cells outside their fence
cluster floorplan                           a database without the stored centre-fence width            stopped with an error
``make model``                              the pipeline model with the hold limit removed              ring overflow reported, make exit 2
``make unit-fec``                           decoder with alpha^7 for alpha^6; checker with a wrong      14 passed, 287 failed; 279 passed, 22
                                            codeword offset                                             failed
``make unit-ring``                          drop advancing by 15 beats                                  19,662 failed
``make unit-slice``                         a broken egress bypass; hold limit 40; the ring term        195 failures; flag and hold checks failed
                                            removed from the hold
``make unit-spine``                         eight planted faults (credit ignored, early departure,      every one failed
                                            wrong reset stage and others)
testbench                                   NAK number off by one                                       ``latency`` and ``replay`` failed
testbench                                   quiet time removed; window-full term removed; retry timer   ``reset``, ``stall`` and every run failed
                                            reset value halved
testbench                                   mutants 0, 91, 95, 102 of the cluster draw and 7, 25, 96    each caught by ``stall`` or ``config``
                                            of the slice draw, planted by hand
==========================================  ==========================================================  ==========================================

The mutants of the sign-off command's own draw are its business and are not repeated here.

Checks of the layout targets
----------------------------

Each check below was run on its bad inputs by ``make targets-selftest``, ``make flat-timing-selftest`` or its own broken-chain run, and failed as it should, with the message given.

===============================  ==========================================================  ==========================================
check                            bad input                                                   result
===============================  ==========================================================  ==========================================
``targets-outline``              a slice 15.84 um too wide; a missing database               "not 2:1", "utilization outside"; "cannot check"
``targets-channels``             cluster rows 12.96 um apart                                 "channel of 12.960 um"
``targets-slvt``                 4 SLVT cells of 10                                          "SLVT is 40.00%"
``targets-clock``                a database without a tree; one SRAM clock pin on the root   "no clock tree"; "leads the register mean"
``targets-sim``                  ``txl_sync_req`` from a flop without reset; no netlist      "txl_sync_req is unknown"; "cannot check"
``flat-timing``                  no SPEF; no slice module; a copy missing; a SPEF cut to     each failed with its message
                                 20,000 nets; the ``rx_*`` budget cut to 50 ps
``scan-sim-*``                    one flop of a chain skipped                                that chain alone failed
``ir-spread``                    the slice's straps as drawn (``make ir-spread-selftest``)   "VDD ... FAIL", 3.81% at ``u_slice1``
===============================  ==========================================================  ==========================================

On the slice of routing run 4 (``BUILD=build/run4``), outline, channels, SLVT and the reset simulation passed, and the clock check failed on the SRAM leads of ``u_bank0`` and ``u_bank1`` (18.3 and 44.7 ps at FF against 60 +/- 15 ps).
The shift simulation of run 4's stitched slice passed all four chains.
Flat timing has not run on final netlists, which do not exist yet.

Cluster IR drop with the slices' current spread
-----------------------------------------------

``make ir-spread`` runs the static analysis of the top's grid on one rail at a time from the final DEF, with the bump pads of the sign-off configuration's plan (16 um pads 50 um apart on the M9 straps), the platform's layer resistance, the top's cells at the tool's default switching activity and each slice at its recorded sign-off power (46.3 mW).
The slice's M5 supply straps are cut into pieces of one M8 pitch in a copy of its LEF (``scripts/split_supply_pins.py``), because the analysis joins a pin to the middle of each of its shapes; with the straps as drawn, each slice's current enters the grid about its middle line.
On the final DEF of cluster routing run 4 (own runs beside whole cluster run 2):

=====  ===================  ===================  ==============================================
rail   slices as drawn      slices cut           worst cell of the top (both runs)
=====  ===================  ===================  ==============================================
VDD    3.81% (26.7 mV)      0.67% (4.7 mV)       2.14% (15.0 mV), spine column top
VSS    4.01% (28.0 mV)      0.79% (5.6 mV)       2.68% (18.8 mV), clock leaf buffer at the top of the spine column
=====  ===================  ===================  ==============================================

With the straps as drawn it repeats the sign-off run's slice figures (3.99% and 4.19%) to within 0.2 points.
With the current spread, the slices lie well inside 2.2%, but the check still fails on VSS at the top's own cells about the crossbar: its default activity puts 58.6 mW in the top's cells, against the 50.5 mW of the sign-off run's workload, which read 2.2% there.
On the final DEF of routing run 5, beside whole cluster run 3, the slices read 0.67% (VDD) and 0.80% (VSS) and the top's cells 2.20% (15.4 mV, just over the limit) and 2.83% (19.8 mV), both at the top of the spine column, so the check fails on both rails.
