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
