Flat timing in shift mode
=========================

The flat timing run times the cluster with its four tiles in one OpenSTA
session for each mode and corner, from the final netlists and extracted
parasitics of both levels' sign-off runs. In shift mode the cluster's
constraints hold ``scan_en`` at 1 at its port. Until this run the flat shift
sessions timed only 3,087 of the 9,466 flip-flops of each tile, and nothing
reported the others as untimed.

Commands, with both levels' ``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef`` in place::

    make -j3 flat-timing
    make -j3 FLAT=$PWD/build/flat_timing_old \
        $PWD/build/flat_timing_old/shift/{SS,TT,FF}/summary.txt

The second command was run at commit ``6950348``, which adds the register
count but still holds ``scan_en`` at the port, and gives the figures marked
"before". The first was run at commit ``8001704`` and gives the summaries in
``runs/flat_timing/``. Each session took about 10 minutes, three at a time.

Cause
-----

The tile's section clock gates are ``ICGx1_ASAP7_75t_R`` cells. Their
Liberty model is a ``latch_posedge_precontrol`` gate whose state table sets
the internal node ``IQ`` to ``ENA | SE`` while ``CLK`` is low and holds it
while ``CLK`` is high, and ``GCLK`` has the state function ``CLK & IQ``. No
logic function is given for ``GCLK``, so no constant reaches it. The cell has
three arcs from ``CLK`` to ``GCLK``:

.. list-table::
   :header-rows: 1

   * - Condition (``when``)
     - Type
     - Edges
   * - ``ENA + !ENA*SE``
     - combinational_fall
     - fall only
   * - ``!ENA*!SE``
     - combinational_fall
     - fall only
   * - none
     - combinational, positive unate
     - rise and fall

OpenSTA disables an arc whose condition the constants make false, and it
also disables an unconditional arc once another arc between the same pins has
a condition that the constants make true. With ``SE`` at 1 the first
condition is true and the second false, so only the first arc is left, and it
carries no rising edge. The flip-flops behind the gate see the clock's
falling edge alone, and get neither setup nor hold checks. In function mode
``SE`` is 0, the conditions reduce to ``ENA`` and ``!ENA``, neither of which is
constant, and all three arcs stay enabled.

A netlist of one clock gate and two scan flip-flops (and an output inverter,
left out below) shows it at TT, with a 937 ps clock and the RVT TT Liberty.
The first flip-flop drives the gate's ``ENA``, and the gate clocks the second
one::

    SDFHx1_ASAP7_75t_R u_enable_flop (.CLK(clk), .D(enable_in), .SE(scan_en), .SI(scan_in), .QN(enable));
    ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
    SDFHx1_ASAP7_75t_R u_gated_flop (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(enable), .QN(q_n));

With ``set_case_analysis 1 [get_ports scan_en]``, ``report_edges`` and
``report_arrival`` give::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 9.95:10.46
      v -> v 9.59:10.04
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 9.59:10.04
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 9.50:9.94

    u_gated_flop/CLK: (clk v) r ---:--- f 478.00:478.44

and ``report_checks -to u_gated_flop/SI`` finds no path. With the constant
on the two flip-flops' ``SE`` pins alone, ``u_gated_flop/CLK`` has the rising
arrival ``(clk ^) r 9.95:10.46``, and the path from ``u_enable_flop`` is
timed with 859.8 ps of slack.

Fix
---

In shift mode the flat timing script now moves the constant from the port to
the loads of the ``scan_en`` tree. It takes the case analysis off the port,
and holds each load at the value that the port's constant gives it, less the
clock gates' ``SE`` pins, which are left free. It fails if anything other
than a buffer or an inverter stands between the port and its loads, or if a
load would not be held at 0 or 1. The first of these failed as it should on
the example above with an AND gate put into ``scan_en``, with ``flat timing:
FAIL, scan_en reaches u_and/Y of AND2x2_ASAP7_75t_R ahead of its loads``. The
second cannot fail behind a tree of buffers and inverters alone, and was not
seen to fail. On this netlist the tree ends at 49,015
flip-flop ``SE`` pins, which are held at 1, and at the 144 clock gates (36 in
each tile).

This follows from the cell's function. With ``SE`` at 1, ``IQ`` is 1 after
every low phase of ``CLK``, so ``GCLK`` equals ``CLK``. With ``SE`` free the
timer keeps the unconditional arc, which passes both edges as the open gate
does, and it takes the worse of the conditional fall arcs for the falling
edge, which differ from the unconditional one by less than 0.1 ps in the
example. The sign-off command reads the shift constraints unchanged.

Note that the gates' enable checks are now also timed in shift, although
``SE`` holds the gates open there, so those checks are pessimistic. The
``SE`` pins themselves have no arrival, since the shift constraints give
``scan_en`` no input delay.

The script also counts every register of each level against the netlist.
A register is timed when each of its clock pins sees the rising edge of a
clock as a rising edge, and spare flip-flops, whose clock pins are tied low,
are counted apart. A session exits with an error and lists the untimed
registers in ``untimed_registers.rpt`` when any is left, and
``scripts/flat_summary.py`` fails on the count too. Each case is now also
redone when the script or the cluster's constraints change.

Results
-------

The slack is the same before and after in every case. The worst shift setup
path is the reset ``rst_n`` to ``u_tile3/u_input.pin_ready``, which sits
behind a clock gate. Its bound is a ``set_max_delay`` with
``-ignore_clock_latency``, which the timer checked before the fix as well, on
a flip-flop that it reported with no clock. The worst shift hold paths are in
the top (into ``u_radius`` at SS and TT, into a register file of
``g_bank[2]`` at FF).

.. list-table:: Slack in ps (TNS is 0 in every case)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - func SS
     - +0.9
     - +0.9
     - +21.2
     - +21.2
   * - func TT
     - +142.6
     - +142.6
     - +14.3
     - +14.3
   * - func FF
     - +209.9
     - +209.9
     - +6.8
     - +6.8
   * - shift SS
     - +299.5
     - +299.5
     - +21.2
     - +21.2
   * - shift TT
     - +481.1
     - +481.1
     - +14.3
     - +14.3
   * - shift FF
     - +578.9
     - +578.9
     - +6.8
     - +6.8

The function mode's "before" figures are the summaries that were committed
before this run. Function mode was run again only after the fix, which does
not touch it.

.. list-table:: Registers timed in each level, the same at every corner
   :header-rows: 1

   * - Level
     - Flip-flops
     - Memories
     - Spares (clock tied)
     - Timed in shift before
     - Timed in shift after
     - Timed in function mode
   * - Top
     - 11,155
     - 21
     - 218
     - 11,176
     - 11,176
     - 11,176
   * - Each tile
     - 9,466
     - 3
     - 204
     - 3,090
     - 9,469
     - 9,469

Before the fix each shift session ended with::

    flat timing: u_tile0 registers flops 9466 memories 3 held 204 timed 3090 untimed 6379
    flat timing: FAIL, 25516 registers see no rising clock edge, listed in .../shift/SS/untimed_registers.rpt

and after it with ``timed 9469 untimed 0`` for each tile and ``flat timing:
PASS`` from the summary. The core clock's mean arrival at each tile's
flip-flops in shift now matches function mode (472.6 ps for tile 0 at SS,
against 466.9 ps for the 3,087 flip-flops that were timed before).

The newly timed flip-flops were also reported on their own, in two more
sessions at SS and FF with the same set-up. Those sessions took the
25,516 flip-flops in the clock fanout of the 144 gates, the same number that
was untimed before, and reported the worst paths to their data pins:

.. list-table:: Worst paths into the flip-flops behind the tiles' clock gates, shift mode
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - Setup, reset bound (``rst_n`` to ``u_tile3/u_input.pin_ready``)
     - +299.5 ps
     - +578.9 ps
   * - Setup, clock ``clk`` (``pair_valid`` to ``u_tile0/u_input.pin_valid``)
     - +6,522.7 ps
     - +6,709.3 ps
   * - Hold (inside ``u_tile1/u_lane.u_pair_math``)
     - +37.2 ps
     - +15.7 ps

Not checked
-----------

* The sign-off runs write the same parasitics file for every corner, so the
  corners of this run differ in their Liberty alone.
* The enable checks of the clock gates in shift are timed as in function
  mode. No exception takes them out.
* *Scan and reset test scripts* (section *Flat timing*) and *First full
  pass of both levels* (section *Flat timing*) still describe the old shift
  run with its 6,379 untimed flip-flops in each tile.
* The two sessions on the flip-flops behind the gates ran the set-up of
  commit ``8001704`` from a script outside the project, and ``make
  flat-timing`` does not repeat them.
* Registers clocked on the falling edge of a clock would be counted as
  untimed. None is in this design.
