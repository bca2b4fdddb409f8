module csb_bank_lane #(
    parameter PROFILES = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    read_clock_enable,
    input  wire                    issue,
    input  wire [7:0]              issue_queue,
    input  wire [11:0]             issue_delta,
    input  wire                    issue_ring,
    input  wire                    ring_write,
    input  wire [3:0]              ring_profile,
    input  wire [63:0]             read_data,
    input  wire [PROFILES*144-1:0] profile_values,
    input  wire                    sweep_write,
    input  wire [6:0]              sweep_address,
    output reg                     write_enable,
    output reg  [6:0]              write_address,
    output wire [63:0]             write_data,
    output wire [63:0]             write_mask,
    input  wire [2:0]              change_count,
    output wire                    admit,
    output reg                     change_valid,
    output wire [10:0]             change_entry,
    output wire                    ring_done,
    output wire [25:0]             ring_data,
    output reg                     saturated
);

    // edge 3, the macro samples the read address
    reg         read_valid;
    reg  [7:0]  read_queue;
    reg  [11:0] read_delta;
    reg         read_ring;
    reg         read_profile_write;

    // edge 4, read data
    reg         fetch_valid;
    reg  [7:0]  fetch_queue;
    reg  [11:0] fetch_delta;
    reg         fetch_ring;
    reg         fetch_profile_write;
    reg  [25:0] fetch_word;
    reg         take_sum;
    reg         take_write;
    reg         take_history;
    reg         take_memory;

    // edge 5, sum and thresholds
    reg         sum_valid;
    reg  [7:0]  sum_queue;
    reg  [18:0] sum_depth;
    reg  [17:0] sum_clamped;
    reg  [2:0]  sum_last;
    reg  [3:0]  sum_profile;
    reg         sum_follows;
    reg         sum_ring;
    reg  [125:0] sum_threshold;
    reg  [132:0] sum_lowered;

    // edge 6, write register
    reg         write_valid;
    reg  [7:0]  write_queue;
    reg  [18:0] write_depth;
    reg  [2:0]  write_level;
    reg  [3:0]  write_profile;
    reg         write_ring;
    reg         write_low;
    reg         write_high;

    // the write that landed one edge after the read
    reg  [18:0] history_depth;
    reg  [2:0]  history_level;
    reg  [3:0]  history_profile;

    // stage clocks
    // Each stage loads only behind a valid access, and its data are not looked at otherwise. The read stage
    // takes the read clock enable of the macro, a superset of issue.
    wire read_clk;
    wire fetch_clk;
    wire sum_clk;
    wire write_clk;
    wire history_clk;

    csb_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    csb_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (fetch_clk)
    );

    csb_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (fetch_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    // the reset sweep also loads the write register
    csb_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (sum_valid || sweep_write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    csb_clock_gate u_history_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (history_clk)
    );

    // read stage
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always @(posedge read_clk) begin
        read_queue <= issue_queue;
        read_delta <= issue_delta;
        read_ring <= issue_ring;
        read_profile_write <= issue_ring && ring_write;
    end

    // fetch stage
    wire match_sum = fetch_valid && fetch_queue == read_queue;
    wire match_write = sum_valid && sum_queue == read_queue;
    wire match_history = write_valid && write_queue == read_queue;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
        end else begin
            fetch_valid <= read_valid;
        end
    end

    always @(posedge fetch_clk) begin
        fetch_queue <= read_queue;
        fetch_delta <= read_delta;
        fetch_ring <= read_ring;
        fetch_profile_write <= read_profile_write;
        fetch_word <= read_queue[0] ? read_data[57:32] : read_data[25:0];
        take_sum <= match_sum;
        take_write <= !match_sum && match_write;
        take_history <= !match_sum && !match_write && match_history;
        take_memory <= !match_sum && !match_write && !match_history;
    end

    // operand from the youngest older access to the queue
    wire [18:0] operand_depth = ({19{take_write}} & write_depth)
                              | ({19{take_history}} & history_depth)
                              | ({19{take_memory}} & fetch_word[18:0]);

    wire [2:0] operand_level = ({3{take_write}} & write_level)
                             | ({3{take_history}} & history_level)
                             | ({3{take_memory}} & fetch_word[21:19]);

    wire [3:0] operand_profile = ({4{take_sum}} & sum_profile)
                               | ({4{take_write}} & write_profile)
                               | ({4{take_history}} & history_profile)
                               | ({4{take_memory}} & fetch_word[25:22]);

    // add and saturate
    // the add register has an adder of its own, which keeps the forward mux out of the add loop
    wire [19:0] delta = {{8{fetch_delta[11]}}, fetch_delta};
    wire [19:0] total_follow = {sum_depth[18], sum_depth} + delta;
    wire [19:0] total_other = {operand_depth[18], operand_depth} + delta;
    wire [19:0] total = take_sum ? total_follow : total_other;
    wire        overflow = total[19] ^ total[18];
    wire [18:0] depth = overflow ? {total[19], {18{!total[19]}}} : total[18:0];

    // threshold select
    // the ring holds the profile number of its access until the access completes
    wire [3:0]          profile = fetch_profile_write ? ring_profile : operand_profile;
    wire [PROFILES-1:0] profile_hit = {{(PROFILES-1){1'b0}}, 1'b1} << profile;
    reg  [143:0]        selected;
    reg  [132:0]        lowered;
    integer             index;

    always @(*) begin
        selected = 144'd0;
        for (index = 0; index < PROFILES; index = index + 1) begin
            selected = selected | ({144{profile_hit[index]}} & profile_values[index*144 +: 144]);
        end
    end

    // a threshold lowered by the hysteresis may go below zero
    always @(*) begin
        for (index = 0; index < 7; index = index + 1) begin
            lowered[index*19 +: 19] = {1'b0, selected[index*18 +: 18]} - {1'b0, selected[143:126]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            saturated <= 1'b0;
        end else begin
            sum_valid <= fetch_valid;
            saturated <= fetch_valid && overflow;
        end
    end

    always @(posedge sum_clk) begin
        sum_queue <= fetch_queue;
        sum_depth <= depth;
        sum_clamped <= depth[18] ? 18'd0 : depth[17:0];
        sum_last <= operand_level;
        sum_profile <= profile;
        sum_follows <= take_sum;
        sum_ring <= fetch_ring;
        sum_threshold <= selected[125:0];
        sum_lowered <= lowered;
    end

    // quantize with hysteresis
    function [2:0] ones;
        input [6:0] bits;
        integer position;
        begin
            ones = 3'd0;
            for (position = 0; position < 7; position = position + 1) begin
                ones = ones + {2'b00, bits[position]};
            end
        end
    endfunction

    // the depth is clamped at zero in its own register, outside the add loop
    reg  [6:0] reach;
    reg  [6:0] reach_lowered;

    always @(*) begin
        for (index = 0; index < 7; index = index + 1) begin
            reach[index] = sum_clamped >= sum_threshold[index*18 +: 18];
            reach_lowered[index] = sum_lowered[index*19+18] || sum_clamped >= sum_lowered[index*19 +: 18];
        end
    end

    wire [2:0] rise = ones(reach);
    wire [2:0] fall = ones(reach_lowered);
    wire [2:0] last = sum_follows ? write_level : sum_last;
    wire [2:0] kept = fall < last ? fall : last;
    wire [2:0] level = rise >= last ? rise : kept;

    // write register, also used by the reset sweep
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_enable <= 1'b0;
            change_valid <= 1'b0;
        end else begin
            write_valid <= sum_valid;
            write_enable <= sum_valid || sweep_write;
            change_valid <= sum_valid && level != last;
        end
    end

    always @(posedge write_clk) begin
        write_queue <= sum_queue;
        write_ring <= sum_ring;
        write_address <= sweep_write ? sweep_address : sum_queue[7:1];
        write_low <= sweep_write || !sum_queue[0];
        write_high <= sweep_write || sum_queue[0];
        write_depth <= sweep_write ? 19'd0 : sum_depth;
        write_level <= sweep_write ? 3'd0 : level;
        write_profile <= sweep_write ? 4'd0 : sum_profile;
    end

    wire [31:0] half = {6'd0, write_profile, write_level, write_depth};

    assign write_data = {half, half};
    assign write_mask = {{32{write_high}}, {32{write_low}}};

    always @(posedge history_clk) begin
        history_depth <= write_depth;
        history_level <= write_level;
        history_profile <= write_profile;
    end

    // admission, a change queue entry for every access in flight and the new one
    wire [2:0] in_flight = {2'b00, read_valid} + {2'b00, fetch_valid} + {2'b00, sum_valid} + {2'b00, change_valid};

    assign admit = {1'b0, change_count} + {1'b0, in_flight} < 4'd4;

    assign change_entry = {write_queue, write_level};
    assign ring_done = write_valid && write_ring;
    assign ring_data = half[25:0];

endmodule
