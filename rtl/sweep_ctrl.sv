// Accepts sweep requests and holds the sweep's parameters for the lanes.
// A sweep is accepted when the previous sweep's list has left the block; group and tag are
// kept for the list header until then. Acceptance loads group, PRB budget, weights and bias
// into one snapshot register for each lane, which the lane reads for the whole sweep.
module sweep_ctrl (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            sweep_request,
  input  logic [7:0]      request_group,
  input  logic [8:0]      request_prb,
  input  logic [7:0]      request_tag,
  input  logic [63:0]     weights,
  input  logic [11:0]     bias,
  input  logic            list_done,
  output logic            sweep_accept,
  output logic            sweep_busy,
  output logic [7:0]      sweep_group,
  output logic [7:0]      sweep_tag,
  output logic [3:0][7:0] lane_group,
  output logic [3:0][8:0] lane_prb,
  output logic [3:0][63:0] lane_weights,
  output logic [3:0][11:0] lane_bias
);

  // Acceptance
  assign sweep_accept = sweep_request & !sweep_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
    end else if (sweep_accept) begin
      sweep_busy <= 1'b1;
    end else if (list_done) begin
      sweep_busy <= 1'b0;
    end
  end

  // List header fields
  logic header_clk;

  clock_gate u_header_gate (
    .clk        (clk),
    .enable     (sweep_accept),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  always_ff @(posedge header_clk) begin
    sweep_group <= request_group;
    sweep_tag <= request_tag;
  end

  // Per-lane parameter snapshots
  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic        snapshot_clk;
    logic [7:0]  snapshot_group;
    logic [8:0]  snapshot_prb;
    logic [63:0] snapshot_weights;
    logic [11:0] snapshot_bias;

    clock_gate u_snapshot_gate (
      .clk        (clk),
      .enable     (sweep_accept),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      snapshot_group <= request_group;
      snapshot_prb <= request_prb;
      snapshot_weights <= weights;
      snapshot_bias <= bias;
    end

    assign lane_group[i] = snapshot_group;
    assign lane_prb[i] = snapshot_prb;
    assign lane_weights[i] = snapshot_weights;
    assign lane_bias[i] = snapshot_bias;
  end

endmodule
