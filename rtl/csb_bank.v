module csb_bank #(
    parameter PROFILES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [1:0]  bank_id,
    input  wire        in0_valid,
    input  wire [9:0]  in0_queue,
    input  wire [11:0] in0_delta,
    output wire [3:0]  in0_credit,
    input  wire        in1_valid,
    input  wire [9:0]  in1_queue,
    input  wire [11:0] in1_delta,
    output wire [3:0]  in1_credit,
    input  wire        in2_valid,
    input  wire [9:0]  in2_queue,
    input  wire [11:0] in2_delta,
    output wire [3:0]  in2_credit,
    input  wire        in3_valid,
    input  wire [9:0]  in3_queue,
    input  wire [11:0] in3_delta,
    output wire [3:0]  in3_credit,
    input  wire        in4_valid,
    input  wire [9:0]  in4_queue,
    input  wire [11:0] in4_delta,
    output wire [3:0]  in4_credit,
    output wire        chg_valid,
    output wire [9:0]  chg_queue,
    output wire [2:0]  chg_level,
    input  wire        chg_credit,
    output wire        ready,
    input  wire        ring_in_valid,
    input  wire [63:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [63:0] ring_out_data,
    input  wire        scan_en,
    input  wire [13:0] scan_in,
    output wire [13:0] scan_out
);

    // core reset and station number sampling; the ring station takes the
    // port's ring reset itself, so that it leaves reset with the port
    reg        core_reset_n;
    reg  [2:0] station;

    always @(posedge clk) begin
        core_reset_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        station <= {1'b0, bank_id} + 3'd1;
    end

    // reset sweep
    wire       sweeping;
    wire [6:0] sweep_address;
    wire       sweep_done;

    csb_bank_reset_sweep u_reset_sweep (
        .clk      (clk),
        .rst_n    (core_reset_n),
        .sweeping (sweeping),
        .address  (sweep_address),
        .done     (sweep_done),
        .ready    (ready)
    );

    // inputs, source 4 carries the dequeues
    wire [4:0]   in_valid = {in4_valid, in3_valid, in2_valid, in1_valid, in0_valid};
    wire [49:0]  in_queue = {in4_queue, in3_queue, in2_queue, in1_queue, in0_queue};
    wire [59:0]  in_delta = {in4_delta, in3_delta, in2_delta, in1_delta, in0_delta};
    wire [19:0]  in_credit;
    wire [19:0]  head_valid;
    wire [159:0] head_queue;
    wire [239:0] head_delta;
    wire [19:0]  head_grant;

    assign in0_credit = in_credit[3:0];
    assign in1_credit = in_credit[7:4];
    assign in2_credit = in_credit[11:8];
    assign in3_credit = in_credit[15:12];
    assign in4_credit = in_credit[19:16];

    genvar source;
    genvar lane;

    generate
        for (source = 0; source < 5; source = source + 1) begin : sources
            csb_bank_input u_input (
                .clk        (clk),
                .rst_n      (core_reset_n),
                .scan_en    (scan_en),
                .in_valid   (in_valid[source]),
                .in_queue   (in_queue[source*10 +: 10]),
                .in_delta   (in_delta[source*12 +: 12]),
                .in_credit  (in_credit[source*4 +: 4]),
                .grant      (head_grant[source*4 +: 4]),
                .head_valid (head_valid[source*4 +: 4]),
                .head_queue (head_queue[source*32 +: 32]),
                .head_delta (head_delta[source*48 +: 48])
            );
        end
    endgenerate

    // profiles
    wire [PROFILES*144-1:0] profile_values;
    wire [PROFILES-1:0]     profile_write;
    wire [2:0]              profile_register;
    wire [17:0]             profile_data;

    csb_bank_profiles #(
        .PROFILES (PROFILES)
    ) u_profiles (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .write_profile  (profile_write),
        .write_register (profile_register),
        .write_data     (profile_data),
        .profile_values (profile_values)
    );

    // lanes
    wire         requantize_start;
    wire [3:0]   requantize_running;
    wire [3:0]   ring_request;
    wire [7:0]   ring_queue;
    wire         ring_write;
    wire [3:0]   ring_profile;
    wire [3:0]   ring_grant;
    wire [3:0]   ring_done;
    wire [103:0] ring_data;
    wire [3:0]   saturated;
    wire [3:0]   change_valid;
    wire [3:0]   change_pop;
    wire [43:0]  change_head;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            wire [4:0]  source_valid;
            wire [39:0] source_queue;
            wire [59:0] source_delta;
            wire [4:0]  source_grant;
            wire        admit;
            wire        read_clock_enable;
            wire        issue;
            wire [7:0]  issue_queue;
            wire [11:0] issue_delta;
            wire [63:0] read_data;
            wire        write_enable;
            wire [6:0]  write_address;
            wire [63:0] write_data;
            wire [63:0] write_mask;
            wire        change_push;
            wire [10:0] change_entry;
            wire [2:0]  change_count;

            for (source = 0; source < 5; source = source + 1) begin : heads
                assign source_valid[source] = head_valid[source*4+lane];
                assign source_queue[source*8 +: 8] = head_queue[(source*4+lane)*8 +: 8];
                assign source_delta[source*12 +: 12] = head_delta[(source*4+lane)*12 +: 12];
                assign head_grant[source*4+lane] = source_grant[source];
            end

            csb_bank_arbiter u_arbiter (
                .clk                (clk),
                .rst_n              (core_reset_n),
                .scan_en            (scan_en),
                .enable             (sweep_done),
                .admit              (admit),
                .write_enable       (write_enable),
                .write_address      (write_address),
                .source_valid       (source_valid),
                .source_queue       (source_queue),
                .source_delta       (source_delta),
                .source_grant       (source_grant),
                .requantize_start   (requantize_start),
                .requantize_running (requantize_running[lane]),
                .ring_valid         (ring_request[lane]),
                .ring_queue         (ring_queue),
                .ring_grant         (ring_grant[lane]),
                .read_clock_enable  (read_clock_enable),
                .issue              (issue),
                .issue_queue        (issue_queue),
                .issue_delta        (issue_delta)
            );

            // the write enable is a register output, so it also enables the write clock
            csb_sram_128x64 u_sram (
                .clk                (clk),
                .scan_en            (scan_en),
                .read_clock_enable  (read_clock_enable),
                .read_enable        (issue),
                .read_address       (issue_queue[7:1]),
                .read_data          (read_data),
                .write_clock_enable (write_enable),
                .write_enable       (write_enable),
                .write_address      (write_address),
                .write_data         (write_data),
                .write_mask         (write_mask)
            );

            csb_bank_lane #(
                .PROFILES (PROFILES)
            ) u_lane (
                .clk                 (clk),
                .rst_n               (core_reset_n),
                .scan_en             (scan_en),
                .read_clock_enable   (read_clock_enable),
                .issue               (issue),
                .issue_queue         (issue_queue),
                .issue_delta         (issue_delta),
                .issue_ring          (ring_grant[lane]),
                .ring_write          (ring_write),
                .ring_profile        (ring_profile),
                .read_data           (read_data),
                .profile_values      (profile_values),
                .sweep_write         (sweeping),
                .sweep_address       (sweep_address),
                .write_enable        (write_enable),
                .write_address       (write_address),
                .write_data          (write_data),
                .write_mask          (write_mask),
                .change_count        (change_count),
                .admit               (admit),
                .change_valid        (change_push),
                .change_entry        (change_entry),
                .ring_done           (ring_done[lane]),
                .ring_data           (ring_data[lane*26 +: 26]),
                .saturated           (saturated[lane])
            );

            csb_bank_change_queue u_change_queue (
                .clk        (clk),
                .rst_n      (core_reset_n),
                .scan_en    (scan_en),
                .push       (change_push),
                .push_entry (change_entry),
                .pop        (change_pop[lane]),
                .count      (change_count),
                .head_valid (change_valid[lane]),
                .head_entry (change_head[lane*11 +: 11])
            );
        end
    endgenerate

    // change output
    csb_bank_change_output u_change_output (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .head_valid (change_valid),
        .head_entry (change_head),
        .pop        (change_pop),
        .chg_credit (chg_credit),
        .chg_valid  (chg_valid),
        .chg_queue  (chg_queue),
        .chg_level  (chg_level)
    );

    // register ring
    wire        access_valid;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_wdata;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_rdata;

    csb_ring_station u_ring_station (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .station        (station),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst_n          (core_reset_n),
        .core_ready     (sweep_done),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    csb_bank_registers #(
        .PROFILES (PROFILES)
    ) u_registers (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .access_valid       (access_valid),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_wdata       (access_wdata),
        .access_done        (access_done),
        .access_error       (access_error),
        .access_rdata       (access_rdata),
        .ready              (sweep_done),
        .requantize_running (|requantize_running),
        .saturated          (saturated),
        .profile_values     (profile_values),
        .profile_write      (profile_write),
        .profile_register   (profile_register),
        .profile_data       (profile_data),
        .requantize_start   (requantize_start),
        .ring_request       (ring_request),
        .ring_queue         (ring_queue),
        .ring_write         (ring_write),
        .ring_profile       (ring_profile),
        .ring_grant         (ring_grant),
        .ring_done          (ring_done),
        .ring_data          (ring_data)
    );

    // chains are stitched after placement
    assign scan_out = 14'd0;

endmodule
