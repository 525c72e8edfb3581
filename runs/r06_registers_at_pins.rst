Registers at their pins
=======================

This run took the review of r05 (R3-2 to R3-4 and R3-7 in the design review)
into the flow and included the routing settings that r05 lacked:

- ``flow/pin_registers.tcl`` moves, after global placement, the 320 capture
  registers beside the SRAM ``dout1`` pins, and 105 registers at ports and in
  the reset synchronizers beside their pins.
- The flow leaves ``scan_en`` free with a false path, so that repair buffers
  its tree.
- Placement density 0.45 in place of 0.55.
- ``flow/config.mk`` includes ``route.mk`` and ``final.mk``, with a reserve of
  0.6 on met1 and 0.45 on met2 at first.

``make check-floorplan`` passes on the placed database: the capture registers
lie within 34.8 um of their pins, and the reset synchronizers within 33.8 um.

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - placement
     - ss
     - +0.396
     - +0.262
   * - placement
     - ff
     - +4.105
     - +0.041
   * - clock tree
     - ss
     - +0.246
     - +0.449
   * - clock tree
     - ff
     - +3.957
     - +0.140

Global routing of the clock-tree database did not converge. With the reserve
of 0.6 and 0.45 the router ran three rounds of 30 extra iterations, dropping
the clock-trunk rule from nets between rounds (``GRT-0273``), and was stopped.
With 0.45 and 0.35 it failed after two rounds::

    met1            579368        161051           27.80%             1 /  0 / 96
    met2            575390        148562           25.82%             0 /  1 / 169
    met3            620228        131583           21.22%             2 /  0 / 33
    met4            394767         50376           12.76%             0 /  1 / 81
    met5             73393          6869            9.36%             1 /  0 / 15
    Total          2243146        498441           22.22%             4 /  2 / 394
    [ERROR GRT-0116] Global routing finished with congestion.

Ten extra iterations on the same database gave 222 overflow at 0.45 and 0.35,
and 503 at 0.6 and 0.35, so the stronger reserve was withdrawn.

Diagnosis. The congestion report puts most of the overflow at x 821 to 856 um
and y 1,414 to 1,525 um, where the gap between the columns meets read channel
A beside the east side of the west macro of row 2, which carries its read
address pins. The nets there are repair buffers' nets of the AXI4-Lite slave,
the register file and the packet buffer. A count of the clock-tree database
found 41 ``buf_8`` of the AXI4-Lite slave, 48 packet-buffer buffers and 28
register-file buffers inside the gap beside row 2. The gap takes only a soft
blockage, which binds global placement but not repair, so repair put the
buffers of the nets that cross the array over met5 into the gap, and each
brought its wires down into a 60 um slot that the read address pins need.

Fix, for the next run: a hard blockage over the gap beside each row, with the
taps that fall inside it removed, since no cell can be placed there.
