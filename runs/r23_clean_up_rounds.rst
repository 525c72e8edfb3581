Transitions after the rev A ECO stage: runs r22 and r23
======================================================

Run r21's rev A failed sign-off's ``electrical`` check on 9 pins over the
0.5 ns transition limit at ss (worst 0.526 ns), and its rev B on 9 pins
(worst 0.595 ns). Both runs here start from r21's routed rev A ECO stage
(``build/flow/results/.../eco_reva/6_final.odb``, RTL of commit
``2c9f8c3``) and change only the clean-up round that follows it and rev B's
second round. Every round ran on twelve threads.

Cause
-----

The r21 clean-up round missed in two ways, read from its reports:

- Its repair estimates a net's wires from placement, scaled by the net's
  ratio of extracted to estimated wire capacitance rounded to steps of 0.5.
  For ``u_packet_buffer/g_bank[0].u_low/net8130`` (0.51 ns extracted, ratio
  1.67) the scale of 1.5 gave an estimate under the repair's target, so the
  repair made no edit, and sign-off read 0.51 ns at ``wire5962/A``.
- It upsized ``u_regfile/_06887_`` (``buf_4`` to ``buf_12``), a driver of
  a net over the limit, and so loaded the net ahead of it,
  ``u_regfile/_01645_`` (``buf_12``, 10 loads), which the round had not
  listed and which its route then took to 0.526 ns at five pins.

Trial r22: repair every net near the limit
------------------------------------------

The round repaired every signal net over 0.9 of the limit (0.45 ns) on its
extracted start, 44 nets and then 8 that the repair brought there, each
with its wire scale raised until the estimate read at least its extracted
transition:

.. code-block:: text

    eco: reva_clean start: 44 signal nets, 169 pins over 0.450 ns or the capacitance limit
    eco: reva_clean: legalized 102 new, resized and moved cells within 50 um, 86 of them moved, at most 232.8 um
    eco: reva_clean touched: 60 added, 42 resized, 0 moved, 0 removed, 102 in all, 0.20% of 50761 instances
    eco: reva_clean after: 9 max transition, 0 max capacitance violations

Its 102 new and resized cells went mostly into the register file, the
densest region, and its routes left 9 pins over the limit, up to 1.34 ns
(``u_regfile/_09812_`` to ``_09813_``, a net that the round had repaired).
The trial was stopped before its GDS. Near-limit repair on this scale costs
more than it mends.

Run r23: repeated rounds on the nets over the limit
---------------------------------------------------

Each round now repairs the signal nets over a limit on its extracted start,
each with its estimate scaled until it reads the net's extracted
transition, and then the nets over 0.95 of the limit that the repair
reached (``eco/near_limit.tcl``). ``make final`` runs the round four times,
each on the routed and extracted result of the one before (commit
``16942fb``). The first two rounds were first run alone and
repeated exactly in the four-round run.

.. code-block:: text

    eco: reva_clean1 start: 4 signal nets, 27 pins over 0.500 ns or the capacitance limit
    eco: reva_clean1 repaired: 14 signal nets, 69 pins over 0.475 ns or the capacitance limit
    eco: reva_clean1 touched: 22 added, 15 resized, 0 moved, 0 removed, 37 in all, 0.07% of 50761 instances
    eco: reva_clean1 after: 13 max transition, 0 max capacitance violations
    eco: reva_clean2 start: 3 signal nets, 13 pins over 0.500 ns or the capacitance limit
    eco: reva_clean2 touched: 8 added, 5 resized, 0 moved, 0 removed, 13 in all, 0.03% of 50783 instances
    eco: reva_clean2 after: 1 max transition, 0 max capacitance violations
    eco: reva_clean3 start: 1 signal nets, 1 pins over 0.500 ns or the capacitance limit
    eco: reva_clean3: legalized 1 new, resized and moved cells within 50 um, 1 of them moved, at most 211.2 um
    eco: reva_clean3 after: 0 max transition, 0 max capacitance violations
    eco: reva_clean3: 0 routing violations, 1 antenna nets, done
    eco: reva_clean: 1 gate and SRAM pins over the antenna ratio buffered, 0 clock pins left to the diode passes: 1 added, 0 resized
    eco: reva_clean: legalized 1 new, resized and moved cells within 50 um, 1 of them moved, at most 14.2 um
    eco: reva_clean after: setup at ss WNS 0.516 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: hold at ff WNS 0.057 ns, TNS 0.000 ns, 0 failing endpoints
    eco: reva_clean after: 0 max transition, 0 max capacitance violations
    eco: reva_clean: 0 routing violations, 0 antenna nets, done

The third round's one repair buffer, on the net into ``din0[28]`` of
``u_packet_buffer/g_bank[0].u_high`` (a pin on the macro's north edge), was
placed by the repair over the macro and legalized 211 um away below it. The
met4 wire back over the macro broke the side-area ratio at the pin (11,350
against 3,669), and one diode did not mend it. The round's antenna step
used to leave SRAM pins to the diode passes; it now puts a ``buf_8`` 4 um
outside the macro edge nearest the pin, as the last round did here (tried
first on the third round's database, with the same result).

.. list-table::
   :header-rows: 1

   * - round
     - pins over 0.5 ns at ss, start
     - instances touched
     - pins over 0.5 ns at ss, after its route
     - antenna nets after
   * - r21's single round
     - 27
     - 5
     - 9
     - 0
   * - r22 trial (over 0.45 ns)
     - 27 (169 over 0.45 ns)
     - 102
     - 9 (worst 1.34 ns)
     - not run to the end
   * - r23 round 1
     - 27
     - 37
     - 13
     - 0
   * - r23 round 2
     - 13
     - 13
     - 1
     - 0
   * - r23 round 3
     - 1
     - 1
     - 0
     - 1
   * - r23 round 4
     - 0
     - 1
     - 0
     - 0

Rev A holds 50,793 instances without fill, tap, decap and diodes (50,783
cells and 10 macros). The flow's routed timing at 12.7 ns has no failing
endpoint at ss or ff.

Sign-off of rev A
-----------------

``signoff run signoff/mistley_frm.toml -j 6 --record`` from the project
folder, configuration of commit ``16942fb`` (rev A's transition row taken
off the pending list): **SIGNOFF PASS**, 29 checks pass (frozen, rebuilt,
levels and faults not applicable), and ``record`` wrote 18 figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r23
   * - setup at 13.2 ns, ss
     - +0.428 ns
     - +0.427 ns (``rst_n`` to ``u_core_reset/stage_n[0]``)
   * - hold, ff
     - +0.053 ns
     - +0.053 ns
   * - pins over 0.5 ns at ss
     - 9 (worst 0.526 ns)
     - 0 (worst 0.353 ns, ``g_bank[1].u_high`` ``addr0[7]``)
   * - antenna nets
     - 0
     - 0
   * - port skew at ss
     - ``clk`` 0.436 ns, ``axil_clk`` 0.566 ns
     - ``clk`` 0.438 ns, ``axil_clk`` 0.564 ns
   * - clock pins at tt
     - 110 ps
     - 110 ps
   * - power, IR drop
     - 141.5 mW, 0.046%
     - 141.6 mW (85.5 mW in the SRAMs, estimates), 0.046% (0.83 mV)
   * - DRC, LVS, routing
     - pass
     - pass

Rev B
-----

``make revb`` on this rev A at 12.7 ns: both rounds found nothing to do
(setup +0.137 ns at ss, hold +0.057 ns at ff, no net over a limit by their
extraction), so rev B's database is rev A's, with 0 instances touched.
``check-eco-touched`` then stopped on round 1's empty touched list; a
round that touches nothing now counts 0 (commit ``93afe98``), and both
checks pass:

.. code-block:: text

    eco_touched: 0 touched in all (0 added, 0 resized, 0 moved, 0 removed)
    eco_touched: 0.00% of 50793 start instances (fill, tap, decap and diode aside), cap 3% = 1523.8
    check_frozen_layout: pass

``signoff run signoff/mistley_frm_revb.toml -j 6 --record``, configuration
of commit ``dbcf273`` (the goal's instance base set to r23's 50,793, rev B's
transition row taken off the pending list): **SIGNOFF PASS**, 30 checks
pass (rebuilt, levels and faults not applicable); setup +0.137 ns at ss and
hold +0.053 ns at ff at 12.7 ns, 0 pins over the transition limit, ``frozen``
and ``goals`` (0% touched) pass, power 145.3 mW (87.0 mW in the SRAMs,
estimates), IR drop 0.047% (0.84 mV). ``record`` wrote rev B's 19 figures
to ``runs/signoff.csv``.

The hand-off views of both revisions were built again and read back
(``make handoff``, both ``handoff_check: PASS``), and ``make check-scan``
(17 passed), ``make check-clocks`` (114 passed) and ``make
check-floorplan`` (PASS) pass on r23's rev A.

What was not run: the r22 trial's GDS and sign-off; a rev B round that
edits anything on this rev A (none was needed).
