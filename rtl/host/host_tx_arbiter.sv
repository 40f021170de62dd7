module host_tx_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic       result_request,
  input  logic       reply_request,
  output logic       frame_valid,
  input  logic       frame_accept,
  output logic       result_start,
  output logic       reply_start,
  input  logic       payload_begin,
  output logic       result_begin,
  output logic       reply_begin,
  input  logic [7:0] result_data,
  input  logic       result_last,
  input  logic [7:0] reply_data,
  input  logic       reply_last,
  output logic [7:0] payload_data,
  output logic       payload_last
);
  // results and events go first, decided only when a frame starts
  logic grant_result;

  assign frame_valid = result_request || reply_request;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grant_result <= 1'b0;
      result_start <= 1'b0;
      reply_start <= 1'b0;
      result_begin <= 1'b0;
      reply_begin <= 1'b0;
    end else begin
      result_start <= frame_accept && result_request;
      reply_start <= frame_accept && !result_request;
      if (frame_accept) grant_result <= result_request;
      result_begin <= payload_begin && grant_result;
      reply_begin <= payload_begin && !grant_result;
    end

  // one register between the sources and the MAC, read only in payload cycles
  always_ff @(posedge clk) begin
    payload_data <= grant_result ? result_data : reply_data;
    payload_last <= grant_result ? result_last : reply_last;
  end
endmodule
