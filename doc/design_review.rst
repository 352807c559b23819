ALMADA-DPA design review
========================

Before design work began, the plan was reviewed against the requirements
alone. The reviewers worked concrete cases through it in three passes
(ordinary operation, limits and mode changes, and budgets) and recorded only
faults they could show with a failing case. A second reading of the corrected
plan added DR-15 to DR-19. Every fix below is now part of the plan and of
*ALMADA-DPA interface*.

The tests are runs of the testbench, named by their ``+test=`` argument.
Layout findings are covered by runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lane 1 loaded B of group g in cycle 4g + 1 and kept it until 4g + 4,
       when A already carried row 0 of group g + 1, so lanes 1 to 3 paired
       the wrong groups in 48 of the 128 results of every pass.
     - Serious
     - B goes into a staging register per lane, and every working register
       loads at the rotation boundary.
     - columns, with a distinct structured B column in every lane and tile,
       and every other run with random columns
   * - DR-2
     - An A buffer needs 256 SRAM write cycles and a B buffer 528 beats.
       With A written one beat at a time and B refilled for every pass, the
       engine fell to between 83 and 254 MACs per cycle.
     - Serious
     - A beats enter a holding register, and the plan states the conditions
       for full throughput, to which the throughput run is built.
     - workload (``fp8_macs_per_cycle``, ``bf16_macs_per_cycle``)
   * - DR-3
     - In BF16 a lane reloaded four B values every rotation but used only two
       per row, so half of every B read was thrown away.
     - Moderate
     - The working register serves two rotations as two pairs, and B is read
       in alternate rotations.
     - bf16, in both rounding modes
   * - DR-4
     - A fifth lane needs 10 bytes per cycle into each tile and a fifth B
       SRAM per buffer, beyond the 64-byte network and the 11 SRAMs.
     - Moderate
     - LANES is 3 or 4, and the plan gives the reason.
     - First synthesis (runs/synthesis.rst) at both counts, lanes
   * - DR-5
     - The network's selects changed at a job boundary while two words of the
       previous job were still in stages 5 to 11, which misrouted them.
     - Moderate
     - The pattern index travels with every word through the network's
       registers.
     - patterns, with back-to-back passes that alternate patterns, the
       transpose among them
   * - DR-6
     - Eight E4M3 products of the largest magnitude and one sign reach 8 x
       225 x 2^20 = 1.89 x 10^9 in the window, above 2^30.
     - Minor
     - The adder tree is 32 bits wide and signed.
     - fp8_e4m3, with eight largest products of one sign
   * - DR-7
     - A fill of A0 for the next job while the current job still read A0
       left word 255 unwritten after a one-cycle gap in the fill, and the
       next job read stale A.
     - Serious
     - Each buffer has a full flag, set by its last beat and cleared by the
       release of its last pass. A beat for a full buffer waits.
     - buffers
   * - DR-8
     - With the sequencer idle in reset, result valid flags behind a closed
       clock gate saw no edge and stayed unknown, and in mid-traffic they
       kept stale results.
     - Serious
     - Every clock gate is open while its domain is in reset.
     - Four-state simulation after reset, reset_clk with results pending
   * - DR-9
     - An APB rewrite of a pattern spans about 230 clk cycles and lands on
       cycles that vary by one, so a pass on that pattern gave results that
       no model could predict.
     - Moderate
     - A pattern in use cannot be changed. The wait first chosen became an
       error response (DR-19).
     - patterns
   * - DR-10
     - An APB write fell between the sequencer's counter read and its
       write-back, and a 64-bit counter written as two words could be
       advanced between them.
     - Moderate
     - The sequencer holds the seed SRAM from read to write-back, and a
       counter write is staged and committed with its high word.
     - seeds, which races counter writes against passes and reruns a pass
       from the restored counter
   * - DR-11
     - ``cmd_ready`` was still high at the edge where the queue cleared, so
       a command was taken and lost.
     - Moderate
     - A domain is in reset while its synchronized reset is asserted, and
       that signal forces every ready low. The crossing between the clocks
       is a four-phase handshake, which survives either reset alone.
     - reset_clk, reset_apb, each with valid held high and an access in the
       first cycle after the reset
   * - DR-12
     - Sizing the area outside the tiles at 46% gave a 373 x 233 um die and a
       79 um band, shorter than a B SRAM with its halos (88 um).
     - Serious
     - The B SRAMs and the routing beside them set the band at about 110 um,
       the die follows, and the 46% applies to the band.
     - Floorplan run with its macro placement, utilization check
   * - DR-13
     - With the tile's grid ending on M6, only M6 over the band crossed the B
       SRAMs east to west, 1,312 tracks for about 1,650 nets.
     - Serious
     - The tile's grid ends on M5, so the top routes M6 over both tile rows,
       and the tile's result port is 32 bits wide.
     - Global route of the top without overflow, with its congestion map
   * - DR-14
     - Counted unit by unit, the tile needs 28,000 to 30,000 cells and the
       top 19,000 to 21,000 (about 11,000 in the network), so the estimates
       had no margin.
     - Moderate
     - Cells are counted at the first synthesis, LANES is set from the
       count, and the floorplan is sized from the measured areas.
     - First synthesis (runs/synthesis.rst)
   * - DR-15
     - The last B read released B0, and a waiting scale beat reached the
       tiles' scale store about five cycles later, while the last group still
       had to be scaled with the old scales.
     - Serious
     - A B buffer is released 12 cycles after its last read, and each lane
       takes its scale at the working-register load and carries it with the
       group.
     - buffers
   * - DR-16
     - With the result port stalled, the next pass would overwrite results
       not yet sent, since each accumulator has one result register.
     - Serious
     - The last rotation of a pass is held until every result of the
       previous pass has been sent. Accumulators and generators keep their
       state in the idle slots.
     - backpressure, with a stall of several hundred cycles
   * - DR-17
     - The condition for a full flag was undefined, and either natural choice
       could hang, since BF16 needs no scales and FP8 users may send scales
       last.
     - Serious
     - Scale beats are required in both formats (ignored in BF16). An A
       buffer is full after 66 beats and a B buffer after 528.
     - buffers
   * - DR-18
     - An A buffer had no turnaround time, so two FP8 passes took 513 cycles
       and 256 MACs per cycle could not be sustained.
     - Moderate
     - The next content's first beat waits at the port's head, enters the
       holding register in the cycle of the last read, and is written from
       the next cycle. The sequencer sees the flag as full one cycle early,
       so the first read follows the last write directly.
     - workload (``fp8_macs_per_cycle``)
   * - DR-19
     - An APB write to a pattern in use could block the bus for ever, with a
       queued job waiting for fill and the controller waiting for APB.
     - Serious
     - Such a write ends at once with ``apb_pslverr`` and leaves the pattern
       unchanged. ``STATUS`` shows which patterns are in use.
     - patterns

Reset interlock, release 1.1
----------------------------

Release 1.1 adds an interlock between the two resets as a functional ECO on
release 1.0's routed top. The change was reviewed as the plan was: against
the requirements, the plan and the changed sections alone, by working the
power-up orders, each reset alone at every phase of the handshake, an access
in the first cycle after each release, both resets together with an access
in flight, and scan capture, cycle by cycle. DR-20 is the fault that the
change removes. DR-21 to DR-27 are the review's findings, with the fixes now
in the plan, *ALMADA-DPA interface* and the ECO.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Release 1.0 at power-up with ``rst_n`` released after four clk cycles,
       while ``pclk`` had seen one edge: the clk side saw the undefined
       ``request`` and carried out an access with the undefined held address
       and data, writing a seed or pattern register that no access wrote.
     - Serious
     - ``requests_enabled``, cleared by the clk reset and set once
       ``presetn`` is seen high through a second synchronizer, gates the
       clk side's request. The resets may then be released in either order.
     - four-state check with ``rst_n`` released first (fails on release 1.0,
       passes on 1.1); reset_clk and reset_apb power-up cases
   * - DR-21
     - ``presetn`` going low at the pin 4.9 ns after ``rst_n``, or reaching
       the new synchronizer through the 5 ns bound of the resets, arrived
       after the clk domain left reset. ``requests_enabled`` was then set from
       a stale high, and the undefined request was carried out.
     - Serious
     - The path from ``presetn`` into its clk synchronizer is bounded to one
       clk period, and the interface asks for ``presetn`` low at least two
       clk cycles before ``rst_n`` is released (plan, section Clocks, resets
       and modes).
     - sign-off timing of the ECO (the bound is a constraint of the patched
       copy); four-state check with ``rst_n`` released first
   * - DR-22
     - ``rst_n`` alone while the acknowledge was in flight, in a handshake
       whose acknowledge the clk reset clears: the access was carried out a
       second time.
     - Moderate
     - None in the design, whose acknowledge has no reset and stays high
       through a clk reset. The plan and the interface now say so.
     - reset_clk (``rst_n`` alone in mid-traffic with APB accesses in
       flight); the phase of each reset is not swept
   * - DR-23
     - The extra cycle of a waiting access after a clk reset was stated only
       against release 1.0, and the plan said that either reset alone
       behaved as before.
     - Minor
     - The interface gives the edge at which a waiting access is taken, and
       the plan names the extra cycle.
     - reset_clk (the waiting access is carried out once); the latency
       itself is not measured
   * - DR-24
     - The port table called the resets' assertion asynchronous, while every
       register resets synchronously behind a synchronizer, so a reset with
       its clock stopped has no effect.
     - Minor
     - The port table and the integration notes say that the clock must run
       while a reset is low.
     - no test (a statement of use)
   * - DR-25
     - The release of ``presetn`` rests on the pclk domain having cleared
       ``request`` before the clk side sees the pin rise, and the plan did not
       show the margin.
     - Minor
     - The plan gives the argument: ``request`` clears at least one ``pclk``
       cycle before the rise, and the clk side uses the rise through a
       register three edges later.
     - four-state check; reset_apb power-up cases at several spacings
   * - DR-26
     - The plan did not say how the three new flops are scanned.
     - Minor
     - They are scan flops on the chain of the request synchronizer, with
       the new synchronizer's first stage feeding only its second stage.
     - scan shift check on the ECO's netlist; sign-off crossings
   * - DR-27
     - A counter write split by a clk reset (``SEED_LOW`` before it,
       ``SEED_HIGH`` after) writes a cleared low word, while the interface
       said only that seed counters are kept.
     - Minor
     - The interface says that a clk reset clears ``SEED_SELECT`` and the
       staged word, so such a write must start again.
     - no test (release 1.0 behaviour, now stated)

Checked and held
----------------

The reviewers also recomputed the following budgets and found them met: the
B path's worst cycle (about 400 ps of 1,141 ps), the A broadcast to the
farthest tile (about 400 ps), the clock insertion delay to the northeast tile
(470 to 550 ps of 600 ps), the port windows with registered outputs, the pin
counts of the west edge and of the tile's edge, and the tile's IR drop. These
figures are estimates made before synthesis.
