=========
Interface
=========

This chapter gives what is seen at the ports and registers of ``loop_canceller``, fully enough to verify the block from it.
It holds for the 48-tap derivative ``loop_canceller_t48`` of release 2.0 too, except for the registers that section Release 2.0 at 48 taps lists.
Cycle numbers count rising edges of the port's clock, as in :doc:`specification`.
An input "in cycle n" is sampled by the edge that ends cycle n.

Ports
=====

Every output comes from a register, and no input reaches an output without passing a register.
Input and output delays are budgets against the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``carrier_valid``
     - in
     - 1
     - core_clk
     - west
     - 3.0 ns
     - a carrier is offered
   * - ``carrier_i``, ``carrier_q``
     - in
     - 16 each
     - core_clk
     - west
     - 3.0 ns
     - carrier value, signed
   * - ``carrier_index``
     - in
     - 13
     - core_clk
     - west
     - 3.0 ns
     - carrier index k, 0 to 5616
   * - ``carrier_symbol_start``
     - in
     - 1
     - core_clk
     - west
     - 3.0 ns
     - first carrier of a symbol
   * - ``carrier_symbol_index``
     - in
     - 2
     - core_clk
     - west
     - 3.0 ns
     - symbol number mod 4, read with the symbol start
   * - ``bus_in_valid``, ``bus_in_data``
     - in
     - 1, 96
     - core_clk
     - west
     - 3.4 ns
     - equalized-carrier bus from the demodulator
   * - ``cancel_valid``
     - out
     - 1
     - core_clk
     - west
     - 3.0 ns
     - a cancelled sample leaves
   * - ``cancel_i``, ``cancel_q``
     - out
     - 12 each
     - core_clk
     - west
     - 3.0 ns
     - cancelled sample, signed, held while ``cancel_valid`` is low, zero from a core reset until the first cancelled sample
   * - ``bus_out_valid``, ``bus_out_data``
     - out
     - 1, 96
     - core_clk
     - east
     - 3.4 ns
     - the bus, two cycles later
   * - ``ref_valid``, ``ref_i``, ``ref_q``
     - in
     - 1, 12, 12
     - core_clk
     - east
     - 3.8 ns
     - reference sample from the remodulator
   * - ``rx_valid``, ``rx_i``, ``rx_q``
     - in
     - 1, 12, 12
     - core_clk
     - north
     - 3.0 ns
     - received sample
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - south
     - 9 ns
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - hclk
     - south
     - 9 ns
     - AHB-Lite slave outputs
   * - ``core_clk``, ``hclk``
     - in
     - 1 each
     -
     - south
     -
     - 133.33 MHz and 50 MHz, asynchronous to each other
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     - core reset, active low
   * - ``hreset_n``
     - in
     - 1
     - hclk
     - south
     - 9 ns
     - AHB reset, active low, release timed against ``hclk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - south
     -
     - scan shift enable and test mode, low in operation
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9 each
     - 0 to 7 core_clk, 8 hclk
     - south
     -
     - scan chains

Sample streams
==============

.. list-table::
   :header-rows: 1

   * - Event
     - Condition to be accepted
     - Outcome
   * - ``rx_valid`` in cycle a
     - core out of reset and a at least 16 cycles after the last accepted received sample
     - ``cancel_valid`` in cycle a + 3 with the cancelled sample. Too early: dropped and counted in ``RX_OVERRUN``.
   * - ``ref_valid`` in cycle x
     - block ready and x at least 16 cycles after the last accepted reference sample
     - written into the delay line and shifted into the window. Too early: dropped and counted in ``REF_OVERRUN``.
   * - ``carrier_valid``
     - block ready, index at most 5616, in ascending order within a symbol (:doc:`specification`, carrier intake)
     - decoded. Otherwise dropped and counted in ``CARRIER_ORDER``.
   * - ``bus_in_valid`` in cycle n
     - core out of reset
     - ``bus_out_valid`` and the data in cycle n + 2

The two sample strobes may keep any phase to each other.
The pairing of received and reference samples depends only on the order in which they arrive (:doc:`specification`, echo filter), so a reset that ends anywhere in the sample period gives the same pairing.

AHB-Lite slave
==============

A transfer starts in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get a zero-wait OKAY response.
Only word transfers are supported.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - ``ahb_hsize`` other than 010, ``ahb_haddr[1:0]`` not 00, an unmapped address, or a write to a read-only address
     - ERROR, decided in ``hclk`` without reaching the core
   * - An access that reaches the core and is accepted
     - wait states, then OKAY
   * - A write of a value out of range, or a twiddle-table access while ``SOLVER_ENABLE`` is 1 or a solve is in progress
     - wait states, then ERROR, with nothing changed in the core
   * - Any access while the core is in reset, including one already waiting
     - ERROR, and the request is withdrawn

A wait state has ``ahb_hreadyout`` low and ``ahb_hresp`` low.
OKAY ends with one cycle of ``ahb_hreadyout`` high and ``ahb_hresp`` low, in which a read's data is on ``ahb_hrdata``.
ERROR takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high, the second with both high.
``ahb_hrdata`` holds the data of the last read that ended with OKAY, and is zero after an AHB reset.
The next transfer's address phase may coincide with the last cycle of a response, as AHB-Lite allows.

Crossing
--------

An access that reaches the core is carried by one four-phase handshake.
In the first cycle of the data phase the slave loads the address, the direction and the write data into held registers, provided the crossing is idle (request low and the synchronized acknowledge low); otherwise it adds wait states until it is.
It raises the request three ``hclk`` edges after that load, unless the AHB reset has taken effect by then (:doc:`specification`, sections Control and Resets).
The core performs the access in the first ``core_clk`` cycle in which it sees the synchronized request high: a read takes the value of that cycle, and a write lands at the end of that cycle.
It raises the acknowledge at the end of that cycle, with the read data and an error flag held beside it.
A ``TWIDDLE`` read that ends with OKAY reads the table in that cycle and raises the acknowledge two ``core_clk`` cycles later.
The slave ends the transfer when it sees the synchronized acknowledge, drops the request, and takes no new access until the core has dropped the acknowledge and the slave has seen it low.
An access therefore takes about five ``hclk`` cycles plus two ``core_clk`` cycles to be performed, and has 7 to 9 wait states in all, or 8 to 10 for a ``TWIDDLE`` read that ends with OKAY.

Resets
------

``core_rst_n`` reaches the ``hclk`` side through two flops that it does not reset.
Their output raises the core-in-reset flag and clears the request, the held fields and the acknowledge synchronizer synchronously, two ``hclk`` edges after ``core_rst_n`` falls.
While the flag is set, a waiting access and every new access end with ERROR.
The flag clears two ``hclk`` edges after ``core_rst_n`` rises.
An access that starts after that waits, if need be, until the core is out of reset, and is then performed.
The slave acts on a core reset only at ``hclk`` edges, so ``hclk`` must run throughout a core reset, the power-up reset included, and for at least two ``hclk`` cycles after ``core_rst_n`` rises.
Otherwise a request that the reset should have withdrawn is performed once the core leaves reset, and at power-up the core performs whatever access the crossing's flops hold.

``hreset_n`` resets the AHB protocol state synchronously, two or three ``hclk`` edges after it falls, and releases it at the first edge at which it is high again, so a transfer in the first cycle after the release is taken.
The crossing keeps running through an AHB reset: an access whose request was raised is performed once in the core and its handshake completes, while its response is lost if the reset takes effect before the end of its OKAY cycle.
A transfer that starts after the release waits until that handshake has completed.
An access that is under way when ``hreset_n`` falls reaches the core whole or not at all, by the rule in :doc:`specification` (section Resets), so the master may change ``ahb_hwdata`` as soon as ``hreset_n`` falls.

Both resets must be held low for at least four cycles of their own clock.
A read of ``CLIP_COUNT_RC`` or ``ERRORS_RC`` across either reset is given cycle by cycle in section Read-and-clear views.

In release 2.0 the flag follows the core's released reset, so it clears two ``hclk`` edges after the core leaves reset, which is itself two ``core_clk`` edges after ``core_rst_n`` rises.
The core performs no access after a core reset until it has seen the slave withdraw the requests of that reset, so ``hclk`` must run throughout a core reset and for at least four ``hclk`` cycles after ``core_rst_n`` rises (:doc:`specification`, section Release 2.0 core reset across a refused access).

Register map
============

Addresses are byte offsets. Bits not listed read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``CONFIG``
     - RO
     - TAPS, TAPS/16
     - [7:0] TAPS, [11:8] lanes
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] SOLVER_ENABLE, [1] TAP_CLEAR (write 1 to set every tap to zero, reads 0)
   * - 0x008
     - ``LOOP_DELAY``
     - RW
     - 8
     - [7:0] D, the filter delay of tap 0 in samples. A written value (all 32 bits, unsigned) below 8 or above 255 gets ERROR.
   * - 0x00C
     - ``PATH_DELAY``
     - RW
     - 0
     - [12:0] P, the delay in samples from a cancelled sample leaving to its retransmitted copy entering as a reference sample. A value above 8191 gets ERROR.
   * - 0x010
     - ``STEP``
     - RW
     - 3
     - [3:0] m, the tap update step 2^-m. A value above 15 gets ERROR.
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] READY, [1] SOLVE_BUSY, [31:16] SOLVE_COUNT (wraps)
   * - 0x018
     - ``ERRORS``
     - RW
     - 0
     - [7:0] CARRIER_ORDER, [15:8] SOLVE_OVERRUN, [23:16] RX_OVERRUN, [31:24] REF_OVERRUN, each saturating at 255. Any write clears all four.
   * - 0x01C
     - ``TMCC_MASK``
     - RO
     - 0
     - [12:0] coherent-segment mask, bit s for segment number s
   * - 0x020
     - ``TMCC_LAYERS``
     - RO
     - 0
     - [2:0] layer A modulation, [6:3] layer A segments, [10:8] layer B modulation, [14:11] layer B segments, [18:16] layer C modulation, [22:19] layer C segments, [31] VALID
   * - 0x024
     - ``CLIP_COUNT`` (added in release 1.1)
     - RW
     - 0, by the core reset only
     - [15:0] cancelled samples that left with the real or the imaginary part at full scale (+2047 or -2048), a sample with both parts there counted once, holding at 65,535. Any write clears it, whatever its data.
   * - 0x028
     - ``CLIP_COUNT_RC`` (added in release 1.3)
     - RO
     - 0, by the core reset only
     - [15:0] the count of ``CLIP_COUNT``. A read restarts the count (see below).
   * - 0x02C
     - ``ERRORS_RC`` (added in release 1.3)
     - RO
     - 0
     - the four counts of ``ERRORS``, in the same bits. A read restarts each of them (see below).
   * - 0x400 to 0x7FC
     - ``TWIDDLE[i]``
     - RW
     - not reset
     - word i = (offset - 0x400) / 4, all 32 bits stored. [13:0] cosine, [29:16] sine.
   * - 0x800 to 0x800 + 4 (TAPS - 1)
     - ``TAP[t]``
     - RO
     - 0
     - [11:0] real part, [27:16] imaginary part of tap t

Addresses between 0x030 and 0x3FC, and from 0x800 + 4 TAPS upward, are unmapped.
In release 1.0, 0x024 was unmapped too, and before release 1.3 so were 0x028 and 0x02C: an access to them got ERROR.

Read-and-clear views
--------------------

``CLIP_COUNT_RC`` and ``ERRORS_RC`` are views of the counters of ``CLIP_COUNT`` and ``ERRORS``.
Let P be the ``core_clk`` edge that ends the cycle in which the core performs a view read (section Crossing), which is the edge that captures the read data.
The read returns the count as it stands just before P, so every event counted up to and including the cycle before the perform cycle is in the value.
At P the count restarts from the event of the perform cycle: it becomes 1 if an event is counted in that cycle, and 0 otherwise.
``ERRORS_RC`` restarts each of its four fields from that field's own event of the perform cycle.
An event is counted in cycle n when, without an access, its count would rise at the end of cycle n.
For ``CLIP_COUNT`` this is the cycle after the sample leaves.
A count held at its top value (65,535, or 255 for a field) is returned as it is and restarts in the same way, and the events that it missed while held are lost.

A write to either view gets ERROR, as a write to any read-only register does, and reaches nothing in the core.
A view read refused for its size or its alignment, or because the core is in reset, is not performed and restarts nothing.
``CLIP_COUNT`` and ``ERRORS`` keep their own rules: a read of them restarts nothing, and a write clears the count and wins over an event in the same cycle.

Two reads of the same view in a row therefore account for every event short of saturation, provided that no write to the counter and no core reset comes between them.
The first returns the events counted before its perform cycle, and the second those counted from the first one's perform cycle up to the cycle before its own.
The one exception is a view read that the core performs while its response is lost to an AHB reset (table A view read and a reset, below): the count restarts, and the events in the lost value reach no read.

Views and resets
^^^^^^^^^^^^^^^^

The table below gives the outcome of a read of ``CLIP_COUNT_RC`` or ``ERRORS_RC`` for a reset that falls in each ``hclk`` cycle of the read.
The edges of the read are named as follows, with the crossing idle at the start:

.. list-table:: Edges of a read
   :header-rows: 1

   * - Edge
     - Clock
     - Event
   * - A
     - hclk
     - ends the address phase
   * - E0 = A + 1
     - hclk
     - launch: the slave loads the held registers
   * - E1 = A + 2, E2 = A + 3
     - hclk
     - hold
   * - E3 = A + 4
     - hclk
     - the request rises
   * - P
     - core_clk
     - the core performs the read: it captures the read data, restarts the count and raises the acknowledge
   * - K1 = A + W - 2
     - hclk
     - the first ``hclk`` edge after P
   * - K2 = A + W - 1
     - hclk
     - the synchronized acknowledge rises
   * - K3 = A + W
     - hclk
     - ends the last wait state: ``ahb_hreadyout`` rises with the value on ``ahb_hrdata``
   * - K4 = A + W + 1
     - hclk
     - ends the OKAY cycle, at which the master takes the value

W is the number of wait states, 7 or 8 by the phase of the two clocks, and one more when a synchronizer flop resolves late.
A testbench takes W, and so K1 to K4, from the same read without a reset.
When the crossing is not idle at the first cycle of the data phase, E0 to E3 move later by the cycles that the slave waits for it, and W grows by the same number.

A reset that falls in the ``hclk`` cycle that ends at edge X is first sampled at X.
``hreset_n`` then takes effect at X + 2: from that edge ``ahb_hreadyout`` is high, ``ahb_hresp`` low and ``ahb_hrdata`` zero, and the transfer is ended without a response.
The core reset acts on the core at once and reaches the slave at X + 2, which then ends the transfer with ERROR in the cycles that end at X + 3 and X + 4.
A fall within the resolving window of the synchronizer flop at edge X gives the row of the cycle that ends at X or of the one that ends at X + 1.

.. list-table:: A view read and a reset
   :header-rows: 1

   * - Reset falls in the cycle that ends at
     - Read in the core
     - Count
     - Response
   * - ``hreset_n``, A or earlier
     - not performed
     - not restarted, counts on
     - none (lost)
   * - ``hreset_n``, E0
     - not performed
     - not restarted, counts on
     - none (lost)
   * - ``hreset_n``, E1
     - not performed
     - not restarted, counts on
     - none (lost)
   * - ``hreset_n``, E2
     - performed once at P
     - restarted at P
     - none (lost)
   * - ``hreset_n``, E3
     - performed once at P
     - restarted at P
     - none (lost)
   * - ``hreset_n``, any edge after E3 up to K1
     - performed once at P (before or after the fall)
     - restarted at P
     - none (lost)
   * - ``hreset_n``, K2
     - performed once at P
     - restarted at P
     - OKAY with the value in the cycle that ends at K4, although ``hreset_n`` is already low
   * - ``hreset_n``, K3
     - performed once at P
     - restarted at P
     - OKAY with the value
   * - ``hreset_n``, K4
     - performed once at P
     - restarted at P
     - OKAY with the value
   * - ``core_rst_n``, A - 2 or earlier, and still low at A - 2
     - not performed
     - zero from the fall (core reset)
     - ERROR in the cycles that end at E0 and E1
   * - ``core_rst_n``, any edge from A - 1 up to K1
     - not performed, or performed at P when P comes before the fall
     - zero from the fall (core reset)
     - ERROR in the cycles that end at X + 3 and X + 4
   * - ``core_rst_n``, K2 or later
     - performed once at P
     - restarted at P, then zero from the fall (core reset)
     - OKAY with the value in the cycle that ends at K4

The value is the count that P captured.
In the rows of ``hreset_n`` from E2 to K1 the core performs the read but its value never reaches the bus, so the events that it held are lost.
This is the one exception to the accounting rule above.
In the other rows of ``hreset_n`` either the read is not performed and the count goes on, or its value is returned.
In the rows K2 to K4, ``hreset_n`` is already low when the OKAY cycle ends, so a master that is reset by the same signal can drop the value, with the same loss as in the rows E2 to K1.
A core reset clears both counters, so in its rows both read zero after the reset and count the events from its release.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A pilot write and a solver read of the same bank in one cycle
     - The read goes first and the pilot is written one cycle later. A pass sees a pilot only if it was written before the pass read the word that holds it, so a pilot written into the second half of a word after that read is seen only by later passes.
   * - A tap update or tap clear and a filter frame
     - One that would land in slots 0 to 14 of a frame lands at the end of slot 15, so a frame always uses one set of taps.
   * - A window shift and a filter frame
     - The same rule, so a frame always uses one window.
   * - A tap clear and a tap update landing in the same cycle
     - The clear wins and the update is lost.
   * - A register write during a solve
     - D, P, m and the mask are taken at the start of the solve and the write acts from the next solve. Clearing SOLVER_ENABLE ends the solve, and no further update of it lands.
   * - A loop-delay write while samples stream
     - Each reference sample's delay-line read uses D as it is in that read cycle, so window positions filled before the write keep the old alignment until they have moved out (TAPS reference samples later).
   * - A solve request (carrier 5616) while a solve is in progress
     - Dropped and counted in ``SOLVE_OVERRUN``.
   * - A twiddle-table access while SOLVER_ENABLE is 1 or a solve is in progress
     - ERROR, and the table is unchanged. Software clears SOLVER_ENABLE, waits for SOLVE_BUSY to read 0, loads the table and sets SOLVER_ENABLE again.
   * - A tap read and a tap update in one cycle
     - The read returns the value before the update.
   * - A write to ``ERRORS`` and a counted event in one cycle, or a write to ``CLIP_COUNT`` (release 1.1) and a counted sample in one cycle
     - The write wins and the event or sample is not counted; the count reads zero after the write. An order error counts in the cycle in which its carrier is sampled (in releases 1.0 to 2.0, one cycle later; releases 1.3.1 and 2.0.1 mend it), an overrun in the cycle of its strobe. A sample that leaves with ``cancel_valid`` high in cycle c is counted in cycle c + 1, so a ``CLIP_COUNT`` write performed in cycle c + 1 loses that sample, and one performed in cycle c clears the count before it, and the sample counts as the first.
   * - A view read (release 1.3) performed in cycle p and an event counted in cycle p
     - The value returned does not hold the event, and the count restarts at 1 with it. For ``CLIP_COUNT_RC`` this is a sample that left in cycle p - 1.
   * - A view read performed in cycle p and an event counted in cycle p - 1
     - The value returned holds the event, and the count restarts at 0 unless a further event is counted in cycle p.
   * - A view read performed in cycle p and an event counted in cycle p + 1
     - The event counts after the restart, so the count is 1 at the end of cycle p + 1, or 2 when an event was counted in cycle p too.
   * - A view read and a write to ``CLIP_COUNT`` or ``ERRORS``, or two view reads
     - The crossing carries one access at a time, so they are never performed in the same cycle and act in the order of the bus.
   * - A reference and a received sample in one cycle
     - The reference counts in W for the frame that the received sample starts.
   * - A symbol start that finds a frame, and the carriers around it
     - The mask and ``TMCC_LAYERS`` change at the end of cycle c + 1 for a symbol start accepted in cycle c. The symbol-start carrier itself uses the old mask, and every later carrier the new one.

Releases 1.3.1 and 2.0.1
========================

``loop_canceller`` release 1.3.1 has the ports, budgets, responses, crossing, register map and rules of release 1.3, and ``loop_canceller_t48`` release 2.0.1 those of release 2.0.
In both an order error counts in ``ERRORS.CARRIER_ORDER`` in the cycle in which its carrier is sampled, so an ``ERRORS`` write or a view read performed in that cycle wins over it (section Where requests meet).
Release 1.3.1 has the resets of release 2.0: the slave follows the core's released reset and the core waits for the slave's withdrawal after a core reset, which needs ``hclk`` running for four ``hclk`` cycles after ``core_rst_n`` rises (section Resets).

Release 2.0 at 48 taps
======================

``loop_canceller_t48`` has the ports, budgets, responses, crossing, register map and rules of release 1.3, with TAPS = 48.
Its resets differ in one respect: the slave follows the core's released reset and the core waits for the slave's withdrawal after a core reset, which needs ``hclk`` running for four ``hclk`` cycles after ``core_rst_n`` rises instead of two (section Resets).
Only the registers below follow the tap count.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Release 1.3 (TAPS = 32)
     - Release 2.0 (TAPS = 48)
   * - 0x000
     - ``CONFIG``
     - 0x0000_0220 (32 taps, 2 lanes)
     - 0x0000_0330 (48 taps, 3 lanes)
   * - 0x800 to 0x800 + 4 (TAPS - 1)
     - ``TAP[t]``
     - 0x800 to 0x87C, 32 words
     - 0x800 to 0x8BC, 48 words
   * - 0x800 + 4 TAPS and above
     - unmapped, ERROR
     - 0x880 to 0xFFC
     - 0x8C0 to 0xFFC

Software can tell the two sizes apart by ``CONFIG``.
