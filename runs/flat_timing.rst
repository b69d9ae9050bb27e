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

``flat-newest`` and ``flat-top-grt`` ran on the script before the port,
scan, reset, advance and output stations had segments of their own, and
are kept for the trend on the long buses. ``flat-grt-2``
(``build/flat/6_final-falaise_ntt_5_1_grt``) ran with
``FLAT_ALLOW_STALE=1`` while the top and the stage pair were being rebuilt:
the top's 5_1_grt was older than its next floorplan, and the stage pair's
6_final older than its next tree. Its figures are estimates, and show what
the script now reports.

flat-grt-2
----------

Worst slack in ps per segment in the functional mode, and the worst of
both corners in the shift mode:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - segment
     - setup, slow
     - hold, slow
     - hold, fast
     - shift, worst
   * - coefficient pins to west
     - -28.9
     - +32.6
     - +13.4
     - +13.4
   * - twiddle pins to west
     - -63.3
     - -9.3
     - -8.0
     - -9.3
   * - coefficient and twiddle west to entry
     - +46.4
     - +156.4
     - +75.1
     - +75.1
   * - entry ready to west, west ready to pins
     - +40.5
     - +118.2
     - +79.8
     - +79.8
   * - twiddle buffer to ``twid_out``
     - -1.5
     - +80.1
     - +28.9
     - +28.9
   * - twiddle entry to S0 / S1 / S2 / S3
     - +193.0 / +198.9 / +166.7 / +138.0
     - +127.3 or more
     - +72.9 or more
     - +72.9
   * - twiddle page write, each pair
     - -34.1
     - +157.7
     - +56.8
     - +56.8
   * - entry to S0, S0 to S1, S1 to S2, S2 to S3
     - +96.4 or more
     - +71.7 or more
     - +21.5 or more
     - +21.5
   * - S3 return to entry
     - +120.4
     - +162.5
     - +110.9
     - +110.9
   * - return to bank ports
     - +4.7
     - +65.4
     - +24.9
     - +24.9
   * - entry to bank-side registers, to banks
     - +9.1
     - +78.5
     - +18.2
     - +18.2
   * - bank read, three segments
     - +69.9
     - +33.8
     - +16.6
     - +16.6
   * - S3 to east station, east station to output
     - +66.0
     - +48.9
     - +12.9
     - +12.9
   * - output registers to pins
     - +13.3
     - +62.1
     - +5.1
     - +5.1
   * - output ready pin
     - -25.9
     - +20.3
     - +8.2
     - +8.2
   * - advance, two segments
     - +61.5
     - +63.8
     - +22.1
     - +22.1
   * - reset, three segments
     - +14.3
     - +66.8
     - +30.8
     - +30.8
   * - status, two segments
     - -39.7
     - +43.3
     - +10.9
     - +10.9
   * - scan pins to chains
     - -150.4
     - +17.6
     - +16.1
     - +16.1
   * - chains to scan pins
     - not timed
     - not timed
     - not timed
     - +16.9

Every bus segment inside the field and along the stage pairs meets in both
modes. What misses lies at the top's own ports, in the page writes inside
the stage pairs, and on the scan inputs in the functional mode:

- The port segments count their budgets from the reference pin that the
  top's constraints pick nearest the mean arrival. Flat, that mean is over
  every register of the engine, the partitions' too, and came out at
  776.5 ps at the slow corner, while the west stations are clocked at
  699 ps. The twiddle input thus loses 77 ps to the tree::

      776.5  776.5   clock network delay (propagated)
      390.0 1166.5 v input external delay
            1433.4   data arrival time    (twid_west_valid$_DFF_P_/D)
      699.0 1413.0   clock network delay (propagated)
             -63.3   slack (VIOLATED)

  The top's own sign-off times the same constraints with the partitions as
  views, where the mean is over the top's registers alone.
- The page write of every pair misses by 34.1 ps, because the register
  files are clocked 60 ps before the ``twiddle_q`` registers (669.5 against
  729.5 ps) and take 10% of derate. The path lies inside the stage pair.
- In the functional mode the scan inputs still reach the scan pins of the
  flops, with 320 ps of input delay, and ``scan_in[41]`` misses by
  150.4 ps at ``g_bank[22].u_bank.captured[8]``.
- Hold at the fast corner misses by up to 9.3 ps on the twiddle input
  pins, in both modes.

Clock latency at the slow corner in the functional mode, in ps:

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
     - 677.5 to 725.5
     - 692.7 to 717.6
     - 23.1 each
   * - ``u_entry`` port registers
     - 7,558
     - 703.9 to 748.0
     - 724.2
     - 44.2
   * - top stations
     - 3,291
     - 710.0 to 771.4
     - 736.4
     - 61.3
   * - all of them
     - 13,088
     - 677.5 to 771.4
     - 724.3
     - 93.8

At the fast corner the same groups spread by 22.0 to 45.3 ps, and 57.0 ps
all together. The shift mode gives the same latencies as the functional
mode at each corner.

What was not checked
--------------------

- No run yet reads a routed top, so every figure here is an estimate.
- Between 775 and 797 drivers have no parasitics in each session, mostly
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
    make TOOL_THREADS=2 flat-timing STAGE=6_final STAGE_falaise_ntt=5_1_grt FLAT_ALLOW_STALE=1
    make TOOL_THREADS=2 test-flat-timing
