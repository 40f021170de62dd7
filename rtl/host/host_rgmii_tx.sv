module host_rgmii_tx (
  input  logic       clk,
  input  logic       txc_clk,
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);
  // TXC is edge-aligned with the data, and the PHY adds its transmit delay
  ODDRX1F clock_ddr (.SCLK(txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  ODDRX1F control_ddr (.SCLK(clk), .RST(1'b0), .D0(tx_valid), .D1(tx_valid), .Q(eth_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (.SCLK(clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(eth_txd[i]));
  end
endmodule
