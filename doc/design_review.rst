Design review
=============

The plan of Mistley-FRM was worked through concrete cases before design work
started. The cases cover area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. Each case below failed on the plan as it stood
then. The first round found DR-1 to DR-12. A second round on the fixed plan
found R2-1 to R2-5, and its fixes change those of DR-1, DR-2 and DR-5 where the
rows say so. No requirement was eased, and :doc:`specification` and
:doc:`implementation` carry every fix.

The last column names the testbench run (``+test=NAME``) or the flow or
sign-off run that covers the case, and whether it passes. A run marked
planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - A packet committed only at its end is lost when it outgrows its class
       region. At eight classes a region holds 2,048 bytes, filled at 8 bytes
       a cycle and drained at 4 at most. A 9,000-byte packet fails at beat 256,
       and the second of two back-to-back 1,500-byte packets of one class fails
       about 130 cycles in, with the radio otherwise idle.
     - high
     - Each fragment is committed when its last beat is written, so a packet
       leaves while its tail arrives. ``s_axis_tready`` is low while the region
       lacks room for the next beat, and no packet is cut. R2-2 replaces the
       wait at a packet's first beat with a drop when another class has a
       fragment waiting. Back-to-back packets of a single busy class still wait
       and are never lost (Packet ingress in :doc:`specification`).
     - ``+test=packets``, jumbo and back-to-back packets of one class with no
       loss at the scoreboard (passes)
   * - DR-2
     - A ping-pong swap of the whole TDM store at each header tears containers.
       The mapper interleaves channels at tributary rate, so most channels are
       part-way through a container at a header, and channel 12 ends up with
       words 0 to 2 in one buffer and 3 to 7 in the other. A core reset in the
       middle of a container shifts every later container of that channel.
     - high
     - ``tdm_word`` tags each word with its index, each channel has its own
       select that flips when its word 7 is written, and the header latches the
       read selects. A second container that completes before the first is sent
       replaces it as a counted slip, and a channel with none sends fill and
       counts an underrun. R2-1 and R2-4 add stalls of ``tdm_ready``, so it can
       now wait on one channel, and R2-5 adds the expected word index (TDM
       channels in :doc:`specification`).
     - ``+test=tdm`` for interleaved channels across headers and a long
       ``rad_ready`` stall, and ``+test=reset_core`` for a core reset
       mid-traffic (passes)
   * - DR-3
     - A profile change is requested while the next header waits at the pins.
       A 6,000-word profile leaves ``rad_ready`` low for about 3,470 cycles
       between frames. A request in stall cycle 100 must be acknowledged by
       cycle 104, the waiting header cannot change under a frozen handshake,
       and the following header is 169 us away.
     - high
     - The profile of a frame is bound when its header transfers. The waiting
       header and ``rad_profile`` are rebuilt with the newest acknowledged
       profile, and the encoder samples both on the transfer (Handshakes in
       :doc:`interface`).
     - ``+test=acm``, request during a long stall with the header waiting,
       and the protocol model (both pass)
   * - DR-4
     - A second request arrives before the named frame. Profile 7 is
       acknowledged for frame N, then a request for the profile in use comes
       100 cycles later. Naming frame N falsifies the first acknowledge, frame
       N+1 is more than a frame away, and waiting breaks the bound of 4 cycles.
     - high
     - A request while a change is pending replaces it, and its acknowledge
       names the same frame. A request for the profile in use is acknowledged,
       and any pending change is withdrawn (Capacity change in
       :doc:`specification`).
     - ``+test=acm``, back-to-back requests and a request just before a header
       transfers, and the protocol model (both pass)
   * - DR-5
     - A reset of one domain alone replays or corrupts a register write. After
       an odd number of writes, an AXI4-Lite reset clears the write toggle
       between clock edges, and the core makes a write pulse from torn data. A
       core reset alone clears the core's copy of the toggle, and the last
       write is applied again after release.
     - high
     - A write crosses as a strobe one ``axil_clk`` cycle long with its address
       and data, and the core turns its rising edge into one pulse. The
       crossing flops are reset from their own domain's synchronized reset, and
       the core ignores the strobe while either reset is active. R2-3 replaces
       the asynchronous reset assertion of the plan with synchronized assertion
       (Clocks and Resets in :doc:`specification`).
     - ``+test=reset_core``, ``+test=reset_axil`` and ``+test=axil``, each
       reset alone after an odd number of writes, with a read in the first
       cycle after it ends (passes)
   * - DR-6
     - A core reset alone at beat 60 of a 1,500-byte packet, while the switch
       keeps sending. Beats 61 to 188 leave as a new packet with an FCS
       computed over them, which the far end accepts.
     - high
     - After a core reset alone, ingress discards beats up to and including
       the next ``s_axis_tlast`` and counts them as one drop (Resets in
       :doc:`specification`).
     - ``+test=reset_core``, core reset mid-packet, checked at the scoreboard
       (passes)
   * - DR-7
     - The rev B ECO cannot make up 0.5 ns. Repair stops at zero slack, so
       repaired paths end near 13.2 ns. A resize gains about 40 ps at ss, each
       path needs about 12 changes, and 3% of about 40,000 instances covers
       about 100 paths.
     - high
     - Synthesis, placement and repair of rev A aim at 12.7 ns while its
       sign-off stays at 13.2 ns, so the ECO only mends what routing and
       extraction moved (Rev B in :doc:`implementation`).
     - Routed rev A timed at 12.7 ns with extracted wires (``make
       routed-timing``): 0 failing endpoints and 0 instances to touch in runs
       r23 and r24, and rev B's sign-off at 12.7 ns (passes)
   * - DR-8
     - The frozen grid is checked only at rev A current. The rev B clock is
       3.9% faster, so a drop of 2.95% that passes at rev A becomes about 3.07%
       at rev B, and no ECO round may change the grid.
     - medium
     - The grid is sized and its drop checked with the activity of a 12.7 ns
       workload from the first power run, aiming at 2.85% at most at rev A.
     - Sign-off static IR drop at both periods, with activity from the
       steady window of ``+test=workload``: 0.046% at 13.2 ns and 0.047% at
       12.7 ns in run r24, estimates as the SRAM power is (passes)
   * - DR-9
     - The packet-buffer array leaves no room for the logic at the west pins,
       and the core height is tight. In the west half, 1,457 um wide, the two
       columns with their channel take 1,426 um (1,526 um with 40 um halos).
       That leaves 15 um, where the 0.17 mm2 of logic needs about 140 um. Four
       rows with 150 um read channels need 2,146 um of the 2,186 um core
       height.
     - medium
     - A west strip of about 150 um with the array east of it, read channels
       of about 120 um and write channels of 50 to 80 um. The stack is checked
       against the core height when the die is fixed (Floorplan in
       :doc:`implementation`).
     - Floorplan check in CI (``make ci-place``) and the placement picture of
       run r03 (passes)
   * - DR-10
     - The read port of the 512x32 macro has pins on three sides, with
       ``dout1``, ``clk1`` and ``addr1[1:0]`` on top, ``addr1[6:2]`` and
       ``csb1`` on the east side and ``addr1[8:7]`` at the bottom. The address
       and mask pins carry a 0.04 ns transition limit that even ``buf_16``
       misses at ss (46 ps with no wire), which stops repair.
     - medium
     - The read address is routed by the pin sides of the LEF. The flow reads
       a run-time copy of the Liberty without the limit, the SDC sets a
       transition limit instead, and the pins are listed as macro-pin
       exceptions with this reason.
     - Placed timing report of run r03 (passes); sign-off's electrical check
       on runs r23 and r24, worst 0.353 ns at ss on an SRAM address pin
       (passes)
   * - DR-11
     - The AXI4-Lite budget figure was wrong. 55% of 26.4 ns is 14.52 ns, and
       the setup uncertainty of 0.792 ns leaves 13.73 ns, not 14.5 ns. An input
       path of 14.0 ns passed the wrong figure and fails the requirement.
     - medium
     - The budget is 13.7 ns inside (13.2 ns at rev B), and ``axil_clk`` has
       its own limit entry with 0.792 ns of setup uncertainty.
     - Sign-off constraint check in both modes, in the early run on the
       placed database (passes)
   * - DR-12
     - A cap of 3% for each ECO round lets rounds of 2.5%, 2.0% and 1.5% pass,
       which touch 6% in total.
     - medium
     - One cap of 3% of rev A's instances covers all rounds together, and the
       instance-count script adds them up.
     - ECO instance count over all rounds (``make check-eco-touched``),
       seen to fail on a patch over the cap in ``make test-checks``; rev B
       of run r24 touches 0 of 50,793 instances (passes)
   * - R2-1
     - In a low-capacity profile the TDM block is read slowly, and a container
       can be overwritten before it is read. At 400 words a frame, channel 31
       is read 78 to 80 us after the header, and by then the channel's next
       container can complete on the free buffer and start on the latched one.
     - high
     - A word for a latched buffer whose slot has not been read in this
       frame waits inside the block until that slot is read, and so do the
       words taken after it; the block takes up to two more words and then
       holds ``tdm_ready`` low until the slot is read. The mapper holds up to
       256 words, which covers this stall and the one of R2-4 at every profile
       (TDM channels in :doc:`specification`).
     - ``+test=tdm``, overwrite stall in a slow low-capacity profile (passes)
   * - R2-2
     - One full class region holds ``s_axis_tready`` low for every class, so
       under overload the switch cannot deliver the other classes and the
       weights have no effect. Weights of 3:1 give a share of 1:1.
     - high
     - A packet whose region lacks room for a standard packet at its first
       beat is taken whole and counted as one drop when another class has a
       fragment waiting, or when its class weight is 0. With no other class
       waiting it waits for room, as in DR-1 (Packet ingress in
       :doc:`specification`). The weights then hold while a region takes two
       standard packets, which the chosen four classes give.
     - ``+test=packets``, drop at the first beat while other classes wait and
       3:1 weights under overload (passes)
   * - R2-3
     - An asynchronous reset assertion reaches flops that the other domain,
       still running, samples between clock edges. The core can then see a
       metastable write strobe or apply a write half.
     - high
     - Each reset passes two flops without asynchronous set or reset in its
       own domain, for assertion as well as release, and the whole domain is
       reset synchronously from their output. Both clocks run while a reset is
       applied (Resets in :doc:`specification`).
     - ``+test=reset_core`` and ``+test=reset_axil`` (pass); the sign-off
       crossing check on the final netlists of runs r23 and r24 (passes)
   * - R2-4
     - A TDM container that completes while the next header waits at the pins
       has no consistent frame. It was accepted before that header transferred,
       so it belongs in that frame, but the frame's read selects are already
       latched.
     - high
     - ``tdm_ready`` falls before the frame builder issues a header. The words
       already accepted are written before the selects are latched, and
       ``tdm_ready`` stays low until that header transfers (TDM channels in
       :doc:`specification`).
     - ``+test=tdm``, containers completing around a header during a long
       ``rad_ready`` stall (passes)
   * - R2-5
     - After a core reset a partly received container is sent as good. Words 0
       to 3 written before the reset stay in the SRAM, the mapper goes on with
       words 4 to 7, and word 7 flips the select.
     - high
     - Each channel keeps the index of the word it expects next, and its select
       flips only after words 0 to 7 in order. Any other container is
       discarded and counted in ``TDM_ERRORS``, and a core reset clears the
       expected indexes (TDM channels in :doc:`specification`).
     - ``+test=reset_core`` for a core reset mid-traffic, and ``+test=tdm``
       for lost and repeated words (pass)

A third round reviewed the floorplan after run r05, which dropped the
west-strip fence and blocked the channels. It worked placed and globally
routed cases through the layout, and found R3-1 to R3-7.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R3-1
     - A register read now crosses the die twice in one core cycle. The read
       address leaves the AXI4-Lite slave in the west strip, is decoded by the
       register file in the east region and returns to the answer register
       beside the slave, about 5.2 mm through 19 buffers. Slack at 12.7 ns
       with 0.381 ns uncertainty: +0.039 ns after the clock tree and +0.01 ns
       at global route.
     - high
     - No RTL change. The path meets both periods at global route, and at
       rev A's 13.2 ns it has 0.5 ns more. A stage in the core domain would add
       a read cycle and change the crossing rules of the specification. The
       path is the first candidate of the rev B timing ECO, which may resize
       its buffers.
     - routed timing at 12.7 ns (``make routed-timing``): no failing
       endpoint in run r07
   * - R3-2
     - The first stage of the ``rst_n`` synchronizer lies 628 um from its pin,
       and the clock latency in the input delay leaves about 1.1 ns on the die
       for that wire. Slack +0.09 ns at global route.
     - high
     - Both stages of each reset synchronizer are placed beside their pin after
       global placement (``flow/pin_registers.tcl``).
     - ``make check-floorplan`` (100 um from the pin): passes in runs r06
       and r07
   * - R3-3
     - 111 of the 256 packet-buffer capture registers lie over 50 um from their
       ``dout1`` pin, up to 370 um, and ``dout1[1]`` of bank 3's low macro
       drives more than its 27.56 fF limit.
     - medium
     - Each capture register is placed beside its ``dout1`` pin after global
       placement, in the capture band of its channel.
     - ``make check-floorplan`` (50 um from the pin): passes in runs r06
       and r07, worst 34.8 um; sign-off capacitance passes in r07
   * - R3-4
     - The packet-ingress control registers lie 2.0 to 2.4 mm from their pins,
       so the ports are no longer registered at the pin. The path still has
       +1.04 ns after the clock tree.
     - medium
     - Every register that a port reaches through buffers alone, and every
       register that drives a port, is placed beside its pin. The registers
       behind the ``s_axis_*`` and ``rad_*`` ports sit behind logic and are
       not moved, so this case stays open for them.
     - ``make check-floorplan`` (150 um from the pin): passes in r07 for the
       ports it can trace, and lists the others
   * - R3-5
     - The run table states slack at 0.381 ns uncertainty, not the locked
       0.396 ns, which is 15 ps optimistic.
     - low
     - None for rev A: the flow aims at 12.7 ns with 0.381 ns as the plan
       sets, and the table's heading says so. Rev B's sign-off uses 0.396 ns.
     -
   * - R3-6
     - The floorplan section still placed the register file, the CRC and the
       whole fragmenter in the west strip.
     - low
     - :doc:`implementation` now describes the strip as placed.
     -
   * - R3-7
     - The scan enable reaches 4,538 scan-enable pins with transitions over
       0.5 ns, up to 2.48 ns, from 11 buffers fed straight from the pin. The
       flow holds ``scan_en`` at 0, so repair never sees a transition there.
       (This case does not come from the change.)
     - high
     - The flow leaves ``scan_en`` free with a false path, so that repair
       buffers its tree for transition and load. Sign-off still holds it.
     - sign-off transition check in both modes: the scan enable passes from
       r07 on; ``test_mode``, held the same way, missed in r07 (2.87 ns at
       the clock gates), and passes in runs r23 and r24, with no pin over
       the limit in either mode

These figures of the plan were recomputed and held:

- macro area of 2.658 mm2, and a core of 6.37 mm2 at 48% utilization
- frame limits of 9,469 words at 13.2 ns and 9,842 words at 12.7 ns
- the SRAM read arc, 0.38 to 0.53 ns after the falling edge into 27.6 fF at
  most, within half a period
- the scheduler loop at 6 to 10 ns at ss, and the CRC tree at 6 to 7 XOR
  levels
- the inside budgets of 5.5 ns for ``acm_req`` and 6.2 ns for ``rad_ready``
- TDM slot read to pin in 4 cycles, and request to acknowledge in 3 to 4
  cycles while ``rad_ready`` is high (the specification now fixes the
  acknowledge at exactly 3 cycles)
- 184 west pins on a 2,186 um edge
- a static drop of a few millivolts
- about 1,300 flops a chain at 20 MHz

A fourth round reviewed the first routed layout, run r07, against its
sign-off run, and found R4-1 to R4-8. Each was fixed at its cause in run r08,
or answered with the report that shows why not.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R4-1
     - The flow and sign-off disagreed by 1.3 to 1.8 ns on the same database:
       the flow gave +1.695 ns at 12.7 ns, sign-off +0.427 ns at 13.2 ns.
     - high
     - The flow's routed timing extracted the wires but never read them back
       (pin loads only), gave the vias no resistance, and read its
       constraints before the wires were known. It now sets the kit's
       resistance per cut, writes and reads the SPEF, then reads the
       constraints. The clock report had the same faults and is fixed too.
     - the run record "Flow timing against sign-off on r07's database" in
       ``runs/``: the 20 worst endpoints agree
       within 1 ps (+0.427 against +0.4266 ns)
   * - R4-2
     - The clock trees were stock: 843 ps at tt on 300 register clock pins
       (limit 150 ps), ``clk`` insertion spread 0.64 ns at ss, port skew
       0.512 ns (limit 0.5).
     - high
     - The trees are designed from the floorplan (:doc:`implementation`,
       Clock trees): leaves of at most 8 registers within 150 um, shared among
       copies of their buffer so the stage count stays; far registers and SRAM
       clock pins on buffers of their own; the pin-to-root wire repeated every
       400 um; double width on trunks of 200 um or more. The 0.64 ns of r07
       was measured without wires (R4-1); with placement parasitics the
       spread of r08 is still above the 0.25 ns aimed at.
     - sign-off on r08: clock transition at tt 287 ps on 1 of 5,263 pins
       (843 ps on 300 in r07), still a miss; port skew 0.823 ns, worse, and
       read with 70 nets lacking parasitics (pending). The 70 open trunks
       came from the antenna round's reroute, not from the trees (run record
       "Open clock trunks and slow clock nets"); the trees' parent nets stay
       slow (65 clock nets over 0.3 ns at ss by the placement estimate), and
       r10's rebuild of them did not route. r12 gave those nets the clock
       layers (a fresh global route after the repairs) and moved registers
       off wide branch nets; the nets stayed slow (27 with 415 pins over
       0.5 ns at ss, the worst 1.10 ns on 3.6 mm of met3 and met4), since
       their cause is length (run record "Clock nets on the clock layers").
       r13 puts a level of buffers under each clock net of more than 12
       loads and no register: 95 clock pins over 0.5 ns at ss on the flow's
       database, 101 on 16 nets after the rev A ECO stage, all long trunks;
       port skew 0.752 ns at ss, tt passes (run record "Clock fan-out,
       repair on fresh routes and the reset path"); r16 0.790 ns. r17
       shapes the tree at the branch nets and leaf copies that r16's
       database showed (branch share 0.8, branch buffers onto their loads,
       the AXI4-Lite reset synchronizer on leaves of its own, port
       registers onto leaves near their mean): at the clock-tree stage the
       port registers of ``clk`` lie within 5.411 to 6.023 ns and 2 clock
       pins exceed 0.5 ns (r16's tree: 4.470 to 5.905 ns, 62 pins); r17's
       route did not converge, so it is not measured routed (run record
       "Clock trees from the floorplan"). r18 routed it: sign-off's port
       skew 0.472 ns at ss, but on a final netlist whose port-register
       moves had put gated registers on other gates' leaves (gate-level
       simulation and equivalence fail), and with 31 register clock pins
       over 150 ps at tt where leaves took up to twelve moved registers;
       moves now keep each register's clock domain, four at most to a leaf
       (run record "Room for repair in the register file"). r21 and r23:
       sign-off's ``clocks`` passes, port skew of ``clk`` 0.436 and
       0.438 ns at ss, clock pins at most 110 ps at tt; closed
   * - R4-3
     - 2,485 pins over the 0.5 ns transition at ss, the worst on ``test_mode``
       at the clock gates (2.87 ns), which the flow held constant.
     - high
     - Repair works to 85% of the transition and load limits
       (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 15), and the flow leaves
       ``test_mode`` free with a false path, as ``scan_en`` already was, so
       that its tree is buffered. With ``test_mode`` free, each reset pin
       reaches every register through the scan bypass of its synchronizer;
       the flow leaves the reset pins untimed, as sign-off holds
       ``test_mode`` low in this mode and each reset pin inactive in shift
       mode.
     - sign-off on r08: 804 pins over 0.5 ns at ss (2,485 in r07), worst
       2.53 ns in the register file behind a 307.9 fF load; ``test_mode`` no
       longer among them (pending). r11, with a second repair on the final
       global routes: 824 pins, about 370 of them on the clock trees' parent
       nets. r12 adds the rev A ECO stage to ``make final``, which repairs
       on the extracted wires: 911 pins before it, 750 after (374 on 33
       clock nets), since the opened nets' detailed routes came out longer
       than their estimate. r13 repairs in two passes at a 30% margin, each
       on a fresh global route of every net: 299 pins on the flow's
       database, 243 after the ECO stage (101 of them on clock nets); the
       signal nets left have routes three to five times their half
       perimeter behind the largest buffers. r16 (the same flow) repairs
       them in the ECO stage at their extracted length: 126 pins by the
       stage's own count, but its clean-up round, which routed 99
       register-file nets again around five shorts, left 209 in sign-off
       (32 at tt, 4 at ff), the worst 1.813 ns on a rerouted net. r17:
       repair packs the register file to 0.91 of cell area in 50 um bins,
       the second pass's global route overflows there (185) and the
       detailed route stalls at 103 violations; the next change spreads
       what repair adds (run record "Clock trees from the floorplan").
       r18 holds global placement to half the sites of r17's register-file
       area: no overflow in any global route, 27 pins over the limit in the
       passes' estimate (r17 287), the detailed route clean after 11
       iterations, and 7 pins over 0.5 ns at ss in sign-off (worst
       0.569 ns), on a final netlist that is wrong for another cause (run
       record "Room for repair in the register file"). r21: 9 pins (worst
       0.526 ns) after the clean-up round. r23: the clean-up round repairs
       each net over a limit at its extracted transition and runs four
       times on its own result (27, 13, 1, 0 and 0 pins); sign-off's
       ``electrical`` passes in both revisions, 0 pins over, worst
       0.353 ns at ss (run record "Transitions after the rev A ECO
       stage"); closed
   * - R4-4
     - Two nets into SRAM ``addr0`` pins stayed over the met4 side-area ratio
       after five rounds of diodes, since the run-time LEF gives the pin a
       gate of 0.06 um2.
     - medium
     - Every SRAM address pin whose driver lies 100 um or more away gets a
       ``buf_4`` beside the macro after global placement
       (``flow/sram_pin_buffers.tcl``, 175 of 176 pins in r08), which takes
       the long wire on its own gate and leaves the pin a short stub.
     - sign-off on r08: no SRAM pin over the ratio; 14 other nets are,
       after one round of diodes, because the flow's own rounds stop in the
       global router (GRT-0183) (pending). r11: 85 nets, since both diode
       rounds stopped at a padding check (fixed). r12, with the diodes
       after detailed routing only (the router's repair after global routing
       stopped with GRT-0183 twice): 476 nets, then 18, then 4 in the
       detailed router's session; the ECO stage's reroute made 32, and its
       two passes left 4. r13: 448, 16 and 3 nets in the router's session,
       1 after the ECO stage (``u_fragmenter/net652``, 444.48 against 400).
       r16: the ECO stage doubles such a buffer (``wire652`` to ``buf_4``)
       and its diode pass clears the 5 nets that its reroute made; sign-off's
       antenna check passes, with no pending row (closed)
   * - R4-5
     - 22 cells lay up to 27.6 um from a tap beside the column gap.
     - medium
     - The rows across the gap are cut by a row halo of 30 um, so no cell
       stands there.
     - sign-off on r08: taps pass; ``make check-floorplan``: 0 rows within
       the 30 x 10 um halo
   * - R4-6
     - Paths that rev B cannot fix: the register read across the die (R3-1),
       and the registers behind ``s_axis_*`` and ``rad_*`` (R3-4).
     - high
     - On r07 at 12.7 ns with the locked 0.396 ns (flow timing, now equal to
       sign-off's) only ``rad_ready`` to ``tdm_ready`` lay within 0.3 ns of
       failing (+0.177 ns): its register was held at the ``tdm_ready`` pin on
       the north edge, the far end from ``rad_ready`` on the east edge. An
       output register whose data an input port reaches through logic is now
       left between its logic and its pin, where its output side still has
       the output budget's remainder (``flow/pin_registers.tcl``; 23 such
       registers). The register read (+1.156 ns), ``s_axis_tready``
       (+0.589 ns) and the ``s_axis_tvalid`` path (+1.419 ns) had over
       0.3 ns, so no RTL change was made.
     - r08: ``tdm_ready`` +1.743 ns after placement; routed at 12.7 ns (flow,
       equal to sign-off) the worst path is now the register read,
       ``u_regfile/rd_err`` at +0.112 ns (+0.612 ns in sign-off at 13.2 ns),
       within 0.3 ns. r11 in sign-off at 12.7 ns: ``rst_n`` to the core
       reset synchronizer +0.056 ns (the pin, its input buffer and a scan
       flop's 0.5 ns setup; the budget counts from the mean tree arrival).
       r12 after the rev A ECO stage, flow at 12.7 ns: ``s_axis_tvalid`` to
       ``u_fragmenter/ready`` -0.117 ns, through five repeaters across the
       die into a register 0.98 ns early in the tree (R3-4). r13: sign-off
       at 13.2 ns fails ``rst_n`` to the core reset synchronizer by
       0.011 ns: the pin's input buffer stands 420 um from the pin and from
       the synchronizer, since only registers and gates were moved to the
       pin; ``flow/pin_registers.tcl`` now moves the port buffers too (not
       yet run), and rev B's first round moves them back by place
       (the trial round on r13: ``rst_n`` +0.138 ns at 12.7 ns in sign-off,
       from -0.261 ns; the core reset's distribution to
       ``u_fragmenter/beat_bytes[3]`` +0.136 ns, within 0.3 ns). Moving
       the port buffers in placement overflowed global routing (r14,
       withdrawn); the rev A ECO stage moves them back by place instead.
       r16: sign-off passes setup at 13.2 ns, and at 12.7 ns gives
       +0.139 ns at ss, the core reset's distribution to
       ``u_fragmenter/beat_bytes[3]`` through 35 repeaters, still within
       0.3 ns. r18, with the register file placed at the east edge: the
       register read (``u_axil_slave/rd_addr`` to ``u_regfile/rd_err``)
       failed 13.2 ns by 0.144 ns in sign-off. The RTL already gives it
       three clk periods (the slave takes the answer two ``axil_clk``
       edges after it loads ``rd_addr``), so no RTL change: the
       constraints now carry that multicycle path, with a proof that the
       slave holds ``rd_addr`` through the edge before each edge that takes
       the answer (``make check-read-hold``, seen to fail on a slave that
       loads ``rd_addr`` as the read starts). r19, with it: sign-off passes
       13.2 ns (+0.0496 ns); on the flow's routed database at 12.7 ns the
       CRC's answer to ``u_fragmenter/wr_data`` fails by 0.451 ns (26
       repeaters across the die: the CRC east of the SRAM columns, the
       ``wr_data`` registers at the write channel's west end) and the core
       reset's path to ``beat_bytes[3]`` lies +0.038 ns from failing. Fixed
       at the cause in placement (``wr_data`` held beside the CRC at global
       placement, run r20: +0.493 ns at 12.7 ns after placement, the CRC's
       paths no longer among the worst); no RTL change. r20's routed
       database (the flow's, before the ECO stage) at 12.7 ns: +0.127 ns
       at ss, only ``rad_ready`` to ``tdm_ready`` within 0.3 ns (the
       CRC's answer and the core reset no longer); r20's sign-off was lost
       with its machine. r21 (RTL of commit ``2c9f8c3``, same placement
       fix): rev A at 12.7 ns +0.144 ns at ss by the rev B rounds' timing,
       and rev B's sign-off at 12.7 ns passes setup with +0.144 ns at ss;
       closed for setup, with no RTL change
   * - R4-7
     - Cell area grew from 0.269 mm2 at synthesis to 0.444 mm2 routed (+65%).
     - medium
     - Accounted by cause in the run record "Cell area by cause" in
       ``runs/``: scan flops 19%,
       resizing 19%, repair buffers 41%, clock trees 13%, diodes 4%, hold
       buffers 3%. Repair's repeater chains look twice as dense as the
       placement estimate needs, but the routed wires gave 2,485 transition
       misses where the estimate gave 501, so none was removed.
     - ``scripts/area_account.tcl`` on r07; on r08 it stops on a repair
       buffer that hold repair resized to a delay cell, a class it lacks
       (classes added since). r13: 0.503 mm2 of cells in sign-off (r12
       0.475 mm2), the rise from the tree's 155 fan-out buffers and the
       repair at a 30% margin on fresh routes, which took the flow's
       transitions from 911 to 299 pins; accounted by class on r13's rev
       A database (+87%: long-wire buffers 29%, resizing 25%, scan 14%,
       transition buffers 8.5%, clock trees 15%, hold 3%), in the same
       record; r16's rev A: 51,939 cells, 0.505 mm2 (+87.6%), by the same
       classes
   * - R4-8
     - The routed picture showed only fill.
     - low
     - The picture skips metal fill and fill, decap and tap cells, outlines
       and labels the macros and draws the grid light.
     - ``runs/final.png`` of r08 (fill hidden)
