// Unknown control outputs after reset, checked beside the bench
`timescale 1ns/1ps

module reset_sim_monitor;

  int   reset_edges = 0;
  logic handshake_armed = 1'b0;
  logic framing_armed = 1'b0;

  // Ready and valid are known from the third edge of a reset on. User and last mean
  // nothing while valid is low and are reset through the unit reset pipeline, so they
  // are checked once core_rst_n has risen.
  always @(posedge uls_rank_tb.core_clk) begin
    if (!uls_rank_tb.core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 3) begin
        handshake_armed = 1'b1;
      end
    end else begin
      framing_armed = handshake_armed;
      reset_edges = 0;
    end

    if ((handshake_armed && (^{uls_rank_tb.s_bsr_tready, uls_rank_tb.s_grant_ready, uls_rank_tb.m_topk_tvalid}) === 1'bx)
        || (framing_armed && (^{uls_rank_tb.m_topk_tuser, uls_rank_tb.m_topk_tlast}) === 1'bx)) begin
      $display("BENCH FAIL unknown control output at cycle %0d: s_bsr_tready %b s_grant_ready %b m_topk_tvalid %b m_topk_tuser %b m_topk_tlast %b",
               uls_rank_tb.cycle, uls_rank_tb.s_bsr_tready, uls_rank_tb.s_grant_ready, uls_rank_tb.m_topk_tvalid,
               uls_rank_tb.m_topk_tuser, uls_rank_tb.m_topk_tlast);
      $finish;
    end
  end

endmodule
