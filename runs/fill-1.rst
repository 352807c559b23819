A refill directly behind a full A buffer
========================================

Run ``fill-1`` adds 15 refills of an A buffer to the ``buffers`` run of the
top's testbench, for release 1.4. Each refill sends an A buffer's next
content on the fill port directly behind the content that a waiting pass is
about to use. They fail on release 1.3's RTL and pass with the fill port's
mend. The rule is in *ALMADA-DPA interface*, section Buffer full flags: a
beat addressed to a full buffer waits until the buffer is released, and the
pass that is using the buffer is not affected.

Fault and mend
--------------

In release 1.3 an A buffer stays open to the fill port until its full flag
rises. The flag counts a data beat when the holding register writes the
beat's fourth word, up to eight cycles after the 66th beat left the port's
head. A beat of the next content that reaches the head in that window is
taken. A data beat 0 overwrites A words 0 to 3 (group 0) before the first
pass reads them, and a scale beat replaces the scales that the first pass is
about to use. The early beat is counted before the release, and the release
then clears the count, so the next content stays one beat short of 66 and the
second pass never starts. ``STATUS`` stays at 0x011C (both B buffers full,
pattern 0 in use, one command waiting).

The mend (``eco/release-1.4/fill_close.patch``) counts the beats that leave
the port's head for each A buffer, clears the count at the release, and
closes the buffer to data and scale beats at 66. The full flag that the
sequencer reads is unchanged. Synthesis gives 21,312 cells against 21,237 for
release 1.3's RTL.

The refills
-----------

Once the ``buffers`` run has released every buffer, it fills B1 with E4M3 and
B0 with E5M2 elements, which stay full. Each refill of A x sends two FP8
commands on A x and B (1 - x), both releasing A x, while A x is empty, and
checks that ``STATUS`` shows two commands waiting. The first content and the
next one then go out as one stream. The two contents take their scales from
118 to 125 and from 127 to 134, so a leaked scale always changes a result.
Both passes are compared bit for bit with the model, and both must end within
4,000 cycles. The bench change is ``eco/release-1.4/fill_close_bench.patch``,
and the testbench description in its patched copy lists the refills.

.. list-table::
   :header-rows: 1

   * - Refills
     - Next content behind the first
   * - 1, 2 (A0, A1)
     - data beat 0 directly behind data beat 63
   * - 3, 4 (A0, A1)
     - scale beat 0 directly behind data beat 63
   * - 5 (A0), 6 (A1)
     - data beat 0 and scale beat 0 directly behind scale beat 1
   * - 7 to 14 (A1, A0 in turn)
     - data beat 0, 1 to 8 idle cycles behind data beat 63
   * - 15 (A0)
     - data beat 0 directly behind data beat 63, with 30% result stalls

The refills were first written as three runs of their own. The sign-off
command's design check allows twelve runs, and failed the first sign-off run
of ``dpa_top-fix`` with ``bench/runs: 15 runs (at most 12)``, so they moved
into ``buffers``.

Before and after
----------------

On release 1.3's RTL the ``buffers`` run fails at its first refill::

    [9943] A0 refilled from data beat 0 directly behind data beat 63
    [10545] ERROR pass 14 (E4M3 x E4M3, FP32 accumulator, RNE, A0 released, B1, pattern 0, stream 99) column 0: row 0 expected c55fdca1 seen c55fdc85; row 1 expected 479e07c7 seen 479e08cb; row 3 expected 46a70223 seen 46a70233;

A run stops at its first failure, so each refill was also run alone with
``+refill_only=N`` on the same RTL. All 15 failed, each with a time-out of
its second pass::

    [14037] ERROR time-out of A0 refilled from scale beat 0 directly behind data beat 63: pass 15 has 0 of 32 result beats after 4000 cycles

.. list-table::
   :header-rows: 1

   * - Runs of the release's list
     - Release 1.3's RTL
     - Mended RTL
   * - ``buffers``, two-state
     - fail at refill 1
     - pass
   * - each refill alone, two-state
     - 15 fail
     - not run
   * - all 12 runs, two-state
     - not run
     - 12 pass
   * - all 12 runs, four-state
     - not run
     - 12 pass

On the mended RTL the workload run gives 256.000 FP8 and 64.000 BF16 MACs per
cycle in both simulators, so a refill without a gap keeps the throughput. The
copies were made by hand in ``build/tb-fill2`` (``before`` without
``fill_close.patch``) and run with ``tb/run.py``.

Not checked
-----------

Refills of B buffers, BF16 refills, gaps above eight cycles and refills under
APB traffic were not run. On release 1.3's RTL only the ``buffers`` run was
run. In the four-state simulator an early refill on release 1.3's RTL showed
unknown results: a write takes the A memory's port ahead of a read, so the
overwritten words were read from the memory's held output. That was read
from the RTL and the memory model, not traced.
