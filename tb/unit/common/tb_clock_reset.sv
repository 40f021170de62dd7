module tb_clock_reset;
  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  logic ref_clk = 1'b0;
  logic dp_rst_req = 1'b0;
  logic eth_rst_req = 1'b0;
  logic mem_rst_req = 1'b0;
  logic flash_rst_req = 1'b0;
  wire dp_clk, eth_clk, mem_clk;
  wire pll_a_lock, pll_b_lock;
  wire dp_rst, eth_rst, mem_rst, flash_rst;

  // a longer high phase makes both PLLs lose lock
  realtime ref_high = 20;
  initial forever begin
    #20 ref_clk = 1'b1;
    #(ref_high) ref_clk = 1'b0;
  end

  clock_reset dut (
    .ref_clk(ref_clk), .dp_clk(dp_clk), .eth_clk(eth_clk),
    .mem_clk(mem_clk), .pll_a_lock(pll_a_lock), .pll_b_lock(pll_b_lock),
    .dp_rst(dp_rst), .eth_rst(eth_rst), .mem_rst(mem_rst), .flash_rst(flash_rst),
    .dp_rst_req(dp_rst_req), .eth_rst_req(eth_rst_req), .mem_rst_req(mem_rst_req),
    .flash_rst_req(flash_rst_req)
  );

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // rising edges of each domain clock since a mark, dp_clk counted twice
  // for the two resets on it
  int dp_edges, eth_edges, mem_edges, flash_edges;
  always @(posedge dp_clk) dp_edges++;
  always @(posedge dp_clk) flash_edges++;
  always @(posedge eth_clk) eth_edges++;
  always @(posedge mem_clk) mem_edges++;

  // reset assertions per domain
  int dp_resets, eth_resets, mem_resets, flash_resets;
  always @(posedge dp_rst) dp_resets++;
  always @(posedge eth_rst) eth_resets++;
  always @(posedge mem_rst) mem_resets++;
  always @(posedge flash_rst) flash_resets++;

  task automatic check_resets(int dp, int eth, int mem, int flash, string cause);
    check(dp_resets == dp && eth_resets == eth && mem_resets == mem && flash_resets == flash,
          $sformatf("after %s: %0d/%0d/%0d/%0d dp/eth/mem/flash resets, expected %0d/%0d/%0d/%0d", cause,
                    dp_resets, eth_resets, mem_resets, flash_resets, dp, eth, mem, flash));
  endtask

  // flash_rst follows PLL A's lock at once and is never released without it
  int lock_losses;
  always @(negedge pll_a_lock) begin
    lock_losses++;
    #0.01 check(flash_rst === 1'b1, "flash_rst not asserted when PLL A lost lock");
  end

  always @(negedge flash_rst)
    check(pll_a_lock === 1'b1, "flash_rst released while PLL A is out of lock");

  realtime last_rise [3];
  realtime period [3];
  wire [2:0] clocks = {mem_clk, eth_clk, dp_clk};
  for (genvar k = 0; k < 3; k++) begin : measure
    always @(posedge clocks[k]) begin
      period[k] = $realtime - last_rise[k];
      last_rise[k] = $realtime;
    end
  end

  function automatic bit near(realtime value, realtime expected);
    return value > expected - 0.002 && value < expected + 0.002;
  endfunction

  // Reset falls on the 19th edge of its own clock after the cause goes
  // away. LOCK changes on a reference edge, where every output has an
  // edge too, so that one edge may or may not count.
  localparam int RELEASE_EDGES = 19;

  task automatic check_release(int domain);
    int edges;
    case (domain)
      0: begin
        dp_edges = 0;
        wait (dp_rst === 1'b0);
        edges = dp_edges;
      end
      1: begin
        eth_edges = 0;
        wait (eth_rst === 1'b0);
        edges = eth_edges;
      end
      2: begin
        mem_edges = 0;
        wait (mem_rst === 1'b0);
        edges = mem_edges;
      end
      default: begin
        flash_edges = 0;
        wait (flash_rst === 1'b0);
        edges = flash_edges;
      end
    endcase
    check(edges == RELEASE_EDGES, $sformatf("domain %0d released on edge %0d, expected %0d", domain, edges,
                                            RELEASE_EDGES));
  endtask

  initial begin
    #1;
    check(dp_rst === 1'b1 && eth_rst === 1'b1 && mem_rst === 1'b1 && flash_rst === 1'b1,
          "resets not asserted before lock");

    // release after lock
    fork
      begin
        wait (pll_a_lock === 1'b1);
        check(dp_rst === 1'b1 && eth_rst === 1'b1 && flash_rst === 1'b1, "PLL A domains left reset before lock");
        fork
          begin
            dp_edges = 0;
            wait (dp_rst === 1'b0);
            check(dp_edges == RELEASE_EDGES - 1 || dp_edges == RELEASE_EDGES,
                  $sformatf("dp_rst released on edge %0d after lock", dp_edges));
          end
          begin
            eth_edges = 0;
            wait (eth_rst === 1'b0);
            check(eth_edges == RELEASE_EDGES - 1 || eth_edges == RELEASE_EDGES,
                  $sformatf("eth_rst released on edge %0d after lock", eth_edges));
          end
          begin
            flash_edges = 0;
            wait (flash_rst === 1'b0);
            check(flash_edges == RELEASE_EDGES - 1 || flash_edges == RELEASE_EDGES,
                  $sformatf("flash_rst released on dp_clk edge %0d after lock", flash_edges));
          end
        join
      end
      begin
        wait (pll_b_lock === 1'b1);
        check(mem_rst === 1'b1, "mem domain left reset before lock");
        mem_edges = 0;
        wait (mem_rst === 1'b0);
        check(mem_edges == RELEASE_EDGES - 1 || mem_edges == RELEASE_EDGES,
                  $sformatf("mem_rst released on edge %0d after lock", mem_edges));
      end
    join
    #200;

    // frequencies and phases
    check(near(period[0], 13.3333), $sformatf("dp_clk period %f", period[0]));
    check(near(period[1], 8.0), $sformatf("eth_clk period %f", period[1]));
    check(near(period[2], 10.0), $sformatf("mem_clk period %f", period[2]));

    // one request resets its own domain only, a pulse of one eth_clk cycle
    dp_resets = 0;
    eth_resets = 0;
    mem_resets = 0;
    flash_resets = 0;
    @(posedge eth_clk);
    #0.1 dp_rst_req = 1'b1;
    #0.01 check(dp_rst === 1'b1, "dp_rst not asserted at once");
    @(posedge eth_clk);
    #0.1 dp_rst_req = 1'b0;
    check_release(0);
    repeat (10) @(posedge eth_clk);
    check_resets(1, 0, 0, 0, "dp_rst_req");
    for (int k = 0; k < 3; k++) begin
      // a pulse of one dp_clk cycle into eth, then of one eth_clk cycle into mem
      @(posedge dp_clk);
      #0.1 eth_rst_req = 1'b1;
      @(posedge dp_clk);
      #0.1 eth_rst_req = 1'b0;
      check_release(1);
      repeat (10) @(posedge dp_clk);
      check_resets(1, k + 1, k, 0, "eth_rst_req");
      @(posedge eth_clk);
      #(0.7 * k) mem_rst_req = 1'b1;
      #8 mem_rst_req = 1'b0;
      check_release(2);
      repeat (10) @(posedge mem_clk);
      check_resets(1, k + 1, k + 1, 0, "mem_rst_req");
    end

    // flash_rst_req alone, a pulse of one eth_clk cycle
    @(posedge eth_clk);
    #0.1 flash_rst_req = 1'b1;
    #0.01 check(flash_rst === 1'b1, "flash_rst not asserted at once");
    @(posedge eth_clk);
    #0.1 flash_rst_req = 1'b0;
    check_release(3);
    repeat (10) @(posedge dp_clk);
    check_resets(1, 3, 3, 1, "flash_rst_req");

    // PLL A out of lock: its clocks stop, then run for a while before LOCK
    // returns, and flash_rst must hold through all of it
    lock_losses = 0;
    @(negedge ref_clk);
    ref_high = 30;
    @(negedge ref_clk);
    ref_high = 20;
    wait (pll_a_lock === 1'b0);
    flash_edges = 0;
    wait (pll_a_lock === 1'b1);
    check(flash_rst === 1'b1 && flash_edges > 100,
          $sformatf("flash_rst %b at the return of lock, after %0d dp_clk edges", flash_rst, flash_edges));
    flash_edges = 0;
    wait (flash_rst === 1'b0);
    check(flash_edges == RELEASE_EDGES - 1 || flash_edges == RELEASE_EDGES,
          $sformatf("flash_rst released on dp_clk edge %0d after lock", flash_edges));
    wait (pll_b_lock === 1'b1 && eth_rst === 1'b0 && mem_rst === 1'b0);
    repeat (10) @(posedge dp_clk);
    check_resets(2, 4, 4, 2, "a lost lock of both PLLs");
    check(lock_losses == 1, $sformatf("PLL A lost lock %0d times", lock_losses));

    if (errors == 0)
      $display("PASS tb_clock_reset");
    else
      $fatal(1, "FAIL tb_clock_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL tb_clock_reset: time-out");
  end
endmodule
