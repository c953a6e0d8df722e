// Made by tests/formal/capture/snapshot.py from rtl/cbs_capture_window_table.sv of commit 99f261f.
// Raised-cosine window weight of one tile row or column, unsigned Q0.10.
module cbs_capture_window_table_reference (
  input  logic [5:0] index,
  output logic [9:0] weight
);

  logic [4:0] folded;

  // The window is symmetric, w(63 - i) = w(i)
  assign folded = index[5] ? ~index[4:0] : index[4:0];

  always_comb begin
    case (folded)
      5'd0: weight = 10'd1;
      5'd1: weight = 10'd6;
      5'd2: weight = 10'd15;
      5'd3: weight = 10'd30;
      5'd4: weight = 10'd49;
      5'd5: weight = 10'd73;
      5'd6: weight = 10'd101;
      5'd7: weight = 10'd133;
      5'd8: weight = 10'd168;
      5'd9: weight = 10'd207;
      5'd10: weight = 10'd249;
      5'd11: weight = 10'd293;
      5'd12: weight = 10'd340;
      5'd13: weight = 10'd388;
      5'd14: weight = 10'd437;
      5'd15: weight = 10'd487;
      5'd16: weight = 10'd537;
      5'd17: weight = 10'd587;
      5'd18: weight = 10'd636;
      5'd19: weight = 10'd684;
      5'd20: weight = 10'd731;
      5'd21: weight = 10'd775;
      5'd22: weight = 10'd817;
      5'd23: weight = 10'd856;
      5'd24: weight = 10'd891;
      5'd25: weight = 10'd923;
      5'd26: weight = 10'd951;
      5'd27: weight = 10'd975;
      5'd28: weight = 10'd994;
      5'd29: weight = 10'd1009;
      5'd30: weight = 10'd1018;
      5'd31: weight = 10'd1023;
    endcase
  end

endmodule
