// ============================================================================
// rfc_regs.sv : core-side register file and firmware memory access
// ============================================================================
module rfc_regs #(
    parameter int LANES = 2
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    input  wire               ready,

    input  wire               req_valid,
    input  wire               req_write,
    input  wire  [11:2]       req_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire  [31:0]       req_wdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire  [95:0]       req_chdata,
    output logic              ack_valid,
    output logic [31:0]       ack_rdata,
    output logic              ack_err,
    output logic [95:0]       ack_chdata,

    input  wire               tone_valid,
    input  wire               tone_start,
    output logic [19:0]       tone_setting,
    output logic [2:0]        adapt_hist,

    input  wire               missing_inc,
    input  wire               dropped_inc,
    input  wire  [LANES-1:0]  pivot_inc,
    input  wire               stale_inc,
    input  wire               overrun_inc,

    output logic              ch_req,
    output logic              ch_we,
    output logic [8:0]        ch_group,
    output logic [95:0]       ch_wdata,
    input  wire               ch_done,
    input  wire               ch_rvalid,
    input  wire  [95:0]       ch_rdata,

    output logic              wt_req,
    output logic [8:0]        wt_group,
    input  wire               wt_done,
    input  wire               wt_rvalid,
    input  wire  [102:0]      wt_rdata
);

    // ------------------------------------------------------------------------
    // Register map, word addresses
    // ------------------------------------------------------------------------
    localparam logic [11:2] ADDR_ID          = 10'h000;
    localparam logic [11:2] ADDR_CONFIG      = 10'h001;
    localparam logic [11:2] ADDR_CTRL        = 10'h002;
    localparam logic [11:2] ADDR_STATUS      = 10'h003;
    localparam logic [11:2] ADDR_MISSING_CNT = 10'h004;
    localparam logic [11:2] ADDR_DROPPED_CNT = 10'h005;
    localparam logic [11:2] ADDR_PIVOT_CNT   = 10'h006;
    localparam logic [11:2] ADDR_STALE_CNT   = 10'h007;
    localparam logic [11:2] ADDR_OVERRUN_CNT = 10'h008;
    localparam logic [11:2] ADDR_CH_CMD      = 10'h013;
    localparam logic [11:2] ADDR_WT_CMD      = 10'h018;
    localparam logic [11:2] ADDR_WT_DATA0    = 10'h019;
    localparam logic [11:2] ADDR_WT_DATA1    = 10'h01A;
    localparam logic [11:2] ADDR_WT_DATA2    = 10'h01B;
    localparam logic [11:2] ADDR_WT_DATA3    = 10'h01C;

    localparam logic [31:0] BLOCK_ID = 32'h5246_4331;

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------
    logic write_ctrl;
    logic write_status;
    logic write_count [5];
    logic start_channel;
    logic start_weight;
    logic simple;

    assign write_ctrl     = req_valid & req_write & (req_addr == ADDR_CTRL);
    assign write_status   = req_valid & req_write & (req_addr == ADDR_STATUS);
    assign write_count[0] = req_valid & req_write & (req_addr == ADDR_MISSING_CNT);
    assign write_count[1] = req_valid & req_write & (req_addr == ADDR_DROPPED_CNT);
    assign write_count[2] = req_valid & req_write & (req_addr == ADDR_PIVOT_CNT);
    assign write_count[3] = req_valid & req_write & (req_addr == ADDR_STALE_CNT);
    assign write_count[4] = req_valid & req_write & (req_addr == ADDR_OVERRUN_CNT);
    assign start_channel  = req_valid & req_write & (req_addr == ADDR_CH_CMD);
    assign start_weight   = req_valid & req_write & (req_addr == ADDR_WT_CMD);
    assign simple         = req_valid & ~start_channel & ~start_weight;

    // ------------------------------------------------------------------------
    // CTRL shadow and symbol setting
    // ------------------------------------------------------------------------
    logic        shadow_adapt;
    logic [2:0]  shadow_forget;
    logic [15:0] shadow_load;
    logic [19:0] shadow_setting;
    logic [19:0] setting;

    always_ff @(posedge clk) begin
        if (rst) begin
            shadow_adapt  <= 1'b0;
            shadow_forget <= 3'd0;
            shadow_load   <= 16'd0;
        end else if (write_ctrl) begin
            shadow_adapt  <= req_wdata[0];
            shadow_forget <= req_wdata[6:4];
            shadow_load   <= req_wdata[31:16];
        end
    end

    assign shadow_setting = {shadow_load, shadow_forget, shadow_adapt};

    always_ff @(posedge clk) begin
        if (rst) begin
            setting <= 20'd0;
        end else if (tone_valid & tone_start) begin
            setting <= shadow_setting;
        end
    end

    // The first tone of a symbol is written to the delay line in the cycle
    // of the copy, so it takes the shadow itself.
    assign tone_setting = tone_start ? shadow_setting : setting;

    // ADAPT_EN of the last symbols, newest in bit 0
    logic adapt_previous;

    always_ff @(posedge clk) begin
        if (rst) begin
            adapt_previous <= 1'b0;
        end else if (tone_valid & tone_start) begin
            adapt_previous <= setting[0];
        end
    end

    if (LANES == 1) begin : two_before
        logic adapt_earlier;

        always_ff @(posedge clk) begin
            if (rst) begin
                adapt_earlier <= 1'b0;
            end else if (tone_valid & tone_start) begin
                adapt_earlier <= adapt_previous;
            end
        end

        assign adapt_hist = {adapt_earlier, adapt_previous, setting[0]};
    end else begin : one_before
        assign adapt_hist = {1'b0, adapt_previous, setting[0]};
    end

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------
    // A write clears the counter but keeps an increment of the same cycle.
    logic [1:0]  count_step [5];
    logic [15:0] count      [5];

    always_comb begin
        count_step[0] = {1'b0, missing_inc};
        count_step[1] = {1'b0, dropped_inc};
        count_step[2] = 2'($countones(pivot_inc));
        count_step[3] = {1'b0, stale_inc};
        count_step[4] = {1'b0, overrun_inc};
    end

    for (genvar k = 0; k < 5; k++) begin : counter

        logic [15:0] value;
        logic [16:0] value_sum;

        assign value_sum = {1'b0, value} + {15'd0, count_step[k]};

        always_ff @(posedge clk) begin
            if (rst) begin
                value <= 16'd0;
            end else if (write_count[k]) begin
                value <= 16'(count_step[k]);
            end else if (value_sum[16]) begin
                value <= 16'hFFFF;
            end else begin
                value <= value_sum[15:0];
            end
        end

        assign count[k] = value;

    end

    // ------------------------------------------------------------------------
    // STATUS sticky bits
    // ------------------------------------------------------------------------
    // A bit set in the cycle of a write-one-to-clear stays set.
    logic       ready_seen;
    logic [6:1] status_set;
    logic [6:1] status;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= ready;
        end
    end

    assign status_set[1] = ready & ~ready_seen;
    assign status_set[2] = missing_inc;
    assign status_set[3] = dropped_inc;
    assign status_set[4] = |pivot_inc;
    assign status_set[5] = stale_inc;
    assign status_set[6] = overrun_inc;

    always_ff @(posedge clk) begin
        if (rst) begin
            status <= 6'd0;
        end else if (write_status) begin
            status <= (status & ~req_wdata[6:1]) | status_set;
        end else begin
            status <= status | status_set;
        end
    end

    // ------------------------------------------------------------------------
    // Channel memory access
    // ------------------------------------------------------------------------
    // The request fields come from the crossing, which holds them until the
    // acknowledge.
    always_ff @(posedge clk) begin
        if (rst) begin
            ch_req <= 1'b0;
        end else if (start_channel) begin
            ch_req <= 1'b1;
        end else if (ch_done) begin
            ch_req <= 1'b0;
        end
    end

    assign ch_we    = ~req_wdata[31];
    assign ch_group = req_wdata[8:0];
    assign ch_wdata = req_chdata;

    // ------------------------------------------------------------------------
    // Weight memory read
    // ------------------------------------------------------------------------
    logic         weight_clk;
    logic [102:0] weight_word;

    always_ff @(posedge clk) begin
        if (rst) begin
            wt_req <= 1'b0;
        end else if (start_weight) begin
            wt_req <= 1'b1;
        end else if (wt_done) begin
            wt_req <= 1'b0;
        end
    end

    assign wt_group = req_wdata[8:0];

    rfc_clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (wt_rvalid | rst),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        if (rst) begin
            weight_word <= 103'd0;
        end else begin
            weight_word <= wt_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    logic [31:0] read_mux;
    logic        read_miss;

    always_comb begin
        read_mux  = 32'd0;
        read_miss = 1'b0;
        case (req_addr)
            ADDR_ID          : read_mux = BLOCK_ID;
            ADDR_CONFIG      : read_mux = 32'(LANES);
            ADDR_CTRL        : read_mux = {shadow_load, 9'd0, shadow_forget, 3'd0, shadow_adapt};
            ADDR_STATUS      : read_mux = {25'd0, status, 1'b1};
            ADDR_MISSING_CNT : read_mux = {16'd0, count[0]};
            ADDR_DROPPED_CNT : read_mux = {16'd0, count[1]};
            ADDR_PIVOT_CNT   : read_mux = {16'd0, count[2]};
            ADDR_STALE_CNT   : read_mux = {16'd0, count[3]};
            ADDR_OVERRUN_CNT : read_mux = {16'd0, count[4]};
            ADDR_CH_CMD      : read_mux = 32'd0;
            ADDR_WT_CMD      : read_mux = 32'd0;
            ADDR_WT_DATA0    : read_mux = weight_word[31:0];
            ADDR_WT_DATA1    : read_mux = weight_word[63:32];
            ADDR_WT_DATA2    : read_mux = weight_word[95:64];
            ADDR_WT_DATA3    : read_mux = {25'd0, weight_word[102:96]};
            default          : read_miss = 1'b1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------
    // Register accesses answer in the cycle of the request. A channel write
    // answers in the cycle the memory takes it, and a read when its data is
    // valid.
    assign ack_valid  = simple | (ch_done & ch_we) | ch_rvalid | wt_rvalid;
    assign ack_rdata  = (simple & ~req_write) ? read_mux : 32'd0;
    assign ack_err    = simple & read_miss;
    assign ack_chdata = ch_rdata;

endmodule
