Titicaca-MTI specification
==========================

Titicaca-MTI is the clutter canceller of a marine magnetron radar. It takes the
receiver's complex echo at 100 MS/s, finds the transmit leakage burst at the
start of each sweep, sets range zero at the burst's interpolated leading edge
and removes the magnetron's random transmit phase (coherent on receive). Each
aligned sweep is then cancelled against the two sweeps before it by a
three-pulse canceller whose clutter phase is estimated for every range cell.
The residual leaves as one range cell per cycle, a fixed 80 cycles after the
sample that it is centred on entered.

The block is one flat partition on IHP SG13G2 with five single-port SRAM
macros, closed at 100 MHz at the slow corner (1.08 V, 125 C). Ports and
registers are specified in the interface description; this document gives the
function, the number formats, the timing of a sweep, resets, clocking and the
floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memory
   * - echo input
     - ``mti_echo_in``
     - input registers, gap substitution
     -
   * - burst analyzer
     - ``mti_burst``
     - magnitude, candidate and validation, interpolated crossing, burst sum,
       unit phasor
     -
   * - aligner
     - ``mti_align``
     - ring write and read, four-tap window, cubic Farrow interpolator,
       derotation
     - ``u_ring``
   * - sweep store
     - ``mti_sweep_store``
     - three rotating sweep buffers, pair packing, read slots, bank
       multiplexers
     - ``u_sweep0`` to ``u_sweep2``
   * - weight estimator
     - ``mti_estimate``
     - lag-one correlation, cross-sweep average, block floating-point
       normalization, vectoring CORDIC
     - ``u_average``
   * - range recursion
     - ``mti_range_smooth``
     - the one-cycle smoothing loop
     -
   * - canceller
     - ``mti_cancel``
     - rotation CORDICs, gain correction, residual, rounding, saturation,
       blanking
     -
   * - sweep control
     - ``mti_sweep_ctrl``
     - sweep acceptance, applied settings, history, buffer roles, clock-gate
       enables, status counters
     -
   * - register file
     - ``mti_regs``
     - APB slave, master copy, commit snapshot, status registers
     -
   * - settings crossing
     - ``mti_settings_cdc``
     - settings and status handshakes between ``pclk`` and ``clk_core``
     -

Kit cells and macros are used only through the wrappers ``mti_sram_1024x64``,
``mti_sram_256x64``, ``mti_clock_gate``, ``mti_sync`` and
``mti_reset_sync``.

Notation
--------

All arithmetic is on integers. ``x >> n`` is an arithmetic shift right (floor
division by 2^n). RNE(v / 2^n) is v divided by 2^n and rounded to the nearest
integer, ties to the even integer. Every narrowing in the datapath uses RNE,
and only the video output saturates. Complex values are written (I, Q) and
each component is processed alike.

Timing of a sweep
-----------------

Cycles are counted from the cycle in which ``echo_sweep`` and ``echo_valid``
are both high at an accepted sweep start (cycle 0). Sample j of the sweep is
the value of ``echo_i`` and ``echo_q`` in cycle j. The input registers hold
sample j during cycle j + 1.

A sweep uses samples 0 to the larger of 31 and ncells + 17, its active
samples: the burst analyzer reads samples 0 to 31 and cell ncells - 1 reads up
to sample ncells + 17. If ``echo_valid``
is low in the cycle of an active sample, that sample is taken as (0, 0), the
gap counter is incremented once for each such sample, and the sample index is
not shifted. Samples outside an accepted sweep's active samples are ignored.

Range zero of the sweep is the position e + mu/64 in samples, with the integer
part e from 0 to 16 and the fraction mu from 0 to 63. Range cell r, for r from
0 to ncells - 1, is the echo interpolated at position e + mu/64 + r. Cell r
leaves on the video port in cycle e + r + 80, so every cell leaves exactly
L = 80 cycles after the sample e + r entered. ``video_valid`` is high in cycles
e + 80 to e + 79 + ncells with no gap, and ``video_sweep`` is high in cycle
e + 80 only. ``video_i`` and ``video_q`` are zero whenever ``video_valid`` is
low.

The direct path of a sample is fixed at 80 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Cell r present in cycle
   * - input register
     - 1
     - e + r + 1
   * - ring write, delay and read
     - 64
     - e + r + 65
   * - wait for sample e + r + 2
     - 2
     - e + r + 67
   * - Farrow interpolator
     - 4
     - e + r + 71
   * - derotation
     - 3
     - e + r + 74 (aligner output)
   * - transport to the canceller
     - 2
     - e + r + 76
   * - residual sum
     - 2
     - e + r + 78
   * - rounding and saturation
     - 1
     - e + r + 79
   * - output register
     - 1
     - e + r + 80

The ring delays the raw echo by 64 cycles, so the burst estimates must settle
before the ring's first read for cell 0, at about cycle e + 64. The burst
decision (e and whether the burst was found) is made by cycle 36 in the worst
case, which is no validated crossing with N = 16: the last candidate is
validated or rejected with sample 31, which is registered in cycle 32 and
decided within four more cycles. The burst phasor is ready by cycle 60.

The weight estimator reads only the two stored sweeps, so it runs ahead of
the canceller's direct path and starts for cell 0 at a fixed cycle after
range zero. Its chain, from the first prior read to the residual adder in
cycle e + 78, must start no earlier than the burst decision, so e + 78 minus
the chain length must be at least 36 with e = 0. The pipeline schedule gives
the chain's length.

Sweep acceptance
----------------

A sweep start is a cycle with ``echo_sweep`` and ``echo_valid`` both high.
It is accepted when both of the following hold, and otherwise ignored and
counted:

* a settings set has arrived in the core since the end of the last core reset
  (otherwise the not-ready counter is incremented);
* it comes at least ncells + 128 cycles after the last accepted sweep start,
  where ncells is that accepted sweep's own value (otherwise the early counter
  is incremented). The first sweep start after a core reset has no spacing
  condition.

The spacing rule lets every unit drain before the next sweep reaches it, since
the last cell of a sweep leaves by cycle ncells + 95. An ignored sweep start
inside an accepted sweep does not disturb it.

ncells is even, from 2 to 2,048.

Burst analyzer
--------------

For samples j from 0 to 31 the magnitude is ``m_j = |I_j| + |Q_j|``, 17 bits
unsigned, compared with the 17-bit threshold T. The burst edge is the smallest
k from 1 to 16 for which

* m_(k-1) < T and m_k >= T (a candidate), and
* m_j >= T for every j from k to k + N - 1 (validation), with N from 1 to 16.

Taking the smallest such k is the same as searching forward and resuming at
k + 1 after a failed candidate, because no candidate can start inside a run
that stays at or above the threshold. A short pulse from another radar
therefore produces a candidate that fails validation and is not taken as
range zero.

**Interpolated crossing.** With a = m_(k-1) and b = m_k, the fraction is

  q = RNE(64 (T - a) / (b - a)),

rounded to nearest even on the exact quotient, so q lies from 0 to 64. If
q = 64 the crossing carries into the next sample: e = k and mu = 0.
Otherwise e = k - 1 and mu = q. Range zero is the interpolated crossing, not
the sample at which validation completed.

**Burst phasor.** The burst sum is S = sum of samples k to k + 15 (21 bits
signed for each component). The unit phasor P = (P_I, P_Q), 12 bits signed
for each component with 2,047 standing for 1, is computed by a CORDIC that
drives S to the positive real axis and rotates a slave vector with it:

#. If S = (0, 0), P = (2047, 0).
#. Otherwise x = S_I, y = S_Q, c = 19889, s = 0.
   If x < 0 then x, y, c and s are all negated.
#. For i from 0 to 13: if y >= 0 then x, y = x + (y >> i), y - (x >> i) and
   c, s = c - (s >> i), s + (c >> i); otherwise x, y = x - (y >> i),
   y + (x >> i) and c, s = c + (s >> i), s - (c >> i). Both pairs are updated
   from their old values.
#. P_I = RNE(c / 16) and P_Q = RNE(s / 16), each limited to -2,047 to 2,047.

The constant 19889 is RNE(2047 x 16 / K14), where K14 = 1.6467603 is the gain
of 14 CORDIC iterations, so the slave ends near 2,047 times the unit vector of
S with four guard bits. The burst phasor is computed once a sweep and may take
as many cycles as the schedule allows.

**No validated crossing.** If no k from 1 to 16 qualifies, e is the
programmed fallback (0 to 16), mu = 0 and P = (2047, 0). The sweep's video is
blanked, the sweep is not stored as a prior, the history restarts, the average
is held, and the missed-burst counter is incremented.

Aligner
-------

The ring (``u_ring``, 256 words of 64 bits) holds the raw echo, two samples a
word (the even sample in bits 31:0, I in the low half of each sample). It is
written on even cycles and read on odd cycles. Only the cycle counts of the
direct path table are visible at the ports.

**Four-tap window.** Cell r uses x_(-1) to x_2, the samples e + r - 1 to
e + r + 2. A sample with a negative index reads as (0, 0), in the RTL and in
the model, so cell 0 at e = 0 never uses a ring word that the sweep did not
write.

**Cubic Farrow interpolator.** The interpolator is the Catmull-Rom cubic in
Farrow form, with t = mu/64:

  B1 = x_1 - x_(-1)

  B2 = 2 x_(-1) - 5 x_0 + 4 x_1 - x_2

  B3 = -x_(-1) + 3 x_0 - 3 x_1 + x_2

  Z = ((B3 mu + 64 B2) mu + 4096 B1) mu + 2^19 x_0

  f = RNE(Z / 2^15)

Z is exact (39 bits signed) and equals 2^19 times the interpolated value, so f
has four fractional bits. The interpolator's taps sum in magnitude to at most
1.25 (at mu = 32), so ``|f| <= 1.25 x 32,768 x 16 = 655,360`` and f fits 21 bits
signed.

**Derotation.** The aligned sample removes the burst phase by multiplying by
the conjugate of P:

  d_I = f_I P_I + f_Q P_Q

  d_Q = f_Q P_I - f_I P_Q

  a = RNE(d / 2^16)

The derotation can raise a component by the square root of 2, so the largest
aligned component is 1.25 x 1.414 x 32,768 / 2 = 28,963 and a fits 16 bits
signed with an LSB of two input counts. a is the value stored in the sweep
buffer and the direct input of the canceller.

Sweep store and history
-----------------------

Three 1024-word buffers (``u_sweep0`` to ``u_sweep2``) hold the aligned cells
of the sweep being written and of the two stored sweeps before it, n - 1 and
n - 2. Word w holds cells 2w (bits 31:0) and 2w + 1 (bits 63:32), with I in
the low 16 bits of each cell. The sweep being written takes a write every
other cycle, and each prior buffer takes one estimator read and one canceller
read, on alternate cycles. Every macro read is captured in a register at the
macro's pins, and the bank multiplexer follows in the next cycle. Each buffer
keeps, in a register beside it, the range zero e of the sweep that it holds,
taken with the sweep's writes.

The history count h is 0, 1 or 2, the number of valid stored sweeps.

* At an accepted sweep start, h is set to 0 if this is the first sweep after a
  core reset, if the applied ncells differs from the last accepted sweep's, or
  if the applied set carries a restart. The same events set the
  take-unaveraged flag of the average.
* A sweep runs with priors only if h = 2 at its start. With h < 2 the priors
  read as zero and the sweep's video is blanked: zero cells, with
  ``video_valid`` and ``video_sweep`` as usual.
* A sweep with a validated burst is stored. The buffer roles then rotate at
  the next accepted sweep start, and h becomes the smaller of h + 1 and 2.
* A sweep without a validated burst is not stored, the roles stay, and h
  becomes 0.

Weight estimator
----------------

For a sweep that runs with priors, the estimator computes for each cell r,
with p1 = a_(n-1)[r] and p2 = a_(n-2)[r]:

**Lag-one correlation.** c = p1 conj(p2), so c_I = p1_I p2_I + p1_Q p2_Q and
c_Q = p1_Q p2_I - p1_I p2_Q, kept exactly. The magnitude of c is at most
28,963^2 < 2^30, so each component fits 32 bits signed.

**Range recursion.** With the 8-bit smoothing coefficient k (0 to 255) and

  R = 33 - min(e_n, e_(n-1), e_(n-2)),

where e_n is the current sweep's range zero and e_(n-1) and e_(n-2) are those
of the two stored sweeps:

  s_r = c_r for r <= R

  s_r = RNE((k s_(r-1) + (256 - k) c_r) / 2^8) for r > R

Cell r takes the samples e + r - 1 to e + r + 2 (section "Aligner"), so cell
33 - e is the first whose taps all lie past the transmit leakage burst in
samples 0 to 31, and R is that cell for the sweep of the three whose range
zero is earliest. After derotation the burst is the same in every sweep, so
its lag-one correlation has phase 0 and may be many times the clutter's. The
recursion starts again at every cell up to R, and the average takes the
unaveraged value there (section "Cross-sweep average"), so no part of the
burst's correlation reaches a cell past the burst zone of any of the three
sweeps. R lies from 17 to 33.

The term (256 - k) c_r is formed outside the loop, so the loop holds one 8-bit
multiply, one carry-propagate add and the rounding. RNE is formed as adding
128, shifting by 8 and clearing the LSB when the eight discarded bits of the
sum are all zero. No register is added to the loop. A cell at which the
recursion starts again enters it with k = 0 and the term 256 c_r, both
registered before the loop. Each component of s fits 32 bits signed.

**Cross-sweep average.** ``u_average`` holds one value v per cell, two cells a
word, in block floating point: two 13-bit signed mantissas M_I and M_Q (-4,096
to 4,095) and a 6-bit exponent E, with v = (M_I 2^E, M_Q 2^E). Cell 2w is in
bits 31:0 of word w, laid out as M_I in bits 12:0, M_Q in bits 25:13 and E in
bits 31:26. The memory is read and written back on alternate cycles.

For a sweep that runs with priors, the new value is taken at full width from
the decoded stored value v and the smoothed correlation s, with the average
shift m (0 to 3):

* if the take-unaveraged flag is set, or m = 0, or r <= max(R, R_w):
  v' = s;
* otherwise v' = v + RNE((s - v) / 2^m).

R_w is the R of the last sweep that wrote the average. That sweep took
s_r = c_r at every cell up to its R, so the values it left below that cell may
hold the burst's correlation, and range zero can move from sweep to sweep. A
cell past both R and R_w holds only correlations from past the burst zone. R_w
is taken when the sweep's estimate starts, and reset to 0, at which value the
take-unaveraged flag keeps it from mattering.

v' is then normalized: E' is the smallest exponent from 0 to 63 for which
RNE(v'_I / 2^E') and RNE(v'_Q / 2^E') both lie from -4,096 to 4,095, and the
mantissas are those rounded values. (M'_I, M'_Q, E') is written back. A sweep
without priors, or without a validated burst, writes nothing, so the average
is held. The take-unaveraged flag is cleared at the end of the first sweep
that ran with priors and a validated burst after it was set, since that sweep
wrote every cell from 0 to ncells - 1. After a core reset the memory's contents are unknown, and the
flag keeps them from ever being read.

Normalizing before the CORDIC keeps the phase resolution independent of the
clutter's strength: the larger mantissa of a nonzero value is at least 2,048
unless E' = 0, so the phase step is below 1/2,048 rad.

Past the burst zone the cancellation is limited by the same floor as far out:
the rounding of the chain, about 2 LSB^2 of residual a cell, and for strong
clutter the angle resolution of the CORDICs at the chosen stage count. After
range zero moves to a later sample, a cell that lay in the old burst zone
takes the unaveraged value until R and R_w both lie below it, and its average
starts again from there, so for some sweeps its estimate rests on fewer sweeps
than a far cell's. Over 200 random scenes of such a step the mean cancellation
of those cells is 58.2 dB against 58.8 dB far out for clutter of 4,000 counts
rms, and 42.1 dB against 43.5 dB for 300 counts, at 10 stages (verification
plan, section "Cancellation past the burst zone").

**Vectoring CORDIC.** The clutter phase phi is a 16-bit binary angle (2^16 is
one turn), computed from (M'_I, M'_Q) with G = CORDIC_STAGES iterations:

#. If M'_I = M'_Q = 0, phi = 0.
#. Otherwise x = 8 M'_I, y = 8 M'_Q, z = 0. If x < 0 then x and y are negated
   and z = 32,768.
#. For i from 0 to G - 1: if y >= 0 then x, y = x + (y >> i), y - (x >> i)
   and z = z + A_i; otherwise x, y = x - (y >> i), y + (x >> i) and
   z = z - A_i.
#. phi = z modulo 2^16.

The angle table A_i = RNE(2^16 atan(2^-i) / 2 pi) is, for i from 0 to 13:
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Canceller
---------

For a sweep that runs with priors and has a validated burst, the residual of
cell r is

  y = a_n - 2 e^(j phi) p1 + e^(j 2 phi) p2,

which is zero for clutter whose phase advances by phi each sweep.

**Rotation CORDICs.** p1 is rotated by phi and p2 by 2 phi (modulo 2^16),
each with G = CORDIC_STAGES iterations, from a 16-bit angle z taken as signed
(-32,768 to 32,767):

#. x = 4 v_I, y = 4 v_Q.
#. If z >= 16,384 or z < -16,384 then x and y are negated and z = z - 32,768,
   taken modulo 2^16 as signed.
#. For i from 0 to G - 1: if z >= 0 then x, y = x - (y >> i), y + (x >> i) and
   z = z - A_i; otherwise x, y = x + (y >> i), y - (x >> i) and z = z + A_i.

The results (x1, y1) for p1 and (x2, y2) for p2 carry the CORDIC gain K_G
(1.64676 for 10 to 14 stages) and two guard bits.

**Gain correction and residual.**

  W = RNE((2 x1 - x2) 39797 / 2^16), and alike for the Q components

  R = 4 a_n - W

  y = RNE(R / 4), limited to -32,768 to 32,767

39797 = RNE(2^16 / K_G) is the same for 10 to 14 stages. The output has the
same LSB as the stored sweep, two input counts.

**Blanking.** A sweep without a validated burst, or without priors, gives
zero cells with ``video_valid`` and ``video_sweep`` as usual.

Both the vectoring and the rotation CORDICs resolve two iterations a cycle,
so the estimator and canceller chain takes about CORDIC_STAGES + 12 cycles.
CORDIC_STAGES is a parameter of ``mti`` from 10 to 14. It is set to 10, the
count that brings the synthesized design nearest the planned 33,000 cells; the
size study is in the run records.

Pipeline schedule
-----------------

The port timing above is all that the testbench needs. The internal schedule
is given here for timing analysis, debugging and the monitor of the clock gate
and SRAM enables, in absolute cycles, with H = ceil(CORDIC_STAGES / 2) and
A = H mod 2.

**Burst analyzer.** Sample j is in the input register in cycle j + 1, and its
magnitude is compared with T in cycle j + 2. A candidate at k latches k, the
prefix sum and the divider operands in cycle k + 2, and the divider forms one
quotient bit a cycle in cycles k + 3 to k + 9. A validated burst is decided
in cycle max(k + 11, k + N + 3), 35 at the latest. Without a validated
crossing the search ends with the first sample from sample 16 on at which no
candidate is open, or with sample 31, and the decision falls three cycles
after that sample (cycle 19 to 34). The burst sum enters the phasor CORDIC in
cycle k + 18, its 14 iterations run one a cycle, and the phasor is ready in
cycle k + 35, 51 at the latest.

**Aligner.** Word m of the ring takes samples 2m and 2m + 1 in cycle 2m + 2
and is read back in cycle 2m + 63, so sample s reaches the window in cycle
s + 65. Only words 0 to (ncells + 16) / 2 are read, and the window reads zero
elsewhere, which gives the zero samples before sample 0. The window holds the
four taps of cell r in cycle e + r + 67, the Farrow products take cycles
e + r + 68 to e + r + 70, and the derotation takes cycles e + r + 71 to
e + r + 73.

**Estimator and canceller.** The estimator reads word w of both priors in
cycle e + P + 2w, with P = 60 - 2H - A (49 at 10 stages). The data is captured
at the macro pins two cycles later, passes the registered bank multiplexer
one cycle after that, and cell r enters the correlation in cycle e + P + 4 + r.
Counted from e + P + r, the products are formed at +5, c at +6, the loop
input at +7, s at +8 (the one-cycle loop), the averaging step at +9, v' at
+10, E' at +11, the mantissas at +12 and phi at +13 + H + A. ``u_average`` is
read for word w in cycle e + P + 4 + 2w and written back in cycle
e + P + 13 + 2w. The canceller reads word w of both priors in the other slot,
cycle e + P + 9 + H + A + 2w, so that each prior cell meets its phi at the
rotation CORDICs. The rotated priors and the direct cell meet at the
residual adder in cycle e + r + 76, and the new sweep's word w is written in
cycle e + 2w + 77. The chain from the first prior read to the residual adder
takes 18 + 2H + A cycles (29 at 10 stages, 33 at 14), and it starts 13 cycles
after the latest burst decision at 10 stages and 9 cycles after it at 14.

The back-end clock gate opens at the burst decision and closes after cycle
e + ncells + 79, the cycle whose edge registers ``video_valid`` low. The
front-end gate is open from cycle 1 through cycle e + ncells + 73.

**SRAM enables.** A macro is enabled (``A_MEN`` high) only in the cycles
below and is idle in every other cycle. A write has ``A_WEN`` high and
``A_REN`` low, and a read the opposite. On the sweep buffers ``A_WEN``
follows the buffer's role, so it stays high on the write buffer between its
writes and matters only while ``A_MEN`` is high.

.. list-table::
   :header-rows: 1

   * - Macro
     - Access
     - Cycles
     - Sweeps
   * - ``u_ring``
     - write of word m
     - 2m + 2, for m from 0 to (ncells + 16) / 2
     - every accepted sweep
   * - ``u_ring``
     - read
     - every odd cycle from 63 to the smaller of ncells + 79 and
       e + ncells + 66
     - every accepted sweep
   * - write buffer
     - write of word w
     - e + 2w + 77, for w from 0 to ncells / 2 - 1
     - with a validated burst
   * - both prior buffers
     - estimator read of word w
     - e + P + 2w
     - with priors
   * - both prior buffers
     - canceller read of word w
     - e + P + 9 + H + A + 2w
     - with priors
   * - ``u_average``
     - read of word w
     - e + P + 4 + 2w
     - with priors, the take-unaveraged flag clear and m not 0
   * - ``u_average``
     - write of word w
     - e + P + 13 + 2w
     - with priors

A sweep with priors is one that starts with h = 2 and has a validated burst.
The ring is read until the aligner's window has taken cell ncells - 1 (cycle
e + ncells + 66), so with e below 13 the reads stop before word
(ncells + 16) / 2. Except at e = 15 and 16, the last word read is not used.

After a core reset ``u_sweep0`` is the write buffer, ``u_sweep2`` holds sweep
n - 1 and ``u_sweep1`` sweep n - 2. At an accepted sweep start after a stored
sweep, the write buffer becomes n - 1, the buffer of n - 1 becomes n - 2, and
the buffer of n - 2 takes the new sweep.

Settings and status
-------------------

A setting passes through five registers before the datapath uses it: the
master copy and the commit snapshot in the register file (``mti_regs``), the
transfer register of the settings crossing (``mti_settings_cdc``), and the
arrived bank and the applied bank of sweep control (``mti_sweep_ctrl``).
Software writes only the master copy. A commit copies it at once into the
commit snapshot and marks the snapshot pending, and the crossing carries the
pending snapshot to ``clk_core`` when it is idle. The set then waits in the
arrived bank until an accepted sweep start applies it.

.. list-table::
   :header-rows: 1

   * - Field of a set
     - Bits
   * - ncells
     - 12
   * - threshold T
     - 17
   * - N
     - 5
   * - fallback e
     - 5
   * - smoothing coefficient k
     - 8
   * - average shift m
     - 2
   * - restart
     - 1

**Crossings.** Both directions use a four-phase handshake. Only the request
and acknowledge levels pass through two-stage synchronizers. The data, that
is the 50-bit transfer register in one direction and the 117-bit status
snapshot in the other, is loaded at the edge at which the request rises and
does not change until the sender has seen the acknowledge. The receiver
raises the acknowledge at the end of the first cycle in which it sees the
request, and samples the data only in the first cycle of the acknowledge, if
it then still sees the sender out of reset. Both data registers therefore
have no reset, and every other flop of the crossings has one.

On the ``pclk`` side, a pending snapshot is taken and the request is raised
when the request and the synchronized acknowledge are both low and the core
is seen out of reset. The pending mark is cleared in the same cycle unless a
new commit arrives in it. The transfer register follows the commit snapshot
in every cycle from the one after the acknowledge is seen to the take, so the
take's edge loads it with the set taken, and holds from that edge until the
acknowledge is seen. The core signals the arrival and loads the arrived bank
from the transfer register in the first cycle of its acknowledge. The
request falls when the acknowledge has been seen, and the acknowledge falls
when the request has been seen low. Each synchronized level is seen at most
three cycles of the receiving clock after it changes, and the crossing paths
are bounded at D = 10 ns, so one round trip takes at most

  8 T_core + 8 T_pclk + 4 D = 80 ns + 200 ns + 40 ns = 320 ns.

A commit waits at most one round trip and then reaches the core within
D + 4 T_core, 370 ns in all, which is inside the 400 ns that the interface
description gives.

The restart bit of the commit snapshot is ORed into a new commit while the
snapshot is still pending, and it is cleared when the snapshot is taken or by
a ``pclk`` reset. In the core it is held, and ORed with the restart bit of any
later set, until an accepted sweep start uses it.

**Application in the core.** The first arrival after a core reset marks the
core ready, and no sweep start is accepted before it. An accepted sweep start
copies the arrived bank into the applied bank if a set has arrived since the
last application. A set that arrives in the same cycle as the accepted sweep
start is loaded into the arrived bank at the end of that cycle, so it applies
at the next accepted sweep start. The applied settings are valid from cycle 2
of the sweep until its end.

At an accepted sweep start the history restarts (h = 0) and the
take-unaveraged flag is set when the sweep is the first after a core reset,
when the applied ncells differs from that of the last accepted sweep, or when
a restart is held. The flag is cleared at the next accepted sweep start after
a sweep that ran with priors and had a validated burst, because only such a
sweep writes every cell of the average.

**Status.** The core takes the status snapshot whenever the status handshake
is idle: a flop is set in the first idle cycle, and the next edge loads the
snapshot and raises the request. The round trip is one core cycle longer than
the settings', 330 ns, and the register file loads the snapshot at most
D + 5 T_pclk = 135 ns after the request rises, so it follows the core within
465 ns.

.. list-table::
   :header-rows: 1

   * - Field of the status snapshot
     - Bits
   * - accepted sweeps, missed bursts, early starts, unready starts, gap
       samples
     - 16 each, wrapping
   * - e, mu and fallback-used flag of the last burst decision
     - 5, 6, 1
   * - P_I and P_Q of the last phasor
     - 12 each
   * - ready
     - 1

**Reads during a core reset.** CORE_RESET is the inverted output of the
``pclk`` synchronizer of the core reset level. The status registers and
READY are cleared at the ``pclk`` edge after CORE_RESET first reads 1, so the
read multiplexer itself returns zero for READY and for the words 0x01C to
0x034 while CORE_RESET reads 1. Release 1.0 lacked this gate and returned the
old values in the first cycle of CORE_RESET. Release 1.1 added it by a
functional ECO on the routed database of release 1.0, and the RTL now holds
it.

**Identifier.** ID holds "MTI" in ASCII in bits 31:8 and the revision of the
register behaviour in bits 7:0: 0x01 in release 1.0 and 0x02 in release 1.1.
The revision is raised with the ECO because the reads in the first cycle of a
core reset differ between the two releases, and a driver that polls the
counters across a core reset must know which behaviour it reads.

Resets
------

``rst_core_n`` and ``presetn`` are asserted asynchronously and released
through a two-stage reset synchronizer (``mti_reset_sync``) in their own
clock domain, so the logic of a domain leaves reset at the second rising edge
of its clock after the pin rises. Each flop is reset only by the reset of its
own domain. The other domain's internal reset arrives as a level through a
two-stage synchronizer and clears this domain's half of each crossing
synchronously: the ``pclk`` side drops the settings request and the status
acknowledge, and the core drops the settings acknowledge and the status
request. Both such synchronizers read 0 in their own reset, so each side
treats the other as in reset until it has seen it running.

**Core reset alone.** Every core flop is cleared, the echo input is ignored,
``video_valid`` is low and the SRAM contents are left as they are. The
history restarts and the take-unaveraged flag keeps the unknown average from
being read. The ``pclk`` side marks the commit snapshot pending for as long as
it sees the core in reset, clears READY and the status registers, and sends
the last commit snapshot (not the master copy, which may be half written)
when the core is running again. The core accepts no sweep start until that
set has arrived, at most 180 ns (18 core cycles) after ``rst_core_n``
rises. The first echo cycle that the core registers is the one that begins
at the second rising edge of ``clk_core`` after ``rst_core_n`` rises; a sweep
start before it is neither accepted nor counted.

**pclk reset alone.** The register file returns to its reset values, PREADY
is low and the commit snapshot holds the reset values, marked pending. A set
already in transfer may still reach the core. The core keeps running with the
set it has applied, and the snapshot with the reset values is sent once the
``pclk`` side sees the core running, to be applied at the next accepted sweep
start. The set with the reset values reaches the core at most 200 ns after
``presetn`` rises.

**Both resets.** With any overlap, each domain waits until it sees the other
out of reset. The set with the reset values (or a commit made after
``presetn`` rose) is then sent, and the core accepts no sweep start until it
has arrived. It arrives at most 180 ns after ``rst_core_n`` rises and at most
200 ns after ``presetn`` rises, whichever is later.

**Minimum lengths.** A reset must be seen by the synchronizer of the other
domain, and it must last until the other domain has cleared its half of every
crossing and those cleared levels have reached the synchronizers of the reset
domain, which sample again one cycle after the domain leaves reset. All
pipelines and handshakes inside a domain are cleared asynchronously at once.
With D = 10 ns for the crossing paths and at most three edges for a
synchronizer to show a level, the core reset satisfies

  t_core + 2 T_core >= D + 3 T_pclk + T_pclk + D = 120 ns,

where 2 T_core is the least time from the rise of ``rst_core_n`` to the first
sample of a core synchronizer. This gives 100 ns. For the ``pclk`` reset

  t_pclk + 2 T_pclk >= D + 3 T_core + T_core + D = 60 ns,

which gives 10 ns. The internal ``pclk`` reset then lasts at least 35 ns and
is seen by the core synchronizer. The minimum lengths below add a margin for
clock uncertainty and synchronizer setup.

.. list-table::
   :header-rows: 1

   * - Reset
     - Derived
     - Minimum
     - ``clk_core`` cycles
     - ``pclk`` cycles
   * - ``rst_core_n``
     - 100 ns
     - 120 ns
     - 12
     - 4.8
   * - ``presetn``
     - 10 ns
     - 50 ns
     - 5
     - 2

The two resets may overlap in any way, and each is held for at least its own
minimum length.

**Registers without reset.** Every flop of the design has an asynchronous
reset, except the two data registers of the crossings listed below. A reset
of one side must not change such a register while the other side may be
sampling it. Each is therefore loaded through an enable that is one flop of
its own side whose reset value means no load (``transfer_open`` and
``status_take``): an enable formed of several flops that the reset drives
different ways could pulse while the reset reaches them one after another,
and reload the word from values that the reset is clearing. A reset that
asserts at the very edge at which the request rises may leave the word partly
loaded and the request as a pulse of a flop's clock-to-output time, which the
receiver's synchronizer may catch. The receiver samples the word only in the
first cycle of its acknowledge, and only if it then still sees the sender
running; by then the sender's reset level, which changed with the pulse, has
passed its own synchronizer, so such a word is never taken. Neither register
needs a start value, because each is loaded at the edge at which its request
rises, before the receiver reads it. Every other flop is known when its
domain leaves reset, and every flop outside the reset synchronizers still
holds its reset value then.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit, clock
     - Bits
     - Why an unknown start is harmless
   * - ``u_settings_cdc.transfer``
     - ``mti_settings_cdc``, ``pclk``
     - 50
     - It follows the commit snapshot while ``transfer_open`` is high, up to
       the edge at which the settings request rises. The core copies it into
       the arrived bank only in the first cycle of its acknowledge, and no
       request is raised before the ``pclk`` side has seen the core running,
       so the first load always precedes the first read.
   * - ``u_settings_cdc.status_snapshot``
     - ``mti_settings_cdc``, ``clk_core``
     - 117
     - It is loaded from the live status while ``status_take`` is high, at the
       edge at which the status request rises, and the register file copies
       it only in the first cycle of its acknowledge. The core raises no
       request before it has seen the ``pclk`` side running, and
       the live status is built from flops that the core reset clears, so the
       first load is known and precedes the first read.

The enables of the five SRAMs are formed of core flops alone, so a ``pclk``
reset reaches them only through a synchronizer. A core reset may pulse them,
which is harmless: no SRAM content is used across a core reset (the ring is
written before it is read in every sweep, the history restarts, and the
take-unaveraged flag keeps the average from being read).

Clocks, gating and scan
-----------------------

``clk_core`` and ``pclk`` are the only clocks, and there are no generated
clocks or clock multiplexers. The echo input registers, sweep control, the
core half of the crossings and the reset synchronizer run on the free
``clk_core``. The register file and the ``pclk`` half of the crossings run on
the free ``pclk``, with register enables left to clock gates inferred in
synthesis.

Four ``mti_clock_gate`` cells (``sg13g2_slgcp_1``, a latch-based gate that
takes its enable while the clock is low) are instantiated. Each window is
given in the cycles of a sweep, and a gate passes the rising edge at the end
of every cycle in which its enable is high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enabled
   * - front end
     - burst analyzer, aligner and ring
     - from the accepted sweep start (cycle 1, when the input registers hold
       sample 0) to cycle e + ncells + 73, when cell ncells - 1 leaves the
       aligner
   * - back end
     - sweep store, weight estimator, canceller and their SRAMs
     - from the burst decision (cycle 36 at the latest) to cycle
       e + ncells + 79, whose edge registers ``video_valid`` low
   * - arrived bank
     - the arrived settings in sweep control
     - in the cycle of a set's arrival
   * - applied bank
     - the applied settings in sweep control
     - in the cycle of an accepted sweep start that applies a new set

The estimator's first read lies after cycle 36 for every CORDIC_STAGES, so
opening the back end at the burst decision is early enough, and both datapath
windows close in the last cycle in which their units have work. The sweep
spacing of ncells + 128 cycles keeps every window inside its own sweep.

Every enable comes from core flops, so a core reset closes every gate and
leaves every SRAM idle from the first rising edge of ``clk_core`` after
``rst_core_n`` falls. A window cut by the reset is not resumed. The front end
and the applied bank open again at the next accepted sweep start, the back
end at its burst decision, and the arrived bank at the first arrival after
the reset.

**Bank gates (release 1.6).** Synthesis also turns the registers' own
enables into clock gates on both clocks, as it did for ``pclk`` from the
first release: a set of three to six register bits that load under the
same enable shares one ``sg13g2_slgcp_1``, and its recirculating multiplexers
go. The RTL is unchanged (ID ``0x4D544902``); the gates are the synthesized
form of its enables, and equivalence holds the netlist to the RTL. The
numbers behind the choice are in run record "Power of release 1.5":

* A flop's clock pin takes 2.1 uW at 100 MHz at the typical corner with its
  data still by the Liberty, and 4.3 uW as sign-off's timer counts it; a
  gate takes 1.5 uW with its enable low and about 3.4 uW in the workload,
  and its share of the tap of gates that feeds it in the ``clk_core`` tree
  (section "Clock distribution") about 3 uW more. The buffer behind the gate
  takes the place of a leaf cell. By the timer's figure a bank of six then
  pays below a load share of about 0.75, by the Liberty's below about 0.5.
  Synthesis forms no set under three bits, whose gate and tap cost more than
  they stop.
* Six bits at most leave two of the kit's fanout of eight on the bank's
  buffer for its trims.
* Synthesis gates every bank that qualifies, whatever its duty; the banks
  that load most often (the estimator and canceller words of the sweep
  store, on about half the edges their gate passes) save least. The power
  record of release 1.6 gives what the gates saved in the workload.
* Synthesis keeps the multiplexer of a register that a path exception names.
  The crossing bounds name the settings transfer word and the status
  snapshot, so synthesis reads those two words without them (below) and the
  status snapshot, which loads on 5% of the edges, gets gates on the enable
  ``status_take``; the transfer word keeps its multiplexer.
* Sweep control's history, first-sweep, unaveraged and last status-count
  flags share one enable but are placed up to 830 um apart, farther than a
  bank's buffer should drive: they keep their multiplexers
  (``set_clock_gating -except`` in the synthesis script).

Synthesis takes no enable behind a clear that an untimed pin or a path
exception reaches, and every register's clear passes its reset
synchronizer's test bypass from ``rst_core_n`` or ``presetn`` and
``test_mode``. For synthesis alone the constraints therefore time both reset
pins and ``test_mode`` as inputs at the start of their clock's cycle, and
time the two held words of the crossings as plain paths between the clocks
(``SYNTH_CONSTRAINTS``). Synthesis times no hold. Layout and sign-off read
the constraints without the variable, with the reset pins and the held words
bounded by ``set_max_delay`` as before.

A ``clk_core`` bank gate's enable is a function of core flops, so each core
reset clears it with them: the flops behind a gate clear asynchronously
whatever the gate does, and after the reset every enable is known before the
first rising edge. The status snapshot, which has no reset, stands behind
gates whose enable is the one flop ``status_take``, which the reset only
clears (paragraph "Registers without reset"). The gate's latch takes the enable while the clock is low,
so a bank that loads in the first cycle of its window gets that cycle's edge.
The ``pclk`` gates take their enables from the APB ports and ``pclk`` flops.
Each gate's enable must meet the gate's setup before the rising edge at its
own clock pin, which the tree places about 0.3 ns before the registers'
edge (section "Clock distribution"); the repair after the clock
step buffers a late enable and sign-off times the gating checks at both
corners.

The bank gates need no window of the bench's gate monitor, which watches the
four instantiated gates in the RTL: a bank gate exists only in the netlist,
as the form of an RTL enable, so equivalence checks it (synthesized and
routed netlists against the RTL, with the gates' latches), the bench runs on
both netlists, and the four-state reset simulation checks every flop behind
them after each reset.

``scan_en`` drives the test enable of every gate, so every flop is clocked
during shift. ``test_mode`` makes both reset synchronizers pass their reset
pin straight through, so the tester controls every reset and shift is not
disturbed by the synchronizer stages. Every flop, including those of the
synchronizers and of the two data registers without reset, is a scan flop.
The floorplan's scan step ties the test enable of the inferred gates, which
synthesis leaves low, to ``scan_en`` as well, and the clock step stops on any
gate whose test enable is not on ``scan_en``. There are eight chains. Chain 0
holds the ``pclk`` flops and chains 1 to 7 the ``clk_core`` flops. They are stitched by location after the first global
placement, and no chain ends on the first stage of a synchronizer. In the RTL
``scan_in`` is left open and ``scan_out`` is tied low.

Clock distribution
------------------

``clk_core`` enters on the west edge and must reach 4,519 registers, five SRAM
clock pins and four clock gates spread over the whole 2,330 um width, and
from release 1.6 the bank gates that synthesis infers from the registers'
enables. ``pclk`` reaches 316 registers and its inferred gates in the
north-west corner under the APB pins and keeps a small tree of its own,
built by the tree builder with clusters at most 80 um wide. This section is
the plan of the ``clk_core`` tree of release 1.5, tree 7 in the run record
"Clock tree of release 1.5", which replaces the trunk, spine and pads of
releases 1.2 to 1.4 (run record "Designed clock distribution"), with the bank
gates of release 1.6 (run record "Power of release 1.6").
``flow/clock_tree.tcl`` builds it and finds the pin, the gates, the macros
and the sinks by query.

**Sinks.** On the placed layout: behind the back-end gate 2,912 registers and
four SRAMs, x 745 to 2,313 um, y 348 to 1,206 um (the middle band); behind the
front-end gate 1,201 registers and the ring, x 15 to 949 um, y 587 to
1,464 um; behind the arrived-bank gate 49 registers and behind the
applied-bank gate 49, both in the north-west; and 308 free registers, mostly
in the north-west, a few scattered. All of them lie in the box x 15 to
2,313 um, y 348 to 1,537 um. These are release 1.5's figures; in release
1.6 part of each group's registers stand behind bank gates, which are sinks
of the same copies.

**What the plan removes.** The old tree missed its skew targets for three
reasons, each removed here by construction:

* Near and far branches differed in kind: the near ones reached their aim
  through chains of buffer pads, the far ones through long wire, and the two
  scale differently from corner to corner. Here every register's path passes
  the same cells in the same order, each driving the same wire, down to its
  leaf region. No path has a pad.
* Pads came in steps of about 0.1 ns. Here the trims are loads of a few fF
  and a choice of the tap cell's size, in steps of a few ps.
* Taps of up to 400 registers over 600 um spread by up to 0.09 ns. Here a
  tap serves one leaf region of at most 290 x 150 um.

**Root and trunk.** An ``sg13g2_inv_8`` at the pin drives a trunk of
``sg13g2_inv_16`` repeaters, at most 550 um apart, from the pin to the hub, the
centre of the sinks' box (1,164, 942 um). Every register shares the trunk, so
its delay adds to the insertion delay and nothing to the skew. Where the
cells below the hub would leave the registers on the falling edge, one more
``sg13g2_inv_16`` stands at the hub, shared by all.

**Heads at the hub.** The four gates move to the hub, beside a fifth head for
the free registers: an ``sg13g2_buf_1``, the kit's buffer whose output stage
is as weak as the gate's. The trunk's last net drives the five heads, and each
head drives an ``sg13g2_inv_4`` and then its own copy of the template tree.
A gate is not cloned: each gate stays one cell, with the same enable, test
enable and name, and only moves. The gate's CLK-to-GCLK delay is about
0.19 ns at the slow corner and 0.08 ns at the fast one. The buffer alone is
about 0.05 ns faster, so it takes loads on its output net (probed and sized
like the tap trims below) until it is within 5 ps of the gates' mean delay
at the slow corner.

**Template tree.** The sinks' box is halved six times, alternately across x
and y, starting with its longer side. Each halving is one level: a node at
the centre of a box drives the centres of its two halves, and the leaf
regions are the 64 boxes of the sixth level. Every copy of the tree uses the
same nodes at the same places, so that a branch of a given level has the
same length in every copy:

.. list-table::
   :header-rows: 1

   * - Level
     - Halves
     - Length of each branch (um)
     - Driver
   * - 1
     - x
     - 574
     - ``sg13g2_inv_16``
   * - 2
     - y
     - 297
     - ``sg13g2_inv_16``
   * - 3
     - x
     - 287
     - ``sg13g2_inv_16``
   * - 4
     - y
     - 149
     - ``sg13g2_inv_8``
   * - 5
     - x
     - 144
     - ``sg13g2_inv_8``
   * - 6
     - y
     - 74
     - ``sg13g2_inv_8``

A copy holds only the branches that lead to its own sinks. Where a node has
one of its two halves, a dummy load, the cell that the missing half would
have had (its input on the net, its output open), stands at the missing
half's centre, so that every node of a level drives the same wire and the
same load in every copy. A node that falls inside a macro's halo, the
keep-out or a blockage moves from its place towards the centroid of its
sinks, to the first place in a row, so that it stays on their side of the
macro. A dummy moves towards its node until the way between them is free of
macros and the keep-out. Such a node's branches differ from the template's
by the distance moved, and the trims take up the rest.

**Leaf regions and taps.** In each leaf region that holds sinks of a copy, the
copy's sixth-level branch ends at a tap cell at the region's centre. Below
it there are always two more levels: the registers in groups of at most
eight, and these in groups of at most four under the tap, so that at least
four of the kit's fanout of eight stay free for trims. Every group of a level
is of about the same size, split at the longer side in proportion to the
number of groups on each side, and its cell stands at its centroid. So every
register is reached through the same cells: root, trunk, head,
``sg13g2_inv_4``, six template drivers, tap and two leaf inverters.

A region holds from one to about 230 registers of one copy, so the leaf
loads differ by up to a hundred times. Each level of a tap (the tap cell,
the upper and the lower leaf cells) takes one inverter size, from
``sg13g2_inv_1`` to ``sg13g2_inv_16``, the one whose input capacitance times
four lies nearest the level's mean load (pins and estimated wire). A light
tap then drives a light load with a small cell, at about the same delay and
with the same corner scaling as a heavy tap, and the cells of one tap are
all alike, so that its registers stay within a few tens of ps of each other.
An effort of three gave the same skew with about 0.45 mW more clock power
(run record "Clock tree of release 1.5"). The leaf wire from the tap spans at
most half the region, about 145 um.

**SRAM clock pins.** The macros' Liberty models carry no clock-tree path, so
the tree treats ``A_CLK`` as a plain sink, and the SRAMs' clock-to-output and
setup are timed as data. Each SRAM pin gets a tap cell of its own that drives
the pin alone (``sg13g2_buf_16``, or ``sg13g2_inv_16`` where the node's net is
inverted), hung on the net of the fourth-level node of the region that holds
the pin, so that it skips the last two levels and both leaf levels, and is
aimed 0.3 ns ahead of the latest registers. The reason is the read path: the
worst setup path of release 1.0 was the read of ``u_sweep1`` into its
capture registers, with the macro clocked 0.24 ns after them and its
clock-to-output of 7.68 ns at the slow corner. The offset gives that path
0.3 ns and takes it from the paths into the SRAMs, whose address, data and
enables have far more slack. The SRAM tap adds one input to its node's net,
which the trims of that node's taps take up.

**Bank gates.** From release 1.6 synthesis infers clock gates from the
registers' enables (section "Clocks, gating and scan"). The tree tells such
a bank gate from the four instantiated gates by what it drives: at most
eight clock pins, and no gate and no SRAM behind it. A bank gate is a sink
of its domain's copy of the template, like a register:

* It stands at the centre of its bank. A register farther than 30 um from
  that centre moves in to 30 um before the tree is built, and the placement
  is made legal again before any group is formed. A bank spread over 830 um
  had given a gate delay of 0.83 ns in a trial.
* It drives one buffer beside it, ``sg13g2_buf_1`` to ``sg13g2_buf_4`` sized
  like a leaf cell, and the buffer drives the bank: the gate's own output is
  too weak for sharp edges at five or six registers and their trims (up to
  284 ps at the typical corner in a trial, against sign-off's 150 ps).
* It leaves the template at the third level. The gates of each
  third-level box, in groups of at most eight by place, hang on taps of
  their own, ``sg13g2_buf_8`` (the node's net there has the registers'
  sense), at the place of the node that the box would get, so that the
  level above sees one more input per tap and no more wire. Where the
  node's net has too few free inputs for the taps, the gates go one level
  deeper. The tap nets take the upper nets' rule and layers.
* Its registers then pass root, trunk, head, ``sg13g2_inv_4``, three template
  drivers, the tap, the gate and the buffer: 12 cells against the others'
  15. The gated path is a little shorter than the four levels, tap and two
  leaf stages that it skips, and the buffer's trims take up the rest.
* Each bank buffer is trimmed like a tap, on its own output net. Its loads
  move only in the cycles in which the bank loads. The probe is an
  ``sg13g2_inv_1``, and a buffer moves by at most 60% of its deficit in a
  round, since its delay grows faster than its load.

The trims aim every tap and bank buffer at the latest register tap before
any trim, which stays fixed, so that a trim that overshoots does not raise
the others. Taps of the two smallest sizes take the ``sg13g2_inv_1`` probe
too. The clock step stops on any net of the tree that drives more than the
kit's fanout limit of eight pins.

**Insertion delay.** From release 1.4's stages at the slow corner: root and
three trunk stages 0.43 ns, gate 0.19 ns, head inverter 0.10 ns, the six
levels about 0.55 ns (0.12 to 0.13 ns for the first three with their long
branches, about 0.06 ns for the last three), tap and two leaf levels
0.30 ns: about 1.57 ns. The trims add delay to early taps only and raise
every tap towards the latest one, so the budget is the latest tap after
trims, not the mean of the taps before them, and the common path (root,
trunk, head) is where delay would be taken out if it were over.

**Trims.** Every tap is aimed at the latest register tap at the slow corner
(an SRAM tap 0.3 ns earlier). The trim adds delay, and only on the tap's own
output net, so that no other tap moves: inputs of inverters with their
outputs open, placed beside the tap cell, in sizes from ``sg13g2_inv_1``
(2.7 fF) to ``sg13g2_inv_16`` (42 fF). An early tap first takes one
``sg13g2_inv_4`` input as a probe, and its delay per pF is measured from the
change; the rest of its deficit is then made up by loads, largest first,
never past the deficit. Where the fanout limit is reached, loads already on
the net grow to a larger size instead. On a tap with a delay of 1 ps per
fF, an ``sg13g2_inv_1`` input adds about 3 ps at the slow corner, so the step
is far below a pad's 0.1 ns. At the clock step the trims are set on legal
places, with wires estimated from the placement, in up to six rounds.

After detailed routing the block is extracted, and the register taps are
aimed at their mean arrival. A tap off that aim by more than 0.01 ns takes
loads, or sheds or shrinks the loads that the clock step gave it, with every
other cell held and only its net routed again (``flow/clock_balance.tcl``), in
up to three rounds. Each round measures every tap's delay per pF again and
moves 80% of the way. The SRAM taps keep the clock step's trims, so that
their pins' edges stay sharp.

**Corners.** Below the hub, every register's path has the same cells driving
the same wire at every level, and the trims are loads of the same kind. At
the fast corner each stage keeps its share of the path, so a tree balanced at
the slow corner stays balanced at the fast one within the leaf spread and the
rest of the trims. The free head and every tap are shown at both corners at
the clock step.

**Budgets.** Measured by the project's clock report (``make clock-report``)
on the routed layout with sign-off's extraction, the slow corner with maximum
RC and the fast corner with minimum RC, at the registers (the SRAM offset
aside); ``make signoff`` fails where one is missed and not listed. The clock
step aims at the tighter figures, so that the routed extraction has room:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Aim at the clock step
     - Release 1.0
   * - ``clk_core`` mean insertion delay, slow corner
     - 1.6 ns
     - 1.55 ns
     - 2.431 ns
   * - ``clk_core`` skew at the registers, slow corner
     - 0.15 ns
     - 0.12 ns
     - 0.155 ns
   * - ``clk_core`` skew at the registers, fast corner
     - 0.10 ns
     - 0.08 ns
     - 0.096 ns
   * - ``pclk`` mean insertion delay, slow corner
     - 0.78 ns
     - 0.78 ns
     - 0.822 ns
   * - ``pclk`` skew at the registers, slow corner
     - 0.06 ns
     - 0.06 ns
     - 0.060 ns
   * - clock network power in the workload, typical corner
     - 8.8 mW
     - 8.8 mW
     - 8.82 mW
   * - workload power of the block, typical corner
     - 63.5 mW
     - 63.5 mW
     - 66.64 mW

Release 1.0's figures are those of the same report on its rebuilt layout
(run record "Designed clock distribution"); the flow's own extraction had
given ``pclk`` 0.78 ns, which the target keeps. The power targets are goals
in ``signoff/mti.toml``. A missed target stands in ``signoff/pending`` under
its own key (for example ``clk_core_skew_fast``) with its figure and cause,
and the report reads its listed misses from there.

Besides the targets: the SRAM pins lead their registers by 0.3 ns; no net
drives more than the kit's fanout limit of eight pins; the nets above the
leaf levels take twice the width and spacing and are routed on Metal4 and
Metal5, on Metal4 around the keep-out and the macros, while Metal5 may cross
the keep-out as section "Floorplan and power grid" allows; and hold is met
at the fast
corner, with the hold cells counted by what each chain feeds and compared
with the release before.

**Power.** A full copy of the template holds 16.4 mm of branch wire. The
back-end copy reaches 34 of the 64 regions, the front-end copy 21, the free
copy 11 and the bank copies 2 and 5, so the template nets hold about 34 mm of
wire, against about 20 mm in the trunk, spine, ribs and hub branches of
release 1.4, or about 2 pF more. Only the free copy runs while the gates are
closed, and the leaf cells are smaller than release 1.4's on light taps. The
bank gates' registers take no edge while their bank holds, and their taps of
gates add about 13.7 mm of wire. The clock power is measured, not derived: at
the clock step with the default activity, and in sign-off's workload against
the goals above.

**Gates at the hub.** A gate's enable comes from core flops and must reach the
gate before the clock's rising edge at the gate. At the hub the gate sees the
clock 1.1 to 1.2 ns before the registers, and its enable net grows to 0.9 to
1.4 mm, against a period of 10 ns; the enables keep about 6 ns of setup
slack, the repair after the clock step buffers them, and sign-off times the
gates' setup and hold (gating slack). A bank gate sees the clock about
0.3 ns before its registers and close to its bank, so its enable keeps
several ns of setup slack. The test enable stays on ``scan_en``, which the
clock step checks for every gate. The netlist keeps every gate and register;
the tree adds only buffers, inverters and open-output loads, and moves bank
registers by up to about 200 um, so equivalence holds the routed netlist to
the RTL as before, and scan flush and the four-state reset simulation run on
the routed netlist.

Floorplan and power grid
------------------------

The RTL is frozen at commit 3cd58f1, and the outline was fixed from the
frozen netlist at the same time. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, and the outline stays as
given below.

The block is a rectangle of 3:2 sized for 53% utilization, where utilization
is the area of the standard cells after scan replacement plus the five
macros, over the core less the keep-out. The floorplan script computes it
from the netlist, with a 10 um margin between die and core:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after scan replacement (4,835 scan flops)
     - 702,795 um2
   * - macros (four 1024x64 and one 256x64)
     - 1,148,965 um2
   * - keep-out
     - 32,400 um2
   * - core
     - 2,310.24 x 1,530.90 um, 405 rows
   * - die
     - 2,330.40 x 1,553.58 um (3,620,000 um2)
   * - utilization
     - 52.84%

The macros are placed from the data flow. The four 1024-word macros stand in
two rows flush with the east core edge, ``u_sweep0`` and ``u_sweep1`` in the
south row and ``u_sweep2`` and ``u_average`` in the north row. The macros of
a row stand 20 um apart, which is their two 10 um halos, so the gap holds no
row. All their signal
pins lie on one long edge, so the south row is mirrored (MX) and the north row
is not (R0), and every pin faces the middle band, where the sweep store,
estimator and canceller are placed. ``u_ring`` (MX, pins up) stands at the west
side of the middle band with the front end around it, and the register file
fills the north-west corner under the APB pins.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``u_sweep0``
     - 731.36, 11.34
     - MX
   * - ``u_sweep1``
     - 1,535.84, 11.34
     - MX
   * - ``u_sweep2``
     - 731.36, 1,205.78
     - R0
   * - ``u_average``
     - 1,535.84, 1,205.78
     - R0
   * - ``u_ring``
     - 44.64, 468.72
     - MX

The channels are sized from the traffic along them, with a quarter of the
routing tracks of two layers given to the signals that pass:

* Under the ring, the 142 wired pins of one sweep buffer may have to leave
  sideways on Metal3 and Metal5 (0.42 um pitch), which needs 119 um. The
  channel is 120.92 um, the 120 um minimum rounded up to whole rows, so the
  ring's south edge is 120.92 um above the south row and no channel is
  walled on both long sides.
* West of the ring, a strip of 34.56 um holds no cells. It was sized for the
  36 west ports passing on Metal2 and Metal4 (0.48 um pitch) at a quarter
  of their tracks. The ports now enter above the ring (section "Pin plan"),
  and the strip stays, so that the macros keep their places.
* The corner under the ring, west of ``u_sweep0``, is kept free of cells
  during global placement, so that the interpolator does not settle below the
  ring and send the ring's data round through the west channel.

The capture registers of every macro (``rdata_q``) are placed at its pins by
script before global placement and stay fixed.

**Keep-out.** A square of 180 x 180 um for the chip's process monitor is
centred at 40% of the die width from the west edge and 55% of its height
from the south edge (932.160, 854.469 um). Its centre is rounded to the
nearest point of the kit's 5 nm manufacturing grid before the half size is
added, so that all four edges lie on the grid. The square therefore spans
842.16 to 1,022.16 um in x and 764.47 to 944.47 um in y, and its centre lies
1 nm north of the specified point. The floorplan script, the abstract and the
layout checks all derive it by this rule, and the floorplan check requires
each routing blockage of the keep-out to lie on the grid with its centre
within 5 nm of the specified point. The keep-out holds no cell and no row, and
routing blockages cover Metal1 to Metal4 over exactly its outline. Rows stop
at least 1 um outside it so that the Metal1 rails of the cells beside it stay
whole. Metal5 and TopMetal1 may cross it.

**Pins.** Every port has a planned place on its edge, given in section "Pin
plan".

**Power grid.** Metal1 rails follow the rows. TopMetal1 straps 2.2 um wide at
a 75.6 um pitch run across the whole block and are its supply pins (VDD and
VSS), and the rails rise to them through via stacks. Metal5 straps 1.8 um
wide at a 30.24 um pitch cross each macro's upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. Metal5 is kept over
the macros only, because a Metal5 strap over the cells blocks the via stacks
of the other net's rails beneath it. Nothing of the block is on TopMetal2,
which belongs to the chip. Signals route on Metal2 to Metal5.

**Chip supply.** The chip feeds the block from TopMetal2 straps that run
east to west across it and meet the TopMetal1 straps through TopVia2 where
they cross. The static drop is judged with the chip grid assumed as follows,
and with a source at each crossing of two straps of one net.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed chip grid
   * - TopMetal2 straps
     - 10 um wide, one VDD and one VSS in every 200 um
   * - position
     - VDD 50 um above the block's south edge and then every 200 um, VSS
       100 um above each VDD strap
   * - feed points
     - 240 on VDD and 217 on VSS

The pitch is about three times that of the kit's stock chip grid (75.6 um),
because a chip grid that carries a larger die is usually coarser and wider,
so the block's figure also holds under a finer grid. The static drop of the block at these feed points must stay within a
third of the 3% limit, so that two thirds are left to the chip's own grid.
``scripts/feed_points.py`` writes the feed points for sign-off from the
routed layout and the pitch and offset in ``flow/config.mk``.

**Decoupling.** Decap cells are placed with the clock tree, after the timing
repair and before routing, so that the router sees them and no late cell can
break Metal1 spacing to its wires. The sites are ranked by the static drop
of a first analysis, and cells are added until their capacitance reaches
1 nF. Fill cells then take the rest of the rows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Capacitance, 1.2 V, 25 C
     - Area
   * - ``sg13g2_decap_8``
     - 35.5 fF
     - 12.70 um2
   * - ``sg13g2_decap_4``
     - 17.9 fF
     - 7.26 um2

The capacitance is the cell's small-signal capacitance between VDD and VSS
in a simulation with the kit's typical transistor models (``make
decap-capacitance``). The 1 nF is about three times the capacitance that the
logic switches in a cycle of the workload (about 290 pF from 42 mW at 1.2 V
and 100 MHz).

Pin plan
--------

The chip routes to the block's pins, so their places are part of the
interface. They are planned from the data flow, kept in ``flow/pins.csv``
and placed by name by the floorplan script, and they are held from release
1.3 on: the floorplan check compares every placed pin with the plan on the
placed and on the routed layout, and the abstract check compares the pins of
the LEF view. A port missing from the plan stops the floorplan.

**Layers and pitch.** The west and east pins are on Metal3, whose tracks run
east to west at a pitch of 0.42 um, and the north and south pins on Metal2,
whose tracks run north to south at 0.48 um. The abstract covers the layers
above and below over the whole block, so a route of the chip reaches a pin
along the pin's own track from outside the edge. Where it comes down from
the layer above (Metal4 onto Metal3, Metal3 onto Metal2), the via stands on
the pin's track just outside the block. The kit's Via2 and Via3 land on a pad
of 0.29 x 0.21 um of the lower metal. A pad turned across the track reaches
0.145 um from the track's centre, which leaves 0.42 - 0.145 - 0.10 = 0.175 um
to a minimum wire on the next track, less than the 0.21 um spacing of Metal2
and Metal3. Signal pins therefore stand on every second track, 0.84 um apart
on Metal3 and 0.96 um on Metal2, so that every pin's route can take a via of
either orientation at the edge, with a free track beside it. A pin is 0.20 um wide,
the layer's minimum width, and 0.72 um deep, the least length that meets the
minimum area of 0.144 um2.

**Clock pins.** ``clk_core`` and ``pclk`` keep three free tracks on each
side, so that the nearest signal pin lies four tracks away (1.68 um on
Metal3, 1.92 um on Metal2). The chip's clock route is expected to take twice
the width and spacing, as the block's own trunk does. A 0.40 um wire with
0.42 um spacing blocks the first track on each side. The second track can
take a grounded shield wire, and the third keeps the nearest signal's via pad
clear of that shield.

**Places.** Each place is the centre of the first pin along the edge,
counted from the south end of the west and east edges and from the west end
of the north and south edges. The pins follow in the order given, one pitch
apart.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - First pin (um)
     - Pitch (tracks)
     - Ports in order
   * - echo
     - west
     - Metal3
     - 669.90
     - 2
     - ``rst_core_n``, ``echo_q[0]`` to ``echo_q[15]``, ``echo_i[0]`` to
       ``echo_i[15]``, ``echo_valid``, ``echo_sweep``
   * - core clock
     - west
     - Metal3
     - 700.14
     - alone
     - ``clk_core``
   * - video
     - east
     - Metal3
     - 640.08
     - 2
     - ``video_q[0]`` to ``video_q[15]``, ``video_i[0]`` to ``video_i[15]``,
       ``video_valid``, ``video_sweep``
   * - APB clock
     - north
     - Metal2
     - 261.12
     - alone
     - ``pclk``
   * - APB
     - north
     - Metal2
     - 263.04
     - 2
     - ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0]`` to ``apb_paddr[11]``, ``apb_pwdata[0]`` to
       ``apb_pwdata[31]``, ``apb_prdata[0]`` to ``apb_prdata[31]``,
       ``apb_pready``, ``apb_pslverr``
   * - scan, chains 1 and 2
     - west
     - Metal3
     - 610.26
     - 2
     - ``test_mode``, ``scan_en``, ``scan_in[1]``, ``scan_out[1]``,
       ``scan_in[2]``, ``scan_out[2]``
   * - scan, chain 0
     - west
     - Metal3
     - 1,215.06
     - 2
     - ``scan_in[0]``, ``scan_out[0]``
   * - scan, chains 5 to 7
     - east
     - Metal3
     - 365.40
     - 2
     - ``scan_in[k]``, ``scan_out[k]`` for k = 5 to 7
   * - scan, chains 3 and 4
     - south
     - Metal2
     - 701.76
     - 2
     - ``scan_in[3]``, ``scan_out[3]``, ``scan_in[4]``, ``scan_out[4]``

The places follow the data flow, measured on release 1.2's layout:

* The echo ports stand above the ring, at the front end, where the echo
  input registers were placed (their centroid at y = 660 um). ``clk_core``
  stands just north of them, at 45% of the core height, so that the
  receiver's sample clock and its data arrive side by side. The clock trunk
  of releases 1.3 and 1.4 ran along this line; from release 1.5 it runs from
  the pin to the hub.
* The video ports stand at the canceller's output registers, whose centroid
  lay at y = 654 um.
* ``pclk`` stands over the centroid of its 316 registers and 21 gates
  (x = 261 um), where its tree's root goes, and the APB ports follow east of
  it over the register file, inputs first.
* Scan chains are stitched in stripes by location, and each chain starts and
  ends at the south end of its stripe. Chains 1 to 7 start and end on the
  SRAMs' capture registers, which the floorplan places at the macro pins.
  Chains 1 and 2 end above the ring (y = 601 um), and their ports stand on
  the west edge just above it, with ``test_mode`` and ``scan_en``. Chains 3
  and 4 end above ``u_sweep0`` (x = 846 to 1,260 um), and their ports stand
  at the east end of the south edge's free part, beside the macro's halo.
  Chains 5 to 7 end above ``u_sweep1`` (x = 1,583 to 2,177 um), nearer the
  east edge, where their ports stand just above the south macro row.
  Chain 0 holds the 316 ``pclk`` registers of the north-west corner, and its
  ends follow their placement, so its ports stand on the west edge level with
  that corner. On the south edge, chain 0's first register had lain 1.2 mm
  from its port, and the flow's estimate of that wire missed sign-off's
  extraction by enough to fail hold at the fast corner.

Port budgets and timing models
------------------------------

The port budgets count from the mean clock arrival at the block's
registers, so that a chip that balances its own registers to that arrival
keeps them as given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block, each way
     - What the chip must fit into it
   * - ``echo_*``
     - 4.0 ns
     - the adjoining front end's output register and a short wire
   * - ``video_*``
     - 5.0 ns
     - up to 3 mm of buffered wire across the die, 2.0 ns at the slow
       corner, and 3.0 ns for the plot extractor's input register, the skew
       of the chip's clock between the block and the extractor, and margin
   * - APB
     - 11 ns of the 25 ns period
     - the APB master's logic and its wires
   * - others, and every port in scan shift
     - a quarter of the period
     - the tester's pins and their wires

The Liberty models of the hand-off set give each port's setup and hold
constraint and clock-to-output delay against the block's clock pin, with
the block's trees inside. They may differ from flat timing of the routed
netlist with its SPEF, at the same corner and with the same chip wires, by
at most 10 ps on the optimistic side and 50 ps on the pessimistic side, at
every port and check. The optimistic bound is a fifth of the 50 ps hold
uncertainty that the block's own sign-off takes, so a model at the bound
still leaves the chip 40 ps of that allowance for its own clock skew, and
it is about the interpolation error of a table of a few slews and loads
over the range that a chip wire gives at the pin. The pessimistic bound is
a sixth of the 0.3 ns setup uncertainty, the most margin that the chip
should lose to the model. A model that is optimistic beyond the bound is a
fault of the views. The drop-in trial measures both (integration notes,
section "Drop-in trial").
