// ============================================================================
// bridge_hold_tb.sv : answer words held against core resets
// ============================================================================
`timescale 1ns / 1ps

module bridge_hold_tb;

    localparam real CLK_PERIOD  = 0.889;
    localparam real CLK_FIRST   = 0.445;
    localparam int  PHASES      = 8;
    localparam int  OFFSETS     = 23;
    localparam real RESET_HOLD  = 16.0;
    localparam real NEAR        = 0.2;
    localparam int  MISSED      = 45;
    localparam int  READBACK    = 3;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CTRL        = 12'h008;
    localparam logic [11:0] STATUS      = 12'h00C;
    localparam logic [11:0] MISSING_CNT = 12'h010;
    localparam logic [11:0] CH_DATA0    = 12'h040;
    localparam logic [11:0] CH_CMD      = 12'h04C;

    localparam logic [31:0] ID_VALUE     = 32'h5246_4331;
    localparam logic [31:0] CTRL_VALUE   = 32'h5A5A_0071;
    localparam logic [31:0] STATUS_VALUE = 32'h0000_0003;
    localparam logic [95:0] CHANNEL      = 96'h7A5C_3E1F_8421_C3B7_1D2E_4F69;
    localparam logic [95:0] STAGED       = 96'h0123_4567_89AB_CDEF_FEDC_BA98;

    // ========================================================================
    // Clocks and ports
    // ========================================================================
    logic clk  = 1'b0;
    logic pclk = 1'b0;
    real  pclk_shift = 0.0;

    always begin
        #(CLK_FIRST) clk = 1'b1;
        #(CLK_PERIOD - CLK_FIRST) clk = 1'b0;
    end

    // The low phase after an edge is stretched by pclk_shift when a test
    // sets it at that edge
    initial begin
        #1.337;
        forever begin
            pclk = 1'b1;
            #2.0;
            pclk = 1'b0;
            #(2.0 + pclk_shift);
            pclk_shift = 0.0;
        end
    end

    logic        rst_n       = 1'b0;
    logic        presetn     = 1'b0;
    logic        fft_tvalid  = 1'b0;
    logic [83:0] fft_tdata   = '0;
    logic [13:0] fft_tuser   = '0;
    wire         fft_tready;
    wire         feq_tvalid;
    wire  [31:0] feq_tdata;
    wire  [13:0] feq_tuser;
    wire         dec_tready;
    logic [11:0] apb_paddr   = '0;
    logic        apb_psel    = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite  = 1'b0;
    logic [31:0] apb_pwdata  = '0;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [15:0] scan_out;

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
        .dec_tvalid  (1'b0),
        .dec_tdata   (24'd0),
        .dec_tuser   (14'd0),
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
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // ========================================================================
    // Failure reporting
    // ========================================================================
    int errors;

    function automatic void fail(string text);
        errors++;
        if (errors <= 30) begin
            $display("error at %0.3f ns: %s", $realtime, text);
        end
    endfunction

    // ========================================================================
    // Core reset timing
    // ========================================================================
    // rst_n first sampled low at clk edge n clears the core at edge n + 2
    // (specification, section 9), which is the reset edge R of a trial.
    int  low_edges;
    real reset_edge;

    always @(posedge clk) begin
        if (rst_n) begin
            low_edges = 0;
        end else begin
            low_edges++;
            if (low_edges == 1) begin
                reset_edge = $realtime + 2.0 * CLK_PERIOD;
            end
        end
    end

    // ========================================================================
    // Answer words from the acknowledge to the consuming pclk edge
    // ========================================================================
    // The window opens when the acknowledge toggle changes while a transfer
    // waits, and closes at the pclk edge where the bridge completes the
    // transfer or raises apb_pready, which also ends the wait. The words
    // settle in the same time step as the toggle, so they are captured a
    // picosecond later. A window reports its first change only.
    bit          waiting;
    bit          holding;
    bit          reported;
    real         ack_time;
    real         consume_time;
    logic        held_err;
    logic [31:0] held_rdata;
    logic [95:0] held_chdata;
    int          windows;
    int          hold_breaks;

    always @(dut.u_apb.ack_toggle) begin
        if (waiting && !holding) begin
            ack_time = $realtime;
            #0.001;
            holding = 1;
            reported = 0;
            windows++;
            held_err = dut.u_apb.core_err;
            held_rdata = dut.u_apb.core_rdata;
            held_chdata = dut.u_apb.core_chdata;
        end
    end

    always @(dut.u_apb.core_err or dut.u_apb.core_rdata or dut.u_apb.core_chdata) begin
        if (holding && !reported && (dut.u_apb.core_err !== held_err
                                     || dut.u_apb.core_rdata !== held_rdata
                                     || dut.u_apb.core_chdata !== held_chdata)) begin
            hold_breaks++;
            fail($sformatf({"answer words changed %0.3f ns after the acknowledge, before the consuming edge: ",
                            "core_err %b to %b, core_rdata %h to %h, core_chdata %s"}, $realtime - ack_time, held_err, dut.u_apb.core_err, held_rdata,
                           dut.u_apb.core_rdata,
                           dut.u_apb.core_chdata === held_chdata ? "held" : "changed"));
            reported = 1;
        end
    end

    always @(posedge pclk) begin
        if (holding && dut.u_apb.complete === 1'b1) begin
            holding = 0;
            waiting = 0;
            consume_time = $realtime;
        end
    end

    always @(posedge apb_pready) begin
        if (holding) begin
            holding = 0;
            consume_time = $realtime;
        end
        waiting = 0;
    end

    // ========================================================================
    // APB and tones
    // ========================================================================
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
        @(posedge pclk);
        #0.5;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = wdata;
        @(posedge pclk);
        waiting = 1;
        #0.5;
        apb_penable = 1'b1;
        rdata = 'x;
        err = 1'bx;
        for (int cycles = 0; cycles < 100; cycles++) begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                rdata = apb_prdata;
                err = apb_pslverr;
                break;
            end
        end
        waiting = 0;
        if (err === 1'bx) begin
            fail($sformatf("transfer to 0x%03h never ended", address));
        end
        #0.5;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic reg_write(logic [11:0] address, logic [31:0] value);
        logic [31:0] rdata;
        logic        err;
        apb_access(1'b1, address, value, rdata, err);
        if (err !== 1'b0) begin
            fail($sformatf("write of 0x%03h ended with PSLVERR %b", address, err));
        end
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] value);
        logic err;
        apb_access(1'b0, address, 32'd0, value, err);
        if (err !== 1'b0) begin
            fail($sformatf("read of 0x%03h ended with PSLVERR %b", address, err));
        end
    endtask

    task automatic stage(logic [95:0] value);
        for (int k = 0; k < 3; k++) begin
            reg_write(CH_DATA0 + 12'(4 * k), value[32 * k +: 32]);
        end
    endtask

    // Tones with no decision, each retired as missing after its time-out
    task automatic send_tones(int count);
        for (int k = 0; k < count; k++) begin
            @(posedge clk);
            #0.1;
            fft_tvalid = 1'b1;
            fft_tuser = 14'(k);
        end
        @(posedge clk);
        #0.1;
        fft_tvalid = 1'b0;
        repeat (count + 140) @(posedge clk);
    endtask

    // Until the sweep has ended and a transfer is served again
    task automatic wait_core_ready();
        logic [31:0] value;
        logic        err;
        int          tries;
        while (fft_tready !== 1'b1) @(posedge clk);
        tries = 0;
        do begin
            apb_access(1'b0, ID, 32'd0, value, err);
            tries++;
        end while (err !== 1'b0 && tries < 10);
        if (err !== 1'b0) begin
            fail("APB still refused transfers 10 times after the sweep");
        end
    endtask

    // Places the next pclk edge at the given time after a clk edge
    task automatic set_phase(real phase);
        real offset;
        @(posedge pclk);
        offset = $realtime - CLK_FIRST;
        offset = offset - CLK_PERIOD * $floor(offset / CLK_PERIOD);
        pclk_shift = phase - offset;
        if (pclk_shift < 0.0) begin
            pclk_shift += CLK_PERIOD;
        end
        @(posedge pclk);
    endtask

    // ========================================================================
    // One trial: a read with the core reset placed by offset
    // ========================================================================
    localparam int KIND_STATUS   = 0;
    localparam int KIND_ID       = 1;
    localparam int KIND_COUNTER  = 2;
    localparam int KIND_READBACK = 3;

    string kind_names [4] = '{"STATUS", "ID", "MISSING_CNT", "CH_CMD read-back"};

    int transfers;
    int mixes;
    int value_ends;
    int error_ends;
    int reset_inside;
    int reset_before;
    int near_edge;

    task automatic trial(int kind, int offset, real phase);
        logic [11:0] address;
        logic [31:0] expected;
        logic [31:0] rdata;
        logic [31:0] word;
        logic [95:0] staged;
        logic        err;
        bit          write;
        int          opened;
        string       label;

        // Known answer
        write = 1'b0;
        case (kind)
            KIND_STATUS: begin
                address = STATUS;
                expected = STATUS_VALUE;
            end
            KIND_ID: begin
                address = ID;
                expected = ID_VALUE;
            end
            KIND_COUNTER: begin
                send_tones(MISSED);
                address = MISSING_CNT;
                expected = 32'(MISSED);
            end
            default: begin
                stage(CHANNEL);
                reg_write(CH_CMD, 32'(READBACK));
                stage(STAGED);
                address = CH_CMD;
                expected = 32'h8000_0000 | 32'(READBACK);
                write = 1'b1;
            end
        endcase
        if (!write) begin
            reg_read(address, rdata);
            if (rdata !== expected) begin
                fail($sformatf("%s reads 0x%08h before the trial, not 0x%08h", kind_names[kind], rdata,
                               expected));
            end
        end

        // The last answer before the trial is one that no trial expects, so
        // a transfer that takes it for its own is seen at the pins
        reg_write(CTRL, CTRL_VALUE);
        reg_read(CTRL, rdata);
        if (rdata !== CTRL_VALUE) begin
            fail($sformatf("CTRL reads 0x%08h, not 0x%08h", rdata, CTRL_VALUE));
        end

        // Transfer and core reset
        label = $sformatf("%s, reset offset %0d, phase %0.3f ns", kind_names[kind], offset, phase);
        set_phase(phase);
        opened = windows;
        reset_edge = 0.0;
        consume_time = 0.0;
        fork
            apb_access(write, address, expected, rdata, err);
            begin
                @(posedge pclk);
                #(0.3 + offset * CLK_PERIOD);
                rst_n = 1'b0;
                #(RESET_HOLD);
                rst_n = 1'b1;
            end
        join
        transfers++;

        // Outcome at the pins
        if (err === 1'b0 && (write ? rdata === 32'd0 : rdata === expected)) begin
            value_ends++;
        end else if (err === 1'b1 && rdata === 32'd0) begin
            error_ends++;
        end else begin
            mixes++;
            fail($sformatf("%s: ended with PSLVERR %b and 0x%08h", label, err, rdata));
        end
        if (windows > opened && reset_edge > ack_time && consume_time > 0.0 && reset_edge < consume_time) begin
            reset_inside++;
        end
        if (windows == opened || reset_edge <= ack_time) begin
            reset_before++;
        end
        if (consume_time > 0.0 && reset_edge - consume_time < NEAR && consume_time - reset_edge < NEAR) begin
            near_edge++;
        end

        // Staging words: the vector with no error, untouched with one
        wait_core_ready();
        if (kind == KIND_READBACK) begin
            staged = (err === 1'b0) ? CHANNEL : STAGED;
            for (int k = 0; k < 3; k++) begin
                reg_read(CH_DATA0 + 12'(4 * k), word);
                if (word !== staged[32 * k +: 32]) begin
                    mixes++;
                    fail($sformatf("%s: staging word %0d is 0x%08h after PSLVERR %b, not 0x%08h", label, k,
                                   word, err, staged[32 * k +: 32]));
                end
            end
        end
    endtask

    // ========================================================================
    // Sweep and verdict
    // ========================================================================
    initial begin
        repeat (8) @(posedge clk);
        @(posedge pclk);
        #0.3;
        presetn = 1'b1;
        @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        wait_core_ready();

        for (int kind = 0; kind < 4; kind++) begin
            for (int offset = 0; offset < OFFSETS; offset++) begin
                for (int p = 0; p < PHASES; p++) begin
                    trial(kind, offset, 0.037 + p * CLK_PERIOD / PHASES);
                end
            end
        end

        $display("transfers %0d: %0d with the value, %0d with PSLVERR", transfers, value_ends, error_ends);
        $display("acknowledge windows %0d", windows);
        $display("core resets before the acknowledge %0d, inside a window %0d, within %0.1f ns of the consuming edge %0d",
                 reset_before, reset_inside, NEAR, near_edge);
        $display("answer word changes inside a window %0d, outcomes that mix the value and the error %0d",
                 hold_breaks, mixes);
        if (value_ends == 0 || error_ends == 0 || reset_before == 0 || reset_inside == 0 || near_edge < 4) begin
            fail("the sweep did not reach both outcomes and resets near the consuming edge");
        end
        if (errors == 0) begin
            $display("BRIDGE-HOLD PASS");
        end else begin
            $display("BRIDGE-HOLD FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5.0e6;
        $display("BRIDGE-HOLD FAIL: watchdog");
        $finish;
    end

endmodule
