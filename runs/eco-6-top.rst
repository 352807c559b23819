The reset interlock as a functional ECO on the routed top
=========================================================

Release 1.1 adds ``requests_enabled`` and a synchronizer of ``presetn`` into
the clk domain to the APB slave (DR-20, DR-21). The change is the patch
``eco/reset_interlock.patch`` to a copy of the sources, and the stage
``make eco-final`` brings it into release 1.0's routed top
(``build/dpa_top/eco``, before fill). Run ``eco-6-top`` is that stage on the
build of release 1.0, rebuilt from commit 8ee5019's sources.

Patch
-----

Synthesis of the patched copy with the release's script and settings gives a
netlist in which 70% of the gates differ in structure from release 1.0's,
although the logic is the same outside the APB slave, so a structural match
of the two netlists found only 3,935 of 13,600 gates. The patch is therefore
found by function (``flow/common/netlist_patch.py``): both netlists are
simulated on 65,536 random states with the same values at ports, registers
and blocks, every endpoint that the new registers reach or whose value
differs takes the new cone, and the cone is copied back until it meets a net
of release 1.0 with the same values and no new register behind it.

=================================  =====
Patch figure (``patch.rpt``)       Count
=================================  =====
Gates added                        229
Flops added (scan twins)           3
Old nets read                      393
Old endpoint pins given a new net  84
=================================  =====

The endpoints are ``acknowledge``, ``pattern_armed``, ``response_data``,
``response_error``, ``seed_low`` and ``seed_select`` in ``u_apb``, and
``cmd_ready_q``, ``seed_enable``, ``seed_grant`` and ``seed_write`` in
``u_seq``. Sign-off's equivalence check against the patched netlist decides
whether the patch is right.

Layout
------

The stage adds the cells, sweeps the 464 old cells that drove only the old
cones, stitches the three flops into the chain after the request
synchronizer, places each new cell at the middle of its pins, legalizes with
every start cell locked, repairs the new nets alone, routes incrementally,
fills and streams the GDS. A check after each step stops the stage if a start
cell moved.

Four trials on the way decided the steps:

* The first, on an earlier build, left the patched read path (``u_apb``'s
  access register at x = 108 um, the decode at x = 252 um and back to the
  response register at x = 87 um) at 35.9 ps with eight slew misses, because
  the synthesis' X1 gates drove the long wires that the old path had covered
  with SLVT buffers. Repair with every start cell and old net held fixed the
  slews. Setup repair could not reach the path, since it stops at the block's
  worst ends, which are held. The new cells now take the SLVT flavour, which
  keeps their footprint.
* Connecting up to six new loads to the root of the reset tree slowed every
  reset path. 19,000 endpoint checks lost more than 2 ps, and ``fill_ready``
  lost 42 ps. Every old net whose new load lies more than 10 um from its
  driver is now read through a buffer beside the driver (276 of them).
* ``repair_design`` moved seven start cells to make room for its buffers,
  although they were held. The start cells are now locked during repair too.
* The first new flop's scan input hung on an old net, which hold repair may
  not touch, and was left with 3.2 ps of hold at FF. It is fed through a
  buffer of its own now.

The incremental global route leaves one to five gcell edges one or two tracks
over capacity, all at the decode column (x = 252 um, y = 100 to 104 um). The
stage allows eight, and the detailed router ended with no violation.

Result
------

The stage in the clean checkout of commit 7c88504 (run signoff-6) wrote a
DEF equal byte for byte to the one in the working build::

    functional_eco: 232 cells added, 3 of them flops
    functional_eco: 464 old cells removed
    functional_eco: chain now runs u_apb.u_request_sync.second$_DFF_P_ -> u_apb.u_presetn_sync.first$_DFF_P_ -> u_apb.u_presetn_sync.second$_DFF_P_ -> u_apb.requests_enabled$_DFFE_PP_ -> u_apb.response_data\[28\]$_DFFE_PP_
    functional_eco: 276 far old nets read through a buffer beside their driver
    functional_eco: 597 cells added after repair
    functional_eco: 5 gcell edges over capacity after the incremental global route
    functional_eco: 0 violations left by the detailed router
    compare_endpoints: setup at SS, worst slack outside the patch 137.3 -> 137.2 ps
    compare_endpoints: hold at FF, worst slack outside the patch 6.1 -> 6.1 ps

Sign-off's frozen comparison against ``build/dpa_top/eco/dpa_top.def``:

===============  ========  ====================================
Frozen figure    Value     Goal
===============  ========  ====================================
cells_added      597       at most 750
cells_removed    464       listed under ``except``
cells_resized    0
cells_moved      0         0
nets_rerouted    4,242     at most 7,000
===============  ========  ====================================

The first bounds, 300 cells and 1,000 nets, were set from the patch's own
cells and nets before any layout. They did not count the isolating buffers,
which a later trial showed to be needed, nor the nets that the detailed
router reworks beside the ones it routes, and both were missed. The goals in
``signoff/dpa_top-eco.toml`` give the bounds that replaced them and their
derivation.

The margin of the paths that the ECO does not touch, as release 1.0's
sign-off (signoff-5-top) and the ECO's (signoff-6-eco) measured it, and as
the project's flat timing and clock report of both levels measured it:

=================================  ===========  ===========  ======
Figure                             Release 1.0  Release 1.1  Change
=================================  ===========  ===========  ======
Top setup, SS (sign-off)           150.4 ps     150.4 ps     0.0
Top hold, FF (sign-off)            6.4 ps       6.4 ps       -0.1
Flat setup, SS                     45.2 ps      45.2 ps      0.0
Flat hold, FF                      6.4 ps       6.3 ps       -0.1
Block skew, SS                     91.0 ps      91.2 ps      +0.2
=================================  ===========  ===========  ======

No figure moved by more than 2 ps. Inside those bounds, single endpoints did
move: the flow's timing of the start and final databases
(``build/dpa_top-eco/final/compare_endpoints.txt``) shows 19,177 endpoint
checks outside the patch that lost more than 2 ps, the largest 38.4 ps of
setup at SS on a scan input with 945 ps to spare, 29.9 ps of hold at SS on a
scan enable with 193 ps, and ``fill_ready`` 172.5 to 147.9 ps. They lie on nets beside the decode that the detailed
router rerouted, and on old nets that now carry a buffer of the patch. No
such endpoint came within 130 ps of setup or 6 ps of hold, and none was
traced further.

Not checked
-----------

The patch's correctness rests on sign-off's equivalence check against the
patched netlist, which passed. The random simulation that finds the patch
decides only which cells are copied, not whether the result is right. The
isolating buffers and the router's detours cost area and wire that no goal
limits beyond the frozen figures.
