module detector_weight
  import detector_pkg::*;
(
  input  logic                 dp_clk,
  input  logic                 dp_rst,

  input  logic                 start,
  input  logic [3:0]           fresh,
  output logic [1:0]           noise_position,
  input  logic [3:0][15:0]     noise_count,
  input  logic [3:0][47:0]     noise_sum,

  output logic                 done,
  output logic                 write_valid,
  output logic [3:0]           write_antenna,
  output logic [16:0]          write_mantissa,
  output logic [5:0]           write_exponent
);

  localparam int LANES = 4;
  localparam int NOISE_LATENCY = 2;


  // issue order is link-minor, so that the four lanes start one cycle apart
  // and never finish in the same cycle
  logic             running;
  logic [4:0]       issue_index;
  logic [1:0]       issue_link;
  logic [1:0]       issue_position;
  logic             issue;
  logic [LANES-1:0] lane_reserved;
  logic [LANES-1:0] lane_active;

  assign issue_link = issue_index[1:0];
  assign issue_position = issue_index[3:2];
  assign issue = running && !issue_index[4] && fresh[issue_link] && !lane_reserved[issue_link];

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      running <= 1'b0;
      issue_index <= '0;
    end else if (start) begin
      running <= 1'b1;
      issue_index <= '0;
    end else if (running && !issue_index[4] && (issue || !fresh[issue_link])) begin
      issue_index <= issue_index + 5'd1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  // each chain returns the sum of the antenna at noise_position two cycles later
  logic [NOISE_LATENCY-1:0]      fetch_valid;
  logic [NOISE_LATENCY-1:0][1:0] fetch_link;
  logic [NOISE_LATENCY-1:0][1:0] fetch_position;

  assign noise_position = issue_position;

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[NOISE_LATENCY-2:0], issue};
    fetch_link <= {fetch_link[NOISE_LATENCY-2:0], issue_link};
    fetch_position <= {fetch_position[NOISE_LATENCY-2:0], issue_position};
  end

  // normalization, one antenna per cycle
  logic        select_valid;
  logic [1:0]  select_lane;
  logic [3:0]  select_antenna;
  logic [15:0] select_count;
  logic [47:0] select_sum;

  logic        limit_valid;
  logic [1:0]  limit_lane;
  logic [3:0]  limit_antenna;
  logic [15:0] limit_count;
  logic [47:0] limit_divisor;

  logic        measure_valid;
  logic [1:0]  measure_lane;
  logic [3:0]  measure_antenna;
  logic [15:0] measure_count;
  logic [47:0] measure_divisor;
  logic [5:0]  measure_shift;

  always_ff @(posedge dp_clk) begin
    select_lane <= fetch_link[NOISE_LATENCY-1];
    select_antenna <= {fetch_link[NOISE_LATENCY-1], fetch_position[NOISE_LATENCY-1]};
    select_count <= noise_count[fetch_link[NOISE_LATENCY-1]];
    select_sum <= noise_sum[fetch_link[NOISE_LATENCY-1]];

    limit_lane <= select_lane;
    limit_antenna <= select_antenna;
    limit_count <= select_count;
    limit_divisor <= (select_sum > {32'd0, select_count}) ? select_sum : {32'd0, select_count};

    measure_lane <= limit_lane;
    measure_antenna <= limit_antenna;
    measure_count <= limit_count;
    measure_divisor <= limit_divisor;
    measure_shift <= msb64({16'd0, limit_divisor}) - msb64({48'd0, limit_count});
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      select_valid <= 1'b0;
      limit_valid <= 1'b0;
      measure_valid <= 1'b0;
    end else begin
      select_valid <= fetch_valid[NOISE_LATENCY-1];
      limit_valid <= select_valid;
      measure_valid <= limit_valid;
    end
  end

  // long division lanes: 18 quotient bits of (Q << (pD - pQ)) / S', whose leading
  // bit decides between X0 = 8 + pD - pQ and X0 + 1, where pD and pQ are the
  // leading ones of S' and Q
  logic [LANES-1:0][48:0] remainder;
  logic [LANES-1:0][47:0] divisor;
  logic [LANES-1:0][17:0] quotient;
  logic [LANES-1:0][4:0]  iteration;
  logic [LANES-1:0][5:0]  base_exponent;
  logic [LANES-1:0][3:0]  antenna;
  logic [LANES-1:0]       finish;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [48:0] difference;
    assign difference = remainder[lane] - {1'b0, divisor[lane]};

    always_ff @(posedge dp_clk) begin
      if (measure_valid && measure_lane == 2'(lane)) begin
        remainder[lane] <= {33'd0, measure_count} << measure_shift;
        divisor[lane] <= measure_divisor;
        base_exponent[lane] <= 6'd8 + measure_shift;
        antenna[lane] <= measure_antenna;
        quotient[lane] <= '0;
        iteration[lane] <= 5'd17;
      end else if (lane_active[lane]) begin
        if (!difference[48]) begin
          quotient[lane] <= {quotient[lane][16:0], 1'b1};
          remainder[lane] <= {difference[47:0], 1'b0};
        end else begin
          quotient[lane] <= {quotient[lane][16:0], 1'b0};
          remainder[lane] <= {remainder[lane][47:0], 1'b0};
        end
        iteration[lane] <= iteration[lane] - 5'd1;
      end
    end

    always_ff @(posedge dp_clk) begin
      if (dp_rst) begin
        lane_reserved[lane] <= 1'b0;
        lane_active[lane] <= 1'b0;
        finish[lane] <= 1'b0;
      end else begin
        finish[lane] <= lane_active[lane] && iteration[lane] == '0;
        if (issue && issue_link == 2'(lane))
          lane_reserved[lane] <= 1'b1;
        else if (finish[lane])
          lane_reserved[lane] <= 1'b0;
        if (measure_valid && measure_lane == 2'(lane))
          lane_active[lane] <= 1'b1;
        else if (iteration[lane] == '0)
          lane_active[lane] <= 1'b0;
      end
    end
  end

  // results, at most one lane finishes per cycle
  always_ff @(posedge dp_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (finish[lane]) begin
        logic [17:0] bits;
        bits = quotient[lane];
        write_antenna <= antenna[lane];
        if (bits[17]) begin
          write_mantissa <= bits[17:1];
          write_exponent <= base_exponent[lane];
        end else begin
          write_mantissa <= bits[16:0];
          write_exponent <= base_exponent[lane] + 6'd1;
        end
      end
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      write_valid <= |finish;
      done <= running && issue_index[4] && fetch_valid == '0 && !select_valid && !limit_valid && !measure_valid
              && lane_reserved == '0 && !write_valid && !done && !start;
    end
  end

endmodule
