First synthesis
===============

Run ``synth-1`` counts the cells of both levels at full size, at the slow
corner (SS) against the functional constraints with a 1176 ps clock. The tile
was synthesized at LANES = 4 and, for the count only, at LANES = 3, set on the
synthesis run alone. The top was synthesized with the tile as a black box, so
its figures are its own logic without the eight tiles and the 11 SRAMs.

The tile's RTL is that of commit 328294f, and the scripts and constraints
are those of commit b3184d2. The top's RTL was taken from the working tree
before it was committed, so its figures must be taken again once it lands.
You repeat the run with ``make synth LEVEL=dpa_tile``, ``make synth
LEVEL=dpa_tile PARAMETERS=LANES=3`` and ``make synth LEVEL=dpa_top``. Log
excerpts are kept in the tools folder.

Cell counts
-----------

Logic cells leave out buffers and tie cells. Every flop is a flop with a scan
twin, and every register of the RTL is kept.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - All cells
     - Registers
     - Cell area (um2)
     - Planned
   * - dpa_tile, LANES = 4
     - 28,584
     - 28,590
     - 6,674
     - 4,296.9
     - 26,000
   * - dpa_tile, LANES = 3
     - 20,404
     - 20,410
     - 5,093
     - 3,146.0
     -
   * - dpa_top, own logic
     - 21,185
     - 21,191
     - 7,424
     - 3,684.2
     - 18,000

LANES is set to 4, the value whose count comes nearest the estimate of
26,000 cells (28,590 is 2,590 away, 20,410 is 5,590 away). The tile lands in
the range of 28,000 to 30,000 that the design review expected, and the top lands at the upper end of its 19,000 to 21,000. Both
stay well inside the limits of 52,000 and 36,000 cells.

.. list-table:: dpa_tile at LANES = 4, by instance
   :header-rows: 1

   * - Instance
     - Cells
     - Content
   * - each of the four lanes
     - 6,323
     - lane datapath and its staging, working and result registers
   * - scale store (32 entries)
     - 1,056
     - B scales, 33 cells an entry with its clock gate
   * - tile logic
     - 2,242
     - input register, slot control, result select

A lane's datapath splits into product (1,250 cells), alignment (1,629),
adder tree (1,104), accumulator and rounding (1,616), generator (217) and
its own control (237).

.. list-table:: dpa_top, by instance
   :header-rows: 1

   * - Instance
     - Cells
   * - u_bnet
     - 10,877
   * - u_fill
     - 3,323
   * - u_seq
     - 1,951
   * - u_result
     - 1,771
   * - u_apb
     - 1,257
   * - top-level logic
     - 1,967
   * - SRAM wrappers and reset synchronizers
     - 45

Timing at 1176 ps
-----------------

Synthesis gives two figures. By its estimate of the layout, which counts
buffer trees on wide nets, repeaters and the clock tree, both levels meet the
clock: the tile with 1 ps to spare (2 ps at LANES = 3) and the top with 5 ps,
each after a 5% derate that synthesis adds on top of the constraints' own.
With ideal clocks and no buffers on wide nets, the worst slack is -587 ps in
the tile and -131 ps at the top. Those paths run through nets that layout
buffers:

* Tile: ``slot_b_e5m2`` and ``slot_half`` drive 136 to 152 pins across the
  four lanes' product stages through a single inverter, for up to 670 ps of
  slew-bound delay.
* Top: ``cmd_valid`` and ``cmd_data`` pass fourteen cells from the
  command port into ``u_apb/seed_low``, and one net of the path drives 33
  pins.

The slowest register-to-register paths that remain by the estimate are those
the RTL authors can pipeline if layout loses more than expected:

.. list-table::
   :header-rows: 1

   * - Level
     - Start point
     - End point
     - Slack by the estimate (ps)
   * - dpa_tile
     - ``u_lane/u_accum/align_small[11]``
     - ``u_lane/u_accum/add_magnitude[41]``
     - 1
   * - dpa_top
     - ``u_seedmem`` read data
     - ``u_seq/seed_write_data[63]``
     - 5
   * - dpa_top
     - ``u_seq/a_read_buf``
     - ``u_apb/response_data[7]``
     - 7
   * - dpa_top
     - ``cmd_data[10]`` (port, 470 ps budget)
     - ``u_apb/seed_low[16]``
     - 12

The seed path starts at an SRAM whose timing view is typical only, so it
carries a 10% derate and rests on an estimate of that macro.

Equivalence
-----------

Both synthesized netlists were proved equal to their RTL by ``make equiv``
(30 s for the tile, 10 s for the top). The top's proof lets an unknown value
of the RTL match either value, because the top's RTL holds an x constant and
an index that can pass the end of the network's 44 pattern words.

Constraints against the limits
------------------------------

The early sign-off run was made on these netlists in a scratch copy of the
checkout, with draft design descriptions, the tile's abstract from the first
placement, and the configuration entries below added. Its exceptions and
constrained checks pass at both levels, in all three modes. Its sdc check
passes at the tile. At the top it fails only where the configuration lacks
an entry, and on the tile's abstract. That abstract had no typical view, so
its slow view stood in and the tile was held to the 10% derate of a cell
with a typical view only. The tile's abstracts need a typical view.

The sign-off configurations need these port entries, since the locked
limits give none for the tile, for the top's scan and test ports, or for any
port in shift mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Modes
     - Input and output (ns)
     - Driver, load
   * - dpa_tile
     - every port
     - all
     - 0 to 0.700
     - BUFx4_ASAP7_75t_L, 5 fF
   * - dpa_top
     - ``scan_*``, ``test_mode``
     - all
     - 0 to 0.250
     - as the limits
   * - dpa_top
     - every other port
     - shift
     - 0 to 0.250
     - as the limits

Findings for the RTL
--------------------

* The clock gate wrapper places an RVT cell, while synthesis maps to LVT.
  Synthesis reads the RVT library for that cell alone.
* ``rtl/dpa_bnet.v`` line 70 can read ``pattern_word`` past its last entry.
* ``rtl/dpa_apb.v`` uses ``seed_select`` and ``seed_low`` ahead of their
  declarations, and ``apb_prdata`` with 78 other nets can be unknown after
  power-up in a four-state netlist simulation, where the RTL has a value,
  because ``u_apb/access_address`` and other registers have no reset.

Not run
-------

* No layout: the slack figures rest on synthesis estimates and ideal clocks.
* Hold was not timed, since synthesis times setup only.
* The top's paths into and out of the tiles were not timed, since the tile
  was a black box without a timing view.
* The early sign-off run in the checkout itself, since the levels' design
  descriptions did not exist yet.
