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

Release 1.2 metal ECO
=====================

The frame TLAST change of release 1.2 was first made as a metal-only ECO on
release 1.1's layout (the plan, Release 1.2). That ECO runs at commit
819e1ab and is not a release, and the rows below concern it. It was checked
the same way, first on the plan of the job and then by a reviewer who got
only the interface change and the ECO plan. DR-16 to DR-20 were found in the
plan of the job, DR-21 to DR-23 by that reviewer, and DR-24 to DR-27 while
the mapping was built.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - A ``[frozen]`` table that freezes M1 fails on every rewired spare
       pin, since every pin of the kit is on M1 and each new connection or
       rerouted neighbour changes a V1 via.
     - medium
     - The ECO's sign-off configuration freezes M8, M9 and their vias
       (V7, V8), and keeps ports, pins, pin order, outline, base layers and
       clock tree.
     - Sign-off check ``frozen`` of the ECO configuration
   * - DR-17
     - A read-write CONFIG[4] built as one flip-flop cannot work: the
       controller has no ``w_data_q[4]`` (write data is applied a cycle after
       its handshake) and no ``r_data_q[4]`` (read data is registered), and
       release 1.1's ``[[allow]]`` lists name ``axil_wdata[4]`` as unread and
       ``axil_rdata[4]`` as constant.
     - high
     - Three always-on flip-flops (write data, field, read data) with their
       gates, counted against units 01 to 03 in the plan. The ECO
       configuration drops both bits from its ``[[allow]]`` lists.
     - ``eco/spares.tsv`` and the mapping script, which fails on a missing,
       used or misplaced spare. Sign-off checks ``structure`` and ``equiv``
       of the ECO configuration
   * - DR-18
     - A used spare flip-flop left off the scan chains fails the scan shift
       simulation, which sets a spare apart only while it is tied and
       unloaded.
     - medium
     - Each used flip-flop joins a chain of its domain ahead of a neighbour
       on its own clock net, with that neighbour's scan enable.
     - ``make sim-scan`` on the ECO's netlist (own checks of the ECO)
   * - DR-19
     - Release 1.1's testbench checks CONFIG's reserved bits and the old ID,
       so every run fails on the patched RTL (ten on the ID alone, and
       ``registers`` also on 16 CONFIG read-backs).
     - medium
     - The patch changes the bench's ID value and the CONFIG field test's
       defined bits (writes 0xFFFF_FFE0 and checks bits 4 to 0), and the
       netlist testbench's ID value. The run record lists each change.
     - Bench of the ECO configuration (12 runs), its gate simulation, and
       the own netlist testbench on the ECO's netlist
   * - DR-20
     - The base sign-off, the own checks and the views beside the ECO's
       route exceed the machine's memory (16.7 GB, about 9 GB and 23 to
       26 GB of 47 GB).
     - medium
     - ``make signoff`` runs in three phases: release 1.1's sign-off beside
       the ECO's synthesis and route, then release 1.1's own checks and
       views beside the ECO's sign-off, then the ECO's own checks and views.
       A sampler logs the memory in use.
     - The record of the ECO build in ``runs/``
   * - DR-21
     - The new input path from ``axil_wdata[4]`` through the AOI22, inverter
       and NAND2 into ``w_data_q[4]`` misses hold by 36.7 ps at the fast
       corner. The other write data bits reach their registers through a
       hold buffer.
     - high
     - The port reaches the AOI22 through three spare BUFx2 and two spare
       NOR2 wired as inverters, +21.0 ps on placement estimates.
     - Sign-off hold of the ECO configuration at every corner
   * - DR-22
     - The scan splices are outside the equivalence check, which compares
       functional mode only. Each splice adds one bit and one inversion to a
       chain.
     - medium
     - The scan shift simulation runs on the ECO's netlist, and the
       integration guide gives the new chain lengths.
     - ``make sim-scan`` on the ECO's netlist
   * - DR-23
     - The latch enable ``u_core/_2929_`` (an AOI21x1 with nine loads) would
       drive two more loads 48 to 51 um away at ``crossbar_04``, taking its
       slew from 101 ps to 151 ps before the new wire.
     - low
     - The enable's two new loads are spares of ``ingress_09``, 12 um away,
       which make the load and hold selects for ``crossbar_04``.
     - Sign-off slew check of the ECO configuration
   * - DR-24
     - The spare flip-flops take the clock of the nearest register of their
       group, and the nearest ones to the frame tracker (``ingress_08`` and
       ``ingress_09``) sit on clocks gated by the ingress units, so a
       register built there would load only while its ingress unit works.
     - high
     - ``frame_tlast_q`` is built at ``crossbar_04``, the nearest spare
       flip-flop on an ungated ``dom_clk`` leaf.
     - Sign-off ``equiv`` (clocks) of the ECO configuration
   * - DR-25
     - With ``frame_tlast_q`` latched under the same enable as the seven
       configuration registers, synthesis puts the eight behind a new clock
       gate, which the layout does not have.
     - medium
     - ``frame_tlast_q`` is cleared by the core reset, so that its enable
       differs and no clock gate is inferred.
     - Synthesis of the patched RTL (58 clock gates, as in release 1.1)
   * - DR-26
     - Synthesis maps unchanged modules differently once any module
       changes. All 16 twiddle multipliers came out with other cells, and
       the equivalence check left 23 to 46 of their product registers
       undecided.
     - high
     - The netlist that the ECO is compared with takes the changed RTL
       files' modules from the patched synthesis and every other module from
       release 1.1's synthesis (``eco/merge_synth.py``).
     - Sign-off ``equiv`` of the ECO configuration
   * - DR-27
     - The equivalence check pairs registers by name, and the spare
       flip-flop that implements ``frame_tlast_q`` keeps its own name, which
       left it and 154 registers of the frame logic unproved. Renaming the
       spare counts as a cell removed and one added.
     - medium
     - The compared netlist names ``frame_tlast_q`` after the spare, and the
       spare stores the true value as synthesis does. The RTL comparison
       lists the register under ``[[retimed]]``, so what it feeds rests on
       random cycles there.
     - Sign-off ``equiv`` and ``rtl`` of the ECO configuration

Release 1.2 order and lane faults
=================================

Simulation of the release 1.2 RTL against the interface found four more
faults. Each is mended in the RTL that release 1.2 lays out (the plan,
Release 1.2), and each test below fails on the RTL before the mend.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - CTRL.ABORT ends frame A, and frame B's mark is accepted in the cycle
       in which the datapath sees the abort. The abort and start events
       reach one ``aclk`` edge, the controller takes the abort first, and
       STATUS.ABORTED stays 1 after B's DONE.
     - medium
     - The core gives ``abort_last`` (the later of the two events was an
       abort) through the status clamp, and the controller loads ABORTED
       from it on either event.
     - Abort run, ``mark_against_abort`` with an open frame
   * - DR-29
     - A mark is accepted in the cycle before the one in which the datapath
       sees CTRL.ABORT. The mark is classified in that cycle while the
       tracker still waits, so the abort is dropped and the estimate runs
       to DONE.
     - medium
     - ``abort_mark_q`` carries an abort seen in the cycle that classifies a
       mark into the next cycle, where it ends the estimate with ABORT.
     - Abort run, ``mark_against_abort`` while waiting
   * - DR-30
     - After an abort, a mark with ``tone_tlast`` raises FRAME_ERROR but no
       start event, so ABORTED stays 1.
     - medium
     - A mark with TLAST raises the start event with the frame error.
     - Frame error run, TLAST on the frame mark after ABORT
   * - DR-31
     - At LANES = 2 the one-bit transform round index maps rounds 2 and 3
       onto chains 0 and 1, and chains 2 and 3 leave untransformed with
       exponent 0.
     - high
     - The index has the width of the round count (one bit at LANES = 4).
     - ``make bench-lanes`` at LANES = 2 and 8

Release 1.3 order fault
=======================

Simulation of release 1.2 against the interface found one more fault. It is
mended in release 1.3's RTL (the plan, Release 1.3), and the test below
fails on release 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - A beat that breaks a frame rule is accepted in the cycle before the
       one in which the datapath sees CTRL.ABORT or a power-down. The beat
       is classified in that cycle while the tracker still collects, so the
       block raises ABORT with FRAME_ERROR and sets ABORTED, although the
       frame error had ended the estimate first.
     - medium
     - The abort event leaves out a cycle that classifies a frame error.
     - Abort and power runs, ``frame_error_against_stop``
