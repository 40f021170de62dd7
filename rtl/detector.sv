module detector
  import pucch_pkg::*;
  import detector_pkg::*;
(
  input  logic                 dp_clk,
  input  logic                 dp_rst,

  // sequencer
  input  logic                 detect_start,
  input  logic [15:0]          detect_slot,
  input  logic [3:0]           detect_valid,
  input  logic                 detect_no_page,
  input  logic                 detect_no_link,
  input  logic                 detect_overflow,
  input  logic [1:0]           detect_page,
  output logic                 detect_busy,
  input  logic [3:0]           link_rejoined,

  // detecting page
  output logic [1:0]           page_select,
  output logic [8:0]           page_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          page_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]           page_resource_count,
  input  logic [7:0][23:0]     page_beta,
  input  logic [15:0]          page_q_min,

  // short-format beta words of the detecting page
  output logic                 threshold_request,
  output logic [4:0]           threshold_entry,
  input  logic                 threshold_ready,
  input  logic [23:0]          threshold_word,

  // accumulator banks, one antenna sum and one component per link
  output logic [1:0]           noise_position,
  input  logic [3:0][47:0]     noise_sum,
  input  logic [3:0][15:0]     noise_count,
  output logic [8:0]           partial_address,
  output logic [1:0]           partial_component,
  input  logic [3:0][95:0]     partial_data,

  // events between slots
  input  logic                 event_valid,
  input  logic [63:0]          event_data,
  output logic                 event_ready,

  // record fifo
  input  logic                 eth_in_reset,
  output logic                 record_valid,
  output result_word_t         record_word,
  input  logic                 record_ready,
  output logic [31:0]          results_discarded
);

  localparam int ANTENNAS = LINKS * LINK_ANTENNAS;
  localparam int PRODUCT_STAGES = 9;
  localparam int OUTPUT_DEPTH = 16;
  localparam int DATA_DELAY = PARTIAL_READ_LATENCY;
  localparam logic [5:0] NO_EXPONENT = 6'd63;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    WEIGH,
    ALIGN,
    SCALE,
    PRODUCT,
    DRAIN,
    REPORT
  } phase_t;

  typedef struct packed {
    logic        valid;
    logic [44:0] lambda;
    logic        present;
    logic        sum_negative;
    logic        i_negative;
    logic        q_negative;
    logic        hopping;
    logic [1:0]  bits;
    logic        short_format;
    logic        conflict;
    logic        short_sr;
    logic        length_one;
  } outcome_t;

  // a short-format resource carries its hypothesis in is_sr, b0 and b1
  typedef struct packed {
    logic [7:0] user;
    logic       is_sr;
    logic [1:0] bits;
    logic       hopping;
    logic       short_format;
    logic       length_one;
    logic [1:0] class_index;
    logic       b0;
    logic       b1;
  } meta_t;

  typedef struct packed {
    logic       seen;
    logic [7:0] user;
    logic [1:0] state;
    logic       sr;
    logic [1:0] bits;
    logic       b1;
    logic       b0;
    logic       chosen_sr;
    logic       hopping;
    logic       positive;
    logic       short_format;
  } verdict_t;

  // lg table, round(1024 log2(1 + f/64))
  function automatic logic [9:0] lg_fraction(input logic [5:0] f);
    case (f)
      6'd0:  lg_fraction = 10'd0;    6'd1:  lg_fraction = 10'd23;
      6'd2:  lg_fraction = 10'd45;   6'd3:  lg_fraction = 10'd68;
      6'd4:  lg_fraction = 10'd90;   6'd5:  lg_fraction = 10'd111;
      6'd6:  lg_fraction = 10'd132;  6'd7:  lg_fraction = 10'd153;
      6'd8:  lg_fraction = 10'd174;  6'd9:  lg_fraction = 10'd194;
      6'd10: lg_fraction = 10'd214;  6'd11: lg_fraction = 10'd234;
      6'd12: lg_fraction = 10'd254;  6'd13: lg_fraction = 10'd273;
      6'd14: lg_fraction = 10'd292;  6'd15: lg_fraction = 10'd311;
      6'd16: lg_fraction = 10'd330;  6'd17: lg_fraction = 10'd348;
      6'd18: lg_fraction = 10'd366;  6'd19: lg_fraction = 10'd384;
      6'd20: lg_fraction = 10'd402;  6'd21: lg_fraction = 10'd419;
      6'd22: lg_fraction = 10'd436;  6'd23: lg_fraction = 10'd454;
      6'd24: lg_fraction = 10'd470;  6'd25: lg_fraction = 10'd487;
      6'd26: lg_fraction = 10'd504;  6'd27: lg_fraction = 10'd520;
      6'd28: lg_fraction = 10'd536;  6'd29: lg_fraction = 10'd552;
      6'd30: lg_fraction = 10'd568;  6'd31: lg_fraction = 10'd584;
      6'd32: lg_fraction = 10'd599;  6'd33: lg_fraction = 10'd614;
      6'd34: lg_fraction = 10'd629;  6'd35: lg_fraction = 10'd644;
      6'd36: lg_fraction = 10'd659;  6'd37: lg_fraction = 10'd674;
      6'd38: lg_fraction = 10'd689;  6'd39: lg_fraction = 10'd703;
      6'd40: lg_fraction = 10'd717;  6'd41: lg_fraction = 10'd731;
      6'd42: lg_fraction = 10'd745;  6'd43: lg_fraction = 10'd759;
      6'd44: lg_fraction = 10'd773;  6'd45: lg_fraction = 10'd787;
      6'd46: lg_fraction = 10'd800;  6'd47: lg_fraction = 10'd813;
      6'd48: lg_fraction = 10'd827;  6'd49: lg_fraction = 10'd840;
      6'd50: lg_fraction = 10'd853;  6'd51: lg_fraction = 10'd866;
      6'd52: lg_fraction = 10'd879;  6'd53: lg_fraction = 10'd891;
      6'd54: lg_fraction = 10'd904;  6'd55: lg_fraction = 10'd916;
      6'd56: lg_fraction = 10'd929;  6'd57: lg_fraction = 10'd941;
      6'd58: lg_fraction = 10'd953;  6'd59: lg_fraction = 10'd965;
      6'd60: lg_fraction = 10'd977;  6'd61: lg_fraction = 10'd989;
      6'd62: lg_fraction = 10'd1001; default: lg_fraction = 10'd1012;
    endcase
  endfunction

  // lg(8 n h) for n used links and h hops
  function automatic logic [12:0] lg_length(input logic [3:0] terms);
    case (terms)
      4'd1:    lg_length = 13'd3072;
      4'd2:    lg_length = 13'd4096;
      4'd3:    lg_length = 13'd4695;
      4'd4:    lg_length = 13'd5120;
      4'd6:    lg_length = 13'd5719;
      default: lg_length = 13'd6144;
    endcase
  endfunction

  function automatic logic [2:0] count_links(input logic [3:0] links);
    count_links = {2'b00, links[0]} + {2'b00, links[1]} + {2'b00, links[2]} + {2'b00, links[3]};
  endfunction




  phase_t      phase;
  logic [15:0] slot_number;
  logic [3:0]  valid_links;
  logic        no_page;
  logic        no_link;
  logic        overflow;
  logic [3:0]  used_links;
  logic [3:0]  held_links;
  logic [2:0]  links_used;
  logic [9:0]  resource_count;

  // The detector stays busy until the last record of its slot has left the
  // decision stages, which read the slot settings that detect_start loads.
  logic decision_busy;
  assign detect_busy = (phase != IDLE) || decision_busy;

  // the page entry is sampled with the first partial word of its resource, while the
  // address is still held for the two later products
  if (PAGE_READ_LATENCY < PARTIAL_READ_LATENCY - 2 || PAGE_READ_LATENCY > PARTIAL_READ_LATENCY) begin : latency_check
    $error("page read latency does not fit the partial read window");
  end

  // link estimates at detect_start
  logic [3:0] fresh_start;
  logic [3:0] held_start;
  logic [3:0] has_weights;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      logic eligible;
      eligible = detect_valid[k] && !detect_no_page && !detect_no_link;
      fresh_start[k] = eligible && (noise_count[k] >= page_q_min) && (noise_count[k] != '0);
      held_start[k] = eligible && !fresh_start[k] && has_weights[k];
    end
  end

  // weights
  logic                      weight_start;
  logic                      weight_done;
  logic                      weight_pending;
  logic [3:0]                fresh_links;
  logic                      weight_write;
  logic [3:0]                weight_antenna;
  logic [16:0]               weight_mantissa_new;
  logic [5:0]                weight_exponent_new;
  logic [ANTENNAS-1:0][16:0] weight_mantissa;
  logic [ANTENNAS-1:0][5:0]  weight_exponent;

  detector_weight weight (
    .dp_clk         (dp_clk),
    .dp_rst         (dp_rst),
    .start          (weight_start),
    .fresh          (fresh_links),
    .noise_position (noise_position),
    .noise_count    (noise_count),
    .noise_sum      (noise_sum),
    .done           (weight_done),
    .write_valid    (weight_write),
    .write_antenna  (weight_antenna),
    .write_mantissa (weight_mantissa_new),
    .write_exponent (weight_exponent_new)
  );

  always_ff @(posedge dp_clk) begin
    if (weight_write) begin
      weight_mantissa[weight_antenna] <= weight_mantissa_new;
      weight_exponent[weight_antenna] <= weight_exponent_new;
    end
  end

  // a rejoined link starts without weights
  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      has_weights <= '0;
    else
      has_weights <= (has_weights | (weight_done ? fresh_links : 4'b0000)) & ~link_rejoined;
  end

  // short-format beta words of the used link count, one request at a time with
  // the request dropped for a cycle after each word
  logic            fetch_busy;
  logic [7:0][23:0] beta_words;
  logic            beta_shift;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      fetch_busy <= 1'b0;
      threshold_request <= 1'b0;
    end else if (phase == IDLE && detect_start) begin
      fetch_busy <= (fresh_start | held_start) != '0;
      threshold_request <= (fresh_start | held_start) != '0;
    end else if (threshold_ready && fetch_busy) begin
      fetch_busy <= threshold_entry[2:0] != 3'd7;
      threshold_request <= 1'b0;
    end else begin
      threshold_request <= fetch_busy;
    end
  end

  always_ff @(posedge dp_clk) begin
    if (phase == IDLE && detect_start)
      threshold_entry <= {2'(count_links(fresh_start | held_start) - 3'd1), 3'd0};
    else if (threshold_ready && fetch_busy)
      threshold_entry <= threshold_entry + 5'd1;
    if (beta_shift)
      beta_words <= {threshold_word, beta_words[7:1]};
  end

  // slot exponent
  logic [3:0][5:0] link_minimum;
  logic [5:0]      slot_exponent;

  always_ff @(posedge dp_clk) begin
    for (int k = 0; k < LINKS; k++) begin
      logic [5:0] low;
      low = NO_EXPONENT;
      for (int j = 0; j < LINK_ANTENNAS; j++)
        if (weight_exponent[4*k+j] < low) low = weight_exponent[4*k+j];
      link_minimum[k] <= used_links[k] ? low : NO_EXPONENT;
    end
  end

  logic [5:0] exponent_minimum;
  always_comb begin
    exponent_minimum = link_minimum[0];
    for (int k = 1; k < LINKS; k++)
      if (link_minimum[k] < exponent_minimum) exponent_minimum = link_minimum[k];
  end

  // used mantissas, thresholds and sinr offsets
  logic [4:0]                scale_index;
  logic [ANTENNAS-1:0][16:0] mantissa;
  logic [1:0][45:0]          threshold;
  logic [1:0][45:0]          noise_level;
  logic [1:0][15:0]          sinr_offset;

  logic        pick_valid;
  logic [3:0]  pick_antenna;
  logic        pick_used;
  logic [16:0] pick_mantissa;
  logic [5:0]  pick_shift;

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      pick_valid <= 1'b0;
    else
      pick_valid <= (phase == SCALE) && !scale_index[4];
    pick_antenna <= scale_index[3:0];
    pick_used <= used_links[scale_index[3:2]];
    pick_mantissa <= weight_mantissa[scale_index[3:0]];
    pick_shift <= weight_exponent[scale_index[3:0]] - slot_exponent;
    if (pick_valid)
      mantissa[pick_antenna] <= pick_used ? (pick_mantissa >> pick_shift) : '0;
  end

  // B 2^(X-8) for both hop counts, then L 2^X, then the eight short-format
  // words into the upper half of the HARQ-ACK table, saturated above any lambda
  logic        aux_valid;
  logic [1:0]  aux_index;
  logic        aux_short;
  logic [23:0] aux_value;
  logic [6:0]  aux_amount;
  logic        shift_valid;
  logic [1:0]  shift_index;
  logic        shift_short;
  logic [45:0] shift_value;
  logic        shift_overflow;
  logic        scaled_valid;
  logic [2:0]  scaled_index;
  logic [44:0] scaled_value;

  logic aux_short_next;
  assign aux_short_next = scale_index[3:2] != 2'b00 && scale_index < 5'd12;
  assign beta_shift = (threshold_ready && fetch_busy) || (phase == SCALE && aux_short_next);

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      aux_valid <= 1'b0;
      shift_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      aux_valid <= (phase == SCALE) && scale_index < 5'd12;
      shift_valid <= aux_valid;
      scaled_valid <= shift_valid && shift_short;
    end
    aux_index <= scale_index[1:0];
    aux_short <= aux_short_next;
    if (aux_short_next) begin
      aux_value <= beta_words[0];
      aux_amount <= {1'b0, slot_exponent} - 7'd8;
    end else if (scale_index[1]) begin
      aux_value <= {20'd0, (scale_index[0] ? {links_used, 1'b0} : {1'b0, links_used})};
      aux_amount <= {1'b0, slot_exponent} + 7'd3;
    end else begin
      aux_value <= page_beta[{scale_index[0], links_used[1:0] - 2'd1}];
      aux_amount <= {1'b0, slot_exponent} - 7'd8;
    end

    shift_index <= aux_index;
    shift_short <= aux_short;
    shift_value <= 46'({22'd0, aux_value} << aux_amount);
    shift_overflow <= (aux_value != '0) && (aux_amount > 7'd46 || {1'b0, msb64({40'd0, aux_value})} + aux_amount >= 7'd46);

    scaled_value <= (shift_overflow || shift_value[45]) ? '1 : shift_value[44:0];
    if (phase == ALIGN)
      scaled_index <= '0;
    else if (scaled_valid)
      scaled_index <= scaled_index + 3'd1;

    if (shift_valid && !shift_short)
      case (shift_index)
        2'd0: threshold[0] <= shift_overflow ? '1 : shift_value;
        2'd1: threshold[1] <= shift_overflow ? '1 : shift_value;
        2'd2: noise_level[0] <= shift_overflow ? '1 : shift_value;
        default: noise_level[1] <= shift_overflow ? '1 : shift_value;
      endcase

    if (phase == SCALE && scale_index == '0)
      for (int h = 0; h < 2; h++)
        sinr_offset[h] <= 16'(lg_length({1'b0, links_used} << h)) + {slot_exponent, 10'd0};
  end

  // product pass
  logic [9:0] product_index;
  logic [1:0] product_phase;
  logic       product_issue;

  assign partial_address = product_index[8:0];
  assign partial_component = product_phase;
  assign page_address = product_index[8:0];
  assign product_issue = (phase == PRODUCT);

  logic [DATA_DELAY-1:0]      data_valid;
  logic [DATA_DELAY-1:0][1:0] data_phase;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[DATA_DELAY-2:0], product_issue};
    end
    data_phase <= {data_phase[DATA_DELAY-2:0], product_phase};
  end

  logic                      operand_valid;
  logic [1:0]                operand_phase;
  meta_t                     operand_meta;
  logic signed [12:0]        operand_high [ANTENNAS];
  logic signed [12:0]        operand_low [ANTENNAS];

  logic [24*ANTENNAS-1:0] partial_words;
  assign partial_words = partial_data;

  // the chains pick the component, so only the sign extension depends on the phase
  always_ff @(posedge dp_clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      logic [23:0] component;
      component = partial_words[24 * a +: 24];
      operand_high[a] <= {(data_phase[DATA_DELAY-1] != 2'd0) && component[23], component[23:12]};
      operand_low[a] <= {1'b0, component[11:0]};
    end
    // class c of the short format: log2 of the hypothesis count
    if (data_phase[DATA_DELAY-1] == 2'd0) begin
      operand_meta.user <= page_entry[39:32];
      operand_meta.is_sr <= page_entry[40];
      operand_meta.bits <= page_entry[42:41];
      operand_meta.hopping <= page_entry[15] && !page_entry[43];
      operand_meta.short_format <= page_entry[43];
      operand_meta.length_one <= page_entry[23:20] == 4'd1;
      operand_meta.class_index <= page_entry[42:41] + {1'b0, page_entry[46] && page_entry[42:41] != 2'd0};
      operand_meta.b0 <= page_entry[44];
      operand_meta.b1 <= page_entry[45];
    end
    operand_phase <= data_phase[DATA_DELAY-1];
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= data_valid[DATA_DELAY-1];
  end

  // products, 13 x 18 signed, one MULT18X18D each
  logic [16:0]        mantissa_previous [ANTENNAS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_high [ANTENNAS];
  logic signed [35:0] product_low [ANTENNAS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0] sum1_high [8];
  logic signed [31:0] sum1_low [8];
  logic signed [32:0] sum2_high [4];
  logic signed [32:0] sum2_low [4];
  logic signed [33:0] sum3_high [2];
  logic signed [33:0] sum3_low [2];
  logic signed [34:0] sum4_high;
  logic signed [34:0] sum4_low;
  logic signed [46:0] total;

  logic [PRODUCT_STAGES-1:0]      stage_valid;
  logic [PRODUCT_STAGES-1:0][1:0] stage_phase;
  meta_t [PRODUCT_STAGES-1:0]     stage_meta;

  // Each multiplier registers its operands, its raw product and its output
  // in the block, because the routing in and out of it is slow. The low half
  // multiplies by the mantissa of the cycle before.
  for (genvar a = 0; a < ANTENNAS; a++) begin : gen_product
    dsp_multiply #(.INPUT_REGISTERS(1'b1)) multiply_high (
      .clk(dp_clk), .a(18'(operand_high[a])), .b({1'b0, mantissa[a]}), .p(product_high[a]));
    dsp_multiply #(.INPUT_REGISTERS(1'b1)) multiply_low (
      .clk(dp_clk), .a(18'(operand_low[a])), .b({1'b0, mantissa_previous[a]}), .p(product_low[a]));
  end

  always_ff @(posedge dp_clk) begin
    for (int a = 0; a < ANTENNAS; a++)
      mantissa_previous[a] <= mantissa[a];
    for (int i = 0; i < 8; i++) begin
      sum1_high[i] <= 32'(product_high[2*i]) + 32'(product_high[2*i+1]);
      sum1_low[i] <= 32'(product_low[2*i]) + 32'(product_low[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      sum2_high[i] <= 33'(sum1_high[2*i]) + 33'(sum1_high[2*i+1]);
      sum2_low[i] <= 33'(sum1_low[2*i]) + 33'(sum1_low[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      sum3_high[i] <= 34'(sum2_high[2*i]) + 34'(sum2_high[2*i+1]);
      sum3_low[i] <= 34'(sum2_low[2*i]) + 34'(sum2_low[2*i+1]);
    end
    sum4_high <= 35'(sum3_high[0]) + 35'(sum3_high[1]);
    sum4_low <= 35'(sum3_low[0]) + 35'(sum3_low[1]);
    total <= (47'(sum4_high) <<< 12) + 47'(sum4_low);

    stage_phase <= {stage_phase[PRODUCT_STAGES-2:0], operand_phase};
    stage_meta <= {stage_meta[PRODUCT_STAGES-2:0], operand_meta};
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[PRODUCT_STAGES-2:0], operand_valid};
  end

  // outcome per resource
  logic               total_valid;
  logic [1:0]         total_phase;
  meta_t              total_meta;
  logic [44:0]        lambda_hold;
  logic signed [46:0] c_i_hold;
  logic               write_valid;
  logic [7:0]         write_user;
  logic               write_is_sr;
  outcome_t           write_outcome;

  assign total_valid = stage_valid[PRODUCT_STAGES-2];
  assign total_phase = stage_phase[PRODUCT_STAGES-2];
  assign total_meta = stage_meta[PRODUCT_STAGES-2];

  // A run of short-format resources of one user keeps the largest lambda, the
  // earlier resource on a tie, so write_outcome holds the best of the run and
  // every resource of the run writes it again. Its threshold comes from the
  // upper half of the HARQ-ACK table, read two cycles before the decision.
  outcome_t   ack_read;
  outcome_t   sr_read;
  logic       run_open;
  logic [7:0] run_user;
  logic       run_continues;
  logic       run_larger;
  logic       lookup_seen;
  logic [6:0] seen_delay;

  assign run_continues = total_meta.short_format && run_open && run_user == total_meta.user;
  assign run_larger = lambda_hold > write_outcome.lambda;

  always_ff @(posedge dp_clk) begin
    if (total_valid && total_phase == 2'd0)
      lambda_hold <= total[44:0];
    if (total_valid && total_phase == 2'd1)
      c_i_hold <= total;
    write_user <= total_meta.user;
    write_is_sr <= total_meta.is_sr && !total_meta.short_format;
    seen_delay <= {seen_delay[5:0], lookup_seen};

    if (phase == IDLE && detect_start) begin
      run_open <= 1'b0;
    end else if (total_valid && total_phase == 2'd2) begin
      run_open <= total_meta.short_format;
      run_user <= total_meta.user;
      write_outcome.conflict <= total_meta.short_format && (run_continues ? write_outcome.conflict : seen_delay[6]);
      if (!run_continues || run_larger) begin
        write_outcome.valid <= 1'b1;
        write_outcome.lambda <= lambda_hold;
        write_outcome.present <= total_meta.short_format ? lambda_hold >= ack_read.lambda
                                                         : {1'b0, lambda_hold} >= threshold[total_meta.hopping];
        write_outcome.sum_negative <= total_meta.short_format ? total_meta.b0
                                                              : (48'(c_i_hold) + 48'(total)) < 48'sd0;
        write_outcome.i_negative <= total_meta.short_format ? total_meta.b0 : c_i_hold[46];
        write_outcome.q_negative <= total_meta.short_format ? total_meta.b1 : total[46];
        write_outcome.hopping <= total_meta.hopping;
        write_outcome.bits <= total_meta.bits;
        write_outcome.short_format <= total_meta.short_format;
        write_outcome.short_sr <= total_meta.short_format && total_meta.is_sr;
        write_outcome.length_one <= total_meta.short_format && total_meta.length_one;
      end
    end
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst)
      write_valid <= 1'b0;
    else
      write_valid <= total_valid && total_phase == 2'd2;
  end

  // outcome tables by user, one for each resource type, with a valid bit that the
  // report pass clears behind itself
  outcome_t   ack_hold;
  outcome_t   sr_hold;
  logic [7:0] report_user;
  logic [7:0] report_read;
  logic [1:0] read_fresh;
  logic [7:0] clear_user;
  logic       decide_valid;
  logic [7:0] decide_user;
  logic       table_clear;
  logic [7:0] table_write_user;
  outcome_t   table_write_data;
  logic [7:0] table_read_user;
  logic [8:0] ack_read_address;
  logic [8:0] ack_write_address;

  always_comb begin
    table_clear = (phase == CLEAR) || decide_valid;
    table_write_user = (phase == CLEAR) ? clear_user : decide_valid ? decide_user : write_user;
    table_write_data = table_clear ? '0 : write_outcome;
    if (scaled_valid)
      table_write_data.lambda = scaled_value;
    table_read_user = (phase == REPORT) ? report_read : operand_meta.user;
    ack_write_address = scaled_valid ? {1'b1, 5'd0, scaled_index} : {1'b0, table_write_user};
    // the threshold read falls between the lookups, which come every third cycle
    if (total_valid && total_phase == 2'd0)
      ack_read_address = {1'b1, 5'd0, !total_meta.length_one, total_meta.class_index};
    else
      ack_read_address = {1'b0, table_read_user};
  end

  // The tables are read through the block output registers. A lookup meets
  // the write of its own user only within the three resources that the recent
  // list below covers, so the undefined word of such a read is never used.
  // The report addresses the user after the one it decides, so that the word
  // passes a fabric register and still meets hold_user at the compare. While the
  // report waits for credit the reads are of the next user, and the hold
  // registers keep their word. The clear behind the report writes only users read.
  ebr_registered_ram #(.WIDTH($bits(outcome_t)), .DEPTH(2 * USERS)) ack_table (
    .clk(dp_clk),
    .write_enable(table_clear || (write_valid && !write_is_sr) || scaled_valid),
    .write_address(ack_write_address),
    .write_data(table_write_data),
    .read_address(ack_read_address),
    .read_data(ack_read)
  );

  ebr_registered_ram #(.WIDTH($bits(outcome_t)), .DEPTH(USERS)) sr_table (
    .clk(dp_clk),
    .write_enable(table_clear || (write_valid && write_is_sr)),
    .write_address(table_write_user),
    .write_data(table_write_data),
    .read_address(table_read_user),
    .read_data(sr_read)
  );

  always_ff @(posedge dp_clk) begin
    if (read_fresh[1]) begin
      ack_hold <= ack_read;
      sr_hold <= sr_read;
    end
  end

  // distinct users of the page, from the tables and the three resources before,
  // whose writes are still in flight when the next lookup reads (the write comes 11
  // cycles after the lookup and resources are 3 cycles apart)
  logic            lookup_read;
  logic            lookup_hold;
  logic [7:0]      lookup_read_user;
  logic [7:0]      lookup_hold_user;
  logic [2:0]      recent_valid;
  logic [2:0][7:0] recent_user;
  logic [8:0]      user_count;

  always_ff @(posedge dp_clk) begin
    lookup_read_user <= operand_meta.user;
    lookup_hold_user <= lookup_read_user;
    if (dp_rst) begin
      lookup_read <= 1'b0;
      lookup_hold <= 1'b0;
    end else begin
      lookup_read <= operand_valid && operand_phase == 2'd0;
      lookup_hold <= lookup_read;
    end

    if (phase == IDLE && detect_start) begin
      recent_valid <= '0;
      user_count <= '0;
    end else if (lookup_hold) begin
      logic repeated;
      repeated = ack_read.valid || sr_read.valid;
      for (int i = 0; i < 3; i++)
        if (recent_valid[i] && recent_user[i] == lookup_hold_user) repeated = 1'b1;
      if (!repeated)
        user_count <= user_count + 9'd1;
      lookup_seen <= repeated;
      recent_valid <= {recent_valid[1:0], 1'b1};
      recent_user <= {recent_user[1:0], lookup_hold_user};
    end
  end

  logic pipeline_busy;
  assign pipeline_busy = (|data_valid) || operand_valid || (|stage_valid) || write_valid
                         || lookup_read || lookup_hold;

  // control
  logic       slot_push;
  logic       report_started;
  logic [4:0] outstanding;
  logic       credit;
  logic       report_take;

  assign credit = (outstanding < 5'(OUTPUT_DEPTH));
  assign report_take = (phase == REPORT) && credit;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      phase <= CLEAR;
      clear_user <= '0;
      page_select <= '0;
      product_index <= '0;
      product_phase <= '0;
      weight_start <= 1'b0;
      weight_pending <= 1'b0;
      slot_push <= 1'b0;
    end else begin
      weight_start <= 1'b0;
      slot_push <= 1'b0;
      if (weight_done)
        weight_pending <= 1'b0;

      case (phase)
        CLEAR: begin
          clear_user <= clear_user + 8'd1;
          if (clear_user == 8'hFF)
            phase <= IDLE;
        end

        IDLE: begin
          if (detect_start) begin
            page_select <= detect_page;
            weight_start <= (fresh_start != '0);
            weight_pending <= (fresh_start != '0);
            phase <= WEIGH;
          end
        end

        WEIGH: begin
          if (!weight_pending && !fetch_busy)
            phase <= ALIGN;
        end

        ALIGN: begin
          phase <= SCALE;
        end

        SCALE: begin
          product_index <= '0;
          product_phase <= '0;
          if (scale_index == 5'd16) begin
            if (resource_count == '0)
              phase <= DRAIN;
            else
              phase <= PRODUCT;
          end
        end

        PRODUCT: begin
          if (product_phase == 2'd2) begin
            product_phase <= '0;
            if (product_index == resource_count - 10'd1)
              phase <= DRAIN;
            else
              product_index <= product_index + 10'd1;
          end else begin
            product_phase <= product_phase + 2'd1;
          end
        end

        DRAIN: begin
          if (!pipeline_busy)
            phase <= REPORT;
        end

        REPORT: begin
          if (credit) begin
            if (!report_started) begin
              slot_push <= 1'b1;
              if (no_page)
                phase <= IDLE;
            end else if (report_user == 8'hFF) begin
              phase <= IDLE;
            end
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // The slot settings and the pass counters are loaded before any phase that
  // reads them, so they take no reset and dp_rst reaches only the control.
  always_ff @(posedge dp_clk) begin
    if (phase == IDLE && detect_start) begin
      slot_number <= detect_slot;
      valid_links <= detect_valid;
      no_page <= detect_no_page;
      no_link <= detect_no_link;
      overflow <= detect_overflow;
      used_links <= fresh_start | held_start;
      held_links <= held_start;
      links_used <= count_links(fresh_start | held_start);
      resource_count <= detect_no_page ? 10'd0
                      : (page_resource_count > 10'(RESOURCES)) ? 10'(RESOURCES) : page_resource_count;
      fresh_links <= fresh_start;
    end

    if (phase == ALIGN) begin
      slot_exponent <= exponent_minimum;
      scale_index <= '0;
    end else if (phase == SCALE) begin
      scale_index <= scale_index + 5'd1;
    end

    if (phase == DRAIN) begin
      report_started <= 1'b0;
      report_user <= '0;
      report_read <= '0;
    end else if (report_take) begin
      report_started <= 1'b1;
      report_read <= report_read + 8'd1;
      if (report_started)
        report_user <= report_user + 8'd1;
    end
    read_fresh <= {read_fresh[0], report_take || !report_started};
  end

  // decision per user
  logic       hold_valid;
  logic [7:0] hold_user;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      decide_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      decide_valid <= report_take && report_started;
      hold_valid <= decide_valid;
    end
    if (report_take && report_started)
      decide_user <= report_user;
    hold_user <= decide_user;
  end

  // compare lambda_A L_B with lambda_B L_A, where L differs only by the hop count,
  // and D = lambda - L 2^X of both
  logic               compare_valid;
  logic [7:0]         compare_user;
  logic               compare_ack_seen;
  logic               compare_sr_seen;
  logic               compare_sr_larger;
  outcome_t           compare_ack;
  outcome_t           compare_sr;
  logic signed [46:0] compare_ack_excess;
  logic signed [46:0] compare_sr_excess;

  always_ff @(posedge dp_clk) begin
    logic [45:0] ack_scaled;
    logic [45:0] sr_scaled;
    ack_scaled = sr_hold.hopping ? {ack_hold.lambda, 1'b0} : {1'b0, ack_hold.lambda};
    sr_scaled = ack_hold.hopping ? {sr_hold.lambda, 1'b0} : {1'b0, sr_hold.lambda};
    compare_user <= hold_user;
    compare_ack_seen <= ack_hold.valid;
    compare_sr_seen <= sr_hold.valid;
    compare_sr_larger <= sr_scaled > ack_scaled;
    compare_ack <= ack_hold;
    compare_sr <= sr_hold;
    // 2 lambda - 8 n 2^X is 2 D of a one-symbol resource, whose lg is that of D plus 1,024
    compare_ack_excess <= $signed({1'b0, ack_hold.length_one ? {ack_hold.lambda, 1'b0} : {1'b0, ack_hold.lambda}})
                          - $signed({1'b0, noise_level[ack_hold.hopping]});
    compare_sr_excess <= $signed({2'b00, sr_hold.lambda}) - $signed({1'b0, noise_level[sr_hold.hopping]});
  end

  // choice and bits
  logic               choose_valid;
  verdict_t           choose_verdict;
  logic signed [46:0] choose_excess;

  always_ff @(posedge dp_clk) begin
    logic               chosen_sr;
    /* verilator lint_off UNUSEDSIGNAL */
    outcome_t           chosen;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]         bits;
    logic [1:0]         state;

    if (compare_ack_seen && compare_sr_seen)
      chosen_sr = (compare_ack.present != compare_sr.present) ? compare_sr.present : compare_sr_larger;
    else
      chosen_sr = compare_sr_seen;
    chosen = chosen_sr ? compare_sr : compare_ack;
    bits = compare_ack_seen ? compare_ack.bits : 2'd0;
    if (links_used == '0 || chosen.conflict)
      state = 2'd2;
    else
      state = chosen.present ? 2'd1 : 2'd0;

    choose_excess <= chosen_sr ? compare_sr_excess : compare_ack_excess;
    choose_verdict.seen <= compare_ack_seen || compare_sr_seen;
    choose_verdict.user <= compare_user;
    choose_verdict.state <= state;
    choose_verdict.sr <= (state == 2'd1) && (chosen_sr || compare_ack.short_sr);
    choose_verdict.bits <= bits;
    choose_verdict.b1 <= (state == 2'd1) && (bits >= 2'd2) && chosen.q_negative;
    choose_verdict.b0 <= (state == 2'd1) && ((bits == 2'd1) ? chosen.sum_negative
                                                           : (bits >= 2'd2) && chosen.i_negative);
    choose_verdict.chosen_sr <= (state != 2'd2) && (chosen_sr || compare_ack.short_sr);
    choose_verdict.hopping <= chosen.hopping;
    choose_verdict.positive <= (state != 2'd2);
    choose_verdict.short_format <= compare_ack.short_format;
  end

  // sinr code
  logic               leading_valid;
  verdict_t           leading_verdict;
  logic [45:0]        leading_excess;
  logic [5:0]         leading_one;

  logic               window_valid;
  verdict_t           window_verdict;
  logic [5:0]         window_leading;
  logic [12:0]        window_bits;

  logic               fraction_valid;
  verdict_t           fraction_verdict;
  logic [5:0]         fraction_leading;
  logic [5:0]         fraction_bits;

  logic               ratio_valid;
  verdict_t           ratio_verdict;
  logic signed [17:0] ratio_log;

  logic               scale_valid;
  verdict_t           scale_verdict;
  logic signed [19:0] ratio_times3;
  logic signed [23:0] ratio_times42;

  logic               code_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  verdict_t           code_verdict;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [32:0] code_sum;

  always_ff @(posedge dp_clk) begin
    logic [52:0] aligned;

    leading_verdict <= choose_verdict;
    leading_verdict.positive <= choose_verdict.positive && !choose_excess[46] && (choose_excess != '0);
    leading_excess <= choose_excess[45:0];
    leading_one <= msb64({18'd0, choose_excess[45:0]});

    // the six bits below the leading one, selected by bytes and then by bits
    aligned = {1'b0, leading_excess, 6'd0};
    window_verdict <= leading_verdict;
    window_leading <= leading_one;
    case (leading_one[5:3])
      3'd0:    window_bits <= aligned[0 +: 13];
      3'd1:    window_bits <= aligned[8 +: 13];
      3'd2:    window_bits <= aligned[16 +: 13];
      3'd3:    window_bits <= aligned[24 +: 13];
      3'd4:    window_bits <= aligned[32 +: 13];
      default: window_bits <= aligned[40 +: 13];
    endcase

    fraction_verdict <= window_verdict;
    fraction_leading <= window_leading;
    case (window_leading[2:0])
      3'd0:    fraction_bits <= window_bits[0 +: 6];
      3'd1:    fraction_bits <= window_bits[1 +: 6];
      3'd2:    fraction_bits <= window_bits[2 +: 6];
      3'd3:    fraction_bits <= window_bits[3 +: 6];
      3'd4:    fraction_bits <= window_bits[4 +: 6];
      3'd5:    fraction_bits <= window_bits[5 +: 6];
      3'd6:    fraction_bits <= window_bits[6 +: 6];
      default: fraction_bits <= window_bits[7 +: 6];
    endcase

    ratio_verdict <= fraction_verdict;
    ratio_log <= $signed({2'b00, fraction_leading, 10'd0}) + $signed({8'd0, lg_fraction(fraction_bits)})
               - $signed({2'b00, sinr_offset[fraction_verdict.hopping]});

    // 12,330 = 3 x 4,096 + 42
    scale_verdict <= ratio_verdict;
    ratio_times3 <= 20'(ratio_log) + (20'(ratio_log) <<< 1);
    ratio_times42 <= (24'(ratio_log) <<< 5) + (24'(ratio_log) <<< 3) + (24'(ratio_log) <<< 1);

    code_verdict <= scale_verdict;
    code_sum <= (33'(ratio_times3) <<< 12) + 33'(ratio_times42);
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      compare_valid <= 1'b0;
      choose_valid <= 1'b0;
      leading_valid <= 1'b0;
      window_valid <= 1'b0;
      fraction_valid <= 1'b0;
      ratio_valid <= 1'b0;
      scale_valid <= 1'b0;
      code_valid <= 1'b0;
      decision_busy <= 1'b0;
    end else begin
      // high in every cycle in which a record is in decide_valid to code_valid
      decision_busy <= (report_take && report_started) || decide_valid || hold_valid || compare_valid
                       || choose_valid || leading_valid || window_valid || fraction_valid || ratio_valid
                       || scale_valid;
      compare_valid <= hold_valid;
      choose_valid <= compare_valid;
      leading_valid <= choose_valid;
      window_valid <= leading_valid;
      fraction_valid <= window_valid;
      ratio_valid <= fraction_valid;
      scale_valid <= ratio_valid;
      code_valid <= scale_valid;
    end
  end

  logic signed [12:0] code_rounded;
  logic [7:0]         sinr;
  logic [63:0]        record_data;
  logic               record_push;
  logic               record_absent;

  always_comb begin
    code_rounded = 13'((code_sum + 33'sd524288) >>> 20);
    if (!code_verdict.positive)
      sinr = 8'h80;
    else if (code_rounded > 13'sd127)
      sinr = 8'h7F;
    else if (code_rounded < -13'sd127)
      sinr = 8'h81;
    else
      sinr = code_rounded[7:0];
    record_data = {code_verdict.user,
                   code_verdict.state, code_verdict.sr, code_verdict.bits,
                   code_verdict.b1, code_verdict.b0, code_verdict.chosen_sr,
                   sinr, used_links, held_links, slot_number, 6'd0, overflow, code_verdict.short_format, 8'h00};
    record_push = code_valid && code_verdict.seen;
    record_absent = code_valid && !code_verdict.seen;
  end

  // output fifo, sized with the credits above
  result_word_t fifo_memory [OUTPUT_DEPTH];
  logic [4:0]   fifo_write_pointer;
  logic [4:0]   fifo_read_pointer;
  logic         fifo_empty;
  logic         fifo_pop;
  result_word_t fifo_head;
  result_word_t push_word;

  assign fifo_empty = (fifo_write_pointer == fifo_read_pointer);
  assign fifo_head = fifo_memory[fifo_read_pointer[3:0]];

  always_comb begin
    if (slot_push)
      push_word = {RESULT_SLOT, slot_number, valid_links, used_links,
                   3'b000, overflow, |held_links, no_link, no_page, 1'b0, 7'd0, user_count, 16'h0000};
    else
      push_word = {RESULT_RECORD, record_data};
  end

  always_ff @(posedge dp_clk) begin
    if (slot_push || record_push)
      fifo_memory[fifo_write_pointer[3:0]] <= push_word;
  end

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      outstanding <= '0;
    end else begin
      if (slot_push || record_push)
        fifo_write_pointer <= fifo_write_pointer + 5'd1;
      if (fifo_pop)
        fifo_read_pointer <= fifo_read_pointer + 5'd1;
      outstanding <= outstanding + 5'(report_take) - 5'(fifo_pop) - 5'(record_absent);
    end
  end

  // output register, events go in only between slots
  logic         out_valid;
  result_word_t out_word;
  logic         out_drop;
  logic         out_taken;
  logic         out_free;
  logic         drop_active;
  logic [8:0]   records_remaining;
  logic         between_slots;
  logic [31:0]  discard_pending;
  logic [15:0]  discard_slot;
  logic [15:0]  out_slot;
  logic         discard_hold;
  logic         discard_send;
  logic         event_take;
  logic         record_dropped;

  assign out_drop = eth_in_reset || (drop_active && out_word.kind != RESULT_EVENT);
  assign out_taken = out_valid && (out_drop || record_ready);
  assign out_free = !out_valid || out_taken;
  assign between_slots = (records_remaining == '0);
  assign discard_hold = between_slots && (discard_pending != '0) && !eth_in_reset;
  assign discard_send = discard_hold && !out_valid;
  assign event_ready = out_free && between_slots && !discard_hold;
  assign event_take = event_ready && event_valid;
  assign fifo_pop = out_free && !fifo_empty && !(between_slots && (discard_hold || event_valid));
  assign record_dropped = out_taken && out_drop && out_word.kind == RESULT_RECORD;

  assign record_valid = out_valid && !out_drop;
  assign record_word = out_word;

  always_ff @(posedge dp_clk) begin
    if (dp_rst) begin
      out_valid <= 1'b0;
      drop_active <= 1'b0;
      records_remaining <= '0;
      discard_pending <= '0;
      results_discarded <= '0;
    end else begin
      // a slot that meets an eth_clk reset is dropped to its end, whether or not a
      // word was waiting, because the host lost its first part with the fifo
      if ((out_taken && out_drop && out_word.kind != RESULT_EVENT) || (eth_in_reset && !between_slots))
        drop_active <= 1'b1;

      if (discard_send || event_take) begin
        out_valid <= 1'b1;
      end else if (fifo_pop) begin
        out_valid <= 1'b1;
        if (fifo_head.kind == RESULT_SLOT) begin
          records_remaining <= fifo_head.data[24:16];
          drop_active <= 1'b0;
        end else begin
          records_remaining <= records_remaining - 9'd1;
        end
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end

      if (discard_send)
        discard_pending <= '0;
      else if (record_dropped)
        discard_pending <= discard_pending + 32'd1;
      if (record_dropped)
        results_discarded <= results_discarded + 32'd1;
    end
  end

  // out_word is read only under out_valid and discard_slot only once
  // discard_pending is set, both cleared by the reset, so they load without it
  always_ff @(posedge dp_clk) begin
    if (discard_send) begin
      out_word <= {RESULT_EVENT, 8'd4, 8'd0, discard_slot, discard_pending};
    end else if (event_take) begin
      out_word <= {RESULT_EVENT, event_data};
    end else if (fifo_pop) begin
      out_word <= fifo_head;
      if (fifo_head.kind == RESULT_SLOT)
        out_slot <= fifo_head.data[63:48];
    end

    if (record_dropped)
      discard_slot <= out_slot;
  end

`ifndef SYNTHESIS
  logic [1:0][7:0] read_user_delay;
  logic [7:0]      held_word_user;

  always @(posedge dp_clk) begin
    read_user_delay <= {read_user_delay[0], table_read_user};
    if (read_fresh[1])
      held_word_user <= read_user_delay[1];
    if (!dp_rst) begin
      assert (!(hold_valid && held_word_user != hold_user)) else $error("table word read for another user");
      assert (!(slot_push && record_push)) else $error("slot word and record pushed together");
      assert (!(fifo_pop && fifo_empty)) else $error("output fifo underflow");
      assert (!(detect_start && detect_busy)) else $error("detect_start while busy");
      assert (decision_busy == (decide_valid || hold_valid || compare_valid || choose_valid || leading_valid
                                || window_valid || fraction_valid || ratio_valid || scale_valid || code_valid))
        else $error("decision_busy %b against the decision stages", decision_busy);
    end
  end
`endif

endmodule
