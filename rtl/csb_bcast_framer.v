module csb_bcast_framer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         packed_valid,
    input  wire         packed_kind,
    input  wire [7:0]   packed_group,
    input  wire [15:0]  packed_mask,
    input  wire [47:0]  packed_levels,
    output reg          flit_valid,
    output wire [127:0] flit_data
);

    reg [7:0]  sequence_number;
    reg        body_valid;
    reg [80:0] body;
    reg [80:0] flit_body;
    reg [15:0] flit_checksum;

    wire [80:0] message = {sequence_number, packed_kind, packed_group, packed_mask, packed_levels};
    wire [15:0] checksum;

    always @(posedge clk) begin
        if (!reset_n) begin
            sequence_number <= 8'd0;
            body_valid <= 1'b0;
        end else begin
            if (packed_valid) begin
                sequence_number <= sequence_number + 8'd1;
            end
            body_valid <= packed_valid;
        end
    end

    always @(posedge clk) begin
        body <= message;
    end

    csb_bcast_crc u_crc (
        .clk      (clk),
        .message  (message),
        .checksum (checksum)
    );

    // flit register
    always @(posedge clk) begin
        if (!reset_n) begin
            flit_valid <= 1'b0;
        end else begin
            flit_valid <= body_valid;
        end
    end

    always @(posedge clk) begin
        flit_body <= body;
        flit_checksum <= checksum;
    end

    assign flit_data = {flit_body, 31'd0, flit_checksum};

endmodule
