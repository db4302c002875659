Cluster with the widest passages inside through placement
=========================================================

This run repeats the run *Cluster with three-high bank columns through
placement* with the bank columns holding three, three and two register
files from the records inward (``99b0276``), on the same netlist and tile
views, with the same commands.

Cause and fix
-------------

Of the 2,821 tracks of overflow after placement in the previous run, 2,296
lay over the bank groups and most of those over the inner columns. The inner
column is crossed by every wire between the middle and the outer columns,
the records and the outer tiles, so it now holds two register files and has
passages of about 36 um at each end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Two, three, three
     - This run
   * - Setup at SS after global placement, WNS and TNS
     - +13.3 ps, 0
     - -0.6 ps, -0.6 ps
   * - Setup at SS after placement, WNS and TNS
     - -6.2 ps, -6.2 ps
     - -63.3 ps, -122.1 ps
   * - Hold after placement, SS and FF
     - +20.0 ps, +4.5 ps
     - +19.9 ps, +4.8 ps
   * - Trial global route, after global placement and after placement
     - 475 and 2,821 tracks
     - 123 and 1,384 tracks
   * - Overflow after placement over the bank columns
     - 2,296 tracks
     - 637 tracks
   * - Utilization, die less tiles and macros
     - 29.9%
     - 30.4% (9,860 um2 over 32,434 um2)
   * - SLVT share after placement
     - 4.3% of 66,729
     - 4.4% of 68,095

The passages took the bank crossings, but two fill paths of ``u_tile0``
missed by far::

    u_fill.fill_data[100]  u_tile0/fill_data[100]  -63.3
    u_fill.fill_data[64]   u_tile0/fill_data[64]   -58.7
    u_radius.charge11[11]  u_radius.square_low12[22]/D  +13.5

The relay of ``fill_data[100]`` stands in the channel of ``u_tile1`` at x
303.9 um. Its repeaters could not stand in the channel of ``u_tile0``,
which took only that tile's edge registers, so the legalizer put them at
the channel's south end (y 2.2 um) and at its north end (y 141.5 um), and a
buffer drove the 140 um between::

    load_slew42839/Y  (151.3, 2.2)    24.7 fF  142.9 ps slew
    load_slew42840/Y  (151.1, 141.5)  125.8 ps

The overflow left over the bank groups is now mostly at the west inner
column's north passage, whose exit faced the radius table (161 tracks at x
390 to 400 um, all in the north quarter). The next run lets the outer
tiles' channels take other cells and moves the radius table away from that
exit.

Checks
------

The floorplan check first failed on this DEF in two ways. It found 34 cells
in the keep-outs of ``bank6`` and ``bank9``, all abutting the halos'
edges, which the comparison to half a database unit clears. It also found
``scan_out[8]`` not driven by a scan flop, because the chain's last flop
reaches the port through nine repair buffers and the check followed eight.
It now follows up to 64, and it still fails on a DEF with a buffer moved
into a halo and with that chain cut.
