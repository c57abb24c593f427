// ============================================================================
// rfc_solver_sched.sv : solver queue, lane dispatch, memory routing
// ============================================================================
module rfc_solver_sched #(
    parameter int LANES = 2
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    input  wire                  q_push,
    input  wire [8:0]            q_group,
    input  wire [1:0]            q_sym,
    output logic                 q_full,

    output logic [LANES-1:0]     lane_start,
    output logic [9*LANES-1:0]   lane_group,
    output logic [2*LANES-1:0]   lane_sym,
    input  wire  [LANES-1:0]     lane_busy,

    input  wire  [LANES-1:0]     lane_cov_req,
    output logic [LANES-1:0]     lane_cov_done,
    output logic [231:0]         lane_cov_data,
    input  wire  [LANES-1:0]     lane_ch_req,
    output logic [LANES-1:0]     lane_ch_done,
    output logic [95:0]          lane_ch_data,
    input  wire  [LANES-1:0]     lane_wt_req,
    output logic [LANES-1:0]     lane_wt_done,
    input  wire  [103*LANES-1:0] lane_wt_data,

    output logic                 cov_req,
    output logic [8:0]           cov_group,
    input  wire                  cov_done,
    input  wire                  cov_rvalid,
    input  wire  [231:0]         cov_rdata,

    output logic                 ch_req,
    output logic [8:0]           ch_group,
    input  wire                  ch_done,
    input  wire                  ch_rvalid,
    input  wire  [95:0]          ch_rdata,

    output logic                 wt_req,
    output logic [8:0]           wt_group,
    output logic [102:0]         wt_wdata,
    input  wire                  wt_done
);

    localparam int DEPTH = 128;

    function automatic logic [1:0] first_set(input logic [LANES-1:0] mask);
        logic [1:0] index;
        index = 2'd0;
        for (int i = LANES - 1; i >= 0; i--) begin
            if (mask[i]) begin
                index = 2'(i);
            end
        end
        return index;
    endfunction

    // ========================================================================
    // Solver queue
    // ========================================================================
    logic [10:0] queue [DEPTH];
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [7:0]  count;
    logic        push;
    logic        pop;

    assign q_full = count[7];
    assign push   = q_push & ~q_full;

    // Each row has its own clock gate, so the rows need no load multiplexer
    for (genvar k = 0; k < DEPTH; k++) begin : g_row
        logic row_clk;

        rfc_clock_gate u_row_gate (
            .clk         (clk),
            .enable      ((push & (tail == 7'(k))) | rst),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        logic [10:0] entry;

        always_ff @(posedge row_clk) begin
            entry <= {q_sym, q_group};
        end

        assign queue[k] = entry;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head  <= 7'd0;
            tail  <= 7'd0;
            count <= 8'd0;
        end else begin
            if (push) begin
                tail <= tail + 7'd1;
            end
            if (pop) begin
                head <= head + 7'd1;
            end
            count <= count + {7'd0, push} - {7'd0, pop};
        end
    end

    // ========================================================================
    // Dispatch
    // ========================================================================
    // A lane is counted busy from its start until its own busy has crossed
    // back through busy_seen, two cycles later.
    logic [LANES-1:0] busy_seen;
    logic [LANES-1:0] start_seen;
    logic [LANES-1:0] lane_free;
    logic [1:0]       free_lane;

    assign lane_free = ~busy_seen & ~lane_start & ~start_seen;
    assign free_lane = first_set(lane_free);
    assign pop       = (count != 8'd0) & (|lane_free);

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_seen  <= '0;
            start_seen <= '0;
            lane_start <= '0;
        end else begin
            busy_seen  <= lane_busy;
            start_seen <= lane_start;
            for (int i = 0; i < LANES; i++) begin
                lane_start[i] <= pop & (free_lane == 2'(i));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            if (pop & (free_lane == 2'(i))) begin
                lane_group[9*i +: 9] <= queue[head][8:0];
                lane_sym[2*i +: 2]   <= queue[head][10:9];
            end
        end
    end

    // write_group follows the lane's group only while the lane has no write
    // waiting, because the lane can be started on its next group, and that
    // solve can end, before the write is granted.
    logic [8:0] write_group [LANES];

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            if (~lane_wt_req[i]) begin
                write_group[i] <= lane_group[9*i +: 9];
            end
        end
    end

    // ========================================================================
    // Covariance reads, port 1
    // ========================================================================
    logic       cov_active;
    logic [1:0] cov_owner;
    logic [1:0] cov_pick;

    assign cov_pick = first_set(lane_cov_req);

    always_ff @(posedge clk) begin
        if (rst) begin
            cov_active    <= 1'b0;
            cov_req       <= 1'b0;
            lane_cov_done <= '0;
        end else begin
            if (~cov_active & (|lane_cov_req)) begin
                cov_active <= 1'b1;
                cov_req    <= 1'b1;
            end else if (|lane_cov_done) begin
                cov_active <= 1'b0;
            end
            if (cov_done) begin
                cov_req <= 1'b0;
            end
            for (int i = 0; i < LANES; i++) begin
                lane_cov_done[i] <= cov_rvalid & (cov_owner == 2'(i));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~cov_active & (|lane_cov_req)) begin
            cov_owner <= cov_pick;
            for (int i = 0; i < LANES; i++) begin
                if (cov_pick == 2'(i)) begin
                    cov_group <= lane_group[9*i +: 9];
                end
            end
        end
    end

    logic cov_data_clk;

    rfc_clock_gate u_cov_data_gate (
        .clk         (clk),
        .enable      (cov_rvalid | rst),
        .test_enable (scan_en),
        .gated_clk   (cov_data_clk)
    );

    always_ff @(posedge cov_data_clk) begin
        lane_cov_data <= cov_rdata;
    end

    // ========================================================================
    // Channel reads, port 2
    // ========================================================================
    logic       ch_active;
    logic [1:0] ch_owner;
    logic [1:0] ch_pick;

    assign ch_pick = first_set(lane_ch_req);

    always_ff @(posedge clk) begin
        if (rst) begin
            ch_active    <= 1'b0;
            ch_req       <= 1'b0;
            lane_ch_done <= '0;
        end else begin
            if (~ch_active & (|lane_ch_req)) begin
                ch_active <= 1'b1;
                ch_req    <= 1'b1;
            end else if (|lane_ch_done) begin
                ch_active <= 1'b0;
            end
            if (ch_done) begin
                ch_req <= 1'b0;
            end
            for (int i = 0; i < LANES; i++) begin
                lane_ch_done[i] <= ch_rvalid & (ch_owner == 2'(i));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (~ch_active & (|lane_ch_req)) begin
            ch_owner <= ch_pick;
            for (int i = 0; i < LANES; i++) begin
                if (ch_pick == 2'(i)) begin
                    ch_group <= lane_group[9*i +: 9];
                end
            end
        end
    end

    logic ch_data_clk;

    rfc_clock_gate u_ch_data_gate (
        .clk         (clk),
        .enable      (ch_rvalid | rst),
        .test_enable (scan_en),
        .gated_clk   (ch_data_clk)
    );

    always_ff @(posedge ch_data_clk) begin
        lane_ch_data <= ch_rdata;
    end

    // ========================================================================
    // Weight writes, port 1
    // ========================================================================
    logic       wt_active;
    logic [1:0] wt_owner;
    logic [1:0] wt_pick;
    logic       wt_grant;

    assign wt_pick  = first_set(lane_wt_req);
    assign wt_grant = ~wt_active & (|lane_wt_req);

    always_ff @(posedge clk) begin
        if (rst) begin
            wt_active    <= 1'b0;
            wt_req       <= 1'b0;
            lane_wt_done <= '0;
        end else begin
            if (wt_grant) begin
                wt_active <= 1'b1;
                wt_req    <= 1'b1;
            end else if (|lane_wt_done) begin
                wt_active <= 1'b0;
            end
            if (wt_done) begin
                wt_req <= 1'b0;
            end
            for (int i = 0; i < LANES; i++) begin
                lane_wt_done[i] <= wt_done & (wt_owner == 2'(i));
            end
        end
    end

    logic wt_data_clk;

    rfc_clock_gate u_wt_data_gate (
        .clk         (clk),
        .enable      (wt_grant | rst),
        .test_enable (scan_en),
        .gated_clk   (wt_data_clk)
    );

    always_ff @(posedge wt_data_clk) begin
        wt_owner <= wt_pick;
        for (int i = 0; i < LANES; i++) begin
            if (wt_pick == 2'(i)) begin
                wt_wdata <= lane_wt_data[103*i +: 103];
                wt_group <= write_group[i];
            end
        end
    end

endmodule
