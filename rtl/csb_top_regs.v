module csb_top_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         access_valid,
    input  wire         access_write,
    input  wire [15:0]  access_address,
    output reg          access_done,
    output reg          access_error,
    output wire [31:0]  access_rdata,
    input  wire [7:0]   link_ready,
    input  wire [127:0] drops,
    output reg  [7:0]   drops_clear
);

    localparam [31:0] BLOCK_ID = 32'h43534202;

    // address decode
    wire start = access_valid && !access_done;
    wire is_id = access_address == 16'h0000;
    wire is_ready = access_address == 16'h0001;
    wire is_drops = access_address[15:3] == 13'h0002;
    wire [2:0] link = access_address[2:0];

    reg  [15:0] read_data;

    always @(*) begin
        if (is_id) begin
            read_data = BLOCK_ID[15:0];
        end else if (is_ready) begin
            read_data = {8'd0, link_ready};
        end else begin
            read_data = drops[16*link +: 16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            access_done <= 1'b0;
            drops_clear <= 8'd0;
        end else begin
            access_done <= start;
            drops_clear <= {8{start && access_write && is_drops}} & (8'd1 << link);
        end
    end

    // only the identifier has upper bits, so they are kept as one flag
    reg        read_id;
    reg [15:0] read_value;
    wire       result_clk;

    csb_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        access_error <= access_write ? !is_drops : !(is_id || is_ready || is_drops);
        read_id <= is_id;
        read_value <= read_data;
    end

    assign access_rdata = {read_id ? BLOCK_ID[31:16] : 16'd0, read_value};

endmodule
