module csb_bank_change_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        push,
    input  wire [10:0] push_entry,
    input  wire        pop,
    output reg  [2:0]  count,
    output reg         head_valid,
    output wire [10:0] head_entry
);

    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    wire [43:0] entries;

    wire [2:0] count_next = count + {2'b00, push} - {2'b00, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            head_valid <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            count <= count_next;
            head_valid <= count_next != 3'd0;
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : slots
            wire        slot_clk;
            reg  [10:0] entry;

            csb_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (push && write_pointer == slot),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= push_entry;
            end

            assign entries[slot*11 +: 11] = entry;
        end
    endgenerate

    assign head_entry = entries[read_pointer*11 +: 11];

endmodule
