Tile pins spread over the band-facing edge
==========================================

In ``place-2-top`` the worst congestion of the top lay over the tile pins,
which the pin placer had put in two bunches under the tile's shared logic, so
that several hundred of the top's wires met on about 20 um of each tile edge.
Run ``place-3`` gives the tile's pins a least spacing that fills the edge
(seven M5 tracks for 280 pins on 102 um), and rebuilds the tile, its abstract
and the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile worst setup slack (ps)
     - Top overflow (tracks)
     - Top tightest area
     - Top worst setup slack (ps)
   * - place-2
     - 51.1
     - 4,345
     - 193%, over u_tile6's pins
     - -223.8
   * - place-3
     - 41.8
     - 3,278
     - 186%, at the network's east side
     - -247.0

The overflow over the tiles went, and the worst spot is back at the east
mouth of the network fence (253.1, 116.3 um), where 12.4% of the die is still
above what detailed routing can fill. The tile lost 9 ps on a path inside
lane 3, which does not touch the pins, and its global route still ends
without overflow. The top's worst path is unchanged in kind::

    -247.0 ps  29 stages  cmd_valid -> u_apb.response_data[1]$_DFFE_PP_/D

The band's utilization, counted as the plan defines it, is 42.6% against the
46% planned, and the floorplan check passes on both levels. The remaining
overflow is left for routing to judge. Not run: clock tree, routing and
sign-off.
