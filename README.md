# Current-LLR

Current-LLR is the receive link-layer cluster of a scale-up switch, in ASAP7 at 1.125 GHz (889 ps).
It terminates eight ports of 256-byte flits, corrects each flit's three interleaved Reed-Solomon codewords, checks its CRC-64 and sequence number, forwards good flits cut-through, and keeps link-level replay order with a 64-flit wait buffer of four SRAM macros per port.
A spine crossbar switches the flits onto eight uplinks toward the central crossbar.
The port slice `llr_slice` is one hardened partition placed eight times in the top level `llr_cluster`.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the model checks in [doc/models.rst](doc/models.rst), the constraints in [doc/constraints.rst](doc/constraints.rst), the floorplan in [doc/floorplan.rst](doc/floorplan.rst) and the bus plan in [doc/bus_plan.rst](doc/bus_plan.rst).

The RTL is frozen at commit b7e25a9, and the slice outline with it: die 224.64 x 112.32 um, core 224.64 x 111.24 um (24,989 um2), 52.7% utilized after scan (specification, Floorplan and clocking).
The four wait-buffer macros stand upright in one row along the slice's west edge, pins east, each followed by a 13.1 um routing channel; turned on their side, their first read-data pin cannot be reached by the router (design review, L1).

![slice after global routing](runs/llr_slice_route4.png)

The slice after global routing (run 4 of [runs/slice_route.rst](runs/slice_route.rst)): the macro row and its channels on the west, the logic east of it, all signal pins on the east edge.

## Targets and results

The design is not signed off.
Every figure below names the run that made it; the SRAM has a typical view only, so slack that involves it is an estimate.

| target | required | measured | run |
|---|---|---|---|
| port rate, sustained workload | at least 126 Gb/s | 126.0 Gb/s on the RTL | testbench `workload` (`signoff run --only bench`, CI) |
| forward latency without contention | at most 12 cycles | 10 cycles on the RTL; not yet on a routed netlist | testbench `latency`, `workload`, `recovery` |
| NAK latency | at most 9 cycles | 8 cycles on the RTL; not yet on a routed netlist | testbench `latency` |
| coverage | 90% of lines and branches | slice 100% of lines, 99.6% of branches (before the engine change); passes in CI on both levels | `signoff run --only coverage` |
| setup at SS, slice | 0 at sign-off | 0.0 ps after global routing (TNS 0); placed -2.6 ps | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| hold at FF, slice | 0 | -2.2 ps functional, +5.4 ps shift, after global routing | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| setup and hold, cluster | 0 | -195.9 ps setup, -92.7 ps hold after its first tree | [runs/cluster_route.rst](runs/cluster_route.rst), tree run 1 |
| detailed routing | routed, no violation | slice: 22 connections unroutable at two macros' pin edges (DRT-0255); cluster: global routing not finished | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| whole sign-off run | SIGNOFF PASS | slice: SIGNOFF_SLICE; cluster: not run | [runs/signoff.rst](runs/signoff.rst) |
| slice utilization | 53% | 52.2% placed after scan (own check passes) | [runs/slice_route.rst](runs/slice_route.rst), run 4 |
| slice outline | 2:1, fixed at RTL freeze | 224.64 x 112.32 um, frozen with the RTL at b7e25a9 | specification, Floorplan and clocking |
| channels between partitions | at most 10 um | 8.64 um between slice rows (own check passes) | `make targets-channels-llr_cluster` on cluster placement run 4 |
| SLVT share | at most 32% of cells | slice 4.8%, cluster 3.3% (own check passes) | `make targets-slvt-*`, slice run 4 and cluster placement |
| clock tree | SRAMs about 60 ps ahead at FF | slice: register spread 45.8 ps at SS, SRAM leads 18.3 to 68.1 ps at FF, own check fails on two SRAMs; cluster: spread 109 ps | slice run 4, cluster tree run 1 |
| M4-to-M5 vias per macro and net | at least one | 327 to 436 each | `scripts/check_floorplan.py`, slice run 4 |
| static IR drop | 0.8% slice, 2.2% cluster | IR_SLICE | [runs/signoff.rst](runs/signoff.rst) |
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

Closed: the specification and interface manual, the review table, both Murphi models, the full-size RTL of both levels, the testbench with its eleven runs and the mutant check, the trial synthesis with `EGRESS_DEPTH` set to 6, and both levels placed on their designed floorplans within 44 ps of timing at SS.

Open:

- The slice's worst placed paths run from the replay control's `next_fwd` through the forward engine's complete-bit lookup (-39 ps); a first restructuring made the slice worse and was reverted (runs 4 and 5).
- The cluster's die (493.3 x 514.1 um) is larger than the plan's 470 x 490 um, because the north band grew to 28.08 um for the landing buffers and the crossbar's centre registers.
- Mutants that survived the last CI trial (both levels passed their bars): in the slice draw, a slot-information clock-gate enable (two mutants, one argued equivalent at the pins), the duplicate check `claimed_hit` stuck at 0, bit 27 of a 32-bit counter (out of reach of a short run) and the engine's stall term (it changes only beat timing, which the specification leaves free); in the cluster draw, bit 5 of route entry 49 stuck at 1 and one bit of the configuration unit's offer rotation. Each needs a better test, except the counter bit.
- A first clock tree of the slice ([runs/slice_cts.rst](runs/slice_cts.rst)) meets hold at FF with 918 buffers, none at the SRAM inputs, with the SRAMs clocked 45 to 72 ps ahead of the mean register arrival at FF; but the builder clocks the 188 clock gates about 200 ps early, which leaves 315 setup failures at their enables (worst -97.7 ps), and the shift mode's hold is not repaired. The cluster has no tree yet.
- The slice's scan flops are stitched into four chains of 2,572 or 2,573 by location, and a shift simulation passes every chain (`make stitch-slice scan-sim-slice`); the stitched database does not yet feed the clock-tree stage, and the cluster's chains are not stitched.
- Routing, GDS, views, IR drop, flat timing and a whole `signoff run` are the next work; so are coverage and the RTL freeze.
