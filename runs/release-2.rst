Release 1.1
===========

The release ran in the checkout of ``runs/signoff-6.rst``, on the build that
``make signoff`` made there from commit 7c88504. That run wrote
``runs/signoff.csv``, which was committed as c472899, and the checkout was
moved to that commit, which changes no input of the build, so make rebuilt
nothing. Then:

#. ``make signoff SIGNOFF_FLAGS=--release`` ran ``signoff run --release`` on
   ``dpa_tile``, ``dpa_top`` and ``dpa_top-eco`` at ``-j 12`` (release-2-tile,
   release-2-top and release-2-eco, 15, 49 and 45 minutes). It was
   started as ``make -n signoff SIGNOFF_FLAGS=--release``, in which make runs
   a recipe that calls make, so the three sign-off runs ran in full but the
   recursive ``make -k checks`` and ``make -k checks-eco`` only printed their
   commands.
#. ``make -k checks`` and ``make -k checks-eco`` then ran the project's
   checks on the same build.
#. ``make views`` built the hand-off set of release 1.1 in ``build/handoff``
   from the tile and the ECO's top.

Nothing was on the pending list. At a release the extra bench of the tile
does not count, so the tile's mutant bars rest on the top's bench alone, which
now catches the tile's mutant 32::

    PASS  mutants      2 of 2 items passed      tile: 29 of 30 (3 others proved equivalent), control 18 of 20
    PASS  mutants      2 of 2 items passed      top: 30 of 30 (1 set aside), control 19 of 20
    PASS  mutants      2 of 2 items passed      ECO: 30 of 30 (1 set aside), control 19 of 20
    PASS  frozen       7 of 7 items passed      ECO: ports, pins, pin order, outline, placement, clock tree unchanged
    PASS  goals        6 of 6 items passed      ECO: cells_added 597 (at most 750), cells_moved 0, nets_rerouted 4242 (at most 7000)
    PASS  record       tile 18 of 18, top 21 of 21, ECO 21 of 21 items passed
    SIGNOFF PASS dpa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpa_top-eco: 32 passed; not applicable: antenna, faults

The verdicts are read from each run's ``report.json``. Every layout, timing,
drop and power figure equalled that of signoff-6: setup 45.2, 150.4 and
150.4 ps at SS, hold 8.7, 6.4 and 6.4 ps at FF, drop 0.17%, 1.67% and 1.67%.
The project's checks passed on the same build::

    check_floorplan: all checks passed          (tile and top, at floorplan and placement)
    four_state: PASS                            (release 1.0's RTL, presetn first)
    scan_shift: PASS                            (tile, then release 1.0's top)
    vt_share: PASS, SLVT is 4.7% of 33206 cells, limit 32%
    vt_share: PASS, SLVT is 10.5% of 56167 cells, limit 32%
    clock_report: PASS at SS FF
    flat_timing: PASS in func capture shift at SS FF

and on the ECO's top, from ``make -k checks-eco``::

    scan_shift: PASS                            (tile, then the ECO's 36 chains, chain 32 of 1,861)
    vt_share: PASS, SLVT is 11.1% of 56300 cells, limit 32%
    four_state: PASS                            (patched RTL, presetn first and clk_first)
    clock_report: SS  clk   block      59731 sinks  earliest  403.4  mean  446.8  latest  494.6  skew  91.2 of 100  pass
    flat_timing: func    SS setup worst     45.2 ps  total        0.0 ps  pass
    flat_timing: func    FF hold  worst      6.3 ps  total        0.0 ps  pass
    flat_timing: PASS in func capture shift at SS FF

``make views`` then built the 41 files of the hand-off set from the tile and
the ECO's top in about 5 minutes. The tile's files equal release 1.0's. Each
of the 18 constraint files gave the worst setup and hold of its sources on
the final database, and the block's clock report from the hand-off netlists
and parasitics passed::

    compare_sdc: PASS dpa_top func at SS, setup 137.3 / 137.3 ps, hold 10.1 / 10.1 ps (source / hand-off)
    compare_sdc: PASS dpa_tile func at FF, setup 303.9 / 303.9 ps, hold 9.1 / 9.1 ps (source / hand-off)
    clock_report: SS  clk   block      59731 sinks  earliest  402.0  mean  443.0  latest  490.6  skew  88.6 of 100  pass
    clock_report: FF  clk   block      59731 sinks  earliest  239.0  mean  274.5  latest  289.5  skew  50.5 of 100  pass
    handoff: PASS

The top's constraint files come from the patched copy, with the one-clk
bound on ``presetn`` into its clk synchronizer.

Not checked: the DRC windows that the release draw did not take, the SRAMs'
timing beyond their typical views, and the router's reworked nets beside the
decode path by path (``runs/eco-6-top.rst``).
