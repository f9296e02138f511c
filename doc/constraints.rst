Current-LLR timing constraints
==============================

Both levels of Current-LLR, the port slice ``llr_slice`` and the cluster ``llr_cluster``, are timed on one clock, ``clk``, in two modes.
The mode ``func`` is functional operation at 889 ps, and ``shift`` is scan shift at 10 ns.
Each level has one constraint file per mode, ``constraints/LEVEL.MODE.sdc``, read by the flow and by sign-off alike.
Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

Organisation
------------

Every file sets the clock first, then its derates, the case analysis of the mode, the port drivers and loads, and last the port delays, one block for each interface.
Port delays count from the mean clock arrival at the level's registers (``at_mean_arrival clk``), so that the budgets of both levels refer to the same instant once the clock tree is built.
Before the tree this is the ideal clock edge.

=======================  ==================================  ====================================================================
setting                  value                               applies to
=======================  ==================================  ====================================================================
period                   889 (``func``), 10000 (``shift``)   ``clk``
uncertainty              27 setup, 8 hold                    both modes
derate                   0.95 early, 1.05 late               cell and net delays
derate                   0.90 early, 1.10 late               cell delays of ``fakeram_256x128``, which has a typical view only
driving cell             ``BUFx4_ASAP7_75t_R``               every input, ``clk`` included
load                     5                                   every output
minimum port delay       0                                   every port, both modes
=======================  ==================================  ====================================================================

At the cluster the SRAM derate is set only where the ``fakeram_256x128`` library is loaded, because the macros lie inside the slices.

The slice files set the driving cells only when the Tcl variable ``timing_model`` is unset or 0.
``write_timing_model`` counts the clock port's driving cell into every arc of the view (about 25 ps on ASAP7), so the session that writes the slice's Liberty views sets ``timing_model`` to 1 before it reads the constraints.

Cluster port budgets
--------------------

The cluster's budgets are the specification's limits, applied without margin.

===============================================================================  =====  ==========  ===========
ports                                                                            dir    ``func``    ``shift``
===============================================================================  =====  ==========  ===========
``pcs_*``                                                                        in     311         3000
``txl_*``                                                                        out    400         3000
``up_credit``                                                                    in     578         3000
``up_valid``, ``up_first``, ``up_last``, ``up_port``, ``up_data``, ``up_reset``  out    578         3000
``rst_n``, ``scan_en``, ``scan_in``                                              in     311         3000
``scan_out``                                                                     out    400         3000
===============================================================================  =====  ==========  ===========

Slice port budgets
------------------

Every slice input goes to a register at the pin and every output leaves one, so a path across the slice edge runs from a register at one level to a register at the other.
The budget of a slice port is the top's share of that cycle: the station's clock-to-output or setup, the repeated wire between the station and the slice pin in the worst placement, and a margin.
The slice keeps the rest of the cycle, 889 ps less the budget, for its pin buffer, its own wire and the setup and uncertainty of its register.
Because each budget covers the worst of the eight placements, one slice serves all of them, the four in R0 in the west column and the four mirrored (MY) in the east column.

Worst placements
~~~~~~~~~~~~~~~~

The lengths below were taken on the first floorplan: slices of 211.68 um by 105.84 um in four rows with 8.64 um channels, a spine column of 44 um, a south band of 10.8 um and a north band of 19.44 um.
The placed floorplans have since grown, to slices of 224.64 um by 112.32 um and a north band of 38.88 um, which lengthens the worst ``rx_*`` path by about 30 um and moves the landing buffers to the middle of the north band, which shortens the ``eg_*`` paths.
The budgets were kept, and the cluster's placement (run 3 of Cluster placement runs) met them with 204 ps to spare at the top-row ``rx_*`` inputs; flat timing with extracted parasitics has still to confirm them.
The slice's 379 pins are centred on its east edge at 0.24 um, so ``txl_*`` and ``rx_*`` lie 7 um to 44 um above its south edge, ``cfg_*``, ``clk``, ``rst_n`` and scan from 44 um to 66 um, and ``eg_credit`` and ``eg_*`` from 65 um to 98 um.
Lengths are Manhattan, from the far corner of the region that holds the station to the farthest pin of the group.

- An RX station lies in the eighth of the south band in front of its port's pins, so the station of port 0 (top row, west) or 7 (top row, east) is up to 212 um from the spine and 398 um below the top of the ``rx_*`` group, 610 um in all. The NAK/ACK stations are alike, 580 um from the ``txl_*`` pins.
- The landing buffers and credit registers lie anywhere in the full width of the north band, so a bottom-row slice's ``eg_*`` and ``eg_credit`` pins are up to 404 um below and 256 um across, 660 um in all.
- The configuration stations and the reset pipeline lie in the spine column between rows 1 and 2, up to 194 um below a top-row slice's ``cfg_*`` pins and 44 um across, 238 um in all. The reset reaches every slice and every unit of the top through one tree, so ``rst_n`` is budgeted as a long path (600 um) to leave the top room for that tree.
- The cluster's scan pins lie on its west edge in the south band and the channels. With each slice's scan pins in a gap next to its own row, the farthest (an east slice) is 256 um across and under 70 um up or down, and the budget allows 450 um.

Repeated wire
~~~~~~~~~~~~~

The wire was measured with ``constraints/measure_wire.tcl`` in OpenROAD (26Q2) on 2026-12-20, under ``build/synth_dev/wire``.
The script places a ``DFFHQNx2_ASAP7_75t_L`` station with a buffer beside it, evenly spaced repeaters no further apart than a given spacing and a receiving flip-flop in a line, gives all nets the resistance and capacitance of one layer from the platform's RC table, and times the path at the SS corner (LVT, 0.63 V, 100 C) with the 5% derates.
The wire delay below runs from the input of the station's buffer to the receiving register's D pin, so it includes the repeaters.

=====  ========================  ============  ===========  ==========  ==========
layer  repeater                  spacing (um)  length (um)  clock to Q  wire delay
=====  ========================  ============  ===========  ==========  ==========
M5     ``BUFx4_ASAP7_75t_L``     150           600          59          442
M5     ``BUFx8_ASAP7_75t_L``     150           600          61          372
M5     ``BUFx12_ASAP7_75t_L``    100           600          62          376
M5     ``BUFx12_ASAP7_75t_L``    150           600          62          355
M5     ``BUFx12_ASAP7_75t_L``    200           600          62          359
M7     ``BUFx12_ASAP7_75t_L``    150           600          62          278
M7     ``BUFx12_ASAP7_75t_L``    200           600          62          266
M5     ``BUFx12_ASAP7_75t_L``    122           610          62          371
M7     ``BUFx12_ASAP7_75t_L``    122           610          62          299
M5     ``BUFx12_ASAP7_75t_L``    132           660          62          397
M7     ``BUFx12_ASAP7_75t_L``    132           660          62          317
M5     ``BUFx12_ASAP7_75t_L``    150           450          62          261
M7     ``BUFx12_ASAP7_75t_L``    150           450          62          205
M5     ``BUFx12_ASAP7_75t_L``    125           250          62          142
M7     ``BUFx12_ASAP7_75t_L``    125           250          62          116
=====  ========================  ============  ===========  ==========  ==========

The receiving register's setup time was 16 ps to 18.5 ps.
The budgets use ``BUFx12`` at up to 150 um on M5, the slower of the two layers that the long buses take, so a bus routed on M7 has about 80 ps more.

Derivation
~~~~~~~~~~

The margin is 30 ps for the offset of the station's clock from the mean arrival, plus 10% of the wire delay for detours and vias that the estimate leaves out.
An input budget is clock-to-Q + wire + margin, an output budget is wire + setup + margin, and each is rounded up to 10 ps.
For the scan ports the cluster's own budget (311 ps in, 400 ps out) takes the place of the station.

========================  =====  ===================================================================  ======  =====  ======  ======  =====  =====
ports                     dir    worst placement                                                      length  wire   margin  budget  top    slice
========================  =====  ===================================================================  ======  =====  ======  ======  =====  =====
``rx_*``                  in     top row, from the RX station of port 0 or 7                          610     371    67      510     418    379
``txl_*``                 out    top row, to the NAK/ACK station of port 0 or 7                       600     355    66      440     392    449
``eg_*``                  out    bottom row, to a landing buffer at the far end of the north band     660     397    70      490     444    399
``eg_credit``             in     bottom row, from a credit register at the far end of the north band  660     397    70      530     438    359
``cfg_req_*``             in     top row, from the spine station                                      250     142    44      250     158    639
``cfg_rsp_*``             out    top row, to the spine station                                        250     142    44      210     164    679
``rst_n``                 in     any slice, from the reset tree                                       600     355    66      490     398    399
``scan_en``, ``scan_in``  in     east column, from the cluster's west edge                            450     261    56      630     289    259
``scan_out``              out    east column, to the cluster's west edge                              450     261    56      720     290    169
========================  =====  ===================================================================  ======  =====  ======  ======  =====  =====

Length is in um and times in ps, and each length is the worst placement's, rounded up to a measured one.
The column *top* is what the top keeps for its wire, the budget less the 30 ps clock offset and the station's clock-to-Q or setup (for scan, the cluster's own budget), against the measured wire in the column *wire*.
The column *slice* is 889 ps less the budget, which includes the slice register's setup and the 27 ps uncertainty.
At 169 ps, ``scan_out`` leaves the slice the least, so each chain must end on a register next to the scan pins.
In ``shift`` the scan ports take their budgets from the cluster's.
The cluster gives its own scan pins 3000 ps in and out, and flat timing of cluster routing run 9 found the top's wire and buffers between a cluster scan pin and a slice scan pin taking 135 ps to 298.6 ps more.
``scan_en`` and ``scan_in`` therefore get 3600 ps in and ``scan_out`` 3600 ps out, which still leaves the slice 6373 ps for its short pin paths.
Every other slice port is driven or captured by a register of the top and keeps 3000 ps in ``shift``.

Flat timing
-----------

``make flat-timing`` times the cluster with its eight slices as modules of one netlist, from the final netlists and extracted parasitics of both levels, so that paths across the slice edges are timed end to end.
The cluster SPEF is read first and the slice SPEF after it once for each copy, under the copy's instance, which joins the two at the slice pins.
Read in the other order, the cluster SPEF would replace the joined nets.
Each mode runs at SS and FF with propagated clocks, one session a corner, because several corners in one session mix their clock latencies.
A session reports WNS and TNS for setup and hold, the ten worst paths of each, and the ten worst through a slice pin.

The same sessions check the port budgets of the slice's sign-off configuration on every copy, four in R0 and four in MY, the ``shift`` budgets included.
Every figure counts from the mean clock arrival of the copy's own edge-triggered registers, SRAM macros left out, which is the instant from which the slice SDC counts its port delays.
A maximum is taken against the mean late arrival and a minimum against the mean early arrival.

==========  ===================================================================================  ==========================
bound       measured                                                                             limit
==========  ===================================================================================  ==========================
input max   latest arrival at the slice's first cell on the port net, less the mean              budget
input min   earliest arrival at that cell, less the mean                                         minimum input delay (0)
output max  period, less the setup uncertainty and the required time at the slice's driver,      budget
            plus the mean
output min  mean, plus the hold uncertainty, less the hold required time at the driver           minimum output delay (0)
==========  ===================================================================================  ==========================

The setup uncertainty is left out of an output figure because the slice's own analysis charges it on top of the budget.
The wire between a slice pin and the slice's first cell counts on the top's side, which errs pessimistic against a budget and optimistic against a minimum.
The slice's driving cell is timed under the top's real load, which the slice's own analysis replaces with 5 fF.
A pin that no path reaches, such as the scan pins in ``func``, is listed as untimed.

A run fails on a missing input, a netlist that does not link or lacks a copy, more than 0.1% of the cells of the top or of a copy with drivers that have no parasitics, a negative slack, or a figure beyond its limit.
Reports go to ``build/flat/flat_MODE_CORNER.txt``, and ``build/flat/summary.txt`` gives each run's slack and, for each budget and orientation, the worst copy over all runs.
``DEV=1`` allows a run without parasitics and ``IDEAL=1`` with ideal clocks as well, for trial netlists, and such a run is marked as no sign-off figure.
``make flat-timing-selftest`` runs the check on stand-ins from both levels' placed databases with one bad input each, and passes only if every case fails as expected.

Exceptions
----------

The constraints hold no false path, multicycle path, disabled arc or clock group.
``rst_n`` is a synchronous reset registered at the pin, so it is timed as an ordinary input at both levels.

=====================================  =====  ==========================================================================
exception                              mode   reason
=====================================  =====  ==========================================================================
``set_case_analysis 0 scan_en``        func   functional operation never shifts
``set_case_analysis 1 scan_en``        shift  the mode covers the shift cycles, and capture runs at the functional clock, which ``func`` covers
=====================================  =====  ==========================================================================

In ``shift`` the test enable of every clock gate is held at 1.
OpenSTA then passes no rising edge through an ASAP7 ICG cell, so a flow session leaves the gated registers untimed in that mode, while sign-off times them.
