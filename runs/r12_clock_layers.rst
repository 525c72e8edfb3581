Clock nets on the clock layers and the rev A ECO stage: run r12
===============================================================

Run r12 takes the transition misses of run r11 apart by cause and fixes the
two that the flow makes: clock nets routed on met1 and met2, and signal nets
whose detailed routes came out far longer than their global routes. Built
by ``make final`` from the files of commit ``280b52e`` (the ECO stage ran on
eight threads, since the make that ran it had read the setting before it
became twelve); RTL frozen at ``64799ad``. Timing is the flow's at 12.7 ns with 0.396 ns, ss for setup and
ff for hold, except where sign-off is named.

Diagnosis of r11's transition misses
------------------------------------

Sign-off of r11 found 824 pins over 0.5 ns at ss (``max_slew.rpt`` of the
``func`` mode at ss). Sorted by net (each pin once, antenna diode pins
included; scratch script over sign-off's own report and parasitics):

.. list-table::
   :header-rows: 1

   * - nets
     - pins over
     - worst
     - what they are
   * - 28 clock nets
     - 402
     - 1.054 ns
     - 16 roots of the gated register-file trees
       (``clknet_0_u_regfile/g_profile[N].profile_clk``, a ``clkbuf_16``
       driving 4 branch buffers and 11 to 15 leaf copies over 530 to 860 um);
       7 ``clk`` branch nets that feed leaf copies across the die (300 to
       1,950 um); 4 ``axil_clk`` trunks (1.8 to 2.6 mm)
   * - 272 signal nets
     - 595
     - 1.824 ns
     - repair buffers (``wire*``, ``load_slew*``, ``buf_6`` to ``buf_16``)
       and gates in the register file, frame builder and packet buffer,
       many with antenna diodes

No clock net of r11 drives a register and buffers at once except three
(see below), so the global router should have given the clock nets the
clock layers, met3 to met5 (``set_routing_layers -clock met3-met5``; the
router applies the clock range to clock nets that drive no register pin).
The routed wires say otherwise:

.. list-table::
   :header-rows: 1

   * - net
     - r11 global route guides (um)
     - r11 detailed wires (um)
     - fresh global route of r11's tree (um)
   * - ``clknet_3_4_0_axil_clk`` (trunk, double-width rule)
     - met1 814, met2 621, met3 586, met4 731
     - met1 765, met2 580, met3 562, met4 718
     - met1 28, met2 28 (pin access), met3 1,387, met4 1,325
   * - ``clknet_0_u_regfile/g_profile[15].profile_clk``
     - met1 393, met2 1,201, met3 1,428, met4 787
     - (extracted: the pins over the limit up to 1.054 ns)
     - met1 262, met2 476, met3 1,332, met4 718
   * - ``clknet_0_u_regfile/g_profile[2].profile_clk``
     - met1 1,104, met2 849, met3 842, met4 442
     -
     - met1 193, met2 290, met3 904, met4 607
   * - all 254 clock nets without registers
     - met1-met2 38,916; met3-met5 124,855
     -
     - met1-met2 28,138; met3-met5 135,882

The fresh route is a global route alone of r11's clock-tree database with
the flow's layer settings (``pre_global_route.tcl``). The difference comes
from the incremental routes of the repairs after global routing (each
``repair_design`` pass moves cells and routes the changed nets again) and
the router's antenna repair, which route those nets again outside the clock
layers. On met1 and met2 a wire has about six times the resistance per um
of met3: ``clknet_3_4_0_axil_clk`` extracted to 366 fF and 2,667 ohm.

The signal nets have the same kind of cause: ``u_regfile/net4122``
(``wire4123``, ``buf_8``, 9 loads within 407 um of half perimeter) came out
of detailed routing with 1,650 um of wire, 1,170 um of it on met1 and met2,
320 fF and 2,434 ohm, and 1.091 ns at ss, where the global route that the
repair saw was much shorter. A repair on the global routes cannot see this;
a repair on the extracted wires of the routed design can.

The register ``u_tdm_store/g_buffer[0].u_sram/rd_data[29]`` (274 ps at tt in
sign-off) hung on ``clknet_6_60_0_clk_regs``, a branch net of 644 um to ten
buffers; post_cts.tcl left it there since it stood 70 um from the buffer,
under the 75 um rule. Two more registers stood on such nets
(``clknet_6_47_0``, 323 um; ``clknet_6_21_0``, 204 um).

Changes
-------

- ``post_global_route.tcl``: after the repair passes, every net is routed
  afresh, and the clock guides by layer are logged before and after.
- ``post_cts.tcl``: every register on a branch net wider than a leaf
  (150 um) gets a copy of the branch buffer beside it.
- ``make final`` now runs the rev A ECO stage (``eco/reva.tcl``) on the
  flow's final database: transitions and loads repaired on the extracted
  wires with a 20% margin, hold at ff, SRAM inputs over the antenna ratio
  buffered, the clock nets over the limit opened and routed again as they
  stand, antenna diodes, fill. Its result is rev A's final database.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - what happened
   * - 1
     - the router's antenna repair after the repair passes placed and
       legalized 867 diodes, then stopped in its reroute:
       ``[ERROR GRT-0183] Net clknet_5_2_0_clk_regs: heap underflow during 3D
       maze routing.`` (the fault seen after detailed routing in r08)
   * - 2
     - the repair wrapped so that the fresh route would route the diode
       nets: the router keeps no route after the stop, and the check after
       it stopped with ``[ERROR ANT-0008] No detailed or global routing
       found.``
   * - 3
     - checks moved after the fresh route: the fresh route in the same
       session stopped with ``[ERROR GRT-0172] Invalid index for position
       (162, 88).`` after 19 extra iterations
   * - 4
     - no antenna repair after global routing; the diodes go in after
       detailed routing only

Run r12 to the flow's final database
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 280 spread leaves shared among 441 more copies (r11: 277 and 420;
       the rule for registers on wide branch nets)
   * - global route
     - 0 overflow in the first route and in the fresh one; transition misses
       by the global routes 480, 417 and 451 through the two repair passes,
       535 after the fresh route; guides of the 272 clock nets without
       registers on met1 and met2: 39,185 um after the repairs, 28,987 um
       after the fresh route (met3 to met5: 130,707 and 134,729 um)
   * - detailed route
     - 0 violations after 14 iterations, 48 minutes on 8 threads (r11: 82)
   * - diodes in the detailed router's session
     - 476 nets over the ratio, 596 diodes, 18 left; 19 more diodes, 4 left
       (the whole stage 81 minutes)
   * - flow's final database, ss, with the round's extraction
     - setup +0.333 ns at 13.2 ns (reset pins untimed, as in the flow);
       hold +0.038 ns at ff; 911 pins over the 0.5 ns transition limit (r11:
       824), 2 loads over the limit; 4 nets over the antenna ratio

The fresh route put the clock nets on the clock layers, and they stayed
slow: 27 clock nets with 415 pins over the limit (r11: 28 nets, 402 pins),
now with 5,165 of their 47,004 um of wire on met1 and met2. The worst,
``clknet_6_7_0_clk_regs``, carries 2,471 um of met3 and 1,134 um of met4
and reaches 1.10 ns at ss; the register-file roots have 1.5 to 2.3 mm of
wire each, 0.59 to 0.96 ns. The cause that remains is length: a
``clkbuf_16`` drives several hundred femtofarads of wire to leaf copies and
SRAM clock buffers that stand at their registers, across the die. Neither
layers nor a reroute shortens that; a repeater on such a net, or a copy fed
from a branch net near its registers, would. The signal transitions rose
with the fresh route (535 by the global routes against 451), since the
repair passes had sized for the incremental routes; the rev A ECO stage
repairs them on the extracted wires.

Rev A ECO stage on r12
----------------------

``make final`` ran the round (``eco/reva.tcl`` at 13.2 ns) on the flow's
final database, on 8 threads in 63 minutes. Its own lines:

.. code-block:: text

   eco: reva before: setup at ss WNS 0.333 ns, TNS 0.000 ns, 0 failing endpoints
   eco: reva before: hold at ff WNS 0.038 ns, TNS 0.000 ns, 0 failing endpoints
   eco: reva before: 911 max transition, 2 max capacitance violations
   eco: reva before: 4 antenna nets
   eco: reva before: 132 signal nets and 27 clock nets over the transition or capacitance limit
   eco: reva: transitions and capacitance repaired on 132 nets: 17 added, 96 resized
   eco: reva: 27 clock nets with 415 pins over the limit to be routed again
   eco: reva: 388 nets opened (128 clock nets), global routing started
   eco: reva: detailed routing pass 1 left 0 violations
   eco: reva: 32 antenna nets, diodes 1
   eco: reva: 6 antenna nets, diodes 2
   eco: reva: 4 antenna nets left
   eco: reva touched: 18 added, 96 resized, 0 moved, 0 removed, 114 in all, 0.23% of 50542 instances (fill, tap, decap and diode aside); 52 diodes added
   eco: reva after: setup at ss WNS 0.160 ns, TNS 0.000 ns, 0 failing endpoints
   eco: reva after: hold at ff WNS -0.024 ns, TNS -0.035 ns, 2 failing endpoints
   eco: reva after: 750 max transition, 1 max capacitance violations

.. list-table::
   :header-rows: 1

   * - figure (round's extraction, 13.2 ns)
     - flow's final
     - after the round
   * - setup WNS at ss
     - +0.333 ns
     - +0.160 ns
   * - hold WNS at ff
     - +0.038 ns
     - -0.024 ns (``u_packet_buffer/g_bank[3].u_low/rd_data[21]`` and
       ``u_tdm_store/hdr_grant``, scan inputs)
   * - pins over 0.5 ns at ss
     - 911 (clock nets: 27 nets, 415 pins)
     - 750 (clock nets: 33 nets, 374 pins)
   * - nets over the antenna ratio
     - 4
     - 4

What the round shows:

- The repair on the extracted wires is right in kind but not enough in one
  pass: the repaired nets were timed with estimated wires for the new
  pieces, and the detailed routes of the 388 opened nets came out longer,
  so about 376 signal pins stay over the limit.
- Routing the clock nets again moved the clock arrivals after the round's
  hold repair, which had found nothing to do: two scan inputs now miss hold
  at ff by up to 24 ps. A hold repair after the clock nets are routed, or
  clock nets left as they are, would avoid it.
- The reroute did not help the slow clock nets, since their cause is
  length (above), and the new routes of some were longer
  (``clknet_6_1_0_clk_regs`` 4.1 mm, 1.38 ns at ss).
- Each detailed route on the whole design costs 15 to 20 minutes, and the
  opened nets' global route another 15 (the router reads every routed net
  as an obstruction first). A diode pass after the round's route costs a
  detailed route of its own, so the start's violators now get their diodes
  before it (3 here); the 28 that the reroute made cost two passes.

The flow's routed timing of the round's result at 12.7 ns (``make
routed-timing``, extracted): setup -0.117 ns at ss, ``s_axis_tvalid`` to
``u_fragmenter/ready`` (a port path through five repeaters across the die,
captured by a register 0.98 ns earlier in the tree than the mean arrival
that the input budget counts from); hold -0.024 ns at ff. 50,560 instances
without fill, decap, tap and diode cells.

Sign-off of r12's rev A database
--------------------------------

``signoff run signoff/mistley_frm.toml -j 8`` on the GDS of the ECO stage,
both modes, ss, tt and ff (36 minutes). Its verdict line:

.. code-block:: text

   SIGNOFF FAIL mistley_frm (not signed off): 25 passed; failed: slack, clocks, electrical; open: antenna, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r12, flow's own database (``--only clocks,slack,electrical``)
     - r12, after the ECO stage (whole run)
   * - setup at 13.2 ns, ss
     - +0.306 ns
     - +0.211 ns
     - +0.039 ns (``rst_n`` to ``u_core_reset/stage_n[0]``)
   * - hold, ff
     - +0.033 ns
     - +0.038 ns
     - -0.024 ns (2 scan inputs)
   * - pins over 0.5 ns, ss / tt / ff
     - 824 / 203 / 7
     - 911 / 220 / 16
     - 750 / 317 / 64
   * - loads over the limit
     - 0
     - 2
     - 1 (``u_regfile/_11138_/Y``, 271.7 fF against 227.1 fF)
   * - register clock pins over 150 ps at tt
     - 1 (274 ps)
     - 0
     - 0
   * - port skew of ``clk``, ss
     - 0.744 ns
     - 0.771 ns
     - 1.007 ns (``u_fragmenter/in_data[41]``)
   * - nets over the antenna ratio
     - 85
     - 4 (by the ECO stage's check)
     - 4
   * - DRC, LVS, routing, parasitics
     - pass
     -
     - pass

The register-clock transition at tt passes since the registers left the
wide branch nets. The ECO stage's reroute of the clock nets cost port skew,
tt and ff transitions and hold, and is taken out of ``eco/reva.tcl`` since
(not yet run as a whole; a session of the changed round on the flow's
final database of r12 went through its edits to the global route, 117 new
and resized cells, 371 nets opened of which 111 are the clock trunks, and
was stopped there). Record: cell area 0.4753 mm2, power 140.2 mW, wire length
3.407 m against r07's 0.4443 mm2, 135.22 mW and 3.286 m.

Rev A at 12.7 ns in sign-off
----------------------------

``signoff run signoff/mistley_frm_revb.toml --only timing`` with r12's rev A
database copied into rev B's place for that run (not a rev B round): setup
WNS -0.211 ns and TNS -0.333 ns at ss, three failing endpoints:

.. list-table::
   :header-rows: 1

   * - path
     - slack at 12.7 ns
     - what a fix would touch
   * - ``rst_n`` to ``u_core_reset/stage_n[0]`` (D)
     - -0.211 ns
     - the port's input buffer ``input74`` (``buf_4``, 81 fF, 0.56 ns at
       ss) and the wire to the synchronizer
   * - ``rst_n`` to ``u_core_reset/_09_/A``
     - -0.005 ns
     - the same buffer
   * - ``s_axis_tvalid`` to ``u_fragmenter/ready``
     - -0.117 ns
     - the five repeaters and the gates of the path, 22 instances by the
       flow's routed timing

Hold at ff -0.024 ns as at 13.2 ns. About 25 instances in all, 0.05% of
rev A's 50,560, against the 3% that all rev B rounds may touch. IR drop was
not run at 12.7 ns on r12 (r07: 0.047%).
