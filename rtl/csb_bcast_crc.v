module csb_bcast_crc (
    input  wire        clk,
    input  wire [80:0] message,
    output wire [15:0] checksum
);

    // flit bits [46:16] are always zero, so they only advance the register and are folded into the taps
    localparam [15:0] POLYNOMIAL = 16'h1021;
    localparam [15:0] PRESET = 16'hFFFF;
    localparam        ZERO_BITS = 31;

    function [15:0] advance;
        input [15:0] state;
        input integer steps;
        integer count;
        begin
            advance = state;
            for (count = 0; count < steps; count = count + 1) begin
                advance = {advance[14:0], 1'b0} ^ (advance[15] ? POLYNOMIAL : 16'h0000);
            end
        end
    endfunction

    // message bits that feed one checksum bit
    function [80:0] taps;
        input [3:0] output_bit;
        integer position;
        reg [15:0] state;
        begin
            state = advance(POLYNOMIAL, ZERO_BITS);
            for (position = 0; position < 81; position = position + 1) begin
                taps[position] = state[output_bit];
                state = advance(state, 1);
            end
        end
    endfunction

    localparam [15:0] OFFSET = advance(PRESET, 81 + ZERO_BITS);

    // three partial sums of 27 bits, then one xor of three terms
    genvar output_bit;
    generate
        for (output_bit = 0; output_bit < 16; output_bit = output_bit + 1) begin : column
            localparam [80:0] TAPS = taps(output_bit);
            reg [2:0] partial;

            always @(posedge clk) begin
                partial[2] <= ^(message[80:54] & TAPS[80:54]);
                partial[1] <= ^(message[53:27] & TAPS[53:27]);
                partial[0] <= ^(message[26:0] & TAPS[26:0]);
            end

            assign checksum[output_bit] = OFFSET[output_bit] ^ (^partial);
        end
    endgenerate

endmodule
