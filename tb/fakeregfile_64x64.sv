module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [0:64-1];
    int          id;

    initial id = csb_mem_pkg::register_macro();

    // a read of the word written on the same edge returns unknown data
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= 'x;
                csb_mem_pkg::note_collision();
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            csb_mem_pkg::publish_write(id, 64, int'(waddr_in), wdata_in, wmask_in, $time);
        end
    end

endmodule
