Release 1.2 signed off from one clean checkout, with the top's leakage goal restated
====================================================================================

Why this run
------------

The first release runs of release 1.2 (``runs/release-3.rst``,
``runs/release-4.rst``) failed ``dpa_top-rec`` on its leakage goal alone. That
goal took 60% of release 1.1's whole ``leakage_power_mw`` of the top,
2.35429 mW, which holds the top's standard cells (0.936 mW) and the 11 SRAMs'
kit views (1.418 mW) and no tile. No swap of standard cells touches the
SRAMs, so the bound, 1.41257 mW, lay below what any recovery can reach. The
goal now takes 60% of what the stage changes: release 1.1's SRAM leakage plus
60% of its standard cells', 1.97973 mW (*ALMADA-DPA plan*, section The
leakage goals; ``make leakage-goal``). The layout, the recovery stage and
every other goal stay as they were, and ``signoff/pending`` is empty.

Two more changes came with it. The recipes of ``make signoff`` and of the
project's checks no longer start a run on a line that calls make, so ``make
-n signoff`` runs nothing (``runs/make-2.rst``). The clock step of ``make
checks-rec`` now fails on a missing sign-off run instead of timing the tile
alone.

The record
----------

On the build of release-4, in the working checkout, which then held the
sign-off configuration and pending list of commit 68e1831 while its documents,
the dry-run check and the CI script were still being written (the clock
step's ``CLOCK_LEVEL=block`` went in before ``checks-rec`` started, and no
build input differs from 83de362's, so make found every stage current),
``make signoff SIGNOFF_FLAGS=--record`` gave::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpa_tile-rec: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpa_top-rec: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks-rec: every step passed
    signoff: every step passed

(runs signoff-10-tile and signoff-10-top). The figures that they wrote to
``runs/signoff.csv`` equal those of signoff-8-tile and signoff-9-top digit for
digit, so the file did not change; commit 68e1831 holds it with the
configuration change.

The release run
---------------

Commit 68e1831 was cloned into a new checkout, ``build`` was linked to a new,
empty folder, and the one command::

    make signoff SIGNOFF_FLAGS=--release

rebuilt the tile, release 1.0's top, the reset interlock ECO, the recovery of
the tile and of the top and their views (31 minutes of wall time, one stage at
a time with the default eight threads), then ran both sign-off
configurations with the release bars (runs release-5-tile and release-5-top)
and the project's checks of the recovered top.

Verdicts (``/var/cache`` paths aside, as the log printed them)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpa_tile-rec: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dpa_top-rec: 31 passed; not applicable: antenna, rebuilt, faults
    checks-rec: every step passed
    signoff: every step passed

The release bars were applied to both (``release`` is true in each
``report.json``), and each record check compared against the
``runs/signoff.csv`` of commit 68e1831. The goals on leakage and power, from
the reports' items:

===========  ================  ==========================  =======================
Level        Figure            Release-5                   Goal
===========  ================  ==========================  =======================
dpa_tile     leakage_power_mw  0.13389 mW                  at most 0.22817 mW
dpa_tile     power_mw          10.63 mW                    at most 11.379 mW
dpa_top      leakage_power_mw  1.6209 mW                   at most 1.9797 mW
dpa_top      power_mw          152.39 mW                   at most 159.61 mW
===========  ================  ==========================  =======================

The other figures equal release-4's: setup at SS 42.1 ps in the tile and
46.2 ps in the top, hold at FF 8.9 and 6.5 ps, cells added, moved and
rerouted 0. The top's leakage splits into 1.4179 mW of SRAMs and 0.2030 mW of
its own standard cells, 21.7% of release 1.1's 0.9364 mW. Over the whole
block, eight tiles and the top, leakage at SS is 8 x 0.13389 + 1.62086 =
2.69 mW, against 8 x 0.38028 + 2.35429 = 5.40 mW in release 1.1.

Project checks of the recovered top, from the same command::

    check_floorplan: all checks passed
    scan_shift: PASS
    scan_shift: PASS
    vt_share: PASS, SLVT is 1.2% of 33206 cells, limit 32%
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

The command exited 0.

The same build as release-4
---------------------------

A list of SHA-256 sums was taken on the build of release-4 of every DEF, GDS,
netlist, database, SPEF, LEF and Liberty file and every stamp of each stage of
both levels, the ECO and both recoveries (145 files), and of the swap and
kept-cell lists of both recoveries (4 files). Every one of them equals its
copy in the new build: ``sha256sum --check`` printed no difference. The
recoveries' leakage reports are equal too, and their logs differ only in run
times and the checkout's path (the sums of the 12 files that each log says it
wrote are equal). So the swaps (8,976 in the tile, 17,368 in the top), the
recovery's figures and the GDS of both levels are release-4's. The GDS files
have the same SHA-256 sum in both builds::

    69427e6cdd19403deb6987322e914d47bd5a1d09f77c76de750f226d31e315bc  build/dpa_top-rec/final/dpa_top.gds
    dddebe550286da97ccd9429afbac3d1fe513c240c9fe747d7c1dde5563fd0627  build/dpa_tile-rec/final/dpa_tile.gds

The hand-off set
----------------

``make views``, in the same checkout after the release run::

    handoff: copied 10 views of dpa_tile
    handoff: copied 10 views of dpa_top
    clock_report: FF  clk   block      59731 sinks  earliest  238.7  mean  274.3  latest  289.5  skew  50.7 of 100  pass
    clock_report: SS  clk   block      59731 sinks  earliest  401.7  mean  442.8  latest  490.6  skew  88.9 of 100  pass
    handoff: 41 files in build/handoff
    handoff: PASS

Of the 41 files in ``build/handoff/manifest.txt``, 40 have the same SHA-256
sum as in release-4's set. The one that differs, ``compare_sdc.txt``, holds
the same 18 lines (each hand-off constraint file timed against its sources,
all PASS) in another order, since its jobs run side by side.

A dry run
---------

Over this build, ``make -n signoff`` printed 63 lines in 21.6 s and started
nothing (``runs/make-2.rst``, ``runs/make-2-dry-run.txt``).

What failed or was not checked
------------------------------

* Nothing failed in this run.
* The restated goal of the top reads release 1.1's figures from the run of
  release 1.1's top that release-4's build made again with ``--only
  power,slack``, since no whole run of release 1.1 is on this machine; its
  ``leakage_power_mw`` equals release-2-eco's 2.35429 mW, and
  ``runs/power-1-tables.rst`` gives the same split (1.418 and 0.936 mW) from
  release-2-eco itself.
* The release commit's record is the record of the earlier build (signoff-10),
  whose figures are those of signoff-8-tile and signoff-9-top; no record run
  was made on this build, since the sign-off command refuses ``--record``
  with ``--release``.
* As in release-4: the SRAMs have typical-only timing views and an estimated
  power, the IR drop rests on the bump and pad model, and the DRC deck checks
  a sample of windows. The margins stay thin: the tile's hold at FF 8.9 ps,
  flat hold 6.5 ps, block skew 91.5 of 100 ps at SS.
