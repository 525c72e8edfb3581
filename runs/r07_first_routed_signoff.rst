First routed layout and sign-off run
====================================

This run is r06 with a hard blockage over the gap between the columns beside
each row (commit ``b3d76ee``), and is the first to reach GDS. No cell lies in
the gaps, and global routing of the placed database gave no overflow after
ten extra iterations. The flow's own figures, at 12.7 ns with 0.381 ns
uncertainty:

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - note
   * - placement
     - ss
     - +0.318
     - +0.227
     -
   * - placement
     - ff
     - +4.012
     - +0.026
     -
   * - clock tree
     - ss
     - +0.180
     - +0.498
     -
   * - clock tree
     - ff
     - +3.903
     - +0.150
     -
   * - routed, extracted
     - ss
     - +1.695
     - +2.225
     - ``make routed-timing``, no failing endpoint
   * - routed, extracted
     - ff
     - +4.518
     - +0.003
     - ``make routed-timing``, worst hold on ``axil_clk``

Global routing of the clock-tree database ended with no overflow after 20 of
30 extra iterations, and repair at global routing added 331 buffers and 34 hold
buffers::

    met1            579517        159175           27.47%             0 /  0 /  0
    met2            575390        136675           23.75%             0 /  0 /  0
    met3            620228        121231           19.55%             0 /  0 /  0
    met4            394767         45041           11.41%             0 /  0 /  0
    met5             73393          7477           10.19%             0 /  0 /  0
    Total          2243295        469599           20.93%             0 /  0 /  0

Detailed routing took 41 minutes on 8 threads and reached no violation in its
ninth iteration (36,079, 17,821, 17,498, 3,786, 416, 243, 116, 32, 32, 32, 1, 1,
0). Antenna repair after it took five rounds (126, 13, 3, 2 and 2 violations,
584 diodes), each followed by an incremental detailed route to no violation,
and left 2 nets. Decap of 500 pF was placed as 14,226 cells. The design area
after routing is 3.30 mm2 (54% of the core, decap included).

At 12.7 ns the routed database has no failing endpoint at either corner, so
no rev B instance needs to change for the flow's own timing. The sign-off
figures at 13.2 ns and the rev B sign-off with the locked 0.396 ns follow
below.

``make check-scan``, ``make check-clocks``, ``make check-floorplan``,
``make check-xprop`` and ``make check-latency`` pass on this run. The clock
check first failed on the antenna diodes that repair put on clock nets, and
now counts them apart. Clock figures, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min, mean, max (ns)
     - spread over all sinks (ns)
   * - ``clk``
     - ss
     - 2.936, 3.275, 3.577
     - 0.642
   * - ``clk``
     - ff
     - 1.120, 1.249, 1.334
     - 0.214
   * - ``axil_clk``
     - ss
     - 3.272, 3.286, 3.298
     - 0.025
   * - ``axil_clk``
     - ff
     - 1.203, 1.211, 1.216
     - 0.013

Power and static IR drop of the sustained workload, from sign-off (the SRAM
figures are estimates, since their models are typical only):

.. list-table::
   :header-rows: 1

   * - period
     - configuration
     - power (mW)
     - IR drop
   * - 13.2 ns
     - ``signoff/mistley_frm.toml``
     - SIGNOFF_POWER_132
     - SIGNOFF_IR_132
   * - 12.7 ns
     - ``signoff/mistley_frm_revb.toml --only power,ir``
     - 138.7
     - 0.047% (0.84 mV)

Both drops are fed over the block's met5 pins, as sign-off feeds a block, so
they leave out the drop above the block.
