The fragmenter's write stage beside the CRC: run r20
=====================================================

Run r20 builds the flow of commit ``6c34726``: run r19's flow with the 64
``u_fragmenter/wr_data`` registers held in an array at the east mouth of
the write channel (centre 1,700, 566 um) during global placement and freed
for legalization after it (``flow/pre_global_place.tcl``,
``flow/post_global_place.tcl``). Run r19's routed database missed 12.7 ns
by 0.451 ns on the CRC's answer to ``wr_data``, which crossed the die
(:doc:`r19_clock_domains`). Synthesis and the floorplan are run r19's
(same inputs, same content); the run starts at global placement, on
twelve threads. Its ``make final`` uses the rev A ECO scripts of commits
``e6ce306``, ``2e7dc7f`` and ``83cbde4`` (scan chain ends among the port
registers, slow leaves unloaded, moves' reach from the leaf's driver, the
clean-up round's repairs). It was still running when this record was
written.

Two starts of global placement stopped on faults of the new step itself,
each before any placement: the step's own check found no register (its
name pattern missed the escaped brackets of the database's names), and
then an option that Tcl's ``string compare`` does not have.

.. list-table::
   :header-rows: 1

   * - stage
     - r20
     - r19
   * - placement, setup WNS at 12.7 ns (ss)
     - +0.493 ns (``rad_ready`` to ``u_tdm_store/tdm_ready``); the CRC's
       paths are no longer among the worst
     - +0.348 ns
   * - clock trees, setup WNS at 12.7 ns (ss); hold at ff
     - +0.054 ns (``rad_ready`` to ``tdm_ready``, a port path); +0.150 ns
     - +0.032 ns (``crc_state[25]`` to ``wr_data[28]``); +0.150 ns
   * - port registers moved at the clock-tree stage
     - 85; ten leaves took four; no leaf's register stands more than
       241 um from its driver
     - 45
   * - global route, first route
     - 0 overflow on every layer, 4.03 m of wire
     - 0 overflow
   * - pins over the transition limit before the first repair pass
     - 50
     - 37

Detailed route and the flow's final database
--------------------------------------------

The detailed route took 32 minutes: 27,328 violations after the first
pass, then 11,635, 10,586, 1,738, 263, 110, 66, 24, 21, 21, 21 and 0
after the eleventh iteration. The diodes in the router's own session:
478 beside 406 nets, 29 beside the 23 left, and 3 nets over the ratio
after that (r19: 14).

On the flow's final database with its extraction at ss (the rev A ECO
stage's start), setup is +0.377 ns at 13.2 ns (r19: +0.049 ns), the worst
path ``rad_ready`` to ``u_tdm_store/tdm_ready``. At 12.7 ns, read in the
same way as r19's (:doc:`r19_clock_domains`): WNS and TNS 0, one endpoint
within 0.3 ns of failing:

::

    0.127 rad_ready (2852,1145) -> u_tdm_store/tdm_ready/D (1944,2103) repeaters 11

(r19: -0.451 ns, six endpoints within 0.3 ns). The CRC's answer and the
core reset's path to ``beat_bytes[3]`` no longer come within 0.3 ns. The
one left is a port path from the east edge to the register of the
``tdm_ready`` output on the north edge, which the flow leaves between its
logic and its pin (review case R4-6); the pins' edges follow the
interface plan.

Rev A ECO stage
---------------

``make final``'s rev A ECO stage, 36 minutes on twelve threads:

::

    eco: reva before: setup at ss WNS 0.377 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva before: hold at ff WNS 0.081 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva before: 117 max transition, 1 max capacitance violations
    eco: reva before: 3 antenna nets
    eco: reva: clk: 0 leaves at 0.21 ns or more at ss, 0 registers moved off them
    eco: reva: axil_clk: 0 leaves at 0.21 ns or more at ss, 0 registers moved off them
    eco: reva: clk pass 1: 377 port registers, mean arrival 5.416 ns at ss, worst 0.510 ns from it
    eco: reva: clk pass 3: 377 port registers, mean arrival 5.409 ns at ss, worst 0.450 ns from it
    eco: reva: clk: 38 port registers moved to other leaves
    eco: reva edited: 32 max transition, 0 max capacitance violations
    eco: reva: detailed routing pass 1 left 0 violations (928 s)
    eco: reva: diode pass 1 left 0 routing violations and 3 antenna nets (1262 s)
    eco: reva: diode pass 2 left 0 routing violations and 2 antenna nets (1616 s)
    eco: reva: diode pass 3 left 0 routing violations and 0 antenna nets (1990 s)
    eco: reva touched: 31 added, 16 resized, 2 moved, 1 removed, 50 in all, 0.10% of 50858 instances (fill, tap, decap and diode aside); 15 diodes added
    eco: reva after: setup at ss WNS 0.381 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: hold at ff WNS 0.051 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: 16 max transition, 0 max capacitance violations

No leaf of r20's tree reached 0.21 ns at ss on the extracted wires, so the
unloading step had nothing to do.

Clean-up round
--------------

The round found no routing violation and no antenna pin, and 16 pins over
the transition limit on three signal nets and one clock net. It repaired
the signal nets (one buffer added, one cell resized; the net at wire
scale 1.0 took no change), and left the clock net as built, as the stage
does: by its estimate 11 pins stayed over after its edits, most of them
on that clock net. Its detailed route was clean after its first pass
(945 s). Its results, the GDS and a whole sign-off run of r20's rev A were
still running when this record was written, so r20 has no sign-off
figure yet. The machine was replaced before they finished, and the
build folder went with it: r20 has no GDS and no sign-off figure. Its
RTL is also not the current one (see run r21). Open from this run: a clock net over the transition limit is
left by both the stage and the round (the stage moves registers between
leaves but repairs no clock net, since run r12's reroute of clock nets
moved arrivals after hold repair).
