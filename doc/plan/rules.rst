Normative rules
---------------

The reference model implements these rules, and the RTL matches it bit for
bit.

Geometry
~~~~~~~~

- A picture is ``width_mb`` x ``height_mb`` macroblocks, W = 16 x
  ``width_mb`` luma columns and H = 16 x ``height_mb`` rows. Cb and Cr are
  W/2 x H.
- Macroblock (``mb_x``, ``mb_y``) starts at luma column X = 16 ``mb_x``,
  chroma column Xc = 8 ``mb_x``, and row Y = 16 ``mb_y``.
- Blocks come in the order Y top-left, Y top-right, Y bottom-left,
  Y bottom-right, Cb rows 0 to 7, Cr rows 0 to 7, Cb rows 8 to 15, Cr rows
  8 to 15.
- I pictures are coded intra without search. P pictures use reference 0
  and every macroblock is forward predicted. B pictures use references 0
  and 1 and choose forward, backward or interpolated prediction.

Search
~~~~~~

- Final vectors (hx, hy) are in half-pel units. A candidate is valid when
  every pixel it touches, taps included, lies in the picture and in the
  window: columns X + (hx >> 1) to X + (hx >> 1) + 15 + (hx & 1) within
  [0, W - 1] and [X - 32, X + 47], rows Y + (hy >> 1) to
  Y + (hy >> 1) + 15 + (hy & 1) within [0, H - 1] and [Y - 12, Y + 27].
  Shifts are arithmetic. Invalid candidates are never evaluated.
- Decimation is the rounded mean of each aligned 2x2 group,
  (a + b + c + d + 2) >> 2, for the current macroblock and the windows.
- Coarse positions are full-pel vx = -32, -30, ..., +30 and vy = -12,
  -10, ..., +12, in raster order with vy outer. The SAD is taken over the
  8x8 decimated macroblock. The smallest SAD wins and ties go to the first
  position in raster order.
- The integer refine tries (cx + dx, cy + dy) for dy, then dx, in
  {-1, 0, +1}, over the 16x16 luma, with ties to the first.
- The half-pel refine starts from the integer winner and its SAD and
  tries the eight neighbours at +-1 half-pel in raster order. A neighbour
  replaces the best only with a strictly smaller SAD.
- Half-pel samples follow MPEG-2: a, (a + b + 1) >> 1 or
  (a + b + c + d + 2) >> 2.
- In B pictures the interpolated SAD compares ((pf + pb + 1) >> 1) with
  the current macroblock. The smallest of forward, backward and
  interpolated wins, with ties in that order.
- Chroma vectors keep hy and take hx / 2 truncated toward zero.
  Chroma prediction uses the same half-pel rule, and interpolated chroma
  averages the two predictions with (p0 + p1 + 1) >> 1.

Coefficient order
~~~~~~~~~~~~~~~~~

Within a block, coefficient ``n = 8v + u`` has horizontal frequency ``v``
and vertical frequency ``u``, so the order is column by column. The
transform units, WQM and the output words all use this order.

Memory maps
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - contents
     - address
   * - WIN0, WIN1
     - window row ``wrow`` = y - (Y - 12), 0 to 39, 8 pixels from column x
     - wrow x 12 + ((x mod 96) >> 3)
   * - DEC
     - reference r, decimated row ``drow`` = (y - (Y - 12)) >> 1, 4
       decimated pixels from full-resolution columns x to x + 7
     - r x 240 + drow x 12 + ((x mod 96) >> 3)
   * - DEC
     - decimated current macroblock slot q, row i, columns j to j + 3
     - 480 + q x 16 + 2i + (j >> 2)
   * - CUR, PRED
     - slot s, luma row r, pixels 4w to 4w + 3
     - 128s + 4r + w
   * - CUR, PRED
     - slot s, Cb row r, pixels 4w to 4w + 3
     - 128s + 64 + 2r + w
   * - CUR, PRED
     - slot s, Cr row r, pixels 4w to 4w + 3
     - 128s + 96 + 2r + w
   * - WQM
     - matrix m, coefficient n, reciprocal in bits 31:8 and weight in 7:0
     - 64m + n

In each row of WIN and DEC, Y is that of the macroblock row that the ring
serves at the time.
