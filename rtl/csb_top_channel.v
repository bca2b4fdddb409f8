module csb_top_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push_valid,
    input  wire [9:0]  push_queue,
    input  wire [11:0] push_delta,
    output reg         out_valid,
    output reg  [9:0]  out_queue,
    output reg  [11:0] out_delta,
    input  wire [3:0]  bank_credit,
    output reg         freed
);

    wire [9:0]  slot_queue [0:7];
    wire [11:0] slot_delta [0:7];
    reg  [7:0]  slot_valid;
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

    // slot allocation
    // a stored event takes the lowest slot that was free before this cycle's departure. The link holds at most
    // 8 events with its port register, which leaves such a slot whenever push_valid is set.
    reg [7:0] first_free;
    reg       below_full;

    always @(*) begin
        below_full = 1'b1;
        for (index = 0; index < 8; index = index + 1) begin
            first_free[index] = below_full && !slot_valid[index];
            below_full = below_full && slot_valid[index];
        end
    end

    // the slot is also written when the event bypasses, which is harmless because the slot stays free
    wire [7:0] slot_write = {8{push_valid}} & first_free;

    // slots
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [9:0]  queue;
            reg [11:0] delta;

            csb_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (slot_write[slot]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                queue <= push_queue;
                delta <= push_delta;
            end

            assign slot_queue[slot] = queue;
            assign slot_delta[slot] = delta;
        end
    endgenerate

    // slot age
    // bit 8*i + j of ahead is set when slot i holds an older event than slot j. A pair bit is rewritten when
    // either of its slots is written, and it can be stale only while one of them is free.
    wire [63:0] ahead;

    genvar first;
    genvar second;
    generate
        for (first = 0; first < 8; first = first + 1) begin : g_age
            assign ahead[9*first] = 1'b0;
            for (second = first + 1; second < 8; second = second + 1) begin : g_pair
                reg first_older;

                always @(posedge clk) begin
                    if (slot_write[first] || slot_write[second]) begin
                        first_older <= slot_write[second];
                    end
                end

                assign ahead[8*first + second] = first_older;
                assign ahead[8*second + first] = !first_older;
            end
        end
    endgenerate

    // oldest slot whose lane holds a credit
    // events of one lane leave in order, so events to one queue keep their order, while a lane without
    // credits no longer blocks the events of the other lanes behind it
    reg [7:0] eligible;
    reg [3:0] lane_waiting;
    reg [7:0] pick;
    reg       older_eligible;

    integer other;

    always @(*) begin
        lane_waiting = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            eligible[index] = slot_valid[index] && lane_open[slot_queue[index][1:0]];
            if (slot_valid[index]) begin
                lane_waiting[slot_queue[index][1:0]] = 1'b1;
            end
        end
        for (index = 0; index < 8; index = index + 1) begin
            older_eligible = 1'b0;
            for (other = 0; other < 8; other = other + 1) begin
                older_eligible = older_eligible || (eligible[other] && ahead[8*other + index]);
            end
            pick[index] = eligible[index] && !older_eligible;
        end
    end

    reg [9:0]  picked_queue;
    reg [11:0] picked_delta;

    always @(*) begin
        picked_queue = 10'd0;
        picked_delta = 12'd0;
        for (index = 0; index < 8; index = index + 1) begin
            picked_queue = picked_queue | ({10{pick[index]}} & slot_queue[index]);
            picked_delta = picked_delta | ({12{pick[index]}} & slot_delta[index]);
        end
    end

    // slot or bypass into the channel register
    // the incoming event travels about 400 um from its port register and meets only per-lane gates and the final mux
    wire       entry_go = |eligible;
    wire [3:0] push_lane = {4{push_valid}} & (4'b0001 << push_queue[1:0]);
    wire       bypass = !entry_go && |(push_lane & lane_open & ~lane_waiting);
    wire       store = push_valid && !bypass;
    wire [1:0] pick_lane = picked_queue[1:0];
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
        out_queue <= entry_go ? picked_queue : push_queue;
        out_delta <= entry_go ? picked_delta : push_delta;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 8'd0;
        end else begin
            slot_valid <= (slot_valid & ~pick) | ({8{store}} & first_free);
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
