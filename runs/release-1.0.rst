=============================================
Release 1.0: clean build of commit 9a7f899
=============================================

Release 1.0 is the build of commit 9a7f899 in a clean clone with an empty
build folder (``/var/cache/umbrine-build/clean-f16b2f1`` on the build
machine), its ``make signoff`` (run signoff-6) and ``signoff run
--release`` (run release-1.0). No database, report or view was copied into
the clone: every file that the runs read was built there.

How the build ran
-----------------

The build took three ``make`` invocations, not one:

1. At commit f16b2f1, with ``build/`` empty: ``make
   build/flow/db/5_1_global_route.odb FLOW_THREADS=8 ROUTE_THREADS=14``,
   synthesis to global routing (run clean-f16b2f1).
2. The clone was moved to commit 9a7f899 (``git pull``). Between the two
   commits only documents and one test script (the planted faults of the
   netlist checks) changed; no flow input changed, so every content stamp
   stood. ``make signoff JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14`` then ran
   the detailed route, which wrote its database and stopped in its closing
   timing report: OpenSTA's SPEF reader refused the extraction that the
   stage had just written (STA-1670 on the tree's buffer names with
   ``\_``), as it had in route-4. The database was whole, so the stage's
   result stood.
3. The same ``make signoff`` again: the routed ECO, fill, the final views,
   the GDS, and then the sign-off groups side by side.

A clean ``make signoff`` at commit 9a7f899 therefore stops once at the
detailed route and goes on when run again. Commit d99dea4, after the
release, cleans those names in the stage's report session before the
extraction (the database that the stage writes is not touched); run on this
build's ``5_2_detail_route.odb`` in a scratch session, the report then ran
through: 577 names cleaned, setup -34.2 ps and hold -65.9 ps before the
routed ECO. That commit has not been run as a whole build.

The same databases as route-5
-----------------------------

Every database of the build has the same SHA-256 as route-5's (route-4's up
to the detailed route), from ``2_1_floorplan.odb`` to ``6_final.odb``:

.. code-block:: text

   8d940756d5bc0d5012eb6655c765b4c907ad3c54ce2274d275e4d6fabf453f26  5_2_detail_route.odb
   92d674398f0139406e3c4d79e2cbc39da99afa7d519bcdafc4b58597e64a1cb5  5_3_eco.odb
   56734e471c5825ae40d0aa74ee056b1f27b06a905098220acb1fa14d4c137b47  5_4_fill.odb
   56734e471c5825ae40d0aa74ee056b1f27b06a905098220acb1fa14d4c137b47  6_final.odb

``1_synth.v`` equals route-4's once the source-path attributes, which name
the clone's folder, are set aside. ``6_final.spef`` differs only in its
``*DATE`` line, and ``6_final.gds`` only in the dates of its library and its
239 structures (compared record by record with those dates left out). The
detailed route reached the same marker counts at each of its 30 iterations
(30,944 after the first, 2 after the last). Sign-off figures of route-5
(signoff-5) and of this build therefore judge the same layout.

Stage times
-----------

Wall time of each stage at its pinned thread count, from the stage logs of
the clean clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Seconds
   * - synthesis (1_synth)
     - 8
     - 557
   * - floorplan to pins (2_1 to 2_6)
     - 8
     - 736 (grid 332, pins 261)
   * - global placement (3_1) and scan (3_2)
     - 8
     - 243
   * - placement repair (3_3)
     - 8
     - 1,312
   * - detailed placement (3_4)
     - 8
     - 325
   * - clock trees (4_1) and their repair (4_2)
     - 8
     - 572 and 1,666
   * - global route (5_1)
     - 8
     - 1,158
   * - detailed route (5_2), with its failed closing report
     - 14
     - 5,154 (71 min in the router's 30 iterations, 44 of them in the first
       four; peak 22.3 GB)
   * - routed ECO (5_3)
     - 14
     - 2,422 (peak 25.7 GB)
   * - fill (5_4)
     - 8
     - 455
   * - final views and extraction (6_final)
     - 8
     - 679
   * - GDS merge
     - 1
     - about 210 (from the files' times; the merge logs no timer)
   * - flow in all
     -
     - 15,489 (4.3 h)
   * - sign-off groups of ``make signoff`` (signoff-6)
     - 10 jobs
     - about 5,300 (from the GDS to the end of ``make signoff``; the
       hand-off group ended last)

The flow and sign-off together take about 5.8 hours, over the five
hours that the closure asked for. The detailed route and the routed ECO are
already on 14 threads; how much of the placement repair, the clock tree
repair and the global route runs on one thread was not measured. Sign-off's
routing check ended last in the whole runs (4,832 s into release-1.0), but
alone it took 1,345 s (routing-6); in release-1.0 its first tile session
started 54 minutes after it had written the routed nets (16:43 and 17:37 by
the files' times), while the other checks ran.

Sign-off (signoff-6 and release-1.0)
------------------------------------

``make signoff`` ran its three groups side by side from 16:00 (all times
UTC, 2026-12-27), and ``signoff run --release`` (release-1.0) was started
beside it at 16:34 to save session time, while the first sign-off was still
in its checks. A CI rehearsal of commit d99dea4 ran beside both from
17:20.

- signoff-6, the whole ``signoff run --record -j 10`` of ``make signoff``:
  26 checks passed, and routing failed. The kernel's out-of-memory killer
  stopped one of the routing check's tile sessions (OpenROAD at 11.5 GB
  resident, tile21-3, about 17:20), which the check reports as an error,
  so the run ended SIGNOFF FAIL. At that moment the machine's 47 GB held
  the two sign-off commands (18.6 GB together), eleven OpenROAD sessions
  (27.5 GB: the tile, the IR session and the hand-off sessions of ``make
  signoff``, and the release run's timing sessions) and the CI rehearsal's
  synthesis (0.4 GB), as the kernel's log lists them. The failure comes
  from starting the release run beside ``make signoff``, not from the
  design; in signoff-5 the routing check passed on the same database.
  The lock was not applicable in this run: the clone had no locked files
  beside it until a link to them was made at 16:34, before release-1.0
  started. The record it
  wrote equals the committed ``runs/signoff.csv`` byte for byte: setup
  +4.682 ps, hold +10.508 ps, power 82.119 mW, 112,589 synthesized cells,
  cell area 16,131.2 um2, wire 856,159 um. Because the run failed, ``make
  compare-timing`` did not follow it; it was run by hand afterwards on
  signoff-6's timing reports, and its table equals signoff-5's line for line
  (worst setup +4.7 ps at ``u_core/u_output/tap_tdata[86]`` on both sides,
  worst hold at FF +10.5 ps at sign-off).
- routing-6, the routing check alone on the same build after release-1.0
  had ended (``signoff run --only routing -j 10 --out
  build/signoff/routing-6``): 5 of 5 items passed in 1,345 s, so every
  check of signoff-6 has a pass on this build, though not in one run.
- release-1.0, ``signoff run --release -j 10`` with the locked files
  beside the clone: SIGNOFF PASS, 29 checks passed (lock, routing 5 of 5
  and record 18 of 18 among them; not applicable: frozen, antenna,
  rebuilt, levels, faults), in 4,848 s. Each of its 319 items reads as in
  release-5 (route-5's database at commit f16b2f1) but for the folder
  names in four texts, and its figures equal release-5's but for the RTL
  simulation's run time.

The project's own groups of ``make signoff`` all passed, with the same
figures as in signoff-5:

- crossing check on the database and the netlist: 164 clamps, all 164 on
  signals from the switched domain, 122,066 cells of ``u_core`` on VDD_SW
  outside the always-on region, 979 cells on always-on nets inside it;
  both planted faults caught on each;
- four-state simulations of the final netlist: power-down in idle (409.4
  ns), in a tap packet (5,455.7 ns), in the transform (1,746.2 ns) and with
  a frame waiting (719.1 ns), 122,730 switched nets forced unknown and
  12,398 registers, latches and SRAMs set unknown for 92.6 to 106.8 ns each
  time; resets (87.2 ns); scan shift, 1,742 cycles through 9 chains
  (17,466.6 ns); each with its planted fault caught (abort flag clamp tied
  low and tone clamp a cycle late among them);
- check-upf and pin-map pass (375 ports on their edges, 10 bump rows), each
  failure case caught;
- ``make ir-final``: VDD_SW 18.00 mV (2.86%) at (1.1, 139.1) um, VDD_AON
  6.71 mV (1.07%) at (96.9, 477.6) um, VSS 14.39 mV (2.28%) at (1.4, 138.8)
  um, 85.43 mW with the margin; the maps it wrote equal the committed
  ``runs/ir_final_*.png`` byte for byte; the foreign activity file refused;
- ``make handoff``, ``handoff-check`` (450 port checks within 2.6, 3.0 and
  3.2 ps of flat timing at SS, TT and FF; output hold optimistic in the
  views by up to 173.1, 125.8 and 93.0 ps) and ``handoff-fail`` (12 of 12
  planted faults caught).

Hand-off views
--------------

``make handoff`` in the clone wrote these views (``build/handoff/manifest.txt``
of the release build; bytes and SHA-256):

.. code-block:: text

   # umbrine_rce hand-off views, made from build/flow/db/6_final.odb (sha256 56734e471c5825ae40d0aa74ee056b1f27b06a905098220acb1fa14d4c137b47)
   # bytes sha256 file
   233076484 d9f99bcdb36f4e020d5be81830a207ae806ffc9f424427be3c495e5ef3332a26 gds/umbrine_rce.gds
   6081921 0ee8f1d0e91d9ff355bf946ad8952882c7854ba250a3a2f911daa0bd61eb7ed3 lef/umbrine_rce.lef
   441107 a7b8b0d189198ce7c384b47c91b0ba1b41875a86be2aed2d4db8961a47a2fe86 lib/umbrine_rce_ss.lib
   439964 20c1c11733a58a2b3f367e12431ba5ea2ecf99b0b7d2073ab1c06cdadc40dc22 lib/umbrine_rce_tt.lib
   439279 76c4c695ff1620a63b7fcb37553bd70363b2fbdabfefa7059cec7b2b249921bc lib/umbrine_rce_ff.lib
   32907411 abb262753212d0f1948e574fe73a16bb192e9e6005dd61bcd51300c76016269c verilog/umbrine_rce.v
   86579905 3ac61af91040191ead13434a97fa14a4bd940ba3496587e851ea218088c6a6fb verilog/umbrine_rce_physical.v
   216795042 f5fc59993ca9df8176a6f3e99ceea0f58f0010a38fd4261c4083456ffe24ba68 spef/umbrine_rce_all_corners.spef
   175849 c7382be968b2af849c56132af9f3964cab215241be3d0462304f36296b70e0b8 sdc/umbrine_rce_func.sdc
   175852 cc3114a6427384cb5d1bb43988a31c77405ea22e66082f91beabf9eb96ffee40 sdc/umbrine_rce_shift.sdc
   186232 ece29f8c5150fa37d1f72404bccdaf01ce6290944e4b369fd3e4a777f5052485 sdc/umbrine_rce_off.sdc
   1418 928067621aaff957c5f7fd5feb9f5bbcabe305e372f159ed49deaa823849f88a upf/umbrine_rce.upf
   159363 dddc967662985b66d838b0bfd44a97b0b2c54f77cfb0ef4338fe5a14644c70cc ir/ir_final_VDD_SW.png
   12252 11e0adb23dd0ab488693532828d0c45c056e91db3f7ce286918e0ab9de6ff220 ir/ir_final_VDD_AON.png

Every view but the GDS and the SPEF has the same SHA-256 as route-5's
views; those two differ only in their dates, as above. The kit has no
layout for ``fakeram_256x128``, so the eight SRAM cells of the GDS are
empty.

Later finding: the netlist follows the checkout
-----------------------------------------------

Build clean-67c43ac, a later clean clone in another session, synthesized
another netlist from the same RTL (114,727 cells against 112,582): the
mapping follows the length of the checkout's folder name and HOME, and
repeats exactly for one setting (run synth-env, in the record of
clean-67c43ac). The release build's netlist, 6e022e63 there, came from a
clone folder of 13 characters in a session whose HOME is not recorded; in
the later session, the same folder length with HOME ``/root`` gives
another netlist. What is above holds for the release build as it ran.
Since commit 8ade94a, synthesis runs on a copy of the sources under a
folder of fixed length, with an empty HOME, and gives clean-67c43ac's
netlist, not the release build's.
