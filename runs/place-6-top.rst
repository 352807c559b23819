No rows in the B SRAM channels (not kept)
=========================================

In ``place-5`` the top's overflow sat at the west face of u_bmem2, in the
channel between the network fence and the east B SRAMs. Run ``place-6-top``
cut the rows out of the channels beside the B SRAMs (a row halo of 3.24 um,
half the channel, in place of 2 um), so that no cell would stand in the buses'
way there. The tile and everything else are those of ``place-5``.

.. list-table::
   :header-rows: 1

   * - Run
     - Wire at global route (um)
     - Overflow (tracks)
     - Tightest area
     - Worst setup slack (ps)
   * - place-5-top
     - 1,654,182
     - 4,849
     - 189%, 11.5% of the die above 100%
     - -448.3
   * - place-6-top
     - 1,814,137
     - 6,158
     - 192%, 13.2% of the die above 100%
     - -177.8

The buffers that repair had put in the channels went to the band's edges
instead, the wire grew by 10% and the overflow by a quarter, at the same
spot. The worst path changed to a tile's chain output that crosses the die to
the east edge::

    -177.8 ps  21 stages  u_tile1/scan_out[0] -> scan_out[4]

The command port path fell out of the worst ten only because ``u_apb`` moved.
The change is not kept, and the flow is back at ``place-5``. The channel's
crowding comes from the buses themselves, so the next step is to route it and
read the router's own figures, or to give the east SRAMs wider channels, which
moves them and the network fence east.
