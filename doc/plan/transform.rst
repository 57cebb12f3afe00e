Transform loop
--------------

The transform stage takes macroblock k-2 from its CUR and PRED slots and
returns its levels to ``coefficient_output`` and, in I and P pictures, its
reconstruction to ``fs_interface``. Five units form a chain, each on its
own gated clock:

- ``dct`` reads the current and predicted rows, forms the residual and runs
  the row pass into TRA and the column pass out of it. It also holds the
  stage control (``start``, ``done``).
- ``quantizer`` reads the weight and reciprocal from WQM, quantizes, pairs
  the levels for ``coefficient_output`` and passes level and weight on.
- ``inverse_quantizer`` rebuilds the coefficients with saturation and
  mismatch control.
- ``idct`` runs the column pass into TRB and the row pass out of it, in the
  order of the reconstruction beats.
- ``reconstruct`` reads PRED again, adds, clips and sends the beats.

In B pictures (``emit_recon`` low) the last three units stay idle. The integer arithmetic below is normative:
``model/transform.py`` implements it and the RTL matches it bit for bit.

Integer definitions
~~~~~~~~~~~~~~~~~~~

Both transforms are row-column transforms with the even-odd split of the
8-point DCT. With c(0) = 1/sqrt(2) and c(u) = 1 otherwise, the basis
constants are::

  A_b[u][k] = round(2^b c(u) / 2 cos((2k + 1) u pi / 16)),  u = 0..7, k = 0..3

with b = 12 for the forward transform and b = 14 for the inverse. Every
entry is plus or minus one of these magnitudes:

.. list-table::
   :header-rows: 1

   * - b
     - u = 0
     - cos(pi/16)
     - 2pi/16
     - 3pi/16
     - 4pi/16
     - 5pi/16
     - 6pi/16
     - 7pi/16
   * - 12
     - 1448
     - 2009
     - 1892
     - 1703
     - 1448
     - 1138
     - 784
     - 400
   * - 14
     - 5793
     - 8035
     - 7568
     - 6811
     - 5793
     - 4551
     - 3135
     - 1598

Shifts are arithmetic, and round(x >> s) below means
(x + 2^(s-1)) >> s. A 1-D forward pass of x[0..7] forms
s[k] = x[k] + x[7-k] and d[k] = x[k] - x[7-k] and gives
X[u] = sum_k A_12[u][k] s[k] for even u and sum_k A_12[u][k] d[k] for odd
u. A 1-D inverse pass of X[0..7] forms
E[j] = sum_k A_14[2k][j] X[2k] and O[j] = sum_k A_14[2k+1][j] X[2k+1] and
gives x[j] from E[j] + O[j] and x[7-j] from E[j] - O[j], j = 0..3.

.. list-table::
   :header-rows: 1

   * - step
     - input
     - output
   * - residual
     - CUR and PRED bytes
     - e = cur - pred, 9 bits signed (intra: pred = 0)
   * - DCT row pass
     - e, each row
     - G = clip(round(X >> 9), -8192, 8191), 14 bits kept in TRA
   * - DCT column pass
     - G, each column
     - F = clip(round(X >> 15), -2048, 2047)
   * - IDCT column pass
     - F'' after inverse quantization, each column
     - g = clip(round(x >> 10), -32768, 32767), 16 bits in TRB with 4
       fraction bits
   * - IDCT row pass
     - g, each row
     - r = clip(round(x >> 18), -256, 255)
   * - reconstruction
     - r, PRED
     - clip(pred + r, 0, 255) (intra: pred = 0)

The DCT is not normative in MPEG-2, so it uses narrower constants and
keeps only 3 fraction bits in TRA, which shrinks its multipliers. The IDCT
has to track a decoder, and its figures against IEEE 1180-1990 are in the
results below. The TRB word saturates only when a first-pass
output exceeds 2048 in magnitude. That cannot happen for coefficients of a
block within +-255, and it needs quantization errors far beyond the
largest step, so no test input reaches it.

Quantizer
~~~~~~~~~

Encoder quantization is not normative, and ours follows the rounding of
Test Model 5 with the reciprocal R that the host stores beside each weight
W (R = floor((2^20 + floor(W/2)) / W)). The quantiser scale qs comes from
quantiser_scale_code and q_scale_type by table 7-6 of ISO/IEC 13818-2, and
D = ceil(2^16 / qs) rounds up so that exact multiples of 2 qs never fall
one short. For a coefficient F with magnitude a:

- intra DC: level = (F + h) >> (3 - p) with h half of 8 >> p (0 when
  p = 3), clipped to [0, 2^(8+p) - 1], p = intra_dc_precision.
- every other coefficient: t = ((a R) >> 12) + (intra ? 6 qs : 0),
  limited to 2^22 - 1, then level = min((t D) >> 20, 2047) with the sign
  of F.

t is 8 (32a/W + 0.75 qs) for intra blocks, so the level is close to
(32a/W + 0.75 qs) / (2 qs) there and to (32a/W) / (2 qs) in non-intra
blocks.

Inverse quantizer
~~~~~~~~~~~~~~~~~

It follows ISO/IEC 13818-2 section 7.4 exactly:

- intra DC: F'' = (8 >> p) QF.
- others: F'' = ((2 QF + k) W qs) / 32, truncated toward zero, with k = 0
  in intra blocks and k = sign(QF) otherwise.
- saturation to [-2048, 2047].
- mismatch control: if the sum of all 64 saturated values is even, F[7][7]
  (n = 63) is decreased by 1 when odd and increased by 1 when even.

A non-intra block with all levels zero gets F[7][7] = 1 and nothing else.
Our IDCT turns that into an all-zero residual, so the reconstruction equals
a decoder's, which does not decode the uncoded block.

Data flow and schedule
~~~~~~~~~~~~~~~~~~~~~~

Blocks go through in the order 0 to 7 of the macroblock. Every 1-D engine
takes a held row or column of eight samples and gives one output a step,
so eight steps cover it. The DCT has one engine for rows and one for
columns, and each delivers one value a cycle. The IDCT has a single engine
for both of its passes (see below).

The sums are those of the integer definitions above, arranged so that a
lane always multiplies by a fixed constant. The forward engine holds
e0 = s[0] + s[3], e1 = s[1] + s[2], f0 = s[0] - s[3], f1 = s[1] - s[2] and
d[0..3], and the inverse engine holds X[0..7]. Each row of the odd part of
the basis is a signed permutation of K1, K3, K5 and K7, so the lanes are
paired as follows:

.. list-table::
   :header-rows: 1

   * - lane
     - even step
     - odd step
   * - 0
     - K4
     - K1
   * - 1
     - K4
     - K3
   * - 2
     - K2
     - K5
   * - 3
     - K6
     - K7

K_u is the magnitude from the table of constants (K0 = K4). In the forward
engine X[0] = K4 e0 + K4 e1, X[4] = K4 e0 - K4 e1, X[2] = K2 f0 + K6 f1
and X[6] = K6 f0 - K2 f1 use lanes 0 and 1 or lanes 2 and 3, and an odd
step uses all four. In the inverse engine the even step of pair j gives
E[j] and the odd step O[j], and the outputs j and 7 - j follow from the
pair. Every step selects a held value and a sign for each lane.

A lane multiplies by shift and add. Each constant is written in
non-adjacent form, and row r of a lane adds the r-th term of the constant
of the step, so the forward engines have 18 rows of terms and the
inverse engine 22, against 24 and 28 radix-4 Booth rows with variable
constants. A negative term enters as the inverted operand with a one in a
correction row. ``transform_dot`` registers the selected operands, then
reduces the rows to carry-save form in the next pipeline stage. The
forward engines add the two rows in a third stage. The inverse engine
keeps the even sum in carry-save form, forms E + O and E - O from four
rows each, and adds them in two halves over two stages, so no stage holds
a carry chain of the full 34 bits. A pair leaves the inverse engine four
cycles after its even step issues.

The row pass of the DCT registers the residual butterfly of a complete
row before the engine takes it, and the column collector registers each
sample from TRA before it joins the butterfly. Both registers add one
cycle of latency and no loss of throughput.

The quantizer and the inverse quantizer multiply in the same way. The
rows of a product are summed in a tree of full adders, and only the carry
out of the bits below the shift is resolved in that stage (the low 12 bits
of a R and of t D, the low 5 bits of the inverse product). The upper bits
are added in the next stage. The intra offset enters the first product at
bit 12, because ((a R) >> 12) + 6 qs equals (a R + 6 qs 2^12) >> 12.

.. list-table::
   :header-rows: 1

   * - pass
     - reads
     - writes
     - order
   * - DCT rows
     - CUR port A (2 words) and PRED port B (2 words) per row
     - TRA port A, G[r][u] at 64s + 8u + r
     - block rows 0 to 7
   * - DCT columns
     - TRA port B, one word a cycle
     - levels stream, coefficient n = 8v + u
     - column v outer, u inner
   * - IDCT columns
     - coefficient stream from the inverse quantizer
     - TRB port A, g[x][v] at 64s + 8x + v
     - two writes per output pair
   * - IDCT rows
     - TRB port B, one word a cycle
     - residual rows to ``reconstruct``
     - order of the reconstruction beats

Block b uses slot s = b mod 4 of TRA and of TRB. A slot is marked full
after the last write of its block and free after the last read. The row
pass of the DCT waits for a free TRA slot before it reads the first row of
a block, and the IDCT column pass waits for a free TRB slot before it
accepts the first coefficient of a block.

The IDCT row pass reads rows in the order of the reconstruction beats:
luma rows 0 to 7 alternate between blocks 0 and 1, rows 8 to 15 between
blocks 2 and 3, then blocks 4, 6, 5 and 7. All four slots are needed for
that order: block 4 must wait in TRB while blocks 2 and 3 finish, and
block 5 while block 6 goes out. The two passes never wait on each other in
a circle, because every slot that a column pass waits for is freed by a row
read that comes earlier in the row order.

The IDCT engine loads from two collectors, one filled from the coefficient
stream and one from the TRB reads. When both hold a complete set, the row
goes first, because rows free the TRB slots that later columns wait for.
The engine has 1,024 steps of work per macroblock, so it sets the length
of the stage. It starts when the first column of block 0 has passed the
quantizers, about 110 cycles after ``start``. A collector takes the first
sample of its next set in the cycle that the engine loads it, so the engine
is idle for only about 18 cycles once it has started.

The CUR address of row r of block b in slot s is 128s + 4(8(b >> 1) + r) +
2(b & 1) + w for luma and 128s + 64 + 32(b & 1) + 2(8((b >> 1) & 1) + r) + w
for chroma, with w = 0 or 1. The PRED address uses the same layout. Pixel i of
a word is in bits 8i + 7 to 8i.

Flow control
~~~~~~~~~~~~

Inside a unit the pipelines never stall. Work enters only when the buffer
at the unit's output has room for it and for everything already in
flight, and every read of an SRAM has a place reserved before it is
issued. Back-pressure on ``level_ready`` or ``recon_ready`` therefore
stops the chain one buffer at a time, without losing a value.

.. list-table::
   :header-rows: 1

   * - unit
     - output buffer
     - entry condition
   * - ``dct``
     - 5 coefficients
     - a column step issues when buffer count + steps in flight < 5
   * - ``quantizer``
     - 5 level pairs, 8 level-weight pairs
     - a coefficient enters when both buffers hold it and the 6 in flight
   * - ``inverse_quantizer``
     - 6 coefficients
     - a level enters when count + 4 in flight < 6
   * - ``idct``
     - 4 output pairs, then one assembled row
     - an even step of a row issues when count + pairs in flight < 4,
       and steps of a column never wait
   * - ``reconstruct``
     - one beat
     - a row is taken when its prediction words are in and the beat
       register is empty

The reads of CUR port A can be refused in any cycle by a fill write
(``cur_a_grant`` low). ``dct`` then holds the request and retries. On PRED
port B, ``reconstruct`` has priority and ``dct`` sees ``pred_b_grant`` low
while ``reconstruct`` reads. Read data of every SRAM goes straight into a
register, and a valid bit two cycles behind the read tells when to take it.

Control
~~~~~~~

``start`` reaches all five units. Each samples its parameters at ``start``
and raises ``busy`` until its last output has been taken.
``inverse_quantizer``, ``idct`` and ``reconstruct`` ignore ``start`` when
``emit_recon`` is low. ``dct`` raises ``done`` for one cycle once its 512
coefficients are taken and ``busy`` of the other four is low, which is when
the last level pair has gone to ``coefficient_output`` and the last beat to
``fs_interface``.

``reconstruct`` also samples ``first_macroblock`` at ``start`` and sets
``recon_first`` with beat 0 of that macroblock, so the mark goes out with
the first beat of every I or P picture. The flag is sampled anew at every
``start`` and cleared by the unit reset that follows an abandon, so no mark
carries over from an abandoned picture.

.. list-table::
   :header-rows: 1

   * - port of ``dct``
     - dir
     - width
     - use
   * - ``start``, ``done``, ``busy``
     - in, out, out
     - 1
     - stage control
   * - ``cur_slot``, ``pred_slot``, ``intra``
     - in
     - 2, 1, 1
     - sampled at ``start``
   * - ``quantizer_busy``, ``inverse_quantizer_busy``, ``idct_busy``,
       ``reconstruct_busy``
     - in
     - 1
     - completion of the chain
   * - ``cur_a_enable``, ``cur_a_address``, ``cur_a_grant``,
       ``cur_a_read_data``
     - out, out, in, in
     - 1, 9, 1, 32
     - CUR port A reads, refused while ``cur_a_grant`` is low
   * - ``pred_b_enable``, ``pred_b_address``, ``pred_b_grant``,
       ``pred_b_read_data``
     - out, out, in, in
     - 1, 8, 1, 32
     - PRED port B reads, shared with ``reconstruct``
   * - ``tra_a_*``, ``tra_b_*``
     - out, in
     - 16
     - TRA, port A writes and port B reads
   * - ``coefficient_valid``, ``coefficient_ready``, ``coefficient``
     - out, in, out
     - 1, 1, 12
     - coefficients to the quantizer, n = 8v + u

.. list-table::
   :header-rows: 1

   * - port of ``quantizer``
     - dir
     - width
     - use
   * - ``intra``, ``emit_recon``, ``quantiser_scale_code``,
       ``q_scale_type``, ``intra_dc_precision``
     - in
     - 1, 1, 5, 1, 2
     - sampled at ``start``
   * - ``wqm_enable``, ``wqm_address``, ``wqm_read_data``
     - out, out, in
     - 1, 8, 32
     - WQM read at 64 m + n, m = 2 (block >= 4) + (not intra)
   * - ``level_valid``, ``level_ready``, ``level_data``,
       ``level_block``, ``level_last``
     - out, in, out, out, out
     - 1, 1, 24, 3, 1
     - level pairs, n = 2j in bits 23:12 and 2j + 1 in bits 11:0;
       ``level_last`` with the last pair of block 7
   * - ``inverse_valid``, ``inverse_ready``, ``inverse_level``,
       ``inverse_weight``
     - out, in, out, out
     - 1, 1, 12, 8
     - level and its weight to the inverse quantizer

.. list-table::
   :header-rows: 1

   * - port of ``idct`` and ``reconstruct``
     - dir
     - width
     - use
   * - ``trb_a_*``, ``trb_b_*``
     - out, in
     - 16
     - TRB, port A writes and port B reads
   * - ``row_valid``, ``row_ready``, ``row_data``
     - idct to reconstruct
     - 1, 1, 72
     - eight residuals of one row, column c in bits 9c + 8 to 9c
   * - ``pred_b_enable``, ``pred_b_address``, ``pred_b_read_data``
     - out, out, in
     - 1, 8, 32
     - PRED port B reads of ``reconstruct``, never refused
   * - ``first_macroblock``
     - in
     - 1
     - sampled at ``start``, high for column 0 and row 0
   * - ``recon_valid``, ``recon_ready``, ``recon_data``, ``recon_first``
     - out, in, out, out
     - 1, 1, 64, 1
     - reconstruction beats to ``fs_interface``, ``recon_first`` with
       beat 0 of macroblock 0

Results
~~~~~~~

``model/ieee1180.py`` runs the procedure of IEEE 1180-1990 on the model
IDCT: 10,000 blocks in each range and sign, the generator of the standard,
reference coefficients rounded and clipped to [-2048, 2047].

.. list-table::
   :header-rows: 1

   * - range
     - peak error
     - peak mse
     - overall mse
     - peak mean error
     - overall mean error
   * - limit
     - 1
     - 0.06
     - 0.02
     - 0.015
     - 0.0015
   * - -256..255
     - 1
     - 0.0136
     - 0.0108
     - 0.0030
     - 0.00015
   * - -5..5
     - 1
     - 0.0115
     - 0.0091
     - 0.0026
     - 0.00010
   * - -300..300
     - 1
     - 0.0129
     - 0.0098
     - 0.0028
     - 0.00014

The worst of the two signs is shown, and an all-zero block gives an
all-zero output. With 2 fraction bits in TRB instead of 4
(``--fraction-bits 2``) the overall mse rises to 0.032 to 0.038 and the
script fails, which is why TRB keeps 4.

``tests/unit/transform/run.sh`` runs the 1180 script and then the five
units with the kit's SRAM models against 18 macroblock cases from
``make_cases.py`` (intra and non-intra, all four DC precisions, both scale
types, default, random and extreme matrices, saturating content, random
stalls of ``level_ready``, ``recon_ready`` and CUR port A).
``first_macroblock`` is high on every other case, and ``recon_first`` is
checked on every beat. Cycles from ``start`` to ``done`` with no stalls:

.. list-table::
   :header-rows: 1

   * - macroblock
     - cycles
     - budget
   * - I or P, with reconstruction
     - 1,164 to 1,166
     - 1,200
   * - B, levels only
     - 614
     - 1,200

Two paths are not reached from the chain and stay unchecked: the TRB
saturation above, and an intra DC level clipped to its range (it needs a DC
coefficient below 0 or above 2040, which a pixel block cannot give).
