Bus plan
========

Every functional bus that crosses a partition edge starts and ends at a
register, a partition's port register or a station of the top, so each
segment has one clock period of 714 ps. The widths, stations and routes
below are those of the RTL frozen at commit 05455c3 and of the top's layout scripts
(``flow/falaise_ntt``), and the slacks are those of the runs named. The
share of each segment that a partition may spend is in
``doc/budgets.rst``.

The floorplan is that of ``doc/floorplan_top.rst``: the west edge column,
the west half-field, the entry slice in the middle of the field, the east
half-field, the four stage pairs with 12 um channels between them, and the
east edge column. The top routes signals on M2 to M7. Over the field M6 is
the only free west-to-east layer, and over a stage pair the top has no
west-to-east layer at all, so every bus that passes a stage pair runs in the
north or south channel beside it.

Buses
-----

Wires are counted from the RTL ports and from the loads that they have in
the top's synthesized netlist. The stations are the registers that the
data cross, by instance name, in order. The twiddle and return counts are
those of ``make check-latency`` (`Register counts`_).

.. list-table::
   :header-rows: 1
   :widths: 13 9 38 40

   * - bus
     - wires
     - stations
     - layers and route
   * - coefficients in
     - 115, ready 1
     - ``coef_west_lanes``, ``coef_west_valid``, ``coef_west_user``,
       ``coef_west_last`` (top, west edge column), then
       ``u_entry/coef_word_q`` and ``coef_valid_q``. Ready goes back from
       ``u_entry/coef_in_ready`` to the ``s_coef_tready`` register.
     - West pins on M4, middle third. Over the west half-field on M6 and M7
       to the entry's west edge at the centre line, with repeaters in the
       pair channels.
   * - twiddles in
     - 258, ready 1
     - ``twid_west_data``, ``twid_west_last``, ``twid_west_valid`` (top,
       west edge column), then ``u_entry/u_twid_buffer`` entries. Ready
       goes back from ``u_entry/twid_in_ready`` to the ``s_twid_tready``
       register.
     - West pins on M4, slots 0 and 1 on the north third, slots 2 and 3
       and the handshake on the south third. Over the west half-field on M6
       and M7 to the north and south ends of the entry's west edge.
   * - twiddle bus
     - 258
     - ``u_entry/twid_out``, then ``twiddle_q`` in each of
       ``u_stage_pair0`` to ``u_stage_pair3``, then the page write.
     - Bits 127:0 and the frame start leave the north end of the entry's
       east edge, bits 255:128 and the direction bit the south end. Over
       the east half-field on M6 and M7 to the channel west of stage pair 0,
       then in the north or south channel on M4 and M5. Each bit has a
       repeater in the channel west of every stage pair, which taps that
       pair's pin at the same end of its west edge.
   * - chain, entry to S0
     - 153
     - ``u_entry/chain_out``, then ``u_stage_pair0/lanes_q`` and
       ``record_q``.
     - North end of the entry's east edge, over the east half-field on M6
       and M7, to stage pair 0's west edge just below the north twiddle
       pins (about 234 um).
   * - chain, S0 to S1, S1 to S2, S2 to S3
     - 153 each
     - ``output_lanes`` and ``output_record`` of one stage pair, then
       ``lanes_q`` and ``record_q`` of the next.
     - Straight across the 12 um channel on M4, the pins at the same
       heights on both edges. No repeater and no layer set, since the nets
       are short and pass no partition.
   * - return
     - 113
     - ``u_stage_pair3/output_lanes`` and ``output_record`` (valid and
       final, gated to a write bit at the top), then
       ``u_entry/return_lanes_q`` and ``return_write_q``, the entry's bank
       port registers ``g_bank_port[b].data_q`` and ``check_q``, and the
       bank-side ``g_bank[b].u_bank.write_data_q`` and
       ``write_check_q``. The bank writes at the next edge.
     - North end of stage pair 3's east edge, north channel beside the
       stage pairs, then over the east half-field to the north end of the
       entry's east edge (about 438 um), on M6 and M7 all the way.
   * - bank ports, write
     - 48 a bank, 1,536
     - ``u_entry/g_bank_port[b].enable_q``, ``write_q``, ``address_q``,
       ``data_q``, ``check_q``, then the bank-side ``enable_q``,
       ``write_q``, ``address_q``, ``write_data_q``, ``write_check_q`` of
       ``g_bank[b].u_bank``, then the macro.
     - Banks 0 to 15 from the entry's west edge, banks 16 to 31 from its
       east edge, north-row banks from the north half. Over the half-field
       on M6 and M7 into the channel of the bank's pair, where the bank-side
       registers sit, and on M4 into the macro's pins.
   * - bank ports, read
     - 39 a bank, 1,248
     - The macro, then the bank-side ``captured`` and ``read_data`` of
       ``g_bank[b].u_bank``, then ``u_entry/g_bank_port[b].read_q``.
     - The write ports' route in the other direction.
   * - coefficients out
     - 116
     - ``u_stage_pair3/output_lanes`` and ``output_record``, then
       ``east_lanes``, ``east_valid``, ``east_block_start``,
       ``east_last_block`` (top, east edge column), ``u_out_buffer`` and
       the output registers ``out_word_q``, ``out_valid_q``,
       ``out_flags_q``.
     - Stage pair 3's east edge into the 12 um east edge column, sharing
       the lane nets of the return bus and its first repeater there. East
       pins on M4, middle third.
   * - advance
     - 1 to each region
     - ``u_entry/advance_out``, then ``advance_region_west``,
       ``advance_region_field_east``, ``advance_region_stage[0..3]``,
       ``advance_region_east`` (top), then ``advance_q`` in each stage
       pair, ``advance_local`` in each bank station and at the east
       station. The entry delays its own copy to the same depth.
     - South edge of the entry. Each regional register is placed at its
       loads (``regions.tcl``), the stage pairs' at the south end of the
       channel west of each pair. The net from the entry to the
       regional registers is repeated in the south channel, and nets of
       more than 16 pins (the 16 banks of a half) are left to the router.
   * - reset
     - 1 to each region
     - ``rst_n`` pin, ``reset_n_pin``, then ``reset_n_region_west``,
       ``reset_n_region_field_east``, ``reset_n_region_entry``,
       ``reset_n_region_stage[0..3]``, ``reset_n_region_east``, then each
       level's own register (``reset_n_local``, ``reset_n_q``).
     - South pin on M5 below the channel west of stage pair 0, with
       ``reset_n_pin`` beside it. The regional registers stand at their
       loads as the advance registers do.
   * - status
     - 4
     - ``u_entry/status``, then ``status_q`` (top, east edge column) and
       ``u_status_buffer``.
     - South edge of the entry to the east edge column (about 440 um),
       repeated in the north or south channel on the side of its load.
   * - output room
     - 1
     - ``out_room_q`` (top, east edge column), then
       ``u_entry/out_room_q``.
     - The status route in the other direction.
   * - position strap
     - 2 a stage pair
     - Tie cells at the top, then the strap registers in each stage pair.
     - Short nets to the south edge. The strap never changes, and its
       ports have a static budget of half the period.
   * - scan
     - 8 + 8 a stage pair, 6 + 6 for the entry, ``scan_en``
     - None. The chains run at 200 MHz.
     - Each scan pin on M5 on the south edge right below the partition's
       scan pin. ``scan_en`` is a net of many pins, left to the router.

The entry's write data port is 39 bits a bank, but bits 31:28 are always
zero and leave the entry without a register. The bank does not use them,
so those 128 wires have no load at the top and are not routed. Of the
153 bits of stage pair 3's chain output, the modulus, direction and stage
mode bits have no load either.

Repeaters
---------

After global placement ``bus_repeaters.tcl`` rebuilds every long net of
the top as a chain of BUFx16f repeaters. A net qualifies when a stage pair
lies between its driver and one of its loads, or when its loads reach
more than 150 um from the driver (``TOP_BUS_SPACING``, the best spacing of
this repeater on M6, derived in ``doc/floorplan_top.rst``). Repeaters
stand only in the floorplan's columns:

- the column of the driver,
- the column west of each stage pair whose pin the net taps,
- the channel west of stage pair 0, where the net enters or leaves the
  stage pairs,
- between these, at the columns nearest to even steps of at most 150 um.

Beside the stage pairs a repeater stands in the north or south channel on
the side of the pins that it serves. Over the field it stands in its column
at the height of the net's run. Each segment gets its layers: M6 and M7
over the field and for the whole return bus, M4 and M5 for the other buses
beside the stage pairs. Repair may then size the repeaters but removes
none. In the placement ``top-place-12`` the script placed 4,637 repeaters on
1,604 nets, 380 of which pass a stage pair. After repair, the worst paths of
``top-grt-6`` carry these repeaters:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - bus, worst bit
     - repeaters
     - cells after repair
   * - twiddle bus to S3, ``twid_out[168]``
     - 6
     - BUFx3 (SLVT), ``bus_repeater_1921`` to ``1926``
   * - return, ``chain_out[79]``
     - 4
     - BUFx2 (LVT), then BUFx3 (SLVT), with one BUFx2 that repair added
   * - chain to S0, ``chain_out[97]``
     - 3
     - BUFx2, BUFx4, BUFx2 (RVT)
   * - bank write, ``bank_address[169]``
     - 2
     - BUFx2 (LVT, SLVT)
   * - bank read, ``bank_read_data[1101]``
     - 2
     - BUFx2 (LVT), BUFx4 (RVT)
   * - west stations, ``coef_in_lanes[41]``
     - 2
     - BUFx3 (SLVT), BUFx2 (LVT)
   * - coefficients out, ``chain_out[77]``
     - 1
     - BUFx2 (SLVT)

On these paths repair sized every repeater down from BUFx16f to BUFx2 to
BUFx4. We have not checked whether larger repeaters would give the
twiddle and return buses their last 11 ps back.

Register counts
---------------

``make check-latency`` counts the fewest registers that data cross on the
synthesized netlists of all three levels (the top's of RTL ``ff08fd3``),
with the bank or page write edge as the last:

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - bus
     - counted
     - registers
   * - return
     - from stage 7's output register to the bank write, 5 of the
       specification's 7
     - ``u_stage_pair3/output_lanes``, ``u_entry/return_lanes_q``,
       ``u_entry/g_bank_port[9].data_q``, ``g_bank[9].u_bank.write_data_q``,
       bank 9 write edge
   * - twiddle
     - from the west pin to the page write, 5 of the specification's 6
     - ``twid_west_data``, ``u_entry/u_twid_buffer`` entry,
       ``u_entry/twid_out``, ``u_stage_pair3/twiddle_q``, write edge of a
       twiddle RAM in stage pair 3

The return bus has two registers to spare and the twiddle bus one. A
register added on the return bus changes ``RETURN_LATENCY`` and may change
the loop gap. One added on the twiddle bus behind the entry moves every
page write a cycle later against the stage reads, so the stream's windows
and the frame counts of ``doc/interface.rst`` would have to be derived
again.

Slack per segment
-----------------

Worst slack in ps per segment from flat timing of the routed layouts of
every level on the open extractor's parasitics (``flat-route-8``,
``runs/flat_timing.rst``): setup at the slow corner and hold at the fast
corner, in the functional mode. A row that spans several segments of that
report gives the worst of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - segment
     - setup
     - hold, fast
   * - input pins to west stations
     - +2.8
     - +2.2
   * - west stations to entry (both inputs)
     - +74.0
     - +115.0
   * - entry ready to west stations
     - +183.6
     - +90.2
   * - twiddle to S0 / S1 / S2 / S3
     - +244.6 / +193.4 / +133.3 / +104.9
     - +55.7 / +80.7 / +101.7 / +120.8
   * - twiddle page write, worst pair
     - +29.3
     - +48.8
   * - entry to S0 (chain)
     - +76.4
     - +114.8
   * - S0 to S1, S1 to S2, S2 to S3
     - +353.5, +350.0, +354.0
     - +52.8, +42.2, +52.5
   * - S3 return to entry
     - +25.5
     - +175.9
   * - entry to bank-side registers
     - +28.2
     - +48.2
   * - bank-side registers to banks
     - +77.3
     - +15.9
   * - banks to entry (read)
     - +72.2
     - +13.4
   * - S3 to east station
     - +241.4
     - +47.9
   * - advance to partitions
     - +49.4
     - +24.6
   * - reset to partitions
     - +10.9
     - +14.3
   * - status and output room
     - +46.5
     - +13.3

Every segment meets in the shift mode too. Paths through the banks and
register files rest on their typical-only views and are estimates. The
twiddle bus to stage pair 3 and the return bus, the two buses that span
the outline, keep +104.9 and +25.5 ps. The input pins keep the least,
because the flow closes them against the engine's reference register as
well as the top's own, at both corners.

Channel tracks
--------------

West to east, a 12 um channel has 12 / 0.048 = 250 tracks on M4 and
12 / 0.064 = 187 on M6, 437 in all. The north channel, just under 12 um
above the banks, has 425. M6 over a half-field has 333.2 / 0.064 = 5,206
tracks, of which the pads of the grid's via stacks take about 210.

From the RTL widths, a half-field must carry the ports of its 16 banks
(16 x 87 = 1,392 routed wires) and the buses to and from the entry:
coefficients and twiddles in the west half (375), twiddle bus, chain,
return, status and room in the east half (529). Beside the stage pairs, the
north channel carries the north twiddle bits (129, M4 and M5) and the
return (113, M6 and M7), which is 242 of 425 tracks, and the return alone
takes 113 of the channel's 183 M6 tracks. The south channel carries the
south twiddle bits (129) with the advance, reset and status nets.

``make top-grt`` routes the placed top globally before the clock tree, and
``bus_tracks.py`` counts the wires at the worst cut line of each region. On
the placement of ``top-eco-16`` (``runs/top_route.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - region
     - wires
     - tracks
     - usage
     - by layer
   * - north channel beside the field (M4, M6)
     - 257
     - 424
     - 61%
     - M4 141, M6 123
   * - north channel beside the stage pairs
     - 267
     - 424
     - 63%
     - M4 163, M6 104
   * - south channel beside the field
     - 223
     - 437
     - 51%
     - M4 118, M6 107
   * - south channel beside the stage pairs
     - 179
     - 437
     - 41%
     - M4 171, M6 8
   * - M6 over the west half-field
     - 1,750
     - 5,207
     - 34%
     - M6 1,750
   * - M6 over the east half-field
     - 1,905
     - 5,207
     - 37%
     - M6 1,905

No net runs through a partition, and every region keeps over a third of its
tracks free. M6 over the east half-field carries about the 1,900 wires of
the plan, and the west half-field a little less than its RTL total, since not
every bus crosses the same cut line. Beside the stage pairs the north
channel carries 267 wires where the twiddle and return buses alone need
242: the twiddle taps' repeaters and the status nets share its M4. The
tightest area of the route lies at the east edge column (x = 708 um), at
103% of what detailed routing can fill, and no part of the die lies above
100%.
