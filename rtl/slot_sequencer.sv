module slot_sequencer
  import pucch_pkg::*;
  import sequencer_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      enable,
  input  logic [5:0]                n_rb,
  input  logic [15:0]               symbol_period,
  input  logic [15:0]               wait_limit,
  input  logic [LINKS-1:0]          link_enable,
  input  logic [7:0]                loss_count,

  input  logic                      table_valid,
  input  logic                      table_write,
  input  logic [1:0]                table_space,
  input  logic [9:0]                table_index,
  input  logic [31:0]               table_wdata,
  output logic                      table_done,
  output logic                      table_refused,
  output logic [31:0]               table_rdata,

  input  logic                      commit_valid,
  input  logic [15:0]               commit_page_id,
  output logic                      commit_done,
  output logic [7:0]                commit_status,
  output logic [31:0]               commit_status_word,

  input  frame_event_t [LINKS-1:0]  frame_event,
  input  logic [LINKS-1:0]          frame_start,
  input  logic [LINKS-1:0][1:0]     frame_start_slot,
  input  logic [LINKS-1:0][1:0]     link_state,
  output logic [LINKS-1:0]          link_restart,

  output element_cmd_t              element,
  output update_cmd_t               update,
  output logic                      slot_start,
  output logic                      slot_end,
  input  logic [LINKS-1:0]          slot_done,
  output logic [LINKS-1:0]          buffer_valid,

  output logic                      detect_start,
  input  logic                      detect_busy,
  output logic [15:0]               detect_slot,
  output logic [LINKS-1:0]          detect_valid,
  output logic                      detect_no_page,
  output logic                      detect_no_link,
  output logic                      detect_overflow,
  output logic [1:0]                detect_page,
  input  logic [8:0]                page_address,
  output logic [63:0]               page_entry,
  output logic [9:0]                page_count,
  output logic [7:0][23:0]          page_beta,
  output logic [15:0]               page_q_min,
  output logic                      page_bank,
  input  logic                      threshold_request,
  input  logic [4:0]                threshold_entry,
  output logic                      threshold_ready,
  output logic [23:0]               threshold_word,

  output logic                      event_valid,
  output logic [63:0]               event_data,
  input  logic                      event_ready,

  output logic [15:0]               slot_number,
  output logic [LINKS-1:0]          active_set,
  output logic [LINKS-1:0]          slot_valid,
  output logic                      buffer_overflow,
  output logic [LINKS-1:0][7:0]     link_losses,
  output logic [LINKS-1:0][15:0]    link_rejoins,
  output logic [LINKS-1:0]          link_rejoined
);

  localparam logic [1:0] SPACE_HEADER = 2'd0;
  localparam logic [1:0] SPACE_RESOURCE = 2'd1;
  localparam logic [1:0] SPACE_SEQUENCE = 2'd2;
  localparam logic [1:0] SPACE_COVER = 2'd3;

  typedef struct packed {
    logic [9:0]       count;
    logic             bank;
    logic [15:0]      q_min;
    logic [7:0][23:0] beta;
  } levels_t;

  // shadow page

  page_header_t shadow;
  logic [15:0] shadow_slot;
  logic [15:0] shadow_page_id;
  logic [9:0] shadow_count;
  logic shadow_bank;
  logic [1:0] shadow_guard;
  logic [15:0] shadow_q_min;
  logic [23:0] shadow_beta [8];
  logic [13:0] shadow_symbols [SYMBOLS];

  assign shadow.slot = shadow_slot;
  assign shadow.page_id = shadow_page_id;
  assign shadow.count = shadow_count;
  assign shadow.bank = shadow_bank;
  assign shadow.guard = shadow_guard;
  assign shadow.q_min = shadow_q_min;

  for (genvar word = 0; word < 8; word++) begin : beta_words
    assign shadow.beta[word] = shadow_beta[word];
  end
  for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : symbol_words
    assign shadow.symbols[symbol] = shadow_symbols[symbol];
  end
  logic shadow_read;
  logic [8:0] shadow_address;
  logic [31:0] shadow_word0;
  logic [31:0] shadow_word1;
  logic shadow_write0;
  logic shadow_write1;

  logic commit_busy;
  logic commit_read;
  logic [8:0] commit_read_address;

  logic table_busy;
  logic shadow_write;
  logic table_stage;
  logic table_checked;
  logic table_access;
  logic table_refuse;
  logic table_is_write;
  logic [1:0] table_request_space;
  logic [9:0] table_request_index;
  logic [31:0] table_request_wdata;
  logic table_reject;
  logic [31:0] header_rdata;

  // shadow header fields written by the next table stage: slot, count and
  // q_min words, eight beta words, then one per symbol
  localparam int SHADOW_FIELDS = 3 + 8 + SYMBOLS;
  logic [SHADOW_FIELDS-1:0] shadow_field_write;
  logic [SHADOW_FIELDS-1:0] shadow_field_select;

  logic sequence_host_enable;
  logic cover_host_enable;
  logic [31:0] sequence_host_rdata;
  logic [31:0] cover_host_rdata;
  logic [1:0] bank_in_use;

  // after a reset every table is swept before the host reaches it; the sweep steps the request
  // index and keeps the request data at zero, so only the cover bank's beta words need a multiplexer
  logic clearing;

  // header words as written, for readback
  logic [31:0] header_words [32];
  logic header_write;
  logic [4:0] header_address;
  logic [31:0] header_wdata;

  assign table_access = table_busy && table_checked && !table_stage && !table_refuse;
  assign header_write = clearing || (table_access && table_request_space == SPACE_HEADER && table_is_write);
  assign header_address = table_request_index[4:0];
  assign header_wdata = table_request_wdata;

  always_ff @(posedge clk) begin
    if (header_write)
      header_words[header_address] <= header_wdata;
  end

  assign shadow_read = commit_busy ? commit_read
                                   : (table_access && table_request_space == SPACE_RESOURCE && !table_is_write);
  assign shadow_address = commit_busy ? commit_read_address : table_request_index[9:1];
  assign shadow_write0 = clearing || (table_access && table_request_space == SPACE_RESOURCE && table_is_write
                                      && !table_request_index[0]);
  assign shadow_write1 = clearing || (table_access && table_request_space == SPACE_RESOURCE && table_is_write
                                      && table_request_index[0]);

  sequencer_simple_ram #(.WIDTH(32), .DEPTH(512)) shadow_words0 (
    .clk,
    .write(shadow_write0),
    .write_address(table_request_index[9:1]),
    .wdata(table_request_wdata),
    .read(shadow_read),
    .read_address(shadow_address),
    .rdata(shadow_word0)
  );

  sequencer_simple_ram #(.WIDTH(32), .DEPTH(512)) shadow_words1 (
    .clk,
    .write(shadow_write1),
    .write_address(table_request_index[9:1]),
    .wdata(table_request_wdata),
    .read(shadow_read),
    .read_address(shadow_address),
    .rdata(shadow_word1)
  );

  // table port: shadow refused while a commit reads it, banks refused while a page names them
  always_comb begin
    table_reject = clearing;
    case (table_request_space)
      SPACE_HEADER, SPACE_RESOURCE: table_reject = table_reject || commit_busy;
      default: table_reject = table_reject || (table_is_write && bank_in_use[table_request_index[9]]);
    endcase
  end

  // field select of a header word, as the write stage places it
  always_comb begin
    shadow_field_select = '0;
    if (table_request_index[4:0] <= 5'd10)
      shadow_field_select[table_request_index[4:0]] = 1'b1;
    else if (4'(table_request_index[4:0] - 5'd11) < 4'(SYMBOLS))
      shadow_field_select[5'd11 + 5'(4'(table_request_index[4:0] - 5'd11))] = 1'b1;
  end

  assign sequence_host_enable = clearing || (table_access && table_request_space == SPACE_SEQUENCE);
  assign cover_host_enable = clearing || (table_access && table_request_space == SPACE_COVER);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      table_busy <= 1'b0;
      table_stage <= 1'b0;
      table_checked <= 1'b0;
      table_refuse <= 1'b0;
      table_done <= 1'b0;
      table_refused <= 1'b0;
      shadow_write <= 1'b0;
      shadow_field_write <= '0;
      table_rdata <= '0;
      table_is_write <= 1'b0;
      table_request_space <= '0;
      table_request_index <= '0;
      table_request_wdata <= '0;
      header_rdata <= '0;
      shadow_slot <= '0;
      shadow_page_id <= '0;
      shadow_count <= '0;
      shadow_bank <= 1'b0;
      shadow_guard <= '0;
      shadow_q_min <= '0;
      for (int word = 0; word < 8; word++)
        shadow_beta[word] <= '0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        shadow_symbols[symbol] <= '0;
      clearing <= 1'b1;
    end else begin
      table_done <= 1'b0;
      shadow_write <= 1'b0;
      shadow_field_write <= '0;
      if (clearing) begin
        table_request_index <= table_request_index + 10'd1;
        if (table_request_index == '1)
          clearing <= 1'b0;
      end
      if (!table_busy) begin
        if (table_valid) begin
          table_busy <= 1'b1;
          table_stage <= 1'b0;
          table_checked <= 1'b0;
          table_is_write <= table_write;
          table_request_space <= table_space;
          if (!clearing) begin
            table_request_index <= table_index;
            table_request_wdata <= table_wdata;
          end
        end
      end else if (!table_checked) begin
        // refusal decided a cycle ahead of the access, off the memory enables
        table_checked <= 1'b1;
        table_refuse <= table_reject;
        // the header write strobe is registered here, off the shadow enables
        // so is the field it lands in, off the wide enables of the shadow header
        shadow_write <= table_request_space == SPACE_HEADER && table_is_write && !table_reject;
        shadow_field_write <= (table_request_space == SPACE_HEADER && table_is_write && !table_reject)
                              ? shadow_field_select : '0;
      end else if (!table_stage) begin
        table_stage <= 1'b1;
        table_refused <= table_refuse;
        header_rdata <= header_words[table_request_index[4:0]];
        if (shadow_field_write[0]) begin
          shadow_slot <= table_request_wdata[15:0];
          shadow_page_id <= table_request_wdata[31:16];
        end
        if (shadow_field_write[1]) begin
          shadow_count <= table_request_wdata[9:0];
          shadow_bank <= table_request_wdata[16];
          shadow_guard <= table_request_wdata[21:20];
        end
        if (shadow_field_write[2])
          shadow_q_min <= table_request_wdata[15:0];
        for (int word = 0; word < 8; word++)
          if (shadow_field_write[3 + word])
            shadow_beta[word] <= table_request_wdata[23:0];
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
          if (shadow_field_write[11 + symbol])
            shadow_symbols[symbol] <= {table_request_wdata[20:16], table_request_wdata[12:8],
                                       table_request_wdata[3:0]};
      end else begin
        // the value of a write or a refused access is dropped by the register file
        table_busy <= 1'b0;
        table_done <= 1'b1;
        case (table_request_space)
          SPACE_HEADER: table_rdata <= header_rdata;
          SPACE_RESOURCE: table_rdata <= table_request_index[0] ? shadow_word1 : shadow_word0;
          SPACE_SEQUENCE: table_rdata <= sequence_host_rdata;
          default: table_rdata <= cover_host_rdata;
        endcase
      end
    end
  end

  // sequence and cover banks

  logic [9:0] sequence_address;
  logic [31:0] sequence_data;
  logic [9:0] cover_address;
  logic [31:0] cover_data;

  sequencer_dual_ram #(.WIDTH(32), .DEPTH(1024)) sequences (
    .clk,
    .a_enable(1'b1),
    .a_write(1'b0),
    .a_address(sequence_address),
    .a_wdata('0),
    .a_rdata(sequence_data),
    .b_enable(sequence_host_enable),
    .b_write(clearing || table_is_write),
    .b_address(table_request_index),
    .b_wdata(table_request_wdata),
    .b_rdata(sequence_host_rdata)
  );

  // The detector's short-format beta words share the host's port of the cover
  // bank. The host always goes first, and a word is read only in a cycle
  // without a host access, so the host's accesses keep their order and timing.
  logic       threshold_waiting;
  logic [4:0] threshold_index;
  logic [2:0] threshold_steps;
  logic       threshold_read;
  logic       threshold_bank;
  logic [9:0] cover_port_address;
  logic [31:0] cover_port_wdata;

  // the sweep leaves the beta words of both banks at their largest value, so an unwritten word gives DTX;
  // the request data is zero during the sweep, so the set bits are simply ORed in
  assign cover_port_wdata = table_request_wdata | {8'd0, {24{clearing && table_request_index[8:5] == 4'd0}}};

  assign threshold_read = threshold_waiting && threshold_steps == '0 && !cover_host_enable;
  assign cover_port_address = threshold_read ? {threshold_bank, 4'd0, threshold_index} : table_request_index;

  sequencer_dual_ram #(.WIDTH(32), .DEPTH(1024)) covers (
    .clk,
    .a_enable(1'b1),
    .a_write(1'b0),
    .a_address(cover_address),
    .a_wdata('0),
    .a_rdata(cover_data),
    .b_enable(cover_host_enable || threshold_read),
    .b_write(!threshold_read && (clearing || table_is_write)),
    .b_address(cover_port_address),
    .b_wdata(cover_port_wdata),
    .b_rdata(cover_host_rdata)
  );

  // the request is registered on arrival, and the steps after a read cover
  // the cycles until the detector's next request can reach that register
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      threshold_waiting <= 1'b0;
      threshold_steps <= '0;
      threshold_ready <= 1'b0;
    end else begin
      threshold_waiting <= threshold_request;
      threshold_steps <= {threshold_steps[1:0], threshold_read};
      threshold_ready <= threshold_steps[0];
    end
  end

  always_ff @(posedge clk) begin
    threshold_index <= threshold_entry;
    if (threshold_steps[0])
      threshold_word <= cover_host_rdata[23:0];
  end

`ifndef SYNTHESIS
  // each read of the shared port is captured by the access that made it
  logic [9:0] cover_port_last;
  logic [9:0] threshold_expected;

  always_ff @(posedge clk) begin
    if (cover_host_enable || threshold_read)
      cover_port_last <= cover_port_address;
    if (threshold_waiting && threshold_steps == '0)
      threshold_expected <= {threshold_bank, 4'd0, threshold_index};
    if (table_busy && table_stage && !table_refused && table_request_space == SPACE_COVER)
      assert (cover_port_last == table_request_index)
        else $error("host cover access %0d answered from port address %0d", table_request_index, cover_port_last);
    if (threshold_steps[0])
      assert (cover_port_last == threshold_expected)
        else $error("beta word %0d answered from port address %0d", threshold_expected, cover_port_last);
  end
`endif

  // page buffers

  logic pending_valid;
  logic [1:0] pending_page;
  logic pending_bank;
  page_header_t pending_header;
  logic [10:0] pending_length;

  logic scan_valid;
  logic [1:0] scan_page;
  logic scan_bank;
  page_header_t scan_header;
  logic [10:0] scan_length;

  logic current_valid;
  logic [1:0] current_page;
  levels_t current_levels;

  logic detect_valid_page;
  logic [1:0] detect_buffer;
  levels_t detect_levels;

  assign threshold_bank = detect_levels.bank;

  logic commit_writing;
  logic [1:0] allocated;
  logic commit_entry_write;
  logic [8:0] commit_entry_address;
  timing_entry_t commit_timing;
  owner_entry_t commit_owner;
  logic [2:0] commit_hypothesis;
  logic commit_list_write;
  logic [9:0] commit_list_address;
  list_entry_t commit_list_data;

  logic scanner_busy;
  logic [1:0] scanner_page;
  logic scan_list_read;
  logic [9:0] scan_list_address;
  logic scan_entry_read;
  logic [8:0] scan_entry_address;

  list_entry_t [PAGES-1:0] list_rdata;
  timing_entry_t [PAGES-1:0] entry_timing;
  // timing words carry the short-format hypothesis in their top three bits
  logic [PAGES-1:0][17:0] entry_rdata_a;
  logic [PAGES-1:0][17:0] entry_rdata_b;
  logic [PAGES-1:0] in_use;

  for (genvar page = 0; page < PAGES; page++) begin : buffers
    logic commit_here;
    logic scan_here;

    assign commit_here = commit_writing && allocated == 2'(page);
    assign scan_here = scanner_busy && scanner_page == 2'(page);
    assign entry_timing[page] = entry_rdata_a[page][$bits(timing_entry_t)-1:0];

    sequencer_simple_ram #(.WIDTH($bits(list_entry_t)), .DEPTH(1024)) list (
      .clk,
      .write(commit_here && commit_list_write),
      .write_address(commit_list_address),
      .wdata(commit_list_data),
      .read(scan_here && scan_list_read),
      .read_address(scan_list_address),
      .rdata(list_rdata[page])
    );

    sequencer_dual_ram #(.WIDTH(18), .DEPTH(1024)) entries (
      .clk,
      .a_enable(commit_here ? commit_entry_write : (scan_here ? scan_entry_read : 1'b1)),
      .a_write(commit_here),
      .a_address(commit_here ? {1'b0, commit_entry_address}
                             : (scan_here ? {1'b0, scan_entry_address} : {1'b0, page_address})),
      .a_wdata({commit_hypothesis, commit_timing}),
      .a_rdata(entry_rdata_a[page]),
      .b_enable(commit_here ? commit_entry_write : 1'b1),
      .b_write(commit_here),
      .b_address(commit_here ? {1'b1, commit_entry_address} : {1'b1, page_address}),
      .b_wdata(commit_owner),
      .b_rdata(entry_rdata_b[page])
    );

    assign in_use[page] = (pending_valid && pending_page == 2'(page))
                          || (scan_valid && scan_page == 2'(page))
                          || (current_valid && current_page == 2'(page))
                          || (detect_valid_page && detect_buffer == 2'(page))
                          || scan_here || commit_here;
  end

  always_comb begin
    bank_in_use = '0;
    if (pending_valid)
      bank_in_use[pending_bank] = 1'b1;
    if (scan_valid)
      bank_in_use[scan_bank] = 1'b1;
    if (current_valid)
      bank_in_use[current_levels.bank] = 1'b1;
    if (detect_valid_page)
      bank_in_use[detect_levels.bank] = 1'b1;
  end

  // detector read port, two cycles; only short-format resources have a length below 4
  always_ff @(posedge clk) begin
    timing_entry_t timing;
    owner_entry_t owner;
    logic [2:0] hypothesis;
    timing = entry_timing[detect_buffer];
    owner = entry_rdata_b[detect_buffer];
    hypothesis = entry_rdata_a[detect_buffer][17:15];
    page_entry <= {17'd0, hypothesis, timing.length[3:2] == 2'b00, owner.bits, owner.sr, owner.user,
                   1'b0, timing.cover_index, timing.shift, timing.length, timing.start,
                   owner.hopping, 7'd0, 2'd0, owner.rb0};
  end

  assign page_count = detect_levels.count;
  assign page_beta = detect_levels.beta;
  assign page_q_min = detect_levels.q_min;
  assign page_bank = detect_levels.bank;

  // commit

  logic commit_active;
  logic commit_write_enable;
  logic commit_start;
  logic commit_finished;
  logic [2:0] commit_reason;
  logic [10:0] commit_length;
  logic [15:0] commit_id;
  logic header_error;
  logic [1:0] free_page;
  logic free_found;

  logic last_accepted_valid;
  logic [15:0] last_accepted_slot;
  logic [15:0] last_accepted_id;

  logic claimed_valid;
  logic [15:0] claimed_slot;
  logic claim_now;
  logic [15:0] claim_slot;
  logic claim_use;
  logic claim_taken;
  logic [15:0] claim_taken_slot;
  logic claim_taken_use;
  logic claim_load;
  logic claim_drop;

  logic late_event_pending;
  logic [15:0] late_event_slot;
  logic [15:0] late_event_id;
  logic late_event_taken;

  always_comb begin
    header_error = shadow.guard > 2'd2;
    for (int symbol = 0; symbol < SYMBOLS; symbol++)
      if (shadow_symbols[symbol][3:0] > 4'd11)
        header_error = 1'b1;
    free_found = 1'b0;
    free_page = 2'd0;
    for (int page = PAGES - 1; page >= 0; page--)
      if (!in_use[page]) begin
        free_found = 1'b1;
        free_page = 2'(page);
      end
  end

  assign commit_writing = commit_busy && commit_write_enable;

  sequencer_commit commit (
    .clk,
    .rst,
    .start(commit_start),
    .write_enable(commit_write_enable),
    .n_rb,
    .count(shadow.count),
    .header_error,
    .busy(commit_busy),
    .done(commit_finished),
    .reason(commit_reason),
    .list_length(commit_length),
    .shadow_read(commit_read),
    .shadow_address(commit_read_address),
    .shadow_word0,
    .shadow_word1,
    .entry_write(commit_entry_write),
    .entry_address(commit_entry_address),
    .entry_timing(commit_timing),
    .entry_owner(commit_owner),
    .entry_hypothesis(commit_hypothesis),
    .list_write(commit_list_write),
    .list_address(commit_list_address),
    .list_data(commit_list_data)
  );

  logic commit_late;
  logic commit_accept;
  logic commit_accepted;
  logic commit_rejected_late;
  logic [2:0] final_reason;
  logic [7:0] final_status;

  // a claim of the cycle before is still on its way into claimed_slot
  always_comb begin
    if (claim_taken)
      commit_late = !slot_before(claim_taken_slot, shadow.slot);
    else
      commit_late = claimed_valid && !slot_before(claimed_slot, shadow.slot);
    final_reason = commit_reason;
    if (final_reason == 3'd0 && commit_late)
      final_reason = 3'd5;
    if (final_reason == 3'd0 && !commit_write_enable)
      final_reason = 3'd6;
    final_status = (final_reason == 3'd0) ? STATUS_OK : STATUS_COMMIT + 8'(final_reason);
    commit_accept = commit_active && commit_finished && final_reason == 3'd0;
  end

  // commit request
  // The request and its repeat check are registered where they enter, so
  // that the page id from the register file, placed apart, does not run
  // through the repeat compare into the commit decision in one cycle. The
  // register file holds one request at a time, so nothing it sends changes
  // the shadow or the last accepted commit in that cycle.
  logic        commit_request;
  logic [15:0] commit_request_id;
  logic        commit_repeat;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit_request <= 1'b0;
      commit_request_id <= '0;
      commit_repeat <= 1'b0;
    end else begin
      commit_request <= commit_valid;
      commit_request_id <= commit_page_id;
      commit_repeat <= last_accepted_valid && shadow.slot == last_accepted_slot
                       && commit_page_id == last_accepted_id;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit_active <= 1'b0;
      commit_start <= 1'b0;
      commit_write_enable <= 1'b0;
      commit_done <= 1'b0;
      commit_status <= '0;
      commit_status_word <= '0;
      commit_id <= '0;
      allocated <= '0;
      commit_accepted <= 1'b0;
      commit_rejected_late <= 1'b0;
      last_accepted_valid <= 1'b0;
      last_accepted_slot <= '0;
      last_accepted_id <= '0;
      late_event_pending <= 1'b0;
      late_event_slot <= '0;
      late_event_id <= '0;
    end else begin
      commit_start <= 1'b0;
      commit_done <= 1'b0;
      commit_accepted <= commit_accept;
      commit_rejected_late <= commit_active && commit_finished && final_reason == 3'd5;
      if (late_event_taken)
        late_event_pending <= 1'b0;

      // a repeat of the last accepted commit returns its status and does nothing else
      if (!commit_active && commit_request) begin
        commit_id <= commit_request_id;
        if (clearing) begin
          commit_done <= 1'b1;
          commit_status <= STATUS_REFUSED;
        end else if (commit_repeat) begin
          commit_done <= 1'b1;
          commit_status <= STATUS_OK;
          commit_status_word <= {shadow.slot, commit_request_id[7:0], STATUS_OK};
        end else begin
          commit_active <= 1'b1;
          commit_start <= 1'b1;
          commit_write_enable <= !pending_valid && free_found;
          allocated <= free_page;
        end
      end

      if (commit_active && commit_finished) begin
        commit_active <= 1'b0;
        commit_write_enable <= 1'b0;
        commit_done <= 1'b1;
        commit_status <= final_status;
        commit_status_word <= {shadow.slot, commit_id[7:0], final_status};
      end

      // The wide copies follow the registered outcome. The shadow and commit_id
      // still hold then: a shadow write accepted after the sort lands two cycles
      // later, and the register file sends no commit before the response.
      if (commit_accepted) begin
        last_accepted_valid <= 1'b1;
        last_accepted_slot <= shadow.slot;
        last_accepted_id <= commit_id;
      end
      if (commit_rejected_late) begin
        late_event_pending <= 1'b1;
        late_event_slot <= shadow.slot;
        late_event_id <= commit_id;
      end
    end
  end

  // links

  logic [LINKS-1:0] active;
  logic [15:0] target_slot;
  logic [3:0] target_symbol;
  logic link_advance;
  logic link_restart_slot;
  logic [LINKS-1:0] mark_invalid;
  logic [LINKS-1:0] invalid;
  logic [LINKS-1:0] completed;
  logic [LINKS-1:0][1:0] link_buffer;
  logic [LINKS-1:0][1:0] link_written;
  logic [LINKS-1:0] overwritten;
  logic closing_overflow;
  logic [15:0] target_next_slot;
  logic [15:0] target_after_next_slot;
  logic [LINKS-1:0] full_valid;
  logic [LINKS-1:0][15:0] full_slot;
  logic [LINKS-1:0][15:0] full_next_slot;
  logic [LINKS-1:0] lost;
  logic [LINKS-1:0] locked;
  logic [16:0] silence_limit;

  // Limits derived from the settings are registered and take effect a cycle
  // after a host write. The settings change only through the register file.
  logic [15:0] period_last;
  logic [15:0] period_before_last;
  logic period_single;
  logic period_zero;
  logic [15:0] wait_limit_q;
  logic [15:0] wait_limit_last;
  logic wait_limit_zero;

  always_ff @(posedge clk) begin
    silence_limit <= {symbol_period, 1'b0};
    period_last <= symbol_period - 16'd1;
    period_before_last <= symbol_period - 16'd2;
    period_single <= symbol_period == 16'd1;
    period_zero <= symbol_period == 16'd0;
    wait_limit_q <= wait_limit;
    wait_limit_last <= wait_limit - 16'd1;
    wait_limit_zero <= wait_limit == 16'd0;
  end

  assign target_next_slot = target_slot + 16'd1;
  assign target_after_next_slot = target_slot + 16'd2;

  // the link states come from the chains' quarters of the device, so they are
  // registered here before any logic
  logic [LINKS-1:0][1:0] link_state_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_state_q <= '0;
      locked <= '0;
    end else begin
      link_state_q <= link_state;
      for (int link = 0; link < LINKS; link++)
        locked[link] <= link_state[link] == 2'd2;
    end

  for (genvar link = 0; link < LINKS; link++) begin : links
    sequencer_link monitor (
      .clk,
      .rst,
      .frame_event(frame_event[link]),
      .frame_start(frame_start[link]),
      .frame_start_slot(frame_start_slot[link]),
      .state(link_state_q[link]),
      .silence_limit,
      .loss_count,
      .active(active[link]),
      .slot(target_slot),
      .next_slot(target_next_slot),
      .after_next_slot(target_after_next_slot),
      .advance(link_advance),
      .restart(link_restart_slot),
      .mark_invalid(mark_invalid[link]),
      .invalid(invalid[link]),
      .target_slot,
      .target_symbol,
      .completed(completed[link]),
      .buffer_slot(link_buffer[link]),
      .overwritten(overwritten[link]),
      .written_slot(link_written[link]),
      .full_valid(full_valid[link]),
      .full_slot(full_slot[link]),
      .full_next_slot(full_next_slot[link]),
      .lost(lost[link])
    );
  end

  assign link_restart = lost;

  // slot and symbol control

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    NO_LINK
  } mode_t;

  typedef enum logic [1:0] {
    CLOSE_ISSUE,
    CLOSE_ENGINES,
    CLOSE_DETECT
  } close_t;

  mode_t mode;
  logic started;
  logic first_slot;
  logic [1:0] hold;
  logic first_seen;
  logic [15:0] wait_count;
  logic [15:0] since_start;
  logic symbol_zero;
  logic symbol_last;
  logic wait_done;
  logic period_passed;

  logic closing;
  close_t close_stage;
  logic [15:0] closing_slot;
  logic [LINKS-1:0] closing_mask;
  logic closing_page;
  logic [LINKS-1:0] done_seen;

  logic [15:0] timer_count;
  logic [3:0] timer_symbol;
  logic timer_end;
  logic timer_tick;

  logic [LINKS-1:0] joiners;
  logic [LINKS-1:0] candidates;
  logic [LINKS-1:0] valid_links;
  logic [LINKS-1:0] now_valid;
  logic [7:0] now_slots;
  logic has_page;
  logic link_go;
  logic go;
  logic stop_condition;
  logic stop_armed;
  logic jump_armed;
  logic stop_slot;
  logic [15:0] previous_slot;
  logic [15:0] following_slot;
  logic restart_claim;
  logic [15:0] expected_slot;
  logic [15:0] expected_next_slot;
  logic jump_found;
  logic [15:0] jump_found_slot;
  logic jump_found_next;
  logic jump_seen;
  logic [15:0] jump_slot;
  logic jump_next;
  logic jump_go;
  logic [1:0] idle_link;
  logic idle_found;
  logic [1:0] rejoin_link;
  logic rejoin_found;

  logic scan_pending;
  logic [1:0] scan_request_page;
  logic [10:0] scan_request_length;
  logic [3:0] scan_request_symbol;
  symbol_entry_t scan_request_entry;
  logic [1:0] scan_request_guard;
  logic scan_request_bank;
  logic queue_flush;
  logic symbol_start_request;
  logic slot_start_request;
  logic slot_end_request;
  logic elements_idle;
  logic drained;

  logic drop_event_pending;
  logic [15:0] drop_event_slot;
  logic [15:0] drop_event_id;
  logic skip_event_pending;
  logic [15:0] skip_event_slot;
  logic [15:0] skip_event_id;
  logic skip_event_taken;
  logic [LINKS-1:0] lost_event_pending;
  logic [LINKS-1:0] rejoin_event_pending;
  logic drop_event_taken;
  logic [LINKS-1:0] lost_event_taken;
  logic [LINKS-1:0] rejoin_event_taken;

  assign previous_slot = target_slot - 16'd1;
  assign timer_tick = timer_symbol == 4'd13 && timer_end;

  // link conditions are registered; the hold after every symbol start covers the extra cycle
  logic link_go_q;
  logic started_slot;
  logic started_request;
  logic [3:0] started_symbol;
  logic ready;
  logic ready_q;
  logic [15:0] event_slot_q;
  logic idle_found_q;
  logic [15:0] rejoin_slot_q;
  logic rejoin_found_q;
  logic [LINKS-1:0] rejoin_ready;
  logic [15:0] rejoin_slot;
  logic claim_block;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      joiners <= '0;
      link_go_q <= 1'b0;
      ready_q <= 1'b0;
      idle_found_q <= 1'b0;
      event_slot_q <= '0;
      rejoin_found_q <= 1'b0;
      rejoin_slot_q <= '0;
      rejoin_ready <= '0;
      stop_armed <= 1'b0;
      jump_armed <= 1'b0;
    end else begin
      for (int link = 0; link < LINKS; link++)
        rejoin_ready[link] <= link_enable[link] && locked[link] && full_valid[link]
                              && !slot_before(full_slot[link], slot_number);
      for (int link = 0; link < LINKS; link++)
        joiners[link] <= !active[link] && link_enable[link] && locked[link] && full_valid[link]
                         && !slot_before(full_slot[link], previous_slot);
      link_go_q <= link_go;
      ready_q <= ready;
      idle_found_q <= idle_found;
      event_slot_q <= frame_event[idle_link].slot;
      rejoin_found_q <= rejoin_found;
      rejoin_slot_q <= rejoin_slot;
      stop_armed <= stop_condition;
      jump_armed <= symbol_zero && jump_seen && !closing && enable && !stop_condition;
    end
  end

  // A claim waits while a commit decides, so the late check sees every claim.
  // The sort finishes only for an active commit, so its done flag is enough.
  assign claim_block = commit_finished;

  // The detector raises detect_busy a cycle after detect_start, and the flag
  // is registered here because the detector is placed apart, so three cycles
  // are skipped after each start.
  logic detect_busy_q;
  logic detect_start_d;
  logic detect_start_d2;
  logic detector_free;
  assign detector_free = !detect_busy_q && !detect_start && !detect_start_d && !detect_start_d2;

  always_comb begin
    if (!symbol_zero)
      candidates = active;
    else if (first_slot)
      candidates = link_enable & locked;
    else
      candidates = (active & link_enable) | joiners;
    valid_links = candidates & ~invalid;
    now_valid = valid_links & completed;
    // An engine without data for the symbol still reads its buffer. It is
    // given the slot of the last frame that ended, which the link writes again
    // only two frames later, so no engine reads a slot while it is written.
    for (int link = 0; link < LINKS; link++)
      now_slots[2*link +: 2] = now_valid[link] ? link_buffer[link] : link_written[link];
    has_page = symbol_zero ? scan_valid : current_valid;

    // symbol start rule, paced by the symbol period once no valid link is left in the slot
    if (valid_links != '0)
      link_go = ((valid_links & ~completed) == '0) || (first_seen && wait_done);
    else
      link_go = period_passed;

    ready = !scan_pending && !claim_load && (!has_page || elements_idle)
            && (!symbol_zero || (!closing && enable && candidates != '0));
    go = mode == RUN && hold == 2'd0 && link_go_q && ready_q && !claim_block;
    stop_condition = symbol_zero && !closing && (candidates == '0 || !enable)
                     && (detector_free || !enable || !started);
    stop_slot = mode == RUN && hold == 2'd0 && stop_armed;

    idle_found = 1'b0;
    idle_link = '0;
    for (int link = LINKS - 1; link >= 0; link--)
      if (frame_event[link].valid && frame_event[link].kind == FRAME_GOOD && frame_event[link].symbol == 4'd0
          && link_enable[link] && locked[link]) begin
        idle_found = 1'b1;
        idle_link = 2'(link);
      end

    rejoin_found = 1'b0;
    rejoin_link = '0;
    for (int link = LINKS - 1; link >= 0; link--)
      if (rejoin_ready[link]) begin
        rejoin_found = 1'b1;
        rejoin_link = 2'(link);
      end
    rejoin_slot = full_next_slot[rejoin_link];
  end

  // Slot jump: an active link announces symbol 0 of a slot past the one that
  // comes next. The slot expected next and the one after it are registers kept
  // beside target_slot, so the link compares start at a flop.
  always_comb begin
    jump_found = 1'b0;
    jump_found_slot = frame_event[0].slot;
    jump_found_next = 1'b0;
    for (int link = LINKS - 1; link >= 0; link--)
      if (frame_event[link].valid && frame_event[link].kind == FRAME_GOOD && frame_event[link].symbol == 4'd0
          && active[link] && slot_before(expected_slot, frame_event[link].slot)) begin
        jump_found = 1'b1;
        jump_found_slot = frame_event[link].slot;
        jump_found_next = frame_event[link].slot == expected_next_slot;
      end
  end

  // The prepared symbol 0 is given up only after the slot before has closed,
  // because the flush also empties the issue queues. A jump is never taken in
  // the cycle of a symbol start or a stop.
  assign jump_go = mode == RUN && hold == 2'd0 && jump_armed && !claim_block && !(link_go_q && ready_q);

  // Claim of a slot: its page goes to the scan and an older page is dropped.
  // The claimed slot depends on registers only. In RUN a claim at symbol 0 is
  // a jump and one at symbol 13 takes the slot after it.
  always_comb begin
    claim_now = 1'b0;
    claim_slot = expected_slot;
    claim_use = 1'b1;
    case (mode)
      IDLE: begin
        claim_slot = event_slot_q;
        claim_now = enable && idle_found_q && !claim_block;
      end
      RUN: begin
        if (symbol_zero) begin
          claim_slot = jump_slot;
          claim_use = 1'b0;
        end
        claim_now = (go && symbol_last) || jump_go;
      end
      NO_LINK: begin
        if (rejoin_found_q) begin
          claim_slot = rejoin_slot_q;
        end else begin
          claim_slot = following_slot;
          claim_use = 1'b0;
        end
        claim_now = enable && !closing && !claim_block && (rejoin_found_q || (timer_tick && detector_free));
      end
      default: ;
    endcase
  end

  // the page of a claimed slot is looked up in the cycle after the claim
  logic claim_takes;
  logic claim_drops;
  assign claim_takes = claim_taken && claim_taken_use && pending_valid && pending_header.slot == claim_taken_slot;
  assign claim_drops = claim_taken && pending_valid && !claim_takes
                       && !slot_before(claim_taken_slot, pending_header.slot);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mode <= IDLE;
      started <= 1'b0;
      first_slot <= 1'b0;
      hold <= '0;
      first_seen <= 1'b0;
      wait_count <= '0;
      wait_done <= 1'b0;
      since_start <= '0;
      period_passed <= 1'b0;
      target_slot <= '0;
      target_symbol <= '0;
      symbol_zero <= 1'b1;
      symbol_last <= 1'b0;
      expected_slot <= '0;
      expected_next_slot <= 16'd1;
      slot_number <= '0;
      following_slot <= 16'd1;
      active <= '0;
      claimed_valid <= 1'b0;
      claimed_slot <= '0;
      claim_taken <= 1'b0;
      claim_taken_slot <= '0;
      claim_taken_use <= 1'b0;
      claim_load <= 1'b0;
      claim_drop <= 1'b0;
      pending_valid <= 1'b0;
      pending_page <= '0;
      pending_bank <= 1'b0;
      pending_header <= '0;
      pending_length <= '0;
      scan_valid <= 1'b0;
      scan_page <= '0;
      scan_bank <= 1'b0;
      scan_header <= '0;
      scan_length <= '0;
      current_valid <= 1'b0;
      current_page <= '0;
      current_levels <= '0;
      detect_valid_page <= 1'b0;
      detect_buffer <= '0;
      detect_levels <= '0;
      closing <= 1'b0;
      close_stage <= CLOSE_ISSUE;
      closing_slot <= '0;
      closing_mask <= '0;
      closing_page <= 1'b0;
      done_seen <= '0;
      timer_count <= '0;
      timer_symbol <= '0;
      timer_end <= 1'b0;
      started_slot <= 1'b0;
      started_request <= 1'b0;
      started_symbol <= '0;
      scan_pending <= 1'b0;
      scan_request_page <= '0;
      scan_request_length <= '0;
      scan_request_symbol <= '0;
      scan_request_entry <= '0;
      scan_request_guard <= '0;
      scan_request_bank <= 1'b0;
      buffer_valid <= '0;
      detect_start <= 1'b0;
      detect_start_d <= 1'b0;
      detect_start_d2 <= 1'b0;
      detect_busy_q <= 1'b0;
      link_rejoined <= '0;
      detect_slot <= '0;
      detect_valid <= '0;
      detect_no_page <= 1'b0;
      detect_no_link <= 1'b0;
      detect_overflow <= 1'b0;
      detect_page <= '0;
      drop_event_pending <= 1'b0;
      drop_event_slot <= '0;
      drop_event_id <= '0;
      skip_event_pending <= 1'b0;
      skip_event_slot <= '0;
      skip_event_id <= '0;
      jump_seen <= 1'b0;
      jump_slot <= '0;
      jump_next <= 1'b0;
      lost_event_pending <= '0;
      rejoin_event_pending <= '0;
      link_losses <= '0;
      link_rejoins <= '0;
    end else begin
      detect_start <= 1'b0;
      detect_start_d <= detect_start;
      detect_start_d2 <= detect_start_d;
      detect_busy_q <= detect_busy;
      link_rejoined <= '0;

      if (hold != 2'd0)
        hold <= hold - 2'd1;
      timer_end <= timer_count == period_last;
      // the limit flags are kept a cycle ahead of the counts, against registered limits
      if (since_start != '1)
        since_start <= since_start + 16'd1;
      period_passed <= since_start == '1 || period_zero || since_start >= period_last;

      // wait limit counted from the first valid link that completed the symbol
      wait_done <= wait_count >= wait_limit_q;
      if (hold == 2'd0) begin
        if (now_valid != '0)
          first_seen <= 1'b1;
        if (first_seen && wait_count != '1) begin
          wait_count <= wait_count + 16'd1;
          wait_done <= wait_limit_zero || wait_count >= wait_limit_last;
        end
      end

      if (drop_event_taken)
        drop_event_pending <= 1'b0;
      if (skip_event_taken)
        skip_event_pending <= 1'b0;
      lost_event_pending <= lost_event_pending & ~lost_event_taken;
      rejoin_event_pending <= rejoin_event_pending & ~rejoin_event_taken;

      // the first slot announced past the expected one, until it is taken or the links go on
      // jump_slot is used only while jump_seen, so it follows the links until then
      if (mode != RUN || jump_go || (go && symbol_zero))
        jump_seen <= 1'b0;
      else if (jump_found)
        jump_seen <= 1'b1;
      if (!jump_seen) begin
        jump_slot <= jump_found_slot;
        jump_next <= jump_found_next;
      end

      for (int link = 0; link < LINKS; link++)
        if (lost[link]) begin
          active[link] <= 1'b0;
          link_losses[link] <= link_losses[link] + 8'd1;
          lost_event_pending[link] <= 1'b1;
        end

      // page flags at once, the header a cycle later off the registered accept
      if (commit_accept) begin
        pending_valid <= 1'b1;
        pending_page <= allocated;
        pending_bank <= shadow.bank;
      end
      if (commit_accepted) begin
        pending_header <= shadow;
        pending_header.page_id <= commit_id;
        pending_length <= commit_length;
      end

      claim_taken <= claim_now;
      claim_taken_slot <= claim_slot;
      claim_taken_use <= claim_use;
      if (claim_taken) begin
        claimed_valid <= 1'b1;
        claimed_slot <= claim_taken_slot;
      end

      // The flags of a claimed page change in the cycle after the claim and the
      // header and scan request one cycle later. The hold after the claim keeps
      // every symbol start, drop and jump out of that cycle.
      claim_load <= claim_takes;
      claim_drop <= claim_drops;
      if (claim_taken) begin
        scan_valid <= claim_takes;
        if (claim_takes) begin
          pending_valid <= 1'b0;
          scan_page <= pending_page;
          scan_bank <= pending_bank;
        end
        if (claim_drops)
          pending_valid <= 1'b0;
      end
      if (claim_load) begin
        scan_header <= pending_header;
        scan_length <= pending_length;
        scan_pending <= 1'b1;
        scan_request_page <= pending_page;
        scan_request_length <= pending_length;
        scan_request_symbol <= 4'd0;
        scan_request_entry <= pending_header.symbols[0];
        scan_request_guard <= pending_header.guard;
        scan_request_bank <= pending_header.bank;
      end
      if (claim_drop) begin
        drop_event_pending <= 1'b1;
        drop_event_slot <= pending_header.slot;
        drop_event_id <= pending_header.page_id;
      end

      if (scan_pending && !scanner_busy && !claim_load)
        scan_pending <= 1'b0;

      // the wide loads of a symbol start follow one cycle later, inside the hold
      started_slot <= go && symbol_zero;
      started_request <= go && has_page && !symbol_last;
      started_symbol <= target_symbol + 4'd1;
      if (started_slot) begin
        current_valid <= scan_valid;
        current_page <= scan_page;
        current_levels <= {scan_header.count, scan_header.bank, scan_header.q_min, scan_header.beta};
      end
      if (started_request) begin
        scan_pending <= 1'b1;
        scan_request_page <= scan_page;
        scan_request_length <= scan_length;
        scan_request_symbol <= started_symbol;
        scan_request_entry <= scan_header.symbols[1];
        scan_header.symbols <= {scan_header.symbols[0], scan_header.symbols[13:1]};
        scan_request_guard <= scan_header.guard;
        scan_request_bank <= scan_header.bank;
      end

      // slot close: slot end to the engines, their answers, then the detector
      if (closing) begin
        case (close_stage)
          CLOSE_ISSUE: begin
            if (!closing_page)
              close_stage <= CLOSE_DETECT;
            else if (drained) begin
              close_stage <= CLOSE_ENGINES;
              done_seen <= '0;
            end
          end
          CLOSE_ENGINES: begin
            done_seen <= done_seen | slot_done;
            if ((done_seen | slot_done) == '1)
              close_stage <= CLOSE_DETECT;
          end
          default: if (detector_free) begin
            closing <= 1'b0;
            close_stage <= CLOSE_ISSUE;
            detect_start <= 1'b1;
            detect_slot <= closing_slot;
            detect_valid <= closing_mask;
            detect_no_page <= !closing_page;
            detect_no_link <= 1'b0;
            detect_overflow <= closing_overflow;
            detect_page <= current_page;
            detect_valid_page <= closing_page;
            detect_buffer <= current_page;
            detect_levels <= current_levels;
            current_valid <= 1'b0;
          end
        endcase
      end

      case (mode)
        IDLE: begin
          if (claim_now) begin
            mode <= RUN;
            first_slot <= 1'b1;
            target_slot <= claim_slot;
            expected_slot <= claim_slot;
            expected_next_slot <= claim_slot + 16'd1;
            target_symbol <= 4'd0;
            symbol_zero <= 1'b1;
            symbol_last <= 1'b0;
            hold <= 2'd2;
            first_seen <= 1'b0;
            wait_count <= '0;
            wait_done <= wait_limit_zero;
          end
        end

        RUN: begin
          if (go) begin
            buffer_valid <= now_valid;
            hold <= 2'd2;
            first_seen <= 1'b0;
            wait_count <= '0;
            wait_done <= wait_limit_zero;
            since_start <= '0;
            period_passed <= period_zero;

            if (symbol_zero) begin
              for (int link = 0; link < LINKS; link++)
                if (candidates[link] && !active[link] && !first_slot) begin
                  rejoin_event_pending[link] <= 1'b1;
                  link_rejoined[link] <= 1'b1;
                  link_rejoins[link] <= link_rejoins[link] + 16'd1;
                end
              active <= candidates & ~lost;
              slot_number <= target_slot;
              following_slot <= expected_next_slot;
              expected_slot <= expected_next_slot;
              expected_next_slot <= expected_next_slot + 16'd1;
              started <= 1'b1;
              first_slot <= 1'b0;
            end

            if (symbol_last) begin
              closing <= 1'b1;
              close_stage <= CLOSE_ISSUE;
              closing_slot <= target_slot;
              closing_mask <= now_valid;
              closing_page <= has_page;
              target_slot <= claim_slot;
              target_symbol <= 4'd0;
              symbol_zero <= 1'b1;
              symbol_last <= 1'b0;
            end else begin
              target_symbol <= target_symbol + 4'd1;
              symbol_zero <= 1'b0;
              symbol_last <= target_symbol == 4'd12;
            end
          end else if (stop_slot) begin
            // the slot cannot start: report it without links, or stop while processing is disabled
            if (scan_valid) begin
              drop_event_pending <= 1'b1;
              drop_event_slot <= scan_header.slot;
              drop_event_id <= scan_header.page_id;
            end
            scan_valid <= 1'b0;
            scan_pending <= 1'b0;
            timer_count <= '0;
            timer_symbol <= '0;
            timer_end <= period_single;
            if (!enable || !started) begin
              mode <= IDLE;
            end else begin
              // no link is in the active set while the sequencer runs on its
              // own timer; a link allowed again rejoins by the normal rule
              mode <= NO_LINK;
              active <= '0;
              slot_number <= target_slot;
              following_slot <= expected_next_slot;
              detect_start <= 1'b1;
              detect_slot <= target_slot;
              detect_valid <= '0;
              detect_no_page <= 1'b1;
              detect_no_link <= 1'b1;
              detect_overflow <= 1'b0;
              detect_valid_page <= 1'b0;
            end
          end else if (jump_go) begin
            // the skipped slot loses its page, and the claim drops a pending page of the new one
            if (scan_valid) begin
              skip_event_pending <= 1'b1;
              skip_event_slot <= scan_header.slot;
              skip_event_id <= scan_header.page_id;
            end
            scan_valid <= 1'b0;
            scan_pending <= 1'b0;
            target_slot <= claim_slot;
            expected_slot <= claim_slot;
            expected_next_slot <= claim_slot + 16'd1;
            hold <= 2'd2;
            first_seen <= 1'b0;
            wait_count <= '0;
            wait_done <= wait_limit_zero;
          end
        end

        NO_LINK: begin
          if (!enable) begin
            mode <= IDLE;
          end else if (!closing && !claim_block && !(timer_tick && !detector_free)) begin
            if (timer_end) begin
              timer_count <= '0;
              timer_end <= period_single;
              timer_symbol <= (timer_symbol == 4'd13) ? 4'd0 : timer_symbol + 4'd1;
            end else begin
              timer_count <= timer_count + 16'd1;
              timer_end <= timer_count == period_before_last;
            end
            if (claim_now && claim_use) begin
              mode <= RUN;
              first_slot <= 1'b0;
              target_slot <= claim_slot;
              expected_slot <= claim_slot;
              expected_next_slot <= claim_slot + 16'd1;
              target_symbol <= 4'd0;
              symbol_zero <= 1'b1;
              symbol_last <= 1'b0;
              hold <= 2'd2;
              first_seen <= 1'b0;
              wait_count <= '0;
              wait_done <= wait_limit_zero;
            end else if (claim_now) begin
              slot_number <= claim_slot;
              following_slot <= following_slot + 16'd1;
              detect_start <= 1'b1;
              detect_slot <= claim_slot;
              detect_valid <= '0;
              detect_no_page <= 1'b1;
              detect_no_link <= 1'b1;
              detect_overflow <= 1'b0;
              detect_valid_page <= 1'b0;
            end
          end
        end

        default: mode <= IDLE;
      endcase
    end
  end

  // jump_next stands for jump_slot == target_next_slot at the jump, and the
  // timer's claims are left out of the restart, because they never use a page
  assign restart_claim = (mode == IDLE && enable && idle_found_q && !claim_block)
                         || (mode == NO_LINK && enable && !closing && !claim_block && rejoin_found_q);
  assign link_advance = (go && symbol_last) || (jump_go && jump_next);
  assign link_restart_slot = restart_claim || (jump_go && !jump_next);
  assign mark_invalid = go ? (valid_links & ~completed) : '0;
  assign symbol_start_request = go && has_page;
  assign slot_start_request = symbol_start_request && symbol_zero;
  assign slot_end_request = closing && closing_page && close_stage == CLOSE_ISSUE && drained;
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      queue_flush <= 1'b0;
    else
      queue_flush <= stop_slot || jump_go;
  end
  assign active_set = active;
  assign slot_valid = active & ~invalid;

  // alignment buffer overflow

  // Frames begun up to two cycles before a symbol start are in the link
  // history, and later ones reach the watch two cycles late. The engines
  // latch the address of the last element seven cycles after the issue
  // unit's last element cycle, so a symbol stays watched for ten cycles after
  // elements_idle rises, when the next symbol may already be watched.
  localparam int READ_TAIL = 10;

  logic [1:0][LINKS-1:0] start_delay;
  logic [1:0][LINKS-1:0][1:0] start_slot_delay;
  logic read_busy;
  logic [READ_TAIL-1:0] read_ending;
  logic read_expires;
  logic tail_expires;
  logic read_active;
  logic read_closing;
  logic [LINKS-1:0] read_links;
  logic [LINKS-1:0][1:0] read_buffers;
  logic tail_active;
  logic tail_closing;
  logic [LINKS-1:0] tail_links;
  logic [LINKS-1:0][1:0] tail_buffers;
  logic [LINKS-1:0] read_hits;
  logic [LINKS-1:0] tail_hits;
  logic read_hit;
  logic tail_hit;
  logic start_hit;
  logic hit_slot;
  logic hit_closing;
  logic slot_flag;
  logic closing_flag;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      read_hits[link] = start_delay[1][link] && read_links[link]
                        && read_buffers[link] == start_slot_delay[1][link];
      tail_hits[link] = start_delay[1][link] && tail_links[link]
                        && tail_buffers[link] == start_slot_delay[1][link];
    end
    read_expires = read_ending[READ_TAIL-1] && !tail_active;
    tail_expires = read_ending[READ_TAIL-1] && tail_active;
    read_hit = read_active && read_hits != '0;
    tail_hit = tail_active && tail_hits != '0;
    start_hit = symbol_start_request && (now_valid & overwritten) != '0;
    hit_slot = (read_hit && !read_closing) || (tail_hit && !tail_closing) || (start_hit && !symbol_last);
    hit_closing = (read_hit && read_closing) || (tail_hit && tail_closing) || (start_hit && symbol_last);
    closing_overflow = closing_flag || hit_closing;
  end

  always_ff @(posedge clk) begin
    start_slot_delay <= {start_slot_delay[0], frame_start_slot};
    if (symbol_start_request) begin
      tail_links <= read_links;
      tail_buffers <= read_buffers;
      tail_closing <= read_closing || symbol_last;
      read_links <= now_valid;
      read_buffers <= now_slots;
      read_closing <= symbol_last;
    end
  end

  // the watch of a symbol moves to the tail at the next symbol start
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_delay <= '0;
      read_busy <= 1'b0;
      read_ending <= '0;
      read_active <= 1'b0;
      tail_active <= 1'b0;
      slot_flag <= 1'b0;
      closing_flag <= 1'b0;
      buffer_overflow <= 1'b0;
    end else begin
      start_delay <= {start_delay[0], frame_start};
      read_ending <= {read_ending[READ_TAIL-2:0], read_busy && elements_idle};
      if (read_busy && elements_idle)
        read_busy <= 1'b0;
      if (symbol_start_request) begin
        read_busy <= 1'b1;
        read_active <= 1'b1;
        tail_active <= read_active && !read_expires;
      end else begin
        if (read_expires)
          read_active <= 1'b0;
        if (tail_expires)
          tail_active <= 1'b0;
      end

      buffer_overflow <= read_hit || tail_hit || start_hit;
      if (go && symbol_zero)
        slot_flag <= hit_slot;
      else if (go && symbol_last)
        slot_flag <= 1'b0;
      else
        slot_flag <= slot_flag || hit_slot;
      if (go && symbol_last)
        closing_flag <= slot_flag || hit_slot || hit_closing;
      else if (closing && close_stage == CLOSE_DETECT && detector_free)
        closing_flag <= 1'b0;
      else
        closing_flag <= closing_overflow;
    end
  end

`ifndef SYNTHESIS
  // registered copies against the values they stand for
  logic [15:0] period_seen [2];
  logic [15:0] wait_limit_seen [2];
  page_header_t shadow_seen;
  logic [15:0] commit_id_seen;
  logic claimed_valid_seen;
  logic [15:0] claimed_slot_seen;

  always_ff @(posedge clk) begin
    period_seen[0] <= symbol_period;
    period_seen[1] <= period_seen[0];
    wait_limit_seen[0] <= wait_limit;
    wait_limit_seen[1] <= wait_limit_seen[0];
    shadow_seen <= shadow;
    commit_id_seen <= commit_id;
  end

  logic checking;
  logic [15:0] claim_slot_reference;
  logic claim_use_reference;

  always_comb begin
    claim_slot_reference = slot_number + 16'd1;
    claim_use_reference = 1'b0;
    case (mode)
      IDLE: begin
        claim_slot_reference = event_slot_q;
        claim_use_reference = 1'b1;
      end
      RUN: begin
        claim_slot_reference = jump_go ? jump_slot : target_slot + 16'd1;
        claim_use_reference = !jump_go;
      end
      default: if (rejoin_found_q) begin
        claim_slot_reference = rejoin_slot_q;
        claim_use_reference = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      checking <= 1'b0;
      claimed_valid_seen <= 1'b0;
      claimed_slot_seen <= '0;
    end else begin
      checking <= 1'b1;
      if (claim_now) begin
        claimed_valid_seen <= 1'b1;
        claimed_slot_seen <= claim_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (expected_slot == ((target_symbol == 4'd0) ? target_slot : target_next_slot))
        else $error("expected_slot %0d for slot %0d symbol %0d", expected_slot, target_slot, target_symbol);
      assert (expected_next_slot == expected_slot + 16'd1)
        else $error("expected_next_slot %0d after %0d", expected_next_slot, expected_slot);
      assert (following_slot == slot_number + 16'd1)
        else $error("following_slot %0d after %0d", following_slot, slot_number);
      assert (!jump_seen || jump_next == (jump_slot == expected_next_slot))
        else $error("jump_next %b for jump to %0d", jump_next, jump_slot);
      assert (!jump_go || jump_next == (jump_slot == target_next_slot))
        else $error("jump_next %b at the jump to %0d", jump_next, jump_slot);
      assert (restart_claim == (claim_now && claim_use && mode != RUN))
        else $error("restart_claim %b", restart_claim);
      assert (!(claim_now && mode == RUN && !jump_go) || claim_slot == target_next_slot)
        else $error("claim of slot %0d in slot %0d", claim_slot, target_slot);
      assert (symbol_zero == (target_symbol == 4'd0) && symbol_last == (target_symbol == 4'd13))
        else $error("symbol flags %b %b at symbol %0d", symbol_zero, symbol_last, target_symbol);
      for (int link = 0; link < LINKS; link++)
        assert (locked[link] == (link_state_q[link] == 2'd2))
          else $error("link %0d locked %b in state %0d", link, locked[link], link_state_q[link]);
      if (wait_limit == wait_limit_seen[0] && wait_limit == wait_limit_seen[1])
        assert (wait_done == (wait_count >= wait_limit))
          else $error("wait_done %b at count %0d", wait_done, wait_count);
      if (symbol_period == period_seen[0] && symbol_period == period_seen[1]) begin
        assert (period_passed == (since_start >= symbol_period))
          else $error("period_passed %b at %0d", period_passed, since_start);
        assert (timer_end == (timer_count == symbol_period - 16'd1))
          else $error("timer_end %b at count %0d", timer_end, timer_count);
        assert (silence_limit == {symbol_period, 1'b0})
          else $error("silence_limit %0d", silence_limit);
      end
      assert ((claim_taken || claimed_valid) == claimed_valid_seen
              && (!claimed_valid_seen || (claim_taken ? claim_taken_slot : claimed_slot) == claimed_slot_seen))
        else $error("claimed slot %0d, claim taken %b %0d", claimed_slot, claim_taken, claim_taken_slot);
      assert (!commit_accepted && !commit_rejected_late || (shadow == shadow_seen && commit_id == commit_id_seen))
        else $error("shadow or commit id changed after the commit decision");
      assert (!(table_busy && table_checked && !table_stage)
              || shadow_field_write == (shadow_write ? shadow_field_select : '0))
        else $error("shadow field write %b for header word %0d", shadow_field_write, table_request_index[4:0]);
      assert (!commit_request || !(commit_accepted || commit_rejected_late))
        else $error("commit request before the accepted commit was recorded");
      assert (!commit_request || commit_repeat == (last_accepted_valid && shadow.slot == last_accepted_slot
                                                   && commit_request_id == last_accepted_id))
        else $error("commit repeat %b for page id %0d", commit_repeat, commit_request_id);
      assert (!claim_now || (claim_slot == claim_slot_reference && claim_use == claim_use_reference))
        else $error("claim of slot %0d use %b in mode %0d", claim_slot, claim_use, mode);
      assert (!(go && stop_slot) && !(go && jump_go) && !(stop_slot && jump_go))
        else $error("symbol start, stop and jump together");
      assert (!stop_slot || detector_free || !enable || !started)
        else $error("slot stop while the detector is busy");
      assert (!commit_finished || commit_active)
        else $error("commit sort finished without an active commit");
      assert (!claim_load || !(go || stop_slot || jump_go))
        else $error("symbol start, stop or jump while a claimed page loads");
      assert (!claim_drop || !stop_slot)
        else $error("slot stop while a claimed page is dropped");
    end
  end
`endif

  // update list build and the engine streams

  list_entry_t scan_list_data;
  timing_entry_t scan_entry_data;

  assign scan_list_data = list_rdata[scanner_page];
  assign scan_entry_data = entry_timing[scanner_page];

  logic update_push;
  update_entry_t update_push_data;
  logic [9:0] update_space;
  logic descriptor_push;
  rb_descriptor_t descriptor_push_data;
  logic [5:0] descriptor_space;

  sequencer_scan scan (
    .clk,
    .rst,
    .start(scan_pending),
    .flush(queue_flush),
    .n_rb,
    .start_page(scan_request_page),
    .start_length(scan_request_length),
    .start_symbol(scan_request_symbol),
    .start_entry(scan_request_entry),
    .start_guard(scan_request_guard),
    .start_bank(scan_request_bank),
    .busy(scanner_busy),
    .page(scanner_page),
    .list_read(scan_list_read),
    .list_address(scan_list_address),
    .list_data(scan_list_data),
    .entry_read(scan_entry_read),
    .entry_address(scan_entry_address),
    .entry_data(scan_entry_data),
    .update_push,
    .update_data(update_push_data),
    .update_space,
    .descriptor_push,
    .descriptor_data(descriptor_push_data),
    .descriptor_space
  );

  sequencer_issue issue (
    .clk,
    .rst,
    .flush(queue_flush),
    .n_rb,
    .symbol_start(symbol_start_request),
    .buffer_slots(now_slots),
    .slot_start_request,
    .slot_end_request,
    .elements_idle,
    .drained,
    .update_push,
    .update_push_data,
    .update_space,
    .descriptor_push,
    .descriptor_push_data,
    .descriptor_space,
    .sequence_address,
    .sequence_data,
    .cover_address,
    .cover_data,
    .element,
    .update,
    .slot_start,
    .slot_end
  );

  // events to the detector

  logic [63:0] event_push_data;
  logic event_push;
  logic [4:0] event_space;
  logic [4:0] event_space_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      event_space_q <= '0;
    else
      event_space_q <= event_space;
  end

  // link events carry the slot of the moment they leave, which is their own slot unless the detector
  // has left the queue full for a while
  always_comb begin
    event_push = 1'b0;
    event_push_data = '0;
    late_event_taken = 1'b0;
    drop_event_taken = 1'b0;
    skip_event_taken = 1'b0;
    lost_event_taken = '0;
    rejoin_event_taken = '0;
    if (event_space_q >= 5'd2) begin
      if (late_event_pending) begin
        event_push = 1'b1;
        late_event_taken = 1'b1;
        event_push_data = {8'd1, 8'd0, late_event_slot, 16'd0, late_event_id};
      end else if (drop_event_pending) begin
        event_push = 1'b1;
        drop_event_taken = 1'b1;
        event_push_data = {8'd1, 8'd0, drop_event_slot, 16'd0, drop_event_id};
      end else if (skip_event_pending) begin
        event_push = 1'b1;
        skip_event_taken = 1'b1;
        event_push_data = {8'd1, 8'd0, skip_event_slot, 16'd0, skip_event_id};
      end else begin
        for (int link = LINKS - 1; link >= 0; link--)
          if (rejoin_event_pending[link]) begin
            event_push = 1'b1;
            event_push_data = {8'd3, 8'(link), slot_number, 32'd0};
            rejoin_event_taken = '0;
            rejoin_event_taken[link] = 1'b1;
          end
        for (int link = LINKS - 1; link >= 0; link--)
          if (lost_event_pending[link]) begin
            event_push = 1'b1;
            event_push_data = {8'd2, 8'(link), target_slot, 32'd0};
            rejoin_event_taken = '0;
            lost_event_taken = '0;
            lost_event_taken[link] = 1'b1;
          end
      end
    end
  end

  sequencer_small_fifo #(.WIDTH(64), .DEPTH(16)) events (
    .clk,
    .rst,
    .flush(1'b0),
    .push(event_push),
    .push_data(event_push_data),
    .space(event_space),
    .pop(event_ready),
    .head_valid(event_valid),
    .head(event_data)
  );

endmodule
