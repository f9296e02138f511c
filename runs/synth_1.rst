Trial synthesis and the egress depth
====================================

The first full-size synthesis of both levels ran with the project's Yosys script (``make synth``) at the SS corner, 889 ps, with LVT, RVT and SLVT cells.
Counts are logic cells before scan, from ``build/<level>/synth/cells_by_unit.txt``; macros and clock-gate wrappers are counted apart.

Slice
-----

The first count, with ``EGRESS_DEPTH`` at 8, was 38,964 cells.
The counts below are from the synthesis of the RTL with the CRC adjustment split over cycles 4 and 5 and ``EGRESS_DEPTH`` at 6.

=====================  ============  =========
unit                   cells         estimate
=====================  ============  =========
RX ring                10,726        8,500
CRC checker            9,968         12,000
FEC decoder            4,538         4,000
forward engine         3,113
replay control         2,780
egress queue           2,699
route table            2,410
registers, counters    1,634
wait buffer control    1,411
slice glue             298
total                  39,577        30,400 (requirements: 24,000)
=====================  ============  =========

The threshold-voltage split of the synthesized slice is 27.3% LVT, 64.8% RVT and 7.9% SLVT.

``EGRESS_DEPTH`` moves the count by about 194 cells an entry (the egress queue was 3,087 cells at 8 and 2,699 at 6).
Every value from 6 to 12 holds the rate, so it was set to 6, the value nearest the estimate.

The plan's estimate of 30,400 is corrected to about 40,000 logic cells before scan, for these reasons:

- The kit's flip-flops have only an inverted output, so a register that drives a module port or a wide mux needs an inverter a bit.
- The units that the plan grouped as "replay control and wait buffer control" and "route table, egress queue, configuration, registers" hold about 3,600 flip-flops of state: the route table (512), the egress entries (6 of 139 bits), the uplink set and configuration flag of each of the 64 slots (576), the claimed and complete bitmaps, and eight 32-bit counters.
- The ring's 48-way read of 128 bits is about 4,500 cells beside its 6,144 data flip-flops.

The locked planned size of the slice (48,000 cells) still covers the count.

Cluster
-------

=================================  ============  =========
unit                               cells         estimate
=================================  ============  =========
landing buffers (8)                11,632        9,000
crossbar and uplink registers      6,376         5,600
configuration unit                 2,583
RX stations (8)                    2,104
configuration stations (8)         1,216
allocators (8)                     1,136
NAK/ACK stations (8)               408
reset pipeline                     4
total (slices as black boxes)      25,474        17,700 (requirements: 18,000)
=================================  ============  =========

The top is larger than planned because every station and uplink register drives its output through an inverter (the flip-flops' output is inverted), and the configuration unit holds a request and response register for each port.
The locked planned size of the cluster (36,000 cells) covers the count.

Not checked here
----------------

The counts are before scan replacement, timing repair and the clock tree, which add cells.
