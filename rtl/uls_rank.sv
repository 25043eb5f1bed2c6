// Top level of uls_rank: BSR decoder, grant update, bank sequencer, four metric lanes,
// sorter, merge and list transmitter around four queue banks and four user banks.
// The synchronized reset closes the three stream handshakes at the ports at once and
// reaches the units through one registered copy each.
module uls_rank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  s_bsr_tdata,
  input  logic         s_bsr_tuser,
  input  logic         s_bsr_tlast,
  input  logic         s_bsr_tvalid,
  output logic         s_bsr_tready,
  input  logic [63:0]  s_grant_data,
  input  logic         s_grant_first,
  input  logic         s_grant_last,
  input  logic         s_grant_valid,
  output logic         s_grant_ready,
  output logic [63:0]  m_topk_tdata,
  output logic         m_topk_tuser,
  output logic         m_topk_tlast,
  output logic         m_topk_tvalid,
  input  logic         m_topk_tready,
  input  logic         fab_clk,
  input  logic [527:0] tbus_in,
  output logic [527:0] tbus_out,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int RESET_DECODER = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_BANKS = 2;
  localparam int RESET_GRANT = 3;
  localparam int RESET_SWEEP = 4;
  localparam int RESET_TRANSMIT = 5;
  localparam int RESET_LANE = 6;
  localparam int RESET_SORT = 10;
  localparam int RESET_MERGE = 11;
  localparam int RESET_COPIES = 12;

  // The flow stitches the scan chains
  assign scan_out = 12'd0;

  // Reset
  logic                    sync_reset_n;
  logic [RESET_COPIES-1:0] unit_reset;

  reset_sync u_reset_sync (
    .clk          (core_clk),
    .async_reset_n(core_rst_n),
    .sync_reset_n (sync_reset_n)
  );

  reset_pipeline #(
    .COPIES(RESET_COPIES)
  ) u_reset_pipeline (
    .clk         (core_clk),
    .sync_reset_n(sync_reset_n),
    .unit_reset  (unit_reset)
  );

  // Port handshakes, closed by the synchronized reset
  logic bsr_ready;
  logic grant_ready;
  logic topk_valid;

  assign s_bsr_tready = bsr_ready & sync_reset_n;
  assign s_grant_ready = grant_ready & sync_reset_n;
  assign m_topk_tvalid = topk_valid & sync_reset_n;

  // SRAM ports
  logic [3:0]        queue_chip_enable;
  logic [3:0]        queue_write_enable;
  logic [3:0]        user_chip_enable;
  logic [3:0]        user_write_enable;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] queue_write_data;
  logic [3:0][31:0]  user_write_data;
  logic [3:0][127:0] queue_read_data;
  logic [3:0][31:0]  user_read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_queue u_queue_bank (
      .clk         (core_clk),
      .chip_enable (queue_chip_enable[b]),
      .write_enable(queue_write_enable[b]),
      .address     (bank_address[b]),
      .write_data  (queue_write_data[b]),
      .read_data   (queue_read_data[b])
    );

    sram_user u_user_bank (
      .clk         (core_clk),
      .chip_enable (user_chip_enable[b]),
      .write_enable(user_write_enable[b]),
      .address     (bank_address[b]),
      .write_data  (user_write_data[b]),
      .read_data   (user_read_data[b])
    );
  end

  // Configuration
  logic        weights_write;
  logic [63:0] weights_value;
  logic [11:0] bias_value;
  logic        shift_write;
  logic [3:0]  shift_value;
  logic [63:0] weights;
  logic [11:0] bias;
  logic [3:0]  avg_shift;

  cfg_regs u_cfg_regs (
    .clk          (core_clk),
    .rst          (unit_reset[RESET_CONFIG]),
    .scan_en      (scan_en),
    .weights_write(weights_write),
    .weights_value(weights_value),
    .bias_value   (bias_value),
    .shift_write  (shift_write),
    .shift_value  (shift_value),
    .weights      (weights),
    .bias         (bias),
    .avg_shift    (avg_shift)
  );

  // Decoder
  logic         clear_done;
  logic         grant_held;
  logic [7:0]   grant_group;
  logic         grant_closing;
  logic         grant_complete;
  logic         sweep_admit;
  logic         older_pending;
  logic         sweep_busy;
  logic         sweep_accept;
  logic         sweep_request;
  logic [7:0]   request_group;
  logic [8:0]   request_prb;
  logic [7:0]   request_tag;
  logic         job_request;
  logic [9:0]   job_user;
  logic         job_queue;
  logic         job_merge;
  logic [127:0] job_queue_data;
  logic [31:0]  job_user_data;

  bsr_decoder u_bsr_decoder (
    .clk            (core_clk),
    .rst            (unit_reset[RESET_DECODER]),
    .scan_en        (scan_en),
    .clear_done     (clear_done),
    .s_bsr_tdata    (s_bsr_tdata),
    .s_bsr_tuser    (s_bsr_tuser),
    .s_bsr_tlast    (s_bsr_tlast),
    .s_bsr_tvalid   (s_bsr_tvalid),
    .s_bsr_tready   (s_bsr_tready),
    .bsr_ready      (bsr_ready),
    .grant_held     (grant_held),
    .grant_group    (grant_group),
    .grant_closing  (grant_closing),
    .grant_complete (grant_complete),
    .sweep_admit    (sweep_admit),
    .older_pending  (older_pending),
    .sweep_busy     (sweep_busy),
    .sweep_accept   (sweep_accept),
    .sweep_request  (sweep_request),
    .sweep_group    (request_group),
    .sweep_prb      (request_prb),
    .sweep_tag      (request_tag),
    .weights_write  (weights_write),
    .weights_value  (weights_value),
    .bias_value     (bias_value),
    .shift_write    (shift_write),
    .shift_value    (shift_value),
    .job_request    (job_request),
    .job_user       (job_user),
    .job_queue      (job_queue),
    .job_merge      (job_merge),
    .queue_read_data(queue_read_data),
    .user_read_data (user_read_data),
    .job_queue_data (job_queue_data),
    .job_user_data  (job_user_data)
  );

  // Grant messages and update pass
  logic         pass_request;
  logic         pass_read_valid;
  logic [7:0]   pass_read_row;
  logic         pass_write_next;
  logic [7:0]   pass_write_row_next;
  logic         pass_in_flight;
  logic [511:0] pass_queue_data;
  logic [127:0] pass_user_data;
  logic         pass_done;

  grant_update u_grant_update (
    .clk                (core_clk),
    .rst                (unit_reset[RESET_GRANT]),
    .scan_en            (scan_en),
    .clear_done         (clear_done),
    .s_grant_data       (s_grant_data),
    .s_grant_first      (s_grant_first),
    .s_grant_last       (s_grant_last),
    .s_grant_valid      (s_grant_valid),
    .s_grant_ready      (s_grant_ready),
    .grant_ready        (grant_ready),
    .avg_shift          (avg_shift),
    .sweep_admit        (sweep_admit),
    .grant_closing      (grant_closing),
    .grant_complete     (grant_complete),
    .grant_held         (grant_held),
    .grant_group        (grant_group),
    .older_pending      (older_pending),
    .pass_request       (pass_request),
    .pass_read_valid    (pass_read_valid),
    .pass_read_row      (pass_read_row),
    .queue_read_data    (queue_read_data),
    .user_read_data     (user_read_data),
    .pass_write_next    (pass_write_next),
    .pass_write_row_next(pass_write_row_next),
    .pass_in_flight     (pass_in_flight),
    .pass_queue_data    (pass_queue_data),
    .pass_user_data     (pass_user_data),
    .pass_done          (pass_done)
  );

  // Sweep control
  logic             list_release;
  logic [7:0]       sweep_group;
  logic [7:0]       sweep_tag;
  logic [3:0][7:0]  lane_group;
  logic [3:0][8:0]  lane_prb;
  logic [3:0][63:0] lane_weights;
  logic [3:0][11:0] lane_bias;

  sweep_ctrl u_sweep_ctrl (
    .clk            (core_clk),
    .rst            (unit_reset[RESET_SWEEP]),
    .scan_en        (scan_en),
    .sweep_request  (sweep_request),
    .request_group  (request_group),
    .request_prb    (request_prb),
    .request_tag    (request_tag),
    .weights        (weights),
    .bias           (bias),
    .list_done      (list_release),
    .sweep_accept   (sweep_accept),
    .sweep_busy     (sweep_busy),
    .sweep_group    (sweep_group),
    .sweep_tag      (sweep_tag),
    .lane_group     (lane_group),
    .lane_prb       (lane_prb),
    .lane_weights   (lane_weights),
    .lane_bias      (lane_bias)
  );

  // Bank sequencer
  logic [3:0]      lane_read_valid;
  logic [3:0]      lane_read_first;
  logic [3:0]      lane_read_last;
  logic [3:0][9:0] lane_read_user;

  bank_seq u_bank_seq (
    .clk                (core_clk),
    .rst                (unit_reset[RESET_BANKS]),
    .scan_en            (scan_en),
    .clear_done         (clear_done),
    .sweep_start        (sweep_accept),
    .lane_read_valid    (lane_read_valid),
    .lane_read_first    (lane_read_first),
    .lane_read_last     (lane_read_last),
    .lane_read_user     (lane_read_user),
    .pass_request       (pass_request),
    .pass_write_next    (pass_write_next),
    .pass_write_row_next(pass_write_row_next),
    .pass_in_flight     (pass_in_flight),
    .pass_read_valid    (pass_read_valid),
    .pass_read_row      (pass_read_row),
    .pass_done          (pass_done),
    .pass_queue_data    (pass_queue_data),
    .pass_user_data     (pass_user_data),
    .job_request        (job_request),
    .job_user           (job_user),
    .job_queue          (job_queue),
    .job_merge          (job_merge),
    .job_queue_data     (job_queue_data),
    .job_user_data      (job_user_data),
    .queue_chip_enable  (queue_chip_enable),
    .queue_write_enable (queue_write_enable),
    .user_chip_enable   (user_chip_enable),
    .user_write_enable  (user_write_enable),
    .bank_address       (bank_address),
    .queue_write_data   (queue_write_data),
    .user_write_data    (user_write_data)
  );

  // Metric lanes
  logic [3:0]       key_valid;
  logic [3:0]       key_first;
  logic [3:0]       key_last;
  logic [3:0][21:0] lane_keys;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    metric_lane u_metric_lane (
      .clk          (core_clk),
      .rst          (unit_reset[RESET_LANE+i]),
      .scan_en      (scan_en),
      .sweep_group  (lane_group[i]),
      .sweep_prb    (lane_prb[i]),
      .sweep_weights(lane_weights[i]),
      .sweep_bias   (lane_bias[i]),
      .read_valid   (lane_read_valid[i]),
      .read_first   (lane_read_first[i]),
      .read_last    (lane_read_last[i]),
      .read_user    (lane_read_user[i]),
      .queue_row    (queue_read_data[i]),
      .user_row     (user_read_data[i]),
      .key_valid    (key_valid[i]),
      .key_first    (key_first[i]),
      .key_last     (key_last[i]),
      .key          (lane_keys[i])
    );
  end

  // Sorter and merge
  logic         batch_valid;
  logic         batch_first;
  logic         batch_last;
  logic [351:0] batch_keys;
  logic         list_valid;
  logic [351:0] list_keys;

  bitonic_sort16 u_bitonic_sort16 (
    .clk        (core_clk),
    .rst        (unit_reset[RESET_SORT]),
    .scan_en    (scan_en),
    .in_valid   (key_valid[0]),
    .in_first   (key_first[0]),
    .in_last    (key_last[0]),
    .in_keys    (lane_keys),
    .batch_valid(batch_valid),
    .batch_first(batch_first),
    .batch_last (batch_last),
    .batch_keys (batch_keys)
  );

  topk_merge u_topk_merge (
    .clk         (core_clk),
    .rst         (unit_reset[RESET_MERGE]),
    .scan_en     (scan_en),
    .batch_valid (batch_valid),
    .batch_first (batch_first),
    .batch_last  (batch_last),
    .batch_keys  (batch_keys),
    .list_release(list_release),
    .list_valid  (list_valid),
    .list_keys   (list_keys)
  );

  // List output
  topk_tx u_topk_tx (
    .clk          (core_clk),
    .rst          (unit_reset[RESET_TRANSMIT]),
    .scan_en      (scan_en),
    .list_valid   (list_valid),
    .list_keys    (list_keys),
    .sweep_group  (sweep_group),
    .sweep_tag    (sweep_tag),
    .m_topk_tready(m_topk_tready),
    .m_topk_tvalid(m_topk_tvalid),
    .list_release (list_release),
    .topk_data    (m_topk_tdata),
    .topk_user    (m_topk_tuser),
    .topk_last    (m_topk_tlast),
    .topk_valid   (topk_valid)
  );

  // Transport bus
  tbus_pipe u_tbus_pipe (
    .fab_clk (fab_clk),
    .tbus_in (tbus_in),
    .tbus_out(tbus_out)
  );

endmodule
