// Packet fragmenter

module frm_fragmenter #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                          clk,
    input  logic                          rst,

    // Packet ingress pins
    input  logic                          s_axis_tvalid,
    output logic                          s_axis_tready,
    input  logic [63:0]                   s_axis_tdata,
    input  logic [7:0]                    s_axis_tkeep,
    input  logic                          s_axis_tlast,
    input  logic [2:0]                    s_axis_tuser,

    // Configuration
    input  logic                          pkt_en,
    input  logic [23:0]                   class_map,
    input  logic [NUM_CLASSES-1:0][9:0]   weight,

    // Queue manager
    output logic                          wr_valid,
    output logic [2:0]                    wr_class,
    output logic [63:0]                   wr_data,
    output logic                          commit_valid,
    output logic [2:0]                    commit_class,
    output logic [5:0]                    commit_beats,
    output logic                          commit_sop,
    output logic                          commit_eop,
    output logic [2:0]                    commit_last_bytes,
    input  logic [NUM_CLASSES-1:0][9:0]   free_beats,
    input  logic [NUM_CLASSES-1:0][4:0]   desc_free,
    input  logic [NUM_CLASSES-1:0]        backlogged,

    // Scheduler
    output logic [NUM_CLASSES-1:0]        drain,

    // Counter events
    output logic [NUM_CLASSES-1:0]        cnt_pkt,
    output logic [NUM_CLASSES-1:0][3:0]   cnt_bytes,
    output logic [NUM_CLASSES-1:0]        cnt_drop
);

    localparam int PACKET_BEATS = 192;
    localparam int PACKET_DESCRIPTORS = 6;
    localparam int FRAGMENT_BEATS = 32;

    // Room margins against the lagging free counts
    // A room flag misses the writes of the last two cycles. The input register, the beat at
    // the pins, the beat that this ready lets in and the trailer can still follow, so six
    // beats are kept in hand. At a fragment boundary one commit can still be on its way.
    localparam int BEAT_MARGIN = 6;
    localparam int DESCRIPTOR_MARGIN = 2;

    // Input register
    logic                         in_valid;
    logic                         in_first;
    logic [63:0]                  in_data;
    logic [7:0]                   in_keep;
    logic                         in_last;
    logic [2:0]                   in_user;

    // Packet state
    logic                         pin_open;
    logic [4:0]                   pin_count;
    logic                         accepting;
    logic                         drop_uncounted;
    logic [2:0]                   packet_class;
    logic [4:0]                   fragment_count;
    logic                         first_fragment;
    logic [5:0]                   trailer_beats;
    logic                         trailer_sop;
    logic [2:0]                   trailer_last_bytes;

    // Room flags per class
    logic [NUM_CLASSES-1:0]       packet_room;
    logic [NUM_CLASSES-1:0]       beat_room;
    logic [NUM_CLASSES-1:0]       fragment_room;
    logic [NUM_CLASSES-1:0]       weight_zero;

    // Write register
    logic                         beat_valid;
    logic                         beat_first;
    logic                         beat_last;
    logic [3:0]                   beat_bytes;
    logic                         drop_event;
    logic [2:0]                   drop_class;

    logic [2:0]                   mapped_class;
    logic [2:0]                   in_class;
    logic [NUM_CLASSES-1:0]       in_class_select;
    logic [NUM_CLASSES-1:0]       packet_class_select;
    logic [NUM_CLASSES-1:0]       room_select;
    logic                         decide;
    logic                         accept_first;
    logic                         drop_first;
    logic                         wait_first;
    logic                         write_beat;
    logic                         consume;
    logic                         transfer;
    logic                         packet_continues;
    logic                         fragment_boundary;
    logic [4:0]                   pin_count_next;
    logic                         ready;
    logic                         ready_next;
    logic                         packet_room_short;
    logic [63:0]                  keep_mask;
    logic [3:0]                   in_bytes;
    logic [5:0]                   fragment_beats;
    logic                         fragment_full;
    logic                         fragment_sop;
    logic                         crc_valid;
    logic [31:0]                  crc_value;

    // Register the pins
    // The input register loads whenever ready is high, because ready is only high when
    // the register is empty or its beat leaves in this cycle.
    assign transfer = s_axis_tvalid && s_axis_tready;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_keep <= 8'd0;
            in_last <= 1'b0;
            in_user <= 3'd0;
        end else begin
            in_valid <= transfer || (in_valid && !consume);
            if (s_axis_tready) begin
                in_first <= !pin_open;
                in_keep <= s_axis_tkeep;
                in_last <= s_axis_tlast;
                in_user <= s_axis_tuser;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_axis_tready) begin
            in_data <= s_axis_tdata;
        end
    end

    // Follow packet boundaries at the pins
    // After a core reset the pins count as inside a packet, so beats up to the next
    // tlast are discarded as the tail of a packet cut by the reset.
    assign pin_count_next = !transfer ? pin_count : pin_open ? pin_count + 5'd1 : 5'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            pin_open <= 1'b1;
            pin_count <= 5'd0;
        end else begin
            if (transfer) begin
                pin_open <= !s_axis_tlast;
            end
            pin_count <= pin_count_next;
        end
    end

    // Map the beat to its class
    assign mapped_class = class_map[3 * in_user +: 3];

    if (NUM_CLASSES == 8) begin : g_full_map
        assign in_class = mapped_class;
    end else begin : g_clamped_map
        assign in_class = (mapped_class > 3'(NUM_CLASSES - 1)) ? 3'(NUM_CLASSES - 1) : mapped_class;
    end

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class_select
        assign in_class_select[c] = in_class == 3'(c);
        assign packet_class_select[c] = packet_class == 3'(c);
    end

    // Register the room of each class
    always_ff @(posedge clk) begin
        if (rst) begin
            packet_room <= '0;
            beat_room <= '0;
            fragment_room <= '0;
            weight_zero <= '0;
        end else begin
            for (int c = 0; c < NUM_CLASSES; c++) begin
                packet_room[c] <= free_beats[c] >= 10'(PACKET_BEATS)
                                  && desc_free[c] >= 5'(PACKET_DESCRIPTORS);
                beat_room[c] <= free_beats[c] >= 10'(BEAT_MARGIN);
                fragment_room[c] <= desc_free[c] >= 5'(DESCRIPTOR_MARGIN);
                weight_zero[c] <= weight[c] == 10'd0;
            end
        end
    end

    // Decide at the first beat of a packet
    assign decide = in_valid && in_first;
    assign accept_first = pkt_en && |(packet_room & in_class_select);
    assign drop_first = !accept_first
                        && (!pkt_en || |(backlogged & ~in_class_select) || |(weight_zero & in_class_select));
    assign wait_first = !accept_first && !drop_first;

    assign consume = in_valid && !(in_first && wait_first);
    assign write_beat = in_valid && (in_first ? accept_first : accepting);

    always_ff @(posedge clk) begin
        if (rst) begin
            accepting <= 1'b0;
            drop_uncounted <= 1'b1;
            packet_class <= 3'd0;
            drop_event <= 1'b0;
            drop_class <= 3'd0;
        end else begin
            if (decide) begin
                accepting <= accept_first;
                packet_class <= in_class;
            end
            if (in_valid) begin
                drop_uncounted <= 1'b0;
            end
            drop_event <= in_valid && (in_first ? drop_first : !accepting && drop_uncounted);
            drop_class <= in_class;
        end
    end

    // Compute the ready for the next cycle
    // Ready falls for one cycle after a first beat while it is decided, and for two
    // cycles after the last beat of an accepted packet so that the trailer has the write
    // register to itself.
    assign packet_continues = decide ? accept_first && !in_last
                                     : pin_open && accepting && !(transfer && s_axis_tlast);
    assign fragment_boundary = pin_count_next == 5'd0;
    assign room_select = decide ? in_class_select : packet_class_select;

    always_comb begin
        if (transfer && !pin_open) begin
            ready_next = 1'b0;
        end else if (decide && wait_first) begin
            ready_next = 1'b0;
        end else if (transfer && s_axis_tlast && accepting) begin
            ready_next = 1'b0;
        end else if (in_valid && in_last && (in_first ? accept_first : accepting)) begin
            ready_next = 1'b0;
        end else if (packet_continues) begin
            ready_next = |(beat_room & room_select) && (!fragment_boundary || |(fragment_room & room_select));
        end else begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    // Ask the scheduler to drain a class of weight 0 that an entering packet waits on
    // The scheduler never serves a class of weight 0 on its own, so its region and queue
    // would stay full, and the packet with every packet behind it at the pins would wait
    // for good. The flag is set whenever the class lacks room inside an accepted packet;
    // a cycle of it more than needed only serves the class one fragment early.
    assign packet_room_short = !(|(beat_room & packet_class_select)
                                 && (!fragment_boundary || |(fragment_room & packet_class_select)));

    always_ff @(posedge clk) begin
        if (rst) begin
            drain <= '0;
        end else begin
            drain <= packet_class_select & weight_zero
                     & {NUM_CLASSES{accepting && pin_open && !decide && packet_room_short}};
        end
    end

    // Hold ready low from the first reset cycle
    // The ready flop clears only at the end of that cycle, and a beat taken in it would be
    // lost without a drop count.
    assign s_axis_tready = ready && !rst;

    // Zero the unkept bytes
    for (genvar b = 0; b < 8; b++) begin : g_keep
        assign keep_mask[8*b +: 8] = {8{in_keep[b]}};
    end

    assign in_bytes = 4'($countones(in_keep));

    // Count data beats into fragments of 32
    assign fragment_beats = (in_first ? 6'd0 : {1'b0, fragment_count}) + 6'd1;
    assign fragment_full = fragment_beats == 6'(FRAGMENT_BEATS);
    assign fragment_sop = in_first || first_fragment;

    always_ff @(posedge clk) begin
        if (rst) begin
            fragment_count <= 5'd0;
            first_fragment <= 1'b0;
            trailer_beats <= 6'd0;
            trailer_sop <= 1'b0;
            trailer_last_bytes <= 3'd0;
        end else if (write_beat) begin
            fragment_count <= fragment_full ? 5'd0 : fragment_beats[4:0];
            first_fragment <= fragment_sop && !fragment_full;
            if (in_last) begin
                trailer_beats <= fragment_beats + 6'd1;
                trailer_sop <= fragment_sop;
                trailer_last_bytes <= in_bytes[2:0];
            end
        end
    end

    // Load the write register with a data beat or the trailer
    always_ff @(posedge clk) begin
        if (rst) begin
            wr_valid <= 1'b0;
            wr_class <= 3'd0;
            commit_valid <= 1'b0;
            commit_beats <= 6'd0;
            commit_sop <= 1'b0;
            commit_eop <= 1'b0;
            commit_last_bytes <= 3'd0;
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_bytes <= 4'd0;
        end else if (crc_valid) begin
            wr_valid <= 1'b1;
            wr_class <= packet_class;
            commit_valid <= 1'b1;
            commit_beats <= trailer_beats;
            commit_sop <= trailer_sop;
            commit_eop <= 1'b1;
            commit_last_bytes <= trailer_last_bytes;
            beat_valid <= 1'b0;
            beat_first <= 1'b0;
            beat_last <= 1'b0;
            beat_bytes <= 4'd0;
        end else begin
            wr_valid <= write_beat;
            wr_class <= decide ? in_class : packet_class;
            commit_valid <= write_beat && fragment_full && !in_last;
            commit_beats <= 6'(FRAGMENT_BEATS);
            commit_sop <= fragment_sop;
            commit_eop <= 1'b0;
            commit_last_bytes <= 3'd0;
            beat_valid <= write_beat;
            beat_first <= in_first;
            beat_last <= in_last;
            beat_bytes <= in_bytes;
        end
    end

    always_ff @(posedge clk) begin
        if (crc_valid) begin
            wr_data <= {32'd0, crc_value};
        end else begin
            wr_data <= in_data & keep_mask;
        end
    end

    assign commit_class = wr_class;

    // Take the FCS over the written data beats
    frm_crc32_64 u_crc (
        .clk             (clk),
        .rst             (rst),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_last       (beat_last),
        .beat_last_bytes (beat_bytes[2:0]),
        .beat_data       (wr_data),
        .crc_valid       (crc_valid),
        .crc_value       (crc_value)
    );

    // Count packets, bytes and drops per class
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_count
        assign cnt_pkt[c] = beat_valid && beat_last && wr_class == 3'(c);
        assign cnt_bytes[c] = (beat_valid && wr_class == 3'(c)) ? beat_bytes : 4'd0;
        assign cnt_drop[c] = drop_event && drop_class == 3'(c);
    end

endmodule
