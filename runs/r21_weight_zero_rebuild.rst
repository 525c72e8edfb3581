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

Running when this record was written.
