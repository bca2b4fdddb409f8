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

    wire [7:0] register_hit = 8'd1 << write_register;

    genvar profile;

    generate
        for (profile = 0; profile < PROFILES; profile = profile + 1) begin : profiles
            wire         profile_clk;
            reg  [143:0] values;
            integer      index;

            // the clock also runs in reset to load the reset values
            csb_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (write_profile[profile] || !rst_n),
                .scan_en   (scan_en),
                .gated_clk (profile_clk)
            );

            always @(posedge profile_clk) begin
                if (!rst_n) begin
                    values <= {18'd0, {7{18'h3ffff}}};
                end else begin
                    for (index = 0; index < 8; index = index + 1) begin
                        if (register_hit[index]) begin
                            values[index*18 +: 18] <= write_data;
                        end
                    end
                end
            end

            assign profile_values[profile*144 +: 144] = values;
        end
    endgenerate

endmodule
