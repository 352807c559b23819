Static drop of the top at the worst registration of its bump grids
===================================================================

The top's IR check feeds the grid from one registration of the bump grids:
VSS bumps at (0, 0) and every 60 um from there, VDD bumps half a pitch away at
(30, 30), each with a round pad 16 um across on the M9 straps of its net. The
die is 453.168 x 282.96 um, no multiple of 60 um, so a core that holds the
block can put its bump grids at any offset from the block's origin, and the
integration notes (*ALMADA-DPA integration notes*, section Power) promise the
drop for any grid at least that dense. This run moves each rail's grid over
one 60 x 60 um cell, leaves out every bump whose centre falls off the die,
and finds the offset at which each rail's drop is largest.

How the sweep runs
------------------

``flow/dpa_top/bump_points.py`` takes ``--offset DX DY`` (both grids, VDD
staying half a pitch from VSS) or ``--vdd-offset`` and ``--vss-offset`` (one
grid each). Without them it prints the committed sources byte for byte, from
``build/dpa_top-area/final/dpa_top.def`` and from the new top's DEF alike
(40 VDD bumps at 495 points, 40 VSS bumps at 362). A registration that leaves
a rail without a bump stops it with an error.

``make ir-sweep`` plans the feed points of every registration, deals them out
to six sessions of the layout tool on one thread each, and runs
``analyze_power_grid -vsrc`` once for each. Each point is fed over a square
1.9 um wide, as wide as an M9 strap, which is how the sign-off command feeds
its own points. The resistances are the sign-off command's (0.401 ohm a
square on M7 to M9, 6.3 ohm a cut on V8). The power of each instance is the
``total_w`` of the sign-off run's power table, the SRAMs get their stated 3.0,
2.0 and 1.5 mW on top, and each tile gets its own run's 10.630 mW as the
power of the tile instance. This list equals the one that the sign-off
command's own IR script sets, instance for instance (29,928 instances,
150.066 mW). The grid is 2 um over the whole cell, then 0.5 um within 2 um of
each rail's worst, 1,944 registrations in 16 minutes beside a sign-off run at
``-j 12``. The sweep fails when a part's session fails or leaves a
registration without a figure, when a registration has no bump, and when a
rail's worst is over 2% of 0.63 V.

All figures come from the new top, ``build/dpa_top-fix/final/dpa_top.def``
(sha256 44cbe8dafeb8), built in the checkout of commit d075053 with release
1.4's changes not yet committed (they have since been committed as 8488d50). The power table and the reference drops come
from the sign-off run in ``build/signoff-ir/dpa_top-fix`` (a link to
``build/signoff/dpa_top-fix``, a whole run of ``signoff/dpa_top-fix.toml``
started at 15:48 on the same DEF, whose ir check passed while its verdict
failed on the design, constrained and record checks), and the tile's power
from ``build/signoff/dpa_tile-rec`` (SIGNOFF PASS).

Calibration
-----------

At the committed registration the layout tool's figures are far from the
sign-off run's::

    ir-sweep: VDD calibration: sign-off 9.829 mV (1.5602%) at u_tile2, sweep 8.078 mV at u_seedmem.u_macro, difference -1.751 mV
    ir-sweep: VSS calibration: sign-off 9.513 mV (1.5100%) at u_tile4, sweep 10.252 mV at u_seedmem.u_macro, difference +0.739 mV

The feed model is not the cause. The sign-off command feeds its points as pin
shapes, and the layout tool gives 8.078 mV on VDD that way too, while
OpenROAD, which the sign-off command runs, gives 9.826 mV with the sweep's own
``-vsrc`` file. The two solvers load the blocks differently. Pin for pin,
the standard cells agree within 0.17 mV (99% of them, 0.44 mV at most), but
OpenROAD puts 6.8 to 7.4 mV more drop at each tile, and 0.1 to 0.9 mV less at
each SRAM. So the
worst pin is a tile in the sign-off command's model and the 128x64 SRAM
(``u_seedmem``) in the layout tool's, and the two rank the registrations by
different places on the die. The layout tool's ranking is therefore not the
sign-off command's.

The same script runs in OpenROAD unchanged (``IR_SWEEP_RUNNER``), at about
30 s a registration on VDD and 100 to 140 s on VSS, against 2.3 s in the
layout tool. The cross-check ran on a 12 um grid and then 3 um within 6 um of
each rail's worst, and it matches the sign-off run at the committed
registration within 0.01 mV::

    make ir-sweep IR_SWEEP_DIR=build/ir-sweep-check IR_SWEEP_STEP_UM=12 IR_SWEEP_FINE_UM=3 \
      IR_SWEEP_SPAN_UM=6 IR_SWEEP_RUNNER='openroad -no_init -no_splash -threads 1 -exit'

    ir-sweep: VDD calibration: sign-off 9.829 mV (1.5602%) at u_tile2, sweep 9.826 mV at u_tile2, difference -0.003 mV
    ir-sweep: VSS calibration: sign-off 9.513 mV (1.5100%) at u_tile4, sweep 9.503 mV at u_tile4, difference -0.010 mV

The sign-off run itself reports the same figures in its ir check::

    drop/VDD  1.5602 % (at most 2), 9.83 mV at u_tile2 (281.992, 237.06)
    drop/VSS  1.51 % (at most 2), 9.51 mV at u_tile4 (55.432, 45.9)

The VSS worst of the cross-check lay on the edge of its 3 um window, so three
more registrations at DX = 57 um were run by hand with the same script and
collected with the other two stages (10.81 to 10.96 mV, below the 11.06 mV at
DX = 54 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Rail and registration
     - Offset (um)
     - Bumps
     - Layout tool
     - OpenROAD (sign-off model)
   * - VDD, committed
     - (0, 0)
     - 40
     - 8.078 mV (1.28%)
     - 9.826 mV (1.56%) at u_tile2
   * - VDD, worst in the layout tool
     - (56.5, 19.5)
     - 32
     - 8.786 mV (1.39%) at u_seedmem
     - not run
   * - VDD, worst in OpenROAD
     - (27, 51)
     - 35
     - 6.25 to 6.87 mV at the four 2 um neighbours
     - 11.071 mV (1.76%) at u_tile4
   * - VSS, committed
     - (0, 0)
     - 40
     - 10.252 mV (1.63%)
     - 9.503 mV (1.51%) at u_tile4
   * - VSS, worst in the layout tool
     - (29, 53.5)
     - 32
     - 11.248 mV (1.79%) at u_seedmem
     - not run
   * - VSS, worst in OpenROAD
     - (54, 21)
     - 35
     - 8.55 to 9.05 mV at the four 2 um neighbours
     - 11.056 mV (1.75%) at u_tile0

Offsets are those of each rail's grid from its committed place, so the VSS
bumps of offset (DX, DY) lie at (DX, DY) and every 60 um, and the VDD bumps of
offset (DX, DY) at (30 + DX, 30 + DY) and every 60 um, each taken modulo 60.
The full tables are ``build/ir-sweep/table.tsv`` and
``build/ir-sweep-check/table.tsv``.

In the sign-off command's model both rails stay within their 2% share (12.6
mV) at every registration tried, with 1.5 mV to spare at the worst. The worst
registrations put the VDD bumps at (57, 21) and the VSS bumps at (54, 21) and
every 60 um from there, 35 bumps each against 40 at the committed one. The
two solvers disagree on where the die is weakest, and the layout tool's
worst offsets are among OpenROAD's mildest.

``signoff/dpa_top-fix.bumps.toml`` now holds the cross-check's worst
registration of each rail (``make ir-bumps IR_SWEEP_DIR=build/ir-sweep-check``),
385 feed points on each rail, so that the next sign-off run of the new top
judges that registration with its own check. The tile's own drop of 0.17%
comes on top, 1.92% in all against the specification's 3%.

Failing inputs
--------------

A copy of the new top's DEF without the 76 M9 straps of VSS
(``build/ir-sweep-bad/dpa_top.def``) stops the sweep before any analysis,
and the power step refuses it because the sign-off run judged another
layout::

    ir-sweep: FAIL, VSS has no M9 straps in build/ir-sweep-bad/dpa_top.def
    ir-sweep: FAIL, build/signoff-ir/dpa_top-fix judged another layout than build/ir-sweep-bad/dpa_top.def
    make: *** [scripts/power/power.mk:134: ir-sweep] Error 2

The sweep's judging step, run by hand on the layout tool's table with a
limit of 1.2%, fails with exit code 1 (``build/ir-sweep-limit/collect.log``)::

    ir-sweep: FAIL, worst drop over the 1.2% limit: VDD 1.395%, VSS 1.785%

A pitch of 600 um leaves VDD without a bump on the die, and
``bump_points.py`` stops with "no VDD bump feeds the die".

Sign-off at the worst registration
----------------------------------

The record run of the new top (signoff-13-top, on the same DEF) read these
sources and passed its IR check, equal to the cross-check within 0.01 mV::

    drop/VDD  1.7583 % (at most 2), 11.1 mV at u_tile4 (55.624, 45.9)
    drop/VSS  1.7538 % (at most 2), 11 mV at u_tile0 (55.432, 237.06)

``make ir-sweep`` now runs in OpenROAD by default, with the cross-check's
12 um and 3 um grids, and reads the power table of ``build/signoff/dpa_top-fix``.

What was not checked
--------------------

* The cross-check is coarser than the layout tool's sweep: 12 um over the
  cell and 3 um near each rail's worst, 101 registrations. A worse offset
  between its grid points was not ruled out, and the layout tool's 2 um
  sweep cannot stand in for it, since it ranks the registrations by the
  SRAMs and not by the tiles.
* Which of the two loadings of a tile is closer to silicon was not
  studied. The sign-off command's gives 6.8 to 7.4 mV more drop at each tile
  than the layout tool's.
* The script took its last form, which names both rails' voltages once at
  the start, after the layout tool's sweep and the cross-check's first two
  stages had run (the layout tool's coarse stage named none, the rest named
  each rail's before its own analysis). The layout tool's figures at (0, 0)
  on both rails and at its VSS worst were run again with the final script
  and came out the same to 1 uV. The cross-check was not run again.
* The tile's run folder was emptied by a new run of the tile during this
  work, so the power step of the sweep cannot be repeated until that run
  has its report.
