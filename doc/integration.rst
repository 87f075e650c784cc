============================
umbrine_rce chip integration
============================

The umbrine_rce block is a hard macro of 107.19 x 478.71 um that turns the
VHT-LTF tones of four receive chains into 512-tap channel impulse responses for
ranging. Tones from the receive FFT enter on its west edge, taps for the
location engine leave from its east edge, and the clocks, resets, register
port, power handshake and test controls sit on its north edge. The datapath and
its eight SRAMs are on a switched supply (``VDD_SW``) that your chip removes
between ranging sessions with an external power switch. A controller column on
the always-on supply (``VDD_AON``) along the east edge keeps the registers and
the handshake alive and clamps every output of the switched domain.

What the block does at its ports and registers is specified in the interface
specification (umbrine_rce interface), and the plan (umbrine_rce channel
estimator) derives its floorplan, power grid and clocking. Each figure below
names the run that produced it, as recorded in ``runs/``, or the file it comes
from.

Release 1.3 is the current release. It mends the order of a frame error and
an abort or a power-down (design review DR-32, see the plan, Release 1.3). A
beat that breaks a frame rule and is accepted in the cycle before the
datapath sees CTRL.ABORT or a power-down now raises FRAME_ERROR alone, and
STATUS.ABORTED keeps its value. Release 1.2 also raised ABORT for such a beat
and set STATUS.ABORTED. The registers, the ports and ID (0x5243_4502) are
those of release 1.2, so software cannot tell the two releases apart by ID.

The layout of release 1.3 is release 1.2's (build rel-678cdf0, record
``runs/rel-678cdf0.rst``) with a metal-only ECO, build eco2-2343445. A NOR2
and an inverter of the spare unit ``lanes_15`` now drive input A2 of the
AOI21 ``u_core/_7002_`` (see `Spare cells`_). No cell is added, removed,
moved or resized. The pins, outline, grid, bumps, UPF, SDC, placement and
clock tree are those of release 1.2, and only the metal of the touched nets
and of their neighbours changes. The ECO reroutes five nets, and the
masks that differ from release 1.2's are M1 to M5 and V1 to V4 (record
``runs/eco2-2343445.rst``). The netlist (two spares are now wired), the
parasitics, the timing views and the GDS therefore differ slightly from
release 1.2's. Take every view of the hand-off from one release, and do not
mix release 1.3's netlist or SPEF with release 1.2's views.

``make signoff`` builds release 1.3 in two steps (``eco/release.mk``). It
rebuilds release 1.2's layout from a copy of the tree whose RTL is turned
back into release 1.2's, and then makes the ECO in ``build/release/flow``.
The final database of release 1.3 is therefore
``build/release/flow/db/6_final.odb``, and the own checks, the IR maps and
the hand-off views of the same make read that database.

One ``make signoff`` built and checked release 1.3 in 5,901 s. Its sign-off
run, signoff-14, gave SIGNOFF PASS with 29 checks passed, and its own checks
and hand-off views passed. The frozen check found no change against release 1.2 in the ports, pins, pin
order, outline, base layers, clock tree and the M8, V7, M9 and V8 layers,
and the goals found no cell added, removed, moved or resized. Equivalence
was proved against the synthesized netlist of release 1.3 (``rce_core`` from
release 1.3's RTL, every other module from release 1.2's), and the
four-state simulations of the final netlist passed, the abort and power runs
that fail on release 1.2's RTL among them. The release bars passed on the
same layout (run release-1.3, SIGNOFF PASS, 30 passed).

The SRAM (``fakeram_256x128``) has a typical view only. Sign-off times the
paths that touch it with that view and twice the cell derate (10%), and its
power is what its Liberty and the macro power of the sign-off configuration
state, so every timing, power and IR figure in this guide that rests on the
SRAM model is an estimate.

Earlier releases have other layouts. Release 1.2 (commit 850687d, build
rel-678cdf0, sign-off run signoff-13) added CONFIG.FRAME_TLAST and the ID
0x5243_4502 (see the interface specification, Registers and Tone stream).
Its layout was new, with a seventh clamped status signal (``abort_last``),
and its pin placement put the eight north pins from ``clk`` to ``aclk``
0.09 to 0.10 um east of where they are in route-5's and clean-698f630's
layouts. Release 1.1 (commit ea7d6ec, build clean-ea7d6ec, run signoff-11)
added the spare cells, the early timing views and a new placement and clock
tree to the RTL, outline, grid and bumps of release 1.0. Release 1.0 (commit
9a7f899, build clean-9a7f899) has route-5's layout, which run signoff-5
signed off, with no spare cells. Releases 1.0, 1.1 and 1.2 passed the
release bars in runs release-1.0, release-1.1 and release-1.2. Where this
guide gives a figure of an earlier layout, it names the build or run.

Outline and pins
================

The long side runs north-south. Signals use M1 to M7 and power uses M8 and M9.
The abstract gives the block's own shapes on M1 to M7 as obstructions, and its
M8 and M9 power straps, which cross the core from edge to edge, as supply
pins.

.. list-table:: Outline (route-5 and clean-698f630, unchanged since)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 107.19 x 478.71 um (51,313 um2)
   * - Core
     - 106.11 x 477.63 um, 0.54 um inside each die edge
   * - West SRAM column
     - x = 0.65 to 17.37 um
   * - East SRAM column
     - x = 78.19 to 94.91 um
   * - Always-on region
     - x = 96.55 to 106.65 um, full core height
   * - SRAM rows, south to north
     - chains 0, 2, 1 and 3, starting at y = 28.10, 140.40, 252.74 and
       365.04 um, 84 um each
   * - Signal pins, west and east
     - M6, 0.069 x 0.032 um, closest pitch 0.128 um
   * - Signal pins, north
     - M5, 0.024 x 0.084 um, closest pitch 0.096 um
   * - Signal routing inside the block
     - M2 to M7

Tones enter on the west edge. The 24 data bits of each receive chain sit
beside that chain's SRAM row, and the tone handshake sits between the two
middle rows, where the frame tracker is placed. Taps leave on the east edge at
mid-height, beside the output unit and its clamps. Every other signal is on the
north edge over the east SRAM column and the always-on column. Positions in the
table are pin centres measured from the die's south-west corner, y on the west
and east edges and x on the north edge. The abstract gives the shape of every
pin.

The table is generated by ``scripts/pin_map.tcl`` from release 1.3's final
database (build eco2-2343445, ``make pin-map`` in the make of run
signoff-14), and it is line for line release 1.2's table. The pins are placed by
``place_pins`` within the region of each edge, so a new netlist can move
them, as release 1.2's did for the north rows from ``clk`` to ``aclk``. The
script also checks that every port of the RTL top has exactly one pin, on
the edge that its name calls for (``tone_*`` west, ``tap_*`` east, every
other signal north) and on that edge's layer, and that each bump site
holds pins of exactly one supply net. It stops with a failure otherwise.
Run it again on a new database and replace both generated tables in this
document with its output. For release 1.3 the database is the ECO's:

.. code-block:: sh

   DATABASE=build/release/flow/db/6_final.odb TABLE=build/pin_map/pin_map.rst \
     openroad -threads 1 -exit -no_init scripts/pin_map.tcl

.. Generated by scripts/pin_map.tcl from 6_final.odb

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 40 12 10 10 28

   * - Ports
     - Side
     - Layer
     - Pins
     - Position (um)
   * - ``tone_tdata[23:0]``
     - west
     - M6
     - 24
     - 109.14 to 112.08
   * - ``tone_tdata[71:48]``
     - west
     - M6
     - 24
     - 221.39 to 224.34
   * - ``tone_tvalid``, ``tone_tready``, ``tone_tlast``, ``tone_tuser``
     - west
     - M6
     - 4
     - 239.18 to 239.57
   * - ``tone_tdata[47:24]``
     - west
     - M6
     - 24
     - 252.75 to 255.70
   * - ``tone_tdata[95:72]``
     - west
     - M6
     - 24
     - 365.14 to 368.08
   * - ``tap_tdata[127:0]``
     - east
     - M6
     - 128
     - 226.38 to 245.46
   * - ``tap_tvalid``, ``tap_tready``, ``tap_tlast``, ``tap_tuser[18:0]``
     - east
     - M6
     - 22
     - 226.51 to 244.05
   * - ``axil_*`` other than ``axil_aresetn``
     - north
     - M5
     - 98
     - 78.20 to 106.43
   * - ``axil_aresetn``
     - north
     - M5
     - 1
     - 78.78
   * - ``clk``
     - north
     - M5
     - 1
     - 84.44
   * - ``pwr_req``, ``pwr_ack``, ``irq``
     - north
     - M5
     - 3
     - 84.54 to 84.73
   * - ``rst_n``
     - north
     - M5
     - 1
     - 84.83
   * - ``scan_en``
     - north
     - M5
     - 1
     - 84.92
   * - ``scan_in[8:0]``
     - north
     - M5
     - 9
     - 85.02 to 85.79
   * - ``scan_out[8:0]``
     - north
     - M5
     - 9
     - 85.88 to 86.65
   * - ``test_mode``
     - north
     - M5
     - 1
     - 86.75
   * - ``aclk``
     - north
     - M5
     - 1
     - 86.84

Power
=====

.. list-table:: Supplies
   :header-rows: 1
   :widths: 15 45 40

   * - Net
     - Feeds
     - State
   * - ``VDD_SW``
     - ``u_core`` (domain PD_SW): the datapath and the eight SRAMs
     - switched by your chip
   * - ``VDD_AON``
     - everything outside ``u_core`` (domain PD_AON): the controller, the
       clamps and the domain clock gate
     - on whenever the chip is powered
   * - ``VSS``
     - both domains, joined in metal
     - always connected

Both rails are at the same voltage, 0.7 V in the ON state of the UPF, so no
level shifters are needed. Sign-off times the block at 0.63 V in the slow
corner.

Grid and bumps
--------------

The ``VSS`` and ``VDD_SW`` grid covers the whole core, the always-on column
included, so that the bumps of the east column also feed the SRAMs. The grid
as built by ``flow/scripts/2_5_pdn.tcl`` (route-5 and clean-698f630) is
given below. The abstract of release 1.3 carries the same strap counts
(``make handoff-check`` in the make of run signoff-14).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Layer
     - Straps
   * - M9
     - 2 um ``VSS`` and ``VDD_SW`` straps alternating at a 6 um pair pitch
       over the switched region (17 of each), and one 2 um ``VDD_AON`` strap
       at x = 103.20 to 105.20 um over the always-on column
   * - M8
     - 2 um ``VSS`` and ``VDD_SW`` straps alternating at a 6 um pair pitch
       across the whole core (79 of each), and 79 short ``VDD_AON`` landings
       in the gaps that join the always-on M9 strap to its M7 strap
   * - M7 and below
     - separate for each region: M1 and M2 rails, M5 and M6 straps at 5.4 um,
       M7 pairs at 10.8 um. ``VSS`` of the two regions is also joined on M1
       and M2 across the gap between them.

Bump sites lie at a 50 um pitch in two columns, 5 um and 55 um from the east
edge, in rows from y = 25 um up. Place the block so that your chip's bump grid
falls on these sites. Along the east column every third site from the second
row up is ``VDD_AON``, so both ends of the strip have a bump of each
switched-domain net, and the other sites form a checkerboard of ``VSS`` and
``VDD_SW``. Each site is a 16 um pad, and the layout has a pin on every M9
strap of the site's net under the pad. The pads of the top row reach 4.29 um
past the north edge. The layout has nine ``VDD_SW`` sites, eight ``VSS``
sites and three ``VDD_AON`` sites, as the generated table shows:

.. Generated by scripts/pin_map.tcl from 6_final.odb

.. list-table:: Bump sites
   :header-rows: 1
   :widths: 15 15 35 35

   * - Row
     - y (um)
     - x = 52.19 um
     - x = 102.19 um
   * - 0
     - 25
     - ``VSS``
     - ``VDD_SW``
   * - 1
     - 75
     - ``VDD_SW``
     - ``VDD_AON``
   * - 2
     - 125
     - ``VSS``
     - ``VDD_SW``
   * - 3
     - 175
     - ``VDD_SW``
     - ``VSS``
   * - 4
     - 225
     - ``VSS``
     - ``VDD_AON``
   * - 5
     - 275
     - ``VDD_SW``
     - ``VSS``
   * - 6
     - 325
     - ``VSS``
     - ``VDD_SW``
   * - 7
     - 375
     - ``VDD_SW``
     - ``VDD_AON``
   * - 8
     - 425
     - ``VSS``
     - ``VDD_SW``
   * - 9
     - 475
     - ``VDD_SW``
     - ``VSS``

The abstract does not carry the pads. It offers every M8 and M9 strap as a pin
of its net, so your grid can join the block anywhere along a strap.

IR drop
-------

The block's own limit is 3% static drop per rail at 1.25 times the power of
its busiest window (the transform of two chains while the other two are
output), which is 2.4% at the measured power. This covers the block's grid
from its bumps to its cells. The drop in your grid, the switch and the bumps
adds to it, so your chip's budget must leave room for the block's share.

.. list-table:: Static drop on the final layout, workload activity, 1.25 margin included (build eco2-2343445, make of run signoff-14, estimates)
   :header-rows: 1
   :widths: 15 15 30 40

   * - Rail
     - Power (mW)
     - Worst drop
     - Place
   * - ``VDD_SW``
     - 85.91
     - 14.83 mV, 2.354%
     - (20.2, 207.6) um, 42 um from a bump
   * - ``VSS``
     - 86.38
     - 13.92 mV, 2.209%
     - (24.9, 395.3) um, 36 um from a bump
   * - ``VDD_AON``
     - 0.47
     - 7.25 mV, 1.150%
     - north end of the always-on column, (99.0, 477.6) um, 103 um from a
       bump

The figures come from ``make ir-final`` on the final database of release 1.3,
in the same ``make signoff`` as its sign-off (run signoff-14), with the 2 um
M9 straps of the grid above. The workload's overlap window takes 86.38 mW
with the margin, of which the SRAMs draw 36.1%, the logic 47.2%, the clock
12.6% and leakage 4.0%. Sign-off's own IR check also passed in signoff-14,
with a worst drop of 1.17% on ``VDD_SW``, 1.25% on ``VSS`` and 0.78% on
``VDD_AON`` against 2.4%. Release 1.2's layout (the make of run signoff-13)
gave the same figures to the last digit printed, since the ECO changes no
cell and no grid shape.

External power switch
---------------------

Your switch drives ``VDD_SW`` alone. ``VDD_AON`` and ``VSS`` must stay
connected whenever the chip is powered, because the controller, the clamps
and the domain clock gate run on them. Your power manager commands the block
through ``pwr_req`` and ``pwr_ack``, a four-phase handshake on ``aclk``.

* Remove ``VDD_SW`` only while ``pwr_req`` and ``pwr_ack`` are both high.
* Restore ``VDD_SW`` and let it settle before you drop ``pwr_req``. The block
  does not sense the rail, so the settling time is that of your switch.
* Change ``pwr_req`` only after ``pwr_ack`` has followed its last change. A
  request changed during a sequence is served after the sequence ends.
* Keep ``clk`` and ``aclk`` running through both sequences. The datapath stops
  on ``clk``, and power-up holds the synchronous domain reset for 16 ``clk``
  cycles.
* Keep accepting taps during a power-down. A tap beat already offered, and the
  abort beat that closes an open packet, leave before ``pwr_ack`` rises, so a
  ``tap_tready`` held low delays ``pwr_ack`` for as long as it is held.
* Leave ``pwr_req`` unchanged while ``test_mode`` is high, because the
  handshake is not served during a test.

The controller (``rce_aon``) registers ``pwr_req`` once and then steps one
change per ``aclk`` cycle. P is the ``aclk`` edge at which ``pwr_req`` is first
sampled high, D the edge at which the controller samples the datapath as
stopped, and U the edge at which ``pwr_req`` is first sampled low while
``pwr_ack`` is high.

.. list-table:: Power-down
   :header-rows: 1
   :widths: 25 75

   * - ``aclk`` edge
     - Action
   * - P + 1
     - Stop request to the datapath. From the fourth ``clk`` cycle after P,
       ``tone_tready`` is low.
   * - D + 1
     - Clamps asserted
   * - D + 2
     - Domain reset asserted
   * - D + 3
     - Domain clock stopped
   * - D + 4
     - ``pwr_ack`` high. You may now remove ``VDD_SW``.

``pwr_ack`` rises within 12 ``aclk`` cycles after the last tap beat is
accepted, or after P when no tap packet is open.

.. list-table:: Power-up
   :header-rows: 1
   :widths: 25 75

   * - ``aclk`` edge
     - Action
   * - U + 1
     - Domain clock started, clamps and domain reset still asserted
   * - U + 9
     - Clamps released after 16 ``clk`` cycles of reset. Every clamped output
       stays 0 because the datapath is still in reset.
   * - U + 10
     - Domain reset released
   * - U + 11
     - ``pwr_ack`` low. ``tone_tready`` can rise from this edge.

The SRAM contents are undefined after power-up. This does not matter, because
every estimate writes each word before reading it.

Clamps
------

The kit has no isolation cells, so each output of the switched domain passes a
kit AND2 on ``VDD_AON`` in the always-on column (``rce_clamp``), enabled by
one non-scan controller register (``dom_clamp_n``, active low). There are 165
clamps, as ``make check-upf`` counted them in the make of run signoff-14.
Every clamped output is 0 from edge D + 1 of a power-down until the datapath
drives it again after power-up.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Output
     - Value while clamped
     - Note
   * - ``tone_tready``
     - 0
     - Tone beats are held off
   * - ``tap_tvalid``, ``tap_tlast``
     - 0
     - No tap beat is offered
   * - ``tap_tdata[127:0]``, ``tap_tuser[18:0]``
     - 0
     -
   * - ``scan_out[7:0]``
     - 0
     - Also 0 whenever ``test_mode`` is low
   * - Seven status and event signals to the controller
     - 0
     - The controller reads the datapath as idle

The always-on outputs (``axil_*``, ``pwr_ack``, ``irq`` and ``scan_out[8]``)
keep working while the rail is off. Inputs into the switched domain
(``tone_tvalid``, ``tone_tdata``, ``tone_tlast``, ``tone_tuser``,
``tap_tready`` and ``scan_in[7:0]``) pass no clamp, and their values are
ignored while the rail is off.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Clock
     - Period (func, off)
     - Sinks
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - switched domain, through the domain clock gate in the always-on column
   * - ``aclk``
     - 1,777.8 ps (562.5 MHz)
     - controller

``aclk`` must be ``clk`` divided by two outside the block, with each rising
edge of ``aclk`` on a rising edge of ``clk`` at the block's pins. The SDC
declares both clocks at their ports from time 0 with no clock groups, so every
path between them is timed with their edges aligned at the pins. Any skew that
your chip adds between the ``clk`` and ``aclk`` pins is charged to those
crossing paths. Inside the block, a buffer chain at the ``aclk`` root delays
the ``aclk`` tree so that its mean arrival follows that of ``clk``.

.. list-table:: Insertion delay from the clock pin to the registers, func mode, extracted, release 1.3 (run clock-report-eco2)
   :header-rows: 1
   :widths: 12 26 10 26 10 16

   * - Corner
     - ``clk`` min / mean / max (ps)
     - ``clk`` skew (ps)
     - ``aclk`` min / mean / max (ps)
     - ``aclk`` skew (ps)
     - ``aclk`` mean after ``clk`` mean (ps)
   * - SS
     - 458.7 / 497.1 / 556.2
     - 97.4
     - 530.0 / 532.1 / 617.2
     - 87.2
     - 35.0
   * - TT
     - 350.2 / 379.0 / 422.6
     - 72.4
     - 398.1 / 399.9 / 469.9
     - 71.8
     - 20.9
   * - FF
     - 289.3 / 312.8 / 348.5
     - 59.2
     - 327.2 / 329.0 / 390.1
     - 63.0
     - 16.2

Run clock-report-eco2 is ``make clock-report``'s script on eco2-2343445's
final database and SPEF, the layout of sign-off run signoff-14. It gives
every figure below exactly as run clock-report-850687d gave it on release
1.2's layout, whose clock tree the ECO keeps. The ``clk``
tree reaches 12,432 registers and the ``aclk`` tree 104, the spare
flip-flops included (96 and 4). The off mode gives the same figures. In the
shift mode the report counts 7,982 ``clk`` registers, with mean arrivals of
492.3, 375.0 and 309.6 ps at SS, TT and FF. Every ``clk`` port register lies
within 38.4 ps of the mean at SS (``tap_tdata[61]``, on the late side), 30.0
ps at TT and 25.5 ps at FF, against 44.4 ps. Without the spares the
``aclk`` skew is 5.9, 4.7 and 4.1 ps at SS, TT and FF. The maximum is one
always-on spare, ``spare_aon_00_flop``, placed by the clamps south of the
controller and clocked through one repeater (617.2 ps at SS, 81.3 ps after
the latest other ``aclk`` register). It has no
data path until an ECO wires it, and such an ECO must time it with that
latency. Every ``aclk`` port register lies within 3.8 ps of the ``aclk``
mean.

The report's own check passes: no pin of either tree exceeds 60 ps at TT
(the worst is 58.4 ps, at the input of a buffer of an ingress unit's gated
tree). Sign-off's limit of 60 ps at TT on register clock pins passed in run
signoff-14, the worst at 44.8 ps (44.5 ps in run signoff-13). On release
1.1's layout (run
clock-report-ea7d6ec) the ``aclk`` skew at SS was 82.4 ps with the spares
and 6.6 ps without, and the ``clk`` port registers lay within 18.8 ps of
the mean at SS.
On clean-698f630's layout (run clock-report-698f630) the ``clk`` means were
436.9, 332.4 and 273.5 ps.

Every port budget counts from the mean arrival of its clock at the block's
registers, so the insertion delay is not charged to the port. Balance your
tree so that ``clk`` reaches the block's ``clk`` pin earlier than your
registers on the tone and tap streams by the block's mean ``clk`` insertion
delay at each corner, and ``aclk`` likewise by the mean ``aclk`` insertion
delay for your registers on the register port and the handshake. The Liberty
views carry each clock pin's range as ``min_clock_tree_path`` and
``max_clock_tree_path``, so that a clock tree tool can treat each pin as one
sink with that insertion delay.

Resets
======

Both resets are synchronous and active low, because the kit's scan flip-flops
have no asynchronous reset. Neither passes a synchronizer inside the block.
Each is timed as a data input on its own clock (see `Port budgets`_), so your
reset controller must assert and release each one from a register clocked by
that clock, normally the last stage of your own reset synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 16 8 16 60

   * - Reset
     - Clock
     - Minimum length
     - In the block
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - ANDed with the controller's domain reset and registered once on the
       domain clock. ``tone_tready`` and ``tap_tvalid`` are gated with that
       register. It acts only while the domain clock runs, and the
       controller holds the datapath in reset itself while it is powered down.
   * - ``axil_aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - Synchronous reset of the registers and the AXI4-Lite port. It also
       gates the five AXI4-Lite ready and valid outputs directly, a path from
       port to port with 178 ps between the two budgets. The power sequencer
       is not reset by it alone.
   * - Both
     - ``aclk``
     - low together at one ``aclk`` edge, 4 ``aclk`` cycles
     - Also puts the power sequencer into the powered-down state, with
       ``pwr_ack`` high from the first edge at which both are sampled low.
       ``rst_n`` is sampled by ``aclk`` registers for this.

The interface specification (umbrine_rce interface, Resets) gives what each
reset does at the ports. At power-on:

1. Bring up ``VDD_AON`` and ``VDD_SW`` and start both clocks.
2. Hold ``rst_n`` and ``axil_aresetn`` low together for at least 4 ``aclk``
   cycles, with ``pwr_req`` low. Until both have been sampled low at one
   ``aclk`` edge, the clamp enable, the domain reset and the domain clock
   enable have no defined value.
3. Release both. The first ``aclk`` edge at which they are no longer both low
   takes the place of U + 1 in the power-up sequence, and ``pwr_ack`` falls
   10 edges later.

To leave ``VDD_SW`` off instead, hold ``pwr_req`` high through the reset.
``pwr_ack`` then stays high, and you power the datapath up later through the
handshake.

Scan
====

The block has full scan with nine chains, each inside one power domain. The
only logic flip-flops outside the chains are the three power-control
registers (clamp enable, domain reset, domain clock enable), which hold their
values while ``test_mode`` is high. The 100 spare flip-flops (see Spare
cells) are off the chains too, with their scan inputs tied low.

.. list-table:: Scan chains (eco2-2343445 final netlist, ``make netlist-checks`` in the make of run signoff-14, the same as rel-678cdf0's)
   :header-rows: 1
   :widths: 14 30 14 10 14 18

   * - Chain
     - Ports
     - Domain
     - Clock
     - Flip-flops
     - Output
   * - 0 to 7
     - ``scan_in[c]`` to ``scan_out[c]``
     - switched
     - ``clk``
     - 1,542 each
     - not inverted
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - always-on
     - ``aclk``
     - 97
     - inverted

The chains hold 12,433 flip-flops, and loading the longest takes 1,542 shift
cycles (15.4 us at 100 MHz). The scan shift simulation on the same netlist
passed 200 bits through every chain. A test needs ``VDD_SW`` on and the
datapath powered up through the handshake (``pwr_ack`` low), because the
domain clock gate has no test enable. The switched chains therefore shift
only while the controller keeps the domain clock on, and ``scan_out[7:0]``
stay clamped while the domain is clamped.

1. Power the datapath up and wait for ``pwr_ack`` low.
2. Raise ``test_mode`` and keep it static for the whole test.
3. Shift with ``scan_en`` high and both clocks at 100 MHz, as the SDC's shift
   mode times them (10 ns periods, rising edges aligned).
4. Capture with ``scan_en`` low. The SDC has no capture mode of its own.
   Apart from the scan output clamps and the power-control registers,
   ``test_mode`` changes no path, so the capture paths are those of the func
   mode.
5. Return ``scan_en`` and ``test_mode`` to 0. Both are held at 0 by case
   analysis in the func and off modes.

``rst_n`` still resets the datapath during a test. A reset of both domains
with ``test_mode`` high leaves the power-control registers as they are, so
``pwr_ack`` rises and falls again while the datapath keeps its clock.

Spare cells
===========

The block carries 100 spare units for metal-only changes, placed beside the
logic they serve. A change that uses them keeps every base layer of the
block, so it reaches you as new metal and via layers with a new netlist and
new views. Release 1.3 is such a change. It wires two cells of the unit
``lanes_15`` and leaves the other 99 units untouched.

.. list-table:: Spare units
   :header-rows: 1
   :widths: 16 14 10 60

   * - Group
     - Domain
     - Units
     - Placed over
   * - ingress
     - PD_SW
     - 16
     - the four ingress units, west side of the channel
   * - smoother0, smoother1
     - PD_SW
     - 16 each
     - the two smoothers
   * - lanes
     - PD_SW
     - 32
     - the butterfly lanes and twiddle tables
   * - crossbar
     - PD_SW
     - 8
     - the crossbar
   * - output
     - PD_SW
     - 8
     - the output unit, east side of the channel at mid-height
   * - aon
     - PD_AON
     - 4
     - the controller and the clamps, in the always-on column

Each unit contains two INVx2, two NAND2x1, two NOR2x1, one each of AOI21x1,
OAI21x1 and AOI22x1, a BUFx2, a BUFx6f and an SDFHx1 flip-flop, all LVT, and
one TIELOx1 that ties every input of the unit low. The switched cells are
named ``u_core/spare_<group>_<NN>_<cell>`` and the always-on ones
``spare_aon_<NN>_<cell>``, so the UPF places them in their domain by name like
every other cell. They sit on ``VDD_SW`` or ``VDD_AON`` with the rest of their
domain.

.. list-table:: Spares used in release 1.3
   :header-rows: 1
   :widths: 32 14 30 24

   * - Cell
     - Master
     - Inputs
     - Output
   * - ``u_core/spare_lanes_15_nor_0``
     - NOR2x1
     - ``u_core/_3056_`` (low for an abort event in the collect state),
       ``u_core/_0364_`` (the frame error, gated by the core reset)
     - ``u_core/eco_abort_collect_n``
   * - ``u_core/spare_lanes_15_inv_0``
     - INVx2
     - ``u_core/eco_abort_collect_n``
     - ``u_core/eco_abort_collect``, into A2 of the AOI21 ``u_core/_7002_``

``u_core/_7002_`` gives ``abort_raise``, which both ``abort_hold_q[0]`` and
the ``abort_last`` register take (see the plan, Release 1.3). Its input A2
was driven by ``u_core/_3056_`` in release 1.2.

In the netlists of the hand-off, every other spare output is unconnected and
every other spare input is on its unit's ``<unit>_tie_net``. Expect 1,198
cells with open outputs in a netlist lint or ERC (1,300 less the 100 tie
cells and the two cells above), and treat them as intended.

The 100 spare flip-flops are clock tree leaves, so that a later change finds
a balanced clock in place. Release 1.3 uses none of them. The four always-on
ones are on ``aclk``, and one of them, ``spare_aon_00_flop``, is about 80 ps
later than the rest (see Clocks). On the final layout of build
clean-e90ddf2, 63 switched ones were on the domain clock and 33 on the gated
clocks of their group's registers. Their ``D``, ``SE`` and
``SI`` are tied low, so each holds 0 (``QN`` high) after its first clock edge
and starts unknown in a gate-level simulation. They are scan cells on no
chain, so your test tools must treat them as non-scan flip-flops with a
constant value. Apart from them, the only flip-flops off the chains remain the
three power-control registers.

The spares are 1,300 cells of 147.26 um2, 0.29% of the 50,681 um2 core, as
``make check-spares`` counted them on the final layout of build
eco2-2343445 (the make of run signoff-14). The always-on units take 5.89 um2
of the always-on column. The same check found the two cells of release 1.3
wired, with every input driven and every output loaded, and the other 2,497
spare inputs on tie cells of their own unit.

Port budgets
============

The external delays below come from the SDC (``flow/sdc/umbrine_rce.sdc``).
Each counts from the mean arrival of its clock at the block's registers. In the
hand-off SDC of each mode this is written as a ``-reference_pin`` on the clock
pin of the register nearest the mean at every corner. A budget of 400 ps
therefore means that your register, clocked in line with the block's mean, must
bring the data to the pin within 400 ps of that edge. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``tone_tvalid``, ``tone_tdata``, ``tone_tlast``, ``tone_tuser``
     - ``clk``
     - 400
     -
   * - ``tone_tready``
     - ``clk``
     -
     - 400
   * - ``tap_tvalid``, ``tap_tdata``, ``tap_tlast``, ``tap_tuser``
     - ``clk``
     -
     - 360
   * - ``tap_tready``
     - ``clk``
     - 360
     -
   * - ``rst_n``
     - ``clk``
     - 400
     -
   * - ``axil_*`` inputs including ``axil_aresetn``, ``pwr_req``
     - ``aclk``
     - 800
     -
   * - ``axil_*`` outputs, ``pwr_ack``, ``irq``
     - ``aclk``
     -
     - 800
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 400
     - 360
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``aclk``
     - 800
     - 800

The budgets hold in every mode, at the 10 ns periods in the shift mode.
``test_mode`` and ``scan_en`` have no budget, because every mode holds them
constant. Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every
output with a 5 fF load, so drive the inputs at least as strongly and keep the
loads at or below 5 fF. Sign-off holds the SDC to the budgets of its
configuration (``signoff/umbrine_rce.toml`` and the limits it includes): no
maximum delay below them and no minimum delay above 0.

Sign-off at the ports
---------------------

Sign-off of release 1.3 (run signoff-14) passes every check, so every port
path meets the budgets above in every mode and corner. The table gives its
worst figures beside those of release 1.2 (run signoff-13). The worst setup
path of the block is also its worst input path in both.

.. list-table:: Port and block timing in sign-off
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3, eco2-2343445 (signoff-14)
     - Release 1.2, rel-678cdf0 (signoff-13)
   * - Worst input path, SS
     - +2.9 ps, ``tap_tready`` into ``u_core/u_output/tap_tdata[21]``
     - +2.8 ps, the same path
   * - Worst output setup, SS
     - +38.5 ps, ``tone_tready`` from ``u_aon/dom_clamp_n``
     - +38.5 ps, the same path
   * - Worst output hold, FF
     - +35.5 ps, ``axil_rvalid`` from ``axil_aresetn``
     - +35.5 ps, the same path
   * - ``clk`` port registers from the ``clk`` mean, SS, TT, FF (limit 44.4 ps)
     - 38.4, 30.0, 25.5 ps, ``tap_tdata[61]`` on the late side
     - 38.4, 30.0, 25.5 ps
   * - ``aclk`` port registers from the ``aclk`` mean, SS
     - 3.8 ps
     - 3.8 ps
   * - Worst hold, FF
     - +8.1 ps, into ``u_core/g_bank[2].u_sram`` (est.)
     - +8.1 ps, the same path
   * - Worst slew, SS (limit 320 ps)
     - 295.8 ps at ``u_core/_6622_/B``
     - 295.8 ps, the same pin

Paths through the SRAMs are estimates. The worst hold in the table ends at
an SRAM write data input.

Hand-off views
==============

``make handoff`` builds the views from the final database into
``build/handoff/``. The database is release 1.3's, the ECO's
``build/release/flow/db/6_final.odb``, unless ``HANDOFF_DB`` names another.
It writes ``manifest.txt`` with the size and SHA-256 of every view and of the
database, and ``make handoff-check`` reads every view back and compares it
with the database. Both fail when the manifest names another database than
the one of the make.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - File in ``build/handoff/``
     - Content
     - Use
   * - ``gds/umbrine_rce.gds``
     - Final layout merged with the kit's cell layouts. The kit has no layout
       for ``fakeram_256x128``, so that cell is empty.
     - Chip GDS merge, DRC and LVS, with your own SRAM layout
   * - ``lef/umbrine_rce.lef``
     - Abstract: outline, signal pins, every M8 and M9 strap as a supply pin,
       the block's M1 to M7 shapes as obstructions
     - Floorplan, placement, routing and grid connection
   * - ``lib/umbrine_rce_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Late timing model of each corner from the func constraints, without
       the ports' driving cells, and with each clock pin's tree range; output
       arcs from the longest paths
     - Chip timing with the block as one cell (late library), clock tree
       balancing
   * - ``lib/umbrine_rce_ss_min.lib``, ``_tt_min.lib``, ``_ff_min.lib``
     - Early timing model of each corner: the late model with each output
       arc from the shortest paths
     - Chip timing with the block as one cell (early library)
   * - ``verilog/umbrine_rce.v``
     - Netlist without taps, fillers and decaps (tie cells kept)
     - Gate-level simulation, equivalence, flat timing
   * - ``verilog/umbrine_rce_physical.v``
     - Netlist with every instance and its supply connections
     - Chip LVS and power-aware checks, which tell the switched rail from the
       always-on rail
   * - ``spef/umbrine_rce_all_corners.spef``
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so one file serves every corner.
     - Flat timing at SS, TT and FF
   * - ``sdc/umbrine_rce_func.sdc``, ``_shift.sdc``, ``_off.sdc``
     - The SDC of each mode resolved on the layout, with the reference pins
       of the port budgets
     - Flat timing in each mode, budget checks at the chip level
   * - ``upf/umbrine_rce.upf``
     - Power intent: supply ports, PD_AON and PD_SW, the RUN and SLEEP
       states, and the clamps described as isolation on ``dom_clamp_n`` with
       no inserted cells
     - Chip power intent, power-aware simulation and checks
   * - ``ir/``
     - Static IR maps of ``VDD_SW`` and ``VDD_AON`` under the workload
       (``make ir-final``)
     - Planning of your grid and bumps over the block

Each corner has two timing views. The late view is OpenSTA's
``write_timing_model``, which gives every output arc the delay of the longest
path alone; read alone, it overstates hold on paths from the block's outputs
into your logic (by up to 165.0 ps at SS on clean-698f630's layout). The early
view (``_min``) is the same model with each output arc's delay tables moved
down by its shortest path's lead over the longest, both timed on the flat
layout in the session that writes the views. Read the late view as the late
(max) library and the early view as the early (min) library of the same
corner, for example in OpenSTA::

   read_liberty -corner ss -max lib/umbrine_rce_ss.lib
   read_liberty -corner ss -min lib/umbrine_rce_ss_min.lib

or with ``set_min_library`` and the ``_min`` view as the min version in
PrimeTime, or as the late and early library sets of a delay corner. Input
setup and hold, the clock-to-output delays and output hold of the views so
read agree with flat timing within 10 ps at every corner, and ``make
handoff-check`` fails beyond that. On release 1.3's layout (the make of run
signoff-14) it compared 453 port checks at each corner and found them within
3.5, 3.8 and 4.3 ps of flat timing at SS, TT and FF. The 183 output hold
checks were within 3.5, 3.5 and 4.1 ps, and the early views were never
optimistic. At SS the early view moves the output arcs by up to 190.4 ps
(``clk`` to ``tap_tvalid``, falling). The check caught each of its 13
planted faults, among them an early view whose clock-to-output of
``tap_tdata[0]`` was made 20% longer.
The views carry no derate, port delay or output load, so your chip
constraints must add them.
