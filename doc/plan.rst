ALMADA-DPA plan
===============

.. The sections around Arithmetic are written separately. Arithmetic is the
   bit-exact definition that the model, the lane and the testbench follow.

Arithmetic
----------

A pass computes, for every row m (0 to 3) and column n (0 to 8 x LANES - 1),
one result ``C[m][n]``. It walks the K dimension in groups: 64 groups of 8
elements in FP8, 128 groups of 2 elements in BF16. Starting from +0, each
group's value is added to the accumulator and the sum is rounded at once:

    acc(0) = +0, acc(g+1) = round(acc(g) + V(m, n, g)), C[m][n] = acc(G)

The block scaling follows MX Block Dot Product, section 1 (Mathematical
Formulation), and MXFP8-E4M3, section 3: products of one block are summed
before the two E8M0 scales are applied. The internal precision of that sum is
set here.

Element decoding
~~~~~~~~~~~~~~~~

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
zero the group sum is 0. Otherwise let w_max be the largest w_p among the
products with q_p > 0. Each such product is aligned and truncated:

    t = floor(q_p x 2^(W - S) / 2^(w_max - w_p))

so the largest product fills the top of the 28-bit window and lower ones
lose the bits that fall below it (a shift of 28 or more gives 0). Truncation
acts on the magnitude, before the sign is applied. The group sum

    G = sum of (-1)^s x t

is exact in a 32-bit signed adder: eight products of 225 x 2^20 give 1.89 x
10^9, which needs 31 bits of magnitude. The group value is

* FP8: V = G x 2^(w_max - 20) x 2^(X_A - 127) x 2^(X_B - 127), with X_A the
  scale of row m and X_B the scale of column n, both for block g/4.
* BF16: V = G x 2^(w_max - 12). Scales are not used.

Special values in a group, in this order:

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
3. Otherwise write |X| = f x 2^E with 1 <= f < 2 and let u = 2^(E - P + 1),
   the unit in the last place.

   * Round to nearest even: |R| is |X| rounded to a multiple of u, ties to
     the even multiple.
   * Stochastic: |R| = floor((|X| + r x u / 2^16) / u) x u, where r is the
     16-bit random value of this add. Only the 16 bits of |X| below u affect
     the result.

   R has the sign of X.
4. If |R| >= 2^128, the result is infinity with the sign of X. If |R| <
   2^-126, the result is +0. Both rules apply in either rounding mode.

NaN is returned as 0x7FC00000 in both formats. A BF16 accumulator holds the
upper 16 bits of that encoding, and its result field has zeros in bits 15:0.

Random values
~~~~~~~~~~~~~

Each lane has a 32-bit xorshift generator with the step

    x = x XOR (x << 13); x = x XOR (x >> 17); x = x XOR (x << 5)

on 32-bit unsigned values. When a pass starts, it reads the 64-bit counter c
of its stream and folds it to f = c[31:0] XOR c[63:32]. The lane of column n
is seeded with

    seed = f XOR ((n + 1) x 0x9E3779B9 mod 2^32)

or with 0x00000001 if that gives zero, so no generator starts at zero. The
adds of the pass are numbered j = 4g + m in the order they happen (group g,
row m). The generator steps once before every add, in both rounding modes:
the state for add j is the seed stepped j + 1 times, and r is its bits 31:16.
A pass that reads the same counter value therefore gives the same results,
bit for bit.
