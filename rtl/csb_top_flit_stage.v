module csb_top_flit_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire [127:0] in_flit,
    output reg          out_valid,
    output reg  [127:0] out_flit
);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        out_flit <= in_flit;
    end

endmodule
