ALMADA-DPA plan
===============

ALMADA-DPA computes blocks of the matrix product C = A x B. Its operands are
MXFP8 (E4M3 or E5M2 elements with an E8M0 scale for every 32 elements) or
BF16, and it accumulates in FP32 or BF16 with round to nearest even or
stochastic rounding. The engine is hardened on the ASAP7 PDK at 850 MHz as
eight copies of one tile, ``dpa_tile``, placed around a center band that holds
the memories, the B permutation network and the control. The top level is
``dpa_top``.

This plan is the specification that the RTL, the reference model and the
testbench follow. Everything that is visible at the ports and registers is
given in *ALMADA-DPA interface*, and this plan cites it for those rules.

Data flow
---------

You load A and B into double-buffered SRAMs through the fill port and start
passes on the command port. A pass reads one A buffer, which holds four rows
of A, and one B buffer, which holds 32 columns of B. It produces 4 x (8 x
LANES) results, which leave through the result port while the next pass runs.
With the default of four lanes a tile, a pass gives 128 results.

The A buffer is read one 64-bit word per cycle, and the word is broadcast to
every lane of every tile. The B buffer is read one 64-byte word per cycle. The
word crosses the Benes network, which permutes its bytes by the pass's routing
pattern, and each tile receives 8 of the 64 bytes. Lane l of tile t owns the
output column n = 8l + t.

A rotation is four cycles. In the cycle whose count modulo 4 is m, the A
broadcast carries row m of the current K group, and every lane adds its
products for that row into its accumulator m. Each lane therefore has four
accumulators, one for each A row, and each of them is written once per
rotation. All lanes work on the same K group during a rotation.

.. list-table::
   :header-rows: 1

   * - Quantity
     - FP8 (E4M3 or E5M2)
     - BF16
   * - Elements in a K group
     - 8
     - 2
   * - Products per lane per cycle
     - 8
     - 2
   * - MACs per cycle, 8 tiles of 4 lanes
     - 256
     - 64
   * - K per pass
     - 512
     - 256
   * - Cycles per pass
     - 256
     - 512
   * - A bytes read per cycle
     - 8
     - 4
   * - B bytes into each tile
     - 8 every cycle
     - 8 every cycle of alternate rotations

An FP8 pass walks 64 groups of one rotation each, which gives 256 cycles. A
BF16 pass walks 128 groups of two elements, which gives 512 cycles. A BF16
product uses four of the lane's eight 4 x 4 multipliers, so the same array
gives 2 BF16 products per cycle. The K of a pass is set by the buffer size.

Passes run back to back. When a lane's last group of a pass leaves the
accumulator loop, the value moves into a result register, and the first group
of the next pass starts from zero in the following slot. Results drain through
the result port while the next pass runs.

Throughput
~~~~~~~~~~

The engine sustains 256 FP8 or 64 BF16 multiply-accumulates per cycle when
passes run back to back. Throughput scales with LANES. This holds under the
following conditions, which the system's traffic must meet:

* A command is always waiting in the queue.
* The A stream is unbroken. An A buffer takes 256 SRAM write cycles, exactly
  one FP8 pass, so the data beats of its next content must reach the port by
  the cycle of its release and then keep the holding register busy (one beat
  every four cycles). Its two scale beats must be taken before its last data
  beat.
* Each B buffer serves at least three FP8 passes, or at least two BF16
  passes. The fill port takes one beat per cycle. Three FP8 passes last 768
  cycles and need 3 x 66 A beats, which leaves 570 beat cycles for the 528
  beats of the other B buffer (558 after its 12-cycle release). Two FP8
  passes leave only 380. Two BF16 passes last 1,024 cycles and leave 892,
  while one leaves 446.
* No beat for a full buffer waits at the head of the fill port, apart from
  the first beat of an A buffer's next content, which waits for the release.
* The result port takes the results of a pass before the next pass reaches
  its last rotation (see *ALMADA-DPA interface*, section Result port).

The workload run of the testbench is built to exactly these conditions. It
measures the rate over the steady state of at least eight back-to-back passes
and reports the lines ``FIGURE fp8_macs_per_cycle``, ``FIGURE
bf16_macs_per_cycle`` and ``FIGURE lanes_per_tile``. The specification's goal
is 256 FP8 and 64 BF16 MACs per cycle, scaled to four lanes a tile.

Arithmetic
----------

A pass computes, for every row m (0 to 3) and column n (0 to 8 x LANES - 1),
one result ``C[m][n]``. It walks the K dimension in groups: 64 groups of 8
elements in FP8, 128 groups of 2 elements in BF16. Starting from +0, each
group's value is added to the accumulator and the sum is rounded at once::

    acc(0) = +0
    acc(g+1) = round(acc(g) + V(m, n, g))
    C[m][n] = acc(N), with N the number of groups of the pass

Block scaling follows *MX Block Dot Product*, sections 1 (Mathematical
Formulation and Standard Definitions) and 2 (MX Block Dot Product Formats and
Quantization), and *MXFP8-E4M3: Efficient Block-based FP8 Encoding*, sections 1
(Definition and Structure) and 3 (Mathematical Formulation and MXFP8
Arithmetic). A scale is an E8M0 power of two shared by a block of 32
consecutive K elements, and products are summed before the two scales are
applied. In this engine the exact sum covers one group, a quarter of a block,
and the accumulator rounds after every group. NaN, infinity and the scale
value 0xFF follow the OCP MX rules as they are set out below. The internal
precision of the group sum is set here.

Number formats
~~~~~~~~~~~~~~

Each element decodes to a sign s, an integer significand q and an exponent w,
with value (-1)^s x q x 2^w, or to a special value.

.. list-table::
   :header-rows: 1

   * - Format
     - Fields
     - Normal (E > 0)
     - E = 0
     - Special
   * - E4M3
     - s, E[3:0], M[2:0]
     - q = 8 + M, w = E - 10
     - q = M, w = -9
     - E = 15 and M = 7: NaN. No infinity.
   * - E5M2
     - s, E[4:0], M[1:0]
     - q = 2 x (4 + M), w = E - 18
     - q = 2 x M, w = -17
     - E = 31: infinity if M = 0, else NaN.
   * - BF16
     - s, E[7:0], M[6:0]
     - q = 128 + M, w = E - 134
     - zero (subnormals flush)
     - E = 255: infinity if M = 0, else NaN.
   * - E8M0 scale
     - X[7:0]
     - 2^(X - 127)
     - 2^-127
     - X = 255: NaN.

FP8 subnormals are kept. An FP8 significand fits 4 bits and a BF16 one 8
bits, so an FP8 product is one 4 x 4 multiply and a BF16 product four.

Group sum
~~~~~~~~~

For the K elements k of group g, the products are a_k x b_k with
``a_k = A[m][k]`` and ``b_k = B[k][n]``. A product has sign s_a XOR s_b,
significand q_p = q_a x q_b (at most 8 bits in FP8, 16 bits in BF16) and
exponent w_p = w_a + w_b.

Let S be 8 in FP8 and 16 in BF16, and W = 28, the window. If every q_p is
zero, the group sum is 0. Otherwise let w_max be the largest w_p among the
products with q_p > 0. Each such product is aligned and truncated::

    t = floor(q_p x 2^(W - S) / 2^(w_max - w_p))

The largest product therefore fills the top of the 28-bit window, and lower
ones lose the bits that fall below it (a shift of 28 or more gives 0).
Truncation acts on the magnitude, before the sign is applied. The group sum::

    G = sum of (-1)^s x t

is exact in a 32-bit signed adder. Eight products of 225 x 2^20 give 1.89 x
10^9, which needs 31 bits of magnitude. The group value is:

* FP8: V = G x 2^(w_max - 20) x 2^(X_A - 127) x 2^(X_B - 127), with X_A the
  scale of row m and X_B the scale of column n, both for block g/4.
* BF16: V = G x 2^(w_max - 12). Scales are not used.

Special values in a group are decided in this order:

1. NaN if an element is NaN, a scale used by the group is 255, a product is
   infinity x 0, or the group holds infinite products of both signs.
2. Otherwise infinity, with its sign, if a product is infinite.

Accumulation and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~

The accumulator has P significand bits: 24 for FP32 and 8 for BF16. Both
have the exponent range of FP32 (normal values from 2^-126 to below 2^128).
The new value is computed from the exact sum X = acc + V:

1. If acc or V is NaN, or they are infinities of opposite sign, the result is
   NaN. Otherwise, if either is infinite, the result is that infinity.
2. If X = 0, the result is +0.
3. Otherwise write \|X\| = f x 2^E with 1 <= f < 2 and let u = 2^(E - P + 1),
   the unit in the last place.

   * Round to nearest even: \|R\| is \|X\| rounded to a multiple of u, ties to
     the even multiple.
   * Stochastic: \|R\| = floor((\|X\| + r x u / 2^16) / u) x u, where r is the
     16-bit random value of this add. Only the 16 bits of \|X\| below u
     affect the result.

   R has the sign of X.
4. If \|R\| >= 2^128, the result is infinity with the sign of X. If \|R\| <
   2^-126, the result is +0. Both rules apply in either rounding mode.

NaN is returned as 0x7FC00000 in both formats. A BF16 accumulator holds the
upper 16 bits of that encoding, and its result field has zeros in bits 15:0.

Random values
~~~~~~~~~~~~~

Each lane has a 32-bit xorshift generator with the step::

    x = x XOR (x << 13)
    x = x XOR (x >> 17)
    x = x XOR (x << 5)

on 32-bit unsigned values. When a pass starts, it reads the 64-bit counter c
of its stream and folds it to f = c[31:0] XOR c[63:32]. The lane of column n
is seeded with::

    seed = f XOR ((n + 1) x 0x9E3779B9 mod 2^32)

or with 0x00000001 if that gives zero, so no generator starts at zero. The
adds of the pass are numbered j = 4g + m in the order they happen (group g,
row m). The generator steps once before every add, in both rounding modes.
The state for add j is the seed stepped j + 1 times, and r is its bits 31:16.
A pass that reads the same counter value therefore gives the same results,
bit for bit.

Lane pipeline
-------------

A lane is a straight pipeline that feeds a loop of four registers. The stages
before the loop are listed below in the order of their work.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Input register
     - The tile's edge register takes the A slot, the control fields and the
       B bytes.
   * - Decode and multiply
     - Decodes A and B elements, flags special values and forms the partial
       products on eight 4 x 4 multipliers.
   * - Combine and largest exponent
     - In BF16, combines four partial products into each of the two
       products. Finds w_max among the non-zero products.
   * - Alignment
     - Shifts every product right by w_max - w_p into the 28-bit window and
       truncates.
   * - Adder tree
     - Sums the signed aligned products in 32 bits.
   * - Scaling
     - In FP8, adds the exponents of the two block scales to w_max. Carries
       the special-value flags.

The RTL fixes the exact number of register stages before the loop. Nothing
outside the tile depends on that count, because the result collector waits
for ``sum_done``.

Accumulator loop
~~~~~~~~~~~~~~~~

The accumulator loop is a ring of four registers:

1. Align. Compares the exponents of the accumulator and the group value and
   sets the shift.
2. Shift and add. Shifts the smaller operand, collects the bits shifted out
   below the rounding window in a sticky bit, and adds.
3. Normalize. Counts leading zeros and shifts the sum to its leading one.
4. Round. Rounds to nearest even or adds the random bits and truncates, then
   applies the overflow, underflow and special-value rules.

The value of row m leaves the round stage exactly when the next group value
of row m reaches the align stage, four cycles after the previous one. The
four rows therefore fill the four stages at once, and the ring itself holds
the lane's four accumulators. A slot with ``a_first`` starts from +0 instead
of the circulating value. A slot with ``a_last`` copies the rounded value into
the result register of its row. In a slot with ``a_valid`` low, the value
goes round unchanged and the generator does not step. The ring advances every
cycle, so the row of a slot must equal its cycle count modulo 4, and the top
inserts idle slots only in whole rotations.

The loop closes in four cycles and cannot be made longer, because the
requirements fix the rotation at four cycles. Every one of its four stages
must meet the clock on its own at the slow corner.

B rotation
~~~~~~~~~~

During a rotation the tile's B input register fills the staging register of
lane l in the slot whose count modulo 4 is l. At the rotation boundary, in the
slot that carries ``a_load``, every lane's working B register loads from its
staging register at once. All lanes then multiply the same K group against
all four A rows. A lane that loaded its working register directly would pair
group g of B with row 0 of group g + 1 of A for part of the rotation (DR-1).
The exact edges are given in *ALMADA-DPA interface*, section Tile timing.

Each lane takes the B scale of its column from the tile's scale store at the
working-register load and carries it with the group through the pipeline.
The scale store can therefore be rewritten for the next buffer as soon as
every lane has taken the last block's scale (DR-15).

In BF16 the working register holds four values of one column. They serve two
rotations as two pairs (``a_half`` selects the pair), so B is read and
``a_load`` sent only in alternate rotations (DR-3). An A word holds four BF16
values of one row and likewise serves two rotations, elements 0 and 1 in the
first and elements 2 and 3 in the second.

Read paths
----------

The sequencer reads one B word and one A word per slot. A B read reaches the
tile's input register six clock edges after the edge that launches the SRAM
address. The edges are spent as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register reached
   * - 1
     - SRAM output (access)
   * - 2
     - Network input register, after the buffer select
   * - 3
     - Network stages 1 to 4
   * - 4
     - Network stages 5 to 8
   * - 5
     - Network stages 9 to 11, into the band's output register
   * - 6
     - Tile input register

The B staging inside the tile comes after edge 6. The design review
estimated the worst of these cycles at about 400 ps of the 1,141 ps
available.

An A read takes three edges: the SRAM output, the band's A register (which
adds the A scale, the row and the slot flags), and the tile input register.
The sequencer launches the A read of a slot seven cycles after the B read of
the same slot. The A slot of row 0 therefore reaches the tile at edge 10,
four cycles after lane 0's B data arrived at edge 6, which is the order the
staging registers need. The sequencer is written against the six-cycle B
path, the three-cycle A path and the four-cycle loop, so a change to any of
them needs a change to the sequencer.

Lane count
~~~~~~~~~~

LANES is 3 or 4. The network delivers 8 bytes per cycle into each tile, and a
lane uses one 8-byte word per four-cycle rotation, so 8 bytes feed exactly
four lanes. A fifth lane would need 10 bytes per cycle per tile, 80 bytes per
cycle in all, beyond the 64-byte network, and a fifth B SRAM per buffer,
which the 11 SRAMs of the requirements do not allow (DR-4). With three lanes
the fourth B slot of every rotation is read but not used, and throughput
falls to 192 FP8 or 48 BF16 MACs per cycle.

The first synthesis measured the tile at both values and LANES takes the one
whose count comes nearest the estimate of 26,000 cells. Four lanes gave
28,590 cells and three lanes 20,410, so LANES is 4 (run synth-1, recorded in
the first synthesis record under runs). The four-lane tile is 10% above the
estimate and inside the 28,000 to 30,000 that the design review expected.

Memories and shared resources
-----------------------------

Every SRAM sits behind a wrapper, and the project has its own simulation
model of each macro.

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Macro (size from the abstract)
     - Content
   * - ``u_bmem0`` to ``u_bmem3``
     - ``dpa_sram_256x128``
     - ``fakeram_256x128`` (16.72 x 84 um)
     - Buffer B0. SRAM j holds bytes 16j to 16j + 15 of each word.
   * - ``u_bmem4`` to ``u_bmem7``
     - ``dpa_sram_256x128``
     - ``fakeram_256x128`` (16.72 x 84 um)
     - Buffer B1. SRAM 4 + j holds bytes 16j to 16j + 15 of each word.
   * - ``u_amem0``, ``u_amem1``
     - ``dpa_sram_256x64``
     - ``fakeram_256x64`` (16.72 x 42 um)
     - Buffers A0 and A1, 8 bytes a word.
   * - ``u_seedmem``
     - ``dpa_sram_128x64``
     - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 128 seed counters of 64 bits.

The SRAMs are single-ported. Each of the buffers A0, A1, B0 and B1 has a full
flag, which is set by the buffer's last beat and cleared by the release of
the last pass that uses it. The beat counts and the release rules seen at the
ports are given in *ALMADA-DPA interface*, section Buffer full flags. A pass
starts only when both of its buffers are full.

A beats enter a holding register, which writes its four words into the A SRAM
in four cycles while the port takes other beats. The full flag counts a data
beat when its last word is written, up to eight cycles after the beat left
the head of the port, so the port keeps a count of its own: an A buffer
closes to data and scale beats once 66 beats have left the head since its
last release or reset, and opens again at the release. A beat of the next
content that follows the last beat on the port without a gap therefore waits
for the release. An A buffer is released in the cycle of its last read. The first beat of its next content then moves from
the head of the port into the holding register in that same cycle, and its
writes start in the next cycle. During the last write of a content the
sequencer sees the flag as full in the next cycle, so the first read of the
next pass directly follows the last write. Refilling an A buffer therefore
costs no cycle between two passes (DR-18).

A B buffer is released 12 cycles after its last read. The last read reaches
the tile at edge 6, and its group's working-register load, where every lane
takes the last block's scale, happens 8 cycles after the read. A scale beat
of the next content that waits at the head of the port is taken at the
release and reaches the tiles' scale store about five cycles later, so it
never changes a scale that the finishing pass still needs (DR-15).

The E8M0 scales have no SRAM. The A scales (2 buffers x 4 rows x 16 blocks)
are registers in ``dpa_fill`` and travel with the A broadcast. The B scales (2
buffers x 16 blocks for each lane) are registers in every tile, written over
the tile's scale bus. Scale beats are needed for a buffer to become full in
both formats, and BF16 passes ignore their values (DR-17).

Each pass names a seed stream. The sequencer reads the stream's counter from
``u_seedmem``, sends the folded value to the tiles with the first slot of the
pass, and writes the counter plus one back. It holds the SRAM from that read
to the write-back, so an APB access waits a few cycles and never splits the
update. An APB write of a counter is staged and written once, with its high
word (DR-10).

The four routing patterns are registers in the clk domain. Each B word
carries its pattern index through the network's pipeline registers, so
back-to-back passes may use different patterns (DR-5). A pattern is in use
from the acceptance of its first command until the last B word of its last
pass has left the network. An APB write to a pattern in use ends at once with
an error and changes nothing (DR-19).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func and capture
     - Period in shift
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - Datapath, SRAMs, network, tiles, control
   * - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - APB slave only

The two clocks meet in one place, the APB slave's four-phase request and
acknowledge handshake into the clk domain. A four-phase handshake is used
because it survives a reset of either domain alone (DR-11). The acknowledge
has no reset, so a clk reset never lowers it under a raised request and an
access already carried out is not carried out again (DR-22). Besides the
handshake, only the ``presetn`` pin enters the clk domain, through its own
synchronizer (DR-20).

The resets ``rst_n`` (clk domain) and ``presetn`` (pclk domain) are active low
and asynchronous at the pins. Each passes a two-stage synchronizer in its own
domain (``dpa_sync``), and the registers behind it reset synchronously, since
no ASAP7 scan register has an asynchronous reset. The tiles receive a
registered copy of the synchronized clk reset. A domain is in reset while its
synchronized reset is asserted, and that signal forces every ready output of
the domain low. The effects of each reset alone are given in *ALMADA-DPA
interface*, section Clocks and resets.

The clk side of the APB slave takes a request only while ``requests_enabled``
is set (DR-20). The clk reset clears it, and it is set once ``presetn``,
passed through a second ``dpa_sync`` into the clk domain, is seen high. At
power-up the pclk domain's ``request`` and held access are undefined until
``presetn`` has acted, and a clk domain released before that could carry out
an access that nobody made. With the interlock the resets may be released in
either order. A reset of either domain alone after power-up behaves as
before, since ``presetn`` is then high and ``requests_enabled`` stays set
through a pclk reset, except that an access waiting across a clk reset is
taken one ``clk`` cycle later (DR-23). Release 1.0 lacked the interlock, and
asked the system to release ``rst_n`` no earlier than three ``pclk`` edges
after ``presetn`` went low. Release 1.1 adds it as a functional ECO on
release 1.0's routed top (*ALMADA-DPA integration notes*, section Resets).

The interlock rests on two orderings. At power-up, ``requests_enabled`` takes
the synchronized ``presetn`` at the second clk edge after ``rst_n``'s release
reaches its synchronizer, so ``presetn``'s low must have reached its clk
synchronizer one clk cycle before. The constraints bound each pin's path to
its synchronizer to at most one clk period, and ``rst_n``'s path has no
minimum, so a lead of one cycle at the pins may be none at the synchronizers.
``presetn`` must therefore be low at least two ``clk`` cycles before
``rst_n`` is released, which keeps the one cycle that the interlock needs
(DR-21). At the release of
``presetn``, the pclk domain has cleared ``request`` at its third edge in
reset, at least one ``pclk`` cycle before the pin rises, and the clk side
sees the rise two clk edges later and uses it through a register one edge
after that. The request synchronizer has long shown the cleared request by
then (DR-25). The three new flops are scan flops on chain 32, beside the
request synchronizer, with the presetn synchronizer's first stage feeding
only its second stage (DR-26).

The longest APB access follows from the handshake and the seed SRAM's hold,
with T the clk period (1.176 ns). The slave raises ``request`` at the ``pclk``
edge t0 that ends the setup phase. The clk side sees it two clk edges later,
the first of them at most T after t0. A seed access is launched in that
cycle, or after a wait W: the sequencer keeps the seed SRAM from a pass's
first slot entering the 7-cycle delay line toward the A stream until its
counter's read and write-back 4 cycles after the confirmation, so W is at
most 11 cycles. A read of ``SEED_LOW`` then takes the grant, the read and the
acknowledge at three more edges (a write two, another register one), so the
acknowledge rises by t0 + (5 + W) T, at most t0 + 18.8 ns. Its synchronizer
takes it by the fourth and fifth ``pclk`` edges after t0, ``apb_pready`` rises
at the sixth and is sampled at the seventh: 8 ``pclk`` cycles with the setup
phase. An access starts only once the previous access's acknowledge has
returned to zero. That acknowledge falls at most 3 T after the previous
``apb_pready`` rose, before the edge that samples it, and its synchronizer
shows the fall one ``pclk`` edge after that one, so an access whose setup
phase directly follows the previous access starts one edge later: 9 ``pclk``
cycles (45 ns) in all. A tenth cycle would need W of 13 or more.

Clock gates sit behind a wrapper (``dpa_clock_gate``). Every clock gate is
open while its domain is in reset, so that gated registers see the clock edges
of the synchronous reset (DR-8).

The design is fully scanned, with its clock gates in place. ``test_mode`` is
held high in shift and capture. In test mode the reset synchronizers are
bypassed, so the reset pins act directly, and ``scan_en`` opens every clock
gate.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - 1.176 ns and 5.0 ns
   * - shift
     - 1
     - 1
     - 10 ns on both
   * - capture
     - 0
     - 1
     - 1.176 ns and 5.0 ns

There are 36 scan chains: chains 4t to 4t + 3 run through tile t, and chains
32 to 35 through the top's own logic. Chains are balanced within each level.

In shift the tester drives ``clk`` and ``pclk`` in phase from one shift
clock. A chain that holds ``pclk`` flops passes from them to ``clk`` flops
through a lockup latch on ``pclk``, and that hop is timed for setup and hold
like any shift path. The other paths from ``pclk`` flops into ``clk`` end at
pins that shift does not use while ``scan_en`` is high (scan flops' data
inputs, clock-gate enables and the seed SRAM's inputs), so in shift they keep
the crossings' bound and drop hold, as in the other modes.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``dpa_lane``
     - tile
     - Decode, eight 4 x 4 multipliers, largest exponent, 28-bit alignment,
       adder tree, scaling, four-cycle accumulator loop, rounding, xorshift32
   * - ``dpa_tile``
     - tile
     - LANES lanes (parameter, 3 or 4, default 4), input registers, B
       staging, B scale store, result registers
   * - ``dpa_bnet``
     - top
     - 64-byte Benes network, 11 stages of 32 byte switches, pipelined, four
       routing patterns
   * - ``dpa_fill``
     - top
     - Fill port, address decode, full flags, SRAM writes, A holding
       register, A scale store, B scale writes to the tiles
   * - ``dpa_seq``
     - top
     - Command queue, pass sequencer, A and B read addressing, seed counter
       update
   * - ``dpa_result``
     - top
     - Collects the tiles' result registers onto the result port
   * - ``dpa_apb``
     - top
     - APB4 slave in the pclk domain, register file, crossing into clk
   * - ``dpa_top``
     - top
     - All of the above, eight tiles, 11 SRAMs, reset synchronizers

``dpa_tile`` is hardened once and placed eight times as ``u_tile0`` to
``u_tile7``. ``dpa_top`` holds the tiles, the SRAMs and its own logic, about
18,000 cells by the requirements' estimate, most of it in the network. The
design review expects 28,000 to 30,000 cells for the tile and 19,000 to
21,000 for the top (DR-14).

Floorplan
---------

The die is a rectangle near 1.6:1, wider than high. The tiles form two rows
of four that face a center band running the full width of the die.

.. list-table::
   :header-rows: 1

   * - Instances
     - Row, west to east
     - Orientation
   * - ``u_tile0`` to ``u_tile3``
     - North
     - FS
   * - ``u_tile4`` to ``u_tile7``
     - South
     - N

Every tile has its pins on one long edge, its north edge in its own frame,
which faces the band in both orientations. The tile height is an even number
of rows, so the flipped north row keeps the order of the supply rails.
Inside a tile the lanes are four columns that start at the pin edge, with the
input and result registers along that edge.

The band's west end holds the fill, command, APB and sequencer logic with
``u_amem0`` and ``u_amem1`` (one above the other) and ``u_seedmem``. The B
SRAMs stand upright in two groups of four on either side of the network,
which is placed as one compact cluster at the band's center so that its long
stages stay short. ``u_bmem0``, ``u_bmem1``, ``u_bmem4`` and ``u_bmem5`` form
the west group, so every read brings half a word from each side. The west
group is mirrored so that every SRAM's pins face the network. The result
collector sits at the band's east end.

Fill, command, APB, ``pclk``, reset and test inputs are placed on the west
edge, and results and scan outputs on the east edge. The ``clk`` pin sits at
the southwest corner. Tiles route signals on M1 to M5, and their power grid
ends on M5 with their supply pins there. The top routes signals on M1 to M7,
with M6 running east to west over the band and both tile rows, and its grid
uses M8 and M9 for power (DR-13).

Sizes and margins
~~~~~~~~~~~~~~~~~

.. note::

   The figures in this section are derived from the estimates of the
   requirements. Once the first synthesis has measured the cell areas, the
   floorplan follows the figures recorded in runs/synthesis.rst.

The derivation assumes a mean cell area of 0.14 um². That is one scan
register (SDFHx1, 0.36 um²) in seven cells and a mean of 0.10 um² for the
other cells. The tile's height H follows from its core area A, its width W,
the band height b, the channel c and the die margin m, so that the die comes
out at 1.6:1::

    4 W + 3 c + 2 m = 1.6 x (2 H + b + 2 m),    W x H = A

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Tile cell area
     - 26,000 cells x 0.14 um²
     - 3,640 um²
   * - Tile core area A at 58%
     - 3,640 um² / 0.58
     - 6,276 um²
   * - Band height b
     - 84 um B SRAM, with 13 um above and below for its 2 um halo and 11 um
       of east-west routing
     - 110 um
   * - Channel c and margin m
     - 40 and 20 rows of 0.27 um
     - 10.8 um and 5.4 um
   * - Tile outline
     - H = 68.17 um, rounded up to 254 rows, W = A / H
     - 91.5 x 68.58 um
   * - Die width
     - 2 x 5.4 + 4 x 91.5 + 3 x 10.8
     - 409.2 um
   * - Die height
     - 2 x 5.4 + 2 x 68.58 + 110
     - 258.0 um
   * - Aspect and area
     - 409.2 / 258.0
     - 1.59, 0.106 mm²
   * - Band utilization
     - (18,000 x 0.14 + 17,023 um² of SRAMs with halos) / (409.2 x 110 um²)
     - 43%

The band's height is set by the B SRAMs and not by the top's cells (DR-12).
The SRAMs block the layers below M5, so the strips above and below them carry
the east-west nets on M2 and M4, and M6 carries the rest. The band's
utilization comes out at 43% (44% at the design review's 21,000 cells), near
the starting 46%, with the SRAM area counted in full with its halos.

The west group of B SRAMs, the network cluster (about 40 um wide) and the east
group span 206 um about the band's center. That leaves about 100 um at each
end, ample for the west logic with the A and seed SRAMs and for the result
collector.

Channels between tiles are 10.8 um, inside the specification's 12 um. They
carry the top's few north-south wires below M6 and take no standard cells,
because rows that short get no well taps. The 5.4 um margins hold the pins
and the clock trunk. The 465 west-edge signal pins fit the band's 110 um even
at four M4 tracks apart (89 um), and the 278 tile pins fit the middle 54 um
of the tile's 91.5 um edge at four M5 tracks apart.

If the first synthesis measures a different tile area, the same equation
gives the new outline, and the band stays at 110 um. At the design review's
30,000 cells the tile becomes 96.5 x 75.06 um (278 rows) and the die 429 x
271 um. A three-lane tile follows by the same rule.

Frozen outline
~~~~~~~~~~~~~~

The outline was fixed when the RTL was frozen, from the measured cell area of
the frozen tile netlist with its scan flops, 4,742.7 um². The same equation at
58% gives a core of 8,177 um² and a height of 80.33 um, which rounds up to 298
rows. The figures below are set as numbers in the flow's settings of each
level. The floorplan no longer sizes the die from the netlist, so a later
netlist change raises the tile's utilization inside the same outline, and
the floorplan check fails when a built die, core, band, tile place or clock
pin differs from these numbers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Tile core
     - 298 rows of 0.27 um, and 236 sites of 0.432 um for 8,177 um² / 80.46 um
     - 101.952 x 80.46 um at (0.216, 0.27), 57.8% utilization
   * - Tile die
     - The core with half a site and one row on each side, for the rails
     - 102.384 x 81.0 um, 8,293.1 um²
   * - Tile clock pin
     - The middle of the band-facing (north) edge, on M5
     - (51.192, 81.0) um
   * - Band
     - 110 um rounded to pairs of rows, above the south tile row
     - 110.16 um, from y 86.40 to 196.56 um
   * - Channels
     - 10.8 um, exactly 25 sites
     - 10.8 um
   * - Margins
     - 5.4 um rounded to sites in x and to pairs of rows in y
     - 5.616 um west and east, 5.4 um south and north
   * - Die
     - 2 x 5.616 + 4 x 102.384 + 3 x 10.8, and 2 x 5.4 + 2 x 81.0 + 110.16
     - 453.168 x 282.96 um, 1.60:1, 128,228 um²
   * - Block clock pin
     - Inside the west margin on the south edge, on M7
     - (1.04, 0) um

The locked limits hold the outline as goals on the die area, at most 8,300
um² for the tile and 128,300 um² for the top.

Clock plan
----------

The clock enters at the southwest corner from the core's clock root. The pin
is on M7 on the south edge, inside the west margin. The trunk runs north over
the west margin to the band, then east along the band, and taps each tile's
clock pin at the middle of its band-facing edge. The tree's buffers stand in
the band's logic areas and routing strips, never on the SRAMs.

The northeast tile, ``u_tile3``, is the farthest sink, about 540 um of wire
from the pin (129 um north, 355 um east and 55 um to the north row). The
design review estimated its insertion delay at 470 to 550 ps.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Share
   * - Insertion delay, pin to any register
     - 600 ps
     - 400 ps from the pin to the tile clock pins, 200 ps inside a tile
   * - Skew across the block
     - 100 ps
     - 20 ps between the eight tile clock pins, 80 ps inside a tile
   * - Skew within a tile
     - 80 ps
     - The tile's own tree

The top balances its tree against each tile's own insertion delay. Its own
registers are balanced to the mean latency of the tile registers, and the
whole block must stay within the 100 ps. Insertion and skew are reported for
every tile and across the block.

Tile port budgets
-----------------

Every tile port runs between a register in the top's band and a register at
the tile's edge. The tile's inputs come from the band's output registers and
end at the tile's input register. Its outputs (``sum_data`` and
``sum_done``) leave a tile register and end at a register in ``dpa_result``.
Each such path has one cycle minus the setup uncertainty, 1,176 - 35 = 1,141
ps. The plan splits it as follows:

.. list-table::
   :header-rows: 1

   * - Share
     - Input paths
     - Output paths
     - Budget
   * - Top
     - Clock-to-output of the band register, wire and repeaters to the tile
       pin
     - Tile pin, wire and repeaters to the top register, with its setup
     - 700 ps
   * - Tile
     - Tile pin to the input register, with its setup
     - Clock-to-output of the tile register to the tile pin
     - 441 ps

The top's share includes the clock skew between the two registers, up to the
block's 100 ps. Both shares are counted from the mean clock arrival at the
registers, as the top's own port budgets are. The tile's constraints
therefore time every data port against a clock whose latency is the tile's
mean insertion delay, with an input or output delay of 700 ps. For hold, the
top's share is taken as zero, so the tile holds its own port paths, and the
timing of the assembled block checks the real skew. Tile ports are driven by
BUFx4_ASAP7_75t_L and load 5 fF, as the top's are, and the top places a
repeater near every tile pin to match.

The top's share is the larger because it holds the band's long wires. The
longest, the A broadcast to the farthest tile, is about 400 ps by the design
review's estimate, which leaves the top about 300 ps for its clock-to-output
and the skew between its own tree and the tile's. The tile side holds only a
pin buffer, a short wire and the edge register.

Timing targets
--------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold at both the slow and the fast (FF) corner. The ASAP7
SRAM models exist at the typical corner only, so the SRAM instances take a
10% derate each way at every corner. Every timing figure of an SRAM path is
therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Clock uncertainty
     - 35 ps for setup, 8 ps for hold, in every mode
   * - Port driver and load
     - BUFx4_ASAP7_75t_L, 5 fF, on every port
   * - SLVT cells
     - At most 32% of the cells at each level. LVT is unrestricted.
   * - Clock insertion and skew
     - As in the clock plan
   * - Tile ports
     - As in the tile port budgets

The top's port budgets apply in func and capture. Each interface's reverse
signal (``fill_ready``, ``cmd_ready``, ``res_ready``) takes the interface's
budget in its own direction, and every output comes from a register, through
at most the reset gating of a ready.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - Fill
     - ``fill_*``
     - ``clk``
     - 640 ps
     - 501 ps
   * - Command
     - ``cmd_*``
     - ``clk``
     - 470 ps
     - 671 ps
   * - Result
     - ``res_*``
     - ``clk``
     - 530 ps
     - 611 ps
   * - APB
     - ``apb_*``
     - ``pclk``
     - 2.5 ns
     - 2.465 ns

The port budgets of the top and of the tile hold in every mode, against the
10 ns clocks in shift. The
scan ports (``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``) are
timed on ``clk`` with 250 ps outside the block. That leaves a chain end about
890 ps at the functional clock to cross the die to or from a tile.
``rst_n`` and ``presetn`` are asynchronous, and their paths into the
synchronizers are bounded to one period of their own clock. The path of
``presetn`` into its clk synchronizer is bounded to one clk period, like
``rst_n``'s, since the interlock needs its low to arrive before the clk
domain leaves reset (DR-21).

Power and IR drop
-----------------

The block has one supply pair, VDD and VSS. The static IR drop on each rail
must stay within 3% of the supply, 18.9 mV at 0.63 V. The drop of the top's
grid and that of a tile's grid add at every tile cell, so the budget is split
between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Counted from
   * - ``dpa_top``
     - 2%
     - 12.6 mV
     - The feed points to every cell, SRAM and tile supply pin
   * - ``dpa_tile``
     - 1%
     - 6.3 mV
     - The tile's supply pins on M5 to every cell

The tile's grid has rails on M1 and M2 along its cell rows and straps on M5,
which carry its supply pins. The top's grid has straps on M8 and M9, with via
stacks down to the tiles' M5 straps, to the SRAMs' supply pins and to the rails
of the band's cells.

The SRAMs are counted at 3 mW for each 256x128, 2 mW for each 256x64 and 1.5
mW for the 128x64, 29.5 mW in all. These figures are estimates, since the
SRAM models give no power of their own. The cells' power comes from the
activity of the testbench's workload run.

The top is fed at points that model the core's bump array on M9, not along
every strap. Until the core's bump map is known, the plan places VDD and VSS
bumps on a 60 um grid each. The die is no multiple of 60 um, so the eight
copies in a core see the grids at different offsets: each rail's grid is
therefore moved over one 60 x 60 um cell, bumps whose centre falls off the
die are left out, and the block is signed off at each rail's worst offset
(``make ir-sweep``). Each bump is modelled by a round pad 16 um across, which is
small for that pitch and so errs toward more drop. The pad lands on every M9
strap of its net that crosses it, and the analysis feeds each such strap at
points at most 4 um apart along the pad. A single point for each bump would
put a bump's whole current into one spot of a thin M9 strap, a drop that the
pad does not have.

Leakage recovery
----------------

The engine is built 512 times, eight to a compute core, so its leakage counts
512-fold. Release 1.2 trades the setup slack of release 1.1 for leakage on the
routed layouts: a stage after routing swaps each standard cell to the highest
threshold flavour (RVT, then LVT, then SLVT) that its worst setup path at SS
allows. The flavours of a cell share footprint and pins in the kit, so
placement and wires stay and only the masters, the GDS and the timing views
change. The cells of the clock network (tree buffers and inverters, clock gates
and root buffers, found by tracing each clock from its port) keep their
masters, as do fill and tap cells.

The stage runs in the flow's timer with the flow's constraints, which leave
scan_en and test_mode free and so time the paths of all three modes at the
functional period, with 5% OCV and the routed wires of release 1.1. A cell
is swapped only while every path through it keeps the guard band at SS. A
cell on a path under its guard band before the stage keeps its master. Hold
at FF may not fall more than 0.3 ps below the start, and no swap may break a
slew or capacitance limit. The tile is recovered first, and its new timing
views are read by the top's stage.

The guard band covers what sign-off's timing sees that the flow's does not.
The table compares every endpoint's worst setup slack at SS of release 1.1,
in sign-off's runs (release-2-tile, release-2-eco) and in the flow's timer on
the same layouts, by the kind of path. Sign-off extracts its own parasitics
and times the port paths with its own budgets and drivers, and the top reads
the tiles' Liberty views in both timers.

.. list-table::
   :header-rows: 1

   * - Level
     - Paths
     - Endpoints
     - Sign-off below the flow, worst
   * - ``dpa_tile``
     - Register to register
     - 12,910
     - 1.0 ps
   * - ``dpa_tile``
     - Input port to register
     - 238
     - 11.4 ps
   * - ``dpa_top``
     - Register to register, flow slack under 250 ps
     - 1,084
     - 2.7 ps
   * - ``dpa_top``
     - Register to tile or SRAM input
     - 3,173
     - 4.3 ps
   * - ``dpa_top``
     - Input port to register or tile
     - 719
     - 8.2 ps
   * - ``dpa_top``
     - Tile or SRAM output to register
     - 1,035
     - 23.1 ps

Paths to output ports read better in sign-off at both levels. One top path
from a clk register to a pclk register reads 1,105 ps lower in sign-off,
whose modes take the crossing's exception from the patched constraints, but
it keeps 952 ps of slack and no cell on it comes near a guard band.

Each guard band is the 30 ps setup target of release 1.2, plus the worst
shortfall of its kind of path, plus 4 ps for the change that the swaps
themselves may bring to the difference between the timers, rounded up.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Guard band at SS
   * - ``dpa_tile``
     - Every other cell
     - 35 ps
   * - ``dpa_tile``
     - Between an input port and the first register
     - 46 ps
   * - ``dpa_top``
     - Every other cell
     - 39 ps
   * - ``dpa_top``
     - Between an input port, a tile output or an SRAM output and the first register
     - 58 ps

The SRAMs have typical views only, with a cell derate in the constraints, so
both timers read the same estimate on SRAM paths and the guard band adds
nothing for it. Those paths stay estimates, as in release 1.1.

The tile's own session does not see every path as the block times it: in
flat timing the timer adds delay where inputs of a cell switch together, and
a tile-internal path lost up to 60 ps there against the tile's own session.
So the tile's stage also times the whole block flat at SS after each round,
with the recovered tile in every copy, and the tile cells on any flat path
under the tile's guard band keep their masters in the next round, until a
round adds none.

Nor does the top's own session see the port budgets as flat timing sets them.
The constraints count each port budget from the mean clock arrival at the
registers. The top alone takes that mean over its own registers; flat timing
takes it over every register of the block, the tiles' included, and it lies
earlier there, so paths to the output ports have less slack flat than in the
top's session. On the first build of release 1.2 the path from
``u_fill.bsc_data[167]`` to ``scan_out[32]`` kept 42.6 ps in the top's stage
and -5.5 ps in the flow's flat timing, and the project's flat check, on
sign-off's parasitics, read -12.7 ps. So the top's stage also times the block
flat at SS after each round, in the func and capture modes (shift runs at a
10 ns period), with the recovered top and tile, and the top cells on any flat
path under the flat guard band keep their masters in the next round, until a
round adds none. Flat paths of the top cross a tile's edge or end at a port,
so the flat guard band is the top's widest, 58 ps: the difference of 23.1 ps
in the table above is the largest of these kinds of path, and on the failing
path sign-off's flat timing read 7.2 ps below the flow's.

The 4 ps kept in each guard band for the swaps was measured after them on the
build of release 1.2 (``runs/release-4.rst``, section The timers after the
swaps), with the same comparison of every endpoint: the worst shortfall of
each kind of path moved by 0.3 ps at most (the tile's input ports from 11.4
to 11.7 ps, the top's tile outputs stayed at 23.1 ps), and the top's input
ports read 8.9 ps better in sign-off than before. The flat check on sign-off's
parasitics read the worst flat path at 41.0 ps, where the flow's flat timing
read 35.1 ps.

The leakage goals
~~~~~~~~~~~~~~~~~

Each level's goal takes 60% of the leakage that its stage can change, from
release 1.1's sign-off run of the level at the power corner (SS, sign-off's
workload), and each level's power may not rise above release 1.1's.

The tile's ``leakage_power_mw`` is its standard cells alone, so its goal is
60% of release 1.1's 0.38028 mW (release-2-tile): at most 0.22817 mW.

The top's ``leakage_power_mw`` counts the top's own standard cells and its 11
SRAMs; the eight tiles are not in it, since sign-off takes their power from
the tile's own run. The stage swaps standard cells only and leaves the SRAMs'
leakage as the kit views give it, so the goal is the SRAMs' leakage of release
1.1 plus 60% of its standard cells' leakage. Both parts come from the
per-instance power table (``power/instances.tsv``) of release 1.1's sign-off
run of the top, ``make leakage-goal`` adds them up (``scripts/power/leakage_goal.py``,
which stops unless the table's sum equals the run's ``leakage_power_mw``), and
it printed, for the run of release 1.1's top that the release 1.2 build made
again from the ECO's database (``runs/release-4.rst``, whose figures equal
release-2-eco's):

.. list-table::
   :header-rows: 1

   * - Part, release 1.1's top at SS
     - Leakage
   * - ``leakage_power_mw`` of the run
     - 2.354291 mW
   * - 11 SRAMs (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_128x64``)
     - 1.417900 mW
   * - Standard cells, 56,300 with leakage
     - 0.936391 mW
   * - Goal, 1.417900 + 0.6 x 0.936391
     - 1.979735 mW, bound 1.97973 mW

The table of release-2-eco (``runs/power-1-tables.rst``) gives the same parts,
1.418 and 0.936 mW. The goal was first stated as 60% of the whole 2.35429 mW,
1.41257 mW. That lay below the SRAMs' own 1.4179 mW, which no swap of
standard cells can reach, and release 1.2's first builds missed it at 1.576
and 1.621 mW (``runs/release-3.rst``, ``runs/release-4.rst``); the goal now
takes 60% of what the stage changes, as the tile's does.

Over the whole block, eight tiles and the top, release 1.1 leaked
8 x 0.380 + 2.354 = 5.40 mW at SS. That figure has no goal of its own; the
release records give it beside the two levels' figures.

Release 1.3's top
~~~~~~~~~~~~~~~~~

Release 1.3 builds the top again from release 1.1's function (the ECO's
synthesized netlist and constraints) on the frozen floorplan, with release
1.2's recovered tile, and puts it through the leakage recovery above. Its
layout may add buffers only where a limit of the specification, a pin's own
Liberty limit or a timed path needs them (``runs/area-1.rst``):

* No buffering for a slew target of the layout tool's own: every net is held
  to 320 ps at the cells, the tile's inputs' 319.9 ps and the SRAMs' 227 ps,
  and to the pins' capacitance limits.
* Timing-driven global placement weights nets but keeps the netlist; the
  repair after placement and the setup repair behind the tree buffer the
  placed nets.
* ``scan_en`` and ``test_mode`` are constant in every sign-off mode, so their
  trees meet only the electrical limits. ``scan_en``'s 7,502 loads get a
  planned tree of at most 64 loads a leaf and 16 leaves a middle buffer.
* The scan chains are ordered by clock leaf once the tree stands, so that
  shift paths cross the skew between branches only where a leaf's group
  ends.

Its goals (``signoff/dpa_top-area.toml``) take release 1.1's layout as the
starting point. Placed cells: synthesis's 21,237 plus half of the 35,063 cells
that release 1.1's layout added, at most 38,768. Cell area: 10% below release
1.2's 7,247.9 um2, at most 6,500 um2. Power and leakage: no higher than
release 1.2's, 152.388 mW and 1.6209 mW (run release-5-top). Every limit of
the specification holds as in release 1.2, with the release bars.
