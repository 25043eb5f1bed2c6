// Metric lane: turns one user read of a sweep into the sort key {M, ~user}, one user per cycle.
// We register the SRAM outputs untouched, then find the eligibility, the rate and
// weight[lcg] + bias - L(avg) in stage 1, and L(rate), the sum and its clamp in stage 2.
// The sweep parameters come from sweep control's snapshot for this lane, which holds them
// for the whole sweep; every input takes the same LATENCY cycles.
module metric_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   sweep_group,
  input  logic [8:0]   sweep_prb,
  input  logic [63:0]  sweep_weights,
  input  logic [11:0]  sweep_bias,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic [9:0]   read_user,
  input  logic [127:0] queue_row,
  input  logic [31:0]  user_row,
  output logic         key_valid,
  output logic         key_first,
  output logic         key_last,
  output logic [21:0]  key
);

  localparam int LATENCY = 3;

  // SRAM capture
  logic         capture_clk;
  logic         capture_valid;
  logic         capture_first;
  logic         capture_last;
  logic [9:0]   capture_user;
  logic [127:0] capture_queue;
  logic [17:0]  capture_average;
  logic [3:0]   capture_se_index;
  logic [7:0]   capture_group;
  logic         capture_attached;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_first <= read_valid & read_first;
      capture_last <= read_valid & read_last;
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_user <= read_user;
    capture_queue <= queue_row;
    capture_average <= user_row[17:0];
    capture_se_index <= user_row[21:18];
    capture_group <= user_row[29:22];
    capture_attached <= user_row[30];
  end

  // Queue sum below 512
  // We add only the low nine bits of each estimate: once Q reaches 512, 256 Q is above
  // the largest link_bytes (233 * 511 = 119,063) and the rate no longer depends on Q
  logic [11:0] low_sum;
  logic        queue_large;

  always_comb begin
    low_sum = 12'd0;
    queue_large = 1'b0;
    for (int k = 0; k < 8; k++) begin
      low_sum = low_sum + 12'(capture_queue[16*k +: 9]);
      queue_large = queue_large | (|capture_queue[16*k+9 +: 7]);
    end
  end

  // Eligibility
  // A user with se_index 0 or a sweep with prb 0 has a zero rate, so that user
  // has no place in the list
  logic eligible;
  logic rate_nonzero;

  assign rate_nonzero = (|capture_se_index) & (|sweep_prb);
  assign eligible = capture_attached & (capture_group == sweep_group) & (|capture_queue) & rate_nonzero;

  // Weight of the lowest non-empty LCG
  logic [7:0] lcg_weight;

  always_comb begin
    lcg_weight = 8'd0;
    for (int k = 7; k >= 0; k--) begin
      if (capture_queue[16*k +: 16] != 16'd0) begin
        lcg_weight = sweep_weights[8*k +: 8];
      end
    end
  end

  // Spectral efficiency table
  logic [7:0] se_bytes;

  always_comb begin
    case (capture_se_index)
      4'd0:    se_bytes = 8'd0;
      4'd1:    se_bytes = 8'd6;
      4'd2:    se_bytes = 8'd9;
      4'd3:    se_bytes = 8'd15;
      4'd4:    se_bytes = 8'd25;
      4'd5:    se_bytes = 8'd36;
      4'd6:    se_bytes = 8'd49;
      4'd7:    se_bytes = 8'd62;
      4'd8:    se_bytes = 8'd80;
      4'd9:    se_bytes = 8'd101;
      4'd10:   se_bytes = 8'd114;
      4'd11:   se_bytes = 8'd139;
      4'd12:   se_bytes = 8'd163;
      4'd13:   se_bytes = 8'd189;
      4'd14:   se_bytes = 8'd214;
      default: se_bytes = 8'd233;
    endcase
  end

  // Rate
  logic [16:0] link_bytes;
  logic [16:0] queue_bytes;
  logic [16:0] rate;

  assign link_bytes = 17'(se_bytes) * 17'(sweep_prb);

  // 256 Q, saturated at 17 bits
  assign queue_bytes = (queue_large || low_sum[11:9] != 3'd0) ? 17'h1FFFF : {low_sum[8:0], 8'h00};
  assign rate = (link_bytes < queue_bytes) ? link_bytes : queue_bytes;

  // Offset from weight, bias and average
  logic [8:0]         average_log;
  logic signed [13:0] offset;

  log2_unit #(
    .WIDTH(18)
  ) u_average_log (
    .value (capture_average),
    .result(average_log)
  );

  assign offset = 14'(lcg_weight) + 14'(sweep_bias) - 14'(average_log);

  // Stage 1 registers
  logic               stage1_clk;
  logic               stage1_valid;
  logic               stage1_first;
  logic               stage1_last;
  logic [9:0]         stage1_user;
  logic               stage1_eligible;
  // Bit 16 is also rate_log[8]; we keep the register's own name so synthesis does not take that one
  (* keep *) logic [16:0] stage1_rate;
  logic signed [13:0] stage1_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last <= 1'b0;
    end else begin
      stage1_valid <= capture_valid;
      stage1_first <= capture_first;
      stage1_last <= capture_last;
    end
  end

  clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (capture_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_user <= capture_user;
    stage1_eligible <= eligible;
    stage1_rate <= rate;
    stage1_offset <= offset;
  end

  // Metric
  logic [8:0]         rate_log;
  logic signed [13:0] metric_sum;
  logic [11:0]        metric;

  log2_unit #(
    .WIDTH(17)
  ) u_rate_log (
    .value (stage1_rate),
    .result(rate_log)
  );

  assign metric_sum = $signed(14'(rate_log)) + stage1_offset;

  always_comb begin
    if (!stage1_eligible) begin
      metric = 12'd0;
    end else if (metric_sum < 14'sd1) begin
      metric = 12'd1;
    end else if (metric_sum > 14'sd4095) begin
      metric = 12'd4095;
    end else begin
      metric = metric_sum[11:0];
    end
  end

  // Key registers
  logic key_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      key_first <= 1'b0;
      key_last <= 1'b0;
    end else begin
      key_valid <= stage1_valid;
      key_first <= stage1_first;
      key_last <= stage1_last;
    end
  end

  clock_gate u_key_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= {metric, ~stage1_user};
  end

endmodule
