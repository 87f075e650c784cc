=====================================
Fifth route: routed ECO on route-4
=====================================

Run route-5 is the third closure attempt, after route-3 and route-4. It keeps route-4's
databases from synthesis to the detailed route in ``build/flow5`` (a copy of
``build/flow4``) and reruns the routed ECO, fill, the final views and the GDS
with the scripts of commit 8f12896. Every stage up to the detailed route has
the same inputs as in route-4, so its content stamps stand and ``make``
reruns the routed ECO onwards only. To keep them so, the two changes that
commit a2d0770 had made to the placement repair and to ``late.tcl`` (not yet
run through any flow) were taken back in commit af4cae6, and their work
moved into the routed ECO.

Signoff-4 left two misses on route-4, each with a known cause:

.. list-table::
   :header-rows: 1

   * - Class (signoff-4)
     - Cause
     - Fix in the routed ECO
   * - hold -5.3 ps at FF, ``tone_tdata[9]`` to ``u_core/sample_q[9]`` D,
       with 214 ps of setup to spare
     - the ECO's hold repair stopped short of it (RSZ-0064), and its 5 ps
       margin was less than the 5.2 ps by which the flow's hold at FF was
       better than sign-off's (``make compare-timing`` on route-4)
     - hold is repaired to 12 ps; each endpoint still under that margin with
       at least 100 ps of setup gets an HB2xp67 delay cell at its D pin, in
       up to two rounds
   * - 17 pins over the 320 ps slew limit at SS, worst 367.0 ps
     - a tie cell drove a BUFx2 whose output ran to the same gate of four
       banks along the strip, and repair_design leaves constant nets alone
     - each such buffer goes, and every pin that it drove gets a tie cell of
       its own beside it; buffers that drive a port stay

Routed ECO
----------

The measuring session found what it found on route-4 (the detailed route is
the same): setup +8.4 ps after 101 flavour swaps, hold -14.6 ps before
repair. The ECO itself then did the following (``5_3_eco.log``):

.. code-block:: text

   flow: 269 buffers behind tie cells replaced by 1040 tie cells, 12 left
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 31 buffers in 24 nets.
   [INFO RSZ-0046] Found 253 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 276 hold buffers.
   flow: HB2xp67_ASAP7_75t_R at u_core/sample_q[9]$_DFF_P_/D (hold -7.6 ps, setup 215.1 ps)
   flow: HB2xp67_ASAP7_75t_R at u_core/sample_q[66]$_DFF_P_/D (hold 9.7 ps, setup 204.4 ps)
   flow: HB2xp67_ASAP7_75t_R at u_core/sample_q[9]$_DFF_P_/D (hold 6.6 ps, setup 163.9 ps)
   flow: 1351 cells added, resized or moved
   flow: 1654 nets rerouted, 4 of them for the 2 markers of the detailed route
   flow: 0 routing violations after the ECO route

The twelve buffers left behind tie cells drive tied output ports of the
controller. The hold repair left ``sample_q[9]`` at -7.6 ps, as on route-4,
and two delay cells in series brought it over the margin. The first ECO run
stopped in the second round on a delay cell name that the first round had
used, fixed in commit 8f12896.

The final report of the flow (6_final, flow mode, extracted) reads setup
+4.7 ps and hold -55.8 ps. Every hold path that it prints under zero starts
at ``scan_en`` or ``test_mode``, which the flow's own mode leaves free and
every sign-off mode holds constant; the worst printed ``clk`` path holds
+10.6 ps.

Sign-off of route-5 (signoff-5)
-------------------------------

Run signoff-5 is ``make signoff-run`` (``signoff run --record`` on 10 jobs,
89 minutes, then ``make compare-timing``) beside ``make signoff-views`` (IR
and hand-off), ``make netlist-checks``, ``make check-upf`` and ``make
pin-map`` with their failure cases, all on route-5's final database at
commit c789f52. A first start of the sign-off was stopped after 13 minutes,
because the pending rows for slack and electrical would have failed the
verdict had nothing been left under them; the rows were taken out and the
run started again. Its verdict is SIGNOFF PASS: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - route-4 (signoff-4)
     - route-5 (signoff-5)
   * - setup, SS
     - +8.3 ps (``u_core/u_output/tap_tdata[86]`` D)
     - +4.7 ps, the same endpoint from the read data of bank 6; every mode
   * - hold
     - -5.3 ps at FF (``tone_tdata[9]`` to ``u_core/sample_q[9]``), +16.1 ps
       TT, +31.8 ps SS
     - +10.5 ps FF (``window_save[2][8]`` of smoother 0), +19.0 ps TT,
       +32.0 ps SS
   * - output budgets
     - setup +57.9 ps, hold +36.2 ps
     - setup +57.9 ps (``axil_arready``, SS), hold +36.2 ps
       (``axil_bvalid``, FF)
   * - slew at SS
     - 17 pins over, worst 367.0 ps
     - 0 pins over, worst 292.4 ps (``u_core/_6424_/A2``)
   * - clock-pin slew at TT
     - 0 of 12,429 over, worst 58.5 ps
     - 0 of 12,429 over, worst 58.3 ps
   * - port registers against the ``clk`` mean
     - 0 of 517, worst 41.9 ps at SS
     - 0 of 517, worst 37.1 ps at SS
   * - drc and lvs
     - pass
     - pass; drc ran 258 rules on 108 of 539 windows and left 68,822
       markers in 16 rules that stock blocks break too unjudged; lvs 7 of 7
   * - ir (sign-off)
     - VDD_SW 1.60%, VSS 1.37%, VDD_AON 0.72%
     - VDD_SW 1.59%, VSS 1.37%, VDD_AON 0.72% (bar 2.4%)
   * - power, TT, overlap window
     - 82.2 mW
     - 82.1 mW
   * - cells, buffers and ties aside
     - 101,790
     - 101,793 (bar 150,000)

The own checks on the same netlist all pass, each with its failure case
caught: the crossing check on the database and the netlist (122,066
switched cells, 979 cells on always-on nets, 164 clamps), the four-state
simulations (power-down when idle, with tap 25 of a packet stalled, while
the transform runs and with a frame mark waiting across power-up; 122,730
switched nets forced unknown and 12,398 registers, latches and SRAMs set
unknown for 93 to 107 ns), the reset simulation, the scan shift through 9
chains (1,742 shift cycles), check-upf and the pin map. ``make ir-final``
under the workload reads VDD_SW 18.00 mV (2.86%), VDD_AON 6.71 mV (1.07%)
and VSS 14.39 mV (2.28%) at 85.4 mW with the 1.25 margin. The hand-off views
read back, with 450 port checks within 3.2 ps of flat timing at every
corner, and all 12 planted faults are caught.

The clock report of the final database (run clock-report-route5, func,
extracted) is that of route-4 within 2 ps, since the ECO touched no clock
net:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion min/mean/max (ps)
     - skew (ps)
     - port registers beyond 44.4 ps
     - ``aclk`` mean (ps)
   * - SS
     - 412.6 / 490.8 / 548.5
     - 135.9
     - 0 (worst +37.1)
     - 528.9
   * - TT
     - 315.8 / 374.7 / 417.5
     - 101.6
     - 0 (worst +29.0)
     - 397.6
   * - FF
     - 261.2 / 309.6 / 344.4
     - 83.3
     - 0 (worst +24.7)
     - 327.3

The report's own check fails at TT on one tree pin, the input of the leaf
buffer ``u_core/clkbuf_leaf_6_dom_clk`` at 130.1 ps, as on route-4; sign-off's
60 ps limit binds register clock pins, which pass.

``make compare-timing`` on the same database (func mode, the flow's timing
with the final extraction against sign-off's tables) lists the same ten
worst setup endpoints on both sides. The worst agrees exactly and the others
read up to 2.8 ps worse in the flow. Hold at SS agrees exactly. At FF the
smoother 0 ``window_save`` registers again read about 5 ps better in the
flow than at sign-off, as on route-4, and the 12 ps margin of the ECO now
covers that.

.. list-table:: Route-5, worst endpoints (make compare-timing, signoff-5)
   :header-rows: 1

   * - Check
     - Endpoint
     - Flow (ps)
     - Sign-off (ps)
   * - setup, SS
     - ``u_core/u_output/tap_tdata[86]`` D
     - 4.7
     - 4.7
   * - setup, SS
     - ``g_smoother[1].u_smoother/read_tone[5]`` D
     - 9.2
     - 11.9
   * - setup, SS
     - ``u_core/u_output/tap_tdata[90]`` D
     - 14.3
     - 17.1
   * - hold, FF
     - ``g_smoother[0].u_smoother/window_save[2][8]`` D
     - 15.4
     - 10.5
   * - hold, FF
     - ``g_smoother[0].u_smoother/window_save[3][1]`` D
     - 16.1
     - 11.0
   * - hold, FF (flow's worst)
     - ``g_ingress[2].u_ingress/read_word[30]`` SI
     - 10.6
     - 10.6
   * - hold, SS
     - ``g_lane[3].u_butterfly/u_re_by_re/digit_product_q[3][4]`` SI
     - 32.0
     - 32.0

Release bars
------------

Run release-5 is ``signoff run --release`` at commit f16b2f1 (10 jobs, 95
minutes) on the same final database, with the pending rows gone. Its verdict
is SIGNOFF PASS with 29 checks passed, the record check among them (every
figure within 2% of ``runs/signoff.csv``). It is not the release build,
which the specification asks for from a clean clone.

Rebuild from a clean clone
--------------------------

A clean clone of commit f16b2f1, with an empty build folder, ran the flow
from synthesis to global routing on the same thread counts (8, and 14 for
the detailed routes) while release-5 ran. Every database that it wrote, from
``2_1_floorplan.odb`` to ``5_1_global_route.odb``, has the same SHA-256 as
route-4's, and its ``1_synth.v`` equals route-4's once the source-path
attributes (which name the clone's folder) are set aside. The detailed route
and the later stages were not rerun from the clone.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Seconds
   * - routed ECO (5_3), first start, stopped on a delay cell name
     - 14
     - 819
   * - routed ECO (5_3)
     - 14
     - 2,557 (peak 25.9 GB)
   * - fill (5_4)
     - 8
     - 529
   * - final views and extraction (6_final)
     - 8
     - 842
   * - GDS merge
     - 1
     - about 80
   * - sign-off (``signoff run``)
     - 10 jobs
     - 5,334

With route-4's earlier stages (about 3.4 hours), a clean ``make signoff``
would take about 4.2 hours of flow and 1.5 hours of sign-off.

What was not done
-----------------

Route-5 was not built from a clean checkout in one piece: its stages up to
the detailed route are route-4's, made with scripts whose content equals
this commit's, as their stamps show, and a clean clone reproduced them
exactly as far as global routing. The margins are thin (setup 4.7 ps at
SS, hold 10.5 ps at FF). The tie-buffer replacement sits in the routed ECO
rather than in the placement repair, where it would remove the buffers
before any wire is drawn.
