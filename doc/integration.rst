Integration notes
=================

The chip carries sixteen ``falaise_ntt`` engines, one per HBM3 pseudo-channel. Each engine is
one hard block of 716.256 x 356.940 um with its four ``ntt_stage_pair`` partitions, its
``ntt_entry`` partition and its 32 scratchpad banks inside. It has one clock, one synchronous
reset, three AXI4-Stream ports and 42 scan chains, and it takes its supply from bumps placed
over its own M9 mesh.

The figures below come from the layouts that passed full sign-off (sp-full-2, en-full-2 and
top-full-4, whose reports are ``build/signoff/LEVEL/report.json``), from flat timing of the
same layouts (flat-route-8, ``runs/flat_timing.rst``) and from the views that ``make handoff``
wrote from them into ``build/handoff``. Where a figure comes from elsewhere, the file is named.

Instantiation
-------------

The abstract is ``build/handoff/falaise_ntt/falaise_ntt.lef``, a ``CLASS BLOCK`` macro of
716.256 by 356.94 um with its origin at the south-west corner. Every signal pin is a
0.24 x 0.024 um shape on the die edge, on an M4 track (0.048 um) on the west and east edges
and on an M5 track on the south edge. ``flow/falaise_ntt/pins.tcl`` places them by name.

.. list-table:: Signal pins of ``falaise_ntt.lef``
   :header-rows: 1
   :widths: 22 30 8 8 32

   * - interface
     - ports
     - side
     - layer
     - place (um along the edge)
   * - twiddle slots 0 and 1
     - ``s_twid_tdata[127:0]``
     - west
     - M4
     - y = 343.212 (bit 0) down to 239.580 (bit 127), 0.816 apart
   * - coefficients in
     - ``s_coef_tdata[127:0]``, ``s_coef_tvalid``, ``s_coef_tlast``, ``s_coef_tuser``,
       ``s_coef_tready``
     - west
     - M4
     - y = 121.884 to 235.020, 0.864 apart
   * - twiddle slots 2 and 3, twiddle handshake
     - ``s_twid_tdata[255:128]``, ``s_twid_tvalid``, ``s_twid_tlast``, ``s_twid_tready``
     - west
     - M4
     - y = 12.444 (bit 255) to 118.524, 0.816 apart
   * - coefficients out
     - ``m_coef_tdata[127:0]``, ``m_coef_tuser[2:0]``, ``m_coef_tlast``,
       ``m_coef_tvalid``, ``m_coef_tready``
     - east
     - M4
     - y = 121.020 to 235.932, 0.864 apart
   * - clock
     - ``clk``
     - south
     - M5
     - x = 349.260
   * - reset
     - ``rst_n``
     - south
     - M5
     - x = 494.220, below the channel west of ``u_stage_pair0``
   * - scan enable
     - ``scan_en``
     - south
     - M5
     - x = 665.820, below the scan enable pin of ``u_stage_pair3``
   * - scan, stage pairs
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - south
     - M5
     - eight of each below each stage pair, x = 504.012 to 670.044
   * - scan, entry
     - ``scan_in[37:32]``, ``scan_out[37:32]``
     - south
     - M5
     - x = 238.668 to 241.308
   * - scan, top
     - ``scan_in[41:38]``, ``scan_out[41:38]``
     - south
     - M5
     - pairs at x = 43.0, 298.6, 457.0 and 709.5, below their chains

The pins of a group are spread evenly over their third of the edge, so the pitch is 17 tracks
(0.816 um) for the twiddle pins and 18 tracks (0.864 um) for the coefficient pins, one track
more or less where the spacing is rounded to the track grid. The north edge has no pin.

The abstract obstructs every layer from M1 to M9 over the whole outline, so the chip can
neither route nor place over an engine, and reaches it only at its edge pins and through the
bumps. The supplies appear in the abstract as the ends of the M8 straps on the west and east
edges (1.6 um high, 56 VDD and 57 VSS on each edge, one net every 6.25 um) and as the ends of
the M1 and M2 rails. The M9 straps that the bumps land on are not pins of the abstract
(`Power`_).

Clock
-----

``clk`` enters at x = 349.260 um on the south edge and drives one tree through the top and
every partition. The functional mode runs at 1.4 GHz (714 ps) and the shift mode at 200 MHz
(5 ns). The top's tree is balanced with the partitions by the clock-tree paths of their
views. There are no other clocks and no asynchronous inputs.

The views give the insertion delay from their clock pin as a ``min_clock_tree_path`` and a
``max_clock_tree_path`` arc. The table gives the rising edge at an input slew of 20 ps, the
mean clock arrival over the level's registers that sign-off reports
(``clock_arrival_clk_func_*_ns``), and the ``minimum_period`` arc of each view. The top's view
is the one that the chip reads. The partitions' views stand inside it and are given for
reference.

.. list-table:: Insertion delay in ps (``build/handoff/*/*.lib``, sign-off runs sp-full-2, en-full-2, top-full-4)
   :header-rows: 1
   :widths: 22 16 26 18 18

   * - view
     - corner
     - clock-tree path, min to max
     - mean arrival in sign-off
     - minimum period
   * - ``falaise_ntt``
     - slow
     - 321.1 to 499.1
     - 459.3
     - 703.2
   * - ``falaise_ntt``
     - typical
     - 258.2 to 395.1
     - 364.2
     - 536.1
   * - ``falaise_ntt``
     - fast
     - 226.2 to 344.7
     - 315.7
     - 459.5
   * - ``ntt_stage_pair``
     - slow
     - 268.4 to 335.4
     - 309.0
     - 708.1
   * - ``ntt_stage_pair``
     - typical
     - 209.8 to 260.6
     - 236.2
     - 520.1
   * - ``ntt_stage_pair``
     - fast
     - 176.7 to 218.5
     - 196.0
     - 442.3
   * - ``ntt_entry``
     - slow
     - 296.4 to 365.4
     - 335.0
     - 689.3
   * - ``ntt_entry``
     - typical
     - 229.2 to 286.5
     - 257.9
     - 535.8
   * - ``ntt_entry``
     - fast
     - 189.2 to 241.8
     - 214.9
     - 461.1

The slow corner is SS at 0.63 V and 100 C, the typical TT at 0.70 V and 25 C, and the fast FF
at 0.77 V and 0 C. At the largest slew of the views' tables (319 ps) the top's longest path at
the slow corner grows from 494.5 to 519.0 ps. Sign-off measured a clock skew of 60.1 ps over
the top's registers, a slew of at most 30.1 ps at their clock pins (limit 60 ps), and at most
24.4 ps between a port register and the mean arrival in the functional mode (limit 35.7 ps).
Flat, the 13,088 port and station registers of all levels are clocked 419.0 to 487.3 ps after
the pin at the slow corner (mean 452.7 ps) and 274.4 to 340.6 ps at the fast corner (mean
302.1 ps), in flat-route-8 (``build/flat/6_final/func_*_latency.csv``).

Port budgets
~~~~~~~~~~~~

The top's port budgets are the specification's. They count from the register nearest the mean
clock arrival, which ``constraints/falaise_ntt.sdc`` finds after the tree and which the
hand-off SDC names as a fixed reference pin (``g_bank[15].u_bank.read_data[21]$_DFF_P_/CLK``).

.. list-table:: Port budgets (``constraints/falaise_ntt.sdc``, ``signoff/falaise_ntt.limits.toml``)
   :header-rows: 1
   :widths: 44 20 18 18

   * - ports
     - functional, max
     - shift, max
     - min, both modes
   * - ``s_coef_tdata``, ``s_coef_tvalid``, ``s_coef_tlast``, ``s_coef_tuser`` (in)
     - 320 ps
     - 1.0 ns
     - 0
   * - ``s_twid_tdata``, ``s_twid_tvalid``, ``s_twid_tlast`` (in)
     - 390 ps
     - 1.0 ns
     - 0
   * - ``m_coef_tready``, ``rst_n``, ``scan_in`` (in)
     - 320 ps
     - 1.0 ns
     - 0
   * - ``s_coef_tready``, ``s_twid_tready``, ``m_coef_*``, ``scan_out`` (out)
     - 250 ps
     - 1.0 ns
     - 0

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Setup
uncertainty is 20 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets. The top's own
flow also closes its inputs against the engine's reference, the register nearest the mean
over every register of the engine, which flat-route-8 found 3.6 ps later than the top's
at the slow corner and 8.2 ps earlier at the fast one (``runs/flat_timing.rst``).

What the chip's tree must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets take the far end of every port as clocked at the engine's reference. The chip's
tree must therefore reach ``clk`` ahead of the chip registers that drive or capture the
engine's ports by the insertion delay of the view, which is 459.3 ps at the slow corner and
315.7 ps at the fast one on the mean (top-full-4). Any offset left between such a register and
the reference comes out of the 320, 390 or 250 ps budget for setup, and out of the zero minimum
for hold. The clock at the pin must run at 714 ps in the functional mode and 5 ns in shift,
and its jitter must fit in the 20 ps and 8 ps of uncertainty that we timed with. Sign-off
drove the clock pin (2.74 fF in the slow view) from a ``BUFx4_ASAP7_75t_R``, and the insertion
delays above hold for a slew near that one. The sixteen engines have no timing path between them.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 16 clock cycles.
Counting the first edge that samples it low as edge 1, the pin register, a register in each
region of the die and a register in each level put the logic behind every port in reset after
edge 3 (``RESET_DEPTH``). The ports close at the same edge, so a port takes or presents its
last transfer at edge 3.

.. list-table:: Ports around a reset (``doc/interface.rst``, Reset)
   :header-rows: 1

   * - port
     - in reset
     - after reset
   * - ``s_coef_tready``, ``s_twid_tready``
     - 0 after edge 3
     - 1 after the fifth edge that samples ``rst_n`` high
   * - ``m_coef_tvalid``, ``m_coef_tlast``, ``m_coef_tuser``
     - 0 after edge 3
     - 0 until a block leaves
   * - ``scan_out``
     - 0 in the functional mode
     - 0 in the functional mode

Reset clears the edge FIFOs, the sequencer, the frame phase, every valid bit and flag of the
chain and the output, the sticky twiddle alignment error and any flag owed to the next
transform. It reaches every register during
a hold, because each clock gate is enabled by advance or reset. It leaves the scratchpad, the
twiddle pages and the delay lines as they are, and none of them is read for a result before it
is written again. Beats taken up to edge 3 and every result not yet delivered are lost.

After a reset both sources must start at the beginning of a batch. The coefficient source
sends a configuration beat first, and the twiddle source starts at beat 0 of the stream for
that sequence of configurations. The first transform gets a lead-in of one frame. A transfer
may be offered in the first cycle after reset ends and is taken in the first cycle in which
tready is 1.

``rst_n`` has the 320 ps input budget. Flat, the reset pin meets setup by 29.3 ps and the path
from its pin register to the regional registers by 10.9 ps (flat-route-8).

Scan
----

Every flop is a mux-D scan flop (SDFH), and each level has its own chains, stitched by
location after placement, at most 2,500 flops each. ``scan_en`` = 1 selects the shift mode. It
also drives the test enable of every clock gate and holds every RAM enable off. Each
``scan_out`` leaves its chain through an AND2 with ``scan_en`` at the pin, so it is 0 in the
functional mode. SDFH has only an inverted output, so a chain's polarity depends on its
flops and inverters, and ``scan_chains.txt`` in each level's reports gives the order.

.. list-table:: Chains (``make check-floorplan-LEVEL`` on each level's placed layout)
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - ``scan_in`` / ``scan_out`` bits
   * - ``u_stage_pair0`` to ``u_stage_pair3``
     - 8 each
     - 893
     - 7:0, 15:8, 23:16, 31:24
   * - ``u_entry``
     - 6
     - 1,774 (five) and 1,769
     - 37:32
   * - ``falaise_ntt`` (top)
     - 4
     - 1,667 (three) and 1,664
     - 41:38

In the shift mode the clock runs at 5 ns and every scan port, ``scan_en`` included, has 1.0 ns
in and out at the top's pins (2.0 ns at a partition's). The functional mode holds ``scan_en`` at
0. The shift mode leaves it free, so sign-off times its setup and hold at both corners to every
scan enable, clock gate test enable and RAM enable, and the tester may change it between 0 and
1.0 ns after an edge of the 200 MHz shift clock. The flow's design repair lifts the functional
mode's case analysis only to bound the slew and load of its tree. A change of ``scan_en`` within
a 1.4 GHz cycle (capture at speed) is not signed off.

The shift simulation passed on earlier routed layouts of both partitions
(``runs/stage_pair_closure.rst``, ``runs/stage_pair_route.rst``) and on the top's placed
netlist with its four chains (``runs/top_west_gate.rst``).

Power
-----

The engine has one supply pair, ``VDD`` and ``VSS``, with no power switch. The top's mesh is
M8 (west to east) and M9 (south to north), with one net every 6.25 um on each layer and the
two nets interleaved (``flow/falaise_ntt/pdn.tcl``). M8 straps are 1.6 um wide and M9 straps
1.95 um. M7 straps over each partition join its M6 supply pins, and M5 straps reach the banks'
M4 rails and the standard-cell rails of the channels.

The bumps are 16 um pads, 50 um apart in both directions (``flow/falaise_ntt/config.mk``).
Fifteen columns are centred on the die, from ``TOP_BUMP_X`` = 8.128 um to x = 708.128 um.
VDD rows start at ``TOP_BUMP_Y`` = 19.97 um and VSS rows 25 um north of them, seven of each
(VDD up to y = 319.97 um, VSS from 44.97 to 344.97 um), so each net has 105 bumps. Every pad
covers two or three M9 straps of its own net. ``signoff/falaise_ntt.bumps.toml``, written by
``signoff/bump_sources.py`` from the final layout, holds the 308 points a net that sign-off
takes as ideal sources. The chip's bump map must put a bump of the right net at each of these
positions, or the drop below no longer applies.

The 3% static drop of the specification is shared between the levels, because their drops
add:

.. list-table:: Static IR drop (sign-off runs sp-full-2, en-full-2, top-full-4)
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - supply
   * - ``falaise_ntt``
     - 2.5%
     - 2.22% (15.6 mV)
     - 2.00%
     - 308 bump points a net on M9
   * - ``ntt_stage_pair``
     - 0.5%
     - 0.38%
     - 0.40%
     - its 123 M6 pin shapes a net
   * - ``ntt_entry``
     - 0.5%
     - 0.31%
     - 0.28%
     - its 62 M6 pin shapes a net

The worst drop through both levels is 2.22% + 0.40% = 2.62% of the 3%. Each analysis takes the
power of the sustained workload in the testbench (``test=workload``) at the typical corner and
714 ps, as sign-off computes it:

.. list-table:: Power on the workload (sign-off, typical corner)
   :header-rows: 1

   * - load
     - power
     - of which macros
   * - one ``ntt_stage_pair``
     - 102.4 mW
     - 55.1 mW (six two-port RAMs at 9.2 mW)
   * - ``ntt_entry``
     - 29.5 mW
     - none
   * - ``falaise_ntt`` in all
     - 701.9 mW
     - 660.1 mW (partitions, and 32 banks at 6.9 mW)

The top counts each partition at the power of its own sign-off run. Every RAM carries the
specification's figure on top of what its typical view gives on the workload. A bank takes
3.0 mW (every bank taken as active, which covers the specification's four active banks at
3.0 mW each) plus 3.9 mW from its view, and a two-port RAM takes 1.5 mW plus 7.7 mW from its
view (``build/signoff/*/power/instances.tsv`` and ``ir/VDD.tcl``). At the 0.70 V that the
drop is counted against, the specification's figures are 4.3 mA an active bank and 2.1 mA a
two-port RAM, and the engine draws about 1.0 A. Sixteen engines on the same workload draw
about 11.2 W.

Latencies
---------

The latencies are frozen with the RTL, and the twiddle source, the coefficient source and the
downstream unit depend on them. ``doc/interface.rst`` (Latencies) gives every constant and its
meaning. The ones that a system schedules by are these:

.. list-table:: Frozen latencies at ``BUTTERFLIES`` = 2 (``rtl/ntt_pkg.sv``, ``doc/interface.rst``)
   :header-rows: 1
   :widths: 30 14 56

   * - constant
     - value
     - used for
   * - ``CHAIN_EXIT_LATENCY``
     - 141
     - advance cycles from a block's launch to stage pair 3's output register
   * - ``OUTPUT_LATENCY``
     - 3
     - edges from there to ``m_coef_tdata`` with the output FIFO empty
   * - ``TWID_READ_OFFSET``
     - 2 to 133
     - the twiddle windows of the eight stages
   * - ``DIR_FLIP_OFFSET``
     - 131
     - the twiddle beat whose direction bit changes
   * - ``LEAD_IN_FRAMES``, ``DIR_GAP_FRAMES``, ``LOOP_GAP_FRAMES``, ``FLUSH_FRAMES``
     - 1, 3, 3, 4
     - the frame sequence, and so the twiddle stream
   * - ``RESET_DEPTH``
     - 3
     - the edge after which every port is closed in reset

A frame is 64 advance cycles. Back-to-back 65,536-point transforms of one direction take
32,960 cycles each (testbench ``workload``), and alternating directions add 192 cycles a
transform. The twiddle stream depends only on the sequence of configurations, never on the
timing of the ports. The twiddle source must know each configuration before it sends the
last frame (``LEAD_IN_FRAMES``) of the transform ahead of it, or it must send a flush first.

Bus plan and budgets
--------------------

Every bus that crosses a partition edge starts and ends at a register, so each segment has one
clock period. The return bus has 5 registers from stage 7's output register to the bank write
(the specification allows 7), and the twiddle bus 5 from the west pin to the page write
(allows 6), as ``make check-latency`` counts them. The top's signals use M2 to M7. Over the
bank field M6 is the only west-to-east layer, and the buses that pass the stage pairs run in
the 12 um channels north and south of them, with repeaters only in the floorplan's channels.
No net runs through a partition. ``doc/bus_plan.rst`` gives each bus with its stations, layers
and slack per segment.

Each partition has its share of the 694 ps left in a segment as input and output delays on its
ports, counted from the mean clock arrival of its registers (``doc/budgets.rst``):

.. list-table:: Partition budgets, functional mode (``doc/budgets.rst``)
   :header-rows: 1

   * - partition
     - inputs (input delay)
     - outputs (output delay)
   * - ``ntt_stage_pair``
     - ``chain_in`` 60%, ``twid_in`` 78%, ``advance`` and ``rst_n`` 50%
     - ``chain_out`` 75%
   * - ``ntt_entry``
     - ``coef_in_*`` and ``twid_in_*`` 45%, ``bank_read_data`` 66%, ``ret_in`` 76.4%,
       ``out_room`` 78%, ``rst_n`` 50%
     - bank ports, ready outputs and ``advance_out`` 62%, ``twid_out`` 73.4%, ``chain_out``
       and ``status`` 75%

In the shift mode every partition port has 40% of the 5 ns period in and out. Flat timing of
the three layouts meets every station segment in both modes at both corners (flat-route-8).

Hand-off set
------------

``make handoff`` writes the set of the shipping chip, release 1.2 (the range-check ECO's chip,
``doc/eco_range_check.rst``), into ``build/handoff``: the stage pair as released in 1.0, and the
entry and top from the ECO. It builds every level to its final layout and runs the ECO's steps
(stages and steps that are up to date are not run again), writes the partitions' views from
their routed layouts, and then runs ``scripts/handoff.sh`` on each level. ``make handoff-1.0``
writes the set of release 1.0 into ``build/handoff-1.0`` in the same way. The script gathers
the set beside ``HANDOFF_OUT/LEVEL`` and moves it in only once every file is written, so a
failed run leaves no mixed set.

.. list-table:: Files in ``build/handoff/LEVEL``
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``LEVEL.gds``
     - the final layout, with the partitions' layouts inside the top's
   * - ``LEVEL.v``
     - the final netlist, scan chains stitched
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing views a corner each, written in a session of their own from the final layout on
       its extraction, from the level's constraints without their ``set_driving_cell`` lines
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - the parasitics that the level's sign-off run extracted from the final layout and timed
       with (the open extractor, with the kit's via resistances), one per corner as sign-off
       writes them; the kit has one set of extraction rules, so the three are the same
       extraction. The script checks by the DEF's SHA-256 that the run read this final layout
   * - ``LEVEL_MODE_CORNER.sdc`` (``func`` and ``shift``; ``slow``, ``fast`` and ``typical``)
     - the level's constraints in one mode at one corner, written as the timer that sign-off
       runs holds them after the tree on the final layout and those parasitics, with the
       budgets' reference as a fixed pin, so that they need none of the scripts that
       ``constraints/LEVEL.sdc`` sources
   * - ``area.txt``
     - cells, macros, core, die and utilization from synthesis to the final layout
   * - ``manifest.txt``
     - the chip, the sign-off run, the partitions' views that the top's own views and
       constraints were written against (with their SHA-256), and each file with the source
       that it was taken from and when that was written
   * - ``logs/``, ``extract/``
     - the logs of the views, constraints and areas, and for the top the extraction that its
       views were timed on

The set follows sign-off in three points, and each was seen to move the top's slack when it
did not:

* Parasitics. The router's own extraction spreads a long wire's capacitance along it, where the
  open extractor that sign-off runs puts most of it at the far end. With the router's SPEF in
  the set, the top timed from it read setup +0.1 ps against sign-off's +4.8 ps.
* The budgets' reference. The port budgets count from the register nearest the mean clock
  arrival, which each timer and each corner finds for itself: the router's timer took
  ``g_bank[13].u_bank.write_data_q[13]`` at the slow corner where sign-off takes
  ``g_bank[9].u_bank.captured[17]``, and sign-off takes ``g_bank[22].u_bank.address_q[8]`` at
  the fast corner and ``g_bank[25].u_bank.write_data_q[24]`` at the typical one. Hence one
  constraints file a mode and corner, written by sign-off's timer (setup +6.8 ps and fast hold
  +7.6 ps from one slow-corner file written by the router's timer, against +4.8 and +10.1).
* Clock gates. The kit's clock gate gives its CLK to GCLK arc the condition
  ``(ENA) + (!ENA * SE)``, which the timer reads as a state: where scan enable is held at 1 (the
  shift mode), no clock edge passes and every register behind the gate is untimed. Sign-off
  times the arc without the condition, and so must integration: ``make handoff-check`` and the
  script read run-time copies of the kit's sequential views with the condition taken out of
  that arc alone (``scripts/clock_gate_libs.py``). With the kit's views as they are, the
  shift mode's worst setup read +4,296.6 ps against sign-off's +3,062.8 ps.

The partitions' Liberty views and abstracts are those that their flows wrote for the top. The
top's are written by the script itself, and its typical view reads the partitions' typical
views. ``build/handoff/areas.txt`` joins the area records of the three levels. The last whole
run on the signed-off builds rebuilt no stage and found the partitions' views unchanged
(``runs/signoff_correlation.rst``).

In the ECO'd chip's set the entry's final layout and views come from
``build/eco/range_check/ntt_entry`` and the top's final layout from
``build/eco/range_check/falaise_ntt``, with the parasitics of the sign-off runs
``ntt_entry_range_check`` and ``falaise_ntt_range_check``. The top's layout is the released one
byte for byte, and its GDS is merged with the ECO'd entry's. The top's own views and
constraints are written against the ECO'd entry's views and the released stage pair's, never the
released entry's. The area record takes synthesis, floorplan and placement from the released
databases, which it names. The script fails when:

* the level's sign-off run did not read its final DEF and GDS, or any project view that the
  script reads, with the same SHA-256 (so a released entry view fails against the top ECO's
  run, which read the ECO'd entry's);
* a saved stage is newer than the final database beside it;
* an ECO'd level's starting database (``released.odb``, or the top's copied ``6_final.odb``) is
  not the released final database, or that is older than a stage beside it.

Hand-off check
--------------

``make handoff-check`` times the top from ``build/handoff`` alone (another set through
``HANDOFF_DIR``), each corner and mode in a session of its own. A session reports the worst
setup and hold slack, the unconstrained endpoints of the functional mode, and the worst
minimum-period and minimum-pulse-width slack of the design as loaded. The last two take in the
checks that the partitions' timing views place on their clock pins (``u_entry/clk``), which is
how a partition's internal miss reaches the top. A negative slack, an unconstrained endpoint or
a report that cannot be read fails the session, and every session runs even when one fails.

Then ``scripts/handoff_compare.py`` compares every setup and hold figure with the top's sign-off
run of the same chip in ``SIGNOFF_RUNS`` (``falaise_ntt_range_check``; ``make handoff-1.0-check``
compares ``build/handoff-1.0`` with ``falaise_ntt``). The figures must agree within 0.1 ps,
because the set of release 1.0 read the released top's sign-off figures to the 0.1 ps printed at
every corner and mode (handoff-3, ``runs/handoff.rst``). A figure, session or report that is
missing, or a run of another level, fails the comparison, and ``make test-handoff-compare``
shows it failing on such cases (``tests/cases/handoff``), a figures line without its minimum
period and pulse width among them. The minimum period and pulse width are read but not
compared, because the run's ``report.json`` has no figures for them. Its slack check states them
only in the text of its items.

``make handoff-check`` fails on eco-8's set (handoff-eco-8) as the top ECO's sign-off run does,
while setup and hold still read that run's figures exactly, and ``make handoff-1.0-check``
passes on release 1.0's set (``build/handoff-1.0``) and on the shipping chip's (handoff-clean-3):

.. list-table:: Minimum period and pulse width of the hand-off check, worst slack in ps
   :header-rows: 1

   * - Set
     - Corner, mode
     - Min period
     - Min pulse width
   * - handoff-eco-8
     - slow, func
     - -219.203 (``u_entry/clk``)
     - -176.184 (``u_entry/clk``, low)
   * - handoff-eco-8
     - fast, func
     - +163.469 (``u_entry/clk``)
     - -134.817 (``u_entry/clk``, low)
   * - release 1.0
     - slow, func
     - +5.932 (``u_stage_pair0/clk``)
     - +216.446 (``u_entry/clk``, low)
   * - release 1.0
     - fast, func
     - +252.936 (``u_entry/clk``)
     - +263.043 (``u_entry/clk``, low)
   * - release 1.2
     - slow, func
     - +5.932 (``u_stage_pair0/clk``)
     - +215.594 (``u_entry/clk``, low)
   * - release 1.2
     - fast, func
     - +226.632 (``u_entry/clk``)
     - +261.863 (``u_entry/clk``, low)

The shift mode passes on all three sets with more than 1.9 ns of slack in each. Sign-off gives the
same minimum periods to the digits it prints (-0.2192 ns on eco-8 at the slow corner). Its
functional pulse width is its own figure and differs from the timer's by 0.03 ps (-0.17621 ns
against -176.184 ps).

Estimates and open items
------------------------

The banks and register files are the kit's fake memories (``fakeram7_2048x39``,
``fakeregfile_128x64``, ``fakeregfile_64x64``). Several results rest on them:

* Their Liberty is typical only. Every path through a bank or register file is an estimate,
  and their delays and setup times take a 10% derate instead of 5%.
* Their power comes from that view plus the specification's figures, so the power and every
  IR figure above are estimates.
* They have no layout. The hand-off GDS holds them as empty cells, which must be replaced by
  the real memories' layouts, on the same footprints and pins, before the chip's GDS is
  complete.

Other figures are estimates or limited checks:

* The workload's activity comes from a simulation without cell delays, so glitch power is left
  out (sign-off note of top-full-4).
* The IR analysis is static, with ideal sources at the bump points. No dynamic drop was
  analyzed.
* DRC of the top's merged GDS ran on 519 of the die's 2,592 windows and found no judged
  marker (top-full-4).
* The abstract obstructs M9 over the whole die and gives the supplies only at the edges. The
  chip's bump plan must therefore take the bump positions from this note or from the final
  layout's DEF, not from the abstract.
* No run record holds the shift simulation on the layouts that sign-off judged (sp-eco-9,
  en-route-14, top-eco-16). It passed on earlier layouts only (`Scan`_).

Open, as the README lists it:

* Nothing is listed in ``signoff/pending``.
* The twiddle input pins keep the least margin of any segment, +2.8 ps of setup at the slow
  corner (``s_twid_tvalid``) and +2.2 ps of hold at the fast corner (``s_twid_tdata[151]``)
  in flat-route-8. Each picosecond of hold padding at the fast corner costs about two and a
  half at the slow one, so the twiddle source must keep to the 390 ps budget and the zero
  minimum with no allowance.
* The top's static drop leaves 0.28 points of its 2.5% share.
