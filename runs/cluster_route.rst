Cluster clock tree and routing runs
===================================

Placement run 4
---------------

The views that the cluster had been placed against were written from the slice's placement with an ideal clock.
Their arcs carry no clock latency, while the clock pin states a tree path of 335 ps, so with an ideal top clock the slice outputs arrived 335 ps early and every slice-output path of placement run 3 was optimistic.
Placement run 4 rebuilt the cluster from its floorplan on views written from the slice's tree database (the second slice tree run) with propagated clocks, whose clock pin states 139.8 to 311.5 ps at SS.
It placed at -46.6 ps with ideal clocks (run 3: -16.5 ps), and the stitching put the top's 11,902 flops on eight chains of 1,487 or 1,488 (``make stitch-cluster``), with 90 repeaters on the long scan wires.
The shift simulation passed all 40 chains of the top (the slices replaced by one-stage stand-ins) and failed chain 35 alone when one of its flops was skipped (``make scan-sim-cluster``).

Tree run 1
----------

The top's tree starts at the ``clk`` pin in the middle of the west edge, runs in a trunk of four buffers along the middle channel to the spine, and taps the eight slice clock pins through three further stages, so that they lead the top's registers by the slice's insertion delay.
That delay is the slice's mean register arrival without the SDC's driving cell on ``clk``, which the views leave out: 269.6 ps at SS and 174.4 ps at FF, not the 316.4 and 190.9 ps of the slice's own tree report, which includes the driving cell (46.8 and 16.5 ps).
The tree builder then builds the register tree and the gated branches from the spine, and 1,854 delay buffers on early leaf nets bring them up to the 85th percentile of the leaf arrivals.

========================================  ==============  ==============
figure, after repair and legalisation     SS              FF
========================================  ==============  ==============
registers, min / mean / max (ps)          602.5 / 636.6   399.0 / 421.4
                                          / 711.9         / 504.6
register spread (ps)                      109.4           105.6
slice pins, mean (spread) (ps)            358.5 (5.3)     239.8 (4.8)
slice lead against insertion (ps)         278.0 / 269.6   181.6 / 174.4
========================================  ==============  ==============

The first trial of the tree had a spread of 267 ps at SS, because the builder's subtree of the north band's clock gates hung on the spine net behind an unbuffered 250 um wire; building the trunk first took it to 166 ps and the leaf balancing to 109 ps.
Balancing to the latest leaf net reached 74 ps but needed 8,511 buffers.
Setup repair left -195.9 ps (TNS -10.1 ns) after legalisation, at the landing buffers' entry clock-gate enables, which the tree clocks well ahead of their registers.
Hold repair at FF met 3,146 failing endpoints (worst -168 ps) and stopped at the tool's buffer limit (RSZ-0060) after 12,030 buffers, with -92.7 ps (TNS -6.3 ns) left, mostly at registers fed from ``pcs_*`` ports and at the uplink allocators' credit registers; the shift mode needed 11 buffers.
The stage took 32 minutes on four threads.
