# Mistley-FRM

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It takes Ethernet packets in traffic classes from the switch and 32
E1/T1 channels from the TDM mapper, and builds 125 us radio frames for the LDPC
encoder at one 32-bit word per clock, in one of 16 capacity profiles that the
ACM controller switches without losing a fragment. The block is one flat level,
`mistley_frm`, in sky130hd with ten SRAM macros. Rev A is built for 13.2 ns
(75.8 MHz), and rev B raises it to 12.7 ns (78.7 MHz) by timing ECO on rev A's
routed database. This repository is built with `NUM_CLASSES` = 4.

![Routed layout of run r23](runs/final.png)

The picture shows rev A's final database of run r23, fill hidden: the packet
buffer as two columns of four SRAM rows west of centre, the two TDM macros at
the north edge, the logic in the east region, and the met4/met5 grid in light
grey. The placed layout of r07 is [runs/placed.png](runs/placed.png) and the
congestion map of its global route [runs/congestion.png](runs/congestion.png).

## Targets and results

**The design is signed off in both revisions.** Run r24
([record](runs/r24_full_signoff.rst)) is one `make signoff` from a clean
checkout of commit `c09fcfc`: it rebuilt rev A from synthesis to GDS with
the rev A ECO stage and its four clean-up rounds, applied the rev B rounds,
built the hand-off views, and gave **SIGNOFF PASS** for rev A at 13.2 ns
(29 checks pass) and for rev B at 12.7 ns (30 checks pass), and every own
check passed. Its databases equal those of run r23
([record](runs/r23_clean_up_rounds.rst)), whose sign-off wrote
`runs/signoff.csv`, so the figures below are both runs'. `signoff run
--release` then passed for both revisions on r24's databases (30 and 31
checks, `lock` and `record` among them), with nothing open, at commit
`1424171`, whose flow and sign-off inputs equal `c09fcfc`'s. That is
release 1.0. Paths through the SRAMs and the SRAM power rest on
typical-only models, so those figures are estimates.

| target | specification | measured (runs r23 and r24) | where |
|---|---|---|---|
| sign-off, rev A | SIGNOFF PASS | SIGNOFF PASS: lock, design, size, structure, equivalence, bench, crossings, coverage, antenna, placement, grid, parasitics, electrical, corners, slack, clocks, constrained, exceptions, gate-level simulation, SDC, power, macros, routing, mutants, IR, RTL, LVS, DRC and goals (29); frozen, rebuilt, levels and faults not applicable | sign-off, [r23](runs/r23_clean_up_rounds.rst), [r24](runs/r24_full_signoff.rst) |
| core clock, rev A | 13.2 ns at ss, 5% OCV, 0.396 ns setup and 0.05 ns hold uncertainty | setup +0.427 ns at ss (`rst_n` to the core reset synchronizer), hold +0.053 ns at ff, 0 failing endpoints in both modes | sign-off `slack` |
| core clock at 12.7 ns (rev B) | met after at most three ECO rounds touching at most 3% of instances; setup uncertainty 0.396 ns (the locked least, 15 ps above 3% of 12.7 ns, kept) | rounds 1 and 2 on r23's rev A found nothing to do (setup +0.137 ns at ss, hold +0.057 ns at ff, no net over a limit by their extraction), so 0 instances are touched; rev B's sign-off at 12.7 ns (`signoff/mistley_frm_revb.toml`): **SIGNOFF PASS**, 30 checks, setup +0.137 ns at ss, hold +0.053 ns at ff, `frozen` and `goals` (0% touched) among them; power 145.3 mW, IR drop 0.047% | `make revb`, [r23](runs/r23_clean_up_rounds.rst) |
| transitions and loads | 0.5 ns at every pin, each corner and mode | 0 pins over in either revision; worst 0.353 ns at ss, on an SRAM address pin | sign-off `electrical` |
| global routing | no overflow | 0 | [r21](runs/r21_weight_zero_rebuild.rst) |
| detailed routing | no violation, no open net | the flow's route clean after 10 iterations (r21, 28 minutes); the ECO stage and the four clean-up rounds left 0 violations and 0 antenna nets; sign-off `routing`, `antenna`, LVS and DRC pass | sign-off |
| egress throughput | 1000 words per 1000 cycles | 1000 | bench `+test=workload` |
| capacity request to acknowledge | 4 cycles or fewer | 3 cycles | `make check-latency` |
| TDM slot read to egress pin | 5 cycles or fewer | 5 at most (measured, not proved) | `make check-latency` |
| cells | about 36,000 (ceiling 72,000) | 40,742 at synthesis; 50,793 in rev A (fill, tap, decap and diodes aside) | sign-off `size`, [r23](runs/r23_clean_up_rounds.rst) |
| utilization at the floorplan | 48% of a 4:3 core | 48.1%, core 2,850.6 x 2,135.2 um, die 2,871.1 x 2,158.3 um; `make check-floorplan` passes on r23's database | `make check-floorplan` |
| static IR drop | 3% per rail | 0.046% (0.83 mV) at 141.6 mW, 85.5 mW of it in the SRAMs, fed over the block's met5 pins; estimates, as the SRAM power is | sign-off `ir`, `power` |
| clock trees | transition 150 ps at tt; port skew 0.5 ns (sign-off) | worst register clock pin 110 ps at tt; port skew of `clk` 0.438 ns at ss (247 port registers), of `axil_clk` 0.564 ns (limit 0.792); `clk` insertion 4.37 to 5.92 ns at ss (mean 5.19), 1.65 to 2.24 ns at ff (mean 1.96) | sign-off `clocks`, `make check-clocks` |
| scan | every flop on a chain, eight chains | 97 flops on chain 0 (`axil_clk`), 740 on chains 1 to 6 and 738 on chain 7; a flush passes on r23's rev A netlist | `make check-scan`, `make check-floorplan` |
| bench, coverage, mutants | pass; 90% of lines and branches | pass (ten tests); 100% of lines, 99.7% of branches; mutants 30 of 30 and 19 of 20 (the survivor is argued equivalent in the r21 record) | sign-off `bench`, `coverage`, `mutants` |

Earlier runs' figures (r16 to r22) stay in their records and the run table
(`runs/index.rst`).

## RTL freeze

The RTL was frozen at commit `64799ad` and changed once since, at commit
`2c9f8c3`, for two defects at the ports that directed tests found: a
packet entering a class of weight 0 held the packet ingress for good, and
the `STATUS` fields came from different cycles. Rev A is built again from
synthesis for it (run r21): 40,742 cells at synthesis. The floorplan's
scripts and settings did not change: the macros at 48% utilization and 4:3 give a core
of 2,850.6 x 2,135.2 um and a die of 2,871.1 x 2,158.3 um, and the four
packet-buffer rows and five channels fill the core height, as
`doc/implementation.rst` derives. No ECO patch or metal change was made
for the RTL before `2c9f8c3`, so none is kept outside the build: the ECO
scripts in `eco/` are those that built r23. From here an RTL change needs a reason
from a report, a review or a failing test.

## Status

Closed:

- Specification, interface and four review rounds (`doc/`), with their
  fixes; the corrections and missing figures of this revision (shares at
  six classes and more, start-up, weight 0, rule 2's free counts, counter
  latencies, write timing, the TDM word that waits for a latched slot and
  when `TDM_SLIPS` and `TDM_ERRORS` count).
- Murphi models of the capacity-change handshake (`make model`), the Python
  reference model and its trace check.
- RTL of every unit at full size; the self-checking testbench in ten runs
  (`weight_zero` and `status` added with the RTL change of `2c9f8c3`, each
  seen to fail on the RTL before it); coverage and mutants in CI.
- The full `make signoff` from a clean checkout (run r24): SIGNOFF PASS
  for rev A at 13.2 ns and for rev B at 12.7 ns, every own check passed,
  and every database equal to run r23's. The release bars pass for both
  revisions (release 1.0).
- Rev A of the current RTL through the flow, the rev A ECO stage and its
  four clean-up rounds, and sign-off (run r23): SIGNOFF PASS at 13.2 ns.
- Rev B (run r23): its rounds at 12.7 ns found nothing to do, and its
  sign-off at 12.7 ns gives SIGNOFF PASS, with 0 instances touched.
- Transitions (`electrical`): r21 left 9 pins over 0.5 ns in each
  revision. The clean-up round now repairs each net over a limit with its
  estimate scaled until it reads the extracted transition, then the nets
  that its repair brought over 0.95 of the limit, and runs four times on
  its own routed and extracted result (27, 13, 1, 0 and 0 pins); an SRAM
  pin over the antenna ratio gets a `buf_8` just outside the macro. A
  trial that repaired every net over 0.9 of the limit made it worse (run
  r22, 102 cells, up to 1.34 ns).
- The rev A ECO stage's stops and misses that run r21 found: the antenna
  upsizing keeps clock buffers as built (it stopped on ODB-0368); a diode
  that the router put at a port buffer's input moves with the buffer when
  the stage pulls it back to its pin (`rst_n` had missed setup by
  0.133 ns).
- The flow's routed timing agrees with sign-off (run r07's record and
  later runs); the flow and the ECO rounds repeat at a fixed thread count
  (runs r16 and r23), and from a clean checkout (run r24).
- Earlier closed causes (clock domains of moved registers, probe cells
  barred from repair, the register file's room, open clock trunks, clock
  layers) are in their run records, indexed in `runs/index.rst`.
- The hand-off views of both revisions of r23 (`make handoff`), each read
  back (`handoff_check: PASS`); `doc/integration.rst` gives r23's figures
  throughout (pins, supplies, power, IR drop, clock insertion and
  clock-to-output, registers at the pins, scan chains).
- The own checks: four-state run and latency on the RTL; floorplan, scan
  flush and clock report on r23's rev A (`make check-xprop check-latency
  check-floorplan check-scan check-clocks`).
- Own checks for the ECO rounds (instances touched against the 3% cap;
  frozen macros, pins, clock-tree cells and supply wires), each seen to fail
  on bad input in CI (`make test-checks`); rev B's rounds on r23 pass both.

Open: nothing. `signoff/pending` is empty.

Known limits and weaknesses:

- The flow's SDC false-paths the reset pins (so that `test_mode` can stay
  free), while sign-off times them: sign-off's worst setup path at 13.2 ns
  was `rst_n` to the core reset synchronizer (+0.306 ns on r11, +0.039 ns
  on r12, -0.011 ns on r13), which no repair in the flow sees. The rev A
  ECO stage and rev B's first round move such a port's buffers back beside
  the pin by place, not by timing (r16: met; r21: -0.133 ns while a router
  diode held the buffer in place, met once the diode moved with it).
- The rev A ECO stage's diode passes and its clean-up rounds route the 103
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
  (the clean-up rounds buffer only signal gate and SRAM pins), and in r19 the diodes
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
- The ECO repair puts its buffers on a net's estimated path, which can
  cross an SRAM or the packed register file, and legalization then moved
  such buffers up to 233 um (runs r22 and r23), lengthening the wires that
  they were to shorten. On r23 the clean-up rounds converged in four, but
  nothing bounds that on another database.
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
| `make cts`, `make route`, `make final` | clock trees, routing with the antenna diodes, fill and GDS; then the rev A ECO stage at 13.2 ns on that database (`eco/reva.tcl`: port buffers moved beside their pins; transitions, loads, hold and antennas repaired on the extracted wires) and its four clean-up rounds (`eco/reva_clean.tcl`, each on the one before: the nets at the last detailed-route violations routed again, signal nets over a transition or load limit repaired on their extracted wires, signal gate and SRAM pins over the antenna ratio buffered), which give rev A's final database `build/mistley_frm/final.odb` (the flow's own stays as `flow_final.odb`), and the routed timing at 12.7 ns with the extracted wires (run r21: 1 hour from an empty folder to the routed database and about 40 minutes more for the stage; run r23: 40 minutes for the four rounds, on twelve threads) |
| `make revb` | the rev B ECO rounds at 12.7 ns on rev A's final database, then the touched-instance and frozen-layout checks |
| `make handoff` | the hand-off views of both revisions, each read back; `make handoff-delays` prints their clock-to-output range at 20 fF |
| `make signoff` | everything to GDS, the whole sign-off and the own checks (run r24: about 4 hours 15 minutes, flow and ECO rounds on twelve threads, sign-off on eight) |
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
