Release 1.4: three faults of release 1.3's top mended, and every level signed off again
=======================================================================================

Why this run
------------

Release 1.3's top had three faults. Its fill port took a beat of an A
buffer's next content sent directly behind the last beat before the pass
had read the buffer (``runs/fill-1.rst``). Its constraints dropped hold
between ``clk`` and ``pclk`` in shift, where a chain passes from ``pclk`` to
``clk`` flops (``runs/shift-1.rst``). Its IR drop was analysed at one
registration of the bump grids only (``runs/ir-1.rst``). The RTL, bench and
constraint changes are patches in ``eco/release-1.4`` on release 1.1's
patched copy. ``flow/dpa_top-fix`` builds the top from them with release
1.3's stages and settings (``make fix-views``), and
``signoff/dpa_top-fix.toml`` signs it off with release 1.3's frozen
floorplan and goals and the worst registration of the bump grids.
``make signoff`` now signs off ``dpa_tile-rec`` and ``dpa_top-fix`` and runs
``make checks-fix``.

The build
---------

In the working checkout (commits 8488d50 to 2358900), synthesis of the
patched RTL gave 21,312 cells (21,237 for release 1.3's RTL), and the layout
and its recovery took about five minutes a build. The flow read setup
+60.1 ps and hold +11.2 ps (FF) after the recovery, no overflow and no router
violation; the recovery swapped 9,975 cells. Changing the shift branch of the
constraints twice rebuilt the layout each time, and the DEF came out byte for
byte the same (sha256 44cbe8dafeb8), since the flow reads the constraints in
a mode of its own.

The first sign-off run of the top (signoff-12-top) failed two checks::

    FAIL  design       13 of 14 items passed, 198 s
            fail bench/runs: 15 runs (at most 12)
    FAIL  constrained  25 of 26 items passed, 837 s
            fail crossings/shift: pclk to clk: no bound on the paths to u_apb.acknowledge$_DFFE_PP_/D, u_apb.pattern_armed$_DFF_P_/D and 1562 more

The refills moved into the ``buffers`` run, and the shift exception kept
the crossings' bound (``runs/fill-1.rst``, ``runs/shift-1.rst``). Its other
28 checks passed, IR at release 1.3's registration among them (1.56% and
1.51%). Its power table then fed the IR sweep.

The record
----------

On the same build, ``signoff run --record`` gave (runs signoff-13-tile and
signoff-13-top)::

    SIGNOFF PASS dpa_tile-rec: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 907 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpa_top-fix: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's figures equal signoff-11-tile's, so its rows did not change; the
new top's 19 rows were added. ``make -k checks-fix`` on signoff-12-top's
parasitics, which equal the record's layout, passed every step: floorplan,
the frozen floorplan against release 1.1, scan shift of all 36 chains, SLVT
share (tile 1.2%, top 0.5%), four-state resets in both orders, the block's
clock, flat timing in three modes at SS and FF, the shift exception and the
scan_en settling time. ``make views`` built the hand-off set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-6-top)
     - Release 1.4 (signoff-13-top)
   * - Placed cells
     - 29,918
     - 29,909
   * - Cell area
     - 5,058.3 um2
     - 5,055.1 um2
   * - Setup at SS, hold at FF
     - +45.5 ps, +7.0 ps
     - +52.4 ps, +6.3 ps
   * - Flat timing, setup at SS and hold at FF
     - +41.0 ps, +8.9 ps
     - +41.0 ps, +8.9 ps
   * - Block skew at SS, flat (project check)
     - 81.9 ps
     - 79.4 ps
   * - Power, leakage at SS
     - 150.14 mW, 1.521 mW
     - 150.07 mW, 1.522 mW
   * - IR drop, VDD and VSS
     - 1.56%, 1.51% at one registration
     - 1.76%, 1.75% at the worst registration
   * - Lockup latches of the top
     - 2
     - 1
   * - scan_en settling time at SS
     - not measured
     - 0.996 ns

The release run
---------------

A clean clone of commit aacbfa0, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release``. It rebuilt the tile, release 1.0's top,
the ECO, the tile's recovery and the new top with its recovery in about 13
minutes, and gave (runs release-7-tile and release-7-top)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpa_tile-rec: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dpa_top-fix: 31 passed; not applicable: antenna, rebuilt, faults
    checks-fix: every step passed
    signoff: every step passed

``make views`` then built the hand-off set::

    handoff: 41 files in build/handoff
    handoff: PASS

Its 189 databases, DEF, GDS, netlists, SPEF, Liberty and LEF files and stage
stamps of the tile, release 1.0's top, the ECO, the tile's recovery and the
new top equal the record build's byte for byte (the new top's GDS sha256
8d0735470824e817, its DEF 44cbe8dafeb8ea14). The picture of the README,
``runs/release-7-top.png``, and the threshold flavours,
``runs/release-7-top-vt.png``, were drawn by ``make fix-picture`` from the
record build's DEF, which is the release build's.

After the run, the reason of the lockup-latch allowance in the top's common
sign-off settings was reworded to hold for every release (one latch on chain
32 in release 1.4, one on each of chains 32 and 33 before). No check reads
that text.
