======================================
Third route and the whole sign-off run
======================================

Run route-3 builds the RTL of commit 89a7e8f from synthesis to GDS in
``build/flow`` with the scripts of commits 7a417e8 to f85f25f (and the swap
list fix of the commit that adds this record, for the routed ECO): synthesis
and placement with 8 threads, the stages from detailed routing on with 12.
Run signoff-2 is the whole sign-off (``signoff run --record``, 6 jobs) of
route-2's final database, which signoff-1 had not finished. Its figures are
in ``runs/signoff.csv``.

Sign-off of route-2 (signoff-2)
-------------------------------

Every check ran. Besides signoff-1's results (see the route-2 record),
signoff-2 gives these:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, constrained, exceptions, sdc, ir, goals
     - pass
   * - routing
     - fails: 27,631 M2 and 1,665 M3 minimum-area markers, 7,617 M3, 1,295
       M4, 1,278 M2 corner-spacing markers and a few end-of-line ones;
       sign-off notes that no wire has a patch
   * - clocks
     - open: 42 register clock pins over the 60 ps slew limit at TT (worst
       82.5 ps at a crossbar register), and one port register 46.2 ps off
       the ``clk`` mean at SS against 44.4 ps
   * - record
     - 16 figures written (setup -70.1 ps, hold -16.3 ps, 78.97 mW, 911,834
       um of wire)

The missing patches explain most of routing and drc. The router writes
136,271 minimum-area patches on M2 in route-2's detailed route, and none are
left after the ECO stage, which extracted in the session that wrote its
database. A cut of route-2's detailed route streamed with its patches gave
the deck none of the V1 enclosure, corner-spacing, V1.S.3 and M2.S.2
markers that sign-off found in the same area (267, 22, 6, 2 and 1 before).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Finding (run)
     - Cause
     - Fix
   * - setup -70.1 ps, ``tap_tready`` to ``tap_tdata`` (signoff-1)
     - ``tap_tready`` passed the buffer and abort decisions, and a hold
       buffer, before the data select
     - RTL: the port loads from registers alone (89a7e8f)
   * - rtl, 80 ``exponent_q`` registers (signoff-1)
     - write index out of range in rounds that never run
     - RTL: one-bit round index (89a7e8f)
   * - 534 pins over the slew limit (signoff-1)
     - one tie cell drove 259 buffered pins
     - ``repair_tie_fanout`` in 3_3: 295 TIELO and 1 TIEHI cells
   * - output setup -27.1 ps from the clamp enable (signoff-1)
     - the LVT ``aclk`` chain, matched at FF, arrived 169 ps after the
       ``clk`` mean at SS before the ECO and 70 ps after it
     - SLVT chain aimed 60 ps ahead of the estimated ``clk`` mean
   * - flow's extracted timing far from sign-off (route-2)
     - with two corners, ``extract_parasitics`` alone gave ``clk`` means of
       302 and 180 ps at SS and FF against 492 and 314 ps
     - the SPEF is written and read for each corner; on route-2's ECO
       database the flow then read setup -75.7 ps and hold -16.3 ps, where
       sign-off read -70.1 and -16.3
   * - routing and drc markers, patches lost (signoff-2)
     - extraction in the ECO's own session
     - the ECO chooses its swaps in a session of its own
   * - M9.W.5 (signoff-1)
     - 4.4 um M9 straps
     - 2.0 um straps at a 6.0 um pair pitch
   * - 23 M2 pieces missing from the GDS (signoff-1)
     - 3 nm router stubs at SDFH SE pins without extension, read by the GDS
       writer as bends of one path
     - 6_final patches the difference ahead of ``write_def``
   * - estimate against extraction (route-2 correlation)
     - signal R 1.31 and C 1.05 times the estimate
     - signal wire estimate set to the extracted ratio

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-2
     - route-3
   * - cells at the floorplan, starting utilization
     - 114,358, 51.6%
     - 113,600, 51.4%
   * - setup after detailed placement, ideal clocks
     - -17.6 ps
     - -39.3 ps (heavier signal wire estimate)
   * - ``aclk`` chain
     - 34 LVT buffers (SLVT after the ECO)
     - 32 SLVT buffers
   * - global route
     - no overflow, 24.9%, 1,107,175 um
     - no overflow, 24.9%, 1,107,014 um
   * - detailed route
     - 0 violations, 61 min on 13 threads, 911,833 um, 1,243,257 vias
     - 0 violations, 76 min on 12 threads, 911,950 um, 1,248,091 vias
   * - extracted after detailed routing (each corner read from the SPEF)
     - setup -128.7 ps, hold -39.3 ps (read again in a scratch session)
     - setup -65.6 ps, hold -52.4 ps
   * - routed ECO
     - 34 chain buffers to SLVT
     - 95 cells to SLVT on setup misses and 43 to RVT on hold misses; setup
       0.0 ps, hold -52.4 ps

The flow's worst hold misses start at ``scan_en``, which the flow's SDC
leaves timed for hold and every sign-off mode holds constant. The scan-input
and ``tone_tdata[2]`` misses that sign-off reports (below) are in the flow's
report too.

The ECO's settings stood in ``late.tcl`` for a few minutes while 4_2 started,
and then moved to ``5_3_eco_measure.tcl``. ``late.tcl`` is again the file
that 4_1 read, so 4_2's stamp names a version that no stage uses, and the
stages from detailed routing on ran with ``make -o`` on 4_2's database. A
clean ``make`` builds every stage from the committed files.

Sign-off of route-3
-------------------

Three partial runs (``signoff run --only``) judged route-3's final database,
since the whole run of route-2 had taken 143 minutes: signoff-3a (slack,
electrical, clocks, lvs, rtl, equiv, parasitics, corners; 8 jobs),
signoff-3b (drc and routing; 6 jobs) and signoff-3c (rtl again with the
ingress registers listed as retimed; 4 jobs).

.. list-table::
   :header-rows: 1

   * - Check
     - route-2 (signoff-1, signoff-2)
     - route-3 (signoff-3a to 3c)
   * - setup at SS
     - -70.1 ps, 218 endpoints
     - -0.6 ps, 2 endpoints (``tap_tready`` to the enable of the tap port's
       clock gate)
   * - output setup
     - -27.1 ps, 81 endpoints
     - met
   * - hold
     - -16.3 ps at FF, -2.9 ps at TT
     - -29.4 ps at FF (16 scan inputs), -20.7 ps at SS and -19.2 ps at TT
       (``tone_tdata[2]`` to ``sample_q[2]``)
   * - slew
     - 534 pins over at SS, 236 at TT, 205 at FF
     - 104 pins over at SS, worst 400.5 ps; none at TT or FF
   * - clocks
     - 42 clock pins over 60 ps at TT (82.5 ps), 1 port register over
     - 36 clock pins over 60 ps at TT (87.2 ps), 6 port registers over (59.5
       ps against 44.4 ps)
   * - routing
     - fails (patches lost)
     - passes, 5 of 5
   * - drc, 108 of 539 windows
     - fails, 7 rules and gds/wires
     - every judged item passes
   * - lvs
     - gds/wires fails (23 M2 pieces)
     - every item passes
   * - rtl
     - 80 ``exponent_q`` registers
     - 16 ingress registers (below)
   * - equiv, parasitics, corners
     - pass
     - pass

The lvs and drc runs failed only on their pending rows, which had nothing
left to cover, and those rows are now removed.

The ingress registers ``a_accumulate``, ``a_occupied`` and ``request_ce``
read ``hold_occupied``, which synthesis turns into a register of its own
(the bin-occupancy lookup of the next ``hold_bin``). It has no partner in the
RTL, so their next states are not proved equal. Listed under ``[[retimed]]``
(signoff-3c), the register item passed, but the random runs parted from the
RTL at cycle 1 on ``b_accumulate`` and ``b_occupied``, so the listing was
taken out again and the item stays open.

The hold misses come from hold repair after the tree, which kept a 20 ps
setup margin under the heavier wire estimate, and from the routed ECO, whose
flavour swaps moved hold by a few picoseconds only. The setup miss is an
integrated clock gate that synthesis inferred for the tap port registers,
whose enable is the new load condition. Neither the flow's estimate nor its
extracted timing reported it.

Own checks on route-3's final netlist (``make netlist-checks``): the
crossing check passes on the database and the netlist, sim-power-x,
sim-reset-x and sim-scan pass, and each of the four ``-fail`` targets
catches its planted fault.

Clock report of route-3 (``make clock-report``, its SPEF read at one corner
a session):

.. list-table::
   :header-rows: 1

   * - Corner (func)
     - ``clk`` insertion min/mean/max (ps)
     - ``clk`` skew (ps)
     - ``aclk`` mean (ps)
     - worst clock-pin slew
   * - slow
     - 429.8 / 491.3 / 551.9
     - 122.1
     - 522.8
     - 114.4 ps at ``clkbuf_leaf_10_dom_clk/A``
   * - typical
     - 331.3 / 374.4 / 425.8
     - 94.5
     - 392.8
     - 110.3 ps, the same pin (fails the 60 ps limit)
   * - fast
     - 275.4 / 308.9 / 358.1
     - 82.7
     - 322.9
     - 109.7 ps, the same pin

``aclk`` now arrives 14 ps after the ``clk`` mean at the fast corner and 31 ps
after it at the slow one (route-2: 33 and 70 ps). Six port registers lie up
to 59.5 ps from the mean at the slow corner, as sign-off found. The report
names only the worst clock pin, where sign-off counts 36 over the limit.

Not run on route-3: size, structure, gatesim, crossings, grid, macros, power,
ir, placement, sdc, constrained, exceptions, bench, coverage, mutants and the
record. The bench, coverage and mutants ran on the RTL of 89a7e8f (run
bench-rtl3: bench 15 of 15, coverage passes, mutants 26 of 30 and 19 of 20).
