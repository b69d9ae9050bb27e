Falaise-NTT specification
=========================

Falaise-NTT is the number-theoretic transform engine of one HBM3 pseudo-channel of the accelerator.
It computes negacyclic forward (Cooley-Tukey) and inverse (Gentleman-Sande) transforms of 256 to
65,536 points on 28-bit prime moduli, four coefficients a cycle at 1.4 GHz in ASAP7. The inverse is
not scaled by 1/N; that happens downstream. We follow the hybrid dataflow of "Hermes: A Unified
High-Performance NTT Architecture with Hybrid Dataflow" (sections 4.1 and 4.2): a pipelined 256-point
partial transform of eight stages with two butterflies a stage, used once for 256 points and twice
for longer transforms, with an on-chip scratchpad between the passes. What is seen at the ports is
specified in ``interface.rst``.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - instances
     - contents
   * - ``falaise_ntt``
     - 1
     - 32 scratchpad banks, bus stations, edge FIFOs, hold and reset distribution
   * - ``ntt_stage_pair``
     - 4 (``u_stage_pair0`` to ``u_stage_pair3``, west to east)
     - two stages, four butterflies, two delay lines (64x64 two-port), four twiddle RAMs (128x64 two-port)
   * - ``ntt_entry``
     - 1 (``u_entry``)
     - sequencer, bank map, bank switches, SEC-DED, input FIFO

There are 56 macros: 32 ``fakeram7_2048x39``, 16 ``fakeregfile_128x64`` and 8 ``fakeregfile_64x64``.
Each sits behind a wrapper (``ntt_ram_bank``, ``ntt_ram_twiddle``, ``ntt_ram_delay``), as do the clock
gates (``ntt_clock_gate``). We use our own simulation model for each macro, because the kit's regfile
models have other ports and its bank model ORs each write into the old word.

RTL freeze
----------

The RTL of both sizes is frozen at commit 05455c3. From there an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that reason. At the freeze we
deliver the bus plan (``bus_plan.rst``), the partition budgets (``budgets.rst``), the frozen
latencies (``interface.rst``, Latencies) and each level's areas and outline (``floorplan.rst``,
Areas and outlines), from which the outline can join the specification's limits.

Size
----

The size parameter ``BUTTERFLIES`` (butterflies per stage) is 2, and every level also builds at 1
(define ``NTT_BUTTERFLIES=1``). It cannot go higher, because the ports carry four coefficients a
cycle. The plan expected about 310,000 placed cells. The runs give far less, and we add no logic to
reach a size.

.. list-table:: Cells at BUTTERFLIES = 2
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - placed
     - run
   * - ``ntt_stage_pair``
     - 65,000
     - 36,505
     - 39,114
     - sp-place-5
   * - ``ntt_entry``
     - 30,000
     - 25,946
     - 32,215
     - en-place-3
   * - ``falaise_ntt``, own logic
     - 20,000
     - about 10,600
     -
     - top synthesis with the partitions as black boxes

With four stage pairs the whole design is near 200,000 cells.

Size 1
~~~~~~

At ``BUTTERFLIES`` = 1 each stage has one butterfly and one twiddle RAM, and a block takes 128 beats
of two lanes, so a frame is 128 advance cycles and the streams run at half rate. The ports keep their
widths: the entry splits each coefficient beat into two chain beats and each twiddle beat into two
steps of two pairs, and the top joins two chain beats into one output beat. ``interface.rst`` gives
what the ports see. The orders at each stage input are:

.. list-table:: Position bits at each stage input, BUTTERFLIES = 1
   :header-rows: 1

   * - stage
     - l0
     - c6 c5 c4 c3 c2 c1 c0
   * - 0 (chain entry)
     - p7
     - p5 p3 p1 p0 p2 p4 p6
   * - 1
     - p6
     - p5 p3 p1 p0 p2 p4 p7
   * - 2
     - p5
     - p6 p3 p1 p0 p2 p4 p7
   * - 3
     - p4
     - p6 p3 p1 p0 p2 p5 p7
   * - 4
     - p3
     - p6 p4 p1 p0 p2 p5 p7
   * - 5
     - p2
     - p6 p4 p1 p0 p3 p5 p7
   * - 6
     - p1
     - p6 p4 p2 p0 p3 p5 p7
   * - 7 (chain exit)
     - p0
     - p6 p4 p2 p1 p3 p5 p7

Between the two stages of pair q, l0 is exchanged with c_q in flops (a delay of 1, 2, 4 or 8 beats,
plus a register). After pairs 0, 1 and 2, l0 is exchanged with c_(6-q) through the two 64x64 RAMs
(64, 32 or 16 words of one lane). The pair latencies are then 84, 53, 39 and 26 cycles, the chain
exit latency 206, and the frame counts follow from the same formulas as at size 2 (lead-in 1,
direction gap 2, loop gap 2, flush 3).

Forward stage 7 and inverse stage 0 need 128 pairs a block, which fill their RAM. Their pair for beat
j is kept at address j (c6 selects the half) and is rewritten for the next block one cycle after it
was read, so these stages need no page toggle. Every other stage has at most 64 pairs a block and
keeps the two pages of size 2. Slot 0 of a step feeds the 128-pair stage, and slot 1 the other seven
stages by the packing rule. Because the 128-pair stage's window closes two steps later, the twiddle
bus takes the new direction at DIR_FLIP_OFFSET = TWID_READ_OFFSET[7] = 198 cycles after the old
direction's last launch. Stage 7 then still reads the last inverse block's one pair at {page, 0}
until cycle 325, while the forward schedule writes all of its 128 addresses. The 128-pair schedule
therefore writes only while its stage reads beats of its own direction. Stage 0 ends its inverse
reads at cycle 129. After a forward block, stage 7's one inverse pair is written at stream phase 8
of the next frame, when the forward block has already read addresses 0 and 64 (the size-1 runs
``fwd256_inv256`` and ``fwd65536_inv256``).

.. list-table:: Cells at BUTTERFLIES = 1, trial synthesis
   :header-rows: 1

   * - level
     - synthesized at 1
     - at 2, same run
     - change
   * - ``ntt_stage_pair``
     - 18,891
     - 37,147
     - -49%
   * - ``ntt_entry``
     - 20,200
     - 26,158
     - -23%
   * - ``falaise_ntt``, own logic
     - 14,228
     - 14,262
     - 0%
   * - whole design
     - 109,992
     - 189,008
     - -42%

Both columns come from a trial synthesis of each level at each size with the flow's synthesis
script and settings (``SYNTH_DEFINES=NTT_BUTTERFLIES=1`` at size 1) on the same constraints, the
top's with its partitions as black boxes and without their timing views. The stage pair halves,
because its butterflies, twiddle RAMs and lane registers do. The entry keeps its full-width input
buffers and all 32 bank ports, and the top keeps its banks, stations and ports, so the design as a
whole loses about 40%, as the requirements expect. The estimated worst setup slack of the size-1
stage pair is -12.7 ps, on the butterfly's quotient product as at size 2 (-25.7 ps), and that of the
entry +21.7 ps. No size-1 level has been placed.

Data flow
---------

A pass streams blocks of 256 coefficients, 64 beats of four 28-bit lanes, through the chain of eight
stages. Each stage pair holds two stages. Stage k of the chain always pairs the block positions that
differ in bit 7 - k, so the same chain serves both directions and both passes. A per-block mode mask
puts the stages that a pass does not need into swap mode, which passes both inputs unchanged with the
same latency.

* Forward, pass 1: block j holds elements j + (N/256) m at position m and runs all eight stages, which
  are the transform's first eight stages.
* Forward, pass 2: block b holds elements 256 b + m at position m. The last n - 8 chain stages do the
  transform's remaining stages, the others swap.
* Inverse, pass 1: block b holds elements 256 b + m at position rev8(m) and runs all eight stages.
* Inverse, pass 2: block j holds elements j + (N/256) w + 256 u (u < N/256, w < 65,536/N) at position
  rev8(u + (N/256) w). The first n - 8 chain stages pair element bits 8 and up, the others swap.
* A 256-point transform is pass 1 alone, and its results leave at once.

Pass-1 results of a longer transform return from the chain's east end to the scratchpad, and pass 2
reads them back. The reference model (``model/engine.py``) runs every length in both directions this
way, block by block, and matches the plain transform.

Butterfly
~~~~~~~~~

The butterfly is Shoup's modular multiplier with the precomputed pair (w, w' = floor(w 2^32 / q)).
The forward computes (a + t, a - t) with t = w b mod q, and the inverse (a + b, w (a - b) mod q).
Outputs are fully reduced into [0, q), so every correct implementation gives the same bits. The
pipeline is BFLY_LATENCY = 8 cycles in every mode:

* Stage 1 forms the inverse's a - b and a + b - q, and stage 2 wraps them into [0, q) and selects
  the multiplicand. Swap mode zeroes the multiplicand and passes b as an extra product row.
* Stage 3 reduces w' b and w b to a few carry-save rows. Partial products below column 27 are left
  out of the quotient, so the quotient Q is exact or one short and its adder in stage 4 is 33 bits wide.
* Stages 5 and 6 reduce w b - Q q to two rows and resolve it. The remainder r lies in [0, 3q).
* Stage 7 forms r, r - q and r - 2q side by side and keeps the first that is not negative; it also
  prepares a + q and a - q for the forward.
* Stage 8 forms the forward's sum and difference, each fully reduced.

Stream order and reorder
~~~~~~~~~~~~~~~~~~~~~~~~

Within a stage pair the first stage's butterflies take lanes (0, 1) and (2, 3). Lanes 1 and 2 are
exchanged by wiring, which gives the second stage its pairs. Between pairs q and q + 1
(q = 0, 1, 2) two position bits move from the beat count into the lanes: lane bit l0 is exchanged with
beat bit c_q in flops (a delay of 2^q beats), and lane bit l1 with beat bit c_(5-q) in a delay
commutator of two 64x64 two-port RAMs (32, 16 or 8 words). Stage 2q's line delays lanes 2 and 3
before the switch and stage 2q + 1's delays lanes 0 and 1 after it. The last pair does no exchange.

.. list-table:: Position bits held by the lane and beat bits at each stage's input
   :header-rows: 1

   * - stage
     - l1 l0
     - c5 c4 c3 c2 c1 c0
   * - 0
     - p6 p7
     - p4 p2 p0 p1 p3 p5
   * - 1
     - p7 p6
     - p4 p2 p0 p1 p3 p5
   * - 2
     - p4 p5
     - p7 p2 p0 p1 p3 p6
   * - 3
     - p5 p4
     - p7 p2 p0 p1 p3 p6
   * - 4
     - p2 p3
     - p7 p5 p0 p1 p4 p6
   * - 5
     - p3 p2
     - p7 p5 p0 p1 p4 p6
   * - 6
     - p0 p1
     - p7 p5 p3 p2 p4 p6
   * - 7
     - p1 p0
     - p7 p5 p3 p2 p4 p6

The chain's exit order is the stage 7 row. Lane l0 is always the bit that the stage pairs, and lane
l1 is the butterfly number b.

Twiddle pages and the stream
----------------------------

Each butterfly owns a 128x64 two-port RAM with two 64-entry pages. A stage reads one page for the
current block and writes the other from the stream for the next one, and the pages swap every frame
at the stage's own window boundary. Following the twiddle arrangement of the reference paper
(section 4.4), pairs that both butterflies need are written to both pages, and the others only to the
page of the butterfly that uses them.

Forward stage k needs 2^k pairs a block and inverse stage k needs 2^(7-k). The group g of a butterfly
is p7..p(8-k) in the forward and rev8(p) >> (k + 1) in the inverse. At forward odd k and inverse even
k the group's lowest bit is l1, so butterfly b takes only groups with g mod 2 = b, at page address
g >> 1; otherwise both butterflies take every group at address g. The read address is then a fixed
selection of beat bits:

.. list-table:: Page read address, most significant bit first
   :header-rows: 1

   * - stage
     - forward
     - inverse
   * - 0
     - 0 (one pair)
     - c3 c2 c4 c1 c5 c0, split
   * - 1
     - 0, split (one pair each)
     - c3 c2 c4 c1 c5 c0
   * - 2
     - c5 c0
     - c3 c2 c4 c1, split
   * - 3
     - c5 c0, split
     - c3 c2 c4 c1
   * - 4
     - c5 c0 c4 c1
     - c3 c2, split
   * - 5
     - c5 c0 c4 c1, split
     - c3 c2
   * - 6
     - c5 c0 c4 c1 c3 c2
     - 0, split (one pair each)
   * - 7
     - c5 c0 c4 c1 c3 c2, split
     - 0 (one pair)

A block needs 255 pairs, so the 256-bit stream of four pairs a beat delivers a block's pairs in 64
beats. Slots 0 and 1 feed the 128-pair stage (forward 7, inverse 0), slot 2 the 64-pair stage
(forward 6, inverse 1), and slot 3 the other six stages (63 pairs) by a fixed packing table. Each RAM
takes at most one write a beat. ``interface.rst`` gives the stream order, and
``model/schedule.py`` generates it.

With the present read offsets the packing rule gives this slot-3 table (stream phase u mod 64,
then the stage and its groups in order). ``python3 -m model.check --tables`` prints it for the
package's offsets.

.. list-table:: Slot 3 by stream phase
   :header-rows: 1

   * - direction
     - phases: stage, groups
   * - forward
     - 0-2: 5, 29-31; 3-10: 4, 8-15; 11-18: 3, 0-7; 19-22: 2, 0-3; 23-24: 1, 0-1; 25: 0, 0;
       26: unused; 27-34: 4, 0-7; 35-63: 5, 0-28
   * - inverse
     - 0-20: 2, 11-31; 21-36: 3, 0-15; 37-44: 4, 0-7; 45-48: 5, 0-3; 49-50: 6, 0-1; 51: 7, 0;
       52: unused; 53-63: 2, 0-10

The stream is consumed in lockstep, one beat for every advance cycle. Each stage pair registers it
once at its input and writes its pages one cycle later, and it derives the page writes from its
position strap, the direction bit of the twiddle bus and the frame-start bit. The read offsets of the
stages (TWID_READ_OFFSET, from the entry's chain output register) fix the windows.

The direction bit of the twiddle bus flips DIR_FLIP_OFFSET advance cycles after the old direction's
last block launched, that is after beat 0 of that block was in the entry's chain output register.
When a flush or a reset lies between the two directions, it flips in the first advance cycle of the
new transform's lead-in.

Sequencer and frames
--------------------

The entry launches a block only at a frame boundary (every 64 advance cycles) and takes configuration
beats only there. The frame sequence follows from the configurations alone:

* A transform on an empty chain (after reset or a flush), in either direction, gets LEAD_IN_FRAMES
  empty frames, so that its first block's early-stage pages are loaded.
* A transform of the other direction on a chain that is not empty gets DIR_GAP_FRAMES empty frames,
  because the stream cannot carry forward stage 7 and inverse stage 0 (128 pairs a block each) in one
  window.
* Pass 1 takes N/256 frames. Longer transforms then wait LOOP_GAP_FRAMES, so that every pass-1 result
  is in the scratchpad, and run pass 2 in N/256 frames.
* A flush is FLUSH_FRAMES empty frames, long enough for every block in the chain to leave.

Empty frames still consume the twiddle stream. With no next configuration the engine holds, and the
last blocks wait in the chain until the next transform or a flush moves them out. Because the early
stages' windows open before a block is launched, the last LEAD_IN_FRAMES frames of a transform already
carry pairs for the configuration after it. The twiddle source must know that configuration by then,
and where the system cannot decide in time it sends a flush first, which gives the next transform its
own lead-in. The sequencer sends with each beat the modulus, direction, final-pass
flag, mode mask, block-start and last-block bits, which travel through every stage. All of them
except block-start are constant over each frame, empty frames included, and block-start is 1 on beat 0
of every frame.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - derivation
   * - clock
     - a pseudo-channel moves 5.6 Gb/s on 32 pins, 179.2 Gb/s, which is one 128-bit beat at 1.4 GHz
   * - transform time
     - 2 x 65,536 coefficients / 4 a cycle = 32,768 cycles, plus the loop gap of 64 x LOOP_GAP_FRAMES;
       with 3 frames 32,960 cycles (23.5 us), against the limit of 33,280 cycles (8 frames)
   * - chain exit latency
     - CHAIN_EXIT_LATENCY = 141 advance cycles from the entry's chain output register to stage pair 3's
       output register (pair latencies 52, 37, 31 and 17, and the four links)
   * - lead-in
     - ceil((66 - min TWID_READ_OFFSET) / 64) = ceil(64 / 64) = 1 frame
   * - direction gap
     - ceil((max - min TWID_READ_OFFSET) / 64) = ceil(131 / 64) = 3 frames (192 cycles); the twiddle
       bus takes the new direction DIR_FLIP_OFFSET = 131 cycles after the old direction's last launch,
       when stage 7's last window has closed and 61 cycles before the new direction's first one opens
   * - flush
     - ceil(CHAIN_EXIT_LATENCY / 64) + 1 = 4 frames, 256 twiddle beats
   * - loop gap
     - the last pass-1 beat is written RETURN_LATENCY = 4 cycles after it reaches stage pair 3's output
       register, at launch + 63 + 145, and the first pass-2 read leaves the bank port register
       READ_LATENCY = 7 cycles before its launch; ceil((141 + 4 + 7 - 2) / 64) = 3 frames, which leaves
       41 cycles between the last write and the first read
   * - scratchpad
     - 32 banks x 2,048 words = 65,536 words, one transform; 4 banks active a cycle
   * - twiddle stream
     - 255 pairs a block in 64 beats of 4 slots, one slot phase spare
   * - return bus
     - 5 registers from stage 7's output register to the bank write, against a limit of 7
   * - twiddle bus
     - page write at the fifth edge from the west pin, against a limit of 6

The values above are those of the ``STAGE PAIR SCHEDULE`` and ``SEQUENCER SCHEDULE`` sections of
``rtl/ntt_pkg.sv``. The model reads them from there, prints where each constant came from, and checks
the frame counts against these formulas. It also replays the scratchpad's write and read edges for
back-to-back transforms of mixed lengths and directions, and finds one access a bank an edge and every
read after its write, while a loop gap one frame shorter fails.

Scratchpad and bank map
-----------------------

The scratchpad has 32 single-port banks of 2,048 words of 39 bits: 32 data bits (the coefficient,
zero-extended) and a 7-bit Hsiao SEC-DED code. Pass 1 writes the four lanes of each exit beat into four
banks, and pass 2 reads four banks a beat in entry order. The conflict-free placement follows the idea
of the reference paper's on-chip fragmentation (section 4.3): one map for every length and direction,

* bank[4:2] = e[4:2],
* bank[1:0] = e[1:0] xor e[3:2] xor e[5:4] xor ... xor e[15:14] (all eight two-bit fields of e),
* row = e[15:5].

The map is a bijection, because e[1:0] follows from the bank bits and the other fields. In every beat
the four accesses differ in exactly two element bits, one even and one odd: the forward writes bits
n - 7 and n - 8 and reads bits 7 and 6, the inverse writes bits 7 and 6 and reads bits 9 and 8 (bits 8
and 1 at N = 512). The even bit changes bank bit 0 and the odd one bank bit 1 through the fold, so the
four banks differ. The model checks every beat of every length, direction and pass, and shows that the
check fails for bank = e[4:0]. The RTL asserts it.

Bank switches are 4-to-32 write and 32-to-4 read crossbars in the entry, with registered per-bank
ports. The read crossbar selects each lane's word inside each field row first and joins the two rows
at its output register. Inside a row its first gates take three banks each (the row's last bank alone), in the order in
which the banks' pins stand along the entry's edges, so that every first gate joins banks at one or two
neighbouring heights (``floorplan.rst``). The loop gap keeps a transform's pass-2 reads after all its pass-1 writes, and the next
transform's pass-1 writes arrive after its last pass-2 read, so a bank never sees two requests in a
cycle.

SEC-DED
~~~~~~~

The code is Hsiao (39,32): each data bit has a distinct weight-3 column of the 7 check bits (the 35
weight-3 columns in lexicographic order without 0-1-2, 0-3-4 and 1-5-6, which balances the rows to 13
or 14 ones), and each check bit a unit column. ``model/secded.py`` holds the matrix. A zero syndrome is
clean; a unit or data column is corrected; anything else is uncorrectable. A pass-2 coefficient feeds
every output of its block, so the flags are sticky per block: the entry ORs them over the block's 256
reads and sends them, with the transform's protocol flag, to the output station, which sets them on
all 64 output beats of the block. The status of a final-pass block is sent in the clock cycle after
the first advance cycle that follows the one in which its last beat entered the entry's chain output
register (from release 1.1, one clock cycle later). The top queues it and pops it after the block's
last output beat.

Range check
~~~~~~~~~~~

From release 1.1 the entry also flags a transform with a coefficient that is not below its q. Each
pass-1 beat is compared lane by lane with the modulus in the chain output register, where both are
registered and lie together at the slice's north edge. A hit flags the status of its own block and,
through a sticky bit, of every later block of the transform. The status of the transform's last block
clears the sticky bit. The compare takes a cycle of its own, so the block status leaves one cycle
later than in 1.0, well ahead of the block's output beats. The change went in as a functional ECO on
the released layout (``eco_range_check.rst``).

Hold and advance
----------------

One engine-wide advance enable moves the data path. The entry derives it from the input FIFOs
(coefficients in pass-1 frames, twiddles always), the output FIFO's credit and the sequencer, and sends
it registered to the top. The top registers it again once for each region (each half-field, each stage
pair and the east station), every bank station and partition registers it once more, and the entry
delays its own copy to the same depth, so every register and RAM port stops in the same cycle. Clock
gates apply it with enable = advance or reset, so that a reset reaches registers during a hold. Every RAM's read data are valid only in the cycle after an enabled read, as the kit's
models behave (the Liberty does not say otherwise). Each wrapper therefore keeps the word of a read
issued just before a hold in a capture register that the hold does not stop, and the pipeline takes it
from there when the engine advances again. The edge FIFOs and the handshakes are not gated. The output FIFO is sized so that
everything that the chain can deliver after the hold is raised still fits.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the south pin, once in each region of the
die and once in every level, so the logic of every level is in reset after the same edge
(RESET_DEPTH = 3, counted from the first edge that samples rst_n low). The regions are the west edge
with the west half-field, the east half-field, the entry, each stage pair and the east edge, so no
hop of the tree crosses more than about half the die. It must last at least 16 cycles. The ports
close from their region's register at the same edge, and ``interface.rst`` gives their behaviour
edge by edge. Reset clears every FIFO, the sequencer, the
frame phase and the valid bits of the chain, and leaves RAM contents. No port accepts or presents a
transfer while the logic behind it is in reset. After a reset both sources start at the beginning of a
batch, and the first transform gets a lead-in. ``s_twid_tlast`` on the last beat of each flush lets
the entry flag a twiddle stream that has lost its alignment.

Scan
----

Full scan with mux-D flops, stitched by location, with at most 2,500 flops a chain. Each level has its
own chains and ports: 8 per stage pair, 6 in the entry and 4 in the top, 42 in all. The counts were
fixed at first synthesis, which gave about 6,500 flops a stage pair, 10,600 in the entry and 6,700 in
the top, so the longest chains hold about 1,800 flops and leave room for growth. ``scan_en`` drives the clock gates' test enable and keeps RAM
enables off.

Clocking
--------

One clock, ``clk``, enters at the south edge and drives one tree. The top balances the partitions by
the insertion delay of their views, and our own script measures skew and insertion delay flat. The
functional mode runs at 714 ps with 20 ps setup and 8 ps hold uncertainty, and the shift mode at 5 ns
with ``scan_en`` = 1. There are no other clocks and no asynchronous crossings.

Power grid
----------

The top has an M8 and M9 mesh fed from VDD and VSS bump rows at a 50 um pitch, which are the sources
for the IR check. Partitions have their grid up to M6, with pins on M6, joined from the top through M7.
Over the scratchpad field the banks' M4 rails are reached by M5 straps and via stacks from M7. M6
carries no power there, because it is the only west-to-east signal layer over the field. The 3% static
IR limit is shared as 2.5% at the top and 0.5% in the partitions. For the static analysis every bank
draws 3.0 mW, which covers any four active ones, and every two-port RAM 1.5 mW.

Floorplan
---------

The outline is 716.256 x 356.940 um (2.01:1). It was first sized at about 758 x 357 um from the
synthesized areas at 62% utilization in the stage pairs and 60% in the entry, and follows the
partitions' routed widths (stage pair 42.012 um at 62%, entry 30.564 um at 60%, see
``floorplan.rst``). Every partition is as tall as the bank field (333.2 um), so the channels north
and south are 12 um.

* The bank field holds 16 mirrored bank pairs in a west and an east half of four pairs by two rows.
  Each pair is 20.33 + 12 + 20.33 um wide, with both banks' pins facing the shared 12 um channel, where
  the bank-side registers sit. The north row is mirrored so that address and control pins meet at the
  field's centre line.
* The entry is a slice of 30.6 x 333.2 um in the middle of the field, so its bank ports fan out 16 to
  each side and the farthest bank is about 380 um away.
* The four stage pairs are slices of 42.0 x 333.2 um east of the field, chained west to east with
  12 um channels, inputs on their west edge and outputs on their east edge, and their six RAMs in a
  column along one edge with pins facing the logic.
* Inputs are on the west edge, the output on the east, clock and scan on the south.

Bus plan
--------

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - bus
     - width
     - route
     - stations
   * - coefficients in
     - 131
     - west pins, over the west half-field on M6 with repeaters in the pair channels, to the entry
     - west edge register, entry input register
   * - twiddles
     - 256 + 2
     - west pins to the entry, over the east half-field, then split between the north and south
       channels and up each channel between the stage pairs
     - west register (1), entry FIFO (2), entry output (3), stage-pair input (4), page write at edge 5
   * - chain
     - 153
     - entry over the east half-field to stage pair 0, then across the abutting channels
     - each partition's input and output register
   * - return
     - 128 + control
     - stage pair 3's east edge, north channel, over the east half-field to the entry
     - pair 3 output (1), entry input (2), switch (3), bank side (4), write at edge 5
   * - bank ports
     - 32 x 91
     - the entry's west and east edges, over each half-field on M6 into the pair channels
     - entry register, bank-side register
   * - coefficients out
     - 132
     - stage pair 3's east edge to the output FIFO and the east pins
     - output station, FIFO
   * - hold, reset
     - few
     - hold from the entry, reset from the south pin, equal depth to every level
     -

Partitions use M1 to M6, the top signals go up to M7, and M8 and M9 carry power only. M7 is vertical,
so top-level buses cross the stage pairs only north to south, and every west-to-east bus past a stage
pair runs in the north or south channel. A 12 um channel has about 437 tracks on M4 and on M6 for
about 210 wires, and M6 over a half-field about 5,200 tracks for about 1,900 wires.

Reference model and vectors
---------------------------

The model in ``model/`` is written in Python with the standard library only.

* ``python3 -m model.check`` checks the transforms against a plain and a recursive reference for every
  length, runs the block decomposition through the cycle-free chain for every length and direction,
  checks the bank map exhaustively, shows that a conflicting map fails, checks the moduli and checks
  the twiddle stream by rebuilding each block's pages from it. It exits non-zero on any failure.
* ``python3 -m model.selftest`` runs the quick subset in a few seconds.
* ``python3 -m model.vectors`` writes the testbench scenarios into ``tests/cases/``.
* ``--size 1`` runs the checks, and writes a short set of scenarios into ``tests/cases/size1/``,
  at ``BUTTERFLIES`` = 1.

The moduli are the largest and the smallest 28-bit primes with q = 1 mod 2^17 (268,042,241 and
134,348,801), and 265,420,801 and 263,454,721. Each has a primitive 2^17-th root of unity, so every
length works with each.
