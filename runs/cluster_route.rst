Cluster clock tree and routing runs
===================================

Placement run 4
---------------

The views that the cluster had been placed against were written from the slice's placement with an ideal clock.
Their arcs carry no clock latency, while the clock pin states a tree path of 335 ps, so with an ideal top clock the slice outputs arrived 335 ps early and every slice-output path of placement run 3 was optimistic.
Placement run 4 rebuilt the cluster from its floorplan on views written from the slice's tree database (the second slice tree run) with propagated clocks, whose clock pin states 139.8 to 311.5 ps at SS.
It placed at -46.6 ps with ideal clocks (run 3: -16.5 ps), and the stitching put the top's 11,902 flops on eight chains of 1,487 or 1,488 (``make stitch-cluster``), with 90 repeaters on the long scan wires.
The shift simulation passed all 40 chains of the top (the slices replaced by one-stage stand-ins) and failed chain 35 alone when one of its flops was skipped (``make scan-sim-cluster``).

Tree run 1
----------

The top's tree starts at the ``clk`` pin in the middle of the west edge, runs in a trunk of four buffers along the middle channel to the spine, and taps the eight slice clock pins through three further stages, so that they lead the top's registers by the slice's insertion delay.
That delay is the slice's mean register arrival without the SDC's driving cell on ``clk``, which the views leave out: 269.6 ps at SS and 174.4 ps at FF, not the 316.4 and 190.9 ps of the slice's own tree report, which includes the driving cell (46.8 and 16.5 ps).
The tree builder then builds the register tree and the gated branches from the spine, and 1,854 delay buffers on early leaf nets bring them up to the 85th percentile of the leaf arrivals.

========================================  ==============  ==============
figure, after repair and legalisation     SS              FF
========================================  ==============  ==============
registers, min / mean / max (ps)          602.5 / 636.6   399.0 / 421.4
                                          / 711.9         / 504.6
register spread (ps)                      109.4           105.6
slice pins, mean (spread) (ps)            358.5 (5.3)     239.8 (4.8)
slice lead against insertion (ps)         278.0 / 269.6   181.6 / 174.4
========================================  ==============  ==============

The first trial of the tree had a spread of 267 ps at SS, because the builder's subtree of the north band's clock gates hung on the spine net behind an unbuffered 250 um wire; building the trunk first took it to 166 ps and the leaf balancing to 109 ps.
Balancing to the latest leaf net reached 74 ps but needed 8,511 buffers.
Setup repair left -195.9 ps (TNS -10.1 ns) after legalisation, at the landing buffers' entry clock-gate enables, which the tree clocks well ahead of their registers.
Hold repair at FF met 3,146 failing endpoints (worst -168 ps) and stopped at the tool's buffer limit (RSZ-0060) after 12,030 buffers, with -92.7 ps (TNS -6.3 ns) left, mostly at registers fed from ``pcs_*`` ports and at the uplink allocators' credit registers; the shift mode needed 11 buffers.
The stage took 32 minutes on four threads.

Tree runs 2 to 5: band trunks and split gates
---------------------------------------------

The hold buffers of tree run 1 were traced from each buffer chain's driver to its loads:

==============================================  ============
endpoint group                                  hold buffers
==============================================  ============
input ports into top registers (``pcs_*``)      7,785
shift paths into scan inputs                    2,486
top register to top register                    about 1,700
slice outputs into top registers                34
slice inputs                                    0
==============================================  ============

The ports' share comes from the 5% derates on a clock arrival of about 420 ps at FF, about 40 ps of hold on every input, made worse by stations clocked up to 130 ps after the mean.
The spread came from one tree of 11 buffers from the spine, whose leaves in the thin south band and uplink strip were long.
The 64 clock gates hung on a tree of their own, whose clock arrived 104 to 267 ps (mean 171 ps) ahead of their registers at SS, which is the -195.9 ps at the landing buffers' gate enables.

The tree stage (``flow/llr_cluster/cts.tcl``) now splits every gate into copies of at most 24 sinks within 30 um, sized to ICGx3, gives each band (north, south, control) its own trunk run up or down the spine with one tap for registers and one, a stage earlier, for gates, builds the tree on those tap nets only, moves gates far from their leaf buffer to a nearer one, balances the taps with compact and about 100 um wire delay stages so that both corners match, balances the leaves, and then taps the slices.
Hold repair may use the kit's HB delay cells.
Tree runs 2 to 5 were made on the placement of run 4 (the landing muxes in the centre, views of the older slice tree); their figures after repair, in ps:

===========  ======  =================  ===============  ===============  ==========  =========  ==========
tree run     time    register spread    slice lead       hold cells       hold, FF    setup, SS  TT clock
             (min)   SS / FF            error SS / FF                                            pin slew
===========  ======  =================  ===============  ===============  ==========  =========  ==========
1            32      109.4 / 105.6      +8.4 / +7.2      12,041 (limit)   -92.7       -195.9     n/a
2            17      53.2 / 54.1        -3.5 / +6.5      2,817            -25.9       -75.2      174
3            27      43.2 / 38.7        -11.5 / +5.9     3,292            -26.1       -77.5      215
4            20      48.3 / 42.5        -13.7 / +4.8     2,805            -28.6       -72.8      67.6
5            20      41.2 / 47.4        -5.1 / +10.0     2,817            -24.1       -76.4      62.3
===========  ======  =================  ===============  ===============  ==========  =========  ==========

The clock pin slew is at TT on placement parasitics, at the worst clock-gate clock pin; every register clock pin was under 60 ps from run 3 on.
The hold left in run 5 lies on two uplink credit registers fed from ``up_credit`` (-24.1 and -4.4 ps), which the repair declined (RSZ-0064), and three scan hops within 2 ps.
The worst setup paths are the slices' scan ports in the functional mode (``scan_in[30]`` into ``u_slice7``), through repeaters placed before the tree, and slice egress paths into gate enables at about -49 ps.

North band wiring and placement run 5
-------------------------------------

A global-route probe of two passes on tree run 2 left an overflow of 596,000 gcell edges (tree run 1: 603,000), all in the north band and the top 25 um of slice row 3, at the edges of the centre fence.
The landing entries' read muxes had been assigned to the centre, so about 3,200 entry nets crossed each side of it against some 1,300 horizontal tracks in the 28.08 um band.
They now stay beside their entries, with the rest of each mux tree, and only each port's head beat crosses.
Placement run 5 rebuilt the cluster from synthesis on the frozen RTL (with the assertions' reset guard), on the tree views of slice run 5 (``make cts-views-slice``), since the routed slice's views were not yet written.

==================================  ===============  ===============  ===============
figure                              placement 4      placement 5a     placement 5b
==================================  ===============  ===============  ===============
north band (um)                     28.08            28.08            38.88
landing read muxes                  centre           landing areas    landing areas
centre fence width (um)             279.9            216.9            143.4
probe overflow, 2 passes            596,000          91,745           15,694
  M2 / M4 / M6                      n/a              21,162 / 18,689  4,104 / 3,368
                                                     / 46,775         / 7,981
==================================  ===============  ===============  ===============

The overflow left in 5b lies in the centre fence and just around it, where the heads arrive and the uplink buses leave.
Placement run 5b placed at -163.0 ps with an ideal top clock (TNS -1.02 ns, hold -9.3 ps); the worst paths are the slices' scan outputs to the top's ``scan_out`` ports, which with an ideal clock at the top carry the slice's whole insertion.

Tree run 6 on placement 5b (``make cts-cluster``, 27 minutes): the slices' insertion from their tree report is 241.3 ps at SS and 156.7 ps at FF.

========================================  ==============  ==============
figure, after repair and legalisation     SS              FF
========================================  ==============  ==============
registers, min / mean / max (ps)          481.1 / 507.5   343.9 / 363.5
                                          / 544.8         / 380.2
register spread (ps)                      63.7            36.3
slice lead against insertion (ps)         223.8 / 241.3   161.4 / 156.7
========================================  ==============  ==============

It inserted 4,119 hold cells, none in front of a slice input, and left -3.0 ps of hold at FF (scan hops and uplink credit registers within 1 ps otherwise), -90.0 ps of setup at SS (TNS -4.19 ns), and a worst clock pin slew of 74.9 ps.
Repair moved the registers' mean at SS 44 ps earlier than built while the slices' pins moved 23 ps, so the slices lead by 17.5 ps less than their insertion at SS.
Its global routing (30 congestion passes) ran for over an hour and was stopped unfinished when the session ended.

Placement run 6 and tree run 7 on the routed slice's views
-----------------------------------------------------------

The two-pass probe of placement 5b left 15,475 of its 15,694 overflowed edges horizontal, at the edges of the centre fence (x 200 to 300 um) and spilling onto M6 over the top slices beside the spine.
Summed over each column of gcells there, about 130 horizontal tracks were missing, against some 60 tracks a micron of band height on M2, M4 and M6 after the quarter held back.
The north band therefore grew from 38.88 to 47.52 um (die 493.344 x 533.52 um), which adds about 400 tracks, and the bump feed points of the sign-off IR run were regenerated for the taller die (one more VDD row).
The centre fence, sized from its cells at 40%, became 113.2 um wide and 41.0 um tall.

Placement run 6 rebuilt the cluster from synthesis on the views of the routed slice (slice routing run 5 after its ECO, one corner a session).
It placed at -111.8 ps with an ideal top clock (TNS -0.13 ns, hold -9.3 ps), and the north band holds its 33,919 cells at 27.4%.

Tree run 7 first stopped at the tap balance: the tree builder had copied the control band's tap buffer for one far register (``clone_1_clk_control_registers``, fed past the tap by a wire buffer), so that register belonged to no tap.
The stage now moves a copy's sinks to the nearest leaf net of the tap's own tree and removes the copy, and it no longer moves a clock gate onto a leaf that lies behind another gate.
The second attempt took 25 minutes on four threads.

========================================  ==============  ==============
figure, after repair and legalisation     SS              FF
========================================  ==============  ==============
registers, min / mean / max (ps)          538.3 / 555.9   355.8 / 378.9
                                          / 612.7         / 431.6
register spread (ps)                      74.3            75.7
slice lead against insertion (ps)         231.8 / 241.3   158.5 / 156.7
========================================  ==============  ==============

It inserted 4,109 hold cells, none in front of a slice input, and left -68.3 ps of setup at SS (TNS -0.87 ns, the slices' scan outputs into ``scan_out``) and -23.1 ps of hold at FF on two uplink credit registers fed from ``up_credit`` (the rest within 3.3 ps, on scan hops).
Fifteen clock pins are over 60 ps of slew at TT on placement parasitics: the register moved off the copied tap (182 ps, far from the leaf it was moved to), one crossbar register at 81 ps, and landing-entry gates of port 5 at 60 to 68 ps.
The insertion from the slice's tree report (241.3 ps at SS) lies within the routed views' clock path (152.2 to 332.4 ps).

A two-pass probe on tree run 7 left 5,882 overflowed edges (15,694 on 5b), M6 4,107, M4 929, M2 813, still about the centre fence.

Tree trial on the slice's tree views, placement run 7, tree run 8 and global routing run 1
------------------------------------------------------------------------------------------

The build cache was empty on a new machine, so the cluster was rebuilt from synthesis.
While the slice was being routed, a trial copy of the cluster was built on the views of the slice's tree database (``make cts-views-slice``) to try the tree stage.
Tree run 7 had moved the sinks of the one tap copy onto the nearest leaf of the control tap, 210 um away, which left that clock pin at 182 ps of slew.
A first trial that fed the copy from that leaf through five repeaters clocked the register 183 ps after the mean (spread 198.8 ps at SS).
The register sits at the north band's lower edge, where the band split had given it to the control tap, while a leaf of the north band's register tap lies 12.4 um from it.
The stage now keeps the copy beside its sinks and feeds it from the nearest leaf of any tap of its kind (the taps are balanced to one arrival), through repeaters every 40 um where that leaf is far.

A global route of the trial tree (tree views, 10 passes) left 2,195 overflowed edges and took 23 minutes; the slew repair and the incremental global route after it then ran for over 40 minutes without finishing, and the trial was stopped.
The overflow lies in two columns at the spine column's edges (x 210 to 230 um and 260 to 280 um), from the top of slice row 3 up through the north band.
Each M8 strap took a stacked via down to every M5 strap it crossed, and those vias closed 30% of the M6 tracks.
On the same trial tree, two-pass probes gave:

=====================================================  =====================
top power grid                                         overflowed edges
=====================================================  =====================
M8 straps 1.6 um, M5 strap pairs every 5.376 um         4,889
M8 straps 0.8 um                                        3,324
M5 strap pairs every 10.752 um                          3,812
=====================================================  =====================

The M8 straps are now 0.8 um wide.
A north band of 56.16 um was tried as well: its placement left two crossbar registers 2.2 um outside the centre fence, in the uplink strip, after legalisation, and the fence check stopped the stage.
The placement stage now puts every named top cell that legalisation left outside its fence a row inside it and legalises again; on the trial it returned 108 cells, the largest move was 2.2 um, and the fence check passed.
Two-pass probes on the global placements, both with 0.8 um M8 straps, left 1,626 overflowed edges at 47.52 um (placement run 7) and 403 at 56.16 um.
The north band is therefore 56.16 um from the next run on (die 493.344 x 542.16 um); the bump feed points of the IR run, generated again from the trial's power grid, did not change.
Global routing of the top now has a script of its own (``flow/llr_cluster/global_route.tcl``) that routes and reports without repair, since the incremental global route after a repair did not finish on the congested top; the top keeps the repairs of its tree stage.

Placement run 7 rebuilt the cluster on the views of slice routing run 6.
It placed at -114.9 ps with an ideal top clock (TNS -0.14 ns, hold -9.3 ps); the north band holds its 33,919 cells at 27.4% and the centre fence is 113.2 um wide.
Tree run 8 took about 15 minutes on four threads.

========================================  ==============  ==============
figure, after repair and legalisation     SS              FF
========================================  ==============  ==============
registers, min / mean / max (ps)          538.3 / 555.8   355.8 / 378.9
                                          / 582.3         / 405.6
register spread (ps)                      43.9            49.8
slice lead against insertion (ps)         231.9 / 241.3   158.5 / 156.7
========================================  ==============  ==============

It inserted 4,103 hold cells, none in front of a slice input, and left -66.7 ps of setup at SS (TNS -0.80 ns) and -23.5 ps of hold at FF, again on the uplink credit registers fed from ``up_credit``.
The worst clock pin slew on placement parasitics is 86.9 ps at SS.

Global routing run 1 (10 passes, 22 minutes) left 1,715 overflowed edges, M6 947, M4 406 and M2 322, of which 1,237 lie at x 210 to 230 um and 379 at x 260 to 280 um, mostly between y 470 and 533 um.
In the west column, 183 of the 343 overflowed gcells about the top-left slice's north-east corner have a horizontal capacity of 3, and their nets are the egress data, port requests and grants, configuration gates and credits that leave the slices' east-edge pins and turn west at the top of the spine column into the centre fence and the west landing area.
On global-route parasitics setup at SS fell to -296.0 ps (TNS -97.1 ns) and hold at FF to -35.4 ps.
The worst path starts at a landing request register whose clock arrives 143 ps after the mean with 161 ps of slew, since the clock nets were detoured about the congestion as well, and its data wires reach 235 ps of slew without a repair at this stage::

               161.4    0.0  699.2 ^ u_spine.g_port[7].u_landing.request[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     3   18.2  235.5  173.7  873.0 ^ u_spine.g_port[7].u_landing.request[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                            -296.0   slack (VIOLATED)

Detailed routing was not started, because the overflow is not cleared.
The next floorplan has to give the buses that turn at the top of the spine column more horizontal room than the centre fence's edge leaves, for instance by moving the centre fence off the spine column's top or by spreading the slices' east-edge pins of the top row.

Placement run 8, tree run 9 and global routing run 2: the 56.16 um north band
-----------------------------------------------------------------------------

Placement run 8 rebuilt the cluster from its floorplan with the 56.16 um north band (die 493.344 x 542.16 um) on the views of slice routing run 6.
The centre fence became 93.3 um wide, placement returned 108 named cells into their fences, and it placed at -117.0 ps with an ideal top clock (TNS -0.27 ns, hold -9.3 ps), with the north band at 22.9%.
Tree run 9 has a register spread of 40.7 ps at SS and 32.6 ps at FF, slices leading by 5.8 and 6.8 ps more than their insertion, 3,559 hold cells and a worst clock pin slew of 77.4 ps at SS.
It left -209.3 ps of setup at SS (TNS -1.03 ns), on the slices' scan outputs to ``scan_out`` in the functional mode, and -22.3 ps of hold at FF.

Global routing run 2 (10 passes, 14 minutes) left 358 overflowed edges against 1,715 in run 1:

=========  ==========  ==========
layer      run 1       run 2
=========  ==========  ==========
M2         322         55
M4         406         77
M6         947         213
other      40          13
=========  ==========  ==========

The rest still lies at the spine column's edges (x 210 to 230 um and 260 to 280 um).
On global-route parasitics setup at SS is -171.0 ps (TNS -40.9 ns), hold at FF -66.9 ps, and 2,074 pins are over the slew limit, since the stage makes no repair.
Detailed routing has not been started.

Placement run 9, tree run 10 and global routing run 3: ties, repeaters and a setup margin
-----------------------------------------------------------------------------------------

Two causes were found on the databases of run 2.
One TIELO cell in the middle of the die drove 280 crossbar inputs in the north band (a net 270 x 400 um, 7 ns of slew on global routes, and vertical tracks through the spine column).
The slices' scan outputs to ``scan_out`` had lost the repeaters that the slew repair had put on their wires: on the tree stage's database, a slew repair put three repeaters back on the worst of them, and the stage's setup repair removed all three again, which left 466 um of bare wire; in that trial, read with the port budgets of an ideal clock, the repair ended 157 ps worse than the same repair with buffer removal turned off.
The placement stage of the top now gives each constant load a tie cell of its own beside it (``repair_tie_fanout``; 288 TIELO and 40 TIEHI cells, with the scan stage's ties held, since the chains replace them), and the setup repairs of the top's placement and tree stages keep the repeaters (``-skip_buffer_removal``).
The tree stage's setup repair aims 100 ps above the clock, because the top's global routing makes no repair and its wires read slower than the placement estimate: the crossbar register that was worst on global routes in run 2 (-171.0 ps) had +39.4 ps on the tree stage's database.
The slice has no tie net of more than 20 pins in its routed netlist, so its flow is unchanged.

Placement run 9 placed at -23.8 ps (run 8: -117.0 ps; TNS -0.08 ns, hold -9.3 ps), with 53,541 cells and the north band at 22.9%.
Tree run 10 has the same tree as run 9 (register spread 40.7 ps at SS and 32.6 ps at FF, slices leading by 5.8 and 6.8 ps more than their insertion, worst clock pin slew 77.4 ps at SS) and 3,558 hold cells.
It left -59.1 ps of setup at SS (run 9: -209.3 ps; TNS -0.23 ns), again on the slices' scan outputs, which now carry repeaters all the way: the worst is the wire of about 650 um from the top-left slice to ``scan_out[2]`` in the south-west corner, which takes 363 ps after the slice's pin against a budget of 304 ps, so the scan ports' order on the west edge is what is left to change there.
Hold at FF is -22.3 ps on the uplink credit registers fed from ``up_credit``, as before.

Global routing run 3 (10 passes, 14 minutes) left 427 overflowed edges:

=========  ==========  ==========
layer      run 2       run 3
=========  ==========  ==========
M2         55          77
M4         77          97
M6         213         241
other      13          12
=========  ==========  ==========

They lie where the channels between the slice rows and the north band meet the spine column (x 210 to 230 um and 260 to 280 um; y 240 to 250, 355 to 375 and 480 to 530 um), in gcells of 0.57 um whose horizontal capacity there is 3 or 4 tracks.
On unrepaired global-route parasitics setup at SS is -146.8 ps (run 2: -171.0 ps; TNS -14.8 ns against -40.9 ns) and hold at FF -61.8 ps; 1,688 pins are over the slew limit (run 2: 2,074), the worst at 716 ps on crossbar select nets whose NAND2x1 drivers meet 34 fF of routed wire.

Detailed routing of global routing run 3 was started with its 427 overflowed edges on 14 threads, since a probe on run 2's global routes (358 edges, 8 threads) had taken the router's violations from 53,408 after the first pass to about 32,000 in the second.
The violations after each pass, in thousands, were 52.4, 27.3, 28.0, 11.8, 8.2, 6.2, 5.0, 4.4, 3.9, 3.3, 2.7 and 2.5; the passes took 15, 17, 10, 12, 9, 7, 7, 6, 6, 9, 18 and 19 minutes.
At about a tenth a pass the router would not have finished within the working time, and it writes nothing until it ends, so the run was stopped after 2 h 15 min.
The top's routing stage now stops after the pass numbered 6, its seventh (``-droute_end_iter 6``), and passes the database and its violations on.

The picture of that layout was replaced by the one at the end of this record, which looks the same at this scale: the eight slices in two columns, the spine column between them, the north band with the landing buffers and crossbar on top, and the station rows in the south band and the channels.

Placement run 10, tree run 11 and global routing run 4: grid vias, scan ports and repair on global routes
----------------------------------------------------------------------------------------------------------

Three faults of run 3 were traced on its databases and fixed in the top's floorplan and grid.
The rows stop 1.08 um from the slices, and the slices' grid halo was 1.08 um as well, so the ground rails on the rows' outer edges, along every slice's top and bottom, kept their followpins but lost their vias to the M5 straps: on the south band's top rail east of the spine there was one via in 180 um.
Those rails reached the grid only through the spine column, which is the 69.1% VSS drop of the corrected final database.
The halo is now 0.54 um above and below the slices (103 vias on the same rail).
The stacked vias from the M8 straps down to M5 leave an M6 pad as tall as the strap, 756 nm at a strap width of 0.8 um, against the 640 nm that M6 may have (M6.W.2, 9,204 pads in the grid); the M8 straps are now 0.6 um wide and the pads 600 nm.
The scan ports now sit in the west-edge gap beside their slices' row (slices 3 and 4 with ``scan_en`` in the south band, 2 and 5 in the lowest channel, 1 and 6 in the top channel, 0 and 7 with the top's chains in the north band), and the tree stage names its buffers' output nets with the suffix ``_net``, so the final stage renamed none.

The top's global routing stage now repairs setup on the global routes (sizing, threshold swaps and buffering, five passes), then hold in both modes, with incremental routing after each.
The setup repair and its incremental route took 5 minutes; an incremental route after a slew repair on an earlier, more congested top had run for over 40 minutes, so the stage still repairs no slew.

Placement run 10 placed at -4.2 ps with an ideal clock (run 9: -23.8 ps; TNS -0.011 ns, hold -9.4 ps).
Tree run 11 left 0.0 ps of setup at SS (run 10: -59.1 ps) and -18.0 ps of hold at FF on the uplink credit registers, with 3,663 hold cells, a register spread of 29.5 ps at SS and 28.0 ps at FF, slices leading by 7.6 ps less than their insertion at SS, and a worst clock pin slew of 74.1 ps.
Global routing run 4 (10 passes) left 457 overflowed edges (M6 257, M4 98, M2 84), in the same places as run 3.

=====================================  ==============  ==============
figure                                 run 3           run 4
=====================================  ==============  ==============
setup at SS, unrepaired global routes  -146.8 ps       -154.7 ps
after the setup repair                 none            -101.1 ps
setup at SS, end of stage (TNS)        -146.8 (-14.8)  -91.9 (-5.03)
hold at FF, end of stage               -61.8 ps        +2.7 ps
stage time, four threads               14 min          32 min
=====================================  ==============  ==============

The setup repair resized 253 cells (198 of them to a faster threshold) and added 9 buffers; the hold repair took 16 minutes.
What is left on the global routes is the crossbar's select fan-out: the landing buffers' read-slot registers drive about 1,000 mux inputs through a chain of seven slew buffers (245 ps), and a select NAND2x1 meets 28 fF with 466 ps of slew, since the stage repairs no slew; 1,893 pins are over the slew limit there.

Detailed routing (seven passes, 50 minutes on 14 threads) went 57,019, 30,926, 30,623, 14,699, 11,362, 9,461 and 8,306 violations (run 3: 5,031 after seven).
The final stage reads -214.3 ps of setup at SS (TNS -58.6 ns) and -25.0 ps of hold at FF on extracted wires (run 3: -260.3 and -60.3 ps).
The worst paths are still the landing requests into the crossbar registers, where the routed wires of the request register and its first inverter came out at 15 to 16 fF with about 200 ps of slew.
A threshold-only setup repair on the final database, which would need no new routing, stopped with a crash of the tool (signal 11 in the global router's callback on the first cell swap, since the session held no global routes) and was not pursued further.

The picture of run 4's layout was replaced by run 5's at the end of this record.

Global routing run 5: slew repair on global routes
---------------------------------------------------

On the global routes of run 4, 1,893 pins were over the slew limit, and the worst setup path went through a crossbar select NAND2x1 that met 28 fF with 466 ps of slew; the setup repair does not mend such a net.
The stage now repairs slew and load first (10% inside the limits, with ``scan_en`` free, as in the slice), with an incremental route after it, then setup and hold as before.
Run 5 starts from the same tree (tree run 11) and the same first global route (457 overflowed edges).

=====================================  ==============  ==============
figure                                 run 4           run 5
=====================================  ==============  ==============
slew repair                            none            837 buffers, 342 nets
setup at SS before the setup repair    -154.7 ps       -143.1 ps
after the setup repair                 -101.1 ps       -20.0 ps
setup at SS, end of stage (TNS)        -91.9 (-5.03)   -46.8 (-0.20)
hold at FF, end of stage               +2.7 ps         +4.4 ps
pins over the slew limit               1,893           81
stage time, four threads               32 min          47 min
=====================================  ==============  ==============

The hold repair then added 522 buffers. The slew repair and its incremental route took 21 minutes together; on an earlier, more congested top the incremental route alone had run for over 40 minutes.

Detailed routing of run 5 (seven passes, about 60 minutes on 14 threads, with a CI trial at low priority beside it) went 57,977, 31,414, 31,027, 15,623, 11,714, 9,923 and 9,024 violations.
The final stage reads -118.1 ps of setup at SS (TNS -21.3 ns) and -27.2 ps of hold at FF on extracted wires (run 4: -214.3 ps, TNS -58.6 ns, and -25.0 ps).
The worst path is again a landing buffer's read slot into the crossbar, now through its buffered fan-out (226 ps over six buffers) and a select NAND2x1 whose routed net came out at 31.9 fF with 508 ps of slew, against the 28 fF its global route had given it; sizing such drivers needs a pass on the routed database, which the top does not have yet.

The picture of run 5's layout was replaced by run 8's at the end of this record.

Threshold swaps on routing run 5
--------------------------------

The routed top has no ECO in its chain, because the ECO stage re-routes every net.
The new threshold swap stage (``flow/lib/vt_swap.tcl``) needs no new wires: each cell on a failing setup path at SS moves to its SLVT twin, which has the same footprint and pins, while flops, the 1,381 cells of the clock network and cells with less than 20 ps of hold slack at FF keep their threshold.
Tried on the routed database of run 5 (``5_route.odb``, extracted in a session of its own), it swapped 1,507 cells in four passes and took setup at SS from -118.1 ps (TNS -21.3 ns) to -40.9 ps (TNS -0.24 ns), with hold unchanged at -27.2 ps and SLVT at 8.6% of the cells.
What was left were an uplink credit register fed from ``up_credit[4]`` through three hold buffers, which the guard kept, and crossbar data paths through a ``BUFx2`` that drives 32 fF of routed wire, which need a larger cell and so new wires.
The stage now runs after routing at both levels, ahead of the final stage.

Placement density, routing runs 6 to 8
--------------------------------------

On the databases of run 5 the north band's cells lay between x 140 and 360 um at 50 to 83% of each 20 x 10 um bin (without fill and decap), while the band's outer thirds held almost nothing, and the router's 9,024 violations lay at x 220 to 240 um and y 480 to 530 um, on M2 (3,834), M3 (2,280) and M4 (1,746).
The placer had met its target density of 60% there, with one site of padding each side of every cell, and the centre fence had been sized at 40% of its cells.
The top is now placed at a target density of 45% and the centre fence sized at 30% (124.4 um wide, run 5: 93.3 um).
Because routed nets of run 5 carried up to 14% more load than their global routes and its routed setup was 71 ps below the end of global routing, the slew and load repair at global routing keeps 20% inside the limits (10% before), and the setup repair aims 20 ps above the clock.

A trial on the views of slice run 6 before its threshold swaps (placement run 11, tree run 12, global routing run 6) and the run on the current views (placement run 12, tree run 13, global routing run 7) placed and routed globally alike:

=====================================  ==============  ==============
figure                                 run 5           run 7
=====================================  ==============  ==============
placement, ideal clock, WNS            -4.2 ps         -4.3 ps
tree: register spread SS / FF          29.5 / 28.0     39.2 / 41.0
tree: setup SS / hold FF               0.0 / -18.0     -0.9 / -31.6
global routing: overflowed edges       457             175
  M6 / M4 / M2                         257 / 98 / 84   90 / 56 / 28
global wire length                     1,739 mm        1,798 mm
setup after the slew repair            -143.1 ps       -139.6 ps
after the setup repair                 -20.0 ps        +6.0 ps
end of stage (TNS)                     -46.8 (-0.20)   -81.2 (-9.63)
hold at FF, end of stage               +4.4 ps         +0.5 ps
=====================================  ==============  ==============

In run 7 the north band's cells span x 80 to 400 um at 37 to 64% of a bin.
The end of the stage lost 87 ps after the setup repair: the hold repair, which may break setup, put four buffers (110 ps at SS) on the output of a landing request register, ahead of the fan-out to its scan hop and to the crossbar logic, so the path to another port's ``occupied`` register reads -81.2 ps.
A trial with a second setup repair and incremental route ahead of the hold repair (global routing run 6b) reached +8.5 ps before the hold repair and ended at the same -81.2 ps, so the hold repair is what costs it.

Detailed routing of run 7 (seven passes, 14 threads) went 37,942, 11,653, 11,034, 979, 165, 81 and 41 violations (run 5: 9,024 after seven), the 41 (12 shorts, 18 end-of-line keep-outs, 11 spacing) in one patch at x 220 to 230 um and y 500 to 530 um.
Routed and extracted, setup at SS read -136.8 ps (TNS -29.1 ns), and the threshold swaps took it to -31.5 ps (TNS -0.57 ns), swapping 1,738 cells (SLVT 10.4%); the final stage reads -8.0 ps of hold at FF in the functional mode, on a ``scan_in`` port into a landing entry.
The top's routing stage now stops after the pass numbered 15 at the latest; run 8 routes the same global routes again with that limit.

Routing run 8 took the global routes of run 7 through twelve passes of the router (45.6 minutes on 14 threads beside a second routing run): 37,942, 11,653, 11,034, 979, 165, 81, 41, 41, 1, 1, 1 and 0 violations.
The threshold swaps (1,736 cells, SLVT 10.4%) took setup at SS from -136.8 ps to -31.5 ps (TNS -0.57 ns), and the final stage reads -8.1 ps of hold at FF.
``signoff run --only routing,lvs`` on it passed both (routing 6 of 6 items, LVS 7 of 7, each with only the stale pending row against it), and a whole run on this layout was started but did not complete.
The worst setup path is again the landing request register of port 3 with the four hold buffers, now into the crossbar's data registers.

.. image:: llr_cluster_route.png

The routed cluster of routing run 8, drawn by ``flow/lib/image.py`` from the final DEF: the north band's wiring now spreads over most of its width.

Routing run 9, from make signoff
--------------------------------

The clean rebuild in ``make signoff`` (Sign-off runs, Slice run 7 and cluster run 4) placed the cluster and built its tree with the same figures as placement run 12 and tree run 13, but global and detailed routing came out differently; an earlier rebuild had shown the tree stage's legalisation mirroring one cell differently between runs, which is the likely cause and was not traced here.
Global routing run 9 ended at -38.3 ps (TNS -0.14 ns, hold +5.0 ps) with 172 overflowed edges (M6 85, M4 49, M2 36), 43 ps better than run 7; its worst paths were not read.
The router went 37,991, 11,849, 10,872, 964, 217, 36, 31, 27, 27 and 0 violations in ten passes (27.4 minutes on 14 threads).
The threshold swaps took setup at SS from -67.5 to -31.7 ps (1,354 cells, SLVT 9.6%); the final stage reads -6.1 ps of hold at FF.

Trial on the slice's tree views: port buffers, landing entries and the measured insertion
-----------------------------------------------------------------------------------------

A trial built the top from placement to detailed routing on views written from the slice's tree stage (Slice clock tree runs, run 3, on the RTL before the wait buffer's fix, whose views differ from the final ones only in the slice's own wires), in a build folder of its own, to try three changes before the routed slice was ready.
Every top port now switches through a ``BUFx4f`` at its pin (``buffer_ports``: 1,082 input and 1,297 output buffers), the landing buffer clocks its free entry every cycle so that ``eg_valid`` no longer ends at a clock-gate enable, and the tree stage takes the slice insertion that the slice's view sessions measure from the bare clock pin (294.6 ps at SS, 184.3 ps at FF) instead of the slice's tree report less a fixed 46.8 and 16.5 ps for the SDC's driving cell, which the same database showed to be 16.3 and 7.5 ps.

=========================================  ==============================  ==============================
stage                                      whole cluster run 4 (run 9)     trial
=========================================  ==============================  ==============================
placement, setup at SS (ps)                -4.3                            -34.0 (TNS -0.15 ns)
tree, slice lead error SS / FF (ps)        not recorded                    -14.4 / +7.4
tree, setup at SS / hold at FF (ps)        -0.9 / -31.6                    -25.2 / -25.3
global routing end, setup / hold (ps)      -38.3 / +5.0                    -26.5 / +5.0
global routing end, TNS (ns)               -0.14                           -0.12
detailed routing passes to 0 violations    10                              13 (39 min, 14 threads)
=========================================  ==============================  ==============================

The placement figure of the trial rests on the tree views' insertion and is not comparable with run 9's.
On the routed database, extracted in sessions of one corner each, setup at SS in the functional mode was +61.4 ps, no pin broke the slew, capacitance or fanout limits at SS, and no register clock pin was over 55 ps of slew at TT, where whole cluster run 4 had 33 over 60 ps.
Hold at FF before any repair on the routed wires was -35.7 ps, at the slices' ``scan_in`` pins and at the uplink credit registers fed from ``up_credit`` (-33.3 ps), and -45.9 ps at SS.
Global routing's hold repair had left +5.0 ps on its estimate, so the top now goes through the ECO stage with its full reroute before the threshold swaps, as the slice does.
The trial's ECO, on six threads beside the slice's routing, was stopped after its third routing pass (10,357 violations) to leave the machine to the slice, so its outcome is not known.
Its ECO was later run again on the same routed trial database with a version of the ECO stage that keeps the routed wires (Slice routing runs, ECO trials on routing run 11): it extracted in a session of its own, repeated the first global route, resized 268 cells (168 of them to another threshold) and added hold and slew buffers, and routed again the 3,828 nets of those cells and the nets under 10 um of every cell within 1 um of one.
The router ended its first attempt with no violation, and the ECO's own figures, read with both corners in one session, went from -60.2 to -48.0 ps of setup (TNS -6.63 to -0.33 ns) and from -11.6 to +4.5 ps of hold.
Those figures are not comparable with the one-corner figure above, and the stage as committed routes again every net of a cell beside a changed one, which this trial did not.
These are figures of a trial on tree views, not of a sign-off run.

Cluster routing run 10, on the slice of whole slice run 11
----------------------------------------------------------

``make gds-cluster`` rebuilt the top from its floorplan on the views of the slice that whole slice run 11 judged (insertion 324.3 ps at SS and 204.8 ps at FF), with M9 straps 2 um wide on a 6 um pitch (Cluster power grid, below).
Placement ended at -58.1 ps of setup at SS (TNS -0.29 ns) on the placement estimate.
The tree put the slice pins 316.8 ps ahead of the top's registers at SS against an insertion of 324.3 ps (error -7.5 ps) and 214.0 ps at FF against 204.8 ps (+9.2 ps), with the top's registers spread over 32.8 ps at SS and 46.1 ps at FF, 3,900 hold buffers, +7.5 ps of setup and -34.4 ps of hold, the worst at the uplink credit registers fed from ``up_credit``.
Global routing ended with 110 overflowed edges (run 9: 172), -56.2 ps of setup at SS (TNS -0.22 ns) and +5.0 ps of hold at FF, and the router reached no violation in thirteen passes (40 minutes on 14 threads).
The worst path at the end of global routing runs from ``up_credit[4]`` into ``u_spine.g_uplink[4].u_allocator.credit_q``, through the port buffer and five hold buffers (about 180 ps) that hold repair put on it::

                      687.2  687.2   clock network delay (propagated)
                      578.0 1265.2 v input external delay
    ...
                      609.0 1498.0   clock network delay (propagated)
                             -56.2   slack (VIOLATED)

The port's budget counts from the mean register arrival of both levels (687.2 ps at SS), while the credit register is clocked at 609.0 ps, so the budget leaves this register 78 ps less than a cycle and its hold buffers take the rest; this was not changed.
The ECO stage (the committed configuration that keeps the routed wires) read -71.6 ps of setup and -6.6 ps of hold on the extracted wires, resized or added 328 cells and routed 4,416 nets again.
Its first two routing attempts stopped on pins without an access point (``DRT-1231``), and its third ended after fifteen passes with 4,827 violations, for which its first round routed again 20,451 nets (every net of the cells within 2 um of a marker).
That round had not ended when this record was written, so the top has no final database, views or whole sign-off run on this slice yet, and the rule that widens each round to the cells beside a marker, which cleaned the slice, is a large reroute at this level.

Cluster power grid: the north band's VSS drop
---------------------------------------------

``make ir-spread`` had failed on cluster routing run 9 at 2.46% on VSS, at a north-band clock buffer.
The same analysis on the routed cluster trial (tree views, the grid of run 9) read 2.44% (17.11 mV at ``_38704_``, 218.9 by 530.8 um), with every cell row of the north band's middle at 14 to 17 mV and the drop smooth along each row, so the loss lies in the upper grid rather than in the rails.
Runs of the analysis with one layer's resistance cut to a tenth at a time gave the share of each:

==========================  =====================  ==============
resistance cut to 0.1 on    worst top cell (mV)    drop (%)
==========================  =====================  ==============
none                        17.11                  2.44
M9                          10.18                  1.45
M8                          11.74                  1.68
M5                          12.81                  1.83
every via                   13.12                  1.87
M1 and M2                   13.59                  1.94
M9 at 0.444 of its own      12.93                  1.85
==========================  =====================  ==============

M9 carries nothing but the supply and was the largest share, so its straps are now 2 um wide (the deck's widest, ``M9.W.5``) at 1 um spacing (``M9.S.8``) on a 6 um pitch, 2.25 times the conductance of 1.6 um on 10.8 um, which the last row models.
The bump feed points were generated again from the new grid (1,188 on VDD and 960 on VSS, from 704 and 560).
Neither IR analysis has run on the new grid yet, because the top has no final database on it.

Slice port loads on the routed cluster trial
--------------------------------------------

The slice's SDC drives each output into 5 fF and gives each input a default driver, so the routed cluster trial (tree views, extracted) was read for what each slice pin meets in the top, as a first step toward constraints taken from the routed cluster.
Every slice output has exactly one load in the top.

=================  ============================  ============================  ==========================================
group              R0, median / p90 / max        MY, median / p90 / max        first top cell
=================  ============================  ============================  ==========================================
``eg_*`` out       4.8 / 9.1 / 17.9 fF           5.4 / 9.6 / 18.6 fF           ``BUFx4f``, 2 to 63 um from the pin
``txl_*`` out      4.2 / 15.5 / 19.1 fF          5.4 / 17.3 / 21.9 fF          ``BUFx4f``, station register, ``BUFx12f``
``cfg_rsp_*`` out  7.7 / 11.0 / 15.1 fF          7.8 / 11.8 / 14.5 fF          ``BUFx4f`` or station register
``scan_out`` out   20.6 / 31.8 / 33.0 fF         8.0 / 10.4 / 25.0 fF          ``BUFx12f`` or ``BUFx16f``, up to 130 um
``rx_*`` in        104 / 165 / 226 ps            98 / 167 / 293 ps             ``BUFx16f``, ``INVx1`` on a quarter
``cfg_req_*`` in   103 / 155 / 269 ps            95 / 160 / 285 ps             ``INVx1`` on half, up to 150 um away
=================  ============================  ============================  ==========================================

Output rows give the load at the pin and input rows the transition at the pin at SS.
In the slice's final layout every ``eg_*`` and ``cfg_rsp_*`` output, and 18 of the 23 ``txl_*`` outputs, leave their register through an ``INVx1`` up to 40 um (``eg_*``) or 54 um (``txl_*``) from the pin.
A first-order estimate with a ``BUFx6f`` at each output pin and the measured loads puts the gain on the top's share at 24 to 40 ps on the slowest pins of each output group (10, 3.5 and 6.6 ps at the median for ``eg_*``, ``txl_*`` and ``cfg_rsp_*``), against excesses of 285, 271 and 137 ps in flat timing of routing run 9.
Most of each port's excess therefore lies in the top's own wires and repeaters, and on the input side in the weak top drivers of ``rx_*`` and ``cfg_req_*``.
The estimate re-timed only the first top stage, and no slice or cluster was rebuilt with new loads or drivers.

ECO trial with a full reroute after a stall
-------------------------------------------

The ECO stage of commit 591c118 also destroyed every signal wire once a routing attempt ended with more than 100 violations, and routed the whole top again on the global routes in memory.
It ran on cluster routing run 10's routed database in a build folder of its own (seven threads, beside the slice's ECO) and repeated the committed ECO's start exactly: 328 cells changed, 4,416 nets routed again, two attempts stopped by ``DRT-1231``, and the third attempt at 4,827 violations.
The full reroute (57,257 signal nets, 49.6 minutes) then went 45,608, 11,864, 9,414, 5,685, 5,018 and so on, to 4,827 violations from its tenth pass to its fifteenth: the same count as the incremental attempt.
About three quarters of the markers lie in x = 200 to 300 um, y = 450 to 550 um, the north band over the top of the spine column, mostly M2 shorts and end-of-line spacing.
The routing stage reached no violation on the same placement before the ECO, so the stuck markers come from what the ECO placed there or from the global routes it left, not from the order of routing.
The trial was stopped in its first round after that, and the fallback was taken out again (commit eef1019).
That region is the north edge, where 251 of the top's uplink pins (``up_data``, ``up_port``, ``up_valid``, ``up_credit``, ``up_reset``) and their port buffers stand; its cells other than fill take 24% of the area on routing run 10's database, so the region is not crowded with cells, and 4,536 of the 4,828 markers lie between y = 490 and 530 um, within 52 um of the die edge (542.16 um).
Reading the ECO's cells and guides at those pins is the next step.
