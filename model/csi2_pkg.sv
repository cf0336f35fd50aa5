// CSI-2 packet building
package csi2_pkg;

  typedef bit [7:0] byte_queue_t[$];
  typedef bit [9:0] pixel_queue_t[$];

  // Data types
  localparam bit [5:0] DT_FRAME_START = 6'h00;
  localparam bit [5:0] DT_FRAME_END = 6'h01;
  localparam bit [5:0] DT_RAW10 = 6'h2B;

  // Rows of the header ECC table: the data bits that enter P0 to P5
  localparam bit [23:0] PARITY_MASK[6] = '{24'hF12CB7, 24'hF2555B, 24'h749A6D, 24'hB8E38E, 24'hDF03F0, 24'hEFFC00};

  function automatic bit [5:0] header_ecc(bit [23:0] data);
    bit [5:0] ecc;
    for (int p = 0; p < 6; p++) ecc[p] = ^(data & PARITY_MASK[p]);
    return ecc;
  endfunction

  // Syndrome of a single data bit error
  function automatic bit [5:0] ecc_column(int data_bit);
    bit [5:0] column;
    for (int p = 0; p < 6; p++) column[p] = PARITY_MASK[p][data_bit];
    return column;
  endfunction

  // Header check: 0 good, 1 corrected, 2 uncorrectable
  function automatic int check_header(bit [31:0] received, output bit [23:0] data);
    bit [5:0] syndrome;
    data = received[23:0];
    syndrome = received[29:24] ^ header_ecc(data);
    if (syndrome == 0) return 0;
    if ($countones(syndrome) == 1) return 1;
    for (int i = 0; i < 24; i++) begin
      if (syndrome == ecc_column(i)) begin
        data[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  // Payload CRC, polynomial x^16 + x^12 + x^5 + 1 taken least significant bit first
  function automatic bit [15:0] payload_crc(const ref byte_queue_t payload);
    bit [15:0] crc;
    crc = 16'hFFFF;
    foreach (payload[i]) begin
      crc = crc ^ {8'h00, payload[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic byte_queue_t packet_header(bit [1:0] channel, bit [5:0] data_type, bit [15:0] word_count);
    bit [23:0] data;
    byte_queue_t header;
    data = {word_count, channel, data_type};
    header = '{data[7:0], data[15:8], data[23:16], {2'b00, header_ecc(data)}};
    return header;
  endfunction

  function automatic byte_queue_t short_packet(bit [1:0] channel, bit [5:0] data_type, bit [15:0] value);
    return packet_header(channel, data_type, value);
  endfunction

  // Long packet with its CRC, optionally corrupted
  function automatic byte_queue_t long_packet(bit [1:0] channel, bit [5:0] data_type, const ref byte_queue_t payload,
                                              input bit bad_crc = 1'b0);
    byte_queue_t packet;
    bit [15:0] crc;
    packet = packet_header(channel, data_type, 16'(payload.size()));
    foreach (payload[i]) packet.push_back(payload[i]);
    crc = payload_crc(payload);
    if (bad_crc) crc = crc ^ 16'h0101;
    packet.push_back(crc[7:0]);
    packet.push_back(crc[15:8]);
    return packet;
  endfunction

  // RAW10 payload, four pixels to five bytes
  function automatic byte_queue_t raw10_pack(const ref pixel_queue_t pixels);
    byte_queue_t payload;
    bit [7:0] low;
    for (int g = 0; g + 3 < pixels.size(); g += 4) begin
      low = '0;
      for (int j = 0; j < 4; j++) begin
        payload.push_back(pixels[g + j][9:2]);
        low[2 * j +: 2] = pixels[g + j][1:0];
      end
      payload.push_back(low);
    end
    return payload;
  endfunction

  // Flip header bits to make a corrected or uncorrectable header
  function automatic void flip_header_bits(ref byte_queue_t packet, input int first_bit, input int second_bit = -1);
    packet[first_bit / 8][first_bit % 8] = ~packet[first_bit / 8][first_bit % 8];
    if (second_bit >= 0) packet[second_bit / 8][second_bit % 8] = ~packet[second_bit / 8][second_bit % 8];
  endfunction

  // Two data bits whose error the header check flags and cannot correct
  function automatic void uncorrectable_pair(int seed, output int first_bit, output int second_bit);
    bit [5:0] syndrome;
    bit aliased;
    for (int k = 0; k < 24 * 24; k++) begin
      first_bit = (seed + k) % 24;
      second_bit = (seed * 7 + k / 24 + 1 + first_bit) % 24;
      if (first_bit == second_bit) continue;
      syndrome = ecc_column(first_bit) ^ ecc_column(second_bit);
      aliased = ($countones(syndrome) <= 1);
      for (int i = 0; i < 24; i++) if (syndrome == ecc_column(i)) aliased = 1'b1;
      if (!aliased) return;
    end
    first_bit = 0;
    second_bit = 1;
  endfunction

endpackage
