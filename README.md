# Nosean-GBC: generalized-Born solvation cluster

This repository holds one cluster of a molecular-dynamics accelerator. The
cluster computes the implicit-solvent energy, forces and Born radii of up to
1,024 atoms in four passes separated by barriers. Four copies of the hardened
pair-pipeline tile `gb_tile` each evaluate one atom pair per cycle, and the
top `gb_cluster` holds the atom records, the accumulator banks, the radius
table, a 4x4 tile-to-bank crossbar and the pass sequencer. It is built in
ASAP7 at 1.067 GHz with 33 SRAM macros.

![Routed cluster: tiles 0 and 1, the top's region with its record and bank columns, tiles 2 and 3 mirrored](doc/images/gb_cluster_routed.png)

The cluster is **not signed off**; the tile is. Both levels are routed to
GDS. The tile's whole sign-off run ends SIGNOFF PASS and has recorded its
figures in `runs/signoff.csv`. The cluster's whole run passes timing in
both modes at every corner, DRC, LVS, the electrical, clock, routing,
crossing, equivalence, gate-simulation, coverage and mutant checks and its
throughput goals, and fails the static IR drop: 3.73% against its 2% share. The RTL is frozen (see below).

## Targets and results

Figures come from the layouts built from the files of commit `164a8c2` and
from the runs named; the run records in `runs/` give the details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Evaluation, 32,768 pairs over 1,024 atoms | at most 36,000 cycles | 31,549 | `+test=workload`, sign-off bench check |
| Pair rate per tile, lowest over tiles and passes | at least 0.8 | 0.8793 | `+test=workload`, sign-off bench check |
| Same, revision B's ready threshold (cycle model) | at least 0.8 and 36,000 | 0.811 and 33,860 | `runs/cycle_model.rst` |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, figures in `runs/signoff.csv` | tile whole run with `--record` |
| Tile setup at SS, TT, FF (sign-off command, extracted) | at least 0 | +9.6, +74.4, +105.7 ps | tile whole run, `runs/first_pass.rst` |
| Tile hold at SS, TT, FF | at least 0 | +16.8, +6.5, +0.5 ps | the same run |
| Cluster setup at SS, TT, FF, function mode (sign-off command, extracted) | at least 0 | +2.6, +153.5, +222.9 ps | cluster whole run, `runs/first_pass.rst` |
| Cluster hold at SS, TT, FF, both modes | at least 0 | +21.2, +14.3, +6.8 ps | the same run |
| Flat timing, cluster with its tiles, function mode, SS | at least 0 | setup +0.9 ps, hold +21.2 ps | `make flat-timing`, `runs/first_pass.rst` |
| Flat timing, function mode, FF | at least 0 | setup +209.9 ps, hold +6.8 ps | the same |
| Flat timing, shift mode, SS and FF | at least 0 | setup +299.5 and +578.9 ps, hold +21.2 and +6.8 ps | the same |
| Static IR drop, tile (its share of 3%) | at most 1% | 0.48% | tile whole run |
| Static IR drop, cluster (its share of 3%) | at most 2% | 3.61% VDD, 3.73% VSS | cluster whole run |
| Router violations, DRC (no class beyond a stock block's) | 0 | 0 and 0 at both levels | whole runs |
| Clock skew, latency and clock-pin slew (the command's, own level) | within the command's limits | tile 37.4, 315.9, 27.0 ps; top 60.1, 471.4, 29.4 ps | whole runs |
| Power on the workload | reported | tile 47.6 mW, cluster 175.2 mW | whole runs |
| SLVT share | at most 25% of cells | tile 13.7%, top 5.9% | `scripts/vt_share.py` on the final DEFs |
| Tile utilization (plan's definition) | 53% | 55.2% | `scripts/check_floorplan.py` on the final DEF |
| Spare cells | about 2% of the cell area | tile 1.96%, top 1.94% | the same |
| Strip outline | 6:1 | 865.08 x 144.18 um | floorplan check |
| Channels between tiles | at most 10 um | 5.4 um | floorplan check |
| Cells, tile (planned 26,000; limit 1.5 x 52,000) | at most 78,000 | 52,811 | sign-off size check |
| Cells, top's own logic (planned 16,000; limit 1.5 x 32,000) | at most 48,000 | 39,250 | sign-off size check |
| RTL line and branch coverage | at least 90% | cluster 98.8% and 97.2%; tile 100% and 100% | sign-off coverage check |
| Mutants caught, all modules and control (tile draw) | 85% and 70% | 93.3% and 85.0% | tile whole run |
| Mutants caught (cluster draw) | 85% and 70% | 93.3% and 90.0% | cluster whole run |

The cell counts are twice the planned sizes: the lane's multipliers and the
combining buffer dominate the tile, and the top's relay registers for the
outer tiles add to the top. The plan's sizes are corrected, not met by
cutting function.

## Status

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the
bit-exact reference model and cycle model (`model/`), the RTL of both levels
(`rtl/`, frozen), the self-checking testbench (`tb/`), the constraints of
both modes (`constraints/`), the flow of both levels from synthesis to GDS
with scan, spares, power grid, the cluster's clock trunk and a slew repair by
ECO (`flow/`), the project's own scan shift simulation, four-state reset
check, flat timing and layout figure scripts (`doc/test_scripts.rst`), which
pass on the final layouts.

The tile has no open item. Open, with their reasons in `signoff/pending`:
the cluster's static IR drop
(the top's grid in its region is to be widened), the cluster's levels check
(its run came before the tile's recorded run) and its record. The
cluster's own LEF and Liberty views for chip integration are not written
yet. `make signoff` has not yet been run as one command from a clean
checkout; for this pass its steps were run one by one on the same build.
Revision B's RTL is a patch on a copy of the sources (`make revb-src`, see
the specification, section Revision B, and the run record of revision B's
RTL); its testbench, layout and ECO are not built yet.

### RTL freeze

The RTL is frozen at commit `c220a49`; `rtl/` and `macros/` have not changed
since. At freeze the tile synthesizes to 52,811 cells (9,466 registers) and
the top's own logic to 39,250 cells, as the sign-off command counts them. The outlines that the tile's 53%
utilization gives, proposed for the limits:

| Level | Die (um) | Core (um) |
|---|---|---|
| `gb_tile` | 147.366 x 138.78 | 145.206 x 136.62, at (1.08, 1.08) |
| `gb_cluster` | 865.08 x 144.18 | 865.08 x 144.18, at (0, 0) |

## Running

`make ci` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the tile's flow through placement with its equivalence proof,
floorplan check and scan shift simulation, the four-state reset check, and
the early sign-off check of both levels' constraints. On commit `d26a6aa` it
passed its eleven steps in 19 minutes 8 seconds from a clean clone.

| Command | Does |
|---|---|
| `make gb_tile-final` | The tile from synthesis to its GDS (run `make gb_tile-place` first) |
| `make gb_tile-abstract` | The tile's LEF and one Liberty view per corner, from its routed layout |
| `make gb_cluster-place gb_cluster-final` | The cluster from synthesis to its GDS, with the tile's views |
| `make flat-timing` | Flat timing of the cluster with its tiles, from both sign-off runs |
| `make handoff` | GDS, netlist, parasitics and constraints of both levels, and the tile's views |
| `make signoff` | Everything above from a clean build, the sign-off command on both levels and the project's own checks |
| `make ci-flow` | The tile's flow as CI runs it |

Make `build/` a link to a folder outside the checkout before you build.
Each stage is redone when the content of its inputs changes.

## Tools

The sign-off command `signoff` is required: only SIGNOFF PASS is signed off.
Synthesis, place and route, simulation and equivalence use the tools and
versions listed in `tools/README.rst`, and the layout steps are
OpenROAD-flow-scripts with the ASAP7 platform. Python 3.11 runs the model and
the scripts; pytest runs the model's tests; OpenSTA runs the flat timing.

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
