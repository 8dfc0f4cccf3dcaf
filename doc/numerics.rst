Numerics
========

Every value in the detector is a 16-bit two's complement mantissa ``m`` with a fixed
binary point, so it stands for ``m * 2^f``. A complex value keeps I in bits 15..0 and Q in
bits 31..16 of its word. The exponent ``f`` of each quantity is set once per slot from the
noise estimate. Within a slot all arithmetic is on integers. The Python model
``model/jd_model.py`` follows this page step by step and gives every intermediate value
of a slot (``python3 model/jd_model.py tests/cases/NAME SLOT DIRECTORY`` writes them as
packed words), and the RTL is checked against it bit by bit.

Write-back
----------

Every stored result is an exact integer sum of complex products, plus an initial value
shifted up to the product scale. The sum is rounded once, when it is written back:

.. code-block:: text

   wb(acc, n) = sat16((acc + 2^(n-1)) >> n)      n >= 1, arithmetic shift, per component
   sat16(a)   = min(max(a, -32768), 32767)

Ties therefore round towards plus infinity. The accumulator is 40 bits per component, which
holds every sum of this page without overflow. Since the sum is exact, the order of the
products, the split between lanes and adder tree, and any partial sum handed between
modes (kept wide) never change a result. A write-back that saturates sets the slot's
saturation flag. Saturation of D0 = sat16(B) also sets it, and so does a Cholesky pivot that
is clamped (see below). Nothing else in the datapath sets it.

Formats and slot exponents
--------------------------

The loader clamps the header's ``sigma^2`` field to ``m_sigma`` in 32..32767 (f = -15).
The slot exponents follow from it:

.. code-block:: text

   E = 15 - floor(log2 m_sigma)      1..10, so that 1/sigma^2 <= 2^E
   H = (E + 1) >> 1                  ceil(E/2), 1..5
   F = E - 2 for E >= 9, else E      1..8
   P = H - 1 for E >= 9, else H      1..4
   J = H - 6 for E >= 9, else H - 2  -1..2
   F_i = min(F, 17 - floor(log2 d_min))   factor row i, d_min its smallest pivot (at least 1)

Both revisions use these in every slot. F_i is set when the last pivot of factor row i is known,
before the row's F4.

.. list-table::
   :header-rows: 1

   * - quantity
     - f
     - bound that sets f
   * - R0, R1, D, C, t, pivots d
     - -15
     - diagonal of R0 plus sigma^2 below 1
   * - X = C^-1, pivot reciprocals r, inner sums of X
     - P - 15
     - ``|X[i][j]|^2 <= Dinv[j][j]``
   * - G
     - J - 13
     - ``|G[j][k]|^2 < Dinv[k][k]`` below E = 9, measured below 0.95 from E = 9 on
   * - Dinv of factor row i
     - F_i - 15
     - largest diagonal entry of Dinv(i), measured below 3.68 / d_min
   * - S, T, diagonal s
     - F - 15
     - largest diagonal entry s of the inverse, at most 1/sigma^2
   * - y, w, v, x
     - -12
     - y is the 12-bit link value times 2

The entries of Dinv, S and T are bounded by the largest diagonal entry s of the slot's inverse,
which is at most ``1/sigma^2 <= 2^E``, but they stay near the inverse of the diagonal of R0.
So from E = 9 on, F keeps two more fraction bits than the bound ``1/sigma^2`` would give, and
Dinv, S, T and s saturate where a symbol of the slot has ``s >= 2^(E-2)``, which is
``u = sigma^2 s`` of at least 1/4 at the smallest ``sigma^2`` of the exponent and 1/2 at the
largest: an SINR below 3 (4.8 dB) or 1 (0 dB). At E = 9 and 10 the SNR is above about 20 dB,
so that takes a noise enhancement of 15 dB or more. Such a slot sets the saturation flag, as
every saturation does. P and J take what that range leaves. A column of X has the squared
norm ``Dinv[j][j]``, so ``|X[i][j]|^2 <= Dinv[j][j]``, and ``2^(2P) >= 2^F`` at every E. For
G = R1 Dinv, ``|G[j][k]|^2 <= (R1 Dinv R1^H)[j][j] * Dinv[k][k]``, and the first factor is
below ``B[j][j] < 1`` because the next row's Schur complement is positive definite, so
``|G[j][k]| < 2^(F/2) <= 2^(J+2)``. A pivot reciprocal ``r_j = X[j][j]`` reaches the clamp of
the reciprocal square root (32767, which sets no flag) only where ``1/d_j >= 2^(2P) >= 2^F``,
so where the inverse's diagonal entry is beyond the range of Dinv as well.

Matrices have K x K entries. ``D``, ``C``, ``X``, ``Dinv`` and ``S`` are stored as lower
triangles (row >= column). When a full matrix is needed, the upper part is the conjugate
of the lower part and the diagonal is used exactly as stored, imaginary part included.
The imaginary part of a diagonal entry of ``D`` is never read.

Factorization
-------------

Block rows 0 to 3 are factored. Rows 4 to 21 use the Dinv and G of row 3. The lower
triangle of R0 is ``conj`` of the received upper triangle, and ``B = R0 + sigma^2 I`` is
formed exactly (17 bits).

.. list-table::
   :header-rows: 1

   * - step
     - result (lower triangle unless stated)
     - initial value
     - n of wb
   * - F1, row 0
     - ``D0 = sat16(B)``
     - 
     - 
   * - F1, rows 1..3
     - ``Di = wb((B << (13-J)) - G(i-1) R1^H, 13-J)``
     - ``B << (13-J)``
     - 13 - J
   * - F2 pivot
     - ``d_j = max(1, wb((Re D[j][j] << 15) - sum_{k<j} |C[j][k]|^2, 15))``
     - ``Re D[j][j] << 15``
     - 15
   * - F2 reciprocal
     - ``r_j = rsqrt(d_j)`` with scale P
     - 
     - 
   * - F2 column, i > j
     - ``t_i = wb((D[i][j] << 15) - sum_{k<j} C[i][k] conj(C[j][k]), 15)``
     - ``D[i][j] << 15``
     - 15
   * - F2 column, i > j
     - ``C[i][j] = wb(t_i * r_j, 15-P)``
     - 
     - 15 - P
   * - F2 diagonal
     - ``C[j][j] = wb(d_j * r_j, 15-P)``
     - 
     - 15 - P
   * - F3 diagonal
     - ``X[j][j] = r_j``
     - 
     - 
   * - F3 inner, i > j
     - ``p = wb(sum_{k=j}^{i-1} C[i][k] X[k][j], 15)``
     - 
     - 15
   * - F3, i > j
     - ``X[i][j] = wb(-(r_i * p), 15-P)``
     - 
     - 15 - P
   * - F4
     - ``Dinv = wb(X^H X, 15+F_i-2P)``
     - 
     - 15 + F_i - 2P
   * - F5 (full)
     - ``G = wb(R1 Dinv, 17+J-F_i)``
     - 
     - 17 + J - F_i

The pivot is clamped to 1 when the rounded value is below 1, and the clamp sets the
saturation flag. The diagonal ``C[j][j]`` is never read by a later step, and the engine
may skip it. ``X`` is built column by column, rows in increasing order, because each row
uses the rows above it. The product in F3 is negated before rounding, so
``wb(-(r*p))`` and ``-wb(r*p)`` differ on ties.

Substitution and recursion
--------------------------

Both fields use the same steps. ``Dinv_i`` and ``G_i`` stand for those of row
``min(i, 3)``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - n of wb
   * - S1
     - ``w(0) = y(0)``, ``w(i) = wb((y(i) << (13-J)) - G(i-1) w(i-1), 13-J)``
     - 13 - J
   * - S2
     - ``v(i) = wb(Dinv_i w(i), 15-F_i)`` (full Dinv, F_i of row ``min(i, 3)``)
     - 15 - F_i
   * - S3
     - ``x(21) = v(21)``, ``x(i) = wb((v(i) << (13-J)) - G_i^H x(i+1), 13-J)``
     - 13 - J
   * - R1 (full)
     - ``T(i) = wb(S(i+1) G_i, 13-J)`` (full S)
     - 13 - J
   * - R2 (lower)
     - ``S(21) = wb(I(Dinv_3), 13-J)``, ``S(i) = wb(I(Dinv_i) + T(i)^H G_i, 13-J)``
     - 13 - J

Dinv_i enters R2 as ``I(Dinv_i)``, shifted to the format of S. With n = 13 - J and
D = F - F_i, ``I = Dinv_i << n`` for D = 0. For D >= 1 the entry is shifted by m = n - D, and the
write-back's rounding constant is split: the real part takes ``2^(D-1)`` before the shift, and
both parts ``2^(m-1)`` after it, so ``I = ((Re + 2^(D-1)) << m) + 2^(m-1) + j ((Im << m) + 2^(m-1))``
less the ``2^(n-1)`` that ``wb`` adds. The real part therefore rounds with an extra
``2^(m-1-n)`` of an LSB and the imaginary part lacks ``2^(n-1) - 2^(m-1)``.

The diagonal entry that feeds the bias stage is ``s(i)[k] = Re S(i)[k][k]``
(f = F - 15). Every write-back shift of the engine is between 7 and 17; those of F4, F5, S2 and the
initial shift of R2 depend on the factor row, the others are slot constants.

Reciprocal square root
----------------------

``jd_rsqrt`` takes an unsigned value ``m`` (f = -15) and a scale ``S`` and returns
``1/sqrt(m * 2^-15)`` with f = S - 15, saturated to 32767, so the result can be used as
a positive signed operand. It normalizes the input to ``z`` in [0.25, 1), looks up a
seed and applies one Newton step written as a correction.

.. code-block:: text

   m' = min(max(m, 1), 32767)                      0 is taken as 1
   n  = (14 - floor(log2 m')) >> 1                 0..7
   z  = m' << 2n                                   8192..32767, f = -15
   i  = z >> 7                                     64..255
   y0 = SEED[i]                                    12 bits, f = -11
   q  = SQUARE[i]                                  16 bits, f = -14
   e  = (2^29 - 1 - z*q) >> 8                      16-bit signed, f = -21
   y1 = ((y0 << 22) + 2^16 + y0*e) >> 17           17 bits, f = -16
   k  = S + 1 - n
   out = min(32767, (y1 + 2^(k-1)) >> k)           k >= 1
   out = min(32767, y1 << -k)                      k <= 0

The table has 192 entries (index 64 to 255):

.. code-block:: text

   SEED[i]   = floor(65536 * (sqrt(i+1) - sqrt(i)) + 0.5)      2050..4080
   SQUARE[i] = (SEED[i]^2 + 128) >> 8                          16416..65025

``SEED[i]`` is ``2/(sqrt(z_low) + sqrt(z_high))`` for the interval of ``i``, which
balances the seed error at both ends of the interval. The correction ``e`` stays within
-15951..16351, so it fits 24 bits before the shift. Its bits 23..8 are therefore those of
the inverted product ``~(z*q)``, and no subtraction is needed.

The unit is a pipeline of four register stages and accepts one input per cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - clamp, normalize, table look-up
   * - 2
     - ``z*q`` (15 x 16 bits), ``e``
   * - 3
     - ``y0*e`` (12 x 16 bits)
   * - 4
     - ``y1``, shift, round, saturate

The latency is fixed at 4 cycles: an input with ``in_valid`` high in cycle t gives
``out_valid`` high and ``out_value`` in cycle t + 4, for one cycle.

.. list-table:: jd_rsqrt ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk
     - in
     - 1
     - clk_jd
   * - rst_n
     - in
     - 1
     - asynchronous reset, clears the valid bits
   * - in_valid
     - in
     - 1
     - request
   * - in_value
     - in
     - 16
     - unsigned, f = -15, 1..32767
   * - in_scale
     - in
     - 4
     - result exponent S
   * - out_valid
     - out
     - 1
     - result in this cycle
   * - out_value
     - out
     - 16
     - unsigned, f = S - 15, 0..32767

The engine uses the unit for the pivots with ``in_scale = P`` and the bias stage with
``in_scale = 1``. Their requests never overlap, and ``jd_top`` ORs them, so each requester
holds ``rsqrt_value`` and ``rsqrt_scale`` at zero while its ``rsqrt_valid`` is low. Both
see every result, and each takes only the results of its own requests.

Measured over every input and every scale from 1 to 15 whose exact result is below 32767,
the result is within 1.12 LSB of ``1/sqrt(x)``. It is within 1.06 LSB for scales 2 and
above, which covers the pivots from E = 3 on. The RTL adds the rounding constant of stage 4 as
``2^(k+16)`` before one shift by ``k + 17``, which gives the same result.

Bias and SINR
-------------

For symbol k of block row i the bias stage takes ``s = s(i)[k]`` and the estimates
``x0``, ``x1`` of both fields. The MMSE estimate is biased by ``beta = 1 - sigma^2 s``
and has ``SINR = beta/u`` with ``u = sigma^2 s``. The demapper's formulas use
``SINR * xhat`` with ``xhat = x/beta``, which equals ``x/u``, and compare ``xhat`` with
``2a``, which is ``x`` against ``2a * beta``. So we never form ``1/beta`` or ``xhat``.
One reciprocal square root per symbol gives ``1/u``, and all LLRs of a symbol share one
gain.

.. code-block:: text

   p    = m_sigma * s                                   s signed, f = F - 15
   u    = min(max((p + 2^(14-F)) >> (15-F), 1), 32256)  f = -15
   beta = 32768 - u                                     512..32767, f = -15
   n    = (14 - floor(log2 u)) >> 1                     0..7
   v    = u << 2n                                       8192..32767
   r    = rsqrt(v) with scale 1                         f = -14
   g    = (r*r) >> 15                                   8192..32766, 1/(u 2^2n) with f = -13

The clamps bound ``SINR`` to 32767 and ``beta`` to at least 1/64. ``LLR_SCALE`` (8 bits,
gain ``LLR_SCALE/16``) and the constant ``a/4`` of the modulation form a mantissa
``c`` and an exponent ``e``:

.. code-block:: text

   e    = floor(log2 LLR_SCALE)                         0..7
   m    = LLR_SCALE << (7 - e)                          128..255
   c    = (m * K + 128) >> 8                            K = 46341 (QPSK), 20724 (16QAM)
   P    = (c * g) >> 15                                 gain mantissa, 0..46158
   t    = (beta * 41449 + 2^18) >> 19                   2a beta for 16QAM, f = -12
   T    = P * t                                         threshold product
   h    = 27 - e - 2n                                   6..27

``LLR_SCALE = 0`` gives ``c = 0``, ``e = 0`` and LLRs of 0. The constants are
``round(2^18 a/4)`` with ``a = 1/sqrt(2)`` and ``1/sqrt(10)``, and ``round(2^16 * 2a)``
with ``a = 1/sqrt(10)``. The real gain is ``P * 2^(12-h) = (a/4) LLR_SCALE / u``.

Demapper
--------

Each component ``c`` (I or Q of ``x0`` or ``x1``, f = -12) gives exact metrics from
``X = P * c``, and each metric becomes an LLR by one rounding and a symmetric clamp:

.. code-block:: text

   L(M) = min(max((M + 2^(h-1)) >> h, -15), 15)

.. list-table::
   :header-rows: 1

   * - modulation
     - bit
     - metric M
   * - QPSK
     - sign
     - ``X``
   * - 16QAM
     - sign
     - ``X`` when ``|X| <= T``, else ``2X - T`` for X > 0 and ``2X + T`` for X < 0
   * - 16QAM
     - amplitude
     - ``T - |X|``

These are the max-log Gray LLRs ``4a SINR xhat``, ``8a SINR (xhat - a sgn xhat)`` and
``4a SINR (2a - |xhat|)`` times ``LLR_SCALE/16``. A positive LLR means that bit 0 is
more likely, where bit 0 is the positive sign and the inner amplitude. The modulation
of code k is ``config_modulation[2k+1:2k]``: 00 is QPSK, 01 and 1x are 16QAM in this
revision.

One LLR word is written per symbol and field, at address ``i*16 + k`` of the field's
buffer. Each field is 5 bits two's complement, field 0 in bits 4..0:

.. list-table::
   :header-rows: 1

   * - modulation
     - field 0
     - field 1
     - field 2
     - field 3
     - fields 4, 5
   * - QPSK
     - I sign
     - Q sign
     - 0
     - 0
     - 0
   * - 16QAM
     - I sign
     - Q sign
     - I amplitude
     - Q amplitude
     - 0

The fields carry the bits of the patterns of TS 25.223, Spreading and modulation (TDD), section
5A.2 (1.28 Mcps option), as follows:

* QPSK: field 0 carries the first bit of the pair and field 1 the second. The standard puts the
  pairs on the axes (00 to +j, 01 to +1, 10 to -1, 11 to -j in section 5.2.1.1; section 5A.2.1 is
  taken to use the same table), so this assumes matched-filter outputs turned by -45 degrees
  (multiplied by ``exp(-j pi/4)``), which puts 00 at (+, +), 01 at (+, -), 10 at (-, +) and 11 at
  (-, -).
* 16QAM: fields 0 to 3 carry bits 1 to 4 of the pattern in the order I sign, Q sign, I amplitude,
  Q amplitude, with bit 0 on the positive side and on the inner level, and the matched-filter
  outputs are taken unturned. The 16QAM table of section 5A.2 was not at hand, so this order and
  orientation are assumed and must be checked against it before the HARQ side fixes its bit
  order.

Bits 31..30 are written as 0, and ``jd_llr_out`` sets them on the link. Clamping to +-15
is the normal function of the 5-bit format, so it sets no flag. No arithmetic in the bias
stage or the demapper can overflow its width, so neither has a saturation output.

Bias stage and demapper
-----------------------

``jd_bias_sinr`` accepts one symbol every fourth cycle. ``bias_ready`` is high in every
fourth cycle after reset and low during reset, and a symbol is taken in a cycle with both
``bias_valid`` and ``bias_ready`` high. The stage never stalls, because the LLR buffers
always take a write, so the engine must hold ``bias_valid`` low until both buffers are
drained. ``bias_ready`` is high in cycle t + 4 exactly when it is high in cycle t, so a
feeder with a fixed read latency of d cycles (1 to 4) issues its read 4 - d cycles after a
cycle with ``bias_ready`` high (for d = 3, in the cycle right after it). A symbol
taken in cycle t is written to the LLR buffers in cycle t + 23
(``llr_write`` high). ``busy`` is high in both modules while a symbol is inside, so the
engine can tell when the last word is written and ``jd_top`` can gate their clock.
``slot_exponent``, ``slot_sigma2`` and the configuration must be stable from the cycle
before the first transfer to the last write, because the stage registers values derived
from them.

At K = 16 the 352 symbols of a slot take 1,408 cycles. The stage has one two-stage
multiplier, which forms ``m_sigma s``, ``r*r``, ``c g`` and ``P t`` for four symbols in
turn. The demapper has one multiplier and takes the four components (I and Q of both
fields) in consecutive cycles. The bias stage drives its request ports from registers
and asks for one result per symbol, so the reciprocal square-root unit is busy in every
fourth cycle during this phase.

.. list-table:: jd_bias_sinr ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     - clk_jd (gated by jd_top), asynchronous reset
   * - bias_valid
     - in
     - 1
     - symbol offered
   * - bias_ready
     - out
     - 1
     - high in alternate cycles
   * - bias_index
     - in
     - 9
     - ``i*16 + k``
   * - bias_diagonal
     - in
     - 16
     - ``s(i)[k]``, signed, f = F - 15
   * - bias_x0, bias_x1
     - in
     - 32
     - ``x(i)[k]`` of field 0 and 1, f = -12
   * - slot_exponent
     - in
     - 4
     - F
   * - slot_sigma2
     - in
     - 16
     - ``m_sigma`` (clamped), f = -15
   * - config_modulation
     - in
     - 32
     - 2 bits per code
   * - config_llr_scale
     - in
     - 8
     - LLR_SCALE
   * - config_qam64
     - in
     - 1
     - not used in this revision
   * - rsqrt_valid
     - out
     - 1
     - request to jd_rsqrt
   * - rsqrt_value
     - out
     - 16
     - ``v``, zero when no request
   * - rsqrt_scale
     - out
     - 4
     - 1, zero when no request
   * - rsqrt_result_valid
     - in
     - 1
     - jd_rsqrt ``out_valid``
   * - rsqrt_result
     - in
     - 16
     - jd_rsqrt ``out_value``
   * - demap_valid
     - out
     - 1
     - symbol for the demapper, outputs held for this cycle and the next three
   * - demap_index
     - out
     - 9
     - ``i*16 + k``
   * - demap_modulation
     - out
     - 2
     - 00 QPSK, 01 16QAM
   * - demap_gain
     - out
     - 16
     - P
   * - demap_threshold
     - out
     - 27
     - T
   * - demap_shift
     - out
     - 5
     - h
   * - demap_x0, demap_x1
     - out
     - 32
     - estimates of both fields
   * - busy
     - out
     - 1
     - a symbol is in the stage

.. list-table:: jd_demapper ports
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk, rst_n
     - in
     - 1
     - clk_jd (gated by jd_top), asynchronous reset
   * - demap_valid, demap_index, demap_modulation, demap_gain, demap_threshold, demap_shift, demap_x0, demap_x1
     - in
     - as above
     - from jd_bias_sinr
   * - llr_write
     - out
     - 1
     - write both LLR buffers (port A)
   * - llr_address
     - out
     - 9
     - ``i*16 + k``
   * - llr0_write_data
     - out
     - 32
     - LLR word of field 0
   * - llr1_write_data
     - out
     - 32
     - LLR word of field 1
   * - busy
     - out
     - 1
     - a symbol is in the demapper

The 64QAM revision adds code 10 to ``demap_modulation`` and a third metric branch in
the demapper. The ports stay as listed.

Accuracy
--------

We compare the model with a floating-point MMSE detector on the same quantized inputs.
The channel of each case has up to 16 chip taps with an exponential power profile, the
codes are Walsh codes of spreading factor 16 with a random scrambling code, and
``y = A^H (A d + n)`` is scaled so that the diagonal of R0 is about 0.4 and ``y`` fits
the 12-bit field. The reference solves the full block tridiagonal system of 22 block
rows. Its second variant factors rows 0 to 3 only and reuses row 3, as the block does.
The figures below are printed by ``python3 model/test_model.py``:

.. list-table::
   :header-rows: 1

   * - K
     - taps
     - SNR (dB)
     - LLR_SCALE
     - E
     - reuse error of x (dB)
     - fixed-point error of x (dB)
     - worst relative error of s
     - mean / worst LLR error
     - LLR sign agreement
   * - 16
     - 16
     - 12
     - 0x20
     - 6
     - -80.3
     - -48.7
     - 6.6e-04
     - 0.24 / 0.56
     - 1.0000
   * - 16
     - 12
     - 18
     - 0x10
     - 8
     - -68.0
     - -33.8
     - 5.8e-03
     - 0.25 / 1.64
     - 0.9996
   * - 16
     - 6
     - 25
     - 0x01
     - 10
     - -185.8
     - -41.4
     - 1.8e-03
     - 0.26 / 0.77
     - 1.0000
   * - 16
     - 16
     - 6
     - 0x20
     - 4
     - -96.7
     - -59.4
     - 2.5e-04
     - 0.22 / 0.52
     - 1.0000
   * - 8
     - 16
     - 15
     - 0x20
     - 7
     - -121.8
     - -52.2
     - 1.2e-03
     - 0.09 / 0.80
     - 1.0000
   * - 5
     - 10
     - 10
     - 0x40
     - 5
     - -118.5
     - -64.2
     - 3.7e-04
     - 0.12 / 0.55
     - 1.0000
   * - 3
     - 4
     - 20
     - 0x04
     - 8
     - -236.7
     - -54.4
     - 2.0e-03
     - 0.18 / 0.58
     - 1.0000
   * - 2
     - 16
     - 9
     - 0xFF
     - 5
     - -135.8
     - -65.8
     - 2.8e-04
     - 0.02 / 0.58
     - 1.0000
   * - 1
     - 1
     - 14
     - 0x30
     - 6
     - exact
     - -80.0
     - 4.9e-06
     - 0.01 / 0.48
     - 1.0000
   * - 12
     - 8
     - 30
     - 0x02
     - 10
     - -87.0
     - -45.2
     - 1.4e-03
     - 0.19 / 0.76
     - 1.0000

Each case whose slot runs at E >= 8 is run again on 24 other channels of the same kind (seeds
2000 to 2023, the case's K, taps, SNR, modulation and LLR_SCALE), and each of these slots is
judged by the same limits. The table gives the worst of each figure over the case's 24 slots:

.. list-table::
   :header-rows: 1

   * - case (K, taps, SNR, LLR_SCALE)
     - E
     - slots that miss a limit
     - worst reuse error of x (dB)
     - worst fixed-point error of x (dB)
     - worst relative error of s
     - worst mean / worst LLR error
     - lowest LLR sign agreement
   * - 16, 12, 18 dB, 0x10
     - 8
     - 0 of 24
     - -37.6
     - -34.0
     - 3.6e-02
     - 0.26 / 2.19
     - 1.0000
   * - 16, 6, 25 dB, 0x01
     - 10
     - 0 of 24
     - -33.2
     - -27.9
     - 7.7e-02
     - 0.35 / 1.79
     - 1.0000
   * - 3, 4, 20 dB, 0x04
     - 8
     - 0 of 24
     - -136.0
     - -51.2
     - 2.5e-03
     - 0.21 / 0.63
     - 1.0000
   * - 12, 8, 30 dB, 0x02
     - 10
     - 0 of 24
     - -62.6
     - -42.9
     - 2.9e-03
     - 0.21 / 1.02
     - 1.0000

The reuse error is the distance between the two floating-point variants, relative to the
exact solution. The fixed-point error is that of the model against the reuse variant.
LLR errors are against the unrounded floating-point LLR of the exact solution, clamped to
+-15, so rounding to integers alone gives a mean of 0.25. Sign agreement counts the LLRs whose
reference magnitude is at least 1. The test fails when the model's error of x against the
exact solution exceeds -20 dB, the mean LLR
error exceeds 0.45, the worst LLR error exceeds 2.5, sign agreement falls below 0.999,
any write-back saturates, the reciprocal square root is more than 1.15 LSB off, or a
rounding of known value comes out wrong. The test also checks the gain ``P * 2^(12-h)``
against ``(a/4) LLR_SCALE / u`` (worst relative error 5.1e-4).

Reuse of row 3 costs little at these channels, since the factor rows converge within a few
rows. The fixed-point error grows with E, because S and T must cover the slot's largest diagonal
entry of the inverse (up to ``1/sigma^2``) while most entries stay near the inverse of the
diagonal of R0. Dinv takes the format of its own factor row, which keeps the fraction bits that a
well-conditioned row leaves, and G keeps three more from E = 9 on. The two tables above were
measured on commit 5ec0761, before the row formats; on commit 38cd45c the same test gives
none missed, a worst error of x of -31.1 dB and a worst LLR error of 1.82 on the 96 random
channels, and case 103 -46.7 dB (``python3 model/test_model.py``, 546 passed).

The format draws (``make format-draws``, ``model/format_draws.py``) judge 2,000 random slots of
the 64QAM note's kind in each modulation (K of 8, 12 or 16, 4 to 16 taps, 18 to 28 dB, LLR_SCALE
0x04, 0x08 or 0x10, generator seeds 7001 to 7010) against the floating-point reuse variant for the
formats and against the exact solution for the limits. The 64QAM revision adds every code 64QAM
with the enable set (``make qam64-format-draws``). On commit 8a7a561:

.. list-table::
   :header-rows: 1

   * - modulation
     - slots at E = 8 / 9 / 10
     - saturated
     - miss through the formats
     - through the reuse of row 3 alone
     - through both
     - through neither alone
     - worst error of x (dB)
   * - QPSK
     - 634 / 387 / 979
     - 0
     - 5
     - 35
     - 0
     - 6
     - -22.5
   * - 16QAM
     - 594 / 426 / 980
     - 0
     - 16
     - 120
     - 1
     - 17
     - -23.2
   * - 64QAM
     - 587 / 432 / 981
     - 0
     - 13
     - 124
     - 0
     - 9
     - -23.3

Every miss through the formats is at E = 10. With the formats before the row formats
(``--fault slot-formats``) the base's draws miss through the formats in 28 QPSK and 102 16QAM
slots. The misses through the reuse of row 3 are about 6% of the slots in every modulation. The
``base`` cases of the accuracy section do not show this. The draws fail on every miss through the
formats and on every miss where neither alone misses, and these stay as listed failures.

The model test also judges every committed slot that is not meant to saturate against the
reuse variant, wherever the reuse variant meets the limits against the exact solution. Five slots
miss and are listed misses of the test, which prints each one and fails if a listed slot comes to
meet the limits:

.. list-table::
   :header-rows: 1

   * - case, slot
     - codes (K = 16, E = 10)
     - taps, SNR, LLR_SCALE
     - error of x against the reuse variant (dB)
     - mean / worst LLR error against the reuse variant
     - sign agreement
   * - ``edge``, 5
     - QPSK
     - 7, 26 dB, 0x10
     - -26.3
     - 0.05 / 3.44
     - 1.0000
   * - ``edge``, 6
     - 16QAM
     - 13, 26 dB, 0x10
     - -29.3
     - 0.28 / 3.59
     - 0.9996
   * - ``qam64``, 6 (revision)
     - 64QAM, enable set
     - 7, 26 dB, 0x10
     - -26.2
     - 0.43 / 3.32
     - 0.9978
   * - ``qam64``, 7 (revision)
     - QPSK, enable set
     - 5, 26 dB, 0x08
     - -30.2
     - 0.07 / 3.28
     - 1.0000
   * - ``qam64``, 8 (revision)
     - 16QAM, enable set
     - 4, 28 dB, 0x08
     - -27.5
     - 0.33 / 3.16
     - 0.9982

These misses have one cause. The pivot reciprocals r, X and its inner sums take f = P - 15 from
the slot's bound ``|X[i][j]|^2 <= 1/sigma^2``, and in these slots the smallest pivot of every
factor row is 19 to 85 times sigma^2, so r and X use less than half of their range and lose one
to two bits, which F4, F5, S2 and S3 carry into x. A format of each factor row's own (run records
n02 and n03) is known only after the row's last pivot, when the row's reciprocals have already
scaled C. Factoring each row again in that format leaves 4 of the 35 misses on the 16-code
draws but adds about 4,200 cycles to a K = 16 slot. Taking each reciprocal in its pivot's own
format in one pass keeps the schedule but leaves 17. So the formats above stand, and the misses
stay open.
