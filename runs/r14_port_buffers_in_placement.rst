Port buffers beside their pins in placement: run r14
====================================================

Run r14 tried the placement fix for the ``rst_n`` path that run r13's
record proposed. ``flow/pin_registers.tcl`` (commit ``8f4313c``) moved
each input port's own buffers with the port registers and reset
synchronizer cells that they serve. ``make final`` ran with the files of
commit ``6fd0abb`` on a copy of r13's build folder, so synthesis and the
floorplan were reused and the run started at global placement (eight
threads).

Placement and clock trees
-------------------------

The move worked as intended::

    pin_registers: moved 6 gates of the rst_n synchronizer beside its pin
    pin_registers: moved 83 port and reset registers beside their pins, and 83 of their port buffers

.. list-table::
   :header-rows: 1

   * - at 12.7 ns (flow's estimate)
     - r13
     - r14
   * - setup WNS at ss after placement
     - +0.778 ns
     - +0.822 ns
   * - hold WNS at ff after placement
     - +0.027 ns
     - +0.027 ns
   * - setup WNS at ss after the clock trees
     - +0.601 ns
     - +0.585 ns
   * - spread leaves shared among copies
     - 288 among 455
     - 271 among 439

Global route
------------

The flow's first global route, which keeps the router's stock congestion
check, stopped after its 30 extra iterations (4 minutes 48 seconds)::

    met3            622711        126681           20.34%             2 /  2 / 103
    met4            394767         51317           13.00%             1 /  2 / 77
    met5             73393          6619            9.02%             1 /  1 / 12
    Total          2262015        485783           21.48%             5 /  6 / 195
    [ERROR GRT-0116] Global routing finished with congestion.

All twelve congested gcells of its report lie at x = 1,900 to 2,100 um and
y = 1,300 to 1,440 um, on register-file nets and the register file's clock
nets. It is the same dense east region where r13's first try overflowed in
its second repair pass (209 edges). r13's own first route of the same
region had no overflow, so the region is marginal and the small changes of
r14's placement tipped it.

Decision
--------

The placement change was withdrawn (commit ``7c6c097``), and rev A keeps
r13's routed placement. The ``rst_n`` buffer moves in the rev A ECO stage
instead, where the same rule runs on the routed database
(``pull_port_buffers`` in ``eco/eco_round.tcl``, run r15). Allowing
congestion in the first global route, as the repair passes already do,
was not tried. The east region's density stays a risk for any later
placement change (listed in the README).
