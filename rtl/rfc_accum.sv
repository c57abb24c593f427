// ============================================================================
// rfc_accum.sv : group accumulator with saturating sums
// ============================================================================
module rfc_accum (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          prod_valid,
    input  wire          prod_matched,
    input  wire  [188:0] prod_data,
    input  wire   [13:0] prod_index,
    input  wire    [1:0] prod_sym,
    input  wire   [19:0] prod_setting,

    output logic         group_valid,
    output logic [215:0] group_data,
    output logic   [8:0] group_number,
    output logic   [1:0] group_sym,
    output logic  [19:0] group_setting
);

    // ------------------------------------------------------------------------
    // Group open and close
    // ------------------------------------------------------------------------

    logic        open;
    logic        closing;
    logic        any_matched;
    logic [10:0] group_id;
    logic [19:0] open_setting;
    logic        new_group;
    logic        last_tone;
    logic        load;
    logic        emit;
    logic        handoff;

    assign new_group = ~open | ({prod_sym, prod_index[13:5]} != group_id);
    assign last_tone = (prod_index[4:0] == 5'd31);
    assign load      = prod_valid & new_group;
    assign emit      = closing | (load & open);
    assign handoff   = emit & any_matched;

    always_ff @(posedge clk) begin
        if (rst) begin
            open    <= 1'b0;
            closing <= 1'b0;
        end else begin
            closing <= prod_valid & last_tone;
            if (prod_valid) begin
                open <= ~last_tone;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            group_id     <= {prod_sym, prod_index[13:5]};
            open_setting <= prod_setting;
            any_matched  <= prod_matched;
        end else if (prod_valid) begin
            any_matched <= any_matched | prod_matched;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulator loop
    // ------------------------------------------------------------------------

    // The product is zero outside a matched entry, so an idle cycle adds zero
    // and the sums need no hold path. Nothing but the load mux may enter this
    // loop, which must close in one cycle.
    logic [8:0][23:0] sum;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 9; i++) begin
            logic signed [20:0] product;
            logic signed [24:0] total;

            product = prod_data[21*i +: 21];
            total   = 25'($signed(sum[i])) + 25'(product);

            if (load) begin
                sum[i] <= 24'(product);
            end else if (total[24] != total[23]) begin
                sum[i] <= total[24] ? 24'h800000 : 24'h7fffff;
            end else begin
                sum[i] <= total[23:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Group sum register
    // ------------------------------------------------------------------------

    logic group_clk;

    rfc_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (handoff | rst),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        for (int i = 0; i < 9; i++) begin
            group_data[24*i +: 24] <= sum[i];
        end
        group_number  <= group_id[8:0];
        group_sym     <= group_id[10:9];
        group_setting <= open_setting;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= handoff;
        end
    end

endmodule
