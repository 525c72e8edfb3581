Clock domains kept, and the read answer's multicycle path: run r19
==================================================================

Run r19 builds the flow of commits ``0ac37d0`` and ``2da9485`` (run r18's
placement with the fixes that r18's sign-off called for: register moves
between clock leaves keep each register's clock domain, at most four
moves onto a leaf, the read answer's multicycle path in the constraints)
from an empty build folder, on twelve threads, by ``make route`` and then
``make final``. It was still running when this record was written: the
figures below are the stages it had finished.

Up to global routing
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r19
     - r18 (same placement settings)
   * - placement, setup WNS at 12.7 ns (ss)
     - +0.348 ns, 0 failing
     - +0.348 ns, 0 failing
   * - clock trees, setup WNS at 12.7 ns (ss)
     - +0.032 ns (``u_fragmenter/u_crc/crc_state[25]`` to
       ``u_fragmenter/wr_data[28]``)
     - +0.009 ns (the register read, now three clk periods)
   * - port registers moved at the clock-tree stage
     - 45 over five passes, worst 0.309 ns from the mean at the end
     - 4 passes, worst 0.223 ns from the mean (moves across clock gates
       allowed)
   * - global route: overflow of the first route and of each pass's route
     - 0, 0, 0
     - 0, 0, 0
   * - pins over the transition limit before pass 1, before pass 2, after
     - 37, 28, 22
     - 48, 21, 27
   * - global route's repair passes
     - 38 minutes
     - 27 minutes

The detailed route, ``make final`` (rev A ECO stage and its clean-up
round) and sign-off had not run when this record was written.
