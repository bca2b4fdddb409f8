module csb_bcast_input (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       in_valid,
    input  wire [9:0] in_queue,
    input  wire [2:0] in_level,
    output reg        credit,
    output wire       head_valid,
    output wire [9:0] head_queue,
    output wire [2:0] head_level,
    input  wire       pop
);

    reg        sample_valid;
    reg [9:0]  sample_queue;
    reg [2:0]  sample_level;

    reg [12:0] entry [0:7];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;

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
    always @(posedge clk) begin
        if (sample_valid) begin
            entry[write_pointer] <= {sample_queue, sample_level};
        end
    end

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

    assign head_valid = count != 4'd0;
    assign head_queue = entry[read_pointer][12:3];
    assign head_level = entry[read_pointer][2:0];

    // credit return
    always @(posedge clk) begin
        if (!reset_n) begin
            credit <= 1'b0;
        end else begin
            credit <= pop;
        end
    end

endmodule
