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

![Final layout of build clean-67c43ac (run clean-67c43ac-3): SRAMs (green), switched cells (blue), always-on region (magenta outline) with the controller (purple), clamps (cyan) and other always-on cells (orange), tap and pwr pins (red), with enlarged views of the north end and the tap crossing](runs/route.png)

## Targets and results

The figures below are those of build clean-67c43ac's layout after the
routed ECO of commit 152cd76 (record `runs/clean-67c43ac.rst`, third
`make signoff`), and that layout is not signed off: its sign-off run
signoff-8 (`signoff run --record`, every mode at every corner) gives
SIGNOFF FAIL with 25 checks passed. Only the clock bars miss (clock pin
slew at TT and `clk` port register skew, both under pending rows); slack
and electrical pass on the layout and failed only because their pending
rows were still listed, which commit 5ab757a removes. The project's own
checks and the hand-off views with their read-back pass on it. HEAD's
flow differs from that layout from the clock tree on (commit 5ab757a,
aimed at the clock misses), and HEAD's layout has been built only as far
as noted under Open. Release 1.0 (tag v1.0, commit 9a7f899) is signed off
on route-5's layout: its `signoff run --release` (release-1.0) gave
SIGNOFF PASS, and its figures are in `runs/release-1.0.rst`.

| Target | Requirement | Measured on clean-67c43ac (152cd76) | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | registers +21.3 ps (`tap_tready` to `u_core/u_output/tap_tdata[81]`); output budgets +33.2 ps (`u_aon/dom_clamp_n` to `tap_tdata[120]`) | signoff-8 |
| Hold at every corner | slack >= 0 | +9.4 ps at FF (`u_core/g_ingress[2].u_ingress/request_data[122]`), +19.2 ps at TT, +29.5 ps at SS; output hold +36.3 ps at FF | signoff-8 |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 315.5 ps at SS against 320 ps); capacitance passes | signoff-8 |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | missed: 30 of 12,429 pins over at TT (worst 107.8 ps); 48 of 517 port registers over at SS (worst 74.1 ps against 44.4 ps), 16 at TT, 13 at FF | signoff-8 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | signoff-8 |
| Cells (the specification's estimate) | about 50,000 | 114,734 after synthesis (2.3 times); the size is set by the function, not padded | signoff-8 |
| Cells, sign-off bar | synthesized cells, buffers and ties aside, at most 1.5 times the 100,000 set | 1.0381e5 (103,810 as sign-off rounds it) | signoff-8 |
| SLVT share | at most 25% of cells | 20.8% after the routed ECO | clean-67c43ac-3 |
| Outline | 4.5:1 strip at 52% starting utilization, die at most 51,313 um2 | die 107.19 x 478.71 um (51,313 um2), core 50,681 um2, cell area 16,351 um2 | signoff-8 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | sign-off: VDD_SW 1.18%, VSS 1.20%, VDD_AON 0.69%; own analysis under the workload: VDD_SW 2.33% (14.65 mV), VDD_AON 1.03%, VSS 2.50% | signoff-8, clean-67c43ac-3 |
| Power under the workload | recorded | 83.1 mW at TT over the overlap window (sign-off) | signoff-8 |
| Testbench on RTL and netlists | every run passes | bench 15 of 15; gatesim 22 of 22 | signoff-8 |
| Mutants | 85% of 30 and 70% of 20 caught | 26 of 30, 19 of 20, the same five survivors | signoff-8 |
| Coverage | lines 90%, branches 90%, toggles 85% | lines 99.6%, branches 99.4%; toggles 92.4% (run ci-d99dea4) | signoff-8 |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv 6 of 6, rtl 7 of 7 (9 of 12,651 register next states rest on random cycles) | signoff-8 |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | sign-off crossings pass; own crossing check on database and netlist (164 clamps, 987 cells on always-on nets), four-state power-down in idle, in a tap packet, in the transform and with a frame waiting, four-state resets and scan shift (9 chains, 1,742 cycles) pass, each failure case caught | signoff-8, clean-67c43ac-3 |
| UPF against the layout | the project's check passes, and fails on a wrong element | passes (164 clamps); the wrong element is caught | clean-67c43ac-3 |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | no overflow; 0 router markers after the routed ECO; routing passes | clean-67c43ac-3, signoff-8 |
| DRC and LVS | SIGNOFF PASS | drc passes; lvs passes | signoff-8 |

## What is closed and what is open

The current layout is that of build clean-67c43ac after commit 152cd76's
routed ECO (signoff-8). HEAD's flow (commit 5ab757a) changes the clock
tree stages and so builds another layout from the tree on, which has not
been signed off yet. Release 1.0 (tag v1.0, commit 9a7f899) is the earlier
layout, route-5's, whose record stays in `runs/release-1.0.rst`. The RTL
is frozen at commit b75b432, with four later changes whose reasons come
from sign-off reports (see the plan, RTL freeze).

Closed:
- Specification, interface, design review table, reference model and the
  integration guide.
- Full RTL at LANES = 4, bit exact against the model, with a testbench of
  eleven runs, mutants and line, branch and toggle coverage above their bars.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, clock trees, routing without overflow, a
  routed ECO that repairs slew (long wires included), constant nets, setup
  (flavour swaps and sizing) and hold on the extracted wires, fill and the
  final views.
- Output budgets, signal slew and hold margin on clean-67c43ac's layout
  (signoff-8): output budgets +33.2 ps where signoff-7 read -14.5 ps; no
  pin over the slew limit where signoff-7 had 20; hold +9.4 ps at FF where
  it was +1.2 ps. The causes: the flow's routed sessions read the SDC before
  the extracted wires, so its port budgets referred to a register 16.0 ps
  away from the clock mean (run ref-order); and `repair_design` judges a
  net by its driver, so long wires to far loads went unrepaired. Commit
  152cd76 reads the SDC after the wires there and buffers such wires.
  `make compare-timing` on signoff-8: the ten worst setup and hold
  endpoints are the same in the flow and in sign-off, setup 0.5 ps apart
  and hold equal.
- The routed ECO restarts in a new session when its router stops on
  DRT-1231 (a pin without access points), with that pin's net destroyed
  from the start (152cd76). In clean-67c43ac-3 the first session stopped
  at the same pin as before, the second routed the ECO's nets alone (1,698
  markers after the first pass, 0 after the fifth, 18.5 minutes), where the
  earlier retry in the same session had rerouted the whole design.
- Synthesis gives one netlist from any checkout folder and home (commit
  8ade94a); the third `make signoff` of clean-67c43ac, in a later session,
  gave the same netlist again. Before it, the netlist followed the length
  of the checkout's folder name and HOME (six netlists from one RTL, run
  synth-env).
- The grid check runs where the grid is made and where cells are
  legalised; seven stages without it write the same databases, 2 to 4
  minutes faster each (run checks-verify).
- CI from a clean clone with an empty home took 18.6 minutes at commit
  a284fa1 (run ci-a284fa1, alone on the machine) and 19.98 minutes at
  8ade94a beside a detailed route (ci-8ade94a), against the aim of 20.
- Release 1.0 (release-1.0): SIGNOFF PASS with the release bars on route-5's
  layout.
- Hand-off views of clean-67c43ac's layout, their read-back (timing views
  within 10 ps of the flat layout at each corner) and their 12 planted
  faults, and IR maps of every rail under the workload
  (`runs/ir_final_*.png`), from the third `make signoff`.

Open:
- Clock bars on clean-67c43ac's layout (signoff-8): 30 register clock pins
  over 60 ps at TT (worst 107.8 ps) and 48, 16 and 13 of 517 `clk` port
  registers beyond 44.4 ps of the mean at SS, TT and FF (worst 74.1 ps at
  `u_core/shift_q[9]`). Both were already on the detailed route's layout
  (run clock-report-5_2), so they come from the tree stages, not from the
  routed ECO as signoff/pending said before. The tree builder left leaf
  nets of 90 to 200 um under BUFx24 drivers, and it put the clock gates on
  a tree of their own, padding the two ahead of the tone input's shift
  registers with delay buffers. Commit 5ab757a adds repeaters to such leaf
  nets and moves the clock gates of late port registers up their tree. On
  this build's placed database that left no register clock pin over 60 ps
  and no port register outside the window at any corner at the tree
  repair, and a global route without overflow at +2.2 ps (run tree-split,
  estimated wires); it has not been routed in detail or signed off. The
  two rows stay in `signoff/pending` with signoff-8's figures.
- `make signoff` from a clean checkout has still not run in one piece, so
  the issue's bar (SIGNOFF PASS from one clean `make signoff`) is not met.
  At HEAD the flow's stages add up to about 3.1 hours (11,074 s, from
  clean-67c43ac's stage times with 152cd76's routed ECO and one DRT-1231
  restart), and the sign-off groups took 70 to 86 minutes after the GDS,
  so a clean run would take about 4.5 hours. The sign-off groups share
  one `make -j 3`, whose job slots count recipes, not groups; each group
  in a make of its own is not written.
- The flow's final timing report, in its own mode, reads hold -60.3 ps on
  three paths from the `test_mode` port into the controller's `aclk`
  registers; every sign-off mode holds `test_mode` constant, so none of
  them times these paths, and the routed ECO (func mode) does not repair
  them. The report is not yet in func mode.
- The routed ECO put two delay cells at `u_core/sample_q[9]`: after the
  first, its second round read -12.1 ps there (0.7 ps before); why was not
  found.
- Whether synthesis gives the same netlist on another machine is not
  known.
- The routed ECO frees SLVT masters for its setup sizing step (the SLVT
  share is checked after it) and replaces the tie buffers of synthesis
  (1,040 tie cells); placement repair is where the latter belong, but moving
  them there reruns every stage from placement. The sizing step restates
  the platform's barred-cell patterns that `bar_cells` holds.
- `routed.tcl` repeats the late stages' opening but for the SDC; merging it
  into `late.tcl` changes the inputs of every stage from the tree on, and
  waits for the next change there.
- The project's clock report flags a tree pin at 103.7 ps at TT on the
  clock port's wire buffer (`u_domain_clock_gate/wire1717/A`, estimated
  wires, run tree-split); sign-off's limit binds register clock pins only.
  It reads the SDC before the wires, which does not change what it
  measures.
- The integration guide's figures (IR, clock report, scan chains, budgets)
  are route-5's, not yet redone for clean-67c43ac's layout.
- Five mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each.
- The timing views give one clock-to-output table each, so hold on paths from
  the block's outputs is optimistic there (up to 190.8 ps at SS on
  clean-67c43ac, as the read-back lists).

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
routed ECO's check and an SDC read before a routed session's extracted
wires). On that database it then runs the floorplan and scan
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
