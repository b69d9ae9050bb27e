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

``flat-newest`` and ``flat-top-grt`` ran on the script before the port,
scan, reset, advance and output stations had segments of their own, and
are kept for the trend on the long buses. The two later runs were made
with ``FLAT_ALLOW_STALE=1`` while the levels were being rebuilt. In
``flat-grt-2`` (``build/flat/6_final-falaise_ntt_5_1_grt``) the top's
5_1_grt was older than its next floorplan and the stage pair's 6_final
older than its next tree. ``flat-route-1`` (``build/flat/6_final``) is the
first run on a routed top. Its entry is the routed layout of the RTL
before the entry's latest synthesis, whose views the top was built on.

Results
-------

Worst slack in ps per segment: setup at the slow corner in the functional
mode for both runs, and for ``flat-route-1`` hold at both corners in the
functional mode and the worst of either check at either corner in the
shift mode.

==============================  ========  ========  ========  ========  ========
segment                            grt-2   route-1      slow      fast     shift
                                   setup     setup      hold      hold     worst
==============================  ========  ========  ========  ========  ========
coefficient pins to west           -28.9     +43.3      -7.1      -2.5      -7.1
coefficient west to entry          +46.4     -13.6    +201.2     +79.4     +79.4
twiddle pins to west               -63.3     +26.5     -54.9     -20.8     -54.9
twiddle west to entry              +72.1     -20.7    +183.4     +73.1     +73.1
entry ready to west               +164.4    +209.2    +183.6     +87.0     +87.0
west ready to pins                 +40.5     -23.6    +190.2     +69.7     +69.7
twiddle buffer to twid_out          -1.5      -1.5     +80.1     +28.9     +28.9
entry to S0                        +96.4     -21.2    +282.5    +135.9    +135.9
S0 to S1                          +342.5    +326.7    +132.6     +58.9     +58.9
S1 to S2                          +313.1    +294.2    +116.7     +48.5     +48.5
S2 to S3                          +326.3    +326.4    +133.0     +59.3     +59.3
twiddle entry to S0               +193.0    +143.0    +167.9     +84.8     +84.8
twiddle S0 page write              -34.1      +8.5    +180.3     +48.6     +49.5
twiddle entry to S1               +198.9     +77.9    +209.6    +112.3    +112.3
twiddle S1 page write              -34.1      +8.5    +180.3     +48.6     +49.5
twiddle entry to S2               +166.7      +1.2    +236.5    +133.3    +133.3
twiddle S2 page write              -34.1      +8.5    +180.3     +48.6     +49.5
twiddle entry to S3               +138.0     -22.3    +262.1    +150.1    +150.1
twiddle S3 page write              -34.1      +8.5    +180.3     +49.5     +49.5
S3 return to entry                +120.4     +33.0    +179.3    +133.5    +133.5
return to bank ports                +4.7      +4.7     +65.4     +24.9     +24.9
entry to bank-side registers       +35.9     +40.2     +64.4     +32.0     +32.0
bank-side registers to banks        +9.1     +55.0    +105.0     +18.8     +18.8
banks to read capture             +152.4    +190.5     +34.4    +109.5     +34.4
read capture to read data         +131.4    +153.0     +47.6     +14.7     +14.7
bank read data to entry            +69.9     +35.7    +128.2     +35.0     +35.0
S3 to east station                +144.9    +118.2      -5.4     +11.6      -5.4
east station to output             +66.0     +51.6     +36.7     +12.8     +12.8
output registers to pins           +13.3     -28.3    +133.9     +45.8     +45.8
output ready pin                   -25.9      +6.5     -20.8      -7.6     -20.8
advance entry to regions          +112.7     +97.6    +160.9    +107.9    +107.9
advance regions to stations        +61.5     +75.1     +63.8     +22.2     +22.2
reset pin                          +16.9     +49.5     +40.5     +28.7     +28.7
reset pin to regions               +14.3     -12.3    +118.1     +59.0     +37.3
reset regions to stations         +133.0     +69.0     +63.8     +22.2     +22.2
entry status to east              +188.5    +159.5    +196.4    +112.7    +112.7
status to output                   -39.7    +149.5     +50.1     +14.6     +14.6
scan pins to chains               -150.4     -35.2      +8.4     +10.5      +8.4
chains to scan pins                  n/a       n/a       n/a       n/a     +37.3
whole design                      -150.4     -35.2     -54.9     -20.8     -54.9
==============================  ========  ========  ========  ========  ========

With every level routed, the chain between the stage pairs, the return
bus, the bank ports and the page writes meet in both modes. What misses
falls into four groups:

- Hold at the top's input pins, worst on the twiddle input (257 of 258
  pins at the slow corner). The top's constraints count the port budgets
  from the register nearest the mean clock arrival. Flat, that mean is
  over every register of the engine, and the partitions' registers are
  clocked earlier than the top's own: the stage pairs' port registers at
  684 to 689 ps on average at the slow corner, the top's stations at
  751 ps. The input pins are thus launched 141 ps before the west
  stations capture::

      655.1  655.1   clock network delay (propagated)
        0.0  655.1 v input external delay
             755.4   data arrival time    (twid_west_data[137]$_DFF_P_/D)
      796.3  796.3   clock network delay (propagated)
             -54.9   slack (VIOLATED)

  The top's own sign-off takes the mean over the top's registers alone,
  with the partitions as views, and does not see this.
- Setup on the long buses from the entry: the twiddle bus to S3
  (-22.3 ps) and the chain to S0 (-21.2 ps), with the coefficient and
  twiddle inputs into the entry (-13.6 and -20.7 ps).
- Setup at the top's own ports and stations: the output registers to the
  pins (-28.3 ps), the west ready registers to the pins (-23.6 ps) and the
  reset pin register to its regions (-12.3 ps).
- The scan inputs in the functional mode, where they still reach the scan
  pins of the flops with 320 ps of input delay (``scan_in[5]`` misses by
  35.2 ps at a flop of ``u_stage_pair0``). In ``flat-grt-2`` this was
  150.4 ps.

The page writes, which missed by 34.1 ps in ``flat-grt-2``, now meet by
8.5 ps on the stage pair's new layout.

Clock latency in ``flat-route-1`` at the slow corner in the functional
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
     - 672.8 to 701.3
     - 683.7 to 688.7
     - 23.8 each
   * - ``u_entry`` port registers
     - 7,558
     - 717.4 to 761.6
     - 737.7
     - 44.2
   * - top stations
     - 3,291
     - 720.6 to 779.6
     - 750.9
     - 59.0
   * - all of them
     - 13,088
     - 672.8 to 779.6
     - 732.2
     - 106.7

At the fast corner the groups spread by 22.0 to 45.1 ps, and 45.1 ps all
together. The shift mode gives the same latencies as the functional mode
at each corner.

What was not checked
--------------------

- No run has yet read the final layout of every level, so no figure here
  signs anything off.
- Between 618 and 797 drivers have no parasitics in each session, mostly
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
