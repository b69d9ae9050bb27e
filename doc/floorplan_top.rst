Top-level floorplan
===================

The top level ``falaise_ntt`` holds the 32 scratchpad banks with their
bank-side stations, the edge stations and the reset and hold distribution.
The four ``ntt_stage_pair`` instances and ``u_entry`` are hardened partitions
that it places as blocks. The floorplan scripts are in ``flow/falaise_ntt``
and find every object by its master or its connections, so the outline
follows the partitions' abstracts without edits.

.. figure:: images/falaise_ntt_placed.png
   :width: 100%

   Placed top (run ``top-place-15``): the two half-fields of bank pairs with
   their pair channels (dark), the entry slice between them and the four
   stage pairs to the east, as the partitions' own views from their routed
   layouts.

Outline
-------

Every partition and every bank column is as tall as the field (two banks of
166.6 um, so 333.2 um). The field starts at y = 12.0 um, on the M4 pitch, and
the die ends on a whole row, so the south channel is 12.0 um and the north
channel 11.74 um above the partitions. The north bank row starts 0.088 um
above the south row's top (see the bank field below), so the north channel
is 11.65 um above the banks. From west to east the columns are:

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - holds
   * - west edge column
     - 12.0
     - input registers and skid buffers, west pins
   * - west half-field
     - 4 x 52.66
     - four bank pairs (20.33 + 12 + 20.33), the pairs abutting
   * - channel
     - 12.0
     - bank ports of the west half on M6
   * - entry slice
     - 30.564
     - ``u_entry``
   * - channel
     - 12.0
     - bank ports of the east half on M6
   * - east half-field
     - 4 x 52.66
     - four bank pairs
   * - channel
     - 12.0
     - chain and twiddle bus into stage pair 0
   * - stage pairs
     - 4 x 42.012 + 3 x 12.0
     - ``u_stage_pair0`` to ``u_stage_pair3``, chained west to east
   * - east edge column
     - 12.0
     - output station and buffer, east pins

Each column starts on the 0.048 um M4/M5 pitch (rounded down, so no channel
exceeds 12 um; the pair channels are 11.974 um).

The partition widths are those of the partitions' own views, written from
their routed layouts: 42.012 um for the stage pair and 30.564 um for the
entry, each at its starting utilization. With them, and 0.07 to 0.12 um
between neighbouring bank pairs, the die is 716.256 x 356.940 um
(255,660 um2, 2.01:1), the final outline. ``flow/falaise_ntt/field.tcl`` follows any later change
of a view's width without edits.

A partition named in ``TOP_ESTIMATED`` (``flow/falaise_ntt/config.mk``) is read
instead as a placeholder abstract (``flow/falaise_ntt/estimate_view.py``) with
the pins where the bus plan puts them, and timing views written from the
partition's placed or clock-tree database. The runs before the partitions
had views used 41.742 and 30.294 um.

Bank field
----------

A bank's signal pins are on its x = 0 edge on M4, with the read data at the
bottom, the write data above it and the address and controls at the top. A
pair's two banks face their shared channel, and the north row is mirrored
so that every address pin is near the field's centre line:

.. list-table::
   :header-rows: 1

   * - row
     - west bank
     - east bank
   * - north
     - R180
     - MX
   * - south
     - MY
     - R0

The mirrored north row puts its M4 pins on the tracks only where its origin
plus the bank height mirrors the south row's origin about a track. With the
rows abutting, every north-row pin was 0.032 um off its track, and the
router found no access point on 1,472 bank pins. A bank's M4 obstruction
covers the whole macro, so two banks must also stand at least 0.072 um
apart, the M4 spacing of wide metal: rows 0.04 um apart and pairs 0.022 um
apart left 41 spacing faults after detailed routing. The north row starts
at the first origin 0.072 um or more above the south row's top that puts
its pins on the tracks (y = 178.688 um), and each bank pair starts on the
first pitch 0.072 um or more east of its neighbour.

Bank ``16h + 4p + 2r + s`` sits in half ``h`` (0 west, 1 east), pair ``p``
counted outward from the entry, row ``r`` (0 south) and side ``s`` (0 west
bank of the pair).

Keep-outs and blockages:

- Rows are cut 1.08 um around every macro, so no cell sits against a bank's
  pins or a partition's edge.
- Soft blockages cover the channels beside and between the stage pairs and
  their north and south ends, on to the die's east edge. Those channels
  carry the chain and the twiddle bus, and north of the east edge column
  the chain's exit turns into the return bus. Global placement puts no top
  cell there, though repair and the bus repeaters do. With the corners
  east of stage pair 3 open, the output buffer's entries filled the
  north-east corner on the 716 um die and detailed routing stopped at
  1,805 violations there (``runs/top_route.rst``).

Stations
--------

Right after global placement (``flow/falaise_ntt/stations.tcl``) the logic of
each station is found by connectivity and moved to the nearest point of its
column or channel, where detailed placement legalizes it:

.. list-table::
   :header-rows: 1

   * - station
     - found from
     - placed in
   * - west stations
     - the west ports, three gates deep
     - west edge column
   * - output buffer, status and chain exit
     - the east ports, sixteen gates deep
     - east edge column, between the field's south and north edges
   * - bank-side registers and gates
     - each bank's pins, four gates deep
     - the channel of the bank's pair

Buffers and inverters count as no gate, and the walk stops at the
partitions, at the banks and at nets of more than 16 pins (clock, reset,
hold and scan enable). A cell that two stations reach stays where the
placer put it. Inclusive fences were tried first. The global placer left
their cells far outside, and the legalizer then kept every other cell out
of them, so that repair buffers on the stations' nets landed up to 650 um
away and placement missed timing by 1.7 to 2.6 ns.

Pins
----

The inputs (``s_coef_*`` and ``s_twid_*``) are on the west edge on M4,
twiddle slots 0 and 1 on the northern third, the coefficient stream in the
middle and slots 2 and 3 on the southern third. The output stream
``m_coef_*``, with its ready input, is on the middle third of the east edge,
as the port table of the specification has it. ``clk`` sits at the middle
of the south edge on M5, and every scan port that joins a partition sits
right below that partition's scan pin. The top's own scan ports start at
the middle of the edge and are moved below their chains once these are
placed (`Scan chains`_).

``rst_n`` sits at the south edge below the east edge column. Its pin
register also gates ``m_coef_tvalid``, and the output budget (250 ps of the
714 ps period) leaves no time to cross from the middle of the die. With the
pin at the middle, that path missed by 329 ps at placement.

Bus repeaters
-------------

Every long net of the top is rebuilt after global placement
(``flow/falaise_ntt/bus_repeaters.tcl``) as a chain of BUFx16f repeaters. A
net qualifies when a stage pair lies between its driver and one of its
loads, or when its loads reach further than the repeater spacing from the
driver. Repeaters stand only in the floorplan's columns, which are the
vertical channels: the west and east edge columns, the pair channels, the
channels beside the entry and the channels beside each stage pair.

A chain has a repeater in these columns:

- the column of its driver, so that no register output or partition port
  drives a long wire,
- the column beside each load that lies beside the stage pairs, which taps
  the twiddle bus for each stage pair,
- the channel west of stage pair 0, where a net enters or leaves the stage
  pairs,
- between these, at the columns nearest to even steps of at most the
  spacing.

Beside the stage pairs a repeater stands in the north or south channel,
on the side of the pins that it serves, so that no segment's bounding box
crosses a partition. Over the field it stands in its column at the height
of the net's run. Each repeater takes over the loads beyond it.

The spacing comes from the repeater and the wire at the slow corner. From
the kit's Liberty, BUFx16f has a drive resistance R of about 0.43 kOhm (the
slope of its delay between 23 and 92 fF), an intrinsic delay t0 of 23 ps
and an input capacitance C of 2.2 fF. The platform's M6 has r = 11.9
Ohm/um and c = 0.176 fF/um. The delay per micron of a repeated wire is
least at

    L = sqrt(2 (t0 + R C) / (r c)) = 152 um,

where a segment takes 64 ps, or 0.42 ps/um. On M4 (20.3 Ohm/um, 0.189
fF/um) the best spacing is 112 um at 0.56 ps/um. We use 150 um
(``TOP_BUS_SPACING``). The delay is flat near the optimum, so the columns'
positions, which move a repeater by up to 25 um, cost little.

Each segment is given its routing layers, which the estimates, the repairs
and both routers keep to:

.. list-table::
   :header-rows: 1

   * - segment
     - layers
     - reason
   * - over the field, or from the field to a channel
     - M6, M7
     - M6 is the only free west-to-east layer over the banks
   * - return bus beside the stage pairs
     - M6, M7
     - the longest bus, 113 wires on 183 M6 tracks of a channel
   * - other buses beside the stage pairs
     - M4, M5
     - the twiddle taps are 54 um long, and M6 has no room left

The repeaters are kept from the repair that follows global placement, and
are then free for sizing. Repair takes out no buffer
(``SKIP_BUFFER_REMOVAL``), and its settings let it spend area on slack,
because the top's cells fill under 5% of its rows. With repair allowed to
trade slack for area at the default price, it shrank 1,966 of 3,177
repeaters to BUFx2.

Regional registers
------------------

The reset and advance trees have one register for each region of the
floorplan (west stations with banks 0 to 15, banks 16 to 31, the entry,
each stage pair, the east station). After global placement
(``flow/falaise_ntt/regions.tcl``) each register named by
``TOP_REGION_REGISTERS`` is moved to the median of the partition pins that
it drives, or of all its loads where it drives no partition, counted
through buffers and inverters. The pin register goes to the ``rst_n`` pin.
The inverters behind a register and the gate that alone feeds it go with
it. A point over a macro moves to the nearest column at the same height.
Left to the placer, these registers sat far from their regions, and the
reset and advance paths missed by up to 736 ps.

Scan chains
-----------

The top's own 6,665 flops form four chains on ``scan_in[41:38]`` and
``scan_out[41:38]``, stitched after global placement. The shared stitching
step cuts a level into bands from south to north and takes each band in
rows, which suits the partitions' narrow slices. At the top a row of a band
runs from the west edge column to the east one with few flops between, and
the functional mode times every hop at 714 ps, because the scan flop's SI
setup arc in the kit's Liberty has no condition on SE. A hop from the output
buffer to the west twiddle registers missed by 139 ps after the tree, and the
northern chains began 250 um from their pins.

``flow/falaise_ntt/scan_order.tcl`` therefore cuts the same flops again into
four strips of equal count from west to east. Each chain's two ports move to
the south edge below the strip's median flop, on a free M5 track clear of the
partitions' pins and the grid's straps. The chain runs north through the
western half of its strip and south through the eastern half, in bands 6 um
high taken alternately from east and west, so it starts and ends at its pins.
The longest hop is 270 um (chain 2, which spans the stage pairs' channels),
and ``scan_chains.txt`` gives the order for the shift simulation.

Channels and track budget
-------------------------

West to east, only M4 (0.048 um pitch) and M6 (0.064 um) run in a 12 um
channel, which gives 250 + 187 = 437 tracks. M6 is the only west-to-east
layer over a half-field, with 333.2 / 0.064 = 5,206 tracks, because the
banks block M1 to M4 and the grid draws no M6 there. The wires that the bus
plan puts over a half-field are the 16 banks' ports (16 x 91 = 1,456) and
the buses to and from the entry (about 400 in the west half, 520 in the
east), so about 1,900 a half-field.

The grid costs M6 only the pads of its via stacks (below), one stack row at
each M8 strap, every 3.125 um. Each pad takes at most two M6 tracks, so
about 210 tracks of a half-field (4%) are lost.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one net (um)
   * - M1, M2
     - standard-cell rails in the channels
     - 0.018
     - 0.54
   * - M5
     - straps over the banks and the channels, crossing the banks' M4
       rails; none within 1.5 um of a bank's pin edge
     - 0.12
     - 4.8
   * - M7
     - straps over the partitions, joined to their M6 pins
     - 0.544
     - 9.6
   * - M8
     - mesh, west to east
     - 1.6
     - 6.25
   * - M9
     - mesh, south to north, under the bumps
     - 1.6
     - 6.25

M5 and M7 run in the same direction in this kit, so the M5 straps reach the
mesh by single-cut stacks from M8 through M7 and M6, which leave small M6
pads and no M6 wire. M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9
vias 0.114 um. The M5 strips beside the bank pin edges are kept free by
temporary obstructions during grid generation.

The channels get no M5 strap below or above the edge pins of a partition
(``rst_n``, ``advance``, ``status``, scan and clock), from the die edge to
the partition and 1.5 um beyond the outer pins, again by temporary
obstructions. A strap beside such a pin closed its M5 track, and the router
then dropped onto the pin from M6, whose pad lay inside the partition's M6
obstruction (6 shorts in ``top-route-2``).

The M8 straps do not follow the bumps, which only M9 meets. Their offset is
chosen so that the partitions' south and north edges (y = 12.0 and 345.2 um)
both fall between two straps, 0.175 um from the nearer one, which is as far
as the 3.125 um pitch of the two nets allows. A partition's M7 straps run to
the first M8 strap of their net. Where that strap crossed the edge, they ran
into the channel, and the via stack of a channel M5 strap put its V7 cut
0.044 um from the M7 strap's own (12 cut faults below stage pair 0 in
``top-route-2``). Keeping the channel's M5 straps away from the strap ends
instead cut the channel rows' rails off their straps, and sign-off read a
static drop of 10.4% there.

The bumps are 16 um pads, 50 um apart in each row. VDD rows start at
(8.128, 19.97) um and VSS rows 25 um north of them, on the same columns, so
each rail has a 50 um grid of 15 x 7 bumps, the columns centred on the die.
The M9 straps of both nets alternate every 3.125 um, placed so that three
straps of a bump's own net lie under its pad (two under the first VDD pad,
whose third falls off the die). ``signoff/bump_sources.py`` turns these settings and the
grid's DEF into the IR sources of the sign-off configuration.

The grid was sized with every partition loaded at its full power. From the
stage pair's placed netlist at the typical corner (default activity of 0.1
at the inputs), its cells draw about 2.5 uW each; with 15% for the clock
tree we took 2.9 uW a cell:

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
   * - each stage pair (65,000 cells, 6 two-port RAMs at 1.5 mW)
     - 198
   * - entry (30,000 cells)
     - 87
   * - 32 banks at 3.0 mW
     - 96
   * - top's own cells (14,405 synthesized), at the timer's power
     - 10
   * - total
     - 985

``make top-ir`` (``flow/falaise_ntt/ir_estimate.tcl``) gives a worst static
drop of 1.60% on VDD and 1.74% on VSS against the top's budget of 2.5% (run
``top-place-9``, on the placed top, 985 mW in all with the top's own cells
at the default activity). The worst points are the
stage pairs, whose power the estimate lumps at one point of each block, and
which draw 0.8 W of the total from a fifth of the die. These figures are
estimates: the loads are not a workload's, and the analysis takes each bump
as a pad where sign-off takes points on the straps.

Checks
------

``scripts/check_floorplan.py`` holds a level's placed DEF and its flow
settings to the floorplan targets and fails on any miss or unreadable input:

- utilization at placement as the partition flow sizes the outline
  (``doc/floorplan.rst``): standard cells, taps aside, over the core outside
  the macro column, 62% for the stage pair and 60% for the entry, within -5
  and +8 points, reported only for the top,
- no standard cell in a macro's keep-out,
- every signal pin on its planned edge,
- bank orientation by row, and pins facing the pair partner or logic,
- routing layers of the settings, pins and wires (signals to M7 at the top
  and M6 in the partitions, supplies to M9 and M6),
- channel widths at most 12 um at the top,
- scan ports, and once stitched, the chain count and length.

``make test-check-floorplan`` runs it on a small top written by
``tests/floorplan/make_case.py`` and on four variants (a pin moved to the
north edge, a bank turned away from its partner, a 14 um channel, a cell in
a keep-out), each of which must fail on its own check.

Global route
------------

``make top-grt`` routes the placed top globally and ``flow/falaise_ntt/bus_tracks.py``
counts the wires at the worst cut line of each region, and the nets that
the router could only take through a partition (it fails on any). In the
first run the partitions' pins sat at mid-height and 376 twiddle and
return nets ran through the stage pairs. With the pins of the bus plan and
the repeaters in the channel mouths, on the partitions' own views (run
``top-place-9``, ``runs/top_bus_channels.rst``):

.. list-table::
   :header-rows: 1

   * - region
     - wires
     - tracks
     - usage
     - first run
   * - north channel beside the field (M4, M6)
     - 253
     - 425
     - 60%
     - 124
   * - north channel beside the stage pairs
     - 174
     - 425
     - 41%
     - 7
   * - south channel beside the field
     - 181
     - 437
     - 41%
     - 126
   * - south channel beside the stage pairs
     - 124
     - 437
     - 28%
     - 26
   * - M6 over the west half-field
     - 1,760
     - 5,206
     - 34%
     - 2,258
   * - M6 over the east half-field
     - 1,553
     - 5,206
     - 30%
     - 2,374

No net passes through a partition, one gcell edge is over capacity, and no
area of the die is above what detailed routing can fill (the tightest, in
the south channel at x = 405 um, is at 98%). The north channel carries more
than the plan's 210 wires beside the field, because the twiddle and return
buses run between the repeaters in the channels rather than on M6 over the
field, and the field's M6 carries less in turn.

Clock tree
----------

One tree runs from the ``clk`` pin on the south edge, built of SLVT BUFx16f
at 40 sinks a cluster, with wires priced on M5. It balances the partitions
by the insertion delay of their timing views (268 to 335 ps in the stage
pair and 296 to 365 ps in the entry at the slow corner, ``doc/integration.rst``), and the top's own
registers and the banks with them.

The tree's latency sets what every port path keeps. Port budgets count from
the registers' mean clock arrival, and the timer takes that arrival late at
the launch and the register's own early at the capture, with no common path
credited, so a port path loses about 10% of the latency to the derates, at
setup in the slow corner and at hold in the fast one. Hold padding at the fast
corner costs about twice its delay at the slow corner, so on the west
inputs the window between the two closed. Built of RVT buffers, the tree was
20 levels and up to 900 ps deep, and 256 twiddle inputs missed setup by up
to 70 ps after their hold repair. SLVT buffers took it to 104 to 556 ps and
every west input met at global route. The 721 clock buffers add about two
points to the top's SLVT share.

The banks leave the clock net before the tree is built
(``flow/falaise_ntt/pre_cts.tcl``), because the tree builder would put them on
a tree of their own. Afterwards (``flow/falaise_ntt/post_cts.tcl``) each bank
gets a clock buffer beside its clock pin, fed from the clock net of the
gate in front of its address registers. The bank then shares the tree with
its registers down to that gate, and is clocked a gate and a leaf before
them. Its input paths have the time for that, and its read data have over
a period to reach the bank-side registers.

Timing
------

``make top-timing`` reports setup at the slow corner per bus segment
(``runs/top_bus_repeaters.rst`` has every segment by stage), and the ECO
stage on the routed layout repairs setup to 25 ps over the limit on the
flow's own extraction, which read up to 22 ps less than sign-off's on the
long buses. On the routed top (``runs/top_route.rst``) every internal path and
every hold check meets in sign-off. What misses are port paths: the west
twiddle inputs and the first flops of the top's chains, by about 10 ps,
because a port path loses a tenth of the tree's latency to the derates at
both corners (`Clock tree`_).

.. figure:: images/falaise_ntt_routed.png
   :width: 100%

   Routed top: signal wiring over the field on M6 (west to east) and M7
   (south to north), and the buses beside the stage pairs in the north and
   south channels.
