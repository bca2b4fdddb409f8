module csb_top_link #(
    parameter QUEUE_BITS = 12
) (
    input  wire                  clk,
    input  wire                  port_rst_n,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  all_ready,
    input  wire                  in_valid,
    input  wire [QUEUE_BITS-1:0] in_queue,
    input  wire [11:0]           in_delta,
    output reg                   ready,
    output reg                   credit,
    output reg                   event_valid,
    output reg  [QUEUE_BITS-1:0] event_queue,
    output reg  [11:0]           event_delta,
    input  wire [3:0]            freed,
    input  wire                  drops_clear,
    output reg  [15:0]           drops
);

    reg  [3:0] held;
    reg  [3:0] pending;

    // the held count covers the port register and the link buffer, and 8 means full
    wire full = held[3];
    wire accept = in_valid && ready && !full;
    wire drop = in_valid && ready && full;

    wire [2:0] freed_count = {2'b00, freed[0]} + {2'b00, freed[1]} + {2'b00, freed[2]} + {2'b00, freed[3]};
    wire [3:0] held_kept = held - {1'b0, freed_count};

    // ready falls on the first edge that samples the port reset low
    wire ready_next = port_rst_n && rst_n && all_ready;

    always @(posedge clk) begin
        ready <= ready_next;
    end

    // port register
    always @(posedge clk) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= accept;
        end
    end

    always @(posedge clk) begin
        event_queue <= in_queue;
        event_delta <= in_delta;
    end

    // occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 4'd0;
        end else begin
            held <= accept ? held_kept + 4'd1 : held_kept;
        end
    end

    // credit return, 8 grants after ready rises; an entry freed in this cycle
    // is granted at once when nothing is pending, so that the loop is 5 cycles
    wire grant = pending != 4'd0 || freed_count != 3'd0;

    always @(posedge clk) begin
        if (!ready_next) begin
            pending <= 4'd0;
        end else if (!ready) begin
            pending <= 4'd8;
        end else begin
            pending <= pending + {1'b0, freed_count} - {3'b000, grant};
        end
    end

    always @(posedge clk) begin
        if (!ready_next) begin
            credit <= 1'b0;
        end else begin
            credit <= ready && grant;
        end
    end

    // drop counter
    // a drop is registered before it is counted, to keep the event port's input delay off the counter
    reg dropped;

    always @(posedge clk) begin
        if (!rst_n) begin
            dropped <= 1'b0;
        end else begin
            dropped <= drop;
        end
    end

    // the enable leaves out saturation to stay one gate deep, and a full counter is clocked and adds 0
    wire drops_clk;

    csb_clock_gate u_drops_gate (
        .clk       (clk),
        .enable    (dropped || drops_clear || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (drops_clk)
    );

    always @(posedge drops_clk) begin
        if (!rst_n) begin
            drops <= 16'd0;
        end else if (drops_clear) begin
            drops <= {15'd0, dropped};
        end else begin
            drops <= drops + {15'd0, drops != 16'hFFFF};
        end
    end

endmodule
