Runs
====

Each row is one flow run that decided something. Timing is at the flow's
target of 12.7 ns with 0.381 ns setup uncertainty (0.396 ns from r08 on), ideal clocks before the
clock tree, at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with
5% derates and placement parasitics, except where a row says routed. Area is
cells and macros, and from r07 on includes decap. DRC counts the router's own
markers.

``signoff.csv`` holds the main figures of the last sign-off run, written by
``signoff run signoff/mistley_frm.toml --record``, against which sign-off's
``record`` check holds later runs.

.. list-table::
   :header-rows: 1

   * - run
     - classes
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
   * - :doc:`r01_trial_synthesis`
     - 4 to 8
     - synthesis
     -
     -
     -
     -
     -
     - 2.93 to 3.06
   * - :doc:`r02_first_placement`, first
     - 8
     - placement
     - -14.695
     - -40,680
     - 0.000
     -
     -
     - 3.3
   * - :doc:`r02_first_placement`, test controls held
     - 8
     - placement
     - 0.000
     - 0.000
     - 0.000
     -
     -
     - 3.3
   * - :doc:`r03_placement_four_classes`, placement
     - 4
     - placement
     - +0.338
     - 0.000
     - +0.047
     -
     -
     - 3.10
   * - :doc:`r03_placement_four_classes`, clock tree
     - 4
     - clock tree
     - +0.082
     - 0.000
     - +0.150
     -
     -
     - 3.13
   * - :doc:`r04_global_route_congestion`
     - 4
     - global route, failed
     - 
     - 
     - 
     - 48,317
     - 
     - 3.13
   * - :doc:`r04_global_route_congestion`, east fence
     - 4
     - global route, stopped
     - +0.031 (clock tree)
     - 
     - +0.150
     - over 131,756 (iteration 5)
     - 
     - 3.13
   * - :doc:`r05_channel_blockages`, r03 floorplan placed again
     - 4
     - global route of the global placement
     -
     -
     -
     - 27,500 (iteration 10)
     -
     -
   * - :doc:`r05_channel_blockages`, placement
     - 4
     - placement
     - +0.729
     - 0.000
     - +0.051
     - 31 (iteration 10)
     -
     - 3.10
   * - :doc:`r05_channel_blockages`, clock tree
     - 4
     - global route
     - +0.039 (clock tree)
     - 0.000
     - +0.145
     - 0
     -
     - 3.12
   * - :doc:`r06_registers_at_pins`
     - 4
     - global route, failed
     - +0.246 (clock tree)
     - 0.000
     - +0.140
     - 394
     -
     -
   * - :doc:`r07_first_routed_signoff`, routed
     - 4
     - GDS and sign-off
     - +1.695 (routed, no wires read back; see the next row)
     - 0.000
     - +0.003
     - 0
     - 0 (router)
     - 3.30
   * - :doc:`r07_timing_correlation` (r07's database timed again)
     - 4
     - routed timing
     - +0.177 (routed, extracted, 0.396 ns)
     - 0.000
     - +0.088
     -
     -
     -
   * - :doc:`r07_cell_area` (r07's database)
     - 4
     - area by cause
     -
     -
     -
     -
     -
     - 0.444 mm2 of cells
   * - :doc:`r08_designed_trees`, placement
     - 4
     - placement
     - +0.796
     - 0.000
     - +0.028
     -
     -
     -
   * - :doc:`r08_designed_trees`, clock tree
     - 4
     - clock tree
     - +0.613
     - 0.000
     - +0.146
     -
     -
     -
   * - :doc:`r08_designed_trees`, first route
     - 4
     - detailed route, lost in antenna repair (GRT-0183)
     -
     -
     -
     - 0 (100 before the trunk rule change)
     - 0 (router)
     -
   * - :doc:`r08_designed_trees`, routed
     - 4
     - GDS and sign-off
     - +0.112 (routed, extracted, 0.396 ns); sign-off +0.612 at 13.2 ns
     - 0.000
     - -0.040 (sign-off -0.082 at ss)
     - 0
     - 0 (router)
     -
   * - :doc:`r09_open_trunks`, r08's route again
     - 4
     - detailed route and antenna round, judged by sign-off's routing check
     -
     -
     -
     - 0
     - 0 (router); opens 0, 11 nets over the antenna ratio
     -
   * - :doc:`r09_open_trunks`, r09
     - 4
     - global route (stopped in detailed routing)
     - met
     - 0.000
     - met
     - 0
     -
     -
   * - :doc:`r09_open_trunks`, r10 rebuilt clock nets
     - 4
     - clock tree; global route stopped with overflow after 30 minutes, twice
     - +0.044
     - 0.000
     - +0.150
     - not converged
     -
     -
   * - :doc:`r11_whole_trunks`
     - 4
     - GDS and sign-off
     - +0.124 (routed, extracted, 0.396 ns); sign-off +0.056 at 12.7 ns
     - 0.000
     - met (sign-off +0.033 at ff)
     - 0
     - 0 (router); 85 nets over the antenna ratio
     -
   * - :doc:`r12_clock_layers`, tries 1 to 3
     - 4
     - global route stopped in the router's antenna repair (GRT-0183) and,
       after it, in the fresh route (GRT-0172)
     -
     -
     -
     - 0
     -
     -
   * - :doc:`r12_clock_layers`
     - 4
     - GDS, rev A ECO stage and sign-off
     - -0.117 (routed, extracted, after the ECO stage); sign-off +0.211 at
       13.2 ns on the flow's database
     - -0.117
     - -0.024 (ff, after the ECO stage; +0.038 before it)
     - 0
     - 0 (router); 4 nets over the antenna ratio
     -
   * - :doc:`r13_fanout_and_fresh_repair`, first try
     - 4
     - global route stopped with 209 overflow in the second pass's fresh
       route (GRT-0116)
     -
     -
     -
     - 209
     -
     -
   * - :doc:`r13_fanout_and_fresh_repair`
     - 4
     - GDS, rev A ECO stage and sign-off
     - sign-off -0.011 at 13.2 ns after the ECO stage (``rst_n``); +0.126
       on the flow's database
     - -0.011 (sign-off, 13.2 ns)
     - +0.011 (ff, sign-off, after the ECO stage)
     - 0
     - 0 (router); 1 net over the antenna ratio
     - 0.503 (cells)
   * - :doc:`r13_revb_round1`, a trial on r13's rev A
     - 4
     - rev B round 1 at 12.7 ns, GDS and sign-off (rev B configuration)
     - sign-off +0.136 at 12.7 ns (-0.261 before the round)
     - 0.000
     - +0.025 (ff, sign-off)
     - 0
     - 0 (router); 1 net over the antenna ratio
     - 0.503 (cells); 13 instances touched, 0.03%
   * - :doc:`r14_port_buffers_in_placement`
     - 4
     - global route stopped with 195 overflow in the flow's first route
       (GRT-0116); withdrawn
     - +0.585 after the clock trees
     -
     - +0.148 (ff, after the clock trees)
     - 195
     -
     -
   * - :doc:`r15_reva_eco_extracted_repair`
     - 4
     - rev A ECO stage on r13's route: first detailed route clean, cut off
       by a restart in the first diode pass
     - +0.641 (ss, 13.2 ns, the stage's estimate after its edits)
     -
     - +0.070 (ff, the stage's estimate after its edits)
     - 0
     - 0 after the stage's first route; 2 in the first diode pass when cut
       off
     -
   * - :doc:`r16_rebuild_and_clean_up`, rev A ECO stage
     - 4
     - rebuilt from an empty folder (r13's flow figures exactly); ECO stage
       left 5 shorts after its diode pass
     - +0.639 (ss, 13.2 ns, the stage's own timing)
     - 0.000
     - +0.071 (ff, the stage's own timing)
     - 0
     - 0 (router); 5 after the stage's diode pass; 0 antenna nets
     -
   * - :doc:`r16_rebuild_and_clean_up`, clean-up round and sign-off
     - 4
     - GDS and sign-off (rev A, 13.2 ns); rev A at 12.7 ns in sign-off
     - sign-off +0.515 at 13.2 ns; +0.139 at 12.7 ns
     - 0.000
     - +0.069 (ff, sign-off)
     - 0
     - 0 (router); 0 antenna nets
     - 0.505 (cells)
   * - :doc:`r16_revb_rounds`, a trial on r16's rev A
     - 4
     - rev B rounds 1 and 2 at 12.7 ns, GDS and rev B's whole sign-off
       (SIGNOFF FAIL: port skew, transitions, record)
     - sign-off +0.139 at 12.7 ns
     - 0.000
     - +0.071 (ff, sign-off)
     - 0
     - 0 antenna nets
     - 57 instances touched by the rounds' count, 0.11%
   * - :doc:`r17_clock_trees`
     - 4
     - trees shaped from the floorplan (trials at the clock-tree stage);
       first build stopped in the rev A ECO stage (EST-0104, fixed); second
       build's detailed route stopped at iteration 18, not converging
     - +0.778 (ss, 12.7 ns, placement); +0.088 after the clock trees
     - 0.000
     - +0.147 (ff, 12.7 ns, after the clock trees)
     - 185 (second repair pass's route)
     - 103 at iteration 17, in one register-file spot
     -
   * - :doc:`r18_register_file_room`, three placements against r17's packing
     - 4
     - partial blockage (kept), padding in every legalization (global-route
       stage stopped, GRT-0116), padding of crowded bins (first global
       route not ended, stopped)
     - +0.348 (ss, 12.7 ns, placement, the blockage); +0.009 after the
       clock trees
     - 0.000
     - +0.544 (ss) and +0.150 (ff, 12.7 ns, after the clock trees)
     - 0 in every route of the blockage's run; 179 with padding
     - 0 after 11 iterations (36 minutes); 0 after each diode round
     -
   * - :doc:`r18_register_file_room`, rev A ECO stage and sign-off
     - 4
     - rev A at 13.2 ns (three make final tries, two stage faults and one
       round fault fixed); sign-off SIGNOFF FAIL: final netlist wrong
       (port-register moves across clock gates)
     - sign-off -0.144 at 13.2 ns (the register read)
     - -0.144
     - +0.076 (ff, sign-off)
     - 0
     - 0 (router); sign-off: 1 short, 1 open, 6 DRC markers at two
       repaired cells; 0 antenna nets
     - 0.500 (cells)
   * - :doc:`r19_clock_domains`
     - 4
     - rev A at 13.2 ns (make final); sign-off SIGNOFF FAIL: antenna
       (6 nets), transitions (17 pins at ss), clock pins over 150 ps at tt
       (39) and port skew (0.509 ns); equivalence, gate-level simulation,
       grid and routing pass
     - +0.348 (ss, 12.7 ns, placement); +0.032 after the clock trees;
       sign-off +0.0496 at 13.2 ns; flow's routed database -0.451 at
       12.7 ns (the CRC's answer across the die)
     - 0.000 (13.2 ns)
     - +0.067 (ff, sign-off)
     - 0 in every route
     - 0 after 9 iterations (53 minutes); 0 after the ECO stage
     - 0.500 (cells)
   * - :doc:`r20_write_stage`
     - 4
     - r19's flow with the write stage held beside the CRC at global
       placement; rev A ECO stage done (0 antenna nets, 16 pins over
       the transition limit); the clean-up round's GDS and sign-off were
       lost with the machine
     - +0.493 (ss, 12.7 ns, placement); +0.054 after the clock trees;
       routed (flow's final database) +0.127 at 12.7 ns and +0.377 at
       13.2 ns (``rad_ready`` to ``tdm_ready``)
     - 0.000
     - +0.150 (ff, 12.7 ns, after the clock trees); +0.081 (ff, 13.2 ns,
       routed)
     - 0 in every route
     - 0 after 11 iterations (32 minutes)
     -
   * - :doc:`r21_weight_zero_rebuild`
     - 4
     - rev A of the RTL of commit ``2c9f8c3`` (weight-0 ingress, STATUS)
       from synthesis, ECO stage and clean-up round; sign-off SIGNOFF OPEN
       (28 pass, transitions 9 pins at ss open); rev B rounds 1 and 2 at
       12.7 ns (6 instances touched) and rev B's sign-off
     - +0.841 (ss, 12.7 ns, placement); +0.569 after the clock trees;
       sign-off +0.428 at 13.2 ns; rev A at 12.7 ns +0.144 by the rev B
       rounds' timing
     - 0.000
     - +0.053 (ff, sign-off)
     - 0
     - 0 after 10 iterations (28 minutes); 0 after the ECO stage
     - 0.494 (cells)
   * - :doc:`r23_clean_up_rounds`, trial r22
     - 4
     - r21's ECO stage with a clean-up round that repaired every signal
       net over 0.9 of the transition limit (52 nets, 102 cells); stopped
       before its GDS
     - +0.519 (ss, 13.2 ns, the round's extraction)
     - 0.000
     - +0.056 (ff)
     - 0
     - 0; 9 pins over the transition limit, worst 1.34 ns
     -
   * - :doc:`r23_clean_up_rounds`
     - 4
     - r21's ECO stage with four clean-up rounds (27, 13, 1, 0 and 0 pins
       over the transition limit); sign-off SIGNOFF PASS for rev A; rev B
       rounds found nothing to do at 12.7 ns (0 touched), SIGNOFF PASS
     - sign-off +0.427 at 13.2 ns; rev B sign-off +0.137 at 12.7 ns
     - 0.000
     - +0.053 (ff, sign-off)
     - 0
     - 0 after each round; 0 antenna nets
     - 0.494 (cells)
   * - :doc:`r24_full_signoff`
     - 4
     - ``make signoff`` from a clean checkout of commit ``c09fcfc``: every
       database equal to r23's; SIGNOFF PASS for both revisions and every
       own check passed; the release bars pass for both
     - sign-off +0.427 at 13.2 ns; rev B sign-off +0.137 at 12.7 ns
     - 0.000
     - +0.053 (ff, sign-off)
     - 0
     - 0 (sign-off ``routing``, LVS and DRC pass)
     - 0.494 (cells)
