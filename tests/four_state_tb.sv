// ============================================================================
// four_state_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_CYCLES = 12;
    localparam int RUN_CYCLES   = 1500;
    localparam int TONES        = 256;

    // ========================================================================
    // Clocks and ports
    // ========================================================================
    // Data inputs are X whenever their valid or select is low, so only the
    // handshake inputs carry known values into the block.
    logic        clk  = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n;
    logic        presetn;

    logic        fft_tvalid;
    logic [83:0] fft_tdata;
    logic [13:0] fft_tuser;
    wire         fft_tready;
    wire         feq_tvalid;
    wire  [31:0] feq_tdata;
    wire  [13:0] feq_tuser;
    logic        dec_tvalid;
    logic [23:0] dec_tdata;
    logic [13:0] dec_tuser;
    wire         dec_tready;

    logic [11:0] apb_paddr;
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [31:0] apb_pwdata;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [15:0] scan_out;

    always begin
        #0.444 clk = 1'b1;
        #0.445 clk = 1'b0;
    end

    initial begin
        #0.3;
        forever #2 pclk = ~pclk;
    end

    rodeo_rfc dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .fft_tvalid  (fft_tvalid),
        .fft_tdata   (fft_tdata),
        .fft_tuser   (fft_tuser),
        .fft_tready  (fft_tready),
        .feq_tvalid  (feq_tvalid),
        .feq_tdata   (feq_tdata),
        .feq_tuser   (feq_tuser),
        .dec_tvalid  (dec_tvalid),
        .dec_tdata   (dec_tdata),
        .dec_tuser   (dec_tuser),
        .dec_tready  (dec_tready),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (16'hxxxx),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Reset flops behind clock gates
    // ========================================================================
    int checked_bits;
    int unknown_registers;

    function automatic void check(string name, bit unknown, int bits);
        checked_bits += bits;
        if (unknown) begin
            unknown_registers++;
            if (unknown_registers <= 20) begin
                $display("unknown after reset: %s", name);
            end
        end
    endfunction

    `include "gated_resets.svh"

    // ========================================================================
    // Output monitors
    // ========================================================================
    bit core_watch;
    bit apb_watch;
    int core_unknown;
    int feq_unknown;
    int apb_unknown;
    int feq_tones;
    int cycle;
    int core_ready_cycle = -1;

    always @(posedge clk) begin
        cycle++;
    end

    always @(negedge clk) begin
        if (core_watch) begin
            if ($isunknown({fft_tready, dec_tready, feq_tvalid})) begin
                if (core_unknown == 0) begin
                    $display("unknown at %0t: fft_tready %b dec_tready %b feq_tvalid %b",
                             $time, fft_tready, dec_tready, feq_tvalid);
                end
                core_unknown++;
            end
            if (feq_tvalid === 1'b1) begin
                feq_tones++;
                if ($isunknown({feq_tdata, feq_tuser})) begin
                    if (feq_unknown == 0) begin
                        $display("unknown at %0t: feq_tdata %h feq_tuser %h", $time, feq_tdata, feq_tuser);
                    end
                    feq_unknown++;
                end
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_watch && $isunknown({apb_pready, apb_pslverr})) begin
            if (apb_unknown == 0) begin
                $display("unknown at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
            end
            apb_unknown++;
        end
    end

    // ========================================================================
    // APB accesses
    // ========================================================================
    int apb_timeouts;
    int apb_transfers;

    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata);
        @(posedge pclk);
        #0.5;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = address;
        apb_pwdata  = write ? wdata : 32'hxxxxxxxx;
        @(posedge pclk);
        #0.5;
        apb_penable = 1'b1;
        for (int wait_cycles = 0; ; wait_cycles++) begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                break;
            end
            if (wait_cycles == 40) begin
                apb_timeouts++;
                break;
            end
        end
        apb_transfers++;
        #0.5;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'hxxx;
        apb_pwdata  = 32'hxxxxxxxx;
    endtask

    task automatic apb_traffic();
        apb_access(1'b0, 12'h000, 32'h0);
        wait (fft_tready === 1'b1);
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b0, 12'h00c, 32'h0);
        apb_access(1'b1, 12'h008, 32'h0000_0001);
        apb_access(1'b0, 12'h008, 32'h0);
        apb_access(1'b0, 12'h064, 32'h0);
        apb_access(1'b0, 12'h7fc, 32'h0);
    endtask

    // ========================================================================
    // Tones and decisions
    // ========================================================================
    // Eight groups of tones on consecutive cycles in index order, and each
    // tone's decision 40 cycles later.
    task automatic tone_traffic();
        wait (fft_tready === 1'b1);
        core_ready_cycle = cycle;
        fork
            for (int tone = 0; tone <= TONES; tone++) begin
                @(posedge clk);
                #0.1;
                fft_tvalid = tone < TONES;
                fft_tuser  = tone < TONES ? 14'(tone) : 14'hxxxx;
                fft_tdata  = tone < TONES ? {3{14'(tone * 37), 14'(tone * 11)}} : 84'hx;
            end
            begin
                repeat (40) @(posedge clk);
                for (int tone = 0; tone <= TONES; tone++) begin
                    #0.1;
                    dec_tvalid = tone < TONES;
                    dec_tuser  = tone < TONES ? 14'(tone) : 14'hxxxx;
                    dec_tdata  = tone < TONES ? {12'(tone * 5), 12'(tone * 3)} : 24'hx;
                    @(posedge clk);
                end
            end
        join
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    initial begin
        bit failed;

        rst_n       = 1'b0;
        presetn     = 1'b0;
        fft_tvalid  = 1'b0;
        fft_tdata   = 'x;
        fft_tuser   = 'x;
        dec_tvalid  = 1'b0;
        dec_tdata   = 'x;
        dec_tuser   = 'x;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 'x;
        apb_pwdata  = 'x;

        // Reset with both clocks running. A clock gate with an unknown enable
        // still passes edges in simulation, so the reset flops behind the
        // gates are made unknown again once every enable is settled, and the
        // rest of the reset must clear them.
        repeat (RESET_CYCLES) @(negedge pclk);
        unsettle_gated_resets();
        repeat (RESET_CYCLES) @(negedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;

        // Two edges of synchronizer, then the reset edge itself
        repeat (4) @(negedge clk);
        check_gated_resets();
        $display("reset flops behind clock gates: %0d bits checked, %0d registers unknown",
                 checked_bits, unknown_registers);
        core_watch = 1'b1;
        repeat (4) @(negedge pclk);
        apb_watch = 1'b1;

        fork
            apb_traffic();
            tone_traffic();
        join_none
        repeat (RUN_CYCLES) @(negedge clk);
        disable fork;

        failed = unknown_registers != 0 || core_unknown != 0 || feq_unknown != 0 ||
                 apb_unknown != 0 || apb_timeouts != 0 || core_ready_cycle < 0;
        $display("core outputs unknown in %0d cycles, feq data unknown in %0d of %0d output tones",
                 core_unknown, feq_unknown, feq_tones);
        $display("apb outputs unknown in %0d cycles, %0d transfers, %0d timed out",
                 apb_unknown, apb_transfers, apb_timeouts);
        $display("fft_tready rose at cycle %0d", core_ready_cycle);
        if (failed) begin
            $display("FOUR-STATE FAIL");
        end else begin
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

endmodule
