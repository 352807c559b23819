Stages keyed on content alone
=============================

Every stage of the build leaves a stamp ``build/LEVEL/STAGE/done-KEY``, where
the key is a hash over the stage's input files and settings and holds the key
of the stage before it. Run ``make-1`` checks that make now takes a stage as
current whenever its stamp exists, whatever the dates of the files in
``build/``.

Cause
-----

The stamp rules still listed the earlier stamps as normal prerequisites, so
make compared dates between stages. A build folder restored by copy has its
dates out of order, and make redid stages whose inputs had not changed. On the
release build, in a fresh checkout of f1ad5ad, ``make -n tile-views top-views
eco-views`` listed these stages::

    echo "layout of dpa_top: final"
    echo "layout of dpa_top: views"
    echo "ECO: views"

The top's final stamp was older than the stamps of the tile's views and the
top's ECO stage. The ECO's views had never been built in that folder, so that
stage was due in any case.

Fix
---

Earlier stamps are now order-only prerequisites (after ``|``) in every stamp
rule: synthesis of the ECO's copy, floorplan, global placement, placement,
the tile's abstract, clock tree, routing, ECO, final stage and views of both
levels, and the ECO's patch, final stage and views. A missing stamp is still
built first, and its date is never compared. Synthesis and the ECO's source
copy have no earlier stamp. The netlist target of ``make equiv`` waits on the
synthesis stamp the same way.

Two targets had no key. ``make views`` wrote the hand-off set every time, and
now leaves ``build/handoff/done-KEY``, keyed on the views of the tile and top that it hands off,
the hand-off scripts and the clock limits. The model check built its binary by
date, and now leaves ``build/model/done-KEY``, keyed on its sources, its make
file and the simulator's version.

Some keys missed inputs that their recipes read, and now take them:

.. list-table::
   :header-rows: 1

   * - Key
     - Added input
   * - Top's clock tree stage, and so every later stage of the top
     - ``flow/dpa_top/config.mk``, which holds these stages' recipes
   * - ECO's netlist patch, and so the ECO's final stage and views
     - ``flow/dpa_top-eco/config.mk``, the macro list and the Liberty files
       that the patch reads
   * - ECO's source copy
     - Every file of ``rtl``, ``tb``, ``tests`` and ``constraints`` that the
       copy takes (``tb/kit_cells.v`` was missing before)

The keys of both levels' layout hash ``flow/layout.mk`` and
``tools/tools.mk`` whole. The change to ``flow/layout.mk`` therefore renewed
every layout key, and the layout of both levels, the ECO's patch, final stage
and views and the hand-off set were built once more. This was kept on
purpose: keying each stage on the text of its own recipe would save a rebuild
after a later edit of a make file, but would make every key harder to follow.
``tools/`` was not changed, so both synthesis keys and the ECO's synthesis key
kept their values and synthesis did not run.

Runs
----

The build folder was a copy of the release build. It was brought up to date
with the new keys in 21 min 27 s of wall time (45 min 37 s of CPU)::

    make tile-views top-views eco-views views THREADS=4

The thread count is part of the layout keys, so every later ``make -n`` below
names ``THREADS=4``. The routed figures equal those of the release build, and
the final DEFs of the tile, the top's ECO stage and the ECO's top are the same
bytes::

    route: figures wns_ps 0.0 tns_ps 0.0 hold_ps 6.0 drc 0 area_um2 5131.1
    functional_eco: figures wns_ps 0.0 tns_ps 0.0 hold_ps 6.1 drc 0 area_um2 7247.9 cells_added 597 ...
    handoff: 41 files in build/handoff
    handoff: PASS

Dates were then set in reverse stage order, so that each stage is older than
the one before it::

    for stage in handoff dpa_top-eco/views ... dpa_tile/floorplan dpa_tile/synth model; do
      find build/$stage -exec touch {} +; sleep 1.1
    done

In a second fresh checkout with the same build folder, nothing is due::

    $ make -n tile-views top-views eco-views views THREADS=4
    echo "tile views are current in build/dpa_tile/views"
    ls build/dpa_tile/views
    echo "top views are current in build/dpa_top/views"
    ls build/dpa_top/views
    echo "ECO views are current in build/dpa_top-eco/views"
    echo "hand-off set is current in build/handoff"

``make -n model-check`` lists only the model's run, not its build.

.. list-table::
   :header-rows: 1

   * - Fresh checkout over a copied build
     - Stages that ``make -n`` lists
   * - f1ad5ad, release build as copied
     - The top's final stage and views, the ECO's views
   * - This change, dates in reverse stage order
     - None

A changed script redoes its stage and the stages after it. In a scratch
checkout, a comment was appended to one script at a time:

.. list-table::
   :header-rows: 1

   * - Script changed
     - Stages that ``make -n`` lists
   * - None
     - None
   * - ``flow/common/route.tcl``
     - Tile route, ECO, final and views, all of the top's layout from the
       floorplan (it reads the tile's views), the ECO's patch, final stage
       and views, the hand-off set
   * - ``flow/dpa_top-eco/functional_eco.tcl``
     - The ECO's final stage and views, the hand-off set
   * - ``flow/dpa_top/clock.tcl``
     - The top's clock tree, route, ECO, final and views, the ECO's final
       stage and views and the hand-off set, but no stage of the tile

Synthesis was listed in none of these.

A missing stamp is a bad input, and its stage is listed::

    $ mv build/dpa_tile/route/done-211835a840526298 /tmp/
    $ make -n tile-views top-views eco-views views THREADS=4
    echo "layout of dpa_tile: route"
    touch build/dpa_tile/route/done-211835a840526298

The same holds for the ECO's patch and the tile's synthesis. The later
stages are not listed, because their stamps exist and their keys have not
changed. To redo a stage and the stages after it, you delete their stamps
(or their folders) together.

Not tested
----------

No stage was run after a script change, only ``make -n``. The project's
checks and sign-off were not run, because they are phony targets with no
stamp and run every time. The equivalence target's netlist rule was read but
not run. Inputs outside the checkout are named but not hashed: the PDK's
libraries, LEFs and GDS, ``/opt/signoff/sdc.tcl``, which the constraints
source, and the tools themselves. The synthesis recipe in the top make file and
the ECO's source copy and synthesis recipes are not part of any key.
