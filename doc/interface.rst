ALMADA-DPA interface
====================

ALMADA-DPA computes blocks of C = A x B from MXFP8 or BF16 operands and
returns 4 x (8 x LANES) results per pass in FP32 or BF16. You load operands
through the fill port, start passes on the command port, and take results from
the result port. Routing patterns and seed counters are set over APB. This
page gives everything that is visible at the ports and registers of
``dpa_top`` and of its hardened partition ``dpa_tile``. The arithmetic of a
pass is defined in the plan (section Arithmetic), and the testbench checks
against that definition.

LANES is 4 in this release, so a pass gives 128 results (4 rows by 32
columns). Where a figure depends on LANES, it is written with LANES.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Compute clock, 850 MHz (1.176 ns). Every port except APB is timed on it.
   * - ``rst_n``
     - in
     - Reset of the clk domain, active low, asynchronous at the pin.
   * - ``pclk``
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - Reset of the pclk domain, active low, asynchronous at the pin.

Each reset passes a two-stage synchronizer in its own domain and resets the
registers behind it synchronously, so its clock must run while it is low. A
domain is in reset from the first ``clk`` (or ``pclk``) edge at which its
synchronized reset is low until the edge at which it is high again. Hold a
reset low for at least four cycles of its clock.

At power-up, assert both resets together and hold each low for at least four
cycles of its own clock. ``presetn`` must be low at least two ``clk`` cycles
before ``rst_n`` is released. The resets may then be released in either
order and at any spacing. After power-up either reset may be asserted alone
at any time.

The clk domain carries out an APB access only once it has seen ``presetn``
high since its own reset ended. For this, ``presetn`` passes a second
two-stage synchronizer into the clk domain. At power-up the pclk domain's
request and held access are undefined until ``presetn`` has acted, so a clk
domain released first waits until ``presetn`` is released, and carries out
no access that was made before the pclk domain's reset. Release 1.0 lacked
this interlock, and required ``rst_n`` to be released no earlier than three
``pclk`` edges after ``presetn`` went low.

While the clk domain is in reset, ``fill_ready``, ``cmd_ready`` and
``res_valid`` are low, so no fill beat or command is accepted and no result is
offered. While the pclk domain is in reset, ``apb_pready`` is low.

A reset of the clk domain alone has these effects:

* The command queue is emptied, the running pass is abandoned and results
  that were not yet sent are lost.
* All four buffers become empty (full flags cleared). SRAM contents are kept
  but can only be used after the buffer is filled again.
* The four routing patterns return to zero, which is the identity
  permutation.
* Seed counters are kept, since they are held in an SRAM.
* An APB access that is waiting on the clk domain stays waiting and is
  carried out after the reset ends, once the clk domain has seen ``presetn``
  high. With ``presetn`` high throughout, the access is taken at the second
  ``clk`` edge at which the synchronized reset is high (the first in release
  1.0).
* An access that the clk domain had already carried out before the reset is
  not carried out again, because its acknowledge is kept through the reset.
* ``SEED_SELECT`` returns to 0, and the staged low word and the kept high
  word are cleared. A counter write that a clk reset interrupts must start
  again with ``SEED_LOW``.

A reset of the pclk domain alone has these effects:

* ``apb_pready`` is low until the reset ends, so no APB transfer completes.
  Reset the APB requester with ``presetn``, so no transfer is held through
  the reset.
* An APB access whose request had already been passed to the clk domain is
  either carried out completely or not at all. No other register changes.
* The clk domain keeps running, so passes, fills and results go on.

The first transfer in the cycle after a reset ends is accepted normally. For
the clk domain this is the first cycle in which the ready output is high
again. An APB transfer may start in any cycle after ``presetn`` rises, and
``apb_pready`` stays low until the pclk domain has left reset.

``pclk`` may stop while no APB transfer is in progress.

Fill port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``fill_valid``
     - 1
     - in
     - A beat is offered.
   * - ``fill_addr``
     - 12
     - in
     - Beat address, see the fill address map.
   * - ``fill_data``
     - 256
     - in
     - Beat data, 32 bytes. Byte i is ``fill_data[8i+7:8i]``.
   * - ``fill_ready``
     - 1
     - out
     - The port takes the beat at the rising edge of ``clk`` when both
       ``fill_valid`` and ``fill_ready`` are high.

The port follows the usual valid/ready rules. Once ``fill_valid`` is high, the
beat and its address must stay unchanged until the beat is taken.
``fill_ready`` comes from a register, so it does not depend on the address of
the beat offered in the same cycle. The port holds up to two beats. They are
written in the order taken. A beat whose buffer is full waits at the head of
the port until that buffer is released, and every later beat waits behind it,
so ``fill_ready`` falls once two beats are waiting.

Fill address map
~~~~~~~~~~~~~~~~

``fill_addr[11:10]`` selects the region and ``fill_addr[9]`` the buffer (0 or
1). Bits not named below are ignored. Write them as zero.

.. list-table::
   :header-rows: 1

   * - ``fill_addr[11:10]``
     - Region
     - Beats per buffer
     - Beat index
     - Content of beat b
   * - 0
     - A data
     - 64
     - ``fill_addr[5:0]``
     - A words 4b to 4b+3. Word 4b+i is ``fill_data[64i+63:64i]``.
   * - 1
     - B data
     - 512
     - ``fill_addr[8:0]``
     - Bytes 32(b mod 2) to 32(b mod 2)+31 of B word b/2 (rounded down).
   * - 2
     - A scales
     - 2
     - ``fill_addr[0]``
     - Byte i is the scale of A row 2b + i/16 (rounded down), block i mod 16.
   * - 3
     - B scales
     - 16
     - ``fill_addr[3:0]``
     - Byte n is the scale of B column n, block b. Bytes for columns of 8 x
       LANES and above are ignored.

A block is 32 consecutive K elements (block j holds K = 32j to 32j+31).
Scales are E8M0. In a BF16 pass the scales are not used, but a buffer still
needs its scale beats to become full.

A buffer
~~~~~~~~

An A buffer holds 256 words of 64 bits. Byte i of a word is bits 8i+7:8i.

* FP8: word 4g + m holds ``A[m][8g+i]`` in byte i, for group g = 0 to 63,
  row m = 0 to 3 and i = 0 to 7.
* BF16: word 4q + m holds ``A[m][4q+i]`` in bits 16i+15:16i, for q = 0 to 63
  and i = 0 to 3.

B buffer
~~~~~~~~

A B buffer holds 256 words of 64 bytes. Each word crosses the network, and
byte p of the network's output goes to tile p/8 (rounded down) as element p
mod 8. Lane l of tile t computes column n = 8l + t.

With the identity pattern (all switches straight) the layout is:

* FP8: word 4g + l, byte 8t + k holds ``B[8g+k][8l+t]``, for g = 0 to 63,
  l = 0 to 3, t = 0 to 7 and k = 0 to 7.
* BF16: word 4q + l, bytes 8t + 2k and 8t + 2k + 1 hold ``B[4q+k][8l+t]``
  (low byte first), for q = 0 to 63 and k = 0 to 3.

With another pattern, output byte p takes input byte pi(p), where pi is the
permutation that the pattern's switches give (section Routing patterns).
Store each word so that the network delivers the layout above. The transpose
pattern, for example, lets you store word 4g + l in K-major order, byte 8k +
t holding ``B[8g+k][8l+t]``.

Words whose lane l is LANES or higher are read but not used.

Buffer full flags
~~~~~~~~~~~~~~~~~

Each of the buffers A0, A1, B0 and B1 has a full flag. The flag is set when
the buffer has taken all its beats since it was last released or reset: 66
for an A buffer (64 data and 2 scale beats) and 528 for a B buffer (512 data
and 16 scale beats). The block counts beats, not addresses, so send each beat
of a buffer exactly once, in any order, and interleaved with beats of other
buffers if you like. A pass starts only when both of its buffers are full.

The pass whose command has the release bit set for a buffer clears its flag:

* An A buffer is released in the cycle of the pass's last read of it. A data
  beat for it that waits at the head of the port is written from the next
  cycle, so an A buffer can be refilled without a gap while the other one is
  read. Send a data beat first after the release and the scale beats after
  it: scale beats first delay the end of the refill by two cycles, which
  delays the pass that reads the refilled buffer by eight cycles, unless the
  pass before it was already delayed as much. If every refill sends its scale
  beats first, passes take 264 and 256 cycles in turn.
* A B buffer is released 12 cycles after the pass's last read of it, once
  every lane has taken the scales of the last block. A scale beat for the
  next content therefore never changes a scale that the finishing pass still
  needs.

A beat addressed to a buffer that is full waits (it is neither dropped nor
written early). Its data is written after the release, and results of the
pass that is using the buffer are not affected. A beat sent twice counts
twice, so the flag then rises before the buffer holds all its data.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cmd_valid``
     - 1
     - in
     - A command is offered.
   * - ``cmd_data``
     - 64
     - in
     - The command.
   * - ``cmd_ready``
     - 1
     - out
     - The command is taken when ``cmd_valid`` and ``cmd_ready`` are both
       high at a rising edge of ``clk``.

Each command is one pass. Commands wait in a queue of four and run strictly in
order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``a_buf``
     - A buffer read by the pass.
   * - 1
     - ``b_buf``
     - B buffer read by the pass.
   * - 2
     - ``a_release``
     - Release the A buffer after this pass.
   * - 3
     - ``b_release``
     - Release the B buffer after this pass.
   * - 4
     - ``bf16``
     - 1: A and B elements are BF16. 0: they are FP8.
   * - 5
     - ``a_e5m2``
     - FP8 only. 1: A elements are E5M2. 0: E4M3.
   * - 6
     - ``b_e5m2``
     - FP8 only. 1: B elements are E5M2. 0: E4M3.
   * - 7
     - ``acc_bf16``
     - 1: accumulate and return BF16. 0: FP32.
   * - 8
     - ``stochastic``
     - 1: stochastic rounding. 0: round to nearest even.
   * - 10:9
     - ``pattern``
     - Routing pattern for B (0 to 3).
   * - 17:11
     - ``stream``
     - Seed stream (0 to 127).
   * - 63:18
     - reserved
     - Write zero. Ignored.

An FP8 pass covers K = 512 and takes 256 cycles. A BF16 pass covers K = 256
and takes 512 cycles. A command that finds the engine idle and both of its
buffers full offers its first result at most 291 ``clk`` cycles after the edge
that takes it in FP8, and at most 547 in BF16. Passes run back to back when
their buffers are full and the result port keeps up.

When a pass starts, it reads the counter of its stream, seeds every lane from
it, and writes the counter plus one back (modulo 2^64). The read and the
write-back form one indivisible update. A pass starts after the previous pass
has issued its last read, so counters are read in command order.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``res_valid``
     - 1
     - out
     - A result beat is offered.
   * - ``res_data``
     - 128
     - out
     - Four results.
   * - ``res_ready``
     - 1
     - in
     - The beat is taken when ``res_valid`` and ``res_ready`` are both high
       at a rising edge of ``clk``.

A pass returns 8 x LANES beats, in column order n = 0, 1, 2 and so on. Beat n
holds ``C[m][n]`` in ``res_data[32m+31:32m]`` for rows m = 0 to 3. An FP32
result is its IEEE 754 binary32 encoding. A BF16 result is placed in bits
31:16 of its field, with bits 15:0 zero, which is the binary32 encoding of the
same value. Passes return their results in command order.

``res_valid`` and ``res_data`` stay unchanged until the beat is taken. You may
hold ``res_ready`` low for any time. The block then finishes the next pass up
to its last rotation and holds it there until every result of the previous
pass has been taken, so no result is ever overwritten or dropped. The last
rotation of a pass starts only when the previous pass has no result left to
send, and waits in whole rotations otherwise, so its results come a whole
number of rotations later than they would without the wait.

APB port
--------

APB4 slave on ``pclk``. ``apb_paddr`` is a byte address with 12 bits, and
every register is 32 bits wide at a word address.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - APB4 control.
   * - ``apb_paddr``
     - 12
     - in
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - 32
     - in
     - Write data.
   * - ``apb_pstrb``
     - 4
     - in
     - Byte strobes. A write must set all four.
   * - ``apb_pprot``
     - 3
     - in
     - Ignored.
   * - ``apb_prdata``
     - 32
     - out
     - Read data.
   * - ``apb_pready``
     - 1
     - out
     - Ends the access phase.
   * - ``apb_pslverr``
     - 1
     - out
     - Error response, valid with ``apb_pready``.

Every access is passed to the clk domain by a four-phase request and
acknowledge handshake, so it takes several cycles of both clocks. At the rated
clocks an access takes at most 9 ``pclk`` cycles (45 ns) from its setup phase
to the end of its access phase, the wait for the seed SRAM and for the
previous access's handshake included (*ALMADA-DPA plan*, section Clocks,
resets and modes). An access
ends with ``apb_pslverr`` high, and changes nothing, when it writes with
``apb_pstrb`` other than 4'b1111, writes a read-only register, writes a
pattern in use, or addresses no register.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``STATUS``
     - read
     - Bits 3:0: full flags of A0, A1, B0, B1. Bits 7:4: patterns 0 to 3 in
       use. Bits 10:8: commands taken whose pass has not started. A command
       leaves this count at its pass's first A read. Bit 11: a pass is
       reading its buffers, from its first to its last A read, including a
       pass held at its last rotation. Bit 12: results are waiting to be
       sent, so a finished pass whose results still wait shows here and not
       in bit 11. Other bits zero.
   * - 0x004
     - ``SEED_SELECT``
     - read, write
     - Bits 6:0: the seed stream that ``SEED_LOW`` and ``SEED_HIGH`` reach.
       Bits 31:7 read as zero and are ignored on write. Reset value 0.
   * - 0x008
     - ``SEED_LOW``
     - read, write
     - Write: stages the low word of a counter, which stays staged until the
       next write of ``SEED_LOW`` or a clk reset. Read: returns bits 31:0 of
       the selected counter, and keeps its bits 63:32 for ``SEED_HIGH``.
   * - 0x00C
     - ``SEED_HIGH``
     - read, write
     - Write: writes the selected counter with this word as bits 63:32 and
       the staged word as bits 31:0, in one update. Read: bits 63:32 kept by
       the last read of ``SEED_LOW``.
   * - 0x100 + 0x40p + 4s
     - ``PATTERN[p][s]``
     - read, write
     - Pattern p (0 to 3), stage s (0 to 10). Bit i sets switch i of that
       stage to cross. Reset value 0.

Counters and the passes
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer holds the seed SRAM from a pass's counter read until its
write-back, so an APB read or write of a counter waits a few cycles and never
falls inside that update. A counter write takes effect with the write of
``SEED_HIGH``, so no pass ever sees a half-written counter. Between an APB
write of a counter and a command on the same stream that is waiting in the
queue, the order is free: the pass uses either the old or the written value.
To rerun a pass from a known counter, write the counter while no command for
that stream is queued or running.

Patterns and the passes
~~~~~~~~~~~~~~~~~~~~~~~

A pattern is in use from the cycle its first command is taken on the command
port until the last B word of its last pass has left the network. A write to
a pattern in use ends at once with ``apb_pslverr`` high and leaves the
pattern unchanged, so APB never waits for a pass and a pass always uses the
pattern as it was when its command was taken. In the cycle in which a pattern
write takes effect, ``cmd_ready`` is low, so no command is taken while a
pattern changes. Read ``STATUS`` bits 7:4 to see
which patterns are free. Back-to-back passes may use different patterns,
because each B word carries its pattern index through the network.

Routing patterns
~~~~~~~~~~~~~~~~

The network is a Benes network of 64 byte positions in 11 stages of 32
two-by-two switches. Stage s acts on positions 2i and 2i + 1 with switch i,
which exchanges them when its bit is 1. Between stages the positions are
rewired as follows:

* After stages 0 to 4, within each block of M = 64 / 2^s positions, local
  position j moves to j/2 if j is even and to M/2 + (j - 1)/2 if j is odd.
* After stages 5 to 9, within each block of M = 4 x 2^(s-5) positions, local
  position j moves to 2j if j < M/2 and to 2(j - M/2) + 1 otherwise.

Position p after stage 10 is output byte p. Every permutation of the 64 bytes
can be set. With every switch straight the network passes bytes unchanged.

Tile partition
--------------

``dpa_tile`` is hardened once and placed eight times. Its ports are registered
at its edge by the tile's input register, and each output comes from a
register. All ports are timed on ``clk``. The cycle numbers below count rising
edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``
     - 1
     - in
     - Compute clock.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset from the top, active low.
   * - ``tile_id``
     - 3
     - in
     - Tile index t, tied at the top.
   * - ``a_valid``
     - 1
     - in
     - The A slot carries an add for row ``a_row``.
   * - ``a_row``
     - 2
     - in
     - Accumulator row m.
   * - ``a_first``
     - 1
     - in
     - First group of a pass. The add starts from zero. With ``a_row`` = 0
       the lane also seeds its generator from ``ctl_seed``.
   * - ``a_last``
     - 1
     - in
     - Last group of a pass. The sum goes to the result register of row m.
   * - ``a_load``
     - 1
     - in
     - Every lane's working B register loads from its staging register.
   * - ``a_half``
     - 1
     - in
     - BF16: the working register's element pair used (0: elements 0, 1; 1:
       elements 2, 3).
   * - ``a_data``
     - 64
     - in
     - A elements of row m. FP8: element i in byte i. BF16: element i in bits
       16i+15:16i, i = 0, 1.
   * - ``a_scale``
     - 8
     - in
     - A block scale of row m for this group.
   * - ``a_bbuf``
     - 1
     - in
     - B buffer whose scales apply to this group.
   * - ``a_block``
     - 4
     - in
     - Block of this group.
   * - ``ctl_bf16``, ``ctl_a_e5m2``, ``ctl_b_e5m2``, ``ctl_acc_bf16``, ``ctl_stochastic``
     - 1 each
     - in
     - The pass's command fields, valid with every A slot of the pass.
   * - ``ctl_seed``
     - 32
     - in
     - Folded counter f, valid with ``a_first`` and ``a_row`` = 0.
   * - ``b_valid``
     - 1
     - in
     - ``b_data`` goes to the staging register of lane ``b_lane``.
   * - ``b_lane``
     - 2
     - in
     - Lane l.
   * - ``b_data``
     - 64
     - in
     - B elements of column 8l + t for one group. FP8: element k in byte k.
       BF16: element k in bits 16k+15:16k, k = 0 to 3.
   * - ``bsc_valid``
     - 1
     - in
     - Write one block of B scales.
   * - ``bsc_buf``
     - 1
     - in
     - B buffer.
   * - ``bsc_block``
     - 4
     - in
     - Block.
   * - ``bsc_data``
     - 32
     - in
     - Byte l is the scale of lane l. Bytes of lanes LANES and above are
       ignored.
   * - ``sum_lane``, ``sum_row``
     - 2 each
     - in
     - Selects the result register read on ``sum_data``.
   * - ``sum_data``
     - 32
     - out
     - The selected result register.
   * - ``sum_done``
     - 1
     - out
     - High for one cycle when the result registers hold a complete pass.
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - Scan shift enable and test mode.
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - Scan chains of the tile.

Tile timing
~~~~~~~~~~~

Let a value be in the tile's input register at edge e.

* ``b_valid``: the staging register of lane ``b_lane`` loads ``b_data`` at
  edge e + 1.
* ``a_valid`` with ``a_load``: every working register loads from its staging
  register at edge e + 1, and each lane takes the B scale of its column from
  the scale store (``a_bbuf``, ``a_block``) at the same edge. The A slot at
  edge e is the first to use the new working register.
* The top sends lane l's B data for a group so that it reaches the input
  register at edge e - 4 + l when the group's ``a_load`` slot reaches it at
  edge e. Staging register 0 then loads the next group's data at edge e + 1,
  together with the working register.
* ``bsc_valid``: the scale store loads at edge e + 1. The top never writes a
  block that a lane still has to take.
* ``sum_lane`` and ``sum_row``: ``sum_data`` shows the selected register from
  edge e + 1.
* ``sum_done`` is high in the cycle after the last result of a pass was
  written. The result registers then stay unchanged until the ``a_last``
  slots of the next pass reach the lanes.
* The accumulator of row m is used by the A slots of row m only. Slots with
  ``a_valid`` low change no accumulator and do not step the generators. The
  tile ignores every other field of such a slot, ``ctl_seed`` included, so an
  idle slot writes no result register and loads no seed. The top sends slots
  in rotations of four (rows 0 to 3) and inserts idle slots only in whole
  rotations.
* The tile holds one pass seed, which its lanes take about ten cycles after
  the pass's first slot. The next pass's first slot must therefore come at
  least three rotations after the first slot of the pass before it. The top's
  passes last 64 or 128 rotations.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - 1
     - in
     - High in scan shift and capture. Bypasses the reset synchronizers and
       lets ``scan_en`` open every clock gate.
   * - ``scan_in``
     - 36
     - in
     - Chain inputs. Chains 4t to 4t + 3 belong to tile t, chains 32 to 35
       to the top's own logic.
   * - ``scan_out``
     - 36
     - out
     - Chain outputs, numbered as ``scan_in``.
