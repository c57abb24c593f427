// ============================================================================
// rfc_weight.sv : tone path weighting, exponent shift and saturation
// ============================================================================
module rfc_weight #(
    parameter int LANES = 2
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          tone_valid,
    input  wire   [83:0] tone_data,
    input  wire   [13:0] tone_index,
    input  wire    [1:0] tone_sym,
    input  wire          tone_start,

    input  wire    [2:0] adapt_hist,

    output logic         wt_req,
    output logic   [8:0] wt_group,
    input  wire          wt_rvalid,
    input  wire  [102:0] wt_rdata,

    output logic         feq_tvalid,
    output logic  [31:0] feq_tdata,
    output logic  [13:0] feq_tuser,

    output logic         stale_inc
);

    localparam int STALE_AGE = (LANES == 1) ? 2 : 1;

    // ------------------------------------------------------------------------
    // Cycle 1: group compare and weight read
    // ------------------------------------------------------------------------

    logic       held_valid;
    logic [8:0] held_group;
    logic       group_run;

    assign group_run = ~held_valid | tone_start | (tone_index[13:5] != held_group);
    assign wt_req    = tone_valid & group_run;
    assign wt_group  = tone_index[13:5];

    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else if (wt_req) begin
            held_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (wt_req) begin
            held_group <= tone_index[13:5];
        end
    end

    logic        valid_1;
    logic [83:0] ports_1;
    logic [13:0] index_1;
    logic  [1:0] sym_1;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= tone_valid;
        end
    end

    always_ff @(posedge clk) begin
        ports_1 <= tone_data;
        index_1 <= tone_index;
        sym_1   <= tone_sym;
    end

    // ------------------------------------------------------------------------
    // Cycle 2: weight memory access
    // ------------------------------------------------------------------------

    logic        valid_2;
    logic [83:0] ports_2;
    logic [13:0] index_2;
    logic  [1:0] sym_2;
    logic        adapt_2;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    // A tone in cycle 1 finds its own symbol newest in the ADAPT_EN history,
    // whatever the length of the symbols, so the history is sampled here.
    always_ff @(posedge clk) begin
        ports_2 <= ports_1;
        index_2 <= index_1;
        sym_2   <= sym_1;
        adapt_2 <= adapt_hist[0] & adapt_hist[1] & ((LANES != 1) | adapt_hist[2]);
    end

    // ------------------------------------------------------------------------
    // Cycle 3: weight select, conjugate and half products
    // ------------------------------------------------------------------------

    // Held weight set, loaded only by the tone path's own reads
    logic         held_clk;
    logic [100:0] held_word;

    rfc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (wt_rvalid | rst),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_word <= wt_rdata[100:0];
    end

    logic [100:0] word;

    assign word = wt_rvalid ? wt_rdata[100:0] : held_word;

    // Each 16 x 14 product is split on the port sample into a signed upper
    // 7 bits and an unsigned lower 7 bits, finished in cycle 4.
    logic [11:0][22:0] upper_3;
    logic [11:0][22:0] lower_3;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            logic signed [15:0] m_re;
            logic signed [15:0] m_im;
            logic signed [16:0] m_neg;
            logic signed [15:0] c_im;
            logic        [13:0] y_re;
            logic        [13:0] y_im;

            m_re  = word[32*k +: 16];
            m_im  = word[32*k+16 +: 16];
            m_neg = -17'(m_im);
            c_im  = (m_neg == 17'sd32768) ? 16'sh7fff : m_neg[15:0];
            y_re  = ports_2[28*k +: 14];
            y_im  = ports_2[28*k+14 +: 14];

            upper_3[4*k]   <= m_re * $signed(y_re[13:7]);
            lower_3[4*k]   <= m_re * $signed({1'b0, y_re[6:0]});
            upper_3[4*k+1] <= c_im * $signed(y_im[13:7]);
            lower_3[4*k+1] <= c_im * $signed({1'b0, y_im[6:0]});
            upper_3[4*k+2] <= m_re * $signed(y_im[13:7]);
            lower_3[4*k+2] <= m_re * $signed({1'b0, y_im[6:0]});
            upper_3[4*k+3] <= c_im * $signed(y_re[13:7]);
            lower_3[4*k+3] <= c_im * $signed({1'b0, y_re[6:0]});
        end
    end

    logic        valid_3;
    logic [13:0] index_3;
    logic  [1:0] sym_3;
    logic  [4:0] shift_3;
    logic  [1:0] tag_3;
    logic        adapt_3;
    logic        read_3;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_3 <= 1'b0;
            read_3  <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            read_3  <= wt_rvalid;
        end
    end

    always_ff @(posedge clk) begin
        index_3 <= index_2;
        sym_3   <= sym_2;
        adapt_3 <= adapt_2;
        shift_3 <= word[100:96];
        tag_3   <= wt_rdata[102:101];
    end

    // ------------------------------------------------------------------------
    // Cycle 4: carry-save sum of the twelve half products
    // ------------------------------------------------------------------------

    function automatic logic [1:0][33:0] add3(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        add3[0] = a ^ b ^ c;
        add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Five levels of 3:2 adders take thirteen terms to a sum and carry pair.
    function automatic logic [1:0][33:0] compress(input logic [12:0][33:0] terms);
        logic [3:0][1:0][33:0] level1;
        logic [2:0][1:0][33:0] level2;
        logic [1:0][1:0][33:0] level3;
        logic      [1:0][33:0] level4;
        level1[0] = add3(terms[0], terms[1], terms[2]);
        level1[1] = add3(terms[3], terms[4], terms[5]);
        level1[2] = add3(terms[6], terms[7], terms[8]);
        level1[3] = add3(terms[9], terms[10], terms[11]);
        level2[0] = add3(level1[0][0], level1[0][1], level1[1][0]);
        level2[1] = add3(level1[1][1], level1[2][0], level1[2][1]);
        level2[2] = add3(level1[3][0], level1[3][1], terms[12]);
        level3[0] = add3(level2[0][0], level2[0][1], level2[1][0]);
        level3[1] = add3(level2[1][1], level2[2][0], level2[2][1]);
        level4    = add3(level3[0][0], level3[0][1], level3[1][0]);
        return add3(level4[0], level4[1], level3[1][1]);
    endfunction

    // The real part subtracts two half products of each port as their
    // complement, so the six missing ones enter as the last term.
    logic [1:0][33:0] sum_re_4;
    logic [1:0][33:0] sum_im_4;

    always_ff @(posedge clk) begin
        logic [12:0][33:0] re_terms;
        logic [12:0][33:0] im_terms;

        for (int k = 0; k < 3; k++) begin
            re_terms[4*k]   = 34'($signed(upper_3[4*k])) << 7;
            re_terms[4*k+1] = 34'($signed(lower_3[4*k]));
            re_terms[4*k+2] = ~(34'($signed(upper_3[4*k+1])) << 7);
            re_terms[4*k+3] = ~34'($signed(lower_3[4*k+1]));
            im_terms[4*k]   = 34'($signed(upper_3[4*k+2])) << 7;
            im_terms[4*k+1] = 34'($signed(lower_3[4*k+2]));
            im_terms[4*k+2] = 34'($signed(upper_3[4*k+3])) << 7;
            im_terms[4*k+3] = 34'($signed(lower_3[4*k+3]));
        end
        re_terms[12] = 34'd6;
        im_terms[12] = 34'd0;

        sum_re_4 <= compress(re_terms);
        sum_im_4 <= compress(im_terms);
    end

    logic        valid_4;
    logic [13:0] index_4;
    logic  [4:0] shift_4;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
        end
    end

    always_ff @(posedge clk) begin
        index_4 <= index_3;
        shift_4 <= shift_3;
    end

    // Stale check
    logic [1:0] age;

    assign age = sym_3 - tag_3;

    always_ff @(posedge clk) begin
        if (rst) begin
            stale_inc <= 1'b0;
        end else begin
            stale_inc <= read_3 & (age > 2'(STALE_AGE)) & adapt_3;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 5: sum of the three ports
    // ------------------------------------------------------------------------

    logic signed [33:0] sum_re_5;
    logic signed [33:0] sum_im_5;

    always_ff @(posedge clk) begin
        sum_re_5 <= sum_re_4[0] + sum_re_4[1];
        sum_im_5 <= sum_im_4[0] + sum_im_4[1];
    end

    logic        valid_5;
    logic [13:0] index_5;
    logic  [4:0] shift_5;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4;
        end
    end

    always_ff @(posedge clk) begin
        index_5 <= index_4;
        shift_5 <= shift_4;
    end

    // ------------------------------------------------------------------------
    // Cycle 6: exponent shift, round half up, saturate
    // ------------------------------------------------------------------------

    function automatic logic [15:0] scale(input logic signed [33:0] value, input logic [4:0] shift);
        logic signed [34:0] halves;
        logic signed [34:0] rounded;
        logic signed [33:0] result;
        halves  = $signed({value, 1'b0}) >>> shift;
        rounded = halves + 35'sd1;
        result  = 34'(rounded >>> 1);
        if (result > 34'sd32767) begin
            return 16'h7fff;
        end else if (result < -34'sd32768) begin
            return 16'h8000;
        end else begin
            return result[15:0];
        end
    endfunction

    logic        valid_6;
    logic [13:0] index_6;
    logic [31:0] z_6;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_6 <= 1'b0;
        end else begin
            valid_6 <= valid_5;
        end
    end

    always_ff @(posedge clk) begin
        index_6 <= index_5;
        z_6     <= {scale(sum_im_5, shift_5), scale(sum_re_5, shift_5)};
    end

    // ------------------------------------------------------------------------
    // Cycle 7: output register at the pins
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            feq_tvalid <= 1'b0;
        end else begin
            feq_tvalid <= valid_6;
        end
    end

    always_ff @(posedge clk) begin
        feq_tdata <= z_6;
        feq_tuser <= index_6;
    end

endmodule
