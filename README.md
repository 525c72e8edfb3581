# Mistley-FRM

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It takes Ethernet packets in traffic classes from the switch and 32
E1/T1 channels from the TDM mapper, and builds 125 us radio frames for the LDPC
encoder at one 32-bit word per clock, in one of 16 capacity profiles that the
ACM controller switches without losing a fragment. The block is one flat level,
`mistley_frm`, in sky130hd with ten SRAM macros. Rev A is built for 13.2 ns
(75.8 MHz), and rev B raises it to 12.7 ns (78.7 MHz) by timing ECO on rev A's
routed database. This repository is built with `NUM_CLASSES` = 4.

![Routed layout of run r11](runs/final.png)

The picture shows the routed design of run r11, fill hidden: the packet
buffer as two columns of four SRAM rows west of centre, with the capture
registers along the read channels, the two TDM macros at the north edge, the
logic in the east region, and the met4/met5 grid in light grey. The placed
layout of r07 is [runs/placed.png](runs/placed.png) and the congestion map of
its global route [runs/congestion.png](runs/congestion.png).

## Targets and results

The sign-off figures come from run r11, built from the flow files of commit
`0fe2622` with `flow/post_global_route.tcl` of the commit after it and the RTL
frozen at commit `64799ad`, and from the whole sign-off run of its GDS with the
configuration of the commit that adds run r11's record
([r11](runs/r11_whole_trunks.rst)). Figures marked r08 or r07 come from those
runs. Paths through the SRAMs and the SRAM power rest on typical-only models,
so those figures are estimates.

| target | specification | measured | where |
|---|---|---|---|
| sign-off, rev A | SIGNOFF PASS | whole run on the r11 GDS in both modes at ss, tt and ff: lock, design, size, structure, equivalence, bench, coverage, crossings, gate-level simulation, grid, corners, placement, power, macros, mutants, constrained, exceptions, SDC, IR, RTL, routing, parasitics, LVS and slack pass (these four once their r08 pending rows are removed, as done here); DRC and load now pass too; antenna (85 nets, no diode round ran), electrical (824 pins over 0.5 ns at ss) and clocks (port skew 0.744 ns, one register clock pin at 274 ps at tt) miss, and record holds cell area, power and wire length to r07's figures. Verdict SIGNOFF FAIL, 21 checks passed. Not signed off | `signoff/pending`, [r11](runs/r11_whole_trunks.rst) |
| core clock, rev A | 13.2 ns at ss, 5% OCV, 0.396 ns setup and 0.05 ns hold uncertainty | r11: setup +0.306 ns (ss, `rst_n` to the core reset synchronizer, untimed in the flow), hold +0.033 ns (ff); r08's hold miss on SRAM write data was read through an open trunk | sign-off `slack` |
| core clock at 12.7 ns (rev B) | met after at most three ECO rounds touching at most 3% of instances; setup uncertainty 0.396 ns (the locked least, kept at 12.7 ns) | rev A's r11 database in the rev B configuration (`--only timing`): setup +0.056 ns at ss (`rst_n` to the core reset synchronizer), hold +0.033 ns at ff; flow +0.124 ns. No rev B round has run | [r11](runs/r11_whole_trunks.rst) |
| global routing | no overflow | 0 in r07, r08 and r11 | [r08](runs/r08_designed_trees.rst), [r11](runs/r11_whole_trunks.rst) |
| detailed routing | no violation, no open net | r11: 0 violations after 20 iterations, no open net (r08: 70 open trunks, from the antenna round's session); 85 nets over the antenna ratio | [r09](runs/r09_open_trunks.rst), [r11](runs/r11_whole_trunks.rst) |
| egress throughput | 1000 words per 1000 cycles | 1000 | bench `+test=workload` |
| capacity request to acknowledge | 4 cycles or fewer | 3 cycles | `make check-latency` |
| TDM slot read to egress pin | 5 cycles or fewer | 5 at most (measured, not proved) | `make check-latency` |
| cells | about 36,000 (ceiling 72,000) | 40,842 at synthesis | [r01](runs/r01_trial_synthesis.rst) |
| utilization at the floorplan | 48% of a 4:3 core | 48.1%, core 2,850.6 x 2,135.2 um, die 2,871.1 x 2,158.3 um | `make check-floorplan` |
| static IR drop | 3% per rail | passes in r08 and r11 at 13.2 ns; r07: 0.046% at 13.2 ns (135.2 mW) and 0.047% at 12.7 ns (138.7 mW), fed over the block's met5 pins; estimates, as the SRAM power is | sign-off `ir` |
| clock trees | transition 150 ps at tt; port skew 0.5 ns (sign-off) | r11: 274 ps on 1 of 5,263 register clock pins (r07: 843 ps on 300); port skew 0.744 ns (r07: 0.512 ns, r08: 0.823 ns) | sign-off `clocks`, `doc/implementation.rst` |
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
  back; [record](runs/r07_timing_correlation.rst)).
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
- The routed picture without fill (`runs/final.png`, r11).
- The cell area from synthesis to routing, accounted by cause
  ([record](runs/r07_cell_area.rst)); `scripts/area_account.tcl` now has
  classes for the shaped clock trees and resized repair buffers.
- Own checks for the ECO rounds (instances touched against the 3% cap; frozen
  macros, pins, clock-tree cells and supply wires), each seen to fail on bad
  input in CI (`make test-checks`).

Open (the design is not signed off, and release 1.0 is not declared):

- Sign-off of rev A on run r11 misses antenna (85 nets: both diode rounds
  after detailed routing stopped at a placement check on ten tie cells that
  decap insertion had put against their neighbours, fixed in the flow since
  and not yet run), transitions (824 pins over 0.5 ns at ss) and the clock
  checks (port skew 0.744 ns on `u_regfile/rd_err`, one register clock pin
  at 274 ps at tt), each in `signoff/pending`
  ([r11](runs/r11_whole_trunks.rst)).
- Slow clock nets: the leaf copies and SRAM clock buffers stand at their
  registers, so their parent nets reach across the die (65 clock nets over
  0.3 ns at ss by the placement estimate, worst 0.87 ns over 2.6 mm), and
  about 370 of the pins over the 0.5 ns transition after global routing lie
  on the trees. A rebuild of those nets (run r10) brought them to 9 over
  0.35 ns but added about 780 buffers and did not route, and was withdrawn
  ([record](runs/r09_open_trunks.rst)).
- The clock trees spread more than the 0.25 ns aimed at: 90% of the `clk`
  registers lie within 0.68 ns at ss at the clock-tree stage of r08.
- Paths within 0.3 ns of failing at 12.7 ns (review case R4-6, open): on
  r11 sign-off's worst is `rst_n` to the core reset synchronizer (+0.056 ns)
  and the flow's the reset synchronizer to `u_fragmenter/beat_bytes[3]`
  (+0.124 ns); on r08 the register read of review R3-1 had +0.112 ns.
- The rev A ECO stage (`make eco-reva`, `eco/`) is not yet part of
  `make final`. A trial round on r08's route with the fixed trunks repaired
  122 nets (11 buffers, 97 resized) and stopped at the placement check on six
  tie cells that the antenna round had put diodes against (now legalized with
  the tie-cell padding); its antenna repair now uses the flow's diodes, since
  the global router's left guides that the detailed router refused
  (`DRT-0352`).
- Rev B: `make revb` runs the rounds on rev A's final database at 12.7 ns and
  writes rev B's; a round with nothing to do keeps the start database. No
  round has run to its end. Rev B's sign-off configuration
  (`signoff/mistley_frm_revb.toml`) has its `[frozen]` table and goals, with
  r08's count of 50,460 instances (fill, tap, decap and diode aside), and has
  not been run.

Known limits and weaknesses:

- The flow's SDC false-paths the reset pins (so that `test_mode` can stay
  free), while sign-off times them: sign-off's worst setup path at 13.2 ns is
  `rst_n` to the core reset synchronizer (+0.306 ns on r11, +0.056 ns at
  12.7 ns), which no repair in the flow sees.

- Under overload the class weights hold while a class region takes two
  standard packets, which is true at four classes. The TDM slot latency
  reaches its limit of 5 cycles after `rad_ready` stalls.
- A register read crosses the die twice in one core cycle (review R3-1); on
  r07 at 12.7 ns it had +1.156 ns, over the 0.3 ns that review R4-6 asked.
- The registers behind the `s_axis_*` and `rad_*` ports sit behind logic
  (review R3-4); on r07 at 12.7 ns their paths had +0.589 ns and more.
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
| `make cts`, `make route`, `make final` | clock trees, routing with the antenna diodes, fill and GDS; then the rev A ECO stage at 13.2 ns on that database (`eco/reva.tcl`: transitions, loads, hold and antennas repaired on the extracted wires, clock nets over the limit routed again), which gives rev A's final database `build/mistley_frm/final.odb` (the flow's own stays as `flow_final.odb`), and the routed timing at 12.7 ns with the extracted wires |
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
