=========================
tufa-aclr specification
=========================

tufa-aclr measures the adjacent-channel leakage ratio (ACLR) of the transmitter from the observation receiver. It captures 512 samples of the observed PA output and of the predistortion reference, aligns the reference to the observation with a Farrow fractional delay and a complex gain, subtracts it, and transforms the residual and the aligned reference. Bin powers are accumulated over several captures. Noise captures, taken in idle symbols, give the noise floor, and the reduce unit turns channel sums into the lower and upper ACLR in fixed-point dB.

The block is flat: one level, ``tufa_aclr``, on sky130hd, with seven SRAM macros. Ports, registers and the outcome of every collision are in the interface description (``doc/interface.rst``). This document gives the operation, the number formats of every datapath stage, the budgets and the physical plan.

Conventions
===========

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity. ``sat(x, w)`` clips ``x`` to the range of a ``w``-bit signed number, and ``usat(x, w)`` clips to a ``w``-bit unsigned number. A complex word in a capture buffer holds I in bits 31:16 and Q in bits 15:0. ``Qm.n`` names a signed format with ``m`` integer bits (sign included) and ``n`` fraction bits.

The reference model (``model/aclr_model.py``) implements this section bit for bit, and the testbench compares the RTL with it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period in the SDC
     - Use
   * - core_clk
     - core_clk
     - 92.16 MHz
     - 10.850 ns
     - every unit but the register block
   * - reg_clk
     - reg_clk
     - 46.08 MHz
     - 21.700 ns
     - register block; generated clock, divide by 2 of core_clk, defined on its port
   * - shift
     - core_clk, reg_clk
     - 25 MHz
     - 40.000 ns
     - scan shift, both ports driven by the tester

core_clk is the radio's 368.64 MHz sample-clock PLL divided by four. reg_clk is divided from core_clk outside the block, with its rising edges on every other rising edge of core_clk. The two clocks are one family, so paths between them are timed by STA with one core_clk period and need no synchronizer. This holds only if every signal that crosses is a level that is stable for a whole reg_clk period. Two rules keep it so.

* A core-to-register event (done, overrun, saturation, overflow, capture done) sets a sticky bit in the core domain. The register block reads the bit as a level and clears it with a write-1-to-clear command.
* A register-to-core command (start, abort, load, write-1-to-clear, window access) is held as a level for one reg_clk period and acts on exactly one core_clk edge. The core finds that edge from a phase flag, which is the reg_clk-domain toggle bit sampled in the core domain.

The chip must keep the arrival of reg_clk at its port within 0.25 ns of core_clk's, as the integration notes of the interface description say. The functional SDC adds that window to the uncertainty of every path between the two clocks (0.55 ns setup, 0.30 ns hold). A source latency on reg_clk would state the same window, but it would replace the latency that sign-off measures on the generated clock and charge the window to every reg_clk port as well.

Resets
------

Each domain has an active-low reset port (``core_rst_n``, ``reg_rst_n``). Both edges of a reset pass a two-flop synchronizer (``reset_sync``) in the domain that uses it, and every flop of the domain is reset synchronously from the synchronizer's output. A reset therefore takes effect on one clock edge for the whole domain and never changes a flop between edges. Each domain also sees the other domain's reset through a ``reset_sync`` of its own. In test mode the raw port drives the reset, so the tester controls it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves unchanged
   * - core_rst_n
     - sequencer (busy, state), capture, align, transform, accumulate and reduce pipelines, shadow configuration, tracking state (gain 1.0, delay 0), sticky events, results, drop count, capture counts, sample counts
     - register-block configuration, SRAM contents (an access in flight at the reset edge may or may not complete)
   * - reg_rst_n
     - register-block configuration (to defaults), IRQ enables, the AXI4-Lite slave, done_irq
     - everything in the core domain: a running measurement finishes with the configuration it copied at its start, and tables are not written

While the core reset, or its release, is visible in the reg_clk domain, the register block answers SLVERR to every access that needs the core (memory windows, status, events, results, commands) and drives nothing into the core. While the register reset is visible in the core domain, the core ignores every register-side request. Flops that drive the other domain are reset from their own domain's synchronized reset, so a reset changes a crossing only at a clock edge.

Each reset must be held low for at least 8 reg_clk cycles (16 core_clk cycles, 173.6 ns) with both clocks running. That covers the own synchronizer (2 cycles), the other domain's synchronizer (2 reg_clk cycles), the clearing edge and the abort of a register access in flight, with margin. Resets of any length from that minimum up are tested alone and together.

Modes
-----

``func`` has test_mode = 0 and scan_en = 0 by case analysis. ``shift`` has test_mode = 1, scan_en = 1 and both clocks at 40 ns. Each mode has its own SDC (``constraints/func.sdc``, ``constraints/shift.sdc``). Each unit has its own clock gate (sky130_fd_sc_hd__sdlclkp behind ``clock_gate``), whose test enable is scan_en or test_mode.

Measurement
===========

A measurement runs from a START command to the done event. START copies the configuration registers into shadow registers, clears the three spectra (512 cycles) and arms the trigger. At the trigger port the edges count from START's write response (the core_clk edge on which BVALID rises). A trigger sampled on that edge or earlier finds the engine idle and is ignored, triggers sampled from the next edge on fall in the clear and are dropped, and the trigger is armed from the 513th core_clk edge after the response, so a trigger sampled there or later is taken. Each trigger then starts a capture of the kind the idle flag gives:

* tdd_idle = 0: a pair capture. Observation and reference are captured, the align pass subtracts the aligned reference, both buffers are transformed, and the residual and reference bin powers are added into SPEC_RES and SPEC_REF.
* tdd_idle = 1: a noise capture. Only the observation is captured, the window pass windows it in place, and one transform adds its bin powers into SPEC_NOISE.

A trigger is ignored when the count of its kind is already complete. When both counts are complete, reduce computes the results and the done event is set. The capture counts are powers of two: 2^PAIR_LOG2 pair captures and 2^NOISE_LOG2 noise captures, each log from 0 to 7.

A trigger that arrives while the engine is processing (clear, capture, align, transform, accumulate, reduce) is dropped. It increments the drop count and sets the overrun event. While the engine is processing, every trigger is dropped, whatever its kind. A trigger while the engine is idle, with no measurement running, is ignored and not counted. ABORT returns the engine to idle from any state; the spectra are then undefined and no done event is set.

Trigger and capture
===================

tdd_trigger and tdd_idle are sampled on every core_clk edge. A trigger is an edge at which tdd_trigger is sampled 1 after it was sampled 0 at the edge before; tdd_idle is taken at that same edge (edge T).

The block counts valid observation samples and valid reference samples from the core reset, each with its own 16-bit counter that wraps. START and ABORT leave the counts as they are, so a count names the same sample in every measurement. Pairing is by count, so it does not depend on the edge on which START acts or on the phase of the trigger or of either valid.

* Reference: the capture takes the first 512 reference samples sampled after edge T. Let r0 be the count of the first one.
* Observation, pair capture: the capture takes the 512 observation samples with counts r0 + OBS_DELAY to r0 + OBS_DELAY + 511 (modulo 2^16). OBS_DELAY is 2 to 4095, and smaller values act as 2. The first of them may arrive before, with or after reference sample r0.
* Observation, noise capture: the first 512 observation samples sampled after edge T.

Both streams must run at the same average rate, as they do at 61.44 Msps, and carry the same sample instants from the core reset on. Neither stream may leave out a sample that the other sends. The capture fixes r0 + OBS_DELAY on the edge on which it starts, and the observation count may then lead the reference count by at most OBS_DELAY (2 where OBS_DELAY is smaller). Two streams that each carry two samples in every three cycles never differ by more than one count, and a one-cycle move of one stream's valid pattern adds at most one more, so OBS_DELAY 2 covers both. If the observation leads by more, its target sample has already passed, and the capture takes the next observation sample instead, so the pair is misaligned by the excess. A capture never waits for a count to come round again.

Each capture buffer word is written as

.. code-block:: text

   CAP_OBS[j] = { obs_i << 2, obs_q << 2 }      observation, Q1.15 in 16 bits
   CAP_REF[i] = { ref_i, ref_q }                reference, Q1.15

Capture writes through port 0 of each capture buffer. A register window access that is granted while the engine is armed owns port 0 of its memory for one core cycle. A sample that capture must write in that cycle waits in a two-entry skid buffer and is written in the next free cycle, so no sample is lost and the access is not disturbed. Samples arrive in at most two of every three cycles and window slots are at least four cycles apart, so two entries are enough.

Align pass (pair capture)
=========================

The align pass runs once per pair capture, over n = 0 to 511, one sample every two cycles. Each multiplier of the pass serves two products of a sample, one in each of its cycles, so the pass needs 12 multipliers at N = 2 (three for the Farrow, four for the complex gain, three for the gradients, two for the window). It reads CAP_OBS and CAP_REF through port 1, and writes the windowed residual to CAP_OBS and the windowed aligned reference to CAP_REF through port 0, in place.

Delay and tracking state
------------------------

The tracking state persists across captures and measurements. It is set by core reset (gain 1.0, delay 0) and by the LOAD_TRACK command (from GAIN_INIT_I, GAIN_INIT_Q and DELAY_INIT).

.. list-table::
   :header-rows: 1

   * - State
     - Format
     - Range
   * - gain accumulator ``gain_acc_i``, ``gain_acc_q``
     - 32-bit signed, Q2.30
     - [-2, 2), saturating
   * - delay accumulator ``delay_acc``
     - 28-bit signed, Q4.24 (samples)
     - [-8, 8), saturating

The gain used in the datapath is ``g = gain_acc >>> 14`` (18-bit, Q2.16). At the start of each align pass the delay is rounded to an integer read offset and the pass limits are set:

.. code-block:: text

   D  = (delay_acc + 2**23) >>> 24                  integer offset, -8 to 8
   lo = max(-2**27,     (D - 1) << 24)
   hi = min(2**27 - 1, ((D + 1) << 24) - 1)

During the pass the fractional delay ``mu = (delay_acc - (D << 24)) >>> 9`` (16-bit, Q1.15) stays within [-1, 1), because every delay update saturates at ``lo`` and ``hi``. The next pass rounds again, so the integer part follows a drifting delay from pass to pass without wind-up. The offset is kept within 8 samples so that the in-place writes never overtake the reference reads (see below); capture's OBS_DELAY removes the coarse delay.

LOAD_TRACK sets ``gain_acc`` to the sign-extended GAIN_INIT shifted left by 14, with the 14 low bits cleared, and ``delay_acc`` to DELAY_INIT. A pass ends only after the updates of all 512 samples are in the accumulators, so the next pass and the tracking registers see every update. ABORT stops an align pass at once. The accumulators keep the updates that the pass made before the ABORT, and no later update of that pass reaches them. The tracking registers keep the state of the last complete pass or LOAD_TRACK until the next pass ends or LOAD_TRACK acts. TRACK_GAIN_I and TRACK_GAIN_Q read ``g``, that is ``gain_acc >>> 14`` without rounding, and TRACK_DELAY reads ``delay_acc``.

Farrow interpolator
-------------------

FARROW_ORDER (N, parameter of the top, 2 to 4) sets the order. The design uses N = 2. The plan had 3, but the first synthesis came out at well over twice the planned cell count, mostly in multipliers, and order 2 removes four of them (see the run record of the first synthesis). The workload case gives ACLR results within 0.1 dB of order 3 with it. The taps of sample n are ``T[k] = x[n - D - k]`` for k in the tap set below, where x is the reference in CAP_REF and a tap outside 0 to 511 reads as zero. The polynomial through the points (k, T[k]) has the coefficients ``c[j] = sat((sum over k of H[j][k] * T[k]) >>> 14, 18)``, computed separately for I and Q. H is the inverse of the Vandermonde matrix of the tap set, times 2^14, rounded to the nearest integer:

.. list-table::
   :header-rows: 1

   * - N
     - Taps k
     - H rows c0 to cN (one entry per tap, in tap order)
   * - 2
     - -1, 0, 1
     - [0, 16384, 0]; [-8192, 0, 8192]; [8192, -16384, 8192]
   * - 3
     - -1, 0, 1, 2
     - [0, 16384, 0, 0]; [-5461, -8192, 16384, -2731]; [8192, -16384, 8192, 0]; [-2731, 8192, -8192, 2731]
   * - 4
     - -2, -1, 0, 1, 2
     - [0, 0, 16384, 0, 0]; [1365, -10923, 0, 10923, -1365]; [-683, 10923, -20480, 10923, -683]; [-1365, 2731, 0, -2731, 1365]; [683, -2731, 4096, -2731, 683]

The subfilters depend only on the reference, so they sit outside the tracking loop. Horner's rule evaluates the polynomial and its derivative in mu, per component, each step saturating to 18 bits:

.. code-block:: text

   v = c[N]; dv = 0
   for j = N-1 down to 0:
       dv = sat(((dv * mu) >>> 15) + v, 18)        uses v before its update
       v  = sat(((v * mu) >>> 15) + c[j], 18)
   y  = sat(v, 16)                                   interpolated reference, Q1.15
   yd = dv                                           derivative, Q3.15

Gain, subtraction and window
----------------------------

With o the observation word of sample n (CAP_OBS[n]) and g the gain that sample n sees:

.. code-block:: text

   a_i  = sat((g_i * y_i  - g_q * y_q ) >>> 16, 16)     aligned reference
   a_q  = sat((g_i * y_q  + g_q * y_i ) >>> 16, 16)
   ad_i = sat((g_i * yd_i - g_q * yd_q) >>> 16, 18)     gain-weighted derivative
   ad_q = sat((g_i * yd_q + g_q * yd_i) >>> 16, 18)
   e_i  = sat(o_i - a_i, 16)                            residual
   e_q  = sat(o_q - a_q, 16)

   CAP_OBS[n] = { (e_i * w[n]) >>> 16, (e_q * w[n]) >>> 16 }
   CAP_REF[n] = { (a_i * w[n]) >>> 16, (a_q * w[n]) >>> 16 }

w[n] is the window coefficient, 16-bit unsigned Q0.16, from WINDOW word n >> 1: bits 15:0 for even n and bits 31:16 for odd n.

Delayed-LMS update
------------------

Each sample carries an update enable beside its data down the loop pipeline. It is 1 when every tap of the sample lies inside 0 to 511, and it is registered at the subtraction stage next to the observation sample register. A sample with the enable at 0 makes no update.

.. code-block:: text

   if enable and GAIN_UPDATE:
       dg_i = e_i * y_i + e_q * y_q                      Q2.30
       dg_q = e_q * y_i - e_i * y_q
       gain_acc_i = sat(gain_acc_i + (dg_i >>> GAIN_SHIFT), 32)
       gain_acc_q = sat(gain_acc_q + (dg_q >>> GAIN_SHIFT), 32)
   if enable and DELAY_UPDATE:
       dd = e_i * ad_i + e_q * ad_q                      LSB taken as 2^-24 sample
       delay_acc = min(max(delay_acc + (dd >>> DELAY_SHIFT), lo), hi)

The gain update is the complex LMS step e times the conjugate of the regressor y. The delay update is the real part of e times the conjugate of the gain-weighted derivative, which is the gradient of the squared residual in mu, so a positive step moves the delay toward a smaller residual.

Loop latency
------------

The update is delayed by the loop pipeline, and the model applies exactly this delay. Sample n enters the loop in cycle 2n of the pass and takes mu, the gain and its update enable into its own registers in that cycle. It carries them down the pipeline, so the I and Q halves and every Horner step of one sample use the same values, and an update changes whole samples only. The update of sample m reaches the registers that sample m + L takes, and no earlier sample sees it:

.. code-block:: text

   L = ceil((3N + 14) / 2)            samples, for the gain and the delay alike (10 at N = 2)

.. list-table::
   :header-rows: 1

   * - Loop segment
     - Cycles, N = 2
   * - mu, gain and enable taken for the sample
     - 1
   * - Horner evaluation, N steps of multiply (2) and add with saturation (1), Q one cycle behind I
     - 7
   * - complex gain on four multipliers over two cycles, and sum with saturation
     - 3
   * - subtraction from the observation
     - 1
   * - error times regressor or derivative: operands (1), multiply (2), second product (1), sum (1)
     - 5
   * - step scaling, accumulator, gain and mu register
     - 3
   * - total
     - 20

The loop takes 3N + 14 cycles, 20 at N = 2, 23 at N = 3 and 26 at N = 4, against the architecture's limit of 28. A simulation assertion in align checks that every stage of a sample uses the mu and gain taken at its entry.

Memory order
------------

The pass keeps the taps in a shift register, so each reference word is read from the buffer once, as the newest tap, one word per sample. Reads and writes of a capture buffer fall on cycles of opposite parity, so no word is read and written in the same cycle. Word w of CAP_REF is written 4N + 11 - 2D + 2 floor(N/2) cycles after its read, which is 5 cycles at N = 2 and D = 8, the closest case, and more for every smaller offset. With the offset held within 8 samples either way, the in-place writes never overtake a read.

Window pass (noise capture)
===========================

.. code-block:: text

   CAP_OBS[n] = { (o_i * w[n]) >>> 16, (o_q * w[n]) >>> 16 }      n = 0 .. 511

The window pass takes one sample a cycle on align's two window multipliers, since it forms only the two residual products of each sample. A noise capture leaves CAP_REF alone, so after a noise capture it still holds the transformed aligned reference of the last pair capture.

Transform
=========

Each transform is an in-place 512-point radix-2 decimation-in-frequency transform of one capture buffer, with natural-order input and bit-reversed output. It runs nine stages, s = 0 to 8, one butterfly every two cycles. The order of butterflies within a stage is free, since they touch disjoint words. Stage s reads words that stage s - 1 writes late in its pass, so each stage waits until the previous one has drained.

.. code-block:: text

   half = 256 >> s
   for group in 0 .. 2**s - 1, j in 0 .. half - 1:
       i0 = group * 2 * half + j;  i1 = i0 + half;  k = j << s
       A = X[i0];  B = X[i1];  W = TWIDDLE[k]          W_i = bits 31:16, W_q = bits 15:0, Q1.15
       S = A + B;  Dd = A - B                          17-bit per component
       if bit s of the schedule is 1:  S = S >>> 1;  Dd = Dd >>> 1
       else:                           S = sat(S, 16); Dd = sat(Dd, 16)
       X[i0] = S
       X[i1] = { sat((Dd_i * W_i - Dd_q * W_q + 2**14) >>> 15, 16),
                 sat((Dd_i * W_q + Dd_q * W_i + 2**14) >>> 15, 16) }

A saturation (any ``sat`` that clips) sets the saturation event. The scaling schedule is SCALE_PAIR for both transforms of a pair capture and SCALE_NOISE for a noise capture. The twiddle table holds ``TWIDDLE[k] = exp(-j 2 pi k / 512)`` for k = 0 to 255, written by software; the model and the bench use round(32767 cos) and round(-32767 sin), but the transform uses whatever the table holds, so k = 0 is multiplied by 32767/32768 as written.

After stage 8, word a holds bin bitreverse9(a). The stage-8 results are written back to the buffer and also go straight to accumulate.

The butterfly forms its twiddle product on two multipliers over its two cycles. In the first cycle they take Dd_i W_i and Dd_q W_q, in the second Dd_q W_i and Dd_i W_q, and one adder forms the real and then the imaginary sum. The sum S leaves three cycles after B is read and the product six, so the two writes of a butterfly fall on cycles of opposite parity and each stage drains 16 cycles after its last read.

Accumulate
==========

Every stage-8 output X at address a adds its power into the spectrum of its transform (SPEC_RES for the residual, SPEC_REF for the aligned reference, SPEC_NOISE for a noise capture) by read-modify-write through the spectrum's port 1 (read) and port 0 (write):

.. code-block:: text

   bin = bitreverse9(a)
   p   = X_i * X_i + X_q * X_q                        unsigned, at most 2^31
   SPEC[bin] = usat(SPEC[bin] + (p >> PSHIFT), 32)

PSHIFT is PSHIFT_PAIR or PSHIFT_NOISE, 0 to 15. A sum that clips at 2^32 - 1 sets the overflow event. Each bin is touched once per transform, so there is no read-after-write hazard. The capture-done event is set when the last accumulate write of a capture is done.

Reduce
======

Reduce runs once when both capture counts are complete. It sums each channel's bin range from the three spectra, removes the noise floor, and converts the ratio to dB.

Ranges
------

A range is a start bin (0 to 511) and a length (0 to 512). Its bins are ``(start + i) mod 512`` for i = 0 to length - 1, so a range may wrap past bin 511 to bin 0. A length of 0 gives an empty range, whose sums are 0. Bin 0 is DC, bins 1 to 255 are positive frequencies and bins 257 to 511 are negative ones.

Sums and scaling
----------------

For a range r, R(r), F(r) and Z(r) are the sums of SPEC_RES, SPEC_REF and SPEC_NOISE over its bins (41-bit unsigned). A spectrum word holds the true mean power divided by 2^e, where

.. code-block:: text

   e_pair  = 2 * popcount(SCALE_PAIR)  + PSHIFT_PAIR  - PAIR_LOG2
   e_noise = 2 * popcount(SCALE_NOISE) + PSHIFT_NOISE - NOISE_LOG2

The transforms' halvings scale power by 4 each, and the capture count is a power of two, so normalization is a shift. The noise sum must be brought to the residual's scale before the subtraction. Both are brought to the coarser scale, so the subtraction never needs more than 41 bits:

.. code-block:: text

   e = max(e_pair, e_noise)
   for channel c in (lower, upper):
       A = R(c) >> (e - e_pair)
       B = Z(c) >> (e - e_noise)
       clamp[c] = B > A
       P[c] = 0 if clamp[c] else A - B             exponent e
   P_main = F(main)                                exponent e_pair

For example, with SCALE_PAIR halving in all nine stages, SCALE_NOISE in six, both power shifts 0 and one capture of each, e_pair = 18 and e_noise = 12. A lower-channel residual sum of 10 and a noise sum of 64 (which is 1 at the residual's scale) give P = 10 - (64 >> 6) = 9.

Logarithm
---------

log2 of a positive sum P (up to 41 bits) is computed without a multiplier, in Q6.16:

.. code-block:: text

   k = position of the leading one of P                    0 .. 40
   Z = (P << (23 - k)) if k <= 23 else (P >> (k - 23))     24 bits, Z in [2^23, 2^24)
   F = 0
   for i = 1 .. 16:
       t = Z + (Z >> i)
       if t < 2**24:  Z = t;  F = F + C[i]
   L(P) = (k << 16) + 65536 - F

   C[1..16] = 38336, 21098, 11136, 5732, 2909, 1466, 736, 369,
              184, 92, 46, 23, 12, 6, 3, 1                 round(2^16 log2(1 + 2^-i))

The loop multiplies Z toward 2 by factors (1 + 2^-i), so log2 of the mantissa is 1 less the sum of their logarithms. The error is within a few units of 2^-16.

dB result
---------

.. code-block:: text

   for c in (lower, upper):
       if P_main == 0:  ACLR[c] = -32768               main_zero
       elif P[c] == 0:  ACLR[c] = 32767                lower_zero or upper_zero
       else:
           d = (L(P_main) + (e_pair << 16)) - (L(P[c]) + (e << 16))     signed, Q.16 log2
           ACLR[c] = sat((d * 49321 + 2**21) >>> 22, 16)                 dB in Q8.8

49321 is round(2^14 * 10 log10 2). The product is formed by shift and add over several cycles, since reduce has no multiplier. ACLR is the main-channel reference power over the noise-corrected residual power in the channel, so a clean transmitter gives a large positive number.

Sequencer and throughput
========================

.. list-table::
   :header-rows: 1

   * - Step
     - Pair (cycles)
     - Noise (cycles)
   * - capture, 512 samples at 61.44 Msps (2 of 3 cycles), OBS_DELAY at most 64
     - 768 + 96
     - 768
   * - align pass at two cycles a sample, or window pass at one, plus fill
     - 1,064
     - 552
   * - transform, 9 stages of 512 cycles plus a 16-cycle drain each
     - 4,752
     - 4,752
   * - second transform
     - 4,752
     -
   * - accumulate tail and sequencing
     - 70
     - 70
   * - total
     - 11,502
     - 6,142
   * - limit
     - 12,500
     - 7,000

The figures count from the trigger edge to the last accumulate write of the capture. Each observation sample of OBS_DELAY above 64 adds 1.5 cycles to the pair capture, so the pair limit holds up to OBS_DELAY 729 by the table's budget. The noise capture does not depend on OBS_DELAY. The sustained workload run measures 11,355 and 6,068 cycles. The testbench measures them from the ports, from trigger to the rise of done_irq with only the capture-done interrupt enabled, which adds the interrupt's own latency of a few cycles.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0 (1RW)
     - Port 1 (1R)
   * - CAP_OBS, CAP_REF (u_cap_obs, u_cap_ref)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - capture, align and butterfly writes, register window
     - align and butterfly reads
   * - SPEC_RES, SPEC_REF, SPEC_NOISE (u_spec_res, u_spec_ref, u_spec_noise)
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - accumulate writes, clear, register window
     - accumulate and reduce reads
   * - TWIDDLE, WINDOW (u_twiddle, u_window)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - register window
     - transform and window reads

Read data leaves the macro about half a cycle late, after the falling edge, so every read port is captured by a flop at the macro face (inside ``sram_512x32`` and ``sram_256x32``) with no logic in between. The macro's output is undefined again from just after the next rising edge, so the face flop holds a read word for one cycle only. A unit that needs the word longer (the Q half of a reference word in the Farrow tap line, the window coefficient of a pair-pass sample) takes it into a register of its own in that cycle. The macros have typical views only, so every figure on an SRAM path is an estimate. A write never meets a read of the same address in the same cycle. Port-0 ownership is decided in the core domain in one cycle, as the interface description states.

Size
====

The planned size follows the synthesis of the shared datapath, which gives 36,685 cells and 333,600 um² of standard cells (``make unit_cells``). Sixteen multipliers build every product: twelve in align, two in the transform's butterfly and the two squares of accumulate. Each is a radix-4 Booth array of kit full and half adders with a carry-save register and a Brent-Kung final adder, 700 to 850 cells (769 cells and 8,309 um² at 18 x 16). The other adders keep the flow's Kogge-Stone carry, since Brent-Kung everywhere saved 3.5% of the cells and missed the align unit's gain accumulator by 0.02 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Multipliers (cells)
     - Flops
     - RTL adders (bits)
     - Rest
   * - align
     - 18,149
     - 12 (9,298)
     - 1,770
     - 28 (587)
     - 7,081
   * - reduce
     - 3,460
     - 0
     - 432
     - 31 (157)
     - 3,028
   * - transform
     - 3,440
     - 2 (1,420)
     - 324
     - 13 (184)
     - 1,696
   * - accumulate
     - 2,621
     - 2 (1,420)
     - 237
     - 3 (74)
     - 964
   * - memory ports
     - 2,247
     - 0
     - 416
     - 0
     - 1,831
   * - registers
     - 2,201
     - 0
     - 342
     - 1 (3)
     - 1,859
   * - core interface
     - 2,050
     - 0
     - 522
     - 0
     - 1,528
   * - capture
     - 1,383
     - 0
     - 377
     - 10 (88)
     - 1,006
   * - sequencer
     - 564
     - 0
     - 67
     - 6 (51)
     - 497
   * - SRAM wrappers, synchronizers, gates, top
     - 570
     - 0
     - 456
     - 0
     - 114

The rest of align is the complex-gain and gradient sums (35 and 37 bits), the gain and delay accumulators with saturation and clamp (34 and 36 bits), three barrel shifters for the step sizes and the saturation logic after every stage. Scan replacement, repair buffers, the spares and the clock trees bring the placed design to about 41,600 cells (probe b of the floorplan probes), against the requirements' estimate of 36,000 to 40,000 at FARROW_ORDER 2.

Floorplan
=========

Outline
-------

Utilization is the standard-cell area (logic, buffers, clock tree, scan and spares, without fill, decap or taps) over the core area less the macros and the keep-out. The target is 45%. The outline is a 1.5:1 rectangle, W = 1.5 H, with a square keep-out of side H/5 in the southeast corner. The core is inset 5.52 um at the sides and 5.44 um at the top and bottom, so

.. code-block:: text

   (1.5 H - 11.04) (H - 10.88) - A_macros - (H/5 - 5.52)^2 = A_cells / 0.45
   A_macros = 5 x 683.10 x 416.54 + 2 x 479.78 x 397.50 = 1,804,100 um^2

The floorplan script takes the routed cell area (``CELL_AREA``), solves for H and rounds the die up to whole rows and sites. The rebuilt netlist is expected at 0.40 to 0.55 mm², which gives 2,052.5 x 1,368.2 to 2,174.9 x 1,449.8 um. The figures below are for 0.45 mm²: 2,093.46 x 1,395.36 um (2.92 mm²), a core of 2,082.42 x 1,384.48 um and a keep-out of 279.1 um. The outline is set again from the measured cell area whenever the netlist changes.

Macro faces
-----------

Every face of both macro types carries signal pins, and the macros block met1 to met4, so a face can only be reached through the channel in front of it. Counted from the LEFs in the upright orientation:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - North, met4
     - South, met4
     - West, met3
     - East, met3
   * - 2 KB (sky130_sram_2kbyte_1rw1r_32x512_8)
     - 683.10 x 416.54
     - 35: dout1, clk1, addr1[1:0]
     - 72: din0, dout0, wmask0, addr0[1:0], addr1[8:7]
     - 10: addr0[8:2], clk0, csb0, web0
     - 6: addr1[6:2], csb1
   * - 1 KB (sky130_sram_1kbyte_1rw1r_32x256_8)
     - 479.78 x 397.50
     - 34: dout1, clk1, addr1[0]
     - 74: din0, dout0, wmask0, addr0[0], addr1[7:4], clk0
     - 9: addr0[7:1], csb0, web0
     - 4: addr1[3:1], csb1

We call the north face the read face and the south face the write face. A port-1 reader needs the read face, the east face and two to four pins of the write face, so the write face of every macro is busy on every read, the tables included. The capture buffers and spectra are read and written in the same pass. Read data arrives half a cycle late, so each dout pin must reach its capture flop within a few microns. Candidates a to f do this by turning each read face into the logic. Candidate g holds the capture flops in rows at the face, whatever the face looks at.

Channel widths
--------------

A channel is as wide as the pins that run along it need on the two layers that run its way, at their pitches less the global router's adjustments (``flow/scripts/route_layers.tcl``). Across a horizontal channel met1 (0.34 um, adjusted by 0.2) and met3 (0.68 um, 0.05) give 3.75 tracks per um. Across a vertical channel met2 (0.46 um, 0.2) and met4 (0.92 um, 0.05) give 2.77 tracks per um. A channel that holds the flops of a read face gets 10 um more. A write face that looks at the die edge counts all its pins, because they must run to the ends of the macro. In the south tier each gap also carries half of each neighbour's write face. For example, the 72-pin write face of CAP_REF toward the west edge needs 72 / 2.77 = 26.0 um.

Arrangement
-----------

Two upright tiers fit the height with a band of about 550 um between them. Upright, though, the seven macros need 4,375 um of tier width, and the two tiers offer about 3,790 um (2 x 2,082 um less 279 um for the keep-out and 93 um for the south pins), so some must stand on end. A 2 KB macro on end (416.54 x 683.10 um) takes 266.6 um less of its tier and still leaves room below it for an upright macro of the other tier. Two macros on end cannot share a vertical line, because 2 x 683.10 um is 1,366 um of the 1,384 um core. We stand four on end, hanging from the north edge like the teeth of a comb, and the south tier holds CAP_OBS and the two tables.

North tier, west to east: CAP_REF (MXR90), SPEC_NOISE (R90), SPEC_REF (MXR90), SPEC_RES (R90). MXR90 turns the read face east and R90 turns it west, so the read faces of CAP_REF and SPEC_NOISE share the first channel, the write faces of SPEC_NOISE and SPEC_REF the second, and the read faces of SPEC_REF and SPEC_RES the third. The write faces at the two ends look at the die edge across channels kept for routing. Each of them has its port-0 control face at the south end, facing the band, and its 6 addr1 pins at the north edge. The spectra hang flush with the core's north edge. CAP_REF sits lower, to leave a channel for the reference pins and their registers above it.

South tier, west to east: CAP_OBS upright (R0), one table upright (R0) and the other on end (R90, read face west toward the upright table, write face east toward the register block, addr1 pins facing the band), then the register block with the south pins, then the keep-out. The upright macros leave a channel to the south edge for their write faces.

Align and transform sit in the band above CAP_OBS and the upright table and in the first channel, where CAP_REF is read. Accumulate and reduce sit in the channels between the spectra and in the band below them, so transform's last stage runs east along the band to accumulate. The register block sits between the south tier and the keep-out, next to the south pins.

Fit
---

Derived widths and the widths that the floorplan script places at 0.45 mm² (candidate a):

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins that run along it
     - Tracks per um
     - Logic
     - Needed (um)
     - Placed (um)
   * - west of CAP_REF
     - CAP_REF write face, 72
     - 2.77
     - none (soft blockage)
     - 26.0
     - 26.2
   * - first
     - read faces of CAP_REF and SPEC_NOISE, 70
     - 2.77
     - read flops, align
     - 35.3
     - 112.0
   * - second
     - write faces of SPEC_NOISE and SPEC_REF, 144
     - 2.77
     - write flops, accumulate
     - 62.0
     - 138.7
   * - third
     - read faces of SPEC_REF and SPEC_RES, 70
     - 2.77
     - read flops, accumulate
     - 35.3
     - 112.0
   * - east of SPEC_RES
     - SPEC_RES write face, 72
     - 2.77
     - none (soft blockage)
     - 26.0
     - 27.4
   * - above CAP_REF
     - 33 reference pins and 6 addr1 pins
     - 3.75
     - reference registers, two rows
     - 15.8
     - 15.8
   * - west of CAP_OBS
     - 29 observation pins, 10 port-0 controls, half the write face
     - 2.77
     - observation registers
     - 27.1
     - 27.1
   * - CAP_OBS to upright table
     - 6 addr1 and 9 port-0 control pins, half of both write faces
     - 2.77
     - none (soft blockage)
     - 31.7
     - 32.2
   * - upright table to table on end
     - 4 addr1 pins, the read face of the table on end, half a write face
     - 2.77
     - read flops
     - 37.1
     - 37.3
   * - register slot
     - 135 south pins, two tracks apart on met2 and met4
     - 1.63 pins per um
     - register block
     - 92.8
     - 151.7
   * - below the upright macros
     - write face, 74
     - 3.75
     - none (soft blockage)
     - 19.7
     - 20.4

With the four macros on end (1,666.2 um) the north tier needs 1,850.6 of the core's 2,082.4 um. With CAP_OBS, one upright table and one on end (1,560.4 um) the south tier needs 1,749.0 of the 1,808.7 um west of the keep-out. The band between the tiers is at least 221.6 um (required: 150 um, so that rows are left for logic). The south tier binds first: the fit holds for cell areas from about 0.37 mm² upward, and below that the script stops with FLW-0005.

The candidates differ only in what sits where within this comb. ``FLOORPLAN_CANDIDATE`` selects one, and every position is computed from the outline, so each follows ``CELL_AREA``.

.. list-table::
   :header-rows: 1

   * - Candidate
     - South tier, west to east
     - North tier channels
   * - a
     - CAP_OBS, WINDOW upright, TWIDDLE on end
     - spare width shared by the three channels
   * - b
     - CAP_OBS, TWIDDLE upright, WINDOW on end
     - as a
   * - c
     - as a
     - all spare width in the first channel, beside CAP_REF

Candidates d and e are rings, described below.

``scripts/check_floorplan.py`` checks on any database that no read face looks at the die edge within 150 um, and that the gap in front of every face is at least what the pins of that face and of the face opposite need, at the tracks above. A face that looks at the keep-out counts its own pins only. It also fails when any instance lies under a hard placement blockage, which covers the keep-out and, in candidate e, the routing channels.

Ring
----

Candidate d stands the seven macros around the edges, upright, and leaves the logic one block in the middle, so that no route between units has to pass a narrow band. Every read face looks into the block or into a channel that opens onto it.

* North row, west to east: CAP_REF, TWIDDLE and SPEC_REF, mirrored (MX) so that their read faces look south. CAP_REF and SPEC_REF are flush with the west and east core edges.
* South row: CAP_OBS in the southwest corner and SPEC_NOISE against the keep-out, both R0 with their read faces north. The register block and the south pins sit between them.
* West edge: WINDOW (R0) between CAP_OBS and CAP_REF, its read face toward CAP_REF's.
* East edge: SPEC_RES (R0) between SPEC_NOISE and SPEC_REF, its read face toward SPEC_REF's. It covers only the east part of SPEC_NOISE.

The capture buffers and the tables hold the west half of the ring, for capture, align and transform, and the three spectra the east half, for accumulate and reduce. The block opens south onto the register slot and north onto the gap between TWIDDLE and SPEC_REF.

The write faces of CAP_REF, SPEC_REF, CAP_OBS and SPEC_NOISE look at the die edge across channels that carry pins only, so din0 and dout0 of these buffers run to the ends of the macro. A 2 KB macro can keep both long faces off the edge only by standing 683 um into the die with a short face at the edge, and five such macros leave no block. Only SPEC_RES, whose write face looks at SPEC_NOISE, has both faces inside.

A channel between two faces takes the pins of both and a 10 um strip for the read flops. Where SPEC_NOISE reaches under SPEC_RES, only the pins that lie within the overlap are counted, but never fewer than the two whole faces need without the strip. The widths at 0.45 mm²:

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins that run along it
     - Tracks per um
     - Logic
     - Needed (um)
     - Placed (um)
   * - above CAP_REF
     - CAP_REF write face, 72, and 33 reference pins
     - 3.75
     - none (soft blockage)
     - 28.0
     - 29.8
   * - above TWIDDLE and SPEC_REF
     - write face, 74 or 72
     - 3.75
     - none (soft blockage)
     - 19.7
     - 22.9
   * - CAP_REF to TWIDDLE
     - CAP_REF write face, reference pins, half of TWIDDLE's write face, 15 side pins (157)
     - 2.77
     - reference registers
     - 56.7
     - 57.0
   * - TWIDDLE to SPEC_REF
     - half of TWIDDLE's write face, SPEC_REF write face, 14 side pins (123)
     - 2.77
     - transform, accumulate
     - 44.4
     - 179.4
   * - WINDOW to CAP_REF
     - both read faces, 69
     - 3.75
     - read flops, align
     - 28.4
     - 59.6
   * - CAP_OBS to WINDOW
     - WINDOW write face and CAP_OBS read face, 109
     - 3.75
     - read flops, align
     - 39.1
     - 44.1
   * - SPEC_RES to SPEC_REF
     - both read faces, 70
     - 3.75
     - read flops
     - 28.7
     - 38.9
   * - SPEC_NOISE to SPEC_RES
     - SPEC_RES write pins and SPEC_NOISE read pins within the overlap, 82
     - 3.75
     - read and write flops
     - 31.9
     - 52.7
   * - west of CAP_OBS
     - 29 observation pins, 10 port-0 controls, half the write face
     - 2.77
     - observation registers
     - 27.1
     - 27.1
   * - register slot
     - 135 south pins, two tracks apart on met2 and met4
     - 1.63 pins per um
     - register block
     - 92.8
     - 368.5
   * - SPEC_NOISE to the keep-out
     - 6 side pins, half the write face
     - 2.77
     - none
     - 15.2
     - 15.2
   * - below the south row
     - write face, 72
     - 3.75
     - none (soft blockage)
     - 19.2
     - 20.4

The north row needs 1,947.0 of the core's 2,082.4 um and the south row 1,533.0 of the 1,808.7 um west of the keep-out. The rows leave 511.9 um between them, of which WINDOW with its channels needs 465.0 um and SPEC_RES 477.1 um. WINDOW loses 8.3 um more to the channel above CAP_REF. The columns bind: with the rows on the 6.9 um grid the fit holds from 0.398 mm² upward, and below that the script stops with FLW-0005. The block between the macros is 689.1 x 501.2 um at 0.45 mm² and 660.6 x 480.5 um at 0.415 mm².

Ring with channels
------------------

Candidate e keeps the ring of d and gives every macro face that looks at the die edge a channel to it. It is a probe only: its corner macros leave no room for the observation pins on the west edge or the reference pins on the north edge, so it puts all pins on the south edge, against the requirements, and the pin check fails it. That channel runs to an end of the macro and on to the block through a channel of its own, so that no pin has to cross a macro to reach the logic.

Channels carry pins only. A hard placement blockage covers each of them. The rows under it stay, because the spare groups need four rows around their points and legalization moves them out, but the taps in those rows are removed. The only cells at a channel are the registers of the faces it serves, in rows kept along each long face beyond the 2 um halo. A read face keeps rows for its 32 dout1 capture flops, a write face for its 32 dout0 capture flops and the 47 port-0 input registers (din0, wmask0, addr0, csb0, web0). Filled to half a row of sdfxtp_1, that is one row at the read face and three at the write face of a 2 KB macro, and two and four for a 1 KB macro.

A channel needs the width that its pins take at the tracks above. Its routing width is the gap in front of the face less the rows kept there. The halo and the 5.44 um core margin at the die edge hold no rows but have the full tracks, so they count.

The pins run as follows:

* CAP_REF (R180) sends its whole write face east down the gap to TWIDDLE, and SPEC_REF (MX) sends its own west down the gap to TWIDDLE. TWIDDLE (MX) splits its write face between the two gaps. The gap between TWIDDLE and SPEC_REF has a channel along each macro, with the north row's spare width between them as logic.
* CAP_OBS (MY) and SPEC_NOISE (R0) send their write faces into the register slot between them. SPEC_NOISE stands 2.3 um from the keep-out, where its six addr1 pins come down to its write-face channel.
* CAP_OBS, WINDOW (MY) and CAP_REF turn their port-0 controls toward the slot, the block and the first gap. Their addr1 pins on the west faces, and the two addr1 pins that the turn brings to the west end of each corner macro's write face, run in a channel along the west edge. SPEC_RES (R0) and SPEC_REF send their addr1 pins down the east core margin into the channel between their read faces.
* The corner behind SPEC_NOISE, over the keep-out and under SPEC_RES, leads nowhere and is blocked like the channels.

The corner macros reach the west and north core edges, so all 197 signal pins are on the south edge in the register slot. The widths at 0.43 mm² (2,076.90 x 1,384.48 um):

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins that run along it
     - Tracks per um
     - Rows kept
     - Needed (um)
     - Routing width (um)
   * - above CAP_REF and SPEC_REF
     - write face, 72
     - 3.75
     - 3
     - 19.2
     - 23.1
   * - above TWIDDLE
     - half the write face, 37
     - 3.75
     - 4
     - 9.9
     - 13.5
   * - below CAP_OBS
     - write face, 72
     - 3.75
     - 3
     - 19.2
     - 24.6
   * - below SPEC_NOISE
     - write face and 6 addr1 pins, 78
     - 3.75
     - 3
     - 20.8
     - 24.6
   * - CAP_REF to TWIDDLE
     - CAP_REF write face and controls, half of TWIDDLE's write face and its controls, 128
     - 2.77
     - none
     - 46.2
     - 46.5
   * - east of TWIDDLE
     - half the write face and 4 addr1 pins, 41
     - 2.77
     - none
     - 14.8
     - 14.8
   * - west of SPEC_REF
     - write face and controls, 82
     - 2.77
     - none
     - 29.6
     - 29.6
   * - along the west edge
     - addr1 pins of three side faces and two corners, 20
     - 2.77
     - none
     - 7.2
     - 7.4
   * - SPEC_NOISE to the keep-out
     - 6 addr1 pins
     - 2.77
     - none
     - 2.2
     - 2.3
   * - CAP_OBS to WINDOW
     - CAP_OBS read face, WINDOW write face, 8 addr1 pins, 117
     - 3.75
     - 1 and 4
     - 31.2
     - 44.3
   * - WINDOW to CAP_REF
     - both read faces, 12 addr1 pins, 81
     - 3.75
     - 2 and 1
     - 21.6
     - 23.8
   * - SPEC_NOISE to SPEC_RES
     - SPEC_RES write face and the 24 SPEC_NOISE read pins within the overlap, 96
     - 3.75
     - 1 and 3
     - 25.6
     - 28.0
   * - SPEC_RES to SPEC_REF
     - both read faces, 12 addr1 pins, 82
     - 3.75
     - 1 and 1
     - 21.9
     - 26.5
   * - register slot
     - 197 pins, two tracks apart on met2 and met4
     - 1.63 pins per um
     - register block
     - 130.8
     - 418.6

The columns bind. The west column stacks CAP_OBS, WINDOW and CAP_REF (1,230.6 um of macros) and the east column SPEC_NOISE, SPEC_RES and SPEC_REF (1,249.6 um) in the 1,373.6 um core. Each has two channels at the die edge and two between its macros, and every macro sits on the 6.9 um grid. Candidate e fits from CELL_AREA 423,000 upward, and below that the script stops with FLW-0005 and the shortfall. Measured from the core edge instead of the die edge, it would need 447,000. The central block is 692.3 x 487.4 um at 0.43 mm². The rows outside the channels cover 731,400 um², so 430,000 um² of cells fill 59% of them.

Ring with pins on their edges
-----------------------------

Candidate f is e with the sample pins on the edges that the requirements give them. No sample pin crosses a macro on its way to the block:

* The 33 reference pins stand on the north edge over the east end of CAP_REF and run east in the channel above it, then down the gap to TWIDDLE. That channel now carries 105 pins and needs 28.0 um, so CAP_REF moves one 6.9 um step down (to 929.76 um) and WINDOW follows it. The gap to TWIDDLE takes the 33 pins as well and widens to 58.1 um.
* The 29 observation pins stand on the west edge at the two ends of CAP_OBS, on met3. The valid and in-phase pins (15) enter at its north end and turn east into the channel between CAP_OBS and WINDOW. The quadrature pins (14) enter at its south end and run east under CAP_OBS to the register slot. Neither channel has room for all 29 once WINDOW has moved down. The edge channel beside CAP_OBS carries all of them with CAP_OBS's own 8 addr1 pins, so CAP_OBS stands 13.8 um from the core edge instead of 7.4 um.

Each group of pins is held to a stretch at the end where its channel turns, as long as the pins need at two tracks apart plus 10 um. The other widths change as follows:

.. list-table::
   :header-rows: 1

   * - Channel
     - Pins that run along it
     - Needed (um)
     - Routing width (um)
   * - above CAP_REF
     - write face and reference pins, 105
     - 28.0
     - 30.0
   * - CAP_REF to TWIDDLE
     - as in e and the reference pins, 161
     - 58.1
     - 58.4
   * - beside CAP_OBS
     - 8 addr1 pins and the observation pins, 37
     - 13.3
     - 13.8
   * - below CAP_OBS
     - write face and the quadrature pins, 86
     - 22.9
     - 24.6
   * - CAP_OBS to WINDOW
     - as in e and the valid and in-phase pins, 132
     - 35.2
     - 37.4
   * - register slot
     - 135 pins, two tracks apart on met2 and met4
     - 92.8
     - 412.2

The central block is 685.9 x 480.5 um at 0.43 mm². Between SPEC_RES and SPEC_REF the blockage leaves out the one whole row that the channel does not need, next to SPEC_REF's read face. The spare group whose point lies in that channel could otherwise find no room in the two face rows and failed detailed placement.

Ring with face rows
-------------------

Candidate g keeps the ring and the pin edges of f and changes three things, each from what f's probe showed.

* The read faces of the five row macros turn to the die edge and their write faces to the block or to a column channel: CAP_REF (MY), TWIDDLE (R0) and SPEC_REF (R0) in the north row, CAP_OBS (R180) and SPEC_NOISE (MX) in the south row. WINDOW (MY) and SPEC_RES (R0) keep their read faces up. A read face has 35 pins and a write face 72, so only 35 nets of each row macro now run round its end. In f those nets, from write faces at the edge, were most of the overflow over the macros.
* The dout capture flops stand in rows along their faces (global placement holds them there, and detailed placement sets each on a free site clear of the taps before it legalizes the rest), so the half-cycle path from a dout pin to its flop is a few microns whatever the face looks at. The pins may drive only 27.6 fF, about 100 um of wire, and a dout pin must drive its flop's D alone. The floorplan check holds every dout pin to a flop within 60 um. This replaces f's rule that a read face never looks at the die edge, which was there for the same path. Every face gets rows for 35% flop fill, two rows in all, because a face row is the only row within 80 um of most of its points and takes their spare groups, the tree's leaves and repair buffers too. With one row at the inner faces (70% flop fill) those rows overfilled, and legalization moved 112 capture flops more than 60 um from their pins. A soft blockage over the rows keeps other cells out in global placement. SPEC_NOISE's write-face rows along the south edge, where the south pins end at the macro's corner, are an exclusive region from detailed placement to the global route's antenna repair: they keep the cells placed there after global placement and take no port buffer and no cell that a later repair adds, since port buffers that the clock tree's legalizations pushed into them left their nets turning round the macro's corner (run record ``runs/south_rows.rst``).
* Every other gap is a routing channel, with a hard blockage and no rows. Its width is its pins over the tracks per um, times CHANNEL_MARGIN, and at least two gcells (13.8 um), so that a whole gcell lies in it wherever the grid falls. At full use (f) the router spilled the rest over the macros.

The west column (CAP_OBS, WINDOW and CAP_REF, 1,230.6 um of macros) is the tightest part of the ring, so two more choices save its height. The 33 reference pins stand on the north edge over the gap east of CAP_REF, where they run straight down, instead of over CAP_REF, whose edge channel then carries the read face alone. The middle macro of each column steps by rows, its lower edge a halo above a row boundary, instead of by the 6.9 um macro grid, which lost up to 4.5 um. SPEC_RES and SPEC_REF stand two gcells from the east die edge, like every other channel, for their addr1 pins. The margin is the largest at which both columns then fit: 0.93. At the router's 0.1 adjustments that is still the full track count that the pins need.

The widths were derived with the router's adjustments of 0.2 on met1 and met2 (3.75 and 2.77 tracks per um). Global routing runs with 0.1 on met1 and met2, because g's channels hold wires only: on g's first probe with face rows the overflow was 1,017 at 0.2 and 680 at 0.1, after 100 iterations. Keeping 0.2 over the rows by region adjustments wrapped the macros' zero capacity (GRT-0114) and was dropped.

The outline is set from the routed standard-cell area, because the clock tree, its repair and the antenna diodes come after placement. The first route of g (run dr_g16, CELL_AREA 411,000) held 435,166 um² of cells, 6% more than at placement, and filled 47.47% of the rows. CELL_AREA is now 436,000 um², which gives an outline of 2,081.04 x 1,387.20 um with 970,903 um² of rows. Placement fills 42.17% of them, and the floorplan check holds the placed database to 42.5% (45% less that growth) and the routed one to 45%, each within a point.

Choice
------

Each candidate was judged by the same probe, a global route with ideal clocks after detailed placement with spares and stitched chains (``make probe``, run record ``runs/floorplan_probe.rst``). The comb (b) overflowed by 26,907 at CELL_AREA 430,000, almost all of it over the macros, where the LEF leaves no capacity. Channels at every face (e) cut that to 4,911 but moved the sample pins to the south edge, and with the pins back on their edges (f) it was 6,553, on nets from write faces at the die edge. Candidate g brought it to 187 on the same netlist, and in its final form to 9 on the current one, and it is the flow's default (``FLOORPLAN_CANDIDATE = g``, ``CHANNEL_MARGIN = 0.93``, first at ``CELL_AREA = 411000``). What was left at 187 lay on met2 where the face rows meet their channels.

Keep-out and layers
-------------------

The keep-out is a hard placement blockage and a routing blockage on met1 to met3, reserved for the chip's process and temperature monitor. Signals route on met1 to met4, and met5 carries only the power grid. The row that sits on the keep-out stops at its west edge, because its lower rail would straddle the met1 blockage.

Pins
----

Observation pins are on the west edge beside CAP_OBS (met3) and reference pins on the north edge over the gap east of CAP_REF (met2 and met4). The TDD, AXI4-Lite, interrupt, clock, reset and test pins are on the south edge between the south tier and the keep-out, or in the ring between CAP_OBS and SPEC_NOISE (met2 and met4, two tracks apart). In candidate e the observation and reference pins join them there. In g the reference pins stand over the gap east of CAP_REF instead. The pin check takes the span of CAP_OBS along the west edge, and that of CAP_REF with the gap east of it along the north edge, as the allowed stretches. Each interface has a register stage at its edge.

Straps over macros on end
-------------------------

An upright macro has the met4 sides of its supply ring running north-south, so the east-west met5 straps cross them. On a macro on end those sides run east-west, parallel to the straps, and a strap of the regular 27.2 um pattern lands on one only by chance (the stock grid left CAP_REF with no via at all). The grid stage therefore lays a met5 pair (VSS and VDD, 3.4 um apart) over each pair of ring sides, at 2.23 and 5.63 um inside the instance's south and north edges, and leaves out the regular straps within 3.4 um of them. It then checks each supply net with ``check_power_grid`` and stops unless every met4 side of every ring has vias to met5. After the taps the grid is checked again. In the rings every macro is upright, so only the regular straps are laid, and the same check applies. A regular strap stays a strap width inside the core, because pdngen stops on one at the edge (PDN-0185), as the 1,373.6 um core at 0.43 mm² would otherwise have.

Antenna diodes
--------------

Diodes enter twice. The global route stage repairs antennas on its guides, and route_fix gives a diode to each pin that is still over the rule on the routed wires. The first repair works on guides that detailed routing later leaves, so it stacks diodes where no routed wire needs them: up to 49 on one net, and 344 of the 578 slew pins at ss on the seventh route were diode pins (run signoff_c7). The closing_eco stage therefore starts with a step of its own (``flow/scripts/prune_diodes.py``) that takes out, one at a time, each diode whose net still passes the antenna check without it. The wire stub that led only to that diode is cut back to the route, and no net is routed again. A diode stays if the route passes through its pin, if a piece of wire would be left floating, or if the net fails the check on the cut wiring. The step stops if the count of antenna nets rises or any other cell moves (FLW-0130). On the seventh route it took out 2,447 of 3,693 diodes, and the closing ECO's 30 router passes then ended at 5 violations (run ce_c7p30).

Last router violations
----------------------

The router's last violations on every route of floorplan g sit where pins crowd, most of them at the south-east corner of the window SRAM at (500, 500), where the port-0 write-data registers stand below the macro's pin face. More passes do not move them. The route_fix stage after the closing ECO (``flow/scripts/route_fix.tcl``) reads the closing ECO's violation report and gives every cell within 3 um of a violation (``ROUTE_FIX_REACH``) two sites of padding on each side (``ROUTE_FIX_PADDING``). Detailed placement then moves only those cells, with every other cell locked, to the nearest sites with room; the limit widens from 20 to 100 sites, and a cell that finds no site at the widest limit loses its padding and is placed once more. The nets whose pins moved and the nets named in each short are routed again after an incremental global route, and every other net keeps its wiring. A released net whose new guides reach more than 50 um past its pins (``ROUTE_FIX_DETOUR``) gets guides over its pins' box instead, one gcell wider, on met1 to met4, unless it has an SRAM pin.

The detailed route leaves some nets over the antenna rule, and new routes can break it. After its own routing, route_fix checks every net, and each pin of a standard cell over the rule gets a diode beside it, for at most two rounds. Only the diodes then move, with every other cell locked and the tie cells' padding kept. Its net keeps the guides of its last route, with a box over the diode and the pin, one gcell wider, on met1 and met2, so the diode joins the route near the gate. A diode that legalization puts more than 100 um from its pin is taken out again. SRAM pins get no diode: a diode outside the macro edge fixed none of the five SRAM address nets over the rule, whose partial ratios lie on the met3 and met4 wires into the pin (run rf_c7p30c).

Power grid and IR drop
======================

The grid is met1 follow-pins, met4 straps and met5 straps, with met5 straps over the macros joined to their supply pins (vccd1, vssd1). The block is fed at the ends of its met5 straps on the west and east edges, where the chip grid meets it, and these points are the sources of the IR check.

The static IR drop limit is 3% per rail (54 mV at 1.8 V), taking 8 mW for each SRAM (56 mW) and the logic's power from the workload. We size the grid for 200 mW, which at 1.8 V is 111 mA a rail. A met5 strap of length W fed at both ends, with its current drawn evenly along it, drops I R / 8 at its middle, so a grid of straps of width w at pitch p per net across a die W wide and H high drops about I Rs (p / w) (W / H) / 8. The grid lays 1.6 um met5 straps every 27.2 um for each net (p / w = 17), which with Rs = 0.0285 ohm/sq gives about 10 mV (0.6%), a fifth of the limit. The met4 straps (1.6 um every 27.14 um) and the met1 rails span only 27 um between met5 straps and add microvolts.

Clock tree
==========

core_clk and reg_clk enter on the south edge between the middle column and the keep-out, and each port drives a clkbuf_16 beside its pin. core_clk reaches about 7,300 flops on the free clock and behind the five unit clock gates, the fourteen SRAM clock pins and the spare flops. reg_clk reaches the 354 flops of the register block. ``flow/scripts/clock_tree.tcl`` builds both trees from clkbuf cells and copies of the unit gates, routed on met3 and met4 without non-default rules, and does not use OpenROAD's tree builder.

Targets
-------

We pay for insertion delay and skew in on-chip variation, in port budgets and in hold repair, and the targets below come from those costs. Figures are for ss_100C_1v60, where the tree is about 2.5 times slower than at ff_n40C_1v95.

- On-chip variation. The SDC derates every clock cell 5% early and late, and the timer gives back only the part of the tree that launch and capture share. Two flops in different regions share little more than the port buffer, so a path between them pays about 0.1 L for an insertion delay L. The first tree, at L = 5.1 ns, charged 0.51 ns of the 10.55 ns left after uncertainty, about half of what the align multipliers' first cycle (about 9.5 ns) has to spare. At L = 3.5 ns the charge is 0.35 ns.
- Hold repair. A flop-to-flop path without logic has about 0.21 ns of clock-to-Q at ff, against 0.05 ns of hold uncertainty, the 0.05 ns repair margin and 0.1 L at ff (0.14 ns for L = 3.5 ns at ss). Such a path between two regions therefore gets a hold buffer whatever the skew, so a unit's neighbouring flops are kept in one region, where the clocks part only at the driver or the leaf. Inside a region the flops must stay within 150 ps at ss (about 60 ps at ff), and the region means within 150 ps of the clock's mean.
- Port budgets. The SDC counts every port budget from the mean clock arrival over the clock's registers. A port register that arrives later than the mean by d gives d of hold away on its input, whose minimum delay is 0, and one that arrives early gives setup away, of which every input has at least 4.95 ns. Sign-off allows 0.5 ns either way at every corner. We aim at 150 ps, so that routing and extraction can move a port register by 0.35 ns before it fails.
- SRAM clock pins. Read data leaves an SRAM after the falling edge and goes straight into the face flops, and the write inputs come from flops beside them, so the pin must arrive with its face flops.
- Slew. Sign-off allows 150 ps at a register clock pin at the typical corner, which is about 220 ps at ss.

.. list-table::
   :header-rows: 1

   * - Figure (ss_100C_1v60)
     - Target
   * - core_clk insertion delay, mean at the flops
     - at most 3.5 ns
   * - Spread inside a region
     - at most 150 ps
   * - Region means against the clock's mean
     - within ±150 ps
   * - reg_clk mean against core_clk's mean
     - within ±150 ps
   * - Port registers against their clock's mean
     - within ±150 ps, at most 100 ps apart within one interface
   * - SRAM clock pin against the mean of its face flops
     - within ±150 ps
   * - Slew at a register clock pin
     - at most 220 ps
   * - Hold buffers added after the tree
     - fewer than the first tree's 444

Regions
-------

Every flop hangs on a region. A unit's flops are split into regions of up to 160 flops within 300 um (the longer side is halved where the two halves spread least, and groups of fewer than 16 flops join the nearest region), and each region gets its own copy of the unit's sdlclkp at its centre. The copies share the unit's enable and test enable, so the enable logic is not repeated. The flops of the free core_clk and of reg_clk are split the same way, with a buffer in place of the gate. The port registers of each interface (the flops that capture obs_*, ref_*, tdd_* and s_axil_*, and those that drive s_axil_* and done_irq) form one region of their own. A port register more than 100 um from the centre of its pins is first moved to 10 um inside the edge there.

In a region the head (the gate copy or buffer) drives clkbuf drivers beside it, each with up to 300 fF of wire and inputs, and the drivers drive leaf buffers at the centre of up to 20 flops within 60 um. The gate itself therefore drives one short wire, and every flop sits three cells below the top tree. The top tree groups the region heads by about twelve, drives each group from clkbuf_16 cells at its centre and all groups from cells at the centre of the groups, which the port buffer drives. Every clock cell is placed at the nearest point outside the SRAMs and the keep-out.

The branches are balanced by size, not by buffers in series. Level by level from the top, every cell is tried at each size of its ladder and keeps the size that brings its output nearest the earliest arrival that nine in ten cells of its level can reach. The leaves then bring their flops to the median of the core_clk leaves, within the slew limit. A lightly loaded stage is hardly slower in a smaller buffer, so the ladder for heads and drivers ends in clkdlybuf4s25_2. reg_clk's tree is small and next to its port, so a line of clkbuf_8 at its root brings it to core_clk's arrival, because paths between the two clocks are timed with one core_clk period.

The placement estimate draws every clock net straight across the SRAMs, but the router must take the top tree's long nets round them. On the first route one centre net carried 0.41 pF instead of 0.17 pF, and the observation port registers were clocked 1.06 ns after the mean at ss (``runs/clock_detour.rst``). So the clock stage routes the finished tree globally and sizes every level again, with the same rules, on the routed parasitics. Sizing changes no connection, so the routes stay valid. On the current netlist the region means spread from -0.28 to +0.94 ns around their target on that route before this second sizing, and from -0.29 to +0.38 ns after it, with the port-register regions between -0.26 and +0.23 ns.

The global route stage routes the whole design three times: before its repair, after it, and for the nets that the antenna repair gives diodes. Each route can take a clock net a different way round the SRAMs, and a clock net that the antenna repair took round them went from 552 to 2,284 um with 1.2 ns of slew at ss (run gr_c6). A clock net whose met3 and met4 wire grows by more than 100 um from one route to the next therefore keeps its earlier guides. A pin that those guides miss (a repair buffer that moved, or a diode one gcell away) is joined to them by a short met3 and met4 run, and the net keeps its new route only where a pin lies more than five gcells from its old guides.

Special sinks
-------------

Each SRAM clock pin hangs on a leaf of its own at the pin, fed from the driver of a free core_clk region whose arrival, with the leaf, comes nearest the mean of the pin's face flops (the flops that capture its read data). The SRAMs stay on the free clock, so AXI window accesses work while the units are idle.

The registers that register commands write hang on status leaves of the free core_clk below no gate, and the spare flops for stepping-B change 2 share the leaf of the reduce status registers. The registers are ``events``, ``events_clear_pulse``, the ``*_command_pulse`` registers and ``reduce_status_*`` (but not the ``*_level`` copies) in ``u_core_interface``. The spare groups at the register block are the ones that hold one spare flop on each clock, and their core_clk flops within 150 um of the reduce status registers are the flops for change 2. The change-2 script finds them by query. A write-1-to-clear or a start command therefore reaches the new sticky bit while every unit gate is closed. The other core_clk flops of those groups hang on free leaves like any spare, because with all five on it the leaf spanned 440 um and had 197 ps of slew at the typical corner. The status registers lie in two clusters about 250 um apart, the reduce status registers at the east end of the register block and the event and command registers at its west end. One leaf over both reached 188.4 ps at tt on rev A's route (run signoff_ce), above the 150 ps limit, and a driver of its own beside it brought that only to 173.7 ps on the global route (run gr_c4b), because the leaf's own net ran across both clusters. The tree therefore gives each cluster a leaf: the reduce status registers and the change-2 spare flops on one, the rest on whichever of the two is nearer (two-means from the reduce status centre), each leaf with a clkbuf_16 of its own beside it on its region head's net. ``start_command_pulse``, which clears the change-2 pending flop, may so sit on the other leaf, and the change-2 script checks that its leaf also runs below no gate. The tree stops if the reduce status registers and the change-2 spare flops end on more than one leaf, if the status registers end on more than two, or if a status leaf lies below a gate.

Spare flops take the nearest leaf of their own family (their unit's gate, the free core_clk or reg_clk). A spare with no such leaf within 100 um takes the nearest leaf of its clock, and one with none within 150 um gets a leaf of its own, fed like an SRAM leaf.

The script finds the gates, port registers, status registers, SRAMs and spare flops by query on the RTL names and the spare naming, and stops with an FLW error when a query finds nothing. After the tree the functional SDC is read again with the tree marked as built, so the port budgets count from the real mean arrival, and setup and hold are repaired at both corners.

Figures
-------

The figures come from the clock tree stage and ``scripts/clock_report.tcl`` on the first pass's placed database (placement parasitics, late arrivals of the rising edge), for the first tree and for this one. The report loads one corner at a time. With both corners loaded, the stage itself read hold at +0.214 and +0.045 ns for the first tree, and at +0.249 and +0.050 ns for this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree, ss
     - This tree, ss
     - First tree, ff
     - This tree, ff
   * - core_clk insertion delay at the flops (min, mean, max)
     - 4.61, 5.10, 5.34 ns
     - 3.08, 3.48, 3.81 ns
     - 1.80, 2.01, 2.13 ns
     - 1.20, 1.37, 1.50 ns
   * - core_clk skew at the flops
     - 737 ps
     - 727 ps
     - 328 ps
     - 294 ps
   * - Branches (gate copies and the free clock)
     - 6
     - 60
     - 6
     - 60
   * - Branch means against the clock's mean
     - -11 to +26 ps
     - -324 to +116 ps
     - -36 to +26 ps
     - -141 to +54 ps
   * - Largest spread inside a gated branch
     - 704 ps
     - 419 ps
     - 274 ps
     - 170 ps
   * - reg_clk mean and skew
     - 5.08 ns, 534 ps
     - 3.39 ns, 291 ps
     - 1.90 ns, 206 ps
     - 1.30 ns, 78 ps
   * - Port registers, spread and largest distance from the mean (obs, ref, tdd)
     - 250/239, 115/249, 0/207 ps
     - 4/71, 14/106, 0/116 ps
     - 93/60, 52/135, 0/54 ps
     - 2/44, 8/77, 0/53 ps
   * - Port registers, spread and largest distance from the mean (s_axil, done_irq)
     - 225/113, 0/78 ps
     - 59/33, 0/25 ps
     - 94/49, 0/32 ps
     - 30/21, 0/9 ps
   * - SRAM clock pin minus the mean of its face flops
     - -3 to +270 ps
     - -152 to +60 ps
     - -2 to +117 ps
     - -63 to +4 ps
   * - SRAM clock pin to the cell that drives it
     - up to 498 um
     - up to 30 um
     -
     -
   * - Worst slew at a register clock pin
     - 534 ps (spare_g159_flop)
     - 219 ps
     - 274 ps
     - 114 ps
   * - Setup WNS after repair
     - -0.048 ns
     - -0.245 ns
     - +3.569 ns
     - +3.710 ns
   * - Hold WNS after repair
     - -0.066 ns
     - +0.249 ns
     - -0.030 ns
     - +0.050 ns
   * - Hold buffers added after the tree (repair at both corners)
     - 444
     - 317
     -
     -

The tree meets its targets for insertion delay, for the port registers of every interface, for reg_clk against core_clk, for clock pin slew and for hold buffers, and every SRAM pin now has its driver within 30 um. A timing run with the typical Liberty on the same parasitics gave at most 144 ps at a register clock pin (the first tree: 355 ps, six pins over 150 ps). The tree misses its other targets in places.

- Ten of the 59 gate copies spread by more than 150 ps (the median is 67 ps), the worst by 419 ps (``u_align_clock_gate/u_cell_32``). The spread lies between leaves. Leaves of one or two flops are too light to be slowed by size, and the sizes of a leaf are coarse steps.
- Six of the 59 gate copies have means more than 150 ps from the clock's mean, the worst 324 ps early (``u_align_clock_gate/u_cell_29``, 57 flops). Sizing did not bring them closer.
- One SRAM pin is just over 150 ps early against its face flops (``u_spec_ref`` clk0 at -152 ps), and single face flops lie up to 286 ps from their pin.
- Setup after repair is 0.245 ns short at ss, on the align multipliers' first cycle (``u_align/gain_q[3]`` to ``u_align/u_gain_qq/partial_high[25]``). The data takes 10.16 ns, 1.63 ns of it in four buffers that carry ``gain_q`` across the band, and the capture clock (early) arrives 0.24 ns before the launch clock (late). The two registers lie in different regions whose clocks part at the port buffer, so only 0.06 ns of pessimism comes back. In the first tree the same pair shared the align gate, got 0.27 ns back, and its worst data path took 9.68 ns after repair, for +0.33 ns of slack. The first tree ended at -0.048 ns on the same multipliers.

Scan
====

Full scan with eight chains, stitched by location after global placement: chains 0 to 6 on core_clk and chain 7 on reg_clk, so no chain mixes clocks. No chain ends on a synchronizer's first stage. In shift mode test_mode opens every clock gate and hands each reset to its raw port.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode (test_mode = 0)
     - Shift mode (test_mode = 1, scan_en = 1)
   * - scan_in[k]
     - not read
     - first flop of chain k
   * - scan_out[k]
     - 0
     - last flop of chain k

Each scan_out bit reads 0 while test_mode is 0, as in the RTL, where the ports are tied low. Reset does not set the last flop of a chain, so an ungated scan_out would be unknown after reset. The stitcher therefore drives each port through an AND of the chain's last Q with test_mode (``scan_outK_test_mode_and``, an and2_1 placed at the port's output buffer). Equivalence holds scan_en and test_mode at 0 and does not compare the scan ports.

The chains are checked by shifting a pattern through all eight at once and comparing every scan_out bit on every edge, and every flop against the bit its predecessor held before the edge. Before the clock tree the netlist is simulated with zero delays. After the tree that run is not valid, because each clock buffer adds a delta cycle, and a flop behind a deeper branch can take its neighbour's new Q in a run where no real hold path fails. The routed netlist is simulated with the delays that OpenSTA gives in shift mode with the extracted parasitics, at ss_100C_1v60 and at ff_n40C_1v95. Both runs must pass.

In shift mode the tester drives both reset ports like any other input, so the shift SDC times their hold, while the functional SDC declares it false. The flow repairs hold on the functional SDC, so the first stages of the four reset synchronizers get their shift-mode hold from the closing ECO on the routed database (``make closing_eco``). It puts a dlygate4sd3_1 in front of each D pin, and another while the hold slack at ff stays under 0.15 ns in its own session. Six cells went in, and sign-off passes shift hold at every corner (run signoff_ce, ``runs/closing_eco.rst``). The same stage gives any other register input (a D or SCD pin) whose hold slack at ff lies below 0 ns in its session a delay cell, at most two (``CLOSING_ECO_GENERAL_TARGET``), since the shift SDC times the functional D pins too; a hold miss at any other kind of pin stops it. On rev A's route (run ce_hold) that session read lower hold slack than sign-off did (-0.044 ns at ``u_capture/obs_i_port[0]`` against sign-off's worst of +0.021 ns at ff), so the rule errs on the safe side.

Spare cells
===========

Spare groups are 2.5 to 3% of the standard-cell area, and no point of the standard-cell area may lie more than 80 um from a group. They are placed after global placement (``flow/scripts/spares.tcl``). In the central block they stand on a staggered grid, with points 125 um apart along a line and lines 108 um apart, which leaves at most 72 um to the nearest point. Points on an SRAM or the keep-out are dropped. The channels, the face rows and the strips at their ends then get groups one at a time. The uncovered row point nearest to a group is covered next, by the point within 72 um of it that covers the most uncovered points. Along a face row this steps the groups about 144 um apart, and across a channel one group serves the face rows on both sides. Where it can, a group avoids points within 8 um of a face register.

Each cell of a group goes to the free site nearest to the group's point, within five rows and 160 um, clear of taps, face registers and other spares. Outside the face rows every cell but the tie is FIRM, so detailed placement moves the other cells around them, and a spare flop keeps room to be sized up to sdfxtp_4 where it stands. In the face rows the spares stay PLACED, because FIRM spares there pushed capture flops away from their dout pins. The distance is then measured again from the centre of each group's cells, and any gap of more than 76 um gets one more group. Rows are sampled every 5 um, so before legalization no point lies more than 78.5 um from a group. On floorplan g that gives 121 groups: 47 on the grid, 73 for the channels and faces and 1 after placement.

Global placement leaves most capture flops on a tap, and the legalizer places larger cells first, so repair's wire buffers used to take the face-row sites and push flops and face-row spares along the rows (one point of SPEC_NOISE's read face ended 102.1 um from a group). Before each legalization, detailed placement therefore sets the face cells itself. Each capture flop goes to the nearest free site within two rows, clear of taps and of the flops placed before it, working from the middle of each face outwards. Each face-row spare that must move then takes the nearest free site on the side that keeps its group's centre. These cells are FIRM during legalization and PLACED again afterwards (run record "Spare distance and face capture on floorplan g").

Every group contains the cells below (91.3 um²). Gate inputs and the flop's D are tied to the group's own conb_1 (LO), and every cell except the flop is dont_touch, so an ECO clears dont_touch before it connects a spare. The flop's SCE is on scan_en and the stitcher puts it in a chain of its clock's domain. It takes the clock that most flops within 60 um use, which is align's gated clock over most of the align area and reg_clk at the register block. Instances are named ``spare_gNNN_ROLE`` (for example ``spare_g045_xor2a``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - sdfxtp_1
     - 1
   * - mux2_2
     - 1
   * - buf_4
     - 1
   * - nand2_2, nor2_2, inv_2
     - 2 each
   * - nand3_1, nor3_1
     - 1 each
   * - conb_1 (tie)
     - 1

Stepping B is built from spares only, so the groups nearest each tap point are larger. The five groups at align's subtraction stage (``subtract_obs_i``, ``subtract_obs_q``, ``subtract_update_enable``) add two xor2_1, two xnor2_1, a nand3_1, a nor3_1 and a second flop, with both flops on align's gated clock (162.7 um²). Together they hold 20 XOR gates, 20 two-input and 20 three-input NAND and NOR gates and 10 flops, against the 25 gates and 2 flops of the first change. The six groups at reduce and the register block (``clamp_strobe_lower``, ``clamp_strobe_upper``, the reduce status and the read data) add two nand2_2, two nor2_2, an inv_2 and a second flop (146.4 um²), with one flop on reg_clk and one on core_clk.

In all there are 1,523 spare cells with 132 flops and 11,753 um² on floorplan g. ``scripts/check_spares.py`` measures the share and the largest distance on a database and fails past the limits (``make check_spares``).

Stepping B
==========

Rev A ships without the two changes below, and rev B applies them as metal-only scripts on rev A's routed database, using spare cells only.

1. The gain and delay accumulators hold on any sample whose observation I or Q lies within 1/64 of full scale, which for the 16-bit sample at the subtraction stage means the top or bottom 512 codes (x >= 32256 or x <= -32257, so bits 14 to 9 all differ from the sign bit). The compare reads the named observation sample registers (``subtract_obs_i``, ``subtract_obs_q``), which hold the same sample as ``subtract_update_enable`` in the same cycle. Its result passes two spare flops and then lines up with ``product_update_enable[1]``, so it gates the enable into ``product_update_enable[2]``. That costs about 25 gates and 2 flops.
2. A sticky status bit in REDUCE_STATUS sets when a channel's noise-corrected power clamps at zero (``clamp_strobe_lower``, ``clamp_strobe_upper``). It costs three spare flops on the free core_clk and one on reg_clk, and 52 spare gates, most of them for the write path, because a write to REDUCE_STATUS now goes to the core as a command (see change 2 below).

Each change has an RTL patch in eco/, a proof against the patched RTL, its own sign-off configuration with a [frozen] table, and an empty XOR of the front-end layers against rev A.

Change 2: clamp_seen
--------------------

Change 2 adds bit 4 of REDUCE_STATUS, clamp_seen. It is set on the edge on which reduce writes its results when the lower or the upper channel clamped (``clamp[c]`` in the reduce section, B > A), and it stays set over START until it is cleared by writing 1 to it. The interface description gives the register rules and an example.

Rev A already registers each clamp in reduce as ``clamp_strobe_lower`` and ``clamp_strobe_upper``, one cycle after the subtraction finds B > A, and leaves them unread. The strobes come from behind reduce's clock gate and end long before the results, so the change notes them in ``clamp_pending`` in ``u_core_interface``, which START clears. The sticky ``reduce_status_clamp_seen`` sets on the edge where ``results_load`` loads the other REDUCE_STATUS registers and ``clamp_pending`` is set, and it reaches the read data through ``reduce_status_level[4]``, which rev A ties low. A write to REDUCE_STATUS now goes to the core as a command, as an EVENTS write does. The register block holds ``reduce_status_clear`` (bit 4 of the write, with byte 0 strobed) for one reg_clk period, and the core clears the bit on the command edge unless the set lands on the same edge.

.. list-table::
   :header-rows: 1

   * - New register
     - Clock
     - Spare flop
   * - ``u_core_interface/reduce_status_clamp_seen``
     - core_clk, free
     - on the reduce status leaf (found by query)
   * - ``u_core_interface/clamp_pending``
     - core_clk, free
     - on the reduce status leaf (the other spare flop there)
   * - ``u_core_interface/reduce_status_level[4]``
     - core_clk, free
     - a core_clk flop of the register-block groups
   * - ``u_registers/reduce_status_clear``
     - reg_clk
     - a reg_clk flop of the register-block groups

START and the clear reach ``clamp_pending`` and the sticky bit while every unit gate is closed, so neither may take a flop behind a gate.

The layout script (``eco/change2/layout.tcl``) checks by query that both flops it takes hang on the leaf of the REDUCE_STATUS registers below no gate. On rev A's routed database it found three such flops, took two, and built the change from 52 gates and 4 flops. The proof against the patched RTL's synthesis and the [frozen] check pass there, and the copy that loads the clear from bit 3 fails equiv (``make eco_change2_proof``). The register-block spares sit in SPEC_NOISE's face row at the die's bottom edge, where rev A's global route is full, so the incremental global route takes some of the new nets the long way round (once around the die on the first route, up to 1.2 pF and 25 ns of setup at ss). A touched net whose route reaches more than 200 um beyond its pins therefore gets guides over its pins' box on met1 to met4 instead, and the detailed router makes room inside that box. On the second route 14 nets took such guides, and the change ended with 328 router violations against rev A's 186, most of them at that face row. On rev A's current route (run ce_hold) rev B gave 13 nets such guides and ended with 316 router violations against rev A's 17. Its sign-off passes setup and hold in both modes, equiv and frozen, and fails routing, DRC and LVS where those nets run (run signoff_revb_ce). The spare gates that drive them are as small as rev A placed them, and 2,728 pins exceed the slew limit at ss against rev A's 2,514.

Rev B is change 1 and then change 2 on rev A's database (``make eco_revb_layout``), with its GDS, views and sign-off configuration (``eco/tufa_aclr_revb.toml``, with [frozen] against rev A's database). Rev B keeps every cell, fill included, where rev A has it, proves equal to the patched RTL, and its front-end layers equal rev A's (``make revb_xor``). The bench, including the limits run that clears clamp_seen while idle, passes on its netlists. The figures of each run are in the run record "Rev B on rev A's route".

The front end of the change was run as below.

.. list-table::
   :header-rows: 1

   * - Run
     - Copy
     - Outcome
   * - ``make eco_change2_rtl``
     - rev A with rtl, tb and model patches
     - the patched model rewrites the cases, and only REDUCE_STATUS of clamp, overflow and the three steps cases changes, by bit 4. The model checks pass.
   * - ``make eco_change2_bench``
     - as above
     - design and bench pass, all 11 runs
   * - ``make eco_change2_faults``
     - rev A's RTL, then each wrong patch, with the patched bench and cases
     - limits fails on REDUCE_STATUS in each (rev A also fails tracking, whose steps cases clamp)
   * - ``make eco_change2_same_edge``
     - ``u_core_interface`` alone, in a unit bench
     - passes, and fails on the copy in which the clear wins
   * - ``make eco_revb_bench``
     - rev A with changes 1 and 2
     - design and bench pass, all 12 runs with change 1's clip_hold

The bench has no new run for change 2, because the design check allows twelve and change 1 takes the twelfth. The limits run carries it instead. The clamp and overflow cases set the bit, and after each the run expects it to survive writes of 0, of bits 3:0 and without the byte strobe, then START and ABORT, and clears it while idle. After the clamp case it sets the bit again and checks that a register reset and the whole small case leave it and that a core reset clears it. The tracking run checks the bit through its steps cases, whose upper channel clamps. The wrong patches clear the bit at START (``start_clears``), clear it on any write to REDUCE_STATUS (``write_zero_clears``) and reload it at each results edge (``not_sticky``). The bench cannot tell on which core edge a clear acts, so it does not test a set and a clear on the same edge. The unit bench (``eco/change2/clamp_seen_tb.sv``) does, with the results edge at every offset from 4 cycles before to 4 cycles after the clear's command edge, and it fails on a wrong patch in which the clear wins (``clear_wins``). The limits run writes no clear near a results edge, so that patch was not run through the bench.

Verification
============

The testbench (``tb/tufa_aclr_tb.sv``) is self-checking and was written from this specification and the interface description, not from the RTL. It reads test cases that the reference model generates (``model/make_cases.py`` writes ``tests/cases/``) and compares spectra, results and tracking state bit for bit. Its runs cover a sustained workload, which prints the throughput figures and gives the activity for power, tracking (with cases in which the gain or mu changes on every sample), registers and collisions, clock-domain events, resets, overrun, limits (each limit case ends with every EVENTS bit cleared alone by write-1-to-clear while the engine is idle, and twelve reduce points write chosen spectrum words through the windows), and completion (results cleared by START, ABORT against the done event on both phases, ABORT during both transforms of a pair capture, ABORT during the align pass followed by a measurement without LOAD_TRACK, noise captures after the pairs, ABORT with LOAD_TRACK in one write while processing, and START with LOAD_TRACK in one write while idle). The resets run ends with pairing checks against START on every residue of the three-cycle sample frame, an observation sample beside the first reference sample at OBS_DELAY 2, and LOAD_TRACK after an ABORT in the align pass. It then holds the observation more than OBS_DELAY samples ahead of the reference at a trigger, and checks the edges on which a trigger after START is first counted and first taken against START's write response. The macro models (``tb/models``) make ``dout`` undefined from just after every rising edge, as the kit's model does, so a read that relies on a held word fails. Sign-off is the installed ``signoff`` command with ``signoff/tufa_aclr.toml``.

Sign-off runs the testbench, coverage and mutants at the design's FARROW_ORDER of 2 only, so the subfilters of orders 3 and 4 are not elaborated there. ``make farrow_orders`` builds the bench with the top at orders 3 and 4 as well, and runs all eleven runs at each order against cases that the model writes for that order. CI runs it, together with ``make farrow_orders_broken``, in which order 3's build fails every run against the order-2 cases.
