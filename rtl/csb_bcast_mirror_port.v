module csb_bcast_mirror_port (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        running,
    input  wire        sweep_write,
    input  wire [5:0]  sweep_address,
    input  wire        decide,
    input  wire        command_read,
    input  wire [5:0]  command_address,
    input  wire        head_valid,
    input  wire [9:0]  head_queue,
    input  wire [2:0]  head_level,
    output wire        pop,
    output wire        clear_due,
    output wire [5:0]  clear_address,
    output wire [63:0] read_data
);

    reg        write_enable;
    reg [5:0]  write_address;
    reg        write_flag;
    reg [2:0]  write_level;
    reg [15:0] level_select;
    reg [15:0] flag_select;
    reg        read_enable;
    reg [5:0]  read_address;

    reg        last_read;
    reg [15:0] written_since;
    reg        capture;
    reg [15:0] flags_read;

    wire [15:0] change_select = 16'd1 << head_queue[3:0];
    wire        change_hits_last = head_queue[9:4] == read_address;

    // a change is written in every cycle except the one that loads this macro's slot
    assign pop = running && head_valid && !decide;

    // write register
    always @(posedge clk) begin
        if (!reset_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= sweep_write || (decide && last_read) || pop;
        end
    end

    wire write_load = sweep_write || decide || pop;
    wire write_clk;

    csb_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_load),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        if (sweep_write) begin
            write_address <= sweep_address;
            write_flag <= 1'b0;
            write_level <= 3'd0;
            level_select <= 16'hFFFF;
            flag_select <= 16'hFFFF;
        end else if (decide) begin
            write_address <= read_address;
            write_flag <= 1'b0;
            write_level <= 3'd0;
            level_select <= 16'h0000;
            flag_select <= flags_read & ~written_since;
        end else begin
            write_address <= head_queue[9:4];
            write_flag <= 1'b1;
            write_level <= head_level;
            level_select <= change_select;
            flag_select <= change_select;
        end
    end

    // read register
    // the read address is held until the next slot and also addresses the clear of that group
    always @(posedge clk) begin
        if (!reset_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= decide && command_read;
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            read_address <= command_address;
        end
    end

    // flags to clear on the next slot edge
    always @(posedge clk) begin
        if (!reset_n) begin
            last_read <= 1'b0;
        end else if (decide) begin
            last_read <= command_read;
        end
    end

    // the hit compare stays in the data, because it is too deep for the gate enable
    wire written_load = decide || pop || !reset_n;
    wire written_clk;

    csb_clock_gate u_written_gate (
        .clk       (clk),
        .enable    (written_load),
        .scan_en   (scan_en),
        .gated_clk (written_clk)
    );

    always @(posedge written_clk) begin
        if (!reset_n || decide) begin
            written_since <= 16'h0000;
        end else if (change_hits_last) begin
            written_since <= written_since | change_select;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            capture <= 1'b0;
        end else begin
            capture <= read_enable;
        end
    end

    wire flags_clk;

    csb_clock_gate u_flags_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (flags_clk)
    );

    always @(posedge flags_clk) begin
        flags_read <= read_data[63:48];
    end

    assign clear_due = last_read;
    assign clear_address = read_address;

    // mirror macro
    wire [47:0] level_mask;

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : expand
            assign level_mask[3*index +: 3] = {3{level_select[index]}};
        end
    endgenerate

    csb_sram_64x64 u_macro (
        .clk                (clk),
        .scan_en            (scan_en),
        .read_clock_enable  (read_enable),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_data          (read_data),
        .write_clock_enable (write_enable),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         ({{16{write_flag}}, {16{write_level}}}),
        .write_mask         ({flag_select, level_mask})
    );

endmodule
