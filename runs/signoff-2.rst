Sign-off of the tile
====================

Runs ``signoff-1`` and ``signoff-2`` are whole runs of ``signoff run
signoff/dpa_tile.toml -j 8`` on the final layout of ``route-3``: the
synthesized netlist of ``synth-1``, the filled DEF and the GDS of
``build/dpa_tile/final``. Each took about 27 minutes.

``signoff-1`` failed one check of its own making. The structure and timing
checks had passed in a partial run before it, once ``test_mode`` was listed
as an unread input (the tile's clock gates open on ``scan_en`` alone, and the
tile has no reset synchronizer for ``test_mode`` to bypass)::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dpa_tile: run once with --record, and commit it
    SIGNOFF FAIL dpa_tile (not signed off): 26 passed; failed: record

``signoff-2`` ran the same layout with ``--record``, which wrote the tile's
rows of ``runs/signoff.csv``::

    SIGNOFF PASS dpa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, worst of SS, TT and FF in all modes
     - 45.2 ps (SS, func and capture)
     - 0
   * - Hold slack, worst of all corners and modes
     - 8.7 ps (FF)
     - 0
   * - Mean clock arrival SS / TT / FF
     - 185.4 / 136.2 / 108.1 ps
     - 600 ps for the whole block
   * - Clock skew
     - 32.1 ps
     - 80 ps within a tile
   * - Port registers from the mean arrival
     - 14.9 ps
     - 58.8 ps (5% of the period)
   * - Clock slew at TT
     - 26.0 ps
     - 60 ps
   * - Static IR drop
     - 0.17% (1.07 mV)
     - 1%, the tile's share
   * - Router violations, DRC and LVS
     - 0, 0 beyond the stock classes, clean
     - 0
   * - Power (workload, SS)
     - 11.38 mW
     - -
   * - Cell area, utilization
     - 5,160.9 um2, 63.3%
     - -

The project's own checks agree on the same database. The SLVT share is 4.7%
of 33,206 cells. The clock report, with wires estimated from placement,
gives a skew of 39.0 ps at SS and 20.8 ps at FF. The scan shift simulation
passes all four chains (1,635 to 1,637 flops) and all 56 clock gates.

Left unchecked: the DRC deck ran on 36 of the die's 99 windows, and its
11,763 markers in the classes that stock blocks also break are not judged.
The rtl check proved 19,547 of 19,671 compare points, and the other 124 (the
lanes' group sum) rest on 20,000 random cycles. Five mutants of the lane and
tile RTL survived within the bars. Flat timing with the top is not run yet,
because the top is not routed. The floorplan check, run on the final DEF for
its pin, layer and chain items, passes those and fails its lane-column item,
because the columns are released after placement.
