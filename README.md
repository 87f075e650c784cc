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

![Final layout of build clean-67c43ac (run clean-67c43ac-2): SRAMs (green), switched cells (blue), always-on region (magenta outline) with the controller (purple), clamps (cyan) and other always-on cells (orange), tap and pwr pins (red), with enlarged views of the north end and the tap crossing](runs/route.png)

## Targets and results

The flow at the head of the repository builds the layout of build
clean-67c43ac (record `runs/clean-67c43ac.rst`), and that layout is not
signed off: its sign-off run signoff-7 (`signoff run --record`, every mode
at every corner) gives SIGNOFF FAIL, 25 checks passed and three failed
(slack, clocks, electrical). All three misses appeared after the routed
ECO's detailed route, which stopped on DRT-1231 and, on its second attempt
in the same session, rerouted the whole design rather than the ECO's nets.
The project's own checks that ran pass; the hand-off views were not built
in that run, since `make signoff` stops after a failed sign-off. Release
1.0 (tag v1.0, commit 9a7f899) is signed off on route-5's layout: its
`signoff run --release` (release-1.0) gave SIGNOFF PASS, and its figures
are in `runs/release-1.0.rst`.

| Target | Requirement | Measured on clean-67c43ac | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | registers +25.3 ps (`u_core/u_output/chain_sel[1]` to `tap_tdata[42]`); output budgets missed: -14.5 ps from `u_aon/dom_clamp_n` to `tap_tdata[71]`, 77 of 182 outputs, 0.493 ns in all | signoff-7 |
| Hold at every corner | slack >= 0 | +1.2 ps at FF, +5.2 ps at TT, +6.5 ps at SS (`tone_tdata[9]` to `u_core/sample_q[9]`); output hold +36.1 ps at FF | signoff-7 |
| Slew and capacitance | Liberty and SDC limits | slew missed: 20 pins over at SS (worst 427.7 ps at `u_core/u_crossbar/_5489_/B` against 320 ps), 7 at TT and FF; capacitance passes | signoff-7 |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | missed: 25 of 12,429 pins over at TT (worst 106.8 ps); 48 of 517 port registers over at SS (worst 73.5 ps against 44.4 ps), 16 at TT, 8 at FF | signoff-7 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | signoff-7 |
| Cells (the specification's estimate) | about 50,000 | 114,734 after synthesis (2.3 times); the size is set by the function, not padded | signoff-7 |
| Cells, sign-off bar | synthesized cells, buffers and ties aside, at most 1.5 times the 100,000 set | 1.0381e5 (103,810 as sign-off rounds it) | signoff-7 |
| SLVT share | at most 25% of cells | 20.6% after the routed ECO | clean-67c43ac-2 |
| Outline | 4.5:1 strip at 52% starting utilization, die at most 51,313 um2 | die 107.19 x 478.71 um (51,313 um2), core 50,681 um2, cell area 16,351 um2 | signoff-7 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | sign-off: VDD_SW 1.18%, VSS 1.20%, VDD_AON 0.69%; own analysis under the workload: VDD_SW 2.33% (14.65 mV), VDD_AON 1.03% (6.47 mV), VSS 2.50% (15.74 mV) | signoff-7, clean-67c43ac-2 |
| Power under the workload | recorded | 83.1 mW at TT over the overlap window (sign-off) | signoff-7 |
| Testbench on RTL and netlists | every run passes | bench 15 of 15; gatesim 22 of 22 | signoff-7 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30, 19 of 20, the same five survivors | signoff-7 |
| Coverage | lines 90%, branches 90%, toggles 85% | lines 99.6%, branches 99.4%; toggles 92.4% (run ci-d99dea4) | signoff-7 |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv 6 of 6, rtl 7 of 7 (9 of 12,651 register next states rest on random cycles) | signoff-7 |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | sign-off crossings pass; own crossing check on database and netlist (164 clamps, 987 cells on always-on nets), four-state power-down in idle, in a tap packet, in the transform and with a frame waiting, four-state resets and scan shift (9 chains, 1,742 cycles) pass, each failure case caught | signoff-7, clean-67c43ac-2 |
| UPF against the layout | the project's check passes, and fails on a wrong element | passes (164 clamps); the wrong element is caught | clean-67c43ac-2 |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | no overflow; 0 router markers after the routed ECO; routing passes | clean-67c43ac-2, signoff-7 |
| DRC and LVS | SIGNOFF PASS | drc passes; lvs passes | signoff-7 |

## What is closed and what is open

The current layout is that of build clean-67c43ac, which HEAD's flow
rebuilds; release 1.0 (tag v1.0, commit 9a7f899) is the earlier layout,
route-5's, whose record stays in `runs/release-1.0.rst`. The RTL is frozen
at commit b75b432, with four later changes whose reasons come from sign-off
reports (see the plan, RTL freeze).

Closed:
- Specification, interface, design review table, reference model and the
  integration guide.
- Full RTL at LANES = 4, bit exact against the model, with a testbench of
  eleven runs, mutants and line, branch and toggle coverage above their bars.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, clock trees, routing without overflow, a
  routed ECO that repairs slew, constant nets, setup (flavour swaps and
  sizing) and hold on the extracted wires, fill and the final views.
- Synthesis gives one netlist from any checkout folder and home (commit
  8ade94a). Before it, the netlist followed the length of the checkout's
  folder name and HOME (six netlists from one RTL, run synth-env), so the
  release build and CI each had their own. Three checkouts and the CI
  rehearsal ci-8ade94a now give build clean-67c43ac's netlist.
- The grid check runs where the grid is made and where cells are
  legalised; seven stages without it write the same databases, 2 to 4
  minutes faster each (run checks-verify).
- CI from a clean clone with an empty home took 18.6 minutes at commit
  a284fa1 (run ci-a284fa1, alone on the machine) and 19.98 minutes at
  8ade94a beside a detailed route (ci-8ade94a), against the aim of 20.
- Release 1.0 (release-1.0): SIGNOFF PASS with the release bars on route-5's
  layout.
- Hand-off views, their read-back and their 12 planted faults (release
  1.0's; not built for clean-67c43ac, see Open), and IR maps of every rail
  under the workload, redrawn from clean-67c43ac (`runs/ir_final_*.png`).

Open:
- `make signoff` from a clean checkout has still not run in one piece.
  Build clean-67c43ac stopped in the routed ECO's detailed route on
  DRT-1231 (a pin left without access points next to the ECO's cells) and
  went on after commits 558ba5a and 6d3900d (record in
  `runs/clean-67c43ac.rst`). The stages before the routed ECO were rerun
  at 558ba5a and wrote the same databases.
- The routed ECO's answer to DRT-1231 reroutes the named pin's net and
  routes again in the same session. In clean-67c43ac the second attempt
  then routed as if from scratch (31,804 markers after its first pass,
  against 1,258 in route-5's ECO), which costs the time of a whole
  detailed route. Restarting the stage with those nets destroyed from the
  start, as the tool notes advise, is not written.
- Whether the fixed synthesis gives the same netlist in a later session or
  on another machine is not known: it was tested in one session.
- Run time: at HEAD the flow's stages add up to 3.3 hours (11,811 s in
  clean-67c43ac, 1.1 hours of them in the routed ECO with its whole-design
  reroute; about 2.8 hours without it), and the sign-off groups took
  70 minutes after the GDS (signoff-7 and the own groups; the hand-off
  views were not built). The sign-off groups share one `make -j 3`,
  whose job slots count recipes, not groups: the netlist checks' many
  compiles and simulations held the slots while the IR analysis, and the
  hand-off after it, waited. Each group in a make of its own is not yet
  written.
- Sign-off of clean-67c43ac (signoff-7) fails on output budgets (-14.5
  ps, 77 tap outputs from the clamp enable), on signal slew (20 pins at SS)
  and on the clock bars (clock pin slew at TT, port register skew at every
  corner). Route-5, whose routed ECO rerouted only its own nets, passed all
  three. The next step is a routed ECO that restarts in a fresh session
  with the nets of the pins that DRT-1231 names destroyed from the start;
  it is not written. The failing output path starts at the clamp enable
  `u_aon/dom_clamp_n` on `aclk`; the flow's own timing read +3.5 ps at
  that output, so the flow does not time that path as sign-off does, and
  why was not found. Hold at FF has 1.2 ps of margin on `tone_tdata[9]`.
  The four misses stand in `signoff/pending`, a row each with its figure;
  those rows were written after signoff-7 and have not been read by a whole
  sign-off run yet.
- `make compare-timing` did not follow signoff-7 (make stops after a failed
  sign-off); it was started by hand afterwards, and its table is not in the
  record. Nor were the hand-off views built or read back for clean-67c43ac.
- The tree pin at 130 ps of slew at TT that the project's clock report
  flagged on route-5 was not looked for on clean-67c43ac, since the clock
  report was not run on it.
- The routed ECO frees SLVT masters for its setup sizing step (the SLVT
  share is checked after it) and replaces the tie buffers of synthesis
  (1,040 tie cells); placement repair is where the latter belong, but moving
  them there reruns every stage from placement.
- The integration guide's figures (IR, clock report, scan chains, budgets)
  are route-5's, not yet redone for clean-67c43ac's layout.
- Five mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each.
- The timing views give one clock-to-output table each, so hold on paths from
  the block's outputs is optimistic there.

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
unconstrained endpoint, a constraint that matches nothing, an illegal macro,
an unconnected supply pin or a grid shape joined to nothing
(`check-flow-faults` plants each of these once, with an escaped name for the
routed ECO's check). On that database it then runs the floorplan and scan
check, the UPF check (`check-upf-placed`) and `signoff run --early`, each
with its failure case, and the SPEF comparison's failure case. A CI run of
commit a284fa1 took 18.6 minutes from a clean clone with an empty home
(run ci-a284fa1), against an aim of 20.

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
two sign-off runs side by side do not fit in 47 GB (signoff-6).

Results go to `build/`, which can be a link to a cache folder. The flow's
stages run on 8 threads and the detailed routes on 14 (`FLOW_THREADS`,
`ROUTE_THREADS`). A stage reruns only when the content of its scripts or of
the database before it changes. Synthesis runs on a copy of `rtl/` and
`flow/` under `/tmp/umbrine_rce_synth_*` (removed afterwards) with an empty
HOME, since its netlist otherwise follows the checkout's path length and
HOME.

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
