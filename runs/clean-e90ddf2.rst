==================================================================
Clean build of commit e90ddf2 and its sign-off (signoff-10)
==================================================================

Build clean-e90ddf2 is a clean clone of commit e90ddf2 with an empty build
folder (``/var/cache/umbrine-build/clean-e90ddf2`` on the build machine).
One ``make signoff JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14`` ran from 16:21
UTC on 2026-12-28, from synthesis to the GDS, the whole sign-off, the
project's own checks and the hand-off views. Nothing in the clone changed
while it ran.

Commit e90ddf2's flow differs from build clean-698f630's (signoff-9) in
these points, all of which rerun the flow from placement:

* Placement repair places 100 spare units (1,300 cells) and makes the tie
  cells that the routed ECO used to make from synthesis's tie buffers.
* The tree repair removes a buffer that a clock gate move leaves without a
  load, and fails on any cell of either clock tree that drives nothing.
* The routed sessions open through ``late.tcl`` (``routed.tcl`` is gone),
  and the final stage reports timing in func, shift and off mode.
* ``make signoff`` runs its three groups as makes of their own, and keeps
  the synthesized netlist's SHA-256.
* The hand-off writes an early timing view for each corner, and the abort
  run of the bench holds the abort latency to the interface's figure.

A trial of the same flow scripts (run trial-6b3baf4, in a build folder that
reused clean-698f630's synthesized netlist, with the detailed routes on 10
threads) ran ahead of this build and judged the change at global route
(setup +4.4 ps, no overflow). Every stage of the two builds reported the
same figures, so the router's results do not follow its thread count here.

Synthesis
---------

Synthesis gave the same netlist as clean-698f630's but for its ``src``
attributes (below); sign-off's size check counts 114,734 cells, as for clean-698f630.
The netlist's SHA-256 is::

    b5d849885df5b4fd1403931e2b19a77840d1844b43250413e2334edbe6845ea3  1_synth.v

clean-698f630's was ``7c6549f6...e04c7bb``. The two files differ only in
Yosys's ``src`` attributes, which name the synthesis folder
(``/tmp/umbrine_rce_synth_`` and a hash of the checkout's path). With that
name masked (``sed -E 's|umbrine_rce_synth_[0-9a-f]+|umbrine_rce_synth_X|g'``)
both give ``41023261032dc5e990735c8f771b47f03967237e03807b97714d83a714b59b6c``,
so the logic is the same and the raw checksum follows the checkout path.

Flow
----

.. list-table:: Stage figures, clean-698f630 and clean-e90ddf2
   :header-rows: 1

   * - Stage
     - clean-698f630
     - clean-e90ddf2
   * - Placement repair
     - tie buffers left to the routed ECO
     - 269 tie buffers replaced by 1,040 tie cells (12 that drive ports
       stay); 100 spare units placed; SLVT 22.0%
   * - Tree (setup / hold, estimated)
     - -385.7 / -214.5 ps
     - -378.1 / -214.0 ps
   * - Tree repair
     - -10.4 / -0.9 ps; ``u_core/delaybuf_18_clk`` left without a load
     - -32.7 / -1.6 ps; ``u_core/delaybuf_20_clk`` removed when its last
       load moved; clock load check passes (1,696 clock nets, 301 dummy
       loads)
   * - Global route
     - +2.2 / -8.5 ps, no overflow
     - +4.4 / -46.8 ps, no overflow
   * - Detailed route
     - 0 markers, -44.4 / -41.9 ps
     - 0 markers, +10.3 / -84.3 ps
   * - Routed ECO
     - 253 SLVT and 12 RVT swaps, 99 hold buffers, 1,040 tie cells; one
       DRT-1231 restart
     - 10 RVT swaps, 138 added cells (two long-wire splits and the hold
       buffers), no delay cell; two DRT-1231 restarts, 0 markers
   * - Final, flow mode
     - setup +11.3 ps, hold +1.0 ps
     - not reported
   * - Final, func / shift / off
     - not reported
     - setup +9.1 / +8,282.5 / +9.1 ps; hold +11.9 / +12.0 / +11.9 ps
   * - SLVT share after the ECO
     - 20.8%
     - 20.7%

The tree repair's setup of -32.7 ps is read with the port budgets referred
to a register chosen on estimated wires, 20.5 ps later than the one that
clean-698f630's session chose (``read_word[112]`` of smoother 0 against
``read_word[17]`` of ingress 0); the clock means were equal (538.5 and
538.4 ps at the slow corner). The worst path is the same in both,
``tap_tready`` into ``u_core/g_smoother[1].u_smoother/range_q``. From
global route on, the new build reads better setup.

The hold figures before the ECO are those of the flow's own mode, in which
``test_mode`` into the controller's ``aclk`` registers is free
(``u_aon/dom_rst_n`` -32.0 ps at global route). The routed ECO times func
mode, where its worst hold miss was -10.2 ps before repair.

The routed ECO stopped twice on DRT-1231, on SE pins of flip-flops whose
nets it had not touched, as in clean-698f630::

    [ERROR DRT-1231] Pin u_core/g_lane\[2\].u_butterfly/sum_re_q\[2\]\[5\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_core/g_smoother\[1\].u_smoother/window_entry\[4\]\[32\]$_DFFE_PP_/SE does not have access point

Its third session, with both nets destroyed, routed with 0 markers. The
stage allows four sessions, so two more stops of this kind would fail it.

Spare cells
-----------

``make check-spares`` on the final database (same make) lists the spares:

.. list-table:: Spare units of clean-e90ddf2
   :header-rows: 1

   * - Domain
     - Group
     - Units
     - Cells
     - Area (um2)
   * - PD_SW
     - ingress
     - 16
     - 208
     - 23.56
   * - PD_SW
     - smoother0
     - 16
     - 208
     - 23.56
   * - PD_SW
     - smoother1
     - 16
     - 208
     - 23.56
   * - PD_SW
     - lanes
     - 32
     - 416
     - 47.12
   * - PD_SW
     - crossbar
     - 8
     - 104
     - 11.78
   * - PD_SW
     - output
     - 8
     - 104
     - 11.78
   * - PD_AON
     - aon
     - 4
     - 52
     - 5.89
   * - All
     -
     - 100
     - 1,300
     - 147.26 (0.29% of the core)

Each unit holds two INVx2, two NAND2x1, two NOR2x1, one each of AOI21x1,
OAI21x1, AOI22x1, BUFx2, BUFx6f and SDFHx1 and its TIELOx1, all LVT. The
layout picture (``runs/route.png``) marks them in yellow.

Sign-off (signoff-10)
---------------------

``signoff run --record -j 10`` in the make (run signoff-10, every mode at
every corner) ended::

    SIGNOFF FAIL umbrine_rce (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 2 pins over; worst u_core/_6357_/B 0.338 ns (at most 0.32), u_core/_6356_/Y 0.3342 ns (at most 0.32)

The same two pins fail in shift and off mode at SS. They are the load and
the driver of net ``u_core/_2691_``, a two-pin net from an AO21x1 (RVT) to
the B input of an OR2x2 78.6 um away, placed the same in the detailed route
and the final database. A session on the detailed route's database with
the ECO's own extraction read 200.6 ps at the load; the flow's final report
reads 338.0 ps, equal to sign-off. So the routed ECO's route changed the
net after its repairs had judged it, and no step measured slew on that
route. The cause of the change (a detour, or a neighbour's reroute after
the two DRT-1231 restarts) was not traced. The miss stands in
``signoff/pending``.

.. list-table:: Sign-off figures, signoff-9 (clean-698f630) and signoff-10 (clean-e90ddf2)
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-10
   * - Setup at SS
     - +11.4 ps
     - +8.5 ps (``tap_tready`` to ``u_core/u_output/tap_tdata[103]``)
   * - Output setup at SS
     - +38.9 ps
     - +27.7 ps (``u_aon/dom_clamp_n`` to ``tap_tdata[100]``)
   * - Hold at FF / TT / SS
     - +10.7 / +20.1 / +32.9 ps
     - +11.9 / +20.5 / +32.5 ps
   * - Output hold at FF
     - +37.4 ps
     - +34.9 ps
   * - Slew, worst at SS
     - 308.7 ps
     - 338.0 ps, 2 pins over 320 ps (fail)
   * - Register clock pin slew at TT
     - 47.5 ps
     - 47.4 ps
   * - ``clk`` port registers from the mean at SS
     - 23.4 ps
     - 18.8 ps
   * - IR drop VDD_SW / VSS / VDD_AON (sign-off)
     - 1.18 / 1.20 / 0.69%
     - 1.16 / 1.16 / 0.71%
   * - Power under the workload
     - 83.33 mW
     - 83.43 mW
   * - Cell area
     - 16,350 um2
     - 16,493 um2
   * - Size (synthesized cells, buffers and ties aside)
     - 1.0381e5
     - 1.0381e5

The setup and output setup slacks fell by 2.9 and 11.2 ps. Both layouts
differ from placement on (the spares take sites, and the tie cells are
placed with the other cells), and the worst setup path is a ``tap_tready``
input path in both. A fall of this size was not traced further.

Paths that touch the SRAMs rest on its typical-only view with twice the
cell derate, so their figures are estimates: the worst setup through an
SRAM is +73.1 ps at SS (bank 6 read data into the output buffer) and the
worst hold into one +12.1 ps at FF (bank 6 write data). Power counts
31.1 mW for the SRAMs, which is what the macro power of the sign-off
configuration states.

The routed ECO now checks slew on each round's own route (commit 132b73f).
Run eco-round2 ran that round by hand on this build's ``5_3_eco.odb``: the
check session read the same three pins over 310 ps (338.0, 334.2 and
312.1 ps), a second apply session from that database with no flavour swap
added or resized 7 cells, rerouted 14 nets and routed with 0 markers and no
DRT-1231 stop, and the check then read no signal pin over 310 ps, the worst
at 304.5 ps. Timing after that round was not reported, and fill, the final
views and sign-off were not run on it.

``make compare-timing`` did not run, since the recipe stops when the
sign-off run fails. The flow's final reports read setup +9.1 ps and hold
+11.9 ps in func mode, and the slew of the same two pins.

The project's own groups, from the same make
--------------------------------------------

The own group (``make -j 2``) passed in 1,824 s with a peak of 2.6 GB: the
crossing check on the database and the netlist (the 52 always-on spares
among the always-on cells), the four-state power and reset simulations and
the scan shift simulation through nine chains (1,541 or 1,542 flip-flops in
each switched chain, 100 spare flip-flops set apart), ``check-upf`` (164
clamps), ``pin-map`` and ``check-spares``, each with its failure cases
caught. The views group passed in 1,773 s with a peak of 6.3 GB: the IR
maps under the workload (VDD_SW 2.35% or 14.8 mV, VDD_AON 1.05%, VSS 2.47%,
estimates since they rest on the SRAM power), the hand-off views, their
read-back (450 port checks within 2.6, 3.0 and 3.3 ps and 182 output hold
checks within 2.6, 2.8 and 3.2 ps of flat timing at SS, TT and FF) and 13
of 13 planted faults caught. The sign-off group's peak was 16.7 GB, so the
three groups never held more than 25.6 GB together.

.. list-table:: Hand-off views of clean-e90ddf2 (``build/handoff/manifest.txt``)
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``gds/umbrine_rce.gds``
     - 235,855,144
     - ``3e1dbf51ad6203fea199116591c36262bf735fe6519740467cda48e59335433a``
   * - ``lef/umbrine_rce.lef``
     - 6,173,373
     - ``560911320b569f0e859450da6bd833b154211dab5193f88c83ad0e37d57122ac``
   * - ``lib/umbrine_rce_ss.lib``
     - 441,075
     - ``726f4bc5700279b22a69a0479e39bfad7f77c0fdb08e299ad0eb6e3dfa751584``
   * - ``lib/umbrine_rce_tt.lib``
     - 439,965
     - ``1b75deb7efca9b7c3fbcda952f00b704f5aa608e670a2e687ced7a5dff4d838e``
   * - ``lib/umbrine_rce_ff.lib``
     - 439,276
     - ``5d3c7dee9bef9e8d473e1e52b3327c73a4f7e77ebebbded92ad2ac341a299b39``
   * - ``lib/umbrine_rce_ss_min.lib``
     - 440,952
     - ``8d1c0a0fbfc525c3aace54613fafee637f883a667722070f99e211f62eeb15fc``
   * - ``lib/umbrine_rce_tt_min.lib``
     - 439,969
     - ``6dd272b4a49ba8bf11eba4e95040da332e96236808bb2cb89e328299b9476b1a``
   * - ``lib/umbrine_rce_ff_min.lib``
     - 439,280
     - ``48ccf63234b31d240946c3b15302c1b5bbf2acc4ae5b173f70764111402c4654``
   * - ``verilog/umbrine_rce.v``
     - 33,806,439
     - ``0e8de88da573865853c7aa25b4dcf0b04e492239116869e2b435f67d3582685c``
   * - ``verilog/umbrine_rce_physical.v``
     - 86,816,084
     - ``6a1a36a47e7ec825d4eff72546a3e770ac5b1ddc32e38613997914e6321dc72d``
   * - ``spef/umbrine_rce_all_corners.spef``
     - 219,523,703
     - ``ddffc6242958b88b5b4cc549de4e8abb6207bc5eadbb7b96f259545677df0bd6``
   * - ``sdc/umbrine_rce_func.sdc``
     - 165,051
     - ``06110a90d4453b63f0971ead5d5ccadcc86d3c89fdb8dfb25fa818b5ec0097c3``
   * - ``sdc/umbrine_rce_shift.sdc``
     - 169,860
     - ``bfc4ab92acc02973d6a0ac12052bbc20c768c9b156c99d6b80f06ffc22bac50d``
   * - ``sdc/umbrine_rce_off.sdc``
     - 175,434
     - ``232ac941e2c280e27e4c6a501d16187ee1cc14aa1a6c4ef64ec43fc518276b9c``
   * - ``upf/umbrine_rce.upf``
     - 1,418
     - ``928067621aaff957c5f7fd5feb9f5bbcabe305e372f159ed49deaa823849f88a``

The views were made from ``6_final.odb`` with SHA-256
``bb55f1d29aebc43dcad032b98f5c76e754299c827afabb60281c28bf2b14cf91``. The
layout is not signed off, so these views are not a release.

Clock report (run clock-report-e90ddf2)
---------------------------------------

The clock report's script (``scripts/clock_report.tcl``, as ``make
clock-report`` runs it) ran after the make on the final database and SPEF,
two sessions at a time: no ``clk`` port register outside the window in any
mode (worst +18.8 ps at SS), worst tree pin 55.2 ps at TT (55.0 ps on
clean-698f630). The ``aclk`` tree now holds the four always-on spare
flip-flops, and its skew rose from 4.6 to 82.4 ps at SS; every ``aclk``
port register is within 3.7 ps of the mean.

Times
-----

.. list-table:: Stage times of clean-e90ddf2 (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan to scan (2_1 to 3_2)
     - Placement repair
     - Detailed placement
     - Tree
     - Tree repair
     - Global route
     - Detailed route
     - Routed ECO
     - Fill
     - Final
   * - 259
     - 367
     - 162
     - 210
     - 231
     - 767
     - 431
     - 1,898
     - 2,380
     - 119
     - 663

The make ran from 16:21:32 to 19:10:33, 169.0 minutes: the flow to the GDS
in 125.2 minutes (clean-698f630: 119.3), then the three groups side by side
for 43.8 minutes (73.5 in clean-698f630). The
routed ECO took 2,380 s with its two restarts, against 1,960 s with one.
