Rev A rebuilt from an empty build folder: run r16
=================================================

The machine that held run r13's build folder was replaced after run r15,
so rev A was rebuilt by ``make route`` and ``make final`` from an empty
build folder, with the files of commit ``50bacdf`` up to the rev A ECO
stage and of commit ``6a74492`` for the clean-up round that followed it.
The flow ran on eight threads, the ECO stage and the clean-up round on
twelve.

The flow repeats run r13
------------------------

Up to the flow's final database the run repeated run r13's figures
exactly, which shows that the flow is repeatable at a fixed thread count
on a new machine:

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing at 12.7 ns)
     - r13
     - r16
   * - setup / hold WNS after placement (ss / ff)
     - +0.778 / +0.027 ns
     - +0.778 / +0.027 ns
   * - spread leaves shared among copies; fan-out buffers
     - 288 among 455; 155 under 38 nets
     - 288 among 455; 155 under 38 nets
   * - setup / hold WNS after the clock trees
     - +0.601 / +0.148 ns
     - +0.601 / +0.148 ns
   * - transition violations before repair pass 1, pass 2, after
     - 286, 171, 138
     - 286, 171, 138
   * - global route usage, overflow
     - 494,378, 0
     - 494,378, 0
   * - detailed route
     - 0 violations
     - 0 violations (after 27 iterations)
   * - diodes in the router's session, nets left over the ratio
     - 531 and 18, 3 left
     - 531 and 18, 3 left

The stages took, on this machine: synthesis 27 s, floorplan 28 s,
placement 7 minutes, clock trees 3 minutes, global routing with its two
repair passes 30 minutes, detailed routing with the diodes 84 minutes,
fill and the flow's GDS 3 minutes (2 hours 6 minutes to the routed
database).

Rev A ECO stage
---------------

The stage repeated run r15's lines up to its first diode pass (the same
6 buffers moved beside their pins, 144 transitions by the estimate after
its edits, setup +0.641 ns, hold +0.070 ns at ff, 108 cells legalized
within 100 um, 157 nets and 103 trunks on 2,818 guides routed, the first
detailed route clean after 22 minutes). Its first detailed route left 5
nets over the antenna ratio, all new or rerouted signal nets
(``u_regfile/_02924_``, ``u_regfile/net3596``,
``u_fragmenter/u_crc/net9325``, ``net9337`` to two scan-enable leaf
buffers and ``net9341``). The diode pass put 7 diodes beside their pins,
which cleared every antenna, and its detailed route stopped at its 24
iterations with 5 violations::

    eco: reva: diode pass 1 left 5 routing violations and 0 antenna nets
    eco: reva touched: 64 added, 35 resized, 6 moved, 0 removed, 105 in all, 0.20% of 51310 instances (fill, tap, decap and diode aside); 10 diodes added
    eco: reva after: setup at ss WNS 0.639 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: hold at ff WNS 0.071 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: 126 max transition, 0 max capacitance violations
    eco: reva: 5 routing violations, 0 antenna nets, done

The stage took 56 minutes. The violations lie together in the dense
register-file region::

    Metal Spacing  met1  u_regfile/_05141_                        (2110.14, 1459.24)
    Short          met1  u_regfile/_03068_ u_regfile/_03693_      (2108.98, 1453.94)
    Short          met1  u_regfile/_05143_ u_regfile/net3596      (2112.48, 1459.38)
    Short          met1  u_regfile/_03683_ u_regfile/_03693_      (2110.64, 1454.28)
    Short          met2  u_regfile/_01665_ u_regfile/net3598      (2128.12, 1443.74)

The diode of ``u_regfile/net3596`` (``antenna_diode_reva_1_3``) stands at
(2112.32, 1460.64) um, beside them. The route held 5 to 13 violations
there from its 12th iteration on; run r15, whose diode pass had no
iteration limit, still held 2 at its 46th.

Clean-up round
--------------

A shorted database fails sign-off's DRC and LVS, so ``make final`` gained
a clean-up round after the stage (``eco/reva_clean.tcl``, commit
``6a74492``): it reads the stage's last report of the detailed router,
opens the nets that its markers name and the signal nets of every cell
within 3 um of them (99 nets here), routes them again from a fresh global
route with the clock trunks on their guides, and touches no cell.

Its lines::

    eco: reva_clean: 5 violations in 5_route_drc_diodes_reva_1.rpt on 8 nets; 99 nets within 3 um to route again
    eco: reva_clean: 103 trunks opened on their 2818 guides
    eco: reva_clean: detailed routing pass 1 left 0 violations (25 minutes)
    eco: reva_clean: diode pass 1 left 0 routing violations and 2 antenna nets   (7 nets, 11 diodes)
    eco: reva_clean: diode pass 2 left 0 routing violations and 1 antenna nets   (2 nets, 4 diodes)
    eco: reva_clean: diode pass 3 left 0 routing violations and 0 antenna nets   (1 net, 1 diode)
    eco: reva_clean touched: 0 added, 0 resized, 0 moved, 0 removed, 0 in all, 0.00% of 51374 instances (fill, tap, decap and diode aside); 16 diodes added
    eco: reva_clean after: setup at ss WNS 0.639 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: hold at ff WNS 0.069 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: 209 max transition, 0 max capacitance violations
    eco: reva_clean: 0 routing violations, 0 antenna nets, done

The round took 56 minutes. The fresh routes of the 99 register-file nets
broke the antenna ratio on 7 of them, which three diode passes cleared
with 16 diodes, each pass's route ending clean. The price is in
transitions: the stage's own timing counts 209 pins over the limit at ss,
against 126 before the round, since the new routes and diodes load the
rerouted nets in the dense region more than the routes that they
replaced.

Rev A at 12.7 ns in sign-off
----------------------------

Rev A's final database in sign-off's rev B configuration at 12.7 ns
(``slack``, ``clocks``, ``electrical``, ``ir`` and ``power``, a scratch
copy of ``signoff/mistley_frm_revb.toml`` on rev A's files without
``[frozen]``, in a folder of its own)::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.78959 ns (at most 0.5), u_regfile/rd_err$_SDFF_PP0_/CLK at 5.725, mean 4.935; 14 of 240 port registers over
    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 209 pins over; worst u_regfile/_10509_/C 1.813 ns (at most 0.5), u_regfile/_09799_/B1 1.812 ns (at most 0.5)
    figures: power_mw=146.7 period_ns=12.7 setup_slack_ns=0.13895 hold_slack_ns=0.068516

Setup WNS +0.139 ns at ss, TNS 0, no failing endpoint, so no instance
needs touching for timing at 12.7 ns (0 of 51,374 against the 3% cap of
1,541); hold +0.069 ns at ff; power 146.7 mW (87.0 mW in the SRAMs,
an estimate) and a static IR drop of 0.047% (0.84 mV) at 12.7 ns. The
worst setup path is the core reset's distribution from
``u_core_reset/stage_n[1]`` to ``u_fragmenter/beat_bytes[3]`` through 35
repeaters, the case that review R4-6 names; it lies within 0.3 ns of
failing. In r13 the worst was ``rst_n`` at -0.261 ns; the stage's move of
its buffers closed it.

Port skew
---------

Rev A's port skew is 0.790 ns at ss (r13 0.752 ns), 14 of 240 port
registers outside 0.5 ns of the mean. The clock paths of the worst, read
on the clock-tree database with placement parasitics at ss (the same
tree as the final database), show the cause:

.. list-table::
   :header-rows: 1

   * - register
     - path below level 4
     - clock pin
   * - ``u_fragmenter/in_data[45]``
     - ``clkbuf_5_3_0`` (0.241 pF, 0.511 ns), ``clkbuf_6_6_0`` at
       (1,317, 611) um driving four leaves at x = 55 to 97 um
       (0.339 pF, slew 0.52 ns, 0.719 ns), leaf 0.508 ns
     - 5.702 ns
   * - ``u_regfile/rd_err``
     - ``clkbuf_5_26_0`` (0.561 pF, 0.840 ns), ``clkbuf_6_52_0``
       (0.527 pF, nine loads, 1.084 ns), leaf 0.617 ns
     - 6.518 ns
   * - ``u_acm_ctrl/acm_ack_frame[4]``
     - ``clkbuf_5_20_0``, then a leaf copy on the level-5 net (0.236 ns)
     - 4.554 ns

A level with a load of about 0.06 pF takes 0.30 to 0.32 ns. The late
registers hang on level-5 and level-6 branch nets whose buffers the tree
builder put in the packet-buffer columns while their loads lie up to
1.3 mm away in the west strip; the early ones hang on leaf copies, which
stand one level shallower than a leaf. 63 clock nets carry more than
0.12 pF, the ``axil_clk`` level-3 nets 0.26 to 0.60 pF. A repeater on
such a net only trades a stage's delay for a sharper slew (an estimated
0.2 ns of gain), so the fix is in the tree's shape: branch buffers for
the west strip placed in the strip, and leaf copies as deep as a leaf.
It changes the tree, so it needs a new run from the clock-tree stage.

Sign-off of rev A
-----------------

The whole sign-off of rev A's GDS (``signoff run signoff/mistley_frm.toml
-j 8 --record``, both modes at ss, tt and ff; its configuration now reads
the clean-up round's flow variant)::

    PASS  lvs          11 of 11 items passed, 935 s
    PASS  drc          3 of 3 items passed, 1613 s
    FAIL  antenna      1 of 2 items passed
            fail pending/nets: nothing fails under the pending row mistley_frm:antenna:nets: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/setup/*: nothing fails under the pending row mistley_frm:slack:setup/*: remove the row
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 209 pins over; worst u_regfile/_10509_/C 1.813 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 32 pins over; worst u_regfile/_10509_/C 1.178 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 4 pins over; worst u_regfile/_10509_/C 0.8246 ns (at most 0.5)
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.78959 ns (at most 0.5), u_regfile/rd_err$_SDFF_PP0_/CLK at 5.725, mean 4.935; 14 of 240 port registers over
    SIGNOFF FAIL mistley_frm (not signed off): 25 passed; failed: antenna, slack; open: clocks, electrical

The antenna and setup rows were removed from ``signoff/pending``, and a
run of those two checks alone then passed (``--only antenna,slack``, its
own folder): antenna 1 of 1, slack 36 of 36, setup +0.515 ns at ss, hold
+0.069 ns at ff. Power 142.9 mW at 13.2 ns (85.5 mW in the SRAMs, an
estimate), static IR drop 0.046% (0.83 mV). The scan flush passes on the
routed netlist (``make check-scan``), and ``make check-clocks`` gives
``clk`` insertion 4.07 to 6.00 ns at ss and 1.54 to 2.19 ns at ff.

.. list-table::
   :header-rows: 1

   * - sign-off, rev A at 13.2 ns
     - r13
     - r16
   * - setup WNS at ss
     - -0.011 ns (``rst_n``)
     - +0.515 ns
   * - hold WNS at ff
     - +0.011 ns
     - +0.069 ns
   * - pins over 0.5 ns at ss / tt / ff
     - 243 / 88 / 39
     - 209 / 32 / 4
   * - nets over the antenna ratio
     - 1
     - 0
   * - port skew at ss
     - 0.752 ns
     - 0.790 ns
   * - DRC, LVS, routing
     - pass
     - pass
   * - cell area
     - 0.503 mm2
     - 0.505 mm2

Rev A is not signed off: transitions and port skew stay open with their
causes in ``signoff/pending``. The rev B rounds did not run on r16 in this
run.

The flow's routed timing of the same database at 12.7 ns (``make
routed-timing``, extracted at each corner in a session of its own) gives
+0.139 ns at ss on the same path, equal to sign-off's WNS.
