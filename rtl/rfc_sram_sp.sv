// ============================================================================
// rfc_sram_sp.sv : two-bank single-port memory with arbiters
// ============================================================================
module rfc_sram_sp #(
    parameter int         WIDTH  = 128,
    parameter int         USED   = WIDTH,
    parameter logic [2:0] READS  = 3'b111,
    parameter logic [2:0] WRITES = 3'b111
) (
    input  wire              clk,
    input  wire              rst,
    input  wire              scan_en,

    input  wire              p0_req,
    input  wire              p0_we,
    input  wire [8:0]        p0_group,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [WIDTH-1:0]  p0_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic             p0_done,
    output logic             p0_rvalid,
    output logic [WIDTH-1:0] p0_rdata,

    input  wire              p1_req,
    // verilator lint_off UNUSEDSIGNAL
    input  wire              p1_we,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [8:0]        p1_group,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [WIDTH-1:0]  p1_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic             p1_done,
    output logic             p1_rvalid,
    output logic [WIDTH-1:0] p1_rdata,

    input  wire              p2_req,
    // verilator lint_off UNUSEDSIGNAL
    input  wire              p2_we,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [8:0]        p2_group,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [WIDTH-1:0]  p2_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic             p2_done,
    output logic             p2_rvalid,
    output logic [WIDTH-1:0] p2_rdata,

    input  wire              sweep,
    input  wire [7:0]        sweep_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [WIDTH-1:0]  sweep_wdata
    // verilator lint_on UNUSEDSIGNAL
);

    // Bits from USED up are written as 0 and never read, so no register
    // holds them. A port that never reads or never writes has no register
    // for that direction.
    localparam int   COLUMNS     = WIDTH / 128;
    localparam logic HELD_WRITES = WRITES[1] | WRITES[2];
    localparam logic HELD_PORT2  = READS[2] | WRITES[2];

    logic [1:0]       done0;
    logic [1:0]       done1;
    logic [1:0]       done2;
    logic [1:0][2:0]       read_valid;
    logic [1:0][USED-1:0]  read_data;

    for (genvar b = 0; b < 2; b++) begin : bank

        logic             req0;
        logic             req1;
        logic             req2;

        logic             hold_valid;
        logic             hold_port2;
        logic             hold_we;
        logic [7:0]       hold_addr;
        logic [USED-1:0]  hold_wdata;
        logic             hold_free;
        logic             take1;
        logic             take2;
        logic             hold_clk;

        logic             issue0;
        logic             issue_hold;

        logic             ram_ce;
        logic             ram_we;
        logic [7:0]       ram_addr;
        logic [USED-1:0]  ram_wdata;
        // verilator lint_off UNUSEDSIGNAL
        logic [WIDTH-1:0] ram_rdata;
        // verilator lint_on UNUSEDSIGNAL

        // verilator lint_off UNUSEDSIGNAL
        logic [2:0]       read_issue;
        // verilator lint_on UNUSEDSIGNAL
        logic [2:0]       macro_read;
        logic [2:0]       read_valid_q;
        logic [USED-1:0]  read_data_q;
        logic             read_clk;

        // --------------------------------------------------------------------
        // Requests to this bank
        // --------------------------------------------------------------------
        assign req0 = p0_req & (p0_group[0] == 1'(b));
        assign req1 = p1_req & (p1_group[0] == 1'(b));
        assign req2 = p2_req & (p2_group[0] == 1'(b));

        // --------------------------------------------------------------------
        // Arbiter
        // --------------------------------------------------------------------
        assign issue0     = req0 & ~sweep;
        assign issue_hold = hold_valid & ~sweep & ~req0;

        assign done0[b] = issue0;
        assign done1[b] = issue_hold & ~hold_port2;
        assign done2[b] = issue_hold & hold_port2;

        // --------------------------------------------------------------------
        // Holding register for ports 1 and 2
        // --------------------------------------------------------------------
        // A port keeps its request up in the cycle of its done, so the port
        // held last is not taken again in that cycle.
        assign hold_free = ~hold_valid | issue_hold;
        assign take1     = hold_free & req1 & ~(hold_valid & ~hold_port2);
        assign take2     = hold_free & req2 & ~(hold_valid & hold_port2) & ~take1;

        always_ff @(posedge clk) begin
            if (rst) begin
                hold_valid <= 1'b0;
            end else if (take1 | take2) begin
                hold_valid <= 1'b1;
            end else if (issue_hold) begin
                hold_valid <= 1'b0;
            end
        end

        if (HELD_PORT2) begin : port2_held
            always_ff @(posedge clk) begin
                if (rst) begin
                    hold_port2 <= 1'b0;
                end else if (take1 | take2) begin
                    hold_port2 <= take2;
                end
            end
        end else begin : port2_idle
            assign hold_port2 = 1'b0;
        end

        rfc_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (take1 | take2 | rst),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold_addr <= take1 ? p1_group[8:1] : p2_group[8:1];
        end

        if (HELD_WRITES) begin : held_write
            always_ff @(posedge hold_clk) begin
                hold_we    <= take1 ? p1_we : p2_we;
                hold_wdata <= take1 ? p1_wdata[USED-1:0] : p2_wdata[USED-1:0];
            end
        end else begin : held_read
            assign hold_we    = 1'b0;
            assign hold_wdata = '0;
        end

        // --------------------------------------------------------------------
        // Macro access
        // --------------------------------------------------------------------
        // The sweep writes both banks and overrides every port.
        always_comb begin
            if (sweep) begin
                ram_we    = 1'b1;
                ram_addr  = sweep_addr;
                ram_wdata = sweep_wdata[USED-1:0];
            end else if (req0) begin
                ram_we    = p0_we;
                ram_addr  = p0_group[8:1];
                ram_wdata = p0_wdata[USED-1:0];
            end else begin
                ram_we    = hold_we;
                ram_addr  = hold_addr;
                ram_wdata = hold_wdata;
            end
        end

        assign ram_ce = sweep | req0 | hold_valid;

        logic [WIDTH-1:0] ram_wdata_full;

        assign ram_wdata_full = WIDTH'(ram_wdata);

        for (genvar c = 0; c < COLUMNS; c++) begin : column
            fakeram_256x128 u_ram (
                .clk     (clk),
                .ce_in   (ram_ce),
                .we_in   (ram_we),
                .addr_in (ram_addr),
                .wd_in   (ram_wdata_full[128*c +: 128]),
                .rd_out  (ram_rdata[128*c +: 128])
            );
        end

        // --------------------------------------------------------------------
        // Read register beside the macro
        // --------------------------------------------------------------------
        assign read_issue[0] = issue0 & ~p0_we;
        assign read_issue[1] = issue_hold & ~hold_we & ~hold_port2;
        assign read_issue[2] = issue_hold & ~hold_we & hold_port2;

        for (genvar k = 0; k < 3; k++) begin : port
            if (READS[k]) begin : reader
                logic issued;
                logic valid;

                always_ff @(posedge clk) begin
                    if (rst) begin
                        issued <= 1'b0;
                        valid  <= 1'b0;
                    end else begin
                        issued <= read_issue[k];
                        valid  <= issued;
                    end
                end

                assign macro_read[k]   = issued;
                assign read_valid_q[k] = valid;
            end else begin : writer
                assign macro_read[k]   = 1'b0;
                assign read_valid_q[k] = 1'b0;
            end
        end

        rfc_clock_gate u_read_gate (
            .clk         (clk),
            .enable      ((|macro_read) | rst),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        always_ff @(posedge read_clk) begin
            read_data_q <= ram_rdata[USED-1:0];
        end

        assign read_valid[b] = read_valid_q;
        assign read_data[b]  = read_data_q;

    end

    // ------------------------------------------------------------------------
    // Port results
    // ------------------------------------------------------------------------
    assign p0_done = |done0;
    assign p1_done = |done1;
    assign p2_done = |done2;

    assign p0_rvalid = read_valid[0][0] | read_valid[1][0];
    assign p1_rvalid = read_valid[0][1] | read_valid[1][1];
    assign p2_rvalid = read_valid[0][2] | read_valid[1][2];

    assign p0_rdata = WIDTH'(read_valid[1][0] ? read_data[1] : read_data[0]);
    assign p1_rdata = WIDTH'(read_valid[1][1] ? read_data[1] : read_data[0]);
    assign p2_rdata = WIDTH'(read_valid[1][2] ? read_data[1] : read_data[0]);

endmodule
