=====================================================================
Release 1.3 layout, build eco2-2343445
=====================================================================

Release 1.3 mends the order of a frame error and an abort or power-down
(design review, DR-32). Its layout is release 1.2's final database (build
rel-678cdf0) with a metal-only change that wires two spare cells. A layout
of release 1.3's RTL by the whole flow (build clean-4857fc3) missed setup in
its routed ECO and was stopped.

The mend and its test (run bench-frame-error)
---------------------------------------------

``abort_raise`` in ``rce_core`` leaves out a cycle with ``frame_error``
(commit 4857fc3). The testbench's ``frame_error_against_stop`` (commit
f10a39b) moves a frame whose bin 8 carries ``tone_tlast`` over ten steps
against the cycle that sees CTRL.ABORT (abort run) and a power-down (power
run). Verilator at LANES = 4:

.. list-table::
   :header-rows: 1

   * - RTL
     - abort
     - power
     - frame_errors
   * - release 1.2 (7447c61)
     - fails at the step whose bad beat is accepted one cycle before the
       cycle that sees the abort: IRQ_STATUS 00000006 for 00000004, STATUS
       0006002c for 00060028
     - fails at the same step against the power-down: IRQ_STATUS 00000006
       for 00000004, STATUS 0000002e for 00000028
     - passes
   * - release 1.3 (4857fc3)
     - passes
     - passes
     - passes

CI of f10a39b (run ci-f10a39b) passed in 20.3 minutes beside the placement
stages of clean-4857fc3: bench 16 of 16, lines 99.6%, branches 99.4%,
mutants 27 of 30 and 19 of 20, ``make bench-lanes`` at LANES = 2 and 8
(19,763 and 7,256 cycles), toggles 92.5%.

The whole flow on release 1.3's RTL (build clean-4857fc3, stopped)
------------------------------------------------------------------

``make signoff JOBS=12 FLOW_THREADS=8 ROUTE_THREADS=14`` in a clean clone of
4857fc3 ran from an empty build until the end of its session stopped it in
the routed ECO's second round. The flow files are those of release 1.2, and
the netlist differs in ``rce_core`` and in the mapping of the smoothers and
lanes (12,737 and 12,602 cells in the two smoother spare groups against
12,639 and 12,450). Worst setup at SS after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-2e5d133 (release 1.2's RTL)
     - clean-4857fc3
   * - Tree repair
     - -73.8 ps, hold +14.7 ps
     - -117.6 ps, hold +14.6 ps
   * - Global route
     - -50.6 ps
     - -79.7 ps
   * - Detailed route
     - -31.7 ps
     - -102.5 ps, hold -14.9 ps
   * - Routed ECO, after the flavour rounds
     - -11.2 ps (-2.9 ps with the leaf step in rel-678cdf0)
     - -27.3 ps with the leaf step (48 of 53 leaves to RVT, 3 back)
   * - Routed ECO, after sizing
     - +6.1 ps (rel-678cdf0)
     - -18.0 ps in round 1, -24.5 ps in round 2

After the detailed route the worst paths ran from ``tone_tdata`` into the
ingress's ``sample_q`` registers through a hold buffer (HB4xp67) placed
about 67 um from both the input buffer and the register (370 ps slew at
SS, -102.5 ps). The ``sample_q`` registers sit 90 to 130 um from their pins in both
layouts (``tone_tdata[50]`` at y = 221.9 um, its register at 132.0 um here
and 137.7 um in release 1.2), since the pins keep their order and the
placer puts each register by its loads. After the routed ECO the worst
paths were release 1.2's limit, ``tap_tready`` into the output unit's
``tap_tdata`` registers through 13 cells, at -27.3 ps. The build was not
resumed: the mend is one term, and release 1.2's layout meets setup on
those paths by 4.0 ps.

The metal-only change
---------------------

``eco/abort_order.tcl`` reads release 1.2's final netlist. The AOI21
``u_core/_7002_`` gives the core reset and ``abort_raise`` (``u_core/_0363_``)
to ``abort_hold_q[0]`` and, through an OR2, to the ``abort_last`` register.
Its input A2 carried NOT (abort event in the collect state); it now takes
that net OR ``u_core/_0364_``, the frame error with the core reset (the D
input of ``error_hold_q[0]``), by the NOR2 and inverter of spare unit
``lanes_15``, 11 to 13 um away. With the reset high the AOI21 then gives
``estimate_abort || (abort_event && frame_state_q == FRAME_COLLECT &&
!frame_error)``, and with it low 0, for every value of the inputs.

``make release-layout FLOW_THREADS=8 ROUTE_THREADS=12`` in a clean clone of
2343445, with rel-678cdf0's build folder copied in as ``build/base/flow``
and clean-4857fc3's synthesis as ``build/flow`` (same content stamps), took
60.4 minutes from the ECO session to the mask list:

* The copy of the tree with ``eco/release_1_2.patch`` applied kept every
  stamp of release 1.2's build, so make rebuilt nothing of it but the GDS
  stream (its rule follows file dates). The final database is release
  1.2's (SHA-256 ``0580a28ea00c``); the new GDS differs from release 1.2's
  only in the dates of its 228 structures (1,824 bytes).
* ``eco/merge_synth.py`` took ``rce_core`` from release 1.3's synthesis and
  the other modules from release 1.2's.
* ECO session (``eco/spare_eco.tcl``, 1,763.6 s on 12 threads, peak 25.8
  GB): 2 spares used, 5 nets touched, 0 routing violations after the route,
  no DRT-1231 stop::

      eco: u_core/spare_lanes_15_nor_0 (...): A u_core/_3056_ B u_core/_0364_ Y u_core/eco_abort_collect_n
      eco: u_core/spare_lanes_15_inv_0 (...): A u_core/eco_abort_collect_n Y u_core/eco_abort_collect
      eco: u_core/_7002_/A2 from u_core/_3056_ to u_core/eco_abort_collect
      flow: 0 routing violations after the ECO route

* Final stage (1,279.7 s, 5.7 GB): setup +4.0 ps and hold +8.1 ps in func
  and off mode, shift hold +8.1 ps, as in release 1.2.
* ``eco/compare_masks.py``: 851,074 placed cells before and after, the same
  masters in the same places, no cell layout changed; changed masks M1, M2,
  V1, V2, M3, V3, M4, V4 and M5 (0.46 um2 of M3 at most), none above M5.
* The changed paths, in sign-off's SS timing (signoff-14 against
  signoff-13): ``abort_last`` D +359.9 ps (was +536.0 ps),
  ``abort_hold_q[0]`` D +391.6 ps (was +561.2 ps), ``error_hold_q[0]`` D
  +448.9 ps (was +494.1 ps); the worst now start at ``bin_q[0]`` through
  the frame error. Hold on the three is +117.1 ps or more at SS, as before.

Sign-off (run signoff-14)
-------------------------

``make signoff JOBS=12 FLOW_THREADS=8 ROUTE_THREADS=14`` in the same clone,
pulled to 05594c2 (which changes ``doc/``, the clock report rule and
``eco/release.mk``'s new clock report target, none of them an input of a
stage), rebuilt nothing of either layout and ran the three groups side by
side in 98.4 minutes (5,901 s, 31.0 GB in use at the peak; sign-off 19.6
GB, the own checks 2.6 GB, the views 6.3 GB). Commit 723f15c then made the
ECO's build the Makefile's default for the own checks, the views, the
timing comparison and ``make signoff-run``, with the values that 05594c2
passed to the groups.

signoff-14, ``signoff run signoff/umbrine_rce_eco2.toml --record`` (98.1
minutes)::

    PASS  equiv        6 of 6 items passed, 418 s
    PASS  frozen       10 of 10 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 814 s
    PASS  slack        54 of 54 items passed, 2391 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS umbrine_rce_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check read no change to the ports, pins, pin order, outline,
base layers, clock tree and M8, V7, M9 and V8 against release 1.2's final
database, and the goals no cell added, removed, moved or resized; 5 nets
were rerouted. equiv proved the final netlist's 12,445 register next
states equal to the merged netlist, and gatesim ran the twelve bench runs,
the abort and power runs with ``frame_error_against_stop`` among them, on
the synthesized and the final netlist (24 of 24). Every mode at every
corner is timed: setup +2.9 ps at SS in func and off (``tap_tready`` to
``u_core/u_output/tap_tdata[21]``), +85.1 ps at TT and +100.2 ps at FF. The
crossing check, rtl, drc, lvs and routing (0 of 126,092 signal nets open)
passed.

``make compare-timing`` followed: in func and off mode the ten worst
endpoints of each side agree within 1.2 ps for setup (flow +4.0 ps,
sign-off +2.9 ps on ``tap_tdata[21]``) and 0.0 ps for hold. In shift mode
16 of sign-off's 30 listed hold endpoints (the ten worst at each corner)
have no path in the flow's session, as on release 1.2's layout (registers
behind clock gates whose SE input ``test_mode`` holds at 1); the others
agree within 2.4 ps.

The own checks group passed (53.5 minutes): crossing check, four-state
power and reset simulations, scan shift (nine chains, eight of 1,542
flip-flops and one of 97), UPF check (165 clamps), pin map (375 ports on
their edges), spare cells with the table of used spares (the two are
wired, every input driven and every output loaded, the other 2,497 spare
inputs tied) and each failure case. The table on release 1.2's layout
failed as it must (``check-spares: FAIL 5 faults on the used spares``). The
views group passed (49.5 minutes): IR maps and hand-off views, 453 port
checks within 3.5, 3.8 and 4.3 ps and 183 output hold checks within 3.5,
3.5 and 4.1 ps of flat timing at SS, TT and FF, 13 of 13 planted faults
caught.

.. list-table:: Sign-off figures, signoff-13 (release 1.2) and signoff-14 (release 1.3)
   :header-rows: 1

   * - Figure
     - signoff-13
     - signoff-14
   * - Setup at SS
     - +2.8 ps
     - +2.9 ps
   * - Output setup at SS
     - +38.5 ps
     - +38.5 ps
   * - Hold at FF, TT, SS
     - +8.1 (into an SRAM, est.), +17.5, +25.0 ps
     - +8.1 (into an SRAM, est.), +17.5, +25.0 ps
   * - Output hold at FF
     - +35.5 ps
     - +35.5 ps
   * - Worst slew at SS
     - 295.8 ps
     - 295.8 ps
   * - Clock pin slew at TT
     - 44.5 ps
     - 44.8 ps
   * - Port registers from the ``clk`` mean at SS, TT, FF (limit 44.4 ps)
     - 38.4, 30.0, 25.5 ps
     - 38.4, 30.0, 25.5 ps
   * - IR drop, sign-off (VDD_SW, VSS, VDD_AON)
     - 1.17, 1.25, 0.78%
     - 1.17, 1.25, 0.78%
   * - IR drop, own maps (VDD_SW, VDD_AON, VSS)
     - 2.35, 1.15, 2.21%
     - 2.35, 1.15, 2.21%
   * - Power at TT
     - 83.02 mW
     - 83.02 mW
   * - Cell area
     - 16,462.8 um2
     - 16,462.8 um2
   * - Synthesized cells, sign-off count
     - 114,361, 1.0352e5
     - 114,307, 1.0346e5 (the merged netlist)
   * - Signal nets, wire length
     - 126,090, 878,618 um
     - 126,092, 878,662 um

The final database's SHA-256 begins ``a21d4a9fc6ca``, the GDS's
``b8da5f0f2eac``.

Hand-off views
--------------

``build/handoff/manifest.txt`` of this make (bytes, SHA-256, file)::

    236178038 b8da5f0f2eaca5659291cfd23df2efc0c1dc9a540187a4abe600f2a0779d763d gds/umbrine_rce.gds
    6255277 165a0d8e51b03b9b9b6bc10fddbf1cd6fd403fa7bb02672ad7a36094ba4c50e6 lef/umbrine_rce.lef
    442595 be38963ec0bf2439507146a3f61f65230644eda344bd9c0ef37f8333a4ca6bd0 lib/umbrine_rce_ss.lib
    441355 6098bc0d93f4d98c1dec9e48a6b1aed2dbf824b42381ec4758a82b2a55dbcff1 lib/umbrine_rce_tt.lib
    440573 c31d611464a07fc039eac1188458a5867ef2370bce19d0671063c3a2f8fff06c lib/umbrine_rce_ff.lib
    442460 19c612926263f5418136bcf57e25d61e796288def90529128a9a229acb3cda38 lib/umbrine_rce_ss_min.lib
    441358 488c0a46e354780fc1b5bf3d4e0840bb37a8913de77fb71e613e2d6e037fe6d0 lib/umbrine_rce_tt_min.lib
    440577 54e1a2c20513b4f32627679240f72bd2e0c120341ada59c9a2b2f26ccd2ec5a7 lib/umbrine_rce_ff_min.lib
    33637722 3ae2cef8545338c4161cae7d45b4fddd01654a12b772fa588d58ca6921fc8407 verilog/umbrine_rce.v
    86697301 905889870711d83deebedc93f07aae7e926272796c38b10e5349a2670a56b1ed verilog/umbrine_rce_physical.v
    221417138 61b2f0d1a55e3b8d68b106ffeb76316b754fdac6e0a5fea6812c525c8f12e8ed spef/umbrine_rce_all_corners.spef
    172111 a1f82db297978ed324bdb90749c73e9f2987714f67dbc51a7c9f91e93d07573b sdc/umbrine_rce_func.sdc
    170512 497676736d182ab4f84b546303f4f2f102ba8984797a8aba030dde3c0b111e12 sdc/umbrine_rce_shift.sdc
    182559 a2b80004fcf118becdfbb0a33cc72ab447c6116d73174415784e298b9a6ef360 sdc/umbrine_rce_off.sdc
    1418 928067621aaff957c5f7fd5feb9f5bbcabe305e372f159ed49deaa823849f88a upf/umbrine_rce.upf
    161762 67d25e2bf5df3e77c6a296d911deb907e216ea90e9b29dddcdb23ac276a6fa25 ir/ir_final_VDD_SW.png
    12656 babc0697a6bc157925ff2a148eee1682703fabec7beaeda193c3ce352d47622c ir/ir_final_VDD_AON.png

Clock report (run clock-report-eco2)
------------------------------------

``make release-clock-report CLOCK_JOBS=2`` in the same clone at 723f15c,
on the ECO's final database and SPEF, beside the release run and CI: every
corner and mode printed its lines, and each figure equals run
clock-report-850687d's on release 1.2's layout. ``clk`` means 497.1, 379.0
and 312.8 ps at SS, TT and FF (skew 97.4, 72.4 and 59.2 ps), ``aclk``
means 532.1, 399.9 and 329.0 ps (skew 5.9, 4.7 and 4.1 ps without the four
spare flip-flops), port registers within 38.4 ps of the ``clk`` mean and
3.8 ps of the ``aclk`` mean at SS, worst tree pin slew at TT 58.4 ps
(limit 60).

CI (run ci-723f15c)
-------------------

``.ci/run`` in a clean clone of 723f15c with ``env -i`` and an empty home,
beside the release run and the clock report: exit 0 in 1,587 s (26.5
minutes, over the aim of 20 because of the runs beside it); bench 16 of 16,
mutants and coverage through sign-off, ``make bench-lanes`` at LANES = 2
and 8 (19,763 and 7,256 cycles), toggle coverage 92.5%, every planted flow
fault caught.

Commit a4ac53f then moved the defaults that point the checks at the ECO's
layout from the Makefile into ``eco/release.mk``, derived from
``RELEASE_BUILD`` and ``RELEASE_SPARES`` with the same values; ``make
check-spares`` in the clone at a4ac53f read the table of used spares and
passed. CI of a4ac53f (run ci-a4ac53f), alone on the machine but for that
check: exit 0 in 1,333 s (22.2 minutes), toggle coverage 92.5%. The later
commits change only ``README.md``, ``doc/`` and ``runs/``.

Release bars (run release-1.3)
------------------------------

``signoff run signoff/umbrine_rce_eco2.toml --release -j 10 --out
build/signoff/release`` in the same clone, after ``make signoff`` had
ended, on the same layout, beside CI and the clock report: 4,856 s (80.9
minutes), peak 19.4 GB::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  routing      5 of 5 items passed, 4832 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umbrine_rce_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is commit 723f15c, layout eco2-2343445, sign-off run signoff-14
and release run release-1.3.
