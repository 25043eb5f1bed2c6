// Unit bench of metric_lane against a model written from the sweep rules
module metric_lane_tb;

  localparam int LATENCY = 3;
  localparam int RANDOM_ROWS = 24000;

  localparam logic [127:0] SE_PAYLOAD = {8'd233, 8'd214, 8'd189, 8'd163, 8'd139, 8'd114, 8'd101, 8'd80,
                                          8'd62, 8'd49, 8'd36, 8'd25, 8'd15, 8'd9, 8'd6, 8'd0};
  localparam logic [63:0] LOG_FRACTION = {4'd15, 4'd14, 4'd13, 4'd12, 4'd12, 4'd11, 4'd10, 4'd9,
                                          4'd8, 4'd7, 4'd6, 4'd5, 4'd3, 4'd2, 4'd1, 4'd0};

  // A sweep's parameters are {group, prb, weights, bias}, an expected key is
  // {se_index zero, prb zero, due, key, first, last}
  typedef logic [92:0] sweep_t;
  typedef logic [57:0] expected_t;

  function automatic sweep_t make_sweep(input logic [7:0] group, input logic [8:0] prb,
                                        input logic [63:0] weights, input logic [11:0] bias);
    return {group, prb, weights, bias};
  endfunction

  function automatic logic [7:0] sweep_group(input sweep_t sweep);
    return sweep[92:85];
  endfunction

  function automatic logic [8:0] sweep_prb(input sweep_t sweep);
    return sweep[84:76];
  endfunction

  function automatic logic [63:0] sweep_weights(input sweep_t sweep);
    return sweep[75:12];
  endfunction

  function automatic logic [11:0] sweep_bias(input sweep_t sweep);
    return sweep[11:0];
  endfunction

  // Clock and device
  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en;
  logic [7:0]   lane_group;
  logic [8:0]   lane_prb;
  logic [63:0]  lane_weights;
  logic [11:0]  lane_bias;
  logic         read_valid;
  logic         read_first;
  logic         read_last;
  logic [9:0]   read_user;
  logic [127:0] queue_row;
  logic [31:0]  user_row;
  logic         key_valid;
  logic         key_first;
  logic         key_last;
  logic [21:0]  key;

  always #5 clk = ~clk;

  metric_lane dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_group  (lane_group),
    .sweep_prb    (lane_prb),
    .sweep_weights(lane_weights),
    .sweep_bias   (lane_bias),
    .read_valid   (read_valid),
    .read_first   (read_first),
    .read_last    (read_last),
    .read_user    (read_user),
    .queue_row    (queue_row),
    .user_row     (user_row),
    .key_valid    (key_valid),
    .key_first    (key_first),
    .key_last     (key_last),
    .key          (key)
  );

  // Every 18-bit log2 input, on a separate instance
  logic [17:0] log_value;
  logic [8:0]  log_result;
  int          log_errors = 0;
  logic        log_done = 1'b0;

  log2_unit #(
    .WIDTH(18)
  ) log_check (
    .value (log_value),
    .result(log_result)
  );

  initial begin
    for (int value = 0; value < (1 << 18); value++) begin
      log_value = 18'(value);
      #1;
      if (int'(log_result) != reference_log(value)) begin
        log_errors++;
        if (log_errors <= 5) begin
          $display("FAIL log2 of %0d: %0d, expected %0d", value, log_result, reference_log(value));
        end
      end
    end
    log_done = 1'b1;
  end

  // Reference model
  function automatic int reference_log(input int value);
    int exponent;
    int mantissa;
    if (value == 0) begin
      return 0;
    end
    exponent = 0;
    while ((value >> (exponent + 1)) != 0) begin
      exponent++;
    end
    mantissa = ((value << 4) >> exponent) & 15;
    return 16 * exponent + int'(LOG_FRACTION[4*mantissa +: 4]);
  endfunction

  function automatic logic [21:0] reference_key(input logic [127:0] queue, input logic [31:0] record,
                                                input logic [9:0] user, input sweep_t sweep);
    logic [63:0] weights;
    int queue_sum;
    int lcg;
    int link;
    int rate;
    int difference;
    int metric;
    queue_sum = 0;
    lcg = -1;
    for (int k = 0; k < 8; k++) begin
      queue_sum += int'(queue[16*k +: 16]);
      if (queue[16*k +: 16] != 0 && lcg < 0) begin
        lcg = k;
      end
    end
    weights = sweep_weights(sweep);
    link = int'(SE_PAYLOAD[8*record[21:18] +: 8]) * int'(sweep_prb(sweep));
    rate = (link < 256 * queue_sum) ? link : 256 * queue_sum;
    if (!record[30] || record[29:22] != sweep_group(sweep) || queue_sum == 0 || rate == 0) begin
      metric = 0;
    end else begin
      difference = reference_log(rate) - reference_log(int'(record[17:0]))
                   + int'(weights[8*lcg +: 8]) + int'(sweep_bias(sweep));
      metric = (difference < 1) ? 1 : (difference > 4095) ? 4095 : difference;
    end
    return {metric[11:0], ~user};
  endfunction

  // Bench random source, the same on every simulator
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [15:0] random_estimate();
    case (pick(8))
      0:       return 16'd0;
      1:       return 16'd65535;
      2:       return 16'(1 + pick(15));
      3:       return 16'(pick(512));
      4:       return 16'(500 + pick(24));
      default: return 16'(next_random());
    endcase
  endfunction

  function automatic logic [127:0] random_queue();
    logic [127:0] queue;
    int           mode;
    mode = pick(10);
    for (int k = 0; k < 8; k++) begin
      case (mode)
        0:       queue[16*k +: 16] = 16'd0;
        1:       queue[16*k +: 16] = 16'd65535;
        2:       queue[16*k +: 16] = 16'(pick(80));
        3, 4, 5: queue[16*k +: 16] = (pick(4) == 0) ? random_estimate() : 16'd0;
        default: queue[16*k +: 16] = random_estimate();
      endcase
    end
    return queue;
  endfunction

  function automatic logic [17:0] random_average();
    case (pick(8))
      0:       return 18'd0;
      1:       return 18'd262143;
      2:       return 18'(pick(20));
      3:       return 18'(1 << pick(18));
      4:       return 18'((1 << pick(18)) - 1);
      default: return 18'(next_random());
    endcase
  endfunction

  function automatic logic [31:0] random_record(input logic [7:0] group);
    logic [31:0] record;
    record[17:0] = random_average();
    record[21:18] = 4'(pick(16));
    record[29:22] = (pick(10) < 7) ? group : 8'(next_random());
    record[30] = (pick(8) != 0);
    record[31] = 1'(next_random());
    return record;
  endfunction

  function automatic sweep_t random_sweep();
    logic [7:0]  group;
    logic [8:0]  prb;
    logic [63:0] weights;
    logic [11:0] bias;
    case (pick(4))
      0:       group = 8'd0;
      1:       group = 8'd255;
      default: group = 8'(next_random());
    endcase
    case (pick(6))
      0:       prb = 9'd0;
      1:       prb = 9'd511;
      2:       prb = 9'd1;
      default: prb = 9'(next_random());
    endcase
    for (int k = 0; k < 8; k++) begin
      case (pick(4))
        0:       weights[8*k +: 8] = 8'd0;
        1:       weights[8*k +: 8] = 8'd255;
        default: weights[8*k +: 8] = 8'(next_random());
      endcase
    end
    case (pick(6))
      0:       bias = 12'd0;
      1:       bias = 12'd4095;
      2:       bias = 12'd2048;
      default: bias = 12'(next_random());
    endcase
    return make_sweep(group, prb, weights, bias);
  endfunction

  // Checker state
  expected_t expected[$];
  sweep_t    active_sweep;
  int        last_due = 0;
  int        cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        random_rows = 0;
  int        metric_zero = 0;
  int        metric_low = 0;
  int        metric_high = 0;
  int        metric_between = 0;
  int        zero_se_rows = 0;
  int        zero_prb_rows = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs settle after the rising edge; we compare them at the falling edge
  always @(negedge clk) begin
    expected_t head;
    if (expected.size() != 0) begin
      head = expected[0];
    end
    if (key_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL cycle %0d: key_valid with no row expected", cycle);
      end else begin
        if (head[55:24] != 32'(cycle) || {key, key_first, key_last} !== head[23:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("FAIL cycle %0d: due %0d key %h first %b last %b, expected key %h first %b last %b",
                     cycle, head[55:24], key, key_first, key_last, head[23:2], head[1], head[0]);
          end
        end
        case (head[23:12])
          12'd0:    metric_zero++;
          12'd1:    metric_low++;
          12'd4095: metric_high++;
          default:  metric_between++;
        endcase
        checked++;
        zero_se_rows += int'(head[57]);
        zero_prb_rows += int'(head[56]);
        void'(expected.pop_front());
      end
    end else if (key_valid !== 1'b0 || key_first !== 1'b0 || key_last !== 1'b0) begin
      errors++;
      $display("FAIL cycle %0d: key_valid %b key_first %b key_last %b while idle", cycle, key_valid, key_first, key_last);
    end else if (expected.size() != 0 && head[55:24] <= 32'(cycle)) begin
      errors++;
      $display("FAIL cycle %0d: row due in cycle %0d did not come out", cycle, head[55:24]);
      void'(expected.pop_front());
    end
  end

  // Drivers, changed at the falling edge
  task automatic idle_cycle();
    @(negedge clk);
    read_valid = 1'b0;
    read_first = 1'(next_random());
    read_last = 1'(next_random());
    read_user = 'x;
    queue_row = 'x;
    user_row = 'x;
  endtask

  // Stage 1 reads the sweep inputs, so a new sweep waits until the last key of the previous one is out.
  // Holding a sweep's parameters against later configuration is left to sweep control.
  task automatic load_sweep(input sweep_t sweep);
    while (cycle <= last_due) begin
      idle_cycle();
    end
    @(negedge clk);
    {lane_group, lane_prb, lane_weights, lane_bias} = sweep;
    read_valid = 1'b0;
    active_sweep = sweep;
  endtask

  task automatic read_row(input logic [127:0] queue, input logic [31:0] record, input logic [9:0] user,
                          input logic first, input logic last);
    expected_t entry;
    logic      candidate;
    @(negedge clk);
    read_valid = 1'b1;
    read_first = first;
    read_last = last;
    read_user = user;
    queue_row = queue;
    user_row = record;
    // Rows that only the rate term leaves out
    candidate = record[30] && record[29:22] == sweep_group(active_sweep) && queue != '0;
    entry = {candidate && record[21:18] == 4'd0, candidate && sweep_prb(active_sweep) == 9'd0,
             32'(cycle + LATENCY), reference_key(queue, record, user, active_sweep), first, last};
    if (!rst) begin
      expected.push_back(entry);
      last_due = cycle + LATENCY;
    end
  endtask

  task automatic drain();
    repeat (LATENCY + 2) begin
      idle_cycle();
    end
  endtask

  // Directed rows
  function automatic logic [31:0] make_record(input logic [17:0] average, input logic [3:0] se_index,
                                              input logic [7:0] group, input logic attached);
    return {1'b0, attached, group, se_index, average};
  endfunction

  function automatic logic [127:0] one_estimate(input int lcg, input logic [15:0] estimate);
    logic [127:0] queue;
    queue = '0;
    queue[16*lcg +: 16] = estimate;
    return queue;
  endfunction

  task automatic directed_rows();
    sweep_t sweep;
    logic [127:0] queue;

    // Top corner
    sweep = make_sweep(8'd5, 9'd511, {8{8'd255}}, 12'd4095);
    load_sweep(sweep);
    read_row({8{16'hFFFF}}, make_record(18'd0, 4'd15, 8'd5, 1'b1), 10'd0, 1'b1, 1'b0);
    read_row({8{16'hFFFF}}, make_record(18'd262143, 4'd15, 8'd5, 1'b1), 10'd1023, 1'b0, 1'b0);
    read_row({8{16'hFFFF}}, make_record(18'd0, 4'd0, 8'd5, 1'b1), 10'd6, 1'b0, 1'b0);
    read_row('0, make_record(18'd0, 4'd15, 8'd5, 1'b1), 10'd2, 1'b0, 1'b0);
    read_row({8{16'hFFFF}}, make_record(18'd0, 4'd15, 8'd5, 1'b0), 10'd3, 1'b0, 1'b0);
    read_row({8{16'hFFFF}}, make_record(18'd0, 4'd15, 8'd6, 1'b1), 10'd4, 1'b0, 1'b0);
    read_row({8{16'hFFFF}}, make_record(18'd0, 4'd15, 8'd4, 1'b1), 10'd5, 1'b0, 1'b1);
    drain();

    // Bottom corner: no rate or the smallest rates, largest average
    for (int prb = 0; prb < 2; prb++) begin
      sweep = make_sweep(8'd0, 9'(prb), 64'd0, 12'd0);
      load_sweep(sweep);
      for (int se = 0; se < 16; se++) begin
        read_row({8{16'hFFFF}}, make_record(18'd262143, 4'(se), 8'd0, 1'b1), 10'(se), se == 0, 1'b0);
      end
      read_row(one_estimate(7, 16'd1), make_record(18'd1, 4'd0, 8'd0, 1'b1), 10'd100, 1'b0, 1'b0);
      read_row(one_estimate(7, 16'd1), make_record(18'd1, 4'd1, 8'd0, 1'b1), 10'd101, 1'b0, 1'b1);
    end
    drain();

    // Clamp edges: rate 6 and average 6 give D = weight + bias
    for (int bias = 0; bias < 4; bias++) begin
      sweep = make_sweep(8'd9, 9'd1, 64'h0706050403020100, 12'(bias));
      load_sweep(sweep);
      for (int lcg = 0; lcg < 8; lcg++) begin
        read_row(one_estimate(lcg, 16'd7), make_record(18'd6, 4'd1, 8'd9, 1'b1), 10'(lcg), lcg == 0, lcg == 7);
      end
      sweep = make_sweep(8'd9, 9'd1, 64'h0706050403020100, 12'(4095 - bias));
      load_sweep(sweep);
      for (int lcg = 0; lcg < 8; lcg++) begin
        read_row(one_estimate(lcg, 16'd7), make_record(18'd6, 4'd1, 8'd9, 1'b1), 10'(lcg), lcg == 0, lcg == 7);
      end
    end
    drain();

    // Lowest LCG selects the weight
    sweep = make_sweep(8'd77, 9'd100, 64'hF0E0D0C0B0A09080, 12'd1000);
    load_sweep(sweep);
    for (int lcg = 0; lcg < 8; lcg++) begin
      queue = {8{16'd3}};
      for (int k = 0; k < lcg; k++) begin
        queue[16*k +: 16] = 16'd0;
      end
      read_row(queue, make_record(18'd5000, 4'd7, 8'd77, 1'b1), 10'(lcg), lcg == 0, 1'b0);
    end

    // Queue sums around 512 and rates around 256 Q
    for (int total = 505; total < 520; total++) begin
      queue = '0;
      for (int k = 0; k < 8; k++) begin
        queue[16*k +: 16] = 16'(total / 8 + ((k < total % 8) ? 1 : 0));
      end
      read_row(queue, make_record(18'd3000, 4'd15, 8'd77, 1'b1), 10'(total), 1'b0, 1'b0);
    end
    for (int k = 0; k < 8; k++) begin
      read_row(one_estimate(k, 16'd512), make_record(18'd3000, 4'd15, 8'd77, 1'b1), 10'(k), 1'b0, 1'b0);
      read_row(one_estimate(k, 16'd511), make_record(18'd3000, 4'd15, 8'd77, 1'b1), 10'(k), 1'b0, 1'b0);
    end
    read_row({8{16'd511}}, make_record(18'd3000, 4'd15, 8'd77, 1'b1), 10'd600, 1'b0, 1'b0);
    read_row({8{16'd64}}, make_record(18'd3000, 4'd15, 8'd77, 1'b1), 10'd601, 1'b0, 1'b0);
    read_row({8{16'd63}}, make_record(18'd3000, 4'd15, 8'd77, 1'b1), 10'd602, 1'b0, 1'b0);
    for (int prb = 40; prb < 48; prb++) begin
      sweep = make_sweep(8'd77, 9'(prb), 64'hF0E0D0C0B0A09080, 12'd1000);
      load_sweep(sweep);
      for (int se = 1; se < 4; se++) begin
        read_row(one_estimate(3, 16'd1), make_record(18'd256, 4'(se), 8'd77, 1'b1), 10'(prb), 1'b0, 1'b0);
        read_row(one_estimate(3, 16'd2), make_record(18'd256, 4'(se), 8'd77, 1'b1), 10'(prb), 1'b0, 1'b0);
      end
    end
    drain();

    // Every average below 64 and around every power of two
    sweep = make_sweep(8'd77, 9'd300, 64'hF0E0D0C0B0A09080, 12'd1000);
    load_sweep(sweep);
    for (int average = 0; average < 64; average++) begin
      read_row(one_estimate(2, 16'd100), make_record(18'(average), 4'd11, 8'd77, 1'b1), 10'(average), 1'b0, 1'b0);
    end
    for (int e = 6; e < 18; e++) begin
      for (int delta = -1; delta < 2; delta++) begin
        read_row(one_estimate(2, 16'd100), make_record(18'((1 << e) + delta), 4'd11, 8'd77, 1'b1), 10'(e), 1'b0, 1'b0);
      end
    end
    drain();
  endtask

  // Random sweeps
  task automatic random_rows_run();
    sweep_t sweep;
    int     length;
    logic   [31:0] record;
    while (random_rows < RANDOM_ROWS) begin
      sweep = random_sweep();
      load_sweep(sweep);
      repeat (pick(3)) begin
        idle_cycle();
      end
      length = 1 + pick(300);
      for (int row = 0; row < length; row++) begin
        if (pick(8) == 0) begin
          idle_cycle();
        end
        if (pick(40) == 0) begin
          scan_en = ~scan_en;
        end
        record = random_record(sweep_group(sweep));
        read_row(random_queue(), record, 10'(next_random()), row == 0, row == length - 1);
        random_rows++;
      end
      if (pick(3) == 0) begin
        drain();
      end
    end
    drain();
  endtask

  // Reset in the middle of a sweep
  task automatic reset_cycle(input logic value);
    expected_t tail;
    @(negedge clk);
    rst = value;
    read_valid = 1'b0;
    // Rows that would leave the lane after this cycle are lost
    while (value && expected.size() != 0) begin
      tail = expected[expected.size() - 1];
      if (tail[55:24] <= 32'(cycle)) begin
        break;
      end
      void'(expected.pop_back());
    end
  endtask

  task automatic reset_run();
    sweep_t sweep;
    sweep = random_sweep();
    load_sweep(sweep);
    for (int row = 0; row < 40; row++) begin
      if (row == 20) begin
        reset_cycle(1'b1);
      end
      if (row == 23) begin
        reset_cycle(1'b0);
      end
      read_row(random_queue(), random_record(sweep_group(sweep)), 10'(next_random()), row == 0, row == 39);
    end
    drain();
  endtask

  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    read_valid = 1'b0;
    read_first = 1'b0;
    read_last = 1'b0;
    repeat (4) begin
      idle_cycle();
    end
    rst = 1'b0;
    idle_cycle();

    directed_rows();
    reset_run();
    random_rows_run();
    scan_en = 1'b0;
    repeat (10) begin
      idle_cycle();
    end

    wait (log_done);
    if (log_errors != 0) begin
      errors++;
      $display("FAIL: log2_unit differs from L() on %0d values", log_errors);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL: %0d rows never came out", expected.size());
    end
    if (metric_zero == 0 || metric_low == 0 || metric_high == 0 || metric_between == 0) begin
      errors++;
      $display("FAIL: a metric class was never seen");
    end
    if (zero_se_rows == 0 || zero_prb_rows == 0) begin
      errors++;
      $display("FAIL: a zero-rate case was never checked");
    end
    $display("log2_unit: %0d inputs checked, %0d wrong", 1 << 18, log_errors);
    $display("metric_lane: %0d keys checked (%0d random rows); M = 0: %0d, M = 1: %0d, M = 4095: %0d, other: %0d",
             checked, random_rows, metric_zero, metric_low, metric_high, metric_between);
    $display("metric_lane: zero rate checked on %0d rows with se_index 0 and %0d rows with prb 0",
             zero_se_rows, zero_prb_rows);
    if (errors == 0 && checked > RANDOM_ROWS) begin
      $display("PASS metric_lane");
    end else begin
      $display("FAIL metric_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
