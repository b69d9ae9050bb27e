Partition budgets
=================

Every bus that crosses a partition edge is registered at both ends, at a partition's port
register or at a station of the top. One clock period of 714 ps, less 20 ps of setup
uncertainty, leaves 694 ps for each segment from one register to the next. We split that
time between the launching side, the top-level wire and the capturing side, and give each
partition its share as an input or output delay on its ports. The budgets count from the
mean clock arrival at the registers, so the skew between two partitions' trees comes out of
the margin below and is judged by flat timing.

Each partition has one SDC for both modes (``constraints/NAME.sdc``). The mode comes from
``TIMING_MODE``, which the sign-off configuration sets to ``func`` or ``shift``. Without it
the SDC is in the flow mode, which times like ``func`` but leaves ``scan_en`` free, so that
repair also sees the hold of the shift paths.

Ends of a segment
-----------------

A partition's port register sits next to its pin, with one buffer between them. We allow
30 ps of skew between a port register and the mean arrival, which is what sign-off accepts
on ASAP7, and the 5% late derate on every cell and net.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - end
     - contents at the slow corner
     - share of the 694 ps
   * - partition register to output port
     - clock-to-output 65 ps, port buffer 50 ps into 4 fF, derate, skew
     - 158.5 ps (output delay 75% of the period)
   * - input port to partition register
     - port buffer 34 ps, synchronous reset gate about 30 ps, setup 28 ps, derate, skew
     - 137.1 ps (input delay 78%)
   * - top station launching
     - clock-to-output 65 ps, derate, skew
     - 100 ps
   * - top station capturing
     - setup 30 ps, derate, skew
     - 65 ps

The register and buffer delays were timed on the kit's slow Liberty (RVT, DFFHQNx1 between
two BUFx4). The reset gate is that of the trial synthesis of the entry. These are
estimates without layout.

Wire delay
----------

Long buses run on M6 over the field, on M4 and M6 along the channels, and on M5 and M7 up
the inter-slice channels, with repeaters placed in the channels. We timed a chain of
repeaters at the slow corner with each segment an RC ladder of the platform's per-layer
values (``constraints/wire_delay.py``). Delay per micron at the best spacing, which lies
between 150 and 250 um:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - layer
     - BUFx4
     - BUFx8
     - BUFx12f
   * - M4
     - 0.99 ps/um
     - 0.81 ps/um
     - 0.65 ps/um
   * - M5
     - 0.91 ps/um
     - 0.74 ps/um
     - 0.59 ps/um
   * - M6
     - 0.80 ps/um
     - 0.62 ps/um
     - 0.49 ps/um
   * - M7
     - 0.71 ps/um
     - 0.57 ps/um
     - 0.45 ps/um

We plan with 0.75 ps/um: BUFx8-class repeaters on a mix of the four layers, with the late
derate and some detour. Lengths are the Manhattan distances of the floorplan's first cut.
The estimate uses the placement RC values, not extraction.

The same script also times the fast corner with SLVT repeaters (up to BUFx16f). No layer,
repeater or spacing there is faster than 0.249 ps/um (M7, BUFx12f or BUFx16f, 100 um apart),
so with the 5% early derate no wire of L um takes less than 0.236 L ps. The hold budgets
below use this bound.

Stage pair
----------

All four instances share one SDC, so each interface takes its worst instance. S0's chain
input comes across the east half-field from the entry, and S3's chain output is the return
bus to the entry. Every port of ``ntt_stage_pair`` meets a register right behind the pin.

``position`` is tied at the top and never toggles, so no path from it has a launch. It gets
a static budget instead of an exception: one input delay of half the period for both
``-max`` and ``-min``. Its registers then have 337 ps for setup and 357 ps of hold margin,
so repair leaves them alone. A false path would also have removed the port's hold check,
and it would have rested on a proof that the strap is constant, which the top's wiring
gives but no check holds.

.. list-table::
   :header-rows: 1
   :widths: 17 21 14 12 12 12 12

   * - ports
     - far end
     - length, wire
     - launch
     - capture
     - sum
     - margin
   * - ``chain_in``
     - entry chain launch (S0), previous pair (S1 to S3)
     - 250 um, 187.5 ps
     - 158.5
     - 137.1
     - 483.1
     - 210.9
   * - ``chain_out``
     - entry return station (S3), next pair
     - 500 um, 375 ps
     - 158.5
     - 137.1
     - 670.6
     - 23.4
   * - ``twid_in``
     - entry twiddle launch
     - 500 um, 375 ps
     - 158.5
     - 137.1
     - 670.6
     - 23.4
   * - ``advance``, ``rst_n``, ``position``
     - top distribution registers, tie cells
     - 500 um, 375 ps
     - 100
     - 137.1
     - 612.1
     - 81.9

Times are in ps. The sum is launch, wire and capture, and the margin is 694 ps less the
sum. Between two stage pairs the chain crosses only a 12 um channel, so those segments keep
about 390 ps of margin.

Entry
-----

The entry's registered ports take the same shares as the stage pair's. Its west inputs
are the exception: the twiddle valid goes straight into the twiddle buffer's clock gate
enables and its count, which need about 290 ps after the pin in the trial synthesis. The
west station is only 250 um away, so these inputs get an input delay of 45% of the period
and keep 372.7 ps inside.

.. list-table::
   :header-rows: 1
   :widths: 21 19 14 11 11 12 12

   * - ports
     - far end
     - length, wire
     - launch
     - capture
     - sum
     - margin
   * - ``coef_in_*``, ``twid_in_*`` (inputs)
     - top west station
     - 250 um, 187.5 ps
     - 100
     - 372.7
     - 660.2
     - 33.8
   * - ``coef_in_ready``, ``twid_in_ready``
     - top west station
     - 250 um, 187.5 ps
     - 158.5
     - 65
     - 411.0
     - 283.0
   * - ``chain_out``
     - S0 input register
     - 250 um, 187.5 ps
     - 158.5
     - 137.1
     - 483.1
     - 210.9
   * - ``twid_out``
     - every stage pair's input register
     - 500 um, 375 ps
     - 158.5
     - 137.1
     - 670.6
     - 23.4
   * - ``ret_in``
     - S3 output register
     - 500 um, 375 ps
     - 158.5
     - 137.1
     - 670.6
     - 23.4
   * - ``bank_enable``, ``bank_write``, ``bank_address``, ``bank_write_data``
     - bank-side registers
     - 380 um, 285 ps
     - 158.5
     - 65
     - 508.5
     - 185.5
   * - ``bank_read_data``
     - bank read capture registers
     - 380 um, 285 ps
     - 100
     - 137.1
     - 522.1
     - 171.9
   * - ``advance_out``
     - top advance register
     - 250 um, 187.5 ps
     - 158.5
     - 65
     - 411.0
     - 283.0
   * - ``status``
     - top east output station
     - 500 um, 375 ps
     - 158.5
     - 65
     - 598.5
     - 95.5
   * - ``out_room``, ``rst_n``
     - top east output station, reset pipeline
     - 500 um, 375 ps
     - 100
     - 137.1
     - 612.1
     - 81.9

Top level
---------

The top's own ports carry the specification's budgets: 320 ps in on the coefficient
inputs, ``m_coef_tready``, ``rst_n`` and the scan inputs, 390 ps on the twiddle inputs and
250 ps out, with 1.0 ns in and out in shift mode. Its edge registers and FIFOs sit at the
pins. The scratchpad banks have a typical view only, so their delays and setup times take a
10% derate instead of 5%. The register files inside the stage pairs get the same.

Scan and shift mode
-------------------

In the functional mode ``scan_en`` is held at 0, and the partitions' scan ports keep 50% of
the period inside (the top's 320 ps plus the wire from a south pin). The flow mode times
``scan_en`` as arriving at the clock edge, because it matters only in shift mode, and a
budget of half of 714 ps made repair build its tree to every scan flop for the functional
clock. In shift mode every
partition port gets 40% of the 5 ns period in and out. The top's 1.0 ns at its pins plus
750 um of wire from the farthest pin (560 ps) still fits in 2.0 ns, and the scan paths
inside have 3 ns.

Hold
----

A minimum delay of 0 at the mean clock arrival is too strict for these ports. The 5%
derates act on the whole 380 to 440 ps of the partition's tree, with no common path against
the budget's reference. A register clocked 37 ps after the mean at the fast corner then
needs about 60 ps of hold delay, while the 78% input budget leaves 62 ps at the slow corner
for the whole path from the pin (sp-route-5 and sp-route-6 missed both checks on the same
ports). We therefore give each bus the earliest change that its far end can produce.

- Launch. The fastest clock-to-output of any flop that the flow may use, at the fast
  corner with the 5% early derate, is 21 ps (SLVT ``DFFHQNx1`` and ``SDFHx1``, fall, at a
  5 ps clock slew and 0.72 fF).
- Wire. At least 0.236 ps/um on the shortest Manhattan path between the two ends
  (`Wire delay`_). Ends under 50 um apart, a station beside the pin or a partition across
  a 12 um channel, get no wire credit.
- Capture. An output's minimum is the shortest wire to the capture register less that
  register's hold time. The ``SDFHx1`` hold on D at the fast corner is at most 9.1 ps for
  slews up to 40 ps, and we take 10 ps.

The distances come from the final outline (``doc/floorplan_top.rst``). A wider entry
slice lengthens them, so the minimums stay lower bounds.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12

   * - ports
     - far end
     - shortest path
     - ``-min`` (ps)
   * - stage pair ``chain_in``
     - previous stage pair across a channel (S1 to S3)
     - 12 um
     - 21
   * - stage pair ``twid_in``
     - entry twiddle launch (S0)
     - 234 um
     - 76
   * - stage pair ``advance``, ``rst_n``
     - the top's regional registers
     - beside the pin
     - 21
   * - stage pair ``chain_out``
     - next stage pair's input register
     - 12 um
     - -10
   * - entry ``coef_in_*``, ``twid_in_*``
     - west station
     - 222 um
     - 73
   * - entry ``ret_in``, ``out_room``
     - S3 output register, east station
     - 438 um
     - 124
   * - entry ``bank_read_data``, ``rst_n``
     - bank read capture registers, regional reset register
     - 32 um, beside the pin
     - 21
   * - entry ``coef_in_ready``, ``twid_in_ready``
     - west station
     - 222 um
     - 42
   * - entry ``chain_out``, ``twid_out``
     - S0 input registers
     - 234 um
     - 45
   * - entry ``bank_*`` outputs, ``advance_out``
     - bank-side registers, the top's advance register
     - 32 um, beside the pin
     - -10
   * - entry ``status``
     - east station
     - 438 um
     - 93

The launch and the wire do not depend on the clock period, so shift mode uses the same
minimums. Scan ports meet the top's own pins, whose minimum is the specification's 0, and
keep 0, as do the top's ports. The configurations in ``signoff/`` state each minimum as a
percentage of the period rounded a fraction of a ps upwards.

Each side takes the other end as clocked at its mean arrival. Skew that adds from both
sides, a launch register early and a capture register late, is judged by flat timing with
extracted parasitics.

Synthesis
---------

Synthesis times port delays on a real clock from the clock's source and charges the whole
tree to the ports. Until the tree is built, the SDC therefore puts the port delays on a
virtual clock of the same period, which counts from the registers' edge as the budgets
mean. After the tree (and in sign-off) they go on ``clk`` with the reference pin of the
register nearest the mean arrival.

Risks
-----

- The twiddle bus and the return bus keep 23 ps of margin at 0.75 ps/um. BUFx12f-class
  repeaters on M6 and M7 (0.45 to 0.5 ps/um) give them about 120 ps more, and BUFx4 on M4
  (0.99 ps/um) would miss by about 100 ps.
- The distribution of ``advance`` and ``rst_n`` at the top fans out to five partitions
  and 32 bank stations. Its buffer tree comes out of the 82 ps margin, so the top may
  need one register copy per partition.
- The entry's west segment keeps 34 ps. A register on the twiddle valid ahead of the
  buffer's gates and count would move this interface to the ordinary shares.
