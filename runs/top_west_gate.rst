Top: west coefficient register behind the registered ready
==========================================================

After the top's first clock tree (run top-cts-5 and later), ``s_coef_tvalid`` reached the
enable of the west coefficient register's clock gate 235 ps late. The port's 320 ps input
delay counts from the registers' mean clock arrival, while the gate's clock leaves the
tree about 400 ps earlier, so the enable lost that lead. Commit 4ee5427 gates that
register by ``s_coef_tready``, which is a register, as the twiddle station already did;
the valid bit alone marks a transfer. All 11 testbench runs and the four-state check
pass on it.

Run top-place-14 placed the top again from synthesis with that RTL and the partitions'
views of the time (entry 30.24 um wide, before it was widened to 42.28 um):

.. code-block:: text

   make TOOL_THREADS=4 place-falaise_ntt
   make top-timing TOP_STAGE=place
   west stations to entry   58.2 ps   (top-place-13: 35.4)
   twiddle to S3            63.1 ps   (top-place-13: 24.5)
   S3 return to entry       56.2 ps
   make report-falaise_ntt REPORT_STAGE=place
   worst slack max -0.9    worst slack min 24.1
   cells standard 25128, flop 6665, clock_gate 124, buffer 8928
   slvt_share: PASS 10.5% SLVT of 25128 cells

The two scripts time the same placement with different parasitic estimates: the bus
report gives +45.8 ps worst and the level report -0.9 ps, both within the placed target
of -36 ps. The clock tree and routing were not rerun on this placement.

Run top-place-15 placed the top again on both partitions' views from their routed layouts
(stage pair 41.85 um, entry 42.28 um wide), which widens the die to 727.758 x 356.94 um:

.. code-block:: text

   make TOOL_THREADS=4 place-falaise_ntt
   make report-falaise_ntt REPORT_STAGE=place
   worst slack max 45.4    tns max 0.0    worst slack min 24.5
   cells standard 24203, flop 6665, buffer 8341
   slvt_share: PASS 10.9% SLVT of 24203 cells
   make check-floorplan-falaise_ntt: PASS (channels at most 12.000 um, scan not stitched yet)

The worst bus segment is the twiddle bus to stage pair 3 at +45.4 ps, then the return bus
at +64.7 ps.

Run top-place-16 stitches the top's own four chains (``scan_in[41:38]``) after global
placement, 1,664 to 1,667 flops each, so that the top's last netlist has no open scan
input and its equivalence check can run. Stitched from the west end of each band, the
functional mode timed ``scan_in`` to a first flop up to the far side of the die at
-78.3 ps; each chain now starts at its flop nearest the pin (``SCAN_START_AT_PIN``).

.. code-block:: text

   make top-timing TOP_STAGE=place
   worst slack max -22.2    tns max -70.7
   g_bank[14].u_bank.reset_n_local -> g_bank[31].u_bank.reset_n_local   -22.2 (scan hop)
   make scan-shift-falaise_ntt SCAN_STAGE=3_place: 4 chains deliver the pattern
   make equiv-falaise_ntt: exit 0
   make check-floorplan-falaise_ntt: PASS

The worst paths are now hops between neighbours of a chain that the functional mode
still times at the scan input; they are within the placed target of -36 ps and are
left for the chain order or the constraints to settle.
