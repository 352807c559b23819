Project checks, first runs
==========================

These checks cover what the sign-off command does not: a scan shift through
every chain, a four-state simulation of the resets, the SLVT share of each
level, clock insertion and skew per tile and across the block, and flat timing
of the whole block. Each runs from its own make target and ends with a PASS or
FAIL line, and each was run once on a bad input to see it fail. Run them all
with ``make -k checks``, which goes on past a failing check.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Check
   * - ``check-scan``
     - The level's netlist at its latest layout stage (``LEVEL``)
     - Traces every chain, then shifts a pattern through all of them at once
       and compares each output with the traced length and inversion
   * - ``check-four-state``
     - The top's RTL with the SRAM models and the kit's clock gate model
     - No control output is unknown after its domain's reset has acted
   * - ``check-vt``
     - The level's DEF at its latest layout stage
     - SLVT cells are at most 32% of the standard cells
   * - ``check-clock``
     - The tile's clock tree database, or the flat block once both levels are
       signed off
     - Insertion at most 600 ps, skew at most 80 ps within a tile and 100 ps
       across the block, at SS and FF
   * - ``check-flat-timing``
     - Both levels' final netlists and parasitics from their sign-off runs
     - Setup and hold in every mode at SS and FF

Results
-------

The runs used the tile's clock tree stage (``build/dpa_tile/clock``, 33,310
instances) and the top's placement (``build/dpa_top/place``).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift, tile
     - Clock tree netlist
     - PASS. 4 chains of 1,637, 1,637, 1,637 and 1,635 flops hold all 6,546
       scan flops, and each output gave the pattern inverted after exactly its
       length. 56 of 56 clock gates passed all 1,797 shift edges.
   * - Scan shift, top
     - Placed top with 8 copies of the tile's clock tree netlist
     - PASS. 36 chains hold 59,794 scan flops (7,426 of the top's own, in
       chains of 1,857, 1,857, 1,857 and 1,855 with their lockup latches).
       507 of 507 clock gates passed all 2,017 edges, in 8 s.
   * - Four-state resets
     - Top RTL, seed 1
     - PASS. 6,176 clk and 1,451 pclk edges sampled with nothing unknown,
       through a reset of both domains, two of rst_n alone and two of presetn
       alone. 160 result beats and 156 APB accesses ran.
   * - SLVT share, tile
     - Clock tree DEF
     - PASS, 6.1% of 32,114 cells (63.2% RVT, 30.7% LVT)
   * - SLVT share, top
     - Placed DEF
     - PASS, 5.3% of 41,602 cells of its own (66.0% RVT, 28.6% LVT)
   * - Clock, tile alone
     - Clock tree database
     - PASS at SS and FF, figures below
   * - Flat timing and the block's clock report
     - Sign-off outputs of both routed levels
     - Not run, see below

The chain lengths equal those of the floorplan check's structural trace. The
tile's clock figures, with parasitics estimated from placement::

    clock_report: SS  clk   dpa_tile    6546 sinks  earliest  196.3  mean  223.9  latest  254.0  skew  57.7 of 80  pass
    clock_report: FF  clk   dpa_tile    6546 sinks  earliest  111.7  mean  132.1  latest  156.1  skew  44.4 of 80  pass

The layout flow's own report of the same database gives less skew, because
it takes each register at the midpoint of its early and late arrival and
estimates clock wires on M4 and M5. This check takes the latest late arrival
against the earliest early one, and the kit's default wire estimate, which is
the more pessimistic of the two.

.. list-table::
   :header-rows: 1

   * - Corner
     - Report
     - Insertion, mean (ps)
     - Insertion, latest (ps)
     - Skew (ps)
   * - SS
     - Layout flow
     - 218.2
     - 250.1
     - 48.1
   * - SS
     - This check
     - 223.9
     - 254.0
     - 57.7
   * - FF
     - Layout flow
     - 129.3
     - 153.2
     - 39.2
   * - FF
     - This check
     - 132.1
     - 156.1
     - 44.4

Bad inputs
----------

Each check failed on an input made to break it. The inputs lie under
``build/checks/bad`` and are made as the table shows.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Scan shift
     - The tile's netlist with the scan input of ``a_block_q[1]`` left open
       (``sed '/a_block_q\[1\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI()/'``), run
       with ``SCAN_NETLIST``
     - FAIL. The trace found chain 3 broken after 629 flops and 1,006 flops on
       no chain, and the simulation never saw the pattern at ``scan_out[3]``.
   * - Four-state resets
     - ``rtl/dpa_seq.v`` without the reset of ``queue_size``, run with
       ``FOUR_STATE_REPLACE=rtl/dpa_seq.v=build/checks/bad/dpa_seq.v``
     - FAIL. ``cmd_ready`` was unknown at 6,137 of 6,176 edges, and
       ``apb_pslverr`` at 1 of 26 completed accesses.
   * - SLVT share
     - A netlist of five cells, three of them SLVT, and a tap, run with
       ``VT_INPUT``
     - FAIL, 60.0% SLVT
   * - Clock
     - The tile's database against a tile skew limit of 40 ps
       (``TILE_SKEW_LIMIT_PS=40``)
     - FAIL at SS (57.7 ps) and FF (44.4 ps)
   * - Flat timing
     - The present build, with no routed top
     - FAIL, the six sign-off netlists and parasitics are missing

The failing lines of the scan shift::

    trace: chain 3 scan_in[3] -> scan_out[3]: 629 flops, inverting, broken after 629 flops (no scan input follows net _00947_)
    trace: 1006 scan flops on no chain, for example a_block_q[1]$_DFF_P_, a_block_q[2]$_DFF_P_, ...
    scan_shift: chain 3 FAILS, the pattern never arrived (traced 629 flops, 0 wrong and 96 unknown bits)

Not run, and caveats
--------------------

Flat timing and the block's clock report need the final netlists and
parasitics that the sign-off runs of the routed tile and top write. Neither
level is routed yet, so both fail on their missing inputs. Their loading,
linking of the eight tile copies and grouping were tried on the placed top
with empty parasitics, which says nothing about the figures.

The top's scan shift ran on its placed netlist, before its clock tree and
routing, with the tile's clock tree netlist inside. It must run again on the
routed netlists of both levels.

The tile's clock figures rest on placement estimates. They are to be read
again from the flat block, with extracted parasitics, once the top is routed.

The four-state run releases the resets only after both have acted. Released
before presetn has reached the pclk domain, rst_n let the unknown APB request
into the command queue count in an early run, and ``cmd_ready`` stayed
unknown until the next clk reset. Real silicon holds either value, so this is
a start-up order that the system must keep (both resets applied together)
rather than a fault of the reset design.
