module csb_bank_change_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  head_valid,
    input  wire [43:0] head_entry,
    output wire [3:0]  pop,
    input  wire        chg_credit,
    output reg         chg_valid,
    output reg  [9:0]  chg_queue,
    output reg  [2:0]  chg_level
);

    reg        credit_pulse;
    reg  [3:0] credits;
    reg  [3:1] rotation;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
        end else begin
            credit_pulse <= chg_credit;
        end
    end

    // round robin over the lanes that hold a change
    wire [3:0] request = head_valid & {4{credits != 4'd0}};
    wire [3:0] upper = request & {rotation, 1'b0};
    wire [3:0] pick = |upper ? upper : request;
    wire [3:0] grant = pick & ~{pick[2:0] | {pick[1:0], 1'b0} | {pick[0], 2'b00}, 1'b0};
    wire       send = |request;

    always @(posedge clk) begin
        if (!rst_n) begin
            rotation <= 3'd0;
        end else if (send) begin
            rotation <= grant[2:0] | {grant[1:0], 1'b0} | {grant[0], 2'b00};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'd8;
        end else begin
            credits <= credits - {3'b000, send} + {3'b000, credit_pulse};
        end
    end

    // output register
    wire [10:0] entry = ({11{grant[0]}} & head_entry[10:0])
                      | ({11{grant[1]}} & head_entry[21:11])
                      | ({11{grant[2]}} & head_entry[32:22])
                      | ({11{grant[3]}} & head_entry[43:33]);

    always @(posedge clk) begin
        if (!rst_n) begin
            chg_valid <= 1'b0;
        end else begin
            chg_valid <= send;
        end
    end

    always @(posedge clk) begin
        chg_queue <= {entry[10:3], grant[3] || grant[2], grant[3] || grant[1]};
        chg_level <= entry[2:0];
    end

    assign pop = grant;

endmodule
