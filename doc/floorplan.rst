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
Standard cells (synthesis)   5,309 um2           4,809 um2
Flops swapped to scan        6,522               10,646
Scan growth                  476 um2             776 um2
Macros                       1,592 um2 (6 RAMs)  none
Macro column C               11.36 um            0
Utilization u                0.62                0.60
Core                         39.58 x 331.02 um   28.13 x 331.02 um
Die                          41.74 x 333.2 um    30.29 x 333.2 um
===========================  ==================  ==================

The figures come from runs ``sp-place-5`` and ``en-place-3`` (see
``runs/``), as printed by the outline step into the floorplan log. The
stage pair synthesized to about 36,500 cells and the entry to about 26,000,
well under the plan's estimates of 65,000 and 30,000, so the slices are 42
and 30 um wide where the first cut had 54 and 24 um.

Macros
------

The stage pair's six RAMs stand in one column along the east edge, beside
the chain output, with their pins (all on the x = 0 edge, on M4) turned west
to the logic. The orientation is chosen from the master's pin side, so R0
is used here. From north to south the column holds the twiddle RAMs of
stage 0, the two delay lines of the exchange, and the twiddle RAMs of stage
1, with equal gaps between them. A halo of 3 um (east and west) by 1.08 um
(north and south) is cut from the rows around each RAM, and the RAMs' M4
rails are joined by the core's M5 straps.

Pins
----

=============================  ==========  =========================================
Ports                          Edge        Note
=============================  ==========  =========================================
``chain_in``                   west        stage pair, in the gap between the delay lines
``chain_out``                  east        same heights and order as ``chain_in``
``twid_in``                    west        stage pair
``coef_in_*``, ``twid_in_*``   west        entry
bank ports of banks 0 to 15    west        entry
bank ports of banks 16 to 31   east        entry
``chain_out``, ``twid_out``,   east        entry
``ret_in``
clock, reset, hold, strap,     south       both
status, scan
=============================  ==========  =========================================

Pins are on M4 on the west and east edges and on M5 on the south edge, at
least two tracks apart, and are fixed once placed.

Power grid
----------

Each partition has its own grid up to M6, with its supply pins on the M6
straps, which the top joins from M7. M1 and M2 rails follow the rows, M5
straps (0.12 um, 5.4 um pitch) run north to south and M6 straps (0.288 um,
5.4 um pitch) west to east. The M6 straps take about an eighth of the M6
tracks, which the partitions also use for signals. The limit for static
drop inside a partition is 0.5% of the supply, its share of the 3% budget.
M8 and M9 (PSM-0021) and the M6 to M7 cut pitch concern the top only.

Taps and scan
-------------

Taps stand every 25 um in each row, well inside the kit's 30 um rule, with
end caps at the row ends beside the RAMs. Every flop becomes an SDFH scan
flop after the floorplan, and the chains are stitched by location after
global placement: eight chains of at most 2,500 flops in the stage pair,
every chain in one vertical stripe, climbing its
west half and coming back down its east half so that both ends are near the
scan pins on the south edge. SDFH has only an inverted output, so each flop
inverts the shifted value, and ``scan_chains.txt`` in the level's reports
lists the order. The entry's 10,646 flops need five such chains, one more
than it has scan ports, so its chains are not stitched yet.

Pictures
--------

.. image:: images/ntt_stage_pair_place.png
   :alt: placed stage pair, RAM column on the east edge

.. image:: images/ntt_entry_place.png
   :alt: placed entry

The pictures show runs ``sp-place-5`` and ``en-place-3``, drawn without
wires, grid or pins, by ``make report-LEVEL`` (``flow/common/image.tcl``) and reduced
to eight colours.
