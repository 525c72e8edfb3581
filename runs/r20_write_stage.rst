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

The detailed route, ``make final`` and sign-off had not run when this
record was written.
