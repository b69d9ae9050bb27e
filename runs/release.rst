Release builds from a clean checkout
====================================

Each release is built by ``make signoff`` whole in a new clone of its commit, whose ``build/``
links to a new, empty folder, at the thread count that the layouts were made with
(``TOOL_THREADS`` = 4 for synthesis and layout of every level), with the sign-off command at five
jobs a partition and eight for a top, and with the release bars (``--release``) on every
sign-off run.

clean-3: release 1.2
--------------------

The run
~~~~~~~

Commit 1eed268 was cloned into a new folder, and ``make signoff`` ran there whole from
2026-12-28 05:52 UTC, with every change of 1.2 in: the size-1 twiddle write rule (6e83f99),
the landing checks on both router reports and the shift mode (57bb3e1), ``scan_en`` timed in the
shift mode (64d35b9), the rerouted-net goal back at 707 with its miss listed (f327a64), the
interface notes (46648d9) and the sign-off records renewed for the shift mode's new endpoints
(1eed268). The steps, from ``build/signoff/make/summary.txt``::

    make signoff at 2026-12-28 05:52 UTC on 1eed268
    build-ntt_stage_pair         PASS     163 s
    build-ntt_entry              PASS     406 s
    model                        PASS    1277 s
    views                        PASS     116 s
    build-falaise_ntt            PASS     527 s
    signoff-ntt_stage_pair       PASS    1948 s
    signoff-ntt_entry            PASS    2485 s
    scan-shift-ntt_stage_pair    PASS      10 s
    scan-shift-ntt_entry         PASS      11 s
    scan-shift-falaise_ntt       PASS      11 s
    fourstate                    PASS       1 s
    flat-timing                  PASS     190 s
    latency                      PASS      16 s
    floorplan-ntt_stage_pair     PASS       7 s
    floorplan-ntt_entry          PASS       7 s
    floorplan-falaise_ntt        PASS       8 s
    slvt-ntt_stage_pair          PASS       1 s
    slvt-ntt_entry               PASS       0 s
    slvt-falaise_ntt             PASS       0 s
    eco-released                 PASS       1 s
    eco-build                    PASS     744 s
    signoff-falaise_ntt          PASS    4930 s
    signoff-ntt_entry_range_check FAIL    2151 s
    eco-range_check-scan-shift-ntt_stage_pair PASS       9 s
    eco-range_check-scan-shift-ntt_entry PASS       8 s
    eco-range_check-scan-shift-falaise_ntt PASS       9 s
    eco-range_check-fourstate    PASS       1 s
    eco-range_check-flat-timing  PASS     235 s
    eco-range_check-latency      PASS      19 s
    eco-range_check-floorplan-ntt_stage_pair PASS      12 s
    eco-range_check-floorplan-ntt_entry PASS      14 s
    eco-range_check-floorplan-falaise_ntt PASS      19 s
    eco-range_check-slvt-ntt_stage_pair PASS       1 s
    eco-range_check-slvt-ntt_entry PASS       0 s
    eco-range_check-slvt-falaise_ntt PASS       1 s

The session that ran it stopped at 09:10 UTC, during ``signoff-falaise_ntt_range_check``; that
run was lost and the hand-off steps after it had not started. The next session fast-forwarded the
same clone to commit 3c0637b, which differs from 1eed268 in documents, run records, one
``signoff/pending`` reason's wording and the chip's name in the hand-off manifests
(``scripts/handoff.mk``), and ran the last three steps of ``make signoff`` in the same build
folder from 15:06 UTC, with the commands that ``make -n signoff`` gives and
``HANDOFF_RUN=handoff-clean-3``. A first try on f56b9b8 was stopped in its first minute, before
any result, so that the set would carry the 1.2 name; its line stays in the summary::

    resumed at 2026-12-28 15:05 UTC on f56b9b8: the steps below
    resumed at 2026-12-28 15:06 UTC on 3c0637b: the steps below
    signoff-falaise_ntt_range_check FAIL    4021 s
    handoff                      PASS     980 s
    handoff-check                PASS     129 s

Every step passed but the two ECO configurations' sign-off runs, each of which failed one
listed check: ``goals`` in the entry (the rerouted-net goal) and ``levels`` at the top, which
reads the entry's run.

The layouts
~~~~~~~~~~~

The three levels rebuilt to the DEFs of clean-1 (step ``eco-released``: ``6_final.def`` of the
stage pair e7c0ea18920a, of the entry 716ac9422707, of the top edfbed29a051), and the ECO to
those of eco-21 and clean-2 (entry ``6_final.def`` dbe46dac8b28 and ``6_final.v`` 634dad08cb2f, top
``6_final.v`` aa5dfb7f1f94). The size-1 change and the constraints' shift mode therefore left
every layout as it was. On the working build, whose final DEFs have the same SHA-256, ``make
equiv-LEVEL`` proved the three final netlists equal to the 1.2 RTL (EQUIVALENT in 17, 13 and
11 s).

The shift mode
~~~~~~~~~~~~~~

With ``scan_en`` free in the shift mode, sign-off times about a fifth more endpoints (37,105
against 29,890 in the stage pair, 57,319 against 46,610 in the entry, 43,906 against 37,048 at the
top) and counts one exception fewer, because the case analysis is gone. Commit 1eed268 renewed
those two figures in ``runs/signoff.csv`` from ``--only timing,record --record`` runs on the
working build; setup and hold slack were those recorded before. The worst shift-mode paths from
``scan_en`` in clean-3, slow corner:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - level
     - setup
     - path
   * - ``ntt_stage_pair``
     - +763.4 ps, +1,914.8 ps
     - ``scan_en`` to ``scan_out[7]`` (its output gate), to a clock gate's ``SE``
   * - ``ntt_entry``
     - +589.9 ps, +1,470.4 ps
     - ``scan_en`` to ``scan_out[4]``, to ``u_select_gate.u_cell/SE``
   * - ``falaise_ntt``
     - +924.6 ps, +793.2 ps
     - ``scan_en`` to ``scan_out[36]``, to the entry's ``scan_en`` pin
   * - ``falaise_ntt_range_check``
     - +924.5 ps, +792.4 ps
     - the same two paths on the shipping chip's top, with the ECO'd entry's views

Shift-mode hold stays where it was (+10.1, +7.8 and +10.1 ps at the fast corner, on scan and
port paths). The routed-layout check of the working build read the worst hold through
``scan_en`` in the stage pair at +20.9 ps (fast corner, through four hold buffers to a scan
enable), padded by the flow's shift-mode hold repair, which had always left ``scan_en`` free.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - configuration
     - verdict
     - checks
   * - ``ntt_stage_pair``
     - SIGNOFF PASS
     - 28 passed (``record`` 17 of 17); not applicable: lock, frozen, antenna, rebuilt, levels,
       faults. Setup +5.768 ps, hold +10.075 ps, 102.4 mW
   * - ``ntt_entry``
     - SIGNOFF PASS
     - 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults. Setup
       +2.938 ps, hold +7.839 ps, 29.5 mW
   * - ``falaise_ntt``
     - SIGNOFF PASS
     - 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults. Setup +4.815 ps, hold
       +10.109 ps, 701.9 mW
   * - ``ntt_entry_range_check``
     - SIGNOFF FAIL
     - 27 passed, among them frozen, equiv, rtl, bench, mutants and ``record`` (17 of 17); failed:
       goals, on ``nets_rerouted`` alone (6,262, at most 707; listed in ``signoff/pending``, which
       the release bars do not accept); not applicable: lock, macros, antenna, rebuilt, levels,
       faults. Setup +2.708 ps, hold +7.839 ps, 29.9 mW; 495 cells added, 7 removed, none moved
   * - ``falaise_ntt_range_check``
     - SIGNOFF FAIL
     - 29 passed, among them frozen (0 changes to ports and netlist), drc of the merged GDS, lvs,
       ir, goals and ``record`` (17 of 17); failed: levels, on the ECO'd entry's run alone
       (``says FAIL``, listed in ``signoff/pending``); not applicable: lock, antenna, rebuilt,
       faults. Setup +4.815 ps, hold +10.109 ps, 702.4 mW, IR drop 2.22% (VDD) and 2.00% (VSS)

The project's checks on the ECO'd chip passed as on release 1.1: scan shift on every level, the
four-state reset check, flat timing (every segment meets in both modes at both corners; twiddle
input pins +0.7 ps of setup at the slow corner and +2.1 ps of hold at the fast one, as in clean-2),
the latency count, the floorplan targets and the SLVT share.

The landing checks ran whole on commit 46648d9 in a fresh clone with an empty HOME: 51 passed, 0
failed, among them the router-violation check of each level on both reports, the shift-mode
route check, ``make bench-size1`` with the four direction changes, and the range run at both
sizes. Commit 1eed268 changes only ``runs/signoff.csv`` and one document after it.

The hand-off set
~~~~~~~~~~~~~~~~

Step ``handoff`` wrote the shipping chip's set (run handoff-clean-3, ``runs/handoff.rst``) from
the sign-off runs of this clone, and step ``handoff-check`` timed the top from it alone. It read
the ECO'd top's sign-off figures at every corner and mode with no difference::

    corner  mode   figure    hand-off (ps)  sign-off (ps)  difference
    slow    func   setup             4.815          4.815       0.000
    slow    func   hold             21.422         21.422       0.000
    slow    shift  setup           792.427        792.427       0.000
    slow    shift  hold             21.422         21.422       0.000
    fast    func   setup            91.389         91.389       0.000
    fast    func   hold             10.109         10.109       0.000
    fast    shift  setup          1938.064       1938.064       0.000
    fast    shift  hold             10.109         10.109       0.000
    handoff_compare: PASS: 8 figures within 0.1 ps of build/signoff/make/falaise_ntt_range_check/report.json, min period and pulse width read but not compared

clean-2: release 1.1
--------------------

The run
~~~~~~~

Commit 29659b3 was cloned into a new folder, and ``make signoff`` ran there whole from
2026-12-27 15:49 to 19:03 UTC. It wrote the test vectors beside the two partitions' builds,
rebuilt the three levels of release 1.0 from synthesis to GDS, wrote the partitions' views, built
the top on them beside the partitions' sign-off runs, and ran the top's sign-off run beside the
project's own checks, the check of the released DEFs and the range-check ECO's build on the
released layouts. The ECO'd entry's sign-off run came next, then the ECO'd top's beside the
project's checks on the ECO'd chip, and last the hand-off set of the ECO'd chip and the check
that times the top from it alone. The steps, from ``build/signoff/make/summary.txt``::

    make signoff at 2026-12-27 15:49 UTC on 29659b3
    build-ntt_stage_pair         PASS     157 s
    build-ntt_entry              PASS     384 s
    model                        PASS    1114 s
    views                        PASS     106 s
    build-falaise_ntt            PASS     397 s
    signoff-ntt_stage_pair       PASS    1447 s
    signoff-ntt_entry            PASS    1606 s
    scan-shift-ntt_stage_pair    PASS       7 s
    scan-shift-ntt_entry         PASS       6 s
    scan-shift-falaise_ntt       PASS       8 s
    fourstate                    PASS       1 s
    flat-timing                  PASS     134 s
    latency                      PASS      13 s
    floorplan-ntt_stage_pair     PASS       6 s
    floorplan-ntt_entry          PASS       6 s
    floorplan-falaise_ntt        PASS       8 s
    slvt-ntt_stage_pair          PASS       0 s
    slvt-ntt_entry               PASS       0 s
    slvt-falaise_ntt             PASS       1 s
    eco-released                 PASS       0 s
    eco-build                    PASS     617 s
    signoff-falaise_ntt          PASS    3414 s
    signoff-ntt_entry_range_check PASS    1463 s
    eco-range_check-scan-shift-ntt_stage_pair PASS       6 s
    eco-range_check-scan-shift-ntt_entry PASS       5 s
    eco-range_check-scan-shift-falaise_ntt PASS       6 s
    eco-range_check-fourstate    PASS       1 s
    eco-range_check-flat-timing  PASS     115 s
    eco-range_check-latency      PASS      11 s
    eco-range_check-floorplan-ntt_stage_pair PASS       7 s
    eco-range_check-floorplan-ntt_entry PASS       7 s
    eco-range_check-floorplan-falaise_ntt PASS      11 s
    eco-range_check-slvt-ntt_stage_pair PASS       0 s
    eco-range_check-slvt-ntt_entry PASS       1 s
    eco-range_check-slvt-falaise_ntt PASS       0 s
    signoff-falaise_ntt_range_check FAIL    2971 s
    handoff                      PASS     847 s
    handoff-check                PASS      94 s
    make signoff: 1 failed, summary in build/signoff/make/summary.txt

One step failed: the ECO'd top's sign-off run ended in SIGNOFF FAIL on its ``record`` check alone
(16 of 17 items; ``fail power_mw: 702.35, recorded as 672.4 (within 13.4)``); its other 29 checks
passed. The recorded 672.4 mW came from the top ECO's run of eco-21 in the working build, which
had not found the ECO'd entry's sign-off run: its power check counted each stage pair with the
102.4 mW of its own run but the entry only by its Liberty view, which holds no power, and its
level check failed for the same reason (``runs/eco_range_check.rst``). The clean run found both
partitions' runs and counted the entry with the 29.94 mW of its own, so 672.4 + 29.9 = 702.3 mW.

The record was then renewed by the sign-off command itself: in a second clone of 29659b3 that
shares the build folder, ``signoff run signoff/falaise_ntt_range_check.toml --only power --record``
with its own folder under ``build/signoff/make`` wrote ``power_mw`` 702.348 to runs/signoff.csv
(the same check, the same two partitions' runs; a first attempt from a folder outside
``build/signoff/make`` found neither stage pair's run and gave 292.6 mW, and was not kept). That
row is commit 495e803, which changes nothing else. In the clone of the release run, moved to
495e803, the ECO'd top's configuration ran again whole with the release bars (``signoff run
signoff/falaise_ntt_range_check.toml --release -j 14 --out
build/signoff/make/falaise_ntt_range_check_2``, 33 minutes): SIGNOFF PASS, 30 checks passed (``record`` 17 of 17 items, slack 36 of 36, DRC of the merged GDS on 519 of 2,592 windows with no judged marker, LVS, IR, levels with the stage pair's and the ECO'd entry's runs of clean-2, frozen ports and netlist, goals and mutants among them), and every figure as in the first run. ``make
handoff-check HANDOFF_CHECK_SIGNOFF=falaise_ntt_range_check_2`` then timed the top from the hand-off
set against that run: PASS, the same eight figures with no difference. No other step was run again.

``lock`` is not applicable in a clone, since the locked copy of the limits is not beside it;
``signoff lock`` in the project's folder on the same limits files gives ``LOCK PASS``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - configuration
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
   * - ``ntt_entry_range_check``
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
   * - ``falaise_ntt_range_check``
     - SIGNOFF FAIL in ``make signoff`` (record alone); SIGNOFF PASS in the run on 495e803
     - 30 passed; not applicable: lock, antenna, rebuilt, faults (the run on 495e803)

Every other run's ``record`` check compared the figures that it measured with runs/signoff.csv
and passed (17 of 17 items), so the file stands for clean-2 with the one row of 495e803. The run
table (runs/runs.csv) lists the five configurations as sp-clean-2, en-clean-2, top-clean-2,
en-eco-clean-2 and top-eco-clean-2.

The layouts
~~~~~~~~~~~

The clean build reproduced the released layouts and the ECO's layouts of the working build (run
eco-21) bit for bit:

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - layout
     - file (SHA-256, first 12)
     - the same as
   * - ``ntt_stage_pair`` (1.0, and 1.1 unchanged)
     - ``6_final.def`` e7c0ea18920a
     - clean-1
   * - ``ntt_entry`` (1.0)
     - ``6_final.def`` 716ac9422707
     - clean-1
   * - ``falaise_ntt`` (1.0)
     - ``6_final.def`` edfbed29a051
     - clean-1
   * - ``ntt_entry`` (1.1, the ECO)
     - ``6_final.def`` dbe46dac8b28, ``6_final.v`` 634dad08cb2f
     - eco-21
   * - ``falaise_ntt`` (1.1, the ECO)
     - ``6_final.def`` edfbed29a051 (the released top's own layout), ``6_final.v`` aa5dfb7f1f94
     - eco-21

The step ``eco-released`` (``make eco-range_check-released``) checked the three released DEFs
against ``eco/range_check/released.sha256``, the SHA-256 of clean-1, before the ECO was built on
them: release 1.0 still rebuilds from ``make``.

The hand-off set (handoff-clean-2) in ``build/handoff`` holds the released stage pair and the
ECO's entry and top, each level's manifest naming commit 29659b3 and the sign-off runs of
``build/signoff/make`` (the run name is left unset by ``make signoff``). Against the set of
handoff-eco-21, written from the working build, its netlists, LEF abstracts and Liberty views are
the same files; its GDS, SPEF, SDC and area records differ only in their date lines (the GDS in
their date records), and the stage pair's typical-corner SDC lists its three register-file
derates in another order. ``make handoff-check`` (step ``handoff-check``) timed the top from it
alone and read the first top ECO run's figures at every corner and mode with no difference::

    corner  mode   figure    hand-off (ps)  sign-off (ps)  difference
    slow    func   setup             4.815          4.815       0.000
    slow    func   hold             21.422         21.422       0.000
    slow    shift  setup          3062.815       3062.815       0.000
    slow    shift  hold             21.422         21.422       0.000
    fast    func   setup            91.389         91.389       0.000
    fast    func   hold             10.109         10.109       0.000
    fast    shift  setup          3545.041       3545.041       0.000
    fast    shift  hold             10.109         10.109       0.000

The shipping chip: release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is the released stage pair, the ECO'd entry, and the released top's own layout with the
ECO'd entry's GDS and views. Its figures from clean-2:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - clean-2
   * - throughput, 65,536 points back to back
     - 32,960 cycles, 33,152 alternating directions (the bench of each ECO configuration)
   * - stage pair setup, hold
     - +5.768 ps, +10.075 ps (the released layout's run)
   * - entry setup, hold
     - +2.708 ps (``bank_read_data[701]`` to ``g_bank_port[17].read_q[38]``, slow corner), +7.839
       ps (fast corner, shift path ``twid_out[218]`` to ``twid_out[219]``)
   * - top setup, hold
     - +4.815 ps (``s_twid_tvalid``, slow corner), +10.109 ps (``s_twid_tdata[151]``, fast corner)
   * - flat timing, worst setup and hold
     - every segment meets in both modes at both corners; +0.7 ps of setup on the twiddle input
       pins (``s_twid_tvalid`` to ``twid_west_valid``, slow corner), +21.4 ps of slow hold (east
       station to output), +2.1 ps of fast hold (``s_twid_tdata[151]``)
   * - router violations
     - 0, 0, 0 (sign-off ``routing``)
   * - ECO goals (entry)
     - 495 cells added (at most 546), 7 removed (at most 25), none moved, 6,262 nets rerouted (at
       most 6,767)
   * - frozen (entry)
     - ports, pins, pin order, outline, placement and clock tree kept, with the listed exceptions
   * - die areas
     - 13,998.4, 10,183.9 and 255,660.4 um2 (outline 716.256 x 356.940 um)
   * - SLVT share
     - 4.7% of 44,193, 13.1% of 40,000, 14.4% of 35,750 placed cells
   * - IR drop
     - stage pair 0.379% VDD, 0.398% VSS; entry 0.315%, 0.301%; top 2.223% VDD, 1.997% VSS
   * - power on the sustained workload (estimates: the RAMs rest on their typical views)
     - stage pair 102.4 mW, entry 29.9 mW, top 702.3 mW
   * - return and twiddle registers
     - 5 of 7 and 5 of 6
   * - scan
     - every chain of the three final netlists shifts the pattern; the entry's 10,647 scan flops
       all on chains that deliver
   * - four-state reset check
     - 8 of 8 on the ECO's RTL

Release 1.0 in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs of the three released levels measured every figure of clean-1 again (setup and
hold +5.768 and +10.075 ps for the stage pair, +2.938 and +7.839 ps for the entry, +4.815 and
+10.109 ps for the top; IR 0.379% and 0.398%, 0.311% and 0.276%, 2.223% and 1.997%; power 102.4,
29.5 and 701.9 mW), and the project's checks on the released chip passed with the figures of
clean-1: flat timing +2.8 ps of setup and +2.2 ps of fast hold on the twiddle input pins and
+21.4 ps of slow hold; latency 5 of 7 and 5 of 6; SLVT 4.7%, 13.0% and 14.4%.

Runs after make signoff in the same clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 495e803, after the ECO'd top's second run: ``make bench-size1`` passed (86,072 cycles),
``python3 -m model.check --size 1`` passed 10 of 10, and ``make eco-range_check-bench`` passed the
range run at both sizes (46,636 cycles at ``BUTTERFLIES`` = 2, 67,026 at 1).


clean-1: release 1.0
--------------------

The run
~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of ``doc/design_review.rst`` with the check that covers it, run on the clean build of
8b74642 (the sign-off runs above, the project's checks of ``make signoff``, and, run in the same
clone after the builds, ``make bench-size1``, ``python3 -m model.check --size 1``,
``make route-check-LEVEL`` for every level and ``make top-grt``):

The results stand in the last column of the review's table, next to each row. Every row's
check ran and passed; the top's rows (R4, R5, S2) read the top's sign-off run of clean-1.
