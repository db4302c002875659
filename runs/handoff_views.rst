Hand-off views of both levels and revisions
===========================================

The hand-off views of ``gb_tile`` and ``gb_cluster`` were written for both
revisions from their final routed layouts, and each Liberty view and LEF was
compared with its own layout. Revision A's layouts were read as built
(tile final stamp ``05bb2ec3135fc683``, cluster ``29e9bc22b3d5bff6``) and
were not rebuilt. Revision B's tile was patched again in this build folder by
``make gb_tile-revb`` (stamp ``8f675ff9836b4fcc``), and revision B's cluster
GDS was merged from it by ``make gb_cluster-revb``. The scripts were those of
commit ``536f0be``. You repeat the run with::

    make -j2 NUM_CORES=2 handoff
    make -j4 -k handoff-check
    make handoff-check-bad handoff-test

``make handoff`` took 101 s and ``make handoff-check`` 374 s on four cores.

How the views are compared
--------------------------

OpenSTA times every port twice at each corner, with the function mode's
constraints: once on the layout (its final netlist and the router's SPEF,
the cluster with the tile's views of its own revision) and once on the view,
as the one cell of a wrapper with the level's own port names. Port delays
count from the clock pin on both sides, every input has an ideal transition
and every output a 5 fF load, and ``scan_en`` is left free as in the views.
The comparison takes each port's worst setup and hold slack, and the
clock tree paths of the view against the registers' latency on the layout,
the macros' and blocks' own trees included. A port that is timed on one side
only, a port missing on either side, or a line of a table that can't be read
fails the comparison (``scripts/compare_views.py``), as does any difference
over 3 ps.

``scripts/compare_lef.py`` compares the LEF's outline and every pin (name,
direction, use and shapes) with the DEF, and checks that the LEF's
obstructions or pins cover every point of every wire and via in the DEF and
every cell's origin on M1.

Causes and fixes
----------------

The first comparison of the cluster failed at every corner. Its SS view of
revision A, against the same layout:

.. code-block:: text

   compare views: gb_cluster revA SS, 804 checks, tolerance 3.0 ps
     input setup         250 checks, largest  +234.67 ps at ring_rst_n (layout 377.72, view 612.39)
     input hold          248 checks, largest    -5.06 ps at atom_in_tdata[126] (layout -362.90, view -367.96)
     output setup        151 checks, largest    -7.25 ps at result_out_tdata[82] (layout -367.45, view -374.69)
     output hold         151 checks, largest   -12.60 ps at result_out_tdata[100] (layout 640.14, view 627.54)

The reset ports were off because the cluster's bounds on ``rst_n`` and
``ring_rst_n`` ignore the clock latency, and a view's arcs always count from
its clock pin, so no Liberty view can carry such a bound. The views and the
comparison now read those six ``set_max_delay`` lines without
``-ignore_clock_latency``, from a copy made at run time. The bounds
themselves stay with the level's own sign-off.

The 82 output arcs marked ``behind_joint_inputs`` were early because the
router's timing takes the inputs of a gate that carry one signal as switching
together, where OpenSTA takes them one by one. The router's own timing of the
same layout agreed with the old view within 1.46 ps, so the view was true to
the router and not to the sign-off timing. The hook ``tools/views.tcl`` turns
that off for the views. The tile had no such arc.

.. list-table::
   :header-rows: 1

   * - ``gb_cluster`` revision A, SS
     - Before (scripts of commit ``c6cdae2``)
     - After
   * - Input setup, largest difference
     - +234.67 ps (``ring_rst_n``)
     - -0.22 ps
   * - Input hold
     - -5.06 ps
     - -0.23 ps
   * - Output setup
     - -7.25 ps
     - -1.60 ps
   * - Output hold
     - -12.60 ps
     - -0.62 ps
   * - Ports over 3 ps
     - 73
     - 0

Results
-------

Largest difference between each view and its layout, over every port and
the clock latency, from ``make handoff-check``:

.. list-table::
   :header-rows: 1

   * - Level and revision
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - LEF against DEF
   * - ``gb_tile`` A
     - 0.63
     - 0.41
     - 0.26
     - 436 pins, 488 shapes, equal
   * - ``gb_tile`` B
     - 0.63
     - 0.41
     - 0.26
     - 436 pins, 488 shapes, equal
   * - ``gb_cluster`` A
     - 1.60
     - 0.89
     - 0.70
     - 405 pins, 883 shapes, equal
   * - ``gb_cluster`` B
     - 1.60
     - 0.89
     - 0.70
     - 405 pins, 883 shapes, equal

Each tile view has 186 input and 216 output ports with checks, and each
cluster view 250 inputs with setup and 248 with hold, and 151 outputs. The
tile's revision-A views are those of ``make gb_tile-abstract``, but for the
FF view's minimum period (533.95 ps against 534.00 ps).

Both checks were seen to fail on edited copies of the tile's revision-A
views (``make handoff-check-bad``). ``clk`` moved up by 0.144 um in the LEF
gave ``pin clk: shapes differ`` and exit 1, and 20 ps added to the rising
setup arc of ``pair_valid`` at SS gave a difference of -13.70 ps and exit 1.
The unit tests of both scripts (``make handoff-test``) passed, 13 of 13.

What was not checked
--------------------

* Only the ideal input transition and the 5 fF load were compared, so the
  rest of each table is not checked against the layout.
* Only the function mode's constraints were used. The scan shift mode has
  the same arcs at a longer period and was not compared by itself.
* The cluster's layout was timed with the tile's views, not flat with the
  tiles' netlists.
* The SPEF files and the views come from the router's extraction. The
  sign-off command extracts again with its own tool, and the views were not
  compared with its timing. The sign-off command does not judge a block's
  Liberty against its layout.
* The LEF check covers the pins exactly and the wires by their points, not
  their widths. Each used layer is obstructed over the whole die, over the
  pins too.
* The cluster's M7 supply straps reach 9 nm past the die's south and north
  edges in the layout, and its LEF's pins show them so. Its obstructions
  reach 23 nm past both edges. The check notes these 341 shapes
  (``note: 341 LEF shapes reach past the outline, by up to 0.023 um``) but
  does not fail on them. The tile's LEF stays inside its outline.
* The views that the cluster's layout and revision B's cluster sign-off
  read (``build/gb_tile/abstract``, ``build/revb/gb_tile/abstract``) are still
  written by the tile's own views script, without the hook. The tile shows no
  arc that the hook changes.
