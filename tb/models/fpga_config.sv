module fpga_config #(
  parameter real CLOCK_NS = 80.0,
  parameter real START_NS = 2000.0,
  parameter int  MAX_BODY = 4096,
  parameter bit  QUIET = 1'b0
) (
  input  logic power,
  input  logic ref_clk,

  // pins of the two images
  input  logic golden_sck,
  input  logic golden_cs_n,
  input  logic golden_mosi,
  input  logic golden_reconfig_n,
  input  logic upgrade_sck,
  input  logic upgrade_cs_n,
  input  logic upgrade_mosi,
  input  logic upgrade_reconfig_n,

  // flash
  output logic flash_sck,
  output logic flash_cs_n,
  output logic flash_mosi,
  input  logic flash_miso,

  // an image is held in configuration while its flag is high
  output logic golden_held,
  output logic upgrade_held
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] MAGIC = 32'h50494D47;

  // state read by the testbench
  int   live_role = -1;
  int   live_address = -1;
  int   next_address = 0;
  int   loads = 0;
  int   failed_checks = 0;
  int   fallbacks = 0;
  int   pulses = 0;
  real  pulse_ns = 0.0;
  bit   loading = 1'b0;

  // own master while loading
  logic own_sck = 1'b0;
  logic own_cs_n = 1'b1;
  logic own_mosi = 1'b0;

  // pins of an image in configuration are released
  always_comb
    if (loading || power !== 1'b1) begin
      flash_sck = own_sck;
      flash_cs_n = own_cs_n;
      flash_mosi = own_mosi;
    end else if (live_role == 0) begin
      flash_sck = golden_sck;
      flash_cs_n = golden_cs_n;
      flash_mosi = golden_mosi;
    end else if (live_role == 1) begin
      flash_sck = upgrade_sck;
      flash_cs_n = upgrade_cs_n;
      flash_mosi = upgrade_mosi;
    end else begin
      flash_sck = 1'b0;
      flash_cs_n = 1'b1;
      flash_mosi = 1'b0;
    end

  // PROGRAMN has a pull-up, so a released pin reads high
  logic programn;
  assign programn = live_role == 0 ? golden_reconfig_n !== 1'b0 :
                    live_role == 1 ? upgrade_reconfig_n !== 1'b0 : 1'b1;

  initial begin
    golden_held = 1'b1;
    upgrade_held = 1'b1;
  end

  function automatic logic [31:0] crc32(logic [31:0] crc, logic [7:0] value);
    crc ^= {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  task automatic half_clock();
    #(CLOCK_NS / 2.0);
  endtask

  task automatic transfer(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int i = 7; i >= 0; i--) begin
      own_mosi = out_byte[i];
      half_clock();
      own_sck = 1'b1;
      in_byte[i] = flash_miso;
      half_clock();
      own_sck = 1'b0;
    end
  endtask

  // reads and checks the image at base, false when it fails
  task automatic read_image(input int base, output bit valid, output int role, output int next);
    logic [7:0] header [16];
    logic [7:0] value;
    logic [31:0] crc = 32'hFFFFFFFF;
    int length;

    valid = 1'b0;
    role = -1;
    next = 0;
    own_cs_n = 1'b0;
    half_clock();
    transfer(8'h03, value);
    transfer(8'(base >> 16), value);
    transfer(8'(base >> 8), value);
    transfer(8'(base), value);
    for (int i = 0; i < 16; i++)
      transfer(8'h00, header[i]);
    length = int'({header[8], header[9]});
    if ({header[0], header[1], header[2], header[3]} == MAGIC && header[4] <= 8'd1 &&
        length > 0 && length <= MAX_BODY) begin
      for (int i = 0; i < length && power === 1'b1; i++) begin
        transfer(8'h00, value);
        crc = crc32(crc, value);
      end
      if (~crc == {header[12], header[13], header[14], header[15]}) begin
        valid = 1'b1;
        role = int'(header[4]);
        next = int'({header[5], header[6], header[7]});
      end
    end
    half_clock();
    own_cs_n = 1'b1;
    half_clock();
    if (power !== 1'b1)
      valid = 1'b0;
  endtask

  task automatic hold_both();
    golden_held = 1'b1;
    upgrade_held = 1'b1;
    live_role = -1;
  endtask

  // loads the image at base, or the one at 0 when it fails
  task automatic configure(int base);
    bit valid;
    int role;
    int next;

    loading = 1'b1;
    #(START_NS);
    if (power !== 1'b1) begin
      loading = 1'b0;
      return;
    end
    read_image(base, valid, role, next);
    if (!valid && power === 1'b1) begin
      failed_checks++;
      if (!QUIET)
        $display("NOTE %0t fpga_config: image at %06h fails its check", $realtime, base);
      if (base != 0) begin
        fallbacks++;
        base = 0;
        read_image(0, valid, role, next);
        if (!valid)
          failed_checks++;
      end
    end
    loading = 1'b0;
    if (!valid || power !== 1'b1)
      return;

    loads++;
    live_role = role;
    live_address = base;
    next_address = next;
    @(posedge ref_clk);
    if (power !== 1'b1) begin
      hold_both();
      return;
    end
    golden_held = role != 0;
    upgrade_held = role != 1;
  endtask

  // Reconfiguration starts when PROGRAMN is released again, so the whole
  // pulse is seen and measured.
  real fell_at;

  initial forever begin
    hold_both();
    wait (power === 1'b1);
    configure(0);
    while (power === 1'b1) begin
      @(negedge programn or negedge power);
      if (power !== 1'b1)
        break;
      fell_at = $realtime;
      @(posedge programn or negedge power);
      if (power !== 1'b1)
        break;
      pulses++;
      pulse_ns = $realtime - fell_at;
      hold_both();
      configure(next_address);
    end
    live_address = -1;
  end
endmodule
