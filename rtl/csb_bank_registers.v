module csb_bank_registers #(
    parameter PROFILES = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    access_valid,
    input  wire                    access_write,
    input  wire [15:0]             access_address,
    input  wire [31:0]             access_wdata,
    output reg                     access_done,
    output reg                     access_error,
    output wire [31:0]             access_rdata,
    input  wire                    ready,
    input  wire                    requantize_running,
    input  wire [3:0]              saturated,
    input  wire [PROFILES*144-1:0] profile_values,
    output reg  [PROFILES-1:0]     profile_write,
    output reg  [2:0]              profile_register,
    output reg  [17:0]             profile_data,
    output reg                     requantize_start,
    output reg  [3:0]              ring_request,
    output reg  [7:0]              ring_queue,
    output reg                     ring_write,
    output reg  [3:0]              ring_profile,
    input  wire [3:0]              ring_grant,
    input  wire [3:0]              ring_done,
    input  wire [103:0]            ring_data
);

    localparam IDLE    = 2'd0;
    localparam EXECUTE = 2'd1;
    localparam WAIT    = 2'd2;
    localparam FINISH  = 2'd3;

    localparam [4:0] PROFILE_COUNT = PROFILES[4:0];

    reg  [1:0]  state;
    reg         select_queue;
    reg         select_profile;
    reg         select_status;
    reg         select_saturations;
    reg         profile_allowed;
    reg  [15:0] saturations;
    reg  [25:0] result;

    // decode
    wire [PROFILES-1:0] one = {{(PROFILES-1){1'b0}}, 1'b1};
    wire [PROFILES-1:0] profile_hit = one << access_address[6:3];
    wire [PROFILES-1:0] number_hit = one << access_wdata[3:0];

    always @(posedge clk) begin
        if (state == IDLE) begin
            select_queue <= access_address[15:10] == 6'd0;
            select_profile <= access_address[15:7] == 9'h020 && |profile_hit;
            select_status <= access_address == 16'h2000;
            select_saturations <= access_address == 16'h2001;
            profile_allowed <= !access_write || |number_hit;
        end
    end

    // register reads
    wire [PROFILES*8-1:0] register_hit = {{(PROFILES*8-1){1'b0}}, 1'b1} << access_address[6:0];
    reg  [17:0]           profile_read;
    integer               index;

    always @(*) begin
        profile_read = 18'd0;
        for (index = 0; index < PROFILES * 8; index = index + 1) begin
            profile_read = profile_read | ({18{register_hit[index]}} & profile_values[index*18 +: 18]);
        end
    end

    wire [25:0] status = {13'd0, PROFILE_COUNT, 6'd0, requantize_running, ready};

    reg  [25:0] read_value;

    always @(*) begin
        if (select_profile) begin
            read_value = {8'd0, profile_read};
        end else if (select_status) begin
            read_value = status;
        end else begin
            read_value = {10'd0, saturations};
        end
    end

    wire lane_access = select_queue && profile_allowed;
    wire mapped = select_profile || select_saturations || (select_status && !access_write);

    // completion of a lane access
    wire [25:0] lane_word = ({26{ring_done[0]}} & ring_data[25:0])
                          | ({26{ring_done[1]}} & ring_data[51:26])
                          | ({26{ring_done[2]}} & ring_data[77:52])
                          | ({26{ring_done[3]}} & ring_data[103:78]);

    // access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            access_done <= 1'b0;
            ring_request <= 4'd0;
            profile_write <= {PROFILES{1'b0}};
            requantize_start <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (access_valid) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (lane_access) begin
                        ring_request <= 4'd1 << access_address[1:0];
                        state <= WAIT;
                    end else begin
                        access_done <= 1'b1;
                        state <= FINISH;
                        if (select_profile && access_write) begin
                            profile_write <= profile_hit;
                            requantize_start <= 1'b1;
                        end
                    end
                end
                WAIT: begin
                    ring_request <= ring_request & ~ring_grant;
                    if (|ring_done) begin
                        access_done <= 1'b1;
                        state <= FINISH;
                    end
                end
                default: begin
                    access_done <= 1'b0;
                    profile_write <= {PROFILES{1'b0}};
                    requantize_start <= 1'b0;
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == EXECUTE) begin
            access_error <= !lane_access && !mapped;
            result <= read_value;
            ring_queue <= access_address[9:2];
            ring_write <= access_write;
            ring_profile <= access_wdata[3:0];
        end else if (state == WAIT) begin
            access_error <= 1'b0;
            result <= lane_word;
        end
    end

    // every register and queue word fits in 26 bits
    assign access_rdata = {6'd0, result};

    // held stable across the gated clock edge of the profile
    always @(posedge clk) begin
        if (state == EXECUTE && select_profile && access_write) begin
            profile_register <= access_address[2:0];
            profile_data <= access_wdata[17:0];
        end
    end

    // saturation counter, a write clears it
    wire [2:0]  saturation_step = {2'b00, saturated[0]} + {2'b00, saturated[1]} + {2'b00, saturated[2]} + {2'b00, saturated[3]};
    wire [16:0] saturation_total = {1'b0, saturations} + {14'd0, saturation_step};

    always @(posedge clk) begin
        if (!rst_n) begin
            saturations <= 16'd0;
        end else if (state == EXECUTE && select_saturations && access_write) begin
            saturations <= 16'd0;
        end else if (saturation_total[16]) begin
            saturations <= 16'hffff;
        end else begin
            saturations <= saturation_total[15:0];
        end
    end

endmodule
