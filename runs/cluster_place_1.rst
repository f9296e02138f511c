Cluster placement run 1
=======================

The cluster was taken through floorplan, scan replacement, power grid, global placement, repair and detailed placement with ``make place-cluster`` on its full netlist (25,516 cells after synthesis, 10,785 flops, the eight slices as black boxes), four threads.
The slices were placed from the slice abstract of the first outline (211.68 by 105.84 um).
Timing is at SS with ideal clocks and placement parasitics, and the slice views rest on the typical-only SRAM model, so every slack here is an estimate.

Fences
------

The first attempt stopped in global placement::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The fences had been filled by instance name, and synthesis flattens the top and names only its registers and clock gates, so the 14,659 other cells (``_12345_``) fell outside every fence.
The scan stage then replaced each flop by a new instance, which belonged to no fence, so global placement found no cells in the station fences, 48 clock gates in the north band and 16 in the control fence.

The floorplan now assigns the anonymous cells by connection: a cell takes the fence of more than half of its loads, else of more than half of its drivers, and last of most of either.
A landing buffer's read mux, which feeds every uplink's crossbar, so stays with the landing buffer.
All but nine of the 25,508 top cells are fenced.
The scan stage adds each scan flop, and each tie cell it creates, to the fence of the flop it replaces.

The fences hold the cells during global placement only, and are removed before repair, so that the 18,000 buffers of ``repair_design`` and the legaliser may use any free row.
A check in the cluster's placement reports then fails the stage if a named top cell lies more than 2 um outside its fence.
On the unplaced floorplan database it reported 10,694 such cells and stopped, as it should.

Floorplan changes
-----------------

After the scan swap the north-band logic holds about 4,900 um2 of cells, 55% of the 19.44 um band before placement padding, above the placer's target density of 60% once padded.
The north band is now 28.08 um, which makes the die 467.424 by 488.16 um.

============  ==================================================  =============  =========
fence         cells                                               area (um2)     use
============  ==================================================  =============  =========
stations_p    RX and NAK/ACK stations of port p                    599.5 each     8.8%
uplink_u      uplink registers and crossbar of uplink u, in the    378.6 each     34.2%
              top 6.48 um of the north band above its pins
north         landing buffers, allocators, configuration unit      9,843.9        31.9%
control       configuration stations, reset pipeline, spine        2,583.9        8.7%
              column about the middle channel
============  ==================================================  =============  =========

Use is cell area over fence area at the floorplan, before the scan swap.
The configuration unit moved from the spine column into the north band because it takes in about 700 bits of every landing head.
The configuration stations and the reset pipeline stay in the spine column.

Global placement
----------------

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

The flow now places a fenced level for wirelength alone, and keeps the timing- and routability-driven modes for a level without fences, so the slice is placed as before.
With the 18 fences above, global placement converged at iteration 351 (north fence overflow 0.0986).

Results
-------

The stages took 1 min (floorplan, 20 s of it for the fence assignment), 28 s (scan), 34 s (grid), 53 s (global placement) and 18 min 20 s (repair, legalisation and reports), 21.5 min in all.
``repair_design`` inserted 18,004 buffers in 3,291 nets, and ``repair_timing`` ended above target::

    [INFO RSZ-0038] Inserted 18004 buffers in 3291 nets.
       0* | 0 |    0 |   0 |  0 |   0 | +0.0% | -1119.213 | -152531.9 | -685643.2 | 2046 | u_spine.g_port\[7\].u_landing.taken\[0\]$_SDFF_PP0_/D
    final | 54 | 2903 | 302 | 63 | 322 | +0.0% |  -364.510 |  -35687.7 | -125960.9 | 1041 | u_spine.g_port\[7\].u_landing.taken\[0\]$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

==========================================  ==============
figure                                      run 1
==========================================  ==============
die (um)                                    467.424 x 488.16
placed standard cells (taps included)       50,326
standard cell area                          9,078 um2
worst setup slack, SS                       -443.7 ps
total negative slack, SS                    -208.6 ns
worst hold slack, FF                        -9.3 ps
named top cells outside their fence         0
==========================================  ==============

Legalisation cost 79 ps against the repair's last figure.
Use by band after legalisation, cells (taps and repair buffers included) over the band's area:

==========================  ==========  ==============  ============  ============
band                        area (um2)  cells           cells (um2)   use
==========================  ==========  ==============  ============  ============
south band                  4,795.8     3,116           578.2         12.1%
north band                  12,872.9    32,279          6,980.5       54.2%
channels, rows 0 to 3       4,038.5     944 to 2,125    85 to 222     2.1 to 5.5%
spine column, rows 0 to 3   4,663.7     1,271 to 3,716  63 to 444     1.4 to 9.5%
==========================  ==========  ==============  ============  ============

Worst setup slack by endpoint unit:

=====================================  ==========  ==================================================
endpoint unit                          slack (ps)  worst endpoint
=====================================  ==========  ==================================================
landing buffers                        -443.7      ``u_spine.g_port[7].u_landing.taken[0]``
configuration unit                     -263.9      ``u_cfg.offer_port[1]``
configuration stations                 -233.4      ``u_cfg_station3.cfg_req_wdata[29]``
slice inputs                           -220.3      ``u_slice0/rx_first``
crossbar (uplink registers)            -215.9      ``u_spine.u_crossbar.up_data[259]``
allocators                             -213.4      ``u_spine.g_uplink[2].u_allocator.credit_count[5]``
RX and NAK/ACK stations, reset         +209.2      ``u_rx_station7.rst_n_q``
outputs                                +106.7      ``up_valid[2]``
=====================================  ==========  ==================================================

The ten worst paths are all the departure loop of the north band.
The worst starts at the configuration unit's ``offer_port`` register, decodes ``response_valid`` and ``response_uplink`` into the ninth request of an allocator (360 ps), runs through its round-robin choice to the grant, and through a five-stage buffer tree (``load_slew95`` to ``load_slew90``, 140 ps) that the grant needs for the crossbar's 128 data selects, to the ``remaining`` and ``leave`` logic of landing buffer 7 and its ``taken`` register.
The others run from one port's ``head_uplinks`` through an allocator to another port's ``head_uplinks`` or ``head_cfg``.
Landing buffers and allocators sit anywhere along the 467 um band, so the loop crosses it twice.

The picture is ``build/llr_cluster/reports/4_place.png``.
The M8 and M9 grid covers most of it, and the repair buffers show in the spine column beside each channel, where the ``eg_*`` and ``cfg_*`` buses of the slices pass.

Not checked
-----------

The slice abstract is the one of the first outline; the new slice (224.64 by 112.32 um) has not been placed at the top.
Routing congestion in the north band was not estimated; about 1,024 data bits run along it from the landing buffers to every uplink's crossbar.
Hold was not repaired.
The slice's own flow ran with the changed ``global_place.tcl`` and ``scan_swap.tcl`` only in another session, which this run did not check.

Proposals
---------

The departure loop needs RTL changes, in order of the slack they are expected to return:

- Register the configuration unit's request to the allocators. ``llr_cfg_unit`` would give ``llr_spine`` a registered one-hot ``response_request[7:0]``, set in the cycle in which ``offer_port`` and the response uplink are chosen, in place of the decode of ``response_valid`` and ``response_uplink`` that now opens the worst path (about 360 ps of it).
- Give the crossbar its own copy of each grant. The grant of uplink u for port p now drives the landing buffer's ``remaining`` and ``taken`` logic and the 128 data selects of the crossbar, so the departure path carries the selects' buffer tree. A second, identical output of ``llr_uplink_allocator`` for the crossbar, kept apart through synthesis, takes that tree off the loop.
- Register ``station_req_*`` in the configuration unit before it is broadcast to the stations in the spine column, about 230 um below the north band. A configuration access then takes one cycle more.

For the floorplan, the next run should hold the landing buffers' control registers (``head_valid``, ``head_cfg``, ``head_control_first``, ``head_uplinks``, ``taken``, ``read_slot``, ``occupied``, ``write_slot``, ``eg_credit``) and the eight allocators in one small fence at the middle of the north band, so that the loop stays within some 60 um.
The RX station inputs of the top-row slices (-220 ps over about 580 um) need the long buses on M7 with planned repeaters; the flow's repair buffers reach them at about twice the wire delay of the budget's measurement.
The flow's make rules do not list ``flow/llr_cluster/top_logic.tcl`` among the floorplan stage's inputs, nor ``flow/llr_cluster/reports.tcl`` among the placement stage's, so a change to either file does not rerun its stage.
The Current-LLR floorplan manual still gives the 19.44 um north band, the configuration unit in the spine column and fences by instance name.
