module csb_bank_change_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [10:0] push_entry,
    input  wire        pop,
    output reg  [2:0]  count,
    output reg         head_valid,
    output wire [10:0] head_entry
);

    reg  [10:0] entries [0:3];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;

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

    always @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_entry;
        end
    end

    assign head_entry = entries[read_pointer];

endmodule
