Sign-off runs
=============

Slice, run 1
------------

``signoff run signoff/llr_slice.toml`` was run whole on the slice of slice routing run 4, whose final database and GDS were written from the global-routed database, since detailed routing did not complete.
So the layout holds cells, pins and the power grid but no signal wires, and every check that needs extracted parasitics stopped on that.
The verdict was SIGNOFF FAIL: 11 checks passed, 17 failed or could not run, and 6 had nothing to judge.
The run took about 35 minutes.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
lock          pass    the locked limits are unchanged
design        pass
bench         pass    all twelve runs; 126.0 Gb/s, forward latency 10 cycles, NAK latency 8
coverage      pass    100% of lines, 99.6% of branches
mutants       pass    96.7% of the draw and 90% of the control draw caught; survivors 18, 98, 104
gatesim       fail    0 of 22: the landing buffer's credit assertion fires at time 0 from
                      random starts and all ones, before reset reaches its registers
size          pass    39,680 cells synthesized (38,149 logic cells, 10,302 registers)
equiv         pass    the final netlist equals the synthesized one, split clock gates included
rtl           pass    one compare point (``u_crc.crc_ok``) rests on random cycles
structure     fail    16 unread inputs (``cfg_req_wdata[31:16]``), now listed under
                      ``[[allow]]`` with their reason; ``--only structure`` then passed
crossings     pass
placement     pass    52,426 placed cells, 57.7% of the core after the tree and repair
macros        fail    the supplies of ``u_bank1`` to ``u_bank3`` reach no grid
grid          fail    the M5 straps over three macros and the channels form islands
routing       fail    no routed net
lvs           fail    every net open, and n-wells without taps, as no fill was placed
drc           pass    the kit's deck finds nothing beyond a stock block's markers
power, ir     error   no routed net to extract
timing        error   parasitics, slack, clocks, electrical, sdc, constrained, corners and
                      exceptions: no routed net to extract
record        error   no row in runs/signoff.csv
============  ======  =======================================================================

The grid and macro faults come from run 4's floorplan, which removed the rows of the bands above and below the macro row as well as those of the channels; the M5 straps over the macros and channels then met no rail.
The floorplan keeps the bands' rows since, and the grid check of the flow passes on the new floorplan, but the slice has not been rebuilt on it.
Every gate-level run, from each of its four starts (three random seeds and all ones), stops at time 0 on ``llr_landing_buffer.sv:150``, whose condition reads registers of the top's RTL before reset has reached them, so the slice's behaviour after reset was not observed at gate level.
Every miss stands in signoff/pending.

Cluster
-------

No whole run of the cluster was made at that time: its global routing had not finished. The first whole run of the cluster is Cluster, run 1, below.

Slice, run 2
------------

The second whole run judged the slice of routing run 5 after its ECO: detailed routing finished with no violation in the router's own count, and the final database, SPEF, GDS and views were written from the ECO stage's database (``make gds-slice views-slice``).
The verdict was SIGNOFF FAIL: 12 checks passed, 6 are open under their pending rows, drc failed, and 9 failed only because their pending rows of run 1 had nothing left to fail under (grid, macros, power, ir, corners, parasitics, sdc, constrained, exceptions); those rows are gone.
The run took about 30 minutes.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
gatesim       pass    22 of 22 from every start, with the top assertions' reset guard
grid, macros  pass    the bands keep their rows; every macro's supplies reach the grid
power         pass    46.4 mW
ir            pass    static, VDD and VSS fed over their 42 M5 pin shapes each
parasitics    pass
sdc,          pass
constrained,
exceptions,
corners
slack         open    setup at SS -24.7 ps in the functional mode (38 of 21,752 endpoints,
                      TNS -0.34 ns, ring read selects to egress data); hold +2.0 ps
clocks        open    clock pin slew 89.3 ps at TT on 2 of 10,302 register clock pins
electrical    open    220 pins over the SDC's 320 ps slew at SS, worst 432 ps
routing       open    corner spacing, minimum area and end-of-line misses by the thousand
                      where the router counted none
lvs           open    9 M2 wires of the database missing from the GDS
drc           fail    V1.M2.EN.2 16,889, M3.S.6 2,111, M2.S.6 343, V1.S.3 35, M4.S.2 2,
                      M2.S.2 1, and the 9 missing wires; no stock block has these
record        open    no row in ``runs/signoff.csv`` yet
============  ======  =======================================================================

The routing check's note names the likely cause of the routing and DRC misses: extraction drops the router's patches from the wires, so a database must be written before it.
The ECO stage extracted the new routing and only then wrote ``5_eco.odb``, so the final database and the GDS lack every patch that detailed routing had added, and short wire ends then miss their minimum area, via enclosure and corner spacing.
The stage now writes its database right after routing; the ECO was started again on that script, but its result had not been judged when this record was written. The cause was confirmed on the database of routing run 5 before the ECO, which the routing stage writes right after the router: ``signoff run --only routing`` on a copy of the configuration pointing at ``5_route.odb`` passed all 6 items (696 s).
The 9 missing GDS wires sit where the DEF reader joined short-edged paths, one warning each in the GDS log.

Slice, run 3
------------

The third whole run (``signoff run signoff/llr_slice.toml --record``) judged the same routed slice after the ECO stage was run again with its database written before extraction, so that the router's patches stay in the final database and GDS.
The verdict was SIGNOFF FAIL with 21 checks passing and three open: slack, clocks and electrical, with the same figures as run 2.
Routing, DRC, LVS and the record failed only because their pending rows had nothing left to fail under, so those rows are gone.
The run took 40 minutes on six cores.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
routing       pass    7 of 7 items
lvs           pass    the 9 missing M2 wires of run 2 are back: the DEF reader no longer
                      warns of joined paths once the patches are in the DEF
drc           pass    the deck ran on 56 of the die's 276 windows (the command's draw);
                      25,288 markers in 12 rules that stock blocks break too
gatesim       pass    22 of 22
mutants       pass    survivor 98 only (bit 27 of a counter, argued in the README)
record        pass    16 figures written to ``runs/signoff.csv`` by the command
slack         open    setup at SS -24.7 ps (38 of 21,752 endpoints, TNS -0.34 ns); hold +2.0 ps
clocks        open    clock pin slew 89.3 ps at TT on 2 of 10,302 register clock pins
electrical    open    220 pins over 320 ps slew at SS and FF, 199 at TT, worst 432 ps
============  ======  =======================================================================

The recorded figures include power 46.4 mW, 8,801 um2 of cells and 488,825 um of wire.

Slice, run 4
------------

The fourth whole run (``signoff run signoff/llr_slice.toml -j 6 --record``) judged slice routing run 6, rebuilt from synthesis with global routing's second slew repair.
The verdict was SIGNOFF OPEN: 24 checks pass, and slack, clocks and electrical stay open under their rows in ``signoff/pending``.
It took 27 minutes on six cores while the cluster was placed beside it.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
routing       pass    6 of 6 items
lvs           pass    7 of 7 items
drc           pass    56 of 276 windows; 24,927 markers in 11 rules that stock blocks break too
ir            pass    VDD 0.51% (3.57 mV), VSS 0.29% (2.03 mV), against 0.8%
gatesim       pass    22 of 22
mutants       pass    survivor 98 only (bit 27 of a counter, argued in the README)
slack         open    setup at SS -55.9 ps (56 of 21,752 endpoints, TNS -0.69 ns); hold +1.7 ps
clocks        open    clock pin slew 89.9 ps at TT on 2 of 10,302 register clock pins
electrical    open    119 pins over 320 ps slew at SS, 125 at FF, 102 at TT, worst 417 ps
============  ======  =======================================================================

Against run 3, the pins over the slew limit fell from 220 to 119 at SS, and setup fell from -24.7 to -55.9 ps, because the ECO's full reroute landed differently (Slice routing runs, run 6).
The recorded figures include power 46.3 mW, 8,802 um2 of cells and 488,766 um of wire.

Slice, run 5
------------

The fifth whole run (``signoff run signoff/llr_slice.toml -j 6 --record``) judged the same layout as run 4 (slice routing run 6) after the slice's checks got their reset guard, which synthesis does not read, so that the cluster's level check reads a report of the current RTL.
The verdict and figures are those of run 4: SIGNOFF OPEN, 24 checks pass, and slack (-55.9 ps at SS), clocks (89.9 ps of clock slew at TT on 2 pins) and electrical (119 pins over the slew limit) stay open.
It took 15 minutes on six cores beside the cluster's global routing.

Slice, run 6
------------

The sixth whole run (``signoff run signoff/llr_slice.toml -j 4 --record``) judged slice routing run 6 after the new threshold swap stage (Slice routing runs), which moved 149 cells on the failing setup paths to SLVT without touching a wire.
The verdict was SIGNOFF OPEN: 25 checks pass, slack among them, and only clocks and electrical stay open under their rows.
It took 28 minutes on four cores beside the cluster's global routing and the slice's clean rebuild.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
slack         pass    setup at SS +0.3 ps (run 5: -55.9 ps), hold at FF +1.7 ps, both modes
routing       pass    6 of 6 items
lvs           pass    7 of 7 items
drc           pass    258 rules ran; 24,927 markers in rules that stock blocks break too
ir            pass    VDD 0.51% (3.57 mV), VSS 0.29% (2.03 mV), against 0.8%
power         pass    46.35 mW on the sustained workload at TT
clocks        open    clock pin slew 89.9 ps at TT on 2 of 10,302 register clock pins
electrical    open    115 pins over 320 ps slew at SS (run 5: 119), 125 at FF, 100 at TT,
                      worst 413.8 ps at the ring's clock-gate test enables on ``scan_en``
============  ======  =======================================================================

The threshold swaps left the SLVT share at 6.1% of the slice's cells and its abstract unchanged.

Cluster, run 1
--------------

The first whole run of the cluster (``signoff run signoff/llr_cluster.toml -j 11 --record``) judged the layout of cluster global routing run 3 (placement run 9, tree run 10), detailed-routed in seven passes with 5,031 of the router's violations left, on the views of slice routing run 6.
It took place on eleven cores while the checks below were run beside it.

The verdict was SIGNOFF FAIL: 14 checks pass; rtl, structure, crossings, equiv, drc and record fail; gatesim, routing, power, ir, lvs, parasitics, slack, clocks, electrical and levels stay open under their rows in ``signoff/pending``.
It took 47 minutes, most of it the DRC deck on 550 of the die's 2,750 windows.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
lock          pass    2 of 2 items
design        pass    14 of 14 items
bench         pass    15 of 15 items
coverage      pass    3 of 3 items
mutants       pass    2 of 2 items
size          pass    2 of 2 items (cells inside the slices not counted)
placement     pass    4 of 4 items
grid          pass    7 of 7 items
macros        pass    7 of 7 items
corners       pass    11 of 11 items
sdc           pass    20 of 20 items
constrained   pass    19 of 19 items
exceptions    pass    3 of 3 items
rtl           error   the final netlist does not read in Yosys: 545 nets share their names with instances (clk_balance_0 and others from the top's tree stage)
structure     error   as rtl
crossings     error   as rtl
equiv         error   as rtl
power         open    as rtl
ir            open    as rtl
parasitics    open    531 of 53,958 loaded nets without parasitics, the same clock nets
gatesim       open    the final netlist does not build (as rtl); on the synthesized netlist every test stops at time 0 from every start on the slice's assertion ``llr_slice.sv:363``
slack         open    setup at SS -260.7 ps (1,193 of 25,593 endpoints, TNS -73.2 ns), landing requests to the crossbar registers; hold at FF -60.4 ps (123 endpoints, scan inputs of neighbouring registers)
clocks        open    clock pin slew 236 ps at TT on 11 of 11,902 register clock pins; port register skew 87 ps at SS on 4 of 2,328
electrical    open    2,637 pins over 320 ps slew at SS, worst 904 ps on crossbar select nets; 2 pins over their capacitance limit
lvs           open    6 of 7 items; 239 shorts, among them VDD to VSS, where the router's violations are left
routing       open    4 of 36 items; cut shorts and spacing where the router's violations are left
drc           fail    11 of 14 rules on 550 windows: M6.W.2 1,902, M4.S.2 230, M5.S.2 66, V4 spacing 46 and others, about the top of the spine column
levels        open    the slice's whole run 4 is OPEN
record        fail    the pending row llr_cluster:record had nothing left to cover; 15 figures were written to runs/signoff.csv
============  ======  =======================================================================

The name clash comes from the top's tree stage, which names some buffers and their output nets alike.
The final stage now renames such a net with the suffix ``_net``.
The same routed database written through the corrected final stage, in a folder of its own, was judged with ``signoff run --only rtl,equiv,power,ir,parasitics,gatesim`` on a copy of the configuration that points at it (no sign-off, and not recorded): rtl 6 of 6, equiv 6 of 6 (with ``scan_en`` at 0), parasitics 3 of 3 and power 3 of 3 pass, and gatesim still fails every test from every start at time 0 on the slice's assertion, on the synthesized and the final netlist alike.
That assertion (``ring drop of a partial flit``) is guarded only by the slice's own reset, which a random start can leave high at time 0 in the top's gate-level run; the top's assertions wait for four low reset cycles in a row, and the slice's need the same guard, which changes the slice's RTL file.
The cluster's gate-level latencies therefore remain unmeasured.
In the same run of its own the IR check measured a VDD drop of 3.75% (26.3 mV, at ``u_slice1``) and a VSS drop of 69.1% (484 mV, at a station register in the south-east corner) against 2.2%, with the bump footprints as sources; the VSS figure points at a part of the ground grid that the bumps barely reach: 5,093 of 283,223 VSS nodes lie over 2.2%, all in the rows next to the slices' bottom and top edges (south band, channels and the north band's lowest rows), and the worst in the south-east corner; it is not traced yet.
The project's own checks beside it: the scan shift simulation passes 40 of 40 chains on the corrected final netlist (after a model of ICGx3 was added to its cell models), the four-state reset simulation passes on it, outline, channels (8.64 um) and SLVT (5.3%) pass, and the clock check fails: the slices' registers lie +47.4 ps off the top's mean arrival at SS against 30 ps, since the routed top spreads its registers over 154.7 ps at SS.
The record row ``llr_cluster:record`` was removed after this run.

Cluster, run 2
--------------

The second whole run of the cluster (``signoff run signoff/llr_cluster.toml -j 11 --record``) judged cluster routing run 4 (placement run 10, tree run 11, global routing run 4 with its setup and hold repair), detailed-routed in seven passes with 8,306 of the router's violations left, on the views of slice routing run 6.
Flat timing, the own checks and a layout picture ran beside it.

The verdict was SIGNOFF OPEN: 21 checks pass, and routing, ir, drc, lvs, slack, clocks, electrical and levels stay open under their rows in ``signoff/pending``.
It took 43 minutes.

============  ======  =======================================================================
check         result  finding
============  ======  =======================================================================
rtl           pass    6 of 6 items (run 1: the final netlist did not read)
structure     pass    6 of 6 items
crossings     pass    2 of 2 items
equiv         pass    6 of 6 items
parasitics    pass    3 of 3 items
power         pass    3 of 3 items; 420.9 mW, of which 46.3 mW in each slice
gatesim       pass    24 of 24 items, the synthesized and the final netlist from every start
ir            open    VDD 3.99% (27.9 mV), VSS 4.19% (29.3 mV), only at the eight slices' nodes; every cell of the top within 2.2% (VDD 1.8%, VSS 2.2%)
slack         open    setup at SS -214.3 ps (1,128 of 25,559 endpoints, TNS -58.6 ns); hold at FF -25.0 ps (126 endpoints), -8.1 ps at ``rst_n`` at SS
clocks        open    clock pin slew 138.5 ps at TT on 27 of 11,902 register clock pins; port register skew 54.6 ps at SS on 357 of 2,328
electrical    open    2,848 pins over 320 ps slew at SS, worst 850 ps on crossbar select nets; 2 pins over their capacitance limit
lvs           open    6 of 7 items; 254 shorts, among them VDD to VSS, where the router's violations are left
routing       open    4 of 38 items; cut shorts and spacing where the router's violations are left
drc           open    14 rules: M4.S.2 346, M5.S.2 90, V4 spacing 63, M4.AUX.3 34, M6.S.2 30 and others, about the top of the spine column; M6.W.2 is gone
levels        open    the slice's whole run 4 is OPEN, and the slice's RTL changed since (the checks' reset guard)
============  ======  =======================================================================

The other thirteen checks passed as in run 1, and record wrote 16 figures to ``runs/signoff.csv``.
The VSS drop fell from 69.1% to 4.19% with the grid's vias along the slices' edges.
What is left on each rail lies on eight nodes, one a slice: the analysis gives each instance's supply pin one node at the pin's mean position and joins it to the middle of each of the pin's shapes.
A slice's pin shapes are its 541 M5 straps, which run its full height, so a slice's whole 66 mA enters the top's grid about its middle line through the via stacks there, while its own rails draw it along the straps' full length and so through all 420 VDD and 462 VSS stacks.
In the analysis's current report of run 1's corrected database, the currents in ``u_slice1``'s M5 straps run towards y 308.88 um, the straps' middle, from the stacks above and below it.
The row ``llr_cluster:ir`` therefore starts with ``tool:``; an own analysis with the slices' current spread over their via stacks, which should stand in, is not written yet.

The project's own checks on the same layout: the scan shift simulation passes 40 of 40 chains on the final netlist, the four-state reset simulation passes, outline, channels (8.64 um) and SLVT pass, and the clock check fails with the slices' registers +35.6 ps off the top's mean arrival at SS against 30 ps (+2.8 ps at FF), the top's routed registers spreading over 102.1 ps at SS (run 1: +47.4 and 154.7 ps).
Flat timing fails with setup -214.3 ps at SS, hold -31.9 ps at FF and -1.6 ps at SS; of the slice port budgets, eg_credit, rst_n, scan_en and scan_in hold in both orientations.

Cluster, run 3
--------------

The third whole run (``signoff run signoff/llr_cluster.toml -j 10 --record``) judged cluster routing run 5, whose global routing also repairs slew, detailed-routed in seven passes with 9,024 of the router's violations left.
The verdict was SIGNOFF OPEN again: the same 21 checks pass and the same eight stay open under their rows.
It took 47 minutes, beside the own checks.

============  =========================================  =========================================
check         run 2 (routing run 4)                      run 3 (routing run 5)
============  =========================================  =========================================
slack         -214.3 ps setup at SS (1,128 endpoints,    -118.1 ps (660 endpoints, TNS -21.3 ns);
              TNS -58.6 ns); -25.0 ps hold at FF         -27.2 ps hold at FF (127 endpoints)
electrical    2,848 pins over the slew limit at SS       511 pins; ``up_credit[1]`` and ``[5]`` meet
                                                         logic without a buffer
clocks        port register skew 54.6 ps at SS on 357    60.2 ps on 792; clock pin slew 121.4 ps
              registers; clock pin slew 138.5 ps at TT   at TT on 27 pins
lvs           254 shorts                                 280 shorts
drc           14 rules                                   13 rules (M4.S.2 376, M5.S.2 98, V4 81)
routing       4 of 38 items                              4 of 37 items
ir            VDD 3.99%, VSS 4.19% at the slices' nodes  the same
============  =========================================  =========================================

The own checks on routing run 5: scan shift 40 of 40, reset simulation, outline, channels and SLVT (5.8%) pass; the clock check fails with the slices +30.4 ps off the top's mean at SS against 30 ps; flat timing fails with -118.1 ps of setup at SS and -34.4 ps of hold at FF; ``make ir-spread`` fails with the top's cells at 2.20% (VDD) and 2.83% (VSS).

Slice run 7 and cluster run 4, from make signoff
------------------------------------------------

``make signoff`` was run on a new machine with an empty build folder, on commit 45fc32d for the build and the slice's sign-off and on 4031928 for the cluster's sign-off, which only adds ``--record`` to the command line.
It rebuilt both levels from synthesis to GDS, ran the whole sign-off of the slice beside the cluster's build and the whole sign-off of the cluster beside the own checks, and took 3 hours 7 minutes (slice GDS after 71 minutes, cluster GDS after 2 hours 32 minutes).
The slice came out exactly as in slice routing run 6 (ECO -55.9 ps, threshold swaps +0.3 ps, hold +1.7 ps), and its whole run 7, not recorded, gave SIGNOFF OPEN with 26 checks passing and only clocks and electrical open, its figures matching the record (record 18 of 18).
The cluster's tree run 14 read like tree run 13, but its global routing (run 9) ended at -38.3 ps with 172 overflowed edges and its detailed routing needed ten passes (27.4 minutes on 14 threads) to reach no violation.
Whole cluster run 4 (recorded) gave SIGNOFF OPEN: 24 checks pass, DRC among them for the first time, and ir, slack, clocks, electrical and levels stay open under their rows.

============  =======================================================================
check         cluster run 4 (routing run 9)
============  =======================================================================
slack         setup at SS -31.7 ps (36 endpoints, a slice's ``eg_valid`` into a landing
              entry's clock-gate enable); hold at FF -7.9 ps (9 endpoints, ``scan_in``
              into landing entries), -0.6 ps at ``rst_n`` at SS
clocks        clock pin slew 130.1 ps at TT on 33 pins; port register skew passes
electrical    92 pins over 320 ps at SS (run 3: 511), none at TT or FF; ``up_credit[0]``
              meets logic without a buffer
routing       6 of 6 items
lvs           7 of 7 items
drc           3 of 3 items (run 3: 13 rules failed)
ir            VDD 3.99%, VSS 4.19% at the slices' nodes, as in runs 2 and 3 (``tool:`` row)
power         423.7 mW
levels        the slice's whole run is OPEN
============  =======================================================================

The own checks in the same run: scan shift passes every chain of both levels on the final netlists (4 of 4 and 40 of 40), the four-state reset simulation passes at both levels, channels pass (8.64 um) and SLVT passes (slice 6.1%, cluster 9.6%).
The slice's outline check fails at 57.9% utilization and its clock check on the SRAM leads (-1.3 to 58.6 ps at FF), as on run 6.
The cluster's clock check fails with the slices +50.4 ps off the top's mean arrival at SS against 30 ps.
Flat timing fails with -41.7 ps of setup at SS (TNS -0.85 ns) and -9.1 ps of hold at FF, and in the shift mode every port takes up to 3,298.6 ps against its 3,000 ps budget; this last figure was not looked into.
``make ir-spread`` puts the slices at 0.67% and 0.80% and the top's cells at 1.83% on VDD, but fails at 2.46% on VSS at a north-band clock buffer.
The make target therefore ended with a failing status, as it must while checks fail.

Slice run 8, on routing run 11
------------------------------

A whole run of the slice without ``--record`` (``signoff run signoff/llr_slice.toml``) judged routing run 11, built with the macros' own clock branch, local test enables for the clock gates, the ECO's slew repair and the smaller layer adjustment, on the wait buffer's fix for review case S5.
The verdict was SIGNOFF FAIL with 25 checks passing::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 89 pins over; worst _63741_/B2 0.685 ns (at most 0.32), place9907/A 0.6842 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.062614 ns (at least 0), u_rx_ring.read_select[16]$_SDFFE_PN0P_/QN to u_egress.eg_data[35]$_DFF_P_/D; 41 of 21754 endpoints miss, by 0.7842 ns in all
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row llr_slice:clocks: remove the row
    FAIL  record       17 of 18 items passed
            fail setup_slack_ns: -0.062614, recorded as 0.000301 (within 0.0178)

The clock pin slew of run 7 is gone, so the clock row has been removed from the pending list, and the clock-gate test enables no longer appear among the slew misses; slack and the new slew misses have rows of their own.
Routing, DRC, LVS, IR, gate-level simulation (24 of 24 runs on the new netlist), mutants and the outline goals pass.
The record check fails because the run was not recorded and its setup differs from run 7's recorded figure; the next run of ``make signoff`` records its figures.
The own checks on the same layout: SRAM leads of 41.5 to 45.3 ps at FF (three under 45), utilization 57.66%, SLVT 7.1%.

Slice run 9, on routing run 11 after the ECO that keeps wires
-------------------------------------------------------------

A recorded whole run of the slice (``signoff run signoff/llr_slice.toml --record``) judged routing run 11 after the ECO stage that routes again only the nets of the changed cells and their neighbours, with the SRAM lead set on the extracted clock, and after the threshold swaps (Slice routing runs, ECO trials on routing run 11).
The verdict was SIGNOFF OPEN with 26 checks passing, in 14 minutes beside an ECO trial::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 48 pins over; worst place9908/A 0.5916 ns (at most 0.32), _63950_/B2 0.5911 ns (at most 0.32)
            fail slew/func/FF: 88 pins over; worst place9908/A 0.6053 ns (at most 0.32), _63950_/B2 0.6048 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.03724 ns (at least 0), u_rx_ring.read_select[16]$_SDFFE_PN0P_/QN to u_egress.eg_data[35]$_DFF_P_/D; 13 of 21754 endpoints miss, by 0.2206 ns in all

Against run 8, the setup miss fell from -62.6 to -37.2 ps (41 to 13 endpoints), and the slew misses from 89 to 48 pins at SS, all of them now the loads of the read-select nets behind ``place9911`` and its neighbours, which the ECO routed again because some of their loads changed threshold.
Gate-level simulation (24 of 24 runs on the new netlist), routing, DRC, LVS, IR, clocks, mutants and the outline goals pass, and the run's figures are in ``runs/signoff.csv``.
The own checks on the same layout: SRAM leads of 53.3 to 57.3 ps at FF (the clock check passes), utilization 57.66% (fails), SLVT 6.7%.

Slice runs 10 and 11, on routing run 11 after the ECO that routes the cells beside its misses
---------------------------------------------------------------------------------------------

Both runs judged routing run 11 after the ECO configuration whose rounds route again every net of the cells within 2 um of a router marker, and after the threshold swaps (Slice routing runs, ECO runs on routing run 11).
Run 10 (recorded) failed only on a pending row written ahead of it for a supply-spacing miss that its routing check did not find::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row llr_slice:routing: remove the row

The row was removed and run 11 (recorded, 24 minutes at four jobs, beside the cluster's build) gave SIGNOFF OPEN with 27 checks passing::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst _62824_/B2 0.37 ns (at most 0.32), _62955_/A1 0.3679 ns (at most 0.32)
            fail slew/func/FF: 16 pins over; worst _62824_/B2 0.3955 ns (at most 0.32), _62955_/A1 0.3932 ns (at most 0.32)
    PASS  slack        36 of 36 items passed

Setup is met at +0.232 ps at SS and hold at +0.503 ps at FF, in both modes, and routing, DRC, LVS, IR, gate-level simulation (24 of 24), mutants and the outline goals pass.
Every slew miss is a load of ``net9678``, whose driver the ECO resized and moved (Slice routing runs).
Against run 9, slack passes (it was -37.2 ps) and the slew misses fell from 48 pins at SS to 13, all on one net.
The own checks on the same layout: SRAM leads of 51.8 to 55.8 ps at FF (the clock check passes), utilization 57.71% (fails), SLVT 7.01%.

Slice run 12, on routing run 11 after the ECO with slew passes
--------------------------------------------------------------

A recorded whole run of the slice (``make signoff-slice``) judged routing run 11 after the ECO stage of commit 591c118, which repairs slew again on its own extracted wires (Slice routing runs, ECO with slew passes on the routed wires), and after the threshold swaps.
It gave SIGNOFF FAIL with 25 checks passing: routing and LVS fail on one short, VDD to ``net9288`` on M4 at 129.528 64.527 um, and electrical stays open with 7 pins over the slew limit at TT and 11 at FF (worst 346.3 ps, loads of ``net9678``).
Setup is +0.453 ps at SS and hold +0.437 ps at FF; gatesim (24 of 24), DRC, IR, mutants, power and goals pass.
That ECO configuration was taken out again, so the figures it wrote into runs/signoff.csv were replaced by run 11's, which the committed flow repeats.

Slice run 13, on routing run 13
-------------------------------

A recorded whole run of the slice judged routing run 13 (Slice routing runs, Routing run 13), whose ECO splits the nets over 90% of the limits before its hold repair in both modes, after the slew and load stage and the threshold swaps.
It was started with the command of ``make signoff-slice`` (``signoff run signoff/llr_slice.toml --record``, six cores, beside the top's trial routing) on the GDS that ``flow/lib/gds.sh`` wrote from the final database, and took 34 minutes.
It gave SIGNOFF OPEN with 27 checks passing::

    OPEN  electrical   7 of 13 items passed, 916 s
            fail slew/func/SS: 9 pins over; worst u_rx_ring.g_entry[39].entry[59]$_DFF_P_/D 0.497 ns (at most 0.32), u_rx_ring.g_entry[6].entry[59]$_DFF_P_/D 0.4967 ns (at most 0.32)
            fail slew/func/FF: 9 pins over; worst u_rx_ring.g_entry[39].entry[59]$_DFF_P_/D 0.4855 ns (at most 0.32), u_rx_ring.g_entry[6].entry[59]$_DFF_P_/D 0.4851 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 923 s
    SIGNOFF OPEN llr_slice (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at +1.266 ps at SS and hold at +3.167 ps at FF, in both modes; routing, DRC, LVS, IR, gate-level simulation (24 of 24), mutants, power (46.3 mW) and the outline goals pass.
The nine slew misses are the same at SS, TT and FF and in both modes: the eight ring inputs of ``net9241`` and the slew and load stage's own buffer on it, all 50 um from their ``BUFx5`` driver (Slice routing runs, Routing run 13).
Against run 11 the misses fell from 13 pins to 9, but the worst rose from 370.0 to 497.0 ps, and the ECO's router left no marker of its own this time.
The pending row now gives this run's figures and names run 11's as the lowest so far.
The project's own checks (SRAM leads, utilization, SLVT share) were not run on this layout.


Slice run 14, on routing run 21
-------------------------------

A whole run of the slice (``signoff run signoff/llr_slice.toml -j 6``, not recorded) judged routing run 21, the committed flow of commit 34b74d8 built from an empty build folder, and took 22 minutes.
It gave SIGNOFF FAIL with 25 checks passing::

    FAIL  electrical   13 of 14 items passed, 393 s
            fail pending/*: nothing fails under the pending row llr_slice:electrical: remove the row
    FAIL  slack        33 of 36 items passed, 397 s
            fail setup/func/SS: -0.01093 ns (at least 0), scan_in[3] to u_regs.counter[24]$_SDFF_PN0_/SI; 1 of 21834 endpoints miss, by 0.01093 ns in all
            fail hold/func/FF: -0.002568 ns (at least 0), u_rx_ring.g_entry[9].entry[61]$_DFF_P_/QN to u_wait_buffer.rd_data[32]$_DFF_P_/SI; 4 of 21834 endpoints miss, by 0.00813 ns in all
            fail hold/shift/FF: -0.002568 ns (at least 0), u_rx_ring.g_entry[9].entry[61]$_DFF_P_/QN to u_wait_buffer.rd_data[32]$_DFF_P_/SI; 4 of 21834 endpoints miss, by 0.00813 ns in all
    FAIL  clocks       8 of 10 items passed, 880 s
            fail slew/func/TT: 81.474 ps (at most 60), u_rx_ring.g_entry[38].entry[57]$_DFF_P_/CLK; 1 of 10343 pins over
            fail slew/shift/TT: 81.474 ps (at most 60), u_rx_ring.g_entry[38].entry[57]$_DFF_P_/CLK; 1 of 10343 pins over
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 5.0166e+05, recorded as 4.8768e+05 (within 9.75e+03)

Routing, DRC, LVS, IR, gate-level simulation (24 of 24), mutants, equivalence, power and the outline goals pass, and no pin is over the slew limit.
The hold figure is the flow's own to the picosecond (-2.6 ps after the threshold swaps).
The same commit built elsewhere failed the slack check on hold by 0.384 ps (two ring scan hops into ``u_rx_ring.g_entry[3].entry[58]``) and the clock check with 140.27 ps on two pins (``u_rx_ring.g_entry[7].entry[57]``), so builds of one commit do not repeat from global routing on; the same two kinds of miss came back in both.
The record fails because the run was not recorded.

Slice run 15, on routing run 22
-------------------------------

A whole run of the slice (``signoff run signoff/llr_slice.toml --record -j 6``, recorded in ``runs/signoff.csv``) judged routing run 22, whose final database is the threshold swaps' database, since both passes of the last hold repair kept their input, and took 19 minutes.
It gave SIGNOFF OPEN with 25 checks passing::

    OPEN  electrical   11 of 13 items passed, 140 s
            fail slew/func/SS: 2 pins over; worst _62864_/B2 0.3208 ns (at most 0.32), _63072_/A1 0.3203 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _62864_/B2 0.3208 ns (at most 0.32), _63072_/A1 0.3203 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 141 s
            fail setup/func/SS: -0.027055 ns (at least 0), scan_in[3] to u_regs.counter[24]$_SDFF_PN0_/SI; 4 of 21834 endpoints miss, by 0.05926 ns in all
    OPEN  clocks       8 of 10 items passed, 376 s
            fail slew/func/TT: 104.93 ps (at most 60), u_rx_ring.g_entry[7].entry[44]$_DFF_P_/CLK; 2 of 10343 pins over
            fail slew/shift/TT: 104.93 ps (at most 60), u_rx_ring.g_entry[7].entry[44]$_DFF_P_/CLK; 2 of 10343 pins over
    SIGNOFF OPEN llr_slice (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each failure stood under its row in ``signoff/pending`` of that time, written for whole slice run 14; the rows now give this run's figures.
Hold passes at +2.017 ps, within a picosecond of the flow's +2.0 ps, with no last hold repair in the layout, because its routing did not finish (``runs/slice_route.rst``, routing run 22); the two earlier builds of the same slice RTL missed hold by 2.568 and 0.384 ps, so this pass is not a repair.
The clock pins are the detour of routing run 22 and the electrical pins the slew and load stage's; setup at ``scan_in[3]`` is 16 ps worse than on run 14.
Routing, DRC (56 of 276 windows), LVS, IR, gate-level simulation (24 of 24), mutants (survivor 100, the NAKS counter's bit 27), equivalence, power and the outline goals pass.
