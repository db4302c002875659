# Nosean-GBC: generalized-Born solvation cluster

This repository holds one cluster of a molecular-dynamics accelerator. The
cluster computes the implicit-solvent energy, forces and Born radii of up to
1,024 atoms in four passes separated by barriers. Four copies of the hardened
pair-pipeline tile `gb_tile` each evaluate one atom pair per cycle, and the
top `gb_cluster` holds the atom records, the accumulator banks, the radius
table, a 4x4 tile-to-bank crossbar and the pass sequencer. It is built in
ASAP7 at 1.067 GHz with 33 SRAM macros.

![Routed cluster: tiles 0 and 1, the top's region with its record and bank columns, tiles 2 and 3 mirrored](doc/images/gb_cluster_routed.png)

Neither level is signed off as the release needs it. The tile's recorded
whole run ends SIGNOFF PASS. The cluster's whole run passes every check,
the static drop (1.71% VDD, 1.74% VSS with the tiles' recorded power),
timing, DRC, LVS, mutants and its levels check included, and failed only on
three stale rows of `signoff/pending`, which are removed; its recorded rerun
has not been made. Revision B of the tile is built from revision A's spares
in metal only, but misses setup by 227 ps on its overflow flag. `make
signoff` has not been run as one command. Open items and their figures are
in `signoff/pending`.

## Targets and results

Layouts are built from the files of commit `2da7b3a` (layout scripts) and
later commits that change only documents, configurations and the revision-B
patch. Run records: `runs/closure_pass.rst` (this pass),
`runs/first_pass.rst` (the first), `runs/cluster_grid.rst`,
`runs/cluster_clock_balance.rst`, `runs/flat_timing_shift.rst`,
`runs/base_xor.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Evaluation, 32,768 pairs over 1,024 atoms (revision A) | at most 36,000 cycles | 31,549 | bench, cluster whole run |
| Pair rate per tile (revision A) | at least 0.8 | 0.8793 | the same |
| Evaluation and pair rate, revision B | 36,000 and 0.8 | 33,911 and 0.8097 | revision-B bench (`--only design,bench`) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, recorded in `runs/signoff.csv` | tile whole run |
| Tile setup SS, TT, FF | at least 0 | +3.6, +66.4, +96.0 ps | tile whole run |
| Tile hold SS, TT, FF | at least 0 | +35.4, +17.4, +4.9 ps | tile whole run |
| Cluster setup SS, TT, FF (function mode) | at least 0 | +25.9, +160.0, +229.9 ps | cluster whole run |
| Cluster hold SS, TT, FF (both modes) | at least 0 | +29.1, +18.7, +9.4 ps | cluster whole run |
| Flat timing, function mode, SS, TT, FF | at least 0 | setup +16.3, +157.0, +227.8 ps; hold +29.1, +18.7, +9.4 ps | `make flat-timing` |
| Flat timing, shift mode, SS, TT, FF | at least 0, every register timed | setup +280.7, +465.4, +570.4 ps; all 49,645 registers timed | `make flat-timing` |
| Static drop, tile | at most 1% | 0.49% VDD, 0.60% VSS | tile whole run |
| Static drop, cluster | at most 2% | 1.71% VDD, 1.74% VSS | cluster whole run |
| Tile plus top, per rail | at most 3% | 2.20% VDD, 2.34% VSS (worst points added) | the two whole runs |
| Router violations, DRC | 0 | 0 at both levels | whole runs |
| Clock balance across levels (largest tile miss) | within 5 ps | 3.3 ps SS, 1.2 ps FF | cluster balance stage |
| Power on the workload | reported | tile 48.7 mW, cluster 370.6 mW with its tiles | whole runs |
| SLVT share | at most 25% | tile 14.3% | `scripts/vt_share.py` |
| Spare cells, flops on the tree and in a chain | about 2%; all | tile 1.82%, 116 of 116; cluster 129 of 129 | `scripts/check_floorplan.py` |
| Cells, tile and top's own logic (size check) | 78,000 and 48,000 | 52,153 and 38,822 | whole runs |
| Coverage, lines and branches | at least 90% | cluster 99.2%, 97.8%; tile 100%, 100% | whole runs |
| Mutants, all and control | 85% and 70% | tile 93.3%, 85.0%; cluster 96.7%, 100% | whole runs |
| Revision B, gates per change | at most 30 | 5 and 29 (1 and 2 spare flops) | `scripts/netlist_diff.py` |
| Revision B, layers through M1 | 0 differences | 0 on 18 layers | `make revb-xor` (tile) |
| Revision B tile setup and hold | at least 0 | setup -227 ps, hold -28.5 ps | revision-B `--only slack` |

## Status

Closed in this pass: spare flops of the scan type on the ungated tree and in
the chains, with a spare kit and a gate-level patch plan for revision B
(`doc/revision_b_patch.rst`, reviewed, rows B1 to B12 in
`doc/design_review.rst`); the cluster's static drop; the clock balance
across levels on the routed layout at SS and FF; flat timing of every
register in both modes; better tests for the surviving mutants
(`tb/README.rst`); revision B's RTL and testbench as patches in `eco/`, its
patch stage, netlist difference and base-layer XOR; integration notes
(`doc/integration.rst`).

Open (`signoff/pending`): revision B's overflow flag does not meet setup
(its set term needs a register per field, one cycle later, which changes
revision B's specification and needs cells that revision A's spare kit
lacks); the equivalence proof of revision B, which passes, ends with no answer
instead of a difference on one of its two bad inputs; the records of
the cluster and of revision B; `make signoff` as one command; the cluster's
own LEF and Liberty for chip integration; the release.

The RTL of revision A is frozen at commit `c220a49`; `rtl/` and `macros/` have not changed since. The outlines of the freeze (tile 147.366 x 138.78 um, cluster 865.08 x 144.18 um) are in the locked limits.

## Running

`make ci` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks, the tile's flow through placement with its equivalence proof,
floorplan check and scan shift simulation, the four-state reset check, and
the early sign-off check of both levels' constraints. On commit `7677523` it passed its twelve steps in about 20 minutes from a clean clone.

| Command | Does |
|---|---|
| `make gb_tile-final` | The tile from synthesis to its GDS (run `make gb_tile-place` first) |
| `make gb_tile-abstract` | The tile's LEF and one Liberty view per corner, from its routed layout |
| `make gb_cluster-place gb_cluster-final` | The cluster from synthesis to its GDS, with the tile's views |
| `make flat-timing` | Flat timing of the cluster with its tiles, from both sign-off runs |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and both modes' SDC of both levels and both revisions, each folder with its manifest |
| `make handoff-check` | Each Liberty view against its layout's port timing, and each LEF against its DEF; `make handoff-check-bad` sees both fail on edited copies |
| `make signoff` | Everything above from a clean build, the sign-off command on both levels and the project's own checks |
| `make revb-src gb_tile-revb gb_tile-revb-diff` | Revision B's sources, the metal-only patch of the tile and its netlist difference |
| `make gb_tile-revb-equivalence gb_tile-revb-equivalence-bad` | Revision B's patched tile proved equal to its RTL in two steps, and the proof seen to fail on a bad copy (`tools/README.rst`) |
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
