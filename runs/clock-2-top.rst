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

Run ``clock-2-top`` builds the tree in three steps, which the flow keeps:

1. Every clock gate becomes an LVT ICGx4, and the register tree is built with
   the tiles and SRAMs off the net. The pattern registers then come within
   the rest, and the top's own skew falls from 94 to 57 ps.
2. Each SRAM gets a copy of its nearest ungated leaf buffer, on the same
   branch, beside its clock pin.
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

Each tile at the routed stage, SS and FF (insertion of its registers, and the
arrival at its pin):

.. list-table::
   :header-rows: 1

   * - Tile
     - Registers SS (ps)
     - Pin SS (ps)
     - Registers FF (ps)
     - Pin FF (ps)
   * - u_tile0
     - 410.5 to 454.6
     - 245.5
     - 256.5 to 279.1
     - 158.2
   * - u_tile1
     - 414.2 to 458.2
     - 248.9
     - 259.3 to 281.9
     - 160.8
   * - u_tile2
     - 409.4 to 453.4
     - 244.3
     - 259.3 to 282.0
     - 161.0
   * - u_tile3 (northeast)
     - 409.4 to 453.5
     - 244.4
     - 260.0 to 282.7
     - 161.7
   * - u_tile4
     - 410.1 to 454.1
     - 245.1
     - 256.0 to 278.7
     - 157.8
   * - u_tile5
     - 413.9 to 457.9
     - 248.6
     - 259.0 to 281.6
     - 160.5
   * - u_tile6
     - 409.4 to 453.4
     - 244.3
     - 259.3 to 282.0
     - 161.0
   * - u_tile7
     - 409.8 to 453.9
     - 244.6
     - 260.3 to 282.9
     - 161.9
   * - top's own registers
     - 408.6 to 494.8
     -
     - 239.2 to 288.0
     -

The tile's own skew reads 44 ps here because its view's two tables carry the
5% derates, against 32 ps in the tile's own report. The block's skew is now
the spread of the top's own registers, which grew from 57 to 86 ps with the
new netlist and leaves 14 ps of the 100 ps limit at SS. The pclk tree has 83
registers at the west end and a spread of 3 ps. The flat timing of the whole
block, which measures these figures on the extracted tiles, was not run yet.
