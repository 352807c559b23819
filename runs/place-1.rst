First placement of both levels
==============================

Run ``place-1`` takes the first netlists of both levels through floorplan,
scan insertion, global placement, repair and detailed placement, at the slow
corner with ideal clocks. The tile's RTL is that of commit 4407339. The top's
RTL was taken from the working tree before it was committed, and the top read
the tile's abstract from this run, so its figures are estimates until both
land. You repeat it with ``make place LEVEL=dpa_top``, which builds the tile
and its abstract first.

Timing is reported with the functional constraints, and congestion is the
global route at placement (``build/LEVEL/place/report.log``).

Tile
----

The tile comes out at 102.4 x 81.0 um with 298 rows, and its standard cells
fill 57.8% of the core after the scan swap. Each lane holds about 6,580 cells
in its column. Timing-driven placement added 10% of area in buffers and
sizes, repair then added 6 buffers, and detailed placement left 59.4% of the
core filled. Setup is met with 51 ps to spare. The hold figure is the 8 ps of
hold uncertainty against ideal clocks, which the clock tree stage repairs.
Global routing ends without overflow.

The worst paths are the lanes' adder tree, from the alignment stage to the
group sum::

      51.1 ps  27 stages  g_lane[3].g_present.u_lane.u_align.term_sign[7]$_DFF_P_/QN
                          -> g_lane[3].g_present.u_lane.u_sum.group_sum[31]$_DFF_P_/D
      58.6 ps  22 stages  g_lane[2].g_present.u_lane.u_align.term_sign[3]$_DFF_P_/QN
                          -> g_lane[2].g_present.u_lane.u_sum.group_sum[31]$_DFF_P_/D

Top
---

The die is 453.2 x 283.0 um (1.60:1) with a band of 110.16 um. The network
fence held 10,877 cells at 60% density, 29 um wide. Timing-driven placement
added 57% of the top's own area, and repair another 3,095 buffers for 4,550
long wires. Global routing overflowed by 12,348 tracks, with the worst spot at
the east side of the network fence::

    Total  14790357  2939788  19.88%  14 /  6 / 12348
    Tightest area (245.1, 111.7) (247.4, 114.0) um: 217% of what detailed
    routing can fill; 16.0% of the die is above 100%.

The worst setup path runs from the command port into the APB read data, in
the clk domain::

    -439.8 ps  30 stages  cmd_valid -> u_apb.response_data[25]$_DFFE_PP_/D

``u_apb.response_data`` captures a value that depends on ``cmd_valid`` within
the cycle, after the port's 470 ps budget. The register read must take its
value from registers alone, or be pipelined, because placement cannot recover
this path. The worst crossing path, bounded by the clock period, has 44 ps to
spare.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup slack (ps)
     - Hold (ps)
     - Overflow (tracks)
     - Cell area (um2)
   * - dpa_tile
     - 51.1
     - -8.3
     - 0
     - 4,872.7
   * - dpa_top
     - -439.8
     - 4.1
     - 12,348
     - 6,871.2

Not run: clock tree, routing and sign-off. The early sign-off check could not
run, because the tile's design description does not exist yet.
