// =============================================================================
// demod_sine_table.sv    NCO sine and cosine lookup
// =============================================================================

module demod_sine_table (
  input  logic [7:0]        phase_index,
  output logic signed [7:0] sine,
  output logic signed [7:0] cosine
);

  // Entries sit half a step off zero, so the four quadrants fold exactly
  function automatic logic [6:0] quarter_wave(input logic [5:0] address);
    case (address)
      6'd0  : quarter_wave = 7'd2;
      6'd1  : quarter_wave = 7'd5;
      6'd2  : quarter_wave = 7'd8;
      6'd3  : quarter_wave = 7'd11;
      6'd4  : quarter_wave = 7'd14;
      6'd5  : quarter_wave = 7'd17;
      6'd6  : quarter_wave = 7'd20;
      6'd7  : quarter_wave = 7'd23;
      6'd8  : quarter_wave = 7'd26;
      6'd9  : quarter_wave = 7'd29;
      6'd10 : quarter_wave = 7'd32;
      6'd11 : quarter_wave = 7'd35;
      6'd12 : quarter_wave = 7'd38;
      6'd13 : quarter_wave = 7'd41;
      6'd14 : quarter_wave = 7'd44;
      6'd15 : quarter_wave = 7'd47;
      6'd16 : quarter_wave = 7'd50;
      6'd17 : quarter_wave = 7'd53;
      6'd18 : quarter_wave = 7'd56;
      6'd19 : quarter_wave = 7'd58;
      6'd20 : quarter_wave = 7'd61;
      6'd21 : quarter_wave = 7'd64;
      6'd22 : quarter_wave = 7'd67;
      6'd23 : quarter_wave = 7'd69;
      6'd24 : quarter_wave = 7'd72;
      6'd25 : quarter_wave = 7'd74;
      6'd26 : quarter_wave = 7'd77;
      6'd27 : quarter_wave = 7'd79;
      6'd28 : quarter_wave = 7'd82;
      6'd29 : quarter_wave = 7'd84;
      6'd30 : quarter_wave = 7'd86;
      6'd31 : quarter_wave = 7'd89;
      6'd32 : quarter_wave = 7'd91;
      6'd33 : quarter_wave = 7'd93;
      6'd34 : quarter_wave = 7'd95;
      6'd35 : quarter_wave = 7'd97;
      6'd36 : quarter_wave = 7'd99;
      6'd37 : quarter_wave = 7'd101;
      6'd38 : quarter_wave = 7'd103;
      6'd39 : quarter_wave = 7'd105;
      6'd40 : quarter_wave = 7'd106;
      6'd41 : quarter_wave = 7'd108;
      6'd42 : quarter_wave = 7'd110;
      6'd43 : quarter_wave = 7'd111;
      6'd44 : quarter_wave = 7'd113;
      6'd45 : quarter_wave = 7'd114;
      6'd46 : quarter_wave = 7'd115;
      6'd47 : quarter_wave = 7'd117;
      6'd48 : quarter_wave = 7'd118;
      6'd49 : quarter_wave = 7'd119;
      6'd50 : quarter_wave = 7'd120;
      6'd51 : quarter_wave = 7'd121;
      6'd52 : quarter_wave = 7'd122;
      6'd53 : quarter_wave = 7'd123;
      6'd54 : quarter_wave = 7'd124;
      6'd55 : quarter_wave = 7'd124;
      6'd56 : quarter_wave = 7'd125;
      6'd57 : quarter_wave = 7'd125;
      6'd58 : quarter_wave = 7'd126;
      6'd59 : quarter_wave = 7'd126;
      6'd60 : quarter_wave = 7'd127;
      6'd61 : quarter_wave = 7'd127;
      6'd62 : quarter_wave = 7'd127;
      6'd63 : quarter_wave = 7'd127;
      default : quarter_wave = 7'd0;
    endcase
  endfunction

  logic [1:0]        quadrant;
  logic [5:0]        address;
  logic signed [7:0] rising;
  logic signed [7:0] falling;

  assign quadrant = phase_index[7:6];
  assign address  = phase_index[5:0];
  assign rising   = signed'({1'b0, quarter_wave(address)});
  assign falling  = signed'({1'b0, quarter_wave(~address)});

  always_comb begin
    case (quadrant)
      2'd0 : begin
        sine   = rising;
        cosine = falling;
      end
      2'd1 : begin
        sine   = falling;
        cosine = -rising;
      end
      2'd2 : begin
        sine   = -rising;
        cosine = -falling;
      end
      default : begin
        sine   = -falling;
        cosine = rising;
      end
    endcase
  end

endmodule
