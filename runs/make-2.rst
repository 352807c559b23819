A dry run that runs nothing
===========================

Run ``make-2`` checks that ``make -n signoff`` prints the sign-off's commands
and starts no sign-off run, check or build.

Cause
-----

GNU make runs every recipe line that holds ``$(MAKE)`` even under ``-n``, so
that a recursive make can print its own commands. The recipes of ``signoff``,
``signoff-1.1``, ``checks-eco`` and ``checks-rec`` were each one shell line,
joined by backslashes, in which the sign-off runs or the floorplan check stood
beside ``$(MAKE) -k checks-rec`` or a recursive check. Under ``-n`` make ran
that whole line. Releases 1.1 and 1.2 recorded two such starts
(``runs/release-2.rst``, ``runs/release-4.rst``).

Fix
---

Each step now stands on a line of its own, and no line that runs a sign-off,
a check or a build holds ``$(MAKE)``. A failed step writes its name to the
run's list, ``build/steps/TARGET.failed``, the next steps still run, as with
``make -k``, and the last line fails and names the steps when the list is not
empty (``steps_begin``, ``step_failed`` and ``steps_end`` in the
``Makefile``). The lines that call make hold only the call and the note of its
failure; under ``-n`` the called make prints its own commands. The clock step
of ``checks-eco`` and ``checks-rec`` now sets ``CLOCK_LEVEL=block``, so that a
missing sign-off run fails there, where it had timed the tile alone and
passed (seen in the run with bad inputs below).

``scripts/dry_run.sh`` is the check, and ``make ci`` runs it first on the new
checkout: it runs ``make -n signoff`` with a bound of 120 s, lists
``build/`` (the CI logs aside) before and after, and fails if make runs out
of time or fails, if the listing changed, or if no printed line starts the
two sign-off runs and the project's checks.

Runs
----

The earlier recipes, over an empty build folder (a copy of the checkout with
the ``Makefile`` and ``scripts/checks.mk`` of commit ea5997d), fail the
check: the sign-off line ran for real, ``signoff run
signoff/dpa_tile-rec.toml`` started its bench, coverage, mutant, power and
timing steps in ``build/signoff/dpa_tile-rec``, and the bound stopped it::

    dry_run: FAIL, make -n signoff ran longer than 120 s

The new recipes, over an empty build folder in a copy of the checkout, print
the whole build, the sign-off runs and the checks, and change nothing::

    dry_run: PASS, make -n signoff printed 288 lines in 21 s and changed nothing in build/

The steps go on after a failure and the target fails with their names. With
every input of ``checks-rec`` pointed at missing files on the command line
(``rec_top_final``, ``rec_tile_final``, ``REC_TOP``, ``REC_TILE`` and
``eco_rtl_replace``, with the check folder under ``/tmp``), every step ran and
failed, and make exited 2 after 39 s::

    checks-rec: failed: floorplan floorplan-verdict scan vt-dpa_tile vt-dpa_top four-state-presetn_first four-state-clk_first clock flat-timing

Before ``CLOCK_LEVEL=block`` was set in that step, the same run left the clock
step out of the list: with no sign-off run of the top it had timed the tile's
database alone and passed.

Over the release build of release 1.2 (``runs/release-5.rst``), in the
clean checkout of commit 68e1831, once ``make signoff
SIGNOFF_FLAGS=--release`` and ``make views`` had ended, ``time make -n
signoff`` finished in 21.6 s of wall time, and the check again::

    dry_run: PASS, make -n signoff printed 63 lines in 20 s and changed nothing in build/

No ``signoff`` process ran afterwards. The 63 lines it printed are in
``runs/make-2-dry-run.txt``, made by ``make -n signoff >
runs/make-2-dry-run.txt`` in that checkout (the timing lines of ``time``
left out). The first seven say that every stage is current; then come the
sign-off runs and the call of ``make -k checks-rec``, whose own steps follow
between its ``Entering`` and ``Leaving`` lines::

    echo "recovered top views are current in build/dpa_top-rec/views"
    mkdir -p build/steps && rm -f build/steps/signoff.failed
    signoff run signoff/dpa_tile-rec.toml -j 12  || echo "dpa_tile-rec" >> build/steps/signoff.failed
    signoff run signoff/dpa_top-rec.toml -j 12  || echo "dpa_top-rec" >> build/steps/signoff.failed
    make -k checks-rec || echo "checks-rec" >> build/steps/signoff.failed
    make[1]: Entering directory '/work/b13'
    ...
    make[1]: Leaving directory '/work/b13'
    if [ -s build/steps/signoff.failed ]; then echo "signoff: failed: $(tr '\n' ' ' < build/steps/signoff.failed)"; exit 1; fi; echo "signoff: every step passed"

The real run of the same recipe, ``make signoff SIGNOFF_FLAGS=--release`` on
that checkout, ran both sign-off runs and every check, and ended with
``checks-rec: every step passed`` and ``signoff: every step passed``.
