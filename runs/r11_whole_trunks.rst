Whole clock trunks: run r11
===========================

Run r11 is r08's flow with the fixes of the record "Open clock trunks and slow
clock nets": the trunks routed afresh in any antenna round of its own
session, the antenna diodes tried first in the detailed router's session, a
second transition repair on the final global routes, and r08's clock trees.
Flow files as of commit ``0fe2622`` with ``flow/post_global_route.tcl`` of the
commit after it (the repair before the diodes); RTL frozen at ``64799ad``.
The run was made from a second checkout of the same files. Timing is the
flow's at 12.7 ns with 0.396 ns, ss for setup and ff for hold, except where
sign-off is named.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, ss (ns)
     - hold WNS, ff (ns)
     - note
   * - clock tree
     - +0.613
     - +0.146
     - the same tree as r08
   * - global route
     - met
     - met
     - 0 overflow (18 extra iterations); transition misses by the global
       routes: 457 after the flow's repair, 432 and 385 after two more
       passes, 648 after the diodes
   * - detailed route
     -
     -
     - 0 violations after 20 iterations, 82 minutes on 8 threads; 85 nets
       over the antenna ratio
   * - antenna rounds
     -
     -
     - both stopped at the placement check (DPL-0033): ten tie cells that
       decap insertion had put against their neighbours failed the padding
       check that the diodes' legalization had switched on; the route went on
       without diodes (fixed in the flow since, not yet run)
   * - routed, extracted
     - +0.124 (``u_fragmenter/beat_bytes[3]``)
     - met
     - no path of one point on any of the 110 trunks

Sign-off of rev A (``signoff run signoff/mistley_frm.toml``, configuration of
the commit that adds this record):

.. code-block:: text

    PASS  lock, design, size, structure, bench, equiv, coverage, crossings,
          gatesim, grid, corners, placement, power, macros, mutants,
          constrained, exceptions, sdc, ir, rtl
    FAIL  parasitics   3 of 4: nothing fails under the pending row: remove the row
    FAIL  routing      5 of 6: nothing fails under the pending row: remove the row
    FAIL  lvs          11 of 12: nothing fails under the pending row: remove the row
    FAIL  slack        36 of 37: nothing fails under the pending row (hold): remove the row
    OPEN  antenna      85 nets break an antenna rule: net71 on met1 at
          u_axil_reset/stage_n[0]$_DFF_P_/D (ratio 1071.07, at most 400.00), ...
    FAIL  electrical   slew/func/ss_100C_1v60: 824 pins over; worst
          u_fragmenter/u_crc/wire1334/A 1.824 ns (at most 0.5); 203 at tt, 7 at ff
    OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.74393 ns (at most 0.5),
          u_regfile/rd_err$_SDFF_PP0_/CLK at 5.688, mean 4.944; clock slew at tt
          274.28 ps on 1 of 5263 pins
    FAIL  drc          3 of 4: nothing fails under the pending row: remove the row
    OPEN  record       cell_area_um2 4.7444e+05, recorded as 4.4428e+05; power_mw 139.5,
          recorded as 135.22; wire_length_um 3.3535e+06, recorded as 3.2864e+06
    figures: ... cell_area_um2=4.7444e+05 wire_length_um=3.3535e+06 power_mw=139.5
             period_ns=13.2 setup_slack_ns=0.3058 hold_slack_ns=0.032718
             timed_endpoints=22324 exceptions=9 excepted_endpoints=8
    SIGNOFF FAIL mistley_frm (not signed off): 21 passed; failed: routing, drc,
          lvs, parasitics, slack, electrical; open: antenna, clocks, record

So the 70 open trunks, their parasitics, the 163 min-area markers and the
hold misses of r08 (-0.082 ns at ss on bank 1's SRAM write data) are gone:
routing, parasitics, LVS, DRC, hold and load pass, and their pending rows
are removed (each of those checks failed only on its row).
The hold miss had been read through a write-clock trunk that was open. What
stays open: the antenna nets (no diode round ran), the transitions, port
skew and one register clock pin. Setup at 13.2 ns and hold pass at every
corner; sign-off's worst setup path at 13.2 ns is ``rst_n`` to the core
reset synchronizer's first stage (+0.306 ns), a path that the flow leaves
untimed (its SDC false-paths the reset pins, so that ``test_mode`` can stay
free), so no repair saw it. The record check holds cell area, power and wire
length to r07's figures; they are not recorded again until the misses are
closed.

Rev A's database at 12.7 ns: the rev B configuration with ``--only timing``
(its own ``--out``) on a copy of this database gives setup +0.056 ns at ss
(``rst_n`` to ``u_core_reset/stage_n[0]``, a path that the flow leaves
untimed), hold +0.033 ns at ff and +0.278 ns at ss, and the same transition
and port-skew misses. No rev B round has run.
