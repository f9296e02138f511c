# Current-LLR

Current-LLR is the receive link-layer cluster of a scale-up switch, in ASAP7 at 1.125 GHz (889 ps).
It terminates eight ports of 256-byte flits, corrects each flit's three interleaved Reed-Solomon codewords, checks its CRC-64 and sequence number, forwards good flits cut-through, and keeps link-level replay order with a 64-flit wait buffer of four SRAM macros per port.
A spine crossbar switches the flits onto eight uplinks toward the central crossbar.
The port slice `llr_slice` is one hardened partition placed eight times in the top level `llr_cluster`.

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), the model checks in [doc/models.rst](doc/models.rst), the constraints in [doc/constraints.rst](doc/constraints.rst) and the floorplan in [doc/floorplan.rst](doc/floorplan.rst).

![placed slice](runs/llr_slice_place.png)

The placed slice (run 5 of [runs/slice_place.rst](runs/slice_place.rst)): the four wait-buffer macros along the north and south edges, flush west, with their pins facing the logic band; all signal pins on the east edge. The placed cluster is in [runs/llr_cluster_place.png](runs/llr_cluster_place.png).

## Targets and results

The design is not signed off.
It has been synthesized and placed; no clock tree, routing, GDS or whole `signoff run` exists yet.
Slack figures rest on ideal clocks, placement parasitics and the SRAM's typical-only view, so they are estimates.

| target | required | measured | run |
|---|---|---|---|
| port rate, sustained workload | at least 126 Gb/s | 126.0 Gb/s (RTL) | testbench `workload`, `signoff run --only bench` |
| forward latency without contention | at most 12 cycles | 10 cycles (RTL) | testbench `latency`, `workload`, `recovery` |
| NAK latency | at most 9 cycles | 8 cycles (RTL) | testbench `latency` |
| setup at SS, slice, placed | WNS within 44 ps at this stage, 0 at sign-off | -39.0 ps, TNS -1.9 ns | [runs/slice_place.rst](runs/slice_place.rst), run 5 |
| setup at SS, cluster, placed | as above | -16.5 ps, TNS -0.07 ns | [runs/cluster_place.rst](runs/cluster_place.rst), run 3 |
| hold at FF | 0 with 8 ps uncertainty | slice -9.9 ps, cluster -9.4 ps, ideal clocks, not repaired | [runs/runs.rst](runs/runs.rst) |
| slice utilization | 53% | 52.7% | [runs/slice_place.rst](runs/slice_place.rst), run 5 |
| slice outline | 2:1, fixed at RTL freeze | 224.64 x 112.32 um, not yet frozen | [runs/slice_place.rst](runs/slice_place.rst) |
| channels between partitions | at most 10 um | 8.64 um by construction; cluster die 493.3 x 514.1 um | [doc/floorplan.rst](doc/floorplan.rst) |
| SLVT share | at most 32% of cells | slice 6.3% placed (run 3) | [runs/slice_place.rst](runs/slice_place.rst) |
| slice cells (planned 48,000) | at most 1.5 times planned | 39,577 logic cells before scan | [runs/synth_1.rst](runs/synth_1.rst) |
| cluster cells (planned 36,000) | at most 1.5 times planned | 25,474 logic cells before scan | [runs/synth_1.rst](runs/synth_1.rst) |
| M4-to-M5 vias per macro and net | at least one | 16 each | `scripts/check_floorplan.py` on run 5 |
| routing layers | slice M1 to M5, top M1 to M7 | flow settings only, not routed | `scripts/check_floorplan.py` |
| static IR drop | 0.8% slice, 2.2% cluster | not run | |
| scan shift at 100 MHz | chains stitched and flushed | slice: four chains stitched, shift simulation 4 passed; cluster: not stitched | `make scan-sim-slice` |

## Test

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, synthesizes both levels, takes the slice through detailed placement with the CI checks of the flow (unconstrained endpoints, SDC objects that match nothing, illegal macros, unconnected supplies), runs `signoff run --early` on the placed slice and on the synthesized cluster, and holds the placed slice to its floorplan and scan targets with `scripts/check_floorplan.py`.
It ends with a line `N passed, N failed`; a trial on a clean checkout took 19 minutes and printed `8 passed, 0 failed`.

Other targets: `make synth`, `make place-slice`, `make place-cluster`, `make unit` (unit benches), `make bench-quick` (the testbench without the sign-off command), and `make model` (the Murphi models, outside CI).

## Tools

- `signoff`, the project's sign-off command, installed on the machine (`/usr/local/bin/signoff`); only its SIGNOFF PASS signs the design off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, KLayout (pictures), Python 3, GNU make.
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
