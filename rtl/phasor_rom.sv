// Phasor table

module phasor_rom (
    input  logic [8:0]        index,
    output logic signed [9:0] phasor_i,
    output logic signed [9:0] phasor_q
);

    logic [2:0]        octant;
    logic [5:0]        entry_index;
    logic signed [9:0] cosine;
    logic signed [9:0] sine;
    logic signed [9:0] cosine_negated;
    logic signed [9:0] sine_negated;

    assign octant = index[8:6];

    // Mirror odd octants
    assign entry_index = octant[0] ? ~index[5:0] : index[5:0];

    // First octant at the bin centres, scale 256, with the negated values held as constants so
    // that the unfolding below is a multiplexer only
    always_comb begin
        case (entry_index)
            6'd0: begin
                cosine = 10'sd256;
                sine = 10'sd2;
                cosine_negated = -10'sd256;
                sine_negated = -10'sd2;
            end
            6'd1: begin
                cosine = 10'sd256;
                sine = 10'sd5;
                cosine_negated = -10'sd256;
                sine_negated = -10'sd5;
            end
            6'd2: begin
                cosine = 10'sd256;
                sine = 10'sd8;
                cosine_negated = -10'sd256;
                sine_negated = -10'sd8;
            end
            6'd3: begin
                cosine = 10'sd256;
                sine = 10'sd11;
                cosine_negated = -10'sd256;
                sine_negated = -10'sd11;
            end
            6'd4: begin
                cosine = 10'sd256;
                sine = 10'sd14;
                cosine_negated = -10'sd256;
                sine_negated = -10'sd14;
            end
            6'd5: begin
                cosine = 10'sd255;
                sine = 10'sd17;
                cosine_negated = -10'sd255;
                sine_negated = -10'sd17;
            end
            6'd6: begin
                cosine = 10'sd255;
                sine = 10'sd20;
                cosine_negated = -10'sd255;
                sine_negated = -10'sd20;
            end
            6'd7: begin
                cosine = 10'sd255;
                sine = 10'sd24;
                cosine_negated = -10'sd255;
                sine_negated = -10'sd24;
            end
            6'd8: begin
                cosine = 10'sd255;
                sine = 10'sd27;
                cosine_negated = -10'sd255;
                sine_negated = -10'sd27;
            end
            6'd9: begin
                cosine = 10'sd254;
                sine = 10'sd30;
                cosine_negated = -10'sd254;
                sine_negated = -10'sd30;
            end
            6'd10: begin
                cosine = 10'sd254;
                sine = 10'sd33;
                cosine_negated = -10'sd254;
                sine_negated = -10'sd33;
            end
            6'd11: begin
                cosine = 10'sd253;
                sine = 10'sd36;
                cosine_negated = -10'sd253;
                sine_negated = -10'sd36;
            end
            6'd12: begin
                cosine = 10'sd253;
                sine = 10'sd39;
                cosine_negated = -10'sd253;
                sine_negated = -10'sd39;
            end
            6'd13: begin
                cosine = 10'sd252;
                sine = 10'sd42;
                cosine_negated = -10'sd252;
                sine_negated = -10'sd42;
            end
            6'd14: begin
                cosine = 10'sd252;
                sine = 10'sd45;
                cosine_negated = -10'sd252;
                sine_negated = -10'sd45;
            end
            6'd15: begin
                cosine = 10'sd251;
                sine = 10'sd48;
                cosine_negated = -10'sd251;
                sine_negated = -10'sd48;
            end
            6'd16: begin
                cosine = 10'sd251;
                sine = 10'sd51;
                cosine_negated = -10'sd251;
                sine_negated = -10'sd51;
            end
            6'd17: begin
                cosine = 10'sd250;
                sine = 10'sd55;
                cosine_negated = -10'sd250;
                sine_negated = -10'sd55;
            end
            6'd18: begin
                cosine = 10'sd249;
                sine = 10'sd58;
                cosine_negated = -10'sd249;
                sine_negated = -10'sd58;
            end
            6'd19: begin
                cosine = 10'sd249;
                sine = 10'sd61;
                cosine_negated = -10'sd249;
                sine_negated = -10'sd61;
            end
            6'd20: begin
                cosine = 10'sd248;
                sine = 10'sd64;
                cosine_negated = -10'sd248;
                sine_negated = -10'sd64;
            end
            6'd21: begin
                cosine = 10'sd247;
                sine = 10'sd67;
                cosine_negated = -10'sd247;
                sine_negated = -10'sd67;
            end
            6'd22: begin
                cosine = 10'sd246;
                sine = 10'sd70;
                cosine_negated = -10'sd246;
                sine_negated = -10'sd70;
            end
            6'd23: begin
                cosine = 10'sd245;
                sine = 10'sd73;
                cosine_negated = -10'sd245;
                sine_negated = -10'sd73;
            end
            6'd24: begin
                cosine = 10'sd245;
                sine = 10'sd76;
                cosine_negated = -10'sd245;
                sine_negated = -10'sd76;
            end
            6'd25: begin
                cosine = 10'sd244;
                sine = 10'sd79;
                cosine_negated = -10'sd244;
                sine_negated = -10'sd79;
            end
            6'd26: begin
                cosine = 10'sd243;
                sine = 10'sd82;
                cosine_negated = -10'sd243;
                sine_negated = -10'sd82;
            end
            6'd27: begin
                cosine = 10'sd242;
                sine = 10'sd85;
                cosine_negated = -10'sd242;
                sine_negated = -10'sd85;
            end
            6'd28: begin
                cosine = 10'sd241;
                sine = 10'sd88;
                cosine_negated = -10'sd241;
                sine_negated = -10'sd88;
            end
            6'd29: begin
                cosine = 10'sd239;
                sine = 10'sd91;
                cosine_negated = -10'sd239;
                sine_negated = -10'sd91;
            end
            6'd30: begin
                cosine = 10'sd238;
                sine = 10'sd94;
                cosine_negated = -10'sd238;
                sine_negated = -10'sd94;
            end
            6'd31: begin
                cosine = 10'sd237;
                sine = 10'sd97;
                cosine_negated = -10'sd237;
                sine_negated = -10'sd97;
            end
            6'd32: begin
                cosine = 10'sd236;
                sine = 10'sd99;
                cosine_negated = -10'sd236;
                sine_negated = -10'sd99;
            end
            6'd33: begin
                cosine = 10'sd235;
                sine = 10'sd102;
                cosine_negated = -10'sd235;
                sine_negated = -10'sd102;
            end
            6'd34: begin
                cosine = 10'sd233;
                sine = 10'sd105;
                cosine_negated = -10'sd233;
                sine_negated = -10'sd105;
            end
            6'd35: begin
                cosine = 10'sd232;
                sine = 10'sd108;
                cosine_negated = -10'sd232;
                sine_negated = -10'sd108;
            end
            6'd36: begin
                cosine = 10'sd231;
                sine = 10'sd111;
                cosine_negated = -10'sd231;
                sine_negated = -10'sd111;
            end
            6'd37: begin
                cosine = 10'sd229;
                sine = 10'sd114;
                cosine_negated = -10'sd229;
                sine_negated = -10'sd114;
            end
            6'd38: begin
                cosine = 10'sd228;
                sine = 10'sd117;
                cosine_negated = -10'sd228;
                sine_negated = -10'sd117;
            end
            6'd39: begin
                cosine = 10'sd227;
                sine = 10'sd119;
                cosine_negated = -10'sd227;
                sine_negated = -10'sd119;
            end
            6'd40: begin
                cosine = 10'sd225;
                sine = 10'sd122;
                cosine_negated = -10'sd225;
                sine_negated = -10'sd122;
            end
            6'd41: begin
                cosine = 10'sd224;
                sine = 10'sd125;
                cosine_negated = -10'sd224;
                sine_negated = -10'sd125;
            end
            6'd42: begin
                cosine = 10'sd222;
                sine = 10'sd128;
                cosine_negated = -10'sd222;
                sine_negated = -10'sd128;
            end
            6'd43: begin
                cosine = 10'sd220;
                sine = 10'sd130;
                cosine_negated = -10'sd220;
                sine_negated = -10'sd130;
            end
            6'd44: begin
                cosine = 10'sd219;
                sine = 10'sd133;
                cosine_negated = -10'sd219;
                sine_negated = -10'sd133;
            end
            6'd45: begin
                cosine = 10'sd217;
                sine = 10'sd136;
                cosine_negated = -10'sd217;
                sine_negated = -10'sd136;
            end
            6'd46: begin
                cosine = 10'sd215;
                sine = 10'sd138;
                cosine_negated = -10'sd215;
                sine_negated = -10'sd138;
            end
            6'd47: begin
                cosine = 10'sd214;
                sine = 10'sd141;
                cosine_negated = -10'sd214;
                sine_negated = -10'sd141;
            end
            6'd48: begin
                cosine = 10'sd212;
                sine = 10'sd144;
                cosine_negated = -10'sd212;
                sine_negated = -10'sd144;
            end
            6'd49: begin
                cosine = 10'sd210;
                sine = 10'sd146;
                cosine_negated = -10'sd210;
                sine_negated = -10'sd146;
            end
            6'd50: begin
                cosine = 10'sd208;
                sine = 10'sd149;
                cosine_negated = -10'sd208;
                sine_negated = -10'sd149;
            end
            6'd51: begin
                cosine = 10'sd207;
                sine = 10'sd151;
                cosine_negated = -10'sd207;
                sine_negated = -10'sd151;
            end
            6'd52: begin
                cosine = 10'sd205;
                sine = 10'sd154;
                cosine_negated = -10'sd205;
                sine_negated = -10'sd154;
            end
            6'd53: begin
                cosine = 10'sd203;
                sine = 10'sd156;
                cosine_negated = -10'sd203;
                sine_negated = -10'sd156;
            end
            6'd54: begin
                cosine = 10'sd201;
                sine = 10'sd159;
                cosine_negated = -10'sd201;
                sine_negated = -10'sd159;
            end
            6'd55: begin
                cosine = 10'sd199;
                sine = 10'sd161;
                cosine_negated = -10'sd199;
                sine_negated = -10'sd161;
            end
            6'd56: begin
                cosine = 10'sd197;
                sine = 10'sd164;
                cosine_negated = -10'sd197;
                sine_negated = -10'sd164;
            end
            6'd57: begin
                cosine = 10'sd195;
                sine = 10'sd166;
                cosine_negated = -10'sd195;
                sine_negated = -10'sd166;
            end
            6'd58: begin
                cosine = 10'sd193;
                sine = 10'sd168;
                cosine_negated = -10'sd193;
                sine_negated = -10'sd168;
            end
            6'd59: begin
                cosine = 10'sd191;
                sine = 10'sd171;
                cosine_negated = -10'sd191;
                sine_negated = -10'sd171;
            end
            6'd60: begin
                cosine = 10'sd189;
                sine = 10'sd173;
                cosine_negated = -10'sd189;
                sine_negated = -10'sd173;
            end
            6'd61: begin
                cosine = 10'sd186;
                sine = 10'sd175;
                cosine_negated = -10'sd186;
                sine_negated = -10'sd175;
            end
            6'd62: begin
                cosine = 10'sd184;
                sine = 10'sd178;
                cosine_negated = -10'sd184;
                sine_negated = -10'sd178;
            end
            6'd63: begin
                cosine = 10'sd182;
                sine = 10'sd180;
                cosine_negated = -10'sd182;
                sine_negated = -10'sd180;
            end
        endcase
    end

    // Unfold into exp(-j theta)
    always_comb begin
        case (octant)
            3'd0: begin
                phasor_i = cosine;
                phasor_q = sine_negated;
            end
            3'd1: begin
                phasor_i = sine;
                phasor_q = cosine_negated;
            end
            3'd2: begin
                phasor_i = sine_negated;
                phasor_q = cosine_negated;
            end
            3'd3: begin
                phasor_i = cosine_negated;
                phasor_q = sine_negated;
            end
            3'd4: begin
                phasor_i = cosine_negated;
                phasor_q = sine;
            end
            3'd5: begin
                phasor_i = sine_negated;
                phasor_q = cosine;
            end
            3'd6: begin
                phasor_i = sine;
                phasor_q = cosine;
            end
            default: begin
                phasor_i = cosine;
                phasor_q = sine;
            end
        endcase
    end

endmodule
