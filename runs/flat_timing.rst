Flat timing across the levels
=============================

``make flat-timing`` times the whole engine flat. The top's netlist is
linked with the netlists of the four ``ntt_stage_pair`` instances and of
``u_entry``, each level's parasitics are read for its instances
(``read_spef -path``), and the top's constraints are read in one mode and
at one corner a session: the functional and the shift mode, each at the
slow and the fast corner, with setup and hold in every session. The
netlists and SPEF files are written from each level's saved database by
``scripts/flat_export.tcl``. Routed stages are extracted with the
platform's rules, and earlier stages get the placement's wire model, so
their figures are estimates. The kit has one set of extraction rules, so
the slow and the fast corner read the same parasitics.

The top's constraints cannot name the register files inside the stage
pairs, which have only a typical view. The session gives them the stage
pair's own derate of 10%, as the banks get theirs from the top's
constraints.

Segments
--------

Every bus of ``doc/bus_plan.rst`` is reported station by station, with
setup and hold WNS, TNS and the number of endpoints of each segment. A
segment is found by the ports or partition pins that its paths pass, or by
the stations at its ends:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bus
     - segments
   * - coefficients in
     - pins to west, west to entry, entry ready to west, west ready to pins
   * - twiddles in
     - pins to west, west to entry, twiddle buffer to ``twid_out``
   * - twiddle bus
     - entry to S0 to S3, each pair's page write
   * - chain
     - entry to S0, S0 to S1, S1 to S2, S2 to S3
   * - return
     - S3 return to entry, return to bank ports, entry to bank-side
       registers, bank-side registers to banks
   * - bank read
     - banks to read capture, read capture to read data, bank read data
       to entry
   * - coefficients out
     - S3 to east station, east station to output, output registers to
       pins, output ready pin
   * - advance
     - entry to regions, regions to stations
   * - reset
     - reset pin, pin to regions, regions to stations
   * - status and room
     - entry status to east, status to output
   * - scan
     - scan pins to chains (both modes), chains to scan pins (shift mode)

The position strap has no segment, because its tie cells start no path.
Scan enable gates every scan output and is 0 in the functional mode, so
the chains' ends are timed in the shift mode only. A session fails on any
segment with negative slack, on a missing file, on a segment that matches
no pin or path, and on an unparsed report.

The clock latency and skew follow, once every level has its tree: for the
port registers of each partition, for the top's registers that face a
partition pin (``top stations``), and for all of them together. Latency
is the mean of the early and late arrival at a register's clock pin, and
skew is the spread of that latency over the group.

A run refuses a database that is older than an earlier stage of its own
level, since that layout was left from a previous build, and a database
that changed while it was exported. ``FLAT_ALLOW_STALE=1`` times a stale
database anyway, for a first look, and the report then names it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 20 12

   * - run
     - ``falaise_ntt``
     - ``ntt_stage_pair``
     - ``ntt_entry``
     - clocks
   * - flat-newest
     - 3_place (12-25 20:42), estimated
     - 6_final (20:50), extracted
     - 4_cts (20:14), estimated
     - ideal
   * - flat-top-grt
     - 5_1_grt (20:29), estimated
     - 6_final (20:50), extracted
     - 4_cts (20:14), estimated
     - propagated
   * - flat-grt-2
     - 5_1_grt (12-26 00:48), estimated
     - 6_final (12-25 23:11), extracted, stale
     - 6_final (22:42), extracted
     - propagated
   * - flat-route-1
     - 6_final (12-26 01:14), extracted
     - 6_final (01:12), extracted
     - 6_final (12-25 22:42), extracted, stale
     - propagated
   * - flat-route-2
     - 6_final (12-26 02:46), extracted
     - 6_final (02:32), extracted
     - 6_final (02:17), extracted
     - propagated
   * - flat-route-3
     - 6_final (12-26 03:35), extracted
     - 6_final (02:32), extracted
     - 6_final (03:21), extracted
     - propagated
   * - flat-route-4
     - 6_final (12-26 03:35), extracted
     - 6_final (04:01), extracted
     - 6_final (03:21), extracted
     - propagated
   * - flat-route-5
     - 6_final (12-26 07:48), extracted by the open extractor
     - 6_final (07:37), extracted by the open extractor
     - 6_final (07:38), extracted by the open extractor
     - propagated
   * - flat-route-6
     - 6_final (12-26 09:25), extracted by the open extractor
     - 6_final (07:37), extracted by the open extractor
     - 6_final (07:38), extracted by the open extractor
     - propagated

``flat-newest`` and ``flat-top-grt`` ran on the script before the port,
scan, reset, advance and output stations had segments of their own, and
are kept for the trend on the long buses. The two later runs were made
with ``FLAT_ALLOW_STALE=1`` while the levels were being rebuilt. In
``flat-grt-2`` (``build/flat/6_final-falaise_ntt_5_1_grt``) the top's
5_1_grt was older than its next floorplan and the stage pair's 6_final
older than its next tree. ``flat-route-1`` (``build/flat/6_final``) is the
first run on a routed top. Its entry is the routed layout of the RTL
before the entry's latest synthesis, whose views the top was built on.
``flat-route-2`` is the first run on final layouts of every level that
belong together: the top was built on the partitions' views written from
the layouts that the run reads. ``flat-route-3`` and ``flat-route-4``
read the later builds of the top, the entry and the stage pair, and gave
the same slack as ``flat-route-2`` to the tenth of a ps in every segment,
mode and corner. ``flat-route-6`` (``runs/signoff_correlation.rst``) is the latest run, on the
open extractor's parasitics and the signed-off layouts; one twiddle input pin misses setup
by 0.2 ps there. Before it, ``flat-route-4`` was the latest run: no final layout of
the top newer than that of 03:35 had been written when it was made.

Results
-------

Worst slack in ps per segment: setup at the slow corner in the functional
mode for both routed runs, and for ``flat-route-2`` hold at both corners in
the functional mode and the worst of either check at either corner in the
shift mode.

==============================  ========  ========  ========  ========  ========
segment                          route-1   route-2      slow      fast     shift
                                   setup     setup      hold      hold     worst
==============================  ========  ========  ========  ========  ========
coefficient pins to west           +43.3     +10.0     +54.5      +4.6      +4.6
coefficient west to entry          -13.6      +7.3    +242.6    +151.6    +151.6
twiddle pins to west               +26.5      +7.0     +40.0      -7.5      -7.5
twiddle west to entry              -20.7     +66.0    +234.8    +129.2    +129.2
entry ready to west               +209.2    +193.7    +273.2    +100.4    +100.4
west ready to pins                 -23.6    +168.2    +117.0     +63.4     +63.4
twiddle buffer to twid_out          -1.5     +27.5     +78.4     +22.2     +22.2
entry to S0                        -21.2     +45.4    +245.3    +119.6    +119.6
S0 to S1                          +326.7    +356.1    +115.4     +48.8     +48.8
S1 to S2                          +294.2    +358.2     +93.9     +33.1     +33.1
S2 to S3                          +326.4    +355.1    +116.5     +49.8     +49.8
twiddle entry to S0               +143.0    +200.0    +154.9     +76.6     +76.6
twiddle S0 page write               +8.5     +25.3    +176.6     +49.4     +49.7
twiddle entry to S1                +77.9    +147.8    +189.6     +99.8     +99.8
twiddle S1 page write               +8.5     +25.3    +176.6     +49.4     +49.7
twiddle entry to S2                 +1.2     +74.2    +209.3    +111.0    +111.0
twiddle S2 page write               +8.5     +25.3    +176.6     +49.4     +49.7
twiddle entry to S3                -22.3     +59.0    +234.9    +127.7    +127.7
twiddle S3 page write               +8.5     +25.3    +181.1     +49.7     +49.7
S3 return to entry                 +33.0     +25.4    +299.0    +168.0    +168.0
return to bank ports                +4.7     +27.2     +44.1     +16.4     +16.4
entry to bank-side registers       +40.2     +10.7    +151.1     +45.3     +45.3
bank-side registers to banks       +55.0     +41.1     +95.8     +19.0     +19.0
banks to read capture             +190.5    +261.5     +38.7     +90.8     +38.7
read capture to read data         +153.0    +196.9     +47.6     +13.7     +13.7
bank read data to entry            +35.7     +81.4    +116.4     +65.7     +65.7
S3 to east station                +118.2    +147.8    +184.6     +67.6     +67.6
east station to output             +51.6      +8.1     +30.0     +12.5     +12.5
output registers to pins           -28.3     +24.5    +111.5     +62.2     +62.2
output ready pin                    +6.5     +21.3     +74.6     +14.7     +14.7
advance entry to regions           +97.6     +56.0    +237.0    +109.0    +109.0
advance regions to stations        +75.1    +203.4     +59.1     +19.1     +19.1
reset pin                          +49.5     +54.5     +99.7     +27.0     +27.0
reset pin to regions               -12.3     +55.5    +128.8     +61.9     +61.9
reset regions to stations          +69.0    +132.0     +53.1     +19.8     +19.8
entry status to east              +159.5    +150.5    +297.8    +152.7    +152.7
status to output                  +149.5    +198.0     +55.3     +15.7     +15.7
scan pins to chains                -35.2     +15.0     +42.2     +18.6     +18.6
chains to scan pins                  n/a       n/a       n/a       n/a     +50.1
whole design                       -35.2      +7.0     +26.4      -7.5      -7.5
==============================  ========  ========  ========  ========  ========

In ``flat-route-2`` every segment meets setup and hold at the slow corner
in both modes, and setup at the fast corner. The whole design meets setup
by 7.0 ps (``s_twid_tdata[225]`` to ``twid_west_data[225]``) and hold at
the slow corner by 26.4 ps. At the fast corner 15 of the 258 twiddle input
pins miss hold by up to 7.5 ps, in both modes::

    295.1  295.1   clock network delay (propagated)
      0.0  295.1 v input external delay
           363.3   data arrival time    (twid_west_data[127]$_DFF_P_/D)
    358.3  358.3   clock network delay (propagated)
      8.0  366.3   clock uncertainty
      4.5  370.8   library hold time
            -7.5   slack (VIOLATED)

The top's constraints count the port budgets from the register nearest the
mean clock arrival. Flat, that mean is over every register of the engine,
the partitions' internal registers too, and it lies 63 ps before the west
stations at the fast corner. The top's own sign-off takes the mean over the
top's registers alone, with the partitions as views, and does not see this
miss.

``flat-route-1`` missed in the same places by far more. There the stage
pairs' port registers were clocked 62 to 67 ps before the top's stations
at the slow corner (684 to 689 ps on average against 751 ps), so
the input pins were launched 141 ps before the west stations captured and
missed hold by 54.9 ps, and the long buses from the entry (the twiddle bus
to S3 at -22.3 ps, the chain to S0 at -21.2 ps) and the top's output and
ready pins missed setup. The top's tree is now built of SLVT buffers and
the partitions' trees of LVT buffers, which brought the mean latencies of
the levels' port registers within 15 ps of each other, and every level
now repairs setup with a margin after routing. The
spread of latency over all 13,088 registers of the table below fell from
106.7 to 55.9 ps at the slow corner. The scan inputs, which reach the
flops' scan pins in the functional mode with 320 ps of input delay, went
from -35.2 ps to +15.0 ps.

Clock latency in ``flat-route-2`` at the slow corner in the functional
mode, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - registers
     - count
     - latency
     - mean
     - skew
   * - ``u_stage_pair0`` to ``u_stage_pair3``
     - 532 to 569
     - 461.1 to 495.5
     - 473.0 to 486.7
     - 20.9 each
   * - ``u_entry`` port registers
     - 7,558
     - 450.9 to 496.2
     - 485.2
     - 45.3
   * - top stations
     - 3,291
     - 460.3 to 506.8
     - 487.4
     - 46.6
   * - all of them
     - 13,088
     - 450.9 to 506.8
     - 484.9
     - 55.9

At the fast corner the groups spread by 16.2 to 38.9 ps, and 59.7 ps all
together, with the top's stations at 337.3 ps on average against 312.6 to
323.5 ps in the partitions. The shift mode gives the same latencies as the
functional mode at each corner.

Engine reference (flat-route-7, flat-route-8)
---------------------------------------------

In ``flat-route-6`` one twiddle input, ``s_twid_tdata[230]``, missed setup
by 0.2 ps at the slow corner, where the top's own sign-off read +8.7 ps on
the same pin. The port budgets count from the register nearest the mean
clock arrival. Flat, that mean runs over all 45,936 registers of the
engine, and the top alone takes its own 6,697. The partitions' registers
sit later than the top's at the slow corner and earlier at the fast one,
so the engine's reference came 8.8 ps later at the slow corner and 6.6 ps
earlier at the fast one, and every twiddle pin lost that much setup and
hold flat::

    532.6  532.6   clock network delay (propagated)   reference u_entry/g_bank_port[25].data_q[12]/CLK, late
    390.0  922.6 v input external delay
     39.1  967.0 v input263/Y (BUFx2_ASAP7_75t_R)
    ...
    438.3 1152.3   clock network delay (propagated)   capture, early, u_twid_west_gate leaf
                   -0.2 slack (VIOLATED)

The top's own reading of the same path took its reference at 523.8 ps.
The routed-layout ECO had also resized the pin's input buffer from
BUFx6f to BUFx2 for setup elsewhere, which left it under the ECO's 10 ps
goal.

The top's flow now times its inputs against both references. Each
partition's register latencies are written from its routed layout at both
corners (``flow/falaise_ntt/register_latency.tcl``), and once the tree is
built the constraints find the engine's reference register as sign-off
does and move every input budget by the later reference for setup and the
earlier one for hold (``flow/falaise_ntt/engine_reference.tcl``). Sign-off
sets no such variable and reads the budgets as specified. The ECO also
gives the hold buffers of inputs still short of setup faster masters, and
keeps inputs that meet both corners out of its setup and hold repairs.

On the old outline (``flat-route-7``, a scratch run of the top with the
entry of en-route-13) the twiddle pins went from -0.2 to +9.7 ps of setup,
and their fast-corner hold from +9.3 to +4.0 ps. ``flat-route-8`` is the
run on the layouts of the new outline (``sp-eco-9``, ``en-route-14``,
``top-eco-16``), where the engine's reference came 3.6 ps later at the slow
corner and 8.2 ps earlier at the fast one. Every segment meets in both
modes at both corners. The twiddle input pins keep the least margin, +2.8
ps of setup (``s_twid_tvalid``) and +2.2 ps of hold at the fast corner
(``s_twid_tdata[151]``), because each picosecond of hold padding at the
fast corner costs about two and a half at the slow one.

==============================  ========  ========  ========  ========  ========  ========  ========  ========
segment                            setup                hold                hold               shift          
                                    slow                slow                fast               worst          
                                 route-6   route-8   route-6   route-8   route-6   route-8   route-6   route-8
==============================  ========  ========  ========  ========  ========  ========  ========  ========
coefficient pins to west            +0.6      +9.7     +76.3     +64.7     +25.0      +6.1     +25.0      +6.1
coefficient west to entry         +100.2     +74.0    +193.4    +232.0    +133.9    +143.8    +133.9    +143.8
twiddle pins to west                -0.2      +2.8     +64.8     +37.4      +9.3      +2.2      +9.3      +2.2
twiddle west to entry              +81.2     +91.5    +194.3    +212.8    +106.7    +115.0    +106.7    +115.0
entry ready to west               +120.8    +183.6    +293.9    +237.5    +123.9     +90.2    +123.9     +90.2
west ready to pins                +107.7    +159.5    +154.5    +171.6     +82.1     +67.1     +82.1     +67.1
twiddle buffer to twid_out         +40.5     +68.4     +66.6     +65.4     +16.1     +23.0     +16.1     +23.0
entry to S0                        +57.5     +76.4    +249.7    +244.0    +122.1    +114.8    +122.1    +114.8
S0 to S1                          +352.9    +353.5    +116.3    +115.9     +53.4     +52.8     +53.4     +52.8
S1 to S2                          +352.3    +350.0    +100.8    +103.6     +42.7     +42.2     +42.7     +42.2
S2 to S3                          +354.1    +354.0    +115.2    +115.0     +52.2     +52.5     +52.2     +52.5
twiddle entry to S0               +230.3    +244.6    +121.5    +119.3     +65.0     +55.7     +65.0     +55.7
twiddle S0 page write              +29.3     +29.3    +176.5    +176.5     +48.8     +48.8     +49.3     +49.3
twiddle entry to S1               +170.1    +193.4    +158.8    +158.3     +88.7     +80.7     +88.7     +80.7
twiddle S1 page write              +29.3     +29.3    +176.5    +176.5     +48.8     +48.8     +49.3     +49.3
twiddle entry to S2               +101.9    +133.3    +187.6    +190.1    +106.0    +101.7    +106.0    +101.7
twiddle S2 page write              +29.3     +29.3    +176.5    +176.5     +48.8     +48.8     +49.3     +49.3
twiddle entry to S3                +66.0    +104.9    +216.3    +220.0    +125.3    +120.8    +125.3    +120.8
twiddle S3 page write              +29.3     +29.3    +177.1    +177.1     +49.3     +49.3     +49.3     +49.3
S3 return to entry                 +37.5     +25.5    +239.0    +263.1    +145.5    +175.9    +145.5    +175.9
return to bank ports               +16.5     +29.7     +59.4     +42.4     +22.5     +14.4     +22.5     +14.4
entry to bank-side registers       +26.3     +28.2    +127.7    +146.5     +47.7     +48.2     +47.7     +48.2
bank-side registers to banks      +102.2     +77.3     +96.2     +91.7     +16.4     +15.9     +16.4     +15.9
banks to read capture             +218.9    +232.3     +42.7     +26.1     +90.1     +82.6     +42.7     +26.1
read capture to read data         +202.3    +214.2     +50.5     +46.9     +15.0     +13.4     +15.0     +13.4
bank read data to entry            +81.6     +72.2    +118.5    +138.0     +52.8     +68.4     +52.8     +68.4
S3 to east station                +207.2    +241.4    +184.4     +88.4     +72.3     +47.9     +72.3     +47.9
east station to output             +51.8     +18.6     +32.2     +21.4     +12.1     +13.6     +12.1     +13.6
output registers to pins           +54.5     +57.4    +110.8    +116.9     +58.1     +61.3     +58.1     +61.3
output ready pin                    +5.5     +14.5     +74.8     +87.7     +15.5     +22.5     +15.5     +22.5
advance entry to regions          +109.6     +49.4    +229.5    +196.5    +106.0     +83.0    +106.0     +83.0
advance regions to stations       +169.2    +158.0     +69.5     +69.0     +27.5     +24.6     +27.5     +24.6
reset pin                          +78.0     +29.3     +85.1    +138.4     +47.7     +78.8     +47.7     +78.8
reset pin to regions              +118.6     +10.9     +64.8    +101.4     +20.9     +51.8     +20.9     +51.8
reset regions to stations         +222.0    +155.8     +57.5     +47.4     +17.3     +14.3     +17.3     +14.3
entry status to east              +163.1     +46.5    +224.1    +264.4    +120.2    +138.0    +120.2    +138.0
status to output                  +147.7    +115.5     +55.2     +46.6     +17.8     +13.3     +17.8     +13.3
scan pins to chains                 +8.1     +13.7     +49.9     +52.8     +31.8     +27.1     +31.8     +27.1
whole design                        -0.2      +2.8     +26.8     +21.4      +9.3      +2.2      +9.3      +2.2
chains to scan pins                  n/a       n/a       n/a       n/a       n/a       n/a     +48.5     +58.7
==============================  ========  ========  ========  ========  ========  ========  ========  ========


What was not checked
--------------------

- The flat run is the project's own check beside the sign-off command,
  which times each level alone, so no figure here replaces a level's
  sign-off.
- Between 617 and 797 drivers have no parasitics in each session, mostly
  the top's input ports, unloaded nets and tie cells (listed in
  ``*_unannotated.txt``).
- The banks and register files have only a typical view, so every path
  through them is an estimate.

Test
----

``make test-flat-timing`` runs the small case in ``tests/cases/flat``,
whose levels hold a register or two on every segment. It meets as written
in both modes, fails without the entry's SPEF, and fails with 600 ps of
setup uncertainty::

    good case, func mode: passes
    good case, shift mode: passes
    missing SPEF: fails as it must
    tightened clock: fails as it must
    S0 to S1                       setup         1       1     -43.0       -43.0  FAIL

Commands::

    make TOOL_THREADS=2 flat-timing STAGE=6_final
    make TOOL_THREADS=2 flat-timing STAGE=6_final FLAT_ALLOW_STALE=1
    make TOOL_THREADS=2 flat-timing STAGE=6_final STAGE_falaise_ntt=5_1_grt FLAT_ALLOW_STALE=1
    make TOOL_THREADS=2 test-flat-timing
