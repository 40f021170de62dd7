package flash_image_pkg;
  typedef logic [7:0] bytes_t [$];

  localparam int HEADER = 16;
  localparam int GOLDEN_BASE = 32'h000000;
  localparam int UPGRADE_BASE = 32'h400000;

  // reflected CRC-32 of IEEE 802.3, byte-wise through a table
  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] table_entry [256];
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int n = 0; n < 256; n++) begin
      logic [31:0] c = 32'(n);
      for (int k = 0; k < 8; k++)
        c = c[0] ? 32'hEDB88320 ^ (c >> 1) : c >> 1;
      table_entry[n] = c;
    end
    foreach (data[i])
      crc = table_entry[crc[7:0] ^ data[i]] ^ (crc >> 8);
    return ~crc;
  endfunction

  // header: magic "PIMG", role, next boot address, body length, two zero
  // bytes, CRC-32 of the body, all big-endian
  function automatic bytes_t make_image(int role, int next, int length, int seed);
    bytes_t body = {};
    bytes_t image = {};
    logic [31:0] crc;
    logic [31:0] x = 32'(seed) * 32'h9E3779B1 + 32'h12345;
    for (int i = 0; i < length; i++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      body.push_back(x[7:0]);
    end
    crc = crc32(body);
    image = '{8'h50, 8'h49, 8'h4D, 8'h47, 8'(role), 8'(next >> 16), 8'(next >> 8), 8'(next),
              8'(length >> 8), 8'(length), 8'h00, 8'h00, crc[31:24], crc[23:16], crc[15:8], crc[7:0]};
    foreach (body[i])
      image.push_back(body[i]);
    return image;
  endfunction
endpackage
