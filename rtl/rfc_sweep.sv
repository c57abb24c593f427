// ============================================================================
// rfc_sweep.sv : memory initialization after a core reset
// ============================================================================
module rfc_sweep (
    input  wire          clk,
    input  wire          rst,

    output logic         sweep,
    output logic [7:0]   sweep_addr,
    output logic [255:0] cov_wdata,
    output logic [127:0] ch_wdata,
    output logic [127:0] wt_wdata,
    output logic         ready
);

    // ------------------------------------------------------------------------
    // Swept words
    // ------------------------------------------------------------------------
    // Weights get the pass-through set: m0 = 16384, E = 14, tag 0.
    localparam logic [127:0] PASS_THROUGH = {25'd0, 2'd0, 5'd14, 32'd0, 32'd0, 16'd0, 16'd16384};

    assign cov_wdata = '0;
    assign ch_wdata  = '0;
    assign wt_wdata  = PASS_THROUGH;

    // ------------------------------------------------------------------------
    // Address counter
    // ------------------------------------------------------------------------
    // The sweep is already running during reset, so its first write after
    // the reset is to address 0.
    always_ff @(posedge clk) begin
        if (rst) begin
            sweep      <= 1'b1;
            sweep_addr <= 8'd0;
        end else if (sweep) begin
            sweep      <= (sweep_addr != 8'd255);
            sweep_addr <= sweep_addr + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // Ready rises in the cycle of the last write, so that the registered
    // fft_tready rises in the cycle after it.
    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else if (sweep & (sweep_addr == 8'd254)) begin
            ready <= 1'b1;
        end
    end

endmodule
