// ============================================================================
// rfc_model_pkg.sv : bit-exact reference model of the canceller
// ============================================================================
package rfc_model_pkg;
    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Fixed-point arithmetic
    // ========================================================================
    typedef struct packed {
        longint re;
        longint im;
    } cplx_t;

    localparam logic [31:0] ID_VALUE      = 32'h5246_4331;
    localparam int          RECUR_CYCLES  = 4608;
    localparam int          TIMEOUT       = 126;
    localparam int          ELIGIBLE      = 4;
    localparam int          DEC_QUEUE     = 8;
    localparam int          MATCH_WINDOW  = 8;
    localparam logic [102:0] PASS_WORD    = {2'd0, 5'd14, 64'd0, 16'd0, 16'd16384};

    localparam int SEED [64] = '{
        65030, 64052, 63117, 62222, 61363, 60540, 59748, 58987,
        58254, 57548, 56867, 56210, 55574, 54960, 54366, 53791,
        53233, 52693, 52169, 51660, 51165, 50685, 50218, 49763,
        49321, 48890, 48470, 48061, 47663, 47273, 46894, 46523,
        45983, 45292, 44630, 43997, 43390, 42808, 42248, 41710,
        41192, 40693, 40211, 39746, 39297, 38863, 38443, 38036,
        37642, 37260, 36889, 36529, 36179, 35840, 35509, 35188,
        34875, 34571, 34274, 33985, 33703, 33427, 33159, 32897
    };

    function automatic longint rnd(longint x, int k);
        if (k >= 1) begin
            return (x + (longint'(1) <<< (k - 1))) >>> k;
        end
        if (k == 0) begin
            return x;
        end
        return x <<< (-k);
    endfunction

    function automatic longint sat(longint x, int n);
        longint hi;
        longint lo;
        hi = (longint'(1) <<< (n - 1)) - 1;
        lo = -(longint'(1) <<< (n - 1));
        if (x > hi) begin
            return hi;
        end
        if (x < lo) begin
            return lo;
        end
        return x;
    endfunction

    function automatic longint sext(logic [63:0] value, int width);
        logic [63:0] shifted;
        shifted = value << (64 - width);
        return longint'(shifted) >>> (64 - width);
    endfunction

    function automatic cplx_t cx(longint re, longint im);
        cplx_t result;
        result.re = re;
        result.im = im;
        return result;
    endfunction

    function automatic cplx_t cmul(cplx_t a, cplx_t b);
        return cx(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
    endfunction

    function automatic cplx_t cconj(cplx_t a, int width);
        return cx(a.re, sat(-a.im, width));
    endfunction

    function automatic cplx_t csat(cplx_t a, int width);
        return cx(sat(a.re, width), sat(a.im, width));
    endfunction

    function automatic cplx_t crnd(cplx_t a, int k);
        return cx(rnd(a.re, k), rnd(a.im, k));
    endfunction

    function automatic cplx_t csub(cplx_t a, cplx_t b);
        return cx(a.re - b.re, a.im - b.im);
    endfunction

    function automatic longint mag2(cplx_t a);
        return a.re * a.re + a.im * a.im;
    endfunction

    function automatic int floor_log2(longint x);
        int result;
        result = -1;
        while (x > 0) begin
            x = x >>> 1;
            result++;
        end
        return result;
    endfunction

    // Complex field of a packed word: re in the low half
    function automatic cplx_t field(logic [127:0] word, int lsb, int half);
        logic [63:0] re_bits;
        logic [63:0] im_bits;
        re_bits = 64'(word >> lsb);
        im_bits = 64'(word >> (lsb + half));
        return cx(sext(re_bits, half), sext(im_bits, half));
    endfunction

    // ========================================================================
    // Tone path
    // ========================================================================
    function automatic logic [31:0] tone_output(logic [102:0] weights, logic [83:0] ports);
        cplx_t  sum;
        cplx_t  m;
        cplx_t  y;
        cplx_t  z;
        int     exponent;
        sum = cx(0, 0);
        for (int k = 0; k < 3; k++) begin
            m = field(128'(weights), 32 * k, 16);
            y = field(128'(ports), 28 * k, 14);
            sum = cx(sum.re + cmul(cconj(m, 16), y).re, sum.im + cmul(cconj(m, 16), y).im);
        end
        exponent = int'(weights[100:96]);
        z = csat(crnd(sum, exponent), 16);
        return {z.im[15:0], z.re[15:0]};
    endfunction

    // ========================================================================
    // Residual and outer product
    // ========================================================================
    function automatic void residual(logic [83:0] ports, logic [23:0] decision, logic [95:0] channel,
                                     output cplx_t e [3]);
        cplx_t d;
        cplx_t y;
        cplx_t h;
        cplx_t hd;
        d = field(128'(decision), 0, 12);
        for (int k = 0; k < 3; k++) begin
            y = field(128'(ports), 28 * k, 14);
            h = field(128'(channel), 32 * k, 16);
            hd = cmul(h, d);
            e[k] = csat(crnd(cx((y.re <<< 11) - hd.re, (y.im <<< 11) - hd.im), 16), 10);
        end
    endfunction

    function automatic void outer_product(cplx_t e [3], output longint p [9]);
        cplx_t p01;
        cplx_t p02;
        cplx_t p12;
        p01 = cmul(e[0], cconj(e[1], 10));
        p02 = cmul(e[0], cconj(e[2], 10));
        p12 = cmul(e[1], cconj(e[2], 10));
        p[0] = mag2(e[0]);
        p[1] = mag2(e[1]);
        p[2] = mag2(e[2]);
        p[3] = p01.re;
        p[4] = p01.im;
        p[5] = p02.re;
        p[6] = p02.im;
        p[7] = p12.re;
        p[8] = p12.im;
    endfunction

    // ========================================================================
    // Solver lane
    // ========================================================================
    class rfc_solver_stats;
        static int seed_hits [64];
        static int skips [4];
        static int exponent_low;
        static int exponent_high;
        static int solves;
    endclass

    function automatic void rsqrt(longint p, output longint y1, output int j);
        longint q;
        longint y0;
        longint u;
        longint v;
        longint c;
        int     index;
        j = (22 - floor_log2(p) + 1) / 2;
        q = p <<< (2 * j);
        if (q < (longint'(1) <<< 23)) begin
            index = int'((q >>> 17) & 31);
        end else begin
            index = 32 + int'((q >>> 18) & 31);
        end
        rfc_solver_stats::seed_hits[index]++;
        y0 = SEED[index];
        u = rnd(y0 * y0, 16);
        v = rnd(q * u, 22);
        c = 196608 - v;
        y1 = rnd(y0 * c, 17);
    endfunction

    function automatic longint mulr(longint x, longint y1, int j);
        return sat(rnd(x * y1, 16 - j), 32);
    endfunction

    function automatic cplx_t cmulr(cplx_t x, longint y1, int j);
        return cx(mulr(x.re, y1, j), mulr(x.im, y1, j));
    endfunction

    function automatic int signed_width(longint v);
        for (int b = 1; b < 64; b++) begin
            if (v >= -(longint'(1) <<< (b - 1)) && v < (longint'(1) <<< (b - 1))) begin
                return b;
            end
        end
        return 64;
    endfunction

    // Returns 0 on a pivot skip, else the weight word
    function automatic bit lane_solve(longint r [9], logic [95:0] channel, longint load, int tag,
                                 output logic [102:0] word);
        longint a00, a11, a22, mx;
        cplx_t  a10, a20, a21;
        cplx_t  l10, l20, l21, t;
        cplx_t  h [3];
        cplx_t  z0, z1, z2, w [3];
        longint p0, p1, p2, y_0, y_1, y_2;
        int     j0, j1, j2, n, b, e0, exponent, sh;
        cplx_t  m;

        word = '0;
        for (int k = 0; k < 3; k++) begin
            h[k] = field(128'(channel), 32 * k, 16);
        end

        // Load and normalize
        a00 = sat(r[0] + load, 24);
        a11 = sat(r[1] + load, 24);
        a22 = sat(r[2] + load, 24);
        mx = a00;
        if (a11 > mx) mx = a11;
        if (a22 > mx) mx = a22;
        if (mx <= 0) begin
            rfc_solver_stats::skips[0]++;
            return 0;
        end
        n = 22 - floor_log2(mx);
        a00 = sat(a00 <<< n, 24);
        a11 = sat(a11 <<< n, 24);
        a22 = sat(a22 <<< n, 24);
        a10 = cconj(cx(r[3], r[4]), 24);
        a20 = cconj(cx(r[5], r[6]), 24);
        a21 = cconj(cx(r[7], r[8]), 24);
        a10 = csat(cx(a10.re <<< n, a10.im <<< n), 24);
        a20 = csat(cx(a20.re <<< n, a20.im <<< n), 24);
        a21 = csat(cx(a21.re <<< n, a21.im <<< n), 24);

        // Factor
        p0 = a00;
        if (p0 <= 0) begin
            rfc_solver_stats::skips[1]++;
            return 0;
        end
        rsqrt(p0, y_0, j0);
        l10 = csat(cmulr(a10, y_0, j0), 24);
        l20 = csat(cmulr(a20, y_0, j0), 24);
        p1 = sat(a11 - rnd(mag2(l10), 22), 24);
        if (p1 <= 0) begin
            rfc_solver_stats::skips[2]++;
            return 0;
        end
        rsqrt(p1, y_1, j1);
        t = csat(csub(a21, crnd(cmul(l20, cconj(l10, 24)), 22)), 24);
        l21 = csat(cmulr(t, y_1, j1), 24);
        p2 = sat(sat(a22 - rnd(mag2(l20), 22), 24) - rnd(mag2(l21), 22), 24);
        if (p2 <= 0) begin
            rfc_solver_stats::skips[3]++;
            return 0;
        end
        rsqrt(p2, y_2, j2);

        // Forward substitution
        z0 = cmulr(h[0], y_0, j0);
        z1 = cmulr(csat(csub(h[1], crnd(cmul(l10, z0), 22)), 32), y_1, j1);
        z2 = cmulr(csat(csub(csat(csub(h[2], crnd(cmul(l20, z0), 22)), 32),
                             crnd(cmul(l21, z1), 22)), 32), y_2, j2);

        // Back substitution
        w[2] = cmulr(z2, y_2, j2);
        w[1] = cmulr(csat(csub(z1, crnd(cmul(cconj(l21, 24), w[2]), 22)), 32), y_1, j1);
        w[0] = cmulr(csat(csub(csat(csub(z0, crnd(cmul(cconj(l10, 24), w[1]), 22)), 32),
                               crnd(cmul(cconj(l20, 24), w[2]), 22)), 32), y_0, j0);

        // Pack
        b = 1;
        for (int k = 0; k < 3; k++) begin
            if (signed_width(w[k].re) > b) b = signed_width(w[k].re);
            if (signed_width(w[k].im) > b) b = signed_width(w[k].im);
        end
        e0 = 42 - n - b;
        exponent = e0;
        if (exponent < 0) begin
            exponent = 0;
            rfc_solver_stats::exponent_low++;
        end
        if (exponent > 31) begin
            exponent = 31;
            rfc_solver_stats::exponent_high++;
        end
        sh = 26 - n - exponent;
        for (int k = 0; k < 3; k++) begin
            m = csat(crnd(w[k], sh), 16);
            word[32 * k +: 16] = m.re[15:0];
            word[32 * k + 16 +: 16] = m.im[15:0];
        end
        word[100:96] = exponent[4:0];
        word[102:101] = tag[1:0];
        rfc_solver_stats::solves++;
        return 1;
    endfunction

    // ========================================================================
    // Port-level model
    // ========================================================================
    typedef logic [102:0] word_list_t [$];

    class rfc_entry;
        logic [83:0] ports;
        int          index;
        int          sym;
        logic [31:0] ctrl;
        longint      accepted;
    endclass

    class rfc_decision;
        int          index;
        logic [23:0] d;
    endclass

    class rfc_tone;
        longint      due;
        int          index;
        logic [31:0] z;
        logic [83:0] ports;
    endclass

    class rfc_model;

        // Counter numbers and their STATUS bits
        localparam int MISSING = 0;
        localparam int DROPPED = 1;
        localparam int PIVOT   = 2;
        localparam int STALE   = 3;
        localparam int OVERRUN = 4;

        int           lanes;

        // Memories
        longint       cov [512][9];
        logic [95:0]  chan [512];
        logic [102:0] wt [512];

        // Per-group history for the refresh rule and free outcomes
        longint       close_edge [512];
        longint       solve_edge [512];
        bit           run_open [512];
        bit           retire_started [512];
        logic [102:0] wt_before [512];
        longint       solve_load [512];
        int           solve_sym [512];
        bit           chan_busy [512];
        logic [95:0]  chan_old [512];
        bit           alt_pending [512];
        logic [102:0] wt_alt [512];

        // Configuration: the shadow, the current symbol's setting and
        // ADAPT_EN of the current symbol and the two before it
        logic [31:0]  shadow;
        logic [31:0]  sym_ctrl;
        bit [2:0]     adapt_recent;

        // Tone path
        bit           started;
        int           sym;
        int           prev_index;
        bit           held_valid;
        int           held_group;
        logic [102:0] held_word;
        rfc_tone      out_q [$];

        // Matcher
        rfc_entry     line [$];
        rfc_decision  dec_q [$];

        // Accumulator
        bit           acc_open;
        int           acc_group;
        int           acc_sym;
        logic [31:0]  acc_ctrl;
        bit           acc_matched;
        longint       acc [9];
        logic [95:0]  acc_chan;
        longint       last_sum_edge;

        // Groups put into the solver queue, which may find it full
        int           queued;

        // Counters, their increments at the latest edge, and sticky bits
        int           count [5];
        int           step [5];
        bit [6:0]     sticky;

        // Saturation seen in the accumulator, per entry, for one watched group
        int           watch_group;
        bit           sat_high [9];
        bit           sat_low [9];

        // Rule breaks by the traffic, which make the model's result undefined
        int           rule_breaks;
        string        rule_text;

        function new();
            lanes = 2;
            watch_group = -1;
            reset();
        endfunction

        // ====================================================================
        // Core reset and memory sweep
        // ====================================================================
        function void reset();
            for (int g = 0; g < 512; g++) begin
                for (int i = 0; i < 9; i++) begin
                    cov[g][i] = 0;
                end
                chan[g] = '0;
                wt[g] = PASS_WORD;
                close_edge[g] = -1000000;
                solve_edge[g] = -1000000;
                run_open[g] = 0;
                retire_started[g] = 0;
                wt_before[g] = PASS_WORD;
                solve_load[g] = 0;
                solve_sym[g] = 0;
                chan_busy[g] = 0;
                chan_old[g] = '0;
                alt_pending[g] = 0;
                wt_alt[g] = PASS_WORD;
            end
            shadow = '0;
            sym_ctrl = '0;
            adapt_recent = '0;
            started = 0;
            sym = 0;
            prev_index = 0;
            held_valid = 0;
            held_group = 0;
            held_word = '0;
            out_q.delete();
            line.delete();
            dec_q.delete();
            acc_open = 0;
            acc_matched = 0;
            last_sum_edge = -1000000;
            queued = 0;
            for (int i = 0; i < 5; i++) begin
                count[i] = 0;
                step[i] = 0;
            end
            sticky = 7'b0000010;
        endfunction

        function void break_rule(string text);
            rule_breaks++;
            if (rule_breaks == 1) begin
                rule_text = text;
            end
        endfunction

        function void increment(int counter);
            step[counter]++;
            if (count[counter] < 65535) begin
                count[counter]++;
            end
            sticky[counter + 2] = 1;
        endfunction

        // ====================================================================
        // One rising edge of clk
        // ====================================================================
        function void clock_edge(longint c, bit tone_valid, logic [83:0] ports, logic [13:0] index,
                                 bit dec_valid, logic [23:0] d, logic [13:0] dec_index);
            rfc_decision decision;
            for (int i = 0; i < 5; i++) begin
                step[i] = 0;
            end
            if (tone_valid) begin
                accept_tone(c, ports, index);
            end
            match_step(c);
            if (dec_valid) begin
                if (dec_q.size() >= DEC_QUEUE) begin
                    increment(DROPPED);
                end else begin
                    decision = new();
                    decision.index = int'(dec_index);
                    decision.d = d;
                    dec_q.push_back(decision);
                end
            end
        endfunction

        // ====================================================================
        // Tone path
        // ====================================================================
        function void accept_tone(longint c, logic [83:0] ports, logic [13:0] index);
            rfc_tone  tone;
            rfc_entry entry;
            int       g;
            bit       start;
            int       tag;
            int       limit;
            bit       adapt_on;

            g = int'(index[13:5]);
            start = !started || int'(index) <= prev_index;
            if (start) begin
                sym = started ? (sym + 1) & 3 : 0;
                started = 1;
                sym_ctrl = shadow;
                adapt_recent = {adapt_recent[1:0], shadow[0]};
            end
            prev_index = int'(index);

            // Weight read at the first tone of a run
            if (start || !held_valid || g != held_group) begin
                if (c > solve_edge[g] && c - solve_edge[g] < RECUR_CYCLES) begin
                    break_rule($sformatf("group %0d read at edge %0d, %0d cycles after its close",
                                         g, c, c - solve_edge[g]));
                end
                if (alt_pending[g]) begin
                    break_rule($sformatf("group %0d read at edge %0d with its solve unresolved", g, c));
                end
                held_word = wt[g];
                held_group = g;
                held_valid = 1;
                tag = int'(held_word[102:101]);
                limit = (lanes == 1) ? 2 : 1;
                adapt_on = adapt_recent[0] && adapt_recent[1];
                if (lanes == 1) begin
                    adapt_on = adapt_on && adapt_recent[2];
                end
                if (((sym - tag) & 3) > limit && adapt_on) begin
                    increment(STALE);
                end
            end

            tone = new();
            tone.due = c + 8;
            tone.index = int'(index);
            tone.z = tone_output(held_word, ports);
            tone.ports = ports;
            out_q.push_back(tone);

            entry = new();
            entry.ports = ports;
            entry.index = int'(index);
            entry.sym = sym;
            entry.ctrl = sym_ctrl;
            entry.accepted = c;
            line.push_back(entry);
            if (!run_open[g]) begin
                retire_started[g] = 0;
            end
            run_open[g] = 1;
        endfunction

        // ====================================================================
        // Decision matcher
        // ====================================================================
        // Whether the decision matches one of the eligible entries 1 to 7
        // behind the oldest, in delay-line order
        function bit matches_later(longint c, int d_index);
            for (int k = 1; k < MATCH_WINDOW && k < line.size(); k++) begin
                if (c - line[k].accepted < ELIGIBLE) begin
                    return 0;
                end
                if (line[k].index == d_index) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        // Steps in priority order: 1 match, 2 time-out, 3 decision of a
        // later entry, 4 drop the decision
        function void match_step(longint c);
            rfc_entry    e;
            rfc_decision d;
            longint      age;
            int          step;
            step = 0;
            age = -1;
            if (line.size() > 0) begin
                e = line[0];
                age = c - e.accepted;
            end
            if (dec_q.size() > 0) begin
                d = dec_q[0];
                if (age >= ELIGIBLE) begin
                    if (d.index == e.index) begin
                        step = 1;
                    end else if (age >= TIMEOUT) begin
                        step = 2;
                    end else if (matches_later(c, d.index)) begin
                        step = 3;
                    end else begin
                        step = 4;
                    end
                end else begin
                    step = 4;
                end
            end else if (age >= TIMEOUT) begin
                step = 2;
            end
            case (step)
                1: begin
                    void'(line.pop_front());
                    void'(dec_q.pop_front());
                    retire(c, e, 1, d.d);
                end
                2, 3: begin
                    void'(line.pop_front());
                    increment(MISSING);
                    retire(c, e, 0, '0);
                end
                4: begin
                    void'(dec_q.pop_front());
                    increment(DROPPED);
                end
                default: ;
            endcase
        endfunction

        // ====================================================================
        // Residual and accumulator
        // ====================================================================
        function void retire(longint c, rfc_entry entry, bit matched, logic [23:0] d);
            int     g;
            cplx_t  e [3];
            longint p [9];
            longint sum;
            g = entry.index >> 5;
            if (acc_open && (acc_sym != entry.sym || acc_group != g)) begin
                close_group(c);
            end
            if (!acc_open) begin
                acc_open = 1;
                acc_group = g;
                acc_sym = entry.sym;
                acc_ctrl = entry.ctrl;
                acc_matched = 0;
                for (int i = 0; i < 9; i++) begin
                    acc[i] = 0;
                end
                acc_chan = chan[g];
                retire_started[g] = 1;
            end
            if (matched) begin
                residual(entry.ports, d, acc_chan, e);
                outer_product(e, p);
                for (int i = 0; i < 9; i++) begin
                    sum = acc[i] + p[i];
                    if (g == watch_group && sum > 8388607) sat_high[i] = 1;
                    if (g == watch_group && sum < -8388608) sat_low[i] = 1;
                    acc[i] = sat(sum, 24);
                end
                acc_matched = 1;
            end
            if ((entry.index & 31) == 31) begin
                close_group(c);
            end
        endfunction

        // ====================================================================
        // Merge and solve
        // ====================================================================
        function void close_group(longint c);
            int           g;
            int           s;
            logic [31:0]  ctrl;
            int           lambda;
            logic [102:0] word;
            logic [102:0] alt_word;
            bit           ok;
            bit           busy;
            g = acc_group;
            s = acc_sym;
            busy = chan_busy[g];
            chan_busy[g] = 0;
            acc_open = 0;
            run_open[g] = 0;
            close_edge[g] = c;
            if (!acc_matched) begin
                return;
            end
            ctrl = acc_ctrl;
            if (!ctrl[0]) begin
                return;
            end
            if (c - last_sum_edge < 8) begin
                increment(OVERRUN);
                return;
            end
            last_sum_edge = c;
            lambda = int'(ctrl[6:4]) + 1;
            for (int i = 0; i < 9; i++) begin
                cov[g][i] = sat(cov[g][i] + rnd(acc[i] - cov[g][i], lambda), 24);
            end
            if (lanes == 1 && (g & 1) != (s & 1)) begin
                return;
            end
            queued++;
            solve_edge[g] = c;
            solve_load[g] = longint'(ctrl[31:16]);
            solve_sym[g] = s;
            ok = lane_solve(cov[g], chan[g], longint'(ctrl[31:16]), s, word);
            if (!ok) begin
                increment(PIVOT);
                return;
            end
            wt_before[g] = wt[g];
            wt[g] = word;
            if (busy) begin
                void'(lane_solve(cov[g], chan_old[g], longint'(ctrl[31:16]), s, alt_word));
                wt_alt[g] = alt_word;
                alt_pending[g] = (alt_word != word);
            end
        endfunction

        // ====================================================================
        // Register side
        // ====================================================================
        function void ctrl_write(logic [31:0] value);
            shadow = value & 32'hFFFF_0071;
        endfunction

        // A write in the group's busy window leaves the lane's read free, so
        // the model keeps both outcomes until firmware reads the weights
        function void channel_write(int g, logic [95:0] value, longint c);
            logic [102:0] alt_word;
            if (run_open[g]) begin
                if (!retire_started[g]) begin
                    break_rule($sformatf("channel write to group %0d at edge %0d before its residual read",
                                         g, c));
                end
                if (!chan_busy[g]) begin
                    chan_old[g] = chan[g];
                end
                chan_busy[g] = 1;
            end else if (c - solve_edge[g] < RECUR_CYCLES) begin
                if (lane_solve(cov[g], value, solve_load[g], solve_sym[g], alt_word)) begin
                    if (alt_word != wt[g]) begin
                        wt_alt[g] = alt_word;
                        alt_pending[g] = 1;
                    end
                end
            end
            chan[g] = value;
        endfunction

        // The words a firmware weight read may return
        function word_list_t weight_candidates(int g, longint c);
            word_list_t words;
            words.push_back(wt[g]);
            if (alt_pending[g]) begin
                words.push_back(wt_alt[g]);
            end
            if (c - solve_edge[g] < RECUR_CYCLES) begin
                words.push_back(wt_before[g]);
            end
            return words;
        endfunction

        function void weight_observed(int g, longint c, logic [102:0] word);
            if (c - solve_edge[g] < RECUR_CYCLES) begin
                return;
            end
            if (alt_pending[g] && word == wt_alt[g]) begin
                wt[g] = wt_alt[g];
            end
            alt_pending[g] = 0;
        endfunction

        // A write clears the counter but keeps the increment of its own
        // cycle, so it is modelled right after that cycle's edge
        function void counter_write(int counter);
            count[counter] = step[counter];
        endfunction

        function void status_write(logic [31:0] value);
            sticky = sticky & ~value[6:0];
        endfunction

        function logic [31:0] register(int address);
            case (address & 12'hFFC)
                12'h000: return ID_VALUE;
                12'h004: return 32'(lanes);
                12'h008: return shadow;
                12'h00C: return {25'd0, sticky[6:1], 1'b1};
                12'h010: return 32'(count[MISSING]);
                12'h014: return 32'(count[DROPPED]);
                12'h018: return 32'(count[PIVOT]);
                12'h01C: return 32'(count[STALE]);
                12'h020: return 32'(count[OVERRUN]);
                default: return 32'd0;
            endcase
        endfunction

    endclass

endpackage
