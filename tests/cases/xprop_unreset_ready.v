module liffey_txq (
  input          core_clk,
  input          core_rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          db0_valid,
  output         db0_ready,
  input  [31:0]  db0_data,
  input          db1_valid,
  output         db1_ready,
  input  [31:0]  db1_data,
  input          db2_valid,
  output         db2_ready,
  input  [31:0]  db2_data,
  input          db3_valid,
  output         db3_ready,
  input  [31:0]  db3_data,
  input          cpl_valid,
  output         cpl_ready,
  input  [31:0]  cpl_data,
  output         req_valid,
  input          req_ready,
  output [127:0] req_data,
  input  [63:0]  ring_in_slot,
  output [63:0]  ring_out_slot,
  input          scan_en,
  input          test_mode,
  input  [51:0]  scan_in,
  output [51:0]  scan_out
);

  wire zero;
  wire reset_q_n;
  wire open_n;
  wire toggle_n;

  TIELOx1_ASAP7_75t_R u_zero (.L(zero));

  // Ready rises one cycle after the reset pin is released
  DFFHQNx1_ASAP7_75t_R u_open (.CLK(core_clk), .D(core_rst_n), .QN(open_n));
  INVx1_ASAP7_75t_R u_ready (.A(open_n), .Y(reset_q_n));
  assign db0_ready = reset_q_n;
  assign db1_ready = reset_q_n;
  assign db3_ready = reset_q_n;
  assign cpl_ready = reset_q_n;
  assign req_valid = zero;

  // The fault: this flop feeds itself and never sees the reset, so it stays unknown.
  DFFHQNx1_ASAP7_75t_R u_toggle (.CLK(core_clk), .D(toggle_n), .QN(toggle_n));
  AND2x2_ASAP7_75t_R u_db2_ready (.A(toggle_n), .B(reset_q_n), .Y(db2_ready));

  assign req_data = {128{zero}};
  assign ring_out_slot = {64{zero}};
  assign scan_out = {52{zero}};

endmodule
