Arithmetic
==========

The engine computes the iterative adaptive approach in integer arithmetic. Every value is an integer with a stated scale, every sum is exact, and rounding happens only at the points named in this section, so the order of terms inside a sum never changes a result. The RTL and the reference model agree bit for bit on every result beat at the same lane count. The results depend on the lane count through the covariance group table alone, as given under Group table.

Notation
--------

Complex values have a real part (I) and an imaginary part (Q), and every operation on a complex value applies to both parts unless the text says otherwise. conj() negates Q.

``blen(x)``
   The number of bits of the unsigned integer x, with blen(0) = 0.

``rne(x, s)``
   For s > 0, x / 2^s rounded to the nearest integer, ties to even. With q = floor(x / 2^s) and r = x - q 2^s, the result is q + 1 when r > 2^(s-1), or when r = 2^(s-1) and q is odd, and q otherwise. For s <= 0 the result is x 2^(-s) exactly. x may be negative, and rne(-x, s) = -rne(x, s).

``sat16(x)``
   x clamped to [-32768, 32767]. A clamp sets the cell's saturated flag.

``ceil2(x)``
   x / 2 rounded up, for an integer x.

Inputs and constants
--------------------

.. list-table::
   :header-rows: 1

   * - Symbol
     - Definition
   * - a[k][i]
     - dictionary entry of bin k (0 to 127) and channel i (0 to 15), 16-bit I and Q
   * - y[i]
     - snapshot sample of channel i, 16-bit I and Q
   * - AMAX, la
     - AMAX is DICT_PEAK, the largest magnitude of any dictionary I or Q value (0 to 32768), and la = blen(AMAX)
   * - ly
     - blen of the largest magnitude of any I or Q value of the cell's snapshot
   * - floor
     - max(PIVOT_FLOOR, 1)
   * - LOADING
     - the LOADING register, 16 bits

ITERATIONS, LOADING, PIVOT_FLOOR and DICT_PEAK are sampled when a cell starts and hold for the whole cell.

Normalization
-------------

Amplitudes are kept as a 16-bit mantissa pair with an 8-bit exponent. normalize(re, im, X) maps a pair of integers and an exponent offset X to (I, Q, E):

#. If re = im = 0, the result is I = Q = 0 and E = -128, without a flag.
#. Otherwise sh = blen(max(abs(re), abs(im))) - 15, which may be negative, and I = rne(re, sh), Q = rne(im, sh).
#. If abs(I) or abs(Q) exceeds 32767, sh is increased by one and I and Q are computed again from re and im, so each is rounded once.
#. E = X + sh. If E > 127, E = 127 with I and Q unchanged. If E < -128, I = Q = 0 and E = -128. Either clamp sets the saturated flag.

The value is (I + jQ) 2^E. Unless it is zero, max(abs(I), abs(Q)) lies in [16384, 32767], and -32768 never occurs. The power mantissa is p24 = rne(I^2 + Q^2, 7), which is below 2^24, and the power is p24 2^(2E + 7).

Bin word and result format
--------------------------

Each bin word in u_bin0 or u_bin1, and each result beat 1 to 128 (bin 0 to 127), has this layout.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - amplitude mantissa I, two's complement
   * - 31:16
     - amplitude mantissa Q, two's complement
   * - 39:32
     - exponent E, two's complement
   * - 63:40
     - power mantissa p24, unsigned

The header, beat 0 of a result, has this layout. All other bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - cell tag
   * - 19:16
     - ITERATIONS used for the cell
   * - 24
     - pivot_clamped: a pivot was clamped in any iteration of the cell
   * - 25
     - saturated: any clamp named in this section occurred in the cell

The two flags also set STATUS.pivot_clamped and STATUS.saturated when the cell completes.

Initial estimate
----------------

Each lane takes one bin and accumulates b_k = sum over i of conj(a[k][i]) y[i] over the 16 channels. Each part of a term is below 2^31, so the sum is below 2^35 and exact. The bin word is normalize(b_k, 0). With ITERATIONS = 0 these words are the result, so the amplitude is the delay-and-sum output in units of one snapshot LSB times one dictionary LSB. After one or more iterations the amplitude is the estimate s_k of the model y = sum s_k a_k, in snapshot LSBs per dictionary LSB.

Covariance
----------

Iteration n builds R = sum over k of p_k a_k a_k^H from the bin words of iteration n - 1. Each bin contributes p24_k at the power exponent P_k = 2 E_k + 7.

Operand scaling
^^^^^^^^^^^^^^^

One common scale for every bin would round weak bins to nothing, so each bin gets its own operand shift and a left shift of its product in the lane:

* t_k = max(0, blen(p24_k) + la - 15) and T_k = P_k + t_k,
* T_max = max over k of T_k, and S = T_max - 8,
* if T_k >= S then t'_k = t_k and L_k = T_k - S, otherwise t'_k = S - P_k and L_k = 0.

L_k lies in [0, 8]. A bin within 2^8 of the strongest keeps its full operand, and a weaker bin is rounded on the scale 2^8 below the strongest. Zero bins contribute nothing.

The scale unit forms the shared operand u_k[r] = rne(p24_k a[k][r], t'_k) for the group's row channel r. Because p24_k < 2^blen(p24_k) and AMAX < 2^la with la <= 16, every part is below 32767.5 before rounding, so it is at most 32767 and no clamp is needed. A shift above 41 gives the same result as 41, since abs(p24 a) < 2^40.

Each lane of a group owns one entry (r, c) and accumulates

   acc_rc = sum over k of (u_k[r] conj(a[k][c])) 2^L_k

over the 128 bins, with L_k as the lane's product shift. Each part of a term is below 2^(16 + la + L_k).

Exponent bound
^^^^^^^^^^^^^^

While the previous bin words are written, the bin-power unit tracks T_max and a count of bins for each L value from 0 to 8. Because L depends on the final T_max, the counts are kept relative to the running maximum: when a new T exceeds it by d, every count moves down by d and the counts that fall below 0 merge into L = 0. At the end,

   SUML = sum over k of 2^L_k, which lies in [128, 32768], and
   bexp = blen(SUML) + 16 + la.

Every part of every accumulator, diagonal or not, is then below 2^(16 + la) SUML < 2^bexp. The bound rests on the per-term bound alone, not on the matrix being positive semidefinite. The accumulators are 48 bits, and abs(acc) < 2^(31 + la) <= 2^47.

Loading and rounding
^^^^^^^^^^^^^^^^^^^^

The loading is lam = LOADING 2^(bexp - 16), which is exact because bexp - 16 >= 8. It is added to the real part of every diagonal accumulator, and because LOADING < 2^16 the loaded diagonal stays below 2^(bexp + 1). The covariance exponent is e_R = bexp - 14, so the covariance C (in C LSBs of 2^e_R accumulator units) is:

* C_ii = sat16(rne(re(acc_ii) + lam, e_R)), real, kept in the diagonal flops. The imaginary part of acc_ii is rounding residue and is dropped. Every term of re(acc_ii) is nonnegative, so C_ii >= 0.
* C_ic for i > c, from the lane output sat16(rne(acc, e_R)), stored in u_cov.

Off-diagonal parts are at most 2^14 and loaded diagonals below 32767.5 before rounding, so neither clamp can occur while the bounds hold. In C LSBs the loading equals LOADING / 4.

Group table
^^^^^^^^^^^

The 136 entries with i >= c are formed in groups of at most LANES entries. A group has one row channel r, whose scaled operand u_k[r] is shared by its lanes, and one column channel per lane. The row channel and the column channels of a group lie within two dictionary words (word g holds channels 4g to 4g + 3), so each bin needs two reads of its own bank. Every unordered pair of channels, the diagonal included, occurs in exactly one group. An entry is oriented as follows:

* d: r = c, a diagonal entry,
* l: r > c, the lane total is the stored entry C_rc,
* u: r < c, the stored entry C_cr is the conjugate of the rounded lane output. Its parts are at most 2^14, so the negation never overflows.

An entry formed as row i against column j differs in its rounding from the same entry formed as row j against column i, because the row's operand u_k[r] is rounded before the product and the column's dictionary value is not. The group table of each lane count decides which orientation every entry takes, so the covariance, and with it every result after the first iteration, depends on the lane count. Most bin words differ between three and four lanes once an iteration has run. With ITERATIONS = 0 no covariance is formed and the results are the same at every lane count. The testbench's expected results therefore exist for three and for four lanes, each computed by the model with that lane count's table.

The table for LANES = 3 has 46 groups, 44 of three entries and two of two entries (groups 2 and 17), in which lane 2 takes no entry. The RTL forms a group's diagonal entry, where it has one, in lane 0, which changes no result.

.. list-table::
   :header-rows: 1

   * - Group
     - Row
     - Columns, lanes 0 to 2
     - Words
     - Orientation
   * - 0
     - 0
     - 0, 4, 6
     - 0, 1
     - d u u
   * - 1
     - 0
     - 8, 9, 1
     - 0, 2
     - u u u
   * - 2
     - 0
     - 12, 3
     - 0, 3
     - u u
   * - 3
     - 1
     - 4, 6, 7
     - 0, 1
     - u u u
   * - 4
     - 1
     - 1, 9, 10
     - 0, 2
     - d u u
   * - 5
     - 1
     - 13, 14, 3
     - 0, 3
     - u u u
   * - 6
     - 2
     - 4, 5, 6
     - 0, 1
     - u u u
   * - 7
     - 2
     - 2, 11, 0
     - 0, 2
     - d u l
   * - 8
     - 2
     - 12, 15, 1
     - 0, 3
     - u u l
   * - 9
     - 3
     - 3, 7, 2
     - 0, 1
     - d u l
   * - 10
     - 3
     - 8, 9, 11
     - 0, 2
     - u u u
   * - 11
     - 3
     - 12, 13, 14
     - 0, 3
     - u u u
   * - 12
     - 4
     - 4, 3, 5
     - 0, 1
     - d l u
   * - 13
     - 4
     - 9, 10, 11
     - 1, 2
     - u u u
   * - 14
     - 4
     - 12, 14, 7
     - 1, 3
     - u u u
   * - 15
     - 5
     - 0, 1, 3
     - 0, 1
     - l l l
   * - 16
     - 5
     - 12, 13, 14
     - 1, 3
     - u u u
   * - 17
     - 5
     - 5, 7
     - 1
     - d u
   * - 18
     - 6
     - 6, 3, 4
     - 0, 1
     - d l l
   * - 19
     - 6
     - 8, 11, 5
     - 1, 2
     - u u l
   * - 20
     - 6
     - 13, 15, 7
     - 1, 3
     - u u u
   * - 21
     - 7
     - 7, 0, 2
     - 0, 1
     - d l l
   * - 22
     - 8
     - 8, 1, 2
     - 0, 2
     - d l l
   * - 23
     - 8
     - 4, 5, 7
     - 1, 2
     - l l l
   * - 24
     - 8
     - 15, 9, 11
     - 2, 3
     - u u u
   * - 25
     - 9
     - 9, 2, 11
     - 0, 2
     - d l u
   * - 26
     - 9
     - 5, 6, 7
     - 1, 2
     - l l l
   * - 27
     - 9
     - 13, 14, 15
     - 2, 3
     - u u u
   * - 28
     - 10
     - 0, 2, 3
     - 0, 2
     - l l l
   * - 29
     - 10
     - 5, 6, 7
     - 1, 2
     - l l l
   * - 30
     - 10
     - 12, 13, 14
     - 2, 3
     - u u u
   * - 31
     - 10
     - 10, 8, 9
     - 2
     - d l l
   * - 32
     - 11
     - 11, 0, 1
     - 0, 2
     - d l l
   * - 33
     - 11
     - 5, 7, 10
     - 1, 2
     - l l l
   * - 34
     - 12
     - 12, 1, 14
     - 0, 3
     - d l u
   * - 35
     - 12
     - 6, 7, 15
     - 1, 3
     - l l u
   * - 36
     - 12
     - 8, 9, 11
     - 2, 3
     - l l l
   * - 37
     - 13
     - 13, 0, 2
     - 0, 3
     - d l l
   * - 38
     - 13
     - 4, 7, 12
     - 1, 3
     - l l l
   * - 39
     - 13
     - 8, 11, 15
     - 2, 3
     - l l u
   * - 40
     - 14
     - 14, 0, 2
     - 0, 3
     - d l l
   * - 41
     - 14
     - 6, 7, 13
     - 1, 3
     - l l l
   * - 42
     - 14
     - 8, 11, 15
     - 2, 3
     - l l u
   * - 43
     - 15
     - 0, 1, 3
     - 0, 3
     - l l l
   * - 44
     - 15
     - 4, 5, 7
     - 1, 3
     - l l l
   * - 45
     - 15
     - 15, 10, 11
     - 2, 3
     - d l l

The table for LANES = 4 has 34 groups. Rows 0 to 8 cover channels 0 to 7 and rows 9 to 17 channels 8 to 15, with channels 0 to 6 (and 8 to 14) as a regular tournament of out-degree 3 and channels 7 and 15 as rows of eight entries. Rows 18 to 33 cover the cross pairs of words (0, 2), (0, 3), (1, 2) and (1, 3), each row channel taking a whole column word.

.. list-table::
   :header-rows: 1

   * - Group
     - Row
     - Columns, lanes 0 to 3
     - Words
     - Orientation
   * - 0
     - 0
     - 0, 1, 2, 3
     - 0
     - d u u u
   * - 1
     - 1
     - 1, 2, 3, 4
     - 0, 1
     - d u u u
   * - 2
     - 2
     - 2, 3, 4, 5
     - 0, 1
     - d u u u
   * - 3
     - 3
     - 3, 4, 5, 6
     - 0, 1
     - d u u u
   * - 4
     - 4
     - 4, 5, 6, 0
     - 0, 1
     - d u u l
   * - 5
     - 5
     - 5, 6, 0, 1
     - 0, 1
     - d u l l
   * - 6
     - 6
     - 6, 0, 1, 2
     - 0, 1
     - d l l l
   * - 7
     - 7
     - 7, 0, 1, 2
     - 0, 1
     - d l l l
   * - 8
     - 7
     - 3, 4, 5, 6
     - 0, 1
     - l l l l
   * - 9
     - 8
     - 8, 9, 10, 11
     - 2
     - d u u u
   * - 10
     - 9
     - 9, 10, 11, 12
     - 2, 3
     - d u u u
   * - 11
     - 10
     - 10, 11, 12, 13
     - 2, 3
     - d u u u
   * - 12
     - 11
     - 11, 12, 13, 14
     - 2, 3
     - d u u u
   * - 13
     - 12
     - 12, 13, 14, 8
     - 2, 3
     - d u u l
   * - 14
     - 13
     - 13, 14, 8, 9
     - 2, 3
     - d u l l
   * - 15
     - 14
     - 14, 8, 9, 10
     - 2, 3
     - d l l l
   * - 16
     - 15
     - 15, 8, 9, 10
     - 2, 3
     - d l l l
   * - 17
     - 15
     - 11, 12, 13, 14
     - 2, 3
     - l l l l
   * - 18 to 21
     - 8 to 11
     - 0, 1, 2, 3
     - 0, 2
     - l l l l
   * - 22 to 25
     - 12 to 15
     - 0, 1, 2, 3
     - 0, 3
     - l l l l
   * - 26 to 29
     - 8 to 11
     - 4, 5, 6, 7
     - 1, 2
     - l l l l
   * - 30 to 33
     - 12 to 15
     - 4, 5, 6, 7
     - 1, 3
     - l l l l

Groups may run in any order, and the lanes take one bin a cycle with no gap between groups. The reference model also builds a table with the same properties for five lanes (28 groups), and checks every table it uses.

Factor
------

The covariance is factored as C = L D L^H, with L unit lower triangular, by columns (left-looking). Each row's G = L D is kept in the store of the lane that owns the row and is also written to u_cov, where the scale unit reads it to form L. L goes to u_fac, and the pivots d_j and their reciprocals stay in flops.

Factor scale
^^^^^^^^^^^^

Every Schur complement of C is positive semidefinite, so an entry of column j of L is bounded by abs(L_ij)^2 <= C_ii / d_j < 2^15 / floor, also when the pivot was clamped up to the floor. With bf = blen(floor),

   ib = max(1, ceil2(16 - bf)) and F_L = 15 - ib,

so abs(L) < 2^ib and L is stored as L16 = L 2^F_L with F_L from 7 to 14. The upper limit of 14 lets the load term 2^F_L enter the multiplier as a 16-bit operand.

Recurrences
^^^^^^^^^^^

For column j from 0 to 15, in C LSBs with F_L fractional bits:

* pivot: acc = C_jj 2^F_L - sum over m < j of G16_jm conj(L16_jm), and dr = sat16(rne(re(acc), F_L)). If dr <= floor, then d_j = floor and the pivot_clamped flag is set, otherwise d_j = dr. d_j is 16 bits unsigned.
* for every row i > j: acc = C_ij 2^F_L - sum over m < j of G16_im conj(L16_jm), G16_ij = sat16(rne(acc, F_L)), kept in the lane's store and written to u_cov.
* for every row i > j: L16_ij = sat16(rne(G16_ij rm_j, 70 - s_j - F_L)), formed by the scale unit from the pivot's reciprocal (rm_j, s_j) and stored in u_fac.

In column 0 no product terms exist, so d_0 and G16_i0 are C_00 and C_i0 (clamped to the floor for d_0). The load term C 2^F_L is the product of C and the constant 2^F_L. Every accumulator stays below 2^35.

A floor of 0 acts as 1, so a zero or negative pivot of a rank-deficient covariance is clamped to 1 and flagged rather than reaching the reciprocal unit. The bounds on G and L assume that every computed Schur complement is positive semidefinite. That holds while the loading dominates the rounding of C, but a rank-deficient covariance without loading loses it, and the pivots, G16 and L16 can then clamp.

Reciprocal unit
---------------

The reciprocal unit serves the 16 pivots and the 128 denominators, accepts one operand a cycle and has a fixed latency of at most 30 cycles. The RTL's latency is 27 cycles, and the factor relies on it being exactly that: it starts the quotients when the last pivot's reciprocal leaves the unit, and a shorter latency would read z16 before it is written. For a 48-bit unsigned input x (0 is taken as 1):

#. s = 48 - blen(x), from 0 to 47, and xn = x 2^s, so that bit 47 of xn is set.
#. dn = rne(xn, 24), from 2^23 to 2^24 inclusive.
#. rm = rne(2^46 / dn), the exact quotient rounded to nearest. A tie cannot occur, and rm lies in [2^22, 2^23].

The output is rm (24 bits unsigned) and s (6 bits), with 1/x approximated by rm 2^(s - 70). Note that dn = 2^24 gives rm = 2^22 exactly, so no correction of s is needed.

Substitution
------------

For every bin the solve forms w = L^-1 a_k, and once an iteration z = L^-1 y. Both have 16-bit parts with one exponent each, ew and ez, fixed after the covariance pass.

Substitution exponents
^^^^^^^^^^^^^^^^^^^^^^

For C = L D L^H, sum over i of abs(w_i)^2 / d_i = a^H C^-1 a <= abs(a)^2 / lambda_min(C), so abs(w_i)^2 <= d_i abs(a)^2 / lambda_min(C). The bound uses:

* the largest possible pivot, below 2^dc with dc = blen(max(max over i of C_ii, floor)),
* abs(a_k)^2 < 2^(2 la + 5), and abs(y)^2 < 2^(2 ly + 5),
* lambda_min(C) >= lamc with lamc = LOADING >> 2 when LOADING >= 4, and lamc = floor otherwise, and bl = blen(lamc), so lamc >= 2^(bl - 1).

This gives

   ew = max(0, ceil2(2 la + 6 + dc - bl) - 15) and ez = max(0, ceil2(2 ly + 6 + dc - bl) - 15),

both from 0 to 12, with w16 = w 2^-ew and z16 = z 2^-ez below 2^15 in magnitude.

The bound holds only as far as the loading dominates the covariance rounding. Loading is the only term that bounds lambda_min from below, and the rounding of C and of the factor can move an eigenvalue by up to about 12 C LSBs in the worst case and a few in practice. With LOADING below about 64, or 0, where the floor stands in for lambda_min, w16 and z16 can exceed 16 bits. They are then clamped by sat16 and the saturated flag is set.

Recurrences
^^^^^^^^^^^

With Y = max(0, ew - F_L), X = F_L + Y - ew and the round shift F_L + Y, for i from 0 to 15:

   acc = a[k][i] 2^X - sum over j < i of (L16_ij w16_j) 2^Y and w16_i = sat16(rne(acc, F_L + Y)).

z16 follows the same recurrence with y[i], ez and its own Y and X. The load term is the product of the dictionary or snapshot value and the constant 2^X (X <= 14), and Y (at most 5) is the lane's product shift. Every accumulator stays below 2^40.

Quotients
^^^^^^^^^

Each quotient z16_i / d_i keeps 15 bits of its own. With bz_i = blen(max(abs(I), abs(Q)) of z16_i), the exponent of row i is g_i = bz_i + s_i, and with gmax the largest g_i and eq = gmax - 3, the scale unit forms

   q16_i = sat16(rne(z16_i rm_i, max(bz_i + 8, eq - s_i))) and t_i = max(0, g_i + 11 - gmax),

so that q16_i 2^t_i = z16_i / d_i in units of 2^(eq - 70), up to the rounding of q16_i. Where g_i lies within 11 of gmax, the round shift is bz_i + 8, and abs(q16_i) lies in [2^13, 2^15) unless z16_i is 0. A row further below gmax is rounded on the scale 2^(eq - s_i) with t_i = 0, so it loses bits only below 2^-11 of the largest row's last place. Because abs(z16_i) < 2^bz_i and rm_i <= 2^23, q16_i stays below 2^15 in magnitude and sat16 never clamps it. t_i is at most 11. The q16_i and t_i are shared by every bin of the iteration.

The factor pass forms them once the last pivot's reciprocal is written, in two passes over the 16 rows: the first finds gmax, and the second reads each z16_i again and issues it to the scale unit with its round shift.

Amplitude and power
-------------------

For each bin k:

* numerator (lane): num = sum over i of conj(w16_i) q16_i 2^t_i, the exact 48-bit total. Each term is below 2^31 2^11 in magnitude, so every partial sum stays below 2^46,
* denominator (denominator unit): den = sum over i of rne((I^2 + Q^2 of w16_i) rm_i, 58 - s_i), unsigned 48 bits, each term rounded and the sum exact (below 2^47),
* (nI, nQ, nE) = normalize(num, 0) and (rmD, sD) = the reciprocal of den,
* the complex product P = (nI + j nQ) rmD, exact,
* bin word = normalize(P, nE + sD + ez - ew + eq - 128), and its p24.

A bin whose num is 0 gets I = Q = 0, E = -128 and p24 = 0. The offset follows from num = a^H C^-1 y 2^(70 - eq - ew - ez) and den = a^H C^-1 a 2^(12 - 2 ew), so the stored amplitude is s_k = a^H C^-1 y / a^H C^-1 a of the rounded quantities. The offset lies from -110 to -56. The power of the bin word feeds the next iteration.

For a snapshot that holds one source at a dictionary bin, y = s a_k0, s_k0 is exactly s for any invertible C, so the result at bin k0 shows the precision of the formats. With the dictionary of 30000 at every channel and the register defaults, a source at any of the 128 bins at s = 0.5 comes back within 0.7% at three lanes and 0.5% at four, and at s = 0.1 within 1.2% and 2.0%, as the magnitude of the complex error, with the largest power at its bin. The rest of that error comes from the substitution exponents ew and ez, which follow the worst case d_max / lambda_min, so that w16 and z16 keep about 8 of their 16 bits in such a cell.

Saturation points
-----------------

.. list-table::
   :header-rows: 1

   * - Point
     - Clamp
     - Reachable
   * - covariance C
     - sat16
     - no, by the exponent bound
   * - pivot dr, G16, L16
     - sat16
     - yes, when the covariance is rank-deficient and the loading does not dominate its rounding
   * - w16, z16
     - sat16
     - yes, when the loading does not bound lambda_min
   * - q16
     - sat16
     - no, by the round shift
   * - bin exponent E
     - range [-128, 127]
     - only for amplitudes beyond 2^100 or below 2^-100

Cycle schedule
--------------

An iteration may take at most 42,000 / LANES cycles. Only a lane count whose schedule meets that limit is eligible, and the count chosen must also meet it in the measured iteration_cycles figure.

The schedule rests on these latencies, which the RTL must not exceed: a dependent term enters a lane 6 cycles after the term whose output it needs, the reciprocal unit takes 30 cycles, and the scale unit with its path back to the distribution register takes 7. The model counts the scale unit as 3 cycles and the u_fac read as 4. The RTL's scale unit takes 4, and it takes the next column's first L16 from a register at the scale unit's output instead of reading it back from u_fac, so the chain is no longer than the model's.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles at 3 lanes
     - Cycles at 4 lanes
     - Cycles at 5 lanes
   * - initial power, once a cell, outside the iteration
     - 696
     - 520
     - 424
   * - exponent
     - 10
     - 10
     - 10
   * - covariance
     - 5,888
     - 4,352
     - 3,584
   * - factor
     - 716
     - 716
     - 716
   * - solve
     - 6,543
     - 4,868
     - 3,956
   * - phase changes and drain
     - 64
     - 64
     - 64
   * - one iteration
     - 13,221
     - 10,010
     - 8,330
   * - limit
     - 14,000
     - 10,500
     - 8,400

The initial power takes ceil(128 / LANES) rounds of 16 terms and 8 cycles of drain. The exponent phase forms SUML, bexp, e_R and lam from the counts and fetches the first operands. The covariance takes 128 cycles per group.

The factor is set by its dependence chain, not by the lanes. Column j + 1 can finish its pivot only once L16_(j+1)j is known, which follows the pivot d_j through the lane output and clamp (6 cycles), the reciprocal unit (30), the scale unit (3) and u_fac and the distribution register (4). Fifteen such chains of 43 cycles and the final pivot's reciprocal with the two passes of the quotients (71 cycles) give 716 cycles at any lane count. The RTL starts the solve before the quotients are formed, since its first numerator term follows the 16 rows of the first pair of bins. The snapshot substitution runs in the idle lane cycles of the factor.

In the solve every lane takes its own bin, and all lanes take the same factor entry in the same cycle. A bin needs 16 load terms, 120 substitution terms and 16 numerator terms, so ceil(128 / LANES) rounds of 152 terms. Each lane interleaves two bins row by row and runs the numerators of one pair of bins between the early rows of the next pair, which leaves 4 idle cycles at four lanes. The phase changes cover the covariance drain (8 cycles), the drain of the last bin through the numerator, denominator unit, reciprocal unit and normalization (46) and the bin bank swap (10).

Three and four lanes meet their limits with 5.6% and 4.7% in hand. Five lanes meet theirs on this schedule by 70 cycles (0.8%), which is less than the uncertainty of the latencies assumed above, so five lanes are eligible only if their measured figure is at most 8,400.

.. status: arithmetic contract complete
