// Quantiser scale of MPEG-2 from quantiser_scale_code and q_scale_type.
module transform_scale (
  input  logic [4:0] quantiser_scale_code,
  input  logic       q_scale_type,
  output logic [6:0] scale
);

  logic [6:0] nonlinear;

  // NONLINEAR TABLE
  always_comb begin
    case (quantiser_scale_code)
      5'd1: nonlinear = 7'd1;
      5'd2: nonlinear = 7'd2;
      5'd3: nonlinear = 7'd3;
      5'd4: nonlinear = 7'd4;
      5'd5: nonlinear = 7'd5;
      5'd6: nonlinear = 7'd6;
      5'd7: nonlinear = 7'd7;
      5'd8: nonlinear = 7'd8;
      5'd9: nonlinear = 7'd10;
      5'd10: nonlinear = 7'd12;
      5'd11: nonlinear = 7'd14;
      5'd12: nonlinear = 7'd16;
      5'd13: nonlinear = 7'd18;
      5'd14: nonlinear = 7'd20;
      5'd15: nonlinear = 7'd22;
      5'd16: nonlinear = 7'd24;
      5'd17: nonlinear = 7'd28;
      5'd18: nonlinear = 7'd32;
      5'd19: nonlinear = 7'd36;
      5'd20: nonlinear = 7'd40;
      5'd21: nonlinear = 7'd44;
      5'd22: nonlinear = 7'd48;
      5'd23: nonlinear = 7'd52;
      5'd24: nonlinear = 7'd56;
      5'd25: nonlinear = 7'd64;
      5'd26: nonlinear = 7'd72;
      5'd27: nonlinear = 7'd80;
      5'd28: nonlinear = 7'd88;
      5'd29: nonlinear = 7'd96;
      5'd30: nonlinear = 7'd104;
      5'd31: nonlinear = 7'd112;
      default: nonlinear = 7'd0;
    endcase
  end

  assign scale = q_scale_type ? nonlinear : {1'b0, quantiser_scale_code, 1'b0};

endmodule
