Routing of the top
==================

The routing stage runs a global route, repairs at SS and FF, routes globally
again and then in detail on M2 to M7. Each global route must end without
overflow. Runs ``route-1-top`` to ``route-3-top`` stopped there, on the
placement of ``place-9-top`` and its variants, with a handful of gcell edges
over capacity, all in one column at the network's east side (x 246 to 252 um)
where the network's outputs and the east B SRAMs' read data meet the wires
that cross the band::

    route-1-top  global route: 13 gcell edges over capacity    (tile's layer shares, fence at 45%)
    route-2-top  global route: 16 gcell edges over capacity    (fence at 40%)
    route-3-top  global route: 1 gcell edges over capacity     (after repair; M2, M4, M6 at full capacity)

The top's layers are far from full (10% used overall). The shares that the
tile keeps back on each layer for the detailed router cost the top its few
crowded gcells, so the top keeps none on its horizontal layers M2, M4 and M6
and 5% on M3, M5 and M7. The band's M5 straps were moved by half a pitch and
the fence lowered to 40% on the way. Wider SRAM channels (8.64 um), a fence at
35%, a placement density of 50% and partial blockages in the SRAM channels
were each tried and made the overflow or the clock skew worse, and none is
kept.

``route-4-top`` then routed the ``place-9-top`` netlist with no overflow and
no violation, and its ECO stage repaired a hold miss of 5.7 ps at FF to
5.6 ps of slack. ``route-5-top`` is the flow from synthesis on the current
RTL, built by ``make top-views``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Violations
   * - Global route, before repair
     - -2.1
     - -11.6
     - 0
     -
   * - Global route, after repair
     - 75.3
     - 0.1
     - 0
     -
   * - Routed and extracted
     - 118.6
     - 1.0
     -
     - 0

The detailed route took 142 s on eight threads and left 901,105 um of signal
wire. Nothing missed after extraction, so the ECO stage kept the routed
database. The hold slack of 1.0 ps at FF was thin, since the repair aims for
6 ps and the extracted wires take most of it back; sign-off's own extraction
gave 1.2 ps.

``route-6-top`` follows ``clock-3-top``. Its first global route overflowed
again at the network's east side (3 gcell edges on M3 and M7, with 5% held
back on the vertical layers), so the top now holds no track back on any
layer. The ECO stage now repairs hold below the 6 ps margin, not only below
zero, and ``eco-2-top`` is the final layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Violations
     - Cell area (um2)
   * - route-6-top, routed and extracted
     - 124.2
     - 0.0
     - 0
     - 7,217.4
   * - eco-2-top, 612 nets routed again
     - 119.2
     - 6.7
     - 0
     - 7,239.4

The detailed route took 322 s, the ECO's 58 s, and 929,949 um of signal wire
stand in that layout.

The denser power mesh of ``signoff-1-top`` came next. Its first try,
``route-7-top``, left 39 violations on M5 at the north band edge, where M8
stacks stood beside the north tiles' pins. With the M8 pitch fitted to the
band (``route-8-top``) the router ended clean, and ``eco-3-top`` is the final
layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Violations
     - Cell area (um2)
   * - route-7-top, routed
     - not timed
     - not timed
     - 39
     - 7,173.9
   * - route-8-top, routed and extracted
     - 127.0
     - 3.7
     - 0
     - 7,226.2
   * - eco-3-top, 919 nets routed again
     - 24.3
     - 5.8
     - 0
     - 7,256.1

The ECO's new wires took the setup slack of one chain output from 127 ps to
24 ps: ``u_tile0/scan_out[1]`` reaches ``scan_out[1]`` on the east edge across
the whole die from the northwest tile. It still meets the clock.
