Rev A ECO stage with repair on extracted wires: run r15
=========================================================

Run r15 took the rev A ECO stage of ``make final`` (``eco/reva.tcl`` with
``eco/eco_round.tcl``) to run r13's routed database with three changes
that r13's record asked for:

- ``repair_nets_scaled``: each net over the transition or capacitance
  limit is repaired with its wire resistance and capacitance scaled to its
  extracted length (the ratio of extracted to estimated wire capacitance,
  in steps of 0.5 from 1 to 5). On r13 the violating signal nets' extracted
  wire capacitance was three to six times the placement estimate, against
  a median of 1.2 and a 90th percentile of 1.5 over the whole design; the
  flow's own detailed routes of those nets were already about four times
  their half perimeter, so the length is not caused by the stage.
- ``pull_port_buffers 100``: an input port's buffers go back beside the
  pin where every cell that they serve stands within 100 um of it
  (r13: the ``rst_n`` buffer stood 420 um from its pin).
- The double-width clock trunks whose pins did not change keep their
  global-route guides and are routed in detail on them, instead of being
  routed afresh by the global router.

The files were those of commit ``306aa6c`` on a copy of r13's build folder
(synthesis to detailed routing reused), twelve threads.

First try: the timer stopped
-----------------------------

The first try upsized the buffers whose input breaks the antenna ratio
(``buf_N`` to ``buf_2N``) before the timing edits. The transition repair
that followed stopped with EST-0104 (inconsistent parasitics state), since
a cell had changed behind the timer's parasitics. Commit ``306aa6c`` moved
the upsizing after the timing edits, beside the diodes.

Second try: the stage's lines
-----------------------------

The second try's stage log gave, before it was cut off::

    eco: reva: 6 buffers moved beside their input pins
    eco: reva edited: 144 max transition (estimate)
    eco: reva edited: hold at ff WNS +0.070 ns
    eco: reva edited: setup at ss WNS +0.641 ns
    eco: reva: legalized 108 new, resized and moved cells within 100 um
    eco: reva: 157 nets opened (0 clock nets), global routing started (40 s)
    eco: reva: 103 trunks opened on their 2818 guides
    eco: reva: detailed routing pass 1 left 0 violations (25 minutes)
    eco: reva: 5 antenna nets, diodes 1

The moved buffers were ``input74`` and ``wire9209`` of ``rst_n``,
``input72`` of ``axil_rst_n`` and three buffers of ``tdm_data[1]``.
The first diode pass's detailed route then held 5 and later 2 met1
violations (shorts and spacing beside the new diodes) past iteration 46.
The machine restarted 97 minutes into the stage, before its limit of
90 minutes per session had ended the diode pass, so run r15 has no final
database and no sign-off.

Trial before it
---------------

A trial of the extracted-wire repair alone on r13's flow database, in a
scratch flow variant (six threads, four diode passes, the trunks still
routed afresh), added 63 and resized 34 cells (0.19% of the instances),
legalized them within 100 um (at most 125 um), and took the pins over the
transition limit at ss from 243 to 168 by the stage's own timing, with
setup +0.628 ns. Hold at ff ended 0.064 ns short on
``u_fragmenter/in_keep[0..3]`` from ``s_axis_tkeep``, since the trunks'
fresh route moved the clock arrivals after the hold repair; that is why
the unchanged trunks now keep their guides. One net stayed over the
antenna ratio (``u_fragmenter/net652`` at ``wire652/A``, met1 side area
444.48 against 400) through every diode pass; the stage now upsizes
such buffers.

Decision
--------

- Each diode pass's detailed route stops after 24 iterations
  (``ECO_DIODE_END_ITER`` in ``eco/eco.mk``), each pass reports its
  violations, and the stage's limit is 150 minutes (commit ``50bacdf``).
- The machine that held r13's build folder was replaced after run r15,
  so rev A is rebuilt from an empty build folder (run r16) with the
  files of commit ``50bacdf``, whose flow up to detailed routing is
  r13's.
