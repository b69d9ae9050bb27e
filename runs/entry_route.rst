Entry: pins, scan chains, clock tree and global route
=====================================================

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

Early sign-off
--------------

``signoff run signoff/ntt_entry.toml --early`` on the placed DEF of en-
place-9 passed all five of its checks (lock, taps of all 34,999 cells,
exceptions, constrained, sdc), with 46,584 timed endpoints and two
exceptions, and left the rest to a whole run.

Not run or not checked
----------------------

- Detailed routing, views from a routed entry, static IR drop of the entry.
- The port hold windows: with the ports' minimum delay of 0 at the mean
  arrival, an input register clocked later than the mean needs more hold
  delay than the 78% input budgets leave for setup (``bank_read_data``,
  ``ret_in``), so these ends stay open after repair.
