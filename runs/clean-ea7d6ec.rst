==================================================================
Clean build of commit ea7d6ec and its sign-off (signoff-11)
==================================================================

Build clean-ea7d6ec is a clean clone of commit ea7d6ec with an empty build
folder (``/var/cache/umbrine-build/clean-ea7d6ec`` on the build machine).
One ``make signoff JOBS=10 FLOW_THREADS=8 ROUTE_THREADS=14`` ran from
20:43:25 to 23:37:35 UTC on 2026-12-28, from synthesis to the GDS, the
whole sign-off, the project's own checks and the hand-off views, and ended
with exit 0. Nothing in the clone changed while it ran.

Commit ea7d6ec's flow differs from build clean-e90ddf2's (signoff-10) in
the routed ECO alone. Each ECO round is now extracted by a check session,
and while any signal pin is over 310 ps at the slow corner, another round
repairs and routes again from that round's database, with no flavour swap,
up to three rounds (commit 132b73f). The spare tables moved into the flow's
settings without a change of result (commit 5a2a91d). The slew row left
``signoff/pending`` in commit ea7d6ec itself, so that a passing check is not
left under a pending row.

Synthesis
---------

Sign-off's size check counts 114,734 cells, as in clean-e90ddf2. The
netlist's SHA-256 is::

    42177e70a41a41f5f4b23a0bfe3f5a841cd5ea9c6c2a9f628f18bae4a84828c7  1_synth.v

With the synthesis folder's name masked in the ``src`` attributes (``sed -E
's|umbrine_rce_synth_[0-9a-f]+|umbrine_rce_synth_X|g'``) it gives
``41023261032dc5e990735c8f771b47f03967237e03807b97714d83a714b59b6c``, equal
to clean-e90ddf2's and clean-698f630's. The raw checksum differs because
the folder name follows the checkout's path.

Flow
----

Every stage up to the routed ECO printed the same figures as clean-e90ddf2:
tree repair -32.7 / -1.6 ps, global route +4.4 / -46.8 ps without overflow,
detailed route 0 markers at +10.3 / -84.3 ps. The routed ECO's first round
also matched clean-e90ddf2's: 10 RVT swaps, two long nets split
(``u_core/u_crossbar/_1813_`` and ``_2688_``), 146 cells added, resized or
moved, 288 nets rerouted, and the same two DRT-1231 stops on the SE pins of
``u_core/g_lane[2].u_butterfly/sum_re_q[2][5]`` and
``u_core/g_smoother[1].u_smoother/window_entry[4][32]`` before its third
session routed with 0 markers. Its check session then read::

    flow: 3 signal pins over 310 ps at the slow corner, worst 338.0 ps
    flow: round 1 leaves 3 signal pins over the slew limit less the margin, so round 2 repairs them

They include the two pins that failed signoff-10. The second round
added six cells in PD_SW (seven cells added, resized or moved), rerouted 14
nets and routed in its first session with 0 markers::

    flow: 0 signal pins over 310 ps at the slow corner, worst 304.5 ps
    flow: round 2 leaves no signal pin over the slew limit less the margin

This matches run eco-round2, the same round run by hand on
clean-e90ddf2's database. The final stage read setup +9.1 ps and hold
+12.0 ps in func and off mode, and setup +8,282.5 ps and hold +12.0 ps in
shift mode. The SLVT share after the ECO is 20.7%.

Sign-off (signoff-11)
---------------------

``signoff run --record -j 10`` in the make (run signoff-11, every mode at
every corner) ended::

    SIGNOFF PASS umbrine_rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, signoff-10 (clean-e90ddf2) and signoff-11 (clean-ea7d6ec)
   :header-rows: 1

   * - Figure
     - signoff-10
     - signoff-11
   * - Setup at SS
     - +8.5 ps
     - +8.8 ps (``tap_tready`` to ``u_core/u_output/tap_tdata[103]``)
   * - Output setup at SS
     - +27.7 ps
     - +27.4 ps (``u_aon/dom_clamp_n`` to ``tap_tdata[100]``)
   * - Hold at FF / TT / SS
     - +11.9 / +20.5 / +32.5 ps
     - +12.0 / +20.5 / +32.5 ps
   * - Output hold at FF
     - +34.9 ps
     - +34.9 ps
   * - Slew, worst at SS
     - 338.0 ps, 2 pins over 320 ps (fail)
     - 304.5 ps at ``u_core/u_crossbar/_5140_/B1``, 0 pins over
   * - Register clock pin slew at TT
     - 47.4 ps
     - 47.4 ps
   * - ``clk`` port registers from the mean at SS
     - 18.8 ps
     - 18.8 ps
   * - IR drop VDD_SW / VSS / VDD_AON (sign-off)
     - 1.16 / 1.16 / 0.71%
     - 1.16 / 1.16 / 0.71%
   * - Power under the workload
     - 83.43 mW
     - 83.43 mW
   * - Cell area
     - 16,493.2 um2
     - 16,493.7 um2
   * - Size (synthesized cells, buffers and ties aside)
     - 1.0381e5
     - 1.0381e5

``runs/signoff.csv`` changed in four figures only: cell area, hold slack,
setup slack and wire length (852,339 um against 852,330). Paths that touch
the SRAMs rest on its typical-only view with twice the cell derate, so
their figures are estimates: the worst setup through an SRAM is +73.1 ps at
SS (bank 6 read data into the output buffer) and the worst hold into one
+12.1 ps at FF (bank 6 write data), as in signoff-10.

``make compare-timing`` ran after the sign-off. In func and off mode the
flow's and sign-off's worst setup endpoint is the same
(``u_core/u_output/tap_tdata[103]``, +9.1 ps against +8.8 ps), and every
listed setup endpoint is within 0.4 ps, every hold endpoint within 0.1 ps.
In shift mode 8 of sign-off's 20 worst hold endpoints read "no path" in the
flow's session (worst ``u_core/g_ingress[1].u_ingress/request_data[15]`` SI,
+32.5 ps in sign-off). They are registers behind clock gates whose SE input
``test_mode`` holds at 1, and OpenSTA passes no clock edge through such a
gate, so the flow's session leaves them untimed while sign-off times them.
The endpoints that both time agree.

The project's own groups, from the same make
--------------------------------------------

The own group passed in 1,449 s with a peak of 2.6 GB: the crossing check on
the database and the netlist, the four-state power and reset simulations
and the scan shift simulation, ``check-upf`` (164 clamps), ``pin-map`` and
``check-spares``, each with its failure cases caught. The views group passed
in 1,382 s with a peak of 6.3 GB: the IR maps under the workload (VDD_SW
2.35% or 14.8 mV, VDD_AON 1.05%, VSS 2.47%, estimates since they rest on the
SRAM power), the hand-off views, their read-back (450 port checks within
2.6, 3.0 and 3.3 ps and 182 output hold checks within 2.6, 2.8 and 3.2 ps of
flat timing at SS, TT and FF) and 13 of 13 planted faults caught. The
sign-off group took 2,662 s with a peak of 16.2 GB.

``make check-spares`` listed the same 100 units in 7 groups (1,300 cells,
147.26 um2) as in clean-e90ddf2, all 2,500 spare inputs tied by tie cells
of their domain and every spare flip-flop clocked, on 98 clock nets.

.. list-table:: Hand-off views of clean-ea7d6ec (``build/handoff/manifest.txt``)
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``gds/umbrine_rce.gds``
     - 235,868,924
     - ``a09597f79ac5a5f0fef39b0fdfd0c7f5468b8648129325411ac371dfb8ff35d3``
   * - ``lef/umbrine_rce.lef``
     - 6,173,579
     - ``2f166ff15647e6f7b3519c1c5b2ecac738bfd1d586bfa8d7c983056062087b90``
   * - ``lib/umbrine_rce_ss.lib``
     - 441,075
     - ``650610030309a1bf9d90220df42a4df21afbd6d014201da950826876bca669d3``
   * - ``lib/umbrine_rce_tt.lib``
     - 439,965
     - ``2d3806c959ad5140cabf18d0e0c3f44a22b6f589fe3b748baef9164fc7c4dbb3``
   * - ``lib/umbrine_rce_ff.lib``
     - 439,276
     - ``dfd895e8afac6d2bfe42240c7b667a63017e22dbfc3e353f734659447a8e8ef5``
   * - ``lib/umbrine_rce_ss_min.lib``
     - 440,952
     - ``9ca2157473d6fca1ea376b113426ed281304b9f3a661a27ee73b0184b173518f``
   * - ``lib/umbrine_rce_tt_min.lib``
     - 439,969
     - ``a2a3e5f71b395dcebf1c51319d2330296bc9f3dba75d06a7e20652ae37a9791f``
   * - ``lib/umbrine_rce_ff_min.lib``
     - 439,280
     - ``8c267616637cb9ad6066f09f20136d703c14a6b27bfc5bbf3989786876b6f59f``
   * - ``verilog/umbrine_rce.v``
     - 33,807,107
     - ``40537c9b7e576fe22a3b710438231f3e9eda3d94ef49b027f796986d3d29f669``
   * - ``verilog/umbrine_rce_physical.v``
     - 86,815,875
     - ``d0bf38c6e2d163a132d979c1dbb82fe8d82578a0baad833dcb374b2e86b9616b``
   * - ``spef/umbrine_rce_all_corners.spef``
     - 219,546,902
     - ``c74daa20f0e07df4488845c1e603918c31c4676cda11fce53ee8ffbecf7b47a3``
   * - ``sdc/umbrine_rce_func.sdc``
     - 165,051
     - ``06110a90d4453b63f0971ead5d5ccadcc86d3c89fdb8dfb25fa818b5ec0097c3``
   * - ``sdc/umbrine_rce_shift.sdc``
     - 169,860
     - ``bfc4ab92acc02973d6a0ac12052bbc20c768c9b156c99d6b80f06ffc22bac50d``
   * - ``sdc/umbrine_rce_off.sdc``
     - 175,434
     - ``232ac941e2c280e27e4c6a501d16187ee1cc14aa1a6c4ef64ec43fc518276b9c``
   * - ``upf/umbrine_rce.upf``
     - 1,418
     - ``928067621aaff957c5f7fd5feb9f5bbcabe305e372f159ed49deaa823849f88a``
   * - ``ir/ir_final_VDD_SW.png``
     - 172,039
     - ``5ca5baaa21dcca928431742e3bc8560f78b7212745d7ebf017612e9b7498fc62``
   * - ``ir/ir_final_VDD_AON.png``
     - 12,568
     - ``c1ad7a1efd8cdf28e703b41ce4ffc19e8348ac20ac3b41dc8d34b302c7016941``

The views were made from ``6_final.odb`` with SHA-256
``ed51354d7a1037f12d70de6ea9733952292a38cd986a9aeab9ac3e94b48ed0c9``.

Release bars (release-1.1)
--------------------------

After the make had ended, ``signoff run signoff/umbrine_rce.toml --release
-j 10 --out build/signoff/release`` ran on the same clone and databases
from 23:38:54 to 00:20:56 UTC (2,522 s), alone beside the clock report and
the mutant proofs. It ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umbrine_rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open (the report's ``not_run`` list is empty), and the record
check compared its figures with the ``runs/signoff.csv`` that signoff-11
had written. Its notes list the four mutant survivors of the draw (the
ones that ``make prove-mutants`` addresses), the SRAM's estimated power,
that the DRC deck ran on 108 of the die's 539 windows, and that the kit has
no LVS deck, so the GDS's metal and vias were traced to the cells' pins.
This layout is release 1.1: the views above, at commit ea7d6ec.

Clock report (run clock-report-ea7d6ec)
---------------------------------------

The clock report's script of commit 080b685, which also prints each clock
without its spare flip-flops, ran after the make on the final database and
SPEF, nine sessions two at a time. No ``clk`` port register lies outside the
window in any mode (worst +18.8 ps at SS), and the worst tree pin is 55.2 ps
at TT, as in clean-e90ddf2.

.. list-table:: ``aclk`` in func mode, with and without the spares
   :header-rows: 1

   * - Corner
     - Skew, all 100 registers
     - Skew, 96 without spares
     - Latest spare
   * - SS
     - 82.4 ps
     - 6.6 ps (491.0 to 497.6 ps)
     - 573.3 ps
   * - TT
     - 67.3 ps
     - 5.5 ps
     - 435.6 ps
   * - FF
     - 58.6 ps
     - 4.8 ps
     - 360.5 ps

The spread comes from one always-on spare, ``spare_aon_00_flop``. The
placement put it by the clamps at y = 238.7 um, about 215 um south of the
controller's ``aclk`` leaves, and the tree reaches it through one repeater
(``wire2490``, BUFx10). A spare has no data path until an ECO wires it, so
no timing check sees this skew, and an ECO that uses that flip-flop must
time it with its own latency. On ``clk`` the spares sit inside the spread of
the logic (latest spare 505.1 ps at SS against 540.3 ps).

Mutant proofs (runs proofs, proofs2 and proofs3)
-------------------------------------------------

Beside the build, ``make prove-mutants`` (new in commits 313c92a and
af69d0b) tried to prove the four mutant survivors of sign-off's draw
equivalent to the RTL at the ports, each within 600 s. It runs on the RTL
alone, so it does not depend on the layout.

.. list-table:: Mutant proofs
   :header-rows: 1

   * - Mutant
     - proofs
     - proofs2
   * - ``test_mode`` stuck at 0 at the scan clamp gate
     - proved, 5 s
     - proved, 5 s
   * - ``pwr_clk_en_q`` set to 1 while ``test_mode`` is high
     - proved under the power-up rule, 22 s
     - proved under the power-up rule, 17 s
   * - ``done`` of the second smoother inverted
     - not proved, 95 s
     - proved under the smoother lock-step invariant (proved on each copy
       in 5 s), 48 s
   * - ``rst_n`` left out of the smoother reset
     - not proved, 48 s
     - not proved, 46 s

``make prove-mutants`` therefore still fails, on the last mutant, and that
stays a listed miss. ``make prove-mutants-fail`` passed in 107 s (proofs2):
the proof fails on the caught ``abort_q`` mutant, on the clock enable
mutant without its rule, and the RTL's form of the invariant fails on the
``done`` mutant. Both targets were run again from main as proofs-lead and
proofs2-lead with the same verdicts. Run proofs3 tried the last mutant with
its smoother registers unpaired and with a two-copy k-induction of the
smoother (depth 32), which did not finish in 900 s. It changed no file.
After the proof scripts were simplified (commit 16357a1, the interface
rule spliced by the same procedure as the invariant), run proofs-review
gave the same verdicts: ``prove-mutants`` failed only on the unreset
smoother (131 s in all), and ``prove-mutants-fail`` passed (95 s).

Times
-----

.. list-table:: Stage times of clean-ea7d6ec (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan to scan (2_1 to 3_2)
     - Placement repair
     - Detailed placement
     - Tree
     - Tree repair
     - Global route
     - Detailed route
     - Routed ECO
     - Fill
     - Final
   * - 210
     - 284
     - 96
     - 149
     - 171
     - 637
     - 314
     - 1,731
     - 3,434
     - 93
     - 649

The make took 174.2 minutes: the flow to the GDS in 129.8 minutes
(clean-e90ddf2: 125.2), then the three groups side by side for 44.4 minutes
(43.8). The routed ECO took 3,434 s, of which the first round with its two
restarts, the measuring session and its check took 2,390 s, and the
second round with its check 1,044 s (from the logs' times).
