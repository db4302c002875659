# Nosean-GBC: generalized-Born solvation cluster

This repository holds one cluster of a molecular-dynamics accelerator. The
cluster computes the implicit-solvent energy, forces and Born radii of up to
1,024 atoms in four passes separated by barriers. Four copies of the hardened
pair-pipeline tile `gb_tile` each evaluate one atom pair per cycle, and the
top `gb_cluster` holds the atom records, the accumulator banks, the radius
table, a 4x4 tile-to-bank crossbar and the pass sequencer. It is built in
ASAP7 at 1.067 GHz with 33 SRAM macros.

![Routed cluster: tiles 0 and 1, the top's region with its record and bank columns, tiles 2 and 3 mirrored](doc/images/gb_cluster_routed.png)

Release 1.1 is signed off. From a clean checkout of commit `7db5583`,
`make release` built both levels in all three revisions to GDS and ran the
sign-off command with its release bars on the five configurations
(`gb_tile`, `gb_cluster`, both again with revision B's tile, and
`gb_cluster_revc`); each ended SIGNOFF PASS, and flat timing of every
revision and every check of the project's own passed (36 of 36 steps, run
record `runs/release_1_1.rst`). Revision B is made from revision A's placed
spare cells in metal only, and revision C restitches the cluster's scan
chains in metal only, with revision B's tiles, so that the nine `clk`
chains hold 5,457 to 5,555 flip-flops instead of up to 11,214 (shift
55.6 us instead of 112.1 us at 10 ns). No cell is added, moved or resized
in either, and the layers through M1 are revision A's. The release note is
`doc/release.rst`, and the integration notes are `doc/integration.rst`.

## Targets and results

Every figure in the table comes from the release run of commit `7db5583`
(`make release`, wall time 5 h 14 min, 36 of 36 steps passed), unless its row
names another run. The final DEFs of revisions A and B are bit for bit those
of release 1.0 (commit `d696d88`, tag `v1.0`, run record
`runs/release.rst`), and so is revision C's of the recorded run of
`runs/revc.rst`. The release commit is tagged `v1.1`. Later commits add the
records and the release note; none changes an input of a layout stage or of
a sign-off configuration. Revision C changes only the cluster: its tile is
revision B's, and its tile rows are revision B's.

| Target | Limit | Revision A | Revision B | Revision C | Run |
|---|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | revision B's tile | release run |
| Sign-off, cluster | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 30 passed | release run |
| Evaluation of 32,768 pairs | at most 36,000 cycles | 31,549 | 33,911 | 33,911 | release run |
| Pair rate per tile | at least 0.8 | 0.8793 | 0.8097 | 0.8097 | the same |
| Tile setup SS, TT, FF (function mode) | at least 0 | +3.6, +66.4, +96.0 ps | +1.9, +66.3, +96.1 ps | as revision B | release run |
| Tile setup SS, TT, FF (shift mode, 10 ns) | at least 0 | +6,733, +6,814, +6,854 ps | +6,732, +6,814, +6,854 ps | as revision B | release run |
| Tile hold SS, TT, FF (both modes) | at least 0 | +35.4, +17.4, +4.9 ps | +35.4, +17.4, +5.0 ps | as revision B | release run |
| Cluster setup SS, TT, FF (function mode) | at least 0 | +25.9, +160.0, +229.9 ps | +25.9, +160.0, +229.9 ps | +26.0, +159.8, +229.8 ps | release run |
| Cluster setup SS, TT, FF (shift mode, 10 ns) | at least 0 | +513.7, +649.2, +720.1 ps | +513.7, +649.2, +720.1 ps | +513.7, +649.1, +720.1 ps | release run |
| Cluster hold SS, TT, FF (both modes) | at least 0 | +29.1, +18.7, +9.4 ps | +29.1, +18.7, +9.4 ps | +29.1, +18.7, +9.4 ps | release run |
| TNS, every level, mode and corner | 0 | 0 | 0 | 0 | release run |
| Flat timing, function mode, SS, TT, FF | at least 0 | setup +16.3, +157.0, +227.8 ps; hold +29.1, +18.7, +9.4 ps | setup +16.3, +157.0, +227.8 ps; hold +29.1, +18.7, +9.4 ps | setup +15.9, +156.8, +227.6 ps; hold +29.1, +18.7, +9.4 ps | release run's flat timing |
| Flat timing, shift mode, SS, TT, FF | at least 0, every register timed | setup +280.7, +465.4, +570.4 ps; all 49,645 registers timed | setup +280.7, +465.4, +570.4 ps; all 49,645 registers timed | setup +280.6, +465.3, +570.4 ps; all 49,645 registers timed | the same |
| Worst scan join of revision C, setup and hold | at least 0 | | | setup +168.9 ps (function mode, SS), hold +70.3 ps (FF); shift setup +9,240 ps or more | the same, through the 17 joins |
| Static drop, tile | at most 1% | 0.49% VDD, 0.60% VSS | 0.49% VDD, 0.60% VSS | as revision B | release run |
| Static drop, cluster, each tile at its own run's power | at most 2% | 1.71% VDD, 1.74% VSS | 1.70% VDD, 1.73% VSS | 1.70% VDD, 1.73% VSS | release run |
| Tile plus top, worst points added, per rail | at most 3% | 2.19% VDD, 2.34% VSS | 2.19% VDD, 2.33% VSS | 2.19% VDD, 2.33% VSS | release run |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass at both levels | 0, 0, pass at both levels | 0, 0, pass | release run |
| Cluster clock skew at the ports, SS | at most 46.85 ps | 44.5 ps | 44.5 ps | 44.5 ps | release run |
| Power on the workload at TT | reported | tile 48.7 mW, cluster 370.6 mW with its tiles | tile 48.0 mW, cluster 366.9 mW with its tiles | cluster 366.9 mW with its tiles | release run |
| SLVT share | at most 25% | tile 14.3%, top 8.2% | the same cells | the same cells | release run's own checks |
| Tile utilization (placed cell area over core less macros) | 53% | 51.8% at placement (closure pass), 57.4% on the final layout | 57.4% | 57.4% | release run's own checks, placement figure from `runs/closure_pass.rst` |
| Spare cells, flops on the ungated tree and in a chain, M1 on spare and tapped nets | about 2%; all; none | tile 1.82%, 116 of 116, 0; cluster 1.86%, 129 of 129, 0 | tile 1.82% (6 now used), 116 of 116, 0 | cluster 1.86% (7 spare buffers now used), 129 of 129, 0 on 578 nets | release run's own checks |
| Cells, tile and top's own logic (size check) | 78,000 and 48,000 | 52,153 and 38,810 | 51,936 (revision B's synthesis) and 38,810 | 51,936 and 38,810 | release run |
| Coverage, lines and branches | at least 90% | tile 100%, 100%; cluster 99.2%, 97.8% | tile 100%, 100%; cluster 99.2%, 97.9% | cluster 99.2%, 97.9% | release run |
| Mutants, all and control | 85% and 70% | tile 93.3%, 90.0%; cluster 96.7%, 100% | tile 93.3%, 90.0%; cluster 96.7%, 100% | cluster 96.7%, 100% | release run |
| Gates per change | at most 30 | | ready 5 (and 1 spare flop); flag 29 (and 5 spare flops); 0 cells added, removed or resized | 7 spare buffers, 31 connections on 24 cells; 0 cells added, removed or resized of 74,907 | release run's patch stages |
| Layers through M1 against revision A | 0 differences | | 0 on 18 layers (tile), 0 on 19 (cluster) | 0 on 19 layers | release run's own checks |
| Equivalence | proved | | with revision B's RTL, in two steps (exit 0) | top with revision A's top (exit 0); a bad copy fails (exit 1) | release run's own checks |
| Scan chains of the cluster, `clk` chains | within 5% of their mean (at most 5,779) | 4,772 to 4,836 and 11,214 | the same | 5,457 to 5,555 (mean 5,504.7) | scan shift simulation |
| Scan shift simulation on the final netlists | every bit shifts through | tile 8 chains of 1,193 to 1,209 flops; cluster 10 chains, the longest 11,214 flops; 0 bits wrong | tile 8 chains, the same lengths; 0 bits wrong | cluster 10 chains, the longest 5,555 flops, chain 9 66; 0 bits wrong | release run's own checks |
| Shift length at 10 ns | reported | 11,214 cycles, 112.1 us | the same | 5,555 cycles, 55.6 us | the same |
| Scan capture on the final netlists | 0 bits wrong, no unknown | tile 64 patterns, 613,248 bits; cluster 16 patterns, 793,728 bits; 0 wrong | the same counts, 0 wrong | 16 patterns, 793,728 bits, 0 wrong | release run's own checks |
| Hand-off views against their layouts | a few ps | 0.63 ps tile, 1.60 ps cluster, LEF equal to DEF | the same | 1.60, 0.89, 0.70 ps at SS, TT, FF; LEF equal to DEF | `make handoff-check` on the release run's build |

## Status

Signed off: release 1.1, both levels in revisions A and B and the cluster in
revision C, as in the table. The sign-off command's lock check is not
applicable in a clean clone that stands apart from the locked limits;
`signoff lock` in the working tree printed LOCK PASS for the limits files of
`7db5583`.

Listed weakness: one bad-input copy of the equivalence proof (field 0's overflow gate on the wrong carry) ends with no answer (exit 2) instead of in a difference, so `make gb_tile-revb-equivalence-bad-carry` fails. The copy does not pass, so the check rejects it, but the checker shows no trace, also after three further jobs that each still prove the patched tile. The simulator shows the copy wrong: `make gb_tile-revb-gate-overflow` runs revision B's overflow tests on the gate netlists, and the copy fails `overflow_i` where the patched tile passes both (`runs/revb_equivalence.rst`).

In progress: revision D, a full-layer respin for power with revision B's
function, revision C's scan balance from synthesis and revision A's outline,
pins and macro placement (specification, section Revision D). It starts
from the power analysis of the released layouts (`runs/power_analysis.rst`),
and its plan was reviewed (rows D1 to D11 of the review table). Its RTL is
revision B's with the patches in `eco/revd/`: SRAM clock gates, a clock
gate for each combining-buffer entry, and lane stages gated on valid (83
clock gates in the tile, 37 more in the top). The equivalence tool proves
revision D's tile netlist equal to its RTL, but the proof against revision
B's RTL with every gate held open is decided only for the SRAM gates: with
the lane and buffer gates it ends with no answer (exit 2, `tools/README.rst`),
an open item. The lock-step check (`make revd-lockstep`,
`tests/revd_lockstep/`) runs revision B and revision D side by side on all
18 directed tests of the bench and finds no difference that the gating
does not allow; `make revd-lockstep-bad` sees it fail on five bad copies.

| Revision D figure | Target | Result | Run |
|---|---|---|---|
| Tile power on the workload at TT | at most 43.2 mW (revision B 48.0) | 35.46 mW | `runs/revd_tile.rst` |
| Tile setup SS, TT, FF; hold SS, TT, FF | at least 0 | +10.7, +71.0, +99.1 ps; +27.3, +12.7, +1.9 ps | the same |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, recorded in `runs/signoff.csv` | the same |
| Tile utilization at placement | about 53% | 52.2% | the same |
| Evaluation, pair rate | revision B's 33,911 cycles, 0.8097 | 33,911, 0.8097 | the same |
| Cluster power on the workload at TT, with its tiles | at most 330.2 mW (revision C 366.9) | 243.32 mW | `runs/revd_cluster.rst`, a run of the timing, layout, deck and logic groups |
| Cluster setup SS, TT, FF; hold SS, TT, FF | at least 0 | +29.7, +168.5, +240.3 ps; +28.6, +18.7, +10.6 ps | the same |
| Cluster clock skew at the ports, SS | at most 46.85 ps | 48.6 ps, missed on one of 772 port registers | the same |
| Cluster static drop, each tile at its own run's power | at most 2% | 0.87% VDD, 1.25% VSS | the same |
| Cluster `clk` scan chains | within 5% of their mean | 5,491 to 5,493 flops at stitching | the same |

Open for revision D: the cluster's port skew
at SS, its whole and recorded sign-off run (`signoff/gb_cluster_revd.toml`;
the run so far left out the function and project groups), flat timing, the project's own checks of the final
cluster (the tile's passed: `runs/revd_tile.rst`),
hand-off views and release 2.0. Three tile mutants and one control mutant
survive the locked bench (listed in `runs/revd_tile.rst`). The revision D
figures come from commit `6addf55`.

Open: no test patterns are delivered, since no pattern generator for the
chip's tester is on the machine; shift and capture are simulated on the
final netlists of every revision. Revision B's register map (`STATUS` bit 1,
the clear through `EVICTIONS`), which revision C keeps, awaits the
customer's approval.

The RTL of revision A is frozen at commit `c220a49`; `rtl/` and `macros/` have not changed since. The outlines of the freeze (tile 147.366 x 138.78 um, cluster 865.08 x 144.18 um) are in the locked limits.

## Running

`make ci` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the tile's flow through placement with its equivalence proof,
floorplan check and scan shift simulation, the four-state reset check, and
the early sign-off check of both levels' constraints. On commit `c48b78f` it passed its thirteen steps in 21 minutes (1,249 s) from a clean clone with an empty home folder; the step added for revision D runs its lint and the lock-step check on the workload (105 s).

| Command | Does |
|---|---|
| `make gb_tile-final` | The tile from synthesis to its GDS (run `make gb_tile-place` first) |
| `make gb_tile-abstract` | The tile's LEF and one Liberty view per corner, from its routed layout |
| `make gb_cluster-place gb_cluster-final` | The cluster from synthesis to its GDS, with the tile's views |
| `make flat-timing` | Flat timing of the cluster with its tiles, from both sign-off runs |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and both modes' SDC of both levels and both revisions, each folder with its manifest |
| `make handoff-check` | Each Liberty view against its layout's port timing, and each LEF against its DEF; `make handoff-check-bad` sees both fail on edited copies |
| `make signoff` | Everything above from a clean build, the sign-off command on both levels and every revision, flat timing and the project's own checks, recording the figures in `runs/signoff.csv` |
| `make release` | The same steps, with the sign-off command's release bars (nothing open; figures compared with `runs/signoff.csv`) in place of recording |
| `make revb-src gb_tile-revb gb_tile-revb-diff` | Revision B's sources, the metal-only patch of the tile and its netlist difference |
| `make gb_tile-revb-equivalence gb_tile-revb-equivalence-bad` | Revision B's patched tile proved equal to its RTL in two steps, and the proof seen to fail on a bad copy (`tools/README.rst`) |
| `make gb_tile-revb-gate-overflow` | Revision B's overflow tests of the cluster testbench on the patched tile's gate netlist, and seen to fail on the carry copy (`tools/README.rst`) |
| `make gb_tile-capture gb_cluster-capture gb_tile-revb-capture gb_cluster-revb-capture` | Scan capture on the final netlists of both revisions against the synthesized netlists; `make capture-bad` sees it fail on two bad copies of the tile (`tools/README.rst`) |
| `make gb_cluster-revb revb-xor` | The cluster's GDS with revision-B tiles, and the base-layer XOR of both levels |
| `make gb_cluster-revc gb_cluster-revc-diff gb_cluster-revc-chains` | Revision C: the cluster's chains restitched in metal from `flow/gb_cluster/revc_plan.txt`, its netlist difference and the order of every chain |
| `make gb_cluster-revc-equivalence gb_cluster-revc-equivalence-bad revc-xor` | Revision C's top proved equal to revision A's and seen to fail on a bad copy (`tools/README.rst`), and its base-layer XOR |
| `make gb_tile-revd-place gb_tile-revd-final gb_cluster-revd-place gb_cluster-revd-final` | Revision D: both levels laid out again from the sources of `make revd-src` in `build/revd`, with revision A's pins and macro placement (`flow/revd.mk`); `REVD_TILE_VIEWS_FROM=place` takes the cluster through placement on the placed tile's views |
| `make gb_tile-revd-macros gb_cluster-revd-macros gb_cluster-revd-chains` | Revision D's macro placement against revision A's, and the cluster's nine core-clock chains within 5% of their mean |
| `make power-analysis power-sram-margins` | Power of the released layouts by group, threshold, unit and SRAM enable, and the SRAMs' pin margins (`runs/power_analysis.rst`) |
| `make revd-src revd-lint revd-lockstep revd-lockstep-bad` | Revision D's sources, their lint, and the lock-step check against revision B, seen to fail on five bad copies |
| `make gb_tile-revd-vt gb_tile-revd-checks` | Revision D's tile to its final layout with the threshold and hold-buffer swaps, and the project's own checks of it |
| `make ci-flow` | The tile's flow as CI runs it |

Make `build/` a link to a folder outside the checkout before you build.
Each stage is redone when the content of its inputs changes.

## Tools

The sign-off command `signoff` is required: only SIGNOFF PASS is signed off.
Synthesis, place and route, simulation and equivalence use the tools and
versions listed in `tools/README.rst`, and the layout steps are
OpenROAD-flow-scripts with the ASAP7 platform. Python 3.11 runs the model and
the scripts; pytest runs the model's tests; OpenSTA runs the flat timing and
the hand-off views' port timing.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | Specification, interface, floorplan guide, review table, test scripts |
| `model/` | Reference model, cycle model and the case generator |
| `rtl/` | RTL: `tile/`, `top/`, and the wrappers in `lib/` |
| `macros/` | Behavioural models of the four SRAM macro types |
| `tb/` | The cluster testbench |
| `tests/cases/` | Generated test cases (see `tests/cases/README.rst`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan generator and layout scripts |
| `tools/` | Tool-specific scripts and their versions |
| `scripts/` | Checks of the flow's results and the CI and sign-off steps |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Run table and run records |
