=========================
umbrine_rce design review
=========================

The plan was checked before design work began by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every
fault below was shown with a failing case and is fixed in the plan, the
interface specification and the design as stated. DR-10 records budgets that
were recomputed and found to hold. DR-12 to DR-15 were found later by the same
method and hold for the current plan.

Severity is high where an estimate or a protocol fails in normal use, medium
where a test, a sign-off figure or a later choice fails, and note where nothing
fails.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pilot tones are sent with the R matrix. At N_LTF = 2, pilot +11 gives
       stream 0 = H0 + H1 and stream 1 = 0, and smoothing spreads the bad tone
       over three to five neighbours. Every estimate then has error taps 22 to
       30 dB below the main tap.
     - high
     - With N_LTF of 2 or 4 the pilot points (11, 39, 75, 103, 409, 437, 473,
       501) are gaps, and the smoother fills them from their valid neighbours,
       also when the window is bypassed.
     - Model self-test. Testbench runs ``modes`` (N_LTF 1 and 2) and
       ``workload`` (N_LTF 4) with distinct channels per stream, compared tap
       by tap.
   * - DR-2
     - Block floating point with a half-range test lets (a - b)W reach 46,341.
       A stage-4 butterfly with a = 10,839 - j14,837, b = -10,235 + j10,295
       and W^72 gives 32,796 and wraps.
     - high
     - Stage inputs are kept below 2^13 per component: shift by one at a
       quarter of full range, by two at half range.
     - Testbench run ``extremes`` (aligned signs, line-of-sight peak). The
       model asserts that no component leaves 16 bits.
   * - DR-3
     - Ingress has no frame mark. An abort after bin 100 of LTF symbol 1 makes
       every later tone land 101 bins low, or every later LTF one symbol late.
     - high
     - ``tone_tuser[0]`` marks bin 0 of the first LTF symbol. After any reset,
       abort or misplaced ``tone_tlast``, ingress drops beats until the mark
       and latches its configuration there.
     - Testbench runs ``power``, ``resets`` and ``frame_errors``: power-down
       and each reset mid-symbol, a short symbol, each followed by a clean
       estimate compared with the model
   * - DR-4
     - A controller reset with ``pwr_req`` low clamps a pending tap beat,
       against the AXI4-Stream rules, and raises ``pwr_ack`` outside the
       handshake. A later request then removes the rail while the clamps
       reopen.
     - high
     - The controller reset alone no longer touches the power state. This
       replaced a first fix that let the power state follow ``pwr_req`` after
       the reset (see DR-13).
     - Testbench run ``aon_reset``: ``axil_aresetn`` alone mid-packet with
       ``pwr_req`` low and high, under the stream protocol checker
   * - DR-5
     - Power-down mid-packet ends the tap packet without ``tap_tlast``, so
       chain 0 of the next estimate joins it as one 813-beat packet.
     - high
     - An open packet is closed by one beat with ``tap_tlast`` and the abort
       flag (``tap_tuser[18]``). ``pwr_ack`` waits for ``tap_tready``.
     - Testbench runs ``power`` and ``abort`` at several tap positions with
       ``tap_tready`` stalls. Four-state power-down of the final netlist with
       tap 25 stalled (``make sim-power-x-packet``).
   * - DR-6
     - Forcing the clamps open with ``test_mode`` puts over 150 clamp inputs
       on an unpowered domain. Scan captures and ``scan_out`` go unknown and
       the AND gates draw through-current.
     - medium
     - Clamp enable, domain reset and domain clock enable are non-scan flops
       that hold their value while ``test_mode`` is high. The chip powers the
       domain up through the handshake before a test.
     - Scan shift simulation through every chain with the domain on.
       Four-state check that ``test_mode`` changes no clamp state.
   * - DR-7
     - The east bump column lies over the always-on region. With a separate
       grid per region only four ``VDD_SW`` bumps feed 71 mA of SRAM current
       (18 mA each), which gives 4 to 8% IR drop against 3% when scaled from
       a measured ASAP7 grid.
     - high
     - ``VDD_SW`` and ``VSS`` M8/M9 straps cross the always-on column, and
       only the M1/M2 rails and M5/M6 straps are separate per region. Bumps
       feed the grid over their pad area. M8/M9 widths are sized from an IR
       run at placement.
     - IR estimate at placement, then sign-off IR for both rails with maps
   * - DR-8
     - The SRAM Liberty already charges about 3.0 mW per clocked bank, so
       adding 5 mW to every instance counts 64 mW against 25 mW, and a window
       over the whole phase dilutes the output activity.
     - medium
     - Idle bank clocks are gated. Only the 2.0 mW that brings a busy bank to
       5 mW is added. Power is taken over the overlap of about 1,030 cycles
       that the workload run marks with FIGURE lines.
     - Power and IR sign-off on testbench run ``workload`` with that window,
       and the derivation in the plan
   * - DR-9
     - Choosing LANES by cell count alone can pick 6, which adds a lane group
       with no speed gain and no place in the floorplan.
     - medium
     - LANES is 2, 4 or 8, and elaboration stops on any other value. Two lanes
       miss the latency limit, so 4 or 8 is chosen by the nearer cell count.
     - Record of the first synthesis in ``runs/`` with the cell count and the
       choice
   * - DR-10
     - Recomputed and found to hold: the bank schedule without conflicts
       (10,946 cycles), the SRAM read path (about 0.40 ns of 0.864 ns), the
       port paths (90 ps or more of slack), the pin pitch on every edge and
       the area (34,900 um2, 88 x 396 um). These rest on estimates.
     - note
     - None needed
     - Placement timing at the slow corner, and the latency figure of
       testbench run ``workload`` (10,911 cycles at commit 354a2f5). The area
       rested on the cell estimate. Run place-1 sized the core at 104.60 x
       470.61 um from 14,356 um2 of measured cells (see the plan).
   * - DR-11
     - The 80 MHz tone rotation is not undone. A flat channel then gives
       tap 0 = -126 with the largest tap (153) at tap 511, and the window
       averages +H with -H at tones -65 and -64.
     - high
     - Ingress multiplies each tone by its LTF value and its rotation from one
       per-tone table (IEEE Std 802.11-2016, 21.3.7.5 and 21.3.8.3.5).
     - Model self-test and testbench run ``extremes`` with a flat channel and
       with a single path at a known delay, checked for the peak tap
   * - DR-12
     - Smoothing ignores the VHT cyclic shifts. Stream 3 is shifted by
       -600 ns, 67.5 degrees per tone, so the five-tone window has a gain of
       0.26 on the direct path and 0.60 on a reflection 200 ns later, and a
       filled pilot keeps 38% of its amplitude.
     - high
     - The smoother removes each stream's cyclic shift before the window. The
       taps of each stream count from that stream's own zero delay.
     - Testbench run ``modes``, cyclic-shift case (a direct path and a
       half-strength reflection 200 ns later on every stream, five-tone
       window), compared tap by tap with the model. The model self-test
       checks that every stream of that channel peaks at the direct path,
       and that it does not without the removal.
   * - DR-13
     - A controller reset during power-up opens the clamps onto a datapath
       that was never reset, and with ``pwr_req`` high it clamps a stalled tap
       beat.
     - high
     - ``axil_aresetn`` alone leaves the power sequencer and its three
       registers running. Only both resets together initialise it (clamped,
       domain reset, clock stopped), and it then follows ``pwr_req``.
     - Testbench run ``aon_reset``: ``axil_aresetn`` pulsed after ``pwr_req``
       falls and before ``pwr_ack`` falls, after which the power-up must
       complete
   * - DR-14
     - Power-up releases the domain reset before the clamps, so ingress takes
       a tone beat that the clamped port had refused.
     - high
     - After 16 reset cycles the clamps open while the domain reset still
       holds every ready and valid low. The reset is released next, and
       ``pwr_ack`` falls last.
     - Testbench run ``aon_reset``: a frame mark held on ``tone_tvalid``
       through the whole power-up, and that frame estimated correctly. The
       same on the final netlist from four-state power-down
       (``make sim-power-x-waiting``)
   * - DR-15
     - ``tone_tready`` and ``tap_tready`` have no timing budget, so the
       longest port path (``tone_tready``, about 180 um) is unconstrained.
     - medium
     - ``tone_tready`` gets a 400 ps output delay and ``tap_tready`` a 360 ps
       input delay, in the interface specification, the SDC and the sign-off
       configuration.
     - The SDC's output delay on ``tone_tready`` and input delay on
       ``tap_tready``, and the two ``[[timing.port]]`` entries of the
       project's sign-off configuration, which the sign-off sdc and slack
       checks apply
