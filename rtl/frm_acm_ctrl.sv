// Capacity change control

module frm_acm_ctrl (
    input  logic        clk,
    input  logic        rst,

    input  logic        acm_req,
    input  logic [3:0]  acm_req_profile,
    output logic        acm_ack,
    output logic [15:0] acm_ack_frame,

    input  logic        sof_xfer,
    input  logic [3:0]  bound_profile,

    output logic [3:0]  next_profile,
    output logic [3:0]  status_next_profile,
    output logic [3:0]  active_profile,
    output logic [15:0] frame_number,
    output logic [15:0] last_frame
);

    logic        request;
    logic [3:0]  request_profile;
    logic        request_committed;
    logic        header_sent;
    logic [15:0] frame_number_plus_one;
    logic [3:0]  next_profile_delayed;

    // Register the request pins
    always_ff @(posedge clk) begin
        if (rst)
            request <= 1'b0;
        else
            request <= acm_req;
    end

    always_ff @(posedge clk) begin
        request_profile <= acm_req_profile;
    end

    // Commit the newest request
    // A request replaces any pending one, and a request for the profile in use withdraws it.
    always_ff @(posedge clk) begin
        if (rst) begin
            next_profile <= 4'd0;
            request_committed <= 1'b0;
        end else begin
            if (request)
                next_profile <= request_profile;
            request_committed <= request;
        end
    end

    // Count transferred headers
    // Headers are counted a cycle after the transfer, so sof_xfer loads only a few flops.
    // bound_profile holds the profile that the header carried by then.
    assign frame_number_plus_one = frame_number + 16'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            header_sent <= 1'b0;
            frame_number <= 16'd0;
            last_frame <= 16'd0;
            active_profile <= 4'd0;
        end else begin
            header_sent <= sof_xfer;
            if (header_sent) begin
                frame_number <= frame_number_plus_one;
                last_frame <= frame_number;
                active_profile <= bound_profile;
            end
        end
    end

    // Delay the next profile for STATUS
    // A committed request binds the headers not transferred by the end of the cycle after
    // next_profile loads, so the new profile belongs to that cycle, as a header transferred
    // in it does. last_frame and active_profile take such a header two cycles later, and so
    // does this copy, so that every field of STATUS describes one cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            next_profile_delayed <= 4'd0;
            status_next_profile <= 4'd0;
        end else begin
            next_profile_delayed <= next_profile;
            status_next_profile <= next_profile_delayed;
        end
    end

    // Acknowledge three cycles after the request
    // The named header is the first one not transferred by the end of this cycle. Frames
    // are longer than two words, so at most one of header_sent and sof_xfer is set.
    always_ff @(posedge clk) begin
        if (rst) begin
            acm_ack <= 1'b0;
            acm_ack_frame <= 16'd0;
        end else begin
            acm_ack <= request_committed;
            if (request_committed)
                acm_ack_frame <= (header_sent | sof_xfer) ? frame_number_plus_one : frame_number;
        end
    end

endmodule
