# Mistley-FRM

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It takes Ethernet packets in traffic classes from the switch and 32
E1/T1 channels from the TDM mapper, and builds 125 us radio frames for the LDPC
encoder at one 32-bit word per clock, in one of 16 capacity profiles that the
ACM controller switches without losing a fragment. The block is one flat level,
`mistley_frm`, in sky130hd with ten SRAM macros. Rev A is built for 13.2 ns
(75.8 MHz), and rev B raises it to 12.7 ns (78.7 MHz) by timing ECO on rev A's
routed database. This repository is built with `NUM_CLASSES` = 4.

![Routed layout of run r13](runs/final.png)

The picture shows rev A's final database of run r13, fill hidden: the packet
buffer as two columns of four SRAM rows west of centre, with the capture
registers along the read channels, the two TDM macros at the north edge, the
logic in the east region, and the met4/met5 grid in light grey. The placed
layout of r07 is [runs/placed.png](runs/placed.png) and the congestion map of
its global route [runs/congestion.png](runs/congestion.png).

## Targets and results

The sign-off figures come from run r13, built by `make final` from the files
of commit `49a9494` with the RTL frozen at commit `64799ad` (the last steps
of its rev A ECO stage's recipe were run as `make -n final` lists them,
after the stage's session stopped on its last line; see the record), and
from the whole sign-off run of its GDS with the configuration of the commit
that adds run r13's record ([r13](runs/r13_fanout_and_fresh_repair.rst)).
Figures marked r12, r11, r08 or r07 come from those runs. Paths through the SRAMs and the SRAM power rest on typical-only
models, so those figures are estimates.

| target | specification | measured | where |
|---|---|---|---|
| sign-off, rev A | SIGNOFF PASS | whole run on the r13 GDS (after the rev A ECO stage) in both modes at ss, tt and ff: lock, design, size, structure, equivalence, bench, coverage, crossings, gate-level simulation, grid, corners, placement, parasitics, power, macros, mutants, constrained, exceptions, SDC, IR, RTL, routing, LVS, DRC and goals pass, and loads and hold now pass too; setup (-0.011 ns at ss, `rst_n`), transitions (243 pins over 0.5 ns at ss), antenna (1 net) and port skew (0.752 ns at ss) miss; `record` failed only on its pending row, since the run wrote r13's figures. Verdict SIGNOFF FAIL, 25 checks passed. Not signed off | `signoff/pending`, [r13](runs/r13_fanout_and_fresh_repair.rst) |
| core clock, rev A | 13.2 ns at ss, 5% OCV, 0.396 ns setup and 0.05 ns hold uncertainty | r13 after the rev A ECO stage: setup -0.011 ns (ss, `rst_n` to the core reset synchronizer, untimed in the flow; the stage's reroute of the clock trunks raised the mean arrival that the reset budget counts from by 0.125 ns), hold +0.011 ns (ff); the flow's own database before the stage: setup +0.126 ns, hold -0.023 ns (sign-off `--only clocks,slack,electrical`) | sign-off `slack`, [r13](runs/r13_fanout_and_fresh_repair.rst) |
| core clock at 12.7 ns (rev B) | met after at most three ECO rounds touching at most 3% of instances; setup uncertainty 0.396 ns (the locked least, kept at 12.7 ns) | r13's rev A database in sign-off at 12.7 ns: setup WNS -0.261 ns and TNS -0.274 ns at ss, 2 endpoints (both `rst_n` to the core reset synchronizer), hold +0.011 ns at ff. A trial of rev B's first round on that database (rev A is not signed off): setup +0.136 ns, TNS 0, hold +0.025 ns, 13 instances touched (0.03% of 51,314), `[frozen]` passes; it misses transitions (241 pins), one load that its own repair made, antenna (1 net) and port skew (0.767 ns), so rev B is not signed off either | [r13](runs/r13_fanout_and_fresh_repair.rst), [rev B trial](runs/r13_revb_round1.rst) |
| global routing | no overflow | 0 in r07, r08, r11, r12 and r13 (r13 after two passes of repair and a fresh route of every net; its first try stopped with 209 overflow in the second pass, see the record) | [r08](runs/r08_designed_trees.rst), [r13](runs/r13_fanout_and_fresh_repair.rst) |
| detailed routing | no violation, no open net | r13: 0 violations after 25 iterations, no open net (sign-off `routing` and LVS pass); 1 net over the antenna ratio after the rev A ECO stage | [r13](runs/r13_fanout_and_fresh_repair.rst) |
| egress throughput | 1000 words per 1000 cycles | 1000 | bench `+test=workload` |
| capacity request to acknowledge | 4 cycles or fewer | 3 cycles | `make check-latency` |
| TDM slot read to egress pin | 5 cycles or fewer | 5 at most (measured, not proved) | `make check-latency` |
| cells | about 36,000 (ceiling 72,000) | 40,842 at synthesis | [r01](runs/r01_trial_synthesis.rst) |
| utilization at the floorplan | 48% of a 4:3 core | 48.1%, core 2,850.6 x 2,135.2 um, die 2,871.1 x 2,158.3 um | `make check-floorplan` |
| static IR drop | 3% per rail | passes in r08, r11, r12 and r13 at 13.2 ns; r07: 0.046% at 13.2 ns (135.2 mW) and 0.047% at 12.7 ns (138.7 mW), fed over the block's met5 pins; estimates, as the SRAM power is | sign-off `ir` |
| clock trees | transition 150 ps at tt; port skew 0.5 ns (sign-off) | r13: every register clock pin within 150 ps at tt (r07: 843 ps on 300); port skew 0.752 ns at ss after the rev A ECO stage, 0.818 ns before it (r12: 1.007 ns); tt passes | sign-off `clocks`, `doc/implementation.rst` |
| scan | every flop on a chain, eight chains | 97 flops on chain 0 (`axil_clk`), 738 on each of chains 1 to 7; a flush passes on the routed netlist of r08 | `make check-scan` |
| bench, coverage, mutants | pass; 90% of lines and branches | pass; 100% of lines, 99.7% of branches; mutants 30 of 30 and 19 of 20 | sign-off `bench`, `coverage`, `mutants` |

## RTL freeze

The RTL is frozen at commit `64799ad`. The synthesized netlist holds 40,842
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
- RTL of every unit at full size, frozen; the self-checking testbench in eight
  runs; coverage and mutants in CI.
- The flow's routed timing agrees with sign-off: on r07's database the 20
  worst setup endpoints at ss match within 1 ps (the flow had read no wire
  back; [record](runs/r07_timing_correlation.rst)). On r13's rev A at
  12.7 ns the rev B round's own timing gives +0.142 ns at ss, as sign-off's
  worst register path does; the reset pins, which the flow's constraints
  leave untimed, are the one difference.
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
- The rev A ECO stage is part of `make final` (`eco/reva.tcl`): it repairs
  transitions, loads and hold on the extracted wires of the flow's final
  database, buffers SRAM inputs and puts diodes beside gate pins over the
  antenna ratio, reroutes what changed (the clock trunks afresh), refills
  and writes rev A's final database (run r13: 4 cells added and 28
  resized, 0.06% of the instances, 18 diodes;
  [record](runs/r13_fanout_and_fresh_repair.rst)).
- Register clock pins within the 150 ps transition at tt: every register
  on a branch net wider than a leaf gets a copy of the branch buffer
  (run r12).
- Clock nets on the clock layers: a fresh global route after the repairs
  (run r12: met1 and met2 guides of the clock nets without registers
  39,185 um before it, 28,987 um after).
- The routed picture without fill (`runs/final.png`, r13).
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
- Own checks for the ECO rounds (instances touched against the 3% cap; frozen
  macros, pins, clock-tree cells and supply wires), each seen to fail on bad
  input in CI (`make test-checks`).

Open (the design is not signed off, and release 1.0 is not declared):

- Sign-off of rev A on run r13 misses setup (-0.011 ns at 13.2 ns on
  `rst_n`), transitions (243 pins over 0.5 ns at ss, 88 at tt, 39 at ff),
  antenna (1 net) and port skew (0.752 ns), each in `signoff/pending`
  ([r13](runs/r13_fanout_and_fresh_repair.rst)).
- The `rst_n` path: the pin's input buffer stays where global placement put
  it, 420 um from the pin and from the synchronizer, since only registers
  and gates were moved to the pin; and the rev A ECO stage's reroute of the
  clock trunks raised the mean clock arrival, from which the reset's budget
  counts, by 0.125 ns. Moving each port's buffers with the cells that it
  serves in placement (run r14, 83 buffers) overflowed the first global
  route in the dense east region and was withdrawn
  ([r14](runs/r14_port_buffers_in_placement.rst)); the rev A ECO stage now
  moves them back beside the pin on the routed database (run r15 moved the
  two `rst_n` buffers before it was cut off;
  [r15](runs/r15_reva_eco_extracted_repair.rst)).
- Slow clock nets (three attempts missed; best figure in
  `signoff/pending`): after the fan-out level, 16 clock nets with 101 pins
  stay over the limit, all long trunks (`clk_regs` branch nets to far SRAM
  clock buffers and leaf copies, about 1.9 mm, and the `axil_clk` trunks).
- The signal transitions left after the ECO stage: their nets' routes are
  three to five times their half perimeter, behind drivers that are already
  the largest buffers, and the stage's repair estimates them from placement,
  so it resizes and does not split them. The stage now repairs each such
  net with its wires scaled to its extracted length (a trial on r13's flow
  database: 243 to 168 pins at ss by the stage's own timing; run r15 was
  cut off before sign-off).
- The ECO stage opens the 103 double-width clock trunks whenever it routes
  anything (the detailed router misreads their stored wires). In r13 the
  global router routed them afresh, which moved the clock arrivals after
  the stage's own timing (mean `clk` arrival +0.125 ns, port skew 0.818 to
  0.752 ns); the unchanged trunks now keep their guides and are routed in
  detail on them (run r15: 103 trunks on 2,818 guides), not yet measured
  in sign-off.
- The clock trees spread more than the 0.25 ns aimed at: 90% of the `clk`
  registers lie within 0.68 ns at ss at the clock-tree stage of r08.
- Cell area 0.503 mm2 in r13 (r12 0.475, r07 0.444): the fan-out buffers
  and the repair at a 30% margin on fresh routes, which took the flow's
  transitions from 911 to 299 pins; accounted by class in the cell-area
  record ([r07 and r13](runs/r07_cell_area.rst)), none removed, since
  sign-off still finds transitions over the limit.
- Rev B: a trial of round 1 on r13's rev A (`make revb`, then sign-off's
  rev B configuration) met setup at 12.7 ns (+0.136 ns; it moved the
  `rst_n` buffers back beside the pin) and hold, touched 13 instances and
  passed `[frozen]` and the own layout checks, but added a `clkbuf_1` on an
  SRAM input net that drives 133.9 fF on its routed wires (3.29 ns at the
  pin); a second round that repairs on the first round's extracted wires
  is written into neither `eco/` nor the `Makefile` yet. The rounds run for
  real from rev A's signed-off database. Within 0.3 ns of failing at
  12.7 ns after the trial: the core reset's distribution to
  `u_fragmenter/beat_bytes[3]` (+0.136 ns) and `rst_n` (+0.138 ns)
  (review case R4-6, open).
Known limits and weaknesses:

- The flow's SDC false-paths the reset pins (so that `test_mode` can stay
  free), while sign-off times them: sign-off's worst setup path at 13.2 ns is
  `rst_n` to the core reset synchronizer (+0.306 ns on r11, +0.039 ns on
  r12, -0.011 ns on r13), which no repair in the flow or the rev A ECO
  stage sees. Rev B's first round moves such a port's buffers back beside
  the pin by place, not by timing.
- The flow no longer places antenna diodes after global routing: the
  router's own repair there stopped in its reroute (GRT-0183) in two tries
  of run r12, and keeps no route after such a stop (the fresh route that
  followed in the same session stopped with GRT-0172); a trial on r12 with
  the trunks' non-default rule taken off stopped the same way on a signal
  net. The diodes go in after detailed routing only (448 nets in r13's
  first pass).
- The rev A ECO stage keeps the clock trees as built; the slow clock nets
  stay for a change to the trees.
- Under overload the class weights hold while a class region takes two
  standard packets, which is true at four classes. The TDM slot latency
  reaches its limit of 5 cycles after `rad_ready` stalls.
- A register read crosses the die twice in one core cycle (review R3-1); on
  r07 at 12.7 ns it had +1.156 ns, over the 0.3 ns that review R4-6 asked.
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
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
Python 3, and `rumur` for `make model`. `build/` holds every result and is
rebuilt from the committed files.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`, about 25 minutes): model self-test, lock, design, bench, coverage and mutants, the flow through global placement with its checks, early sign-off, and the tests of the own check scripts on the clock-tree database (`make test-checks`) |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each from the last stage whose inputs changed |
| `make cts`, `make route`, `make final` | clock trees, routing with the antenna diodes, fill and GDS; then the rev A ECO stage at 13.2 ns on that database (`eco/reva.tcl`: transitions, loads, hold and antennas repaired on the extracted wires), which gives rev A's final database `build/mistley_frm/final.odb` (the flow's own stays as `flow_final.odb`), and the routed timing at 12.7 ns with the extracted wires |
| `make revb` | the rev B ECO rounds at 12.7 ns on rev A's final database, then the touched-instance and frozen-layout checks |
| `make handoff` | the hand-off views of both revisions, each read back |
| `make signoff` | everything to GDS, the whole sign-off and the own checks (hours) |
| `signoff run signoff/mistley_frm_revb.toml` | rev B's sign-off, on the last round's database |
| `make test-checks` | the tests of the own check scripts, each on bad input |
| `make check-scan`, `make check-clocks`, `make check-floorplan` | scan flush, clock trees, floorplan and registers at their pins |
| `make check-xprop`, `make check-latency` | four-state run and latency checks |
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
