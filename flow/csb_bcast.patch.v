// Refresh pacing as a patch of the broadcaster's release 1.0 netlist. Inputs
// are the QN outputs of its flip-flops, found by name, so each is inverted
// here. The flip-flops below take the names of the registers that they add.
module csb_bcast_patch (
    input  wire        clk,
    input  wire        core_reset_qn,
    input  wire        running_qn,
    input  wire [1:0]  slot_qn,
    input  wire        pick_found_qn,
    input  wire        refresh_enable_qn,
    input  wire [1:0]  core_state_qn,
    input  wire        request_sync_qn,
    input  wire        flush_request_sync_qn,
    input  wire [31:1] held_body_qn,
    input  wire        access_valid_qn,
    input  wire        access_done_qn,
    input  wire        change_carry_qn,
    input  wire        flit_carry_qn,
    input  wire        access_write_qn,
    input  wire [15:0] access_address_qn,
    input  wire        access_wdata0_qn,
    input  wire        error_d,
    input  wire [7:0]  rdata_d,
    output wire        refresh_permit,
    output wire        refresh_permit_n,
    output wire        error_patched,
    output wire [7:0]  rdata_patched
);

    wire        reset_n = !core_reset_qn;
    wire        running = !running_qn;
    wire [1:0]  slot = ~slot_qn;
    wire        pick_found = !pick_found_qn;
    wire        refresh_enable = !refresh_enable_qn;
    wire        access_write = !access_write_qn;
    wire [15:0] access_address = ~access_address_qn;

    // write data bits 31 to 1, which release 1.0 did not keep
    wire capture = core_state_qn == 2'b11 && flush_request_sync_qn && !request_sync_qn;
    reg  [31:1] access_wdata;

    always @(posedge clk) begin
        if (capture) begin
            access_wdata <= ~held_body_qn;
        end
    end

    // refresh gap register
    wire        start = !access_valid_qn && access_done_qn && change_carry_qn && flit_carry_qn;
    wire        selected = start && access_address == 16'h2004;
    wire        out_of_range = access_wdata[31:8] != 24'd0;
    wire        gap_write = selected && access_write && !out_of_range;
    wire [7:0]  wdata_low = {access_wdata[7:1], !access_wdata0_qn};
    reg  [7:0]  refresh_gap;
    wire [7:0]  refresh_gap_next = gap_write ? wdata_low : refresh_gap;

    always @(posedge clk) begin
        if (!reset_n) begin
            refresh_gap <= 8'd0;
        end else begin
            refresh_gap <= refresh_gap_next;
        end
    end

    // read data and status of 0x2004
    assign error_patched = selected ? access_write && out_of_range : error_d;
    assign rdata_patched = selected ? (access_write ? 8'd0 : refresh_gap) : rdata_d;

    // per-macro pacing
    // both compares run beside the address decode, which only selects one
    wire [1:0]  target = slot + 2'd1;
    reg  [31:0] refresh_count;
    reg  [3:0]  refresh_allowed;

    assign refresh_permit = refresh_enable && refresh_allowed[target];
    assign refresh_permit_n = !refresh_permit;

    wire refresh_read = !pick_found && refresh_permit;

    integer macro;

    always @(posedge clk) begin
        if (!reset_n) begin
            refresh_count <= 32'd0;
            refresh_allowed <= 4'b1111;
        end else begin
            for (macro = 0; macro < 4; macro = macro + 1) begin
                refresh_allowed[macro] <= gap_write ? refresh_count[8*macro +: 8] >= wdata_low
                                                    : refresh_count[8*macro +: 8] >= refresh_gap;
                if (running && target == macro && refresh_read) begin
                    refresh_count[8*macro +: 8] <= 8'd0;
                end else if (running && target == macro && refresh_count[8*macro +: 8] != 8'd255) begin
                    refresh_count[8*macro +: 8] <= refresh_count[8*macro +: 8] + 8'd1;
                end
            end
        end
    end

endmodule
