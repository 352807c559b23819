Clock tree of the top
=====================

The top's tree must reach every register of the block within 600 ps of the
``clk`` pin and within 100 ps of each other, and a tile's registers sit
behind the tile's own tree. The tile's Liberty view gives that tree as 171 to
215 ps at SS and 99 to 122 ps at FF (its ``min_clock_tree_path`` and
``max_clock_tree_path`` at the slew of the pin). Every figure below adds it
to the tile pin's arrival, and takes each arrival midway between early and
late.

Run ``clock-1-top`` let the tree builder take every sink at once, on the
placement of ``place-9-top``. It put the SRAMs and the tiles on one tree and
clocked the SRAMs with the tiles' pins, about 200 ps ahead of the registers
around them. With the SRAMs hung on the nearest register leaf instead, the
tile pins still arrived anywhere from 280 to 324 ps, and the registers behind
the network's 44 pattern gates (RVT ICGx1, 32 registers each) came up to
70 ps after the rest::

    clock tree: repaired clk at SS, block   insertion 450.1 to 570.1 ps, skew 120.0 ps
    clock tree: repaired clk at SS, top     insertion 490.2 to 570.1 ps, skew 79.8 ps
    clock tree: repaired clk at SS, u_tile6 insertion 450.1 to 494.1 ps, skew 44.0 ps, pin 279.7 ps
    clock tree: repaired clk at SS, u_tile3 insertion 495.5 to 539.5 ps, skew 44.0 ps, pin 324.2 ps

Runs ``clock-2-top`` and ``clock-3-top`` build the tree in three steps, which the flow keeps:

1. Every clock gate becomes an LVT ICGx4, and the register tree is built with
   the tiles and SRAMs off the net. The pattern registers then come within
   the rest, and the top's own skew falls from 94 to 57 ps.
2. Each SRAM gets a buffer beside its clock pin, on the branch of its nearest
   ungated leaf. A copy of the leaf's own buffer (often a BUFx4) took 81 ps
   into the SRAM's 25 fF clock pin and made the SRAMs the block's latest
   sinks, so run ``clock-3-top`` uses a BUFx12 there.
3. The tiles get a branch of their own from a BUFx16f at the band's west
   entry, built of BUFx12 to BUFx24. The eight pins then arrive within 3 ps
   of each other, and buffers go in front of the register tree's root until
   the middles of the two spreads meet at SS (two BUFx4).

The trunk of the tiles' branch runs from the pin at (1.04, 0) um over the west
margin to the band, then east along it to a buffer at each tile column, and
each tile's clock pin is at the middle of its band-facing edge.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Tile pins SS (ps)
     - Block insertion SS (ps)
     - Block skew SS / FF (ps)
     - Worst setup / hold (ps)
   * - clock-1-top, after repair
     - 279.7 to 324.2
     - 450.1 to 570.1
     - 120.0 / 60.8
     - 61.3 / 6.5
   * - clock-2-top, after repair (place-9 netlist)
     - 294.1 to 296.4
     - 448.8 to 507.4
     - 58.6 / 55.5
     - 107.6 / 6.2
   * - clock-2-top, after repair (place-10 netlist)
     - 297 to 300
     - 449.6 to 540.8
     - 91.1 / 55.5
     - 117.1 / 6.3
   * - route-5-top, routed and extracted
     - 244.3 to 248.9
     - 408.6 to 494.8
     - 86.2 / 48.9
     - 118.6 / 1.0
   * - clock-3-top, after repair (SRAM clocks on BUFx12)
     - 297 to 301
     - 450.6 to 527.1
     - 76.5 / 54.4
     - 79.4 / 6.1
   * - eco-2-top, routed, repaired and extracted
     - 253.4 to 257.2
     - 401.7 to 475.4
     - 73.7 / 54.8
     - 119.2 / 6.7
   * - eco-3-top, on the denser power mesh (final)
     - 249.3 to 254.5
     - 411.5 to 482.6
     - 71.1 / 51.3
     - 24.3 / 5.8

Each tile in the final layout (``eco-3-top``), SS and FF, with the insertion
of its registers and the arrival at its pin:

.. list-table::
   :header-rows: 1

   * - Tile
     - Registers SS (ps)
     - Pin SS (ps)
     - Registers FF (ps)
     - Pin FF (ps)
   * - u_tile0
     - 416.5 to 460.6
     - 251.5
     - 260.0 to 282.6
     - 161.7
   * - u_tile1
     - 419.8 to 463.8
     - 254.5
     - 262.3 to 285.0
     - 163.9
   * - u_tile2
     - 414.8 to 458.9
     - 249.6
     - 262.6 to 285.2
     - 164.2
   * - u_tile3 (northeast)
     - 414.4 to 458.5
     - 249.3
     - 262.9 to 285.6
     - 164.6
   * - u_tile4
     - 416.0 to 460.0
     - 250.8
     - 259.4 to 282.1
     - 161.1
   * - u_tile5
     - 419.8 to 463.8
     - 254.4
     - 262.3 to 285.0
     - 163.8
   * - u_tile6
     - 414.8 to 458.9
     - 249.6
     - 262.5 to 285.2
     - 164.1
   * - u_tile7
     - 414.7 to 458.7
     - 249.5
     - 263.1 to 285.8
     - 164.8
   * - top's own registers and SRAMs
     - 411.5 to 482.6
     -
     - 242.5 to 293.8
     -

The tile's own skew reads 44 ps here because its view's two tables carry the
5% derates, against 32 ps in the tile's own report. The block's skew is now
the spread of the top's own registers, 71.1 ps at SS and 51.3 ps at FF, which
leaves 29 ps of the 100 ps limit. The latest sink is 483 ps from the pin,
117 ps inside the 600 ps limit. The pclk tree has 83
registers at the west end and a spread of 3 ps. The flat timing of the whole
block, which measures these figures on the extracted tiles, was not run yet.
