# Nosean-GBC: generalized-Born solvation cluster

This repository holds one cluster of a molecular-dynamics accelerator. The
cluster computes the implicit-solvent energy, forces and Born radii of up to
1,024 atoms in four passes separated by barriers. Four copies of the hardened
pair-pipeline tile `gb_tile` each evaluate one atom pair per cycle, and the
top `gb_cluster` holds the atom records, the accumulator banks, the radius
table, a 4x4 tile-to-bank crossbar and the pass sequencer. It is built in
ASAP7 at 1.067 GHz with 33 SRAM macros.

![Placed cluster: tiles 0 and 1, the top's region with its record and bank columns, tiles 2 and 3 mirrored](doc/images/gb_cluster_placed.png)

The design is **not signed off**. Both levels are placed at the
requirements' clock. The tile also has its clock tree, its route with no
router violation and its GDS, and on that layout the sign-off command's
slack, electrical, routing, antenna and clocks checks pass (the routed tile
is shown below). The cluster's clock trunk and route, the tile's views from
its routed layout, and whole sign-off runs of both levels are the next
work.

## Targets and results

Each figure names the run that made it; the run records give their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Evaluation, 32,768 pairs over 1,024 atoms | at most 36,000 cycles | 31,549 | `+test=workload`, sign-off bench check |
| Pair rate per tile, lowest over tiles and passes | at least 0.8 | 0.8793 | `+test=workload`, sign-off bench check |
| Same, revision B's ready threshold (cycle model) | at least 0.8 and 36,000 | 0.811 and 33,860 | `runs/cycle_model.rst` |
| Core clock at SS, 0.63 V, 100 C, tile after placement | WNS at least 0 (at placement, -47 ps) | +29.2 ps, TNS 0 | `runs/tile_scan_tree_place.rst` |
| Core clock at SS, cluster after placement | WNS at least 0 (at placement, -47 ps) | -1.3 ps, TNS -0.003 ns | `runs/cluster_passages_place.rst` |
| Hold at SS and FF after placement, tile | at least 0 | +14.7 and +0.8 ps | `runs/tile_scan_tree_place.rst` |
| Routed tile, setup at SS, TT and FF (sign-off command, extracted) | at least 0 | +23.4, +83.0, +109.8 ps | `runs/tile_route.rst` |
| Routed tile, hold at SS, TT and FF (sign-off command, extracted) | at least 0 | +8.0, +2.9, +0.2 ps | `runs/tile_route.rst` |
| Routed tile, router violations | 0 | 0 | `runs/tile_route.rst` |
| Routed tile, clock skew and clock-pin slew | within the command's limits (slew 60 ps at TT) | 36.7 ps, 26.4 ps | `runs/tile_route.rst` |
| Hold at SS and FF after placement, cluster | at least 0 | +20.4 and +5.1 ps | `runs/cluster_passages_place.rst` |
| Trial global route after placement, overflow | 0 tracks | tile 4, cluster 911 | the same runs |
| SLVT share after placement | at most 25% of cells | tile 14.0%, top 5.3% | the same runs |
| Tile utilization | 53% | 52.5% | `runs/tile_scan_tree_place.rst` |
| Strip outline | 6:1 | 865.08 x 144.18 um | `runs/cluster_passages_place.rst` |
| Channels between tiles | at most 10 um | 5.4 um | the same run |
| Cells, tile (planned 26,000; limit 1.5 x 52,000) | at most 78,000 | 52,811 | synthesis in `runs/tile_scan_tree_place.rst` |
| Cells, top's own logic (planned 16,000; limit 1.5 x 32,000) | at most 48,000 | 38,852 | synthesis in `runs/cluster_relay_place.rst` |
| RTL line and branch coverage | at least 90% | 98.8% and 97.0% | sign-off coverage check |
| Mutants caught, all modules and control | 85% and 70% | 90% (27 of 30) and 85% (17 of 20) | sign-off mutant check |
| Tile netlist after placement equal to the RTL | proved | proved | `make gb_tile-equivalence` |

The cell counts are twice the planned sizes: the lane's multipliers and the
combining buffer dominate the tile, and the top's relay registers for the
outer tiles add to the top. The plan's sizes are corrected, not met by
cutting function. The cluster's bank columns hold at most three register
files, so that every layer has a passage past them; the trial global route's
remaining overflow lies in the thin rows above the inner tiles, where the
repeaters of the nets to the outer tiles are chained. Static IR drop, clock trees,
routing, DRC and LVS have no figures yet.

![Routed tile: the descreening and kernel tables in the outer column, the atom cache beside them, the lane and combining buffer to the east](doc/images/gb_tile_routed.png)

## Status

Closed for this stage: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and cycle model (`model/`), the RTL of both levels
(`rtl/`), the self-checking testbench (`tb/`, eleven runs in 23 s), the
constraints of both modes (`constraints/`), the flow through placement of
both levels with scan swap and stitching, spares, pin placement and power
grid (`flow/`), the tile's clock tree and route (`flow/tile_route.mk`), and
the project's own scan shift simulation and four-state reset check
(`doc/test_scripts.rst`), which pass on the placed layouts.

Open items stand in `signoff/pending` with their reasons: every check that
the routed tile has not yet been judged by, every layout check of the
cluster, and the flat timing across both levels, which is not written yet.

## Running

`make ci` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench and mutant checks,
the tile's flow through placement with its equivalence proof, floorplan
check and scan shift simulation, the four-state reset check, and the early
sign-off check of both levels' constraints. On commit `b42965f` it passed
its eleven steps in 14 minutes 48 seconds from a clean clone.

| Command | Does |
|---|---|
| `make gb_tile-place` | Synthesis, floorplan and placement of the tile |
| `make gb_tile-abstract` | The tile's LEF and one Liberty view per corner |
| `make gb_cluster-place` | The cluster through placement, with the tile's views |
| `make gb_tile-equivalence` | Proves the placed tile equal to its RTL |
| `make ci-flow` | The tile's flow as CI runs it |

Make `build/` a link to a folder outside the checkout before you build.
Each stage is redone when the content of its inputs changes.

## Tools

The sign-off command `signoff` is required: only SIGNOFF PASS is signed off.
Synthesis, place and route, simulation and equivalence use the tools and
versions listed in `tools/README.rst`, and the layout steps are
OpenROAD-flow-scripts with the ASAP7 platform. Python 3.11 runs the model and
the scripts; pytest runs the model's tests.

## Layout

| Folder | Holds |
|---|---|
| `doc/` | Specification, interface, floorplan guide, review table |
| `model/` | Reference model, cycle model and the case generator |
| `rtl/` | RTL: `tile/`, `top/`, and the wrappers in `lib/` |
| `macros/` | Behavioural models of the four SRAM macro types |
| `tb/` | The cluster testbench |
| `tests/cases/` | Generated test cases (see `tests/cases/README.rst`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan generator and layout scripts |
| `tools/` | Tool-specific scripts and their versions |
| `scripts/` | Checks of the flow's results and the CI steps |
| `signoff/` | Sign-off configurations, locked limits, open items |
| `runs/` | Run table and run records |
