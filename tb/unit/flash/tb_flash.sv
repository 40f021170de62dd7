module tb_flash;
  timeunit 1ns;
  timeprecision 1ps;
  import pucch_pkg::*;
  import flash_image_pkg::*;

  localparam real ERASE_NS = 20000.0;
  localparam real PROGRAM_NS = 4000.0;

  // registers
  localparam logic [15:0] FLASH_STATUS = 16'h000;
  localparam logic [15:0] FLASH_ADDRESS = 16'h004;
  localparam logic [15:0] FLASH_COMMAND = 16'h008;
  localparam logic [15:0] FLASH_BUFFER = 16'h100;

  localparam logic [31:0] READ_PAGE = 32'd1;
  localparam logic [31:0] ERASE_SECTOR = 32'd2;
  localparam logic [31:0] PROGRAM_PAGE = 32'd3;
  localparam logic [31:0] OPEN_UPDATE = 32'd4;
  localparam logic [31:0] MARK_INSTALLED = 32'd5;
  localparam logic [31:0] CONFIRM = 32'd6;
  localparam logic [31:0] RECONFIGURE = 32'd7;

  // FLASH_STATUS fields
  localparam int INVALID = 2;
  localparam int FAILED_TRIAL = 3;
  localparam int ROLE = 4;
  localparam int BUSY = 5;
  localparam int OPEN = 6;
  localparam int REFUSED = 7;
  localparam int DONE = 8;

  localparam int NO_UPGRADE = 0;
  localparam int INSTALLED = 1;
  localparam int TRIAL_STARTED = 2;
  localparam int CONFIRMED = 3;

  localparam int GOLDEN = 0;
  localparam int UPGRADE = 1;
  localparam int RECORD = 32'hFF0000;
  localparam int SECTOR = 65536;
  localparam int PAGE = 256;

  // reconfig_n low time and the shortest SCK half period and chip select
  // high time at the pins, the same in both clock configurations
  localparam real PULSE_NS = 1280.0;
  localparam real SCK_HALF_NS = 40.0;
  localparam real GAP_NS = 160.0;

  int passed = 0;
  int failed = 0;
  string case_name = "";
  int case_passed = 0;
  int case_failed = 0;

  // closes the previous case with its own count
  function automatic void begin_case(string name);
    if (case_name != "")
      $display("%-40s %0d passed, %0d failed", case_name, passed - case_passed, failed - case_failed);
    case_name = name;
    case_passed = passed;
    case_failed = failed;
  endfunction

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s: %s", $realtime, case_name, message);
    end
  endfunction

  // clocks, dp_clk at 75 MHz to the nearest picosecond of its half period
  localparam real DP_NS = 13.334;
  logic dp_clk = 1'b0;

  initial begin
    #3.1;
    forever #(DP_NS / 2.0) dp_clk = !dp_clk;
  end

`ifdef SEPARATE_FLASH_CLOCK
  // The flash side runs on 25 MHz of its own. Three dp_clk periods are 2 ps
  // longer than one flash_clk period, so the phase between them drifts and
  // the handshake is taken across a real crossing.
  localparam real FLASH_NS = 40.0;
  localparam int SCK_HALF_CYCLES = 1;
  localparam int PULSE_CYCLES = 32;
  localparam int GAP_CYCLES = 4;
  logic flash_clk = 1'b0;

  initial forever #(FLASH_NS / 2.0) flash_clk = !flash_clk;
`else
  // the device: the flash side on dp_clk with the default parameters
  localparam real FLASH_NS = DP_NS;
  localparam int SCK_HALF_CYCLES = 3;
  localparam int PULSE_CYCLES = 96;
  localparam int GAP_CYCLES = 12;
  wire flash_clk = dp_clk;
`endif

  // the device build leaves the port's timing parameters at their defaults
`ifdef SEPARATE_FLASH_CLOCK
  `define FLASH_TIMING .SCK_HALF_CYCLES(SCK_HALF_CYCLES), .PULSE_CYCLES(PULSE_CYCLES), .GAP_CYCLES(GAP_CYCLES),
`else
  `define FLASH_TIMING
`endif

  function automatic int flash_cycles(real ns);
    return int'($ceil(ns / FLASH_NS));
  endfunction

  // board
  logic power = 1'b0;
  logic bus_sck, bus_cs_n, bus_mosi;
  tri1  bus_miso;
  logic flash_miso;
  logic golden_held, upgrade_held;

  spi_flash #(
    .ERASE_NS(ERASE_NS),
    .PROGRAM_NS(PROGRAM_NS)
  ) flash (
    .power,
    .sck(bus_sck),
    .cs_n(bus_cs_n),
    .mosi(bus_mosi),
    .miso(bus_miso)
  );

  assign #2.0 flash_miso = bus_miso;

  // images
  logic        held [2];
  logic        domain_reset [2];
  logic        flash_rst [2];
  logic        dp_rst [2];
  logic        reg_valid [2];
  logic        reg_ready [2];
  logic        reg_write [2];
  logic [15:0] reg_address [2];
  logic [31:0] reg_wdata [2];
  logic        reg_response_valid [2];
  logic [7:0]  reg_status [2];
  logic [31:0] reg_rdata [2];
  logic        cs_n [2];
  logic        mosi [2];
  logic        sck [2];
  logic        reconfig_n [2];

  assign held[GOLDEN] = golden_held;
  assign held[UPGRADE] = upgrade_held;

  for (genvar i = 0; i < 2; i++) begin : resets
    initial begin
      domain_reset[i] = 1'b0;
      reg_valid[i] = 1'b0;
      reg_write[i] = 1'b0;
      reg_address[i] = '0;
      reg_wdata[i] = '0;
    end

    assign flash_rst[i] = held[i] | domain_reset[i];

    logic [1:0] dp_rst_sync;
    always @(posedge dp_clk or posedge held[i])
      if (held[i])
        dp_rst_sync <= 2'b11;
      else
        dp_rst_sync <= {dp_rst_sync[0], 1'b0};
    assign dp_rst[i] = dp_rst_sync[1];
  end

  flash_port #(
    `FLASH_TIMING
    .IMAGE_ROLE(0)
  ) golden (
    .dp_clk,
    .dp_rst(dp_rst[GOLDEN]),
    .reg_valid(reg_valid[GOLDEN]),
    .reg_ready(reg_ready[GOLDEN]),
    .reg_write(reg_write[GOLDEN]),
    .reg_address(reg_address[GOLDEN]),
    .reg_wdata(reg_wdata[GOLDEN]),
    .reg_response_valid(reg_response_valid[GOLDEN]),
    .reg_status(reg_status[GOLDEN]),
    .reg_rdata(reg_rdata[GOLDEN]),
    .flash_clk,
    .flash_rst(flash_rst[GOLDEN]),
    .config_rst(held[GOLDEN]),
    .flash_cs_n(cs_n[GOLDEN]),
    .flash_mosi(mosi[GOLDEN]),
    .flash_miso,
    .reconfig_n(reconfig_n[GOLDEN])
  );

  flash_port #(
    `FLASH_TIMING
    .IMAGE_ROLE(1)
  ) upgrade (
    .dp_clk,
    .dp_rst(dp_rst[UPGRADE]),
    .reg_valid(reg_valid[UPGRADE]),
    .reg_ready(reg_ready[UPGRADE]),
    .reg_write(reg_write[UPGRADE]),
    .reg_address(reg_address[UPGRADE]),
    .reg_wdata(reg_wdata[UPGRADE]),
    .reg_response_valid(reg_response_valid[UPGRADE]),
    .reg_status(reg_status[UPGRADE]),
    .reg_rdata(reg_rdata[UPGRADE]),
    .flash_clk,
    .flash_rst(flash_rst[UPGRADE]),
    .config_rst(held[UPGRADE]),
    .flash_cs_n(cs_n[UPGRADE]),
    .flash_mosi(mosi[UPGRADE]),
    .flash_miso,
    .reconfig_n(reconfig_n[UPGRADE])
  );

  `undef FLASH_TIMING

  // MCLK has no port, so it is taken from the USRMCLK model
  assign sck[GOLDEN] = golden.u_mclk.mclk_pin;
  assign sck[UPGRADE] = upgrade.u_mclk.mclk_pin;

  // an image leaves configuration at an edge of its flash side clock
  fpga_config config_model (
    .power,
    .ref_clk(flash_clk),
    .golden_sck(sck[GOLDEN]),
    .golden_cs_n(cs_n[GOLDEN]),
    .golden_mosi(mosi[GOLDEN]),
    .golden_reconfig_n(reconfig_n[GOLDEN]),
    .upgrade_sck(sck[UPGRADE]),
    .upgrade_cs_n(cs_n[UPGRADE]),
    .upgrade_mosi(mosi[UPGRADE]),
    .upgrade_reconfig_n(reconfig_n[UPGRADE]),
    .flash_sck(bus_sck),
    .flash_cs_n(bus_cs_n),
    .flash_mosi(bus_mosi),
    .flash_miso,
    .golden_held,
    .upgrade_held
  );

  // SCK half period, chip select high time of each port, reconfig_n pulse
  int  pin_errors = 0;
  real sck_edge_at = 0.0;
  real deselected_at [2] = '{0.0, 0.0};
  real shortest_gap = 1.0e9;

  // A reset of the live port ends SCK's high phase at once, and with more
  // than one cycle per half period that phase is then short. Such an edge
  // is counted, not flagged.
  int  sck_cut = 0;

  always @(bus_sck) begin
    if (power && $realtime - sck_edge_at < SCK_HALF_NS - 0.01) begin
      if (!bus_sck && config_model.live_role >= 0 && flash_rst[config_model.live_role]) begin
        sck_cut++;
      end else begin
        pin_errors++;
        $display("ERROR %0t: SCK edge %0.1f ns after the last", $realtime, $realtime - sck_edge_at);
      end
    end
    sck_edge_at = $realtime;
  end

  for (genvar i = 0; i < 2; i++) begin : gaps
    always @(posedge cs_n[i])
      deselected_at[i] = $realtime;

    always @(negedge cs_n[i]) begin
      if ($realtime - deselected_at[i] < GAP_NS - 0.01) begin
        pin_errors++;
        $display("ERROR %0t: chip select of image %0d high for %0.1f ns", $realtime, i, $realtime - deselected_at[i]);
      end
      if ($realtime - deselected_at[i] < shortest_gap)
        shortest_gap = $realtime - deselected_at[i];
    end
  end

  always @(config_model.pulses)
    if (config_model.pulses > 0 && (config_model.pulse_ns < PULSE_NS - 1.0 || config_model.pulse_ns > PULSE_NS + 1.0)) begin
      pin_errors++;
      $display("ERROR %0t: reconfig_n low for %0.1f ns", $realtime, config_model.pulse_ns);
    end

  // one response per accepted request, never one unasked
  int          accepted [2] = '{0, 0};
  int          responses [2] = '{0, 0};
  logic [7:0]  response_status [2];
  logic [31:0] response_data [2];
  real         accepted_at [2];
  real         answered_at [2];
  int          bus_errors = 0;

  // counted once at the end, so that every access is not a check of its own
  function automatic void bus_error(string message);
    bus_errors++;
    $display("ERROR %0t %s: %s", $realtime, case_name, message);
  endfunction

  always @(posedge dp_clk)
    for (int i = 0; i < 2; i++) begin
      if (reg_valid[i] && reg_ready[i]) begin
        accepted[i]++;
        accepted_at[i] = $realtime;
      end
      if (reg_response_valid[i]) begin
        responses[i]++;
        answered_at[i] = $realtime;
        response_status[i] = reg_status[i];
        response_data[i] = reg_rdata[i];
        if (responses[i] > accepted[i])
          bus_error($sformatf("image %0d: response without a request", i));
      end
    end

  // register access

  // Requests are driven at the falling edge of dp_clk unless the caller has
  // placed them itself, which the first-cycle checks after a reset need. The
  // counters above are read 1 ns after each rising edge.
  task automatic access(int role, logic write, logic [15:0] address, logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value, input bit aligned = 1'b0);
    string kind = write ? "write" : "read";
    int cycles = 0;
    int taken = accepted[role];
    int answered = responses[role];
    if (!aligned)
      @(negedge dp_clk);
    reg_valid[role] = 1'b1;
    reg_write[role] = write;
    reg_address[role] = address;
    reg_wdata[role] = data;
    do begin
      @(posedge dp_clk);
      #1;
      cycles++;
    end while (accepted[role] == taken && cycles < 5000 && !held[role]);
    reg_valid[role] = 1'b0;
    cycles = 0;
    while (responses[role] == answered && cycles < 5000 && !held[role]) begin
      @(posedge dp_clk);
      #1;
      cycles++;
    end
    status = 8'hFF;
    value = 32'hDEAD_BEEF;
    if (held[role]) begin
      $display("NOTE %0t %s: image %0d left live during an access", $realtime, case_name, role);
    end else begin
      if (accepted[role] != taken + 1)
        bus_error($sformatf("request %03h not taken", address));
      else if (responses[role] != answered + 1)
        bus_error($sformatf("no response to the %s of %03h", kind, address));
      else if (reg_response_valid[role])
        bus_error($sformatf("response to %03h longer than one cycle", address));
      if (responses[role] == answered + 1) begin
        status = response_status[role];
        value = response_data[role];
      end
    end
  endtask

  int live = GOLDEN;

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(live, 1'b0, address, 32'd0, status, value);
    check(status == STATUS_OK, $sformatf("read %03h status %0d", address, status));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [7:0] expected, string what);
    logic [7:0] status;
    logic [31:0] value;
    access(live, 1'b1, address, data, status, value);
    check(status == expected, $sformatf("%s: write %03h status %0d, expected %0d", what, address, status, expected));
  endtask

  task automatic read_status(output logic [31:0] word);
    read_register(FLASH_STATUS, word);
  endtask

  task automatic wait_idle(real limit_ns, output logic [31:0] word);
    real start = $realtime;
    read_status(word);
    while (word[BUSY] && $realtime - start < limit_ns) begin
      repeat (20) @(posedge dp_clk);
      read_status(word);
    end
    check(!word[BUSY], $sformatf("busy for more than %0.0f us", limit_ns / 1000.0));
  endtask

  task automatic set_address(int address);
    write_register(FLASH_ADDRESS, 32'(address), STATUS_OK, "FLASH_ADDRESS");
  endtask

  // runs a command to the end, or checks that it is refused
  task automatic command(logic [31:0] code, logic [7:0] expected, string what);
    logic [31:0] word;
    write_register(FLASH_COMMAND, code, expected, what);
    if (expected == STATUS_OK) begin
      wait_idle(2.0e6, word);
      check(!word[REFUSED], $sformatf("%s: FLASH_STATUS[7] set after an accepted command", what));
    end else begin
      read_status(word);
      check(word[REFUSED], $sformatf("%s: FLASH_STATUS[7] clear after a refused command", what));
    end
  endtask

  task automatic write_buffer(bytes_t data);
    for (int n = 0; n < 64; n++) begin
      logic [31:0] word = '1;
      for (int i = 0; i < 4; i++)
        if (4 * n + i < data.size())
          word[8*i +: 8] = data[4*n+i];
      write_register(FLASH_BUFFER + 16'(4 * n), word, STATUS_OK, "FLASH_BUFFER");
    end
  endtask

  task automatic read_buffer(output bytes_t data);
    logic [31:0] word;
    data = {};
    for (int n = 0; n < 64; n++) begin
      read_register(FLASH_BUFFER + 16'(4 * n), word);
      for (int i = 0; i < 4; i++)
        data.push_back(word[8*i +: 8]);
    end
  endtask

  task automatic erase_sector(int address);
    set_address(address);
    command(ERASE_SECTOR, STATUS_OK, $sformatf("erase %06h", address));
  endtask

  task automatic program_page(int address, bytes_t data);
    write_buffer(data);
    set_address(address);
    command(PROGRAM_PAGE, STATUS_OK, $sformatf("program %06h", address));
  endtask

  function automatic bytes_t slice(bytes_t data, int first, int count);
    bytes_t part = {};
    for (int i = first; i < first + count && i < data.size(); i++)
      part.push_back(data[i]);
    return part;
  endfunction

  task automatic program_image(int base, bytes_t image);
    for (int offset = 0; offset < image.size(); offset += PAGE)
      program_page(base + offset, slice(image, offset, PAGE));
  endtask

  // flash contents through the model

  function automatic bytes_t flash_bytes(int address, int count);
    bytes_t data = {};
    for (int i = 0; i < count; i++)
      data.push_back(flash.peek(address + i));
    return data;
  endfunction

  function automatic logic [31:0] record_word();
    return {flash.peek(RECORD), flash.peek(RECORD + 1), flash.peek(RECORD + 2), flash.peek(RECORD + 3)};
  endfunction

  function automatic void place(int base, bytes_t image);
    foreach (image[i])
      flash.poke(base + i, image[i]);
  endfunction

  function automatic void set_record(logic [31:0] word);
    for (int i = 0; i < 4; i++)
      flash.poke(RECORD + i, word[31-8*i -: 8]);
  endfunction

  function automatic logic [31:0] region_sum(int address, int count);
    logic [31:0] sum = 32'h1234_5678;
    for (int i = 0; i < count; i++)
      sum = (sum << 5 | sum >> 27) ^ 32'(flash.peek(address + i)) ^ 32'(i);
    return sum;
  endfunction

  function automatic bit same_bytes(bytes_t a, bytes_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit erased(int address, int count);
    for (int i = 0; i < count; i++)
      if (flash.peek(address + i) != 8'hFF)
        return 1'b0;
    return 1'b1;
  endfunction

  // power and configuration

  bytes_t golden_image;
  bytes_t upgrade_image;
  real    released_at [2];
  real    pulsed_at = 0.0;

  always @(negedge held[GOLDEN]) released_at[GOLDEN] = $realtime;
  always @(negedge held[UPGRADE]) released_at[UPGRADE] = $realtime;
  always @(negedge reconfig_n[GOLDEN]) if (!held[GOLDEN]) pulsed_at = $realtime;
  always @(negedge reconfig_n[UPGRADE]) if (!held[UPGRADE]) pulsed_at = $realtime;

  task automatic wait_loaded(int role, real limit_ns);
    real start = $realtime;
    while (!(config_model.live_role == role && !held[role] && !dp_rst[role]) && $realtime - start < limit_ns)
      #200;
    check(config_model.live_role == role && !held[role],
          $sformatf("image %0d not live after %0.0f us (live %0d)", role, limit_ns / 1000.0, config_model.live_role));
    live = config_model.live_role < 0 ? role : config_model.live_role;
  endtask

  // Waits for the decision of the live image, taking REFUSED while it leaves
  // reset. After a DOMAIN_RESET only the end of the record read is awaited.
  task automatic wait_decision(real limit_ns, output logic [31:0] word, input bit need_done = 1'b1);
    logic [7:0] status;
    real start = $realtime;
    word = '0;
    do begin
      repeat (20) @(posedge dp_clk);
      access(live, 1'b0, FLASH_STATUS, 32'd0, status, word);
      check(status == STATUS_OK || status == STATUS_REFUSED,
            $sformatf("FLASH_STATUS after a reset status %0d", status));
    end while (!(status == STATUS_OK && (word[DONE] || !need_done) && !word[BUSY]) && !held[live] &&
               $realtime - start < limit_ns);
    check(status == STATUS_OK && (word[DONE] || !need_done) && !word[BUSY],
          $sformatf("no boot decision within %0.0f us, FLASH_STATUS %03h", limit_ns / 1000.0, word));
  endtask

  task automatic power_off();
    power = 1'b0;
    #5000;
  endtask

  task automatic power_on();
    power = 1'b1;
  endtask

  // the live image must stay in control for a while
  task automatic expect_stays(int role, real hold_ns);
    int pulses = config_model.pulses;
    int loads = config_model.loads;
    #(hold_ns);
    check(config_model.pulses == pulses && config_model.loads == loads && config_model.live_role == role,
          $sformatf("image %0d did not stay in control (pulses %0d, loads %0d, live %0d)", role,
                    config_model.pulses - pulses, config_model.loads - loads, config_model.live_role));
  endtask

  task automatic fresh_flash();
    power_off();
    flash.erase_all();
    place(GOLDEN_BASE, golden_image);
  endtask

  task automatic check_flash_errors(int count_before);
    check(flash.errors == count_before, $sformatf("%0d flash protocol errors", flash.errors - count_before));
  endtask

  // golden at power-up: boots, returns its status
  task automatic boot_golden(output logic [31:0] word);
    power_on();
    wait_loaded(GOLDEN, 2.0e6);
    wait_decision(2.0e6, word);
    check(word[ROLE] == 1'b0, "golden reports role 1");
  endtask

  // OPEN UPDATE, the sectors the image needs (or the whole region), pages, MARK INSTALLED
  task automatic install(bytes_t image, bit whole_region);
    logic [31:0] word;
    int sectors = whole_region ? 64 : (image.size() + SECTOR - 1) / SECTOR;
    command(OPEN_UPDATE, STATUS_OK, "OPEN UPDATE");
    read_status(word);
    check(word[OPEN], "update not open after OPEN UPDATE");
    check(record_word() == 32'hFFFFFFFF && erased(RECORD, SECTOR), "boot-record sector not erased by OPEN UPDATE");
    for (int s = 0; s < sectors; s++)
      erase_sector(UPGRADE_BASE + s * SECTOR);
    check(erased(UPGRADE_BASE, sectors * SECTOR), "upgrade sectors not erased");
    program_image(UPGRADE_BASE, image);
    check(same_bytes(flash_bytes(UPGRADE_BASE, image.size()), image), "upgrade image differs in the flash");
    command(MARK_INSTALLED, STATUS_OK, "MARK INSTALLED");
    read_status(word);
    check(!word[OPEN], "update open after MARK INSTALLED");
    check(record_word() == 32'h7F505543, $sformatf("record %08h after MARK INSTALLED", record_word()));
  endtask

  // cases

  task automatic case_install_confirm();
    logic [31:0] word;
    bytes_t page = {};
    int programs;
    int loads;
    int errors = flash.errors;
    begin_case("install and confirm");

    fresh_flash();
    boot_golden(word);
    check(word[1:0] == NO_UPGRADE && !word[INVALID] && !word[FAILED_TRIAL] && !word[OPEN] && !word[REFUSED],
          $sformatf("golden status %03h with no upgrade", word));
    expect_stays(GOLDEN, 50000.0);

    install(upgrade_image, 1'b1);

    // read back through the port
    set_address(UPGRADE_BASE + 16'h0100 + 32'h17);
    command(READ_PAGE, STATUS_OK, "READ PAGE");
    read_buffer(page);
    check(same_bytes(page, slice(upgrade_image, PAGE, PAGE)), "READ PAGE of the second upgrade page");

    // power cycle: trial
    power_off();
    programs = flash.programs;
    power_on();
    wait_loaded(GOLDEN, 2.0e6);
    wait_loaded(UPGRADE, 3.0e6);
    check(record_word() == 32'h3F505543, $sformatf("record %08h after the trial start", record_word()));
    check(flash.programs == programs + 1, $sformatf("%0d programs for the trial start", flash.programs - programs));
    check(config_model.pulse_ns > PULSE_NS - 1.0 && config_model.pulse_ns < PULSE_NS + 1.0,
          $sformatf("reconfig_n low for %0.1f ns", config_model.pulse_ns));
    check(config_model.live_address == UPGRADE_BASE, "upgrade loaded from the wrong address");
    wait_decision(1.0e6, word);
    check(word[ROLE] && word[1:0] == TRIAL_STARTED && !word[INVALID] && !word[FAILED_TRIAL],
          $sformatf("upgrade status %03h in its trial", word));
    expect_stays(UPGRADE, 50000.0);

    // host confirms
    command(CONFIRM, STATUS_OK, "CONFIRM");
    check(record_word() == 32'h1F505543, $sformatf("record %08h after CONFIRM", record_word()));

    // power cycle: golden loads the upgrade at once
    power_off();
    programs = flash.programs;
    power_on();
    wait_loaded(GOLDEN, 2.0e6);
    wait_loaded(UPGRADE, 3.0e6);
    check(pulsed_at - released_at[GOLDEN] < 50000.0,
          $sformatf("golden pulsed %0.1f us after its release", (pulsed_at - released_at[GOLDEN]) / 1000.0));
    check(flash.programs == programs && record_word() == 32'h1F505543, "flash written on a confirmed boot");
    check(config_model.pulse_ns > PULSE_NS - 1.0 && config_model.pulse_ns < PULSE_NS + 1.0,
          $sformatf("reconfig_n low for %0.1f ns", config_model.pulse_ns));
    wait_decision(1.0e6, word);
    check(word[ROLE] && word[1:0] == CONFIRMED && !word[INVALID], $sformatf("upgrade status %03h confirmed", word));
    expect_stays(UPGRADE, 50000.0);

    // RECONFIGURE in the upgrade loads the golden, which decides again
    loads = config_model.loads;
    write_register(FLASH_COMMAND, RECONFIGURE, STATUS_OK, "RECONFIGURE in the upgrade");
    wait_loaded(GOLDEN, 2.0e6);
    wait_loaded(UPGRADE, 3.0e6);
    check(config_model.loads == loads + 2, $sformatf("%0d loads after RECONFIGURE", config_model.loads - loads));
    wait_decision(1.0e6, word);
    check(word[1:0] == CONFIRMED, $sformatf("upgrade status %03h after RECONFIGURE", word));
    check_flash_errors(errors);
  endtask

  task automatic case_unconfirmed();
    logic [31:0] word;
    bytes_t broken = {};
    int fallbacks;
    int errors = flash.errors;
    begin_case("unconfirmed upgrade");

    fresh_flash();
    boot_golden(word);
    install(upgrade_image, 1'b0);
    power_off();
    power_on();
    wait_loaded(GOLDEN, 2.0e6);
    wait_loaded(UPGRADE, 3.0e6);
    wait_decision(1.0e6, word);
    check(word[1:0] == TRIAL_STARTED, $sformatf("upgrade status %03h", word));

    // no CONFIRM, power cycle twice
    repeat (2) begin
      power_off();
      boot_golden(word);
      check(word[1:0] == TRIAL_STARTED && word[FAILED_TRIAL] && !word[INVALID],
            $sformatf("golden status %03h after an unconfirmed trial", word));
      expect_stays(GOLDEN, 100000.0);
      check(record_word() == 32'h3F505543, $sformatf("record %08h after an unconfirmed trial", record_word()));
    end
    command(CONFIRM, STATUS_REFUSED, "CONFIRM in the golden role in trial");
    check(record_word() == 32'h3F505543, "record changed by CONFIRM in the golden role");
    check_flash_errors(errors);

    // an image that fails its check falls back to the golden, which reports the trial
    begin_case("upgrade failing its check");
    errors = flash.errors;
    fresh_flash();
    boot_golden(word);
    broken = upgrade_image;
    broken[HEADER + 200] = broken[HEADER + 200] ^ 8'h01;
    install(broken, 1'b0);
    fallbacks = config_model.fallbacks;
    power_off();
    power_on();
    wait_loaded(GOLDEN, 2.0e6);
    for (int t = 0; t < 300 && config_model.fallbacks == fallbacks; t++)
      #10000;
    check(config_model.fallbacks == fallbacks + 1, "no fallback from the broken upgrade");
    wait_loaded(GOLDEN, 2.0e6);
    wait_decision(1.0e6, word);
    check(word[1:0] == TRIAL_STARTED && word[FAILED_TRIAL], $sformatf("golden status %03h after the fallback", word));
    expect_stays(GOLDEN, 100000.0);
    power_off();
    boot_golden(word);
    check(word[1:0] == TRIAL_STARTED && word[FAILED_TRIAL], $sformatf("golden status %03h after a power cycle", word));
    expect_stays(GOLDEN, 100000.0);
    check_flash_errors(errors);
  endtask

  // power is lost at one step of an update, which must never be tried
  task automatic interrupted_update(int step, string what);
    logic [31:0] word;
    bytes_t old_image = make_image(1, GOLDEN_BASE, 900, 7);
    int loads;
    real start;
    begin_case({"update interrupted ", what});

    // an earlier upgrade that failed its trial is in place
    fresh_flash();
    place(UPGRADE_BASE, old_image);
    set_record(32'h3F505543);
    boot_golden(word);
    check(word[FAILED_TRIAL], "earlier trial not reported");

    command(OPEN_UPDATE, STATUS_OK, "OPEN UPDATE");
    if (step >= 1) begin
      set_address(UPGRADE_BASE);
      write_register(FLASH_COMMAND, ERASE_SECTOR, STATUS_OK, "ERASE SECTOR");
      if (step == 1) begin
        start = $realtime;
        while (!flash.busy && $realtime - start < 100000.0)
          #100;
        check(flash.busy, "erase never started in the flash");
        #(ERASE_NS / 2.0);
      end else begin
        wait_idle(1.0e6, word);
      end
    end
    if (step >= 2) begin
      program_page(UPGRADE_BASE, slice(upgrade_image, 0, PAGE));
      write_buffer(slice(upgrade_image, PAGE, PAGE));
      set_address(UPGRADE_BASE + PAGE);
      write_register(FLASH_COMMAND, PROGRAM_PAGE, STATUS_OK, "PROGRAM PAGE");
      if (step == 2) begin
        start = $realtime;
        while (!flash.busy && $realtime - start < 1.0e6)
          #100;
        check(flash.busy, "program never started in the flash");
        #(PROGRAM_NS / 2.0);
      end else begin
        wait_idle(1.0e6, word);
        program_image(UPGRADE_BASE + 2 * PAGE, slice(upgrade_image, 2 * PAGE, upgrade_image.size()));
      end
    end

    loads = config_model.loads;
    power_off();
    check(record_word() != 32'h7F505543, "record installed by an interrupted update");
    boot_golden(word);
    check(word[1:0] == NO_UPGRADE && !word[FAILED_TRIAL] && !word[OPEN],
          $sformatf("golden status %03h after the interruption", word));
    expect_stays(GOLDEN, 100000.0);
    check(config_model.loads == loads + 1 && config_model.live_address == GOLDEN_BASE,
          "upgrade region loaded after an interrupted update");
  endtask

  task automatic case_interrupted();
    int errors = flash.errors;
    interrupted_update(0, "after open");
    interrupted_update(1, "mid-erase");
    interrupted_update(2, "mid-program");
    interrupted_update(3, "before mark installed");
    check_flash_errors(errors);
  endtask

  task automatic case_forbidden();
    logic [31:0] word;
    int errors = flash.errors;
    int erases;
    int programs;
    int targets [$] = '{32'h000000, 32'h000100, 32'h200000, 32'h3F0000, 32'h3FFF00, 32'hFF0000, 32'hFF0100,
                        32'hFFFF00, 32'h800000, 32'h800100, 32'hA00000, 32'hFE0000, 32'hFEFF00};
    logic [31:0] sums [$] = {};
    bytes_t zeros = {};
    begin_case("writes outside the upgrade region");

    fresh_flash();
    set_record(32'h3F505543);
    for (int i = 32'h800000; i < 32'h800000 + 2 * PAGE; i++)
      flash.poke(i, 8'(i * 7));
    flash.poke(UPGRADE_BASE, 8'h00);
    boot_golden(word);

    // the update must be open
    set_address(UPGRADE_BASE);
    command(ERASE_SECTOR, STATUS_REFUSED, "ERASE SECTOR with the update closed");
    command(PROGRAM_PAGE, STATUS_REFUSED, "PROGRAM PAGE with the update closed");
    command(MARK_INSTALLED, STATUS_REFUSED, "MARK INSTALLED with the update closed");
    check(record_word() == 32'h3F505543 && flash.peek(UPGRADE_BASE) == 8'h00, "flash changed by refused commands");

    // The boot sector is erased by OPEN UPDATE, so a pattern is put behind
    // the record afterwards to make an erase of it visible.
    command(OPEN_UPDATE, STATUS_OK, "OPEN UPDATE");
    for (int i = RECORD + PAGE; i < RECORD + 2 * PAGE; i++)
      flash.poke(i, 8'(i));
    foreach (targets[i])
      sums.push_back(region_sum(targets[i] & 32'hFF0000, SECTOR));
    for (int i = 0; i < PAGE; i++)
      zeros.push_back(8'h00);
    write_buffer(zeros);
    erases = flash.erases;
    programs = flash.programs;
    foreach (targets[i]) begin
      set_address(targets[i]);
      command(PROGRAM_PAGE, STATUS_REFUSED, $sformatf("PROGRAM PAGE at %06h", targets[i]));
      command(ERASE_SECTOR, STATUS_REFUSED, $sformatf("ERASE SECTOR at %06h", targets[i]));
    end
    check(flash.erases == erases && flash.programs == programs,
          $sformatf("%0d erases and %0d programs reached the flash", flash.erases - erases, flash.programs - programs));
    foreach (targets[i])
      check(region_sum(targets[i] & 32'hFF0000, SECTOR) == sums[i],
            $sformatf("sector of %06h changed", targets[i]));

    // the edges of the region are allowed, and clear FLASH_STATUS[7]
    set_address(32'h7F0000);
    command(ERASE_SECTOR, STATUS_OK, "ERASE SECTOR at 7F0000");
    set_address(32'h7FFF00);
    command(PROGRAM_PAGE, STATUS_OK, "PROGRAM PAGE at 7FFF00");
    check(same_bytes(flash_bytes(32'h7FFF00, PAGE), zeros), "last upgrade page not programmed");
    set_address(UPGRADE_BASE);
    command(ERASE_SECTOR, STATUS_OK, "ERASE SECTOR at 400000");
    command(PROGRAM_PAGE, STATUS_OK, "PROGRAM PAGE at 400000");
    check(same_bytes(flash_bytes(UPGRADE_BASE, PAGE), zeros), "first upgrade page not programmed");
    foreach (targets[i])
      check(region_sum(targets[i] & 32'hFF0000, SECTOR) == sums[i],
            $sformatf("sector of %06h changed", targets[i]));
    check_flash_errors(errors);
  endtask

  // a reset of the flash port while the flash is busy with an erase or a program
  task automatic reset_flash_port(int cycles);
    @(posedge flash_clk);
    domain_reset[live] <= 1'b1;
    repeat (cycles) @(posedge flash_clk);
    domain_reset[live] <= 1'b0;
  endtask

  // the register side learns of the release through a synchronizer
  task automatic reset_and_settle(int cycles);
    reset_flash_port(cycles);
    #2000;
  endtask

  task automatic refused_in_reset(string what);
    logic [7:0] status;
    logic [31:0] value;
    access(live, 1'b0, FLASH_STATUS, 32'd0, status, value);
    check(status == STATUS_REFUSED, $sformatf("%s: FLASH_STATUS read in reset status %0d", what, status));
    access(live, 1'b1, FLASH_ADDRESS, 32'h00ABCDEF, status, value);
    check(status == STATUS_REFUSED, $sformatf("%s: FLASH_ADDRESS write in reset status %0d", what, status));
  endtask

  task automatic reset_during(string what, logic [31:0] code, int address);
    logic [31:0] word;
    int errors = flash.errors;
    real start;
    bit was_busy;
    int aborted;
    logic [31:0] value;
    begin_case({"flash_rst during ", what});

    set_address(address);
    write_register(FLASH_COMMAND, code, STATUS_OK, what);
    start = $realtime;
    while (!flash.busy && $realtime - start < 1.0e6)
      #100;
    check(flash.busy, $sformatf("%s never started in the flash", what));
    #(code == ERASE_SECTOR ? ERASE_NS / 4.0 : PROGRAM_NS / 4.0);

    // the reset cuts a status read three bits into its first byte
    @(negedge cs_n[live]);
    repeat (3) @(posedge sck[live]);
    was_busy = flash.busy;
    aborted = flash.aborted;
    fork
      reset_and_settle(flash_cycles(8000.0));
      begin
        repeat (flash_cycles(1200.0)) @(posedge flash_clk);
        refused_in_reset(what);
      end
    join
    check(was_busy, "flash finished before the reset");
    check(flash.aborted == aborted + 1, "the reset did not cut a transfer inside a byte");
    wait_decision(1.0e6, word, 1'b0);
    check(!word[OPEN], "update still open after the reset");
    check(word[1:0] == NO_UPGRADE, $sformatf("status %03h after the reset", word));
    read_register(FLASH_ADDRESS, value);
    check(value[23:0] == 24'd0, $sformatf("FLASH_ADDRESS %06h after the reset", value[23:0]));
    check(!flash.busy, "flash busy after the port is idle");
    check_flash_errors(errors);
    set_address(address);
    command(code, STATUS_REFUSED, $sformatf("%s after the reset closed the update", what));
    expect_stays(GOLDEN, 20000.0);
  endtask

  task automatic case_reset();
    logic [31:0] word;
    logic [31:0] value;
    logic [7:0] status;
    bytes_t data = {};

    fresh_flash();
    for (int i = 0; i < 2 * SECTOR; i++)
      flash.poke(32'h410000 + i, 8'(i ^ (i >> 8)));
    boot_golden(word);
    command(OPEN_UPDATE, STATUS_OK, "OPEN UPDATE");
    reset_during("sector erase", ERASE_SECTOR, 32'h410000);
    check(erased(32'h410000, SECTOR), "erase not finished by the flash");

    command(OPEN_UPDATE, STATUS_OK, "OPEN UPDATE");
    erase_sector(32'h420000);
    for (int i = 0; i < PAGE; i++)
      data.push_back(8'(i * 13 + 5));
    write_buffer(data);
    reset_during("page program", PROGRAM_PAGE, 32'h420300);
    check(same_bytes(flash_bytes(32'h420300, PAGE), data), "program not finished by the flash");

    // requests in the first dp_clk cycles after a reset
    begin_case("access after flash_rst");
    for (int k = 0; k < 12; k++) begin
      logic [31:0] written = 32'h00100000 + 32'(k);
      set_address(32'h00ABCDEF);
      fork
        reset_flash_port(16);
        begin
          @(negedge domain_reset[live]);
          repeat (k / 2) @(posedge dp_clk);
          if (k % 2 == 1)
            access(live, 1'b0, FLASH_STATUS, 32'd0, status, value, 1'b1);
          else
            access(live, 1'b1, FLASH_ADDRESS, written, status, value, 1'b1);
        end
      join
      check(status == STATUS_OK || status == STATUS_REFUSED,
            $sformatf("access %0d dp_clk cycles after the reset status %0d", k / 2, status));
      if (k % 2 == 1 && status == STATUS_OK)
        check(value[ROLE] == 1'b0 && !value[OPEN], $sformatf("FLASH_STATUS %03h right after the reset", value));
      #2000;
      read_register(FLASH_ADDRESS, value);
      if (k % 2 == 0)
        check(value[23:0] == (status == STATUS_OK ? written[23:0] : 24'd0),
              $sformatf("FLASH_ADDRESS %06h after a write %0d cycles after the reset with status %0d",
                        value[23:0], k / 2, status));
      else
        check(value[23:0] == 24'd0, $sformatf("FLASH_ADDRESS %06h after the reset", value[23:0]));
      wait_idle(1.0e6, word);
    end

    // a late request must be taken
    set_address(32'h00ABCDEF);
    reset_flash_port(16);
    #1000;
    access(live, 1'b1, FLASH_ADDRESS, 32'h00400000, status, value);
    check(status == STATUS_OK, $sformatf("write 1 us after the reset status %0d", status));
    read_register(FLASH_ADDRESS, value);
    check(value[23:0] == 24'h400000, $sformatf("FLASH_ADDRESS %06h", value[23:0]));
    expect_stays(GOLDEN, 20000.0);
  endtask

  // a DOMAIN_RESET re-reads the record but never acts on it
  task automatic case_domain_reset();
    logic [31:0] word;
    logic [31:0] records [$] = '{32'h7F505543, 32'h1F505543, 32'h3F505543};
    int states [$] = '{INSTALLED, CONFIRMED, TRIAL_STARTED};
    int errors = flash.errors;
    int programs;
    begin_case("DOMAIN_RESET of the golden");

    fresh_flash();
    place(UPGRADE_BASE, upgrade_image);
    boot_golden(word);
    foreach (records[i]) begin
      set_record(records[i]);
      programs = flash.programs;
      reset_and_settle(16);
      wait_decision(1.0e6, word, 1'b0);
      check(word[1:0] == states[i] && !word[INVALID] && !word[ROLE],
            $sformatf("status %03h after a reset with record %08h", word, records[i]));
      expect_stays(GOLDEN, 50000.0);
      check(flash.programs == programs && record_word() == records[i],
            $sformatf("record %08h written after a reset", records[i]));
    end
    check_flash_errors(errors);
  endtask

  task automatic case_busy();
    logic [31:0] word;
    logic [31:0] value;
    logic [7:0] status;
    bytes_t page = {};
    int errors = flash.errors;
    begin_case("busy");

    // the power-up decision counts as busy
    fresh_flash();
    power_on();
    wait_loaded(GOLDEN, 2.0e6);
    for (int tries = 0; tries < 100; tries++) begin
      access(live, 1'b0, FLASH_STATUS, 32'd0, status, word);
      if (status != STATUS_REFUSED)
        break;
    end
    check(status == STATUS_OK && word[BUSY] && !word[DONE], $sformatf("first FLASH_STATUS %03h", word));
    write_register(FLASH_COMMAND, READ_PAGE, STATUS_REFUSED, "READ PAGE during the power-up decision");
    wait_decision(1.0e6, word);
    check(word[REFUSED], "FLASH_STATUS[7] clear after a refusal");

    // every code while a page is read
    set_address(GOLDEN_BASE);
    write_register(FLASH_COMMAND, READ_PAGE, STATUS_OK, "READ PAGE");
    read_status(word);
    check(word[BUSY], "not busy after READ PAGE");
    for (int code = 0; code < 16; code++)
      write_register(FLASH_COMMAND, 32'(code), STATUS_REFUSED, $sformatf("command %0d while busy", code));
    access(live, 1'b1, FLASH_BUFFER + 16'h14, 32'h5555AAAA, status, value);
    check(status == STATUS_REFUSED, $sformatf("buffer write while busy status %0d", status));
    access(live, 1'b0, FLASH_BUFFER + 16'h18, 32'd0, status, value);
    check(status == STATUS_REFUSED, $sformatf("buffer read while busy status %0d", status));
    read_status(word);
    check(word[BUSY] && word[REFUSED], $sformatf("FLASH_STATUS %03h during READ PAGE", word));
    wait_idle(1.0e6, word);
    check(word[REFUSED], "FLASH_STATUS[7] cleared by the end of the command");
    read_buffer(page);
    check(same_bytes(page, slice(golden_image, 0, PAGE)), "buffer after READ PAGE with refused accesses");

    // every code while a sector is erased
    command(OPEN_UPDATE, STATUS_OK, "OPEN UPDATE");
    set_address(UPGRADE_BASE);
    write_register(FLASH_COMMAND, ERASE_SECTOR, STATUS_OK, "ERASE SECTOR");
    for (int code = 1; code < 8; code++)
      write_register(FLASH_COMMAND, 32'(code), STATUS_REFUSED, $sformatf("command %0d during an erase", code));
    access(live, 1'b1, FLASH_BUFFER, 32'h12345678, status, value);
    check(status == STATUS_REFUSED, $sformatf("buffer write during an erase status %0d", status));
    wait_idle(1.0e6, word);
    read_status(word);
    check(word[OPEN], "update closed by refused commands");

    // unlisted codes
    for (int code = 8; code < 16; code++)
      command(32'(code), STATUS_REFUSED, $sformatf("command %0d", code));
    command(32'd0, STATUS_REFUSED, "command 0");
    check_flash_errors(errors);

    // CONFIRM in the golden role
    begin_case("CONFIRM");
    errors = flash.errors;
    command(CONFIRM, STATUS_REFUSED, "CONFIRM in the golden role with the update open");
    command(MARK_INSTALLED, STATUS_OK, "MARK INSTALLED");
    command(CONFIRM, STATUS_REFUSED, "CONFIRM in the golden role, installed");
    check(record_word() == 32'h7F505543, "record changed by a refused CONFIRM");

    // the upgrade with the record installed, reached by RECONFIGURE
    place(UPGRADE_BASE, upgrade_image);
    write_register(FLASH_COMMAND, RECONFIGURE, STATUS_OK, "RECONFIGURE");
    wait_loaded(UPGRADE, 2.0e6);
    wait_decision(1.0e6, word);
    check(word[ROLE] && word[1:0] == INSTALLED, $sformatf("upgrade status %03h with the record installed", word));
    expect_stays(UPGRADE, 50000.0);
    command(CONFIRM, STATUS_REFUSED, "CONFIRM with the record installed");
    check(record_word() == 32'h7F505543, "record changed by CONFIRM while installed");

    // no upgrade, invalid, confirmed
    set_record(32'hFFFFFFFF);
    reset_and_settle(16);
    wait_decision(1.0e6, word, 1'b0);
    check(word[1:0] == NO_UPGRADE && !word[INVALID], $sformatf("upgrade status %03h with no upgrade", word));
    command(CONFIRM, STATUS_REFUSED, "CONFIRM with no upgrade");
    check(record_word() == 32'hFFFFFFFF, "record changed by CONFIRM with no upgrade");

    set_record(32'h3F505544);
    reset_and_settle(16);
    wait_decision(1.0e6, word, 1'b0);
    check(word[INVALID], $sformatf("upgrade status %03h with a bad magic", word));
    command(CONFIRM, STATUS_REFUSED, "CONFIRM with a bad magic");
    check(record_word() == 32'h3F505544, "record changed by CONFIRM with a bad magic");

    set_record(32'h1F505543);
    reset_and_settle(16);
    wait_decision(1.0e6, word, 1'b0);
    check(word[1:0] == CONFIRMED, $sformatf("upgrade status %03h confirmed", word));
    command(CONFIRM, STATUS_REFUSED, "CONFIRM when confirmed");

    set_record(32'h3F505543);
    reset_and_settle(16);
    wait_decision(1.0e6, word, 1'b0);
    check(word[1:0] == TRIAL_STARTED, $sformatf("upgrade status %03h in trial", word));
    command(CONFIRM, STATUS_OK, "CONFIRM in trial");
    check(record_word() == 32'h1F505543, $sformatf("record %08h after CONFIRM", record_word()));
    check_flash_errors(errors);
  endtask

  task automatic case_registers();
    logic [31:0] word;
    logic [31:0] value;
    logic [7:0] status;
    bytes_t data = {};
    bytes_t back = {};
    logic [15:0] unlisted [$] = '{16'h00C, 16'h010, 16'h0FC, 16'h200, 16'h204, 16'h400, 16'h1000, 16'hFFFC,
                                  16'h002, 16'h006};
    begin_case("register bus");

    fresh_flash();
    boot_golden(word);

    // every register in reset
    fork
      reset_and_settle(flash_cycles(12000.0));
      begin
        repeat (flash_cycles(400.0)) @(posedge flash_clk);
        access(live, 1'b0, FLASH_STATUS, 32'd0, status, value);
        check(status == STATUS_REFUSED, $sformatf("FLASH_STATUS in reset status %0d", status));
        access(live, 1'b0, FLASH_ADDRESS, 32'd0, status, value);
        check(status == STATUS_REFUSED, $sformatf("FLASH_ADDRESS read in reset status %0d", status));
        access(live, 1'b1, FLASH_ADDRESS, 32'h123, status, value);
        check(status == STATUS_REFUSED, $sformatf("FLASH_ADDRESS write in reset status %0d", status));
        access(live, 1'b1, FLASH_COMMAND, READ_PAGE, status, value);
        check(status == STATUS_REFUSED, $sformatf("FLASH_COMMAND in reset status %0d", status));
        access(live, 1'b1, FLASH_BUFFER, 32'h0, status, value);
        check(status == STATUS_REFUSED, $sformatf("FLASH_BUFFER write in reset status %0d", status));
        access(live, 1'b0, FLASH_BUFFER + 16'hFC, 32'h0, status, value);
        check(status == STATUS_REFUSED, $sformatf("FLASH_BUFFER read in reset status %0d", status));
        access(live, 1'b0, 16'h00C, 32'h0, status, value);
        check(status == STATUS_REFUSED || status == STATUS_ADDRESS,
              $sformatf("unlisted offset in reset status %0d", status));
        check(domain_reset[live], "reset ended before the accesses did");
      end
    join
    wait_idle(1.0e6, word);

    // unlisted offsets
    foreach (unlisted[i]) begin
      access(live, 1'b0, unlisted[i], 32'd0, status, value);
      check(status == STATUS_ADDRESS, $sformatf("read of %03h status %0d", unlisted[i], status));
      access(live, 1'b1, unlisted[i], 32'hFFFFFFFF, status, value);
      check(status == STATUS_ADDRESS, $sformatf("write of %03h status %0d", unlisted[i], status));
    end

    // FLASH_ADDRESS and the buffer hold what is written
    write_register(FLASH_ADDRESS, 32'hFFA5C3E1, STATUS_OK, "FLASH_ADDRESS");
    read_register(FLASH_ADDRESS, value);
    check(value[23:0] == 24'hA5C3E1, $sformatf("FLASH_ADDRESS reads %08h", value));
    for (int i = 0; i < PAGE; i++)
      data.push_back(8'($urandom));
    write_buffer(data);
    read_buffer(back);
    check(same_bytes(back, data), "buffer does not read back");
    read_status(word);
    check(!word[BUSY] && !word[REFUSED] && word[DONE], $sformatf("FLASH_STATUS %03h after register accesses", word));

    // READ PAGE takes any address
    for (int i = 0; i < PAGE; i++) begin
      flash.poke(RECORD + PAGE + i, 8'(i * 3));
      flash.poke(32'hFFFF00 + i, 8'(255 - i));
    end
    set_address(RECORD + PAGE + 32'h80);
    command(READ_PAGE, STATUS_OK, "READ PAGE in the boot sector");
    read_buffer(back);
    check(same_bytes(back, flash_bytes(RECORD + PAGE, PAGE)), "READ PAGE in the boot sector");
    set_address(32'hFFFFFF);
    command(READ_PAGE, STATUS_OK, "READ PAGE of the last page");
    read_buffer(back);
    check(same_bytes(back, flash_bytes(32'hFFFF00, PAGE)), "READ PAGE of the last page");
    expect_stays(GOLDEN, 20000.0);
  endtask

  // records the golden must not act on
  task automatic case_invalid_records();
    logic [31:0] word;
    logic [31:0] records [$] = '{32'h5F505543, 32'h00505543, 32'h7F505544, 32'h3F000000, 32'h1FFFFFFF};
    int errors = flash.errors;
    begin_case("invalid record");

    foreach (records[i]) begin
      fresh_flash();
      place(UPGRADE_BASE, upgrade_image);
      set_record(records[i]);
      boot_golden(word);
      check(word[INVALID] && !word[FAILED_TRIAL], $sformatf("golden status %03h with record %08h", word, records[i]));
      expect_stays(GOLDEN, 50000.0);
      check(record_word() == records[i], $sformatf("record %08h written", records[i]));
    end
    check_flash_errors(errors);
  endtask

  // byte, page and access times

  // Bounds from the RTL, in flash_clk cycles unless marked.
  // A byte: 16 half periods of flash_spi, its done flag, T_WAIT, T_LOAD and
  // T_SEND, so P = 16 * SCK_HALF_CYCLES + 4 from one byte to the next.
  // READ PAGE: taken by the control at v, first T_SEND at v + 5, the last of
  // 260 bytes at v + 5 + 259 * P, T_DESELECT 16 * SCK_HALF_CYCLES + 2 later,
  // and busy clear one cycle after a deselect of G cycles. The OK toggle
  // leaves at v + 2 and is sampled W + 4 dp_clk cycles later.
  // An access: a dp_clk cycle to the request toggle, W, 6 cycles through the
  // second stage, F_IDLE, F_SETTLE, the control, F_WAIT and F_ACKNOWLEDGE,
  // then W + 4 dp_clk cycles, and 5 more for a buffer read or 4 for a write.
  // W is the wait for a synchronizer's first stage, a cycle on one clock and
  // up to two of the receiving clock across the crossing.
  // G is GAP_CYCLES.
  localparam int BYTE_CYCLES = 16 * SCK_HALF_CYCLES + 4;
  localparam int PAGE_CYCLES = 6 + 259 * BYTE_CYCLES + 16 * SCK_HALF_CYCLES;

  function automatic real access_low(int extra);
`ifdef SEPARATE_FLASH_CLOCK
    return 5 * DP_NS + (6 + extra) * FLASH_NS;
`else
    return (13 + extra) * DP_NS;
`endif
  endfunction

  function automatic real access_high(int extra);
`ifdef SEPARATE_FLASH_CLOCK
    return 7 * DP_NS + (8 + extra) * FLASH_NS;
`else
    return (13 + extra) * DP_NS;
`endif
  endfunction

  function automatic real page_low();
`ifdef SEPARATE_FLASH_CLOCK
    return (PAGE_CYCLES + GAP_CYCLES) * FLASH_NS - 6 * DP_NS;
`else
    return (PAGE_CYCLES + GAP_CYCLES - 5) * DP_NS;
`endif
  endfunction

  function automatic real page_high();
`ifdef SEPARATE_FLASH_CLOCK
    return (PAGE_CYCLES + GAP_CYCLES) * FLASH_NS - 4 * DP_NS;
`else
    return (PAGE_CYCLES + GAP_CYCLES - 5) * DP_NS;
`endif
  endfunction

  // first SCK rise of each byte on the bus
  bit  timing_bytes = 1'b0;
  int  sck_rises = 0;
  int  timed_bytes = 0;
  real byte_started_at = 0.0;
  real shortest_byte = 0.0;
  real longest_byte = 0.0;
  real idle_at [2] = '{0.0, 0.0};

  always @(negedge bus_cs_n)
    sck_rises = 0;

  always @(posedge bus_sck)
    if (bus_cs_n === 1'b0) begin
      if (sck_rises % 8 == 0) begin
        if (timing_bytes && sck_rises > 0) begin
          if (timed_bytes == 0 || $realtime - byte_started_at < shortest_byte)
            shortest_byte = $realtime - byte_started_at;
          if (timed_bytes == 0 || $realtime - byte_started_at > longest_byte)
            longest_byte = $realtime - byte_started_at;
          timed_bytes++;
        end
        byte_started_at = $realtime;
      end
      sck_rises++;
    end

  always @(negedge golden.u_control.busy) idle_at[GOLDEN] = $realtime;
  always @(negedge upgrade.u_control.busy) idle_at[UPGRADE] = $realtime;

  task automatic check_time(string what, real took, real low, real high);
    $display("TIME %-24s %10.1f ns %9.2f dp_clk cycles, bound %0.1f to %0.1f ns", what, took, took / DP_NS,
             low, high);
    check(took > low - 0.01 && took < high + 0.01,
          $sformatf("%s took %0.2f ns, outside %0.2f to %0.2f ns", what, took, low, high));
  endtask

  task automatic case_timing();
    logic [31:0] word;
    logic [31:0] value;
    logic [7:0] status;
    bytes_t page = {};
    real ok_at;
    begin_case("timing");
`ifdef SEPARATE_FLASH_CLOCK
    $display("TIME flash_clk %0.3f ns apart from dp_clk %0.3f ns", FLASH_NS, DP_NS);
`else
    $display("TIME flash_clk on dp_clk %0.3f ns", DP_NS);
`endif

    fresh_flash();
    boot_golden(word);

    access(live, 1'b0, FLASH_STATUS, 32'd0, status, word);
    check(status == STATUS_OK && word[DONE], $sformatf("FLASH_STATUS %03h status %0d", word, status));
    check_time("register read", answered_at[live] - accepted_at[live], access_low(0), access_high(0));
    access(live, 1'b1, FLASH_BUFFER + 16'h24, 32'hA5C3_0F96, status, value);
    check(status == STATUS_OK, $sformatf("buffer write status %0d", status));
    check_time("buffer write", answered_at[live] - accepted_at[live], access_low(4), access_high(4));
    access(live, 1'b0, FLASH_BUFFER + 16'h24, 32'd0, status, value);
    check(status == STATUS_OK && value == 32'hA5C3_0F96, $sformatf("buffer read %08h status %0d", value, status));
    check_time("buffer read", answered_at[live] - accepted_at[live], access_low(5), access_high(5));

    set_address(GOLDEN_BASE + PAGE);
    timed_bytes = 0;
    timing_bytes = 1'b1;
    write_register(FLASH_COMMAND, READ_PAGE, STATUS_OK, "READ PAGE");
    ok_at = answered_at[live];
    wait_idle(1.0e6, word);
    timing_bytes = 1'b0;
    check(timed_bytes == 259, $sformatf("%0d bytes timed in READ PAGE, expected 259", timed_bytes));
    check_time("SCK byte, shortest", shortest_byte, BYTE_CYCLES * FLASH_NS, BYTE_CYCLES * FLASH_NS);
    check_time("SCK byte, longest", longest_byte, BYTE_CYCLES * FLASH_NS, BYTE_CYCLES * FLASH_NS);
    check_time("READ PAGE, OK to idle", idle_at[live] - ok_at, page_low(), page_high());
    read_buffer(page);
    check(same_bytes(page, flash_bytes(GOLDEN_BASE + PAGE, PAGE)), "timed READ PAGE");
  endtask

  initial begin
    #200.0e6;
    failed++;
    $display("FAIL %0t: time limit reached in %s", $realtime, case_name);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    $timeformat(-6, 3, " us", 0);
    golden_image = make_image(0, UPGRADE_BASE, 300, 1);
    upgrade_image = make_image(1, GOLDEN_BASE, 700, 2);

    case_install_confirm();
    case_unconfirmed();
    case_interrupted();
    case_forbidden();
    case_reset();
    case_domain_reset();
    case_busy();
    case_registers();
    case_invalid_records();
    case_timing();

    begin_case("whole run");
    check(bus_errors == 0, $sformatf("%0d register bus errors", bus_errors));
    check(pin_errors == 0, $sformatf("%0d SCK, chip select or reconfig_n errors", pin_errors));
    $display("TIME %-24s %10.1f ns", "chip select high, least", shortest_gap);
    $display("SCK high phases cut by a reset: %0d", sck_cut);
    check(flash.errors == 0, $sformatf("%0d flash protocol errors", flash.errors));
    $display("flash: %0d erases, %0d programs, %0d reads, %0d transfers cut, %0d loads, %0d fallbacks",
             flash.erases, flash.programs, flash.reads, flash.aborted, config_model.loads, config_model.fallbacks);
    begin_case("");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
