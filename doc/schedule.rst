Schedule
========

The engine is ``jd_sequencer`` and ``jd_mac_array``. The sequencer runs one loop nest per
phase and issues at most one op per cycle. An op names the words that the lanes read from the
factor banks, ``u_inv``, ``u_piv`` and port B of ``u_mf0`` and ``u_mf1``, the vector-buffer
entries that they read, how each lane multiplies and accumulates, and where the result is
written back. A second, independent reader (the preload) fills the vector buffer from the
memories while the ops run. Write-backs have fixed timing, so every write takes its macro
in a known cycle and a read that meets it waits.

All numbers below are for the default LANES = 4 unless stated. The figures were measured by
running the sequencer and the MAC array with ``jd_rsqrt`` and the kit's SRAM models, against
the reference model, at every K from 1 to 16.

Pipeline
--------

An op is generated in cycle G. Its reads are registered at the macro inputs, and the read data
is registered at the macro outputs, so the operands reach the lanes in cycle G+3.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - G
     - loop counters give the op; reads and writes of each macro are merged into its input register
   * - G+1
     - macro access
   * - G+2
     - macro output captured in the read register at the macro
   * - G+3
     - bank-to-lane selection and vector-buffer read (their one-hot selects are decoded in G+2);
       lane operand registers; initial value captured; preload data written into the buffer
   * - G+4
     - four 16 x 16 multipliers per lane; initial value shifted by the rounding
       shift and combined with its rounding constant
   * - G+5
     - accumulate, one-cycle feedback
   * - G+6
     - separate mode: write-back of every lane; tree mode: adder tree register
   * - G+7
     - separate mode: results to the banks or the serial writer, lane result into the buffer;
       tree mode: write-back of the tree sum in lane 0, or the sum into a lane's initial value
   * - G+8
     - tree mode: result to a bank, to the buffer, to ``jd_rsqrt`` (pivot) or to the hold register;
       scaling operands selected
   * - G+9, G+10
     - scaling multiply (t r_j or -r_i p), then its rounding; scaled result into the buffer
   * - G+11
     - scaled result into a bank and into ``u_piv``

A lane forms the complex product with four real multipliers,
``re = ar br - s ai bi`` and ``im = s ar bi + ai br`` with s = -1 when
exactly one operand is conjugated; a conjugate on the first operand conjugates the product.
Every sum starts with its rounding constant 2^(n-1), either inside the shifted initial value or
in one lane's first accumulation, so the write-back ``wb(acc, n)`` of the Numerics section is a
shift and a saturation. The sums are exact, so neither this nor the split between lanes and tree
changes a result.

Lanes, banks and modes
----------------------

Lane l of group g works on index c = LANES*g + l, which lives in bank c mod 4, so the LANES
lanes of a group read LANES different banks in the same cycle. At LANES = 4 lane l always reads
bank l. At LANES = 3 one bank is idle in every cycle and the lanes rotate over the banks.

- **Tree mode.** One output per op sequence. The lanes split the terms k of one dot product,
  lane l taking k = LANES*g + l; operand A is column k of a stored matrix at the output's row,
  operand B is entry k of the vector buffer. The adder tree adds the lane accumulators. The
  initial value goes to one lane, rotating from output to output.
- **Separate mode.** LANES outputs per op sequence. Lane l computes column c = LANES*g + l; the
  broadcast operand is entry k of the buffer, the same for all lanes, and operand A is row k of
  column c in the lane's own bank. Each lane writes back its own result.
- **Two modes for Dinv.** Dinv is stored as its lower triangle, column c holding rows c..K-1.
  For a product with the full Dinv, the terms that lie in stored column c are taken in separate
  mode, and the mirrored terms, which lie in row c of the stored columns k < c, in tree mode.
  The tree part of output c comes first; its wide sum is loaded into the initial value of lane
  c mod LANES, which then continues with the separate part. One or two idle cycles go between
  the parts when the last tree part of a group belongs to lane 0 or 1, so that its sum is in
  place before that lane's first product; with four lanes at K = 16 this never happens.

The vector buffer has two halves of 16 entries. A phase either streams units through the
halves (the preload fills one half while the ops use the other), or keeps the previous and the
new vector of a block row in the two halves.

Phase map
---------

r, c index the output, k the summed term, i the block row. "Half" names what the vector buffer
holds while the phase runs.

.. list-table::
   :header-rows: 1
   :widths: 11 9 30 22 28

   * - phase
     - mode
     - operand A / B
     - half
     - initial value / result
   * - D0
     - tree
     - no products
     - not used
     - conj R0[c][r] + sigma^2 (``u_inv``) / D0 into the C area
   * - F1
     - tree
     - G(i-1)[r][k] / conj R1[c][k], subtracted
     - row c of R1 (preload from ``u_inv``)
     - conj R0[c][r] + sigma^2 / D into the C area
   * - F2 pivot
     - tree
     - C[j][k] (buffer) / conj C[j][k], subtracted
     - row j of C and column j of D
     - D[j][j] (buffer) / d_j to ``jd_rsqrt``
   * - F2 column
     - tree
     - C[i][k] / conj C[j][k], subtracted
     - as above
     - D[i][j] (buffer) / t_i, scaled by r_j into the C area
   * - F3
     - tree
     - C[i][k] / X[k][j]
     - column j of X, two columns at once
     - none / p, scaled by -r_i into the X area, ``u_piv`` and the buffer
   * - F4
     - separate
     - X[k][c] / conj X[k][r]
     - column r of X (preload from ``u_piv``)
     - none / Dinv(i)
   * - F5
     - two
     - Dinv(i) / R1[r][k]
     - row r of R1 (preload from ``u_inv``)
     - none / G(i)
   * - S1
     - tree
     - G(i-1)[r][k] / w(i-1)[k], subtracted
     - w(i-1) and w(i)
     - y(i)[r] (``u_mf``) / w(i)[r] into the other half
   * - S2
     - two
     - Dinv(i) / w(i)[k]
     - w(i)
     - none / v(i) into ``u_mf``
   * - S3
     - separate
     - conj G(i)[k][c] / x(i+1)[k], subtracted
     - x(i+1) and x(i)
     - v(i)[c] (``u_mf``) / x(i) into ``u_mf`` and the other half
   * - R1
     - separate
     - G(i)[k][c] / S(i+1)[r][k], conjugated for k > r
     - row r of S(i+1) (preload from ``u_inv``)
     - none / T(i) into ``u_inv``
   * - R2
     - separate
     - G(i)[k][c] / conj T(i)[k][r]
     - column r of T(i) (preload from ``u_inv``)
     - Dinv(i)[r][c] (all lanes, one op) / S(i) into ``u_inv``, s(i)[r] into ``u_piv``
   * - demapping
     - none
     - s(i)[k] from ``u_piv``, x(i)[k] of both fields from ``u_mf0``, ``u_mf1``
     - not used
     - one symbol every fourth cycle to ``jd_bias_sinr``

D and C share one scratch triangle: column j of D is copied into the buffer before column j
of C overwrites it. S(21) = Dinv(3) is copied into ``u_inv`` by the R2 loop without products.
Block rows 4 to 21 use G(3) and Dinv(3).

The substitution runs field 0 and then field 1. Within a field the two halves hold the
previous and the new vector: S1(i) reads w(i-1) from one half and writes each w(i)[r] straight
into the other, S2(i) reads w(i) from there, and S1(i+1) writes w(i+1) over w(i-1). S3 does the
same with x. A result is needed again only after the rest of its block row, so the ops seldom wait for
it and the fields need not be interleaved; the 32 entries hold the two vectors of
one field instead of one vector of each. v(i) overwrites y(i) in ``u_mf``, and x(i) overwrites
v(i).

Access rules
------------

- A memory write is never delayed: it takes its macro a fixed number of cycles after its op (or
  after the reciprocal, for the writes of r_j and C[j+1][j]). An op whose read meets a write is
  held for one cycle; the preload reads a macro only in
  a cycle that neither a write nor the op uses. So no single-port macro is accessed twice in a
  cycle. Immediate assertions at the merge of each macro's requests check this in simulation.
- Separate results for ``u_inv`` and ``u_mf`` (one port) are written one lane per cycle. The
  next op that writes back is held until the lane results have been read.
- Each buffer entry has a pending bit (a lane or scaled result is on its way) and a loading bit
  (the preload has not read it yet). An op that reads a marked entry waits. A pending bit clears
  three cycles before its write, which is exactly when an op issued in the next cycle reads the
  buffer.
- Ports A and B of ``u_mf0`` and ``u_mf1`` never work at the same time: the loader writes port A
  only while the engine is idle, and the engine stays busy until the demapping phase has read
  the last x.
- ``u_inv`` takes the loader's writes while the engine is idle.
- The preload starts a streamed unit only after the ops have left the half it fills. In R1 and
  R2 it waits 12 cycles after its start, so that the previous block row's last writes have
  reached ``u_inv``.

Memory map
----------

Every factor bank uses the same offsets. A lower triangle takes 40 words: column c = 4q + b of
bank b starts at word 0, 16, 28 or 36 for q = 0..3, and holds rows c..15. A full matrix takes 64
words: column c holds rows 0..15 at 16q.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - macro
     - words
     - content
   * - ``u_fb0..3``
     - 0..255
     - G(i) of factor rows i = 0..3, 64 words each, column c at 64i + 16(c div 4) + r
   * -
     - 256..415
     - Dinv(i), 40 words each, at 256 + 40i
   * -
     - 416..455
     - D, then C of the current factor row
   * -
     - 456..495
     - X of the current factor row, diagonal r_j included
   * - ``u_inv``
     - r*16 + c, c >= r
     - R0 as received (factorization)
   * -
     - 256 + r*16 + c
     - R1 (factorization), then T(i) (recursion)
   * -
     - r*16 + c, c <= r
     - S(i) of the current block row, lower triangle (recursion)
   * - ``u_piv``
     - 16i + j
     - r_j of factor row i (factorization)
   * -
     - 64 + 16c + r
     - copy of X of the current factor row, column c (factorization)
   * -
     - 16i + k
     - S(i)[k][k] as written back, s(i)[k] in bits 15..0 (recursion and demapping)
   * - ``u_mf0``, ``u_mf1``
     - 16i + k
     - y(i), then w(i) is not stored, v(i), then x(i)

The pivot table and the copy of X are dead once the last factor row is done, and the diagonal
entries s reuse the same words. sigma^2 and the slot exponents E and H are held in registers.

Recursion steps
---------------

A step is counted from the cycle in which its operand enters the unit that starts the step to
the cycle in which an op of the next step loads the result into its operand registers.

Cholesky column (pivot, reciprocal square root, scaling). The op for t(j+1) has already run
and its rounded value waits in the hold register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - d_j from the pivot write-back enters ``jd_rsqrt``
   * - 4
     - r_j leaves ``jd_rsqrt``; scaling operands t(j+1), r_j registered; r_j written to ``u_piv``
       and to the diagonal of X
   * - 5
     - scaling multiply
   * - 6
     - rounding; C[j+1][j] written into the buffer (row j+1 of C)
   * - 4 to 7
     - an op reading C[j+1][j] is generated in cycle 4 and loads it into its operand registers
       in cycle 7

The step takes 7 cycles. The pivot op of column j+1 then needs ceil((j+1)/LANES) cycles for its
terms and 8 more to its write-back, so successive pivots enter ``jd_rsqrt`` at least 12 to 15
cycles apart; at K = 16 the other rows of the column keep the lanes busy for most of that time.

Column chain of X (F3), where X[i][j] needs X[i-1][j]:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - multiply of the last term of p(i-1, j)
   * - 1, 2, 3
     - accumulate, adder tree, write-back of p
   * - 4, 5, 6
     - scaling operands, multiply by -r_(i-1), rounding; X[i-1][j] into the buffer
   * - 8
     - multiply of the first term of p(i, j) with X[i-1][j]

That is 8 cycles. Two columns run interleaved, so a second chain fills the gap.

Block-row hand-over: counted from the multiply of the last term of w(i)[r] in S1, the result is
in the buffer at the end of cycle 4 and an op of S2 or of the next S1 can multiply with it in
cycle 6. A separate result (S3, R1, R2) can be used in cycle 5. The R1 to R2 and R2 to R1
hand-overs read T(i) and S(i) back from ``u_inv``; the one entry of the first row of the next
phase that comes from the last row is taken straight from the lane, and the others were
written at least one row earlier.

Slot budget
-----------

Cycles of each phase at K = 16, from ``slot_start`` to ``slot_done``, measured with the kit's
SRAM models. Four factor rows, two fields of 22 block rows, 21 recursion steps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - phase
     - LANES = 4
     - LANES = 3
   * - D0, F1 (rows 1 to 3)
     - 136 + 2,109
     - 136 + 2,844
   * - F2 Cholesky
     - 1,952
     - 2,072
   * - F3 X = C^-1
     - 2,428
     - 2,492
   * - F4 Dinv
     - 1,192
     - 1,460
   * - F5 G
     - 5,124
     - 6,472
   * - drains between phases
     - 232
     - 232
   * - S1, S2, S3, both fields
     - 2,814 + 3,636 + 3,360
     - 4,116 + 4,516 + 4,706
   * - S(21) copy, R1, R2
     - 199 + 21,513 + 14,973
     - 203 + 32,260 + 18,648
   * - demapping (352 symbols)
     - 710
     - 709
   * - engine total
     - 60,383
     - 80,871

The main terms follow from the map. R1 takes K * ceil(K/LANES) * K cycles a block row
(1,024 and 1,536), R2 takes (K + 1) cycles for each of its sum over r of (floor(r/LANES) + 1)
groups (680 and 867) plus the hand-over, and S1 takes K * ceil(K/LANES) cycles a block row. S3
takes the sum over its groups of (K + the group's lanes) cycles a block row, which is
ceil(K/LANES) * (K + LANES) when LANES divides K: 80 at LANES = 4, and 5 * 19 + 17 = 112 at
LANES = 3, where the last group has one lane (the table's 4,706 is 2 cycles more than
2 * 21 * 112).

With channel estimation always valid and the HARQ buffer always ready, a K = 16 slot at
LANES = 4 takes exactly 62,560 cycles from its first accepted input word to its last accepted
LLR word, counted from the ``clk_jd`` edge that takes the header to the edge that takes the last
LLR word, when it is the first slot after ``rst_jd_n``, and exactly 62,559 cycles otherwise. The
one cycle comes from the bias stage, which takes a symbol every fourth cycle and is not
realigned between slots, so its cadence starts from the reset state only in the first slot.
The schedule does not depend on the data, so these counts hold for every K = 16 slot, and the
testbench fails any slot sent under these conditions that takes another number of cycles. The
longer count is 25% under the 82,944 of a slot and 16% under the 10% margin line of 74,650.
The sum of the engine total, the load (745 words at one a cycle), the LLR drain (704 words
after ``slot_done``) and about 20 cycles through the bias stage and the output gives 61,852, so
708 cycles of the slot are not in the table. At LANES = 3 the same sum gives 82,340 cycles, and
a K = 16 slot takes 83,051 cycles (83,048 as the first slot after ``rst_jd_n``), over the slot;
these are the counts of the bench's ``workload`` run on the RTL with LANES = 3.
