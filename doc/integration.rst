ALMADA-DPA integration notes
============================

ALMADA-DPA is a hard block, ``dpa_top``, that contains eight instances of the
hardened tile ``dpa_tile``, 11 SRAM macros, the B permutation network and the
control. It runs on one compute clock at 850 MHz and an asynchronous APB
clock, and it has one supply pair. Its outline is planned at about 409 x 258
um (*ALMADA-DPA plan*, section Sizes and margins), and the routed block will
set the final figure. The ports, registers and formats are specified in
*ALMADA-DPA interface*.

Views
-----

``make views`` will build the views below into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``dpa_top.gds``
     - Layout of the block with its tiles. The PDK has no layout for the
       three SRAM macros, so they appear as empty cells of their abstract's
       size.
   * - LEF
     - ``dpa_top.lef``
     - Abstract with the signal pins, the supply pins on M9 and obstructions
       on M1 to M9.
   * - Liberty
     - ``dpa_top_ss.lib``, ``dpa_top_ff.lib``
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner (FF).
   * - Netlist
     - ``dpa_top.v``, ``dpa_tile.v``
     - Routed netlists with the scan chains stitched.
   * - SPEF
     - ``dpa_top.spef``, ``dpa_tile.spef``
     - Extracted parasitics of the top and of one tile.
   * - SDC
     - ``dpa_top.func.sdc``, ``dpa_top.shift.sdc``, ``dpa_top.capture.sdc``
     - Constraints of the three modes.

None of these views exists yet. Synthesis, layout through routing,
extraction and the timing models are still to come, so no figure on this page
is measured. The SRAM timing models exist at the typical corner only, so the
slow and fast models will carry estimates for every path through an SRAM.

Clock
-----

Connect the core's clock root to ``clk``. The pin is on M7 on the south edge,
within the 5.4 um west margin at the southwest corner. Inside the block the
insertion delay from this pin to any register is at most 600 ps, and the skew
is at most 100 ps across the block. Balance the core's tree against the mean
insertion delay that the block's clock report will give. Until that report
exists, plan with the 600 ps limit. The design review estimated 470 to 550 ps
to the farthest tile.

``pclk`` is asynchronous to ``clk`` and needs no balancing against it. Its pin
is on the west edge with the APB ports. In scan shift both clocks run at 100
MHz.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Both are
active low and may be asserted and released without regard to their clocks,
because each passes a two-stage synchronizer inside the block. Either may be
asserted alone, for the minimum time and with the effects given in
*ALMADA-DPA interface*, section Clocks and resets. While a
domain is in reset, its ready outputs are low, so no transfer is lost at
either edge of the reset. In test mode the synchronizers are bypassed and the
tester drives the registers' resets directly from the pins.

Port timing
-----------

The port budgets are given in *ALMADA-DPA plan*, section Timing targets. For
an input, the budget is the time your logic may take from its clock edge to
the block's pin. For an output, it is the time your logic needs from the pin
to its capturing register, setup included. Both are counted from the mean
clock arrival at the registers. The block assumes that every input is driven
by a BUFx4_ASAP7_75t_L and that every output drives 5 fF. Where your driver or
load differs, use the Liberty models rather than the budgets.

Every output of the block comes from a register, through at most the reset
gating of a ready. The reverse signal of each valid/ready interface
(``fill_ready``, ``cmd_ready``, ``res_ready``) has the budget of its
interface. ``rst_n`` and ``presetn`` need no timing relation to the clocks.

.. list-table::
   :header-rows: 1

   * - Interface
     - Counterpart
     - Pins
   * - Fill
     - Shared memory
     - West edge
   * - Command
     - Core control
     - West edge
   * - APB
     - Core configuration bus, on ``pclk``
     - West edge
   * - Result
     - Vector unit
     - East edge
   * - Scan inputs, ``scan_en``, ``test_mode``
     - Tester
     - West edge
   * - Scan outputs
     - Tester
     - East edge

Scan
----

The block is fully scanned in 36 chains. Chains 4t to 4t + 3 run through tile
t, and chains 32 to 35 through the top's own logic, with ``scan_in[i]`` and
``scan_out[i]`` at the ends of chain i. Hold ``test_mode`` high in shift and
capture and low in functional operation. ``scan_en`` is high in shift and low
in capture. Shift runs at 100 MHz, and the budgets of the scan ports are
given in *ALMADA-DPA plan*, section Timing targets. Capture runs at the
functional clock rates. The chain lengths will come from scan insertion.

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are its M9
straps. The block's grid uses M8 and M9 and expects to be fed at points that
model the core's bump array, not along every strap. The positions of these
points are given in *ALMADA-DPA plan*, section Power and IR drop. Connect the
core's supply at these points, or at a denser set, with pads at least 16 um
across. If the core's bump map is sparser or its pads smaller, the block's IR
drop must be analyzed again.

The block keeps its static IR drop within 3% of the supply on each rail,
counted from the feed points. The drop in the core's grid and package above
those points is not part of that budget. The SRAM power that the analysis
assumes is an estimate.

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
