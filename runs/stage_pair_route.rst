Stage pair: pins, clock tree and routing
========================================

Full-size runs of ``ntt_stage_pair`` from synthesis to a routed and filled
layout with the flow of ``flow/`` (``make final-ntt_stage_pair``), each on
the RTL of a commit. Timing is read by ``make report-ntt_stage_pair
REPORT_STAGE=final``: setup at the slow corner, hold at the fast and slow
corners, in the functional mode of ``constraints/ntt_stage_pair.sdc`` with
its derates and uncertainty, on parasitics extracted from the routed
layout. The RAMs have a typical view only, so paths through them are
estimates.

Pins and port registers (sp-place-6, sp-place-7)
------------------------------------------------

The pins follow the top's bus plan: twiddle bits at both ends of the west
edge, the chain at the north end of both edges, above the macro column,
which now starts 48 um below the core's north edge. On the RTL of
``d80d907`` the placed slice read -22.4 ps, on a butterfly path::

    The worst path runs from g_second\[0\].u_butterfly.g_stage5_remainder\[2\]...stored$_DFF_P_/CLK
    to g_second\[0\].u_butterfly.stage6_product\[22\]$_DFF_P_/D, with slack -22.393.

Global placement had put the chain's output registers up to 113 um from
their pins (53 um at the median) and twiddle input registers up to 100 um.
Moving about 125 port registers beside their pins, with the rebalanced
butterfly of ``e73608c``, gave -1.5 ps at placement.

Hold after the tree (sp-grt-1 to sp-grt-5)
------------------------------------------

The first trees were followed by 3,270 hold buffers in the functional mode
and 426 to 1,557 more in shift mode, and setup fell to -176 ps after
global routing (sp-grt-4). Three faults of the flow caused most of it:

- the shift repair read the constraints without the built tree, and the
  restored functional constraints were overwritten by the constraints' own
  mode variable, so that global routing was repaired at the 5 ns clock;
- the shift repair padded bus ports and a RAM address, which only the
  functional setup limits (8 buffers, 130 ps, on a delay line's
  ``raddr_in[4]``);
- two RAM clock pins hung on one leaf net gave it 111 fF and a 190 ps slew.

The shift repair now pads only scan inputs, scan enables and scan ports,
each RAM has a clock buffer of its own, and the tree uses BUFx16f at 40
sinks a cluster (insertion 381 to 423 ps).

Routing at the RAM pins (sp-route-1, sp-route-2)
------------------------------------------------

Detailed routing stopped with 1,379 and then 818 violations, all at the
RAMs' pin edge (x = 32.4 um)::

    Metal Spacing       693     28      0      0
    Short: srcs: net:_07273_ net:VSS  bbox = (32.4480, 16.5600) - (32.4730, 16.5840) on Layer M4

The RAM origins sat on rows, off the M4 tracks, and a quarter of the RAM
pins stand 0.024 um in front of one of the RAM's own M4 supply rails, which
a via dropped from M5 reaches. With the origins on the 0.048 um grid and M5
blocked over the pin edge, detailed routing ended with no violation.

Routed slice (sp-route-5)
-------------------------

On the RTL of ``fa3d080`` with the flow of this record, the slice placed
at +12.3 ps (sp-place-10, 39,789 cells, 5.8% SLVT, 0.6% of the die above
what detailed routing can fill). It routed with no violation in six
rounds, after global routing with no edge short of tracks (1.2% of the die
above what detailed routing can fill). Every path that misses is a port
path::

    port advance -> advance_q          4 ends, worst -48.9   (setup, slow)
    port twid_in -> twiddle_q        258 ends, worst -47.7
    port chain_in -> record_q         41 ends, worst -45.2
    reg -> chain_out                 153 ends, worst -36.0
    port twid_in -> twiddle_q        257 ends, worst -19.1   (hold, fast)
    port chain_in -> lanes_q         112 ends, worst -19.0
    port twid_in -> twiddle_q         11 ends, worst -22.6   (hold, slow)

Every register-to-register path meets setup and hold at both corners. The
ports' minimum delay of 0 counts from the mean clock arrival, with no
common clock path against it, so the 5% derates apply to the whole 380 to
420 ps of the tree. A twiddle input register clocked 37 ps after the mean
at the fast corner needs about 60 ps of hold delay, and at the slow corner,
where the same register is clocked 13 ps before the mean, the 78% input
budget leaves 62 ps for the whole path. Hold repair pads these inputs as
far as setup allows, which is why both checks miss on the same ports.

===========  =========  ========  =========  ==========  =========  ==========  ======  =====
Run          Stage      WNS (ps)  TNS (ps)   Hold (ps)   Overflow   Violations  Cells   SLVT
===========  =========  ========  =========  ==========  =========  ==========  ======  =====
sp-place-6   place      -22.4     n/a        n/a         n/a        n/a         n/a     n/a
sp-place-7   place      -1.5      n/a        n/a         n/a        n/a         n/a     n/a
sp-grt-4     grt        -176.4    n/a        n/a         0 edges    n/a         n/a     n/a
sp-place-10  place      +12.3     0          n/a         n/a        n/a         39,789  5.8%
sp-route-2   route      n/a       n/a        n/a         0 edges    818         n/a     n/a
sp-route-5   final      -48.9     -19,525    -22.6       0 edges    0           43,009  11.2%
sp-place-11  place      +12.4     0          n/a         n/a        n/a         39,805  6.6%
sp-route-6   final      -23.2     -3,253     -60.1       0 edges    0           42,735  8.0%
===========  =========  ========  =========  ==========  =========  ==========  ======  =====

sp-route-5 has 7,144 flops, 53 clock gates, 4,320 buffers (3,842 of them
hold buffers) and 8,068 um2 of cells (61% of the core). Hold is -22.6 ps at
the slow corner and -10.6 ps at the fast one.

Wider M5 straps (sp-place-11, sp-route-6)
-----------------------------------------

``make ir-ntt_stage_pair REPORT_STAGE=final`` takes the typical corner, the
timer's default activity at 714 ps (156 to 158 mW with the RAMs) and
1.5 mW for each RAM, fed over the M6 straps. The partition's share is 0.5%
(3.5 mV).

===================================  =========  =========  ===========  ==========
M5 straps                            VDD worst  VSS worst  Median drop  Over 3.5 mV
===================================  =========  =========  ===========  ==========
0.12 um, 5.4 um apart (sp-route-4)   2.24%      2.55%      2.1 mV       16.4%
0.12 um, 2.7 um apart (sp-route-5)   1.81%      1.65%      1.1 mV       1.4%
0.216 um, 2.7 um apart (sp-route-6)  1.19%      1.30%      0.6 mV       0.13%
===================================  =========  =========  ===========  ==========

The first row was analyzed without the wires' capacitance (143 mW). The
worst points lie on single rows of busy cells, and 99.9% of the supply
pins drop less than 3.8 mV, so the grid is close to its share but not
within it. The wider straps take M5 from 50% to 53% of its tracks in
global routing.

sp-route-6 placed at +12.4 ps (sp-place-11, 39,805 cells, 6.6% SLVT) and
routed with no violation. It reads -23.2 ps of setup (TNS -3,253 ps) and
-60.1 ps of hold at the slow corner, -32.1 ps of hold at the fast one.
Hold again misses on port paths alone. Setup misses on port paths
(``position``, ``chain_in``, ``twid_in``) and on 47 register paths, of
which the worst is a butterfly's carry-save sum::

    Startpoint: u_pages.g_stage[1].g_butterfly[0].u_ram.read_data[41]$_DFF_P_  (clock 422.8 ps)
    Endpoint: g_second[0].u_butterfly.g_stage3_quotient[0].u_register.g_bit[4].g_stored.stored$_DFF_P_  (clock 350.1 ps)
    14 cells: OR2, seven FAx1 through their sum outputs, five inverters
    -17.6   slack (VIOLATED)

The read capture register is clocked behind its clock gate, 73 ps after
the butterfly register that takes its data.

Realistic port hold and the timing ECO (sp-route-7 to sp-eco-3)
----------------------------------------------------------------

The constraints of ``c08cd39`` give the bus ports minimum delays from the
earliest change at the far end (21 ps on the chain and on ``advance``,
76 ps on the twiddle bus). On them, with the flow of the last section, the
routed slice (sp-route-7) read -80.3 ps of setup and -0.4 ps of hold,
with 15 hold buffers on a delay line's read address. A timing ECO on the
routed layout now follows detailed routing (``flow/common/eco.tcl``,
``make eco-ntt_stage_pair``): setup repair and then hold repair on
extracted parasitics, legalization, the wires taken off every net whose
pins changed or whose cells moved, and detailed routing of those nets. On
sp-route-7 it rerouted 1,523 nets with no violation, and took setup to
-48.0 ps and hold to +0.9 ps, as the ECO's own extraction at both
corners reads them (sp-eco-1).

With the denser grid of the next section, the same flow read -37.2 ps
after the ECO (sp-eco-2), but that run had 35.2% SLVT cells against the
cap of 25%. The repair after the tree had resized 10,821 cells, 9,210 of
them to a lower Vt, for its total slack.

From the tree on, repair may no longer take SLVT cells
(``LATE_DONT_USE``). The repair after the tree then reached -35.1 ps
instead of -33.8 ps, with LVT cells, and the slice ended with 2.6% SLVT
(sp-eco-3). The ECO took the router's -87.4 ps of setup to -45.0 ps and
its -15.1 ps of hold to -6.0 ps, rerouting 1,761 nets with no violation.
``make report-ntt_stage_pair REPORT_STAGE=final`` reads:

===========  ========  ========  =========  =========  ==========  ======  =====
Run          WNS (ps)  TNS (ps)  Hold slow  Hold fast  Violations  Cells   SLVT
===========  ========  ========  =========  =========  ==========  ======  =====
sp-route-6   -23.2     -3,253    -60.1      -32.1      0           42,735  8.0%
sp-eco-2     -37.2     -6,474    -7.4       +0.3       0           43,222  35.2%
sp-eco-3     -44.2     -9,524    -1.5       +3.8       0           43,623  2.6%
===========  ========  ========  =========  =========  ==========  ======  =====

sp-eco-2 and sp-eco-3 carry the denser grid of the next section. The
hold misses left are 5 chain input ports. Setup misses on port paths
(``chain_in`` -37 ps, ``chain_out`` -34 ps, ``advance`` -31 ps in
sp-eco-2) and on the butterflies' last product stage (-28 ps,
``stage6_negative_double_q`` to ``stage7_product``). The chain inputs miss
setup and hold at once: with no common clock path between a port and its
register, the 5% derates apply to the whole tree of about 400 ps, which
leaves the 21 ps minimum delay and the 78% input budget no common window.
The ECO's setup repair resized 19 cells and stopped with the core a third
free, since no move gained on these ends. ``make
route-check-ntt_stage_pair`` fails on sp-eco-3, on setup and on the slow
corner's hold, with no router violation.

Denser grid (sp-eco-2, sp-eco-3)
--------------------------------

The worst drops of sp-route-6 lay on single rows between straps, on the
M1 and M2 rails, so the M5 straps now stand 1.35 um apart (0.12 um wide)
and the M6 straps, which are the supply pins, 2.7 um apart. M5 stays at
52% of its tracks in global routing and M6 at 18%. ``make
ir-ntt_stage_pair REPORT_STAGE=final`` (typical corner, the timer's
default activity at 714 ps, 1.5 mW for each RAM):

============================  ===========  ========  =========  =========  ===========  ===========
Grid                          Run          Power     VDD worst  VSS worst  Median drop  Over 3.5 mV
============================  ===========  ========  =========  =========  ===========  ===========
M5 0.216 at 2.7, M6 at 5.4    sp-route-7   121 mW    0.97%      1.19%      0.64 mV      0.21%
M5 0.12 at 1.35, M6 at 2.7    sp-eco-2     138 mW    0.67%      0.73%      0.41 mV      0.02%
M5 0.12 at 1.35, M6 at 2.7    sp-eco-3     131 mW    0.88%      1.14%      0.39 mV      0.12%
============================  ===========  ========  =========  =========  ===========  ===========

The median drop fell by 40%, but the worst points are still single busy
cells (repair buffers at x = 10 to 12 um, y = 135 um in sp-eco-3), and
the share of 0.5% is still missed after four grids. Padding such cells or
M3 straps over the rails are left to try. The drop is read at the
timer's default activity, not at the testbench workload's, whose power on
the routed netlist was not measured.

Scan outputs
------------

The stitching now drives each ``scan_out`` through an AND2 with scan
enable, placed at the pin, so the port is 0 in the functional mode as the
interface states (eight gates, ``scan_out_gate_*``). The scan shift
simulation passes through the gates on both routed partitions (``make
scan-shift-ntt_stage_pair SCAN_STAGE=6_final``: 8 chains of 893 flops;
``make scan-shift-ntt_entry SCAN_STAGE=6_final``: 6 chains of up to
1,772). Sign-off's workload on the routed netlist was not run again.

Early sign-off
--------------

``signoff run signoff/ntt_stage_pair.toml --early`` on the placed DEF of
sp-place-10 passed all five of its checks (lock, taps of all 39,789 cells,
exceptions, constrained, sdc), with 29,898 timed endpoints and two
exceptions, and left the rest to a whole run.

Not run or not checked
----------------------

- The shift mode after the ECO is read only as the report gives it
  (hold -1.5 ps at the slow corner, on the same chain inputs).
- The shift mode's hold is read with scan enable held at 1, as the
  constraints give it, so registers behind a clock gate are untimed there.
- Sign-off's own IR check did not run. ``signoff run
  signoff/ntt_stage_pair.toml --only grid,power,ir`` on sp-route-5 passed
  the grid, but its workload failed on the routed netlist, so power and IR
  fail::

      BENCH FAIL cycle 3 case workload_fwd: scan_out is 000fefefefe in the functional mode

  The bench expects the scan outputs low in the functional mode, as the
  RTL ties them, while the stitched chains drive them from their last
  flops.
