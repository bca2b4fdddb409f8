`timescale 1ns/1ps

module csb_tb;

    import csb_tb_pkg::*;

    localparam int FLIT_OFF = 0;
    localparam int FLIT_DRAIN = 1;
    localparam int FLIT_WAIT = 2;
    localparam int FLIT_RUN = 3;

    // a change needs at least this many cycles from its counter write to the update outputs
    localparam int FLIT_PATH_MIN = 8;

    localparam int GEN_OFF = 0;
    localparam int GEN_RANDOM = 1;
    localparam int GEN_STREAM = 2;

    // a ring request sent to the first edge that samples ring_rst_n high, one edge ahead of TIMING_RING_RELEASE
    localparam int TIMING_RING_FIRST = 3;

    // queue index of every group that is kept for the aimed change, in lane 0
    localparam int AIM_INDEX = 12;

    typedef struct {
        int     queue;
        int     delta;
        longint not_before;
        bit     uncredited;
    } directed_t;

    // clocks
    int   half_period_ps = 471;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        real period_ns;
        period_ns = 0.941;
        void'($value$plusargs("period_ns=%f", period_ns));
        half_period_ps = int'(period_ns * 500.0);
        forever #(half_period_ps / 1000.0) clk = ~clk;
    end

    initial forever #2.0 ring_clk = ~ring_clk;

    // design ports
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [3:0]  enq_valid = '0;
    logic [11:0] enq_queue [4] = '{default: '0};
    logic [11:0] enq_delta [4] = '{default: '0};
    logic [3:0]  deq_valid = '0;
    logic [9:0]  deq_queue [4] = '{default: '0};
    logic [11:0] deq_delta [4] = '{default: '0};
    wire  [3:0]  enq_credit;
    wire  [3:0]  enq_ready;
    wire  [3:0]  deq_credit;
    wire  [3:0]  deq_ready;
    wire  [3:0]  upd_valid;
    wire  [127:0] upd_flit [4];
    logic        ring_in_valid = 1'b0;
    logic [63:0] ring_in_data = '0;
    wire         ring_out_valid;
    wire  [63:0] ring_out_data;
    logic        scan_en = 1'b0;
    logic [79:0] scan_in = '0;
    wire  [79:0] scan_out;

    mallet_csb dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .enq0_valid     (enq_valid[0]),
        .enq0_queue     (enq_queue[0]),
        .enq0_delta     (enq_delta[0]),
        .enq0_credit    (enq_credit[0]),
        .enq0_ready     (enq_ready[0]),
        .enq1_valid     (enq_valid[1]),
        .enq1_queue     (enq_queue[1]),
        .enq1_delta     (enq_delta[1]),
        .enq1_credit    (enq_credit[1]),
        .enq1_ready     (enq_ready[1]),
        .enq2_valid     (enq_valid[2]),
        .enq2_queue     (enq_queue[2]),
        .enq2_delta     (enq_delta[2]),
        .enq2_credit    (enq_credit[2]),
        .enq2_ready     (enq_ready[2]),
        .enq3_valid     (enq_valid[3]),
        .enq3_queue     (enq_queue[3]),
        .enq3_delta     (enq_delta[3]),
        .enq3_credit    (enq_credit[3]),
        .enq3_ready     (enq_ready[3]),
        .deq0_valid     (deq_valid[0]),
        .deq0_queue     (deq_queue[0]),
        .deq0_delta     (deq_delta[0]),
        .deq0_credit    (deq_credit[0]),
        .deq0_ready     (deq_ready[0]),
        .deq1_valid     (deq_valid[1]),
        .deq1_queue     (deq_queue[1]),
        .deq1_delta     (deq_delta[1]),
        .deq1_credit    (deq_credit[1]),
        .deq1_ready     (deq_ready[1]),
        .deq2_valid     (deq_valid[2]),
        .deq2_queue     (deq_queue[2]),
        .deq2_delta     (deq_delta[2]),
        .deq2_credit    (deq_credit[2]),
        .deq2_ready     (deq_ready[2]),
        .deq3_valid     (deq_valid[3]),
        .deq3_queue     (deq_queue[3]),
        .deq3_delta     (deq_delta[3]),
        .deq3_credit    (deq_credit[3]),
        .deq3_ready     (deq_ready[3]),
        .upd0_valid     (upd_valid[0]),
        .upd0_flit      (upd_flit[0]),
        .upd1_valid     (upd_valid[1]),
        .upd1_flit      (upd_flit[1]),
        .upd2_valid     (upd_valid[2]),
        .upd2_flit      (upd_flit[2]),
        .upd3_valid     (upd_valid[3]),
        .upd3_flit      (upd_flit[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // standalone bank
    // Its ring input is driven from the bench, because inside dut a bank never sees a word in the first ring
    // cycle after a ring reset. It shares both clocks and both resets with dut, so its macros are swept with dut's.
    localparam int SINGLE_STATION = 2;

    logic        single_ring_in_valid = 1'b0;
    logic [63:0] single_ring_in_data = '0;
    logic        single_send_valid = 1'b0;
    logic [63:0] single_send_data = '0;
    wire         single_ring_out_valid;
    wire  [63:0] single_ring_out_data;
    wire  [3:0]  single_credit [5];
    wire         single_chg_valid;
    wire  [9:0]  single_chg_queue;
    wire  [2:0]  single_chg_level;
    wire         single_ready;
    wire  [13:0] single_scan_out;

    csb_bank single_bank (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bank_id        (2'(SINGLE_STATION - 1)),
        .in0_valid      (1'b0),
        .in0_queue      (10'd0),
        .in0_delta      (12'd0),
        .in0_credit     (single_credit[0]),
        .in1_valid      (1'b0),
        .in1_queue      (10'd0),
        .in1_delta      (12'd0),
        .in1_credit     (single_credit[1]),
        .in2_valid      (1'b0),
        .in2_queue      (10'd0),
        .in2_delta      (12'd0),
        .in2_credit     (single_credit[2]),
        .in3_valid      (1'b0),
        .in3_queue      (10'd0),
        .in3_delta      (12'd0),
        .in3_credit     (single_credit[3]),
        .in4_valid      (1'b0),
        .in4_queue      (10'd0),
        .in4_delta      (12'd0),
        .in4_credit     (single_credit[4]),
        .chg_valid      (single_chg_valid),
        .chg_queue      (single_chg_queue),
        .chg_level      (single_chg_level),
        .chg_credit     (1'b0),
        .ready          (single_ready),
        .ring_in_valid  (single_ring_in_valid),
        .ring_in_data   (single_ring_in_data),
        .ring_out_valid (single_ring_out_valid),
        .ring_out_data  (single_ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (14'd0),
        .scan_out       (single_scan_out)
    );

    // run state
    string  test_name = "";
    int     errors = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    event   tick;
    event   ring_tick;

    // core reset control and tracking
    longint reset_from = 1;
    longint reset_until = 9;
    bit     started = 1'b0;
    bit     in_reset = 1'b0;
    longint reset_edge = 0;
    longint release_edge = 0;
    int     core_generation = 0;
    real    core_release_ns = 0.0;
    bit     sweep_window = 1'b0;
    int     collision_base = 0;
    bit     collision_armed = 1'b0;

    // sender state, links 0 to 3 enqueue and 4 to 7 dequeue
    int        credits [LINKS] = '{default: 0};
    bit        ready_seen [LINKS] = '{default: 1'b0};
    longint    ready_rise [LINKS] = '{default: 0};
    longint    credit_pulses [LINKS] = '{default: 0};
    longint    credited_sends [LINKS] = '{default: 0};
    longint    starved [LINKS] = '{default: 0};
    longint    unoffered [LINKS] = '{default: 0};
    longint    window_starved [LINKS] = '{default: 0};
    bit        relaxed_credit [LINKS] = '{default: 1'b0};
    longint    first_accept [LINKS] = '{default: 0};
    directed_t directed [LINKS][$];
    bit        driven_optional [LINKS] = '{default: 1'b0};
    bit        noise_while_not_ready = 1'b0;
    int        gen_mode [LINKS] = '{default: GEN_OFF};
    int        gen_banks [LINKS] = '{default: 15};
    int        gen_offset [LINKS] = '{default: 0};
    int        gen_span [LINKS] = '{default: 1024};
    int        gen_delta [LINKS] = '{default: 24};
    int        gen_cap [LINKS] = '{default: 0};
    int        view [QUEUES] = '{default: 0};

    // scoreboard
    event_t  pending [LINKS][QUEUES][$];
    longint  hypotheses [QUEUES][$];
    longint  ambiguous_writes = 0;
    longint  pruned_matches = 0;
    int      pending_required = 0;
    int      pending_optional = 0;
    longint  dropped_optional [LINKS] = '{default: 0};
    longint  accepted_optional [LINKS] = '{default: 0};
    int      depth_model [QUEUES] = '{default: 0};
    int      level_model [QUEUES] = '{default: 0};
    int      profile_model [QUEUES] = '{default: 0};
    int      sent_sum [QUEUES] = '{default: 0};
    bit      saturated [QUEUES] = '{default: 1'b0};
    int      min_depth [QUEUES] = '{default: 0};
    int      pending_profile [QUEUES] = '{default: -1};
    bit      profile_applied [QUEUES] = '{default: 1'b0};
    int      queue_access [QUEUES] = '{default: 0};
    bit      queue_access_lost [QUEUES] = '{default: 1'b0};
    int      step_value [QUEUES][$];
    bit      sweep_allowed [BANKS] = '{default: 1'b0};
    bit      swept_since [QUEUES] = '{default: 1'b0};
    profile_t threshold_sets [BANKS][16][$];
    profile_t threshold_saved [BANKS][16][$];
    longint  saturations [BANKS] = '{default: 0};
    longint  saturations_unsure [BANKS] = '{default: 0};
    longint  changes_since_reset = 0;
    longint  events_accepted = 0;
    longint  last_event_edge = 0;
    longint  last_change_edge = 0;
    longint  writes_seen = 0;
    bit      latency_exact = 1'b0;
    int      latency_min [BANKS][5] = '{default: '{default: 1000000}};
    int      latency_max [BANKS][5] = '{default: '{default: 0}};

    // macro identification
    int  macro_bank [64] = '{default: -1};
    int  macro_lane [64] = '{default: -1};
    int  macro_words [64] = '{default: 0};
    int  mapped = 0;
    bit  mapping_done = 1'b0;
    csb_mem_pkg::mem_write_t backlog [$];
    longint backlog_edge [$];
    bit  swept [64][128];

    // every macro is written on a rising edge of clk
    // The macro models stamp whole nanoseconds, so a write on the falling edge shows only in cycles whose
    // two edges round apart, about every other cycle.
    longint rise_time = 0;

    always @(posedge clk)
        rise_time = $time;

    // measurement window
    bit     window_open = 1'b0;
    longint window_events = 0;
    longint window_changes [BANKS] = '{default: 0};

    // flits and the ingress view
    int     flit_state = FLIT_OFF;
    int     expected_seq = 0;
    longint flits_since_reset = 0;
    int     table_level [QUEUES] = '{default: 0};
    int     history_level [QUEUES][$];
    longint history_edge [QUEUES][$];
    int     stale_index [QUEUES] = '{default: 0};
    int     update_count [QUEUES] = '{default: 0};
    int     valid_index [QUEUES] = '{default: 0};
    int     staleness_max = 0;
    bit     staleness_check = 1'b1;
    int     refresh_mode = 1;
    int     refresh_saved = 1;
    longint refresh_settle = 0;
    longint empty_flits = 0;
    longint refresh_flits = 0;
    longint update_flits = 0;
    int     refresh_next [4] = '{default: 0};
    int     slot_update [4] = '{default: -1};

    // refresh pacing, with the gap bounded by the ring writes that may have acted
    int     refresh_count [4] = '{default: 0};
    int     refresh_interval [4] = '{default: 0};
    longint refresh_last [4] = '{default: 0};
    int     gap_value = REFRESH_GAP_RESET;
    int     gap_low = REFRESH_GAP_RESET;
    int     gap_high = REFRESH_GAP_RESET;
    bit     gap_known = 1'b1;
    int     gap_writes = 0;
    longint gap_settle = 0;
    bit     kind_log_on = 1'b0;
    int     kind_log [$];
    int     reset_slots [4] = '{default: 0};
    int     reset_refresh [4][3] = '{default: '{default: 0}};

    // ring master
    ring_request_t requests [$];
    int     tag_index [1024] = '{default: -1};
    int     next_tag = 0;
    int     station_sent [8] = '{default: 0};
    longint last_send_ring_cycle = -10;
    longint ring_reset_from = 1;
    longint ring_reset_until = 4;
    bit     ring_tracking = 1'b0;
    int     ring_generation = 0;
    int     ring_outstanding [$];

    // level change stream of the staleness run, one source for each lane of the stream bank
    bit     stream_on = 1'b0;
    int     stream_bank = 0;
    int     stream_sent [LANES] = '{default: 0};
    int     stream_written [LANES] = '{default: 0};
    int     stream_mirrored [LANES] = '{default: 0};
    int     stream_sweep = 0;
    int     stream_pick [LANES] = '{default: 0};
    int     stream_queue [LANES][$];
    int     stream_window [LANES][$];
    longint stream_accept [LANES][$];
    longint stream_write [LANES][$];
    bit     stream_change [LANES][$];
    longint in_flight = 0;

    // mirror write n of lane l's change k is expected at n = 4k + stream_offset[l], in
    // window (n + stream_phase) / 3, and the slot opening window w reads group w + stream_pointer
    bit     stream_locked = 1'b0;
    int     stream_offset [LANES] = '{default: 0};
    longint stream_phase = 0;
    int     stream_pointer = 0;

    // mirror macro of the stream bank
    int     mirror_id = -1;
    longint mirror_changes = 0;
    longint slot_edges = -1;
    int     window_writes = 0;
    longint slot_time [longint];
    int     read_at [longint];
    int     lock_group [longint];
    longint last_change [64] = '{default: 0};
    longint last_read [64] = '{default: 0};
    int     sequential_reads = 0;
    int     lock_streak = 0;
    int     lock_misses = 0;

    // aimed change
    bit     aim_armed = 1'b0;
    int     aim_index = -1;
    int     aim_queue = -1;
    int     aim_group = -1;
    int     aim_history = -1;
    longint aim_write = 0;
    longint aim_mirror = 0;
    longint aim_window = -1;
    longint aim_changes_before = 0;
    longint aim_ahead = 0;
    longint aim_in_flight = 0;
    int     aim_pending = -1;
    int     aim_age = -1;
    longint aim_flit = 0;

    // reporting
    int trace_queue = -1;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR cycle %0d: %s", cycle, message);
        if (errors == 200) begin
            $display("BENCH FAIL: too many errors");
            $finish;
        end
    endfunction

    function automatic int bank_of(input int queue);
        return queue / 1024;
    endfunction

    function automatic string link_name(input int link);
        return link < 4 ? $sformatf("enq%0d", link) : $sformatf("deq%0d", link - 4);
    endfunction

    // crc self check
    initial begin
        logic [127:0] check;
        check = '0;
        check[71:0] = "123456789";
        assert (crc16(check, 72) == 16'h29B1)
        else $error("crc16 of 123456789 is %h", crc16(check, 72));
    end

    // core reset edge
    function automatic void clear_core_state();
        for (int l = 0; l < LINKS; l++) begin
            for (int q = 0; q < QUEUES; q++)
                pending[l][q].delete();
            directed[l].delete();
        end
        pending_required = 0;
        pending_optional = 0;
        for (int q = 0; q < QUEUES; q++) begin
            hypotheses[q].delete();
            depth_model[q] = 0;
            level_model[q] = 0;
            profile_model[q] = 0;
            sent_sum[q] = 0;
            saturated[q] = 1'b0;
            min_depth[q] = 0;
            view[q] = 0;
            pending_profile[q] = -1;
            profile_applied[q] = 1'b0;
            step_value[q].delete();
            history_level[q].delete();
            history_edge[q].delete();
            history_level[q].push_back(0);
            history_edge[q].push_back(0);
            stale_index[q] = 0;
            valid_index[q] = 0;
            update_count[q] = 0;
            table_level[q] = 0;
        end
        for (int b = 0; b < BANKS; b++) begin
            sweep_allowed[b] = 1'b0;
            saturations[b] = 0;
            saturations_unsure[b] = 0;
            for (int p = 0; p < 16; p++) begin
                threshold_sets[b][p].delete();
                threshold_sets[b][p].push_back(reset_profile());
                threshold_saved[b][p].delete();
            end
        end
        changes_since_reset = 0;
        flits_since_reset = 0;
        refresh_next = '{default: 0};
        slot_update = '{default: -1};
        refresh_mode = 1;
        refresh_settle = 0;
        refresh_count = '{default: 0};
        reset_slots = '{default: 0};
        reset_refresh = '{default: '{default: 0}};
        gap_value = REFRESH_GAP_RESET;
        gap_low = gap_writes == 0 ? REFRESH_GAP_RESET : 0;
        gap_high = gap_writes == 0 ? REFRESH_GAP_RESET : REFRESH_GAP_MAX;
        gap_known = gap_writes == 0;
        core_generation++;
    endfunction

    // input sampling
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (!rst_n) begin
            if (!in_reset) begin
                in_reset = 1'b1;
                started = 1'b1;
                reset_edge = cycle;
                clear_core_state();
                sweep_window = 1'b1;
                for (int id = 0; id < 64; id++)
                    for (int a = 0; a < 128; a++)
                        swept[id][a] = 1'b0;
                flit_state = FLIT_DRAIN;
            end
        end else begin
            if (in_reset) begin
                in_reset = 1'b0;
                release_edge = cycle;
            end
            if (started)
                accept_events();
        end
    end

    function automatic void accept_events();
        for (int l = 0; l < LINKS; l++) begin
            bit valid;
            int queue;
            int delta;
            event_t entry;
            if (l < 4) begin
                valid = enq_valid[l];
                queue = int'(enq_queue[l]);
                delta = int'($signed(enq_delta[l]));
            end else begin
                valid = deq_valid[l - 4];
                queue = (l - 4) * 1024 + int'(deq_queue[l - 4]);
                delta = int'($signed(deq_delta[l - 4]));
            end
            if (!valid || !ready_seen[l])
                continue;
            entry.delta = delta;
            entry.accepted = cycle;
            entry.optional = driven_optional[l];
            entry.taken = 1'b0;
            pending[l][queue].push_back(entry);
            if (stream_on && bank_of(queue) == stream_bank)
                stream_accept[queue % 4].push_back(cycle);
            if (queue == trace_queue)
                $display("trace cycle %0d: queue %03h accepts delta %0d from %s", cycle, queue, delta, link_name(l));
            if (entry.optional)
                pending_optional++;
            else
                pending_required++;
            sent_sum[queue] += delta;
            events_accepted++;
            last_event_edge = cycle;
            if (first_accept[l] == 0)
                first_accept[l] = cycle;
            if (window_open)
                window_events++;
        end
    endfunction

    // counter writes
    function automatic void note_sweep_write(input csb_mem_pkg::mem_write_t w);
        if (w.macro < 0 || w.macro >= 64 || w.address < 0 || w.address >= 128)
            return;
        macro_words[w.macro] = w.words;
        if ((w.data & w.mask) == '0 && (w.words == 64 ? w.mask == '1 : (w.mask[25:0] == '1 && w.mask[57:32] == '1))) begin
            // the sweep runs up from address 0 once the reset has ended
            for (int a = 0; a < w.address && !in_reset; a++)
                if (!swept[w.macro][a]) begin
                    fail($sformatf("reset sweep wrote address %0d of macro %0d before address %0d",
                                   w.address, w.macro, a));
                    break;
                end
            swept[w.macro][w.address] = 1'b1;
        end else if (swept[w.macro][w.address] && (w.data & w.mask) != '0)
            fail($sformatf("macro %0d address %0d written with %h after its reset sweep",
                           w.macro, w.address, w.data & w.mask));
    endfunction

    function automatic void close_sweep_window();
        int missing;
        sweep_window = 1'b0;
        // dut's 20 and the standalone bank's 4
        if (csb_mem_pkg::macro_count != 24)
            fail($sformatf("%0d macros registered, 24 expected", csb_mem_pkg::macro_count));
        for (int id = 0; id < csb_mem_pkg::macro_count; id++) begin
            missing = 0;
            if (macro_words[id] != 64 && macro_words[id] != 128) begin
                fail($sformatf("macro %0d was not written by the reset sweep", id));
                continue;
            end
            for (int a = 0; a < macro_words[id]; a++)
                if (!swept[id][a])
                    missing++;
            if (missing != 0)
                fail($sformatf("reset sweep left %0d words of macro %0d unwritten", missing, id));
        end
    endfunction

    function automatic void discover();
        for (int k = 0; k < backlog.size(); k++) begin
            csb_mem_pkg::mem_write_t w;
            int depth;
            w = backlog[k];
            if (w.address != 0 || w.mask[25:0] != '1 || w.words != 128)
                continue;
            depth = int'(w.data[18:0]);
            if (depth < 1 || depth > 16 || macro_bank[w.macro] >= 0)
                continue;
            for (int id = 0; id < 64; id++)
                if (macro_bank[id] == (depth - 1) / 4 && macro_lane[id] == (depth - 1) % 4)
                    fail($sformatf("macros %0d and %0d both wrote the probe of bank %0d lane %0d",
                                   id, w.macro, (depth - 1) / 4, (depth - 1) % 4));
            macro_bank[w.macro] = (depth - 1) / 4;
            macro_lane[w.macro] = (depth - 1) % 4;
            mapped++;
        end
        if (mapped == 16)
            mapping_done = 1'b1;
    endfunction

    function automatic bit level_possible(input int bank, input int profile, input int depth,
                                          input int last, input int level);
        for (int k = 0; k < threshold_sets[bank][profile].size(); k++)
            if (quantize(depth, last, threshold_sets[bank][profile][k]) == level)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit zero_step_allowed(input int queue);
        return sweep_allowed[bank_of(queue)] || queue_access[queue] > 0 || queue_access_lost[queue];
    endfunction

    // a match state packs the number of events taken or skipped from each source, 12 bits each
    function automatic int source_link(input int source, input int bank);
        return source < 4 ? source : 4 + bank;
    endfunction

    function automatic int offset_of(input longint state, input int source);
        return int'((state >> (12 * source)) & 'hFFF);
    endfunction

    function automatic longint with_offset(input longint state, input int source, input int offset);
        longint field;
        field = longint'('hFFF) << (12 * source);
        return (state & ~field) | (longint'(offset) << (12 * source));
    endfunction

    function automatic void retire(input int link, input int queue, input event_t leaving);
        if (leaving.taken && leaving.optional) begin
            pending_optional--;
            accepted_optional[link]++;
        end else if (leaving.taken) begin
            pending_required--;
        end else begin
            sent_sum[queue] -= leaving.delta;
            pending_optional--;
            dropped_optional[link]++;
        end
    endfunction

    // equal deltas on several links leave many matches open, and the ones that took the oldest events are kept
    function automatic void keep_oldest(input int queue, input int bank, inout longint states [$]);
        longint age [$];
        longint kept [$];
        foreach (states[n]) begin
            longint sum;
            sum = 0;
            for (int c = 0; c < 5; c++)
                for (int k = 0; k < offset_of(states[n], c); k++)
                    sum += pending[source_link(c, bank)][queue][k].accepted;
            age.push_back(sum);
        end
        for (int round = 0; round < HYPOTHESES_MAX; round++) begin
            int best;
            best = 0;
            foreach (age[n])
                if (age[n] < age[best])
                    best = n;
            kept.push_back(states[best]);
            states.delete(best);
            age.delete(best);
        end
        pruned_matches++;
        states = kept;
    endfunction

    // events that every remaining match has passed leave the scoreboard
    function automatic void settle_matches(input int queue, input int bank, input longint states [$]);
        for (int c = 0; c < 5; c++) begin
            int l;
            int passed;
            l = source_link(c, bank);
            passed = 'hFFF;
            foreach (states[n])
                if (offset_of(states[n], c) < passed)
                    passed = offset_of(states[n], c);
            for (int k = 0; k < passed; k++)
                retire(l, queue, pending[l][queue].pop_front());
            foreach (states[n])
                states[n] = with_offset(states[n], c, offset_of(states[n], c) - passed);
        end
        if (states.size() == 1)
            hypotheses[queue].delete();
        else
            hypotheses[queue] = states;
    endfunction

    function automatic void counter_write(input int queue, input logic [31:0] half, input longint edge_number);
        int  bank;
        int  depth;
        int  level;
        int  profile;
        int  previous;
        bit  matched;
        bit  sure_saturation;
        bit  any_saturation;
        bit  same_latency;
        bit  some_exact;
        int  first_latency;
        int  first_source;
        longint present [$];
        longint next [$];
        bit     seen [longint];
        bank = bank_of(queue);
        depth = int'($signed(half[18:0]));
        level = int'(half[21:19]);
        profile = int'(half[25:22]);
        previous = depth_model[queue];
        writes_seen++;

        // every consistent match of this write against the outstanding events of the five sources
        matched = 1'b0;
        sure_saturation = 1'b1;
        any_saturation = 1'b0;
        same_latency = 1'b1;
        first_latency = -1;
        first_source = -1;
        some_exact = 1'b0;
        present = hypotheses[queue];
        if (present.size() == 0)
            present.push_back(0);
        foreach (present[h]) begin
            for (int c = 0; c < 5; c++) begin
                int l;
                int first;
                l = source_link(c, bank);
                first = offset_of(present[h], c);
                for (int k = first; k < pending[l][queue].size(); k++) begin
                    if (pending[l][queue][k].accepted + EVENT_LATENCY > edge_number)
                        break;
                    if (saturate(previous + pending[l][queue][k].delta) == depth) begin
                        longint candidate;
                        int latency;
                        candidate = with_offset(present[h], c, k + 1);
                        if (!seen.exists(candidate)) begin
                            seen[candidate] = 1'b1;
                            next.push_back(candidate);
                        end
                        pending[l][queue][k].taken = 1'b1;
                        if (queue == trace_queue)
                            $display("trace cycle %0d: queue %03h may take delta %0d from %s accepted at cycle %0d",
                                     edge_number, queue, pending[l][queue][k].delta, link_name(l),
                                     pending[l][queue][k].accepted);
                        if (previous + pending[l][queue][k].delta > DEPTH_MAX
                            || previous + pending[l][queue][k].delta < DEPTH_MIN)
                            any_saturation = 1'b1;
                        else
                            sure_saturation = 1'b0;
                        latency = int'(edge_number - pending[l][queue][k].accepted);
                        if (first_latency >= 0 && (latency != first_latency || c != first_source))
                            same_latency = 1'b0;
                        first_latency = latency;
                        first_source = c;
                        if (latency == EVENT_LATENCY)
                            some_exact = 1'b1;
                        matched = 1'b1;
                        break;
                    end
                    if (!pending[l][queue][k].optional)
                        break;
                end
            end
        end

        if (matched) begin
            if (next.size() > HYPOTHESES_MAX)
                keep_oldest(queue, bank, next);
            if (sure_saturation)
                saturations[bank]++;
            else if (any_saturation)
                saturations_unsure[bank]++;
            if (any_saturation)
                saturated[queue] = 1'b1;
            if (same_latency) begin
                if (first_latency < latency_min[bank][first_source])
                    latency_min[bank][first_source] = first_latency;
                if (first_latency > latency_max[bank][first_source])
                    latency_max[bank][first_source] = first_latency;
            end else begin
                ambiguous_writes++;
            end
            if (latency_exact && !some_exact)
                fail($sformatf("queue %03h event took %0d cycles, %0d expected",
                               queue, first_latency, EVENT_LATENCY));
            settle_matches(queue, bank, next);
        end else if (depth == previous && zero_step_allowed(queue)) begin
            swept_since[queue] = 1'b1;
            if (queue_access[queue] > 0 || queue_access_lost[queue])
                step_value[queue].push_back(int'(half[25:0]));
        end else begin
            string heads;
            heads = "";
            for (int c = 0; c < 5; c++) begin
                int l;
                l = source_link(c, bank);
                if (pending[l][queue].size() != 0) begin
                    heads = {heads, " ", link_name(l)};
                    for (int k = 0; k < pending[l][queue].size() && k < 4; k++)
                        heads = {heads, $sformatf("%s%0d@%0d", k == 0 ? ":" : ",", pending[l][queue][k].delta,
                                                  pending[l][queue][k].accepted)};
                end
            end
            fail($sformatf("queue %03h written with depth %0d after %0d, outstanding deltas:%s",
                           queue, depth, previous, heads == "" ? " none" : heads));
        end

        // profile kept unless a ring write of it is outstanding
        if (profile != profile_model[queue]) begin
            if (pending_profile[queue] == profile) begin
                profile_model[queue] = profile;
                profile_applied[queue] = 1'b1;
            end else begin
                fail($sformatf("queue %03h written with profile %0d, %0d expected",
                               queue, profile, profile_model[queue]));
            end
        end

        if (profile >= PROFILES) begin
            fail($sformatf("queue %03h written with profile %0d", queue, profile));
        end else if (!level_possible(bank, profile, depth, level_model[queue], level)) begin
            fail($sformatf("queue %03h depth %0d profile %0d: level %0d written after %0d, %0d expected",
                           queue, depth, profile, level, level_model[queue],
                           quantize(depth, level_model[queue], threshold_sets[bank][profile][$])));
        end

        if (queue == trace_queue)
            $display("trace cycle %0d: queue %03h written depth %0d level %0d profile %0d", edge_number,
                     queue, depth, level, profile);
        if (level != level_model[queue]) begin
            history_level[queue].push_back(level);
            history_edge[queue].push_back(edge_number);
            changes_since_reset++;
            last_change_edge = edge_number;
            if (window_open)
                window_changes[bank]++;
        end
        if (matched && stream_on && bank == stream_bank)
            stream_counter_write(queue, edge_number, level != level_model[queue]);
        depth_model[queue] = depth;
        level_model[queue] = level;
        if (depth < min_depth[queue])
            min_depth[queue] = depth;
    endfunction

    function automatic void bank_write(input csb_mem_pkg::mem_write_t w, input longint edge_number);
        int bank;
        int lane;
        bank = macro_bank[w.macro];
        lane = macro_lane[w.macro];
        if (w.words != 128)
            return;
        if (bank < 0) begin
            fail($sformatf("write to macro %0d, which took no probe event", w.macro));
            return;
        end
        for (int half = 0; half < 2; half++) begin
            logic [31:0] mask;
            mask = w.mask[32 * half +: 32];
            if (mask == '0)
                continue;
            if (mask[25:0] != '1) begin
                fail($sformatf("bank %0d lane %0d address %0d written with partial mask %h",
                               bank, lane, w.address, mask));
                continue;
            end
            counter_write(bank * 1024 + w.address * 8 + half * 4 + lane, w.data[32 * half +: 32], edge_number);
        end
    endfunction

    function automatic void process_writes();
        csb_mem_pkg::mem_write_t mirror [$];
        while (csb_mem_pkg::writes.size() != 0) begin
            csb_mem_pkg::mem_write_t w;
            w = csb_mem_pkg::writes.pop_front();
            if (!started)
                continue;
            if (w.stamp != rise_time)
                fail($sformatf("macro %0d written at %0d ns, the last rising edge of clk was at %0d ns",
                               w.macro, w.stamp, rise_time));
            if (sweep_window) begin
                note_sweep_write(w);
            end else if (w.words == 128) begin
                backlog.push_back(w);
                backlog_edge.push_back(cycle);
            end else if (stream_on) begin
                mirror.push_back(w);
            end
        end
        if (!mapping_done && backlog.size() != 0)
            discover();
        if (mapping_done) begin
            while (backlog.size() != 0) begin
                bank_write(backlog.pop_front(), backlog_edge.pop_front());
            end
        end

        // mirror writes after the counter writes of the same edge
        foreach (mirror[k])
            mirror_write(mirror[k], cycle);
    endfunction

    // credits and ready
    function automatic void observe_links();
        for (int l = 0; l < LINKS; l++) begin
            bit ready;
            bit credit;
            ready = l < 4 ? enq_ready[l] : deq_ready[l - 4];
            credit = l < 4 ? enq_credit[l] : deq_credit[l - 4];
            if (!started || cycle < reset_edge)
                continue;
            if (cycle > reset_edge && $isunknown(l < 4 ? {enq_ready[l], enq_credit[l]} : {deq_ready[l - 4], deq_credit[l - 4]}))
                fail($sformatf("%s ready or credit unknown", link_name(l)));
            if (cycle == reset_edge && ready)
                fail($sformatf("%s ready still high at the first edge of a core reset", link_name(l)));
            if (!ready) begin
                if (!in_reset && cycle == release_edge + READY_LIMIT)
                    fail($sformatf("%s ready still low %0d cycles after the reset ended", link_name(l), READY_LIMIT));
                if (ready_seen[l] && cycle != reset_edge)
                    fail($sformatf("%s ready fell without a core reset", link_name(l)));
                if (credit && !(core_generation == 1 && cycle == reset_edge))
                    fail($sformatf("%s credit pulse while ready is low", link_name(l)));
                credits[l] = 0;
                ready_seen[l] = 1'b0;
                continue;
            end
            if (!ready_seen[l]) begin
                if (in_reset)
                    fail($sformatf("%s ready rose during a core reset", link_name(l)));
                else if (cycle < release_edge + 128)
                    fail($sformatf("%s ready rose %0d cycles after the reset ended, before the sweeps",
                                   link_name(l), cycle - release_edge));
                ready_rise[l] = cycle;
                first_accept[l] = 0;
                ready_seen[l] = 1'b1;
                if (credit)
                    fail($sformatf("%s credit pulse in the cycle ready rose", link_name(l)));
                if (sweep_window)
                    close_sweep_window();
                continue;
            end
            if (cycle <= ready_rise[l] + LINK_CREDITS && !credit)
                fail($sformatf("%s credit grant %0d missing after ready rose",
                               link_name(l), cycle - ready_rise[l]));
            if (credit) begin
                credits[l]++;
                credit_pulses[l]++;
                if (credits[l] > LINK_CREDITS && !relaxed_credit[l])
                    fail($sformatf("%s holds %0d credits", link_name(l), credits[l]));
            end
        end
    endfunction

    // update flits
    function automatic void flit_level(input int queue, input int level);
        int found;
        int latest;
        table_level[queue] = level;
        if (queue == trace_queue)
            $display("trace cycle %0d: queue %03h at level %0d in flit %h", cycle, queue, level, upd_flit[0]);

        // a level seen must follow the one seen before, allowing for repeated levels
        found = -1;
        for (int k = valid_index[queue]; k < history_level[queue].size(); k++) begin
            if (history_edge[queue][k] > cycle - FLIT_PATH_MIN)
                break;
            if (history_level[queue][k] == level) begin
                found = k;
                break;
            end
        end
        if (found < 0)
            fail($sformatf("flit carries level %0d for queue %03h, not written after the level seen last",
                           level, queue));
        else
            valid_index[queue] = found;

        // staleness ends at the first flit with this level or a later written one
        latest = -1;
        for (int k = history_level[queue].size() - 1; k > stale_index[queue]; k--) begin
            if (history_level[queue][k] == level) begin
                latest = k;
                break;
            end
        end
        for (int k = stale_index[queue] + 1; k <= latest; k++) begin
            int age;
            age = int'(cycle - history_edge[queue][k]);
            if (age > staleness_max)
                staleness_max = age;
            if (queue == aim_queue && k == aim_history) begin
                aim_age = age;
                aim_flit = cycle;
            end
            if (staleness_check && age > STALENESS_LIMIT)
                fail($sformatf("level %0d of queue %03h reached the update outputs after %0d cycles",
                               history_level[queue][k], queue, age));
        end
        if (latest > stale_index[queue])
            stale_index[queue] = latest;
    endfunction

    function automatic void decode_flit(input logic [127:0] flit);
        int position;
        int records;
        bit kind;
        logic [15:0] first_mask;
        logic [7:0]  first_group;
        kind = flit[119];
        position = 118;
        records = 0;
        first_mask = '0;
        first_group = '0;
        if (flit[15:0] != crc16(flit >> 16, 112))
            fail($sformatf("flit %h has CRC %h, %h expected", flit, flit[15:0], crc16(flit >> 16, 112)));
        while (position - 15 >= 27) begin
            logic [7:0]  group;
            logic [15:0] mask;
            int length;
            group = flit[position -: 8];
            mask = flit[position - 8 -: 16];
            if (mask == '0)
                break;
            length = 24 + 3 * popcount16(mask);
            if (length > position - 15) begin
                fail($sformatf("record of group %0d overruns flit %h", group, flit));
                return;
            end
            if (records == 0) begin
                first_mask = mask;
                first_group = group;
            end
            position = position - 24;
            for (int i = 0; i < 16; i++) begin
                if (mask[i]) begin
                    int queue;
                    queue = int'(group) * 16 + i;
                    flit_level(queue, int'(flit[position -: 3]));
                    position = position - 3;
                    if (!kind) begin
                        update_count[queue]++;
                        if (update_count[queue] > history_level[queue].size() - 1)
                            fail($sformatf("queue %03h sent in %0d update records after %0d level changes",
                                           queue, update_count[queue], history_level[queue].size() - 1));
                    end
                end
            end
            records++;
        end
        for (int i = position; i >= 16; i--) begin
            if (flit[i]) begin
                fail($sformatf("flit %h is not zero below its records", flit));
                break;
            end
        end
        if (records > 1)
            fail($sformatf("flit %h holds %0d records", flit, records));
        if (!kind && records == 0)
            fail($sformatf("update flit %h holds no record", flit));
        if (kind && records != 0 && first_mask != 16'hFFFF)
            fail($sformatf("refresh flit %h has mask %h", flit, first_mask));
        if (kind && records == 0)
            empty_flits++;
        if (kind && records != 0) begin
            refresh_flits++;
            if (refresh_mode == 0 && cycle > refresh_settle)
                fail("refresh record while refresh is disabled");
        end
        if (!kind)
            update_flits++;
        if (kind_log_on)
            kind_log.push_back(records == 0 ? 0 : (kind ? 2 : 1));
        follow_slots(records != 0, kind, first_group, (int'(flit[127:120]) + 1) % 4);
    endfunction

    // a macro refreshes only once its count of slots since its last refresh has reached the gap, and then in
    // its first slot with nothing pending
    function automatic void pace_slot(input int macro, input bit has_record, input bit kind);
        bit checked;
        if (gap_writes == 0 && cycle > gap_settle) begin
            gap_low = gap_value;
            gap_high = gap_value;
        end
        checked = gap_known && refresh_mode == 1 && cycle > refresh_settle;
        if (checked && has_record && kind && refresh_count[macro] < gap_low)
            fail($sformatf("refresh of macro %0d in its slot %0d after the last, with a gap of %0d",
                           macro, refresh_count[macro] + 1, gap_low));
        if (checked && !has_record && refresh_count[macro] >= gap_high)
            fail($sformatf("empty flit in slot %0d of macro %0d after its last refresh, with a gap of %0d",
                           refresh_count[macro] + 1, macro, gap_high));
        if (has_record && kind) begin
            refresh_interval[macro] = refresh_count[macro] + 1;
            refresh_last[macro] = cycle;
            refresh_count[macro] = 0;
        end else if (refresh_count[macro] < REFRESH_GAP_MAX) begin
            refresh_count[macro]++;
        end

        // slots of the first three refreshes since the core reset
        reset_slots[macro]++;
        for (int n = 0; n < 3; n++)
            if (has_record && kind && reset_refresh[macro][n] == 0) begin
                reset_refresh[macro][n] = reset_slots[macro];
                break;
            end
    endfunction

    // with nothing pending and no write of REFRESH_GAP since the core reset, each bank refreshes first in its
    // slot G + 1 and then in every (G + 1)-th slot
    function automatic void check_reset_refreshes();
        for (int b = 0; b < 4; b++)
            for (int n = 0; n < 3; n++)
                if (reset_refresh[b][n] != (n + 1) * (REFRESH_GAP_RESET + 1))
                    fail($sformatf("refresh %0d of bank %0d after the core reset in its slot %0d of %0d, slot %0d expected",
                                   n + 1, b, reset_refresh[b][n], reset_slots[b], (n + 1) * (REFRESH_GAP_RESET + 1)));
    endfunction

    // slots rotate over the four mirror macros, and each macro walks its refresh groups in order
    function automatic void follow_slots(input bit has_record, input bit kind, input logic [7:0] group, input int macro);
        int index;
        index = int'(group[5:0]);
        if (has_record && int'(group[7:6]) != macro)
            fail($sformatf("record of group %0d in a slot of macro %0d", group, macro));
        pace_slot(macro, has_record, kind);

        // the group cleared on the slot edge is skipped
        if (has_record && kind) begin
            if (index != refresh_next[macro]
                && !(index == (refresh_next[macro] + 1) % 64 && slot_update[macro] == refresh_next[macro]))
                fail($sformatf("refresh record of group %0d, group %0d of macro %0d was next",
                               group, refresh_next[macro], macro));
            refresh_next[macro] = (index + 1) % 64;
        end
        slot_update[macro] = has_record && !kind ? index : -1;
    endfunction

    function automatic void observe_flits();
        bit any_valid;
        bit all_valid;
        any_valid = |upd_valid;
        all_valid = &upd_valid;
        if (flit_state == FLIT_OFF)
            return;
        if (flit_state == FLIT_DRAIN) begin
            if (!any_valid) begin
                flit_state = FLIT_WAIT;
            end else if (ready_seen[0]) begin
                fail("update outputs never went idle during the core reset");
                flit_state = FLIT_WAIT;
            end
            return;
        end
        if ($isunknown(upd_valid)) begin
            fail($sformatf("update valid is %b", upd_valid));
            return;
        end
        if (any_valid != all_valid) begin
            fail($sformatf("update valid differs between outputs: %b", upd_valid));
            return;
        end
        if (!any_valid) begin
            if (ready_seen[0] || ready_seen[7])
                fail("update valid low after the reset sweeps");
            return;
        end
        if ($isunknown(upd_flit[0])) begin
            fail($sformatf("flit %h holds unknown bits", upd_flit[0]));
            return;
        end
        for (int p = 1; p < 4; p++) begin
            if (upd_flit[p] !== upd_flit[0]) begin
                fail($sformatf("upd%0d flit %h differs from upd0 flit %h", p, upd_flit[p], upd_flit[0]));
                return;
            end
        end
        if (flit_state == FLIT_WAIT) begin
            if (cycle < release_edge + 64)
                fail($sformatf("first flit %0d cycles after a core reset, before the broadcaster's sweep",
                               cycle - release_edge));
            if (upd_flit[0][127:120] != 8'd0)
                fail($sformatf("first flit after a core reset has sequence %0d", upd_flit[0][127:120]));
            flit_state = FLIT_RUN;
        end else if (int'(upd_flit[0][127:120]) != expected_seq) begin
            fail($sformatf("flit sequence %0d, %0d expected", upd_flit[0][127:120], expected_seq));
        end
        expected_seq = (int'(upd_flit[0][127:120]) + 1) % 256;
        flits_since_reset++;
        decode_flit(upd_flit[0]);
    endfunction

    // level change stream
    function automatic bit stream_event(input int link, output int queue, output int delta);
        int  lane;
        int  k;
        int  group;
        int  window;
        longint position;
        lane = link < 4 ? link : 3;
        k = stream_sent[lane];
        window = -1;
        if (stream_locked) begin
            position = 4 * k + stream_offset[lane] + stream_phase;
            if (position >= 0 && position % 3 == 0)
                window = int'(position / 3);
        end

        // the first write of each window sets the group just read pending again, the others sweep
        if (window >= 0) begin
            group = (window + stream_pointer) % 64;
        end else begin
            group = stream_sweep;
            stream_sweep = (stream_sweep + 1) % 64;
        end
        queue = -1;
        if (window >= 0 && lane == 0 && aim_armed) begin
            queue = stream_bank * 1024 + 16 * group + AIM_INDEX;
            aim_armed = 1'b0;
            aim_index = k;
            aim_queue = queue;
            aim_group = group;
        end else begin
            // the tight profile changes the level at every step only between depths 0 and 7
            for (int t = 0; t < 4 && queue < 0; t++) begin
                int index;
                int candidate;
                index = lane + 4 * ((stream_pick[lane] + t) % 4);
                candidate = stream_bank * 1024 + 16 * group + index;
                if (index != AIM_INDEX && view[candidate] >= (lane == 3 ? 1 : 0) && view[candidate] <= (lane == 3 ? 7 : 6))
                    queue = candidate;
            end
            stream_pick[lane]++;
        end
        if (queue < 0)
            return 1'b0;
        delta = lane == 3 ? -1 : 1;
        stream_queue[lane].push_back(queue);
        stream_window[lane].push_back(window);
        stream_sent[lane]++;
        return 1'b1;
    endfunction

    function automatic void stream_counter_write(input int queue, input longint edge_number, input bit changed);
        int lane;
        int k;
        lane = queue % 4;
        k = stream_written[lane];
        if (k >= stream_accept[lane].size() || stream_queue[lane][k] != queue) begin
            fail($sformatf("queue %03h written out of the order in which lane %0d was sent its events", queue, lane));
            return;
        end
        stream_written[lane]++;
        stream_write[lane].push_back(edge_number);
        stream_change[lane].push_back(changed);
        if (changed)
            in_flight++;
        if (queue == aim_queue && k == aim_index) begin
            aim_write = edge_number;
            aim_history = history_level[queue].size() - 1;
            aim_changes_before = mirror_changes;
            aim_in_flight = in_flight - 1;
        end
    endfunction

    function automatic void mirror_write(input csb_mem_pkg::mem_write_t w, input longint edge_number);
        int group;
        group = w.address;

        // a change write sets one flag and its three level bits
        if (w.data[63:48] == 16'hFFFF) begin
            int index;
            int queue;
            int lane;
            int k;
            longint n;
            index = -1;
            for (int i = 0; i < 16; i++)
                if (w.mask[48 + i])
                    index = i;
            queue = stream_bank * 1024 + 16 * group + index;
            lane = index % 4;
            k = stream_mirrored[lane];
            while (k < stream_written[lane] && !stream_change[lane][k])
                k++;
            if (mirror_id < 0 && k < stream_written[lane] && stream_queue[lane][k] == queue)
                mirror_id = w.macro;
            if (w.macro != mirror_id)
                return;
            if (k >= stream_written[lane] || stream_queue[lane][k] != queue) begin
                fail($sformatf("mirror of bank %0d wrote queue %03h out of the order of lane %0d", stream_bank, queue, lane));
                return;
            end
            stream_mirrored[lane] = k + 1;
            in_flight--;
            n = mirror_changes;
            mirror_changes++;
            last_change[group] = edge_number;
            if (slot_edges >= 0) begin
                stream_offset[lane] = int'(n - 4 * k);
                stream_phase = 3 * slot_edges + window_writes - n;
                if (stream_window[lane][k] >= 0) begin
                    if (stream_window[lane][k] == slot_edges && window_writes == 0)
                        lock_group[slot_edges] = group;
                    else
                        lock_misses++;
                end
            end
            if (lane == 0 && k == aim_index) begin
                aim_mirror = edge_number;
                aim_window = slot_edges;
                aim_ahead = n - aim_changes_before;
                aim_pending = 0;
                for (int h = 0; h < 64; h++)
                    if (h != group && last_change[h] > last_read[h])
                        aim_pending++;
            end
            window_writes++;
            return;
        end

        // the clear on a slot edge names the group read on the slot edge before
        if (w.macro == mirror_id && w.mask[47:0] == '0) begin
            slot_edges++;
            slot_time[slot_edges] = edge_number;
            window_writes = 0;
            if (slot_edges == 0)
                return;
            read_at[slot_edges - 1] = group;
            last_read[group] = slot_time.exists(slot_edges - 1) ? slot_time[slot_edges - 1] : edge_number - 4;
            stream_pointer = int'(((group - (slot_edges - 1)) % 64 + 64) % 64);
            if (read_at.exists(slot_edges - 2) && group == (read_at[slot_edges - 2] + 1) % 64)
                sequential_reads++;
            else
                sequential_reads = 0;
            if (lock_group.exists(slot_edges - 1) && lock_group[slot_edges - 1] == group)
                lock_streak++;
            else
                lock_streak = 0;
        end
    endfunction

    // event generation
    function automatic bit generate_event(input int link, output int queue, output int delta);
        int bank;
        if (gen_mode[link] == GEN_STREAM && (link >= 4 || $urandom_range(1, 0) == 0))
            return stream_event(link, queue, delta);
        for (int attempt = 0; attempt < 64; attempt++) begin
            int offset;
            if (link < 4) begin
                do
                    bank = $urandom_range(3, 0);
                while (!gen_banks[link][bank]);
            end else begin
                bank = link - 4;
            end
            offset = gen_offset[link] + $urandom_range(gen_span[link] - 1, 0);
            queue = bank * 1024 + offset % 1024;
            if (link < 4) begin
                delta = $urandom_range(gen_delta[link], 1);
                if (gen_cap[link] != 0 && view[queue] + delta > gen_cap[link])
                    continue;
                return 1'b1;
            end
            if (view[queue] <= 0)
                continue;
            delta = $urandom_range(gen_delta[link], 1);
            if (delta > view[queue])
                delta = view[queue];
            delta = -delta;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void drive_links();
        enq_valid = '0;
        deq_valid = '0;
        for (int l = 0; l < LINKS; l++) begin
            bit send;
            bit uncredited;
            int queue;
            int delta;
            send = 1'b0;
            uncredited = 1'b0;
            driven_optional[l] = 1'b0;
            if (!ready_seen[l]) begin
                if (noise_while_not_ready && started) begin
                    if (l < 4) begin
                        enq_valid[l] = 1'b1;
                        enq_queue[l] = 12'($urandom);
                        enq_delta[l] = 12'($urandom);
                    end else begin
                        deq_valid[l - 4] = 1'b1;
                        deq_queue[l - 4] = 10'($urandom);
                        deq_delta[l - 4] = 12'($urandom);
                    end
                end
                continue;
            end
            if (directed[l].size() != 0) begin
                if (directed[l][0].not_before <= cycle + 1 && (credits[l] > 0 || directed[l][0].uncredited)) begin
                    directed_t item;
                    item = directed[l].pop_front();
                    queue = item.queue;
                    delta = item.delta;
                    uncredited = item.uncredited;
                    send = 1'b1;
                end else if (credits[l] == 0) begin
                    starved[l]++;
                end
            end else if (gen_mode[l] != GEN_OFF) begin
                if (credits[l] == 0) begin
                    starved[l]++;
                    if (window_open)
                        window_starved[l]++;
                end else begin
                    send = generate_event(l, queue, delta);
                end
                if (credits[l] != 0 && !send && window_open)
                    unoffered[l]++;
            end
            if (!send)
                continue;
            if (uncredited) begin
                driven_optional[l] = 1'b1;
            end else begin
                credits[l]--;
                credited_sends[l]++;
            end
            view[queue] += delta;
            if (l < 4) begin
                enq_valid[l] = 1'b1;
                enq_queue[l] = 12'(queue);
                enq_delta[l] = 12'(delta);
            end else begin
                if (bank_of(queue) != l - 4)
                    fail($sformatf("bench error: %s given queue %03h", link_name(l), queue));
                deq_valid[l - 4] = 1'b1;
                deq_queue[l - 4] = 10'(queue % 1024);
                deq_delta[l - 4] = 12'(delta);
            end
        end
    endfunction

    always @(negedge clk) begin
        process_writes();
        observe_links();
        observe_flits();
        if (started && !collision_armed && !in_reset && cycle >= release_edge + 2) begin
            collision_base = csb_mem_pkg::collisions;
            collision_armed = 1'b1;
        end
        if (collision_armed && csb_mem_pkg::collisions != collision_base) begin
            fail($sformatf("%0d read and write collisions in the macros", csb_mem_pkg::collisions - collision_base));
            collision_base = csb_mem_pkg::collisions;
        end
        drive_links();
        rst_n = !(cycle + 1 >= reset_from && cycle + 1 < reset_until);
        -> tick;
    end

    // ring master
    function automatic void ring_on_send(input int index);
        ring_request_t r;
        r = requests[index];
        if (r.station >= 1 && r.station <= 4) begin
            int bank;
            bank = r.station - 1;
            if (r.write && r.address >= REG_THRESHOLD && r.address < REG_THRESHOLD + 8 * PROFILES) begin
                int profile;
                int field;
                int count;
                profile = (r.address - REG_THRESHOLD) / 8;
                field = r.address % 8;
                threshold_saved[bank][profile] = threshold_sets[bank][profile];
                count = threshold_sets[bank][profile].size();
                for (int k = 0; k < count; k++) begin
                    profile_t candidate;
                    bit present;
                    candidate = threshold_sets[bank][profile][k];
                    candidate[field] = 18'(r.data);
                    present = 1'b0;
                    for (int j = 0; j < threshold_sets[bank][profile].size(); j++)
                        if (threshold_sets[bank][profile][j] == candidate)
                            present = 1'b1;
                    if (!present)
                        threshold_sets[bank][profile].push_back(candidate);
                end
                sweep_allowed[bank] = 1'b1;
                for (int q = 0; q < 1024; q++)
                    swept_since[bank * 1024 + q] = 1'b0;
            end
            if (r.address < 1024) begin
                int queue;
                queue = bank * 1024 + r.address;
                queue_access[queue]++;
                if (r.write && (r.data & 15) < PROFILES) begin
                    pending_profile[queue] = r.data & 15;
                    profile_applied[queue] = 1'b0;
                end
            end
        end
        if (r.station == 5 && r.write && r.address == REG_CONTROL) begin
            if (refresh_mode != 2)
                refresh_saved = refresh_mode;
            refresh_mode = 2;
        end
        if (gap_write(r)) begin
            gap_writes++;
            if (r.data < gap_low)
                gap_low = r.data;
            if (r.data > gap_high)
                gap_high = r.data;
        end
    endfunction

    // a write above 255 must change nothing, so it does not widen the gap
    function automatic bit gap_write(input ring_request_t r);
        return r.station == 5 && r.write && r.address == REG_REFRESH_GAP && r.data >= 0 && r.data <= REFRESH_GAP_MAX;
    endfunction

    function automatic void ring_on_done(input int index);
        ring_request_t r;
        r = requests[index];
        if (r.station >= 1 && r.station <= 4) begin
            int bank;
            bank = r.station - 1;
            if (r.address < 1024) begin
                int queue;
                bit matched;
                queue = bank * 1024 + r.address;
                queue_access[queue]--;
                if (r.core_generation == core_generation) begin
                    if (r.status == STATUS_DONE) begin
                        matched = 1'b0;
                        for (int k = 0; k < step_value[queue].size(); k++)
                            if (step_value[queue][k] == (r.rdata & 'h3FFFFFF))
                                matched = 1'b1;
                        if (step_value[queue].size() == 0)
                            fail($sformatf("QUEUE access of queue %03h completed without a counter write", queue));
                        else if (!r.write && !matched)
                            fail($sformatf("QUEUE read of queue %03h returned %h, no such counter write",
                                           queue, r.rdata & 'h3FFFFFF));
                        if (r.write && profile_model[queue] != (r.data & 15))
                            fail($sformatf("profile write of queue %03h completed but profile is %0d",
                                           queue, profile_model[queue]));
                    end else if (r.write && pending_profile[queue] == (r.data & 15)) begin
                        if (profile_applied[queue] && profile_model[queue] == (r.data & 15) && r.status != STATUS_DONE)
                            fail($sformatf("profile write of queue %03h applied although it returned status %0d",
                                           queue, r.status));
                        pending_profile[queue] = -1;
                    end
                end
                if (queue_access[queue] == 0)
                    step_value[queue].delete();
            end
            if (r.core_generation == core_generation && r.address >= REG_THRESHOLD
                && r.address < REG_THRESHOLD + 8 * PROFILES) begin
                int profile;
                int field;
                profile_t kept [$];
                profile_t repaired;
                profile = (r.address - REG_THRESHOLD) / 8;
                field = r.address % 8;
                if (r.status == STATUS_DONE) begin
                    logic [17:0] value;
                    value = r.write ? 18'(r.data) : 18'(r.rdata);
                    for (int k = 0; k < threshold_sets[bank][profile].size(); k++)
                        if (threshold_sets[bank][profile][k][field] == value)
                            kept.push_back(threshold_sets[bank][profile][k]);
                    if (kept.size() == 0) begin
                        fail($sformatf("bank %0d profile %0d register %0d reads %h, not a value written",
                                       bank, profile, field, value));
                        repaired = threshold_sets[bank][profile][0];
                        repaired[field] = value;
                        kept.push_back(repaired);
                    end
                    threshold_sets[bank][profile] = kept;
                end else if (r.write && r.ring_generation == ring_generation) begin
                    threshold_sets[bank][profile] = threshold_saved[bank][profile];
                end
            end
            if (r.core_generation == core_generation && r.write && r.address == REG_SATURATIONS
                && r.status == STATUS_DONE) begin
                saturations[bank] = 0;
                saturations_unsure[bank] = 0;
            end
        end
        if (r.station == 5 && r.address == REG_CONTROL && r.core_generation == core_generation) begin
            if (r.status == STATUS_DONE) begin
                refresh_mode = r.write ? (r.data & 1) : (r.rdata & 1);
                refresh_settle = cycle + 64;
            end else if (r.write && refresh_mode == 2 && r.ring_generation == ring_generation) begin
                refresh_mode = refresh_saved;
            end
        end
        if (r.station == 5 && r.address == REG_REFRESH_GAP) begin
            if (gap_write(r))
                gap_writes--;
            if (r.status == STATUS_DONE && r.core_generation == core_generation) begin
                gap_value = r.write ? r.data : r.rdata & 'hFF;
                gap_known = 1'b1;
                if (gap_value < gap_low)
                    gap_low = gap_value;
                if (gap_value > gap_high)
                    gap_high = gap_value;
            end else if (r.status == STATUS_DONE) begin
                gap_known = 1'b0;
            end
            gap_settle = cycle + 64;
        end
    endfunction

    function automatic void ring_on_lost(input int index);
        ring_request_t r;
        r = requests[index];
        if (r.station >= 1 && r.station <= 4 && r.address < 1024) begin
            int queue;
            queue = (r.station - 1) * 1024 + r.address;
            queue_access[queue]--;
            queue_access_lost[queue] = 1'b1;
        end

        // a lost write may have acted, so the gap is unknown until it is read
        if (gap_write(r)) begin
            gap_writes--;
            gap_known = 1'b0;
        end
    endfunction

    function automatic void ring_observe();
        logic [63:0] word;
        int tag;
        int index;
        if (!ring_tracking)
            return;
        if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
            fail($sformatf("ring output %b %h holds unknown bits", ring_out_valid, ring_out_data));
            return;
        end
        if (!ring_out_valid)
            return;
        word = ring_out_data;
        tag = int'(word[57:48]);
        index = tag_index[tag];
        if (index < 0 || requests[index].state == RING_DONE || requests[index].state == RING_QUEUED) begin
            fail($sformatf("unexpected ring word %h", word));
            return;
        end
        if (requests[index].state == RING_LOST) begin
            fail($sformatf("ring word %h returned after a ring reset", word));
            return;
        end
        begin
            ring_request_t r;
            int status;
            r = requests[index];
            status = int'(word[59:58]);
            if (r.sent_status != STATUS_REQUEST
                && word != ring_word(r.station, r.write, r.sent_status, r.tag, r.address, r.data))
                fail($sformatf("ring word %h sent with status %0d came back as %h",
                               ring_word(r.station, r.write, r.sent_status, r.tag, r.address, r.data),
                               r.sent_status, word));
            if (int'(word[63:61]) != r.station || word[60] != r.write || int'(word[47:32]) != r.address)
                fail($sformatf("ring word %h does not match request %h", word,
                               ring_word(r.station, r.write, 0, r.tag, r.address, r.data)));
            if ((r.write || status == STATUS_REQUEST || status == STATUS_BUSY) && word[31:0] != 32'(r.data))
                fail($sformatf("ring word %h changed the data of request %h", word,
                               ring_word(r.station, r.write, 0, r.tag, r.address, r.data)));
            if (status == STATUS_REQUEST && r.station < 6 && r.sent_status == STATUS_REQUEST)
                fail($sformatf("ring word %h came back untaken", word));
            if (status != STATUS_REQUEST && r.station >= 6)
                fail($sformatf("ring word %h for a missing station came back with status %0d", word, status));
            r.status = status;
            r.rdata = int'(word[31:0]);
            r.state = RING_DONE;
            r.done_cycle = cycle;
            requests[index] = r;
            station_sent[r.station]--;
            tag_index[tag] = -1;
            foreach (ring_outstanding[k]) begin
                if (ring_outstanding[k] == index) begin
                    ring_outstanding.delete(k);
                    break;
                end
            end
            if (r.sent_status == STATUS_REQUEST)
                ring_on_done(index);
        end
    endfunction

    function automatic bit ring_reset_at(input longint edge_number);
        return edge_number >= ring_reset_from && edge_number < ring_reset_until;
    endfunction

    function automatic void ring_send(input int index);
        ring_request_t r;
        r = requests[index];
        if (tag_index[next_tag] >= 0 && requests[tag_index[next_tag]].state == RING_SENT)
            fail("ring tags exhausted");
        r.tag = next_tag;
        tag_index[next_tag] = index;
        next_tag = (next_tag + 1) % 1024;
        r.state = RING_SENT;
        r.sent_ring_cycle = ring_cycle;
        r.sent_cycle = cycle;
        r.core_generation = core_generation;
        r.ring_generation = ring_generation;
        requests[index] = r;
        station_sent[r.station]++;
        ring_outstanding.push_back(index);
        ring_in_valid = 1'b1;
        ring_in_data = ring_word(r.station, r.write, r.sent_status, r.tag, r.address, r.data);
        last_send_ring_cycle = ring_cycle;
        if (r.sent_status == STATUS_REQUEST)
            ring_on_send(index);
    endfunction

    function automatic void ring_drive();
        int chosen;
        real next_edge_ns;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        ring_rst_n = !ring_reset_at(ring_cycle + 1);

        // words in flight are dropped once the reset has acted
        // A word timed to the first edge after a one-cycle reset is already out here and must be kept.
        if (ring_cycle == ring_reset_from + 1) begin
            ring_generation++;
            while (ring_outstanding.size() != 0
                   && requests[ring_outstanding[0]].sent_ring_cycle < ring_reset_from) begin
                int index;
                index = ring_outstanding.pop_front();
                requests[index].state = RING_LOST;
                station_sent[requests[index].station]--;
                ring_on_lost(index);
            end
        end
        if (ring_cycle == ring_reset_until)
            ring_tracking = 1'b1;

        // word for the first edge after the reset
        if (ring_cycle == ring_reset_until - 1) begin
            foreach (requests[k]) begin
                if (requests[k].state == RING_QUEUED && requests[k].timing == TIMING_RING_FIRST) begin
                    ring_send(k);
                    break;
                end
            end
        end
        if (!ring_rst_n || ring_cycle < ring_reset_until)
            return;

        chosen = -1;
        next_edge_ns = 4.0 * (ring_cycle + 1) - 2.0;
        foreach (requests[k]) begin
            ring_request_t r;
            r = requests[k];
            if (r.state != RING_QUEUED)
                continue;
            if (r.chain >= 0) begin
                if (requests[r.chain].state != RING_QUEUED && requests[r.chain].sent_ring_cycle == ring_cycle - 1) begin
                    chosen = k;
                    break;
                end
                if (requests[r.chain].state != RING_QUEUED && requests[r.chain].sent_ring_cycle < ring_cycle - 1)
                    fail("chained ring request missed its slot");
                continue;
            end
            if (r.timing == TIMING_RING_FIRST)
                continue;
            if (r.timing == TIMING_RING_RELEASE) begin
                if (ring_cycle == ring_reset_until) begin
                    chosen = k;
                    break;
                end
                continue;
            end
            if (r.timing == TIMING_CORE_RELEASE) begin
                if (core_release_ns > 0.0 && next_edge_ns > core_release_ns && next_edge_ns - 4.0 <= core_release_ns) begin
                    chosen = k;
                    break;
                end
                if (core_release_ns > 0.0 && next_edge_ns - 4.0 > core_release_ns)
                    fail("ring request timed to a core reset missed its slot");
                continue;
            end
            if (chosen < 0 && last_send_ring_cycle != ring_cycle - 1 && (station_sent[r.station] == 0 || r.station >= 6))
                chosen = k;
        end
        if (chosen >= 0)
            ring_send(chosen);

        foreach (ring_outstanding[k]) begin
            if (ring_cycle - requests[ring_outstanding[k]].sent_ring_cycle == 4000)
                fail($sformatf("ring request %h not returned after 4000 ring cycles",
                               ring_word(requests[ring_outstanding[k]].station, requests[ring_outstanding[k]].write, 0,
                                         requests[ring_outstanding[k]].tag, requests[ring_outstanding[k]].address,
                                         requests[ring_outstanding[k]].data)));
        end
    endfunction

    // The standalone bank's ring input is driven here and not from the sequences, since an input that a
    // suspended task writes may not reach a model whose input logic is continuous assignments.
    always @(negedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        ring_observe();
        ring_drive();
        single_ring_in_valid = single_send_valid;
        single_ring_in_data = single_send_data;
        -> ring_tick;
    end

    // test sequences
    class sequences;

        // write of a refresh gap of 0 in a run that gives figures
        int zero_gap = -1;

        task automatic wait_cycles(input int count);
            repeat (count) @(tick);
        endtask

        function automatic bit all_ready();
            for (int l = 0; l < LINKS; l++)
                if (!ready_seen[l])
                    return 1'b0;
            return 1'b1;
        endfunction

        task automatic wait_ready();
            int waited;
            waited = 0;
            while (!all_ready()) begin
                @(tick);
                waited++;
                if (waited == 2000) begin
                    fail("links not ready 2000 cycles after a core reset");
                    return;
                end
            end
        endtask

        task automatic core_reset(input int low_cycles);
            reset_from = cycle + 2;
            reset_until = reset_from + low_cycles;
            core_release_ns = (2.0 * reset_until - 1.0) * half_period_ps / 1000.0;
            while (cycle < reset_until)
                @(tick);
        endtask

        task automatic ring_reset(input int low_cycles);
            @(ring_tick);
            ring_reset_from = ring_cycle + 2;
            ring_reset_until = ring_reset_from + low_cycles;
            while (ring_cycle < ring_reset_until)
                @(ring_tick);
        endtask

        function automatic int ring_submit(input int station, input bit write, input int address, input int data,
                                           input int chain = -1, input int timing = TIMING_NONE,
                                           input int status = STATUS_REQUEST);
            ring_request_t r;
            r.sent_status = status;
            r.station = station;
            r.write = write;
            r.address = address;
            r.data = data;
            r.tag = -1;
            r.state = RING_QUEUED;
            r.status = -1;
            r.rdata = 0;
            r.chain = chain;
            r.timing = timing;
            r.sent_ring_cycle = 0;
            r.sent_cycle = 0;
            r.done_cycle = 0;
            r.core_generation = 0;
            r.ring_generation = 0;
            requests.push_back(r);
            return requests.size() - 1;
        endfunction

        task automatic ring_wait(input int handle);
            int waited;
            waited = 0;
            while (requests[handle].state == RING_QUEUED || requests[handle].state == RING_SENT) begin
                @(tick);
                waited++;
                if (waited == 40000) begin
                    fail($sformatf("ring request to station %0d address %h never completed",
                                   requests[handle].station, requests[handle].address));
                    return;
                end
            end
        endtask

        task automatic ring_wait_all();
            for (int k = 0; k < requests.size(); k++)
                ring_wait(k);
        endtask

        function automatic string request_name(input int handle);
            return $sformatf("%s of station %0d address %h", requests[handle].write ? "write" : "read",
                             requests[handle].station, requests[handle].address);
        endfunction

        function automatic void expect_status(input int handle, input int status);
            if (requests[handle].state != RING_DONE)
                fail($sformatf("%s did not complete", request_name(handle)));
            else if (requests[handle].status != status)
                fail($sformatf("%s returned status %0d, %0d expected", request_name(handle),
                               requests[handle].status, status));
        endfunction

        function automatic void expect_read(input int handle, input int value, input int mask = -1);
            expect_status(handle, STATUS_DONE);
            if (requests[handle].state == RING_DONE && requests[handle].status == STATUS_DONE
                && (requests[handle].rdata & mask) != (value & mask))
                fail($sformatf("%s read %h, %h expected", request_name(handle),
                               requests[handle].rdata & mask, value & mask));
        endfunction

        task automatic ring_access(input int station, input bit write, input int address, input int data,
                                   input int status, output int rdata);
            int handle;
            handle = ring_submit(station, write, address, data);
            ring_wait(handle);
            expect_status(handle, status);
            rdata = requests[handle].rdata;
        endtask

        task automatic ring_write(input int station, input int address, input int data);
            int rdata;
            ring_access(station, 1'b1, address, data, STATUS_DONE, rdata);
        endtask

        task automatic ring_check(input int station, input int address, input int value, input int mask = -1);
            int handle;
            handle = ring_submit(station, 1'b0, address, 0);
            ring_wait(handle);
            expect_read(handle, value, mask);
        endtask

        task automatic check_saturations(input int bank);
            int handle;
            int count;
            longint low;
            longint high;
            handle = ring_submit(1 + bank, 1'b0, REG_SATURATIONS, 0);
            ring_wait(handle);
            expect_status(handle, STATUS_DONE);
            count = requests[handle].rdata & 'hFFFF;
            low = saturations[bank] < 'hFFFF ? saturations[bank] : 'hFFFF;
            high = saturations[bank] + saturations_unsure[bank] < 'hFFFF
                 ? saturations[bank] + saturations_unsure[bank] : 'hFFFF;
            if (count < low || count > high)
                fail($sformatf("bank %0d SATURATIONS reads %0d, %0d to %0d expected", bank, count, low, high));
        endtask

        task automatic load_profile(input int bank_mask, input int profile, input profile_t values);
            int handles [$];
            for (int i = 0; i < 8; i++)
                for (int b = 0; b < BANKS; b++)
                    if (bank_mask[b])
                        handles.push_back(ring_submit(1 + b, 1'b1, REG_THRESHOLD + 8 * profile + i, int'(values[i])));
            foreach (handles[k]) begin
                ring_wait(handles[k]);
                expect_status(handles[k], STATUS_DONE);
            end
        endtask

        task automatic wait_requantize(input int bank_mask);
            int remaining;
            remaining = bank_mask;
            for (int round = 0; round < 100 && remaining != 0; round++) begin
                int handles [BANKS];
                for (int b = 0; b < BANKS; b++)
                    handles[b] = remaining[b] ? ring_submit(1 + b, 1'b0, REG_BANK_STATUS, 0) : -1;
                for (int b = 0; b < BANKS; b++) begin
                    if (handles[b] < 0)
                        continue;
                    ring_wait(handles[b]);
                    expect_read(handles[b], 1 | (PROFILES << 8), 'h1F01);
                    if ((requests[handles[b]].rdata & 2) == 0)
                        remaining[b] = 1'b0;
                end
            end
            if (remaining != 0)
                fail($sformatf("requantize sweeps of banks %b did not end", 4'(remaining)));
            for (int b = 0; b < BANKS; b++) begin
                int missed;
                missed = 0;
                for (int q = b * 1024; q < b * 1024 + 1024; q++)
                    if (bank_mask[b] && sweep_allowed[b] && !swept_since[q])
                        missed++;
                if (missed != 0)
                    fail($sformatf("the requantize sweep of bank %0d passed %0d queues by", b, missed));
            end
        endtask

        task automatic send(input int link, input int queue, input int delta, input longint not_before = 0,
                            input bit uncredited = 1'b0);
            directed_t item;
            item.queue = queue;
            item.delta = delta;
            item.not_before = not_before;
            item.uncredited = uncredited;
            directed[link].push_back(item);
        endtask

        function automatic void traffic(input int banks, input int offset, input int span, input int delta,
                                        input int cap = 0);
            for (int l = 0; l < LINKS; l++) begin
                gen_mode[l] = GEN_RANDOM;
                gen_banks[l] = banks;
                gen_offset[l] = offset;
                gen_span[l] = span;
                gen_delta[l] = delta;
                gen_cap[l] = cap;
            end
        endfunction

        function automatic void traffic_off();
            for (int l = 0; l < LINKS; l++)
                gen_mode[l] = GEN_OFF;
        endfunction

        function automatic bit directed_empty();
            for (int l = 0; l < LINKS; l++)
                if (directed[l].size() != 0)
                    return 1'b0;
            return 1'b1;
        endfunction

        task automatic drain(input int limit = 20000);
            int waited;
            traffic_off();
            waited = 0;
            while (!directed_empty() || pending_required != 0) begin
                @(tick);
                waited++;
                if (waited == limit) begin
                    fail($sformatf("%0d events never reached their counters", pending_required));
                    report_outstanding();
                    return;
                end
            end
            wait_cycles(16);
            if (pending_optional != 0) begin
                for (int l = 0; l < LINKS; l++) begin
                    for (int q = 0; q < QUEUES; q++) begin
                        while (pending[l][q].size() != 0 && pending[l][q][0].optional) begin
                            retire(l, q, pending[l][q].pop_front());
                            hypotheses[q].delete();
                        end
                    end
                end
            end
        endtask

        function automatic void report_outstanding();
            int shown;
            shown = 0;
            for (int l = 0; l < LINKS; l++)
                for (int q = 0; q < QUEUES; q++)
                    if (pending[l][q].size() != 0 && shown < 8) begin
                        $display("  outstanding %s queue %03h delta %0d accepted at cycle %0d",
                                 link_name(l), q, pending[l][q][0].delta, pending[l][q][0].accepted);
                        shown++;
                    end
        endfunction

        task automatic settle(input int idle = IDLE_CYCLES);
            int waited;
            waited = 0;
            while (cycle < last_event_edge + idle || cycle < last_change_edge + idle) begin
                @(tick);
                waited++;
                if (waited == 20000) begin
                    fail("level changes did not stop");
                    return;
                end
            end
        endtask

        function automatic void check_ingress_view();
            int stale;
            int unresolved;
            stale = 0;
            unresolved = 0;
            for (int q = 0; q < QUEUES; q++) begin
                if (table_level[q] != level_model[q]) begin
                    stale++;
                    if (stale <= 8)
                        fail($sformatf("queue %03h broadcast level %0d, last written level %0d",
                                       q, table_level[q], level_model[q]));
                end
                if (stale_index[q] != history_level[q].size() - 1)
                    unresolved++;
            end
            if (stale > 8)
                fail($sformatf("%0d queues in all with a stale broadcast level", stale));
            if (unresolved != 0)
                fail($sformatf("%0d queues with level changes that never reached the update outputs", unresolved));
        endfunction

        function automatic void check_counts();
            int wrong;
            wrong = 0;
            for (int q = 0; q < QUEUES; q++) begin
                if (!saturated[q] && depth_model[q] != sent_sum[q]) begin
                    wrong++;
                    if (wrong <= 8)
                        fail($sformatf("queue %03h ends at depth %0d, its deltas sum to %0d",
                                       q, depth_model[q], sent_sum[q]));
                end
            end
            if (wrong > 8)
                fail($sformatf("%0d queues in all end at a wrong depth", wrong));
        endfunction

        task automatic finish_checks();
            drain();
            ring_wait_all();
            if (zero_gap >= 0)
                expect_status(zero_gap, STATUS_DONE);
            settle();
            check_ingress_view();
            check_counts();
            for (int l = 0; l < LINKS; l++)
                if (credits[l] != LINK_CREDITS && !relaxed_credit[l])
                    fail($sformatf("%s holds %0d credits when idle", link_name(l), credits[l]));
            if (writes_seen == 0)
                fail("no counter writes were checked");
        endtask

        // A run that gives figures writes a refresh gap of 0 beside its probe events and does not wait for the
        // write, so that its later steps keep the cycles that they had with a reset value of 0.
        task automatic start_run(input bit measured);
            wait_ready();
            if (measured)
                zero_gap = ring_submit(5, 1'b1, REG_REFRESH_GAP, 0);
            for (int b = 0; b < BANKS; b++)
                for (int m = 0; m < LANES; m++)
                    send(b, b * 1024 + m, 1 + 4 * b + m);
            for (int waited = 0; !mapping_done; waited++) begin
                @(tick);
                if (waited == 500) begin
                    fail($sformatf("only %0d of 16 counter macros identified", mapped));
                    $display("BENCH FAIL");
                    $finish;
                end
            end
            drain();
            check_reset_refreshes();
        endtask

        // profiles used by several runs
        function automatic profile_t realistic_profile();
            return make_profile(18, 36, 72, 144, 288, 576, 1152, 8);
        endfunction

        function automatic profile_t tight_profile();
            return make_profile(1, 2, 3, 4, 5, 6, 7, 0);
        endfunction

        // runs
        task automatic run_workload();
            real rate;
            load_profile(4'hF, 0, realistic_profile());
            wait_requantize(4'hF);
            traffic(4'hF, 0, 1024, 24);
            wait_cycles(500);
            window_events = 0;
            window_changes = '{default: 0};
            window_open = 1'b1;
            wait_cycles(2000);
            window_open = 1'b0;
            traffic_off();
            finish_checks();
            for (int b = 0; b < BANKS; b++) begin
                rate = real'(window_changes[b]) / 2000.0;
                $display("bank %0d level changes per cycle %.3f", b, rate);
                if (rate < 0.5 || rate > 0.75)
                    fail($sformatf("bank %0d saw %.3f level changes per cycle, outside 0.5 to 0.75", b, rate));
            end
            for (int l = 0; l < LINKS; l++) begin
                if (unoffered[l] != 0)
                    $display("%s had no event to offer in %0d cycles of the window", link_name(l), unoffered[l]);
                if (window_starved[l] != 0)
                    $display("%s waited for a credit in %0d cycles of the window", link_name(l), window_starved[l]);
            end
            $display("FIGURE events_per_cycle %.3f", real'(window_events) / 2000.0);
            $display("FIGURE staleness_max_cycles %0d", staleness_max);
        endtask

        task automatic run_latency();
            int latency_all_min;
            int latency_all_max;
            latency_exact = 1'b1;
            for (int l = 0; l < 4; l++)
                for (int b = 0; b < BANKS; b++)
                    for (int m = 0; m < LANES; m++) begin
                        send(l, b * 1024 + 256 + 16 * l + m, 3 + l, cycle + 2);
                        wait_cycles(12);
                    end
            for (int p = 0; p < 4; p++)
                for (int m = 0; m < LANES; m++) begin
                    send(4 + p, p * 1024 + 256 + 16 * p + m, -1, cycle + 2);
                    wait_cycles(12);
                end
            drain();

            // one link streams into one lane, which needs all four lane credits of its channel
            for (int round = 0; round < 5; round++)
                for (int m = 0; m < LANES; m++) begin
                    for (int l = 0; l < LINKS; l++) begin
                        int bank;
                        if ((round < 4) != (l < 4))
                            continue;
                        bank = l < 4 ? (l + round) % 4 : l - 4;
                        for (int n = 0; n < 40; n++)
                            send(l, bank * 1024 + 512 + 8 * (n % 3) + m, l < 4 ? 1 + n % 5 : -1 - n % 3, cycle + 2);
                    end
                    drain();
                end
            link_credit_loop();
            finish_checks();
            latency_all_min = 1000000;
            latency_all_max = 0;
            for (int b = 0; b < BANKS; b++)
                for (int c = 0; c < 5; c++) begin
                    string name;
                    name = link_name(source_link(c, b));
                    if (latency_max[b][c] == 0) begin
                        $display("bank %0d event latency from %s not measured", b, name);
                        fail($sformatf("no event from %s reached bank %0d alone", name, b));
                        continue;
                    end
                    $display("bank %0d event latency from %s %0d to %0d cycles", b, name,
                             latency_min[b][c], latency_max[b][c]);
                    if (latency_min[b][c] < latency_all_min)
                        latency_all_min = latency_min[b][c];
                    if (latency_max[b][c] > latency_all_max)
                        latency_all_max = latency_max[b][c];
                end
            if (latency_all_min != latency_all_max)
                fail($sformatf("event latency spreads from %0d to %0d cycles over banks and links",
                               latency_all_min, latency_all_max));
            if (latency_all_max > EVENT_LATENCY_LIMIT)
                fail($sformatf("event latency reaches %0d cycles, the limit is %0d",
                               latency_all_max, EVENT_LATENCY_LIMIT));
            $display("FIGURE event_latency_max_cycles %0d", latency_all_max);
            $display("FIGURE event_latency_min_cycles %0d", latency_all_min);
        endtask

        task automatic run_word_pairs();
            longint base;
            load_profile(4'hF, 0, make_profile(2, 4, 6, 8, 10, 12, 14, 1));
            load_profile(4'hF, 1, make_profile(3, 6, 9, 12, 15, 18, 21, 2));
            wait_requantize(4'hF);

            // partner halves on another profile
            for (int b = 0; b < BANKS; b++)
                for (int w = 8; w < 32; w += 3)
                    void'(ring_submit(1 + b, 1'b1, w * 8 + 4 + (w % 4), 1));
            ring_wait_all();
            for (int k = 0; k < requests.size(); k++)
                expect_status(k, STATUS_DONE);

            // both halves of one word, 0 to 5 cycles apart
            for (int variant = 0; variant < 4; variant++) begin
                for (int spacing = 0; spacing < 6; spacing++) begin
                    base = cycle + 4;
                    for (int k = 0; k < 16; k++) begin
                        int b;
                        int m;
                        int word;
                        int first;
                        int second;
                        b = k / 4;
                        m = k % 4;
                        word = 8 + spacing + 6 * (variant % 2) + 12 * (variant / 2);
                        first = b * 1024 + word * 8 + m + 4 * (variant % 2);
                        second = first ^ 4;
                        send(m, first, 2 + $urandom_range(9, 0), base + 2 * k);
                        if (variant / 2 == 0 || spacing == 0)
                            send(4 + b, second, -1 - $urandom_range(3, 0), base + 2 * k + spacing);
                        else
                            send(m, second, 2 + $urandom_range(9, 0), base + 2 * k + spacing);
                    end
                    wait_cycles(48);
                end
            end
            drain();

            // back to back on one queue, from one link and from five
            for (int n = 0; n < 8; n++)
                send(0, 'h0C1, 1 + n, cycle + 2 + n);
            wait_cycles(30);
            for (int n = 0; n < 6; n++) begin
                for (int l = 0; l < 4; l++)
                    send(l, 'h0C1, 4 * n + l + 1, cycle + 2 + n);
                send(4, 'h0C1, -2, cycle + 2 + n);
            end
            drain();

            // many events on few words, above the change ceiling
            staleness_check = 1'b0;
            traffic(4'hF, 320, 16, 8);
            wait_cycles(1500);
            finish_checks();
        endtask

        task automatic run_ordering();
            load_profile(4'h4, 0, tight_profile());
            wait_requantize(4'h4);

            // dequeue counted before its enqueue
            send(6, 'h805, -4, cycle + 2);
            send(0, 'h805, 4, cycle + 14);
            drain();
            if (min_depth['h805] != -4 || depth_model['h805] != 0)
                fail($sformatf("queue 805 went down to %0d and ended at %0d", min_depth['h805], depth_model['h805]));

            // both in one cycle
            for (int n = 0; n < 4; n++) begin
                send(n, 'h805 + n, 4, cycle + 4);
                send(6, 'h805 + n, -4, cycle + 4);
                wait_cycles(3);
            end
            send(1, 'h80A, 2, cycle + 4);
            send(3, 'h80A, 3, cycle + 4);
            send(6, 'h80A, -5, cycle + 4);
            drain();
            for (int q = 'h805; q <= 'h80A; q++)
                if (depth_model[q] != 0)
                    fail($sformatf("queue %03h ended at %0d, 0 expected", q, depth_model[q]));

            // link order with the lane busy from every source, two links sharing each delta
            for (int n = 0; n < 24; n++) begin
                for (int l = 0; l < 4; l++)
                    send(l, 'h900 + 4 * (n % 3), 8 * (n % 5) + l / 2 + 1, cycle + 2 + n);
                send(6, 'h900 + 4 * (n % 3), -(8 * (n % 4) + 5), cycle + 2 + n);
            end
            drain();

            // random events over a few queues of every lane
            traffic(4'h4, 0, 8, 6);
            gen_mode[4] = GEN_OFF;
            gen_mode[5] = GEN_OFF;
            gen_mode[7] = GEN_OFF;
            wait_cycles(800);
            finish_checks();
        endtask

        task automatic run_ceiling();
            int handle;
            int changes;
            longint accepted_before;
            longint starved_before;
            longint starved_after;

            // both ends of the counter range
            for (int n = 0; n < 40; n++)
                for (int l = 0; l < 4; l++)
                    send(l, 'h123, 2047, cycle + 2 + n);
            drain();
            if (depth_model['h123] != DEPTH_MAX)
                fail($sformatf("queue 123 at %0d after 327,520 cells of enqueues", depth_model['h123]));
            for (int n = 0; n < 300; n++)
                send(4, 'h123, -2048, cycle + 2 + n);
            for (int n = 0; n < 3; n++)
                send(4, 'h127, -2048, cycle + 2 + n);
            drain();
            if (depth_model['h123] != DEPTH_MIN)
                fail($sformatf("queue 123 at %0d after the dequeues", depth_model['h123]));
            send(2, 'h123, 2047, cycle + 2);
            send(3, 'h123, 1, cycle + 3);
            drain();
            if (depth_model['h123] != DEPTH_MIN + 2048)
                fail($sformatf("queue 123 at %0d, %0d expected", depth_model['h123], DEPTH_MIN + 2048));
            $display("bank 0 saturations %0d", saturations[0]);
            for (int b = 0; b < BANKS; b++)
                check_saturations(b);
            ring_write(1, REG_SATURATIONS, 0);
            ring_check(1, REG_SATURATIONS, 0, 'hFFFF);

            // SATURATIONS stops at its top
            // each lane rotates over three words, so no issue is held by the write of its own word
            for (int n = 0; n < 16800; n++)
                for (int l = 0; l < 4; l++)
                    send(l, 'h200 + 16 * (n % 3) + l, 2047, cycle + 2);
            drain(40000);
            $display("bank 0 saturations %0d", saturations[0]);
            if (saturations[0] < 'hFFFF)
                fail($sformatf("only %0d saturations in bank 0", saturations[0]));
            check_saturations(0);
            ring_write(1, REG_SATURATIONS, 0);
            ring_check(1, REG_SATURATIONS, 0, 'hFFFF);

            // level changes far above the broadcaster's ceiling
            staleness_check = 1'b0;
            load_profile(4'hF, 0, tight_profile());
            wait_requantize(4'hF);
            accepted_before = events_accepted;
            starved_before = 0;
            for (int l = 0; l < LINKS; l++)
                starved_before += starved[l];
            traffic(4'hF, 512, 64, 1, 7);
            wait_cycles(1500);
            traffic_off();
            starved_after = 0;
            for (int l = 0; l < LINKS; l++)
                starved_after += starved[l];
            $display("events per cycle above the ceiling %.3f", real'(events_accepted - accepted_before) / 1500.0);
            if (starved_after == starved_before)
                fail("no link ran out of credits above the change ceiling");
            finish_checks();
            handle = ring_submit(5, 1'b0, REG_CHANGES, 0);
            ring_wait(handle);
            expect_read(handle, int'(changes_since_reset));
        endtask

        task automatic run_incast();
            int first;
            int second;
            int again;
            load_profile(4'hF, 0, realistic_profile());
            wait_requantize(4'hF);

            // every enqueue to bank 2
            staleness_check = 1'b0;
            traffic(4'h4, 0, 1024, 24);
            wait_cycles(1500);
            traffic_off();
            drain();

            // bank 2 above its change ceiling, ring writes while its lanes wait
            load_profile(4'h4, 0, tight_profile());
            wait_requantize(4'h4);
            traffic(4'h4, 128, 64, 1, 7);
            wait_cycles(300);
            first = ring_submit(3, 1'b1, 130, 3);
            second = ring_submit(3, 1'b1, REG_THRESHOLD + 8 * (PROFILES - 1), 'h155, first);
            ring_wait(first);
            ring_wait(second);
            expect_status(first, STATUS_DONE);
            expect_status(second, STATUS_BUSY);
            again = ring_submit(3, 1'b1, REG_THRESHOLD + 8 * (PROFILES - 1), 'h155);
            ring_wait(again);
            expect_status(again, STATUS_DONE);
            ring_check(3, REG_THRESHOLD + 8 * (PROFILES - 1), 'h155, 'h3FFFF);
            ring_check(3, 130, 3 << 22, 'hF << 22);
            wait_cycles(300);
            finish_checks();
        endtask

        task automatic run_core_reset();
            int during [$];
            int passing;
            int timed;
            load_profile(4'hF, 0, realistic_profile());
            wait_requantize(4'hF);
            traffic(4'hF, 0, 1024, 24);
            wait_cycles(300);
            ring_write(5, REG_REFRESH_GAP, 9);
            wait_cycles(300);

            // long core reset with ring accesses inside it
            reset_from = cycle + 2;
            reset_until = reset_from + 120;
            core_release_ns = (2.0 * reset_until - 1.0) * half_period_ps / 1000.0;
            wait_cycles(3);
            noise_while_not_ready = 1'b1;
            during.push_back(ring_submit(0, 1'b0, REG_ID, 0));
            during.push_back(ring_submit(1, 1'b0, REG_BANK_STATUS, 0));
            during.push_back(ring_submit(2, 1'b1, REG_THRESHOLD, 5));
            during.push_back(ring_submit(4, 1'b0, 7, 0));
            during.push_back(ring_submit(5, 1'b0, REG_CONTROL, 0));
            passing = ring_submit(6, 1'b0, REG_ID, 0);
            timed = ring_submit(3, 1'b1, 40, 5, -1, TIMING_CORE_RELEASE);
            for (int p = 0; p < 4; p++) begin
                send(p, p * 1024 + 77, 5);
                send(4 + p, p * 1024 + 77, -5);
            end
            wait_ready();
            noise_while_not_ready = 1'b0;
            foreach (during[k]) begin
                ring_wait(during[k]);
                expect_status(during[k], STATUS_ERROR);
            end
            ring_wait(timed);
            expect_status(timed, STATUS_ERROR);
            ring_wait(passing);
            expect_status(passing, STATUS_REQUEST);
            wait_cycles(4);
            for (int l = 0; l < LINKS; l++)
                if (first_accept[l] == 0 || first_accept[l] != ready_rise[l] + 2)
                    fail($sformatf("%s sent its first event at cycle %0d, ready rose at %0d",
                                   link_name(l), first_accept[l], ready_rise[l]));
            ring_check(3, 40, 0, 'hF << 22);
            ring_check(2, REG_THRESHOLD, THRESHOLD_RESET, 'h3FFFF);
            ring_check(0, REG_ID, BLOCK_ID);
            ring_check(5, REG_REFRESH_GAP, REFRESH_GAP_RESET);
            check_reset_refreshes();
            wait_cycles(200);
            load_profile(4'hF, 0, realistic_profile());
            ring_write(5, REG_REFRESH_GAP, 5);
            wait_cycles(600);

            // one cycle reset pulse in mid traffic, with a refresh gap write in the first ring cycle after it
            reset_from = cycle + 2;
            reset_until = reset_from + 1;
            core_release_ns = (2.0 * reset_until - 1.0) * half_period_ps / 1000.0;
            timed = ring_submit(5, 1'b1, REG_REFRESH_GAP, 6, -1, TIMING_CORE_RELEASE);
            while (cycle < reset_until)
                @(tick);
            wait_ready();
            ring_wait(timed);
            expect_status(timed, STATUS_ERROR);
            ring_check(5, REG_REFRESH_GAP, REFRESH_GAP_RESET);
            load_profile(4'hF, 0, realistic_profile());
            wait_cycles(400);
            read_across_core_reset();
            read_across_acknowledge(0, REG_ID, BLOCK_ID, 1'b0, 5, -6, 16, -4);
            read_across_acknowledge(3, REG_BANK_STATUS, 1 | (PROFILES << 8), 1'b0, 6, -3, 6, -3);
            read_across_acknowledge(5, REG_REFRESH_GAP, 9, 1'b1, 5, -3, 6, -3);
            fill_across_core_reset();
            finish_checks();
        endtask

        task automatic run_ring_reset();
            int reads [$];
            int flushing [$];
            int after;
            int stalled;
            int threshold;
            int stale;
            int chained;
            load_profile(4'hF, 0, realistic_profile());
            wait_requantize(4'hF);
            traffic(4'hF, 0, 1024, 24);
            wait_cycles(300);

            // ring reset with accesses in flight
            for (int s = 0; s < 6; s++)
                reads.push_back(ring_submit(s, 1'b0, s == 0 ? REG_ID : (s == 5 ? REG_CONTROL : 5 + s), 0));
            repeat (5) @(ring_tick);
            after = ring_submit(2, 1'b1, REG_THRESHOLD + 8 * 3 + 1, 'h2345, -1, TIMING_RING_RELEASE);
            ring_reset(3);
            ring_wait(after);
            if (requests[after].status == STATUS_DONE)
                ring_check(2, REG_THRESHOLD + 8 * 3 + 1, 'h2345, 'h3FFFF);
            else if (requests[after].status == STATUS_ERROR)
                ring_check(2, REG_THRESHOLD + 8 * 3 + 1, THRESHOLD_RESET, 'h3FFFF);
            else
                fail($sformatf("access after a ring reset returned status %0d", requests[after].status));
            ring_check(0, REG_ID, BLOCK_ID);
            ring_check(5, REG_REFRESH_GAP, REFRESH_GAP_RESET);
            wait_cycles(300);
            traffic_off();
            drain();

            // ring reset while a profile write waits for a stalled lane
            load_profile(4'h2, 0, tight_profile());
            wait_requantize(4'h2);
            traffic(4'h2, 256, 64, 1, 7);
            wait_cycles(300);
            stalled = ring_submit(2, 1'b1, 260, 4);
            while (requests[stalled].state == RING_QUEUED)
                @(ring_tick);
            repeat (6) @(ring_tick);
            if (requests[stalled].state != RING_SENT)
                $display("profile write completed before the ring reset");
            threshold = ring_submit(2, 1'b1, REG_THRESHOLD + 8 * (PROFILES - 1) + 3, 'h155, -1, TIMING_RING_RELEASE);
            ring_reset(2);
            ring_wait(threshold);
            if (requests[threshold].status == STATUS_DONE)
                ring_check(2, REG_THRESHOLD + 8 * (PROFILES - 1) + 3, 'h155, 'h3FFFF);
            else if (requests[threshold].status == STATUS_ERROR)
                ring_check(2, REG_THRESHOLD + 8 * (PROFILES - 1) + 3, THRESHOLD_RESET, 'h3FFFF);
            else
                fail($sformatf("threshold write after a ring reset returned status %0d", requests[threshold].status));
            begin
                int handle;
                handle = ring_submit(2, 1'b0, 260, 0);
                ring_wait(handle);
                expect_status(handle, STATUS_DONE);
                if (((requests[handle].rdata >> 22) & 15) != 0 && ((requests[handle].rdata >> 22) & 15) != 4)
                    fail($sformatf("queue 104 has profile %0d after the lost profile write",
                                   (requests[handle].rdata >> 22) & 15));
            end
            wait_cycles(200);
            traffic_off();
            drain();

            // one-cycle ring resets while words pass every station
            for (int round = 0; round < 8; round++) begin
                void'(ring_submit(round % 6, 1'b0, round % 6 == 0 ? REG_ID : (round % 6 == 5 ? REG_CONTROL : 5), 0));
                for (int n = 0; n < 16; n++)
                    void'(ring_submit(6 + n % 2, n % 2, 'h100 + n, n));
                repeat (12 + round) @(ring_tick);
                ring_reset(1);
                ring_wait_all();
            end
            ring_check(0, REG_ID, BLOCK_ID);
            ring_check(5, REG_CONTROL, 1, 1);

            // one word at the first ring edge after one- and two-cycle ring resets
            for (int low = 1; low <= 2; low++) begin
                first_words(low, 0, REG_ID, BLOCK_ID, -1, ring_word(6, 1'b0, STATUS_REQUEST, 1, 'h300, 'h5A5A));
                first_words(low, 2, 0, sent_sum['h400], 'h7FFFF, ring_word(0, 1'b0, STATUS_REQUEST, 2, REG_ID, 0));
                first_words(low, 6, 'h300, 0, -1, ring_word(SINGLE_STATION, 1'b0, STATUS_REQUEST, 3, REG_BANK_STATUS, 0));
            end
            ring_check(0, REG_ID, BLOCK_ID);

            // one-cycle ring reset while station 0 holds a completed read and every slot has been full
            stale = ring_submit(0, 1'b0, REG_ID, 0);
            chained = stale;
            for (int n = 0; n < 16; n++)
                chained = ring_submit(6, 1'b1, 'h200 + n, n, chained);
            while (requests[chained].state == RING_QUEUED)
                @(ring_tick);
            ring_reset_from = ring_cycle + 2;
            ring_reset_until = ring_reset_from + 1;
            repeat (40) @(ring_tick);
            if (requests[stale].state != RING_LOST)
                fail("read of ID completed while every ring slot was full");
            ring_check(0, REG_ID, BLOCK_ID);

            // refresh gap written in the first ring cycle after a ring reset
            ring_write(5, REG_REFRESH_GAP, 3);
            after = ring_submit(5, 1'b1, REG_REFRESH_GAP, 5, -1, TIMING_RING_RELEASE);
            ring_reset(2);
            ring_wait(after);
            if (requests[after].status == STATUS_DONE)
                ring_check(5, REG_REFRESH_GAP, 5);
            else if (requests[after].status == STATUS_ERROR)
                ring_check(5, REG_REFRESH_GAP, 3);
            else
                fail($sformatf("refresh gap write after a ring reset returned status %0d", requests[after].status));
            ring_write(5, REG_REFRESH_GAP, 0);

            // ring reset inside a core reset, so the flush of every station waits for its core
            reset_from = cycle + 2;
            reset_until = reset_from + 400;
            core_release_ns = (2.0 * reset_until - 1.0) * half_period_ps / 1000.0;
            wait_cycles(8);
            ring_reset(2);
            flushing.delete();
            for (int s = 0; s < 6; s++)
                flushing.push_back(ring_submit(s, 1'b0, s == 0 ? REG_ID : (s == 5 ? REG_CONTROL : REG_BANK_STATUS), 0));
            foreach (flushing[k]) begin
                ring_wait(flushing[k]);
                expect_status(flushing[k], STATUS_ERROR);
                if (requests[flushing[k]].done_cycle >= reset_until)
                    fail($sformatf("%s returned after the core reset", request_name(flushing[k])));
            end
            wait_ready();
            ring_check(0, REG_ID, BLOCK_ID);
            load_profile(4'hF, 0, realistic_profile());
            traffic(4'hF, 0, 1024, 24);
            wait_cycles(200);
            finish_checks();
        endtask

        task automatic run_registers();
            int above [5] = '{'h13C, 'h8011, 'h80_0042, 'h8000_0007, -1};
            int handles [$];
            int first;
            int second;
            int again;
            longint flits_before;
            int handle;

            // station 0
            ring_check(0, REG_ID, BLOCK_ID);
            ring_check(0, REG_LINK_READY, 'hFF, 'hFF);
            for (int p = 0; p < 4; p++) begin
                ring_check(0, REG_ENQ_DROPS + p, 0, 'hFFFF);
                ring_check(0, REG_DEQ_DROPS + p, 0, 'hFFFF);
            end
            handles.delete();
            handles.push_back(ring_submit(0, 1'b1, REG_ID, 0));
            handles.push_back(ring_submit(0, 1'b1, REG_LINK_READY, 0));
            handles.push_back(ring_submit(0, 1'b0, 'h0002, 0));
            handles.push_back(ring_submit(0, 1'b0, 'h0018, 0));
            handles.push_back(ring_submit(0, 1'b1, 'h0018, 1));
            handles.push_back(ring_submit(0, 1'b0, 'h2000, 0));
            handles.push_back(ring_submit(0, 1'b0, 'hFFFF, 0));

            // banks
            for (int b = 0; b < BANKS; b++) begin
                int s;
                s = 1 + b;
                handles.push_back(ring_submit(s, 1'b1, REG_BANK_STATUS, 0));
                handles.push_back(ring_submit(s, 1'b1, REG_THRESHOLD + 8 * PROFILES, 9));
                handles.push_back(ring_submit(s, 1'b0, REG_THRESHOLD + 8 * PROFILES + 7, 0));
                handles.push_back(ring_submit(s, 1'b0, REG_THRESHOLD + 8 * 15 + 3, 0));
                handles.push_back(ring_submit(s, 1'b0, 'h0400, 0));
                handles.push_back(ring_submit(s, 1'b1, 'h0400, 1));
                handles.push_back(ring_submit(s, 1'b0, 'h2002, 0));
                handles.push_back(ring_submit(s, 1'b0, 'h3000, 0));
                handles.push_back(ring_submit(s, 1'b1, 64 + b, PROFILES));
                handles.push_back(ring_submit(s, 1'b1, 64 + b, 15));
            end

            // broadcaster
            handles.push_back(ring_submit(5, 1'b1, REG_BCAST_STATUS, 0));
            handles.push_back(ring_submit(5, 1'b1, REG_CHANGES, 0));
            handles.push_back(ring_submit(5, 1'b1, REG_FLITS, 0));
            handles.push_back(ring_submit(5, 1'b0, 'h0000, 0));
            handles.push_back(ring_submit(5, 1'b0, 'h2005, 0));
            handles.push_back(ring_submit(5, 1'b0, 'h1000, 0));
            foreach (handles[k]) begin
                ring_wait(handles[k]);
                expect_status(handles[k], STATUS_ERROR);
            end

            // words that are not requests pass every station unchanged
            handles.delete();
            for (int status = 1; status < 4; status++) begin
                handles.push_back(ring_submit(1, 1'b1, REG_THRESHOLD + 8 * (PROFILES - 1) + 2, 'h777, -1, TIMING_NONE, status));
                handles.push_back(ring_submit(5, 1'b0, REG_CONTROL, 'h1234, -1, TIMING_NONE, status));
            end
            foreach (handles[k])
                ring_wait(handles[k]);
            ring_check(1, REG_THRESHOLD + 8 * (PROFILES - 1) + 2, THRESHOLD_RESET, 'h3FFFF);

            // missing stations
            handles.delete();
            handles.push_back(ring_submit(6, 1'b0, REG_ID, 0));
            handles.push_back(ring_submit(6, 1'b1, 'h2000, 1));
            handles.push_back(ring_submit(7, 1'b0, 'h0001, 0));
            foreach (handles[k]) begin
                ring_wait(handles[k]);
                expect_status(handles[k], STATUS_REQUEST);
            end

            // bank registers that hold values
            for (int b = 0; b < BANKS; b++) begin
                ring_check(1 + b, REG_BANK_STATUS, 1 | (PROFILES << 8), 'h1F03);
                ring_check(1 + b, REG_SATURATIONS, 0, 'hFFFF);
                ring_write(1 + b, REG_SATURATIONS, 0);
                ring_check(1 + b, REG_THRESHOLD + 8 * (PROFILES - 1) + 6, THRESHOLD_RESET, 'h3FFFF);
                ring_check(1 + b, REG_THRESHOLD + 8 * 3 + 7, 0, 'h3FFFF);
            end
            handles.delete();
            for (int p = 0; p < PROFILES; p++)
                for (int b = 0; b < BANKS; b++) begin
                    handles.push_back(ring_submit(1 + b, 1'b1, REG_THRESHOLD + 8 * p + (p % 7), 'h3FFFF - 37 * (8 * b + p)));
                    handles.push_back(ring_submit(1 + b, 1'b1, REG_THRESHOLD + 8 * p + 7, 'h2A5A5 >> p));
                    handles.push_back(ring_submit(1 + b, 1'b0, REG_THRESHOLD + 8 * p + (p % 7), 0));
                    handles.push_back(ring_submit(1 + b, 1'b0, REG_THRESHOLD + 8 * p + 7, 0));
                end
            ring_wait_all();
            for (int k = 0; k < handles.size(); k += 4) begin
                expect_status(handles[k], STATUS_DONE);
                expect_status(handles[k + 1], STATUS_DONE);
                expect_read(handles[k + 2], requests[handles[k]].data, 'h3FFFF);
                expect_read(handles[k + 3], requests[handles[k + 1]].data, 'h3FFFF);
            end
            // every depth bit read as 0 and as 1 through every lane
            for (int b = 0; b < BANKS; b++) begin
                for (int m = 0; m < LANES; m++) begin
                    send(4 + b, b * 1024 + 160 + m, -'h2AB);
                    send(m, b * 1024 + 164 + m, 'h2AA);
                end
                drain();
                for (int m = 0; m < LANES; m++) begin
                    ring_check(1 + b, 160 + m, 'h7FD55, 'h3FFFFFF);
                    ring_check(1 + b, 164 + m, 'h2AA, 'h3FFFFFF);
                end
            end
            for (int b = 0; b < BANKS; b++) begin
                send(b, b * 1024 + 64 + b, 3 + b);
                ring_write(1 + b, 64 + b, PROFILES - 1);
                ring_check(1 + b, 64 + b, (3 + b) | ((PROFILES - 1) << 22), 'h3C7FFFF);
                handles.delete();
                handles.push_back(ring_submit(1 + b, 1'b1, 64 + b, PROFILES));
                foreach (handles[k]) begin
                    ring_wait(handles[k]);
                    expect_status(handles[k], STATUS_ERROR);
                end
                ring_check(1 + b, 64 + b, (PROFILES - 1) << 22, 'hF << 22);
            end
            wait_requantize(4'hF);

            // a sweep of 1,024 queues is still running when the next access arrives
            ring_write(4, REG_THRESHOLD + 8 * (PROFILES - 1), 100);
            ring_check(4, REG_BANK_STATUS, 2, 2);
            wait_requantize(4'hF);

            // broadcaster registers
            ring_check(5, REG_CONTROL, 1, 1);
            ring_check(5, REG_BCAST_STATUS, 1, 1);
            drain();
            settle(64);

            // the counters are read at several phases of the core clock against the ring clock
            for (int n = 0; n < 6; n++) begin
                ring_check(5, REG_CHANGES, int'(changes_since_reset));
                flits_before = flits_since_reset;
                handle = ring_submit(5, 1'b0, REG_FLITS, 0);
                ring_wait(handle);
                expect_status(handle, STATUS_DONE);
                if (requests[handle].rdata < flits_before || requests[handle].rdata > flits_since_reset + 16)
                    fail($sformatf("FLITS reads %0d, %0d to %0d flits seen", requests[handle].rdata,
                                   flits_before, flits_since_reset));
                wait_cycles(1 + n);
            end
            ring_write(5, REG_CONTROL, 0);
            ring_check(5, REG_CONTROL, 0, 1);
            ring_write(5, REG_CONTROL, 1);
            ring_check(5, REG_CONTROL, 1, 1);

            // refresh gap, which a write above 255 leaves unchanged
            ring_check(5, REG_REFRESH_GAP, REFRESH_GAP_RESET);
            ring_write(5, REG_REFRESH_GAP, 'h5A);
            ring_check(5, REG_REFRESH_GAP, 'h5A);
            ring_write(5, REG_REFRESH_GAP, REFRESH_GAP_MAX);
            ring_check(5, REG_REFRESH_GAP, REFRESH_GAP_MAX);
            ring_write(5, REG_REFRESH_GAP, 'hA5);
            foreach (above[k]) begin
                handle = ring_submit(5, 1'b1, REG_REFRESH_GAP, above[k]);
                ring_wait(handle);
                expect_status(handle, STATUS_ERROR);
                ring_check(5, REG_REFRESH_GAP, 'hA5);
            end
            ring_check(5, REG_CONTROL, 1);
            ring_write(5, REG_REFRESH_GAP, 0);
            ring_check(5, REG_REFRESH_GAP, 0);

            // a second write on the heels of the first finds the station busy
            first = ring_submit(2, 1'b1, REG_THRESHOLD + 8 * 2, 'h111);
            second = ring_submit(2, 1'b1, REG_THRESHOLD + 8 * 2 + 1, 'h222, first);
            ring_wait(first);
            ring_wait(second);
            expect_status(first, STATUS_DONE);
            expect_status(second, STATUS_BUSY);
            again = ring_submit(2, 1'b1, REG_THRESHOLD + 8 * 2 + 1, 'h222);
            ring_wait(again);
            expect_status(again, STATUS_DONE);
            ring_check(2, REG_THRESHOLD + 8 * 2, 'h111, 'h3FFFF);
            ring_check(2, REG_THRESHOLD + 8 * 2 + 1, 'h222, 'h3FFFF);

            // drop counters, with every source on one lane of bank 0
            begin
                longint pulses_before [LINKS];
                longint sends_before [LINKS];
                int extra;
                extra = 40;
                for (int l = 0; l < LINKS; l++) begin
                    pulses_before[l] = credit_pulses[l];
                    sends_before[l] = credited_sends[l];
                end
                for (int n = 0; n < 160; n++) begin
                    for (int l = 0; l < 4; l++)
                        send(l, 8 * (n % 16), l + 1, cycle + 2);
                    send(4, 8 * (n % 16), -1, cycle + 2);
                end
                wait_cycles(60);

                // the two links stop their credited events for good, so a drop can only hit an event without a credit
                directed[1].delete();
                directed[4].delete();
                relaxed_credit[1] = 1'b1;
                relaxed_credit[4] = 1'b1;
                for (int n = 0; n < extra; n++) begin
                    directed_t item;
                    item.queue = 1024 + 201;
                    item.delta = 1;
                    item.not_before = 0;
                    item.uncredited = 1'b1;
                    directed[1].push_back(item);
                    item.queue = 202;
                    item.delta = -1;
                    directed[4].push_back(item);
                    wait_cycles(1);
                end
                drain();
                wait_cycles(40);
                for (int link = 1; link <= 4; link += 3) begin
                    int drops;
                    drops = int'(dropped_optional[link]);
                    handle = ring_submit(0, 1'b0, link < 4 ? REG_ENQ_DROPS + link : REG_DEQ_DROPS + link - 4, 0);
                    ring_wait(handle);
                    expect_read(handle, drops, 'hFFFF);
                    $display("%s dropped %0d of %0d events sent without a credit", link_name(link), drops, extra);
                    if (credit_pulses[link] - pulses_before[link] != credited_sends[link] - sends_before[link]
                        + accepted_optional[link])
                        fail($sformatf("%s returned %0d credits for %0d events", link_name(link),
                                       credit_pulses[link] - pulses_before[link],
                                       credited_sends[link] - sends_before[link] + accepted_optional[link]));
                    credits[link] = LINK_CREDITS;
                    relaxed_credit[link] = 1'b0;
                    ring_write(0, link < 4 ? REG_ENQ_DROPS + link : REG_DEQ_DROPS + link - 4, 0);
                    ring_check(0, link < 4 ? REG_ENQ_DROPS + link : REG_DEQ_DROPS + link - 4, 0, 'hFFFF);
                end
                if (dropped_optional[1] + dropped_optional[4] == 0)
                    fail("no event was dropped");
            end
            finish_checks();
        endtask

        // refresh pacing on an idle switch
        // At a gap of G any 4 x (G + 1) flits hold one refresh of each macro, and each macro refreshes in every
        // (G + 1)-th of its slots. The longest run of refresh records is returned.
        task automatic idle_pacing(input int gap, output int longest);
            int burst;
            wait_cycles(80);
            kind_log.delete();
            kind_log_on = 1'b1;
            wait_cycles(64);
            kind_log_on = 1'b0;
            burst = 0;
            longest = 0;
            for (int k = 0; k < kind_log.size(); k++) begin
                int refreshes;
                burst = kind_log[k] == 2 ? burst + 1 : 0;
                if (burst > longest)
                    longest = burst;
                if (k < 4 * gap + 3)
                    continue;
                refreshes = 0;
                for (int j = k - 4 * gap - 3; j <= k; j++)
                    if (kind_log[j] == 2)
                        refreshes++;
                if (refreshes != 4)
                    fail($sformatf("%0d refresh records in %0d flits at a gap of %0d on an idle switch",
                                   refreshes, 4 * gap + 4, gap));
            end
            if (kind_log.size() < 60)
                fail($sformatf("%0d flits logged in 64 cycles", kind_log.size()));
            for (int b = 0; b < 4; b++)
                if (refresh_interval[b] != gap + 1)
                    fail($sformatf("macro %0d refreshed %0d slots after its last at a gap of %0d",
                                   b, refresh_interval[b], gap));
        endtask

        task automatic pace_idle();
            int     longest;
            longint since;

            // the reset value, then 0 and 1
            idle_pacing(REFRESH_GAP_RESET, longest);
            ring_write(5, REG_REFRESH_GAP, 0);
            idle_pacing(0, longest);

            // at a gap of 1 the four macros refresh in a row
            ring_write(5, REG_REFRESH_GAP, 1);
            idle_pacing(1, longest);
            if (longest != 4)
                fail($sformatf("at most %0d refresh records in a row at a gap of 1, 4 expected", longest));

            // the counts stop at 255 while refresh is off, so at a gap of 255 every macro refreshes as soon as
            // refresh is on again, and then 256 of its slots later
            ring_write(5, REG_CONTROL, 0);
            ring_write(5, REG_REFRESH_GAP, REFRESH_GAP_MAX);
            wait_cycles(4 * 260);
            since = cycle;
            ring_write(5, REG_CONTROL, 1);
            wait_cycles(20);
            for (int b = 0; b < 4; b++)
                if (refresh_last[b] <= since)
                    fail($sformatf("macro %0d did not refresh when refresh was enabled again", b));
            since = cycle;
            wait_cycles(4 * 256 + 4);
            for (int b = 0; b < 4; b++)
                if (refresh_last[b] <= since || refresh_interval[b] != 256)
                    fail($sformatf("macro %0d refreshed %0d slots after its last at a gap of 255", b, refresh_interval[b]));
            ring_write(5, REG_REFRESH_GAP, 0);
            idle_pacing(0, longest);
        endtask

        // level changes in about half the slots while the gap is raised and lowered
        task automatic pace_traffic();
            int     gaps [6] = '{3, 40, 2, 0, 12, 1};
            longint base;
            longint empty_before;
            longint refresh_before;
            base = cycle + 4;
            for (int n = 0; n < 640; n++) begin
                int queue;
                queue = (n % 4) * 1024 + 16 * (n * 7 % 64) + n / 4 % 16;
                send(n % 4, queue, 1, base + 4 * n);
                send(4 + n % 4, queue, -1, base + 4 * n + 2);
            end
            foreach (gaps[k]) begin
                empty_before = empty_flits;
                refresh_before = refresh_flits;
                ring_write(5, REG_REFRESH_GAP, gaps[k]);
                wait_cycles(300);
                if (gaps[k] <= 12 && refresh_flits == refresh_before)
                    fail($sformatf("no refresh record under traffic at a gap of %0d", gaps[k]));
                if (gaps[k] != 0 && empty_flits == empty_before)
                    fail($sformatf("no empty flit under traffic at a gap of %0d", gaps[k]));
            end
            ring_write(5, REG_REFRESH_GAP, 0);
            drain();
        endtask

        task automatic run_scanner();
            int handle;
            longint empty_before;
            longint refresh_before;
            load_profile(4'hF, 0, tight_profile());
            wait_requantize(4'hF);

            // one group changing every cycle, from bank 1 and then from all four
            for (int phase = 0; phase < 2; phase++) begin
                longint base;
                base = cycle + 4;
                for (int b = 0; b < BANKS; b++) begin
                    if (phase == 0 && b != 1)
                        continue;
                    for (int k = 0; k < 960; k++) begin
                        int queue;
                        queue = b * 1024 + 80 + k % 16;
                        if ((k / 16) % 2 == 0)
                            send(b, queue, 1, base + k);
                        else
                            send(4 + b, queue, -1, base + k);
                    end
                end
                drain();
            end

            // refresh off and on again
            ring_write(5, REG_CONTROL, 0);
            wait_cycles(100);
            empty_before = empty_flits;
            refresh_before = refresh_flits;
            for (int n = 0; n < 8; n++)
                send(n % 4, 1024 * (n % 4) + 300 + n, 4, cycle + 2 + 20 * n);
            drain();

            // changes to the groups under the refresh pointers, whose slots read nothing
            begin
                longint base;
                base = cycle + 4;
                for (int b = 0; b < BANKS; b++)
                    for (int n = 0; n < 48; n++) begin
                        int queue;
                        queue = b * 1024 + 16 * ((refresh_next[b] + (n / 2) % 2) % 64) + 5;
                        send(n % 2 == 0 ? b : 4 + b, queue, n % 2 == 0 ? 1 : -1, base + 11 * n + 3 * b);
                    end
            end
            drain();
            settle();
            if (empty_flits == empty_before)
                fail("no empty flit while refresh was disabled");
            if (refresh_flits != refresh_before)
                fail("refresh records while refresh was disabled");
            check_ingress_view();
            ring_write(5, REG_CONTROL, 1);
            wait_cycles(100);
            refresh_before = refresh_flits;
            wait_cycles(100);
            if (refresh_flits == refresh_before)
                fail("no refresh record after refresh was enabled again");

            // refresh paced by REFRESH_GAP
            settle(64);
            pace_idle();
            pace_traffic();
            finish_checks();
        endtask

        task automatic run_requantize();
            int nonzero;
            longint deadline;

            // drained queues keep a level through hysteresis
            core_reset(4);
            wait_ready();
            load_profile(4'hF, 0, make_profile(4, 8, 12, 16, 20, 24, 28, 30));
            wait_requantize(4'hF);
            for (int n = 0; n < 128; n++)
                send(n % 4, (n % 4) * 1024 + 512 + n, 8 + n % 24, cycle + 2 + n / 4);
            drain();
            for (int n = 0; n < 128; n++)
                send(4 + n % 4, (n % 4) * 1024 + 512 + n, -(8 + n % 24), cycle + 2 + n / 4);
            drain();
            settle();
            check_ingress_view();
            nonzero = 0;
            for (int q = 0; q < QUEUES; q++)
                if (table_level[q] != 0)
                    nonzero++;
            $display("%0d idle queues broadcast a nonzero level", nonzero);
            if (nonzero == 0)
                fail("hysteresis left no idle queue above level 0");

            // thresholds from 1,000 upwards take every idle queue to level 0
            load_profile(4'hF, 0, make_profile(1000, 2000, 3000, 4000, 5000, 6000, 7000, 0));
            deadline = cycle + 4000;
            do begin
                wait_cycles(50);
                nonzero = 0;
                for (int q = 0; q < QUEUES; q++)
                    if (table_level[q] != 0)
                        nonzero++;
            end while (nonzero != 0 && cycle < deadline);
            if (nonzero != 0)
                fail($sformatf("%0d idle queues still broadcast a nonzero level", nonzero));
            wait_requantize(4'hF);

            // profiles and thresholds changed under traffic
            load_profile(4'hF, 1, make_profile(6, 12, 24, 48, 96, 192, 384, 4));
            load_profile(4'hF, 2, make_profile(30, 60, 90, 120, 150, 180, 210, 20));
            load_profile(4'hF, 0, realistic_profile());
            traffic(4'hF, 0, 32, 24);
            wait_cycles(100);
            for (int n = 0; n < 32; n += 4)
                for (int b = 0; b < BANKS; b++)
                    void'(ring_submit(1 + b, 1'b1, n + b % 4, 1 + (n / 4 + b) % 2));
            ring_wait_all();
            for (int n = 0; n < 8; n++)
                for (int b = 0; b < BANKS; b++)
                    void'(ring_submit(1 + b, 1'b1, REG_THRESHOLD + 8 + (n % 7), 5 + 7 * n));
            ring_wait_all();
            wait_cycles(300);
            finish_checks();
        endtask

        // a lane is held by its full change queue when it issues nothing on an edge while an event
        // has waited for it well past the uncontended issue edge
        function automatic bit lane_held(input int lane, input longint edge_number);
            bit waiting;
            waiting = 1'b0;
            for (int k = 0; k < stream_write[lane].size(); k++) begin
                if (stream_write[lane][k] - 4 == edge_number)
                    return 1'b0;
                if (stream_accept[lane][k] + 8 <= edge_number && stream_write[lane][k] - 4 > edge_number)
                    waiting = 1'b1;
            end
            return waiting;
        endfunction

        function automatic int lane_waiting(input int lane, input longint edge_number);
            int count;
            count = 0;
            for (int k = 0; k < stream_write[lane].size(); k++)
                if (stream_accept[lane][k] <= edge_number && stream_write[lane][k] - 4 > edge_number)
                    count++;
            return count;
        endfunction

        task automatic run_staleness();
            int     bank;
            int     waited;
            int     held;
            int     others;
            longint idle;
            longint push;
            longint start;
            longint length;
            bit     passed;
            bit     returned;
            bank = stream_bank;

            // lane 3 takes the dequeues, so its queues start at depth 7
            for (int g = 0; g < 64; g++)
                for (int j = 0; j < 4; j++)
                    send(j, bank * 1024 + 16 * g + 3 + 4 * j, 7);
            drain();
            load_profile(1 << bank, 0, tight_profile());
            wait_requantize(1 << bank);
            wait_cycles(64);

            // enq0 to enq2 and the bank's own dequeue link each feed one lane, every link sends in every cycle
            // the other dequeue links take one cell at a time, so their queues never run dry
            traffic(4'hF & ~(1 << bank), 0, 64, 24);
            for (int l = 0; l < 3; l++)
                gen_mode[l] = GEN_STREAM;
            gen_mode[4 + bank] = GEN_STREAM;
            for (int p = 0; p < 4; p++)
                gen_delta[4 + p] = 1;
            stream_on = 1'b1;
            for (waited = 0; mirror_changes < 192 && waited < 2000; waited++)
                @(tick);
            stream_locked = 1'b1;
            start = cycle;
            window_events = 0;
            window_changes = '{default: 0};
            window_open = 1'b1;

            // aim once the scanner has read every group in order and each first write of a window
            // has set the group just read pending again, for one turn of the scanner
            for (waited = 0; (sequential_reads < 64 || lock_streak < 64) && waited < 3000; waited++)
                @(tick);
            if (waited == 3000)
                fail($sformatf("the stream did not lock to the scanner, %0d reads in order and %0d windows locked",
                               sequential_reads, lock_streak));

            // the same aim at a refresh gap of 3 first, printed apart from the lines at gap 0 below
            ring_write(5, REG_REFRESH_GAP, 3);
            aim_armed = 1'b1;
            for (waited = 0; aim_age < 0 && waited < 2000; waited++)
                @(tick);
            $display("FIGURE worst_case_staleness_gap3_cycles %0d", aim_age);
            if (aim_age < 0 || aim_age > STALENESS_LIMIT || aim_pending != 63)
                fail($sformatf("at a refresh gap of 3 the aimed change took %0d cycles, with %0d other groups pending",
                               aim_age, aim_pending));
            aim_index = -1;
            aim_queue = -1;
            aim_group = -1;
            aim_history = -1;
            aim_write = 0;
            aim_mirror = 0;
            aim_window = -1;
            aim_changes_before = 0;
            aim_ahead = 0;
            aim_in_flight = 0;
            aim_pending = -1;
            aim_age = -1;
            aim_flit = 0;
            ring_write(5, REG_REFRESH_GAP, 0);
            for (waited = 0; (sequential_reads < 64 || lock_streak < 64) && waited < 3000; waited++)
                @(tick);

            aim_armed = 1'b1;
            for (waited = 0; aim_age < 0 && waited < 2000; waited++)
                @(tick);
            window_open = 1'b0;
            length = cycle - start;
            traffic_off();
            finish_checks();

            idle = 0;
            for (int l = 0; l < LINKS; l++)
                idle += unoffered[l];
            $display("events per cycle %.3f, bank %0d level changes per cycle %.3f, over %0d cycles",
                     real'(window_events) / real'(length), bank, real'(window_changes[bank]) / real'(length), length);
            $display("%0d link cycles with a credit and no event offered", idle);
            for (int l = 0; l < LINKS; l++)
                if (unoffered[l] != 0)
                    fail($sformatf("%s had no event to offer in %0d cycles", link_name(l), unoffered[l]));
            if (aim_queue < 0 || aim_write == 0 || aim_mirror == 0 || aim_age < 0) begin
                fail("the aimed change never reached the update outputs");
                return;
            end

            // change queues at the edge that pushed the aimed change
            push = aim_write - 1;
            held = 0;
            for (int m = 0; m < LANES; m++)
                if (lane_held(m, push) || lane_held(m, push + 1))
                    held++;
            $display("aimed change: queue %03h in group %0d, counter write at cycle %0d", aim_queue, aim_group, aim_write);
            $display("on its push edge %0d of 4 lanes were held by a full change queue, with %0d %0d %0d %0d events waiting",
                     held, lane_waiting(0, push), lane_waiting(1, push), lane_waiting(2, push), lane_waiting(3, push));
            $display("%0d other changes of bank %0d were between the counters and the mirror, %0d of them written before it",
                     aim_in_flight, bank, aim_ahead);
            if (held != LANES)
                fail($sformatf("only %0d lanes held by a full change queue when the aimed change was pushed", held));

            // scanner slot and pending groups at its mirror write
            passed = aim_window >= 0 && read_at.exists(aim_window) && read_at[aim_window] == aim_group
                   && aim_mirror - slot_time[aim_window] <= 3;
            $display("mirror write at cycle %0d, %0d cycles after the counter write", aim_mirror, aim_mirror - aim_write);
            if (aim_window >= 0 && read_at.exists(aim_window))
                $display("slot edge %0d cycles before it read group %0d, %0d of the other 63 groups pending",
                         aim_mirror - slot_time[aim_window], read_at[aim_window], aim_pending);
            if (!passed)
                fail("the aimed change was not written just after a read of its group");
            if (aim_pending != 63)
                fail($sformatf("%0d of the other groups pending at the aimed mirror write", aim_pending));

            // the scanner reads the 63 others first
            others = 0;
            for (int j = 1; j < 64; j++)
                if (read_at.exists(aim_window + j) && read_at[aim_window + j] == (aim_group + j) % 64)
                    others++;
            returned = read_at.exists(aim_window + 64) && read_at[aim_window + 64] == aim_group;
            $display("the next 63 slots read %0d of the other groups in order, then group %0d %0s", others, aim_group,
                     returned ? $sformatf("at cycle %0d", slot_time[aim_window + 64]) : "was not read");
            if (others != 63 || !returned)
                fail("the scanner did not read every other group before the aimed one");
            $display("first flit with the change at cycle %0d", aim_flit);
            $display("worst-case staleness %0d cycles (bound %0d)", aim_age, STALENESS_LIMIT);
            $display("staleness of every change in the run at most %0d cycles", staleness_max);
            if (aim_age > STALENESS_LIMIT)
                fail($sformatf("aimed change reached the update outputs after %0d cycles", aim_age));
            if (lock_misses != 0)
                $display("%0d first writes of a window missed their group while the stream locked", lock_misses);
        endtask

        // sequences run inside other runs

        // event link credit loop

        // events of a link test rotate over banks, lanes and words, so that no lane or word holds one back
        function automatic int link_queue(input int link, input int number);
            if (link < 4)
                return (number % 4) * 1024 + 8 * (96 + number / 16 % 32) + number / 4 % 4;
            return (link - 4) * 1024 + 8 * (96 + number / 4 % 32) + number % 4;
        endfunction

        function automatic bit link_credit(input int link);
            return link < 4 ? enq_credit[link] : deq_credit[link - 4];
        endfunction

        task automatic link_idle(input int link);
            int waited;
            for (waited = 0; credits[link] != LINK_CREDITS && waited < 64; waited++)
                @(tick);
            if (credits[link] != LINK_CREDITS)
                fail($sformatf("%s got back only %0d credits", link_name(link), credits[link]));
            wait_cycles(8);
        endtask

        // The model sender registers its credit input and its event output, with the added stages between
        // them, so a credit whose pulse is loaded at edge p is spent at edge p + 2 + stages. The pulse shows
        // in the tick of cycle p, and an event queued in the tick of cycle c leaves the driver in the next
        // tick and is sampled at edge c + 2.
        task automatic link_loop(input int link, input int stages, input int window, inout int number,
                                 output int carried);
            longint pulses [$];
            int held;
            int warm;
            warm = 40;
            held = credits[link];
            carried = 0;
            for (int c = 0; c < warm + window; c++) begin
                @(tick);
                if (link_credit(link))
                    pulses.push_back(cycle);
                while (pulses.size() != 0 && pulses[0] + 1 + stages <= cycle) begin
                    void'(pulses.pop_front());
                    held++;
                end
                if (held == 0)
                    continue;
                send(link, link_queue(link, number), link < 4 ? 1 : -1, cycle + 1);
                number++;
                held--;
                if (c >= warm)
                    carried++;
            end
            link_idle(link);
        endtask

        task automatic link_credit_loop();
            int number;
            int carried;
            int window;
            longint sampled;
            longint pulse;
            window = 180;

            // depth for the dequeues of deq0
            for (int n = 0; n < 128; n++)
                send(n % 4, link_queue(4, n), 16, cycle + 2 + n / 4);
            drain();

            for (int link = 0; link < LINKS; link += 4) begin
                number = 0;
                link_idle(link);

                // one event alone
                @(tick);
                send(link, link_queue(link, number), link < 4 ? 1 : -1, cycle + 1);
                number++;
                sampled = cycle + 2;
                pulse = 0;
                for (int c = 0; c < 12; c++) begin
                    @(tick);
                    if (link_credit(link)) begin
                        if (pulse == 0)
                            pulse = cycle;
                        else
                            fail($sformatf("%s returned a second credit pulse at edge t+%0d for one event",
                                           link_name(link), cycle - sampled));
                    end
                end
                if (pulse == 0)
                    fail($sformatf("%s returned no credit for an event sampled at edge t", link_name(link)));
                else if (pulse != sampled + 2)
                    fail($sformatf("%s credit pulse at edge t+%0d for an event sampled at edge t, t+2 expected",
                                   link_name(link), pulse - sampled));
                $display("%s credit pulse at edge t+%0d for an event sampled at edge t", link_name(link),
                         pulse - sampled);
                link_idle(link);

                // senders with added register stages
                for (int stages = 0; stages <= 4; stages++) begin
                    link_loop(link, stages, window, number, carried);
                    $display("%s with %0d added stages in its credit loop carried %.3f events per cycle",
                             link_name(link), stages, real'(carried) / real'(window));
                    if (stages <= 3 && carried != window)
                        fail($sformatf("%s carried %.3f events per cycle with %0d added stages, 1.000 expected",
                                       link_name(link), real'(carried) / real'(window), stages));
                end
            end
            drain();
        endtask

        // full event load

        // events on their way, by queue, and level changes not yet seen at the update outputs
        int     load_delta [QUEUES][$];
        longint load_accept [QUEUES][$];
        int     load_depth [QUEUES];
        int     load_history [QUEUES];
        int     load_queue [$];
        int     load_index [$];
        longint load_from [$];
        int     load_staleness = 0;
        longint load_unmatched = 0;
        bit     load_ring = 1'b0;
        int     load_requests [$];

        function automatic void load_start();
            for (int q = 0; q < QUEUES; q++) begin
                load_delta[q].delete();
                load_accept[q].delete();
                load_depth[q] = depth_model[q];
                load_history[q] = history_level[q].size();
            end
            load_queue.delete();
            load_index.delete();
            load_from.delete();
            load_staleness = 0;
            load_unmatched = 0;
            staleness_max = 0;
        endfunction

        // A counter write is paired with the oldest event of its queue that has its step, so links that
        // reach one queue out of the order of their sampling are followed. A level change without a step
        // comes from a ring write and is left out.
        function automatic void load_follow();
            for (int q = 0; q < QUEUES; q++) begin
                longint from;
                from = -1;
                if (depth_model[q] != load_depth[q]) begin
                    int pick;
                    pick = 0;
                    for (int k = 0; k < load_delta[q].size(); k++)
                        if (load_delta[q][k] == depth_model[q] - load_depth[q]) begin
                            pick = k;
                            break;
                        end
                    if (load_delta[q].size() == 0) begin
                        load_unmatched++;
                    end else begin
                        from = load_accept[q][pick];
                        load_delta[q].delete(pick);
                        load_accept[q].delete(pick);
                    end
                    load_depth[q] = depth_model[q];
                end
                for (; load_history[q] < history_level[q].size(); load_history[q]++)
                    if (from >= 0) begin
                        load_queue.push_back(q);
                        load_index.push_back(load_history[q]);
                        load_from.push_back(from);
                    end
            end

            // flits of this edge
            for (int k = load_queue.size() - 1; k >= 0; k--)
                if (stale_index[load_queue[k]] >= load_index[k]) begin
                    if (cycle - load_from[k] > load_staleness)
                        load_staleness = int'(cycle - load_from[k]);
                    load_queue.delete(k);
                    load_index.delete(k);
                    load_from.delete(k);
                end

            // events put out in this tick, sampled at the next edge
            for (int l = 0; l < LINKS; l++) begin
                int queue;
                if (!ready_seen[l] || (l < 4 ? !enq_valid[l] : !deq_valid[l - 4]))
                    continue;
                queue = l < 4 ? int'(enq_queue[l]) : (l - 4) * 1024 + int'(deq_queue[l - 4]);
                load_delta[queue].push_back(l < 4 ? int'($signed(enq_delta[l])) : int'($signed(deq_delta[l - 4])));
                load_accept[queue].push_back(cycle + 1);
            end
        endfunction

        // profile writes to random queues and reads of the status registers, four at a time
        function automatic void load_ring_step();
            int open;
            int bank;
            open = 0;
            foreach (load_requests[k])
                if (requests[load_requests[k]].state == RING_QUEUED || requests[load_requests[k]].state == RING_SENT)
                    open++;
            if (open >= 4)
                return;
            bank = $urandom_range(3, 0);
            case ($urandom_range(3, 0))
                0: load_requests.push_back(ring_submit(5, 1'b0, REG_CHANGES, 0));
                1: load_requests.push_back(ring_submit(1 + bank, 1'b0, REG_BANK_STATUS, 0));
                default: load_requests.push_back(ring_submit(1 + bank, 1'b1, 8 + $urandom_range(1015, 0),
                                                             $urandom_range(PROFILES - 1, 0)));
            endcase
        endfunction

        task automatic load_cycles(input int count);
            repeat (count) begin
                @(tick);
                load_follow();
                if (load_ring)
                    load_ring_step();
            end
        endtask

        task automatic load_run(input string name, input int window);
            int waited;
            longint changes;
            load_cycles(500);
            window_events = 0;
            window_changes = '{default: 0};
            window_open = 1'b1;
            load_cycles(window);
            window_open = 1'b0;
            load_ring = 1'b0;
            traffic_off();
            for (waited = 0; (pending_required != 0 || load_queue.size() != 0) && waited < 20000; waited++) begin
                @(tick);
                load_follow();
            end
            if (load_queue.size() != 0)
                fail($sformatf("%0d level changes of load %s never reached the update outputs", load_queue.size(), name));
            if (load_unmatched != 0)
                fail($sformatf("%0d counter writes of load %s had no event to pair with", load_unmatched, name));
            finish_checks();
            foreach (load_requests[k])
                expect_status(load_requests[k], STATUS_DONE);
            changes = 0;
            for (int b = 0; b < BANKS; b++)
                changes += window_changes[b];
            $display("FULL_LOAD load=%s events_per_cycle=%.2f changes_per_cycle=%.2f staleness_max=%0d write_staleness_max=%0d ring_accesses=%0d",
                     name, real'(window_events) / real'(window), real'(changes) / real'(window), load_staleness,
                     staleness_max, load_requests.size());
            load_requests.delete();
        endtask

        task automatic run_full_load();
            int window;
            window = 3000;
            staleness_check = 1'b0;

            // every event changes a level
            load_profile(4'hF, 0, tight_profile());
            wait_requantize(4'hF);
            load_start();
            traffic(4'hF, 8, 1016, 1, 7);
            load_run("all_changing", window);

            // random thresholds, with profiles moved over the ring under the load
            core_reset(4);
            wait_ready();
            for (int p = 0; p < PROFILES; p++) begin
                int step;
                step = $urandom_range(48, 16);
                load_profile(4'hF, p, make_profile(step, 2 * step, 4 * step, 6 * step, 9 * step, 13 * step, 18 * step,
                                                   $urandom_range(step / 2, 0)));
            end
            wait_requantize(4'hF);
            load_start();
            traffic(4'hF, 8, 1016, 24);
            load_ring = 1'b1;
            load_run("random_profiles", window);

            // uniform load
            core_reset(4);
            wait_ready();
            load_profile(4'hF, 0, make_profile(22, 44, 88, 176, 352, 704, 1408, 10));
            wait_requantize(4'hF);
            load_start();
            traffic(4'hF, 8, 1016, 24);
            load_run("uniform", window);
        endtask

        // station 5 reads, each crossed by a core reset one cycle later than the one before, at four phases of
        // ring_clk against clk
        // A reset that starts within 58 cycles of the send reaches the station before its ring side takes the
        // result, 61 cycles after the send at the earliest phase, so these reads must end in error.
        task automatic read_across_core_reset();
            int handle;
            int status;
            int rdata;
            int period_ps;
            drain();
            ring_check(5, REG_CONTROL, 1, 1);
            period_ps = 2 * half_period_ps;
            for (int offset = 52; offset <= 66; offset++) begin
                for (int phase = 0; phase < 4; phase++) begin
                    do
                        @(ring_tick);
                    while (int'($realtime * 1000.0) % period_ps * 4 / period_ps != phase);
                    handle = ring_submit(5, 1'b0, REG_CONTROL, 0);
                    while (requests[handle].state == RING_QUEUED)
                        @(tick);
                    while (cycle < requests[handle].sent_cycle + offset - 2)
                        @(tick);
                    core_reset(24);
                    ring_wait(handle);
                    wait_ready();
                    status = requests[handle].status;
                    rdata = requests[handle].rdata;
                    if (status == STATUS_ERROR && rdata != 0)
                        fail($sformatf("read of CONTROL with a reset %0d cycles after it ended in error with data %h",
                                       offset, rdata));
                    else if (status == STATUS_DONE && rdata != 1)
                        fail($sformatf("read of CONTROL with a reset %0d cycles after it returned %h", offset, rdata));
                    else if (status != STATUS_ERROR && status != STATUS_DONE)
                        fail($sformatf("read of CONTROL with a reset %0d cycles after it returned status %0d",
                                       offset, status));
                    if (offset <= 58 && status != STATUS_ERROR)
                        fail($sformatf("read of CONTROL completed although a reset followed %0d cycles after it",
                                       offset));
                    wait_cycles(16);
                end
            end
        endtask

        // reads crossed by a one-cycle core reset, one cycle later each time, at four phases of ring_clk against clk
        // Station s takes a read 2 + 2 * s ring edges after it is sent, because every station registers the ring at its
        // input and output. Counting clk edges from the first one after the take, request_sync is high after edge 2 and
        // the read is captured at edge 3. The top's and the broadcaster's register blocks answer at edge 4 and
        // acknowledge rises at edge 5. The bank's block decodes at edge 4 and answers at edge 5, which puts its
        // acknowledge at edge 6. Each level registers rst_n once before its station. A reset sampled at the acknowledge
        // edge or later therefore finds the access acknowledged, and the value read before the reset must come back. An
        // earlier one makes the station capture the read again while core_ready is low, which ends in status 2 with
        // data 0. At the top core_up is low for one cycle only, and a reset sampled before edge 1 has ended before the
        // capture. The broadcaster's running and the bank's sweep_done stay low for over 60 cycles, which turns every
        // earlier reset of the sweep into an error.
        task automatic read_across_acknowledge(input int station, input int address, input int value,
                                               input bit write_first, input int acknowledge_edge,
                                               input int first_offset, input int last_offset,
                                               input int first_error);
            int handle;
            int period_ps;
            int status;
            int rdata;
            longint take_ps;
            longint first_edge;
            bit error_expected;
            period_ps = 2 * half_period_ps;
            for (int offset = first_offset; offset <= last_offset; offset++) begin
                for (int phase = 0; phase < 4; phase++) begin

                    // written again because every reset restores it
                    if (write_first)
                        ring_write(station, address, value);

                    do
                        @(ring_tick);
                    while (int'($realtime * 1000.0) % period_ps * 4 / period_ps != phase);
                    handle = ring_submit(station, 1'b0, address, 0);
                    while (requests[handle].state == RING_QUEUED)
                        @(tick);
                    take_ps = 4000 * (requests[handle].sent_ring_cycle + 2 + 2 * station) - 2000;
                    first_edge = (take_ps + half_period_ps) / period_ps + 1;
                    if (first_edge + acknowledge_edge - 1 + offset < cycle + 2) begin
                        fail($sformatf("core reset %0d cycles from the acknowledge of a %s could not be scheduled",
                                       offset, request_name(handle)));
                        ring_wait(handle);
                        continue;
                    end
                    reset_from = first_edge + acknowledge_edge - 1 + offset;
                    reset_until = reset_from + 1;
                    core_release_ns = (2.0 * reset_until - 1.0) * half_period_ps / 1000.0;
                    ring_wait(handle);
                    wait_ready();

                    // check
                    status = requests[handle].status;
                    rdata = requests[handle].rdata;
                    error_expected = offset < 0 && offset >= first_error;
                    if (requests[handle].state != RING_DONE)
                        fail($sformatf("%s with a core reset sampled %0d cycles from its acknowledge did not complete",
                                       request_name(handle), offset));
                    else if (status != (error_expected ? STATUS_ERROR : STATUS_DONE)
                             || rdata != (error_expected ? 0 : value))
                        fail($sformatf("%s with a core reset sampled %0d cycles from its acknowledge returned status %0d and %h, status %0d and %h expected",
                                       request_name(handle), offset, status, rdata,
                                       error_expected ? STATUS_ERROR : STATUS_DONE, error_expected ? 0 : value));
                    wait_cycles(16);
                end
            end
        endtask

        // a request that never came back is given up, so that later requests to its station can go
        function automatic void drop_request(input int handle);
            requests[handle].state = RING_LOST;
            station_sent[requests[handle].station]--;
            foreach (ring_outstanding[k]) begin
                if (ring_outstanding[k] == handle) begin
                    ring_outstanding.delete(k);
                    break;
                end
            end
            ring_on_lost(handle);
        endfunction

        // one read to dut and one word to the standalone bank, both at the first edge that samples ring_rst_n
        // high after a ring reset
        // Station 6 and 7 return the word unchanged. A real station may still be flushing and return status 2
        // with the data sent (0), or else status 1 and the value.
        task automatic first_words(input int low_cycles, input int station, input int address, input int value,
                                   input int mask, input logic [63:0] single_word);
            int handle;
            logic [63:0] returned [$];
            handle = ring_submit(station, 1'b0, address, 0, -1, TIMING_RING_FIRST);
            @(ring_tick);
            ring_reset_from = ring_cycle + 2;
            ring_reset_until = ring_reset_from + low_cycles;
            while (ring_cycle < ring_reset_until - 2)
                @(ring_tick);
            single_send_valid = 1'b1;
            single_send_data = single_word;
            @(ring_tick);
            single_send_valid = 1'b0;
            single_send_data = '0;
            @(ring_tick);

            // collect
            for (int n = 0; n < 60; n++) begin
                if ($isunknown(single_ring_out_valid) || (single_ring_out_valid && $isunknown(single_ring_out_data)))
                    fail($sformatf("standalone bank ring output %b %h holds unknown bits", single_ring_out_valid,
                                   single_ring_out_data));
                else if (single_ring_out_valid)
                    returned.push_back(single_ring_out_data);
                @(ring_tick);
            end

            // dut
            if (requests[handle].state != RING_DONE) begin
                fail($sformatf("%s sent at the first ring edge after a %0d-cycle ring reset did not come back",
                               request_name(handle), low_cycles));
                drop_request(handle);
            end else if (station >= 6) begin
                expect_status(handle, STATUS_REQUEST);
            end else if (requests[handle].status == STATUS_ERROR) begin
                if (requests[handle].rdata != 0)
                    fail($sformatf("%s sent at the first ring edge after a %0d-cycle ring reset ended in error with data %h",
                                   request_name(handle), low_cycles, requests[handle].rdata));
            end else begin
                expect_read(handle, value, mask);
            end

            // standalone bank
            if (returned.size() != 1) begin
                fail($sformatf("standalone bank returned %0d words for %h sent at the first ring edge after a %0d-cycle ring reset",
                               returned.size(), single_word, low_cycles));
            end else if (int'(single_word[63:61]) != SINGLE_STATION || single_word[59:58] != 2'(STATUS_REQUEST)) begin
                if (returned[0] != single_word)
                    fail($sformatf("standalone bank returned %h for %h sent at the first ring edge after a %0d-cycle ring reset",
                                   returned[0], single_word, low_cycles));
            end else if (returned[0][63:60] != single_word[63:60] || returned[0][57:32] != single_word[57:32]
                         || !(returned[0][59:58] == 2'(STATUS_ERROR) && returned[0][31:0] == single_word[31:0]
                              || returned[0][59:58] == 2'(STATUS_DONE)
                                 && (returned[0][31:0] & 'h1F03) == (1 | (PROFILES << 8)))) begin
                fail($sformatf("standalone bank returned %h for its own request %h sent at the first ring edge after a %0d-cycle ring reset",
                               returned[0], single_word, low_cycles));
            end
        endtask

        // bursts from all five sources into every lane of every bank, between core resets
        // A queue that has drained keeps its slot pointers where they stopped, so the bursts differ in length to
        // leave the pointers at other slots when the next reset comes.
        task automatic fill_across_core_reset();
            longint base;
            for (int round = 0; round < 3; round++) begin
                core_reset(4);
                wait_ready();
                base = cycle + 4;
                for (int target = 0; target < 16; target++) begin
                    int bank;
                    int lane;
                    bank = target / 4;
                    lane = target % 4;
                    for (int n = 0; n < 2 + round; n++) begin
                        for (int l = 0; l < 4; l++)
                            send(l, bank * 1024 + 8 * (16 + 5 * n + l) + 4 * (n % 2) + lane, 1 + l + n, base + n);
                        send(4 + bank, bank * 1024 + 8 * (16 + 5 * n + 4) + 4 * (n % 2) + lane, -1 - n, base + n);
                    end
                    base += 2 + round;
                end
                drain();
            end
        endtask

    endclass

    sequences seq = new;

    // watchdog
    initial begin
        #60000;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("trace_queue=%h", trace_queue));
        $display("test %s", test_name);
        seq.start_run(test_name == "workload" || test_name == "latency" || test_name == "staleness");
        case (test_name)
            "workload": seq.run_workload();
            "latency": seq.run_latency();
            "word_pairs": seq.run_word_pairs();
            "ordering": seq.run_ordering();
            "ceiling": seq.run_ceiling();
            "incast": seq.run_incast();
            "core_reset": seq.run_core_reset();
            "ring_reset": seq.run_ring_reset();
            "registers": seq.run_registers();
            "scanner": seq.run_scanner();
            "requantize": seq.run_requantize();
            "staleness": seq.run_staleness();
            "full_load": seq.run_full_load();
            default: fail($sformatf("unknown test '%s'", test_name));
        endcase
        $display("%0d events, %0d counter writes, %0d level changes, %0d update and %0d refresh flits checked",
                 events_accepted, writes_seen, changes_since_reset, update_flits, refresh_flits);
        $display("%0d counter writes matched more than one event, %0d times the oldest matches were kept",
                 ambiguous_writes, pruned_matches);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
