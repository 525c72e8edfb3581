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
