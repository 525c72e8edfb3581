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
no rev B instance needs to change for the flow's own timing. Sign-off reads
the same database with its own extraction, at 13.2 ns with 0.396 ns, and finds
less margin (below), so the rev B figure is to be taken from its own sign-off
once the ECO configuration is complete.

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
     - 135.2
     - 0.046% (0.83 mV)
   * - 12.7 ns
     - ``signoff/mistley_frm_revb.toml --only power,ir``
     - 138.7
     - 0.047% (0.84 mV)

Both drops are fed over the block's met5 pins, as sign-off feeds a block, so
they leave out the drop above the block.

Sign-off
--------

``signoff run signoff/mistley_frm.toml`` ran whole on this GDS, in both
modes at ss, tt and ff, in 32 minutes, from a second checkout of the same
commit with no pending list::

    SIGNOFF FAIL mistley_frm (not signed off): 23 passed; failed: placement,
    antenna, slack, clocks, electrical, record; not applicable: lock, frozen,
    rebuilt, levels, faults

Lock is not applicable only in that checkout, which has no locked folder
beside it; ``--only lock`` passes in the main one. Design, size, structure,
equiv, rtl, bench, coverage, mutants, gatesim, crossings, grid, macros,
routing (no router violation), power, ir, corners, parasitics, sdc,
constrained, exceptions, drc and lvs pass. Record failed because
``runs/signoff.csv`` did not exist yet, and a ``--record`` run then wrote it.
The other misses, each now in ``signoff/pending``::

    fail taps: 27.6 um (at most 15), from u_packet_buffer/wire6449 at (853.3, 1112.48) to a tap; 22 cells are too far
    fail nets: 2 nets break an antenna rule: u_packet_buffer/g_bank[0].u_high/net1392 on met4 at
        u_packet_buffer/g_bank[0].u_high/u_macro/addr0[2] (ratio 22277.07, at most 13232.60), ...
    fail slew/func/ss_100C_1v60: 2485 pins over; worst u_regfile/g_profile[12].u_gate/u_gate/SCE 2.87 ns (at most 0.5)
    fail output_setup/shift/ss_100C_1v60: -11.143 ns (at least 0), rst_n to s_axis_tready; 1 of 104 endpoints miss
    fail port_skew/func/ss_100C_1v60/clk: 0.51209 ns (at most 0.5), u_fragmenter/in_data[57]$_DFFE_PP_/CLK at 5.334, mean 4.822
    fail slew/func/tt_025C_1v80: 842.71 ps (at most 150), u_axil_reset/stage_n[1]$_DFF_P_/CLK; 300 of 5263 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode, ss / tt / ff (ns)
     - +0.427 / +3.199 / +4.298
   * - hold slack, both modes, ss / tt / ff (ns)
     - +0.456 / +0.183 / +0.088
   * - setup slack, shift mode, ss (ns)
     - -11.143, the reset bypass path only
   * - power at 13.2 ns (mW)
     - 135.2, of which 85.5 in the SRAMs (estimate)
   * - static IR drop at 13.2 ns
     - 0.046%
   * - placed cells, cell area, utilization
     - 51,355, 0.444 mm2, 51.8%
   * - wire length, vias
     - 3.29 m, 380,857

Diagnosis of each miss and the fix that follows:

- Taps. The hard blockage over the column gap removed the taps inside it,
  and repair buffers at the gap's ends lie over 15 um from the next tap. The
  rows across the gap are now cut by a row halo of 30 um, so no row and no
  cell is left there (committed after this run, and in CI).
- Antenna. Both nets end on SRAM address pins, whose run-time LEF gives a gate
  area of 0.06 um2, and five rounds of one diode each did not bring them under
  the ratio. They need a diode per round that counts, or a jumper to met5.
- Transitions. Most misses lie within 0.05 ns of the limit, where sign-off's
  extraction reads slightly more load than the flow's estimate. The worst
  ones are on ``test_mode``, which the flow holds constant and so never
  buffers, and on the antenna diodes of long nets. Repair needs a transition
  margin, and ``test_mode`` must be free in the flow as ``scan_en`` is.
- Shift mode. ``test_mode`` passes ``rst_n`` straight to the core reset, and
  ``s_axis_tready`` is gated by it, so the path from pin to pin has no budget
  in shift mode. The tester holds both reset pins inactive while shifting, so
  the shift constraints now hold them by case analysis, and the reset
  exceptions of that mode, which then match no path, are gone. Sign-off's
  slack, exceptions, constrained and sdc checks pass on this database with
  the new constraints.
- Clock transitions and port skew. The limit of 150 ps at tt is far below what
  the tree's leaves give (843 ps at the synchronizer flops beside the south
  pins). The tree needs a transition target and smaller leaf clusters, and
  the port registers' skew follows from the same tree.
