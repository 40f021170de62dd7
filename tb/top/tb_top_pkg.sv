package tb_top_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 4;
  localparam int SYMBOLS = 14;

  // link traffic shared with the host agent
  bit go;
  realtime go_time;
  int links_finished;
  realtime last_element[int];
  int last_slot_sent = -1;

  // errors found by any agent, and the elements the stream checker has seen
  int errors;
  int stream_checked = -1;

  // words in the capture ring of the build
  int capture_ring_words;

  // end of a boot: a reconfiguration pulse or a power loss stops the host
  bit stop_requested;
  string stop_reason = "";
  bit flash_power_lost;
  bit flash_busy;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void note_delivered(int slot, realtime at);
    if (!last_element.exists(slot) || last_element[slot] < at)
      last_element[slot] = at;
    last_slot_sent = slot;
  endfunction

  // link frame CRC-32, not reflected, one 80-bit super-word at a time
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [79:0] word);
    for (int b = 79; b >= 0; b--) begin
      logic feedback = crc[31] ^ word[b];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04c11db7;
    end
    return crc;
  endfunction

  // Ethernet FCS, reflected, one byte at a time
  function automatic logic [31:0] fcs_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] fcs(const ref byte unsigned data[$]);
    logic [31:0] crc = 32'hffffffff;
    foreach (data[i])
      crc = fcs_byte(crc, data[i]);
    return ~crc;
  endfunction
endpackage
