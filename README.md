# Mistley-FRM

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It takes Ethernet packets in traffic classes from the switch and 32
E1/T1 channels from the TDM mapper, and builds 125 us radio frames for the LDPC
encoder at one 32-bit word per clock, in one of 16 capacity profiles that the
ACM controller switches without losing a fragment. The block is one flat level,
`mistley_frm`, in sky130hd with ten SRAM macros. Rev A is built for 13.2 ns
(75.8 MHz), and rev B raises it to 12.7 ns (78.7 MHz) by timing ECO on rev A's
routed database. This repository is built with `NUM_CLASSES` = 4.

![Placed layout of run r07](runs/placed.png)

The picture shows the placed design of run r07: the packet buffer as two
columns of four rows west of centre, with the capture registers along the two
read channels, the two TDM macros at the north edge, and the logic in the east
region. The routed layout is [runs/final.png](runs/final.png) and the
congestion map of its global route [runs/congestion.png](runs/congestion.png).

## Targets and results

The figures come from run r07, built from commit `b3d76ee` (flow) with the RTL
frozen at commit `64799ad`, and from the whole sign-off run of its GDS with the
configuration of commit `8be7c4a`. Paths through the SRAMs and the SRAM power
rest on typical-only models, so those figures are estimates.

| target | specification | measured | where |
|---|---|---|---|
| sign-off, rev A | SIGNOFF PASS | whole run on the r07 GDS in both modes at ss, tt and ff: 23 checks pass, among them DRC, LVS, routing, equivalence, gate-level simulation, crossings, power and IR; placement (taps), antenna, clocks and electrical miss, each listed with its figure in `signoff/pending`. Slack also missed in shift mode, on the reset bypass, and passes on the same database since the shift constraints hold the reset pins; record needed its first record file, now `runs/signoff.csv`. Not signed off | `signoff/pending`, [r07](runs/r07_first_routed_signoff.rst) |
| core clock, rev A | 13.2 ns at ss, 5% OCV, 0.396 ns setup and 0.05 ns hold uncertainty | setup +0.427 ns (ss), hold +0.088 ns (ff); shift mode passes with the reset pins held | sign-off `slack` |
| core clock at 12.7 ns (rev B estimate) | met after at most three ECO rounds touching at most 3% of instances | routed and extracted at 12.7 ns with 0.381 ns: setup +1.695 ns (ss), hold +0.003 ns (ff), no failing endpoint, so no instance to touch for the flow's own timing | `make routed-timing`, [r07](runs/r07_first_routed_signoff.rst) |
| global routing | no overflow | 0 | [r07](runs/r07_first_routed_signoff.rst) |
| detailed routing | no violation | 0 after 13 iterations and five antenna rounds | [r07](runs/r07_first_routed_signoff.rst) |
| egress throughput | 1000 words per 1000 cycles | 1000 | bench `+test=workload` |
| capacity request to acknowledge | 4 cycles or fewer | 3 cycles | `make check-latency` |
| TDM slot read to egress pin | 5 cycles or fewer | 5 at most (measured, not proved) | `make check-latency` |
| cells | about 36,000 (ceiling 72,000) | 40,842 at synthesis | [r01](runs/r01_trial_synthesis.rst) |
| utilization at the floorplan | 48% of a 4:3 core | 48.1%, core 2,850.6 x 2,135.2 um, die 2,871.1 x 2,158.3 um | `make check-floorplan` |
| static IR drop | 3% per rail | 0.046% at 13.2 ns (135.2 mW) and 0.047% at 12.7 ns (138.7 mW), fed over the block's met5 pins; estimates, as the SRAM power is | sign-off `ir` |
| clock trees | no limit given | `clk` insertion 2.94 to 3.58 ns at ss, spread 0.64 ns; `axil_clk` 3.27 to 3.30 ns; every SRAM clock pin within 0.5 ns of its capture registers | `make check-clocks` |
| scan | every flop on a chain, eight chains | 97 flops on chain 0 (`axil_clk`), 738 on each of chains 1 to 7; a flush passes on the routed netlist | `make check-scan` |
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

- Specification, interface and three review rounds (`doc/`), with their fixes.
- Murphi models of the capacity-change handshake (`make model`), the Python
  reference model and its trace check.
- RTL of every unit at full size, frozen; the self-checking testbench in eight
  runs; coverage and mutants in CI.
- Synthesis, floorplan, grid, scan, placement, clock trees, global and
  detailed routing, fill and GDS of rev A (run r07), rebuilt by `make final`.
- The whole sign-off run of rev A in both modes, with every miss listed in
  `signoff/pending`, and the project's own checks in `make signoff`: scan
  flush, clock trees, floorplan and registers at their pins, four-state run
  and latency.
- IR drop at both periods and the routed timing at 12.7 ns.

Open (the design is not signed off):

- Sign-off of rev A misses four checks, each listed in `signoff/pending` with
  its figure and cause: 22 cells over 15 um from a tap beside the column gap;
  2 SRAM address nets over the antenna ratio; 2,485 pins over the 0.5 ns
  transition at ss (1,508 of them under 0.55 ns, the worst on the clock
  gates' `test_mode` input, which the flow never buffers since it holds the
  net constant); port skew of 0.512 ns on `clk` (limit 0.5); and clock
  transitions of up to 843 ps at tt on 300 register clock pins (limit
  150 ps).
- The fixes for the next run, in the flow where the cause is upstream: rows
  cut across the column gap (committed after r07, in CI, not yet routed),
  repair with a transition margin and `test_mode` free in the flow, a clock
  tree with a transition target, and more protection on the SRAM address
  nets; then a scripted ECO stage on the routed database for what is left.
- Rev B: the timing ECO rounds on rev A's routed database, with their own
  sign-off configuration (`signoff/mistley_frm_revb.toml` so far only gives
  power and IR drop at 12.7 ns) and the `[frozen]` table.
- The hand-off views (LEF, Liberty, netlist, SPEF, SDC) in the Makefile.

Known limits and weaknesses:

- Under overload the class weights hold while a class region takes two
  standard packets, which is true at four classes. The TDM slot latency
  reaches its limit of 5 cycles after `rad_ready` stalls.
- A register read crosses the die twice in one core cycle (review R3-1). It
  meets at both periods after routing, and is the first candidate for the
  rev B ECO.
- The registers behind the `s_axis_*` and `rad_*` ports sit behind logic, so
  neither the placement step nor `make check-floorplan` holds them to their
  pins (review R3-4).
- Sign-off feeds the block's grid over its own met5 pins, so its IR drop
  leaves out the drop above the block.

## Using the repository

The tools are those of the machine image: `signoff` (the project's sign-off
command, which the project needs and does not ship), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
Python 3, and `rumur` for `make model`. `build/` holds every result and is
rebuilt from the committed files.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command (`make ci`, about 10 minutes): model self-test, lock, design, bench, coverage and mutants, the flow through global placement with its checks, early sign-off |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each from the last stage whose inputs changed |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and GDS, then the routed timing at 12.7 ns |
| `make signoff` | everything to GDS, the whole sign-off and the own checks (hours) |
| `signoff run signoff/mistley_frm_revb.toml --only power,ir` | power and IR drop of rev A's layout at 12.7 ns |
| `make check-scan`, `make check-clocks`, `make check-floorplan` | scan flush, clock trees, floorplan and registers at their pins |
| `make check-xprop`, `make check-latency` | four-state run and latency checks |
| `make model` | the Murphi models (installs `rumur` if missing) |
| `python3 -m unittest discover -s model` | reference model self-test |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and SRAM simulation models |
| `model/` | Python reference model and Murphi models |
| `flow/` | ORFS settings, SDC by mode, floorplan script, Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, implementation, review, verification |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tests/` | own checks and their inputs |
