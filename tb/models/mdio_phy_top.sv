module mdio_phy_top #(
  parameter logic [4:0] ADDRESS = 5'd1,
  // read data leaves the model this long after the rising edge of MDC
  parameter real OUTPUT_DELAY_NS = 300.0,
  parameter real RESET_MIN_NS = 10_000_000.0,
  parameter real PERIOD_MIN_NS = 400.0,
  parameter real PULSE_MIN_NS = 160.0,
  parameter real SETUP_NS = 10.0,
  parameter real HOLD_NS = 10.0,
  // no other PHY shares the bus, so MDIO must stay released through the
  // turnaround and data of a read of any address
  parameter bit SOLE_PHY = 1'b1
) (
  input wire   mdc,
  input wire   mdio,
  input wire   master_drive,
  input wire   phy_rst_n,
  output logic pull_low
);
  timeunit 1ns;
  timeprecision 1ps;

  // violation kinds
  localparam int PREAMBLE = 0;
  localparam int START = 1;
  localparam int OPCODE = 2;
  localparam int TURNAROUND = 3;
  localparam int DRIVE = 4;
  localparam int CLOCK = 5;
  localparam int SETUP = 6;
  localparam int HOLD = 7;
  localparam int RESET = 8;
  localparam int IN_RESET = 9;
  localparam int UNKNOWN = 10;
  localparam int KINDS = 11;

  // frame fields
  localparam int S_IDLE = 0;
  localparam int S_START = 1;
  localparam int S_OPCODE = 2;
  localparam int S_PHY = 3;
  localparam int S_REGISTER = 4;
  localparam int S_TURN = 5;
  localparam int S_DATA = 6;

  int errors [KINDS];
  int violations = 0;

  logic [15:0] register [32];
  int reads = 0;
  int writes = 0;
  int foreign = 0;
  logic [4:0]  last_phy = '0;
  logic [4:0]  last_register = '0;
  logic [15:0] last_data = '0;
  bit          last_write = 1'b0;
  int          last_preamble = 0;
  int          reset_pulses = 0;
  realtime     last_reset_ns = 0.0;
  bit          in_reset = 1'b1;

  function automatic logic [15:0] reset_value(int number);
    case (number)
      0: return 16'h1140;
      1: return 16'h796D;
      2: return 16'h2C3A;
      3: return 16'hB5D1;
      4: return 16'h01E1;
      5: return 16'h45E1;
      6: return 16'h0004;
      9: return 16'h0300;
      10: return 16'h3C00;
      15: return 16'h3000;
      default: return number >= 16 ? 16'(number) * 16'h0101 : 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] read_only(int number);
    case (number)
      0: return 16'h003F;
      1, 2, 3, 5, 6, 10, 15: return 16'hFFFF;
      4: return 16'h001F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void violation(int kind, string message);
    errors[kind]++;
    violations++;
    if (errors[kind] <= 4)
      $display("mdio_phy %0d at %0t: %s", ADDRESS, $realtime, message);
    else if (errors[kind] == 5)
      $display("mdio_phy %0d at %0t: further violations of this kind not shown", ADDRESS, $realtime);
  endfunction

  function automatic int count(int kind);
    return errors[kind];
  endfunction

  // A two-state simulator keeps no strengths, so the bench resolves the
  // line from both drive enables and the pull-up, and hands the master's
  // enable in here. The model pulls MDIO low and releases it for a one.
  initial pull_low = 1'b0;

  function automatic bit strongly_driven();
    return master_drive === 1'b1;
  endfunction

  function automatic bit pulled_high();
    return master_drive !== 1'b1 && !pull_low && mdio === 1'b1;
  endfunction

  // frame state
  int          state = S_IDLE;
  int          ones = 0;
  bit          lost = 1'b0;
  int          field_bits = 0;
  logic [1:0]  opcode;
  logic [4:0]  phy;
  logic [4:0]  index;
  logic [15:0] data;
  bit          own;
  bit          answering = 1'b0;
  int          epoch = 0;

  function automatic void reset_registers();
    for (int i = 0; i < 32; i++) register[i] = reset_value(i);
  endfunction

  function automatic void drop_frame();
    state = S_IDLE;
    ones = 0;
    answering = 1'b0;
    epoch++;
    pull_low = 1'b0;
  endfunction

  // Each bit is scheduled with the epoch of its frame and a serial number,
  // so a dropped frame cancels its pending bits and equal requests still
  // trigger.
  int          requests = 0;
  logic [64:0] request = '0;

  task automatic present(logic value);
    requests++;
    request <= #(OUTPUT_DELAY_NS) {32'(requests), 32'(epoch), !value};
  endtask

  always @(request)
    if (request[32:1] == 32'(epoch)) pull_low = request[0];

  initial begin
    for (int k = 0; k < KINDS; k++) errors[k] = 0;
    reset_registers();
  end

  // reset pulse
  realtime reset_start = 0.0;
  bit      reset_frame_seen = 1'b0;

  always @(phy_rst_n) begin
    if (phy_rst_n === 1'b1) begin
      if (in_reset) begin
        in_reset = 1'b0;
        reset_pulses++;
        last_reset_ns = $realtime - reset_start;
        if (last_reset_ns < RESET_MIN_NS)
          violation(RESET, $sformatf("reset pulse of %0.1f ns, at least %0.1f ns needed",
                                     last_reset_ns, RESET_MIN_NS));
      end
    end else if (!in_reset) begin
      in_reset = 1'b1;
      reset_start = $realtime;
      reset_frame_seen = 1'b0;
      reset_registers();
      drop_frame();
      lost = 1'b0;
    end
  end

  // MDC and MDIO timing
  logic    mdc_level = 1'bx;
  logic    mdio_level = 1'bx;
  bit      have_rise = 1'b0;
  bit      have_fall = 1'b0;
  bit      hold_open = 1'b0;
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime change_time = -1.0e9;

  always @(mdio) begin
    if (pull_low && master_drive === 1'b1)
      violation(DRIVE, "MDIO in conflict while the PHY drives it");
    if (mdio !== mdio_level) begin
      if (hold_open && $realtime - rise_time < HOLD_NS)
        violation(HOLD, $sformatf("MDIO changed %0.1f ns after the rising edge of MDC",
                                  $realtime - rise_time));
      mdio_level = mdio;
      change_time = $realtime;
    end
  end

  always @(mdc) begin
    if (mdc === 1'b1 && mdc_level !== 1'b1) begin
      if (have_rise && $realtime - rise_time < PERIOD_MIN_NS)
        violation(CLOCK, $sformatf("MDC period of %0.1f ns", $realtime - rise_time));
      if (have_fall && $realtime - fall_time < PULSE_MIN_NS)
        violation(CLOCK, $sformatf("MDC low for %0.1f ns", $realtime - fall_time));
      have_rise = 1'b1;
      rise_time = $realtime;
      rising_edge();
    end else if (mdc === 1'b0 && mdc_level === 1'b1) begin
      if (have_rise && $realtime - rise_time < PULSE_MIN_NS)
        violation(CLOCK, $sformatf("MDC high for %0.1f ns", $realtime - rise_time));
      have_fall = 1'b1;
      fall_time = $realtime;
    end else if (mdc !== 1'b0 && mdc !== 1'b1 && !in_reset) begin
      violation(UNKNOWN, "MDC unknown");
    end
    if (mdc === 1'b0 || mdc === 1'b1) mdc_level = mdc;
  end

  // the bit sampled at this edge comes from the model
  function automatic bit answered_bit();
    return answering && state == S_TURN && field_bits == 1 || answering && state == S_DATA;
  endfunction

  // master-driven bit: a strong 0 or 1
  function automatic logic take(logic value, string field);
    if (value !== 1'b0 && value !== 1'b1)
      violation(UNKNOWN, $sformatf("MDIO unknown in the %s", field));
    else if (!strongly_driven())
      violation(DRIVE, $sformatf("MDIO not driven by the master in the %s", field));
    return value;
  endfunction

  // bit of a read: the master keeps MDIO released
  function automatic void released(logic expected, string field);
    if (mdio !== 1'b0 && mdio !== 1'b1)
      violation(DRIVE, $sformatf("MDIO in conflict in the %s of a read", field));
    else if (expected && !pulled_high())
      violation(DRIVE, $sformatf("MDIO driven by the master in the %s of a read", field));
    else if (mdio !== expected)
      violation(DRIVE, $sformatf("MDIO %b in the %s of a read, %b expected", mdio, field, expected));
  endfunction

  task automatic rising_edge();
    logic value = mdio;
    bit   from_model = answered_bit();

    if (!from_model && $realtime - change_time < SETUP_NS)
      violation(SETUP, $sformatf("MDIO changed %0.1f ns before the rising edge of MDC",
                                 $realtime - change_time));

    if (in_reset) begin
      if (value === 1'b0 && !reset_frame_seen) begin
        reset_frame_seen = 1'b1;
        violation(IN_RESET, "frame while the PHY is held in reset");
      end
      hold_open = 1'b1;
      return;
    end

    case (state)
      S_IDLE: begin
        if (value === 1'b1) begin
          ones++;
          if (ones >= 32) lost = 1'b0;
        end else if (value === 1'b0) begin
          if (lost) begin
            ones = 0;
          end else if (ones < 32) begin
            violation(PREAMBLE, $sformatf("preamble of %0d ones", ones));
            lost = 1'b1;
            ones = 0;
          end else begin
            void'(take(value, "start"));
            last_preamble = ones;
            state = S_START;
          end
        end else begin
          violation(UNKNOWN, "MDIO unknown between frames");
          ones = 0;
        end
      end

      S_START: begin
        if (take(value, "start") !== 1'b1) begin
          violation(START, "start bits 00");
          lost = 1'b1;
          drop_frame();
        end else begin
          state = S_OPCODE;
          field_bits = 0;
        end
      end

      S_OPCODE: begin
        opcode[1 - field_bits] = take(value, "opcode");
        field_bits++;
        if (field_bits == 2) begin
          if (opcode != 2'b10 && opcode != 2'b01) begin
            violation(OPCODE, $sformatf("opcode %b", opcode));
            lost = 1'b1;
            drop_frame();
          end else begin
            state = S_PHY;
            field_bits = 0;
          end
        end
      end

      S_PHY: begin
        phy[4 - field_bits] = take(value, "PHY address");
        field_bits++;
        if (field_bits == 5) begin
          state = S_REGISTER;
          field_bits = 0;
        end
      end

      S_REGISTER: begin
        index[4 - field_bits] = take(value, "register address");
        field_bits++;
        if (field_bits == 5) begin
          state = S_TURN;
          field_bits = 0;
          own = phy == ADDRESS;
        end
      end

      S_TURN: begin
        if (opcode == 2'b01) begin
          if (take(value, "turnaround") !== (field_bits == 0 ? 1'b1 : 1'b0))
            violation(TURNAROUND, $sformatf("write turnaround bit %0d is %b", field_bits, value));
        end else if (field_bits == 0) begin
          if (!pulled_high())
            violation(TURNAROUND, $sformatf("first turnaround bit of a read is %b", mdio));
          if (own) begin
            answering = 1'b1;
            data = register[index];
            present(1'b0);
          end
        end else if (own || SOLE_PHY) begin
          released(own ? 1'b0 : 1'b1, "turnaround");
          if (own) present(data[15]);
        end
        field_bits++;
        if (field_bits == 2) begin
          state = S_DATA;
          field_bits = 0;
        end
      end

      S_DATA: begin
        if (opcode == 2'b01) begin
          data[15 - field_bits] = take(value, "write data");
        end else if (own || SOLE_PHY) begin
          released(own ? data[15 - field_bits] : 1'b1, "data");
          if (own) present(field_bits == 15 ? 1'b1 : data[14 - field_bits]);
        end
        field_bits++;
        if (field_bits == 16) finish_frame();
      end

      default: drop_frame();
    endcase

    // the master may not move MDIO just after an edge that it drives
    hold_open = !from_model && !answered_bit();
  endtask

  function automatic void finish_frame();
    last_phy = phy;
    last_register = index;
    last_write = opcode == 2'b01;
    if (!own) begin
      foreign++;
    end else if (opcode == 2'b01) begin
      register[index] = register[index] & read_only(index) | data & ~read_only(index);
      last_data = data;
      writes++;
    end else begin
      last_data = data;
      reads++;
    end
    state = S_IDLE;
    ones = 0;
    answering = 1'b0;
  endfunction
endmodule
