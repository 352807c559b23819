Release 1.2: the leakage recovery, signed off from one build
============================================================

Commit 6778aef was cloned into a new checkout with an empty build folder, and
``make signoff SIGNOFF_FLAGS="--release --record"`` rebuilt the tile,
release 1.0's top and the reset interlock ECO from synthesis to GDS and views,
and ran the leakage recovery of the tile (five rounds of flat timing, as in
``runs/recovery-1.rst``) and of the top, with their views. The tile, release
1.0's top and the ECO's top equal release 1.1's build byte for byte (DEF and
GDS of each, and the tile's Liberty views). The sign-off command refused the
two flags together (``CI and releases compare figures with the record; write
it in a run of your own``), so on the same build ``signoff run --record``
wrote the figures of ``dpa_tile-rec`` and ``dpa_top-rec`` (runs
signoff-8-tile and signoff-8-top), which were committed as 27ccb12.
A new checkout of that commit over the same build folder then ran
``make signoff SIGNOFF_FLAGS=--release``, which found every stage current and
redid none, signed off both configurations with the release bars (runs
release-3-tile and release-3-top) and ran ``make -k checks-rec``. ``make
views`` built the hand-off set of the recovered levels on the same build.

Verdicts::

    SIGNOFF PASS dpa_tile-rec: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    FAIL  goals        7 of 8 items passed, 0 s
            fail leakage_power_mw: 1.5763 (at most 1.4126) [open: the goal (60% of release 1.1, 1.413 mW) lies below the leakage of the 11 SRAMs alone (1.418 mW in the kit views), which no swap of standard cells can touch; the recovery leaves the standard cells at the figure in runs/recovery-1.rst]
    SIGNOFF FAIL dpa_top-rec (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Project checks of the recovered top (``make -k checks-rec``)::

    check_floorplan: all checks passed
    scan_shift: PASS
    scan_shift: PASS
    vt_share: reading build/dpa_tile-rec/final/dpa_tile.def
    vt_share: left out 109261 taps, fillers and decaps
    vt_share: RVT    28183 cells   84.9%
    vt_share: LVT     4616 cells   13.9%
    vt_share: SLVT     407 cells    1.2%
    vt_share: PASS, SLVT is 1.2% of 33206 cells, limit 32%
    vt_share: reading build/dpa_top-rec/final/dpa_top.def
    vt_share: left out 2 instances of fakeram_256x64
    vt_share: left out 8 instances of fakeram_256x128
    vt_share: left out 1 instances of fakeram7_128x64
    vt_share: left out 8 instances of dpa_tile
    vt_share: left out 821883 taps, fillers and decaps
    vt_share: RVT    54350 cells   96.5%
    vt_share: LVT     1831 cells    3.3%
    vt_share: SLVT     119 cells    0.2%
    vt_share: PASS, SLVT is 0.2% of 56300 cells, limit 32%
    four_state: PASS
    four_state: PASS
    clock_report: SS  clk   block      59731 sinks  earliest  403.1  mean  446.6  latest  494.6  skew  91.5 of 100  pass
    clock_report: FF  clk   block      59731 sinks  earliest  241.4  mean  279.0  latest  294.0  skew  52.6 of 100  pass
    clock_report: PASS at SS FF
    flat_timing: func    SS setup worst    -12.7 ps  total      -12.7 ps  FAIL
    flat_timing: FAIL in func at SS
    flat_timing: func    FF hold  worst      6.5 ps  total        0.0 ps  pass
    flat_timing: PASS in func at FF
    flat_timing: capture SS setup worst    -12.7 ps  total      -12.7 ps  FAIL
    flat_timing: FAIL in capture at SS
    flat_timing: capture FF hold  worst      6.5 ps  total        0.0 ps  pass
    flat_timing: PASS in capture at FF
    flat_timing: shift   SS setup worst   4858.5 ps  total        0.0 ps  pass
    flat_timing: PASS in shift at SS
    flat_timing: shift   FF hold  worst      6.5 ps  total        0.0 ps  pass
    flat_timing: PASS in shift at FF
    flat_timing: FAIL, in func/SS capture/SS

The hand-off set (``make views``)::

    handoff: copied 10 views of dpa_tile
    handoff: copied 10 views of dpa_top
    clock_report: FF  clk   block      59731 sinks  earliest  238.7  mean  274.3  latest  289.5  skew  50.7 of 100  pass
    clock_report: SS  clk   block      59731 sinks  earliest  401.7  mean  442.8  latest  490.6  skew  89.0 of 100  pass
    handoff: 41 files in build/handoff
    handoff: PASS

A build folder kept with a new checkout
---------------------------------------

Over the same build folder, in a second new checkout of 27ccb12,
``make -n`` of the final targets of both levels, the ECO and the recovery
(``tile-views top-views eco-views rec-tile-views rec-top-views views``)
lists no stage to run::

    echo "tile views are current in build/dpa_tile/views"
    ls build/dpa_tile/views
    echo "top views are current in build/dpa_top/views"
    ls build/dpa_top/views
    echo "ECO views are current in build/dpa_top-eco/views"
    echo "recovered tile views are current in build/dpa_tile-rec/views"
    echo "recovered top views are current in build/dpa_top-rec/views"
    echo "hand-off set is current in build/handoff"

A changed flow file reruns its own stage and the later ones. With a comment
appended to ``flow/recovery/dpa_top.mk`` in that checkout, ``make -n`` lists
only the top's recovery and views and the hand-off set::

    echo "leakage recovery of dpa_top" ...
    rm -rf build/dpa_top-rec/final && mkdir -p build/dpa_top-rec/final && DESIGN=dpa_top PLATFORM_DIR=/opt/orfs/fl ...
    echo "leakage recovery of dpa_top: views" ...
    rm -rf build/dpa_top-rec/views && mkdir -p build/dpa_top-rec/views ...
    rm -rf build/handoff && mkdir -p build/handoff ...

Before and after
----------------

The tables come from ``make recovery-record`` on this build, with release
1.1's sign-off runs (release-2-tile, release-2-eco) as the state before.
Fill and tap cells leak nothing and are left out. The flow's timer gives
0.367 of the tile's leakage and 0.689 of the top's (0.168 of the top's own
cells) at SS, 0.63 V and 100 C (``build/dpa_tile-rec/final/leakage.rpt``,
``build/dpa_top-rec/final/leakage.rpt``).

.. include:: release-3-tables.rst

What failed or was not checked
------------------------------

* Flat timing failed at SS in func and capture, -12.7 ps on
  ``u_fill.bsc_data[167]$_DFF_P_/QN -> scan_out[32]``, a top path that the
  top's flow session and sign-off pass. Flat timing counts the port's 250 ps
  output budget from a capture clock of 405.0 ps, where the launch takes
  453.8 ps, and the top's recovery, which read the budget from the top's own
  registers, had swapped the path's repeaters. The tile's flat loop covers only
  paths with tile cells. Not traced further; listed in ``signoff/pending``.
* The top's leakage goal is missed and stands in ``signoff/pending``: the 11
  SRAMs leak 1.418 mW in the kit views, above the goal of 1.413 mW.
* The release run could not write the record itself, so the figures were
  recorded by two sign-off runs of their own on the same build before the
  release run, as the sign-off command asks.
* The hand-off set was built before the release run's sign-off, on the same
  build; it reads no sign-off output.
