Top: first floorplan, grid, placement and global route
======================================================

The first full-size run of ``falaise_ntt``: the synthesized top with its
partitions as black boxes, placed in the floorplan of ``flow/falaise_ntt``,
routed globally before the clock tree.

Inputs
------

- Netlist: the top's RTL synthesized with ``ntt_stage_pair`` and ``ntt_entry``
  as black boxes and the slow corner's libraries, 10,569 cells (5,499
  registers). The synthesis script does not take black boxes yet, so this
  netlist came from a local copy of it with that one change.
- ``ntt_stage_pair``: an abstract written from the partition's own placed
  database (41.58 x 333.2 um, pins and M6 supply pins as placed there).
- ``ntt_entry``: a placeholder abstract, 30.24 x 333.2 um from its
  synthesized area at 60%, pins on the long edges by bank half.
- Scan chains were not stitched (the stitching step numbers chains from
  ``scan_in[0]``, which at the top belongs to stage pair 0).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - outline
     - 713.66 x 356.94 um, field at y = 12.0 to 345.2 um
   * - fences
     - 2,880 bank-side registers in 8 pair channels
   * - taps
     - 41,096 (taps and end caps of the rows cut by 37 macros)
   * - placement
     - 2,791 um2 of cells, 3.5% of the free area, no setup miss reported
   * - floorplan targets
     - ``scripts/check_floorplan.py``: PASS on every check
   * - grid (estimate)
     - 975 mW loaded: VDD 1.55%, VSS 1.75% (budget 2.5%)
   * - global route
     - 20,284 nets, 1.48 m of wire, overflow on 4% of the die, up to 332%

Lines from the router's report::

    M6             3441823        937339           27.23%             1 /  0 / 22514
    M7             4504902        333562            7.40%             0 /  3 / 67
    Tightest area (606.5, 194.9) (608.8, 197.2) um: 332% of what detailed routing can fill; 4.0% of the die is above 100%.

From ``flow/falaise_ntt/bus_tracks.py``::

    nets routed west to east through a partition: 376
    region           layers     worst cut x  wires  tracks  usage   wires by layer
    north, field     M4+M6            152.5    124     427  29.0%   M4 73, M6 57
    north, stages    M4+M6            661.9      7     427   1.6%   M4 6, M6 1
    south, field     M4+M6            147.5    126     437  28.8%   M4 75, M6 52
    south, stages    M4+M6            506.9     26     437   5.9%   M4 17, M6 9
    west half-field  M6               219.5   2258    5206  43.4%   M6 2258
    east half-field  M6               279.3   2374    5206  45.6%   M6 2374

Diagnosis
---------

All of the overflow lies inside the stage pairs, on 376 nets: 162 of the
258 twiddle bus bits and 69 of the 113 return bus bits among those the
report names. Their pins are at mid-height on the partitions' long edges
(twiddle inputs over the whole west edge, the chain output between the
delay lines, the entry's return input mid-way up its east edge), so every
pattern inside a net's bounding box crosses a partition, where M2, M4 and
M6 have no capacity. A second run with 200 congestion iterations gave the
same routes, byte for byte.

M6 over the half-fields carries 2,258 and 2,374 wires, 20% over the
plan's 1,900 but under half of the tracks. The channels beside the stage
pairs will carry the 376 nets once they take their planned routes.

Next
----

- Repeaters for each twiddle and return bit at the mouths of the north and
  south channels and of each channel between stage pairs, placed by
  script, so that every segment has a route inside its bounding box; then
  the channel figures above are read again.
- The stage pair's twiddle pins at the north and south ends of its west
  edge, and the entry's twiddle and return pins at the ends of its east
  edge, as the bus plan routes them.

Not run: the clock tree, detailed routing, timing at the top, sign-off's
IR check. Partition views with timing did not exist, so placement was not
timing-driven at the partitions' pins.

Reproduce
---------

The stage targets of ``flow/flow.mk`` cannot build the top yet, because
their synthesis step has no black boxes. The netlist above was placed in
``build/falaise_ntt/synth/synth.v`` and the stock flow was called directly,
with the router arguments ``PNR_ORFS_ARGS`` of ``tools/tools.mk``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/falaise_ntt/config.mk \
      WORK_HOME=$PWD/build/falaise_ntt FLOW_VARIANT=base $PNR_ORFS_ARGS \
      SYNTH_NETLIST_FILES=$PWD/build/falaise_ntt/synth/synth.v \
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*" \
      POST_GLOBAL_PLACE_TCL= do-yosys do-1_synth do-floorplan do-place
    make check-floorplan-falaise_ntt top-grt top-image
