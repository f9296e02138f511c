Current-LLR design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it.
Every finding from R1 to S3 was fixed in the specification before the RTL was written, and each names the test or run that covers it.
Findings R1 to R11 come from the first review of the plan, and S1 to S3 from a second one.
S4 and S5 are two further cases of the plan, first built as testbench runs once the RTL existed. S4 needs no change. S5 failed on the RTL, and its fix changed the wait buffer and the specification's definition of streaming.
S6 to S8 were found in RTL simulation of the cluster after the first layout. S6 changed R6's fix, and S7 and S8 the wait buffer's arbitration.
L1 was found when the slice was first routed. It changed the floorplan, so it was worked through against the plan in the same way.
The test names are the testbench's runs (``+test=NAME``), described under Verification plan in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - high
     - With reads always winning a macro, an engine that overtakes the ring's writes blocks them for the rest of its flit and again in the next macro, up to 31 cycles, and a 36-beat ring overflows. An engine slowed to half rate by contention also holds the writer to half rate, so the ring grows without bound.
     - A read wins a macro only while the engine streams (it has requested a read in every cycle since it finished its previous flit), and it takes the writer's macro at a flit boundary only while the ring holds at most 20 beats. The ring holds 48 beats: the 20 at which an overtake may start and the 27 that the overtake adds. Striping a flit over all four macros was not taken, because the requirements fix interleaving by flit.
     - ``overtake`` (one NAK with at least 8 flits stored, the replay shifted over 16 phases) and ``contention`` (two ports on one uplink for 3,000 cycles), with every byte checked and an RTL assertion that the ring never overflows; ``drain`` (stored flits leave one beat a cycle behind a replay, and the port cuts through again) and ``awaited`` (a replay that the port waits for leaves within 12 cycles); the pipeline model with per-macro arbitration and a refusing egress.
   * - R2
     - high
     - A stored flit can be read only after its last beat is written, and the next verdict comes 18 cycles later, so the engine is never free and every later flit is stored. At full rate the port never returns to cut-through and latency stays near 26 cycles.
     - When the only older flit is the one being forwarded, the next flit in order waits at the ring head for at most 16 cycles and is then cut through.
     - ``recovery``: one replay followed by 300 back-to-back flits, with latency back within 12 cycles within ten flits; and a 100-cycle contention burst followed by free uplinks, where the bound is ten flits after the backlog has drained, since the 8:7 speedup wins back only about 2.3 cycles a flit; a flit is not excused as contended only because its predecessor was stored.
   * - R3
     - high
     - An ACK at the forward decision frees a slot that still holds unsent beats. A cut-through flit spills into its slot, the uplink stalls for about 1,200 cycles, and flit seq + 64 overwrites the slot, so a corrupted flit leaves unchecked.
     - ``next_fwd`` advances only when the flit's last beat has left the ring or its slot, and the flit's ACK waits until that beat has also left the landing buffer.
     - ``stall``: uplink credits held at zero for 2,000 cycles, once mid-cut-through and once mid-drain, with the transmitter keeping its full window; an RTL assertion that no write hits a slot with unread beats; the message model with slot release as a step.
   * - R4
     - high
     - A cluster reset in mid-traffic clears the sequence state while the far transmitter keeps its own, so every later flit is discarded and no ACK or NAK is ever sent.
     - After reset a port is unsynchronized and loads its sequence state from the transmitter; see S2 for the handshake that replaced loading it from the first good flit.
     - ``reset``: reset in mid-traffic with the transmitter at 537 and at 1,020 (wrap) and a beat in the first cycle after reset; ACKs must resume and later flits arrive in order.
   * - R5
     - high
     - Uplink credit counters reset to a fixed value are wrong after a cluster reset, because the central crossbar still holds beats and returns credits, and partial flits never get their last beat.
     - ``up_reset`` is high while the cluster is in reset. The central crossbar drops this cluster's partial flits and holds its credits meanwhile, and returns its full credit afterwards. The counters start at zero.
     - ``reset``: a central-crossbar model that holds beats for 200 cycles, and a credit in the first cycle after reset; no overrun, and every credit back in use.
   * - R6
     - medium
     - Configuration responses on one fixed uplink, with requests held at the landing head, stop every port that receives a configuration flit whenever that uplink is starved.
     - The configuration unit moves a request into a per-port register at once, and the response goes on the uplink that the request names. Since S6 a request's last beat waits at the landing head until its response is granted, so a starved response uplink stops the ports whose requests name it, and only those.
     - ``config,starve``: uplink 0 starved for 10,000 cycles with a configuration read on every port; ports 5 to 7, whose data and responses use other uplinks, keep 126 Gb/s, ports 1 to 4, whose responses wait on uplink 0, stop with 64 flits unacknowledged, and nothing is lost.
   * - R7
     - high
     - A failed replay advances ``next_new``, so a new flit that fails next is NAKed with a number one too high (fail 5, fail its replay, fail 10 gives NAK 11), and flit 10 waits for the timeout.
     - While a hole is outstanding, a failed flit is taken as the awaited replay: the oldest hole is NAKed again and ``next_new`` stays.
     - ``replay``: fail 5, fail its replay, fail 10, checking every NAK number and that 10 is NAKed before the timeout; the message model with both orders.
   * - R8
     - medium
     - Rotated by 90 degrees, the macros' M4 supply stripes run parallel to the slice's M5 straps, and at the platform's 5.4 um strap pitch about 59% of macro positions leave one supply without a via.
     - The M5 strap pitch is a multiple of 0.768 um and every macro origin sits on that grid. The top's M8 straps cross each macro row.
     - The floorplan check in CI counts M4-to-M5 vias per macro and per net; slice IR drop within its share; LVS.
   * - R9
     - high
     - Single-point bumps 50 um apart cannot hold the drop over the macro strips at the row boundaries (16 mW in 168 by 41 um, about 3.2%).
     - Bumps are modelled as pad footprints on M9, with a bump row per rail or wider M8 straps over the strips. The 3% limit is split into 0.8% for the slice and 2.2% for the cluster.
     - Sign-off IR drop on ``llr_cluster`` with the bump footprints and the workload's activity, with the worst drop over the strips reported per rail.
   * - R10
     - medium
     - A 2,400-cell FEC decoder cannot find the error position in one cycle at SS, which takes the NAK path's only spare cycle.
     - The decoder is budgeted at 4,000 cells and uses logarithm tables, keeping the verdict in cycle 5 of the specification's data-flow table.
     - Trial synthesis and placement of the decoder at SS with the slack of its position stage; ``nak_latency_cycles`` on the gate-level runs.
   * - R11
     - medium
     - The cell budget left out hold repair at the macros (556 inputs needing 50 ps, about 2,800 buffers a slice), and ``EGRESS_DEPTH`` moves the count by only -400 to +800 cells.
     - The macros are clocked about 60 ps ahead of the registers that drive them. ``EGRESS_DEPTH`` is still set within 6 to 12, and the planned size is then corrected with its reason. The outline is derived at RTL freeze from the placed area after scan.
     - Trial placement report of hold buffers at the macro inputs; trial synthesis counts in runs/; the CI floorplan check holds placed utilization to 53%.
   * - S1
     - high
     - A flit held at the ring head for the engine waits without limit if the egress stalls the engine, while the ring gains seven beats in eight cycles and overflows about 32 cycles later.
     - A flit is held only while the engine keeps moving and the ring holds at most 32 beats. In the first cycle in which the egress refuses the engine a beat, or the ring passes 32 beats, the held flit is written into its slot and drained later. The pipeline model showed that the refusal rule alone still lets repeated spills grow the ring, which the limit stops. A limit of 20 beats was tried first and stopped the return to cut-through after a replay (``latency`` and ``recovery`` runs).
     - ``stall``: credits withdrawn while a flit is held; the RTL ring assertion; the pipeline model with a refusing egress.
   * - S2
     - high
     - After a cluster reset the transmitter may have stopped with 64 flits unacknowledged and has no timeout, so a port that waits for a good flit hangs. After a shorter reset, a first flit that fails is never NAKed and is lost once the next good flit loads the sequence state.
     - A port leaves reset unsynchronized, drops every flit for one retry timeout, and then sends a sync request, repeated on the retry timer. The transmitter answers with a sync flit that carries its oldest unacknowledged number, which loads ``next_fwd`` and ``next_new``, and resends from there. The quiet time was added after the message model found a stale sync flit from before the reset hanging the port.
     - ``reset``: the sync handshake after a reset in mid-traffic, and a failed first flit after reset; the message model with resets.
   * - S3
     - high
     - The last flit of a burst fails while a NAK is outstanding and is taken as the awaited replay. The replay then arrives, no hole remains, and the lost flit is found only when a later flit arrives, which may never happen.
     - The port records that a failed flit was taken as a replay. Once no hole remains, the retry timer NAKs ``next_new`` until a new flit arrives, and the transmitter ignores a NAK for a number that it has not sent.
     - ``replay``: flit 5 fails, the last flit 6 fails, and 6 must arrive through the retry; the message model.
   * - S4
     - high
     - A second replay copy of flit 20 arrives while the first copy, spilled into its slot by an uplink stall, is still leaving the slot. Taken as new, it would send 20 twice, and a drop that upset the engine's order would skip flit 21.
     - None needed. The claimed bit of slot 20 stays set, and ``next_fwd`` stays at 20, until the last beat of the first copy has been read, so the second copy is a duplicate before and after that read and is dropped at the ring head in one cycle. Flit 21 is held behind the read or stored, and leaves next.
     - ``respill``: 20 and 21 fail, so 20 is NAKed twice (the failed 21 is taken as the awaited replay). An uplink limit spills the first copy at beats 2 to 15, and the second is decided before, during and after the reads from the slot, the cycle of the last read included, over 24 phases. Every flit arrives once and in order, every byte and ACK is checked, and the duplicate counter matches. Passes, with the ring at 19 beats at most.
   * - S5
     - high
     - After the worst overtake, the engine is stopped by the egress at the first beat of its flit in macro 3 and resumes one cycle before the writer reaches that macro. Having read the macro in the previous cycle, it counts as streaming and holds the writer off for its whole flit. After R1's 31 cycles the ring was estimated at about 56 beats. In the RTL an overtake at full speed holds the writer for 15 cycles in one macro, and one resume adds 15 more, for a peak of 43 beats. The second hold of R1's 31 cycles came in these runs only from a resumed engine, and with it the ring fills and a write hits it full. Each resume adds about 11 beats, so an engine slowed by the egress can hold the ring after all.
     - A read streams only while the engine has requested a read in every cycle since it finished its previous flit, so a resumed engine yields the macro to the writer for the rest of its flit. A streaming read takes the writer's macro at a flit boundary only while the ring holds at most 20 beats, so an engine that falls one macro behind the writer after a resume cannot overtake again before the ring has drained. The specification's definition of streaming changed with it.
     - ``resume``: an overtake in macro 2 with the engine stopped in macro 3, then an overtake in macro 1 with resumes in macros 2 and 3, the last release swept over 16 phases around the writer's arrival each time, with every byte and ACK checked and the ring's overflow assertion. Before the fix the first part peaked at 43 beats and the second overflowed the ring at bench cycle 3,638. With the current rule the run passes at 43 beats, and checks that the beats of a resumed flit that were not read before the writer arrived follow the writer's flit. The ``overtake`` run's ring peaks at 43 and the workload's at 19. Ring peaks come from ``make bench-peak``.
   * - S6
     - high
     - A configuration read of port 0 is answered on uplink 6, which has no credit. The request's last beat leaves the landing buffer for the configuration unit at once, its credit gives the ACK 27 cycles after its last beat at the PCS, and the transmitter releases it. A reset 20 cycles later loses the request in its register, and it is never answered.
     - A request's last beat stays at the landing head until the port's request register is free, which is when its response has been granted, so the request's ACK follows its response on ``up_*`` by at least three cycles. A port whose response waits on a starved uplink therefore stops, and R6's fix holds only for the other ports.
     - ``reset,ack_reset,request_reset``: that read, reset 49 cycles after its last beat, must be resent and answered; every run holds a request's ACK to after its own response; ``config,starve`` as for R6.
   * - S7
     - high
     - Flit F fails and 14 flits are stored behind it. While they drain behind F's replay, new flit j fails and 12 flits are stored behind it. An overtake in the wait buffer holds the writer back for about 30 cycles and the ring grows to 43 beats, all of newer flits, so j's good replay, which arrives when every earlier flit has left, is decided only after they are written, 26 cycles after its last beat at the PCS against the bound of 12.
     - While a replay is awaited, with a lead of D flits from the engine's flit, its own included, to the oldest hole, a streaming read takes the writer's macro only if 2D plus the beats of the writer's flit not yet written is at least 28, and keeps a macro against the writer only if D is at least 6, or 13 in and just after an overtake begun before the hole opened. The writer then catches up on an overtake while those flits leave, before the replay can count against the bound (specification, Derived sizes, RX ring).
     - ``overtaken``: 36 cases of 11 or 14 stored flits, 0 or 1 new flits before j and 8 to 16 after it, at full input rate, and 8 of 9 stored flits, 2 before j and 8 or 9 after it, where an overtake begins just before j's hole opens; each case whose earlier flits have left by the replay's last beat must meet 12 cycles. ``awaited``, ``drain``, ``hole_drain`` and the pipeline model with the same rule.
   * - S8
     - high
     - Flit N fails and 17 flits are stored behind it, with the PCS at seven beats in eight. The first new flit j after N's replay fails too. While j's replay is awaited, the write wins every wait-buffer meeting, so the 17 flits leave with 2 or 3 idle cycles after each, which is the input rate, and the port's backlog ahead of and behind the hole stops shrinking while any replay is awaited.
     - The limits of S7 in place of a write that wins every meeting. An engine that meets the writer with a long enough lead overtakes it, and only the flits of an engine that meets it closer to the hole leave at the input rate, each 2 or 3 cycles late. No rule meets both S7 and S8 on every input: an engine that wins every meeting drains every round of the sweep below at one beat a cycle and leaves j's replay 13 to 26 cycles late in 9 of its 45 rounds, so S8 is open for the rounds with a short lead, and S7 for the cases of ``late_hole``.
     - ``hole_drain``: the case above with j the first, third and sixth new flit after N's replay; the flits between N and j must leave one beat a cycle, and every flit meet the 12-cycle bound. ``drain``, ``overtaken`` and the pipeline model. ``hole_drain_sweep`` (NAK delays of 200 to 400 cycles, j the first to ninth new flit) and ``late_hole`` fail and run apart.
   * - L1
     - high
     - Turned on their side (R90, R270 or either mirror), the SRAM macros' first read-data pin (``rd_out[0]``, 0.048 um from a corner of the macro) gets no access point in the router (DRT-0073), so the slice cannot be routed. A single macro in an empty die fails the same way in all four turned orientations and at every offset tried against the M5 tracks, with M6 and M7 allowed too, and passes upright (R0, MX, MY, R180). This also makes R8 moot.
     - The macros stand upright in one row along the west edge, mirrored so that their pins face east, each followed by a 13.1 um routing channel without rows, with bands of 13.5 um above and below the row under a soft placement blockage. Channels of 8.7 um with rows in them were tried first and the detailed router could not leave the macro pins (DRT-0255). Upright, their M4 stripes cross the M5 straps, so every strap over a macro meets stripes of its own net.
     - Pin access and routing of the slice; the floorplan check in CI (orientation, channels, bands, M4-to-M5 vias per macro and net); sign-off routing and LVS.
