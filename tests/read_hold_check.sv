// Formal harness for the read answer's multicycle path (flow/func.sdc)
//
// The AXI4-Lite slave takes the core's read answer (rd_data, rd_err) at an
// axil_clk edge where rd_strobe is high. The answer registers in the core
// (u_regfile, u_counters) load on every clk edge from rd_addr. With
// axil_clk at half the core clock and rising edges aligned, the answer is
// right if rd_addr did not change at the axil_clk edge before the one that
// takes it: rd_addr then changed four clk edges or more before, and the
// answer registers loaded it three clk periods after it changed. The
// constraints give those paths three clk periods on that ground. Proved
// here for every input sequence of the slave (make check-read-hold).
module read_hold_check (
    input wire        axil_clk,
    input wire        axil_rst,
    input wire        core_in_reset,
    input wire        s_axil_awvalid,
    input wire [11:0] s_axil_awaddr,
    input wire        s_axil_wvalid,
    input wire [31:0] s_axil_wdata,
    input wire [3:0]  s_axil_wstrb,
    input wire        s_axil_bready,
    input wire        s_axil_arvalid,
    input wire [11:0] s_axil_araddr,
    input wire        s_axil_rready,
    input wire [31:0] rd_data,
    input wire        rd_err,
    input wire        wr_err
);
    wire        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;
    wire [1:0]  s_axil_bresp, s_axil_rresp;
    wire [31:0] s_axil_rdata, wr_data;
    wire [11:0] wr_addr, rd_addr;
    wire        wr_strobe, rd_strobe;

    frm_axil_slave dut (
        .axil_clk(axil_clk), .axil_rst(axil_rst), .core_in_reset(core_in_reset),
        .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
        .s_axil_araddr(s_axil_araddr), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
        .wr_strobe(wr_strobe), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_strobe(rd_strobe), .rd_addr(rd_addr), .rd_data(rd_data), .rd_err(rd_err), .wr_err(wr_err)
    );

    // Start in reset, as the block's reset synchronizer does
    reg started = 1'b0;
    always @(posedge axil_clk) begin
        started <= 1'b1;
        if (!started) begin
            assume (axil_rst);
        end
    end

    // At an edge that takes the answer, rd_addr kept its value through
    // the edge before
    reg [11:0] last_rd_addr;
    reg last_valid = 1'b0;
    always @(posedge axil_clk) begin
        last_rd_addr <= rd_addr;
        last_valid <= started && !axil_rst;
        if (last_valid && !axil_rst && rd_strobe) begin
            assert (rd_addr == last_rd_addr);
        end
    end
endmodule
