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

![Routed design of route-2: SRAM columns (green), switched cells (blue), always-on cells in the east column (orange)](runs/route.png)

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | -70.1 ps, 218 endpoints (`tap_tready` to the `tap_tdata` registers); -27.1 ps on `tone_tready` outputs | signoff-1 on route-2, 2222c68 |
| Hold at every corner | slack >= 0 | -16.3 ps at FF, 19 endpoints (ingress sample registers to a scan input) | signoff-1 |
| Slew | Liberty and SDC limits | 534 pins over 320 ps at SS, worst 603 ps on a 259-pin net in the output unit | signoff-1 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | signoff-1 bench, 2222c68 |
| Cells | planned 100,000 (at most 1.5 times) | 114,358 without the 8 SRAMs at the floorplan; size passes | route-2, signoff-1 |
| SLVT share | at most 25% of cells | 22.0% after placement, 21.4% after the ECO | route-2 |
| Outline | 4.5:1 strip at 52% starting utilization | core 106.11 x 477.63 um (die 107.19 x 478.71 um, 51,312 um2), 51.6% at the floorplan, 52.3% after placement | route-2, 190b3d6 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | estimate without workload: VDD_SW 2.14%, VSS 1.80%, VDD_AON 1.23%; sign-off ir did not finish | ir-1, e416bc9 |
| Testbench on RTL and netlists | every run passes | 11 of 11 on RTL; gatesim 22 of 22 on the synthesized and final netlists | signoff-1 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30, 19 of 20 | signoff-1 |
| Coverage | lines 90%, branches 90%, toggles 85% | 99.6%, 99.4%, 92.4%; signoff-1 passes lines and branches | bench run tbhalf and `make toggle-coverage`, e8b5b6c |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv passes; rtl fails on 80 `exponent_q` registers (out-of-range write index) | signoff-1 |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | crossing check (database and netlist), sim-power-x, sim-reset-x, sim-scan pass; each -fail target caught its fault | netlist-checks on route-2 |
| Routing on M2 to M7 | no overflow, no router violation | no overflow (24.9% used); 0 violations after detailed routing | route-2 |
| DRC and LVS | SIGNOFF PASS | drc fails (V1 enclosure by M2 30,300 markers, M9 width, corner spacing); lvs fails on 23 M2 shapes missing from the GDS | signoff-1 |

## What is closed and what is open

The block is not signed off. The RTL is frozen at commit b75b432 (see the
plan, RTL freeze). Run route-2 took the frozen RTL from a new synthesis to a
routed, filled GDS, and run signoff-1 (`signoff run` with `--record`, every
mode and corner, started on commit 2222c68) judged it. The figures above come
from the runs and commits that the table names, and the run records in
`runs/` give the details.

Closed:
- Specification, interface, design review table and reference model.
- Full RTL at LANES = 4, bit exact against the model, with a testbench of
  eleven runs, mutants and line, branch and toggle coverage above their bars.
- Synthesis that keeps the RTL names of array registers, which answered the
  442 smoother registers that the rtl check had flagged.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, clock trees, routing without overflow or
  router violation, fill and the final views; the floorplan and scan check
  passes every target.
- Sign-off size, structure, equiv, gatesim, crossings, grid, macros, power,
  parasitics, corners, bench, coverage and mutants pass on route-2.
- The crossing check, the four-state power and reset simulations and the scan
  shift simulation pass on the final netlist and fail on their planted faults.

Open (each stands in signoff/pending):
- Timing by sign-off: setup -70.1 ps from `tap_tready` through the stall
  logic to the tap registers (a registered ready in the output unit is the
  RTL change), -27.1 ps on `tone_tready` behind the clamps (a `clk` copy of
  the clamp enable), hold -16.3 ps at 19 ingress endpoints, and 534 pins over
  the slew limit around a 259-pin net in the output unit. The ECO stage does
  not yet route: the detailed router, run again on a database read back from
  disk, counted millions of markers, so the stage changes no wire.
- The flow's timing after extraction, in sessions with both corners loaded,
  disagrees with sign-off and with single-corner timing of the written SPEF
  (`clk` mean 180 ps against 314 ps at the fast corner; hold -126 ps into the
  controller where sign-off finds none), so its extracted figures, route-1's
  included, are not trusted.
- Sign-off's placement, routing, ir, clocks, sdc, constrained, exceptions,
  levels, goals and faults checks and the record had not finished when the
  session ended, so no `runs/signoff.csv` exists yet.
- DRC: the grid's M1 to M2 via arrays break V1 enclosure (30,300 markers on a
  fifth of the die), the M9 straps are wider than 2 um, and the router leaves
  M2 and M3 corner-spacing markers.
- LVS: 23 M2 shapes of the database, over SDFHx1 cells, are missing from the
  streamed GDS.
- rtl: 80 `exponent_q` registers, whose write index can leave the array in
  states the controller never enters; the RTL fix is a one-bit round index.
- Clock-pin slew: one leaf net at 105.5 ps against the 60 ps limit.
- The UPF is written but not read by the flow, because OpenROAD's
  `read_upf` accepts few of its commands; the domains are made as regions and
  groups by script.
- Five mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each. The smoother's half-range
  flag cannot be set by any input.
- CI takes about an hour, against an aim of 20 minutes: synthesis alone takes
  10 and the floorplan stages about 12.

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
