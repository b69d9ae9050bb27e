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
a static budget instead of an exception: one input delay of a quarter of the period for
both ``-max`` and ``-min``. Its registers then have 515.5 ps for setup and 178.5 ps of hold
margin. At half the period (337 ps for setup) the strap's buffer tree across the slice,
six inverters deep, missed setup by 7.8 ps at global routing, while hold needs far less
than either margin. A false path would also have removed the port's hold check,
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
   * - ``chain_in`` (S0)
     - entry chain launch
     - 250 um, 187.5 ps
     - 158.5
     - 265.6
     - 611.6
     - 82.4
   * - ``chain_in`` (S1 to S3)
     - previous pair's output register
     - 12 um, 9 ps
     - 158.5
     - 265.6
     - 433.1
     - 260.9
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
   * - ``advance``, ``rst_n``
     - the top's regional registers beside the pin
     - 50 um, 37.5 ps
     - 100
     - 337.0
     - 474.5
     - 219.5

Times are in ps. The sum is launch, wire and capture, and the margin is 694 ps less the
sum. The input delay is the launch, the wire and the margin together: 60% of the period
(428.4 ps) on ``chain_in`` and 50% (357 ps) on ``advance`` and ``rst_n``, 78% on
``twid_in``.

The first budgets gave every input 78%, which left the capture side 137.1 ps. On the
routed stage pair that was too little for the chain and the control inputs. Their
registers are clocked at the mean arrival, but the reference of the budget takes the late
derate and the register the early one, with no common clock path between them, so about
55 ps of the 137 ps go to the derates on a tree of 365 ps and to the skew between the two
registers. The 21 ps minimum delay then
needs about 80 ps of hold buffers at the slow corner, and setup and hold had almost no
common window (sign-off of sp-eco-3: setup -50.9 ps from ``chain_in``, -43.6 ps from
``advance``, hold -5.5 ps from ``chain_in`` at the fast corner). The chain and the control
inputs are the two interfaces with margin to give:

- ``chain_in`` of S0 comes 250 um from the entry and kept 210.9 ps of margin, and S1 to S3
  take the chain across a 12 um channel. At 60% the capture side gets 265.6 ps, and S0 keeps
  82.4 ps, which is still about 110 um of wire at 0.75 ps/um.
- ``advance`` and ``rst_n`` now come from the top's regional registers at the south end of
  the channel west of each pair, not from 500 um away. At 50% the pin still gets 257 ps
  after the regional register's clock-to-output.

``twid_in`` and ``chain_out`` keep 78% and 75%, because the twiddle bus and the return bus
span the outline and keep only 23.4 ps.

These budgets hold only if the other side keeps to its part:

- the entry launches ``chain_out`` within its output budget of 75% (158.5 ps from the mean
  clock arrival of its registers, at the slow corner);
- the top's wire and repeaters from the entry's ``chain_out`` to stage pair 0's ``chain_in``
  take at most 269.9 ps (60% of the period less the entry's 158.5 ps);
- ``advance`` and ``rst_n`` reach every stage pair's pin at most 357 ps after the mean clock
  arrival of that pair, which covers the regional register's clock-to-output, its skew
  against the pair and the wire;
- the minimum delays below stay as they are.

Entry
-----

The entry's west inputs keep over half of the period inside: the twiddle valid goes
straight into the twiddle buffer's clock gate enables and its count, which need about
290 ps after the pin in the trial synthesis. The west station is only 250 um away, so these
inputs get an input delay of 45% of the period and keep 372.7 ps inside.

The other ports first took the stage pair's shares, 137.1 ps inside an input and 158.5 ps
before an output. On the routed entry (en-route-1) the tree's mean arrival is 425 ps at the
slow corner and 245 ps at the fast one. The budget's reference takes the late derate and a
port register the early one, with no common clock path, so the two stand about 73 ps apart
at the slow corner and 39 ps at the fast one, on registers that are themselves within 23 ps
of the mean (``bank_read_data[477]`` into ``g_bank_port[12].read_q[9]``: reference 459.5 ps
late and 384.8 ps early, register 388.1 ps early and 461.0 ps late). An input loses this
spread twice:

- for setup, the reference late against the register early;
- for hold, the reference early against the register late, so the 21 ps minimum delay needs
  about 30 ps from the pin to the register at the fast corner, which is 60 to 70 ps at the
  slow corner.

A bank read input then needs 73 ps of spread, about 20 ps of skew, 20 to 35 ps of setup,
25 ps for the port buffer and 30 to 60 ps of hold delay, 170 to 210 ps in all. An output
loses the spread less the common path, 45 to 60 ps, ahead of a clock-to-output of 70 to
80 ps through the inverter that follows the flop's QN. Where the far end leaves margin, the
entry therefore takes half of it:

- ``bank_read_data``: 223 ps inside, an input delay of 66% (471.2 ps);
- the bank outputs, the west ready outputs and ``advance_out``: 251.3 ps before the pin, an
  output delay of 62% (442.7 ps);
- ``ret_in`` and ``twid_out``: 11.7 ps each of the 23.4 ps that the buses across the outline
  keep, an input delay of 76.4% and an output delay of 73.4%;
- ``rst_n``: it comes from the top's regional reset register beside the pin (50 um at
  most), which leaves 419.4 ps of margin, and takes an input delay of 50% as the stage pair
  does.

``chain_out`` keeps 75%, which the stage pair's budget for ``chain_in`` of S0 assumes, and
``status`` and ``out_room`` keep their first shares.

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
     - 251.3
     - 65
     - 503.8
     - 190.2
   * - ``chain_out``
     - S0 input register
     - 250 um, 187.5 ps
     - 158.5
     - 265.6
     - 611.6
     - 82.4
   * - ``twid_out``
     - every stage pair's input register
     - 500 um, 375 ps
     - 170.2
     - 137.1
     - 682.3
     - 11.7
   * - ``ret_in``
     - S3 output register
     - 500 um, 375 ps
     - 158.5
     - 148.8
     - 682.3
     - 11.7
   * - ``bank_enable``, ``bank_write``, ``bank_address``, ``bank_write_data``
     - bank-side registers
     - 380 um, 285 ps
     - 251.3
     - 65
     - 601.3
     - 92.7
   * - ``bank_read_data``
     - bank read capture registers
     - 380 um, 285 ps
     - 100
     - 223.0
     - 608.0
     - 86.0
   * - ``advance_out``
     - top advance register
     - 250 um, 187.5 ps
     - 251.3
     - 65
     - 503.8
     - 190.2
   * - ``status``
     - top east output station
     - 500 um, 375 ps
     - 158.5
     - 65
     - 598.5
     - 95.5
   * - ``out_room``
     - top east output station
     - 500 um, 375 ps
     - 100
     - 137.1
     - 612.1
     - 81.9
   * - ``rst_n``
     - the top's regional reset register beside the pin
     - 50 um, 37.5 ps
     - 100
     - 337.0
     - 474.5
     - 219.5

These shares hold only if the other side keeps to its part:

- the top launches ``bank_read_data`` and wires it to the pin within 385 ps of the mean
  arrival of the entry's registers (100 ps launch and 285 ps of wire), captures the bank
  outputs with 65 ps after 285 ps of wire, and captures the ready outputs at the west
  station with 65 ps after 187.5 ps of wire;
- stage pair 3 launches the return bus within 158.5 ps, and every stage pair captures
  ``twid_out`` with 137.1 ps, as their budgets state;
- the top's return and twiddle buses take at most 375 ps over 500 um;
- the top's regional reset register for the entry stands within 50 um of ``rst_n``.

Top level
---------

The top's own ports carry the specification's budgets: 320 ps in on the coefficient
inputs, ``m_coef_tready``, ``rst_n`` and the scan inputs, 390 ps on the twiddle inputs and
250 ps out, with 1.0 ns in and out in shift mode. Its edge registers and FIFOs sit at the
pins. The scratchpad banks have a typical view only, so their delays and setup times take a
10% derate instead of 5%. The register files inside the stage pairs get the same.

The top's tree clocks its registers 400 to 560 ps after the ``clk`` pin, balanced with the
partitions' insertion delay. The budgets count from the registers' mean arrival, which the
timer takes late at launch and the capturing register's own arrival early, so a top port path
loses about a tenth of that latency at setup in the slow corner, and again at hold in the
fast corner, where hold buffers then cost about twice their delay at the slow corner. After
320 or 390 ps outside, the top's west inputs keep about 20 ps for their wire and hold
padding. A partition's scan input delay of 50% (357 ps) covers the top's 320 ps, its port
buffer and the wire from the south pin, which leaves 37 ps for those and for the derates on
the tree's latency. The routed top read -8.3 ps at the entry's scan inputs in sign-off, and
met them only once the entry's first scan flop stood at its pin (``runs/top_route.rst``), so
an input delay of 55% on these ports would keep the top clear of the partition's layout.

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

Check against flat timing
-------------------------

The budgets above were checked by timing the whole engine flat on the final layouts of every
level with the open extractor's parasitics, which sign-off also reads (run flat-route-8,
``runs/flat_timing.rst``). With them, every station segment meets setup and hold in both
modes at both corners. The tightest segments show what is left of the margins that the tables
give:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - segment
     - setup (ps)
     - budget that it checks
   * - twiddle input pins to the west station
     - +2.8
     - the top's 390 ps input delay
   * - coefficient input pins to the west station
     - +9.7
     - the top's 320 ps input delay
   * - reset pin to the reset regions
     - +10.9
     - the top's 320 ps input delay on ``rst_n``
   * - output ready pin
     - +14.5
     - the top's 320 ps input delay on ``m_coef_tready``
   * - east station to the output registers
     - +18.6
     - the top's own paths along the east edge column
   * - S3 return to the entry
     - +25.5
     - S3's ``chain_out`` (75%) and the entry's ``ret_in``
   * - entry to the bank-side registers
     - +28.2
     - the entry's bank outputs
   * - twiddle page write in each stage pair
     - +29.3
     - the stage pair's ``twid_in`` (78%)
   * - entry to S0
     - +76.4
     - the entry's ``chain_out`` and S0's ``chain_in`` (60%)
   * - S0 to S1, S1 to S2, S2 to S3
     - +350.0 or more
     - ``chain_in`` (60%) and ``chain_out`` (75%) across a 12 um channel

Hold meets at the slow corner everywhere (+21.4 ps worst) and at the fast corner by +2.2 ps
(``s_twid_tdata[151]`` to its west register). Flat, the top's input delays count from the mean
arrival over every register of the engine, while the top alone takes the mean over its own
registers. The two came 3.6 ps apart at the slow corner and 8.2 ps at the fast one, so the
top's flow closes its inputs against both references (``flow/falaise_ntt/engine_reference.tcl``).
Before it did, one twiddle input pin missed setup by 0.2 ps flat (flat-route-6).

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
  and 32 bank stations. The top now gives each stage pair a regional register beside its
  pins, and the stage pair's budget of 50% holds only as long as it does.
- The entry's west segment keeps 34 ps. A register on the twiddle valid ahead of the
  buffer's gates and count would move this interface to the ordinary shares.
