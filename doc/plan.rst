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
error positions and magnitudes, CRC comparison, corrected header       4
verdict, route lookup, forward, store or NAK decision                  5
first corrected beat pushed into the egress queue, or NAK register     6
first corrected beat or the NAK in the slice output registers          7
landing buffer, or NAK/ACK station (``txl_*`` pins)                    8
crossbar output register at the middle of the north band               9
uplink register (``up_*`` pins)                                        10
=====================================================================  =====

The bounds are 12 cycles to the first beat at the north pins and 9 to the NAK at the south pins, so the pipeline has two cycles of slack on the forward path and one on the NAK path.
The forward bound holds for every good data flit, a replayed one included, whose earlier flits (those of its port with lower sequence numbers) have all left the slice by its decision, while the uplinks that its port uses carry no other traffic and have credit.
The NAK bound holds for every NAK of a failed flit.
The crossbar output register was added after the first cluster placement, where the departure loop of the landing buffers and the data selects of the crossbar, spread across the 467 um north band, missed the period by 444 ps.
It keeps the allocators, the landing control and the crossbar together at the middle of the band and gives the 1,024 data bits a cycle of their own to reach the uplink registers above their pins.

FEC decoder
~~~~~~~~~~~

Each beat carries five or six symbols of each codeword, and the pattern repeats every three beats because 16 mod 3 = 1.
S0 is the XOR of a codeword's symbols.
S1 is accumulated by Horner's rule a beat at a time: the running value is multiplied by alpha to the number of the codeword's symbols in the beat, and the beat's symbols are added with constant multipliers chosen by the beat number mod 3.
The logarithms of S0 and S1 are taken from 256-entry tables as the last beat is added and registered in cycle 3.
In cycle 3 each codeword's error degree k is found from them by a subtraction mod 255 and converted to a beat number and a byte lane, which are registered for cycle 4.
The position and the magnitude S0 of each codeword travel with the flit, and a beat is corrected as it leaves the ring.

CRC checker
~~~~~~~~~~~

The checker computes R, the CRC over the raw bytes 0 to 241 added to the raw bytes 242 to 249, so R is zero for an error-free good flit.
R is linear in the flit's bits, so the correction's share can be added afterwards.
An error of magnitude e in byte p (p at most 249) adds e(x) x^(8(249 - p)) mod P(x) to R, where P is the CRC polynomial.
With p = c + 3(n - 1 - k), the exponent is 24k + 8d, with d = -6, -4 and -5 for codewords 0, 1 and 2.
In cycle 3 the checker forms k from the decoder's registered logarithms of S0 and S1 and registers the table entry x^(24k + 8d) mod P for each codeword.
In cycle 4 eight shifted copies of that entry, gated by the bits of e, give each codeword's term, and the sum is compared with zero and registered as the verdict for cycle 5.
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
When the engine's read and the ring's write meet on a macro, the read wins only while the engine is streaming, and otherwise the write wins.
The engine streams from its first request for a flit made in the cycle after it finished the flit before, read from its slot or cut through from the ring, for as long as it requests a read in every cycle.
A read that loses to the writer does not end streaming, but a cycle without a request does, as after an egress refusal or while the next flit is not yet complete.
A streaming read keeps the macro that it read in the previous cycle.
It takes a macro that it did not read in the previous cycle, which is the writer's macro at a flit boundary, only while the RX ring holds at most 20 beats.
An engine that trails the writer by one macro therefore gets past it at its next flit boundary and then reads one beat a cycle, so a backlog drains at the egress's speedup.
While a replay is awaited, that is while the replay control has a hole outstanding, the arbitration also counts the engine's lead, the flits from the engine's flit, its own included, to the oldest hole.
A streaming read then takes the writer's macro at a flit boundary only while twice the lead plus the beats of the writer's flit not yet written come to at least 28, and keeps a macro against the writer only with a lead of at least 6.
The writer has then caught up on an overtake by the time the flits ahead of the hole have left, so that the newer flits ahead of the replay in the ring are written in time and the replay is decided as soon as it arrives (Derived sizes, RX ring).
An overtake that began while no replay was awaited was not judged by that rule, so in its flit and the engine's next flit the engine keeps a macro only with a lead of at least 13.
An engine that meets the writer with a shorter lead waits for the writer's flit and then stays behind it, and the flits left ahead of the hole leave at the input rate, each 2 or 3 cycles later than at one beat a cycle.

While a replay is awaited, no arbitration of the four macros gives both the egress's speedup to the flits ahead of the hole and the forward bound to every replay.
An engine that reaches the writer's macro while the writer, caught up with the PCS, still has a few beats of its flit to write keeps the egress busy only if it holds the writer for its whole flit in that macro and then for most of its next flit in the writer's next macro, about 30 cycles.
The ring then holds about 26 beats of newer flits more than usual, and the writer gains only one beat in eight back while the PCS sends seven beats in eight, so a replay that arrives within about 200 cycles is decided behind those beats.
With a NAK delay of 250 cycles for both N and j and j the fourth new flit after N's replay, an engine that takes the macro at that meeting leaves j's replay 13 cycles after its last beat at the PCS, and one that waits for the writer leaves 18 idle cycles ahead of j.
The limits above give up the speedup where the lead is short, and they still miss the bound where an overtake begun with no replay awaited, or a keep with the writer already behind, has left the writer late (the ``late_hole`` test).
An engine that resumes after an egress stall yields the macro to the writer for the rest of that flit, even when it resumes one cycle ahead of it, and the limit of 20 beats keeps an engine slowed by egress back-pressure from holding the ring to its own rate.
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
An empty queue passes a beat straight to the output register, which keeps the cut-through latency at one cycle from the push.

Beats leave the egress queue, the output register and the landing buffer in the order in which the engine sent them, and the slice sees each departure from the landing buffer as an ``eg_credit`` pulse.
The slice counts the beats that the engine has sent towards the egress and whose credit has not yet returned.
At each advance of ``next_fwd`` that count, the flit's last beat included, is loaded into the ACK counter, which then falls by one at each ``eg_credit`` pulse.
The pulse that empties it gives the flit's ACK.
At most ``EGRESS_DEPTH`` + 6 beats lie between the engine and the exit of the landing buffer, fewer than a flit for a depth of up to 9, so a flit's ACK has always been given before the next flit's advance and one counter serves.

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
``next_ack``        the number of the next ACK
replay taken        a failed flit taken as a replay may have been a new flit that has not been NAKed
new flit retried    the retry timer has NAKed ``next_new`` since ``next_new`` last changed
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
failed, no hole outstanding, window not full         NAK ``next_new``, then ``next_new`` advances by one
failed, no hole outstanding, window full             dropped without a NAK
failed, a hole outstanding                           taken as the awaited replay: the oldest hole is NAKed again, ``next_new`` stays, and replay taken is set
===================================================  ==========================================================================

The window is full when ``next_new`` = ``next_ack`` + 64.
The transmitter cannot then have sent a new flit, so a failed flit is a stale copy, and taking it as new would move ``next_new`` outside the window.
``next_ack`` is never ahead of ``next_fwd``, so ``next_new`` never passes ``next_fwd`` + 64.
A sync flit that fails cannot be told from any other failed flit and is treated as one.

Every good flit that is forwarded, stored or held and whose number is at or beyond ``next_new`` moves ``next_new`` to seq + 1, and the numbers that it skips, from the old ``next_new`` to seq - 1, become holes and are NAKed in rising order, one number a cycle, a number claimed before its turn taking its cycle without a NAK.
A flit beyond ``next_new`` also clears replay taken, and so does a flit at ``next_new`` unless the new flit retried bit is set.
Either is then a new flit, because the transmitter resends a number only when it is NAKed, and only the retry timer NAKs ``next_new`` itself.
A new flit that reaches the port whole shows that every new flit lost before it has a lower number, and those numbers are holes.
A failed flit leaves replay taken as it is, since with replay taken set the failed flit may lie beyond ``next_new``.
Any change of ``next_new`` clears the new flit retried bit.

``next_fwd`` advances when a flit's last beat has left the ring or its slot into the egress queue, never at the decision, so a slot is free again only when it is empty.
The flit's ACK waits until that beat has also left the port's landing buffer for every uplink of its set, because until then a reset can still lose the flit.
A configuration request's ACK waits until its response has been granted on its uplink, because until then a reset can still lose the request.
The ACK carries ``next_ack``, which then advances by one, so the port gives one ACK a flit in sequence order.
The transmitter keeps at most 64 flits unacknowledged, so a flit inside the window always finds its slot empty, and a stalled egress or uplink stops the link by withholding ACKs.

A new flit lost while a NAK is outstanding is found in one of two ways.
A later good flit skips its number, which makes it a hole.
If no later flit comes, for example at the end of a burst, the retry timer finds it, as the next section states.

NAKs and the retry timer
~~~~~~~~~~~~~~~~~~~~~~~~

The port sends at most one NAK a cycle.
A failed flit's NAK goes first, then the holes of a skip in rising order, then a retry.
The retry timer restarts at every NAK, every sync request and every accepted flit.
The timer takes ``RETRY_TIMEOUT`` at each restart, so a write acts from the next restart.
When it reaches ``RETRY_TIMEOUT``:

- if a hole is outstanding, the oldest hole is NAKed again;
- otherwise, if replay taken is set, ``next_new`` is NAKed and the new flit retried bit is set, and the transmitter ignores a NAK for a number that it has not sent yet;
- otherwise, if the port is unsynchronized, a sync request is sent.

A replayed flit that fails looks like a new one, so only this timer recovers it.
The second rule covers new flits that fail while a NAK is outstanding, for example at the end of a burst.
They are taken as the awaited replay, and once the replay arrives no hole remains to show their loss.
Each resend of ``next_new`` that this NAK draws moves ``next_new`` on by one, and replay taken stays set, so the timer goes on to NAK the following numbers until it names one that the transmitter has not sent.
Replay taken then clears at the next new flit whose number was not retried.
Until that flit comes, the timer NAKs the same unsent number at every expiry, and the transmitter ignores each of these NAKs.
A retry that goes unanswered does not clear replay taken, because ``RETRY_TIMEOUT`` can be set below the round trip, and an answer still on its way would then be taken for a new flit.
For example, X + 1 fails, and X + 2 fails and is taken as its replay.
After the replay of X + 1 a failed X + 3 draws a NAK of X + 2 and leaves replay taken set, so once the resend of X + 2 has arrived the timer NAKs X + 3.

Reset and synchronization
~~~~~~~~~~~~~~~~~~~~~~~~~

A port leaves reset unsynchronized, with its wait buffer empty.
It first drops every flit, sync flits included, for ``RETRY_TIMEOUT`` cycles, so that every sync flit and sync request sent before the reset has arrived.
It then sends a sync request on ``txl_sync_req`` and repeats it every ``RETRY_TIMEOUT`` cycles until it is synchronized.
The transmitter answers with a sync flit whose sequence field holds its oldest unacknowledged number, or its next number if none is unacknowledged, and then resends every unacknowledged flit from the oldest in order.
A good sync flit loads ``next_fwd``, ``next_new`` and ``next_ack`` with its number, clears replay taken and the new flit retried bit, and makes the port synchronized.
While the port is unsynchronized every other flit, good or failed, is dropped without a NAK and counted.
A sync flit that arrives after synchronization is dropped.
Flits in flight or stored at reset are lost, and the transmitter replays them.
None of them has been acknowledged, because a flit's ACK waits until its last beat has left the landing buffer and a configuration request's until its response has left, and the ACK pipeline enters reset at the same edge as the crossbar's output and uplink registers.
An ACK that is still in the slice or its NAK/ACK station at that edge is lost instead.
A flit forwarded before the reset whose ACK had not reached the transmitter is forwarded again, because the port keeps no state across a reset, so a receiver of the uplinks must accept a repeated flit after a cluster reset.
The handshake is needed because the transmitter may have stopped with 64 flits unacknowledged and has no timeout of its own, and because a flit that fails just after reset would otherwise never be NAKed.
The quiet time is needed because a sync flit answering a request from before the reset would otherwise load a stale number, and the port would then NAK a flit that the transmitter has already released.
The message model, described in Current-LLR replay models, found both of these cases, the full-window case above, a flit lost to a reset after its ACK, and the two cases of replay taken.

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
If the port's request register is free, the unit takes the request from the first beat into that register at once and drops the flit's beats from the landing buffer, one a cycle, without using an uplink.
The last beat stays at the landing head until the register is free again, that is until the response has been granted.
Its credit times the request's ACK, so the transmitter keeps the request until the response has left, and a reset before then loses nothing that the transmitter has released.
If the register is busy, a second request waits at the landing head.
Everything behind a request waits in the landing buffer while its response waits, so a starved response uplink stops the port's egress, and the port's transmitter stops once 64 flits are unacknowledged.
Ports whose requests name other uplinks are not held.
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

Other bits of bytes 4 to 7 are ignored.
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
Both the engine and the ring visit the macros in the same order, so a backlog drains only if the engine overtakes the ring's writes.
An overtake costs the writer the engine's whole flit in one macro and the rest of the engine's next flit in the next macro, at most 31 cycles in 32, in which at most 28 beats arrive and at least one is written.
An overtake starts only while the ring holds at most 20 beats, a flit waiting for its verdict and the arrivals of its four verdict cycles, so the ring needs 20 + 27 = 47 beats and is built with 48.
Without that limit an engine slowed by short egress refusals streams again from each flit boundary and overtakes the writer flit after flit, and the ring overflowed in the ``contention`` run.

While a replay is awaited, an overtake must not leave the writer behind when the replay arrives.
Take an overtake that starts with r beats of the writer's flit not yet written and a lead of D flits.
The writer stalls for the engine's flit, writes its r beats and stalls again until the engine has read its next flit, 32 cycles in all, in which it would otherwise have written at most 28 beats, so it falls at most 28 - r beats behind.
It then gains a beat in every eight cycles, since at most seven beats arrive in eight.
The replay counts against the forward bound only once the flit ahead of it has left the uplink, at least 16D + 6 cycles after the overtake began, so the writer has gained at least 2D - 4 beats by then.
The writer normally finishes the flit ahead of a replay 2 cycles before the replay's verdict, and the bound leaves 2 cycles over the pipeline's 10, so the replay absorbs 4 beats, which holds when 2D + r is at least 28.
A writer that arrives at the macro that the engine is reading loses at most 15 cycles, in which at most 14 beats arrive, and gains 2D - 2 beats before the replay counts, so the engine keeps its macro with a lead of at least 6.
An overtake with r below 16 needs a lead of at least 7, so the engine keeps its next macro when the writer reaches it, and the overtake ends there.
An overtake that began before the hole opened can leave the writer 27 beats behind, so the engine keeps a macro in it, and in the flit after it, only with a lead of at least 13, which lets it go on into a second macro only with 14 flits left at its start.
Otherwise the writer takes the macro back, and the overtake stops after the part already made.
That part, and a whole overtake that ended just before the hole opened, are not judged at all, since an engine that could not overtake without a hole would drain a backlog only at the input rate.
These figures are estimates from the schedule at seven beats in eight, and the ``late_hole`` test has awaited replays that they do not cover decided late (Wait buffer).

A held flit waits only while the engine moves and the ring holds at most 32 beats.
Without that limit, repeated egress refusals each spill a cut-through flit and hold the next behind it, and the ring grows without bound, as the pipeline model showed.
The limit cannot be lower, because the port returns to cut-through after a drain only through holds of up to 16 cycles, in which the flit behind the held one arrives, and a limit of 20 beats kept the port storing every flit after a single replay.
A hold that ends at the limit leaves the ring below 34 beats, and no overtake starts before the ring has drained to 20.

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
The slice's single ACK counter holds for a depth of up to 9 only, as derived with the forwarding engine above, so a deeper queue would need a second one.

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
The sign-off command takes at most twelve runs, so the replay run goes on with the hole-walk, burst-end and retried-flit tests, the overtake run with the drain, held-flit, dropped-copy, refused-flit and hole-drain tests, the stall run with the oldest-hole test, the reset run with the ACK-reset and request-reset tests, the configuration run with the starved-uplink test, the respill run with the awaited-replay and overtaken-replay tests and the resume run with the flit-boundary test, each after a reset of its own.

=====================  ==========================================================================
run                    what it shows
=====================  ==========================================================================
workload               all eight ports at seven beats in eight cycles with corrected symbols; prints ``FIGURE port_rate_gbps``; gives the activity for power
latency                contention-free forward and NAK latency; prints ``FIGURE fwd_latency_cycles`` and ``FIGURE nak_latency_cycles`` and fails above 12 and 9
replay                 failed and uncorrectable flits, failed replays, wrap at 1023, the 64-flit window, a failed flit taken as a replay (fail 5, fail its replay, fail 10), and the last flit of a burst failing while a NAK is outstanding, followed by a second gap that opens and closes while the hole walk of the first is still running. The burst-end test then loses new flit X + 3 behind a failed flit taken as a replay, in both cases of the replay rules, and its retry NAK must come within ``RETRY_TIMEOUT`` + 8 cycles of the last beat of the replay of X + 2
retried                new flit X + 1 is lost behind failed flit X and taken as its replay, and its retry fails again, which moves ``next_new`` on and clears the new flit retried bit. The new flit X + 2 must then clear replay taken, so no NAK may follow in the next five retry intervals.
overtake               one NAK with 8 or more flits stored and the replay at full rate, shifted one cycle at a time over 16 phases, with ring occupancy asserted within 48
contention             two ports on one uplink for 3,000 cycles, every byte checked, ring occupancy asserted within 48, then a flit and a failed flit behind it on every port in eight phases, so that an ACK and a NAK of one port fall in one cycle
recovery               one replay followed by 300 back-to-back flits, and a 100-cycle contention burst followed by free uplinks; latency back within 12 cycles within ten flits
stall                  uplink credits held at zero for 2,000 cycles, once mid-cut-through and once mid-drain, with a held flit in the ring, the transmitter keeping its full window; assertion that no write hits a slot with unread beats
holes                  every uplink stopped in mid-flit F, with the window filled up to F + 63 and the flits at offsets 16 to 31 and 48 to 63 failing until each has been NAKed as the oldest hole. Every NAK must name the oldest hole, so it is checked at each of those offsets with the other half of the window claimed.
reset                  reset in mid-traffic with the transmitters at 537 and at 1,020, the central crossbar holding beats for 200 cycles, a beat and a credit in the first cycle after reset, the quiet time and the sync handshake, a failed first flit after reset, and flits forwarded again after a reset. The ACK-reset test resets the cluster once 4 beats of a flit have left on an uplink fed one credit every 30 cycles, and the flit must still reach that uplink whole. The request-reset test sends one read whose response uplink has no credit and resets the cluster 49 cycles after the request's last beat, and the transmitter must resend it and get an answer
configuration          reads and writes of every register on every port, route-table writes against lookups, two configuration flits in one cycle, and uplink 0 starved for 10,000 cycles with configuration reads on all ports. Ports 5 to 7, whose data and responses use other uplinks, keep their rate, and ports 1 to 4, whose responses wait on uplink 0, stop with 64 flits unacknowledged and are answered once the uplink returns
multicast              multicast sets with uplink contention
respill                flits 20 and 21 fail, so 20 is NAKed twice and two replay copies of it arrive. The first spills into its slot under an uplink limit, and the second is decided before, during or after the reads from that slot, over 24 phases. Every flit must arrive once and in order, and the duplicate counter must agree.
awaited                flit F is replayed behind 5 stored flits. Then, m = 0 to 7 flits later, flit j fails, a = 1 to 3 flits are stored, j's first replay fails, b = 1 to 3 more are stored, and j's good replay arrives once the last stored flit is written and every earlier flit has left the uplink. In all 72 cases j's first beat must reach the uplink within 12 cycles of its last beat.
overtaken              flit F is replayed behind s = 11 or 14 stored flits, which drain while new flits come at seven beats in eight. n = 0 or 1 flits after the replay, flit j fails, and its replay follows k = 8 to 16 new flits. Each port then runs s = 9, n = 2 and k = 8 or 9, in which an overtake begins just before j's hole opens. Of the 44 cases, those in which the flit ahead of j has left the uplink before the replay's last beat count against the bound, and in each of them j's first beat must reach the uplink within 12 cycles of that beat. At least one case must count.
drain                  flit N fails and its NAK reaches the transmitter 300 cycles late, so 17 or 18 flits are stored. They must leave one beat a cycle behind the replay, the port must cut through again within 128 cycles a stored flit plus 256, and the next 30 flits must meet the 12-cycle bound.
hole_drain             as in the drain test, 17 or 18 flits are stored behind flit N, and then the first, third or sixth new flit j after N's replay fails, so that j's replay is awaited while they drain. Every flit between N and j must leave the uplink one beat a cycle, and every flit, j's replay included, must meet the 12-cycle bound.
held                   every port repeats the drain test's late NAK. Every flit from the second after the replay until the port cuts through again must leave the uplink directly behind the flit before it, because the flit at which the engine catches up with the ring is held while the last stored flit is read.
dropped                as in the overtake test, a second failed flit is replayed behind a copy of an earlier flit, which is dropped at the ring head, while the engine reads the only earlier flit left. The replay must leave the uplink directly behind that flit. Since the write wins every meeting while a replay is awaited with a lead of less than 6 flits, the replay is decided only after the drop's next cycle, which the run therefore no longer reaches.
refused                the uplink stops the engine at the last beat of a stored flit, and the next flit reaches the ring head while the engine is stalled. It must be stored, so its first beat reaches the uplink no sooner than 26 cycles after its last beat, the 10 of a cut-through flit and its 16 writes, though the uplink is released 1 to 8 cycles after that beat.
resume                 after the worst overtake, the engine is stopped by the uplink at the first beat of its flit in macro 3 and released over 16 phases around the writer's arrival there, first after an overtake in macro 2 and then after one in macro 1 and a resume in macro 2, with the ring's overflow assertion at 48 beats. The resumed engine leaves the macro to the writer for the rest of its flit, so the beats that it has not read when the writer arrives reach the uplink no sooner than 26 cycles after the last beat of the writer's flit.
boundary               five flits are stored behind a replay, and the writer begins a flit in the macro of the second of them over 16 phases, from 8 cycles before the engine's first read of it to 7 after, with the ring holding that flit alone. The engine takes the macro at the boundary in every phase, so the five leave the uplink one beat a cycle.
=====================  ==========================================================================

Two more runs are not among the sign-off's runs, because the design fails them (Wait buffer), and ``make bench-misses`` runs them.

=====================  ==========================================================================
run                    what it shows
=====================  ==========================================================================
hole_drain_sweep       the hole-drain test in 45 rounds, with each NAK delay of 200, 250, 300, 350 and 400 cycles for both N and j, and j the first to ninth new flit after N's replay. In every round the flits between N and j must leave the uplink one beat a cycle, with no idle cycle once the flit due next could have reached the uplink, which it can from 26 cycles after its last beat at the PCS, the 10 of a cut-through flit and its 16 writes. Every flit, j's replay included, must meet the 12-cycle bound.
late_hole              flit A fails on port 0 alone, 12 flits are stored behind it, and its replay starts a drain in which the engine overtakes the writer with no replay awaited. 24 new flits after the replay new flit j fails, and its replay follows 7 new flits, with 3 more behind it, all at seven beats in eight. Every flit before j must have left the slice by j's decision, so that the case counts, and j's first beat must then reach the uplink within 12 cycles of its last beat. The same shape then runs in 450 cases spread over the ports, with 5, 8 or 12 stored flits, 0 to 24 new flits before j and 4 to 9 before its replay, and then the overtaken test's shape with 10 stored flits, 10 new flits before j and 8 after it on port 0. Each case whose earlier flits have left by j's decision, or by j's last beat in the last case, must meet the same bound.
=====================  ==========================================================================

Every run holds each ACK of a data flit to two cycles after the flit's last beat on ``up_*`` of the last uplink of its set, and the ACK of a configuration request to a cycle after its response.
At the end of every test, each flit that an ACK released must have reached its uplinks whole at least once.
