Release 1.2: the top's recovery held by flat timing, signed off from one build
==============================================================================

Why this run
------------

The first release run of release 1.2 (``runs/release-3.rst``) left flat
timing at -12.7 ps at SS on the top path from ``u_fill.bsc_data[167]`` to the
port ``scan_out[32]``. The top's recovery had timed that path against port
budgets counted from the mean clock arrival at the top's own registers, while
flat timing counts them from the mean over every register of the block, which
lies earlier. The top's stage now also times the block flat at SS after each
round, in func and capture, with the recovered top and tile, and keeps the
masters of the top cells on every flat path under 58 ps in the next round,
until a round adds none (``flow/recovery/flat_top_paths.tcl``; *ALMADA-DPA
plan*, section Leakage recovery). The tile's stage did not change.

The build
---------

Commit 83de362 was cloned into a new checkout with an empty build folder on a
new machine, and::

    make -j2 tile-views top-views eco-views rec-tile-views rec-top-views

rebuilt the tile, release 1.0's top, the reset interlock ECO, the recovery of
the tile (five rounds of flat timing, as before) and of the top, and their
views, in under 30 minutes of wall time with the default eight threads a stage. Every figure of the tile's recovery equals
that of ``runs/release-3.rst``: 8,976 cells swapped, 0.367 of the leakage in
the flow's timer, and in the release run below the tile's sign-off figures
equal the recorded ones.

The top's stage took five rounds. Each round recovers the top from the ECO's
database with the cells kept so far, and the flat sessions then list the top
cells on flat paths under 58 ps at SS (the flow's timer, the flow's
extraction, func and capture in parallel):

=====  ==============  =============  =============  ==========  ====================
Round  Top cells kept  Cells swapped  Top's setup    Flat worst  Leakage at SS, flow
=====  ==============  =============  =============  ==========  ====================
1      0               17,984         40.3 ps        -5.5 ps     1,560.9 uW (0.689)
2      909             17,507         41.0 ps        +35.1 ps    1,588.7 uW (0.701)
3      1,064           17,420         39.1 ps        +35.1 ps    1,595.5 uW (0.704)
4      1,102           17,388         41.3 ps        +35.1 ps    1,598.5 uW (0.705)
5      1,139           17,368         58.1 ps        +35.1 ps    1,601.1 uW (0.706)
=====  ==============  =============  =============  ==========  ====================

From round 2 on the worst flat path is a tile path (35.1 ps, the tile's own
guard band), and the rounds after it only collect top cells on paths between
35.1 and 58 ps. Round 5's flat sessions added no cell, and the stage stopped.
Hold at FF stayed at 7.1 ps in every round. In the final round the top swapped
11,744 cells from LVT to RVT, 5,320 from SLVT to RVT and 304 from SLVT to LVT,
and took 7 swaps back for setup after their batch. Its cells by flavour, from
``make rec-picture``: 609 SLVT, 1,668 LVT and 54,023 RVT.

Sign-off
--------

In the same checkout, ``make signoff SIGNOFF_FLAGS=--release`` found every
stage current, signed off both configurations with the release bars (runs
release-4-tile and release-4-top) and ran ``make -k checks-rec``.

Verdicts::

    SIGNOFF PASS dpa_tile-rec: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    FAIL  goals        7 of 8 items passed, 0 s
            fail leakage_power_mw: 1.6209 (at most 1.4126) [open: the goal (60% of release 1.1, 1.413 mW) lies below the leakage of the 11 SRAMs alone (1.418 mW in the kit views), which no swap of standard cells can touch; ...]
    SIGNOFF FAIL dpa_top-rec (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Project checks of the recovered top (``make -k checks-rec``)::

    check_floorplan: all checks passed
    scan_shift: PASS
    scan_shift: PASS
    vt_share: RVT    28183 cells   84.9%
    vt_share: LVT     4616 cells   13.9%
    vt_share: SLVT     407 cells    1.2%
    vt_share: PASS, SLVT is 1.2% of 33206 cells, limit 32%
    vt_share: RVT    54023 cells   96.0%
    vt_share: LVT     1668 cells    3.0%
    vt_share: SLVT     609 cells    1.1%
    vt_share: PASS, SLVT is 1.1% of 56300 cells, limit 32%
    four_state: PASS
    four_state: PASS
    clock_report: SS  clk   block      59731 sinks  earliest  403.1  mean  446.6  latest  494.6  skew  91.5 of 100  pass
    clock_report: FF  clk   block      59731 sinks  earliest  241.4  mean  279.0  latest  294.0  skew  52.6 of 100  pass
    clock_report: PASS at SS FF
    flat_timing: func    SS setup worst     41.0 ps  total        0.0 ps  pass
    flat_timing: func    FF hold  worst      6.5 ps  total        0.0 ps  pass
    flat_timing: capture SS setup worst     41.0 ps  total        0.0 ps  pass
    flat_timing: capture FF hold  worst      6.5 ps  total        0.0 ps  pass
    flat_timing: shift   SS setup worst   4858.5 ps  total        0.0 ps  pass
    flat_timing: shift   FF hold  worst      6.5 ps  total        0.0 ps  pass
    flat_timing: PASS in func capture shift at SS FF

The worst flat setup path, 41.0 ps in func and capture, runs inside the tiles
(``u_tile0/g_lane[3].g_present.u_lane.u_accum.add_magnitude[4]`` to
``norm_significand[33]``); the flow's flat timing read it at 35.1 ps. The
path to ``scan_out[32]`` that failed in release-3 is no longer among the
worst. The make target exits 2 because ``dpa_top-rec`` fails its leakage
goal.

The hand-off set (``make views``, on the same build)::

    handoff: copied 10 views of dpa_tile
    handoff: copied 10 views of dpa_top
    clock_report: FF  clk   block      59731 sinks  earliest  238.7  mean  274.3  latest  289.5  skew  50.7 of 100  pass
    clock_report: SS  clk   block      59731 sinks  earliest  401.7  mean  442.8  latest  490.6  skew  88.9 of 100  pass
    handoff: 41 files in build/handoff
    handoff: PASS

A build folder kept with a new checkout
---------------------------------------

Over the same build folder, in a new checkout of d894bef, which holds these
records and the changed table scripts, ``make -n`` of the final targets of
both levels, the ECO and the recovery (``tile-views top-views eco-views
rec-tile-views rec-top-views views``) lists no stage to run::

    echo "tile views are current in build/dpa_tile/views"
    ls build/dpa_tile/views
    echo "top views are current in build/dpa_top/views"
    ls build/dpa_top/views
    echo "ECO views are current in build/dpa_top-eco/views"
    echo "recovered tile views are current in build/dpa_tile-rec/views"
    echo "recovered top views are current in build/dpa_top-rec/views"
    echo "hand-off set is current in build/handoff"

The record
----------

The record had the figures of signoff-8-tile and signoff-8-top, from the
first release build. The tile's figures were unchanged, and the release run's
record check passed for it. The top's figures had moved
(setup 39.0 to 46.2 ps, power 152.32 to 152.39 mW) but stayed within the
record check's bounds, so the release run passed that check against
signoff-8-top. On the same build, after the release run, ``signoff run
signoff/dpa_top-rec.toml --record`` (run signoff-9-top) renewed the top's
rows in ``runs/signoff.csv`` with the same figures::

    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF OPEN dpa_top-rec (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The sign-off command refuses ``--record`` with ``--release``, so the record
is a run of its own, and the release commit 83de362 still holds the record
of the first release build. The tile's record, from signoff-8-tile, was not
rewritten.

Before and after
----------------

The tables come from ``make recovery-record RECOVERY_BEFORE=build/before
RECOVERY_AFTER=build/release-4`` on this build, with the table script of
commit 0789d54, which reads the release run's copies. Release 1.1's
state before is read from two runs of ``signoff run --only power,slack`` of
``signoff/dpa_tile.toml`` and ``signoff/dpa_top-eco.toml`` on release 1.1's
databases as this build remade them, since the new machine held none of
release 1.1's sign-off runs. Their figures equal those of release-2-tile and
release-2-eco (setup 45.2 ps, hold 8.7 ps and every power group of the tile; setup 150.4 ps,
hold 6.4 ps and every power group of the top but two). The top's run
counted each tile by its Liberty views alone, as a note of its power check
says, although the tile's partial run lay in ``build/signoff/dpa_tile``: its
total reads 68.584 mW and its
macro power 56.313 mW, where release-2-eco, which counted each tile with the
power of its own run, read 159.612 and 147.342 mW. The table leaves those two
rows uncompared; against release-2-eco the top's total is 0.955 of release
1.1's. The partial runs did not run the clock check, so the clock figures
before are release-2's as ``runs/release-3-tables.rst`` gives them: latency
185.4 ps and 435.2 ps, skew 32.1 ps and 68.7 ps, port skew 14.9 ps and
34.5 ps for the tile and the top. Fill and tap cells leak nothing and are left out.
The flow's timer gives 0.367 of the tile's leakage and 0.706 of the top's
(0.216 of the top's own cells) at SS, 0.63 V and 100 C
(``build/dpa_tile-rec/final/leakage.rpt``,
``build/dpa_top-rec/final/leakage.rpt``).

.. include:: release-4-tables.rst

The timers after the swaps
--------------------------

``scripts/power/timer_difference.py`` compares every endpoint's worst setup
slack at SS over the three modes in the sign-off run with the flow's slack at
the end of the stage, by the kind of path, as the plan did for release 1.1.
A positive shortfall means that sign-off reads the endpoint below the flow:

.. list-table::
   :header-rows: 1

   * - Level
     - Paths (the plan's kinds)
     - Endpoints
     - Release 1.1 (plan)
     - Release 1.2
   * - ``dpa_tile``
     - Register to register
     - 12,910
     - 1.0 ps
     - 1.2 ps
   * - ``dpa_tile``
     - Input port to register
     - 238
     - 11.4 ps
     - 11.7 ps
   * - ``dpa_top``
     - Register to register, flow slack under 250 ps
     - 2,438
     - 2.7 ps
     - 2.9 ps
   * - ``dpa_top``
     - Register to tile or SRAM input
     - 1,848 and 1,325
     - 4.3 ps
     - 4.3 ps (tile), 2.1 ps (SRAM)
   * - ``dpa_top``
     - Input port to register or tile
     - 600 and 32
     - 8.2 ps
     - -0.7 ps (register), -15.3 ps (tile)
   * - ``dpa_top``
     - Tile or SRAM output to register
     - 1,030 and 9
     - 23.1 ps
     - 23.1 ps (tile), 3.9 ps (SRAM)

The commands were::

    python3 scripts/power/timer_difference.py --signoff build/release-4/dpa_tile-rec \
      --endpoints build/dpa_tile-rec/final/recovered/endpoints.txt --label "dpa_tile release 1.2"
    python3 scripts/power/timer_difference.py --signoff build/release-4/dpa_top-rec \
      --endpoints build/dpa_top-rec/final/recovered/endpoints.txt --label "dpa_top release 1.2" [--flow-below 250]

where ``build/release-4`` holds a copy of the release run's folders, taken
before the record run below emptied ``build/signoff/dpa_top-rec``. The
release 1.1 column is the plan's table. On the kinds of path that decide the
guard bands, the swaps moved the difference between the timers by 0.3 ps at
most, inside the 4 ps that each guard band keeps for it. Input ports of the
top read 8.9 ps better in sign-off than before, relative to the flow; that
change is larger than 4 ps but runs the safe way. The release 1.1 figures of
the top were taken with release 1.1's tile views in both timers; the flow's
start of the top's stage reads the recovered tile, so the script's own
figures for the top before the stage do not compare like with like and are
not shown.

What failed or was not checked
------------------------------

* The top's leakage goal is missed and stands in ``signoff/pending``:
  1.621 mW against 1.413 mW, where the 11 SRAMs alone leak 1.418 mW in the kit
  views. The top's own cells leak 0.203 mW, 21.7% of release 1.1's 0.936 mW;
  keeping the 1,139 cells of the top's flat paths raised the top's figure
  from release-3's 1.576 mW. The top is therefore not signed off with the
  release bars.
* Release 1.1's state before was remade with ``--only power,slack``, which
  counts the tiles in the top differently and leaves out the clock figures
  (above). Release 1.1's whole runs (release-2-tile, release-2-eco) were not
  remade on this machine.
* The first record run of ``dpa_top-rec`` on this build started before any
  sign-off run of ``dpa_tile-rec`` existed in the build folder; its power, IR
  and levels checks stopped on the missing tile report, and the figures it
  wrote to ``runs/signoff.csv`` were discarded. ``make -n signoff`` runs the
  sign-off, because its recipe holds a call of make; it was stopped after 17
  minutes and left nothing that later runs read.
* The tile's flat loop printed 707, 808, 818 and 845 cells kept before rounds
  2 to 5, where ``runs/recovery-1.rst`` lists 296, 371, 380 and 402 tile cells
  kept. The stage's log of this build gives both: the kept list holds every
  cell on the flat paths, and 296, 371, 380 and 402 of them are cells that the
  stage could otherwise swap (the rest are RVT already or in the clock
  network). The same holds for the top's list above, of which 592, 717, 754
  and 786 cells in rounds 2 to 5 could otherwise swap.
* The flow's flat timing, on the flow's extraction, read the worst flat path
  at 35.1 ps, and the project's check, on sign-off's parasitics, at 41.0 ps.
  Top paths to output ports keep at least 58 ps in the flow's flat timing.
* As in release 1.2's first run: the SRAMs have typical-only timing views and
  an estimated power, the IR drop rests on the bump and pad model, and the
  DRC deck checks a sample of windows.
