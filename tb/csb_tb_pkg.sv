package csb_tb_pkg;

    localparam int QUEUES = 4096;
    localparam int BANKS = 4;
    localparam int LANES = 4;
    localparam int LINKS = 8;
    localparam int PROFILES = 4;
    localparam int LINK_CREDITS = 8;
    localparam int DEPTH_MAX = 262143;
    localparam int DEPTH_MIN = -262144;
    localparam int THRESHOLD_RESET = 'h3FFFF;
    localparam int EVENT_LATENCY = 7;
    localparam int EVENT_LATENCY_LIMIT = 9;
    // the bank sweep of 128 cycles and a few register stages
    localparam int READY_LIMIT = 140;
    localparam int STALENESS_LIMIT = 320;
    localparam int IDLE_CYCLES = 340;
    localparam int HYPOTHESES_MAX = 64;

    // release values, the only lines that a release patch of the bench changes
    localparam logic [31:0] BLOCK_ID = 32'h43534202;
    localparam int REFRESH_GAP_RESET = 3;

    // station 0
    localparam int REG_ID = 'h0000;
    localparam int REG_LINK_READY = 'h0001;
    localparam int REG_ENQ_DROPS = 'h0010;
    localparam int REG_DEQ_DROPS = 'h0014;

    // stations 1 to 4
    localparam int REG_THRESHOLD = 'h1000;
    localparam int REG_BANK_STATUS = 'h2000;
    localparam int REG_SATURATIONS = 'h2001;

    // station 5
    localparam int REG_CONTROL = 'h2000;
    localparam int REG_BCAST_STATUS = 'h2001;
    localparam int REG_CHANGES = 'h2002;
    localparam int REG_FLITS = 'h2003;
    localparam int REG_REFRESH_GAP = 'h2004;
    localparam int REFRESH_GAP_MAX = 255;

    localparam int STATUS_REQUEST = 0;
    localparam int STATUS_DONE = 1;
    localparam int STATUS_ERROR = 2;
    localparam int STATUS_BUSY = 3;

    // seven thresholds in [6:0], hysteresis in [7]
    typedef logic [7:0][17:0] profile_t;

    typedef struct {
        int     delta;
        longint accepted;
        bit     optional;
        bit     taken;
    } event_t;

    typedef struct {
        int     station;
        bit     write;
        int     address;
        int     data;
        int     tag;
        int     sent_status;
        int     state;
        int     status;
        int     rdata;
        int     chain;
        int     timing;
        longint sent_ring_cycle;
        longint sent_cycle;
        longint done_cycle;
        int     core_generation;
        int     ring_generation;
    } ring_request_t;

    localparam int RING_QUEUED = 0;
    localparam int RING_SENT = 1;
    localparam int RING_DONE = 2;
    localparam int RING_LOST = 3;

    localparam int TIMING_NONE = 0;
    localparam int TIMING_CORE_RELEASE = 1;
    localparam int TIMING_RING_RELEASE = 2;

    function automatic logic [15:0] crc16(input logic [127:0] bits, input int count);
        logic [15:0] crc;
        logic feedback;
        crc = 16'hFFFF;
        for (int i = count - 1; i >= 0; i--) begin
            feedback = crc[15] ^ bits[i];
            crc = {crc[14:0], 1'b0};
            if (feedback)
                crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    function automatic int saturate(input int sum);
        if (sum > DEPTH_MAX)
            return DEPTH_MAX;
        if (sum < DEPTH_MIN)
            return DEPTH_MIN;
        return sum;
    endfunction

    function automatic int quantize(input int depth, input int last, input profile_t profile);
        int clipped;
        int rising;
        int falling;
        clipped = depth < 0 ? 0 : depth;
        rising = 0;
        falling = 0;
        for (int i = 0; i < 7; i++) begin
            if (clipped >= int'(profile[i]))
                rising++;
            if (clipped + int'(profile[7]) >= int'(profile[i]))
                falling++;
        end
        if (rising >= last)
            return rising;
        return last < falling ? last : falling;
    endfunction

    function automatic profile_t reset_profile();
        profile_t profile;
        for (int i = 0; i < 7; i++)
            profile[i] = 18'h3FFFF;
        profile[7] = '0;
        return profile;
    endfunction

    function automatic profile_t make_profile(input int t0, input int t1, input int t2, input int t3,
                                              input int t4, input int t5, input int t6, input int hysteresis);
        profile_t profile;
        profile[0] = 18'(t0);
        profile[1] = 18'(t1);
        profile[2] = 18'(t2);
        profile[3] = 18'(t3);
        profile[4] = 18'(t4);
        profile[5] = 18'(t5);
        profile[6] = 18'(t6);
        profile[7] = 18'(hysteresis);
        return profile;
    endfunction

    function automatic logic [63:0] ring_word(input int station, input bit write, input int status,
                                              input int tag, input int address, input int data);
        return {3'(station), write, 2'(status), 10'(tag), 16'(address), 32'(data)};
    endfunction

    function automatic int popcount16(input logic [15:0] mask);
        int count;
        count = 0;
        for (int i = 0; i < 16; i++)
            count += int'(mask[i]);
        return count;
    endfunction

endpackage
