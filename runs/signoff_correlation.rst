Flow timing against sign-off
============================

The second session ended with the top 9.1 ps short in sign-off while the flow's own route
check read +7.4 ps on the same layout, and with the entry and the stage pair each a few ps
worse in sign-off than in their flows. We traced the differences on single paths, mended
the flow's timing so that it reads what sign-off reads, and rebuilt all three levels from
the routed databases of that session's inputs. The partitions ran at their usual thread
counts (stage pair 4, entry 3), the top at 4.

Causes
------

The top's worst path, a west coefficient lane from its register to the entry, read in the
flow and in sign-off::

    flow (router's extraction)              sign-off
    515.5  launch clock                     526.4  launch clock
     14.4  last wire into the entry          24.2  last wire into the entry
    844.4  capture clock                    846.5  capture clock
      7.4  slack                             -9.1  slack

Both extractions give that wire the same 1,131 ohm and 21.7 fF. The router's own extractor
spreads the capacitance over 24 segments, while the open extractor that sign-off runs
(OpenRCX) keeps a long segment whole and hangs most of its coupling capacitance at the far
end. With the open extractor's SPEF read into the router's timer the path reads -9.1 ps,
as in sign-off. We first suspected the vias, but the databases hold their resistance in
ohms already (17.2 ohm a V1 cut), as sign-off sets it.

The second cause was the order of reading. The port budgets count from the register
nearest the mean clock arrival, which the constraints pick when they are read. Sign-off
reads them after the parasitics, the flow before, so the two took different reference
registers. On the entry's bank read inputs the route check read +1.3 ps and sign-off
-6.6 ps (198 ends); read again after the extraction, the route check gives -6.1 ps.

The third was in the views. They were written in the functional mode, where scan_en holds
each partition's gated scan outputs at 0, so the views had no arc from them and the top's
38 scan outputs from partitions were unconstrained in both modes.

Fixes
-----

- Every timing of a routed layout in the flow (route check, ECO, port slack, reports, views,
  flat export) writes the layout as DEF, extracts it with the open extractor in a session of
  its own (``flow/common/open_extract.tcl``, each cut at the platform's via resistance) and
  reads the SPEF back (``flow/common/extraction.tcl``). It costs about 40 s at the top and
  20 s in a partition; the sessions of one stage share the extraction.
- After the extraction the constraints are read again, then the SPEF once more.
- The views are written with scan_en free, and the top's functional mode holds the
  partitions' scan outputs at 0. ``scripts/scan_out_zero.sh`` proves that on each
  partition's netlist; the entry's netlist with one gate bypassed fails it.
- With the flow reading as sign-off does, the ECO margins came down from 12 to 5 ps (stage
  pair) and from 25 to 10 ps (top).
- The entry's ECO gives the launching register of each path still short of its margin an
  SLVT twin (3 registers in en-route-13): twid_out[67], a register late in the tree and its
  port buffer, kept -1.8 ps otherwise.
- The top's ECO reads its ports' slack a corner a session and takes hold buffers off port
  paths short of setup, with the entry's port steps. On the west twiddle inputs the
  two-corner session of the ECO had padded hold to its margin while the fast corner alone
  kept 25 to 40 ps, and twid_west_data[54] stayed 1.0 ps short behind four hold buffers.
  A first try that gave the registers at the ends of those misses SLVT twins swapped 110
  of them and left -4.8 ps, so it was taken out.
- The entry's M5 straps went from 5.4 to 2.7 um apart for its static drop (below).

Results
-------

Route checks on the open extractor's parasitics, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - run
     - setup (slow)
     - hold (slow)
     - hold (fast)
     - router violations
   * - ``sp-eco-9``
     - +5.3
     - +19.6
     - +9.7
     - 0
   * - ``en-route-13``
     - +4.1
     - +19.1
     - +6.8
     - 0

The entry's static drop with the denser straps, read by sign-off on en-route-12 (the same
grid as en-route-13): 0.26% on VDD and 0.32% on VSS, against 0.526% on VDD before.

The top was rebuilt from synthesis on the new views for each change:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ECO before (ps)
     - route check setup / fast hold (ps)
   * - ``top-eco-7``
     - views with scan_en free
     - -490.2
     - -490.2 / -1.1 (scan outputs from the partitions)
   * - ``top-eco-8``
     - partitions' scan outputs held at 0 in the functional mode
     - -77.1
     - -1.0 / +1.7
   * - ``top-eco-9``
     - SLVT registers at the ends of the last misses (taken out)
     - -77.1
     - -4.8 / +9.4
   * - ``top-eco-10``
     - the entry's port steps, constraints read after the extraction
     - -17.5
     - +8.2 / +12.2
   * - ``top-eco-11``
     - port buffers on the scan outputs from partitions
     - -17.5
     - +8.7 / +12.1

Sign-off on top-eco-10 with ``--only slack,electrical,clocks,constrained,exceptions,sdc``
(run top_quick) read setup +8.8 ps and hold +12.2 ps, with constrained passing. Its one
new miss was electrical::

    fail port_buffers: 38 ports meet logic with no buffer or pad between: scan_out[0], ...

which top-eco-11 mends. Flat timing of the three final layouts on the open extractor's
parasitics (``make flat-timing STAGE=6_final``, on top-eco-10) meets every segment in both
modes at both corners: setup +2.1 ps and hold +26.8 ps at the slow corner, hold +6.4 ps at
the fast one (s_twid_tdata[81] to twid_west_data[81]). The fast-corner hold miss of
flat-route-4 on 15 twiddle input pins is gone.

Sign-off of the partitions
--------------------------

Both partitions were then judged in full, each in the folder that the top's levels check
reads (``build/signoff/NAME``), on the very layouts that the top merges, from a clean
checkout of ``2a5583d`` (stage pair) and ``5d9a24a`` (entry) with the long vectors in place
(``signoff run signoff/NAME.toml -j 4 --record``, side by side, 35 and 36 minutes)::

    SIGNOFF PASS ntt_stage_pair: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ntt_entry: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The lock check ran apart, in the project's own folder, and passes at every level.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - static drop
     - power
     - cells placed
     - mutants caught
   * - stage pair (sp-eco-9)
     - +5.8
     - +10.1
     - 0.40%
     - 102.4 mW
     - 44,193
     - 93.3%
   * - entry (en-route-13)
     - +5.0
     - +5.3
     - 0.32% (VSS)
     - 28.8 mW
     - 40,093
     - 100% (95% control)

The RAMs' power is the configuration's, so the stage pair's power and drop are estimates.
The stage pair's draw left two survivors (``rtl/ntt_butterfly.sv:355``,
``remainder_less_double_q[9]`` inverted in the second butterfly; ``rtl/ntt_stage_pair.sv:176``,
``aligned`` stuck at 1), listed in ``tb/README.rst``. The entry's left one, ``since_launch[6]``
stuck at 0, which ``tb/formal/since_launch.sh`` proves invisible at the ports.

Sign-off of the top
-------------------

The first full run of the top (``signoff run signoff/falaise_ntt.toml -j 10 --record`` on
top-eco-11, 49 minutes) passed 27 checks, DRC of the merged GDS (526 of 2,628 windows),
LVS and levels among them, and failed one::

    FAIL  ir  drop/VDD: 3.6569 % (at most 2.5), 25.6 mV at bus_repeater_220 (717.066, 346.95)

The partitions' own runs now lie where the top's levels check finds them, so their power
counts in full (410 mW for the four stage pairs, 698 mW in all), where the session before
read 2.23%. The drop rose over the east of the die: the 14 bump columns had been centred on
the first, 713.66 um wide die and left the east 46 um of the final 728.19 um die without a
column. We made three changes, each judged with ``--only ir``:

.. list-table::
   :header-rows: 1

   * - change
     - layout
     - VDD
     - VSS
   * - none (top-eco-11)
     - 
     - 3.66%, north-east corner
     - 2.47%
   * - fifteenth column, columns from 13.082 um (three M9 pitches west, so the straps stay)
     - top-eco-11
     - 2.76%, north of the stage pairs
     - 2.31%, south-west corner
   * - M9 straps 1.6 to 1.95 um, rows 4 um north
     - top-eco-12
     - 2.16%
     - 2.47%, south strip

A clean build of the top with the new first column gave a 5_route DEF identical to the one
with the old. The last VDD row stands 41 um from the north edge and the first VSS row as far
from the south one, with heavy top-level cells in both strips, so the rows can only trade
one rail's margin for the other's; M9, which carries that current north and south, allows
2 um. VSS keeps 0.03 points of margin.

top-eco-12 routes with no violation and its route check reads setup +8.7 ps and hold
+12.1 ps (fast).

The second full run, on top-eco-12 from a clean checkout of ``a6012d6`` (``signoff run
signoff/falaise_ntt.toml -j 12 --record``, 46 minutes), passed::

    SIGNOFF PASS falaise_ntt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, hold (every mode and corner)
     - +9.3 ps, +12.1 ps
   * - static drop
     - 2.47% (17.3 mV, VSS); VDD 2.16%
   * - power on the workload
     - 698.3 mW, 659.3 mW of it in the partitions and banks
   * - DRC of the merged GDS
     - 0 markers in the judged rules, 526 of 2,628 windows
   * - clock latency, skew, port skew
     - 488 ps, 54 ps, 25 ps
   * - cells at all levels
     - 188,669
   * - mutants caught (all, control)
     - 93.3%, 85%; lines 99.7%, branches 99.6%

Levels passes: both partitions' own runs, on the GDS files that this GDS merges, are
SIGNOFF PASS. The three survivors of the top's draw (``ntt_butterfly.sv:355``, a remainder
bit stuck in ``r - 2q``; ``ntt_delay_line.sv:31``, ``u_stage_pair3``'s lower line pointer;
``ntt_ram_delay.sv:22``, ``write_active`` stuck at 1 in ``u_stage_pair2``) are rows of
``tb/README.rst`` already. The lock check ran apart in the project's folder and passes. The
bank RAMs and register files have only a typical view, so paths through them, the power
and the drop are estimates.

Flat timing of the signed-off layouts (top-eco-12, sp-eco-9, en-route-13; run flat-route-6,
``make flat-timing STAGE=6_final``) meets every segment in both modes at both corners but
one: ``s_twid_tdata[230]`` to its west register misses setup by 0.2 ps at the slow corner,
where the top's own sign-off reads +9.3 ps on the same pins. Flat, the port budgets count
from the mean over every register of the engine; the top's sign-off takes the top's
registers alone. Hold is +26.8 ps (slow) and +9.3 ps (fast). The miss is listed in
``signoff/pending``.

``make handoff`` after that run rewrote the partitions' equal views with new dates, and the
top, keyed by those dates, was rebuilt from synthesis at four threads. Its DEF and every
other input of the run hashed the same afterwards, but the merged GDS was written again.
The flow now replaces views only where their content changes, and a third full run on the
rebuilt files (from a clean checkout of ``94e8d3d``, 49 minutes) passed with the same
figures::

    SIGNOFF PASS falaise_ntt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every input that its report lists hashes the same as the files in the build.

Sign-off at the specified outline (sp-full-2, en-full-2, top-full-4)
--------------------------------------------------------------------

With the entry at 60% (en-route-14) and the top on it (top-eco-16), every level was judged
again in full from a clean checkout, in the folders that the top's levels check reads
(``signoff run signoff/NAME.toml --record``; the stage pair and the entry at four jobs, 39 and
36 minutes, the top at ten, 61 minutes). The stage pair's layout is that of sp-eco-9, judged
again because its bench holds the entry's RTL and its limits now hold an outline goal::

    SIGNOFF PASS ntt_stage_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ntt_entry: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS falaise_ntt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check has nothing to compare in a checkout outside the project's folder; it ran apart
in the project's folder and passes for all three.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``ntt_stage_pair``
     - ``ntt_entry``
     - ``falaise_ntt``
   * - setup, hold (worst corner and mode)
     - +5.8 ps, +10.1 ps
     - +2.9 ps, +7.8 ps
     - +4.8 ps, +10.1 ps
   * - die, against the goal
     - 13,998 of 14,140 um2
     - 10,184 of 10,230 um2
     - 255,660 of 258,160 um2
   * - static drop
     - 0.40%
     - 0.31%
     - 2.22% (VDD), 2.00% (VSS)
   * - power on the workload
     - 102.4 mW
     - 29.5 mW
     - 701.9 mW
   * - mutants caught (all, control)
     - 93.3%, 100%
     - 100%, 95%
     - 93.3%, 85%

The top's DRC ran on 519 of the die's 2,592 windows with no judged marker. The top's drop
leaves 0.28 points of its 2.5% share, with every partition at the power of its own sign-off run
on the sustained workload and every bank at its view's. The survivors of the top's draw
(``ntt_butterfly.sv:355``, ``ntt_delay_line.sv:31``, ``ntt_ram_delay.sv:22``,
``ntt_stage_pair.sv:197`` and ``ntt_ram_bank.sv:87``) and the entry's (``ntt_sequencer.sv:246``)
are answered in ``tb/README.rst``. Flat timing of these layouts is ``flat-route-8``
(``runs/flat_timing.rst``).

A whole ``make TOOL_THREADS=4 handoff`` then ran on these builds in three minutes: every stage
of the three levels was up to date, the partitions' views were written again and found equal,
so the top was not rebuilt, and the GDS, LEF, Liberty, netlist, SPEF and SDC of every level
went to ``build/handoff``.
