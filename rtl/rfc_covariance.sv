// ============================================================================
// rfc_covariance.sv : residual outer product and group accumulation
// ============================================================================
module rfc_covariance (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          res_valid,
    input  wire          res_matched,
    input  wire   [59:0] res_e,
    input  wire   [13:0] res_index,
    input  wire    [1:0] res_sym,
    input  wire   [19:0] res_setting,

    output logic         sum_valid,
    output logic [215:0] sum_data,
    output logic   [8:0] sum_group,
    output logic   [1:0] sum_sym,
    output logic  [19:0] sum_setting
);

    // ------------------------------------------------------------------------
    // Outer product
    // ------------------------------------------------------------------------

    function automatic logic signed [9:0] conjugate_im(input logic signed [9:0] value);
        return (value == -10'sd512) ? 10'sd511 : -value;
    endfunction

    logic signed [9:0] e_re [3];
    logic signed [9:0] e_im [3];
    logic signed [9:0] c_im [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            e_re[k] = res_e[20*k +: 10];
            e_im[k] = res_e[20*k+10 +: 10];
            c_im[k] = conjugate_im(e_im[k]);
        end
    end

    // Products of e_a * conj(e_b) for the three upper pairs
    logic signed [20:0] product [9];

    always_comb begin
        product[0] = 21'(e_re[0] * e_re[0]) + 21'(e_im[0] * e_im[0]);
        product[1] = 21'(e_re[1] * e_re[1]) + 21'(e_im[1] * e_im[1]);
        product[2] = 21'(e_re[2] * e_re[2]) + 21'(e_im[2] * e_im[2]);
        product[3] = 21'(e_re[0] * e_re[1]) - 21'(e_im[0] * c_im[1]);
        product[4] = 21'(e_re[0] * c_im[1]) + 21'(e_im[0] * e_re[1]);
        product[5] = 21'(e_re[0] * e_re[2]) - 21'(e_im[0] * c_im[2]);
        product[6] = 21'(e_re[0] * c_im[2]) + 21'(e_im[0] * e_re[2]);
        product[7] = 21'(e_re[1] * e_re[2]) - 21'(e_im[1] * c_im[2]);
        product[8] = 21'(e_re[1] * c_im[2]) + 21'(e_im[1] * e_re[2]);
    end

    // A missing entry, and an idle cycle, add zero
    logic         prod_valid;
    logic         prod_matched;
    logic [188:0] prod_data;
    logic  [13:0] prod_index;
    logic   [1:0] prod_sym;
    logic  [19:0] prod_setting;

    always_ff @(posedge clk) begin
        if (rst) begin
            prod_valid <= 1'b0;
        end else begin
            prod_valid <= res_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 9; i++) begin
            prod_data[21*i +: 21] <= (res_valid & res_matched) ? product[i] : 21'sd0;
        end
        prod_matched <= res_matched;
        prod_index   <= res_index;
        prod_sym     <= res_sym;
        prod_setting <= res_setting;
    end

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    logic         group_valid;
    logic [215:0] group_data;
    logic   [8:0] group_number;
    logic   [1:0] group_sym;
    logic  [19:0] group_setting;

    rfc_accum u_accum (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .prod_valid    (prod_valid),
        .prod_matched  (prod_matched),
        .prod_data     (prod_data),
        .prod_index    (prod_index),
        .prod_sym      (prod_sym),
        .prod_setting  (prod_setting),
        .group_valid   (group_valid),
        .group_data    (group_data),
        .group_number  (group_number),
        .group_sym     (group_sym),
        .group_setting (group_setting)
    );

    // ------------------------------------------------------------------------
    // Repeater toward the merge
    // ------------------------------------------------------------------------

    logic repeat_clk;

    rfc_clock_gate u_repeat_gate (
        .clk         (clk),
        .enable      (group_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (repeat_clk)
    );

    always_ff @(posedge repeat_clk) begin
        sum_data    <= group_data;
        sum_group   <= group_number;
        sum_sym     <= group_sym;
        sum_setting <= group_setting;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= group_valid;
        end
    end

endmodule
