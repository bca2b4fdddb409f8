module csb_ring_station (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [2:0]  station,
    input  wire        ring_in_valid,
    input  wire [63:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [63:0] ring_out_data,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    output reg         access_valid,
    output reg         access_write,
    output reg  [15:0] access_address,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_rdata
);

    localparam RING_FLUSH_REQUEST = 3'd0;
    localparam RING_FLUSH_WAIT    = 3'd1;
    localparam RING_IDLE          = 3'd2;
    localparam RING_WAIT_ACK      = 3'd3;
    localparam RING_RELEASE       = 3'd4;
    localparam RING_RETURN        = 3'd5;

    localparam CORE_IDLE  = 2'd0;
    localparam CORE_BUSY  = 2'd1;
    localparam CORE_ACK   = 2'd2;
    localparam CORE_FLUSH = 2'd3;

    localparam STATUS_REQUEST = 2'd0;
    localparam STATUS_DONE    = 2'd1;
    localparam STATUS_ERROR   = 2'd2;
    localparam STATUS_BUSY    = 2'd3;

    reg         in_valid;
    reg  [63:0] in_data;
    reg  [2:0]  ring_state;
    reg         request;
    reg         flush_request;
    reg  [3:0]  held_header;
    reg  [57:0] held_body;
    reg         done_error;
    reg  [31:0] done_rdata;

    reg  [1:0]  core_state;
    reg         acknowledge;
    reg         flush_acknowledge;
    reg         result_error;
    reg  [31:0] result_rdata;

    wire        request_sync;
    wire        flush_request_sync;
    wire        acknowledge_sync;
    wire        flush_acknowledge_sync;

    // crossings
    csb_sync #(
        .WIDTH (2)
    ) u_sync_request (
        .clk (clk),
        .d   ({flush_request, request}),
        .q   ({flush_request_sync, request_sync})
    );

    csb_sync #(
        .WIDTH (2)
    ) u_sync_acknowledge (
        .clk (ring_clk),
        .d   ({flush_acknowledge, acknowledge}),
        .q   ({flush_acknowledge_sync, acknowledge_sync})
    );

    // ring input register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_in_valid) begin
            in_data <= ring_in_data;
        end
    end

    // word classification
    wire for_us = in_valid && in_data[63:61] == station && in_data[59:58] == STATUS_REQUEST;
    wire take = for_us && ring_state == RING_IDLE;
    wire flushing = ring_state == RING_FLUSH_REQUEST || ring_state == RING_FLUSH_WAIT;
    wire insert = !in_valid && ring_state == RING_RETURN;

    wire [1:0]  done_status = done_error ? STATUS_ERROR : STATUS_DONE;
    wire [31:0] done_data = held_header[0] ? held_body[31:0] : done_rdata;
    wire [63:0] completed_word = {held_header, done_status, held_body[57:32], done_data};

    reg  [1:0]  pass_status;

    always @(*) begin
        if (!for_us) begin
            pass_status = in_data[59:58];
        end else if (flushing) begin
            pass_status = STATUS_ERROR;
        end else begin
            pass_status = STATUS_BUSY;
        end
    end

    // ring side handshake
    // after a ring reset the core side must report that no access is left before a request is taken, to avoid a stale acknowledge completing it
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_state <= RING_FLUSH_REQUEST;
            request <= 1'b0;
            flush_request <= 1'b1;
        end else begin
            case (ring_state)
                RING_FLUSH_REQUEST: begin
                    if (flush_acknowledge_sync) begin
                        flush_request <= 1'b0;
                        ring_state <= RING_FLUSH_WAIT;
                    end
                end
                RING_FLUSH_WAIT: begin
                    if (!flush_acknowledge_sync && !acknowledge_sync) begin
                        ring_state <= RING_IDLE;
                    end
                end
                RING_IDLE: begin
                    if (take) begin
                        request <= 1'b1;
                        ring_state <= RING_WAIT_ACK;
                    end
                end
                RING_WAIT_ACK: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        ring_state <= RING_RELEASE;
                    end
                end
                RING_RELEASE: begin
                    if (!acknowledge_sync) begin
                        ring_state <= RING_RETURN;
                    end
                end
                RING_RETURN: begin
                    if (insert) begin
                        ring_state <= RING_IDLE;
                    end
                end
                default: begin
                    ring_state <= RING_FLUSH_REQUEST;
                    request <= 1'b0;
                    flush_request <= 1'b1;
                end
            endcase
        end
    end

    // held word and result, qualified by the state and not reset
    always @(posedge ring_clk) begin
        if (take) begin
            held_header <= in_data[63:60];
            held_body <= in_data[57:0];
        end
    end

    always @(posedge ring_clk) begin
        if (ring_state == RING_WAIT_ACK && acknowledge_sync) begin
            done_error <= result_error;
            done_rdata <= result_rdata;
        end
    end

    // ring output register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= (in_valid && !take) || insert;
        end
    end

    always @(posedge ring_clk) begin
        if (in_valid && !take) begin
            ring_out_data <= {in_data[63:60], pass_status, in_data[57:0]};
        end else if (insert) begin
            ring_out_data <= completed_word;
        end
    end

    // core side handshake
    // a core reset leaves an acknowledged access waiting for its request to
    // fall, so that its result stands until the ring side has taken it
    wire acknowledged = core_state == CORE_ACK && request_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            flush_acknowledge <= 1'b0;
            if (!acknowledged) begin
                core_state <= CORE_IDLE;
                acknowledge <= 1'b0;
            end
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (flush_request_sync) begin
                        flush_acknowledge <= 1'b1;
                        core_state <= CORE_FLUSH;
                    end else if (request_sync && core_ready) begin
                        access_valid <= 1'b1;
                        core_state <= CORE_BUSY;
                    end else if (request_sync) begin
                        acknowledge <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_BUSY: begin
                    if (access_done) begin
                        access_valid <= 1'b0;
                        acknowledge <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_ACK: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
                CORE_FLUSH: begin
                    if (!flush_request_sync) begin
                        flush_acknowledge <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // the held word is stable while request is high and is sampled here without a synchronizer
    wire capture = core_state == CORE_IDLE && !flush_request_sync && request_sync;

    always @(posedge clk) begin
        if (capture) begin
            access_write <= held_header[0];
            access_address <= held_body[47:32];
            access_wdata <= held_body[31:0];
        end
    end

    // result held from the acknowledge until request falls, core resets included
    always @(posedge clk) begin
        if (capture && !core_ready) begin
            result_error <= 1'b1;
            result_rdata <= 32'd0;
        end else if (core_state == CORE_BUSY && access_done) begin
            result_error <= access_error;
            result_rdata <= access_rdata;
        end
    end

endmodule
