Stage pair: port budgets, port registers and the routed ECO
===========================================================

Full-size runs of ``ntt_stage_pair`` from synthesis to a routed and filled
layout (``make route-check-ntt_stage_pair``, ``make final-ntt_stage_pair``),
on the RTL of ``d919304``, whose stage pair netlist is the same file as
that of ``0fd965c``. Flow figures are ``make report-ntt_stage_pair`` and the
route check, on the flow's own extraction; sign-off figures are
``signoff run signoff/ntt_stage_pair.toml``. The RAMs have a typical view
only, so every path through them is an estimate.

Port paths in sign-off (sp-eco-3)
---------------------------------

The last full run before these changes failed slack on port paths alone::

    setup/func/SS: -0.050875 ns, chain_in[106] to lanes_q[106]; 344 of 14797 endpoints miss
    hold/func/FF: -0.005454 ns, chain_in[1] to lanes_q[1]

The input delay counts from a reference register at the mean arrival,
taken late for setup, while the capture register is taken early, with no
common clock path between them. On a tree of 365 ps that cost about 55 ps
of the 137 ps that a 78% budget leaves, and the hold buffers that the
21 ps minimum delay needs (about 80 ps at the slow corner) took the rest.
``advance`` (-43.6 ps), ``rst_n`` (-42.1 ps) and ``twid_in`` (-29.0 ps)
missed the same way. The budgets of the chain and the control inputs had
margin to give, and ``doc/budgets.rst`` now derives them again: 60% on
``chain_in``, 50% on ``advance`` and ``rst_n``, and 25% for both checks on
the ``position`` strap, whose buffer tree across the slice missed 7.8 ps at
half the period.

Port registers away from their pins (sp-grt-5)
----------------------------------------------

On the new budgets the first global route read -60.0 ps, all on
``twid_in``. The twiddle registers stood up to 80 um from their pins::

    port twid_in[185] at 0.12 9.804
      load input252 BUFx6f_ASAP7_75t_L at 1.188 58.32
        -> twiddle_q[185]$_DFF_P_ SDFHx1_ASAP7_75t_R at 1.188 90.18

The port buffers are now inserted before the step that moves port
registers to their pins, which then found a buffer, not a register, on
the port net and moved only 128 registers. It now follows up to two
buffers and inverters (``PORT_REGISTER_REACH``), and moves 506 registers
with their buffers; an output register reaches its pin through the
inverter after its QN and the port buffer. The output registers at their
pins missed -68.2 ps before this change (sp-grt-6) and met after it.

Clock arrivals at the port registers
------------------------------------

At global route the twiddle registers, all behind ``u_twiddle_gate``,
were clocked 13 ps ahead of the mean on average and up to 24 ps. After
global routing, ``flow/common/port_clocks.tcl`` gives such a gate one
clock buffer after its output, which brought them to 5.8 ps after the
mean (sp-eco-6). The chain's registers were within 3.1 ps.

Other changes in the same runs:

- The tree is built of LVT BUFx16f. Insertion fell from 369 to 409 ps to
  313 to 341 ps, which shrinks the derates' share of every port path.
- The delay lines' RAMs are clocked from two tree levels above their leaf
  (``RAM_CLOCK_LEAD``). Their 50 ps hold at every corner took up to nine
  hold buffers on a read address, and the read address path went from
  -23.7 ps (sp-grt-5) to -10.5 ps at global route. The twiddle pages stay
  on their leaf, because their inputs now come from the edge registers.
- Setup repair no longer takes out buffers (``SKIP_BUFFER_REMOVAL``); it
  had removed the port buffers of three twiddle inputs. Logic that repair
  rebuilds can still reach a port, so the ECO gives each port that meets
  logic a buffer again (one in sp-eco-5).
- The scan-enable tree is repaired after the tree and in the ECO with its
  case analysis lifted and a 20% slew margin
  (``flow/common/scan_enable_tree.tcl``). The ECO found 3 slew misses and
  added 2 buffers.
- The ECO aims beyond zero (``ECO_SETUP_MARGIN``), and lets SLVT in only
  for the ends still short of that, by sizing and Vt alone.

Flow and sign-off disagree on the port paths
--------------------------------------------

The full sign-off run of sp-eco-6 (``build/sp_s2/full1``) passed 26 checks,
gatesim, power, IR, DRC and LVS among them, and failed slack by 2.9 ps on
five twiddle inputs::

    setup/func/SS: -0.002917 ns (at least 0), twid_in[4] to twiddle_q[4]$_DFF_P_/D; 5 of 14797 endpoints miss

On sp-eco-7 the flow's own extraction reads the twiddle inputs at +9.4 ps
and ``chain_out`` at +12.9 ps, where sign-off reads +2.8 ps and +42.9 ps.
Both choose the reference register of the port budgets, the register
nearest the mean arrival, with the same helper, but from their own
extraction, and the two references need not be the same register. We did
not find the cause of the difference. The ECO now aims 12 ps beyond zero
to cover it. With every move allowed, its SLVT pass then added 782 buffers
and resized 5,289 cells for 3 ps, so that pass now sizes and swaps Vt only
(sp-eco-7: 450 cells, 4.9% SLVT).

Results
-------

=====================  ============  ==========  =========  =========  ==========  =====
Run                    Flow setup    Flow hold   SO setup   SO hold    Violations  SLVT
=====================  ============  ==========  =========  =========  ==========  =====
sp-eco-3 (before)      -44.2         -1.5        -50.9      -5.5       0           2.6%
sp-eco-4               +0.6          +9.2        +1.6       +12.8      0           3.3%
sp-eco-5               +0.7          +9.5        +6.3       +13.4      0           3.3%
sp-eco-6               +4.4          +11.2       -2.9       +11.9      0           n/a
sp-eco-7               +9.4          +5.7        +2.8       +8.9       0           4.9%
=====================  ============  ==========  =========  =========  ==========  =====

Setup is at the slow corner and hold at the worse of the two corners, in
ps. Sign-off (SO) figures of sp-eco-4 and sp-eco-5 come from runs with
``--only slack,electrical,structure,clocks``; sp-eco-6 and sp-eco-7 had
full runs. sp-eco-4 failed the port buffer check on ``twid_in[257]``; the
later runs pass electrical, and the slew of every test-enable pin is within
0.32 ns at the slow corner. sp-eco-7 has 44,258 cells (8,179 um2 with the
RAMs, 62% of the core) and routes with no router violation.

Sign-off of sp-eco-7
--------------------

``flock /var/cache/falaise-ntt/signoff.lock signoff run
signoff/ntt_stage_pair.toml -j 3 --record --out build/sp_s2/full2`` (43
minutes) passed::

    SIGNOFF PASS ntt_stage_pair: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +2.8 ps at the slow corner, hold +8.9 ps at the fast
corner and +18.0 ps at the slow one, clock latency 309 ps, port skew
15.2 ps, 102.6 mW on the workload and 0.40% static drop (the RAMs'
power is the configuration's 1.5 mW each, so both are estimates), 0 router
and 0 DRC violations. ``runs/signoff.csv`` holds its row. The scan shift
simulation passes on the same layout (``make scan-shift-ntt_stage_pair
SCAN_STAGE=6_final``: 8 chains of 893 flops), as does the floorplan check
of its placement.

Not checked or still thin
-------------------------

- Setup keeps 2.8 ps in sign-off, on the twiddle inputs, whose budget
  keeps 78% of the period for the top's 500 um of wire.
- The cause of the 7 ps between the flow's and sign-off's twiddle input
  slack is not known.
- The new budgets hold only with the assumptions that ``doc/budgets.rst``
  lists of the entry and the top, which flat timing has not checked yet.
