Design review
=============

The plan was reviewed against the requirements before design work started. Each review
worked concrete cases through the plan and reported only faults it could show. The plan
was fixed for every finding below. Each row names the test or run that covers it and gives
its result on the release build ``clean-1`` (``runs/release.rst``), a clean checkout of commit
8b74642 rebuilt and signed off whole. A second review of the plan added cases S1 to S3, and a review
of the entry's read crossbar by field row and its aligned bank pins added S4 and S5. The review of the
range-check ECO added E1 to E4, whose results are also given on ``clean-2``, the release build
of 1.1 (a clean checkout of commit 29659b3 rebuilt and signed off whole, with the ECO).

Severity: *blocks* means the design computes wrong results or stops; *costs a target*
means a locked target would be missed; *costs margin* means a target holds with less
margin than planned.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A forward 65,536-point transform followed at once by an inverse one. Inverse
       stage 0 and forward stage 7 need 128 pairs a block each in the same windows,
       about 6 page writes a beat against the stream's 4.
     - blocks
     - A direction gap of whole frames before a transform whose direction differs from
       the previous one. Its length follows from the stage read offsets.
     - Testbench runs ``mixed`` and ``workload`` (``transform_cycles_alternating``);
       ``python3 -m model.check`` (stream check, a shorter gap refused)
     - Passed in clean-1: bench runs ``mixed`` and ``workload`` (32,960 cycles, 33,152
       alternating) in the sign-off run of every level, and the model's checks in ``make
       model``
   * - R2
     - Inverse pass-2 blocks were defined for N = 65,536 only. At N = 1,024 block 0 read
       252 elements outside the transform.
     - blocks
     - Block j holds j + (N/256)w + 256u at position rev8(u + (N/256)w).
     - ``python3 -m model.check`` (orders and bank map, every length); testbench run
       ``lengths_inverse``
     - Passed in clean-1: the model's order and bank-map checks in ``make model``, and bench
       run ``lengths_inverse`` in every level's sign-off run
   * - R3
     - Reset, then a forward 256-point transform. Block 0 reaches stage 0 before its
       early-stage pages could have been written.
     - blocks
     - A lead-in of whole frames before a transform that starts after reset or a flush.
     - Testbench runs ``start`` and ``flush``; ``python3 -m model.check`` (no lead-in
       refused)
     - Passed in clean-1: bench runs ``start`` and ``flush`` in every level's sign-off run, and
       the model's checks in ``make model``
   * - R4
     - The kit's bank model ORs each write into the old word, so pass 1 leaves wrong
       words and check bits.
     - blocks
     - Our own simulation models for all three macro types, named in each level's
       sign-off configuration.
     - Testbench run ``mixed`` (``two_pass_b2b``) on RTL and on the netlists
     - Passed in clean-1 on RTL (bench run ``mixed``, ``two_pass_b2b``) and in the sign-off
       command's gate-level runs on the synthesized and final netlists of every level: 22 of 22
       runs for the stage pair and for the entry, 24 of 24 for the top, each from three random
       starts and all ones
   * - R5
     - Four active banks in two neighbouring pairs draw 12 mW where an averaged load
       gives 1.5 mW.
     - costs a target
     - Every bank is taken as active at 3.0 mW in the static IR analysis.
     - The top's sign-off IR check
     - Passed in clean-1: the top's sign-off IR check, every bank at 3.0 mW and each partition
       at the power of its own sign-off run, 2.22% on VDD and 2.00% on VSS against 2.5% (an
       estimate, on the RAMs' typical-only views)
   * - R6
     - Engine idle with a tail in the chain and every clock gate closed. A 16-cycle reset
       never reaches the gated registers.
     - blocks
     - Clock-gate enable is advance OR reset.
     - Testbench runs ``resets`` and ``random_start``; the four-state reset check
       (``tests/fourstate/run.sh``)
     - Passed in clean-1: bench runs ``resets`` and ``random_start`` in every level's sign-off
       run, and the four-state reset check (8 of 8)
   * - R7
     - A double error in one pass-2 coefficient corrupts all outputs of its block, but
       was flagged on one beat.
     - costs a target
     - Sticky per-block flags, set on every output beat of the block.
     - Testbench run ``secded``
     - Passed in clean-1: bench run ``secded`` in every level's sign-off run
   * - R8
     - At one butterfly per stage, forward stage 7 needs 128 pairs a block in a
       64-entry page.
     - blocks at size 1
     - That butterfly keeps the pair of each beat at the beat's own address, beat bit c6
       selecting the page, and rewrites it for the next block one cycle after its read.
     - ``make bench-size1`` (``+test=size1 +seed=12`` on ``tests/cases/size1``);
       ``python3 -m model.check --size 1`` (stream check)
     - Passed in clean-1: ``make bench-size1`` (86,072 cycles) and ``python3 -m model.check
       --size 1`` (10 of 10)
   * - R9
     - West-to-east wires over the field reached 85% of the M6 tracks with the entry at
       the field's east side.
     - costs a target
     - Entry in the middle of the field, no M6 power over the banks, buses past the
       stage pairs in the north and south channels.
     - The top's global route (``top_first_route``, ``top_route``)
     - Passed in clean-1: ``make top-grt`` puts M6 over the half-fields at 1,750 and 1,905 of
       5,207 tracks (33.6% and 36.6%), no net through a partition; the routed top has no router
       violation (``make route-check-falaise_ntt``)
   * - R10
     - A field 333.2 um tall in a 370 um outline leaves 18.4 um channels.
     - costs a target
     - Partitions as tall as the field, outline about 758 x 357 um.
     - ``scripts/check_floorplan.py`` (channel widths)
     - Passed in clean-1: the top's floorplan check (``make check-floorplan-falaise_ntt``:
       widest channel 12.000 um, limit 12.0)
   * - R11
     - The return-bus count started one register late, so 6 planned was 7 of 7.
     - costs margin
     - Entry mid-field and no mid-row station: 5 of 7 from stage 7's output register.
     - A latency count on the netlist; flat timing per station segment
     - Passed in clean-1: ``make check-latency`` counts 5 of 7 return registers and 5 of 6
       twiddle registers; flat timing of the final layouts meets every segment, the return bus
       with +25.5 ps of setup
   * - R12
     - A tagged twiddle bus needed about 305 wires east of the entry in one 12 um channel
       with the clock trunk.
     - costs margin
     - Page writes derived in each stage pair from its strap, the stream phase and the
       direction, so the bus carries 256 data bits and two control bits, split between
       the north and south channels.
     - The top's global route (``top_first_route``)
     - Passed in clean-1: ``make top-grt`` routes no net through a stage pair; the north
       channel carries 257 and 267 of 424 tracks beside the field and the stage pairs, the
       south one 223 and 179 of 437; the routed top has no router violation
   * - S1
     - Transform A is the last one known. While its last block enters, the twiddle beats
       for the next transform's early stages must be sent, but it is not chosen yet.
       A later transform B of the same direction gets no lead-in and its first block
       uses filler twiddles.
     - blocks
     - A transform that is not fixed when those beats are sent must be preceded by a
       flush, which gives it a lead-in. The interface states the rule.
     - Testbench run ``flush`` (``flush_between``, the inverse chosen late)
     - Passed in clean-1: bench run ``flush`` in every level's sign-off run
   * - S2
     - The top's IR check loaded only the banks, so the drop that the partitions' own
       current causes in the top mesh was budgeted nowhere.
     - costs a target
     - The top's IR analysis loads every partition with the power of its own sign-off
       run on the sustained workload, which is how the sign-off command treats a hardened
       block unless told otherwise. The mesh is sized with these loads.
     - The top's sign-off IR check with partition loads
     - Passed in clean-1: the top's sign-off IR check on the bump sources, 2.22% on VDD and
       2.00% on VSS
   * - S3
     - A flush flag read as part of a transform's configuration beat waits for N/4 data
       beats, so the last results never leave, and a following 256-point transform
       advances only 64 cycles where the chain needs more.
     - blocks
     - A flush is a stand-alone configuration beat with no data beats. It runs a fixed
       number of empty frames, and s_twid_tlast marks its last twiddle beat.
     - Testbench run ``flush`` (``flush_first``, ``flush_between``)
     - Passed in clean-1: bench run ``flush`` in every level's sign-off run


   * - S4
     - On the 716 um die, the stations rule of the top floorplan (east stations at the nearest
       point of the full-height east edge column, soft blockages only beside and between the
       stage pairs) put 645 output buffer registers and 308 hold buffers into the north-east
       corner, where the chain's exit turns into the return bus, and detailed routing stopped
       at 1,805 violations there.
     - costs a target
     - The east stations stand between the field's south and north edges, and the channels'
       soft blockages run on to the die's east edge (``doc/floorplan_top.rst``).
     - Runs top-eco-15 and top-eco-16, ``make route-check-falaise_ntt``
     - Passed in clean-1: ``make route-check-falaise_ntt``, no router violation, setup +6.6 ps,
       hold +21.4 ps slow and +10.1 ps fast
   * - S5
     - The budgets and the bus plan were still checked against flat timing and placements of
       the old outline (flat-route-6, top-place-12, top-grt-6), where the return bus had
       +37.5 ps. On the new layouts it keeps +25.5 ps, and four other segments are tighter
       than any that the check listed.
     - costs margin
     - The check against flat timing and the slack per segment are restated on the routed
       layouts of the new outline, and the channel tracks on its placement.
     - Runs flat-route-8 (``make flat-timing``) and ``make top-grt``
     - Passed in clean-1: flat timing of the final layouts (every segment meets in both modes
       at both corners) and ``make top-grt``
   * - E1
     - The range-check ECO (release 1.1): a coefficient not below q in a beat taken as data must
       flag its whole transform, at both sizes, and the flag of one transform must not reach the
       next, also across a flush.
     - costs a target
     - The entry compares each pass-1 beat in its chain output register and keeps a sticky bit
       per transform (``doc/eco_range_check.rst``).
     - ``make eco-range_check-bench`` (the testbench's ``range_check`` run at both sizes) and the
       ECO sign-off configurations
     - The range run passes at both sizes. It fails on the 1.0 RTL at both, and on every gate
       of the compare tree held at 0 or 1 in one lane of an RTL copy. The ECO'd entry passes
       sign-off (run eco-21, ``runs/eco_range_check.rst``). In clean-2: the range run at both sizes (46,636 and 67,026 cycles), and SIGNOFF PASS of the ECO'd entry and top with the release bars
   * - E2
     - An ECO that rewires a register's input leaves released gates of the old cone unloaded;
       kept, they are dead cells, and removed, the frozen placement check counts them.
     - costs a target
     - The ECO script removes them and lists them, and the entry's ECO configuration names
       them under ``[frozen] except`` with the reason.
     - ``frozen`` of ``signoff/ntt_entry_range_check.toml``
     - Passed for placement and clock tree on the ECO'd entry of eco-21, with the seven removed
       gates listed (``runs/eco_range_check.rst``); passed again in clean-2 with the same seven
   * - E3
     - The floorplan and scan targets read a placed database, which the ECO'd layout does not
       have: the ECO places cells only into the routed one.
     - costs margin
     - The floorplan targets are judged on the 1.0 placed databases, which the ECO does not
       change, and the scan targets on the ECO's final netlist (``eco/range_check/checks.mk``).
     - ``make eco-range_check-floorplan-LEVEL``
     - Passed at the three levels on the ECO'd chip of eco-21, every chain traced and within its
       length, the eight new registers on chains (``runs/eco_range_check.rst``); passed again in
       clean-2
   * - E4
     - A new load on an entry output can break a boundary path that the top's frozen layout
       can no longer repair (the twiddle inputs hold +2.2 ps at the fast corner in flat timing).
     - costs a target
     - New loads on released nets with little slack go through a buffer of their own at the
       driver, and a miss at the boundary is repaired inside the entry's ECO.
     - Flat timing with the ECO'd entry (``make eco-range_check-flat-timing``) and the top's
       ECO sign-off
     - Flat timing on eco-21 passes in every segment, the twiddle input pins with +0.7 ps of
       setup at the slow corner; the top's ECO sign-off passed slack (``runs/eco_range_check.rst``).
       The same figures in clean-2, where the top's ECO sign-off passed slack (36 of 36 items)

Also noted, not faults of the plan: the forward's exit order is not the inverse's entry
order, so the interface gives both as element indices and leaves reordering to the
system. After a reset of the block alone both sources restart at a batch.
