Falaise-NTT releases
====================

Falaise-NTT is the number-theoretic transform engine of one HBM3 pseudo-channel of a
homomorphic-encryption accelerator: negacyclic forward and inverse transforms of 256 to 65,536
points on 28-bit prime moduli, four coefficients a cycle, at 1.4 GHz (714 ps) in ASAP7. Release
1.2 is the shipping chip. It keeps the layouts of release 1.1, and release 1.0 still rebuilds from
``make`` to the same layouts.

Release 1.2
-----------

Release 1.2 keeps every layout of release 1.1 file for file. It changes the following.

* Size 1. At ``BUTTERFLIES`` = 1, an inverse transform followed by a forward one with no flush
  between them gave wrong coefficients in lanes 1 and 3 of the inverse transform's last block
  (beats 33 to 63 of a 256-point transform, beats 1 to 63 of the last pass-2 block of a
  65,536-point one). The twiddle schedule of the 128-pair stage now writes only while its stage
  reads beats of its own direction (``doc/spec.rst``, Size 1). ``make bench-size1`` plays four
  changes of direction after reset (inverse then forward and forward then inverse, at 256 and
  65,536 points), and the first two fail on the RTL of 1.1. Size-2 logic is unchanged: the three
  levels rebuild to the DEFs of 1.1, and their final netlists are proved equal to the 1.2 RTL.
* Scan enable. The shift mode's constraints no longer hold ``scan_en`` at 1, so sign-off times
  it at both corners from its budget (1.0 ns at the top's pin, 2.0 ns at a partition's) to every
  scan enable, clock gate test enable, RAM enable and scan output gate (``doc/integration.rst``,
  Scan). The tester may change it between 0 and 1.0 ns after an edge of the shift clock.
* Rerouted nets. The range-check ECO's goal on rerouted nets is the planned 707 again. Sign-off
  counts 6,262 and the miss is listed in ``signoff/pending``. Because the ECO'd top's level check
  reads the ECO'd entry's run, both ECO configurations end in SIGNOFF FAIL with the release bars.
* Checks. The landing check on router violations needs both router reports of each level
  (detailed routing and the routed-layout ECO) with none, and the routed-layout check times the
  shift mode as well as the functional one.
* Interface notes. ``doc/interface.rst`` now gives the 256-point rate as the design runs it, the
  edge that loads a launched block's first beat, the frames after a flush in the other direction,
  the flag that reset clears, and that q must be prime.

Every figure of 1.2 comes from the clean-checkout run ``clean-3`` (``runs/release.rst``), a new
clone of commit 1eed268 with an empty build folder, on which ``make signoff`` rebuilt every level
to the DEFs of 1.1 and built the ECO on them bit for bit; its last three steps (the ECO'd top's
sign-off run and the hand-off steps) ran in the same clone and folder at commit 3c0637b, which
changes no design, constraint or flow file. Release 1.0's three configurations ended in SIGNOFF
PASS with the release bars (28, 27 and 29 checks) and the same setup, hold, power and IR figures
as in clean-2. The two ECO configurations, the shipping chip's entry and top, ended in SIGNOFF
FAIL, each on one listed check alone: the entry on the rerouted-net goal (27 checks passed;
setup +2.7 ps, hold +7.8 ps), the top on its level check, which reads the entry's run (29 checks
passed, the merged GDS's DRC and LVS among them; setup +4.8 ps, hold +10.1 ps, 702.4 mW). The
worst shift-mode setup from ``scan_en`` at the slow corner is +763 ps in the stage pair and +590
ps in the entry (to a scan output gate) and +792 ps at the shipping chip's top (to the entry's
``scan_en`` pin). The project's checks on both chips passed, flat timing with the figures of
1.1. The 1.2 hand-off set (handoff-clean-3, ``runs/handoff.rst``) carries the new shift-mode SDC
of every level, and the top timed from it alone reads the top's sign-off figures at every
corner and mode with no difference.

Release 1.1
-----------

Release 1.1 flags a transform in which a coefficient is not below the transform's modulus: a data
beat that the entry takes as a data beat of a transform, with any lane's coefficient (bits 32i+27
to 32i) at or above q, sets ``m_coef_tuser[2]`` on every output beat of that transform, as a
misplaced tlast does (``doc/interface.rst``, Protocol errors; ``doc/spec.rst``, Range check). No
port, latency, frame count or throughput changes, and every other flag rule stays as in 1.0.

The change is a functional ECO on the released layout (``doc/eco_range_check.rst``): the stage pair
is the released one; the entry is the released entry's routed database with 495 cells added, 7
removed, 67 resized in place and none moved; the top is the released top's own layout, merged with
the ECO'd entry's GDS and timed with its views. Every figure below comes from the clean-checkout
run ``clean-2`` (``runs/release.rst``): a new clone of commit 29659b3 with an empty build folder,
on which ``make signoff`` rebuilt release 1.0 from synthesis to GDS, built the ECO on it, ran the
sign-off command with the release bars on all five configurations and the project's own checks
on both chips, and wrote and checked the ECO'd chip's hand-off set. The ECO'd top's run in it
failed its ``record`` check alone, on a recorded power figure that an earlier run had made without
the entry's power; the figure was renewed by the sign-off command (commit 495e803), and the ECO'd
top's configuration then ran again whole in the same clone and ended in SIGNOFF PASS (30 checks).

.. list-table:: Sign-off of release 1.1 in run clean-2 (``signoff run --release``)
   :header-rows: 1
   :widths: 22 14 30 34

   * - level
     - verdict
     - checks
     - figures
   * - ``ntt_stage_pair`` (released layout)
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     - setup +5.8 ps, hold +10.1 ps; IR 0.38% VDD, 0.40% VSS; 102.4 mW; 0 router violations,
       DRC and LVS clean
   * - ``ntt_entry`` with the ECO (``ntt_entry_range_check``)
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
     - setup +2.7 ps, hold +7.8 ps; IR 0.31% VDD, 0.30% VSS; 29.9 mW; 0 router violations, DRC
       and LVS clean; frozen ports, pins, pin order, outline, placement and clock tree; 495
       cells added (goal at most 546), 7 removed (at most 25), none moved, 6,262 nets rerouted
       (judged then against a bound of 6,767; the planned goal of 707 is missed, see 1.2)
   * - ``falaise_ntt`` with the ECO (``falaise_ntt_range_check``)
     - SIGNOFF PASS
     - 30 passed; not applicable: lock, antenna, rebuilt, faults (the second run, on 495e803)
     - setup +4.8 ps, hold +10.1 ps; IR 2.22% VDD, 2.00% VSS on the bump sources; 702.3 mW
       (workload); 0 router violations; DRC of the merged GDS on 519 of 2,592 windows with no
       judged marker; LVS; levels (the stage pair's and the ECO'd entry's runs PASS); frozen
       ports and netlist; goals (32,960 cycles, die within 258,160 um2)

The project's own checks on the ECO'd chip in the same run all pass: scan shift through every
chain of the three final netlists (the entry's 10,647 scan flops, the ECO's eight new ones among
them, on chains that deliver the pattern), the four-state reset check on the ECO's RTL (8 of 8),
flat timing of the whole engine per station segment in both modes at both corners (every segment
meets; worst setup +0.7 ps and fast hold +2.1 ps, both on the twiddle input pins), the latency
count (5 of 7 return registers, 5 of 6 twiddle registers), the floorplan and scan targets of
every level, and the SLVT share (4.7%, 13.1% and 14.4% of placed cells, limit 25%). Throughput
stays 32,960 cycles for back-to-back 65,536-point transforms (33,152 alternating directions).

Hand-off set. ``make handoff`` writes the ECO'd chip's set into ``build/handoff`` (the released
stage pair, the ECO's entry and top), with the files and manifests described under release 1.0;
``make handoff-check`` timed the top from the clean-2 set alone and read the ECO'd top's sign-off
figures at both corners in both modes with no difference (``runs/release.rst``). ``make
handoff-1.0`` writes release 1.0's set into ``build/handoff-1.0``.

Open items and known limits of 1.1, beside those of 1.0 below:

* The thinnest margins: flat timing's twiddle input pins (+0.7 ps of setup at the slow corner,
  against +2.8 ps on the released chip, and +2.1 ps of hold at the fast one) and the entry's setup
  in sign-off (+2.7 ps). The top's own sign-off reads +4.8 ps on the same pins, as in 1.0. In flat
  timing the path is the same cell for cell; its input budget is launched from the register
  nearest the mean clock arrival over the whole engine, and with the ECO'd entry's registers that
  mean moves by 0.5 ps and the register taken arrives 2.1 ps later (498.7 against 496.6 ps at the
  slow corner).
* Release 1.0 does not flag a coefficient at or above q.

Release 1.0
-----------

Release 1.0 of Falaise-NTT, the number-theoretic transform engine of one HBM3 pseudo-channel
of a homomorphic-encryption accelerator: negacyclic forward and inverse transforms of 256 to
65,536 points on 28-bit prime moduli, four coefficients a cycle, at 1.4 GHz (714 ps) in ASAP7.
Every figure below comes from the clean-checkout run ``clean-1`` (``runs/release.rst``): a new
clone of commit 8b74642 with an empty build folder, on which ``make signoff`` rebuilt
every level from synthesis to GDS, ran the sign-off command with the release bars on each and
the project's own checks, and ``make handoff`` and ``make handoff-check`` wrote and checked the
hand-off set.

Contents
~~~~~~~~

.. list-table:: Levels
   :header-rows: 1
   :widths: 18 12 26 16 14 14

   * - level
     - instances
     - die (um)
     - die area (um2)
     - cells (synthesized / placed)
     - macros
   * - ``ntt_stage_pair``
     - 4
     - 42.012 x 333.200
     - 13,998.4
     - 37,141 / 44,193
     - 6 register files
   * - ``ntt_entry``
     - 1
     - 30.564 x 333.200
     - 10,183.9
     - 26,659 / 39,512
     - none
   * - ``falaise_ntt`` (top)
     - 1
     - 716.256 x 356.940 (2.01:1)
     - 255,660.4
     - 14,227 / 35,750
     - 32 banks, 5 partitions

The top holds the 32 scratchpad banks (``fakeram7_2048x39``), four ``ntt_stage_pair`` and one
``ntt_entry``; each stage pair holds six register files (four ``fakeregfile_128x64`` for
twiddles and two ``fakeregfile_64x64`` for the exchange's delay lines), 56 memories in all.
The engine holds 189,253 logic cells across its levels.

RTL. The RTL of both sizes (``BUTTERFLIES`` = 2, built here, and 1) was frozen at commit
05455c3. It has changed once since, at commit 8f065f0: the entry's read switch selects each
lane's word inside each field row, three banks a first gate in the order of their pins, and
joins the two rows last. With one selection tree over all 32 banks, synthesis had joined banks
of both field rows in its first gates, about 1,550 nets crossed the slice's centre line on the
two upright layers, and global routing failed at the specified 60% starting utilization; the
slice had been widened to 42% instead. The change keeps every register stage and latency, a
proof (``tb/formal/read_switch.sh``) shows that every lane gets the selected bank's word for all
32 banks at both sizes, and the synthesized netlist is equivalent to the old switch's RTL.

Hand-off set. ``make handoff`` writes, for every level, into ``build/handoff/LEVEL``: the GDS,
the final netlist, the LEF abstract, Liberty views at the slow, fast and typical corners, the
parasitics that the level's sign-off run extracted and timed with, and the standalone SDC of
each mode (``func``, ``shift``) at each corner, with the area record and a manifest that gives
every file's size, SHA-256 and source under the commit and the run that made the set
(``doc/integration.rst``, Hand-off set). The budgets, the bus plan, the interface and the
integration notes go beside the views in ``build/handoff/doc``. The set of run
handoff-3 was written in the clean checkout of clean-1 (at commit 3894533, which changes no
design file), and ``make handoff-check`` times the top from it alone as sign-off does: setup
+4.8 ps and hold +21.4 ps at the slow corner, +92.1 and +10.1 ps at the fast one
(``runs/handoff.rst``). Since the range-check ECO, ``make handoff`` writes the ECO'd chip's set,
and ``make handoff-1.0`` writes this release's set into ``build/handoff-1.0``.

Sign-off
~~~~~~~~

.. list-table:: Sign-off of run clean-1 (``signoff run --release``, the release bars)
   :header-rows: 1
   :widths: 16 14 34 36

   * - level
     - verdict
     - checks
     - figures
   * - ``ntt_stage_pair``
     - SIGNOFF PASS
     - 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     - setup +5.8 ps, hold +10.1 ps; IR 0.38% VDD, 0.40% VSS; 102.4 mW; 0 router violations,
       DRC and LVS clean
   * - ``ntt_entry``
     - SIGNOFF PASS
     - 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
     - setup +2.9 ps, hold +7.8 ps; IR 0.31% VDD, 0.28% VSS; 29.5 mW; 0 router violations, DRC
       and LVS clean
   * - ``falaise_ntt``
     - SIGNOFF PASS
     - 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
     - setup +4.8 ps, hold +10.1 ps; IR 2.22% VDD, 2.00% VSS on the bump sources; 701.9 mW
       (workload); 0 router violations; DRC of the merged GDS on 519 of 2,592 windows with no
       judged marker; LVS; levels (both partitions' runs PASS); goals (32,960 cycles, die
       within 258,160 um2)

The lock check is not applicable in the clean clone, which has no locked copy of the limits
beside it; ``signoff lock`` in the project's folder on the same limits files passes.

The project's own checks in the same run all pass: scan shift through every chain of the
three final netlists (8, 6 and 4 chains, every scan flop on a chain that delivers the pattern),
the four-state reset check (8 of 8), flat timing of the whole engine per station segment in
both modes at both corners (every segment meets; worst setup +2.8 ps and fast hold +2.2 ps, both
on the twiddle input pins), the latency count (5 of 7 return registers, 5 of 6 twiddle
registers), the floorplan and scan targets of every level, and the SLVT share (4.7%, 13.0% and
14.4% of placed cells, limit 25%). Throughput is 32,960 cycles for back-to-back 65,536-point
transforms (33,152 alternating directions) against 33,280.

The design is signed off: every level ends in SIGNOFF PASS with the release bars, and
``signoff/pending`` lists nothing.

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The memories are the kit's fake RAMs, with a typical-only Liberty view and no layout. Every
  path through a bank or register file is an estimate (their delays and setup times take a 10%
  derate instead of 5%), and so are the power figures and every IR figure that rests on their
  views. The hand-off GDS holds them as empty cells, to be replaced by the real memories'
  layouts on the same footprints and pins.
* The thinnest margins: flat timing's twiddle input pins (+2.8 ps of setup, +2.2 ps of hold at the
  fast corner), the entry's setup in sign-off (+2.9 ps) and its fast-corner hold in its
  routed-layout check (+4.0 ps); every other level and segment keeps more.
* Activity for power comes from a simulation without cell delays, so glitch power is left out,
  and the IR analysis is static, with ideal sources at the bump points.
* At the clock pin the chip's tree must deliver the clock with the insertion delay and the
  budgets' reference that ``doc/integration.rst`` (Clock) gives: the top's port budgets count
  from the register nearest the mean clock arrival, and the partitions' views already hold
  their own trees' insertion delay.
* Timing the hand-off set, integration must read the kit's clock gates as sign-off does, with
  the condition of their CLK to GCLK arc taken out (``scripts/clock_gate_libs.py``); with the
  kit's views as they are, the shift mode leaves every register behind a clock gate untimed.
* The GDS of two builds of the same commit differ only in their date records (BGNLIB and
  BGNSTR); their geometry, and every other file of the layouts, are the same.
