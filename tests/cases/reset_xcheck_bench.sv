`timescale 1ns/1ps

module reset_xcheck_bench;

    localparam int RESET_RING_CYCLES = 4;
    localparam int CORE_CYCLES = 600;
    localparam int OUTPUTS = 21;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    // The periods come from the period file, through scripts/reset_xcheck.py.
    real clk_period_ns;
    real ring_period_ns;
    initial begin
        if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || !$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
            $fatal(1, "reset_xcheck_bench: +clk_period_ns and +ring_period_ns are needed");
        end
    end

    always #(clk_period_ns / 2.0) clk = ~clk;
    always #(ring_period_ns / 2.0) ring_clk = ~ring_clk;

    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    wire [3:0] enq_credit;
    wire [3:0] enq_ready;
    wire [3:0] deq_credit;
    wire [3:0] deq_ready;
    wire [3:0] upd_valid;
    wire       ring_out_valid;

    mallet_csb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .enq0_valid     (1'b0),
        .enq0_queue     (12'd0),
        .enq0_delta     (12'd0),
        .enq0_credit    (enq_credit[0]),
        .enq0_ready     (enq_ready[0]),
        .deq0_valid     (1'b0),
        .deq0_queue     (10'd0),
        .deq0_delta     (12'd0),
        .deq0_credit    (deq_credit[0]),
        .deq0_ready     (deq_ready[0]),
        .upd0_valid     (upd_valid[0]),
        .upd0_flit      (),
        .enq1_valid     (1'b0),
        .enq1_queue     (12'd0),
        .enq1_delta     (12'd0),
        .enq1_credit    (enq_credit[1]),
        .enq1_ready     (enq_ready[1]),
        .deq1_valid     (1'b0),
        .deq1_queue     (10'd0),
        .deq1_delta     (12'd0),
        .deq1_credit    (deq_credit[1]),
        .deq1_ready     (deq_ready[1]),
        .upd1_valid     (upd_valid[1]),
        .upd1_flit      (),
        .enq2_valid     (1'b0),
        .enq2_queue     (12'd0),
        .enq2_delta     (12'd0),
        .enq2_credit    (enq_credit[2]),
        .enq2_ready     (enq_ready[2]),
        .deq2_valid     (1'b0),
        .deq2_queue     (10'd0),
        .deq2_delta     (12'd0),
        .deq2_credit    (deq_credit[2]),
        .deq2_ready     (deq_ready[2]),
        .upd2_valid     (upd_valid[2]),
        .upd2_flit      (),
        .enq3_valid     (1'b0),
        .enq3_queue     (12'd0),
        .enq3_delta     (12'd0),
        .enq3_credit    (enq_credit[3]),
        .enq3_ready     (enq_ready[3]),
        .deq3_valid     (1'b0),
        .deq3_queue     (10'd0),
        .deq3_delta     (12'd0),
        .deq3_credit    (deq_credit[3]),
        .deq3_ready     (deq_ready[3]),
        .upd3_valid     (upd_valid[3]),
        .upd3_flit      (),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (),
        .scan_en        (1'b0),
        .scan_in        (80'd0),
        .scan_out       ()
    );

    // the core outputs, ring_out_valid is sampled on its own clock
    wire [OUTPUTS-2:0] core_outputs = {upd_valid, deq_ready, deq_credit, enq_ready, enq_credit};
    string names [OUTPUTS];
    int unknown [OUTPUTS];
    int samples [OUTPUTS];
    realtime first [OUTPUTS];
    realtime release_time;
    int ready_cycle = -1;
    int valid_cycle = -1;
    bit released = 1'b0;

    initial begin
        for (int port = 0; port < 4; port++) begin
            names[port] = $sformatf("enq%0d_credit", port);
            names[4 + port] = $sformatf("enq%0d_ready", port);
            names[8 + port] = $sformatf("deq%0d_credit", port);
            names[12 + port] = $sformatf("deq%0d_ready", port);
            names[16 + port] = $sformatf("upd%0d_valid", port);
        end
        names[20] = "ring_out_valid";
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            unknown[output_index] = 0;
            samples[output_index] = 0;
            first[output_index] = -1;
        end
    end

    // both resets start asserted and are released together after a few ring cycles
    initial begin
        repeat (RESET_RING_CYCLES) @(negedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        release_time = $realtime;
        released = 1'b1;
    end

    int cycle = 0;

    always @(negedge clk) begin
        if (released) begin
            for (int output_index = 0; output_index < OUTPUTS - 1; output_index++) begin
                samples[output_index]++;
                if ($isunknown(core_outputs[output_index])) begin
                    unknown[output_index]++;
                    if (first[output_index] < 0) begin
                        first[output_index] = $realtime - release_time;
                    end
                end
            end
            if (ready_cycle < 0 && (&enq_ready) === 1'b1 && (&deq_ready) === 1'b1) begin
                ready_cycle = cycle;
            end
            if (valid_cycle < 0 && (&upd_valid) === 1'b1) begin
                valid_cycle = cycle;
            end
            cycle++;
        end
    end

    always @(negedge ring_clk) begin
        if (released) begin
            samples[OUTPUTS - 1]++;
            if ($isunknown(ring_out_valid)) begin
                unknown[OUTPUTS - 1]++;
                if (first[OUTPUTS - 1] < 0) begin
                    first[OUTPUTS - 1] = $realtime - release_time;
                end
            end
        end
    end

    initial begin
        wait (released);
        repeat (CORE_CYCLES) @(posedge clk);
        for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
            if (unknown[output_index] == 0) begin
                $display("%s: %0d of %0d samples unknown", names[output_index], unknown[output_index],
                         samples[output_index]);
            end else begin
                $display("%s: %0d of %0d samples unknown, first at %0.1f ns after release", names[output_index],
                         unknown[output_index], samples[output_index], first[output_index]);
            end
        end
        if (ready_cycle < 0) begin
            $display("links not ready within %0d cycles", CORE_CYCLES);
        end else begin
            $display("links ready %0d cycles after release", ready_cycle);
        end
        if (valid_cycle < 0) begin
            $display("updates not valid within %0d cycles", CORE_CYCLES);
        end else begin
            $display("updates valid %0d cycles after release", valid_cycle);
        end
        $finish;
    end

endmodule
