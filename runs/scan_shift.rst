Scan shift through every chain
==============================

``tests/scan/run.sh`` shifts random bits through every chain of one level's
netlist, written from its saved database, with ``scan_en`` at 1 and every
other input at 0. The simulator runs in four states from X, with cell
models written from the kit's slow Liberty and our own model of the
integrated clock gate (``tests/scan/clock_gates.v``). RAMs and, at the top,
the partitions are empty modules, so chains that run into a partition are
checked in that partition's own run. Each flop's output changes 10 ps after
its clock edge. Without that delay, a flop behind more clock buffers than
its neighbour took the neighbour's new value in the same edge.

Every chain must repeat its scan input at its output after some shift of at
most 2,500 cycles, upright or inverted, on 128 bits or more and with no X
or Z. The shifts must add up to the number of scan flops in the netlist, so
that no flop is left off a chain. The polarity is reported and not
prescribed, because SDFH has only QN and a chain inverts once for each flop
and each inverter on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - database
     - chains
     - length
     - polarity
     - scan flops
     - result
   * - ``ntt_stage_pair``
     - 6_final (20:50)
     - 8
     - 893 each
     - inverted
     - 7144
     - pass
   * - ``ntt_entry``
     - 4_cts (20:14)
     - 6
     - 1772 (5), 1771 (1)
     - upright (5), inverted (1)
     - 10631
     - pass
   * - ``falaise_ntt``
     - 5_1_grt (20:29), 3_place (21:00)
     - 4 (``scan_in[41:38]``)
     - none
     - none
     - 6651, 6665
     - fail

The top's chains are not stitched yet. Its scan outputs are held at 0 and
every scan input of its own drives no flop::

    [38]            -          -  FAIL: no shift of at most 2500 bits repeats scan_in
    scan flops in the netlist: 6665, on the chains that deliver: 0
    shift: FAIL: 4 of 4 chains do not deliver the pattern

Each run takes about 5 s for the netlist, the models and the simulation.

Broken chain
------------

In a copy of the stage pair's netlist, the first flop's scan input was tied
to ``rst_n``, which the testbench holds at 0. Chain 0 then fails and the
other seven pass::

    [0]             -          -  FAIL: no shift of at most 2500 bits repeats scan_in
    scan flops in the netlist: 7144, on the chains that deliver: 6251
    shift: FAIL: 1 of 8 chains do not deliver the pattern

``make test-scan-shift`` keeps the same test on the small case in
``tests/cases/scan`` (two chains, one behind a clock gate, one across three
levels of clock buffers and an inverter), which passes as written and fails
with the first chain broken in a copy.

Commands::

    make -f scripts/flat.mk scan-shift-ntt_stage_pair
    make -f scripts/flat.mk scan-shift-ntt_entry
    make -f scripts/flat.mk scan-shift-falaise_ntt
    make -f scripts/flat.mk test-scan-shift
