The top's ECO without electrical repair on a clean routed top
==============================================================

Run ``signoff-4-top`` timed the APB read path of ``u_apb`` (a pclk access
register to a clk response register, bounded to one clk period of 1,176 ps
by the crossing constraint) at 49.9 ps of setup slack at SS, the top's worst.
Run ``signoff-2-top`` had left more than 89.5 ps there. The layout
``eco-3-top`` was rebuilt from commit d332d8c in a folder of its own, and
sign-off's timing run on it gave this path 116.2 ps, so the path lost 66 ps
between the two layouts.

Cause
-----

Both paths run the same way: from ``u_apb`` at x = 108 um east along the band
to the address decode by the network at x = 252 um, and back west to the
response register, about 300 um of wire. The wires of the worst path in
``eco-4-top`` routed within 5 to 20% of their bounding box, so they did not
detour round the M8 and M9 stacks that ``eco-4-top`` added.

The loss came from the ECO stage. Its ``repair_design`` ran on every routed
top, although the routed timing found no slew, capacitance or fanout miss at
either corner, and only hold was short of its margin. It took the flow's own
setup slack from 137.3 ps after routing to 20.9 ps (127.0 to 24.3 ps in
``eco-3-top``) and inserted 159 buffers for long wires and for nets over the
tiles. On this path it put small RVT buffers on the long wires:

.. list-table::
   :header-rows: 1

   * - Cell (``eco-4-top``, signoff-4-top at SS)
     - Drives
     - Delay
   * - ``load_slew44852`` (BUFx2_ASAP7_75t_R)
     - 63 um, 14.5 fF, 120 ps slew
     - 66.6 ps
   * - ``max_length44821`` (BUFx3_ASAP7_75t_R)
     - 19.5 um, 6.6 fF
     - 85.0 ps
   * - ``load_slew44934`` (BUFx3_ASAP7_75t_R)
     - 27 um, 7.2 fF
     - 66.9 ps

``eco-3-top`` had the same kind of buffers on its worst APB path (three
BUFx2_ASAP7_75t_R in a row, 116.5 ps). In ``eco-4-top`` they fell on longer
wires, which the changed grid and global route of that layout gave.

Fix
---

The ECO now runs ``repair_design`` only when the routed timing misses a slew,
capacitance or fanout limit (``flow/dpa_top/eco.tcl``). Hold repair and the
setup repair stay as they were. Rebuilt with eight threads, the routed top
equals ``eco-4-top`` (137.3 ps at SS, 1.4 ps of hold at FF in the flow's
timing), and the ECO of run ``eco-5-top`` added 258 hold buffers and nothing
else::

    timing: routed, 0 slew, 0 capacitance and 0 fanout violations
    eco: repairing hold margin at FF
    timing: eco at SS, setup wns 137.3 ps tns 0.0 ps, hold wns 10.1 ps tns 0.0 ps
    timing: eco at FF, setup wns 323.4 ps tns 0.0 ps, hold wns 6.1 ps tns 0.0 ps
    timing: eco, 0 slew, 0 capacitance and 0 fanout violations

Sign-off's timing of ``eco-5-top`` (run sig-eco5, ``--only
timing,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-4-top (signoff-4-top)
     - eco-5-top (sig-eco5)
   * - Worst setup, func at SS
     - 49.9 ps (``u_apb`` crossing)
     - 150.4 ps (``u_result``, tile 1 to ``res_data``)
   * - Worst APB crossing, SS
     - 49.9 ps
     - 209.7 ps
   * - Worst hold, FF
     - 6.4 ps
     - 6.4 ps
   * - ECO buffers
     - 159 repair and 254 hold
     - 258 hold
   * - Cell area (flow)
     - 7,253.4 um²
     - 7,244.5 um²

The tile's ECO runs ``repair_design`` too, but it inserted nothing on the
tile, so its script was left as it is.
