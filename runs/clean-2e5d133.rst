=====================================================================
Release 1.2 layout, build clean-2e5d133
=====================================================================

Release 1.2 is the frame TLAST mode (CONFIG.FRAME_TLAST, ID 0x5243_4502)
with four mends of its RTL, laid out by the whole flow from synthesis. The
layout was built by ``make final gds`` in a clean clone of commit 2e5d133
with an empty build folder (build clean-2e5d133). Sign-off, the own checks
and the hand-off views then ran by ``make signoff`` in a clean clone of
commit 968691f with that build folder moved in. The commits between the
two change the testbench, ``make test``, documents and records, and none of
the files that the flow stages read, so every stage's content stamp stood
and make rebuilt nothing of the layout.

RTL and tests
-------------

The frame TLAST patch of the metal-only ECO (``eco/frame_tlast.patch``,
commit 653a25f) was applied to ``rtl/`` and ``tb/`` (commit 6c2d854), and
commit 2d608d7 mended four faults that simulation of that RTL showed:

* An abort and the next frame's mark one cycle apart reached one ``aclk``
  edge, where the controller took the abort first, so STATUS.ABORTED stayed
  1 after the new estimate's DONE. The core now gives the order
  (``abort_last``) through the status clamp.
* An abort seen in the cycle that classifies a mark was dropped. It now
  ends the estimate that the mark starts (``abort_mark_q``).
* A mark with ``tone_tlast`` raised FRAME_ERROR without a start event, so
  ABORTED stayed set. It now raises both.
* At LANES = 2 the one-bit transform round index sent chains 2 and 3
  untransformed. The index now has the width of the round count, one bit at
  LANES = 4, where the logic is unchanged.

Release 1.1's twelve bench runs passed on the mended RTL (run bench-quick,
16 of 16 items, latency 10,911 cycles). The new checks of commit 27398b3
fail on 6c2d854 and pass on 2d608d7 (run bench-mends)::

    abort, 6c2d854:   cycle from B + 1 ...: 0c reads 00020024, expected 00020020
    frame_errors:     0c reads 0001002c, expected 00010028
    bench-lanes, 2:   workload chain 2 tap 0: got 0...0 exponents 0000, model 004f...fede exponents 4444
    bench-lanes, 2d608d7: PASS at LANES = 2 8 (latency 19,763 and 7,256 cycles)

Coverage on the mended RTL reads lines 99.6% and branches 99.4%, and the
mutants 27 of 30 and 19 of 20, with no survivor in the new logic.

Stopped build clean-2d608d7
---------------------------

The first clean build, of commit 2d608d7, was stopped at the tree repair.
Its setup read -553.5 ps at the tree stage and -469.6 ps after the tree
repair at ``tone_tready``, where release 1.1 read -32.7 ps. The port's
output buffer, which ``buffer_ports`` puts beside the west pin, belongs to
the always-on domain, whose region is the east strip about 1,800 sites
away. That is beyond the legalizer's search window of 500 sites, and
detailed placement put the buffer at (98.4, 7.0) um, 232 um south of its
row, with 65 fF and 1.1 ns of slew at the port::

    output1394/Y (BUFx6f_ASAP7_75t_L)   65.2 fF   288.0 ps
    tone_tready (out)                  slew 1124.2 ps   372.2 ps
    slack (VIOLATED)                   -553.5

Commit 2e5d133 moves each cell that placement repair adds to its domain's
side of the boundary, in its own row, before legalization, as the late
stages already did (one ``move_to_side`` for both). On 3_3_repair.odb of
the stopped build it moved the buffer to (96.6, 239.3) um. In clean-2e5d133
placement repair moved 238 cells, and the buffer was legalized at
(97.3, 239.8) um, where the port path read -31.9 ps after detailed
placement on ideal clocks.

Flow
----

``make final gds FLOW_THREADS=8 ROUTE_THREADS=14`` took 167.8 minutes
(10,070.8 s, peak 25.2 GB in the routed ECO), with CI of 86ed63a beside its
placement stages. Synthesis gave 114,361 cells (SHA-256 ``aaf83887...``; 114,734
in release 1.1).

.. list-table:: Stage figures, clean-ea7d6ec (release 1.1) and clean-2e5d133
   :header-rows: 1

   * - Stage
     - clean-ea7d6ec
     - clean-2e5d133
   * - Tree repair (setup / hold, flow mode)
     - -32.7 / -1.6 ps
     - -73.8 / +14.7 ps
   * - Global route
     - +4.4 / -46.8 ps, no overflow
     - -50.6 / -1.8 ps, no overflow
   * - Detailed route
     - 0 markers
     - 0 markers, -31.7 / -32.9 ps
   * - Routed ECO
     - two rounds, two DRT-1231 restarts
     - one round, no restart; 249 cells to SLVT in two flavour rounds, 267
       cells added, resized or moved, 539 nets rerouted, 0 markers
   * - Final, func mode
     - setup +9.1 ps, hold +12.0 ps
     - setup -2.2 ps (TNS -15.9 ps), hold +8.0 ps

The worst setup path is the one of release 1.1, ``tap_tready`` into the
output unit's ``tap_tdata`` registers through 13 cells, all SLVT after the
routed ECO. The input budget of 360 ps counts from the clock arrival of the
register to which the port budgets refer (``b_im_scaled_q[0]`` of lane 0,
530.8 ps at SS with the late derate), and the capture register
``tap_tdata[27]`` is clocked at 450.1 ps with the early derate, 80.7 ps
earlier in the flow's report and 81.8 ps in sign-off's. Sign-off's port
skew check passes: the largest distance from the ``clk`` mean is 38.8 ps at
SS (``tap_tdata[61]``, on the late side). How far the early registers of
the output unit lie from the mean without the derates was not read.

Sign-off
--------

``make signoff JOBS=12`` in the clean clone of 968691f ran the three groups
side by side in 65.3 minutes (3,918 s, peak 27.0 GB in use). The make of
commit 27ef1b3 before it had started every group as ``make test``, because
the recipe read the group targets from unset shell variables. Commit 968691f
starts them from make's own lists, and the build folder was moved on
unchanged.

signoff-12, ``signoff run --record`` (65.2 minutes)::

    FAIL  slack        52 of 54 items passed, 1834 s
            fail setup/func/SS: -0.003288 ns (at least 0), tap_tready to u_core/u_output/tap_tdata[27]$_SDFFE_PN0P_/D; 33 of 26023 endpoints miss, by 0.04243 ns in all
            fail setup/off/SS: -0.003288 ns (at least 0), tap_tready to u_core/u_output/tap_tdata[27]$_SDFFE_PN0P_/D; 33 of 26016 endpoints miss, by 0.04243 ns in all
    SIGNOFF FAIL umbrine_rce (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: bench 16 of 16, gatesim 24 of 24, coverage,
mutants 27 of 30 and 19 of 20 (survivors 13, 25, 29 and 97, none in the new
logic), equiv (12,445 registers), rtl (9 of 12,657 next states on random
cycles, the twiddle registers as before), crossings, drc, lvs, routing,
electrical, clocks, ir, power, size and the rest. The miss stands in
``signoff/pending``. ``make compare-timing`` did not run, since its recipe
follows a passing sign-off.

The own checks group passed (41.5 minutes): crossing check, four-state
power and reset simulations, scan shift (nine chains, 12,433 flip-flops, the
longest 1,542, 100 spare flip-flops set apart), UPF check (165 clamps, one
more than release 1.1 for ``abort_last``), pin map (375 ports on their
edges) and spare cells, each with its failure cases. The views group passed
(40.9 minutes): IR maps and the hand-off views, 453 port checks within
3.5, 3.8 and 4.3 ps and 183 output hold checks within 3.5, 3.5 and 4.1 ps of
flat timing at SS, TT and FF, 13 of 13 planted faults caught. The release
bars (``signoff run --release``) were not run, since sign-off failed.

.. list-table:: Sign-off figures, signoff-11 (release 1.1) and signoff-12
   :header-rows: 1

   * - Figure
     - signoff-11
     - signoff-12
   * - Setup at SS
     - +8.8 ps
     - -3.3 ps (33 endpoints, -42.4 ps in all)
   * - Output setup at SS
     - +27.4 ps
     - +38.2 ps
   * - Hold at FF, TT, SS
     - +12.0, +20.5, +32.5 ps
     - +8.0 (into an SRAM, est.), +19.5, +29.0 ps
   * - Output hold at FF
     - +34.9 ps
     - +35.5 ps
   * - Worst slew at SS
     - 304.5 ps
     - 295.8 ps
   * - Clock pin slew at TT
     - 47.4 ps
     - 44.5 ps
   * - Port registers from the ``clk`` mean at SS
     - 18.8 ps
     - 38.8 ps (limit 44.4)
   * - IR drop, sign-off (VDD_SW, VSS, VDD_AON)
     - 1.16, 1.16, 0.71%
     - 1.17, 1.25, 0.78%
   * - IR drop, own maps (VDD_SW, VDD_AON, VSS)
     - 2.35, 1.05, 2.47%
     - 2.36, 1.15, 2.21%
   * - Power at TT
     - 83.43 mW
     - 83.04 mW
   * - Cell area
     - 16,493.7 um2
     - 16,465.4 um2
   * - Synthesized cells, sign-off count
     - 114,734, 1.0381e5
     - 114,361, 1.0352e5

The final database's SHA-256 begins ``718e4d22d95a``, the GDS's
``44cec5e06116``.

Open
----

* Setup at SS misses by 3.3 ps on ``tap_tready`` into the output unit's
  registers. Release 1.1 met the same path with +8.8 ps; here the capture
  register's clock comes 81.8 ps before the budget's reference in the
  timed path (derates included). A
  scripted ECO on the routed database that delays the leaf clocks of the
  ``tap_tdata`` registers, within the port skew limit and the output setup
  slack (+38.2 ps), or sizes the path's last stages, is the next step. It
  has not been written or run.
* The release bars and ``make compare-timing`` were not run on this layout.
* The worst hold at FF (+8.0 ps) is into an SRAM, whose view is typical
  only (estimate).
* ``make prove-mutants`` on the release 1.2 RTL (run proofs-1.2) gave the
  verdicts of proofs2: three survivors proved equivalent at the ports, the
  unreset smoother not. ``make prove-mutants-fail`` passed.
