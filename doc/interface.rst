==========================
tufa-aclr interface
==========================

This is what is seen at the ports and registers of ``tufa_aclr``. It is written so that the block can be verified from it, together with the number formats in the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - south
     - core clock, 92.16 MHz
   * - reg_clk
     - in
     - 1
     -
     - south
     - register clock, 46.08 MHz, rising edges on every other core_clk rising edge
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core-domain reset, active low
   * - reg_rst_n
     - in
     - 1
     - async
     - south
     - register-domain reset, active low
   * - obs_valid
     - in
     - 1
     - core_clk
     - west
     - observation sample valid
   * - obs_i, obs_q
     - in
     - 14 each
     - core_clk
     - west
     - observation sample, signed
   * - ref_valid
     - in
     - 1
     - core_clk
     - north
     - reference sample valid
   * - ref_i, ref_q
     - in
     - 16 each
     - core_clk
     - north
     - reference sample, signed
   * - tdd_trigger
     - in
     - 1
     - core_clk
     - south
     - capture trigger, rising edge
   * - tdd_idle
     - in
     - 1
     - core_clk
     - south
     - idle symbol flag, taken with the trigger
   * - s_axil_*
     - 
     - 
     - reg_clk
     - south
     - AXI4-Lite slave, 14-bit byte address, 32-bit data, no PROT
   * - done_irq
     - out
     - 1
     - reg_clk
     - south
     - interrupt, level, OR of the enabled events
   * - test_mode
     - in
     - 1
     -
     - south
     - test mode: raw resets, clock gates open
   * - scan_en
     - in
     - 1
     - shift
     - south
     - scan enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - shift
     - south
     - scan chains 0 to 7 (chains 0 to 6 on core_clk, 7 on reg_clk)

All inputs are sampled on the rising edge of their clock. The sample streams run at 61.44 Msps, valid in two of every three core_clk cycles on average. Both streams must keep the same average rate and carry the same sample instants from the core reset on, so neither may leave out a sample that the other sends. Samples are counted from the core reset. When a pair capture starts, the observation count may lead the reference count by at most OBS_DELAY (at least 2), which covers a one-cycle move of one stream's valid pattern against the other's. With a larger lead the capture takes the next observation sample, misaligned by the excess.

Register map
============

Every register is 32 bits wide at a word-aligned byte address. Bits not listed read 0 and ignore writes. WSTRB applies per byte to configuration registers and memory windows. Command and event registers act only on bytes whose strobe is set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Needs core
     - Fields
   * - 0x000
     - ID
     - RO
     - no
     - 0x41434C52
   * - 0x004
     - COMMAND
     - WO, reads 0
     - yes
     - 0 START, 1 ABORT, 2 LOAD_TRACK
   * - 0x008
     - STATUS
     - RO
     - yes
     - 0 busy (measurement running), 1 processing (engine busy; windows refused), 2 armed (waiting for a trigger)
   * - 0x00C
     - EVENTS
     - R/W1C
     - yes
     - 0 done, 1 overrun, 2 saturation, 3 overflow, 4 capture_done
   * - 0x010
     - IRQ_ENABLE
     - RW
     - no
     - 4:0 enable per EVENTS bit; reset 0
   * - 0x014
     - DROP_COUNT
     - RO
     - yes
     - 15:0 triggers dropped since START, saturating
   * - 0x018
     - CAPTURE_COUNT
     - RO
     - yes
     - 7:0 pair captures accumulated, 15:8 noise captures accumulated, since START
   * - 0x020
     - CAPTURES
     - RW
     - no
     - 2:0 PAIR_LOG2, 10:8 NOISE_LOG2; reset 0
   * - 0x024
     - OBS_DELAY
     - RW
     - no
     - 11:0 observation offset in samples; reset 2
   * - 0x028
     - SCALE
     - RW
     - no
     - 8:0 SCALE_PAIR, 24:16 SCALE_NOISE (bit s halves stage s); reset 0x01FF01FF
   * - 0x02C
     - PSHIFT
     - RW
     - no
     - 3:0 PSHIFT_PAIR, 11:8 PSHIFT_NOISE; reset 0
   * - 0x030
     - STEP
     - RW
     - no
     - 4:0 GAIN_SHIFT, 12:8 DELAY_SHIFT, 16 GAIN_UPDATE, 17 DELAY_UPDATE; reset 0x00000C0C (no updates)
   * - 0x034
     - GAIN_INIT_I
     - RW
     - no
     - 17:0 signed Q2.16; reset 0x10000 (1.0)
   * - 0x038
     - GAIN_INIT_Q
     - RW
     - no
     - 17:0 signed Q2.16; reset 0
   * - 0x03C
     - DELAY_INIT
     - RW
     - no
     - 27:0 signed Q4.24 samples, clipped to [-8, 8) on load; reset 0
   * - 0x040
     - LOWER_RANGE
     - RW
     - no
     - 8:0 start bin, 25:16 length (0 to 512, larger values act as 512); reset 0
   * - 0x044
     - MAIN_RANGE
     - RW
     - no
     - as LOWER_RANGE
   * - 0x048
     - UPPER_RANGE
     - RW
     - no
     - as LOWER_RANGE
   * - 0x050
     - ACLR_LOWER
     - RO
     - yes
     - 15:0 signed Q8.8 dB, sign-extended to 31:16
   * - 0x054
     - ACLR_UPPER
     - RO
     - yes
     - as ACLR_LOWER
   * - 0x058
     - REDUCE_STATUS
     - RO
     - yes
     - 0 valid, 1 main_zero, 2 lower_zero, 3 upper_zero
   * - 0x060
     - TRACK_GAIN_I
     - RO
     - yes
     - 17:0 signed Q2.16, sign-extended
   * - 0x064
     - TRACK_GAIN_Q
     - RO
     - yes
     - as TRACK_GAIN_I
   * - 0x068
     - TRACK_DELAY
     - RO
     - yes
     - 27:0 signed Q4.24, sign-extended
   * - 0x400
     - TWIDDLE window
     - RW
     - yes
     - 256 words
   * - 0x800
     - WINDOW window
     - RW
     - yes
     - 256 words
   * - 0x1000
     - CAP_OBS window
     - RW
     - yes
     - 512 words
   * - 0x1800
     - CAP_REF window
     - RW
     - yes
     - 512 words
   * - 0x2000
     - SPEC_RES window
     - RW
     - yes
     - 512 words
   * - 0x2800
     - SPEC_REF window
     - RW
     - yes
     - 512 words
   * - 0x3000
     - SPEC_NOISE window
     - RW
     - yes
     - 512 words

Other addresses answer DECERR with no effect (reads return 0). A write to a read-only register is answered OKAY and has no effect. Configuration registers are copied into shadow registers by START; a write to them during a measurement takes effect at the next START. GAIN_INIT_I, GAIN_INIT_Q and DELAY_INIT have no shadow. LOAD_TRACK takes them as they stand on its command edge. The tracking registers show the gain and delay as they stood at the end of the last align pass or LOAD_TRACK, and do not change during a pass. ACLR_LOWER, ACLR_UPPER and REDUCE_STATUS are cleared by START and written once by reduce, just before the done event.

Stepping B: REDUCE_STATUS bit 4
-------------------------------

Rev B adds a sticky bit to REDUCE_STATUS. Bits 3:0 work as in rev A, and the rest of this section applies to rev B only.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Description
   * - 4
     - clamp_seen
     - R/W1C
     - 0
     - a measurement has clamped the noise-corrected power of a channel at zero since the bit was last cleared

clamp_seen is set on the core_clk edge on which reduce writes its results (the same edge that loads bits 3:0) when the noise sum of the lower or the upper channel exceeded its residual sum in that measurement. That is the clamp of the specification's reduce section. The main channel has no noise correction, so it never sets the bit. Note that the bit is not the OR of bits 1 to 3: an empty channel range reads lower_zero or upper_zero without a clamp, and main_zero hides the channel bits while clamp_seen still follows the clamp.

START does not clear clamp_seen, nor does ABORT or a later measurement without a clamp. Writing 1 to bit 4 of REDUCE_STATUS clears it. A write with bit 4 at 0, or without the strobe of byte 0, leaves it, and bits 3:0 stay read-only. The core reset clears clamp_seen. The register reset does not reach it, as it does not reach the rest of REDUCE_STATUS.

For example, a measurement whose lower channel clamps and whose upper range is empty reads 0x1D (valid, lower_zero, upper_zero, clamp_seen). After the next START it reads 0x10, and after a following measurement without a clamp it reads 0x11 until 0x10 is written to it.

Commands
--------

* START is accepted only while no measurement runs. It clears the events done, overrun, saturation, overflow and capture_done, the drop and capture counts and REDUCE_STATUS, then runs the measurement. While a measurement runs it is ignored.
* ABORT ends a running measurement at once and returns the engine to idle. No done event is set and the spectra are undefined. An ABORT that acts after reduce has written the results, but before the done event, leaves the results in place. An ABORT during an align pass stops the pass. The gain and delay accumulators keep the updates made before the ABORT, and the tracking registers keep the state of the last complete pass or LOAD_TRACK. ABORT and START in one write: ABORT acts and START is ignored.
* LOAD_TRACK loads the gain and delay accumulators and the tracking registers from the INIT registers. It is accepted while the engine is not processing and ignored otherwise. An accepted LOAD_TRACK acts before its write is answered, so a tracking register read after the response returns the loaded value.
* ABORT and LOAD_TRACK in one write while the engine is processing: ABORT acts and LOAD_TRACK is ignored.
* START and LOAD_TRACK in one write while idle: both act, and the measurement starts from the loaded state.

Each command acts exactly once, on one core_clk edge, however long the write takes. A COMMAND write is answered only after the core has acted on it.

Stepping B: START leaves REDUCE_STATUS bit 4 (clamp_seen) as it is.

Events and interrupt
--------------------

Each EVENTS bit is set by its event in the core domain and cleared by writing 1 to it. If an event and a clear of the same bit land on the same core edge, the event wins and the bit stays set. done_irq is the OR of EVENTS AND IRQ_ENABLE, registered in the reg_clk domain, so it rises two or three reg_clk cycles after the event at most.

Stepping B: the clear of REDUCE_STATUS bit 4 (clamp_seen) follows the same rules. A write to REDUCE_STATUS is carried to the core like a write to EVENTS and acts on one core_clk edge, and it is answered only after the core has acted on it. If the results edge that sets clamp_seen and its clear land on the same core_clk edge, the set wins and the bit stays set. clamp_seen is not an event: it has no IRQ_ENABLE bit and does not drive done_irq.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - done
     - reduce has written the results
   * - overrun
     - a trigger was dropped because the engine was processing
   * - saturation
     - a transform stage clipped a value
   * - overflow
     - an accumulate clipped a spectrum word at 2^32 - 1
   * - capture_done
     - a capture's last accumulate write is done

AXI4-Lite behaviour
===================

The slave handles one transaction at a time. A write is accepted when both AWVALID and WVALID are high (AWREADY and WREADY rise together). A read is accepted on ARVALID. If a write and a read are both waiting when the slave is free, the write goes first, so a read of the same address returns the written value. Responses are OKAY (00), SLVERR (10) or DECERR (11). There is no limit on the slave's latency, but it never accepts a new transaction before the previous response has been taken.

Memory windows
--------------

A window access works only while the engine is not processing, that is, with no measurement or while a measurement is armed and waiting for a trigger. Each access is judged in the core domain on one core_clk edge:

* Granted: the access owns port 0 of its memory for one core cycle and gets OKAY. A read returns the word, a write changes the bytes whose strobe is set.
* Refused (engine processing, core in reset, or the register reset visible in the core): SLVERR, and the memory is not changed.

A window write is answered only after the macro has taken it, so a write answered OKAY has always taken effect.

A trigger that arrives on the same edge as a granted access, or in the cycles after it, starts its capture normally. Capture's first samples wait in the skid buffer until the access's slot ends, so both the access and every captured sample are exact. After that trigger the engine is processing, so later window accesses are refused until the capture's processing ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - access that needs the core, accepted while core_rst_n was low at the reg_clk edge two edges earlier
     - SLVERR, no effect
   * - access that needs the core, in flight when the core reset becomes visible in reg_clk
     - SLVERR; a write that the macro had already taken may have taken effect
   * - access that needs the core, accepted at the third reg_clk edge after core_rst_n rises or later
     - normal
   * - any access while the register reset is visible in reg_clk
     - not accepted: AWREADY, WREADY and ARREADY stay low, BVALID and RVALID are 0
   * - access presented in the first cycle after reg_rst_n rises
     - waits until the register block leaves reset (at most three reg_clk edges), then normal
   * - register reset during a TWIDDLE or WINDOW write
     - the write either completes or never starts; no other word changes
   * - register reset during a measurement
     - the measurement finishes with its own configuration and sets done; done_irq is low until IRQ_ENABLE is written again
   * - core reset during a measurement
     - the measurement is lost; busy clears, events and results clear, configuration registers keep their values

Each reset must be held low for at least 8 reg_clk cycles with both clocks running.

Integration notes
=================

* reg_clk must be core_clk divided by 2 with its rising edges on rising edges of core_clk. reg_clk must reach its port within 0.25 ns either side of the core_clk rising edge that it coincides with at the core_clk port, at every corner. The block is signed off over that window. A divider flop of this kit (dfxtp_2, light load) has a clock-to-output delay of 0.63, 0.30 and 0.19 ns at the slow, typical and fast corners, so a divider balanced at the middle of that spread stays inside the window.
* Inputs are timed against these budgets, which the specification's limits give: observation 4.3 ns, reference 5.9 ns, TDD 5.4 ns, AXI 9.8 ns in and out, done_irq 4.9 ns, each counted from the mean clock arrival at the port registers, with a sky130_fd_sc_hd__buf_4 driver and a 20 fF load.
* Power is fed at the ends of the met5 straps on the west and east edges.
