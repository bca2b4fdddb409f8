`timescale 1ns/1ps

module scan_shift_bench;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int SHIFTS = `SCAN_SHIFTS;

    // both clocks at 10 ns in mode shift
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    scan_shift_dut dut (
        .clk      (clk),
        .ring_clk (ring_clk),
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // stimulus[s] is shifted in at edge s, expected[s] is seen before edge s
    logic [CHAINS-1:0] stimulus [SHIFTS];
    logic [CHAINS-1:0] expected [SHIFTS + 1];
    logic [CHAINS-1:0] checked [SHIFTS + 1];

    int wrong [CHAINS];
    int seen [CHAINS];
    int first [CHAINS];
    logic got [CHAINS];

    initial begin
        string folder;

        if (!$value$plusargs("patterns=%s", folder)) begin
            $fatal(1, "no +patterns folder");
        end
        $readmemb({folder, "/stimulus.mem"}, stimulus);
        $readmemb({folder, "/expected.mem"}, expected);
        $readmemb({folder, "/checked.mem"}, checked);
        if ($isunknown(checked[SHIFTS])) begin
            $fatal(1, "no patterns read from %s", folder);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            wrong[chain] = 0;
            seen[chain] = 0;
            first[chain] = -1;
        end

        // sample and drive on the falling edge, away from the rising edge
        // that both clocks share
        for (int shift = 0; shift <= SHIFTS; shift++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (checked[shift][chain] === 1'b1) begin
                    seen[chain]++;
                    if (scan_out[chain] !== expected[shift][chain]) begin
                        wrong[chain]++;
                        if (first[chain] < 0) begin
                            first[chain] = shift;
                            got[chain] = scan_out[chain];
                        end
                    end
                end
            end
            if (shift < SHIFTS) begin
                scan_in = stimulus[shift];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] == 0) begin
                $display("chain %0d: %0d of %0d shifts wrong", chain, wrong[chain], seen[chain]);
            end else begin
                $display("chain %0d: %0d of %0d shifts wrong, first at shift %0d (saw %b, wanted %b)",
                         chain, wrong[chain], seen[chain], first[chain], got[chain],
                         expected[first[chain]][chain]);
            end
        end
        $finish;
    end

endmodule
