Top: repeaters sized for the distance, regional registers and bank clocks
=========================================================================

The third set of full-size runs of ``falaise_ntt``, on the RTL that
distributes reset and advance through one register per region. The runs
before (``top_bus_channels.rst``) left the twiddle bus to stage pair 3 at
-100 ps and the return bus at -132 ps at placement, and about 200 ps worse
after the tree. Every figure is setup at the slow corner from
``make top-timing`` unless it is named as the flow's own.

Inputs
------

- The top synthesized with both partitions as black boxes: 14,173 cells,
  6,665 registers.
- ``ntt_stage_pair``: its own LEF and Liberty views, written from its routed
  database (insertion delay 327 to 391 ps at the slow corner).
- ``ntt_entry``: its own LEF, written from its placed database. Its
  Liberty views for the top are written from its clock-tree database
  (insertion delay 341 to 400 ps), because its own views hold none and
  the entry has not been routed. Every slack on the entry's pins is
  therefore an estimate.

Repeaters
---------

The old chains put a BUFx12f at every channel mouth that a net passed and
kept them from repair. Lines from the placed top's paths showed three
causes::

    u_stage_pair3/chain_out[42] -> u_entry/ret_in[42]
      21.6   25.8   60.4  235.7 v bus_repeater_257/Y (BUFx12f_ASAP7_75t_R)
      22.2   29.1   90.7  326.3 v bus_repeater_258/Y (BUFx12f_ASAP7_75t_R)
       7.6   35.8   42.8  577.0 v rebuffer23910/Y (BUFx2_ASAP7_75t_SL)

- The estimates priced every wire at the platform's default 32 Ohm/um,
  nearly three times M6's 11.9 Ohm/um.
- Repeaters at mouths 54 um apart, legalized into the channels between
  stage pairs at the height of the pins, left 110 um segments that turned
  round a stage pair.
- Repair could not size the kept repeaters and strung BUFx2 and BUFx3
  between them.

``bus_repeaters.tcl`` now spaces BUFx16f about 150 um apart, the best
spacing on M6 (``doc/floorplan_top.rst`` derives it), in the floorplan's
columns, and gives each segment its layers (M6 and M7 over the field and
for the return bus, M4 and M5 for the other buses beside the stage pairs).
Giving the old chains their layers alone took the return bit above from
-120 to -18 ps. The repeaters are free for sizing once global placement is
legalized, and repair takes out no buffer.

The first placement (``top-place-10``) met every bus segment but the west
stations (-58 ps), and its worst path was new: ``advance_region_west`` to
the west banks' ``advance_local``, -184.5 ps through 30 buffers, because
the placer had left the regional registers far from their regions. The
repair had also shrunk 1,966 of the 3,177 repeaters to BUFx2.
``regions.tcl`` now places each regional register at its loads, the
repair may spend area on slack, and every long net gets a repeater in its
driver's column, so that no register output drives 140 um of wire.

Entry views
-----------

The first tree on these placements (``top-cts-2``) read the entry's own
views, written from its placed database, which hold no insertion delay.
The tree then clocked the entry's pin at 929 ps with a slew of 241 ps,
against 410 ps at the stage pairs, and the twiddle bus to stage pair 3
missed by 77 ps at global route (``top-grt-3``). The top now reads the
entry's Liberty views written from its clock-tree database
(``TOP_TREE_VIEWS``), and the entry's pin is clocked at 473 ps.

Bank clocks
-----------

After the tree (``top-cts-3``, the bank clock pins hung on the nearest
leaf of the free-running tree) hold repair added 10,315 buffers and 470
bank input paths missed setup by up to 102 ps, each address bit padded
with up to 15 buffers::

    g_bank[26].u_bank.address_q[10]$_DFF_P_/QN -> g_bank[26].u_bank.u_macro/addr_in[10]
      -101.9   slack (VIOLATED)

The bank registers sit behind the bank's clock gates, so no leaf near a
bank was on their branch: the bank clock parted from its registers' at the
root, and its arrival lay up to 66 ps after theirs at one stage and
before them at the next. Matching the leaf by arrival did not help
(9,746 hold buffers), because on-chip variation still acted on the whole
unshared path. ``post_cts.tcl`` now feeds each bank's clock buffer from
the clock net of the gate in front of its address registers. The bank is
then clocked a gate and a leaf before its registers, with the tree shared
down to that gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - segment (ps)
     - top-place-9 (before)
     - top-place-12
     - top-cts-5
     - top-grt-6
     - top-place-13
     - top-grt-7
   * - west stations to entry
     - -42.8
     - -3.3
     - -9.8
     - -23.6
     - +35.4
     - -38.8
   * - entry to banks, banks to entry
     - +65.4, +158.1
     - +73.9, +154.6
     - +67.1, +53.0
     - +72.4, +65.7
     - +68.7, +91.3
     - +12.4, +33.5
   * - entry to S0 (chain)
     - +129.3
     - +179.2
     - +93.0
     - +74.9
     - +163.0
     - +50.0
   * - twiddle to S0 / S1 / S2 / S3
     - +127 / +62 / -33 / -100
     - +260 / +193 / +119 / +81
     - +172 / +99 / +21 / -7
     - +165 / +72 / +12 / -11
     - +204 / +134 / +68 / +25
     - +123 / +48 / -7 / -37
   * - S3 return to entry
     - -132.1
     - +87.6
     - +27.0
     - -10.9
     - +62.9
     - -36.5
   * - S3 to east station
     - +437.1
     - +381.9
     - +325.1
     - +313.1
     - +342.0
     - +185.0
   * - advance to partitions
     - +36.5
     - +461.5
     - +348.9
     - +310.6
     - +461.3
     - +358.4
   * - whole top (worst, total)
     - -735.7, -15,911
     - -3.3, -3.3
     - -286.6, -7,380
     - -230.2, -23,218
     - +24.5, 0
     - -102.5, -8,973

The last two columns are the same scripts on the floorplan with the banks
0.072 um apart (see below), which moved every column by up to 0.6 um. At
placement every bus segment and the whole top have slack, and at global
route the three longest segments sit at -37 to -39 ps. From run to run
they move by about 20 ps with the tree and the router's choices.

At global route in ``top-grt-6`` the flow's own report gives worst setup -211.6 ps and
hold -6.9 ps, with 7 gcell edges over the adjusted capacity, all with free
tracks, and the tightest area at 103% of what detailed routing can fill
(the east edge column at y = 256 um). Hold buffers after the tree fell
from 10,515 to about 2,150. The tree has 25 levels and a latency of 450 to
866 ps at the registers, because the top's registers are balanced with
the partitions' own insertion delay of about 400 ps.

Every path that misses by more than 24 ps at global route starts or ends
at a port:

.. list-table::
   :header-rows: 1

   * - paths
     - ends
     - worst (ps)
   * - ``s_coef_tvalid`` to the clock gate of the west coefficient station
     - 1
     - -235.3
   * - ``scan_in`` to the partitions' scan inputs (functional mode)
     - 38
     - -131.1
   * - ``m_coef_tready`` to the output buffer and its clock gate
     - 15
     - -106.9
   * - ``s_twid_tdata``, ``s_twid_tvalid`` to the west twiddle registers
     - 257
     - -102.1
   * - ``s_coef_tdata`` to the west coefficient registers
     - 94
     - -40.8

Port budgets count from the mean clock arrival (786 ps), which the timer
takes late on the launch side and early on the capture side with no common
path credited, so a port path pays about 120 ps of the 5% derate on an
800 ps tree. Hold at the same ports is then repaired with up to eight
buffers, which setup pays again. An input that reaches a clock gate's
enable in the same cycle must also arrive before the gate's clock, which
is 360 ps earlier than the registers behind it.

Detailed route
--------------

The database of ``top-grt-6`` was routed in detail (``top-route-1``, 8.7
minutes on four threads) and left 84 violations::

    Violations left: 40 Metal Spacing on M4, 31 Cut Spacing on V7, 5 Cut Short on V7,
      5 Short on M6, 1 Lef58EolKeepOut on M5, 1 Metal Spacing on M5, 1 Short on M5.

- All 41 M4 spacing faults lay between banks: a bank's M4 obstruction
  covers the whole macro, and the rows stood 0.04 um apart and the pairs
  0.022 um, under the 0.072 um that wide M4 needs. ``field.tcl`` now keeps
  every two banks at least 0.072 um apart, and the die grows to 715.230 um.
- The V7 faults lay where the M7 straps over the partitions, drawn past
  their edges, met the M8 straps beside them. The partitions' grid now
  ends at their edges.
- The M5 and M6 faults lie at the partitions' south pins (``rst_n``,
  ``advance`` and scan), where the wire into the pin touches the partition's
  M6 obstruction at y = 12.0 um.

On the new floorplan (``top-route-2``) the router settled at 12 faults in
six rounds and ran 20 minutes more without change, so it was stopped and
now ends after eight rounds (``DETAILED_ROUTE_END_ITERATION``). Rerun from
the floorplan, it left 18::

    Violations left: 8 Cut Spacing on V7, 6 Short on M6, 4 Cut Short on V7.

The V7 faults are now only below stage pair 0 (x = 507 to 536 um,
y = 11.2 um), and the M6 shorts at the south pins of the entry and of stage
pairs 0 to 2. Global route before it reported worst setup -97.5 ps and hold
-12.9 ps in the flow's own report, with 7 gcell edges over the adjusted
capacity.

Not run or not checked
----------------------

- The entry's own views hold no insertion delay, so the top read its
  timing from views written from the entry's clock-tree database. Once the
  entry is routed, its views must be written again and the top rerun.
- Sign-off's grid check passed on the routed DEF of ``top-route-2`` (7 of 7
  items). Its power and ir checks could not run, because the entry has no
  routed GDS::

      ERROR power        0 of 1 items passed, 152 s
              error run: macro ntt_entry: there is no file build/ntt_entry/results/asap7/ntt_entry/base/6_final.gds

  The static IR drop of the routed top is therefore unknown. The flow's
  final report stopped on the same DEF with PSM-0021 (M8 and M9 carry no
  resistance in the platform), after writing it.
- The early run on the placed DEF of ``top-place-13`` passed lock,
  placement, exceptions, constrained and sdc (``SIGNOFF PARTIAL``, 23,752
  timed endpoints, 6,665 scan pins not yet driven).
- The ECO on the routed layout, which the partitions' flow now runs before
  the final stage, was not run at the top.
- Hold at the fast corner, the shift mode and the top's scan stitching.
- Flat timing across the levels on this layout.
