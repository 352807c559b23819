Scan order from a spread placement
==================================

Up to ``place-3`` the scan chains were ordered on the placer's first,
unspread solution, in which the cells still lie bunched near their region's
centre. The timing-driven placement that followed spread them anew, so the
order no longer followed the final places and each chain's hops ran long.
Runs ``place-4`` and ``place-5`` order the chains on a full placement for wire
length. ``place-4`` then placed for timing incrementally, and ``place-5``
places for timing from those places, which keeps the placer's timing-driven
buffering and sizing (10% of the tile's area, 57% of the top's own). The flow
keeps the ``place-5`` steps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Wire at global route (um)
     - Route usage
     - Overflow (tracks)
     - Worst setup slack (ps)
     - Hold (ps)
   * - place-3
     - dpa_tile
     - 260,890
     - 29.0%
     - 0
     - 41.8
     - -7.9
   * - place-5
     - dpa_tile
     - 228,122
     - 24.6%
     - 0
     - 40.9
     - -11.2
   * - place-2
     - dpa_top
     - 1,722,824
     - 17.8%
     - 4,345
     - -223.8
     - 3.3
   * - place-3
     - dpa_top
     - not kept
     - 17.8%
     - 3,278
     - -247.0
     - 5.4
   * - place-4
     - dpa_top
     - 1,652,322
     - 17.1%
     - 4,441
     - -473.4
     - 7.3
   * - place-5
     - dpa_top
     - 1,654,182
     - 17.1%
     - 4,849
     - -448.3
     - 9.2

The tile's wire fell by 12%, and the share of its die above what detailed
routing can fill fell from 2.6% to 0.3%. Its new worst hold path is the scan
input into the first flop of chain 0, now a short wire (-11.2 ps), which the
clock tree stage repairs with the rest of hold.

The top's wire fell by 4%, but its overflow rose by half, all of it at the
same place as before: the west face of u_bmem2, where the four east B SRAMs'
buses enter the channel beside the network fence::

    Tightest area (253.1, 151.6) (255.4, 153.9) um: 189% of what detailed
    routing can fill; 11.5% of the die is above 100%.

The worst path is still the command port into the APB read data, which moves
by 200 ps between runs with the place of ``u_apb`` and needs an RTL change
(``place-1``). The worst crossing into the clk domain went from 138 ps of
slack in ``place-3`` to -181 ps in ``place-5``, on the same register read
path (``u_apb.access_address`` to ``u_apb.response_data``, 28 stages).

The ordering is kept because the chains now follow the cells. The top's
overflow at the SRAM channel is the next item; it was not tried here.
