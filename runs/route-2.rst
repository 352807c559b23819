Overflow between the lane columns (not kept)
============================================

Runs ``route-1`` and ``route-2`` routed the tree of ``clock-2`` (ICGx2 gates,
lane columns in place) on M2 to M5. ``route-1`` kept a quarter of every
layer's tracks in reserve for the detailed router, as the platform does.
``route-2`` tried smaller and uneven reserves. Detailed routing ended without
a violation each time, but the global route never ended without overflow::

    route-1   [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 35 tracks; all have free tracks.
    route-2   [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
    route-2   Tightest area (25.1, 35.3) (27.4, 37.6) um: 104% of what detailed routing can fill

Every overflow lay at x = 22 to 29 um or 72 to 80 um, the gaps between lanes
0 and 1 and between lanes 2 and 3. A 7 x 8 um window there held 53 um2 of
cells in 56 um2: 92 registers and 142 buffers of the tree, the ports and
hold repair.
The placement picture shows the same two stripes. The columns keep each
lane's cells in its own column, and every tree, port and hold buffer, which
belongs to no lane, was legalized into the gaps beside them. Smaller reserves
only moved the overflow from one edge to the next, and the repair after the
global route added a few edges each time.

.. list-table::
   :header-rows: 1

   * - Run
     - Reserve M2 / M3 / M4 / M5
     - Overflow (edges)
     - Setup SS (ps)
     - Hold FF (ps)
     - Skew SS (ps)
     - Violations
   * - route-1
     - 0.25 on every layer
     - 34
     - 54.0
     - 2.0
     - 70.6
     - 0
   * - route-2
     - 0.2 on every layer
     - 12
     - 33.1
     - 4.8
     - not kept
     - 0
   * - route-2
     - 0.15 / 0.2 / 0.1 / 0.2
     - 0, then 2 after repair
     - not routed
     - not routed
     - not routed
     - not routed

Slack and hold are those of the extracted wires. The fix is in ``route-3``:
the columns are released after placement, before the tree.
