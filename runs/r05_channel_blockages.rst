Channel blockages
=================

Run r04 showed the placer filling both read channels with the counters and
the queue manager. This run tests that diagnosis at global routing of the
global placement, then takes the fix through placement, the clock trees and
global routing. Each global route below uses the flow's layer adjustments
(met1 0.45, met2 0.35, met3 to met5 0.1) and ten extra iterations.

First, the r03 floorplan was placed again and routed as it stood::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            532336        114748           21.56%             6 /  1 / 4085
    met2            575390        169201           29.41%             1 / 12 / 12028
    met3            620228        151780           24.47%             5 /  2 / 2834
    met4            394767         74887           18.97%             1 /  6 / 7946
    met5             73393         10099           13.76%             2 /  1 / 607
    Total          2196114        520715           23.71%            15 / 22 / 27500

The fix puts soft blockages over each read channel, except a band of 30 um
along each row's read edge for the capture registers and the bank
multiplexer, and over each write channel. Soft blockages bind only global
placement, so repair and clock buffers can still go there.

With the west-strip fence kept, global placement diverged::

    [INFO GPL-0015] Region area:                320194.592 um^2
    [INFO GPL-0017] Fixed instances area:       620259.878 um^2
    [INFO GPL-0019] Utilization:                   -36.816 %
    [ERROR GPL-0307] RePlAce divergence detected

The placer counts every blockage of the core as fixed area inside the fence,
not only the part that lies in it, so the fence's free area came out negative.
Two ways round it failed. Adding the channel blockages after a first placement
and holding the west-strip cells fixed while placing the rest again left the
overflow stuck at 0.18 while the wire length rose from 2.3 to 7.5 m, and that
run was stopped. ``global_placement -incremental`` does nothing when every cell
is already placed (GPL-0156).

Without the fence, the placer keeps the AXI4-Lite slave and the ingress end
of the fragmenter in the west strip and puts the register file, the CRC and
most of the fragmenter in the east region with the units that they feed. The
west strip therefore holds what lies at its pins, and the channels hold only
the packet buffer's capture registers and multiplexer, and 2,608 fragmenter
cells in the capture band of read channel B:

.. list-table::
   :header-rows: 1

   * - area
     - cells after placement
     - largest units there
   * - west strip
     - 1,505
     - ``u_fragmenter`` 818, ``u_axil_slave`` 411
   * - read channel A
     - 1,023
     - ``u_packet_buffer`` 778
   * - read channel B
     - 3,408
     - ``u_fragmenter`` 2,608, ``u_packet_buffer`` 687
   * - write channels
     - 337
     - ``u_packet_buffer`` 218
   * - east region
     - 39,683
     - ``u_counters`` 10,051, ``u_regfile`` 7,709, ``u_queue_manager`` 6,433

Global routing of the global placement fell to 327 overflow (wire length
3.61 m against 4.54 m), of the placed database to 31, and of the clock-tree
database, in the flow with 30 extra iterations, to none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            874349        187704           21.47%             0 /  0 /  0
    met2            718998        139989           19.47%             0 /  0 /  0
    met3            546315         78134           14.30%             0 /  0 /  0
    met4            337974         28647            8.48%             0 /  0 /  0
    met5             73393          5345            7.28%             0 /  0 /  0
    Total          2551029        439819           17.24%             0 /  0 /  0

Timing at the flow's 12.7 ns target with 0.381 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
   * - placement
     - ss
     - +0.729
     - 0.000
     - +0.298
   * - placement
     - ff
     - +4.108
     - 0.000
     - +0.051
   * - clock tree
     - ss
     - +0.039
     - 0.000
     - +0.456
   * - clock tree
     - ff
     - +3.873
     - 0.000
     - +0.145

The clock tree took 1,063 buffers on ``clk`` and 35 on ``axil_clk``, and hold
repair added 249 buffers. ``make check-clocks`` on the clock-tree database
gives an insertion delay of 3.95 to 5.14 ns on ``clk`` at ss, with a spread of
1.19 ns over all sinks, and passes. ``make check-scan`` passes on the global
placement and on the clock-tree database. The placed layout is
``placed.png``.

Detailed routing of this database was stopped after three iterations::

    [INFO DRT-0199]   Number of violations = 56388.
    [INFO DRT-0199]   Number of violations = 43543.
    [INFO DRT-0199]   Number of violations = 41553.

Of the 43,543 after the second iteration, 30,844 were met1 shorts. The flow's
configuration had never included its routing settings (``flow/route.mk``), so
global routing ran with no layer reserve (``GRT-0022 Global adjustment: 0%``),
without the clock-trunk rule, with the stock antenna repair and without
decap, and its zero overflow was measured against capacity that the detailed
router does not have. The next run includes ``route.mk`` and ``final.mk``.
