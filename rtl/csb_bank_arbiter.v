module csb_bank_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        admit,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [4:0]  source_valid,
    input  wire [39:0] source_queue,
    input  wire [59:0] source_delta,
    output wire [4:0]  source_grant,
    input  wire        requantize_start,
    output wire        requantize_running,
    input  wire        ring_valid,
    input  wire [7:0]  ring_queue,
    output wire        ring_grant,
    output wire        read_clock_enable,
    output wire        issue,
    output wire [7:0]  issue_queue,
    output wire [11:0] issue_delta
);

    reg        sweep_active;
    reg  [7:0] sweep_index;
    reg  [6:1] rotation;

    // candidates 0 to 4 are the sources, 5 the requantize step, 6 the ring access
    wire [6:0]  candidate_valid = {ring_valid, sweep_active, source_valid};
    wire [55:0] candidate_queue = {ring_queue, sweep_index, source_queue};

    // hold a read of the word that the write port changes on this edge
    reg  [6:0] held;
    integer    index;

    always @(*) begin
        for (index = 0; index < 7; index = index + 1) begin
            held[index] = write_enable && candidate_queue[index*8+1 +: 7] == write_address;
        end
    end

    wire [6:0] request = candidate_valid & ~held & {7{enable && admit}};

    // A superset of issue from registers alone, for the read clock gates. It leaves out only the hold,
    // because issue itself and the address compare settle too late for the early clock of a gate.
    assign read_clock_enable = enable && admit && candidate_valid != 7'd0;

    // round robin
    function [6:0] lowest;
        input [6:0] bits;
        integer position;
        reg     found;
        begin
            found = 1'b0;
            for (position = 0; position < 7; position = position + 1) begin
                lowest[position] = bits[position] && !found;
                found = found || bits[position];
            end
        end
    endfunction

    wire [6:0] upper = request & {rotation, 1'b0};
    wire [6:0] upper_grant = lowest(upper);
    wire [6:0] plain_grant = lowest(request);
    wire [6:0] grant = |upper ? upper_grant : plain_grant;

    reg  [6:0] above;

    always @(*) begin
        above[0] = 1'b0;
        for (index = 1; index < 7; index = index + 1) begin
            above[index] = above[index-1] || grant[index-1];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rotation <= 6'd0;
        end else if (issue) begin
            rotation <= above[6:1];
        end
    end

    // issue mux
    reg  [7:0]  queue_select;
    reg  [11:0] delta_select;

    always @(*) begin
        queue_select = 8'd0;
        delta_select = 12'd0;
        for (index = 0; index < 7; index = index + 1) begin
            queue_select = queue_select | ({8{grant[index]}} & candidate_queue[index*8 +: 8]);
        end
        for (index = 0; index < 5; index = index + 1) begin
            delta_select = delta_select | ({12{grant[index]}} & source_delta[index*12 +: 12]);
        end
    end

    assign issue = |request;
    assign issue_queue = queue_select;
    assign issue_delta = delta_select;
    assign source_grant = grant[4:0];
    assign ring_grant = grant[6];

    // requantize sweep over the 256 queues of the lane
    // The grant stays a load condition inside, because it settles too late for the gate.
    wire sweep_clk;

    csb_clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (sweep_active || requantize_start || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always @(posedge sweep_clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_index <= 8'd0;
        end else if (requantize_start) begin
            sweep_active <= 1'b1;
            sweep_index <= 8'd0;
        end else if (grant[5]) begin
            sweep_active <= sweep_index != 8'hff;
            sweep_index <= sweep_index + 8'd1;
        end
    end

    assign requantize_running = sweep_active;

endmodule
