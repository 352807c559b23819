Leakage recovery of release 1.1's tile and top
==============================================

Runs recovery-1-tile and recovery-1-top swapped the cells of release 1.1's
routed tile and of the ECO's routed top to higher threshold flavours by setup
slack (``flow/recovery/leakage_recovery.tcl``, ``make rec-top-views``), and
runs signoff-7-tile and signoff-7-top signed off the result
(``signoff/dpa_tile-rec.toml``, ``signoff/dpa_top-rec.toml``, with
``--record``) on the build of commit 497d42e. The breakdown of release 1.1
that decided the stage is in ``runs/power-1.rst``, and the guard bands are
derived in *ALMADA-DPA plan*, section Leakage recovery.

What the breakdown decided
--------------------------

Release 1.1's leakage at SS lies in the tile's LVT flops (164 uW of 380) and
SLVT buffers and logic (134 uW), and in the top's SLVT buffers (557 uW of the
936 uW of its standard cells), while the top's 11 SRAMs leak 1,418 uW of its
2,354 uW. A step from SLVT to LVT or from LVT to RVT cuts a cell's leakage
six to seven times. Every timed buffer of the top had at least 100 ps of setup
slack, so the stage swaps every cell whose paths allow it, flops included,
and keeps the clock network, fill and tap cells.

No second pass was run. The hold buffers that the breakdown found removable
leak 5.3 uW in the top and 1.8 uW in a tile, and after the swaps the top's
standard cells leak 158 uW in all. Removing cells would move and reroute
wires for a few percent of the block's leakage, and could not bring the top
to its goal, which lies below the SRAMs' own leakage (see below).

The stage
---------

The stage reads the routed database and the flow's extracted parasitics at
SS and FF, with the flow's constraints, which time all three modes at the
functional period. It sorts the candidate cells by their worst setup slack
and swaps them in batches of 2,000, 500 or 100 as the slack nears the guard
band, each cell to RVT and then one flavour back while any path through it is
under its guard band. After each batch every swapped cell is checked again,
since a swap also changes the load on its drivers and, for a flop, on the
clock tree. Hold at FF and slew and capacitance are then checked, and the
database, DEF, netlist and GDS are written with the start's parasitics, which
the swaps leave as they are.

.. list-table::
   :header-rows: 1

   * - Figure, flow's timer
     - dpa_tile before
     - dpa_tile after
     - dpa_top before
     - dpa_top after
   * - Candidates, cells swapped
     - 11,330
     - 9,257
     - 18,293
     - 17,983
   * - Swaps taken back after their batch
     - -
     - 4
     - -
     - 24
   * - Clock network cells kept
     - 648
     - 648
     - 981
     - 981
   * - Setup at SS, hold at FF
     - 37.0 ps, 9.1 ps
     - 35.1 ps, 9.1 ps
     - 123.9 ps, 6.1 ps
     - 40.3 ps, 7.1 ps
   * - Standard-cell leakage at SS, 100 C
     - 327.9 uW
     - 116.6 uW (0.356)
     - 849.0 uW
     - 143.1 uW (0.169)
   * - Leakage at SS with the SRAMs
     - 327.9 uW
     - 116.6 uW
     - 2,266.9 uW
     - 1,561.0 uW (0.689)
   * - Clock insertion at SS, mean, and skew of the level's own registers
     - 186.7 ps, 32.0 ps
     - 186.4 ps, 32.2 ps
     - 433.6 ps, 230.4 ps
     - 433.4 ps, 230.4 ps

The top's start is timed with the recovered tile's views, which is why its
setup reads 123.9 ps here against 137.3 ps with release 1.1's tile: the
recovered tile's port paths use more of their budgets. No cell of either level
started under its guard band. The tile swapped 8,075 cells from LVT to RVT,
758 from SLVT to RVT and 424 from SLVT to LVT, the top 11,870, 5,521 and 592.
The swapped flops moved the tile's mean insertion delay by 0.3 ps and its skew
by 0.2 ps. The flow's timer weighs every leakage state of a cell alike, so its
figures lie below sign-off's, which weighs them by the workload.

Sign-off
--------

Both runs, on the stage before the fix below, pass every check but one goal
of the top::

    SIGNOFF PASS dpa_tile-rec: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    OPEN  goals        7 of 8 items passed, 0 s
            fail leakage_power_mw: 1.5764 (at most 1.4126) [open: ...]
    SIGNOFF OPEN dpa_top-rec (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - release-2-tile
     - signoff-7-tile
     - release-2-eco
     - signoff-7-top
   * - ``leakage_power_mw``
     - 0.380
     - 0.128 (33.8%)
     - 2.354
     - 1.576 (67.0%)
   * - Standard cells' share of it
     - 0.380
     - 0.128
     - 0.936
     - 0.158 (16.9%)
   * - ``power_mw``
     - 11.379
     - 10.613
     - 159.612
     - 152.19
   * - Setup at SS
     - 45.2 ps
     - 40.5 ps
     - 150.4 ps
     - 39.0 ps
   * - Hold at FF
     - 8.7 ps
     - 8.9 ps
     - 6.4 ps
     - 6.5 ps
   * - Clock skew and insertion of the level's own registers
     - 32.1 ps, 185.4 ps
     - 32.3 ps, 185.1 ps
     - 68.7 ps, 435.2 ps
     - 68.9 ps, 434.9 ps
   * - Cells resized; added, moved, rerouted
     - -
     - 9,257; 0, 0, 0
     - -
     - 17,983; 0, 0, 0

The frozen comparison kept ports, pins, pin order, outline, placement, logic,
clock tree and every routing layer's wires against release 1.1's final
databases at both levels.

Flat timing missed, and the fix
-------------------------------

``make checks-rec`` on the same build passed the floorplan, scan shift (36
chains), the SLVT share (1.1% of the tile's cells, 0.2% of the top's), the
four-state check in both reset orders and the clock report (block skew 91.5 ps
at SS and 52.6 ps at FF, against 91.2 and 52.5 in release 1.1), but flat
timing failed in func and capture at SS::

    flat_timing: func    SS setup worst    -13.1 ps  total     -202.7 ps  FAIL
    flat_timing:      -13.1 ps  u_tile6/tile_id_q[2]$_DFF_P_/QN -> u_tile6/g_lane[1].g_present.u_lane.u_accum.u_xorshift.state[9]$_DFFE_PP_/D

The same path reads +39.0 ps in the tile's own session and +46.4 ps in
signoff-7-tile. Cell for cell its delays are 5 to 15% longer in flat
timing: the timer's delay calculation shows, for instance, 9.2 ps more at an
AND3 whose inputs switch together, which it adds inside the block but not in
the tile's own session. The tile's guard band, derived from release 1.1's
sign-off and flow slacks, does not cover that, and release 1.1's margin (the
path had 115 ps in the tile) had hidden it.

The tile's stage therefore now times the block flat after each round, with
the recovered tile in every copy and release 1.1's top, its wires from the
flow's extraction and the functional constraints at SS
(``flow/recovery/flat_paths.tcl``). The tile cells on the worst path to every
endpoint under the tile's guard band keep their masters in the next round,
until a round adds none. On this build it took five rounds:

=====  ==========  ==============================  ============
Round  Flat worst  Endpoints under 35 ps, cells    Tile cells kept
=====  ==========  ==============================  ============
1      -25.2 ps    703, 707                        0
2      -5.6 ps     263, 481                        296
3      -8.5 ps     137, 139                        371
4      +34.9 ps    3, 31                           380
5      +35.1 ps    0, 0                            402
=====  ==========  ==============================  ============

The tile then swaps 8,976 cells instead of 9,257, for 0.367 of its leakage in
the flow's timer instead of 0.356. The flow's extraction reads this path
12 ps slower than sign-off's, so the guard band holds with room in the check.
Sign-off of the fixed stage is in the release record (``runs/release-3.rst``).

The top's leakage goal
----------------------

The top's ``leakage_power_mw`` holds its own cells and the 11 SRAMs, and not
the tiles. Its goal, 60% of release 1.1's 2.354 mW, is 1.413 mW, and the
SRAMs' kit views alone give 1.418 mW. No change of standard cells can meet
it, so it stands in ``signoff/pending`` with the figure of this run. The
stage cut the top's standard cells to 16.9% of their leakage. Counted over
the whole block, eight tiles and the top, the leakage falls from 5.40 mW to
2.60 mW (48%), and that of the standard cells from 3.98 mW to 1.18 mW (30%).

Not run or not checked
----------------------

* The stage times setup at SS and hold at FF only. Sign-off checks TT as well,
  where hold passes (runs above).
* The 4 ps margin of each guard band was set before the swaps. The sign-off
  setup of both levels came out above the 30 ps target, but the difference
  between the timers on single paths after the swaps was not compared path by
  path.
* SRAM paths rest on the typical views with a derate, as in release 1.1.
