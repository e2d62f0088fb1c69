Huckaback-SKR specification
===========================

Huckaback-SKR is a steering kernel-regression 2x upscaler for one quarter-width stripe of the ISP zoom
path. It takes 12-bit luma on a 24-bit AXI4-Stream, two pixels a beat, in lines of up to 512 pixels, and
returns a stream of twice the width and height. Every output pixel is the constant term of a weighted
second-order fit over a 4x4 input window. The weights follow a steering matrix taken from the local
gradient covariance, and each pixel is fitted twice, the second time with the covariance refined by the
first fit's slopes.

The block is the flat top module ``huckaback_skr #(parameter LANES = 4)`` in ASAP7 with the core clock
at 943 ps (1.06 GHz). ``LANES`` is 4 or 5 and is set from the first placed instance count. The plan
estimated about 49,000 placed instances; the first synthesis of the RTL gave 266,420 cells at
``LANES`` = 4 (the run record ``runs/r01_first_synthesis.rst``), so the size estimate is not met. It has
6 + ``LANES`` SRAM macros (``fakeram7_256x32`` behind ``skr_sram_256x32``).
The ports, registers, test port and every stream and collision rule are given in the interface
description (``interface.rst``). The bit-accurate model is ``model/skr_arith.py`` (arithmetic) with
``model/skr_model.py`` (frames and streams). The RTL must match it on every output pixel.

Data flow and units
-------------------

Data moves from west to east along the strip.

* **Input interface** (``skr_input``). A two-entry skid buffer on ``s_axis_``, the stream rules against
  the frame size latched at the start of frame, and the line buffer writes. Each beat is one line
  buffer word.
* **Line buffers** (six ``skr_sram_256x32``). Input row r is kept in SRAM r mod 6. Word x/2 holds
  pixel x in bits 11:0 and pixel x+1 in bits 23:12.
* **Window former** (``skr_window``). Reads the five window rows and builds the 5x5 window centred on
  input pixel (x, y), with rows and columns outside the frame replicated from the nearest edge.
* **Gradient and covariance unit** (``skr_gradcov``). Forms the covariance G of the 5x5 window and the
  steering matrix C through ``skr_steer``. It is serial and shares its multipliers.
* **Dispatcher** (``skr_dispatch``). Builds one job for every output pixel in output raster order and
  sends it east on the job bus to lane n mod ``LANES``, where n counts jobs from 0 at each start of
  frame. It keeps four credits for every lane.
* **Fit lanes** (``skr_lane``, ``LANES`` copies). Each lane has its own kernel-profile table
  (``skr_sram_256x32``), a weight unit, a moment accumulator, the two-context ``skr_solver`` and a refine
  unit with its own ``skr_steer``.
* **Output assembler** (``skr_output``). Pops lane results in the same round robin, pairs them into
  beats, returns credits and drives ``m_axis_``.
* **Register port, test port and BIST.** The register port crosses from ``ctrl_clk`` to the core
  domain, where all settings, status and tables live. The test port runs on ``jtag_tck``. The BIST
  controller (``skr_bist``) runs March C- on every macro on ``core_clk``.

Output pixel (2x+a, 2y+b) lies at input coordinate (x + a/2 - 1/4, y + b/2 - 1/4). All four output
pixels around input pixel (x, y) use the covariance of the 5x5 window centred on (x, y). The fit window
is columns a to a+3 and rows b to b+3 of that 5x5 window.

Line buffer schedule
~~~~~~~~~~~~~~~~~~~~

Window y produces output rows 2y and 2y+1. It starts only when input row min(y+2, H-1) is complete, and
input row r may be written only after window r-3 has started (or when r < 3). Window y reads rows y-2 to
y+2, and row r shares its SRAM with row r-6, which window r-4 read last. The two rules therefore keep
reads and writes apart on every macro. The last three windows (y = H-3 to H-1) need no input beyond row
H-1, so a frame flushes without help from the next frame.

Job bus
~~~~~~~

A job is a 384-bit word J sent in six 64-bit beats (beat k is J[64k+63:64k]) on ``job_valid``,
``job_lane[2:0]``, ``job_beat[2:0]`` and ``job_data[63:0]``. The bus is daisy-chained east with a
register stage at the west edge of every lane.

============  ===============================================================
bits          field
============  ===============================================================
[191:0]       4x4 window, pixel (row r, column c) at [12*(4r+c) +: 12], row 0 north, column 0 west
[217:192]     G11, 26-bit unsigned
[244:218]     G12, 27-bit signed
[270:245]     G22, 26-bit unsigned
[286:271]     C11, 16-bit unsigned 8.8
[302:287]     C12, 16-bit signed 8.8
[318:303]     C22, 16-bit unsigned 8.8
[319]         phase a (column)
[320]         phase b (row)
[321]         sof, first pixel of the frame
[322]         eol, last pixel of an output row
[323]         eof, last pixel of the frame (also the last pixel of a closed frame)
[383:324]     zero
============  ===============================================================

A lane returns ``res_valid``, ``res_pixel[11:0]`` and ``res_flags[2:0]`` (eof, eol, sof) from a result
FIFO of at least four entries and pops it on ``res_pop``. The output assembler returns one
``credit_return`` pulse for every popped result.

Pipeline and lane timeline
--------------------------

Every lane runs a free 64-cycle slot counter (``slot_cycle``) while it has work. A lane holds three
pixels in flight, and each slot carries one step of each of them.

================================  ==========================================================
slot cycle                        activity
================================  ==========================================================
0 to 15 of slot t                 first-pass taps of job J(t), one tap and one table read a cycle
28 of slot t                      solver context 0 samples the first-pass moments of J(t)
8 of slot t+1                     first solve of J(t) done (44 cycles), its slopes to the refine
8 to 40 of slot t+1               refine of J(t): new G, new C
40 to 55 of slot t+1              second-pass taps of J(t)
4 to 48 of slot t+2               solver context 1 runs the second solve of J(t), then the
                                  result goes to the result FIFO
================================  ==========================================================

A tap reaches the moments 13 cycles after its slot cycle. It passes eight weight stages (the tap
register, two forming the quadratic form, one addressing the table, the table read, the register of the
read data, the interpolation product, and the sum with its clamp) and five moment stages, the last of
which adds the degree-4 terms formed in the fourth. So the last first-pass tap (cycle 15) is in the
moments at cycle 28 and the last second-pass tap (cycle 55) at cycle 4 of the next slot. The read data is
registered before any arithmetic, because the SRAM's clock-to-output left the interpolation product
7.3 ps short at TT in r14.

The lane raises the solver's ``start`` at slot cycle 3 for context 1 and 27 for context 0 of every
slot, with or without a job, and the following cycle is the solver's sampling cycle. It ignores the
results of empty slots. Each solve must finish within 48 cycles of its sampling cycle, and an assertion
in the RTL checks the latency. Context 0 forms only the slopes of the first solve and context 1 only the
constant term of the second (see Solve).

The solver has a fixed latency of 44 cycles from its sampling cycle. It has three two-product units of
four stages, one reciprocal of four stages and three converters of two stages, shared by both contexts.
Every unit result is registered, and the store is written from these result registers. Every operand is
fetched into an operand register one cycle before use, from the store or a result register, and no result
reaches a unit's arithmetic in the cycle it is formed. So a two-product operation or a reciprocal takes 5
cycles from fetch to result and a conversion 2, and the longest dependence chain is 37 cycles. The
schedule is a static table of the 64-cycle slot, written by ``scripts/solver_schedule.py``, and holds 104
two-product operations, 2 reciprocals and 48 conversions a slot in 11 store registers.

The solver keeps no copy of the moments. Each converter takes one moment a cycle straight from the
accumulators, at positions 0 to 7 (the sampling cycle and the seven after it), and the schedule places
every conversion at a position where its accumulator still holds the sampled value. The first tap of the
next slot clears a stage-k accumulator at slot cycle 8 + k, so after the context 1 sampling at cycle 4 a
moment of stage k can be converted up to position k + 3. Empty taps carry weight 0 and change nothing, and
context 0's moments hold from cycle 28 to cycle 48, so the shared positions follow context 1.

=====  ========================================  =========
stage  accumulators                              positions
=====  ========================================  =========
1      m00                                       0 to 4
2      m10, m01                                  0 to 5
3      m20, m11, m02, n00                        0 to 6
4      m30, m21, m12, m03, n10, n01              0 to 7
5      m40, m31, m22, m13, m04, n20, n11, n02    0 to 7
=====  ========================================  =========

The schedule generator fails on a conversion outside these positions, and an assertion in the RTL checks
in simulation that every conversion reads the value of its sampling cycle.

The table is read in cycles 4 to 19 and 44 to 59 only, so one SRAM port serves both passes. A job is
accepted in every slot. Its result leaves 2 x 64 + 48 = 176 cycles after its first tap, within the
192 cycles that three slots give. ``skr_steer`` has a latency of at most 22 cycles and accepts a start
every 24 cycles.

Throughput
----------

Each lane finishes one pixel every 64 cycles, so the block delivers one output pixel every 64 /
``LANES`` cycles.

=========  ================  ====================
LANES      cycles a pixel    output rate
=========  ================  ====================
4          16                66.28 Mpixel/s
5          12.8              82.85 Mpixel/s
=========  ================  ====================

A 960-pixel output stripe at 2160 lines and 30 frames a second needs 960 x 2160 x 30 = 62.21 Mpixel/s,
so four lanes leave 6.5% for row turnaround and the end of frame. While input rows are available the
dispatcher issues jobs back to back across output rows, so row turnaround costs no slot. At the end of a frame the last three windows
(3 x 2 x 2W jobs, 92,160 cycles at W = 480 with four lanes) are processed after the last input line
arrives, and the next start of frame waits until the last output beat has gone.

The front end keeps pace. The gradient and covariance unit makes one G and C for every two jobs, that
is every 32 cycles with four lanes and every 25.6 cycles with five, against the 24 cycles of
``skr_steer``. A job takes six bus beats, well inside the 12.8 cycles between jobs at five lanes. The
input needs W/2 beats for every 4W output pixels, so the input stream is paced by the line buffer
rules, not by the port.

The workload run of the testbench measures the output rate over full-width rows of a sustained textured
frame and reports it as ``FIGURE output_mpix_per_s``. The goal is at least 62.2.

Datapath arithmetic
-------------------

The arithmetic is defined by ``model/skr_arith.py``, and the steps below restate it. Shifts of signed
values are arithmetic (they round toward minus infinity), and integer division rounds down.

Gradients and covariance
~~~~~~~~~~~~~~~~~~~~~~~~

For the 5x5 window w[r][c] and cells i, j = 0 to 3::

    gx = w[i][j+1] + w[i+1][j+1] - w[i][j] - w[i+1][j]
    gy = w[i+1][j] + w[i+1][j+1] - w[i][j] - w[i][j+1]
    G11 = (sum gx*gx) >> 4     G12 = (sum gx*gy) >> 4     G22 = (sum gy*gy) >> 4

A gradient fits 14 bits signed. G11 and G22 are at most 16 x 8190^2 / 16, which fits 26 bits unsigned,
and G12 fits 27 bits signed.

Steering matrix
~~~~~~~~~~~~~~~

``steer(G11, G12, G22, floor, gain)`` gives C = gain (G' + sqrt(det G') I) / (trace G' + 2 sqrt(det G'))
in 8.8 fixed point, where G' is G with the floor added to its diagonal.

#. f = max(1, floor), a = G11 + f, c = G22 + f, b = G12.
#. s = max(0, bitlength(a + c) - 16), then a, b and c are shifted right by s.
#. det = max(0, a c - b^2), r = isqrt(det) (rounded down), d = a + c + 2r, q = 2^24 / d.
#. u11 = ((a + r) q) >> 8, u22 = ((c + r) q) >> 8, u12 = (b q) >> 8.
#. C11 = min(65535, (gain u11) >> 16), C22 likewise, C12 = (gain u12) >> 16 clamped to -32768..32767.

With the default gain of 2.0 (0x0200) a flat window gives C11 = C22 = 1.0 (256) and C12 = 0.

Weights
~~~~~~~

Tap k (0 to 3) of a row or column lies at u = 4k - 7 + 2p quarter pixels from the output pixel, where p
is the phase (a for columns, b for rows). For every tap of the 4x4 window:

#. Q = C11 ux^2 + 2 C12 ux uy + C22 uy^2, and Q = 0 when negative.
#. index = Q >> 8, fraction = Q & 255. An index above 255 becomes 255 with fraction 0.
#. The table word at index gives value (bits 15:0, unsigned) and slope (bits 31:16, signed).
#. w = value + ((slope x fraction) >> 8), clamped to 0..65535.

Moments
~~~~~~~

The moment accumulator adds one tap a cycle into exact integers::

    M(p,q) = sum w ux^p uy^q                  for p + q <= 4 (15 moments)
    N(p,q) = sum ((w x pixel) >> 12) ux^p uy^q   for p + q <= 2 (6 moments)

The order is that of ``MOMENTS`` and ``RHS_MOMENTS`` in the model, (0,0), (1,0), (0,1), (2,0), (1,1),
(0,2) and so on by total degree. With offsets of at most 7 quarter pixels, an M moment fits 34 bits
signed and an N moment 28 bits signed.

Solver float
~~~~~~~~~~~~

The solver hands its results to the refinement and the output as 25-bit floats {sign, exponent[7:0],
mantissa[15:0]} with value (-1)^sign x mantissa / 2^15 x 2^(exponent - 128). Inside it works with a 17-bit
mantissa, 26 bits a value, with value (-1)^sign x mantissa / 2^16 x 2^(exponent - 128). The mantissa is
normalized (its top bit set), and zero is the all-zero word. An exponent below 1 gives zero, and one above
255 saturates to exponent 255 with an all-ones mantissa. A result leaves the solver with its mantissa's
last bit dropped.

* Integer to float keeps the top 17 bits of the magnitude and drops the rest.
* A two-product operation forms a b - c d, a b + c d or a single product a b from the full mantissa
  products, exactly, and truncates the result once toward zero to 17 bits.
* Reciprocal takes the top 16 bits of the mantissa, a 64-entry seed, round(2^23 / (129 + 2i)), indexed by
  mantissa bits 14:9 of those 16, and one Newton step: e = (m x seed) >> 15, refined = (seed x (2^17 -
  e)) >> 16, normalized by truncation to 16 bits, with exponent 239 - exponent + bitlength(refined). The
  result's 17th mantissa bit is zero.
* A floor compares two values as real numbers and takes the limit when the value is smaller.

Solve
~~~~~

The basis is (x^2, xy, y^2, x, y, 1). The normal matrix is A(i,j) = M(pi+pj, qi+qj), with lambda =
REGULARIZATION x 256 added to the diagonal of the five non-constant terms, and the right-hand side is
N(pi, qi). Both are converted to solver floats. The first solve of a pixel only feeds its slopes to the
refinement and the second only its constant term to the output, so each forms only those.

Both use scaled elimination. For column k the pivot p is A(k,k), raised to 256 when it is smaller
(negative and zero pivots included). With m = p's mantissa at exponent 128 and e = p's exponent, every
entry below and right of the pivot becomes A(i,j) = m A(i,j) - A'(i,k) A(j,k) for k < j <= i, and
rhs(i) = m rhs(i) - A'(i,k) rhs(k), each one two-product operation, where A'(i,k) is A(i,k) with its
exponent moved by 128 - e (under the format's underflow and saturation). The rest of the system is so
scaled by m, which is below 2, and no reciprocal lies in the elimination.

* Constant term. Columns 0 to 4 are eliminated in the basis order. The last pivot p5 = A(5,5) is raised
  to 256 when smaller, and beta0 = rhs(5) recip(p5). beta0 is in units of 2^-12 pixel, because the
  right-hand side carries pixel / 4096.
* Slopes. The order is (x^2, xy, y^2, 1, x, y), and columns 0 to 3 are eliminated. That leaves t_xx, t_xy,
  t_yy and d_x, d_y. t_xx is raised to 256 when smaller, det = t_xx t_yy - t_xy t_xy is raised to t_xx x
  2^8 when smaller, and beta_x = (t_yy d_x - t_xy d_y) recip(det), beta_y = (t_xx d_y - t_xy d_x)
  recip(det). When any floor of the slope solve took its limit, both slopes are zero.

The first solve's beta0 and the second's slopes are not formed. ``skr_arith.solve`` gives all three for
every system, so that each solve's output is defined bit for bit.

Refinement and output
~~~~~~~~~~~~~~~~~~~~~

The refine unit adds the first fit's slope outer product to G. With gamma = float(REFINE_GAIN), each term
is the product in solver floats scaled by 2^22 and truncated toward zero::

    d11 = trunc(beta_x beta_x gamma 2^22)   clamped to 0..2^26-1
    d12 = trunc(beta_x beta_y gamma 2^22)   clamped to -2^26..2^26-1
    d22 = trunc(beta_y beta_y gamma 2^22)   clamped to 0..2^26-1

G'' = G + d, clamped to the G ranges, and C'' = steer(G'', STEER_FLOOR, STEER_GAIN). The second pass
uses C'' over the same window and table. The output pixel is round(beta0 x 2^12) of the second fit,
clamped to 0..4095 (negative values give 0).

The regularization leaves the constant term alone, so a flat field is reproduced exactly (a field of
2000 gives 2000 with the default settings). A first version added lambda to all six terms, and it pulled
the output toward zero in proportion to lambda against the sum of the weights (2000 gave 1803).

Fixed-point error
~~~~~~~~~~~~~~~~~

We compare the bit-accurate model with a double-precision fit of the same algorithm
(``skr_model.error_statistics``). The double-precision fit uses the same tables and settings, with
covariance, steering, interpolated weights, both solves and the refinement in double precision, and is
rounded and clamped like the output. A second comparison uses the bit-accurate C and C'' in both
passes, so that the weights are identical and only the moments and the solve differ. The frame is
``textured_frame(512, 8, seed=1)`` (a ramp, two oriented gratings, a bright disc, vertical bars of 24
pixels and Gaussian noise of 40 LSB), with default settings and ``profile_table()`` in all four lanes.

=====================  ==============  ===============  ========================
comparison             max error       mean error       output pixels that differ
=====================  ==============  ===============  ========================
whole algorithm        1 LSB           0.084 LSB        8.4%
same weights           1 LSB           0.046 LSB        4.6%
=====================  ==============  ===============  ========================

A 128x32 frame (seed 2, four lanes) gives a maximum of 1 LSB and a mean of 0.092 LSB for the whole
algorithm, and a 64x16 frame (seed 3, five lanes) 1 LSB and 0.101 LSB. r14's LDL' solve gave 1 LSB and
0.113 LSB on the first frame, 2 LSB and 0.115 LSB on the second and 1 LSB and 0.125 LSB on the third. The
figures come from ``error_statistics`` run on the model as committed with this document.

Solver redesign
---------------

r14's solver, an LDL' of the 6x6 system on one multiplier, three multiply-subtract units of three
stages and a reciprocal of two, missed placed timing at SS by 290 ps (r14, detailed placement). This
section derives the solver described above, which ``skr_arith.solve`` defines and the study module
``model/skr_solver_candidates.py`` names ``split:17:guarded:fused``.

Where the time goes
~~~~~~~~~~~~~~~~~~~

``scripts/path_diagnosis.tcl`` split the worst 2,000 setup paths of r14's detailed placement into cell and
wire delay, and timed the same paths again without wires (runs/r14_path_diagnosis). 888 of them end in a
solver, 455 in the refinement and 268 in a lane's steering unit. Without wires r14's solver paths have a
median slack of -32 ps, and placement takes a median 170 ps more. Nearly all of that loss is cell delay
from wire load on short hops, not long wires, and no path's loss is mostly on nets of high fanout. The
paths that start at a result register and pass the operand bypass into a unit's first stage are the
longest (140 to 210 um, 200 to 250 ps of loss).

Synthesized alone and unplaced (``scripts/unit_timing.py``), r14's three-stage multiply-subtract
unit has 679 ps in its worst stage, but the same stage takes 880 to 913 ps inside the solver: the operand
select in front of every unit adds 170 to 190 ps, and area recovery over the whole lane slows the rest.
So the fix is logic, not placement. Every operand must come from an operand register, and each unit needs
about a quarter less logic in a stage, while the solve still ends within 48 cycles.

Candidates
~~~~~~~~~~

Every candidate keeps the 25-bit solver float and the basis. The two-product operation tp(a, b, c, d) is the
exact value of a b - c d (or a b + c d) truncated once to the float format, as one unit with two
multipliers forms it. In scaled elimination the pivot p of column k is taken apart into its mantissa m and
exponent e, and every entry of the remaining system becomes A(i,j) m - A(i,k) A(j,k) 2^(128-e), with the
right-hand side likewise. The remaining system is scaled by m, less than 2, so no reciprocal lies in the
elimination and no exponent leaves its range (the textured frame used exponents 76 to 179).

* LDL' with a narrower mantissa (B). At 15 bits the maximum error is already 2 LSB.
* Scaled elimination of all five columns and back substitution of the last three unknowns (A).
* Scaled elimination of the quadratic terms and the 3x3 system of x, y and 1 by its adjugate, with one
  reciprocal of the determinant (A2).
* Split solves (S). The first solve of a pixel only feeds its slopes to the refinement, and the second only
  its constant term to the output. The constant term comes from scaled elimination of all five columns,
  beta0 = c5 recip(p5), with no back substitution. The slopes come from the order (x^2, xy, y^2, 1, x, y):
  four columns are eliminated, and the 2x2 system of x and y is solved by its adjugate, beta_x = (t_yy d_x -
  t_xy d_y) recip(det) and beta_y = (t_xx d_y - t_xy d_x) recip(det) with det = t_xx t_yy - t_xy^2.

Errors are those of ``skr_solver_candidates.py errors`` on the textured 512x8 frame (seed 1, four lanes,
``profile_table()``), against the double-precision fit as in the section on fixed-point error. Chains and
schedules are those of ``scripts/solver_chains.py``, with the deeper units chosen below: two-product unit,
multiply and multiply-subtract 5 cycles (four stages and the operand fetch), reciprocal 5, conversion 2.

=====================  ===========  ============  ========  ==========================================
candidate              max error    mean error    chain     two-context schedule
=====================  ===========  ============  ========  ==========================================
r14's LDL'             1 LSB        0.113 LSB     86        103 with one multiplier, three multiply-
                                                            subtract units and a reciprocal
B, LDL' at 15 bits     2 LSB        0.179 LSB     86        as LDL'
A, separate products   1 LSB        0.128 LSB     51        60 with four two-product units and six
                                                            converters
A, two-product unit    1 LSB        0.106 LSB     51        as above
A2, separate products  1 LSB        0.127 LSB     41        48 with four two-product units and six
                                                            converters, 52 with three and four
A2, two-product unit   1 LSB        0.106 LSB     41        as above
S, two-product unit    1 LSB        0.106 LSB     37        47 with three two-product units and four
                                                            converters, 44 with four and six
=====================  ===========  ============  ========  ==========================================

Only the two-product unit, which truncates once, meets r14's error. Separate truncation of the two
products leaves 0.127 LSB. Unplaced at SS, a two-product unit of four stages has 670 ps in its worst stage
and 4,058 cells, against 679 ps and 2,704 cells for r14's three-stage multiply-subtract. That unit
truncated its two products apart, so the single truncation, which needs a wider adder and a sticky bit,
remains to be timed. A reciprocal
of four stages has 604 ps and 2,279 cells, its first stage only 381 ps. A converter of two stages has
460 ps.

Choice
~~~~~~

We take the split solves (S) with three two-product units of four stages, one reciprocal of four stages
and four converters of two stages. The chain is 37 cycles and the two-context schedule of the analysis 47,
within the 48. The RTL's own schedule generator, which anneals the order and the conversion positions,
reaches 44, as r14's solver had 45, so the lane timeline keeps its cycles apart from the two starts.
With three converters it still reaches 44, with eight chain positions and 11 store registers instead of
six and 17. The values and operations are the same, so the results are too. One converter and 167
flip-flops a lane less take 75 um2 off each lane's synthesized area, which the frozen outline needs, so
the solver is built with three. The converters also read the accumulators in place instead of three
shift chains loaded in the sampling cycle (see Pipeline and lane timeline). With every conversion
inside its moment's hold the generator still reaches 44 cycles and 11 store registers, and lane
synthesis gives the solver 2,224 flip-flops and 3,406 um2 against 2,959 and 3,705 um2 with the chains.
Every operand is fetched from the store or a result register into an operand register one cycle ahead, and
no result reaches a unit's arithmetic in the cycle it appears. The pivot floor (256 on the scaled pivot) is
applied in the output stage of the unit or converter that forms the pivot, and the determinant's floor (256 t_xx) in the
reciprocal's first stage. A multiply is a two-product operation with one product. Synthesized alone by
``scripts/unit_timing.py`` (SS, unplaced), the solver as first built (8702b82) had 30,615 cells and 3,882 um2 against
r14's 22,232 cells and 2,904 um2, and its worst stage was 718 ps against 913 ps. The two-product unit at 17
bits with its single truncation takes 6,148 cells and 607 ps in its worst stage alone, 714 ps inside the
solver. Its two products are now formed from radix-4 Booth rows, nine a product in place of 17 AND
rows. The results are the same (``scripts/ftp_equiv.sh`` runs the unit beside the AND-array one), in 5,866
cells and 710 um2 against 6,148 cells and 744 um2, with 596 ps in its worst stage alone. The 8,400 more
cells a lane are about twice the estimate above, which counted the two-product unit at 16 bits with its
two products truncated apart.

The review of this choice (see the design review) found that at 16 bits flat fields come out one low at
regularization 0 and 16 (112 of 3,280 flat windows at 0), where LDL' reproduces them, and that a floor in
the slope solve can give slopes of any size. So the solver works with a 17-bit mantissa inside, 26 bits a
value, and hands 16-bit solver floats to the refinement and the output by truncation. The reciprocal stays
r14's on the top 16 bits. A floor in the slope solve (a pivot, t_xx or the determinant) sets
both slopes to zero, so the refinement keeps the first pass's steering there. At 17 bits the textured
frame gives 1 LSB and 0.084 LSB (0.046 LSB with the same weights), and no flat window of 0 to 4095 in steps
of 3, at regularization 0, 1, 4, 16, 64, 256 or 65535 and all four phases, differs from its value. The model
names this design ``split:17:guarded:fused``.

Context 0 runs the slope solve and context 1 the constant solve, so each context's schedule holds only its
own operations (53 and 51 two-product operations, against 120 for two solves of A2). The first solve's
beta0 and the second's slopes are not formed. The model's ``split`` returns all three for every system, so
that each solve's output is defined bit for bit.

Memories
--------

Every macro is a ``fakeram7_256x32`` (8.36 x 42 um, pins on M4 along one vertical edge) inside
``skr_sram_256x32``, which also holds the BIST input multiplexer, the comparator and the result
registers. Read data is valid in the cycle after a read and holds while the macro is not enabled. The
design never uses read data without a read in the previous cycle.

=================  ==========  ===============================================================
macros             BIST index  use
=================  ==========  ===============================================================
6 line buffers     0 to 5      input row r in macro r mod 6, two pixels a word
LANES tables       6 and up    kernel profile of lane n, 16-bit value and 16-bit slope a word
=================  ==========  ===============================================================

Tables are loaded through the register port while the pipeline is idle. BIST leaves tables and line
buffers undefined, so tables are loaded again after a run.

Clocks, resets and modes
------------------------

The three clocks are asynchronous to each other.

==============  ===============  ===============================================================
clock           period           domain
==============  ===============  ===============================================================
``core_clk``    943 ps           pixel streams, pipeline, settings, status, tables, BIST
``ctrl_clk``    3.759 ns         register port handshake
``jtag_tck``    20 ns            test port
==============  ===============  ===============================================================

Register requests cross to the core by a four-phase handshake on two-flop synchronizers (``skr_sync``)
in both directions. The BIST start crosses from TCK to the core as a synchronized level, and BIST done
and refused cross back the same way. Fail flags and addresses are stable once done is set, and the TAP
captures them masked with the synchronized done. Test mode leaves the TCK domain as a static level.

Each domain has its own ``skr_reset_sync`` (asynchronous assertion, release after two flops), bypassed in
test mode. The domain's logic takes its reset from the synchronizer's second stage alone, which loads the
pin's fall at the next edge, so every flop sees the reset at one clock edge and no access or macro write
is cut in half. Logic uses the synchronized reset synchronously, because ASAP7 has no scan flop with an
asynchronous reset. The TAP controller, the instruction register, the scan configuration register, the
BIST start level and the TDO enable are cleared directly by ``jtag_trst_n`` and are not on scan chains,
so test mode is 0 from the moment TRST falls, with TCK running or not. ``core_clk`` and ``ctrl_clk`` must
run during their resets. The effect and the minimum length of each reset are given in the interface
description. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` leave through an AND with their
domain's reset pin and the second synchronizer stage, so that they fall with the pin. This port reset is
a net of its own, so the assertion path from ``core_rst_n`` to these ports, which cross half the strip,
does not run through the reset tree of every register.

=============  =====================================  =================================================
mode           clocks                                 held by case analysis
=============  =====================================  =================================================
``func``       functional periods, asynchronous       test mode 0, ``scan_en`` 0
``shift``      all three at 5 ns as one tester clock  test mode 1, ``jtag_tms`` 0, ``jtag_trst_n`` 1,
                                                      TAP state Run-Test/Idle
``capture``    functional periods, asynchronous       test mode 1, ``scan_en`` 0
``bist``       functional periods, asynchronous       test mode 0, ``scan_en`` 0, SRAM inputs from BIST
=============  =====================================  =================================================

The test port budgets apply in ``func``, ``capture`` and ``bist``. In ``shift`` the TAP holds its state
in Run-Test/Idle while TCK pulses, so its pins carry no timed path. ``scan_en`` is not held in
``shift``, so its 2.25 ns budget is timed there to every scan flop and clock gate, which covers its switch
between the last shift and the capture. The flow's own SDC leaves ``scan_en`` and test mode free so that
shift paths get hold repair at the fast corner. ``scan_en`` is also the test enable of every clock gate.

Floorplan
---------

The outline is a 4:1 strip, long side east to west, with the noise-reduction block to the north and the
compositor to the south. Our first estimate is 14,000 scan flops at 0.36 um2 and 35,000 other cells at
0.10 um2, 8,540 um2 of cells, plus 3,500 um2 for ten macros. At 54% utilization that is 22,300 um2, a
core of about 300 x 75 um. The outline is set again from the placed and repaired design so that cells,
taps and macros fill 54% of the core.

=======================  ===========  ==================================================================
region, west to east     width        contents
=======================  ===========  ==================================================================
west end and front end   about 110    six line buffers against the north edge in mirrored pairs
                         um           whose pins face a shared channel, with room for hold buffers at
                                      each channel mouth. Below them the input interface, register
                                      port, TAP, BIST controller and reset synchronizers, next to their
                                      ports. East of them the window former, the gradient and
                                      covariance unit and the dispatcher.
lane slices              about 47 um  one lane each, its table against the north edge with pins facing
                         each         the lane logic, and the job bus register at the west edge. The
                                      last slice also holds the output assembler at its east end.
=======================  ===========  ==================================================================

Each region's width comes from its own unit's placed area at 54%, so that no region is much denser than
the block. Lane regions are guides, not fences, so that repair and clock buffers can settle at their
edges.

* Pins. ``s_axis_`` on the west edge and ``m_axis_`` on the east edge. The ``reg_``, ``jtag_`` and
  ``scan_`` ports, ``ctrl_clk`` and ``ctrl_rst_n`` in the west third of the south edge, near their
  synchronizers. ``core_clk`` at the middle of the south edge, with ``core_rst_n`` beside it, because the
  core reset gates ``s_axis_tready`` at the west edge and ``m_axis_tvalid`` at the east edge in the same
  cycle. The output assembler is placed at the east edge, next to its ports.
* Macros. Against the north edge, with halos for the power straps and keep-outs over the pin channels.
  Each stands on a multiple of 0.048 um, so that its M4 pins lie on the M4 tracks. Macros block M1 to
  M4, so buses cross them on M5 to M7.
* Clock. A trunk of our own along the centre line of the strip from the middle of the south edge, with
  one branch for each lane slice and one for the west end. The tree builder finishes below the branch
  taps. SRAM clock pins join the register tree.
* Power. Cell rails on M1 and M2, joined by via stacks to M7 straps every 10.8 um and a mesh on M8 and
  M9 with a 2 um strap of each rail every 6 um (1 um gaps), and short M5 straps over every macro to
  reach its M4 pins. West of the line buffers' east end, the M9 straps under no VDD bump pad are VSS,
  since the line-buffer SRAMs stand near a VDD bump and 65 um from the nearest VSS bumps. Signals use M1 to M7. The IR check takes its sources at one bump array on
  a 50 um pitch over the block, from (25, 25) um, shared by the rails as a checkerboard (VDD where the
  column and row numbers add up to an even number), and each SRAM at 2 mW. The limit is 3% at 1.25 times the full-load
  workload, which is 2.4% at the workload's own power.

Clock tree
----------

``core_clk`` enters at the middle of the south edge. A root buffer at the pin drives a riser to the
centre line of the strip, and from there one repeater a slice runs west and one runs east, each at the
centre of its slice. A repeater drives the next one outward and the two branch buffers of its own slice:
one for the free registers and SRAMs, one for the clock gates. The tree builder works below the branch
buffers only, and on the nets behind the clock gates, so the trunk stays as built. The trunk is laid on
the centre line, below the SRAM row, and is estimated on M5.

A gated branch is deeper than a free one by the gate and the tree behind it, and the far slices are
deeper than the near ones by the trunk. The tree behind each clock gate is sized by its own registers,
so a gate of a few dozen registers is far earlier than a lane's gate of 5,000. So the mean register
latency of each free branch and of the registers behind each clock gate is measured at SS after the tree
is built, and each early group gets whole delay buffers (about 19 ps each) in front of its branch buffer
or its gate's clock pin until every group lies within one buffer of the latest. SRAM clock pins leave the net
while the tree is built, so that the tree builder does not give them a macro tree of their own. Each SRAM
then gets a clock buffer of its own in its pin channel, fed from the net one level above the nearest leaf
of its slice's free branch, so that it stands in for a leaf buffer and the SRAM is clocked with its
flops. ``scan_en`` reaches every scan flop and clock gate. It
gets the same trunk, and a grid of bin buffers in every slice in place of a tree, each bin of more than
32 scan-enable pins split into four and each quarter again, so that no leaf net drives more than 32. The constraints are
read again once the tree is built, so that the port budgets count from the mean register latency.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10% on
the typical-only SRAM views.

=========================================  ==========
item                                       ps
=========================================  ==========
period                                     943
setup uncertainty                          28
scan flop clock to output at SS            70 to 115
setup through the scan multiplexer         about 25
OCV on the clock path                      about 20
logic and wire in one stage                about 750
hold uncertainty                           8
=========================================  ==========

A 16x16 multiplier takes two stages, a 34-bit adder or a 16-bit shifter with leading-zero count one.
The reciprocal takes at most four stages. Placed timing at SS must be within about 5% of the period
before routing.

==================  ==============  ===========================================================
interface           outside         inside the block
==================  ==============  ===========================================================
``s_axis_``         380 ps          943 - 380 - 28 = 535 ps from pin to boundary flop and from
                                    flop to ``s_axis_tready``
``m_axis_``         425 ps          490 ps, including ``m_axis_tready`` through the OR with the
                                    empty output register to its load enable
``reg_``            2.07 ns         3.759 - 2.07 - 0.028 = 1.66 ns
``jtag_``           8 ns            12 ns for TMS and TDI, 2 ns for TDO launched on the falling edge
``scan_``           2.25 ns         2.72 ns in ``shift`` only
==================  ==============  ===========================================================

Size budget
-----------

The plan counted 48,200 placed instances at ``LANES`` = 4 (7,500 a lane), from 14,000 scan flops and
35,000 logic cells of 0.10 um2. Synthesis with the flow's recipe gives about five times as many cells. The
flow maps the arithmetic to two- and three-input gates, since the full-adder cells were slower at SS, and
carry chains take a Kogge-Stone lookahead. The table gives the synthesized cells of r14 (commit 6ed9515),
buffers and ties included.

=========================================  ======================
unit                                       synthesized cells
=========================================  ======================
fit lane (solver, moments, weights,        55,000 each
refinement and steering, jobs)
gradient and covariance unit               16,000
dispatcher                                 2,200
input interface, window former and frame   2,000
line buffer wrapper and BIST controller    1,800
register port                              1,600
TAP and output assembler                   1,000
total at LANES = 4                         244,650
=========================================  ======================

The corrected plan is therefore about 230,000 synthesized cells at ``LANES`` = 4, of which the four lanes are
90%. ``LANES`` stays at 4, because three lanes give 49.7 Mpixel/s against the 62.2 that the stripe needs.
The placed design adds the flow's buffers below. With cells of 0.143 um2 on average (35,000 um2 in r14's
synthesis) and the ten macros, the frozen outline of 542.808 x 137.700 um holds it at 54% utilization.
The solver of the redesign below brings the block to 277,429 synthesized cells and 38,800 um2 (trial t15c
of 8702b82), which fills 57% of the frozen core at detailed placement; that area has yet to be found.

The flow adds taps, hold buffers on the SRAM inputs and scan paths, clock buffers, repair buffers and the
lockup latches. r14's final database holds 270,408 standard cells without fill. Scan uses 20 chains
within 8 flops of each other, placement-ordered, with no hop over 40 um and a lockup latch wherever a chain changes
clock domain. At most 35% of instances are SLVT.
