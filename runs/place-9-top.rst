Top placement on the routed tile's views
========================================

Run ``place-8-top`` placed the top on the hand-off views of the routed tile,
whose pins now lie on the band-facing edge in both rows. Setup was met at
placement, but the global route still overflowed by 195 tracks, all of them
on the west faces of ``u_bmem2`` and its neighbours::

    Total         14775215       2076024           14.05%             4 /  1 / 195
    Tightest area (253.1, 181.3) (255.4, 183.5) um: 151% of what detailed routing can fill

Most nets in that column ran from one network cell to another. The network's
registers were not in the fence at all: the floorplan filled the fence before
the scan swap, and the swap makes each scan flop as a new instance, so only
the combinational cells stayed members (7,380 of 10,888). The registers spread
into the channels of the east B SRAMs, between x 250 and 340 um. Run
``place-9-top`` swaps the flops first and then fills the fence, with the same
netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup, clk (ps)
     - Worst setup, pclk (ps)
     - Overflow (tracks)
     - Wire at global route (um)
     - Cell area (um2)
   * - place-8-top
     - 32.4
     - 107.6
     - 195
     - 1,361,204
     - 5,959.1
   * - place-9-top
     - 118.0
     - 50.3
     - 0
     - 849,330
     - 5,748.4

The wire fell by 38%. The paths that the first top placements missed now
meet with room, at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - place-7-top (ps)
     - place-9-top (ps)
   * - ``u_tile0/scan_out[0]`` to ``scan_out[0]``
     - -90.9
     - 366.4
   * - ``u_clk_reset`` to ``res_valid``
     - -13.0
     - 228.0
   * - ``u_tile0/sum_done`` to ``u_result``
     - not listed
     - 543.4

The pclk group's worst path is the APB register read into
``u_apb.response_data``, bounded to one clk period as a crossing, and it moves
with the place of ``u_apb`` from run to run.

The top's RTL then changed (commit "Shorten the top's slowest paths"), and
``place-10-top`` is the same flow on the new netlist and the settings of the
routing runs (fence at 40%, M5 straps moved by half a pitch). Its worst paths
are the reset gating of ``res_valid`` (71.6 ps, 14 stages) and the APB read
(110.4 ps), with no overflow and 851,525 um of wire. The floorplan check
passes at the floorplan and at placement.

.. image:: place-10-top.png
   :width: 600
