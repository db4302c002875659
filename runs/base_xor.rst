Base-layer XOR for the metal-only respin
========================================

Revision B is made from revision A by changing metal only, so every layer
through M1 and V0 must be the same in both revisions' GDS. The check
``scripts/base_xor.py`` reads both GDS files, flattens the top cell one layer
at a time and XORs revision A against revision B in tiles of 20 um, on four
threads. The result of each layer is merged, and its polygons and their area
are reported. Labels (text objects) have no area, so they are compared
separately. Each label's string and position in A must be found in B, and
the other way round, on one thread. The check exits 1 if any layer differs,
if a listed layer holds no shapes in A, if either file holds shapes on a
layer that is neither compared nor left out by name, if a file or the top
cell is missing, or on any error.

You run it on both levels with::

    make base-xor BASE_XOR_A=REVISION_A_BUILD BASE_XOR_B=REVISION_B_BUILD

It reads ``LEVEL/final/LEVEL.gds`` under each folder and writes its report
to ``build/base_xor/LEVEL.txt``. ``make base-xor-bad`` repeats the bad inputs
below, and ``make base-xor-test`` runs the tests in
``tests/test_base_xor.py`` on a small layout that they draw themselves.

Revision B is signed off by the sign-off command alone. This XOR compares
the streamed GDS and signs nothing off.

Layers
------

The layer numbers are those of the ASAP7 layer properties file in the flow's
platform folder. The compared layers are the ones through M1 and V0 that
revision A's GDS holds. The tile holds no M1 label datatype, and the cluster's
top labels its M1 rails (VDD, VSS) on it, so that layer is compared on the
cluster only. A listed layer that is empty in A fails the run, so a wrong
layer map cannot pass.

.. list-table::
   :header-rows: 1

   * - Name in the report
     - GDS layer
     - Why it is compared
   * - WELL, WELL.PIN
     - 1/0, 1/251
     - N-well and its pin labels
   * - FIN
     - 2/0
     - Fins
   * - PSUB.PIN
     - 3/251
     - Substrate pin labels
   * - GATE, GCUT
     - 7/0, 10/0
     - Gates and gate cuts
   * - ACTIVE, NSELECT, PSELECT, SDT
     - 11/0, 12/0, 13/0, 88/0
     - Active area, implants and source-drain trench
   * - SLVT, LVT
     - 97/0, 98/0
     - Threshold implants, which a swap of flavour would change
   * - LIG, LISD
     - 16/0, 17/0
     - Local interconnect to gate and to source-drain
   * - V0
     - 18/0
     - Via from the local interconnect to M1
   * - M1, M1.PIN, M1.LABEL
     - 19/0, 19/251, 19/2
     - M1, its pin labels, and the top's rail labels (cluster only)
   * - BOUNDARY
     - 100/0
     - Cell outlines, which show a moved or swapped cell

These are left out by name: M2 to M9 and V1 to V9 with every datatype
(layers 20, 21, 25, 30, 35 and so on up to 95), the die area (235), and the
placement blockages (31/0) and fence regions (32/0) that the GDS merge draws
from the DEF outside the kit's map. The map's other datatypes through M1
(gate, LIG, LISD and M1 pin, label, net and blockage datatypes, V0 blockage
and pin, the dummy layer 8/0, the SRAM layers 99/0 and 110/0 and the text
layer 101/0) are not in revision A's GDS, so they cannot be compared. A shape
on any of them in either file fails the run as a layer in neither list.

Cause and fix
-------------

The first version handed the tiling processor its XOR as a ``script``
attribute. The Python binding accepts that name without complaint but runs
nothing, so every layer came out empty, the moved cell included. The test of
the moved cell failed on it, and each layer's XOR is now queued. A layout that
fits in one tile is not tiled at all, and the tile mask is then nil, so the
XOR runs unclipped in that case. A test compares tiles of 0.05 um with one
tile, on one and on four threads, and the figures agree.

Results
-------

The runs compared revision A's GDS of both levels as built on the main line
(SHA-256 ``6ee6ec04012fd52f`` for the tile and ``cdf5233d57293bca`` for the
cluster), copied into ``build/base_xor/rev_a`` so that neither file could
change during a run. They were made with the files of commit ``75dc9a7``,
one after the other, with the folder given as an absolute path::

    make base-xor-gb_tile BASE_XOR_A=build/base_xor/rev_a BASE_XOR_B=build/base_xor/rev_a
    make base-xor-bad BASE_XOR_A=build/base_xor/rev_a
    make base-xor-gb_cluster BASE_XOR_A=build/base_xor/rev_a BASE_XOR_B=build/base_xor/rev_a

The bad copies are made by ``tests/test_base_xor.py`` in
``build/base_xor/bad``. In the first, the logic cell INVx1_ASAP7_75t_L at
(73.548, 45.36) um is moved by one site (0.054 um) in x. In the second, the
M2 wire at (54.054, 112.041; 146.286, 112.059) um is made 0.054 um longer at
each end. Times are wall-clock times at four threads on a shared machine of
15 cores, whose load average stood between 13 and 18 during the runs.

.. list-table::
   :header-rows: 1

   * - Run (report)
     - Exit
     - Polygons
     - Area (um2)
     - Labels
     - XOR (s)
     - Labels (s)
     - Wall (s)
     - Peak memory
   * - Tile against itself (``gb_tile.txt``)
     - 0
     - 0
     - 0
     - 0
     - 50.8
     - 17.1
     - 75.8
     - 0.64 GB
   * - Tile against the moved cell (``bad/moved.txt``)
     - 1
     - 43
     - 0.124870
     - 12
     - 53.9
     - 17.8
     - 79.1
     - 0.75 GB for the two bad runs
   * - Tile against the longer M2 wire (``bad/m2.txt``)
     - 0
     - 0
     - 0
     - 0
     - 53.0
     - 16.6
     - 78.6
     -
   * - Cluster against itself (``gb_cluster.txt``)
     - 0
     - 0
     - 0
     - 0
     - 478.4
     - 124.1
     - 618.0
     - 1.94 GB

The moved cell differs on 17 of the 18 layers, all but SLVT, because the cell
is an LVT cell. Its report reads::

    layer         number     polygons      area (um2)   labels  note
    WELL          1/0               1        0.007290        -  differs
    WELL.PIN      1/251             0        0.000000        2  differs
    FIN           2/0              10        0.003780        -  differs
    GATE          7/0               1        0.005200        -  differs
    V0            18/0              6        0.001944        -  differs
    M1            19/0              4        0.018432        -  differs
    M1.PIN        19/251            0        0.000000        8  differs
    SLVT          97/0              0        0.000000        -
    LVT           98/0              1        0.014580        -  differs
    BOUNDARY      100/0             1        0.014580        -  differs
    total                          43        0.124870       12
    base_xor: 17 layers differ: WELL WELL.PIN FIN PSUB.PIN GATE GCUT ACTIVE NSELECT PSELECT LIG LISD V0 M1 M1.PIN SDT LVT BOUNDARY
    base_xor: FAIL, 18 base layers compared in 79.1 s

The cluster's XOR takes about nine times as long as the tile's, for four
tiles and the top. The labels are compared in Python, which took 124 s of the cluster's run for
about 5.2 million M1 pin labels and the well and substrate labels.

Not checked
-----------

* No revision B GDS has been compared yet. The runs above compare revision
  A with itself and with two copies that were changed on purpose.
* The SRAM and register-file macros are empty cells in both levels' GDS, so
  nothing inside them is compared.
* Every tile is XORed, also where both files are the same, so a run takes
  as long when nothing differs as when something does.
* The times were taken on a loaded machine and vary between runs of the
  same input. An earlier run of the tile against itself, on the same file,
  took 65.8 s for the XOR, and the first cluster run, on the same file with
  commit ``0cb7765``, took 640 s in all.
* CI's landing checks do not run ``tests/test_base_xor.py`` yet. It passes
  with ``make base-xor-test`` (10 tests).
