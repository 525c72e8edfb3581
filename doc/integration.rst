Mistley-FRM integration
=======================

``mistley_frm`` is placed in the chip as one hard block of 2,871.1 x 2,158.3 um
with its origin at the lower left corner. It has 309 signal pins on the four
edges, is fed over horizontal ``met5`` supply stripes, and takes two related
clocks. This page gives what you need to place, power, clock and time it. The
ports and registers are described in :doc:`interface`.

Figures marked r23 come from run r23: rev A's layout after its ECO stage
and clean-up rounds, and rev B's, which its rounds left as rev A's (see the
README for the sign-off of each). Figures that rest on the SRAM macros'
typical-only models are estimates, and are marked so.

Views
-----

``make handoff`` builds the views of both revisions from their routed
databases, rev A at 13.2 ns in ``build/handoff/reva/`` and rev B at 12.7 ns in
``build/handoff/revb/``, and reads each one back (``make handoff-check``). The
rev B database is written by the rev B timing ECO rounds. Until it exists,
``make handoff`` builds rev A and then stops with a message that names the
missing file.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/reva/`` and ``build/handoff/revb/``
     - contents
   * - layout
     - ``mistley_frm.gds``
     - the final GDS, SRAM layouts included
   * - abstract
     - ``mistley_frm.lef``
     - outline, signal and supply pins; every layer from ``li1`` to ``met5``
       is obstructed over the whole block
   * - timing models
     - ``mistley_frm_ss.lib``, ``mistley_frm_ff.lib``
     - the routed block at ss and at ff in the functional mode, written from
       its extracted parasitics, one corner per OpenROAD session
   * - netlist
     - ``mistley_frm.v``
     - the final netlist without supply pins and without fill, tap and antenna
       diode cells, for timing and simulation
   * - netlist with supplies
     - ``mistley_frm_supplies.v``
     - every cell with its ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` pins, for
       LVS
   * - parasitics
     - ``mistley_frm_ss.spef``, ``mistley_frm_tt.spef``, ``mistley_frm_ff.spef``
     - extracted with the kit's maximum, nominal and minimum rules
   * - constraints
     - ``mistley_frm_func.sdc``, ``mistley_frm_shift.sdc``
     - the functional mode at the revision's period and the scan shift mode,
       as sign-off reads them

The constraint files name a register clock pin inside the block as the
reference of every port delay, the register whose clock arrives nearest the
mean at ss. The port budgets below therefore count from the mean clock arrival
at the block's registers, as the specification sets them. The files drive
every input from ``sky130_fd_sc_hd__buf_4``, the clock ports included. The
timing models are written with the clock ports undriven, so that the driver's
delay is not part of the insertion delay that your tree balances. They hold
each corner's own delays, without the 5% OCV derate and the SRAMs' 10% derate
of the constraints (a model written with the derates removed is the same), so
apply your own derate to them. The files
also name the SRAM libraries by the names of the block's run-time copies
(for example ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``).

``make handoff-check`` reads the abstract in OpenROAD after the kit's LEFs and
compares its outline and pins with the database, links both netlists against
the kit's and the SRAMs' LEFs, and reads each timing model in OpenSTA inside a
wrapper. There it times every clock-to-output arc at 20 fF and checks that
every functional input that reaches a register has a setup and a hold check.
It was seen to fail on copies of the views with the ``rad_data[0]`` arc taken
out of the ss model (``--fault drop-arc``) and with the ``rad_ready`` pin taken
out of the abstract (``--fault drop-pin``).

Pins
----

Signal pins sit on the die edge. Each edge faces the unit that it serves, as
:doc:`implementation` derives. The positions are the pin centres along the
edge, measured from the lower left corner of the die, in the r23 database
(``make handoff-pins`` prints them for any database).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
   * - west
     - ``met3``
     - ``s_axis_*``, packet ingress
     - 78
     - y = 187.3 to 1,030.5
   * - west
     - ``met3``
     - ``s_axil_*``, register access
     - 106
     - y = 1,125.1 to 1,971.0
   * - north
     - ``met2``
     - ``tdm_*``, TDM ingress
     - 42
     - x = 1,725.7 to 2,721.1
   * - east
     - ``met3``
     - ``rad_*``, radio egress
     - 39
     - y = 658.6 to 1,199.2
   * - east
     - ``met3``
     - ``acm_*``, capacity change
     - 22
     - y = 1,297.8 to 1,542.6
   * - south
     - ``met2``
     - ``axil_clk``, ``axil_rst_n``, ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``, in this order from
       west to east
     - 22
     - x = 1,330.6 to 1,540.8

Both clock pins and both reset pins lie within 30 um of each other at the
middle of the south edge, where both clock trees start.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, timed at 1.60 V (ss),
1.80 V (tt) and 1.95 V (ff). The grid inside has ``met1`` rails on the cell
rows, vertical ``met4`` straps and horizontal ``met5`` straps, each 1.6 um
wide, with a strap of each net every 27.14 um on ``met4`` and every 27.2 um on
``met5``. A macro grid joins each SRAM's ``met4`` ``vccd1`` and
``vssd1`` rings to ``met5``.

The ``met5`` straps are the supply pins: 78 ``VDD`` and 79 ``VSS`` stripes,
1.6 um wide and 2,850.6 um long, from x = 10.12 to 2,860.74 um. ``VDD`` and
``VSS`` alternate every 13.6 um, the ``VSS`` stripes from y = 24.48 to
2,146.08 um and the ``VDD`` stripes from y = 38.08 to 2,132.48 um (r23). They
lie inside the outline and stop 10 um short of the west and east edges. Connect
your grid to them on ``met5``, at the same heights, at both ends of every
stripe. Nothing else of yours may run over the block, because the abstract
obstructs every layer there.

.. list-table::
   :header-rows: 1

   * - figure
     - rev A, 13.2 ns
     - rev B, 12.7 ns
     - source
   * - power of the sustained workload
     - 141.6 mW, 85.5 mW of it in the SRAMs
     - 145.3 mW, 87.0 mW of it in the SRAMs
     - sign-off ``power``, r23
   * - static IR drop inside the block, worst rail
     - 0.046% (0.83 mV)
     - 0.047% (0.84 mV)
     - sign-off ``ir``, r23

The specification allows a static drop of 3% per rail (48 mV at 1.60 V) from
the chip's supply to the cells. Sign-off feeds the block over its own ``met5``
pins, so its figure is the block's share alone. The drops add, so your grid
may drop the rest, 2.95% (47.2 mV), up to the block's pins. Both figures are
estimates, because the SRAM power rests on typical-only models. The rev B
figures are those of rev B's layout at 12.7 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - rev A
     - rev B
     - domain
   * - ``clk``
     - 13.2 ns (75.8 MHz)
     - 12.7 ns (78.7 MHz)
     - every register and the whole datapath
   * - ``axil_clk``
     - 26.4 ns
     - 25.4 ns
     - the AXI4-Lite protocol only

Generate ``axil_clk`` in the chip clock unit as ``clk`` divided by two, from
the same source, so that it rises with every other rising edge of ``clk``.
Sign-off times every path between the two clocks as an ordinary synchronous
path, with both created on their pins and their rising edges aligned there.
Deliver them to the pins with aligned rising edges and no other phase. Any
skew that your tree leaves between the two pins must be covered when you
time the chip with the models, since the block's own sign-off assumes none.

Balance your tree against the block's insertion delay, from each clock pin
to the block's register clock pins. The timing models carry it as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
without a driver at the pin. In rev A's views of run r23 (``make
handoff``), for a rising edge:

.. list-table::
   :header-rows: 1

   * - clock
     - ss, earliest to latest (ns)
     - ff, earliest to latest (ns)
   * - ``clk``
     - 4.30 to 5.85
     - 1.62 to 2.21
   * - ``axil_clk``
     - 4.72 to 5.34
     - 1.76 to 2.09

Sign-off measures the mean arrival of ``clk`` at the port registers at
5.194 ns at ss (r23's rev A, with a ``buf_4`` driver at the pin), and the
clock check (``make check-clocks``, extracted wires) gives 4.37 to 5.92 ns at
ss and 1.65 to 2.24 ns at ff for ``clk`` (mean 1.956 ns at ff), and 4.79 to
5.41 ns at ss and 1.78 to 2.11 ns at ff for ``axil_clk`` (r23's rev A). The
spread of ``clk`` is wider than the tree was designed for (see the README).

Resets
------

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI4-Lite domain. Both
are active low. Each passes a two-flop synchronizer in its own domain for
assertion as well as release, so a reset reaches its domain two cycles of
that domain's clock after the pin falls and leaves it two cycles after the pin
rises. Keep both clocks running while a reset is low, for at least three
``axil_clk`` cycles (79.2 ns at rev A, 76.2 ns at rev B). You may assert and
release either reset asynchronously. The constraints only bound each pin's
arrival at its synchronizer to one period of its clock, with no hold check.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``rst_n``
     - clears the packet buffer pointers and queues, the scheduler, the frame
       builder and egress, the TDM state, the counters, the profiles, class
       map and control. Holds ``s_axis_tready``, ``tdm_ready``, ``rad_valid``
       and ``acm_ack`` low and ignores ``acm_req``. Holds ``s_axil_awready``,
       ``s_axil_wready`` and ``s_axil_arready`` low until the core leaves
       reset. After release the block sends frame 0 of profile 0, and ingress
       discards beats up to and including the next ``s_axis_tlast``, counted
       as one drop.
   * - ``axil_rst_n``
     - drops the AXI4-Lite transaction in flight and holds the AXI4-Lite
       outputs low. A write is never half applied or repeated, and traffic
       continues.

The SRAMs are not cleared. In ``test_mode`` both reset pins pass around their
synchronizers, so the tester drives the resets directly.

Port timing
-----------

Every input is specified against a ``sky130_fd_sc_hd__buf_4`` driver and every
output drives 20 fF. A budget is the share of the port's clock period that is
used outside the block, counted from the mean clock arrival at the block's
registers. Minimum delays are 0 ns, so the block holds its inputs' hold
margin itself.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - outside at rev A (ns)
     - outside at rev B (ns)
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - ``clk``
     - 40%
     - 5.28
     - 5.08
   * - ``tdm_*`` in, ``tdm_ready`` out
     - ``clk``
     - 40%
     - 5.28
     - 5.08
   * - ``rad_*`` out, ``rad_ready`` in
     - ``clk``
     - 50%
     - 6.60
     - 6.35
   * - ``acm_*`` in and out
     - ``clk``
     - 55%
     - 7.26
     - 6.99
   * - ``s_axil_*`` in and out
     - ``axil_clk``
     - 45%
     - 11.88
     - 11.43
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``
     - 50%
     - 6.60
     - 6.35
   * - ``axil_rst_n``
     - ``axil_clk``
     - 50%
     - 13.20
     - 12.70
   * - ``scan_in``, ``scan_out``, in shift mode
     - both, 50 ns
     - 50%
     - 25.0
     - 25.0

Some ports are registered at their pins: ``flow/pin_registers.tcl`` places the
register behind each such input, or in front of each such output, beside the
pin after global placement. A register counts as at its pin when it is reached
through buffers alone. In the r23 database those that ``make
check-floorplan`` measures lie within 33 um of their pins (the
``acm_ack_frame`` registers take their value from an input port, so the check
does not measure them):

- the outputs ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
  ``s_axil_bresp[1]``, ``s_axil_arready``, ``s_axil_rvalid``,
  ``s_axil_rdata``, ``s_axil_rresp[1]``, ``tdm_ready``, ``acm_ack`` and
  ``acm_ack_frame``;
- the inputs ``tdm_data`` (30 of 32 bits), ``tdm_channel``, ``tdm_word`` and
  ``acm_req_profile``;
- the first synchronizer stage of ``rst_n`` and ``axil_rst_n``.

The other ports reach their registers through logic (an enable, the skid
buffer's select or a reset gate), so the placer puts those registers. They
are every ``s_axis_*`` and ``rad_*`` port, the ``s_axil_*`` inputs,
``tdm_valid``, two ``tdm_data`` bits and ``acm_req``. ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are tied low, and ``s_axil_wdata[31:24]`` reach no
register, since no register has those bits. All of them meet their budgets
in sign-off. The timing models give the arcs for each port. At 20 fF the
clock-to-output delay from the ``clk`` pin is 6.12 to 11.58 ns at ss and
2.26 to 4.27 ns at ff, the latest being ``s_axis_tready``, and from the
``axil_clk`` pin 5.77 to 6.51 ns and 2.10 to 2.39 ns (rev A's views of r23,
``make handoff-delays``).

TDM mapper
----------

``tdm_ready`` is low while the frame builder issues a header until that header
transfers. A word for a container buffer that is latched and whose slot has
not been read in the current frame waits inside the block until that slot is
read, and so do the words taken after it; the block takes up to two more words
and then holds ``tdm_ready`` low until the slot is read. In a low-capacity
profile that lasts up to one frame's words. The TDM mapper must therefore buffer at least 260 words:
256 words of one frame and a margin for the offset of the tributary clocks.

Scan
----

Every flop is a scan flop, in eight chains that never mix clocks. Shift at
20 MHz with both clocks at 50 ns, ``scan_en`` and ``test_mode`` high, and both
resets held high. ``test_mode`` also forces every clock gate open. In
functional operation tie ``scan_en`` and ``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - chain
     - in, out
     - clock
     - flops (r23)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``axil_clk``
     - 97
   * - 1 to 6
     - ``scan_in[N]``, ``scan_out[N]``
     - ``clk``
     - 740 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk``
     - 738

``make check-scan`` traced these chains and shifted a pattern through all eight
in a simulation of the routed r23 netlist.

Estimates
---------

The SRAM macros exist with a typical Liberty only, which the block uses at
every corner with a 10% derate. These figures rest on it and are estimates:

- the SRAM read paths to the capture registers, and every sign-off slack that
  involves them;
- the power and the IR drop above, of which the SRAMs take 85.5 mW at 13.2 ns.

The timing models hold no arc through an SRAM, since every port is registered
inside the block.
