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
