========================================
Coupling-loop interference canceller
========================================

The canceller removes the transmitter's own signal from the received signal of an ISDB-T gap filler.
A gap filler retransmits on the frequency it receives, so part of its output couples back into the receive antenna a few tens of microseconds later.
The block models that coupling path as a short complex filter, subtracts the filter's estimate from every received sample, and refines the filter once per OFDM symbol from the scattered pilots that the demodulator recovers after cancellation.
It sits between the demodulator (west) and the transmit-path remodulator (east) and is hardened flat on IHP SG13G2 as the level ``loop_canceller``.
Release 2.0 is the same block at 48 taps, hardened as ``loop_canceller_t48`` on an outline of its own (section Release 2.0 48-tap derivative).
Releases 1.3.1 and 2.0.1 mend the order-error count and, at 32 taps, the core reset across a refused access (section Releases 1.3.1 and 2.0.1).
Release 2.1, in progress, is that derivative at 166.67 MHz, ``loop_canceller_t48_166`` (section Release 2.1 166.67 MHz speed grade).

This document is the specification.
The ports, registers and access outcomes are in :doc:`interface`, the chip-level rules in :doc:`integration`, and the design review in :doc:`design_review`.
Cycle numbers below count rising edges of ``core_clk``.
An input is "in cycle n" when it is sampled by the edge that ends cycle n, and a register "lands at the end of cycle n" when that edge loads it.

Data flow
=========

Carriers enter from the west, at most one per cycle and without backpressure.
The TMCC decoder finds out which segments use coherent modulation.
The pilot extractor takes the scattered pilots of coherent segments, strips the pilot PRBS sign and writes each pilot into the pilot history at its carrier.
When a symbol's last carrier (index 5616) has arrived, the tap solver forms every tap as a partial inverse transform of the history and adds 2^-m of it to the tap register.
At the same time and always, the echo filter delays the reference samples from the east, multiplies the newest window by the taps and subtracts the sum from each received sample from the north.
The cancelled sample leaves on the west edge.
An unrelated 96-bit carrier bus crosses from west to east through two flop stages.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Carrier intake and TMCC
     - ``tmcc_decoder``
     - core
     - registers the carrier stream, checks its order, decodes TMCC per segment, keeps the coherent-segment mask
   * - Pilot extractor
     - ``pilot_extractor``
     - core
     - pilot positions, pilot PRBS sign, history writes
   * - Pilot history
     - ``pilot_history``
     - core
     - four 256x64 banks, clear after reset, arbitration of pilot writes against solver reads
   * - Tap solver
     - ``tap_solver``
     - core
     - one complex multiply-accumulate per cycle, 1,872 entries per tap, tap update
   * - Twiddle generator
     - ``twiddle_generator``
     - core
     - phase accumulation, 256x32 quarter-wave table, first-order correction
   * - Echo filter
     - ``echo_filter``, ``filter_lane``
     - core
     - 256x32 delay line, window, tap registers, TAPS/16 lanes, reduction, subtract and saturate
   * - Control
     - ``ahb_slave``, ``register_file``
     - hclk and core
     - AHB-Lite slave, one request and acknowledge crossing, registers
   * - Pass-through
     - ``carrier_bus_pipe``
     - core
     - two flop stages, no logic
   * - Wrappers
     - ``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -
     - kit macros and cells behind project modules

Formats
=======

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Carrier (``carrier_i``, ``carrier_q``)
     - signed 16 bits. A unit-gain channel gives scattered pilots of magnitude 5461 (4/3 of 4096).
   * - Pilot history entry
     - signed 16-bit I and Q after sign stripping
   * - Twiddle table word
     - cosine in bits 13:0, sine in bits 29:16, both signed 14 bits. Bits 15:14 and 31:30 are stored and read back but not used.
   * - Corrected twiddle
     - signed 14 bits after correction and saturation, signed 15 bits after the quadrant rotation
   * - Solver accumulator
     - signed 42 bits per component
   * - Tap
     - signed 12-bit real and imaginary parts with 10 fraction bits (range -2 to 2 - 2^-10)
   * - Received, reference and cancelled samples
     - signed 12-bit I and Q
   * - Filter accumulator
     - signed 31 bits per component, enough for 64 taps

Carrier intake
==============

A carrier is offered when ``carrier_valid`` is high.
The first carrier of a symbol has ``carrier_symbol_start`` high, and its ``carrier_symbol_index`` gives the symbol number n mod 4 for the whole symbol (the field is ignored on other carriers).
A symbol's carriers come in ascending index order.
Any carrier may be left out, except that a solve starts only on carrier 5616.

A carrier is accepted when all of these hold: the block is ready (the clear after reset has finished), the index is at most 5616, and the carrier either starts a symbol or has a higher index than the last accepted carrier of the current symbol.
A carrier that fails the last two conditions, or that arrives before any symbol start since the block became ready, is dropped and counted in ``ERRORS.CARRIER_ORDER``.
A symbol start whose symbol index is not the previous symbol's index plus one (mod 4) is accepted and counted in the same field.
The first symbol after the block becomes ready is not checked.
Carriers offered before the block is ready are ignored and not counted.

Segments
--------

Carrier k belongs to the segment at frequency position p = k div 432 (p = 0 to 12, lowest frequency first).
Carrier 5616 belongs to no segment.
The segment number at position p is given by ARIB STD-B31, section 3.12 (segment arrangement).

.. list-table:: Segment number by frequency position
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Segment
     - 11
     - 9
     - 7
     - 5
     - 3
     - 1
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12

The coherent-segment mask has one bit per segment number (bit s for segment s).

TMCC decoding
=============

The TMCC carriers of coherent segments in Mode 3 are, by carrier index (ARIB STD-B31, section 3.13.3 and its TMCC carrier table for synchronous modulation), four per segment:

.. list-table:: TMCC carrier indices, four per frequency position
   :header-rows: 1

   * - p
     - Carriers
   * - 0
     - 70, 133, 233, 410
   * - 1
     - 476, 587, 697, 787
   * - 2
     - 947, 1033, 1165, 1289
   * - 3
     - 1319, 1474, 1537, 1637
   * - 4
     - 1814, 1880, 1991, 2101
   * - 5
     - 2191, 2351, 2437, 2569
   * - 6
     - 2693, 2723, 2878, 2941
   * - 7
     - 3041, 3218, 3284, 3395
   * - 8
     - 3505, 3595, 3755, 3841
   * - 9
     - 3973, 4097, 4127, 4282
   * - 10
     - 4345, 4445, 4622, 4688
   * - 11
     - 4799, 4909, 4999, 5159
   * - 12
     - 5245, 5377, 5501, 5531

Only these positions are decoded.
A differential segment has its TMCC carriers elsewhere, so it never finds a frame here and stays out of the mask, which is the intended outcome because it has no scattered pilots.

Differential detection
----------------------

TMCC carriers are DBPSK on the real axis.
For each of the 52 positions the decoder keeps the sign of ``carrier_i`` (1 when negative) from the last accepted carrier at that position.
An accepted TMCC carrier gives the detected bit ``sign XOR kept sign`` and then replaces the kept sign.
All kept signs are 0 after reset.

Majority vote
-------------

For each segment the decoder counts, within a symbol, the detected bits (``total``) and the detected ones (``ones``).
When a carrier with ``carrier_symbol_start`` is accepted, every segment with ``total`` above zero decides one TMCC bit for the symbol that has just ended: 1 when 2 x ones > total, otherwise 0 (a tie gives 0).
The counts then restart for the new symbol, and the starting carrier itself counts in the new symbol if it is a TMCC carrier.
A segment with no TMCC carrier in a symbol decides no bit for it.

Frame detection
---------------

Each segment shifts its decided bits into a 66-bit register h, newest bit in h[0].
Bit B_i of the TMCC frame (ARIB STD-B31, section 3.15) is then h[66 - i] for i = 1 to 66.
Right after a shift, the segment has found a frame when B1 to B16 equal either synchronizing word (w0 = 0011010111101110 with B1 first, or its complement w1) and B17 to B19 (segment type) are 000, which marks synchronous modulation.

On a found frame the segment takes the current transmission parameters of layers A, B and C (ARIB STD-B31, section 3.15.6, most significant bit first):

.. list-table::
   :header-rows: 1

   * - Field
     - TMCC bits
     - Register bits h
   * - Layer A modulation
     - B28 to B30
     - h[38:36]
   * - Layer A segments
     - B37 to B40
     - h[29:26]
   * - Layer B modulation
     - B41 to B43
     - h[25:23]
   * - Layer B segments
     - B50 to B53
     - h[16:13]
   * - Layer C modulation
     - B54 to B56
     - h[12:10]
   * - Layer C segments
     - B63 to B66
     - h[3:0]

A segment count code of 1 to 13 is that many segments, and any other code (0000, 1110, 1111) counts as none.
Layer A holds segment numbers 0 to N_A - 1, layer B the next N_B and layer C the next N_C.
Modulation codes 001 (QPSK), 010 (16QAM) and 011 (64QAM) are coherent.
Code 000 (DQPSK) and the unused or reserved codes are not.
The segment's mask bit becomes 1 when the layer that holds its own segment number is coherent, and 0 otherwise (also when no layer holds it).
Found frames change the mask and ``TMCC_LAYERS`` at the end of cycle c + 1 for a symbol start accepted in cycle c.
When several segments find a frame on the same symbol start, ``TMCC_LAYERS`` takes the fields of the one with the lowest segment number, and its valid bit is set.

Each segment counts the bits it has decided after the bit that completed its last found frame, saturating at 255.
The segment's mask bit clears when that count reaches 205, which is one decided bit after the next frame would have been found.
After reset the mask, the counts, the registers h and ``TMCC_LAYERS`` are zero.

Pilot extraction and history
============================

Scattered pilots of symbol n lie at carriers k with k mod 12 = 3 x (n mod 4) (ARIB STD-B31, section 3.13.1).
The extractor takes an accepted carrier as a pilot when k mod 12 = 3 x (n mod 4), k is at most 5613, and the mask bit of the carrier's segment is 1 in the cycle after the carrier is accepted.
Carrier 5616, the continual pilot at the upper edge, is never taken.

Pilot PRBS
----------

The pilot sign follows the PRBS of ARIB STD-B31, section 3.13.1, generated by x^11 + x^9 + 1.
The generator is an 11-bit register s whose output is s[0].
One step sets s to (s >> 1) with the new bit s[0] XOR s[2] shifted into s[10].
The value W(k) at carrier k is the output after k steps from all ones at carrier 0, which is the same as starting each segment from its initial value in the standard's table.
For checking, the states at the first carrier of each frequency position (s[10:0] in octal) are 3777, 3345, 2240, 1611, 0431, 3466, 0413, 3475, 1523, 2722, 1422, 3645 and 0234 for p = 0 to 12.

A pilot with W(k) = 0 is stored as received.
A pilot with W(k) = 1 is stored negated, with -32768 becoming 32767.

History layout
--------------

Entry m (m = 0 to 1871) holds the pilot of carrier 3m.
Symbol n writes entries with m mod 4 = n mod 4, so entry m lives in bank m mod 4, at word m div 8, in half (m div 4) mod 2.
Half 0 is bits 31:0 of the word and half 1 bits 63:32, each with I in the low 16 bits and Q in the high 16 bits.
A pilot write is a masked half-word write that leaves the other half unchanged.
Each bank uses 234 of its 256 words.

Write timing
------------

A pilot accepted in cycle c is written at the end of cycle c + 4.
When the solver reads the same bank at the end of cycle c + 4, the pilot is written at the end of cycle c + 5 instead.
A pilot whose write cycle is taken by a deferred pilot write is written one cycle later.
Scattered pilots are 12 carriers apart, so a stream that carries every carrier, or every carrier between two pilots, never delays a pilot more than once.
Pilots must be accepted at least two cycles apart, and a stream of pilots closer than that may lose pilots.

Tap solver
==========

Solve
-----

A solve is requested by an accepted carrier with index 5616 in cycle c_L.
It starts when ``CONTROL.SOLVER_ENABLE`` is 1 in cycle c_L + 1 and no solve is in progress in that cycle.
A request that finds a solve in progress is dropped and counted in ``ERRORS.SOLVE_OVERRUN``.
A request while the solver is disabled is ignored.
A solve is in progress from cycle c_L + 1 until the cycle in which its last tap update lands, or, when the solver is disabled first, until the cycle before the first cycle in which the enable is 0.

At the end of cycle c_L + 3 the solver takes a snapshot of the loop delay D, the path delay P, the step m and the coherent-segment mask.
Register writes and mask changes after that affect only later solves.

The solve makes TAPS passes, t = 0 to TAPS - 1, back to back.
With S = c_L + 4, pass t reads the history word that holds entries m and m + 4 at the end of cycle S + 1872 t + m, for every m with m mod 8 below 4.
The read serves entry m at once and entry m + 4 four cycles later.
A pilot is seen by a pass when it was written at the end of a cycle before the pass read the word that holds it.
So a pilot written into the second half of a word after the pass read that word is not seen by that pass.

Transform
---------

Carrier k is transform bin k - 2808, because the centre carrier 2808 lies at zero frequency.
Pass t evaluates the delay d_t = (P + D + t) mod 8192, since the echo of tap t reaches the pilots after the path delay P from the cancelled output to the reference plus the filter delay D + t.
The phase of entry m is

    phi(m) = (3m - 2808) d_t mod 8192 = (5384 d_t + 3 d_t m) mod 8192,

so each pass starts at 5384 d_t mod 8192 and steps by 3 d_t.
The pass forms

    A_t = sum over m of H(m) x T(phi(m)),

where H(m) is the history entry, taken as zero when the mask snapshot has a 0 for the segment of carrier 3m, and T is the twiddle below.
In components, A_re = sum(H_I T_re - H_Q T_im) and A_im = sum(H_I T_im + H_Q T_re), each in a 42-bit accumulator that cannot overflow.

Pilots at every third carrier make the transform periodic in 8192/3 samples, so a pass whose d_t lies near 0, 2731 or 5461 takes in the received signal, which the pilots carry at delay 0.
For a flat received signal with every segment coherent, the leakage into pass t is

    L(d_t) = abs(sum over m of exp(j 2 pi (3m - 2808) d_t / 8192)) / 1872,

which is 1 at d_t = 0 and 0.92 at 2731 and 5461.
It exceeds 0.056 (25 dB down, the deeper end of the residual echo that section Tap update gives) at 35 delays, every one of them within the bands of d_t from 8184 through 0 to 8, from 2724 to 2737 and from 5455 to 5468.
The tap of such a pass converges on the received signal instead of the coupling path, so the filter subtracts an echo that the loop does not hold and the canceller adds an interferer.
The bands are computed from the formula above for a coupling echo as strong as the received signal, and hold a single pass.
The leakage of the passes adds up over the filter, and the sum of L(d_t)^2 over the taps, relative to the received signal's power, estimates the leakage that the residual echo keeps.
It is an estimate and not a floor, since it treats the passes as independent while passes at neighbouring delays overlap over the active band: in the 63 closed-loop runs of ``make leakage-study`` the residual echo ended from 30.2 dB above the sum to 1.1 dB below it, well above it where the rounding floor of section Tap update or a long delay dominates (``runs/leakage.rst``).
The table gives, computed from the formula with m = 0 to 1871, the least distance of every d_t from 0, 2731 and 5461, on either side, at which the sum lies below the coupling echo by the figure named.
It is the leakage's estimate alone and gives no cancellation: with a 0.35 echo at these clearances, 39 of the 45 runs of ``make leakage-study`` ended short of the figure named, those next to 2731 at the 15 dB row 11.0 to 12.7 dB below the echo.

.. list-table::
   :header-rows: 1

   * - Coupling echo against the received signal
     - Sum of L(d_t)^2 below the coupling echo
     - 32 taps
     - 48 taps
     - 64 taps
   * - 0 dB
     - 25 dB
     - 22
     - 24
     - 27
   * - -9.1 dB (0.35 in amplitude)
     - 15 dB
     - 19
     - 21
     - 22
   * - -9.1 dB (0.35 in amplitude)
     - 20 dB
     - 41
     - 47
     - 51
   * - -9.1 dB (0.35 in amplitude)
     - 25 dB
     - 82
     - 95
     - 107

The block accepts every P and D, so P + D to P + D + TAPS - 1 (mod 8192) is checked against the bands at integration (:doc:`integration`, section Software), and the cancellation of section Tap update is given only at the delays where it was shown there.

Twiddle
-------

phi has 13 bits: quadrant q = phi[12:11], table index i = phi[10:3] and fraction f = phi[2:0].
Word i of the twiddle table gives c (bits 13:0) and s (bits 29:16).
The first-order correction turns them by f/8192 of a turn, in the manner of the coarse table with a first-order Taylor term in Chugh and Parhami, "Logarithmic Arithmetic as an Alternative to Floating-Point: A Review", section 3:

    c' = sat14(c - ((f x s x 201) >>> 18))
    s' = sat14(s + ((f x c x 201) >>> 18))

where 201 / 2^18 approximates 2 pi / 8192, >>> is an arithmetic shift (rounding toward minus infinity) and sat14 limits to -8192 to 8191.
The quadrant then gives T = (c', s'), (-s', c'), (-c', -s') or (s', -c') for q = 0, 1, 2 and 3, in 15 bits.
The table is loaded by software, normally with c = round(8191 cos(2 pi i / 1024)) and s = round(8191 sin(2 pi i / 1024)).

Tap update
----------

With step m from the snapshot,

    delta = (A + 2^(25+m)) >>> (26 + m)   for each component,
    w_t  <- sat12(w_t + delta),

where sat12 limits to -2048 to 2047.
The shift of 26 makes delta about 1.22 x 2^-m times the residual echo in tap units for a unit-gain channel (1872 entries x 5461 x 8191 / 2^26 / 1024).
Update t lands at the end of cycle U_t = S + 1872 (t + 1) + 8, unless the frame rule of the echo filter defers it, and uses the tap value of its landing cycle.
An update lands only when ``CONTROL.SOLVER_ENABLE`` is 1 in its landing cycle.
The first cycle in which the enable is 0 ends the solve, and no later update of that solve lands.
``STATUS.SOLVE_COUNT`` counts solves whose last update landed, including a solve whose last update is lost to a tap clear in its landing cycle.

With the default step (m = 3) an update rounds to zero once the measured residual is below about 3.3 tap LSB, so the residual echo settles about 20 to 25 dB below the coupling echo in the model's closed loop (``model/test_model.py``, 30 symbols at P = 100 and D = 8, 64 and 255, and the same delays at 48 and 64 taps in ``make leakage-study``: every tap delay from 108 to 418 samples), where a loop without rounding would go on falling.
That cancellation is given at those delays only.
Nearer to 0, 2731 or 5461 the leakage of section Transform lowers it, and long delays lower it too: with a 0.35 echo, D = 64 and every delay 1,265 or more samples from each alias, the loop ended 13.6 to 14.0 dB below the echo at P = 6800 (``runs/leakage.rst``).
A smaller m lowers that floor at the cost of noise in the taps.

The last update lands 1872 x TAPS + 12 cycles after the last carrier (59,916 at 32 taps), plus at most 15 cycles of frame deferral, against the limit of 1872 x TAPS + 2,000 (61,904).

Echo filter
===========

Streams
-------

A received sample is accepted in cycle a when ``rx_valid`` is high, the core is out of reset, and at least 16 cycles have passed since the last accepted received sample (a >= a_prev + 16).
A reference sample is accepted when ``ref_valid`` is high, the block is ready, and at least 16 cycles have passed since the last accepted reference sample.
A strobe that comes too early is dropped and counted in ``ERRORS.RX_OVERRUN`` or ``ERRORS.REF_OVERRUN``.
Received samples are accepted during the clear and pass through unchanged, since the window and the taps are zero then.

Delay line and window
---------------------

Reference samples are numbered j = 0, 1, 2 from the end of the clear.
Sample j is written into the delay line at address j mod 256 at the end of the cycle after it is accepted.
In the next cycle the delay line is read at address (j - (D - 2)) mod 256, with D as it is in that read cycle.
The value read enters the window at position 0 and every window position moves up by one, the oldest sample leaving.
That shift lands at the end of cycle x + 4 for a sample accepted in cycle x, unless the frame rule defers it.
Addresses not yet written since the clear read zero, because the clear wrote zeros and D - 2 is at most 253.

Frames
------

Each accepted received sample k (accepted in cycle a_k) starts the frame that computes the estimate for received sample k + 2.
Its slots are cycles a_k + 5 + s for s = 0 to 15.
In slot s, lane l multiplies window position 16 l + s by tap 16 l + s.
The lane sums are then reduced into one 31-bit complex accumulator:

    est = sum over t of w_t x x_t,
    est_re = sum(w_re x_re - w_im x_im), est_im = sum(w_re x_im + w_im x_re),

with the window x and the taps w as they stand in slot 0.

Frame rule.
A window shift or a tap update or clear whose landing cycle falls in slots 0 to 14 of a frame lands at the end of that frame's slot 15 instead.
Shifts and updates are each at least 16 cycles apart, so at most one of each is ever held back.

With this rule the frame for received sample k + 2 uses, for tap t, the reference sample

    j = W - 1 + 2 - D - t,

where W is the number of reference samples accepted in cycles up to and including a_k.
A reference and a received sample that arrive in the same cycle therefore count the reference in W.
The filter works two samples ahead (L = 2), and D >= 8 makes every j at most W - 1.

Output
------

The estimate for sample k + 2 is complete before that sample can be accepted (at least 32 cycles after a_k).
The two estimates in flight are held in a two-entry buffer.
The first two received samples after reset use an estimate of zero.

Received sample k accepted in cycle a leaves in cycle a + 3 with ``cancel_valid`` high and

    cancel = sat12((rx x 2^10 - est + 2^9) >>> 10)

for each component, which is the received sample minus the estimate, rounded half up and saturated to 12 bits.
The path is the input register (end of cycle a), the subtract and saturate register (end of a + 1) and the output register at the west edge (end of a + 2).
``cancel_i`` and ``cancel_q`` keep their last value while ``cancel_valid`` is low.

Clip count (release 1.1)
------------------------

A coupling loop close to instability drives the cancelled output to full scale long before the repeater oscillates, so the block counts the samples that leave at full scale in ``CLIP_COUNT``.
A sample counts when it leaves in cycle c with ``cancel_valid`` high and its real or imaginary part (or both) at +2047 or -2048; one code short of either end does not count, and a sample with both parts at full scale counts once.
The test reads the output register itself, and one flop (``clip_pulse``) carries its result to the register file, so the count rises at the end of cycle c + 1.
The count is 16 bits, holds at 65,535 and reads in bits [15:0] with zeros above.
A write performed in cycle c + 1 clears the count and that sample is lost, as for ``ERRORS`` (:doc:`interface`, Where requests meet).
From release 1.3 a read of the view ``CLIP_COUNT_RC`` also restarts the count (section Release 1.3 read-and-clear views).

Control
=======

The AHB-Lite slave runs on ``hclk`` and holds no configuration.
Every access that reaches the core crosses in one four-phase request and acknowledge handshake, with address, direction and write data held stable until the acknowledge.
The request and the held fields are cleared only by the core reset (synchronized into ``hclk``), never by the AHB reset, so an AHB reset can neither clear a field that the core is capturing nor raise a request that nobody made.
The register map, the responses and their timing are in :doc:`interface`.

Access timing
-------------

Let E0 be the first ``hclk`` edge of an access's data phase at which the crossing is idle, and E1, E2 and E3 the edges that follow it.
At E0 the slave loads the address, the direction and ``ahb_hwdata`` into the held registers.
It raises the request at E3, unless the AHB reset is active at that edge, in which case the access is dropped.
Reads and writes take the same hold, so one rule covers every access.
The hold is the depth of the reset synchronizer.
A fall of ``hreset_n`` just before E0 can be missed by the first flop of its copy at E0, and is then caught at E1, reaches the copy's output after E2 and resets the protocol state at E3.

.. list-table:: Access latency with the crossing idle
   :header-rows: 1

   * - Step
     - Time
   * - Address phase to E0
     - one ``hclk`` cycle
   * - E0 to the request
     - three ``hclk`` cycles
   * - Request to the access in the core
     - performed in the ``core_clk`` cycle that ends 15 to 22.5 ns after E3, or one cycle later when the first flop of the request synchronizer resolves late
   * - Whole transfer
     - 7 or 8 wait states, and 9 when a synchronizer flop resolves late
   * - Whole ``TWIDDLE`` read that ends with OKAY
     - acknowledged at the end of the second ``core_clk`` cycle after the one in which it is performed, 30 to 37.5 ns after E3, so 8 wait states at every phase, 9 when a synchronizer flop resolves late and 10 when the request's and the acknowledge's both do
   * - Back-to-back accesses
     - performed 24 to 35 ``core_clk`` cycles apart at 7.5 ns and 20 ns, and 26 to 37 after a ``TWIDDLE`` read that ends with OKAY

Resets
======

``core_rst_n`` asserts asynchronously and is released into ``core_clk`` by a two-stage synchronizer.
Let R0 be the first cycle after the release (the second rising edge at which ``core_rst_n`` is sampled high ends cycle R0 - 1).
During cycles R0 to R0 + 255 the block writes zero into word (cycle - R0) of the delay line and of the four history banks.
From cycle R0 + 256 the block is ready (``STATUS.READY``) and accepts carriers and reference samples.

A core reset alone returns every register, the taps, the window, the mask and the TMCC state to their reset values, drops any outstanding crossing request, and ends every AHB access that is waiting or arrives while it lasts with an ERROR response.
It does not clear the twiddle table, so software reloads the table only after power-up.
``CLIP_COUNT`` (release 1.1) reads zero in the first access after a core reset, and counts again from the first sample that leaves after it.

``hreset_n`` resets the AHB protocol state only.
Its assertion is taken synchronously through a two-flop copy of ``hreset_n``, at the second ``hclk`` edge after the fall or at the third when the first flop resolves late.
Its release is immediate, so a transfer in the first cycle after the release is taken.
An AHB reset alone leaves the core running with its configuration and taps.
It leaves ``CLIP_COUNT`` (release 1.1) too: samples that leave while ``hreset_n`` is low are counted, and the first access after the release reads the count with them, unless a view read restarted the count across the reset (release 1.3, below).
An access that has raised its request completes once in the core, and its response is lost unless the reset takes effect only after the access's OKAY cycle.

An AHB reset during an access either drops the access or lets it reach the core whole, never in part.
Which of the two happens depends only on when ``hreset_n`` falls, counted in ``hclk`` edges from the edge E0 at which the slave samples the access (section Control).

.. list-table:: AHB reset during an access
   :header-rows: 1

   * - ``hreset_n`` falls
     - Access in the core
   * - before E0, or at E0
     - none
   * - between E0 and E1
     - none
   * - at E1, within the resolving window of the copy's first flop
     - none, or the whole access
   * - after E1
     - the whole access, once

A whole write lands with the value that ``ahb_hwdata`` had at E0, so the master may change its write data at any time once ``hreset_n`` has fallen.
A read has no effect in the core either way, except a read of ``CLIP_COUNT_RC`` or ``ERRORS_RC`` (release 1.3), which restarts its count when it reaches the core.
A testbench whose inputs change between edges therefore sees no access when ``hreset_n`` falls in the cycle that ends at E0 or in the cycle that ends at E1, and the whole access, performed once, when it falls in any later cycle.
The response is lost for every fall in a cycle that ends at or before the first ``hclk`` edge after the core has performed the access, and a view read whose response is lost takes the events that it held with it.
:doc:`interface` (section Read-and-clear views) gives the outcome of a view read for either reset falling in each cycle of the read.

Both resets must be held for at least four cycles of their own clock.
``test_mode`` bypasses the reset synchronizer, so that ``core_rst_n`` drives the reset of every core flop directly in test.

In releases 2.0, 2.0.1 and 1.3.1 the AHB slave follows the core's released reset instead of ``core_rst_n``, and after a core reset the core performs no access until it has seen the slave withdraw the requests that the reset refused (section Release 2.0 core reset across a refused access).
``hclk`` must then run throughout a core reset and for at least four ``hclk`` cycles after ``core_rst_n`` rises, since a core reset that the slave does not see leaves every later access waiting until the next core reset.

Pass-through
============

``bus_in_valid`` and ``bus_in_data`` pass to ``bus_out_valid`` and ``bus_out_data`` through exactly two flop stages, so a transfer in cycle n leaves in cycle n + 2.
Both stages are reset to zero by the core reset, and no transfer passes while the core is in reset.

Throughput and latency
======================

.. list-table::
   :header-rows: 1

   * - Budget
     - Requirement
     - Design
   * - Sample throughput
     - one sample per 16 cycles (one per 16.4 at 512/63 MS/s)
     - TAPS/16 lanes of 16 slots each
   * - Sample latency
     - at most 3 cycles
     - exactly 3 cycles
   * - Tap update
     - 1872 x TAPS + 2,000 cycles after the last carrier (61,904 at 32)
     - 1872 x TAPS + 12, plus at most 15 cycles of frame deferral
   * - Pass-through
     - exactly two flop stages
     - two stages

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Setup and hold uncertainty
   * - ``core_clk``
     - 7.5 ns
     - 40 ns
     - 200 ps and 50 ps
   * - ``hclk``
     - 20 ns
     - 40 ns
     - 500 ps and 50 ps

The clocks are asynchronous.
The sign-off modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high).
Full scan uses mux-D scan flops on eight ``core_clk`` chains and one ``hclk`` chain (``scan_in[8:0]``, ``scan_out[8:0]``), stitched by placement.
Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate`` with the test enable on ``scan_en``.
They gate the window, the tap registers, the solver and the TMCC store.

Memories
========

All six macros are clocked by ``core_clk``, with their BIST inputs tied inactive and ``A_DLY`` tied high.
Read data leave the macro about 5.15 ns after the clock edge at the slow corner, so every read is captured in a register placed at the macro's pins with no logic in between.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words used
     - Contents
   * - ``u_history_bank0`` to ``3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 234
     - two pilots per word
   * - ``u_twiddle_table``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256
     - quarter-wave table
   * - ``u_delay_line``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 256
     - reference samples, 12-bit I in bits 11:0 and Q in bits 27:16

Size
====

TAPS may be 32, 48 or 64 (lanes = TAPS / 16), and two sizes are built.
The first synthesis at the slow corner gave 29,786 cells at 32 taps, 35,526 at 48 and 40,990 at 64, six SRAMs and clock gates included (``runs/synthesis_taps.rst``).
32 taps is nearest the planned 32,000 cells, so releases 1.0 to 1.3 (``loop_canceller``) have TAPS = 32 with two lanes, and their filter covers delays D to D + 31 samples.
Release 2.0 (``loop_canceller_t48``) has TAPS = 48 with three lanes, and its filter covers delays D to D + 47 samples (section Release 2.0 48-tap derivative).

Release 1.1 ECO
---------------

Release 1.1 adds ``CLIP_COUNT`` as a functional ECO on the signed 1.0 layout, so that the chip keeps the outline, pins, grid and clock tree of 1.0.
The 1.0 sources stay as they are, and ``eco/clip_count.patch`` holds every RTL, model, case and testbench change of 1.1; the build applies it to a copy under ``build/eco/clip_count``, which must name only its own files.
The copy is synthesized with the 1.0 script and settings.
The ECO stage finds the registers whose next-state functions differ between the two synthesized netlists, by register name, and replaces their cones in the 1.0 final database.
Synthesis restructures logic far from the change, so a cone that differs in structure is compared by a proof, and only a proved difference counts.

The sizes below were derived from the two netlists by ``make eco-cones`` before the layout stage ran (``runs/eco_clip_count.rst``), and the ECO's goals allow twice each:

.. list-table:: ECO sizes
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
   * - Registers whose next state changes
     - 19 (``read_data[15:0]`` of the register file, ``hresp``, ``state[0]`` and ``state[2]`` of the AHB slave)
     - 
   * - New registers
     - 17 (``clip_pulse`` and ``clip_count[15:0]``), scan flops
     - 
   * - Cells added
     - 255 (230 in the cones, 17 flops, 8 leaf buffers and repeaters)
     - at most 510
   * - Cells removed
     - 136 (109 cone cells and 27 repair buffers that served only them)
     - at most 272
   * - Nets routed again
     - 577
     - at most 1,154
   * - 1.0 cells moved or resized
     - 0
     - 0

Each new flop joins the shortest of the three core chains that pass nearest to it, behind that chain's nearest flop, and the eight core chains must stay within the floorplan check's balance of 3 flops or 2% of the longest. The counter's flops sit together and fill three chains; ``clip_pulse`` sits beside the output register at the west edge and joins a chain there.

Release 1.2 spare cells
-----------------------

Release 1.2 adds groups of spare cells to the signed 1.1 layout, so that a later change of function can be made in the metal and via layers alone.
Nothing of the function changes: the RTL, model, cases, testbench, constraints and synthesized netlist are those of release 1.1, and no 1.1 cell moves or changes size.

The group's kinds follow the one functional change made so far.
The 1.1 counter needed about one buffer for every three cone cells (branch buffers, clock and reset leaves and a repeater), and its worst fast-corner hold slack lies on a scan input behind a delay cell.
A group therefore holds five buffers of the clock tree's own kinds, so that a spare can become a clock or reset leaf, a branch buffer or a repeater, two hold delay cells, and the design's scan flop and clock gate.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Kind
     - Count
     - Inputs
   * - ``inv_2``, ``nand2_2``, ``nor2_2``
     - 2 each
     - 10
   * - ``and2_2``, ``or2_2``, ``xor2_1``, ``xnor2_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_1``, ``nand3_1``
     - 1 each
     - 19
   * - ``buf_2``, ``buf_4``
     - 2 each
     - 4
   * - ``buf_8``
     - 1
     - 1
   * - ``dlygate4sd3_1``
     - 2
     - 2
   * - ``sdfrbpq_1``
     - 2
     - 10
   * - ``slgcp_1``
     - 1
     - 3
   * - ``tiehi`` (spare, output open)
     - 1
     - 0
   * - ``tielo`` (ties the group's inputs)
     - 7
     - 
   * - Total
     - 32
     - 50

Every spare input is tied low by one of the group's seven ``tielo`` cells, at most eight inputs on each, which is the kit's fanout limit.
No input floats and no gate input is wired to a rail, so a metal-only change can cut a tie and reconnect the pin.
Spare outputs are left open.
A spare flop has its clock, data, scan data and scan enable tied low and its reset held active, so its output is a known 0 and nothing in a group switches.
Spare flops are on no scan chain and take no clock or reset from the trees; a change that uses one stitches it in then.
Spares and their tie nets are dont_touch, so no repair step uses or sizes them.
Instances are named ``spare_<group>_<kind>_<n>`` and tie cells ``spare_<group>_tie<n>``, with groups numbered from 01 at the south-west, row by row.

Each group is a compact cluster in free sites of one or two adjacent rows, inside a window 70 to 200 um wide.
The single-instance kinds sit nearest the window's centre, the pairs outside them and the tie cells at the ends.
The groups lie on a staggered grid: nodes 380 um apart along a row, rows 190 um apart, alternate rows shifted by 190 um, so that each node serves a diamond of 190 um Manhattan radius.
The grid's phase is the one that leaves the fewest nodes with at least 200 placed cells nearest them.
A node on a macro, its halo or a channel between macros moves to the nearest free rows, and a group whose sites lie inside a placement box joins that box.
Every placed standard cell must lie within 250 um (Manhattan, centre to centre) of a spare of each kind.
Where the group's spread and a moved node leave a place further away, a further group goes at the furthest place, until the bound holds.

The register file, the AHB slave and the TMCC decoder are where a change of function most often lands, and each holds at least two groups inside the bounding box of its placed cells.
The register file and the AHB slave have no placement box of their own, so that box is found from the cells.

The plan step (``make spares-plan``) derived the following from the 1.1 final database before the layout stage ran, and the goals of the spare sign-off follow from it.

.. list-table:: Spare sizes
   :header-rows: 1

   * - Figure
     - Plan
   * - Groups
     - 37 (26 on the grid, 2 added for the control units, 9 added for reach)
   * - Cells
     - 1,184, which is 3.0% of the 39,259 placed cells of release 1.1 (fill and macros aside)
   * - Tie nets
     - 259
   * - Groups in the register file, the AHB slave and the TMCC decoder
     - 2, 2 and 6
   * - Nets routed again (estimate)
     - 1,006: 259 tie nets and 747 released nets with Metal1, Via1 or Metal2 shapes over the planned cells
   * - 1.1 cells moved, resized or removed
     - 0

The sign-off goals are no cell moved, resized or removed, at most 2,012 nets routed again, and the planned cells added.
Sign-off's count of added cells leaves out a cell with no net, which the 37 spare ``tiehi`` cells with their outputs open are, so its goal is 1,147; the layout stage itself stops unless it added all 1,184.

Release 1.3 read-and-clear views
--------------------------------

Release 1.3 adds two read-only views of the counters, ``CLIP_COUNT_RC`` at 0x028 and ``ERRORS_RC`` at 0x02C.
Software that reads a counter and then clears it by a write loses every event that is counted between the two accesses.
Each access crosses into the core clock and back, and the software between them takes longer still, so at one sample per 16 cycles the clip counter can miss samples at every read.
A view read returns the count and restarts it at the same core edge, which leaves no gap between the read and the clear.

The rules are given in full in :doc:`interface` (sections Read-and-clear views and Where requests meet), and in short here.
A view read returns the count as it stands at the core edge that captures the read data (before the restart), and at that edge the count restarts from the event of that cycle (1 if an event is counted in that cycle, otherwise 0).
``ERRORS_RC`` restarts each of its four fields from that field's own event.
A write to a view gets ERROR, as a write to any read-only register does.
A view read refused for its size or its alignment, or because the core is in reset, restarts nothing.
``CLIP_COUNT`` and ``ERRORS`` keep their rules, and addresses 0x030 to 0x3FC stay unmapped.

Two reads of a view in a row, with no write to the counter and no core reset between them, account for every event short of saturation.
The one exception is a view read that reaches the core across an AHB reset: it restarts the count, and its value is lost with the bus response, so the events that it held reach no read.

The change is made in ``Metal1`` to ``Metal5`` and ``Via1`` to ``Via4`` alone, from the spare cells of release 1.2, and every base-layer mask of 1.2 is kept (the same cells in the same places, fill included).
No cell is added, removed, moved or resized.
The 1.2 sources stay as they are, and ``eco/read_clear.patch`` holds every RTL, model, case and testbench change of 1.3, applied on top of the 1.1 patch in a copy under ``build/eco/read_clear``.
The gate-level change is written by hand on the 1.2 final netlist rather than copied from the synthesis of the copy.
The views reach all 32 bits of the read data and both counters, so copying the changed cones as release 1.1 did would take some 400 cells, far more than the spares within reach of the register file.
The change needs a read strobe for each view (the core performs a read of the view's word), ORed into the existing read select and clear net of its counter, and an AND-OR on bit 0 of each of the five counts for the restart from the event of that cycle.
Its nets do not match the synthesis of the copy one by one, so the patched 1.2 netlist must be proved equivalent to that synthesis as a whole.

Release 2.0 48-tap derivative
-----------------------------

Release 2.0 is the block at TAPS = 48, with three lanes, hardened as a macro of its own (``loop_canceller_t48``) on an outline of its own.
A 48-tap filter spans a coupling path half as long again as a 32-tap one, which a repeater with longer echoes in its loop needs.
The function is that of release 1.3.
The 32-tap releases stay as they are, and ``make signoff`` still rebuilds and signs 1.0, 1.1, 1.2 and 1.3 before the derivative.

Sources and build
^^^^^^^^^^^^^^^^^

The derivative's RTL, model, cases and testbench are those of release 1.3 with one more patch, ``eco/t48.patch``.
It sets the default of TAPS to 48 in the RTL and the model, names the top module ``loop_canceller_t48`` so that the two macros cannot be confused in a chip library, and places the workload's tap readback from the end of the first solve.
``make t48-copy`` applies ``eco/clip_count.patch``, ``eco/read_clear.patch`` and ``eco/t48.patch`` in that order to a copy under ``build/t48/copy``.
The copy's own model then writes the 48-tap cases there, because the patch would otherwise carry some 6 MB of them.
The copy's check fails when a path that the copy names lies outside it, as ``make t48-copy-fails`` shows for a file list that names the checkout's or the 1.3 copy's ``register_file.sv``.
No RTL file is duplicated in the repository.
The testbench overrides no parameter, so it runs the copy at its default of 48 taps and reads the tap count from ``CONFIG``.

The flow is that of release 1.0.
The top module, the tap count, the file list, the constraints folder, the build folder and a settings file for the outline and placement boxes are make variables (``TOP``, ``TAPS``, ``RTL_LIST``, ``SDC_DIR``, ``BUILD``, ``FLOW_OUTLINE``) whose defaults are those of release 1.0.
Rebuilt with the defaults, the four released layouts give their recorded DEFs (design review H1).
``t48.mk`` sets the variables for the derivative, which builds in ``build/t48/flow`` with its outline and boxes from ``flow/t48_outline.tcl`` and its spare groups from ``flow/t48_spare_settings.tcl``, built in at placement (``PLACE_SPARES``).
An RTL change beyond the size and the name needs a reason from a report, a review or a failing test, goes into ``eco/t48.patch``, and leaves the 32-tap releases unchanged.
The derivative has an RTL freeze of its own.

Function and tap update
^^^^^^^^^^^^^^^^^^^^^^^

Only the size changes.
The window holds 48 samples, in slot s of a frame lane l (0 to 2) multiplies window position 16 l + s by tap 16 l + s, and the three lane sums are reduced into the one 31-bit accumulator.
Throughput stays one sample per 16 cycles and the latency three cycles.
``CONFIG`` and the tap words are given in :doc:`interface` (section Release 2.0 at 48 taps).

The last update of a solve lands 1872 x 48 + 12 = 89,868 cycles after the last carrier, plus at most 15 cycles of frame deferral.
The limit is 1872 x 48 + 2,000 = 91,856 cycles, which leaves at least 1,973 cycles.
The testbench's figure ``tap_update_cycles`` is an upper bound, taken by polling ``STATUS`` over AHB (59,953 cycles against at most 59,931 in release 1.3), so at 48 taps it is expected near 89,900 cycles.
The whole sign-off run ``signoff_t48`` of the first pass measured 89,920 cycles, a margin of 1,936 (``runs/t48.rst``); the same copy with the workload's readback at the fixed cycle chosen for 32 taps measured 91,057, a margin of 799.

In the workload the full tap readback starts 300 cycles after the first solve's last update, and the second symbol's last pilot comes 800 cycles after that.
Both follow from the solve's end, so the 48 queued tap reads never hold the bus while the status poll waits for that end (design review H2).
The case generator stops when the first solve ends less than 64 cycles before the readback.

Core reset across a refused access
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.3 the slave learns of a core reset through two ``hclk`` flops on ``core_rst_n``, while the core leaves reset two ``core_clk`` edges after ``core_rst_n`` rises.
A core reset of the minimum four cycles can therefore release the core before the slave has withdrawn a request that the reset refused.
The core then performs that request while the slave clears its held fields, and a refused read of ``ERRORS_RC`` can restart the count although the bus got ERROR.
The testbench's sweep of short core resets has the 1.3 RTL perform 294 of its requests after the core's release at zero delay (as reads of word 0), and the timing query on the first pass's layout puts the corruption of ``ERRORS`` within reach once the core's capture comes less than about 3.9 ns after the withdrawal (``runs/t48.rst``).
The fault lies in the protocol, so ``eco/t48.patch`` mends it in the derivative's RTL after its freeze, and release 1.3.1 takes the same change (section Releases 1.3.1 and 2.0.1).

Two changes close it.
The slave's core-in-reset flag is taken from the core's released reset (``u_reset_sync``) instead of ``core_rst_n``, and in the same register stage that clears the request the slave raises ``core_reset_withdrawn`` for as long as the flag is set.
The register file passes ``core_reset_withdrawn`` through a two-flop synchronizer and one more flop, and performs no access after a core reset until that flop has been high once.
The argument needs no delay from a layout, only the bound of one ``core_clk`` period (7.5 ns) on every crossing path and the depth of the synchronizers.

* The released reset is low from the fall of ``core_rst_n`` until the core leaves reset at R, at least four ``core_clk`` cycles plus the synchronizer's two (37.5 ns), which is longer than one ``hclk`` cycle (20 ns), so at least one ``hclk`` edge samples it low with margin and the flag is set.
* The flag stays set until at least two ``hclk`` edges after R, and a request is raised no earlier than three ``hclk`` edges after the slave has seen the flag clear, so no request is raised between the setting of the flag and R.
* A request raised before the flag was set is cleared at the edge that raises ``core_reset_withdrawn``. Both leave flops of the same ``hclk`` edge, so the request synchronizer shows the withdrawal no later than one ``core_clk`` edge after the other synchronizer shows ``core_reset_withdrawn``, and the extra flop covers that edge.
* Every request that the core performs after a core reset was therefore raised after the flag cleared, which is after the core's release.

The slave's flag now clears two ``hclk`` edges after the core's release instead of two after ``core_rst_n`` rises, which is at most two ``core_clk`` cycles later, and an access that arrives meanwhile ends with ERROR as before.
In normal operation the core is ready to perform long before the slave can raise its first request, because it sees ``core_reset_withdrawn`` within four ``core_clk`` edges of its release while the slave needs at least five ``hclk`` edges.
The rule lengthens the condition on integration: ``hclk`` must run throughout a core reset and for at least four ``hclk`` cycles after ``core_rst_n`` rises (section Resets), where release 1.3 needs two and release 1.3.1 four.
In ``reset_core`` the derivative's testbench sweeps short core resets across refused view reads and ``TWIDDLE`` writes, and its request monitor (``tb/tb_request_probe.sv``, compiled by ``make bench-reset-request-fails`` and not by sign-off's bench, whose gate-level runs have no such names) asserts that no request raised before the core's release, or already withdrawn, is performed (design review H6).

Size
^^^^

The first synthesis at 48 taps with the function of release 1.3 (``make t48-synth``, ``build/t48/flow/synth/results.txt``) has 12% more cells than the planned 32,000 and lies within the ceiling of 64,000.
The 1.3 copy at 32 taps has 30,234 cells.

.. list-table:: Synthesis at 32 and 48 taps
   :header-rows: 1

   * - Figure
     - Release 1.0 (32 taps)
     - Release 2.0 (48 taps)
   * - Cells, six SRAMs and clock gates included
     - 30,054
     - 35,738
   * - Registers
     - 5,021
     - 5,962
   * - Area with SRAMs (um2)
     - 954,233
     - 1,047,016
   * - Logic area (um2)
     - 482,534
     - 575,317
   * - Cell area at scan size (um2)
     - 555,582
     - 662,064

The release 1.0 column is the netlist of the rebuild after the make variables landed (``build/flow/synth/results.txt``).
With the core-reset change (section Core reset across a refused access) the derivative's netlist has 35,839 cells, 5,967 registers and 1,047,102 um2 with the SRAMs, and the outline stays as fixed.
Scan size counts each flop at the area of its scan twin, as the floorplan does.
The third lane with its window positions, taps and reduction input is nearly all of the growth, and the echo filter grows by 43%.

.. list-table:: Cell area at scan size by unit (um2)
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 2.0
   * - Echo filter
     - 242,482 (12,723 cells)
     - 346,828 (18,259 cells)
   * - Tap solver
     - 120,195
     - 120,101
   * - TMCC decoder
     - 115,256
     - 115,621
   * - Pilot history
     - 28,223
     - 28,216
   * - Pilot extractor
     - 16,275
     - 16,324
   * - Register file
     - 11,425
     - 13,151
   * - Carrier bus
     - 12,320
     - 12,320
   * - AHB slave
     - 8,894
     - 8,943
   * - Reset synchronizer, top-level buffers and ties
     - 512
     - 561
   * - Total
     - 555,582
     - 662,064

Spare cells
^^^^^^^^^^^

The derivative carries spare groups by the rules of release 1.2 (section Release 1.2 spare cells), with two changes that follow from release 1.3.
The 1.3 change used five ``nand2_2``, four ``nor2_2``, three ``inv_2``, three ``or2_2``, two each of ``xor2_1``, ``xnor2_1``, ``mux2_2`` and ``a21oi_2``, one ``and2_2`` and one ``nand3_1``, from groups in the register file and the AHB slave.
``mux2_2`` ran out within reach there and was built from other kinds, and after the change six kinds had no free spare within 250 um of parts of the register file.
A group of the derivative therefore holds three each of ``inv_2``, ``nand2_2`` and ``nor2_2`` and two each of ``or2_2``, ``mux2_2`` and ``a21oi_2``, and the register file and the AHB slave hold three groups each.
A control unit then offers three times the ``or2_2``, ``mux2_2`` and ``a21oi_2`` of release 1.2 and more than twice its inverters and two-input gates.
The 63 inputs of a group need eight ``tielo`` cells at the kit's limit of eight loads.

.. list-table:: Cells of one spare group, release 2.0
   :header-rows: 1

   * - Kind
     - Count
     - Inputs
   * - ``inv_2``, ``nand2_2``, ``nor2_2``
     - 3 each
     - 15
   * - ``or2_2``, ``mux2_2``, ``a21oi_2``
     - 2 each
     - 16
   * - ``and2_2``, ``xor2_1``, ``xnor2_1``, ``o21ai_1``, ``nand3_1``
     - 1 each
     - 12
   * - ``buf_2``, ``buf_4``
     - 2 each
     - 4
   * - ``buf_8``
     - 1
     - 1
   * - ``dlygate4sd3_1``
     - 2
     - 2
   * - ``sdfrbpq_1``
     - 2
     - 10
   * - ``slgcp_1``
     - 1
     - 3
   * - ``tiehi`` (spare, output open)
     - 1
     - 0
   * - ``tielo`` (ties the group's inputs)
     - 8
     -
   * - Total
     - 39
     - 63

The groups are built in at placement instead of being added to a signed layout.
The plan step finds their sites in the placed logic (``build/t48/flow/4_1_place.odb``), the spare stage adds them before the clock tree, and the clock tree, routing and repair then work around them.
A lattice node keeps its group when at least 100 placed cells lie nearest it (200 in release 1.2).
The outline reserves area for 50 groups, and the plan of the closure layout (``build/t48/flow/spare_plan/plan.log``) gave the following.

.. list-table:: Spare plan, release 2.0
   :header-rows: 1

   * - Figure
     - Plan
   * - Groups
     - 43 (33 on the lattice of 190 um radius, 4 for the control units, 6 added for reach)
   * - Cells
     - 1,677, which is 3.8% of the 44,195 placed standard cells
   * - Tie nets and tied inputs
     - 344 and 2,709
   * - Groups in the register file, the AHB slave and the TMCC decoder
     - 3 (09, 12, 18), 3 (06, 07, 08) and 4 (23, 27, 28, 33)
   * - Reach bound
     - 250.0 um

The reach rule covers every placed standard cell, port buffers and the cells in front of the SRAMs included.
On the routed closure layout every one of the 46,423 placed standard cells has a free spare of each kind within 250 um, the farthest 249.8 um from a ``slgcp_1`` (``make spare-reach`` in ``make t48-scripts``).
The first pass left one port buffer, ``input80`` at the west edge, 252.4 um from a ``nand3_1``; the closure layout's spare plan added a group for that part of the edge.

Scan and clocks
^^^^^^^^^^^^^^^

The scan ports do not change, so the derivative keeps the nine chains.
The scan stage (``build/t48/flow/3_scan.log``) stitched 734 flops into each of the core chains 0 and 4, 733 into chains 1, 2, 3, 5, 6 and 7 and 101 into the ``hclk`` chain 8, which is all 5,967 registers.
Release 1.0's core chains hold 613 to 617 flops.
The 86 spare flops are on no chain.
The pass-through bus stages stand at opposite edges, so a pair of flops further apart than 1,000 um is not stitched as a pair (``scan_pair_reach``), since each such pair sent the chain back across the block beside the bus.

The clock tree keeps the structure of release 1.0.
After the clock tree the six SRAM clock pins lead the mean register arrival at the slow corner (2.204 ns) by 0.63 to 1.03 ns, bank 0 by the least and the delay line by the most (``build/t48/flow/5_clock.log``).

Timing by stage
^^^^^^^^^^^^^^^

At 32 taps the worst setup classes (the tap update's step shift, the lane and solver multipliers, the lane reduction) are logic depth that 48 taps does not change.
The growth is in wiring, which the stages after placement add, and release 1.0 lost 0.84 to 0.94 ns of its placed +0.98 ns through the clock tree, routing and sign-off extraction.
The derivative's placed setup slack at the slow corner, with scan flops, clock gates, OCV and uncertainty, must therefore be at least +0.9 ns before its RTL freeze, and a path below that is mended in ``eco/t48.patch`` with its reason (design review H4).
The first full pass (``make t48-layout``, stage logs in ``build/t48/flow``) gave these slacks from the flow's own timing, with ideal clocks at placement and hold repaired from the clock tree on.

.. list-table:: Slack by stage, first full pass (ns)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Fast setup
     - Slow hold
     - Fast hold
   * - Placement
     - +1.043
     - +2.528
     - -0.344, ideal clocks
     - -0.152, ideal clocks
   * - Clock tree
     - +0.611
     - +2.360
     - +0.202
     - +0.099
   * - Global route
     - +0.322
     - +2.542
     - +0.061
     - +0.034
   * - Detailed route
     - +0.387
     - +2.568
     - -0.042
     - +0.010
   * - Final, after the ECO stage
     - +0.380
     - +2.524
     - +0.257
     - +0.079

The worst placed path is the solver's multiply (``u_tap_solver.product_qr``), and the worst final one the tap update's step shift (``u_tap_solver.tap_update_delta_re``) ahead of the lane products (+0.43 ns).
The router's checks of the final layout report no DRC or antenna violation (``eco_drc.rpt`` and ``eco_antennas.rpt`` are empty).

The closure layout, with the core-reset change and the floorplan that routes without overflow (section Floorplan, Release 2.0 derivative), loses 0.37 ns from placement to the final stage instead of 0.66 ns.
The placement repair aims at a setup margin of 0.9 ns, the slack that the later stages take.

.. list-table:: Slack by stage, closure layout (ns)
   :header-rows: 1

   * - Stage
     - Slow setup
     - Fast setup
     - Slow hold
     - Fast hold
     - Worst classes at the slow corner
   * - Placement
     - +1.094
     - +2.541
     - -0.359, ideal clocks
     - -0.156, ideal clocks
     - lane multiply +1.094, lane reduction +1.104, tap write +1.112
   * - Clock tree
     - +0.812
     - +2.356
     - +0.214
     - +0.097
     - lane reduction +0.812, lane multiply +0.846, solver multiply +0.850
   * - Global route
     - +0.804
     - +2.475
     - +0.058
     - +0.024
     - (stage report only)
   * - Detailed route
     - +0.724
     - +2.533
     - +0.180
     - +0.065
     - tap write +0.724, lane reduction +0.758, lane multiply +0.781
   * - Final, after the ECO stage
     - +0.722
     - +2.549
     - +0.240
     - +0.099
     - tap write +0.722, lane reduction +0.756, lane multiply +0.781, solver multiply +0.941

The classes are those of the 100 worst endpoints of each stage (``scripts/stage_paths.tcl`` and ``scripts/path_classes.py``).
No class falls between stages by more than the wiring that the stage adds, and the tap write, which crosses the filter from the solver's update registers to 48 tap registers, is the worst one once routed.
The step shift of the tap update, the worst final class of the first pass, is no longer among the 100 worst endpoints: the solver's cells stay where the placer puts them instead of joining the filter box at the clock tree.

Sign-off
^^^^^^^^

``signoff/loop_canceller_t48.toml`` includes the derivative's own locked limits, ``signoff/loop_canceller_t48.limits.toml``, and the shared settings of ``signoff/loop_canceller.common.toml``.
The limits are those of release 1.0 with a goal that the testbench measures 48 taps (``bench_taps``), and the die-area goal of the outline fixed at the derivative's RTL freeze (2,595,500 to 2,596,500 um2).
The configuration reads the copy's own constraints, which bound the crossings of the core-reset rule.
The configuration has no ``[frozen]`` table, since nothing is kept from a released layout, and its figures are recorded under the run name ``signoff_t48``.
CI runs the derivative's function checks, placement, equivalence and early run beside those of release 1.0, and the function checks and model tests of the frozen 1.3 copy run outside it (``make rc-function-checks``, design review H5).
The block's share of the static drop stays 0.5% per rail, and the drop at the chip's straps is solved again on the derivative's layout (:doc:`integration`, section Release 2.0 48-tap derivative).

Releases 1.3.1 and 2.0.1
------------------------

Release 1.3.1 (``loop_canceller``, 32 taps) and release 2.0.1 (``loop_canceller_t48``, 48 taps) mend two faults of the released RTL and change nothing else at the ports.
A chip takes them in place of releases 1.3 and 2.0.

Order errors in the carrier's cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An order error (a dropped carrier, or a symbol start whose index skips) counts in ``ERRORS.CARRIER_ORDER`` at the end of the cycle in which its carrier is sampled, as the reference model counts it (``model/README.rst``, section Readings of the specification), so an ``ERRORS`` write or a view read performed in that cycle wins over it as over a strobe's overrun.
Releases 1.0 to 2.0 flag the error from the carrier's input register and count it one cycle later.
The TMCC decoder checks the offered carrier at the port against the state that the carrier before it leaves: the last accepted index, the symbol index and whether a symbol has started, each taken from the input register when the carrier there is being accepted in the same cycle and not yet stored.
The checks are those of acceptance, which stays on the registered carrier, so the mask change at c + 1, the pilot write at c + 4 and the solve request at c_L keep their cycles.
The compare adds a path from ``carrier_index`` through a 13-bit compare and the counter's increment to ``CARRIER_ORDER``, within the carrier ports' budget of 2.8 ns inside the block; it is the worst path of the 2.0.1 layout (``runs/fix.rst``).

Core reset across a refused access in release 1.3.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3.1 takes the core-reset rule of release 2.0 (section Release 2.0 48-tap derivative, Core reset across a refused access) with the same five flops, the same crossing bounds and the same proof, so a core reset of the minimum four cycles refuses an access that it catches and the core never performs it.
``hclk`` must then run throughout a core reset and for at least four ``hclk`` cycles after ``core_rst_n`` rises, as in release 2.0.
Release 1.3 keeps its rule and its case of a short core reset across a refused access.

Sources and build
^^^^^^^^^^^^^^^^^

``eco/reset_request.patch`` carries release 2.0's core-reset rule to the 32-tap sources: the RTL of the AHB slave, the register file and the top, the crossing constraints, and the testbench's short-reset sweep with refused ``TWIDDLE`` writes, its request monitor and its accesses around the release.
``eco/carrier_order.patch`` holds the TMCC decoder's change and the testbench's order-error test, and applies to both sizes.
``make fix-copy`` applies ``eco/clip_count.patch``, ``eco/read_clear.patch``, ``eco/reset_request.patch`` and ``eco/carrier_order.patch`` to ``build/fix/copy``; ``make t48-fix-copy`` applies ``eco/clip_count.patch``, ``eco/read_clear.patch``, ``eco/t48.patch`` and ``eco/carrier_order.patch`` to ``build/t48_fix/copy``.
The model needs no change, since it counts the error in the carrier's cycle.

Layouts
^^^^^^^

Each copy is laid out again by the release 1.0 flow in a build folder of its own (``make fix-layout``, ``make t48-fix-layout``): release 1.3.1 on release 1.0's outline (``flow/fix_outline.tcl``), release 2.0.1 on the derivative's.
Both take the derivative's spare groups at placement, so the 32-tap layout has spare groups built in by the rules of release 2.0 instead of the 37 groups that release 1.2 added to a routed layout.
The outline, SRAM places, grid and modes are those of the release each one mends, and every pin is placed from the pin list of that release's final DEF (``flow/pins_1.0.tcl`` and ``flow/pins_2.0.tcl``, written by ``scripts/pin_positions.tcl``), while every layer of the layout and every view is new, so a chip takes the new GDS, LEF, netlist, parasitics, timing views and spare list whole without a change at its boundary.
Release 1.3.1's outline file keeps rows free below the north capture boxes for the repeaters of the north banks' nets, as the derivative's does (``north_channel``): without them its global route ended with 35 tracks of overflow, west of the delay line and at the east end of bank 1, and with them and the released pins none (``runs/fix.rst``).
On release 1.0's outline placement repair can string an SRAM read net through buffers legalized outside its capture box: in the first 1.3.1 layout bank 1's ``A_DOUT[35]`` ran 452 um out and back to a register 160 um from the pin, and loaded it with 83 fF against its limit of 64 fF.
The final stage therefore removes, where the outline file sets a reach (``eco_macro_chain_reach``, 200 um in release 1.3.1's and unset elsewhere), every chain of single-load buffers between an SRAM output and the one register that it feeds within that reach of the pin; on release 1.3.1 it removed two buffers from each of two read nets, the delay line's ``A_DOUT[27]`` and bank 2's ``A_DOUT[16]``.
With the released pins no tree buffer with a free load lay in the twiddle table's clock window of the clock stage's second pass, so that branch keeps its first pass's tap, 0.387 ns ahead of the register mean.

Sign-off
^^^^^^^^

``signoff/loop_canceller_fix.toml`` judges release 1.3.1 with release 1.0's locked limits, and ``signoff/loop_canceller_t48_fix.toml`` judges release 2.0.1 with the derivative's, each with the copy's own constraints and the crossings of the core-reset rule.
Neither has a ``[frozen]`` table, since no layer is kept from a released layout.

Release 2.1 166.67 MHz speed grade
----------------------------------

Release 2.1 is the 48-tap derivative closed at 166.67 MHz (``core_clk`` 6.0 ns), hardened as a macro of its own (``loop_canceller_t48_166``) for repeaters whose transmit path runs at that clock.
The function at the ports is that of release 2.0, bit for bit and cycle for cycle wherever the testbench checks cycles.
At 512/63 MS/s a sample now arrives every 20.5 cycles, against the 16 that the filter needs.
``hclk`` stays at 20 ns and scan shift at 40 ns, and the port budgets stay in nanoseconds, because the neighbours' clock-to-output and wire delays do not shrink with the clock.
Releases 1.0 to 2.0 stay as released.

Sources and build
^^^^^^^^^^^^^^^^^

The grade's sources are those of release 2.0 with two more patches.
``eco/t48_166_bench.patch`` touches the testbench, the request monitor, the model and the case generator only, and makes every run correct at any core period from 6.0 to 7.5 ns (section Testbench at any core period).
``eco/t48_166.patch`` names the top module ``loop_canceller_t48_166``, sets the core period of the design file and the constraints to 6.0 ns, and derives the crossing bounds again (below).
``make t48-166-bench-copy`` applies the release 2.0 patches and the bench patch to ``build/t48_166/bench_copy``, which holds the 2.0 RTL under the 2.0 name at 7.5 ns, and ``make t48-166-copy`` applies both patches to ``build/t48_166/copy``.
Until the RTL freeze the grade's RTL is the unchanged 2.0 RTL under the new name.

``t48_166.mk`` builds the grade in ``build/t48_166/flow`` with 2.0's outline, boxes and spare groups until its own outline is derived at the freeze.
Placement applies the SRAMs' planned clock lead as ideal latency on their clock pins (``PLACE_MACRO_LEAD``), so that neither the reads nor the writes into the SRAMs are judged at an ideal clock (design review I2).
Unset, as for every released layout, placement runs as before, and a rebuild from an empty build folder gave the recorded DEFs and GDS of 1.0 to 1.3 and 2.0 (``runs/t48_166.rst``).

Crossing bounds
^^^^^^^^^^^^^^^

The bounds that followed the core period are derived again for 6.0 ns.
The request, the withdrawal, the acknowledge and the two reset levels are bounded to one core period (6.0 ns), as in release 2.0 at 7.5 ns.
That keeps each crossing's latency in whole cycles, and the core-reset rule's proof needs it (below).
The held AHB fields (address, direction, write data) are bounded to 9.0 ns.
The register file uses them only in a perform cycle, which begins at the ``core_clk`` edge after the one that first sampled the request and ends one period later, so the fields have at least two core periods (12 ns) from the request's arrival at its synchronizer.
They are launched no later than the request.
Half a period is left for the lead of the twiddle table's clock (the fields reach its pins), for the skew between the synchronizer and the capturing flops, and for the synchronizer's resolution window.
No other register samples the fields: the tap read index, the twiddle address and write data and every register's write data are combinational from them into flops or SRAM pins that capture only in a perform cycle.
At 6.0 ns the fields reach the read data at 6.396 ns on the study's placed layout, which one core period would not allow.

Study
^^^^^

The unchanged RTL was synthesized at 6.0 ns and placed on the 2.0 outline with 2.0's settings and a clock lead of 0.7 ns on every SRAM (``make t48-166-study``, ``runs/t48_166.rst``).
Synthesis gave 36,391 cells and 1,056,116 um2 (2.0: 35,839 and 1,047,102), and placement 47,687 cells at 49% of the core (2.0: 45,878, 48%).
The placement repair, which aims at 0.9 ns, ended at +0.068 ns at the slow corner with no failing endpoint, and 1,895 endpoints lie below +1.0 ns.
The early sign-off run on the placed layout passed its constraint checks.

.. list-table:: Worst placed setup classes of the unchanged RTL at 6.0 ns, slow corner
   :header-rows: 1
   :widths: 20 10 12 58

   * - Class
     - Worst (ns)
     - Endpoints below +1.0 ns
     - Worst path
   * - Ports
     - +0.068
     - 44
     - ``ref_valid`` to the reference overrun count of ``ERRORS``, 12 cells; ``rx_valid`` likewise at +0.386
   * - Lane multiply
     - +0.110
     - 97
     - sample operand to product, 36 cells, 5.34 ns
   * - SRAM read, at a lead of 0.7 ns
     - +0.229
     - 312
     - history bank 0 to its capture register, 5.93 ns
   * - Tap write
     - +0.246
     - 1,158
     - ``update_pending`` to a tap register, 43 cells, 5.19 ns
   * - Solver multiply
     - +0.385
     - 74
     - history entry to ``product_ii``, 26 cells, 5.05 ns
   * - SRAM input
     - +0.442
     - 4
     - TMCC carrier index through the carrier order compare and the solver start to the twiddle table's write enable, 35 cells
   * - Other
     - +0.489
     - 69
     - carrier index to the pilot entry (index times 2731), 28 cells; 55 more endpoints behind the carrier order compare (TMCC vote counts, ``ERRORS`` counts, the solver start, the acknowledge)
   * - Register readback
     - +0.491
     - 32
     - TMCC carrier index through the order compare and the solver start to ``STATUS`` and the twiddle refusal in the read data, 44 cells
   * - Tap solver
     - +0.527
     - 37
     - twiddle table read data and fraction to the interpolation products, 26 cells
   * - Lane reduction
     - +0.538
     - 34
     - ``product_first`` to a lane sum, 26 cells
   * - Echo filter
     - +0.649
     - 23
     - ``input_entry`` through the estimate select to the subtract register, 25 cells
   * - Window to lane
     - +0.697
     - 7
     - ``slot`` to a lane's sample operand, 14 cells
   * - Tap update step shift
     - +0.768
     - 4
     - ``step_snapshot`` to ``tap_update_delta``, 21 cells

Release 2.0 lost 0.37 ns from placement to its final stage.
The grade's placed setup slack must therefore be at least +0.55 ns at the slow corner before its RTL freeze, which leaves 0.18 ns for a larger loss at the higher clock.

Retiming plan
^^^^^^^^^^^^^

Every change keeps the cycles at the ports.
Where a register is added, the cycle that it costs is taken out of an existing stage of the same path or falls inside a bound that the interface proves, so no visible cycle moves and the testbench needs no new parameter.
The estimates are for the placed layout at the slow corner, from the study's cell delays.

.. list-table:: Retiming by class
   :header-rows: 1
   :widths: 14 38 24 24

   * - Class
     - Change
     - Cycle cost and where it goes
     - Estimated placed slack (ns)
   * - Ports
     - ``rx_valid``, ``rx_i``, ``rx_q``, ``ref_valid``, ``ref_i`` and ``ref_q`` registered at the pins, unconditionally. Acceptance, holdoff and overrun are decided from the pin registers in the next cycle.
     - The received sample's input register becomes the pin register, so the cancelled sample still leaves at a + 3, and the frame start waits one cycle less, so slot 0 stays at a + 5. The reference is written into the delay line in the cycle after its pin register, x + 1, as before. The overrun event is pending for one cycle (below).
     - about +2.4 at the pins, +3 inside
   * - Lane multiply
     - The four 12 x 12 products of each lane registered before their sum.
     - One cycle between the last slot and the estimate, within the bound on the estimate (below).
     - about +2
   * - SRAM read
     - Each SRAM's lead set inside its window (below).
     - None.
     - +0.80 or more
   * - Tap write
     - The tap that the next update will change is read a cycle ahead into a register (its index is the solver's update count, which holds it in the cycle before the update), and a deferred update keeps its written value instead of its delta. The landing cycle adds and saturates from registers.
     - None. U_t is unchanged, and a clear that lands in the cycle before forces the read-ahead tap to zero.
     - about +1.5
   * - Solver multiply
     - The multiply is spread over the twiddle generator's last stage and the product stage: it starts one stage earlier from the interpolated cosine and sine and the history entry, and the quadrant's sign and swap move onto the products.
     - None. The latency from a pass's last read to U_t stays 8 cycles.
     - about +2
   * - SRAM input, register readback and the order compare in Other
     - The carrier order check (index above the last accepted one) written as a two-level compare of the index halves instead of the 13-bit compare that synthesis builds as a ripple chain (2.4 ns). ``solve_request`` takes the order of carrier 5616 from a flag that the last accepted carrier was 5616, since no accepted index exceeds 5616. The twiddle refusal is ``SOLVER_ENABLE`` alone, since a starting or running solve implies it.
     - None; every function is the same in every cycle.
     - about +1.5
   * - Pilot entry in Other
     - The pilot test takes k mod 12 from a residue tree instead of the low bits of k div 3, and the quotient (the history entry) is registered one stage later, beside the PRBS sign, which is looked up by the carrier index.
     - None; the write request stays in cycle c + 4.
     - about +1.5
   * - Tap solver
     - The fraction weight (fraction times 201) registered one stage earlier, and the accumulator's first-entry select registered once per half.
     - None.
     - about +1.0
   * - Lane reduction
     - The accumulator's first-slot select registered once per lane, and, if placement needs it, the three lane sums registered before the estimate.
     - None, or one more cycle within the bound on the estimate.
     - about +0.9, +2 with the reduction register
   * - Echo filter
     - The estimate for the next received sample selected a cycle ahead into a register, since it is complete at least six cycles before that sample can be accepted.
     - None.
     - about +1.0
   * - Window to lane
     - The slot counter kept one-hot beside its binary value.
     - None.
     - about +1.0
   * - Tap update step shift
     - No change.
     - None.
     - +0.77

With these changes the estimated placed slack is about +0.75 ns, bounded by the tap update's step shift and the SRAM reads, against the gate of +0.55 ns.
The estimates rest on the study's cell delays with the removed logic taken out, not on a placement of changed RTL.

The overrun counts keep the model's counting cycle.
In release 2.0 a strobe too early in cycle S counts at the end of S, an ``ERRORS`` read performed in S returns the count without it, and an ``ERRORS`` write performed in S clears the count and loses the event.
With the strobe registered, the event is known in S + 1 and counts at its end.
An ``ERRORS`` or ``ERRORS_RC`` read performed in S + 1 returns the count with the pending event added (saturating), a write performed in S cancels the pending event through a registered flag, and a view read performed in S restarts the count at zero, to which the event pending in S + 1 is then added, as the event of the read's own cycle was in 2.0 (design review I3).

The lane multiply moves the completion of a sum by one cycle, and the optional reduction register by a second.
The estimate for received sample k + 2 is then complete at the end of cycle a_k + 25 (a_k + 26 with the reduction register), where a_k is the pin cycle of sample k.
It is first used in the subtract cycle of sample k + 2, a_{k+2} + 1.
Received samples are accepted at least 16 cycles apart by the acceptance rule itself, whatever the interface offers, so a_{k+2} + 1 >= a_k + 33, and the estimate is ready with six cycles to spare.
A frame's last accumulation and the next frame's first one stay back to back, because both move by the same cycle.

SRAM clock leads
^^^^^^^^^^^^^^^^

The floor of a window is the lead at which the SRAM's worst read into its capture register meets on the study's placed layout, and the ceiling the lead at which its worst write (address, data, enables) launched by ``core_clk`` meets.
An ideal lead moves every read and write of one SRAM alike, so the slack is linear in it, which the study checks on two leads.
The twiddle table's ceiling is set by the carrier order compare and the solver start, which reach its enables through the twiddle refusal.
With the refusal taken from ``SOLVER_ENABLE`` alone, the ceiling is the path from that register to the write enable, 1.95 ns on the same layout.
The planned lead is the middle of the window, which leaves each end at least 0.80 ns for the clock stage's tap window (0.3 ns) and the later stages.
No SRAM needs registers at its input pins.

.. list-table:: Clock lead windows over the register mean (ns), placed study layout
   :header-rows: 1

   * - SRAM
     - Floor
     - Ceiling
     - Planned lead
   * - Delay line
     - 0.00
     - 2.27
     - 1.15
   * - History bank 0
     - 0.47
     - 2.12
     - 1.30
   * - History bank 1
     - 0.05
     - 1.82
     - 0.95
   * - History bank 2
     - 0.00
     - 1.61
     - 0.80
   * - History bank 3
     - 0.02
     - 1.88
     - 0.95
   * - Twiddle table
     - 0.16
     - 1.14, 1.95 after the plan
     - 1.05

The clock stage checks that each SRAM's lead after the tree lies inside its window less 0.3 ns at either end.

Core reset at 10 core cycles per 3 hclk cycles
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The proof of the core-reset rule (section Core reset across a refused access) holds at 6.0 ns.
The released reset is low for at least six core periods (36 ns), longer than one ``hclk`` period, so an ``hclk`` edge samples it low.
The flag's clearing and the raising of a request are counted in ``hclk`` edges alone.
The request and the withdrawal leave flops of the same ``hclk`` edge and keep the bound of one core period, so their synchronizers see them at most one ``core_clk`` edge apart, which the extra flop covers.
In normal operation the core sees the withdrawal within four core edges (24 ns) of its release, while the slave needs at least five ``hclk`` edges.
The argument takes no delay from a layout and no ratio of the clocks.

Register read path
^^^^^^^^^^^^^^^^^^

The register file's read data takes the held address through the read multiplexer, within the held fields' bound of 9.0 ns (+2.27 ns on the study layout).
Its ``core_clk`` part, the ``STATUS.SOLVE_BUSY`` bit and the twiddle refusal, follows the solver start, which the TMCC change above shortens.
No register is added, so the crossing keeps 2.0's latency in core cycles.

Testbench at any core period
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The testbench is locked before any RTL change, so that the retiming cannot change what judges it.
``eco/t48_166_bench.patch`` makes it correct at any core period from 6.0 to 7.5 ns in whole picoseconds against the 20 ns ``hclk``, and a period that it cannot handle ends every run with ``BENCH FAIL`` at once.
``hclk`` starts 3.1 ns into the run, or at the first picosecond after it that keeps the two clocks' edges apart, and the bench fails any run in which a core edge meets an ``hclk`` edge or a change of ``core_rst_n`` within 0.01 ns.
The crossing's latency is measured as the number of ``core_clk`` edges after the ``hclk`` edge that raises the request, which does not depend on the phase of the clocks; it is 2 at 6.0 and at 7.5 ns.
Every sweep, window, floor and watchdog that was set for 7.5 ns is derived in core cycles or from the two periods, and no check was removed, loosened or skipped; ``tb/README.rst`` gives the rules and ``runs/t48_166.rst`` each bound before and after.
At 6.0 ns the landing reads of ``reset_ahb`` reach a landing cycle that no ``hclk`` edge reaches by stretching one low phase of ``core_clk`` by whole steps of the clocks' grid, which moves no edge of either clock against the other's grid.
The patch was accepted on these runs (design review I4): the 2.0 RTL passes all twelve runs at 7.5 ns with 2.0's figures and at 6.0 ns, in RTL and on the synthesized netlist, where 2.0's own bench fails at 6.0 ns; every bad input of the derivative's bench fails at 6.0 ns as at 7.5 ns, with the same message; the request monitor passes on the grade's sources at both periods; and sign-off's coverage and mutants at 6.0 ns equal those at 7.5 ns.
The grade's function is 2.0's at the ports, cycle for cycle, so the patch carries no cycle parameter.

Floorplan
=========

The outline is a rectangle 1.6 times as wide as it is tall, sized at 46% starting utilization from the area measured at RTL freeze: 555,270 um2 of cells (flops counted at their scan size) and 471,699 um2 of SRAMs.
That gives a core of 1,886.88 x 1,179.36 um (2,225,311 um2) on the row and site grid, and with margins of 12.0 um and 11.34 um a die of 1,910.88 x 1,202.04 um (2,296,954 um2).
The outline is fixed from then on, so later netlists change only the utilization.

The four history banks (784.5 x 118.8 um each, every signal pin on one long edge) stand in two rows against the north and south core edges, west-aligned, with their pin edges facing the core (north row R0, south row MX).
A macro blocks Metal1 to Metal4 and Metal5 runs east and west, so no signal can cross a bank from north to south, and the rows leave about 280 um free at the east end of each edge for the received-sample pins (north) and the AHB, clock, reset and scan pins (south).
The twiddle table stands beside the solver between the rows, and the delay line against the east edge with its top at 0.66 of the core height, beside the echo filter's window.
Every macro has a 15 um halo, and a box 15 um deep in front of each macro's pins holds its read-capture registers, so each read reaches its register within the 2 ns that the SRAM leaves of the period.

Between the rows the logic follows the data from west to east.
The TMCC decoder and pilot extractor sit in a box at the west edge by the carrier pins, the solver sits between the banks next to the twiddle table, and the echo filter fills a box from 0.40 of the core width to the east edge above the carrier bus band.
That box takes in the delay line and the east part of the twiddle table, the two macros that the outline settings allow it to cover.
The carrier bus runs in its own 150 um band at 0.34 of the core height, with its first stage at the west edge and its second at the east edge, so the filter's reduction never lies under it.
The routed window-to-lane and reduction nets average 1.09 times their half-perimeter (``make route-ratio``).

The grid has Metal1 rails, Metal5 stripes and TopMetal1 stripes over the whole block, which are the block's supply pins.
Over every macro the Metal5 straps cross all of its Metal4 supply stripes in both bands (200 on each 256x64 bank, 104 on each 256x32 macro), and VDDARRAY! is tied to VDD.

Release 2.0 derivative
----------------------

The derivative's outline is derived from its measured area as that of release 1.0 was.
The spare groups are placed with the logic, so the 50 planned groups count from the start (section Release 2.0 48-tap derivative, Spare cells).

.. list-table:: Outline of release 2.0
   :header-rows: 1

   * - Step
     - Figure
   * - Cells of the first synthesis at their scan size
     - 662,064 um2
   * - Spare groups, 50 of 562.5 um2
     - 28,125 um2
   * - SRAMs
     - 471,699 um2
   * - Area to place
     - 1,161,888 um2
   * - Core at 46% and 1.6:1, rounded down to the row and site grid (332 rows, 4,183 sites)
     - 2,007.84 x 1,254.96 um (2,519,759 um2)
   * - Die with margins of 12.0 um and 11.34 um
     - 2,031.84 x 1,277.64 um (2,595,960 um2), 13.0% above release 1.0
   * - Starting utilization
     - 0.461 (``build/t48/flow/1_floorplan.log``)

The core is set in ``flow/t48_outline.tcl`` (``fixed_core``).
The derivative's RTL was frozen with the RTL of this synthesis (commit 43b74d8), so this outline is the fixed one, and its die area can join the locked limits as a goal.

The six macros keep the arrangement of release 1.0, with the history banks in the same west-aligned rows against the north and south edges and their pins facing the core.
The wider core leaves about 410 um free at the east end of each edge for the north and south pins.
The delay line stands against the east edge with its top at 0.66 of the core height (y 718.2 to 837.0 um), and the carrier bus band keeps its centre at 0.34 of the core height (y 363.0 to 513.0 um).

The echo filter box is sized from the filter's cell area at a density of 0.40, a little above the 0.386 of the release 1.0 box (242,482 um2 of filter cells in 627,862 um2).
At 48 taps it runs from the east edge west to x 592.8 um, between the band and y 1,100.0 um.
Grown west at the 1.0 density it would take in the twiddle table and its capture box at their 1.0 place, and since a box keeps other cells out, the solver would be pushed away from its table (design review H3).
The table and the solver are therefore placed below the band.
The table stands at 0.2 of the bank span and 0.21 of the core height (x 123.4 to 540.0 um, y 215.5 to 334.2 um), with its pins facing south onto its capture box (y 185.5 to 200.5 um), and the solver has no box.
The carrier intake box runs from the west edge to x 494.9 um above the band, which leaves a corridor of about 98 um between it and the filter box.
Every other box covers no macro, and the echo filter box covers the delay line alone.

Both boxes stop 15 um below the north capture boxes (``north_channel``), so that the rows in front of the north banks stay free for the repeaters of the banks' address, data and mask nets and for the tie cells of their test pins.
Each macro's tie cells join its capture box (``tie_capture_boxes``), and at the clock tree only the cells that the layout adds join the boxes (``box_join_added_only``), since the solver's own cells joined to the filter box piled up along its bottom edge.
The tap registers, each read by three 16:1 selects, get three sites of padding on either side, and the placement density is 0.48.
These settings in ``flow/t48_outline.tcl`` come from the congestion map of the first pass, whose 197 tracks of global-route overflow lay in three places and a few single edges (``runs/t48.rst``, design review H7):

.. list-table:: Global-route overflow of the first pass and its causes
   :header-rows: 1

   * - Place (um)
     - Tracks
     - Cause
     - Setting
   * - x 1,591 to 1,757, y 994 to 1,145, east end of the north bank row
     - 87
     - tie cells and repeaters of bank 1's nets, pushed by the boxes into the free north-east corner
     - ``north_channel``, ``tie_capture_boxes``, filter box density 0.40
   * - x 1,174 to 1,454, y 554 to 749, bottom of the filter box
     - 89
     - tap registers packed against the box's edge with solver cells joined to the box, their nets crossing the rail via stacks under the TopMetal1 stripes
     - ``box_join_added_only``, tap padding, placement density 0.48
   * - x 871 to 886, y 425 to 655, over the carrier bus band
     - 14
     - the scan chain sent back across the band once per bus bit, and the solver wrapped round the table in the middle of the bank span
     - ``scan_pair_reach``, ``table_x_share`` 0.2

Global route of the closure layout ends with no overflow, and detailed route with no violation (``build/t48/flow/6_route.log``).
At a placement density of 0.50 the taps of lanes 0 and 1 still overflowed Metal2 and Metal4 by 21 tracks among their nets, so the density was lowered to 0.48.

The floorplan check (``scripts/check_floorplan.tcl``) fails on a box that covers a macro not listed for it in the outline settings (``box_macros``), and its bad input (``tests/cases/box_over_table.tcl``) moves the twiddle table into the echo filter box.
Its utilization item counts the spare cells as placed with the synthesized cells and macros when the outline plans spare groups, and reads 0.460 against 0.46 on the closure layout.

The placer arranges the filter along its data flow, from the delay line in the east to the estimate registers in the west, and the lanes interleave.
The plan has the three lanes side by side in the window's order from the delay line, each with its 16 window positions and 16 taps, and the reduction at the middle lane.
That arrangement was laid out in lane boxes that tile the filter box, each holding its lane's registers and the logic that only that lane reaches, with the shared logic in the middle box.
It routed worse on every figure, because lane 0's box jams below and west of the delay line and lane 2's along the bottom edge, so the placed arrangement is adopted.

.. list-table:: Lanes side by side against the placed arrangement, same settings and netlist (first-pass RTL)
   :header-rows: 1

   * - Figure
     - Placed, interleaved
     - Lane boxes side by side
   * - Global-route overflow
     - 0
     - 68 tracks on 62 edges
   * - Placed setup slack, slow corner
     - +1.038 ns
     - +0.878 ns
   * - Final setup slack, slow corner
     - +0.826 ns
     - +0.455 ns
   * - Routed wire length
     - 3,281,576 um
     - 3,500,138 um
   * - Window-to-lane and reduction nets over half-perimeter
     - 1.070 and 1.085
     - 1.079 and 1.064

.. list-table:: Register centroids of the echo filter in the placed closure layout (x, y in um)
   :header-rows: 1

   * - Registers
     - Lane 0
     - Lane 1
     - Lane 2
   * - Window, 16 positions
     - 1,817, 699
     - 1,677, 951
     - 1,848, 938
   * - Taps
     - 1,359, 609
     - 1,449, 908
     - 1,187, 882
   * - Products
     - 804, 651
     - 937, 947
     - 858, 792
   * - Lane sums
     - 716, 719
     - 723, 840
     - 733, 814

The centroids are taken from ``build/t48/flow/4_placed.def``, and the estimate registers lie at (661, 880).
On the routed layout the window-to-lane and reduction nets of all three lanes average 1.066 and 1.097 times their half-perimeter (``make route-ratio`` in ``make t48-scripts``).

The ports keep the edges of release 1.3 and the order of the interfaces along each edge, and their positions follow from the outline (:doc:`integration`, section Release 2.0 48-tap derivative).
The grid has the same layers, widths and pitches as in release 1.0, and the floorplan check found every Metal4 supply stripe of every macro with a via to Metal5.

Power
=====

The block is fed through its TopMetal1 stripes, which run north to south, 2.2 um wide, with VDD and VSS alternating every 37.8 um (25 VDD and 24 VSS stripes).
TopMetal2 belongs to the chip.
The block assumes that the chip runs TopMetal2 straps east to west across the stripes, at least 10 um wide and at most 150 um apart per net, with VDD and VSS straps alternating, each strap fed from both the west and the east, and a TopVia2 array at every crossing with a stripe of its own net.
The offset of the straps is free.

The static drop limit of 3% per rail, which is 36 mV of the 1.2 V typical supply at which power is signed off, is split as follows, for VDD and VSS alike.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Drop
   * - Block, from the cells to the strap crossings
     - 0.5%
     - 6 mV
   * - Chip grid, TopVia2 and TopMetal2 over the block included
     - 2.5%
     - 30 mV

The workload draws 44.4 mW at the typical corner (sign-off run ``signoff_final``), which is 37.0 mA per rail.
Fed only at the strap crossings, the block drops 2.73 mV (0.23%) on VDD and 2.82 mV (0.24%) on VSS at 44.1 mW on the release layout (``make ir-straps`` in run ``signoff_release``, ``runs/ir_straps.rst``).
Nearly all of this lies in the Metal1 rails and in the via stacks from Metal1 to TopMetal1, so it hardly depends on the straps: 2.8 to 3.0 mV for offsets of 0 to 125 um at the 150 um pitch, up to 3.9 mV at a 600 um pitch, and 6.9 mV at a 1,200 um pitch with one strap per net.
The block's share is about twice its measured drop, which leaves room for glitch power, left out of the zero-delay workload, and for later netlists.

The chip's part over the block follows from the kit's technology LEF (``sg13g2_tech.lef``): TopMetal2 has 0.0145 ohm per square, and a TopVia2 cut of 0.9 um has 2.2 ohm, at a pitch of 1.96 um inside 0.5 um of enclosure.
At least eight straps per net cross the 1,202 um height, so each carries at most 4.6 mA.
Across the 1,911 um width a 10 um strap has 0.0145 x 1,911 / 10 = 2.77 ohm, and fed from both ends it loses 4.6 mA x 2.77 ohm / 8 = 1.6 mV at its middle.
A crossing with a 2.2 um stripe holds one column of five cuts (0.44 ohm) and carries 0.19 mA on average, so the vias lose under 0.1 mV.
The straps over the block therefore take about 1.7 mV (0.14%) of the chip's 2.5%, and 28 mV remain for the chip grid from the pads to the block's edges.
This loss grows with the ratio of pitch to width, and a strap fed from one end only loses four times as much.

Clock structure
===============

The ``core_clk`` tree has leaves of at most eight pins and about nine levels.
The six SRAM clock pins are fed from an early tap, 0.67 to 0.90 ns ahead of the mean arrival at the registers, which gives the read path that time and gives the SRAM inputs their hold margin without delay cells.
The asynchronous reset and ``scan_en`` have buffer trees of their own, because in test mode ``core_rst_n`` reaches every reset pin directly.

