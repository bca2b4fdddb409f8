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
    reg  [7:0]  entry_valid;
    reg  [3:0]  credit_return;
    reg  [11:0] lane_credits;

    integer index;

    // a credit returned in this cycle is spent at once, which keeps one lane at an event per cycle on 4 credits
    wire [3:0] lane_open;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign lane_open[lane] = lane_credits[3*lane +: 3] != 3'd0 || credit_return[lane];
        end
    endgenerate

    // oldest entry whose lane holds a credit
    // entries of one lane leave in order, so events to one queue keep their order, while a lane without
    // credits no longer blocks the entries of the other lanes behind it
    reg [7:0] eligible;
    reg [3:0] lane_waiting;

    always @(*) begin
        lane_waiting = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            eligible[index] = entry_valid[index] && lane_open[entry_queue[index][1:0]];
            if (entry_valid[index]) begin
                lane_waiting[entry_queue[index][1:0]] = 1'b1;
            end
        end
    end

    reg [2:0] pick;
    reg [7:0] above_pick;

    always @(*) begin
        pick = 3'd0;
        for (index = 7; index >= 0; index = index - 1) begin
            if (eligible[index]) begin
                pick = index[2:0];
            end
        end
        for (index = 0; index < 8; index = index + 1) begin
            above_pick[index] = index >= pick;
        end
    end

    // entry or bypass into the channel register
    // the incoming event travels about 400 um from its port register and meets only per-lane gates and the final mux
    wire       entry_go = |eligible;
    wire [3:0] push_lane = {4{push_valid}} & (4'b0001 << push_queue[1:0]);
    wire       bypass = !entry_go && |(push_lane & lane_open & ~lane_waiting);
    wire       store = push_valid && !bypass;
    wire [1:0] pick_lane = entry_queue[pick][1:0];
    wire [3:0] spend = entry_go ? (4'b0001 << pick_lane) : (bypass ? push_lane : 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            freed <= 1'b0;
        end else begin
            out_valid <= entry_go || bypass;
            freed <= entry_go || bypass;
        end
    end

    always @(posedge clk) begin
        out_queue <= entry_go ? entry_queue[pick] : push_queue;
        out_delta <= entry_go ? entry_delta[pick] : push_delta;
    end

    // collapse over the leaving entry and append the stored event
    // the link holds at most 8 events, so a stored event always finds a free entry
    reg [7:0] shifted_valid;
    reg [7:0] append;

    always @(*) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (entry_go && above_pick[index]) begin
                shifted_valid[index] = index < 7 ? entry_valid[(index + 1) % 8] : 1'b0;
            end else begin
                shifted_valid[index] = entry_valid[index];
            end
        end
        for (index = 0; index < 8; index = index + 1) begin
            append[index] = store && !shifted_valid[index] && (index == 0 || shifted_valid[(index + 7) % 8]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            entry_valid <= shifted_valid | append;
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (append[index]) begin
                entry_queue[index] <= push_queue;
                entry_delta[index] <= push_delta;
            end else if (entry_go && above_pick[index] && index < 7) begin
                entry_queue[index] <= entry_queue[(index + 1) % 8];
                entry_delta[index] <= entry_delta[(index + 1) % 8];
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
