module capture_lane
  import pucch_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                      dp_clk,
  input  logic                      dp_rst,
  input  logic                      enable,
  input  logic                      window,
  input  logic [1:0]                link,
  input  logic [1:0]                antenna,

  input  logic [LINKS-1:0]          tap_valid,
  input  logic [LINKS-1:0][35:0]    tap_word,

  // lane items: [34] pushed in the window, [33:32] frame word kind,
  // [31:0] element or header
  output logic                      item_valid,
  output logic [34:0]               item_data,
  input  logic                      item_ready,
  output logic [DEPTH_LOG2:0]       level
);
  logic        in_valid;
  logic [33:0] in_word;
  logic        in_frame;
  logic [1:0]  element_phase;
  logic        push;
  logic [34:0] push_data;
  logic        fifo_ready;

  // chosen link
  logic [35:0] chosen;
  assign chosen = tap_word[link];

  always_ff @(posedge dp_clk) begin
    in_valid <= enable && tap_valid[link];
    in_word <= {chosen[35:34], chosen[31:0]};
    if (dp_rst)
      in_valid <= 1'b0;
  end

  // frame parse and antenna pick
  always_comb begin
    push = 1'b0;
    push_data = {window, in_word};
    if (in_valid) begin
      case (frame_word_kind_t'(in_word[33:32]))
        WORD_HEADER:   push = 1'b1;
        WORD_ELEMENT:  push = in_frame && element_phase == antenna;
        default:       push = in_frame;
      endcase
    end
  end

  // A push that finds the lane full drops the rest of the frame, end word
  // included, so the merge sees a short frame or a header in place of the end.
  always_ff @(posedge dp_clk) begin
    if (dp_rst || !enable) begin
      in_frame <= 1'b0;
      element_phase <= '0;
    end else if (in_valid) begin
      case (frame_word_kind_t'(in_word[33:32]))
        WORD_HEADER: begin
          in_frame <= fifo_ready;
          element_phase <= '0;
        end
        WORD_ELEMENT: begin
          element_phase <= element_phase + 2'd1;
          if (push && !fifo_ready)
            in_frame <= 1'b0;
        end
        default:
          in_frame <= 1'b0;
      endcase
    end
  end

  capture_fifo #(
    .WIDTH(35),
    .DEPTH_LOG2(DEPTH_LOG2)
  ) u_fifo (
    .clk(dp_clk),
    .rst(dp_rst),
    .flush(!enable),
    .wr_valid(push),
    .wr_data(push_data),
    .wr_ready(fifo_ready),
    .rd_valid(item_valid),
    .rd_data(item_data),
    .rd_ready(item_ready),
    .level(level)
  );
endmodule
