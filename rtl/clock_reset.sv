module clock_reset (
  input  logic ref_clk,
  output logic dp_clk,
  output logic eth_clk,
  output logic mem_clk,
  output logic pll_a_lock,
  output logic pll_b_lock,
  output logic dp_rst,
  output logic eth_rst,
  output logic mem_rst,
  output logic flash_rst,
  input  logic dp_rst_req,
  input  logic eth_rst_req,
  input  logic mem_rst_req,
  input  logic flash_rst_req
);
  localparam int RESET_CYCLES = 16;

  logic [4:0] pll_a_unused;
  logic [5:0] pll_b_unused;
  logic dp_clk_pll, eth_clk_pll, mem_clk_pll;

  // PLL A: 25 MHz x 30 = 750 MHz VCO, /10 dp_clk, /6 eth_clk
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(3),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(10),
    .CLKOP_CPHASE(9),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0)
  ) u_pll_a (
    .CLKI(ref_clk),
    .CLKFB(dp_clk_pll),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(dp_clk_pll),
    .CLKOS(eth_clk_pll),
    .CLKOS2(pll_a_unused[4]),
    .CLKOS3(pll_a_unused[0]),
    .LOCK(pll_a_lock),
    .INTLOCK(pll_a_unused[1]),
    .REFCLK(pll_a_unused[2]),
    .CLKINTFB(pll_a_unused[3])
  );

  // PLL B: 25 MHz x 32 = 800 MHz VCO, /8 mem_clk
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0)
  ) u_pll_b (
    .CLKI(ref_clk),
    .CLKFB(mem_clk_pll),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(mem_clk_pll),
    .CLKOS(pll_b_unused[5]),
    .CLKOS2(pll_b_unused[0]),
    .CLKOS3(pll_b_unused[1]),
    .LOCK(pll_b_lock),
    .INTLOCK(pll_b_unused[2]),
    .REFCLK(pll_b_unused[3]),
    .CLKINTFB(pll_b_unused[4])
  );

  // Each clock enters the global network through a DCCA of its own. The flow
  // places no global buffer by itself, because nextpnr-ecp5 gives fabric
  // access to 8 of the 16 globals and left the largest clock off them when
  // it promoted more than 8.
  DCCA dp_clock_buffer (.CLKI(dp_clk_pll), .CE(1'b1), .CLKO(dp_clk));
  DCCA eth_clock_buffer (.CLKI(eth_clk_pll), .CE(1'b1), .CLKO(eth_clk));
  DCCA mem_clock_buffer (.CLKI(mem_clk_pll), .CE(1'b1), .CLKO(mem_clk));

  // domain resets
  logic [2:0] domain_clock;
  logic [2:0] domain_locked;
  logic [2:0] domain_request;
  logic [2:0] domain_reset;

  assign domain_clock = {mem_clk, eth_clk, dp_clk};
  assign domain_locked = {pll_b_lock, pll_a_lock, pll_a_lock};
  assign domain_request = {mem_rst_req, eth_rst_req, dp_rst_req};

  // The request pulse comes from any domain and may be shorter than a
  // cycle of this one, so it sets the reset asynchronously.
  for (genvar d = 0; d < 3; d++) begin : domain
    logic hold;
    logic [4:0] count;
    logic reset_q;

    initial begin
      count = '0;
      reset_q = 1'b1;
    end

    reset_sync u_hold_sync (
      .clk(domain_clock[d]),
      .rst_async_in(!domain_locked[d] || domain_request[d]),
      .rst_out(hold)
    );

    always_ff @(posedge domain_clock[d] or posedge hold) begin
      if (hold) begin
        count <= '0;
        reset_q <= 1'b1;
      end else if (count != 5'(RESET_CYCLES - 1)) begin
        count <= count + 5'd1;
      end else begin
        reset_q <= 1'b0;
      end
    end

    assign domain_reset[d] = reset_q;
  end

  assign {mem_rst, eth_rst, dp_rst} = domain_reset;

  // The flash port runs on dp_clk with a reset of its own, held while PLL A
  // is out of lock and by its request, so a dp_clk reset leaves a flash
  // command running. ref_clk feeds only the two PLLs, which keeps the logic
  // clocks to the eight that the global network can carry.
  logic flash_hold;
  logic [4:0] flash_count;
  logic flash_reset_q;

  initial begin
    flash_count = '0;
    flash_reset_q = 1'b1;
  end

  reset_sync u_flash_hold_sync (
    .clk(dp_clk),
    .rst_async_in(!pll_a_lock || flash_rst_req),
    .rst_out(flash_hold)
  );

  always_ff @(posedge dp_clk or posedge flash_hold) begin
    if (flash_hold) begin
      flash_count <= '0;
      flash_reset_q <= 1'b1;
    end else if (flash_count != 5'(RESET_CYCLES - 1)) begin
      flash_count <= flash_count + 5'd1;
    end else begin
      flash_reset_q <= 1'b0;
    end
  end

  assign flash_rst = flash_reset_q;
endmodule
