Stage pair: synthesis and first placements
==========================================

Full-size runs of ``ntt_stage_pair`` through placement, with the flow of
``flow/`` (``make report-ntt_stage_pair``). Timing is read at the slow
corner in the functional mode of ``constraints/ntt_stage_pair.sdc``, with
its 5% derates and 20 ps setup uncertainty, on placement parasitics and
ideal clocks. The RAMs have a typical view only, so every path through them
is an estimate. The RTL changed between runs, which the cell counts show.

SLVT share (sp-synth-1)
-----------------------

The first synthesis met the clock by its estimate with 38.9% of the cells
in SLVT, over the cap of 25%::

    slvt_share: FAIL 38.9% SLVT of 35691 cells (R=14273 L=7542 SL=13876 SRAM=0), limit 25%

Pricing leaky cells at 0.3 of their area (``leak_price``) gave 5.7% SLVT
with the estimate still met (+4 ps), 9% more cells. At 0.1 the share was
23.3%, too close to the cap for repair.

Scan output paths (sp-place-1)
------------------------------

The worst ends were the scan outputs (-129.1 ps): the chains ended at the
north edge and their last flop drove a 330 um wire to the south pins within
half a period. Internal paths missed by up to 66.7 ps, from
``stage5_reduction0`` to ``stage6_remainder`` (19 cells, with a ripple of
four full adders). The scan flops, swapped in after synthesis, are slower
than the plain flops that synthesis timed, and the floorplan's stock repair
used cells that the later steps bar (2,486 ``INVxp33``). The fixes were:

- chains that climb one half of their stripe and come back down the other;
- 5% more delay between registers in synthesis (``derate 0.05``);
- the dont_use list set before the floorplan's repair.

Strap fan-out (sp-place-2)
--------------------------

The scan outputs met, and the worst end became -87.8 ps from the position
strap register ``position_q[1]`` through four buffer levels to
``g_first[1].u_butterfly.stage1_carry``. The stock flow repairs setup only
after the tree, so a setup repair after placement was added
(``place_repair.tcl``).

Flow mode against functional mode (sp-place-3, sp-place-5)
----------------------------------------------------------

With the constraints' flow mode (scan enable free, half a period of input
delay), repair went after the scan enable's paths to 6,522 scan flops and
the placed design read -46.5 ps in the functional mode. The same netlist
repaired in the functional mode read +17.9 ps. The flow now times the
functional mode (``TIMING_MODE = func``), and builds the scan enable's
buffer tree with its case analysis lifted (348 nets of about 20 to 30 scan
enable pins each).

=============  ========  ========  =========  ========  ============
Run            WNS (ps)  TNS (ps)  SLVT       Cells     Area (um2)
=============  ========  ========  =========  ========  ============
sp-place-1     -129.1    -11,024   11.9%      41,590    7,473
sp-place-2     -87.8     -7,298    16.6%      43,685    7,606
sp-place-5     -38.9     -887      4.6%       39,114    7,645
=============  ========  ========  =========  ========  ============

In sp-place-5 the worst ends are inside the butterflies: -38.9 ps from
``g_second[0].u_butterfly.stage2_multiplicand[12]`` to
``g_stage3_quotient[0]...g_bit[19]`` (11 cells, eight of them full adders in
a row), and -35.8 ps from ``g_first[1].u_butterfly.g_stage5_remainder[0]``
to ``stage6_product[19]`` (17 cells). Both are carry-save trees whose sum
outputs chain through seven or eight full adders. Global routing reported
no overflow (the tightest gcell at 103% of what detailed routing can fill,
0.1% of the die over 100%).

Not run or not checked
----------------------

- The clock tree, routing, hold at the fast corner and the shift mode.
- Static IR drop of the grid.
- Synthesis of sp-place-5 read the constraints in their flow mode; the
  floorplan and placement read the functional mode.
- The floorplan step's dead-logic removal dropped unread registers that
  synthesis kept (6,708 flops counted in sp-place-3's netlist, 6,164 after
  it), which the sign-off RTL check may not follow.
