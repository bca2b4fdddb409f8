module csb_bank_reset_sweep (
    input  wire       clk,
    input  wire       rst_n,
    output reg        sweeping,
    output reg  [6:0] address,
    output reg        done,
    output reg        ready
);

    always @(posedge clk) begin
        if (!rst_n) begin
            sweeping <= 1'b1;
            address <= 7'd0;
        end else begin
            if (sweeping) begin
                address <= address + 7'd1;
            end
            if (address == 7'd127) begin
                sweeping <= 1'b0;
            end
        end
    end

    // the port is driven by a separate copy that carries no internal load
    always @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
            ready <= 1'b0;
        end else begin
            done <= !sweeping;
            ready <= !sweeping;
        end
    end

endmodule
