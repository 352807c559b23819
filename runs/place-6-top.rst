No rows in the B SRAM channels (not kept)
=========================================

In ``place-5`` the top's overflow sat at the west face of u_bmem2, in the
channel between the network fence and the east B SRAMs. Run ``place-6-top``
cut the rows out of the channels beside the B SRAMs (a row halo of 3.24 um,
half the channel, in place of 2 um), so that no cell would stand in the buses'
way there. Run ``place-7-top`` is the flow of ``place-5`` again, on the same
netlist as ``place-6-top``. Both took a top netlist (21,182 cells) that was
synthesized from a newer working copy of the top's RTL than ``place-5``'s, so
compare them with each other and not with the earlier runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Wire at global route (um)
     - Overflow (tracks)
     - Tightest area
     - Worst setup slack (ps)
   * - place-7-top, rows in the channels
     - 1,576,850
     - 790
     - 159%, 9.9% of the die above 100%
     - -90.9
   * - place-6-top, no rows in the channels
     - 1,814,137
     - 6,158
     - 192%, 13.2% of the die above 100%
     - -177.8

Without rows in the channels the buffers that repair had put there went to
the band's edges, the wire grew by 15% and the overflow rose eightfold, at the
same spot. The change is not kept.

In both runs the worst path is a tile's chain output that crosses the die to
the east edge::

    -177.8 ps  21 stages  u_tile1/scan_out[0] -> scan_out[4]      (place-6-top)
     -90.9 ps  20 stages  u_tile0/scan_out[0] -> scan_out[0]      (place-7-top)
     -13.0 ps  15 stages  u_clk_reset.u_sync.second$_DFF_P_/QN -> res_valid

The functional constraints time the chain outputs at the full clock with
250 ps outside, and from the west tiles that leaves too little for about
430 um of wire. The path from the synchronized reset to ``res_valid`` is the
reset gating of an output, across the band to the east edge. With the newer
RTL the command port no longer reaches the APB read data, and the top's
overflow is down to 790 tracks.
