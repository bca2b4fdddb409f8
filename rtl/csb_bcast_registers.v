module csb_bcast_registers (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        running,
    input  wire [3:0]  change_credit,
    input  wire        flit_valid,
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg         access_error,
    output reg  [31:0] access_rdata,
    output reg         refresh_enable,
    output wire [7:0]  refresh_gap_next
);

    localparam [15:0] CONTROL = 16'h2000;
    localparam [15:0] STATUS  = 16'h2001;
    localparam [15:0] CHANGES = 16'h2002;
    localparam [15:0] FLITS   = 16'h2003;
    localparam [15:0] REFRESH_GAP = 16'h2004;

    // change and flit counters
    // each is split into halves joined by a registered carry, so the upper half lags the lower one by a cycle
    reg [15:0] change_low;
    reg [15:0] change_high;
    reg        change_carry;
    reg [15:0] flit_low;
    reg [15:0] flit_high;
    reg        flit_carry;

    // a credit pulse for every change written to a mirror
    wire [2:0]  change_total = {2'd0, change_credit[0]} + {2'd0, change_credit[1]}
                             + {2'd0, change_credit[2]} + {2'd0, change_credit[3]};
    wire [16:0] change_low_next = {1'b0, change_low} + {14'd0, change_total};
    wire [16:0] flit_low_next = {1'b0, flit_low} + {16'd0, flit_valid};

    // change low half gate
    wire change_low_clk;

    csb_clock_gate u_change_low_gate (
        .clk       (clk),
        .enable    (change_credit != 4'd0 || !reset_n),
        .scan_en   (scan_en),
        .gated_clk (change_low_clk)
    );

    always @(posedge change_low_clk) begin
        if (!reset_n) begin
            change_low <= 16'd0;
        end else begin
            change_low <= change_low_next[15:0];
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            change_high <= 16'd0;
            change_carry <= 1'b0;
            flit_low <= 16'd0;
            flit_high <= 16'd0;
            flit_carry <= 1'b0;
        end else begin
            change_carry <= change_low_next[16];
            change_high <= change_high + {15'd0, change_carry};
            flit_low <= flit_low_next[15:0];
            flit_carry <= flit_low_next[16];
            flit_high <= flit_high + {15'd0, flit_carry};
        end
    end

    // ring access
    // an access waits while a carry is pending, so that a read never sees the two halves of a counter apart
    wire start = access_valid && !access_done && !change_carry && !flit_carry;
    reg        result_error;
    reg [31:0] result_value;

    // refresh gap
    // the scanner takes the value being written in the same cycle, so a write counts from the next decision
    reg  [7:0] refresh_gap;
    wire       gap_out_of_range = access_wdata[31:8] != 24'd0;
    wire       gap_write = start && access_write && access_address == REFRESH_GAP && !gap_out_of_range;

    assign refresh_gap_next = gap_write ? access_wdata[7:0] : refresh_gap;

    // a superset of the gap write, because the full address and range decode is too deep for the gate enable
    wire gap_clk;

    csb_clock_gate u_gap_gate (
        .clk       (clk),
        .enable    ((start && access_write) || !reset_n),
        .scan_en   (scan_en),
        .gated_clk (gap_clk)
    );

    always @(posedge gap_clk) begin
        if (!reset_n) begin
            refresh_gap <= 8'd3;
        end else begin
            refresh_gap <= refresh_gap_next;
        end
    end

    always @(*) begin
        result_error = 1'b0;
        result_value = 32'd0;
        case (access_address)
            CONTROL: begin
                result_value = {31'd0, refresh_enable};
            end
            STATUS: begin
                result_error = access_write;
                result_value = {31'd0, running};
            end
            CHANGES: begin
                result_error = access_write;
                result_value = {change_high, change_low};
            end
            FLITS: begin
                result_error = access_write;
                result_value = {flit_high, flit_low};
            end
            REFRESH_GAP: begin
                result_error = access_write && gap_out_of_range;
                result_value = {24'd0, refresh_gap};
            end
            default: begin
                result_error = 1'b1;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            access_done <= 1'b0;
            refresh_enable <= 1'b1;
        end else begin
            access_done <= start;
            if (start && access_write && access_address == CONTROL) begin
                refresh_enable <= access_wdata[0];
            end
        end
    end

    wire result_clk;

    csb_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        access_error <= result_error;
        access_rdata <= access_write ? 32'd0 : result_value;
    end

endmodule
