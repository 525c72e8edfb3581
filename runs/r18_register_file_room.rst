Room for repair in the register file: run r18
=============================================

Run r17's detailed route stalled with 103 violations in one 64 x 34 um box
of the register file, where placement repair and the global route's repair
passes had packed 50 um bins to 0.91 of cell area, and its second repair
pass's global route had ended with 185 overflow in six gcells there
(:doc:`r17_clock_trees`). This run gives the register file room at global
placement and judges three ways of doing so at placement and global
route. Each candidate ran ``make route`` in a build folder of its own,
started from r17's floorplan, on twelve threads; the chosen one is
commit ``704ea64``'s flow.

Candidates
----------

``a``, a partial placement blockage (``flow/pre_global_place.tcl``): before
global placement a blockage over the area where r17's global placement put
the register file (x = 1,800 to 2,500 um, y = 1,275 to 1,525 um) holds the
placer to 50% of the sites there (the placer fills the rest with fixed
dummies); ``flow/post_global_place.tcl`` takes it away before anything
else, so that repair and legalization may use the room. A density of 35%
was placed too.

``b``, ``a`` with one site of padding on each side of every cell in each
detailed placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, which the
flow's clock-tree and global-route stages apply as well).

``c``, r17's placement with padding only where bins are crowded
(``flow/dense_padding.tcl``, a trial script): before each legalization of
the placement, clock-tree and global-route stages, every movable cell in a
50 um bin over 0.6 of cell area got a site of padding on each side.

At placement
------------

Read on each ``placed.odb`` (fill, tap and decap aside) and in the flow's
timing report at 12.7 ns, ss, placement parasitics:

.. list-table::
   :header-rows: 1

   * - placement
     - densest 50 um bin
     - bins over 0.6, 0.7, 0.8
     - setup WNS at 12.7 ns
     - failing endpoints
   * - r17
     - 0.83 (x = 2,050, y = 1,400 um)
     - 13, 5, 1
     - +0.778 ns
     - 0
   * - ``a``, 50%
     - 0.75 (x = 2,550, y = 1,500 um)
     - 18, 3, 0
     - +0.348 ns
     - 0
   * - ``a`` at 35%
     - 0.77 (x = 2,150, y = 1,100 um)
     - 17, 1, 0
     - +0.193 ns
     - 0
   * - ``b``
     - 0.69 (x = 2,550, y = 1,500 um)
     - 15, 0, 0
     - +0.315 ns
     - 0
   * - ``c``
     - 0.78 (x = 2,050, y = 1,400 um)
     - 13, 3, 0
     - +0.801 ns
     - 0

The blockage did not spread the register file in place: the global placer
moved it east as a whole, beside the blocked area, to x = 2,350 to
2,800 um, y = 1,250 to 1,600 um, nearer the core's east edge; the blocked
area kept 0.02 to 0.19 of cell area after global placement. ``c``'s padding
moved cells by up to 24 um and left the densest bins nearly as they were,
since a padded bin under 0.8 still has room for its cells' padding.

At the clock tree and global route
----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at 12.7 ns after the tree (ss)
     - first route's overflow
     - transitions before repair pass 1, before pass 2, after
     - overflow of the passes' routes
     - densest 50 um bin after the passes
     - global-route stage
   * - r17
     - +0.088 ns
     - 0
     - 213, 97, 287
     - 0, 185
     - 0.91 (83 bins over 0.6, 6 over 0.8)
     - 80 min
   * - ``a``
     - +0.009 ns (``u_axil_slave/rd_addr[8]`` to ``u_regfile/rd_err``)
     - 0
     - 48, 21, 27
     - 0, 0
     - 0.90 (62 over 0.6, 6 over 0.8), at x = 2,550, y = 1,500 um
     - 40 min
   * - ``b``
     - +0.113 ns
     - 179 (GRT-0116, the stage stopped)
     -
     -
     -
     - 10 min
   * - ``c``
     - +0.094 ns
     - not ended after about half an hour of the router's extra iterations (stopped)
     -
     -
     - 0.84 after the tree's repair (43 bins over 0.6)
     -

``b``'s padding raised the area that every legalization needs, and the
first global route of its tree's placement overflowed; ``c`` padded 7,111
cells in 43 bins after the tree's repair and its first global route ran the
router's extra iterations without ending. Both were stopped. ``a``'s
global-route stage routed every pass without overflow: its first repair
(15% margin) found 1,570 slew violations against r17's 1,710, and the
passes' estimate fell to 27 pins over the transition limit. The register
file's bins are as crowded as r17's after the passes (0.90), but at the
east edge, where fewer nets cross them, and the global router left them no
overflow. Candidate ``a`` goes on to the detailed route.

Detailed route
--------------

``a``'s detailed route, violations by iteration (r17's in brackets)::

    iteration   0       1       2       3      4     5     6     7    8   9   10
    a           30,395  14,379  13,576  3,062  672   191   134   78   49  12  0
    r17         32,112  .       .       3,765  .     777   .     .    327 .   164 (103 at 14 to 17)

It ended clean after 11 iterations in 36 minutes (``Took 2187 seconds:
detailed_route``), where r17's was stopped after about two and a quarter
hours. The diodes in the router's own session (``post_detail_route.tcl``)
then put 471 diodes on 430 nets over the antenna ratio, and the route
after them ended clean (5,574 to 0 in eight iterations); a second round put
22 diodes on the 20 nets left over the ratio.

``make final``
--------------

``make final`` ran from the checkout (commit ``704ea64``'s files, then
``7991144`` and its follow-up for the first two stops below) with the
route's build folder. Its rev A ECO stage stopped twice and its clean-up
round once, each at a fault that the fix after it names:

1. ``[ERROR DRT-0222] Pin u_regfile/clock_leaf_copy7412/X is not visited by
   any guide``: the port-register step had moved every register off that
   leaf copy, and the global router gives a net without loads no guide.
   The step now removes such clock buffers with their nets, up the tree,
   and routes again the net that fed them (commit ``7991144``).
2. ``[ERROR ODB-0362] Attempt to destroy dont_touch instance``: the stage
   marks every clock buffer dont_touch; the step lifts the mark first.
3. The clean-up round found no violation left and stopped on ``invalid
   command name "touched_cells"``: a round with nothing to do had no such
   procedure. It is now defined ahead of that branch (commit ``6b6937d``).

The third ``make final`` ran the stage through (42 minutes)::

    eco: reva before: setup at ss WNS -0.266 ns, TNS -0.266 ns, 1 failing endpoints
    eco: reva before: 55 max transition, 0 max capacitance violations
    eco: reva: clk pass 1: 542 port registers, mean arrival 5.288 ns at ss, worst 0.385 ns from it
    eco: reva: clk pass 2: 542 port registers, mean arrival 5.280 ns at ss, worst 0.191 ns from it
    eco: reva: clk: 26 port registers moved to other leaves
    eco: reva: detailed routing pass 1 left 0 violations (1680 s)
    eco: reva: diode pass 2 left 0 routing violations and 0 antenna nets (2351 s)
    eco: reva touched: 18 added, 16 resized, 6 moved, 1 removed, 41 in all, 0.08% of 51159 instances
    eco: reva after: setup at ss WNS -0.144 ns, TNS -0.144 ns, 1 failing endpoints
    eco: reva after: hold at ff WNS 0.075 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: 7 max transition, 0 max capacitance violations

Sign-off of the stage's result
------------------------------

Since the clean-up round had found nothing to do, sign-off ran on the
stage's database and GDS (``signoff run signoff/mistley_frm.toml -D
variant=eco_reva -j 8``, configuration of commit ``704ea64``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.144 ns at ss in ``func``, one endpoint:
       ``u_axil_slave/rd_addr[7]`` to ``u_regfile/rd_err`` (the stage's own
       figure, -0.144 ns, on the same path); hold and every other item pass
   * - electrical
     - 7 pins over 0.5 ns at ss in each mode, worst 0.569 ns on
       ``u_counters/_17091_/A`` (r16: 209); open on the pending row
   * - clocks
     - port skew 0.472 ns (at most 0.5; r16 0.790), so the pending row
       holds nothing that fails; 31 register clock pins over 150 ps at tt,
       worst 218 ps on ``u_tdm_store/input_data[31]/CLK``; clock skew
       1.067 ns, latency 5.306 ns
   * - gatesim
     - the final netlist fails all eight runs from every start (``test=axil``:
       ``register 100 reads 000004fd, expected 000024fd``); the synthesis
       netlist passes them; power and IR could not run on it
   * - equiv, rtl
     - 24 of 5,263 registers' next states differ from the synthesis netlist,
       and 24 of 5,294 from the RTL (``u_acm_ctrl.acm_ack``,
       ``u_regfile.g_profile[0].stored_frame_words[0]`` and more)
   * - grid, routing, lvs, drc
     - all at two cells on the read answer's path that the stage's setup
       repair touched (``wire6826`` at (64.4, 1,225.4) um and
       ``u_regfile/wire6820`` at (1,771.5, 1,377.7) um): both cut off from
       the supply with a met5 shape beside each; one short of VDD to
       ``net6819`` on met4; LVS finds ``u_regfile/net6813`` in two pieces
       and two shorts through those cells; DRC finds two m5.2 (met5
       spacing) and four via.2 markers at the same two places. Their
       cause was not traced in this run
   * - record
     - setup (-0.144 against r16's recorded +0.515 ns), wire length
       (3.31 against 3.43 m) and power (not measured) differ from
       ``runs/signoff.csv``
   * - the rest
     - lock, design, size, structure, bench, crossings, coverage, placement,
       antenna, macros, parasitics, corners, mutants, exceptions,
       constrained, sdc and goals pass (17); verdict SIGNOFF FAIL

Causes
------

The gate-level and equivalence failures have one cause: the port-register
step (at the clock-tree stage and in the ECO stage) took every leaf whose
root is ``clk`` as a candidate, gated or not. Read on the flow's final
database, ``u_regfile/g_profile[15].stored_weight[17]`` hangs on a leaf of
the clock gate ``u_regfile/g_profile[15].u_gate`` and the stage moved it
onto ``u_regfile/clock_leaf_copy_net7311``, a leaf of
``g_profile[2].u_gate``: the register then loads with profile 2's writes.
The flow's database has 19 clock domains in that sense (the port ``clk``,
``axil_clk`` and the gates). Commit ``6b6937d`` moves a register only onto a
leaf of its own domain (``mistley_clock_domain``: the clock gate it comes
from, or the port, with the inversions after it).

The clock pins over 150 ps at tt lie on leaves that took up to four moved
registers in each of the step's passes; a leaf now takes at most four over
all passes (commit ``2da9485``).

The setup miss is the read answer's path from the AXI4-Lite slave in the
west strip to the register file, which the blockage placed at the east
edge: 2.9 ns of repeaters across the die and back in one clk period. The
RTL already holds ``rd_addr`` through three clk periods before the slave
takes the answer (the slave loads ``rd_addr`` at one ``axil_clk`` edge and
takes the answer at the second after it), and the constraints now say so
by a multicycle path of three clk periods from ``rd_addr`` to the answer
registers, with a proof that the slave holds ``rd_addr`` through the edge
before every edge that takes the answer (``tests/read_hold.sby``, ``make
check-read-hold``, seen to fail on a slave that loads ``rd_addr`` as the
read starts). The grid, routing, LVS and DRC faults lie at two cells of the stage's
setup repair of that path; with the multicycle path that repair has no
miss to mend, but what made the stage's edit there break the supply and
the wires is not known, and stays a weakness of the stage until a run
shows it again or clean.

What it decided
---------------

The flow places the register file with a partial blockage over r17's
register-file area at global placement (``a``, 50%), which cured r17's
congestion; padding, global or by bin, was dropped. r18's rev A is not a
result: its final netlist is wrong. Run r19 builds again with the clock
domain kept by every move, at most four moves onto a leaf, and the read
answer's multicycle path.
