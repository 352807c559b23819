Second sign-off of the top
==========================

Run ``signoff-2-top`` was ``signoff run signoff/dpa_top.toml -j 8 --record``
on the layout of ``eco-3-top``: the denser M8 and M9 mesh and the tile's LEF
named in full for the stream. It took 61 minutes, most of it in the DRC deck on
267 of the die's 1,334 windows. Every check passed but the static drop::

    FAIL  ir           0 of 2 items passed, 1609 s
            fail drop/VDD: 2.4357 % (at most 2), 15.3 mV at u_tile4 (55.624, 45.9)
            fail drop/VSS: 3.1429 % (at most 2), 19.8 mV at u_tile0 (55.432, 237.06)
    PASS  drc          3 of 3 items passed, 3671 s
            note: 120492 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL dpa_top (not signed off): 28 passed; failed: ir

The run wrote the top's figures to ``runs/signoff.csv``. The drop is listed in
``signoff/pending``, so the same layout now reads SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1-top
     - signoff-2-top
     - Limit
   * - Static drop, VDD
     - 7.44% (46.9 mV)
     - 2.44% (15.3 mV)
     - 2%
   * - Static drop, VSS
     - 9.11% (57.4 mV)
     - 3.14% (19.8 mV)
     - 2%
   * - Average drop, VDD / VSS
     - 16.6 mV / not read
     - 4.1 / 8.4 mV
     -
   * - Setup slack, worst mode and corner
     - passed
     - 89.5 ps
     - 0
   * - Hold slack, worst mode and corner
     - passed
     - 6.3 ps
     - 0
   * - Power at SS, workload run
     - 160 mW
     - 159.6 mW
     -

The tiles' own nodes read the largest drop, 13 to 15 mV on VDD and 15 to
20 mV on VSS, and the band's cells at most 12.7 and 18.0 mV. VSS reads worse
because its grid of bump points starts a full pitch into the die and holds 28
points to VDD's 40. The project's own checks on this layout pass: the flat
clock report (insertion at most 500.4 ps, skew 88.1 ps across the block and at
most 52.3 ps in a tile, all at SS), flat timing of the whole block (41.0 ps of
setup at SS, 6.3 ps of hold at FF), the SLVT share (10.6%), the scan shift
through all 36 chains and the floorplan check.
