// ============================================================================
// rfc_rsqrt_seed.sv : reciprocal square root seed table
// ============================================================================
module rfc_rsqrt_seed (
    input  wire [5:0]   index,
    output logic [15:0] seed,
    output logic [15:0] seed_square
);

    // seed_square is rnd(seed * seed, 16), tabulated to save a multiply
    always_comb begin
        unique case (index)
            6'd0  : {seed, seed_square} = {16'd65030, 16'd64528};
            6'd1  : {seed, seed_square} = {16'd64052, 16'd62602};
            6'd2  : {seed, seed_square} = {16'd63117, 16'd60787};
            6'd3  : {seed, seed_square} = {16'd62222, 16'd59076};
            6'd4  : {seed, seed_square} = {16'd61363, 16'd57456};
            6'd5  : {seed, seed_square} = {16'd60540, 16'd55925};
            6'd6  : {seed, seed_square} = {16'd59748, 16'd54471};
            6'd7  : {seed, seed_square} = {16'd58987, 16'd53092};
            6'd8  : {seed, seed_square} = {16'd58254, 16'd51781};
            6'd9  : {seed, seed_square} = {16'd57548, 16'd50534};
            6'd10 : {seed, seed_square} = {16'd56867, 16'd49345};
            6'd11 : {seed, seed_square} = {16'd56210, 16'd48211};
            6'd12 : {seed, seed_square} = {16'd55574, 16'd47126};
            6'd13 : {seed, seed_square} = {16'd54960, 16'd46091};
            6'd14 : {seed, seed_square} = {16'd54366, 16'd45100};
            6'd15 : {seed, seed_square} = {16'd53791, 16'd44151};
            6'd16 : {seed, seed_square} = {16'd53233, 16'd43240};
            6'd17 : {seed, seed_square} = {16'd52693, 16'd42367};
            6'd18 : {seed, seed_square} = {16'd52169, 16'd41528};
            6'd19 : {seed, seed_square} = {16'd51660, 16'd40722};
            6'd20 : {seed, seed_square} = {16'd51165, 16'd39945};
            6'd21 : {seed, seed_square} = {16'd50685, 16'd39199};
            6'd22 : {seed, seed_square} = {16'd50218, 16'd38480};
            6'd23 : {seed, seed_square} = {16'd49763, 16'd37786};
            6'd24 : {seed, seed_square} = {16'd49321, 16'd37118};
            6'd25 : {seed, seed_square} = {16'd48890, 16'd36472};
            6'd26 : {seed, seed_square} = {16'd48470, 16'd35848};
            6'd27 : {seed, seed_square} = {16'd48061, 16'd35246};
            6'd28 : {seed, seed_square} = {16'd47663, 16'd34664};
            6'd29 : {seed, seed_square} = {16'd47273, 16'd34099};
            6'd30 : {seed, seed_square} = {16'd46894, 16'd33555};
            6'd31 : {seed, seed_square} = {16'd46523, 16'd33026};
            6'd32 : {seed, seed_square} = {16'd45983, 16'd32264};
            6'd33 : {seed, seed_square} = {16'd45292, 16'd31301};
            6'd34 : {seed, seed_square} = {16'd44630, 16'd30393};
            6'd35 : {seed, seed_square} = {16'd43997, 16'd29537};
            6'd36 : {seed, seed_square} = {16'd43390, 16'd28728};
            6'd37 : {seed, seed_square} = {16'd42808, 16'd27962};
            6'd38 : {seed, seed_square} = {16'd42248, 16'd27235};
            6'd39 : {seed, seed_square} = {16'd41710, 16'd26546};
            6'd40 : {seed, seed_square} = {16'd41192, 16'd25891};
            6'd41 : {seed, seed_square} = {16'd40693, 16'd25267};
            6'd42 : {seed, seed_square} = {16'd40211, 16'd24672};
            6'd43 : {seed, seed_square} = {16'd39746, 16'd24105};
            6'd44 : {seed, seed_square} = {16'd39297, 16'd23563};
            6'd45 : {seed, seed_square} = {16'd38863, 16'd23046};
            6'd46 : {seed, seed_square} = {16'd38443, 16'd22550};
            6'd47 : {seed, seed_square} = {16'd38036, 16'd22075};
            6'd48 : {seed, seed_square} = {16'd37642, 16'd21620};
            6'd49 : {seed, seed_square} = {16'd37260, 16'd21184};
            6'd50 : {seed, seed_square} = {16'd36889, 16'd20764};
            6'd51 : {seed, seed_square} = {16'd36529, 16'd20361};
            6'd52 : {seed, seed_square} = {16'd36179, 16'd19973};
            6'd53 : {seed, seed_square} = {16'd35840, 16'd19600};
            6'd54 : {seed, seed_square} = {16'd35509, 16'd19240};
            6'd55 : {seed, seed_square} = {16'd35188, 16'd18893};
            6'd56 : {seed, seed_square} = {16'd34875, 16'd18559};
            6'd57 : {seed, seed_square} = {16'd34571, 16'd18237};
            6'd58 : {seed, seed_square} = {16'd34274, 16'd17925};
            6'd59 : {seed, seed_square} = {16'd33985, 16'd17624};
            6'd60 : {seed, seed_square} = {16'd33703, 16'd17332};
            6'd61 : {seed, seed_square} = {16'd33427, 16'd17050};
            6'd62 : {seed, seed_square} = {16'd33159, 16'd16777};
            6'd63 : {seed, seed_square} = {16'd32897, 16'd16513};
        endcase
    end

endmodule
