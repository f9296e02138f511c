Current-LLR bus plan
====================

The long buses of ``llr_cluster`` join the RX and NAK/ACK stations in the south band, the eight slices, the configuration stations and reset pipeline in the spine column, and the landing buffers, crossbar and uplink registers in the north band.
All slice pins lie on the slice's spine-facing edge on M4, from 10.8 um to 101.5 um above its south edge, in the order ``txl_*``, ``rx_*``, ``cfg_*``, ``clk``, ``rst_n``, scan, ``eg_credit`` and ``eg_*``.
The mirrored east slices keep that order, and a bus meets the same pins in both columns.

Buses
-----

==================  =====  ==================================  =======================================  ===========
bus                 wires  from                                to                                       length (um)
==================  =====  ==================================  =======================================  ===========
RX                  1,040  RX station, south band              ``rx_*``, port 0 or 7 (top row)          645
egress              1,120  ``eg_*``, port 3 or 4 (bottom row)  landing entries and control, north band  653
credit return       8      landing control, ``centre``         ``eg_credit``, bottom row                590
NAK/ACK             184    ``txl_*``, port 0 or 7 (top row)    NAK/ACK station, south band              614
configuration       592    configuration stations, spine       ``cfg_*``, top or bottom row             264
configuration unit  312    configuration unit, ``centre``      configuration stations, spine            450
scan                64     west edge, south band               ``scan_in`` of port 7                    701
reset               tree   ``rst_n``, west edge                pipeline, then every unit and slice      298, 546
uplink              1,088  crossbar output registers           uplink registers, north edge             414
==================  =====  ==================================  =======================================  ===========

Widths count all eight ports: 130 wires a port for RX, 140 for egress, 23 for NAK/ACK, 74 for the slice's configuration bus (41 in, 33 out) and 8 for the scan chains.
The configuration unit drives 48 request wires to the stations (a valid bit each, and a shared write bit, address and write data) and receives 264 (a valid bit and 32 bits of read data each).
The uplink has 1,080 outputs and 8 credit inputs.
``clk``, ``rst_n`` and ``scan_en`` are trees.
Lengths are Manhattan distances on the placed floorplan (Current-LLR floorplan), from the far corner of the fence that holds a bus's register to its farthest pin.
The reset runs 298 um from its pin to the pipeline in the spine column and up to 546 um from there.

==================  =======================================  ================  =====================
bus                 register stations (fence)                repeaters         budget
==================  =======================================  ================  =====================
RX                  ``u_rx_stationP`` (``stations_p``)       1,560 (4 a wire)  cycle 1 to 2, 510 ps
egress              none, to ``g_entry[i].value``            2,520 (4 a wire)  cycle 7 to 8, 490 ps
                    (``landing_west``, ``landing_east``)
                    and landing control (``centre``)
credit return       none, from ``eg_credit`` (``centre``)    10 (3 a wire)     5-cycle loop, 530 ps
NAK/ACK             ``u_txl_stationP`` (``stations_p``)      276 (4 a wire)    cycle 7 to 8, 440 ps
configuration       ``u_cfg_stationP`` (``control``)         296 (1 a wire)    250 ps in, 210 ps out
configuration unit  ``u_cfg`` (``centre``) to the stations   312 (2 a wire)    one cycle each way
scan                none                                     176 (4 a wire)    3 ns in ``shift``
reset               ``u_reset.pin_rst_n`` and                tree              311 ps at the pin,
                    ``u_reset.station_rst_n`` (``control``)                    490 ps at the slice
uplink              ``u_crossbar.cross_*`` (``centre``),     at most 2 a wire  cycle 9 to 10, 578 ps
                    ``u_crossbar.up_*`` (``uplink_u``)
==================  =======================================  ================  =====================

Every net between a slice pin and the top is built as one chain of ``BUFx12f`` by the bus stage (``flow/llr_cluster/buses.tcl``) after global placement: one repeater beside the slice pin, one beside a top register that drives the net, and the rest evenly spaced at most 140 um apart along the spine column, 10 um inside the measured optimum of 150 um to leave room for legalisation (Current-LLR timing constraints, Repeated wire).
So each slice output drives one repeater input through a wire of about 1.5 um (2.7 to 2.8 fF in the trial below), within the 5 fF of the slice's constraints, and each slice input is driven by a ``BUFx12f``.
Each side of the spine column gives its slices' chains lanes 0.54 um apart, so that the repeaters of one bus stand side by side.
The egress chains of the three lower rows leave the spine column in the channel above their slice, run in it to their landing fence's x, and then north over the slices above, on the top's own layers (the slice routes up to M5), with a repeater placed in each channel and band that they cross, at most 140 um apart, and none over a slice; only the top row's egress chains turn in the north band.
With every chain turning at the top of the spine column, the 560 egress chains of the west ports all turned west in the band beside the centre fence, and the top's first global route overflowed there (Cluster placement runs, Bus chains trial).
Each port's six landing entries share a fence of their own (Current-LLR floorplan, Top logic), so an egress bit's chain ends in one repeater that drives its six entry inputs locally.
The other nets of the top get repeaters at most 150 um apart from ``repair_design -max_wire_length 150``.
A wire of length L needs ceil(L / 150) - 1 of them.
Each expected count adds this over the ports, each port with its length from the middle of its register's fence, and the count for the worst length above is given in parentheses.
The budgets are the slice and cluster port budgets of the specification.
Each slice budget covers the worst of the eight placements, so one slice serves all of them.
The forward path carries two stations (the RX station and the crossbar output register) and every other path at most one, within the limit of two.
The egress and credit paths carry none, and need no landing entry beyond the six of the 5-cycle credit loop.
A configuration access lies on neither latency path.

Passing the slice rows
~~~~~~~~~~~~~~~~~~~~~~

No bus passes through a slice, so the slices have no feedthrough.
The slices route M1 to M5, and their abstract obstructs only those layers, so M6 and M7 are free above them except where stacked vias join the top's M8 straps to the slices' M5 straps.
A bus passes a slice row either in the spine column on M5 and M7 or over the slices on M7, and runs east and west on M6 in the bands, the channels and over the slices.
It reaches its slice pin on M4 from the spine column.
Repeaters can stand only in the top's rows: the south band (10.8 um), the three channels (8.64 um), the spine column (44.064 um) and the north band (56.16 um).
A wire that crosses a slice row outside the spine column therefore has an unrepeated stretch of at least the row's 112.32 um.
The flow holds no bus to its layers yet, because the global router (OpenROAD 26Q2) offers no command that sets the layers of a single net.
It routes signals on M2 to M7 and clocks on M4 to M7, and estimates the top's nets with the RC of M5, the slower of the two vertical layers.

Wires through the spine column
------------------------------

The requirements estimate about 2,400 wires in the spine and the channels.
From the RTL widths, RX, egress with its credits and NAK/ACK make 2,352 wires, the two configuration buses 904 more and the scan chains 64, so 3,320 in all.
A wire runs only between its slice row and its band, and no cut carries all of them.
The busiest cut is the channel between rows 2 and 3, with 260 RX, 46 NAK/ACK, 846 egress and credit, 148 configuration and 312 configuration unit wires, 1,612 in all.
The placed database agrees, with 1,635 signal nets spanning that cut, 672 of them with all pins within the spine column's x range.

=====  ==========  ==========  =========  ===================  ====
layer  direction   pitch (um)  tracks     under supply shapes  free
=====  ==========  ==========  =========  ===================  ====
M5     vertical    0.048       918        64                   854
M6     horizontal  0.064       crossings
M7     vertical    0.064       689        32                   657
=====  ==========  ==========  =========  ===================  ====

The pitches are those of the ASAP7 technology LEF.
The tracks are counted across the 44.064 um of the spine column in slice row 2 of the placed database, where the top's M5 straps and the stacked vias from M8 cover some of them.
The spine column has 1,511 free vertical tracks, or 1,133 once global routing holds back a quarter of each layer, against the 1,612 wires of the busiest cut.
It cannot carry the buses alone, and about half of them pass the rows over the slices on M7, where each column of slices offers 3,510 tracks.

Repeaters at placement
----------------------

At placement (cluster placement run 3), ``build/llr_cluster/4_place.odb`` holds 19,699 inserted buffers, counted by instance name.
No instance name begins with ``repeater``.

==============  ================================================  ======
name            inserted by                                       count
==============  ================================================  ======
``wireN``       ``repair_design``, wires over 150 um              18,078
``load_slewN``  ``repair_design``, slew, capacitance and fan-out  1,587
``rebufferN``   ``repair_timing``                                 34
==============  ================================================  ======

Of the ``wireN`` repeaters, 12,812 are ``BUFx4f``, 2,550 ``BUFx6f``, 2,083 ``BUFx16f`` and 633 ``BUFx12f``.
By band, 6,573 stand in the north band, 6,876 in the channels, 3,970 in the spine column and 659 in the south band.
Each bus below was traced from its driving register or pin through buffers and inverters to its loads, and a chain's length is the sum of its pin-to-pin distances.

==================  ================  ============  =============  =============================
bus                 expected          at placement  longest chain  on that chain
==================  ================  ============  =============  =============================
RX                  1,560             2,209         610 um         4, ``BUFx16f`` or ``BUFx12f``
egress              2,520             9,747         796 um         15, nearly all ``BUFx4f``
credit return       10                14            492 um         3
NAK/ACK             276               902           610 um         12, mostly ``BUFx4f``
configuration       296               598           184 um         3
configuration unit  312               1,322         357 um         5
scan chains         176               187           698 um         5
``scan_en``         tree              534           730 um         34
reset               tree              11            449 um         4
uplink              at most 2 a wire  0             111 um         0
==================  ================  ============  =============  =============================

The buses driven from slice pins (egress, NAK/ACK and configuration responses) were repaired with ``BUFx4f`` 40 um to 60 um apart, while the buses driven from top registers got ``BUFx16f`` and ``BUFx12f`` about 100 um apart.
The egress bus holds half of all repeaters, because each bit fans out to the six entries of its landing buffer and each branch is repeated.
At placement the configuration unit's return from the stations, about 230 um, missed the cycle by 14.7 ps (Cluster placement runs, run 3).

====================  ==============  =====  =================================================
net                   half perimeter  pins   note
====================  ==============  =====  =================================================
``clk``               970 um          4,559  unbuffered until the clock tree stage
``scan_tie_low_182``  905 um          65     ties unstitched ``SI`` pins, removed at stitching
``_00001_``           676 um          289    a tie-low net
``scan_out[26]``      201 um          2      the longest repeated segment
====================  ==============  =====  =================================================

Of the two- and three-pin nets, 738 are longer than 150 um, 91 longer than 180 um and 2 longer than 200 um.
Of those 738, 666 run mostly north and south, across a slice row between repeaters in the channels.

Bus chains on the placed and globally routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial built the top with the bus stage and the landing fences of one port each, on views written from the slice's clock tree stage (Cluster placement runs, Bus chains trial).
The bus stage built 2,423 chains with 8,192 repeaters, the longest 615 um.
The top's share of each slice port is the delay from the slice pin to the top's register (outputs), or the arrival at the slice pin (inputs), on the worst path of each group at SS with ideal clocks and placement parasitics.

==================  ======  ==============================  ===========================  ====================  =====================
group               budget  flat timing, cluster run 9      bus chains, placed           slack at the end of   slack at the end of
                                                                                         global routing,       global routing,
                                                                                         first trial           second trial
==================  ======  ==============================  ===========================  ====================  =====================
``eg_data``         490     774.8 (any egress output)       246.7                        +241.4                +332.6
``eg_valid``        490     774.8 (any egress output)       587.6                        +31.0                 +108.1
``txl_*``           440     710.9                           353.9                        +136.5                +123.4
``rx_*``            510     574.6                           464.1                        +22.1                 +19.4
==================  ======  ==============================  ===========================  ====================  =====================

Figures are in ps. The output groups were traced on the trial's placement before repeaters were put beside driving registers, a change that leaves the chains from slice outputs as they were.
``eg_valid`` still takes more than its budget, in the landing buffer's request logic after the chain (five gates, 372 ps), so its budget is re-derived, not its wire.
The slack columns are the worst path through each group at the end of global routing, on propagated clocks and global-route parasitics; the second trial takes the lower rows' egress chains through the channels (Cluster placement runs, Bus chains through the channels: second trial). Both rest on the tree views and are not those of a final netlist.

Latency
-------

Both latencies count from the last beat of a flit at ``pcs_*``, to its first beat at ``up_*`` when it is forwarded, or to its NAK at ``txl_*`` when it fails.
The latency run of the testbench prints ``FIGURE fwd_latency_cycles`` and ``FIGURE nak_latency_cycles``, the largest contention-free latencies of the run in cycles, and fails above the bounds.

=======  =====  ===============  ==============================  ======================
latency  bound  RTL (testbench)  routed slice netlist, RTL top   routed cluster netlist
=======  =====  ===============  ==============================  ======================
forward  12     10               10                              10
NAK      9      8                8                               8
=======  =====  ===============  ==============================  ======================

The RTL figures come from the latency run on the current RTL, over 352 forward and 32 NAK samples.
They match the pipeline of the specification, which puts the uplink register at cycle 10 and the NAK/ACK station at cycle 8.
The routed slice figures come from the sign-off command's gate-level runs of whole slice run 2, in which the final netlist of slice routing run 5 replaces every slice under the top's RTL, the same in all four starts (three random and all ones).
The top's stations and spine, which carry the long buses, are simulated as RTL in those runs, so the cluster's own routed netlist gives the full figure.
The routed cluster figures come from the sign-off command's gate-level runs (``--only gatesim``, not a whole run) on the final netlist of cluster routing run 3, with the slices as RTL, over the same 352 forward and 32 NAK samples and the same in all four starts.
Those runs first stopped at time 0 on the slices' own checks, which then waited only for the slice's reset; the checks now wait for four cycles of reset in simulation, as the top's do.
