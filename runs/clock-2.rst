Clock tree with the lane columns in place (not kept)
====================================================

Runs ``clock-1`` and ``clock-2`` built the tile's own tree on the placement of
``place-5``, from the clock pin at the middle of the north edge, with clock
wires priced as M4 and M5 and a BUFx12 root. The lane columns of the
floorplan were still in place. ``clock-1`` is the tree builder with its
defaults. ``clock-2`` is a set of trials that resized the 56 clock gates and
bounded the span of a leaf cluster, each with port buffers and repair at the
slow and the fast corner.

In ``clock-1`` the gated registers came last. Every gate's branch had two or
three levels of buffers below an RVT ICGx1, and the scale store's entries
spread their 32 registers over all four lanes::

    [INFO CTS-0901]  Latency 205.5 - 271.7 ps, skew 66.1 ps, largest slew at a register 61.8 ps
    free registers        4921  mean 213.9 ps  max 263.7 ps
    scale store           1024  mean 230.5 ps  max 265.1 ps
    percentiles  0% 199.1  50% 215.2  95% 251.3  100% 265.1 ps

An LVT ICGx2 and a 25 um bound on a leaf cluster brought the skew to 47 ps
and the worst clock slew from 86 ps to 63 ps at SS. The same settings gave
63 ps after a change that only moved a few cells at placement (the RVT XOR
and XNOR cells barred from repair), and other gate sizes ranged from 47 to
91 ps. The tree could not be held below the specification's 80 ps with a
margin that survives small changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock gates
     - Leaf span (um)
     - Skew SS / FF (ps)
     - Mean insertion SS (ps)
     - Worst clock slew SS (ps)
   * - clock-1
     - ICGx1, RVT
     - free
     - 66.0 / 45.3
     - 218.3
     - 61.8
   * - clock-2
     - ICGx1, LVT
     - 20
     - 90.9 / 54.4
     - 222.2
     - 52.1
   * - clock-2
     - ICGx2, LVT
     - 25
     - 47.4 / 39.2
     - 205.9
     - 62.7
   * - clock-2, after a placement change
     - ICGx2, LVT
     - 25
     - 63.3 / 49.8
     - 211.6
     - 68.7

The same columns made the global route overflow at the gaps between them
(``route-2``). Releasing them before the tree, in ``route-3``, cured both,
and the RTL's own ICGx1 gates were kept.
