`timescale 1ns/1ps

module csb_station_tb;

    localparam real CLK_PERIOD = 0.832;
    localparam real RING_PERIOD = 4.0;
    localparam int SWEEP_CYCLES = 128;
    localparam int RING_TIMEOUT = 200;

    localparam logic [2:0]  STATION = 3'd1;
    localparam logic [9:0]  TAG = 10'h2a5;
    localparam logic [15:0] ADDRESS = 16'h0013;
    localparam logic [31:0] READ_VALUE = 32'hc0de_5a17;

    localparam logic [2:0] RING_IDLE = 3'd2;
    localparam logic [2:0] RING_WAIT_ACK = 3'd3;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    logic        ring_in_valid = 1'b0;
    logic [63:0] ring_in_data = 64'd0;
    wire         ring_out_valid;
    wire  [63:0] ring_out_data;

    logic        core_ready = 1'b0;
    wire         access_valid;
    wire         access_write;
    wire  [15:0] access_address;
    wire  [31:0] access_wdata;
    logic        access_done = 1'b0;
    logic        access_error = 1'b0;
    logic [31:0] access_rdata = 32'd0;

    csb_ring_station dut (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .station        (STATION),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst_n          (rst_n),
        .core_ready     (core_ready),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_error   (access_error),
        .access_rdata   (access_rdata)
    );

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    // ring clock, first rise offset_ps after a rise of clk
    int ring_epoch = 0;

    task automatic ring_clock(int epoch, int offset_ps);
        #(offset_ps / 1000.0);
        while (ring_epoch == epoch) begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    endtask

    // core model
    // core_ready falls with a core reset and rises after a sweep, as in the bank
    int sweep_left = SWEEP_CYCLES;
    int accesses = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
            sweep_left <= SWEEP_CYCLES;
        end else if (sweep_left != 0) begin
            sweep_left <= sweep_left - 1;
        end else begin
            core_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        access_done <= 1'b0;
        if (access_valid && !access_done) begin
            access_done <= 1'b1;
            access_error <= 1'b0;
            access_rdata <= READ_VALUE;
            accesses <= accesses + 1;
        end
    end

    // result watch
    logic        watching = 1'b0;
    logic [32:0] held_result;
    int          rewrites = 0;
    int          samples = 0;
    int          sample_errors = 0;

    always @(dut.result_error or dut.result_rdata) begin
        if (watching) begin
            rewrites++;
            $error("result changed to %0d/%h at %t before the ring side took it",
                   dut.result_error, dut.result_rdata, $realtime);
        end
    end

    always @(posedge ring_clk) begin
        if (watching && dut.ring_state == RING_WAIT_ACK && dut.acknowledge_sync) begin
            watching = 1'b0;
            samples++;
            if ({dut.result_error, dut.result_rdata} != held_result) begin
                sample_errors++;
                $error("ring side sampled %0d/%h, result at the acknowledge was %0d/%h",
                       dut.result_error, dut.result_rdata, held_result[32], held_result[31:0]);
            end
            #0.001;
            if ({dut.done_error, dut.done_rdata} != held_result) begin
                sample_errors++;
                $error("done_error/done_rdata loaded %0d/%h, result at the acknowledge was %0d/%h",
                       dut.done_error, dut.done_rdata, held_result[32], held_result[31:0]);
            end
        end
    end

    // returned words
    logic [63:0] returned [$];

    always @(posedge ring_clk) begin
        if (ring_rst_n && ring_out_valid) begin
            returned.push_back(ring_out_data);
        end
    end

    int failures = 0;
    int cases = 0;

    function automatic string verdict(logic [63:0] expected_word, int errors_before);
        if (returned.size() == 0) begin
            return "no completed word";
        end
        if (returned.size() > 1) begin
            return $sformatf("%0d words returned", returned.size());
        end
        if (returned[0] != expected_word) begin
            return $sformatf("completed word status %0d data %h", returned[0][59:58], returned[0][31:0]);
        end
        if (samples != 1) begin
            return "ring side never took the result";
        end
        if (accesses != 1) begin
            return $sformatf("%0d accesses for one read", accesses);
        end
        if (rewrites + sample_errors != errors_before) begin
            return "result changed before the ring side took it";
        end
        return "";
    endfunction

    task automatic run_case(int offset_ps, int reset_delay);
        logic [63:0] request_word = {STATION, 1'b0, 2'd0, TAG, ADDRESS, 32'd0};
        logic [63:0] expected_word = {STATION, 1'b0, 2'd1, TAG, ADDRESS, READ_VALUE};
        string       problem = "";
        string       name;
        int          errors_before = rewrites + sample_errors;
        int          wait_cycles;

        // both resets, ring clock at the new phase
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_in_valid = 1'b0;
        watching = 1'b0;
        ring_epoch++;
        #(RING_PERIOD + 1.0);
        @(posedge clk);
        fork
            ring_clock(ring_epoch, offset_ps);
        join_none
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        rst_n <= 1'b1;

        // flush and sweep
        wait_cycles = 0;
        while ((dut.ring_state != RING_IDLE || !core_ready) && wait_cycles < RING_TIMEOUT) begin
            @(posedge ring_clk);
            wait_cycles++;
        end
        if (wait_cycles == RING_TIMEOUT) begin
            problem = "station never left the flush";
        end

        // read request
        returned.delete();
        accesses = 0;
        samples = 0;
        if (problem == "") begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data <= request_word;
            @(posedge ring_clk);
            ring_in_valid <= 1'b0;

            // core reset after the acknowledge, given up if none comes
            fork
                begin
                    fork
                        begin
                            @(posedge dut.acknowledge);
                            #0.001;
                            held_result = {dut.result_error, dut.result_rdata};
                            watching = 1'b1;
                            if (held_result != {1'b0, READ_VALUE}) begin
                                problem = $sformatf("result at the acknowledge %0d/%h", held_result[32], held_result[31:0]);
                            end
                            if (reset_delay > 0) begin
                                repeat (reset_delay - 1) @(posedge clk);
                                rst_n <= 1'b0;
                                @(posedge clk);
                                rst_n <= 1'b1;
                            end
                        end
                        begin
                            repeat (RING_TIMEOUT) @(posedge ring_clk);
                        end
                    join_any
                    disable fork;
                end
            join

            wait_cycles = 0;
            while (returned.size() == 0 && wait_cycles < RING_TIMEOUT) begin
                @(posedge ring_clk);
                wait_cycles++;
            end

            // a second completion would show as a further word
            repeat (40) @(posedge ring_clk);
        end

        // verdict
        if (problem == "") begin
            problem = verdict(expected_word, errors_before);
        end

        cases++;
        name = $sformatf("offset %4d ps  core reset %s", offset_ps, reset_delay > 0 ? $sformatf("+%0d", reset_delay) : "none");
        if (problem == "") begin
            $display("%s  pass  status %0d data %h", name, returned[0][59:58], returned[0][31:0]);
        end else begin
            failures++;
            $error("%s  FAIL  %s", name, problem);
        end
    endtask

    initial begin
        $timeformat(-12, 0, " ps", 0);

        run_case(2000, 0);

        for (int offset = 0; offset < 4000; offset += 250) begin
            for (int delay = 11; delay <= 13; delay++) begin
                run_case(offset, delay);
            end
        end

        if (failures == 0) begin
            $display("PASS %0d of %0d cases", cases, cases);
            $finish;
        end
        $fatal(1, "FAIL %0d of %0d cases", failures, cases);
    end

endmodule
