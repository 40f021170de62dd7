module spi_flash #(
  parameter int  SIZE = 1 << 24,
  parameter real ERASE_NS = 20000.0,
  parameter real PROGRAM_NS = 4000.0,
  parameter real OUTPUT_NS = 7.0,
  parameter bit  QUIET = 1'b0
) (
  input  logic power,
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SECTOR = 65536;
  localparam int PAGE = 256;

  localparam logic [7:0] READ = 8'h03;
  localparam logic [7:0] WRITE_ENABLE = 8'h06;
  localparam logic [7:0] READ_STATUS = 8'h05;
  localparam logic [7:0] SECTOR_ERASE = 8'hD8;
  localparam logic [7:0] PAGE_PROGRAM = 8'h02;

  logic [7:0] memory [SIZE];

  initial
    for (int i = 0; i < SIZE; i++)
      memory[i] = 8'hFF;

  // counters read by the testbench
  int errors = 0;
  int commands = 0;
  int reads = 0;
  int status_reads = 0;
  int erases = 0;
  int programs = 0;
  int aborted = 0;
  int interrupted = 0;
  int ignored = 0;

  // Bytes protect_base to protect_base + protect_size - 1 are protected, as
  // by the block protect bits of a real part. An erase or a program that
  // touches them is ignored and clears the write enable latch.
  int protect_base = 0;
  int protect_size = 0;

  // an erase or a program started while slow_ns is set takes that long
  real slow_ns = 0.0;

  bit write_enable = 1'b0;
  bit busy = 1'b0;

  function automatic void error(string message);
    errors++;
    if (!QUIET)
      $display("ERROR %0t spi_flash: %s", $realtime, message);
  endfunction

  // backdoor
  function automatic logic [7:0] peek(int address);
    return memory[address % SIZE];
  endfunction

  function automatic void poke(int address, logic [7:0] value);
    memory[address % SIZE] = value;
  endfunction

  function automatic void erase_all();
    for (int i = 0; i < SIZE; i++)
      memory[i] = 8'hFF;
  endfunction

  task automatic load(string file, int base);
    $readmemh(file, memory, base);
  endtask

  task automatic dump(string file, int first, int last);
    $writememh(file, memory, first, last);
  endtask

  // transfer state
  int          bits = 0;
  logic [7:0]  shift = '0;
  logic [7:0]  command = '0;
  bit          accepted = 1'b0;
  logic [23:0] address = '0;
  int          data_bytes = 0;
  bit          wrapped = 1'b0;
  logic [7:0]  page_data [PAGE];
  logic [7:0]  page_mask [PAGE];
  logic [7:0]  outgoing = '0;
  logic        miso_value = 1'b0;
  logic        miso_enable = 1'b0;

  assign #(OUTPUT_NS) miso = miso_enable ? miso_value : 1'bz;

  // idle clocks
  logic idle_mosi = 1'b0;
  int   idle_changes = 0;

  // operation in progress
  int          operation = 0;
  logic [7:0]  operation_command = '0;
  int          operation_base = 0;
  logic [7:0]  operation_data [PAGE];
  logic [7:0]  operation_mask [PAGE];

  task automatic complete_later(int id, real delay);
    #(delay);
    if (busy && operation == id)
      complete();
  endtask

  function automatic void complete();
    if (operation_command == SECTOR_ERASE) begin
      for (int i = 0; i < SECTOR; i++)
        memory[(operation_base + i) % SIZE] = 8'hFF;
    end else begin
      for (int i = 0; i < PAGE; i++)
        if (operation_mask[i] != 8'h00)
          memory[(operation_base + i) % SIZE] &= operation_data[i];
    end
    busy = 1'b0;
    write_enable = 1'b0;
  endfunction

  // Power lost during an erase leaves the sector undefined, during a program
  // only some of the bits to be cleared are cleared.
  function automatic void interrupt();
    interrupted++;
    if (operation_command == SECTOR_ERASE) begin
      for (int i = 0; i < SECTOR; i++)
        memory[(operation_base + i) % SIZE] = 8'($urandom);
    end else begin
      for (int i = 0; i < PAGE; i++)
        if (operation_mask[i] != 8'h00)
          memory[(operation_base + i) % SIZE] &= operation_data[i] | 8'($urandom);
    end
    busy = 1'b0;
  endfunction

  function automatic bit is_protected(int base, int length);
    return protect_size > 0 && base < protect_base + protect_size && protect_base < base + length;
  endfunction

  function automatic void start(logic [7:0] kind, int base, real delay);
    operation++;
    operation_command = kind;
    operation_base = base;
    busy = 1'b1;
    fork
      complete_later(operation, slow_ns > 0.0 ? slow_ns : delay);
    join_none
  endfunction

  // power
  always @(power)
    if (power !== 1'b1) begin
      if (busy)
        interrupt();
      operation++;
      write_enable = 1'b0;
      bits = 0;
      accepted = 1'b0;
      miso_enable = 1'b0;
    end

  // select
  always @(negedge cs_n)
    if (power === 1'b1) begin
      if (sck !== 1'b0)
        error("SCK high when CS_N falls, not mode 0");
      bits = 0;
      accepted = 1'b0;
      data_bytes = 0;
      wrapped = 1'b0;
      for (int i = 0; i < PAGE; i++) begin
        page_data[i] = 8'hFF;
        page_mask[i] = 8'h00;
      end
    end

  // Clocks with CS_N high are ignored, but a master that changes MOSI at two
  // or more of them is shifting data into a deselected device.
  always @(posedge sck)
    if (power === 1'b1 && cs_n !== 1'b0) begin
      if (mosi !== idle_mosi) begin
        idle_changes++;
        idle_mosi = mosi;
        if (idle_changes == 2)
          error("data clocked with CS_N high");
      end
    end else if (power === 1'b1) begin
      shift = {shift[6:0], mosi};
      bits++;
      if (bits % 8 == 0)
        take_byte(bits / 8 - 1, shift);
    end

  function automatic void take_byte(int index, logic [7:0] value);
    if (index == 0) begin
      command = value;
      commands++;
      accepted = 1'b0;
      if (busy && value != READ_STATUS)
        error($sformatf("command %02h while busy", value));
      else if (value == READ || value == READ_STATUS || value == WRITE_ENABLE)
        accepted = 1'b1;
      else if (value == SECTOR_ERASE || value == PAGE_PROGRAM) begin
        if (!write_enable)
          error($sformatf("command %02h without write enable", value));
        else
          accepted = 1'b1;
      end else
        error($sformatf("unknown command %02h", value));
    end else if (index <= 3) begin
      address = {address[15:0], value};
    end else if (accepted && command == PAGE_PROGRAM) begin
      int column = (int'(address[7:0]) + data_bytes) % PAGE;
      if (int'(address[7:0]) + data_bytes >= PAGE && !wrapped) begin
        wrapped = 1'b1;
        error($sformatf("page program at %06h wraps past the page end", address));
      end
      page_data[column] = value;
      page_mask[column] = 8'hFF;
      data_bytes++;
    end
  endfunction

  // output on the falling edge
  always @(negedge sck)
    if (power === 1'b1 && cs_n === 1'b0 && accepted) begin
      if (command == READ && bits >= 32) begin
        if ((bits - 32) % 8 == 0) begin
          outgoing = memory[(int'(address) + (bits - 32) / 8) % SIZE];
          if (bits == 32)
            reads++;
        end
        miso_value = outgoing[7 - (bits - 32) % 8];
        miso_enable = 1'b1;
      end else if (command == READ_STATUS && bits >= 8) begin
        if (bits % 8 == 0) begin
          outgoing = {6'd0, write_enable, busy};
          if (bits == 8)
            status_reads++;
        end
        miso_value = outgoing[7 - bits % 8];
        miso_enable = 1'b1;
      end
    end

  // deselect executes writes
  always @(posedge cs_n) begin
    miso_enable = 1'b0;
    idle_mosi = mosi;
    idle_changes = 0;
    if (power === 1'b1 && bits > 0) begin
      if (bits % 8 != 0) begin
        aborted++;
      end else if (accepted) begin
        case (command)
          WRITE_ENABLE:
            if (bits == 8)
              write_enable = 1'b1;
            else
              error("write enable followed by more bytes");
          SECTOR_ERASE:
            if (bits == 32 && is_protected((int'(address) / SECTOR) * SECTOR, SECTOR)) begin
              ignored++;
              write_enable = 1'b0;
            end else if (bits == 32) begin
              erases++;
              start(SECTOR_ERASE, (int'(address) / SECTOR) * SECTOR, ERASE_NS);
            end else begin
              error($sformatf("sector erase with %0d bytes", bits / 8));
            end
          PAGE_PROGRAM:
            if (bits < 32) begin
              error($sformatf("page program with %0d bytes", bits / 8));
            end else if (data_bytes == 0) begin
              error("page program without data");
            end else if (is_protected((int'(address) / PAGE) * PAGE, PAGE)) begin
              ignored++;
              write_enable = 1'b0;
            end else begin
              programs++;
              for (int i = 0; i < PAGE; i++) begin
                operation_data[i] = page_data[i];
                operation_mask[i] = page_mask[i];
              end
              start(PAGE_PROGRAM, (int'(address) / PAGE) * PAGE, PROGRAM_NS);
            end
          default: ;
        endcase
      end
    end
    bits = 0;
  end
endmodule
