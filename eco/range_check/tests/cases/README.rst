Coefficient range vectors
=========================

Every folder here is one testbench scenario of the coefficient range check, written by
``python3 -m model.vectors --set range_check`` from the reference model in ``model/``. ``size1/``
holds the same scenarios for ``BUTTERFLIES`` = 1, written with ``--size 1``. The files are generated,
in the formats of ``tests/cases/README.rst``. Edit the generator, not the files.

A data beat in which a coefficient (bits 27:0 of a lane) is at or above the transform's q flags
every output beat of that transform in ``m_coef_tuser[2]``. The data of such a transform are not
specified, so bit 132 of its output lines is 0. Bits 31:28 of a lane are ignored. The testbench plays
both scenarios in ``+test=range_check`` (see ``tb/README.rst``).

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
