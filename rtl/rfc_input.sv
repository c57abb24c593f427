// ============================================================================
// rfc_input.sv : FFT and decision port registers
// ============================================================================
module rfc_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         ready,

    input  wire         fft_tvalid,
    input  wire  [83:0] fft_tdata,
    input  wire  [13:0] fft_tuser,
    output logic        fft_tready,

    input  wire         dec_tvalid,
    input  wire  [23:0] dec_tdata,
    input  wire  [13:0] dec_tuser,
    output logic        dec_tready,

    output logic        tone_valid,
    output logic [83:0] tone_data,
    output logic [13:0] tone_index,
    output logic  [1:0] tone_sym,
    output logic        tone_start,
    output logic  [7:0] tone_stamp,

    output logic        dec_valid,
    output logic [23:0] dec_d,
    output logic [13:0] dec_index
);

    // ------------------------------------------------------------------------
    // Ready levels
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            fft_tready <= 1'b0;
            dec_tready <= 1'b0;
        end else begin
            fft_tready <= ready;
            dec_tready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle count
    // ------------------------------------------------------------------------

    logic [7:0] cycle_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            cycle_count <= 8'd0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol boundaries
    // ------------------------------------------------------------------------

    logic        tone_accept;
    logic        seen_tone;
    logic [13:0] last_index;
    logic  [1:0] symbol_count;
    logic        symbol_start;
    logic        upper_less;
    logic        upper_equal;
    logic        lower_not_greater;

    // The index arrives late at the pins, so its two halves are compared side
    // by side rather than in one chain.
    assign upper_less        = fft_tuser[13:7] < last_index[13:7];
    assign upper_equal       = fft_tuser[13:7] == last_index[13:7];
    assign lower_not_greater = fft_tuser[6:0] <= last_index[6:0];

    assign tone_accept  = fft_tvalid & fft_tready;
    assign symbol_start = ~seen_tone | upper_less | (upper_equal & lower_not_greater);

    always_ff @(posedge clk) begin
        if (rst) begin
            seen_tone    <= 1'b0;
            symbol_count <= 2'd0;
        end else if (tone_accept) begin
            seen_tone <= 1'b1;
            if (symbol_start & seen_tone) begin
                symbol_count <= symbol_count + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tone_accept) begin
            last_index <= fft_tuser;
        end
    end

    // ------------------------------------------------------------------------
    // Tone register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            tone_valid <= 1'b0;
        end else begin
            tone_valid <= tone_accept;
        end
    end

    always_ff @(posedge clk) begin
        tone_data  <= fft_tdata;
        tone_index <= fft_tuser;
        tone_start <= symbol_start;
        tone_stamp <= cycle_count;
    end

    always_ff @(posedge clk) begin
        if (symbol_start & seen_tone) begin
            tone_sym <= symbol_count + 2'd1;
        end else begin
            tone_sym <= symbol_count;
        end
    end

    // ------------------------------------------------------------------------
    // Decision register
    // ------------------------------------------------------------------------

    // A decision taken while fft_tready is low comes during the memory sweep
    // and is discarded here, so the matcher never sees or counts it.
    always_ff @(posedge clk) begin
        if (rst) begin
            dec_valid <= 1'b0;
        end else begin
            dec_valid <= dec_tvalid & dec_tready & fft_tready;
        end
    end

    always_ff @(posedge clk) begin
        dec_d     <= dec_tdata;
        dec_index <= dec_tuser;
    end

endmodule
