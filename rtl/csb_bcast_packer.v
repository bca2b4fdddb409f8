module csb_bcast_packer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         slot_valid,
    input  wire         slot_read,
    input  wire         slot_update,
    input  wire [7:0]   slot_group,
    input  wire [255:0] read_data,
    output reg          packed_valid,
    output reg          packed_kind,
    output reg  [7:0]   packed_group,
    output reg  [15:0]  packed_mask,
    output reg  [47:0]  packed_levels
);

    integer index;

    // moving by the low distance bits first keeps the levels apart and in order, so no two meet in one place
    function [127:0] move;
        input [47:0] levels;
        input [15:0] present;
        input [63:0] distance;
        input integer step;
        integer position;
        integer source;
        reg [47:0] moved_levels;
        reg [15:0] moved_present;
        reg [63:0] moved_distance;
        begin
            moved_levels = 48'd0;
            moved_present = 16'd0;
            moved_distance = 64'd0;
            for (position = 0; position < 16; position = position + 1) begin
                if (present[position] && !distance[4*position + step]) begin
                    moved_levels[3*position +: 3] = levels[3*position +: 3];
                    moved_present[position] = 1'b1;
                    moved_distance[4*position +: 4] = distance[4*position +: 4];
                end
            end
            for (position = 0; position + (1 << step) < 16; position = position + 1) begin
                source = position + (1 << step);
                if (present[source] && distance[4*source + step]) begin
                    moved_levels[3*position +: 3] = levels[3*source +: 3];
                    moved_present[position] = 1'b1;
                    moved_distance[4*position +: 4] = distance[4*source +: 4];
                end
            end
            move = {moved_distance, moved_present, moved_levels};
        end
    endfunction

    // stage gates
    // after a slot without a read the stages keep their old fields. only the packed stage clears them,
    // so it also loads in the cycle after a read.
    reg  word_read;
    reg  field_read;
    reg  shift_read;
    reg  half_read;
    reg  packed_read;
    wire word_clk;
    wire field_clk;
    wire shift_clk;
    wire half_clk;
    wire packed_clk;

    csb_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (slot_read),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    csb_clock_gate u_field_gate (
        .clk       (clk),
        .enable    (word_read),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    csb_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (field_read),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
    );

    csb_clock_gate u_half_gate (
        .clk       (clk),
        .enable    (shift_read),
        .scan_en   (scan_en),
        .gated_clk (half_clk)
    );

    csb_clock_gate u_packed_gate (
        .clk       (clk),
        .enable    (half_read || packed_read),
        .scan_en   (scan_en),
        .gated_clk (packed_clk)
    );

    always @(posedge clk) begin
        word_read <= slot_read;
        field_read <= word_read;
        shift_read <= field_read;
        half_read <= shift_read;
        packed_read <= half_read;
    end

    // read data register
    reg        word_valid;
    reg        word_update;
    reg [7:0]  word_group;
    reg [63:0] word_data;

    always @(posedge clk) begin
        if (!reset_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= slot_valid;
        end
    end

    always @(posedge clk) begin
        word_update <= slot_update;
    end

    always @(posedge word_clk) begin
        word_group <= slot_group;
        word_data <= read_data[64*slot_group[7:6] +: 64];
    end

    // record fields and the zero count of each nibble of the mask
    wire [15:0] word_mask = word_update ? word_data[63:48] : 16'hFFFF;

    reg        field_valid;
    reg        field_kind;
    reg [7:0]  field_group;
    reg [15:0] field_mask;
    reg [47:0] field_levels;
    reg [8:0]  field_nibble;

    always @(posedge clk) begin
        if (!reset_n) begin
            field_valid <= 1'b0;
        end else begin
            field_valid <= word_valid;
        end
    end

    always @(posedge clk) begin
        field_kind <= !word_update;
    end

    always @(posedge field_clk) begin
        field_group <= word_group;
        field_mask <= word_mask;
        for (index = 0; index < 16; index = index + 1) begin
            field_levels[3*index +: 3] <= word_mask[index] ? word_data[3*index +: 3] : 3'd0;
        end
        for (index = 0; index < 3; index = index + 1) begin
            field_nibble[3*index +: 3] <= {2'd0, !word_mask[4*index]} + {2'd0, !word_mask[4*index+1]}
                                        + {2'd0, !word_mask[4*index+2]} + {2'd0, !word_mask[4*index+3]};
        end
    end

    // distance of each level, the number of clear mask bits below it
    // index i can move at most i places, so only the bits that can be set are stored
    wire [3:0] base1 = {1'b0, field_nibble[2:0]};
    wire [3:0] base2 = base1 + {1'b0, field_nibble[5:3]};
    wire [3:0] base3 = base2 + {1'b0, field_nibble[8:6]};

    reg        shift_valid;
    reg        shift_kind;
    reg [7:0]  shift_group;
    reg [15:0] shift_mask;
    reg [47:0] shift_levels;
    wire [63:0] shift_distance;

    always @(posedge clk) begin
        if (!reset_n) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= field_valid;
        end
    end

    always @(posedge clk) begin
        shift_kind <= field_kind;
    end

    always @(posedge shift_clk) begin
        shift_group <= field_group;
        shift_mask <= field_mask;
        shift_levels <= field_levels;
    end

    assign shift_distance[3:0] = 4'd0;

    genvar place;
    generate
        for (place = 1; place < 16; place = place + 1) begin : shift_place
            localparam integer WIDTH = place < 2 ? 1 : place < 4 ? 2 : place < 8 ? 3 : 4;
            localparam integer FIRST = place - place % 4;
            wire [WIDTH-1:0] base;
            reg  [WIDTH-1:0] count;
            reg  [WIDTH-1:0] kept;
            integer below;

            if (place < 4) begin : nibble0
                assign base = {WIDTH{1'b0}};
            end else if (place < 8) begin : nibble1
                assign base = base1[WIDTH-1:0];
            end else if (place < 12) begin : nibble2
                assign base = base2;
            end else begin : nibble3
                assign base = base3;
            end

            always @(*) begin
                count = base;
                for (below = FIRST; below < place; below = below + 1) begin
                    if (!field_mask[below]) begin
                        count = count + 1'b1;
                    end
                end
            end

            always @(posedge shift_clk) begin
                kept <= count;
            end

            assign shift_distance[4*place +: WIDTH] = kept;
            if (WIDTH < 4) begin : pad
                assign shift_distance[4*place+WIDTH +: 4-WIDTH] = {(4-WIDTH){1'b0}};
            end
        end
    endgenerate

    // moves by 1 and 2
    wire [127:0] move1 = move(shift_levels, shift_mask, shift_distance, 0);
    wire [127:0] move2 = move(move1[47:0], move1[63:48], move1[127:64], 1);

    // only distance bits 2 and 3 are left, and a level at index i still has at most i places to go
    reg        half_valid;
    reg        half_kind;
    reg [7:0]  half_group;
    reg [15:0] half_mask;
    reg [47:0] half_levels;
    reg [15:0] half_present;
    reg [3:0]  half_reach_middle;
    reg [15:0] half_reach_upper;
    wire [63:0] half_distance;

    always @(posedge clk) begin
        if (!reset_n) begin
            half_valid <= 1'b0;
        end else begin
            half_valid <= shift_valid;
        end
    end

    always @(posedge clk) begin
        half_kind <= shift_kind;
    end

    always @(posedge half_clk) begin
        half_group <= shift_group;
        half_mask <= shift_mask;
        half_levels <= move2[47:0];
        half_present <= move2[63:48];
        for (index = 0; index < 4; index = index + 1) begin
            half_reach_middle[index] <= move2[64+4*(index+4)+2];
        end
        for (index = 0; index < 8; index = index + 1) begin
            half_reach_upper[2*index +: 2] <= move2[64+4*(index+8)+2 +: 2];
        end
    end

    assign half_distance[15:0] = 16'd0;

    generate
        for (place = 4; place < 8; place = place + 1) begin : half_middle
            assign half_distance[4*place +: 4] = {1'b0, half_reach_middle[place-4], 2'b00};
        end
        for (place = 8; place < 16; place = place + 1) begin : half_upper
            assign half_distance[4*place +: 4] = {half_reach_upper[2*(place-8) +: 2], 2'b00};
        end
    endgenerate

    // moves by 4 and 8
    wire [127:0] move4 = move(half_levels, half_present, half_distance, 2);
    wire [127:0] move8 = move(move4[47:0], move4[63:48], move4[127:64], 3);

    always @(posedge clk) begin
        if (!reset_n) begin
            packed_valid <= 1'b0;
        end else begin
            packed_valid <= half_valid;
        end
    end

    // the lowest set queue goes next to the mask, at the top of the field
    always @(posedge clk) begin
        packed_kind <= half_kind;
    end

    always @(posedge packed_clk) begin
        packed_group <= half_read ? half_group : 8'd0;
        packed_mask <= half_read ? half_mask : 16'h0000;
        for (index = 0; index < 16; index = index + 1) begin
            packed_levels[45-3*index +: 3] <= half_read ? move8[3*index +: 3] : 3'd0;
        end
    end

endmodule
