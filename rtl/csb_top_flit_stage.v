module csb_top_flit_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [80:0] in_body,
    input  wire [15:0] in_checksum,
    output reg         out_valid,
    output reg  [80:0] out_body,
    output reg  [15:0] out_checksum
);

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        out_body <= in_body;
        out_checksum <= in_checksum;
    end

endmodule
