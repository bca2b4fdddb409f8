module csb_bank_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [9:0]  in_queue,
    input  wire [11:0] in_delta,
    output reg  [3:0]  in_credit,
    input  wire [3:0]  grant,
    output wire [3:0]  head_valid,
    output wire [31:0] head_queue,
    output wire [47:0] head_delta
);

    reg  [3:0]  event_lane;
    reg  [7:0]  event_queue;
    reg  [11:0] event_delta;

    // input register
    always @(posedge clk) begin
        if (!rst_n) begin
            event_lane <= 4'd0;
        end else begin
            event_lane <= {4{in_valid}} & (4'd1 << in_queue[1:0]);
        end
    end

    always @(posedge clk) begin
        event_queue <= in_queue[9:2];
        event_delta <= in_delta;
    end

    // one credit for each event that leaves for a lane
    always @(posedge clk) begin
        if (!rst_n) begin
            in_credit <= 4'd0;
        end else begin
            in_credit <= grant;
        end
    end

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire [19:0] head_entry;

            csb_bank_input_fifo u_fifo (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .arrive       (event_lane[lane]),
                .arrive_entry ({event_queue, event_delta}),
                .grant        (grant[lane]),
                .head_valid   (head_valid[lane]),
                .head_entry   (head_entry)
            );

            assign head_queue[lane*8 +: 8] = head_entry[19:12];
            assign head_delta[lane*12 +: 12] = head_entry[11:0];
        end
    endgenerate

endmodule
