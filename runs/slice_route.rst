Slice routing runs
==================

The slice is routed by ``make gds-slice views-slice``: global routing with repair (``5_grt.odb``), fill and detailed routing (``5_route.odb``), extraction and the final database, netlist and SPEF (``6_final``), the GDS, and the hand-off views, each corner in a session of its own.
Global routing holds back a quarter of every layer, as the kit's own setting does, and uses M2 to M5 only.
It repairs slew and load on global-route parasitics, setup at SS in the functional mode, and hold at FF in both modes (``scan_en`` at 0, then at 1), with a 5 ps margin.

Run 1: macros turned on their side
----------------------------------

The first routing attempt took the database of the second tree run, with the four macros turned on their side in pairs along the north and south edges.
Pin access stopped before global routing::

    [ERROR DRT-0073] No access point for u_wait_buffer.u_bank0.u_sram/rd_out[0] (fakeram_256x128).
    [ERROR DRT-0073] No access point for u_wait_buffer.u_bank2.u_sram/rd_out[0] (fakeram_256x128).

The pin is 0.048 um from a corner of the macro.
A macro shifted by 12, 24 or 36 nm against the M5 tracks, a shifted M5 track grid, via-in-pin access on M4 and M5, one access point instead of three, every other turned orientation, and M6 and M7 allowed as well all failed the same way.
One macro alone in an empty die fails in all four turned orientations and passes upright (R0, MX, MY, R180), so the fault lies in the macro's first pin turned on its side, not in its neighbourhood.
The error is reported for one macro of each orientation only, because the router computes access once for each group of equal instances.
The floorplan was changed to one upright row of macros along the west edge (design review, L1; Current-LLR floorplan, Macros).

Run 2: upright macros, RTL before the engine change
---------------------------------------------------

Run 2 rebuilt the slice from the floorplan with the upright row and the first RTL.
It placed at -38.6 ps (TNS -2.28 ns, utilization 52.6%), and global routing finished with no overflow at 34.8% of the resources.
After repair, global-route slack was -125.0 ps at SS, every failing path still starting at the replay control's ``next_fwd``, and hold +3.3 ps at FF in the functional mode and +5.2 ps with ``scan_en`` at 1.
Detailed routing first stopped on the filler cells, which must be given for every threshold, and on the router's deprecated layer options.
It then reported 34 connections at the macros' east pins that its first pass could not route (DRT-0255, ``u_bank2`` near the top of its channel); the run was stopped at 20% of the first pass to free the machine for run 3.

Run 3: the engine's registered lookups
--------------------------------------

Run 3 rebuilt the slice from synthesis with the RTL frozen at b7e25a9, whose forward engine keeps its own registered copy of ``next_fwd`` and registers its complete-bit and order lookups, on the floorplan of run 2.

===========================================  ==============  ==============
figure                                       run 2           run 3
===========================================  ==============  ==============
placed WNS, SS, ideal clocks (ps)            -38.6           -3.1
placed TNS, SS (ns)                          -2.28           -0.006
placed utilization                           52.6%           52.7%
tree: register spread, SS (ps)               60.6            49.9
tree: hold buffers                           5,100           4,877
tree: WNS, SS (ps)                           -81.2           -118.3
global route: overflow                       0               0
global route: WNS, SS (ps)                   -125.0          -2.6
global route: TNS, SS (ns)                   -24.8           -0.011
global route: hold, FF, func / shift (ps)    +3.3 / +5.2     -3.7 / +5.1
global route: slew and load misses           373             28
===========================================  ==============  ==============

The tree stage's worst paths in run 3 ended at clock-gate enables of the ring, driven at 471 ps slew, because the split gates' enable and test-enable nets had not been repaired since the split.
The first global routing of run 3 left 373 test-enable pins of split clock gates at up to 2.7 ns slew, because the tool repairs no net that case analysis holds constant and ``scan_en`` was held at 0 before the repair.
The repair now runs with ``scan_en`` free, and the 28 misses left are ordinary nets at up to 357 ps against 320 ps, among them the clock buffer of ``u_bank2``.
After global routing the worst paths run from the egress's ``space_avail`` to the engine's ``current`` (-2.6 ps) and from the ring's read select to the egress data (-2.3 ps).

Detailed routing stopped at the end of its first pass with 34 connections it could not make (DRT-0255), one in each 4 um worker of the east pin edges of ``u_bank0``, ``u_bank1`` and ``u_bank2``, and none at ``u_bank3``, whose pins face the open logic::

    [ERROR DRT-0255] Maze Route cannot find path of net u_wait_buffer.u_bank2.rdata[62] in worker of routeBox ( 63840 31920 ) ( 67830 35910 ).

The channels were 8.77 um wide and held rows, with their rails, taps and end caps.
Run 4 widens them to 13.09 um and ends the rows east of the macro row.

Run 4: wider channels without rows
----------------------------------

Run 4 widened the macro channels to 13.09 um and ended the rows 2 um east of the macro row, with the RTL of run 3.

===========================================  ==========
figure                                       run 4
===========================================  ==========
placed WNS, SS, ideal clocks (ps)            -2.6
placed TNS, SS (ps)                          -2.6
placed utilization                           52.2%
tree: register spread, SS / FF (ps)          45.8 / 29.8
tree: SRAM lead at FF (ps)                   18.3 to 68.1
tree: hold buffers                           4,973
tree: worst clock pin slew (ps)              181.9
global route: overflow                       0 (36.6% used)
global route: WNS / TNS, SS (ps)             0.0 / 0.0
global route: hold, FF, func / shift (ps)    -2.2 / +5.4
global route: slew and load misses           51
===========================================  ==========

Setup is met after global routing, the worst paths running from the FEC's logarithm registers to the CRC checker and from the ring's read select to the egress data.
Without rows in the channels, the clock buffer of each western SRAM is legalised into the logic rows, up to 90 um from its clock pin: the lead at FF of ``u_bank0`` fell to 18.3 ps and of ``u_bank1`` to 44.7 ps, against about 60 ps, and the worst clock pin slew rose to 181.9 ps.
The own clock check fails on these two leads (``make targets-clock-llr_slice``).

Detailed routing stopped again at the end of part of its first pass, now with 22 unroutable connections (DRT-0255): one in each 4 um worker along the pin edges of ``u_bank0`` and ``u_bank3``, while ``u_bank1`` and ``u_bank2`` routed.
In run 3 the failures lay at ``u_bank0`` to ``u_bank2`` and not at ``u_bank3``, so the failing macros changed with the channel width, but always one net in each worker that holds a pin edge.
The cause is not yet found; the next step is to read one failing worker with the router's debug output, and to try keeping the north band's rows for the SRAMs' clock buffers.

To have a whole sign-off run of the slice at all, the final stage and the GDS were written from the global-routed database of run 4 (``5_grt.odb``), without detailed routes.
Extraction found no wires on it (RCX-0107), so no SPEF was written, and the GDS holds cells, pins and the power grid but no signal wiring.
The sign-off results on that database are recorded in Sign-off runs.
The picture ``llr_slice_route4.png`` shows this database: the macro row with its channels on the west, and the logic east of it.

Run 5: macros on the M4 track grid
----------------------------------

The failing workers of runs 2 to 4 all held one macro pin edge, so the pins themselves were read.
Each ``fakeram_256x128`` signal pin is a 24 nm square on M4 whose centre lies on the 0.048 um M4 track grid counted from the macro's origin (``rd_out[101]`` at 29.136 to 29.160 um).
The macro row stood at y = 14.04 um, which is 292.5 M4 pitches, so every macro pin lay half a track off its nearest track::

    u_wait_buffer.u_bank0.u_sram rd_out[101]   M4  16.696 43.176  16.720 43.200   (tracks at 43.164 and 43.212)

The router builds off-track access for most such pins, and in each worker one net was left whose only access collided with its neighbour's.
Which macros failed changed with the channel width only because the workers' boundaries moved.
Run 5 puts the macro row at 15.12 um (a multiple of 2.16 um, so on the rows and the M4 tracks), keeps the bands' rows of d6c2aec, and is otherwise run 4's flow on the frozen RTL.

===========================================  ==============  ==============
figure                                       run 4           run 5
===========================================  ==============  ==============
tree: register spread, SS / FF (ps)          45.8 / 29.8     55.2 / 39.2
tree: SRAM lead at FF (ps)                   18.3 to 68.1    41.4 to 72.0
tree: hold buffers                           4,973           4,878
tree: worst clock pin slew (ps)              181.9           34.8
global route: overflow                       0               0
global route: WNS / TNS, SS (ps)             0.0 / 0.0       -12.3 / -22.0
global route: hold, FF, func / shift (ps)    -2.2 / +5.4     -5.4 / +5.2
detailed route: DRT-0255                     22              0
detailed route: violations after last pass   n/a             0
detailed route: time (8 threads)             n/a             61 min
extracted: WNS / TNS, SS (ps)                n/a             -77.4 / -7,728.5
extracted: hold WNS / TNS, FF (ps)           n/a             -9.4 / -58.0
===========================================  ==============  ==============

Detailed routing finished with no violation: the first pass left 30,140, and the later passes 7,383, 5,621, 579, 172 and so on down to 0.

On the extracted wires setup fell 65 ps short of global routing's figure.
The worst paths start at the ring's read selects, each a fanout of about 37 behind one buffer, whose routed load reached 80 fF and slowed the first gate to 240 ps::

    37   80.1  164.9   66.2  505.3 ^ place10312/Y (BUFx5_ASAP7_75t_SL)
     1    0.9   96.0  240.0  745.2 v _62005_/Y (OAI22x1_ASAP7_75t_R)

The hold misses are the scan chains' direct hops from one flop's output to the next flop's scan input (-3.9 ps at FF in the functional mode).
Global routing's hold repair had found 1,520 of them and inserted one buffer, because the tool refuses a buffer on a net whose driver also starts a failing setup path, and setup was then 12 ps short.
With ``scan_en`` at 1 the same hops look clean to the flow only because OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the gated flops are untimed there.

An ECO stage (``flow/lib/eco.tcl``) now follows detailed routing.
It extracts the routed layout, repairs setup by cell size and threshold and then hold with setup misses allowed, legalises only the changed cells and routes again.
On run 5 its repair reached +0.03 ps of setup at SS by resizing 228 cells (195 of them to a faster threshold) and +5.0 ps of hold at FF with 452 buffers, all on scan hops.
The first attempt removed only the changed nets' wires: the router then assigned tracks to every net again beside the old wires, and its violations passed a million within minutes, so it was stopped.
The stage now removes every signal wire and routes the whole block again on the updated guides.
The stage took under an hour on eight threads, most of it in routing, which again finished with no violation.
After it, setup at SS is -24.7 ps (TNS -0.34 ns) and hold at FF +2.0 ps in the functional mode, on the wires extracted from the new routing: the repaired paths were routed anew and lost part of the gain, so a second round, or setup margin before routing, is still needed.

Run 6: slew repaired again after the setup repair
-------------------------------------------------

Run 6 rebuilt the slice from synthesis on a new machine.
Up to global routing it repeated run 5 exactly (tree insertion 241.3 ps at SS and 156.7 ps at FF, global-route setup -12.3 ps), which shows that the flow repeats at a fixed thread count.
Run 5's global routing had repaired slew on 183 nets before the setup repair and still ended with 160 pins over the 320 ps limit, 144 of them ring entries' data inputs behind one buffer of 48 loads (406 ps at SS)::

    48   46.1  116.0   80.8  539.4 ^ place9726/Y (BUFx5_ASAP7_75t_L)
                390.5  127.4  666.8 ^ u_rx_ring.g_entry[1].entry[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The stage now repairs slew and load a second time after the setup repair, with ``scan_en`` free and 10% inside the limits.
That pass buffered 18 nets, and the stage ended with 5 pins over the limit.

===========================================  ==============  ==============
figure                                       run 5           run 6
===========================================  ==============  ==============
global route: pins over 320 ps slew, SS      160             5
global route: WNS / TNS, SS (ps)             -12.3 / -22.0   -12.3 / -53.6
global route: hold, FF, func / shift (ps)    -5.4 / +5.2     -8.4 / +5.2
detailed route: violations after last pass   0               0
detailed route: time (8 threads)             61 min          34 min
extracted before ECO: WNS / TNS, SS (ps)     -77.4 / -7,728  -60.8 / -5,860
ECO: new or resized cells                    680             611
after ECO: WNS / TNS, SS (ps)                -24.7 / -340    -55.9 / -686
after ECO: hold WNS, FF (ps)                 +2.0            +1.7
final: pins over 320 ps slew, SS             n/a             134
===========================================  ==============  ==============

The ECO reroutes every signal net, so its result moves with the new routing more than with its own repair: run 6 started 17 ps better and ended 31 ps worse than run 5.
The worst path after the ECO again runs from the ring's read selects to the egress data, and 68 ps of it is clock skew, since the read-select register's clock arrives at 312.4 ps and the egress register's at 244.0 ps::

                      312.4  312.4   clock network delay (propagated)
    20   49.9   27.2   49.8  518.4 ^ place9999/Y (BUFx10_ASAP7_75t_L)
     1    0.6   68.3  180.9  699.3 v _61963_/Y (OAI22x1_ASAP7_75t_R)
                      244.0 1133.0   clock network delay (propagated)
                             -55.9   slack (VIOLATED)

Of the 134 pins over the slew limit in the final database, 87 are the test enables of the ring's clock gates on ``scan_en``, whose routed tree reaches 417 ps; global routing's report could not show them, because it is written with ``scan_en`` held at 0.
The macro clock buffers of banks 0 and 1 take their clock from tree nets 181 and 151 um away (``cts.log``), so their inputs see 363 and 350 ps of slew at global routing and their macros lead the registers by far less than the 60 ps planned.
Two trials followed on run 6, and neither was kept.
The tree stage with a ``BUFx12`` repeater every 40 um on each macro buffer's feed put the macro clock pins at 111.4 to 150.9 ps at FF on placement parasitics, against a target near 113 ps and 102.7 to 132.6 ps with the bare wires, so the repeaters as placed add more delay than the wire they replace.
An ECO that also repaired slew and load with ``scan_en`` free buffered 20 nets, routed with no violation and ended at -66.0 ps of setup (TNS -2.22 ns) and +2.0 ps of hold, while the clock-gate test enables stayed at 408 ps, so that repair does not see the scan enable's tree either.
A macro feed that leads by 60 ps and a scan enable tree that holds its slew after routing are still to be found.

Threshold swaps after the ECO
-----------------------------

The ECO's own setup repair works before its full reroute, so the misses that the new wires bring are left for the next run.
A stage after the ECO (``flow/lib/vt_swap.tcl``) now reads the ECO's database, extracts it in a session of its own (extraction drops the router's patches from the database in memory), and moves every cell on a failing setup path at SS in the functional mode to its SLVT twin, which has the same footprint and pins, so the routed wires stay as they are.
Flops, clock gates and every cell of the clock network keep their threshold, and a cell whose output has less than 20 ps of hold slack at FF in either mode is left alone.
On run 6 (``reports/vt_swap.txt``)::

    before   setup WNS   -55.9 ps  TNS    -685.6 ps  hold WNS (both modes)   -10.5 ps  TNS     -31.1 ps
    pass 1: 154 cells on failing paths, 149 swapped
    pass 2: 0 cells on failing paths, 0 swapped
    after    setup WNS     0.3 ps  TNS       0.0 ps  hold WNS (both modes)   -10.5 ps  TNS     -31.1 ps
    cells swapped 149; SLVT 3239 of 52838 cells, 6.1%

The hold figure with ``scan_en`` free mixes both modes; the final stage, in the functional mode, reads +0.3 ps of setup at SS and +1.7 ps of hold at FF.
The slice's abstract is unchanged (byte for byte), and its views and GDS were written again from the new final database.

Routing runs 8 to 11: the macro branch, the fixed wait buffer and global routing
--------------------------------------------------------------------------------

Routing runs 8 to 11 take the tree of Slice clock tree runs, run 3 (the macros on a branch of their own, every clock gate's test enable from a local ``scan_en`` leaf), and add a slew and load repair on the extracted wires to the ECO (``flow/lib/eco.tcl``) ahead of its setup and hold repair.
Runs 9 to 11 also carry the wait buffer's fix for review case S5, one register more (10,303 register clock pins).

Run 8, on the RTL before that fix, did not leave global routing.
Its first route needed 28 of its 30 extra passes to clear its overflow, at 38.6% of the resources, and after the first slew repair the incremental route was still in maze routing 75 minutes later (``grt::FastRouteCore::mazeRouteMSMD`` under ``endIncremental``), so it was stopped.
A trial on the same database that let the incremental route stop with overflow left 32 cells one track over, at x 124 to 135 um east of the macro row, where the macros' read and write data buses cross the ring.
Run 9 stopped at the first route::

    M4              522259        186832           35.77%             2 /  0 / 42
    M5              494679         90771           18.35%             1 /  4 / 53
    Total          2190167        844240           38.55%             3 /  4 / 95
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0116] Global routing finished with congestion.

Run 10 passed that overflow on, and its hold repair then spent minutes on each buffer, since every buffer started an incremental route against the overflow (``rsz::RepairHold::makeHoldDelay`` under ``updateDirtyRoutes``), so it was stopped after 20 minutes in the repair.
Run 11 holds back a fifth of each layer instead of a quarter, and its first route ends with no overflow at 36.1% of the resources.
Each incremental route now keeps whatever overflow is left, and the detailed router clears it.

Run 11 ended global routing at -35.7 ps of setup at SS (TNS -0.70 ns) and -4.6 ps of hold at FF, and the detailed router went 33,734, 9,856, 8,370, 1,301, 460, 256, 106, 42, 29, 29, 7, 7, 10 and 0 violations in fourteen passes.
On the extracted wires before its repair the ECO read -75.5 ps of setup at SS (TNS -6.64 ns) and -8.1 ps of hold (routing run 6: -60.8 ps and -11.0 ps).
Its slew repair found 15 violations and buffered them, its hold repair added 344 buffers, and the incremental global route after every wire was removed then stopped with ``GRT-0232`` (congestion too high), so that route now passes its overflow on to the detailed router, and the ECO was run again.

The second ECO routed clean in twelve passes (34,303, 9,749, 8,118, 1,608, 586, 229, 132, 64, 12, 2, 2 and 0 violations), but its new wires cost setup, and the threshold swaps could not win it back (``reports/eco.txt``, ``reports/vt_swap.txt``)::

    before   setup WNS   -75.5 ps  TNS   -6644.3 ps  hold WNS    -8.1 ps  TNS     -43.1 ps
    new or resized cells 582
    after    setup WNS  -233.1 ps  TNS  -28820.0 ps  hold WNS     2.5 ps  TNS       0.0 ps
    pass 1: 627 cells on failing paths, 624 swapped
    after    setup WNS   -62.6 ps  TNS    -784.2 ps  hold WNS (both modes)   -32.9 ps  TNS    -352.2 ps
    cells swapped 626; SLVT 3719 of 52184 cells, 7.1%

=========================================  ==============  ==============
final stage, extracted wires               routing run 6   run 11
=========================================  ==============  ==============
setup at SS, after threshold swaps (ps)    +0.3            -62.6
setup TNS at SS (ns)                       0.0             -0.78
hold at FF, functional mode (ps)           +1.7            +2.5
pins over the slew limit, functional       134             90
worst slew (ps)                            417             701.8
SLVT share                                 6.1%            7.1%
utilization (own check)                    57.9%           57.66%
=========================================  ==============  ==============

The worst slews are ring entry data inputs (``entry[59]`` of every entry, 692 to 698 ps) and the inputs behind them, fed through repair buffers such as ``place9907`` to ``place9909``, whose routed nets came out far longer after the ECO's reroute; the worst setup path runs from a ring read-select register through ``place9908`` (``BUFx3``, 323 ps) to the egress data register.
The slew limit counted here is the final stage's own report in the functional mode, so it leaves out the ``scan_en`` test enables, whose slew this run was meant to mend; they were not read before the session ended.
Cell area by cause on the final layout (``reports/final_cells_by_cause.txt``): synthesis and scan 28.23% of the core, slew, load and port buffers 2.33%, clock tree and gate copies 2.51%, hold repair 1.87% (6,408 cells), setup repair 0.03%, and 537 cells whose names the report could not place (gate copies named after their nets), with the macros' 22.48% on top.
Run 11 is worse than run 6 on setup and on the worst slew, and the cause was not traced: the reroute of the ECO from a global route that reported too much congestion (``GRT-0232``) and the smaller layer adjustment are the first suspects.
No whole sign-off run was made on it, and its views were written for the top but not used.

ECO trials on routing run 11: keeping the routed wires
------------------------------------------------------

Run 11's ECO lost its setup in its full reroute, not in its repair: its setup repair had reached +0.2 ps on the extracted wires before the reroute, and -233.1 ps after it.
The worst path after it runs from ``u_rx_ring.read_select[16]`` through ``place9911`` (``BUFx10``, 20 loads), whose routed net grew from 40.2 to 56.0 fF and gave one load 299 ps of wire delay, with M2 and M3 detours along the die's south edge.
The ECO stage was therefore changed to keep the routed wires of every net it does not touch, and these trials were run on run 11's routed database (``5_route.odb``, -75.5 ps and -8.1 ps before the ECO).

The first trial removed only the wires of the changed cells' nets, and its router met 1,127,912 violations within the first pass, as the stage's earlier attempt had.
The cause was the ECO's own extraction, which drops the router's patches from the wires in memory, so that every patched wire came back in violation.
The stage now extracts in a session of its own, as the threshold swaps already did, and with that the router met 4,164 violations in its first pass.
It then stopped on a pin that a new cell had left without an access point::

    [ERROR DRT-1231] Pin u_rx_ring.g_entry\[39\].entry\[44\]$_DFF_P_/D does not have access point

The stage now routes that pin's net again and starts the router once more, up to ten times.
An incremental global route in a session that read a routed database starts from an empty grid (0 of 1,314,051 resources in use), so the stage also repeats the first global route, with the stage's own layer adjustments, before its incremental route.

==================================================================  ===========  =============  =============  ==============
routed again                                                        nets         violations     setup at SS    hold at FF
==================================================================  ===========  =============  =============  ==============
every net (run 11's ECO)                                            52,009       0, 12 passes   -233.1 ps      +2.5 ps
changed cells and every cell within 1 um, threshold swaps included  17,876       0              -219.5 ps      +2.8 ps
as above, with the first global route repeated                      18,096       0              -206.2 ps      +2.5 ps
changed cells only, threshold swaps keep their wires                749          6,738, 12      stopped        stopped
as above, and nets under 10 um of every cell within 1 um            10,085       7,976, 64      -71.0 ps       +2.6 ps
as above, and a round on the 3,164 nets the violations named        13,250       8,169, 7       stopped        stopped
setup by size only, swaps left to the next stage; as fifth row        13,577       5              -103.6 ps      +0.5 ps
==================================================================  ===========  =============  =============  ==============

Setup and hold are the ECO's own figures on its extracted result in the functional mode.
Every trial that routed again the nets of the threshold-swapped cells, or the long nets beside the new cells, routed clean but lost the setup to the same kind of detours, while every trial that kept those wires kept most of its setup and left the router stuck on shorts between new wires and wires it did not move.
The last trial, run beside whole slice run 9, repaired setup by cell size alone (353 resizes up, no threshold swap) and left the swaps to the next stage: with no swapped cell keeping its wires, its router went from 33,796 to 4 violations in fifteen passes and ended at 5 after a second attempt, all of them M3 spacing to the supply rails, which the stage does not route again.
That points at the kept wires of threshold-swapped cells as what stopped the router in the fourth to sixth trials, but the cause inside the router was not traced.
The swap stage, run on that trial's database in a build folder of its own, moved 761 cells to SLVT and met setup::

    before   setup WNS  -103.6 ps  TNS   -6214.0 ps  hold WNS (both modes)   -34.0 ps  TNS    -362.6 ps
    pass 1: 764 cells on failing paths, 761 swapped
    after    setup WNS     0.1 ps  TNS       0.0 ps  hold WNS (both modes)   -34.0 ps  TNS    -362.6 ps
    cells swapped 761; SLVT 3627 of 52187 cells, 7.0%

The hold figure mixes both modes, as in run 6's swaps, and the final stage, the slew report and a whole sign-off run were not run on it.
The ECO stage now takes this last configuration, so the next build of the slice runs it; its five spacing violations to the supply rails are still to be routed away, while the layout below, judged by whole slice run 9, came from the third configuration.

The SRAM lead is now set on the extracted clock: the ECO read a smallest lead of 46.4 ps at FF (the mean register arrival against the latest macro), added one ``BUFx16f`` in front of the register tree's root, and read 56.7 ps.

With the third configuration, ``make gds-slice views-slice`` took run 11's routed database through the ECO (613 new or resized cells, 241 of them threshold swaps, 18,096 nets routed again, no violation after 14 router passes in 22 minutes on eight threads), the threshold swaps and the final stage (``reports/vt_swap.txt``)::

    before   setup WNS  -206.2 ps  TNS  -20641.6 ps  hold WNS (both modes)   -35.3 ps  TNS    -378.1 ps
    pass 1: 378 cells on failing paths, 373 swapped
    after    setup WNS   -37.2 ps  TNS    -220.9 ps  hold WNS (both modes)   -35.3 ps  TNS    -378.1 ps
    cells swapped 373; SLVT 3497 of 52184 cells, 6.7%

The final stage reads -37.2 ps of setup at SS and +2.5 ps of hold at FF in the functional mode, and 89 pins over the 320 ps slew limit, the worst of them again the loads of the read-select net behind ``place9911`` (``place9908/A`` at 605.3 ps), whose route the ECO made again because three of its loads changed threshold.
On this layout the project's clock check passes, with SRAM leads of 53.3 to 57.3 ps at FF (110.5 to 115.1 ps at SS) and slice insertion 341.6 ps at SS and 202.8 ps at FF, while utilization stays at 57.66% and the SLVT share is 6.7%.

ECO runs on routing run 11: the supply-spacing misses
-----------------------------------------------------

The committed ECO (setup by cell size alone, swaps left to the next stage) was run by ``make gds-slice views-slice`` on run 11's routed database.
It resized or added 568 cells, routed 13,575 nets again and then stopped at the same kind of miss as its trial::

    violation type: Metal Spacing
        srcs: net:VSS net:net9334
        bbox = (135.2340, 103.6630) - (135.2430, 103.6970) on Layer M3

With every round routing the named nets again, already rerouted ones included, the four attempts ended with 4, 5, 6 and 7 violations, at the same places each time.
All lie under the stacked vias from the rails to the M5 straps at x = 129.5 to 135.2 um, beside the D pins of ring entry registers (``net9334`` is bit 98 of the ring's write data, with a D pin in every entry).
A whole run without ``--record`` on that layout (the swap stage met setup at +0.1 ps, 761 cells to SLVT) gave SIGNOFF FAIL with 26 checks passing, slack among them (+0.146 ps setup at SS, +0.496 ps hold at FF).
Its routing check found one of the router's markers real, ``VSS and net9334 at 135.238 103.680 um``, and its electrical check 17 pins over the slew limit at SS and 20 at FF.

Each round now also routes again every signal net of the cells within 2 um of a violation (555 and then 598 nets).
The router's own count stayed at 4 to 5 markers over four attempts, and the ECO ended at -90.8 ps setup and +0.5 ps hold on its extracted result, where the first configuration had read -103.6 ps.
The swap stage then met setup at +0.1 ps with 790 cells moved to SLVT (7.0% of cells).
The sign-off routing check passed every rule on this layout, so the markers left by the router are not real misses.

=============================================  ===============  ===============  ==============  ============  =========
ECO configuration                              router markers   setup, ECO       setup, swaps    sign-off      slew pins
                                                                                                 routing       at SS
=============================================  ===============  ===============  ==============  ============  =========
named nets routed again each round             7                -103.6 ps        +0.1 ps         1 miss        17
and the nets of the cells within 2 um          5                -90.8 ps         +0.1 ps         passes        13
=============================================  ===============  ===============  ==============  ============  =========

Every slew miss left is a load of one net, ``net9678``, a ring read-mux select that one ``BUFx16f`` (``place9678``) drives to 28 inputs through 31.7 fF of routed wire.
The ECO resized that driver from ``BUFx6f`` and moved it 5 um, so its net was routed again.
The ECO's slew repair does not see the miss: the resizer judges a routed net by its own estimate, and in the ECO there is none (``EST-0027 no estimated parasitics. Using wire load models.``), so a net whose routed wire alone breaks the limit is left as it is.
A second pass that splits such a net by location and drives its far half from a copy of the driver was tried on the ECO's database in a folder of its own.
On the database after the threshold swaps its router stuck at 10,295 violations, as every earlier trial that kept the wires of swapped cells did; on the ECO's database it copied the drivers of ``net9678`` (14 of 28 loads moved) and of a slew-repair net (9 of 18), and its router had not finished when this record was written.

The project's own checks on the same layout: SRAM leads 51.8 to 55.8 ps at FF (108.6 to 113.1 ps at SS), so the clock check passes; SLVT 7.01% of cells; utilization 57.71%, which fails the outline check.
The final stage counts 6,410 hold cells (1.87% of the core) and 2,428 clock tree and gate-copy cells (2.51%).
Of 5,407 hold-buffer chains, 5,227 end at a scan flop's SI pin, and 2,080 of the tree's buffers are ``BUFx16f`` (about 667 um2), most of them small trees under single clock-gate outputs.
A tree-stage trial in a build folder of its own stitched the chains again after the tree so that more links stay within one clock leaf: links into a later-clocked leaf fell from 4,343 to 2,985, but the hold buffers ahead of scan inputs rose from 3,917 to 4,012, because the 5% derate on the clock path that two flops do not share outweighs the difference in mean leaf arrival.
A second trial that let each clock gate drive its registers without a tree of its own removed 1,788 buffers but spread the registers over 127.2 ps at SS (43.9 ps before), and was stopped.
Neither was taken, and neither was taken through global routing.

ECO with slew passes on the routed wires (whole slice run 12)
-------------------------------------------------------------

To repair the slew of ``net9678``, the ECO stage of commit 591c118 extracted its own routed database in a session of its own, read the wires back, and ran ``repair_design`` again on them, then legalised and routed the nets of the cells it changed as in the first pass, at most twice.
``make gds-slice views-slice`` ran it on routing run 11's routed database (eight threads); the first pass repeated the committed ECO exactly (568 cells changed, 13,575 nets routed again, 4, 5, 5 and 5 router markers)::

    pass 2: 16 slew, load or fanout violations on the routed wires
    pass 2: new or resized cells 6
    pass 3: 12 slew, load or fanout violations on the routed wires
    pass 3: new or resized cells 1
    routing attempt 12 ended with 7 violations
    after    setup WNS  -144.7 ps  TNS   -8629.7 ps  hold WNS     0.4 ps  TNS       0.0 ps

The second pass inserted 6 buffers in 5 nets and the third 1 buffer in 2 nets; the worst load of ``net9678`` went from 394.7 ps to 334.8 ps at SS, so the resizer buffered the net but not enough to meet the limit.
Each pass also spent three router rounds on the five markers under the supply via stacks, about 20 minutes a pass.
The threshold swaps then met setup at +0.1 ps (822 cells, SLVT 7.1%).

Whole slice run 12 (recorded, about 10 minutes) judged that layout and gave SIGNOFF FAIL with 25 checks passing::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to net9288
    FAIL  routing      4 of 6 items passed
            fail shorts: 1 shorts: VDD to net9288 on M4 at 129.528 64.527 um
            fail slew/shift/FF: 11 pins over; worst _61440_/B2 0.3463 ns (at most 0.32), _61397_/A1 0.3458 ns (at most 0.32)

Setup was +0.453 ps and hold +0.437 ps, and electrical stayed open on fewer pins (7 at TT, 11 at FF, worst 346.3 ps at FF) of the same net.
One of the seven markers that the router left after its last pass is a real short to VDD under the same via stacks.
The passes were taken out again (commit eef1019), and the ECO stage is the configuration of whole slice run 11; the figures that run 12 wrote into runs/signoff.csv were put back to run 11's, which the committed flow repeats.
A wire-dominated net needs a split that the resizer does not make on its estimate; cutting ``net9678``'s far loads onto a buffer of their own, and a router round that does not reroute the nets under the supply vias three times, are the next steps.

Routing run 12: the ECO's incremental route stalls in the RX ring
-----------------------------------------------------------------

The machine came up with an empty build folder, so ``make gds-slice views-slice`` rebuilt the slice from synthesis on the current flow, with the slew and load stage after the ECO.
Placement ended at -1.9 ps of setup (TNS -3.2 ps, 52.1% utilized), the tree at -19.9 ps (TNS -0.21 ns) and -7.3 ps of hold, global routing at -4.7 ps (TNS -9.2 ps), -2.8 ps of hold and no overflow, and detailed routing reached no violation in fourteen passes (30 minutes on eight threads).
On the extracted wires the ECO read -57.4 ps of setup (TNS -4.86 ns) and -6.0 ps of hold (TNS -18.5 ps), and the smallest SRAM lead at FF was 56.3 ps, so no register delay buffer was added.

The ECO's incremental route, which routes again only the nets of the changed cells and the short nets of the cells within 1 um of one, did not converge on this layout in three configurations:

==========================================  =============  ============  =========================================
ECO configuration                           cells changed  nets routed   router
==========================================  =============  ============  =========================================
slew, setup by size, hold (commit 50c4ded)  523            12,869        6,392 after 15 passes; the first round
                                                                         routed 23,785 nets again and stalled at
                                                                         14,384
slew and hold (commit d84536b)              346            9,652         4,004 after 15 passes
hold alone (commit 1be3e01)                 328            9,443         4,142 after 5 passes, stopped
==========================================  =============  ============  =========================================

Nearly all markers lie in x = 100 to 160 um, the RX ring's dense wiring, as end-of-line keep-out, shorts and metal spacing on M2 to M4 (of the 6,392: 2,231 ``Lef58EolKeepOut``, 1,902 ``Short``, 1,019 ``Metal Spacing``).
The router never moves a wire that it did not lay, so a new net that finds no room beside the kept wires stays in violation, and each round that routes the named nets again only widens the region of kept wires around them.
Routing run 11's layout had let the same scheme finish with five markers, so the scheme holds only where the ring leaves room.
Setup repair by size and slew repair on the extracted wires were taken out of the ECO first, because their resized cells are where the router stalled, and setup is left to the threshold swaps and slew to the slew and load stage.
Then the ECO was made to route every signal wire again on its global routes, as the route stage had done clean from empty wires.

With hold repair alone and every signal wire routed again (commit 05cdcf6), the ECO added 328 hold buffers, routed 52,327 nets and reached no violation in fourteen passes of its first attempt (about 25 minutes on eight threads)::

    before   setup WNS   -57.4 ps  TNS   -4864.1 ps  hold WNS    -6.0 ps  TNS     -18.5 ps
    new or resized cells 328, threshold swaps 0
    nets rerouted 52327
    routing attempt 1 ended with 0 violations
    after    setup WNS   -64.3 ps  TNS   -5256.8 ps  hold WNS     3.3 ps  TNS       0.0 ps

Routing the whole block again cost 6.9 ps of setup here, against 157.6 ps on routing run 11 when the ECO had also resized cells for setup.
The slew and load stage then found 123 pins over 95% of a limit on the ECO's extracted wires and split seven nets (``net9611``, ``net9653``, ``net9932``, ``net9678``, ``net9331``, ``net9174`` and ``in_data[84]``, 6 to 38 loads each moved to a new ``BUFx6f``).
Routing only the split nets and their neighbours again left 356 violations after fifteen passes, and its first round had to route 10,012 nets, so that run was stopped and the stage now routes every signal wire again as well (commit 7b57c76).
With every wire routed again the stage reached no violation, but on its own extracted wires 28 pins stayed over 95% of the slew limit, six of them over the 320 ps limit itself (worst ``_63683_/A1`` at 350.6 ps at SS, and the new buffer ``drv_split17139`` at 350.2 ps on its input), because the full reroute moved other wires as well.
The threshold swaps then read -160.7 ps of setup (TNS -13.20 ns) and -33.7 ps of hold with both modes loaded, swapped 1,027 cells (SLVT 7.6%) and ended at +0.8 ps of setup and the same -33.7 ps of hold (TNS -0.36 ns)::

    before   setup WNS  -160.7 ps  TNS  -13197.9 ps  hold WNS (both modes)   -33.7 ps  TNS    -359.5 ps
    after    setup WNS     0.8 ps  TNS       0.0 ps  hold WNS (both modes)   -33.7 ps  TNS    -359.5 ps

The second full reroute cost about 96 ps of setup, and no stage after the ECO repairs hold.
The hold paths were not read, so it is not known whether the -33.7 ps lies in the functional mode, where the ECO had left +3.3 ps, or in the shift mode, which the ECO does not repair and which its own full reroute may already have moved.
No whole sign-off run has judged this layout, so whole slice run 11 remains the slice's verdict.
The next configuration to try puts the net splits before the ECO's hold repair, in the ECO's one full reroute, and repairs hold there in both modes.

Routing run 13: net splits inside the ECO, hold in both modes
-------------------------------------------------------------

The machine came up with an empty build folder again, and the slice was rebuilt from synthesis on commit 477abf1, in which the ECO splits the nets over 90% of the slew, load or fanout limits on its extracted wires before its hold repair, and repairs hold with ``scan_en`` at 0 and then at 1, so that one full reroute carries both (``flow/lib/net_split.tcl``, shared with the slew and load stage).
Placement (-1.9 ps, TNS -3.2 ps) and the tree (-19.9 ps, TNS -0.21 ns, hold -7.3 ps) repeated run 12's figures exactly.
Global routing ended at -35.7 ps of setup (TNS -0.70 ns), -4.6 ps of hold in the functional mode and +5.4 ps with ``scan_en`` at 1: routing run 11's figures exactly, not run 12's (-4.7 ps, TNS -9.2 ps, hold -2.8 ps), though the stage's script has not changed since before run 11. What made run 12's global routing differ was not found.
Its first global route had no overflow.
Detailed routing reached no violation in fourteen passes, but took 62 minutes on eight threads against 30 on run 12 (33,734 violations after the first pass).

The ECO read -75.5 ps of setup (TNS -6.64 ns) and -8.1 ps of hold on the extracted wires; the smallest SRAM lead at FF was 46.4 ps, so one register delay buffer was added (56.7 ps).
208 pins stood over 90% of a limit; it split 14 nets (7 to 40 loads moved each) and left two nets of one load, which a split cannot share.
Hold repair ended at +5.0 ps (func) and +5.1 ps (``scan_en`` at 1), and one full reroute reached no violation in its first attempt::

    before   setup WNS   -75.5 ps  TNS   -6644.3 ps  hold WNS    -8.1 ps  TNS     -43.1 ps (func)
    before   hold WNS     0.1 ps  TNS       0.0 ps (scan_en at 1)
    208 pins over 90% of a slew, load or fanout limit
    nets split 14
    repaired setup WNS   -75.4 ps  TNS   -5779.5 ps  hold WNS     5.0 ps  TNS       0.0 ps (func)
    repaired hold WNS     5.1 ps  TNS       0.0 ps (scan_en at 1)
    new or resized cells 361, threshold swaps 0
    nets rerouted 52386
    routing attempt 1 ended with 0 violations
    after    setup WNS   -72.1 ps  TNS   -6633.8 ps  hold WNS     2.4 ps  TNS       0.0 ps (func)
    after    hold WNS     3.7 ps  TNS       0.0 ps (scan_en at 1)

On the ECO's new wires the slew and load stage still found 96 pins over 95% of a limit.
It split six nets and gave the two single-load nets a repeater each (commit 44886f9), routed every wire again (no violation after fourteen passes, about 55 minutes) and left 9 pins over 95%, all on one net::

    after: 9 pins over 95% of a slew, load or fanout limit
    u_rx_ring.g_entry[39].entry[59]$_DFF_P_/D  304.00  496.98 -192.98 (VIOLATED)
    drv_split17194/A                      304.00  483.37 -179.37 (VIOLATED)

The net is ``net9241``, driven by ``place9241`` (``BUFx5``) at x = 173 um, while its loads, eight ring inputs and the stage's own new buffer, all stand at x = 111 to 125 um.
The ECO had already moved 32 of its 48 loads to a buffer of their own; the stage split the rest again, kept the nearer half on the driver as the split always does, and legalisation put the new buffer 10.7 um west of its target.
The nearer half was itself 50 um from the driver, so the split cut the load but not the wire.
Splits now also move every load more than 25 um from the driver, and all loads when each is that far, so that such a wire ends at the new buffer's one input (commit 2869e06); that has not run on a routed slice.

The threshold swaps read -76.8 ps of setup (TNS -6.04 ns), swapped 991 cells (SLVT 7.4%) and ended at +1.3 ps.
With ``scan_en`` free they read -36.4 ps of hold, as run 12's -33.7 ps; the paths, read on the swapped database with the stage's own wires, all run from the ``scan_en`` port straight into flops' scan enables, which neither mode times, since each holds ``scan_en`` constant.
In the functional mode hold was +3.2 ps and with ``scan_en`` at 1 +4.8 ps, so the stage now reports hold in each mode (commit e10f7d9).
The final stage read +1.3 ps of setup at SS and +3.2 ps of hold at FF, with 9 pins over the 320 ps slew limit at SS (worst 497.0 ps), the pins above.
Hold repair accounts for 6,410 cells (1.87% of the core) in the final stage's count by cause.

The final database's GDS was written by ``flow/lib/gds.sh``, called directly, because the stage stamps of the ECO and the slew and load stage had changed with commits made after those stages ran (a report message in ``flow/lib/net_split.tcl`` and the split rule above); a ``make gds-slice`` started the ECO again and was stopped, and it had already deleted ``5_eco.odb``.
Whole slice run 13 judged this layout: SIGNOFF OPEN with 27 checks passing, setup +1.266 ps at SS, hold +3.167 ps at FF, and electrical open on those nine pins alone (Sign-off runs, Slice run 13).

