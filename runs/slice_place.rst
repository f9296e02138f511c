Slice placement runs
====================

The slice was taken through floorplan, scan replacement, power grid, global placement, repair and detailed placement with ``make place-slice``, at the SS corner with ideal clocks and placement parasitics, four threads.
The SRAM has a typical view only, so every slack here is an estimate.

Run 1: first outline, no setup repair
-------------------------------------

The first run used the outline of the first estimate, 211.68 by 105.84 um, and the placement stage repaired only slew and capacitance.
Utilization came to 59.3%, over the 53% target, and the worst slack was -399.9 ps, with -110 ns of total negative slack.
A trial of ``repair_timing -setup`` on that database left a single endpoint failing, the CRC checker's verdict register::

    final |  0 | 2914 | 19 | 13 | 25 | +0.1% | -219.099 | -9940.6 | -219.1 | 6 | u_crc.crc_ok$_DFFE_PP_/D

Its path ran from the decoder's degree registers through the table of x^(24k) mod P, the shifted copies, the XOR of the three codewords and the 64-bit compare, about 25 gate levels in one cycle.
The table lookup was moved into cycle 4, fed from the decoder's cycle-3 logarithm registers, and its 64-bit result per codeword registered there, so cycle 5 keeps only the multiply, the reduction and the compare.

Run 2: larger outline, setup repair with scan_en free
-----------------------------------------------------

The outline was set to 224.64 by 112.32 um (2:1, snapped to 2.16 um) and ``repair_timing -setup`` was added before legalisation.
The worst slack was -406.8 ps.
The flow leaves ``scan_en`` free during placement so that its tree is buffered, and the repair then spent itself on the paths from ``scan_en`` to the scan flops' enables, which the 889 ps mode never times::

    [INFO RSZ-0094] Found 10793 endpoints with setup violations.
    final | 27 | 728 | 139 | 120 | 0 | +0.3% | -1482.648 | -26873.8 | -6994062.0 | 10726 | u_rx_ring.g_entry\[11\].entry\[32\]$_DFF_P_/SE

``scan_en`` is now held at 0 for the setup repair, as the ``func`` mode holds it, after ``repair_design`` has buffered its tree.

Run 3: setup repair in the functional mode
------------------------------------------

==========================  ============  ============  ============
figure                      run 1         run 2         run 3
==========================  ============  ============  ============
outline (um)                211.68 x      224.64 x      224.64 x
                            105.84        112.32        112.32
utilization                 59.3%         52.8%         52.8%
worst setup slack (ps)      -399.9        -406.8        -39.0
total negative slack (ns)   -110.2        -99.9         -1.9
worst hold slack, FF (ps)   -10.0         -9.9          -9.9
placed cells                45,694        46,002        46,002
==========================  ============  ============  ============

Run 3 meets the target of a placed worst slack within 44 ps (5% of the period).
The violating endpoints by unit were:

=================  =========  ===========  ==========
unit               endpoints  worst (ps)   total (ps)
=================  =========  ===========  ==========
replay control     67         -39.0        -1,521
egress queue       2          -31.2        -39
CRC checker        3          -14.6        -18
forward engine     21         -13.3        -133
RX ring            22         -12.7        -145
FEC decoder        1          -4.0         -4
=================  =========  ===========  ==========

The worst path runs from ``next_fwd`` through the window comparison and the claimed-bitmap update to ``claimed``, about 30 gate levels, all of them already SLVT after repair.
It is the next RTL change to make, by registering the window offset of each slot a cycle ahead.
Of the placed standard cells (taps and macros aside) 36.2% are LVT, 57.4% RVT and 6.3% SLVT.

Runs 4 and 5: a restructured replay control, and its revert
-----------------------------------------------------------

The replay control was then restructured to take the claimed bitmap and the egress queue's ``space_avail`` off their long paths: the bitmap was stored by offset from the previous ``next_fwd``, the rotation of the bitmap removed and ``next_fwd + 1`` registered a cycle ahead.
The change was equal to the old design at every slice output in lockstep simulation, and unplaced timing improved the ``claimed`` endpoints from +3 to +174 ps after repair.
Run 4, the trial of the continuous-integration script on a clean checkout, placed it and came out worse::

    worst slack max -73.0
    tns max -6704.4

Its worst paths ran from ``u_replay.next_fwd`` through the forward engine's lookup of the complete bit of slot ``next_fwd`` to ``u_engine.current``, which the change had not touched, so the gain on ``claimed`` was lost to the engine's share of the same path.
The replay control and the egress queue were returned to their run 3 versions, and run 5 reproduced run 3 exactly (-39.0 ps, -1,860.1 ps), as the flow repeats at a fixed thread count.
The next change to this path must register the engine's complete bit of slot ``next_fwd`` a cycle ahead together with the bitmap change.

==========================  ============  ============  ============
figure                      run 3         run 4         run 5
==========================  ============  ============  ============
worst setup slack (ps)      -39.0         -73.0         -39.0
total negative slack (ns)   -1.9          -6.7          -1.9
utilization                 52.8%         52.4%         52.7%
==========================  ============  ============  ============

Design review R10 and R11
-------------------------

The decoder's position stage (registers ``fix_beat`` and ``fix_lane``) has no violating endpoint, and the decoder's worst endpoint is its cycle-3 logarithm register at -4.0 ps.

The hold estimate at the macro inputs used ideal clocks at the FF corner with the 8 ps hold uncertainty:

=============================  ==================  ===================
macro clock                    with the registers  60 ps early
=============================  ==================  ===================
macro input pins               552                 552
pins with hold slack below 0   11                  0
worst hold slack (ps)          -9.1                0.0
hold buffers inserted          171                 153
=============================  ==================  ===================

Most of the hold buffers in both columns are on register-to-register paths elsewhere in the slice, not at the macros.
With ideal clocks there is no skew, so this does not yet test the plan's figure of 2,800 buffers, which assumes the clock tree's skew.
The clock tree is not built yet.

Not checked
-----------

Routing, the clock tree, hold with a built tree and the shift mode were not run.
