==========================================================
Clean build of commit 698f630 and its sign-off (signoff-9)
==========================================================

Build clean-698f630 is a clean clone of commit 698f630 with an empty build
folder (``/var/cache/umbrine-build/clean-698f630`` on the build machine;
the cache of earlier builds was gone, so nothing could have been copied
in). One ``make signoff JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14`` ran from
04:29 UTC on 2026-12-28, from synthesis to the GDS, the whole sign-off,
the project's own checks and the hand-off views, without a stop.

At 05:53, while the routed ECO ran, the clone was moved to commit 47f87ab
(``git pull``), which deletes ``signoff/pending``; that file is read only by
``signoff run``, which started at 06:28. Its two clock rows had to go
because the detailed route showed neither clock miss (below), and a
pending row over a check that passes fails sign-off (signoff-8 failed so
on its slack and electrical rows). No other file changed.

Commit 698f630's flow differs from build clean-67c43ac's (signoff-8) in the
clock tree stages (commit 5ab757a: repeaters on wide leaf nets of the
largest clock buffers; clock gates of late ``clk`` port registers moved
ahead of their driving buffer) and in the routed ECO (commit 152cd76, which
clean-67c43ac's third ``make signoff`` already ran).

Synthesis
---------

Synthesis gave 114,734 cells, the count of clean-67c43ac's netlist on
which signoff-8 ran (the earlier netlist's checksum was not kept, so only
the count is compared).

Flow
----

.. list-table:: Stage times at the pinned thread counts (8; 14 for the detailed routes), from the stage logs
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - synthesis (1_synth)
     - 303
     - 0.6
   * - floorplan, macros, domains, taps (2_1 to 2_4)
     - 88
     - 1.1
   * - grid (2_5)
     - 194
     - 4.7
   * - pins (2_6)
     - 21
     - 1.1
   * - global placement (3_1) and scan (3_2)
     - 94
     - 1.3
   * - placement repair (3_3)
     - 124
     - 1.3
   * - detailed placement (3_4)
     - 174
     - 2.7
   * - clock trees (4_1)
     - 250
     - 1.9
   * - tree repair (4_2)
     - 708
     - 4.4
   * - global route (5_1)
     - 374
     - 4.1
   * - detailed route (5_2), with its closing report
     - 2,135
     - 22.6
   * - routed ECO (5_3), one DRT-1231 restart included
     - 1,960
     - 25.5
   * - fill (5_4)
     - 135
     - 4.3
   * - final views and extraction (6_final)
     - 572
     - 5.6

The stages add up to 7,131 s; the GDS was written at 06:28:36, 7,159 s
(2.0 hours) after the start. The CI rehearsal ci-698f630 shared the
machine from 04:29 to 04:43, and the project's clock report on the
detailed route (below) for a few minutes at 05:50; nothing else ran.

- Clock trees (4_1): the sizing loop split 19 leaf nets in four passes
  (10, 4, 3 and 2); the tree stage's own report then read setup -385.7 ps
  and hold -214.5 ps before repair.
- Tree repair (4_2): the ``aclk`` chain of 29 buffers of 8.6 ps;
  no ``clk`` port register more than 29.4 ps ahead of the ``clk`` mean at
  the slow corner; 48 more than 29.4 ps after it, behind two clock gates,
  both moved ahead of their driving buffer in the first pass (``_7540_``
  from ``delaybuf_18_clk``, ``_7544_`` from ``clkbuf_leaf_3_dom_clk``), and
  16 in the second, behind ``_7544_``, moved again from
  ``delaybuf_27_clk``. After repair: setup -10.4 ps, hold -0.9 ps
  (estimated wires); SLVT 20.7%.
- Global route (5_1): no overflow on any layer (M2 37.7%, M3 44.1%
  usage), setup +2.2 ps (TNS 0), hold -8.5 ps: the figures of run
  tree-split's variant on clean-67c43ac's placement.
- Detailed route (5_2): 0 violations after nine passes (22,459 after the
  first); setup -44.4 ps (TNS -3,839 ps) and hold -41.9 ps on the
  extracted wires before the ECO.
- Routed ECO (5_3): the measuring session swapped 253 cells to SLVT on
  setup misses and 12 to RVT on hold misses (setup +11.5 ps, hold -10.5
  ps in func mode, a second round changing nothing). The ECO session
  replaced 269 tie buffers by 1,040 tie cells (12 left where a buffer
  drives a port), repaired slew on 48 nets (57 buffers, 11 resized) and
  split 3 crossbar nets on long wires (none left over 310 ps), found no
  setup path under the sizing target and added 99 hold buffers; no delay
  cell was needed (0 endpoints under the hold margin after the buffers).
  1,213 cells were added, resized or moved and 1,380 nets rerouted. The
  first session stopped on DRT-1231 at the same pin as in both earlier
  builds (``u_core/u_output/buffer_data[0][92]`` SE); the second destroyed
  that net too and routed the ECO: 1,378 markers after the first pass, 0
  after the fifth. SLVT share 20.8%.
- Final views (6_final): flow timing setup +11.3 ps, hold +1.0 ps (the
  flow's own mode).

Clock trees on the detailed route (run clock-report-5_2b)
---------------------------------------------------------

The project's clock report (``scripts/clock_report.tcl``, func mode, one
corner a session) on ``5_2_detail_route.odb`` with the SPEF that the
routed ECO's measuring session extracted from it, before any ECO change:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion min/mean/max (ps)
     - Worst clock tree pin slew (ps)
     - ``clk`` port registers outside 44.4 ps of the mean
   * - SS
     - 391.5 / 432.3 / 517.0
     - 70.9 (an SRAM clock gate's output; the 60 ps limit is judged at TT)
     - 0 of 517 (worst +24.1 ps)
   * - TT
     - 294.6 / 328.7 / 392.3
     - 53.5
     - 0 of 517 (worst +16.3 ps)
   * - FF
     - 240.0 / 270.2 / 321.9
     - 51.9
     - 0 of 517 (worst +13.9 ps)

clean-67c43ac's detailed route had 48 and 16 port registers outside the
window at SS and TT and a tree pin at 105.0 ps at TT (run clock-report-5_2).
On this evidence ``signoff/pending`` lost its two clock rows before the
sign-off run (commit 47f87ab).

``make clock-report`` on the final database (run clock-report-698f630;
6_final with its SPEF, every
mode at every corner) repeated it: at SS, TT and FF in func mode the
``clk`` means are 436.9, 332.4 and 273.5 ps, skews 123.8, 100.0 and 85.8
ps, no ``clk`` port register outside the window (worst +23.4, +15.6 and
+12.4 ps), the worst tree pin at TT 55.0 ps; ``aclk`` means 486.8, 365.7
and 300.8 ps with 4.5 to 4.7 ps of skew, its port registers within 2.6 ps
of the mean.

Sign-off (signoff-9)
--------------------

``signoff run signoff/umbrine_rce.toml -j 10 --record --out
build/signoff/umbrine_rce``, started by ``make signoff`` at 06:28 on the
final database, every mode (func, shift, off) at every corner:

**SIGNOFF PASS umbrine_rce: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record.** The lock was compared; the record was
written (``runs/signoff.csv``, committed from this run).

- slack (54 of 54): register setup +11.4 ps at SS (``tap_tready`` to
  ``u_core/g_smoother[1].u_smoother/range_q[0]``), +123.6 ps at TT,
  +182.7 ps at FF; output budgets +38.9 ps at SS (``dom_clamp_n`` to
  ``tap_tdata[118]``); hold +32.9 ps at SS, +20.1 ps at TT and +10.7 ps at
  FF (``u_core/u_crossbar/lane_zero_b[3]`` to ``zero_b_q[1]`` SI); output
  hold +37.4 ps at FF. Shift mode: setup +8.28 ns, hold as in func.
- electrical (19 of 19): no pin over the slew limit at any corner, worst
  308.7 ps at SS (``u_core/u_crossbar/_4910_/B``) against 320 ps;
  capacitance worst 13.3 fF against 23.04 fF.
- clocks (24 of 24): no register clock pin over 60 ps at TT (worst 47.5
  ps at ``u_core/g_ingress[0].u_ingress/hold_sample[18]``, of 12,429);
  ``clk`` port registers within 23.4, 15.6 and 12.4 ps of the mean at SS,
  TT and FF against 44.4 ps; ``aclk`` within 2.6 ps.
- ir: VDD_SW 1.18%, VSS 1.20%, VDD_AON 0.69% (limit 2.4%); power 83.33 mW
  at TT over the workload's overlap window (macros 31.1 mW, clock 10.7
  mW, leakage 1.4 mW).
- routing: 0 of 126,441 signal nets open, 0 violations, wire 851,221 um;
  drc (258 rules) and lvs pass; size 1.0381e5 cells of 1.5e5 (buffers
  and ties aside), 114,734 synthesized; cell area 16,350 um2; goals:
  latency 10,911 cycles (at most 11,000), die 51,313 um2 (at most 51,313).
- equiv 6 of 6; rtl 7 of 7 (12,642 of 12,651 register next states
  proved, the other 9 on 64 random runs of 20,000 cycles); bench 15 of 15;
  gatesim 22 of 22; mutants 26 of 30 and 19 of 20 (the same five
  survivors); lines 99.6%, branches 99.4%; crossings, structure,
  placement, macros, grid, parasitics, corners, sdc, constrained and
  exceptions pass.

The sign-off run took 3,380 s (routing, the last group, ended then).

``make compare-timing`` (run by the same make after sign-off): the ten
worst setup endpoints at SS, and the ten worst hold endpoints at FF and at
SS, are the same endpoints in the same order in the flow's final timing
and in sign-off's, within 0.1 ps of each other (setup 11.3 against 11.4
ps, hold 10.7 and 32.9 ps on both sides).

The project's own groups, from the same make
--------------------------------------------

- ``make netlist-checks``: the crossing check on the database and on the
  netlist passes (164 clamps, all enabled from the non-scan always-on
  register ``u_aon/dom_clamp_n``; 124,568 cells of ``u_core`` on
  ``VDD_SW``; 988 cells on always-on nets, all in ``PD_AON``), both planted
  faults caught on each; four-state power-down in idle, in a tap packet,
  in the transform and with a frame waiting (409.4, 5,455.7, 1,746.2 and
  719.1 ns), resets (87.2 ns) and scan shift (9 chains of 1,541 to 1,542
  flip-flops and one of 93, 1,742 cycles, 17,466.6 ns) pass, each planted
  fault caught.
- ``make check-upf``: passes on ``6_final.odb`` (2 domains, 3 supply nets,
  164 clamps); the wrong element is caught. ``make pin-map``: 375 port
  bits on their edges, 10 bump rows; both faults caught.
- ``make ir-final`` (workload activity on all 126,441 signal nets, 1.25
  margin): VDD_SW 14.67 mV (2.33%) at ``u_core/clkbuf_6_42__f_dom_clk_regs``,
  VDD_AON 6.47 mV (1.03%), VSS 15.72 mV (2.50%), against 3%; power with
  the margin 86.98 mW (SRAMs 35.9%, logic 47.9%, clock 12.3%, leakage
  3.9%); the foreign activity refused. Maps in ``runs/ir_final_*.png``.
- Hand-off views (``make handoff handoff-check handoff-fail``): every
  read-back check passes; the timing views are within 10 ps of the flat
  layout on all 450 port checks at each corner (worst +2.6, +3.0 and +3.3
  ps at SS, TT and FF, at ``tone_tready``), output hold in the views up to
  165.0, 113.7 and 86.5 ps optimistic (one clock-to-output table each);
  all 12 planted faults caught.
- ``runs/route.png`` is this layout (``make route-picture`` in the clone
  after the make).

Times
-----

``make signoff`` ran 192.8 minutes (04:29:17 to 07:42:03 UTC, exit 0):
the flow 119.3 minutes to the GDS, then sign-off, the own groups and the
hand-off views side by side for 73.5 minutes; the sign-off run alone took
3,380 s (56 minutes, its routing group last), and ``make clock-report``
(run clock-report-698f630, three sessions of two threads) ran beside them
from 07:15 to 07:21. The aim of about five hours for a clean ``make
signoff`` is met. clean-67c43ac's stages took 11,074 s on the machine of
the earlier sessions; the same stages here took 7,131 s, with the tree
repair at 708 s against 1,103 s and the detailed route at 2,135 s against
3,642 s. The machine was not compared with the earlier one, so how much of
that is the machine and how much the clock tree's fewer repairs is not
known.

CI rehearsal (run ci-698f630)
-----------------------------

``.ci/run`` on a clean clone of commit 698f630 with ``env -i``, an empty
HOME, ``PATH`` and ``PYTHON_EXE``, from 04:29 to 04:43, beside the first
stages of this build: exit 0 after 823 s (13.7 minutes). It ran every
flow fault case (each caught), the floorplan check's two failure cases,
``check-upf`` on ``3_2_scan.odb`` with its wrong element caught,
``signoff run --early`` (SIGNOFF PARTIAL, the five early groups pass),
toggle coverage 92.4% and ``signoff run --only
lock,design,bench,coverage,mutants`` (all five pass).

Found after the run
-------------------

A query of the final database (every buffer whose output net has no load)
found 82 such buffers: 81 are the tree builder's ``clkload`` dummy loads,
and one is ``u_core/delaybuf_18_clk`` (BUFx16f_ASAP7_75t_L), the delay
buffer of the tree builder from whose output the tree repair moved clock
gate ``u_core/_7540_``. It was that gate's only load, so it now hangs on the
``clk`` tree with nothing to drive. Sign-off passed with it; it costs clock
power and loads its driver's net. Removing it is a change to the tree
repair, so it waits for the next change there.

CI rehearsal of the landing (run ci-5bbe939)
--------------------------------------------

``.ci/run`` on a clean clone of commit 5bbe939 (the flow and tests of
698f630; records and documents since) with ``env -i``, an empty HOME,
``PATH`` and ``PYTHON_EXE``, from 07:44 to 08:04, beside the release
sign-off run of this build: exit 0 after 1,218 s (20.3 minutes, against
the aim of 20; ci-698f630 took 13.7 minutes beside lighter load). Every
flow fault case, both floorplan failure cases and the UPF failure case
were caught; ``signoff run --early`` and ``--only
lock,design,bench,coverage,mutants`` passed their groups; toggle coverage
92.4%. Commits after 5bbe939 change only the README and ``runs/``, which
``make test`` does not read.

Release bars (run release-698f630)
----------------------------------

After ``make signoff`` had ended, ``signoff run signoff/umbrine_rce.toml
-j 10 --release --out build/signoff/release`` ran in the clone (47f87ab,
with the ``runs/signoff.csv`` that signoff-9 had written there, the file
committed from it) from 07:42 to 08:40 UTC, 57.5 minutes, alone with the
CI rehearsal ci-5bbe939 for its first 20 minutes: **SIGNOFF PASS
umbrine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults.** The record check passed 18 of 18 (every recorded figure
measured again within its tolerance); every other group gave signoff-9's
worst items (setup +11.4 ps, hold +10.7 ps, clock pin slew 47.5 ps, port
register skew 23.4 ps). No release was declared or tagged from it; release
1.0 stays route-5's layout.

Last CI rehearsal (run ci-b49e51b)
----------------------------------

``.ci/run`` as above on a clean clone of commit b49e51b, alone on the
machine, from 08:45 to 09:00 UTC: exit 0 after 901 s (15.0 minutes); the
same groups and failure cases as ci-5bbe939 passed. Commits after it
change only the README and ``runs/``.
