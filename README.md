# Nosean-GBC: generalized-Born solvation cluster

This repository holds one cluster of a molecular-dynamics accelerator. The
cluster computes the implicit-solvent energy, forces and Born radii of up to
1,024 atoms in four passes separated by barriers. Four copies of the hardened
pair-pipeline tile `gb_tile` each evaluate one atom pair per cycle, and the
top `gb_cluster` holds the atom records, the accumulator banks, the radius
table, a 4x4 tile-to-bank crossbar and the pass sequencer. It is built in
ASAP7 at 1.067 GHz with 33 SRAM macros.

![Revision A, routed cluster: tiles 0 and 1, the top's region with its record and bank columns, tiles 2 and 3 mirrored](doc/images/gb_cluster_routed.png)

The design is not signed off: the target of 0.8 pairs per cycle a tile is
missed over legal workloads in all four revisions, and revision A takes
36,145 cycles for an evaluation on one of them, above the limit of 36,000
(the rows in `signoff/pending`, *Status* below), while every
configuration's run of the sign-off command gives SIGNOFF PASS. From a clean checkout of commit `d15945d`,
`make release` built both levels in all four revisions to GDS, ran the
sign-off command with its release bars on revision D's two configurations
(`gb_tile_revd` and `gb_cluster_revd`), each ending SIGNOFF PASS, ran
revision D's flat timing, equivalence, lock-step check and every check of
the project's own, and found the final layouts of release 1.1's five
configurations equal to those that passed in release 1.1's run: every DEF bit
for bit, every GDS but for the dates that the stream writer stamps into its
headers (30 of 30 steps in 2 h 35 min, run record `runs/release_2_0.rst`; the
release commit is tagged `v2.0`). Release 1.1's run gave SIGNOFF PASS on
those five configurations (`gb_tile`, `gb_cluster`, both with revision
B's tile, and `gb_cluster_revc`; run record `runs/release_1_1.rst`).

Revision A's ready rule is mended. Its tile lost the word after a new-`i`
word when its own stall supplied the empty slot after that word, because its
pin registers never saw a cycle with `pair_ready` low. Now, after a stall
in which the pins held a taken new-`i` word, `tile_ready` rises one cycle
after `lane_run`, so the pins load that word's empty slot, and after any
other stall it rises with the lane. The routed tile is brought to the
mended RTL in metal from three of its spare cells (`make gb_tile-reva`).
`gb_tile` and `gb_cluster` pass the sign-off command again on the mended
tile, each ending SIGNOFF PASS, in the recorded run of commit `74f5883`
(`SIGNOFF_SCOPE=reva make signoff`, 20 of 20 steps, run record
`runs/reva_mend.rst`), and again under the release bars from a clean clone
of `6cd4491` (`SIGNOFF_SCOPE=reva make release`, 21 of 21 steps in 104 min,
every figure within the record check's bounds and every final DEF bit for
bit the recorded run's). The benchmark takes 31,405 cycles at 0.8838 pairs
per cycle. The first form of the mend held ready low in the cycle after
every stall and took two spares; its script is kept as
`eco/reva/first_mend.tcl`, outside the build and CI, and runs at commit
`c3644b0` (as `flow/gb_tile/reva_mend.tcl`, by `make gb_tile-reva`), whose
recorded run passed with 32,453 cycles at 0.8485 (run record
`runs/reva_mend_first.rst`). No release of all revisions has been cut since the mend,
and no tag names it. Revisions B, C and D are made
from revision A before the mend, and their layouts and figures stay as
released.

Revision B is made from revision A's placed spare cells in metal only, and
revision C restitches the cluster's scan chains in metal only, with revision
B's tiles, so that the nine `clk` chains hold 5,457 to 5,555 flip-flops
instead of up to 11,214. Revision D is a full-layer respin of both levels
for power with revision B's function, revision C's scan balance made at
stitching and revision A's outline, pins and macro placement: clock gates on
the SRAMs, the combining buffer's entries and the lane's stages take the
tile from 48.0 to 35.46 mW and the cluster with its tiles from 366.9 to
243.32 mW on the workload. The release note is `doc/release.rst`, and the
integration notes are `doc/integration.rst`.

![Revision D, routed cluster](doc/images/gb_cluster_revd_routed.png)

## Targets and results

Revision A's column holds the mended revision A, from the recorded run of
commit `74f5883` (`SIGNOFF_SCOPE=reva make signoff`, 20 of 20 steps passed,
`runs/reva_mend.rst`), its own checks included, unless its row names
another run. Revision B's and C's columns come from release 1.1's run of
commit `7db5583` (`make release`, wall time 5 h 14 min, 36 of 36 steps
passed, `runs/release_1_1.rst`), unless the row names another run. The final DEFs of
revision A before the mend and of revision B are bit for bit those of release 1.0 (commit `d696d88`,
tag `v1.0`, run record `runs/release.rst`), and release 2.0's run rebuilt
all five of release 1.1's layouts equal to that release's
(`runs/release_1_1/layouts.tsv`), so revision B's and C's figures stand
for release 2.0 too, as does every figure of revision A that the mend does
not change. Release 1.1's commit is tagged `v1.1`. Revision C changes only the
cluster: its tile is revision B's.

| Target | Limit | Revision A | Revision B | Revision C | Run |
|---|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | revision B's tile | release run |
| Sign-off, cluster | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 30 passed | release run |
| Evaluation of 32,768 pairs, benchmark | at most 36,000 cycles | 31,405 | 33,911 | 33,911 | release run |
| Evaluation of 32,768 pairs over 3,000 legal draws (benchmark generator at seeds 1 to 1,000, cell lists 1 to 2,000) | at most 36,000 cycles | 30,759 to 36,145 in the RTL, above 36,000 on cell list 645 (open) | 33,308 to 35,446 in the cycle model (cell list 458 the most) | as revision B | `runs/pair_rate.rst`, *Further draws* |
| Pair rate per tile, benchmark | at least 0.8 | 0.8838 | 0.8097 | 0.8097 | the same |
| Pair rate per tile over 360 legal draws (benchmark generator at seeds 1 to 140, cell lists 1 to 220) | at least 0.8 | 0.8009 to 0.9014 in the RTL, none below 0.8 (`make rtl-rates` at `a0c6d2f`) | 0.7761 to 0.8195 in the cycle model matched to the RTL, below 0.8 on 202 draws (open) | as revision B | `runs/pair_rate.rst` |
| Pair rate per tile over 3,000 legal draws (benchmark generator at seeds 1 to 1,000, cell lists 1 to 2,000) | at least 0.8 | 0.7554 (cell list 645) to 0.9045 in the RTL, below 0.8 on 13 cell lists (open) | 0.7706 (cell list 458) to 0.8262 in the cycle model, below 0.8 on 1,708 draws (open) | as revision B | `runs/pair_rate.rst`, *Further draws* |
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
| Tile plus top, worst points added, per rail | at most 3% | 2.19% VDD, 2.34% VSS | 2.19% VDD, 2.33% VSS | 2.19% VDD, 2.33% VSS | release run (revision A's drops at both levels are unchanged by the mend) |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass at both levels | 0, 0, pass at both levels | 0, 0, pass | release run |
| Cluster clock skew at the ports, SS | at most 46.85 ps | 44.5 ps | 44.5 ps | 44.5 ps | release run |
| Power on the workload at TT | reported | tile 48.78 mW, cluster 370.9 mW with its tiles | tile 48.0 mW, cluster 366.9 mW with its tiles | cluster 366.9 mW with its tiles | release run |
| SLVT share | at most 25% | tile 14.3%, top 8.2% | the same cells | the same cells | release run's own checks |
| Tile utilization (placed cell area over core less macros) | 53% | 51.8% at placement (closure pass), 57.4% on the final layout | 57.4% | 57.4% | release run's own checks, placement figure from `runs/closure_pass.rst` |
| Spare cells, flops on the ungated tree and in a chain, M1 on spare and tapped nets | about 2%; all; none | tile 1.82% (3 now used by the mend), 116 of 116, 0 on 552 nets; cluster 1.86%, 129 of 129, 0 on 564 nets | tile 1.82% (6 now used), 116 of 116, 0 | cluster 1.86% (7 spare buffers now used), 129 of 129, 0 on 578 nets | release run's own checks |
| Cells, tile and top's own logic (size check) | 78,000 and 48,000 | 52,081 (the mended RTL's synthesis) and 38,810 | 51,936 (revision B's synthesis) and 38,810 | 51,936 and 38,810 | release run |
| Coverage, lines and branches | at least 90% | tile 100%, 100%; cluster 99.2%, 97.8% | tile 100%, 100%; cluster 99.2%, 97.9% | cluster 99.2%, 97.9% | release run |
| Mutants, all and control | 85% and 70% | tile 93.3%, 90.0%; cluster 96.7%, 100% | tile 93.3%, 90.0%; cluster 96.7%, 100% | cluster 96.7%, 100% | release run |
| Gates per change | at most 30 | ready mend 3 spare cells; 0 cells added, removed or resized of 67,010 | ready 5 (and 1 spare flop); flag 29 (and 5 spare flops); 0 cells added, removed or resized | 7 spare buffers, 31 connections on 24 cells; 0 cells added, removed or resized of 74,907 | release run's patch stages |
| Layers through M1 against revision A (for revision A, against its tile before the mend) | 0 differences | 0 on 18 layers (tile) | 0 on 18 layers (tile), 0 on 19 (cluster) | 0 on 19 layers | release run's own checks |
| Equivalence | proved | the mended tile with the mended RTL, in two steps (exit 0); a bad copy fails (exit 1) | with revision B's RTL, in two steps (exit 0) | top with revision A's top (exit 0); a bad copy fails (exit 1) | release run's own checks |
| Scan chains of the cluster, `clk` chains | within 5% of their mean (at most 5,779) | 4,772 to 4,836 and 11,214 | the same | 5,457 to 5,555 (mean 5,504.7) | scan shift simulation |
| Scan shift simulation on the final netlists | every bit shifts through | tile 8 chains of 1,193 to 1,209 flops; cluster 10 chains, the longest 11,214 flops; 0 bits wrong | tile 8 chains, the same lengths; 0 bits wrong | cluster 10 chains, the longest 5,555 flops, chain 9 66; 0 bits wrong | release run's own checks |
| Shift length at 10 ns | reported | 11,214 cycles, 112.1 us | the same | 5,555 cycles, 55.6 us | the same |
| Scan capture on the final netlists | 0 bits wrong, no unknown | tile 64 patterns, 613,248 bits; cluster 16 patterns, 793,728 bits; 0 wrong | the same counts, 0 wrong | 16 patterns, 793,728 bits, 0 wrong | release run's own checks |
| Hand-off views against their layouts | a few ps | mended tile 0.63, 0.41, 0.26 ps, cluster 1.60, 0.89, 0.70 ps at SS, TT, FF; LEF equal to DEF and byte for byte the tile's before the mend (`make handoff handoff-check` of revision A's two levels at `74f5883`) | 0.63 ps tile, 1.60 ps cluster, LEF equal to DEF | 1.60, 0.89, 0.70 ps at SS, TT, FF; LEF equal to DEF | `make handoff-check` on the release run's build |

### Revision D

Every figure of this table comes from release 2.0's run of commit `d15945d`
(`make release`, run record `runs/release_2_0.rst`), unless its row names
another run; each is equal to that of the recorded runs of revision D
(`runs/revd_tile.rst`, `runs/revd_cluster.rst`), whose final DEFs the
release rebuilt bit for bit.

| Target | Limit | Tile | Cluster | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | release run |
| Power on the workload at TT | tile at most 43.2 mW, cluster at most 330.2 mW (10% below revisions B and C) | 35.46 mW (revision B 48.0) | 243.32 mW with its tiles (revision C 366.9) | release run |
| Evaluation of 32,768 pairs, pair rate | revision B's 33,911 cycles, 0.8097 | 33,911, 0.8097 | 33,911, 0.8097 | release run |
| Pair rate over 360 legal draws, cycle model matched to the RTL | at least 0.8 | 0.7761 to 0.8195, below 0.8 on 202 draws (open) | the same | `runs/pair_rate.rst` |
| Pair rate and evaluation over 3,000 legal draws (benchmark generator at seeds 1 to 1,000, cell lists 1 to 2,000), cycle model | at least 0.8, at most 36,000 cycles | 0.7706 (cell list 458) to 0.8262, below 0.8 on 1,708 draws (open); 33,308 to 35,446 cycles | the same | `runs/pair_rate.rst`, *Further draws* |
| Setup SS, TT, FF (function mode) | at least 0 | +10.7, +71.0, +99.1 ps | +29.7, +168.5, +240.3 ps | release run |
| Setup SS, TT, FF (shift mode, 10 ns) | at least 0 | +6,742, +6,815, +6,853 ps | +529.2, +657.0, +725.5 ps | release run |
| Hold SS, TT, FF (both modes) | at least 0 | +27.3, +12.7, +1.9 ps | +28.6, +18.7, +10.6 ps | release run |
| Flat timing, function mode, SS, TT, FF | at least 0, every register timed | | setup +22.7, +173.7, +238.0 ps; hold +28.6, +18.7, +5.1 ps; all 49,673 registers timed | release run's flat timing |
| Flat timing, shift mode, SS, TT, FF | the same | | setup +255.0, +478.4, +579.1 ps; hold as above | the same |
| Static drop | tile at most 1%, cluster 2%, sum 3% | 0.25% VDD, 0.22% VSS | 0.87% VDD, 1.25% VSS; with the tile's worst points 1.12%, 1.46% | release run |
| Clock skew at the ports, SS | at most 46.85 ps | 14.8 ps | 43.97 ps, after one leaf buffer's swap to its SLVT twin on the routed layout | release run |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | 0, 0, pass | release run |
| Outline, ports, pins, pin order against revision A | unchanged | 0 changes; LEF byte for byte revision A's | 0 changes; LEF byte for byte revision A's; macro placement revision A's | release run; `make handoff` |
| SLVT share | at most 25% | 14.3% | top 6.3% | release run's own checks |
| Tile utilization at placement | about 53% (revision A 51.8%) | 52.2%, 57.5% on the final layout | | `runs/revd_tile.rst` |
| Spare cells, flops on the ungated tree and in a chain, M1 on spare and tapped nets | about 2%; all; none | 2.02% at placement, 1.83% final, 117 of 117, 0 on 499 nets | 1.80%, 129 of 129, 0 on 567 nets | release run's own checks |
| Scan chains, `clk` | within 5% of their mean | 8 chains of 1,190 to 1,214 | 5,496 to 5,561 (mean 5,507.8); chain 9 66 | release run's own checks |
| Scan shift and capture on the final netlists | 0 bits wrong, no unknown | 64 patterns, 613,696 bits, 0 wrong | 16 patterns, 794,176 bits, 0 wrong; shift 5,561 cycles, 55.6 us at 10 ns | release run's own checks |
| Coverage, lines and branches | at least 90% | 100%, 98.7% | 99.2%, 97.2% | release run |
| Mutants, all and control | 85% and 70% | 90.0%, 95.0% | 96.7%, 95.0% | release run |
| Equivalence of the RTL with its netlists | proved | exit 0; a bad copy exit 1 | exit 0 | release run's own checks |
| Function against revision B | the same outputs and cycles | lock-step check, all 18 directed tests; five bad copies fail | | release run's own checks |
| Hand-off views against their layouts | a few ps | 0.62, 0.40, 0.28 ps; LEF equal to DEF | 1.52, 1.09, 0.81 ps; LEF equal to DEF | `make handoff-check` on the release run's build |

## Status

SIGNOFF PASS: revision A after its ready mend, `gb_tile` and `gb_cluster` in
the recorded run of `74f5883` and under the release bars from a clean clone
of `6cd4491` (29 passed each), and release 2.0, that is revision D of both levels under
the release bars in release 2.0's run, and revisions B and C as in release
1.1's run, whose layouts release 2.0 rebuilt equal; the recorded run of
`74f5883` rebuilt revision A's tile before the mend with release 1.1's DEF. The sign-off command's
lock check is not applicable in a clean clone that stands apart from the
locked limits; `signoff lock` in the working tree printed LOCK PASS for the
limits files of `d15945d`. Release 2.0's commit is tagged `v2.0`.

Open for all revisions: the pair rate over workloads other than the
benchmark, and in revision A the evaluation cycles on one of them. The
requirement asks each tile to sustain 0.8 pairs per cycle and an
evaluation to finish within 36,000 cycles, and names no workload. The
ranges below come from named draws of the benchmark's generator and of a
cell-list builder (`runs/pair_rate.rst`), and other legal neighbor lists
can fall outside them. On the benchmark revisions B, C and D run at
0.8097, but over 3,000 legal draws (seeds 1 to 1,000, cell lists 1 to
2,000) they run at 0.7706 to 0.8262 in the cycle model and miss 0.8 on
1,708 of them, 202 of the first 360; every evaluation stays within 36,000
cycles (at most 35,446). Revision A with its refined ready mend runs at
0.8838 on the benchmark and at 0.8009 to 0.9014 on the first 360 draws in
the RTL (`make rtl-rates`), but over the 3,000 draws, all run on the RTL,
it runs at 0.7554 to 0.9045 and falls below 0.8 on 13 cell lists, and cell
list 645 takes 36,145 cycles at 0.7554. The rule before the mend missed on
13 cell lists as well, so these misses are older than the mend; no change
of revision A was tried for them. Revision A's misses stand in one row of
`signoff/pending`, those of revisions B, C and D in another. The cycle
model's rate differs from the RTL's on 19 of revision A's 3,000 draws, by
up to 0.0076, so revision B's figures over the further draws may differ
from its RTL's by as much. Three attempts were measured in the cycle model
on the first 360 draws: the least ready and stall thresholds and a ready
from the next update, both changes of the kind that metal can make
(whether revision B's spares suffice was not checked), miss 0.8 on cell
list 130 (0.7888 and 0.7990), and an eviction at allocation, which metal
cannot make, misses on one draw alone. A ready from the next pair's entry
count meets 0.8 on all 360 draws (worst 0.8050) in revision D, but
revision D must keep revision B's cycle counts, so it is proposed and not
built.

Open for revision D:

- The equivalence proof of revision B's RTL against revision D's netlist
  with every clock gate held open is decided for the SRAM gates only; with
  the lane patch's 44 new gates the paired step ends with no answer (exit 2,
  `tools/README.rst`). The lock-step check (`make revd-lockstep`,
  `tests/revd_lockstep/`) stands in: revision B and D side by side, bit by
  bit, on all 18 directed tests of the bench, and seen to fail on five bad
  copies.
- Mutants that survive the locked bench, listed with their reasons: in the
  tile, the tables' `read_pending` stuck at 1, the reset value of stage
  20's run copy inverted, an entry's write condition for its mask inverted,
  and entry 14's match stuck at 0 (control) (`runs/revd_tile.rst`); in the cluster, a bank register file's
  read-gate enable stuck at 1 and the descreening table's SRAM-gate enable
  stuck at 1 (control), changes that only power sees
  (`runs/revd_cluster.rst`).

Listed weakness: one bad-input copy of revision B's equivalence proof (field 0's overflow gate on the wrong carry) ends with no answer (exit 2) instead of in a difference, so `make gb_tile-revb-equivalence-bad-carry` fails. The copy does not pass, so the check rejects it, but the checker shows no trace, also after three further jobs that each still prove the patched tile. The simulator shows the copy wrong: `make gb_tile-revb-gate-overflow` runs revision B's overflow tests on the gate netlists, and the copy fails `overflow_i` where the patched tile passes both (`runs/revb_equivalence.rst`).

Open: no test patterns are delivered, since no pattern generator for the
chip's tester is on the machine; shift and capture are simulated on the
final netlists of every revision. Revision B's register map (`STATUS` bit 1,
the clear through `EVICTIONS`), which revisions C and D keep, awaits the
customer's approval.

The RTL of revision A was frozen at commit `c220a49`; `rtl/` has changed since only by the ready mend and two comments (`812429c`, the mend refined in `e0ef1f3`), and `macros/` not at all. Revision A's layouts are built from its sources before the mend (`make reva-base`, `eco/reva/base.patch`), and revisions B and D are made from those sources by the patches in `eco/revb/` and `eco/revd/`. The outlines of the freeze (tile 147.366 x 138.78 um, cluster 865.08 x 144.18 um) are in the locked limits.

## Running

`make ci` is the test command; CI runs it through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks on the sources of revision D's tile and cluster and of
revision A's tile and cluster, revision D's lint and lock-step check
against revision B on the workload, the tile's flow through placement with
its equivalence proof, floorplan check and scan shift simulation, the
four-state reset check, the early sign-off check of both levels'
constraints, and revision A's ready rule check (`make tile-ready`).
Revision D's two runs and revision A's cluster run go beside the other
steps at 4, 4 and 3 threads, and every other step takes 4. On commit
`d35abcc` it passed its seventeen steps in 19.9 minutes (1,196 s) from a
clean clone with an empty home folder, while a run of the release bars
shared the machine; later commits change documents and run records
only. A copy of commit `1ca9255` with the CI script
of `39dbea6` and a wrong clear rule in revision B's patch failed CI in
revision D's two sign-off runs (`test=revb`), while the lock-step check
passed on it, since both revisions carry the patch.

| Command | Does |
|---|---|
| `make gb_tile-final` | The tile from synthesis to its GDS (run `make gb_tile-place` first) |
| `make gb_tile-abstract` | The tile's LEF and one Liberty view per corner, from its routed layout |
| `make gb_cluster-place gb_cluster-final` | The cluster from synthesis to its GDS, with the tile's views |
| `make flat-timing` | Flat timing of the cluster with its tiles, from both sign-off runs |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, and both modes' SDC of both levels in every revision (A, B and D of both, C of the cluster), each folder with its manifest |
| `make handoff-check` | Each Liberty view against its layout's port timing, and each LEF against its DEF; `make handoff-check-bad` sees both fail on edited copies |
| `make signoff` | Everything above from a clean build, the sign-off command on all seven configurations, flat timing and the project's own checks of every revision, recording the figures in `runs/signoff.csv` (64 steps; not run whole with revision D or with revision A's mend); `SIGNOFF_SCOPE=reva` does revision A alone (21 steps) |
| `make release` | Release 2.0's run (30 steps): every revision's layout, revision D's two configurations under the sign-off command's release bars (nothing open; figures compared with `runs/signoff.csv`) with its flat timing, equivalence, lock-step and own checks, and release 1.1's five layouts against `runs/release_1_1/layouts.tsv` (`scripts/layout_digest.py`); `SIGNOFF_SCOPE=all` runs the sign-off command on all seven |
| `make gb_tile-reva gb_tile-reva-diff reva-xor` | Revision A's ready mend in metal on the routed tile, its netlist difference and its base-layer XOR against the tile before the mend |
| `make tile-ready tile-ready-bad` | Revision A's ready rule judged in every tile over the bench's runs (`tb/tile_ports/ready.sh`), and seen to fail on ready held low after every stall and on the rule before the mend |
| `make rtl-rates rtl-rates-bad` | Revision A's pair rate over the 360 legal draws in the RTL, each against the cycle model (`model/rtl_rates.py`), and seen to differ from the model of the first mend |
| `make reva-synth gb_tile-reva-equivalence gb_tile-reva-equivalence-bad` | The mended tile proved equal to the mended RTL in two steps, and the proof seen to fail on a bad copy (`tools/README.rst`) |
| `make gb_tile-reva-abstract gb_cluster-reva` | The mended tile's views, and the cluster's GDS with the mended tiles |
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
| `make gb_cluster-revd-skew gb_cluster-revd-checks` | Revision D's cluster after its clock-buffer swap on the routed layout (`flow/revd_eco.mk`), and the project's own checks of it (floorplan, SLVT, final chains, scan shift, capture) |
| `make gb_tile-revd-rtl-equivalence gb_cluster-revd-rtl-equivalence` | Revision D's RTL proved equal to its synthesized netlists (after `make gb_tile-revd-eq-synth gb_cluster-revd-eq-synth`; `tools/README.rst`) |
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
