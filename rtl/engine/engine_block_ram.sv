module engine_block_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  clk,

  input  logic                  write_enable,
  input  logic [DEPTH_LOG2-1:0] write_address,
  input  logic [WIDTH-1:0]      write_data,

  input  logic [DEPTH_LOG2-1:0] read_address,
  output logic [WIDTH-1:0]      read_data
);

  // a read of the address written in the same cycle returns undefined data; the
  // banks never do it, and without the attribute synthesis adds a bypass around
  // every block
  (* no_rw_check *) logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
