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

![Final layout of build clean-698f630 (run clean-698f630): SRAMs (green), switched cells (blue), always-on region (magenta outline) with the controller (purple), clamps (cyan) and other always-on cells (orange), tap and pwr pins (red), with enlarged views of the north end and the tap crossing](runs/route.png)

## Targets and results

The block is signed off: one `make signoff` from a clean clone with an
empty build folder (build clean-698f630, commit 698f630, with
`signoff/pending` deleted by commit 47f87ab before its sign-off started)
ran from synthesis to the GDS, the whole sign-off and the project's own
checks, and its `signoff run --record` (run signoff-9, every mode at every
corner) gave SIGNOFF PASS with 28 checks passed and nothing pending. The
figures below come from that one run (record `runs/clean-698f630.rst`);
the flow's scripts have not changed since. Release 1.0 (tag v1.0, commit
9a7f899) is the earlier layout, route-5's, signed off with the release bars
(`runs/release-1.0.rst`).

| Target | Requirement | Measured on clean-698f630 | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | registers +11.4 ps (`tap_tready` to `u_core/g_smoother[1].u_smoother/range_q[0]`); output budgets +38.9 ps (`u_aon/dom_clamp_n` to `tap_tdata[118]`) | signoff-9 |
| Hold at every corner | slack >= 0 | +10.7 ps at FF (`u_core/u_crossbar/zero_b_q[1]` SI), +20.1 ps at TT, +32.9 ps at SS; output hold +37.4 ps at FF | signoff-9 |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 308.7 ps at SS against 320 ps); capacitance worst 13.3 fF against 23.04 fF | signoff-9 |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | 0 of 12,429 register clock pins over (worst 47.5 ps at TT); `clk` port registers within 23.4, 15.6 and 12.4 ps of the mean at SS, TT and FF against 44.4 ps | signoff-9 |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles | signoff-9 |
| Cells (the specification's estimate) | about 50,000 | 114,734 after synthesis (2.3 times); the size is set by the function, not padded | signoff-9 |
| Cells, sign-off bar | synthesized cells, buffers and ties aside, at most 1.5 times the 100,000 set | 1.0381e5 (103,807) | signoff-9 |
| SLVT share | at most 25% of cells | 20.8% after the routed ECO | clean-698f630 |
| Outline | 4.5:1 strip at 52% starting utilization, die at most 51,313 um2 | die 107.19 x 478.71 um (51,313 um2), core 50,681 um2, cell area 16,350 um2 | signoff-9 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | sign-off: VDD_SW 1.18%, VSS 1.20%, VDD_AON 0.69%; own analysis under the workload: VDD_SW 2.33% (14.67 mV), VDD_AON 1.03%, VSS 2.50% | signoff-9, clean-698f630 |
| Power under the workload | recorded | 83.3 mW at TT over the overlap window (sign-off) | signoff-9 |
| Testbench on RTL and netlists | every run passes | bench 15 of 15; gatesim 22 of 22 | signoff-9 |
| Mutants | 85% of 30 and 70% of 20 caught | 27 of 30, 19 of 20, four survivors that change no port | mutants-abort |
| Coverage | lines 90%, branches 90%, toggles 85% | lines 99.6%, branches 99.4%; toggles 92.4% (run ci-698f630) | signoff-9 |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv 6 of 6, rtl 7 of 7 (9 of 12,651 register next states rest on random cycles) | signoff-9 |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | sign-off crossings pass; own crossing check on database and netlist (164 clamps, 988 cells on always-on nets), four-state power-down in idle, in a tap packet, in the transform and with a frame waiting, four-state resets and scan shift (9 chains, 1,742 cycles) pass, each failure case caught | signoff-9, clean-698f630 |
| UPF against the layout | the project's check passes, and fails on a wrong element | passes (164 clamps); the wrong element is caught | clean-698f630 |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | no overflow; 0 router markers after the routed ECO; routing passes (0 of 126,441 nets open) | clean-698f630, signoff-9 |
| DRC and LVS | SIGNOFF PASS | drc passes; lvs passes | signoff-9 |
| Clean `make signoff` | inside one working session | 3.2 hours in all (192.8 minutes): the flow 2.0 hours to the GDS, then the sign-off, own checks and hand-off views 74 minutes | clean-698f630 |

## What is closed and what is open

The current layout is build clean-698f630's (signoff-9). The RTL is
frozen at commit b75b432, with four later changes whose reasons come from
sign-off reports (see the plan, RTL freeze).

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
- Sign-off: SIGNOFF PASS from one clean `make signoff` (signoff-9 in build
  clean-698f630), with the project's own checks and the hand-off views and
  their read-back passing in the same make; the release bars
  (`signoff run --release`, run release-698f630) pass on the same layout,
  29 checks with the record's 18 figures.
- Clock bars (signoff-8 missed both): the tree stages now put a repeater
  on each leaf net that a clock buffer of the largest size cannot drive
  within 60 ps, and move the clock gates of late `clk` port registers ahead
  of their driving buffer (commit 5ab757a). signoff-9: no register clock
  pin over 60 ps at TT (47.5 ps worst, against 107.8 ps), no port register
  outside the window (23.4 ps worst at SS, against 74.1 ps). The detailed
  route already showed both (run clock-report-5_2b).
- Output budgets, signal slew and hold margin (closed in signoff-8, and
  again in signoff-9): the flow's routed sessions read the SDC after the
  extracted wires, and long wires to far loads are buffered (commit
  152cd76). `make compare-timing` on signoff-9: the ten worst setup
  endpoints at SS and hold endpoints at FF and SS are the same on both
  sides, within 0.1 ps.
- The routed ECO restarts in a new session when its router stops on
  DRT-1231 (a pin without access points), with that pin's net destroyed
  from the start; in clean-698f630 the first session stopped at the same
  pin as in both earlier builds and the second routed clean.
- Synthesis gives one netlist from any checkout folder and home (commit
  8ade94a); clean-698f630's synthesis, on a machine whose build cache was
  empty, gave 114,734 cells, signoff-8's count.
- The grid check runs where the grid is made and where cells are
  legalised; seven stages without it write the same databases, 2 to 4
  minutes faster each (run checks-verify).
- CI from a clean clone with an empty home: 13.7 minutes at commit 698f630
  (run ci-698f630, beside the clean build's first stages) and 20.3 minutes
  at 5bbe939 (run ci-5bbe939, beside a whole sign-off run), and 15.0
  minutes at b49e51b alone on the machine (run ci-b49e51b), against the
  aim of 20.
- Release 1.0 (release-1.0): SIGNOFF PASS with the release bars on route-5's
  layout.
- Hand-off views of clean-698f630's layout, their read-back and their 12
  planted faults, and IR maps of every rail under the workload
  (`runs/ir_final_*.png`), from the same make. The integration guide's
  figures from a final layout (IR, clock report, scan chains, port
  slack, the views' read-back) are clean-698f630's.

Open:
- No release has been declared on clean-698f630's layout: its release
  bars pass (run release-698f630), but release 1.0 (tag v1.0) is still
  route-5's layout.
- The flow's final timing report times the flow's own mode, in which the
  `test_mode` port into the controller's `aclk` registers is free; its
  worst hold is there (+1.0 ps in clean-698f630, -60.3 ps in
  clean-67c43ac). Every sign-off mode holds `test_mode` constant, so none
  times these paths. The report is not yet in func mode.
- In clean-67c43ac the routed ECO put two delay cells at
  `u_core/sample_q[9]`, its second round reading -12.1 ps after the first
  (0.7 ps before); why was not found. clean-698f630 needed no delay cell.
- The tree repair's clock gate move leaves a buffer without loads where
  the moved gate was its only load: in clean-698f630,
  `u_core/delaybuf_18_clk` (BUFx16f) still hangs on the `clk` tree with
  no load (found by a database query after signoff-9; the tree builder's
  81 `clkload` cells are its own dummy loads). It costs clock power and
  loads its driver's net; removing it changes the tree stage and waits for
  the next change there.
- The sign-off groups share one `make -j 3`, whose job slots count
  recipes, not groups; each group in a make of its own is not written.
- Whether synthesis gives the same netlist on another machine is known
  only by its cell count (114,734 again, on this session's machine); the
  netlist's checksum of earlier builds was not kept.
- The routed ECO frees SLVT masters for its setup sizing step (the SLVT
  share is checked after it) and replaces the tie buffers of synthesis
  (1,040 tie cells); placement repair is where the latter belong, but moving
  them there reruns every stage from placement. The sizing step restates
  the platform's barred-cell patterns that `bar_cells` holds.
- `routed.tcl` repeats the late stages' opening but for the SDC; merging it
  into `late.tcl` changes the inputs of every stage from the tree on, and
  waits for the next change there.
- Four mutant survivors are left without a test, because none can change a
  port value; the plan gives the reason for each.
- The timing views give one clock-to-output table each, so hold on paths from
  the block's outputs is optimistic there (up to 165.0 ps at SS on
  clean-698f630, as the read-back lists).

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
commit b49e51b took 15.0 minutes from a clean clone with an empty home,
alone on the machine (run ci-b49e51b), against an aim of 20.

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
HOME. With `JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14` on this 15-core
machine, `make signoff` from an empty build took 192.8 minutes (run
clean-698f630), of which the detailed route and the routed ECO took 68.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/`
from the final database, and `make handoff-check` reads them back (LEF and
Liberty into OpenROAD, the netlist linked against them, the GDS top cell and
size in KLayout, and the late and early Liberty port arcs against flat
timing at each corner); `make handoff-fail` damages each view once and must
see it caught.
`build/handoff/manifest.txt` gives the size and SHA-256 of every view;
those of release 1.0 are in `runs/release-1.0.rst`.

| View | File | Contents |
|---|---|---|
| Layout | `gds/umbrine_rce.gds` | Final layout merged with the kit's cell layouts |
| Abstract | `lef/umbrine_rce.lef` | Signal pins on M5 (north) and M6 (west, east), obstructions on M1 to M7, supply pins on the M8 and M9 straps |
| Timing, late | `lib/umbrine_rce_ss.lib`, `_tt`, `_ff` | Func mode, each corner written in a session of its own, output arcs from the longest paths |
| Timing, early | `lib/umbrine_rce_ss_min.lib`, `_tt_min`, `_ff_min` | The late view of the same session with each output arc from the shortest paths |
| Netlist | `verilog/umbrine_rce.v` | Every cell but taps, fillers and decaps |
| Physical netlist | `verilog/umbrine_rce_physical.v` | Every cell with its supply pins |
| Parasitics | `spef/umbrine_rce_all_corners.spef` | One extraction for all corners |
| Constraints | `sdc/umbrine_rce_func.sdc`, `_shift`, `_off` | The project SDC with the port budgets resolved, no sourced file |
| Power intent | `upf/umbrine_rce.upf` | Domains, supplies and the clamp strategy |
| IR drop | `ir/ir_final_VDD_SW.png`, `ir/ir_final_VDD_AON.png` | Static drop of both supply rails |

The kit has no layout for `fakeram_256x128`, so the eight SRAM cells in the
GDS are empty, and it has one set of extraction rules, so one SPEF serves
every corner. The timing views carry no driving cell, derate, port delay or
output load. OpenSTA's `write_timing_model` gives each output one delay
table per arc, from the longest path, which alone overstates hold on paths
from the block's outputs (by up to 165.0 ps at SS on clean-698f630). The
same session times the shortest path of each output arc on the flat layout
and writes the early view, the late view with those arcs' delay tables moved
down by the shortest path's lead. Chip timing reads each corner's late view
for the longest paths and its `_min` view for the shortest, for example
`read_liberty -corner ss -max lib/umbrine_rce_ss.lib` and `read_liberty
-corner ss -min lib/umbrine_rce_ss_min.lib` in OpenSTA, or `set_min_library`
with the `_min` view as the min version. `make handoff-check` reads them
that way and compares input setup and hold, clock-to-output delay and
output hold with flat timing within 10 ps at every corner; in run views the
early views' output hold was at most 3.2 ps from flat timing, and on the
safe side.

## Tools

Every tool is on the machine and none is copied into the repository: the
`signoff` command (the project's sign-off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`) and Python 3
with NumPy.
