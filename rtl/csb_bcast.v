module csb_bcast (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         chg0_valid,
    input  wire [9:0]   chg0_queue,
    input  wire [2:0]   chg0_level,
    output wire         chg0_credit,
    input  wire         chg1_valid,
    input  wire [9:0]   chg1_queue,
    input  wire [2:0]   chg1_level,
    output wire         chg1_credit,
    input  wire         chg2_valid,
    input  wire [9:0]   chg2_queue,
    input  wire [2:0]   chg2_level,
    output wire         chg2_credit,
    input  wire         chg3_valid,
    input  wire [9:0]   chg3_queue,
    input  wire [2:0]   chg3_level,
    output wire         chg3_credit,
    output wire         flit_valid,
    output wire [127:0] flit_data,
    output wire         ready,
    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [63:0]  ring_out_data,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    // core reset pipeline flop; the ring station takes the port's ring reset
    // itself, so that it leaves reset with the port
    reg core_reset_n;

    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    // change inputs and mirror ports
    wire [3:0]   change_valid = {chg3_valid, chg2_valid, chg1_valid, chg0_valid};
    wire [39:0]  change_queue = {chg3_queue, chg2_queue, chg1_queue, chg0_queue};
    wire [11:0]  change_level = {chg3_level, chg2_level, chg1_level, chg0_level};
    wire [3:0]   change_credit;

    wire         running;
    wire         sweep_write;
    wire [5:0]   sweep_address;
    wire [3:0]   decide;
    wire         command_read;
    wire [5:0]   command_address;
    wire [3:0]   pop;
    wire [23:0]  pop_address;
    wire [3:0]   clear_due;
    wire [23:0]  clear_address;
    wire [255:0] read_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : port
            wire        head_valid;
            wire [9:0]  head_queue;
            wire [2:0]  head_level;
            wire        credit;
            wire        last_due;
            wire [5:0]  last_address;
            wire [63:0] macro_data;

            csb_bcast_input u_input (
                .clk        (clk),
                .reset_n    (core_reset_n),
                .scan_en    (scan_en),
                .in_valid   (change_valid[bank]),
                .in_queue   (change_queue[10*bank +: 10]),
                .in_level   (change_level[3*bank +: 3]),
                .credit     (credit),
                .head_valid (head_valid),
                .head_queue (head_queue),
                .head_level (head_level),
                .pop        (pop[bank])
            );

            csb_bcast_mirror_port u_mirror (
                .clk             (clk),
                .reset_n         (core_reset_n),
                .scan_en         (scan_en),
                .running         (running),
                .sweep_write     (sweep_write),
                .sweep_address   (sweep_address),
                .decide          (decide[bank]),
                .command_read    (command_read),
                .command_address (command_address),
                .head_valid      (head_valid),
                .head_queue      (head_queue),
                .head_level      (head_level),
                .pop             (pop[bank]),
                .clear_due       (last_due),
                .clear_address   (last_address),
                .read_data       (macro_data)
            );

            assign change_credit[bank] = credit;
            assign clear_due[bank] = last_due;
            assign clear_address[6*bank +: 6] = last_address;
            assign read_data[64*bank +: 64] = macro_data;
            assign pop_address[6*bank +: 6] = head_queue[9:4];
        end
    endgenerate

    assign chg0_credit = change_credit[0];
    assign chg1_credit = change_credit[1];
    assign chg2_credit = change_credit[2];
    assign chg3_credit = change_credit[3];

    // scanner
    wire       refresh_enable;
    wire [7:0] refresh_gap;
    wire       slot_valid;
    wire       slot_read;
    wire       slot_update;
    wire [7:0] slot_group;

    csb_bcast_scanner u_scanner (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .refresh_enable  (refresh_enable),
        .refresh_gap     (refresh_gap),
        .running         (running),
        .sweep_write     (sweep_write),
        .sweep_address   (sweep_address),
        .decide          (decide),
        .command_read    (command_read),
        .command_address (command_address),
        .set_valid       (pop),
        .set_address     (pop_address),
        .clear_due       (clear_due),
        .clear_address   (clear_address),
        .slot_valid      (slot_valid),
        .slot_read       (slot_read),
        .slot_update     (slot_update),
        .slot_group      (slot_group)
    );

    assign ready = running;

    // packer and framer
    wire        packed_valid;
    wire        packed_kind;
    wire [7:0]  packed_group;
    wire [15:0] packed_mask;
    wire [47:0] packed_levels;

    csb_bcast_packer u_packer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .slot_valid    (slot_valid),
        .slot_read     (slot_read),
        .slot_update   (slot_update),
        .slot_group    (slot_group),
        .read_data     (read_data),
        .packed_valid  (packed_valid),
        .packed_kind   (packed_kind),
        .packed_group  (packed_group),
        .packed_mask   (packed_mask),
        .packed_levels (packed_levels)
    );

    csb_bcast_framer u_framer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .packed_valid  (packed_valid),
        .packed_kind   (packed_kind),
        .packed_group  (packed_group),
        .packed_mask   (packed_mask),
        .packed_levels (packed_levels),
        .flit_valid    (flit_valid),
        .flit_data     (flit_data)
    );

    // ring station 5
    wire        access_valid;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_wdata;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_rdata;

    csb_ring_station u_station (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .station        (3'd5),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst_n          (core_reset_n),
        .core_ready     (running),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    csb_bcast_registers u_registers (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .running          (running),
        .change_credit    (change_credit),
        .flit_valid       (flit_valid),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_done      (access_done),
        .access_error     (access_error),
        .access_rdata     (access_rdata),
        .refresh_enable   (refresh_enable),
        .refresh_gap_next (refresh_gap)
    );

    // scan chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
