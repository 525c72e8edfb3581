# Mistley-FRM

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It takes Ethernet packets in traffic classes from the switch and 32
E1/T1 channels from the TDM mapper, and builds 125 us radio frames for the LDPC
encoder at one 32-bit word per clock, in one of 16 capacity profiles that the
ACM controller switches without losing a fragment. The block is one flat level,
`mistley_frm`, in sky130hd with ten SRAM macros. Rev A is built for 13.2 ns
(75.8 MHz), and rev B raises it to 12.7 ns (78.7 MHz) by timing ECO on rev A's
routed database. This repository is built with `NUM_CLASSES` = 4.

![Routed layout of run r16](runs/final.png)

The picture shows rev A's final database of run r16, fill hidden: the packet
buffer as two columns of four SRAM rows west of centre, with the capture
registers along the read channels, the two TDM macros at the north edge, the
logic in the east region, and the met4/met5 grid in light grey. The placed
layout of r07 is [runs/placed.png](runs/placed.png) and the congestion map of
its global route [runs/congestion.png](runs/congestion.png).

## Targets and results

The RTL changed at commit `2c9f8c3`: a class of weight 0 no longer holds
up the packet ingress, and every field of `STATUS` describes one cycle.
Every layout and sign-off figure in this section is of the RTL before
that commit (frozen at `64799ad`), and no rev A of the current RTL is
signed off. Run r21 builds rev A again from synthesis with the current
files ([r21](runs/r21_weight_zero_rebuild.rst)).

The sign-off figures come from run r16, built by `make route` and
`make final` from an empty build folder with the RTL frozen at commit
`64799ad`: the flow and the rev A ECO stage from the files of commit
`50bacdf`, the clean-up round after the stage from those of commit
`6a74492` ([r16](runs/r16_rebuild_and_clean_up.rst)), and from the whole
sign-off run of its GDS (`signoff run signoff/mistley_frm.toml --record`)
with the configuration of commit `a01f5e5`, which adds run r16's record
(the run itself still had the setup and antenna rows in `signoff/pending`,
which it showed closed; that commit removes them, and a run of those two
checks alone then passed).
The flow at the current commit is not r16's: its clock trees are shaped
from the floorplan (run r17), global placement keeps half the sites of
the register file's old area free (run r18), register moves between clock
leaves keep each register's clock domain, the read answer has its
multicycle path (after run r18), the fragmenter's write stage is held
beside its CRC at global placement, and the rev A ECO stage and its
clean-up round repair what run r19's sign-off found (after run r19).
Run r19 went through sign-off on its rev A, which failed on antenna,
transitions, clock-pin transitions and port skew and passed equivalence,
gate-level simulation, setup, grid and routing
([r19](runs/r19_clock_domains.rst)); its figures stand beside r16's
below, marked r19. Run r20, with the write stage moved, had finished its
rev A ECO stage (setup +0.381 ns and hold +0.051 ns at 13.2 ns by the
stage's own extracted timing, 0 antenna nets, 16 pins over the transition
limit, 50 instances touched) and was in its clean-up round when this
README was written; it has no sign-off figure yet
([r20](runs/r20_write_stage.rst)).
Figures marked r13, r12, r11, r08 or r07 come from those runs. Paths
through the SRAMs and the SRAM power rest on typical-only models, so those
figures are estimates.

| target | specification | measured | where |
|---|---|---|---|
| sign-off, rev A | SIGNOFF PASS | whole run on the r16 GDS (after the rev A ECO stage and its clean-up round) in both modes at ss, tt and ff: lock, design, size, structure, equivalence, bench, crossings, coverage, placement, grid, parasitics, corners, power, macros, gate-level simulation, constrained, exceptions, SDC, mutants, IR, routing, RTL, LVS, DRC and goals pass (25); setup (+0.515 ns) and antenna (no net over the ratio) failed only on their pending rows, which the run showed closed, and pass with the rows removed (`--only antenna,slack`); transitions (209 pins over 0.5 ns at ss) and port skew (0.790 ns at ss) stay open in `signoff/pending`; `record` wrote r16's figures to `runs/signoff.csv`. Verdict SIGNOFF FAIL. r19 (whole run on the ECO stage's GDS, configuration of commit `6c34726`): 26 pass, equivalence, gate-level simulation, grid, routing, LVS and DRC among them; antenna (6 nets), clocks (39 clock pins over 150 ps at tt, port skew 0.509 ns) and record fail, transitions (17 pins at ss) open. Not signed off | `signoff/pending`, [r16](runs/r16_rebuild_and_clean_up.rst) |
| core clock, rev A | 13.2 ns at ss, 5% OCV, 0.396 ns setup and 0.05 ns hold uncertainty | r16: setup +0.515 ns at ss, hold +0.069 ns at ff, 0 failing endpoints in both modes (`rst_n` now meets: the rev A ECO stage moves its input buffers beside the pin); r19: setup +0.0496 ns at ss (the stage's own timing +0.050 ns), hold +0.067 ns at ff | sign-off `slack`, [r16](runs/r16_rebuild_and_clean_up.rst) |
| core clock at 12.7 ns (rev B) | met after at most three ECO rounds touching at most 3% of instances; setup uncertainty 0.396 ns (the locked least, 15 ps above 3% of 12.7 ns, kept) | r16's rev A database in sign-off at 12.7 ns (`slack`, `clocks`, `electrical`, `ir`, `power`): setup +0.139 ns at ss (the core reset's distribution to `u_fragmenter/beat_bytes[3]`), TNS 0, hold +0.069 ns at ff, 0 failing endpoints, so no rev B round has a setup or hold path to mend; transitions (209 pins) and port skew (0.790 ns) miss as at 13.2 ns. The rev B rounds have not run on r16; a trial of round 1 on r13's rev A touched 13 instances (0.03%) | [r16](runs/r16_rebuild_and_clean_up.rst), [rev B trial on r13](runs/r13_revb_round1.rst) |
| global routing | no overflow | 0 in r07, r08, r11, r12, r13 and r16 (after two passes of repair and a fresh route of every net) | [r08](runs/r08_designed_trees.rst), [r13](runs/r13_fanout_and_fresh_repair.rst) |
| detailed routing | no violation, no open net | r16: the flow's route 0 violations after 27 iterations; the rev A ECO stage left 5 shorts beside a new diode, which the clean-up round removed (0 violations, 0 antenna nets); sign-off `routing`, LVS, DRC and antenna pass; r19: 0 violations after 9 iterations (53 minutes) and after the ECO stage, sign-off `routing`, LVS and DRC pass, antenna fails on 6 nets | [r16](runs/r16_rebuild_and_clean_up.rst) |
| egress throughput | 1000 words per 1000 cycles | 1000 | bench `+test=workload` |
| capacity request to acknowledge | 4 cycles or fewer | 3 cycles | `make check-latency` |
| TDM slot read to egress pin | 5 cycles or fewer | 5 at most (measured, not proved) | `make check-latency` |
| cells | about 36,000 (ceiling 72,000) | 40,842 at synthesis; 51,374 in r16's rev A (fill, tap, decap and diodes aside) | [r01](runs/r01_trial_synthesis.rst), [r16](runs/r16_rebuild_and_clean_up.rst) |
| utilization at the floorplan | 48% of a 4:3 core | 48.1%, core 2,850.6 x 2,135.2 um, die 2,871.1 x 2,158.3 um | `make check-floorplan` |
| static IR drop | 3% per rail | r16: 0.046% (0.83 mV, 142.9 mW, 85.5 mW of it in the SRAMs) at 13.2 ns and 0.047% (0.84 mV, 146.7 mW) at 12.7 ns, fed over the block's met5 pins; r19: 0.05% (0.83 mV, 142.0 mW) at 13.2 ns; estimates, as the SRAM power is | sign-off `ir`, `power` |
| clock trees | transition 150 ps at tt; port skew 0.5 ns (sign-off) | r16: every register clock pin within 150 ps at tt (worst 74 ps); port skew 0.790 ns at ss (14 of 240 port registers over; r13 0.752 ns); `clk` insertion 4.07 to 6.00 ns at ss (mean 4.94), 1.54 to 2.19 ns at ff (mean 1.86); r19: 39 register clock pins over 150 ps at tt (worst 246 ps, three leaves that took moved registers), port skew 0.509 ns at ss (one of 242 over) | sign-off `clocks`, `make check-clocks`, `doc/implementation.rst` |
| scan | every flop on a chain, eight chains | 97 flops on chain 0 (`axil_clk`), 738 on each of chains 1 to 7; a flush passes on the routed netlist of r16 | `make check-scan` |
| bench, coverage, mutants | pass; 90% of lines and branches | pass; 100% of lines, 99.7% of branches; mutants 30 of 30 and 19 of 20 | sign-off `bench`, `coverage`, `mutants` |

## RTL freeze

The RTL was frozen at commit `64799ad`, and changed once since, at commit
`2c9f8c3`, for two defects at the ports found by directed tests (the
ingress stop behind a class of weight 0, and `STATUS` fields from
different cycles); rev A is built again from synthesis for it. At
`64799ad` the synthesized netlist held 40,842
cells and 0.262 mm2 of standard cells, which with the 2.664 mm2 of SRAM at 48%
utilization and 4:3 gives a core of 2,850.6 x 2,135.2 um and a die of
2,871.1 x 2,158.3 um. The four packet-buffer rows and five channels fill the
core height (4 x 416.54 um, read channels of 121.7 um, write channels of 74.6,
73.4 and 77.8 um), as `doc/implementation.rst` derives. From here an RTL
change needs a reason from a report, a review or a failing test. The third
review round (R3-1 in `doc/design_review.rst`) asked for none.

## Status

Closed:

- Specification, interface and four review rounds (`doc/`), with their fixes.
- Murphi models of the capacity-change handshake (`make model`), the Python
  reference model and its trace check.
- RTL of every unit at full size; the self-checking testbench in ten
  runs (`weight_zero` and `status` added with the RTL change of `2c9f8c3`,
  each seen to fail on the RTL before it); coverage and mutants in CI.
- The flow's routed timing agrees with sign-off: on r07's database the 20
  worst setup endpoints at ss match within 1 ps (the flow had read no wire
  back; [record](runs/r07_timing_correlation.rst)). On r13's rev A at
  12.7 ns the rev B round's own timing gives +0.142 ns at ss, as sign-off's
  worst register path does; the reset pins, which the flow's constraints
  leave untimed, are the one difference. On r16's rev A at 12.7 ns the
  flow's routed timing (`make routed-timing`) gives +0.139 ns at ss on the
  core reset's distribution to `u_fragmenter/beat_bytes[3]`, equal to
  sign-off's WNS at the same period and corner.
- The cause of r08's 70 open clock nets: the detailed router, started on a
  routed database in the antenna round's own session, reads the stored wires
  of the double-width trunks wrongly and writes them back with segments
  missing (70 of 110 trunks; none in its own output). That round now routes
  the trunks afresh; on r08's route sign-off's routing check then finds no
  open net ([record](runs/r09_open_trunks.rst)). From run r11 the diodes go
  in the detailed router's own session first, where the trunks keep their
  wires.
- Designed clock leaves (leaves of at most 8 registers within 150 um, SRAM
  clock pins and far registers on buffers of their own, repeated pin-to-root
  wires), repair to 85% of the transition and load limits with `test_mode`
  free, SRAM address pins buffered against antenna damage, rows cut across the
  column gap, and the `tdm_ready` register left between its logic and its pin
  (run r08; [record](runs/r08_designed_trees.rst)).
- The hand-off views of both revisions (`make handoff`, tried on r07) and the
  integration notes (`doc/integration.rst`, with r07's figures).
- The rev A ECO stage is part of `make final` (`eco/reva.tcl`): it moves
  input port buffers back beside their pins, repairs transitions and loads
  with each net's wires scaled to its extracted length, repairs hold, puts
  diodes beside gate pins over the antenna ratio and doubles buffers whose
  input breaks it, routes what changed with the unchanged clock trunks on
  their own guides, refills and writes rev A's final database (run r16: 64
  cells added, 35 resized and 6 moved, 0.20% of the instances, 10 diodes).
  A clean-up round after it (`eco/reva_clean.tcl`) routes again the nets at
  the stage's last detailed-route violations (r16: 5 shorts beside a new
  diode, 99 nets, then 0 violations and 0 antenna nets, no cell touched;
  [record](runs/r16_rebuild_and_clean_up.rst)).
- Register clock pins within the 150 ps transition at tt: every register
  on a branch net wider than a leaf gets a copy of the branch buffer
  (run r12).
- Clock nets on the clock layers: a fresh global route after the repairs
  (run r12: met1 and met2 guides of the clock nets without registers
  39,185 um before it, 28,987 um after).
- The routed picture without fill (`runs/final.png`, r16).
- Setup at 13.2 ns in sign-off: `rst_n`'s input buffers now stand beside
  the pin (run r16); antenna in sign-off: no net over the ratio (run r16).
  Their pending rows are removed.
- The flow repeats at a fixed thread count: run r16, rebuilt from an empty
  build folder on a new machine, gave run r13's figures at every stage up
  to the flow's final database
  ([record](runs/r16_rebuild_and_clean_up.rst)).
- The cell area from synthesis to routing, accounted by cause
  ([record](runs/r07_cell_area.rst)); `scripts/area_account.tcl` now has
  classes for the shaped clock trees and resized repair buffers.
- Loads and hold in sign-off (run r13): no pin over its load limit, hold
  +0.011 ns at ff after the rev A ECO stage, whose hold margin is now
  0.05 ns; their pending rows are removed.
- Clock nets of many loads: a level of `clkbuf_16` under each clock net of
  more than 12 loads and no register (run r13: 155 buffers under 38 nets);
  clock pins over 0.5 ns at ss fell from 415 (r12) to 95 on the flow's own
  database.
- The register file's crowding (run r17's stalled route): a partial
  placement blockage over its old area at global placement
  (`flow/pre_global_place.tcl`); in run r18 no global route overflowed
  (r17: 185), the passes' estimate ended at 27 pins over the transition
  limit (r17: 287) and the detailed route was clean after 11 iterations
  in 36 minutes ([r18](runs/r18_register_file_room.rst)).
- Run r18's wrong final netlist: port-register moves now keep each
  register's clock domain, and r19's final netlist passes sign-off's
  equivalence, RTL and gate-level simulation checks
  ([r19](runs/r19_clock_domains.rst)).
- Run r18's grid, LVS and DRC faults: two probe cells (met5 shapes) that
  the ECO stage's repair had used as buffers; the ECO rounds now read the
  flow's dont-use list, and r19's grid, routing, LVS and DRC pass.
- The flow's timing against sign-off on r19's rev A: the ECO stage's own
  routed figures (+0.050 ns setup at ss, +0.067 ns hold at ff, 13.2 ns)
  against sign-off's (+0.0496 and +0.067 ns).
- Own checks for the ECO rounds (instances touched against the 3% cap; frozen
  macros, pins, clock-tree cells and supply wires), each seen to fail on bad
  input in CI (`make test-checks`).

Open (the design is not signed off, and release 1.0 is not declared):

- Sign-off of rev A: the recorded run (r16) misses transitions (209 pins
  over 0.5 ns at ss, 32 at tt, 4 at ff) and port skew (0.790 ns), each in
  `signoff/pending` ([r16](runs/r16_rebuild_and_clean_up.rst)); the latest
  run (r19, below) misses antenna, transitions, clock-pin transitions and
  port skew.
- Transitions: the rev A ECO stage repairs each net over the limit with
  its wires scaled to its extracted length (299 pins to 126 by its own
  count), but its clean-up round routed 99 register-file nets again
  around five shorts that the stage's diode pass had left beside a new
  diode, and the new routes of some of them are long: the worst pin,
  1.813 ns at ss, is on one of them (`u_regfile/_03068_`, a `buf_8`
  with 12 loads). In r13, 101 of the 243 pins were on 16 long clock
  nets (three attempts at those missed).
- Port skew: on r16 the late port registers (`u_regfile/rd_err`,
  `u_fragmenter/in_data`, `in_keep`) hung on level-5 and level-6 branch
  nets of `clk_regs` whose buffers stood in the packet-buffer columns
  while their loads lay up to 1.3 mm away in the west strip, and the
  early ones on leaf copies one level shallower than a leaf. Run r17
  shapes the tree at those causes (branch share 0.8, branch buffers moved
  onto their loads, the AXI4-Lite reset synchronizer on leaves of its own,
  port registers moved onto leaves near their mean, again in the rev A
  ECO stage on the extracted wires); at the clock-tree stage, by the
  placement estimate, the port registers of `clk` then lie between 5.411
  and 6.023 ns (r16's tree 4.470 to 5.905 ns), and clock pins over
  0.5 ns fell from 62 to 2. On r19's rev A, routed and through the ECO
  stage, sign-off read 0.509 ns at ss (one register over, see below).
- Run r19's rev A (flow of commits `0ac37d0` and `2da9485`, ECO scripts
  of `7251df3`; [r19](runs/r19_clock_domains.rst)): sign-off SIGNOFF
  FAIL on four items, each traced to its cause. Antenna: 6 nets, whose
  long wire is one met1 or met2 piece at the gate pin that the diodes,
  joined on another layer, do not share (three diode passes left 6, 6).
  Transitions: 17 pins over 0.5 ns at ss, 4 at tt (r16: 209), on four
  nets that the stage's own routes and diode passes laid anew after its
  repair. Clock pins: 39 over 150 ps at tt (worst 246 ps) on three
  leaves that took moved registers at the clock-tree stage and again in
  the stage, one of which crept along the north edge (driver at
  x = 2,044 um, registers up to x = 2,662 um), since a move's reach
  counted from the leaf's registers. Port skew: 0.509 ns at ss, one
  register over, the first of scan chain 4, which sign-off counts as a
  port register and the stage's set left out. The clean-up round now
  repairs the transitions and buffers the antenna pins: on r19 sign-off
  then read 4 pins over at ss, 0 at tt (worst 0.557 ns on `scan_out[3]`,
  a 1 mm wire that its repair now splits) and 1 antenna net, on a clock
  pin of a crept leaf (sign-off `--only antenna,electrical,clocks,slack`
  on its result); and the
  stage takes the scan chains' ends into its set, unloads slow leaves
  and counts reach from a leaf's driver (a dry run on r19 moved 8
  registers off three of the four slow leaves). The far registers of
  r19's leaf 99 lie out of every other leaf's reach, so the ECO stage
  cannot mend such a leaf; the clock-tree stage now counts reach from a
  leaf's driver as well, which run r20's tree, built before that change,
  does not (its farthest register stands 241 um from its leaf's driver).
- Rev A at 12.7 ns: on r19's routed database the CRC's answer crossed
  the die to `wr_data` through 26 repeaters, -0.451 ns at ss, and the
  core reset's path to `u_fragmenter/beat_bytes[3]` lies +0.038 ns from
  failing (review case R4-6). Run r20 holds `wr_data` beside the CRC:
  on its routed database (the flow's, before the ECO stage) setup is
  +0.127 ns at 12.7 ns at ss and +0.377 ns at 13.2 ns, and only
  `rad_ready` to `tdm_ready`, a port path between the east and north
  edges, lies within 0.3 ns; its rev A and sign-off are still to come.
- Run r17's route did not converge (cured in run r18, see Closed): repair packs the register file
  (50 um bins up to 0.83 of cell area after placement repair and 0.91
  after the global route's repair, against 0.46 after global placement),
  the second repair pass's global route ended with 185 overflow on met3
  and met4 there, and the detailed route held 103 violations in one
  64 x 34 um box through four iterations, one region at a time; it was
  stopped at its 18th iteration. Removing the synthesis buffers at the
  floorplan moved the densest bin rather than clearing it and cost
  5.5 ns of setup (dropped); placing the repaired netlist again
  (`flow/respread.tcl`, a trial script not in the flow's settings) kept
  every bin at 0.39 or less but undid the repair (-7.6 ns by the
  placement estimate), so the next run repairs again after it. The r16
  shorts after its ECO stage lay in the same spot.
- The clock trees spread more than the 0.25 ns aimed at: `clk` insertion
  spreads 1.93 ns at ss on r16 (4.07 to 6.00 ns), for the same reason as
  the port skew; at r17's clock-tree stage all registers lie within 4.677
  to 6.363 ns by the placement estimate.
- Cell area 0.505 mm2 in r16 (r13 0.503, r12 0.475, r07 0.444): the fan-out buffers
  and the repair at a 30% margin on fresh routes, which took the flow's
  transitions from 911 to 299 pins; accounted by class in the cell-area
  record ([r07 and r13](runs/r07_cell_area.rst)), none removed, since
  sign-off still finds transitions over the limit. r16's rev A: 51,939
  cells, 0.505 mm2 (+87.6%), by the same classes.
- Rev B: a trial of both rounds on r16's rev A (not signed off) touched
  57 instances by the rounds' own count (0.11%) and went through rev B's
  whole sign-off, where `frozen`, `goals` and the own layout checks
  passed and port skew (0.817 ns), transitions (122 pins at ss) and
  `record` failed ([trial](runs/r16_revb_rounds.rst)). In sign-off at
  12.7 ns r16's rev A has no failing endpoint; the core reset's
  distribution to `u_fragmenter/beat_bytes[3]` (+0.139 ns) lies within
  0.3 ns of failing (review case R4-6, open). The rev B configuration's
  instance count (51,374) is r16's rev A.
- Hand-off views: rev A's were built on r16 and read back (`make
  build/handoff/reva/views.done`); rev B's wait for its database, and
  `doc/integration.rst` still gives r07's figures.
Known limits and weaknesses:

- The flow's SDC false-paths the reset pins (so that `test_mode` can stay
  free), while sign-off times them: sign-off's worst setup path at 13.2 ns
  was `rst_n` to the core reset synchronizer (+0.306 ns on r11, +0.039 ns
  on r12, -0.011 ns on r13), which no repair in the flow sees. The rev A
  ECO stage and rev B's first round move such a port's buffers back beside
  the pin by place, not by timing (r16: met).
- The rev A ECO stage's diode passes and its clean-up round route the 103
  double-width clock trunks again on their own guides whenever they route
  anything, since the detailed router misreads their stored wires; the
  trunks' detailed route is most of each pass's time (about 25 minutes on
  twelve threads).
- The flow no longer places antenna diodes after global routing: the
  router's own repair there stopped in its reroute (GRT-0183) in two tries
  of run r12, and keeps no route after such a stop (the fresh route that
  followed in the same session stopped with GRT-0172); a trial on r12 with
  the trunks' non-default rule taken off stopped the same way on a signal
  net. The diodes go in after detailed routing only (448 nets in r13's
  first pass).
- The rev A ECO stage keeps the clock buffers as built; it moves port
  registers of `clk` from leaf to leaf, and registers of `clk` and
  `axil_clk` off leaves whose clock pins reach 0.21 ns at ss, only where
  another leaf's driver stands within 200 um. Slow clock nets beyond
  that stay for a change to the trees.
- An antenna miss on a register's clock pin is left to the diode passes
  (the clean-up round buffers only signal pins), and in r19 the diodes
  did not count for the wire at such a pin
  (`clknet_leaf_103_clk_regs`, 444.5 against 400 on met1).
- Under overload the class weights hold while a class region takes two
  standard packets, which is true at four classes. At six classes and more,
  shorter packets drift too once the weights are large against the 64 beats
  that a region holds beyond the 192 kept free at eight classes. The
  project's bench runs at four classes and does not measure this. The TDM slot latency
  reaches its limit of 5 cycles after `rad_ready` stalls.
- A register read crosses the die twice (review R3-1); on r07 at 12.7 ns
  it had +1.156 ns, and on r18, with the register file at the east edge,
  it missed 13.2 ns by 0.144 ns. The slave takes the answer two
  `axil_clk` edges after it loads the address, so the constraints give
  the path three clk periods (a multicycle path that `make
  check-read-hold` proves on the slave's RTL); the RTL is unchanged.
- The ECO stage's own checks (its detailed route clean, no antenna net)
  did not see run r18's two probe cells, whose met5 shapes broke the
  grid, LVS and DRC; only sign-off did. The rounds now read the flow's
  dont-use list and stop without it.
- The registers behind the `s_axis_*` and `rad_*` ports sit behind logic
  (review R3-4); on r07 at 12.7 ns their paths had +0.589 ns and more, on
  r12's rev A database `s_axis_tvalid` to `u_fragmenter/ready` -0.117 ns.
- Sign-off feeds the block's grid over its own met5 pins, so its IR drop
  leaves out the drop above the block.
- The Liberty models of the hand-off carry no OCV derate (`write_timing_model`
  ignores the constraints' derates); `doc/integration.rst` says so.

## Using the repository

The tools are those of the machine image: `signoff` (the project's sign-off
command, which the project needs and does not ship), OpenROAD-flow-scripts with
OpenROAD and Yosys, SymbiYosys (`sby`) with Yices, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
Python 3, and `rumur` for `make model`. `build/` holds every result and is
rebuilt from the committed files.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`, about 25 minutes): model self-test, lock, design, bench, coverage and mutants, the flow through global placement with its checks, early sign-off, and the tests of the own check scripts on the clock-tree database (`make test-checks`), and the proof of the read answer's multicycle path (`make check-read-hold`) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each from the last stage whose inputs changed |
| `make cts`, `make route`, `make final` | clock trees, routing with the antenna diodes, fill and GDS; then the rev A ECO stage at 13.2 ns on that database (`eco/reva.tcl`: port buffers moved beside their pins; transitions, loads, hold and antennas repaired on the extracted wires) and its clean-up round (`eco/reva_clean.tcl`: the nets at the stage's last detailed-route violations routed again), which give rev A's final database `build/mistley_frm/final.odb` (the flow's own stays as `flow_final.odb`), and the routed timing at 12.7 ns with the extracted wires (about 4 hours from an empty folder on this machine's 15 cores, run r16; r17's detailed route had not converged after 2 hours 15 minutes) |
| `make revb` | the rev B ECO rounds at 12.7 ns on rev A's final database, then the touched-instance and frozen-layout checks |
| `make handoff` | the hand-off views of both revisions, each read back |
| `make signoff` | everything to GDS, the whole sign-off and the own checks (hours) |
| `signoff run signoff/mistley_frm_revb.toml` | rev B's sign-off, on the last round's database |
| `make test-checks` | the tests of the own check scripts, each on bad input |
| `make check-scan`, `make check-clocks`, `make check-floorplan` | scan flush, clock trees, floorplan and registers at their pins |
| `make check-xprop`, `make check-latency` | four-state run and latency checks |
| `make check-read-hold` | proof (sby) of the read answer's multicycle path on the AXI4-Lite slave, and its test on a bad slave |
| `make model` | the Murphi models (installs `rumur` if missing) |
| `python3 -m unittest discover -s model` | reference model self-test |

## Hand-off views

`make handoff` builds the views of rev A at 13.2 ns from
`build/mistley_frm/final.odb` and of rev B at 12.7 ns from
`build/mistley_frm_revb/final.odb`, each corner and mode in an OpenROAD
session of its own, and reads every view back (`make handoff-check`). It
stops with a message while the rev B database does not exist.
`doc/integration.rst` describes the pins, supplies, clocks and budgets.

| view | file in `build/handoff/reva/` and `build/handoff/revb/` |
|---|---|
| layout | `mistley_frm.gds` |
| abstract with pins and obstructions | `mistley_frm.lef` |
| timing models at ss and ff | `mistley_frm_ss.lib`, `mistley_frm_ff.lib` |
| netlist, without and with supply pins | `mistley_frm.v`, `mistley_frm_supplies.v` |
| parasitics at ss, tt and ff | `mistley_frm_ss.spef`, `mistley_frm_tt.spef`, `mistley_frm_ff.spef` |
| constraints of each mode | `mistley_frm_func.sdc`, `mistley_frm_shift.sdc` |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and SRAM simulation models |
| `model/` | Python reference model and Murphi models |
| `flow/` | ORFS settings, SDC by mode, floorplan script, Tcl hooks, hand-off views |
| `eco/` | the timing ECO rounds of rev A and rev B |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, implementation, review, verification |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | own checks and their inputs |
