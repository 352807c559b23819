Where the top's added cells came from, and the top built again
===============================================================

Release 1.2's top holds 56,300 placed cells for the 21,237 of its synthesized
netlist, and 7,248 um2 of cell area against 3,684 um2 at the first synthesis
(synth-1-top). ``runs/power-1.rst`` traced the added cells to four steps of
the layout. This record reads why each step added them, on the logs and
databases of release 1.0 to 1.2 and on trial builds, and gives the fix that
each finding supports. Release 1.3's top (``dpa_top-area``, ``make
area-views``) is built with those fixes; ``runs/release-6.rst`` signs it off.

What was run
------------

* The logs of release 1.0's top in the release-5 build (a clean build of
  commit 68e1831): its global placement, placement and routing stages. The
  router's own messages that this record reads are quoted in
  ``tools/logs/area-1.txt``.
* ``scripts/area/load_slew_trial.tcl`` on release 1.2's routed top
  (``build/dpa_top-rec/final``), run area-record-1 (``make area-record``): it
  takes the ``load_slew`` buffers off 30 sample nets, six of each kind, and
  times them before and after with the same wire estimate.
* Eight trial builds of the top from the floorplan to the final database
  (runs area-trial-1 to area-trial-8, ``make area-trials``), each on four
  threads, on release 1.1's synthesized netlist and constraints, release 1.1's
  pins and release 1.2's recovered tile, with the settings files of
  ``scripts/area/trials`` and the router's settings of ``tools/hooks``.
  Trials that save their built tree are read by
  ``scripts/area/hold_paths.tcl`` before hold repair.
* The build of release 1.3's top (run area-build-1, ``make area-views`` in
  the record's build folder), whose cells by origin are in the last table.

The generated tables are at the end: ``runs/area-1-trials.rst`` from
``scripts/area/trials_table.py`` and ``runs/area-1-origins.rst`` from
``scripts/area/cell_origins.py``, both written by ``make area-record``.

1. The slew target of about 71 ps on tile and SRAM nets
--------------------------------------------------------

Release 1.0's repair after global routing inserted 18,233 buffers on 16,262
nets. The router's log gives three reasons: 13,880 nets into or over the
hardened blocks whose edges it sharpens, 2,422 long wires and 2,612 nets that
met their limits too narrowly for what routing may add. Its warnings name the
target for the first group, 71.263 ps, "among hardened blocks, switching
neighbours" (``tools/logs/area-1.txt``). 14,711 of the buffers carry the
``load_slew`` name.

Where the target comes from:

* Not from the views. The tile's Liberty views give its inputs a
  max_transition of about 319.9 ps, the SRAMs' views a default of 227 ps and
  the cells 320 ps. No view holds a 71 ps limit.
* Not from the constraints or the flow's settings. The top's constraints set
  no max_transition, and the flow calls the repair with no margin of slew or
  capacitance.
* It is the router's own cure for nets that neighbours may throw by
  crosstalk, which it applies by default to wires among hardened blocks. The
  router's help on its sign-off parts names these cures; the hook of release
  1.3 (``tools/hooks/dpa_top-area.tcl``) turns them off.

Sign-off does not ask for it. Its electrical check holds each net to
Liberty's and the SDC's limits of slew, capacitance and fanout, and its timing
has no crosstalk term (the sign-off command's help on timing lists what it
checks).

What the nets need without these buffers, on release 1.2's routed top (run
area-record-1; slews are the worst at the tree's end pins, slacks the worst
over SS and FF there; the tile's pins allow 319.9 ps and the SRAMs' 227 ps):

==========================  =====  ==========  ==================  ===================  ==================
Kind of net (6 nets each)   Taken  Slew, ps    Setup, ps           Hold, ps             Over a limit after
==========================  =====  ==========  ==================  ===================  ==================
fill, into SRAM data, addr  42     38-63 to    201-382 to          32-59 to 42-53       none
                                   85-166      226-436
A broadcast, tile a_data    65     40-52 to    215-299 to          81-107 to 83-125     2 nets, 605 and
                                   44-616      248-349                                  616 ps at tile 7
B from the network, b_data  11     14-15 to    346-547 to          135-217 to 120-205   none
                                   16-17       374-583
results, tile sum_data      31     38-60 to    99-338 to           289-358 to 292-375   none
                                   56-114      191-355
control, tile ctl\_ pins    57     40-58 to    132-294 to          48-103 to 70-162     1 net, 975 ps and
                                   40-975      -140 to 305                              -139.5 ps setup
==========================  =====  ==========  ==================  ===================  ==================

Of 30 trees, 27 meet every limit without their ``load_slew`` buffers, with as
much setup slack as before or more and hold within a few ps. Three long nets,
two A broadcasts and one control net that span the band to the far tiles, lose
their only repeaters and break the slew limit; over the whole top the removal
leaves 30 slew and 1 capacitance violations, all on those three trees. So the
sharpened target buffered nets that need nothing, and the long nets among them
need repeaters for the 320 ps limit, which the repair gives when it aims at
that limit alone.

Fix: turn the cures off in every stage of the top (the hook), so that the
repairs aim at the pins' own limits. Trial 2 against trial 1 shows it.

2. Timing-driven global placement
---------------------------------

The timing-driven passes of release 1.0's global placement added 936.8 um2,
45.8% of the cell area, while their timing read a worst slack of +144 ps
(``tools/logs/area-1.txt``). The router states that the area went into buffers
and sizes for the clock and for the limits of slew, load and fanout: the
passes run the electrical repair on estimated, unrouted wires, with the same
sharpened target on the nets among the blocks and margins for the wires to
come. Their net weights follow slack, and with every path over 100 ps there
was no timing reason to buffer. The cells stay in the netlist: every buffer of
the top ended with at least 100 ps of setup slack at SS (``runs/power-1.rst``).

The tile and SRAM nets need only their limits met on the placed wires, which
the repair after placement does (and the setup repair behind the tree, where a
placed path is late). With the cures off, the passes still added 19.5% of cell
area (trial 2, 22.6% in the first pass). With the netlist kept through them
(trial 3), the repair after placement and the setup repair behind the tree
buffered what the placed top needed instead: 1,590 cells and 60 um2 fewer in
all than trial 2, with the flow's setup at +158.0 ps at SS.

Fix: keep the netlist through the timing-driven passes
(``-keep_resize_below_overflow 0`` of global placement, in
``flow/dpa_top-area/settings.tcl``).

3. The trees of scan_en and test_mode
-------------------------------------

Sign-off holds scan_en low in func and capture and high in shift, and
test_mode high in shift and capture and low in func, by case analysis in each
mode's constraints. No path from either is timed in any mode, so neither tree
has a settling time to meet before a capture edge: the constraints do not time
one. What the trees must meet is Liberty's slew (320 ps at the flops and gates,
319.9 ps at the tiles), capacitance and fanout. The flow's own constraints
leave both free, so that shift paths get hold repair, and so time scan_en as
an input 250 ps into the 1,176 ps clock. In release 1.1 scan_en took 1,005
buffers (587 from the repair after routing, 403 from timing-driven placement)
for its 7,502 loads: 7,435 scan flops, 59 clock gates and 8 tiles. With the
cures and the placement's buffering gone (trial 3), the repair after placement
strung it as a chain of small RVT buffers seven deep (993 ps to the last scan
enable at 993.1 ps at SS on placement estimates), and the setup repair behind
the tree rebuilt that chain with inverters and larger buffers, 380 cells in
all.

Plan (``flow/dpa_top-area/port_tree.tcl``): split the loads in halves across
the longer side of their box to groups of at most 64, about 65 fF of pins and
the group's wire, each driven by a BUFx12f at its centre, 128 in all; group
the leaves the same way under 8 BUFx16f, which the port's buffer drives. All
are RVT, since no mode times the net. The repair after placement then only
mends what breaks a limit: in trial 4 the last scan enable is reached at
943.1 ps at SS on placement estimates, and the repairs resized some of the
136 planned buffers (most leaves to BUFx12 at the end) and added 53 cells to
their nets, 189 cells in the build's tree against 380 in trial 3 and 1,005 in
release 1.1.

test_mode reaches 12 pins: the 8 tiles', two NOR2 and two AO21 gates of the
reset bypass. With the cures off the repairs gave it 13 buffers and inverters
in trial 2 and 11 in the build, for the wire to the far tiles, against 46 in
release 1.1; it is left to the repair.

4. Hold buffers between the top's own flops
-------------------------------------------

Release 1.1's hold repair added 5,439 cells, 4,978 of them on short nets
between the top's own flops (``runs/power-1.rst``). ``hold_paths.tcl`` on
trial 4's tree, before hold repair, at FF with the flow's 6 ps margin, finds
most of the misses on scan shift paths: 1,164 paths from one flop's QN to the next
one's SI under the margin, with a median skew of 25.8 ps (capture later than
launch) and 900 of them with 20 ps or more. The others are 432 paths from
input ports, which the port budgets time from the clocks' mean arrival, 48
into the SRAMs and 2 between other registers (the hold tables at the end).
In trial 2's tree the worst hop ran from ``u_bnet.b_data[219]`` behind the
clock gate ``u_bnet.u_gate5``, reached at 244 ps at FF, to
``u_bnet.b_valid[7]`` on a free branch reached at 326 ps: from a gated branch
to a late free one, -38.6 ps.

The chains were stitched by place after the first global placement, before
the tree existed, so neighbouring flops in a chain hang on different leaves
and often on different gates: 4,530 of the chains' 7,435 hops changed clock
net. The register tree of clk itself has 57.4 ps of skew at SS by the
router's count (trial 4), within its default budget of a tenth of the period.
Bounded to 20 ps (trial 7) it came to 48.0 ps but reached the registers 48 to
58 ps later (424 to 472 ps against
366 to 424 ps at SS, ``tools/logs/area-1.txt``), which the tiles' branch then
has to match; that trial ended with 5,595 hold buffers and 98.5 ps of setup.
Spending no skew on data paths (trial 8) built the same tree as trial 4, and
the same layout. Neither removes the skew between gated and free branches
that the hops cross.

Fix (``flow/dpa_top-area/scan_reorder.tcl``): once the tree stands, keep each
chain segment's first and last flop and group its inner flops by the net that
clocks them, in the order in which the stitched chain first reached each
group, so that a hop changes clock net only where a group ends. Ports, lockup
latches, chain lengths and members stay. Hops that change clock net fell from
4,530 to 861, the shift paths under the hold margin from 1,164 to 149, and
the hold buffers from 4,530 (trial 4) to 1,724 (trial 5); 197 buffers that
had served only scan inputs were left idle and removed. The flow's hold
margin stays 6 ps.

Trial 6 also stopped the hold repair from padding ends that already meet its
margin: 911 hold buffers fewer (813), but the routed top read -1.3 ps of hold
at FF, the routed repair took it to +6.1 ps, against +9.1 ps with the padding,
and sign-off reads the top's hold a few ps off the flow's (release 1.2's flat
hold was +6.5 ps). The padding is kept, and the 919 cells with it.

Release 1.1's settings on the new inputs
----------------------------------------

Trial 1 runs the top's flow as release 1.0 ran it, on release 1.1's netlist
and release 1.2's tile. It held 39,710 cells after the clock stage already,
and stopped at global routing after the repair, with one gcell edge over
capacity. Trials 2 to 5 add the fixes above one at a time.

How the trials were read
------------------------

A whole trial took about eight minutes on four threads, so each ran to its
final database; each was read at placement and at global routing first, from
its stage DEF and the route stage's log (setup at SS and hold at FF on the
global routes, before the repair there; the routed figures are in the
generated table):

=====  ================  ========================  =====================  ===================
Trial  Cells at place    Global routing            Setup SS, ps (global)  Hold FF, ps (global)
=====  ================  ========================  =====================  ===================
1      34,394            1 gcell edge over, after  -42.8                  -8.0
                         its repair
2      27,624            no overflow               -47.5                  -12.6
3      24,335            no overflow               +50.7                  -8.5
4      24,233            no overflow               +31.9                  -13.9
5      24,233            no overflow               +0.5                   -6.0
6      24,233            no overflow               +3.2                   -17.0
7      24,233            no overflow               -57.9                  -17.1
8      24,233            no overflow               +31.9                  -13.9
=====  ================  ========================  =====================  ===================

Trials 4 to 8 share their placement, since they differ from the clock stage
on. The repair on the global routes closed the misses that they show, and
every trial but the first ended with no overflow and no router violation.

Release 1.3's top
-----------------

The build (area-build-1) takes all four fixes, each a setting of its stage:
the hook for every stage, the kept netlist for global placement, the planned
tree for placement and the chain order for the clock stage. The floorplan is
release 1.1's: die, rows, pins (copied from its DEF), tiles, SRAMs and the
power grid are equal to release 1.1's, which ``scripts/area/same_floorplan.py``
checks on every build (it failed on a copy with one tile moved by 0.43 um).
Without the passes' buffers the placement reads -256.1 ps of setup on
estimated wires with ideal clocks, on the output res_valid (release 1.0's
placement, with them, read none); the setup repair behind the tree closed it
to +113.6 ps at SS. Global routing ended without overflow. The layout picture
(``runs/release-6-top.png``) shows the band filled as before, with the
network's fence at the centre and the SRAM columns on either side.

Before the leakage recovery the routed top holds 29,918 placed cells and
5,058.3 um2 of cell area, with the flow's setup at +158.3 ps at SS and hold at
+9.1 ps at FF; its wires are 716.1 mm long (802.5 mm in release 1.0). The
recovery then swapped 10,068 cells to higher threshold flavours in four
rounds of flat timing, as release 1.2's did, and changed no place or wire.

Not run or not done
-------------------

* The load_slew trial estimates every wire from placement before and after the
  removal, so its slews and slacks are relative, not sign-off's; no routed
  removal was tried.
* The trials ran on four threads and the build on eight; trial 5 and the
  build have the same settings, and their figures are compared in the table,
  not assumed equal.
* The tile pin repeaters, which the tile's constraints assume at its pins,
  were left to the repair as in release 1.1: 695 of the 2,192 remain in
  release 1.3's top (1,956 in release 1.1). Flat timing of the block, with the
  tile's own netlist, is the check on what the tiles see.
* No planned tree was tried for test_mode, and no other chain order than the
  one above.

Generated tables
----------------

.. include:: area-1-trials.rst

.. include:: area-1-origins.rst
