// ============================================================================
// rfc_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================
module rfc_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire rst
);

    logic stage1;
    logic stage2;

    // Scan flops have no asynchronous reset, so the pin is sampled like data
    always_ff @(posedge clk) begin
        stage1 <= reset_n;
        stage2 <= stage1;
    end

    assign rst = scan_mode ? ~reset_n : ~stage2;

endmodule
