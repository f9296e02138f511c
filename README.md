# Current-LLR

Current-LLR is the receive link-layer cluster of a scale-up switch, in ASAP7 at 1.125 GHz (889 ps).
It terminates eight ports of 256-byte flits, corrects each flit's three interleaved Reed-Solomon codewords, checks its CRC-64 and sequence number, forwards good flits cut-through, and keeps link-level replay order with a 64-flit wait buffer of four SRAM macros per port.
A spine crossbar switches the flits onto eight uplinks toward the central crossbar.
The port slice `llr_slice` is one hardened partition placed eight times in the top level `llr_cluster`.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the model checks in [doc/models.rst](doc/models.rst), the constraints in [doc/constraints.rst](doc/constraints.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst) and the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst).

The RTL is frozen at commit b7e25a9, and the slice outline with it: die 224.64 x 112.32 um, core 224.64 x 111.24 um (24,989 um2), 52.7% utilized after scan (specification, Floorplan and clocking).
The four wait-buffer macros stand upright in one row along the slice's west edge, pins east, each followed by a 13.1 um routing channel, with their origins on the M4 track grid so that the router reaches every pin; turned on their side, their first read-data pin cannot be reached at all (design review, L1).

![routed slice](runs/llr_slice_route5.png)

The routed slice after its ECO (run 5 of [runs/slice_route.rst](runs/slice_route.rst), drawn by `flow/lib/image.py` from the final DEF): the macro row and its channels on the west, the RX ring's dense wiring in the middle, the rest of the logic east of it, all signal pins on the east edge.

## Targets and results

The design is not signed off.
Every figure below names the run that made it; the SRAM has a typical view only, so slack that involves it is an estimate.

| target | required | measured | run |
|---|---|---|---|
| port rate, sustained workload | at least 126 Gb/s | 126.0 Gb/s on the RTL | testbench `workload` (`signoff run --only bench`, CI) |
| forward latency without contention | at most 12 cycles | 10 cycles on the RTL; not yet on a routed netlist | testbench `latency`, `workload`, `recovery` |
| NAK latency | at most 9 cycles | 8 cycles on the RTL; not yet on a routed netlist | testbench `latency` |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches; passes in CI on both levels | whole slice sign-off run 1 ([runs/signoff.rst](runs/signoff.rst)) |
| setup at SS, slice | 0 at sign-off | 0.0 ps after global routing (TNS 0); placed -2.6 ps | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| hold at FF, slice | 0 | -2.2 ps functional, +5.4 ps shift, after global routing | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| setup and hold, cluster | 0 | -195.9 ps setup, -92.7 ps hold after its first tree | [runs/cluster_route.rst](runs/cluster_route.rst), tree run 1 |
| detailed routing | routed, no violation | slice: 22 connections unroutable at two macros' pin edges (DRT-0255); cluster: global routing not finished | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| whole sign-off run | SIGNOFF PASS | slice: SIGNOFF FAIL on the global-routed layout of run 4 (11 checks pass, 17 fail or cannot run, all listed in `signoff/pending`); cluster: not run | [runs/signoff.rst](runs/signoff.rst) |
| slice utilization | 53% | 52.2% placed after scan (own check passes) | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| slice outline | 2:1, fixed at RTL freeze | 224.64 x 112.32 um, frozen with the RTL at b7e25a9 | specification, Floorplan and clocking |
| channels between partitions | at most 10 um | 8.64 um between slice rows (own check passes) | `make targets-channels-llr_cluster` on cluster placement run 4 |
| SLVT share | at most 32% of cells | slice 4.8%, cluster 3.4% (own check passes) | `make targets-slvt-*`, slice run 4 and cluster placement run 4 |
| clock tree | SRAMs about 60 ps ahead at FF | slice: register spread 45.8 ps at SS, SRAM leads 18.3 to 68.1 ps at FF, own check fails on two SRAMs; cluster: spread 109 ps | slice run 4, cluster tree run 1 |
| M4-to-M5 vias per macro and net | at least one | 327 to 436 each | `scripts/check_floorplan.py`, slice run 4 |
| static IR drop | 0.8% slice, 2.2% cluster | not measured: no routed layout to extract; the cluster's bump footprints are set up in `signoff/llr_cluster.toml` | [runs/signoff.rst](runs/signoff.rst) |
| scan shift | every chain flushed | slice: four chains of 2,575 or 2,576, all four pass; cluster: 40 of 40 chains, a broken chain fails alone | `make scan-sim-slice` (run 4), `make scan-sim-cluster` (placement run 4) |
| no unknown control output after reset | four-state simulation | slice and cluster pass on their synthesized netlists | `make targets-sim-*` |
| flat timing | slice budgets in every orientation | not run: there are no final netlists and SPEFs yet; its self-test fails on five bad inputs as it should | `make flat-timing-selftest` |

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` and, beside it, `--only coverage` on both levels (90% of lines and branches), synthesizes both levels, takes the slice through detailed placement with the CI checks of the flow (unconstrained endpoints, SDC objects that match nothing, illegal macros, unconnected supplies), runs `signoff run --early` on the placed slice and on the synthesized cluster, and holds the placed slice to its floorplan and scan targets with `scripts/check_floorplan.py`.
It ends with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | builds both levels to GDS and their views, runs a whole `signoff run` of each level, then `make own-checks` |
| `make own-checks` | the project's own checks on the final layouts: scan shift through every chain (`scan-sim-final`), outline and utilization, channels, SLVT share, clock arrival and skew, the four-state reset simulation (`targets`), and flat timing (`flat-timing`) |
| `make gds-slice views-slice`, `make route-cluster` | the slice to GDS and its views per corner, the cluster to detailed routing |
| `make targets-selftest`, `make flat-timing-selftest` | each own check run on its bad inputs, which must fail |
| `make stitch-slice scan-sim-slice`, `make stitch-cluster scan-sim-cluster` | scan chains stitched by location and the shift simulation, with a broken chain that must fail |
| `make synth`, `make place-slice`, `make place-cluster` | synthesis and placement |
| `make unit`, `make bench-quick`, `make model` | unit benches, the testbench without the sign-off command, the Murphi models (outside CI) |

## Tools

- `signoff`, the project's sign-off command, installed on the machine (`/usr/local/bin/signoff`); only its SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog (the reset simulation), KLayout (GDS and pictures), Python 3, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies.
- rumur (Debian package `rumur`) and a C compiler for `make model`.

## Closed and open

Closed: the specification and interface manual, the review table, both Murphi models, the full-size RTL of both levels, now frozen, the testbench with its twelve runs, coverage in CI, the slice placed and globally routed with setup met, on a floorplan whose macro pins the router can reach, the scan chains of both levels stitched and simulated, the bus plan, and the project's own checks (outline, channels, SLVT, clock, reset simulation, flat timing) with their bad inputs.

Open (each miss of the sign-off command stands in `signoff/pending`):

- The slice does not complete detailed routing: in every run the router's first pass finds one unroutable connection in each 4 um worker along some macros' pin edges (DRT-0255), at three macros with 8.7 um channels and at two with 13.1 um channels ([runs/slice_route.rst](runs/slice_route.rst)). The cause is not found yet.
- The whole sign-off run of the slice was made on its global-routed database, so routing, LVS, power, IR and every timing check could not judge it ([runs/signoff.rst](runs/signoff.rst)). The floorplan of that run left the M5 straps over three macros in islands; the floorplan has been corrected (the bands keep their rows) but not rebuilt.
- The cluster has no routed layout and no whole sign-off run. Its first tree ([runs/cluster_route.rst](runs/cluster_route.rst)) has a register spread of 109 ps and leaves -195.9 ps of setup at the landing buffers' clock-gate enables and -92.7 ps of hold after 12,030 hold buffers; its global routing was still removing overflow when the session ended. The tree needs a design decision on the landing-buffer gates and on the port-fed registers' hold.
- The SRAM clock buffers of the slice stood up to 90 um from their pins in run 4, leaving two SRAMs 18.3 and 44.7 ps ahead of the registers at FF instead of about 60 ps; the corrected floorplan lets them stand in the north band.
- Flat timing, the gate-level latencies of the bus plan and IR drop wait for routed layouts of both levels.
- One mutant survives: in the slice's draw, mutant 98 holds bit 27 of the NAKS counter at 0. The counter starts at zero, cannot be written and counts at most one NAK a cycle, so the bit first rises after 2^27 NAKs (about 0.12 s at 1.125 GHz), while the whole bench runs about 110,000 cycles. It is not equivalent, since a read after that many NAKs would show it. Mutant runs of both levels, slice routing run 5 session: slice 30 of 30 and 19 of 20, cluster 30 of 30 and 20 of 20.
- The ideal-clock views of the slice, on which cluster placement runs 1 to 3 were made, carry no clock latency, so those runs were optimistic by about 335 ps on slice outputs; the tree views now used fix that.
