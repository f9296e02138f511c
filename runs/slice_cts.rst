Slice clock tree runs
=====================

``make cts-slice`` builds the slice's clock tree on ``4_place.odb`` and writes ``5_cts.odb``, in about 12 minutes on four threads.
The SRAM clock pins are taken off the clock net first, so that the tree builder sees only the registers and clock gates.
The tree is built from the ``clk`` pin with ``BUFx12_ASAP7_75t_L`` and ``BUFx16f_ASAP7_75t_L``, with clock wires estimated on M5 and without non-default rules.
Each SRAM is then driven by a ``BUFx12_ASAP7_75t_L`` of its own, fed from the tree net that brings its clock pin about 60 ps ahead of the mean register arrival at FF.
The net is chosen from the measured arrival, in up to four rounds.
The SDC is then read again with the tree flagged as built, so the port delays refer to the register nearest the mean arrival.
Setup is repaired in the functional mode at SS, hold with a 5 ps margin, and the cells are legalised.
The SRAM has a typical view only, so every slack here is an estimate.

Tree
----

The builder split the clock into the register tree and a tree of the 188 clock gates::

    [INFO CTS-0011]  Clock net "clk" for macros has 188 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1615 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 16 delay buffers

The builder's report gives 1,729 buffers inserted, all ``BUFx16f_ASAP7_75t_L``, and dummy loads of every Vt, most of them RVT and SLVT inverters, so the LVT rule holds for the buffers only.
Arrivals at the clock pins after repair and legalisation, from the midpoint of early and late latency:

================  ======  ======  ======  ======  ======
pins              corner  min     mean    max     spread
================  ======  ======  ======  ======  ======
10,289 registers  SS      284.0   326.4   359.9   75.9
4 SRAMs           SS      202.7   220.3   230.0
10,289 registers  FF      170.1   198.4   227.6   57.5
4 SRAMs           FF      126.2   138.0   153.2
================  ======  ======  ======  ======  ======

All times are in ps.
The SRAMs lead the mean register arrival by 45.2 to 72.2 ps at FF and by 96.4 to 123.7 ps at SS.
Three SRAMs came within 8 ps of the 60 ps target at FF.
``u_bank2`` stayed at 45 ps, because every tree net that arrives early enough is driven from about 200 um away, and its choice did not improve after the second round::

    u_wait_buffer.u_bank2.u_sram round 2: tap delaynet_12_clk, driver at 37.6 ps, 236.8 um away, clk pin at 154.8 ps (FF)

The worst clock pin slew was 33.8 ps, the largest over the SS and FF corners.
The TT corner is not loaded in the flow, so the slew against the 60 ps limit at TT was not measured.

Timing
------

==================================  ==============  ==============
figure                              before repair   after
==================================  ==============  ==============
worst setup slack, SS (ps)          -169.4          -97.7
total negative slack, SS (ns)       -27.0           -17.0
setup endpoints failing             595             315
worst hold slack, FF (ps)           -90.1           4.1
hold buffers inserted                               918
hold buffers at SRAM inputs                         0
==================================  ==============  ==============

The setup figures before repair are from the first pass of the setup repair, and the hold figures from the first pass of the hold repair, which followed it.
The hold repair's own summary::

    [INFO RSZ-0046] Found 161 endpoints with hold violations.
        final |       0 |     918 |            0 |    +0.5% |   5.122 |   0.000 | in_data[31]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 918 hold buffers.

No hold buffer lies in the fan-in of an SRAM input, which is what design review R11 asks of the SRAM lead.
Where the 918 buffers sit was not broken down.
The worst hold endpoint before repair was ``in_data[65]``, behind the ``rx_data`` port.

Every failing setup endpoint after repair is a clock gate enable, the worst being ``u_engine.g_slot[33].u_gate.u_icg/ENA`` from ``u_replay.next_fwd[1]``.
The gates sit at the top of their own subtrees, so they are clocked well before the registers that drive their enables (``u_wait_buffer.u_write_gate.u_icg`` at 173.4 ps at SS, the latest register at 381.0 ps).
This shows in the setup skew of 234.6 ps that ``report_clock_skew`` gives at SS, against a register spread of 76 ps.
The hold skew at FF is -88.2 ps, from an SRAM clock pin to a read data register.
The enables need either a later clock at the gates or a register stage less in front of them, and were not repaired here.

First run
---------

A first run chose each SRAM's net once, from the driver's arrival and a fixed 15 ps for its ``BUFx4_ASAP7_75t_L``, and left ``scan_en`` free during hold repair.
The SRAMs then led by only 15.9 to 45.9 ps at FF, because the wire from a distant driver added far more than the estimate.
Hold repair left -81.7 ps at the scan enable of ``u_regs.cfg_rsp_rdata[17]``, a path that belongs to the shift mode.
The stage now measures each SRAM's arrival and chooses again, drives the SRAMs with ``BUFx12_ASAP7_75t_L``, and keeps ``scan_en`` at 0 for both repairs.
Its report section also stopped with ``STA-0341`` (incomplete command at end of file), most likely because the script was edited while the tool was still reading it, since the same script is complete.

Not checked
-----------

The shift mode, hold at the scan enables, routing and extracted timing were not run.
The setup failures at the clock gate enables and the maximum slew at the ``SI`` pins tied low before stitching (558 ps against 320 ps, from ``report_check_types``) remain open.

Run 2: stitched chains and split clock gates
--------------------------------------------

Run 2 feeds the tree stage with the stitched database (``4_stitched.odb``), on the first floorplan with the macros turned on their side.
With the chains in place, the first attempt without any change to the tree needed 8,430 hold buffers, nearly all of them on scan inputs, because neighbouring flops of a chain often hang on different branches of the tree.
Its database was lost when the script was edited while the stage ran, so only its log remains.

Run 2 therefore splits every clock gate with more than 24 sinks into copies, one for each group of up to 24 neighbouring sinks, found by halving the group along its longer side.
The 63 wide gates (72 to 140 sinks) gave 408 copies.
Each copy then sits near its registers, low in the tree, so that its enable no longer loses the 150 ps by which the builder had put the gates ahead of the registers, and the gated and free branches are balanced more closely.

=========================================  ==========  ==========
figure                                     run 1       run 2
=========================================  ==========  ==========
register spread, SS, before repair (ps)    78.6        50.6
register spread, SS, after repair (ps)     75.9        65.6
register spread, FF, after repair (ps)     57.5        48.3
worst setup slack, SS (ps)                 -97.7       -96.0
total negative slack, SS (ns)              -17.0       -21.2
worst hold slack, FF (ps)                  +4.1        -4.9
hold buffers                               918         4,683
hold buffers at SRAM inputs                0           0
worst clock pin slew (ps)                  33.8        30.6
=========================================  ==========  ==========

Run 1 had no scan paths, since its scan inputs were still tied low, so its hold figures are not comparable.
The remaining setup failures all start at the replay control's ``next_fwd`` and end in the forward engine (a slot gate's enable, ``current`` or the egress ``space_avail``), as at placement.
The worst hold slack after legalisation is on scan inputs of the ring (-4.9 ps), which the global-route stage repairs again.
The SRAMs lead the register mean by 49.8 to 74.3 ps at FF.
The layout of run 2 was not routed: the router could not reach the turned macros' first read-data pin (design review, L1), and the slice was rebuilt with upright macros (Slice routing runs).

Run 3: a clock branch for the macros
------------------------------------

In slice routing run 6 the macros were tapped off the register tree at the net whose arrival came nearest the target, and three of the four macro buffers hung on 120 to 180 um of bare wire from their tap.
After routing the macros led the register mean by -1.3, 0.9, 9.3 and 58.6 ps at FF, against 60 +/- 15 ps, and the ring's clock-gate copies, which shared the test enable net of the gate they were copied from, left 87 test enables at up to 413.8 ps of slew on ``scan_en``.

Run 3 (``flow/llr_slice/cts.tcl``, on the database of the fixed wait buffer) gives the macros a branch of their own from the clock pin: two ``BUFx12`` trunk buffers over the 199 um to the middle of the macro row, a row driver there, and a buffer beside each macro's clock pin.
A first trial with a trunk buffer every 50 um put the macros at 156.3 ps at FF, about as late as the registers, since a ``BUFx12`` stage with 40 um of wire takes about 23 ps at FF.
With two trunk buffers the macros came at 142.1 ps against a register mean of 161.7 ps, and one trunk buffer was slower (151.8 ps), so the register tree's root is now held back by ``BUFx16f`` stages beside the pin until the registers come the lead after the macros::

    macro branch: 2 trunk buffers, macros at 142.1 ps, registers at 161.7 ps (FF)
    register delay 1: macros at 130.7 ps, registers at 166.0 ps (FF)
    register delay 2: macros at 131.1 ps, registers at 178.1 ps (FF)
    register delay 3: macros at 131.5 ps, registers at 190.0 ps (FF)

Every clock gate and gate copy now takes its test enable from the ``scan_en`` leaf net of one of its own sinks, which placement's tree already brings beside it, and slew and load are repaired once the copies stand (48 nets, 239 buffers).

=========================================  ==============  ==============
tree stage, placement parasitics           routing run 6   run 3
=========================================  ==============  ==============
register mean, SS / FF (ps)                288.1 / 173.2   310.9 / 191.7
register spread, SS / FF (ps)              55.2 / 39.2     43.9 / 26.0
macro lead, FF (ps)                        41.4 to 72.0    59.9 to 63.2
macro lead, SS (ps)                        93.4 to 123.4   103.0 to 106.4
hold buffers                               4,878           4,707
worst clock pin slew (ps)                  34.8            31.3
worst setup slack, SS (ps)                 not recorded    -19.9
worst hold slack, FF (ps)                  not recorded    -7.3
=========================================  ==============  ==============

The routing run 6 column is this session's rebuild of that tree stage on the same inputs, before it was replaced.
The macros lead by 40 ps more at SS than at FF, because the branch carries more wire than the register tree, so the macro inputs lose about 105 ps of setup at SS.
The register tree is 18.5 ps later at FF and 22.8 ps at SS than in routing run 6, which the top's tree takes up through the slice insertion that the view sessions now measure.

Trial: delay cells for hold and smaller leaf buffers
----------------------------------------------------

The final slice of routing run 11 is 57.71% utilized against 53 +/- 3 points, and its hold cells (6,407 of 6,410 are ``BUFx2``) and clock buffers (2,086 ``BUFx16f``, 669 um2) are the largest shares that the flow adds.
One trial rebuilt the tree stage of run 3 on the same stitched database, in a build folder of its own, with two changes: hold repair alone could use the kit's hold cells ``HB1xp67`` to ``HB4xp67`` (the dont-use list bars them by their ``xp`` names), and the tree's leaf buffer was ``BUFx8`` (``-sink_clustering_buffer``).

=========================================  ==============  ==============
tree stage, placement parasitics           run 3           trial
=========================================  ==============  ==============
hold cells                                 4,707 BUFx2     3,027 HB4xp67
hold cell area (um2)                       343.1           308.9
worst hold slack, FF (ps)                  -7.3            -35.3
worst setup slack, SS (ps)                 -19.9           -32.6
clock buffers                              2,096           2,222
clock buffer area (um2)                    671.7           660.5
register spread, SS / FF (ps)              43.9 / 26.0     44.4 / 25.6
=========================================  ==============  ==============

The repair took only ``HB4xp67``, the cell with the most delay, and stopped with misses left (``RSZ-0064``), for 10% less hold area.
The leaf setting changed 354 leaves to ``BUFx8`` and left 1,861 ``BUFx16f``, most of them in the small trees under clock-gate outputs, which the tree builder roots with the root buffer; the clock area fell by 11 um2.
Neither change was taken, and neither went past the tree stage.
