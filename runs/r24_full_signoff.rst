The full sign-off from a clean checkout: run r24
===============================================

Run r23 reused r21's synthesis, flow and rev A ECO stage from one build
folder. Run r24 is the one ``make signoff`` that the requirements ask
for: every level rebuilt from a clean checkout to GDS, the ECOs included,
then the whole sign-off of both revisions and every own check.

What was run
------------

A fresh clone of commit ``c09fcfc`` (RTL of commit ``2c9f8c3``, flow and
ECO scripts of commit ``16942fb``), with ``build/`` a link to an empty
folder, and ``make signoff`` in it. The flow stages and the ECO rounds ran
on twelve threads, sign-off on eight.

The run started on 2026-12-24 at 02:33 UTC. It built the SRAM views,
synthesis and the floorplan (02:35), and was stopped with the session
during global placement. The same ``make signoff``, started again in the
same build folder at 03:25, kept synthesis and the floorplan by their keys
(their inputs' content unchanged), cleared placement and rebuilt everything
from there. It ended at 07:35 with exit status 0.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - time
   * - placement (global, resizing, detailed)
     - 03:32
     - 7 minutes
   * - clock trees
     - 03:38
     - 6 minutes
   * - global route
     - 04:04
     - 26 minutes
   * - detailed route
     - 04:38
     - 34 minutes
   * - fill, report, GDS
     - 04:42
     - 4 minutes
   * - rev A ECO stage
     - 05:15
     - 33 minutes
   * - four clean-up rounds
     - 06:12
     - 57 minutes
   * - rev B rounds
     - 06:20
     - 8 minutes
   * - hand-off views, both revisions
     - 06:26
     - 6 minutes
   * - sign-off of rev A, then of rev B, then the own checks
     - 07:35
     - 69 minutes

Repeatability
-------------

Each database equals run r23's, which was built in another folder from the
same inputs on the same thread counts:

- the clock-tree database ``4_1_cts.odb`` has the same SHA-1 as r21's
  (``a95b14c0e2f4949b278f...``), and the ECO stage and the four clean-up
  rounds printed r23's counts and slacks line for line (27, 13, 1, 0 and 0
  pins over the transition limit; setup +0.516 ns at ss and hold +0.057 ns
  at ff after the last round; 50,793 instances);
- rev A's final database ``build/mistley_frm/final.odb`` has the same
  SHA-1 as r23's (``7daf7354e2924fd3...``);
- rev A's and rev B's GDS have the same length as r23's (194,987,234
  bytes), and of the bytes that differ, 6 lie in the library header
  (BGNLIB) and 2,850 in structure headers (BGNSTR), which hold the dates
  of writing; no other record differs.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS mistley_frm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS mistley_frm_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone stood outside the project's working area, so sign-off found no
locked limits beside it and ``lock`` was not applicable there; ``signoff
lock`` in the working checkout gave ``LOCK PASS``, and the release runs
below compare them too. The figures equal r23's to the last digit:

.. list-table::
   :header-rows: 1

   * - figure
     - rev A at 13.2 ns
     - rev B at 12.7 ns
   * - setup at ss (func)
     - +0.427 ns
     - +0.137 ns
   * - hold at ff
     - +0.053 ns
     - +0.053 ns
   * - port skew (worst clock)
     - 0.564 ns (``axil_clk``, limit 0.792)
     - 0.564 ns
   * - worst register clock pin at tt
     - 110 ps
     - 110 ps
   * - power (SRAMs, estimates)
     - 141.6 mW (85.5 mW)
     - 145.3 mW (87.0 mW)
   * - static IR drop
     - 0.046% (0.83 mV)
     - 0.047% (0.84 mV)
   * - instances touched by the rev B rounds
     - 
     - 0 of 50,793

Own checks
----------

Every own check passed in the same run:

.. code-block:: text

    signoff: check-xprop passed
    signoff: check-latency passed
    signoff: check-floorplan passed
    signoff: check-scan passed
    signoff: check-clocks passed
    signoff: routed-timing passed
    signoff: check-eco-touched passed
    signoff: check-frozen-layout passed
    signoff: check-read-hold passed

With SIGNOFF PASS at the level and every own check passing in one such
run, the design is signed off in both revisions.

Release
-------

The release bars were then applied to r24's databases from the working
checkout at commit ``1424171`` (documents changed since ``c09fcfc``, no
input of the flow or of sign-off), each revision on seven threads:
``signoff run signoff/mistley_frm.toml --release`` and ``signoff run
signoff/mistley_frm_revb.toml --release``. Nothing is open in
``signoff/pending``, and ``record`` held each figure to the one that r23
wrote to ``runs/signoff.csv``:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mistley_frm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS mistley_frm_revb: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views of r24 equal r23's too: the LEF, both netlists, the
Liberty models and the constraints of both revisions are byte for byte the
same, the SPEF files differ only in their ``*DATE`` line, and the GDS only
in the dates of its header records.

No layout picture was drawn again, since nothing in this run was new to the
design: ``runs/final.png`` is r23's, whose database r24 equals.
