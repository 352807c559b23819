Tile placement with the pins facing the band
============================================

Run ``place-6-tile`` is the tile's placement as the flow builds it from
commit 52cb4ce: the pins on the tile's own north edge, which faces the band
in both rows, the chains ordered on a spread placement, and the lane columns
kept until placement ends. It is the placement under the signed-off tile and
the one that CI rebuilds.

The pins had stood on the south edge up to ``place-5``, so the tile faced
away from the band in both rows and the top's wires had to run round it.
With the pins moved, the worst setup paths at placement are in the lanes'
adder trees, at SS with ideal clocks::

    place: worst paths
          61.9 ps  23 stages  g_lane[1]...u_align.term_sign[1] -> g_lane[1]...u_sum.group_sum[31]
          74.4 ps  22 stages  g_lane[2]...u_align.term_sign[6] -> g_lane[2]...u_sum.group_sum[31]
    place: figures wns_ps 0.0 tns_ps 0.0 hold_ps -8.1 area_um2 4883.8

The global route estimate ends with no overflow (24.7% of the resources
used). The hold misses of -8.1 ps are from the scan inputs to the first flops
of each chain, with ideal clocks, and are repaired after the clock tree.
