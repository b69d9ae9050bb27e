Stage pair: first full sign-off run
===================================

We ran the sign-off command in full on the routed stage pair of run sp-route-6
(``signoff run signoff/ntt_stage_pair.toml -j 4``, 26 minutes, configuration as of
commit 36d39c6). It fails. Eighteen checks pass, among them placement, grid, routing
(0 router markers), DRC, LVS, clocks, crossings, coverage and mutants; gatesim,
equiv, rtl, structure, power, ir, slack, electrical, sdc and record do not.

.. code-block:: text

   FAIL  structure  fail drivers: 1 nets with drivers that can fight not listed under
                    [[allow]] what = "drivers": scan_out[0]
   FAIL  rtl        fail registers: 2 of 7144 registers' next states differ from the RTL:
                    g_second[1].u_butterfly.stage6_negative_double_q[0],
                    u_pages.g_stage[1].g_butterfly[1].u_ram.read_data[15]
   ERROR power      the workload test=workload fails on the final netlist: BENCH FAIL
                    cycle 4 case workload_fwd: scan_out is 000fefefefe in the functional mode
   FAIL  slack      setup/func/SS: -0.028061 ns, chain_in[41] to lanes_q[41]
                    hold/func/SS: -0.057641 ns, twid_in[205] to twiddle_q[205]
   FAIL  electrical slew/func/SS: 103 pins over; worst
                    g_second[0].u_butterfly.g_gate[4].u_gate.u_cell/SE 0.3587 ns (at most 0.32)
   FAIL  sdc        input_delay/shift: chain_in, twid_in, position minimums above the
                    shift-mode bound of the configuration

Causes, as read from the netlists and reports:

* Synthesis drove ``scan_out[0]`` and the D pin of the constant register
  ``g_second[1].u_butterfly.stage6_negative_double_q[0]`` from one tie-low net. Scan
  stitching connected the chain's last flop to that net instead of giving the port a net
  of its own, so the register now loads the chain's end and the net has two drivers. This
  one fault explains structure, the two registers of rtl and equiv, and every gatesim,
  power and ir failure (scan_out is no longer 0 in the functional mode). The stitching step
  must give each scan output a new net, gated with scan_en.
* The slack misses are port paths. The partitions' minimum input delays were 0 against
  the mean clock arrival at the time; commit c08cd39 gives them the earliest change at
  the far end (21 to 124 ps), which removes most of the hold padding.
* The slew misses are on the scan-enable tree at the clock gates' test-enable pins.
* The sdc miss came from the shift-mode port entries, which commit c08cd39 also brings in
  line with the constraints.
* record needs ``--record`` once the figures settle.

Our own equivalence check of the same routed netlist against the RTL passed
(``make equiv-ntt_stage_pair EQUIV_STAGE=6_final``, 13 s), because it compares outputs
with registers free and the disturbed register reaches no output. The sign-off
command's register-by-register comparison is the stricter of the two.

Second run
----------

The second full run (``signoff run signoff/ntt_stage_pair.toml -j 3``, 40 minutes) read
the stage pair of run sp-eco-3, with the scan outputs gated by scan_en and the partitions'
new minimum input delays. Twenty-four checks pass, among them gatesim (22 of 22 runs on
the routed netlist from three random starts and all ones), equiv, rtl, power, ir,
routing, DRC, LVS, clocks, sdc and mutants. Four fail:

.. code-block:: text

   FAIL  structure   fail drivers: scan_out[0]
   FAIL  electrical  slew/func/SS: 37 pins over; worst u_twiddle_gate.u_cell/SE 0.382 ns
                     (at most 0.32); port_buffers: 11 ports meet logic with no buffer,
                     scan_out[0] to scan_out[7] and 3 more
   FAIL  slack       setup/func/SS: -0.050875 ns, chain_in[106] to lanes_q[106];
                     hold/func/FF: -0.005454 ns, chain_in[1] to lanes_q[1]
   ERROR record      runs/signoff.csv has no row for ntt_stage_pair

.. list-table::
   :header-rows: 1

   * - check
     - first run (sp-route-6)
     - second run (sp-eco-3)
   * - setup, slow corner
     - -28.1 ps
     - -50.9 ps
   * - hold, worst corner
     - -57.6 ps
     - -5.5 ps
   * - slew misses
     - 103 pins
     - 37 pins
   * - gatesim, power, ir, equiv, rtl
     - fail
     - pass

The structure miss was the old tie net, still named ``scan_out[0]`` and loading a constant
register; stitching now renames it. The scan outputs now get a port buffer behind their
gate. Neither change has been through a sign-off run yet. The slew misses are on the
scan-enable tree. The setup and hold misses are port paths, where the derates on about
400 ps of clock tree leave little room between the two.
