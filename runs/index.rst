====
Runs
====

Each row is one run of the flow or of sign-off that decided something. WNS
and TNS are setup at the slow corner on ``clk`` with ideal clocks and
placement parasitics; hold, overflow and DRC are counted from routing on,
so they are empty before it. Area is the standard-cell area without the
SRAMs (8 x 1,375.9 um2 of macro area by Liberty).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - 946d86b
     - synthesis
     -
     -
     -
     -
     -
     - 14,382
     - `First synthesis and lane count <synth-lanes.rst>`_
   * - synth-2
     - 354a2f5
     - synthesis
     -
     -
     -
     -
     -
     - 13,571
     - `First synthesis and lane count <synth-lanes.rst>`_
   * - synth-lanes8
     - 354a2f5
     - synthesis (LANES = 8)
     -
     -
     -
     -
     -
     - 22,152
     - `First synthesis and lane count <synth-lanes.rst>`_
   * - place-0
     - be81557
     - placement repair (detailed placement not finished)
     - -77.6
     - -1.49
     -
     -
     -
     - not recorded
     - `First placements: units and regions <place-0.rst>`_
   * - place-1
     - 153fb32
     - detailed placement
     - -65.6
     - -5.75
     -
     -
     -
     - not recorded
     - `Placement at the real clock <place-1.rst>`_
   * - ir-1
     - e416bc9
     - placement (IR estimate on the place-1 netlist)
     -
     -
     -
     -
     -
     -
     - `Power grid and IR at place <ir-1.rst>`_
   * - place-2
     - 937b646
     - detailed placement
     - -33.3
     - -0.14
     -
     -
     -
     - 15,122
     - `Placement with local multipliers <place-2.rst>`_
   * - place-3
     - b75b432 (place-2 netlist)
     - detailed placement
     - -3.3
     - -0.01
     -
     -
     -
     - 15,122
     - `Placement with chains in strips and less SLVT <place-4.rst>`_
   * - place-4
     - b75b432
     - detailed placement
     - -8.4
     - -0.03
     -
     -
     -
     - 15,122
     - `Placement with chains in strips and less SLVT <place-4.rst>`_
   * - checks-cts
     - b75b432
     - clock tree (own netlist checks)
     -
     -
     -
     -
     -
     -
     - `Netlist checks on the clock-tree netlist <checks-cts.rst>`_
   * - cts-logic
     - b75b432
     - clock tree (sign-off logic checks)
     -
     -
     -
     -
     -
     -
     - `Sign-off logic checks on the clock-tree netlist <cts-logic.rst>`_
   * - route-1
     - b75b432 (scripts of 049bf22)
     - detailed routing (database lost)
     - -84.5 (extracted)
     - -10.6 (extracted)
     - -253.9 ps (extracted)
     - 0
     - 0 (router)
     - not recorded
     - `First clock tree and route <route-1.rst>`_
   * - freeze-cov
     - 9b3d64b (RTL of b75b432)
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `Verification at the RTL freeze <route-2.rst>`_
   * - place2-logic
     - 9b3d64b
     - placement (sign-off rtl, equiv, structure, gatesim)
     - -17.6
     - -0.11
     -
     -
     -
     -
     - `Resynthesis and second route <route-2.rst>`_
   * - route-2
     - b75b432 (scripts of 8ba53c8, ECO of 2222c68)
     - GDS
     - -70.1 (sign-off)
     - -8.87 (sign-off)
     - -16.3 ps (sign-off, FF)
     - 0
     - 0 (router); sign-off drc fails
     - not recorded
     - `Resynthesis and second route <route-2.rst>`_
   * - signoff-1
     - 2222c68
     - whole sign-off on route-2 (not finished)
     - -70.1
     - -8.87
     - -16.3 ps
     - 0
     - see record
     -
     - `Resynthesis and second route <route-2.rst>`_
   * - signoff-2
     - 3e58d1c (route-2's final database)
     - whole sign-off on route-2, record written
     - -70.1
     - -8.87
     - -16.3 ps
     - 0
     - routing and drc fail (patches lost)
     - 15,767
     - `Third route and the whole sign-off run <route-3.rst>`_
   * - route-3
     - 89a7e8f (scripts of 7a417e8 to f85f25f)
     - GDS
     - -0.6 (sign-off)
     - -0.001 (sign-off)
     - -29.4 ps (sign-off, FF)
     - 0
     - 0 (router); sign-off routing passes
     -
     - `Third route and the whole sign-off run <route-3.rst>`_
   * - signoff-3a, -3b, -3c
     - route-3's final database
     - sign-off checks on route-3 (``--only``)
     - -0.6
     - -0.001
     - -29.4 ps
     - 0
     - see record
     -
     - `Third route and the whole sign-off run <route-3.rst>`_
   * - ci-44d17e2
     - 44d17e2
     - CI from a clean clone: flow through global placement and scan
     - 
     - 
     - 
     - 
     - 
     - 
     - `Fourth route: closure by violation class <route-4.rst>`_
   * - ci-d646a35
     - d646a35
     - CI from a clean clone, 24.7 minutes, passed
     - 
     - 
     - 
     - 
     - 
     - 
     - `Fourth route: closure by violation class <route-4.rst>`_
   * - ci-1dcb129
     - 1dcb129
     - CI from a clean clone, 28.9 minutes, passed (a2d0770 had failed on
       a synthesis race)
     - 
     - 
     - 
     - 
     - 
     - 
     - `Fourth route: closure by violation class <route-4.rst>`_
   * - route-4
     - 33c8783 (scripts of 4d8f885 to 5a3d79a)
     - GDS; first detailed route stopped at iteration 52, second ended at
       30 with 2 markers, cleared by the routed ECO
     - -49.0 (placement)
     - -0.64
     - -55.3 ps flow mode (scan_en)
     - 0 (global route)
     - 0
     - 14,725 (synthesis)
     - `Fourth route: closure by violation class <route-4.rst>`_
   * - signoff-4
     - 5a3d79a (route-4's final database)
     - ``make signoff``: whole sign-off with record (FAIL: clocks' pending
       row unneeded; slack and electrical open), own checks, IR, hand-off
     - +8.3
     - 0
     - -5.3 ps (1 endpoint, FF)
     - 0
     - drc and lvs pass
     - 16,095
     - `Fourth route: closure by violation class <route-4.rst>`_
   * - clock-report-route4
     - 5a3d79a (route-4's final database)
     - ``make clock-report``: 0 of 517 port registers over 44.4 ps at any
       corner; clk skew 136.9/104.0/85.6 ps at SS/TT/FF
     - 
     - 
     - 
     - 
     - 
     - 
     - `Fourth route: closure by violation class <route-4.rst>`_
   * - route-5
     - 33c8783 (route-4 to the detailed route; routed ECO onwards with the
       scripts of 8f12896)
     - GDS; routed ECO replaced 269 tie buffers by 1,040 tie cells, added
       276 hold buffers and 3 delay cells, 0 markers
     - +4.7 (flow, extracted)
     - 0
     - -55.8 ps flow mode (``scan_en``, ``test_mode``)
     - 0 (global route)
     - 0
     - 16,131 (final)
     - `Fifth route: routed ECO on route-4 <route-5.rst>`_
   * - signoff-5
     - c789f52 (route-5's final database)
     - ``signoff run --record`` (SIGNOFF PASS, 28 checks), compare-timing,
       own checks, IR, hand-off
     - +4.7
     - 0
     - +10.5 ps (FF)
     - 0
     - drc and lvs pass
     - 16,131
     - `Fifth route: routed ECO on route-4 <route-5.rst>`_
   * - clock-report-route5
     - c789f52 (route-5's final database)
     - ``make clock-report``: 0 of 517 port registers over 44.4 ps at any
       corner; clk skew 135.9/101.6/83.3 ps at SS/TT/FF
     - 
     - 
     - 
     - 
     - 
     - 
     - `Fifth route: routed ECO on route-4 <route-5.rst>`_
   * - release-5
     - f16b2f1 (route-5's final database)
     - ``signoff run --release``: SIGNOFF PASS, 29 checks, record within 2%
     - +4.7
     - 0
     - +10.5 ps (FF)
     - 0
     - drc and lvs pass
     - 16,131
     - `Fifth route: routed ECO on route-4 <route-5.rst>`_
   * - clean-f16b2f1
     - f16b2f1 (clean clone, empty build folder)
     - synthesis to global routing (5_1); every database byte-identical
       to route-4's; continued as clean-9a7f899
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.0: clean build of commit 9a7f899 <release-1.0.rst>`_
   * - ci-dbec0e3
     - dbec0e3
     - CI from a clean clone with an empty home, 28.0 minutes, passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean-9a7f899
     - 9a7f899 (the same clone, moved on; no flow input changed)
     - detailed route to GDS by ``make signoff`` (twice: the first stopped
       in the detailed route's closing report after its database was
       written); every database byte-identical to route-5's
     - +4.7 (flow, extracted)
     - 0
     - as route-5
     - 0 (global route)
     - 0
     - 16,131 (final)
     - `Release 1.0: clean build of commit 9a7f899 <release-1.0.rst>`_
   * - signoff-6
     - 9a7f899 (clean-9a7f899's final database)
     - ``signoff run --record`` of ``make signoff``: SIGNOFF FAIL, 26
       passed, routing stopped by the out-of-memory killer beside
       release-1.0; own checks, IR, hand-off pass; compare-timing by hand,
       equal to signoff-5's
     - +4.7
     - 0
     - +10.5 ps (FF)
     - 0
     - drc and lvs pass
     - 16,131
     - `Release 1.0: clean build of commit 9a7f899 <release-1.0.rst>`_
   * - routing-6
     - 9a7f899 (clean-9a7f899's final database)
     - ``signoff run --only routing``, alone: routing 5 of 5 items
       passed (SIGNOFF PARTIAL, by --only), 1,345 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `Release 1.0: clean build of commit 9a7f899 <release-1.0.rst>`_
   * - release-1.0
     - 9a7f899 (clean-9a7f899's final database)
     - ``signoff run --release``: SIGNOFF PASS, 29 checks, lock compared,
       record within 2%
     - +4.7
     - 0
     - +10.5 ps (FF)
     - 0
     - drc and lvs pass
     - 16,131
     - `Release 1.0: clean build of commit 9a7f899 <release-1.0.rst>`_
   * - ci-d99dea4
     - d99dea4
     - CI from a clean clone with an empty home, 25.6 minutes beside
       release-1.0, passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean-67c43ac
     - 67c43ac (clean clone, empty build folder)
     - ``make signoff``: synthesis to the detailed route, whose closing
       report ran through; stopped in the routed ECO's detailed route on
       DRT-1231 (8,834 s); another netlist than the release build's
     - -15.1 (flow, extracted, before the routed ECO)
     - -0.36
     - -56.3 ps (FF)
     - 0 (global route)
     - 0 (detailed route)
     - 
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - synth-env
     - 67c43ac
     - synthesis in fresh clones, one setting changed at a time: six
       netlists from folder-name lengths and HOME, each repeated exactly
     - 
     - 
     - 
     - 
     - 
     - 14,926 (this build's netlist)
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - checks-verify
     - 3b28de1 (scripts), release build's input databases
     - seven stages without their grid check rerun at 8 threads: every
       database the same SHA-256 as before
     - 
     - 
     - 
     - 
     - 
     - 
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - ci-8ade94a
     - 8ade94a
     - CI from a clean clone with an empty home, 19.98 minutes beside the
       build's detailed route and routed ECO, passed; netlist and placed
       databases equal to clean-67c43ac's
     - 
     - 
     - 
     - 
     - 
     - 
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - eco-harness
     - 558ba5a and 6d3900d, clean-67c43ac's detailed route
     - the routed ECO with its measuring session and router replaced by
       stand-ins: sizing with SLVT free took setup from +1.1 to +8.8 ps (5
       cells); the DRT-1231 retry found its pin and rerouted its net
     - +8.8 (before the ECO route)
     - 
     - 
     - 
     - 
     - 
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - clean-67c43ac-2
     - 558ba5a, then 6d3900d from the routed ECO on (the same clone)
     - ``make signoff`` again: synthesis and the seven stages without
       their grid check rerun, every database the same; routed ECO with
       sizing (+8.8 ps before its route) and one DRT-1231 retry, which
       rerouted the whole design (0 markers after 8 passes); fill, final
       views, GDS and the sign-off groups
     - +3.5 (flow, final database, func mode)
     - 0
     - +9.7 ps (flow, final database)
     - 0 (global route)
     - 0
     - 16,351 (final, by cell_breakdown)
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - signoff-7
     - 6d3900d (clean-67c43ac's final database)
     - ``signoff run --record`` of ``make signoff``: SIGNOFF FAIL, 25
       passed; slack (output budgets), clocks (clock pin slew, port
       register skew) and electrical (slew) failed; lock passed
     - -14.5 (output budget; registers +25.3)
     - 0
     - +1.2 ps (FF)
     - 0
     - drc and lvs pass
     - 16,351
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - ci-a284fa1
     - a284fa1
     - CI from a clean clone with an empty home, 18.6 minutes alone on the
       machine, passed; netlist equal to clean-67c43ac's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ref-order
     - de4b858 (clean-67c43ac's final database of 6d3900d)
     - scratch sessions on signoff-7's layout: with the SDC read before the SPEF the clk budgets refer to a register 16.0 ps after the slow mean (+3.5 ps at ``tap_tdata[71]``); read after it, 0.0 ps from the mean and -15.0 ps, as sign-off's -14.5 ps
     - -15.0 (flow, output budget, SDC after the wires)
     -
     -
     -
     -
     -
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - clock-report-5_2
     - de4b858 (clean-67c43ac's detailed route database and SPEF)
     - project's clock report at SS and TT before any ECO: 48 and 16 of 517 port registers outside 44.4 ps, tree pin 105.0 ps at TT, so the clock misses come from the tree stages
     -
     -
     -
     -
     -
     -
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - clean-67c43ac-3
     - 152cd76
     - third ``make signoff`` in the clone: synthesis (same netlist), routed ECO (DRT-1231 at the same pin, a new session routed it: 0 markers), fill, final views; 9,744 s
     - +20.8 (flow, final database)
     - 0
     - -60.3 ps (flow mode, ``test_mode`` into ``aclk`` registers; timed by no sign-off mode)
     - 0 (global route)
     - 0
     - 16,351
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - signoff-8
     - 152cd76 (clean-67c43ac's final database)
     - ``signoff run --record`` of ``make signoff``: SIGNOFF FAIL, 25 passed; slack and electrical pass but for their stale pending rows; clocks open (clock pin slew 30 pins at TT, port register skew 48/16/13); lock passed; compare-timing: top ten setup and hold endpoints the same, setup 0.5 ps apart, hold equal
     - +21.3 (registers; output budgets +33.2)
     - 0
     - +9.4 ps (FF)
     - 0
     - drc and lvs pass
     - 16,351
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - tree-split
     - 5ab757a (scratch runs on clean-67c43ac's detailed placement)
     - tree variants judged at the tree repair (estimated wires): repeaters on wide clock leaf nets and clock gates of late port registers moved up leave 0 register clock pins over 60 ps and 0 port registers outside the window at SS, TT and FF (49 pins and 48/16 before); global route after them: no overflow
     - +2.2 (global route, against -29.8)
     - 0 (against -2.432)
     - -8.5 ps (global route)
     - 0
     -
     -
     - `Clean build of commit 67c43ac <clean-67c43ac.rst>`_
   * - ci-698f630
     - 698f630
     - CI from a clean clone with an empty home, 13.7 minutes beside the first stages of clean-698f630, passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - clean-698f630
     - 698f630 (47f87ab from the sign-off on)
     - one clean ``make signoff`` from an empty build folder, 192.8 minutes, exit 0: flow to the GDS in 119.3 minutes (global route without overflow, detailed route 0 markers, routed ECO with one DRT-1231 restart, 0 markers), sign-off, own groups and hand-off views
     - +11.3 (flow, final database)
     - 0
     - +1.0 ps (flow mode)
     - 0 (global route)
     - 0
     - 16,350
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - clock-report-5_2b
     - 698f630 (clean-698f630's detailed route database and SPEF)
     - project's clock report at SS, TT and FF before any ECO: 0 of 517 port registers outside 44.4 ps (worst +24.1 ps at SS), worst tree pin 53.5 ps at TT; so the pending clock rows went (47f87ab)
     -
     -
     -
     -
     -
     -
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - signoff-9
     - 47f87ab (clean-698f630's final database)
     - ``signoff run --record`` of that ``make signoff``: SIGNOFF PASS, 28 passed, nothing pending; compare-timing: top ten setup and hold endpoints the same, within 0.1 ps
     - +11.4 (registers; output budgets +38.9)
     - 0
     - +10.7 ps (FF)
     - 0
     - drc and lvs pass
     - 16,350
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - clock-report-698f630
     - 47f87ab (clean-698f630's final database and SPEF)
     - ``make clock-report``, every mode at every corner: no ``clk`` port register outside the window (worst +23.4 ps at SS), worst tree pin 55.0 ps at TT, ``aclk`` skew 4.5 to 4.7 ps
     -
     -
     -
     -
     -
     -
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - ci-5bbe939
     - 5bbe939
     - CI from a clean clone with an empty home, 20.3 minutes beside the release sign-off run of clean-698f630, passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - release-698f630
     - 47f87ab (clean-698f630's final database)
     - ``signoff run --release`` after that ``make signoff``: SIGNOFF PASS, 29 passed, record 18 of 18; 57.5 minutes
     - +11.4
     - 0
     - +10.7 ps (FF)
     - 0
     - drc and lvs pass
     - 16,350
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - ci-b49e51b
     - b49e51b
     - CI from a clean clone with an empty home, alone on the machine, 15.0 minutes, passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit 698f630 <clean-698f630.rst>`_
   * - trial-6b3baf4
     - 6b3baf4 (flow scripts; synthesized netlist of clean-698f630)
     - flow to the GDS with the spare units, tie cells at placement repair and the tree-stage fixes, detailed routes on 10 threads: global route +4.4 ps without overflow, detailed route 0 markers, routed ECO with two DRT-1231 restarts, 0 markers; the same stage figures as clean-e90ddf2
     - +9.1 (flow, func mode)
     - 0
     - +11.9 ps (func mode)
     - 0 (global route)
     - 0
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - logic-3_4
     - 6b3baf4 (trial-6b3baf4's detailed placement as the final database)
     - ``signoff run --only equiv,structure,rtl`` with the spares placed: equiv 6 of 6, structure 7 of 7, rtl pass (9 of 38,922 compare points on random cycles)
     -
     -
     -
     -
     -
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - mutants-abort
     - be41adc (bench)
     - ``signoff run --only bench,mutants``: bench 15 of 15, mutants 27 of 30 and 19 of 20 (the abort latency mutant now caught); gatesim-abort on clean-698f630's netlists: 22 of 22
     -
     -
     -
     -
     -
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - views
     - df032fb (hand-off), on clean-698f630's final database
     - ``make handoff handoff-check handoff-fail`` with the early views: output hold within 2.6, 2.8 and 3.2 ps of flat timing at SS, TT and FF (165.0, 113.7 and 86.5 ps optimistic before), 13 of 13 planted faults caught
     -
     -
     -
     -
     -
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - clean-e90ddf2
     - e90ddf2
     - one clean ``make signoff`` from an empty build folder, 169.0 minutes, exit 1 (sign-off failed): flow to the GDS in 125.2 minutes (global route without overflow, detailed route 0 markers, routed ECO with two DRT-1231 restarts, 0 markers), sign-off, own groups and hand-off views side by side in 43.8 minutes; own groups and views passed
     - +9.1 (flow, func mode)
     - 0
     - +11.9 ps (func mode)
     - 0 (global route)
     - 0
     - 16,493
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - signoff-10
     - e90ddf2 (clean-e90ddf2's final database)
     - ``signoff run --record``: SIGNOFF FAIL, 27 passed, electrical failed (2 pins of one net over 320 ps at SS, worst 338.0 ps); setup +8.5 ps, hold +11.9 ps
     - +8.5 (sign-off, SS)
     - 0
     - +11.9 ps (FF)
     -
     - 0
     - 16,493
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - clock-report-e90ddf2
     - e90ddf2 (clean-e90ddf2's final database and SPEF)
     - the clock report's script in every mode and corner: 0 of 517 ``clk`` port registers outside 44.4 ps (worst +18.8 ps at SS), worst tree pin 55.2 ps at TT, ``aclk`` skew 82.4 ps at SS with the four spare flip-flops
     -
     -
     -
     -
     -
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - eco-round2
     - 132b73f (routed ECO), on clean-e90ddf2's ``5_3_eco.odb``
     - the routed ECO's second round by hand: check 3 pins over 310 ps (338.0 ps worst), apply without swaps (7 cells, 14 nets, 0 markers), check again 0 pins over 310 ps (worst 304.5 ps); not filled or signed off
     -
     -
     -
     -
     - 0
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - ci-9891da7
     - 9891da7
     - CI from a clean clone with an empty home, beside a routed ECO session, 14.6 minutes, passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - ci-5a2a91d
     - 5a2a91d
     - CI from a clean clone with an empty home, 14.0 minutes, passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit e90ddf2 <clean-e90ddf2.rst>`_
   * - proofs
     - 313c92a (mutant proofs)
     - ``make prove-mutants``: scan clamp gate and clock enable (under the power-up rule) mutants proved equivalent at the ports, both smoother mutants not proved; ``prove-mutants-fail`` passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - proofs2
     - af69d0b (mutant proofs)
     - ``make prove-mutants`` in 150 s: three of four survivors proved, the inverted smoother ``done`` under a lock-step invariant proved by k-induction; the unreset smoother not proved (target fails); ``prove-mutants-fail`` passed in 107 s
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - proofs3
     - af69d0b, scratch scripts
     - the unreset smoother mutant with its smoothers unpaired and a two-copy smoother k-induction: undecided at 900 s; no file changed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - clean-ea7d6ec
     - ea7d6ec
     - one clean ``make signoff`` from an empty build folder, 174.2 minutes, exit 0: flow to the GDS in 129.8 minutes (routed ECO in two rounds, the second clearing the three pins over 310 ps, 0 markers), sign-off, own groups and hand-off views side by side in 44.4 minutes, all passed
     - +9.1 (flow, func mode)
     - 0
     - +12.0 ps (func mode)
     - 0 (global route)
     - 0
     - 16,494
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - signoff-11
     - ea7d6ec (clean-ea7d6ec's final database)
     - ``signoff run --record``: SIGNOFF PASS, 28 passed; setup +8.8 ps, hold +12.0 ps, worst slew 304.5 ps at SS
     - +8.8 (sign-off, SS)
     - 0
     - +12.0 ps (FF)
     -
     - 0
     - 16,494
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - release-1.1
     - ea7d6ec (clean-ea7d6ec's final database)
     - ``signoff run --release`` after the make, 2,522 s: SIGNOFF PASS, 29 passed, nothing open; record 18 of 18
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - clock-report-ea7d6ec
     - 080b685 (clock report), on clean-ea7d6ec's final database and SPEF
     - the clock report in every mode and corner: 0 of 517 ``clk`` port registers outside 44.4 ps (worst +18.8 ps at SS), worst tree pin 55.2 ps at TT, ``aclk`` skew 82.4 ps at SS with its four spares and 6.6 ps without, the maximum at ``spare_aon_00_flop``
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - ci-f8a4177
     - f8a4177
     - CI from a clean clone with an empty home, 10.8 minutes (647 s), passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - proofs-review
     - 16357a1 (mutant proofs)
     - ``make prove-mutants`` and ``prove-mutants-fail`` after the rule splice was folded into ``bind_checker``: same verdicts as proofs2 (three proved, the unreset smoother not; every failure case fails)
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - ci-16357a1
     - 16357a1
     - CI from a clean clone with an empty home, 9.7 minutes (580 s), passed
     -
     -
     -
     -
     -
     -
     - `Clean build of commit ea7d6ec <clean-ea7d6ec.rst>`_
   * - eco1-653a25f
     - 653a25f, on clean-ea7d6ec's final database
     - ``make eco-layout``: 42 spares wired, 77 nets touched, ECO route with 0 markers in one session (936.8 s, 24.9 GB); flow setup +9.1 ps, hold +12.0 ps
     - +9.1
     - 0
     - +12.0 ps (func mode)
     -
     - 0
     -
     - `Release 1.2 ECO of commit 653a25f <eco1-653a25f.rst>`_
   * - eco-signoff-653a25f
     - 653a25f (eco1-653a25f's final database)
     - ``signoff run`` of the ECO configuration: SIGNOFF PASS, 29 passed, frozen 10 of 10, no cell added, removed, moved or resized, 243 nets rerouted; setup +8.8 ps, hold +12.0 ps, slew 304.5 ps
     - +8.8 (sign-off, SS)
     - 0
     - +12.0 ps (FF)
     -
     - 0
     -
     - `Release 1.2 ECO of commit 653a25f <eco1-653a25f.rst>`_
   * - release-eco1-653a25f
     - 653a25f (eco1-653a25f's final database)
     - ``signoff run --release`` on the ECO configuration: SIGNOFF PASS, 30 passed, 2,810 s
     -
     -
     -
     -
     -
     -
     - `Release 1.2 ECO of commit 653a25f <eco1-653a25f.rst>`_
   * - ci-819e1ab
     - 819e1ab
     - CI from a clean clone with an empty home, 11.9 minutes (712 s), passed
     -
     -
     -
     -
     -
     -
     - `Release 1.2 ECO of commit 653a25f <eco1-653a25f.rst>`_
   * - bench-quick
     - 2d608d7 (RTL mends)
     - ``signoff run --only lock,design,bench`` on the mended RTL with release 1.1's twelve runs: 16 of 16, latency 10,911 cycles
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - bench-mends
     - 27398b3 (new tests, on the RTL of 2d608d7 and 6c2d854)
     - new abort and frame error checks and ``make bench-lanes``: fail on 6c2d854 (before the mends), pass on 2d608d7; bench 16 of 16, coverage lines 99.6% and branches 99.4%, mutants 27 of 30 and 19 of 20
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - clean-2d608d7
     - 2d608d7
     - clean ``make final gds``, stopped at the tree repair: the ``tone_tready`` port buffer legalized 232 um south of its row, -469.6 ps after the tree repair
     - -469.6 (tree repair)
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - ci-86ed63a
     - 86ed63a
     - CI from a clean clone with an empty home, beside the flow of clean-2e5d133: 23.2 minutes (1,389 s), passed
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - clean-2e5d133
     - 2e5d133
     - clean ``make final gds``, 167.8 minutes: tree repair -73.8 ps, global route -50.6 ps, detailed route 0 markers, routed ECO one round with 0 markers, final setup -2.2 ps and hold +8.0 ps in func mode
     - -50.6 (global route)
     - -5.7 (global route)
     - +8.0 ps (final, func)
     - 0 (global route)
     - 0
     - 16,465
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - signoff-groups-27ef1b3
     - 27ef1b3 (clean-2e5d133's build moved in)
     - ``make signoff``: every group ran ``make test`` (unset shell variables), stopped after a minute; nothing of the layout was rebuilt
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - signoff-12
     - 968691f (clean-2e5d133's final database)
     - ``signoff run --record``: SIGNOFF FAIL, 27 passed, slack failed: setup -3.3 ps at SS in func and off (33 endpoints, -42.4 ps); own checks and views passed; 65.3 minutes for the three groups
     - -3.3 (sign-off, SS)
     - -0.04
     - +8.0 ps (FF, into an SRAM, est.)
     -
     - 0
     - 16,465
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - proofs-1.2
     - 2d061fb (release 1.2 RTL)
     - ``make prove-mutants``: scan clamp gate, clock enable and inverted ``done`` proved, the unreset smoother not (same verdicts as proofs2); ``make prove-mutants-fail`` passes, each case failing as it must
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - ci-e07c364
     - e07c364
     - CI from a clean clone with an empty home, alone on the machine, 17.7 minutes (1,061 s), passed; toggle coverage 92.5%
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build clean-2e5d133 <clean-2e5d133.rst>`_
   * - leaf-probe
     - 04fdd51, 678cdf0 (clean-2e5d133's databases)
     - scratch sessions: 13 ``tap_tdata`` clock leaves to RVT on the routed ECO database took setup from -2.2 to +6.1 ps, hold +8.0 ps; on the detailed route database the incremental update read -1,550.0 ps after 30 swaps, and -23.4 ps with arrivals computed afresh, after which the flavour rounds reached -5.0 ps (-11.2 ps without the step)
     - +6.1 (routed ECO database, flow)
     -
     - +8.0 ps
     -
     -
     -
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - rel-04fdd51
     - 04fdd51 (clean-2e5d133's build moved in)
     - routed ECO with the first leaf step: the worst setup read -989.5 ps after its swaps, every leaf went back; stopped after the measuring session
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - rel-678cdf0
     - 678cdf0 (clean-2e5d133's stages up to the detailed route)
     - ``make final gds`` from the routed ECO on, 67.8 minutes: 33 clock leaves to RVT, flavour rounds -2.9 ps, sizing +6.1 ps, one round with 0 markers; final setup +4.0 ps and hold +8.1 ps in func mode
     - +4.0 (final, func)
     - 0
     - +8.1 ps (final, func)
     - 0 (global route)
     - 0
     - 16,463
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - signoff-13
     - 850687d (rel-678cdf0's final database)
     - ``signoff run --record``: SIGNOFF PASS, 28 passed; setup +2.8 ps at SS, hold +8.1 ps at FF (into an SRAM, est.); ``make compare-timing`` within 1.2 ps (func, off); own checks and views passed; 75.0 minutes for the three groups
     - +2.8 (sign-off, SS)
     - 0
     - +8.1 ps (FF, into an SRAM, est.)
     -
     - 0
     - 16,463
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - clock-report-850687d
     - 850687d (rel-678cdf0's final database)
     - ``make clock-report``: ``clk`` means 497.1, 379.0 and 312.8 ps at SS, TT and FF, skew 97.4, 72.4 and 59.2 ps; ``aclk`` 35.0, 20.9 and 16.2 ps after ``clk``; port registers within 38.4 ps (``clk``) and 3.8 ps (``aclk``) at SS; worst tree pin slew 58.4 ps at TT. A first try ran twice at once in one folder and its report read the typical logs while they were rewritten; it was run again alone
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - ci-850687d
     - 850687d
     - CI from a clean clone with an empty home, beside the release run release-1.2 and the clock report: 28.8 minutes (1,728 s), passed; toggle coverage 92.5%
     -
     -
     -
     -
     -
     -
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - release-1.2
     - 850687d (rel-678cdf0's final database)
     - ``signoff run --release``: SIGNOFF PASS, 29 passed, record 18 of 18, goals 2 of 2; 87.3 minutes beside CI and the clock report
     - +2.8 (sign-off, SS)
     - 0
     - +8.1 ps (FF, into an SRAM, est.)
     -
     - 0
     - 16,463
     - `Release 1.2 layout, build rel-678cdf0 <rel-678cdf0.rst>`_
   * - bench-frame-error
     - f10a39b (testbench) on the RTL of 7447c61 and 4857fc3
     - Verilator at LANES = 4, the abort, power and frame_errors runs with ``frame_error_against_stop``: on release 1.2's RTL (7447c61) the abort and power runs fail at the step whose bad beat is accepted in the cycle before the one that sees CTRL.ABORT or the power-down (IRQ_STATUS 00000006 for 00000004, STATUS 0006002c for 00060028 and 0000002e for 00000028); on 4857fc3 all three pass
     -
     -
     -
     -
     -
     -
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - ci-f10a39b
     - f10a39b
     - CI from a clean clone with an empty home, beside the placement stages of clean-4857fc3: 20.3 minutes (1,216 s), passed; bench 16 of 16, lines 99.6%, branches 99.4%, mutants 27 of 30 and 19 of 20, ``make bench-lanes`` at LANES = 2 and 8 (latencies 19,763 and 7,256 cycles), toggles 92.5%
     -
     -
     -
     -
     -
     -
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - clean-4857fc3
     - 4857fc3 (flow files as 850687d)
     - ``make signoff`` of release 1.3's RTL from an empty build, stopped by the end of its session in the routed ECO's second round: tree repair -117.6 ps, global route -79.7 ps, detailed route -102.5 ps (hold -14.9 ps); routed ECO -27.3 ps after the flavour rounds and -18.0 ps after sizing (clean-2e5d133: -73.8, -50.6, -31.7 and -2.2 ps). Not a release
     - -18.0 (routed ECO)
     - -2.69 (flavour rounds)
     - -10.2 ps before the ECO's hold repair
     - 0
     - 0
     -
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - eco2-2343445
     - 2343445 (rel-678cdf0's final database)
     - ``make release-layout``: release 1.2's stages kept by their stamps, metal-only ECO with 2 spares and 5 nets rerouted (0 markers, 29.4 minutes), final stage: func setup +4.0 ps, hold +8.1 ps; 60.4 minutes to the mask list (M1 to M5 changed)
     - +4.0 (flow)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 16,463
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - signoff-14
     - 05594c2 (eco2-2343445's final database)
     - ``make signoff JOBS=12``: ``signoff run signoff/umbrine_rce_eco2.toml --record`` SIGNOFF PASS, 29 passed (frozen 10 of 10, goals 6 of 6, equiv 12,445 registers, gatesim 24 of 24); own checks and views passed; 98.4 minutes
     - +2.9 (sign-off, SS)
     - 0
     - +8.1 ps (FF, into an SRAM, est.)
     -
     - 0
     - 16,463
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - clock-report-eco2
     - 723f15c (eco2-2343445's final database)
     - ``make release-clock-report``: every figure as in clock-report-850687d (``clk`` means 497.1, 379.0 and 312.8 ps, port registers within 38.4 ps at SS, worst tree pin slew 58.4 ps at TT)
     -
     -
     -
     -
     -
     -
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - ci-723f15c
     - 723f15c
     - CI from a clean clone with an empty home, beside the release run release-1.3 and the clock report: 26.5 minutes (1,587 s), passed; toggle coverage 92.5%
     -
     -
     -
     -
     -
     -
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - release-1.3
     - 723f15c (eco2-2343445's final database)
     - ``signoff run signoff/umbrine_rce_eco2.toml --release``: SIGNOFF PASS, 30 passed, record 18 of 18, goals 6 of 6; 80.9 minutes beside CI and the clock report
     - +2.9 (sign-off, SS)
     - 0
     - +8.1 ps (FF, into an SRAM, est.)
     -
     - 0
     - 16,463
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - ci-a4ac53f
     - a4ac53f
     - CI from a clean clone with an empty home, after the release defaults moved into ``eco/release.mk``, alone on the machine but for a short spare check: 22.2 minutes (1,333 s), passed; toggle coverage 92.5%, ``make bench-lanes`` at LANES = 2 and 8 (19,763 and 7,256 cycles)
     -
     -
     -
     -
     -
     -
     - `Release 1.3 layout, build eco2-2343445 <eco2-2343445.rst>`_
   * - ci-af2fa3b
     - af2fa3b
     - CI from a clean clone with an empty home, beside the synthesis and placement stages of clean-1a7e123: 17.8 minutes (1,068 s), passed; toggle coverage 92.5%, ``make bench-lanes`` at LANES = 2 and 8 (19,763 and 7,256 cycles), ``check-upf-fail`` prints its caught line
     -
     -
     -
     -
     -
     -
     - `Release 1.3 from an empty build folder, build clean-1a7e123 <clean-1a7e123.rst>`_
   * - clean-1a7e123
     - 1a7e123
     - ``make release-layout`` from an empty build folder, 245.0 minutes: release 1.2's layout by every stage (tree repair -73.8 ps, global route -50.6 ps, detailed route -31.7 ps and 0 markers, routed ECO 33 of 34 leaves to RVT and one round with 0 markers), then the metal-only ECO (2 spares, 5 nets, 0 markers); final func setup +4.0 ps, hold +8.1 ps; final databases equal to rel-678cdf0's (``0580a28ea00c``) and eco2-2343445's (``a21d4a9fc6ca``)
     - +4.0 (flow)
     - 0
     - +8.1 ps
     - 0
     - 0
     - 16,463
     - `Release 1.3 from an empty build folder, build clean-1a7e123 <clean-1a7e123.rst>`_
   * - signoff-15
     - af2fa3b (clean-1a7e123's final database)
     - ``make signoff JOBS=12`` in the same clone, rebuilding nothing of either layout: ``signoff run signoff/umbrine_rce_eco2.toml --record`` SIGNOFF PASS, 29 passed (frozen 10 of 10, goals 6 of 6, gatesim 24 of 24), figures as in signoff-14; own checks and views passed (views read ``a21d4a9fc6ca``, 13 of 13 planted view faults and the planted manifest caught)
     - +2.9 (sign-off, worst of every mode and corner)
     - 0
     - +8.1 ps (sign-off, worst)
     -
     - 0
     - 16,463
     - `Release 1.3 from an empty build folder, build clean-1a7e123 <clean-1a7e123.rst>`_
   * - ci-61e8ca6
     - 61e8ca6
     - CI from a clean clone with an empty home, alone on the machine: 21.0 minutes (1,259 s), passed, over the aim of 20; toggle coverage 92.5%, ``make bench-lanes`` at LANES = 2 and 8 (19,763 and 7,256 cycles)
     -
     -
     -
     -
     -
     -
     - `Release 1.3 from an empty build folder, build clean-1a7e123 <clean-1a7e123.rst>`_
