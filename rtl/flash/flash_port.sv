module flash_port
  import pucch_pkg::*;
#(
  parameter int IMAGE_ROLE = 0,
  // Figures for a 75 MHz flash_clk: SCK at 12.5 MHz, a 1.28 us reconfig_n
  // pulse, 160 ns between commands and a 7.2 s limit on an unfinished write.
  parameter int SCK_HALF_CYCLES = 3,
  parameter int PULSE_CYCLES = 96,
  parameter int GAP_CYCLES = 12,
  parameter int TIMEOUT_BITS = 29
) (
  input  logic        dp_clk,
  input  logic        dp_rst,

  // register bus, offsets inside the flash block
  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_response_valid,
  output logic [7:0]  reg_status,
  output logic [31:0] reg_rdata,

  // the flash side's clock, dp_clk in the device, with a reset of its own
  input  logic        flash_clk,
  input  logic        flash_rst,
  input  logic        config_rst,

  // a register request taken from the host, on dp_clk
  input  logic        host_seen,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reconfig_n
);
  localparam int REQUEST_BITS = 41;
  localparam int RESPONSE_BITS = 33;

  // The two sides have separate resets and sit apart (the flash side near the
  // configuration pins), so they keep a toggle handshake even on one clock.
  // The toggles and the flash side of the handshake are never reset, so
  // a reset on either side cannot fake or lose a request. A request that
  // arrives while flash_rst is asserted is answered REFUSED.
  logic request_toggle;
  logic acknowledge_toggle;
  initial request_toggle = 1'b0;
  initial acknowledge_toggle = 1'b0;

  // dp_clk side
  typedef enum logic [1:0] {
    D_IDLE,
    D_LAUNCH,
    D_WAIT,
    D_RESPOND
  } dp_state_t;

  dp_state_t dp_state;
  logic request_write;
  logic [1:0] request_select;
  logic [5:0] request_index;
  logic [31:0] request_wdata;
  logic flash_in_reset;
  logic acknowledge_dp;
  logic [RESPONSE_BITS-1:0] response_dp;
  logic listed;
  logic [1:0] select;

  sync_bits u_flash_reset_sync (
    .clk(dp_clk),
    .rst(1'b0),
    .d(flash_rst),
    .q(flash_in_reset)
  );

  sync_bits u_acknowledge_sync (
    .clk(dp_clk),
    .rst(1'b0),
    .d(acknowledge_toggle),
    .q(acknowledge_dp)
  );

  // host reached since configuration, kept through both resets
  logic config_rst_dp;
  logic host_reached;
  initial host_reached = 1'b0;

  sync_bits u_config_reset_sync (
    .clk(dp_clk),
    .rst(1'b0),
    .d(config_rst),
    .q(config_rst_dp)
  );

  always_ff @(posedge dp_clk) begin
    if (config_rst_dp)
      host_reached <= 1'b0;
    else if (host_seen)
      host_reached <= 1'b1;
  end

  // address decode
  always_comb begin
    listed = 1'b1;
    select = 2'd3;
    if (reg_address[1:0] != 2'b00)
      listed = 1'b0;
    else if (reg_address[15:8] == 8'h01)
      select = 2'd3;
    else if (reg_address == 16'h0000)
      select = 2'd0;
    else if (reg_address == 16'h0004)
      select = 2'd1;
    else if (reg_address == 16'h0008)
      select = 2'd2;
    else
      listed = 1'b0;
    if (reg_write && reg_address == 16'h0000)
      listed = 1'b0;
  end

  assign reg_ready = dp_state == D_IDLE && acknowledge_dp == request_toggle && !dp_rst;

  // The request is not reset, because the flash side may be reading it
  // when dp_rst arrives. Its data leave a cycle ahead of the toggle.
  always_ff @(posedge dp_clk) begin
    if (dp_state == D_IDLE && reg_valid && reg_ready) begin
      request_write <= reg_write;
      request_select <= select;
      request_index <= reg_address[7:2];
      request_wdata <= reg_wdata;
    end
    if (dp_state == D_LAUNCH)
      request_toggle <= !request_toggle;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      dp_state <= D_IDLE;
      reg_response_valid <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_response_valid <= 1'b0;
      case (dp_state)
        D_IDLE: begin
          if (reg_valid && reg_ready) begin
            reg_rdata <= '0;
            if (!listed) begin
              reg_status <= STATUS_ADDRESS;
              dp_state <= D_RESPOND;
            end else if (flash_in_reset) begin
              reg_status <= STATUS_REFUSED;
              dp_state <= D_RESPOND;
            end else begin
              dp_state <= D_LAUNCH;
            end
          end
        end

        D_LAUNCH: dp_state <= D_WAIT;

        D_WAIT: begin
          if (acknowledge_dp == request_toggle) begin
            reg_status <= response_dp[32] ? STATUS_REFUSED : STATUS_OK;
            reg_rdata <= response_dp[31:0];
            dp_state <= D_RESPOND;
          end
        end

        default: begin
          reg_response_valid <= 1'b1;
          dp_state <= D_IDLE;
        end
      endcase
    end
  end

  // flash side of the handshake
  typedef enum logic [1:0] {
    F_IDLE,
    F_SETTLE,
    F_WAIT,
    F_ACKNOWLEDGE
  } flash_state_t;

  flash_state_t flash_state;
  logic request_flash;
  logic [REQUEST_BITS-1:0] request_data_flash;
  logic control_valid;
  logic control_done;
  logic control_refused;
  logic [31:0] control_rdata;
  logic response_refused;
  logic [31:0] response_rdata;
  logic host_reached_flash;

  initial begin
    flash_state = F_IDLE;
    control_valid = 1'b0;
    response_refused = 1'b0;
    response_rdata = '0;
  end

  sync_bits u_request_toggle_sync (
    .clk(flash_clk),
    .rst(1'b0),
    .d(request_toggle),
    .q(request_flash)
  );

  sync_bits #(.WIDTH(REQUEST_BITS)) u_request_sync (
    .clk(flash_clk),
    .rst(1'b0),
    .d({request_write, request_select, request_index, request_wdata}),
    .q(request_data_flash)
  );

  sync_bits u_host_seen_sync (
    .clk(flash_clk),
    .rst(1'b0),
    .d(host_reached),
    .q(host_reached_flash)
  );

  sync_bits #(.WIDTH(RESPONSE_BITS)) u_response_sync (
    .clk(dp_clk),
    .rst(1'b0),
    .d({response_refused, response_rdata}),
    .q(response_dp)
  );

  // the request data are taken a cycle after the toggle, when they have settled
  always_ff @(posedge flash_clk) begin
    control_valid <= 1'b0;
    case (flash_state)
      F_IDLE: begin
        if (request_flash != acknowledge_toggle)
          flash_state <= F_SETTLE;
      end

      F_SETTLE: begin
        if (flash_rst) begin
          response_refused <= 1'b1;
          response_rdata <= '0;
          flash_state <= F_ACKNOWLEDGE;
        end else begin
          control_valid <= 1'b1;
          flash_state <= F_WAIT;
        end
      end

      F_WAIT: begin
        if (flash_rst) begin
          response_refused <= 1'b1;
          response_rdata <= '0;
          flash_state <= F_ACKNOWLEDGE;
        end else if (control_done) begin
          response_refused <= control_refused;
          response_rdata <= control_rdata;
          flash_state <= F_ACKNOWLEDGE;
        end
      end

      default: begin
        acknowledge_toggle <= !acknowledge_toggle;
        flash_state <= F_IDLE;
      end
    endcase
  end

  // flash side
  logic spi_send;
  logic [7:0] spi_byte;
  logic spi_done;
  logic [7:0] spi_received;
  logic spi_clock;

  flash_control #(
    .IMAGE_ROLE(IMAGE_ROLE),
    .TIMEOUT_BITS(TIMEOUT_BITS),
    .PULSE_CYCLES(PULSE_CYCLES),
    .GAP_CYCLES(GAP_CYCLES)
  ) u_control (
    .clk(flash_clk),
    .rst(flash_rst),
    .config_rst,
    .host_seen(host_reached_flash),
    .request_valid(control_valid),
    .request_write(request_data_flash[40]),
    .request_select(request_data_flash[39:38]),
    .request_index(request_data_flash[37:32]),
    .request_wdata(request_data_flash[31:0]),
    .response_done(control_done),
    .response_refused(control_refused),
    .response_rdata(control_rdata),
    .spi_send,
    .spi_byte,
    .spi_done,
    .spi_received,
    .flash_cs_n,
    .reconfig_n
  );

  flash_spi #(
    .HALF_CYCLES(SCK_HALF_CYCLES)
  ) u_spi (
    .clk(flash_clk),
    .rst(flash_rst),
    .send(spi_send),
    .send_byte(spi_byte),
    .done(spi_done),
    .received(spi_received),
    .spi_clock,
    .spi_mosi(flash_mosi),
    .spi_miso(flash_miso)
  );

  // the flash clock leaves through the configuration clock pin
  USRMCLK u_mclk (
    .USRMCLKI(spi_clock),
    .USRMCLKTS(1'b0)
  );
endmodule
