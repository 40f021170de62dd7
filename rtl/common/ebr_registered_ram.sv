module ebr_registered_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter bit OWN_READ_CLOCK = 1'b0,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,

  // read_clk is used with OWN_READ_CLOCK only. read_enable loads the address
  // stage and output_enable the output register. The block loads its output
  // register only with its port enabled, so output_enable loads the address
  // stage as well.
  input  logic                    read_clk = 1'b0,
  input  logic                    read_enable = 1'b1,
  input  logic                    output_enable = 1'b1,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);
  logic read_clock;
  logic port_enable;

  assign read_clock = OWN_READ_CLOCK ? read_clk : clk;
  assign port_enable = read_enable || output_enable;


  // Yosys maps memories without the block's output register, so synthesis
  // places DP16KD cells directly with REGMODE OUTREG. A word read in its write
  // cycle is undefined there, and callers must not use it.
`ifdef SYNTHESIS
  // tile shape with the fewest blocks, then the fewest rows
  function automatic int tile_width();
    int best_width = 36;
    int best_blocks = 1 << 30;
    int best_rows = 1 << 30;
    for (int shape = 0; shape < 3; shape++) begin
      int width = shape == 0 ? 36 : shape == 1 ? 18 : 9;
      int depth = width == 36 ? 512 : width == 18 ? 1024 : 2048;
      int rows = (DEPTH + depth - 1) / depth;
      int blocks = rows * ((WIDTH + width - 1) / width);
      if (blocks < best_blocks || (blocks == best_blocks && rows < best_rows)) begin
        best_width = width;
        best_blocks = blocks;
        best_rows = rows;
      end
    end
    return best_width;
  endfunction

  localparam int TILE_WIDTH = tile_width();
  localparam int TILE_DEPTH = TILE_WIDTH == 36 ? 512 : TILE_WIDTH == 18 ? 1024 : 2048;
  localparam int TILE_ADDRESS_BITS = $clog2(TILE_DEPTH);
  localparam int COLUMNS = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;
  localparam int ROWS = (DEPTH + TILE_DEPTH - 1) / TILE_DEPTH;
  localparam int ROW_BITS = ROWS > 1 ? $clog2(ROWS) : 1;

  logic [COLUMNS*TILE_WIDTH-1:0] padded_data;
  logic [ROWS-1:0][COLUMNS*TILE_WIDTH-1:0] row_data;
  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] read_row;
  logic [1:0][ROW_BITS-1:0] read_row_delay;

  assign padded_data = (COLUMNS * TILE_WIDTH)'(write_data);
  assign write_row = ROWS > 1 ? ROW_BITS'(write_address >> TILE_ADDRESS_BITS) : '0;
  assign read_row = ROWS > 1 ? ROW_BITS'(read_address >> TILE_ADDRESS_BITS) : '0;

  // the row select follows the data through the block's two registers
  always_ff @(posedge read_clock) begin
    if (port_enable) read_row_delay[0] <= read_row;
    if (output_enable) read_row_delay[1] <= read_row_delay[0];
  end

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic row_write;
    logic [13:0] write_pins;
    logic [13:0] read_pins;

    assign row_write = write_enable && write_row == ROW_BITS'(row);

    // byte enables sit in the low address bits of the 36 and 18 bit shapes
    if (TILE_WIDTH == 36) begin : gen_wide
      assign write_pins = {TILE_ADDRESS_BITS'(write_address), 1'b0, {4{row_write}}};
      assign read_pins = {TILE_ADDRESS_BITS'(read_address), 5'b0};
    end else if (TILE_WIDTH == 18) begin : gen_half
      assign write_pins = {TILE_ADDRESS_BITS'(write_address), 2'b0, {2{row_write}}};
      assign read_pins = {TILE_ADDRESS_BITS'(read_address), 4'b0};
    end else begin : gen_byte
      assign write_pins = {TILE_ADDRESS_BITS'(write_address), 3'b0};
      assign read_pins = {TILE_ADDRESS_BITS'(read_address), 3'b0};
    end

    for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
      logic [35:0] tile_in;
      logic [35:0] tile_out;
      logic [17:0] out_a;
      logic [17:0] out_b;

      assign tile_in = 36'(padded_data[column*TILE_WIDTH +: TILE_WIDTH]);

      if (TILE_WIDTH == 36) begin : gen_split
        assign tile_out = {out_b, out_a};
      end else begin : gen_single
        assign tile_out = {18'd0, out_b};
      end

      assign row_data[row][column*TILE_WIDTH +: TILE_WIDTH] = tile_out[TILE_WIDTH-1:0];

      DP16KD #(
        .DATA_WIDTH_A(TILE_WIDTH),
        .DATA_WIDTH_B(TILE_WIDTH),
        .REGMODE_A("OUTREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) block (
        .DIA17(tile_in[17]), .DIA16(tile_in[16]), .DIA15(tile_in[15]), .DIA14(tile_in[14]),
        .DIA13(tile_in[13]), .DIA12(tile_in[12]), .DIA11(tile_in[11]), .DIA10(tile_in[10]),
        .DIA9(tile_in[9]), .DIA8(tile_in[8]), .DIA7(tile_in[7]), .DIA6(tile_in[6]),
        .DIA5(tile_in[5]), .DIA4(tile_in[4]), .DIA3(tile_in[3]), .DIA2(tile_in[2]),
        .DIA1(tile_in[1]), .DIA0(tile_in[0]),
        .ADA13(write_pins[13]), .ADA12(write_pins[12]), .ADA11(write_pins[11]), .ADA10(write_pins[10]),
        .ADA9(write_pins[9]), .ADA8(write_pins[8]), .ADA7(write_pins[7]), .ADA6(write_pins[6]),
        .ADA5(write_pins[5]), .ADA4(write_pins[4]), .ADA3(write_pins[3]), .ADA2(write_pins[2]),
        .ADA1(write_pins[1]), .ADA0(write_pins[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .RSTA(1'b0),
        .WEA(TILE_WIDTH == 9 ? row_write : 1'b1),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DIB17(tile_in[35]), .DIB16(tile_in[34]), .DIB15(tile_in[33]), .DIB14(tile_in[32]),
        .DIB13(tile_in[31]), .DIB12(tile_in[30]), .DIB11(tile_in[29]), .DIB10(tile_in[28]),
        .DIB9(tile_in[27]), .DIB8(tile_in[26]), .DIB7(tile_in[25]), .DIB6(tile_in[24]),
        .DIB5(tile_in[23]), .DIB4(tile_in[22]), .DIB3(tile_in[21]), .DIB2(tile_in[20]),
        .DIB1(tile_in[19]), .DIB0(tile_in[18]),
        .ADB13(read_pins[13]), .ADB12(read_pins[12]), .ADB11(read_pins[11]), .ADB10(read_pins[10]),
        .ADB9(read_pins[9]), .ADB8(read_pins[8]), .ADB7(read_pins[7]), .ADB6(read_pins[6]),
        .ADB5(read_pins[5]), .ADB4(read_pins[4]), .ADB3(read_pins[3]), .ADB2(read_pins[2]),
        .ADB1(read_pins[1]), .ADB0(read_pins[0]),
        .CEB(port_enable), .OCEB(output_enable), .CLKB(read_clock), .RSTB(1'b0), .WEB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
        .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
        .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]),
        .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]),
        .DOA1(out_a[1]), .DOA0(out_a[0]),
        .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
        .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
        .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]),
        .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]),
        .DOB1(out_b[1]), .DOB0(out_b[0])
      );
    end
  end

  assign read_data = WIDTH'(row_data[read_row_delay[1]]);
`else
  // the same two stages as the block: address register, then output register
  logic [WIDTH-1:0] memory [DEPTH];
  logic [WIDTH-1:0] read_latch;

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clock) begin
    if (port_enable) read_latch <= memory[read_address];
    if (output_enable) read_data <= read_latch;
  end
`endif

endmodule
