Verification
============

The block is verified at three levels. The self-checking testbench in
``tb/`` runs the whole ``mistley_frm`` from its ports, and is the bench that
sign-off runs on the RTL, on the netlists and on mutants. The Python reference
model checks a traced bench run word by word. Short checks of the project cover
what the ``signoff`` command does not measure.

Bench tests
-----------

The bench runs ten tests, one per run, each named by ``+test=``:
``workload`` (saturated classes, the egress figure and the power window),
``backpressure`` (``rad_ready`` patterns and capacity changes), ``packets``
(jumbo packets, the first-beat rules and the class shares), ``tdm``,
``acm`` (requests around and inside frames, traced for the reference model),
``axil``, ``reset_core``, ``reset_axil``, ``weight_zero`` and ``status``.
``weight_zero`` sends a 9,000-byte packet of class 3 with ten 64-byte
packets of class 0 behind it, once with the class's weight written to 0
before the packet and once with a capacity change to a profile that gives
the class weight 0 while the packet enters (``rad_ready`` high in 30% of
cycles at random), and checks that the ingress takes every packet and that
the class 3 packet is delivered whole once its class has weight again.
``status`` sweeps a capacity request and a ``STATUS`` read across 128
header transfers and checks that each word describes one cycle: the active
profile is the one the last header carried, and the next profile is the one
acknowledged for the header after it. Both fail on the RTL before commit
``2c9f8c3`` (the ingress stopped at beat 511 and at beat 542 of the large
packet; ``STATUS`` gave ``0x007a0001`` and ``0x007c0010``).

Own checks
----------

The ``signoff`` command does not measure the four-state behaviour after reset,
the two latency targets, the scan chains, the clock trees or the floorplan
targets, so five short checks of the project cover them. Each prints its
progress and exits non-zero on a failure or when it cannot run. All but the
floorplan check end with a line ``N passed, N failed``.

Four-state run
~~~~~~~~~~~~~~

``make check-xprop`` simulates the whole ``mistley_frm`` in Icarus Verilog
with four-state values, the kit's functional model of the clock gate cell
``sky130_fd_sc_hd__sdlclkp_4`` and the SRAM simulation models. The bench
``tests/xprop_tb.sv`` resets both domains, writes two frame lengths while the
first header waits, and then runs 1,600 cycles. The run includes packets,
TDM containers, capacity requests, register access and ``rad_ready`` stalls,
and a reset of each domain alone. From the third edge of its own clock after a
domain's reset pin falls, every control output of that domain must be 0 or 1.
``rad_data`` and ``s_axil_rdata`` must be known while their valid is high. The
run also fails when no output starts unknown, because the simulation would not
then be four-state, and when any kind of traffic is missing.

Icarus widens the sensitivity of a few ``always_comb`` blocks that use
constant selects and prints a note for each. The result does not change. Any
other construct that Icarus cannot handle fails the check.

Latency
~~~~~~~

``make check-latency`` builds ``tests/latency_tb.sv`` with Verilator and runs
400,000 cycles. The run has packets on all eight classes, containers on all
32 channels and four profiles of 258 to 1,100 words. Capacity requests arrive
alone and in bursts at every word position of a frame, including while a
header waits at the pins. ``rad_ready`` stays high in the first half and
stalls at random in the second. The bench measures each request from its
``acm_req`` cycle to its ``acm_ack`` cycle. It measures each TDM slot read from
the cycle in which the frame builder issues it to the cycle in which its word
transfers on ``rad_data``. A slot word counts only when ``rad_ready`` was high
in every cycle from the read to the transfer. This bench reads three signals
of the frame builder by hierarchical name, so a rename there fails its build.

.. list-table::
   :header-rows: 1

   * - path
     - target
     - measured
     - samples
   * - ``acm_req`` to ``acm_ack``
     - 4 cycles
     - 3 cycles for every request
     - 24,477 requests
   * - TDM slot read to ``rad_data``
     - 5 cycles
     - 4 cycles with no stall in the run, and 4 or 5 cycles (322 words at 5)
       after earlier stalls
     - 129,745 words

The slot figure is measured, not proved, and the largest value equals the
target.

Scan shift
~~~~~~~~~~

``make check-scan`` checks the chains of a stitched database, by default
``build/mistley_frm/final.odb``. To check another stage, set ``SCAN_ODB``, for
example ``make check-scan SCAN_ODB=build/mistley_frm/global_placed.odb``. The
work folder is ``build/checks/scan``.

The script ``scripts/run_scan_flush.py`` writes a Verilog netlist of the
database with OpenROAD and leaves out the tap, fill, decap and antenna diode
cells, which have no signal output. It traces each chain from ``scan_in[N]``
through the ``SCD`` pins of the scan flops, and through any buffers and
inverters, to ``scan_out[N]``. The trace fails when a chain breaks, forks or
ends on another chain's ``scan_out``, when a net on the scan path has more than
one driver, when a chain holds flops of both ``clk`` and ``axil_clk``, when a
scan flop is on no chain, or when a flop has no scan input. It prints the
length and clock of each chain.

Icarus Verilog then simulates the netlist with the kit's cell models and the
SRAM models. The bench ``tests/scan_flush_tb.sv`` holds ``test_mode`` and
``scan_en`` high and both resets inactive, runs both clocks at 50 ns, and shifts
a pseudo-random pattern into all eight chains at once for twice the longest
chain plus 16 cycles. Each ``scan_out`` must stay unknown until its chain is
full, and must then give the pattern back exactly its traced length later, bit
for bit, with no unknown bit. Icarus is used because it keeps unknown values,
which a two-state simulator would hide. Every flop model gets a 1 ns
clock-to-output delay, because the kit's clock buffers have none. Without it,
the corrected copy below, with three clock buffers added in front of every
second flop, lost half the bits of every chain.

.. list-table::
   :header-rows: 1

   * - netlist
     - chain lengths (0 to 7)
     - result
     - time
   * - ``global_placed.odb`` as stitched before commit ``0216192``
     - 97, then 738 for each of chains 1 to 7
     - fails, because each ``scan_out`` bit has a second driver (a ``buf_4``
       left from the tie cell that held the port before stitching), and
       because 112 nets of the scan enable tree share their name with their
       buffer, so Icarus rejects the netlist
     - 5 s
   * - a copy of that database with the eight stranded buffers and their tie
       cells removed and the 112 nets renamed
     - 97, then 738 for each of chains 1 to 7
     - 17 passed, 1,492 cycles, 1,395 bits back on chain 0 and 754 on each
       other chain
     - 48 s
   * - that copy with ``--break-chain 3``
     - chain 3 forks after 368 flops
     - 3 failed: the fork, 370 flops on no chain, and chain 3 gives the pattern
       back after 737 cycles instead of 738
     - 58 s
   * - ``global_placed.odb`` of run r05, stitched with the fix
     - 97, then 738 for each of chains 1 to 7
     - 17 passed
     - 53 s
   * - ``cts.odb`` of run r05, after the clock trees and hold repair
     - 97, then 738 for each of chains 1 to 7
     - 17 passed
     - 79 s

Since commit ``0216192`` the stitching script removes the buffers and tie
cells that drive nothing and names each net of the scan enable tree after its
buffer with ``_net`` appended.

Clock trees
~~~~~~~~~~~

``make check-clocks`` measures both clock trees of a database, by default
``build/mistley_frm/final.odb``. To measure another stage, set ``CLOCK_ODB``,
for example ``make check-clocks CLOCK_ODB=build/mistley_frm/cts.odb``. The
OpenROAD script ``scripts/clock_report.tcl`` runs once at ss and once at ff,
each corner in a session of its own, because with both corners loaded the fast
view gets slow delays. It reads the functional constraints at 13.2 ns with
propagated clocks. A routed database is extracted with the kit's maximum rules
at ss and minimum rules at ff, with the kit's resistance per cut, and the SPEF
is read back before the constraints; any other database gets placement
parasitics. Before commit ``89f1613`` the extracted wires were never read
back, so the figures of run r07 count pin loads only.
``scripts/check_clocks.py`` then prints the tables, writes
``build/checks/clocks/clocks.csv`` and applies the rules. The logs of both
sessions are kept in the same folder.

Each clock is traced from its port through buffers, inverters and clock gates
to the register and macro clock pins. The check gives the number of register
sinks, macro clock pins, clock buffers and clock gates, the insertion delay
(minimum, mean and maximum rising arrival at the register clock pins, from the
port), and the spread of arrival over all sinks, macro pins included. These
arrivals are taken at the corner's delays without the 5% derate, so the spread
is the tree's own. Beside them stands the worst skew that ``report_clock_skew``
gives between the launching and capturing registers of a timed path, for setup
and for hold, with the derates in place. Both are much larger in size than the
spread (the hold figure is negative), because they add the uncertainty and the
derate over the whole insertion delay, and because the setup figure of ``clk``
comes from the enable check of a clock gate, whose clock pin sits part-way up
the tree.

For each of the ten SRAM macros, the check traces the fanout of the ``dout1``
pins to the first registers, which capture the read data. It compares the
rising arrival at ``clk0`` and ``clk1`` with the earliest and latest arrival at
those registers.

The specification sets no limit on skew or insertion delay, so those figures
are reported only. The check fails when a macro clock pin arrives more than
0.5 ns before the earliest of its capture registers at either corner. This
bound is the project's own. It catches a macro that is clocked far ahead of
the registers that it exchanges data with, which is what the tree builder does
when it gives the macros a tree of their own. The check also fails when a
clock has no clock buffers (the database has no tree), when a clock reaches no
register, or reaches a load that is no buffer, clock gate or clock pin, when
``report_clock_skew`` gives no figure for a clock, when a macro has no capture
registers, when the trees do not reach ten macros, and when a session ends
early or a line of its log cannot be parsed.

The figures below are from ``make check-clocks`` on rev A's final database
of run r24 (13.2 ns), with parasitics extracted by the kit's rules of each
corner. That database equals run r23's. Clock buffers include the buffer at
each clock pin and the delay buffers ahead of the ``axil_clk`` tree.
OpenROAD's ``report_clock_latency``, printed in the logs, counts the macro
clock pins with the registers, and its range equals the spread below.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register sinks
     - macro pins
     - clock buffers
     - clock gates
     - insertion min, mean, max (ns)
     - spread (ns)
     - ``report_clock_skew`` setup, hold (ns)
   * - ``clk``
     - ss
     - 5,178
     - 20
     - 1,714
     - 17
     - 4.374, 5.194, 5.916
     - 1.543
     - 2.595, -2.024
   * - ``axil_clk``
     - ss
     - 97
     - 0
     - 60
     - 0
     - 4.792, 4.847, 5.411
     - 0.620
     - 1.890, -1.130
   * - ``clk``
     - ff
     - 5,178
     - 20
     - 1,714
     - 17
     - 1.648, 1.956, 2.235
     - 0.587
     - 1.245, -0.779
   * - ``axil_clk``
     - ff
     - 97
     - 0
     - 60
     - 0
     - 1.782, 1.807, 2.112
     - 0.329
     - 1.304, -0.551

The macro figures at ss follow. They are estimates, because the macros' clock
pin load comes from a typical-only Liberty model. Each macro has 32 capture
registers.

.. list-table::
   :header-rows: 1

   * - macro
     - ``clk0`` (ns)
     - ``clk1`` (ns)
     - capture registers, earliest and latest (ns)
   * - ``u_packet_buffer/g_bank[0].u_high``
     - 5.521
     - 5.205
     - 4.897, 5.505
   * - ``u_packet_buffer/g_bank[0].u_low``
     - 5.458
     - 4.784
     - 4.801, 5.460
   * - ``u_packet_buffer/g_bank[1].u_high``
     - 5.368
     - 5.279
     - 4.866, 5.518
   * - ``u_packet_buffer/g_bank[1].u_low``
     - 5.168
     - 4.814
     - 4.809, 5.464
   * - ``u_packet_buffer/g_bank[2].u_high``
     - 5.896
     - 5.429
     - 5.328, 5.916
   * - ``u_packet_buffer/g_bank[2].u_low``
     - 5.169
     - 4.873
     - 4.554, 4.900
   * - ``u_packet_buffer/g_bank[3].u_high``
     - 5.851
     - 5.074
     - 5.446, 5.837
   * - ``u_packet_buffer/g_bank[3].u_low``
     - 5.319
     - 4.859
     - 4.874, 5.382
   * - ``u_tdm_store/g_buffer[0].u_sram``
     - 4.859
     - 4.756
     - 4.795, 4.931
   * - ``u_tdm_store/g_buffer[1].u_sram``
     - 4.783
     - 4.813
     - 4.752, 4.838

At ss every macro clock pin arrives between 0.372 ns before and 0.657 ns after
the earliest of its capture registers, and at ff between 0.146 ns before and
0.238 ns after, so the check passes. The closest to the bound is ``clk1`` of
``g_bank[3].u_high`` at ss, 0.128 ns inside it. On the placed database, which
has no tree, the check fails as shown under Faults.

Floorplan and registers at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan`` runs ``scripts/check_floorplan.py`` in OpenROAD on
the synthesized, floorplan and placed databases, by default
``build/mistley_frm/placed.odb``. To check another, set ``PLACED``. It holds
the flow settings, the outline and utilization, the pin edges, the macro rows,
orientations, read channels and halos, and the scan chains to their targets.
It prints one line for each check and ends with ``check_floorplan: PASS`` or
``check_floorplan: FAIL, N targets missed``, and exits non-zero on a failure.

On a legalized database (``--legalized``, which the target passes) it also
checks that the registers sit at their pins. Each distance is Manhattan, from
the centre of the pin shape to the centre of the cell. The 50 um bound is the
specification's. The 100 um and 150 um bounds are the project's own.
CI runs the check on the global placement database, which is not legalized,
so these three checks are skipped there with a note.

.. list-table::
   :header-rows: 1

   * - registers
     - traced from
     - bound
   * - capture registers
     - each ``dout1`` pin of the ten macros, to the ``D`` pin of a flop,
       directly or through one buffer from repair
     - 50 um
   * - both stages of ``u_core_reset`` and ``u_axil_reset``
     - ``rst_n`` and ``axil_rst_n``
     - 100 um
   * - port registers
     - each other input, through at most three buffers or inverters to the
       ``D`` pins of flops, and each output back through them to the flop
       that drives it, with clock, reset and scan ports left out
     - 150 um

A pin that reaches its capture register through more than one buffer fails.
A port that reaches its registers only through logic is not checked, and the
check lists it by name in a note. In the netlist of run r05 this applies to
every ``s_axis_*`` and ``rad_*`` port, because their registers have an enable
or the skid buffer's select in front of them, and to most ``s_axil_*`` inputs,
``tdm_valid`` and ``acm_req``.

.. list-table::
   :header-rows: 1

   * - database
     - capture registers
     - reset synchronizers
     - port registers
     - result
   * - ``placed.odb`` of run r05, made before the registers were placed at
       their pins
     - 150 of 320 beyond 50 um, worst 478.8 um (``dout1[11]`` of
       ``g_buffer[0]``). In the packet buffer 111 of 256, worst 370.4 um. 21
       pins reach their register through two or three buffers.
     - 405.6 to 644.1 um
     - 18 of 39 ``s_axil_*`` registers beyond 150 um (worst 462.4 um), 11
       of 41 ``tdm_*`` (776.4 um) and 21 of 21 ``acm_*`` (988.6 um)
     - fails, 39 targets missed
   * - ``placed.odb`` of run r06, which places the registers at their pins
       after global placement (``flow/pin_registers.tcl``)
     - 320 within 50 um, worst 34.8 um (``dout1[11]`` of ``g_buffer[0]``),
       each reached directly or through one buffer
     - 14.5 to 33.8 um
     - worst ``s_axil_*`` 31.2 um, ``tdm_*`` 36.5 um, ``acm_*`` 32.8 um
     - passes


ECO checks
~~~~~~~~~~

``scripts/eco_touched.py`` adds up the instances that the rev B rounds touch
(resized, added, moved or removed), against rev A's instances without fill,
tap, decap and diode cells, and fails over 3%. ``scripts/check_frozen_layout.py``
compares rev B's macros (name, place, orientation) and supply wires with rev
A's, and fails on any difference. ``make test-checks``, part of CI, shows each
failing on bad input: a round over the cap, a list with a wrong header, a
missing list, a copy of the floorplan with one macro moved by 10 um, and a
missing database. It also runs ``tests/test_area_account.sh``, which builds
small databases and shows ``scripts/area_account.tcl`` failing on an unknown
master, a cell with no class, a wrong master for a class and an unreadable
file.

Faults
~~~~~~

To see a check fail, run it as in the table.

.. list-table::
   :header-rows: 1

   * - command
     - fault
   * - ``scripts/run_xprop.py --fault force-x``
     - the bench forces ``acm_ack`` to X for two cycles
   * - ``scripts/run_xprop.py --fault no-reset``
     - a copy of ``frm_egress.sv`` in the build folder loses the reset of its
       output valid flags
   * - ``scripts/run_latency.py --fault late-ack``
     - the bench sees ``acm_ack`` two cycles late
   * - ``scripts/run_latency.py --fault late-pins``
     - the bench sees the radio words two cycles late
   * - ``scripts/run_scan_flush.py --break-chain N``
     - a copy of the netlist takes the scan input of the middle flop of chain N
       from one stitch earlier, so that the flop before it leaves the chain.
       The copy is traced, and simulated against the lengths traced on the
       good netlist.
   * - ``make check-clocks CLOCK_ODB=build/mistley_frm/placed.odb``
     - the placed database has no clock tree. At each corner both clocks
       fail for want of clock buffers, and three macro clock pins fail for
       arriving 1.4 to 7.3 ns before their capture registers (10 failed in
       all).
   * - ``make check-floorplan PLACED=...`` on the placed database of run r05
     - that database was placed before the registers were placed at their
       pins, and 39 targets fail, as in the table above
