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

![Final layout of release 1.0 (run clean-9a7f899, the same as route-5's): SRAMs (green), switched cells (blue), always-on region (magenta outline) with the controller (purple), clamps (cyan) and other always-on cells (orange), tap and pwr pins (red), with enlarged views of the north end and the tap crossing](runs/route.png)

## Targets and results

Release 1.0 is commit 9a7f899, built in a clean clone with an empty build
folder (run clean-9a7f899), and it is signed off: its `signoff run
--release` (run release-1.0) gives SIGNOFF PASS on umbrine_rce, 29 checks
passed with the lock compared, the record within 2% and nothing pending, in
every mode (func, shift, off) at every corner. Its `make signoff` ran the
whole `signoff run --record` (run signoff-6) beside the project's own checks
on the final layout, the IR analysis and the hand-off views; the own checks,
the IR analysis and the views all pass, but signoff-6 ended SIGNOFF FAIL on
one check, routing, whose tile session the out-of-memory killer stopped
while release-1.0 ran beside it (26 checks passed; the routing check alone,
run routing-6, passes 5 of 5 items). The build's databases are byte-identical to
route-5's, the third closure attempt, whose sign-off (signoff-5) also
passed. The clean build needed `make signoff` twice, since the detailed
route stopped in its closing timing report after writing its database;
commit d99dea4 corrects that report. The record of the release build is
`runs/release-1.0.rst`, and that of the layout `runs/route-5.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | +4.7 ps (SRAM read into `u_core/u_output/tap_tdata[86]`) in func and off; output budgets met (+57.9 ps) | signoff-6, release-1.0 |
| Hold at every corner | slack >= 0 | +10.5 ps at FF, +19.0 ps at TT, +32.0 ps at SS; output hold +36.2 ps at FF | signoff-6, release-1.0 |
| Slew and capacitance | Liberty and SDC limits | 0 pins over; worst slew 292.4 ps at SS against 320 ps | signoff-6, release-1.0 |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | 0 of 12,429 pins over (worst 58.3 ps); 0 of 517 port registers over (worst 37.1 ps at SS against 44.4 ps) | signoff-6, release-1.0 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | signoff-6, release-1.0 |
| Cells (the specification's estimate) | about 50,000 | 112,589 after synthesis (2.3 times); the size is set by the function, not padded | signoff-6, release-1.0 |
| Cells, sign-off bar | synthesized cells, buffers and ties aside, at most 1.5 times the 100,000 set | 101,793 | signoff-6, release-1.0 |
| SLVT share | at most 25% of cells | 20.8% after the routed ECO's swaps | clean-9a7f899 |
| Outline | 4.5:1 strip at 52% starting utilization, die at most 51,313 um2 | die 107.19 x 478.71 um (51,313 um2), core 50,681 um2, cell area 16,131 um2 | signoff-6, release-1.0 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | sign-off: VDD_SW 1.59%, VSS 1.37%, VDD_AON 0.72%; own analysis under the workload: VDD_SW 2.86% (18.00 mV), VDD_AON 1.07% (6.71 mV), VSS 2.28% (14.39 mV) | signoff-6, release-1.0 |
| Power under the workload | recorded | 82.1 mW at TT over the overlap window (sign-off); SRAMs 36.6%, logic 47.2%, clock 12.3%, leakage 3.9% of 85.4 mW with the margin (own analysis) | signoff-6, release-1.0 |
| Testbench on RTL and netlists | every run passes | bench 15 of 15; gatesim 22 of 22 | signoff-6, release-1.0 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30, 19 of 20, the same five survivors | signoff-6, release-1.0 |
| Coverage | lines 90%, branches 90%, toggles 85% | lines 99.6%, branches 99.4% (release-1.0); toggles 92.4% (run ci-d99dea4) | signoff-6, release-1.0 |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv 6 of 6, rtl 7 of 7 (9 of 38,922 compare points rest on 20,000 random cycles) | signoff-6, release-1.0 |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | sign-off crossings pass; own crossing check on database and netlist (164 clamps, 979 cells on always-on nets), four-state power-down in idle, in a tap packet, in the transform and with a frame waiting, four-state resets and scan shift (9 chains) pass, each failure case caught | signoff-6, release-1.0 |
| UPF against the layout | the project's check passes, and fails on a wrong element | passes (1,014 always-on and 122,066 switched cells by the UPF, 164 clamps); the wrong element is caught | signoff-6, release-1.0 |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | no overflow (24.6%); 0 router markers after the routed ECO; routing passes | clean-9a7f899, release-1.0 |
| DRC and LVS | SIGNOFF PASS | drc passes (108 of 539 windows); lvs passes | signoff-6, release-1.0 |

## What is closed and what is open

Route-5 is the third closure attempt, after route-3 and route-4, and the
release build of commit 9a7f899 reproduced its databases byte for byte from
a clean clone. The RTL is frozen at commit b75b432, with four later changes
whose reasons come from sign-off reports (see the plan, RTL freeze).

Closed:
- Specification, interface, design review table, reference model and the
  integration guide.
- Full RTL at LANES = 4, bit exact against the model, with a testbench of
  eleven runs, mutants and line, branch and toggle coverage above their bars.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, clock trees, routing without overflow, a
  routed ECO that repairs slew, constant nets and hold on the extracted
  wires and clears the detailed route's last markers, fill and the final
  views.
- Release 1.0 (release-1.0): SIGNOFF PASS with the release bars, every
  check in every mode (func, shift, off) at every corner, on the final
  database of the clean build; signoff-5 and release-5 passed on the same
  database.
- The crossing check, the four-state power and reset simulations, the scan
  shift simulation, the UPF check and the pin map pass on the release
  build's final netlist and fail on their planted faults (signoff-6).
- Hand-off views, their read-back (450 port checks within 3.2 ps of flat
  timing) and their 12 planted faults; IR maps of every rail under the
  workload (`runs/ir_final_*.png`, which the release build rewrote
  unchanged); sizes and checksums of the release build's views in
  `runs/release-1.0.rst`.

Open:
- A clean `make signoff` at commit 9a7f899 does not finish in one piece.
  The detailed route writes its database and then stops in its closing
  timing report (STA-1670: the SPEF reader refuses the `\_` in the tree's
  buffer names, which the routed ECO cleans only later), so `make signoff`
  has to be started again; the release build did so. Commit d99dea4 cleans
  those names in the report's session, and was checked on the release
  build's detailed route in a scratch session (577 names cleaned, the
  report ran through), but no whole build has run at that commit. The
  cause stays: `name_by_domain` in the clock-tree stages makes the
  escaped names, and correcting it there reruns every stage from the
  clock tree.
- signoff-6, the sign-off run of `make signoff` on the release build,
  ended SIGNOFF FAIL: the out-of-memory killer stopped one tile session of
  its routing check while release-1.0 ran beside it. The routing check
  alone on the same build (routing-6) passes, and release-1.0 ran it too,
  but no single `make signoff` run passed every check. Two
  sign-off runs and the hand-off sessions do not fit in the machine's 47 GB
  together, so `signoff run --release` belongs after `make signoff`.
- `make signoff` from a clean checkout takes about 4.3 hours of flow (1.4
  of them in the detailed route, 0.7 in the routed ECO) and 1.5 hours of
  sign-off, about 5.8 hours in all, over the five asked for.
- Setup at SS has 4.7 ps of margin and hold at FF 10.5 ps; the flow's and
  sign-off's endpoints are compared in `runs/route-5.rst` and were the
  same in signoff-6.
- The tie buffers of synthesis are replaced in the routed ECO (1,040 tie
  cells). The placement repair is where they belong, but moving the step
  there reruns every stage from placement.
- The project's clock report flags one tree pin at 130 ps of slew at TT,
  the input of the leaf buffer `u_core/clkbuf_leaf_6_dom_clk`, which the
  port's driving cell reaches over some 72 um of wire. Sign-off's limit
  binds register clock pins, which pass.
- Own IR analysis leaves VDD_SW 0.14% under its limit, and it counts the
  four output banks (clocked in a quarter of the window's cycles) at their
  share of 5 mW.
- Five mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each.
- The timing views give one clock-to-output table each, so hold on paths from
  the block's outputs is optimistic there (up to 173.1 ps at SS).
- CI takes about 26 minutes from a clean clone (run ci-d99dea4, 25.6
  minutes, beside a sign-off run), against an aim of 20. Synthesis and the
  floorplan stages, which run one after the other, take 21 minutes of it.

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
and the SPEF comparison's failure case. A CI run of commit d99dea4 took
25.6 minutes from a clean clone with an empty home (run ci-d99dea4), against
an aim of 20.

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

The release bars are then judged by `signoff run signoff/umbrine_rce.toml
--release --out build/signoff/release`, after `make signoff` has ended: the
two sign-off runs side by side do not fit in 47 GB (signoff-6). At commit
9a7f899 the first `make signoff` from a clean checkout stops after the
detailed route has written its database, and a second one goes on from
there (see Open above).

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
`build/handoff/manifest.txt` gives the size and SHA-256 of every view;
those of release 1.0 are in `runs/release-1.0.rst`.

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
173.1 ps at SS on route-5) and must be timed flat with the netlist and SPEF.

## Tools

Every tool is on the machine and none is copied into the repository: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3
with NumPy.
