Designed clock trees and the fourth review's fixes
=================================================

Run r08 carries the fixes of the fourth review round (R4-1 to R4-8 in the
design review) into one run from synthesis: rows cut across the column gap
(``MACRO_ROWS_HALO_X`` of 30 um), ``test_mode`` and the reset pins free and
untimed in the flow, repair to 85% of the transition and load limits, SRAM
address pins buffered beside the macros, the ``tdm_ready`` register left
between its logic and its pin, designed clock leaves, and the setup
uncertainty never below the locked 0.396 ns. Flow commits ``cf76371`` to
``bdcca9e``; RTL frozen at ``64799ad``. Timing is the flow's, at 12.7 ns with
0.396 ns, ss for setup and ff for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ss (ns)
     - hold WNS, ff (ns)
     - note
   * - placement (ideal clocks)
     - +0.796
     - +0.028
     - repair: 7,144 transition and 261 load misses, 6,389 buffers, 7,126 resized
   * - clock tree
     - +0.613
     - +0.146
     - 1 register clock pin over 0.15 ns at tt (placement estimate)
   * - global route
     - met
     - met
     - 0 overflow; repair: 1,670 transition misses, 382 buffers, 1,526 resized
   * - detailed route
     -
     -
     - 0 violations after 24 iterations (45 minutes on 8 threads)

Placement. ``flow/sram_pin_buffers.tcl`` buffered 175 of the 176 SRAM address
pins, whose drivers lay 100 um or more away. ``flow/pin_registers.tcl`` moved
320 capture registers beside the ``dout1`` pins and 83 port and reset
registers beside their pins, and left 23 output registers fed from an input
port where global placement put them (``tdm_ready``, the AXI4-Lite ready and
valid registers and the 16 ``acm_ack_frame`` registers). The floorplan check
passes, with 0 rows within the 30 x 10 um macro halo.

Clock trees. Three trials on r07's placement decided the design
(``doc/implementation.rst``, Clock trees):

.. list-table::
   :header-rows: 1

   * - trial
     - register clock pins over 0.15 ns at tt
     - note
   * - builder's leaves of 12 within 60 um, SRAM pins on leaves
     - 98 of 5,280, worst 0.922 ns
     - the AXI4-Lite tree is not clustered at all; far SRAM write clocks on
       leaves
   * - leaves split under buffers of their own, SRAM pins on buffers
     - 14, worst 0.385 ns
     - the split adds a stage: those 861 registers 0.55 ns late
   * - early leaves delayed (four rounds, 753 delay cells)
     - not measured
     - the 1st and 99th percentiles did not move; dropped

On r08's placement, leaves shared among copies of their buffer (same stage
count) left 41 pins over 0.15 ns, worst 0.731 ns, on single registers hung on
branch nets and on 10-register gated leaves; copies for far registers and
leaves of at most 8 left 1 pin (0.227 ns). ``clk`` insertion at ss 4.28 to
5.86 ns (mean 5.02), ``axil_clk`` 4.69 to 5.26 ns, after 7 delay buffers and 3
repeaters on its 1.5 mm pin-to-root wire.

Global route. The first try stopped with 100 overflows in eight tiles of the
register file (x 2,070 to 2,173 um, y 1,262 to 1,476 um)::

    met3            622711        126263           20.28%             3 /  1 / 55
    met4            394767         51188           12.97%             1 /  2 / 34
    [ERROR GRT-0116] Global routing finished with congestion.

The leaf copies had turned the roots of the 16 gated register-file trees
into trunks, which took the double-width rule in the densest part of the
register file. With the rule on trunks of 200 um or more only (110 nets), the
route has no overflow. Antenna repair after it (30% margin) went from 853
violations to 7 in five rounds, with 1,151 diodes.

Detailed route. The first route reached 0 violations, then the flow's
antenna repair after it stopped in the global router and lost the route::

    [INFO GRT-0012] Found 81 antenna violations.
    [INFO GRT-0015] Inserted 178 diodes.
    [ERROR GRT-0183] Net u_tdm_store/net790: heap underflow during 3D maze routing.

The same error came back in a session of its own on the saved route, with
diodes alone and with congestion allowed (130 violations, 245 diodes). The
flow now skips its own rounds after detailed routing, and
``flow/antenna_diodes.tcl`` puts a diode beside each pin over the ratio,
takes the wires off those nets alone, routes them globally and then in
detail. On r07's saved route (two nets over the ratio, on SRAM address pins)
it inserted the two diodes, which found no site within 150 um of the macro
pins and were placed within 400 um, and the global route ran clean.

Antenna diodes. The route was saved before any antenna round, with 81 nets
over the ratio. One round of ``flow/antenna_diodes.tcl`` put 108 diodes
beside 108 pins of those nets, legalized within 50 um, rerouted the 81 nets
and left 0 routing violations and 14 nets over the ratio.

Routed timing (flow, extracted, 12.7 ns, 0.396 ns): setup +0.112 ns at ss
(``u_regfile/rd_err``, the register read of review R3-1), then +0.365 ns
(``u_fragmenter/wr_data[28]``); no failing setup endpoint. Hold -0.082 ns at
ss and -0.040 ns at ff (TNS -0.149 and -0.122 ns), on the ``din0`` pins of
bank 1's low SRAM.

Sign-off of rev A on this GDS (``signoff run signoff/mistley_frm.toml -j 8``,
configuration of commit ``6b1d999``), both modes at ss, tt and ff. Setup at
13.2 ns: +0.612 ns at ss (``u_regfile/rd_err``), +4.448 ns at ff. The checks::

    PASS  lock, design, size, structure, equiv, bench, coverage, gatesim,
          grid, macros, corners, power, mutants, constrained, exceptions,
          sdc, ir
    FAIL  crossings    3 of 4 items passed
          fail other/rst_n: rst_n, axil_rst_n: matches no crossing that an
          earlier entry has not taken
    OPEN  antenna      fail nets: 14 nets break an antenna rule: net71 on met1
          at u_axil_reset/stage_n[0]$_DFF_P_/D (ratio 1065.52, at most 400.00)
    FAIL  placement    4 of 5 items passed
          fail pending/taps: nothing fails under the pending row
          mistley_frm:placement:taps: remove the row
    FAIL  parasitics   fail ss_100C_1v60: 70 of 50627 loaded nets have no or
          partial parasitics (unrouted or open?): clk_pin7338,
          clknet_1_0_0_clk_regs, clknet_1_1_1_clk_regs, ...
    FAIL  electrical   slew/func/ss_100C_1v60: 804 pins over; worst
          u_regfile/_11725_/C 2.53 ns (at most 0.5); capacitance: 2 pins over,
          u_regfile/_11724_/Y 307.9 fF (at most 184)
    FAIL  slack        hold/func/ss_100C_1v60: -0.082125 ns (at least 0),
          u_fragmenter/wr_data[26]$_DFF_P_/Q to
          u_packet_buffer/g_bank[1].u_low/u_macro/din0[26]; 3 of 11056
          endpoints miss
    OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.8231 ns (at most
          0.5); slew/func/tt_025C_1v80: 286.97 ps (at most 150), 1 of 5263
          pins over
    FAIL  routing      3 of 6 items passed
          fail opens: 70 of 50635 signal nets open: clknet_6_54_0_clk_regs
          (u_packet_buffer/g_bank[0].u_high/sram_clock_buffer7332/A on li1 at
          1557.803 1641.860 um does not reach clkbuf_leaf_44_clk_regs/A), ...
          fail rules/Min_Area/met3: 88 ... clk_pin7338 at 1586.310 66.980 um
          fail rules/Min_Area/met4: 75 ... axil_clk_repeated_27341 at 859.740
          537.540 um
    FAIL  drc          3 of 5 items passed
          fail rule/m3.6: 88 of 'm3.6 : min. m3 area : 0.240um²'
          fail rule/m4.4a: 75 of 'm4.4a : min. m4 area : 0.240um²'
    FAIL  record       16 of 19 items passed
          fail cell_area_um2: 4.7363e+05, recorded as 4.4428e+05
          fail excepted_endpoints: 10, recorded as 8
          fail power_mw: 138.27, recorded as 135.22
    SIGNOFF FAIL mistley_frm (not signed off): 19 passed; failed: crossings,
          placement, routing, drc, lvs, parasitics, slack, electrical, record;
          open: antenna, clocks
    FAIL  lvs          10 of 11 items passed
          fail opens: 70 opens: clk_pin7338 is in 3 pieces, the smallest with
          delaybuf_4_clk/A (1445.32, 72.08), delaynet_11_clk is in 2 pieces,
          ... clknet_6_0_0_clk_regs is in 2 pieces

Before and after, against r07:

.. list-table::
   :header-rows: 1

   * - check
     - r07
     - r08
   * - taps
     - 22 cells up to 27.6 um
     - pass
   * - clock transition at tt
     - 843 ps, 300 pins
     - 287 ps, 1 pin
   * - transitions over 0.5 ns at ss
     - 2,485 pins, worst 2.87 ns
     - 804 pins, worst 2.53 ns
   * - antenna
     - 2 nets
     - 14 nets
   * - port skew of ``clk``
     - 0.512 ns
     - 0.823 ns
   * - hold at ff
     - +0.088 ns
     - -0.040 ns
   * - setup at 13.2 ns, ss
     - +0.427 ns
     - +0.612 ns
   * - parasitics
     - pass
     - 70 nets partial

Diagnosis, for the next run. Taps and the clock transitions are closed at
their causes. The crossing failure is the configuration's: the shift-mode
entry for the reset pins matches nothing since the shift constraints hold
both reset pins, and it is removed; ``--only crossings`` then passes, 3 of 3
items, on the same database. The hold misses are on the SRAM write
data of one macro whose write clock now has a buffer of its own, later than
the register leaves, and routing added to it after the repair at the clock
tree. The routing check finds 70 clock nets open, with min-area markers on the
clock pin and repeater nets: these are the 70 nets with partial parasitics.
The flow's detailed route before the antenna round reported 0 violations, and
so did the antenna round's; the round reroutes in a session of its own, and
the router there also rewrites neighbouring wires and clock trunks, which the
check of r07's test route (one diode net) did not look at. So the antenna
round of ``flow/antenna_diodes.tcl`` is one suspect; the other is the trunk
nets that ``flow/post_cts.tcl`` reconnects by hand (the leaf copies and the
SRAM clock buffers hang on them, and the first open net named is one), under
the double-width rule. The LVS check finds the same 70 nets in pieces, and all that it names are
trunks with the double-width rule (110 nets in r08; r07 had the rule on 171
and passed LVS), which points at the antenna round's session of its own. The
route of r08 is not valid. The worse port skew and the transition misses in the register
file may follow from the open clock nets; the clock-check insertion figures of this run (3.49 to
5.28 ns at ss, mean 4.25 ns, against 5.02 ns at the clock-tree stage) read
low for the same reason, since 70 mostly clock nets lack their wires.
