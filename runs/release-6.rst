Release 1.3 signed off from one clean checkout: the top built again
===================================================================

Why this run
------------

Release 1.2's top held 56,300 placed cells for the 21,237 of its synthesized
netlist and 7,247.9 um2 of cell area. ``runs/area-1.rst`` traces the added
cells to four causes and gives a fix for each. Release 1.3's top
(``dpa_top-area``) is release 1.1's function, the ECO's synthesized netlist
and constraints, built again with those fixes on release 1.1's floorplan and
pins with release 1.2's recovered tile, and then put through release 1.2's
leakage recovery. ``signoff/dpa_top-area.toml`` includes the locked limits
and release 1.2's modes, crossings and tile views, freezes release 1.1's
ports, pins, outline and M8 and M9, and sets four goals, each with its
derivation: at most 38,768 placed cells, 6,500 um2 of cell area, 152.388 mW
of power and 1.6209 mW of leakage. ``make signoff`` now signs off
``dpa_tile-rec`` and ``dpa_top-area`` and runs ``make checks-area``.

The record
----------

On the build that made the trials and the record of ``runs/area-1.rst``, in
the working checkout at commit 501d6cb with the documents still being
written (no input of the sign-off's build differed from the release commit's),
``make signoff SIGNOFF_FLAGS=--record`` gave::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpa_tile-rec: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpa_top-area: 30 passed; not applicable: antenna, rebuilt, faults, record
    checks-area: every step passed
    signoff: every step passed

(runs signoff-11-tile and signoff-11-top). The tile's figures equal those of
signoff-10-tile, so its rows did not change; the new top's 19 rows were
added. Commit 65cb2d8 holds them.

The release run
---------------

Commit 65cb2d8 was cloned into a new checkout, ``build`` was linked to a new,
empty folder, and the one command::

    make signoff SIGNOFF_FLAGS=--release

rebuilt the tile, release 1.0's top, the reset interlock ECO, the tile's
recovery and the new top with its recovery and views (39 minutes of wall
time, one stage at a time with the default eight threads), then ran both
sign-off configurations with the release bars (runs release-6-tile and
release-6-top) and the project's checks of the new top. Verdicts
(``/var/cache`` paths aside, as the log printed them)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dpa_tile-rec: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3482 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dpa_top-area: 31 passed; not applicable: antenna, rebuilt, faults
    checks-area: every step passed
    signoff: every step passed

The release bars were applied to both (``release`` is true in each
``report.json``), and each record check compared against the
``runs/signoff.csv`` of commit 65cb2d8. Sign-off's own equivalence checks
passed on the new top: ``equiv`` proves its final netlist equal to the ECO's
synthesized netlist and ``rtl`` to release 1.1's RTL (the patched copy that
``eco/dpa_top.json`` names). The goals of the new top, from its report's
items:

===================================  ===============  ===================
Goal                                 Release-6-top    Bound
===================================  ===============  ===================
``placed_cells``                     29,918           at most 38,768
``cell_area_um2``                    5,058.3          at most 6,500
``power_mw``                         150.14           at most 152.39
``leakage_power_mw``                 1.521            at most 1.6209
fp8 and bf16 MACs a cycle, 4 lanes   256 and 64       at least 256 and 64
``die_area_um2``                     128,228          at most 128,300
===================================  ===============  ===================

The tile's goals hold as in release 1.2 (leakage 0.13389 of at most 0.22817
mW, power 10.63 of at most 11.379 mW, nothing added, moved or rerouted). The
new top's frozen check compared its ports, pin shapes and order, die and core
and the M8, V8 and M9 shapes with release 1.1's final DEF and passed (7 of 7
items). Setup at SS is 45.5 ps in the top and 42.1 ps in the tile, hold at FF
7.0 and 8.9 ps.

Project checks of the new top, from the same command::

    check_floorplan: all checks passed
    same_floorplan: PASS
    scan_shift: PASS
    scan_shift: PASS
    vt_share: PASS, SLVT is 1.2% of 33206 cells, limit 32%
    vt_share: PASS, SLVT is 0.4% of 29918 cells, limit 32%
    four_state: PASS
    four_state: PASS
    clock_report: SS  clk   block      59731 sinks  earliest  397.7  mean  438.7  latest  479.6  skew  81.9 of 100  pass
    clock_report: FF  clk   block      59731 sinks  earliest  237.2  mean  274.5  latest  291.1  skew  53.9 of 100  pass
    clock_report: PASS at SS FF
    flat_timing: func    SS setup worst     41.0 ps  total        0.0 ps  pass
    flat_timing: func    FF hold  worst      8.9 ps  total        0.0 ps  pass
    flat_timing: capture SS setup worst     41.0 ps  total        0.0 ps  pass
    flat_timing: capture FF hold  worst      8.9 ps  total        0.0 ps  pass
    flat_timing: shift   SS setup worst   4847.6 ps  total        0.0 ps  pass
    flat_timing: shift   FF hold  worst      8.9 ps  total        0.0 ps  pass
    flat_timing: PASS in func capture shift at SS FF

The command exited 0. The tiles' insertion at SS runs from 405.7 to 465.7 ps,
and the worst tile's skew is 52.8 ps at SS (``u_tile3``).

``make views``, in the same checkout after the release run::

    handoff: copied 10 views of dpa_tile
    handoff: copied 10 views of dpa_top
    clock_report: FF  clk   block      59731 sinks  earliest  237.6  mean  272.6  latest  290.5  skew  52.8 of 100  pass
    clock_report: SS  clk   block      59731 sinks  earliest  399.6  mean  438.9  latest  480.5  skew  80.9 of 100  pass
    handoff: 41 files in build/handoff
    handoff: PASS

The top's LEF in the set is byte for byte release 1.2's; its netlist, GDS,
database, SPEF and Liberty files are new.

The same build as the record's
------------------------------

Every database, DEF, GDS, netlist, SPEF, LEF and Liberty file, stamp and
kept-cell list that the release build makes, 245 files, has the SHA-256 sum
of its copy in the record's build, the new top's 49 among them. Of the 41
files of the hand-off set, 40 are equal too; ``compare_sdc.txt`` holds the
same 18 lines in another order, since its jobs run side by side. The GDS
files::

    e1cb612f6a0b3ca6adcf6e8ea9bed9678719a9b618327de77d65f3c3ac53be09  build/dpa_top-area/final/dpa_top.gds
    dddebe550286da97ccd9429afbac3d1fe513c240c9fe747d7c1dde5563fd0627  build/dpa_tile-rec/final/dpa_tile.gds

The tile's GDS is release 1.2's (``runs/release-5.rst``).

Before and after
----------------

Release 1.2's top (run release-5-top, ``dpa_top-rec``) against release 1.3's
(run release-6-top, ``dpa_top-area``). Sign-off's figures, except flat
timing, insertion and skew, which come from the project's checks of each
build (``runs/release-5.rst`` and the checks above), and the cells by origin,
from ``runs/area-1-origins.rst``:

=================================  ===================  ===================
Figure                             Release 1.2          Release 1.3
=================================  ===================  ===================
Placed cells                       56,300               29,918
  from synthesis                   20,283 (+597 ECO)    21,208
  repair after global routing      15,418               34
  timing-driven placement          10,555               0
  setup repair                     565                  3,055
  repair after placement, clock    189                  1,665
  hold repair                      5,439                1,724
  clock tree                       922                  849
  tile pin repeaters               1,956                695
  port buffers                     374                  551
  planned scan_en tree             0                    135
  scan lockups                     2                    2
SLVT / LVT / RVT cells             609 / 1,668 /        120 / 1,323 /
                                   54,023               28,475
Cell area                          7,247.9 um2          5,058.3 um2
Wire length                        808.7 mm             716.1 mm
Power at SS                        152.388 mW           150.138 mW
Leakage at SS                      1.6209 mW            1.5210 mW
  the top's standard cells         0.2030 mW            0.1031 mW
  the 11 SRAMs                     1.4179 mW            1.4179 mW
Setup at SS, sign-off              +46.2 ps             +45.5 ps
Hold at FF, sign-off               +6.5 ps              +7.0 ps
Flat setup at SS / hold at FF      +41.0 / +6.5 ps      +41.0 / +8.9 ps
Insertion at SS, block             403.1 to 494.6 ps    397.7 to 479.6 ps
Skew across the block, SS / FF     91.5 / 52.6 ps       81.9 / 53.9 ps
Worst tile skew at SS              52.6 ps              52.8 ps
IR drop, VDD / VSS                 1.56% / 1.51%        1.56% / 1.51%
=================================  ===================  ===================

The scan_en tree counts 189 cells in all in release 1.3's top, the planned
135 with what the repairs added to its nets, against 1,005 in release 1.2's.
Over the whole block, eight tiles and the top, leakage at SS is
8 x 0.13389 + 1.52102 = 2.59 mW (2.69 mW in release 1.2, 5.40 in release 1.1).

.. image:: release-6-top.png
   :width: 560
   :alt: Routed dpa_top of release 1.3

The routed top of run release-6-top with its placement density, drawn by
``make area-picture`` in the release checkout. ``runs/release-6-top-vt.png``
shows its cells by threshold flavour (RVT blue, LVT yellow, SLVT red).

Earlier releases
----------------

The scripts that releases 1.0 to 1.2 share with the new top now read and
write their stages under a folder that a second build may name, and take
settings, hooks and extra scripts that only the new top sets. On the record's
build, make rebuilt every stage of the tile, release 1.0's top, the ECO and
both recoveries with them: all 125 databases, views, GDS, netlists and SPEF
files of release-5's list (``runs/release-5.rst``) equal release-5's byte
for byte. In the release build, which makes only what release 1.3 needs, 245
files of the record's build (every DEF, GDS, netlist, database, SPEF, LEF,
Liberty file, stamp and kept-cell list of the tile, release 1.0's top up to
its ECO stage, the ECO, the tile's recovery and the new top) have the same
SHA-256 sum; release 1.0's top's final stage and views and release 1.2's top
are not built there. ``make signoff-1.2`` and ``make views-1.2`` were not run
in this session: their inputs are those byte-identical databases and views.

What failed or was not checked
------------------------------

* The recovery's guard bands come from release 1.1's difference between the
  sign-off and flow timers and were used unchanged on the new top; they were
  not derived anew for its layout.
* The hold repair keeps its padding of ends that meet the margin narrowly; a
  trial without it had 919 cells fewer and 3 ps less hold in the flow
  (``runs/area-1.rst``).
* The repairs took out 1,497 of the 2,192 tile pin repeaters that the tile's
  constraints assume at its pins (release 1.1 kept 1,956). Flat timing with
  the tile's own netlist passed; the tile's own sign-off was not rerun with
  other drivers at its pins.
* The project's scan trace now passes clock inverters, which the setup repair
  put in pairs on four tile chain outputs of the new top; before that change
  it stopped on them although the simulation shifted every pattern. With it
  the trace still fails a netlist with one scan input tied low.
* The record ran in the working checkout while the documents were being
  written; no input of the sign-off's build changed during it.
* As in release 1.2: the SRAMs have typical-only timing views and an
  estimated power, the IR drop rests on the bump and pad model, and the DRC
  deck checks a sample of windows. The margins stay thin: the top's hold at
  FF 7.0 ps, the tile's 8.9 ps, flat hold 8.9 ps, block skew 81.9 of 100 ps
  at SS.
