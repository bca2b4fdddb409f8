module csb_bcast_input (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       scan_en,
    input  wire       in_valid,
    input  wire [9:0] in_queue,
    input  wire [2:0] in_level,
    output reg        credit,
    output wire       head_valid,
    output wire [9:0] head_queue,
    output wire [2:0] head_level,
    input  wire       pop
);

    reg          sample_valid;
    reg  [9:0]   sample_queue;
    reg  [2:0]   sample_level;

    wire [103:0] entries;
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   count;

    // input register
    always @(posedge clk) begin
        if (!reset_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            sample_queue <= in_queue;
            sample_level <= in_level;
        end
    end

    // change buffer, no overflow check because the bank sends a change only with one of its 8 credits
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : buffer
            wire       entry_clk;
            reg [12:0] entry;

            csb_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (sample_valid && write_pointer == slot),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {sample_queue, sample_level};
            end

            assign entries[13*slot +: 13] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (sample_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, sample_valid} - {3'd0, pop};
        end
    end

    wire [12:0] head = entries[13*read_pointer +: 13];

    assign head_valid = count != 4'd0;
    assign head_queue = head[12:3];
    assign head_level = head[2:0];

    // credit return
    always @(posedge clk) begin
        if (!reset_n) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

endmodule
