Release 1.0's two levels and the reset interlock ECO, signed off from one build
================================================================================

Commit 7c88504 was cloned into a new checkout with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the tile and release 1.0's top
from synthesis to GDS and their views, applied the reset interlock ECO to the
routed top (``runs/eco-6-top.rst``) and built its views, ran the sign-off of
``dpa_tile``, ``dpa_top`` and ``dpa_top-eco`` at ``-j 12``, and then the
project's checks of release 1.0 and of the ECO. The tile and top equal
release 1.0's layouts (signoff-5), and the ECO's DEF equals the one of run
eco-6-top. The run took 2 hours 16 minutes, of which the three sign-off runs
took about 25, 50 and 40 minutes, while a trial sign-off of the ECO shared
the machine for the first 90 minutes::

    SIGNOFF PASS dpa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpa_top-eco: 31 passed; not applicable: antenna, faults, record

The ECO's frozen comparison, goals and equivalence with the patched netlist::

    PASS  frozen       7 of 7 items passed
    PASS  goals        6 of 6 items passed      cells_added 597, cells_moved 0, nets_rerouted 4242
    PASS  equiv        6 of 6 items passed

Every project check passed, from ``make -k checks`` on release 1.0's top and
``make -k checks-eco`` on the ECO's::

    four_state: PASS                            (release 1.0, presetn first, 0 of 382 registers unknown)
    four_state: PASS                            (ECO, presetn first and clk_first, 0 of 383 each)
    scan_shift: PASS                            (release 1.0's top and the ECO's, 36 chains each)
    vt_share: PASS, SLVT is 10.5% of 56167 cells, limit 32%
    vt_share: PASS, SLVT is 11.1% of 56300 cells, limit 32%
    clock_report: PASS at SS FF                 (both tops)
    flat_timing: PASS in func capture shift at SS FF   (both tops)

The run wrote its figures to ``runs/signoff.csv``, where ``dpa_top-eco`` now
has rows of its own, and the file was committed as c472899.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpa_top (release 1.0)
     - dpa_top-eco (release 1.1)
     - Limit
   * - Setup at SS
     - 150.4 ps
     - 150.4 ps
     - 0
   * - Hold at FF
     - 6.4 ps
     - 6.4 ps
     - 0
   * - Flat setup at SS, flat hold at FF
     - 45.2 ps, 6.4 ps
     - 45.2 ps, 6.3 ps
     - 0
   * - Block skew at SS (clock report)
     - 91.0 ps
     - 91.2 ps
     - 100 ps
   * - Placed cells, cell area
     - 56,167, 7,244.5 um²
     - 56,300, 7,247.9 um²
     -
   * - Power (workload)
     - 159.59 mW
     - 159.61 mW
     -
   * - IR drop
     - 1.67%
     - 1.67%
     - 2%
   * - Mutants, control mutants
     - 100%, 95%
     - 100%, 95%
     -
   * - Chain 32
     - 1,858 flops
     - 1,861 flops
     -

Not run here: the release bars, which the release run applies
(``runs/release-2.rst``), and the hand-off set.
