module csb_bcast_scanner (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        refresh_enable,
    input  wire [7:0]  refresh_gap,
    output reg         running,
    output wire        sweep_write,
    output reg  [5:0]  sweep_address,
    output wire [3:0]  decide,
    output wire        command_read,
    output wire [5:0]  command_address,
    input  wire [3:0]  set_valid,
    input  wire [23:0] set_address,
    input  wire [3:0]  clear_due,
    input  wire [23:0] clear_address,
    output reg         slot_valid,
    output reg         slot_read,
    output reg         slot_update,
    output reg  [7:0]  slot_group
);

    reg  [1:0]   slot;
    wire [255:0] pending;
    wire [23:0]  pick_pointer;
    wire [23:0]  refresh_pointer;
    wire [31:0]  refresh_count;
    reg  [3:0]   refresh_allowed;

    reg [63:0]  snapshot_all;
    reg [63:0]  snapshot_ahead;
    reg [7:0]   octet_all;
    reg [7:0]   octet_ahead;
    reg [23:0]  index_all;
    reg [23:0]  index_ahead;
    reg         pick_found;
    reg [5:0]   pick_group;

    reg         issue_valid;
    reg         issue_read;
    reg         issue_update;
    reg [7:0]   issue_group;

    function [2:0] first_of_eight;
        input [7:0] bits;
        integer position;
        begin
            first_of_eight = 3'd0;
            for (position = 7; position >= 0; position = position - 1) begin
                if (bits[position]) begin
                    first_of_eight = position[2:0];
                end
            end
        end
    endfunction

    // reset sweep
    assign sweep_write = !running;

    always @(posedge clk) begin
        if (!reset_n) begin
            sweep_address <= 6'd0;
            running <= 1'b0;
        end else if (!running) begin
            sweep_address <= sweep_address + 6'd1;
            running <= sweep_address == 6'd63;
        end
    end

    // slots
    // the read of macro target is decided at the end of each cycle, from a pick started three cycles earlier
    wire [1:0] target = slot + 2'd1;

    always @(posedge clk) begin
        if (!reset_n) begin
            slot <= 2'd0;
        end else if (running) begin
            slot <= target;
        end
    end

    assign decide = running ? 4'd1 << target : 4'd0;

    // pick stage 1, the macro decided one cycle ago, less the group cleared on its slot edge
    wire [63:0] current_pending = pending[64*slot +: 64];
    wire [5:0]  current_pointer = pick_pointer[6*slot +: 6];
    wire [63:0] excluded = clear_due[slot] ? 64'd1 << clear_address[6*slot +: 6] : 64'd0;
    wire [63:0] candidates = current_pending & ~excluded;
    wire [63:0] at_or_after = ~64'd0 << current_pointer;

    always @(posedge clk) begin
        snapshot_all <= candidates;
        snapshot_ahead <= candidates & at_or_after;
    end

    // pick stage 2, first set bit of each octet
    integer octet;

    always @(posedge clk) begin
        for (octet = 0; octet < 8; octet = octet + 1) begin
            octet_all[octet] <= |snapshot_all[8*octet +: 8];
            octet_ahead[octet] <= |snapshot_ahead[8*octet +: 8];
            index_all[3*octet +: 3] <= first_of_eight(snapshot_all[8*octet +: 8]);
            index_ahead[3*octet +: 3] <= first_of_eight(snapshot_ahead[8*octet +: 8]);
        end
    end

    // pick stage 3, round-robin result
    wire [2:0] first_all = first_of_eight(octet_all);
    wire [2:0] first_ahead = first_of_eight(octet_ahead);
    wire [5:0] group_all = {first_all, index_all[3*first_all +: 3]};
    wire [5:0] group_ahead = {first_ahead, index_ahead[3*first_ahead +: 3]};

    always @(posedge clk) begin
        if (!reset_n) begin
            pick_found <= 1'b0;
        end else begin
            pick_found <= |octet_all;
        end
    end

    always @(posedge clk) begin
        pick_group <= |octet_ahead ? group_ahead : group_all;
    end

    // decision
    wire [5:0] refresh_next = refresh_pointer[6*target +: 6];
    wire       refresh_skip = clear_due[target] && clear_address[6*target +: 6] == refresh_next;
    wire [5:0] refresh_group = refresh_next + {5'd0, refresh_skip};
    wire       refresh_permit = refresh_enable && refresh_allowed[target];
    wire       refresh_read = !pick_found && refresh_permit;

    assign command_read = pick_found || refresh_permit;
    assign command_address = pick_found ? pick_group : refresh_group;

    // refresh pacing
    // each macro counts its own slots since its last refresh read, saturating at 255. the allowed bit is
    // registered from the count and the gap that the registers will hold next, so a decision uses the
    // gap as written up to the cycle before it, and no compare sits on the decision path.
    integer macro;

    always @(posedge clk) begin
        if (!reset_n) begin
            refresh_allowed <= 4'b1111;
        end else begin
            for (macro = 0; macro < 4; macro = macro + 1) begin
                refresh_allowed[macro] <= refresh_count[8*macro +: 8] >= refresh_gap;
            end
        end
    end

    // per-macro state, clocked only in the macro's decision cycle or for a set of its pending bits
    // each field is written at a fixed position, because synthesis turns a write at a variable
    // position into a part-select with a negative base, which the simulator evaluates wrongly.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : macro_state
            wire        decision_clk;
            wire        pending_clk;
            reg  [5:0]  pick;
            reg  [5:0]  refresh;
            reg  [7:0]  count;
            reg  [63:0] groups;
            integer     group;

            // round-robin pointers and slot count
            csb_clock_gate u_decision_gate (
                .clk       (clk),
                .enable    (decide[bank] || !reset_n),
                .scan_en   (scan_en),
                .gated_clk (decision_clk)
            );

            always @(posedge decision_clk) begin
                if (!reset_n) begin
                    pick <= 6'd0;
                    refresh <= 6'd0;
                    count <= 8'd0;
                end else begin
                    if (pick_found) begin
                        pick <= pick_group + 6'd1;
                    end
                    if (refresh_read) begin
                        refresh <= refresh_group + 6'd1;
                        count <= 8'd0;
                    end else if (count != 8'd255) begin
                        count <= count + 8'd1;
                    end
                end
            end

            // pending groups
            // every read, refresh included, sends the flags it finds and takes its group off the vector until a later change
            csb_clock_gate u_pending_gate (
                .clk       (clk),
                .enable    (set_valid[bank] || decide[bank] || !reset_n),
                .scan_en   (scan_en),
                .gated_clk (pending_clk)
            );

            always @(posedge pending_clk) begin
                if (!reset_n) begin
                    groups <= 64'd0;
                end else begin
                    for (group = 0; group < 64; group = group + 1) begin
                        if (set_valid[bank] && set_address[6*bank +: 6] == group[5:0]) begin
                            groups[group] <= 1'b1;
                        end else if (decide[bank] && command_read && command_address == group[5:0]) begin
                            groups[group] <= 1'b0;
                        end
                    end
                end
            end

            assign pick_pointer[6*bank +: 6] = pick;
            assign refresh_pointer[6*bank +: 6] = refresh;
            assign refresh_count[8*bank +: 8] = count;
            assign pending[64*bank +: 64] = groups;
        end
    endgenerate

    // slot descriptor, aligned with the macro read data
    always @(posedge clk) begin
        if (!reset_n) begin
            issue_valid <= 1'b0;
            slot_valid <= 1'b0;
        end else begin
            issue_valid <= running;
            slot_valid <= issue_valid;
        end
    end

    always @(posedge clk) begin
        issue_read <= command_read;
        issue_update <= pick_found;
        issue_group <= {target, command_address};
        slot_read <= issue_read;
        slot_update <= issue_update;
        slot_group <= issue_group;
    end

endmodule
