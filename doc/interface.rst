Interface
=========

Falaise-NTT takes a stream of configuration and coefficient beats, a stream of twiddle pairs, and
returns transformed coefficients. A transform of N = 2^n points (n = 8 to 16) is either a negacyclic
forward transform (Cooley-Tukey, natural order in, bit-reversed order out) or a negacyclic inverse
transform (Gentleman-Sande, bit-reversed order in, natural order out, without the 1/N scaling). All
ports are AXI4-Stream on the single clock ``clk``. The reference model in ``model/`` is the authority
for every value and order given here, and ``tests/cases/`` holds vectors generated from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 1.4 GHz in the functional mode, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 16 cycles
   * - ``s_coef_tdata``
     - in
     - 128
     - configuration beat, or four coefficients (lane i in bits 32i+27 to 32i)
   * - ``s_coef_tuser``
     - in
     - 1
     - 1 marks a configuration beat
   * - ``s_coef_tlast``
     - in
     - 1
     - last data beat of a transform, or the flush beat
   * - ``s_coef_tvalid``, ``s_coef_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``s_twid_tdata``
     - in
     - 256
     - four twiddle pairs, slot s in bits 64s+63 to 64s
   * - ``s_twid_tlast``
     - in
     - 1
     - last twiddle beat of each flush
   * - ``s_twid_tvalid``, ``s_twid_tready``
     - in, out
     - 1, 1
     - handshake
   * - ``m_coef_tdata``
     - out
     - 128
     - four results, lane i in bits 32i+27 to 32i, bits 32i+31 to 32i+28 zero
   * - ``m_coef_tuser``
     - out
     - 3
     - per-block flags: [0] corrected, [1] uncorrectable, [2] protocol error
   * - ``m_coef_tlast``
     - out
     - 1
     - last beat of a transform
   * - ``m_coef_tvalid``, ``m_coef_tready``
     - out, in
     - 1, 1
     - handshake
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42, 42
     - scan chains (see Scan)

A transfer happens in a cycle where tvalid and tready are both 1. The engine never lowers
``m_coef_tvalid`` or changes ``m_coef_tdata``, ``m_coef_tuser`` or ``m_coef_tlast`` while a beat waits
for ``m_coef_tready``. It also accepts inputs whose tvalid falls before a transfer.

Coefficient input
-----------------

A transform is sent as one configuration beat followed by N/4 data beats, with ``s_coef_tlast`` on the
last data beat. A flush is a single configuration beat with the flush flag and ``s_coef_tlast`` = 1,
without data beats.

.. list-table:: Configuration beat (``s_coef_tuser`` = 1)
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 4:0
     - log2 N
     - 8 to 16
   * - 8
     - inverse
     - 0 forward, 1 inverse
   * - 9
     - flush
     - 1 for a flush; the other fields are then ignored
   * - 59:32
     - q
     - modulus, a 28-bit odd value with bit 27 set (2^27 < q < 2^28)
   * - others
     -
     - ignored

Lane i of a data beat holds one coefficient in bits 32i+27 to 32i; bits 32i+31 to 32i+28 are ignored.
Every coefficient must be below q. A larger one gives unspecified results for its transform. From
release 1.1 such a transform is flagged (see Protocol errors); release 1.0 does not flag it. q must
be prime. The engine does not check it, and the results for a composite q are not specified. The
twiddle stream must carry the pairs of that modulus (see Twiddle input).

Data orders
-----------

A transform travels in blocks of 256 coefficients, 64 beats of four lanes. Inside a block a coefficient
has a position p = p7..p0. Beat c = c5..c0 of a block and lane l = l1 l0 hold these position bits:

.. list-table::
   :header-rows: 1

   * - point
     - lane bits l1 l0
     - beat bits c5 c4 c3 c2 c1 c0
   * - coefficient input (entry)
     - p6 p7
     - p4 p2 p0 p1 p3 p5
   * - coefficient output (exit)
     - p1 p0
     - p7 p5 p3 p2 p4 p6

Data beat t of a transform (t = 0 to N/4 - 1) is beat c = t mod 64 of block b = t div 64. With
entry(c, l) and exit(c, l) the positions given by the table, rev8 the reversal of eight bits and
B = N/256, the element index e of each lane is:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stream
     - element index e (0 to N - 1)
   * - forward input
     - e = b + B p, with p = entry(c, l)
   * - forward output
     - e = 256 b + p, with p = exit(c, l)
   * - inverse input
     - e = 256 b + rev8(p), with p = entry(c, l)
   * - inverse output
     - e = b + B (x div B) + 256 (x mod B), with x = rev8(exit(c, l))

The forward input and inverse output index the coefficients in natural order. The forward output and
inverse input index the spectrum in bit-reversed order, element e holding the evaluation at
psi^(2 rev_n(e) + 1), where psi is the primitive 2N-th root of unity of the twiddle stream.

The forward output order is not the inverse input order. In terms of the spectrum index e of block b,
the forward output beat is c5..c0 = e7 e5 e3 e2 e4 e6 and the inverse input beat is
c5..c0 = e3 e5 e7 e6 e4 e2, with lanes l1 l0 = e1 e0 in both. The system reorders between them.

For example, the first beats of a 256-point transform carry these elements, lanes 0 to 3:

.. list-table::
   :header-rows: 1

   * - beat
     - forward input
     - forward output
     - inverse input
     - inverse output
   * - 0
     - 0, 128, 64, 192
     - 0, 1, 2, 3
     - 0, 1, 2, 3
     - 0, 128, 64, 192
   * - 1
     - 32, 160, 96, 224
     - 64, 65, 66, 67
     - 4, 5, 6, 7
     - 2, 130, 66, 194
   * - 2
     - 8, 136, 72, 200
     - 16, 17, 18, 19
     - 16, 17, 18, 19
     - 8, 136, 72, 200

Transforms leave in the order of their configuration beats. The N/4 output beats of a transform
leave as N/256 blocks of 64 beats in block order, with ``m_coef_tlast`` on the last beat.

Frames and advance cycles
-------------------------

The engine moves as a whole. In an advance cycle every stage takes one step and the engine consumes
exactly one twiddle beat. It holds (no advance) when a source it needs is empty, when the output side
has no room, or when it has no configuration to run. A frame is 64 advance cycles, and every
configuration taken fills a fixed number of frames:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration
     - frames, in order
   * - transform on an empty chain, in either direction
     - LEAD_IN_FRAMES, then its passes
   * - transform of the other direction on a chain that is not empty
     - DIR_GAP_FRAMES, then its passes
   * - other transform
     - its passes
   * - passes, N = 256
     - one block frame (pass 1)
   * - passes, N > 256
     - N/256 block frames (pass 1), LOOP_GAP_FRAMES, N/256 block frames (pass 2)
   * - flush
     - FLUSH_FRAMES

The chain is empty after a reset and after a flush. Pass-1 frames take one data beat each advance
cycle, so the coefficient input can hold the engine only there. The frame counts are the constants
of the ``SEQUENCER SCHEDULE`` section of ``rtl/ntt_pkg.sv``. The sequence of frames, and so the
twiddle stream, depends only on the sequence of configurations taken, never on the timing of the
inputs or the output.

After a transform the engine holds until the next configuration arrives, and the transform's last
blocks wait in the chain until then. A flush drains them, so a flush is the only way to make sure that
every earlier result leaves.

Twiddle input
-------------

Each slot carries one Shoup pair {w', 4'b0, w}: w (28 bits) in bits 27:0 and w' = floor(w 2^32 / q)
in bits 63:32. Beat u of the twiddle stream is consumed in advance cycle u after the reset, whatever
the frames hold. Filler slots and beats are zero.

Chain stage k (k = 0 to 7) reads its pair for beat i of a block launched in advance cycle L
(a multiple of 64) in cycle L + TWID_READ_OFFSET[k] + i, from a page that was written from stream
beats u in the window L + TWID_READ_OFFSET[k] - 66 <= u < L + TWID_READ_OFFSET[k] - 2. A stage takes
from each window the 2^k (forward) or 2^(7-k) (inverse) pairs of its groups:

.. list-table::
   :header-rows: 1

   * - slot
     - forward
     - inverse
   * - 0
     - stage 7, groups 0, 2, 4, ..., one a beat
     - stage 0, groups 0, 2, 4, ...
   * - 1
     - stage 7, groups 1, 3, 5, ...
     - stage 0, groups 1, 3, 5, ...
   * - 2
     - stage 6, groups 0 to 63
     - stage 1, groups 0 to 63
   * - 3
     - stages 5, 4, 3, 2, 1, 0 packed
     - stages 2, 3, 4, 5, 6, 7 packed

Slots 0 to 2 give group j, or 2j and 2j + 1, on beat j of the window. Slot 3 is shared by the packing
rule: the stages are taken in the order of the table, and each walks its window from its first beat,
taking every stream phase (u mod 64) that no earlier stage took until it has all its groups, in
increasing group order. 63 of the 64 phases are used. ``python3 -m model.check --tables`` prints the
resulting phase table for the package's offsets.

The group g of a pair and its value are:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - stage k, pass
     - group g (position bits)
     - w (rev_n is the n-bit reversal)
   * - forward, pass 1
     - p7 .. p(8-k)
     - psi^rev_n(2^k + g)
   * - forward, pass 2
     - p7 .. p(8-k)
     - psi^rev_n(2^s + 2^k b + g), s = n - 8 + k, for k >= 16 - n
   * - inverse, pass 1
     - (rev8(p)) >> (k + 1)
     - psi^-rev_n(N/2^(k+1) + 2^(7-k) b + g)
   * - inverse, pass 2
     - (rev8(p)) >> (k + 1)
     - psi^-rev_n(N/2^(k+9) + (g mod 2^(n-9-k))), for k < n - 8

Here b is the block number within the pass, and a 256-point transform has only pass 1. In swap-mode
stages (forward pass 2 below stage 16 - n, inverse pass 2 from stage n - 8 on) the pairs are not used
and are sent as zero, as are slots whose window holds no block. The model takes psi as
g^((q-1)/2^17) raised to the power 65,536/N, with g the smallest primitive root of q, and the vectors
use that choice. The engine itself works with any primitive 2N-th root of unity psi of the prime q
for which the stream is consistent.

Each window serves the block that enters the stage next. Because the windows of a block's early
stages open before the block is launched, the last frames of a transform carry pairs of the first
blocks of the configuration after it. The twiddle source must therefore know the next configuration
before it sends the last LEAD_IN_FRAMES frames of the previous transform. A transform that is not
known by then must be preceded by a flush. The flush gives it a lead-in, and the stream positions that
would have served it carry zero.

A flush consumes exactly FLUSH_FRAMES x 64 twiddle beats. ``s_twid_tlast`` must be 1 on the last of
them and 0 on every other beat of the stream. A mismatch is a twiddle alignment error (see Protocol errors).

Output and flags
----------------

The engine applies per-block flags to every output beat of a block. ``m_coef_tuser[0]`` is set when at
least one scratchpad word read by the block's pass 2 had a corrected single-bit error, and
``m_coef_tuser[1]`` when at least one had an uncorrectable error. Both can be set. The values of a block
with ``m_coef_tuser[1]`` = 1 are not specified. A 256-point transform does not use the scratchpad and
never sets them. ``m_coef_tuser[2]`` marks a protocol error, for the whole transform or from a block on
(see below).

Latency and throughput
----------------------

A block launched in advance cycle L has beat 0 loaded into the entry's chain output register by the
edge that ends cycle L, and beat c into stage pair 3's output register by the edge that ends advance
cycle L + CHAIN_EXIT_LATENCY + c. A final-pass beat loaded there is on ``m_coef_tdata``
OUTPUT_LATENCY (3) edges later if the output FIFO is empty, and the beats then leave as
``m_coef_tready`` allows. The block launches follow from the frame table above.

Back to back in one direction, with both sources and the sink always ready, a transform of N > 256
points takes (2N/256 + LOOP_GAP_FRAMES) x 64 cycles, so 32,768 + 64 x LOOP_GAP_FRAMES cycles at
65,536 points. Alternating directions add DIR_GAP_FRAMES x 64 cycles a transform. A 256-point
transform takes 64 cycles when the next configuration and the data beat after it are both in the
input FIFO at the frame boundary, and otherwise waits for them. The data beat is not needed when the
next configuration is a flush or of the other direction. A 256-point transform needs 65 input beats
(its configuration and 64 data beats), so a long run of them at one input beat a cycle takes 65
cycles a transform.

Latencies
---------

The values below are those of the ``STAGE PAIR SCHEDULE`` and ``SEQUENCER SCHEDULE`` sections of
``rtl/ntt_pkg.sv`` and of ``make check-latency`` on the present netlists. They are frozen with the
RTL (commit 05455c3). A change to any of them would change the twiddle stream, the frame counts or the
output timing that a source and the sink must follow. All are in advance cycles unless
the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - constant
     - value
     - meaning
   * - ``CHAIN_EXIT_LATENCY``
     - 141
     - pass latency, from a beat in the entry's chain output register to the same beat in stage pair
       3's output register
   * - ``PAIR_LATENCY``
     - 52, 37, 31, 17
     - input register to output register of stage pairs 0 to 3
   * - ``BFLY_LATENCY``
     - 8
     - one butterfly stage, in every mode
   * - ``TWID_READ_OFFSET``
     - 2, 10, 55, 63, 93, 101, 125, 133
     - from a block's launch to the page read for its beat 0 in chain stages 0 to 7
   * - ``DIR_FLIP_OFFSET``
     - 131
     - from the old direction's last block launch to the twiddle beat whose direction bit changes
   * - ``LEAD_IN_FRAMES``
     - 1
     - frames before a transform on an empty chain
   * - ``DIR_GAP_FRAMES``
     - 3
     - frames before a transform of the other direction on a chain that is not empty
   * - ``LOOP_GAP_FRAMES``
     - 3
     - frames between pass 1 and pass 2
   * - ``FLUSH_FRAMES``
     - 4
     - frames of a flush
   * - ``RETURN_LATENCY``
     - 4
     - from a pass-1 beat in stage pair 3's output register to its bank write edge
   * - ``READ_LATENCY``
     - 7
     - from the entry's bank port register to its chain output register
   * - ``RESET_DEPTH``
     - 3
     - the clock edge after which the logic behind every port is in reset, counting the first edge
       that samples ``rst_n`` low as edge 1
   * - ``OUTPUT_LATENCY``
     - 3
     - clock edges from the one that loads a beat into stage pair 3's output register to the one that
       puts it on ``m_coef_tdata``, with the output FIFO empty
   * - return bus registers
     - 5 (limit 7)
     - from stage 7's output register to the bank write, the write edge counted
   * - twiddle bus registers
     - 5 (limit 6)
     - from the ``s_twid_tdata`` pin to the twiddle page write, the write edge counted

With these values, back-to-back 65,536-point transforms of one direction take (512 + 3) x 64 = 32,960
cycles each, and alternating directions add 192 cycles a transform.

Protocol errors
---------------

The entry keeps its schedule aligned with the twiddle stream whatever the coefficient input carries.
After a valid transform configuration it takes exactly N/4 beats as data. When it expects a
configuration it discards data beats, and it discards configuration beats whose fields are out of range.
The twiddle stream must follow the configurations that the engine takes, as listed in the second
column.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - input
     - engine
     - flag (``m_coef_tuser[2]``)
   * - tlast on a data beat before the last one
     - takes N/4 data beats as usual
     - every beat of the transform
   * - tlast missing on the last data beat
     - takes N/4 data beats; later beats up to the next configuration are discarded
     - every beat of the transform, and of the next one if a beat was discarded
   * - tlast on a transform's configuration beat
     - runs the transform
     - every beat of the transform
   * - data beat while a configuration is expected
     - discards it
     - every beat of the next transform taken
   * - configuration beat among the N/4 data beats
     - takes it as a data beat (its lanes are coefficients)
     - every beat of the transform
   * - log2 N outside 8 to 16, or q even or outside 2^27 to 2^28
     - discards the configuration beat (no frames); its data beats are discarded as above
     - every beat of the next transform taken
   * - flush beat with tlast = 0
     - runs the flush
     - every beat of the next transform taken
   * - ``s_twid_tlast`` differs from the rule above
     - runs on
     - every beat of every final-pass block launched in a frame that ends at or after the mismatch, until reset
   * - a coefficient (bits 32i+27 to 32i) not below the transform's q in a beat taken as data
       (release 1.1 on; 1.0 does not flag it)
     - takes N/4 data beats as usual
     - every beat of the transform

A flag owed to the next transform survives flushes. Data of a flagged transform are computed from the
beats taken and are still specified, except where a coefficient is not below q.

The coefficient check compares the four lanes of every beat that is taken as data, a configuration beat
taken as data included, with the q of the transform that it belongs to. A coefficient of q - 1 passes.
Bits 32i+31 to 32i+28 are not compared, and discarded beats are not compared. At ``BUTTERFLIES`` = 1
the four lanes of a beat are compared when the beat is taken, as at 2.

Hold
----

The hold stops every pipeline register, delay line, twiddle page and scratchpad port of the data path
in the same cycle. It does not stop the ports.

.. list-table::
   :header-rows: 1

   * - port
     - during a hold
   * - ``s_coef_tready``
     - 1 while the input FIFO has room
   * - ``s_twid_tready``
     - 1 while the twiddle FIFO has room
   * - ``m_coef_tvalid``
     - 1 while the output FIFO holds a beat

The engine holds in a cycle when the twiddle FIFO is empty, when it is in a pass-1 frame and the
coefficient FIFO is empty, when the output FIFO may not have room for what the chain can still
deliver, or when it waits for a configuration at a frame boundary.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - coefficient input
     - configuration and data beats share one ordered stream; the rules above decide their roles
   * - scratchpad banks
     - the four accesses of a beat go to four different banks (see the specification's bank map); all
       pass-1 writes of a transform precede its first pass-2 read, and its last pass-2 read precedes the
       next transform's first pass-1 write, so a bank never sees a read and a write in one cycle
   * - twiddle pages
     - a stage writes the page that it does not read; the pages swap at the window boundary
   * - delay lines
     - one write and one read a cycle, never to the same word
   * - output
     - blocks leave in launch order and transforms in configuration order; flags travel with their
       block
   * - reset and hold
     - reset wins; it reaches every register during a hold
   * - reset and a transfer
     - no transfer is taken or presented while the logic behind the port is in reset

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. It must stay low for at least 16 cycles. Edges
are counted here from the first one that samples rst_n low, which is edge 1. The pin register feeds
one register in each region of the die, and every level registers that once more, so the logic
behind the ports is in reset after edge RESET_DEPTH (3: pin, regional and local registers) in every
level. The ports close from their region's register at that same edge, so a port takes or presents
its last transfer while the logic behind it is still out of reset. The 16 cycles cover that
pipeline, the hold distribution and the edge FIFOs. Reset clears the FIFOs, the sequencer, the
frame phase, every valid bit and flag of the chain and the output, the sticky twiddle alignment
error and any flag owed to the next transform. It leaves the contents of the scratchpad, twiddle
pages and delay lines, which are never read for a result before they are written again.

.. list-table::
   :header-rows: 1

   * - port
     - in reset
     - after reset
   * - ``s_coef_tready``
     - 0 after edge 3, so the last beat can be taken at edge 3
     - 1 (input FIFO empty) after the (RESET_DEPTH + 2)th edge that samples rst_n high
   * - ``s_twid_tready``
     - 0 after edge 3, as ``s_coef_tready``
     - 1 (twiddle FIFO empty), as ``s_coef_tready``
   * - ``m_coef_tvalid``
     - 0 after edge 3, so the last beat can be taken at edge 3
     - 0 until a block leaves
   * - ``m_coef_tlast``, ``m_coef_tuser``
     - 0 after edge 3
     - 0 until a block leaves
   * - ``scan_out``
     - 0 in the functional mode
     - 0 in the functional mode

Beats taken up to edge 3, and all results not yet delivered, are lost. Both
sources must restart at the beginning of a batch: the coefficient source with a configuration beat,
the twiddle source at beat 0 of the stream for that configuration sequence. The first transform after
a reset gets a lead-in. A transfer may be offered in the first cycle after reset ends, and is taken in
the first cycle in which tready is 1.

Scan
----

``scan_en`` = 1 selects the shift mode. Each level has its own chains, stitched by location, with at
most 2,500 flops each. ``scan_en`` also drives the test enable of every clock gate and keeps every RAM
enable off.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` / ``scan_out`` bits
   * - ``u_stage_pair0`` to ``u_stage_pair3``
     - 8 each
     - 7:0, 15:8, 23:16, 31:24
   * - ``u_entry``
     - 6
     - 37:32
   * - ``falaise_ntt`` (top)
     - 4
     - 41:38

Size 1
------

At ``BUTTERFLIES`` = 1 each stage has one butterfly, and an advance cycle moves two coefficients
through the chain. Every port keeps its width, and a frame is 128 advance cycles. Everything not
given in this section is as above, with the size-1 values of the package constants.

Rate
~~~~

A port beat holds two chain beats, so each stream moves at most one beat every two advance cycles.
In a pass-1 frame the engine takes one coefficient data beat every second advance cycle, it consumes
one twiddle beat every second advance cycle, and a final-pass block leaves as 64 beats in 128 advance
cycles. ``s_coef_tready`` and ``s_twid_tready`` are 1 while the FIFO behind the port has room, as at
size 2, so a source can send a short burst at one beat a cycle and then sees tready fall.

Data orders
~~~~~~~~~~~

A block is 64 port beats, as at size 2, but the position bits are placed differently. Beat
t = t5..t0 of a block and lane i = i1 i0 hold:

.. list-table::
   :header-rows: 1

   * - point
     - lane bits i1 i0
     - beat bits t5 t4 t3 t2 t1 t0
   * - coefficient input (entry)
     - p6 p7
     - p5 p3 p1 p0 p2 p4
   * - coefficient output (exit)
     - p7 p0
     - p6 p4 p2 p1 p3 p5

The element index of each lane follows from these positions by the formulas of Data orders, for
both directions and both passes. In terms of the spectrum index e of block b, the forward output
beat is t5..t0 = e6 e4 e2 e1 e3 e5 with lanes i1 i0 = e7 e0, and the inverse input beat is
t5..t0 = e2 e4 e6 e7 e5 e3 with lanes e1 e0. The first beats of a 256-point transform carry:

.. list-table::
   :header-rows: 1

   * - beat
     - forward input
     - forward output
     - inverse input
     - inverse output
   * - 0
     - 0, 128, 64, 192
     - 0, 1, 128, 129
     - 0, 1, 2, 3
     - 0, 128, 1, 129
   * - 1
     - 16, 144, 80, 208
     - 32, 33, 160, 161
     - 8, 9, 10, 11
     - 4, 132, 5, 133
   * - 2
     - 4, 132, 68, 196
     - 8, 9, 136, 137
     - 32, 33, 34, 35
     - 16, 144, 17, 145

Twiddle input
~~~~~~~~~~~~~

The stream is consumed in steps of two pairs, one step in every advance cycle. Port beat v holds
steps 2v (bits 127:0) and 2v + 1 (bits 255:128), and within a step slot 0 is the lower 64 bits and
slot 1 the upper. Beat v is consumed in advance cycles 2v and 2v + 1 after the reset, whatever the
frames hold.

Chain stage k reads its pair for chain beat j (0 to 127) of a block launched in advance cycle L in
cycle L + TWID_READ_OFFSET[k] + j. The 128-pair stage (forward stage 7, inverse stage 0) takes the
pair for beat j from slot 0 of step L + TWID_READ_OFFSET[k] - 128 + j. Every other stage reads from a
page written from slot 1 of steps L + TWID_READ_OFFSET[k] - 130 <= u < L + TWID_READ_OFFSET[k] - 2.
The packing rule of slot 3 applies to slot 1, over the 128 stream phases u mod 128 and the stages in
this order:

* forward: stages 6, 5, 4, 3, 2, 1, 0
* inverse: stages 1, 2, 3, 4, 5, 6, 7

127 of the 128 phases are used. ``python3 -m model.check --size 1 --tables`` prints the phase table.
The pair of the 128-pair stage on beat j = j6..j0 has the group g below, most significant bit
first, and the values follow the table of Twiddle input.

.. list-table::
   :header-rows: 1

   * - stage
     - group g on beat j
   * - forward stage 7
     - j0 j6 j1 j5 j2 j4 j3
   * - inverse stage 0
     - j3 j4 j2 j5 j1 j6 j0

The stream rules on filler, on the next configuration and on flushes are unchanged. A flush consumes
FLUSH_FRAMES x 64 twiddle beats, with ``s_twid_tlast`` on the last of them.

Output, latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port beat t of a block joins chain beats 2t (lanes 0 and 1) and 2t + 1 (lanes 2 and 3). The beat c
of Latency and throughput is a chain beat (0 to 127), and port beat t is on ``m_coef_tdata``
OUTPUT_LATENCY edges after the edge that loads chain beat 2t + 1 into stage pair 3's output register,
if the output FIFO is empty. Flags, tlast and the order of blocks and transforms are as at size 2.

Back to back in one direction, a transform of N > 256 points takes (2N/256 + LOOP_GAP_FRAMES) x 128
cycles, 65,792 cycles at 65,536 points, and alternating directions add DIR_GAP_FRAMES x 128 cycles a
transform. A 256-point transform takes 128 cycles. The scratchpad takes two writes (pass 1) or two
reads (pass 2) an advance cycle, and the bank map puts the two in different banks.

.. list-table:: Package constants at size 1
   :header-rows: 1
   :widths: 28 22 50

   * - constant
     - value
     - at size 2
   * - ``CHAIN_EXIT_LATENCY``
     - 206
     - 141
   * - ``PAIR_LATENCY``
     - 84, 53, 39, 26
     - 52, 37, 31, 17
   * - ``TWID_READ_OFFSET``
     - 2, 12, 87, 98, 141, 154, 181, 198
     - 2, 10, 55, 63, 93, 101, 125, 133
   * - ``DIR_FLIP_OFFSET``
     - 198
     - 131
   * - ``LEAD_IN_FRAMES``
     - 1
     - 1
   * - ``DIR_GAP_FRAMES``
     - 2
     - 3
   * - ``LOOP_GAP_FRAMES``
     - 2
     - 3
   * - ``FLUSH_FRAMES``
     - 3
     - 4

``BFLY_LATENCY``, ``RETURN_LATENCY``, ``READ_LATENCY``, ``RESET_DEPTH`` and ``OUTPUT_LATENCY`` keep
their values. Like those at size 2, these values are frozen with the RTL.
