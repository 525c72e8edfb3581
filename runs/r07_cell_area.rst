Cell area by cause
==================

Cell area grew from 0.269 mm2 at synthesis (40,832 standard cells; the
40,842 of the synthesis count include the ten macros) to 0.444 mm2 in run
r07's routed database (51,355 cells), +65%. ``scripts/area_account.tcl``
classifies every instance of a database against the synthesized netlist
(``1_synth.odb``) by name and master, and fails on a master or a name that it
cannot place in a class. Run on r07's ``final.odb``:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - growth (um2)
     - share of growth
   * - synthesis logic, unchanged
     - 29,707
     - 134,168.7
     - 0
     - 0%
   * - scan flops (area over the plain flop)
     - 5,263
     - 140,185.7
     - +32,925.3
     - 18.8%
   * - resized synthesis cells
     - 5,780
     - 59,154.2
     - +32,503.7
     - 18.5%
   * - repair buffers for long wires (``wire*``)
     - 4,344
     - 52,401.5
     - +52,401.5
     - 29.9%
   * - repair buffers for transition (``load_slew*``)
     - 1,507
     - 17,924.7
     - +17,924.7
     - 10.2%
   * - repair buffers for load (``max_cap*``)
     - 69
     - 1,048.5
     - +1,048.5
     - 0.6%
   * - clock-tree buffers
     - 751
     - 18,793.0
     - +18,793.0
     - 10.7%
   * - clock-tree dummy loads
     - 455
     - 4,240.3
     - +4,240.3
     - 2.4%
   * - antenna diodes
     - 2,518
     - 6,301.0
     - +6,301.0
     - 3.6%
   * - hold buffers
     - 469
     - 4,642.0
     - +4,642.0
     - 2.6%
   * - scan-enable tree
     - 125
     - 2,620.0
     - +2,620.0
     - 1.5%
   * - port buffers
     - 279
     - 2,098.3
     - +2,098.3
     - 1.2%
   * - tie cells, clock pin and delay buffers
     - 71
     - 322.8
     - +322.8
     - 0.2%
   * - synthesis cells removed
     - 65
     - 0
     - -414.1
     - -0.2%

Fill (329,205 cells), taps (42,207) and decap (14,226 cells, 0.145 mm2) are
outside the cell area. 820 scan flops were also upsized; that part is under
resized cells. The eight flops of ``u_axil_slave/wr_data[31:24]`` were removed
by synthesis's sweep, since nothing reads them.

What has no reason. Timed at ss with sign-off's extracted parasitics of r07
at 12.7 ns, none of the repair buffers lies on a failing path: 3,870 of the
4,344 ``wire*`` buffers have over 2.54 ns (20% of the period) of slack. They
were added for the 0.5 ns transition limit by repair at placement (5,851
transition misses, 5,519 buffers). 2,244 of them stand in chains of buffers,
up to 20 deep, mostly ``buf_6`` and ``buf_8`` about 160 to 220 um apart, whose
segment transitions have a median of 0.20 ns by the placement estimate. Two
trials on r07's database, judged by the placement estimate and neither
legalized nor routed:

- removing every second buffer of those chains (414 buffers, 5,215 um2) moved
  the transition misses from 501 to 575 and left setup at +0.171 ns;
- removing all 4,730 repair buffers with over 20% slack and repairing again
  put back 1,988 buffers, and left 185 transition misses, setup +0.156 ns and
  hold +0.450 ns against 501, +0.171 and +0.485 ns before.

By the estimate, about 2,700 buffers (roughly 30,000 um2, an estimate) have no
reason. But the estimate is optimistic against the routed wires: for r07 it
gives 501 transition misses where sign-off's extraction gives 2,485. So the
chains are not denser than the routed wires need, and none was removed. Run
r08 repairs with a 15% margin instead, to close the transitions that sign-off
finds.

The hold buffers serve: 237 of the 469 drive a scan input directly (hold in
shift), and sign-off's hold slack at ff is +0.088 ns. Resizing (18.5%), the
clock trees (13.1%) and the scan-enable tree were not analysed further.

Run r13's rev A database
------------------------

``scripts/area_account.tcl``, with the classes added for r13's trees
(clock fan-out buffers, resized scan-enable buffers, delay cells on repair
and hold buffers, and the rev A stage's diodes), on r13's rev A final
database: 51,871 cells and 0.503 mm2, +87% over the 0.269 mm2 of
synthesis (about 0.234 mm2 of growth). Its main classes:

.. list-table::
   :header-rows: 1

   * - class
     - growth (um2)
     - share of growth
   * - repair buffers for long wires (``wire*``)
     - +68,400
     - 29%
   * - resized synthesis cells
     - +59,000
     - 25%
   * - scan flops (area over the plain flop)
     - +32,900
     - 14%
   * - repair buffers for transition (``load_slew*``)
     - +20,000
     - 8.5%
   * - clock-tree buffers
     - +18,900
     - 8%
   * - shaped clock trees (fan-out buffers and leaf copies)
     - +15,500
     - 6.6%
   * - hold buffers
     - +7,000
     - 3%
   * - antenna diodes
     - +1,400
     - 0.6%

The smaller classes (port buffers, scan-enable tree, dummy loads, tie
cells) make up the rest; their rows were not kept, and the database was
lost with the machine that held it. Against r07 the long-wire and
transition buffers grew by about 18,000 um2 and resizing by about
26,500 um2: r13 repairs at a 30% margin on fresh routes after global
routing, which took the flow's transitions from 911 (r12) to 299 pins, and
sign-off still finds 243 pins over the limit after the rev A stage. So no
repair buffer was removed here either.

Run r16's rev A database
------------------------

The same script on run r16's rev A final database (after the ECO stage
and its clean-up round), in full::

    class                                     cells    area (um2)  growth (um2)     share
    synthesis logic, unchanged                25338      111710.9          +0.0      0.0%
    synthesis clock gates, unchanged             17         382.9          +0.0      0.0%
    scan flops (area over dfxtp)               5263      141265.5      +32925.3     14.0%
    resized synthesis cells                   10149      107052.7      +59024.1     25.0%
    synthesis cells removed                      65           0.0        -414.1     -0.2%
    antenna diodes                              575        1438.9       +1438.9      0.6%
    tie cells                                    58         217.7        +217.7      0.1%
    port buffers                                280        2193.4       +2193.4      0.9%
    hold buffers                                708        6993.0       +6993.0      3.0%
    repair buffers wire*                       5696       69656.8      +69656.8     29.6%
    repair buffers load_slew*                  1681       20093.0      +20093.0      8.5%
    repair buffers max_cap*                     146        1677.9       +1677.9      0.7%
    clock pin, repeater, delay buffers          188        1458.9       +1458.9      0.6%
    clock-tree dummy loads                      340        3450.8       +3450.8      1.5%
    clock-tree buffers                          755       18893.1      +18893.1      8.0%
    clock leaf copies, fan-out level, group buffers, repeaters, SRAM clock buffers      626       15484.9      +15484.9      6.6%
    scan-enable tree                            119        2572.5       +2572.5      1.1%
    synthesized netlist                       40832      268876.6
    cells of build/mistley_frm/final.odb      51939      504542.6     +235666.0    100.0%
                                                                      +87.6%

(Rows of zero left out.) It matches r13's account within the rev A ECO
stage's 64 added and 35 resized cells, and the same reasoning holds: no
repair buffer was removed while sign-off still finds transitions over the
limit.
