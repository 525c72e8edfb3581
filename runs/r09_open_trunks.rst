Open clock trunks and slow clock nets
=====================================

Run r08's route was not valid: sign-off's routing check and LVS found 70
clock nets open, and the same nets had partial parasitics. This record
gives the cause, the fix, and what run r09 (flow ``de13060``, stopped in
detailed routing) showed about the slow clock nets that run r10 then
rebuilt.

Where the trunks opened
-----------------------

Every open net was a trunk with the double-width rule ``clock_trunk``
(``flow/pre_global_route.tcl``). Read with OpenROAD's wire decoder, each of
them holds one or more paths of a single point where a segment had been: in
``clknet_6_54_0_clk_regs`` the met3 run from x = 1532.49 um to 1555.26 um at
y = 1584.74 um is a path ``met3 RULE POINT_EXT (1532490, 1584740, 300)`` with
no second point, which is exactly where the routing check finds
``sram_clock_buffer7332/A`` cut off from ``clkbuf_leaf_44_clk_regs/A``. Counted
over each database (paths of one point without a via, per net):

.. list-table::
   :header-rows: 1

   * - database
     - nets with the trunk rule
     - of them with a path of one point
     - other nets with one
   * - r07, final (antenna repair in the detailed router's session)
     - 166
     - 0
     - 0
   * - r08's global route, detailed route again (same settings)
     - 110
     - 0
     - 0
   * - r08, final (after the antenna round in a session of its own)
     - 110
     - 70
     - 0
   * - the same detailed route after the fixed antenna round
     - 110
     - 0
     - 0

The only step between the clean detailed route and the broken final is the
antenna round of ``flow/antenna_diodes.tcl``: a new session reads the routed
database, adds diodes, reroutes their nets and runs the detailed router
again. The detailed router, started on a routed database, reads the stored
wires of the double-width nets wrongly and writes them back with segments
missing; nets with the default rule come through whole. The round now
takes the wires off every net with a non-default rule as well and routes
them afresh. On r08's detailed route (``5_2_route`` redone, 81 nets over the
antenna ratio) that round left 11 nets over the ratio, 0 paths of one point,
and sign-off's routing check (``signoff run signoff/mistley_frm.toml --only
routing -D stage=...``) passed its opens, shorts, min-area and layer items::

    FAIL  routing      5 of 6 items passed, 138 s
            fail pending/*: nothing fails under the pending row mistley_frm:routing:*: remove the row

Two costs showed: the global router dropped the rule on 25 of the 108
rerouted trunks to fit them among the routed nets (GRT-0273), and four of the
11 nets left over the antenna ratio were rerouted trunks. From run r10 the
diodes therefore go in the detailed router's own session first
(``flow/post_detail_route.tcl``, up to two rounds, with the route written
before them in case the session stops), where the trunks keep their wires;
the round in a session of its own takes only what those rounds leave. The
ECO round (``eco/eco_round.tcl``) routes the trunks afresh too whenever it
reroutes anything.

Slow clock nets
---------------

Run r09 repeated r08 up to global routing with a second transition repair on
the final global routes. 457 pins were over 0.5 ns at ss after the flow's
repair, 385 after two more passes, and 648 after the antenna diodes, which the
repair preceded (from r10 it follows them). Of 604 pins counted on the stored
global routes, about 370 lay on clock nets: the trees' own buffers, which
repair leaves alone. With the placement estimate at the tree stage, 65 clock
nets had a load over 0.3 ns at ss:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - half perimeter (um)
     - worst load, ss (ns)
   * - ``clknet_3_4_0_axil_clk``
     - 3
     - 2,594
     - 0.870
   * - ``clknet_6_53_0_clk_regs``
     - 9
     - 1,948
     - 0.840
   * - ``clknet_0_u_regfile/g_profile[10].profile_clk``
     - 19
     - 811
     - 0.650
   * - ``clknet_6_37_0_clk_regs``
     - 26
     - 369
     - 0.560

Their loads are the leaf copies and SRAM clock buffers that ``post_cts.tcl``
puts at the registers and macros, all fed from the leaf's parent net, which
then reaches across the die (the AXI4-Lite tree's level-3 buffers stand at
its root in the die's centre and feed leaves on both edges). Two tries that
kept the stage count did not help: copies of the driver beside it, fed from
the same net, only moved the load up the tree, and the slews read back after
the edits were not timed again (a property read triggers no search), so
both were judged on stale figures. Run r10 (commit ``8398fc1``) rebuilt each
such net: many
loads go in groups of at most six within 250 um, each behind a buffer of the
driver's size at its centre; a load further than 600 um from its driver gets
repeaters at that pitch; every register on a branch net gets a copy of the
branch buffer. At the tree stage of r10:

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement estimate)
     - r09 tree
     - r10 tree
   * - clock nets with a load over 0.35 ns at ss
     - 35 over 0.3 ns
     - 9
   * - worst clock-net load at ss (ns)
     - 0.870
     - 0.750 (``clknet_6_52_0_clk_regs``, 8 loads over 1.9 mm)
   * - register clock pins over 0.15 ns at tt
     - 1 (0.227 ns)
     - 0 (worst 0.068 ns)
   * - setup WNS at 12.7 ns, ss (ns)
     - +0.613
     - +0.044
   * - hold WNS, ff (ns)
     - +0.146
     - +0.150

The setup loss is one path: ``rad_ready`` to ``u_tdm_store/tdm_ready`` now
passes a hold delay cell (``dlygate4sd3_1``, 1.27 ns at ss) that hold repair
put on the port for ``u_egress/transferred``, whose clock arrives 0.31 ns
after the tree's mean at ff; through the cell that endpoint keeps +0.37 ns
of hold. Three nets that carry leaf copies into the SRAM columns
(``clknet_6_52_0``, ``clknet_6_53_0``, ``clknet_6_0_0``) stay over 0.6 ns by
the estimate: their loads lie within 600 um of the driver in opposite
directions, so neither rule takes them.

Run r10 did not route. The rebuilt trees held about 780 more ``clkbuf_16``
(799 leaf copies against 420, 299 group buffers, 101 repeaters, several
repeaters of one net at the same spot), and 216 trunks of 200 um or more
took the double-width rule (110 in r08). The first global route was still
removing overflow in its second round of 30 extra iterations after 30
minutes; with the rule only on trunks of 400 um or more (133 nets) it was in
its third round after 30 minutes. Both were stopped, and the rebuild was
withdrawn (``0fe2622``): run r11 keeps r08's trees with the other fixes of
this record, and the slow clock nets stay open. A rebuild that routes needs
fewer and smaller buffers: one chain of repeaters for the loads of one
direction rather than one for each load, ``clkbuf_4`` or ``clkbuf_8``
copies for one or two registers, and the groups only where the estimate
calls for them.
