Where the power and leakage of release 1.1 go
=============================================

Release 1.1 is the routed tile (``dpa_tile``, 33,206 placed cells) and the
ECO's top (``dpa_top-eco``, 56,300 placed cells around 8 tiles and 11 SRAMs),
signed off as release-2-tile and release-2-eco (the same build as signoff-6).
This record splits their power and leakage ahead of the recovery stage, which
trades setup slack for leakage. Nothing in the layouts was changed.

You can make the tables again with ``make power-record``. It runs
``scripts/power/session.tcl`` in the layout tool (``$(LAYOUT_RUN)``) once for
each level at SS, TT and FF, one thread each and four at a time, and writes the
results to ``build/power``. Then ``scripts/power/tables.py`` reads
them with the sign-off runs' ``report.json`` and ``power/instances.tsv`` (the
folder of release 1.1's runs is given as ``POWER_SIGNOFF``), the
stage databases of ``build/dpa_top`` and ``build/dpa_tile`` and the synthesized
netlists, and writes the full tables that close this record. Each of them
names its sources. The script stops on a missing file, an unread line or a figure that
does not add up. It was seen to stop on a clock list with a short line. The
sessions take under a minute and the script about two.

Power at sign-off
-----------------

Sign-off computes power at SS (``[power]`` in the tile's limits) with its
simulated workload. The Liberty headers of the SS corner give 0.63 V and
100 C, and those of TT 0.7 V and 25 C. The figures below come from the two
``report.json`` files. The top's split comes from its ``instances.tsv``:

=======================  ========  ===========
Group, mW                dpa_tile  dpa_top-eco
=======================  ========  ===========
Total                    11.379    159.612
Internal                 7.285     31.248
Switching                3.714     5.481
Leakage                  0.380     2.354
Clock                    1.657     1.582
Sequential               5.745     3.250
Combinational            3.977     7.438
Macro                    0         147.342
Macro, 11 SRAMs                    26.813
Macro, 8 tiles                     120.528
Leakage, SRAMs                     1.418
Leakage, standard cells  0.380     0.936
=======================  ========  ===========

The statements on the top's figures hold, as checked against the numbers.
The 8 tile instances carry no power in the top's ``instances.tsv``. Its rows
add up to 39.084 mW, which are the top's own cells and the SRAMs. The top's
``power_mw`` is that plus 120.528 mW for the tiles, or 15.07 mW for each tile
under the top's workload (11.38 mW under the tile's own). The tiles' share is
also the macro power less the SRAMs. The top's ``leakage_power_mw`` is exactly
the sum of its rows, so it holds the top's cells (0.936 mW) and the SRAMs
(1.418 mW), and none of the tiles' leakage. The leakage of the whole block is
therefore about 2.354 + 8 × 0.380 = 5.40 mW, of which the tiles hold 3.04 mW
at the tile's own workload.

Leakage by flavour and class
----------------------------

At SS the leakage lies in the tile's LVT flops and the top's SLVT buffers
(sign-off's ``instances.tsv``, cells / uW):

=====================  ================  ================  ==============  ================
dpa_tile               SLVT              LVT               RVT             All
=====================  ================  ================  ==============  ================
Flops and latches      0                 6,546 / 164.1     0               6,546 / 164.1
Clock network          0                 592 / 18.6        56 / 0.2        648 / 18.8
Buffers, inverters     846 / 95.9        624 / 3.4         8,084 / 7.5     9,554 / 106.8
Logic                  711 / 37.9        4,242 / 39.0      11,505 / 13.7   16,458 / 90.6
All but fill and tap   1,557 / 133.8     12,004 / 225.1    19,645 / 21.4   33,206 / 380.3
=====================  ================  ================  ==============  ================

=====================  ================  ================  ==============  ================
dpa_top-eco            SLVT              LVT               RVT             All
=====================  ================  ================  ==============  ================
Flops and latches      0                 7,435 / 196.7     2 / 0.0         7,437 / 196.7
Clock network          0                 981 / 31.4        0               981 / 31.4
Buffers, inverters     5,547 / 557.3     4,216 / 40.1      27,249 / 41.0   37,012 / 638.4
Logic                  686 / 53.9        476 / 4.3         9,708 / 11.6    10,870 / 69.8
All but fill and tap   6,233 / 611.3     13,108 / 272.5    36,959 / 52.6   56,300 / 936.4
=====================  ================  ================  ==============  ================

The clock network is found by walking the nets from the ports ``clk`` and
``pclk`` through every cell up to the clock pins of flops, latches, SRAMs and
tiles. It holds the tree buffers, the root buffers, the SRAM clock buffers, the
delay buffers and the clock gates. Fill and tap cells (109,261 in the tile,
821,883 in the top) leak nothing.

The flow's timer gives a lower figure for the same cells, because the session
sets no activity and so weighs every leakage state of a cell alike, where
sign-off weighs the states by its workload. The gap is largest on buffers.
Leakage grows 6.5 to 11 times from TT to SS:

==============  ==================  ========  =======  =====
Level           Class               SS, uW    TT, uW   SS/TT
==============  ==================  ========  =======  =====
dpa_tile        Flops and latches   167.7     17.4     9.6
dpa_tile        Buffers, inverters  60.0      9.2      6.5
dpa_tile        All                 327.9     38.7     8.5
dpa_top-eco     Flops and latches   193.2     20.3     9.5
dpa_top-eco     Buffers, inverters  563.6     84.5     6.7
dpa_top-eco     All                 849.0     116.3    7.3
==============  ==================  ========  =======  =====

Each step of flavour costs a factor of about 6.4 (SLVT to LVT) and 6.8 (LVT
to RVT) for every cell at SS. Some common cells, in nW, from the kit's Liberty:

=========  ======  =====  =====
Cell       SLVT    LVT    RVT
=========  ======  =====  =====
SDFHx1     80.81   12.67  1.86
BUFx2      41.04   6.45   0.94
BUFx3      61.57   9.67   1.41
INVx1      15.35   2.42   0.35
NAND2xp5   13.19   2.07   0.30
=========  ======  =====  =====

One SLVT BUFx2 leaks as much as 44 RVT ones.

Where the top's 35,000 added cells come from
--------------------------------------------

Synthesis left 21,237 cells in the ECO's top. The placed top holds 56,300. A
cell's origin is read from the stage at which its name first appears in
release 1.0's stage databases (floorplan, global placement, placement, clock,
route, eco) and from the naming of each step. Synthesis names come from the
synthesized netlist, the ECO's cells are those absent from release 1.0's final
top, and the 20,283 synthesis cells include the scan flops, which keep their
names when global placement swaps them in:

=========================================  ======  =====  =====  ======  ========
Origin                                     Cells   SLVT   LVT    RVT     SS, uW
=========================================  ======  =====  =====  ======  ========
Synthesis                                  20,283  646    8,208  11,429  259.2
``repair_design`` after global routing     15,418  1,840  651    12,927  259.6
Timing-driven buffering, global placement  10,555  2,942  2,696  4,917   306.2
Hold repair (clock, route, eco stages)     5,439   0      0      5,439   8.2
Tile pin repeaters (clock stage)           1,956   54     361    1,541   11.4
Clock tree                                 922     0      922    0       28.7
Functional ECO                             597     594    3      0       47.3
Setup repair (clock, route)                565     47     82     436     4.2
Port buffers (clock stage)                 374     37     124    213     4.4
``repair_design`` (place, clock stages)    189     73     61     55      7.1
Scan lockups                               2       0      0      2       0
=========================================  ======  =====  =====  ======  ========

The two largest steps hold three fifths of the top's standard-cell leakage.
Timing-driven global placement put in 12,312 ``rebuffer`` cells, mostly BUFx2
and BUFx3, and raised the cell area by 46%. The repair after global routing
in ``flow/common/route.tcl`` put in 18,233 buffers on 16,262 nets. Its log
counts 13,880 nets into or over the tiles and SRAMs for which the tool keeps a
slew target of about 71 ps, 2,422 long wires and 2,612 nets that met their
limits too narrowly, so 14,711 of these are ``load_slew`` buffers. These two
steps chose 4,782 of the 5,547 SLVT buffers, and the ECO 594 more. The
hold buffers are RVT BUFx2 and BUFx4, which leak 8.2 uW together.

By the net from synthesis that each buffer serves (traced back through the
other added buffers to the driver, and forward to the pins that it feeds):

================================  =====  ===========  ======  =========  =====  ======
Net                               Nets   Span, um     Repair  Placement  Hold   All
================================  =====  ===========  ======  =========  =====  ======
Between the top's own cells       7,214  17           6,562   4,013      4,978  15,578
Into or out of tiles              1,220  63           3,591   2,906      3      8,457
Into or out of SRAMs              910    53           3,894   2,241      322    6,457
From ports (not scan_en)          377    59           472     287        130    1,087
``scan_en``                       1      531          587     403        6      1,005
Other nets over 64 loads          50     79           411     489        0      901
To ports                          169    28           68      216        0      453
================================  =====  ===========  ======  =========  =====  ======

The span is the median half perimeter round the driver, the buffers and the
standard cells fed. The tile pin repeaters (1,923 on tile nets) and port
buffers are in the full table. The tile and SRAM nets, 2,130 of them, took
14,914 buffers. ``scan_en`` alone took 1,005 and ``test_mode`` 46. Hold
buffers sit almost all on short nets between the top's own flops (4,978) and
on SRAM pins (322).

The tile is much leaner. Of its 33,206 placed cells, 28,456 keep the names
of synthesis, and the
layout added 2,621 hold buffers, 1,092 ``rebuffer`` cells from global
placement (507 SLVT, 88.0 uW), 592 clock tree cells, 276 port buffers, 119
setup repair cells and 50 tie copies and buffers from ``repair_design``. Its ``scan_en`` took 351 buffers.

What the recovery stage can take
--------------------------------

Every buffer and inverter of the top off the clock network has at least
100 ps of setup slack at SS under the flow's constraints, and 5,335 of its
5,547 SLVT ones have 200 ps or more. The tile's SLVT buffers are tighter, with
482 of 846 between 100 and 200 ps and 154 under 100 ps. The swaps, in the
order to try them:

==========================================  ==============  =============
Swap                                        Saves at most   Chip-wide, uW
==========================================  ==============  =============
Top, SLVT buffers to LVT (5,547)            469.8 uW        470
Tile, SLVT buffers to LVT (846)             80.8 uW a tile  646
Top, LVT buffers to RVT (4,216)             34.2 uW         34
Tile, LVT flops to RVT (6,546)              140 uW a tile   1,120
Top, LVT flops to RVT (7,435)               168 uW          168
Tile, SLVT and LVT logic one step down      65 uW a tile    522
==========================================  ==============  =============

The buffer swaps come first, because their slack is known and large. A path
can pass many of these buffers, so each swap must still be timed as a whole.
Savings are from sign-off's leakage at SS with the kit's ratios, and each tile
figure counts 8 times. The flops have the most to give, but no flop slack was
read here, and the tile closes at 45.2 ps flat at SS, so that swap needs a
timing trial. The clock network (31.4 uW in the top, 18.8 uW a tile) should
stay LVT, because a swap moves insertion delay and skew.

Hold buffers are not worth removing for leakage. Of the top's 5,439, about
3,747 could go with 6 ps left at FF, but they leak 5.3 uW together (the
tile's 1,271 leak 1.8 uW). Repair buffers may serve no sign-off need. The
constraints set no slew limit, so the kit's 320 ps applies, while the
14,761 ``load_slew`` buffers of the top were added for the tool's tighter
target near blocks, and every timed one has over 100 ps of setup slack. Whether their nets would meet 320 ps and
the capacitance limits without them was not tried. A removal trial in a
session on a copy of the database is needed before any is taken out.

Not checked
-----------

The FF slacks come from the flow's constraints on the final SPEF at FF, not
from sign-off's modes, and hold at SS, which the flow also repairs, was not
read. The chains of hold buffers are judged one by one, ignoring the
load that a removed buffer hands back to its driver. Flop and logic slacks,
dynamic power after a swap, and the SRAMs' leakage (typical views only) were
not examined.

Generated tables
----------------

.. include:: power-1-tables.rst
