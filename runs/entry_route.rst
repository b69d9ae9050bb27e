Entry: pins, scan chains, clock tree and routing
================================================

Full-size runs of ``ntt_entry`` from synthesis through global routing with
the flow of ``flow/`` (``make grt-ntt_entry``), each on the RTL of a
commit, not on a working tree. Timing is read at the slow corner for setup
and at the fast and slow corners for hold, in the functional mode of
``constraints/ntt_entry.sdc`` with its derates and uncertainty. The entry
has not been routed in detail yet.

Pins and scan (en-place-4)
--------------------------

The pins now follow the top's bus plan (``doc/floorplan.rst``), and the
entry's 10,646 flops are stitched into its six chains of 1,775 (RTL of
``d80d907``). Placement met timing with 3.5 ps to spare.

Port registers (en-place-5)
---------------------------

The budgets leave about 100 ps between a bus pin and its register, and
global placement had put such registers up to 73 um from their pins
(``bank_read_data``) and 50 um (``ret_in``). Moving 207 port registers
beside their pins after global placement gave +25.6 ps at placement (RTL
with the SEC-DED syndrome register of ``acb4f51``).

Hold buffers and congestion (en-grt-4 to en-grt-9)
--------------------------------------------------

After the tree, hold repair placed 7,722 buffers, and global routing failed
with 58% of the die above what detailed routing can fill. Of about 9,000
ends that missed hold before repair, 5,482 were register inputs fed
straight from a port: every entry of the twiddle and coefficient stream
buffers, each behind its own clock gate and clocked up to 50 ps after the
mean arrival that the ports' minimum delay of 0 counts from::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_twid_buffer.g_entry[13].word_q[130]$_DFF_P_
      204.4   launch_middle[233]$_DFF_P_/CLK (reference of the port delays)
      253.1   u_twid_buffer.g_entry[13].word_q[130]$_DFF_P_/CLK
      -64.4   slack (VIOLATED)

About 1,500 more were scan inputs whose neighbour in the chain sat on
another branch of the tree. We made three changes:

- one chain of buffers at the pin of each input that feeds four or more
  registers (836 buffers for 253 inputs), ahead of hold repair;
- chains that take the flops behind one clock gate one after another, in
  bands across the slice;
- no hold repair in shift mode on paths that the functional mode also has.

Hold repair then placed 2,544 buffers, but global routing still failed.
The vertical layers are full, the horizontal ones are not::

    M3              349295        329564           94.35%             0 / 11 / 45859
    M4              257798        145395           56.40%             2 /  0 / 141
    M5              249002        237503           95.38%             0 /  7 / 36984
    Tightest area (14.8, 165.3) (17.1, 167.6) um: 176% of what detailed routing can fill; 57.3% of the die is above 100%.

The slice is 28 um wide and 331 um tall, and the bank switches must move
the four lanes past all 32 banks' ports, which stand along its full height
on both edges. Global routing of the placed entry had already given 55%
of the die above 100% (en-place-9), with the pins of every bank side by
side.

Wider slice (en-wide-1)
-----------------------

A scratch run at 45% starting utilization (a slice about 37.5 um wide,
outside ``build/ntt_entry``) passed global routing with M3 and M5 at 74%,
but 34% of the die was still above what detailed routing can fill and
setup read -129.9 ps on global routes. Its detailed routing (en-wide-2)
went from 800 violations to 161 in nine rounds and then between 190 and
233, on M3 and M5 at the east edge near the centre line (x from 30 to
40 um, y from 150 to 180 um), and was stopped after the thirteenth round.
We have not taken this width into the flow, because it changes the top's
outline and does not route either.

=============  ==========  ========  ==========  ============  ========  ============
Run            Stage       WNS (ps)  Hold (ps)   Over 100%     Cells     Area (um2)
=============  ==========  ========  ==========  ============  ========  ============
en-place-4     place       +3.5      n/a         n/a           n/a       6,367
en-place-5     place       +25.6     n/a         n/a           n/a       6,407
en-grt-5       grt         -42.8     -75.9       58.4%         n/a       n/a
en-place-9     place       +13.4     -6.7        55.2%         34,999    6,282
en-grt-9       grt (tree)  -38.2     -47.3       57.3%         n/a       n/a
en-wide-1      grt         -129.9    -26.3       34.3%         n/a       n/a
en-wide-2      route       n/a       n/a         190 to 233    n/a       n/a
=============  ==========  ========  ==========  ============  ========  ============

Hold at placement is read with ideal clocks. For en-wide-2 the column
over 100% gives the router's violations. The figures of en-grt-5 and
en-grt-9 are those after the tree's repair, since global routing stopped.
en-place-9 has 5,423 buffers, 70 clock gates and 3.6% SLVT.

What fills the vertical layers
------------------------------

We measured the vertical extent of every net of the placed and buffered
entry (en-grt-9, tree built), from its pins, and traced buffered nets back
to the cell that drives them. The nets span 308,600 um upright, against
about 480,000 um of M3 and M5 tracks in the slice, and the count of nets
that cross a horizontal line rises from 170 at the south edge to 1,602 at
the centre line (y = 165 um) and falls again to 235 at the north edge. At
the centre line, 587 of the crossing nets come from the bank read port
registers (``g_bank_port[*].read_q``, 103,000 um upright, a third of all)
and 462 from the gates behind them::

    switch_q[5] D <- AND5 <- OA332 (banks 3 4 5), OA332 (banks 6 7 8),
                             AND3 (banks 21 to 29), OA331 (banks 0 1 2 30 31),
                             AND4 (banks 9 to 20)

Synthesis builds each bit of the read switch from OA332 gates over three
consecutive banks, and bank ``16h + 4p + 2r + s`` stands in row ``r``, so
almost every first gate joins a north-row and a south-row bank, and every
read word runs half the slice's height to it. The write side adds the
return lanes (113 crossings) and the read selects (116).

Bank pins in index order (en-pins-1)
------------------------------------

With the bank pins in index order along each edge (banks 0 to 7 in the
south half of the west edge, 8 to 15 in the north half), global routing
still stopped (M3 at 93.9%, M5 at 94.8%), and the crossings at the centre
fell only to 1,547, because the synthesized groups also span the halves
(banks 9 to 20, 21 to 29, and 0 to 2 with 30 and 31). The pins stay by
row, as the top's bank rows need.

Slice width (en-wide-3 to en-wide-5)
------------------------------------

The crossings are set by the height and the switch, so the slice needs
more vertical tracks. Each width was taken through global routing, and
detailed routing where global routing passed, on the constraints of
``c08cd39``:

- At 0.55, the lowest utilization that the floorplan check allows (core
  30.67 um), M3 and M5 were 91% full and global routing stopped.
- At 0.48 (core 35.10 um), global routing passed with M3 and M5 at 78%,
  but 39.9% of the die stayed above what detailed routing can fill, and
  detailed routing went from 77,889 violations to 9,090 in four rounds,
  and was stopped.
- At 0.42 (core 40.12 um, die 42.28 um), global routing left M3 and M5 at
  69%, and detailed routing went from 17,649 violations to none in ten
  rounds.

The flow now uses 0.42 (``SLICE_UTILIZATION``), which misses the entry's
starting utilization of 60% (55% at least in the floorplan check) by 18
points. This changes the top's outline by 12.04 um.

==========  ===========  ==========  ==========  ============  ======================
Run         Utilization  Core (um)   M3 / M5     Over 100%     Detailed routing
==========  ===========  ==========  ==========  ============  ======================
en-grt-9    0.60         28.08       94% / 95%   57.3%         not run
en-pins-1   0.60         28.08       94% / 95%   57.3%         not run
en-wide-3   0.55         30.67       91% / 92%   58.1%         not run
en-wide-1   0.45         about 37.5  74% / 74%   34.3%         190 to 233 (stopped)
en-wide-4   0.48         35.10       78% / 78%   39.9%         9,090 (stopped)
en-wide-5   0.42         40.12       69% / 69%   25.7%         0
==========  ===========  ==========  ==========  ============  ======================

Routed entry (en-route-1)
-------------------------

``make final-ntt_entry`` at 0.42 routed with no violation, and the timing
ECO on the routed layout (``flow/common/eco.tcl``) rerouted 921 nets with
no violation. Every setup miss is a bank port path, each bank's port
registers being clocked behind the bank's own clock gate::

    bank_read_data -> g_bank_port[*].read_q          1,248 ends, worst -76.4   (en-wide-5)
    g_bank_port[*].enable_q -> bank_enable              26 ends, worst -53.3
    g_bank_port[*].data_q, check_q -> bank_write_data  875 ends, worst -46.8
    g_bank_port[*].address_q -> bank_address           275 ends, worst -45.5
    twid_out -> twid_out                              228 ends, worst -26.6

Register-to-register paths meet setup. The ECO's setup repair found no
move on these paths, whose budgets leave a fixed share of the period
after the mean clock arrival.

============  ========  =========  ==========  ==========  ==========  ======  =====
Run           WNS (ps)  TNS (ps)   Hold slow   Hold fast   Violations  Cells   SLVT
============  ========  =========  ==========  ==========  ==========  ======  =====
en-wide-5     -76.4     -100,467   -0.2        -2.4        0           39,683  14.7%
en-route-1    -76.5     -101,423   -0.2        +1.0        0           40,036  14.5%
============  ========  =========  ==========  ==========  ==========  ======  =====

en-wide-5 is the scratch run at 0.42 before the ECO, en-route-1 the flow's
own (``make final-ntt_entry``, then ``make report-ntt_entry
REPORT_STAGE=final``) after it, with 6,985 um2 of cells (53% of the core)
and 10,324 buffers. ``make route-check-ntt_entry`` fails on the setup
miss and the slow corner's hold of -0.2 ps, with no router violation in
either report. Its views (``make abstract-ntt_entry ABSTRACT_STAGE=final``)
are written from this layout.

Early sign-off
--------------

``signoff run signoff/ntt_entry.toml --early`` on the placed DEF of en-
place-9 passed all five of its checks (lock, taps of all 34,999 cells,
exceptions, constrained, sdc), with 46,584 timed endpoints and two
exceptions, and left the rest to a whole run.

Read switch by field row (en-grt-10 to en-route-14)
---------------------------------------------------

At the specification's 60% the slice is 28.4 um wide, and the nets of the
read switch, not the width, decide whether it routes. We changed the
switch so that each lane selects among the 16 banks of each field row
inside that row, and the two rows are joined at the switch register.
Kept nets hold the grouping through synthesis, and every register stage
stays, so the pass latency and the loop gap do not change. A proof
(``tb/formal/read_switch.sh``) shows that every lane takes the word of
the one bank that it selects, for all 32 banks, and the synthesized
netlist of the new switch is equivalent to the RTL of the old one.

Each form was taken through global routing at 0.60 with
``scripts/crossings.tcl`` counting the nets across each horizontal line of
the placed slice (buffered nets traced back to their source):

- The old switch at 0.60 (en-grt-10) failed global routing, with M3 and M5
  at 104% and 105%, 1,547 nets across the centre line and 304,570 um of
  vertical span.
- A tree kept at every level, two banks at one height first (en-grt-11),
  took the crossings to 909 and the span to 232,851 um, and routed with
  no violation by the router's seventh round, but the two-input gates added 241 um2 of
  cells, which widened the slice to 31.59 um, over the outline goal.
- Quarters of four heights (en-grt-12, 13), or the rows alone
  (en-grt-14), gave 4,868 to 4,887 um2, but detailed routing converged
  slowly (the rows alone were clean only in the 21st round, quarters were
  stopped at 3,719 violations in the fifth). Its violations gathered at y = 220 to 240 um, where the
  first gates drew read registers from up to 25 um away.
- Three banks a first gate, in the order of their pins (en-grt-15), gave
  4,860 um2 and a die of 30.564 um (10,184 um2), within the goal of
  10,230 um2. It routed with no violation in the 16th round, but the
  routed-layout ECO then left 38 violations at y = 225 to 231 um.

The second cause was the pin plan. Each edge was packed from its ends, so
the west banks stood three bank heights (38.5 um) north of the east ones,
and a first gate meant to join two banks at one height joined banks
40 um apart. The bank columns of both edges now stand at the same
heights, outward from the coefficient pins, and the groups at the north
end of the east edge (return, chain and twiddle outputs) take two tracks
a pin instead of three to make room. With this pin plan (en-route-14) the
vertical span fell to 223,692 um, global routing left M3 and M5 at 78%
and 76%, setup at global route read -2.6 ps instead of -29.0 ps, detailed
routing was clean in the sixth round, and the ECO ended with no violation.

===========  =====================  ==========  =========  ==========  ==========  ==========  ==============
Run          Switch                 Cells       Die (um)   M3 / M5     Centre      Span (um)   Routing
===========  =====================  ==========  =========  ==========  ==========  ==========  ==============
en-grt-10    one tree, 32 banks     4,826 um2   30.402     104% / 105% 1,547       304,570     grt fails
en-grt-11    two banks a gate,      5,067 um2   31.590     81% / 79%   909         232,851     clean, round 7
             tree kept
en-grt-12    quarters kept          4,887 um2   30.726     84% / 83%   908         238,233     3,719, stopped
en-grt-13    quarters kept low      4,887 um2   30.672     85% / 84%   n/a         n/a         not run
en-grt-14    rows kept only         4,868 um2   30.618     82% / 81%   919         234,184     clean, round 21
en-grt-15    three banks a gate     4,860 um2   30.564     83% / 82%   925         235,585     round 16, ECO 38
en-route-14  the same, pins         4,860 um2   30.564     78% / 76%   914         223,692     round 6, ECO 0
             aligned
===========  =====================  ==========  =========  ==========  ==========  ==========  ==============

Cells are the synthesized standard-cell area, Centre the nets across the
centre line, Span the vertical extent of every signal net. All runs are at
four threads; en-grt-10 to en-grt-15 are scratch runs outside
``build/ntt_entry``.

The routed entry (en-route-14, ``make final-ntt_entry``) has 39,512 cells
(13.0% SLVT) and 6,950 um2 of cells, 74% of the core. ``make
route-check-ntt_entry`` passes with setup +2.0 ps at the slow corner and
hold +23.6 ps (slow) and +4.0 ps (fast), and the ECO changed 1,512 cells
and rerouted 2,791 nets.

Not run or not checked
----------------------

- Static IR drop of the entry, and the shift mode's timing after the ECO.
- The top with the wider entry. Its outline grows by 12.04 um.
- The port hold windows: with the ports' minimum delay of 0 at the mean
  arrival, an input register clocked later than the mean needs more hold
  delay than the 78% input budgets leave for setup (``bank_read_data``,
  ``ret_in``), so these ends stay open after repair.
