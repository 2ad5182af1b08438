Pahang-KSF Arithmetic
=====================

Each tile follows its tracks with a straight-line Kalman filter in fixed
point. The state of a track is two blocks, one per view: a position, a slope
and a symmetric 2x2 covariance (c00 on the position, c01, c11 on the slope).
A layer propagates and updates only the block of the view it measures. The
reference model ``model/ksf_arith.py`` (function ``follow_road``) defines
every result bit. The tile's ``ksf_kf_pipe`` is bit-exact with it for every
supported ``MULTS``.

Formats
-------

The position unit u is 1/32 mm. A scale of 2^e means that one count of the
field is worth 2^e of the unit.

===========  =====  ========  ============  ==========================================
Quantity     Bits   Signed    Scale         Range
===========  =====  ========  ============  ==========================================
x, y, w      18     yes       u             +-4096 mm
tx, ty       16     yes       2^-12         +-8
d            8      no        u             0 to 7.97 mm
c00          16     yes       2^7 u^2       0 to (64 mm)^2, floored at 0
c01          16     yes       2^-8 u        +-128 u
c11          16     yes       2^-18         0 to 0.125, that is (0.354)^2, floored at 0
dz (DZ_k)    16     no        u             used up to 32767 u (1024 mm)
dz2 (DZ2_k)  16     no        2^11 u^2      used up to 32767, so dz up to 8191 u
var (VAR_k)  16     no        u^2           used as V = max(var, 1), at most 32767
cut (CUT_k)  12     no        2^-4          chi-square increment limit
chi2         12     no        2^-4          increment and sum, saturating at 4095
===========  =====  ========  ============  ==========================================

The scales are set by the largest values a track meets. A seed from a 4 mm
wire cell over the 220 mm lever arm has c00 = 1365 u^2 (11 counts),
c01 = -0.194 u (-50) and c11 = 5.5e-5 (14). A programmed y block of
(60 mm)^2 and (0.3)^2 is c00 = 28800 and c11 = 23593. A measurement sigma of
0.1 to 0.5 mm is var = 10 to 256. The stored c00 is coarse beside small
variances, so c00' and S are kept in a wide unit (2^-7 u^2) and V keeps its
own scale of 1 u^2. The accuracy that follows from the stored scales is
given in the section Accuracy.

Field values for given physical values are produced by ``c00_field``,
``c01_field``, ``c11_field``, ``dz2_field``, ``var_field`` and
``chi2_field`` in the model. dz2 is round(dz^2 / 2048).

Rounding and saturation
-----------------------

Every product that goes into a fixed format is rounded half up, that is
floor(p * 2^-n + 1/2), and then saturated to the range of that format.
Products that go into a wide sum are kept exact. A normalized mantissa keeps
the leading bits of its value and drops the rest. The operands dz, dz2 and
var of the 16x16 signed multipliers are limited to 32767 first.

Layer update
------------

A layer of view v with at least one valid candidate works on the block
(x, t, c00, c01, c11) of that view as follows.

1. Propagation, with t dz rounded into u and saturated to 18 bits::

     x'   = x + sat18(round(t dz / 2^12))                       (19 bits)
     c00' = max(0, c00 2^14 + c01 dz + c11 dz2)                  (2^-7 u^2, 32 bits)
     c01' = c01 2^10 + c11 dz                                     (2^-18 u, 32 bits)
     S    = c00' + V 2^7                                          (2^-7 u^2, 33 bits)

   The term c01 dz is 2 dz c01 in the wide unit, and c11 dz2 is dz^2 c11.
   S is at least 128, so it is never zero.

2. Residual. For every valid candidate (w, d) and both signs, r = w + d - x'
   and r = w - d - x'. The smallest abs(r) wins. On a tie candidate 0 comes
   before candidate 1 and the plus sign before the minus sign. The winner is
   saturated to 16 bits (r16).

3. Reciprocal. S is normalized to s in [2^14, 2^15) with S = s 2^kS
   (kS from -7 to 18, low bits dropped). The seed table is indexed by
   s[13:7] and holds y0[i] = round(2^29 / (2^14 + 128 i + 64)), from 32640
   down to 16416. One Newton step follows::

     err = round((s y0 - 2^29) / 2^7)         (abs(err) <= 16384)
     y   = y0 - round(y0 err / 2^22)          (16384 to 32767)

   1/S is then y 2^-(29 + kS) in the wide unit. y is within one count of
   2^29/s for every s. Because abs(s y0 - 2^29) is at most 2^21, the low
   23 bits of the product s y0 hold the difference whole.

4. Operands. c00' and c01' are normalized to 16-bit mantissas n00, n01 with
   exponents k00, k01 (value = n 2^k, k >= 0, low bits dropped). The six
   products that meet the reciprocal are formed and normalized the same way
   to q with exponent j::

     P1 = n00 r16   P2 = n01 r16   P3 = r16 r16
     P4 = n00 V     P5 = n01 V     P6 = n01 n01

5. Products by the reciprocal. Each q is multiplied by y and shifted back
   once by its exponent E, rounded half up and saturated:

   ====================  =======  ====================  ===========
   Result                Product  E                     Destination
   ====================  =======  ====================  ===========
   dx = c00' r / S       q1 y     j1 + k00 - 29 - kS    18 bits
   dt = c01' r / S       q2 y     j2 + k01 - 28 - kS    16 bits
   chi-square increment  q3 y     j3 - 18 - kS          0 to 4095
   c00 = c00' V / S      q4 y     j4 + k00 - 36 - kS    0 to 32767
   c01 = c01' V / S      q5 y     j5 + k01 - 32 - kS    16 bits
   c01'^2 / S            q6 y     j6 + 2 k01 - 40 - kS  0 to 32767
   ====================  =======  ====================  ===========

   The updated c00 and c01 are formed as c00' V / S and c01' V / S. These
   equal c00' - c00'^2 / S and c01' - c00' c01' / S, but do not cancel when
   c00' is far above V, so the updated variance never comes out negative.

6. Cut. If the increment is above the layer's cut, the hit is rejected. The
   block is then stored as propagated only::

     x = sat18(x'), c00 = min(32767, round(c00' / 2^14)),
     c01 = sat16(round(c01' / 2^10)), t and c11 unchanged

   Otherwise the block is updated and the hit counted for the view::

     x = sat18(x' + dx), t = sat16(t + dt), c11 = max(0, c11 - c01'^2 / S),
     chi2 = min(4095, chi2 + increment)

A layer without a valid candidate stores the propagated block, as a rejected
hit does.

Track result
------------

A road starts with the x block from the seed lane and the y block, chi2_max
and min_hits from the init lane, with chi2 = 0 and no hits. After layer 10
the record carries x and tx of the x block (last measured at layer 10) and y
and ty of the y block (last measured at layer 8), with the chi-square sum,
both hit counts and bx in the trk_data layout of *Pahang-KSF Interface
Specification*, bits [95:94] zero. The record is a drop when the sum is above
chi2_max or the x and y hits together are fewer than min_hits, otherwise a
track.

Products and schedule
---------------------

A layer update takes 18 signed 16x16 products. Each ``ksf_mul16`` takes its
operands in one cycle and gives the product two cycles later.

====  =============  ======================  ===============
Name  Product        Use                     Entry cycle
====  =============  ======================  ===============
A1    t dz           x'                      1
A2    c01 dz         c00'                    1
A3    c11 dz         c01'                    1
A4    c11 dz2        c00'                    1
N1    s y0           Newton step             5
N2    y0 err         Newton step             7
P1    n00 r16        dx                      5 or 6
P2    n01 r16        dt                      5 or 6
P3    r16 r16        chi-square increment    5 or 6
P4    n00 V          c00                     5 or 6
P5    n01 V          c01                     5 or 6
P6    n01 n01        c11                     5 or 6
B1    q1 y           dx                      9 or 10
B2    q2 y           dt                      9
B3    q3 y           chi-square increment    9
B4    q4 y           c00                     9 or 10
B5    q5 y           c01                     9
B6    q6 y           c11                     9
====  =============  ======================  ===============

The loop runs from the state registers back to them in 12 cycles. A layer
issued in cycle 1 reads t, c01 and c11 of its block in cycle 1 and writes
them at the end of cycle 12. x and c00 are first needed in cycle 3, so they
are read in cycle 2 and written at the end of cycle 13. This gives B1 and B4
a second entry cycle, which the schedules of 6 and 10 multipliers need.

=====  ==================================================================
Cycle  Step
=====  ==================================================================
1      A products, limits of dz, dz2 and V, read t, c01, c11
2      read x and c00, w - x and w +- d - x for both candidates
3      x', residuals, c00', c01', S (floored at V 2^7)
4      residual choice and r16, normalization of S, seed table,
       normalization of c00' and c01', propagated-only values
5-6    N1, P products, Newton error registered at the end of 6
7      N2 from the registered error
8      normalization of the P products, reciprocal registered
9      B products of the first group from the registered reciprocal
10     B1 and B4 where scheduled late
11     shift back of B2, B3, B5, B6 with saturation, residual score
       read again and registered
12     sums, rounding, cut, write of t, c01, c11, chi2 and hit counts
       (t and c11 read again from the bank); shift back of B1 and B4
13     x and c00 sums and write, record kind from registered fields,
       record of layer 10
=====  ==================================================================

A slot issues at a fixed offset of the 12-cycle frame. A product of entry
cycle n of the slot with offset o uses frame cycle (o + n - 1) mod 12. Every
product is bound to one multiplier for all slots. The tables below give, for
each supported ``MULTS``, the offsets, the entry cycles that differ, and the
reservation table (slot.product in each frame cycle and multiplier). No cell
holds two products, and no cycle holds more than ``MULTS``.

MULTS = 8
~~~~~~~~~

II = 3, SLOTS = 4, offsets 0, 3, 6, 9. P5 and P6 enter in cycle 5, P1 to P4
in cycle 6, B1 and B4 in cycle 10. Binding: M0 A1 N1 P1, M1 A2 P5 P2,
M2 A3 P6 P3, M3 A4 P4, M4 N2 B2, M5 B3 B1, M6 B5 B4, M7 B6.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Cycle  M0     M1     M2     M3     M4     M5     M6     M7     Total
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0      0.A1   0.A2   0.A3   0.A4   2.N2   1.B1   1.B4   .      7
1      3.N1   3.P5   3.P6   .      .      .      .      .      3
2      3.P1   3.P2   3.P3   3.P4   2.B2   2.B3   2.B5   2.B6   8
3      1.A1   1.A2   1.A3   1.A4   3.N2   2.B1   2.B4   .      7
4      0.N1   0.P5   0.P6   .      .      .      .      .      3
5      0.P1   0.P2   0.P3   0.P4   3.B2   3.B3   3.B5   3.B6   8
6      2.A1   2.A2   2.A3   2.A4   0.N2   3.B1   3.B4   .      7
7      1.N1   1.P5   1.P6   .      .      .      .      .      3
8      1.P1   1.P2   1.P3   1.P4   0.B2   0.B3   0.B5   0.B6   8
9      3.A1   3.A2   3.A3   3.A4   1.N2   0.B1   0.B4   .      7
10     2.N1   2.P5   2.P6   .      .      .      .      .      3
11     2.P1   2.P2   2.P3   2.P4   1.B2   1.B3   1.B5   1.B6   8
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====

MULTS = 6
~~~~~~~~~

II = 4, SLOTS = 3, offsets 0, 3, 6. With evenly spaced offsets (0, 4, 8)
cycles 1, 5 and 9 of every slot fall into one frame cycle, which would need
4 + 7 + 6 products, so the offsets are not evenly spaced. P1 to P5 enter in
cycle 5, P6 in cycle 6, B1 in cycle 9 and B4 in cycle 10. Binding: M0 A1 N1
P6, M1 A2 P1 B1, M2 A3 P2 B2, M3 A4 P3 B3, M4 N2 P4 B5, M5 P5 B4 B6.

=====  =====  =====  =====  =====  =====  =====  =====
Cycle  M0     M1     M2     M3     M4     M5     Total
=====  =====  =====  =====  =====  =====  =====  =====
0      0.A1   0.A2   0.A3   0.A4   2.N2   1.B4   6
1      .      .      .      .      .      .      0
2      .      2.B1   2.B2   2.B3   2.B5   2.B6   5
3      1.A1   1.A2   1.A3   1.A4   .      2.B4   5
4      0.N1   0.P1   0.P2   0.P3   0.P4   0.P5   6
5      0.P6   .      .      .      .      .      1
6      2.A1   2.A2   2.A3   2.A4   0.N2   .      5
7      1.N1   1.P1   1.P2   1.P3   1.P4   1.P5   6
8      1.P6   0.B1   0.B2   0.B3   0.B5   0.B6   6
9      .      .      .      .      1.N2   0.B4   2
10     2.N1   2.P1   2.P2   2.P3   2.P4   2.P5   6
11     2.P6   1.B1   1.B2   1.B3   1.B5   1.B6   6
=====  =====  =====  =====  =====  =====  =====  =====

MULTS = 10
~~~~~~~~~~

II = 2, SLOTS = 6, offsets 0, 2, 4, 6, 8, 10. P1 to P6 enter in cycle 6,
B1 and B4 in cycle 10. Binding: M0 A1 P1, M1 A2 P2, M2 A3 P3, M3 A4 P4,
M4 N1 P5, M5 N2 P6, M6 B2 B1, M7 B3 B4, M8 B5, M9 B6.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Cycle  M0     M1     M2     M3     M4     M5     M6     M7     M8     M9     Total
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0      0.A1   0.A2   0.A3   0.A4   4.N1   3.N2   2.B2   2.B3   2.B5   2.B6   10
1      4.P1   4.P2   4.P3   4.P4   4.P5   4.P6   2.B1   2.B4   .      .      8
2      1.A1   1.A2   1.A3   1.A4   5.N1   4.N2   3.B2   3.B3   3.B5   3.B6   10
3      5.P1   5.P2   5.P3   5.P4   5.P5   5.P6   3.B1   3.B4   .      .      8
4      2.A1   2.A2   2.A3   2.A4   0.N1   5.N2   4.B2   4.B3   4.B5   4.B6   10
5      0.P1   0.P2   0.P3   0.P4   0.P5   0.P6   4.B1   4.B4   .      .      8
6      3.A1   3.A2   3.A3   3.A4   1.N1   0.N2   5.B2   5.B3   5.B5   5.B6   10
7      1.P1   1.P2   1.P3   1.P4   1.P5   1.P6   5.B1   5.B4   .      .      8
8      4.A1   4.A2   4.A3   4.A4   2.N1   1.N2   0.B2   0.B3   0.B5   0.B6   10
9      2.P1   2.P2   2.P3   2.P4   2.P5   2.P6   0.B1   0.B4   .      .      8
10     5.A1   5.A2   5.A3   5.A4   3.N1   2.N2   1.B2   1.B3   1.B5   1.B6   10
11     3.P1   3.P2   3.P3   3.P4   3.P5   3.P6   1.B1   1.B4   .      .      8
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Slots and records
-----------------

A frame counter runs through the 12 cycles. Each slot reads its next layer
from the road buffer (``rd_en``, ``rd_id``, ``rd_layer``) in the cycle before
its issue cycle and issues the layer in the next cycle, when ``rd_data``
holds it. The read is decided one cycle earlier still, so that ``rd_en``,
``rd_id``, ``rd_layer`` and ``road_take`` come straight from flip-flops.
The decision stays valid because only the loop takes roads and its reads
are at least two cycles apart. The decided request also leaves the loop
unregistered (``rd_next_id``, ``rd_next_layer``), and the road buffer
decodes it into one registered select per buffer entry for its read
multiplexer.
A busy slot reads and issues in every one of its frame cycles until
its layer 10 has issued, so it finishes a road every 120 cycles. A slot
without a road takes ``road_head`` (``road_take``) in its read cycle when
``road_ready`` is set, loads the seed and init fields into its state bank in
the same cycle and issues layer 1 in the next.

A slot's read cycle is also cycle 12 of its layer 10. If the record register
is free for the next cycle (``rec_valid`` low or ``rec_ready`` high, and no
record being built), the record is written directly: every field but x at
the end of cycle 12, and x with ``rec_valid`` at the end of cycle 13. The
slot may then start its next road in the same read cycle. Otherwise the slot
keeps its final state, is marked done and starts nothing. Its record is
loaded from the bank as soon as the register is free, and the slot starts a
road at its next read cycle after that. ``rec_valid``, ``rec_kind`` and
``rec_data`` stay constant while ``rec_valid`` is high and ``rec_ready`` low.

The direct record is decided with the read, a cycle before the record
register is known to be free. This is exact because the link lowers
``rec_ready`` only in the cycle after it has taken a record, when its
two-entry queue becomes full. A link that lowered ``rec_ready`` at any
other time would corrupt a record, and the RTL asserts that a direct record
always finds the register free.

================  ====  =====  ===============================================
Port              Dir   Width  Use
================  ====  =====  ===============================================
core_clk          in    1      clock
rst_n             in    1      reset, asynchronous assert, synchronized release
scan_en           in    1      test enable of the clock gates
road_ready        in    1      a complete unstarted road exists
road_head         in    3      buffer of the oldest such road
road_seed         in    90     seed lane bits [95:6] of that road
road_init         in    98     init lane bits [103:6] of that road
road_take         out   1      the road at ``road_head`` is started
rd_en             out   1      layer read
rd_id             out   3      buffer of the read
rd_layer          out   4      layer of the read, 1 to 10
rd_next_id        out   3      ``rd_id`` of the next cycle, from logic
rd_next_layer     out   4      ``rd_layer`` of the next cycle, from logic
rd_data           in    115    layer lane bits [120:6], the cycle after rd_en
rec_valid         out   1      record valid
rec_kind          out   1      0 track, 1 drop
rec_data          out   96     trk_data layout, bits [95:94] zero
rec_ready         in    1      the record is taken when both are high
================  ====  =====  ===============================================

The RTL asserts in every cycle that no multiplier takes two operand pairs,
that a busy slot reads in each of its read cycles, and that a finishing slot
has its layer 10 in cycle 12.

Accuracy
--------

``python3 model/compare_double.py`` runs the model beside a double-precision
filter with the same field values. Its limit case puts the largest y
covariance (c00 = c11 = 32767, c01 = 0) against the smallest V (var = 1) at
a first y layer 20 mm to 256 mm from the seed. Every updated element stays
within one count of its stored format of the double result (at most 0.85
counts, on c11), and the updated c00 is 0 against 0.008 counts, never
negative. The command fails when any element of the limit case is off by
more than one count. It was seen to fail with the Newton step left out
(y position off by 17 counts, c11 by 90).

It then follows 2000 simulated muons per measurement sigma with a cut of 25
(seed from the wire cell, y block from (60 mm)^2 and (0.3)^2). The double
filter repeats the hit and cut choices of the fixed-point one, so the
difference is that of the arithmetic alone. States are given in units of the
double filter's own sigma at the end of the road.

=======  ==========  ==========  ==========  ==========  ===========  ============
Sigma    x rms       tx rms      y rms       ty rms      chi2 rms     same choices
=======  ==========  ==========  ==========  ==========  ===========  ============
0.1 mm   1.17        1.16        0.46        0.24        7.1          88.7%
0.3 mm   0.66        0.95        0.20        0.14        2.2          93.4%
0.5 mm   0.06        0.14        0.04        0.04        0.39         99.5%
=======  ==========  ==========  ==========  ==========  ===========  ============

At 0.5 mm the arithmetic adds little. At 0.1 mm the stored c00 (2^7 u^2 a
count) holds an updated variance of about 10 u^2 as 0 or 1 count, so later
gains and chi-square values depart from the double filter by about one
sigma. This follows from 16-bit stored covariance elements whose scale must
also hold the programmed y block.

Verification and size
---------------------

``make kf-unit`` writes 600 roads with ``model/gen_kf_vectors.py`` into
``tests/cases/kf/roads.hex`` and runs ``tb/ksf_kf_pipe_tb.v`` under Verilator
for ``MULTS`` = 6, 8 and 10. The roads are the limit cases (largest
covariance with var 0 and 1, both ends of the seed table, saturation of
position, slope, step, residual and chi-square, rejected hits, empty layers,
ties, negative programmed variances, the drop rule at its limits, and every
mantissa of S at which the rounding of the Newton error decides y),
simulated muons, and fields drawn over their whole range. The testbench models the
road buffer with SLOTS + 2 buffers, checks every record bit for bit against
the model, and checks the interface rules. The first half of the roads is
sent at full rate with ``rec_ready`` high, the second half with gaps and
``rec_ready`` stalls. A quarter of the records taken in the second half
start a stall of 24 to 151 cycles, so that slots finish while the record
register is held and their records are loaded from the bank.

=====  ==========  ===============  ========  ======
MULTS  Records     Cycles per road  Expected  Result
=====  ==========  ===============  ========  ======
6      600 exact   39.87            40        pass
8      600 exact   29.71            30        pass
10     600 exact   19.94            20        pass
=====  ==========  ===============  ========  ======

The rate is measured over the full-rate half, from the first to the last
record of the roads it counts, which gives slightly less than 120 / SLOTS.

Yosys (``synth``, then ``abc`` against the slow 1.08 V, 125 C library with a
7500 ps target) maps ``ksf_kf_pipe`` alone, without scan, as follows. Each
``ksf_mul16`` is about 1,260 cells.

=====  ======  ==========  ===========
MULTS  Cells   Flip-flops  Clock gates
=====  ======  ==========  ===========
6      21,111  3,300       20
8      23,746  3,663       26
10     27,770  4,238       38
=====  ======  ==========  ===========

These are estimates from a synthesis of the block alone.
