Cluster placement runs
======================

The cluster was taken through floorplan, scan replacement, power grid, global placement, repair and detailed placement with ``make place-cluster``, four threads, the eight slices as black boxes.
Timing is at SS with ideal clocks and placement parasitics, and the slice views rest on the typical-only SRAM model, so every slack here is an estimate.
Runs 2 and 3 were made with ``-o build/llr_slice/4_place.odb``, so the slice was not rebuilt.

=====  ==================================================  ===========================================================================
run    netlist                                             flow
=====  ==================================================  ===========================================================================
1      25,516 cells after synthesis, 10,785 flops          slice abstract of the first outline (211.68 by 105.84 um), fences across the whole north band
2      as run 1                                            slice abstract of the 224.64 by 112.32 um outline, centre fence, signal wires on M5, repeaters every 150 um
3      29,387 cells, 11,902 flops, with the registered     as run 2
       allocator requests, crossbar centre registers and
       configuration station requests
=====  ==================================================  ===========================================================================

Run 2 kept the netlist of run 1 (``-o build/llr_cluster/synth/llr_cluster.v``), synthesized before the spine changes, so that it tests the new slice views, the floorplan and the wire settings without them.
Run 3 resynthesized the cluster once the spine changes had passed the spine unit bench (131 checks) and all eleven runs of the top-level testbench.

Run 1
-----

Fences
~~~~~~

The first attempt stopped in global placement::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The fences had been filled by instance name, and synthesis flattens the top and names only its registers and clock gates, so the 14,659 other cells (``_12345_``) fell outside every fence.
The scan stage then replaced each flop by a new instance, which belonged to no fence, so global placement found no cells in the station fences, 48 clock gates in the north band and 16 in the control fence.

The floorplan now assigns the anonymous cells by connection: a cell takes the fence of more than half of its loads, else of more than half of its drivers, and last of most of either.
The scan stage adds each scan flop, and each tie cell it creates, to the fence of the flop it replaces.
The fences hold the cells during global placement only, and are removed before repair, so that the buffers of ``repair_design`` and the legaliser may use any free row.
A check in the cluster's placement reports then fails the stage if a named top cell lies more than 2 um outside its fence.
On the unplaced floorplan database it reported 10,694 such cells and stopped, as it should.

After the scan swap the north-band logic held about 4,900 um2 of cells, 55% of the 19.44 um band before placement padding, so the north band was raised to 28.08 um.

Global placement
~~~~~~~~~~~~~~~~

Three settings of ``global_placement`` failed with fences before one converged.

================================  ==========================================================
setting                           result
================================  ==========================================================
north fence shaped as a T         overflow of the north fence stayed between 0.60 and 0.94
(north band and spine column      for 470 iterations; the fence's white space was counted
beside the top row)               over its bounding box (58,306 um2 for 13,498 um2)
three rectangles, timing-driven   ``Segmentation fault`` in the first timing-driven resize
three rectangles,                 every fence reverted to its first snapshot three times
routability-driven                ("Routability end iteration: increase inflation and
                                  revert back to snapshot")
three rectangles, wirelength      converged at iteration 364, but each port's stations were
                                  drawn 50 to 110 um towards the spine, out of their eighth
================================  ==========================================================

The flow places a fenced level for wirelength alone, and keeps the timing- and routability-driven modes for a level without fences, so the slice is placed as before.

Result
~~~~~~

``repair_timing`` ended far above target::

    final | 54 | 2903 | 302 | 63 | 322 | +0.0% |  -364.510 |  -35687.7 | -125960.9 | 1041 | u_spine.g_port\[7\].u_landing.taken\[0\]$_SDFF_PP0_/D

The ten worst paths were all the departure loop of the north band.
The worst started at the configuration unit's ``offer_port`` register, decoded ``response_valid`` and ``response_uplink`` into the ninth request of an allocator (360 ps), ran through its round-robin choice to the grant, and through a five-stage buffer tree (140 ps) that the grant needs for the crossbar's 128 data selects, to the ``remaining`` and ``leave`` logic of landing buffer 7 and its ``taken`` register.
Landing buffers and allocators sat anywhere along the 467 um band, so the loop crossed it twice.
The RX station inputs of the top-row slices missed by 220 ps over about 580 um, with repair buffers at about twice the wire delay of the repeated-wire measurement.

Run 2: centre fence and long wires
----------------------------------

The floorplan now gathers the departure loop in one fence, ``centre``, in the middle of the north band above the spine column, where the slices' ``eg_*`` buses arrive.
It holds the landing control registers, the allocators, the configuration unit and every cell that reads a landing entry (the head and next-control muxes).
Without that last rule the head mux followed the crossbar selects into the uplink strips by the vote of its loads, and ``uplink_0`` came out 69.2% full, so the floorplan stopped.
The landing entries of ports 0 to 3 and of ports 4 to 7 take the band west and east of the centre (``landing_west``, ``landing_east``).
The uplink registers and, in this netlist, the crossbar selects that feed them stay in the ``uplink_u`` strips above their pins.
The centre fence is as tall as the band below the strips (21.06 um) and as wide as 40% of its cells' area needs.

The cluster now estimates its signal wires with the RC of M5 (1.93e-2 ohm/um) in place of the platform's average of the low layers (3.23e-2 ohm/um), because its long buses route on M5 to M7.
``repair_design -max_wire_length 150`` puts repeaters on long nets, at the spacing at which the measured ``BUFx12`` chain on M5 was fastest (355 ps over 600 um against 359 ps at 200 um).
The slice keeps both of its settings.
The tool warns that the limit lies below its own optimum::

    [WARNING RSZ-0065] max wire length less than 199u increases wire delays.
    [INFO RSZ-0037] Found 3977 long wires.
    [INFO RSZ-0038] Inserted 21662 buffers in 4421 nets.

Global placement converged at iteration 336, the centre fence last (overflow 0.0994, and a minimum feasible density of 0.63 with scan flops and padding).
``repair_timing`` stopped at -298.5 ps, and legalisation cost another 31 ps.
The worst path is still the departure loop: from ``head_valid`` of landing buffer 5 through its request, the round-robin choice of an allocator and the grant's five-stage buffer tree (``load_slew90`` to ``wire85``, 160 ps) to ``taken[0]`` of landing buffer 7.
The RX station inputs of the top-row slices now pass by 208.7 ps, but run 2 also brought the new slice views, so the gain cannot be split between them and the repeaters.

Run 3: spine registers
----------------------

The spine RTL now registers the configuration unit's one-hot requests to the allocators and its station requests, replaces the landing buffers' ``taken`` with a registered ``request``, gives the crossbar its own copy of the allocators' choice, and adds a centre register stage (``u_crossbar.cross_*``) before the uplink registers.
The flow was not changed.
The centre registers take the crossbar selects into the centre fence, which grows to 279.936 um for 2,355.9 um2 of cells, while the uplink strips keep only their registers (12.8%).

``repair_timing`` met its target before legalisation, which then cost 16.8 ps::

    [INFO RSZ-0038] Inserted 19665 buffers in 3884 nets.
    final |  0 | 463 | 34 | 0 | 3 | +0.0% | 0.253 | -2799.0 | 0.0 | 0 | u_spine.u_crossbar.cross_data\[860\]$_DFF_P_/D

The worst path (-16.5 ps) runs from ``read_slot[2]`` of landing buffer 2 through seven buffers of its fan-out to the head mux (250 ps), across the centre fence in four repeaters, and through the crossbar's select to ``cross_data[1013]``.
The next (-14.7 ps) returns a configuration station's ``unit_rsp_valid`` from the spine column, about 230 um below, to the configuration unit's ``state`` register.
The departure loop, from a landing ``request`` register through an allocator to another landing buffer's ``read_slot``, misses by 3.5 ps.
Thirteen endpoints fail in all: six of the crossbar's centre registers, four ``read_slot`` bits of landing buffer 5 and three registers of the configuration unit.

Results
-------

==========================================  ==================  ==================  ==================
figure                                      run 1               run 2               run 3
==========================================  ==================  ==================  ==================
die (um)                                    467.424 x 488.16    493.344 x 514.08    493.344 x 514.08
cells after synthesis                       25,516              25,516              29,387
placed standard cells (taps included)       50,326              54,300              55,945
standard cell area (um2)                    9,078               10,059              9,459
buffers from ``repair_design``              18,004              21,662              19,665
worst setup slack, SS (ps)                  -443.7              -329.2              -16.5
total negative slack, SS (ns)               -208.6              -181.5              -0.074
worst hold slack, FF (ps)                   -9.3                -9.3                -9.4
named top cells outside their fence         0                   0                   0
run time                                    21.5 min            24.7 min            11.7 min
==========================================  ==================  ==================  ==================

The run time of run 3 includes 57 s of synthesis.
Its stages took 33 s (floorplan), 25 s (scan), 35 s (grid), 62 s (global placement) and 7 min 41 s (repair, legalisation and reports), where run 2 spent 21 min 52 s in the last stage.

Worst setup slack by endpoint unit, in ps:

=====================================  ==========  ==========  ==========  ===================================================
endpoint unit                          run 1       run 2       run 3       worst endpoint in run 3
=====================================  ==========  ==========  ==========  ===================================================
landing buffers                        -443.7      -329.2      -3.5        ``u_spine.g_port[5].u_landing.read_slot[1]``
crossbar centre registers              .           .           -16.5       ``u_spine.u_crossbar.cross_data[1013]``
configuration unit                     -263.9      -243.5      -14.7       ``u_cfg.state[4]``
allocators                             -213.4      -223.8      +127.0      ``u_spine.g_uplink[7].u_allocator.credit_q``
uplink registers                       -215.9      -312.5      +465.2      ``u_spine.u_crossbar.up_valid[0]``
configuration stations                 -233.4      -179.4      +470.3      ``u_cfg_station5.cfg_req_addr[2]``
slice inputs                           -220.3      +208.7      +204.1      ``u_slice0/rx_first``
RX and NAK/ACK stations, reset         +209.2      +368.6      +371.9      ``u_txl_station7.txl_sync_req``
outputs                                +106.7      +105.8      +121.5      ``up_first[0]``
=====================================  ==========  ==========  ==========  ===================================================

In run 3 the slices' NAK/ACK outputs reach their stations with 371.9 ps to spare, and the cluster's ``txl_*`` outputs pass by 275.4 ps.
The RX input of ``u_slice0`` arrives at 489.4 ps through four ``BUFx16f`` repeaters, 398 ps after the station's output, within the 510 ps budget of ``rx_*``.

Use by band after legalisation, cells (taps and repair buffers included) over the band's area:

==========================  ==========  ============  ============  ============
band                        area (um2)  run 1         run 2         run 3
==========================  ==========  ============  ============  ============
south band                  5,061.7     12.1%         14.6%         14.6%
north band                  13,586.7    54.2%         52.4%         48.6%
channels, rows 0 to 3       4,262.5     2.1 to 5.5%   5.7 to 7.5%   7.7 to 9.4%
spine column, rows 0 to 3   4,949.3     1.4 to 9.5%   3.0 to 10.7%  3.0 to 8.0%
==========================  ==========  ============  ============  ============

The areas are those of runs 2 and 3. The bands of run 1 were smaller (12,872.9 um2 for the north band).

Fences at the floorplan, cell area before the scan swap over fence area:

=================  ===================  ===================
fence              run 2                run 3
=================  ===================  ===================
``stations_p``     52.5 um2, 8.3%       52.5 um2, 8.3%
``uplink_u``       129.4 um2, 32.4%     51.2 um2, 12.8%
``centre``         1,178.2 um2, 40.0%   2,355.9 um2, 40.0%
``landing_west``   982.1 um2, 26.4%     982.9 um2, 43.7%
``landing_east``   982.1 um2, 26.4%     982.9 um2, 43.7%
``control``        224.9 um2, 8.7%      193.8 um2, 7.5%
=================  ===================  ===================

The picture is ``build/llr_cluster/reports/4_place.png``.
The M8 and M9 grid covers most of it, so the fences cannot be told apart there.
From the placed DEF of run 3, the allocators lie between x = 137 um and 353 um, and the landing control registers between 131 um and 360 um, so the loop still spreads over most of the 280 um centre fence.

Bus chains trial
----------------

Flat timing on cluster routing run 9 found the top taking far more than its share of every slice port, and the bus plan traced it to the egress buses: ``BUFx4f`` every 40 to 60 um from a weak slice driver, and a repeated branch to each of the six entries of a landing bit spread over half the north band.
A trial in a build folder of its own took the top from synthesis through global routing with two changes, on views written from the slice's clock tree stage (slice routing run 12's ``5_cts.odb``), four threads beside the slice's routing.
The landing entries of each port got a fence of their own, a quarter of the band on their side of the centre, the bottom row's ports next to it.
A new stage after global placement (``flow/llr_cluster/buses.tcl``) built every net between a slice pin and the top as a chain of ``BUFx12f``, evenly spaced at most 140 um apart along the spine column.
Its first version left the chain's ends to ``repair_design``, which put two ``BUFx4f`` between every slice output and its first repeater (about 88 ps), since the slice's view drives the pin weakly, and two more behind each RX station register.
A repeater beside the slice pin and one beside a driving register took them out::

     1    2.7   60.5  198.2  198.2 ^ u_slice4/eg_data[123] (llr_slice)
     1   23.1   24.7   33.4  231.6 ^ bus_repeater3860/Y (BUFx12f_ASAP7_75t_L)
     ...
     6   24.2   25.8   62.0  417.3 ^ bus_repeater3863/Y (BUFx12f_ASAP7_75t_L)
                88.3   27.6  444.9 ^ u_spine.g_port[4].u_landing.g_entry[2].value[123]$_DFF_P_/D

======================================  =============  ==============  ===============
placed, SS, ideal clocks                no end         end repeaters   end repeaters,
                                        repeaters                      driver side too
======================================  =============  ==============  ===============
worst setup slack (ps)                  -2.0           -2.2            -2.2
top's share, ``eg_data`` (ps)           274.9          246.7           not traced
top's share, ``txl_*`` (ps)             380.6          353.9           not traced
arrival at the slice, ``rx_*`` (ps)     482.9          518.2           464.1
worst slack through ``eg_data`` (ps)    +310.1         +377.5          +377.5
worst slack through ``txl_*`` (ps)      +233.2         +285.0          +287.6
bus repeaters                           4,779          7,180           8,192
``wireN`` repeaters                     8,720          6,485           5,457
======================================  =============  ==============  ===============

The budgets are 490, 440 and 510 ps; flat timing of routing run 9 had measured 774.8, 710.9 and 574.6.
Cluster placement run 3 had 19,699 inserted buffers, against 14,775 here.
The worst placed path is now port 0's landing head into the crossbar (-2.2 ps), since port 0's entries stand at the west end of the band.
The tree stage ended at +4.5 ps of setup at SS and -34.8 ps of hold at FF, with the slice lead 1.1 ps off at SS and 13.8 ps off at FF.
Global routing ended with 358 overflowed edges (cluster routing run 10: 110), 418 of 424 of them horizontal, in x = 200 to 250 um and y = 470 to 540 um, where the west ports' egress chains leave the spine column for their landing fences beside the crossbar.
Setup at SS went from -86.0 ps (TNS -8.72 ns) on the global routes to -7.9 ps after setup repair and to -62.5 ps after hold repair (+4.9 ps hold at FF), the worst at the uplink allocators' ``up_credit`` registers as in routing run 10.
Every slice port group passed there (``rx_*`` +22.1 ps, ``eg_valid`` +31.0 ps, the rest over 40 ps).
Detailed routing of the trial (six threads beside the slice, about two hours) went from 33,525 violations after its first pass to 86 after its sixteenth and last, so it did not finish clean (cluster routing run 10 reached none in thirteen).
All 86 lie in x = 200 to 250 um and y = 475 to 550 um, the overflowed region of global routing, mostly end-of-line keep-out and shorts on M2 to M4.
There the 560 egress chains of the west ports leave the spine column and turn west on the band's horizontal layers, beside the crossbar in the west half of the centre fence.
Spreading those turns, for example by taking the chains of the lower rows west along a channel and up over the top-row slices on M7, is the next step, and it was not tried.
These figures rest on the tree views, so they are a trial, not a sign-off run; the stage and the fences were committed from it.

Bus chains through the channels: second trial
---------------------------------------------

The first trial's detailed routing left all of its violations where the 560 egress chains of the west ports turned west in the north band.
The bus stage now takes the egress chains of the three lower rows out of the spine column in the channel above their slice, along it to their landing fence's x, and north over the slices above on the top's own layers (commit f5fee05).
Repeaters go at most 140 um apart along that path, never over a slice, so each chain gets one in every channel and band that it crosses; only the top row's egress chains still turn in the band.
A second trial (commit 477abf1 with the stage of commit f5fee05, in a build folder of its own, four threads beside the slice's rebuild) took the top from synthesis through global routing on views written from the tree stage of slice routing run 13, whose placement and tree repeated run 12's figures.

The bus stage built 2,423 chains with 8,397 repeaters (first trial 8,192), 840 of the chains through the channels, the longest path 615.2 um as before.
Placement ended at -2.2 ps of setup (TNS -7.4 ps) and the tree at +4.5 ps of setup and -34.8 ps of hold, the first trial's figures.
The first global route now ends with 27 overflowed edges instead of 358::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1802303        519072           28.80%             1 /  0 /  4
    M4             1778075        536103           30.15%             1 /  0 / 11
    M5             1714961        312143           18.20%             1 /  0 /  1
    M6             3422186        303813            8.88%             1 /  0 / 11
    Total         17541183       2878545           16.41%             4 /  0 / 27

Its congestion report names 19 gcells: 13 at x = 215.5 um in the south band (y = 0 to 11 um), just west of the spine column, and 6 at y = 34.8 um (x = 172 to 222 um and 270 to 271 um); none lies where the west chains turned before.
After the stage's repairs, global routing ended at -53.4 ps of setup (TNS -0.27 ns) and -4.8 ps of hold in both modes; hold repair alone took 68 minutes on one thread.
The worst slack through each slice port group at the end of global routing (SS, propagated clocks, global-route parasitics, ``scan_en`` at 0):

===============  ==================  ==================
group            first trial (ps)    second trial (ps)
===============  ==================  ==================
``eg_data``      +241.4              +332.6
``eg_valid``     +31.0               +108.1
``eg_credit``    not read            +203.2
``txl_*``        +136.5              +123.4
``rx_*``         +22.1               +19.4
``cfg_req_*``    over +40            +343.4
``cfg_rsp_*``    over +40            +411.8
===============  ==================  ==================

Detailed routing (six threads, 1 hour 49 minutes beside the slice's routing and sign-off) reached no violation in its ninth pass, where the first trial had stopped at 86 after sixteen::

    34010, 9438, 8295, 487, 28, 4, 3, 3, 0 violations after passes 1 to 9

No ECO, slew and load stage, threshold swaps or extraction were run on it.
These figures rest on the tree views, so they are a trial, not a sign-off run.

Not checked
-----------

Routing congestion in the north band was not estimated. The centre fence now takes in every landing head (1,024 bits) and sends out the eight crossbar outputs (1,024 bits), and about 6,700 entry outputs run into it from both sides.
Hold was not repaired.
The repeaters are those of ``repair_design``, not planned buses on M7, and the spacing of 150 um was not compared with 200 um in a run.
The worst placements in the slice port budgets still follow the first outline and the 19.44 um north band.
The floorplan's check that the centre fence is narrower than the band was added after run 3. The floorplan script alone was run again with it and gave the same fences, but the stage's stamp has changed, so the next ``make place-cluster`` reruns the cluster.

Proposals
---------

- The head mux's select fan-out is the worst path. ``read_slot`` of each landing buffer drives 139 bits of the head mux through seven buffers. A copy of ``read_slot`` for the head mux, or the mux split by halves of the word, would take most of that tree off the path.
- The configuration response from the stations to ``u_cfg.state`` crosses about 230 um in the cycle. Registering ``unit_rsp_valid`` and the read data in the configuration unit would close it at the cost of one cycle per access.
- A taller centre fence would hold the loop closer. With the north band at 38.88 um the centre fence at the same density would be about 185 um wide, for 5,300 um2 more die.
