Release build from a clean checkout (clean-1)
=============================================

The run
-------

Commit 8b74642 was cloned into a new folder whose ``build/`` linked to a new, empty folder, and
``make signoff`` ran there whole, with the thread count that the layouts were made with
(``TOOL_THREADS`` = 4 for synthesis and layout of every level) and the sign-off command at five
jobs a partition and eight for the top. It wrote the test vectors beside the two partitions'
builds, rebuilt every level from synthesis to GDS (the routed-layout ECOs included), wrote the
partitions' views, built the top on them beside the partitions' sign-off runs, ran the top's
sign-off run beside the project's own checks, and wrote the hand-off set. Every sign-off run
used the release bars (``--release``). No step of this run was run again. An earlier clean
run, of commit 8a23ee6 (the same design, with ``make signoff`` still without the release bars),
was stopped by hand after its partitions' builds so that the release run would carry the
release bars; its partitions' final DEFs had the same SHA-256 as those below. The steps, from
``build/signoff/make/summary.txt``::

    make signoff at 2026-12-26 19:23 UTC on 8b74642
    build-ntt_stage_pair         PASS     246 s
    build-ntt_entry              PASS     532 s
    model                        PASS    1574 s
    views                        PASS     132 s
    build-falaise_ntt            PASS     593 s
    signoff-ntt_stage_pair       PASS    1949 s
    signoff-ntt_entry            PASS    2046 s
    scan-shift-ntt_stage_pair    PASS       7 s
    scan-shift-ntt_entry         PASS       6 s
    scan-shift-falaise_ntt       PASS       7 s
    fourstate                    PASS       0 s
    flat-timing                  PASS     108 s
    latency                      PASS       9 s
    floorplan-ntt_stage_pair     PASS       4 s
    floorplan-ntt_entry          PASS       4 s
    floorplan-falaise_ntt        PASS       5 s
    slvt-ntt_stage_pair          PASS       0 s
    slvt-ntt_entry               PASS       1 s
    slvt-falaise_ntt             PASS       0 s
    signoff-falaise_ntt          PASS    3913 s
    handoff                      PASS     110 s
    make signoff: 0 failed, summary in build/signoff/make/summary.txt

``lock`` is not applicable in the clone, since the locked copy of the limits is not beside it;
``signoff lock`` in the project's folder on the same limits files gives ``LOCK PASS`` (0 of 3
locked files missing or changed).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - level
     - verdict
     - checks
   * - ``ntt_stage_pair``
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - ``ntt_entry``
     - SIGNOFF PASS
     - 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   * - ``falaise_ntt``
     - SIGNOFF PASS
     - 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of the three runs equals that of the earlier sign-off runs of the same layouts
(sp-release-1, en-release-1, top-release-1) except the simulators' own run times. runs/signoff.csv
holds these figures; each run's ``record`` check compared it with what the run measured (17 of
17 items passed on every level), so the file stands for clean-1 unchanged. The run table
(runs/runs.csv) has the three levels as sp-clean-1, en-clean-1 and top-clean-1.

The same layouts, built again
-----------------------------

The clean build reproduces the layouts of the working build (made at commit be1a06e with the
same flow, RTL and settings) bit for bit, stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - level
     - file
     - clean-1 (SHA-256, first 12)
     - working build
   * - ``ntt_stage_pair``
     - ``1_synth.odb``, ``3_place.def``, ``4_cts.def``, ``5_route.odb``, ``6_final.def``,
       ``6_final.v``
     - the same for each file (``6_final.def`` e7c0ea18920a)
     - the same
   * - ``ntt_entry``
     - the same six files
     - the same for each file (``6_final.def`` 716ac9422707)
     - the same
   * - ``falaise_ntt``
     - ``3_place.def``, ``5_route.odb``, ``6_final.def``, ``6_final.v``
     - the same for each file (``6_final.def`` edfbed29a051)
     - the same
   * - partitions' views
     - LEF and Liberty at every corner
     - the same
     - the same

Only the GDS files differ, and only in their date records: of the stage pair's 6,192,197 GDS
records, the library's BGNLIB and 231 structures' BGNSTR records hold the time of writing, and
of the top's 25,810,621 records, BGNLIB and 297 BGNSTR. Their geometry is the same. The flow
thus repeats exactly at a fixed thread count; the GDS dates are the one input that changes by
date, and no figure reads them. The routed pictures of both partitions drawn from the clean
build equal the committed ones pixel for pixel.

The hand-off run in the same clone (``runs/handoff.rst``, handoff-3) built the top a third time:
a later commit changed the tool commands' file, by which synthesis is keyed, synthesis of
every level ran again with the same netlists, and the top's partition estimates, which follow
the partitions' netlists by date and not by content, made the top's stages run again. That
build's final DEF is again edfbed29a051. The rebuild cost ten minutes and changed nothing; it
is listed here as the one place where the flow reruns a stage by date.

README figures against this run
-------------------------------

Each figure of the README's table, as the README gave it before this run (from the runs it
named then), against this run. None differs.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - README before (run)
     - clean-1
   * - throughput, 65,536 points back to back
     - 32,960 cycles, 33,152 alternating (testbench ``workload``)
     - 32,960 and 33,152 in each level's sign-off bench
   * - stage pair setup, hold
     - +5.8 ps, +10.1 ps (sp-eco-9)
     - +5.768 ps, +10.075 ps
   * - entry setup, hold
     - +2.9 ps, +7.8 ps (en-route-14)
     - +2.938 ps, +7.839 ps
   * - top setup, hold
     - +4.8 ps, +10.1 ps (top-eco-16)
     - +4.815 ps, +10.109 ps
   * - flat timing, worst setup and hold
     - +2.8 ps setup, +21.4 ps slow hold, +2.2 ps fast hold (flat-route-8)
     - the same: +2.8 ps setup and +2.2 ps fast hold on the twiddle input pins, +21.4 ps slow
       hold east station to output; every segment meets in both modes at both corners
   * - router violations
     - 0, 0, 0
     - 0, 0, 0 (sign-off ``routing``); 0 in each level's routed-layout check
   * - starting utilization
     - 62.0% and 59.9%
     - 61.96% and 59.94% (floorplan logs: 5,843.6 um2 of cells and scan growth over 9,431.6
       um2, and 5,635.4 over 9,402.3)
   * - die areas
     - 13,998, 10,184 and 255,660 um2
     - 13,998.4, 10,183.9 and 255,660.4 um2
   * - SLVT share
     - 4.7%, 13.0%, 14.4%
     - 4.7% of 44,193, 13.0% of 39,512, 14.4% of 35,750 placed cells
   * - IR drop
     - stage pair 0.40%, entry 0.31%, top 2.22% VDD and 2.00% VSS
     - stage pair 0.379% VDD, 0.398% VSS; entry 0.311%, 0.276%; top 2.223% VDD, 1.997% VSS
   * - return and twiddle registers
     - 5 of 7 and 5 of 6
     - 5 of 7 and 5 of 6
   * - outline
     - 716.256 x 356.940 um
     - 716.256 x 356.940 um
   * - size 1
     - ``make bench-size1`` passes
     - passes, 86,072 cycles; ``python3 -m model.check --size 1`` 10 of 10

Cells: synthesized 37,141 (stage pair), 26,659 (entry) and 14,227 (top's own logic); placed
44,193, 39,512 and 35,750; 189,253 logic cells across the levels. Power on the
sustained workload: stage pair 102.4 mW, entry 29.5 mW, top 701.9 mW (estimates: the RAMs'
power rests on their typical views).

Design review rows on this commit
---------------------------------

Each row of ``doc/design_review.rst`` with the check that covers it, run on the clean build of
8b74642 (the sign-off runs above, the project's checks of ``make signoff``, and, run in the same
clone after the builds, ``make bench-size1``, ``python3 -m model.check --size 1``,
``make route-check-LEVEL`` for every level and ``make top-grt``):

The results stand in the last column of the review's table, next to each row. Every row's
check ran and passed; the top's rows (R4, R5, S2) read the top's sign-off run of clean-1.
