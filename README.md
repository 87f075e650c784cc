# umbrine_rce

umbrine_rce is a channel estimator for 802.11ac sounding-based ranging. It
takes the VHT-LTF tones of four receive chains at 80 MHz from the receive FFT,
strips the LTF, combines one, two or four LTF symbols through the P matrix into
one estimate per chain and space-time stream, removes each stream's cyclic
shift, smooths over three or five tones, and turns each estimate into 512
taps of 6.25 ns by a block-floating-point inverse FFT. The location engine
reads the taps in delay order on a 128-bit AXI4-Stream. The block is built in
ASAP7 for a 1.125 GHz core clock, with eight 256 x 128 SRAMs. Everything but
the controller sits on a switched supply.

![Routed design of route-3: SRAMs (green), switched cells (blue), always-on region (magenta outline) with the controller (purple), clamps (cyan) and other always-on cells (orange), tap and pwr pins (red), with enlarged views of the north end and the tap crossing](runs/route.png)

## Targets and results

Route-3 is the last layout that sign-off judged: the RTL of commit 89a7e8f
through the flow of commits 7a417e8 to be6aa7e, in three partial runs
(signoff-3a, signoff-3b and signoff-3c, each `signoff run --only`). The whole
run signoff-2 judged route-2, and its figures are the record in
`runs/signoff.csv`. Route-4, which carries a fix for each class of miss
below (RTL of commit 33c8783, flow of commits 4d8f885 to 44d17e2), reached
global routing; its detailed route was stopped with one marker left after
52 iterations, so it has no final database and has not been judged by
sign-off. Its record in `runs/route-4.rst` gives what it reached.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | -0.6 ps at 2 endpoints (`tap_tready` to the enable of a clock gate in the output unit); every output meets its budget | signoff-3a on route-3 |
| Hold at every corner | slack >= 0 | -29.4 ps at FF (16 endpoints, scan inputs); -20.7 ps at SS and -19.2 ps at TT on `tone_tdata[2]` | signoff-3a on route-3 |
| Slew | Liberty and SDC limits | 104 pins over 320 ps at SS, worst 400.5 ps; none at TT and FF | signoff-3a on route-3 |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | 36 pins over (87.2 ps); 6 of 517 port registers over (59.5 ps) | signoff-3a on route-3 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | ci-d646a35 on the RTL of 33c8783 |
| Cells (the specification's estimate) | about 50,000 | 113,600 after synthesis (2.3 times) and 121,929 in the final layout, without the 8 SRAMs, taps and fillers; route-4 has 112,582 after synthesis | route-3; route-4 |
| Cells, sign-off bar | synthesized cells, buffers and ties aside, at most 1.5 times the 100,000 set | size passed on route-2 and was not run on route-3 or route-4 | signoff-2 |
| SLVT share | at most 25% of cells | 22.0% after placement, 21.2% after the routed ECO | route-3 |
| Outline | 4.5:1 strip at 52% starting utilization, die at most 51,313 um2 | core 106.11 x 477.63 um (die 107.19 x 478.71 um, 51,312 um2), 51.4% at the floorplan | route-3, route-4 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | sign-off: 1.51% (10.6 mV); own analysis under the workload: VDD_SW 2.84% (17.90 mV), VDD_AON 1.15%, VSS 2.47% | signoff-2 on route-2; `make ir-final` on route-3 |
| Testbench on RTL and netlists | every run passes | 15 of 15 bench items on the RTL of 33c8783; gatesim 22 of 22 on route-2 | ci-d646a35; signoff-2 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30, 19 of 20, the same five survivors | ci-d646a35 |
| Coverage | lines 90%, branches 90%, toggles 85% | lines 99.6%, branches 99.4%; toggles 92.4% | ci-d646a35 |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv and every rtl item pass on route-4's netlist after the tree (9 of 38,922 compare points rest on 20,000 random cycles); on route-3 rtl was open on 16 ingress registers | rtl-route4 (`--only rtl,equiv` on route-4's 4_2 database); signoff-3a |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | crossing check (database and netlist), sim-power-x, sim-reset-x, sim-scan pass; each -fail target caught its fault | netlist-checks on route-3; the same on route-4's netlist after the tree (netlist-checks-route4) |
| UPF against the layout | the project's check passes, and fails on a wrong element | passes on route-4's placed database and its database after the tree; fails on route-3's final one (cells the flow added named in the other domain's scope) | check-upf |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | no overflow (24.9%); 0 router violations; routing passes | route-3, signoff-3b |
| DRC and LVS | SIGNOFF PASS | lvs and drc pass every judged item (drc on 108 of 539 windows) | signoff-3a, signoff-3b |

## What is closed and what is open

The block is not signed off. The RTL is frozen at commit b75b432, with four
later changes whose reasons come from sign-off reports (see the plan, RTL
freeze). The figures above come from the runs that the table names, and the
run records in `runs/` give the details.

Closed:
- Specification, interface, design review table, reference model and the
  integration guide.
- Full RTL at LANES = 4, bit exact against the model, with a testbench of
  eleven runs, mutants and line, branch and toggle coverage above their bars.
- Synthesis that keeps the RTL names of array registers.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, clock trees, routing without overflow or
  router violation, a routed ECO, fill and the final views.
- Sign-off routing, drc, lvs, parasitics, corners and equiv pass on route-3;
  size, structure, gatesim, crossings, grid, macros, power, ir, placement,
  sdc, constrained, exceptions, bench, coverage and mutants passed on route-2
  (signoff-2).
- The crossing check, the four-state power and reset simulations and the scan
  shift simulation pass on route-3's final netlist and fail on their planted
  faults.
- Hand-off views, their read-back and their planted faults (`make handoff`,
  on route-3); IR maps of every rail under the workload (`make ir-final`, on
  route-3).

Open (each stands in signoff/pending with its cause and fix):
- Setup, hold, slew and clock pins as in the table. Route-4 carries a fix at
  the cause of each (the record of route-4 lists them) and has not been
  judged by sign-off. Its rtl fix is judged: every rtl item passes on its
  netlist after the tree (run rtl-route4), so that pending row is removed.
- check-upf fails on route-3's final database; route-4 names added cells into
  their domain's scope.
- The whole sign-off has not run on route-3 or route-4, so
  `runs/signoff.csv` holds route-2's figures.
- Own IR analysis leaves VDD_SW 1.1 mV under its limit on route-3, and it
  counts the four output banks (clocked in a quarter of the window's cycles)
  at their share of 5 mW. Counted at a full 5 mW each, VDD_SW reads 3.11%.
- Five mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each.
- The timing views give one clock-to-output table each, so hold on paths from
  the block's outputs is optimistic there (up to 149.5 ps at SS on route-3).
- CI takes 24.7 minutes from a clean clone (run ci-d646a35), against an aim
  of 20.
- Route-4's detailed route did not end: two M3 spacing markers held through
  its later iterations. The route now stops after 30 iterations, and the
  routed ECO reroutes the nets that its report names.

## Documents

- `doc/plan.rst`: the specification (units, schedule, arithmetic, clocking,
  power, floorplan and their derivations, test plan, RTL freeze).
- `doc/interface.rst`: ports, registers, stream formats, order rules, resets
  and the power handshake.
- `doc/integration.rst`: the guide for chip integration (outline and pin
  map, bumps and rails, the external switch, clocks, resets, scan, port
  budgets and the hand-off files).
- `doc/design_review.rst`: the review table of the plan.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs two groups side by side (`make -j 4`). The RTL group runs the model
self-test, the testbench, coverage and mutants through sign-off (`signoff run
--only lock,design,bench,coverage,mutants`) and toggle coverage with its
failure case. The flow group runs synthesis and the flow through global
placement and scan stitching (`3_2_scan`), where each stage stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply (`check-flow-faults` plants each of these once). On
that database it then runs the floorplan and scan check, the UPF check
(`check-upf-placed`) and `signoff run --early`, each with its failure case,
and the SPEF comparison's failure case. The CI run of commit d646a35 took
24.7 minutes from a clean clone (run ci-d646a35), against an aim of 20.

`make signoff` builds the rest of the flow (placement repair, clock trees,
routing, the routed ECO, fill, the final views and the GDS) and then runs
three groups side by side:

- the whole sign-off, `signoff run --record`, which writes its figures to
  `runs/signoff.csv`, followed by `make compare-timing`, which lists the
  flow's and sign-off's ten worst endpoints of each side together;
- the project's own checks on the final layout: `make netlist-checks` (the
  crossing check on the database and the netlist, the four-state power and
  reset simulations and the scan shift simulation, each with its planted
  fault), `make check-upf` and `make pin-map`, with their failure cases;
- the static IR maps under the workload (`make ir-final`, writing
  `runs/ir_final_*.png`) and then the hand-off views (below).

Results go to `build/`, which can be a link to a cache folder. The flow's
stages run on 8 threads and the detailed routes on 14 (`FLOW_THREADS`,
`ROUTE_THREADS`). A stage reruns only when the content of its scripts or of
the database before it changes.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/`
from the final database, and `make handoff-check` reads them back (LEF and
Liberty into OpenROAD, the netlist linked against them, the GDS top cell and
size in KLayout, and the Liberty port arcs against flat timing at each
corner); `make handoff-fail` damages each view once and must see it caught.
`build/handoff/manifest.txt` gives the size and SHA-256 of every view.

| View | File | Contents |
|---|---|---|
| Layout | `gds/umbrine_rce.gds` | Final layout merged with the kit's cell layouts |
| Abstract | `lef/umbrine_rce.lef` | Signal pins on M5 (north) and M6 (west, east), obstructions on M1 to M7, supply pins on the M8 and M9 straps |
| Timing | `lib/umbrine_rce_ss.lib`, `_tt`, `_ff` | Func mode, each corner written in a session of its own |
| Netlist | `verilog/umbrine_rce.v` | Every cell but taps, fillers and decaps |
| Physical netlist | `verilog/umbrine_rce_physical.v` | Every cell with its supply pins |
| Parasitics | `spef/umbrine_rce_all_corners.spef` | One extraction for all corners |
| Constraints | `sdc/umbrine_rce_func.sdc`, `_shift`, `_off` | The project SDC with the port budgets resolved, no sourced file |
| Power intent | `upf/umbrine_rce.upf` | Domains, supplies and the clamp strategy |
| IR drop | `ir/ir_final_VDD_SW.png`, `ir/ir_final_VDD_AON.png` | Static drop of both supply rails |

The kit has no layout for `fakeram_256x128`, so the eight SRAM cells in the
GDS are empty, and it has one set of extraction rules, so one SPEF serves
every corner. The timing views carry no driving cell, derate, port delay or
output load. Each has one clock-to-output table, from the longest path, so
hold on paths from the block's outputs is optimistic in the views (by up to
149.5 ps at SS on route-3) and must be timed flat with the netlist and SPEF.

## Tools

Every tool is on the machine and none is copied into the repository: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3
with NumPy.
