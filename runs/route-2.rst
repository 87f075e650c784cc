============================
Resynthesis and second route
============================

Run route-2 builds the frozen RTL (commit b75b432) from synthesis to GDS with
the scripts of commit 8ba53c8 in ``build/flow``: synthesis and placement with
5 threads, the clock trees and global routing with 8, and the stages from
detailed routing on with 13.

Resynthesis
-----------

Sign-off's rtl check on the clock-tree netlist of route-1 (run cts-logic)
found 442 smoother registers whose next states differ from the RTL. The
netlist was right, and its names were wrong. Yosys widened small unpacked
arrays that are written whole in every cycle (``even_identity``,
``general_identity``, ``window_entry``, ``window_carry``, ``window_sum``) into
one word, dropped the constant bits and named the flip-flops by the reduced
word, so that the flip-flop named ``even_identity[0][17]`` held bit 0 of
element 1. ``flow/synth.tcl`` now maps arrays to registers and splits every
net into bits ahead of the coarse passes, and each flip-flop keeps its own
name.

The new netlist has 114,358 cells at the floorplan, 2,000 fewer than before.
An outline sized from it moved the SRAMs, and ``2_5_pdn`` stopped on 1,254
strap shapes in front of SRAM pins. The outline is now held at the frozen
106.11 x 477.63 um core, which starts at 51.6% utilization.

Run place2-logic (sign-off rtl, equiv and structure on a copy of the placed
database) and run place2-gatesim (sign-off gatesim, the same database):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - pass, 12 constant outputs and 35 unread inputs listed
   * - equiv
     - pass, with ``scan_en`` and ``test_mode`` at 0
   * - gatesim
     - pass, 22 items: every run from three random starts and all ones, on the
       synthesized and the placed netlist
   * - rtl
     - fail: 80 of 12,652 registers' next states differ, all of ``exponent_q``

``exponent_q`` in ``rce_core`` is written at ``transform_round_q * 2 +
group``. The round counter is two bits wide and the controller runs it
through 0 and 1 only, so for rounds 2 and 3 the index would leave the four
entries. The comparison starts from any register values, and there the two
descriptions part. The reduced case ``tests/cases/out_of_range_write.sh``
shows the behaviour: with the arrays mapped first, an out-of-range write is
ignored, as SystemVerilog says, and with the stock order Yosys wraps the index
onto entries 0 and 1, which is what route-1's netlist did. An index that stays
inside the array by construction (a one-bit round) removes the question, and
is the next RTL change, with this report as its reason.

Placement
---------

.. list-table:: Stage results, setup at the slow corner and hold at the fast corner, placement or global-route parasitics
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Notes
   * - 1_synth
     - 566 s
     -
     -
     - 114,358 cells, 12,434 flip-flops, SLVT 26.6%
   * - 3_3_repair
     - 543 s
     - -14.4 ps / -0.07 ns (ideal clocks)
     -
     - 4,241 SLVT cells turned LVT; SLVT 22.0%
   * - 3_4_detail_place
     - 312 s
     - -17.6 ps / -0.11 ns (ideal clocks)
     -
     - ``check_floorplan``: every target met, 52.3% utilization, SLVT
       22.0% of 119,185 cells, nine chains
   * - 4_1_cts
     - 407 s
     - -521.7 ps / -16.5 ns
     - -249.6 ps / -37.4 ns
     - before ``aclk`` is delayed; 22 tree drivers over 60 ps at the slow
       corner after sizing
   * - 4_2_cts_repair
     - 1,044 s
     - -80.3 ps / -15.1 ns
     - -24.5 ps / -0.15 ns
     - ``aclk`` delayed by 34 buffers to 356.3 ps at the fast corner (``clk``
       mean 358.0 ps); 3,088 repair cells; SLVT 21.4%
   * - 5_1_global_route
     - 965 s
     - -123.6 ps / -22.2 ns
     - -23.9 ps / -0.40 ns
     - no overflow, 24.9% of the routing resources used, 1,107,175 um

Verification at the RTL freeze
------------------------------

Run freeze-cov is ``signoff run --only bench,coverage,mutants`` on the frozen
RTL with the bench of commit 9b3d64b. Toggle coverage comes from
``make toggle-coverage`` (Verilator, all eleven runs). Commit e8b5b6c adds two
cases to the ``extremes`` run that reach the transform's half-range shift,
which no run had set; a fault that shifts by one instead of two passed the
old bench and fails the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - freeze-cov (9b3d64b)
     - e8b5b6c
     - Bar
   * - Bench runs passing
     - 11 of 11
     - 11 of 11
     - all
   * - Lines
     - 99.2%
     - 99.6% (1,254 of 1,259)
     - 90%
   * - Branches
     - 99.0%
     - 99.4% (510 of 513)
     - 90%
   * - Toggles
     - 92.0%
     - 92.4% (25,113 of 27,184 bits)
     - 85%
   * - Mutants, full draw
     - 26 of 30
     - 26 of 30
     - 85%
   * - Mutants, control
     - 19 of 20
     - 19 of 20
     - 70%

The five survivors and the reason that none changes a port value are in the
plan (Verification, Mutants). The smoother's half-range flag and the branch
that sets it cannot be reached by any input; the plan's block floating point
section derives the bound.

Routing and the ECO
-------------------

.. list-table:: Stage results on the extracted layout, setup at the slow corner and hold at any corner
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Notes
   * - 5_2_detail_route
     - 4,486 s (61 min in the router, 13 threads)
     - -64.5 ps / -8.47 ns
     - -224.5 ps / -12.6 ns
     - 0 routing violations; 911,833 um of wire, 1,243,257 vias; 22.7 GB
       peak
   * - 5_3_eco
     - 351 s
     - +10.7 ps / 0
     - -126.4 ps / -8.09 ns
     - 34 ``aclk`` chain buffers swapped to SLVT; no wire changed
   * - 5_4_fill
     - 560 s
     -
     -
     - 744,306 fillers
   * - 6_final
     - 607 s
     - +10.7 ps / 0
     - -126.4 ps / -8.09 ns
     - final views, SPEF; GDS of 227 cells, the SRAM cell empty (the kit has
       no SRAM layout)

The router's count after each pass ran 31,797, 5,048, 3,427, 408, 250, 244,
183, 155, 123, 45, 38, 37, 37, 8, 1 and 0.

On the extracted layout the ``clk`` mean at the fast corner is 179.8 ps
against 342.8 ps for ``aclk`` (301.9 and 602.7 ps at the slow corner), as in
route-1. The only setup misses were the tap outputs behind the clamps
(-64.5 ps). ``5_3_eco`` first took 18 buffers out of the ``aclk`` chain,
global-routed the changed nets and ran the detailed router again in the same
session. The router, on this database read back from disk, counted 1.6 million
and then 2.6 million markers within its first pass, and the stage was
stopped. The stage now changes no wire: it swaps the chain buffers to the
SLVT cell of the same footprint and pins. One swap moves ``aclk`` by 1.0 ps at
the fast corner, so all 34 were swapped, which brought ``aclk`` to 316.6 ps at
the fast and 511.7 ps at the slow corner. That closes setup (+10.7 ps), and
leaves hold into the ``aclk`` registers at -105.9 ps at the fast corner
(-126.4 ps over all corners), from ``rst_n`` and the ``clk`` registers into
the controller, and -24.9 ps on ``clk`` (the ingress sample registers). These
need delay cells and wires, or a shorter ``aclk`` chain, which the next pass
must route.

Timing figures of the late stages
---------------------------------

The clock report of the final layout (``make clock-report``, the written
SPEF read in one session per corner and mode) disagrees with the timing that
the late stages print after ``extract_parasitics`` in their sessions, which
load both corners:

.. list-table:: Mean clock arrival at the registers, func mode
   :header-rows: 1

   * - Clock, corner
     - 5_3_eco session
     - Clock report, written SPEF
   * - ``clk``, fast
     - 179.8 ps
     - 314.3 ps
   * - ``clk``, slow
     - 301.9 ps
     - 492.3 ps
   * - ``aclk``, fast (after the swaps)
     - 316.6 ps
     - 346.8 ps
   * - ``aclk``, slow (after the swaps)
     - 511.7 ps
     - 562.1 ps

The wire capacitance itself agrees with the placement estimate in total
(``make correlate`` on the detailed-route database: clock nets 0.95 and
signal nets 1.05 times the estimate), so the late stages' extracted figures,
route-1's among them, are not trusted, and the ``aclk`` lateness that the ECO
acted on was smaller than those sessions showed (33 ps at the fast corner and
70 ps at the slow corner after the swaps, by the clock report). The clock
report also reads 105.5 ps of slew at ``clkbuf_leaf_10_dom_clk/A`` at every
corner, against the 60 ps limit at the typical corner; every other tree pin
meets it, and every register on a port path lies within 5% of the period of
its clock's mean.

Sign-off
--------

Run signoff-1 is ``signoff run --record`` on route-2, started on commit
2222c68, with 8 jobs. Lock, design, size, structure, bench, coverage, equiv,
mutants, gatesim, crossings, grid, macros, power, parasitics and corners pass;
rtl stays open on the 80 ``exponent_q`` registers.

Sign-off's timing, with its own extraction and one corner per session, is the
reference, and it differs from the flow's late-stage figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Path
   * - setup, func and off, SS
     - -70.1 ps, 218 endpoints, -8.87 ns
     - ``tap_tready`` to the ``tap_tdata`` registers
   * - output setup, func, SS
     - -27.1 ps, 81 endpoints
     - ``dom_clamp_n`` (``aclk``) through the clamps to ``tone_tready``
   * - hold, every mode, FF
     - -16.3 ps, 19 endpoints
     - ingress ``hold_sample`` to ``sample_q`` scan input
   * - hold, every mode, TT
     - -2.9 ps, 1 endpoint
     - the same path

No hold miss reaches the ``aclk`` registers, so the ``aclk`` chain of
``4_2`` was near balance and the -126 ps of the flow's sessions was theirs.
The ``tap_tready`` stall path is the registered-ready change in the output
unit that route-1's record first proposed, and the clamp enable into
``tone_tready`` is the ``clk`` copy of the enable. Electrical fails on slew:
534 pins over the 320 ps limit at SS, the worst 603 ps at ``u_output/_5396_``
(a 259-pin net in the output unit).

drc fails on 108 of the 539 windows: V1.M2.EN.2 30,300 markers, M3.S.6
2,368, M2.S.6 446, M9.W.5 19 (M9 straps wider than 2 um), V1.S.3 17, M4.S.2 2
and M2.S.2 1. drc and lvs both find 23 M2 shapes of the database missing from
the GDS, all over SDFHx1 cells. The checks after these (placement, routing,
ir, clocks, sdc, constrained, exceptions, levels, goals, faults and the
record) had not finished when the session ended.
