// Mistley-FRM transmit framer

module mistley_frm #(
    parameter int NUM_CLASSES = 4
) (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        rst_n,
    input  logic        axil_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic [63:0] s_axis_tdata,
    input  logic [7:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic [2:0]  s_axis_tuser,

    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    input  logic        tdm_valid,
    output logic        tdm_ready,
    input  logic [31:0] tdm_data,
    input  logic [4:0]  tdm_channel,
    input  logic [2:0]  tdm_word,

    output logic        rad_valid,
    input  logic        rad_ready,
    output logic [31:0] rad_data,
    output logic        rad_sof,
    output logic [3:0]  rad_profile,

    input  logic        acm_req,
    input  logic [3:0]  acm_req_profile,
    output logic        acm_ack,
    output logic [15:0] acm_ack_frame
);

    // Resets
    logic rst;
    logic axil_rst;

    // Register access
    logic        reg_wr_strobe;
    logic [11:0] reg_wr_addr;
    logic [31:0] reg_wr_data;
    logic        reg_rd_strobe;
    logic [11:0] reg_rd_addr;
    logic        reg_rd_pulse;
    logic [31:0] regfile_rd_data;
    logic [31:0] counters_rd_data;
    logic [31:0] reg_rd_data;
    logic        reg_rd_err;
    logic        reg_wr_err;

    // Configuration and status
    logic                        pkt_en;
    logic [23:0]                 class_map;
    logic [13:0]                 frame_words;
    logic [NUM_CLASSES-1:0][9:0] weight;
    logic [3:0]                  next_profile;
    logic [3:0]                  status_next_profile;
    logic [3:0]                  active_profile;
    logic [15:0]                 frame_number;
    logic [15:0]                 last_frame;

    // Fragmenter to queue manager
    logic                          frag_wr_valid;
    logic [2:0]                    frag_wr_class;
    logic [63:0]                   frag_wr_data;
    logic                          commit_valid;
    logic [2:0]                    commit_class;
    logic [5:0]                    commit_beats;
    logic                          commit_sop;
    logic                          commit_eop;
    logic [2:0]                    commit_last_bytes;
    logic [NUM_CLASSES-1:0][9:0]   free_beats;
    logic [NUM_CLASSES-1:0][4:0]   desc_free;
    logic [NUM_CLASSES-1:0]        backlogged;
    logic [NUM_CLASSES-1:0]        drain;

    // Scheduler
    logic [NUM_CLASSES-1:0]        head_valid;
    logic [NUM_CLASSES-1:0][6:0]   head_cost;
    logic                          grant_req;
    logic                          grant_valid;
    logic [2:0]                    grant_class;

    // Packet buffer
    logic        buffer_wr_en;
    logic [10:0] buffer_wr_addr;
    logic        buffer_rd_en;
    logic [10:0] buffer_rd_addr;
    logic        buffer_rd_valid;
    logic [63:0] buffer_rd_data;

    // Fragment info and prefetch
    logic        frag_valid;
    logic        frag_ready;
    logic [2:0]  frag_class;
    logic [11:0] frag_seq;
    logic [5:0]  frag_beats;
    logic        frag_sop;
    logic        frag_eop;
    logic [2:0]  frag_last_bytes;
    logic        pf_pop;

    // TDM slots
    logic        hdr_request;
    logic        hdr_grant;
    logic        slot_rd_en;
    logic [7:0]  slot_rd_index;
    logic [31:0] slot_rd_data;

    // Egress
    logic        eg_valid;
    logic [31:0] eg_data;
    logic        eg_sof;
    logic        eg_ready;
    logic        sof_xfer;
    logic [3:0]  bound_profile;

    // Counter events
    logic [NUM_CLASSES-1:0]      cnt_pkt;
    logic [NUM_CLASSES-1:0][3:0] cnt_bytes;
    logic [NUM_CLASSES-1:0]      cnt_drop;
    logic [NUM_CLASSES-1:0]      cnt_frag;
    logic [5:0]                  underrun_add;
    logic                        slip_inc;
    logic                        error_inc;

    // Leave the scan outputs low until the chains are stitched
    assign scan_out = '0;

    // Synchronize each reset in its own clock
    frm_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    frm_reset_sync u_axil_reset (
        .clk       (axil_clk),
        .rst_n_in  (axil_rst_n),
        .test_mode (test_mode),
        .rst       (axil_rst)
    );

    // Register access
    frm_axil_slave u_axil_slave (
        .axil_clk       (axil_clk),
        .axil_rst       (axil_rst),
        .core_in_reset  (rst),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .wr_strobe      (reg_wr_strobe),
        .wr_addr        (reg_wr_addr),
        .wr_data        (reg_wr_data),
        .rd_strobe      (reg_rd_strobe),
        .rd_addr        (reg_rd_addr),
        .rd_data        (reg_rd_data),
        .rd_err         (reg_rd_err),
        .wr_err         (reg_wr_err)
    );

    // Merge the read answers, which are zero outside their own addresses
    assign reg_rd_data = regfile_rd_data | counters_rd_data;

    frm_regfile #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_regfile (
        .clk            (clk),
        .rst            (rst),
        .test_mode      (test_mode),
        .axil_in_reset  (axil_rst),
        .wr_strobe      (reg_wr_strobe),
        .wr_addr        (reg_wr_addr),
        .wr_data        (reg_wr_data),
        .rd_strobe      (reg_rd_strobe),
        .rd_addr        (reg_rd_addr),
        .rd_data        (regfile_rd_data),
        .rd_err         (reg_rd_err),
        .wr_err         (reg_wr_err),
        .rd_pulse       (reg_rd_pulse),
        .active_profile (active_profile),
        .next_profile   (status_next_profile),
        .last_frame     (last_frame),
        .frame_profile  (active_profile),
        .pkt_en         (pkt_en),
        .class_map      (class_map),
        .frame_words    (frame_words),
        .weight         (weight)
    );

    frm_counters #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_counters (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .cnt_pkt      (cnt_pkt),
        .cnt_bytes    (cnt_bytes),
        .cnt_drop     (cnt_drop),
        .cnt_frag     (cnt_frag),
        .underrun_add (underrun_add),
        .slip_inc     (slip_inc),
        .error_inc    (error_inc),
        .rd_pulse     (reg_rd_pulse),
        .rd_addr      (reg_rd_addr),
        .rd_data      (counters_rd_data)
    );

    // Packet path
    frm_fragmenter #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_fragmenter (
        .clk               (clk),
        .rst               (rst),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tuser      (s_axis_tuser),
        .pkt_en            (pkt_en),
        .class_map         (class_map),
        .weight            (weight),
        .wr_valid          (frag_wr_valid),
        .wr_class          (frag_wr_class),
        .wr_data           (frag_wr_data),
        .commit_valid      (commit_valid),
        .commit_class      (commit_class),
        .commit_beats      (commit_beats),
        .commit_sop        (commit_sop),
        .commit_eop        (commit_eop),
        .commit_last_bytes (commit_last_bytes),
        .free_beats        (free_beats),
        .desc_free         (desc_free),
        .backlogged        (backlogged),
        .drain             (drain),
        .cnt_pkt           (cnt_pkt),
        .cnt_bytes         (cnt_bytes),
        .cnt_drop          (cnt_drop)
    );

    frm_queue_manager #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_queue_manager (
        .clk               (clk),
        .rst               (rst),
        .wr_valid          (frag_wr_valid),
        .wr_class          (frag_wr_class),
        .commit_valid      (commit_valid),
        .commit_class      (commit_class),
        .commit_beats      (commit_beats),
        .commit_sop        (commit_sop),
        .commit_eop        (commit_eop),
        .commit_last_bytes (commit_last_bytes),
        .free_beats        (free_beats),
        .desc_free         (desc_free),
        .backlogged        (backlogged),
        .head_valid        (head_valid),
        .head_cost         (head_cost),
        .grant_valid       (grant_valid),
        .grant_class       (grant_class),
        .grant_req         (grant_req),
        .wr_en             (buffer_wr_en),
        .wr_addr           (buffer_wr_addr),
        .rd_en             (buffer_rd_en),
        .rd_addr           (buffer_rd_addr),
        .frag_valid        (frag_valid),
        .frag_class        (frag_class),
        .frag_seq          (frag_seq),
        .frag_beats        (frag_beats),
        .frag_sop          (frag_sop),
        .frag_eop          (frag_eop),
        .frag_last_bytes   (frag_last_bytes),
        .frag_ready        (frag_ready),
        .pf_pop            (pf_pop)
    );

    frm_packet_buffer u_packet_buffer (
        .clk      (clk),
        .rst      (rst),
        .wr_en    (buffer_wr_en),
        .wr_addr  (buffer_wr_addr),
        .wr_data  (frag_wr_data),
        .rd_en    (buffer_rd_en),
        .rd_addr  (buffer_rd_addr),
        .rd_valid (buffer_rd_valid),
        .rd_data  (buffer_rd_data)
    );

    frm_scheduler #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_scheduler (
        .clk         (clk),
        .rst         (rst),
        .head_valid  (head_valid),
        .head_cost   (head_cost),
        .weight      (weight),
        .drain       (drain),
        .grant_req   (grant_req),
        .grant_valid (grant_valid),
        .grant_class (grant_class)
    );

    // Frame path
    frm_tdm_store u_tdm_store (
        .clk           (clk),
        .rst           (rst),
        .tdm_valid     (tdm_valid),
        .tdm_ready     (tdm_ready),
        .tdm_data      (tdm_data),
        .tdm_channel   (tdm_channel),
        .tdm_word      (tdm_word),
        .hdr_request   (hdr_request),
        .hdr_grant     (hdr_grant),
        .sof_xfer      (sof_xfer),
        .slot_rd_en    (slot_rd_en),
        .slot_rd_index (slot_rd_index),
        .slot_rd_data  (slot_rd_data),
        .underrun_add  (underrun_add),
        .slip_inc      (slip_inc),
        .error_inc     (error_inc)
    );

    frm_frame_builder #(
        .NUM_CLASSES (NUM_CLASSES)
    ) u_frame_builder (
        .clk             (clk),
        .rst             (rst),
        .frag_valid      (frag_valid),
        .frag_ready      (frag_ready),
        .frag_class      (frag_class),
        .frag_seq        (frag_seq),
        .frag_beats      (frag_beats),
        .frag_sop        (frag_sop),
        .frag_eop        (frag_eop),
        .frag_last_bytes (frag_last_bytes),
        .rd_valid        (buffer_rd_valid),
        .rd_data         (buffer_rd_data),
        .pf_pop          (pf_pop),
        .hdr_request     (hdr_request),
        .hdr_grant       (hdr_grant),
        .slot_rd_en      (slot_rd_en),
        .slot_rd_index   (slot_rd_index),
        .slot_rd_data    (slot_rd_data),
        .frame_number    (frame_number),
        .sof_xfer        (sof_xfer),
        .frame_words     (frame_words),
        .eg_valid        (eg_valid),
        .eg_data         (eg_data),
        .eg_sof          (eg_sof),
        .eg_ready        (eg_ready),
        .cnt_frag        (cnt_frag)
    );

    frm_acm_ctrl u_acm_ctrl (
        .clk                 (clk),
        .rst                 (rst),
        .acm_req             (acm_req),
        .acm_req_profile     (acm_req_profile),
        .acm_ack             (acm_ack),
        .acm_ack_frame       (acm_ack_frame),
        .sof_xfer            (sof_xfer),
        .bound_profile       (bound_profile),
        .next_profile        (next_profile),
        .status_next_profile (status_next_profile),
        .active_profile      (active_profile),
        .frame_number        (frame_number),
        .last_frame          (last_frame)
    );

    frm_egress u_egress (
        .clk           (clk),
        .rst           (rst),
        .eg_valid      (eg_valid),
        .eg_data       (eg_data),
        .eg_sof        (eg_sof),
        .eg_ready      (eg_ready),
        .next_profile  (next_profile),
        .sof_xfer      (sof_xfer),
        .bound_profile (bound_profile),
        .rad_valid     (rad_valid),
        .rad_ready     (rad_ready),
        .rad_data      (rad_data),
        .rad_sof       (rad_sof),
        .rad_profile   (rad_profile)
    );

endmodule
