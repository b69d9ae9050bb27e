module ntt_stage_pair(clk, chain_in, chain_out, twid_in);
  input clk;
  input [1:0] chain_in;
  output [1:0] chain_out;
  input twid_in;
  wire operand;
  wire result;
  wire twiddle;
  wire page_data;
  DFFHQNx1_ASAP7_75t_R \lanes_q[0]$_DFF_P_ (.CLK(clk), .D(chain_in[0]), .QN(operand));
  DFFHQNx1_ASAP7_75t_R \g_second[0].u_butterfly.x[0]$_DFF_P_ (.CLK(clk), .D(operand), .QN(result));
  DFFHQNx1_ASAP7_75t_R \output_lanes[0]$_DFF_P_ (.CLK(clk), .D(result), .QN(chain_out[0]));
  DFFHQNx1_ASAP7_75t_R \twiddle_q[0]$_DFF_P_ (.CLK(clk), .D(twid_in), .QN(twiddle));
  DFFHQNx1_ASAP7_75t_R \u_pages.write_data[0]$_DFF_P_ (.CLK(clk), .D(twiddle), .QN(page_data));
  fakeregfile_128x64 \u_pages.u_ram.u_macro (.wclk(clk), .rclk(clk), .wdata_in(page_data));
  assign chain_out[1] = chain_in[1];
endmodule

module ntt_entry(clk, ret_in, bank_data, twid_in, twid_out);
  input clk;
  input ret_in;
  output bank_data;
  input twid_in;
  output twid_out;
  wire return_q;
  wire switched;
  wire stored;
  DFFHQNx1_ASAP7_75t_R \return_lanes_q[0]$_DFF_P_ (.CLK(clk), .D(ret_in), .QN(return_q));
  DFFHQNx1_ASAP7_75t_R \switch_q[0]$_DFF_P_ (.CLK(clk), .D(return_q), .QN(switched));
  DFFHQNx1_ASAP7_75t_R \port_q[0]$_DFF_P_ (.CLK(clk), .D(switched), .QN(bank_data));
  DFFHQNx1_ASAP7_75t_R \twid_fifo[0]$_DFF_P_ (.CLK(clk), .D(twid_in), .QN(stored));
  DFFHQNx1_ASAP7_75t_R \twid_out[0]$_DFF_P_ (.CLK(clk), .D(stored), .QN(twid_out));
endmodule

module falaise_ntt(clk, s_coef_tdata, s_twid_tdata, m_coef_tdata);
  input clk;
  input [1:0] s_coef_tdata;
  input [1:0] s_twid_tdata;
  output m_coef_tdata;
  wire [1:0] chain;
  wire [1:0] chain_exit;
  wire bank_data;
  wire station;
  wire write_data;
  wire twid_west;
  wire twid_flag;
  wire twid_bus;
  wire _0_;
  DFFHQNx1_ASAP7_75t_R \twid_west_data[0]$_DFF_P_ (.CLK(clk), .D(s_twid_tdata[0]), .QN(twid_west));
  DFFHQNx1_ASAP7_75t_R \twid_west_data[1]$_DFF_P_ (.CLK(clk), .D(s_twid_tdata[1]), .QN(twid_flag));
  AND2x2_ASAP7_75t_R _1_ (.A(twid_flag), .B(twid_west), .Y(_0_));
  ntt_entry u_entry (.clk(clk), .ret_in(chain_exit[0]), .bank_data(bank_data), .twid_in(_0_), .twid_out(twid_bus));
  ntt_stage_pair u_stage_pair3 (.clk(clk), .chain_in(s_coef_tdata), .chain_out(chain_exit), .twid_in(twid_bus));
  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.station_q[0]$_DFF_P_ (.CLK(clk), .D(bank_data), .QN(station));
  DFFHQNx1_ASAP7_75t_R \g_bank[0].u_bank.write_data_q[0]$_DFF_P_ (.CLK(clk), .D(station), .QN(write_data));
  fakeram7_2048x39 \g_bank[0].u_bank.u_macro (.clk(clk), .wd_in(write_data));
  assign m_coef_tdata = chain_exit[1];
endmodule
