Third try at the top's static drop
==================================

The layout of ``signoff-2-top`` missed the top's 2% share of the static drop
with 2.44% on VDD and 3.14% on VSS. Run ``eco-4-top`` widens the straps of the
mesh to 1.9 um on M8 and M9, just under the kit's 2 um, and repeats M9 every
6.0 um for each rail (M8 keeps its pitch of 7.344 um, which keeps the band
edges clear). The bump points of VSS now start at the die's corner, half a
pitch from those of VDD, so that each rail gets every bump of its grid that
falls on the die, 40 points each; the first model started VSS a full pitch in
and gave it 28. Run ``signoff-3-top`` is a partial run of sign-off on that
layout, with every check that the layout can change.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2-top
     - signoff-3-top
     - Limit
   * - Static drop, VDD
     - 2.44% (15.3 mV)
     - 2.30% (14.5 mV)
     - 2%
   * - Static drop, VSS
     - 3.14% (19.8 mV)
     - 2.42% (15.2 mV)
     - 2%
   * - Average drop, VDD / VSS
     - 4.1 / 8.4 mV
     - 3.7 / 6.0 mV
     -
   * - Worst band cell, VDD / VSS
     - 12.7 / 18.0 mV
     - 11.0 / 13.6 mV
     -
   * - Tiles' nodes, VDD / VSS
     - 12.9 to 15.3 / 15.1 to 19.8 mV
     - 12.0 to 14.5 / 12.8 to 15.2 mV
     -

::

    OPEN  ir           0 of 2 items passed, 1540 s
            fail drop/VDD: 2.2984 % (at most 2), 14.5 mV at u_tile5 (168.808, 45.9)
            fail drop/VSS: 2.4186 % (at most 2), 15.2 mV at u_tile1 (168.616, 237.06)

The worst nodes are now the tiles' own: each tile draws 11.4 mW through the
top's stacks onto its M5 pins, and with single points every 60 um the mesh of
the kit's widest straps cannot bring the drop there under 12.6 mV. Three
changes of the mesh have missed the limit, so the drop stays on the pending
list with this figure. What would close it lies outside the layout: feed
points that model each bump's pad rather than its centre, a denser bump grid
over the tiles, or a share of the 3% that gives the top more than 2%.
