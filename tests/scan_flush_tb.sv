// Scan shift bench

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam real PERIOD_NS = 50.0;
    localparam int MAX_CYCLES = 65536;

    logic       clk = 1'b0;
    logic       axil_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       axil_rst_n = 1'b1;
    logic       scan_en = 1'b1;
    logic       test_mode = 1'b1;
    logic [7:0] scan_in = 8'h00;
    wire  [7:0] scan_out;

    logic [7:0] pattern [0:MAX_CYCLES-1];
    int         cycles;

    // Functional ports held at 0, and the netlist
    `include "scan_flush_ports.svh"

    // Run both clocks at the shift period, in phase
    always #(PERIOD_NS / 2) clk = !clk;
    always #(PERIOD_NS / 2) axil_clk = !axil_clk;

    // Shift one pattern bit into every chain a cycle, and print what comes out
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
            $display("scan: FAIL no valid +cycles");
            $finish;
        end
        $readmemh("scan_flush_pattern.hex", pattern, 0, cycles - 1);

        // Sample 20 ns after the rising edge, then drive the next bit
        for (int cycle = 0; cycle < cycles; cycle++) begin
            $display("out %0d %b", cycle, scan_out);

            // Flush the output for the progress report
            if (cycle % 64 == 0)
                $fflush();

            scan_in = pattern[cycle];
            @(posedge clk);
            #20;
        end
        $display("scan: done");
        $finish;
    end

endmodule
