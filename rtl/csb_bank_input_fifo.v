module csb_bank_input_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        arrive,
    input  wire [19:0] arrive_entry,
    input  wire        grant,
    output wire        head_valid,
    output wire [19:0] head_entry
);

    reg  [2:0]  count;
    reg         empty;
    reg  [19:0] head;
    reg  [1:0]  write_slot;
    reg  [1:0]  read_slot;
    wire [59:0] stored;

    // an arriving event is offered directly while the queue is empty
    assign head_valid = arrive || !empty;
    assign head_entry = empty ? arrive_entry : head;

    wire pop = grant && !empty;
    wire push = arrive && !(empty && grant);
    wire [2:0] count_next = count + {2'b00, push} - {2'b00, pop};

    // the head register keeps the oldest entry, so no read mux sits in front of the arbiter
    wire to_head = push && count == {2'b00, pop};
    wire to_store = push && !to_head;
    wire from_store = pop && count[2:1] != 2'b00;

    function [1:0] following;
        input [1:0] position;
        begin
            following = position == 2'd2 ? 2'd0 : position + 2'd1;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 3'd0;
            empty <= 1'b1;
            write_slot <= 2'd0;
            read_slot <= 2'd0;
        end else begin
            count <= count_next;
            empty <= count_next == 3'd0;
            if (to_store) begin
                write_slot <= following(write_slot);
            end
            if (from_store) begin
                read_slot <= following(read_slot);
            end
        end
    end

    wire [19:0] store_head = read_slot == 2'd0 ? stored[19:0] : read_slot == 2'd1 ? stored[39:20] : stored[59:40];

    // The head loads only with an arrival or a pop, but both conditions hold the grant, which settles too
    // late for the gate. The gate stops the clock of an idle queue and the conditions stay inside.
    wire head_clk;

    csb_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_valid),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        if (to_head) begin
            head <= arrive_entry;
        end else if (from_store) begin
            head <= store_head;
        end
    end

    // younger entries
    // Every arrival writes the slot at write_slot, which keeps the grant out of the gate enable. That slot is free,
    // or the head takes it on the same edge when the store is full, and write_slot moves on only for a kept entry.
    genvar slot;

    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : slots
            wire        slot_clk;
            reg  [19:0] entry;

            csb_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (arrive && write_slot == slot),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= arrive_entry;
            end

            assign stored[slot*20 +: 20] = entry;
        end
    endgenerate

endmodule
