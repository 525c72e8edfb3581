Clock domains kept, and the read answer's multicycle path: run r19
==================================================================

Run r19 builds the flow of commits ``0ac37d0`` and ``2da9485`` (run r18's
placement with the fixes that r18's sign-off called for: register moves
between clock leaves keep each register's clock domain, at most four
moves onto a leaf, the read answer's multicycle path in the constraints)
from an empty build folder, on twelve threads, by ``make route`` and then
``make final``. The machine stopped during its first detailed route; the
detailed route was started again from the kept global route with the same
files and thread count, and ``make final`` ran with the ECO scripts of
commit ``7251df3`` (the ECO rounds' dont-use list, the one change).

Up to global routing
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r19
     - r18 (same placement settings)
   * - placement, setup WNS at 12.7 ns (ss)
     - +0.348 ns, 0 failing
     - +0.348 ns, 0 failing
   * - clock trees, setup WNS at 12.7 ns (ss)
     - +0.032 ns (``u_fragmenter/u_crc/crc_state[25]`` to
       ``u_fragmenter/wr_data[28]``)
     - +0.009 ns (the register read, now three clk periods)
   * - port registers moved at the clock-tree stage
     - 45 over five passes, worst 0.309 ns from the mean at the end
     - 4 passes, worst 0.223 ns from the mean (moves across clock gates
       allowed)
   * - global route: overflow of the first route and of each pass's route
     - 0, 0, 0
     - 0, 0, 0
   * - pins over the transition limit before pass 1, before pass 2, after
     - 37, 28, 22
     - 48, 21, 27
   * - global route's repair passes
     - 38 minutes
     - 27 minutes

Detailed route and make final
-----------------------------

The detailed route took 53 minutes: 30,581 violations after the first
pass, 14,111, 13,794, 3,336, 886, 266, 47, 21, 21 and 0 after the ninth
iteration. The diodes in the router's own session: 430 beside 393 nets,
then 27 beside the 26 left, and 14 nets over the ratio after that
(r18: 22 diodes at the end). The rev A ECO stage (58 minutes):

::

    eco: reva before: setup at ss WNS 0.049 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva before: 95 max transition, 0 max capacitance violations
    eco: reva before: 14 antenna nets
    eco: reva: clk pass 1: 543 port registers, mean arrival 5.314 ns at ss, worst 0.360 ns from it
    eco: reva: clk pass 3: 543 port registers, mean arrival 5.328 ns at ss, worst 0.270 ns from it
    eco: reva: no setup miss after the edits (0.049 ns), none repaired
    eco: reva edited: 16 max transition, 0 max capacitance violations
    eco: reva: detailed routing pass 1 left 0 violations (1634 s)
    eco: reva: diode pass 1 left 0 routing violations and 8 antenna nets (2418 s)
    eco: reva: diode pass 2 left 0 routing violations and 6 antenna nets (2855 s)
    eco: reva: diode pass 3 left 0 routing violations and 6 antenna nets (3285 s)
    eco: reva touched: 22 added, 16 resized, 3 moved, 3 removed, 44 in all, 0.09% of 51168 instances (fill, tap, decap and diode aside); 62 diodes added
    eco: reva after: setup at ss WNS 0.050 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: hold at ff WNS 0.067 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: 17 max transition, 0 max capacitance violations

With the multicycle path the stage had no setup miss to repair, so no
probe cell could come in (run r18's two), and none did.

Sign-off of the stage's result
------------------------------

``signoff run signoff/mistley_frm.toml -D variant=eco_reva -j 8``, with
the configuration of commit ``6c34726`` (the clean-up round after the
stage had found nothing to do when the run began):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv, gatesim, rtl
     - pass: the final netlist now matches the synthesis netlist and the
       RTL, and every gate-level run passes (r18: 24 registers differed,
       every run failed), so moves within a clock domain are right
   * - slack
     - pass: setup +0.0496 ns at ss, hold +0.067 ns at ff (the stage's own
       figures: +0.050 and +0.067 ns)
   * - grid, routing
     - pass (r18: two probe cells cut off from the supply and a short)
   * - antenna
     - fail: 6 nets, among them ``buffer_rd_addr[5]`` on met1 at
       ``u_queue_manager/rd_addr[9]`` SCD (ratio 1,145 against 400), and
       ``u_packet_buffer/net2494`` on met5 at
       ``u_packet_buffer/rd_data[13]`` D (4,686 against 4,356): the stage's
       last six
   * - electrical
     - open on its pending row: 17 pins over 0.5 ns at ss, 4 at tt, worst
       1.086 ns at ``u_regfile/_10349_/A`` (r16: 209)
   * - clocks
     - fail: 39 register clock pins over 150 ps at tt, worst 246 ps at
       ``u_tdm_store/input_word[0]``; port skew 0.509 ns at ss (one of 242
       over: ``u_packet_buffer/g_bank[3].u_low/rd_data[0]`` at 4.575 ns
       against a mean of 5.085 ns)
   * - the rest
     - lock, design, size, structure, bench, coverage, crossings,
       placement, macros, power, parasitics, corners, mutants, exceptions,
       constrained, sdc, ir pass

LVS and DRC had not ended when this record was written.

Causes
------

Each failing item was read down to its cells on the stage's database,
with the clean-up round's extraction of it at ss:

- **Antenna.** The six nets hold up to six diodes each within 10 um of
  the gate pin, from the router's session and each diode pass, and stay
  over: the long wire is one met1 or met2 piece at the pin (about 156 um
  of met1 at ``u_regfile/_06529_/B``), and the diodes join the net on
  another layer, so the rule does not count them for that piece. More
  diode passes do not help (6, 6).
- **Transitions.** The stage repairs on its start's extracted wires; its
  own routes and diode passes lay new wires on the nets that they touch,
  and the 17 pins lie on four nets, two of them register-file nets that
  the passes routed again (``u_regfile/_08792_`` and ``_10334_``).
- **Clock pins over 150 ps at tt.** They lie on three leaves:
  ``clknet_leaf_99_clk_regs`` and ``clknet_leaf_103_clk_regs`` in the
  TDM store, each given four port registers at the clock-tree stage and
  four more by the stage (each step counts only its own moves), and
  ``u_regfile/clock_leaf_copy_net7218``. Leaf 99's driver stands at
  x = 2,044 um and its registers reach x = 2,662 um along the north edge:
  a move's reach (200 um) counted from the leaf's registers, moved ones
  included, so the leaf crept pass by pass.
- **Port skew.** Sign-off times ``scan_in`` and ``scan_out`` as ports in
  the functional mode, so the first and last register of each chain are
  port registers to it; the stage's set leaves the scan ports out, and
  the register over is chain 4's first.

Timing of the flow's routed database at 12.7 ns
-----------------------------------------------

Read on the flow's final database with its extraction at ss (the rev B
period, before the stage): WNS -0.451 ns, TNS -0.621 ns, six endpoints
within 0.3 ns of failing:

::

    -0.451 u_fragmenter/u_crc/crc_state[17]/Q (1889,528) -> u_fragmenter/wr_data[28]/D (146,609) repeaters 26
    -0.170 u_fragmenter/u_crc/crc_state[7]/Q (1852,631) -> u_fragmenter/wr_data[18]/D (91,522) repeaters 27
     0.009 u_fragmenter/u_crc/crc_state[1]/Q (1829,609) -> u_fragmenter/wr_data[23]/D (204,601) repeaters 27
     0.038 u_core_reset/stage_n[1]/Q (1374,19) -> u_fragmenter/beat_bytes[3]/D (1666,854) repeaters 34
     0.175 u_core_reset/stage_n[1]/Q (1374,19) -> s_axis_tready (16,789) repeaters 14
     0.191 u_fragmenter/u_crc/crc_state[17]/Q (1889,528) -> u_fragmenter/wr_data[27]/D (116,598) repeaters 24

The CRC's 6,700 cells lie east of the SRAM columns, where the placer
found room, while the 64 ``wr_data`` registers, which feed the CRC and
the packet buffer's SRAM data pins and load the CRC's answer, stood at
the west end of the write channel: the answer crossed the die through
26 repeaters (5.6 ns at ss). The paths that a crossing costs least on
had room: port registers to ``wr_data`` +8.8 ns, ``wr_data`` to the SRAM
data pins +6.4 ns, ``wr_data`` to the CRC state +3.2 ns. The clock-tree
stage's estimate of this path had been +0.032 ns at 12.7 ns: the routed
repeaters cost 0.48 ns more than the placement estimate. The reset path
to ``beat_bytes[3]`` (R4-6) lies 0.038 ns from failing.

What it decided
---------------

- Moves within a clock domain are right (equivalence and gate-level
  simulation pass), and the ECO rounds' dont-use list keeps probe cells
  out (grid and routing pass).
- Run r20 holds ``wr_data`` beside the CRC at global placement (commit
  ``6c34726``).
- The rev A ECO stage takes the scan chains' end registers into its
  port-register set, counts a move's reach from the target leaf's
  driver, moves at most two registers onto a leaf, takes no leaf already
  at 0.18 ns at ss, and first unloads leaves at 0.21 ns or more (commits
  ``e6ce306`` and ``2e7dc7f``). A dry run of both steps on this database
  took 8 registers off three of the four slow leaves and moved chain 4's
  first register (worst 0.512 to 0.286 ns from the mean by the stage's
  count); leaf 99's far registers lie out of every other leaf's reach,
  so they need the clock-tree stage to keep to the same reach rule,
  which would change the tree and is not in run r20.
- The clean-up round after the stage repairs the signal nets over a
  transition or load limit on its extracted start, and puts a buf_8
  beside each gate pin of a signal net still over the antenna ratio,
  then routes them (commit ``83cbde4``). Its first run is below.

The clean-up round as rewritten, on this database
-------------------------------------------------

``make final`` ran the clean-up round again with ``eco/reva_clean.tcl``
of commit ``83cbde4`` (its key changed, so it alone ran), on four threads
beside run r20's route, so its detailed routes are not the twelve-thread
ones that a rebuild would give. 73 minutes:

::

    eco: reva_clean before: 17 max transition, 0 max capacitance violations
    eco: reva_clean before: 6 antenna nets
    eco: reva_clean: 0 routing violations, 4 signal nets over a limit, 6 antenna pins
    eco: reva_clean: transitions and capacitance repaired on 2 nets at wire scale 5.0: 1 added, 2 resized
    eco: reva_clean: 5 gate pins over the antenna ratio buffered, 1 clock or macro pins left to the diode passes: 5 added, 0 resized
    eco: reva_clean edited: 7 max transition, 0 max capacitance violations
    eco: reva_clean: detailed routing pass 1 left 0 violations (1348 s)
    eco: reva_clean: diode pass 1 left 0 routing violations and 1 antenna nets (2284 s)
    eco: reva_clean: diode pass 2 left 0 routing violations and 1 antenna nets (3288 s)
    eco: reva_clean touched: 6 added, 2 resized, 0 moved, 0 removed, 8 in all, 0.02% of 51187 instances (fill, tap, decap and diode aside); 3 diodes added
    eco: reva_clean after: setup at ss WNS 0.049 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: hold at ff WNS 0.069 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: 4 max transition, 0 max capacitance violations

Sign-off of its result, ``--only antenna,electrical,clocks,slack``
(configuration of commit ``83cbde4``):

.. list-table::
   :header-rows: 1

   * - check
     - the stage's result
     - after the clean-up round
   * - antenna
     - 6 nets
     - 1 net: ``clknet_leaf_103_clk_regs`` on met1 at
       ``u_tdm_store/input_data[25]`` CLK (444.5 against 400), a clock pin
       of one of the crept leaves, which the round leaves to diodes
   * - transitions at ss / tt
     - 17 / 4 pins, worst 1.086 ns
     - 4 / 0 pins, worst 0.557 ns at ``scan_out[3]``: a single 1,330 um
       wire from a ``buf_16``, which repair without a length limit left
       alone (the round's repair now splits wires over 1 mm on the nets
       it repairs; a trial on this net put two buffers on it)
   * - clocks
     - 39 pins over 150 ps at tt; port skew 0.509 ns
     - the same (the round moves no register): 243 ps; 0.509 ns
   * - setup, hold
     - +0.0496, +0.067 ns
     - pass, +0.049, +0.069 ns

The third diode pass changed nothing either; the passes now stop after a
pass that leaves as many nets as it found.

The ECO rounds' dont-use guard (commit ``7251df3``) was seen to stop a
round twice on this database: with ``DONT_USE_CELLS`` empty (``eco:
guard: DONT_USE_CELLS is not set``) and with a list that leaves out the
probe cells (``eco: guard: DONT_USE_CELLS leaves out the probe cells``).
