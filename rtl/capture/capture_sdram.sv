module capture_sdram #(
  parameter int ROW_BITS = 12,
  parameter int CAS_LATENCY = 3,
  parameter int CAPTURE_DELAY = 1,
  parameter int POWER_UP_CYCLES = 20000,
  parameter int REFRESH_DUE = 680,
  parameter int INIT_REFRESHES = 8,
  parameter int T_RCD = 2,
  parameter int T_RP = 2,
  parameter int T_RC = 7,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2,
  localparam int BLOCK_BITS = ROW_BITS + 8
) (
  input  logic                  mem_clk,
  input  logic                  mem_rst,
  output logic                  ready,

  // one burst of eight words per request, taken with the activate
  input  logic                  request_valid,
  input  logic                  request_write,
  input  logic [BLOCK_BITS-1:0] request_block,
  input  logic [7:0]            request_mask,
  output logic                  request_ready,
  output logic                  write_idle,

  // write beats: the source answers a planned beat in the same cycle
  output logic                  beat_valid,
  output logic                  beat_planned,
  input  logic                  beat_enable,
  input  logic [31:0]           beat_data,

  // read beats in the request mask, unless flushed
  input  logic                  read_flush,
  output logic                  read_valid,
  output logic [31:0]           read_data,
  output logic [4:0]            read_outstanding,

  output logic                  sdram_cke,
  output logic                  sdram_cs_n,
  output logic                  sdram_ras_n,
  output logic                  sdram_cas_n,
  output logic                  sdram_we_n,
  output logic [1:0]            sdram_ba,
  output logic [12:0]           sdram_addr,
  output logic [3:0]            sdram_dqm,
  output logic [31:0]           sdram_dq_out,
  output logic [31:0]           sdram_dq_oe,
  input  logic [31:0]           sdram_dq_in
);
  // command pins as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;

  // burst length 8, sequential, programmed burst for writes
  localparam logic [12:0] MODE_WORD = {6'd0, 3'(CAS_LATENCY), 4'b0011};

  // cycles from a read decision to its beat in the fabric register
  localparam int READ_DELAY = 3 + CAS_LATENCY + CAPTURE_DELAY;

  localparam int WAIT_BITS = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_DUE + 1);

  typedef enum logic [2:0] {
    I_POWER,
    I_PRECHARGE,
    I_REFRESH,
    I_MODE,
    I_SETTLE,
    I_DONE
  } init_state_t;

  // The first initialization runs at configuration. After a reset of mem_clk
  // the device is still powered and keeps its mode, so the long wait is
  // skipped, and CKE stays high to avoid clock suspend in a cut burst. The
  // power-up wait starts at configuration too, so that ready is known from
  // the first edge even before mem_rst has been seen.
  logic powered;
  logic cke;
  init_state_t init_state;
  logic [WAIT_BITS-1:0] init_wait;
  logic [3:0] init_count;

  initial begin
    powered = 1'b0;
    cke = 1'b0;
    init_state = I_POWER;
    init_wait = WAIT_BITS'(POWER_UP_CYCLES);
    init_count = '0;
  end

  // bank and bus timers, in cycles left
  logic [3:0] bank_wait [4];
  logic [1:0] act_wait;
  logic [1:0] rcd_wait;
  logic [2:0] write_left;
  logic [2:0] read_left;
  logic [REFRESH_BITS-1:0] refresh_timer;
  logic refresh_due;

  // burst between its activate and its read or write
  logic                  open_valid;
  logic                  open_write;
  logic [7:0]            open_block;
  logic [7:0]            open_mask;
  logic                  open_cancel;
  logic [7:0]            open_take;

  // burst on the data bus
  logic [7:0] write_mask;
  logic [7:0] read_mask;

  // read beats on their way back: occupied bus cycle, beat to deliver
  logic [READ_DELAY-2:0] read_busy_line;
  logic [READ_DELAY-1:0] read_take_line;

  logic [1:0] request_bank;
  logic [1:0] open_bank;
  assign request_bank = request_block[1:0];
  assign open_bank = open_block[1:0];

  // each timer at zero, as a flag registered a cycle ahead
  logic [3:0] bank_free;
  logic       act_free, rcd_free, write_free, read_free, read_line_free;

  logic read_beat_now, read_take_now;

  logic banks_idle;
  assign banks_idle = bank_free == 4'b1111;

  logic read_bus_quiet;
  assign read_bus_quiet = read_line_free && read_free;

  // command choice
  logic issue_access, issue_refresh, issue_activate;

  always_comb begin
    issue_access = 1'b0;
    issue_refresh = 1'b0;
    issue_activate = 1'b0;
    if (init_state == I_DONE) begin
      if (open_valid && rcd_free && write_free && read_free && (!open_write || read_line_free))
        issue_access = 1'b1;
      else if (refresh_due && !open_valid && banks_idle && write_free)
        issue_refresh = 1'b1;
      else if (!refresh_due && !open_valid && request_valid && act_free && bank_free[request_bank] &&
               (request_write ? read_bus_quiet : write_free))
        issue_activate = 1'b1;
    end
  end

  assign request_ready = issue_activate;
  assign write_idle = !(open_valid && open_write) && write_free && !beat_valid;

  // first command stage
  logic [3:0]  cmd_q;
  logic [1:0]  ba_q;
  logic [12:0] addr_q;

  always_ff @(posedge mem_clk) begin
    cmd_q <= CMD_NOP;
    ba_q <= '0;
    addr_q <= '0;
    if (mem_rst) begin
      cmd_q <= CMD_INHIBIT;
    end else if (init_state != I_DONE) begin
      if (init_wait == '0) begin
        case (init_state)
          I_PRECHARGE: begin
            cmd_q <= CMD_PRECHARGE;
            addr_q[10] <= 1'b1;
          end
          I_REFRESH: cmd_q <= CMD_REFRESH;
          I_MODE: begin
            cmd_q <= CMD_MODE;
            addr_q <= MODE_WORD;
          end
          default: cmd_q <= CMD_NOP;
        endcase
      end
    end else if (issue_access) begin
      cmd_q <= open_write ? CMD_WRITE : CMD_READ;
      ba_q <= open_bank;
      // auto precharge, column = block low bits and beat 0
      addr_q <= {2'b00, 1'b1, 1'b0, open_block[7:2], 3'b000};
    end else if (issue_refresh) begin
      cmd_q <= CMD_REFRESH;
    end else if (issue_activate) begin
      cmd_q <= CMD_ACTIVE;
      ba_q <= request_bank;
      addr_q <= 13'(request_block[BLOCK_BITS-1:8]);
    end
  end

  // initialization
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      if (powered) begin
        init_state <= I_PRECHARGE;
        init_wait <= WAIT_BITS'(16);
      end else begin
        init_state <= I_POWER;
        init_wait <= WAIT_BITS'(POWER_UP_CYCLES);
      end
      init_count <= '0;
    end else if (init_state != I_DONE) begin
      if (init_wait != '0) begin
        init_wait <= init_wait - 1'b1;
      end else begin
        case (init_state)
          I_POWER: begin
            init_state <= I_PRECHARGE;
          end
          I_PRECHARGE: begin
            init_state <= I_REFRESH;
            init_wait <= WAIT_BITS'(T_RP);
          end
          I_REFRESH: begin
            init_wait <= WAIT_BITS'(T_RFC);
            init_count <= init_count + 4'd1;
            if (init_count == 4'(INIT_REFRESHES - 1))
              init_state <= I_MODE;
          end
          I_MODE: begin
            init_state <= I_SETTLE;
            init_wait <= WAIT_BITS'(T_MRD - 1);
          end
          default: begin
            init_state <= I_DONE;
          end
        endcase
      end
    end
  end

  assign ready = init_state == I_DONE;

  always_ff @(posedge mem_clk) begin
    if (init_state == I_POWER && init_wait < WAIT_BITS'(POWER_UP_CYCLES / 2))
      cke <= 1'b1;
    if (ready)
      powered <= 1'b1;
  end

  // refresh timer, restarted at every refresh
  always_ff @(posedge mem_clk) begin
    if (mem_rst || !ready || issue_refresh) begin
      refresh_timer <= '0;
      refresh_due <= 1'b0;
    end else begin
      if (refresh_timer != REFRESH_BITS'(REFRESH_DUE))
        refresh_timer <= refresh_timer + 1'b1;
      refresh_due <= refresh_timer >= REFRESH_BITS'(REFRESH_DUE - 1);
    end
  end

  // bank timers
  localparam int WRITE_CLOSE = 7 + T_WR + T_RP;
  localparam int READ_CLOSE = 8 + T_RP;

  logic write_start, read_start;
  assign write_start = issue_access && open_write;
  assign read_start = issue_access && !open_write;

  // The bank counters are loaded a cycle after their command, one lower, to
  // keep the command choice out of their logic. Every command holds its bank
  // for at least seven cycles, so the flag, blocked in both of those cycles,
  // is exact from then on.
  logic [3:0] bank_load;
  logic [3:0] bank_load_q;
  logic [3:0][3:0] bank_value;
  logic [3:0][3:0] bank_value_q;

  always_comb
    for (int b = 0; b < 4; b++) begin
      bank_load[b] = issue_refresh || (issue_activate && request_bank == 2'(b)) ||
                     (issue_access && open_bank == 2'(b));
      if (issue_refresh)
        bank_value[b] = 4'(T_RFC - 2);
      else if (issue_activate)
        bank_value[b] = 4'(T_RC - 2);
      else if (open_write)
        bank_value[b] = 4'(WRITE_CLOSE - 2);
      else
        bank_value[b] = 4'(READ_CLOSE - 2);
    end

  always_ff @(posedge mem_clk) begin
    bank_load_q <= bank_load & {4{!mem_rst}};
    bank_value_q <= bank_value;
    for (int b = 0; b < 4; b++)
      bank_free[b] <= bank_wait[b] <= 4'd1 && !bank_load[b] && !bank_load_q[b];
    act_free <= act_wait <= 2'd1 && !issue_activate;
    rcd_free <= rcd_wait <= 2'd1 && !issue_activate;
    write_free <= write_left <= 3'd1 && !write_start;
    read_free <= read_left <= 3'd1 && !read_start;
    read_line_free <= read_busy_line == '0 && !read_beat_now;
    if (mem_rst) begin
      bank_free <= '0;
      act_free <= 1'b0;
      rcd_free <= 1'b0;
      write_free <= 1'b0;
      read_free <= 1'b0;
      read_line_free <= 1'b0;
    end
  end

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      for (int b = 0; b < 4; b++)
        bank_wait[b] <= 4'(T_RC);
      act_wait <= '0;
      rcd_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++)
        if (bank_load_q[b])
          bank_wait[b] <= bank_value_q[b];
        else if (bank_wait[b] != '0)
          bank_wait[b] <= bank_wait[b] - 4'd1;
      if (act_wait != '0)
        act_wait <= act_wait - 2'd1;
      if (rcd_wait != '0)
        rcd_wait <= rcd_wait - 2'd1;

      if (issue_activate) begin
        act_wait <= 2'(T_RRD - 1);
        rcd_wait <= 2'(T_RCD - 1);
      end
    end
  end

  // open burst; a flush cancels the beats of an open read
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      open_valid <= 1'b0;
    end else if (issue_activate) begin
      open_valid <= 1'b1;
      open_write <= request_write;
      open_block <= request_block[7:0];
      open_mask <= request_mask;
      open_cancel <= read_flush;
    end else begin
      if (issue_access)
        open_valid <= 1'b0;
      if (read_flush)
        open_cancel <= 1'b1;
    end
  end

  assign open_take = open_mask & {8{open_write || !open_cancel}};

  // data bus bursts; write beat k is answered in cycle k + 1 after the command
  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      write_left <= '0;
      read_left <= '0;
      beat_valid <= 1'b0;
      beat_planned <= 1'b0;
    end else begin
      beat_valid <= 1'b0;
      beat_planned <= 1'b0;
      if (write_left != '0) begin
        write_left <= write_left - 3'd1;
        write_mask <= write_mask >> 1;
        beat_valid <= 1'b1;
        beat_planned <= write_mask[0];
      end
      if (read_left != '0) begin
        read_left <= read_left - 3'd1;
        read_mask <= read_mask >> 1;
      end
      if (issue_access && open_write) begin
        write_left <= 3'd7;
        write_mask <= open_take >> 1;
        beat_valid <= 1'b1;
        beat_planned <= open_take[0];
      end
      if (issue_access && !open_write) begin
        read_left <= 3'd7;
        read_mask <= open_take >> 1;
      end
      if (read_flush)
        read_mask <= '0;
    end
  end

  // read beat lines
  assign read_beat_now = (issue_access && !open_write) || read_left != '0;
  assign read_take_now = (issue_access && !open_write) ? open_take[0] && !read_flush
                                                       : read_left != '0 && read_mask[0] && !read_flush;

  always_ff @(posedge mem_clk) begin
    if (mem_rst) begin
      read_busy_line <= '0;
      read_take_line <= '0;
    end else begin
      read_busy_line <= {read_busy_line[READ_DELAY-3:0], read_beat_now};
      read_take_line <= {read_take_line[READ_DELAY-2:0], read_take_now};
      if (read_flush)
        read_take_line <= '0;
    end
  end

  // beats requested and not yet delivered; a new burst counts a cycle late
  logic [3:0] request_count;
  logic [3:0] accepted_count;
  always_comb begin
    request_count = '0;
    for (int i = 0; i < 8; i++)
      request_count = request_count + 4'(request_mask[i]);
  end

  always_ff @(posedge mem_clk) begin
    accepted_count <= (issue_activate && !request_write && !read_flush) ? request_count : 4'd0;
    if (mem_rst || read_flush)
      read_outstanding <= '0;
    else
      read_outstanding <= read_outstanding + 5'(accepted_count) - 5'(read_valid);
  end

  // second command stage, which also takes the write data
  logic [3:0]  cmd_q2;
  logic [1:0]  ba_q2;
  logic [12:0] addr_q2;
  logic [31:0] data_q2;
  logic        drive_q2;
  logic        mask_q2;

  always_ff @(posedge mem_clk) begin
    cmd_q2 <= cmd_q;
    ba_q2 <= ba_q;
    addr_q2 <= addr_q;
    data_q2 <= beat_data;
    drive_q2 <= beat_valid;
    mask_q2 <= beat_valid && !beat_enable;
    if (mem_rst) begin
      cmd_q2 <= CMD_INHIBIT;
      drive_q2 <= 1'b0;
      mask_q2 <= 1'b1;
    end
  end

  // I/O registers: every one of these is placed in the pin's I/O logic
  logic [3:0]  io_cmd;
  logic [1:0]  io_ba;
  logic [12:0] io_addr;
  logic [3:0]  io_dqm;
  logic [31:0] io_dq_out;
  logic [31:0] io_dq_oe;
  logic [31:0] io_dq_in;

  // The pins take their reset from a copy beside this logic, because mem_rst
  // comes from far across the device and would otherwise fan out to every
  // enable flop through one LUT. The pins thus see a reset one cycle later,
  // so the command and beat already in the second stage still leave. Every
  // reset holds the bus idle for far longer than any burst needs to finish.
  logic local_sdram_rst;

  initial begin
    local_sdram_rst = 1'b1;
    io_cmd = CMD_INHIBIT;
  end

  always_ff @(posedge mem_clk)
    local_sdram_rst <= mem_rst;

  always_ff @(posedge mem_clk) begin
    io_cmd <= cmd_q2;
    io_ba <= ba_q2;
    io_addr <= addr_q2;
    io_dq_out <= data_q2;
    io_dq_in <= sdram_dq_in;
    if (local_sdram_rst)
      io_cmd <= CMD_INHIBIT;
  end

  // one flop per pin, kept apart so that each can go into its own I/O logic
  for (genvar i = 0; i < 4; i++) begin : mask_flop
    initial io_dqm[i] = 1'b1;
    (* keep *) always_ff @(posedge mem_clk) io_dqm[i] <= mask_q2 || local_sdram_rst;
  end

  for (genvar i = 0; i < 32; i++) begin : enable_flop
    initial io_dq_oe[i] = 1'b0;
    (* keep *) always_ff @(posedge mem_clk) io_dq_oe[i] <= drive_q2 && !local_sdram_rst;
  end

  assign sdram_cke = cke;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = io_cmd;
  assign sdram_ba = io_ba;
  assign sdram_addr = io_addr;
  assign sdram_dqm = io_dqm;
  assign sdram_dq_out = io_dq_out;
  assign sdram_dq_oe = io_dq_oe;

  // read beat into the fabric
  always_ff @(posedge mem_clk) begin
    read_data <= io_dq_in;
    read_valid <= read_take_line[READ_DELAY-1] && !read_flush && !mem_rst;
  end

`ifndef SYNTHESIS
  // the pin reset against mem_rst of the cycle before, and the planned beats,
  // which the stream takes as valid
  logic reset_before;

  initial reset_before = 1'b1;

  always @(posedge mem_clk) begin
    reset_before <= mem_rst;
    if (local_sdram_rst != reset_before)
      $error("capture_sdram: pin reset %b, mem_rst was %b", local_sdram_rst, reset_before);
    if (beat_planned && !beat_valid)
      $error("capture_sdram: beat planned outside a write burst");
  end
`endif
endmodule
