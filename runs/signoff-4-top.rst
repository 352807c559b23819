Sign-off of both levels on the bump pads
========================================

The three layouts of ``signoff-1-top`` to ``signoff-3-top`` met every check
of the top but the static drop, which fed each bump as a single point on one
M9 strap. That puts about 6 mA a bump into one spot of a strap 1.9 um
wide, at sign-off's 0.4 ohm a square for M9. A bump's pad spreads its current over every strap beneath it, so
the feed model now gives each bump a round pad 16 um across, smaller than a
60 um pitch usually carries, and feeds every M9 strap of its net under the
pad at points at most 4 um apart (``flow/dpa_top/bump_points.py``, written
into ``signoff/dpa_top.toml``). The 40 VDD bumps give 495 points and the 40
VSS bumps 362, since the VSS grid starts at the die's corner and its bumps on
the edges feed only their part of the die. The plan's section Power and IR
drop states the model, and the integration guide asks for pads of at least
16 um.

Both levels were rebuilt from commit 53fa819 with eight threads: the tile in
3 minutes to its views, the top in 13 to its views. The layouts equal those of
``route-3-tile`` and ``eco-4-top``. Run ``signoff-3-tile`` was the tile's
whole run on the rebuilt tile, and ``signoff-4-top`` the top's whole run,
both with ``--record``::

    SIGNOFF PASS dpa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  ir           2 of 2 items passed, 1744 s
            note: static, with ideal supplies: VDD at the 495 points of power.sources; VSS at the 362 points of power.sources
    PASS  drc          3 of 3 items passed, 3153 s
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others
            note: 121864 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dpa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's recorded figures came out unchanged. The top's run took 53 minutes
at ``-j 12``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2-top
     - signoff-3-top
     - signoff-4-top
     - Limit
   * - Layout
     - eco-3-top
     - eco-4-top
     - eco-4-top
     -
   * - Feed of each bump
     - a point
     - a point
     - a 16 um pad
     -
   * - Static drop, VDD
     - 2.44% (15.3 mV)
     - 2.30% (14.5 mV)
     - 1.67% (10.5 mV at u_tile2)
     - 2%
   * - Static drop, VSS
     - 3.14% (19.8 mV)
     - 2.42% (15.2 mV)
     - 1.62% (10.2 mV at u_tile4)
     - 2%
   * - Worst SRAM, VDD / VSS
     -
     -
     - 7.9 / 7.4 mV (u_seedmem)
     -
   * - Setup slack, worst mode and corner
     - 89.5 ps
     - not run
     - 49.9 ps (u_apb, func at SS)
     - 0
   * - Hold slack, worst mode and corner
     - 6.3 ps
     - not run
     - 6.4 ps
     - 0
   * - Power at SS, workload run
     - 159.6 mW
     - not run
     - 159.6 mW
     -

The worst nodes are the tiles' supply pins near the middle of each tile, where the
tile draws 11.4 mW through the top's stacks. The tile's own drop
of 0.17% (signoff-3-tile) comes on top, so a tile cell sees at most about
1.8% of the 3%. The SRAMs' power is the plan's estimate, so the drop at
``u_seedmem`` is an estimate too.

The setup slack fell from 89.5 ps on ``eco-3-top`` to 49.9 ps, on the path
from an APB access register to the response register in ``u_apb``. The
flow's own timing of the top gave 137 ps after routing and 21 ps after the
hold repair of the ECO stage. Why this path lost 40 ps against the layout
before was not traced. The project's checks on these layouts are in
``runs/checks.rst``: flat timing gives 45.2 ps of setup at SS and 6.4 ps of
hold at FF, and the block's clock skew is 91.1 ps at SS.

The DRC deck judges a random draw of windows: 267 of the top's 1,334 and 36
of the tile's 99. Runs with ``--only drc`` and other seeds drew more, and
passed with no marker outside the rules that stock blocks break::

    signoff-drc2-tile  --seed 2  PASS  drc  3 of 3 items passed, 557 s
    signoff-drc3-tile  --seed 3  PASS  drc  3 of 3 items passed, 586 s
    signoff-drc2-top   --seed 2  PASS  drc  3 of 3 items passed, 3200 s
    signoff-drc3-top   --seed 3  PASS  drc  3 of 3 items passed, 3009 s

The draws may overlap, so the share of the die that was checked is not
known. The other windows were not checked.

The tile bench of ``tb/tile/`` was then added to the tile's configuration as
an extra bench, and run signoff-4-tile repeated the tile's whole sign-off with
it: ``SIGNOFF PASS dpa_tile``, the recorded figures unchanged, and the mutant
check at 20 of 20 in control logic and 28 of 30 over all modules
(``tb/README.rst``, section Known limits).
