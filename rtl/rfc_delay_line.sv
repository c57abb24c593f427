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
    input  wire  [19:0] tone_setting,

    input  wire         dec_valid,
    input  wire  [23:0] dec_d,
    input  wire  [13:0] dec_index,

    output logic        ret_valid,
    output logic        ret_matched,
    output logic [83:0] ret_y,
    output logic [23:0] ret_d,
    output logic [13:0] ret_index,
    output logic  [1:0] ret_sym,
    output logic [19:0] ret_setting,

    output logic        missing_inc,
    output logic        dropped_inc
);

    localparam int WINDOW  = 8;
    localparam int SLOTS   = 10;
    localparam int QUEUE   = 8;
    localparam int TIMEOUT = 126;

    // ------------------------------------------------------------------------
    // Line memory
    // ------------------------------------------------------------------------

    // The low file holds the fields the matcher needs (index, accept edge)
    // and is read into the window ahead of the matcher. The high file is
    // read once per entry, in the cycle before the entry retires.
    logic             [6:0] write_pointer;
    logic           [127:0] write_word;
    logic             [6:0] window_pointer;
    logic                   window_issue;
    logic            [63:0] window_word;
    logic             [6:0] retire_address;
    logic                   retire_read;
    logic            [63:0] retire_word;

    assign write_word = {tone_setting, tone_sym, tone_data[83:42], tone_stamp, tone_index, tone_data[41:0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 7'd0;
        end else if (tone_valid) begin
            write_pointer <= write_pointer + 7'd1;
        end
    end

    rfc_sram_2p u_line_low (
        .clk           (clk),
        .read_enable   (window_issue),
        .read_address  (window_pointer),
        .read_data     (window_word),
        .write_enable  (tone_valid),
        .write_address (write_pointer),
        .write_data    (write_word[63:0])
    );

    rfc_sram_2p u_line_high (
        .clk           (clk),
        .read_enable   (retire_read),
        .read_address  (retire_address),
        .read_data     (retire_word),
        .write_enable  (tone_valid),
        .write_address (write_pointer),
        .write_data    (write_word[127:64])
    );

    // ------------------------------------------------------------------------
    // Step register
    // ------------------------------------------------------------------------

    // The step of each edge is worked out one cycle ahead and held here, so
    // the read pointers and the window's fill follow registers only.
    logic step_match;
    logic step_missing;
    logic step_drop;
    logic line_pop;
    logic queue_pop;

    assign line_pop  = step_match | step_missing;
    assign queue_pop = step_match | step_drop;

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    // Every read in flight holds a slot. Ten slots keep nine entries in view
    // while one entry leaves each cycle, which the next step needs when this
    // edge retires one.
    logic                    window_inflight;
    logic              [3:0] window_count;
    logic              [3:0] window_kept;
    logic [SLOTS-1:0] [63:0] window;

    assign window_kept  = window_count - {3'd0, line_pop};
    assign window_issue = (window_pointer != write_pointer) & ((window_kept + {3'd0, window_inflight}) < 4'(SLOTS));

    always_ff @(posedge clk) begin
        if (rst) begin
            window_pointer  <= 7'd0;
            window_inflight <= 1'b0;
            window_count    <= 4'd0;
        end else begin
            window_pointer  <= window_pointer + {6'd0, window_issue};
            window_inflight <= window_issue;
            window_count    <= window_kept + {3'd0, window_inflight};
        end
    end

    always_ff @(posedge clk) begin
        if (line_pop) begin
            for (int k = 0; k < SLOTS - 1; k++) begin
                window[k] <= window[k + 1];
            end
        end
        if (window_inflight) begin
            window[window_kept] <= window_word;
        end
    end

    // ------------------------------------------------------------------------
    // Retire pointer
    // ------------------------------------------------------------------------

    // The high file is read at the entry that heads the window after this
    // edge, which the step register already gives.
    logic [6:0] retire_pointer;

    assign retire_address = retire_pointer + {6'd0, line_pop};
    assign retire_read    = (retire_address != write_pointer);

    always_ff @(posedge clk) begin
        if (rst) begin
            retire_pointer <= 7'd0;
        end else begin
            retire_pointer <= retire_address;
        end
    end

    // ------------------------------------------------------------------------
    // Decision queue
    // ------------------------------------------------------------------------

    logic [QUEUE-1:0][13:0] queue_index;
    logic [QUEUE-1:0][23:0] queue_d;
    logic             [2:0] queue_head;
    logic             [2:0] queue_tail;
    logic             [3:0] queue_count;
    logic             [3:0] queue_left;
    logic             [2:0] queue_front;
    logic                   queue_push;

    assign queue_left  = queue_count - {3'd0, queue_pop};
    assign queue_front = queue_head + {2'd0, queue_pop};
    assign queue_push  = dec_valid & (queue_left != 4'(QUEUE));

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head  <= 3'd0;
            queue_tail  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_head  <= queue_front;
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
    // Eligible entries
    // ------------------------------------------------------------------------

    // An entry written at edge w is eligible from the step of edge w + 4 on.
    // The step below is for the edge after the next one, so the count of
    // eligible entries takes the write pointer as it stood two edges ago.
    logic [6:0] written_once;
    logic [6:0] written_twice;
    logic [6:0] eligible_count;
    logic [WINDOW:0] slot_eligible;

    always_ff @(posedge clk) begin
        if (rst) begin
            written_once  <= 7'd0;
            written_twice <= 7'd0;
        end else begin
            written_once  <= write_pointer;
            written_twice <= written_once;
        end
    end

    assign eligible_count = written_twice - retire_pointer;

    always_comb begin
        for (int k = 0; k <= WINDOW; k++) begin
            slot_eligible[k] = (eligible_count > 7'(k));
        end
    end

    // ------------------------------------------------------------------------
    // Matcher
    // ------------------------------------------------------------------------

    // Entries that land in the window at the next edge are never among the
    // eight oldest eligible ones of the step worked out here, so the matcher
    // reads registers only.
    logic        [7:0] next_step_count;
    logic              decision_exists;
    logic       [13:0] head_index;
    logic   [WINDOW:0] slot_hit;
    logic [WINDOW-1:0] entry_hit;
    logic        [1:0] slot_expired;
    logic              entry_exists;
    logic              entry_expired;
    logic              next_match;
    logic              next_timeout;
    logic              next_skip;
    logic              next_drop;

    always_ff @(posedge clk) begin
        if (rst) begin
            next_step_count <= 8'd0;
        end else begin
            next_step_count <= next_step_count + 8'd1;
        end
    end

    assign decision_exists = (queue_left != 4'd0) | dec_valid;
    assign head_index      = (queue_left != 4'd0) ? queue_index[queue_front] : dec_index;

    // Slots are judged before the shift of the step in flight, which then
    // only selects between neighbours.
    always_comb begin
        for (int k = 0; k <= WINDOW; k++) begin
            slot_hit[k] = slot_eligible[k] & (window[k][55:42] == head_index);
        end
        for (int k = 0; k < WINDOW; k++) begin
            entry_hit[k] = line_pop ? slot_hit[k + 1] : slot_hit[k];
        end
        for (int k = 0; k < 2; k++) begin
            slot_expired[k] = ((next_step_count - window[k][63:56]) >= 8'(TIMEOUT));
        end
    end

    assign entry_exists  = line_pop ? slot_eligible[1] : slot_eligible[0];
    assign entry_expired = line_pop ? slot_expired[1] : slot_expired[0];

    assign next_match   = decision_exists & entry_hit[0];
    assign next_timeout = ~next_match & entry_exists & entry_expired;
    assign next_skip    = ~next_match & ~next_timeout & decision_exists & (|entry_hit[WINDOW-1:1]);
    assign next_drop    = decision_exists & ~next_match & ~next_timeout & ~next_skip;

    always_ff @(posedge clk) begin
        if (rst) begin
            step_match   <= 1'b0;
            step_missing <= 1'b0;
            step_drop    <= 1'b0;
        end else begin
            step_match   <= next_match;
            step_missing <= next_timeout | next_skip;
            step_drop    <= next_drop;
        end
    end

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
            ret_valid   <= line_pop;
            ret_matched <= step_match;
            missing_inc <= step_missing;
            dropped_inc <= step_drop | (dec_valid & ~queue_push);
        end
    end

    always_ff @(posedge clk) begin
        ret_y       <= {retire_word[41:0], window[0][41:0]};
        ret_index   <= window[0][55:42];
        ret_sym     <= retire_word[43:42];
        ret_setting <= retire_word[63:44];
        ret_d       <= queue_d[queue_head];
    end

endmodule
