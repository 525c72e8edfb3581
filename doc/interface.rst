Mistley-FRM interface
=====================

This page gives what you see at the ports and registers of ``mistley_frm``.
The function behind them is described in :doc:`specification`.

Every interface port is registered inside the block, in both directions, and
no path runs combinationally from an input to an output. Every input is
specified against a ``sky130_fd_sc_hd__buf_4`` driver, and every output
drives 20 fF.

Ports
-----

Budgets are the share of the port's clock period that the outside uses,
counted from the mean clock arrival at the block's registers. Minimum delays
are 0 ns.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - edge
   * - ``clk``
     - in
     - 1
     -
     -
     - south
   * - ``axil_clk``
     - in
     - 1
     -
     -
     - south
   * - ``rst_n``
     - in
     - 1
     - clk
     - 50%
     - south
   * - ``axil_rst_n``
     - in
     - 1
     - axil_clk
     - 50%
     - south
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk
     - 50%
     - south
   * - ``scan_in``
     - in
     - 8
     - clk, axil_clk
     - 50% of 50 ns in ``shift``
     - south
   * - ``scan_out``
     - out
     - 8
     - clk, axil_clk
     - 50% of 50 ns in ``shift``
     - south
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - clk
     - 40%
     - west
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - 40%
     - west
   * - ``s_axis_tkeep``
     - in
     - 8
     - clk
     - 40%
     - west
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - 40%
     - west
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - 40%
     - west
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - axil_clk
     - 45%
     - west
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - axil_clk
     - 45%
     - west
   * - ``s_axil_wdata``
     - in
     - 32
     - axil_clk
     - 45%
     - west
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil_clk
     - 45%
     - west
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - axil_clk
     - 45%
     - west
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - axil_clk
     - 45%
     - west
   * - ``s_axil_rdata``
     - out
     - 32
     - axil_clk
     - 45%
     - west
   * - ``tdm_valid``
     - in
     - 1
     - clk
     - 40%
     - north
   * - ``tdm_data``
     - in
     - 32
     - clk
     - 40%
     - north
   * - ``tdm_channel``
     - in
     - 5
     - clk
     - 40%
     - north
   * - ``tdm_word``
     - in
     - 3
     - clk
     - 40%
     - north
   * - ``tdm_ready``
     - out
     - 1
     - clk
     - 40%
     - north
   * - ``rad_valid``, ``rad_sof``
     - out
     - 1
     - clk
     - 50%
     - east
   * - ``rad_data``
     - out
     - 32
     - clk
     - 50%
     - east
   * - ``rad_profile``
     - out
     - 4
     - clk
     - 50%
     - east
   * - ``rad_ready``
     - in
     - 1
     - clk
     - 50%
     - east
   * - ``acm_req``
     - in
     - 1
     - clk
     - 55%
     - east
   * - ``acm_req_profile``
     - in
     - 4
     - clk
     - 55%
     - east
   * - ``acm_ack``
     - out
     - 1
     - clk
     - 55%
     - east
   * - ``acm_ack_frame``
     - out
     - 16
     - clk
     - 55%
     - east

Handshakes
----------

The packet, TDM and radio ports are valid/ready streams: a transfer happens in
each cycle in which both are high. The block's ready outputs come from
registers, so a ready can rise or fall whatever the valid does. The block never
lowers ``rad_valid`` before a transfer and never changes ``rad_data`` or
``rad_sof`` while it waits, with one exception: a waiting frame header gets the
newest acknowledged profile in bits 19:16 and in ``rad_profile``. Sample both on
the transfer. On words other than a header, ``rad_profile`` shows the profile of the frame
that the word belongs to.

``acm_req`` and ``acm_ack`` are single-cycle strobes. ``acm_ack`` follows its
request by exactly three cycles.

The AXI4-Lite port follows AMBA AXI4-Lite with 12-bit byte addresses and 32-bit
data, without ``AWPROT`` and ``ARPROT``. It takes one write and one read at a
time. Responses are ``OKAY`` (``2'b00``) or ``SLVERR`` (``2'b10``).

Register map
------------

Addresses are byte addresses and must be word aligned. Reset values apply after
a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4D465201``
     - block identifier
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x00000001``
     - bit 0 ``PKT_EN``: packets are accepted when set, and dropped at their
       first beat when clear
   * - ``0x008``
     - ``CLASS_MAP``
     - RW
     - ``0x00FAC688``
     - bits ``3u+2:3u`` give the class of ``tuser`` value ``u``; the reset
       value maps every ``u`` to itself
   * - ``0x00C``
     - ``STATUS``
     - RO
     - ``0x00000000``
     - bits 3:0 active profile (of the last header transferred), bits 7:4
       profile that the next header will carry, bits 31:16 number of the last header
       transferred; the three fields describe one and the same cycle
   * - ``0x010``
     - ``TDM_UNDERRUNS``
     - RO
     - 0
     - channel frames sent with fill
   * - ``0x014``
     - ``TDM_SLIPS``
     - RO
     - 0
     - complete containers replaced before they were sent
   * - ``0x018``
     - ``TDM_ERRORS``
     - RO
     - 0
     - TDM words out of order, or discarded after one
   * - ``0x100 + 0x40p``
     - ``FRAME_WORDS[p]``
     - RW
     - 9469
     - bits 13:0, frame length of profile ``p`` (0 to 15); a value below 258
       is stored as 258
   * - ``0x104 + 0x40p + 4c``
     - ``WEIGHT[p][c]``
     - RW
     - 128
     - bits 9:0, deficit round robin weight of class ``c`` in profile ``p``,
       in words
   * - ``0x800 + 0x20c + 8k``
     - counter ``k`` of class ``c``, low word
     - RO
     - 0
     - bits 31:0; the read also copies bits 47:32 into the snapshot
   * - ``0x804 + 0x20c + 8k``
     - counter ``k`` of class ``c``, high word
     - RO
     - 0
     - the snapshot: bits 47:32 of the counter whose low word was read last

Counters ``k`` are 0 packets, 1 bytes, 2 drops and 3 fragments. Unused bits
read as 0. Weights and counters exist only for classes below ``NUM_CLASSES``.

An access to any other address, to an unaligned address, a write to a
read-only register, or a write whose ``WSTRB`` is not ``4'hF``, gets
``SLVERR`` and changes nothing. Such a read returns 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read pending in the same cycle
     - the write is applied first, and the read returns the written value
   * - a write and its write response
     - the write takes effect before its write response is given, one
       ``clk`` cycle before ``s_axil_bvalid`` rises
   * - a transfer at a port and the counter that counts it
     - a packet, byte or drop counter counts its event at most 4 cycles
       after the transfer that causes it (a first beat held by rule 4: 3
       cycles after the decision); a fragment counter and
       ``TDM_UNDERRUNS`` have counted by the cycle before the header word
       concerned transfers; ``TDM_SLIPS`` and ``TDM_ERRORS`` count 3 cycles
       after the word is written, which is 2 cycles after it is taken, or,
       if that is later, the cycle after the word taken before it is
       written (a word that waits for its slot is written in the cycle
       after that slot is read)
   * - a counter increment in the cycle of a low-word read
     - the read returns the value before the increment, and the snapshot
       matches it
   * - two low-word reads, then a high-word read
     - the high word belongs to the second
   * - a write to ``WEIGHT`` of the active profile
     - the scheduler uses the new weight from the next cycle
   * - a write to ``FRAME_WORDS`` of the active profile
     - takes effect at the next header bound to that profile
   * - a capacity request and a header transfer in the cycles around the
       acknowledge
     - the header carries the new profile if it transfers in the acknowledge
       cycle or later, and ``acm_ack_frame`` names it
   * - two requests acknowledged before the next header transfers
     - the second replaces the first, and both acknowledges name that header
   * - a request for the profile of the last header transferred before its
       acknowledge
     - acknowledged, with no change at the named frame
   * - a TDM container completing while a header waits at the pins
     - cannot happen: ``tdm_ready`` is low from before the header is issued
       until it transfers, and the container leaves in the frame after it
   * - a TDM word for a buffer that is latched and not read yet
     - the word waits inside the block until that slot is read; up to two
       more words are taken behind it, then ``tdm_ready`` stays low until the
       slot is read
   * - a packet's first beat when its class region is short of room
     - dropped if another class has a fragment waiting or the class weight
       is 0, otherwise held until the room is there
   * - a beat of an accepted packet meeting a full class region
     - ``s_axis_tready`` falls until a beat of room frees up
   * - a beat of an accepted packet meeting a full region or descriptor
       queue of a class whose weight is 0, at the first beat or since
     - ``s_axis_tready`` falls; the class is served once in each round, as
       if its weight were 67, until the packet's last beat is written, so the
       packet enters whole and the ingress of the other classes goes on; its
       tail leaves when the class has weight again

Reset behaviour at the ports
----------------------------

While the core is in reset, ``s_axis_tready``, ``tdm_ready``, ``rad_valid`` and
``acm_ack`` are low, and ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are low. While the AXI4-Lite domain is in reset, its outputs
are low. A reset reaches a domain two of its clock cycles after the reset pin
falls and leaves it two cycles after the pin rises. In the first cycle after
that, every port works normally. ``rad_valid`` first rises five cycles later,
with the header of frame 0.

Integration
-----------

- Drive ``axil_clk`` from the chip clock unit as ``clk`` divided by two, rising
  with every other ``clk`` edge, with no other phase.
- Keep both clocks running while either reset is low.
- Tie ``scan_en`` and ``test_mode`` low in functional operation.
- The TDM mapper needs a buffer of at least 260 words for the time that
  ``tdm_ready`` is low.
- The switch must tolerate ``s_axis_tready`` low while a class region drains,
  and count drops in the block's counters, not its own.
