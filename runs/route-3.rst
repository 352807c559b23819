Tile routed with the lane columns released
==========================================

Run ``route-3`` is the flow that the tile keeps, from the placement of
``place-5`` to the GDS. The lane columns are removed from the placed
database before anything is added, so that port, tree and hold buffers are
legalized beside the cells they serve. The lanes' own cells stay where
placement put them. You repeat the run with ``make tile-views THREADS=8``,
which builds every stage up to the hand-off views, and ``make tile-picture``
draws ``runs/route-3-tile.png``.

With nothing crowding the gaps between the columns, the tree came out
balanced with the RTL's own ICGx1 gates and no setting for them::

    [INFO CTS-0901]  Latency 197.5 - 222.0 ps, skew 24.5 ps, largest slew at a register 37.8 ps
    clock tree: routed clk at SS, 6546 registers, insertion min 177.2 mean 186.7 max 209.3 ps, skew 32.1 ps
    clock tree: routed clk at FF, 6546 registers, insertion min 102.0 mean 108.5 max 119.5 ps, skew 17.5 ps

Both global routes, before and after the repair, ended without overflow,
with 15% of M2, 20% of M3 and M5 and 10% of M4 kept in reserve, and the
detailed router left no violation. The routed hold at the fast corner came
out just under the 6 ps margin that the flat timing of the whole block needs, so the ECO stage ran one
round of hold repair: 406 hold buffers, 1,034 nets routed again, no
violation, and 9.1 ps of hold at FF. Filler cells then took every gap in the
rows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Skew SS / FF (ps)
     - Mean insertion SS / FF (ps)
     - Overflow, violations
     - Cell area (um2)
   * - clock tree, repaired
     - 30.4
     - 17.0 / 6.0
     - 23.9 / 14.4
     - 198.4 / 114.3
     - -
     - 5,102.2
   * - global route, repaired
     - 29.5
     - 22.8 / 7.1
     - 30.5 / 18.6
     - 201.8 / 116.8
     - 0, -
     - -
   * - routed, extracted
     - 37.0
     - 19.9 / 6.0
     - 32.1 / 17.5
     - 186.7 / 108.5
     - -, 0
     - 5,131.1
   * - after the ECO
     - 37.0
     - 26.0 / 9.1
     - 32.0 / 17.5
     - 186.7 / 108.5
     - 0, 0
     - 5,160.9

The figures before routing rest on estimated wires, those after it on the
flow's own extraction with the kit's one set of rules, which serve both
corners. SLVT cells make up 4.7% of the 33,206 cells of the final netlist
(taps and fillers aside). Sign-off's own extraction is in ``signoff-2``.

The flow's own stops were each seen to fail once on a bad input: the
overflow check on the two edges of ``route-2``, the report reader on a
missing report, and the GDS stream on a run given only the RVT cell layouts
(111 cells without layout, exit code 1). The antenna stops cannot be made to
fail, because the kit's technology file has no antenna rules.

Still weak: the tile's shared logic sits at high density in the two gaps
between the lane columns, which the layout picture shows as two red stripes.
The global route meets its reserves there with little to spare, so a larger
netlist would overflow there first.
