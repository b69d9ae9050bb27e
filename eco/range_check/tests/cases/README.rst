Coefficient range vectors
=========================

Every folder here is one testbench scenario of the coefficient range check, written by
``python3 -m model.vectors --set range_check`` from the reference model in ``model/``. ``size1/``
holds the same scenarios for ``BUTTERFLIES`` = 1, written with ``--size 1``. The files are generated,
in the formats of ``tests/cases/README.rst``. Edit the generator, not the files.

A data beat in which a coefficient (bits 27:0 of a lane) is at or above the transform's q flags
every output beat of that transform in ``m_coef_tuser[2]``. The data of such a transform are not
specified, so bit 132 of its output lines is 0. Bits 31:28 of a lane are ignored. The testbench plays
the three scenarios in ``+test=range_check`` (see ``tb/README.rst``).

Scenarios
---------

The other coefficients are random and below q. Beats are data beats of the transform, counted from
0, and the moduli are q0 = 268,042,241, q1 = 134,348,801, q2 = 265,420,801 and q3 = 263,454,721.

.. list-table:: ``range_256``, 256 points
   :header-rows: 1
   :widths: 8 14 60 10

   * - transform
     - direction, q
     - coefficients placed
     - flag
   * - 0
     - forward, q0
     - q - 1 in lane 0 of beat 0, q - 1 with bits 31:28 = F in lane 3 of beat 63, bit 28 set in
       lane 1 of beat 5, bit 31 set in lane 0 of beat 63
     - 0
   * - 1
     - forward, q0
     - q in lane 0 of beat 0
     - 1
   * - 2
     - forward, q0
     - bits 31:28 = 9 in lane 3 and 1 in lane 0 of beat 0
     - 0
   * - 3
     - forward, q0
     - 2^28 - 1 in lane 3 of beat 63, after a flush
     - 1
   * - 4
     - forward, q1
     - q + 1 in lane 3 of beat 0
     - 1
   * - 5
     - forward, q0
     - q - 1 in lane 0 of beat 0 and in lane 3 of beat 63
     - 0
   * - 6
     - inverse, q0
     - q in lane 0 of beat 63, after a flush
     - 1
   * - 7
     - inverse, q2
     - none, after a flush
     - 0
   * - 8
     - inverse, q2
     - all ones (2^28 - 1 with bits 31:28 set) in lane 3 of beat 0
     - 1

A flush follows transforms 2, 5, 6 and 8. No more than three 256-point transforms run back to
back, because a longer run empties the input FIFO and adds a cycle a transform, which the
testbench's schedule check would report as a hold. Transform 4 has the smallest modulus between
two transforms with the largest, so a compare with the previous transform's q would miss its
q + 1 and flag the q - 1 of transform 5. The configuration of transform 5 carries q0 in lane 1 and
is taken at the frame boundary, where it must not count as data.

.. list-table:: ``range_512``, 512 points (two passes)
   :header-rows: 1
   :widths: 8 14 60 10

   * - transform
     - direction, q
     - coefficients placed
     - flag
   * - 0
     - inverse, q3
     - q + 1 in lane 0 of beat 0
     - 1
   * - 1
     - inverse, q3
     - bits 31:28 = F in lane 0 of beat 0 and 2 in lane 3 of beat 127
     - 0
   * - 2
     - forward, q3
     - q in lane 3 of beat 127
     - 1
   * - 3
     - forward, q0
     - q - 1 in lane 3 of beat 0 and in lane 0 of beat 127
     - 0
   * - 4
     - forward, q0
     - 2^28 - 1 in lane 0 of beat 127
     - 1
   * - 5
     - inverse, q1
     - none, after a flush
     - 0
   * - 6
     - inverse, q1
     - q + 1 in lane 3 of beat 127
     - 1

A flush follows transforms 4 and 6. A beat that the entry discards flags the next transform in any
case, so no scenario discards one.

The entry compares a coefficient with q as a tree over its seven 4-bit digits (digit k is bits
4k+3 to 4k), and each gate of the tree decides only for a coefficient that equals q in the digits
above some digit k and differs from it in digit k. ``range_digits`` walks the tree in every lane
with 62 forward transforms of 256 points. A flush follows every third transform and the last one.
At size 1 the entry's two lanes take lanes 0 and 1 of a beat and then lanes 2 and 3, so each of
them sees every value twice.

The first six transforms are clean, one per modulus. Beat 0 holds the first value of the list
below in all four lanes, beat 1 the second, and so on. For every digit k of q above 0, the list has q with digit k one less and the
digits below k all ones, then q - 16^k, which differs from q in digit k only (at k = 0 both are
q - 1). The moduli q0 to q3 are 1 mod 2^17, so their digits 1 to 3 are 0 and the stand-in moduli of
``odd_moduli`` give the values on those digits.

.. list-table:: clean transforms, values in beats 0, 1, 2 and on (hex)
   :header-rows: 1
   :widths: 8 16 66 10

   * - transform
     - q
     - values below q
     - flag
   * - 0
     - q0 (FFA0001)
     - FFA0000, FF9FFFF, FF90001, FEFFFFF, FEA0001, EFFFFFF, EFA0001
     - 0
   * - 1
     - q1 (8020001)
     - 8020000, 801FFFF, 8010001, 7FFFFFF, 7020001
     - 0
   * - 2
     - q2 (FD20001)
     - FD20000, FD1FFFF, FD10001, FCFFFFF, FC20001, EFFFFFF, ED20001
     - 0
   * - 3
     - q3 (FB40001)
     - FB40000, FB3FFFF, FB30001, FAFFFFF, FA40001, EFFFFFF, EB40001
     - 0
   * - 4
     - 134,479,871 (803FFFF)
     - 803FFFE, 803FFEF, 803FEFF, 803EFFF, 802FFFF, 7FFFFFF, 703FFFF
     - 0
   * - 5
     - 268,435,399 (FFFFFC7)
     - FFFFFC6, FFFFFBF, FFFFFB7, FFFFEFF, FFFFEC7, FFFEFFF, FFFEFC7, FFEFFFF, FFEFFC7, FEFFFFF,
       FEFFFC7, EFFFFFF, EFFFFC7
     - 0

Transforms 6 to 61 use q1, which has no digit at 15, and each holds one coefficient at or above q,
so each flag rests on one compare. Transforms 6 to 19 place it in lane 0, 20 to 33 in lane 1, 34 to
47 in lane 2 and 48 to 61 in lane 3, each lane taking the 14 values below in turn. For every digit
k, the values are q with digit k one more and the digits below k all zeros, then q + 16^k (at
k = 0 both are q + 1). Transform 6 + m holds its coefficient in beat 21m mod 64, so the beats 0, 21,
42 and 63 come first.

.. list-table:: values at or above q1, one a transform (hex)
   :header-rows: 1
   :widths: 20 70 10

   * - digit k
     - values
     - flag
   * - none
     - 8020001 (q)
     - 1
   * - 0
     - 8020002
     - 1
   * - 1 to 3
     - 8020010, 8020011, 8020100, 8020101, 8021000, 8021001
     - 1
   * - 4 to 6
     - 8030000, 8030001, 8100000, 8120001, 9000000, 9020001
     - 1
