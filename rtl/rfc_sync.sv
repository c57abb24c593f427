// ============================================================================
// rfc_sync.sv : two-flop synchronizer
// ============================================================================
module rfc_sync (
    input  wire clk,
    input  wire rst,
    input  wire data_in,
    output wire data_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= data_in;
            stage2 <= stage1;
        end
    end

    assign data_out = stage2;

endmodule
