// ============================================================================
// acr_egress.sv : combined stream output register
// ============================================================================

module acr_egress (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         out_valid,
  input  logic [15:0]  out_i,
  input  logic [15:0]  out_q,

  input  logic         clk_smp,
  input  logic         smp_rst_n,

  output logic [31:0]  m_axis_cmb_tdata,
  output logic         m_axis_cmb_tvalid
);

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [31:0]  out_data;
  logic         out_toggle;

  always_ff @(posedge clk_core) begin
    if (out_valid) begin
      out_data <= {out_q, out_i};
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_toggle <= 1'b0;
    end else if (out_valid) begin
      out_toggle <= !out_toggle;
    end
  end

  // ==========================================================================
  // clk_smp side
  // ==========================================================================

  // The copy of the toggle follows the core reset and keeps running through
  // a clk_smp reset, so samples produced meanwhile are dropped, not delayed.
  logic         out_seen;
  logic         out_new;

  always_ff @(posedge clk_smp or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_seen <= 1'b0;
    end else begin
      out_seen <= out_toggle;
    end
  end

  assign out_new = out_toggle != out_seen;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      m_axis_cmb_tvalid <= 1'b0;
      m_axis_cmb_tdata  <= 32'd0;
    end else begin
      m_axis_cmb_tvalid <= out_new;
      if (out_new) begin
        m_axis_cmb_tdata <= out_data;
      end
    end
  end

endmodule
