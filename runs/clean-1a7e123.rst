=====================================================================
Release 1.3 from an empty build folder, build clean-1a7e123
=====================================================================

Release 1.3's layout and sign-off made by ``make`` from an empty build
folder in one clone: ``make release-layout`` at commit 1a7e123 (build
clean-1a7e123), then ``make signoff`` in the same clone pulled to commit
af2fa3b (run signoff-15).

At commits 723f15c to 1a7e123 ``make signoff`` from an empty build folder
stops in its views group: the makes of ``handoff.mk`` alone that write and
read back the views took that file's default database, the whole flow's
``build/flow/db/6_final.odb``, which a build of release 1.3 does not make
(``No rule to make target 'build/flow/db/6_final.gds'``). Commit af2fa3b
passes the calling make's settings to those makes and checks that the
manifest names the make's own database. It changes no input of a layout
stage.

The layout (``make release-layout`` at 1a7e123)
-----------------------------------------------

``make -j2 release-layout`` (``FLOW_THREADS=8``, ``ROUTE_THREADS=14``, the
Makefile's values) in a clean clone of 1a7e123 with an empty build folder,
alone on the machine but for CI of af2fa3b in its first 18 minutes:
14,700.8 s (245.0 minutes), 26.1 GB peak.

* Release 1.2's layout, by the copy of the tree that
  ``eco/release_1_2.patch`` turns back into release 1.2's RTL, every stage
  from synthesis (``build/base/flow``): worst setup at SS -73.8 ps after
  the tree repair (hold +14.7 ps), -50.6 ps after the global route, -31.7
  ps after the detailed route (0 routing violations); the routed ECO swapped
  33 of 34 clock leaves to RVT, its flavour rounds reached -2.9 ps and its
  sizing one round with 0 markers; final setup +4.0 ps and hold +8.1 ps in
  func and off mode. These are the figures of clean-2e5d133 and
  rel-678cdf0. The final database's SHA-256 begins ``0580a28ea00c``,
  release 1.2's (rel-678cdf0).
* Release 1.3's synthesis (``build/flow``, for the merged netlist): SHA-256
  of the merged netlist ``build/release/flow/db/1_synth.v`` begins
  ``e36c7fd11691`` (the raw checksum follows the clone's path).
* The metal-only ECO (``eco/spare_eco.tcl``, 1,710.6 s on 14 threads, 25.6
  GB peak): 2 spares used (``u_core/spare_lanes_15_nor_0`` and
  ``_inv_0``), 5 nets touched, 0 routing violations after the ECO route.
  Final stage (1,186.8 s): setup +4.0 ps and hold +8.1 ps in func and off
  mode.
* The ECO's final database's SHA-256 begins ``a21d4a9fc6ca``, that of
  eco2-2343445, the layout that signoff-14 signed off. The GDS streams
  (``af04fe7d6668`` for release 1.2's, ``6f7efa4b3e7a`` for the ECO's)
  have other checksums than earlier builds'. Each stream writes its dates
  into its structures; the streams were not compared further.
* ``eco/compare_masks.py``: 851,074 placed cells before and after, the same
  masters in the same places, 0 cell layouts changed; changed masks M1, M2,
  V1, V2, M3, V3, M4, V4 and M5.

Sign-off (run signoff-15, ``make signoff`` at af2fa3b)
------------------------------------------------------

``git pull`` to af2fa3b, then ``make signoff JOBS=12 FLOW_THREADS=8
ROUTE_THREADS=14`` in the same clone: make rebuilt nothing of either
layout (the copy of the tree kept its stamp) and ran the three groups side
by side. The make
took 5,843.4 s (97.4 minutes), 31.6 GB in use at the peak (sign-off 20.1
GB, own checks 2.6 GB, views 6.4 GB), and exited 0; its summary ends with
``signoff: every group passed``. ``make compare-timing`` (in the sign-off
group) gives the worst setup endpoint ``u_core/u_output/tap_tdata[21]`` at
+4.0 ps in the flow and +2.9 ps in sign-off at SS, as for signoff-14.

* Sign-off, ``signoff run signoff/umbrine_rce_eco2.toml --record``: SIGNOFF
  PASS umbrine_rce_eco2, 29 passed (not applicable: antenna, rebuilt,
  levels, faults, record); frozen 10 of 10 against the base database of
  this build, goals 6 of 6, equiv 6 of 6, gatesim 24 of 24, slack 54 of 54,
  routing 5 of 5, crossings, drc, lvs, ir. Its figures line gives setup
  slack 2.855 ps, hold slack 8.051 ps, power 83.02 mW, cell area 16,463
  um2 and wire length 8.7866e5 um, and the ``runs/signoff.csv``
  it wrote is the committed one, signoff-14's, unchanged.
* Own checks (3,404.1 s, 2.6 GB): crossing check on database and
  netlist, four-state power, reset and scan simulations, UPF (165 clamps),
  pin map (375 ports), spare cells with the used-spare table (2 used
  spares wired, 2,497 spare inputs tied), each planted fault caught, and
  the used-spare table on release 1.2's layout caught (``check-spares:
  FAIL 5 faults on the used spares``).
* Views (3,384.4 s, 6.4 GB): IR maps 2.35, 1.15 and 2.21% (VDD_SW, VDD_AON,
  VSS), the foreign activity refused; ``handoff: the views are made from
  build/release/flow/db/6_final.odb (sha256 a21d4a9fc6ca)``; 453 port
  checks within 3.5, 3.8 and 4.3 ps and 183 output hold checks within 3.5,
  3.5 and 4.1 ps of flat timing at SS, TT and FF; 13 of 13 planted view
  faults caught, and the planted manifest that names
  ``build/flow/db/6_final.odb`` failed the manifest check
  (``handoff-fail: manifest_other_database caught``).
* The views' checksums equal those of signoff-14 (``runs/eco2-2343445.rst``)
  but for the GDS (``6f7efa4b3e7a``, its stream dates) and the SPEF
  (``2e41618da21a``). The SPEF carries its writing date in ``*DATE``;
  signoff-14's SPEF was not at hand, so no other difference was ruled out
  by reading it.
* The IR pictures that the views group wrote into ``runs/`` are the
  committed ones, byte for byte.

The lines ``check-spares-fail: caught: --`` in the own group's log are
``grep``'s group separators; the commit after af2fa3b leaves them out
(``--no-group-separator``), and only that target's printing changes.
``make check-spares-fail`` at that commit (a6be0cd) in the same clone
caught both planted faults and printed no separator.
