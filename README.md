# Nosean-GBC: generalized-Born solvation cluster

This repository holds one cluster of a molecular-dynamics accelerator. The
cluster computes the implicit-solvent energy, forces and Born radii of up to
1,024 atoms in four passes separated by barriers. Four copies of the hardened
pair-pipeline tile `gb_tile` each evaluate one atom pair per cycle, and the
top `gb_cluster` holds the atom records, the accumulator banks, the radius
table, a 4x4 tile-to-bank crossbar and the pass sequencer. It is built in
ASAP7 at 1.067 GHz with 33 SRAM macros.

![Routed cluster: tiles 0 and 1, the top's region with its record and bank columns, tiles 2 and 3 mirrored](doc/images/gb_cluster_routed.png)

Revision A and revision B are signed off at both levels, each by its recorded whole run. Revision A: the tile's and the cluster's
recorded whole runs end SIGNOFF PASS. Revision B of the tile is made from
revision A's placed spares in metal only (no cell added, moved or resized,
0 differences on the layers through M1), and its overflow flag now meets
timing; its recorded whole run ends SIGNOFF PASS, and so does the
cluster's with revision-B tiles. `make signoff` has
not yet run to its end as one command. Open items and their figures are in
`signoff/pending`. Nothing here is released yet.

## Targets and results

Revision A's layouts are built from the layout scripts of commit `2da7b3a`,
and a clean checkout of `022ec3b` rebuilt both final DEFs bit for bit.
Revision B's patch is built by the scripts of commit `7e1951b` (the present patch stage) on that layout; CI's twelve steps passed from a clean clone of `847b5d6` in 24 min.
Run records: `runs/closure_pass.rst`, `runs/both_revisions.rst` (this pass),
`runs/revb_flag.rst`, `runs/revb_equivalence.rst`, `runs/handoff_views.rst`,
`runs/flat_timing_shift.rst`, `runs/base_xor.rst`.

| Target | Limit | Revision A | Revision B | Run |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 passed, recorded | PASS, 29 passed, recorded | whole runs |
| Cluster sign-off | SIGNOFF PASS | PASS, 29 passed, recorded | PASS, 29 passed, recorded | whole runs |
| Evaluation of 32,768 pairs | at most 36,000 cycles | 31,549 | 33,911 | bench in the whole runs |
| Pair rate per tile | at least 0.8 | 0.8793 | 0.8097 | the same |
| Tile setup SS, TT, FF (function mode) | at least 0 | +3.6, +66.4, +96.0 ps | +1.9, +66.3, +96.1 ps | whole runs |
| Tile hold SS, TT, FF | at least 0 | +35.4, +17.4, +4.9 ps | +35.4, +17.4, +5.0 ps | whole runs |
| Cluster setup SS, TT, FF (function mode) | at least 0 | +25.9, +160.0, +229.9 ps | +25.9, +160.0, +229.9 ps | whole runs |
| Cluster setup SS, TT, FF (shift mode) | at least 0 | +367.5, +556.2, +660.0 ps | +367.5, +556.2, +660.0 ps | whole runs |
| Cluster hold SS, TT, FF (both modes) | at least 0 | +29.1, +18.7, +9.4 ps | +29.1, +18.7, +9.4 ps | whole runs |
| TNS, every level, mode and corner | 0 | 0 | 0 where run | whole runs |
| Flat timing, function mode, SS, TT, FF | at least 0 | setup +16.3, +157.0, +227.8 ps; hold +29.1, +18.7, +9.4 ps | setup +16.3, +157.0, +227.8 ps; hold +29.1, +18.7, +9.4 ps | `make flat-timing` |
| Flat timing, shift mode, SS, TT, FF | at least 0, every register timed | setup +280.7, +465.4, +570.4 ps; all 49,645 registers timed | setup +280.7, +465.4, +570.4 ps; all 49,645 registers timed | `make flat-timing` |
| Static drop, tile | at most 1% | 0.49% VDD, 0.60% VSS | 0.49% VDD, 0.60% VSS | whole runs |
| Static drop, cluster | at most 2% | 1.71% VDD, 1.74% VSS | 1.70% VDD, 1.73% VSS | whole runs |
| Tile plus top, per rail | at most 3% | 2.20% VDD, 2.34% VSS (worst points added) | 2.19% VDD, 2.33% VSS | whole runs |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass at both levels | tile 0, 0, pass; cluster 0, 0, pass | whole runs |
| Clock balance across levels (largest tile miss) | within 5 ps | 3.3 ps SS, 1.2 ps FF at the balance; flat timing reads up to 5.4 ps | unchanged (tile latency within 0.02 ps) | balance stage, `make flat-timing` |
| Power on the workload | reported | tile 48.7 mW, cluster 370.6 mW with its tiles | tile 48.0 mW, cluster 366.9 mW with its tiles | whole runs |
| SLVT share | at most 25% | tile 14.3%, top 8.2% | the same cells | `scripts/vt_share.py` on the final DEFs |
| Tile utilization (placed cell area over core less macros) | 53% | 51.8% at placement, 57.4% on the final layout | 57.4% | `scripts/check_floorplan.py` |
| Spare cells, flops on the ungated tree and in a chain, M1 on spare and tapped nets | about 2%; all; none | tile 1.82%, 116 of 116, 0; cluster 1.86%, 129 of 129, 0 | tile 1.82% (6 now used), 116 of 116, 0 | `scripts/check_floorplan.py` |
| Cells, tile and top's own logic (size check) | 78,000 and 48,000 | 52,153 and 38,810 | the tile's placed cells unchanged | whole runs |
| Coverage, lines and branches | at least 90% | cluster 99.2%, 97.8%; tile 100%, 100% | tile 100%, 100% | whole runs |
| Mutants, all and control | 85% and 70% | tile 93.3%, 85.0%; cluster 96.7%, 100% | tile 93.3%, 90.0% | whole runs |
| Gates per change | at most 30 | | ready 5 (and 1 spare flop); flag 29 (and 5 spare flops) | `make gb_tile-revb-diff` |
| Layers through M1 against revision A | 0 differences | | 0 on 18 layers (tile), 0 on 19 (cluster) | `make revb-xor` |
| Equivalence with revision B's RTL | proved | | proved in two steps (exit 0, 33 s and 36 s) | `make gb_tile-revb-equivalence` |
| Hand-off views against their layouts | a few ps | 0.63 ps tile, 1.60 ps cluster | the same | `make handoff-check` |

## Status

Closed in this pass: revision B's overflow flag, whose set now takes a
register beside each field of the combining buffer and a cycle more, and
whose clear takes bit 0 of a write to `EVICTIONS` (specification, model, RTL
patch, bench and review rows B13 to B20 in `doc/design_review.rst`); the
patch meets timing in revision A's spares, so revision A stays as it is; the
equivalence proof of the patched tile; the cluster's recorded SIGNOFF PASS;
hand-off views of both levels and revisions, with the cluster's own LEF and
Liberty and their comparisons with the layouts (`make handoff`,
`make handoff-check`); integration notes on the present layouts.

Closed after the first landing of this pass: the cluster with revision-B tiles, SIGNOFF PASS, 29 passed, recorded. Its first whole run had failed `levels`, because it started while the tile's revision-B run was being repeated, and `frozen`, which refuses a start equal to the final layout (the top is revision A's DEF, byte for byte, so its freeze is judged in the tile's run and by `make revb-xor`).

Open: `make signoff` (and `make release`, the same steps under the sign-off command's release bars) to its end as one command from a clean checkout (its build steps rebuilt both final DEFs bit for bit; the parallel version has not yet run to its end); the release. `signoff/pending` holds no row.

Listed weakness: one bad-input copy of the equivalence proof (field 0's overflow gate on the wrong carry) ends with no answer (exit 2) instead of in a difference, so `make gb_tile-revb-equivalence-bad-carry` fails. The copy does not pass, so the check rejects it, but the checker shows no trace, also after three further jobs that each still prove the patched tile. The simulator shows the copy wrong: `make gb_tile-revb-gate-overflow` runs revision B's overflow tests on the gate netlists, and the copy fails `overflow_i` where the patched tile passes both (`runs/revb_equivalence.rst`).

The RTL of revision A is frozen at commit `c220a49`; `rtl/` and `macros/` have not changed since. The outlines of the freeze (tile 147.366 x 138.78 um, cluster 865.08 x 144.18 um) are in the locked limits. Revision B's register map (`STATUS` bit 1, the clear through `EVICTIONS`) awaits the customer's approval.

## Running

`make ci` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the tile's flow through placement with its equivalence proof,
floorplan check and scan shift simulation, the four-state reset check, and
the early sign-off check of both levels' constraints. On commit `847b5d6` it passed its twelve steps in 24 minutes from a clean clone, beside other runs.

| Command | Does |
|---|---|
| `make gb_tile-final` | The tile from synthesis to its GDS (run `make gb_tile-place` first) |
| `make gb_tile-abstract` | The tile's LEF and one Liberty view per corner, from its routed layout |
| `make gb_cluster-place gb_cluster-final` | The cluster from synthesis to its GDS, with the tile's views |
| `make flat-timing` | Flat timing of the cluster with its tiles, from both sign-off runs |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and both modes' SDC of both levels and both revisions, each folder with its manifest |
| `make handoff-check` | Each Liberty view against its layout's port timing, and each LEF against its DEF; `make handoff-check-bad` sees both fail on edited copies |
| `make signoff` | Everything above from a clean build, the sign-off command on both levels and the project's own checks |
| `make release` | The same steps, with the sign-off command's release bars (nothing open; figures compared with `runs/signoff.csv`) in place of recording |
| `make revb-src gb_tile-revb gb_tile-revb-diff` | Revision B's sources, the metal-only patch of the tile and its netlist difference |
| `make gb_tile-revb-equivalence gb_tile-revb-equivalence-bad` | Revision B's patched tile proved equal to its RTL in two steps, and the proof seen to fail on a bad copy (`tools/README.rst`) |
| `make gb_tile-revb-gate-overflow` | Revision B's overflow tests of the cluster testbench on the patched tile's gate netlist, and seen to fail on the carry copy (`tools/README.rst`) |
| `make gb_cluster-revb revb-xor` | The cluster's GDS with revision-B tiles, and the base-layer XOR of both levels |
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
