=====================================================================
Release 1.2 layout, build rel-678cdf0
=====================================================================

Build clean-2e5d133 laid out the release 1.2 RTL and missed setup at SS by
3.3 ps in sign-off (run signoff-12, record ``clean-2e5d133.rst``). This
build is that layout with the routed ECO and every later stage made again
by a new routed ECO step, which delays the clock leaves of early capture
registers on input paths. The stages up to the detailed route are
clean-2e5d133's: their scripts and inputs have the same content at the
commits of this build, so make kept them.

The cause
---------

The failing paths run from ``tap_tready`` into the output unit's
``tap_tdata`` registers through 13 cells, all SLVT after the routed ECO of
clean-2e5d133. Their input budget (360 ps) counts from the clock of the
register nearest the ``clk`` mean, and in sign-off's SS figures the failing
registers were clocked up to 14.0 ps ahead of that mean (the earliest
``tap_tdata`` register at -14.0 ps at SS, -11.0 ps at TT and -8.9 ps at FF,
read from sign-off's per-register clock arrivals of signoff-12). A register
clocked early loses that lead from its budget. Each of these registers sits
on a leaf buffer (BUFx8, LVT) that drives ten flip-flops of the output unit.

Run leaf-probe
--------------

Scratch OpenROAD sessions, not part of the flow, on clean-2e5d133's
databases with the flow's own scripts and sign-off's func mode:

* On the routed ECO database (``5_3_eco.odb``) with its extracted wires,
  the 13 LVT leaves of the capture registers of input paths under 8 ps were
  swapped to their RVT twins. The worst setup slack went from -2.2 to
  +6.1 ps, hold stayed at +8.0 ps, output setup on ``tap_tdata`` went from
  +38.2 to +37.6 ps, and input hold from ``tap_tready`` stayed at +23.0 ps.
* A first version of the step (commit 04fdd51) ran in the make of build
  rel-04fdd51, which was stopped after its measuring session: the worst
  setup slack read -989.5 ps after its swaps and swaps back, so it put
  every leaf back. In a scratch session on the detailed route's database
  with the same extraction, the same swaps read one at a time gave -26.7 to
  -21.2 ps, and -26.2 ps after the swaps back. A draft that read the worst
  slack after each swap, run as the measuring session alone, read
  -1,550.0 ps after its 30 swaps and the clock measurement. With arrivals
  computed afresh after each swap and after the measurement
  (``sta::arrivals_invalid``), the same 30 swaps read -23.4 ps, and the
  flavour rounds after them reached -5.0 ps (TNS -16.1 ps), where they had
  reached -11.2 ps (TNS -524.8 ps) without the step. The wrong figures come
  from OpenSTA's incremental update after clock buffer swaps and a clock
  measurement; why was not found.

The step (commit 678cdf0)
-------------------------

The measuring session of the routed ECO (``5_3_eco_measure.tcl``) now
swaps, before its flavour rounds, each clock leaf buffer that drives only
flip-flops (and the tree builder's dummy loads), one of them the capture
register of an input path under the swaps' target of 5 ps, to its RVT twin.
The twin has the same footprint and pins, so no wire changes, and the ECO
session applies it with the other swaps. A leaf goes back if a path that
its registers launch falls under the target, or if one of them then arrives
more than the tree repair's port window (29.4 ps) after the ``clk`` mean at
the slow corner, and all go back if the worst setup slack got worse. Hold is
left to the flavour rounds and the ECO session's hold repair.

Flow
----

``make final gds FLOW_THREADS=8 ROUTE_THREADS=14`` in a clean clone of commit
678cdf0, with clean-2e5d133's build folder moved in (by way of the stopped
rel-04fdd51), rebuilt the routed ECO, fill, the final stage and the GDS in
67.8 minutes (4,070 s, peak 26.5 GB in the routed ECO):

* Measuring session: 33 of 34 leaves swapped to RVT (the 34th drives clock
  gates), setup -29.3 to -21.2 ps on the detailed route's wires; flavour
  rounds 222 cells to SLVT and 8 to RVT, setup -2.9 ps (TNS -9.3 ps), hold
  -15.3 ps. Without the step, clean-2e5d133's session reached -11.2 ps
  (TNS -524.8 ps).
* ECO session, one round: 263 swaps, sizing to +6.1 ps, 167 hold buffers,
  219 cells added, resized or moved, 436 nets rerouted, 0 markers; no
  signal pin over 310 ps. The stage took 48.1 minutes.
* Final, func mode: setup +4.0 ps (``tap_tready`` to
  ``u_core/u_output/tap_tdata[21]``), hold +8.1 ps; off mode setup +4.0 ps;
  shift mode hold +8.1 ps. clean-2e5d133's final read -2.2 and +8.0 ps.
* SLVT share 21.0%.

The final database's SHA-256 begins ``0580a28ea00c``. ``make signoff`` in
the sign-off clone streamed the GDS again from the same DEF (its rule
follows file dates, and the clone's scripts are newer).

Sign-off (run signoff-13)
-------------------------

Commit 850687d takes the setup row out of ``signoff/pending``, since a
pending row over a passing check fails sign-off; it changes no file that the
flow reads. ``make signoff JOBS=12`` in a clean clone of 850687d, with the
build folder of rel-678cdf0 moved in, rebuilt nothing of the layout but the
GDS stream and ran the three groups side by side in 75.0 minutes (4,497 s,
27.0 GB in use at the peak; sign-off alone 15.7 GB, the own checks 2.6 GB
and the views 6.3 GB).

signoff-13, ``signoff run --record`` (74.4 minutes)::

    PASS  slack        54 of 54 items passed, 1881 s
    SIGNOFF PASS umbrine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every mode at every corner is timed: setup +2.8 ps at SS in func and off
(``tap_tready`` to ``u_core/u_output/tap_tdata[21]``), +85.1 ps at TT and
+100.2 ps at FF. The crossing check (crossings), the four-state simulations
of the final netlist (gatesim, 24 of 24), equiv (12,445 registers), rtl,
drc, lvs, routing (0 of 126,090 signal nets open) and the rest passed.

``make compare-timing`` followed it. In func and off mode the flow's and
sign-off's ten worst endpoints of each side agree within 1.2 ps for setup
(the flow reads +4.0 ps where sign-off reads +2.8 ps on ``tap_tdata[21]``)
and 0.0 ps for hold. In shift mode 15 of sign-off's 20 worst hold endpoints
have no path in the flow's OpenSTA session (registers behind clock gates
whose SE input ``test_mode`` holds at 1, as in release 1.1), and one,
``u_core/u_crossbar/lane_b_im[39]``, reads 120.6 ps in the flow against
12.1 ps in sign-off for the same reason; sign-off times them (worst +8.1 ps
at FF, into an SRAM, est.). The flow's five worst shift setup endpoints are
the register port outputs, which sign-off does not time in shift mode.

The own checks group passed (40.9 minutes): crossing check, four-state
power and reset simulations, scan shift (nine chains, 12,433 flip-flops,
the longest 1,542, 100 spare flip-flops set apart), UPF check (165 clamps),
pin map (375 ports on their edges) and spare cells, each with its failure
cases. The views group passed (40.3 minutes): IR maps and the hand-off
views, 453 port checks within 3.5, 3.8 and 4.4 ps and 183 output hold
checks within 3.5, 3.5 and 4.1 ps of flat timing at SS, TT and FF, 13 of 13
planted faults caught.

.. list-table:: Sign-off figures, signoff-12 (clean-2e5d133) and signoff-13 (rel-678cdf0)
   :header-rows: 1

   * - Figure
     - signoff-12
     - signoff-13
   * - Setup at SS
     - -3.3 ps (33 endpoints, -42.4 ps in all)
     - +2.8 ps
   * - Output setup at SS
     - +38.2 ps
     - +38.5 ps
   * - Hold at FF, TT, SS
     - +8.0 (into an SRAM, est.), +19.5, +29.0 ps
     - +8.1 (into an SRAM, est.), +17.5, +25.0 ps
   * - Output hold at FF
     - +35.5 ps
     - +35.5 ps
   * - Worst slew at SS
     - 295.8 ps
     - 295.8 ps
   * - Clock pin slew at TT
     - 44.5 ps
     - 44.5 ps
   * - Port registers from the ``clk`` mean at SS, TT, FF (limit 44.4 ps)
     - 38.8 ps at SS
     - 38.4, 30.0, 25.5 ps (``tap_tdata[61]``, late side)
   * - IR drop, sign-off (VDD_SW, VSS, VDD_AON)
     - 1.17, 1.25, 0.78%
     - 1.17, 1.25, 0.78%
   * - IR drop, own maps (VDD_SW, VDD_AON, VSS)
     - 2.36, 1.15, 2.21%
     - 2.35, 1.15, 2.21%
   * - Power at TT
     - 83.04 mW
     - 83.02 mW
   * - Cell area
     - 16,465.4 um2
     - 16,462.8 um2
   * - Synthesized cells, sign-off count
     - 114,361, 1.0352e5
     - 114,361, 1.0352e5

The final database's SHA-256 begins ``0580a28ea00c``, the GDS's
``2c553fa6e383``.

Hand-off views
--------------

``build/handoff/manifest.txt`` of this make (bytes, SHA-256, file)::

    236173674 2c553fa6e3832146e3face4c60730c5148db8e40daffaf52def840268e058f8e gds/umbrine_rce.gds
    6255277 165a0d8e51b03b9b9b6bc10fddbf1cd6fd403fa7bb02672ad7a36094ba4c50e6 lef/umbrine_rce.lef
    442595 fa304bbcd33392da1bf753c1e89054010c84d78de383893b5dc48fa3936cb07f lib/umbrine_rce_ss.lib
    441355 01d37775e9b46e6a80beefbb988065b9063bdaa65556ffa1567f8cdeecf8da64 lib/umbrine_rce_tt.lib
    440573 aba81a23e2a68b25e543a4542897bde7eaeb9c219053f5d59953e1eaa56c7e50 lib/umbrine_rce_ff.lib
    442460 18b74bf6156fefee6c87553239c9df6f92dc34a287ac311e04bbafa73c5e5e53 lib/umbrine_rce_ss_min.lib
    441358 c21bafd74b653f32a0ff5f352773b5b367b9e6099c9042cc941eb88f157bff5e lib/umbrine_rce_tt_min.lib
    440577 e8113568844fd65167900c7ba3be90740e30e854ef325ecd8de8c2d3eae580cf lib/umbrine_rce_ff_min.lib
    33637602 201da02db54bcc149d0c6b2a9f2d6054df5ac2954cad6472ed9e3faac64624e2 verilog/umbrine_rce.v
    86697181 de20ae692202e11471dc7fa699f241ed9dcc89f34fa12a3e3458ce80e64681a5 verilog/umbrine_rce_physical.v
    221409682 6349cd3b5de5416e1c3d68c616e3bdcb1b9413b543be1e10b3717c6d68437708 spef/umbrine_rce_all_corners.spef
    172111 a1f82db297978ed324bdb90749c73e9f2987714f67dbc51a7c9f91e93d07573b sdc/umbrine_rce_func.sdc
    169978 369cc156d6404cfaab2310f881f2dbbd14db566116a8c0248224e960edc75fe3 sdc/umbrine_rce_shift.sdc
    182559 a2b80004fcf118becdfbb0a33cc72ab447c6116d73174415784e298b9a6ef360 sdc/umbrine_rce_off.sdc
    1418 928067621aaff957c5f7fd5feb9f5bbcabe305e372f159ed49deaa823849f88a upf/umbrine_rce.upf
    161838 f3f6505ebb277e9d368b7e6dab7691673fc15985db8268b7b26ff564629c9df5 ir/ir_final_VDD_SW.png
    12656 babc0697a6bc157925ff2a148eee1682703fabec7beaeda193c3ce352d47622c ir/ir_final_VDD_AON.png

Clock report (run clock-report-850687d)
---------------------------------------

``make clock-report`` in the sign-off clone, on the final database and
SPEF, with every corner and mode printing its lines: ``clk`` means 497.1,
379.0 and 312.8 ps at SS, TT and FF (skew 97.4, 72.4 and 59.2 ps), ``aclk``
means 532.1, 399.9 and 329.0 ps (skew 87.2, 71.8 and 63.0 ps with the four
spare flip-flops, 5.9, 4.7 and 4.1 ps without), port registers within
38.4 ps of the ``clk`` mean and 3.8 ps of the ``aclk`` mean at SS, and the
worst tree pin slew at TT 58.4 ps (limit 60). A first try had two makes of
the target running at once in the clone; one of them read the typical
corner's logs while the other rewrote them and printed "typical ... printed
nothing". It was run again alone.

CI (run ci-850687d)
-------------------

``.ci/run`` in a clean clone of 850687d with ``env -i`` and an empty home,
beside the release run and the clock report: exit 0 in 1,728 s (28.8
minutes, over the aim of 20 because of the runs beside it); ``make
bench-lanes`` passed at LANES = 2 and 8, toggle coverage 92.5%. The later
commits change only ``README.md``, ``doc/`` and ``runs/``, which ``make
test`` does not read.

Release bars (run release-1.2)
------------------------------

``signoff run signoff/umbrine_rce.toml --release -j 10 --out
build/signoff/release`` in the sign-off clone, after ``make signoff`` had
ended, on the same layout, beside CI and the clock report: 5,238 s (87.3
minutes), peak 16.0 GB::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umbrine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is commit 850687d, layout rel-678cdf0, sign-off run signoff-13
and release run release-1.2.
