Flat timing across the levels
=============================

``scripts/flat_timing.tcl`` times the whole engine flat: the top's netlist
with the four ``ntt_stage_pair`` instances and ``u_entry`` linked to their
own netlists, each level's parasitics read for its instances
(``read_spef -path``), and the top's constraints in one mode and at one
corner a session. The netlists and SPEF files are written from each level's
saved database by ``scripts/flat_export.tcl``. Routed stages are extracted
with the platform's rules, and earlier stages get the placement's wire
model, so their figures are estimates. The kit has one set of extraction
rules, so the slow and the fast corner read the same parasitics. The banks
and register files have only a typical view.

Each bus of the bus plan is reported as segments, named by the partition
pins that its paths pass or by the registers and RAM pins at its ends, with
setup and hold WNS, TNS and the number of endpoints. A session fails on any
segment with negative slack, on a missing file, on a segment that matches no
pin or path, and on an unparsed report. The latency and skew of the clock
at every partition's port registers follow the segments, once the clocks
are propagated. Reports go to ``build/flat/RUN/report.txt`` with the
segments and latencies as CSV beside it.

Runs
----

Both runs were made on the databases as they stood at 20:50 UTC, while the
top and the entry were still being placed and routed.

.. list-table::
   :header-rows: 1

   * - run
     - ``falaise_ntt``
     - ``ntt_stage_pair``
     - ``ntt_entry``
     - clocks
   * - flat-newest
     - 3_place (20:42), estimated
     - 6_final (20:50), extracted
     - 4_cts (20:14), estimated
     - ideal, the top has no tree
   * - flat-top-grt
     - 5_1_grt (20:29), estimated
     - 6_final (20:50), extracted
     - 4_cts (20:14), estimated
     - propagated

Note that the top's 5_1_grt database is older than its 3_place, so the
second run pairs an earlier top with the present partitions. Worst slack
in ps per segment, setup in the functional mode at the slow corner and hold
at the fast corner:

.. list-table::
   :header-rows: 1

   * - segment
     - flat-newest setup
     - flat-newest hold
     - flat-top-grt setup
     - flat-top-grt hold
   * - west stations to entry
     - -133.0
     - 99.3
     - -338.4
     - 63.5
   * - entry to S0
     - 146.0
     - 175.1
     - 48.4
     - 88.8
   * - S0 to S1, S1 to S2, S2 to S3 (worst)
     - 450.3
     - 63.6
     - 171.7
     - 20.3
   * - twiddle entry to S0
     - 174.4
     - 194.6
     - 80.0
     - 82.6
   * - twiddle entry to S3
     - -50.0
     - 273.9
     - -363.3
     - 175.3
   * - twiddle page write (worst pair)
     - 5.9
     - 88.6
     - -8.9
     - 52.4
   * - S3 return to entry
     - -157.5
     - 334.9
     - -534.9
     - 308.2
   * - entry to bank-side registers
     - 65.6
     - 42.5
     - -123.7
     - 39.5
   * - bank-side registers to banks
     - 66.6
     - -12.2
     - -74.4
     - 20.3
   * - bank read data to entry
     - 131.8
     - 74.8
     - -88.2
     - 55.5
   * - S3 to east station
     - 440.7
     - 38.4
     - 91.7
     - 33.0
   * - reset to partitions
     - 13.0
     - 122.6
     - -249.9
     - 180.3
   * - whole design
     - -735.7
     - -12.2
     - -649.9
     - 10.1

In flat-newest, 3 segments miss setup (west stations, twiddle to S3, return)
and one misses hold at the fast corner in both modes::

    bank-side registers to banks   hold       1536      76     -12.2      -558.3  FAIL

In flat-top-grt, 15 segment checks miss setup at the slow corner and one
(the return, -142.7 ps) at the fast corner. The shift mode meets every
segment at both corners there. The twiddle bus and the return bus miss by
the most, and get worse with the distance from the entry (S1 -113.1, S2
-236.1, S3 -363.3 ps), which is the bus plan's known risk on these two
buses. The page writes inside the routed stage pair miss by 8.9 ps only
when its tree hangs on the top's. Clock latency at the port registers in
flat-top-grt, functional mode, slow corner:

.. list-table::
   :header-rows: 1

   * - instance
     - port registers
     - latency (ps)
     - skew (ps)
   * - ``u_stage_pair0`` to ``u_stage_pair3``
     - 532 to 569 each
     - 821.8 to 845.7
     - 14.5 each
   * - ``u_entry``
     - 7558
     - 777.3 to 807.7
     - 30.4
   * - all partitions
     - 9797
     - 777.3 to 845.7
     - 68.4

What was not checked
--------------------

- No level had a routed top, so no figure here rests on extracted
  parasitics at every level. Every figure is an estimate until the top and
  the entry route.
- Between 789 and 797 drivers have no parasitics in each session, mostly
  unloaded nets and tie cells (listed in ``*_unannotated.txt``). In each
  stage pair the tie net named ``scan_out[0]`` gets the port's annotation,
  because the netlist renames it.
- The top's chains are not stitched yet, so its scan inputs drive no
  register in these runs.

Test
----

``make test-flat-timing`` runs the small case in ``tests/cases/flat``, whose
levels hold a few registers on every segment. It meets as written, fails
without the entry's SPEF, and fails with 600 ps of setup uncertainty::

    good case: passes
    missing SPEF: fails as it must
    tightened clock: fails as it must
    S0 to S1                       setup         1       1     -43.0       -43.0  FAIL

Commands::

    make -f scripts/flat.mk flat-timing STAGE=newest
    make -f scripts/flat.mk flat-timing STAGE=newest STAGE_falaise_ntt=5_1_grt
    make -f scripts/flat.mk test-flat-timing
