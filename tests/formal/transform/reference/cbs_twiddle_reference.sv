// Made by tests/formal/transform/snapshot.py from rtl/cbs_twiddle.sv of commit 99f261f.
// Twiddle table of the 64-point transform, negated cosine and sine in Q1.15.
module cbs_twiddle_reference (
  input  logic [4:0]  index,
  output logic [15:0] cos_neg,
  output logic [15:0] sin_neg
);

  // The table holds -cos(2 pi k / 64) and -sin(2 pi k / 64) so that the
  // value 1.0 of entries 0 and 16 is the representable -32768. The values
  // are twiddle(k) of model/transform.py, and the model test compares them.
  always_comb begin
    case (index)
      5'd0: begin
        cos_neg = 16'h8000;
        sin_neg = 16'h0000;
      end
      5'd1: begin
        cos_neg = 16'h809E;
        sin_neg = 16'hF374;
      end
      5'd2: begin
        cos_neg = 16'h8276;
        sin_neg = 16'hE707;
      end
      5'd3: begin
        cos_neg = 16'h8583;
        sin_neg = 16'hDAD8;
      end
      5'd4: begin
        cos_neg = 16'h89BE;
        sin_neg = 16'hCF04;
      end
      5'd5: begin
        cos_neg = 16'h8F1D;
        sin_neg = 16'hC3A9;
      end
      5'd6: begin
        cos_neg = 16'h9592;
        sin_neg = 16'hB8E3;
      end
      5'd7: begin
        cos_neg = 16'h9D0E;
        sin_neg = 16'hAECC;
      end
      5'd8: begin
        cos_neg = 16'hA57E;
        sin_neg = 16'hA57E;
      end
      5'd9: begin
        cos_neg = 16'hAECC;
        sin_neg = 16'h9D0E;
      end
      5'd10: begin
        cos_neg = 16'hB8E3;
        sin_neg = 16'h9592;
      end
      5'd11: begin
        cos_neg = 16'hC3A9;
        sin_neg = 16'h8F1D;
      end
      5'd12: begin
        cos_neg = 16'hCF04;
        sin_neg = 16'h89BE;
      end
      5'd13: begin
        cos_neg = 16'hDAD8;
        sin_neg = 16'h8583;
      end
      5'd14: begin
        cos_neg = 16'hE707;
        sin_neg = 16'h8276;
      end
      5'd15: begin
        cos_neg = 16'hF374;
        sin_neg = 16'h809E;
      end
      5'd16: begin
        cos_neg = 16'h0000;
        sin_neg = 16'h8000;
      end
      5'd17: begin
        cos_neg = 16'h0C8C;
        sin_neg = 16'h809E;
      end
      5'd18: begin
        cos_neg = 16'h18F9;
        sin_neg = 16'h8276;
      end
      5'd19: begin
        cos_neg = 16'h2528;
        sin_neg = 16'h8583;
      end
      5'd20: begin
        cos_neg = 16'h30FC;
        sin_neg = 16'h89BE;
      end
      5'd21: begin
        cos_neg = 16'h3C57;
        sin_neg = 16'h8F1D;
      end
      5'd22: begin
        cos_neg = 16'h471D;
        sin_neg = 16'h9592;
      end
      5'd23: begin
        cos_neg = 16'h5134;
        sin_neg = 16'h9D0E;
      end
      5'd24: begin
        cos_neg = 16'h5A82;
        sin_neg = 16'hA57E;
      end
      5'd25: begin
        cos_neg = 16'h62F2;
        sin_neg = 16'hAECC;
      end
      5'd26: begin
        cos_neg = 16'h6A6E;
        sin_neg = 16'hB8E3;
      end
      5'd27: begin
        cos_neg = 16'h70E3;
        sin_neg = 16'hC3A9;
      end
      5'd28: begin
        cos_neg = 16'h7642;
        sin_neg = 16'hCF04;
      end
      5'd29: begin
        cos_neg = 16'h7A7D;
        sin_neg = 16'hDAD8;
      end
      5'd30: begin
        cos_neg = 16'h7D8A;
        sin_neg = 16'hE707;
      end
      5'd31: begin
        cos_neg = 16'h7F62;
        sin_neg = 16'hF374;
      end
    endcase
  end

endmodule
