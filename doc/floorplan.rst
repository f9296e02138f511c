Current-LLR floorplan
=====================

The port slice ``llr_slice`` is hardened once and placed eight times in ``llr_cluster``.
Both levels are built by the Tcl flow in ``flow/`` with OpenROAD, one stage a database, from the floorplan to the GDS.
This draft records the floorplan as the scripts build it.
Figures marked as estimates rest on the typical-only SRAM model.

Port slice
----------

Outline
~~~~~~~

The slice is a 2:1 rectangle with all signal pins on its east edge, which faces the spine.
Its first estimate was 212 um by 106 um, from about 6,300 um2 of cells and 5,618 um2 of macros at 53% utilization.
The trial placement at that size reached 59.3%, so the outline was raised to 224 um by 112 um.
Both sides are snapped to 2.16 um, the common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so the outline is 224.64 um by 112.32 um.
The core is the full width and stops 0.54 um (two rows) short of the north and south edges, so that the outermost rails keep their vias.
The outline is fixed at RTL freeze from the placed area after scan.
Utilization is the area of cells, taps and macros over the core.

Macros
~~~~~~

The wait buffer's four ``fakeram_256x128`` macros are found by master and placed in name order (``u_bank0`` to ``u_bank3``) in one row along the west edge.
Each stands upright (16.72 um wide, 84 um tall), mirrored (MY) so that its signal pins lie on its east edge, and is followed by a routing channel.
Turned on their side, the macros' first read-data pin gets no access point in the router (design review, L1), which rules out the pairs along the north and south edges of the first floorplan.

===========  ===========  ==============  ===========
macro        orientation  x (um)          y (um)
===========  ===========  ==============  ===========
``u_bank0``  MY           0.000           14.040
``u_bank1``  MY           29.808          14.040
``u_bank2``  MY           59.616          14.040
``u_bank3``  MY           89.424          14.040
===========  ===========  ==============  ===========

The macro pitch is 16.72 um plus a 12.96 um channel, snapped to 0.432 um, so each channel is 13.09 um wide.
A channel carries about 270 wires of the macro west of it on M3 and M5, which leave it at the bands of 13.5 um and 13.7 um south and north of the row and run east on M2 and M4 to the logic.
With 8.77 um channels the detailed router could not leave the pins of the three western macros (DRT-0255 in its first pass, one net in every 4 um of each pin edge), although global routing had no overflow.
The row is centred on the core on the row grid.
Beside the macros the rows end 2 um east of the last macro, so the channels hold no cells, rails, taps or end caps, only wires and the M5 straps.
The bands above and below the row keep their rows under a soft placement blockage: their rails join the M5 straps over the macros and channels to the rest of the grid, and legalisation can put each SRAM's clock buffer beside its clock pin, which lies at the north end of the macro's pin edge.
Slice routing run 4 removed the bands' rows too, which left those straps in islands.
Upright, the macros' M4 supply stripes run east to west and every M5 strap that crosses a macro meets stripes of both nets.
Rows under a macro and within its 2 um halo are removed.

Pins
~~~~

All 379 signal pins are on M4 on the east edge, at a pitch of 0.24 um (five tracks), centred on the edge.
From south to north they are grouped as follows, each bus in bit order.

=====  ======================================================================
order  pins
=====  ======================================================================
1      ``txl_ack_valid``, ``txl_ack_seq``, ``txl_nak_valid``, ``txl_nak_seq``, ``txl_sync_req``
2      ``rx_valid``, ``rx_first``, ``rx_data``
3      ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``, ``cfg_rsp_valid``, ``cfg_rsp_rdata``
4      ``clk``, ``rst_n``
5      ``scan_en``, ``scan_in``, ``scan_out``
6      ``eg_credit``
7      ``eg_valid``, ``eg_first``, ``eg_last``, ``eg_cfg``, ``eg_uplinks``, ``eg_data``
=====  ======================================================================

A port that is not in this list stops the floorplan stage.

Taps and scan
~~~~~~~~~~~~~

``TAPCELL_ASAP7_75t_R`` is placed every 25 um in a checkerboard, with end caps at every row end.
The macros are flush with the outline, so no row beside a macro is narrower than the 14 um below which a row gets no tap.
After the floorplan, every ``DFFHQNx1`` to ``DFFHQNx3`` becomes the ``SDFHx`` flop of the same drive and Vt, with ``SE`` on ``scan_en``.
Until the chains are stitched after placement, ``SI`` is tied low by one ``TIELOx1`` for every 64 flops in name order.
The stage fails if a plain flop remains.

Power grid
~~~~~~~~~~

The slice grid has M1 and M2 rails on every row and M5 straps, which are the slice's power pins.
Nothing in the slice lies above M5.

==========  ======  ========  ========  =========================================
layer       width   pitch     offset    purpose
==========  ======  ========  ========  =========================================
M1, M2      0.018   0.54      rails     follow the rows
M5          0.120   5.376     0.564     VDD straps, VSS 0.384 um east of each
==========  ======  ========  ========  =========================================

The strap pitch of 5.376 um (seven stripe pitches of the macro) was chosen for the first floorplan, whose turned macros had stripes parallel to the straps, and was kept.
Every strap that crosses a macro meets its stripes of both nets, and pdngen joins them with M4 to M5 vias.
The floorplan check and the power grid stage count these vias for every macro and net, and fail on any net without one.

Cluster
-------

Outline
~~~~~~~

The cluster holds four slices in the west column in R0 and four in the east column mirrored (MY), rows 0 to 3 from south to north.
A mirror about the vertical axis keeps the order of the pins on the spine-facing edge, so one pin order serves both columns.
Widths are multiples of 0.432 um (sites and M5 tracks) and heights multiples of 2.16 um.

===========================  =========
item                         size (um)
===========================  =========
slice                        224.64 x 112.32
spine column                 44.064
south band                   10.80
channel between slice rows   8.64
north band                   56.16
die                          493.344 x 542.16
===========================  =========

The north band holds about 5,000 um2 of cells after the scan swap, so it was raised from the 19.44 um of the first plan to 28.08 um, which the placer can fill at its target density. Its height is now set by the wires along it rather than by its cells. The crossbar's heads and uplink buses, about 2,200 nets, run east and west in the band, and at 28.08 um a two-pass global routing probe overflowed there on M2, M4 and M6 by 91,745 gcell edges with the landing read muxes beside their entries. At 38.88 um the same probe left 15,694, all around the centre fence.
At 47.52 um a full global route of the clock tree still left 1,715 overflowed edges, at the spine column's edges where its buses turn east and west into the band, and a two-pass probe on the global placement left 1,626 there against 403 at 56.16 um, which is the band's height now.

========  ================  ================
row       west (R0)         east (MY)
========  ================  ================
3         ``u_slice0``      ``u_slice7``
2         ``u_slice1``      ``u_slice6``
1         ``u_slice2``      ``u_slice5``
0         ``u_slice3``      ``u_slice4``
========  ================  ================

The slices are placed from the slice's abstract (LEF from the placed slice) with ``place_macro``, which puts the mirrored copies on the tracks.
The timing views of the slice are written from the placed slice, one corner a session, from an SDC without ``set_driving_cell``.

Pins
~~~~

=====  =====  ============================================================
edge   layer  pins
=====  =====  ============================================================
south  M5     ``pcs_*`` and ``txl_*`` of ports 0 to 7, west to east, one group a port in its eighth of the edge, 0.336 um pitch
north  M5     ``up_*`` of uplinks 0 to 7, west to east, one group an uplink in its eighth, ``up_reset`` at the middle
west   M4     ``clk`` and ``rst_n`` in the middle channel, ``scan_en``, ``scan_in`` and ``scan_out`` in the south band and the channels, 0.192 um pitch
=====  =====  ============================================================

The west column covers the west edge on M1 to M5 except in the bands and channels, so west pins sit only in those gaps.

Top logic
~~~~~~~~~

Top cells are held in fences (exclusive regions) during global placement.
Synthesis flattens the top and names only its registers and clock gates, so a named cell takes its fence by instance name.
Any other cell takes the fence of more than half of its loads, else of more than half of its drivers, and last of the most of either.
A cell that reads a landing entry starts the head or next-control mux, and is put in the centre fence before the vote, because by its loads the head mux would follow the crossbar.
Nets of more than 200 pins (clock, reset, scan enable) are not followed.

================  ===============================================================  ===============================================================
fence             cells                                                            place
================  ===============================================================  ===============================================================
``stations_p``    RX and NAK/ACK stations of port p                                south band, the eighth in front of port p's pins
``uplink_u``      uplink registers of uplink u (``u_crossbar.up_*``)               top 6.48 um of the north band, the eighth below uplink u's pins
``centre``        landing control registers, allocators,                           north band below the uplink strip, centred on the spine column
                  crossbar selects and centre registers (``u_crossbar.cross_*``),
                  configuration unit, ``up_reset``
``landing_p``     landing entries of port p (``g_entry``) and their muxes          north band below the uplink strip, a quarter of the band on the
                                                                                   side of ``centre`` that faces port p's slice, ports 3 and 4
                                                                                   next to ``centre`` and ports 0 and 7 at the ends
``control``       configuration stations, reset pipeline                           spine column, 25 um either side of the middle channel
================  ===============================================================  ===============================================================

The centre fence is as tall as the north band below the uplink strip (31.86 um), and its width is set from the area of its cells before the scan swap at 30% of the fence, snapped to 0.864 um.
At 40% and a target density of 60%, the crossbar and the landing buffers' heads were placed at 50 to 80% around the spine column while the band's outer thirds stayed empty, and the router left most of its violations there on M2 to M4, so the top is placed at a target density of 45%.
The floorplan stores the width on the block, so that later stages rebuild the same fences.
The fence keeps the departure loop (landing control, allocators, grants) within its width, above the spine column, where the slices' ``eg_*`` buses arrive.
The configuration unit reads every landing head, so it sits in the same fence.
For the netlist with the crossbar's centre registers it was 279.936 um wide, 57% of the band, while it held the landing read muxes. The muxes now stay with their entries, so that only each port's head beat crosses to the centre; with them in the centre about 3,200 entry nets crossed each of its sides, against some 1,300 tracks of the band, and global routing overflowed by about 600,000 gcell edges. On the frozen RTL the centre fence is 143.424 um wide.

Each egress bit loads the same bit of all six entries of its port, so a port's entries share one box, and its bus ends in one place instead of branching over the whole band.
The bottom row's ports (3 and 4) have the longest buses up the spine column, so their boxes stand next to the centre fence, and the top row's ports, whose buses are shortest, take the ends of the band.

The floorplan stops if a fence has no cells or is more than half full.
After global placement the fences are lifted, so that repair buffers and the legaliser may use any free row.
The placement reports then fail if a named top cell lies more than 2 um outside its fence.

Wire estimates and repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's long buses route on M5 to M7, so its signal wires are estimated with the resistance and capacitance of M5, which is the slower of those layers.
The platform's signal figure, an average of the low layers (3.23e-2 ohm/um against 1.93e-2 on M5), overstates them.
The slice keeps the platform's figure.
``repair_design`` puts repeaters on the cluster's nets at most 150 um apart, the spacing at which the measured ``BUFx12`` chain on M5 was fastest (Current-LLR timing constraints, Repeated wire).
The slice keeps the tool's own limit.

Power grid
~~~~~~~~~~

The top grid is an M8 and M9 mesh over the whole die, with the cluster's power pins on M9.
M5 straps at the slice's pitch feed the top's own rows, and stop at the slices.
Stacked vias join the M8 straps to the M5 straps of the top and of every slice.

======  ======  =======  =========================================================
layer   width   pitch    notes
======  ======  =======  =========================================================
M1, M2  0.018   0.54     rails in the bands, channels and spine
M5      0.120   5.376    top rows only
M8      0.6     10.8     crosses every macro row of every slice
M9      2.0     6.0      power pins
======  ======  =======  =========================================================

Each M8 strap takes a stacked via down to every M5 strap it crosses, and the via closes M6 across the strap's width, so the M8 straps are 0.6 um wide; at 1.6 um they closed 30% of the M6 tracks, which the buses need in the north band, and at 0.8 um the M6 pad of the stacked via broke the layer's 640 nm width limit.
M9 carries nothing else, so its straps are 2 um wide, the deck's widest, and 1 um apart, its wide-metal spacing.
The 1.6 um straps on a 10.8 um pitch left the top rows of the north band 2.46% down on VSS (cluster routing run 9), with M9 the largest share.
The vias from M5 to M8 are given a cut pitch of 0.078 um and those from M8 to M9 0.114 um, because the stock arrays break the cut spacing rules between M6 and M7 and between M8 and M9.
M8 and M9 have no resistance in the platform, so the flow sets 8.4e-3 and 8.9e-3 ohm per square.

Flow
----

============================  ==============================  ==========================================
stage                         database                        script
============================  ==============================  ==========================================
floorplan                     ``2_floorplan.odb``             ``flow/<level>/floorplan.tcl``
scan swap                     ``2_scan.odb``                  ``flow/lib/scan_swap.tcl``
power grid                    ``3_pdn.odb``                   ``flow/<level>/pdn.tcl``
global placement              ``4_global_place.odb``          ``flow/lib/global_place.tcl``
bus repeaters, top only       ``4_buses.odb``                 ``flow/llr_cluster/buses.tcl``
repair, detailed placement    ``4_place.odb``                 ``flow/lib/place.tcl``
scan stitching                ``4_stitched.odb``              ``flow/lib/scan_stitch.tcl``
clock tree                    ``5_cts.odb``                   ``flow/<level>/cts.tcl``
global routing, repair        ``5_grt.odb``                   ``flow/lib/global_route.tcl``
fill, detailed routing        ``5_route.odb``                 ``flow/lib/detail_route.tcl``
ECO on extracted wires        ``5_eco.odb``                   ``flow/lib/eco.tcl``
slew and load on new wires    ``5_drv.odb``                   ``flow/lib/drv_repair.tcl``
threshold swaps               ``5_vt.odb``                    ``flow/lib/vt_swap.tcl``
last hold repair, twice       ``5_hold1``, ``5_hold.odb``     ``flow/lib/hold_eco.tcl``
netlist, SPEF                 ``6_final.odb``                 ``flow/lib/final.tcl``
GDS                           ``6_final.gds``                 ``flow/lib/gds.sh``
slice views, one corner each  ``views/``                      ``flow/lib/abstract.tcl``
============================  ==============================  ==========================================

Every stage reads the Liberty of the slow (SS) and fast (FF) corners, the level's functional SDC and the platform's wire estimates, with clock wires estimated on M5.
A stage reruns when the hash of its scripts, inputs and previous database changes, never on a date alone.
The ECO stage extracts the routed layout in a session of its own, because extraction drops the router's patches from the wires in memory.
It repeats the first global route with the stage's layer adjustments, so that its incremental route sees the congestion, and in the slice it holds the register tree back by one buffer at a time until the SRAMs lead by at least 55 ps at FF on the extracted clock.
On the extracted wires it splits every net with a pin over 90% of the slew limit or over a load or fanout limit (``flow/lib/net_split.tcl``): the net keeps its nearer half of loads, and its farther half, with every load over the limit, moves to a new buffer at their centre.
It then repairs hold with buffers, with ``scan_en`` at 0 and then at 1, so that the shift paths are repaired as well, and legalises only the new cells.
Setup is left to the threshold swaps, which change no wire, and no cell is resized for slew, because the cells that setup and slew repair resized stalled the router where they stood (slice routing run 12 in the RX ring, cluster routing run 10 in the north band).
Every signal wire is then routed again on the stage's global routes, because the router never moves a wire that it did not lay: with only the new cells' nets and their neighbours routed again, it stopped at 4,004 to 6,392 violations in the RX ring of slice routing run 12.
A router attempt stops after fifteen passes, and the nets its violations name, with those of the cells within 2 um of each, are then routed again, for at most three rounds.
A pin that a new cell leaves without an access point stops the router (DRT-1231), and its net is then routed again as well.
The slew and load stage extracts the ECO's database again and finds every pin over 95% of the slew limit or over a load or fanout limit on those wires.
Each such net is split as in the ECO, and a net with a single load gets a repeater halfway between its driver and its load; if there is none, the stage writes the ECO's database unchanged.
The report reader of both stages stops on a violation row that it cannot read (``make net-split-bad-input`` shows it on the stitched slice).
Only the new buffers are legalised, and every signal wire is routed again, as in the ECO, since with only the split nets and their neighbours routed again the router ended with 356 violations on slice routing run 12.
The nets named by violations that remain, and the signal nets of the cells within 2 um of each, are routed again, for at most three rounds.
The violations that the ECO left under supply via stacks are not counted there, because routing their nets again put a real short to VDD on whole slice run 12.
The stage then extracts its own database and reports the pins still over the limits.
The threshold swap stage then moves each cell on a failing setup path to its SLVT twin, which has the same footprint and pins, so no wire changes. Flops, the clock network and cells with less than 20 ps of hold slack at FF keep their threshold.
The last hold repair extracts the threshold swaps' database, puts one RVT buffer in front of each endpoint with less than 3 ps of hold at FF in either mode whose setup slack is at least 40 ps, legalises only those buffers and routes only their nets again; each full reroute before it moves hold by a few picoseconds (slice routing run 21: +0.5 ps after the ECO, -2.6 ps after the slew and load stage).
The router also reworks wires beside the new buffers, so the stage runs a second time on its own result. A repair that the router cannot finish without a violation is dropped, and the stage's input database goes on unchanged.
The cluster takes the same ECO stage.
Every stage that routes writes its database before any extraction, because extraction drops the router's patches.
``make flow-ci-slice`` runs the slice through global placement and fails on an unconstrained endpoint, an SDC message about an object not found, a macro outside the core or overlapping another, or a supply pin off its net or a broken grid.
``scripts/check_floorplan.py`` holds the placed slice to this floorplan: utilization within 3 points of 53%, no cell in a macro keep-out, pin sides and order, macro orientation, channels and bands, at least one M4 to M5 via for each macro and net, no plain flop, and the routing layers (M5 in the slice, M7 at the top).
It reads the stitched slice and also holds it to its four scan chains, each from ``scan_in[c]`` to ``scan_out[c]`` with lengths within one flop of each other, every scan flop on a chain, no scan input tied or open, and each chain's last flop within 80 um of its ``scan_out`` pin.

Results
-------

The placement runs and their figures are recorded in Slice placement runs and Cluster placement runs, and summed up in the table of runs.
