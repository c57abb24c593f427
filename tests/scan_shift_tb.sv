// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS  = 16;
    localparam int PATTERN = 2400;
    localparam int FLUSH   = 1000;

    // ========================================================================
    // Chain table
    // ========================================================================
    // One line a chain: number, length in flops, and 1 where the chain
    // inverts as a whole.
    int  length [CHAINS];
    bit  invert [CHAINS];
    int  longest;

    initial begin
        string path;
        int    file;
        int    chain;
        int    flops;
        int    odd;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain table given");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        for (int line = 0; line < CHAINS; line++) begin
            if ($fscanf(file, "%d %d %d", chain, flops, odd) != 3 || chain != line) begin
                $fatal(1, "chain table line %0d unreadable", line);
            end
            length[chain] = flops;
            invert[chain] = odd[0];
        end
        $fclose(file);
        longest = 0;
        foreach (length[chain]) begin
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
    end

    // ========================================================================
    // Design in shift mode
    // ========================================================================
    logic              clk  = 1'b0;
    logic              pclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #5 clk = ~clk;

    initial begin
        #3;
        forever #5 pclk = ~pclk;
    end

    rodeo_rfc dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .pclk        (pclk),
        .presetn     (1'b1),
        .fft_tvalid  (1'b0),
        .fft_tdata   (84'd0),
        .fft_tuser   (14'd0),
        .fft_tready  (),
        .feq_tvalid  (),
        .feq_tdata   (),
        .feq_tuser   (),
        .dec_tvalid  (1'b0),
        .dec_tdata   (24'd0),
        .dec_tuser   (14'd0),
        .dec_tready  (),
        .apb_paddr   (12'd0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (),
        .apb_pready  (),
        .apb_pslverr (),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Patterns
    // ========================================================================
    // Alternating bits, then a one walking through zeros with a gap of its
    // own on each chain, then a pseudo-random stream seeded by the chain, so
    // a wrong length, polarity or chain shows.
    function automatic bit pattern_bit(int chain, int cycle);
        int unsigned state;
        if (cycle < 600) begin
            return cycle[0] ^ chain[0];
        end
        if (cycle < 1200) begin
            return (cycle - 600) % (37 + chain) == 0;
        end
        state = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15 * cycle;
        state = state ^ (state >> 15);
        state = state * 32'h2c1b3c6d;
        state = state ^ (state >> 12);
        return state[7];
    endfunction

    // ========================================================================
    // Shift and compare
    // ========================================================================
    // Each chain is driven and sampled at the falling edge of its clock: the
    // bit driven at falling edge n must come out at falling edge n + length.
    int mismatches [CHAINS];
    int first_bad  [CHAINS];

    task automatic shift_chain(int chain);
        for (int cycle = 0; cycle < PATTERN + FLUSH; cycle++) begin
            if (chain == CHAINS - 1) begin
                @(negedge pclk);
            end else begin
                @(negedge clk);
            end
            if (cycle >= length[chain] && cycle - length[chain] < PATTERN) begin
                if (scan_out[chain] !== (pattern_bit(chain, cycle - length[chain]) ^ invert[chain])) begin
                    if (mismatches[chain] == 0) begin
                        first_bad[chain] = cycle;
                    end
                    mismatches[chain]++;
                end
            end
            scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
        end
    endtask

    initial begin
        int failed;

        #1;
        if (longest + 100 > FLUSH) begin
            $fatal(1, "chains of %0d flops are longer than the flush", longest);
        end
        foreach (length[chain]) begin
            automatic int index = chain;
            fork
                shift_chain(index);
            join_none
        end
        wait fork;

        failed = 0;
        foreach (length[chain]) begin
            automatic string clock    = chain == CHAINS - 1 ? "pclk" : "clk ";
            automatic string polarity = invert[chain] ? "inverting    " : "non-inverting";
            if (mismatches[chain] == 0) begin
                $display("chain %2d  %s  length %4d  %s  %4d bits checked  pass",
                         chain, clock, length[chain], polarity, PATTERN);
            end else begin
                failed++;
                $display("chain %2d  %s  length %4d  %s  %4d of %0d bits wrong from cycle %0d  FAIL",
                         chain, clock, length[chain], polarity, mismatches[chain], PATTERN,
                         first_bad[chain]);
            end
        end
        if (failed == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL");
        end
        $finish;
    end

endmodule
