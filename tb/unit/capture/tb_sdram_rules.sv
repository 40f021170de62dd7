module sdram_rule_case #(
  parameter real T_RAS_MAX = 100000.0
) (
  input  int first,
  input  int last,
  input  int skip,
  output bit done,
  output int passed,
  output int failed
);
  timeunit 1ns;
  timeprecision 1ps;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] MODE      = 4'b0000;
  localparam logic [3:0] STOP      = 4'b0110;

  localparam logic [12:0] MODE_CL3 = 13'h033;
  localparam logic [12:0] MODE_CL2 = 13'h023;
  localparam logic [12:0] AUTO = 13'h400;

  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic [3:0]  command = NOP;
  logic [1:0]  ba = '0;
  logic [12:0] addr = '0;
  logic [3:0]  dqm = 4'hF;
  logic [31:0] dq_in = '0;
  logic        dq_in_driven = 1'b0;
  logic [31:0] dq_out;
  logic        dq_oe;

  // tRC and the CAS latency 2 clock need a clock faster than 100 MHz
  int  scenario;
  real period = 10.0;
  initial forever #(period / 2.0) clk = !clk;

  sdram_model #(
    .ROW_BITS(4),
    .T_RAS_MAX(T_RAS_MAX)
  ) device (
    .clk,
    .cke,
    .cs_n(command[3]),
    .ras_n(command[2]),
    .cas_n(command[1]),
    .we_n(command[0]),
    .ba,
    .addr,
    .dqm,
    .dq_in,
    .dq_in_driven,
    .dq_out,
    .dq_oe
  );

  int cas_latency = 3;
  int data_errors = 0;
  int beats_checked = 0;

  function automatic int cycles(real ns);
    return int'($ceil(ns / period - 0.001));
  endfunction

  function automatic logic [31:0] pattern(int bank, int row, int column);
    return {4'hC, 2'(bank), 12'(row), 9'(column), 5'd0} ^ 32'h0135_7BDF;
  endfunction

  // every call takes exactly one clock: the command is set up at the falling
  // edge and sampled at the next rising edge
  task automatic issue(logic [3:0] value, int bank = 0, logic [12:0] address = '0);
    @(negedge clk);
    command = value;
    ba = 2'(bank);
    addr = address;
  endtask

  task automatic idle(int count);
    repeat (count) issue(NOP);
  endtask

  task automatic drive_beats(int bank, int row, int column, int released);
    for (int i = 0; i < 8; i++) begin
      if (i > 0) @(negedge clk);
      dq_in = pattern(bank, row, column + i);
      dq_in_driven = i != released;
      dqm = 4'h0;
    end
    @(negedge clk);
    dq_in_driven = 1'b0;
    dqm = 4'hF;
  endtask

  // write beats go on from the command edge while later commands are issued
  task automatic write_burst(int bank, int row, int column, bit auto_precharge, int released = -1);
    issue(WRITE, bank, 13'(column) | (auto_precharge ? AUTO : 13'h0));
    fork
      drive_beats(bank, row, column, released);
    join_none
  endtask

  task automatic sample_beats(int bank, int row, int column, int latency);
    @(posedge clk);
    repeat (latency) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      if (i > 0) @(posedge clk);
      #(1.0);
      beats_checked++;
      if (!dq_oe || dq_out !== pattern(bank, row, column + i)) begin
        data_errors++;
        $display("FAIL %0t: read beat %0d of bank %0d row %0d at CAS latency %0d: %h", $realtime, i, bank,
                 row, latency, dq_out);
      end
    end
  endtask

  task automatic read_burst(int bank, int row, int column, bit auto_precharge, bit sample = 1'b1);
    issue(READ, bank, 13'(column) | (auto_precharge ? AUTO : 13'h0));
    if (sample)
      fork
        sample_beats(bank, row, column, cas_latency);
      join_none
  endtask

  task automatic set_mode(logic [12:0] word);
    issue(MODE, 0, word);
    if (word[6:4] == 3'd2 || word[6:4] == 3'd3)
      cas_latency = int'(word[6:4]);
  endtask

  // power-up wait, precharge all, refreshes and mode set
  task automatic power_up(int refreshes = 8, bit set = 1'b1);
    issue(NOP);
    cke = 1'b1;
    idle(cycles(100000.0) + 10);
    issue(PRECHARGE, 0, AUTO);
    idle(cycles(20.0) - 1);
    repeat (refreshes) begin
      issue(REFRESH);
      idle(cycles(70.0) - 1);
    end
    if (set) begin
      set_mode(MODE_CL3);
      idle(1);
    end
  endtask

  function automatic string expected_rule(int which);
    case (which)
      1: return "power-up wait";
      2: return "initialization order";
      3: return "command before initialization";
      4: return "CKE dropped";
      5: return "illegal command";
      6: return "activate of an open bank";
      7: return "access to a closed bank";
      8, 9: return "bank state";
      10: return "tRCD";
      11, 12: return "tRP";
      13: return "tRAS";
      14: return "tRAS max";
      15: return "tRC";
      16: return "tRRD";
      17, 18: return "tWR and tDAL";
      19: return "tRFC";
      20: return "tMRD";
      21: return "refresh interval";
      22: return "mode register";
      23: return "clock period for CAS latency";
      24: return "burst cut";
      25: return "write data not driven";
      26: return "data bus contention";
      27, 28: return "input setup and hold";
      default: return "";
    endcase
  endfunction

  function automatic void check(bit ok, string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL case %0d: %s", scenario, message);
    end
  endfunction

  // one case from a restarted device
  task automatic run_case();
    string rule;
    string flagged;
    int index;
    cke = 1'b0;
    command = NOP;
    ba = '0;
    addr = '0;
    dqm = 4'hF;
    dq_in = '0;
    dq_in_driven = 1'b0;
    period = scenario == 15 || scenario == 23 ? 7.5 : 10.0;
    repeat (2) @(negedge clk);
    device.restart();
    cas_latency = 3;
    data_errors = 0;
    beats_checked = 0;

    // each case breaks exactly one rule once, case 0 none
    case (scenario)
      0: begin
        power_up();

        // interleaved writes as the controller issues them, then reads back
        issue(ACTIVE, 0, 13'd5);
        idle(1);
        write_burst(0, 5, 0, 1'b1);
        idle(1);
        issue(ACTIVE, 1, 13'd6);
        idle(5);
        write_burst(1, 6, 8, 1'b1);
        idle(1);
        issue(ACTIVE, 2, 13'd7);
        idle(5);
        write_burst(2, 7, 16, 1'b1);
        idle(1);
        issue(ACTIVE, 3, 13'd8);
        idle(5);
        write_burst(3, 8, 24, 1'b0);
        idle(8);
        issue(PRECHARGE, 3);
        idle(4);

        issue(ACTIVE, 0, 13'd5);
        idle(1);
        read_burst(0, 5, 0, 1'b1);
        idle(1);
        issue(ACTIVE, 1, 13'd6);
        idle(5);
        read_burst(1, 6, 8, 1'b1);
        idle(11);
        issue(REFRESH);
        idle(cycles(70.0) - 1);

        // CAS latency 2 from the mode register
        set_mode(MODE_CL2);
        idle(1);
        issue(ACTIVE, 2, 13'd7);
        idle(1);
        read_burst(2, 7, 16, 1'b1);
        idle(1);
        issue(ACTIVE, 3, 13'd8);
        idle(5);
        read_burst(3, 8, 24, 1'b0);
        idle(7);
        issue(PRECHARGE, 3);
        idle(20);
      end

      1: begin
        @(negedge clk);
        cke = 1'b1;
        idle(cycles(50000.0));
        issue(PRECHARGE, 0, AUTO);
        power_up();
      end

      2: power_up(7);

      3: begin
        power_up(8, 1'b0);
        issue(ACTIVE, 0, 13'd1);
        idle(8);
      end

      4: begin
        power_up();
        @(negedge clk);
        cke = 1'b0;
        @(negedge clk);
        cke = 1'b1;
        idle(4);
      end

      5: begin
        power_up();
        issue(STOP);
        idle(4);
      end

      6: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(cycles(70.0) - 1);
        issue(ACTIVE, 0, 13'd2);
        idle(8);
      end

      7: begin
        power_up();
        read_burst(1, 0, 0, 1'b0, 1'b0);
        idle(16);
      end

      8: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(cycles(42.0));
        issue(REFRESH);
        idle(8);
      end

      // precharge while the auto precharge of a write is pending
      9: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(1);
        write_burst(0, 1, 0, 1'b1);
        idle(3);
        issue(PRECHARGE, 0);
        idle(16);
      end

      10: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        read_burst(0, 1, 0, 1'b0, 1'b0);
        idle(8);
        issue(PRECHARGE, 0);
        idle(8);
      end

      11: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(5);
        issue(PRECHARGE, 0);
        issue(ACTIVE, 0, 13'd2);
        idle(8);
      end

      // refresh inside tRP
      12: begin
        power_up();
        issue(ACTIVE, 2, 13'd1);
        idle(5);
        issue(PRECHARGE, 2);
        issue(REFRESH);
        idle(8);
      end

      13: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(3);
        issue(PRECHARGE, 0);
        idle(8);
      end

      // run with tRAS max shortened to 2 us, so that no refresh is due
      14: begin
        power_up();
        issue(ACTIVE, 1, 13'd1);
        idle(cycles(2500.0));
        issue(PRECHARGE, 1);
        idle(8);
      end

      // run at 7.5 ns, because at 10 ns tRC follows from tRAS and tRP
      15: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(5);
        issue(PRECHARGE, 0);
        idle(2);
        issue(ACTIVE, 0, 13'd2);
        idle(10);
      end

      16: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        issue(ACTIVE, 1, 13'd1);
        idle(8);
      end

      17: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(1);
        write_burst(0, 1, 0, 1'b0);
        idle(7);
        issue(PRECHARGE, 0);
        idle(8);
      end

      // activate after a write with auto precharge, inside tWR + tRP
      18: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(1);
        write_burst(0, 1, 0, 1'b1);
        idle(9);
        issue(ACTIVE, 0, 13'd2);
        idle(8);
      end

      19: begin
        power_up();
        issue(REFRESH);
        idle(cycles(70.0) - 2);
        issue(ACTIVE, 0, 13'd1);
        idle(8);
      end

      20: begin
        power_up();
        set_mode(MODE_CL3);
        issue(ACTIVE, 0, 13'd1);
        idle(8);
      end

      21: begin
        power_up();
        idle(700 - 2 - 8);
        issue(REFRESH);
        idle(730 - 1);
        issue(REFRESH);
        idle(8);
      end

      22: begin
        power_up();
        issue(MODE, 0, 13'h032);
        idle(8);
      end

      // run at 7.5 ns, too fast for CAS latency 2 only
      23: begin
        power_up();
        set_mode(MODE_CL2);
        idle(8);
      end

      24: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(1);
        read_burst(0, 1, 0, 1'b0, 1'b0);
        idle(1);
        read_burst(0, 1, 8, 1'b0, 1'b0);
        idle(8);
        issue(PRECHARGE, 0);
        idle(8);
      end

      25: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(1);
        write_burst(0, 1, 0, 1'b1, 3);
        idle(16);
      end

      // the controller drives the bus for one clock inside a read burst
      26: begin
        power_up();
        issue(ACTIVE, 0, 13'd1);
        idle(1);
        read_burst(0, 1, 0, 1'b1, 1'b0);
        idle(4);
        dq_in_driven = 1'b1;
        idle(1);
        dq_in_driven = 1'b0;
        idle(12);
      end

      // an address 1.0 ns before an edge, then 0.5 ns after one
      27: begin
        power_up();
        @(posedge clk);
        #(period - 1.0);
        addr = 13'h0001;
        idle(4);
      end

      28: begin
        power_up();
        @(posedge clk);
        #(0.5);
        addr = 13'h0001;
        idle(4);
      end

      default: check(1'b0, "no such case");
    endcase

    idle(20);

    flagged = "";
    foreach (device.rule_name[r])
      if (device.rule_violations[r] != 0)
        flagged = {flagged, $sformatf(" %s (%0d)", device.rule_name[r], device.rule_violations[r])};
    rule = expected_rule(scenario);
    if (rule == "") begin
      $display("case %0d, no rule broken: flagged%s", scenario, flagged == "" ? " none" : flagged);
      check(device.violations == 0, $sformatf("%0d violations in a clean sequence", device.violations));
      check(data_errors == 0 && beats_checked == 32,
            $sformatf("%0d of %0d read beats wrong", data_errors, beats_checked));
      check(device.unchecked_rules() == 0, "every rule checked in the clean sequence");
    end else begin
      index = -1;
      foreach (device.rule_name[r])
        if (device.rule_name[r] == rule)
          index = r;
      $display("case %0d, %s broken once: flagged%s", scenario, rule, flagged == "" ? " none" : flagged);
      check(index >= 0, $sformatf("the model has no rule %s", rule));
      check(index >= 0 && device.rule_violations[index] == 1 && device.violations == 1,
            $sformatf("%s: %0d violations, %0d of that rule", rule, device.violations,
                      index >= 0 ? device.rule_violations[index] : 0));
    end
  endtask

  initial begin
    done = 1'b0;
    passed = 0;
    failed = 0;
    for (int c = first; c <= last; c++)
      if (c != skip) begin
        scenario = c;
        run_case();
      end
    done = 1'b1;
  end
endmodule

module tb_sdram_rules;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES = 29;

  int cases = CASES;
  string expected [CASES];
  bit done [2];
  int passed [2];
  int failed [2];

  // tRAS max is reached only with the limit lowered below the refresh interval
  sdram_rule_case #(
    .T_RAS_MAX(100000.0)
  ) main_run (
    .first(0),
    .last(CASES - 1),
    .skip(14),
    .done(done[0]),
    .passed(passed[0]),
    .failed(failed[0])
  );

  sdram_rule_case #(
    .T_RAS_MAX(2000.0)
  ) short_run (
    .first(14),
    .last(14),
    .skip(-1),
    .done(done[1]),
    .passed(passed[1]),
    .failed(failed[1])
  );

  function automatic bit all_done();
    foreach (done[c])
      if (!done[c]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int total_passed = 0;
    int total_failed = 0;
    while (!all_done() && $realtime < 5.0e6)
      #(1000.0);
    foreach (done[c]) begin
      total_passed += passed[c];
      total_failed += failed[c];
      if (!done[c]) begin
        total_failed++;
        $display("FAIL run %0d did not finish", c);
      end
    end

    // every rule of the model is broken by some case, with a variable loop
    // bound, because unrolled loops copy the name table into every comparison
    for (int c = 0; c < cases; c++)
      expected[c] = main_run.expected_rule(c);
    foreach (main_run.device.rule_name[r]) begin
      bit covered;
      covered = 1'b0;
      for (int c = 0; c < cases; c++)
        if (expected[c] == main_run.device.rule_name[r])
          covered = 1'b1;
      if (covered) begin
        total_passed++;
      end else begin
        total_failed++;
        $display("FAIL no case breaks rule %s", main_run.device.rule_name[r]);
      end
    end

    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0)
      $fatal(1, "sdram rule self-test failed");
    $finish;
  end
endmodule
