Range check ECO
===============

Release 1.1 of Falaise-NTT flags a transform in which a coefficient is not below the transform's
modulus. The change goes in as a functional ECO on the released layout: the RTL, testbench, tests,
constraints and flow scripts of release 1.0 stay as they are, so that ``make`` still rebuilds the
1.0 databases, and the change is a patch and a script in ``eco/range_check/``.

Request
-------

A data beat that the entry takes as a data beat of a transform, in which any lane's coefficient
(bits 32i+27 to 32i) is greater than or equal to that transform's q, sets ``m_coef_tuser[2]`` on
every output beat of that transform, as a misplaced tlast does. Bits 32i+31 to 32i+28 stay ignored,
the transform keeps its schedule, and no port, latency, frame count or throughput changes. A
coefficient of q - 1 flags nothing, discarded beats are not compared, and a configuration beat taken
as data is compared like any other data beat. Both sizes behave alike. Release 1.0 does not flag such
a transform. ``interface.rst`` (Protocol errors) and ``spec.rst`` (Range check) state the rule.

Patch
-----

``eco/range_check/range_check.patch`` applies with ``patch -p1`` to a copy of the sources, which
``make eco-range_check-src`` writes to ``build/eco/range_check/src``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - change
   * - ``rtl/ntt_entry.sv``
     - the range check beside the chain output register, and the block status one register later
   * - ``model/protocol.py``, ``model/schedule.py``, ``model/casecheck.py``
     - the flag of an out-of-range coefficient in the reference model
   * - ``model/check.py``
     - six range cases in the model's protocol self-check
   * - ``model/vectors.py``
     - the scenarios ``range_256``, ``range_512`` and ``range_digits`` at both sizes
       (``--set range_check``)
   * - ``tb/falaise_ntt_tb.sv``, ``tb/README.rst``
     - the run ``+test=range_check`` at either size

The vectors are in ``eco/range_check/tests/cases`` and ``eco/range_check/tests/cases/size1``,
written by the patched generator. ``eco/range_check/tests/cases/README.rst`` lists what each
transform holds. ``range_digits`` walks the compare's digit tree in all four lanes with values that
equal q above one digit and lie one below or above it in that digit, each value at or above q in a
transform of its own. Every gate of the tree, held at 0 or at 1 in one lane of an RTL copy (144
faults at size 2 and 72 at size 1), fails the range run. Without ``range_digits``, 60 and 6 of them
passed (``tb/README.rst`` of the patch).

The check sits where the record's lanes and modulus meet in registers that lie together. Each
pass-1 beat in the chain output register is compared lane by lane with the modulus beside it, and
the hit is registered when the next beat comes in (``range_hit_q``). A sticky bit
(``range_error``) carries it to the transform's later blocks, and the status of the transform's last
block clears it. The entry's block status leaves one register later than in 1.0
(``status_next``), so that the compare has a cycle of its own; the top queues the status and uses it
only after the block's last output beat, hundreds of cycles later. The compare is written as a tree
of 4-bit digits. New registers: ``beat_pass1_q``, ``range_hit_q``, ``range_clear_q``,
``range_error`` and ``status_next[3:0]``.

The check was placed there after five other places failed on the released layout
(``runs/eco_range_check.rst``): in the sequencer, in the launch pipeline's middle stage and at the
chain register's input the compare was either too deep for the cycle across the slice or its wires
had to cross the slice's most crowded band (y 180 to 240 um), where the router did not close.

Script
------

``make eco-range_check`` runs ``eco/range_check/run.sh`` step by step, each keyed by the content of
what it reads:

#. ``src``: the patched copy.
#. ``synth``: synthesis of the patched entry, with delay priced at a derate of 0.4 instead of 0.05,
   since the copied cones can be sized but not rebuilt among locked cells. ``top-synth``: the top's
   own synthesis of the patched sources, for the top's equivalence check.
#. ``cones``: ``scripts/eco_cones.py`` simulates the released and the patched synthesized netlists on
   the same 16,384 random register states and inputs, and names the registers whose next state
   differs or that are new. It writes their fan-in cones from the patched netlist. A cone stops at
   any register and at any signal that the released layout already carries, found by the same
   signature in the released final netlist; that choice is checked by the sign-off equivalence check
   of the final netlist against the patched synthesis.
#. ``entry``: ``eco/range_check/entry_eco.tcl`` on the released ``ntt_entry`` 6_final database with
   the parasitics of its sign-off run (checked against the released DEF's SHA-256):

   * new cells and nets for the cones. A cell that the cones of two registers share is built once
     for each (``eco_cones.py``), so that each copy can stand by its own register. A released
     signal is taken from its copy nearest the new register that reads it, a port's own net never;
   * a released net that the cones read feeds them through a buffer of its own (``eco_isolation``)
     where its worst path has under 30 ps of setup slack or all its pins lie over 20 um from the
     register that reads it. Each such buffer takes the free site nearest its driver before any
     other new cell is placed;
   * the changed registers' inputs move to the new cones; released gates left unloaded are removed;
   * a new register stands among the released registers of its clock gate, at the one nearest the
     mean place of the signals that its cone reads, and takes that register's clock leaf, scan
     enable and place in the scan chain (just ahead of it). The chain output register's gate has
     its leaves at the slice's north edge only, so the four new registers on that gate stand there;
   * the other new cells start at their registers and settle between the pins that they are wired
     to, with the registers and buffers held; the legalizer then takes them to free sites with
     every released cell locked;
   * repair of the new cells and nets only (released cells and nets ``dont_touch``), on placement
     estimates for the nets that are new or whose pins changed and on sign-off's parasitics for the
     rest. The output ports, whose paths are the released cells' alone, are left out of this
     repair. The repair sets apart an end that misses by a large share of the period, so the new
     registers' ends get a longer limit first (``set_max_delay``), taken back 50 ps a step;
   * incremental global route, detailed route of the changed nets (a released net that only gained
     pins keeps its wires), fill, extraction, and a second round of repair and routing where the
     extracted wires leave setup or hold short, with the new nets repaired under 290 ps of slew
     (sign-off allows 320);
   * released cells on paths left with under 3 ps of setup slack, and released drivers of nets
     over 290 ps of slew, take the SLVT cell of the same footprint in place, which changes no pin
     or wire. A released net still over that slew gets a buffer, in a routing round of its own
     (the router had led a launch lane from 122 to 154 um of wire). Where an output port's path
     still misses and both the chain output register's bit and its inverse are tapped, the tap
     behind the inverter goes, and a new inverter in the freed site takes the other tap's signal,
     in a last routing round;
   * counts of the nets handed to the router, of the new nets and of the released nets whose wires
     differ from the start, and the stock flow's final report and GDS merge.
#. ``views``: LEF and Liberty of the ECO'd entry, one corner a session, as the released ones.
#. ``top``: the released top's layout, unchanged, merged again with the released stage pair's GDS and
   the ECO'd entry's.

Frozen table
------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - kept
     - exceptions
   * - ``ntt_entry``
     - ports, pins, pin order, outline, placement, clock tree
     - the released gates that the ECO removes, the new registers as new sinks of the clock tree
       (the filler is taken out and put back, and comes back in the same places under the same
       names)
   * - ``falaise_ntt``
     - ports and netlist, against the released netlist
     - none

The top's final DEF is the released one byte for byte (its SHA-256, edfbed29a051, is that of
clean-1), which keeps every part of its layout. The sign-off command refuses a frozen start that
equals the final layout, so the top's table compares what it can from the released netlist. The
floorplan targets are judged on the 1.0 placed databases, which the ECO does not change, and the
scan targets on the ECO's final netlist.

Before and after
----------------

Sign-off figures of the released entry (its run on the layout of clean-1) and of the ECO'd entry
(run eco-21, ``runs/eco_range_check.rst``). The ECO'd entry misses one goal, the rerouted nets,
and passes every other check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - released
     - eco-21
   * - placed cells
     - 39,512
     - 40,000 (495 added, 7 removed, 67 resized in place to SLVT, none moved)
   * - cell area
     - 6,860.9 um2
     - 6,908.5 um2
   * - setup, slow / fast corner (func)
     - +2.9 / +69.5 ps
     - +2.7 / +67.8 ps
   * - hold, slow / fast corner (func)
     - +24.5 / +7.8 ps
     - +25.2 / +7.8 ps
   * - clock skew
     - 50.0 ps
     - 51.1 ps
   * - power (sustained workload)
     - 29.5 mW
     - 29.9 mW
   * - static IR drop
     - 0.31%
     - 0.31%
   * - wire length
     - 435,557 um
     - 446,145 um
   * - frozen: placement, clock tree, pins, pin order, outline, ports
     - 
     - kept (the new registers as new sinks)
   * - rerouted nets (ECO's count / sign-off's count / goal)
     - 
     - 5,639 / 6,262 / at most 707, missed (``signoff/pending``)
