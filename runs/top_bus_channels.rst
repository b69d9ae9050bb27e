Top: buses in the channels, stations, tree and global route
===========================================================

The second set of full-size runs of ``falaise_ntt``. The first global route
(``top_first_route.rst``) routed 376 twiddle and return nets straight
through the stage pairs, because the partitions' pins sat at mid-height
and nothing made the router use the channels. These runs put the pins where
the bus plan has them, rebuild every net that passes a stage pair as a
chain of repeaters through the channel mouths, move the stations to their
columns and take the top through the clock tree and global route.

Inputs
------

- The top synthesized with both partitions as black boxes: 14,405 cells,
  6,779 registers, 42 scan ports (the top's own chains on
  ``scan_in[41:38]``, not stitched).
- Both partitions as placeholder abstracts (``estimate_view.py``): stage
  pair 41.742 x 333.2 um, entry 30.294 x 333.2 um, pins as the partition
  flows now place them (twiddle slots 0 and 1 and the frame start at the
  north end of the stage pair's west edge, the rest at the south end, the
  chain just below; the entry's return, northern twiddle bits and chain
  at the north end of its east edge).
- Timing views written from the partitions' placed databases for
  placement, and from their clock-tree databases for the tree (insertion
  delay 392 to 408 ps in the stage pair and 400 to 416 ps in the entry at
  the slow corner). Every slack below is an estimate on these views.

Cause and fix
-------------

Pin positions alone do not keep a net out of a partition: a twiddle bit
from the entry to four stage pairs has a Steiner tree through stage pairs
0 to 2. ``bus_repeaters.tcl`` now finds, after global placement, every net
with a stage pair between its driver and a load and gives it a repeater
at each mouth that it passes (the channels beside the entry, the middle of
each half-field, west of each stage pair, the east edge column), in the
north or south channel on the side of its pins. Each segment then lies in
channels or over the field.

Four placements failed on the way, each on its own cause:

- Repeaters removed by timing repair (1,327 of 1,543): the repeaters are
  now kept from repair.
- Inclusive fences for the stations: the global placer left fenced cells up
  to 295 um outside, and the legalizer kept every other cell out of the
  fences, so repair buffers landed up to 650 um away. Worst slack went from
  -329 to -1,690 and -2,606 ps. The station cells are now moved into their
  columns after global placement, without fences.
- The entry had no timing view in the flow, so repair saw its nets as
  undriven and left an 83 fF, 240 um bank address net unbuffered (1.6 ns
  of slew). The placeholder now comes with views from the placed entry.
- Timing-driven global placement strung buffers along the long nets before
  the repeaters went in, and one twiddle bit then crossed the stage pairs
  three times (-899 ps). Global placement is no longer timing-driven.

Two floorplan faults came out of the later stages:

- ``m_coef_tready`` was on the west edge, 700 um from the output buffer
  that it controls, against the specification's port table. It is on the
  east edge now.
- The mirrored north bank row had every M4 pin 0.032 um off its track, and
  global route stopped with ``[ERROR DRT-0073] No access point for
  g_bank\[2\].u_bank.u_macro/rd_out[0] ... 1472 pins have none``. The north
  row now starts 0.04 um higher.

``rst_n`` was moved from the middle of the south edge, because its pin
register gates ``m_coef_tvalid`` within the 250 ps output budget. Below the
east edge column it made the path to the west edge's ready registers miss
by 373 ps; it now sits below the channel west of stage pair 0.

Results
-------

Lines from the router and ``bus_tracks.py`` (run ``top-place-8``)::

    nets routed west to east through a partition: 0
    north, field     M4+M6            457.5    273     425  64.2%   M4 170, M6 117
    north, stages    M4+M6            531.9    178     425  41.9%   M4 105, M6 73
    south, field     M4+M6            402.5    250     437  57.2%   M4 149, M6 111
    south, stages    M4+M6            606.9    121     437  27.7%   M4 74, M6 52
    west half-field  M6               204.5   1761    5206  33.8%   M6 1761
    east half-field  M6               279.4   1555    5206  29.9%   M6 1555
    Tightest area (452.6, 352.3) (454.9, 354.5) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - this run
   * - nets through a partition
     - 376
     - 0
   * - die above 100% of routable
     - 4.0%, up to 332%
     - 0.0%, up to 99%
   * - north channel, field / stages
     - 124 / 7 wires
     - 273 / 178 wires (64% / 42%)
   * - south channel, field / stages
     - 126 / 26 wires
     - 250 / 121 wires (57% / 28%)
   * - M6 over the west / east half-field
     - 2,258 / 2,374 wires
     - 1,761 / 1,555 wires (34% / 30%)
   * - bus repeaters
     - none
     - 2,261 on 377 nets

Setup at the slow corner per bus segment (``make top-timing``), placement
and after the tree:

.. list-table::
   :header-rows: 1

   * - segment
     - placed (ps)
     - after the tree (ps)
   * - west stations to entry
     - -91.2
     - -273.2
   * - entry to banks
     - +71.8
     - -38.9
   * - banks to entry
     - +80.5
     - -60.3
   * - entry to S0 (chain)
     - +155.2
     - -2.7
   * - twiddle bus to S0 / S1 / S2 / S3
     - +172.4 / +94.3 / +35.9 / -9.5
     - +22.0 / -52.2 / -121.5 / -184.0
   * - S0 to S1, S1 to S2, S2 to S3
     - +378.5, +377.9, +381.6
     - +368.0, +366.1, +352.9
   * - S3 return to entry
     - -146.3
     - -211.2
   * - S3 to the east station
     - +301.8
     - +270.1
   * - whole top (worst, total)
     - -349.7, -9,028
     - -473.2, -102,793

The worst paths outside the buses at placement are the reset pipeline
(``reset_n_pin`` to ``m_coef_tvalid``, -349.7 ps, and ``reset_n_local`` to
``advance_fanout`` and the west stations, -228 ps) and ``m_coef_tready`` into
the output buffer's count (-199 ps). The tree (BUFx16f, bank clock pins
hung on the register tree) reached 433 to 850 ps of latency. Hold after its
repair was +1.3 ps in the functional mode. Global route after the tree left
36 gcell edges over capacity (3 horizontal, 2 vertical at most) and worst
setup at -423 ps in the flow's own report.

The repeaters are slower than planned. A twiddle bit to stage pair 3 takes
580 ps over about 450 um, because repair strings BUFx3 rebuffers between
the kept BUFx12f repeaters. After the tree, the entry's and stage pair 3's
internal clocks differ by about 55 ps, which the twiddle and return paths
pay as well.

The static IR estimate with every partition at full power and every bank
active (985 mW in all) gave 1.50% on VDD and 1.76% on VSS against 2.5%.
``scripts/check_floorplan.py`` passed every check on the placed top.

On the partitions' own views (top-place-9)
------------------------------------------

The partitions' flows wrote views from their placed layouts once these
runs were done: the stage pair is 41.850 um wide and the entry 30.240 um,
so the die is 714.636 x 356.940 um. The same scripts, with no partition
estimated, gave::

    nets routed west to east through a partition: 0
    north, field     M4+M6            457.5    253     425  59.5%   M4 152, M6 108
    north, stages    M4+M6            606.9    174     425  40.9%   M4 107, M6 72
    south, field     M4+M6            402.5    181     437  41.4%   M4 107, M6 76
    south, stages    M4+M6            606.9    124     437  28.4%   M4 72, M6 53
    west half-field  M6               219.5   1760    5206  33.8%   M6 1760
    east half-field  M6               279.3   1553    5206  29.8%   M6 1553

.. list-table::
   :header-rows: 1

   * - segment
     - placed on own views (ps)
   * - west stations to entry
     - -42.8
   * - entry to banks, banks to entry
     - +65.4, +158.1
   * - entry to S0 (chain)
     - +129.3
   * - twiddle bus to S0 / S1 / S2 / S3
     - +127.3 / +61.6 / -33.3 / -100.0
   * - S3 return to entry
     - -132.1
   * - S3 to the east station
     - +437.1
   * - whole top (worst, total)
     - -735.7, -15,911

The worst paths are now the reset pipeline's (``reset_n_pin`` to
``reset_n_fanout``, -735.7 ps, and to ``s_twid_tready``, -730.1 ps): its
registers are placed by nothing but the placer, and their nets span the
die. The IR estimate gave 1.60% on VDD and 1.74% on VSS, and the floorplan
check passed. The tree was not rebuilt on these views, which hold no
insertion delay yet.

Early sign-off
--------------

``signoff run signoff/falaise_ntt.toml --early`` on the placed DEF of
``top-place-8``, with ``-D views=`` pointing at the partitions' views from
their placed databases, first failed sdc, constrained and exceptions::

    error run: corner TT: there is no file build/top2/views/ntt_stage_pair/views/ntt_stage_pair_typical.lib

With typical views written the same way it passed lock, placement,
exceptions, constrained and sdc (``SIGNOFF PARTIAL``, 23,724 timed
endpoints, 6,651 scan pins not yet driven, which only an early run
allows). On the placed DEF of ``top-place-9`` and the partitions' own views
(``-D views`` left at its default) the same five checks passed.

Not run or not checked
----------------------

- Detailed routing: timing is 420 ps from its target after global route,
  so the database was not routed, and sign-off's grid, power and IR run
  (which needs a routed database) did not run.
- Hold at the fast corner and the shift mode at the top, scan stitching of
  the top's four chains.
- The partitions' own views: none had been written for the present pins,
  so every partition figure rests on placeholder abstracts and on views
  from their placed and clock-tree databases.
