// ============================================================================
// rfc_solver_lane.sv : one group solve, Cholesky and substitution
// ============================================================================
module rfc_solver_lane (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          start,
    input  wire  [1:0]   start_sym,
    output logic         busy,

    output logic         cov_req,
    input  wire          cov_done,
    input  wire  [231:0] cov_data,
    output logic         ch_req,
    input  wire          ch_done,
    input  wire  [95:0]  ch_data,
    output logic         wt_req,
    input  wire          wt_done,
    output logic [102:0] wt_data,

    output logic         pivot_inc
);

    // ========================================================================
    // Register file slots
    // ========================================================================
    localparam int SLOTS = 28;
    localparam int TW    = 58;

    localparam logic [4:0] S_A00   = 5'd0;
    localparam logic [4:0] S_A11   = 5'd1;
    localparam logic [4:0] S_A22   = 5'd2;
    localparam logic [4:0] S_A10RE = 5'd3;
    localparam logic [4:0] S_A10IM = 5'd4;
    localparam logic [4:0] S_A20RE = 5'd5;
    localparam logic [4:0] S_A20IM = 5'd6;
    localparam logic [4:0] S_A21RE = 5'd7;
    localparam logic [4:0] S_A21IM = 5'd8;
    localparam logic [4:0] S_V0RE  = 5'd9;
    localparam logic [4:0] S_V0IM  = 5'd10;
    localparam logic [4:0] S_V1RE  = 5'd11;
    localparam logic [4:0] S_V1IM  = 5'd12;
    localparam logic [4:0] S_V2RE  = 5'd13;
    localparam logic [4:0] S_V2IM  = 5'd14;
    localparam logic [4:0] S_C     = 5'd15;
    localparam logic [4:0] S_R0    = 5'd16;
    localparam logic [4:0] S_R1    = 5'd17;
    localparam logic [4:0] S_R2    = 5'd18;
    localparam logic [4:0] S_L10RE = 5'd19;
    localparam logic [4:0] S_L10IM = 5'd20;
    localparam logic [4:0] S_L10NI = 5'd21;
    localparam logic [4:0] S_L20RE = 5'd22;
    localparam logic [4:0] S_L20IM = 5'd23;
    localparam logic [4:0] S_L20NI = 5'd24;
    localparam logic [4:0] S_L21RE = 5'd25;
    localparam logic [4:0] S_L21IM = 5'd26;
    localparam logic [4:0] S_L21NI = 5'd27;

    // Operand codes above the slots
    localparam logic [4:0] SRC_PREP = 5'd28;
    localparam logic [4:0] SRC_SEED = 5'd29;
    localparam logic [4:0] SRC_POW2 = 5'd30;
    localparam logic [4:0] SRC_ZERO = 5'd31;

    // Slots each source may write or each operand may read
    function automatic logic [SLOTS-1:0] slot_bit(input logic [4:0] index);
        return SLOTS'(1) << index;
    endfunction

    localparam logic [SLOTS-1:0] POST_A_SLOTS = slot_bit(S_A11) | slot_bit(S_A22) | slot_bit(S_A21RE)
                                              | slot_bit(S_A21IM) | slot_bit(S_V0RE) | slot_bit(S_V0IM)
                                              | slot_bit(S_V1RE) | slot_bit(S_V1IM) | slot_bit(S_V2RE)
                                              | slot_bit(S_V2IM) | slot_bit(S_C) | slot_bit(S_R0)
                                              | slot_bit(S_R1) | slot_bit(S_R2) | slot_bit(S_L10RE)
                                              | slot_bit(S_L20RE) | slot_bit(S_L21RE);
    localparam logic [SLOTS-1:0] POST_B_SLOTS = slot_bit(S_V0IM) | slot_bit(S_V1IM) | slot_bit(S_V2IM)
                                              | slot_bit(S_L10IM) | slot_bit(S_L20IM) | slot_bit(S_L21IM);
    localparam logic [SLOTS-1:0] NEG_SLOTS    = slot_bit(S_L10NI) | slot_bit(S_L20NI) | slot_bit(S_L21NI);

    // Slots each operand reads directly, in the order of its select bits
    localparam int XA_COUNT   = 6;
    localparam int XB_COUNT   = 9;
    localparam int YA_COUNT   = 11;
    localparam int YB_COUNT   = 11;
    localparam int BASE_COUNT = 10;

    localparam logic [4:0] XA_LIST [XA_COUNT] = '{S_R0, S_R1, S_R2, S_L10RE, S_L20RE, S_L21RE};
    localparam logic [4:0] XB_LIST [XB_COUNT] = '{S_R0, S_R1, S_R2, S_L10IM, S_L20IM, S_L21IM,
                                                  S_L10NI, S_L20NI, S_L21NI};
    localparam logic [4:0] YA_LIST [YA_COUNT] = '{S_A10RE, S_A20RE, S_A21RE, S_V0RE, S_V0IM, S_V1RE,
                                                  S_V1IM, S_V2RE, S_V2IM, S_L10RE, S_L10NI};
    localparam logic [4:0] YB_LIST [YB_COUNT] = '{S_A10IM, S_A20IM, S_A21IM, S_V0RE, S_V0IM, S_V1RE,
                                                  S_V1IM, S_V2RE, S_V2IM, S_L10RE, S_L10NI};
    localparam logic [4:0] BASE_LIST [BASE_COUNT] = '{S_A11, S_A22, S_A21RE, S_A21IM, S_V0RE, S_V0IM,
                                                      S_V1RE, S_V1IM, S_V2RE, S_V2IM};

    function automatic int slot_width(input int index);
        if (index < 9) begin
            return 24;
        end else if (index < 15) begin
            return 32;
        end else if (index == 15) begin
            return 19;
        end else if (index < 19) begin
            return 17;
        end
        return 24;
    endfunction

    // ========================================================================
    // Micro-program
    // ========================================================================
    localparam logic [1:0] MODE_DUAL = 2'd0;
    localparam logic [1:0] MODE_SUM  = 2'd1;
    localparam logic [1:0] MODE_DIFF = 2'd2;

    localparam logic [2:0] K22   = 3'd0;
    localparam logic [2:0] K17   = 3'd1;
    localparam logic [2:0] KJ0   = 3'd2;
    localparam logic [2:0] KJ1   = 3'd3;
    localparam logic [2:0] KJ2   = 3'd4;
    localparam logic [2:0] KPACK = 3'd5;

    localparam logic [1:0] SAT16 = 2'd0;
    localparam logic [1:0] SAT24 = 2'd1;
    localparam logic [1:0] SAT32 = 2'd2;

    typedef struct packed {
        logic       valid;
        logic [4:0] xa;
        logic [4:0] ya;
        logic [4:0] xb;
        logic [4:0] yb;
        logic [4:0] base;
        logic [1:0] mode;
        logic       sub;
        logic [2:0] kcode;
        logic [1:0] sat;
        logic [4:0] dest_a;
        logic       we_b;
        logic [4:0] dest_b;
        logic       neg;
    } micro_op_t;

    typedef struct packed {
        logic [1:0] mode;
        logic       sub;
        logic [1:0] sat;
        logic [4:0] dest_a;
        logic       we_b;
        logic [4:0] dest_b;
        logic       neg;
        logic [4:0] k;
    } stage_t;

    typedef struct packed {
        logic [1:0] sat;
        logic [4:0] dest_a;
        logic       we_b;
        logic [4:0] dest_b;
        logic       neg;
        logic [4:0] k;
    } result_t;

    function automatic micro_op_t op(
        input logic [4:0] xa,
        input logic [4:0] ya,
        input logic [4:0] xb,
        input logic [4:0] yb,
        input logic [4:0] base,
        input logic [1:0] mode,
        input logic       sub,
        input logic [2:0] kcode,
        input logic [1:0] sat,
        input logic [4:0] dest_a,
        input logic       we_b,
        input logic [4:0] dest_b,
        input logic       neg
    );
        return '{1'b1, xa, ya, xb, yb, base, mode, sub, kcode, sat, dest_a, we_b, dest_b, neg};
    endfunction

    // Each entry loads the operand registers, so the multiply runs in the
    // next step and the result is written three steps after the entry.
    function automatic micro_op_t program_op(input logic [6:0] step);
        case (step)
            //            xa        ya        xb        yb        base      mode       sub   k      sat    dest_a   we_b  dest_b   neg
            7'd3  : return op(SRC_PREP, SRC_PREP, SRC_ZERO, SRC_ZERO, SRC_PREP, MODE_DUAL, 1'b1, K22,   SAT32, S_C,     1'b0, S_C,     1'b0);
            7'd6  : return op(SRC_SEED, S_C,      SRC_ZERO, SRC_ZERO, SRC_ZERO, MODE_DUAL, 1'b0, K17,   SAT32, S_R0,    1'b0, S_C,     1'b0);
            7'd9  : return op(S_R0,     S_A10RE,  S_R0,     S_A10IM,  SRC_ZERO, MODE_DUAL, 1'b0, KJ0,   SAT24, S_L10RE, 1'b1, S_L10IM, 1'b1);
            7'd10 : return op(S_R0,     S_A20RE,  S_R0,     S_A20IM,  SRC_ZERO, MODE_DUAL, 1'b0, KJ0,   SAT24, S_L20RE, 1'b1, S_L20IM, 1'b1);
            7'd11 : return op(S_R0,     S_V0RE,   S_R0,     S_V0IM,   SRC_ZERO, MODE_DUAL, 1'b0, KJ0,   SAT32, S_V0RE,  1'b1, S_V0IM,  1'b0);
            7'd12 : return op(S_L10RE,  S_L10RE,  S_L10IM,  S_L10IM,  S_A11,    MODE_SUM,  1'b1, K22,   SAT24, S_A11,   1'b0, S_C,     1'b0);
            7'd13 : return op(S_L20RE,  S_L20RE,  S_L20IM,  S_L20IM,  S_A22,    MODE_SUM,  1'b1, K22,   SAT24, S_A22,   1'b0, S_C,     1'b0);
            7'd14 : return op(S_L20RE,  S_L10RE,  S_L20IM,  S_L10NI,  S_A21RE,  MODE_DIFF, 1'b1, K22,   SAT24, S_A21RE, 1'b0, S_C,     1'b0);
            7'd15 : return op(S_L20RE,  S_L10NI,  S_L20IM,  S_L10RE,  S_A21IM,  MODE_SUM,  1'b1, K22,   SAT24, S_A21IM, 1'b0, S_C,     1'b0);
            7'd16 : return op(SRC_PREP, SRC_PREP, SRC_ZERO, SRC_ZERO, SRC_PREP, MODE_DUAL, 1'b1, K22,   SAT32, S_C,     1'b0, S_C,     1'b0);
            7'd17 : return op(S_L10RE,  S_V0RE,   S_L10IM,  S_V0IM,   S_V1RE,   MODE_DIFF, 1'b1, K22,   SAT32, S_V1RE,  1'b0, S_C,     1'b0);
            7'd18 : return op(S_L10RE,  S_V0IM,   S_L10IM,  S_V0RE,   S_V1IM,   MODE_SUM,  1'b1, K22,   SAT32, S_V1IM,  1'b0, S_C,     1'b0);
            7'd19 : return op(SRC_SEED, S_C,      SRC_ZERO, SRC_ZERO, SRC_ZERO, MODE_DUAL, 1'b0, K17,   SAT32, S_R1,    1'b0, S_C,     1'b0);
            7'd20 : return op(S_L20RE,  S_V0RE,   S_L20IM,  S_V0IM,   S_V2RE,   MODE_DIFF, 1'b1, K22,   SAT32, S_V2RE,  1'b0, S_C,     1'b0);
            7'd21 : return op(S_L20RE,  S_V0IM,   S_L20IM,  S_V0RE,   S_V2IM,   MODE_SUM,  1'b1, K22,   SAT32, S_V2IM,  1'b0, S_C,     1'b0);
            7'd22 : return op(S_R1,     S_A21RE,  S_R1,     S_A21IM,  SRC_ZERO, MODE_DUAL, 1'b0, KJ1,   SAT24, S_L21RE, 1'b1, S_L21IM, 1'b1);
            7'd23 : return op(S_R1,     S_V1RE,   S_R1,     S_V1IM,   SRC_ZERO, MODE_DUAL, 1'b0, KJ1,   SAT32, S_V1RE,  1'b1, S_V1IM,  1'b0);
            7'd25 : return op(S_L21RE,  S_L21RE,  S_L21IM,  S_L21IM,  S_A22,    MODE_SUM,  1'b1, K22,   SAT24, S_A22,   1'b0, S_C,     1'b0);
            7'd26 : return op(S_L21RE,  S_V1RE,   S_L21IM,  S_V1IM,   S_V2RE,   MODE_DIFF, 1'b1, K22,   SAT32, S_V2RE,  1'b0, S_C,     1'b0);
            7'd27 : return op(S_L21RE,  S_V1IM,   S_L21IM,  S_V1RE,   S_V2IM,   MODE_SUM,  1'b1, K22,   SAT32, S_V2IM,  1'b0, S_C,     1'b0);
            7'd29 : return op(SRC_PREP, SRC_PREP, SRC_ZERO, SRC_ZERO, SRC_PREP, MODE_DUAL, 1'b1, K22,   SAT32, S_C,     1'b0, S_C,     1'b0);
            7'd32 : return op(SRC_SEED, S_C,      SRC_ZERO, SRC_ZERO, SRC_ZERO, MODE_DUAL, 1'b0, K17,   SAT32, S_R2,    1'b0, S_C,     1'b0);
            7'd35 : return op(S_R2,     S_V2RE,   S_R2,     S_V2IM,   SRC_ZERO, MODE_DUAL, 1'b0, KJ2,   SAT32, S_V2RE,  1'b1, S_V2IM,  1'b0);
            7'd38 : return op(S_R2,     S_V2RE,   S_R2,     S_V2IM,   SRC_ZERO, MODE_DUAL, 1'b0, KJ2,   SAT32, S_V2RE,  1'b1, S_V2IM,  1'b0);
            7'd41 : return op(S_L21RE,  S_V2RE,   S_L21NI,  S_V2IM,   S_V1RE,   MODE_DIFF, 1'b1, K22,   SAT32, S_V1RE,  1'b0, S_C,     1'b0);
            7'd42 : return op(S_L21RE,  S_V2IM,   S_L21NI,  S_V2RE,   S_V1IM,   MODE_SUM,  1'b1, K22,   SAT32, S_V1IM,  1'b0, S_C,     1'b0);
            7'd45 : return op(S_R1,     S_V1RE,   S_R1,     S_V1IM,   SRC_ZERO, MODE_DUAL, 1'b0, KJ1,   SAT32, S_V1RE,  1'b1, S_V1IM,  1'b0);
            7'd48 : return op(S_L10RE,  S_V1RE,   S_L10NI,  S_V1IM,   S_V0RE,   MODE_DIFF, 1'b1, K22,   SAT32, S_V0RE,  1'b0, S_C,     1'b0);
            7'd49 : return op(S_L10RE,  S_V1IM,   S_L10NI,  S_V1RE,   S_V0IM,   MODE_SUM,  1'b1, K22,   SAT32, S_V0IM,  1'b0, S_C,     1'b0);
            7'd51 : return op(S_L20RE,  S_V2RE,   S_L20NI,  S_V2IM,   S_V0RE,   MODE_DIFF, 1'b1, K22,   SAT32, S_V0RE,  1'b0, S_C,     1'b0);
            7'd52 : return op(S_L20RE,  S_V2IM,   S_L20NI,  S_V2RE,   S_V0IM,   MODE_SUM,  1'b1, K22,   SAT32, S_V0IM,  1'b0, S_C,     1'b0);
            7'd55 : return op(S_R0,     S_V0RE,   S_R0,     S_V0IM,   SRC_ZERO, MODE_DUAL, 1'b0, KJ0,   SAT32, S_V0RE,  1'b1, S_V0IM,  1'b0);
            7'd61 : return op(SRC_POW2, S_V0RE,   SRC_POW2, S_V0IM,   SRC_ZERO, MODE_DUAL, 1'b0, KPACK, SAT16, S_V0RE,  1'b1, S_V0IM,  1'b0);
            7'd62 : return op(SRC_POW2, S_V1RE,   SRC_POW2, S_V1IM,   SRC_ZERO, MODE_DUAL, 1'b0, KPACK, SAT16, S_V1RE,  1'b1, S_V1IM,  1'b0);
            7'd63 : return op(SRC_POW2, S_V2RE,   SRC_POW2, S_V2IM,   SRC_ZERO, MODE_DUAL, 1'b0, KPACK, SAT16, S_V2RE,  1'b1, S_V2IM,  1'b0);
            default : return '0;
        endcase
    endfunction

    localparam logic [6:0] STEP_LOAD   = 7'd0;
    localparam logic [6:0] STEP_SCALE  = 7'd1;
    localparam logic [6:0] STEP_NORM   = 7'd2;

    localparam logic [4:0] NORM_ORDER [9] = '{S_A00, S_A10RE, S_A10IM, S_A20RE, S_A20IM, S_A11, S_A22,
                                               S_A21RE, S_A21IM};
    localparam logic [6:0] STEP_PREP0  = 7'd3;
    localparam logic [6:0] STEP_PREP1  = 7'd16;
    localparam logic [6:0] STEP_PREP2  = 7'd29;
    localparam logic [6:0] STEP_WIDTH2 = 7'd57;
    localparam logic [6:0] STEP_WIDTH1 = 7'd58;
    localparam logic [6:0] STEP_WIDTH0 = 7'd59;
    localparam logic [6:0] STEP_PACK   = 7'd60;
    localparam logic [6:0] STEP_WRITE  = 7'd67;

    // ========================================================================
    // Control word
    // ========================================================================
    // The control word of each step is decoded from the program a step ahead
    // and registered, with one select bit per operand source. The bypass from
    // the post stage is decoded with it, because the program fixes which
    // entry is in the post stage at every step.
    typedef struct packed {
        logic                  valid;
        logic [XA_COUNT-1:0]   xa_slot;
        logic                  xa_post_a;
        logic                  xa_prep;
        logic                  xa_seed;
        logic                  xa_pow2;
        logic [XB_COUNT-1:0]   xb_slot;
        logic                  xb_post_a;
        logic                  xb_post_b;
        logic                  xb_pow2;
        logic [YA_COUNT-1:0]   ya_slot;
        logic                  ya_post_a;
        logic                  ya_prep;
        logic [YB_COUNT-1:0]   yb_slot;
        logic                  yb_post_a;
        logic                  yb_post_b;
        logic [BASE_COUNT-1:0] base_slot;
        logic                  base_post_a;
        logic                  base_prep;
        logic [1:0]            mode;
        logic                  sub;
        logic [2:0]            kcode;
        logic [1:0]            sat;
        logic [4:0]            dest_a;
        logic                  we_b;
        logic [4:0]            dest_b;
        logic                  neg;
    } control_t;

    typedef struct packed {
        logic       load;
        logic       scale;
        logic [8:0] norm;
        logic [2:0] prep;
        logic [2:0] width;
        logic       pack;
        logic       write;
    } strobe_t;

    function automatic logic from_post_b(input logic [6:0] step, input logic [4:0] index);
        return program_op(step - 7'd3).valid && program_op(step - 7'd3).we_b
               && (index == program_op(step - 7'd3).dest_b);
    endfunction

    function automatic logic from_post_a(input logic [6:0] step, input logic [4:0] index);
        return program_op(step - 7'd3).valid && (index == program_op(step - 7'd3).dest_a)
               && !from_post_b(step, index);
    endfunction

    function automatic control_t control_of(input logic [6:0] step);
        micro_op_t entry;
        control_t  word;
        entry = program_op(step);
        word  = '0;

        word.valid = entry.valid;

        for (int i = 0; i < XA_COUNT; i++) begin
            word.xa_slot[i] = (entry.xa == XA_LIST[i]) && !from_post_a(step, entry.xa) && !from_post_b(step, entry.xa);
        end
        word.xa_post_a = from_post_a(step, entry.xa);
        word.xa_prep   = (entry.xa == SRC_PREP);
        word.xa_seed   = (entry.xa == SRC_SEED);
        word.xa_pow2   = (entry.xa == SRC_POW2);

        for (int i = 0; i < XB_COUNT; i++) begin
            word.xb_slot[i] = (entry.xb == XB_LIST[i]) && !from_post_a(step, entry.xb) && !from_post_b(step, entry.xb);
        end
        word.xb_post_a = from_post_a(step, entry.xb);
        word.xb_post_b = from_post_b(step, entry.xb);
        word.xb_pow2   = (entry.xb == SRC_POW2);

        for (int i = 0; i < YA_COUNT; i++) begin
            word.ya_slot[i] = (entry.ya == YA_LIST[i]) && !from_post_a(step, entry.ya) && !from_post_b(step, entry.ya);
        end
        word.ya_post_a = from_post_a(step, entry.ya);
        word.ya_prep   = (entry.ya == SRC_PREP);

        for (int i = 0; i < YB_COUNT; i++) begin
            word.yb_slot[i] = (entry.yb == YB_LIST[i]) && !from_post_a(step, entry.yb) && !from_post_b(step, entry.yb);
        end
        word.yb_post_a = from_post_a(step, entry.yb);
        word.yb_post_b = from_post_b(step, entry.yb);

        for (int i = 0; i < BASE_COUNT; i++) begin
            word.base_slot[i] = (entry.base == BASE_LIST[i]) && !from_post_a(step, entry.base) && !from_post_b(step, entry.base);
        end
        word.base_post_a = from_post_a(step, entry.base);
        word.base_prep   = (entry.base == SRC_PREP);

        word.mode   = entry.mode;
        word.sub    = entry.sub;
        word.kcode  = entry.kcode;
        word.sat    = entry.sat;
        word.dest_a = entry.dest_a;
        word.we_b   = entry.we_b;
        word.dest_b = entry.dest_b;
        word.neg    = entry.neg;
        return word;
    endfunction

    function automatic strobe_t strobe_of(input logic [6:0] step);
        strobe_t word;
        word.load  = (step == STEP_LOAD);
        word.scale = (step == STEP_SCALE);
        for (int i = 0; i < 9; i++) begin
            word.norm[i] = (step == STEP_NORM + 7'(i));
        end
        word.prep  = {step == STEP_PREP2, step == STEP_PREP1, step == STEP_PREP0};
        word.width = {step == STEP_WIDTH0, step == STEP_WIDTH1, step == STEP_WIDTH2};
        word.pack  = (step == STEP_PACK);
        word.write = (step == STEP_WRITE);
        return word;
    endfunction

    // ========================================================================
    // Arithmetic helpers
    // ========================================================================
    function automatic logic [31:0] saturate(input logic signed [TW-1:0] value, input logic [1:0] sat);
        logic signed [TW-1:0] high;
        logic signed [TW-1:0] low;
        case (sat)
            SAT16   : high = TW'(32767);
            SAT24   : high = TW'(8388607);
            default : high = TW'(2147483647);
        endcase
        low = ~high;
        if (value > high) begin
            return 32'(high);
        end else if (value < low) begin
            return 32'(low);
        end
        return value[31:0];
    endfunction

    function automatic logic [23:0] scale_entry(input logic [23:0] value, input logic [4:0] shift);
        logic signed [46:0] wide;
        wide = $signed({{23{value[23]}}, value}) <<< shift;
        if (wide > 47'sd8388607) begin
            return 24'h7fffff;
        end else if (wide < -47'sd8388608) begin
            return 24'h800000;
        end
        return wide[23:0];
    endfunction

    function automatic logic [4:0] floor_log2(input logic [22:0] value);
        logic [4:0] position;
        position = 5'd0;
        for (int i = 1; i < 23; i++) begin
            if (value[i]) begin
                position = 5'(i);
            end
        end
        return position;
    endfunction

    function automatic logic [5:0] signed_width(input logic [31:0] value);
        logic [30:0] magnitude;
        logic [5:0]  width;
        magnitude = value[31] ? ~value[30:0] : value[30:0];
        width = 6'd1;
        for (int i = 0; i < 31; i++) begin
            if (magnitude[i]) begin
                width = 6'(i + 2);
            end
        end
        return width;
    endfunction

    function automatic logic [2*TW-1:0] carry_save(
        input logic [TW-1:0] a,
        input logic [TW-1:0] b,
        input logic [TW-1:0] c
    );
        logic [TW-1:0] sum;
        logic [TW-1:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // ========================================================================
    // Sequencer
    // ========================================================================
    logic       run;
    logic [6:0] step;
    logic       have_cov;
    logic       have_ch;
    logic [1:0] sym;
    logic       abort;
    logic       gated_clk;
    control_t   ctl;
    strobe_t    strobe;
    control_t   control_rom [128];
    strobe_t    strobe_rom [128];

    // Tables built at elaboration
    for (genvar i = 0; i < 128; i++) begin : g_rom
        localparam control_t CONTROL = control_of(7'(i));
        localparam strobe_t  STROBE  = strobe_of(7'(i));
        assign control_rom[i] = CONTROL;
        assign strobe_rom[i]  = STROBE;
    end

    wire launch = busy & ~run & (have_cov | cov_done) & (have_ch | ch_done);
    wire finish = strobe.write & ~wt_req;
    wire hold   = strobe.write & wt_req;

    logic [6:0] step_advance;
    logic       run_on;

    assign step_advance = hold ? step : (step + 7'd1);
    assign run_on       = run & ~abort & ~finish;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy      <= 1'b0;
            run       <= 1'b0;
            step      <= 7'd0;
            have_cov  <= 1'b0;
            have_ch   <= 1'b0;
            cov_req   <= 1'b0;
            ch_req    <= 1'b0;
            sym       <= 2'd0;
            pivot_inc <= 1'b0;
        end else begin
            pivot_inc <= abort;
            run       <= launch | run_on;
            step      <= launch ? 7'd0 : (run ? step_advance : step);

            if (start & ~busy) begin
                busy    <= 1'b1;
                cov_req <= 1'b1;
                ch_req  <= 1'b1;
                sym     <= start_sym;
            end

            if (cov_done) begin
                cov_req  <= 1'b0;
                have_cov <= 1'b1;
            end

            if (ch_done) begin
                ch_req  <= 1'b0;
                have_ch <= 1'b1;
            end

            if (launch) begin
                have_cov <= 1'b0;
                have_ch  <= 1'b0;
            end else if (abort | finish) begin
                busy <= 1'b0;
            end
        end
    end

    // The decode reads the current step, not the next one, to keep the memory
    // handshakes off its path. The first step of a solve has no program entry
    // and sets only the load strobe.
    always_ff @(posedge gated_clk) begin
        ctl    <= control_rom[step_advance];
        strobe <= strobe_rom[step_advance];
        if (~run_on | rst) begin
            ctl.valid <= 1'b0;
            strobe    <= '0;
        end
        if (launch & ~rst) begin
            strobe <= strobe_rom[0];
        end
    end

    // Weight write handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            wt_req <= 1'b0;
        end else if (finish) begin
            wt_req <= 1'b1;
        end else if (wt_done) begin
            wt_req <= 1'b0;
        end
    end

    // ========================================================================
    // Datapath clock gate
    // ========================================================================
    rfc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ========================================================================
    // Register file read view
    // ========================================================================
    logic [31:0] rf [SLOTS];

    // ========================================================================
    // Load, scale and normalize
    // ========================================================================
    logic [4:0]  scale;
    logic [15:0] load;
    logic [23:0] loaded [3];
    logic [23:0] conjugated [3];
    logic [22:0] positive_bits;
    logic [23:0] norm_in;
    logic [23:0] norm_out;

    // LOAD comes with the covariance word, which the merge wrote with it
    always_ff @(posedge gated_clk) begin
        if (cov_done) begin
            load <= cov_data[231:216];
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            logic signed [24:0] sum;
            logic signed [24:0] negated;
            sum = $signed(rf[k][23:0]) + $signed({9'd0, load});
            if (sum > 25'sd8388607) begin
                loaded[k] = 24'h7fffff;
            end else begin
                loaded[k] = sum[23:0];
            end
            negated = -$signed(rf[4 + 2*k][23:0]);
            if (negated > 25'sd8388607) begin
                conjugated[k] = 24'h7fffff;
            end else begin
                conjugated[k] = negated[23:0];
            end
        end
    end

    // The OR of the positive diagonal entries has the leading one of the
    // largest, which replaces the comparisons.
    always_comb begin
        positive_bits = 23'd0;
        for (int k = 0; k < 3; k++) begin
            positive_bits = positive_bits | (rf[k][22:0] & {23{~rf[k][23]}});
        end
    end

    wire scale_skip = strobe.scale & (positive_bits == 23'd0);

    always_ff @(posedge gated_clk) begin
        if (strobe.scale) begin
            scale <= 5'd22 - floor_log2(positive_bits);
        end
    end

    // One shifter takes the nine entries in nine steps, each ahead of its
    // first reader in the program.
    always_comb begin
        norm_in = 24'd0;
        for (int i = 0; i < 9; i++) begin
            norm_in = norm_in | ({24{strobe.norm[i]}} & rf[NORM_ORDER[i]][23:0]);
        end
        norm_out = scale_entry(norm_in, scale);
    end

    // ========================================================================
    // Reciprocal square root preparation
    // ========================================================================
    logic [23:0] pivot;
    logic [4:0]  pivot_log2;
    logic [3:0]  half_shift;
    logic [23:0] prep_q;
    logic [5:0]  seed_index;
    logic [15:0] seed;
    logic [15:0] seed_square;
    logic [15:0] seed_q;
    logic [3:0]  shift_q [3];

    always_comb begin
        pivot = 24'd0;
        if (strobe.prep[0]) begin
            pivot = rf[S_A00][23:0];
        end
        if (strobe.prep[1]) begin
            pivot = rf[S_A11][23:0];
        end
        if (strobe.prep[2]) begin
            pivot = rf[S_A22][23:0];
        end
        pivot_log2 = floor_log2(pivot[22:0]);
        half_shift = 4'((5'd23 - pivot_log2) >> 1);
        prep_q = pivot << {half_shift, 1'b0};
        if (prep_q[23]) begin
            seed_index = {1'b1, prep_q[22:18]};
        end else begin
            seed_index = {1'b0, prep_q[21:17]};
        end
    end

    rfc_rsqrt_seed u_seed (
        .index       (seed_index),
        .seed        (seed),
        .seed_square (seed_square)
    );

    wire pivot_skip = (|strobe.prep) & ($signed(pivot) <= 24'sd0);

    always_ff @(posedge gated_clk) begin
        if (|strobe.prep) begin
            seed_q <= seed;
        end
        for (int k = 0; k < 3; k++) begin
            if (strobe.prep[k]) begin
                shift_q[k] <= half_shift;
            end
        end
    end

    assign abort = scale_skip | pivot_skip;

    // ========================================================================
    // Pack parameters
    // ========================================================================
    logic [5:0]  width_max;
    logic [5:0]  width_lo;
    logic [5:0]  width_hi;
    logic [31:0] width_in_lo;
    logic [31:0] width_in_hi;
    logic [4:0]  exponent;
    logic [4:0]  pack_shift;
    logic [15:0] pack_scale;

    always_comb begin
        width_in_lo = 32'd0;
        width_in_hi = 32'd0;
        if (strobe.width[0]) begin
            width_in_lo = rf[S_V2RE];
            width_in_hi = rf[S_V2IM];
        end
        if (strobe.width[1]) begin
            width_in_lo = rf[S_V1RE];
            width_in_hi = rf[S_V1IM];
        end
        if (strobe.width[2]) begin
            width_in_lo = rf[S_V0RE];
            width_in_hi = rf[S_V0IM];
        end
        width_lo = signed_width(width_in_lo);
        width_hi = signed_width(width_in_hi);
    end

    always_ff @(posedge gated_clk) begin
        if (|strobe.width) begin
            logic [5:0] widest;
            widest = (width_lo > width_hi) ? width_lo : width_hi;
            if (strobe.width[0] | (widest > width_max)) begin
                width_max <= widest;
            end
        end

        if (strobe.pack) begin
            logic signed [7:0] unclamped;
            logic [4:0]        clamped;
            logic signed [7:0] shift;
            unclamped = 8'sd42 - $signed({3'd0, scale}) - $signed({2'd0, width_max});
            if (unclamped < 8'sd0) begin
                clamped = 5'd0;
            end else if (unclamped > 8'sd31) begin
                clamped = 5'd31;
            end else begin
                clamped = unclamped[4:0];
            end
            shift = 8'sd26 - $signed({3'd0, scale}) - $signed({3'd0, clamped});
            exponent <= clamped;
            // The shift lies in -15 to 26, so a left shift fits a 16-bit scale
            if (shift > 8'sd0) begin
                pack_shift <= shift[4:0];
                pack_scale <= 16'd1;
            end else begin
                pack_shift <= 5'd0;
                pack_scale <= 16'd1 << (-shift);
            end
        end
    end

    // ========================================================================
    // Operand registers
    // ========================================================================
    stage_t      m1_stage;
    logic        m1_valid;
    logic [23:0] operand_xa;
    logic [31:0] operand_ya;
    logic [23:0] operand_xb;
    logic [31:0] operand_yb;
    logic [31:0] operand_base;
    logic [4:0]  next_k;
    logic [23:0] select_xa;
    logic [31:0] select_ya;
    logic [23:0] select_xb;
    logic [31:0] select_yb;
    logic [31:0] select_base;

    // Post stage outputs, forwarded to the operand registers
    logic        post_valid;
    logic [1:0]  post_sat;
    logic [4:0]  post_dest_a;
    logic        post_we_b;
    logic [4:0]  post_dest_b;
    logic        post_neg;
    logic [4:0]  post_k;
    logic [31:0] post_out_a;
    logic [31:0] post_out_b;

    always_comb begin
        case (ctl.kcode)
            K22     : next_k = 5'd22;
            K17     : next_k = 5'd17;
            KJ0     : next_k = 5'd16 - {1'b0, shift_q[0]};
            KJ1     : next_k = 5'd16 - {1'b0, shift_q[1]};
            KJ2     : next_k = 5'd16 - {1'b0, shift_q[2]};
            default : next_k = pack_shift;
        endcase
    end

    // Operand multiplexers
    always_comb begin
        select_xa = {24{ctl.xa_post_a}} & post_out_a[23:0];
        select_xa = select_xa | ({24{ctl.xa_prep}} & {8'd0, seed_square});
        select_xa = select_xa | ({24{ctl.xa_seed}} & {8'd0, seed_q});
        select_xa = select_xa | ({24{ctl.xa_pow2}} & {8'd0, pack_scale});
        for (int i = 0; i < XA_COUNT; i++) begin
            select_xa = select_xa | ({24{ctl.xa_slot[i]}} & rf[XA_LIST[i]][23:0]);
        end

        select_xb = {24{ctl.xb_post_a}} & post_out_a[23:0];
        select_xb = select_xb | ({24{ctl.xb_post_b}} & post_out_b[23:0]);
        select_xb = select_xb | ({24{ctl.xb_pow2}} & {8'd0, pack_scale});
        for (int i = 0; i < XB_COUNT; i++) begin
            select_xb = select_xb | ({24{ctl.xb_slot[i]}} & rf[XB_LIST[i]][23:0]);
        end

        select_ya = {32{ctl.ya_post_a}} & post_out_a;
        select_ya = select_ya | ({32{ctl.ya_prep}} & {8'd0, prep_q});
        for (int i = 0; i < YA_COUNT; i++) begin
            select_ya = select_ya | ({32{ctl.ya_slot[i]}} & rf[YA_LIST[i]]);
        end

        select_yb = {32{ctl.yb_post_a}} & post_out_a;
        select_yb = select_yb | ({32{ctl.yb_post_b}} & post_out_b);
        for (int i = 0; i < YB_COUNT; i++) begin
            select_yb = select_yb | ({32{ctl.yb_slot[i]}} & rf[YB_LIST[i]]);
        end

        select_base = {32{ctl.base_post_a}} & post_out_a;
        select_base = select_base | ({32{ctl.base_prep}} & 32'd196608);
        for (int i = 0; i < BASE_COUNT; i++) begin
            select_base = select_base | ({32{ctl.base_slot[i]}} & rf[BASE_LIST[i]]);
        end
    end

    always_ff @(posedge gated_clk) begin
        m1_stage     <= '{ctl.mode, ctl.sub, ctl.sat, ctl.dest_a, ctl.we_b, ctl.dest_b, ctl.neg, next_k};
        operand_xa   <= select_xa;
        operand_xb   <= select_xb;
        operand_ya   <= select_ya;
        operand_yb   <= select_yb;
        operand_base <= select_base;
    end

    // ========================================================================
    // Multiply, first stage: four partial products
    // ========================================================================
    // The rounding constant lies below bit k, where the shifted base is zero,
    // and the two share one row of the tree. A subtracting step computes
    // floor((base * 2**k - P + 2**(k-1) - 1) / 2**k), which equals
    // base - rnd(P, k), so the post stage only shifts and clips.
    localparam int RW = 26;

    result_t                 m2_stage;
    logic                    m2_valid;
    logic signed [40:0]      product_a_low;
    logic signed [39:0]      product_a_high;
    logic signed [40:0]      product_b_low;
    logic signed [39:0]      product_b_high;
    logic [TW-1:0]           addend_a;
    logic [RW-1:0]           round_b;
    logic [3:0]              row_invert;
    logic [1:0]              row_keep;
    logic [RW-1:0]           m1_round_b;
    logic [RW-1:0]           m1_round_a;
    logic                    m1_negate_a;
    logic                    m1_negate_b;
    logic                    m1_combine;

    always_comb begin
        m1_combine  = (m1_stage.mode != MODE_DUAL);
        m1_negate_a = m1_stage.sub;
        m1_negate_b = m1_stage.sub ^ (m1_stage.mode == MODE_DIFF);
        m1_round_b  = (m1_stage.k == 5'd0) ? '0 : (RW'(1) << (m1_stage.k - 5'd1));
        m1_round_a  = m1_round_b - RW'(m1_stage.sub) + (m1_negate_a ? RW'(2) : '0)
                    + ((m1_combine & m1_negate_b) ? RW'(2) : '0);
    end

    always_ff @(posedge gated_clk) begin
        m2_stage       <= '{m1_stage.sat, m1_stage.dest_a, m1_stage.we_b, m1_stage.dest_b, m1_stage.neg,
                            m1_stage.k};
        product_a_low  <= $signed(operand_xa) * $signed({1'b0, operand_ya[15:0]});
        product_a_high <= $signed(operand_xa) * $signed(operand_ya[31:16]);
        product_b_low  <= $signed(operand_xb) * $signed({1'b0, operand_yb[15:0]});
        product_b_high <= $signed(operand_xb) * $signed(operand_yb[31:16]);
        addend_a       <= (TW'($signed(operand_base)) <<< m1_stage.k) | TW'(m1_round_a);
        round_b        <= m1_round_b;
        row_invert     <= {{2{m1_combine & m1_negate_b}}, {2{m1_negate_a}}};
        row_keep       <= {2{m1_combine}};
    end

    // ========================================================================
    // Multiply, second stage: signed rows and rounding in one carry-save tree
    // ========================================================================
    logic [TW-1:0]        row [5];
    logic [TW-1:0]        row_b [3];
    logic [2*TW-1:0]      level1;
    logic [2*TW-1:0]      level2;
    logic [2*TW-1:0]      level3;
    logic [2*TW-1:0]      level_b;
    logic signed [TW-1:0] total_a;
    logic signed [TW-1:0] total_b;

    always_comb begin
        row[0] = TW'(product_a_low) ^ {TW{row_invert[0]}};
        row[1] = (TW'(product_a_high) << 16) ^ {TW{row_invert[1]}};
        row[2] = (TW'(product_b_low) & {TW{row_keep[0]}}) ^ {TW{row_invert[2]}};
        row[3] = ((TW'(product_b_high) << 16) & {TW{row_keep[1]}}) ^ {TW{row_invert[3]}};
        row[4] = addend_a;

        level1  = carry_save(row[0], row[1], row[2]);
        level2  = carry_save(level1[TW-1:0], level1[2*TW-1:TW], row[3]);
        level3  = carry_save(level2[TW-1:0], level2[2*TW-1:TW], row[4]);
        total_a = $signed(level3[TW-1:0] + level3[2*TW-1:TW]);

        row_b[0] = TW'(product_b_low);
        row_b[1] = TW'(product_b_high) << 16;
        row_b[2] = TW'(round_b);
        level_b  = carry_save(row_b[0], row_b[1], row_b[2]);
        total_b  = $signed(level_b[TW-1:0] + level_b[2*TW-1:TW]);
    end

    // ========================================================================
    // Post stage: shift, saturate, write back
    // ========================================================================
    logic signed [TW-1:0] post_total_a;
    logic signed [TW-1:0] post_total_b;

    always_ff @(posedge gated_clk) begin
        post_sat     <= m2_stage.sat;
        post_dest_a  <= m2_stage.dest_a;
        post_we_b    <= m2_stage.we_b;
        post_dest_b  <= m2_stage.dest_b;
        post_neg     <= m2_stage.neg;
        post_k       <= m2_stage.k;
        post_total_a <= total_a;
        post_total_b <= total_b;
    end

    assign post_out_a = saturate(post_total_a >>> post_k, post_sat);
    assign post_out_b = saturate(post_total_b >>> post_k, post_sat);

    // Conjugate parts are written one step after their source
    logic        neg_valid;
    logic [4:0]  neg_dest;
    logic [23:0] neg_source;
    logic [23:0] neg_value;

    always_ff @(posedge gated_clk) begin
        neg_dest <= post_dest_b + 5'd1;
    end

    always_comb begin
        neg_source = 24'd0;
        for (int i = 0; i < SLOTS; i++) begin
            if (NEG_SLOTS[i] && (neg_dest == 5'(i))) begin
                neg_source = rf[i - 1][23:0];
            end
        end
        neg_value = (neg_source == 24'h800000) ? 24'h7fffff : (24'd0 - neg_source);
    end

    // Valid bits of the pipeline
    always_ff @(posedge clk) begin
        if (rst | abort) begin
            m1_valid   <= 1'b0;
            m2_valid   <= 1'b0;
            post_valid <= 1'b0;
            neg_valid  <= 1'b0;
        end else begin
            m1_valid   <= ctl.valid;
            m2_valid   <= m1_valid;
            post_valid <= m2_valid;
            neg_valid  <= post_valid & post_neg;
        end
    end

    // ========================================================================
    // Register file
    // ========================================================================
    // Normalizing step of each covariance slot
    function automatic int norm_step_of(input logic [4:0] index);
        for (int k = 0; k < 9; k++) begin
            if (NORM_ORDER[k] == index) begin
                return k;
            end
        end
        return 0;
    endfunction

    // Covariance slots
    for (genvar i = 0; i < 9; i++) begin : g_cov_slot
        localparam int NORM_STEP          = norm_step_of(5'(i));
        localparam bit DIAGONAL           = (i < 3);
        localparam bit IMAGINARY          = (i == 4) || (i == 6) || (i == 8);
        localparam int PAIR               = (i < 3) ? i : (i - 3) / 2;
        logic [23:0] value;

        always_ff @(posedge gated_clk) begin
            if (cov_done) begin
                value <= cov_data[24*i +: 24];
            end else if (DIAGONAL && strobe.load) begin
                value <= loaded[PAIR];
            end else if (IMAGINARY && strobe.load) begin
                value <= conjugated[PAIR];
            end else if (strobe.norm[NORM_STEP]) begin
                value <= norm_out;
            end else if (POST_A_SLOTS[i] && post_valid && (post_dest_a == 5'(i))) begin
                value <= post_out_a[23:0];
            end
        end

        assign rf[i] = 32'($signed(value));
    end

    // Channel vector slots, later z, w and the packed mantissas
    for (genvar i = 9; i < 15; i++) begin : g_vector_slot
        logic [31:0] value;

        always_ff @(posedge gated_clk) begin
            if (ch_done) begin
                value <= 32'($signed(ch_data[16*(i - 9) +: 16]));
            end else if (post_valid && (post_dest_a == 5'(i))) begin
                value <= post_out_a;
            end else if (POST_B_SLOTS[i] && post_valid && post_we_b && (post_dest_b == 5'(i))) begin
                value <= post_out_b;
            end
        end

        assign rf[i] = value;
    end

    // Reciprocal square roots and factor entries
    for (genvar i = 15; i < SLOTS; i++) begin : g_factor_slot
        localparam int W = slot_width(i);
        logic [W-1:0] value;

        always_ff @(posedge gated_clk) begin
            if (POST_A_SLOTS[i] && post_valid && (post_dest_a == 5'(i))) begin
                value <= W'(post_out_a);
            end else if (POST_B_SLOTS[i] && post_valid && post_we_b && (post_dest_b == 5'(i))) begin
                value <= W'(post_out_b);
            end else if (NEG_SLOTS[i] && neg_valid && (neg_dest == 5'(i))) begin
                value <= W'(neg_value);
            end
        end

        assign rf[i] = 32'($signed(value));
    end

    // ========================================================================
    // Weight word
    // ========================================================================
    always_ff @(posedge gated_clk) begin
        if (finish) begin
            wt_data <= {sym, exponent,
                        rf[S_V2IM][15:0], rf[S_V2RE][15:0],
                        rf[S_V1IM][15:0], rf[S_V1RE][15:0],
                        rf[S_V0IM][15:0], rf[S_V0RE][15:0]};
        end
    end

endmodule
