Current-LLR integration
=======================

``llr_cluster`` is the receive link-layer cluster as one hard macro, which the die places eighteen times.
Each copy holds the eight port slices ``u_slice0`` to ``u_slice7`` and the spine, runs on one clock, ``clk``, and takes its supply on M9.
The PCS and transmit link-layer pins lie on its south edge, the uplinks on its north edge, and clock, reset and scan on its west edge.
The ports and registers are defined in Current-LLR interface, and the layout in Current-LLR floorplan.

The cluster is not signed off.
Every figure below names the recorded run that made it, in the terms of the run records (Runs, Sign-off runs, Cluster clock tree and routing runs).
Those layouts (whole slice run 13 and whole cluster run 4) are of the RTL of commit 82342d8, built before the later changes to the RTL (the ACK timing, replay taken, the configuration request's ACK and the wait buffer's arbitration) and to the flow (the ECO stage at the top, a buffer at every top port, the slice's clock tree, the top's credit wires), so the next whole runs will replace every layout figure here.
A figure marked (e) rests on the SRAM's typical-only view, or on the fixed SRAM power of the sign-off limits, and is an estimate.

Outline and orientation
-----------------------

==========================  ===============================================  ===================================
item                        value                                            source
==========================  ===============================================  ===================================
die                         493.344 x 542.16 um (267,471 um2)                whole cluster run 4
core                        493.344 x 541.08 um (266,939 um2), 0.54 um       whole cluster run 4
                            inside the north and south edges
slice                       224.64 x 112.32 um, eight copies                 specification, frozen with the RTL
spine column                44.064 um, between the two slice columns         Current-LLR floorplan, Cluster
south band                  10.80 um                                         Current-LLR floorplan, Cluster
channel between slice rows  8.64 um                                          own checks of whole cluster run 4
north band                  56.16 um                                         Current-LLR floorplan, Cluster
==========================  ===============================================  ===================================

Widths inside the cluster are multiples of 0.432 um and heights of 2.16 um, so every slice lies on the grid of its own rows and pins.
The west column of slices stands in R0 and the east column is mirrored (MY), so both columns present the same pin order to the spine.

=====  ===========  =================  ========================
row    y (um)       west, x = 0, R0    east, x = 268.704, MY
=====  ===========  =================  ========================
3      373.68       ``u_slice0``       ``u_slice7``
2      252.72       ``u_slice1``       ``u_slice6``
1      131.76       ``u_slice2``       ``u_slice5``
0      10.80        ``u_slice3``       ``u_slice4``
=====  ===========  =================  ========================

The cluster has been built and checked in R0 only.
It may be placed in R0, MX, MY or R180, which keep every layer in its preferred direction (M4 and M8 horizontal, M5 and M9 vertical).
A quarter turn would put the M4 pins on a horizontal edge and the M5 pins and M9 straps across their layers' direction, so R90, R270 and their mirrored forms are not allowed.
A placed copy keeps the order of its pins along each edge of the cluster, and the edges move as follows.

===========  ========================  ===============  ========================  =====================  ==================================
orientation  ``pcs_*`` and ``txl_*``   ``up_*``         ``clk``, ``rst_n``, scan  port 0 and uplink 0    nets within each M9 pitch, west
                                                                                                         to east
===========  ========================  ===============  ========================  =====================  ==================================
R0           south                     north            west                      west end               VDD, VSS
MX           north                     south            west                      west end               VDD, VSS
MY           south                     north            east                      east end               VSS, VDD
R180         north                     south            east                      east end               VSS, VDD
===========  ========================  ===============  ========================  =====================  ==================================

Pins
----

Every signal pin lies on the cluster's boundary, and no halo is defined around it.
The south and north pins are 0.024 um wide and 0.192 um deep on M5, and the west pins 0.192 um deep and 0.024 um wide on M4.
The positions below are those of R0.

==========================  =====  =====  =====  ==========  ===========================================================
ports                       pins   edge   layer  pitch (um)  placement
==========================  =====  =====  =====  ==========  ===========================================================
``pcs_*``, ``txl_*``        1,224  south  M5     0.336       a group of 153 pins for each port, ports 0 to 7 from west
                                                             to east, group p centred at 61.668 (p + 0.5) um
``up_*``                    1,089  north  M5     0.336       a group of 136 pins for each uplink, uplinks 0 to 7 from
                                                             west to east, group u centred at 61.668 (u + 0.5) um,
                                                             and ``up_reset`` alone at the middle of the edge
``clk``, ``rst_n``          2      west   M4     0.384       in the middle channel
``scan_*``                  81     west   M4     0.192       in the south band, two channels and the north band
==========================  =====  =====  =====  ==========  ===========================================================

Within a group the pins run from west to east in the order below, each bus from its lowest bit.

==========  =================================================================================================
group       pins
==========  =================================================================================================
port p      ``pcs_valid[p]``, ``pcs_first[p]``, ``pcs_data[128p+127:128p]``, ``txl_ack_valid[p]``,
            ``txl_ack_seq[10p+9:10p]``, ``txl_nak_valid[p]``, ``txl_nak_seq[10p+9:10p]``, ``txl_sync_req[p]``
uplink u    ``up_valid[u]``, ``up_first[u]``, ``up_last[u]``, ``up_port[4u+3:4u]``, ``up_data[128u+127:128u]``,
            ``up_credit[u]``
==========  =================================================================================================

The west column of slices covers the west edge on M1 to M5 except in the bands and channels, so the west pins sit only in those gaps.
Each pair of slices brings its chains to the gap beside its own row, and the pins of a gap run from south to north.

======================  ================  ===================  ==========================================================
gap                     y (um)            first pin near y     pins
======================  ================  ===================  ==========================================================
south band              0.54 to 10.80     1.54                 ``scan_en``, the chains of slices 3 and 4
channel, rows 0 and 1   123.12 to 131.76  124.12               the chains of slices 2 and 5
channel, rows 1 and 2   244.08 to 252.72  centred on 248.40    ``clk``, ``rst_n``
channel, rows 2 and 3   365.04 to 373.68  366.04               the chains of slices 1 and 6
north band              486.00 to 542.16  487.00               the chains of slices 0 and 7, then the top's chains
======================  ================  ===================  ==========================================================

The chains of slice p are ``scan_in[4p+3:4p]`` followed by ``scan_out[4p+3:4p]``, and the top's chains are ``scan_in[39:32]`` followed by ``scan_out[39:32]``.

Routing layers and blockages
----------------------------

The cluster routes signals on M2 to M7 and its clock on M4 to M7, and carries only power on M8 and M9.
The slices inside it route up to M5, and the top's buses pass over them on M6 and M7.
Every layer from M1 to M9 is therefore in use across the whole outline, and the die must route no signal across the cluster.
Die wires reach the pins from outside the outline on the pins' own layer, M5 from the south and north and M4 from the west.
Whether die signals could use the tracks between the cluster's M8 and M9 straps has not been studied.

======  ==========  ===============================================================  ======================
layer   direction   use in the cluster                                               over the cluster
======  ==========  ===============================================================  ======================
M1      vertical    cell pins and rails                                              blocked
M2      horizontal  rails and signals                                                blocked
M3      vertical    signals                                                          blocked
M4      horizontal  signals and clock, west pins                                     blocked
M5      vertical    signals and clock, supply straps of the top and of the slices,   blocked
                    south and north pins
M6      horizontal  signals and clock, buses along the bands and channels            blocked
M7      vertical    signals and clock, buses over the slice columns                  blocked
M8      horizontal  supply straps                                                    blocked
M9      vertical    supply straps, which are the cluster's power pins                supply connection only
======  ==========  ===============================================================  ======================

Power
-----

Grid
~~~~

The top grid is an M8 and M9 mesh over the whole die, and its M9 straps are the cluster's ``VDD`` and ``VSS`` pins.
Each M8 strap takes a stacked via down to every M5 strap that it crosses, both the top's own and those of every slice, and the M5 straps meet the M1 and M2 rails of the rows.
The die connects to the cluster on M9 and nowhere else.
The grid is built by ``flow/llr_cluster/pdn.tcl``.

==========================  ==========  ==========  ===========  ==========================================================
layer                       width (um)  pitch (um)  offset (um)  notes
==========================  ==========  ==========  ===========  ==========================================================
M1, M2                      0.018       0.54        rails        on every row of the top and of the slices
M5                          0.120       5.376       0.564        VDD strap, with its VSS strap 0.384 um east, in the top's
                                                                 rows and in every slice
M8                          0.6         10.8        2.0          VDD strap, then a VSS strap 4.8 um beyond it (edge to
                                                                 edge), vias to M5 at a cut pitch of 0.078 um
M9                          2.0         6.0         2.0          VDD strap, then a VSS strap 1.0 um east of it (edge to
                                                                 edge), vias to M8 at a cut pitch of 0.114 um
via stacks onto one slice                                            420 VDD and 462 VSS (whole cluster runs 2 to 4)
==========================  ==========  ==========  ===========  ==========================================================

M8 and M9 have no resistance in the platform, so the flow sets 8.4e-3 and 8.9e-3 ohm per square for them.

Bump plan
~~~~~~~~~

The IR analyses feed the cluster from bump footprints on its M9 straps, which ``scripts/bump_sources.tcl`` generates from the cluster's grid into the cluster's sign-off configuration.
Each bump is a 16 um square pad, and its feed points lie every 4 um along each M9 strap of its own rail under the pad.
The points were generated again for the 56.16 um north band and did not change (Cluster clock tree and routing runs).
The die's bump map over the cluster is not drawn yet, so every IR figure below rests on this plan.

=====  ==========  ====================  ==============  =====  ===========
rail   pitch (um)  first centre (um)     columns x rows  bumps  feed points
=====  ==========  ====================  ==============  =====  ===========
VDD    50          25, 25                10 x 11         110    1188
VSS    50          50, 50                9 x 10          90     960
=====  ==========  ====================  ==============  =====  ===========

Current per rail
~~~~~~~~~~~~~~~~

The currents are the sign-off power at TT on the sustained workload divided by the 0.70 V supply of that corner.
``VDD`` and ``VSS`` carry the same current.
Each SRAM macro is counted at the fixed 4 mW of the sign-off limits, so every figure in this table is an estimate.

====================================  ===========  =============  ==============================================
consumer                              power (mW)   current (mA)   source
====================================  ===========  =============  ==============================================
cluster (e)                           423.7        605            whole cluster run 4
one slice (e)                         46.35        66             whole slice run 6
eight slices (e)                      370.8        530            eight times the slice
top's own cells (e)                   52.8         75             cluster less eight slices
SRAM macros, 32 in the cluster (e)    128          183            fixed figure of the sign-off limits
average per VDD bump (e)                           5.5            cluster current over the VDD bumps
average per VSS bump (e)                           6.7            cluster current over the VSS bumps
peak current, current at SS and FF                                not yet measured
====================================  ===========  =============  ==============================================

IR drop
~~~~~~~

The limit is 3% of the supply, split into 0.8% for the slice and 2.2% for the cluster (Current-LLR design review, R9).
The analyses take the bump footprints as ideal sources, so the drop in the bumps and the package is not part of these figures.
The sign-off analysis joins a slice's supply pin to the middle of each of its M5 straps, so each slice's whole current enters the top's grid about its middle line instead of through all its via stacks, and its row in the sign-off command's pending list starts with ``tool:``.
``make ir-spread`` cuts each slice's straps into pieces of one M8 pitch in a copy of its abstract and stands in for that analysis, with the top's cells at the tool's default activity.

=================================================  ===================  ====================  =====  ========================================
analysis                                           VDD                  VSS                   limit  source
=================================================  ===================  ====================  =====  ========================================
slice, sign-off, fed over its M5 pins (e)          0.51% (3.57 mV)      0.29% (2.03 mV)       0.8%   whole slice run 6
cluster, sign-off, top's cells (e)                 1.8%                 2.2%                  2.2%   whole cluster runs 2 to 4
cluster, sign-off, the eight slice nodes (e)       3.99% (27.9 mV)      4.19% (29.3 mV)       2.2%   whole cluster runs 2 to 4
cluster, current spread, slices (e)                0.67%                0.80%                 2.2%   ``make ir-spread`` on cluster routing
                                                                                                     run 9
cluster, current spread, top's cells (e)           1.83%                2.46% (17.2 mV, a     2.2%   ``make ir-spread`` on cluster routing
                                                                        north-band clock                 run 9
                                                                        buffer)
dynamic drop                                       not yet measured     not yet measured      
=================================================  ===================  ====================  =====  ========================================

Clock
-----

``clk`` enters on M4 in the middle channel of the west edge.
The top's tree runs a trunk of ``BUFx16f`` buffers along the middle channel to the spine and one trunk up or down the spine for each band, and taps each slice's ``clk`` pin early by the slice's insertion delay, so that the registers of the top and of the slices share one mean arrival.
The port budgets count from that mean arrival (Port budgets).
The die must therefore bring the clock to the cluster's pin early by the cluster's insertion delay, which the cluster's timing views will state once they are built (Hand-off views).
The insertion delay is the mean register arrival from the ``clk`` pin, and the tree reports are on placement parasitics.

=================================================  ==================  ==================  ===================  ====================================
figure                                             SS                  FF                  TT                   source
=================================================  ==================  ==================  ===================  ====================================
period, ``func``                                   889 ps              889 ps              889 ps               specification
period, ``shift``                                  10 ns               10 ns               10 ns                specification
uncertainty                                        27 ps setup,        the same            the same             Current-LLR timing constraints
                                                   8 ps hold
insertion delay, routed                            not yet measured    not yet measured    not yet measured     none
mean register arrival, tree report                 555.8 ps            378.9 ps            not loaded           tree run 8, on the older 47.52 um
                                                                                                                north band
register spread, tree report                       39.2 ps             41.0 ps             not loaded           tree run 13 (tree run 14 read alike)
port register skew, routed                         passes, figure      not recorded        not recorded         whole cluster run 4
                                                   not recorded
slices' register mean against the top's, routed    +50.4 ps (limit     +9.9 ps             not recorded         own clock check on cluster routing
                                                   30 ps)                                                       run 9
clock pin slew, routed                             not recorded        not recorded        130.1 ps on 33 of    whole cluster run 4
                                                                                           11,902 register
                                                                                           clock pins (limit
                                                                                           60 ps)
=================================================  ==================  ==================  ===================  ====================================

The flow loads only the SS and FF corners, so the tree's arrivals have not been measured at TT.
The limit on the slices' offset is the clock offset that the slice port budgets allow for (Current-LLR timing constraints, Derivation).

Reset and up_reset
------------------

``rst_n`` is a synchronous reset, active low.
It is registered at its pin, passes one station in the spine column, and is registered once more in every unit of the top and at the edge of every slice, so every control register enters and leaves reset on the same edge.
The clock must run while ``rst_n`` is low.
``up_reset`` on the north edge is high while the cluster is in reset.
Control registers are reset, and data registers are not.

==========================================  =======================================================================
edge 0 is the first edge that samples        effect
==========================================  =======================================================================
``rst_n`` low                               the cluster is in reset from edge 3, and ``up_reset`` is high from the
                                            cycle after edge 3
``rst_n`` high again                        the cluster leaves reset at edge 3, and the first beat or credit taken
                                            is the one on the pins in the cycle that ends with edge 3.
                                            ``up_reset`` falls in the cycle after edge 3, so the uplink credit
                                            counters take credits one cycle before ``up_reset`` shows the end of
                                            reset.
==========================================  =======================================================================

Beats and credits presented while the logic behind them is in reset are ignored.
A reset loses every flit in flight or stored, every unanswered configuration request and every counter.
None of the lost flits has been acknowledged, because a flit's ACK leaves the cluster only two cycles after its last beat was on ``up_*`` of every uplink of its set, a configuration request's only after its response was on ``up_*``, and an ACK still inside the cluster is dropped by the reset.
Route tables return to their reset contents, in which ``ROUTE[i]`` holds uplink i mod 8 alone, and every port is unsynchronized.
Each port then drops every flit for the reset value of ``RETRY_TIMEOUT`` (1024 cycles) and sends a sync request on ``txl_sync_req``, repeated at that interval until a sync flit arrives (Current-LLR specification, Reset and synchronization).

``rst_n`` must be low for at least 2 cycles (Current-LLR interface, Reset timing).
After a single low cycle ``up_reset`` is high only in the cycle whose credit is the first one counted, and a central crossbar that samples ``up_reset`` at the end of that cycle can still send a credit in it and then return its full credit, which overruns the crossbar or, at 63 credits, wraps the 6-bit counter to zero and stops the uplink.
The four-state simulation of the own checks holds ``rst_n`` low for 16 cycles from an unknown state and requires ``txl_ack_valid``, ``txl_nak_valid``, ``txl_sync_req``, ``up_valid`` and ``up_reset`` to be known from cycle 8 on.
It passed on both final netlists in the own checks beside whole cluster run 4.
A shorter reset after power-up has not been simulated.

Central crossbar
----------------

The central crossbar receives the eight uplinks and returns their credits.
Its part of the protocol is set by the interface manual (Current-LLR interface, Uplinks) and listed here.

==============================  ====================================================================================
case                            the central crossbar must
==============================  ====================================================================================
credits                         return one pulse on ``up_credit[u]`` for each beat of credit on uplink u, and never
                                grant more than 63 beats on one uplink, since the counter has 6 bits
credit timing                   expect a credit that arrives in the cycle in which the counter is read to count from
                                the next cycle
``up_reset`` high               drop every partial flit of this cluster and, from the cycle after it samples
                                ``up_reset`` high, hold its credits, and keep every flit whose last beat
                                arrived before ``up_reset`` rose
``up_reset`` falling            return its full credit, because the cluster's counters start at zero
interleaved sources             keep one flit in assembly for each uplink and each ``up_port`` value, since beats of
                                different sources interleave on an uplink while one source's beats keep their order
flit shapes                     take a port's flit as 16 beats from ``up_first`` to ``up_last``, and a configuration
                                response as one beat with both set and ``up_port`` equal to 8
multicast                       expect a copy of a data flit on every uplink of its route set, in any order between
                                uplinks
sync flits                      expect none, because the slices consume every sync flit and the configuration unit
                                every configuration request, so neither reaches an uplink
flits forwarded again           accept a repeated flit after a cluster reset, because a flit forwarded before the
                                reset whose ACK had not reached its transmitter is sent again after the sync
                                handshake and forwarded a second time, and likewise a repeated configuration
                                response
response uplinks                return credit on every uplink that configuration responses may name, because a
                                port whose response waits for credit stops at its next beat, and its transmitter
                                once 64 of its flits are unacknowledged
==============================  ====================================================================================

Flits lost in a reset are replayed by their transmitters, not by the cluster.
A transmitter releases a flit only on its ACK, which the cluster gives only after the flit is whole on every uplink of its set, and for a configuration request only after its response has left.
The testbench's reset run checks these rules against a central-crossbar model that holds beats for 200 cycles and returns a credit in the first cycle after reset, and it passes in the bench check of whole cluster run 4.

The latencies count from the last beat of a flit at ``pcs_*`` to its first beat at ``up_*`` (forward) or to its NAK at ``txl_*``.

========================================================  =========  ========  ==========================================
figure                                                    bound      value     source
========================================================  =========  ========  ==========================================
forward latency                                           12 cycles  12        testbench on the RTL of commit dd986e2;
                                                                               10 in whole cluster run 4 and the
                                                                               gate-level runs on the final netlist of
                                                                               cluster routing run 3, of older RTL
NAK latency                                               9 cycles   8         as above, 8 in both
port rate on the sustained workload                       126 Gb/s   126.0     testbench on the RTL of commit dd986e2,
                                                                               and in whole cluster run 4
========================================================  =========  ========  ==========================================

Scan
----

Scan uses muxed-D flops, stitched by location after placement.
``scan_en`` is 1 for shift and 0 in functional operation, and it is also the test enable of every clock gate.
The ``shift`` mode times the shift cycles with a 10 ns clock, and capture runs at the functional clock, which ``func`` covers.
A chain of a slice passes through the top on wires and repeaters alone, so it holds the same flops at the cluster's pins as in the slice.

=======================================  =========================  ===========================  ===========================================
chains                                   ``scan_in``, ``scan_out``  flops a chain                source
=======================================  =========================  ===========================  ===========================================
slice p, chains 0 to 3 (four a slice)    bit 4p + c for chain c     2,575 or 2,576 (10,302       own checks beside whole cluster run 4
                                                                    flops a slice)
top, chains 0 to 7                       bit 32 + k for chain k     1,487 or 1,488 (11,902       stitching of cluster placement run 4, and
                                                                    flops)                       11,902 flops in whole cluster run 4
=======================================  =========================  ===========================  ===========================================

A full load of the longest chain takes 2,576 shift cycles.
The shift simulation drives a pattern through every chain of the final netlists and passed all four chains of the slice and all 40 of the cluster in the own checks beside whole cluster run 4.
A run with one flop of chain 35 skipped failed that chain alone, as it must (cluster placement run 4).

Port budgets
------------

Cluster ports
~~~~~~~~~~~~~

The cluster's budgets are the die's share of the cycle, counted from the mean clock arrival at the cluster's registers.
They are the specification's limits applied without margin (Current-LLR timing constraints, Cluster port budgets), in ``constraints/llr_cluster.func.sdc`` and ``constraints/llr_cluster.shift.sdc``.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.
Every port has a minimum delay of 0 in both modes, so data from the die must not change at a cluster input before that mean arrival, and the die's capturing registers may count on a cluster output holding until it.
The cluster's side of each budget is timed by the sign-off slack check, and the die's side must be met by the die.
With no minimum delay at ``up_credit``, the cluster's hold at its credit registers rests on at least 170 um of wire from each pin through its port buffer, which the tree stage lays out along the pin row; so far this has been judged only in trials, where two of the eight credit paths still missed setup after the hold repair on global routes (Cluster clock tree and routing runs, trials 8 and 9).

=====================================================  =====  ============  =============  ==============================================
ports                                                  dir    ``func`` ps   ``shift`` ps   cluster's side, whole cluster run 4
=====================================================  =====  ============  =============  ==============================================
``pcs_*``                                              in     311           3000           not among the misses
``txl_*``                                              out    400           3000           not among the misses
``up_credit``                                          in     578           3000           not among the misses, but ``up_credit[0]``
                                                                                           meets logic with no buffer
``up_*`` outputs, ``up_reset`` among them              out    578           3000           not among the misses
``rst_n``                                              in     311           3000           hold misses by 0.6 ps at SS (e)
``scan_en``                                            in     311           3000           not among the misses
``scan_in``                                            in     311           3000           hold misses by 7.9 ps at FF on 9 endpoints in
                                                                                           landing entries (e)
``scan_out``                                           out    400           3000           not among the misses
=====================================================  =====  ============  =============  ==============================================

Slice ports
~~~~~~~~~~~

The slice's budgets are the top's share of the cycle at the slice pins, each set by the worst of the eight placements, so one slice serves every copy in either column (Current-LLR timing constraints, Slice port budgets).
The slice met its own side of them in whole slice run 6, with +0.3 ps of setup at SS and +1.7 ps of hold at FF (e), and with 3000 ps in ``shift`` on every port.
The top's side is measured by flat timing, which times the cluster with its eight slices from the final netlists and SPEFs of both levels and reports the worst copy in each orientation.
The ``shift`` budgets of the scan ports were raised to 3600 ps after flat timing found the top's scan wires taking more than the cluster's own ``shift`` budget, and no run has used them yet.

=============================================  =====  ============  =============  ===========================================
ports                                          dir    ``func`` ps   ``shift`` ps   flat timing on cluster routing run 9 (e)
=============================================  =====  ============  =============  ===========================================
``rx_*``                                       in     510           3000           574.6 ps, over
``txl_*``                                      out    440           3000           710.9 ps, over
``eg_*`` except ``eg_credit``                  out    490           3000           774.8 ps, over
``eg_credit``                                  in     530           3000           holds in both orientations
``cfg_req_*``                                  in     250           3000           282.4 ps, over
``cfg_rsp_*``                                  out    210           3000           347.5 ps, over
``rst_n``                                      in     490           3000           holds in both orientations
``scan_en``, ``scan_in``                       in     630           3600           holds in both orientations in ``func``
``scan_out``                                   out    720           3600           holds in both orientations in ``func``
every port in ``shift``                                                            up to 3,298.6 ps against 3000
=============================================  =====  ============  =============  ===========================================

Hand-off views
--------------

``make handoff`` builds both levels to their final layouts and writes the views of each into a folder of its own, ``build/handoff/llr_slice/`` and ``build/handoff/llr_cluster/``.
The folders hold copies, so that each can be shipped alone, and each has a README.rst that lists its files.
The slice's views are those of its view sessions (``make views-slice``), and the cluster's are written by ``flow/llr_cluster/views.tcl`` (``make views-cluster``) from the final cluster database and SPEF, with the slice's views of the same corner read for its eight copies.
Sign-off checks are run by ``make signoff``, not by ``make handoff``.
In the table, ``LEVEL`` stands for ``llr_slice`` or ``llr_cluster``.

==================================  ============================================  ============================================
file                                ``llr_slice``                                 ``llr_cluster``
==================================  ============================================  ============================================
``LEVEL.gds``                       the final DEF streamed with the kit's cell    the final DEF streamed with the slice's GDS
                                    layouts                                       in its eight places
``LEVEL.lef``                       outline, signal pins on M4 along the east     outline, signal pins on M5 along the south
                                    edge, the M5 straps as supply pins, and M1    and north edges and on M4 along the west
                                    to M5 obstructed over the outline             edge, the M8 and M9 straps as supply pins,
                                                                                  and M1 to M7 obstructed over the outline
``LEVEL_ss.lib``,                   ``func`` mode, one corner a session, from     the same, with each slice read as its view
``LEVEL_tt.lib``,                   the routed and extracted slice with its       of that corner
``LEVEL_ff.lib``                    clock tree as built
``insertion_ss.txt``,               the mean register arrival from the bare       the same over the top's own registers, the
``insertion_tt.txt``,               ``clk`` pin, SRAM macros left out             slices left out
``insertion_ff.txt``
``LEVEL.v``                         the final netlist without taps, fillers and   the same, instantiating ``llr_slice``
                                    decaps
``LEVEL.spef``                      the one extraction of the level               the same, for the top's own nets
``LEVEL_ss.spef``,                  links to ``LEVEL.spef``                       links to ``LEVEL.spef``
``LEVEL_tt.spef``,
``LEVEL_ff.spef``
``LEVEL.func.sdc``,                 copies of the files in ``constraints/``       copies of the files in ``constraints/``
``LEVEL.shift.sdc``
``README.rst``                      the folder's list of files                    the folder's list of files
==================================  ============================================  ============================================

The views are read as follows.

- Each arc of a timing view counts from the ``clk`` pin and includes the level's own insertion delay, and no driving cell is counted into it.
  The ``clk`` pin states the shortest and longest tree paths, and the cluster's tree stage stops on a slice view whose shortest path is zero (an ideal clock) or whose insertion lies outside them.
- ``write_timing_model`` ends the cluster's shortest and longest tree paths at slice ``clk`` pins without the slices' own insertion, so the view session writes both paths again with the latency that ``report_clock_latency`` finds through the slices.
- The kit's extraction rules hold one corner, so each level is extracted once and its three corner names of the SPEF link to that one file.
- The SDC files source ``/opt/signoff/sdc.tcl``, which counts the port budgets from the mean register arrival, so they read only where the sign-off command is installed.
- The die brings the clock to the cluster's ``clk`` pin early by the insertion mean of ``insertion_ss.txt`` and its siblings, since every port budget counts from that mean (Port budgets).
- A net whose name equals an instance name carries the suffix ``_net`` in the netlists, so that they read in Yosys and Icarus Verilog.
- The SRAM macro is a placeholder of the kit, with no shapes in its layout and a typical timing view only.
  The die's GDS must take the real macro in its place, and every (e) figure must then be measured again.

``make handoff`` ends by reading each of the cluster's timing views back in OpenSTA (``scripts/handoff_timing.tcl``, also ``make handoff-check``).
Each corner's session instantiates the cluster alone, applies its port budgets one insertion mean after the clock edge at the pin, and reports the worst setup and hold slack of each port group.
It fails on a missing view or insertion report, a view of another corner, a line that the Liberty reader does not take, a port without its arcs, or an insertion mean outside the view's tree paths, and it reports a group over its budget without failing, since the sign-off slack check judges timing.

Still to come are the views below.

====================================  ==============================================================
view                                  purpose at the die
====================================  ==============================================================
cluster power view                    current per rail and per bump for the die's grid and bump map
die bump map over the cluster         so far only the feed model of the IR analyses exists
====================================  ==============================================================

Open
----

Neither level is signed off, and the figures that keep them open are listed below where no table above holds them.

========================  ===================================================================  ===============================
item                      finding                                                              source
========================  ===================================================================  ===============================
cluster sign-off          SIGNOFF OPEN, 24 checks pass, and ir, slack, clocks, electrical      whole cluster run 4
                          and levels are open
slice sign-off            SIGNOFF OPEN, 26 checks pass, and clocks and electrical are open     whole slice run 7
cluster setup (e)         -31.7 ps at SS on 36 endpoints, a slice's ``eg_valid`` into a        whole cluster run 4
                          landing entry's clock-gate enable
cluster slew              92 pins over the 320 ps slew limit at SS                             whole cluster run 4
slice slew                115 pins over the same limit at SS, the worst at the ring's           whole slice runs 6 and 7
                          clock-gate test enables on ``scan_en``
flat timing (e)           setup -41.7 ps at SS, hold -9.1 ps at FF in ``func`` and -6.1 ps     flat timing on cluster routing
                          at FF in ``shift``                                                   run 9
========================  ===================================================================  ===============================

- The cluster's abstract and timing views are written by ``make handoff`` from the final database, but so far only from a routed trial on the slice's tree views, and its power view is not built (Hand-off views).
- The routed cluster's insertion delay has not been measured at any corner, and the slices' registers lie later than the top's by more than their limit (Clock).
- Both IR analyses exceed the cluster's limit, the sign-off one at the slice nodes and the own one on the top's VSS cells, and no dynamic drop or peak current has been analysed (Power).
- Five groups of the slice's port budgets, and every port in ``shift``, are exceeded on the top's side in flat timing (Port budgets).
- ``scan_in`` and ``rst_n`` miss hold at the cluster's pins (Port budgets).
- Only R0 has been built, and no mirrored or turned copy has been checked in a die.
- Every layout figure here comes from layouts built before the latest changes to the RTL and the flow, and will be replaced by the next whole runs.
