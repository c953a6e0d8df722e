// Made by tests/formal/control/snapshot.py from rtl/cbs_reset_sync.sv of commit 4735e85.
// Two-stage reset synchroniser that asserts at once and releases on the clock.
module cbs_reset_sync_reference (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage_1;
  logic stage_2;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan takes the reset straight from the pin so that the tester controls it
  assign sync_reset_n = test_mode ? async_reset_n : stage_2;

endmodule
