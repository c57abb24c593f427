// ============================================================================
// rfc_merge.sv : covariance merge with forgetting shift
// ============================================================================
module rfc_merge #(
    parameter int LANES = 2
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          sum_valid,
    input  wire  [215:0] sum_data,
    input  wire    [8:0] sum_group,
    input  wire    [1:0] sum_sym,
    input  wire   [19:0] sum_setting,

    output logic         cov_req,
    output logic         cov_we,
    output logic   [8:0] cov_group,
    output logic [231:0] cov_wdata,
    input  wire          cov_rvalid,
    input  wire  [215:0] cov_rdata,

    output logic         q_push,
    output logic   [8:0] q_group,
    output logic   [1:0] q_sym,
    input  wire          q_full,

    output logic         overrun_inc
);

    localparam int SPACING = 8;

    // ------------------------------------------------------------------------
    // Sum intake
    // ------------------------------------------------------------------------

    logic [2:0] busy_count;
    logic       busy;
    logic       offered;
    logic       accept;
    logic       too_soon;

    assign busy     = (busy_count != 3'd0);
    assign offered  = sum_valid & sum_setting[0];
    assign accept   = offered & ~busy;
    assign too_soon = offered & busy;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_count <= 3'd0;
        end else if (accept) begin
            busy_count <= 3'(SPACING - 1);
        end else if (busy) begin
            busy_count <= busy_count - 3'd1;
        end
    end

    logic         sum_clk;
    logic [215:0] held_sum;
    logic   [2:0] forget;
    logic  [15:0] load;

    rfc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        held_sum  <= sum_data;
        cov_group <= sum_group;
        q_sym     <= sum_sym;
        forget    <= sum_setting[3:1];
        load      <= sum_setting[19:4];
    end

    assign q_group = cov_group;

    // ------------------------------------------------------------------------
    // Difference and forgetting shift
    // ------------------------------------------------------------------------

    // The shift keeps one fraction bit, so halves = floor((S - R) / 2**FORGET)
    // and the round half up by FORGET + 1 bits is finished in the next cycle.
    logic [8:0][23:0] stored;
    logic [8:0][24:0] halves;
    logic               shifted;
    logic               read_clk;

    rfc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (cov_rvalid | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        for (int i = 0; i < 9; i++) begin
            logic signed [24:0] difference;

            difference = 25'($signed(held_sum[24*i +: 24])) - 25'($signed(cov_rdata[24*i +: 24]));

            stored[i] <= cov_rdata[24*i +: 24];
            halves[i] <= difference >>> forget;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            shifted <= 1'b0;
        end else begin
            shifted <= cov_rvalid;
        end
    end

    // ------------------------------------------------------------------------
    // Round, add and saturate
    // ------------------------------------------------------------------------

    logic             write_clk;
    logic [8:0][23:0] merged_words;

    rfc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (shifted | rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        for (int i = 0; i < 9; i++) begin
            logic signed [26:0] twice;
            logic signed [25:0] merged;

            twice  = (27'($signed(stored[i])) <<< 1) + 27'($signed(halves[i])) + 27'sd1;
            merged = 26'(twice >>> 1);

            if (merged > 26'sd8388607) begin
                merged_words[i] <= 24'h7fffff;
            end else if (merged < -26'sd8388608) begin
                merged_words[i] <= 24'h800000;
            end else begin
                merged_words[i] <= merged[23:0];
            end
        end
    end

    // LOAD of the sum's symbol is stored with the covariance for the lanes.
    // The held copy stays until the next sum is taken, after the write.
    assign cov_wdata = {load, merged_words};

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            cov_req <= 1'b0;
            cov_we  <= 1'b0;
        end else begin
            cov_req <= accept | shifted;
            cov_we  <= shifted;
        end
    end

    // ------------------------------------------------------------------------
    // Solver queue and overrun
    // ------------------------------------------------------------------------

    logic wanted;
    logic queue_lost;
    logic overrun_owed;
    logic overrun_two;

    assign wanted     = cov_we & ((LANES != 1) | (cov_group[0] == q_sym[0]));
    assign q_push     = wanted & ~q_full;
    assign queue_lost = wanted & q_full;

    // A late sum and a full queue can meet in one cycle, and the second
    // increment is then given in the next cycle without a late sum.
    assign overrun_two = (too_soon & queue_lost) | (too_soon & overrun_owed) | (queue_lost & overrun_owed);

    always_ff @(posedge clk) begin
        if (rst) begin
            overrun_inc  <= 1'b0;
            overrun_owed <= 1'b0;
        end else begin
            overrun_inc  <= too_soon | queue_lost | overrun_owed;
            overrun_owed <= overrun_two;
        end
    end

endmodule
