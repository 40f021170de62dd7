module cell_models (
  input  logic               clk,
  input  logic               rst,
  input  logic               store_write,
  input  logic [12:0]        store_write_address,
  input  logic [31:0]        store_write_data,
  input  logic [12:0]        store_read_address,
  output logic [31:0]        store_read_data,
  input  logic               table_write,
  input  logic [9:0]         table_address,
  input  logic [35:0]        table_write_data,
  output logic [35:0]        table_read_data,
  input  logic               wide_write,
  input  logic [8:0]         wide_write_address,
  input  logic [71:0]        wide_write_data,
  input  logic [8:0]         wide_read_address,
  output logic [71:0]        wide_read_data,
  input  logic signed [17:0] factor_a,
  input  logic signed [17:0] factor_b,
  output logic signed [35:0] product,
  input  logic [15:0]        count_a,
  input  logic [16:0]        count_b,
  output logic [32:0]        count_product,
  output logic signed [35:0] block_product,
  output logic signed [35:0] staged_product
);
  // three symbols of one link, read through an output register
  logic [31:0] store [5760];
  logic [31:0] store_word;

  always_ff @(posedge clk) begin
    if (store_write) store[store_write_address] <= store_write_data;
    store_word <= store[store_read_address];
    store_read_data <= store_word;
  end

  // one port, read first, read register with asynchronous reset
  logic [35:0] table_memory [1024];

  always_ff @(posedge clk) if (table_write) table_memory[table_address] <= table_write_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) table_read_data <= '0;
    else table_read_data <= table_memory[table_address];

  // wide simple dual port
  logic [71:0] wide [512];

  always_ff @(posedge clk) begin
    if (wide_write) wide[wide_write_address] <= wide_write_data;
    wide_read_data <= wide[wide_read_address];
  end

  // registered products, signed and unsigned
  logic signed [17:0] factor_a_q, factor_b_q;
  logic [15:0] count_a_q;
  logic [16:0] count_b_q;

  always_ff @(posedge clk) begin
    factor_a_q <= factor_a;
    factor_b_q <= factor_b;
    product <= factor_a_q * factor_b_q;
    count_a_q <= count_a;
    count_b_q <= count_b;
    count_product <= count_a_q * count_b_q;
  end

  // the design's multiplier forms, registered in the block
  dsp_multiply block (.clk, .a(factor_a), .b(factor_b), .p(block_product));
  dsp_multiply #(.INPUT_REGISTERS(1'b1)) staged (.clk, .a(factor_a), .b(factor_b), .p(staged_product));
endmodule

module tb_cell_models;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic store_write, table_write, wide_write;
  logic [12:0] store_write_address, store_read_address;
  logic [31:0] store_write_data;
  logic [9:0] table_address;
  logic [35:0] table_write_data;
  logic [8:0] wide_write_address, wide_read_address;
  logic [71:0] wide_write_data;
  logic signed [17:0] factor_a, factor_b;
  logic [15:0] count_a;
  logic [16:0] count_b;

  logic [31:0] store_read_data [2];
  logic [35:0] table_read_data [2];
  logic [71:0] wide_read_data [2];
  logic signed [35:0] product [2];
  logic [32:0] count_product [2];
  logic signed [35:0] block_product [2], staged_product [2];

  cell_models reference (.clk, .rst, .store_write, .store_write_address, .store_write_data, .store_read_address,
                         .store_read_data(store_read_data[0]), .table_write, .table_address, .table_write_data,
                         .table_read_data(table_read_data[0]), .wide_write, .wide_write_address,
                         .wide_write_data, .wide_read_address, .wide_read_data(wide_read_data[0]), .factor_a,
                         .factor_b, .product(product[0]), .count_a, .count_b,
                         .count_product(count_product[0]), .block_product(block_product[0]),
                         .staged_product(staged_product[0]));

  cell_models_netlist netlist (.clk, .rst, .store_write, .store_write_address, .store_write_data,
                               .store_read_address, .store_read_data(store_read_data[1]), .table_write,
                               .table_address, .table_write_data, .table_read_data(table_read_data[1]),
                               .wide_write, .wide_write_address, .wide_write_data, .wide_read_address,
                               .wide_read_data(wide_read_data[1]), .factor_a, .factor_b, .product(product[1]),
                               .count_a, .count_b, .count_product(count_product[1]),
                               .block_product(block_product[1]), .staged_product(staged_product[1]));

  initial forever #5 clk = !clk;

  int compared = 0;
  int mismatches = 0;

  initial begin
    #12 rst = 1'b0;
    for (int cycle = 0; cycle < 100_000; cycle++) begin
      @(negedge clk);
      store_write = 1'($urandom);
      store_write_address = 13'($urandom_range(5759));
      store_write_data = $urandom;
      store_read_address = $urandom_range(3) == 0 ? store_write_address : 13'($urandom_range(5759));
      if (cycle < 5760) begin
        store_write = 1'b1;
        store_write_address = 13'(cycle);
      end
      table_write = 1'($urandom);
      table_address = 10'($urandom);
      table_write_data = {$urandom, $urandom};
      wide_write = 1'($urandom);
      wide_write_address = 9'($urandom);
      wide_write_data = {$urandom, $urandom, $urandom};
      wide_read_address = $urandom_range(3) == 0 ? wide_write_address : 9'($urandom);
      factor_a = 18'($urandom);
      factor_b = 18'($urandom);
      count_a = 16'($urandom);
      count_b = 17'($urandom);
      rst = cycle % 20_000 == 10_000;
      @(posedge clk);
      #1;
      if (cycle < 4)
        continue;
      compared++;
      if (store_read_data[0] !== store_read_data[1] || table_read_data[0] !== table_read_data[1]
          || wide_read_data[0] !== wide_read_data[1] || product[0] !== product[1]
          || count_product[0] !== count_product[1] || block_product[0] !== block_product[1]
          || staged_product[0] !== staged_product[1]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("ERROR cycle %0d: store %h/%h table %h/%h wide %h/%h product %h/%h count %h/%h block %h/%h staged %h/%h",
                   cycle, store_read_data[0], store_read_data[1], table_read_data[0], table_read_data[1],
                   wide_read_data[0], wide_read_data[1], product[0], product[1], count_product[0],
                   count_product[1], block_product[0], block_product[1], staged_product[0], staged_product[1]);
      end
    end
    $display("cell models: %0d cycles compared, %0d mismatches", compared, mismatches);
    $display("%0d passed, %0d failed", mismatches == 0 ? 1 : 0, mismatches == 0 ? 0 : 1);
    $finish;
  end
endmodule
