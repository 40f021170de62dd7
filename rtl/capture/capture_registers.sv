module capture_registers
  import pucch_pkg::*;
#(
  parameter int ROW_BITS = 12,
  localparam int PW = ROW_BITS + 11
) (
  input  logic          mem_clk,
  input  logic          mem_rst,

  // requests: [49] tag, [48] write, [47:32] address, [31:0] data
  input  logic          request_valid,
  input  logic [49:0]   request_data,
  output logic          request_ready,

  // responses: [40] tag, [39:32] status, [31:0] data
  output logic          response_valid,
  output logic [40:0]   response_data,

  // selection for dp_clk, steady while live
  output logic [3:0]    antenna_a,
  output logic [3:0]    antenna_b,
  output logic [21:0]   trigger_match,

  // stream control and state
  output logic          arm,
  output logic          abort,
  output logic          trigger,
  output logic [PW-1:0] post_count,
  output logic          read_restart,
  output logic [PW-1:0] read_address,
  input  logic          memory_ready,
  input  logic          write_idle,
  input  logic [1:0]    state,
  input  logic          live,
  input  logic          wrapped,
  input  logic [PW-1:0] write_pointer,
  input  logic [PW-1:0] trigger_pointer,
  input  logic [PW-1:0] last_tag_pointer,
  input  logic [31:0]   record_count,
  input  logic [31:0]   missing_count,
  input  logic [31:0]   damaged_count,
  input  logic          readout_valid,
  input  logic [31:0]   readout_data,
  output logic          readout_ready
);
  typedef enum logic [3:0] {
    R_CONTROL         = 4'd0,
    R_STATE           = 4'd1,
    R_ANTENNA_A       = 4'd2,
    R_ANTENNA_B       = 4'd3,
    R_TRIGGER_MATCH   = 4'd4,
    R_POST_TRIGGER    = 4'd5,
    R_WRITE_POINTER   = 4'd6,
    R_TRIGGER_POINTER = 4'd7,
    R_LAST_TAG        = 4'd8,
    R_READ_ADDRESS    = 4'd9,
    R_RECORDS         = 4'd10,
    R_MISSING         = 4'd11,
    R_DAMAGED         = 4'd12
  } register_t;

  typedef enum logic [1:0] {
    P_TAKE,
    P_DECODE,
    P_EXECUTE,
    P_RESPOND
  } phase_t;

  phase_t      phase;
  logic        held;
  logic        tag;
  logic        write;
  logic [15:0] address;
  logic [25:0] wdata;
  logic [7:0]  status;
  logic [31:0] rdata;
  logic [31:0] response_word;
  logic        restart_next;

  // A flop of its own drives ready, because it gates the wide enables of the
  // request FIFO's output stages.
  assign request_ready = !held;

  // decode; every word of the data window reads the next captured word, so a
  // burst read of up to 256 words takes consecutive words
  logic      known;
  logic      window;
  register_t index;
  logic      read_only;

  assign index = register_t'(address[5:2]);
  assign window = address[15:10] == 6'd1 && address[1:0] == 2'b00;
  assign known = window || (address[15:6] == '0 && address[1:0] == 2'b00 && address[5:2] <= 4'd12);
  assign read_only = window || index == R_STATE || index == R_WRITE_POINTER || index == R_TRIGGER_POINTER ||
                     index == R_LAST_TAG || index == R_RECORDS || index == R_MISSING || index == R_DAMAGED;

  logic register_write;
  logic control_write;

  assign register_write = write && known && !window;
  assign control_write = register_write && index == R_CONTROL;

  // registered decode
  // P_DECODE loads these from the held request, so that P_EXECUTE and the
  // register enables start from flops. At most one control or write flag is
  // set, and none for a request with an address error.
  logic address_error;
  logic register_read;
  logic read_window;
  logic control_abort;
  logic control_arm;
  logic control_trigger;
  logic write_setting;
  logic write_antenna_a;
  logic write_antenna_b;
  logic write_trigger_match;
  logic write_post_trigger;
  logic write_read_address;

  always_ff @(posedge mem_clk) begin
    if (phase == P_DECODE) begin
      address_error <= !known || (write && read_only);
      register_read <= known && !write && !window;
      read_window <= !write && window;
      control_abort <= control_write && wdata[2];
      control_arm <= control_write && !wdata[2] && wdata[0];
      control_trigger <= control_write && !wdata[2] && !wdata[0] && wdata[1];
      write_setting <= register_write && (index == R_ANTENNA_A || index == R_ANTENNA_B ||
                       index == R_TRIGGER_MATCH || index == R_POST_TRIGGER || index == R_READ_ADDRESS);
      write_antenna_a <= register_write && index == R_ANTENNA_A;
      write_antenna_b <= register_write && index == R_ANTENNA_B;
      write_trigger_match <= register_write && index == R_TRIGGER_MATCH;
      write_post_trigger <= register_write && index == R_POST_TRIGGER;
      write_read_address <= register_write && index == R_READ_ADDRESS;
    end
  end

  logic [31:0] state_word;
  assign state_word = {23'd0, memory_ready, 3'd0, wrapped, 2'd0, state};

  // register reads, sampled the cycle after the request is taken
  always_ff @(posedge mem_clk) begin
    if (phase == P_DECODE) begin
      case (index)
        R_STATE:           rdata <= state_word;
        R_ANTENNA_A:       rdata <= {26'd0, antenna_a[3:2], 2'b00, antenna_a[1:0]};
        R_ANTENNA_B:       rdata <= {26'd0, antenna_b[3:2], 2'b00, antenna_b[1:0]};
        R_TRIGGER_MATCH:   rdata <= {6'd0, trigger_match[21:20], 4'd0, trigger_match[19:0]};
        R_POST_TRIGGER:    rdata <= 32'(post_count);
        R_WRITE_POINTER:   rdata <= 32'(write_pointer);
        R_TRIGGER_POINTER: rdata <= 32'(trigger_pointer);
        R_LAST_TAG:        rdata <= 32'(last_tag_pointer);
        R_READ_ADDRESS:    rdata <= 32'(read_address);
        R_RECORDS:         rdata <= record_count;
        R_MISSING:         rdata <= missing_count;
        R_DAMAGED:         rdata <= damaged_count;
        default:           rdata <= '0;
      endcase
    end
  end

  always_ff @(posedge mem_clk) begin
    arm <= 1'b0;
    abort <= 1'b0;
    trigger <= 1'b0;
    readout_ready <= 1'b0;
    read_restart <= restart_next;
    restart_next <= 1'b0;
    response_valid <= 1'b0;

    if (mem_rst) begin
      phase <= P_TAKE;
      held <= 1'b0;
      antenna_a <= 4'h0;
      antenna_b <= 4'h1;
      trigger_match <= '0;
      post_count <= PW'(1) << (PW - 1);
      read_address <= '0;
      read_restart <= 1'b0;
    end else begin
      case (phase)
        P_TAKE: begin
          if (request_valid) begin
            tag <= request_data[49];
            write <= request_data[48];
            address <= request_data[47:32];
            wdata <= request_data[25:0];
            phase <= P_DECODE;
            held <= 1'b1;
          end
        end

        P_DECODE: begin
          status <= STATUS_OK;
          phase <= P_EXECUTE;
        end

        P_EXECUTE: begin
          phase <= P_RESPOND;
          response_word <= register_read ? rdata : '0;
          if (address_error)
            status <= STATUS_ADDRESS;

          // control
          if (control_abort)
            abort <= 1'b1;
          if (control_trigger)
            trigger <= 1'b1;
          if (control_arm) begin
            if (live || !memory_ready)
              status <= STATUS_REFUSED;
            else if (!write_idle)
              phase <= P_EXECUTE;
            else
              arm <= 1'b1;
          end

          // settings, held while live
          if (write_setting && live)
            status <= STATUS_REFUSED;
          if (!live) begin
            if (write_antenna_a)
              antenna_a <= {wdata[5:4], wdata[1:0]};
            if (write_antenna_b)
              antenna_b <= {wdata[5:4], wdata[1:0]};
            if (write_trigger_match)
              trigger_match <= {wdata[25:24], wdata[19:0]};
            if (write_post_trigger)
              post_count <= wdata[PW-1:0];
            if (write_read_address) begin
              read_address <= wdata[PW-1:0];
              restart_next <= 1'b1;
            end
          end

          // the response waits for the prefetch
          if (read_window) begin
            if (live || !memory_ready) begin
              status <= STATUS_REFUSED;
            end else if (!readout_valid) begin
              phase <= P_EXECUTE;
            end else begin
              response_word <= readout_data;
              readout_ready <= 1'b1;
              read_address <= read_address + 1'b1;
            end
          end
        end

        default: begin
          response_valid <= 1'b1;
          phase <= P_TAKE;
          held <= 1'b0;
        end
      endcase
    end
  end

  assign response_data = {tag, status, response_word};

`ifndef SYNTHESIS
  // the ready flop and the registered decode against what they stand for
  always @(posedge mem_clk) begin
    if (held != (phase != P_TAKE))
      $error("capture_registers: held %b in phase %0d", held, phase);
    if (phase == P_EXECUTE || phase == P_RESPOND) begin
      if (address_error != (!known || (write && read_only)) || register_read != (known && !write && !window)
          || read_window != (!write && window))
        $error("capture_registers: decode %b%b%b of %h", address_error, register_read, read_window, address);
      if (control_abort != (control_write && wdata[2]) || control_arm != (control_write && !wdata[2] && wdata[0])
          || control_trigger != (control_write && !wdata[2] && !wdata[0] && wdata[1]))
        $error("capture_registers: control %b%b%b for %h", control_abort, control_arm, control_trigger, wdata);
      if (write_antenna_a != (register_write && index == R_ANTENNA_A)
          || write_antenna_b != (register_write && index == R_ANTENNA_B)
          || write_trigger_match != (register_write && index == R_TRIGGER_MATCH)
          || write_post_trigger != (register_write && index == R_POST_TRIGGER)
          || write_read_address != (register_write && index == R_READ_ADDRESS)
          || write_setting != (write_antenna_a || write_antenna_b || write_trigger_match || write_post_trigger
                               || write_read_address))
        $error("capture_registers: setting write %b%b%b%b%b%b of %h", write_setting, write_antenna_a,
               write_antenna_b, write_trigger_match, write_post_trigger, write_read_address, address);
    end
  end
`endif
endmodule
