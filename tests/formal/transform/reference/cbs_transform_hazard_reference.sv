// Made by tests/formal/transform/snapshot.py from rtl/cbs_transform_hazard.sv of commit 99f261f.
// Read-after-write check of the transform issue loop, one cycle ahead.
module cbs_transform_hazard_reference #(
  parameter int LANES = 2,
  parameter int DEPTH = 10,
  parameter int GROUPS = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // BUTTERFLY AFTER NEXT
  input  logic                              after_valid,
  input  logic [LANES-1:0][11:0]            after_points,
  input  logic [GROUPS-1:0]                 after_groups,     // bank groups it reads

  // NEXT BUTTERFLY AND THE PIPELINE
  input  logic                              head_valid,
  input  logic [LANES-1:0][11:0]            head_points,
  input  logic [GROUPS-1:0]                 head_groups,
  input  logic [DEPTH-2:0]                  stage_valid,
  input  logic [DEPTH-2:0][LANES-1:0][11:0] stage_points,

  // STALL REGISTERS
  output logic                              stall,
  output logic [GROUPS-1:0]                 stall_copy
);

  function automatic logic overlap(input logic [LANES-1:0][11:0] reads,
                                   input logic [LANES-1:0][11:0] writes);
    logic found;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        found = found | (reads[i] == writes[j]);
      end
    end
    return found;
  endfunction

  // COMPARE
  // Bit k of match is set when the butterfly after next reads a point that
  // the butterfly now at stage k - 1 will write (bit 0 for the head).
  logic [DEPTH-1:0] match;

  assign match[0] = after_valid & head_valid & overlap(after_points, head_points);

  for (genvar k = 1; k < DEPTH; k++) begin : g_match
    assign match[k] = after_valid & stage_valid[k-1] & overlap(after_points, stage_points[k-1]);
  end

  // HIT VECTOR
  // While the head waits, its hits move one stage on each cycle and the
  // oldest leaves, so the vector is shifted instead of compared again. A hit
  // on the stage that writes in the head's own issue cycle lasts one cycle
  // and is not kept.
  logic [DEPTH-2:0] hits;
  logic             hit_next;

  assign hit_next = stall ? |hits : |match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
    end else if (stall) begin
      hits <= {hits[DEPTH-3:0], 1'b0};
    end else begin
      hits <= match[DEPTH-2:0];
    end
  end

  // STALL REGISTERS
  // Each bank group has its own stall register beside its read enables. It
  // is set only when the stalled butterfly reads that group, which also
  // keeps synthesis from merging the copies.
  logic [GROUPS-1:0] groups_next;

  assign groups_next = stall ? head_groups : after_groups;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      stall_copy <= '0;
    end else begin
      stall <= hit_next;
      stall_copy <= {GROUPS{hit_next}} & groups_next;
    end
  end

endmodule
