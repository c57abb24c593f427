// ============================================================================
// rfc_residual.sv : residual of the delayed ports
// ============================================================================
module rfc_residual (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         ret_valid,
    input  wire         ret_matched,
    input  wire  [83:0] ret_y,
    input  wire  [23:0] ret_d,
    input  wire  [13:0] ret_index,
    input  wire   [1:0] ret_sym,
    input  wire  [19:0] ret_setting,

    output logic        ch_req,
    output logic  [8:0] ch_group,
    input  wire         ch_rvalid,
    input  wire  [95:0] ch_rdata,

    output logic        res_valid,
    output logic        res_matched,
    output logic [59:0] res_e,
    output logic [13:0] res_index,
    output logic  [1:0] res_sym,
    output logic [19:0] res_setting
);

    localparam int DELAY = 4;

    // ------------------------------------------------------------------------
    // Group run and channel read
    // ------------------------------------------------------------------------

    logic        run_valid;
    logic [10:0] run_id;
    logic        run_start;

    assign run_start = ret_valid & (~run_valid | ({ret_sym, ret_index[13:5]} != run_id));

    always_ff @(posedge clk) begin
        if (rst) begin
            run_valid <= 1'b0;
            ch_req    <= 1'b0;
        end else begin
            run_valid <= run_valid | ret_valid;
            ch_req    <= run_start;
        end
    end

    always_ff @(posedge clk) begin
        if (run_start) begin
            run_id <= {ret_sym, ret_index[13:5]};
        end
        ch_group <= ret_index[13:5];
    end

    // Held channel vector, loaded four cycles after the run's first entry
    logic        held_clk;
    logic [95:0] held_h;

    rfc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (ch_rvalid | rst),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_h <= ch_rdata;
    end

    // ------------------------------------------------------------------------
    // Entry delay to the channel vector
    // ------------------------------------------------------------------------

    logic [DELAY-1:0]       valid_q;
    logic [DELAY-1:0]       matched_q;
    logic [DELAY-1:0][83:0] y_q;
    logic [DELAY-1:0][23:0] d_q;
    logic [DELAY-1:0][13:0] index_q;
    logic [DELAY-1:0] [1:0] sym_q;
    logic [DELAY-1:0][19:0] setting_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[DELAY-2:0], ret_valid};
        end
    end

    always_ff @(posedge clk) begin
        matched_q <= {matched_q[DELAY-2:0], ret_matched};
        y_q       <= {y_q[DELAY-2:0], ret_y};
        d_q       <= {d_q[DELAY-2:0], ret_d};
        index_q   <= {index_q[DELAY-2:0], ret_index};
        sym_q     <= {sym_q[DELAY-2:0], ret_sym};
        setting_q <= {setting_q[DELAY-2:0], ret_setting};
    end

    // ------------------------------------------------------------------------
    // Channel times decision
    // ------------------------------------------------------------------------

    // The four real products of each port are kept apart, and their sum
    // joins the rounding add of the next cycle.
    logic         [2:0][27:0] hd_rr;
    logic         [2:0][27:0] hd_ii;
    logic         [2:0][27:0] hd_ri;
    logic         [2:0][27:0] hd_ir;
    logic        [83:0] y_p;
    logic               valid_p;
    logic               matched_p;
    logic        [13:0] index_p;
    logic         [1:0] sym_p;
    logic        [19:0] setting_p;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            logic signed [15:0] h_re;
            logic signed [15:0] h_im;
            logic signed [11:0] d_re;
            logic signed [11:0] d_im;

            h_re = held_h[32*k +: 16];
            h_im = held_h[32*k+16 +: 16];
            d_re = d_q[DELAY-1][11:0];
            d_im = d_q[DELAY-1][23:12];

            hd_rr[k] <= h_re * d_re;
            hd_ii[k] <= h_im * d_im;
            hd_ri[k] <= h_re * d_im;
            hd_ir[k] <= h_im * d_re;
        end
        y_p       <= y_q[DELAY-1];
        matched_p <= matched_q[DELAY-1];
        index_p   <= index_q[DELAY-1];
        sym_p     <= sym_q[DELAY-1];
        setting_p <= setting_q[DELAY-1];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_p <= 1'b0;
        end else begin
            valid_p <= valid_q[DELAY-1];
        end
    end

    // ------------------------------------------------------------------------
    // Residual and rounding
    // ------------------------------------------------------------------------

    // Only bits 30:16 of the difference survive the rounding shift.
    function automatic logic [14:0] round16(input logic signed [30:0] difference);
        return 15'(difference >>> 16);
    endfunction

    logic [2:0][14:0] rounded_re;
    logic [2:0][14:0] rounded_im;
    logic             valid_r;
    logic             matched_r;
    logic      [13:0] index_r;
    logic       [1:0] sym_r;
    logic      [19:0] setting_r;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            logic signed [30:0] y_re;
            logic signed [30:0] y_im;

            y_re = 31'($signed(y_p[28*k +: 14])) <<< 11;
            y_im = 31'($signed(y_p[28*k+14 +: 14])) <<< 11;

            rounded_re[k] <= round16(y_re - 31'($signed(hd_rr[k])) + 31'($signed(hd_ii[k])) + 31'sd32768);
            rounded_im[k] <= round16(y_im - 31'($signed(hd_ri[k])) - 31'($signed(hd_ir[k])) + 31'sd32768);
        end
        matched_r <= matched_p;
        index_r   <= index_p;
        sym_r     <= sym_p;
        setting_r <= setting_p;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_r <= 1'b0;
        end else begin
            valid_r <= valid_p;
        end
    end

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    function automatic logic [9:0] saturate(input logic signed [14:0] rounded);
        if (rounded > 15'sd511) begin
            return 10'h1ff;
        end else if (rounded < -15'sd512) begin
            return 10'h200;
        end else begin
            return rounded[9:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            res_e[20*k +: 10]    <= saturate($signed(rounded_re[k]));
            res_e[20*k+10 +: 10] <= saturate($signed(rounded_im[k]));
        end
        res_matched <= matched_r;
        res_index   <= index_r;
        res_sym     <= sym_r;
        res_setting <= setting_r;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= valid_r;
        end
    end

endmodule
