# Current-LLR

Current-LLR is the receive link-layer cluster of a scale-up switch, in ASAP7 at 1.125 GHz (889 ps).
It terminates eight ports of 256-byte flits, corrects each flit's three interleaved Reed-Solomon codewords, checks its CRC-64 and sequence number, forwards good flits cut-through, and keeps link-level replay order with a 64-flit wait buffer of four SRAM macros per port.
A spine crossbar switches the flits onto eight uplinks toward the central crossbar.
The port slice `llr_slice` is one hardened partition placed eight times in the top level `llr_cluster`.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the model checks in [doc/models.rst](doc/models.rst), the constraints in [doc/constraints.rst](doc/constraints.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst), the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst) and the notes for placing the cluster on the die in [doc/integration.rst](doc/integration.rst).

The RTL was frozen at commit b7e25a9, and the slice outline with it: die 224.64 x 112.32 um, core 224.64 x 111.24 um (24,989 um2), 52.7% utilized after scan (specification, Floorplan and clocking).
The four wait-buffer macros stand upright in one row along the slice's west edge, pins east, each followed by a 13.1 um routing channel, with their origins on the M4 track grid so that the router reaches every pin; turned on their side, their first read-data pin cannot be reached at all (design review, L1).

![routed slice](runs/llr_slice_route11.png)

The routed slice after its ECO and threshold swaps (routing run 11 of [runs/slice_route.rst](runs/slice_route.rst) with the fourth ECO configuration, judged by whole slice run 11, drawn by `flow/lib/image.py` from the final DEF): the macro row and its channels on the west, the RX ring's dense wiring in the middle, the rest of the logic east of it, all signal pins on the east edge.

## Targets and results

The design is not signed off.
Every figure below names the run that made it; the SRAM has a typical view only, so slack that involves it is an estimate.

| target | required | measured | run |
|---|---|---|---|
| port rate, sustained workload | at least 126 Gb/s | 126.0 Gb/s on the RTL (commit cdb76a6) | testbench `workload` (`signoff run --only bench`, CI) |
| forward latency without contention | at most 12 cycles | 12 cycles on the RTL: the largest of every run over the flits that met no contention shown in the run, replayed and stored flits included (`latency` and `recovery` 12, the `overtake` run with `drain` and `hole_drain` 11, `workload` and the `respill` run 10), within which are 10 for the 72 replays that a port waits for (`awaited`) and 10 for the 26 of 44 replays awaited during a drain whose earlier flits had left (`overtaken`); missed in `late_hole`, run apart, with an awaited replay at 14 cycles and another at 13; the gate-level runs on the routed netlists (10 cycles, whole slice run 2 and whole cluster run 2) timed only cut-through flits, on the RTL before the ACK and wait-buffer mends, and have not run since | `make bench-quick` at commit cdb76a6, `make bench-misses` on the same RTL ([doc/plan.rst](doc/plan.rst), Verification plan) |
| NAK latency | at most 9 cycles | 8 cycles on the RTL; 8 on both routed netlists of the RTL before the mends | `make bench-quick` at commit cdb76a6; whole slice run 2, whole cluster run 2 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; passes in CI on both levels | whole slice sign-off runs 1 and 2 |
| setup at SS, slice | 0 at sign-off | -27.055 ps in the functional mode on 4 endpoints, the worst `scan_in[3]` into a counter's scan input (-19.1 ps by the flow after the threshold swaps); +1.266 ps on the RTL of commit 82342d8 (whole slice run 13) | whole slice run 15 (recorded), on slice routing run 22 ([runs/signoff.rst](runs/signoff.rst), [runs/slice_route.rst](runs/slice_route.rst)) |
| hold at FF, slice | 0 | +2.017 ps in both modes, with no last hold repair in the layout, whose routing did not finish; the two earlier builds of this RTL missed by 2.568 and 0.384 ps | whole slice run 15 |
| setup and hold, cluster | 0 | routed and extracted: -31.7 ps setup at SS after the threshold swaps (36 endpoints, a slice's `eg_valid` into a landing entry's clock-gate enable; -67.5 ps before them), -7.9 ps hold at FF (9 endpoints, `scan_in` ports into landing entries) and -0.6 ps at `rst_n` at SS | whole cluster run 4 on cluster routing run 9 ([runs/signoff.rst](runs/signoff.rst), [runs/cluster_route.rst](runs/cluster_route.rst)) |
| detailed routing | routed, no violation | slice: no router violation in the layout of routing run 22 (the last hold repair's unfinished routing was not kept), and the sign-off routing, DRC and LVS checks pass on its final database and GDS (whole slice run 15); cluster: global routing leaves 172 overflowed edges and the router ends with no violation after ten passes, and the sign-off routing, DRC and LVS checks pass | whole slice run 15, whole cluster run 4 ([runs/signoff.rst](runs/signoff.rst)) |
| whole sign-off run | SIGNOFF PASS | slice: SIGNOFF OPEN, 25 checks pass, slack open (setup above), clocks open (2 register clock pins at 104.93 ps of slew at TT against 60, behind a leaf wire that detours round an M5 strap pair) and electrical open (2 pins at 320.8 and 320.3 ps against 320 at SS) (whole slice run 15, recorded, on routing run 22); cluster: SIGNOFF OPEN, 24 checks pass, ir, slack, clocks, electrical and levels open, each under its row in `signoff/pending`; the cluster's from `make signoff` with an empty build folder | [runs/signoff.rst](runs/signoff.rst), slice run 15, cluster run 4 |
| slice utilization | 53% | 52.7% placed after scan, when the outline was fixed; 57.71% on the final layout after the tree, hold buffers and ECO (own check fails there) | `make targets-outline-llr_slice` on slice routing run 11, fourth ECO configuration |
| slice outline | 2:1, fixed at RTL freeze | 224.64 x 112.32 um, frozen with the RTL at b7e25a9 | specification, Floorplan and clocking |
| channels between partitions | at most 10 um | 8.64 um between slice rows (own check passes) | `make targets` in `make signoff` (cluster routing run 9) |
| SLVT share | at most 32% of cells | slice 7.0% and cluster 9.6% after the threshold swaps | `make targets-slvt-llr_slice` on slice routing run 11; `make targets` in cluster run 4 of `make signoff` |
| clock tree | SRAMs about 60 ps ahead at FF | slice, routed and extracted: register skew 72.9 ps at SS, SRAM leads 51.8 to 55.8 ps at FF (own check passes; the ECO adds a register delay buffer until the lead reaches 55 ps on the extracted clock); cluster: port register skew passes at sign-off, but the slices are +50.4 ps off the top's mean arrival at SS against 30 (own check fails) and 33 clock pins exceed the clock slew limit at TT | `make targets-clock-llr_slice` on slice routing run 11; `make targets` in `make signoff` (cluster routing run 9); whole cluster run 4 |
| M4-to-M5 vias per macro and net | at least one | 327 to 440 each | `flow/llr_slice/pdn.tcl` report, slice run 5 |
| static IR drop | 0.8% slice, 2.2% cluster | slice 0.51% (3.6 mV), fed over its M5 pin shapes; cluster, fed from its bump footprints: VDD 3.99% and VSS 4.19% (whole cluster runs 2 to 4), only at the eight slices' nodes, where the analysis feeds each slice about its middle line (a `tool:` row); every cell of the top within 2.2% (VDD 1.8%, VSS 2.2%); the own analysis with the slices' current spread along their straps puts the slices at 0.67% and 0.80% but fails on the top's cells at 2.46% on VSS (VDD 1.83%) with its default activity; the M9 straps have since been widened for that drop, and neither analysis has run on the new grid | whole slice run 5; whole cluster runs 2 to 4 ([runs/signoff.rst](runs/signoff.rst)); `make ir-spread` in `make signoff` (cluster routing run 9) |
| scan shift | every chain flushed | slice: four chains of 2,575 or 2,576, all four pass; cluster: 40 of 40 chains on its final netlist; a broken chain fails alone | `make scan-sim-final` in `make signoff`; `make scan-sim-slice`, `make scan-sim-cluster` for the broken chain |
| no unknown control output after reset | four-state simulation | passes on both final netlists | `make targets` in `make signoff` |
| flat timing | slice budgets in every orientation | FAIL on the final netlists and SPEFs: setup -41.7 ps at SS (func, TNS -0.85 ns), hold -9.1 ps at FF (func) and -6.1 ps (shift); eg_credit, rst_n, scan_en, scan_in and scan_out hold their budgets in both orientations, while the egress outputs take up to 774.8 ps against 490, txl_* 710.9 against 440, rx_* inputs 574.6 against 510, cfg_req_* 282.4 against 250, cfg_rsp_* 347.5 against 210, and every port up to 3,298.6 ps against 3,000 in the shift mode | `make flat-timing` in `make signoff` (cluster routing run 9); `make flat-timing-selftest` |

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` and, beside it, `--only coverage` on both levels (90% of lines and branches), synthesizes both levels, takes the slice through detailed placement with the CI checks of the flow (unconstrained endpoints, SDC objects that match nothing, illegal macros, unconnected supplies), runs `signoff run --early` on the placed slice and on the synthesized cluster, stitches the slice's scan chains beside the slice's early run, and holds the stitched slice to its floorplan and scan targets with `scripts/check_floorplan.py`.
It ends with a line `N passed, N failed`.

The scan targets are four chains, each from `scan_in[c]` to `scan_out[c]`, whose lengths differ by at most one flop, with every scan flop on a chain, no scan input tied or open, and each chain's last flop within 80 um (Manhattan) of its `scan_out` pin.
The slice keeps 169 ps for `scan_out`, of which 142 ps remain after the uncertainty. On the placed slice at SS, an `SDFHx1` takes 58 ps from its clock to a lightly loaded output and the pin buffer (`BUFx2`) 39 ps, which leaves 45 ps for the wire, and the fastest repeated wire of the constraints manual (142 ps for 250 um on M5) covers about 80 um in that time.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | builds both levels to GDS and their views, runs a whole `signoff run` of each level (the slice's beside the cluster's build), then `make own-checks` beside the cluster's run |
| `make own-checks` | the project's own checks on the final layouts: scan shift through every chain (`scan-sim-final`), outline and utilization, channels, SLVT share, clock arrival and skew, the four-state reset simulation (`targets`), flat timing (`flat-timing`) and the cluster's IR drop with the slices' current spread (`ir-spread`) |
| `make gds-slice views-slice`, `make gds-cluster` | the slice through routing, its ECO stage for hold (`flow/lib/eco.tcl`), the slew and load stage (`flow/lib/drv_repair.tcl`), threshold swaps (`flow/lib/vt_swap.tcl`), the last hold repair on the final wires (`flow/lib/hold_eco.tcl`), extraction and GDS, and its views per corner; the cluster with its bus stage (`flow/llr_cluster/buses.tcl`) through detailed routing (at most sixteen passes), the same ECO, slew and load, threshold swap and hold stages, extraction and GDS |
| `make handoff` | both levels to their final layouts and views, copied into one folder a level, `build/handoff/llr_slice/` and `build/handoff/llr_cluster/` (GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the SDC of both modes), then the cluster's timing views read back in OpenSTA against its port budgets (`make handoff-check`) |
| `make ir-spread` | the cluster's static IR drop with each slice's current drawn along its straps, from the final DEF and the bump plan |
| `make targets-selftest`, `make flat-timing-selftest`, `make ir-spread-selftest`, `make floorplan-selftest` | each own check run on its bad inputs, which must fail (for the floorplan check: the unstitched slice, a chain dropped, chains unbalanced, a chain ending 178 um from its pin, no database, a file that is not one) |
| `make stitch-slice scan-sim-slice`, `make stitch-cluster scan-sim-cluster` | scan chains stitched by location and the shift simulation, with a broken chain that must fail |
| `make synth`, `make place-slice`, `make place-cluster` | synthesis and placement |
| `make gl-final` | the testbench's `latency` and `workload` runs on the routed cluster netlist with the routed slice netlist in its eight places, on the kit's cell models (part of `make own-checks`) |
| `make bench-naks` | the `config` run with every port's NAKS counter preloaded to 0x07FFFFFD through the hierarchy, which reads 0x08000003 back and catches the mutant on bit 27 |
| `make bench-misses` | the testbench runs that the design fails, outside CI and the sign-off: `hole_drain_sweep` and `late_hole` |
| `make unit`, `make bench-quick`, `make model` | unit benches, the testbench without the sign-off command, the Murphi models (outside CI) |

## Tools

- `signoff`, the project's sign-off command, installed on the machine (`/usr/local/bin/signoff`); only its SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (the reset simulation), KLayout (GDS and pictures), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.
- rumur (Debian package `rumur`) and a C compiler for `make model`.

## Closed and open

Closed: the specification and interface manual, the review table, both Murphi models, the full-size RTL of both levels, frozen at b7e25a9 and changed since, each time for a recorded cause with the outline kept: the landing buffer clocks its free entry every cycle, so that `eg_valid` no longer ends at a clock-gate enable (whole cluster run 4's worst setup path), and the wait buffer lets only an engine that has requested a read in every cycle since its previous flit keep a macro from the writer (review case S5), and lets it take the writer's macro at a flit boundary while the RX ring holds at most 20 beats, so that stored flits leave at one beat a cycle behind a replay and an awaited replay is not held behind newer flits (review case R1), a flit's ACK waits until its last beat has left the landing buffer, so that a reset can no longer lose a flit that the transmitter has released, and replay taken stays set until a new flit shows that no new flit is lost, so that the last flit of a burst is NAKed by the retry timer, a configuration request's last beat waits at the landing head until its response has been granted, so that the request's ACK never releases a request that a reset can still lose (review case S6), and while a replay is awaited the engine takes the writer's macro only with a lead over the hole long enough for the writer to catch up before the replay can arrive, so that an overtake begun while a replay is awaited no longer holds the replay behind newer flits (review case S7, still missed where an earlier overtake had left the writer behind) while the flits ahead of the hole still leave one beat a cycle unless the engine meets the writer close to the hole (review case S8, open), the testbench with its twelve runs, coverage in CI, the slice routed to GDS with its views, the scan chains of both levels stitched and simulated, the bus plan with the routed cluster's latencies, and the project's own checks (outline, channels, SLVT, clock, reset simulation, flat timing) with their bad inputs.

Open (each miss of the sign-off command stands in `signoff/pending`):

- The top's layouts and sign-off runs are of the RTL of commit 82342d8, before the last six changes: the ACK timing, replay taken, the wait-buffer arbitration at a flit boundary, the configuration request's ACK, and twice the arbitration while a replay is awaited (first the write winning every meeting, now the engine's lead over the hole, review cases S7 and S8). The last finished layout of the slice is slice routing run 22, of the slice RTL of commit cdb76a6 (commit b6fdea6 built from synthesis on), judged by whole slice run 15 (recorded): SIGNOFF OPEN with 25 checks passing and slack, clocks and electrical open, each under its row in `signoff/pending`. The last finished layout of the top is cluster routing run 9 (whole cluster run 4), of the RTL of commit 82342d8, and no layout of the top is of the current RTL. The table's figures name their runs: the slice's sign-off rows are run 15's, the rest of the slice's layout rows and the cluster's are of the RTL of commit 82342d8. In run 15 setup at SS is -27.055 ps at `scan_in[3]` into a counter's scan input; hold passes at +2.017 ps, but only because the slew and load stage's reroute left it positive, since the last hold repair (`flow/lib/hold_eco.tcl`) could not route its 10 buffers: its routing stopped on DRT-1231 at a ring register's `D` pin, routed that ring bus net again from scratch and ended with 388 violations, so both passes kept their input (slice routing run 21 missed hold by 2.568 ps and another build of commit 34b74d8 by 0.384 ps). Two ring registers read 104.93 ps of clock slew at TT against 60 ps: with the slice's clocks on M2 to M5 the detailed router still took their leaf wire 30 um north to cross the M5 strap pair at x 129.5 um, where the grid has a via stack to the rails at every row, inside the RX ring's wiring; a clock buffer beside the two registers, tried in the last hold repair, could not be routed and was taken out. Two pins are 0.8 and 0.3 ps over the 320 ps slew limit at SS after the slew and load stage's reroute. Slice routing run 19, of the slice RTL before the lead rule, routed clean, but its ECO's marker rounds took the router from 30 to 180 violations and left -316.6 ps of setup on the extracted wires, so the ECO and the slew and load stage now give the slice's router thirty passes before a marker round. The ECO's split rule puts a repeater halfway to a split buffer that stands more than 25 um from the driver, after slice routing run 14 showed 560 ps of slew at such a buffer's input. On the top, the uplink credit inputs had no window for delay cells in cluster trials 2 to 7: hold at FF needs about 76 ps of data delay and setup at SS allows about 174 ps, since the 5% OCV on about 640 ps of clock insertion takes about 60 ps from each check, a cell is about 2.4 times slower in the setup check than in the hold check, and the locked limits hold the minimum input delay of `up_*` at 0 ps; global routing of trial 4 ended at -49.3 ps. The top's tree stage now first moves each credit port buffer along the pin row until the wire from the pin to the credit register's reset gate is 170 um long, as uplink 7's 190 um path, which met both checks. On placement parasitics this gave every credit path a window (cluster trial 9 on slice tree views: hold +2.2 to +9.4 ps and setup +9.8 to +46.8 ps, against -43.6 ps of hold before). Global routing of that trial ended at -41.2 ps of setup (trial 4: -49.3 ps), -12.2 ps of hold and 23 overflowed edges: six credit paths now have a window on global routes, but those of uplinks 2 and 4, whose reset gates stand under their pins, are still short of one by 20.1 and 14.1 ps, and the hold repair spends the windows of the others, so the credit inputs are not yet closed ([runs/cluster_route.rst](runs/cluster_route.rst)). The top's tree stage also moves a register more than 30 um from its leaf buffer to a nearer leaf (trial 5: register clock pins over 60 ps of slew at TT from 8 to 0).
- Slice, before the current RTL: whole slice run 13 (recorded, on slice routing run 13, the flow of that time rebuilt from synthesis on an empty build folder) is SIGNOFF OPEN with 27 checks passing, setup +1.266 ps at SS and hold +3.167 ps at FF in both modes. Only electrical is open: 9 pins over the 320 ps slew limit at SS, TT and FF (worst 497.0 ps), all loads of the ring net `net9241`, whose `BUFx5` driver stands 50 um from them. The ECO now splits the nets over 90% of the limits on its extracted wires before its hold repair, repairs hold with `scan_en` at 0 and at 1, and routes every wire once (no violation in the first attempt, no marker of its own); the slew and load stage still found 96 pins over 95% on the new wires, split six nets and repeated two single-load nets, and its full reroute left the nine. A split kept the nearer half of the net's loads on the far driver, so splits now also move every load more than 25 um from the driver (commit 2869e06); that has not run on a routed slice, and the ECO and the slew and load stage rerun on the next build, since their scripts changed after run 13. Whole slice run 11 had 13 pins over, worst 370.0 ps. The threshold swaps' hold figure of -36.4 ps (-33.7 ps on run 12) was the `scan_en` port timed into scan enables with `scan_en` free, a path of neither mode; the stage now reports hold in each mode ([runs/slice_route.rst](runs/slice_route.rst), [runs/signoff.rst](runs/signoff.rst)).
- Cluster on the slice of whole run 11: routing run 10 routed clean in 13 passes, but its ECO stalled at 4,827 router violations in the north band, where its setup repair had resized 267 cells. The ECO now repairs hold only and routes every signal wire again, and leaves setup to the threshold swaps and slew to the slew and load stage; that configuration has not run on the top yet, so whole cluster run 4 is still the cluster's verdict ([runs/cluster_route.rst](runs/cluster_route.rst)). `make gl-final` has run on the synthesized netlists only.
- Long buses: a bus stage now builds every slice port net of the top as one `BUFx12f` chain at most 140 um apart, with a repeater beside each slice pin, and each port's landing entries have a fence of their own. A first trial on the slice's tree views (not a sign-off run) cut the top's share of `eg_data` from 774.8 to 246.7 ps, of `txl_*` from 710.9 to 353.9 ps and the arrival at `rx_*` from 574.6 to 464.1 ps at placement, but its detailed routing ended at 86 violations where the west ports' egress chains turned into the north band. The egress chains of the three lower rows now leave the spine column in the channel above their slice and run north over the slices above, with a repeater in each channel they cross; a second trial ended the first global route with 27 overflowed edges instead of 358, none in that corner, and every slice port group with positive slack at the end of global routing (`rx_*` +19.4 ps, `eg_valid` +108.1 ps). Its detailed routing reached no violation in nine passes (the first trial: 86 after sixteen); no ECO or extraction ran on it ([runs/cluster_place.rst](runs/cluster_place.rst), [doc/bus_plan.rst](doc/bus_plan.rst)). The budgets, flat timing and the cluster's final run on this flow are not done.
- The cluster routes clean since its north band was spread out (placement density 45%, centre fence at 30%), and `make signoff` from an empty build folder takes it to GDS with no router violation and with routing, LVS and DRC passing (whole cluster run 4). Its routed setup at SS is -31.7 ps after the threshold swaps and hold at FF -7.9 ps on `scan_in` ports; 92 pins exceed the slew limit at SS and 33 clock pins the clock slew limit at TT. Global and detailed routing of the same placement came out differently in routing runs 7 and 9 (end of global routing -81.2 and -38.3 ps), which was not traced ([runs/cluster_route.rst](runs/cluster_route.rst), [runs/signoff.rst](runs/signoff.rst)).
- The cluster's IR drop (VDD 3.99%, VSS 4.19% against 2.2%) lies only on the slices' own nodes: the sign-off analysis joins a slice's supply pin to the middle of each of its M5 straps, so each slice's 66 mA enters the top's grid about its middle line, not over its 420 VDD and 462 VSS via stacks. The row starts with `tool:`, and the own analysis `make ir-spread`, which cuts the slice's straps into pieces of one M8 pitch in a copy of its LEF, stands in: it puts the slices at 0.67% (VDD) and 0.80% (VSS), but the top's own cells reach 2.46% on VSS (1.83% on VDD) on routing run 9 with the tool's default activity (58.6 mW in the top's cells on routing run 4, against the sign-off workload's 50.5 mW, at which they read 2.2%), so it fails too and the grid about the top of the spine column needs more margin.
- The slices' scan ports now sit beside their rows; in flat timing the slices' `scan_out` still takes up to 737.1 ps against its 720 ps budget.
- The sign-off mutant check (`signoff run --only mutants` on each level, RTL and testbench of commit cdb76a6) catches 29 of 30 and 19 of 20 in the cluster's draw, where mutants 30 and 102 survive, and 30 of 30 and 19 of 20 in the slice's draw, where mutant 100 survives. Mutant 102 lets the ACK counter count credits below zero, which cannot change an ACK: between one flit's ACK and the next flit's advance, which reloads the counter, at most 15 credits return, and a false ACK would need 16. Mutant 30 stores instead of holding a flit whose decision is made at the ring head in the cycle after a drop. The `dropped` test caught it while an overtake could hold the ring's writer back with a replay awaited, so that the replay reached the head decided, behind a dropped copy. With the write winning every meeting near an awaited hole, only a held flit waits long enough at the head for the flits behind it to be decided (at most about 16 cycles, while a dropped copy and a flit behind it take about 37 cycles to arrive and be decided at seven beats in eight), and a probe outside the repository on the RTL before the lead rule (a dropped copy before each of the first 40 flits of drains of 3 to 8 stored flits, at eight PCS phases) saw no decided flit that could be held reach the head in the cycle after a drop. The lead rule lets an overtake begin again while a replay is awaited, with at least 7 flits ahead of the hole, and by its estimate the writer can still be up to 4 beats behind when the replay arrives, so that argument no longer covers every case; the mutant survives, and a test that reaches such a case has not been written. The `dropped` test keeps its checks but no longer reaches that cycle. The three other survivors of the earlier draws change only when flits leave, and each is caught by a timed check: the `refused` test slice mutant 106 (a flit held while the engine is stalled), the `boundary` test slice mutant 13 (a streaming read that loses the writer's macro at a flit boundary), and the `resume` run's check of the writer's flit slice mutant 4 (a resumed engine that keeps the writer's macro).
- Mutant 100 of the slice's draw (98 in the draws before the last RTL changes) holds bit 27 of the NAKS counter at 0. The counter starts at zero, cannot be written and counts at most one NAK a cycle, so the bit first rises after 2^27 NAKs (about 0.12 s at 1.125 GHz), while the whole bench runs about 110,000 cycles. It is not equivalent, since a read after that many NAKs would show it. `make bench-naks` now preloads the counter through the hierarchy and catches that mutant (a copy of the slice registers with the bit held at 0 reads 0x00000003 back, the design 0x08000003), but the sign-off design check rejects a bench that reaches inside the design, so the run stays outside the bench list and the sign-off mutant check still counts the mutant as surviving.
- While a replay is awaited, the wait buffer meets neither the 8:7 drain of the flits ahead of the hole nor the 12-cycle bound for every awaited replay, and no rule of its arbitration meets both on the same inputs (specification, Wait buffer). Two runs that the design fails stand apart from the sign-off's runs under `make bench-misses` (commit cdb76a6's RTL, [runs/wait_buffer.rst](runs/wait_buffer.rst)): `hole_drain_sweep` has the flits ahead of j at one beat a cycle in 29 of 45 rounds (NAK delays of 200 to 400 cycles, j the first to ninth new flit; worst 28 idle cycles in 492 at 400 cycles and the seventh), and `late_hole` has an awaited replay 14 cycles after its last beat where an overtake made with no replay awaited had left the writer behind (1 of 289 counted cases of its sweep over, at 14) and 13 cycles in the `overtaken` shape with 10 stored flits, 10 new flits before j and 8 after it. An engine that wins every meeting drains all 45 rounds at one beat a cycle and leaves j's replay 13 to 26 cycles late in 9 of them.
- Known weaknesses of the current RTL and its checks, none of which has failed a run of the testbench: a port whose configuration response waits on an uplink without credit stops its egress behind the request, and its transmitter stops once 64 flits are unacknowledged, so review case R6 holds only for the other ports; the single ACK counter holds only for `EGRESS_DEPTH` up to 9 (an assertion and the specification say so); after a replay-taken recovery the port NAKs one unsent number every `RETRY_TIMEOUT` until the next new flit, and NAKS counts these NAKs; a lost ACK of the last flit of a burst is repaired only by the next ACK (seen in the message model); the message model has no configuration requests, so the ACK rule of review case S6 rests on the testbench; the message model `llr_link` takes 206 s under load (commit cdb76a6), close to its five-minute limit; the engine's streaming flag is a register, so the first read request of a flit after a cut-through or resumed flit loses the macro to the writer for one cycle, while the specification has the engine stream from its first request (no effect at the pins was found, since the egress queue's backlog absorbed the cycle where the case was forced); the `boundary` test catches its mutant in one phase and one round, so a change of the engine's or pipeline's timing can move its case out of reach, as the arbitration change did to the `dropped` test's case. In CI the slice's early sign-off reads the unstitched placement, so it does not judge the scan ports, and the cluster's chains are not checked.
