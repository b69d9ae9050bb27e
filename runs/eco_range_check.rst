Range check ECO runs
====================

The range-check ECO (``doc/eco_range_check.rst``) on the released ``ntt_entry`` (6_final DEF
716ac9422707), with the parasitics of the entry's sign-off run. Each run below went through the ECO
script as far as the line says, at four threads; the script grew between them, and each entry gives
what decided the next step. The released layout reads +1.1 ps of setup and +3.2 ps of fast-corner
hold in the router's timer on those parasitics.

Rebuild of 1.0
--------------

A new clone of commit e053ac4 with an empty build folder rebuilt the stage pair, the entry, their
views and the top (``make final-LEVEL``, 1,548 s). The three final DEFs have the SHA-256 of clean-1
(``eco/range_check/released.sha256``; ``make eco-range_check-released`` checks them).

Where the compare goes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 16 42

   * - run
     - compare
     - reached
     - finding
   * - eco-1
     - in the sequencer's beat error, the whole fan-in cones of the two changed registers copied
       (442 cells, 769 nets)
     - detailed route, stopped
     - 24,735 router violations after the first pass, 15,004 after seven; the copied cones
       duplicated the advance logic
   * - eco-2
     - as eco-1, cones cut at signals the layout carries (196 cells)
     - global route
     - -752 ps: a 20-gate ripple compare from the head register to the protocol flag, with wires
       across the slice
   * - eco-3
     - one stage later, tree of 4-bit digits, new record bit for a transform's first beat
     - detailed route
     - -9.6 ps repaired on estimates, but 23,000 router violations: the new cells sat in the
       crowded band y 180 to 240 um (global route asked 321% of the tracks near (11.4, 218.9) um;
       130% in the released layout). Rerouting every net of that band (8,256 nets) started at 47,307
       violations, every net of the die at 87,662; both fell slowly and were stopped
   * - eco-4
     - in the chain output register at the north edge, flag into the status in the same cycle,
       registers on the flags gate
     - extracted
     - 0 router violations, -99.9 ps: the compare, 58 ps of skew between the chain and flags
       gates, and the wire to the status register at the south edge
   * - eco-5
     - at the chain register's input (the launch lanes), registered beside it
     - detailed route
     - -2.2 ps repaired on estimates, but 56 launch-lane nets cross the crowded band to their new
       pins; 15,291 router violations after ten passes
   * - eco-6
     - as eco-4, the status one register later and the flag registered on the chain gate
     - extracted
     - 0 router violations, -148.4 ps: 14 gates of compare from the released synthesis figures,
       and new registers placed among unrelated registers on the plain clock
   * - eco-7
     - the final RTL: hit registered when the next beat enters, status one register later
     - extracted
     - -219.2 ps (0 router violations, hold +27.9/+4.7 ps after the second round): 471 new cells,
       183 of them isolation buffers, packed into the north band; the legalizer moved them 11.9 um
       on average, and the chain register's output took 196 ps
   * - eco-8
     - as eco-7, with the new registers named as the flow names registers (brackets escaped)
     - sign-off
     - the make flow's run (``make eco-range_check``), judged below

In eco-7 the new registers kept unescaped brackets in their names, which the DEF reads as bus
bits: sign-off's extraction then found 17 nets with partial parasitics and its power run could not
fit the parasitics to the layout. eco-8 names them as the flow does.

Sign-off of eco-8
-----------------

``signoff run signoff/ntt_entry_range_check.toml`` on the ECO'd entry (0 router violations, 471 new
cells, 7 released gates removed, no released cell moved or resized, 707 nets rerouted):

.. code-block:: text

   PASS  equiv        5 of 5 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 28 pins over; worst range_error$_DFF_P_/SE 0.6359 ns (at most 0.32)
   FAIL  slack        24 of 30 items passed
         fail setup/func/SS: -0.21905 ns, chain_out[12]$_DFF_P_/QN to range_hit_q$_DFF_P_/D
         fail output_setup/func/SS: -0.092903 ns, chain_out[12]$_DFF_P_/QN to chain_out[12]
         fail pulse_width/func/SS: -0.096805 ns, range_error$_DFF_P_/CLK
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 428.88 ps (at most 60), range_error$_DFF_P_/CLK
   FAIL  goals        4 of 5 items passed
         fail nets_rerouted: 6882 (at most 707)
   ERROR record       runs/signoff.csv has no row for ntt_entry-range_check
   SIGNOFF FAIL ntt_entry-range_check (not signed off): 24 passed; failed: slack, clocks,
   electrical, goals, record

The other checks pass, among them bench (15 runs, the range run with them), coverage, mutants,
gate-level runs, power (30.1 mW), IR drop, DRC, placement, grid, routing and crossings. The goals
on cells added (at most 546, 1.5 times the 364 cells of the patched cones as synthesized), cells
removed (at most 25, the replaced cones' cells in the released layout) and cells moved (0) pass.
The ECO counted 707 rerouted nets, the nets that it hands to the router; sign-off counts 6,882
nets whose wires differ from the released layout, because the router moved the wires of the
neighbours in the crowded north band to make way.

``signoff run signoff/falaise_ntt_range_check.toml`` on the ECO'd chip (the released top's layout,
its GDS merged again with the ECO'd entry's) passes 28 checks, DRC of the merged GDS, LVS, IR and
frozen among them; its own setup and hold read +4.8 and +10.1 ps, as in 1.0. It fails ``slack``,
because the entry's timing model carries the entry's miss (min_period -0.2192 ns and pulse width
on ``u_entry/clk``), ``levels``, because no passing run of the entry has judged the entry's GDS,
and ``record``, which has no row for the ECO yet:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
         fail min_period/func/SS: -0.2192 ns (at least 0), u_entry/clk
   FAIL  levels       1 of 2 items passed
         fail ntt_entry: no run of its own has judged this GDS
   SIGNOFF FAIL falaise_ntt-range_check (not signed off): 28 passed; failed: slack, levels, record

Causes, as read from the paths and the placement:

* The compare's cells and the 183 isolation buffers stand in the north band beside the chain
  output register (445 of the 471 new cells above y = 280 um), the legalizer moved them
  11.9 um on average, and the chain register ``chain_out[12]`` drives 29.1 fF with a 381 ps slew
  into its isolation buffer; the capturing clock of ``range_hit_q`` comes 74 ps before the
  launching one.
* ``range_error`` and ``range_clear_q`` start at the mean place of the signals that they read
  (70 and 144 um up the slice), but take their clock and scan enable from the chain register's
  nets at the north edge: their clock and scan-enable wires run over 150 um, hence the slew and
  the pulse width.
* The extra loads on the chain register's outputs cost its port path 93 ps.

The project's checks on the ECO'd chip (``eco/range_check/checks.mk``) pass: scan shift through
every chain of the three levels (the entry's 10,647 scan flops, the eight new ones on its chains
1, 2 and 4), the four-state check, flat timing in every station segment (entry to S0 now +8.1 ps
against +76.4, twiddle buffer to ``twid_out`` +19.2 against +68.4, twiddle pins +2.4 against +2.8),
latency 5 of 7 and 5 of 6, floorplan and scan targets, SLVT 4.7%, 12.9% and 14.4%. Flat timing
shows the entry's internal miss (-219.2 ps) as an information row. The four-state check was seen
to pass on a copy in which the output valid register is not cleared in reset. Since release 1.1
the check's sink holds ``m_coef_tready`` low through the reset, and that copy fails it (6 of 8;
``tb/README.rst``, Four-state check), while the released and the ECO's RTL pass 8 of 8.

Closing the ECO's timing
------------------------

Runs eco-9 to eco-19 keep the RTL of eco-7 and change the script. Each went through the whole
script at four threads unless the line says otherwise (``ECO_STOP_AFTER=repair`` ends a run after
the placement's repair). Slacks are the router's timer on the open extractor's parasitics, setup at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - run
     - change
     - finding
   * - eco-9
     - parasitics of nets whose pins changed left out of those read back, so that the timer
       estimates them (repair only)
     - the repair's view fell from +1.1 to -173.4 ps: read back whole, sign-off's parasitics had
       hidden eco-8's worst wire, 130 um from ``chain_out[12]`` to the scan input of
       ``beat_pass1_q``, which stood at its data 106 um south of its scan neighbour. A new register
       now stands at the released register of its gate nearest its sources, and takes that one's
       clock leaf and scan place. A shared inverter of two cones stood by one register and was
       wired 200 um to the other, so shared cells are now built once for each cone
   * - eco-10
     - every released net that the cones read behind an isolation buffer
     - -32.1 ps after the repair on estimates, but 3,272 router violations, "more nets than tracks"
       around (26, 291) um: the compare's 250 cells were held at their register
   * - eco-11
     - cells settle between their neighbours, registers held
     - 0 router violations; -270.1 ps extracted. The repair had left the compare's end as it was
       (RSZ-9934, "a few ends lie far behind all others; they were set apart"), also with
       ``-close_reachable`` and with the output ports, whose released cells it may not change, left
       out
   * - eco-12
     - the new registers' ends first given 150, 100 and 50 ps more by ``set_max_delay``, repaired
       at each step
     - the new ends met on estimates (+12.5 ps); extracted -153.8 ps on a long wire to
       ``range_clear_q``, then -42.4 ps after the second round, on the chain's ports. With the
       untouched released nets ``dont_touch`` in routing, the router still moved 5,186 of them
   * - eco-13
     - isolation buffers placed first, each at the free site nearest its driver
     - buffers 5.2 um from their drivers on average (about 12 um when legalized with the rest);
       -80.2 ps after the first round, on cones tied to isolation buffers at far drivers
   * - eco-14
     - isolation only for late nets and for nets whose pins lie over 20 um from their reader
     - 0 router violations in both rounds, -15.9 ps on ``chain_out[123]``: its register output and
       its inverse were both tapped (released path: 58.8, 13.2 and 33.4 ps; now 78.0, 28.1 and
       39.0 ps)
   * - eco-15
     - only the inverter's output tapped, a new inverter behind the buffer for the other
     - 83 and 195 router violations: the buffers stood by the ports at the slice's east edge
   * - eco-16
     - as eco-15, the new registers of the chain gate spread over emptier bins within 30 um
     - 1,413 router violations; as eco-14 with the spread, 83. Both stopped
   * - eco-17
     - as eco-14, with released cells on missed port paths swapped to SLVT in place
     - 47 cells swapped, -1.1 ps: ``chain_out[82]`` (-0.9 ps) had all its cells in SLVT and two
       taps
   * - eco-18
     - as eco-15 with the taps on the register's output, or with LVT isolation buffers
     - 25 to 283 router violations in every variant with the inverters placed up front; stopped
   * - eco-19
     - as eco-17, then the second tap taken off each port path that still misses, and a third
       round
     - one tap taken off, 66 cells swapped, every output port +3.1 ps or more; one released path
       inside the slice at -1.1 ps (``return_lanes_q[70]`` to ``g_bank_port[13].check_q[1]``),
       whose wires the router had moved
   * - eco-20
     - as eco-19, with every released path under 3 ps swapped, not only the ports' (``make
       eco-range_check``)
     - 72 cells swapped, one tap taken off, 0 router violations in all three rounds: +3.2 ps of
       setup and +19.4 ps of hold at the slow corner, +68.2 and +3.8 ps at the fast one. Sign-off
       passed slack, clocks, equivalence, frozen, LVS, DRC, IR, power, bench, coverage, gate-level
       runs and mutants, and failed slew (``eco_cell_47/B`` 0.407 ns at the slow corner, a new net
       that the repair on estimates had left, and ``chain_out[139]/D`` 0.340 ns at the typical
       one, a released launch lane that the router had led from 122 to 154 um) and the rerouted
       nets' bound (6,294 against 5,753: sign-off counts the new nets too). Its mutation test left
       one mutant of the digit tree alive
   * - eco-21
     - as eco-20, with repair_design on the extracted wires of the second round under 290 ps of
       slew, released drivers over that swapped to SLVT, and a buffer on a released net still
       over it, routed in a round of its own; the ECO counts new nets among the rerouted ones
     - judged by sign-off below

Sign-off of eco-21
------------------

``signoff run signoff/ntt_entry_range_check.toml --record`` on the ECO'd entry of eco-21 (its ECO
report: 0 router violations in all three rounds, 495 cells added, 7 released gates removed, 67
released cells swapped to SLVT in place, none moved):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       15 figures were written
   SIGNOFF PASS ntt_entry-range_check: 28 passed; not applicable: macros, antenna, rebuilt, levels,
   faults, record

The other checks pass as well: bench (15 runs, the range run with its digit walk among them),
coverage, gate-level runs, power (29.9 mW), IR drop (0.31%), DRC, LVS, parasitics, placement, grid,
routing and crossings. Setup is +2.7 ps at the slow corner and +67.8 ps at the fast one, hold +25.2
and +7.8 ps, clock skew 51.1 ps. The goals: 495 cells added (at most 546), 7 removed (at most 25),
none moved, 6,262 rerouted nets (at most 6,767). The figures went into ``runs/signoff.csv``. The
mutant of the digit tree that survived eco-20's draw is caught; the one survivor left
(``u_sequencer.since_launch[6]`` stuck at 0) is in the released logic and is answered in
``tb/README.rst``.

The top's configuration on the ECO'd chip of eco-21 (``signoff run
signoff/falaise_ntt_range_check.toml --record``, 73 minutes beside the entry's run) passed 29
checks, slack (36 of 36 items, the entry's view among them), DRC of the merged GDS, LVS, IR, power,
goals and mutants included, with the top's own setup and hold as in 1.0 (+4.8 and +10.1 ps). It
wrote its figures to ``runs/signoff.csv`` and failed ``levels``: the check looks for the entry's
run by the entry's name, and the ECO'd entry's run is named ``ntt_entry-range_check``. The entry's
``[[macro]]`` now names that run's report (``$runs/ntt_entry_range_check/report.json``, where
``make signoff`` writes it), and ``--only levels -D runs=build/signoff`` then passed (2 of 2
items). No full run of the top has passed in one piece yet; the release run is the first.
The power check of that run had missed the entry's run for the same reason: it counted each stage
pair with the power of its own run and the entry only by its Liberty view, which holds no power,
and recorded 672.4 mW. The release run (clean-2, ``runs/release.rst``) found both partitions' runs,
measured 702.3 mW and failed its record check on that figure; the record was renewed by the
sign-off command's power check at 702.348 mW.

The entry's run with the release bars (``--release``, after its figures were recorded) passed 29
checks, ``record`` among them.

The project's checks on the ECO'd chip of eco-21 (``eco/range_check/checks.mk``, each make target
alone) pass: scan shift through every chain of the three levels (the entry's 10,647 scan flops, the
eight new ones among them), the four-state check, flat timing in every station segment in both
modes at both corners (entry to S0 +53.3 ps, twiddle buffer to ``twid_out`` +66.0 ps, and the
twiddle input pins +0.7 ps of setup at the slow corner, the thinnest), latency 5 of 7 and 5 of 6,
floorplan and scan targets, and SLVT 4.7%, 13.1% and 14.4%.
