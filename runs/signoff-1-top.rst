Sign-off of the top
===================

Run ``signoff-1-top`` was ``signoff run signoff/dpa_top.toml -j 8 --record``
on the final layout of ``eco-2-top``, after the tile's own whole run had passed
on the tile's GDS. It was stopped after 46 minutes, once every check but
``drc``, ``mutants``, ``levels`` and ``record`` had ended, because two checks
had failed for causes that needed a new layout, and the deck then ran at about
two of its 257 windows a minute. The partial runs before it had passed
structure, crossings and all the timing checks.

The LVS check found the four north tiles away from their places::

    fail gds/cells: 8 cells differ between the GDS and the database: u_tile0 (dpa_tile)
        is not at its place in the GDS, ... only the GDS has a dpa_tile at 231.984 196.560 um

The stream step named the tile's LEF by a relative path, which KLayout reads
from the DEF's folder. It found no tile macro, made an empty one, and placed
each FS copy by its origin alone, so the north tiles were mirrored down over
the band in the GDS (y 115.56 to 196.56 um in place of 196.56 to 277.56 um).
A first fix that stated ``ORIGIN 0 0`` in the tile's LEF view changed nothing
and was taken back. With the LEF named in full, the GDS places the copies as
the DEF does.

The static drop was far over the top's share::

    fail drop/VDD: 7.4375 % (at most 2), 46.9 mV at u_tile0 (55.624, 237.06)
    fail drop/VSS: 9.109 % (at most 2), 57.4 mV at u_tile4 (55.432, 45.9)
    Total power      : 1.60e-01 W
    Average IR drop  : 1.66e-02 V

The average drop alone was 2.6%, so the fault lay in the mesh and not at one
spot. Each rail had one 1.6 um strap every 21.6 um on M8 and on M9, and sign-off
counts M9 at 0.4 ohm a square. The mesh now repeats every 7.344 um on M8 and
7.2 um on M9 with straps of 1.6 and 1.8 um (the kit's limit is 2 um), which
triples the straps of each rail. The stacks from M5 to M8 keep to four rows of
cuts, so that their pads on M6 and M7 block fewer signal tracks than before.
The first try of that mesh put an M8 strap on the north band edge, and its
stacks beside the north tiles' pins left 39 router violations; the M8 pitch
now divides the band's height, so that both edges fall in a gap.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1-top
   * - Function, logic, timing, placement, routing, macros, grid, power
     - passed
   * - lvs
     - failed: the north tiles misplaced in the GDS
   * - ir
     - failed: 7.4% on VDD, 9.1% on VSS
   * - drc, mutants, levels, record
     - not finished
