module host_rgmii_rx (
  input  logic       clk,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  input  logic       fpga_delay,
  input  logic       delay_loadn,
  input  logic       delay_move,
  output logic       rx_valid,
  output logic       rx_error,
  output logic [7:0] rx_data
);
  logic [4:0] pins;
  logic [4:0] delayed;
  logic [4:0] unused_flag;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pins = {rx_ctl, rxd};

  // input delays, stepped from dp_clk
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) control_delay (
    .A(pins[4]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
    .Z(delayed[4]), .CFLAG(unused_flag[4])
  );

  IDDRX1F control_ddr (.D(delayed[4]), .SCLK(clk), .RST(1'b0), .Q0(rise[4]), .Q1(fall[4]));

  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) data_delay (
      .A(pins[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
      .Z(delayed[i]), .CFLAG(unused_flag[i])
    );

    IDDRX1F data_ddr (.D(delayed[i]), .SCLK(clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  // nibble pairing
  // With the receive clock edge-aligned and the data delayed in the FPGA, the
  // first nibble of a byte is taken on the falling edge and the second on the
  // next rising edge, so the falling half is held for one cycle.
  logic       shifted;
  logic [4:0] fall_held;

  sync_bits #(.WIDTH(1)) fpga_delay_sync (.clk, .rst(1'b0), .d(fpga_delay), .q(shifted));

  always_ff @(posedge clk)
    fall_held <= fall;

  // RX_CTL carries RX_DV with the first nibble and RX_DV xor RX_ER with the second
  always_ff @(posedge clk) begin
    if (shifted) begin
      rx_valid <= fall_held[4];
      rx_error <= fall_held[4] ^ rise[4];
      rx_data <= {rise[3:0], fall_held[3:0]};
    end else begin
      rx_valid <= rise[4];
      rx_error <= rise[4] ^ fall[4];
      rx_data <= {fall[3:0], rise[3:0]};
    end
  end
endmodule
