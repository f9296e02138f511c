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

No whole run of the cluster was made: its global routing had not finished when the session ended.
