Rev A of the mended RTL: run r21
================================

Run r21 builds rev A again from synthesis, since the RTL changed at commit
``2c9f8c3``: the fragmenter flags a class of weight 0 that an entering packet
waits on, and the scheduler then serves that class once in each round
(a quantum of 67 words in place of its weight) until the packet has entered;
the ``STATUS`` next-profile field comes from a copy of ``next_profile`` two
cycles later, so that it describes the same cycle as the header fields.

The run is ``make final`` (flow, rev A ECO stage and clean-up round) in an
empty build folder on twelve threads, with every file of commit ``2c9f8c3``,
and then the whole sign-off run of its GDS. The flow's files are those of
run r20 except the clock-tree stage's register moves, which count their
reach from the leaf's driver (commit ``eb8e7dd``, tried on r20's tree as a
dry run only).

Bench of the new RTL
--------------------

Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
checks pass on the new RTL (14 bench items: ten tests, among them the new
``weight_zero`` and ``status``). The two new tests fail on the RTL before
the change:

.. code-block:: text

    weight_zero: packet ingress stopped: 10 packets of class 0 not taken, the class 3 packet held at beat 511
    weight_zero: packet ingress stopped: 10 packets of class 0 not taken, the class 3 packet held at beat 542
    status: STATUS 007a0001 gives next profile 0 after header 122, which carried 1; no acknowledge between headers 122 and 123 named it
    status: STATUS 007c0010 gives next profile 1 after header 124, which carried 0; no acknowledge between headers 124 and 125 named it

The mutants check passed with one survivor, 99: ``frag_valid`` stuck at 0 in
the fetch stage's ``grant_req`` (``rtl/frm_queue_manager.sv``). By reasoning,
not by a proof, it is equivalent: the fetch asks for a fragment only once
every beat read of the last one is issued against a prefetch credit, the
frame builder's fragment-info queue (4 entries) is full only while 4
fragments whose headers have not left hold at least 2 beats each (every
fragment carries at least one data beat, and the last one its trailer), and
those 8 beats already use all 8 credits, so a fifth fragment's reads cannot
all be issued while its info still waits. No test can kill it, and it stays
listed here.

Flow
----

Every stage ran from an empty build folder on twelve threads (``make
final``):

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis to placement
     - placement: setup +0.841 ns at ss and hold +0.027 ns at ff, 12.7 ns
       (r20: +0.493 ns)
   * - clock trees
     - +0.569 ns at ss, hold +0.150 ns at ff (12.7 ns); 55 port registers
       of ``clk`` moved to other leaves, worst 0.331 ns from their mean
       arrival by the placement estimate
   * - global route
     - 0 overflow; its repair passes left 13 pins over the transition
       limit by their estimate (42 and 2 before the two passes); 17 minutes
   * - detailed route
     - 0 violations after 10 iterations, then the antenna diodes in the
       router's session (8 nets still over the ratio); 28 minutes
   * - flow's final database
     - setup +0.522 ns at ss at 13.2 ns, hold +0.072 ns at ff; 130 pins
       over the transition limit, 8 antenna nets

First rev A ECO stage
~~~~~~~~~~~~~~~~~~~~~

The stage stopped on ODB-0368 after its timing edits: the antenna step
swapped the master of ``axil_clk_delay_117446``, a clock cell that the round
had marked dont-touch, whose input was over the ratio. The step now keeps
dont-touch cells (commit ``07586f9``, below as the second stage).

Second rev A ECO stage and clean-up round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

    eco: reva before: setup at ss WNS 0.522 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva before: hold at ff WNS 0.072 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva before: 21 signal nets and 0 clock nets over the transition or capacitance limit
    eco: reva: clk pass 3: 377 port registers, mean arrival 5.445 ns at ss, worst 0.448 ns from it
    eco: reva: clk: 45 port registers moved to other leaves
    eco: reva: 8 buffers moved beside their input pins
    eco: reva: detailed routing pass 1 left 0 violations (875 s)
    eco: reva: diode pass 3 left 0 routing violations and 1 antenna nets (1510 s)
    eco: reva touched: 22 added, 17 resized, 8 moved, 0 removed, 47 in all, 0.09% of 50738 instances
    eco: reva after: setup at ss WNS 0.517 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: 30 max transition, 0 max capacitance violations
    eco: reva_clean before: 5 signal nets and 0 clock nets over the transition or capacitance limit
    eco: reva_clean: net8835 wire 227.1 fF extracted, 34.5 fF estimated, scale 5.0
    eco: reva_clean: detailed routing pass 1 left 0 violations (552 s)
    eco: reva_clean: diode pass 1 left 0 routing violations and 0 antenna nets (745 s)
    eco: reva_clean touched: 4 added, 2 resized, 0 moved, 0 removed, 6 in all, 0.01% of 50760 instances
    eco: reva_clean after: setup at ss WNS 0.518 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: 19 max transition, 0 max capacitance violations

The flow's routed timing of that rev A at 12.7 ns (``make routed-timing``)
had no failing endpoint at ss or ff.

Sign-off of the second stage's rev A (files of commit ``07586f9``, run in a
copy of the checkout outside the project folder, so ``lock`` had nothing to
compare and stood N/A): antenna, clock-pin transitions, port skew,
equivalence, gate-level simulation, grid, routing, IR and LVS pass. Three
miss:

- ``slack``: setup -0.133 ns at ss, ``rst_n`` to
  ``u_core_reset/stage_n[0]``, the one failing endpoint. The synchronizer
  stands at the pin (x = 1,362 um), but the pin's buffer ``input74`` stood
  366 um away, beside a diode that the detailed router had put at its input;
  the stage's pull of port buffers counted that diode as a far load and left
  the buffer. The diode now goes with the buffer (commit ``106ca1d``).
- ``electrical``: 19 pins over 0.5 ns at ss, the worst five (up to
  0.608 ns) on ``net8835`` behind a ``buf_16``, a net whose extracted wire
  was 6.6 times its estimate and which the clean-up round repaired at the
  cap of 5 on that ratio; the cap is now 8 (same commit).
- ``clocks``: only the pending row of port skew, under which nothing failed
  any more: its row is removed.

Third rev A ECO stage and clean-up round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final`` with the ECO scripts of commit ``106ca1d``, from the same
routed database:

.. code-block:: text

    eco: reva: antenna_diode_drt_1_88 moved from (1725.9, 59.8) to (1361.3, 6.9) um, a diode of rst_n
    eco: reva: 10 buffers moved beside their input pins
    eco: reva touched: 23 added, 17 resized, 9 moved, 0 removed, 49 in all, 0.10% of 50738 instances; 26 diodes added
    eco: reva after: setup at ss WNS 0.517 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva after: 27 max transition, 0 max capacitance violations
    eco: reva_clean: net8835 wire 232.0 fF extracted, 34.5 fF estimated, scale 6.5
    eco: reva_clean touched: 4 added, 1 resized, 0 moved, 0 removed, 5 in all, 0.01% of 50761 instances; 1 diodes added
    eco: reva_clean after: setup at ss WNS 0.517 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: 9 max transition, 0 max capacitance violations
    eco: reva_clean: 0 routing violations, 0 antenna nets, done

Rev A holds 50,765 instances without fill, tap, decap and diodes (50,755
cells and 10 macros). The flow's routed timing at 12.7 ns has no failing
endpoint at ss or ff.

Sign-off of rev A
-----------------

``signoff run signoff/mistley_frm.toml -j 6 --record`` from the project
folder, configuration of commit ``130eb00`` with the port-skew row removed
from the pending list: SIGNOFF OPEN, 28 checks pass, ``electrical`` fails
only on its pending row, and ``record`` wrote 18 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at 13.2 ns
     - +0.428 ns at ss (``func``), 0 failing endpoints
   * - hold
     - +0.053 ns at ff
   * - transitions over 0.5 ns at ss
     - 9 pins, worst 0.526 ns at ``u_regfile/_07176_/A``; five on
       ``u_regfile/_01645_`` (``buf_12``, 10 loads), which the clean-up
       round did not repair since it was within the limit at the round's
       start; ``wire5962``, a router diode and two ``B1`` pins within
       0.01 ns
   * - clock pins at tt
     - worst 110 ps (limit 150)
   * - port skew at ss
     - ``clk`` 0.436 ns (247 port registers, limit 0.5), ``axil_clk``
       0.566 ns (limit 0.792)
   * - power, IR drop
     - 141.5 mW (85.5 mW in the SRAMs, estimates); 0.046% (0.83 mV)
   * - cells
     - 40,742 at synthesis; cell area 0.494 mm2
   * - DRC, LVS, antenna, routing
     - pass

Rev B rounds
------------

``make revb`` on this rev A, at 12.7 ns:

.. code-block:: text

    eco: round1 before: setup at ss WNS 0.144 ns, TNS 0.000 ns, 0 failing endpoints
    eco: round1 before: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: round1 before: 9 max transition, 0 max capacitance violations
    eco: round1 touched: 2 added, 2 resized, 0 moved, 0 removed, 4 in all, 0.01% of 50765 instances
    eco: round1 after: 17 max transition, 0 max capacitance violations
    eco: round2 touched: 2 added, 2 resized, 0 moved, 0 removed, 4 in all, 0.01% of 50767 instances
    eco: round2 after: setup at ss WNS 0.144 ns, TNS 0.000 ns, 0 failing endpoints
    eco: round2 after: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: round2 after: 9 max transition, 0 max capacitance violations
    eco_touched: 6 touched in all (4 added, 2 resized, 0 moved, 0 removed)
    eco_touched: 0.01% of 50765 start instances (fill, tap, decap and diode aside), cap 3% = 1523.0
    check_frozen_layout: pass

Rev A already meets 12.7 ns by the rounds' own extracted timing, so the
rounds repaired transitions only; round 1's routes put more pins over the
limit (9 to 17) than they took off, and round 2 brought them back to 9.

Rev B's sign-off (``signoff run signoff/mistley_frm_revb.toml -j 12``,
configuration of commit ``6a5a617``): 29 checks pass, ``frozen`` and
``goals`` among them (12.7 ns; 7 instances touched by sign-off's count,
4 added, 2 resized and 1 moved, 0.014%); setup +0.144 ns at ss and hold
+0.053 ns at ff at 12.7 ns; power 145.3 mW; IR drop 0.047%.
``electrical`` fails on 9 pins over 0.5 ns at ss (worst 0.595 ns at
``u_regfile/_11508_/B1``), open in its pending row, and ``record`` found no
rev B row in ``runs/signoff.csv``. A second whole run with ``--record``
(configuration of commit ``78299ed``) gave the same checks, SIGNOFF OPEN
with 29 passing, and wrote rev B's 19 figures to ``runs/signoff.csv``.

The hand-off views of both revisions were built and read back (``make
handoff``, both ``handoff_check: PASS``).

What this run leaves open: the transitions near the limit (the rounds and
the clean-up round repair only nets over the limit at their start); the
hand-off views of r21; ``doc/integration.rst``'s figures.
