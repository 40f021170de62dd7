module accumulator_bank #(
  parameter int ACC_RMW_CYCLES = 4,
  parameter int PARTIAL_RMW_CYCLES = 5
) (
  input  logic         dp_clk,
  input  logic         dp_rst,

  // accumulator words
  input  logic         acc_read_valid,
  input  logic [8:0]   acc_read_address,
  output logic [143:0] acc_read_reference,
  output logic [143:0] acc_read_data,
  input  logic         acc_write_valid,
  input  logic         acc_write_is_data,
  input  logic [8:0]   acc_write_address,
  input  logic [143:0] acc_write_word,

  // partials, engine side
  input  logic         partial_read_valid,
  input  logic [8:0]   partial_read_address,
  output logic [287:0] partial_read_word,
  input  logic         partial_write_valid,
  input  logic [8:0]   partial_write_address,
  input  logic [287:0] partial_write_word,
  input  logic         partial_swap,
  output logic         partial_clearing,

  // partials, detector side
  input  logic [8:0]   partial_address,
  output logic [287:0] partial_data
);

  // accumulator words, reference and data halves
  logic [143:0] reference_q;
  logic [143:0] data_q;

  engine_block_ram #(.WIDTH(144), .DEPTH_LOG2(9)) reference_memory (
    .clk(dp_clk),
    .write_enable(acc_write_valid && !acc_write_is_data),
    .write_address(acc_write_address),
    .write_data(acc_write_word),
    .read_address(acc_read_address),
    .read_data(reference_q)
  );

  engine_block_ram #(.WIDTH(144), .DEPTH_LOG2(9)) data_memory (
    .clk(dp_clk),
    .write_enable(acc_write_valid && acc_write_is_data),
    .write_address(acc_write_address),
    .write_data(acc_write_word),
    .read_address(acc_read_address),
    .read_data(data_q)
  );

  always_ff @(posedge dp_clk) begin
    acc_read_reference <= reference_q;
    acc_read_data <= data_q;
  end

  // partial halves
  logic       engine_half;
  logic       engine_half_q;
  logic [8:0] clear_address;
  logic [287:0] half_q [2];

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) begin
      engine_half <= 1'b0;
      engine_half_q <= 1'b0;
      partial_clearing <= 1'b1;
      clear_address <= '0;
    end else begin
      engine_half_q <= engine_half;
      if (partial_swap)
        engine_half <= !engine_half;
      if (partial_clearing) begin
        clear_address <= clear_address + 9'd1;
        if (clear_address == 9'd511)
          partial_clearing <= 1'b0;
      end
    end

  // Each half repeats the clear count on its own registers, and each block
  // column has its own clear flag for the data, shared by the two halves, so
  // that no single flop drives the inputs of every block. Every copy steps
  // exactly as partial_clearing and clear_address do.
  localparam int COLUMN_WIDTH = 36;
  localparam int COLUMNS = 288 / COLUMN_WIDTH;

  logic [COLUMNS-1:0] column_clearing;
  logic [287:0] write_data;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst)
      column_clearing <= '1;
    else
      column_clearing <= column_clearing & {COLUMNS{clear_address != 9'd511}};

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    assign write_data[COLUMN_WIDTH*c +: COLUMN_WIDTH] =
      column_clearing[c] ? '0 : partial_write_word[COLUMN_WIDTH*c +: COLUMN_WIDTH];
  end

  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic owned;
    logic clearing;
    logic [8:0] clearing_address;

    assign owned = engine_half == h[0];

    always_ff @(posedge dp_clk or posedge dp_rst)
      if (dp_rst) begin
        clearing <= 1'b1;
        clearing_address <= '0;
      end else if (clearing) begin
        clearing_address <= clearing_address + 9'd1;
        if (clearing_address == 9'd511) clearing <= 1'b0;
      end

    engine_block_ram #(.WIDTH(288), .DEPTH_LOG2(9)) half_memory (
      .clk(dp_clk),
      .write_enable(clearing || (partial_write_valid && owned)),
      .write_address(clearing ? clearing_address : partial_write_address),
      .write_data,
      .read_address(owned ? partial_read_address : partial_address),
      .read_data(half_q[h])
    );

`ifndef SYNTHESIS
    always_ff @(posedge dp_clk)
      if (clearing != partial_clearing || column_clearing != {COLUMNS{partial_clearing}}
          || clearing_address != clear_address)
        $error("partial half %0d clear copy %b %b at %0d differs from %b at %0d", h, clearing,
               column_clearing, clearing_address, partial_clearing, clear_address);
`endif
  end

  // The half select reaches 576 output multiplexers spread along the bank's
  // row of block RAMs, so every block column takes its own copy of it; a
  // single select flop lost 12.6 ns of dp_clk to its wire on the full device.
  // The synthesis script keeps the local_* copies apart.
  logic [COLUMNS-1:0] local_read_half;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst)
      local_read_half <= '0;
    else
      local_read_half <= {COLUMNS{engine_half}};

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_read_column
    always_ff @(posedge dp_clk) begin
      partial_read_word[COLUMN_WIDTH*c +: COLUMN_WIDTH] <=
        half_q[local_read_half[c]][COLUMN_WIDTH*c +: COLUMN_WIDTH];
      partial_data[COLUMN_WIDTH*c +: COLUMN_WIDTH] <=
        half_q[!local_read_half[c]][COLUMN_WIDTH*c +: COLUMN_WIDTH];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge dp_clk)
    if (local_read_half != {COLUMNS{engine_half_q}})
      $error("read half copies %b differ from the half select %b", local_read_half, engine_half_q);
`endif

`ifndef SYNTHESIS
  // each read for update must be written back before the address is read again
  engine_hazard_check #(.CYCLES(ACC_RMW_CYCLES), .MEMORY("accumulator")) acc_hazard (
    .clk(dp_clk),
    .rst(dp_rst),
    .read_valid(acc_read_valid),
    .read_address(acc_read_address),
    .write_valid(acc_write_valid),
    .write_address(acc_write_address)
  );

  engine_hazard_check #(.CYCLES(PARTIAL_RMW_CYCLES), .MEMORY("partial")) partial_hazard (
    .clk(dp_clk),
    .rst(dp_rst),
    .read_valid(partial_read_valid),
    .read_address(partial_read_address),
    .write_valid(partial_write_valid),
    .write_address(partial_write_address)
  );

  always_ff @(posedge dp_clk)
    if (partial_clearing && partial_write_valid)
      $error("partial written while the bank clears after reset");

  // the block rams give undefined data when one address is read and written at once
  always_ff @(posedge dp_clk) begin
    if (acc_read_valid && acc_write_valid && acc_read_address == acc_write_address)
      $error("accumulator address %0d read and written in one cycle", acc_read_address);
    if (partial_read_valid && partial_write_valid && partial_read_address == partial_write_address)
      $error("partial address %0d read and written in one cycle", partial_read_address);
  end
`endif

endmodule
