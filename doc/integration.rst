ALMADA-DPA integration notes
============================

ALMADA-DPA is a hard block, ``dpa_top``, that contains eight instances of the
hardened tile ``dpa_tile``, 11 SRAM macros, the B permutation network and the
control. It runs on one compute clock at 850 MHz and an asynchronous APB
clock, and it has one supply pair. The ports, registers and formats are
specified in *ALMADA-DPA interface*. This guide is for the engineer who places
the block in the core. Its figures come from the build of release 1.4,
commit aacbfa0 (``runs/release-7.rst``): release 1.2's recovered tile,
and a top built as release 1.3's was, from release 1.1's function with the
fill port's A buffers closed at their last beat. A figure that names another
run comes from that run.

What changes for you in release 1.4 is the top's implementation (netlist,
GDS, SPEF files, Liberty views and database, with 29,909 standard cells
placed and routed anew) and three rules. A beat of an A buffer's next content
may now follow its last beat on the fill port without a gap (*ALMADA-DPA
interface*, section Buffer full flags). In scan shift, drive ``clk`` and
``pclk`` in phase from one shift clock, and give ``scan_en`` its settling
time (section Scan). The drop is now given for the worst offset of the
core's bump grids (section Power). The outline, the pins, the LEF abstract,
the tiles' and SRAMs' places, the power grid, the port budgets and the
functional and capture constraints are release 1.3's, and the tile's files
are release 1.2's. The top's scan chains have the same ports, with new
members and order.

Release 1.3 placed and routed release 1.1's function anew on the same
floorplan, with 29,918 standard cells where release 1.2 had 56,300.
Release 1.2 changed only the threshold flavour of cells of release 1.1's
layouts, so its GDS, Liberty views and netlists differed from release 1.1's
and its outline, pins, wires, parasitics, constraints and function did not.

Hand-off set
------------

``make views`` builds the set into ``build/handoff/``, one folder a level, and
writes ``build/handoff/manifest.txt`` with the checksum of every file. The
tile's files are needed only to time the block flat or to look inside a tile.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dpa_top/dpa_top.v``, ``dpa_tile/dpa_tile.v``
     - Routed netlists with the scan chains stitched. The top instantiates
       ``dpa_tile`` eight times and the SRAM macros by their kit names.
   * - ``dpa_top/dpa_top.odb``, ``dpa_tile/dpa_tile.odb``
     - Final layout databases (OpenROAD format), filled and routed.
   * - ``dpa_top/dpa_top.gds``, ``dpa_tile/dpa_tile.gds``
     - Layouts, the top with its tiles merged. The PDK has no layout for the
       three SRAM macros, so they appear as empty cells of their abstract's
       size.
   * - ``dpa_top/dpa_top.lef``, ``dpa_tile/dpa_tile.lef``
     - Abstracts with the signal pins, the supply pins and the obstructions.
   * - ``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models at the slow (SS, 0.63 V, 100 C), typical and fast
       corners, written from the extracted layout without a driving cell on
       the inputs.
   * - ``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics at each corner. The tile's file serves every one
       of the eight copies, by instance path.
   * - ``LEVEL/LEVEL.MODE.CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``capture``) at each
       corner, which the timer reads with nothing else.
   * - ``dpa_top/dpa_top.clock.rpt``
     - Clock insertion delay and skew per tile and across the block, at SS and
       FF.

The constraint sources in ``constraints/`` count every port budget from the
mean clock arrival at the registers, which a helper of the sign-off
installation finds from the layout. The hand-off files were written by the
timer after it read the sources on the final database of the corner, so they
name the register clock pin nearest that mean as ``-reference_pin``. The
reference pin differs from corner to corner, so there is one file a corner.
``make views`` times every file against its sources on the final database
and passes only when worst setup and hold agree to 0.1 ps
(``build/handoff/compare_sdc.txt``).

Outline and pins
----------------

The outline is fixed (*ALMADA-DPA plan*, section Sizes and margins). The die
is 453.168 x 282.96 um, 1.60:1, with its origin at the lower left corner. The
tiles stand in two rows of four, 102.384 x 81.0 um each, with 10.8 um
channels between them and margins of 5.616 um west and east and 5.4 um south
and north. The band between the rows runs from y = 86.40 to 196.56 um and
holds every pin except the clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span in y (um)
   * - ``clk``
     - South, at x = 1.04 um
     - M7
     -
   * - ``fill_valid``, ``fill_addr``, ``fill_data``, ``fill_ready``
     - West
     - M4
     - 142.7 to 194.0
   * - ``rst_n``
     - West
     - M4
     - 161.9
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - West
     - M4
     - 89.3 to 103.8
   * - ``pclk``, ``presetn``, ``apb_*``
     - West
     - M4
     - 92.1 to 104.3
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - West
     - M4
     - 87.4 to 195.5
   * - ``res_valid``, ``res_data``, ``res_ready``
     - East
     - M4
     - 112.0 to 142.5
   * - ``scan_out``
     - East
     - M4
     - 87.4 to 195.5

The pin placer set the order within each group to shorten the wires inside
the block, so bits do not follow their index. Take each pin's place from the
LEF. Signals inside the block route on M1 to M7, and M8 and M9 carry the
supply grid. The LEF obstructs every metal layer over the whole die, so the
core's routing does not cross the block.

Clock
-----

Connect the core's clock root to ``clk``. The block's tree starts at that pin
and balances the top's own registers against the mean latency of the tile
registers. The clock report of the hand-off set gives these figures in ps,
from flat timing of both levels' netlists and parasitics, without derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Registers
     - Earliest
     - Mean
     - Latest
     - Skew (limit)
   * - SS
     - Whole block
     - 59,747
     - 415.1
     - 447.0
     - 500.4
     - 85.3 (100)
   * - SS
     - Worst tile, ``u_tile3``
     - 6,546
     - 415.1
     - 444.3
     - 467.7
     - 52.7 (80)
   * - FF
     - Whole block
     - 59,747
     - 251.4
     - 277.0
     - 299.5
     - 48.0 (100)
   * - FF
     - Worst tile, ``u_tile3``
     - 6,546
     - 261.8
     - 279.2
     - 290.6
     - 28.7 (80)

Balance the core's tree against the block's mean insertion delay, 447 ps at
SS and 277 ps at FF (439 and 273 ps in release 1.3). The port budgets count
from that mean, so a core register that is clocked at the mean sees exactly
the budgets of the next section. The worst register of the block is 500 ps
from the pin at SS, within the limit of 600 ps.

The hand-off report is computed from the hand-off parasitics. The sign-off
run extracts the layout on its own, and the project's check of the block's
clock on those parasitics gives 79.4 ps at SS (``runs/release-7.rst``).

``pclk`` is asynchronous to ``clk`` in functional operation and capture,
and needs no balancing against it. Its 84 registers see 88 to 98 ps of
insertion at SS. In scan shift drive both clocks in phase from one 100 MHz
shift clock (section Scan).

Port timing
-----------

The port budgets are given in *ALMADA-DPA plan*, section Timing targets. For
an input, the budget is the time your logic may take from its clock edge to
the block's pin. For an output, it is the time your logic needs from the pin
to its capturing register, setup included. Both count from the mean clock
arrival at the block's registers. The block assumes that every input is
driven by a BUFx4_ASAP7_75t_L and that every output drives 5 fF. Where your
driver or load differs, time the block with its Liberty model rather than
with the budgets.

Every output of the block comes from a register, through at most the reset
gating of a ready. The reverse signal of each valid/ready interface
(``fill_ready``, ``cmd_ready``, ``res_ready``) has the budget of its
interface.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low. Each passes a two-stage synchronizer inside the block, so it may
be asserted and released without regard to its clock, but its clock must
run while it is low. At power-up, assert both resets together and hold each
low for at least four cycles of its own clock, with ``presetn`` low at least
two ``clk`` cycles before ``rst_n`` is released. The two may then be released
in either order and at any spacing, for example by a reset controller that
releases each domain on its own clock.
The clk domain waits for ``presetn`` to be released before it carries out an
APB access, so no access made before the pclk domain's reset is carried out.
Release 1.0 required ``rst_n`` to be released no earlier than three ``pclk``
edges after ``presetn`` went low, and release 1.1 removes that rule.

After power-up either reset may be asserted alone at any time. A reset of
the clk domain alone empties the command queue, abandons the running pass and
loses the results not yet sent, clears the four buffers' full flags and the
routing patterns, and keeps the seed counters. An APB access that waits on the
clk domain is carried out after the reset. A reset of the pclk domain alone
holds ``apb_pready`` low, and an access already passed to the clk domain is
carried out completely or not at all, while passes, fills and results go on.
While a domain is in reset its ready outputs are low, so no transfer is lost
at either edge of the reset. *ALMADA-DPA interface*, section Clocks and
resets, gives the details.

Scan
----

The block is fully scanned in 36 chains with ``scan_in[i]`` and
``scan_out[i]`` at the ends of chain i. Hold ``test_mode`` high in shift and
capture and low in functional operation. ``scan_en`` is high in shift and low
in capture. In test mode the reset synchronizers are bypassed and the clock
gates open under ``scan_en``. Shift runs at 100 MHz, with ``clk`` and
``pclk`` driven in phase from one shift clock, and capture at the functional
clock rates.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Flops per chain
     - Lockup latches
   * - 4t to 4t + 3, for tile t = 0 to 7
     - ``u_tile``\ t
     - 1,637, 1,637, 1,637 and 1,635
     - none, since each tile chain is on ``clk`` alone
   * - 32
     - The top's own logic, starting with its 83 ``pclk`` flops
     - 1,863
     - one (DLLx1_ASAP7_75t_R, ``scan_lockup_0_0``), where the chain
       passes from ``pclk`` to ``clk`` flops
   * - 33, 34 and 35
     - The top's own logic
     - 1,863, 1,863 and 1,862
     - none

The chains hold 59,819 scan flops. The kit's scan flop has only an inverted
output, so a pattern arrives at ``scan_out`` after exactly the chain's length
in shift cycles, inverted where the chain holds an odd number of flops. The
project's scan check shifts every chain of the routed block
(``runs/checks.rst``).

Release 1.1 put its three new flops (the ``presetn`` synchronizer and
``requests_enabled``) on chain 32, after the request synchronizer. Release
1.3 stitches the top's four chains anew on its own placement, in equal shares
west to east, and orders each chain by the clock leaf that its flops hang on
once the tree is built, which keeps most shift paths on one leaf. Release 1.4
does the same on its own layout, which puts every ``pclk`` flop at the head
of chain 32, so only that chain has a lockup latch (release 1.3 had one on
each of chains 32 and 33). Members and order of chains 32 to 35 differ from
release to release; take them from the netlist. The tile chains are
unchanged.

Because ``clk`` and ``pclk`` shift in phase, the hop from the lockup latch to
the first ``clk`` flop of chain 32 is timed in shift for setup and hold, with
several ns to spare. ``scan_en`` is held constant in every timing mode, so no
check times its change. From the pin it reaches its last load, a scan flop
of ``u_tile6``, 0.996 ns later at SS and 0.506 ns later at FF, with the
constraints' input driver and no input delay (``make check-scan-en``, flat,
on the sign-off parasitics). After the last shift edge, give ``scan_en`` at
least that settling time, plus the flop's setup time, before the capture
edge at the ``clk`` pin, and the same before the first shift edge after
capture.

Power
-----

The block has one supply pair, VDD and VSS. At SS with the testbench's
workload the block draws 150.14 mW, the eight tiles included (152.39 mW in
release 1.2, 159.6 mW in release 1.1). Its leakage at SS is 2.59 mW (2.69 mW
in release 1.2, 5.40 mW in release 1.1): 0.134 mW in each tile, 0.103 mW in
the top's own cells and 1.418 mW in the SRAMs, whose figure is the kit
views'. Leakage at the typical corner is
several times lower (``runs/power-1.rst``).

The LEF's supply pins are the grid's M9 straps, 1.9 um wide and 6 um apart
for each rail, which run the die's full height: 75 for VDD and 76 for VSS. The pins also list the M8
straps and pieces of the M1 and M2 rails, which need no connection from the
core.

The block's grid is fed at points that model the core's bump array: a 60 um
grid for each rail and a round pad 16 um across at each bump that feeds every
M9 strap of its net beneath it (*ALMADA-DPA plan*, section Power and IR
drop). Each rail's grid was analysed at offsets 12 um apart over one 60 um
cell and 3 um apart near its worst, without bumps whose centre is off the
die; offsets between those points were not analysed. Connect the core's supply with bumps at least this dense and
pads at least 16 um across. At the worst offset of each rail, with VDD bumps
at (57, 21) um from the block's origin and VSS bumps at (54, 21) um, each
grid going on every 60 um, the block's static drop is 1.76% on VDD and 1.75% on VSS of its own 2% share, counted
from those pads (run signoff-13-top, ``runs/ir-1.rst``), and a tile's own
drop of 0.17% comes on top. If the
core's bump map is sparser or its pads smaller, the block's drop must be
analyzed again. The drop in the core's grid and package above the pads is
not part of the block's budget.

What the figures rest on
------------------------

* The ASAP7 SRAM macros have timing views at the typical corner only. Every
  corner reads the typical view with a 10% derate each way, so every timing
  figure of an SRAM path is an estimate.
* The SRAM power is the plan's estimate (3.0, 2.0 and 1.5 mW for the three
  macro types), so the block's power and the drop at the SRAMs are estimates.
* The DRC deck of sign-off checks a random draw of windows: 267 of the top's
  1,334 and 36 of the tile's 99 in each run. The windows that no draw took
  were not checked.
* The IR figures hold for the bump and pad model above.
* No crosstalk delay or noise analysis was run, and the top is routed with
  the router's crosstalk repair off.
* The leakage recovery keeps 30 ps of setup at SS at each level and in flat
  timing through guard bands of 35 to 58 ps in the flow's timer, derived from
  release 1.1's sign-off runs (*ALMADA-DPA plan*, section Leakage recovery)
  and used unchanged on release 1.4's top. Sign-off reads 42.1 ps in the tile
  and 52.4 ps in the top, and the project's flat check 41.0 ps
  (``runs/release-7.rst``, ``runs/signoff.csv``).
* The SRAMs have no layout in the kit, so the GDS holds empty cells for them
  and no rule was checked inside them.

Traffic for full throughput
---------------------------

The block reaches 256 FP8 or 64 BF16 MACs per cycle only when the command and
fill traffic meet the conditions in *ALMADA-DPA plan*, section Throughput.
In practice the system must do the following:

* Keep at least one command waiting in the queue of four.
* Alternate the A buffers from pass to pass and release each one in the
  command of the pass that reads it. Send the beats of an A buffer's next
  content without gaps from its release on, and its two scale beats among
  its data beats.
* Use each B buffer for at least three FP8 passes, or two BF16 passes, and
  fill the other B buffer meanwhile.
* Never put a beat for a full buffer at the head of the port while other
  beats are due, because every later beat waits behind it. This matters most
  for B beats sent before their buffer's release, which comes 12 cycles after
  its last read.
* Take the results of every pass before the next pass reaches its last
  rotation.

The fill port then has little slack, so the fill engine must be able to
offer a beat in almost every cycle. A steady FP8 sequence of commands looks
like this:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``a_buf``
     - ``b_buf``
     - ``a_release``
     - ``b_release``
     - Written during the pass
   * - 1
     - 0
     - 0
     - 1
     - 0
     - A1, B1
   * - 2
     - 1
     - 0
     - 1
     - 0
     - A0, B1
   * - 3
     - 0
     - 0
     - 1
     - 1
     - A1, B1
   * - 4
     - 1
     - 1
     - 1
     - 0
     - A0, B0

A0 and B0 must be full before the first pass. After that the pattern repeats
with the B buffers exchanged every three passes.
