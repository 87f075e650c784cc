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

![Routed design of route-3: SRAM columns (green), switched cells (blue), always-on cells in the east column (orange)](runs/route.png)

## Targets and results

Route-3 is the current layout: the RTL of commit 89a7e8f through the flow of
commits 7a417e8 to the commit that adds its record. Sign-off judged it in
three partial runs (signoff-3a, signoff-3b and signoff-3c, each `signoff run
--only`), since a whole run takes over two hours. The whole run signoff-2
judged route-2, and its figures are the record in `runs/signoff.csv`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | -0.6 ps at 2 endpoints (`tap_tready` to the enable of the tap port's clock gate); every output meets its budget | signoff-3a on route-3 |
| Hold at every corner | slack >= 0 | -29.4 ps at FF (16 endpoints, scan inputs); -20.7 ps at SS and -19.2 ps at TT on `tone_tdata[2]` | signoff-3a on route-3 |
| Slew | Liberty and SDC limits | 104 pins over 320 ps at SS, worst 400.5 ps; none at TT and FF | signoff-3a on route-3 |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | 36 pins over (87.2 ps); 6 of 517 port registers over (59.5 ps) | signoff-3a on route-3 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | bench-rtl3, 89a7e8f |
| Cells | planned 100,000 (at most 1.5 times) | 113,600 without the 8 SRAMs at the floorplan | route-3 |
| SLVT share | at most 25% of cells | 22.0% after placement, 21.2% after the routed ECO | route-3 |
| Outline | 4.5:1 strip at 52% starting utilization | core 106.11 x 477.63 um (die 107.19 x 478.71 um, 51,312 um2), 51.4% at the floorplan | route-3, 190b3d6 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | 1.51% (10.6 mV), ir passes | signoff-2 on route-2 |
| Testbench on RTL and netlists | every run passes | 15 of 15 bench items on the RTL of 89a7e8f; gatesim 22 of 22 on route-2 | bench-rtl3; signoff-2 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30, 19 of 20, the same five survivors | bench-rtl3 |
| Coverage | lines 90%, branches 90%, toggles 85% | coverage passes; toggles 92.4% (25,114 of 27,186 bits) | bench-rtl3; `make toggle-coverage`, 89a7e8f |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv passes; rtl open on 16 ingress registers that read a register synthesis made from a lookup (`exponent_q` no longer differs) | signoff-3a, signoff-3c |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | crossing check (database and netlist), sim-power-x, sim-reset-x, sim-scan pass; each -fail target caught its fault | netlist-checks on route-3 |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | no overflow (24.9%); 0 router violations; routing passes | route-3, signoff-3b |
| DRC and LVS | SIGNOFF PASS | lvs and drc pass every judged item (drc on 108 of 539 windows) | signoff-3a, signoff-3b |

## What is closed and what is open

The block is not signed off. The RTL is frozen at commit b75b432, with two
later changes at 89a7e8f whose reasons come from sign-off reports (see the
plan, RTL freeze). The figures above come from the runs that the table
names, and the run records in `runs/` give the details.

Closed:
- Specification, interface, design review table and reference model.
- Full RTL at LANES = 4, bit exact against the model, with a testbench of
  eleven runs, mutants and line, branch and toggle coverage above their bars.
- Synthesis that keeps the RTL names of array registers.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, clock trees, routing without overflow or
  router violation, a routed ECO that swaps threshold flavours without
  touching a wire, fill and the final views.
- Sign-off routing, drc, lvs, parasitics, corners and equiv pass on route-3; size,
  structure, gatesim, crossings, grid, macros, power, ir, placement, sdc,
  constrained, exceptions, bench, coverage and mutants passed on route-2
  (signoff-2), whose netlist differs from route-3's by the two RTL changes
  and the flow changes.
- The crossing check, the four-state power and reset simulations and the scan
  shift simulation pass on route-3's final netlist and fail on their planted
  faults.

Open (each stands in signoff/pending):
- Setup: -0.6 ps at the tap port's clock gate enable, which synthesis fed
  from `tap_tready`. The flow's own timing after the ECO read no setup miss.
- Hold: 16 scan-input endpoints at FF (to -29.4 ps) and `tone_tdata[2]` (to
  -20.7 ps). Hold repair after the tree kept a 20 ps setup margin and left
  them, and the routed ECO's flavour swaps cannot slow a path by that much.
  A routed ECO that inserts delay cells, which needs an incremental route,
  is the next step.
- Slew: 104 pins over 320 ps at SS.
- rtl: 16 ingress registers read `hold_occupied`, a register that synthesis
  made from the bin-occupancy lookup and that has no RTL partner.
- Clocks: 36 register clock pins over the 60 ps slew limit at TT (worst
  87.2 ps), and 6 port registers up to 59.5 ps from the `clk` mean at SS
  against 44.4 ps.
- The UPF is written but not read by the flow, because OpenROAD's
  `read_upf` accepts few of its commands; the domains are made as regions and
  groups by script.
- Five mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each. The smoother's half-range
  flag cannot be set by any input.
- The whole sign-off has not run on route-3, so `runs/signoff.csv` holds
  route-2's figures.
- CI takes about an hour, against an aim of 20 minutes: synthesis alone takes
  8 minutes and placement repair about 25.

## Documents

- `doc/plan.rst`: the specification (units, schedule, arithmetic, clocking,
  power, floorplan and their derivations, test plan).
- `doc/interface.rst`: ports, registers, stream formats, order rules, resets
  and the power handshake.
- `doc/design_review.rst`: the review table of the plan.
- `runs/`: the run table and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model self-test, the testbench and mutants through sign-off
(`signoff run --only lock,design,bench,mutants`), toggle coverage with its
failure case, the flow from synthesis
through detailed placement (each stage stops the flow on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and `check-flow-faults` plants each of these once), the
floorplan and scan check with its failure case, the SPEF comparison's
failure case, and `signoff run --early` on the placed database. `make signoff` takes the flow on through the clock
trees, routing, the routed ECO, fill and the final views (`make final`),
streams the GDS (`make gds`), runs the project's own netlist checks
(`make netlist-checks`) and then the whole sign-off; it takes hours. Results
go to `build/`, which can be a link to a cache folder.

Tools the project needs, all on the machine and none copied into the
repository: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
