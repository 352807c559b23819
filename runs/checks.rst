Project checks
==============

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
     - No control output, clk register with a reset or SRAM enable is
       unknown after its domain's reset has acted; ``FOUR_STATE_ORDER``
       picks the power-up order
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
   * - ``check-floorplan``
     - The level's floorplan and placement DEFs (``LEVEL``)
     - The die, core, band, tile places and clock pin equal the frozen
       outline, pins lie on their planned edges and layers, macros face as
       planned with rows clear of their halos, and the scan chains are whole
   * - ``views``
     - Both levels' final databases and hand-off constraints
     - Each written constraint file gives the worst setup and hold of its
       source files, mode by mode and corner by corner

Results
-------

The runs used the final layouts of one build of both levels, made from a
clean checkout of commit 8dd2e7c by ``make signoff`` (``runs/signoff-5.rst``),
and for flat timing and the clock report the netlists and parasitics of its
sign-off runs. The release run repeated every check on the same build with
the same results (``runs/release-1.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Scan shift, tile
     - Final netlist
     - PASS. 4 chains of 1,637, 1,637, 1,637 and 1,635 flops hold all 6,546
       scan flops, and each output gave the pattern inverted after exactly its
       length. 56 of 56 clock gates passed all 1,797 shift edges.
   * - Scan shift, top
     - Final top with 8 copies of the tile's final netlist
     - PASS. 36 chains hold 59,800 scan flops (7,432 of the top's own, in
       four chains of 1,858 with their lockup latches). 507 of 507 clock gates
       passed all 2,018 edges.
   * - Four-state resets
     - Top RTL, seed 1
     - PASS. 6,176 clk and 1,451 pclk edges sampled with nothing unknown,
       through a reset of both domains, two of rst_n alone and two of presetn
       alone. 160 result beats and 156 APB accesses ran.
   * - SLVT share, tile
     - Final DEF
     - PASS, 4.7% of 33,206 cells
   * - SLVT share, top
     - Final DEF
     - PASS, 10.5% of 56,167 cells of its own
   * - Clock insertion and skew
     - Flat block at SS and FF
     - PASS, figures below
   * - Flat timing
     - Flat block in func, capture and shift at SS and FF
     - PASS. Setup 45.2 ps at SS (inside each tile, the same path as the
       tile's own sign-off), hold 6.4 ps at FF (a scan path in ``u_bnet``)

The block's clock figures from flat timing, in ps without derates::

    clock_report: SS  clk   block      59728 sinks  earliest  403.1  mean  445.8  latest  494.2  skew  91.0 of 100  pass
    clock_report: SS  clk   u_tile1     6546 sinks  earliest  421.6  mean  450.1  latest  473.4  skew  51.8 of 80  pass
    clock_report: SS  clk   tile pins 8, arrivals 255.5 to 262.6, spread 7.1
    clock_report: FF  clk   block      59728 sinks  earliest  241.5  mean  278.5  latest  293.2  skew  51.7 of 100  pass
    clock_report: FF  clk   u_tile5     6546 sinks  earliest  264.8  mean  281.8  latest  293.2  skew  28.4 of 80  pass
    clock_report: SS  pclk  block         85 sinks  earliest   87.5  mean   92.7  latest   94.1  skew   6.6 of 100  pass

This check takes the latest late arrival against the earliest early one over
every register of the block, whether or not a path joins them. The block's
91.0 ps at SS lies 9.0 ps under the limit.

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
   * - Floorplan, frozen outline
     - The tile's floorplan DEF with its die 0.432 um wider, and the top's
       floorplan DEF with every row two rows lower, each run with
       ``CHECK_DEF``
     - FAIL. The tile's die is 102.816 x 81.000 um against the frozen 102.384
       x 81.000 um, and the top's band runs from y 85.860 to 196.020 um
       against the frozen 86.400 to 196.560 um.
   * - Hand-off constraints
     - The tile's written ``func`` constraints at FF with the output budget of
       ``sum_data[13]`` raised from 700 to 760 ps, and the ``func`` file at SS
       with a line that sources the sign-off helper
     - FAIL. Setup is 303.9 ps from the sources and 243.9 ps from the changed
       file, and the second file still calls the helper.

The failing lines of the scan shift::

    trace: chain 3 scan_in[3] -> scan_out[3]: 629 flops, inverting, broken after 629 flops (no scan input follows net _00947_)
    trace: 1006 scan flops on no chain, for example a_block_q[1]$_DFF_P_, a_block_q[2]$_DFF_P_, ...
    scan_shift: chain 3 FAILS, the pattern never arrived (traced 629 flops, 0 wrong and 96 unknown bits)

Reset order in the four-state check
-----------------------------------

The four-state check can release the resets in two orders, which you choose
with ``FOUR_STATE_ORDER``. Both orders hold rst_n and presetn low from
power-up, then run traffic, reset each domain alone and then both.

.. list-table::
   :header-rows: 1

   * - Order
     - Target
     - Power-up
   * - ``presetn_first``
     - ``check-four-state``, run by ``make checks``
     - rst_n is released after 20 clk cycles, once presetn has reached the
       pclk logic, as release 1.0 requires
   * - ``clk_first``
     - ``check-four-state-clk-first``
     - rst_n is released after four clk cycles, before the second pclk edge.
       The run fails unless the APB request and the held access are still
       unknown then. presetn is released after five pclk cycles.

Besides the control outputs, each run now samples every clk register that has
a reset, and ``ce_in`` and ``we_in`` of the 11 SRAM macros. The registers are
listed from the RTL at every run. Yosys reads it (``read_slang``, ``proc``,
``flatten``), the reset tree is grown from rst_n through the synchronizers
and the tiles' reset registers, and a clk flop is listed when the asserted
reset fixes its next value that is free otherwise. Release 1.0 has 382 such
registers of 2,127 bits, 208 of them in the eight tiles. The run names what it
leaves out: 57,504 data bits without a reset, 24 bits loaded with the tile
number, 83 bits on pclk, the command queue memory and the SRAM contents.

The registers are read at four checkpoints, the rising clk edges 2,500 cycles
after both power-up resets are released, 1,500 cycles after the reset of rst_n
alone and of presetn alone, and 600 cycles after the last two. The SRAM
enables are sampled at every clk edge once the first reset has reached the
logic. The SRAM models start with random contents, because a register that
loads an unwritten word (``seed_high`` after a read of an unwritten seed)
would otherwise look like a missed reset.

Runs
~~~~

The patched RTL is release 1.0 with ``eco/reset_interlock.patch`` applied to a
copy of ``rtl/``. Every run used seed 1 on three cores::

    make check-four-state CHECK_CPUS=12-14 FOUR_STATE_OUT=OUT
    make check-four-state-clk-first CHECK_CPUS=12-14 FOUR_STATE_OUT=OUT
    patch -p1 -d COPY < eco/reset_interlock.patch
    make check-four-state CHECK_CPUS=12-14 FOUR_STATE_OUT=OUT \
        FOUR_STATE_REPLACE="rtl/dpa_apb.v=COPY/rtl/dpa_apb.v rtl/dpa_top.v=COPY/rtl/dpa_top.v"
    make check-four-state-clk-first CHECK_CPUS=12-14 FOUR_STATE_OUT=OUT \
        FOUR_STATE_REPLACE="rtl/dpa_apb.v=COPY/rtl/dpa_apb.v rtl/dpa_top.v=COPY/rtl/dpa_top.v"

.. list-table::
   :header-rows: 1

   * - RTL
     - Order
     - Result
   * - Release 1.0
     - ``presetn_first``
     - PASS. No register unknown at any checkpoint and the SRAM enables known
       at 6,175 edges. The traffic is that of the earlier runs (6,176 clk and
       1,451 pclk edges, 160 result beats, 156 APB accesses).
   * - Release 1.0
     - ``clk_first``
     - FAIL. 126 of 382 registers were unknown 2,500 cycles after power-up,
       and none after the next reset of rst_n. ``cmd_ready`` was unknown at
       2,510 edges, ``apb_pslverr`` at 2 and the enables of all 11 SRAMs at
       times.
   * - Patched
     - ``presetn_first``
     - PASS. 383 registers (``requests_enabled`` added), none unknown.
   * - Patched
     - ``clk_first``
     - PASS. 383 registers, none unknown, the same traffic as release 1.0 in
       the other order.

Seeds 2 and 3 gave the same four verdicts, with the same 126 registers
unknown in release 1.0's failing run. A run took 25 to 34 s, of which the
simulation took 4 to 9 s and reading the RTL for its registers most of the
rest.

The failing run on release 1.0 shows the access that nobody made. The seed
memory's enables are unknown while presetn is still low, and 38 of the 44
pattern registers in ``u_bnet`` are written with unknown data. The queue count
in ``u_seq`` (``queue_size``, ``queue_head``) and the valid bits of every
lane follow::

    four_state: rst_n released at 4416 ps, before pclk edge 2
    four_state: u_seedmem.u_macro has ce_in x and we_in x at 8820 ps
    four_state: registers 2500 cycles after power-up, 126 of 382 unknown
    four_state: registers 1500 cycles after a reset of rst_n, 0 of 382 unknown
    four_state: cmd_ready, 6168 edges sampled, 2510 unknown
    four_state: u_bnet holds 43 unknown
    four_state: u_seq holds 18 unknown
    four_state: u_tile0 holds 8 unknown
    four_state: u_seedmem.u_macro enables unknown at 1522 of 6167 edges
    four_state: FAIL, 139 outputs, registers or SRAMs unknown or never sampled

The patched RTL in the same order::

    four_state: 383 clk registers with a reset, 2128 bits, listed from the RTL
    four_state: rst_n released at 4416 ps, before pclk edge 2
    four_state: registers 2500 cycles after power-up, 0 of 383 unknown
    four_state: 4 checkpoints, 0 of 383 registers unknown at one or more
    four_state: PASS

Bad inputs
~~~~~~~~~~

The failing run on release 1.0 serves as the register check's bad input. Two
more inputs fail the parts that come before the simulation.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - ``rtl/dpa_apb.v`` cut after its 100th line, run with
       ``FOUR_STATE_REPLACE``
     - FAIL, the RTL could not be read for its registers
   * - ``rtl/dpa_apb.v`` with ``request`` given an initial value of 0, run
       in order ``clk_first``
     - FAIL, the APB request or access was known when rst_n was released

Not checked
~~~~~~~~~~~

The pclk registers are not in the list, although ``apb_pready`` and
``apb_pslverr`` are still sampled. An unknown ``ce_in`` writes nothing in the
SRAM models, so such a write shows only as an unknown enable. The text under
Caveats below predates the ``clk_first`` order, which shows that start-up
order to be a fault of release 1.0.

The bench on release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The patched bench (``eco/reset_interlock_bench.patch``) folds the power-up
cases into runs reset_clk and reset_apb. Run with release 1.0's RTL, all
runs but reset_clk pass, and reset_clk fails where ``rst_n`` is released two
and three ``pclk`` edges ahead of ``presetn``, since the clk domain carries
out the write that was in flight when both resets fell::

    [11744] ERROR pattern 3 stage 5 reads c10e56db, expected 00000000
    [12139] ERROR SEED_SELECT reads 00000023 after power-up rst_n first by 3 pclk edges, expected 00000000
    [12177] ERROR SEED_LOW reads 00000000 after power-up rst_n first by 3 pclk edges, expected b42cbeff
    [12211] ERROR SEED_HIGH reads 00000000 after power-up rst_n first by 3 pclk edges, expected aa5e1670
    BENCH FAIL: 4 errors in run reset_clk

Spacings of 0 and 1 edge pass on release 1.0, because ``rst_n`` then rises
after the third ``pclk`` edge with ``presetn`` low, which release 1.0's rule
allowed. All twelve runs pass on the patched RTL.

Checks of release 1.1's top
---------------------------

``make checks-eco`` runs the same checks on the reset interlock ECO: the scan
shift on the ECO's netlist, the SLVT share of its DEF, the four-state check
on the patched RTL in both orders, and the clock report and flat timing from
the ECO's sign-off run with the tile's. The run of ``make signoff`` from the
clean checkout of commit 7c88504 (``runs/signoff-6.rst``) gave::

    scan_shift: chain 32 passes, the pattern arrived after 1861 edges, inverted
    scan_shift dpa_top: PASS
    vt_share: PASS, SLVT is 11.1% of 56300 cells, limit 32%
    four_state: 4 checkpoints, 0 of 383 registers unknown at one or more    (presetn first)
    four_state: 4 checkpoints, 0 of 383 registers unknown at one or more    (clk_first)
    clock_report: SS  clk   block      59731 sinks  earliest  403.4  mean  446.8  latest  494.6  skew  91.2 of 100  pass
    clock_report: FF  clk   block      59731 sinks  earliest  241.6  mean  279.2  latest  294.1  skew  52.5 of 100  pass
    flat_timing: func    SS setup worst     45.2 ps  total        0.0 ps  pass
    flat_timing: func    FF hold  worst      6.3 ps  total        0.0 ps  pass
    flat_timing: PASS in func capture shift at SS FF

The bad inputs of each check above serve for the ECO's runs too, since they
run the same scripts.

Caveats
-------

In release 1.0 the check's default order releases the resets only after both
have acted. Released before presetn had reached the pclk domain, rst_n let the
unknown APB request into the command queue count in an early run, and
``cmd_ready`` stayed unknown until the next clk reset. That was first taken
for a start-up order that the system must keep. The ``clk_first`` order
shows it to be a fault of release 1.0 (DR-20), which release 1.1 removes.
