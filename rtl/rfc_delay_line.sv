// ============================================================================
// rfc_delay_line.sv : port delay line and decision matcher
// ============================================================================
module rfc_delay_line (
    input  wire         clk,
    input  wire         rst,

    input  wire         tone_valid,
    input  wire  [83:0] tone_data,
    input  wire  [13:0] tone_index,
    input  wire   [1:0] tone_sym,
    input  wire   [7:0] tone_stamp,

    input  wire         dec_valid,
    input  wire  [23:0] dec_d,
    input  wire  [13:0] dec_index,

    output logic        ret_valid,
    output logic        ret_matched,
    output logic [83:0] ret_y,
    output logic [23:0] ret_d,
    output logic [13:0] ret_index,
    output logic  [1:0] ret_sym,

    output logic        missing_inc,
    output logic        dropped_inc
);

    localparam int ENTRY    = 108;
    localparam int AHEAD    = 3;
    localparam int QUEUE    = 8;
    localparam int ELIGIBLE = 4;
    localparam int TIMEOUT  = 126;

    // ------------------------------------------------------------------------
    // Line memory
    // ------------------------------------------------------------------------

    logic             [6:0] write_pointer;
    logic             [6:0] read_pointer;
    logic       [ENTRY-1:0] write_entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic           [127:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   read_issue;

    assign write_entry = {tone_stamp, tone_sym, tone_index, tone_data};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 7'd0;
        end else if (tone_valid) begin
            write_pointer <= write_pointer + 7'd1;
        end
    end

    rfc_sram_2p u_line_low (
        .clk           (clk),
        .read_enable   (read_issue),
        .read_address  (read_pointer),
        .read_data     (read_word[63:0]),
        .write_enable  (tone_valid),
        .write_address (write_pointer),
        .write_data    (write_entry[63:0])
    );

    rfc_sram_2p u_line_high (
        .clk           (clk),
        .read_enable   (read_issue),
        .read_address  (read_pointer),
        .read_data     (read_word[127:64]),
        .write_enable  (tone_valid),
        .write_address (write_pointer),
        .write_data    ({{(128 - ENTRY){1'b0}}, write_entry[ENTRY-1:64]})
    );

    // ------------------------------------------------------------------------
    // Read-ahead queue
    // ------------------------------------------------------------------------

    // Every read in flight holds a place in the queue, so a read is issued
    // without waiting for this cycle's retire, which keeps the matcher off
    // the macro's read pins.
    logic             [1:0] ahead_count;
    logic                   ahead_inflight;
    logic [AHEAD-1:0][ENTRY-1:0] ahead_entry;
    logic                   ahead_pop;
    logic             [1:0] ahead_fill;

    assign read_issue = (read_pointer != write_pointer) & (({1'b0, ahead_count} + {2'b0, ahead_inflight}) < 3'(AHEAD));
    assign ahead_fill = ahead_count - {1'b0, ahead_pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer   <= 7'd0;
            ahead_inflight <= 1'b0;
            ahead_count    <= 2'd0;
        end else begin
            read_pointer   <= read_pointer + {6'd0, read_issue};
            ahead_inflight <= read_issue;
            ahead_count    <= ahead_fill + {1'b0, ahead_inflight};
        end
    end

    always_ff @(posedge clk) begin
        if (ahead_pop) begin
            ahead_entry[0] <= ahead_entry[1];
            ahead_entry[1] <= ahead_entry[2];
        end
        if (ahead_inflight) begin
            ahead_entry[ahead_fill] <= read_word[ENTRY-1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Decision queue
    // ------------------------------------------------------------------------

    logic [QUEUE-1:0][13:0] queue_index;
    logic [QUEUE-1:0][23:0] queue_d;
    logic  [2:0] queue_head;
    logic  [2:0] queue_tail;
    logic  [3:0] queue_count;
    logic  [3:0] queue_left;
    logic        queue_pop;
    logic        queue_push;

    assign queue_left = queue_count - {3'd0, queue_pop};
    assign queue_push = dec_valid & (queue_left != 4'(QUEUE));

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_head  <= queue_head + {2'd0, queue_pop};
            queue_tail  <= queue_tail + {2'd0, queue_push};
            queue_count <= queue_left + {3'd0, queue_push};
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_index[queue_tail] <= dec_index;
            queue_d[queue_tail]     <= dec_d;
        end
    end

    // ------------------------------------------------------------------------
    // Matcher
    // ------------------------------------------------------------------------

    // Each step runs one edge after the edge it stands for, once the decision
    // taken at that edge has left the port register. The count therefore
    // starts one behind the input's stamp count.
    logic [7:0] step_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_count <= 8'hff;
        end else begin
            step_count <= step_count + 8'd1;
        end
    end

    logic       [ENTRY-1:0] oldest;
    logic             [7:0] age;
    logic                   entry_exists;
    logic                   decision_exists;
    logic            [13:0] head_index;
    logic            [13:0] distance;
    logic                   same_tone;
    logic                   decision_after;
    logic                   step_match;
    logic                   step_timeout;
    logic                   step_skip;
    logic                   step_drop;

    assign oldest          = ahead_entry[0];
    assign age             = step_count - oldest[107:100];
    assign entry_exists    = (ahead_count != 2'd0) & (age >= 8'(ELIGIBLE));
    assign decision_exists = (queue_count != 4'd0);
    assign head_index      = queue_index[queue_head];
    assign distance        = head_index - oldest[97:84];
    assign same_tone       = (distance == 14'd0);
    assign decision_after  = ~same_tone & ~distance[13];

    assign step_match   = decision_exists & entry_exists & same_tone;
    assign step_timeout = ~step_match & entry_exists & (age >= 8'(TIMEOUT));
    assign step_skip    = ~step_match & ~step_timeout & decision_exists & entry_exists & decision_after;
    assign step_drop    = decision_exists & ~step_match & ~step_timeout & ~step_skip;

    assign ahead_pop = step_match | step_timeout | step_skip;
    assign queue_pop = step_match | step_drop;

    // ------------------------------------------------------------------------
    // Retire stream
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            ret_valid   <= 1'b0;
            ret_matched <= 1'b0;
            missing_inc <= 1'b0;
            dropped_inc <= 1'b0;
        end else begin
            ret_valid   <= ahead_pop;
            ret_matched <= step_match;
            missing_inc <= step_timeout | step_skip;
            dropped_inc <= step_drop | (dec_valid & ~queue_push);
        end
    end

    always_ff @(posedge clk) begin
        ret_y     <= oldest[83:0];
        ret_index <= oldest[97:84];
        ret_sym   <= oldest[99:98];
        ret_d     <= queue_d[queue_head];
    end

endmodule
