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

![Final layout of build eco2-2343445 (release 1.3, run eco2-2343445): release 1.2's layout with two spare cells wired in metal; SRAMs (green), switched cells (blue), always-on region (magenta outline) with the controller (purple), clamps (cyan), spare cells (yellow) and other always-on cells (orange), tap and pwr pins (red), with enlarged views of the north end and the tap crossing](runs/route.png)

## Releases

| Version | Commit | Layout build | Sign-off run | Release-bars run | Record, with the views' checksums |
|---|---|---|---|---|---|
| 1.0 | 9a7f899 | clean-9a7f899 (route-5's layout) | signoff-6 (SIGNOFF FAIL: the out-of-memory killer stopped its routing check, which passed alone in routing-6) | release-1.0 | `runs/release-1.0.rst` |
| 1.1 | ea7d6ec | clean-ea7d6ec | signoff-11 | release-1.1 | `runs/clean-ea7d6ec.rst` |
| 1.2 | 850687d | rel-678cdf0 (clean-2e5d133's stages up to the detailed route) | signoff-13 | release-1.2 | `runs/rel-678cdf0.rst` |
| 1.3 | 723f15c | eco2-2343445 (rel-678cdf0's final database and a metal-only ECO) | signoff-14 | release-1.3 | `runs/eco2-2343445.rst` |

A release is named by its commit: check it out and run `make signoff` to
rebuild its layout, views and sign-off. For release 1.3 use commit af2fa3b
or later: at 723f15c `make signoff` from an empty build folder stops in the
hand-off views, whose makes took the whole flow's database, which that
build does not make. From an empty build folder, `make release-layout` at
1a7e123 and `make signoff` at af2fa3b in one clone gave release 1.2's and
release 1.3's final databases again, byte for byte, and SIGNOFF PASS (build
clean-1a7e123, run signoff-15, record `runs/clean-1a7e123.rst`).

Release 1.1 adds spare cells for metal-only changes, the tree-stage and
tie-cell fixes, early timing views for hold at the chip level, and a routed
ECO that repairs slew on its own route. Its synthesized netlist equals those of builds clean-698f630 and
clean-e90ddf2 once the synthesis folder's name is masked.

Release 1.2 adds the frame TLAST mode (CONFIG.FRAME_TLAST, ID
0x5243_4502) and four mends of its RTL: an abort against the next frame
mark, an abort seen in the cycle that classifies a mark, a mark with TLAST,
and the transform round index at LANES = 2. Its layout is build
rel-678cdf0: clean-2e5d133's stages up to the detailed route, from a clean
clone of commit 2e5d133, and the routed ECO, fill, final stage and GDS made
again at commit 678cdf0, whose routed ECO delays the clock leaves of early
capture registers on input paths. Commit 850687d has the same flow files;
a clean `make signoff` of it from an empty build folder was not run. Build
clean-1a7e123 ran release 1.2's RTL through the same stage inputs (the
copy that `eco/release.mk` makes) from an empty build folder and gave this
layout byte for byte (final database SHA-256 `0580a28ea00c`). The metal-only ECO that first made the frame TLAST change on
release 1.1's layout (`eco/eco.mk`, `eco/frame_tlast*`, `signoff/umbrine_rce_eco1.toml`, record
`runs/eco1-653a25f.rst`) runs at commit 819e1ab. It carries the RTL before
the mends, it is not a release, and later commits leave it out of the build
and CI.

Release 1.3 mends the order of a frame error and an abort or power-down
(design review, DR-32): a beat that breaks a frame rule, accepted in the
cycle before the datapath sees CTRL.ABORT or a power-down, no longer also
raises ABORT and sets STATUS.ABORTED. Registers, ports and ID are those of
release 1.2. Its layout is release 1.2's final database with a metal-only
ECO (`eco/release.mk`): a NOR2 and an inverter of the spare unit `lanes_15`
feed the frame error into the AOI21 that gives `abort_raise` (see the plan,
Release 1.3). `make signoff` rebuilds release 1.2's layout from a copy of
the tree whose `rce_core` `eco/release_1_2.patch` turns back into release
1.2's, and a build folder of release 1.2 stands as it is, since the stages'
stamps hash contents. A layout of release 1.3's RTL by the whole flow (build
clean-4857fc3) missed setup by 18.0 to 27.3 ps in its routed ECO and was
stopped.

## Targets and results

Release 1.3 is signed off. Its layout is build eco2-2343445 (see
Releases): `make release-layout` in a clean clone of commit 2343445, with
rel-678cdf0's build folder copied in, kept every stage of release 1.2 and
made the metal-only ECO, the final stage and the GDS. `make signoff
JOBS=12` in the same clone at commit 05594c2 rebuilt nothing of either
layout and ran sign-off, the own checks and the hand-off views side by side
in 98.4 minutes; commit 723f15c, the release, only makes the values that
05594c2 gave the groups the Makefile's defaults. Its `signoff run --record` (run signoff-14, every mode at
every corner, with the check that no cell, base layer or clock tree of
release 1.2 changed) gave SIGNOFF PASS with 29 checks passed, and
`signoff run --release` on the same layout (run release-1.3) passed the
release bars (SIGNOFF PASS, 30 passed). The own checks and the hand-off views passed. The
record is `runs/eco2-2343445.rst`; release 1.2's figures are from build
rel-678cdf0 (signoff-13, record `runs/rel-678cdf0.rst`).

The same layout came again from an empty build folder: `make
release-layout` at commit 1a7e123 ran every stage of release 1.2's layout
and the metal-only ECO in 245.0 minutes, and its final databases' SHA-256
(`0580a28ea00c` for release 1.2's, `a21d4a9fc6ca` for the ECO's) are
those of rel-678cdf0 and eco2-2343445. `make signoff` in the same clone at
commit af2fa3b rebuilt nothing of either layout, and its `signoff run
--record` gave SIGNOFF PASS with 29 checks passed and the figures of
signoff-14 (worst setup +2.9 ps and hold +8.1 ps over every mode and
corner); the own checks and the
hand-off views passed, and every view but the GDS and the SPEF has
signoff-14's checksum; both of those carry their writing dates, and they
were not compared further (build
clean-1a7e123, run signoff-15, record `runs/clean-1a7e123.rst`).

Paths that touch `fakeram_256x128` are timed with its typical-only view and
twice the cell derate (10%), and its power is what its Liberty and the
macro power of the sign-off configuration state. Figures that rest on that
model are marked as estimates (est.).

| Target | Requirement | Release 1.3, eco2-2343445 (signoff-14) | Release 1.2, rel-678cdf0 (signoff-13) |
|---|---|---|---|
| Core clock, setup at SS 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 after routing | registers +2.9 ps (`tap_tready` to `u_core/u_output/tap_tdata[21]`); output budgets +38.5 ps; the paths that the ECO changed +359.9 ps or more | registers +2.8 ps (`tap_tready` to `u_core/u_output/tap_tdata[21]`; -3.3 ps on clean-2e5d133 before the leaf delay, signoff-12); output budgets +38.5 ps |
| Hold at every corner | slack >= 0 | +8.1 ps at FF (into an SRAM, est.), +17.5 ps at TT, +25.0 ps at SS; output hold +35.5 ps at FF | +8.1 ps at FF (into an SRAM, est.), +17.5 ps at TT, +25.0 ps at SS; output hold +35.5 ps at FF |
| Slew and capacitance | Liberty and SDC limits | 0 pins over 320 ps, worst 295.8 ps at SS (`u_core/_6622_/B`); capacitance worst 10.65 fF against 23.04 fF | 0 pins over 320 ps, worst 295.8 ps at SS (`u_core/_6622_/B`); capacitance worst 10.65 fF against 23.04 fF |
| Clock pins | 60 ps slew at TT, port registers within 5% of the period | worst 44.8 ps at TT; `clk` port registers within 38.4, 30.0 and 25.5 ps of the mean at SS, TT and FF against 44.4 ps | worst 44.5 ps at TT; `clk` port registers within 38.4, 30.0 and 25.5 ps of the mean at SS, TT and FF against 44.4 ps |
| Latency, last tone to last tap (LANES = 4, `tap_tready` high) | at most 11,000 cycles | 10,911 cycles (19,763 at LANES = 2 and 7,256 at 8, `make bench-lanes`, run ci-f10a39b) | 10,911 cycles (19,763 at LANES = 2 and 7,256 at 8, `make bench-lanes`) |
| Cells (the specification's estimate) | about 50,000 | release 1.2's cells, two spares wired; 114,307 in the netlist that sign-off compares (`rce_core` from release 1.3's synthesis) | 114,361 after synthesis; the size is set by the function, not padded |
| Cells, sign-off bar | synthesized cells, buffers and ties aside, at most 1.5 times the 100,000 set | 1.0346e5 | 1.0352e5; the 1,300 spare cells are added after synthesis and do not count |
| SLVT share | at most 25% of cells | 21.0%, release 1.2's cells | 21.0% after the routed ECO's flavour rounds (its 33 leaf swaps are RVT) |
| Outline | 4.5:1 strip at 52% starting utilization, die at most 51,313 um2 | release 1.2's outline and cells, cell area 16,463 um2 | die 107.19 x 478.71 um (51,313 um2), core 50,681 um2, cell area 16,463 um2 |
| Static IR drop at 1.25 times the overlap power | under 3% per rail | sign-off: VDD_SW 1.17%, VSS 1.25%, VDD_AON 0.78% (est.); own maps: VDD_SW 2.35%, VDD_AON 1.15%, VSS 2.21% (est.) | sign-off: VDD_SW 1.17%, VSS 1.25%, VDD_AON 0.78% (est.); own maps under the workload: VDD_SW 2.35%, VDD_AON 1.15%, VSS 2.21% (est.) |
| Power under the workload | recorded | 83.0 mW at TT over the overlap window (est.) | 83.0 mW at TT over the overlap window (est.) |
| Testbench on RTL and netlists | every run passes | bench 16 of 16 items (12 runs, the abort and power runs sweep a frame error against the abort and the power-down); gatesim 24 of 24 on the merged and the final netlist | bench 16 of 16 items (12 runs); gatesim 24 of 24; `make bench-lanes` at LANES = 2 and 8 |
| Mutants | 85% of 30 and 70% of 20 caught | 27 of 30, 19 of 20; survivors as before (see Open) | 27 of 30, 19 of 20; survivors as in release 1.1 (see Open) |
| Coverage | lines 90%, branches 90%, toggles 85% | lines 99.6%, branches 99.4%; toggles 92.5% (run ci-723f15c) | lines 99.6%, branches 99.4%; toggles 92.5% (run ci-e07c364) |
| Netlist against synthesis and RTL | equiv and rtl pass | equiv 6 of 6 (12,445 registers, against the merged netlist), rtl 7 of 7 | equiv 6 of 6 (12,445 registers), rtl 7 of 7 (9 of 12,657 register next states on random cycles) |
| Crossings, four-state and scan shift simulations on the final netlist | pass, and fail on planted faults | sign-off crossings pass; own crossing check, four-state power and reset simulations and scan shift (9 chains) pass, each failure case caught | sign-off crossings pass; own crossing check, four-state power and reset simulations and scan shift (9 chains, 12,433 flip-flops, 100 spare flip-flops set apart) pass, each failure case caught |
| UPF against the layout | the project's check passes, and fails on a wrong element | passes (165 clamps); the wrong element is caught | passes (165 clamps); the wrong element is caught |
| Spare cells | about 1% to 2% of the cells, tied, in their domains | 1,300 cells in 100 units, 2 of them used by the ECO; `make check-spares` with the table of used spares passes and catches both planted faults, and the table fails on release 1.2's layout | 1,300 cells in 100 units; `make check-spares` passes and catches both planted faults |
| Routing on M2 to M7 | no overflow, no router violation, sign-off routing | 0 router markers after the ECO's route, 5 nets rerouted; 0 of 126,092 signal nets open; M6 and above unchanged | no overflow; 0 router markers after the routed ECO; 0 of 126,090 signal nets open |
| DRC and LVS | SIGNOFF PASS | drc passes; lvs passes | drc passes; lvs passes |
| Hand-off views | read back within 10 ps of flat timing | 453 port checks within 3.5, 3.8 and 4.3 ps and 183 output hold checks within 3.5, 3.5 and 4.1 ps at SS, TT and FF; 13 of 13 planted faults caught | 453 port checks within 3.5, 3.8 and 4.4 ps and 183 output hold checks within 3.5, 3.5 and 4.1 ps at SS, TT and FF; 13 of 13 planted faults caught |
| Clean layout and sign-off | inside one working session | not met in one piece: release 1.2's layout as in rel-678cdf0, the ECO, final stage, GDS and mask comparison 60.4 minutes, the three sign-off groups 98.4 minutes; the clean flow of release 1.3's RTL (clean-4857fc3) missed setup | not met in one piece: the flow to the GDS 167.8 minutes (clean-2e5d133), the routed ECO to the GDS again 67.8 minutes (rel-678cdf0), the three sign-off groups 75.0 minutes |

## What is closed and what is open

The current layout is build eco2-2343445's, the layout of release 1.3,
signed off by run signoff-14 (commit 05594c2). It is release 1.2's layout
(build rel-678cdf0, signoff-13, commit 850687d) with two spare cells wired
in metal. The RTL was frozen at commit b75b432, with four later changes
whose reasons come from sign-off reports (see the plan, RTL freeze), release
1.2 adds the frame TLAST mode and four mends (see the plan, Release 1.2),
and release 1.3 one more mend (see the plan, Release 1.3).

Closed:
- `make signoff` from an empty build folder runs through from commit
  af2fa3b on (at 723f15c to 1a7e123 it stops in the hand-off views): the
  makes of `handoff.mk` take the calling make's database and settings,
  `make handoff` and `make handoff-check` fail when the manifest names
  another database (`make handoff-fail` sees that check fail on a planted
  manifest), the planted-fault targets print the failure that they expect
  as `<target>: caught: <line>`, and the summary ends with the groups'
  verdict. Build clean-1a7e123 and run signoff-15 (above) ran it from an
  empty build folder: SIGNOFF PASS, 29 passed, and the own checks and
  views passed.
- Release 1.3 RTL: a beat that breaks a frame rule, accepted in the cycle
  before the datapath sees CTRL.ABORT or a power-down, raises FRAME_ERROR
  alone and leaves ABORTED as it was (`abort_raise` leaves out a cycle with
  `frame_error`, DR-32). The abort and power runs sweep such a beat over ten
  steps against the abort and the power-down; both fail on release 1.2's
  RTL at the step one cycle before the one that sees the request (run
  bench-frame-error) and pass on release 1.3's RTL and on its final netlist
  (gatesim of signoff-14).
- Release 1.3 layout: the metal-only ECO on release 1.2's final database
  (`eco/release.mk`, `eco/abort_order.tcl`) wires a NOR2 and an inverter
  of spare unit `lanes_15` and reroutes 5 nets with 0 markers. Sign-off
  (signoff-14) bars any added, removed, moved or resized cell and any
  change to the base layers, clock tree, pins, M8, M9 and their vias
  against release 1.2's database, and proves the final netlist's registers equal to a
  netlist that takes `rce_core` from release 1.3's synthesis.
- Setup at SS on release 1.2's layout: clean-2e5d133 missed it by 3.3 ps
  on `tap_tready` into the output unit's `tap_tdata` registers, whose
  clocks came up to 14.0 ps ahead of the `clk` mean from which the input
  budget counts (signoff-12). The routed ECO now swaps the clock leaf
  buffers of such capture registers to their RVT twins (same footprint, no
  wire change) within the port skew window; 33 leaves in rel-678cdf0, where
  sign-off reads +2.8 ps (signoff-13) and the port registers stay within
  38.4 ps of the mean (limit 44.4 ps). OpenSTA's incremental update read
  -989.5 ps and -1,550.0 ps after such swaps and a clock measurement, so
  the step computes arrivals afresh after each swap (run leaf-probe).
- Release 1.2 RTL: the frame TLAST mode, and the mends of an abort against
  the next frame mark (STATUS.ABORTED, `abort_last`), an abort seen in the
  cycle that classifies a mark (`abort_mark_q`), a mark with TLAST, which
  now clears ABORTED, and the transform round index at LANES = 2. The abort
  and frame error runs sweep the mark against the abort, and `make
  bench-lanes` runs the testbench at LANES = 2 and 8 with their exact
  latencies. Each new check fails on the RTL before the mends (run
  bench-mends). The design review lists the four faults (DR-28 to DR-31).
- Placement repair moves the cells that it adds to their domain's side of
  the boundary before legalization. In build clean-2d608d7, stopped at the
  tree repair, the legalizer had put the always-on output buffer of
  `tone_tready` 232 um south of its row (-469.6 ps).
- `make signoff` starts its three groups from make's own lists; at commit
  27ef1b3 each group ran `make test` instead.
- Specification, interface, design review table, reference model and the
  integration guide.
- Full RTL, bit exact against the model at LANES = 2, 4 and 8, with a testbench of
  twelve runs, mutants and line, branch and toggle coverage above their bars.
- Flow from synthesis to GDS on the frozen outline, with scan chains, both
  power regions and their grids, tie cells and spare cells at placement
  repair, clock trees, routing without overflow, a routed ECO that repairs
  slew (long wires included), setup (clock leaf delay of early capture
  registers on input paths, flavour swaps and sizing) and hold on
  the extracted wires, fill and the final views.
- Spare cells for metal-only changes: 100 units of 13 cells (1,300 cells,
  147.26 um2, 0.29% of the core) in six switched groups over the ingress,
  both smoothers, the lanes, the crossbar and the output unit, and one
  always-on group beside the controller and the clamps. Their flip-flops
  are clock tree leaves, every input is tied to its unit's tie cell, and all
  are dont_touch. `make check-spares` lists them and fails on a spare with
  a floating input or outside its region (both planted, both caught).
- Tree-stage leftovers: the clock gate move removes a buffer that it leaves
  without a load (`u_core/delaybuf_20_clk` in clean-e90ddf2 and clean-ea7d6ec), and the tree
  repair fails on any clock tree cell that drives nothing
  (`check-flow-faults` plants one). The routed sessions open through
  `late.tcl`, and the final stage reports func, shift and off mode, as
  `make compare-timing` does. The flow's own mode (test controls free) is
  not reported: beyond the three modes it times scan shift at the
  functional clock, which shift mode times at its 100 MHz, and paths from
  `test_mode`, which is held for a whole test.
- The sign-off groups run as three makes with their own job slots; peak
  memory 16.7 GB for sign-off, 2.6 GB for the own checks and 6.3 GB for
  the views, 25.6 GB together at most (clean-e90ddf2; 16.2, 2.6 and 6.3 GB
  in clean-ea7d6ec).
- Timing views with early arcs: each corner has a late view and an early
  (`_min`) view whose output arcs come from the shortest paths, and
  `make handoff-check` compares output hold with flat timing within 10 ps
  (run views on clean-698f630's layout: from up to 165.0 ps optimistic to
  within 3.2 ps; clean-ea7d6ec: within 2.6, 2.8 and 3.2 ps at SS, TT and
  FF, 13 planted faults caught).
- The abort run of the bench holds the abort latency to the interface's
  four clk edges, which catches a former mutant survivor (run
  mutants-abort: 27 of 30 and 19 of 20).
- Synthesis gives one netlist from any checkout, but for Yosys's `src`
  attributes, which name the synthesis folder: the netlists of clean-ea7d6ec,
  clean-e90ddf2 and clean-698f630 are equal with that name masked. Each clean build's
  record gives the netlist's SHA-256.
- The routed ECO restarts in a new session when its router stops on
  DRT-1231 (a pin without access points), with that pin's net destroyed
  from the start; clean-ea7d6ec needed two restarts in its first round and
  routed clean in its third session.
- Slew on the routed ECO's own route: each ECO round is extracted by a
  check session, and while any signal pin is over 310 ps at SS another
  round repairs and routes from that round's database. In clean-ea7d6ec
  the first round left the three pins that failed signoff-10 (worst 338.0
  ps); the second added six cells, rerouted 14 nets with 0 markers and
  left none over 310 ps (worst 304.5 ps, as sign-off reads).
- Spare flip-flops on the clock trees: the clock report prints each clock
  without its spares. `aclk` reads 82.4 ps of skew at SS with its four
  spares and 6.6 ps without (run clock-report-ea7d6ec). The spread is one
  always-on spare, `spare_aon_00_flop`, placed by the clamps about 215 um
  south of the controller and clocked at 573.3 ps through one repeater. A
  spare carries no data path until an ECO uses it, so no timing check sees
  this skew, and an ECO that wires that flip-flop must time it with its own
  latency.
- `make compare-timing` ran after signoff-14: in func and off mode the
  ten worst endpoints of each side agree within 1.2 ps for setup (flow
  +4.0 ps, sign-off +2.9 ps on `tap_tdata[21]`) and 0.0 ps for hold; in
  shift mode 16 of sign-off's 30 listed hold endpoints have no path in the
  flow's session, as on release 1.2's layout, and the rest agree within
  2.4 ps.
- `make compare-timing` ran after signoff-13: in func and off mode the
  ten worst endpoints of each side agree within 1.2 ps for setup (flow
  +4.0 ps, sign-off +2.8 ps on `tap_tdata[21]`) and 0.0 ps for hold; in
  shift mode 15 of sign-off's 20 worst hold endpoints have no path in the
  flow's session, for the clock gate reason below.
- `make compare-timing` ran after signoff-11: in func and off mode every
  listed endpoint of either tool is within 0.4 ps for setup and 0.1 ps for
  hold. In shift mode 8 of sign-off's 20 worst hold endpoints are untimed
  in the flow's OpenSTA session, since no clock edge passes a clock gate
  whose SE input `test_mode` holds at 1; sign-off times them (worst +32.5
  ps at SS).
- CI from a clean clone with an empty home: 14.6 minutes at commit 9891da7
  (run ci-9891da7, beside a routed ECO session), 14.0 minutes at 5a2a91d
  (run ci-5a2a91d), 10.8 minutes at f8a4177 (run ci-f8a4177) and 9.7
  minutes at 16357a1 (run ci-16357a1), against the aim of 20.
- Release 1.0 (release-1.0): SIGNOFF PASS with the release bars on route-5's
  layout. Release 1.1 (release-1.1): SIGNOFF PASS with the release bars on
  clean-ea7d6ec's layout.
- Release 1.2 (release-1.2): SIGNOFF PASS with the release bars on
  rel-678cdf0's layout.
- Release 1.3 (release-1.3): SIGNOFF PASS with the release bars on
  eco2-2343445's layout (30 passed, record 18 of 18, goals 6 of 6).

Open:
- The layout of release 1.3's RTL by the whole flow misses setup: build
  clean-4857fc3 reached -27.3 ps after the routed ECO's flavour rounds and
  -18.0 ps after its sizing, on the paths from `tap_tready` into the output
  unit's `tap_tdata` registers (13 cells, 360 ps of input budget), where
  release 1.2's layout keeps 4.0 ps in the flow. A small change to the
  netlist moves that margin by tens of picoseconds, so the next change
  that needs a new layout needs a shallower `tap_tready` cone or more
  budget first. The ingress's `sample_q` registers also sit 90 to 130 um
  from their `tone_tdata` pins in both layouts.
- Release 1.3's layout rests on the flow scripts as they stand: a change
  to any flow script that release 1.2's stages read changes the copy that
  `eco/release.mk` makes and makes make rebuild release 1.2's layout from
  that stage, which need not give the same layout. The layout and
  sign-off from an empty build folder ran as two makes in one clone,
  `make release-layout` at 1a7e123 and `make signoff` at af2fa3b (build
  clean-1a7e123), not as one `make signoff` of one commit.
- The routed ECO's leaf delay works around wrong worst slack figures of
  OpenSTA's incremental update after clock buffer swaps and a clock
  measurement (-989.5 and -1,550.0 ps); the cause was not found, and the
  full update after each swap added about 8 minutes to the measuring
  session.
- `eco/spare_eco.tcl` and `eco/spare_eco_apply.tcl` repeat most of
  `eco/frame_tlast.tcl` and `eco/frame_tlast_apply.tcl`, which stay as
  they ran at commit 819e1ab, and the driver's restart on DRT-1231 repeats
  the routed ECO's in `flow/scripts/5_3_eco.tcl`. One procedure could
  serve both; changing the routed ECO's script would change release 1.2's
  stamps (see above).
- The integration guide gives release 1.3's figures in every table that
  comes from a final layout (run signoff-14's make and clock-report-eco2).
  Three of its statements rest on older builds and were not traced to a
  file of this layout: the place of `spare_aon_00_flop` by the clamps
  (release 1.1's record), the split of the switched spare flip-flops
  between the domain clock and the gated clocks (63 and 33, given for
  clean-e90ddf2, with no file or record behind it) and the 165.0 ps by
  which the late view overstated output hold (clean-698f630's record).
- Four mutant survivors have no test: an unreset smoother after `rst_n`,
  the second smoother's inverted `done`, the controller's clock enable held
  at 1 while `test_mode` is high, and the scan clamp gate's `test_mode`
  stuck at 0. Sign-off's bench rules allow no look inside the design, so
  `make prove-mutants` proves them equivalent to the RTL at the ports, one
  proof at a time within 600 s (run proofs2, 150 s). Three are proved: the
  scan clamp gate mutant (5 s), the clock enable mutant (17 s) under the
  interface rule that power-up is complete before `test_mode` rises, and
  the inverted `done` (48 s) under a smoother lock-step invariant that the
  target first proves by k-induction on each copy from a domain reset. The
  unreset smoother is not proved: its smoothers differ from the RTL's
  until the next start, and the invariant that bounds the orphan pass
  against the next frame (502 against 519 cycles) is not written, and a
  two-copy k-induction of the smoother did not finish in 900 s (run
  proofs3). `make prove-mutants` fails on it, a listed miss. `make
  prove-mutants-fail` (107 s) sees the proof fail on the caught `abort_q`
  mutant, on the clock enable mutant without its rule, and the RTL's
  invariant fail on the `done` mutant.
- The routed ECO allows four router sessions a round; clean-ea7d6ec used
  three in its first round and one in its second.
  DRT-1231 stops on SE pins of untouched flip-flops are not understood.
- The raw SHA-256 of the synthesized netlist follows the checkout's path
  through the `src` attributes; a checksum with the folder name masked is
  given in the record, not written by the build.
- In clean-67c43ac the routed ECO put two delay cells at
  `u_core/sample_q[9]`, its second round reading -12.1 ps after the first;
  why was not found. clean-698f630, clean-e90ddf2 and clean-ea7d6ec needed no
  delay cell.
- The routed ECO's check session (`5_3_eco_check.tcl`) walks every signal
  pin with the same slew filter as `wire_slew_nets` in
  `5_3_eco_cells.tcl`. One procedure could serve both; the change waits
  for the next change to the flow, since only a routed ECO run can verify
  it.
- A spare that a later metal-only change uses will read as loaded or
  untied in `make check-spares` until the check is told of it. The check
  and the placement repair read one table of spares (`settings.tcl`, commit
  5a2a91d).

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
--only lock,design,bench,coverage,mutants`), the testbench at LANES = 2 and 8
(`make bench-lanes`, which holds each to its exact latency) and toggle
coverage with its failure case. The flow group runs synthesis and the flow through global
placement and scan stitching (`3_2_scan`), where each stage stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro,
an unconnected supply pin or a grid shape joined to nothing
(`check-flow-faults` plants each of these once, with an escaped name for the
routed ECO's check, an SDC read before a routed session's extracted wires
and a clock buffer without a load). On that database it then runs the floorplan and scan
check, the UPF check (`check-upf-placed`) and `signoff run --early`, each
with its failure case, and the SPEF comparison's failure case. A CI run of
commit e07c364 took 17.7 minutes from a clean clone with an empty home,
alone on the machine (run ci-e07c364), against an aim of 20, and one of
commit 850687d 28.8 minutes beside the release run of release 1.2 and the
clock report (run ci-850687d), and one of commit 723f15c 26.5 minutes
beside the release run of release 1.3 and its clock report (run
ci-723f15c), one of commit a4ac53f 22.2 minutes with the machine
otherwise idle but for a short spare check (run ci-a4ac53f), and one of
commit af2fa3b 17.8 minutes beside the synthesis and placement stages of
clean-1a7e123 (run ci-af2fa3b), and one of commit 61e8ca6 21.0 minutes
alone on the machine (run ci-61e8ca6), over the aim.

`make signoff` builds release 1.3's layout (`make release-layout`, in
`eco/release.mk`): release 1.2's layout by the whole flow (placement repair
with the tie and spare cells, clock trees, routing, the routed ECO, fill,
the final views and the GDS) in `build/base/`, from a copy of the tree
whose RTL `eco/release_1_2.patch` turns back into release 1.2's, then the
metal-only ECO, its final stage, its GDS and the list of changed masks in
`build/release/`. It then runs three groups side by side on that layout,
each a make of its own with its own job slots and its log in
`build/signoff/logs/`:

- the whole sign-off, `signoff run signoff/umbrine_rce_eco2.toml --record`
  on `JOBS` threads, which writes its figures to `runs/signoff.csv`, followed by `make compare-timing`,
  which lists the flow's and sign-off's ten worst endpoints of each side
  together in func, shift and off mode;
- the project's own checks on the final layout, on `OWN_JOBS` (2) slots:
  `make netlist-checks` (the crossing check on the database and the
  netlist, the four-state power and reset simulations and the scan shift
  simulation, each with its planted fault), `make check-upf`, `make
  pin-map` and `make check-spares` (with `eco/abort_order_spares.tsv`, the
  spares that the ECO uses), with their failure cases, and the same table on
  release 1.2's layout, where it must fail;
- the static IR maps under the workload (`make ir-final`, writing
  `runs/ir_final_*.png`) and then the hand-off views (below), whose
  sessions run four at a time.

The release bars are then judged by `signoff run
signoff/umbrine_rce_eco2.toml --release --out build/signoff/release`, after `make signoff` has ended: the
two sign-off runs side by side do not fit in 47 GB (signoff-6).

Results go to `build/`, which can be a link to a cache folder. The flow's
stages run on 8 threads and the detailed routes on 14 (`FLOW_THREADS`,
`ROUTE_THREADS`). A stage reruns only when the content of its scripts or of
the database before it changes. Synthesis runs on a copy of `rtl/` and
`flow/` under `/tmp/umbrine_rce_synth_*` (removed afterwards) with an empty
HOME, and writes the netlist's SHA-256 beside it (`1_synth.v.sha256`). With
`JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14` on this 15-core machine, `make
signoff` from an empty build took 174.2 minutes (run clean-ea7d6ec), of which
the detailed route and the routed ECO, with its second round, took 86
minutes. Release 1.3's layout from an empty build folder
(`make release-layout`, build clean-1a7e123) took 245.0 minutes, and `make
signoff JOBS=12` on it 97.4 minutes (run signoff-15). The summary of `make
signoff` ends with `signoff: every group passed` or with the groups that
failed.

## Hand-off views

`make handoff` writes the views for chip integration into `build/handoff/`
from release 1.3's final database (`build/release/flow/db/6_final.odb`), and `make handoff-check` reads them back (LEF and
Liberty into OpenROAD, the netlist linked against them, the GDS top cell and
size in KLayout, and the late and early Liberty port arcs against flat
timing at each corner); `make handoff-fail` damages each view once and must
see it caught.
`build/handoff/manifest.txt` gives the size and SHA-256 of every view;
those of release 1.0 are in `runs/release-1.0.rst`, those of release 1.1
in `runs/clean-ea7d6ec.rst`, those of release 1.2 in
`runs/rel-678cdf0.rst` and those of release 1.3 in
`runs/eco2-2343445.rst`. The manifest's first line names the database
that the views are made from, with its SHA-256. `make handoff` and `make
handoff-check` fail when it names another database than the make's own
(views that are newer than another database are not made again; `make
handoff-clean` removes them), and `make handoff-fail` sees that check fail
on a manifest that names another database.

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
