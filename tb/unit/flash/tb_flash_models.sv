module tb_flash_models;
  timeunit 1ns;
  timeprecision 1ps;
  import flash_image_pkg::*;

  localparam real ERASE_NS = 20000.0;
  localparam real PROGRAM_NS = 4000.0;
  localparam int SCRATCH_SIZE = 1 << 17;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endfunction

  logic ref_clk = 1'b0;
  initial forever #20 ref_clk = !ref_clk;

  // master of the scratch flash
  logic power = 1'b0;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  tri1  miso;

  spi_flash #(
    .SIZE(SCRATCH_SIZE),
    .ERASE_NS(ERASE_NS),
    .PROGRAM_NS(PROGRAM_NS),
    .QUIET(1'b1)
  ) scratch (
    .power,
    .sck,
    .cs_n,
    .mosi,
    .miso
  );

  task automatic select();
    #40 cs_n = 1'b0;
  endtask

  task automatic deselect();
    #40 cs_n = 1'b1;
    #40;
  endtask

  task automatic transfer(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int i = 7; i >= 0; i--) begin
      mosi = out_byte[i];
      #40 sck = 1'b1;
      in_byte[i] = miso;
      #40 sck = 1'b0;
    end
  endtask

  task automatic send(logic [7:0] value);
    logic [7:0] ignored;
    transfer(value, ignored);
  endtask

  task automatic command(logic [7:0] code);
    select();
    send(code);
    deselect();
  endtask

  task automatic with_address(logic [7:0] code, int address);
    send(code);
    send(8'(address >> 16));
    send(8'(address >> 8));
    send(8'(address));
  endtask

  task automatic read_status(output logic [7:0] value);
    select();
    send(8'h05);
    transfer(8'h00, value);
    deselect();
  endtask

  task automatic read_bytes(int address, int count, output bytes_t data);
    logic [7:0] value;
    data = {};
    select();
    with_address(8'h03, address);
    for (int i = 0; i < count; i++) begin
      transfer(8'h00, value);
      data.push_back(value);
    end
    deselect();
  endtask

  task automatic page_program(int address, bytes_t data);
    command(8'h06);
    select();
    with_address(8'h02, address);
    foreach (data[i])
      send(data[i]);
    deselect();
  endtask

  task automatic erase(int address);
    command(8'h06);
    select();
    with_address(8'hD8, address);
    deselect();
  endtask

  task automatic wait_idle(output real waited);
    logic [7:0] value;
    real start = $realtime;
    read_status(value);
    while (value[0] && $realtime - start < 10.0 * ERASE_NS)
      read_status(value);
    waited = $realtime - start;
  endtask

  function automatic bytes_t pattern(int count, int seed);
    bytes_t data = {};
    for (int i = 0; i < count; i++)
      data.push_back(8'((i * 37 + seed * 11) ^ (i >> 3)));
    return data;
  endfunction

  function automatic bit bytes_equal(bytes_t a, bytes_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit small_erased(int first, int count);
    for (int i = first; i < first + count; i++)
      if (scratch.peek(i) !== 8'hFF)
        return 1'b0;
    return 1'b1;
  endfunction

  // flash checks
  task automatic flash_cases();
    bytes_t data = {};
    bytes_t back = {};
    logic [7:0] value;
    real waited;
    int errors;

    power = 1'b1;
    #100;

    // read, write enable, status
    read_bytes(32'h000100, 8, back);
    check(bytes_equal(back, '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF}), "erased read");
    read_status(value);
    check(value == 8'h00, $sformatf("status after power-up %02h", value));
    command(8'h06);
    read_status(value);
    check(value == 8'h02, $sformatf("status after write enable %02h", value));

    // program, busy for PROGRAM_NS, latch cleared after
    data = pattern(16, 1);
    select();
    with_address(8'h02, 32'h000110);
    foreach (data[i])
      send(data[i]);
    deselect();
    read_status(value);
    check(value == 8'h03, $sformatf("status while programming %02h", value));
    wait_idle(waited);
    check(waited > PROGRAM_NS - 1000.0 && waited < PROGRAM_NS + 1000.0,
          $sformatf("program busy for %0.0f ns", waited));
    read_status(value);
    check(value == 8'h00, $sformatf("status after program %02h", value));
    read_bytes(32'h000110, 16, back);
    check(bytes_equal(back, data), "programmed bytes read back");
    check(scratch.peek(32'h10F) == 8'hFF && scratch.peek(32'h120) == 8'hFF, "program spills over");

    // program only clears bits
    scratch.poke(32'h000200, 8'h0F);
    page_program(32'h000200, '{8'hF0, 8'hFF});
    wait_idle(waited);
    check(scratch.peek(32'h200) == 8'h00 && scratch.peek(32'h201) == 8'hFF, "program sets bits");

    // sector erase
    scratch.poke(32'h010005, 8'h00);
    erase(32'h000123);
    read_status(value);
    check(value == 8'h03, $sformatf("status while erasing %02h", value));
    wait_idle(waited);
    check(waited > ERASE_NS - 1000.0 && waited < ERASE_NS + 1000.0, $sformatf("erase busy for %0.0f ns", waited));
    check(small_erased(0, 65536), "sector not erased");
    check(scratch.peek(32'h010005) == 8'h00, "erase reaches the next sector");
    check(scratch.errors == 0, $sformatf("%0d errors in legal use", scratch.errors));

    // reads wrap at SIZE
    scratch.poke(3, 8'h5A);
    read_bytes(SCRATCH_SIZE + 3, 1, back);
    check(back[0] == 8'h5A, "address does not wrap at SIZE");

    // program without write enable
    errors = scratch.errors;
    select();
    with_address(8'h02, 32'h000300);
    send(8'h00);
    deselect();
    read_status(value);
    check(scratch.errors == errors + 1 && scratch.peek(32'h300) == 8'hFF && value == 8'h00,
          "program without write enable");

    // erase without write enable
    scratch.poke(32'h000400, 8'h11);
    errors = scratch.errors;
    select();
    with_address(8'hD8, 32'h000000);
    deselect();
    read_status(value);
    check(scratch.errors == errors + 1 && scratch.peek(32'h400) == 8'h11 && value == 8'h00,
          "erase without write enable");

    // commands while busy, status read allowed
    erase(32'h000000);
    errors = scratch.errors;
    read_status(value);
    check(scratch.errors == errors, "status read while busy counted");
    read_bytes(0, 1, back);
    check(scratch.errors == errors + 1, "read while busy");
    command(8'h06);
    check(scratch.errors == errors + 2, "write enable while busy");
    page_program(32'h000500, '{8'h00});
    check(scratch.errors == errors + 4, "program while busy");
    wait_idle(waited);
    check(scratch.peek(32'h500) == 8'hFF, "program while busy was executed");

    // page end
    errors = scratch.errors;
    page_program(32'h0006FE, '{8'h01, 8'h02, 8'h03});
    wait_idle(waited);
    check(scratch.errors == errors + 1, "program past the page end");

    // unknown command
    errors = scratch.errors;
    command(8'h9F);
    check(scratch.errors == errors + 1, "unknown command");

    // writes that touch a protected range are ignored
    errors = scratch.errors;
    scratch.protect_base = 32'h001100;
    scratch.protect_size = 256;
    page_program(32'h001100, '{8'h00, 8'h00});
    read_status(value);
    check(value == 8'h00 && scratch.peek(32'h001100) == 8'hFF && scratch.ignored == 1,
          $sformatf("program into a protected page, status %02h", value));
    page_program(32'h001000, '{8'h00});
    wait_idle(waited);
    check(scratch.peek(32'h001000) == 8'h00 && scratch.ignored == 1, "program beside a protected page");
    scratch.poke(32'h001200, 8'h00);
    erase(32'h000000);
    read_status(value);
    check(value == 8'h00 && scratch.peek(32'h001200) == 8'h00 && scratch.ignored == 2,
          $sformatf("erase of a sector with a protected page, status %02h", value));
    check(scratch.errors == errors, "protected writes counted as errors");
    scratch.protect_size = 0;

    // a slow program, seen through status reads of 1,400 ns each
    scratch.slow_ns = 3.0 * PROGRAM_NS;
    page_program(32'h001010, '{8'h00});
    wait_idle(waited);
    check(waited > 3.0 * PROGRAM_NS && waited < 3.0 * PROGRAM_NS + 2100.0,
          $sformatf("slow program busy for %0.0f ns", waited));
    check(scratch.peek(32'h001010) == 8'h00, "slow program not done");
    scratch.slow_ns = 0.0;

    // clocks with CS_N high
    errors = scratch.errors;
    repeat (8) begin
      #40 sck = 1'b1;
      #40 sck = 1'b0;
    end
    check(scratch.errors == errors, "steady clocks with CS_N high");
    send(8'hA5);
    check(scratch.errors == errors + 1, "data clocked with CS_N high");

    // mode 0
    errors = scratch.errors;
    sck = 1'b1;
    #40 cs_n = 1'b0;
    #40 sck = 1'b0;
    send(8'h05);
    deselect();
    check(scratch.errors == errors + 1, "SCK high when CS_N falls");

    // a transfer cut inside a byte is dropped
    errors = scratch.errors;
    command(8'h06);
    select();
    with_address(8'h02, 32'h000800);
    for (int i = 7; i >= 4; i--) begin
      mosi = 1'b0;
      #40 sck = 1'b1;
      #40 sck = 1'b0;
    end
    deselect();
    read_status(value);
    check(scratch.errors == errors && scratch.aborted == 1 && scratch.peek(32'h800) == 8'hFF && value == 8'h02,
          "transfer cut inside a byte");

    // malformed writes
    errors = scratch.errors;
    select();
    send(8'h06);
    send(8'h00);
    deselect();
    check(scratch.errors == errors + 1, "write enable followed by a byte");
    select();
    send(8'hD8);
    send(8'h00);
    send(8'h00);
    deselect();
    read_status(value);
    check(scratch.errors == errors + 2 && !value[0], "sector erase with three bytes");
    select();
    with_address(8'hD8, 32'h000000);
    send(8'h00);
    deselect();
    read_status(value);
    check(scratch.errors == errors + 3 && !value[0], "sector erase with five bytes");
    select();
    with_address(8'h02, 32'h000A00);
    deselect();
    read_status(value);
    check(scratch.errors == errors + 4 && !value[0], "page program without data");

    // power lost while erasing
    scratch.poke(32'h010000, 8'h00);
    erase(32'h010000);
    #(ERASE_NS / 2.0);
    power = 1'b0;
    #1000 power = 1'b1;
    #100;
    read_status(value);
    check(value == 8'h00 && scratch.interrupted == 1, $sformatf("status after power loss %02h", value));
    #(ERASE_NS);
    check(!small_erased(32'h010000, 65536), "interrupted erase completed");

    // load and dump
    for (int i = 0; i < 256; i++)
      scratch.poke(32'h000900 + i, 8'(i ^ 8'h3C));
    scratch.dump("flash_dump.hex", 32'h000900, 32'h0009FF);
    for (int i = 0; i < 256; i++)
      scratch.poke(32'h000900 + i, 8'hFF);
    scratch.load("flash_dump.hex", 32'h000900);
    errors = 0;
    for (int i = 0; i < 256; i++)
      if (scratch.peek(32'h000900 + i) != 8'(i ^ 8'h3C))
        errors++;
    check(errors == 0, $sformatf("%0d bytes differ after dump and load", errors));
  endtask

  // configuration model with stand-ins for the two images
  logic flash_power = 1'b0;
  logic golden_sck = 1'b0, golden_cs_n = 1'b1, golden_mosi = 1'b0, golden_reconfig_n = 1'b1;
  logic upgrade_sck = 1'b0, upgrade_cs_n = 1'b1, upgrade_mosi = 1'b0, upgrade_reconfig_n = 1'b1;
  logic bus_sck, bus_cs_n, bus_mosi;
  tri1  bus_miso;
  logic golden_held, upgrade_held;

  spi_flash #(
    .ERASE_NS(ERASE_NS),
    .PROGRAM_NS(PROGRAM_NS),
    .QUIET(1'b1)
  ) flash (
    .power(flash_power),
    .sck(bus_sck),
    .cs_n(bus_cs_n),
    .mosi(bus_mosi),
    .miso(bus_miso)
  );

  fpga_config #(
    .QUIET(1'b1)
  ) config_model (
    .power(flash_power),
    .ref_clk,
    .golden_sck,
    .golden_cs_n,
    .golden_mosi,
    .golden_reconfig_n,
    .upgrade_sck,
    .upgrade_cs_n,
    .upgrade_mosi,
    .upgrade_reconfig_n,
    .flash_sck(bus_sck),
    .flash_cs_n(bus_cs_n),
    .flash_mosi(bus_mosi),
    .flash_miso(bus_miso),
    .golden_held,
    .upgrade_held
  );

  function automatic void place(int base, bytes_t image);
    foreach (image[i])
      flash.poke(base + i, image[i]);
  endfunction

  task automatic wait_live(real limit_ns);
    real start = $realtime;
    while ((config_model.loading || config_model.live_role < 0) && $realtime - start < limit_ns)
      #100;
    #100;
  endtask

  task automatic pulse(int role);
    if (role == 0)
      golden_reconfig_n = 1'b0;
    else
      upgrade_reconfig_n = 1'b0;
    #1280;
    golden_reconfig_n = 1'b1;
    upgrade_reconfig_n = 1'b1;
    #100;
  endtask

  task automatic config_cases();
    bytes_t golden = make_image(0, UPGRADE_BASE, 300, 1);
    bytes_t upgrade = make_image(1, GOLDEN_BASE, 500, 2);
    int fallbacks;

    check(crc32('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) == 32'hCBF43926,
          "CRC-32 check value of the image builder");
    check(~config_model.crc32(config_model.crc32(config_model.crc32(config_model.crc32(config_model.crc32(
            config_model.crc32(config_model.crc32(config_model.crc32(config_model.crc32(32'hFFFFFFFF,
            8'h31), 8'h32), 8'h33), 8'h34), 8'h35), 8'h36), 8'h37), 8'h38), 8'h39) == 32'hCBF43926,
          "CRC-32 check value of the configuration model");

    // power-up, golden only
    place(GOLDEN_BASE, golden);
    check(golden_held && upgrade_held, "an image is live before power-up");
    flash_power = 1'b1;
    wait_live(1.0e6);
    check(config_model.live_role == 0 && !golden_held && upgrade_held, "golden not live after power-up");
    check(config_model.live_address == 0 && config_model.next_address == UPGRADE_BASE,
          $sformatf("golden next boot address %06h", config_model.next_address));

    // pins of the live image reach the flash, those of the held one do not
    upgrade_cs_n = 1'b0;
    #10 check(bus_cs_n === 1'b1, "held image drives CS_N");
    upgrade_cs_n = 1'b1;
    golden_cs_n = 1'b0;
    golden_mosi = 1'b1;
    #10 check(bus_cs_n === 1'b0 && bus_mosi === 1'b1, "live image does not drive the flash");
    golden_cs_n = 1'b1;
    golden_mosi = 1'b0;
    upgrade_reconfig_n = 1'b0;
    #2000 upgrade_reconfig_n = 1'b1;
    #100 check(config_model.pulses == 0 && config_model.live_role == 0, "held image reconfigures");

    // erased upgrade region fails its check
    pulse(0);
    check(config_model.pulses == 1 && config_model.pulse_ns > 1279.0 && config_model.pulse_ns < 1281.0,
          $sformatf("pulse measured as %0.1f ns", config_model.pulse_ns));
    check(golden_held && upgrade_held, "image live during configuration");
    wait_live(1.0e6);
    check(config_model.live_role == 0 && config_model.fallbacks == 1, "no fallback from an erased upgrade");

    // valid upgrade
    place(UPGRADE_BASE, upgrade);
    pulse(0);
    wait_live(1.0e6);
    check(config_model.live_role == 1 && config_model.live_address == UPGRADE_BASE && golden_held &&
          !upgrade_held, "upgrade not live");
    check(config_model.next_address == 0, "upgrade next boot address");

    // the upgrade's next boot address is the golden
    pulse(1);
    wait_live(1.0e6);
    check(config_model.live_role == 0 && config_model.fallbacks == 1, "upgrade did not load the golden");

    // one body byte changed
    fallbacks = config_model.fallbacks;
    flash.poke(UPGRADE_BASE + HEADER + 123, upgrade[HEADER + 123] ^ 8'h10);
    pulse(0);
    wait_live(1.0e6);
    check(config_model.live_role == 0 && config_model.fallbacks == fallbacks + 1, "corrupt upgrade loaded");

    // wrong role byte
    flash.poke(UPGRADE_BASE + HEADER + 123, upgrade[HEADER + 123]);
    flash.poke(UPGRADE_BASE + 4, 8'h02);
    pulse(0);
    wait_live(1.0e6);
    check(config_model.live_role == 0 && config_model.fallbacks == fallbacks + 2, "upgrade with role 2 loaded");
    flash.poke(UPGRADE_BASE + 4, 8'h01);

    // power loss holds both
    flash_power = 1'b0;
    #100 check(golden_held && upgrade_held && config_model.live_role == -1, "image live without power");

    // power-up never loads the upgrade
    #1000 flash_power = 1'b1;
    wait_live(1.0e6);
    check(config_model.live_role == 0, "power-up did not load the golden");

    // bad magic at 0 leaves the device unconfigured
    flash_power = 1'b0;
    flash.poke(GOLDEN_BASE, 8'h00);
    #1000 flash_power = 1'b1;
    #300000;
    check(config_model.live_role == -1 && golden_held && upgrade_held && !config_model.loading,
          "image live with a bad golden");
    check(flash.errors == 0, $sformatf("%0d flash errors while configuring", flash.errors));
  endtask

  initial begin
    $timeformat(-6, 3, " us", 0);
    flash_cases();
    config_cases();
    check(scratch.errors == 14, $sformatf("scratch flash counted %0d errors, expected 14", scratch.errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
