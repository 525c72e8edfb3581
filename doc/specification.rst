Mistley-FRM specification
=========================

Mistley-FRM is the transmit framer of a hybrid packet/TDM microwave backhaul
modem. It takes Ethernet packets in up to eight traffic classes from the
switch and 32 E1/T1 channels from the TDM mapper, and builds 125 us radio
frames for the LDPC encoder at one 32-bit word per clock. The frame capacity
follows one of 16 modulation profiles, and the ACM controller changes the
profile without losing a fragment.

The block is one flat level, ``mistley_frm``, in sky130hd. It is signed off at
13.2 ns (75.8 MHz, rev A) and raised to 12.7 ns (78.7 MHz, rev B) by timing ECO
on the routed rev A database. The ports and registers are given in
:doc:`interface`, the floorplan and clocking in :doc:`implementation`.

Normal operation
----------------

After reset the block sends frames of profile 0 without pause. While
``rad_ready`` is high, ``rad_valid`` is high in every cycle, so the radio paces
the frames. Each frame has a header word, a TDM block of 256 words and a
fragment area that fills the rest of the profile's ``FRAME_WORDS``. Packets
enter on the AXI4-Stream port, are cut into fragments of their class, and wait
in their class region of the packet buffer until the class scheduler grants
them. The fragment area is one continuous stream of fragments and idle words
across frames: a fragment that meets the end of a frame continues at the first
word of the next frame's fragment area.

You configure the profiles, class weights and class map over AXI4-Lite, and
read the counters there. The ACM controller selects the profile with a
capacity request, and the block acknowledges it within 4 cycles and names the
frame that first carries it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``NUM_CLASSES``
     - 4 to 8
     - traffic classes built. The chosen value is recorded in the README.

Class regions hold ``REGION_BEATS = floor(2048 / NUM_CLASSES)`` beats of 64
bits: 256 at eight classes, 292 at seven, 341 at six, 409 at five and 512 at
four. Class ``c`` owns buffer beats ``c * REGION_BEATS`` up to
``(c + 1) * REGION_BEATS - 1``.

Frame format
------------

A frame of profile ``p`` has ``FRAME_WORDS[p]`` words, numbered from 0.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - frame header, with ``rad_sof`` high
   * - 1 to 256
     - TDM block: channel ``c``, container word ``w`` at word ``1 + 8c + w``
   * - 257 to ``FRAME_WORDS[p] - 1``
     - fragment area: fragments and idle words

Frame header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - ``8'hA5`` (frame sync)
   * - 23:20
     - 0
   * - 19:16
     - profile of this frame, equal to ``rad_profile`` at the transfer
   * - 15:0
     - frame number, 0 for the first frame after a core reset, then
       incremented by one for each frame, modulo 65536

A TDM slot whose channel has no new container carries the fill word
``32'hFFFF_FFFF`` (all ones, as an E1 alarm indication signal). An idle word in
the fragment area is ``32'h0000_0000``.

At 13.2 ns a 125 us frame holds at most 9,469 words, and at 12.7 ns 9,842.
``FRAME_WORDS`` is 14 bits wide. A value written below 258 is stored as 258,
which gives a frame of header, TDM block and one fragment-area word.

Fragments
---------

The fragmenter cuts each packet into fragments of at most 32 data beats (256
bytes). After the last data beat of a packet it appends one trailer beat that
holds the packet's FCS, and the trailer belongs to the packet's last fragment,
which can therefore hold 33 beats. A fragment on the wire is one header word
followed by its beats, each beat as two words: bits 31:0 first, then bits
63:32. A fragment of ``N`` beats takes ``1 + 2N`` words.

Fragment header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:30
     - ``2'b10``
   * - 29
     - SOP: first fragment of a packet
   * - 28
     - EOP: last fragment of a packet, ending with the trailer beat
   * - 27:25
     - class
   * - 24:13
     - sequence number of the fragment in its class, from 0 after a core
       reset, modulo 4096
   * - 12:7
     - ``N``, beats in this fragment, 1 to 33
   * - 6:4
     - with EOP, the bytes kept in the last data beat (1 to 7, or 0 for 8);
       0 without EOP
   * - 3:0
     - 0

Packet bytes keep their order: byte 0 of a beat is ``tdata[7:0]``. Bytes that
``tkeep`` does not mark are sent as zero. The trailer beat is
``{32'h0, FCS}``, so the FCS word directly follows the last data words.

The FCS is the Ethernet CRC-32 over the packet's kept bytes in order:
reflected polynomial ``32'hEDB88320``, initial value ``32'hFFFF_FFFF`` and the
result inverted. Its least significant byte is the first byte of the trailer.

Packet ingress
--------------

``s_axis_tuser`` is the switch's class. The class map turns it into a class:
``class = min(CLASS_MAP[tuser], NUM_CLASSES - 1)``. Every beat but the last
carries ``tkeep = 8'hFF``, and the last carries a run of ones from bit 0.
Other ``tkeep`` patterns are outside the interface.

At a packet's first beat the block decides, in this order:

#. ``CONTROL.PKT_EN`` is 0: the packet is dropped.
#. The class region has at least 192 free beats and the class's descriptor
   queue (16 entries, one per fragment) at least 6 free entries, which is
   room for a standard 1,518-byte packet: the packet is accepted.
#. Another class has a fragment waiting, or the class's weight in the active
   profile is 0: the packet is dropped.
#. Otherwise the first beat waits inside the block with ``s_axis_tready``
   low, and the decision, with ``CLASS_MAP`` and ``PKT_EN`` as they are then,
   is taken again in the next cycle.

The free counts of rule 2 miss up to 1 beat and 1 descriptor entry written in
the last cycles, and count as free up to 11 beats, and the entries of up to 7
fragments, that are fetched but have not yet left at ``rad_data``; a decision
within that many beats or entries of the bound may go either way.

A dropped packet is taken in whole, beat by beat with ``s_axis_tready`` high,
and counted once in its class's drop counter. Rule 3 keeps one full class from
holding up the others, so the weights hold under overload (a full bulk class
loses packets, and never blocks an urgent one). Rule 4 keeps a single busy
class, such as back-to-back packets of one class with the radio otherwise
idle, from losing any.

Inside an accepted packet, ``s_axis_tready`` is low while the class region
lacks room for the next beat, or at a fragment boundary while its descriptor
queue is full. A jumbo packet of 9,000 bytes therefore passes the region
while its head leaves on the radio. The packet is never cut. This holds in a
class of weight 0 too, whether the weight was 0 at the first beat or fell to
0 by a ``WEIGHT`` write or a capacity change while the packet enters: while
the packet waits for room, the scheduler serves the class (see Class
scheduler), so the packet enters whole and the packets behind it follow. After the last
beat ``s_axis_tready`` may be low for up to two cycles while the trailer is
written.

Each fragment is committed to the scheduler when its last beat is written, so
a packet leaves while its tail still arrives.

Class scheduler
---------------

The scheduler is a deficit round robin over the classes that have a fragment
waiting. The cost of a fragment is its length on the wire, ``1 + 2N`` words.
Each class has a deficit counter and its weight ``WEIGHT[p][c]`` (10 bits) from
the active profile ``p``.

In each cycle in which the fetch stage asks for a fragment:

- a class is eligible when it has a fragment waiting and its deficit is at
  least the cost of its head fragment;
- the grant goes to the first eligible class at or after the round-robin
  pointer, in class order. Its deficit drops by the cost, and the pointer
  stays on it, so a class is served until its deficit runs short;
- when classes wait but none is eligible, every waiting class adds its weight
  to its deficit, and no grant is made in that cycle;
- a class with nothing waiting has its deficit cleared.

Over time, classes that stay backlogged share the fragment area in the ratio
of their weights. A class of weight 0 gains no deficit, so it is served only
while the deficit that it held before lasts, and while a packet that entered
it waits for room in it: then the class adds 67 words, the cost of the
longest fragment, in place of its weight, and is served once in each round
until the packet's last beat is written. The fragments that are then still
queued, the packet's tail among them, wait until the class has weight again,
and leave whole with their FCS.

Under overload, a class stays backlogged only while its region can hold the
next packet before the last one has left. A region takes two standard packets
at five classes or fewer. At six classes and more, a class that carries
1,500-byte packets alone empties between packets, the other classes take its
share in the meantime, and the shares drift toward equal (1.0 instead of 3.0
at eight classes, for weights 3:1). At six classes and more, shorter packets
drift too once the weights are large against what a region holds beyond the
192 beats kept free (64 beats at eight classes).

Weights take effect at once when written. ``FRAME_WORDS`` of a profile takes
effect at the next frame that is bound to that profile.

TDM channels
------------

The TDM mapper delivers 32 channels. A container is 8 words of one channel,
words 0 to 7 in order, marked by ``tdm_channel`` and ``tdm_word``. Each channel
has two container buffers, one in each TDM slot macro, a write select, the
index of the word it expects next, and a flag for a complete container that
has not been sent.

Container rules:

- A word whose index is the expected one is written to the write-select
  buffer. When word 7 is written, the container is complete: the write select
  flips, and the complete flag is set. If the flag was already set, the older
  container is replaced and a slip is counted (``TDM_SLIPS``).
- A word whose index is not the expected one breaks the container in
  progress and is counted in ``TDM_ERRORS``. A word 0 starts a new container
  at once. Any other word is discarded, and the channel waits for the next
  word 0. A core reset, a lost word or a repeated word therefore never sends a
  container that mixes two.
- Each frame header latches, for every channel, the buffer that holds its
  newest complete container and clears the complete flags. A channel whose
  flag was clear sends the fill word in all 8 slots and counts one underrun
  (``TDM_UNDERRUNS``).

A container whose word 7 is accepted before frame ``n + 1``'s header transfers
at the egress port leaves in frame ``n + 1``, at its channel's slots. To make
this hold at the ports, ``tdm_ready`` falls before the frame builder issues a
header, the words already accepted are written, the buffers are latched, and
``tdm_ready`` stays low until that header transfers.

A latched buffer is read during the TDM block. In a low-capacity profile that
block spans most of the frame (80 us at 400 words, nearly all 125 us at 258),
and a channel's next container can complete and start on the other buffer
before its slots are read. A word for a buffer that is latched and whose
slot has not been read yet in this frame waits inside the block until that
slot is read, and so do the words taken after it. The block takes up to two
more words, and then holds ``tdm_ready`` low until the slot is read. The
mapper must hold up to one
frame's words in those stalls, 256 words and a margin for the tributary clock
offset, so it needs a buffer of at least 260 words.

The slot read of a TDM word reaches the ``rad_data`` pins within 5 cycles while
``rad_ready`` stays high, since TDM words bypass the fragment prefetch.

Capacity change
---------------

``acm_req`` is high for one cycle for each request, with the profile in
``acm_req_profile``. Three cycles after the request cycle, ``acm_ack`` is high
for one cycle, with ``acm_ack_frame`` holding the frame number of the first
frame header that transfers in the acknowledge cycle or later. A request in
every cycle is acknowledged in every cycle, in order.

A header carries the profile of the newest request acknowledged in or before
the cycle in which it transfers. The frame named by an acknowledge therefore
carries the requested profile, unless a later request is acknowledged before
that frame's header transfers.

The profile of a frame is bound when its header transfers. While a header
waits at the pins with ``rad_ready`` low, the block rebuilds it and
``rad_profile`` with the newest acknowledged profile, so you must sample both
on the transfer. Rules that follow, each taken at the acknowledge cycle:

- A request acknowledged while an earlier acknowledged change waits for its
  header replaces that change, and its acknowledge names the same frame. If
  that header transfers before the acknowledge cycle, the acknowledge names
  the next header.
- A request for the profile of the last header transferred before its
  acknowledge cycle is acknowledged, and the frame it names keeps that
  profile. A pending change to another profile is withdrawn.
- A request in the last cycles before a header transfers is bound to that
  header if the header transfers in the acknowledge cycle or later, and to the
  next one otherwise. ``acm_ack_frame`` tells you which.

The fragment stream is continuous across a change, so no fragment is lost or
cut at a profile change. A frame has the length ``FRAME_WORDS`` of the profile
that its header carries at the transfer. The frame builder reads it only after
the header has transferred, so the builder and egress may hold at most 257
words (the header and TDM block) ahead of the pins.

Counters
--------

Each class has four 48-bit counters, cleared by a core reset and wrapping at
2^48.

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - packets
     - accepted packets, at their last beat
   * - bytes
     - kept bytes of accepted packets, beat by beat
   * - drops
     - dropped packets, at their first beat, and the tail of a packet
       discarded after a core reset (one count, in the class of the first
       discarded beat)
   * - fragments
     - fragments sent, when their header word leaves the frame builder

The TDM counters ``TDM_UNDERRUNS``, ``TDM_SLIPS`` and ``TDM_ERRORS`` are 32
bits wide and wrap. ``TDM_SLIPS`` and ``TDM_ERRORS`` count a word when it is
written, which waits while a word taken before it waits for its slot.

Clocks
------

``clk`` is the core clock, 13.2 ns at rev A. ``axil_clk`` is ``clk`` divided by
two in the chip clock unit, from the same source, so it rises with every other
``clk`` edge. Paths between the two clocks are timed as synchronous. The
AXI4-Lite domain holds only the bus protocol, and every register lives in the
core domain.

A register write crosses as a strobe one ``axil_clk`` cycle long, with its
address and data held for that cycle. The core turns the strobe's rising edge
into a one-cycle write pulse. A register read crosses the same way, and the
core returns the read data a fixed number of cycles later. The flops on both
sides of the crossing are reset from their own domain's synchronized reset.

Resets
------

``rst_n`` resets the core domain and ``axil_rst_n`` the AXI4-Lite domain. Both
are active low. Each passes a two-flop synchronizer in its own domain, for
assertion as well as release, and the whole domain is reset synchronously from
the synchronizer's output. Both clocks must run while a reset is applied, for
at least three cycles of ``axil_clk``. An asynchronous reset of one domain
therefore never changes, between clock edges, a signal that the other domain
samples.

A core reset alone:

- clears the packet buffer pointers and descriptor queues, the scheduler,
  the frame builder and egress, the TDM selects, flags and expected indexes,
  the counters, the profiles, class map and control to their reset values;
- holds ``s_axis_tready``, ``tdm_ready``, ``rad_valid`` and ``acm_ack`` low,
  and ignores ``acm_req``;
- makes the AXI4-Lite side hold ``s_axil_awready``, ``s_axil_wready`` and
  ``s_axil_arready`` low until the core is out of reset. A write accepted just
  before the reset is applied whole or lost, and still gets its response;
- after release, starts with frame 0 of profile 0, and ingress discards beats
  up to and including the next beat with ``s_axis_tlast``, counted as one
  drop. A packet in flight at the reset therefore never leaves with a good
  FCS. When the switch starts cleanly too, this costs its first packet.

An AXI4-Lite reset alone drops the transaction in flight. The write strobe is
cleared at a clock edge and the core ignores it while the AXI4-Lite reset is
active, so a write is never half applied or repeated. Traffic continues.

The SRAMs are not cleared by a reset. The valid flags and pointers that guard
them are.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - ``func``
     - ``clk`` 13.2 ns, ``axil_clk`` 26.4 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 50 ns (20 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Every flop is a scan flop. The AXI4-Lite flops have chains of their own, and no
chain ends on a synchronizer's first stage. ``test_mode`` forces the clock
gates open and passes ``rst_n`` and ``axil_rst_n`` around their synchronizers.
