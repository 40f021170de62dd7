module flash_spi #(
  // clk cycles per half period of the SPI clock
  parameter int HALF_CYCLES = 3
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       send,
  input  logic [7:0] send_byte,
  output logic       done,
  output logic [7:0] received,

  output logic       spi_clock,
  output logic       spi_mosi,
  input  logic       spi_miso
);
  logic active;
  logic [3:0] half;
  logic [3:0] tick;
  logic [7:0] shift;
  logic miso_q;

  // The input flop samples the pin every cycle. The bit is shifted in at the
  // step that lowers the clock, from the sample taken a cycle before it,
  // which is at least half a period after the flash changed its output.
  always_ff @(posedge clk) begin
    miso_q <= spi_miso;
  end

  // mode 0, 2 * HALF_CYCLES clk cycles per bit
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active <= 1'b0;
      half <= '0;
      tick <= '0;
      shift <= '0;
      spi_clock <= 1'b0;
      spi_mosi <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!active) begin
        if (send) begin
          active <= 1'b1;
          half <= '0;
          tick <= '0;
          shift <= send_byte;
          spi_mosi <= send_byte[7];
        end
      end else if (tick != 4'(HALF_CYCLES - 1)) begin
        tick <= tick + 4'd1;
      end else begin
        tick <= '0;
        half <= half + 4'd1;
        if (!half[0]) begin
          spi_clock <= 1'b1;
        end else begin
          spi_clock <= 1'b0;
          shift <= {shift[6:0], miso_q};
          spi_mosi <= shift[6];
          if (half == 4'd15) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  assign received = shift;
endmodule
