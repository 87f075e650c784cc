==========================================================================
Clean build of commit 67c43ac, continued at commits 558ba5a and 152cd76
==========================================================================

Build clean-67c43ac is a clean clone of commit 67c43ac with an empty build
folder (``/var/cache/umbrine-build/clean-67c43ac`` on the build machine).
No database, report or view was copied into it. It took two ``make
signoff JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14`` runs:

1. At commit 67c43ac, from 18:53 UTC on 2026-12-27: synthesis to the
   detailed route, whose closing report now ran through (594 escaped names
   cleaned, setup -15.1 ps and hold -56.3 ps before the routed ECO). The
   routed ECO then stopped in its detailed route, 20% into the first pass,
   with DRT-1231 on the SE pin of ``u_core/u_output/buffer_data[0][92]``,
   a flip-flop whose net the ECO had not touched (stage time 1,147 s).
   ``make signoff`` ended there, after 8,834 s.
2. The clone was moved to commit 558ba5a (``git pull``), which reroutes the
   nets of such pins and sizes the setup paths that the routed ECO's swaps
   leave under their target, and ``make signoff`` was started again at
   21:26.

A third ``make signoff``, at commit 152cd76 on 2026-12-28, reran the
routed ECO and what follows it (section "The third make signoff" below).

So a clean ``make signoff`` did not run in one piece in this session
either. The build did not reproduce the release build's layout:
synthesis gave another netlist from the same RTL, and the cause was found
in this session (next section). Commit 8ade94a holds synthesis's inputs
fixed so that every checkout gives this build's netlist, and commit
3b28de1 drops seven of the stages' grid checks without changing a
database.

Synthesis followed the checkout's folder and HOME
-------------------------------------------------

Commit 67c43ac changed no synthesis input since the release build
(f16b2f1 to 9a7f899), yet its ``1_synth.v`` had 114,727 cells against the
release build's 112,582: the twiddle multipliers mapped to 2,206 cells
each rather than 2,043. The logs of both syntheses are the same line for
line but for ABC's run time, and the canonical RTLIL that feeds the mapping
is the same once the source paths are set aside. Run synth-env repeated
synthesis (``make synth FLOW_THREADS=8``, one core, about 8 minutes each)
at commit 67c43ac in fresh clones, changing one thing at a time. Netlists
are named by the SHA-256 of ``1_synth.v`` with the clone's path replaced by
one string.

.. list-table::
   :header-rows: 1

   * - Clone folder name (characters)
     - HOME
     - Runs
     - Netlist
   * - 13
     - ``/root``
     - 4 (this build and three more, one of them with the C library's
       AVX, AVX2, AVX-512 and FMA code paths turned off)
     - 8134ca97 (114,727 cells; this build's)
   * - 13
     - ``/root``, with one more variable of 100 characters
     - 1
     - 8134ca97
   * - 13
     - ``/rooo`` (no such folder), or empty
     - 2
     - 8134ca97
   * - 13
     - an empty folder made by ``mktemp -d``
     - 3
     - 6e022e63 (112,582 cells; the release build's and route-4's)
   * - 13
     - unset
     - 1
     - 6633a779
   * - 2
     - ``/root``
     - 1
     - 7efaee5f
   * - 8
     - ``/root``
     - 1
     - c166b9e0 (the CI rehearsal ci-d99dea4's, 10 characters with an
       empty home)
   * - 39
     - ``/root``
     - 1
     - 412f4e68

Each setting gave the same netlist on every repeat, and the settings gave
six netlists in all. Four folder names of 13 characters with different text
gave one netlist, so the length of the strings that Yosys and ABC hold
counts, not their text. The release build (clone folder of 13 characters)
and route-4 (built in the project's own folder) both gave 6e022e63 in
earlier sessions, whose HOME is not recorded; in this session a folder of
13 characters with HOME ``/root`` gives 8134ca97. How the lengths reach
the mapping (the order of objects in memory, say) was not traced.

Commit 8ade94a runs synthesis with an empty HOME, TMPDIR ``/tmp``, a copy
of ``rtl/`` and ``flow/`` and a link to the platform's work folder under
``/tmp/umbrine_rce_synth_`` and 15 characters of the checkout path's
SHA-256: 38 characters, the length of this build's root. A first version
that fixed only HOME and the ABC constraint file's folder left the three
netlists of three folder lengths as they were; one with links in place of
the copy did too, since the Verilog reader resolves links. With the copy,
three clones of 8ade94a's tree (folder names of 2, 37 and 6 characters;
HOME ``/root``, an empty folder and unset; ``make synth`` and ``make -j 4
--output-sync=line synth JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14``) gave
one netlist, equal to this build's line for line once the source path text
is set aside, and the floorplan stage wrote from it a database with the
same SHA-256 as this build's ``2_1_floorplan.odb``. All of that ran in one
session on one machine; whether a later session or another machine gives
the same netlist is not known, and the earlier sessions' settings that gave
6e022e63 are not known either.

Grid checks in seven stages fewer
---------------------------------

``check_power_grid`` took 2 to 4 minutes in every stage (the pin stage's:
144 s, with the cells still unplaced; detailed placement's: 140 s).
Commit 3b28de1 keeps it where the grid is made (2_5), where cells are
legalised or added for good (3_4, 4_2, 5_3) and in the final stage, and
drops it from the pin, global placement, scan, placement repair, tree,
global route and fill stages, which check only their cells' supply nets.
Run checks-verify reran those seven stages with the new scripts from the
release build's input databases at the same thread count (8): each wrote a
database with the same SHA-256 as the release build's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds, release build
     - Seconds, checks-verify
   * - pins (2_6)
     - 261
     - 30
   * - global placement (3_1)
     - 206
     - 121
   * - scan (3_2)
     - 37
     - 32
   * - placement repair (3_3)
     - 1,312
     - 1,059
   * - clock trees (4_1)
     - 572
     - 279
   * - global route (5_1)
     - 1,158
     - 747
   * - fill (5_4)
     - 455
     - 181

Part of each gap is load: the release build's stages shared the machine
with other runs, and checks-verify shared it with this build. A planted
VDD_AON shape joined to nothing (fault ``grid`` of ``make
check-flow-faults``) stops the remaining grid check (PSM-0069).

The second ``make signoff``
---------------------------

At commit 558ba5a the content stamps reran synthesis (its inputs now
include the fixed-length folder), the floorplan stage (the netlist's
source path text changed) and the seven stages whose scripts lost their
grid check. The netlist differs from the first run's only in its source
path text, and every one of the stages wrote a database with the same
SHA-256 as the first run's, so the stages after each were not rerun: 2_2 to 2_5 after the
floorplan, detailed placement after the placement repair, the tree repair
after the tree and the detailed route after the global route. The clone was
moved on to commit 6d3900d at 21:43, during the global route; only the
routed ECO's script differs, and the routed ECO started after the move.

The routed ECO at commit 6d3900d: the measuring session swapped 60 cells
to SLVT on setup misses and 9 to RVT on hold misses (setup +1.1 ps, hold
-14.4 ps on the extracted wires, in the flow's func mode); 269 buffers
behind tie cells gave way to 1,040 tie cells (12 left where they drive a
port); slew repair resized 10 cells and added 46 buffers on 37 nets; the
new sizing step upsized 5 cells, with SLVT masters free for it (+8.8 ps,
the SLVT count unchanged); hold repair added 153 delay cells and left no
endpoint for the delay-cell rounds. The first route attempt stopped on
DRT-1231 at the same pin as in the first ``make signoff``. The stage
rerouted that pin's net (``net1643``) and routed again; that attempt
started from 31,804 markers, as many as the detailed route's own first
pass (31,813), and reached 0 after 8 passes in 39.5 minutes, so it rerouted
the whole design rather than the ECO's 1,463 nets (route-5's ECO route
started from 1,258 markers and took 18 minutes). Why the failed attempt
left the router with the whole design to route was not traced. The stage
took 4,055 s (peak 25.5 GB). On the final database and its extraction, the
flow's own timing (a scratch session that opens it as
``scripts/compare_timing.tcl`` does: func mode, the SPEF read at both
corners) read setup +3.5 ps at the output port ``tap_tdata[71]`` and hold
+9.7 ps.

Stage times
-----------

Wall time of each stage at its pinned thread count (8; 14 for the detailed
routes), from the stage logs. The first column is the first ``make
signoff`` (commit 67c43ac); the second is the second one, which reran only
what the table shows. Other runs shared the machine all along (the
synthesis experiments, checks-verify, the CI rehearsal and the routed ECO's
test session), so these times are upper bounds for a machine of one's own.

.. list-table::
   :header-rows: 1

   * - Stage
     - First run (s)
     - Second run (s)
   * - synthesis (1_synth)
     - 413
     - 413
   * - floorplan, macros, domains, taps (2_1 to 2_4)
     - 99
     - 26 (2_1 only)
   * - grid (2_5)
     - 258
     - 
   * - pins (2_6)
     - 196
     - 31
   * - global placement (3_1) and scan (3_2)
     - 169
     - 149
   * - placement repair (3_3)
     - 228
     - 164
   * - detailed placement (3_4)
     - 247
     - 
   * - clock trees (4_1)
     - 391
     - 184
   * - tree repair (4_2)
     - 1,103
     - 
   * - global route (5_1)
     - 932
     - 623
   * - detailed route (5_2), with its closing report
     - 3,642 (45 min in the router's 8 passes; peak 22.0 GB)
     - 
   * - routed ECO (5_3)
     - 1,147 (stopped on DRT-1231)
     - 4,055 (with the whole-design reroute; peak 25.5 GB)
   * - fill (5_4)
     - 
     - 139
   * - final views and extraction (6_final)
     - 
     - 673
   * - GDS merge
     - 
     - 27

At HEAD the stages add up to 11,811 s (3.3 h) when each is counted once
with the second run's time where it has one, the routed ECO included with
its whole-design reroute. Without that reroute, the routed ECO took about
2,400 s in route-5 and the release build, which would bring the flow to
about 2.8 h.

Sign-off (signoff-7) and the own groups
---------------------------------------

The second ``make signoff`` ended at 00:24 UTC on 2026-12-28 after 10,678
s; its sign-off groups ran for 70 minutes after the GDS (23:14). The lock
was compared (a link to the locked files sits beside the clone).

signoff-7, the whole ``signoff run --record -j 10``: SIGNOFF FAIL, 25
checks passed, three failed, five not applicable (frozen, antenna,
rebuilt, levels, faults), record not compared (it wrote
``runs/signoff.csv``, committed from this run).

- slack, 53 of 54 items: output budgets at SS in func and off, -14.5 ps
  from ``u_aon/dom_clamp_n`` through the tap clamps to ``tap_tdata[71]``,
  77 of 182 outputs missing by 0.493 ns in all. Register paths pass
  (+25.3 ps at SS into ``u_core/u_output/tap_tdata[42]``); hold passes at
  every corner, by +1.2 ps at FF (``tone_tdata[9]`` to
  ``u_core/sample_q[9]``).
- electrical, 10 of 19: slew over 320 ps on 20 pins at SS (worst 427.7 ps
  at ``u_core/u_crossbar/_5489_/B``) and 7 at TT and FF, in every mode;
  capacitance passes.
- clocks, 15 of 24: clock pin slew at TT over 60 ps on 25 of 12,429 pins
  (worst 106.8 ps at ``u_core/g_ingress[3].u_ingress/hold_sample[9]``),
  and 48, 16 and 8 of 517 ``clk`` port registers farther than 44.4 ps
  from the mean at SS, TT and FF (worst 73.5 ps at
  ``u_core/shift_q[3]``); ``aclk`` passes.

Route-5's layout, whose routed ECO rerouted only its own nets, passed all
three checks (signoff-5, release-1.0). Here the routed ECO's second route
attempt rerouted every net, the clock tree's with them, which is the
likely cause of the clock and slew misses; the output budget miss runs
through the clamps from the clamp enable, whose wires were rerouted too.
The failing output path starts at ``dom_clamp_n``, a register on
``aclk``, and runs through an inverter, three BUFx16f wire buffers (one of
them 125.8 ps), a slew buffer with 64 loads and the tap clamp's AND2 to the
``clk`` output budget of ``tap_tdata[71]``. The flow's own timing read
+3.5 ps at that output, so it does not time this path as sign-off does;
why was not found. None of the three misses was traced
further in this session. The flow's own
timing of the final database read +3.5 ps at ``tap_tdata[71]``, against
sign-off's -14.5 ps through ``dom_clamp_n``; ``make compare-timing`` did
not follow the failed sign-off and was started by hand afterwards.

Figures of the checks that passed: power 83.07 mW at TT; sign-off IR drop
VDD_SW 1.18%, VSS 1.20%, VDD_AON 0.69%; size 1.0381e5 cells (buffers and
ties aside) of 114,734 synthesized; cell area 16,350.7 um2; wire 851,390
um; routing 0 of 126,549 nets open, 0 violations; drc (258 rules) and lvs
pass; equiv 6 of 6, rtl 7 of 7; bench 15 of 15, gatesim 22 of 22;
mutants 26 of 30 and 19 of 20; lines 99.6%, branches 99.4%.

The project's own groups on the final layout:

- crossing check on the database and the netlist: passes (164 clamps, all
  on signals from the switched domain; 124,677 cells of ``u_core`` on
  VDD_SW outside the always-on region; 987 cells on always-on nets inside
  it); both planted faults caught on each;
- four-state simulations of the final netlist: power-down in idle (409.4
  ns), in a tap packet (5,455.7 ns), in the transform (1,746.2 ns) and with
  a frame waiting (719.1 ns), with 125,361 switched nets forced unknown and
  12,398 registers, latches and SRAMs set unknown; resets (87.2 ns); scan
  shift through 9 chains, 1,742 cycles (17,466.6 ns); every planted fault
  caught;
- check-upf and pin-map pass, each failure case caught; the pin map's two
  tables equal those in the integration guide line for line;
- ``make ir-final``: VDD_SW 14.65 mV (2.33%), VDD_AON 6.47 mV (1.03%), VSS
  15.74 mV (2.50%), every rail under 3%; the maps are committed as
  ``runs/ir_final_*.png``; the foreign activity file refused;
- the hand-off views, their read-back and their planted faults did not
  run: ``make signoff`` stops once a group fails.

``runs/route.png`` was drawn from this build's final database (``make
route-picture`` in the clone).

The third make signoff (commit 152cd76)
---------------------------------------

signoff-7's three misses were traced in the next session, on this build's
databases, before anything was rerun:

- Output budgets (run ref-order). The SDC's port budgets refer to the
  register whose clock arrival is nearest the clock's mean at the moment
  the SDC is read (``at_mean_arrival`` of the sign-off installation). The
  flow's routed sessions read the SDC before the extracted wires, so the
  register was chosen on estimated wires:
  ``u_core/g_smoother[1].u_smoother/read_word[12]``, whose extracted
  arrival at the slow corner is 456.8 ps against a mean of 440.75 ps. The
  flow's output budgets were therefore 16.0 ps looser than sign-off's, and
  it read +3.5 ps at ``tap_tdata[71]`` where sign-off read -14.5 ps. A
  scratch session that reads the same final database and SPEF first and
  the SDC last chose ``first_factor[0][1]`` (0.0 ps from the mean at both
  corners) and read -15.0 ps on that path, arrival 990.86 ps in both.
- Slew. The crossbar pins over 320 ps were in the flow's own reports from
  the tree repair on (36 pins at 4_2, 379 ps after the detailed route,
  427.7 ps at sign-off after the whole-design reroute). Their nets are a
  BUFx2 driving ten AND3 gates, three beside it and seven 155 um along the
  strip, and AO21x1 gates driving one load 76 to 82 um away. The drivers'
  own pins meet the limit, and ``repair_design`` judges a net by its driver
  (on the tree repair's database it found 1 slew violation where the
  report lists 36), so the far pins were never repaired.
- Clock bars. The project's clock report on the detailed route's database
  and SPEF (run clock-report-5_2, before any ECO) already gave 48 and 16
  port registers outside the window at SS and TT and a tree pin at 105.0
  ps at TT; the tree repair's database on estimated wires gave 48 and 16,
  and 49 register clock pins over 60 ps at TT. So the tree stages made
  them, not the ECO's reroute, as signoff/pending had said (see "Clock
  trees" below).

Commit 152cd76 changed the routed ECO: each of its sessions on the routed
database reads the SDC after the extracted wires (``routed.tcl``); a stop
of the router on DRT-1231 ends the ECO session, and a new one destroys the
named pin's net along with the ECO's own before it routes; nets whose far
loads exceed 310 ps get buffers along the wire (``repair_wire_slews``).
The final timing report moved into a session of its own for the same
reason. The clone was pulled to 152cd76 and ``make signoff
JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14`` started at 01:31 UTC.

- Synthesis reran (its make file's content had changed at d95203a) and
  gave the same netlist, so nothing up to the detailed route reran; 411 s.
- Routed ECO, 3,179 s (peak 25.8 GB). The measuring session, now with the
  budgets of the extracted wires, swapped 213 cells to SLVT on setup misses
  and 14 to RVT on hold misses (setup +19.7 ps, hold -29.4 ps in func
  mode). The ECO session replaced 269 tie buffers by 1,040 tie cells,
  repaired slew on 37 nets (46 buffers), split 3 crossbar nets (7 buffers,
  none left over 310 ps), found no setup path under the sizing target, and
  added 153 hold buffers and two delay cells at ``u_core/sample_q[9]``
  (the second round read -12.1 ps there after the first cell; not
  explained). 1,258 cells changed and 1,467 nets were rerouted. The first
  session stopped on DRT-1231 at the same pin as before
  (``u_core/u_output/buffer_data[0][92]`` SE) about 9 minutes into its
  route; the second destroyed that pin's net too and routed: 1,698 markers
  after the first pass, 0 after the fifth, 18.5 minutes in the router.
  SLVT share 20.8%.
- Fill 147 s; final views 806 s (its timing session reads the SDC after
  the extraction, about 2 minutes more); GDS merge under a minute.
- The flow's final timing (flow mode): setup +20.8 ps at
  ``u_core/u_output/tap_tdata[81]``; hold -60.3 ps, on three paths from
  the ``test_mode`` port into the controller's ``aclk`` registers, which
  the flow's own mode leaves free and which every sign-off mode holds
  constant (so no sign-off mode times them). The routed ECO times in func
  mode and does not see them either.
- ``make signoff`` ended at 04:13 after 9,744 s: sign-off failed, so make
  stopped there; the own groups and the hand-off ran to the end beside it.

signoff-8, the whole ``signoff run --record -j 10`` of that make:
SIGNOFF FAIL, 25 checks passed; slack and electrical failed only on
their pending rows, which sign-off named stale ("nothing fails under the
pending row ... remove the row"); clocks open (failing items under their
pending rows); lock compared; record not applicable (it wrote
``runs/signoff.csv``, committed from this run).

- slack, every mode and corner: register setup +21.3 ps at SS
  (``tap_tready`` to ``u_core/u_output/tap_tdata[81]``); output budgets
  +33.2 ps at SS (``dom_clamp_n`` to ``tap_tdata[120]``), against -14.5
  ps in signoff-7; hold +29.5 ps at SS, +19.2 ps at TT and +9.4 ps at FF
  (``u_core/g_ingress[2].u_ingress/request_data[122]``), against +1.2 ps
  at FF in signoff-7; output hold +36.3 ps at FF.
- electrical: 0 pins over the slew limit at any corner (worst 315.5 ps at
  SS at ``u_core/_5817_/B``), against 20 in signoff-7; capacitance passes.
- clocks: 30 of 12,429 clock pins over 60 ps at TT (worst 107.8 ps at
  ``u_core/g_ingress[3].u_ingress/hold_sample[9]``); 48, 16 and 13 of 517
  ``clk`` port registers beyond 44.4 ps at SS, TT and FF (worst 74.1 ps at
  ``u_core/shift_q[9]``); ``aclk`` passes.
- Passed: power 83.06 mW at TT; sign-off IR drop VDD_SW 1.18%, VSS 1.20%,
  VDD_AON 0.69%; size 1.0381e5 cells; cell area 16,351.1 um2; wire 851,543
  um; routing 0 of 126,558 nets open, 0 violations; drc (258 rules) and
  lvs pass; equiv 6 of 6, rtl 7 of 7 (9 of 12,651 register next states on
  random cycles); bench 15 of 15, gatesim 22 of 22; mutants 26 of 30 and
  19 of 20; lines 99.6%, branches 99.4%; latency 10,911 cycles.

``make compare-timing`` on signoff-8 (run by hand, since make stopped at
the failed sign-off): the ten worst setup endpoints at SS are the same on
both sides and in the same order (tap data registers from ``tap_tready``),
the flow 0.5 ps worse on each (20.8 against 21.3 ps); the ten worst hold
endpoints at FF and at SS are the same, with equal slacks (9.4 ps at FF).
So the flow and sign-off now agree on the paths that bind.

The project's own groups on this layout, from the same make: crossing
check on database and netlist pass (164 clamps, 124,686 cells of
``u_core``, 987 cells on always-on nets), every planted fault caught;
four-state power-down in idle, in a tap packet, in the transform and with
a frame waiting (409.4, 5,455.7, 1,746.2 and 719.1 ns), resets (87.2 ns)
and scan shift (9 chains, 1,742 cycles, 17,466.6 ns) pass, each planted
fault caught; check-upf passes (164 clamps; the wrong element caught);
pin-map passes (375 ports, both faults caught); ``make ir-final``: VDD_SW
14.65 mV (2.33%), VDD_AON 1.03%, VSS 2.50%, the foreign activity refused.
The hand-off views were built and read back: every view check passes
(timing views within 10 ps of the flat layout at each corner, output hold
up to 190.8 ps optimistic at SS as listed), and all 12 planted faults
are caught. ``runs/route.png`` is this layout (``make route-picture`` in
the clone).

Clock trees (run tree-split)
----------------------------

The clock misses come from the tree stages, so they were worked on the
detailed placement's database of this build in scratch folders, judging
at the tree repair with the project's clock report extended by a count of
register clock pins over 60 ps (one corner per session, estimated wires).
On this build the tree repair's estimates matched the detailed route's
extraction for the port registers (48 and 16 outside at SS and TT both
ways) and overstated the clock pin slew (49 pins at TT against sign-off's
25 to 30).

- The tree builder puts the 57 clock gates on a tree of their own
  (CTS-0011, "for macros") and leaves leaf nets of 90 to 200 um under
  BUFx24 drivers, the largest size, both on that tree and in the gated
  trees of the ingress units and the crossbar; 31 drivers stay over the
  limit after sizing. Splitting such a net with a copy of the driver fed
  from the driver's input (same depth) cleared the register pins but left
  335 ps of slew on one copy's input wire. A repeater of the driver's
  master midway to the far loads, driven by the driver's net, left no
  register clock pin over 60 ps at any corner (worst 57.4 ps at TT, 59.6
  ps at SS), against 49 at TT before.
- The late port registers are the shift registers ``u_core/shift_q``
  behind two clock gates that the tree builder padded with delay buffers
  (``delaybuf_18_clk``, ``delaybuf_27_clk``). Moving each late register's
  clock pin up its own branch past two buffers left 80 outside at SS, so
  it was dropped. Moving the clock gate ahead of them from its driving
  buffer's output to that buffer's input (two gates, three moves in two
  passes) left no port register outside the window at SS, TT or FF (worst
  +16.8 ps at SS).
- With both, the global route has no overflow and reads setup +2.2 ps
  (TNS 0) and hold -8.5 ps, against -29.8 ps (TNS -2,432 ps) and -15.0 ps
  on this build's own global route.

Commit 5ab757a puts both into the tree stages (``split_clock_net`` in
4_1, the clock gate moves in 4_2); the committed scripts wrote the same
4_1 and 4_2 databases (SHA-256) as the scratch runs. Nothing after the
global route was run with them in this record (see run tree-5ab757a).

Stage times of the third make signoff: synthesis 411 s, routed ECO 3,179
s, fill 147 s, final views 806 s, sign-off and own groups 86 minutes
after the GDS (02:47 to 04:13, beside the tree experiments). With the
second run's times for the stages before the routed ECO (the table
above), the flow adds up to 11,074 s (3.1 h) with 152cd76's routed ECO,
one DRT-1231 restart included (about 10 minutes of it).
