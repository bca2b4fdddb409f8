module mallet_csb (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enq0_valid,
    input  wire [11:0]  enq0_queue,
    input  wire [11:0]  enq0_delta,
    output wire         enq0_credit,
    output wire         enq0_ready,
    input  wire         deq0_valid,
    input  wire [9:0]   deq0_queue,
    input  wire [11:0]  deq0_delta,
    output wire         deq0_credit,
    output wire         deq0_ready,
    output wire         upd0_valid,
    output wire [127:0] upd0_flit,
    input  wire         enq1_valid,
    input  wire [11:0]  enq1_queue,
    input  wire [11:0]  enq1_delta,
    output wire         enq1_credit,
    output wire         enq1_ready,
    input  wire         deq1_valid,
    input  wire [9:0]   deq1_queue,
    input  wire [11:0]  deq1_delta,
    output wire         deq1_credit,
    output wire         deq1_ready,
    output wire         upd1_valid,
    output wire [127:0] upd1_flit,
    input  wire         enq2_valid,
    input  wire [11:0]  enq2_queue,
    input  wire [11:0]  enq2_delta,
    output wire         enq2_credit,
    output wire         enq2_ready,
    input  wire         deq2_valid,
    input  wire [9:0]   deq2_queue,
    input  wire [11:0]  deq2_delta,
    output wire         deq2_credit,
    output wire         deq2_ready,
    output wire         upd2_valid,
    output wire [127:0] upd2_flit,
    input  wire         enq3_valid,
    input  wire [11:0]  enq3_queue,
    input  wire [11:0]  enq3_delta,
    output wire         enq3_credit,
    output wire         enq3_ready,
    input  wire         deq3_valid,
    input  wire [9:0]   deq3_queue,
    input  wire [11:0]  deq3_delta,
    output wire         deq3_credit,
    output wire         deq3_ready,
    output wire         upd3_valid,
    output wire [127:0] upd3_flit,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [63:0]  ring_in_data,
    output reg          ring_out_valid,
    output reg  [63:0]  ring_out_data,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [79:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [79:0]  scan_out
);

    reg          core_reset_n;
    reg  [3:0]   settle;
    reg  [4:0]   partition_ready;
    reg          all_ready;
    reg          core_up;

    wire         enq0_event_valid;
    wire [11:0]  enq0_event_queue;
    wire [11:0]  enq0_event_delta;
    wire [3:0]   enq0_freed;
    wire [15:0]  enq0_drops;
    wire         deq0_event_valid;
    wire [9:0]   deq0_event_queue;
    wire [11:0]  deq0_event_delta;
    wire         deq0_freed;
    wire [15:0]  deq0_drops;
    wire         enq1_event_valid;
    wire [11:0]  enq1_event_queue;
    wire [11:0]  enq1_event_delta;
    wire [3:0]   enq1_freed;
    wire [15:0]  enq1_drops;
    wire         deq1_event_valid;
    wire [9:0]   deq1_event_queue;
    wire [11:0]  deq1_event_delta;
    wire         deq1_freed;
    wire [15:0]  deq1_drops;
    wire         enq2_event_valid;
    wire [11:0]  enq2_event_queue;
    wire [11:0]  enq2_event_delta;
    wire [3:0]   enq2_freed;
    wire [15:0]  enq2_drops;
    wire         deq2_event_valid;
    wire [9:0]   deq2_event_queue;
    wire [11:0]  deq2_event_delta;
    wire         deq2_freed;
    wire [15:0]  deq2_drops;
    wire         enq3_event_valid;
    wire [11:0]  enq3_event_queue;
    wire [11:0]  enq3_event_delta;
    wire [3:0]   enq3_freed;
    wire [15:0]  enq3_drops;
    wire         deq3_event_valid;
    wire [9:0]   deq3_event_queue;
    wire [11:0]  deq3_event_delta;
    wire         deq3_freed;
    wire [15:0]  deq3_drops;
    wire [7:0]   drops_clear;

    wire         bank0_in0_valid;
    wire [9:0]   bank0_in0_queue;
    wire [11:0]  bank0_in0_delta;
    wire [3:0]   bank0_in0_credit;
    wire         bank0_in1_valid;
    wire [9:0]   bank0_in1_queue;
    wire [11:0]  bank0_in1_delta;
    wire [3:0]   bank0_in1_credit;
    wire         bank0_in2_valid;
    wire [9:0]   bank0_in2_queue;
    wire [11:0]  bank0_in2_delta;
    wire [3:0]   bank0_in2_credit;
    wire         bank0_in3_valid;
    wire [9:0]   bank0_in3_queue;
    wire [11:0]  bank0_in3_delta;
    wire [3:0]   bank0_in3_credit;
    wire         bank0_in4_valid;
    wire [9:0]   bank0_in4_queue;
    wire [11:0]  bank0_in4_delta;
    wire [3:0]   bank0_in4_credit;
    wire         bank0_chg_valid;
    wire [9:0]   bank0_chg_queue;
    wire [2:0]   bank0_chg_level;
    wire         bank0_chg_credit;
    wire         bcast_chg0_valid;
    wire [9:0]   bcast_chg0_queue;
    wire [2:0]   bcast_chg0_level;
    wire         bcast_chg0_credit;
    wire         bank0_ready;
    wire         bank0_ring_out_valid;
    wire [63:0]  bank0_ring_out_data;
    wire         bank1_in0_valid;
    wire [9:0]   bank1_in0_queue;
    wire [11:0]  bank1_in0_delta;
    wire [3:0]   bank1_in0_credit;
    wire         bank1_in1_valid;
    wire [9:0]   bank1_in1_queue;
    wire [11:0]  bank1_in1_delta;
    wire [3:0]   bank1_in1_credit;
    wire         bank1_in2_valid;
    wire [9:0]   bank1_in2_queue;
    wire [11:0]  bank1_in2_delta;
    wire [3:0]   bank1_in2_credit;
    wire         bank1_in3_valid;
    wire [9:0]   bank1_in3_queue;
    wire [11:0]  bank1_in3_delta;
    wire [3:0]   bank1_in3_credit;
    wire         bank1_in4_valid;
    wire [9:0]   bank1_in4_queue;
    wire [11:0]  bank1_in4_delta;
    wire [3:0]   bank1_in4_credit;
    wire         bank1_chg_valid;
    wire [9:0]   bank1_chg_queue;
    wire [2:0]   bank1_chg_level;
    wire         bank1_chg_credit;
    wire         bcast_chg1_valid;
    wire [9:0]   bcast_chg1_queue;
    wire [2:0]   bcast_chg1_level;
    wire         bcast_chg1_credit;
    wire         bank1_ready;
    wire         bank1_ring_out_valid;
    wire [63:0]  bank1_ring_out_data;
    wire         bank2_in0_valid;
    wire [9:0]   bank2_in0_queue;
    wire [11:0]  bank2_in0_delta;
    wire [3:0]   bank2_in0_credit;
    wire         bank2_in1_valid;
    wire [9:0]   bank2_in1_queue;
    wire [11:0]  bank2_in1_delta;
    wire [3:0]   bank2_in1_credit;
    wire         bank2_in2_valid;
    wire [9:0]   bank2_in2_queue;
    wire [11:0]  bank2_in2_delta;
    wire [3:0]   bank2_in2_credit;
    wire         bank2_in3_valid;
    wire [9:0]   bank2_in3_queue;
    wire [11:0]  bank2_in3_delta;
    wire [3:0]   bank2_in3_credit;
    wire         bank2_in4_valid;
    wire [9:0]   bank2_in4_queue;
    wire [11:0]  bank2_in4_delta;
    wire [3:0]   bank2_in4_credit;
    wire         bank2_chg_valid;
    wire [9:0]   bank2_chg_queue;
    wire [2:0]   bank2_chg_level;
    wire         bank2_chg_credit;
    wire         bcast_chg2_valid;
    wire [9:0]   bcast_chg2_queue;
    wire [2:0]   bcast_chg2_level;
    wire         bcast_chg2_credit;
    wire         bank2_ready;
    wire         bank2_ring_out_valid;
    wire [63:0]  bank2_ring_out_data;
    wire         bank3_in0_valid;
    wire [9:0]   bank3_in0_queue;
    wire [11:0]  bank3_in0_delta;
    wire [3:0]   bank3_in0_credit;
    wire         bank3_in1_valid;
    wire [9:0]   bank3_in1_queue;
    wire [11:0]  bank3_in1_delta;
    wire [3:0]   bank3_in1_credit;
    wire         bank3_in2_valid;
    wire [9:0]   bank3_in2_queue;
    wire [11:0]  bank3_in2_delta;
    wire [3:0]   bank3_in2_credit;
    wire         bank3_in3_valid;
    wire [9:0]   bank3_in3_queue;
    wire [11:0]  bank3_in3_delta;
    wire [3:0]   bank3_in3_credit;
    wire         bank3_in4_valid;
    wire [9:0]   bank3_in4_queue;
    wire [11:0]  bank3_in4_delta;
    wire [3:0]   bank3_in4_credit;
    wire         bank3_chg_valid;
    wire [9:0]   bank3_chg_queue;
    wire [2:0]   bank3_chg_level;
    wire         bank3_chg_credit;
    wire         bcast_chg3_valid;
    wire [9:0]   bcast_chg3_queue;
    wire [2:0]   bcast_chg3_level;
    wire         bcast_chg3_credit;
    wire         bank3_ready;
    wire         bank3_ring_out_valid;
    wire [63:0]  bank3_ring_out_data;
    wire         bcast_ready;
    wire         bcast_flit_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] bcast_flit_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         bcast_ring_out_valid;
    wire [63:0]  bcast_ring_out_data;
    wire         center_flit_valid;
    wire [80:0]  center_flit_body;
    wire [15:0]  center_flit_checksum;
    wire         north_flit_valid;
    wire [80:0]  north_flit_body;
    wire [15:0]  north_flit_checksum;
    wire         south_flit_valid;
    wire [80:0]  south_flit_body;
    wire [15:0]  south_flit_checksum;
    wire [80:0]  upd0_body;
    wire [15:0]  upd0_checksum;
    wire [80:0]  upd1_body;
    wire [15:0]  upd1_checksum;
    wire [80:0]  upd2_body;
    wire [15:0]  upd2_checksum;
    wire [80:0]  upd3_body;
    wire [15:0]  upd3_checksum;
    wire         station_out_valid;
    wire [63:0]  station_out_data;
    wire         access_valid;
    wire         access_write;
    wire [15:0]  access_address;
    wire         access_done;
    wire         access_error;
    wire [31:0]  access_rdata;

    // reset registers
    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    // link ready
    // partition ready is ignored for 15 cycles after a core reset, because a short reset reaches the partitions' ready outputs late
    always @(posedge clk) begin
        if (!core_reset_n) begin
            settle <= 4'd0;
            core_up <= 1'b0;
            partition_ready <= 5'd0;
            all_ready <= 1'b0;
        end else begin
            if (settle != 4'd15) begin
                settle <= settle + 4'd1;
            end
            core_up <= 1'b1;
            partition_ready <= {bcast_ready, bank3_ready, bank2_ready, bank1_ready, bank0_ready};
            all_ready <= settle == 4'd15 && partition_ready == 5'h1F;
        end
    end

    // enqueue links
    csb_top_link #(
        .QUEUE_BITS (12)
    ) u_enq_link0 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (enq0_valid),
        .in_queue    (enq0_queue),
        .in_delta    (enq0_delta),
        .ready       (enq0_ready),
        .credit      (enq0_credit),
        .event_valid (enq0_event_valid),
        .event_queue (enq0_event_queue),
        .event_delta (enq0_event_delta),
        .freed       (enq0_freed),
        .drops_clear (drops_clear[0]),
        .drops       (enq0_drops)
    );

    csb_top_link #(
        .QUEUE_BITS (12)
    ) u_enq_link1 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (enq1_valid),
        .in_queue    (enq1_queue),
        .in_delta    (enq1_delta),
        .ready       (enq1_ready),
        .credit      (enq1_credit),
        .event_valid (enq1_event_valid),
        .event_queue (enq1_event_queue),
        .event_delta (enq1_event_delta),
        .freed       (enq1_freed),
        .drops_clear (drops_clear[1]),
        .drops       (enq1_drops)
    );

    csb_top_link #(
        .QUEUE_BITS (12)
    ) u_enq_link2 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (enq2_valid),
        .in_queue    (enq2_queue),
        .in_delta    (enq2_delta),
        .ready       (enq2_ready),
        .credit      (enq2_credit),
        .event_valid (enq2_event_valid),
        .event_queue (enq2_event_queue),
        .event_delta (enq2_event_delta),
        .freed       (enq2_freed),
        .drops_clear (drops_clear[2]),
        .drops       (enq2_drops)
    );

    csb_top_link #(
        .QUEUE_BITS (12)
    ) u_enq_link3 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (enq3_valid),
        .in_queue    (enq3_queue),
        .in_delta    (enq3_delta),
        .ready       (enq3_ready),
        .credit      (enq3_credit),
        .event_valid (enq3_event_valid),
        .event_queue (enq3_event_queue),
        .event_delta (enq3_event_delta),
        .freed       (enq3_freed),
        .drops_clear (drops_clear[3]),
        .drops       (enq3_drops)
    );

    // dequeue links
    csb_top_link #(
        .QUEUE_BITS (10)
    ) u_deq_link0 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (deq0_valid),
        .in_queue    (deq0_queue),
        .in_delta    (deq0_delta),
        .ready       (deq0_ready),
        .credit      (deq0_credit),
        .event_valid (deq0_event_valid),
        .event_queue (deq0_event_queue),
        .event_delta (deq0_event_delta),
        .freed       ({3'b000, deq0_freed}),
        .drops_clear (drops_clear[4]),
        .drops       (deq0_drops)
    );

    csb_top_link #(
        .QUEUE_BITS (10)
    ) u_deq_link1 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (deq1_valid),
        .in_queue    (deq1_queue),
        .in_delta    (deq1_delta),
        .ready       (deq1_ready),
        .credit      (deq1_credit),
        .event_valid (deq1_event_valid),
        .event_queue (deq1_event_queue),
        .event_delta (deq1_event_delta),
        .freed       ({3'b000, deq1_freed}),
        .drops_clear (drops_clear[5]),
        .drops       (deq1_drops)
    );

    csb_top_link #(
        .QUEUE_BITS (10)
    ) u_deq_link2 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (deq2_valid),
        .in_queue    (deq2_queue),
        .in_delta    (deq2_delta),
        .ready       (deq2_ready),
        .credit      (deq2_credit),
        .event_valid (deq2_event_valid),
        .event_queue (deq2_event_queue),
        .event_delta (deq2_event_delta),
        .freed       ({3'b000, deq2_freed}),
        .drops_clear (drops_clear[6]),
        .drops       (deq2_drops)
    );

    csb_top_link #(
        .QUEUE_BITS (10)
    ) u_deq_link3 (
        .clk         (clk),
        .port_rst_n  (rst_n),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .all_ready   (all_ready),
        .in_valid    (deq3_valid),
        .in_queue    (deq3_queue),
        .in_delta    (deq3_delta),
        .ready       (deq3_ready),
        .credit      (deq3_credit),
        .event_valid (deq3_event_valid),
        .event_queue (deq3_event_queue),
        .event_delta (deq3_event_delta),
        .freed       ({3'b000, deq3_freed}),
        .drops_clear (drops_clear[7]),
        .drops       (deq3_drops)
    );

    // crossbar channels, one per source and bank
    csb_top_channel u_channel_enq0_bank0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq0_event_valid && enq0_event_queue[11:10] == 2'd0),
        .push_queue  (enq0_event_queue[9:0]),
        .push_delta  (enq0_event_delta),
        .out_valid   (bank0_in0_valid),
        .out_queue   (bank0_in0_queue),
        .out_delta   (bank0_in0_delta),
        .bank_credit (bank0_in0_credit),
        .freed       (enq0_freed[0])
    );

    csb_top_channel u_channel_enq0_bank1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq0_event_valid && enq0_event_queue[11:10] == 2'd1),
        .push_queue  (enq0_event_queue[9:0]),
        .push_delta  (enq0_event_delta),
        .out_valid   (bank1_in0_valid),
        .out_queue   (bank1_in0_queue),
        .out_delta   (bank1_in0_delta),
        .bank_credit (bank1_in0_credit),
        .freed       (enq0_freed[1])
    );

    csb_top_channel u_channel_enq0_bank2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq0_event_valid && enq0_event_queue[11:10] == 2'd2),
        .push_queue  (enq0_event_queue[9:0]),
        .push_delta  (enq0_event_delta),
        .out_valid   (bank2_in0_valid),
        .out_queue   (bank2_in0_queue),
        .out_delta   (bank2_in0_delta),
        .bank_credit (bank2_in0_credit),
        .freed       (enq0_freed[2])
    );

    csb_top_channel u_channel_enq0_bank3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq0_event_valid && enq0_event_queue[11:10] == 2'd3),
        .push_queue  (enq0_event_queue[9:0]),
        .push_delta  (enq0_event_delta),
        .out_valid   (bank3_in0_valid),
        .out_queue   (bank3_in0_queue),
        .out_delta   (bank3_in0_delta),
        .bank_credit (bank3_in0_credit),
        .freed       (enq0_freed[3])
    );

    csb_top_channel u_channel_enq1_bank0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq1_event_valid && enq1_event_queue[11:10] == 2'd0),
        .push_queue  (enq1_event_queue[9:0]),
        .push_delta  (enq1_event_delta),
        .out_valid   (bank0_in1_valid),
        .out_queue   (bank0_in1_queue),
        .out_delta   (bank0_in1_delta),
        .bank_credit (bank0_in1_credit),
        .freed       (enq1_freed[0])
    );

    csb_top_channel u_channel_enq1_bank1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq1_event_valid && enq1_event_queue[11:10] == 2'd1),
        .push_queue  (enq1_event_queue[9:0]),
        .push_delta  (enq1_event_delta),
        .out_valid   (bank1_in1_valid),
        .out_queue   (bank1_in1_queue),
        .out_delta   (bank1_in1_delta),
        .bank_credit (bank1_in1_credit),
        .freed       (enq1_freed[1])
    );

    csb_top_channel u_channel_enq1_bank2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq1_event_valid && enq1_event_queue[11:10] == 2'd2),
        .push_queue  (enq1_event_queue[9:0]),
        .push_delta  (enq1_event_delta),
        .out_valid   (bank2_in1_valid),
        .out_queue   (bank2_in1_queue),
        .out_delta   (bank2_in1_delta),
        .bank_credit (bank2_in1_credit),
        .freed       (enq1_freed[2])
    );

    csb_top_channel u_channel_enq1_bank3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq1_event_valid && enq1_event_queue[11:10] == 2'd3),
        .push_queue  (enq1_event_queue[9:0]),
        .push_delta  (enq1_event_delta),
        .out_valid   (bank3_in1_valid),
        .out_queue   (bank3_in1_queue),
        .out_delta   (bank3_in1_delta),
        .bank_credit (bank3_in1_credit),
        .freed       (enq1_freed[3])
    );

    csb_top_channel u_channel_enq2_bank0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq2_event_valid && enq2_event_queue[11:10] == 2'd0),
        .push_queue  (enq2_event_queue[9:0]),
        .push_delta  (enq2_event_delta),
        .out_valid   (bank0_in2_valid),
        .out_queue   (bank0_in2_queue),
        .out_delta   (bank0_in2_delta),
        .bank_credit (bank0_in2_credit),
        .freed       (enq2_freed[0])
    );

    csb_top_channel u_channel_enq2_bank1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq2_event_valid && enq2_event_queue[11:10] == 2'd1),
        .push_queue  (enq2_event_queue[9:0]),
        .push_delta  (enq2_event_delta),
        .out_valid   (bank1_in2_valid),
        .out_queue   (bank1_in2_queue),
        .out_delta   (bank1_in2_delta),
        .bank_credit (bank1_in2_credit),
        .freed       (enq2_freed[1])
    );

    csb_top_channel u_channel_enq2_bank2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq2_event_valid && enq2_event_queue[11:10] == 2'd2),
        .push_queue  (enq2_event_queue[9:0]),
        .push_delta  (enq2_event_delta),
        .out_valid   (bank2_in2_valid),
        .out_queue   (bank2_in2_queue),
        .out_delta   (bank2_in2_delta),
        .bank_credit (bank2_in2_credit),
        .freed       (enq2_freed[2])
    );

    csb_top_channel u_channel_enq2_bank3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq2_event_valid && enq2_event_queue[11:10] == 2'd3),
        .push_queue  (enq2_event_queue[9:0]),
        .push_delta  (enq2_event_delta),
        .out_valid   (bank3_in2_valid),
        .out_queue   (bank3_in2_queue),
        .out_delta   (bank3_in2_delta),
        .bank_credit (bank3_in2_credit),
        .freed       (enq2_freed[3])
    );

    csb_top_channel u_channel_enq3_bank0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq3_event_valid && enq3_event_queue[11:10] == 2'd0),
        .push_queue  (enq3_event_queue[9:0]),
        .push_delta  (enq3_event_delta),
        .out_valid   (bank0_in3_valid),
        .out_queue   (bank0_in3_queue),
        .out_delta   (bank0_in3_delta),
        .bank_credit (bank0_in3_credit),
        .freed       (enq3_freed[0])
    );

    csb_top_channel u_channel_enq3_bank1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq3_event_valid && enq3_event_queue[11:10] == 2'd1),
        .push_queue  (enq3_event_queue[9:0]),
        .push_delta  (enq3_event_delta),
        .out_valid   (bank1_in3_valid),
        .out_queue   (bank1_in3_queue),
        .out_delta   (bank1_in3_delta),
        .bank_credit (bank1_in3_credit),
        .freed       (enq3_freed[1])
    );

    csb_top_channel u_channel_enq3_bank2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq3_event_valid && enq3_event_queue[11:10] == 2'd2),
        .push_queue  (enq3_event_queue[9:0]),
        .push_delta  (enq3_event_delta),
        .out_valid   (bank2_in3_valid),
        .out_queue   (bank2_in3_queue),
        .out_delta   (bank2_in3_delta),
        .bank_credit (bank2_in3_credit),
        .freed       (enq3_freed[2])
    );

    csb_top_channel u_channel_enq3_bank3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (enq3_event_valid && enq3_event_queue[11:10] == 2'd3),
        .push_queue  (enq3_event_queue[9:0]),
        .push_delta  (enq3_event_delta),
        .out_valid   (bank3_in3_valid),
        .out_queue   (bank3_in3_queue),
        .out_delta   (bank3_in3_delta),
        .bank_credit (bank3_in3_credit),
        .freed       (enq3_freed[3])
    );

    csb_top_channel u_channel_deq0 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (deq0_event_valid),
        .push_queue  (deq0_event_queue),
        .push_delta  (deq0_event_delta),
        .out_valid   (bank0_in4_valid),
        .out_queue   (bank0_in4_queue),
        .out_delta   (bank0_in4_delta),
        .bank_credit (bank0_in4_credit),
        .freed       (deq0_freed)
    );

    csb_top_channel u_channel_deq1 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (deq1_event_valid),
        .push_queue  (deq1_event_queue),
        .push_delta  (deq1_event_delta),
        .out_valid   (bank1_in4_valid),
        .out_queue   (bank1_in4_queue),
        .out_delta   (bank1_in4_delta),
        .bank_credit (bank1_in4_credit),
        .freed       (deq1_freed)
    );

    csb_top_channel u_channel_deq2 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (deq2_event_valid),
        .push_queue  (deq2_event_queue),
        .push_delta  (deq2_event_delta),
        .out_valid   (bank2_in4_valid),
        .out_queue   (bank2_in4_queue),
        .out_delta   (bank2_in4_delta),
        .bank_credit (bank2_in4_credit),
        .freed       (deq2_freed)
    );

    csb_top_channel u_channel_deq3 (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .push_valid  (deq3_event_valid),
        .push_queue  (deq3_event_queue),
        .push_delta  (deq3_event_delta),
        .out_valid   (bank3_in4_valid),
        .out_queue   (bank3_in4_queue),
        .out_delta   (bank3_in4_delta),
        .bank_credit (bank3_in4_credit),
        .freed       (deq3_freed)
    );

    // counter banks
    csb_bank u_bank0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bank_id        (2'd0),
        .in0_valid      (bank0_in0_valid),
        .in0_queue      (bank0_in0_queue),
        .in0_delta      (bank0_in0_delta),
        .in0_credit     (bank0_in0_credit),
        .in1_valid      (bank0_in1_valid),
        .in1_queue      (bank0_in1_queue),
        .in1_delta      (bank0_in1_delta),
        .in1_credit     (bank0_in1_credit),
        .in2_valid      (bank0_in2_valid),
        .in2_queue      (bank0_in2_queue),
        .in2_delta      (bank0_in2_delta),
        .in2_credit     (bank0_in2_credit),
        .in3_valid      (bank0_in3_valid),
        .in3_queue      (bank0_in3_queue),
        .in3_delta      (bank0_in3_delta),
        .in3_credit     (bank0_in3_credit),
        .in4_valid      (bank0_in4_valid),
        .in4_queue      (bank0_in4_queue),
        .in4_delta      (bank0_in4_delta),
        .in4_credit     (bank0_in4_credit),
        .chg_valid      (bank0_chg_valid),
        .chg_queue      (bank0_chg_queue),
        .chg_level      (bank0_chg_level),
        .chg_credit     (bank0_chg_credit),
        .ready          (bank0_ready),
        .ring_in_valid  (station_out_valid),
        .ring_in_data   (station_out_data),
        .ring_out_valid (bank0_ring_out_valid),
        .ring_out_data  (bank0_ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in[13:0]),
        .scan_out       (scan_out[13:0])
    );

    csb_bank u_bank1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bank_id        (2'd1),
        .in0_valid      (bank1_in0_valid),
        .in0_queue      (bank1_in0_queue),
        .in0_delta      (bank1_in0_delta),
        .in0_credit     (bank1_in0_credit),
        .in1_valid      (bank1_in1_valid),
        .in1_queue      (bank1_in1_queue),
        .in1_delta      (bank1_in1_delta),
        .in1_credit     (bank1_in1_credit),
        .in2_valid      (bank1_in2_valid),
        .in2_queue      (bank1_in2_queue),
        .in2_delta      (bank1_in2_delta),
        .in2_credit     (bank1_in2_credit),
        .in3_valid      (bank1_in3_valid),
        .in3_queue      (bank1_in3_queue),
        .in3_delta      (bank1_in3_delta),
        .in3_credit     (bank1_in3_credit),
        .in4_valid      (bank1_in4_valid),
        .in4_queue      (bank1_in4_queue),
        .in4_delta      (bank1_in4_delta),
        .in4_credit     (bank1_in4_credit),
        .chg_valid      (bank1_chg_valid),
        .chg_queue      (bank1_chg_queue),
        .chg_level      (bank1_chg_level),
        .chg_credit     (bank1_chg_credit),
        .ready          (bank1_ready),
        .ring_in_valid  (bank0_ring_out_valid),
        .ring_in_data   (bank0_ring_out_data),
        .ring_out_valid (bank1_ring_out_valid),
        .ring_out_data  (bank1_ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:14]),
        .scan_out       (scan_out[27:14])
    );

    csb_bank u_bank2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bank_id        (2'd2),
        .in0_valid      (bank2_in0_valid),
        .in0_queue      (bank2_in0_queue),
        .in0_delta      (bank2_in0_delta),
        .in0_credit     (bank2_in0_credit),
        .in1_valid      (bank2_in1_valid),
        .in1_queue      (bank2_in1_queue),
        .in1_delta      (bank2_in1_delta),
        .in1_credit     (bank2_in1_credit),
        .in2_valid      (bank2_in2_valid),
        .in2_queue      (bank2_in2_queue),
        .in2_delta      (bank2_in2_delta),
        .in2_credit     (bank2_in2_credit),
        .in3_valid      (bank2_in3_valid),
        .in3_queue      (bank2_in3_queue),
        .in3_delta      (bank2_in3_delta),
        .in3_credit     (bank2_in3_credit),
        .in4_valid      (bank2_in4_valid),
        .in4_queue      (bank2_in4_queue),
        .in4_delta      (bank2_in4_delta),
        .in4_credit     (bank2_in4_credit),
        .chg_valid      (bank2_chg_valid),
        .chg_queue      (bank2_chg_queue),
        .chg_level      (bank2_chg_level),
        .chg_credit     (bank2_chg_credit),
        .ready          (bank2_ready),
        .ring_in_valid  (bank1_ring_out_valid),
        .ring_in_data   (bank1_ring_out_data),
        .ring_out_valid (bank2_ring_out_valid),
        .ring_out_data  (bank2_ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in[41:28]),
        .scan_out       (scan_out[41:28])
    );

    csb_bank u_bank3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bank_id        (2'd3),
        .in0_valid      (bank3_in0_valid),
        .in0_queue      (bank3_in0_queue),
        .in0_delta      (bank3_in0_delta),
        .in0_credit     (bank3_in0_credit),
        .in1_valid      (bank3_in1_valid),
        .in1_queue      (bank3_in1_queue),
        .in1_delta      (bank3_in1_delta),
        .in1_credit     (bank3_in1_credit),
        .in2_valid      (bank3_in2_valid),
        .in2_queue      (bank3_in2_queue),
        .in2_delta      (bank3_in2_delta),
        .in2_credit     (bank3_in2_credit),
        .in3_valid      (bank3_in3_valid),
        .in3_queue      (bank3_in3_queue),
        .in3_delta      (bank3_in3_delta),
        .in3_credit     (bank3_in3_credit),
        .in4_valid      (bank3_in4_valid),
        .in4_queue      (bank3_in4_queue),
        .in4_delta      (bank3_in4_delta),
        .in4_credit     (bank3_in4_credit),
        .chg_valid      (bank3_chg_valid),
        .chg_queue      (bank3_chg_queue),
        .chg_level      (bank3_chg_level),
        .chg_credit     (bank3_chg_credit),
        .ready          (bank3_ready),
        .ring_in_valid  (bank2_ring_out_valid),
        .ring_in_data   (bank2_ring_out_data),
        .ring_out_valid (bank3_ring_out_valid),
        .ring_out_data  (bank3_ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in[55:42]),
        .scan_out       (scan_out[55:42])
    );

    // change channels
    csb_top_change u_change0 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .bank_valid   (bank0_chg_valid),
        .bank_queue   (bank0_chg_queue),
        .bank_level   (bank0_chg_level),
        .bank_credit  (bank0_chg_credit),
        .bcast_valid  (bcast_chg0_valid),
        .bcast_queue  (bcast_chg0_queue),
        .bcast_level  (bcast_chg0_level),
        .bcast_credit (bcast_chg0_credit)
    );

    csb_top_change u_change1 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .bank_valid   (bank1_chg_valid),
        .bank_queue   (bank1_chg_queue),
        .bank_level   (bank1_chg_level),
        .bank_credit  (bank1_chg_credit),
        .bcast_valid  (bcast_chg1_valid),
        .bcast_queue  (bcast_chg1_queue),
        .bcast_level  (bcast_chg1_level),
        .bcast_credit (bcast_chg1_credit)
    );

    csb_top_change u_change2 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .bank_valid   (bank2_chg_valid),
        .bank_queue   (bank2_chg_queue),
        .bank_level   (bank2_chg_level),
        .bank_credit  (bank2_chg_credit),
        .bcast_valid  (bcast_chg2_valid),
        .bcast_queue  (bcast_chg2_queue),
        .bcast_level  (bcast_chg2_level),
        .bcast_credit (bcast_chg2_credit)
    );

    csb_top_change u_change3 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .bank_valid   (bank3_chg_valid),
        .bank_queue   (bank3_chg_queue),
        .bank_level   (bank3_chg_level),
        .bank_credit  (bank3_chg_credit),
        .bcast_valid  (bcast_chg3_valid),
        .bcast_queue  (bcast_chg3_queue),
        .bcast_level  (bcast_chg3_level),
        .bcast_credit (bcast_chg3_credit)
    );

    // broadcaster
    csb_bcast u_bcast (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .chg0_valid     (bcast_chg0_valid),
        .chg0_queue     (bcast_chg0_queue),
        .chg0_level     (bcast_chg0_level),
        .chg0_credit    (bcast_chg0_credit),
        .chg1_valid     (bcast_chg1_valid),
        .chg1_queue     (bcast_chg1_queue),
        .chg1_level     (bcast_chg1_level),
        .chg1_credit    (bcast_chg1_credit),
        .chg2_valid     (bcast_chg2_valid),
        .chg2_queue     (bcast_chg2_queue),
        .chg2_level     (bcast_chg2_level),
        .chg2_credit    (bcast_chg2_credit),
        .chg3_valid     (bcast_chg3_valid),
        .chg3_queue     (bcast_chg3_queue),
        .chg3_level     (bcast_chg3_level),
        .chg3_credit    (bcast_chg3_credit),
        .flit_valid     (bcast_flit_valid),
        .flit_data      (bcast_flit_data),
        .ready          (bcast_ready),
        .ring_in_valid  (bank3_ring_out_valid),
        .ring_in_data   (bank3_ring_out_data),
        .ring_out_valid (bcast_ring_out_valid),
        .ring_out_data  (bcast_ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in[63:56]),
        .scan_out       (scan_out[63:56])
    );

    // top scan chains are stitched after placement
    assign scan_out[79:64] = 16'd0;

    // flit fan-out
    // bits [46:16] are not registered. They are always zero, because a flit carries one record of at most
    // 72 bits from bit 118.
    csb_top_flit_stage u_flit_center (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (bcast_flit_valid),
        .in_body      (bcast_flit_data[127:47]),
        .in_checksum  (bcast_flit_data[15:0]),
        .out_valid    (center_flit_valid),
        .out_body     (center_flit_body),
        .out_checksum (center_flit_checksum)
    );

    csb_top_flit_stage u_flit_north (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (center_flit_valid),
        .in_body      (center_flit_body),
        .in_checksum  (center_flit_checksum),
        .out_valid    (north_flit_valid),
        .out_body     (north_flit_body),
        .out_checksum (north_flit_checksum)
    );

    csb_top_flit_stage u_flit_south (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (center_flit_valid),
        .in_body      (center_flit_body),
        .in_checksum  (center_flit_checksum),
        .out_valid    (south_flit_valid),
        .out_body     (south_flit_body),
        .out_checksum (south_flit_checksum)
    );

    csb_top_flit_stage u_upd0 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (north_flit_valid),
        .in_body      (north_flit_body),
        .in_checksum  (north_flit_checksum),
        .out_valid    (upd0_valid),
        .out_body     (upd0_body),
        .out_checksum (upd0_checksum)
    );

    csb_top_flit_stage u_upd1 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (north_flit_valid),
        .in_body      (north_flit_body),
        .in_checksum  (north_flit_checksum),
        .out_valid    (upd1_valid),
        .out_body     (upd1_body),
        .out_checksum (upd1_checksum)
    );

    csb_top_flit_stage u_upd2 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (south_flit_valid),
        .in_body      (south_flit_body),
        .in_checksum  (south_flit_checksum),
        .out_valid    (upd2_valid),
        .out_body     (upd2_body),
        .out_checksum (upd2_checksum)
    );

    csb_top_flit_stage u_upd3 (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .in_valid     (south_flit_valid),
        .in_body      (south_flit_body),
        .in_checksum  (south_flit_checksum),
        .out_valid    (upd3_valid),
        .out_body     (upd3_body),
        .out_checksum (upd3_checksum)
    );

    assign upd0_flit = {upd0_body, 31'd0, upd0_checksum};
    assign upd1_flit = {upd1_body, 31'd0, upd1_checksum};
    assign upd2_flit = {upd2_body, 31'd0, upd2_checksum};
    assign upd3_flit = {upd3_body, 31'd0, upd3_checksum};

    // ring station 0
    csb_ring_station u_station (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .station        (3'd0),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (station_out_valid),
        .ring_out_data  (station_out_data),
        .clk            (clk),
        .rst_n          (core_reset_n),
        .core_ready     (core_up),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        /* verilator lint_off PINCONNECTEMPTY */
        .access_wdata   (),
        /* verilator lint_on PINCONNECTEMPTY */
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    csb_top_regs u_regs (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata),
        .link_ready     ({deq3_ready, deq2_ready, deq1_ready, deq0_ready, enq3_ready, enq2_ready, enq1_ready, enq0_ready}),
        .drops          ({deq3_drops, deq2_drops, deq1_drops, deq0_drops, enq3_drops, enq2_drops, enq1_drops, enq0_drops}),
        .drops_clear    (drops_clear)
    );

    // ring return register, cleared by the port's ring reset as the stations are
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= bcast_ring_out_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (bcast_ring_out_valid) begin
            ring_out_data <= bcast_ring_out_data;
        end
    end

endmodule
