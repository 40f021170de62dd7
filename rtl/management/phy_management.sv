module phy_management
  import pucch_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 750_000,
  parameter bit RX_DEFAULT_FPGA_DELAY = 1'b0,
  parameter int RX_DEFAULT_TAPS = 0,
  parameter int RX_CONFIRM_CYCLES = 7_500_000,
  parameter int RX_SEARCH_CYCLES = 75_000_000,
  parameter int RX_SEARCH_FRAMES = 4
) (
  input  logic        dp_clk,
  input  logic        dp_rst,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic        reg_response_valid,
  output logic [7:0]  reg_status,
  output logic [31:0] reg_rdata,

  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_phy_rst_n,

  output logic        rx_fpga_delay,
  output logic        rx_delay_loadn,
  output logic        rx_delay_move,
  input  logic        rx_frame_toggle,
  input  logic        rx_good_toggle
);
  localparam int RESET_BITS = $clog2(PHY_RESET_CYCLES + 1);
  localparam int TIMER_BITS = $clog2((RX_CONFIRM_CYCLES > RX_SEARCH_CYCLES ? RX_CONFIRM_CYCLES
                                                                           : RX_SEARCH_CYCLES) + 1) + 1;
  localparam int SEEN_BITS = $clog2(RX_SEARCH_FRAMES + 1);
  localparam logic [TIMER_BITS-1:0] CONFIRM_LOAD = TIMER_BITS'(RX_CONFIRM_CYCLES - 2);
  localparam logic [TIMER_BITS-1:0] WINDOW_LOAD = TIMER_BITS'(RX_SEARCH_CYCLES - 2);
  localparam logic [7:0] DEFAULT_SETTING = {RX_DEFAULT_FPGA_DELAY, 7'(RX_DEFAULT_TAPS)};

  localparam logic [15:0] MDIO_COMMAND = 16'h0000;
  localparam logic [15:0] MDIO_STATUS = 16'h0004;
  localparam logic [15:0] PHY_CONTROL = 16'h0008;

  // MDC phase of the dp_clk cycle before the rising and the falling edge
  localparam logic [4:0] RISE_PHASE = 5'd23;
  localparam logic [4:0] FALL_PHASE = 5'd7;
  localparam logic [4:0] START_PHASE = 5'd8;

  localparam logic [6:0] FRAME_BITS = 7'd64;
  localparam logic [6:0] TURNAROUND_BIT = 7'd46;
  localparam logic [6:0] DATA_BIT = 7'd48;

  initial begin
    if (PHY_RESET_CYCLES < 1)
      $fatal(1, "phy_management needs PHY_RESET_CYCLES of at least 1");
    if (RX_DEFAULT_TAPS < 0 || RX_DEFAULT_TAPS > 127)
      $fatal(1, "phy_management: RX_DEFAULT_TAPS %0d is not 0 to 127", RX_DEFAULT_TAPS);
    if (RX_CONFIRM_CYCLES < 1 || RX_SEARCH_CYCLES < 1 || RX_SEARCH_FRAMES < 1)
      $fatal(1, "phy_management needs RX_CONFIRM_CYCLES, RX_SEARCH_CYCLES and RX_SEARCH_FRAMES of at least 1");
  end

  // request and its decode
  // The request is taken into flops with its decode and acted on a cycle
  // later, so that the commands and the response start from flops beside the
  // block rather than from the register file's address.
  logic        accept;
  logic        request_valid;
  logic        request_write;
  logic [26:0] request_wdata;
  logic        request_command;
  logic        request_status;
  logic        request_control;
  logic        command_write;
  logic        control_write;
  logic        mdio_busy;
  logic        phy_in_reset;
  logic [4:0]  unused_wdata;

  assign unused_wdata = reg_wdata[31:27];

  assign reg_ready = !dp_rst && !request_valid && !reg_response_valid;
  assign accept = reg_valid && reg_ready;

  // The request flops start empty at configuration, as the device's flops
  // do, so that no write is seen in the first cycle, before dp_rst has
  // cleared request_valid; a request seen there would reach the PHY reset.
  initial begin
    request_valid = 1'b0;
    request_write = 1'b0;
    request_command = 1'b0;
    request_status = 1'b0;
    request_control = 1'b0;
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) request_valid <= 1'b0;
    else request_valid <= accept;
  end

  always_ff @(posedge dp_clk) begin
    request_write <= reg_write;
    request_wdata <= reg_wdata[26:0];
    request_command <= reg_address == MDIO_COMMAND;
    request_status <= reg_address == MDIO_STATUS;
    request_control <= reg_address == PHY_CONTROL;
  end

  assign command_write = request_valid && request_write && request_command
                         && !mdio_busy && !phy_in_reset;
  assign control_write = request_valid && request_write && request_control;

  // PHY reset
  // The pulse, the receive setting and the delay stepping keep their state
  // through a dp_clk reset and start from their initial values at
  // configuration only, so that the host link survives a reset of the
  // register domain.
  logic [RESET_BITS-1:0] reset_count;
  logic                  reset_pending;
  logic                  pulse_running;

  initial begin
    reset_count = RESET_BITS'(PHY_RESET_CYCLES);
    pulse_running = 1'b1;
    reset_pending = 1'b0;
    eth_phy_rst_n = 1'b0;
  end

  assign phy_in_reset = pulse_running || reset_pending;

  // a pulse asked for during a frame waits for the frame to end
  // pulse_running is a flop for a nonzero reset_count, which keeps the wide
  // compare of the count out of the command decision.
  always_ff @(posedge dp_clk) begin
    if (control_write && request_wdata[0] && mdio_busy) begin
      reset_pending <= 1'b1;
    end else if (control_write && request_wdata[0] || reset_pending && !mdio_busy) begin
      reset_pending <= 1'b0;
      pulse_running <= 1'b1;
      reset_count <= RESET_BITS'(PHY_RESET_CYCLES);
      eth_phy_rst_n <= 1'b0;
    end else if (pulse_running) begin
      reset_count <= reset_count - 1'b1;
      pulse_running <= reset_count != RESET_BITS'(1);
      if (reset_count == RESET_BITS'(1)) eth_phy_rst_n <= 1'b1;
    end
  end

  // frame toggles from the receive side
  logic [1:0] toggles;
  logic [1:0] toggles_before;
  logic       frame_arrived;
  logic       good_arrived;

  sync_bits #(.WIDTH(2)) toggle_sync (
    .clk(dp_clk), .rst(1'b0), .d({rx_good_toggle, rx_frame_toggle}), .q(toggles)
  );

  always_ff @(posedge dp_clk)
    toggles_before <= toggles;

  assign frame_arrived = toggles[0] != toggles_before[0];
  assign good_arrived = toggles[1] != toggles_before[1];

  // receive setting, {PHY_CONTROL[1], PHY_CONTROL[14:8]}
  logic [6:0] rx_delay_taps;
  logic [7:0] setting;
  logic [7:0] written_setting;
  logic [7:0] fallback_setting;
  logic [7:0] applied_setting;
  logic       setting_write;
  logic       confirm_write;
  logic       confirm_waiting;
  logic       fallback_due;
  logic       fell_back;
  logic       search_due;
  logic       search_moved;
  logic [3:0] search_position;
  logic [3:0] next_position;
  logic       apply;
  logic       stepping;

  // The timer counts down to -1, so that its sign bit ends a wait without a
  // wide compare. It times the wait for confirmation and, outside it, the
  // search windows back to back.
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_done;
  logic                  timer_load;
  logic [SEEN_BITS-1:0]  frames_seen;
  logic                  frames_enough;
  logic                  good_seen;
  logic                  window_end;

  initial begin
    rx_fpga_delay = RX_DEFAULT_FPGA_DELAY;
    rx_delay_taps = 7'(RX_DEFAULT_TAPS);
    fallback_setting = DEFAULT_SETTING;
    confirm_waiting = 1'b0;
    fell_back = 1'b0;
    search_moved = 1'b0;
    search_position = '0;
    timer = WINDOW_LOAD;
    frames_seen = '0;
    good_seen = 1'b0;
  end

  function automatic logic [7:0] search_entry(logic [3:0] position);
    case (position)
      4'd1: return {1'b0, 7'd0};
      4'd2: return {1'b0, 7'd24};
      4'd3: return {1'b0, 7'd48};
      4'd4: return {1'b0, 7'd72};
      4'd5: return {1'b0, 7'd96};
      4'd6: return {1'b0, 7'd120};
      4'd7: return {1'b1, 7'd72};
      4'd8: return {1'b1, 7'd96};
      4'd9: return {1'b1, 7'd120};
      default: return DEFAULT_SETTING;
    endcase
  endfunction

  assign setting = {rx_fpga_delay, rx_delay_taps};
  assign written_setting = {request_wdata[1], request_wdata[14:8]};
  assign setting_write = control_write && written_setting != setting;
  assign confirm_write = control_write && !setting_write && confirm_waiting;
  assign timer_done = timer[TIMER_BITS-1];
  assign fallback_due = confirm_waiting && timer_done && !control_write;
  assign frames_enough = frames_seen == SEEN_BITS'(RX_SEARCH_FRAMES);
  assign window_end = !confirm_waiting && !stepping && timer_done;
  assign search_due = window_end && frames_enough && !good_seen && !setting_write;
  assign next_position = search_position == 4'd9 ? 4'd0 : search_position + 1'b1;
  assign apply = setting_write || fallback_due || search_due;

  always_comb begin
    applied_setting = written_setting;
    if (fallback_due) applied_setting = fallback_setting;
    else if (search_due) applied_setting = search_entry(next_position);
  end

  always_ff @(posedge dp_clk) begin
    if (apply) begin
      rx_fpga_delay <= applied_setting[7];
      rx_delay_taps <= applied_setting[6:0];
    end

    // a change keeps the setting from before the first unconfirmed one
    if (setting_write) begin
      if (!confirm_waiting) fallback_setting <= setting;
      confirm_waiting <= 1'b1;
      fell_back <= 1'b0;
      search_moved <= 1'b0;
      search_position <= '0;
    end else if (confirm_write) begin
      confirm_waiting <= 1'b0;
    end else if (fallback_due) begin
      confirm_waiting <= 1'b0;
      fell_back <= 1'b1;
    end else if (search_due) begin
      search_moved <= 1'b1;
      search_position <= next_position;
    end
  end

  // wait and windows
  // A window is held at its start while the delay is stepped, so that it
  // counts only frames taken with the setting applied.
  always_comb begin
    if (setting_write) timer_load = 1'b1;
    else if (confirm_waiting) timer_load = confirm_write || fallback_due;
    else timer_load = stepping || timer_done;
  end

  always_ff @(posedge dp_clk) begin
    if (setting_write) timer <= CONFIRM_LOAD;
    else if (timer_load) timer <= WINDOW_LOAD;
    else timer <= timer - 1'b1;

    if (timer_load) begin
      frames_seen <= '0;
      good_seen <= 1'b0;
    end else begin
      if (frame_arrived && !frames_enough) frames_seen <= frames_seen + 1'b1;
      if (good_arrived) good_seen <= 1'b1;
    end
  end

  // delay stepping
  // MOVE and LOADN reach the DELAYF without a clock, so both leave flops to
  // avoid a glitch stepping the delay. The DELAYF start at tap 0 after
  // configuration, so the reset value is stepped in from there as after a
  // write. The first window waits for these steps, by which time the toggle
  // synchronizer has filled.
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_MOVE
  } step_state_t;

  step_state_t step_state;
  logic [1:0]  step_phase;
  logic [6:0]  steps_left;

  initial begin
    step_state = STEP_LOAD;
    step_phase = '0;
    steps_left = '0;
    rx_delay_loadn = 1'b0;
    rx_delay_move = 1'b0;
  end

  assign stepping = step_state != STEP_IDLE;

  always_ff @(posedge dp_clk) begin
    step_phase <= step_phase + 1'b1;

    case (step_state)
      STEP_LOAD: begin
        rx_delay_loadn <= step_phase == 2'd3;
        if (step_phase == 2'd3) begin
          steps_left <= rx_delay_taps;
          if (rx_delay_taps == '0) step_state <= STEP_IDLE;
          else step_state <= STEP_MOVE;
        end
      end

      STEP_MOVE: begin
        rx_delay_move <= step_phase == 2'd1 || step_phase == 2'd2;
        if (step_phase == 2'd3) begin
          steps_left <= steps_left - 1'b1;
          if (steps_left == 7'd1) step_state <= STEP_IDLE;
        end
      end

      default: ;
    endcase

    // a setting with other taps starts over from tap zero
    if (apply && applied_setting[6:0] != rx_delay_taps) begin
      step_state <= STEP_LOAD;
      step_phase <= '0;
      rx_delay_loadn <= 1'b0;
      rx_delay_move <= 1'b0;
    end
  end

  // MDIO frame
  logic                               mdc;
  logic                               mdio_drive;
  logic                               mdio_out;
  logic                               mdio_in;
  logic [4:0]                         phase;
  logic [6:0]                         bit_index;
  logic [6:0]                         next_bit;
  logic                               frame_write;
  logic [31:0]                        frame;
  logic [15:0]                        read_shift;
  logic                               turnaround_high;
  logic [15:0]                        read_data;
  logic                               no_phy;
  logic                               drop_result;

  assign eth_mdc = mdc;
  assign eth_mdio = mdio_drive ? mdio_out : 1'bz;
  assign mdio_in = eth_mdio;
  assign next_bit = bit_index + 1'b1;

  initial begin
    mdio_busy = 1'b0;
    mdc = 1'b0;
    mdio_drive = 1'b0;
    mdio_out = 1'b1;
    phase = '0;
    bit_index = '0;
    frame_write = 1'b0;
    frame = '0;
    read_shift = '0;
    turnaround_high = 1'b0;
    read_data = '0;
    no_phy = 1'b0;
    drop_result = 1'b0;
  end

  // MDIO changes 8 dp_clk cycles after the rising edge of MDC and is read at
  // the dp_clk edge that raises MDC. The PHY holds its bit from 300 ns after
  // the previous rising edge, so the input needs no synchronizer.
  // dp_rst never stops a frame, because a PHY left inside a write would take
  // the next preamble as its missing data bits. Only the status takes the
  // reset, once the frame is over.
  always_ff @(posedge dp_clk) begin
    if (command_write) begin
      mdio_busy <= 1'b1;
      mdc <= 1'b0;
      mdio_drive <= 1'b1;
      mdio_out <= 1'b1;
      phase <= START_PHASE;
      bit_index <= '0;
      frame_write <= request_wdata[26];
      frame <= {2'b01, request_wdata[26] ? 2'b01 : 2'b10, request_wdata[25:16],
                request_wdata[26] ? 2'b10 : 2'b11, request_wdata[15:0]};
      drop_result <= 1'b0;
    end else if (mdio_busy) begin
      phase <= phase + 1'b1;
      if (dp_rst) drop_result <= 1'b1;

      if (phase == RISE_PHASE) begin
        mdc <= 1'b1;
        if (!frame_write && bit_index == TURNAROUND_BIT + 7'd1) turnaround_high <= mdio_in;
        if (!frame_write && bit_index >= DATA_BIT) read_shift <= {read_shift[14:0], mdio_in};
      end

      if (phase == FALL_PHASE) begin
        mdc <= 1'b0;
        if (bit_index == FRAME_BITS) begin
          mdio_busy <= 1'b0;
          if (drop_result || dp_rst) begin
            read_data <= '0;
            no_phy <= 1'b0;
          end else if (!frame_write) begin
            read_data <= read_shift;
            no_phy <= turnaround_high;
          end
        end
      end

      if (phase == 5'd31) begin
        bit_index <= next_bit;
        mdio_out <= (next_bit < 7'd32) ? 1'b1 : frame[~next_bit[4:0]];
        mdio_drive <= next_bit < (frame_write ? FRAME_BITS : TURNAROUND_BIT);
      end
    end else if (dp_rst) begin
      read_data <= '0;
      no_phy <= 1'b0;
    end
  end

  // response
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      reg_response_valid <= 1'b0;
      reg_status <= STATUS_OK;
      reg_rdata <= '0;
    end else begin
      reg_response_valid <= request_valid;
      if (request_valid) begin
        reg_status <= STATUS_OK;
        reg_rdata <= '0;
        case ({request_command, request_status, request_control})
          3'b100:
            if (request_write && !command_write) reg_status <= STATUS_REFUSED;
          3'b010:
            if (request_write) reg_status <= STATUS_ADDRESS;
            else reg_rdata <= {14'd0, no_phy, mdio_busy, read_data};
          3'b001:
            if (!request_write)
              reg_rdata <= {8'd0, search_position, 1'b0, search_moved, fell_back, confirm_waiting,
                            1'b0, rx_delay_taps, 6'd0, rx_fpga_delay, phy_in_reset};
          default:
            reg_status <= STATUS_ADDRESS;
        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // the registered decode and the pulse flag against what they stand for
  // Icarus runs the unit bench and does not count $error, so a mismatch stops
  // the run.
  logic [15:0] request_address;

  always @(posedge dp_clk) begin
    request_address <= reg_address;
    if (request_valid && (request_command != (request_address == MDIO_COMMAND)
                          || request_status != (request_address == MDIO_STATUS)
                          || request_control != (request_address == PHY_CONTROL)))
      $fatal(1, "phy_management: decode %b%b%b of offset %h", request_command, request_status,
             request_control, request_address);
    if (pulse_running != (reset_count != '0))
      $fatal(1, "phy_management: pulse_running %b with reset_count %0d", pulse_running, reset_count);
  end
`endif
endmodule
