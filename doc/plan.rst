Current-LLR specification
=========================

Current-LLR is the receive link-layer cluster of the switch.
It terminates eight ports, corrects and checks every flit, keeps link-level replay order, and switches good flits onto eight uplinks toward the central crossbar.
It is built in ASAP7 as two levels: the port slice ``llr_slice``, hardened once and placed eight times, and the top level ``llr_cluster``, which contains the spine and the bus stations.
There is one clock, ``clk``, at 889 ps (1.125 GHz), and two modes, ``func`` and ``shift`` (scan shift at 10 ns).
Ports and registers are listed in the interface manual, Current-LLR interface.

Flit format
-----------

A flit is 256 bytes, carried as 16 beats of 128 bits.
Beat b holds bytes 16b to 16b+15, and byte 16b+i lies in bits 8i+7 to 8i of the beat.

==============  ==========================================================================
bytes           contents
==============  ==========================================================================
0               flit type
1               sequence number, bits 7:0
2               bits 1:0 sequence number bits 9:8, bits 7:2 zero
3               bits 5:0 route index, bits 7:6 zero
4 to 241        payload
242 to 249      CRC-64 over bytes 0 to 241, byte 242 holding bits 63:56
250 to 255      check symbols of the three Reed-Solomon codewords
==============  ==========================================================================

=========  ====================================================================================
type       meaning
=========  ====================================================================================
0xF0       configuration request, taken by the spine's configuration unit
0xF8       sync flit, the transmitter's answer to a sync request; consumed by the slice
other      data flit, forwarded to the uplinks that its route index selects
=========  ====================================================================================

CRC-64
~~~~~~

The CRC uses the polynomial 0x42F0E1EBA9EA3693 (the ECMA-182 polynomial), most significant bit first, with an initial value of all ones and no final inversion.
Bytes 0 to 241 are taken in order, each from bit 7 to bit 0.
The value of the nine ASCII bytes ``123456789`` is 0x9D13A61C0E5B0FF5.
A flit passes the CRC when the value computed over its corrected bytes 0 to 241 equals its corrected bytes 242 to 249.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Byte i belongs to codeword c = i mod 3, so codeword 0 has 86 symbols and codewords 1 and 2 have 85.
The symbols are elements of GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the primitive element alpha = 0x02.
In a codeword of n symbols, the symbol in byte c + 3j is the coefficient of x^k with k = n - 1 - j, so the two check symbols are the coefficients of x^1 and x^0:

=========  ======  ============================  ====================
codeword   n       check bytes (k = 1, k = 0)    last data byte
=========  ======  ============================  ====================
0          86      252, 255                      249
1          85      250, 253                      247
2          85      251, 254                      248
=========  ======  ============================  ====================

The generator polynomial is g(x) = (x + 1)(x + alpha) = x^2 + 0x03 x + 0x02.
The check symbols are the remainder of m(x) x^2 divided by g(x), where m(x) holds the data symbols, so every codeword is a multiple of g(x).
The CRC is computed before the check symbols.

The decoder forms two syndromes for each codeword, S0 = r(1) and S1 = r(alpha).

=======================  ==========================================================================
syndromes                outcome
=======================  ==========================================================================
S0 = 0 and S1 = 0        no error
S0 /= 0 and S1 /= 0      k = (log S1 - log S0) mod 255; if k < n, the byte c + 3(n - 1 - k) is corrected by adding S0, else the codeword is uncorrectable
otherwise                uncorrectable
=======================  ==========================================================================

A flit is good when no codeword is uncorrectable and it passes the CRC after correction.
A double error in a codeword can be miscorrected, and the CRC then fails the flit.

Port slice
----------

Data flow
~~~~~~~~~

Each beat from the RX station is registered at the slice edge and written into the RX ring, a 48-beat buffer of raw data in flip-flops.
While the beats pass, the FEC decoder accumulates the syndromes and the CRC checker the raw CRC.
The verdict on a flit is known four cycles after its last beat enters the slice.
A good flit then leaves the ring head, corrected, either straight to the egress queue (cut-through) or into the wait buffer slot of its sequence number.
The forwarding engine moves one flit at a time to the egress queue, either from the ring head or from the wait buffer, in sequence order.
A failed, duplicate or discarded flit is dropped from the ring head in one cycle.

=====================================================================  =====
step (cycle 0: the last beat is on ``pcs_*``)                           cycle
=====================================================================  =====
RX station                                                             1
slice input register, beat written into the ring                       2
syndromes and raw CRC complete                                         3
error positions and magnitudes                                         4
CRC adjustment, corrected header                                       5
verdict, route lookup, forward, store or NAK decision                  6
first corrected beat in the slice output register, or NAK register     7
landing buffer, or NAK/ACK station (``txl_*`` pins)                    8
crossbar output register at the middle of the north band               9
uplink register (``up_*`` pins)                                        10
=====================================================================  =====

The bounds are 12 cycles to the first beat at the north pins and 9 to the NAK at the south pins, so the pipeline has two cycles of slack on the forward path and one on the NAK path.
The crossbar output register was added after the first cluster placement, where the departure loop of the landing buffers and the data selects of the crossbar, spread across the 467 um north band, missed the period by 444 ps.
It keeps the allocators, the landing control and the crossbar together at the middle of the band and gives the 1,024 data bits a cycle of their own to reach the uplink registers above their pins.

FEC decoder
~~~~~~~~~~~

Each beat carries five or six symbols of each codeword, and the pattern repeats every three beats because 16 mod 3 = 1.
S0 is the XOR of a codeword's symbols.
S1 is accumulated by Horner's rule a beat at a time: the running value is multiplied by alpha to the number of the codeword's symbols in the beat, and the beat's symbols are added with constant multipliers chosen by the beat number mod 3.
The logarithms of S0 and S1 are taken from 256-entry tables as the last beat is added and registered in cycle 3.
In cycle 4 each codeword's error degree k is found by a subtraction mod 255 and converted to a beat number and a byte lane.
The position and the magnitude S0 of each codeword travel with the flit, and a beat is corrected as it leaves the ring.

CRC checker
~~~~~~~~~~~

The checker computes R, the CRC over the raw bytes 0 to 241 added to the raw bytes 242 to 249, so R is zero for an error-free good flit.
R is linear in the flit's bits, so the correction's share can be added afterwards.
An error of magnitude e in byte p (p at most 249) adds e(x) x^(8(249 - p)) mod P(x) to R, where P is the CRC polynomial.
With p = c + 3(n - 1 - k), the exponent is 24k + 8d, with d = -6, -4 and -5 for codewords 0, 1 and 2.
In cycle 4 the checker forms k from the decoder's logarithms of S0 and S1, which are registered in cycle 3, and registers the table entry x^(24k + 8d) mod P for each codeword.
In cycle 5 eight shifted copies of that entry, gated by the bits of e, give each codeword's term, and the sum is compared with zero.
Errors in the check bytes 250 to 255 add nothing.
The flit passes when R plus the three terms is zero.
Beat 15 holds bytes 240 to 255, of which only bytes 240 and 241 enter the CRC and bytes 242 to 249 are the received CRC.

Forward and store decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision on the flit at the ring head is made when its verdict is known and it reaches the head.
The replay rules below say whether it is forwarded, stored, held or dropped.

- A good flit whose sequence number equals ``next_fwd`` is cut through when the forwarding engine is free.
  It is always free for this flit, because the engine never works on a flit newer than ``next_fwd``.
- When the only older flit is the one that the engine is forwarding, the next flit in order is held at the ring head until the engine finishes, and is then cut through, so the port returns to cut-through after a drain.
  The hold lasts only while the engine keeps moving and the ring holds no more than 32 beats, which are the held flit and at most one flit behind it.
  In the first cycle in which the engine has a beat to send and the egress queue refuses it, or in which the ring holds more than 32 beats, the held flit is written into its wait-buffer slot instead and is drained later.
  A flit is never held while the engine is already stalled.
  The ring therefore never waits on the egress.
  A held flit counts as claimed.
- Any other good flit inside the window is written into its wait-buffer slot.

A cut-through flit whose egress queue fills has its remaining beats written into its slot from the ring.
The engine finishes it from the slot once its last beat is written, starting at the first beat that it has not sent.

Wait buffer
~~~~~~~~~~~

The wait buffer holds 64 flits in four single-port macros of 256 words of 128 bits.
Slot s = seq mod 64 lies in macro s mod 4 at rows 16(s div 4) to 16(s div 4) + 15, so flits are interleaved by macro.
A macro makes one access a cycle, and the arbitration is per macro and per cycle.
A read for the engine wins a macro only while the engine is streaming, which means it read that macro in the previous cycle and has read in every cycle since the last beat of its previous flit.
An engine that resumes after an egress stall therefore yields the macro to the writer, even when it resumes one cycle ahead of it.
Otherwise the write from the ring wins, so an engine slowed by egress back-pressure never holds the ring to its own rate.
A stored flit is read only after its last beat is written.
A slot is free again only when every beat of its flit has been read.
A macro's read data are valid in the cycle after the read and are captured then.

Forwarding engine and egress queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine forwards flits in sequence order.
When it finishes a flit it advances ``next_fwd``, and it then starts the flit ``next_fwd`` from its slot if that flit is complete there, or from the ring head if that flit is held there.
The engine works from its own copy of ``next_fwd``, which is the replay control's ``next_fwd`` of the previous cycle plus that cycle's advance.
The complete bit of the copy's slot, and whether the flit at the ring head is the next flit or the one after it, are registered from their values for the following cycle.
No clock-gate enable in the engine, and no select of its flit register, then waits on ``next_fwd`` or on the lookup of a complete bit.
The copy lags a sync load by one cycle, while the port has nothing accepted or stored.
The egress queue holds ``EGRESS_DEPTH`` beats ahead of the slice output register, which drives ``eg_*``.
A beat leaves the output register only when the egress credit counter is above zero.
The counter starts at 6 after reset, falls by one for each beat sent and rises by one for each ``eg_credit`` pulse.
The engine sends a beat to the queue only when the queue has room for it, counting reads still in flight from the macros.
An empty queue passes a beat straight to the output register, which keeps the cut-through latency at one cycle from the decision.

Every beat of a flit carries the flit's uplink set on ``eg_uplinks`` and its configuration flag on ``eg_cfg``.
A data flit's set is ``ROUTE`` of its route index, looked up at the decision and kept with the flit while it is stored.
The set and the flag are written into the flit's slot in its first cycle at the ring head, whether it is then cut through, held or stored.
A configuration request has ``eg_cfg`` set and an empty uplink set.

Route table and registers
~~~~~~~~~~~~~~~~~~~~~~~~~

The route table has 64 entries of an 8-bit uplink set, written over the configuration bus.
A write takes effect at the edge of its access, and a lookup in the same cycle gets the old entry.
The counters and the other registers are listed in the interface manual.

Replay rules
------------

Sequence numbers are 10 bits and compared modulo 1024 within a 64-flit window.
For a flit with sequence number seq, let d = (seq - ``next_fwd``) mod 1024.
Each port keeps:

==================  ==========================================================================
state               meaning
==================  ==========================================================================
synchronized        the port has received a sync flit since reset
``next_fwd``        the next sequence number to forward
``next_new``        the sequence number that the next new flit should carry
claimed             a bit a slot: a flit with that number has been accepted and not yet forwarded
complete            a bit a slot: every beat of the stored flit is in its slot
hole walk           the numbers still to be NAKed after a skip
replay taken        a failed flit was taken as a replay since the last new flit
retry timer         cycles since the last NAK, sync request or accepted flit
==================  ==========================================================================

A hole is a number from ``next_fwd`` up to ``next_new`` - 1 that is neither claimed nor being forwarded.
A hole is outstanding while any such number exists, and the oldest hole is the lowest.

Synchronized operation
~~~~~~~~~~~~~~~~~~~~~~

===================================================  ==========================================================================
flit                                                 action
===================================================  ==========================================================================
good, d = 0, not claimed                             forwarded, and the engine then drains any stored flits behind it
good, 0 < d < 64, not claimed                        stored (or held, as above)
good, claimed or behind ``next_fwd`` (d >= 960)      duplicate, dropped and counted
good, 64 <= d < 960                                  beyond the window, dropped and counted
good sync flit                                       dropped
failed, no hole outstanding, window not full         NAK ``next_new``, then ``next_new`` advances by one and replay taken is cleared
failed, no hole outstanding, window full             dropped without a NAK
failed, a hole outstanding                           taken as the awaited replay: the oldest hole is NAKed again, ``next_new`` stays, and replay taken is set
===================================================  ==========================================================================

The window is full when ``next_new`` = ``next_fwd`` + 64.
The transmitter cannot then have sent a new flit, so a failed flit is a stale copy, and taking it as new would move ``next_new`` outside the window.
A sync flit that fails cannot be told from any other failed flit and is treated as one.

Every good flit that is forwarded, stored or held and whose number is at or beyond ``next_new`` moves ``next_new`` to seq + 1 and clears replay taken, and the numbers that it skips, from the old ``next_new`` to seq - 1, become holes and are NAKed one a cycle.

``next_fwd`` advances when a flit's last beat has left the ring or its slot into the egress queue, never at the decision, so a slot is free again only when it is empty.
Each advance sends an ACK carrying ``next_fwd`` - 1.
The transmitter keeps at most 64 flits unacknowledged, so a flit inside the window always finds its slot empty, and a stalled egress stops the link by withholding ACKs.

A new flit lost while a NAK is outstanding is found in one of two ways.
A later good flit skips its number, which makes it a hole.
If no later flit comes, for example at the end of a burst, the retry timer finds it, as the next section states.

NAKs and the retry timer
~~~~~~~~~~~~~~~~~~~~~~~~

The port sends at most one NAK a cycle.
A failed flit's NAK goes first, then the holes of a skip in rising order, then a retry.
The retry timer restarts at every NAK, every sync request and every accepted flit.
When it reaches ``RETRY_TIMEOUT``:

- if a hole is outstanding, the oldest hole is NAKed again;
- otherwise, if replay taken is set, ``next_new`` is NAKed, and the transmitter ignores a NAK for a number that it has not sent yet;
- otherwise, if the port is unsynchronized, a sync request is sent.

A replayed flit that fails looks like a new one, so only this timer recovers it.
The second rule covers the last flit of a burst that fails while a NAK is outstanding: it was taken as a replay, and once the awaited replay arrives no hole remains to show its loss.

Reset and synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~

A port leaves reset unsynchronized, with its wait buffer empty.
It first drops every flit, sync flits included, for ``RETRY_TIMEOUT`` cycles, so that every sync flit and sync request sent before the reset has arrived.
It then sends a sync request on ``txl_sync_req`` and repeats it every ``RETRY_TIMEOUT`` cycles until it is synchronized.
The transmitter answers with a sync flit whose sequence field holds its oldest unacknowledged number, or its next number if none is unacknowledged, and then resends every unacknowledged flit from the oldest in order.
A good sync flit loads ``next_fwd`` and ``next_new`` with its number and makes the port synchronized.
While the port is unsynchronized every other flit, good or failed, is dropped without a NAK and counted.
A sync flit that arrives after synchronization is dropped.
Flits in flight or stored at reset are lost, and the transmitter replays them.
A flit forwarded before the reset whose ACK had not reached the transmitter is forwarded again, because the port keeps no state across a reset, so a receiver of the uplinks must accept a repeated flit after a cluster reset.
The handshake is needed because the transmitter may have stopped with 64 flits unacknowledged and has no timeout of its own, and because a flit that fails just after reset would otherwise never be NAKed.
The quiet time is needed because a sync flit answering a request from before the reset would otherwise load a stale number, and the port would then NAK a flit that the transmitter has already released.
The message model, described in Current-LLR replay models, found both of these cases and the full-window case above.

Spine and top level
-------------------

``llr_cluster`` contains the slices ``u_slice0`` to ``u_slice7`` (slice p serves port p) and the following logic.

- RX stations, one register stage for every port in the south band in front of its PCS pins.
  A station's valid bit is reset, and its data register is not.
- NAK/ACK stations, one register stage for every port in the south band in front of its ``txl_*`` pins.
- Landing buffers in ``llr_spine``, six beats for every port, which are the credits of the egress link.
- Per-uplink allocators and the crossbar.
  Each allocator grants every cycle, round robin, to one requester whose head beat needs that uplink and has not yet taken it, if the uplink's credit counter is above zero.
  A landing head beat leaves when every uplink of its set has taken it, and its credit then returns to the slice.
  A beat with an empty uplink set leaves at once and is dropped.
- Crossbar output registers, one per uplink, next to the allocators at the middle of the north band, and uplink registers, one per uplink, each placed above its own pin group, with the uplink credit counters.
  The credit counter falls by one at each grant.
- The configuration unit, the configuration bus stations and the reset pipeline in the spine column.

Configuration unit
~~~~~~~~~~~~~~~~~~

A configuration request reaches the landing buffer of its port with ``eg_cfg`` set.
If the port's request register is free, the unit takes the request from the first beat into that register at once and drops the flit's 16 beats from the landing buffer, one a cycle, without using an uplink.
If the register is busy, the flit waits at the landing head, so a starved response holds only that port's next configuration flit.
The unit makes one register access at a time over the ``cfg_*`` bus, choosing among the ports with a pending request in round-robin order.
It then builds the response beat in the same register and offers it to the allocator of the uplink that the request names, as a ninth requester.
The register is free again when the response has left.

=========  ====================================================================
byte       configuration request, first beat
=========  ====================================================================
0          0xF0
1 to 3     sequence number and route index, as in every flit (the route index is not used)
4          bit 0: 1 for a write, 0 for a read
5          bits 2:0: target port
6          bits 6:0: register address
7          bits 2:0: response uplink
8 to 11    write data, byte 8 holding bits 7:0
12 to 15   tag, returned in the response
=========  ====================================================================

The remaining beats of the request carry no meaning, but the whole flit is protected and checked like any other.

=========  ====================================================================
byte       configuration response, one beat on the uplink with source 8
=========  ====================================================================
0          0xF1
1          requesting port
2          operation, 1 for a write
3          target port
4          register address
5 and 6    sequence number of the request, as in bytes 1 and 2 of a flit
7          zero
8 to 11    read data (zero for a write), byte 8 holding bits 7:0
12 to 15   tag
=========  ====================================================================

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` is registered at the pin, passes one station in the spine column, and is registered once more in every unit of the top and at the edge of every slice.
Every control register therefore enters and leaves reset on the same edge, three edges after the pin samples a change.
``up_reset`` is registered from the third stage.
While in reset no port takes a transfer: the RX stations' valid bits and the uplink credit counters are held at zero, so PCS beats and uplink credits are ignored.
Control registers are reset, and data registers are not.

Derived sizes
-------------

RX ring
~~~~~~~

The ring holds a flit waiting for its verdict (16 beats) and the arrivals while the head cannot leave.
The longest such time is an overtake in the wait buffer.
Both the engine and the ring visit the macros in the same order, so a backlog drains only if the engine overtakes the ring's writes, and each overtake costs the writer the rest of the engine's flit in one macro and the rest of the next flit in the next macro, at most 31 cycles.
With the four verdict cycles, 35 cycles of arrivals at 7/8 give 31 beats, so the ring needs 47 beats and is built with 48.
A held flit waits only while the engine moves and the ring holds at most 32 beats.
Without that limit, repeated egress refusals each spill a cut-through flit and hold the next behind it, and the ring grows without bound, as the pipeline model showed.
The limit cannot be lower, because the port returns to cut-through after a drain only through holds of up to 16 cycles, in which the flit behind the held one arrives, and a limit of 20 beats kept the port storing every flit after a single replay.
A hold that ends at the limit leaves the ring below 34 beats, the engine then trails the ring's writes by one flit, and an overtake needs a backlog of four flits, so the ring drains below the overtake case's starting level before one can begin.
Overtakes recur only after the engine gains four more flits, and the ring recovers well before that.

Landing buffer and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit loop runs from the slice output register through the landing buffer, the grant, the credit register and the slice's credit register to its counter, five cycles in all.
Six landing entries therefore keep one beat a cycle.
A station added on the egress or credit path would cost one more entry, and no path carries more than two stations.

Egress queue
~~~~~~~~~~~~

The egress runs one beat a cycle against at most seven beats in eight at the input, an 8:7 speedup.
Any depth from 6 to 12 holds the rate, because the credit loop, not the queue, sets the steady rate, and the queue only absorbs the grant gaps of a contended uplink.
``EGRESS_DEPTH`` is set after the trial synthesis to bring the slice nearest its cell estimate.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's port budgets hold in every placement and orientation, because each is set by the slice that lies farthest from the other end of its path, and a mirrored slice keeps its pin order.
They are counted from the mean clock arrival at the registers, and each is the measured delay of a repeated wire on M5 over the worst length plus the station's clock-to-output and a margin.
The derivation, with the wire measurement, is in the constraints manual, Current-LLR timing constraints.

=============================  =====  ==========================================================  ========  ========
ports                          dir    worst placement                                             length    budget
=============================  =====  ==========================================================  ========  ========
``rx_*``                       in     top row, from the RX station of port 0 or 7                 610 um    510 ps
``txl_*``                      out    top row, to the NAK/ACK station of port 0 or 7              600 um    440 ps
``eg_*``                       out    bottom row, to the far end of the north band                660 um    490 ps
``eg_credit``                  in     bottom row, from the far end of the north band              660 um    530 ps
``cfg_req_*``                  in     top row, from the spine station                             250 um    250 ps
``cfg_rsp_*``                  out    top row, to the spine station                               250 um    210 ps
``rst_n``                      in     any slice, from the reset tree                              600 um    490 ps
``scan_en``, ``scan_in``       in     east column, from the cluster's west edge                   450 um    630 ps
``scan_out``                   out    east column, to the cluster's west edge                     450 um    720 ps
=============================  =====  ==========================================================  ========  ========

The shift mode gives every port 3 ns.

Retry timeout
~~~~~~~~~~~~~

``RETRY_TIMEOUT`` resets to 1024 cycles, more than the round trip of a NAK and its replay through the far transmitter, and can be set from 64 cycles up.

Floorplan and clocking
----------------------

The slice is a 2:1 rectangle, wide, first estimated at 212 um by 106 um from about 6,300 um2 of cells and 5,618 um2 of macros at 53% utilization.
Its outline is fixed at RTL freeze from the placed area after scan, with an allowance for the tree and repair.
The RTL was frozen at commit b7e25a9, the forward engine's registered lookups.
Placed after scan (slice routing run 3), the slice holds 7,547 um2 of cells and 5,618 um2 of macros, 52.7% of a core of 224.64 um by 111.24 um (24,989 um2).
The frozen die is 224.64 um by 112.32 um (25,232 um2), the 2:1 outline on the 2.16 um grid of rows and tracks nearest 53%, since the next smaller one would reach 53.7%.
A later change to the RTL needs a reason from a report, a review or a failing test.
All signal pins sit on the east edge, which faces the spine, on M4, from south to north ``txl_*``, ``rx_*``, ``cfg_*``, ``clk``, ``rst_n``, scan, ``eg_credit`` and ``eg_*``.
The four macros stand upright in one row along the west edge, mirrored so that their pins face east, each with a routing channel east of it. Turned on their side, the first read-data pin of the macro cannot be reached by the router (design review, L1).
The ring sits in the middle of that band, the FEC and CRC logic east of it, and the egress queue and output registers against the east edge.
The cluster places four slices in the west column in R0 and four in the east column mirrored about the vertical axis, which keeps the order of the east-edge pins, so one pin order serves both columns.
The floorplan manual, Current-LLR floorplan, gives the positions and the power grid.

There is one clock.
The top clock enters at the middle of the west edge, runs in a trunk to the spine and up the spine, and taps each slice's ``clk`` pin and the bands.
The top tree reaches the slice pins earlier than its own registers by the slice's insertion delay, so the registers of both levels share one mean arrival, from which the port budgets count.
Within the slice the macros are clocked about 60 ps ahead of the registers that drive them, so their 50 ps hold is met without delay buffers.

Scan uses muxed-D flops, stitched by location after placement into four chains in each slice and eight at the top.
Clock gates are ``llr_clock_gate`` wrappers of the kit's integrated clock-gating cell with the test enable on ``scan_en``.
``func`` holds ``scan_en`` at 0 and ``shift`` at 1.

Verification plan
-----------------

The testbench drives all eight ports from transmitter models that follow the replay rules, checks every delivered byte against a reference model of this specification, and models the central crossbar with credits.
The sign-off command takes at most twelve runs, so the replay run goes on with the hole-walk and burst-end tests, the reset run with the ACK-reset test, and the configuration run with the starved-uplink test, each after a reset of its own.

=====================  ==========================================================================
run                    what it shows
=====================  ==========================================================================
workload               all eight ports at seven beats in eight cycles with corrected symbols; prints ``FIGURE port_rate_gbps``; gives the activity for power
latency                contention-free forward and NAK latency; prints ``FIGURE fwd_latency_cycles`` and ``FIGURE nak_latency_cycles`` and fails above 12 and 9
replay                 failed and uncorrectable flits, failed replays, wrap at 1023, the 64-flit window, a failed flit taken as a replay (fail 5, fail its replay, fail 10), and the last flit of a burst failing while a NAK is outstanding, followed by a second gap that opens and closes while the hole walk of the first is still running. The burst-end test then loses new flit X + 3 behind a failed flit taken as a replay, in both cases of the replay rules, and its retry NAK must come within ``RETRY_TIMEOUT`` + 8 cycles of the last beat of the replay of X + 2
overtake               one NAK with 8 or more flits stored and the replay at full rate, shifted one cycle at a time over 16 phases, with ring occupancy asserted within 48
contention             two ports on one uplink for 3,000 cycles, every byte checked, ring occupancy asserted within 48, then a flit and a failed flit behind it on every port in eight phases, so that an ACK and a NAK of one port fall in one cycle
recovery               one replay followed by 300 back-to-back flits, and a 100-cycle contention burst followed by free uplinks; latency back within 12 cycles within ten flits
stall                  uplink credits held at zero for 2,000 cycles, once mid-cut-through and once mid-drain, with a held flit in the ring, the transmitter keeping its full window; assertion that no write hits a slot with unread beats
reset                  reset in mid-traffic with the transmitters at 537 and at 1,020, the central crossbar holding beats for 200 cycles, a beat and a credit in the first cycle after reset, the quiet time and the sync handshake, a failed first flit after reset, and flits forwarded again after a reset. The ACK-reset test resets the cluster once 4 beats of a flit have left on an uplink fed one credit every 30 cycles, and the flit must still reach that uplink whole
configuration          reads and writes of every register on every port, route-table writes against lookups, two configuration flits in one cycle, and uplink 0 starved for 10,000 cycles with configuration reads on all ports while data on other uplinks keeps its rate
multicast              multicast sets with uplink contention
respill                flits 20 and 21 fail, so 20 is NAKed twice and two replay copies of it arrive. The first spills into its slot under an uplink limit, and the second is decided before, during or after the reads from that slot, over 24 phases. Every flit must arrive once and in order, and the duplicate counter must agree.
resume                 after the worst overtake, the engine is stopped by the uplink at the first beat of its flit in macro 3 and released over 16 phases around the writer's arrival there, first after an overtake in macro 2 and then after one in macro 1 and a resume in macro 2, with the ring's overflow assertion at 48 beats
=====================  ==========================================================================

Every run holds each ACK of a data flit to two cycles after the flit's last beat on ``up_*`` of the last uplink of its set, and the ACK of a configuration request to a cycle after the response of the port's request ahead of it.
At the end of every test, each flit that an ACK released must have reached its uplinks whole at least once.
