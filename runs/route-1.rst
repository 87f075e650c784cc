==========================
First clock tree and route
==========================

Run route-1 takes place-4 (commit b75b432, rebuilt in ``build/flow``) through
the stages after placement with the scripts of commit 049bf22 and 14 threads:
clock trees (``4_1_cts``), their repair (``4_2_cts_repair``), global routing
(``5_1_global_route``) and detailed routing (``5_2_detail_route``). The SRAM
fix of 049bf22 moved the mirrored banks, so its placement is a rerun of
place-4 from the macro placement on, with -5.9 ps WNS after detailed
placement.

Cause and fix. The first detailed route, on the development database, stopped
after 33 minutes with DRT-0255 at the pins of the two mirrored east banks. Two
faults met there. Mirrored banks (R180 and MX) put every M4 pin 0.024 um off
the M4 tracks, and a switched M5 strap pair with its M2-to-M5 via stacks stood
1.5 um in front of the east banks' pins. Mirrored banks now sit 0.024 um
higher, the M5 straps are offset so that no power shape on M3 to M5 lies
within 2.46 um of a pin edge, and ``2_5_pdn`` fails if one does.

.. list-table:: Stage results, setup at the slow and hold at the fast corner
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS
     - Hold WNS / TNS
     - Notes
   * - 3_4_detail_place
     - 252 s
     - -5.9 ps (ideal clocks)
     -
     - SLVT 22.0%
   * - 4_1_cts
     - 333 s
     - -497.1 ps / -19.7 ns
     - -265.3 ps / -42.8 ns
     - before ``aclk`` is delayed; 24 tree drivers over 60 ps at the slow
       corner after three sizing rounds
   * - 4_2_cts_repair
     - 779 s
     - -88.3 ps / -18.5 ns
     - -18.1 ps / -0.38 ns
     - ``aclk`` delayed by 34 buffers to 356.2 ps at the fast corner (``clk``
       mean 359.5 ps); 622.9 against 549.9 ps at the slow corner; 3,484 repair
       cells; SLVT 21.5%
   * - 5_1_global_route
     - 691 s
     - -111.3 ps / -23.7 ns
     - -38.9 ps / -1.30 ns
     - no overflow, 25.8% of the routing resources used (M3 46.7%, M2 39.0%)
   * - 5_2_detail_route
     - 81 min (71 in the router)
     - not read
     - not read
     - 0 routing violations, 0 antenna violations; 944,410 um of wire,
       1,287,779 vias; 23.1 GB peak in the router

The router's violation count after each of its passes ran 33,943, 5,398,
3,610, 418, 278, 234, 204, 171, 84, 83, 53, 48, 48, 9, 9, 9 and 0. The stage
wrote its database with every net routed and its checks passed, then timed
the extracted layout. The stop came after that report, while make still held
the recipe, and make deleted the database as an interrupted target. The
flow now marks stage databases precious (they are renamed into place whole).

Timing of the extracted layout, from the stage's report. Route-2 later
showed that these in-session figures disagree with single-corner timing of
the written SPEF (route-2 record, timing figures of the late stages), so the
analysis below rests on figures that are not trusted:

.. code-block:: text

   flow: setup worst slack -84.5 ps, total negative slack -10589.1 ps
   flow: hold worst slack -253.9 ps, total negative slack -23954.8 ps

The extracted clock nets carry far less capacitance than the placement
estimate gave them (the leaf driving 20 registers in the worst path: 34.1 fF
at global route, 9.2 fF extracted; the kit's rules give an isolated M5 wire
about 0.03 fF/um against the 0.17 fF/um of the estimate). The ``clk`` tree's
mean at the slow corner fell from 550 ps to about 330 ps, while the
34-buffer ``aclk`` chain, sized on the estimate, stayed at 645 ps. With
``aclk`` about 316 ps late:

* the tap outputs behind the clamps miss by 84.5 ps, since the clamp enable
  launches on ``aclk``;
* ``test_mode`` and ``scan_en`` into the ``aclk`` registers miss hold by up to
  145 ps at the fast corner.

Every other setup endpoint met in that session, including the
``tap_tdata`` registers behind the ``tap_tready`` stall logic. Sign-off's
timing of route-2 (run signoff-1) finds that path at -70 ps, so the session's
figures were wrong there too. ``5_3_eco`` now measures both means on the
extracted layout and takes buffers out of the ``aclk`` chain (or adds them)
before the timing repair.

A second detailed route of the same global route (scripts of commit 97dc609,
8 threads) again reached 0 violations after 115 minutes with a 22.1 GB peak,
and then failed its constraint check: that commit had made both test controls
false paths in the flow's mode, which left the scan-enable pins without any
check. It wrote no database. The change was reverted in 9b3d64b, and the
stage now writes an unchecked copy of the routed layout before its checks.
Route-1 ends here; route-2 follows with the resynthesized netlist.

What limited the timing after the tree, as read at global route (the
extracted figures above revise the first two):

* Output ports (-111 ps at global route): the clamp enable is an ``aclk``
  register, whose tree is delayed to meet ``clk`` at the fast corner and so
  arrives about 160 ps after the ``clk`` mean at the slow corner. From there it
  crosses the always-on column to 149 tap clamps. A ``clk`` copy of the enable
  next to the tap clamps would remove both terms.
* ``tap_tready`` (-88 ps after repair): the input reaches the stall logic and
  the smoother enables through about 500 ps of logic and wire, which fitted
  only against ideal clocks. A registered ready (skid buffer) in the output
  unit would cut it.
* Clock-pin slew: 24 tree nets stay over 60 ps at the slow corner after
  sizing, the limit that sign-off holds at the typical corner.

Not run in route-1: the ECO stage ``5_3_eco``, fill, the final views, the GDS
and the whole ``signoff run``.
