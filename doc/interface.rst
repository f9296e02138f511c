Current-LLR interface
=====================

The cluster ``llr_cluster`` has one clock, ``clk``, and one synchronous reset, ``rst_n``, active low.
Every other port is sampled or driven on the rising edge of ``clk``.
Bit ``p`` of a per-port vector belongs to port ``p``, and field ``p`` of a wider vector occupies bits ``W*p+W-1`` to ``W*p``.
The port slice ``llr_slice`` is a partition of the cluster, and its ports are listed further below for integration.

Cluster ports
-------------

PCS receive
~~~~~~~~~~~

=================  =====  =====  ==========================================================================
port               dir    width  meaning
=================  =====  =====  ==========================================================================
``pcs_valid``      in     8      a beat is present on port p
``pcs_first``      in     8      the beat is beat 0 of a flit
``pcs_data``       in     1024   beat of port p in bits 128p+127 to 128p, byte 16b+i of the flit in bits 8i+7 to 8i
=================  =====  =====  ==========================================================================

A PCS delivers whole flits of 16 beats, at most seven beats in any eight consecutive cycles, and never stops for the cluster.
Gaps may fall anywhere, also inside a flit.
``pcs_first`` is read only at a flit boundary, so a port finds its first boundary after reset from it and then counts beats.

Transmit link layer
~~~~~~~~~~~~~~~~~~~

====================  =====  =====  ==========================================================================
port                  dir    width  meaning
====================  =====  =====  ==========================================================================
``txl_ack_valid``     out    8      ACK for port p
``txl_ack_seq``       out    80     acknowledged sequence number, 10 bits a port; every flit up to it is released
``txl_nak_valid``     out    8      NAK for port p
``txl_nak_seq``       out    80     sequence number to replay, 10 bits a port
``txl_sync_req``      out    8      port p is unsynchronized and asks its transmitter for a sync flit
====================  =====  =====  ==========================================================================

Each is a single-cycle pulse with its number.
A port gives one ACK a flit, in sequence order.
A flit's ACK is on ``txl_ack_*`` two cycles after its last beat was on ``up_*`` of the last uplink of its set to take it, so no ACK releases a flit that a reset can still lose.
The ACK of a configuration request, or of a flit with an empty set, comes four cycles after its last beat was dropped from the landing buffer.
A request's last beat is dropped no sooner than the cycle after its response was granted, so its ACK is on ``txl_ack_*`` at least three cycles after the response was on ``up_*``, and a reset before then loses nothing that the transmitter has released.
While the response waits, the beats behind the request wait in the landing buffer.
An ACK and a NAK can be given in the same cycle, and their order is free at the transmitter, because a NAKed number is always newer than the ACKed one.
A sync request is never given in the same cycle as an ACK or a NAK.

Uplinks
~~~~~~~

=================  =====  =====  ==========================================================================
port               dir    width  meaning
=================  =====  =====  ==========================================================================
``up_valid``       out    8      a beat is present on uplink u
``up_first``       out    8      the beat is the first of its flit
``up_last``        out    8      the beat is the last of its flit
``up_port``        out    32     source of the beat, 4 bits an uplink: 0 to 7 for a port, 8 for the configuration unit
``up_data``        out    1024   beat of uplink u in bits 128u+127 to 128u
``up_credit``      in     8      one beat of credit returned on uplink u
``up_reset``       out    1      the cluster is in reset
=================  =====  =====  ==========================================================================

Beats of different sources are interleaved on an uplink, and the beats of one source on one uplink keep their order.
A flit from a port is 16 beats, and a configuration response is one beat with ``up_first`` and ``up_last`` both set.
An uplink sends a beat only when its credit counter is above zero.
The counter is 6 bits, so the central crossbar may grant at most 63 beats of credit on each uplink.
While ``up_reset`` is high the central crossbar drops every partial flit of this cluster and, from the cycle after it samples ``up_reset`` high, holds its credits.
A flit whose last beat was on ``up_*`` before ``up_reset`` rose is whole and is kept, since its transmitter may have released it.
The counters start at zero when reset ends, and the central crossbar then returns its full credit.

Scan
~~~~

=================  =====  =====  ==========================================================================
port               dir    width  meaning
=================  =====  =====  ==========================================================================
``scan_en``        in     1      shift enable, also the test enable of every clock gate
``scan_in``        in     40     chain inputs: 4p+c for slice p chain c, 32 to 39 for the top's chains
``scan_out``       out    40     chain outputs, numbered as ``scan_in``
=================  =====  =====  ==========================================================================

``scan_en`` is 0 in functional operation.

Clock and reset
~~~~~~~~~~~~~~~

=================  =====  =====  ==========================================================================
port               dir    width  meaning
=================  =====  =====  ==========================================================================
``clk``            in     1      core clock, 889 ps; 10 ns in scan shift
``rst_n``          in     1      synchronous reset, active low
=================  =====  =====  ==========================================================================

Reset timing
~~~~~~~~~~~~

``rst_n`` is registered at the pin and reaches every control register of both levels through three register stages, so the whole cluster enters and leaves reset on one edge.
``rst_n`` must be low for at least 2 cycles, which keeps ``up_reset`` high for at least 2.
Let edge 0 be the first rising edge at which ``rst_n`` is sampled low.
The cluster is in reset from edge 3, and ``up_reset`` is high from the cycle after edge 3.
Let edge 0 instead be the first rising edge at which ``rst_n`` is sampled high again.
The cluster leaves reset at edge 3, and a beat or a credit present on the pins in the cycle that ends with edge 3 is the first one taken.
Beats and credits presented earlier, while the logic behind them is in reset, are ignored.
``up_reset`` falls in the cycle after edge 3, so the uplink credit counters take credits one cycle before ``up_reset`` shows the end of reset.

A reset loses every flit in flight or stored, every configuration request not yet answered and the state of every counter.
None of the lost flits has been acknowledged, and an ACK still inside the cluster at the reset is dropped.
Route tables return to their reset contents, and every port is unsynchronized.

Slice ports
-----------

The slice ``llr_slice`` has the same ``clk`` and ``scan_en`` and a reset ``rst_n`` that comes from the top's reset pipeline.
The slice registers ``rst_n`` once more, which is the third stage.

=====================  =====  =====  ==========================================================================
port                   dir    width  meaning
=====================  =====  =====  ==========================================================================
``clk``                in     1      core clock
``rst_n``              in     1      reset from the second stage of the top's pipeline, active low
``rx_valid``           in     1      beat from the RX station
``rx_first``           in     1      beat 0 of a flit
``rx_data``            in     128    beat
``txl_ack_valid``      out    1      ACK to the NAK/ACK station
``txl_ack_seq``        out    10     ACK number
``txl_nak_valid``      out    1      NAK
``txl_nak_seq``        out    10     NAK number
``txl_sync_req``       out    1      sync request
``eg_valid``           out    1      egress beat to the port's landing buffer
``eg_first``           out    1      first beat of a flit
``eg_last``            out    1      last beat of a flit
``eg_cfg``             out    1      the flit is a configuration request
``eg_uplinks``         out    8      uplink set of the flit, on every beat
``eg_data``            out    128    corrected beat
``eg_credit``          in     1      one landing-buffer entry freed, which also times the ACKs
``cfg_req_valid``      in     1      configuration access to this slice
``cfg_req_write``      in     1      1 for a write, 0 for a read
``cfg_req_addr``       in     7      register address
``cfg_req_wdata``      in     32     write data
``cfg_rsp_valid``      out    1      access done, two cycles after its request
``cfg_rsp_rdata``      out    32     read data, 0 for a write or an unmapped address
``scan_en``            in     1      shift enable
``scan_in``            in     4      chain inputs
``scan_out``           out    4      chain outputs
=====================  =====  =====  ==========================================================================

All slice outputs are driven from registers, and all inputs but ``clk`` go to registers within the slice's first cycle.
The egress credit counter starts at 6, the depth of a landing buffer.

Slice registers
---------------

A configuration request is registered at the slice edge.
The access is made at the next edge, where a write takes effect and the read data are registered as the response, so ``cfg_rsp_valid`` follows ``cfg_req_valid`` by two cycles.
The configuration unit makes one access at a time, so a request never meets another on the bus.

=============  ====  ===================  =========  ==========================================================================
address        mode  name                 reset      contents
=============  ====  ===================  =========  ==========================================================================
0x00 to 0x3F   RW    ``ROUTE[i]``         see below  bits 7:0, uplink set of route index i
0x40           RO    ``STATUS``           0          bits 9:0 ``next_fwd``, bits 19:10 ``next_new``, bit 20 synchronized, bit 21 a hole is outstanding
0x41           RW    ``RETRY_TIMEOUT``    1024       bits 15:0, cycles between NAK retries and between sync requests, taken by the retry timer at each restart; a write whose bits 15:0 are below 64 stores 64
0x48           RO    ``FORWARDED``        0          flits forwarded and acknowledged
0x49           RO    ``CORRECTED``        0          codewords corrected in good flits, whatever is done with the flit
0x4A           RO    ``UNCORRECTABLE``    0          flits failed by the FEC decoder, synchronized or not
0x4B           RO    ``CRC_FAILED``       0          flits that the FEC decoder passed and the CRC failed, synchronized or not
0x4C           RO    ``NAKS``             0          NAKs sent, retries included
0x4D           RO    ``DUPLICATES``       0          good flits discarded as duplicates
0x4E           RO    ``OUT_OF_WINDOW``    0          good flits discarded beyond the window
0x4F           RO    ``UNSYNCED``         0          flits dropped while unsynchronized or in the quiet time after reset, good or failed, sync flits included, except the sync flit that synchronizes the port
=============  ====  ===================  =========  ==========================================================================

Counters are 32 bits and wrap.
``ROUTE[i]`` resets to the set that holds only uplink i mod 8.
``FORWARDED`` counts configuration requests too, each flit in the cycle in which its ACK is on ``txl_ack_valid``.
The quiet time after reset always lasts 1024 cycles, the reset value of ``RETRY_TIMEOUT``, and a write during it takes effect for the sync requests that follow.
Reads of unmapped addresses return 0, and writes to them or to read-only registers are ignored.

Where requests meet
-------------------

Cycles are counted as in the specification's data-flow table (Current-LLR specification, Port slice, Data flow).
For a configuration request, cycle L is the cycle in which its last beat is on ``pcs_*``, cycle A is its access, in which the slice's request register holds it, and cycle R is the cycle in which its response is on ``up_*``.

Access cycle
~~~~~~~~~~~~

The configuration unit takes a request from its port's landing head no earlier than cycle L + 8.
It takes it no earlier than two cycles after the port's previous response was granted, which is cycle R of that response, because the previous request's last beat leaves the landing buffer only in the cycle after that grant, and no earlier than 16 cycles after it took the previous request, since that flit's 16 beats leave the landing buffer one a cycle.
The access follows the take by 5 cycles, or by more while the unit serves another port.
The response follows the access by 5 cycles when the unit's last response (port 0 after reset) was for the same port and by 6 when it was for another, and by more while another port's response is offered or the uplink grants another requester or has no credit.
So A is at least L + 13, at least 5 cycles after the port's previous response and at least 16 cycles after the earliest access that these bounds give the port's previous request, and it is at most R - 5.
With no other request in the unit and nothing ahead of the request in its landing buffer, A is the latest of these lower bounds.

STATUS and FORWARDED
~~~~~~~~~~~~~~~~~~~~

A read returns the register as it stands in cycle A.

====================  ==========================================================================
field                 value in cycle A
====================  ==========================================================================
``FORWARDED``         the number of ACKs on the port's ``txl_ack_valid`` since reset, up to and including cycle A
``next_fwd``          one more than the number of the last ACK given up to and including cycle A + 1 (else the number of the sync flit), or two more if the forwarding engine advanced past the next flit in cycle A - 1 or earlier
``next_new``          as decided for the flits whose last beat was on ``pcs_*`` in cycle A - 6 or earlier
synchronized          as decided for the flits whose last beat was on ``pcs_*`` in cycle A - 6 or earlier
hole outstanding      as decided for the flits whose last beat was on ``pcs_*`` in cycle A - 8 or earlier
====================  ==========================================================================

A flit is counted in ``FORWARDED`` in the cycle of its ACK.
The forwarding engine advances past a flit in the cycle in which the flit's last beat enters the egress queue, at least 4 cycles before that beat is on ``up_*`` and at least 6 cycles before the flit's ACK is on ``txl_ack_*``.
So ``next_fwd`` reads two more than the last ACK up to cycle A + 1 whenever the next ACK is on ``txl_ack_*`` in cycles A + 2 to A + 5, and may read either value when that ACK comes later.
The order of a read against the forwarding of other flits, its own request included, is therefore free within the window of A.
A read returns one of the values that the register holds in the cycles from the earliest A that the bounds above allow to cycle R - 5, and ``FORWARDED`` in particular returns a count from the ACKs given up to the first of these cycles to those given up to the last.
The testbench holds every read of ``STATUS`` and ``FORWARDED`` in every run to exactly this set of values.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - case
     - outcome
     - run that shows it
   * - A read of ``STATUS`` or ``FORWARDED`` while flits, its own request among them, are forwarded
     - The read returns the register as it stands in cycle A, and the order is free within the window of A, as above.
     - ``config,starve``, with reads of the port itself and of the next port between data flits with failures. Every read of every run is held to the window.
   * - A route-table write and a lookup of the same entry
     - The write is made at the edge that ends cycle A. A flit decided at that edge is routed by the old entry and a flit decided later by the new. With the unit otherwise idle, a data flit whose last beat follows the request's by 8 cycles or fewer gets the old entry, and one that follows by 9 or more the new.
     - ``config,starve``, where each write's A is found exactly from its response and lookups at A and at A + 1 are seen on the uplinks for five entries.
   * - A register write and its own counter's step at one edge
     - The counters are read-only, so the write is ignored and the counter takes its step.
     - ``config,starve``, with writes of 0 and of all ones to ``FORWARDED`` swept over 17 offsets against one flit of the target, one of them at the edge of the count, each followed by a read.
   * - Two configuration flits in one cycle on two ports
     - Both are taken into their ports' request registers, and the configuration unit serves them in round-robin order, which is free.
     - ``config,starve``, with eight requests in one cycle.
   * - Two configuration flits of one port
     - They are served in their order of arrival. The second waits at the landing head until the first's response is granted and the first's 16 beats have left, so its A is at least 5 cycles after the first's R and 16 cycles after the first's take.
     - ``config,starve``, with three reads behind a starved uplink answered 10 and 16 cycles apart, and with writes of ``RETRY_TIMEOUT`` read back by the next flit of the same port.
   * - A configuration request and a reset before its response has left
     - The reset loses the request. Its ACK has not been given, so the transmitter resends it after the sync handshake and it is answered then. A response that left before the reset may be repeated.
     - ``reset,ack_reset,request_reset``, with a read whose response uplink has no credit reset 49 cycles after the request's last beat and answered after the sync handshake.
   * - A configuration response and port beats on one uplink
     - The allocator treats the configuration unit as a ninth requester in its round robin. From the response's request, 3 or more cycles after A, to its grant, the uplink serves each port above the last one granted at most once.
     - ``config,starve``, with reads of port 7 answered on uplink 7 while ports 0 to 6 fill it. A response waited behind up to 6 beats.
   * - An ACK and a NAK in one cycle
     - Both are given, and the order is free.
     - ``contention``, which fails if no such cycle occurs.
   * - The NAK of a failed flit, the NAK of a hole and a retry in one cycle
     - One NAK is given a cycle. The failed flit goes first, always 8 cycles after its last beat, then holes oldest first, then a retry.
     - ``replay,walk``, where 8 failed flits are NAKed on time while a hole walk runs. Every run holds failed flits to 8 cycles and holes to their order.
   * - A read and a write on one wait-buffer macro in one cycle
     - The read wins only while the engine streams, having requested a read in every cycle since it finished its previous flit, and in a macro that it did not read in the previous cycle only while the RX ring holds at most 20 beats. While a replay is awaited, with a lead of D flits from the engine's flit, its own included, to the oldest hole, the read keeps the macro that it read in the previous cycle only if D is at least 6, or 13 in an overtake begun while no replay was awaited and in the engine's flit after it, and takes another only if 2D plus the beats of the writer's flit not yet written is at least 28. Otherwise the write wins.
     - ``overtake``, ``respill``, ``resume``, ``boundary`` and ``drain``, through every byte in order and the ring's limit of 48 beats, and stored flits leaving one beat a cycle behind a replay, also when the writer begins a flit in the engine's next macro at its flit boundary. ``awaited`` and ``overtaken``, with replays awaited during a drain leaving within 12 cycles. ``hole_drain``, with the flits ahead of an awaited replay leaving one beat a cycle. ``hole_drain_sweep`` and ``late_hole``, which the design fails (specification, Wait buffer).
   * - Two uplinks taking one port's head beat in one cycle
     - Both take it, and the beat leaves when every uplink of its set has taken it.
     - ``multicast``, through every byte on every uplink of each set.
   * - An uplink credit in the cycle its counter is read
     - The credit counts from the next cycle. A credit on ``up_credit`` in cycle k to an empty counter puts a waiting beat on ``up_*`` in cycle k + 3.
     - ``reset``, with one credit to each empty counter.
   * - Credits and ``up_reset``
     - Credits are ignored while the cluster is in reset, including the credit in the cycle before the one that ends with edge 3. The credit in the cycle that ends with edge 3, while ``up_reset`` is still high, is the first one counted. The counters start at zero and the slices' egress counters at 6.
     - ``reset``, with a credit in each of those two cycles, after which every credit is used and none is overrun.

No case showed the RTL apart from this manual.
Two orders are shown only through their results.
No run times a retry against another NAK in the same cycle, and the wait-buffer arbitration is judged by the order and occupancy that it leaves, not cycle by cycle.

Counters near their top bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs read every counter at small values only, and bit 27 of ``NAKS`` first rises after 2^27 NAKs.
``make bench-naks`` runs the configuration run with every port's ``NAKS`` preloaded to 0x07FFFFFD through the hierarchy before a burst of NAKs and reads it back across bit 27 (0x08000003 on every port).
The preload stays out of the sign-off runs, because the sign-off command refuses a bench that reaches inside the design.
