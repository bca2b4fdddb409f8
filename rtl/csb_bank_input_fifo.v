module csb_bank_input_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        arrive,
    input  wire [19:0] arrive_entry,
    input  wire        grant,
    output wire        head_valid,
    output wire [19:0] head_entry
);

    reg  [2:0]  count;
    reg         empty;
    reg  [19:0] entry0;
    reg  [19:0] entry1;
    reg  [19:0] entry2;
    reg  [19:0] entry3;

    // an arriving event is offered directly while the queue is empty
    assign head_valid = arrive || !empty;
    assign head_entry = empty ? arrive_entry : entry0;

    wire pop = grant && !empty;
    wire push = arrive && !(empty && grant);

    // a pop shifts the entries down to keep the head in entry0, with no read mux in front of the arbiter
    wire [2:0] slot = pop ? count - 3'd1 : count;
    wire [2:0] count_next = count + {2'b00, push} - {2'b00, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            empty <= 1'b1;
        end else begin
            count <= count_next;
            empty <= count_next == 3'd0;
        end
    end

    always @(posedge clk) begin
        if (push && slot == 3'd0) begin
            entry0 <= arrive_entry;
        end else if (pop) begin
            entry0 <= entry1;
        end
    end

    always @(posedge clk) begin
        if (push && slot == 3'd1) begin
            entry1 <= arrive_entry;
        end else if (pop) begin
            entry1 <= entry2;
        end
    end

    always @(posedge clk) begin
        if (push && slot == 3'd2) begin
            entry2 <= arrive_entry;
        end else if (pop) begin
            entry2 <= entry3;
        end
    end

    always @(posedge clk) begin
        if (push && slot == 3'd3) begin
            entry3 <= arrive_entry;
        end
    end

endmodule
