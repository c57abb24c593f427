// ============================================================================
// rodeo_rfc.sv : RFI and crosstalk canceller, block top level
// ============================================================================
module rodeo_rfc #(
    parameter int LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         fft_tvalid,
    input  wire  [83:0] fft_tdata,
    input  wire  [13:0] fft_tuser,
    output logic        fft_tready,

    output logic        feq_tvalid,
    output logic [31:0] feq_tdata,
    output logic [13:0] feq_tuser,

    input  wire         dec_tvalid,
    input  wire  [23:0] dec_tdata,
    input  wire  [13:0] dec_tuser,
    output logic        dec_tready,

    input  wire  [11:0] apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire  [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire  [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0] scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================
    logic rst;
    logic rst_apb;

    rfc_reset_sync u_core_reset (
        .clk       (clk),
        .reset_n   (rst_n),
        .scan_mode (scan_mode),
        .rst       (rst)
    );

    rfc_reset_sync u_apb_reset (
        .clk       (pclk),
        .reset_n   (presetn),
        .scan_mode (scan_mode),
        .rst       (rst_apb)
    );

    // Scan chains are stitched after placement.
    assign scan_out = 16'd0;

    // ========================================================================
    // Nets between units
    // ========================================================================

    // Tones and decisions
    logic         tone_valid;
    logic [83:0]  tone_data;
    logic [13:0]  tone_index;
    logic [1:0]   tone_sym;
    logic [19:0]  tone_setting;
    logic         tone_start;
    logic [7:0]   tone_stamp;
    logic         dec_valid;
    logic [23:0]  dec_d;
    logic [13:0]  dec_index;

    // Retire stream
    logic         ret_valid;
    logic         ret_matched;
    logic [83:0]  ret_y;
    logic [23:0]  ret_d;
    logic [13:0]  ret_index;
    logic [1:0]   ret_sym;
    logic [19:0]  ret_setting;

    // Residual stream
    logic         res_valid;
    logic         res_matched;
    logic [59:0]  res_e;
    logic [13:0]  res_index;
    logic [1:0]   res_sym;
    logic [19:0]  res_setting;

    // Group sums
    logic         sum_valid;
    logic [215:0] sum_data;
    logic [8:0]   sum_group;
    logic [1:0]   sum_sym;
    logic [19:0]  sum_setting;

    // Solver queue
    logic         q_push;
    logic [8:0]   q_group;
    logic [1:0]   q_sym;
    logic         q_full;

    // Lanes
    logic [LANES-1:0]     lane_start;
    logic [2*LANES-1:0]   lane_sym;
    logic [LANES-1:0]     lane_busy;
    logic [LANES-1:0]     lane_cov_req;
    logic [LANES-1:0]     lane_cov_done;
    logic [231:0]         lane_cov_data;
    logic [LANES-1:0]     lane_ch_req;
    logic [LANES-1:0]     lane_ch_done;
    logic [95:0]          lane_ch_data;
    logic [LANES-1:0]     lane_wt_req;
    logic [LANES-1:0]     lane_wt_done;
    logic [103*LANES-1:0] lane_wt_data;
    logic [LANES-1:0]     pivot_inc;

    // ADAPT_EN of the last symbols
    logic [2:0]   adapt_hist;

    // Error events
    logic         missing_inc;
    logic         dropped_inc;
    logic         stale_inc;
    logic         overrun_inc;

    // Register requests
    logic         req_valid;
    logic         req_write;
    logic [11:2]  req_addr;
    logic [31:0]  req_wdata;
    logic [95:0]  req_chdata;
    logic         ack_valid;
    logic [31:0]  ack_rdata;
    logic         ack_err;
    logic [95:0]  ack_chdata;

    // Sweep
    logic         sweep;
    logic [7:0]   sweep_addr;
    logic [255:0] sweep_cov;
    logic [127:0] sweep_ch;
    logic [127:0] sweep_wt;
    logic         ready;

    // Weight memory: port 0 weight unit, 1 lanes, 2 firmware
    logic         wt_p0_req;
    logic [8:0]   wt_p0_group;
    logic         wt_p0_rvalid;
    logic         wt_p1_req;
    logic [8:0]   wt_p1_group;
    logic [102:0] wt_p1_wdata;
    logic         wt_p1_done;
    logic         wt_p2_req;
    logic [8:0]   wt_p2_group;
    logic         wt_p2_done;
    logic         wt_p2_rvalid;

    // Channel memory: port 0 residual, 1 firmware, 2 lanes
    logic         ch_p0_req;
    logic [8:0]   ch_p0_group;
    logic         ch_p0_rvalid;
    logic         ch_p1_req;
    logic         ch_p1_we;
    logic [8:0]   ch_p1_group;
    logic [95:0]  ch_p1_wdata;
    logic         ch_p1_done;
    logic         ch_p1_rvalid;
    logic         ch_p2_req;
    logic [8:0]   ch_p2_group;
    logic         ch_p2_done;
    logic         ch_p2_rvalid;

    // Covariance memory: port 0 merge, 1 lanes
    logic         cov_p0_req;
    logic         cov_p0_we;
    logic [8:0]   cov_p0_group;
    logic [231:0] cov_p0_wdata;
    logic         cov_p0_rvalid;
    logic         cov_p1_req;
    logic [8:0]   cov_p1_group;
    logic         cov_p1_done;
    logic         cov_p1_rvalid;

    // Results that no unit takes in full: read words with unused top bits,
    // the done of read-only port 0 users, the read side of write-only ports
    // and the third covariance port.
    // verilator lint_off UNUSEDSIGNAL
    logic [127:0]       wt_p0_rdata;
    logic [127:0]       wt_p2_rdata;
    logic [127:0]       ch_p0_rdata;
    logic [127:0]       ch_p1_rdata;
    logic [127:0]       ch_p2_rdata;
    logic [255:0]       cov_p0_rdata;
    logic [255:0]       cov_p1_rdata;
    logic [9*LANES-1:0] lane_group;
    logic               wt_p0_done;
    logic               wt_p1_rvalid;
    logic [127:0]       wt_p1_rdata;
    logic               ch_p0_done;
    logic               cov_p0_done;
    logic               cov_p2_done;
    logic               cov_p2_rvalid;
    logic [255:0]       cov_p2_rdata;
    // verilator lint_on UNUSEDSIGNAL

    // ========================================================================
    // Tone path
    // ========================================================================
    rfc_input u_input (
        .clk        (clk),
        .rst        (rst),
        .ready      (ready),
        .fft_tvalid (fft_tvalid),
        .fft_tdata  (fft_tdata),
        .fft_tuser  (fft_tuser),
        .fft_tready (fft_tready),
        .dec_tvalid (dec_tvalid),
        .dec_tdata  (dec_tdata),
        .dec_tuser  (dec_tuser),
        .dec_tready (dec_tready),
        .tone_valid (tone_valid),
        .tone_data  (tone_data),
        .tone_index (tone_index),
        .tone_sym   (tone_sym),
        .tone_start (tone_start),
        .tone_stamp (tone_stamp),
        .dec_valid  (dec_valid),
        .dec_d      (dec_d),
        .dec_index  (dec_index)
    );

    rfc_weight #(
        .LANES (LANES)
    ) u_weight (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .tone_valid (tone_valid),
        .tone_data  (tone_data),
        .tone_index (tone_index),
        .tone_sym   (tone_sym),
        .tone_start (tone_start),
        .adapt_hist (adapt_hist),
        .wt_req     (wt_p0_req),
        .wt_group   (wt_p0_group),
        .wt_rvalid  (wt_p0_rvalid),
        .wt_rdata   (wt_p0_rdata[102:0]),
        .feq_tvalid (feq_tvalid),
        .feq_tdata  (feq_tdata),
        .feq_tuser  (feq_tuser),
        .stale_inc  (stale_inc)
    );

    // ========================================================================
    // Adaptation loop
    // ========================================================================
    rfc_delay_line u_delay (
        .clk          (clk),
        .rst          (rst),
        .tone_valid   (tone_valid),
        .tone_data    (tone_data),
        .tone_index   (tone_index),
        .tone_sym     (tone_sym),
        .tone_setting (tone_setting),
        .tone_stamp   (tone_stamp),
        .dec_valid    (dec_valid),
        .dec_d        (dec_d),
        .dec_index    (dec_index),
        .ret_valid    (ret_valid),
        .ret_matched  (ret_matched),
        .ret_y        (ret_y),
        .ret_d        (ret_d),
        .ret_index    (ret_index),
        .ret_sym      (ret_sym),
        .ret_setting  (ret_setting),
        .missing_inc  (missing_inc),
        .dropped_inc  (dropped_inc)
    );

    rfc_residual u_residual (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .ret_valid   (ret_valid),
        .ret_matched (ret_matched),
        .ret_y       (ret_y),
        .ret_d       (ret_d),
        .ret_index   (ret_index),
        .ret_sym     (ret_sym),
        .ret_setting (ret_setting),
        .ch_req      (ch_p0_req),
        .ch_group    (ch_p0_group),
        .ch_rvalid   (ch_p0_rvalid),
        .ch_rdata    (ch_p0_rdata[95:0]),
        .res_valid   (res_valid),
        .res_matched (res_matched),
        .res_e       (res_e),
        .res_index   (res_index),
        .res_sym     (res_sym),
        .res_setting (res_setting)
    );

    rfc_covariance u_covariance (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .res_valid   (res_valid),
        .res_matched (res_matched),
        .res_e       (res_e),
        .res_index   (res_index),
        .res_sym     (res_sym),
        .res_setting (res_setting),
        .sum_valid   (sum_valid),
        .sum_data    (sum_data),
        .sum_group   (sum_group),
        .sum_sym     (sum_sym),
        .sum_setting (sum_setting)
    );

    rfc_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .sum_valid   (sum_valid),
        .sum_data    (sum_data),
        .sum_group   (sum_group),
        .sum_sym     (sum_sym),
        .sum_setting (sum_setting),
        .cov_req     (cov_p0_req),
        .cov_we      (cov_p0_we),
        .cov_group   (cov_p0_group),
        .cov_wdata   (cov_p0_wdata),
        .cov_rvalid  (cov_p0_rvalid),
        .cov_rdata   (cov_p0_rdata[215:0]),
        .q_push      (q_push),
        .q_group     (q_group),
        .q_sym       (q_sym),
        .q_full      (q_full),
        .overrun_inc (overrun_inc)
    );

    // ========================================================================
    // Solver
    // ========================================================================
    rfc_solver_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .q_push        (q_push),
        .q_group       (q_group),
        .q_sym         (q_sym),
        .q_full        (q_full),
        .lane_start    (lane_start),
        .lane_group    (lane_group),
        .lane_sym      (lane_sym),
        .lane_busy     (lane_busy),
        .lane_cov_req  (lane_cov_req),
        .lane_cov_done (lane_cov_done),
        .lane_cov_data (lane_cov_data),
        .lane_ch_req   (lane_ch_req),
        .lane_ch_done  (lane_ch_done),
        .lane_ch_data  (lane_ch_data),
        .lane_wt_req   (lane_wt_req),
        .lane_wt_done  (lane_wt_done),
        .lane_wt_data  (lane_wt_data),
        .cov_req       (cov_p1_req),
        .cov_group     (cov_p1_group),
        .cov_done      (cov_p1_done),
        .cov_rvalid    (cov_p1_rvalid),
        .cov_rdata     (cov_p1_rdata[231:0]),
        .ch_req        (ch_p2_req),
        .ch_group      (ch_p2_group),
        .ch_done       (ch_p2_done),
        .ch_rvalid     (ch_p2_rvalid),
        .ch_rdata      (ch_p2_rdata[95:0]),
        .wt_req        (wt_p1_req),
        .wt_group      (wt_p1_group),
        .wt_wdata      (wt_p1_wdata),
        .wt_done       (wt_p1_done)
    );

    for (genvar i = 0; i < LANES; i++) begin : u_lane

        rfc_solver_lane u_solver (
            .clk         (clk),
            .rst         (rst),
            .scan_en     (scan_en),
            .start       (lane_start[i]),
            .start_sym   (lane_sym[2*i +: 2]),
            .busy        (lane_busy[i]),
            .cov_req     (lane_cov_req[i]),
            .cov_done    (lane_cov_done[i]),
            .cov_data    (lane_cov_data),
            .ch_req      (lane_ch_req[i]),
            .ch_done     (lane_ch_done[i]),
            .ch_data     (lane_ch_data),
            .wt_req      (lane_wt_req[i]),
            .wt_done     (lane_wt_done[i]),
            .wt_data     (lane_wt_data[103*i +: 103]),
            .pivot_inc   (pivot_inc[i])
        );

    end

    // ========================================================================
    // Registers and APB
    // ========================================================================
    rfc_apb_bridge u_apb (
        .pclk        (pclk),
        .rst_apb     (rst_apb),
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .core_ready  (ready),
        .req_valid   (req_valid),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_chdata  (req_chdata),
        .ack_valid   (ack_valid),
        .ack_rdata   (ack_rdata),
        .ack_err     (ack_err),
        .ack_chdata  (ack_chdata)
    );

    rfc_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .ready        (ready),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_chdata   (req_chdata),
        .ack_valid    (ack_valid),
        .ack_rdata    (ack_rdata),
        .ack_err      (ack_err),
        .ack_chdata   (ack_chdata),
        .tone_valid   (tone_valid),
        .tone_start   (tone_start),
        .tone_setting (tone_setting),
        .adapt_hist   (adapt_hist),
        .missing_inc  (missing_inc),
        .dropped_inc  (dropped_inc),
        .pivot_inc    (pivot_inc),
        .stale_inc    (stale_inc),
        .overrun_inc  (overrun_inc),
        .ch_req       (ch_p1_req),
        .ch_we        (ch_p1_we),
        .ch_group     (ch_p1_group),
        .ch_wdata     (ch_p1_wdata),
        .ch_done      (ch_p1_done),
        .ch_rvalid    (ch_p1_rvalid),
        .ch_rdata     (ch_p1_rdata[95:0]),
        .wt_req       (wt_p2_req),
        .wt_group     (wt_p2_group),
        .wt_done      (wt_p2_done),
        .wt_rvalid    (wt_p2_rvalid),
        .wt_rdata     (wt_p2_rdata[102:0])
    );

    rfc_sweep u_sweep (
        .clk        (clk),
        .rst        (rst),
        .sweep      (sweep),
        .sweep_addr (sweep_addr),
        .cov_wdata  (sweep_cov),
        .ch_wdata   (sweep_ch),
        .wt_wdata   (sweep_wt),
        .ready      (ready)
    );

    // ========================================================================
    // Memories
    // ========================================================================
    rfc_sram_sp #(
        .WIDTH  (256),
        .USED   (232),
        .READS  (3'b011),
        .WRITES (3'b001)
    ) u_cov_mem (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .p0_req      (cov_p0_req),
        .p0_we       (cov_p0_we),
        .p0_group    (cov_p0_group),
        .p0_wdata    ({24'd0, cov_p0_wdata}),
        .p0_done     (cov_p0_done),
        .p0_rvalid   (cov_p0_rvalid),
        .p0_rdata    (cov_p0_rdata),
        .p1_req      (cov_p1_req),
        .p1_we       (1'b0),
        .p1_group    (cov_p1_group),
        .p1_wdata    (256'd0),
        .p1_done     (cov_p1_done),
        .p1_rvalid   (cov_p1_rvalid),
        .p1_rdata    (cov_p1_rdata),
        .p2_req      (1'b0),
        .p2_we       (1'b0),
        .p2_group    (9'd0),
        .p2_wdata    (256'd0),
        .p2_done     (cov_p2_done),
        .p2_rvalid   (cov_p2_rvalid),
        .p2_rdata    (cov_p2_rdata),
        .sweep       (sweep),
        .sweep_addr  (sweep_addr),
        .sweep_wdata (sweep_cov)
    );

    rfc_sram_sp #(
        .WIDTH  (128),
        .USED   (96),
        .READS  (3'b111),
        .WRITES (3'b010)
    ) u_ch_mem (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .p0_req      (ch_p0_req),
        .p0_we       (1'b0),
        .p0_group    (ch_p0_group),
        .p0_wdata    (128'd0),
        .p0_done     (ch_p0_done),
        .p0_rvalid   (ch_p0_rvalid),
        .p0_rdata    (ch_p0_rdata),
        .p1_req      (ch_p1_req),
        .p1_we       (ch_p1_we),
        .p1_group    (ch_p1_group),
        .p1_wdata    ({32'd0, ch_p1_wdata}),
        .p1_done     (ch_p1_done),
        .p1_rvalid   (ch_p1_rvalid),
        .p1_rdata    (ch_p1_rdata),
        .p2_req      (ch_p2_req),
        .p2_we       (1'b0),
        .p2_group    (ch_p2_group),
        .p2_wdata    (128'd0),
        .p2_done     (ch_p2_done),
        .p2_rvalid   (ch_p2_rvalid),
        .p2_rdata    (ch_p2_rdata),
        .sweep       (sweep),
        .sweep_addr  (sweep_addr),
        .sweep_wdata (sweep_ch)
    );

    rfc_sram_sp #(
        .WIDTH  (128),
        .USED   (103),
        .READS  (3'b101),
        .WRITES (3'b010)
    ) u_wt_mem (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .p0_req      (wt_p0_req),
        .p0_we       (1'b0),
        .p0_group    (wt_p0_group),
        .p0_wdata    (128'd0),
        .p0_done     (wt_p0_done),
        .p0_rvalid   (wt_p0_rvalid),
        .p0_rdata    (wt_p0_rdata),
        .p1_req      (wt_p1_req),
        .p1_we       (1'b1),
        .p1_group    (wt_p1_group),
        .p1_wdata    ({25'd0, wt_p1_wdata}),
        .p1_done     (wt_p1_done),
        .p1_rvalid   (wt_p1_rvalid),
        .p1_rdata    (wt_p1_rdata),
        .p2_req      (wt_p2_req),
        .p2_we       (1'b0),
        .p2_group    (wt_p2_group),
        .p2_wdata    (128'd0),
        .p2_done     (wt_p2_done),
        .p2_rvalid   (wt_p2_rvalid),
        .p2_rdata    (wt_p2_rdata),
        .sweep       (sweep),
        .sweep_addr  (sweep_addr),
        .sweep_wdata (sweep_wt)
    );

endmodule
