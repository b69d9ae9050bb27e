Partition floorplans
====================

Both partitions are slices as tall as the scratchpad field (333.2 um), so
that the channels north and south of them stay 12 um wide. Their width is
derived from the synthesized netlist at the level's starting utilization,
by ``flow/common/floorplan.tcl`` before the floorplan step of each level.
The scripts that place the macros, pins, taps and grid are in
``flow/common`` and ``flow/<level>``, and the settings in
``flow/<level>/config.mk``.

Outline
-------

The rows take the field height less a margin of 1.08 um (four rows) at the
top and bottom. The core width is

    W = C + (A_cells + A_scan) / (u * H_core)

where C is the macro column (the widest macro and one halo on the logic
side), A_cells the standard-cell area of the synthesized netlist, A_scan the
area that the flops gain when they become scan flops right after the
floorplan, u the starting utilization and H_core the row height times the
row count. The utilization is thus that of the standard cells over the core
outside the macro column, with scan counted from the start. The result is
rounded up to whole sites (0.054 um).

===========================  ==================  ==================
Figure                       ``ntt_stage_pair``  ``ntt_entry``
===========================  ==================  ==================
Standard cells (synthesis)   5,323 um2           4,860 um2
Flops swapped to scan        7,144               10,639
Scan growth                  521 um2             776 um2
Macros                       1,592 um2 (6 RAMs)  none
Macro column C               11.36 um            0
Utilization u                0.62                0.60
Core                         39.85 x 331.02 um   28.40 x 331.02 um
Die                          42.01 x 333.2 um    30.56 x 333.2 um
===========================  ==================  ==================

The figures come from runs ``sp-eco-9`` and ``en-route-14`` (see
``runs/``), as printed by the outline step into the floorplan log. The dies
are 13,998 um2 and 10,184 um2.

The entry reaches its target of 0.60 because its read switch selects each
lane's word inside each field row, three banks a first gate in the order of
their pins, and joins the two rows last. With one tree over all 32 banks,
synthesis joined banks of both rows in its first gates, about 1,550 nets
crossed the slice's centre line upright, and only M3 and M5 run upright in
a partition, so global routing failed at 0.60 and the slice had been
widened to 0.42. Now 914 nets cross the centre line (``runs/entry_route.rst``).

Macros
------

The stage pair's six RAMs stand in one column along the east edge, with
their pins (all on the x = 0 edge, on M4) turned west to the logic. The
orientation is chosen from the master's pin side, so R0 is used here. From
north to south the column holds the twiddle RAMs of stage 0, the two delay
lines of the exchange, and the twiddle RAMs of stage 1, with equal gaps
between them. The column starts 48 um below the core's north edge, which
leaves a band for the chain pins and the chain's output registers.

- The RAMs' M4 pins lie 0.012 um off a 0.048 um grid of the master, so the
  RAM origins are snapped to the 0.048 um track grid, and every pin is on
  an M4 track.
- A quarter of the pins stand 0.024 um in front of one of the RAM's own M4
  supply rails. A via dropped onto such a pin from M5 reaches the rail, so
  M5 is blocked over the pin edge of every RAM, and the pins are reached on
  M4 from the west.
- A halo of 3 um (east and west) by 1.08 um (north and south) is cut from
  the rows around each RAM, and the RAMs' M4 rails are joined by the core's
  M5 straps.

Pins
----

Every pin is placed by name, on M4 on the west and east edges and on M5 on
the south edge. Bus pins stand three tracks (0.144 um) apart, except the
entry's return, chain and north twiddle outputs at size 2 (395 pins),
which take two tracks.

=============================================  =====  ==================================================
Ports                                          Edge   Place
=============================================  =====  ==================================================
``twid_in[127:0]``, ``twid_in[256]``           west   stage pair, north end
``chain_in``                                   west   stage pair, just south of the north twiddle bits
``chain_out``                                  east   stage pair, same heights and order as ``chain_in``
``twid_in[255:128]``, ``twid_in[257]``         west   stage pair, south end
``twid_in_data[127:0]``                        west   entry, north end
``twid_in_data[255:128]``, handshake           west   entry, south end
``coef_in_*``                                  west   entry, centred on the centre line
ports of banks 0 to 15                         west   entry, outward from the coefficient pins
ports of banks 16 to 31                        east   entry, at the heights of banks 0 to 15
``ret_in``, ``chain_out``, north ``twid_out``  east   entry, north end
south ``twid_out``                             east   entry, south end
clock, reset, hold, strap, status, scan        south  both
=============================================  =====  ==================================================

Bank ``16h + 4p + 2r + s`` lies in row ``r`` of the field (1 north), as in
the top floorplan, so the entry's pins of a north-row bank are in the north
half of its edge. The 91 pins of one bank (enable, write, 11 address bits,
39 write data bits, 39 read data bits) stand together, banks in index order
outward from the coefficient pins, and bank ``b + 16`` on the east edge at
the height of bank ``b`` on the west edge. The read switch's first gates
join banks in this order. The stage pair's
chain pins are at the same heights on both edges, so the chain crosses
each 12 um channel in straight wires, and the last stage pair's output
turns north into the return bus's channel.

Port registers
--------------

The port budgets leave a path from a bus pin to its first register, or
from a last register to its pin, about 100 ps. Global placement puts such a
register near the middle of its fan-out, up to 110 um from its pin. After
global placement, every register that a bus input feeds alone, or that
drives a bus output alone, is moved beside its pin and legalized there
(``flow/common/port_registers.tcl``, about 125 in the stage pair and 235 in
the entry).

Clock tree and hold
-------------------

The tree is built of BUFx16f at up to 40 sinks a cluster, with clock wires
priced on M5. The RAMs' clock pins are taken off the clock before the tree
is built, and each RAM is then clocked by a buffer of its own beside its
pins, fed from the parent net of the nearest leaf of the register tree.

Hold is repaired at the fast and slow corners in three steps after the
tree, and the last two run again on global routes:

- Inputs that fan out to four or more registers (the entry's stream
  buffers) get one chain of buffers at the pin, while their setup slack
  stays above 40 ps.
- The functional repair pads all other paths within their setup slack.
- A second repair reads the shift mode's constraints, with scan enable
  left free and the data pins, clock gate enables, RAM pins and bus ports
  taken out, so that it pads only the scan inputs, scan enables and scan
  ports.

In the stage pair, repair takes no new SLVT cells from the tree on
(``LATE_DONT_USE``), because the repair after the tree otherwise swapped
most of the slice's cells to lower Vt for total slack and broke the cap
of a quarter SLVT cells.

Timing ECO and route check
--------------------------

After detailed routing, ``flow/common/eco.tcl`` repairs setup and then
hold on parasitics extracted from the routed wires, legalizes the new and
resized cells, takes the wires off every net whose pins changed or whose
cells moved, and routes those nets again. It writes ``5_route.odb``, which
the final stage and the views read, and keeps the router's own result as
``5_route_router.odb``. ``make route-check-LEVEL`` takes a level through
both and fails on any router violation left in either report, or on
negative setup slack at the slow corner or hold slack at either corner,
in the functional mode.

Power grid
----------

Each partition has its own grid up to M6, with its supply pins on the M6
straps, which the top joins from M7. M1 and M2 rails follow the rows, M5
straps (0.12 um) run north to south and M6 straps (0.288 um) west to east.
The entry's M5 straps stand 2.7 um apart and its M6 straps 5.4 um apart,
taking about an eighth of the M6 tracks, which the partitions also use for
signals. The limit for static
drop inside a partition is 0.5% of the supply, its share of the 3% budget.
M8 and M9 (PSM-0021) and the M6 to M7 cut pitch concern the top only.

The stage pair's M5 straps stand 1.35 um apart and its M6 straps 2.7 um
apart, so that no point of a rail is more than 0.7 um from a strap.
``make ir-LEVEL REPORT_STAGE=final`` analyzes a routed slice at the
typical corner, with the timer's default activity at 714 ps and 1.5 mW for
each RAM, fed over the M6 straps. The stage pair's figures are in
``runs/stage_pair_route.rst``. Its worst drop still exceeds the share of
0.5% on a few rows of busy cells there, while sign-off, at the workload's
power, reads 0.40%. With M5 straps 5.4 um apart the entry read 0.526% in
sign-off, highest on single rows between the straps; at 2.7 um it reads
0.26% on VDD and 0.32% on VSS and still routes with no violation
(``runs/signoff_correlation.rst``).

Taps and scan
-------------

Taps stand every 25 um in each row, well inside the kit's 30 um rule, with
end caps at the row ends beside the RAMs. Every flop becomes an SDFH scan
flop after the floorplan, and the chains are stitched after global
placement: eight chains in the stage pair and six in the entry, of at most
2,500 flops each. Each chain takes one band across the slice, from south to
north. Inside a band, the flops behind one clock gate follow each other,
in rows of two cell heights, so that neighbours in a chain share a branch
of the tree. SDFH has only an inverted output, so each flop inverts the
shifted value, and ``scan_chains.txt`` in the level's reports lists the
order. The last flop of each chain reaches its ``scan_out`` port through
an AND2 with scan enable, placed at the pin, so that the port is 0 in the
functional mode, as the RTL ties it.

Views
-----

``make abstract-LEVEL ABSTRACT_STAGE=STAGE`` writes the views that the top
reads into ``build/LEVEL/views``: the abstract ``LEVEL.lef`` and one
Liberty view a corner (``LEVEL_slow.lib``, ``LEVEL_fast.lib``,
``LEVEL_typical.lib``). Each corner is written in a session of its own,
from the level's constraints without their ``set_driving_cell`` lines, on
extracted parasitics for a routed stage. Both partitions' views are
written from their routed layouts after the timing ECO
(``ABSTRACT_STAGE=final``).

Areas and outlines
------------------

We record every level's area from synthesis to the final layout, so that
the outlines can join the specification's limits. ``make handoff-areas``
reads the figures from each level's saved databases into
``build/handoff/areas.txt``, and ``make handoff`` writes the same record
beside each level's hand-off views. For a level of the range-check ECO
the record reads synthesis, floorplan and placement from the released
databases and the final layout from the ECO, and names both folders.
Standard cells leave out taps, fill
and decap. Utilization is the floorplans' own: standard cells over the
core less the macro column in a partition, and over the core less its
macros at the top, whose macros are the 32 banks and the five partitions.
The starting utilization is that of the floorplan, whose flops are
already scan flops, and the final one includes the clock tree and every
repair and hold buffer.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure (database)
     - ``ntt_stage_pair``
     - ``ntt_entry``
     - ``falaise_ntt``
   * - synthesized cells (1_synth)
     - 37,141, 5,323 um2
     - 26,659, 4,860 um2
     - 14,227, 2,501 um2
   * - macros
     - 6 register files, 1,592 um2
     - none
     - 32 banks and 5 partitions, 174,561 um2
   * - placed cells (3_place)
     - 40,549, 6,092 um2
     - 33,921, 6,167 um2
     - 25,521, 3,912 um2
   * - final cells (6_final)
     - 44,193, 6,491 um2
     - 39,512, 6,861 um2
     - 35,750, 5,364 um2
   * - core (2_floorplan)
     - 39.852 x 331.020 um, 13,192 um2
     - 28.404 x 331.020 um, 9,402 um2
     - 716.256 x 356.940 um, 255,660 um2
   * - die, the outline
     - 42.012 x 333.200 um, 13,998 um2
     - 30.564 x 333.200 um, 10,184 um2
     - 716.256 x 356.940 um (2.01:1)
   * - starting utilization (2_floorplan)
     - 62.0%, target 62%
     - 59.9%, target 60%
     - 3.7%, no target
   * - final utilization (6_final)
     - 68.8%
     - 73.0%
     - 6.6%

The entry's starting utilization lies 0.1 points under 60% because its
width is rounded up to whole sites. Every die lies within the outline
goal of its limits (14,140, 10,230 and 258,160 um2).

The databases are those in ``build/LEVEL/results/asap7/LEVEL/base`` of
these builds, each the final layout that the others were built on or
read:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - level
     - 1_synth
     - 2_floorplan
     - 3_place
     - 6_final
   * - ``ntt_stage_pair``
     - 12-26 12:50
     - 12-26 00:52
     - 12-26 01:39
     - 12-26 07:34
   * - ``ntt_entry``
     - 12-26 13:43
     - 12-26 13:43
     - 12-26 13:44
     - 12-26 13:54
   * - ``falaise_ntt``
     - 12-26 13:57
     - 12-26 14:18
     - 12-26 14:19
     - 12-26 14:25

The stage pair was synthesized again after its floorplan, with the same
netlist, and its layout was kept. The top's outline follows the partitions'
abstracts, so it changes whenever their widths do. It is 11.934 um
narrower than the 728.190 um of the top that the entry at 42% gave, and
2.01:1 with its long side west to east, against the specification's 2:1.

Pictures
--------

Each partition is drawn twice from its final database (``6_final.def``),
with fill, decap and tap cells left out so that the logic's cells and the
gaps between them show: once with its signal and clock wiring and without
the supply grid (``_routed``, 0.35 um a pixel), and once with its cells,
macros and pins only (``_final``, 0.25 um a pixel, the coarsest scale at
which the viewer draws cells). North is up in every picture.
``make image-routed-LEVEL`` writes both (``flow/common/image_routed.tcl``)
and reduces them to eight colours, without date chunks, so that the same layout gives the same files. The placed pictures come from
``make report-LEVEL`` (``flow/common/image.tcl``).

.. list-table::
   :widths: 16 16 17 17 17 17

   * - .. image:: images/ntt_stage_pair_place.png
          :alt: placed stage pair, RAM column on the east edge
     - .. image:: images/ntt_entry_place.png
          :alt: placed entry
     - .. image:: images/ntt_stage_pair_final.png
          :alt: routed stage pair, cells and macros
     - .. image:: images/ntt_stage_pair_routed.png
          :alt: routed stage pair, signal wiring
     - .. image:: images/ntt_entry_final.png
          :alt: routed entry, cells
     - .. image:: images/ntt_entry_routed.png
          :alt: routed entry, signal wiring
   * - stage pair, placed
     - entry, placed
     - stage pair, routed: cells and RAMs
     - stage pair, routed: signal wiring
     - entry, routed: cells
     - entry, routed: signal wiring

In the stage pair the six RAMs stand in their column on the east edge, each
with its halo, and the logic fills the core west of the column and the band
north of it, where the chain pins and the chain's output registers sit. The
wiring picture is dominated by the horizontal rows that run from the west
edge's pins across the core and the upright wires of the middle, and the
pin groups show at the north and south ends of both long edges.

The entry has no macro. Its cells fill the slice from edge to edge, with the
sparser patches in its southern half. In the wiring picture the upright
layer (drawn light) covers most of the slice, from the bank ports' pins,
which run along both long edges, to the read switch's rows between them; the
horizontal wiring (drawn dark) is densest at the north and south ends, where
the twiddle pins are, and along the west edge.

The placed stage pair is of run ``sp-route-6`` and the placed entry of ``en-route-14``; the routed pictures of both
partitions are of the layouts that the release build reproduces (``runs/release.rst``).
