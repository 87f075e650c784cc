========================================
Fourth route: closure by violation class
========================================

Run route-4 builds the RTL of commit 33c8783 in ``build/flow4`` with the
scripts of commits 4d8f885 to 44d17e2: synthesis to global routing on 8
threads, detailed routing on 14. Its first detailed route was stopped
(below). The second pass (scripts of commit 5a3d79a, which changed
``late.tcl`` and so reran the tree, its repair and global routing) reached
GDS: the detailed route stopped after its 30 iterations with 2 markers, the
routed ECO cleared them, and ``make signoff`` ran on the final database
(run signoff-4, below). It is the first of the closure attempts that follow
route-3 and its partial sign-off runs (signoff-3a to 3c). Each class of miss
was traced to its cause first, and every fix that could be justified went
into this one run.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Class (route-3)
     - Cause
     - Fix
   * - setup -0.6 ps at SS, ``tap_tready`` to the enable of an ICG in the
       output unit
     - the skid buffer's entries loaded on ``push``, which waits for
       ``tap_tready``; synthesis gave each entry a clock gate with that
       enable, and a gate's enable is checked against its own clock, which
       arrives ahead of the registers'. The flow saw the same endpoint as its
       worst, at 0.0 ps, since the routed ECO repairs to zero margin
     - RTL: every arrival is stored into the free entry, and only ``push``
       moves the pointer (33c8783)
   * - rtl, 16 ingress registers read ``hold_occupied``
     - the occupancy test indexed a constant 256-bit table; sign-off's read
       of the RTL maps such a table to a ROM, whose read port takes in the
       ``hold_bin`` register and leaves a data register with no partner
     - RTL: occupancy is a compare of bin ranges (33c8783)
   * - hold -29.4 ps at FF on 16 scan inputs
     - hold repair after the tree stopped after its five iterations with a
       scan input at -28 ps, and the routed ECO only swapped flavours
     - 4_2 repairs hold without the cap; 5_3 repairs hold at both corners
       with delay cells and routes the changed nets incrementally
   * - hold -20.7 ps at SS on ``tone_tdata[2]`` to ``sample_q[2]``
     - a short path from the west edge into a register whose clock arrives
       after the mean; the register sits at the edge beside its port, so the
       delay goes at its D pin, where hold repair puts it
     - 5_3 repairs hold at the slow corner too
   * - 104 pins over the 320 ps slew limit at SS
     - 2-pin nets of about 95 um along the strip driven by INVx1
       (``smoother_half[2]``, ``sample_q[70]``), under the limit at the
       placement estimate and over it once routed
     - 4_2 repairs slew and capacitance with a 20% margin, 5_3 with 10% on
       the extracted wires
   * - 36 register clock pins over 60 ps at TT (87.2 ps)
     - leaf clusters of 20 sinks spanned up to 150 um of the strip
       (``clkbuf_leaf_12`` of the crossbar's gated branch), beyond what a
       BUFx24 drives in 60 ps
     - 4_1 clusters 10 sinks within 20 um and legalizes between its driver
       resizing passes
   * - 6 of 517 port registers up to 59.5 ps ahead of the ``clk`` mean at
       SS
     - the first flip-flops of scan chains sit in a smoother's gated branch;
       on route-4's tree three were up to 61.2 ps early at the estimate
     - 4_2 puts a BUFx4f ahead of the clock pin of each port register more
       than 29.4 ps early, up to three passes
   * - UPF against the layout (check-upf on route-3)
     - repair and tree buffers take the scope of the net they buffer: 6,348
       switched cells named at the top, 32 under ``u_clamp_status``, 11
       always-on ones under ``u_core``
     - every late stage renames the cells it adds into their domain's scope
       (the netlist is flat)

The flow and sign-off agreed on the setup miss's endpoint. On route-3's
final database the flow's timing (``make compare-timing`` with signoff-3a's
func tables) put the output unit's gate enable first among its setup
endpoints at 0.0 ps, where sign-off read -0.6 ps; the routed ECO had
repaired it to zero margin and no further. The hold misses at FF agree to
0.1 ps. The flow's own ten worst holds were all ``scan_en`` pins, which no
sign-off mode times, so the routed ECO and the comparison now time in func
mode.

.. list-table:: Route-3, worst endpoints of each side (make compare-timing, signoff-3a)
   :header-rows: 1

   * - Check
     - Endpoint
     - Flow (ps)
     - Sign-off (ps)
   * - setup, SS
     - ``u_core/u_output/_4879_/ENA``
     - 0.0
     - -0.6
   * - setup, SS
     - ``u_core/u_output/_4881_/ENA``
     - 0.3
     - -0.3
   * - hold, FF
     - ``g_ingress[0].u_ingress/request_we`` SI
     - -29.4
     - -29.4
   * - hold, FF
     - ``g_ingress[0].u_ingress/request_address[1]`` SI
     - -25.2
     - -25.2
   * - hold, SS
     - ``u_core/sample_q[2]`` D
     - -21.6
     - -20.7
   * - hold, SS (flow mode)
     - ``u_aon/axil_rdata[20]`` SE
     - -52.4
     - not timed

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-3
     - route-4
   * - cells at the floorplan
     - 113,600
     - 112,582 (12,429 flip-flops, 14,725.0 um2)
   * - SLVT share after synthesis and after placement repair
     - 22.0% after placement
     - 27.7%, then 22.0%
   * - setup after detailed placement, ideal clocks
     - -39.3 ps
     - -49.0 ps (TNS -0.64 ns)
   * - clock tree, port registers at SS (estimate)
     - 4 of 517 beyond 44.4 ps (-48.2 ps)
     - 3 of 625 beyond 29.4 ps (-61.2 ps) before 4_2, none after two
       passes of port delay buffers
   * - after the tree's repair (4_2)
     - setup -79.6 ps, hold -28.0 ps, 2,746 hold buffers
     - setup -100.3 ps, hold +13.9 ps, 5,720 hold buffers; slew repair
       with its margin added 421 buffers on 220 nets
   * - global route
     - no overflow, 24.9%, 1,107,014 um; setup -39.1 ps, hold -31.5 ps
     - no overflow, 24.6%, 1,094,568 um; setup -53.3 ps, hold -27.8 ps
       (``scan_en`` pins, flow mode)
   * - detailed route
     - 0 markers
     - 2 markers after the 30 iterations (97.9 minutes on 14 threads, peak
       22.1 GB); the stage's closing extraction stopped (below)
   * - routed ECO, extracted, func mode
     - setup 0.0 ps after 138 swaps
     - setup +8.4 ps after 101 swaps (58 cells to SLVT, 43 to RVT), hold
       -14.6 ps before repair; 31 slew buffers on 24 nets, 63 hold delay
       cells (RSZ-0064: not every hold check reached its 5 ps margin); 187
       nets rerouted, 4 of them for the detailed route's 2 markers; 0
       markers after 4 router iterations (43.9 minutes for the stage)
   * - final database (flow mode, extracted)
     - setup +0.0 ps
     - setup +8.3 ps; hold -55.3 ps, all but one on ``scan_en`` pins, which
       no sign-off mode times (the other, ``sample_q[9]`` D, -7.6 ps); 17
       pins over the 320 ps slew limit at SS (below)

The clock report of 4_2's database (``scripts/clock_report.tcl``, func,
placement estimate) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion min/mean/max (ps)
     - skew (ps)
     - port registers beyond 44.4 ps
     - ``aclk`` mean (ps)
   * - SS
     - 522.7 / 585.3 / 639.1
     - 116.3
     - 0 of 517 (worst +35.9)
     - 533.0
   * - TT
     - 410.3 / 454.5 / 495.3
     - 84.9
     - 0 of 517 (worst +27.2)
     - 400.6
   * - FF
     - 346.6 / 380.8 / 414.5
     - 67.9
     - 0 of 517 (worst +25.1)
     - 329.5

The worst slew on the tree is at the input of the first buffer behind the
``clk`` port (``u_domain_clock_gate/wire2306/A``, 103.7 ps at TT), which
the port's driving cell reaches over some 72 um of wire. Sign-off's limit
binds register clock pins; the report's own check flags every pin of the
tree, so it fails there.

The worst setup path after 4_2 runs from ``tap_tready`` through the core's
``last_tap`` and ``abort_taken`` into the second smoother's ``start``, which
clears ``range_q``, ``range_h`` and the tone counters, and its capture
registers' clock came 34 ps ahead of the mean. Route-3 closed the same path
in the routed ECO (+3.9 ps at sign-off), so no change was made for it here.

Second pass, detailed route to GDS
----------------------------------

The detailed route wrote its database and then stopped in its closing
timing report: OpenSTA's SPEF reader refused the extraction that the stage
had just written (STA-1670) at ``u_core/clkbuf_0_u_core\_u_output\__2645_``.
The tree names a buffer after the net it drives, here
``u_core/u_output/_2645_`` with its separators escaped, and
``name_by_domain`` (``late.tcl``), which moves each added cell into its
domain's scope by turning every ``/`` of its name into ``_``, turned the
escaped separators into ``\_``, an escape that the reader does not take.
577 names had it. For route-4 both sessions of the routed ECO dropped that
backslash before anything else (commit 530416b). Commit a2d0770 then
corrected ``name_by_domain`` itself, which maps ``\/`` as a whole, and the
ECO's cleaning step was taken out again; the routed ECO still fails on any
such name (``5_3_eco_names.tcl``, with a planted fault in
``check-flow-faults``). The corrected naming has not been run through the
tree and routes yet.

Setup after the tree's repair (-100.3 ps) came mostly from one hold delay
cell. Read on route-4's global route with the placement estimate in func
mode, 143 of the 206 failing setup endpoints passed through
``u_core/u_output/hold5833``, an HB4xp67 (RVT) that 4_2's hold repair put
on the ``tap_tready`` input's shared net, where it costs 146 ps at SS. Its
hold slack is +69.2 ps at FF in func mode and in the flow's own mode, so
the cell is no longer needed there; 4_2's hold repair had raised the setup
misses' total from -3.43 to -7.76 ns. The routed ECO's flavour swaps made
up the loss on route-4 (the cell became SLVT), and they now swap setup
paths up to +5 ps rather than to zero, since route-3's ECO stopped at
0.0 ps where sign-off read -0.6 ps. A scratch measuring session on the
global route (placement estimate) went from -93.4 to +7.4 ps with 102
swaps at that target; the ECO on the extracted route ended at +8.4 ps.
Taking out hold cells that a later step left with more hold slack than
their own delay is a fix for the next run from the tree.

The final database has 17 pins over the 320 ps slew limit at SS in the
flow's report, worst 367.1 ps at ``u_core/g_bank[7].u_bank_port/_1494_/A``.
Each is a constant net: a tie cell drives a BUFx2 of the output unit
(``_5096_``), whose output runs to the same gate in four banks along the
strip. The placement repair gives every tied pin its own tie cell, but
here the tie's one load is the buffer, and ``repair_design`` leaves
constant nets alone, at 4_2 and in the routed ECO. Sign-off's reading of
these pins is in run signoff-4.

The whole flow of route-4 from synthesis to GDS adds up to about 4.0 hours
of stage time (the first pass's synthesis to global placement and the
second pass's tree onwards), of which the detailed route is 1.6 hours and
the routed ECO 0.7.

Sign-off of route-4 (signoff-4)
-------------------------------

Run signoff-4 is ``make signoff`` on route-4's final database at commit
5a3d79a: the whole ``signoff run --record`` (10 jobs, 83 minutes), beside
the project's own checks and the IR and hand-off group. Its figures are the
record in ``runs/signoff.csv``. The verdict is SIGNOFF FAIL, on the clocks
check alone, because the pending row for clocks has nothing left under it;
slack and electrical stay open with one miss each.

.. list-table::
   :header-rows: 1

   * - Check
     - route-3 (signoff-3a)
     - route-4 (signoff-4)
   * - setup, SS
     - -0.6 ps (2 endpoints, ICG enable)
     - +8.3 ps (``u_core/u_output/tap_tdata[86]`` D), every mode
   * - hold
     - -29.4 ps FF, -20.7 ps SS, -19.2 ps TT
     - -5.3 ps at FF at one endpoint (``tone_tdata[9]`` to
       ``u_core/sample_q[9]`` D); +16.1 ps TT, +31.8 ps SS
   * - output budgets
     - met
     - setup +57.9 ps (``axil_arready``, SS), hold +36.2 ps
       (``axil_bvalid``, FF)
   * - slew at SS
     - 104 pins over, worst 400.5 ps
     - 17 pins over, worst 367.0 ps, all on constant nets; none at TT or FF
   * - clock-pin slew at TT
     - 36 pins over, worst 87.2 ps
     - 0 of 12,429 over, worst 58.5 ps
   * - port registers against the ``clk`` mean
     - 6 of 517 over 44.4 ps at SS
     - 0 of 517, worst 41.9 ps at SS and 32.3 ps at TT
   * - rtl, equiv, gatesim, crossings
     - rtl open (16 registers)
     - pass (rtl 7 of 7, gatesim 22 of 22)
   * - drc and lvs
     - pass (drc on 108 of 539 windows)
     - pass; drc ran 258 rules on 108 of 539 windows, leaving 67,307
       markers in 16 rules that stock blocks break too unjudged; lvs 7 of
       7 (metal and vias traced to the cells' pins, no device extraction
       in the kit)
   * - ir (sign-off)
     - not run
     - VDD_SW 1.60%, VSS 1.37%, VDD_AON 0.72% (bar 2.4%)
   * - cells, buffers and ties aside
     - not run
     - 101,790 (bar 150,000)

The hold miss is a tone input at the west edge. Sign-off gives it 214 ps
of setup slack at SS, so a delay cell fits. The routed ECO's hold repair
saw it and stopped short (RSZ-0064: not every hold check within its 5 ps
margin), and the flow's final report read the same endpoint at -7.6 ps.
The slew misses are the constant nets described above, which repair
leaves alone. The own checks on the same netlist all pass: the crossing
check (1,016 always-on and 121,346 switched cells, 164 clamps, 979 cells on
always-on nets), sim-power-x, sim-reset-x and sim-scan (9 chains, 1,742
shift cycles), check-upf (route-3's final database had failed it) and the
pin map, each failure case caught. ``make ir-final`` under the workload
reads VDD_SW 18.03 mV (2.86%), VDD_AON 6.71 mV (1.07%) and VSS 14.41 mV
(2.29%) at 85.5 mW with the 1.25 margin. The hand-off views read back, with
450 port checks within 3.2 ps of flat timing at every corner and all 12
planted faults caught.

The clock report of the final database (run clock-report-route4, func,
extracted) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion min/mean/max (ps)
     - skew (ps)
     - port registers beyond 44.4 ps
     - ``aclk`` mean (ps)
   * - SS
     - 412.8 / 494.4 / 549.7
     - 136.9
     - 0 of 517 (worst +41.9)
     - 528.9
   * - TT
     - 316.0 / 377.4 / 420.0
     - 104.0
     - 0 of 517 (worst +32.3)
     - 397.6
   * - FF
     - 261.3 / 311.9 / 346.9
     - 85.6
     - 0 of 517 (worst +28.3)
     - 327.3

Its own check flags 130.1 ps of slew at the input of a leaf buffer
(``u_core/clkbuf_leaf_6_dom_clk/A``), a tree pin; sign-off's limit binds
register clock pins, which pass (58.5 ps at TT).

``make compare-timing`` on the same database (func mode, the flow's
timing with the final extraction against sign-off's tables) gives the two
sides' worst endpoints. Setup agrees to 0.6 ps, and the ten worst are the
same endpoints on both sides. Hold at SS agrees exactly. Hold at FF does
not: on the first smoother's ``window_save`` registers the flow reads 5.2
ps more slack than sign-off, so the routed ECO's 5 ps hold margin left them
at +0.5 to +3.2 ps in sign-off.

.. list-table:: Route-4, worst endpoints (make compare-timing, signoff-4)
   :header-rows: 1

   * - Check
     - Endpoint
     - Flow (ps)
     - Sign-off (ps)
   * - setup, SS
     - ``u_core/u_output/tap_tdata[86]`` D
     - 8.3
     - 8.3
   * - setup, SS
     - ``g_smoother[1].u_smoother/read_tone[5]`` D
     - 9.8
     - 9.2
   * - setup, SS
     - ``u_core/tready_q`` D
     - 13.5
     - 12.9
   * - hold, FF
     - ``u_core/sample_q[9]`` D
     - -7.6
     - -5.3
   * - hold, FF
     - ``g_smoother[0].u_smoother/window_save[0][7]`` D
     - 5.7
     - 0.5
   * - hold, FF
     - ``g_smoother[0].u_smoother/window_save[3][13]`` D
     - 5.1
     - 3.2
   * - hold, FF (flow's second)
     - ``g_bank[7].u_sram/u_ram/wd_in[111]``
     - 3.6
     - 3.6
   * - hold, SS
     - ``u_crossbar/park_b_q[1][24]`` SI
     - 31.8
     - 31.8

Fixes for the next run, not run yet: the placement repair removes the
buffers behind tie cells (commit a2d0770), and ``name_by_domain`` writes
clean names. A delay cell at the D pin of each endpoint that the routed
ECO's hold repair leaves (``insert_buffer -load_pins``) is not written
yet, and the ECO's hold margin at FF should cover the 5.2 ps by which the
flow reads hold better than sign-off there.

Run time and CI
---------------

Wall time of each stage of route-4 at its thread count (``/usr/bin/time``
lines of the make logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time (s)
   * - synthesis (1_synth)
     - 8
     - 408
   * - floorplan to pins (2_1 to 2_6)
     - 8
     - 478 (2_5 grid 210, 2_6 pins 179)
   * - global placement and scan (3_1, 3_2)
     - 8
     - 161
   * - placement repair (3_3)
     - 8
     - 1,052
   * - detailed placement (3_4)
     - 8
     - 255
   * - clock tree (4_1)
     - 8
     - 400
   * - repair after the tree (4_2)
     - 8
     - 1,245
   * - global route (5_1)
     - 8
     - 947
   * - second pass: clock tree (4_1), its repair (4_2), global route (5_1)
     - 8
     - 324, 961, 827
   * - detailed route (5_2)
     - 14
     - 5,873
   * - routed ECO (5_3)
     - 14
     - 2,633
   * - fill (5_4)
     - 8
     - 511
   * - final views and extraction (6_final)
     - 8
     - 819
   * - GDS merge
     - 1
     - about 95

Detailed routing did not end. It was down to 2 markers (M3 spacing) at
iteration 24, 71 minutes in, and to 1 from iteration 43 on, while its later
iterations took up to 12 minutes each; it was stopped at iteration 52 after
about 125 minutes, so no database of it was written. The detailed route now
stops after 30 iterations and the routed ECO reroutes the nets of the
markers left.

.. list-table:: Route-4 detailed route, markers by iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 4
     - 8
     - 12
     - 16
     - 20
     - 24
     - 43
     - 52
   * - Markers
     - 30,944
     - 422
     - 176
     - 37
     - 14
     - 4
     - 2
     - 1
     - 1 (stopped)

CI now stops the flow at ``3_2_scan`` and runs the RTL checks beside it.
From a clean clone of commit 44d17e2 with an empty home, ``.ci/run`` took
32.5 minutes (run ci-44d17e2), against 35 minutes for the landing before; its
bench (15 of 15), coverage, mutants (26 of 30, 19 of 20), the floorplan
check, the UPF check, ``signoff run --early`` and every failure case passed.
The flow group alone is about 24 minutes (synthesis 7, floorplan to pins 8,
global placement 3, then the checks and the early run side by side), so the
aim of 20 minutes is not met. With four jobs in CI's sub-make, the CI run
of commit d646a35 (ci-d646a35, clean clone, empty home) took 24.7 minutes,
and every part of it passed.

A clean clone of commit a2d0770 then failed after 4.4 minutes: under CI's
``make -j 4`` the platform's make ran ``do-yosys`` beside
``do-yosys-canonicalize`` and stopped on the missing RTLIL file. Synthesis
now calls the two steps one after the other (commit 1dcb129). CI of that
commit (ci-1dcb129, clean clone, empty home) passed in 28.9 minutes, with
the new planted fault of ``check-flow-faults`` caught; the grid and pin
stages took 300 and 257 s there against 210 and 179 s in route-4.

RTL comparison on route-4
-------------------------

Run rtl-route4 is ``signoff run --only rtl,equiv`` (2 jobs) with a scratch
copy of the configuration whose ``[files]`` name route-4's synthesis and its
database after the tree's repair (``4_2_cts_repair.odb``); routing does not
change the logic. equiv passes (6 of 6). Every rtl item passes: the only
failure is the pending row for the 16 ingress registers, under which nothing
fails any more, so the row is removed. The check notes that 9 of 38,922
compare points (``twiddle_q[15]`` of the multipliers) rest on 20,000 random
cycles rather than a proof.

Routed ECO on route-3's detailed route
--------------------------------------

The new routed ECO ran once in a scratch folder on route-3's detailed route
(4 threads), with an SDC that then cut every path from the test controls,
close to the func mode that the ECO now uses. After the flavour swaps (the
same 138 as route-3's), repair on the extracted wires fixed 90 slew
violations (133 buffers, 21 resized cells, 10% margin) and 90 hold endpoints
to +5.1 ps with 88 delay cells (5 ps margin). The 242 changed cells were
legalized with the rest locked, and 425 nets were rerouted: the router's
first pass left 2,207 markers, the second 56, and it ended with none after
41.8 minutes (peak 24.7 GB). The stage then stopped at its constraint check,
because that SDC left the SE pins unconstrained; the SDC was set back and
the ECO reads sign-off's func mode instead, which passes the check.

Own checks on route-4's netlist after the tree
----------------------------------------------

Run netlist-checks-route4 is ``make netlist-checks`` on route-4's database
after the tree's repair and a netlist written from it without physical cells
(the final netlist does not exist yet), with the cells that the flow added
already renamed into their domain's scope. The crossing check passes on the
database and the netlist (2,784 cells on ``VDD_AON``, 123,281 on
``VDD_SW``, all 978 cells on always-on nets in PD_AON, every switched signal
into always-on logic through a clamp) and catches both planted faults on
each; sim-power-x (checked at 409.4 ns) and sim-reset-x (87.2 ns) pass and
their planted faults are caught, and sim-scan passes (1,742 shift cycles
through 9 chains, 17,466.6 ns) and catches its planted fault. check-upf
passes on the same database
(2,784 and 123,281 cells, 164 clamps), where route-3's final database
failed.
