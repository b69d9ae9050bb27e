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

   Placed top (run ``top_first_route``): the two half-fields of bank pairs
   with their fenced pair channels (dark), the entry slice between them and
   the four stage pairs to the east. The stage pair view is the abstract of
   its placed database and the entry view is an estimate, so the outline is
   an estimate too.

Outline
-------

Every partition and every bank column is as tall as the field (two banks of
166.6 um, so 333.2 um). The field starts at y = 12.0 um, on the M4 pitch, and
the die ends on a whole row, so the south channel is 12.0 um and the north
channel 11.74 um. From west to east the columns are:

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
     - 30.24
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
     - 4 x 41.58 + 3 x 12.0
     - ``g_pair[0..3].u_stage_pair``, chained west to east
   * - east edge column
     - 12.0
     - output station and buffer, east pins

Each column starts on the 0.048 um M4/M5 pitch (rounded down, so no channel
exceeds 12 um; the pair channels are 11.974 um). The first run gave a die
of 713.66 x 356.94 um (2.0:1). The stage pair is 41.58 um wide at 62%,
narrower than the 54 um first estimated; the entry is 30.24 um from its
synthesized area (25,884 cells, 4,803 um2 plus the scan flops' growth) at
60%. Both widths are replaced by the partitions' own abstracts once they
are written.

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

Bank ``16h + 4p + 2r + s`` sits in half ``h`` (0 west, 1 east), pair ``p``
counted outward from the entry, row ``r`` (0 south) and side ``s`` (0 west
bank of the pair). The registers that drive a bank's inputs or take its read
data are found by connectivity and fenced (an inclusive region) into the
channel of the bank's pair, 90 registers a bank in the first run. Repair and
clock buffers join no fence.

Keep-outs and blockages:

- Rows are cut 1.08 um around every macro, so no cell sits against a bank's
  pins or a partition's edge.
- Soft blockages cover the channels beside and between the stage pairs and
  their north and south ends. Those channels carry the chain and the
  twiddle bus, and global placement puts no top cell there, though repair
  may.

Pins
----

The inputs (``s_coef_*``, ``s_twid_*`` and ``m_coef_tready``) are on the
west edge on M4, twiddle slots 0 and 1 on the northern third, the
coefficient stream in the middle and slots 2 and 3 on the southern third.
The output stream ``m_coef_*`` is on the middle third of the east edge.
``clk``, ``rst_n`` and the top's own scan ports sit at the middle of the
south edge on M5. Every scan port that joins a partition sits right below
that partition's scan pin.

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

The bumps are 16 um pads, 50 um apart in each row. VDD rows start at
(31.832, 15.97) um and VSS rows 25 um north of them, on the same columns, so
each rail has a 50 um grid of 14 x 7 bumps. The M9 straps of both nets
alternate every 3.125 um, placed so that three straps of a bump's own net
lie under its pad. ``signoff/bump_sources.py`` turns these settings and the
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
   * - top's own cells (10,569 at 2.9 uW), not loaded in this run
     - 31
   * - total loaded
     - 975

``flow/falaise_ntt/ir_estimate.tcl`` gave a worst static drop of 10.9 mV
(1.55%) on VDD and 12.3 mV (1.75%) on VSS against the top's budget of 2.5%
(run ``top_first_route``, on the floorplan database, whose standard cells
are not placed yet and so draw nothing). The worst points are the stage pairs, whose power
the estimate lumps at one point of each block, and which draw 0.8 W of the
total from a fifth of the die. These figures are estimates: the loads are
not a workload's, and the analysis takes each bump as a pad where sign-off
takes points on the straps.

Checks
------

``scripts/check_floorplan.py`` holds a level's placed DEF and its flow
settings to the floorplan targets and fails on any miss or unreadable input:

- utilization of the free area at placement (62% for the stage pair, 60%
  for the entry, within -5 and +8 points; reported only for the top),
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

First global route
------------------

The first full-size run (``runs/top_first_route.rst``) placed the
synthesized top (10,569 cells, partitions as black boxes) and routed it
globally before the clock tree. Wires and tracks at the worst cut line of
each region:

.. list-table::
   :header-rows: 1

   * - region
     - wires
     - tracks
     - usage
   * - north channel beside the field (M4, M6)
     - 124
     - 427
     - 29%
   * - north channel beside the stage pairs
     - 7
     - 427
     - 2%
   * - south channel beside the field
     - 126
     - 437
     - 29%
   * - south channel beside the stage pairs
     - 26
     - 437
     - 6%
   * - M6 over the west half-field
     - 2,258
     - 5,206
     - 43%
   * - M6 over the east half-field
     - 2,374
     - 5,206
     - 46%

M6 over the half-fields is below half full, with 20% more wires than the
plan's 1,900. The channels beside the stage pairs are nearly empty because
376 nets (twiddle bus bits and the return bus) were routed straight west to
east through the partitions, where no layer is free, rather than around
them: the router's overflow (4% of the die) is all there. Their pins sit
at mid-height on the partitions' long edges, so no pattern within a net's
bounding box passes through a channel. Until each of these nets has a
repeater at the mouth of its channel, the channels' load stands at the
plan's estimate of about 210 wires each.
