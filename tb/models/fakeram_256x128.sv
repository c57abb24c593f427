// ============================================================================
// fakeram_256x128.sv : single-port memory macro model for four-state runs
// ============================================================================
// A write replaces the word, so a swept word is known from then on. An
// unknown address or write enable while selected makes the whole array
// unknown, and the output is unknown after a cycle without select.
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire   [7:0] addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
                for (int word = 0; word < 256; word++) begin
                    memory[word] <= 'x;
                end
                rd_out <= 'x;
            end else begin
                if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
                rd_out <= memory[addr_in];
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
