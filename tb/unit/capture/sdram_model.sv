module sdram_model #(
  parameter int  ROW_BITS = 12,
  parameter int  COLUMN_BITS = 9,
  parameter int  INIT_REFRESHES = 8,
  parameter int  T_MRD_CLOCKS = 2,
  parameter real T_POWER_UP = 100000.0,
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 70.0,
  parameter real T_RRD = 14.0,
  parameter real T_WR = 14.0,
  parameter real T_RFC = 70.0,
  // the controller promises 7.2 us, tighter than the part's 64 ms / 8,192
  parameter real T_REFI = 7200.0,
  parameter real T_CK_CL2 = 10.0,
  parameter real T_CK_CL3 = 7.0,
  parameter real T_AC_CL2 = 6.0,
  parameter real T_AC_CL3 = 5.5,
  parameter real T_OH = 2.5,
  parameter real T_LZ = 1.0,
  parameter real T_HZ = 5.5,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter int  PRINT_LIMIT = 20
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_oe
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 4 << (ROW_BITS + COLUMN_BITS);
  localparam real SLACK = 0.001;
  localparam real NEVER = 1.0e18;

  typedef enum int {
    RULE_POWER_UP,
    RULE_INIT_ORDER,
    RULE_UNINITIALIZED,
    RULE_CKE,
    RULE_COMMAND,
    RULE_ACTIVATE_OPEN,
    RULE_CLOSED_ACCESS,
    RULE_BANK_STATE,
    RULE_TRCD,
    RULE_TRP,
    RULE_TRAS,
    RULE_TRAS_MAX,
    RULE_TRC,
    RULE_TRRD,
    RULE_TWR,
    RULE_TRFC,
    RULE_TMRD,
    RULE_REFRESH_INTERVAL,
    RULE_MODE,
    RULE_CLOCK,
    RULE_BURST_CUT,
    RULE_WRITE_DATA,
    RULE_CONTENTION,
    RULE_SETUP_HOLD,
    RULE_COUNT
  } rule_t;

  string rule_name [RULE_COUNT] = '{
    "power-up wait", "initialization order", "command before initialization", "CKE dropped",
    "illegal command", "activate of an open bank", "access to a closed bank", "bank state",
    "tRCD", "tRP", "tRAS", "tRAS max", "tRC", "tRRD", "tWR and tDAL", "tRFC", "tMRD",
    "refresh interval", "mode register", "clock period for CAS latency", "burst cut",
    "write data not driven", "data bus contention", "input setup and hold"
  };

  int violations = 0;
  int rule_violations [RULE_COUNT];
  int rule_checks [RULE_COUNT];

  logic [31:0] memory [WORDS];

  // bank state; idle_time is NEVER while an auto precharge waits for its burst
  logic       bank_active [4];
  logic [ROW_BITS-1:0] bank_row [4];
  real        act_time [4];
  real        idle_time [4];
  logic       auto_closing [4];
  logic       write_closing [4];
  logic       ras_max_flagged [4];
  real        last_write_time [4];
  real        last_act_any;
  real        last_rise;
  real        last_input_change;

  // device state
  real        first_edge;
  real        last_edge;
  real        period;
  longint     edge_count;
  real        refresh_time;
  real        last_refresh;
  logic       refresh_late;
  longint     mode_edge;
  logic       precharged;
  int         init_refreshes;
  logic       initialized;
  logic       cke_high;
  logic       cke_dropped;
  logic       clock_short;
  int         cas_latency;
  int         refreshes;
  real        refresh_gap_max;
  int         activates;
  int         writes;
  int         reads;

  // burst in progress
  logic       burst_write;
  int         burst_left;
  int         burst_bank;
  int         burst_row;
  int         burst_column;
  int         burst_beat;
  logic       burst_auto;
  real        burst_act_time;

  // read output
  int         drive_count;
  int         data_count;
  logic [31:0] data_now;

  // a self-test runs one case after another on the same device
  function automatic void restart();
    for (int r = 0; r < RULE_COUNT; r++) begin
      rule_violations[r] = 0;
      rule_checks[r] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 1'b0;
      act_time[b] = -1.0e9;
      idle_time[b] = 0.0;
      auto_closing[b] = 1'b0;
      write_closing[b] = 1'b0;
      ras_max_flagged[b] = 1'b0;
      last_write_time[b] = -1.0e9;
    end
    last_act_any = -1.0e9;
    last_rise = -1.0e9;
    last_input_change = -1.0e9;
    first_edge = -1.0;
    last_edge = -1.0;
    period = 0.0;
    edge_count = 0;
    refresh_time = -1.0e9;
    last_refresh = -1.0;
    refresh_late = 1'b0;
    mode_edge = -100;
    precharged = 1'b0;
    init_refreshes = 0;
    initialized = 1'b0;
    cke_high = 1'b0;
    cke_dropped = 1'b0;
    clock_short = 1'b0;
    cas_latency = 3;
    burst_left = 0;
    drive_count = 0;
    data_count = 0;
    data_now = '0;
    refreshes = 0;
    refresh_gap_max = 0.0;
    activates = 0;
    writes = 0;
    reads = 0;
    violations = 0;
  endfunction

  initial restart();

  function automatic void check(rule_t rule, logic ok, string message);
    rule_checks[rule]++;
    if (!ok) begin
      rule_violations[rule]++;
      violations++;
      if (rule_violations[rule] <= PRINT_LIMIT)
        $display("ERROR sdram %0t: %s: %s", $realtime, rule_name[rule], message);
      if (rule_violations[rule] == PRINT_LIMIT)
        $display("ERROR sdram %0t: %s: further violations are counted only", $realtime, rule_name[rule]);
    end
  endfunction

  function automatic int word_index(int bank, int row, int column);
    return (bank << (ROW_BITS + COLUMN_BITS)) | (row << COLUMN_BITS) | column;
  endfunction

  function automatic logic [31:0] peek(int bank, int row, int column);
    return memory[word_index(bank, row, column)];
  endfunction

  // rules that only a fault reaches are left out
  function automatic int unchecked_rules();
    int count = 0;
    for (int r = 0; r < RULE_COUNT; r++)
      if (rule_checks[r] == 0 && r != RULE_TRAS_MAX && r != RULE_COMMAND && r != RULE_CKE &&
          r != RULE_CONTENTION) begin
        $display("sdram rule %s never checked", rule_name[r]);
        count++;
      end
    return count;
  endfunction

  function automatic void report();
    $display("sdram: %0d activates, %0d writes, %0d reads, %0d refreshes, longest refresh gap %0.1f ns",
             activates, writes, reads, refreshes, refresh_gap_max);
    for (int r = 0; r < RULE_COUNT; r++)
      $display("sdram rule %-30s checked %0d, violated %0d", rule_name[r], rule_checks[r], rule_violations[r]);
  endfunction

  // an activate, refresh or mode set needs the bank precharged
  function automatic void check_idle(int bank, real now, rule_t open_rule, string what);
    check(open_rule, !bank_active[bank], $sformatf("%s with bank %0d open", what, bank));
    if (!bank_active[bank]) begin
      if (write_closing[bank])
        check(RULE_TWR, now + SLACK >= idle_time[bank],
              $sformatf("%s inside tDAL of bank %0d", what, bank));
      else
        check(RULE_TRP, now + SLACK >= idle_time[bank],
              $sformatf("%s inside tRP of bank %0d", what, bank));
    end
  endfunction

  // the auto precharge of a burst starts tWR after its last write beat, or
  // with the edge after its last read beat
  function automatic void close_burst(real now, logic cut);
    automatic real start;
    if (burst_write)
      start = now + T_WR;
    else
      start = cut ? now : now + period;
    check(RULE_TRAS, start + SLACK >= burst_act_time + T_RAS,
          $sformatf("auto precharge of bank %0d before tRAS", burst_bank));
    idle_time[burst_bank] = start + T_RP;
  endfunction

  task automatic drive_beat(real start, real stop, logic [31:0] value);
    #(start - $realtime);
    data_now = value;
    data_count++;
    #(stop - start);
    data_count--;
  endtask

  task automatic drive_window(real start, real stop);
    #(start - $realtime);
    drive_count++;
    #(stop - start);
    drive_count--;
  endtask

  // junk between the valid windows, so a read sampled off its window fails
  always_comb begin
    dq_oe = drive_count > 0;
    dq_out = data_count > 0 ? data_now : 32'hA5C3_0F96 ^ {16'd0, 16'(edge_count)};
  end

  always @(posedge clk) begin
    automatic real now = $realtime;
    automatic logic [3:0] command = {cs_n, ras_n, cas_n, we_n};
    automatic int bank = int'(ba);
    automatic int left_before;

    // the first edge may come with the pins leaving X
    if (first_edge >= 0.0)
      check(RULE_SETUP_HOLD, now - last_input_change + SLACK >= T_IS,
            $sformatf("inputs changed %0.2f ns before the clock edge", now - last_input_change));
    last_rise = now;
    if (first_edge < 0.0)
      first_edge = now;
    if (last_edge >= 0.0)
      period = now - last_edge;
    last_edge = now;
    edge_count++;
    left_before = burst_left;

    // write beats and read beats on this edge
    if (burst_left > 0) begin
      automatic int column = (burst_column & ~7) | ((burst_column + burst_beat) & 7);
      automatic int index = word_index(burst_bank, burst_row, column);
      if (burst_write) begin
        check(RULE_WRITE_DATA, dqm == 4'hF || dq_in_driven, "unmasked beat with the data pins released");
        for (int b = 0; b < 4; b++)
          if (!dqm[b])
            memory[index][8*b +: 8] = dq_in[8*b +: 8];
        last_write_time[burst_bank] = now;
      end
      burst_beat++;
      burst_left--;
      if (burst_left == 0 && burst_auto)
        close_burst(now, 1'b0);
    end

    // the controller uses neither power-down nor clock suspend
    if (cke !== 1'b1) begin
      check(RULE_CKE, !cke_high || cke_dropped, "clock enable low after it was raised");
      cke_dropped = cke_high;
    end else begin
      cke_high = 1'b1;
      cke_dropped = 1'b0;

      // refresh interval and tRAS max, once for each late refresh or long activation
      if (initialized && last_refresh >= 0.0 && now - last_refresh > T_REFI + SLACK && !refresh_late) begin
        refresh_late = 1'b1;
        check(RULE_REFRESH_INTERVAL, 1'b0, $sformatf("%0.1f ns since the last refresh", now - last_refresh));
      end
      for (int b = 0; b < 4; b++)
        if (bank_active[b] && !ras_max_flagged[b] && now - act_time[b] > T_RAS_MAX + SLACK) begin
          ras_max_flagged[b] = 1'b1;
          check(RULE_TRAS_MAX, 1'b0, $sformatf("bank %0d open for %0.1f ns", b, now - act_time[b]));
        end

      if (command[3] == 1'b0 && command != 4'b0111) begin
        check(RULE_POWER_UP, now - first_edge + SLACK >= T_POWER_UP, "command before the power-up wait");
        check(RULE_TRFC, now + SLACK >= refresh_time + T_RFC, "command inside tRFC");
        check(RULE_TMRD, edge_count - mode_edge >= T_MRD_CLOCKS, "command inside tMRD");

        case (command)
          4'b0011: begin
            activates++;
            check(RULE_UNINITIALIZED, initialized, "activate before the mode register is set");
            check_idle(bank, now, RULE_ACTIVATE_OPEN, "activate");
            check(RULE_TRC, now - act_time[bank] + SLACK >= T_RC,
                  $sformatf("activate of bank %0d inside tRC", bank));
            check(RULE_TRRD, now - last_act_any + SLACK >= T_RRD, "activate inside tRRD");
            bank_active[bank] = 1'b1;
            bank_row[bank] = addr[ROW_BITS-1:0];
            act_time[bank] = now;
            last_act_any = now;
            auto_closing[bank] = 1'b0;
            write_closing[bank] = 1'b0;
            ras_max_flagged[bank] = 1'b0;
          end

          4'b0101, 4'b0100: begin
            automatic logic is_write = command[0] == 1'b0;
            check(RULE_UNINITIALIZED, initialized, "read or write before the mode register is set");
            check(RULE_CLOSED_ACCESS, bank_active[bank], $sformatf("read or write to closed bank %0d", bank));
            if (bank_active[bank])
              check(RULE_TRCD, now - act_time[bank] + SLACK >= T_RCD, "read or write inside tRCD");
            check(RULE_BURST_CUT, left_before == 0, "burst cut by a new read or write");
            if (left_before > 0 && burst_auto)
              close_burst(now, 1'b1);
            if (is_write) writes++; else reads++;
            burst_write = is_write;
            burst_bank = bank;
            burst_row = int'(bank_row[bank]);
            burst_column = int'(addr[COLUMN_BITS-1:0]);
            burst_auto = addr[10];
            burst_act_time = act_time[bank];
            if (addr[10]) begin
              bank_active[bank] = 1'b0;
              auto_closing[bank] = 1'b1;
              write_closing[bank] = is_write;
              idle_time[bank] = NEVER;
            end
            if (!is_write) begin
              automatic real tac = cas_latency == 2 ? T_AC_CL2 : T_AC_CL3;
              automatic real first = now + real'(cas_latency - 1) * period;
              for (int i = 0; i < 8; i++) begin
                automatic int column = (burst_column & ~7) | ((burst_column + i) & 7);
                automatic logic [31:0] value = memory[word_index(bank, burst_row, column)];
                automatic real start = first + real'(i) * period + tac;
                automatic real stop = first + real'(i + 1) * period + T_OH;
                fork
                  drive_beat(start, stop, value);
                join_none
              end
              fork
                drive_window(first + T_LZ, first + 8.0 * period + T_HZ);
              join_none
            end
            // the beat on the command edge is taken here, the others on the next edges
            if (is_write) begin
              check(RULE_WRITE_DATA, dqm == 4'hF || dq_in_driven, "unmasked beat with the data pins released");
              for (int b = 0; b < 4; b++)
                if (!dqm[b])
                  memory[word_index(bank, burst_row, burst_column)][8*b +: 8] = dq_in[8*b +: 8];
              last_write_time[bank] = now;
            end
            burst_beat = 1;
            burst_left = 7;
          end

          4'b0010: begin
            for (int b = 0; b < 4; b++) begin
              if (addr[10] || b == bank) begin
                check(RULE_BANK_STATE, !(auto_closing[b] && now + SLACK < idle_time[b]),
                      $sformatf("precharge of bank %0d during its auto precharge", b));
                if (bank_active[b]) begin
                  check(RULE_TRAS, now - act_time[b] + SLACK >= T_RAS,
                        $sformatf("precharge of bank %0d inside tRAS", b));
                  check(RULE_TWR, now - last_write_time[b] + SLACK >= T_WR,
                        $sformatf("precharge of bank %0d inside tWR", b));
                  bank_active[b] = 1'b0;
                  write_closing[b] = 1'b0;
                  idle_time[b] = now + T_RP;
                end
              end
            end
            if (addr[10] && !initialized && now - first_edge + SLACK >= T_POWER_UP)
              precharged = 1'b1;
          end

          4'b0001: begin
            refreshes++;
            for (int b = 0; b < 4; b++)
              check_idle(b, now, RULE_BANK_STATE, "refresh");
            if (initialized && last_refresh >= 0.0) begin
              // a late refresh was counted on the edge where it became late
              rule_checks[RULE_REFRESH_INTERVAL]++;
              if (now - last_refresh > refresh_gap_max)
                refresh_gap_max = now - last_refresh;
            end
            refresh_time = now;
            last_refresh = now;
            refresh_late = 1'b0;
            if (!initialized && precharged)
              init_refreshes++;
          end

          4'b0000: begin
            for (int b = 0; b < 4; b++)
              check_idle(b, now, RULE_BANK_STATE, "mode register set");
            check(RULE_MODE, addr[2:0] == 3'b011 && addr[3] == 1'b0 && addr[12:7] == '0 &&
                  (addr[6:4] == 3'd2 || addr[6:4] == 3'd3),
                  $sformatf("mode word %h is not burst 8, sequential, CAS latency 2 or 3", addr));
            cas_latency = int'(addr[6:4]);
            mode_edge = edge_count;
            if (!initialized) begin
              check(RULE_INIT_ORDER, precharged && init_refreshes >= INIT_REFRESHES,
                    $sformatf("mode set after %0d refreshes", init_refreshes));
              initialized = precharged && init_refreshes >= INIT_REFRESHES;
            end
          end

          default:
            check(RULE_COMMAND, 1'b0, $sformatf("command %b is not used by this controller", command));
        endcase
      end

      // once for each stretch of short clocks
      if (initialized && period > 0.0) begin
        automatic logic short_now = period + SLACK < (cas_latency == 2 ? T_CK_CL2 : T_CK_CL3);
        check(RULE_CLOCK, !short_now || clock_short,
              $sformatf("%0.2f ns clock at CAS latency %0d", period, cas_latency));
        clock_short = short_now;
      end
    end
  end

  // pins that change together count once; write data only while driven
  function automatic void input_changed();
    if ($realtime != last_input_change) begin
      check(RULE_SETUP_HOLD, $realtime - last_rise + SLACK >= T_IH,
            $sformatf("inputs changed %0.2f ns after the clock edge", $realtime - last_rise));
      last_input_change = $realtime;
    end
  endfunction

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm)
    input_changed();

  always @(dq_in)
    if (dq_in_driven)
      input_changed();

  // the controller must never drive while the device does
  always @(dq_oe or dq_in_driven)
    if (dq_oe && dq_in_driven)
      check(RULE_CONTENTION, 1'b0, "both ends drive the data pins");

  final
    if (violations != 0)
      $display("ERROR sdram: %0d timing violations in all", violations);
endmodule
