One build of both levels, signed off on the frozen outline
==========================================================

Commit 8dd2e7c was cloned into a new checkout with an empty build folder, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` rebuilt both levels from
synthesis to GDS and their views, ran each level's whole sign-off with the
outline goals at ``-j 12``, and then the project's checks. Both outlines are
now fixed numbers in the flow (*ALMADA-DPA plan*, section Sizes and margins),
and the top's ECO no longer runs electrical repair on a clean routed top
(``runs/eco-5-top.rst``). The tile's layout equals ``route-3-tile`` and the
top's equals ``eco-5-top``. The tile took 5 minutes to its views and the top 8
more, the tile's sign-off 17 minutes and the top's 44::

    SIGNOFF PASS dpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The outline goals passed at both levels::

    PASS  goals        1 of 1 items passed      die_area_um2 8293.1 (at most 8300)
    PASS  goals        3 of 3 items passed      die_area_um2 1.2823e+05 (at most 1.283e+05)

Every project check passed on the same build, each from ``make -k checks``::

    check_floorplan: all checks passed          (tile and top, at floorplan and placement)
    four_state: PASS
    scan_shift: PASS                            (tile, then the top's 36 chains)
    vt_share: PASS, SLVT is 4.7% of 33206 cells, limit 32%
    vt_share: PASS, SLVT is 10.5% of 56167 cells, limit 32%
    clock_report: PASS at SS FF
    flat_timing: PASS in func capture shift at SS FF

The run wrote its figures to ``runs/signoff.csv``, which was then committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last run
     - signoff-5
     - Limit
   * - Tile setup, SS
     - 45.2 ps (signoff-4-tile)
     - 45.2 ps
     - 0
   * - Tile hold, FF
     - 8.7 ps
     - 8.7 ps
     - 0
   * - Tile static drop, VDD / VSS
     - 0.17% / 0.17%
     - 0.17% / 0.17%
     - 1%
   * - Tile mutants, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
     - 26 / 14
   * - Top setup, SS
     - 49.9 ps (signoff-4-top)
     - 150.4 ps (``u_result``, tile 1 to ``res_data``)
     - 0
   * - Top hold, FF
     - 6.4 ps
     - 6.4 ps
     - 0
   * - Top static drop, VDD / VSS
     - 1.67% / 1.62%
     - 1.67% / 1.62%
     - 2%
   * - Top power at SS, workload run
     - 159.6 mW
     - 159.6 mW
     -
   * - Top mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
     - 26 / 14
   * - Top cell area
     - 7,253.4 um²
     - 7,244.5 um²
     -
   * - Flat setup, SS / hold, FF
     - 45.2 / 6.4 ps
     - 45.2 / 6.4 ps
     - 0
   * - Block clock skew, SS / FF
     - 91.1 / 51.7 ps
     - 91.0 / 51.7 ps
     - 100 ps
   * - Block insertion, SS
     - 403.1 to 494.2 ps
     - 403.1 to 494.2 ps
     - 600 ps
   * - SLVT share, top
     - 10.3%
     - 10.5%
     - 32%

The top's setup slack rose by 100.5 ps, all of it on the APB crossing, and
its worst path is now a result path. The top's own check of its mutants now
catches the reset value of the fill port's ready register, since the bench
checks the cycle in which ``fill_ready`` rises after a reset. In the tile's
mutant check the proof settled numbers 24 and 30 as equivalent in this run,
and number 29 survives (``tb/README.rst``, section Known limits).

Flat timing still gives 45.2 ps of setup, inside each tile on the path of the
tile's own sign-off, and 6.4 ps of hold at FF on a scan path in ``u_bnet``.
The block's skew of 91.0 ps at SS is 9.0 ps under its limit. These margins
were left as the layouts have them.

The DRC deck ran on its own draw of windows, 36 of the tile's 99 and 267 of
the top's 1,334. The windows that no draw took were not checked.
