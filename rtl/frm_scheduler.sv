// Class scheduler

module frm_scheduler #(
    parameter int NUM_CLASSES = 8
) (
    input  logic                          clk,
    input  logic                          rst,

    // Head fragments of the class queues
    input  logic [NUM_CLASSES-1:0]        head_valid,
    input  logic [NUM_CLASSES-1:0][6:0]   head_cost,

    // Weights of the active profile
    input  logic [NUM_CLASSES-1:0][9:0]   weight,

    // Classes of weight 0 that hold up an entering packet
    input  logic [NUM_CLASSES-1:0]        drain,

    // Grant to the fetch stage
    input  logic                          grant_req,
    output logic                          grant_valid,
    output logic [2:0]                    grant_class
);

    // Deficits stay below 1,090 (a cost under 67 plus a weight up to 1,023), since weights
    // are added only while every waiting class is short of its cost.
    // A class of weight 0 gains no deficit, so a packet that entered it before its weight
    // fell to 0 could wait for room for good, and hold up the packet ingress of every class.
    // While the fragmenter waits for room in such a class, the class adds the cost of the
    // longest fragment in place of its weight, so it is served once in each round until the
    // packet has entered.
    localparam logic [9:0] DRAIN_QUANTUM = 10'd67;

    logic [NUM_CLASSES-1:0][9:0]  quantum;
    logic [NUM_CLASSES-1:0][10:0] deficit;
    logic [NUM_CLASSES-1:0][10:0] remainder;
    logic [NUM_CLASSES-1:0][10:0] replenished;
    logic [NUM_CLASSES-1:0][10:0] deficit_next;
    logic [NUM_CLASSES-1:0]       eligible;
    logic [NUM_CLASSES-1:0]       pointer;
    logic [NUM_CLASSES-1:0]       from_pointer;
    logic [NUM_CLASSES-1:0]       upper_eligible;
    logic [NUM_CLASSES-1:0]       upper_pick;
    logic [NUM_CLASSES-1:0]       lower_pick;
    logic [NUM_CLASSES-1:0]       pick;
    logic                         any_eligible;
    logic                         any_upper;
    logic [2:0]                   pick_class;

    // Compare and debit each class in parallel
    // The comparison splits the deficit at the width of the cost, so the eligible flags do
    // not wait for the borrow of the full subtraction.
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
        assign remainder[c] = deficit[c] - {4'd0, head_cost[c]};
        assign quantum[c] = drain[c] ? DRAIN_QUANTUM : weight[c];
        assign replenished[c] = deficit[c] + {1'b0, quantum[c]};
        assign eligible[c] = head_valid[c] && (deficit[c][10:7] != 4'd0 || deficit[c][6:0] >= head_cost[c]);
    end

    // Mark classes at or after the round-robin pointer
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_from_pointer
        assign from_pointer[c] = |pointer[c:0];
    end

    // Pick the first eligible class at or after the pointer, else the first eligible
    assign upper_eligible = eligible & from_pointer;
    assign any_upper = |upper_eligible;
    assign any_eligible = |eligible;

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_pick
        if (c == 0) begin : g_first
            assign upper_pick[c] = upper_eligible[c];
            assign lower_pick[c] = eligible[c];
        end else begin : g_later
            assign upper_pick[c] = upper_eligible[c] && !(|upper_eligible[c-1:0]);
            assign lower_pick[c] = eligible[c] && !(|eligible[c-1:0]);
        end
    end

    assign pick = any_upper ? upper_pick : lower_pick;

    always_comb begin
        pick_class = 3'd0;
        for (int c = 0; c < NUM_CLASSES; c++) begin
            pick_class = pick_class | (pick[c] ? 3'(c) : 3'd0);
        end
    end

    // Select hold, debit or replenish
    // The select is written as AND-OR so that synthesis keeps the subtraction and the
    // addition ahead of it instead of sharing one adder behind a multiplexer.
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_next
        logic debit;
        logic replenish;
        logic hold;

        assign debit = pick[c];
        assign replenish = head_valid[c] && !any_eligible;
        assign hold = head_valid[c] && any_eligible && !pick[c];

        assign deficit_next[c] = (remainder[c] & {11{debit}})
                               | (replenished[c] & {11{replenish}})
                               | (deficit[c] & {11{hold}});
    end

    // Update only in cycles in which the fetch stage asks
    always_ff @(posedge clk) begin
        if (rst) begin
            deficit <= '0;
            pointer <= NUM_CLASSES'(1);
            grant_valid <= 1'b0;
            grant_class <= 3'd0;
        end else begin
            grant_valid <= grant_req && any_eligible;
            if (grant_req) begin
                deficit <= deficit_next;
            end
            if (grant_req && any_eligible) begin
                pointer <= pick;
                grant_class <= pick_class;
            end
        end
    end

endmodule
