Mistley-FRM implementation
==========================

``mistley_frm`` is built as one flat level in sky130hd with ten SRAM macros:
eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` for the packet buffer and two
``sky130_sram_1kbyte_1rw1r_32x256_8`` for the TDM slot store. Rev A is built
for 13.2 ns. Rev B raises the clock to 12.7 ns by timing ECO on the routed rev
A database, with everything but the ECO's own changes frozen. The corner for
setup is ss at 1.60 V and 100 C with 5% OCV, and hold is also checked at ff.

The planned units add up to about 33,000 cells at eight classes. The first
synthesis counts the cells, and ``NUM_CLASSES`` is then set to the value from
4 to 8 that comes nearest 36,000. The figures below that depend on the cell
area use the estimate of 0.40 mm2 until that synthesis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - rev A
     - rev B
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``clk``
     - 13.2 ns
     - 12.7 ns
     - 0.396 ns
     - 0.05 ns
     - every register and the whole datapath
   * - ``axil_clk``
     - 26.4 ns
     - 25.4 ns
     - 0.792 ns
     - 0.05 ns
     - the AXI4-Lite protocol only

``axil_clk`` is ``clk`` divided by two in the chip clock unit, from the same
source, and it rises with every other ``clk`` edge. Both clocks are created on
their ports as related clocks. Every path between them is timed as an
ordinary synchronous path, with one multicycle exception: the read answer,
from ``u_axil_slave/rd_addr`` to the answer registers (``rd_data`` and
``rd_err`` of the register file, ``rd_data`` of the counters), has three
``clk`` periods for setup and its hold check at the launching edge. The
slave loads ``rd_addr`` at one ``axil_clk`` edge and takes the answer two
``axil_clk`` edges or more after it, so the answer register that it takes
loaded at least three ``clk`` periods after ``rd_addr`` changed;
``tests/read_hold.sby`` proves for every input sequence that ``rd_addr``
keeps its value through the ``axil_clk`` edge before each edge that takes
the answer (``make check-read-hold``, which also fails a copy of the slave
that loads ``rd_addr`` as the read starts). Without it the path crossed the
die twice in one ``clk`` period and missed 13.2 ns by 0.144 ns (run r18). Rev B
keeps the setup uncertainties of rev A, which are 15 ps and 30 ps above 3% of
the faster periods.

A path from an ``axil_clk`` flop is captured at the next ``clk`` edge, one core
period after launch. A path into an ``axil_clk`` flop can be launched on the
``clk`` edge halfway through the ``axil_clk`` cycle, and it also has one core
period. The crossing therefore closes like any core path. Hold between the two
clocks is checked at their common edge. Both clock trees start from one point
at the middle of the south edge and are balanced against each other.

A register write crosses as a strobe one ``axil_clk`` cycle long, with its
address and data held for that cycle. The core samples the strobe on two
``clk`` edges and turns its rising edge into a one-cycle write pulse, which
applies the write once. A read crosses the same way, and the AXI4-Lite side
takes the read data a fixed number of core cycles later.

The flow inserts clock gates (``sdlclkp``, through the ``frm_clock_gate``
wrapper) for the profile table, the class weights and the counter snapshots.

Clock trees
-----------

The trees are built from the floorplan by the tree builder with the
settings of ``flow/cts.mk``, and then shaped by ``flow/post_cts.tcl``. The
plan:

- Transition. The limit is 150 ps at tt on every register clock pin, about
  240 ps at ss. A ``clkbuf_16`` leaf with 8 registers (15 fF of pins) and up
  to 150 um of half perimeter (about 45 fF of wire) stays near 100 ps at tt.
- Leaves. The builder clusters registers in groups of at most 12 within
  60 um, but it stops dividing a tree at 15 registers whatever their spread,
  and it hangs single registers on branch nets. After it, a leaf of more than
  8 registers or over 150 um is shared among copies of its buffer, each at the
  centre of its part and fed from the leaf's own input net, so that the stage
  count stays; a register over 75 um from a branch buffer gets a copy too. The
  AXI4-Lite tree, whose 97 registers stand along the west and south pins, and
  the 16 gated register-file trees are split this way.
- SRAM clock pins. The builder would clock the macros on a tree of their own,
  far ahead of their registers, so their clock pins are taken off before it
  and hung afterwards on the leaf of the nearest register of their clock. A
  pin further than 100 um from any register leaf gets a ``clkbuf_8`` of its
  own beside the macro, fed from the net above that leaf, so that it keeps
  the leaf's stage count.
- Trunks. Each clock is driven from a ``clkbuf_16`` at its pin. The wire from
  there to the tree's root, which stands at the centre of its registers, is
  repeated every 400 um (1.5 mm and 3 repeaters on ``axil_clk``). Trunks of
  200 um or more take a rule of double width and spacing on met3 to met5;
  shorter ones keep the default, since the gated trees' roots lie in the
  densest part of the register file.
- Slow nets. The copies and SRAM clock buffers stand at their registers,
  so their parent nets reach further than the builder planned (in r08's
  tree 65 clock nets had a load over 0.3 ns at ss by the placement
  estimate, the worst 0.87 ns over 2.6 mm). Such a net drives no register,
  so the global router gives it the clock layers, met3 to met5, where a wire
  has about a sixth of the resistance per um of met1 and met2. In runs r08
  and r11 the incremental routes of the repairs after global routing took
  them back onto met1 and met2 (r11: the ``axil_clk`` trunk
  ``clknet_3_4_0_axil_clk`` with 765 um of met1, 2,667 ohm, 0.79 ns at ss),
  so from run r12 every net is routed afresh after the repairs. That put
  them on met3 and met4 and left them slow (r12: 27 nets over 0.5 ns at
  ss). Two causes remain. Parents of many loads: the copies are fed from
  their leaf's parent, so the 16 register-file roots drove 15 to 20 leaf
  buffers each; from run r13 a clock net of more than 12 loads and no
  register pin gets a level of ``clkbuf_16`` under it, in parts of at most
  six (on r12's tree, 149 buffers under 37 nets and 428 pins over the limit
  at placement down to 83). Length: branch nets that feed SRAM clock
  buffers or copies across the die, and the ``axil_clk`` trunks (up to
  1.10 ns on 3.6 mm in r12). Repeaters on them (tried on r12's tree) made
  the far port registers later and widened the port skew, and a rebuild of
  those nets with groups and repeaters (run r10) added about 780 buffers and
  did not route; these stay open. See the run records "Open clock trunks and
  slow clock nets", "Clock nets on the clock layers" and "Clock fan-out,
  repair on fresh routes and the reset path".
- Registers on branch nets. The builder hangs single registers on branch
  nets; every register on a branch net wider than a leaf (150 um) gets a
  copy of the branch buffer beside it, so that the branch net drives
  buffers alone and keeps the clock layers (r11: one such register at
  274 ps at tt on a 644 um branch net).
- Balance. The ``axil_clk`` tree is much shallower, so delay buffers at its
  root bring its mean register arrival within 0.1 ns of ``clk``'s at ss,
  because the crossing between the two clocks is timed as one core period.
- Port registers. The reset synchronizers and the registers at the pins are
  placed beside their pins before the tree is built, and so take leaves of
  their own near the pins. From run r13 a reset synchronizer's test-mode
  bypass gates go beside the pin with it (r12: 430 um away). The port
  buffers stayed where global placement had put them, since they are made
  before it and detailed placement only legalizes (r13: ``rst_n``'s buffer
  420 um from the pin, 0.80 ns from pin to the first stage at ss). Moving
  them beside the pin in placement overflowed global routing (run r14), so
  the rev A ECO stage moves them on the routed database instead, where
  they serve nothing else (run r16: ``rst_n`` met at 13.2 ns).

The tree of run r08 after the clock-tree stage, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - ``clk``
     - ``axil_clk``
   * - registers
     - 5,166 and 20 SRAM clock pins
     - 97
   * - clock buffers
     - 1,483
     - 57
   * - insertion at ss (min, mean, max)
     - 4.28, 5.02, 5.86 ns
     - 4.69, 4.95, 5.26 ns
   * - insertion at ff (min, mean, max)
     - 1.70, 1.99, 2.34 ns
     - 1.84, 1.95, 2.08 ns
   * - register clock pins over 0.15 ns at tt
     - 1 of 5,183 (0.227 ns)
     - 0

Of the ``clk`` registers, 90% lie within 0.68 ns of one another at ss (5th to
95th percentile 4.98 to 5.66 ns), and 98% within 1.23 ns. The spread is the
builder's: it balances levels, not wire, and the leaves at the far corners of
the west column arrive last. It is above the 0.25 ns the tree was aimed at.
An attempt to delay the early leaves with delay cells (753 cells in four
rounds on r07's placement) left the 1st and 99th percentiles where they were,
because many early registers hang on branch nets, and was dropped.

On run r16's rev A (extracted wires, ``make check-clocks``) ``clk``
arrives at its registers between 4.07 and 6.00 ns at ss (mean 4.94 ns) and
between 1.54 and 2.19 ns at ff (mean 1.86 ns), and sign-off's port skew is
0.790 ns against 0.5 ns. The late end hangs on level-5 and level-6 branch
nets of 0.24 to 0.56 pF whose buffers the builder put in the packet-buffer
columns while their leaves lie in the west strip up to 1.3 mm away (0.72
and 1.08 ns a level, against about 0.31 ns), and the early end on leaf
copies, one level shallower than a leaf.

From run r17 the tree is shaped at those causes (``flow/cts.mk``,
``flow/clock_balance.tcl``; run record "Clock trees from the floorplan"):

- Branch share. The builder splits each region between two branches and
  holds a branch to a share of the region's leaves (its clustering
  capacity, 0.6 by default). With most registers in the east region the
  default share handed west-strip leaves to branch points in the east. The
  share is 0.8 (``-clustering_unbalance_ratio``); 0.9 and 1.0 left a slow
  net again in the trials.
- Branch buffers on their loads. After the builder, a branch buffer that
  stands more than 300 um outside the box of its loads moves onto them, so
  that its input wire, not its output net, takes the distance.
- The AXI4-Lite reset synchronizer, whose two registers stand at the
  ``axil_rst_n`` pin 1.3 to 1.6 mm from the other ``axil_clk`` registers,
  is taken off the clock before the builder and given a leaf of its own,
  with ``clkdlybuf4s50`` delay cells that bring it to the mean arrival of
  the clock's port registers.
- Port registers of ``clk``. After the builder, a port register more than
  0.2 ns from the port registers' mean arrival is moved onto the leaf
  within 200 um whose arrival is nearest the mean; the rev A ECO stage
  repeats the step on the extracted wires (``eco/port_balance.tcl``).

Tried on one placement with the placement estimate at ss, r16's tree had
62 clock pins over 0.5 ns on 11 nets and its ``clk`` port registers from
4.470 to 5.905 ns; r17's tree has 2 pins on one net and its port registers
from 5.411 to 6.023 ns, all registers from 4.677 to 6.363 ns.

Resets
------

Each reset passes a two-flop synchronizer (``frm_reset_sync``) in its own
domain. The synchronizer flops have no asynchronous set or reset, and they
synchronize assertion as well as release. Every flop of the domain is reset
synchronously from the synchronizer's output, so a reset of one domain never
changes, between clock edges, a flop that the other domain samples.

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - reaches the domain
     - leaves the domain
   * - ``rst_n``
     - ``clk``
     - 2 ``clk`` cycles after the pin falls
     - 2 ``clk`` cycles after the pin rises
   * - ``axil_rst_n``
     - ``axil_clk``
     - 2 ``axil_clk`` cycles after the pin falls
     - 2 ``axil_clk`` cycles after the pin rises

Both clocks must run while a reset is low, for at least three ``axil_clk``
cycles (79.2 ns at rev A). The synchronous reset reaches nearly every flop of
its domain within one cycle. It is timed like any other path, and repair
buffers it as a net of high fanout. The flops on both sides of the register
crossing are reset from their own domain's synchronizer, and the core ignores
the write strobe while either reset is active. In ``test_mode`` both reset pins
pass around their synchronizers, and the tester drives the resets directly.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
     - checked for
   * - ``func``
     - ``clk`` 13.2 ns, ``axil_clk`` 26.4 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - setup at ss, hold at ff, port budgets
   * - ``shift``
     - both 50 ns (20 MHz), setup uncertainty 1.5 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan chains at ss and ff

Every flop is a scan flop, stitched into eight chains between ``scan_in[7:0]``
and ``scan_out[7:0]``. A chain never mixes clocks, and the AXI4-Lite flops have
a chain of their own. No chain ends on the first stage of a synchronizer.
``test_mode`` also forces every clock gate open. Scan pins are budgeted at 50%
of the 50 ns shift period.

Timing budgets
--------------

A port budget is the share of its clock period used outside the block. The
time left inside, from the mean clock arrival at the port register, is
``(1 - share) x period - setup uncertainty``. Minimum port delays are 0 ns, so
every input needs hold margin at ff. ``scan_en`` and ``test_mode`` are held
constant in each mode and are not timed as data. Figures are rounded to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - inside at rev A
     - inside at rev B
     - how it closes
   * - ``s_axis_*`` and ``tdm_*`` in, ``s_axis_tready`` and ``tdm_ready`` out
     - 40% outside
     - 7.5 ns
     - 7.2 ns
     - registered at the pin
   * - ``rad_*`` out, ``rad_ready`` in
     - 50% outside
     - 6.2 ns
     - 6.0 ns
     - output registers, and a skid buffer so that ``rad_ready`` loads a few
       flops
   * - ``acm_*`` in and out
     - 55% outside
     - 5.5 ns
     - 5.3 ns
     - registered at the pin
   * - ``s_axil_*`` in and out, on ``axil_clk``
     - 45% outside
     - 13.7 ns
     - 13.2 ns
     - registered at the pin
   * - ``rst_n``
     - 50% outside
     - 6.2 ns
     - 6.0 ns
     - first synchronizer stage at the pin
   * - ``axil_rst_n``, on ``axil_clk``
     - 50% outside
     - 12.4 ns
     - 11.9 ns
     - first synchronizer stage at the pin
   * - register to register, and the crossing between the clocks
     - one core period
     - 12.8 ns
     - 12.3 ns
     - pipelined in the RTL
   * - SRAM ``dout1`` to capture register
     - falling edge to rising edge
     - 5.6 ns
     - 5.4 ns
     - capture flop within 50 um of the pins (estimate)
   * - SRAM address and mask inputs
     - transition
     - transition limit
     - transition limit
     - limit set in the SDC

The SRAM macros read on the rising edge and drive ``dout1`` only after the
falling edge. The typical Liberty, the only one that exists for these macros,
gives 0.38 to 0.53 ns after the falling edge into at most 27.6 fF. Derated by
10% the arc is 0.58 ns. Half the period, 6.6 ns, less 0.396 ns of uncertainty
and 0.58 ns leaves 5.6 ns for the wire and the capture setup at rev A (6.35 ns
and 5.4 ns at rev B). These SRAM figures are estimates. The bank multiplexer
follows the capture registers one cycle later.

The address and mask pins of both macros carry a transition limit of 0.04 ns
that no cell meets at ss. The flow reads a run-time copy of the Liberty without
that limit, the SDC sets a transition limit on the nets instead, and the pins
are listed as macro-pin exceptions in the sign-off configuration with this
reason.

Two feedback paths must close in one cycle, in 12.8 ns inside. The scheduler's
select and debit works out each class's deficit minus its head cost in
parallel, grants among the non-negative ones, and chooses the next deficit with
a 3-way select, at an estimated 6 to 10 ns. The CRC-32 over 64 bits is an XOR
tree of about 7 levels, with byte keep resolved in the next stage.

Placed timing at ss, with scan flops, clock gates, 5% OCV and the setup
uncertainty, must come within 5% of the period (0.66 ns at 13.2 ns) before
layout goes further, and a path that misses is fixed in the RTL.

Floorplan
---------

Utilization is counted as standard-cell area plus macro area over the core
area, as OpenROAD's ``-utilization`` counts it, from the synthesized netlist.
Counted instead as cells over the area left free by the macros, 48% would give
a core of 2,157 x 1,618 um. Three 683 um macros with their channels would fill
that width, and the ten macros could not be placed at 4:3.

The outline is fixed at RTL freeze from the synthesized netlist of run r05
(40,842 cells, 2.927 mm2 with the macros by their Liberty areas).

.. list-table::
   :header-rows: 1

   * - quantity
     - figure
     - derivation
   * - packet-buffer macros
     - 2.276 mm2
     - 8 x 683.1 x 416.54 um
   * - TDM macros
     - 0.381 mm2
     - 2 x 479.78 x 397.5 um
   * - standard cells
     - 0.262 mm2
     - synthesized netlist, before scan flops and repair
   * - core area
     - 6.09 mm2
     - 2.927 mm2 / 0.48
   * - core outline
     - 2,850.6 x 2,135.2 um
     - 4:3 at 6.09 mm2, on whole rows and sites
   * - die outline
     - 2,871.1 x 2,158.3 um
     - core plus a 10 um margin, on the track grid
   * - west strip
     - 150 um
     - the AXI4-Lite slave and the ingress end of the fragmenter, with room
       for the port buffers
   * - packet-buffer array width
     - 1,426 um
     - 2 x 683.1 um plus a 60 um channel between the columns
   * - east region width
     - 1,274.7 um
     - 2,850.6 - 150 - 1,426 um
   * - packet-buffer stack height
     - 2,135.2 um
     - 4 x 416.54 um, read channels of 121.7 um and write channels of 74.6,
       73.4 and 77.8 um

The four rows and five channels fill the core height exactly. Read channels
of at least 100 um and write channels of at least 50 um would need 2,016 um,
so the core has 119 um to spare, which the script shares out among the
channels. The floorplan script stops when the height falls short.

Placement follows the data flow, which runs from the west and north pins to the
east. A west strip of 150 um lies between the west pins and the packet buffer,
which stands east of it as two columns of four rows. Each row is one bank, with
bits 31:0 in the west column and bits 63:32 in the east column. The strip
holds what the placer puts beside the west pins, which is the AXI4-Lite slave
and the ingress end of the fragmenter. The register file, the CRC and most of
the fragmenter sit in the east region with the units that they feed. A fence
that held them in the strip sent their nets across the array, and the global
placer cannot combine a fence with the channel blockages below (run r05).

The read port of the 512x32 macro has ``dout1``, ``clk1`` and ``addr1[1:0]``
on its top edge, ``addr1[6:2]`` and ``csb1`` on its east side, and
``addr1[8:7]`` on its bottom edge. The write port has its pins on the bottom
edge and the lower part of the west side. Rows 1 and 2 face each other across
read channel A, and rows 3 and 4 across read channel B, with the upper row of
each pair mirrored (MX). All read data therefore lands in two channels of
about 120 um. The write pins face three channels of 50 to 80 um, at the north
edge, between rows 2 and 3, and at the south edge. The read address is routed
to the pin sides that the LEF gives, and the 60 um channel between the columns
carries the east-side pins of the west column.

The capture registers sit within 50 um of each macro's ``dout1`` pins, because
the read data comes late in the cycle and the pins drive 27.6 fF at most. Soft
blockages cover each read channel except a band of 30 um along each row's read
edge, which holds the capture registers and the bank multiplexer, and cover
every write channel and the channel mouths. They bind global placement only,
so repair and clock buffers can still be placed there. Without them the
placer fills the read channels with the counters and the queue manager, and
global routing overflows (run r05). The 60 um gap between the columns
beside each row holds no cells at all: the halo of 30 um that the standard
cell rows keep on each side of a macro (``MACRO_ROWS_HALO_X``) leaves no row
in it. It is kept empty because repair put over 100 buffers of the nets that
cross the array into the gap beside row 2, and global routing could not clear
the wires that came down into it (run r06).

Placement repair and the global route's repair passes add buffers and size
cells up where the register file's fan-out trees stand, and legalization
puts each beside where it was: in run r17 the register file's 50 um bins went
from 0.37 of cell area after global placement to 0.83 after placement repair
and 0.91 after the global route's repair, and the detailed route stalled in
one such bin. From run r18 a partial placement blockage over the area where
r17's global placement put the register file (x = 1,800 to 2,500 um,
y = 1,275 to 1,525 um) holds the global placer to half the sites there, and
is taken away after global placement (``flow/pre_global_place.tcl``). The
placer then puts the register file east of that area, nearer the core's east
edge, and r18's global route had no overflow in any of its routes.

The fragmenter's CRC (about 6,700 cells) has no room in the west, which the
packet buffer's columns fill, and global placement puts it east of them; its
64 ``wr_data`` registers, which feed the CRC and the SRAM data pins and load
the CRC's answer, went to the write channel's west end, and the answer then
crossed the die (run r19: 26 repeaters, -0.451 ns at 12.7 ns on the routed
database). From run r20 global placement holds the ``wr_data`` registers in
an 8 by 8 array centred at (1,700, 566) um, the east mouth of the write
channel between the SRAM columns and the CRC, and frees them for
legalization after it (``flow/pre_global_place.tcl``,
``flow/post_global_place.tcl``). The die crossing then falls on the port
registers to ``wr_data`` (+8.8 ns on r19) and ``wr_data`` to the SRAM data
pins (+6.4 ns), which have the room.

The scheduler, the queue pointers, the frame builder, the capacity-change
control and egress sit in the east region, near the radio and capacity-change
pins. The two TDM macros, 960 um wide together, sit side by side at the north
edge of the east region. They are mirrored (MX), which turns their write pins
toward the TDM pins and ``dout1`` toward the frame builder below. Their read
address bits ``addr1[7:4]`` then face north, and are routed there by the LEF
pin sides like those of the packet buffer.

A Python script places the macros, pins and halos. It finds the macros by
master name and reads their pin sides from the LEF. The pins sit on the edges
that face their logic:

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - west
     - packet ingress (78) and AXI4-Lite (106)
     - 184, about 11.9 um apart on 2,186 um
   * - north
     - TDM ingress
     - 42, above the TDM macros
   * - east
     - radio egress (39) and capacity change (22)
     - 61
   * - south, middle
     - clocks, resets and scan
     - 22

Power grid
----------

The grid has ``met1`` rails along the cell rows, vertical ``met4`` straps and
horizontal ``met5`` straps, and it is fed over the block's ``met5`` pins. A
macro grid joins each SRAM's ``met4`` ``vccd1`` and ``vssd1`` rings to
``met5``. Signals route on ``met1`` to ``met5``.

The specification's limit is a static drop of 3% per rail, 48 mV at 1.60 V.
The macros draw 46 mW (5 mW for each of eight 512x32 and 3 mW for each of two
256x32). Because the grid is frozen at rev B, it is sized and its drop checked
with the activity of a 12.7 ns workload from the first power run. A rev A drop
of at most 2.85% (45.6 mV) rises to at most 2.96% when the switching current
rises by 13.2 / 12.7, or 3.9%, at rev B.

Rev B
-----

Rev B takes the raise to 12.7 ns in at most three ECO rounds. Each round is a
script on rev A's routed database and may resize, add or move instances only.
RTL, logic function, macro placement, pins, power grid and clock tree stay as
rev A froze them, each round is proved equivalent to the frozen netlist, and
the result is signed off at 12.7 ns with the same limits and a frozen table.
The runs record gives each round's WNS, TNS and instances touched.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - ECO rounds
     - 3 at most
     - the specification's limit
   * - instances touched
     - 3% of rev A's instances over all rounds together: 1,541 of the
       51,374 in run r16's rev A (about 1,200 of 40,000 estimated at
       synthesis)
     - the specification's limit, fill, tap, decap and diode cells aside
   * - target of rev A synthesis, placement and repair
     - 12.7 ns with 0.396 ns setup uncertainty
     - the rev B sign-off period and uncertainty
   * - rev A sign-off
     - 13.2 ns with 0.396 ns
     - unchanged by the aim above
   * - static drop aimed at in rev A
     - 2.85% or less
     - 2.85% x 13.2 / 12.7 = 2.96%, within 3% at rev B

A resize gains about 40 ps at ss. A path that ends at 13.2 ns needs about
12 changes to gain 0.5 ns, and 1,200 instances would mend only about 100 such
paths. Rev A's synthesis, placement and repair therefore aim at 12.7 ns while
its sign-off constraints stay at 13.2 ns, and the ECO only mends what routing
and extraction moved. The repair uses 0.396 ns and not 3% of 12.7 ns
(0.381 ns), because a path repaired against 0.381 ns would fail rev B's
sign-off by 15 ps. The first full flow pass times the routed rev A database at
12.7 ns and records the failing endpoints and the instances that a fix would
touch.
