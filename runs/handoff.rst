Hand-off set and its check (handoff-2)
======================================

``make TOOL_THREADS=4 handoff HANDOFF_RUN=handoff-2`` ran on the signed-off builds (sp-eco-9,
en-route-14, top-eco-16) in about three minutes, with every stage of every level up to date.
It wrote the GDS, LEF, Liberty at the slow, fast and typical corners, netlist, SPEF and the
standalone SDC of both modes of every level into ``build/handoff/LEVEL``, and the budgets, the
bus plan, the interface and the integration notes into ``build/handoff/doc``. Each level's
manifest now gives every file's size and SHA-256 with its source, under the commit and the run
that made the set. This run was made from a working tree with the hand-off scripts' changes
not yet committed, which its manifests say.

``make handoff-check`` then timed the top from the set alone, as chip integration reads it: the
kit's cells and the bank RAM's view, the partitions' abstracts and timing views, the top's
netlist, its SPEF and its standalone SDC, each corner and mode in a session of its own::

    handoff_check: slow corner, func mode: setup 0.1 ps, hold 18.2 ps, 0 unconstrained endpoints
    handoff_check: slow corner, shift mode: setup 4311.5 ps, hold 54.1 ps, 0 unconstrained endpoints
    handoff_check: fast corner, func mode: setup 97.2 ps, hold 8.5 ps, 0 unconstrained endpoints
    handoff_check: fast corner, shift mode: setup 4566.3 ps, hold 15.4 ps, 0 unconstrained endpoints

The check fails, as it must, on a set without the entry's slow view (``missing ...
ntt_entry_slow.lib``) and on one whose functional SDC has a 600 ps clock (setup -113.9 ps).

Setup at the slow corner reads +0.1 ps here against +4.8 ps in the top's sign-off (top-full-4).
The set's SPEF is the one that the flow's final report writes with the router's own extraction,
while sign-off extracts with the open extractor, which lumps a long wire's capacitance at its
far end; the two differed by up to 16 ps on the top's long nets before (``runs/signoff_correlation.rst``).
The set's SPEF should come from the open extractor, as the flat export's does; until then the
hand-off timing is 4.7 ps more pessimistic than sign-off on its worst path.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on the same builds from the project's folder,
so that the lock check compares the limits with the specification's copy (the stage pair and
the entry at four jobs side by side, 36 and 42 minutes, the top at six jobs, 88 minutes)::

    SIGNOFF PASS ntt_stage_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ntt_entry: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS falaise_ntt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off from the clean checkout (handoff-3)
--------------------------------------------

In the clean checkout of the release build (``runs/release.rst``, clean-1), after its sign-off
runs, the checkout was brought to commit 3894533, which changes the hand-off scripts and the
documents and no design file, and ``make handoff HANDOFF_RUN=handoff-3`` and
``make handoff-check`` ran there. Every level's manifest names commit
38945339ab65f2f3be954978294a8554df10570f, run handoff-3, and the sign-off run that its
parasitics come from (``build/signoff/make/LEVEL``, verdict PASS).

The new commit changed the tool commands' file, by which synthesis is keyed, so synthesis ran
again for every level and gave the same netlists; the partitions' later stages were up to
date. The top's stages ran again from synthesis, because its partition estimates follow the
partitions' netlists by date (``flow/falaise_ntt/top.mk``), and the rebuilt top's final DEF has
the same SHA-256 as the one that sign-off read (edfbed29a051...), which the hand-off script
checks before it takes sign-off's parasitics: a third build of the same layout.

The set now carries, for every level, the parasitics of its sign-off run and one standalone SDC
a mode and corner written by sign-off's timer. No SDC of the set sources or reads another
file. ``make handoff-check`` timed the top from the set alone::

    handoff_check: slow corner, func mode: setup 4.8 ps, hold 21.4 ps, 0 unconstrained endpoints
    handoff_check: slow corner, shift mode: setup 3062.8 ps, hold 21.4 ps, 0 unconstrained endpoints
    handoff_check: fast corner, func mode: setup 92.1 ps, hold 10.1 ps, 0 unconstrained endpoints
    handoff_check: fast corner, shift mode: setup 3545.0 ps, hold 10.1 ps, 0 unconstrained endpoints

These equal the top's sign-off run of clean-1 to the 0.1 ps shown (slow func +4.815 and
+21.422 ps, fast func +92.107 and +10.109 ps, shift +3,062.8 and +3,545.0 ps). Before, with the
router's own extraction and one SDC a mode written by the router's timer, the set read +0.1 ps
of setup against +4.8; with sign-off's parasitics alone, +6.8 ps and a fast hold of +7.6 ps,
because the router's timer and each corner pick a different budgets' reference register; and
the shift mode read +4,296.6 ps, because the kit's clock gates' conditioned arc left the
registers behind them untimed (``doc/integration.rst``, Hand-off set). On the working build
the check failed, as it must, on a set without the entry's slow view (``missing ...
ntt_entry_slow.lib``) and on one whose slow functional SDC has a 600 ps clock (setup
-109.2 ps).

``make signoff`` itself ended with the hand-off scripts of 8b74642 (step ``handoff``, PASS in
110 s); that set, with one SDC a mode from the router's timer, was replaced by handoff-3.

Hand-off of the range-check ECO's chip (handoff-eco-8)
------------------------------------------------------

``make handoff`` now writes the set of the ECO'd chip (release 1.1): the stage pair as released in
1.0, and the entry and top of the range-check ECO, each with the parasitics of its own sign-off
run. ``make handoff-1.0`` writes the released set into ``build/handoff-1.0``. On the working
build, with the ECO run eco-8 and its sign-off runs in ``build/signoff``
(``runs/eco_range_check.rst``), we ran::

    make TOOL_THREADS=4 SIGNOFF_RUNS=build/signoff HANDOFF_OUT=build/handoff-eco-8 HANDOFF_RUN=handoff-eco-8 \
      handoff-ntt_stage_pair handoff-ntt_entry handoff-falaise_ntt handoff-areas handoff-docs
    make TOOL_THREADS=4 SIGNOFF_RUNS=build/signoff HANDOFF_DIR=build/handoff-eco-8 handoff-check

The set went to a scratch folder, so that the released set in ``build/handoff`` stayed. It was
written twice, the second time after the area record's note on the released stages was
reworded, and the second run took 23 minutes with its check. ``make handoff`` itself was not
run, because it runs the ECO's steps first and the entry's step would have run again on a
changed ECO script.

.. list-table:: Sources named by the manifests of handoff-eco-8
   :header-rows: 1
   :widths: 16 28 56

   * - level
     - sign-off run (verdict)
     - layout and views
   * - ``ntt_stage_pair``
     - ``ntt_stage_pair`` (PASS)
     - the released layout and views in ``build/ntt_stage_pair``
   * - ``ntt_entry``
     - ``ntt_entry_range_check`` (FAIL)
     - the ECO's final layout and views in ``build/eco/range_check/ntt_entry``
   * - ``falaise_ntt``
     - ``falaise_ntt_range_check`` (FAIL)
     - the released layout as the ECO copied it, the GDS merged with the ECO'd entry's, and the
       top's own views and constraints written against the ECO'd entry's views and the released
       stage pair's

Every run had read the level's final DEF and GDS, and the top ECO's run the eight partition views
that the top's manifest lists, by their SHA-256. The entry's and top's area records take
synthesis, floorplan and placement from the released databases and say so. The top timed from
the set reads the top ECO's sign-off figures at every corner and mode::

    corner  mode   figure    hand-off (ps)  sign-off (ps)  difference
    slow    func   setup             4.815          4.815       0.000
    slow    func   hold             21.422         21.422       0.000
    slow    shift  setup          3062.815       3062.815       0.000
    slow    shift  hold             21.422         21.422       0.000
    fast    func   setup            92.606         92.606       0.000
    fast    func   hold             10.109         10.109       0.000
    fast    shift  setup          3545.041       3545.041       0.000
    fast    shift  hold             10.109         10.109       0.000
    handoff_compare: PASS: 8 figures within 0.1 ps of build/signoff/falaise_ntt_range_check/report.json

Setup and hold pass on eco-8, although the entry misses setup by 219.1 ps in its own sign-off.
That path lies inside the entry, and the top reads it only from the entry's slow view, as the
minimum period of ``u_entry/clk`` (933.2 ps against the 714 ps clock, -219.2 ps) and a low pulse
width of -176.2 ps. The check as first written reported neither and passed. It now times the
minimum period and pulse width in every session as well, and on the same set it fails as the
top's sign-off does: -219.203 ps of minimum period and -176.184 ps of low pulse width at
``u_entry/clk`` in the slow functional session, and -134.817 ps of pulse width in the fast one.
The released set still passes, with +5.932 ps of minimum period at ``u_stage_pair0/clk``.

The released set, written with the same scripts into ``build/handoff-1.0``
(``make handoff-1.0-LEVEL`` for the three levels and ``handoff-1.0-areas``, 23 minutes), has the
same GDS, netlists, abstracts, Liberty views and area records as the older set in
``build/handoff``, and the top's SDC differ from those only in their date lines. The partitions'
SDC there are older, one a mode, and its SPEF come from another sign-off run of the same
layouts. The stage pair of handoff-eco-8 equals that of ``build/handoff-1.0`` but for the SDC
dates. ``make handoff-1.0-check`` read the released top's sign-off figures with no difference
(fast functional setup +92.107 ps).

The comparison fails, as it must:

* ``make test-handoff-compare`` passes its case and fails each variant on its finding: a
  tolerance of 0 on a figure 0.030 ps off, a report figure moved by 0.2 ps, a missing figure, a
  run of the entry, a missing report, a missing session, a figure that is not a number and a
  line that is not read;
* ``scripts/handoff_compare.py`` on eco-8's session logs against a copy of the top ECO's report
  with the slow shift hold lowered by 0.2 ps: ``hold at the slow corner, shift mode: 21.422 ps
  against 21.222 ps in sign-off``;
* ``make handoff-check HANDOFF_DIR=build/handoff-1.0``, the released set against the ECO's top
  run: ``setup at the fast corner, func mode: 92.107 ps against 92.606 ps in sign-off, 0.499 ps
  apart``, and make stopped with an error.

The hand-off script failed, as it must, on the ECO's top with the released entry's views (``the
sign-off run did not read build/ntt_entry/views/ntt_entry.lef`` and the three Liberty views), on
a copy of the top ECO's report that gives the top's GDS the released top's SHA-256 (``6_final.gds
is not the file that the sign-off run read``), and on the entry with the stage pair's folder for
its earlier stages (``released.odb is not ... 6_final.odb``).

Not run: ``make handoff`` and ``make handoff-1.0``, which build first, the set in
``build/handoff``, and ``make signoff``, whose last steps now write the ECO'd chip's set and run
the hand-off check on it (seen only in ``make -n signoff``). The released set is not written by
``make signoff`` any more, because its top takes as long as the ECO'd chip's.

handoff-eco-21
--------------

The ECO'd chip's set of run eco-21 (``make handoff-LEVEL`` for the three levels, ``handoff-areas``
and ``handoff-docs`` with ``SIGNOFF_RUNS=build/signoff``, into ``build/handoff``, about 18
minutes), from the entry's and the top's sign-off runs of eco-21. ``make handoff-check`` timed the
top from it alone and read the top ECO's sign-off figures at every corner and mode within 0.1 ps::

    corner  mode   setup (ps)  hold (ps)  min period (ps)          min pulse width (ps)
    slow    func        4.815     21.422  5.932 u_stage_pair0/clk  215.594 u_entry/clk
    slow    shift    3062.815     21.422  4291.932                 2358.594
    fast    func       91.389     10.109  226.632 u_entry/clk      261.863
    fast    shift    3545.041     10.109  4512.632                 2404.863
    handoff_compare: PASS: 8 figures within 0.1 ps of build/signoff/falaise_ntt_range_check/report.json

The set was written from a working build, not from the clean checkout of a release run.

handoff-clean-2
---------------

The ECO'd chip's set of the release run clean-2 (``runs/release.rst``), written by ``make signoff``
in a clean checkout of 29659b3 from the sign-off runs of that checkout (step ``handoff``, 847 s).
Its netlists, LEF abstracts and Liberty views are the files of handoff-eco-21; its GDS, SPEF, SDC
and area records differ from them only in their date lines and records, and the stage pair's
typical-corner SDC lists the same three register-file derates in another order. ``make
handoff-check`` (step ``handoff-check``, 94 s) timed the top from it alone and read the first top
ECO run's figures of clean-2 at every corner and mode with no difference (4.815 ps of setup and
21.422 ps of hold at the slow corner in the functional mode, 91.389 and 10.109 ps at the fast one).

handoff-clean-3
---------------

The shipping chip's set of release 1.2, written in the clone of the release run clean-3
(``runs/release.rst``) at commit 3c0637b by the ``handoff`` step of ``make signoff`` with
``HANDOFF_RUN=handoff-clean-3`` (980 s), from the sign-off runs of that clone. Every manifest
names the chip ``release 1.2 (the range-check ECO on release 1.0)``, the commit and the run; the
stage pair's names its run ``ntt_stage_pair`` (PASS), the entry's ``ntt_entry_range_check``
(FAIL, on the listed rerouted-net goal) and the top's ``falaise_ntt_range_check`` (FAIL, on the
listed level check).

The netlists, LEF abstracts and Liberty views are the files of release 1.1 (netlists of the top
aa5dfb7f1f94, the entry 634dad08cb2f). The shift mode's standalone SDC of every level now times
``scan_en`` from its budget, 1.0 ns at the top's port and 2.0 ns at a partition's, and hold from 0
ns, with no case analysis on it; the functional SDC still hold it at 0. The top's area record
takes synthesis, floorplan and placement from the released databases and the final layout from
the ECO's folder, and says so. Its ``doc`` folder holds the documents of 3c0637b, whose
integration notes still named the set release 1.1; the commit that records this set corrects them.

``make handoff-check`` (step ``handoff-check``, 129 s) timed the top from the set alone and read
the top's sign-off run of the same clone at every corner and mode with no difference::

    corner  mode   setup (ps)  hold (ps)  min period (ps)          min pulse width (ps)
    slow    func        4.815     21.422  5.932 u_stage_pair0/clk  215.594 u_entry/clk
    slow    shift     792.427     21.422  4291.932                 2358.594
    fast    func       91.389     10.109  226.632 u_entry/clk      261.863
    fast    shift    1938.064     10.109  4512.632                 2404.863
    handoff_compare: PASS: 8 figures within 0.1 ps of build/signoff/make/falaise_ntt_range_check/report.json

Shift-mode setup reads +792.4 ps at the slow corner and +1,938.1 ps at the fast one, from
``scan_en`` to the entry's ``scan_en`` pin and to ``scan_out[37]``; the sets of 1.1, with
``scan_en`` held at 1, read +3,062.8 and +3,545.0 ps.
