Top: clean detailed route, scan order, clock tree latency and sign-off
=====================================================================

The fourth set of full-size runs of ``falaise_ntt``, from synthesis to GDS
on the partitions' views of their routed layouts (stage pair 41.958 um wide,
entry 42.282 um, die 727.758 x 356.94 um). The last runs before
(``top_bus_repeaters.rst``, ``top_west_gate.rst``) stopped at 18 router
violations and at -102.5 ps after the clock tree. Every stage ran with
``make TOOL_THREADS=4 final-falaise_ntt``; setup is at the slow corner.

Router violations
-----------------

``top-route-2`` left 6 M6 shorts and 12 V7 cut faults. Both came from the
grid, not from the router:

- The shorts were at the partitions' south pins (``rst_n``, ``advance``,
  ``status``, scan). An M5 strap of the channel ran 0.036 um beside each
  such pin up to y = 11.9 um, so the pin's M5 track was closed from the
  south, and the router dropped onto the pin from M6, with the M6 pad
  inside the partition's obstruction::

      violation type: Short  srcs: net:_08899_ inst:u_entry
        bbox = (238.0690, 12.0960) - (238.1380, 12.1280) on Layer M6
      NEW M5 120 + SHAPE STRIPE ( 238200 -23 ) ( 238200 11904 )

  ``pdn.tcl`` now keeps the channel free of M5 straps below and above each
  partition's edge pins.
- The V7 faults sat below stage pair 0 at x = 507.0, 516.6, 526.2 and
  535.8 um, every 9.6 um: where a partition's VSS M7 strap, which runs to
  the first VSS M8 strap across the partition's edge (y = 10.48 to
  12.08 um), met a channel M5 strap whose via stack landed on the same M8
  strap. The first fix kept the channel's M5 straps away from the ends of
  the M7 straps. That routed clean, but it cut the rows under the
  partitions off their straps, and sign-off read a static drop of 10.4% on
  VDD there (``pre1`` below). The M8 mesh now sits where both partition
  edges fall between its straps, 0.175 um from the nearer one, so no M7
  strap leaves a partition.

Detailed routing then ends with no violation after four rounds, in 94 s,
and the ECO's reroute as well.

Scan order
----------

After the first tree (``top-grt-8``) the worst path was a scan hop from the
output buffer to the west twiddle registers, -139 ps: the shared stitching
takes each band's flops in rows across the die, and the functional mode
times SI at 714 ps, because the kit's SDFH setup arc on SI has no
condition on SE. ``scan_order.tcl`` orders the top's four chains again in
strips from west to east, with their ports below each strip (see
``doc/floorplan_top.rst``). The longest hop fell from about 700 to 364 um,
and no hop is among the failing paths since.

Port paths and the tree
-----------------------

At global route most misses were port paths, for instance::

    s_twid_tdata[84] -> twid_west_data[84]   setup -70.3 ps (slow), hold +0.9 ps (fast)
      805.0 clock network delay (launch, the mean arrival, late)
      685.4 clock network delay (capture, early)
      hold13817 hold6852 hold6853 hold6854 input356 hold11378 hold11379 hold20221 hold20222

Port budgets count from the registers' mean arrival, taken late at launch
and early at capture, so a port path loses about a tenth of the latency at
setup (slow corner) and again at hold (fast corner). The hold buffers that
the fast corner needs are about 2.2 times slower at the slow corner, so
with a latency of 800 to 900 ps the window between hold and setup closed.
Four attempts:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (ps)
     - result
   * - ``top-grt-9``
     - west and east port registers at the height of their pins
     - -132.5
     - twiddle inputs -70 ps: shorter wires left more of the hold delay to
       buffers; taken out
   * - ``top-grt-10``
     - tree skew bounded to 30 ps (``-max_skew``)
     - -213.7
     - deeper tree (452 to 901 ps); taken out
   * - ``top-grt-11``
     - hold margin 10 to 4 ps
     - -221.6
     - kept; after routing and the ECO sign-off read -63.5 ps (``pre1``)
   * - ``top-cts-7``
     - partitions on a trunk of their own from the pin
     - not routed
     - the registers' tree alone had a median latency of 891 ps, so the
       partitions did not set it; taken out
   * - ``top-grt-12``
     - LVT clock buffers
     - -63.3
     - latency 201 to 647 ps
   * - ``top-grt-13``
     - SLVT clock buffers
     - -62.7
     - latency 104 to 556 ps, every west input met at global route; kept

The tree with RVT BUFx16f was 20 levels deep and each level took 35 to 60
ps even at a fanout of one. The SLVT tree has 721 buffers.

Global route against the bus plan
---------------------------------

``make top-grt`` on placement ``top-place-19``, before the tree (review
cases R9 and R12)::

    nets routed west to east through a partition: 0
    north, field     M4+M6             42.5    237     424  55.9%   M4 128, M6 117
    north, stages    M4+M6            559.5    268     424  63.2%   M4 166, M6 102
    south, field     M4+M6            467.5    269     437  61.6%   M4 148, M6 126
    south, stages    M4+M6            559.5    181     437  41.4%   M4 174, M6 7
    west half-field  M6               219.5   1740    5207  33.4%   M6 1740
    east half-field  M6               291.6   1904    5207  36.6%   M6 1904
    Tightest area (466.3, 5.7) (468.5, 8.0) um: 98% of what detailed routing can fill

Every region keeps over a third of its tracks, M6 over the east half-field
carries the plan's 1,900 wires, and the channels beside the stage pairs
carry the twiddle and return buses (242 wires in the plan) with 156 tracks
to spare in the north channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup (ps)
     - hold (ps)
     - router violations
   * - ``top-place-20``
     - placement
     - +49.6
     -
     -
   * - ``top-cts-9``
     - clock tree
     - -29.6
     - +5.6
     -
   * - ``top-grt-13``
     - global route
     - -62.7
     - -0.9
     - 32 gcell edges over the adjusted capacity, all with free tracks
   * - ``top-route-4``
     - detailed route
     -
     -
     - 0
   * - ``top-eco-2``
     - ECO, flow's extraction
     - -56.4 to -0.3
     - -2.0 to +9.1
     - 0

Sign-off on this layout with ``--only`` (``build/top_s2/quick1``, no lock,
``-j 2``): structure, crossings and electrical pass, and slack is open::

    fail setup/func/SS: -0.021959 ns, u_stage_pair3/chain_out[76] to u_entry/ret_in[76]; 109 of 18416 endpoints miss, by 0.6174 ns in all
    fail min_period/func/SS: -0.005335 ns, u_entry/clk

Every hold check passed. The misses are the return bus (-22.0 ps), the
west coefficient and twiddle inputs (-21.1 and -15.4 ps), the scan inputs
(-9.6 ps) and the entry's own minimum period, which comes from its view.
The flow's extraction read the return-bus path at +0.4 ps: the last
segment into ``u_entry/ret_in[76]`` takes 24.6 ps there and 36.9 ps in
sign-off. The ECO now repairs setup to 25 ps over the limit
(``ECO_SETUP_MARGIN``).

The partitions wrote new views during these runs (the entry at 02:19, the
stage pair at 02:38), and the top was rebuilt from synthesis on each:

.. list-table::
   :header-rows: 1

   * - run
     - views
     - placed
     - global route
     - ECO (flow)
     - sign-off setup, endpoints
     - sign-off hold
   * - ``top-eco-4``
     - stage pair 01:44, entry 02:19
     - +42.2
     - -62.2
     - -1.1
     - -10.0 ps, 42 (``quick2``)
     - met
   * - ``top-eco-5``
     - stage pair 02:38, entry 02:19
     - +47.5
     - -91.5
     - +0.6
     - -9.1 ps, 11 (``quick3``)
     - +6.8 ps (fast)

In ``quick3`` the misses are one west coefficient lane into the entry
(-9.1 ps), nine twiddle inputs (-5.4 ps) and one coefficient input
(-5.1 ps), 29 ps in all. The scan inputs into the partitions met once
the entry's new budgets were in.

The earlier layout (``top-eco-1``, RVT tree) went through every check but
the function checks and drc (``build/top_s2/pre1``). Its IR check read 10.4%
on VDD under stage pair 0 and 5.0% on VSS over stage pair 3, the rows cut
off by the first V7 fix; its LVS found one short, between the four nets on
``u_entry/bank_write_data[31:28]``, which the entry's netlist ties by four
separate cells and which are traced as one inside the entry's GDS.

Full sign-off
-------------

The full run judged a copy of ``top-eco-5`` and of the partitions' views and
layouts, taken at 03:41 (stage pair views of 02:38, entry views of 03:22),
so that the flows could go on during it::

    flock /var/cache/falaise-ntt/signoff.lock signoff run signoff/falaise_ntt.toml -j 3 \
      -D top=build/top_s2/snap0/falaise_ntt -D views=build/top_s2/snap0 --out build/top_s2/full0

Lines from its report::

    OPEN  slack        35 of 36 items passed, 873 s
          fail setup/func/SS: -0.00906 ns (at least 0), coef_west_lanes[51]$_DFF_P_/QN to u_entry/coef_in_lanes[51]; 11 of 18416 endpoints miss, by 0.02913 ns in all
    FAIL  constrained  17 of 19 items passed, 1455 s
          fail endpoints/func: 38 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 33 more
    PASS  lvs          7 of 7 items passed, 1880 s
    FAIL  ir           2 of 3 items passed, 1924 s
          fail pending/*: nothing fails under the pending row falaise_ntt:ir: remove the row
    FAIL  routing      6 of 7 items passed, 2270 s
          fail pending/*: nothing fails under the pending row falaise_ntt:routing: remove the row

Static drop on the bump sources is 2.23% on VDD (15.6 mV) and 2.38% on VSS
(16.7 mV) against the top's 2.5%, at the workload's power with the
partitions and banks at the power that their views and settings give, so
the figure is an estimate. Structure, crossings, placement, grid, equiv,
rtl, bench, coverage, power, macros, exceptions, clocks, sdc, corners,
parasitics and electrical pass. The 38 unconstrained ends are the scan
outputs that come from partitions: their views, written in the functional
mode with scan_en held at 0, have no arc from scan_out.


Rebuild on the rewritten stage pair views (top-eco-6)
-----------------------------------------------------

The stage pair's views were written again from its final database of 04:01, which its flow
had rebuilt with an identical DEF and netlist, and the top was rebuilt from synthesis on them
(``make TOOL_THREADS=4 final-falaise_ntt``, about ten minutes). The flow's route check reads
setup +7.4 ps and hold +30.0 ps (slow) and +11.4 ps (fast), with no router violation. Sign-off
with ``--only slack,electrical,clocks`` on this build (run top_slack6) reads the
same miss as top-eco-5::

    fail setup/func/SS: -0.00906 ns, coef_west_lanes[51]$_DFF_P_/QN to u_entry/coef_in_lanes[51];
         11 of 18416 endpoints miss, by 0.02913 ns in all
    PASS electrical 13 of 13, PASS clocks 10 of 10

The remaining checks of the top's full run, which had been stopped before its end, were run
on the copy of top-eco-5 (run top_rest): mutants pass, faults has nothing to
judge, goals needs the bench figure of a run that includes the bench (full0's bench passed
with 32,960 cycles), and levels fails because neither partition's own run judged the GDS
files that the top merges (they were judged as copies). The DRC of the merged GDS, run on
its own with two jobs (run top_drc), splits the die into 526 windows and judged 30
of them in 30 minutes, so it was stopped; at that rate it needs about nine hours on two jobs,
and no DRC result of the routed top exists yet.

Top on the narrower entry (top-route-14 to top-eco-16)
------------------------------------------------------

With the entry at 60% (30.564 um, en-route-14) the outline scripts gave a
die of 716.256 x 356.940 um (255,660 um2, within the goal of 258,160 um2),
the field, channels of 12 um and stations unchanged in form, and the entry
slice from 234.864 to 265.428 um. The top's flow now also reads the
engine's reference register (``runs/flat_timing.rst``).

The first build (top-route-14) stopped after the router's eight rounds at
1,805 violations, 1,787 of them within 16 um of the die's north-east
corner (x from 700 to 716 um, y from 320 to 357 um), on M2 to M5 and M7.
Global routing had put its tightest area at (704.5, 343.1) um, 137% of
what detailed routing can fill, against 96% at worst on the old outline.
645 of the output buffer's 1,872 entry registers and 308 hold buffers
stood there, 22 of them in the north channel above stage pair 3, where
the chain's exit turns north into the return bus. On the old outline 108
entry registers stood in that corner. The channels' soft blockages now run
on to the die's east edge, and the east stations are held beside S3,
between the field's south and north edges. The top then routed clean in
four rounds (top-eco-15), with the route check at setup +11.6 ps and hold
+21.4 ps (slow) and +9.9 ps (fast).

The bump columns had started at 13.082 um, so that on the narrower die
the fifteenth column fell outside it and the east 53 um had no bump. The
15 columns are now centred on the die (``TOP_BUMP_X`` = 8.128 um, the last
pad ending 0.128 um inside the east edge), and the sign-off supply points
were written again from the layout (``signoff/falaise_ntt.bumps.toml``).
The first VDD pad covers two of its straps, the third lying off the die.
This build (top-eco-16) routed clean in four rounds, and ``make
route-check-falaise_ntt`` passes with setup +6.6 ps and hold +21.4 ps
(slow) and +10.1 ps (fast).

==============  ==========================================  ==========  ======================
Run             Change                                      Violations  Route check (ps)
==============  ==========================================  ==========  ======================
top-route-14    entry at 60%, engine reference              1,805       not run
top-eco-15      corners east of S3 kept free                0           +11.6 / +21.4 / +9.9
top-eco-16      bump columns centred                        0           +6.6 / +21.4 / +10.1
==============  ==========================================  ==========  ======================

The route check gives setup at the slow corner and hold at the slow and
fast corners, in the functional mode.
