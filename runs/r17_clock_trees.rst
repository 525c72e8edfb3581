Clock trees from the floorplan: run r17
=======================================

Run r16 left two sign-off misses open on rev A: port skew (0.790 ns at ss
against 0.5 ns) and transitions (209 pins over 0.5 ns at ss). Of those
209 pins, 86 lay on 13 clock nets and 123 on about 25 signal nets of the
register file, routed at three to eight times their half perimeter
(``u_regfile/_03068_``: 2,448 um of wire for 385 um). This run changes
the clock-tree stage at the causes that r16's database showed, tries a
lower placement density against the register file's crowding, and adds a
port-register step to the rev A ECO stage. It was built by ``make route``
and ``make final`` in a build folder of its own with the files of commit
``9df05fd``, on twelve threads.

Causes in r16's tree
--------------------

Read on r16's clock-tree database with the placement estimate at ss:

- ``clkbuf_6_0_0_clk_regs`` stood at (1110, 518) um and drove eight leaf
  buffers and leaf copies at x = 35 to 516 um, every one of its loads over
  0.6 mm west of it; ``clkbuf_5_26_0`` and ``clkbuf_6_52_0`` stood at
  x = 1,537 to 1,622 um and fed the west strip's leaves at x = 88 to
  1,073 um. Nets of 1.1 to 1.9 mm of wire (up to 0.56 pF) on one
  ``clkbuf_16`` gave 62 clock pins over 0.5 ns on 11 nets.
- The builder's log reads "Stop criterion found. Max number of sinks is
  15" with 548 leaves of ``clk_regs``. Each level splits a region between
  two branches and holds each branch to 60% of the region's leaves (the
  builder's clustering capacity, 0.6 by default). With most registers in
  the east region, that share hands leaves to far branch points.
- The ``axil_clk`` tree: its 95 registers stand in the west strip and its
  reset synchronizer's two at the ``axil_rst_n`` pin on the south edge,
  1.3 to 1.6 mm away. In this run's first tree a level-3 net whose buffer
  stood beside the synchronizer fed five leaf copies in the west strip,
  2.3 mm away (0.76 ns transition, port registers of ``axil_clk`` from 4.43
  to 6.63 ns).

Trials at the clock-tree stage
------------------------------

Each tree was built by the flow's own clock-tree step, in a flow variant
of its own, on the placement that its row names (r16's at a density of
0.45, or this run's at 0.35, 0.40 or 0.45), and read with placement
parasitics at ss. "Port registers" here are every register that
a port reaches through logic, with the scan and test ports left out: 430
of ``clk`` and 96 of ``axil_clk``, a wider set than sign-off's 240.

.. list-table::
   :header-rows: 1

   * - tree (placement)
     - clock pins over 0.5 ns
     - port registers of ``clk``: mean, min, max (ns)
     - port registers of ``axil_clk``
     - all register clock pins
   * - r16's tree (r16, density 0.45)
     - 62 on 11 nets
     - 5.297, 4.470, 5.905
     - 5.195, 4.893, 5.465
     - 4.470 to 6.540
   * - branch buffers onto their loads, port registers moved (density 0.35)
     - 43 on 8 nets
     - 5.373, 5.088, 5.690
     - 5.336, 4.433, 6.634
     - 4.433 to 6.634
   * - and the ``axil_clk`` synchronizer on leaves of its own (0.35)
     - 27 on 4 nets
     - 5.373, 5.088, 5.690
     - 5.368, 5.310, 5.847
     - 4.537 to 6.544
   * - and a branch share of 80% (0.35)
     - 0
     - 5.632, 5.264, 5.752
     - 5.518, 5.465, 5.848
     - 4.638 to 5.963
   * - branch share of 90% or 100% (0.35)
     - 6 on 1 net
     - 5.583, 5.411, 5.683
     - 5.524 and 5.535, 5.471, 5.848
     - 4.698 to 6.172
   * - branch share of 80% (0.40)
     - 10 on 2 nets
     - 5.608, 5.415, 6.276
     - 5.534, 5.464, 5.836
     - 4.676 to 6.645
   * - branch share of 80% (0.45), this run's tree
     - 2 on 1 net
     - 5.647, 5.411, 6.023
     - 5.554, 5.507, 5.918
     - 4.677 to 6.363

Two other trials were dropped. A repair of the slow clock nets by a
``clkbuf_16`` at each far group of loads, or midway on the long ones,
left as many pins over 0.4 ns (68, then 66 on more nets) and took the
latest register from 6.54 to 7.4 to 9.8 ns, since the pins' transition
came from the driver's whole load, not from one wire. The builder's
characterization bound (``configure_cts_characterization -max_slew``)
built the same tree.

Placement density
-----------------

The register file's densest 100 um bins held 0.70 of cell area after
repair at a density of 0.45 (r16), and 0.53 at 0.35. Each density was
placed and given this run's tree, and its global route was judged after
three iterations on the same settings (one thread, ``-allow_congestion``):

.. list-table::
   :header-rows: 1

   * - placement, tree
     - placement setup WNS at 12.7 ns (ss)
     - overflow after three iterations (met1, met2, met3, met4)
   * - 0.45, r16's tree
     - +0.778 ns
     - 1,018 (116, 26, 281, 577)
   * - 0.45, this run's tree
     - +0.778 ns
     - 878
   * - 0.40
     - not read
     - 1,417
   * - 0.35
     - -0.254 ns (the core reset's path to ``u_fragmenter/beat_bytes[3]``)
     - 2,246 (528, 635, 296, 766)

At 0.35 the overflow gathered at the mouths of the packet buffer's
channels (753 of it in the 300 um square at x = 900 to 1,200 um,
y = 900 to 1,200 um, on nets of ``u_packet_buffer``), where the spread
logic now stood, and the flow's own global route of that placement had not
ended its first pass after 27 minutes (r16's took 2 minutes); it was
stopped. The density stays at 0.45, and the register file's crowding stays
a cause of the signal nets' transitions.

Rev A ECO stage: port registers on the extracted wires
------------------------------------------------------

``eco/port_balance.tcl`` moves the port registers of ``clk`` onto leaves
near their mean on the routed database, with the extracted wires of every
net it does not change. Tried on r16's rev A with its extracted
parasitics: the worst of 535 port registers (the same count on the routed
netlist) went from 0.98 to 0.46 and 0.35 ns off the mean in three passes,
263 registers moved, 152 clock nets to route again.

A change to the clean-up round after the stage was tried and withdrawn:
only the markers' own 8 nets routed afresh, and the 91 nets around them
routed in detail on their own guides, so that they keep their length. On
r16's ECO stage result (three threads) its detailed route left 46
violations after its 24 iterations, where r16's round, which routes all 99
afresh, left none. The round stays as it was.

First ``make final``: the ECO stage stopped
-------------------------------------------

The first ``make final`` of this run (files of commit ``5c77852``, from an
empty build folder) went through the flow to GDS and stopped in the rev A
ECO stage::

    Error: eco_round.tcl, 453 EST-0104
    eco: reva: failed, or stopped at the limit of 150m

Line 453 sources the stage's edits (``eco/reva.tcl``). The port-register
step had changed clock-pin connections in the database behind the timer
and estimated only the two nets of each move; the transition repair after
it stopped on the timer's parasitics (EST-0104, inconsistent parasitics
state), as a resized cell before the repair had stopped it in run r15.
That machine was replaced before the log was kept, so the stage's other
lines are not at hand.

Reproduced on this run's clock-tree database (placement estimate at ss,
window 0.05 ns so that many registers move)::

    repro: clk: 389 port registers moved to other leaves
    [ERROR EST-0104] inconsistent parasitics state

With the timer's parasitics laid anew after each pass that moves
(``estimate_parasitics -placement``, the start's parasitics read again,
every changed net estimated), the same moves and the repair that followed
ran through (``RSZ-0034 Found 543 slew violations``, 501 resized, 37
buffers), also with the placement estimate written and read back as the
start's files. Commit ``97313e1`` makes that change and puts the port
buffers' move after the step, so that the nets it estimates are not read
back from the start's files.

Second build: the detailed route did not converge
-------------------------------------------------

The build machine was replaced again, so ``make route`` ran once more
from an empty build folder (files of commit ``97313e1``, twelve threads).
Up to global routing it repeated the first build's lines (213 transition
violations before the first repair pass)::

    post_global_route: after repair: 287 transition and 0 capacitance violations
    post_global_route: final: 287 transition and 0 capacitance violations
    Took 3787 seconds: source /work/main/flow/post_global_route.tcl

r16's passes had ended at 138. The global route of the second repair
pass, which the flow runs with congestion allowed, ended with overflow,
where the first route and the first pass's had none::

    met3            622711        128363           20.61%             2 /  1 / 91
    met4            394767         50796           12.87%             1 /  3 / 93
    met5             73393          6131            8.35%             1 /  0 /  1
    Total          2261347        493981           21.84%             4 /  4 / 185
    [WARNING GRT-0115] Global routing finished with congestion.

Its congestion report names six gcells, all in the register file
(x = 1,973 to 2,173 um, y = 1,318 to 1,470 um); r16's second pass had
ended without overflow. The flow went on to the detailed route, as its
settings allow (the passes' routes warn and go on, since run r13's
second pass had left 209 such edges, which the detailed router resolved).
The detailed route's violations by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 3
     - 5
     - 8
     - 10
     - 14 to 17
   * - violations
     - 32,112
     - 3,765
     - 777
     - 327
     - 164
     - 103

From the 8th iteration on the router worked one region at a time (cpu
time equal to elapsed time, 6 to 11 minutes an iteration), and it held
103 violations for four iterations. It was stopped in the 18th iteration,
about two and a quarter hours in; r16's route had ended clean after 27
iterations in 84 minutes with the diodes. ``make final`` did not run.

The 103 violations (61 shorts, 42 metal spacing, met1 and met2) lie in
one 64 x 34 um box of the register file, x = 2,046 to 2,110 um,
y = 1,451 to 1,485 um, on 12 nets of ``u_regfile`` (``net4400`` 22,
``_03320_`` 17, ``_03963_`` 15). r16's five shorts after its ECO stage
lay at its east edge (x = 2,109 to 2,128 um).

Cause: repair packs the register file
-------------------------------------

Cell area in that box, fill and decap aside, as a share of the box, read
on this build's databases (``netlist buffers`` are the synthesis netlist's
buffers, ``repair buffers`` those that repair added):

.. list-table::
   :header-rows: 1

   * - database
     - logic
     - netlist buffers
     - repair buffers
     - clock cells
     - registers
     - all
   * - global placement
     - 0.295
     - 0.019
     - 0
     - 0
     - 0.012
     - 0.33
   * - placement (after repair and legalization)
     - 0.358
     - 0.172
     - 0.205
     - 0
     - 0.024
     - 0.76
   * - global route (after its two repair passes)
     - 0.354
     - 0.231
     - 0.248
     - 0.045
     - 0.024
     - 0.90

Over the whole core, in 50 um bins: global placement keeps every bin at
0.46 or less; after placement repair 13 bins exceed 0.6 and one 0.8
(0.83 at x = 2,050, y = 1,400 um); after the global route's repair 83
exceed 0.6 and 6 exceed 0.8 (0.91 in the same bin). Repair does not
spread what it adds: each buffer goes on the net's route and detailed
placement only legalizes it nearby.

The buffers in the box drive nets of 170 to 500 um. Most belong to fan-out
trees that synthesis built (``ABC_AREA``'s script buffers and sizes for
fan-out): the floorplan stage keeps them, since its setup repair finds no
violation and removes none. Global placement, led by wire length, draws a
tree's buffers together at the driver (``u_regfile/_06841_`` drives eight
of them in the box, ``_06840_``, ``_06878_`` and ``_06921_`` four to five
each), and placement repair then sizes them up to ``buf_6`` to ``buf_16``
and ``clkbuf_8`` in place. The synthesis netlist holds 2,222 buffers
(1,367 ``clkbuf_1``, 472 ``buf_2``, 177 ``buf_4``, 62 ``buf_6``).

Trials at placement against the packing
---------------------------------------

Each trial ran ``make place`` from an empty build folder of its own with
the files of commit ``97313e1`` and one setting changed
(``FLOW_ARGS``), and was judged at placement on the densest 50 um bins
and the timing report at 12.7 ns, against this build's placement.

.. list-table::
   :header-rows: 1

   * - placement
     - densest 50 um bin
     - bins over 0.6, 0.7, 0.8
     - setup WNS at 12.7 ns (ss)
     - failing endpoints
   * - this build
     - 0.83 (x = 2,050, y = 1,400 um)
     - 13, 5, 1
     - +0.778 ns
     - 0
   * - synthesis buffers removed at the floorplan (``REMOVE_ABC_BUFFERS=1``)
     - 0.77 (x = 2,100, y = 500 um)
     - 11, 1, 0
     - -5.553 ns, TNS -68.8 ns
     - 95 (51 from the core reset synchronizer into the register file,
       37 from the AXI4-Lite slave into the counters and register file)
   * - one site of padding each side in detailed placement
       (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1``)
     - 0.78 (x = 2,050, y = 1,400 um)
     - 13, 2, 0
     - +0.749 ns
     - 0
   * - repair's result placed again (``flow/respread.tcl`` as
       ``POST_RESIZE_TCL``, third form)
     - 0.39 (x = 2,100, y = 1,100 um)
     - 0, 0, 0
     - -7.601 ns, TNS -472.3 ns
     - 533 (282 from the core reset synchronizer into the register file)

With the synthesis netlist's 2,222 buffers removed, placement repair
inserted 7,301 buffers in 3,622 nets (this build: 6,391 in 5,229 nets on
top of the synthesis buffers), and the densest bin moved rather than
cleared. Repair for transitions does not rebuild the fan-out trees for
timing, so the core reset's and the AXI4-Lite slave's wide nets lost
5.5 ns; the setting was dropped.

Padding in detailed placement spreads the packed bins a little (0.83 to
0.78) at 29 ps of setup, since it only widens what repair put there: the
legalizer's reach stays local. It applies only to the placement's own
legalization, not to those of the clock-tree stage and the global route's
repair passes, which added the rest of the packing (0.76 to 0.90 in the
box). It was not taken to the route.

``flow/respread.tcl`` (a trial script, not in the flow's settings) places
the repaired netlist again with the global placer before legalization,
with the registers, clock gates, tie cells, SRAM pin buffers and port
buffers (5,618 cells) held. Its first two forms, the placer's incremental
mode and a start from the current places, did nothing::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

In its third form every other buffer and inverter (12,614) is taken off
its place first, and the placer ran 376 iterations to an overflow of
0.099. Every 50 um bin then holds 0.39 of cell area or less, but the
placer, led by wire length, draws each repeater chain together again, so
the repaired nets' transitions and delays come back (533 failing
endpoints at 12.7 ns by the placement estimate). A spread of this kind
needs the transition repair again after it, and the timing repair of the
clock-tree stage to rebuild the reset's and the AXI4-Lite slave's fan-out
at their new places; that was not tried.

After the clock trees (timing report at 12.7 ns, placement estimate at
ss) this build's setup WNS was +0.088 ns, on the core reset's
distribution to ``u_fragmenter/beat_bytes[3]``, where r16's was +0.601 ns;
hold +0.147 ns at ff.

What it decided
---------------

- The port-register step of the ECO stage lays the timer's parasitics
  anew after its moves (commit ``97313e1``); the repair after it runs.
- Run r17's flow does not reach a clean detailed route: repair packs the
  register file's read and decode logic into bins of up to 0.91 of cell
  area, where the last global route overflows and the detailed router
  stalls. r16's clean route and its ECO stage's five shorts lay in the
  same spot, so r16 was near the same edge.
- Removing the synthesis buffers and padding do not clear it; placing
  the repaired netlist again clears the bins but undoes the repair. The
  next run places the repaired netlist again (``flow/respread.tcl``'s
  third form) and repairs transitions once more after it, judged at
  placement by the densest bins and the timing report, at the global
  route by its overflow, and taken to the detailed route only with none.

