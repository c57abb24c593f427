// ============================================================================
// rodeo_rfc_tb.sv : self-checking top-level testbench of the canceller
// ============================================================================
`timescale 1ns/1ps

module rodeo_rfc_tb;
    import rfc_model_pkg::*;

    // ========================================================================
    // Register map
    // ========================================================================
    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CONFIG      = 12'h004;
    localparam logic [11:0] CTRL        = 12'h008;
    localparam logic [11:0] STATUS      = 12'h00C;
    localparam logic [11:0] MISSING_CNT = 12'h010;
    localparam logic [11:0] DROPPED_CNT = 12'h014;
    localparam logic [11:0] PIVOT_CNT   = 12'h018;
    localparam logic [11:0] STALE_CNT   = 12'h01C;
    localparam logic [11:0] OVERRUN_CNT = 12'h020;
    localparam logic [11:0] CH_DATA0    = 12'h040;
    localparam logic [11:0] CH_CMD      = 12'h04C;
    localparam logic [11:0] WT_CMD      = 12'h060;
    localparam logic [11:0] WT_DATA0    = 12'h064;

    localparam int SYMBOL_CYCLES = 23437;
    localparam int SETTLE_CYCLES = 4800;

    // ========================================================================
    // Clocks
    // ========================================================================
    real  period_ns;
    real  clk_high_ns;
    real  clk_low_ns;
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.889;
        end
        clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns) clk = 1'b1;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    // pclk starts at an odd phase, so the two clocks drift against each other
    initial begin
        #1.337;
        forever begin
            #2.0 pclk = ~pclk;
        end
    end

    // ========================================================================
    // Device under test
    // ========================================================================
    logic        rst_n       = 1'b0;
    logic        presetn     = 1'b0;
    logic        fft_tvalid  = 1'b0;
    logic [83:0] fft_tdata   = '0;
    logic [13:0] fft_tuser   = '0;
    wire         fft_tready;
    wire         feq_tvalid;
    wire  [31:0] feq_tdata;
    wire  [13:0] feq_tuser;
    logic        dec_tvalid  = 1'b0;
    logic [23:0] dec_tdata   = '0;
    logic [13:0] dec_tuser   = '0;
    wire         dec_tready;
    logic [11:0] apb_paddr   = '0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [31:0] apb_pwdata  = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    logic        scan_en     = 1'b0;
    logic        scan_mode   = 1'b0;
    logic [15:0] scan_in     = '0;
    wire  [15:0] scan_out;

    rodeo_rfc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .fft_tvalid  (fft_tvalid),
        .fft_tdata   (fft_tdata),
        .fft_tuser   (fft_tuser),
        .fft_tready  (fft_tready),
        .feq_tvalid  (feq_tvalid),
        .feq_tdata   (feq_tdata),
        .feq_tuser   (feq_tuser),
        .dec_tvalid  (dec_tvalid),
        .dec_tdata   (dec_tdata),
        .dec_tuser   (dec_tuser),
        .dec_tready  (dec_tready),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Failure reporting
    // ========================================================================
    int     errors;
    string  test_name;
    longint edge_count;

    function automatic void fail(string text);
        errors++;
        if (errors <= 25) begin
            $display("BENCH ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, text);
        end
    endfunction

    function automatic void expect_equal(string what, longint got, longint expected);
        if (got != expected) begin
            fail($sformatf("%s: expected 0x%0h (%0d), got 0x%0h (%0d)", what, expected, expected, got, got));
        end
    endfunction

    // ========================================================================
    // Random numbers, the same in every simulator
    // ========================================================================
    typedef longint unsigned u64_t;

    class bench_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
            void'(next());
        endfunction

        function longint unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int range(int low, int high);
            return low + int'(next() % u64_t'(high - low + 1));
        endfunction

        function int gauss(int sigma);
            int sum;
            sum = 0;
            for (int k = 0; k < 4; k++) begin
                sum += range(-sigma, sigma);
            end
            return sum * 87 / 100;
        endfunction
    endclass

    // A call may evaluate its arguments in any order, so each draw goes
    // into a local before the call
    bench_random rng;

    // The slicer model runs in the monitor process, so it draws from a
    // generator of its own to avoid depending on the order of processes
    bench_random slicer_rng;

    // ========================================================================
    // Shared state of the clk domain
    // ========================================================================
    typedef struct packed {
        bit          valid;
        logic [13:0] index;
        logic [83:0] ports;
        logic [23:0] d;
    } slot_t;

    typedef struct packed {
        logic [13:0] index;
        logic [23:0] d;
    } sent_t;

    typedef struct packed {
        longint      due;
        logic [13:0] index;
        logic [23:0] d;
    } pending_t;

    rfc_model    model;
    logic [23:0] d_by_index [16384];
    slot_t       stim_q [$];
    sent_t       sent_q [$];
    pending_t    dec_sched [$];
    rfc_tone     lenient_q [$];

    bit          core_live;
    bit          ready_seen;
    longint      rst_fall_edge;
    longint      rst_rise_edge;
    longint      ready_edge;
    longint      first_accept_edge;
    int          sweep_cycles;
    int          unmodelled_tones;

    // Slicer settings and injected faults, keyed by output number
    int          lat_min;
    int          lat_max;
    bit          dec_hold;
    longint      out_count;
    longint      last_due;
    int          fault_kind [longint];
    int          fault_arg [longint];

    localparam int FAULT_LOSE   = 1;
    localparam int FAULT_INDEX  = 2;
    localparam int FAULT_EXTRA  = 3;
    localparam int FAULT_LATE   = 4;

    // Statistics
    longint      offered_cycles;
    longint      accepted_tones;
    bit          count_rate;
    bit          check_pass_through;
    int          pass_through_checked;
    real         corr_zd_re;
    real         corr_zd_im;
    real         corr_zz;
    real         corr_dd;
    bit          corr_on;
    int          corr_first_group;
    int          corr_last_group;

    // ========================================================================
    // Clock edge: checks, model, slicer and drivers
    // ========================================================================
    function automatic logic [15:0] extend14(logic [13:0] value);
        return {{2{value[13]}}, value};
    endfunction

    function automatic void compare_tone(rfc_tone tone);
        if (feq_tuser != 14'(tone.index) || feq_tdata != tone.z) begin
            fail($sformatf("FEQ tone %0d (accepted at edge %0d): expected index %0d z 0x%08h, got index %0d z 0x%08h",
                           tone.index, tone.due - 8, tone.index, tone.z, feq_tuser, feq_tdata));
        end
        if (check_pass_through) begin
            pass_through_checked++;
            if (feq_tdata != {extend14(tone.ports[27:14]), extend14(tone.ports[13:0])}) begin
                fail($sformatf("tone %0d after reset does not pass port 0 through", tone.index));
            end
        end
    endfunction

    // The ready levels lag rst_n by the synchronizer and their own register,
    // so they are judged from the fourth edge after it falls
    function automatic void check_ready(longint c);
        if (c < rst_fall_edge + 4) begin
            return;
        end
        if (!rst_n) begin
            if (c >= rst_fall_edge + 4 && (fft_tready || dec_tready)) begin
                fail("a ready is high while the core is in reset");
            end
            return;
        end
        if (c >= rst_rise_edge + 4 && !dec_tready) begin
            fail("dec_tready is low outside reset");
        end
        if (ready_seen && !fft_tready) begin
            fail("fft_tready fell outside reset");
        end
        if (!ready_seen && fft_tready) begin
            ready_seen = 1;
            ready_edge = c;
            sweep_cycles = int'(c - rst_rise_edge);
            if (sweep_cycles < 256) begin
                fail($sformatf("fft_tready rose %0d cycles after reset, before a 256-cycle sweep", sweep_cycles));
            end
        end
        if (!ready_seen && c > rst_rise_edge + 300) begin
            fail("fft_tready still low 300 cycles after reset");
            ready_seen = 1;
        end
    endfunction

    // The simulator may not short-circuit a null handle behind &&, so queue
    // heads are read through this function
    function automatic longint head_due(rfc_tone queue [$]);
        if (queue.size() == 0) begin
            return -1;
        end
        return queue[0].due;
    endfunction

    function automatic void check_output(longint c);
        rfc_tone tone;
        longint  lenient_due;
        longint  model_due;
        while (lenient_q.size() > 0) begin
            if (lenient_q[0].due >= c) break;
            void'(lenient_q.pop_front());
        end
        lenient_due = head_due(lenient_q);
        model_due = core_live ? head_due(model.out_q) : -1;
        if (feq_tvalid) begin
            if (lenient_due == c) begin
                compare_tone(lenient_q.pop_front());
            end else if (model_due == c) begin
                compare_tone(model.out_q.pop_front());
            end else begin
                fail($sformatf("unexpected FEQ tone, index %0d", feq_tuser));
            end
        end else if (model_due == c) begin
            tone = model.out_q.pop_front();
            fail($sformatf("FEQ tone %0d missing 8 cycles after its acceptance", tone.index));
        end
        if (model_due >= 0 && model_due < c) begin
            fail("model output queue out of order");
            void'(model.out_q.pop_front());
        end
    endfunction

    function automatic void correlate(logic [31:0] z, logic [23:0] d);
        real zr, zi, dr, di;
        zr = real'($signed(z[15:0]));
        zi = real'($signed(z[31:16]));
        dr = real'($signed(d[11:0]));
        di = real'($signed(d[23:12]));
        corr_zd_re += zr * dr + zi * di;
        corr_zd_im += zi * dr - zr * di;
        corr_zz += zr * zr + zi * zi;
        corr_dd += dr * dr + di * di;
    endfunction

    function automatic void slicer(longint c);
        sent_t    sent;
        pending_t item;
        bit       found;
        int       latency;
        int       kind;
        longint   number;
        found = 0;
        while (sent_q.size() > 0) begin
            sent = sent_q.pop_front();
            if (sent.index == feq_tuser) begin
                found = 1;
                break;
            end
        end
        if (!found) begin
            return;
        end
        number = out_count;
        out_count++;
        if (corr_on && int'(feq_tuser[13:5]) >= corr_first_group && int'(feq_tuser[13:5]) <= corr_last_group) begin
            correlate(feq_tdata, sent.d);
        end
        kind = fault_kind.exists(number) ? fault_kind[number] : 0;
        if (kind == FAULT_LOSE) begin
            return;
        end
        latency = (kind == FAULT_LATE) ? fault_arg[number] : slicer_rng.range(lat_min, lat_max);
        item.due = c + latency;
        if (item.due <= last_due) begin
            item.due = last_due + 1;
        end
        item.index = sent.index;
        item.d = sent.d;
        if (kind == FAULT_INDEX) begin
            item.index = 14'(int'(sent.index) + fault_arg[number]);
        end
        dec_sched.push_back(item);
        last_due = item.due;
        if (kind == FAULT_EXTRA) begin
            item.index = 14'(int'(sent.index) + fault_arg[number]);
            item.due = last_due + 1;
            dec_sched.push_back(item);
            last_due = item.due;
        end
    endfunction

    always @(posedge clk) begin
        bit     tone_taken;
        bit     dec_taken;
        slot_t  slot;
        longint c;

        edge_count++;
        c = edge_count;
        tone_taken = fft_tvalid && fft_tready;
        dec_taken = dec_tvalid && dec_tready;

        // Outputs are judged once the first reset has acted
        check_ready(c);
        if (c > 4) begin
            check_output(c);
        end
        if (!core_live && rst_n && fft_tready && c >= rst_fall_edge + 4) begin
            core_live = 1;
        end
        if (core_live) begin
            model.clock_edge(c, tone_taken, fft_tdata, fft_tuser, dec_taken, dec_tdata, dec_tuser);
            stream_edge(c);
            if (tone_taken) begin
                sent_q.push_back({fft_tuser, stim_d(fft_tuser)});
                if (first_accept_edge < 0) begin
                    first_accept_edge = c;
                end
            end
        end else if (tone_taken) begin
            unmodelled_tones++;
        end
        if (count_rate && fft_tvalid) begin
            offered_cycles++;
            if (fft_tready) begin
                accepted_tones++;
            end
        end
        if (feq_tvalid && core_live) begin
            slicer(c);
        end

        // Tone driver: an idle slot lasts one cycle, a tone waits for ready
        if (!fft_tvalid || fft_tready) begin
            if (stim_q.size() > 0) begin
                slot = stim_q.pop_front();
                fft_tvalid <= slot.valid;
                fft_tuser <= slot.index;
                fft_tdata <= slot.ports;
                d_by_index[slot.index] = slot.d;
            end else begin
                fft_tvalid <= 1'b0;
            end
        end

        // Decision driver
        if (!dec_tvalid || dec_tready) begin
            if (!dec_hold && dec_sched.size() > 0 && dec_sched[0].due <= c + 1) begin
                dec_tvalid <= 1'b1;
                dec_tuser <= dec_sched[0].index;
                dec_tdata <= dec_sched[0].d;
                void'(dec_sched.pop_front());
            end else begin
                dec_tvalid <= 1'b0;
            end
        end
    end

    function automatic logic [23:0] stim_d(logic [13:0] index);
        return d_by_index[index];
    endfunction

    // ========================================================================
    // APB
    // ========================================================================
    bit     apb_check_on;
    int     prdata_errors;
    longint apb_done_edge;
    int     apb_wait_cycles;

    always @(posedge pclk) begin
        if (apb_check_on && presetn) begin
            if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata != 32'd0) begin
                prdata_errors++;
                if (prdata_errors <= 3) fail($sformatf("apb_prdata 0x%08h outside a read's last access cycle (psel %0b penable %0b pready %0b pwrite %0b)", apb_prdata, apb_psel, apb_penable, apb_pready, apb_pwrite));
            end
        end
    end

    // Inputs change half a nanosecond after the edge, so that no process at
    // the edge can see them early
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, input bit may_abandon = 0);
        int waited;
        @(posedge pclk);
        #0.5;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(posedge pclk);
        #0.5;
        apb_penable = 1'b1;
        waited = 0;
        rdata = '0;
        err = 1'b0;
        forever begin
            @(posedge pclk);
            if (may_abandon && !presetn) begin
                err = 1'b1;
                break;
            end
            if (apb_pready) begin
                rdata = apb_prdata;
                err = apb_pslverr;
                break;
            end
            waited++;
            if (waited > 2000) begin
                fail($sformatf("APB transfer to 0x%03h never ended", address));
                err = 1'b1;
                break;
            end
        end
        apb_done_edge = edge_count;
        apb_wait_cycles = waited;
        #0.5;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] value);
        logic [31:0] rdata;
        bit          err;
        apb_access(1'b1, address, value, rdata, err);
        if (err) begin
            fail($sformatf("write of 0x%03h ended with PSLVERR", address));
        end
        case (address)
            CTRL:        model.ctrl_write(value);
            STATUS:      model.status_write(value);
            MISSING_CNT: model.counter_write(0);
            DROPPED_CNT: model.counter_write(1);
            PIVOT_CNT:   model.counter_write(2);
            STALE_CNT:   model.counter_write(3);
            OVERRUN_CNT: model.counter_write(4);
            default: ;
        endcase
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] value);
        bit err;
        apb_access(1'b0, address, 32'd0, value, err);
        if (err) begin
            fail($sformatf("read of 0x%03h ended with PSLVERR", address));
        end
    endtask

    task automatic reg_check(logic [11:0] address, string name);
        logic [31:0] value;
        reg_read(address, value);
        expect_equal(name, value, model.register(address));
    endtask

    task automatic check_registers();
        reg_check(CTRL, "CTRL");
        reg_check(STATUS, "STATUS");
        reg_check(MISSING_CNT, "MISSING_CNT");
        reg_check(DROPPED_CNT, "DROPPED_CNT");
        reg_check(PIVOT_CNT, "PIVOT_CNT");
        reg_check(STALE_CNT, "STALE_CNT");
        reg_check(OVERRUN_CNT, "OVERRUN_CNT");
    endtask

    task automatic clear_counters();
        for (int k = 0; k < 5; k++) begin
            reg_write(MISSING_CNT + 12'(4 * k), 32'd0);
        end
        reg_write(STATUS, 32'h7E);
    endtask

    task automatic set_ctrl(bit adapt, int forget, int load);
        reg_write(CTRL, {16'(load), 9'd0, 3'(forget), 3'd0, adapt});
    endtask

    // ========================================================================
    // Channel vectors and weights through firmware access
    // ========================================================================
    typedef logic [95:0] chan_t;

    chan_t staged;

    task automatic stage_channel(chan_t value);
        for (int k = 0; k < 3; k++) begin
            reg_write(CH_DATA0 + 12'(4 * k), value[32 * k +: 32]);
        end
        staged = value;
    endtask

    task automatic commit_channel(int g);
        reg_write(CH_CMD, 32'(g));
        model.channel_write(g, staged, edge_count);
    endtask

    task automatic write_channel(int g, chan_t value);
        stage_channel(value);
        commit_channel(g);
    endtask

    task automatic check_channel(int g);
        logic [31:0] value;
        reg_write(CH_CMD, 32'h8000_0000 | 32'(g));
        for (int k = 0; k < 3; k++) begin
            reg_read(CH_DATA0 + 12'(4 * k), value);
            expect_equal($sformatf("channel word %0d of group %0d", k, g), value, model.chan[g][32 * k +: 32]);
        end
    endtask

    task automatic check_weights(int g);
        logic [31:0]  value;
        logic [102:0] word;
        word_list_t   words;
        bit           known;
        reg_write(WT_CMD, 32'(g));
        words = model.weight_candidates(g, apb_done_edge);
        for (int k = 0; k < 4; k++) begin
            reg_read(WT_DATA0 + 12'(4 * k), value);
            if (k < 3) begin
                word[32 * k +: 32] = value;
            end else begin
                word[102:96] = value[6:0];
                if (value[31:7] != 0) begin
                    fail("WT_DATA3 has bits set above the tag");
                end
            end
        end
        known = 0;
        foreach (words[k]) begin
            if (word == words[k]) begin
                known = 1;
            end
        end
        if (!known) begin
            fail($sformatf("weights of group %0d: expected %026h, got %026h", g, words[0], word));
        end
        model.weight_observed(g, apb_done_edge, word);
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================
    localparam int MODE_NORMAL   = 0;
    localparam int MODE_PATTERN  = 1;
    localparam int MODE_ZERO     = 2;
    localparam int MODE_SMALL    = 3;
    localparam int MODE_QUIET    = 4;
    localparam int MODE_SINGULAR = 5;
    localparam int MODE_SINGLE   = 6;
    localparam int MODE_BIG0     = 7;
    localparam int MODE_NO_PORT0 = 8;

    int     group_mode [512];
    chan_t  group_chan [512];
    int     pattern [3];
    int     noise_sigma;
    int     rfi_center;
    int     rfi_amplitude;
    cplx_t  rfi_coupling [3];

    function automatic cplx_t chan_part(chan_t h, int k);
        return field(128'(h), 32 * k, 16);
    endfunction

    function automatic chan_t make_chan(cplx_t h0, cplx_t h1, cplx_t h2);
        chan_t value;
        value[15:0] = h0.re[15:0];
        value[31:16] = h0.im[15:0];
        value[47:32] = h1.re[15:0];
        value[63:48] = h1.im[15:0];
        value[79:64] = h2.re[15:0];
        value[95:80] = h2.im[15:0];
        return value;
    endfunction

    function automatic chan_t random_chan(int gain0, int gain1, int gain2);
        int phase_re;
        int phase_im;
        cplx_t h [3];
        int gains [3];
        gains = '{gain0, gain1, gain2};
        for (int k = 0; k < 3; k++) begin
            phase_re = rng.range(-100, 100);
            phase_im = rng.range(-100, 100);
            h[k] = cx(gains[k] * phase_re / 141, gains[k] * phase_im / 141);
        end
        return make_chan(h[0], h[1], h[2]);
    endfunction

    function automatic logic [23:0] qam();
        int re;
        int im;
        re = (2 * rng.range(0, 15) - 15) * 128;
        im = (2 * rng.range(0, 15) - 15) * 128;
        return {12'(im), 12'(re)};
    endfunction

    function automatic logic [27:0] port_value(longint re, longint im);
        return {14'(sat(im, 14)), 14'(sat(re, 14))};
    endfunction

    // Residual patterns of the saturation run, in y = 0 terms: the channel
    // drives each component to a rail with d = 2047 + 2047j
    localparam int PAT_CORNER_LOW  = 0;
    localparam int PAT_AXIS_LOW    = 1;
    localparam int PAT_CORNER_HIGH = 2;
    localparam int PAT_MIXED       = 3;

    function automatic cplx_t pattern_chan(int kind);
        case (kind)
            PAT_CORNER_LOW:  return cx(32767, 0);
            PAT_AXIS_LOW:    return cx(16384, -16384);
            PAT_CORNER_HIGH: return cx(-32768, 0);
            default:         return cx(0, -32768);
        endcase
    endfunction

    function automatic slot_t make_tone(int g, int t);
        slot_t  slot;
        cplx_t  d;
        cplx_t  h;
        cplx_t  hd;
        cplx_t  rfi;
        cplx_t  coupled;
        int     distance;
        int     amplitude;
        int     index;
        int     rfi_re;
        int     rfi_im;
        longint re;
        longint im;
        index = g * 32 + t;
        slot.valid = 1'b1;
        slot.index = 14'(index);
        slot.d = qam();
        case (group_mode[g])
            MODE_ZERO, MODE_SINGLE: slot.d = {12'd0, rng.range(0, 1) ? 12'sd1024 : -12'sd1024};
            MODE_BIG0:              slot.d = {12'd0, 12'sd1024};
            MODE_PATTERN:           slot.d = {12'sd2047, 12'sd2047};
            default: ;
        endcase
        d = field(128'(slot.d), 0, 12);

        // Interferer, common to the three ports through their couplings
        distance = index > rfi_center ? index - rfi_center : rfi_center - index;
        amplitude = rfi_amplitude * 64 / (64 + distance);
        rfi_im = rng.range(-amplitude, amplitude);
        rfi_re = rng.range(-amplitude, amplitude);
        rfi = cx(rfi_re, rfi_im);

        for (int k = 0; k < 3; k++) begin
            h = chan_part(group_chan[g], k);
            hd = cmul(h, d);
            coupled = crnd(cmul(rfi, rfi_coupling[k]), 8);
            re = rnd(hd.re, 11) + rng.gauss(noise_sigma) + coupled.re;
            im = rnd(hd.im, 11) + rng.gauss(noise_sigma) + coupled.im;
            case (group_mode[g])
                MODE_PATTERN: begin
                    // Components that must stay on an axis keep |y| below 16
                    re = rng.range(-8000, 8000);
                    im = (pattern[k] == PAT_AXIS_LOW) ? rng.range(-15, 15) : rng.range(-8000, 8000);
                end
                MODE_ZERO, MODE_SINGLE, MODE_BIG0: begin
                    re = hd.re / 2048;
                    im = hd.im / 2048;
                    if (group_mode[g] == MODE_SINGLE && k == 0 && t == 0) begin
                        re = re + 32;
                    end
                    if (group_mode[g] == MODE_BIG0 && k == 0) begin
                        re = 8191;
                        im = 8191;
                    end
                end
                MODE_SMALL: begin
                    re = rnd(hd.re, 11) + 32 * rng.range(-1, 1);
                    im = rnd(hd.im, 11);
                end
                MODE_QUIET: begin
                    if (k == 2) begin
                        re = 0;
                        im = 0;
                    end
                end
                MODE_NO_PORT0: begin
                    if (k == 0) begin
                        re = rnd(hd.re, 11);
                        im = rnd(hd.im, 11);
                    end
                end
                default: ;
            endcase
            slot.ports[28 * k +: 28] = port_value(re, im);
        end

        // Ports 0 and 1 carry the same samples, so their residuals are equal
        if (group_mode[g] == MODE_SINGULAR) begin
            slot.ports[55:28] = slot.ports[27:0];
        end
        return slot;
    endfunction

    task automatic push_idle(int cycles);
        slot_t idle;
        idle = '0;
        repeat (cycles) begin
            stim_q.push_back(idle);
        end
    endtask

    task automatic push_group(int g);
        for (int t = 0; t < 32; t++) begin
            stim_q.push_back(make_tone(g, t));
        end
    endtask

    task automatic push_groups(int first, int last, int gap_min, int gap_max);
        for (int g = first; g <= last; g++) begin
            push_group(g);
            push_idle(rng.range(gap_min, gap_max));
        end
    endtask

    // ========================================================================
    // Sequencing
    // ========================================================================
    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Until every tone is sent and every owed decision has been taken
    task automatic drain();
        while (stim_q.size() > 0 || fft_tvalid) @(posedge clk);
        wait_cycles(10);
        while (dec_sched.size() > 0 || dec_tvalid) @(posedge clk);
        wait_cycles(140);
    endtask

    // Until every group has been solved and written
    task automatic settle();
        drain();
        wait_cycles(SETTLE_CYCLES);
    endtask

    task automatic wait_live();
        while (!core_live) @(posedge clk);
        @(posedge clk);
    endtask

    task automatic wait_outputs(longint count);
        while (out_count < count) @(posedge clk);
    endtask

    task automatic assert_core_reset();
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        rst_fall_edge = edge_count;
        core_live = 0;
        ready_seen = 0;
        while (model.out_q.size() > 0) begin
            lenient_q.push_back(model.out_q.pop_front());
        end
        model.reset();
        sent_q.delete();
    endtask

    task automatic release_core_reset();
        @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        rst_rise_edge = edge_count;
        first_accept_edge = -1;
    endtask

    task automatic power_up();
        logic [31:0] value;
        lat_min = 20;
        lat_max = 100;
        noise_sigma = 100;
        rfi_center = 3000;
        rfi_amplitude = 1500;
        rfi_coupling[0] = cx(80, 30);
        rfi_coupling[1] = cx(200, -60);
        rfi_coupling[2] = cx(256, 0);
        for (int g = 0; g < 512; g++) begin
            group_mode[g] = MODE_NORMAL;
            group_chan[g] = '0;
        end
        rst_n = 1'b0;
        presetn = 1'b0;
        rst_fall_edge = 0;
        wait_cycles(8);
        @(posedge pclk);
        #0.3;
        presetn = 1'b1;
        release_core_reset();
        wait_live();
        apb_check_on = 1;
        reg_read(CONFIG, value);
        if (value < 1 || value > 3) begin
            fail($sformatf("CONFIG reads %0d lanes", value));
        end
        model.lanes = int'(value);
        reg_check(ID, "ID");
        $display("lanes %0d, sweep took %0d cycles after reset", value, sweep_cycles);
    endtask

    // One shared channel for a set of groups, staged once
    task automatic program_channels(int first, int last, chan_t value);
        stage_channel(value);
        for (int g = first; g <= last; g++) begin
            group_chan[g] = value;
            commit_channel(g);
        end
    endtask

    task automatic check_model_rules();
        if (model.rule_breaks > 0) begin
            fail($sformatf("the traffic broke the specification's rules %0d times, first: %s",
                           model.rule_breaks, model.rule_text));
        end
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================
    task automatic run_workload();
        chan_t classes [4];
        logic [31:0] value;
        int gap_total;
        int placed;
        longint start_edge;
        power_up();
        for (int k = 0; k < 4; k++) begin
            classes[k] = random_chan(3000, 900, 150);
        end
        for (int k = 0; k < 4; k++) begin
            stage_channel(classes[k]);
            for (int g = k; g < 512; g += 4) begin
                group_chan[g] = classes[k];
                commit_channel(g);
            end
        end
        set_ctrl(1, 2, 64);
        wait_cycles(50);

        // 16,384 tones in 23,437 cycles, the idle cycles spread between groups
        count_rate = 1;
        start_edge = edge_count;
        for (int s = 0; s < 4; s++) begin
            gap_total = SYMBOL_CYCLES - 16384;
            placed = 0;
            for (int g = 0; g < 512; g++) begin
                push_group(g);
                push_idle((g + 1) * gap_total / 512 - placed);
                placed = (g + 1) * gap_total / 512;
            end
        end

        // Weight reads and error counters while the traffic runs
        for (int s = 0; s < 4; s++) begin
            wait_cycles(SYMBOL_CYCLES / 2);
            check_weights(rng.range(0, 511));
            reg_read(STALE_CNT, value);
            expect_equal("STALE_CNT during traffic", value, 0);
            reg_read(OVERRUN_CNT, value);
            expect_equal("OVERRUN_CNT during traffic", value, 0);
            while (stim_q.size() >= (3 - s) * SYMBOL_CYCLES + 100) @(posedge clk);
        end
        drain();
        count_rate = 0;
        $display("FIGURE tone_rate_pct %0d", offered_cycles == 0 ? 0 : accepted_tones * 100 / offered_cycles);
        $display("FIGURE cycles %0d", edge_count - start_edge);
        settle();
        check_registers();
        for (int g = 0; g < 512; g += 37) begin
            check_weights(g);
        end
        expect_equal("model stale count", model.count[3], 0);
        expect_equal("model overrun count", model.count[4], 0);
    endtask

    // ========================================================================
    // Run: saturate
    // ========================================================================
    // Group 77 takes five symbols of constant residuals, each driven by its
    // channel vector with d = 2047 + 2047j. Rails reached in the sums:
    //   symbol 1: e = (-512-512j, -512, -512): all three diagonals, P01 and
    //             P02 real and imaginary, P12 real, at the upper rail
    //   symbol 2: e = (-512-512j, -512-512j, -512): P12 imaginary upper
    //   symbol 3: e = (511+511j, -512-512j, 511+511j): P01 and P12 real lower
    //   symbol 4: e = (-512+511j, -512-512j, -512-512j): P01 and P02
    //             imaginary lower
    //   symbol 5: e = (511+511j, -512+511j, -512-512j): P02 real and P12
    //             imaginary lower
    // Group 76 runs normal traffic before it in each symbol.
    task automatic run_saturate();
        int patterns [5][3];
        chan_t normal;
        patterns[0] = '{PAT_CORNER_LOW, PAT_AXIS_LOW, PAT_AXIS_LOW};
        patterns[1] = '{PAT_CORNER_LOW, PAT_CORNER_LOW, PAT_AXIS_LOW};
        patterns[2] = '{PAT_CORNER_HIGH, PAT_CORNER_LOW, PAT_CORNER_HIGH};
        patterns[3] = '{PAT_MIXED, PAT_CORNER_LOW, PAT_CORNER_LOW};
        patterns[4] = '{PAT_CORNER_HIGH, PAT_MIXED, PAT_CORNER_LOW};
        power_up();
        model.watch_group = 77;
        normal = random_chan(3000, 900, 150);
        program_channels(76, 76, normal);
        set_ctrl(1, 7, 65535);
        group_mode[77] = MODE_PATTERN;
        for (int s = 0; s < 5; s++) begin
            pattern = patterns[s];
            group_chan[77] = make_chan(pattern_chan(pattern[0]), pattern_chan(pattern[1]), pattern_chan(pattern[2]));
            write_channel(77, group_chan[77]);
            push_group(76);
            push_group(77);
            settle();
            check_weights(76);
            check_weights(77);
        end
        for (int i = 0; i < 9; i++) begin
            if (!model.sat_high[i]) begin
                fail($sformatf("covariance entry %0d never reached its upper rail", i));
            end
            if (i >= 3 && !model.sat_low[i]) begin
                fail($sformatf("covariance entry %0d never reached its lower rail", i));
            end
        end
        $display("saturation pivots skipped %0d of 5", model.count[2]);

        // The saturated covariance then sets the weights of normal traffic
        group_mode[77] = MODE_NORMAL;
        group_chan[77] = normal;
        write_channel(77, normal);
        set_ctrl(1, 1, 64);
        for (int s = 0; s < 2; s++) begin
            push_group(76);
            push_group(77);
            settle();
            check_weights(77);
        end
        check_registers();
    endtask

    // ========================================================================
    // Run: reset_core
    // ========================================================================
    // A read that waits for the core when the reset comes: either outcome,
    // but it must end
    task automatic apb_waiting_at_reset();
        logic [31:0] value;
        logic [31:0] expected;
        bit          err;
        expected = model.shadow;
        apb_access(1'b0, CTRL, 32'd0, value, err);
        if (!err) begin
            expect_equal("CTRL read as the reset came", value, expected);
        end
    endtask

    task automatic apb_during_reset();
        logic [31:0] value;
        bit          err;
        apb_access(1'b0, ID, 32'd0, value, err);
        if (!err) begin
            fail("ID read with rst_n held low ended without PSLVERR");
        end
        apb_access(1'b1, CTRL, 32'h0000_0071, value, err);
        if (!err) begin
            fail("CTRL write with rst_n held low ended without PSLVERR");
        end
    endtask

    // Reads of ID from the moment the core is ready; the first may still
    // see the old level of the crossing
    task automatic apb_after_ready();
        logic [31:0] value;
        bit          err;
        int          tries;
        while (!fft_tready) @(posedge clk);
        tries = 0;
        do begin
            apb_access(1'b0, ID, 32'd0, value, err);
            tries++;
            if (!err) begin
                expect_equal("ID after reset", value, ID_VALUE);
            end
        end while (err && tries < 8);
        if (err) begin
            fail("APB still refused 8 transfers after the core became ready");
        end
        $display("APB served its transfer number %0d after the core became ready", tries);
    endtask

    task automatic check_after_reset();
        logic [31:0] value;
        reg_read(CTRL, value);
        expect_equal("CTRL after core reset", value, 0);
        reg_read(STATUS, value);
        expect_equal("STATUS after core reset", value, 32'h3);
        reg_write(STATUS, 32'h2);
        reg_check(STATUS, "STATUS after clearing CORE_RESET");
        if (first_accept_edge != ready_edge) begin
            fail($sformatf("first tone after reset accepted at edge %0d, fft_tready rose at %0d",
                           first_accept_edge, ready_edge));
        end
    endtask

    task automatic run_reset_core();
        chan_t value;
        power_up();
        value = random_chan(3000, 900, 150);
        program_channels(0, 63, value);
        set_ctrl(1, 2, 1);
        push_groups(0, 63, 0, 3);
        settle();

        // Reset in mid-burst, decisions owed and delivered inside the sweep
        push_groups(0, 63, 0, 0);
        wait_outputs(64 * 32 + 900);
        dec_hold = 1;
        fork
            apb_waiting_at_reset();
        join_none
        #5;
        assert_core_reset();
        #60;
        apb_during_reset();
        wait_cycles(200);
        release_core_reset();
        wait_cycles(40);
        dec_hold = 0;
        apb_after_ready();
        wait_cycles(20);
        check_after_reset();
        settle();
        check_registers();

        // Reset with ADAPT_EN set, in the gap before a symbol that starts at tone 0
        program_channels(0, 63, value);
        set_ctrl(1, 1, 30);
        for (int s = 0; s < 2; s++) begin
            push_groups(0, 63, 0, 2);
            settle();
        end
        check_weights(0);
        if (model.wt[0] == PASS_WORD) begin
            fail("group 0 never adapted before the reset");
        end
        // Tones queued before the reset takes effect would be accepted and lost
        assert_core_reset();
        wait_cycles(6);
        push_groups(0, 3, 0, 0);
        wait_cycles(12);
        release_core_reset();
        check_pass_through = 1;
        wait_live();
        wait_cycles(20);
        check_after_reset();
        drain();
        check_pass_through = 0;
        expect_equal("tones checked for pass-through", pass_through_checked, 128);
        check_weights(0);
        check_registers();

        // Adaptation resumes after the channels are written again
        program_channels(0, 63, value);
        set_ctrl(1, 1, 30);
        for (int s = 0; s < 2; s++) begin
            push_groups(0, 63, 0, 5);
            settle();
        end
        check_weights(5);
        check_registers();

        // A reset that holds rst_n low at a single edge, in mid-burst. The
        // tones accepted after rst_n falls are in the pipeline when the reset
        // acts and must never reach the FEQ.
        push_groups(0, 7, 0, 0);
        wait_outputs(out_count + 100);
        dec_hold = 1;
        unmodelled_tones = 0;
        assert_core_reset();
        release_core_reset();
        wait_cycles(40);
        dec_hold = 0;
        if (unmodelled_tones == 0) begin
            fail("no tone was accepted between rst_n falling and the reset acting");
        end
        wait_live();
        wait_cycles(20);
        check_after_reset();
        settle();
        check_registers();

        // The accumulator starts empty after a reset. Group 6 closes in the
        // first symbol after one reset and is the first group after the
        // next, so sums kept over the reset would change its weights.
        for (int k = 0; k < 2; k++) begin
            assert_core_reset();
            wait_cycles(6);
            release_core_reset();
            wait_live();
            program_channels(6, 6, value);
            set_ctrl(1, 1, 30);
            push_group(6);
            settle();
            check_weights(6);
        end
        check_registers();
    endtask

    // ========================================================================
    // Run: reset_apb
    // ========================================================================
    // A write cut off in its access phase by an APB reset. The task returns
    // at the first pclk edge after the reset.
    task automatic apb_abandoned(logic [11:0] address, logic [31:0] value, int reset_cycles);
        fork
            begin
                logic [31:0] rdata;
                bit          err;
                apb_access(1'b1, address, value, rdata, err, 1'b1);
            end
        join_none
        @(posedge pclk);
        @(posedge pclk);
        #0.5;
        presetn = 1'b0;
        repeat (reset_cycles) @(posedge pclk);
        #0.5;
        presetn = 1'b1;
        @(posedge pclk);
    endtask

    task automatic run_reset_apb();
        chan_t       value;
        logic [31:0] rdata;
        logic [31:0] previous;
        bit          err;
        power_up();
        value = random_chan(3000, 900, 150);
        program_channels(0, 127, value);
        set_ctrl(1, 3, 50);
        push_groups(0, 127, 0, 4);
        wait_cycles(1500);

        // A CTRL write of the value it holds, abandoned in its access phase
        apb_abandoned(CTRL, model.shadow, 6);
        reg_check(ID, "ID in the first transfer after the APB reset");
        reg_check(CTRL, "CTRL after the APB reset");

        // A staging write abandoned: the word is old or new
        reg_write(CH_DATA0 + 12'd4, 32'h1111_2222);
        previous = 32'h1111_2222;
        apb_abandoned(CH_DATA0 + 12'd4, 32'h3333_4444, 3);
        reg_read(CH_DATA0 + 12'd4, rdata);
        if (rdata != previous && rdata != 32'h3333_4444) begin
            fail($sformatf("staging word after an abandoned write reads 0x%08h", rdata));
        end

        // The core kept running through both
        settle();
        push_groups(0, 127, 0, 4);
        settle();
        check_registers();
        check_weights(3);
        check_weights(100);
        channel_write_abandoned();
        setups_in_reset();
    endtask

    // Single-tone runs of odd groups keep bank 1 of the channel memory busy
    // with the residual's reads until one idle cycle late in the tones. A
    // channel write of group 1 waits there when an APB reset abandons it, so
    // the staging reads and the staging write right after the reset find the
    // crossing still open. The reads must end in the first access cycle with
    // the staged words. The write must wait for the core's answer and end
    // normally, and group 1 must hold the words staged before the reset.
    task automatic channel_write_abandoned();
        localparam int LATENCY = 40;
        localparam int IDLE_AT = 500;
        localparam int TONES = 700;
        chan_t       value;
        logic [31:0] rdata;
        bit          err;
        longint      first_edge;
        int          g;
        set_ctrl(0, 3, 50);
        lat_min = LATENCY;
        lat_max = LATENCY;
        value = random_chan(2500, 1200, 400);
        stage_channel(value);
        g = 3;
        for (int k = 0; k < TONES; k++) begin
            if (k == IDLE_AT) begin
                push_idle(1);
            end
            stim_q.push_back(make_tone(g, 31));
            g = (g == 511) ? 3 : g + 2;
        end
        first_edge = edge_count;
        wait_cycles(LATENCY + 40);

        apb_abandoned(CH_CMD, 32'd1, 3);
        for (int k = 0; k < 3; k++) begin
            apb_access(1'b0, CH_DATA0 + 12'(4 * k), 32'd0, rdata, err);
            if (err || apb_wait_cycles != 0) begin
                fail($sformatf("staging read %0d with the crossing open: PSLVERR %0b after %0d wait cycles",
                               k, err, apb_wait_cycles));
            end
            expect_equal($sformatf("staging word %0d with the crossing open", k), rdata, value[32 * k +: 32]);
        end
        if (apb_done_edge >= first_edge + IDLE_AT) begin
            fail("the staging reads ended after the channel memory was free");
        end
        apb_access(1'b1, CH_DATA0, 32'h5A5A_A5A5, rdata, err);
        if (err) begin
            fail("staging write after the abandoned channel write ended with PSLVERR");
        end
        if (apb_done_edge < first_edge + IDLE_AT) begin
            fail($sformatf("staging write ended at edge %0d, before the channel memory was free", apb_done_edge));
        end
        model.channel_write(1, value, edge_count);
        group_chan[1] = value;
        drain();
        check_channel(1);
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Setup phases while the bridge is cleared
    // ------------------------------------------------------------------------
    localparam logic [31:0] WINDOW_CTRL  = 32'h03E8_0021;
    localparam logic [31:0] WINDOW_WRITE = 32'h5A5A_0071;
    localparam chan_t       WINDOW_STAGE = {32'h2468_ACE0, 32'h1357_9BDF, 32'h0246_8ACE};
    localparam int          WINDOW_HOLD  = 4;

    localparam int FOLLOW_NONE  = 0;
    localparam int FOLLOW_READ  = 1;
    localparam int FOLLOW_STAGE = 2;

    // presetn is sampled low at edge n and high again at r = n + 4, so the
    // bridge is cleared at edges n + 2 to r + 1. One write setup phase is
    // driven for edge n + offset alone. The follow-up transfer is set up at
    // edge r + 2, where psel is otherwise low.
    task automatic setup_in_reset(int offset, logic [11:0] address, logic [31:0] wdata, int follow);
        logic [31:0] rdata;
        bit          err;
        string       label;
        label = $sformatf("write setup to 0x%03h at edge n + %0d of an APB reset", address, offset);
        reg_write(CTRL, WINDOW_CTRL);
        stage_channel(WINDOW_STAGE);

        @(posedge pclk);
        #0.5;
        presetn = 1'b0;
        for (int k = 1; k <= WINDOW_HOLD + 1; k++) begin
            @(posedge pclk);
            #0.5;
            presetn = (k >= WINDOW_HOLD) ? 1'b1 : 1'b0;
            apb_psel = (k == offset) ? 1'b1 : 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b1;
            apb_paddr = address;
            apb_pwdata = wdata;
        end

        case (follow)
            FOLLOW_READ: begin
                apb_access(1'b0, ID, 32'd0, rdata, err);
                if (err || rdata != ID_VALUE) begin
                    fail($sformatf("ID read at edge r + 2 after a %s: PSLVERR %0b, 0x%08h", label, err, rdata));
                end
                if (apb_wait_cycles != 3) begin
                    fail($sformatf("ID read at edge r + 2 after a %s ended in access cycle %0d, not 4",
                                   label, apb_wait_cycles + 1));
                end
            end
            FOLLOW_STAGE: begin
                apb_access(1'b1, CH_DATA0, 32'h0F0F_1234, rdata, err);
                if (err || apb_wait_cycles != 0) begin
                    fail($sformatf("CH_DATA0 write at edge r + 2 after a %s: PSLVERR %0b in access cycle %0d, not 1",
                                   label, err, apb_wait_cycles + 1));
                end
                staged[31:0] = 32'h0F0F_1234;
            end
            default: begin
                @(posedge pclk);
                #0.5;
                apb_psel = 1'b0;
            end
        endcase

        reg_read(CTRL, rdata);
        expect_equal($sformatf("CTRL after a %s", label), rdata, WINDOW_CTRL);
        for (int k = 0; k < 3; k++) begin
            reg_read(CH_DATA0 + 12'(4 * k), rdata);
            expect_equal($sformatf("staging word %0d after a %s", k, label), rdata, staged[32 * k +: 32]);
        end
    endtask

    task automatic setups_in_reset();
        logic [31:0] rdata;
        reg_write(CTRL, WINDOW_CTRL);
        reg_read(CTRL, rdata);
        expect_equal("CTRL before the APB resets", rdata, WINDOW_CTRL);

        for (int offset = 2; offset <= WINDOW_HOLD + 1; offset++) begin
            setup_in_reset(offset, CTRL, WINDOW_WRITE, FOLLOW_NONE);
            setup_in_reset(offset, CTRL, WINDOW_WRITE, FOLLOW_READ);
            setup_in_reset(offset, CTRL, WINDOW_WRITE, FOLLOW_STAGE);
            for (int k = 0; k < 3; k++) begin
                setup_in_reset(offset, CH_DATA0 + 12'(4 * k), WINDOW_WRITE, FOLLOW_NONE);
            end
        end
        check_registers();
    endtask

    // ========================================================================
    // Run: apb
    // ========================================================================
    task automatic run_apb();
        logic [31:0] value;
        logic [31:0] previous;
        bit          err;
        chan_t       first;
        chan_t       second;
        logic [11:0] unmapped [6];
        longint      base;
        power_up();

        // Reset values
        reg_check(ID, "ID");
        reg_check(CONFIG, "CONFIG");
        reg_check(CTRL, "CTRL");
        reg_check(STATUS, "STATUS");
        for (int k = 0; k < 5; k++) begin
            reg_check(MISSING_CNT + 12'(4 * k), "counter reset value");
        end
        for (int k = 0; k < 4; k++) begin
            reg_read(WT_DATA0 + 12'(4 * k), value);
            expect_equal("WT_DATA reset value", value, 0);
        end

        // Read and write
        reg_write(CTRL, 32'hFFFF_FFFF);
        reg_check(CTRL, "CTRL with every bit written");
        reg_write(CTRL, 32'h1234_0050);
        reg_check(CTRL, "CTRL");
        reg_write(CTRL, 32'd0);
        apb_access(1'b1, ID, 32'hFFFF_FFFF, value, err);
        apb_access(1'b1, CONFIG, 32'hFFFF_FFFF, value, err);
        reg_check(ID, "ID after a write");
        reg_check(CONFIG, "CONFIG after a write");
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_check(STATUS, "STATUS after clearing every bit");
        for (int k = 0; k < 3; k++) begin
            reg_write(CH_DATA0 + 12'(4 * k), 32'hA5A5_0000 | 32'(k));
            reg_read(CH_DATA0 + 12'(4 * k), value);
            expect_equal("staged channel word", value, 32'hA5A5_0000 | 32'(k));
        end

        // Unmapped addresses
        unmapped = '{12'h024, 12'h03C, 12'h050, 12'h05C, 12'h074, 12'hFFC};
        foreach (unmapped[k]) begin
            apb_access(1'b0, unmapped[k], 32'd0, value, err);
            if (!err) fail($sformatf("read of unmapped 0x%03h without PSLVERR", unmapped[k]));
            expect_equal("unmapped read data", value, 0);
            apb_access(1'b1, unmapped[k], 32'hFFFF_FFFF, value, err);
            if (!err) fail($sformatf("write of unmapped 0x%03h without PSLVERR", unmapped[k]));
        end
        check_registers();

        // Swept memories and the channel read-back
        check_weights(0);
        check_weights(511);
        check_channel(300);
        first = random_chan(3000, 900, 150);
        second = random_chan(2000, 1500, 300);
        program_channels(0, 31, first);
        check_channel(17);

        // Counters: make some misses and drops, then clear them by writes
        set_ctrl(1, 0, 200);
        fault_kind[out_count + 40] = FAULT_LOSE;
        fault_kind[out_count + 41] = FAULT_LOSE;
        fault_kind[out_count + 90] = FAULT_EXTRA;
        fault_arg[out_count + 90] = 9;
        push_groups(0, 31, 0, 3);
        settle();
        check_registers();
        reg_write(MISSING_CNT, 32'd0);
        reg_write(DROPPED_CNT, 32'd5);
        check_registers();
        reg_write(STATUS, 32'h0000_000C);
        check_registers();

        // CTRL changes at symbol edges: adaptation off, then other settings
        set_ctrl(0, 0, 200);
        push_groups(0, 31, 0, 3);
        settle();
        check_weights(4);
        set_ctrl(1, 5, 7);
        push_groups(0, 31, 0, 3);
        wait_cycles(200);
        set_ctrl(1, 2, 900);
        settle();
        push_groups(0, 31, 0, 3);
        settle();
        check_weights(4);
        check_weights(5);

        // Channel written in the idle window of group 9
        write_channel(9, second);
        group_chan[9] = second;
        push_groups(0, 31, 0, 3);
        settle();
        check_weights(9);
        check_channel(9);

        // Busy window of group 12: the commit lands after its residual read
        base = out_count;
        push_groups(0, 31, 0, 3);
        wait_outputs(base + 12 * 32 + 5);
        wait_cycles(lat_max + 2);
        commit_channel(12);
        group_chan[12] = second;
        settle();
        check_weights(12);
        check_channel(12);
        push_groups(0, 31, 0, 3);

        // Weight reads during traffic
        for (int k = 0; k < 6; k++) begin
            check_weights(k * 5);
        end
        settle();
        check_registers();
        check_weights(12);
        firmware_behind_traffic(second);
        weight_reads_behind_traffic();
    endtask

    // Single-tone runs of odd groups keep bank 1 of the weight memory busy
    // with the weight unit's reads and, a decision latency later, bank 1 of
    // the channel memory with the residual's reads. Firmware waits for free
    // cycles in both. Two idle cycles in the tones open one free cycle in
    // each bank: the channel write of group 1 takes the first free channel
    // cycle, and the weight read of group 5 that follows it must still end
    // with WT_DATA holding group 5's word, not the word of the read before.
    task automatic firmware_behind_traffic(chan_t value);
        localparam int LATENCY = 90;
        localparam int FIRST_IDLE = 150;
        localparam int SECOND_IDLE = 230;
        localparam int TONES = 520;
        int g;
        set_ctrl(0, 0, 0);
        lat_min = LATENCY;
        lat_max = LATENCY;
        check_weights(4);
        if (model.wt[4] == model.wt[5]) begin
            fail("groups 4 and 5 hold the same weights, so a stale WT_DATA would pass");
        end
        stage_channel(value);
        g = 3;
        for (int k = 0; k < TONES; k++) begin
            if (k == FIRST_IDLE || k == SECOND_IDLE) begin
                push_idle(1);
            end
            stim_q.push_back(make_tone(g, 31));
            g = (g == 511) ? 3 : g + 2;
        end

        // The residual's reads begin a tone path and a decision latency
        // after the first tone
        wait_cycles(LATENCY + 20);
        commit_channel(1);
        group_chan[1] = value;
        check_weights(5);
        drain();
        check_channel(1);
        settle();
        check_registers();
    endtask

    // Weight reads of odd groups, one after another, while single-tone runs
    // leave bank 1 of the weight memory one free cycle in every 250. Each
    // read waits for a free cycle and must end with its own group's word,
    // which differs from the word of the read before.
    task automatic weight_reads_behind_traffic();
        localparam int SPACING = 250;
        localparam int TONES = 1500;
        int groups [5];
        int g;
        groups = '{5, 7, 11, 13, 15};
        for (int k = 1; k < 5; k++) begin
            if (model.wt[groups[k]] == model.wt[groups[k - 1]]) begin
                fail($sformatf("groups %0d and %0d hold the same weights", groups[k - 1], groups[k]));
            end
        end
        g = 33;
        for (int k = 0; k < TONES; k++) begin
            if (k % SPACING == SPACING - 1) begin
                push_idle(1);
            end
            stim_q.push_back(make_tone(g, 31));
            g = (g == 511) ? 33 : g + 2;
        end
        wait_cycles(20);
        foreach (groups[k]) begin
            check_weights(groups[k]);
        end
        if (stim_q.size() == 0) begin
            fail("the tones ended before the last weight read");
        end
        drain();
        check_registers();
    endtask

    // ========================================================================
    // Run: errors
    // ========================================================================
    task automatic show_counts();
        $display("edge %0d: missing %0d, dropped %0d, stale %0d", edge_count, model.count[0], model.count[1],
                 model.count[3]);
    endtask

    task automatic lose_run(longint first, int count);
        for (int k = 0; k < count; k++) begin
            fault_kind[first + k] = FAULT_LOSE;
        end
    endtask

    task automatic run_errors();
        chan_t  value;
        longint base;
        power_up();
        value = random_chan(3000, 900, 150);
        program_channels(0, 127, value);
        set_ctrl(1, 2, 100);
        lat_min = 30;
        lat_max = 30;

        // Bursts of four groups with idle cycles between them, so that the
        // decision queue drains before the next fault
        base = out_count;
        lose_run(base + 40, 2);
        lose_run(base + 80, 7);
        lose_run(base + 128 + 40, 8);
        lose_run(base + 256 + 40, 20);
        base = base + 384;
        fault_kind[base + 10] = FAULT_EXTRA;
        fault_arg[base + 10] = 5;
        fault_kind[base + 30] = FAULT_EXTRA;
        fault_arg[base + 30] = 0;
        fault_kind[base + 50] = FAULT_INDEX;
        fault_arg[base + 50] = 1;
        fault_kind[base + 70] = FAULT_INDEX;
        fault_arg[base + 70] = -3;
        fault_kind[base + 90] = FAULT_INDEX;
        fault_arg[base + 90] = 8192;
        fault_kind[base + 110] = FAULT_LATE;
        fault_arg[base + 110] = 116;
        for (int b = 0; b < 4; b++) begin
            push_groups(4 * b, 4 * b + 3, 0, 0);
            push_idle(200);
        end

        // The last decision of a group accepted 125 and 126 cycles after
        // its tone: the first is matched, the second finds it timed out
        base = base + 128;
        fault_kind[base + 31] = FAULT_LATE;
        fault_arg[base + 31] = 117;
        fault_kind[base + 63] = FAULT_LATE;
        fault_arg[base + 63] = 118;
        push_group(32);
        push_idle(200);
        push_group(33);
        push_idle(200);
        settle();
        check_registers();
        show_counts();

        // 112 lost in a burst
        base = out_count;
        lose_run(base + 100, 112);
        push_groups(16, 31, 0, 0);
        settle();
        check_registers();
        show_counts();

        // A group with every decision lost is not merged; a stalled slicer
        // lets a group time out and its late decisions are dropped
        base = out_count;
        lose_run(base, 32);
        for (int k = 64; k < 96; k++) begin
            fault_kind[base + k] = FAULT_LATE;
            fault_arg[base + k] = 140;
        end
        push_group(40);
        push_idle(200);
        push_group(41);
        push_idle(200);
        push_group(42);
        push_idle(300);
        push_group(43);
        settle();
        check_registers();
        show_counts();
        check_weights(40);
        check_weights(41);
        check_weights(42);

        // A decision with no tone at all
        dec_sched.push_back('{edge_count + 5, 14'd1234, 24'h123456});
        last_due = edge_count + 5;
        settle();
        check_registers();
        show_counts();

        // Core reset in mid-burst, owed decisions delivered after the sweep
        base = out_count;
        push_groups(0, 31, 0, 0);
        wait_outputs(base + 600);
        dec_hold = 1;
        assert_core_reset();
        wait_cycles(20);
        release_core_reset();
        wait_live();
        wait_cycles(3);
        dec_hold = 0;
        settle();
        check_registers();
        show_counts();

        // Recurrence broken: the second run of group 7 starts before the
        // first has closed, so its weights are two symbols old
        program_channels(7, 7, value);
        set_ctrl(1, 2, 100);
        lat_min = 60;
        lat_max = 60;
        push_group(7);
        settle();
        push_group(7);
        settle();
        push_group(7);
        push_idle(4);
        push_group(7);
        settle();
        check_registers();
        show_counts();
        check_weights(7);
        if (model.count[3] == 0) begin
            fail("the broken recurrence did not make a stale read in the model");
        end
        losses_before_jumps();
    endtask

    // ------------------------------------------------------------------------
    // Lost decisions before an index jump
    // ------------------------------------------------------------------------
    // The last decisions of one group are lost, and the next group follows
    // at once with an index that lies behind or more than 8,191 ahead. Each
    // lost decision costs only its own entry, and every later decision is
    // matched.
    localparam int JUMP_LATENCY = 10;

    task automatic loss_before_jump(int from_group, int to_group, int groups, int lost);
        logic [31:0] value;
        longint      diagonal [512];
        string       label;
        label = $sformatf("%0d lost before the jump from group %0d to %0d", lost, from_group, to_group);
        clear_counters();
        lat_min = JUMP_LATENCY;
        lat_max = JUMP_LATENCY;
        lose_run(out_count + 32 - lost, lost);
        for (int g = to_group; g < to_group + groups; g++) begin
            diagonal[g] = model.cov[g][0];
        end
        push_group(from_group);
        push_groups(to_group, to_group + groups - 1, 0, 0);
        settle();
        reg_read(MISSING_CNT, value);
        expect_equal($sformatf("MISSING_CNT, %s", label), value, lost);
        reg_read(DROPPED_CNT, value);
        expect_equal($sformatf("DROPPED_CNT, %s", label), value, 0);
        check_registers();
        for (int g = to_group; g < to_group + groups; g++) begin
            if (model.cov[g][0] == diagonal[g]) begin
                fail($sformatf("group %0d was not merged, %s", g, label));
            end
            check_weights(g);
        end
    endtask

    task automatic losses_before_jumps();
        chan_t value;
        value = random_chan(3000, 900, 150);
        program_channels(300, 310, value);
        set_ctrl(1, 2, 100);

        // One lost decision before a new symbol, before a jump ahead in the
        // same symbol and before an unbroken run of 16 groups
        loss_before_jump(5, 2, 1, 1);
        loss_before_jump(5, 300, 1, 1);
        loss_before_jump(20, 0, 16, 1);

        // Two to seven lost, behind and ahead
        for (int lost = 2; lost <= 7; lost++) begin
            loss_before_jump(40 + lost, 10 + lost, 2, lost);
            loss_before_jump(20 + lost, 300 + lost, 1, lost);
        end
    endtask

    // ========================================================================
    // Run: solver
    // ========================================================================
    task automatic run_solver();
        chan_t  value;
        cplx_t  zero;
        real    corr;
        int     groups [$];
        power_up();
        zero = cx(0, 0);
        value = random_chan(3000, 900, 150);

        // Even channel parts keep y = h d / 2048 exact for the zero residual
        group_mode[10] = MODE_ZERO;
        group_chan[10] = value & {6{16'hFFFE}};
        group_mode[11] = MODE_SMALL;
        group_chan[11] = value;
        group_mode[12] = MODE_QUIET;
        group_chan[12] = make_chan(chan_part(value, 0), chan_part(value, 1), zero);
        group_mode[13] = MODE_SINGULAR;
        group_chan[13] = make_chan(chan_part(value, 0), chan_part(value, 0), chan_part(value, 2));
        group_mode[14] = MODE_NORMAL;
        group_chan[14] = '0;
        group_mode[15] = MODE_SINGLE;
        group_chan[15] = value & {6{16'hFFFE}};
        group_mode[16] = MODE_BIG0;
        group_chan[16] = make_chan(cx(-32768, -32768), cx(1000, 200), cx(-300, 500));
        group_mode[18] = MODE_PATTERN;
        pattern = '{PAT_CORNER_LOW, PAT_AXIS_LOW, PAT_AXIS_LOW};
        group_chan[18] = make_chan(pattern_chan(pattern[0]), pattern_chan(pattern[1]), pattern_chan(pattern[2]));
        group_mode[17] = MODE_NO_PORT0;
        group_chan[17] = value;
        for (int g = 20; g < 28; g++) begin
            group_mode[g] = MODE_NORMAL;
            group_chan[g] = make_chan(cx(3000, 0), cx(0, 3000), zero);
        end
        for (int g = 10; g < 28; g++) begin
            if (g < 19 || g >= 20) begin
                write_channel(g, group_chan[g]);
                groups.push_back(g);
            end
        end

        // LOAD = 0, lambda 8: zero, small, quiet and singular covariances skip
        set_ctrl(1, 7, 0);
        for (int s = 0; s < 2; s++) begin
            foreach (groups[k]) push_group(groups[k]);
            settle();
        end
        check_registers();
        foreach (groups[k]) check_weights(groups[k]);

        // A diagonal load lets the same groups solve
        set_ctrl(1, 7, 100);
        for (int s = 0; s < 2; s++) begin
            foreach (groups[k]) push_group(groups[k]);
            settle();
        end
        check_registers();
        foreach (groups[k]) check_weights(groups[k]);

        // Seed table ends: the largest load against a covariance of 1
        // Each setting runs two symbols, so that one lane solves every group
        set_ctrl(1, 0, 65535);
        for (int s = 0; s < 2; s++) begin
            foreach (groups[k]) push_group(groups[k]);
            settle();
        end
        foreach (groups[k]) check_weights(groups[k]);

        // A load of 1 against a full-scale port 0 gives pivots of 1
        set_ctrl(1, 0, 1);
        for (int s = 0; s < 2; s++) begin
            foreach (groups[k]) push_group(groups[k]);
            settle();
        end
        foreach (groups[k]) check_weights(groups[k]);
        check_registers();

        // A load of 29 * 2**10 on the zero covariance of group 10 makes every
        // pivot 29 * 2**18, where q * u of the Newton step ends exactly on a
        // rounding half. A channel near full scale carries a change of 1 in c
        // through to every weight part.
        group_chan[10] = make_chan(cx(16380, -16376), cx(-16372, 16368), cx(16364, -16360));
        write_channel(10, group_chan[10]);
        set_ctrl(1, 0, 29696);
        for (int s = 0; s < 2; s++) begin
            push_group(10);
            settle();
        end
        check_weights(10);

        // Complex channel (1, j, 0): after adaptation the output follows d
        set_ctrl(1, 1, 8);
        for (int s = 0; s < 4; s++) begin
            if (s == 3) begin
                corr_on = 1;
                corr_first_group = 20;
                corr_last_group = 27;
            end
            push_groups(20, 27, 0, 6);
            settle();
        end
        corr_on = 0;
        corr = $sqrt(corr_zd_re * corr_zd_re + corr_zd_im * corr_zd_im) / $sqrt(corr_zz * corr_dd + 1.0);
        $display("output to decision correlation %0.4f", corr);
        if (corr < 0.9) begin
            fail($sformatf("output correlates with d at only %0.3f", corr));
        end
        check_registers();
        for (int g = 20; g < 28; g++) begin
            check_weights(g);
        end

        solves_behind_weight_reads();

        // The run must reach the cases it names
        for (int k = 0; k < 4; k++) begin
            if (rfc_solver_stats::skips[k] == 0) begin
                fail($sformatf("no solve skipped at step %0d", k));
            end
        end
        if (rfc_solver_stats::seed_hits[0] == 0 || rfc_solver_stats::seed_hits[63] == 0
            || rfc_solver_stats::seed_hits[31] == 0 || rfc_solver_stats::seed_hits[32] == 0) begin
            fail($sformatf("the seed table ends were not all reached: %0d %0d %0d %0d",
                           rfc_solver_stats::seed_hits[0], rfc_solver_stats::seed_hits[31],
                           rfc_solver_stats::seed_hits[32], rfc_solver_stats::seed_hits[63]));
        end
        $display("skips %0d %0d %0d %0d, exponent clamps low %0d high %0d", rfc_solver_stats::skips[0],
                 rfc_solver_stats::skips[1], rfc_solver_stats::skips[2], rfc_solver_stats::skips[3],
                 rfc_solver_stats::exponent_low, rfc_solver_stats::exponent_high);
    endtask

    // Single-tone runs of one group parity, a new group every cycle, keep
    // that bank of the weight memory busy with the weight unit's reads for
    // 256 cycles. Each run closes at its only tone, and the merge takes a sum
    // at most every 8 cycles, so the lane's weight write waits for the bank
    // while the next solve runs on to its own write. A decision comes late
    // every 20 tones, and the gap this leaves in the retired entries frees
    // the channel bank for the lane's reads. Every group solved must end
    // with its own weights.
    task automatic solves_behind_weight_reads();
        localparam int LATENCY = 20;
        localparam int GAP_EVERY = 20;
        localparam int GAP = 4;
        chan_t  value;
        int     parity;
        int     late;
        int     solved;
        longint base;
        longint start_edge;
        value = random_chan(3000, 900, 150);

        // The runs start a symbol, and with one lane only the groups of its
        // parity are solved
        parity = (model.sym + 1) & 1;
        stage_channel(value);
        for (int g = parity; g < 512; g += 2) begin
            group_mode[g] = MODE_NORMAL;
            group_chan[g] = value;
            commit_channel(g);
        end
        set_ctrl(1, 0, 100);

        // Decision gaps of 4 cycles
        lat_min = LATENCY;
        lat_max = LATENCY;
        base = out_count;
        late = LATENCY;
        for (int k = GAP_EVERY; k < 256; k += GAP_EVERY) begin
            late += GAP;
            fault_kind[base + k] = FAULT_LATE;
            fault_arg[base + k] = late;
        end

        start_edge = edge_count;
        for (int g = parity; g < 512; g += 2) begin
            stim_q.push_back(make_tone(g, 31));
        end
        settle();
        if ((model.sym & 1) != parity) begin
            fail("the single-tone runs did not start a symbol of their own parity");
        end

        solved = 0;
        for (int g = parity; g < 512; g += 2) begin
            if (model.solve_edge[g] > start_edge) begin
                check_weights(g);
                solved++;
            end
        end
        $display("%0d groups solved behind the weight reads", solved);
        if (solved < 8) begin
            fail($sformatf("only %0d groups were solved behind the weight reads", solved));
        end
        check_registers();
    endtask

    // ========================================================================
    // Run: lane_writes
    // ========================================================================
    // Firmware's channel h = (8192, 4096j, -2048 + 2048j) on even groups of
    // weight bank 0, one symbol of them with no idle cycle. The last group's
    // ports are exact, so its residual and covariance stay 0 and its solve
    // skips while the lanes' writes wait behind the single-tone runs that
    // follow. The runs leave out the solved groups, whose weights the tones
    // must not read within 4,608 cycles of their solve.
    localparam int LANE_RUNS  = 1500;
    localparam int LANE_NOISE = 200;

    function automatic slot_t uniform_tone(int g, int t, int noise);
        slot_t  slot;
        cplx_t  d;
        cplx_t  hd;
        int     noise_re;
        int     noise_im;
        longint re;
        longint im;
        slot.valid = 1'b1;
        slot.index = 14'(g * 32 + t);
        slot.d = qam();
        d = field(128'(slot.d), 0, 12);
        for (int k = 0; k < 3; k++) begin
            hd = cmul(chan_part(group_chan[g], k), d);
            noise_re = rng.range(-noise, noise);
            noise_im = rng.range(-noise, noise);
            re = rnd(hd.re, 11) + noise_re;
            im = rnd(hd.im, 11) + noise_im;
            slot.ports[28 * k +: 28] = port_value(re, im);
        end
        return slot;
    endfunction

    task automatic run_lane_writes();
        chan_t       value;
        logic [31:0] count;
        int          last;
        int          g;
        longint      base;
        power_up();

        // Three lanes need twelve groups and later decisions to hold every
        // lane's write
        last = (model.lanes == 3) ? 22 : 8;
        lat_min = (model.lanes == 3) ? 30 : 20;
        lat_max = lat_min;
        value = make_chan(cx(8192, 0), cx(0, 4096), cx(-2048, 2048));
        stage_channel(value);
        for (int group = 0; group <= last; group += 2) begin
            group_chan[group] = value;
            commit_channel(group);
        end
        set_ctrl(1, 2, 0);
        clear_counters();
        wait_cycles(50);

        // One symbol, then single-tone runs with no decisions
        base = out_count;
        for (int group = 0; group <= last; group += 2) begin
            for (int t = 0; t < 32; t++) begin
                stim_q.push_back(uniform_tone(group, t, (group == last) ? 0 : LANE_NOISE));
            end
        end
        base += 32 * (last / 2 + 1);
        g = last + 2;
        for (int k = 0; k < LANE_RUNS; k++) begin
            fault_kind[base + k] = FAULT_LOSE;
            stim_q.push_back(uniform_tone(g, 5, LANE_NOISE));
            g = (g == 510) ? last + 2 : g + 2;
        end
        settle();

        // The skipped group keeps the pass-through word, every other its own solve
        if (model.wt[last] != PASS_WORD) begin
            fail($sformatf("the model solved group %0d, whose covariance must stay 0", last));
        end
        for (int group = 0; group <= last; group += 2) begin
            check_weights(group);
        end
        reg_read(PIVOT_CNT, count);
        expect_equal("PIVOT_CNT after the skipped solve", count, 1);
        check_registers();
    endtask

    // ========================================================================
    // Run: counters
    // ========================================================================
    // A read counts as stale only with ADAPT_EN set in its own symbol and in
    // every symbol the age limit looks back over. Symbols 0 to 3 run with
    // ADAPT_EN 1, 1, 0, 1, so group 0 is read in symbol 3 with weights of
    // symbol 0 or 1 while adaptation was off in symbol 2. ADAPT_EN is cleared
    // again between groups 0 and 1 of symbol 3, which must still merge and
    // solve group 1 with the setting copied at the symbol's first tone.
    task automatic stale_after_pause();
        int     adapt [4];
        int     tag;
        int     limit;
        longint base;
        adapt = '{1, 1, 0, 1};
        for (int s = 0; s < 4; s++) begin
            set_ctrl(adapt[s] != 0, 1, 100);
            if (s == 3) begin
                tag = int'(model.wt[0][102:101]);
                limit = (model.lanes == 1) ? 2 : 1;
                if (((3 - tag) & 3) <= limit) begin
                    fail($sformatf("group 0 has tag %0d, so its read in symbol 3 is young enough anyway", tag));
                end
            end
            base = out_count;
            push_group(0);
            if (s == 3) begin
                push_idle(300);
                push_group(1);
                wait_outputs(base + 32);
                set_ctrl(0, 1, 100);
                if (stim_q.size() < 32) begin
                    fail("the CTRL write inside symbol 3 ended after group 1 had started");
                end
            end else begin
                push_group(1);
            end
            settle();
        end
        expect_equal("symbol count of the model", model.sym, 3);
        expect_equal("tag of group 1 in the model", model.wt[1][102:101], 3);
        check_weights(1);
        check_registers();
    endtask

    // Single-tone groups close at their tone 31. Each even group comes 8
    // cycles after the one before and is merged, and the odd group 1 to 7
    // cycles behind it arrives too soon and is dropped. The 256 merges of one symbol
    // also outrun the lanes and fill the solver queue, and a late sum can
    // meet a full queue in one cycle. The lanes' speed sets how many merges
    // find the queue full, so the count is held between the late sums alone
    // and the late sums plus every queued merge.
    task automatic overrun_burst();
        logic [31:0] first;
        logic [31:0] again;
        longint      low;
        longint      high;
        int          queued_before;
        int          lag;
        set_ctrl(1, 0, 1000);
        clear_counters();
        queued_before = model.queued;
        for (int k = 0; k < 256; k++) begin
            lag = 1 + k % 7;
            stim_q.push_back(make_tone(2 * k, 31));
            push_idle(lag - 1);
            stim_q.push_back(make_tone(2 * k + 1, 31));
            push_idle(7 - lag);
        end
        drain();
        wait_cycles(140 * 80);
        low = model.count[4];
        high = low + longint'(model.queued - queued_before);
        if (low < 256) begin
            fail($sformatf("the model counts only %0d late sums", low));
        end

        // Two reads in a row, since a read must not clear the counter
        reg_read(OVERRUN_CNT, first);
        reg_read(OVERRUN_CNT, again);
        $display("overruns %0d, of which %0d late sums and %0d merges that found the queue full",
                 first, low, longint'(first) - low);
        if (longint'(first) < low || longint'(first) > high) begin
            fail($sformatf("OVERRUN_CNT is %0d, outside %0d to %0d", first, low, high));
        end
        expect_equal("OVERRUN_CNT read again", again, first);
        reg_check(STATUS, "STATUS after overruns");
        reg_check(MISSING_CNT, "MISSING_CNT");
        reg_check(DROPPED_CNT, "DROPPED_CNT");
        reg_check(PIVOT_CNT, "PIVOT_CNT");
        reg_check(STALE_CNT, "STALE_CNT");
    endtask

    // CTRL written inside a symbol of each count. The symbol keeps the
    // adaptation setting of its first tone, so the second group of the
    // symbol must still be solved.
    task automatic ctrl_inside_every_symbol();
        chan_t  value;
        int     next_sym;
        int     first;
        longint base;

        // The overrun count of the burst before is not exact in the model
        clear_counters();
        value = random_chan(3000, 900, 150);
        program_channels(0, 3, value);

        for (int k = 0; k < 4; k++) begin
            set_ctrl(1, 1, 100);
            next_sym = (model.sym + 1) & 3;
            first = next_sym & 1;
            base = out_count;
            push_group(first);
            push_idle(300);
            push_group(first + 2);
            wait_outputs(base + 32);
            set_ctrl(0, 1, 100);
            if (stim_q.size() < 32) begin
                fail($sformatf("the CTRL write inside symbol %0d ended after its second group had started", next_sym));
            end
            settle();
            expect_equal("symbol count after the CTRL write", model.sym, next_sym);
            expect_equal("tag of the second group", model.wt[first + 2][102:101], next_sym);
            check_weights(first + 2);
        end
        check_registers();
    endtask

    // ------------------------------------------------------------------------
    // Sums merged after four later symbols
    // ------------------------------------------------------------------------
    // Symbols of one group each, with falling group numbers, follow one
    // another and their decisions come 110 cycles after the FEQ sample, so
    // each sum reaches the merge after four later symbols have started. It
    // must still be merged and solved with the setting of its own symbol.
    // The CTRL write for symbol n + 1 starts after the first tone of symbol n
    // is accepted, and the tones of symbol n + 1 are queued once it has
    // ended. A core reset comes first, so that the first group starts symbol
    // 0 and every weight word is the swept one. Odd symbols take odd groups,
    // so that one lane also solves every group.
    localparam int LATE_SYMBOLS = 8;
    localparam int LATE_LATENCY = 110;

    typedef int          late_groups_t [LATE_SYMBOLS];
    typedef logic [31:0] late_settings_t [LATE_SYMBOLS];

    real late_start_ns [LATE_SYMBOLS];

    function automatic late_groups_t late_groups(int first);
        late_groups_t groups;
        for (int n = 0; n < LATE_SYMBOLS; n++) begin
            groups[n] = first - 20 * n + (n & 1);
        end
        return groups;
    endfunction

    // Symbol n holds tones first_tone[n] to 31 of groups[n]
    task automatic late_symbols(late_groups_t groups, late_groups_t first_tone, late_settings_t settings);
        chan_t       value;
        logic [13:0] index;
        int          spacing;
        assert_core_reset();
        wait_cycles(6);
        release_core_reset();
        wait_live();
        value = random_chan(3000, 900, 150);
        stage_channel(value);
        foreach (groups[n]) begin
            group_chan[groups[n]] = value;
            commit_channel(groups[n]);
        end
        clear_counters();
        lat_min = LATE_LATENCY;
        lat_max = LATE_LATENCY;
        reg_write(CTRL, settings[0]);

        for (int n = 0; n < LATE_SYMBOLS; n++) begin
            for (int t = first_tone[n]; t < 32; t++) begin
                stim_q.push_back(make_tone(groups[n], t));
            end
            index = 14'(32 * groups[n] + first_tone[n]);
            @(posedge clk);
            while (!(fft_tvalid && fft_tready && fft_tuser == index)) @(posedge clk);
            late_start_ns[n] = $realtime;
            if (n + 1 < LATE_SYMBOLS && settings[n + 1] != settings[n]) begin
                reg_write(CTRL, settings[n + 1]);
            end
        end

        // The last decision of symbol n must come after symbol n + 4 has started
        for (int n = 0; n + 4 < LATE_SYMBOLS; n++) begin
            spacing = int'((late_start_ns[n + 4] - late_start_ns[n]) / period_ns);
            $display("symbol %0d (group %0d) starts %0d cycles after symbol %0d", n + 4, groups[n + 4], spacing, n);
            if (spacing >= 31 - first_tone[n] + 8 + LATE_LATENCY) begin
                fail($sformatf("symbol %0d started after the last decision of symbol %0d", n + 4, n));
            end
        end
        settle();
        foreach (groups[n]) begin
            check_weights(groups[n]);
        end
        check_registers();
    endtask

    // ADAPT_EN 1, FORGET n mod 8 and LOAD 1000 + 3000 n in symbol n
    task automatic late_settings();
        late_groups_t   groups;
        late_groups_t   first_tone;
        late_settings_t settings;
        groups = late_groups(400);
        for (int n = 0; n < LATE_SYMBOLS; n++) begin
            first_tone[n] = 0;
            settings[n] = {16'(1000 + 3000 * n), 9'd0, 3'(n % 8), 3'd0, 1'b1};
        end
        late_symbols(groups, first_tone, settings);
        $display("weights of group %0d: %026h", groups[0], model.wt[groups[0]]);
        if (model.solve_load[groups[0]] != 1000) begin
            fail($sformatf("the model solved group %0d with LOAD %0d", groups[0], model.solve_load[groups[0]]));
        end
    endtask

    // ADAPT_EN 0 in symbols 0 to 3 and 1 in symbols 4 to 7. Symbol 4 is the
    // last tone of its group alone, so its sum comes right after the sum of
    // symbol 3, which must neither be merged nor make symbol 4's come too
    // soon.
    task automatic late_adaptation();
        late_groups_t   groups;
        late_groups_t   first_tone;
        late_settings_t settings;
        int             gap;
        groups = late_groups(480);
        for (int n = 0; n < LATE_SYMBOLS; n++) begin
            first_tone[n] = (n == 4) ? 31 : 0;
            settings[n] = (n < 4) ? {16'd1000, 9'd0, 3'd1, 3'd0, 1'b0} : {16'd4000, 9'd0, 3'd2, 3'd0, 1'b1};
        end
        late_symbols(groups, first_tone, settings);
        gap = int'((late_start_ns[4] - late_start_ns[3]) / period_ns) - 31;
        if (gap >= 8) begin
            fail($sformatf("symbol 4 came %0d cycles after the last tone of symbol 3", gap));
        end
        if (model.wt[groups[0]] != PASS_WORD) begin
            fail($sformatf("the model solved group %0d, whose symbol has ADAPT_EN 0", groups[0]));
        end
        if (model.wt[groups[4]] == PASS_WORD) begin
            fail($sformatf("the model did not solve group %0d", groups[4]));
        end
    endtask

    // ========================================================================
    // Counter writes that meet an increment
    // ========================================================================
    // A counter written in the cycle of one of its increments keeps that
    // increment. An access reaches the core a fixed but unknown number of
    // core edges after its setup edge, the same for a read and a write. Each
    // test therefore runs a stream of increments that repeats with a known
    // period, writes the counter, and reads it back with a whole number of
    // periods between the two setup edges. The read must then return the
    // increments of exactly that many cycles, the write's own cycle included.
    // The model takes each access at the edge after its setup edge.
    localparam real PCLK_NS       = 4.0;
    localparam int  STREAM_MARGIN = 32;

    string       counter_names [5] = '{"MISSING_CNT", "DROPPED_CNT", "PIVOT_CNT", "STALE_CNT", "OVERRUN_CNT"};
    real         clk_rise_ns;
    int          stream_counter = -1;
    int          stream_steps [longint];
    longint      model_write_edge = -1;
    longint      model_read_edge = -1;
    int          model_read_count;

    always @(posedge clk) begin
        clk_rise_ns = $realtime;
    end

    function automatic void stream_edge(longint c);
        if (stream_counter < 0) begin
            return;
        end
        stream_steps[c] = model.step[stream_counter];
        if (c == model_write_edge) begin
            model.counter_write(stream_counter);
        end
        if (c == model_read_edge) begin
            model_read_count = model.count[stream_counter];
        end
    endfunction

    // Core edge count at a coming time, or -1 when that time lies within
    // 50 ps of a clk edge, where the crossing could go either way. It is
    // called away from clk edges, so that edge_count and clk_rise_ns agree.
    function automatic longint edge_count_at(real time_ns);
        real    ahead;
        real    offset;
        longint edges;
        ahead = time_ns - clk_rise_ns;
        edges = longint'($floor(ahead / period_ns));
        offset = ahead - real'(edges) * period_ns;
        if (offset < 0.05 || offset > period_ns - 0.05) begin
            return -1;
        end
        return edge_count + edges;
    endfunction

    // An access whose setup edge count, modulo the period, is one that the
    // mask allows. apb_access started within a pclk cycle sets up at the
    // second pclk edge after its start.
    task automatic timed_access(bit write, int counter, int period, logic [31:0] allowed,
                                output logic [31:0] rdata, output longint setup_edge);
        bit    err;
        int    tries;
        bit    found;
        real   setup_ns;
        string what;
        what = $sformatf("%s %s", counter_names[counter], write ? "write" : "read");
        found = 0;
        for (tries = 0; tries < 128 && !found; tries++) begin
            @(posedge pclk);
            setup_ns = $realtime + 2.0 * PCLK_NS;
            #0.5;
            if ($realtime - clk_rise_ns < 0.02 || $realtime - clk_rise_ns > period_ns - 0.02) begin
                #0.25;
            end
            setup_edge = edge_count_at(setup_ns);
            if (setup_edge >= 0) begin
                found = allowed[int'(setup_edge % period)];
            end
        end
        if (!found) begin
            fail($sformatf("%s: no pclk edge in 128 gave the setup edge wanted", what));
        end
        if (write) begin
            model_write_edge = setup_edge + 1;
        end else begin
            model_read_edge = setup_edge;
        end
        apb_access(write, MISSING_CNT + 12'(4 * counter), 32'hFFFF_FFFF, rdata, err);
        if (err) begin
            fail($sformatf("%s ended with PSLVERR", what));
        end
    endtask

    // One write and one read of the counter during its stream
    task automatic stream_pair(int counter, int period, logic [31:0] allowed, output longint write_setup);
        string       name;
        logic [31:0] value;
        longint      read_setup;
        longint      first;
        longint      last;
        int          sum;
        name = counter_names[counter];
        timed_access(1'b1, counter, period, allowed, value, write_setup);
        timed_access(1'b0, counter, period, 32'd1 << int'(write_setup % period), value, read_setup);
        $display("collision %s: write set up at edge %0d, read %0d edges later, %0d counted, model %0d",
                 name, write_setup, read_setup - write_setup, value, model_read_count);
        expect_equal($sformatf("%s read after a write in the cycle of an increment", name), value,
                     model_read_count);

        // The stream ran unchanged from before the write to after the read
        first = write_setup - STREAM_MARGIN;
        last = apb_done_edge + STREAM_MARGIN;
        wait_cycles(STREAM_MARGIN + 2);
        sum = 0;
        for (longint e = first; e <= last; e++) begin
            if (!stream_steps.exists(e)) begin
                fail($sformatf("%s: the stream had not started at edge %0d", name, e));
                break;
            end
            if (e < first + period) begin
                sum += stream_steps[e];
            end else if (stream_steps[e] != stream_steps[e - period]) begin
                fail($sformatf("%s: the increments changed at edge %0d, near the write or the read", name, e));
                break;
            end
        end
        if (sum == 0) begin
            fail($sformatf("%s: no increment near the write", name));
        end
    endtask

    // The writes fall on more phases of the period than it has cycles
    // without an increment, so at least one meets an increment
    task automatic stream_attempts(int counter, int period);
        logic [31:0] covered;
        int          idle;
        longint      write_setup;
        wait_cycles(STREAM_MARGIN + period);
        idle = 0;
        for (int k = 1; k <= period; k++) begin
            if (stream_steps.exists(edge_count - k) && stream_steps[edge_count - k] == 0) begin
                idle++;
            end
        end
        covered = 32'd0;
        for (int attempt = 0; attempt < period && $countones(covered) <= idle; attempt++) begin
            stream_pair(counter, period, ((64'd1 << period) - 1) & ~covered, write_setup);
            covered[int'(write_setup % period)] = 1'b1;
        end
        $display("collision %s: writes on %0d of the %0d phases of the period, which has %0d without an increment",
                 counter_names[counter], $countones(covered), period, idle);
        if ($countones(covered) <= idle) begin
            fail($sformatf("%s: the writes missed the increments", counter_names[counter]));
        end
    endtask

    task automatic stream_start(int counter);
        stream_steps.delete();
        stream_counter = counter;
    endtask

    // The streamed counter holds the increments from the core's own access
    // cycle on, which the model does not know, so it is cleared unchecked
    task automatic stream_finish(int counter);
        stream_counter = -1;
        model_write_edge = -1;
        model_read_edge = -1;
        settle();
        reg_check(STATUS, $sformatf("STATUS after the %s stream", counter_names[counter]));
        for (int k = 0; k < 5; k++) begin
            if (k != counter) begin
                reg_check(MISSING_CNT + 12'(4 * k), $sformatf("%s after the %s stream", counter_names[k],
                                                               counter_names[counter]));
            end
        end
        clear_counters();
        check_registers();
    endtask

    function automatic slot_t zero_tone(int g, int t);
        slot_t slot;
        slot.valid = 1'b1;
        slot.index = 14'(g * 32 + t);
        slot.ports = '0;
        slot.d = qam();
        return slot;
    endfunction

    // Decisions with no tones are dropped, one at every edge
    task automatic collide_dropped();
        stream_start(1);
        for (int k = 0; k < 400; k++) begin
            dec_sched.push_back('{edge_count + 4 + k, 14'(k), 24'd0});
        end
        last_due = edge_count + 403;
        while (model.count[1] < 16) @(posedge clk);
        stream_attempts(1, 1);
        stream_finish(1);
    endtask

    // Tones whose decisions are all lost time out one at every edge
    task automatic collide_missing();
        stream_start(0);
        lose_run(out_count, 15 * 32);
        push_groups(0, 14, 0, 0);
        while (model.count[0] < 16) @(posedge clk);
        stream_attempts(0, 1);
        stream_finish(0);
    endtask

    // One-tone symbols with adaptation on lead to symbol 3, where a new group
    // at every edge reads weights of tag 0, all stale
    task automatic collide_stale();
        int lead;
        set_ctrl(1, 0, 0);
        lead = (2 - model.sym) & 3;
        if (lead < 2) begin
            lead += 4;
        end
        stream_start(3);
        lose_run(out_count, lead + 512);
        for (int k = 0; k < lead; k++) begin
            stim_q.push_back(make_tone(0, 0));
        end
        for (int g = 0; g < 512; g++) begin
            stim_q.push_back(make_tone(g, 0));
        end
        while (model.count[3] < 16) @(posedge clk);
        expect_equal("STALE_CNT stream: symbol count", model.sym, 3);
        stream_attempts(3, 1);
        stream_finish(3);
    endtask

    // Single-tone runs of zero ports close a matched group at every edge, and
    // the merge takes one sum in eight. The other seven come too soon. With
    // one lane the taken groups have the other parity than the symbol, so
    // none is queued and the queue cannot fill.
    task automatic collide_overrun();
        int parity;
        lat_min = 40;
        lat_max = 40;
        parity = model.sym & 1;
        stream_start(4);
        for (int g = parity; g < 512; g++) begin
            stim_q.push_back(zero_tone(g, 31));
        end
        while (model.count[4] < 16) @(posedge clk);
        stream_attempts(4, 8);
        stream_finish(4);
    endtask

    // Eight-tone runs of zero ports give a sum at every eighth edge, all
    // merged, and with one lane every second one is solved. Zero covariance
    // and no diagonal load make each solve skip. One skip in sixteen edges
    // leaves the lane up to sixteen cycles for each.
    task automatic collide_pivot();
        lat_min = 40;
        lat_max = 40;
        stream_start(2);
        for (int g = 0; g < 512; g++) begin
            for (int t = 24; t < 32; t++) begin
                stim_q.push_back(zero_tone(g, t));
            end
        end
        while (model.count[2] < 4) @(posedge clk);
        stream_attempts(2, 16);
        stream_finish(2);
    endtask

    // A core reset first, so that the memories hold zeros and weights of
    // tag 0
    task automatic counter_collisions();
        assert_core_reset();
        wait_cycles(6);
        release_core_reset();
        wait_live();
        wait_cycles(20);
        collide_dropped();
        collide_missing();
        collide_stale();
        collide_overrun();
        collide_pivot();
    endtask

    task automatic run_counters();
        power_up();
        lat_min = 40;
        lat_max = 40;
        stale_after_pause();
        overrun_burst();
        ctrl_inside_every_symbol();
        late_settings();
        late_adaptation();
        counter_collisions();
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================
    task automatic run_random();
        chan_t classes [4];
        int    gains [3];
        int    first;
        int    last;
        bit    adapt;
        int    forget;
        int    load;
        power_up();
        rfi_center = rng.range(0, 16383);
        noise_sigma = rng.range(40, 200);
        for (int k = 0; k < 4; k++) begin
            gains[2] = rng.range(0, 800);
            gains[1] = rng.range(100, 2000);
            gains[0] = rng.range(500, 4000);
            classes[k] = random_chan(gains[0], gains[1], gains[2]);
        end
        for (int k = 0; k < 4; k++) begin
            stage_channel(classes[k]);
            for (int g = k; g < 512; g += 4) begin
                group_chan[g] = classes[k];
                commit_channel(g);
            end
        end
        for (int s = 0; s < 6; s++) begin
            load = rng.range(0, 3) == 0 ? 0 : rng.range(1, 4000);
            forget = rng.range(0, 7);
            adapt = rng.range(0, 5) != 0;
            set_ctrl(adapt, forget, load);
            lat_min = rng.range(20, 60);
            lat_max = rng.range(lat_min, 100);
            if (rng.range(0, 2) == 0) begin
                fault_kind[out_count + rng.range(0, 200)] = FAULT_LOSE;
            end
            first = rng.range(0, 400);
            last = first + rng.range(10, 100);
            if (last > 511) last = 511;
            for (int g = first; g <= last; g++) begin
                if (rng.range(0, 3) != 0) begin
                    push_group(g);
                    push_idle(rng.range(0, 1) ? 0 : rng.range(1, 60));
                end
            end
            if (rng.range(0, 1) == 0) begin
                check_weights(rng.range(first, last));
            end
            settle();
            if (rng.range(0, 1) == 0) begin
                first = rng.range(0, 511);
                group_chan[first] = random_chan(3000, 900, 150);
                write_channel(first, group_chan[first]);
            end
        end
        check_registers();
        for (int k = 0; k < 6; k++) begin
            check_weights(rng.range(0, 511));
        end
    endtask

    // Each run is a process of its own, so that the simulator's model of
    // the bench is built as several routines rather than one.
    bit test_started;
    bit test_done;

`define BENCH_RUN(NAME, TASK) \
    initial begin \
        wait (test_started); \
        if (test_name == NAME) begin \
            TASK(); \
            test_done = 1; \
        end \
    end

    `BENCH_RUN("workload", run_workload)
    `BENCH_RUN("saturate", run_saturate)
    `BENCH_RUN("reset_core", run_reset_core)
    `BENCH_RUN("reset_apb", run_reset_apb)
    `BENCH_RUN("apb", run_apb)
    `BENCH_RUN("errors", run_errors)
    `BENCH_RUN("solver", run_solver)
    `BENCH_RUN("random", run_random)
    `BENCH_RUN("counters", run_counters)
    `BENCH_RUN("lane_writes", run_lane_writes)

`undef BENCH_RUN

    // ========================================================================
    // Test selection and verdict
    // ========================================================================
    initial begin
        int  seed;
        real limit_ns;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        rng = new(u64_t'(seed));
        slicer_rng = new(u64_t'(seed) + 64'd1000);
        model = new();
        edge_count = 0;
        first_accept_edge = -1;
        last_due = 0;
        dec_hold = 0;

        limit_ns = 2.0e6;
        fork
            begin
                #(limit_ns);
                $display("BENCH FAIL watchdog: %s still running after %0.0f ns", test_name, limit_ns);
                $finish;
            end
        join_none

        case (test_name)
            "workload", "saturate", "reset_core", "reset_apb", "apb", "errors", "solver", "random",
            "counters", "lane_writes": begin
                test_started = 1;
                wait (test_done);
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        check_model_rules();
        if (prdata_errors > 3) begin
            fail($sformatf("apb_prdata was not 0 outside a read's last access cycle at %0d pclk edges",
                           prdata_errors));
        end
        $display("%s: %0d edges, counters missing %0d dropped %0d pivot %0d stale %0d overrun %0d",
                 test_name, edge_count, model.count[0], model.count[1], model.count[2], model.count[3],
                 model.count[4]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end
        $finish;
    end

endmodule
