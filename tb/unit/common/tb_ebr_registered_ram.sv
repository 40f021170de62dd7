module tb_ebr_registered_ram;
  timeunit 1ns;
  timeprecision 1ps;

  int errors = 0;
  logic clk = 1'b0;

  initial forever #5 clk = !clk;

  // Each shape is compared with a plain two-stage memory. Run with SYNTHESIS
  // defined and the DP16KD model, this checks the tiling against the latency
  // of the simulation branch.
  `define SHAPE(NAME, W, D) \
    logic NAME``_write; \
    logic [$clog2(D)-1:0] NAME``_write_address, NAME``_read_address; \
    logic [W-1:0] NAME``_write_data, NAME``_read_data, NAME``_expected; \
    logic [W-1:0] NAME``_reference [D]; \
    logic [W-1:0] NAME``_stage [2]; \
    ebr_registered_ram #(.WIDTH(W), .DEPTH(D)) NAME``_memory ( \
      .clk(clk), .write_enable(NAME``_write), .write_address(NAME``_write_address), \
      .write_data(NAME``_write_data), .read_address(NAME``_read_address), .read_data(NAME``_read_data)); \
    always @(posedge clk) begin \
      if (NAME``_write) NAME``_reference[NAME``_write_address] <= NAME``_write_data; \
      NAME``_stage[0] <= NAME``_reference[NAME``_read_address]; \
      NAME``_stage[1] <= NAME``_stage[0]; \
    end \
    assign NAME``_expected = NAME``_stage[1];

  // bank words and halves, buffer store, a narrow table
  `SHAPE(word, 144, 512)
  `SHAPE(half, 288, 512)
  `SHAPE(store, 32, 5760)
  `SHAPE(table, 53, 256)

  // FIFO shape: a read clock of its own and both read enables at random.
  // The read edges never meet a write edge, so a read never races a write.
  logic read_clk = 1'b0;
  logic fifo_write, fifo_read_enable, fifo_output_enable;
  logic [8:0] fifo_write_address, fifo_read_address;
  logic [65:0] fifo_write_data, fifo_read_data, fifo_expected;
  logic [65:0] fifo_reference [512];
  logic [65:0] fifo_stage;
  int fifo_reads = 0;

  initial begin
    #0.37;
    forever #3.55 read_clk = !read_clk;
  end

  ebr_registered_ram #(.WIDTH(66), .DEPTH(512), .OWN_READ_CLOCK(1'b1)) fifo_memory (
    .clk(clk), .write_enable(fifo_write), .write_address(fifo_write_address),
    .write_data(fifo_write_data), .read_clk(read_clk), .read_enable(fifo_read_enable),
    .output_enable(fifo_output_enable), .read_address(fifo_read_address), .read_data(fifo_read_data));

  always @(posedge clk)
    if (fifo_write) fifo_reference[fifo_write_address] <= fifo_write_data;

  always @(posedge read_clk) begin
    if (fifo_read_enable || fifo_output_enable) fifo_stage <= fifo_reference[fifo_read_address];
    if (fifo_output_enable) fifo_expected <= fifo_stage;
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  initial begin
    // every word is written once before the random phase reads it
    for (int i = 0; i < 5760; i++) begin
      @(negedge clk);
      {word_write, half_write, store_write, table_write} = '1;
      word_write_address = 9'(i);
      half_write_address = 9'(i);
      store_write_address = 13'(i);
      table_write_address = 8'(i);
      word_write_data = {5{$urandom}};
      half_write_data = {9{$urandom}};
      store_write_data = $urandom;
      table_write_data = {2{$urandom}};
      fifo_write = i < 512;
      fifo_write_address = 9'(i);
      fifo_write_data = {3{$urandom}};
    end
    fifo_write = 1'b0;

    // the FIFO shape reads on its own clock while the others run
    fork
      for (int cycle = 0; cycle < 8500; cycle++) begin
        @(negedge read_clk);
        if (cycle > 2) begin
          check(fifo_read_data === fifo_expected, "66 x 512 read on its own clock differs");
          fifo_reads++;
        end
        fifo_read_enable = 1'($urandom);
        fifo_output_enable = 1'($urandom);
        fifo_read_address = 9'($urandom);
      end
    join_none

    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      if (cycle > 2) begin
        check(word_read_data === word_expected, "144 x 512 read differs");
        check(half_read_data === half_expected, "288 x 512 read differs");
        check(store_read_data === store_expected, "32 x 5760 read differs");
        check(table_read_data === table_expected, "53 x 256 read differs");
      end
      word_write = 1'($urandom);
      half_write = 1'($urandom);
      store_write = 1'($urandom);
      table_write = 1'($urandom);
      word_write_address = 9'($urandom);
      half_write_address = 9'($urandom);
      store_write_address = 13'($urandom_range(0, 5759));
      table_write_address = 8'($urandom);
      word_write_data = {5{$urandom}};
      half_write_data = {9{$urandom}};
      store_write_data = $urandom;
      table_write_data = {2{$urandom}};
      fifo_write = 1'($urandom);
      fifo_write_address = 9'($urandom);
      fifo_write_data = {3{$urandom}};

      // a word read in its write cycle is undefined in the block, so it is never asked for
      do word_read_address = 9'($urandom); while (word_write && word_read_address == word_write_address);
      do half_read_address = 9'($urandom); while (half_write && half_read_address == half_write_address);
      do store_read_address = 13'($urandom_range(0, 5759));
      while (store_write && store_read_address == store_write_address);
      do table_read_address = 8'($urandom); while (table_write && table_read_address == table_write_address);
    end

    wait fork;
    check(fifo_reads > 8000, "FIFO shape stopped early");
    if (errors == 0)
      $display("PASS tb_ebr_registered_ram");
    else
      $fatal(1, "FAIL tb_ebr_registered_ram: %0d errors", errors);
    $finish;
  end
endmodule
