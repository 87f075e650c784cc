=====================
umbrine_rce interface
=====================

The block receives the VHT-LTF tones of four receive chains on a 96-bit
AXI4-Stream and sends a 512-tap impulse response per receive chain on a 128-bit
AXI4-Stream, both on ``clk``. You configure it, read its status and take its
interrupt through a 32-bit AXI4-Lite port on ``aclk``, and the chip's power
manager switches its datapath supply through a four-phase handshake on the same
clock. ``aclk`` is ``clk`` divided by two, with its rising edges on alternate
rising edges of ``clk``. Both resets are synchronous and active low.

This document gives what you see at the ports and registers of release 1.2.
Releases 1.0 and 1.1 differ from it only in the ID value and in lacking the
CONFIG.FRAME_TLAST field (see `Registers`_). The arithmetic that produces the
taps, and the derivation of the figures quoted here, are in the plan
(umbrine_rce channel estimator), and the reference model in ``model/``
reproduces every tap bit for bit.

Ports
=====

The "Clamped" column marks outputs that are forced to 0 while the datapath is
powered down.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``aclk``
     - in
     - 1
     -
     - Register clock, ``clk`` / 2 with aligned rising edges
   * - ``rst_n``
     - in
     - 1
     - clk
     - Datapath reset, synchronous, active low
   * - ``axil_aresetn``
     - in
     - 1
     - aclk
     - Controller reset, synchronous, active low

.. list-table:: Tone stream (west edge)
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Clamped
     - Description
   * - ``tone_tvalid``
     - in
     - 1
     - clk
     -
     - Beat valid
   * - ``tone_tready``
     - out
     - 1
     - clk
     - yes
     - Beat accepted when high together with ``tone_tvalid``
   * - ``tone_tdata``
     - in
     - 96
     - clk
     -
     - One tone of four chains
   * - ``tone_tlast``
     - in
     - 1
     - clk
     -
     - Bin 255 of every LTF symbol, or of the last one only
   * - ``tone_tuser``
     - in
     - 1
     - clk
     -
     - Frame mark: bin 0 of the first LTF symbol

.. list-table:: Tap stream (east edge)
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - Port
     - Dir
     - Width
     - Clock
     - Clamped
     - Description
   * - ``tap_tvalid``
     - out
     - 1
     - clk
     - yes
     - Beat valid
   * - ``tap_tready``
     - in
     - 1
     - clk
     -
     - Beat accepted when high together with ``tap_tvalid``
   * - ``tap_tdata``
     - out
     - 128
     - clk
     - yes
     - One tap of four streams
   * - ``tap_tlast``
     - out
     - 1
     - clk
     - yes
     - Tap 511 of a chain, or the abort beat
   * - ``tap_tuser``
     - out
     - 19
     - clk
     - yes
     - Chain, stream exponents, abort flag

.. list-table:: Register port and handshake (north edge)
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``axil_awaddr``
     - in
     - 8
     - aclk
     - Write byte address
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - aclk
     - Write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - aclk
     - Write data
   * - ``axil_wstrb``
     - in
     - 4
     - aclk
     - Byte strobes
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - aclk
     - Write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - aclk
     - Write response, always OKAY (0)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - aclk
     - Write response handshake
   * - ``axil_araddr``
     - in
     - 8
     - aclk
     - Read byte address
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - aclk
     - Read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - aclk
     - Read data
   * - ``axil_rresp``
     - out
     - 2
     - aclk
     - Read response, always OKAY (0)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - aclk
     - Read data handshake
   * - ``pwr_req``
     - in
     - 1
     - aclk
     - High requests power-down of the datapath
   * - ``pwr_ack``
     - out
     - 1
     - aclk
     - High while the datapath is clamped, in reset and unclocked
   * - ``irq``
     - out
     - 1
     - aclk
     - Interrupt, active high level

.. list-table:: Test (north edge)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - Test mode, static during a test, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 9
     - Chains 0 to 7 in the datapath, chain 8 in the controller
   * - ``scan_out``
     - out
     - 9
     - Chain outputs, bits 7 to 0 clamped. Tied low in the RTL and connected
       when the chains are stitched after placement.

The AXI4-Lite port has no protection signals.

Normal operation
================

After power-on, hold both resets low together with ``pwr_req`` low. The block
then powers its datapath up by itself and drops ``pwr_ack`` (see `Power
handshake`_). To run estimates:

1. Write CONFIG with the number of space-time streams, the window and the
   ``tone_tlast`` rule that your FFT follows.
2. Write IRQ_ENABLE as you need, and set CTRL.ENABLE.
3. Send the LTF symbols of a sounding frame on the tone stream, starting with a
   frame mark.
4. Take four tap packets, chains 0 to 3 in order. The DONE interrupt follows the
   last beat, and STATUS.ESTIMATES counts up by one.
5. Clear IRQ_STATUS.DONE. The block already waits for the next frame mark.

With ``tap_tready`` held high, the last tap of an estimate is accepted at most
11,000 ``clk`` cycles after the last tone beat at LANES = 4. At LANES = 4 the
tap packets of chains 0 and 1 leave while chains 2 and 3 are still being
transformed. At LANES = 8 the four packets leave one after the other, two
``clk`` cycles apart.

Tone stream
===========

A beat carries one FFT bin of all four receive chains.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``tone_tdata``
     - Content
   * - [24c+11:24c]
     - I of chain c, int12
   * - [24c+23:24c+12]
     - Q of chain c, int12

Frame rules:

* A frame is N_LTF LTF symbols, each of 256 beats in FFT bin order 0 to 255.
  Bin k is subcarrier k for k < 128 and k - 256 otherwise. N_LTF follows the
  CONFIG.STREAMS field (see `Registers`_).
* ``tone_tuser[0]`` is 1 on bin 0 of the first symbol (the frame mark) and is
  looked at only while the block waits for a mark.
* ``tone_tlast`` marks bin 255, either of every symbol (CONFIG.FRAME_TLAST = 0)
  or of the last symbol of the frame only (CONFIG.FRAME_TLAST = 1). It is 0 on
  every other beat. With N_LTF = 1 both settings give the same rule.
* After a reset, a power-up, an abort, a frame error or the end of an estimate,
  the block accepts and discards beats until a beat with the mark arrives while
  CTRL.ENABLE is 1. That beat is bin 0 of the new frame. The configuration is
  latched from CTRL and CONFIG as they stand when the mark is accepted.
* While it receives a frame, the block accepts at most one beat in any two
  consecutive ``clk`` cycles. ``tone_tvalid`` may drop between beats for as long
  as you like.
* While the block waits for a mark or receives a frame, ``tone_tready`` is low
  only in the cycle after each accepted beat and in the cycles after the end of
  an estimate that the next item gives.
* After the last beat of the last symbol, ``tone_tready`` stays low until the
  estimate has ended (its last tap accepted, or, after an abort, the offered
  beat and the abort beat, if any, accepted), and for up to three ``clk``
  cycles more.
* A ``tone_tlast`` on any other beat of the frame, or a missing one on a beat
  where the rule expects it, is a frame error. The block raises the
  FRAME_ERROR event, discards the frame, sends no taps for it and waits for the
  next mark. STATUS.ABORTED is not set.

Tap stream
==========

Each estimate gives four packets, one per receive chain in the order 0, 1, 2, 3.
A packet is 512 beats, taps 0 to 511 in delay order, with ``tap_tlast`` on
tap 511. The stream follows the AXI4-Stream rules, so ``tap_tvalid`` never
waits for ``tap_tready``, and once it is high, the beat is held unchanged until
it is accepted. Gaps may appear between beats and between packets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Content
   * - ``tap_tdata[32s+15:32s]``
     - I of stream s, int16
   * - ``tap_tdata[32s+31:32s+16]``
     - Q of stream s, int16
   * - ``tap_tuser[1:0]``
     - Receive chain, constant over the packet
   * - ``tap_tuser[4s+5:4s+2]``
     - Exponent of stream s, constant over the packet
   * - ``tap_tuser[18]``
     - Abort flag, 1 only on the abort beat

For stream s of chain c, tap n scaled by 2 to the power of its exponent
approximates the sum over the 512 points p of X[p] exp(+j 2 pi p n / 512). X is
the smoothed estimate, four times the channel from stream s to chain c in units
of the input LSB. Streams at or above N_STS carry zeros with exponent 0.

Tap n is the delay 6.25 n ns, counted from the start of the receive FFT window
and taken modulo 3.2 us, so a path that arrives before the window start appears
at the top taps (tap 511 is -6.25 ns). The taps do not keep the VHT cyclic
shifts of the transmitter. The block removes them before smoothing, so the taps
of every stream count from that stream's own zero delay and a path has the same
tap position on every stream.

An open packet that must end early, because of an abort or a power-down, is
closed by one abort beat: ``tap_tlast`` = 1, ``tap_tuser[18]`` = 1,
``tap_tuser[1:0]`` = the packet's chain, all exponents 0 and ``tap_tdata`` = 0.
A beat that is already offered when the request arrives is completed first. When
no packet is open, no abort beat is sent. The abort beat is offered from the
later of two edges: the edge at which the last data beat is accepted, and the
edge that ends the cycle in which the datapath sees the request (see `Order
rules`_).

Registers
=========

The registers are 32 bits wide. Only address bits [7:2] are decoded, so the two
low bits are ignored. Addresses not listed read as 0 and ignore writes, bits
outside a register's fields read as 0, and every response is OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - see below
     - Block identification and release
   * - 0x04
     - CTRL
     - RW
     - 0x0000_0000
     - Enable and abort
   * - 0x08
     - CONFIG
     - RW
     - 0x0000_000B
     - Streams, window and ``tone_tlast`` rule
   * - 0x0C
     - STATUS
     - RO
     - see below
     - State and counter
   * - 0x10
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - Interrupt enables
   * - 0x14
     - IRQ_STATUS
     - RW1C
     - 0x0000_0000
     - Interrupt events

.. list-table:: ID (0x00)
   :header-rows: 1
   :widths: 16 20 64

   * - Release
     - Value
     - CONFIG.FRAME_TLAST
   * - 1.0, 1.1
     - 0x5243_4501
     - Not present. CONFIG[4] is reserved, reads 0 and ignores writes.
   * - 1.2, 1.3
     - 0x5243_4502
     - Present

Read ID before you set FRAME_TLAST, because releases 1.0 and 1.1 ignore the
bit and keep the per-symbol rule.

.. list-table:: CTRL (0x04)
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Function
   * - [0]
     - ENABLE
     - While 1, the block takes the next frame mark. Clearing it lets an
       estimate in progress finish.
   * - [1]
     - ABORT
     - Writing 1 aborts the estimate in progress. Reads 0.
   * - [31:2]
     -
     - Reserved, read 0

.. list-table:: CONFIG (0x08)
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Function
   * - [1:0]
     - STREAMS
     - N_STS - 1. N_LTF is 1, 2, 4 and 4 for N_STS of 1, 2, 3 and 4.
   * - [3:2]
     - WINDOW
     - 0 bypass, 1 three-tone, 2 and 3 five-tone
   * - [4]
     - FRAME_TLAST
     - 0 for ``tone_tlast`` on bin 255 of every LTF symbol, 1 for
       ``tone_tlast`` on bin 255 of the last LTF symbol only
   * - [31:5]
     -
     - Reserved, read 0

.. list-table:: STATUS (0x0C)
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Function
   * - [0]
     - BUSY
     - An estimate is in progress, from its frame mark until it ends. Reads 0
       while powered down.
   * - [1]
     - POWERED_DOWN
     - Equal to ``pwr_ack``
   * - [2]
     - ABORTED
     - The last estimate ended by CTRL.ABORT or by power-down. Cleared by the
       next frame mark.
   * - [3]
     - FRAME_ERROR
     - Copy of IRQ_STATUS.FRAME_ERROR
   * - [7:4]
     - GROUPS
     - LANES / 2, the number of lane groups (2 at LANES = 4)
   * - [15:8]
     -
     - Reserved, read 0
   * - [31:16]
     - ESTIMATES
     - Count of completed estimates, wraps at 2^16

.. list-table:: IRQ_ENABLE (0x10) and IRQ_STATUS (0x14)
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Event
     - Set when
   * - [0]
     - DONE
     - The last beat of chain 3 is accepted
   * - [1]
     - ABORT
     - An estimate ends by CTRL.ABORT or by power-down
   * - [2]
     - FRAME_ERROR
     - A frame error is found
   * - [31:3]
     -
     - Reserved, read 0

Writing 1 to an IRQ_STATUS bit clears it. ``irq`` is high while any bit of
IRQ_STATUS AND IRQ_ENABLE is 1, and follows changes within one ``aclk`` cycle.

IRQ_STATUS and STATUS show an event, and STATUS.BUSY a change, within four
``aclk`` cycles after the beat that causes it is accepted. That beat is the
frame mark, the last tap, the abort beat or the tone beat that breaks a frame
rule. When an aborted estimate sends no abort beat, the time counts from the
later of two points: the cycle in which the datapath sees the request, and the
acceptance of the beat that was then offered.

AXI4-Lite rules:

* The address and data of a write may arrive in either order or together. The
  write is done once both are accepted, and it takes effect at the ``aclk``
  edge at which ``axil_bvalid`` rises.
* ``axil_bvalid`` rises at the ``aclk`` edge after the later of the two write
  handshakes, and ``axil_rvalid`` at the ``aclk`` edge after the read address
  handshake. Each ready signal is high again from the edge at which its
  response is accepted.
* One write and one read can be outstanding. ``axil_awready`` and
  ``axil_wready`` stay low from their handshake until the write response is
  accepted, and ``axil_arready`` stays low from its handshake until the read
  data is accepted.
* Every writable field is in byte 0, so only ``axil_wstrb[0]`` is used. A
  write with ``axil_wstrb[0]`` low changes nothing, neither IRQ_STATUS nor
  CTRL.ABORT, and gets its OKAY response as usual.
* Read data is the register value before the ``aclk`` edge at which
  ``axil_rvalid`` rises.

Order rules
===========

Where two requests meet on one register or resource, the outcome is as follows.
A cycle after an edge is counted from the cycle that begins at that edge. The
datapath sees CTRL.ABORT in the second ``clk`` cycle after the ``aclk`` edge
at which the write takes effect, and a power-down request in the fourth
``clk`` cycle after the ``aclk`` edge P at which ``pwr_req`` is first sampled
high. "Sees" below means that cycle. A beat is accepted in the cycle in which
its tvalid and tready are both high. A new tap beat can still be offered up to
and including the cycle in which the datapath sees the request, and from the
next cycle on no new data beat is offered. A beat offered by then is
completed, and an open packet, including one that such a beat opens, is then
closed by the abort beat.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - An event and a write of 1 to its IRQ_STATUS bit on the same ``aclk``
       edge
     - The bit stays set.
   * - A read and a write or event update of the same register on the same
       ``aclk`` edge
     - The read returns the old value. The next read shows the new one.
   * - A frame mark accepted in the cycle before the one in which the
       datapath sees a power-down request
     - Power-down wins. ``tone_tready`` falls and the frame gives no taps.
       Whether the ABORT event is raised for it is not specified.
   * - CTRL.ABORT seen in the cycle in which the last beat of chain 3 is
       accepted, or later
     - The estimate completes with DONE. No abort beat, and ABORTED is not set.
   * - CTRL.ABORT seen while the last beat of chain 3 is offered, one cycle
       or more before it is accepted
     - The beat completes. The estimate ends with ABORT and no abort beat,
       because ``tap_tlast`` has closed the packet. ESTIMATES does not count
       it.
   * - CTRL.ABORT seen between two packets, or while no packet has started
     - The estimate ends with ABORT. No beat is sent.
   * - CTRL.ABORT seen while no estimate is in progress
     - Nothing happens. No event is raised and ABORTED is unchanged.
   * - A frame mark and CTRL.ABORT
     - A mark accepted before the cycle in which the datapath sees CTRL.ABORT
       starts an estimate that the abort ends, as the rows above give. A mark
       accepted in that cycle or later starts a new estimate that the abort
       does not end, and it clears ABORTED.
   * - CTRL.ABORT and a power-down request during the same estimate
     - The estimate ends once, with one ABORT event and at most one abort beat.
   * - CONFIG or CTRL.ENABLE written during an estimate
     - The estimate keeps its latched configuration. The new value applies from
       the next frame mark.
   * - A CONFIG or CTRL.ENABLE update on the edge at which a frame mark is
       accepted
     - The mark takes the value from before the update.
   * - ``pwr_req`` changed before a power sequence has ended
     - The sequence runs to its end (``pwr_ack`` high or low), and then the new
       request is served. If ``pwr_req`` already has its new value at the
       ``aclk`` edge at which ``pwr_ack`` rises or falls, that edge is U or P
       of the new sequence.
   * - ``axil_aresetn`` during a power sequence
     - The sequence continues unchanged.
   * - ``rst_n`` during a power-down
     - The power-down completes. ``pwr_ack`` may rise during the datapath
       reset or after it.
   * - ``rst_n`` while CTRL.ABORT is on its way to the datapath
     - The estimate ends without DONE. Whether the ABORT event is raised is
       not specified.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Resets the datapath. An estimate in progress is lost without a DONE or
       ABORT event, an open tap packet is abandoned without ``tap_tlast``, and
       the datapath then waits for a frame mark. Registers (STATUS.ABORTED and
       ESTIMATES included), the AXI4-Lite port and the power state are
       unchanged. An event that the datapath raised in the last two ``clk``
       cycles before the reset acts may be lost.
   * - ``axil_aresetn`` alone
     - 4 ``aclk`` cycles
     - Resets the registers to their reset values and the AXI4-Lite port. A
       transaction in progress gets no response. The power sequencer, its
       state and ``pwr_ack`` are unchanged. An estimate in progress continues on
       its latched configuration and its taps are sent, but events during the
       reset are not recorded. No new estimate starts until CTRL.ENABLE is set
       again.
   * - Both together
     - Both low at one common ``aclk`` edge
     - Resets the datapath and the registers as above, and also puts the
       power sequencer into the powered-down state (clamps asserted, datapath
       reset asserted, datapath clock stopped), with ``pwr_ack`` rising at the
       first ``aclk`` edge at which both are sampled low. From the first edge
       at which the two are no longer both low, the sequencer follows
       ``pwr_req``. With ``pwr_req`` low it runs the power-up sequence, with
       that edge taking the place of U + 1.

The datapath registers ``rst_n`` once and gates ``tone_tready`` and
``tap_tvalid`` with that register. Both are therefore low from the first
``clk`` edge at which ``rst_n`` is sampled low, and ``tone_tready`` can rise
again from the second edge at which it is sampled high.

``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid`` are each ANDed with the ``axil_aresetn`` port, so they are low
in every cycle in which ``axil_aresetn`` is low, including the cycle before
the first ``aclk`` edge that samples it. ``irq`` and ``axil_rdata`` are cleared
at that edge. The ready signals rise at the first edge at which
``axil_aresetn`` is sampled high, and an access offered by then is accepted at
the following edge. The AXI4-Lite protocol keeps the master's valid signals
low during the reset.

The minimum lengths cover every pipeline and handshake that a reset must
clear. Eight ``clk`` cycles are four ``aclk`` edges, enough for the registered
datapath reset, the two-cycle event pulses toward the controller and the
detection of both resets on ``aclk``. Four ``aclk`` cycles clear the
AXI4-Lite handshakes and the one-cycle abort pulse that the datapath sees in two
``clk`` cycles. Holding both resets low over the same four ``aclk`` cycles is
enough for the combined reset.

Power handshake
===============

``pwr_req`` and ``pwr_ack`` form a four-phase handshake on ``aclk``. The power
manager may remove ``VDD_SW`` only while ``pwr_ack`` is high and ``pwr_req`` is
high. Before it drops ``pwr_req`` it must restore ``VDD_SW`` and let it settle.
It should change ``pwr_req`` only after ``pwr_ack`` has followed the last
change.

The controller registers ``pwr_req`` once, so each sequence starts one ``aclk``
edge after the request is first sampled. Power-down starts at the ``aclk`` edge
P at which ``pwr_req`` is first sampled high:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - When
     - What happens
   * - P + 1
     - Stop request to the datapath
   * - Fourth ``clk`` cycle after P
     - The datapath sees the request. ``tone_tready`` is low from this cycle
       and no further tone beat is accepted.
   * - As ``tap_tready`` allows
     - A tap beat already offered is completed. An open packet is closed by the
       abort beat. An estimate in progress ends with the ABORT event and
       STATUS.ABORTED.
   * - Edge D
     - The controller samples the datapath as stopped.
   * - D + 1
     - Clamps asserted. Every clamped output is 0 from here on.
   * - D + 2
     - Datapath reset asserted
   * - D + 3
     - Datapath clock stopped
   * - D + 4
     - ``pwr_ack`` rises, and STATUS.POWERED_DOWN reads 1.

``pwr_ack`` rises within 12 ``aclk`` cycles after the last tap beat is
accepted, or after P when no packet is open. A ``tap_tready`` held low delays
it for as long as it is held.

Power-up starts at the ``aclk`` edge U at which ``pwr_req`` is first sampled low
while ``pwr_ack`` is high:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - What happens
   * - U + 1
     - Datapath clock started. Clamps and datapath reset stay asserted.
   * - U + 2 to U + 8
     - Datapath reset held with the clock running
   * - U + 9
     - Clamps released after 16 ``clk`` cycles of reset. The datapath is still
       in reset, so every clamped output stays 0.
   * - U + 10
     - Datapath reset released
   * - U + 11
     - ``pwr_ack`` falls.

The datapath leaves reset one ``clk`` cycle after U + 10 and then waits for a
frame mark. ``tone_tready`` can rise at U + 11, the edge at which ``pwr_ack``
falls. The SRAM contents are undefined after power-up, which does not matter
because each estimate writes every word before reading it.

While ``test_mode`` is high, the clamp enable, the datapath reset and the
datapath clock enable hold their values, even through a reset of both domains.
The sequencer and ``pwr_ack`` still step as described, so after both resets
with ``test_mode`` high ``pwr_ack`` rises and falls again although the
datapath kept its clock and was never clamped. ``rst_n`` still resets the
datapath. The handshake is therefore not served during a test. The chip must
complete power-up before it raises ``test_mode`` and must not change
``pwr_req`` until ``test_mode`` is low again.

Port timing
===========

Each external delay counts from the mean arrival of the clock at the block's
registers, so the clock tree's insertion delay is not charged to the port. The
internal budget is the period less the external delay and the 25 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 16 14 14

   * - Ports
     - Clock
     - Dir
     - External delay
     - Period
     - Internal budget
   * - ``tone_tvalid``, ``tone_tdata``, ``tone_tlast``, ``tone_tuser``,
       ``rst_n``
     - clk
     - in
     - 400 ps
     - 889 ps
     - 464 ps
   * - ``tone_tready``
     - clk
     - out
     - 400 ps
     - 889 ps
     - 464 ps
   * - ``tap_tvalid``, ``tap_tdata``, ``tap_tlast``, ``tap_tuser``
     - clk
     - out
     - 360 ps
     - 889 ps
     - 504 ps
   * - ``tap_tready``
     - clk
     - in
     - 360 ps
     - 889 ps
     - 504 ps
   * - ``axil_*`` inputs including ``axil_aresetn``, ``pwr_req``
     - aclk
     - in
     - 800 ps
     - 1,778 ps
     - 953 ps
   * - ``axil_*`` outputs, ``pwr_ack``, ``irq``
     - aclk
     - out
     - 800 ps
     - 1,778 ps
     - 953 ps

A path from ``axil_aresetn`` through the reset gates to the five handshake
outputs above is timed from port to port and gets 1,778 - 800 - 800 = 178 ps.

The scan ports take the budgets of their chain's clock in every mode:
``scan_in[7:0]`` 400 ps and ``scan_out[7:0]`` 360 ps on ``clk``, and
``scan_in[8]`` and ``scan_out[8]`` 800 ps on ``aclk``. In the shift mode both
clocks run at 100 MHz. ``test_mode`` and ``scan_en`` are static in the
functional and shift modes.
