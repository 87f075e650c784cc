=====================================================================
Release 1.2 ECO of commit 653a25f and its sign-off (eco1-653a25f)
=====================================================================

Build eco1-653a25f is the frame TLAST change of release 1.2, made with
``make eco-layout`` at commit 653a25f on release 1.1's final database. That
database is the one of build clean-ea7d6ec (``make signoff`` of a clean clone
of ea7d6ec, record ``runs/clean-ea7d6ec.rst``) in the build cache of the
machine. Commit 653a25f changes none of the files that release 1.1's flow
stages read, so their content stamps stood and make rebuilt nothing of
release 1.1. This is not yet the clean ``make signoff`` of one commit that
builds both releases in one run (see Open).

Synthesis
---------

``make eco-synth`` applied ``eco/frame_tlast.patch`` to a copy under
``build/eco/src`` and synthesized it with the flow's synthesis (250.8 s on
four threads). The patched synthesis mapped modules whose RTL the patch
leaves alone with other cells: all 16 twiddle multipliers (2,137 cells
against 2,206 for most), both smoothers and the crossbar. Release 1.1's RTL
synthesized in another folder gave release 1.1's cells in every module, so
the difference comes from the RTL change. ``eco/merge_synth.py`` then took
``rce_aon``, ``rce_core`` and the top from the patched synthesis and the 59
other modules from release 1.1's, and named ``frame_tlast_q``'s flip-flop
after the spare that implements it::

    bb7397ea6f39f415a80a202d96a2c07cd58399c327c46c2b67b8126ba12d3c7c  synth/db/1_synth.v (patched synthesis)
    69864ffcf62a73d301ff37fde38fddf9afb9b258742207637c572ec1c055eb26  flow/db/1_synth.v (compared netlist)

Sign-off's size check counts 114,769 cells (114,734 in release 1.1).

Mapping and route
-----------------

``eco/frame_tlast.tcl`` wired the 42 spares of ``eco/spares.tsv`` and
touched 77 nets, whose wires it destroyed and routed again. Its first session
routed with 0 markers, with no DRT-1231 stop (936.8 s on 12 threads, peak
24.9 GB). The final stage read setup +9.1 ps and hold +12.0 ps in func and
off mode, as in release 1.1 (749.3 s, 5.7 GB)::

    eco: 42 spares used, 77 nets touched
    flow: 0 routing violations after the ECO route
    flow: setup worst slack 9.1 ps, total negative slack 0.0 ps
    flow: hold worst slack 12.0 ps, total negative slack 0.0 ps

.. list-table:: Spares used
   :header-rows: 1
   :widths: 34 12 54

   * - Group, units
     - Domain
     - Function
   * - aon 01, 02, 03 (27 cells)
     - PD_AON
     - ``w_data_q[4]`` with its hold delay (five cells), ``config_frame_tlast_q``
       and its driver south, ``r_data_q[4]`` into the port buffer, ID bits 0 and 1
   * - lanes 23, smoother1 09, smoother1 00 (3 cells)
     - PD_SW
     - Repeaters of ``cfg_frame_tlast``
   * - crossbar 04 (4 cells)
     - PD_SW
     - ``frame_tlast_q``
   * - ingress 09 (8 cells)
     - PD_SW
     - The TLAST inversion and the latch selects of ``frame_tlast_q``

``eco/spares.tsv`` names each cell with its function and the reason for the
choice. Sign-off's frozen check counts 243 nets rerouted, since the router
also moves the wires of neighbours (and of the clock tree: the ``aclk``
latency of ``u_aon/dom_clamp_n`` grew by 0.8 ps, see the table below).

Masks
-----

``eco/compare_masks.py`` read release 1.1's and the ECO's GDS (215 s)::

    placed cells: 850435 before, 850435 after, the same masters in the same places
    cell layouts: 0 changed
    changed masks: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

V7, M8, V8, M9 and every base layer are unchanged. The largest changes are
10.9 um2 on M3, 9.5 um2 on M5 and 7.5 um2 on M4. Release 1.1's GDS against
itself gave no changed mask, which is how the script was seen to tell.

Sign-off (signoff run --record on the ECO configuration)
-----------------------------------------------------------

``make eco-signoff-run`` (run eco-signoff-653a25f) gave SIGNOFF PASS, 29 passed, every mode at every
corner, with frozen passing (10 of 10: ports, pins, pin order, outline, base
layers, clock tree, M8, V7, M9, V8) and the goals of no cell added, removed,
moved or resized met (all 0). Not applicable: antenna (no rules in the kit),
rebuilt, levels, faults, record (figures written).

.. list-table:: Release 1.1 (signoff-11) and release 1.2 (this run)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-11
     - eco1-653a25f
   * - Setup, SS
     - +8.8 ps
     - +8.8 ps (8.794)
   * - Output setup, SS
     - +27.4 ps
     - +26.6 ps
   * - Hold, FF / TT / SS
     - +12.0 / +20.5 / +32.5 ps
     - +12.0 / +20.5 / +32.5 ps
   * - Output hold, FF
     - +34.9 ps
     - +34.9 ps
   * - Slew, worst at SS
     - 304.5 ps of 320
     - 304.5 ps (the same pin)
   * - Clock pin slew, TT
     - 47.4 ps
     - 47.4 ps
   * - ``clk`` port registers from the mean, SS
     - 18.8 ps
     - 18.8 ps
   * - IR, sign-off (VDD_SW / VSS / VDD_AON)
     - 1.16 / 1.16 / 0.71%
     - 1.16 / 1.16 / 0.71%
   * - IR, own analysis (VDD_SW / VDD_AON / VSS)
     - 2.35 / 1.05 / 2.47%
     - 2.35 / 1.05 / 2.47%
   * - Power, TT, workload
     - 83.43 mW
     - 83.43 mW
   * - Registers, compared
     - 12,429
     - 12,433
   * - Wire length, vias
     - 852,339 um, 1,271,753
     - 853,237 um, 1,272,463
   * - Bench, gatesim
     - 15 of 15, 22 of 22
     - 16 of 16 (12 runs), 24 of 24
   * - Mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, the same four survivors
   * - Lines, branches
     - 99.6%, 99.4%
     - 99.6% (1,261 of 1,266), 99.4% (514 of 517)

The output setup slack fell by 0.8 ps. The path (``u_aon/dom_clamp_n`` to
``tap_tdata[100]``) has the same cells and the same delay from the register
on, and its launching ``aclk`` arrives 0.79 ps later (525.15 against 525.94
ps at SS), because the router moved wires of the ``aclk`` tree near the new
ones. Every other figure is within 0.1 ps or unchanged.

``equiv`` proved 12,442 of 12,442 register next states and 193 outputs equal
to the compared netlist. ``rtl`` proved 12,645 of 12,654 next states against
the patched RTL, the other nine (``twiddle_q[15]`` of the multipliers, as in
release 1.1) resting on 64 random runs of 20,000 cycles with no difference.
The bench's new run ``frame_tlast`` passed on the RTL and, in gatesim, on
the synthesized and final netlists from four start states each.

``make compare-timing`` on the ECO's layout: func and off mode agree with
the flow within 0.4 ps. In shift mode 13 entries read "no path" or "not
timed" in the flow's session, the same 13 as in release 1.1.

Own checks and views
--------------------

``make eco-signoff-own`` (1,987 s, 2.6 GB) and ``make eco-signoff-views``
(1,723 s, 6.4 GB) ran beside the sign-off run (3,171 s with compare-timing,
19.1 GB). All passed:

* Crossing check on the database and the netlist (1,009 cells on always-on
  nets, all on VDD_AON in PD_AON), both planted faults caught.
* Four-state power and reset simulations and the scan shift simulation on
  the ECO's netlist with the patched netlist testbench, each failure case
  caught. The scan shift passed 200 bits through nine chains: chain 4 now
  has 1,543 flip-flops (inverting) and chain 8 has 96 (not inverting).
* ``check-upf`` (164 clamps) and ``pin-map`` (375 ports on their edges),
  with their failure cases.
* ``check-spares`` with the table: 42 used spares wired, the other 1,258
  tied, unloaded and in place; both planted faults caught (the outside fault
  now moves ``spare_aon_00_nor_1``, which the ECO leaves unused). The same
  table on release 1.1's layout fails, as it must (124 faults on the used
  spares).
* IR maps under the workload (``runs/eco1/ir_final_*.png``): VDD_SW 2.35%,
  VDD_AON 1.05%, VSS 2.47%; the foreign activity is refused.
* Hand-off views of the ECO's layout: 453 port checks within 2.6, 3.0 and
  3.3 ps and 183 output hold checks within 2.6, 2.8 and 3.2 ps at SS, TT
  and FF; 13 of 13 planted faults caught. The SDC and UPF views are
  byte-identical to release 1.1's. The LEF has the same pins, and a few of
  its obstruction rectangles on M1 to M7 differ.

.. list-table:: View checksums (SHA-256, ``build/eco/handoff/manifest.txt``)
   :header-rows: 1
   :widths: 40 60

   * - View
     - SHA-256
   * - ``6_final.odb``
     - 291a5f300b1a30f2d819370cc1c6b3477b59eddb17a949579e6a967e0646c1c7
   * - ``gds/umbrine_rce.gds``
     - c8b1726c6250620ef208d1b555691f7ad83cef897cd701584ccede3b9015d913
   * - ``lef/umbrine_rce.lef``
     - b40e7de85eebbc0b22b4da156dfb4539b21fcb77677afbcab4adfa2b4f55e254
   * - ``lib/umbrine_rce_ss.lib``, ``_tt``, ``_ff``
     - 32441bf1..., 4b80b1d0..., b13c5b9a...
   * - ``lib/umbrine_rce_ss_min.lib``, ``_tt_min``, ``_ff_min``
     - 6f78a7f2..., 67cb0ed0..., e75c75f6...
   * - ``verilog/umbrine_rce.v``
     - 7ade6e44d1b08a301dd9108f4166ed4606e2cd640d5a2d80270633d2185ce0b6
   * - ``spef/umbrine_rce_all_corners.spef``
     - 90647766067b0d838d422a8882c81df24f23506396b813e71ac67dfd8d0bf4e8

The layout picture ``runs/eco1/route.png`` marks the used spares and the
wires of the 77 nets that the ECO routed.

How the mapping was reached
---------------------------

The mapping was judged on the mapped database before routing, with
sign-off's ``equiv`` and ``rtl`` (``--only``, runs eco-map-1 to eco-map-8):

* The full patched synthesis as the compared netlist left 23 to 46
  multiplier product registers undecided, and the spare flip-flop of
  ``frame_tlast_q`` without a partner (154 registers differing). The
  merged netlist removed the first.
* Latched with seven registers under one enable, ``frame_tlast_q`` made
  synthesis add a clock gate. Its reset removed the gate.
* A spare that stored the inverted value, or a renamed spare (which counts
  as a cell removed and one added, and fails the clock tree freeze), did
  not pair. The spare storing the true value, with the compared netlist's
  flip-flop named after it, passed ``equiv`` (6 of 6, run eco-map-8).
* The reviewer's replay of the mapping found hold at ``w_data_q[4]`` missed
  by 36.7 ps at FF. Three buffers gave +7.9 ps on placement estimates, and
  two NOR2 more +21.0 ps.

A first ECO route of an earlier mapping (run eco-route-1) ended with 0
markers but its session failed, because its script was edited while it ran.
The route of the final mapping by hand (eco-route-3) was stopped once the
make started.

Release bars
------------

``signoff run --release -j 10`` on the ECO configuration and the same
layout (run release-eco1-653a25f, 2,810 s, 19.0 GB) gave SIGNOFF PASS with 30 passed,
record included (the figures within 2% of ``runs/signoff.csv``), nothing
open. Not applicable: antenna, rebuilt, levels, faults.

Open
----

* ``make signoff`` from a clean clone, building release 1.1 and the ECO in
  one run, and ``signoff run --release`` after it, have not been run. This
  build reused the clean build of release 1.1.
* ``[[retimed]]`` lists ``frame_tlast_q`` for the rtl check. In this run
  the check paired every register anyway (nine points on random cycles, all
  in the multipliers), and a copy of the configuration without the entry
  gave the same result on the same layout (run rtl-noretimed, rtl 7 of 7 in
  300 s). The entry is superfluous and stays, because the signed-off
  configuration holds it.
* This layout was not declared as a release. Simulation of its RTL (release
  1.1's RTL with ``eco/frame_tlast.patch``) later showed four faults in the
  order of a frame mark against an abort and at LANES = 2. Their repair
  changes the LANES = 4 logic, and release 1.2 is laid out from the mended
  RTL in a new layout run instead of this ECO.
