Scan shift timing between clk and pclk
======================================

Up to release 1.3 the top's constraints dropped hold between clk and pclk in
every mode, shift included, on the reason that the scan chains keep the two
domains apart. They do not: where a chain of the top holds pclk flops, it
passes from them to clk flops through a lockup latch on pclk (*ALMADA-DPA
integration notes*, section Scan). That hop is a synchronous path only when
the tester drives both clocks in phase from one shift clock, and then it
needs setup and hold. Release 1.4's constraints
(``eco/release-1.4/shift_clocks.patch``) keep the asynchronous treatment in
func and capture and time both clocks in shift as one 10 ns clock in phase.

Runs
----

``shift-1a``: the first version timed every path between the clocks in
shift. The flow's timer on release 1.4's routed top (``build/dpa_top-fix``,
one corner a session, with the tile's views and again flat) passed setup
everywhere and the hop both ways, but missed hold on functional crossings
from pclk into clk:

.. list-table::
   :header-rows: 1

   * - Paths in shift, shift-1a
     - SS
     - FF
   * - pclk to clk, setup
     - +5,111.3 ps, 0 of 1,565 failing
     - +5,066.5 ps
   * - pclk to clk, hold
     - -284.0 ps, 729 failing
     - -205.9 ps, 1,197 failing
   * - clk to pclk, setup and hold
     - +9,214.4 and +334.7 ps
     - +9,431.6 and +207.9 ps
   * - the hop, ``scan_lockup_0_0/Q`` to ``u_fill.bsc_data[34]/SI``
     - setup +5,111.3, hold +4,724.6 ps
     - setup +5,066.5, hold +4,822.3 ps

The worst was ``u_apb.access_data[27]`` into ``u_seedmem``'s write data: the
pclk tree inserts about 90 ps and the clk tree up to 491 ps at SS, so short
APB paths arrive before the late clk edge. None of these ends is used in
shift. With scan_en high, every scan flop loads its scan input and every
clock gate is open through its test enable, and the seed SRAM is on no chain.
Their ends were 1,488 data inputs of scan flops, 44 clock-gate enables and 32
SRAM write-data pins.

``shift-1b`` made the paths from pclk flops into clk false in shift. The
sign-off command's constrained check failed it in the first sign-off run of
``dpa_top-fix``::

    FAIL  constrained  25 of 26 items passed, 837 s
            fail crossings/shift: pclk to clk: no bound on the paths to u_apb.acknowledge$_DFFE_PP_/D, u_apb.pattern_armed$_DFF_P_/D and 1562 more

``shift-1c``, the release's version, keeps the crossings' bound of one period
on those paths and drops only their hold. Paths from the lockup latch, which
is level-sensitive, and every clk to pclk path keep both checks. A sign-off
run of the checks concerned on the same layout passed::

    PASS  constrained  26 of 26 items passed, 669 s
    PASS  exceptions   3 of 3 items passed, 669 s
    PASS  sdc          30 of 30 items passed, 670 s

The exception is held by ``make check-shift-exception``. It lists every end
of a path from a pclk flop into clk from the capture constraints, which time
the same paths, and fails on an end that shift uses. On release 1.4's top it
found 1,564 ends, all of the three kinds above. On a copy of the netlist in
which the buffer behind the lockup latch was fed from the latch's input, so
that a pclk flop reached a clk scan input directly, it failed::

    shift_exception: used in shift: u_apb.access_address[2]$_DFFE_PP_/QN -> u_fill.bsc_data[34]$_DFF_P_/SI
    shift_exception: FAIL, 1 ends are used in shift

Release 1.4's top has one lockup latch, on chain 32, where release 1.3's had
two, one on each of chains 32 and 33. Ordering the chains by clock leaf puts
the top's 83 pclk flops at the head of chain 32.

scan_en
-------

Every mode holds scan_en constant, so no check times its change between the
last shift edge and a capture edge. ``make check-scan-en`` frees it in the
flat block (top and eight tiles with their own netlists and parasitics) and
times it from the pin, with the constraints' driver and no input delay, to
each of its 60,326 loads: 59,819 scan-flop and 507 clock-gate test enables.
On release 1.4's layout, with the parasitics of its first sign-off run
(signoff-12-top), the last load settles 0.996 ns after the pin at SS (0.506
ns at FF), a flop of ``u_tile6``, through the port buffer, the planned middle
and leaf buffers, a tile pin buffer and six buffers in the tile. With
a tile netlist cut short the check stopped and failed.

Not run
-------

The flow's own constraints (flow mode) still treat the clocks as
asynchronous, so the layout's hold repair does not see the hop; it has
4.7 ns of hold margin. Shift was not simulated with delays.
