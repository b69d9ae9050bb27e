Entry: port timing after routing and the first full sign-off
============================================================

The routed entry of en-route-1 met setup between registers but missed it by up to 76.5 ps
on the bank port paths, with 1,351 ends failing at the slow corner. We read the failing
paths of that database again (``make report-ntt_entry REPORT_STAGE=final`` and single
sessions a corner on its extracted parasitics), changed the flow and the budgets, and took
the entry through the flow four more times from synthesis. Every run used three threads.
en-grt-10 and en-route-2 ran on the RTL of ``4ee5427``, the later runs on ``0fd965c``, which
takes the configuration at the frame boundary.

Causes
------

The worst path of en-route-1 came from ``bank_read_data[622]`` through the port buffer and
three hold buffers::

    459.5   reference register, late           556.9  input delay (78%)
     41.5   port buffer (BUFx4)                 90.0  three hold buffers (BUFx2)
    398.2   capture register, early            -19.2  setup       -76.5  slack

We found four causes:

- The budget's reference and the port register have no common clock path, so the 5%
  derates put their late and early arrivals 73 ps apart at the slow corner and 39 ps at the
  fast one, although every port register was within 23 ps of the mean. An input loses this
  spread for setup and again for hold. The derivation is in ``doc/budgets.rst``.
- Hold repair from the tree onwards padded the port paths on estimated clocks and wires.
  On the routed layout some bank read inputs kept 35 ps of hold slack at the fast corner
  behind three hold buffers while they missed setup.
- The common step that moves port registers to their pins looks for a register right at
  the pin, but the port buffers are inserted before global placement, so it moved 168 of
  about 3,600. The return registers stood up to 89 um from their pins and the bank read
  registers up to 58 um.
- The twiddle launch registers sit at both ends of the east edge behind one clock gate.
  Its gated tree spans the slice and was the deepest branch of the tree, so they were
  clocked 19 to 28 ps after the mean and missed their output budget by up to 25 ps, with
  66 ps of setup slack on the paths into them.

Fixes
-----

- The entry takes half of the margin that the far end leaves on the bank ports, the west
  ready outputs, ``ret_in`` and ``twid_out``, and ``rst_n`` comes from the regional reset
  register beside its pin (``constraints/ntt_entry.sdc``, ``doc/budgets.rst``).
- ``flow/ntt_entry/global_place_done.tcl`` moves each register that a port reaches through
  buffers alone beside its pin with those buffers (3,431 registers), and gives each of the
  128 constant bank write bits a tie cell of its own beside its pin. One tie cell had driven
  all of them, and its net reached 2.4 ns of slew at the slow corner.
- Each scan chain starts at its flop nearest the scan input pin (``SCAN_START_AT_PIN``).
- ``flow/ntt_entry/post_cts.tcl`` hangs the twiddle launch registers' clock gate one buffer
  higher up the tree, and repairs the scan-enable tree with its case analysis lifted, with
  a fifth of the slew limit in hand.
- Hold repair aims at 4 ps instead of 10 (``HOLD_SLACK_MARGIN``).
- ``flow/ntt_entry/eco_hooks.tcl`` takes hold buffers off port paths that are within 10 ps
  of setup in the routed-layout ECO, before its own repair, as long as hold keeps 14 ps at
  both corners.

Runs
----

Each run went from synthesis, or from the first stage whose key changed, through the
routed-layout ECO. Setup is read at the slow corner and hold at the worse of the two
corners, each in a session of its own (``make route-check-ntt_entry``, then ``make
report-ntt_entry REPORT_STAGE=final``), with no router violation in any of them.

============  ========  ========  =========  ======  =====  ==========================================
Run           WNS (ps)  TNS (ps)  Hold (ps)  Cells   SLVT   changed
============  ========  ========  =========  ======  =====  ==========================================
en-route-1    -76.5     -101,423  -0.2       40,036  14.5%  (first routed run)
en-grt-10     -38.4     -3,869    -11.4      40,462  15.5%  budgets, port registers, chains, hold margin
en-route-2    -24.8               +4.4                      the same, routed
en-route-3    -1.4      -3.8      +4.5       41,620  8.0%   new RTL, twiddle gate, ECO trimming
en-route-4    +0.6      0.0       -4.1       41,136  8.5%   tie cells, trimming to 10 ps of setup
en-route-7    -4.3      -22.5     +1.1       42,236  8.1%   outputs padded on the ECO's own reading
en-route-9    -3.2      -9.7      +10.5      40,500  11.9%  LVT tree, readings of each corner alone
en-route-10   +1.2      0.0       +10.5      40,451  11.7%  padded outputs kept from the ECO's repair
============  ========  ========  =========  ======  =====  ==========================================

en-grt-10 is read at global route, the others after the ECO. runs/runs.csv has every run,
en-route-5, -6 and -8 among them. Hold in en-route-10 is +17.2 ps at the slow corner and
+10.5 ps at the fast one, with 7,002 um2 of cells (52% of the core).

The ECO's reading
-----------------

en-route-4 met setup but missed hold by 4.1 ps at the fast corner on bank outputs (96 of
them in en-route-5), which the ECO read as met. The ECO times both corners in one session, with one reference
register for the port delays, the one nearest the mean at both corners. A session of one
corner, as sign-off runs it, takes the register nearest that corner's mean, which shares
a different length of clock path with each port register::

    bank_write_data[92], fast corner, hold    ECO session  +21.4 ps (reconvergence 26.5 ps)
                                              fast alone   -3.5 ps

The offset runs both ways: twiddle outputs that met hold by 20 ps alone were padded by the
ECO and then missed setup (en-route-7). The entry's ECO hooks now read every port's slack
in a session a corner before the repair, and add the difference to the ECO's readings.
The offset follows the reference and the tree, which the ECO does not change. In
en-route-10 the hooks took 77 hold buffers off port paths, padded 730 outputs, and kept
the nets of those from the ECO's own hold repair. The common ECO has the same blind spot
at every level that times ports against the mean.

Full sign-off run (full1)
-------------------------

``signoff run signoff/ntt_entry.toml -j 3 -D build=build/en_s2/en-route-10`` judged a copy of
en-route-10's results (commit ``912105c``, about 50 minutes). Eighteen checks pass,
among them placement, grid, routing (0 router markers), DRC, LVS, equiv, rtl, crossings,
corners, parasitics, electrical, clocks, sdc, constrained and exceptions::

    slack       setup/func/SS   +0.018006 ns  out_room to out_room_q
                output_setup    +0.038943 ns  g_bank_port[26].check_q[0] to bank_write_data[1046]
                hold/func/FF    +0.003539 ns  bank_read_data[438] to g_bank_port[11].read_q[9]
                output_hold/FF  +0.043926 ns  g_bank_port[28].data_q[5] to bank_write_data[1097]
    clocks      port_skew/func/SS  0.035633 ns (at most 0.0357), twid_out[255] at 0.3203, mean 0.3559
    electrical  slew/func/SS    0 pins over; worst g_bank_port[23].address_q[9]/SE 0.2727 ns
                port_buffers    0 ports meet logic with no buffer or pad between

Every mode and corner met setup and hold. The twiddle launch registers, clocked early on
purpose, stand 35.6 ps ahead of the mean at the slow corner, 0.1 ps inside the port skew
limit, so a tree that comes out a little longer on that branch would fail clocks.

The run failed on checks of ours:

- bench, coverage, mutants, gatesim, power and ir: the run was made in a clean checkout
  without the generated vectors of ``make model`` (``no input vectors in
  tests/cases/workload_fwd/``). This is a fault of the run, not of the design.
- structure: the 128 constant bank write bits were not listed under ``[[allow]]``. They are
  listed now, and ``--only structure`` on the same layout passes (7 of 7).
- slack: only the pending row of the earlier miss, which nothing failed under. It has been
  removed.
- record: ``runs/signoff.csv`` had no row for the entry, which a run with ``--record``
  writes.

============  ==========  =========  ==========  ======  ========  ========  =====
Run           Setup (ps)  Hold (ps)  Port skew   Cells   Area      Markers   SLVT
============  ==========  =========  ==========  ======  ========  ========  =====
full1         +18.0       +3.5       35.6 ps     40,451  6,912 um2 0         11.7%
============  ==========  =========  ==========  ======  ========  ========  =====

Checks rerun with the vectors (bench10)
---------------------------------------

A second full run with ``--record`` waited on the shared lock past the session and was
stopped. The checks that full1 could not run were then rerun on the same layout with the
vectors in place (``--only bench,gatesim,power,ir,coverage -j 2``, 28 minutes)::

    PASS  bench     14 of 14 items
    PASS  coverage  3 of 3 items
    PASS  gatesim   22 of 22 items
    PASS  power     3 of 3 items, 28.0 mW on the workload
    FAIL  ir        drop/VDD: 0.52614 % (at most 0.5), 3.68 mV at _39078_ (24.57, 167.67)

The worst drop on VDD lies at the slice's centre line, half-way between the M6 pins of the
south and north edges, and VSS passes. The entry's M5 and M6 straps stand 5.4 um apart;
a denser grid would take M5 tracks from the read switch, which already fills M3 and M5
to 69%, so we have not tried it in this session.

Not run or not checked
----------------------

- The mutant check on the routed entry's configuration, and the record, which needs a
  full run with ``--record``. Both stand in ``signoff/pending``, with the IR miss.
- The landing checks run the flow at six threads. The stages' keys do not include the
  thread count, so they take these databases as long as no input changes, but a rerun at
  six threads has not been made.
- The shift mode was timed by sign-off only; the flow's route check reads the functional
  mode.

Second full sign-off run (full3)
--------------------------------

``signoff run signoff/ntt_entry.toml -j 2 --record -D build=build/en_s2/en-route-10`` judged
the same layout again from a clean checkout of ``29260dd`` with the vectors of ``python3 -m
model.vectors --set large`` in place (76 minutes, beside other runs). Twenty-three checks
pass, among them bench, coverage, gatesim, power, DRC, LVS, equiv, rtl, slack, electrical,
clocks and constrained. The verdict is ``SIGNOFF FAIL``, on these lines::

    FAIL  mutants   fail pending/*: nothing fails under the pending row ntt_entry:mutants: remove the row
    FAIL  record    fail pending/*: nothing fails under the pending row ntt_entry:record: remove the row
                    note: 15 figures were written to runs/signoff.csv, not compared
    open: ir        (0.526% on VDD, listed)

Both failures were the pending rows of the checks that the first run could not reach; the
mutant bars and the record were met, so the rows are removed and the entry's figures are in
``runs/signoff.csv``. The entry's own mutant draw left three survivors:

- ``rtl/ntt_secded_decoder.sv:16``, bit 6 of an H column inverted in the lane-2 decoder;
- ``rtl/ntt_entry.sv:287``, ``reset_n_local`` stuck at 1 on ``twid_in_ready``;
- ``rtl/ntt_sequencer.sv:246``, ``since_launch[6]`` stuck at 0.

The bench of that checkout did not yet play the ``secded_lanes`` case, which moves a single-bit
error over every bit of every lane. The survivors are not yet answered in ``tb/README.rst``.
With the static drop listed, the entry's run would read ``SIGNOFF OPEN``; it has not been run
again since the rows were removed.
