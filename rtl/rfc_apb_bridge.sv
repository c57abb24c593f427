// ============================================================================
// rfc_apb_bridge.sv : APB slave and register request crossing
// ============================================================================
module rfc_apb_bridge (
    input  wire         pclk,
    input  wire         rst_apb,
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // verilator lint_off UNUSEDSIGNAL
    input  wire  [11:0] apb_paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire  [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    input  wire         core_ready,

    output logic        req_valid,
    output logic        req_write,
    output logic [11:2] req_addr,
    output logic [31:0] req_wdata,
    output logic [95:0] req_chdata,
    input  wire         ack_valid,
    input  wire  [31:0] ack_rdata,
    input  wire         ack_err,
    input  wire  [95:0] ack_chdata
);

    // ========================================================================
    // APB side, pclk
    // ========================================================================

    typedef enum logic [1:0] {
        IDLE = 2'd0,
        PEND = 2'd1,
        WAIT = 2'd2
    } state_t;

    state_t      state;
    logic        ready_sync;
    logic        ack_sync;
    logic        req_toggle;
    logic        ack_toggle;
    logic        crossing_idle;

    // Write data bits 15:9 belong to no register, so they are not kept.
    logic         pc_write;
    logic  [11:2] pc_addr;
    logic [31:16] pc_wdata_upper;
    logic   [8:0] pc_wdata_lower;
    logic  [31:0] stage [3];

    logic        core_err;
    logic [31:0] core_rdata;
    logic [95:0] core_chdata;

    // ------------------------------------------------------------------------
    // Synchronizers into pclk
    // ------------------------------------------------------------------------
    // Neither has an APB reset: a cleared copy of the acknowledge would make
    // an open request look answered.
    rfc_sync u_ready_sync (
        .clk      (pclk),
        .rst      (1'b0),
        .data_in  (core_ready),
        .data_out (ready_sync)
    );

    rfc_sync u_ack_sync (
        .clk      (pclk),
        .rst      (1'b0),
        .data_in  (ack_toggle),
        .data_out (ack_sync)
    );

    assign crossing_idle = (req_toggle == ack_sync);

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    logic [11:2] word;
    logic        is_stage;
    logic        is_core;
    logic        unmapped;

    assign word     = apb_paddr[11:2];
    assign is_stage = (word >= 10'h010) & (word <= 10'h012);
    assign is_core  = (word <= 10'h008) | (word == 10'h013) | ((word >= 10'h018) & (word <= 10'h01C));
    assign unmapped = ~is_stage & ~is_core;

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------
    // A transfer is decided from the pins at its setup edge, or later while
    // an abandoned request still holds the crossing. Every term is held off
    // while the bridge is in reset, since the pins may take any value then.
    logic active;
    logic waiting;
    logic refuse;
    logic stage_read;
    logic stage_write;
    logic issue;
    logic abort;
    logic complete;
    logic respond;
    logic channel_read;

    assign active       = ~rst_apb & (((state == IDLE) & apb_psel & ~apb_penable) | (state == PEND));
    assign waiting      = ~rst_apb & (state == WAIT);
    assign refuse       = active & (~ready_sync | unmapped);
    assign stage_read   = active & ready_sync & is_stage & ~apb_pwrite;
    assign stage_write  = active & ready_sync & is_stage & apb_pwrite & crossing_idle;
    assign issue        = active & ready_sync & is_core & crossing_idle;
    assign abort        = waiting & ~ready_sync;
    assign complete     = waiting & ready_sync & (ack_sync == req_toggle);
    assign respond      = refuse | stage_read | stage_write | abort | complete;
    assign channel_read = pc_write & (pc_addr == 10'h013) & pc_wdata_upper[31];

    // Staging word read. Address bits 3:2 never select a fourth word here,
    // and an indexed read of one would be unknown.
    logic [31:0] staged_word;

    assign staged_word = word[3] ? stage[2] : (word[2] ? stage[1] : stage[0]);

    always_ff @(posedge pclk) begin
        if (rst_apb) begin
            state <= IDLE;
        end else if (issue) begin
            state <= WAIT;
        end else if (respond) begin
            state <= IDLE;
        end else if (active) begin
            state <= PEND;
        end
    end

    // ------------------------------------------------------------------------
    // Response registers at the pins
    // ------------------------------------------------------------------------
    always_ff @(posedge pclk) begin
        if (rst_apb) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= respond;
            apb_pslverr <= refuse | abort | (complete & core_err);
            if (stage_read) begin
                apb_prdata <= staged_word;
            end else if (complete & ~core_err & ~pc_write) begin
                apb_prdata <= core_rdata;
            end else begin
                apb_prdata <= 32'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request toggle and request data
    // ------------------------------------------------------------------------
    // The toggle keeps its phase through an APB reset, so an open request is
    // still seen as open and no later transfer can take its acknowledge. It
    // starts from 0 while the core is in reset or sweeping, when the core
    // side answers every request without doing it.
    always_ff @(posedge pclk) begin
        if (~ready_sync) begin
            req_toggle <= 1'b0;
        end else if (issue) begin
            req_toggle <= ~req_toggle;
        end
    end

    always_ff @(posedge pclk) begin
        if (issue) begin
            pc_write       <= apb_pwrite;
            pc_addr        <= word;
            pc_wdata_upper <= apb_pwdata[31:16];
            pc_wdata_lower <= apb_pwdata[8:0];
        end
    end

    // ------------------------------------------------------------------------
    // Channel staging words
    // ------------------------------------------------------------------------
    // No reset and no clock gate, so an APB reset cannot change the words
    // of a channel write that is still crossing.
    for (genvar k = 0; k < 3; k++) begin : staging

        always_ff @(posedge pclk) begin
            if (stage_write & (word[3:2] == 2'(k))) begin
                stage[k] <= apb_pwdata;
            end else if (complete & ~core_err & channel_read) begin
                stage[k] <= core_chdata[32*k +: 32];
            end
        end

    end

    // ========================================================================
    // Core side, clk
    // ========================================================================

    logic req_sync;
    logic busy;
    logic pending;
    logic accept;
    logic drop;
    logic answer;
    logic request_clk;
    logic answer_clk;

    // No core reset: a cleared copy of the request would make an answered
    // request look open, and its drop would change the error flag while the
    // bridge may still be taking the answer.
    rfc_sync u_req_sync (
        .clk      (clk),
        .rst      (1'b0),
        .data_in  (req_toggle),
        .data_out (req_sync)
    );

    // ------------------------------------------------------------------------
    // Request acceptance
    // ------------------------------------------------------------------------
    // A request that arrives while the core is not ready is answered with an
    // error and not passed on.
    assign pending = (req_sync != ack_toggle) & ~busy;
    assign accept  = pending & core_ready;
    assign drop    = pending & ~core_ready;
    assign answer  = busy & ack_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid <= 1'b0;
            busy      <= 1'b0;
        end else begin
            req_valid <= accept;
            busy      <= accept | (busy & ~ack_valid);
        end
    end

    rfc_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (accept | rst),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    logic [31:16] req_wdata_upper;
    logic   [8:0] req_wdata_lower;

    // The request data has been stable since the toggle left pclk.
    always_ff @(posedge request_clk) begin
        req_write       <= pc_write;
        req_addr        <= pc_addr;
        req_wdata_upper <= pc_wdata_upper;
        req_wdata_lower <= pc_wdata_lower;
        req_chdata      <= {stage[2], stage[1], stage[0]};
    end

    assign req_wdata = {req_wdata_upper, 7'd0, req_wdata_lower};

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------
    // The core reset leaves the toggle, the error flag and the answer words
    // alone, so an answer given before it stays intact until the bridge has
    // taken it. While the core is not ready the toggle follows the request,
    // which also sets it after power-up, and a change is answered as a drop.
    always_ff @(posedge clk) begin
        if (answer | ~core_ready) begin
            ack_toggle <= req_sync;
        end
    end

    always_ff @(posedge clk) begin
        if (answer) begin
            core_err <= ack_err;
        end else if (drop) begin
            core_err <= 1'b1;
        end
    end

    // Not opened by the core reset, unlike every other gate, so that the
    // reset cannot change an answer that is crossing.
    rfc_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        core_rdata  <= ack_rdata;
        core_chdata <= ack_chdata;
    end

endmodule
