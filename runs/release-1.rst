Release 1.0
===========

The release ran in the checkout of ``runs/signoff-5.rst``, on the build that
``make signoff`` made there from commit 8dd2e7c. That run wrote
``runs/signoff.csv``, which was committed as b9a3b91, and the checkout was
moved to that commit, which changes no input of the build, so make rebuilt
nothing. Then:

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran ``signoff run
   --release`` on both levels at ``-j 12`` and the project's checks
   (release-1-tile and release-1-top, 20 and 43 minutes).
#. ``make views THREADS=8`` built the hand-off set in ``build/handoff``, 41
   files (``doc/integration.rst``), in 6 minutes.

Nothing was on the pending list. At a release the extra bench of the tile does
not count, so the tile's mutant bars rest on the top's bench alone::

    PASS  mutants      2 of 2 items passed      tile: 28 of 30 (3 others proved equivalent), control 18 of 20
    PASS  mutants      2 of 2 items passed      top: 30 of 30 (1 set aside), control 19 of 20
    PASS  record       18 of 18 items passed    tile
    PASS  record       21 of 21 items passed    top
    SIGNOFF PASS dpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every layout, timing, drop and power figure equalled that of signoff-5 (setup 45.2 and 150.4 ps, hold 8.7
and 6.4 ps, drop 0.17% and 1.67%, die areas 8,293.1 and 128,228 um²). The
project's checks passed again on the same build::

    check_floorplan: all checks passed          (tile and top, at floorplan and placement)
    four_state: PASS
    scan_shift: PASS                            (tile, then the top's 36 chains)
    vt_share: PASS, SLVT is 4.7% of 33206 cells, limit 32%
    vt_share: PASS, SLVT is 10.5% of 56167 cells, limit 32%
    clock_report: PASS at SS FF                 (block skew 91.0 ps at SS)
    flat_timing: PASS in func capture shift at SS FF

The hand-off set passed its own checks: each of the 18 constraint files gave
the worst setup and hold of its sources on the final database, and the
block's clock report from the hand-off netlists and parasitics passed::

    compare_sdc: PASS dpa_top func at SS, setup 137.3 / 137.3 ps, hold 10.1 / 10.1 ps (source / hand-off)
    compare_sdc: PASS dpa_tile func at FF, setup 303.9 / 303.9 ps, hold 9.1 / 9.1 ps (source / hand-off)
    clock_report: SS  clk   block      59728 sinks  earliest  401.9  mean  442.2  latest  490.4  skew  88.5 of 100  pass
    clock_report: FF  clk   block      59728 sinks  earliest  238.9  mean  274.0  latest  289.6  skew  50.7 of 100  pass
    handoff: PASS

The comparison times the files with the router's timer and its own
extraction, so its slacks differ from sign-off's. The hand-off clock report
reads the hand-off parasitics, and its block skew is 2.5 ps under the 91.0 ps
that the check on sign-off's parasitics gives.

The three exit criteria of the requirements hold on this build. The results
equal the model's bit for bit in both rounding modes and every format, with a
rerun from the same seed counter (the bench runs of both sign-offs, listed in
``tb/README.rst``). Every target is met at tile and top. Insertion delay and
skew are reported per tile and across the block within their limits.

Not checked: the DRC windows that the release draw did not take (the deck
ran on 36 of the tile's 99 and 267 of the top's 1,334), and the SRAMs' timing
and power beyond their typical views and estimates.
