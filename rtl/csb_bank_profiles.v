module csb_bank_profiles #(
    parameter PROFILES = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire [PROFILES-1:0]     write_profile,
    input  wire [2:0]              write_register,
    input  wire [17:0]             write_data,
    output wire [PROFILES*144-1:0] profile_values
);

    genvar profile;
    genvar field;

    // one gate for each threshold and the hysteresis of each profile
    generate
        for (profile = 0; profile < PROFILES; profile = profile + 1) begin : profiles
            for (field = 0; field < 8; field = field + 1) begin : fields
                localparam [17:0] RESET_VALUE = field == 7 ? 18'd0 : 18'h3ffff;

                wire        field_clk;
                reg  [17:0] value;

                // the clock also runs in reset to load the reset values
                csb_clock_gate u_clock_gate (
                    .clk       (clk),
                    .enable    ((write_profile[profile] && write_register == field) || !rst_n),
                    .scan_en   (scan_en),
                    .gated_clk (field_clk)
                );

                always @(posedge field_clk) begin
                    if (!rst_n) begin
                        value <= RESET_VALUE;
                    end else begin
                        value <= write_data;
                    end
                end

                assign profile_values[profile*144+field*18 +: 18] = value;
            end
        end
    endgenerate

endmodule
