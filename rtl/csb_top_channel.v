module csb_top_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push_valid,
    input  wire [9:0]  push_queue,
    input  wire [11:0] push_delta,
    output reg         out_valid,
    output reg  [9:0]  out_queue,
    output reg  [11:0] out_delta,
    input  wire [3:0]  bank_credit,
    output reg         freed
);

    reg  [9:0]  entry_queue [0:7];
    reg  [11:0] entry_delta [0:7];
    reg  [2:0]  read_pointer;
    reg  [2:0]  write_pointer;
    reg  [3:0]  fill;
    reg  [1:0]  head_lane_bits;
    reg  [3:0]  credit_return;
    reg  [11:0] lane_credits;

    // a credit returned in this cycle is spent at once, which keeps one lane at an event per cycle on 4 credits
    wire [3:0] lane_open;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign lane_open[lane] = lane_credits[3*lane +: 3] != 3'd0 || credit_return[lane];
        end
    endgenerate

    // head or bypass into the channel register
    // the incoming event travels about 400 um from its port register and meets only per-lane gates and the final mux
    wire [9:0]  head_queue = entry_queue[read_pointer];
    wire [11:0] head_delta = entry_delta[read_pointer];
    wire        empty = fill == 4'd0;
    wire        head_go = !empty && lane_open[head_lane_bits];
    wire [3:0]  head_lane = {4{head_go}} & (4'b0001 << head_lane_bits);
    wire [3:0]  push_lane = {4{push_valid && empty}} & (4'b0001 << push_queue[1:0]);
    wire [3:0]  spend = head_lane | (push_lane & lane_open);
    wire        bypass = |(push_lane & lane_open);
    wire        store = push_valid && !bypass;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            freed <= 1'b0;
        end else begin
            out_valid <= head_go || bypass;
            freed <= head_go || bypass;
        end
    end

    always @(posedge clk) begin
        out_queue <= head_go ? head_queue : push_queue;
        out_delta <= head_go ? head_delta : push_delta;
    end

    // link buffer queue for this bank
    wire [2:0] read_pointer_next = read_pointer + 3'd1;
    wire [2:0] write_pointer_next = write_pointer + 3'd1;
    wire [3:0] fill_up = fill + 4'd1;
    wire [3:0] fill_down = fill - 4'd1;

    // the slot under the write pointer is always free when an event arrives, because the link holds at most 8
    always @(posedge clk) begin
        if (push_valid) begin
            entry_queue[write_pointer] <= push_queue;
            entry_delta[write_pointer] <= push_delta;
        end
    end

    // the lane of the head is kept in a register to keep the read mux out of the credit check
    wire [1:0] next_lane_bits = entry_queue[read_pointer_next][1:0];
    wire       push_is_head = fill == 4'd0 || (fill == 4'd1 && head_go);

    always @(posedge clk) begin
        if (store && push_is_head) begin
            head_lane_bits <= push_queue[1:0];
        end else if (head_go) begin
            head_lane_bits <= next_lane_bits;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            fill <= 4'd0;
        end else begin
            if (head_go) begin
                read_pointer <= read_pointer_next;
            end
            if (store) begin
                write_pointer <= write_pointer_next;
            end
            if (store && !head_go) begin
                fill <= fill_up;
            end else if (head_go && !store) begin
                fill <= fill_down;
            end
        end
    end

    // bank lane credits
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 4'd0;
        end else begin
            credit_return <= bank_credit;
        end
    end

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_credits <= {4{3'd4}};
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (spend[index] && !credit_return[index]) begin
                    lane_credits[3*index +: 3] <= lane_credits[3*index +: 3] - 3'd1;
                end else if (credit_return[index] && !spend[index]) begin
                    lane_credits[3*index +: 3] <= lane_credits[3*index +: 3] + 3'd1;
                end
            end
        end
    end

endmodule
