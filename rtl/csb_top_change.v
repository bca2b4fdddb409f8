module csb_top_change (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       bank_valid,
    input  wire [9:0] bank_queue,
    input  wire [2:0] bank_level,
    output reg        bank_credit,
    output reg        bcast_valid,
    output reg  [9:0] bcast_queue,
    output reg  [2:0] bcast_level,
    input  wire       bcast_credit
);

    always @(posedge clk) begin
        if (!rst_n) begin
            bcast_valid <= 1'b0;
            bank_credit <= 1'b0;
        end else begin
            bcast_valid <= bank_valid;
            bank_credit <= bcast_credit;
        end
    end

    wire change_clk;

    csb_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (bank_valid),
        .scan_en   (scan_en),
        .gated_clk (change_clk)
    );

    always @(posedge change_clk) begin
        bcast_queue <= bank_queue;
        bcast_level <= bank_level;
    end

endmodule
