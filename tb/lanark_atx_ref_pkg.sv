`timescale 1ns/1ps

package lanark_atx_ref_pkg;

  // gf(2^8) tables, field polynomial 0x11d
  bit [7:0] gf_exp [0:511];
  int gf_log [0:255];
  bit [7:0] rs_gen [0:16];
  bit [7:0] rs_mul [0:15][0:255];
  bit ready = 0;

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void init_tables();
    bit [8:0] x;
    bit [7:0] next [0:16];
    x = 1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i + 255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8])
        x = x ^ 9'h11d;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];

    // generator (x - a^0)(x - a^1) ... (x - a^15), coefficient k of x^k
    for (int k = 0; k <= 16; k++)
      rs_gen[k] = 0;
    rs_gen[0] = 1;
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k <= 16; k++) begin
        next[k] = gf_mul(rs_gen[k], gf_exp[i]);
        if (k > 0)
          next[k] = next[k] ^ rs_gen[k - 1];
      end
      for (int k = 0; k <= 16; k++)
        rs_gen[k] = next[k];
    end
    for (int j = 0; j < 16; j++)
      for (int v = 0; v < 256; v++)
        rs_mul[j][v] = gf_mul(v[7:0], rs_gen[j]);
    ready = 1;
  endfunction

  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hedb88320) : (crc >> 1);
    return crc;
  endfunction

  // crc-32 over words first..first+count-1, low byte first
  function automatic bit [31:0] crc32_words(ref bit [15:0] words[$], input int first, input int count);
    bit [31:0] crc = 32'hffffffff;
    for (int k = first; k < first + count; k++) begin
      crc = crc32_byte(crc, words[k][7:0]);
      crc = crc32_byte(crc, words[k][15:8]);
    end
    return ~crc;
  endfunction

  function automatic bit [15:0] crc16_ccitt(bit [47:0] field);
    bit [15:0] crc = 16'hffff;
    for (int b = 47; b >= 0; b--) begin
      bit top;
      top = crc[15] ^ field[b];
      crc = crc << 1;
      if (top)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // parity q0..q15 over the low and high bytes of words first..first+count-1
  function automatic void rs_parity(ref bit [15:0] words[$], input int first, input int count, output bit [7:0] q [0:15]);
    bit [7:0] p [0:15];
    bit [7:0] feedback;
    bit [7:0] symbol;
    if (!ready)
      init_tables();
    for (int j = 0; j < 16; j++)
      p[j] = 0;
    for (int k = 0; k < 2 * count; k++) begin
      symbol = k[0] ? words[first + k / 2][15:8] : words[first + k / 2][7:0];
      feedback = symbol ^ p[15];
      for (int j = 15; j > 0; j--)
        p[j] = p[j - 1] ^ rs_mul[j][feedback];
      p[0] = rs_mul[0][feedback];
    end
    for (int j = 0; j < 16; j++)
      q[j] = p[15 - j];
  endfunction

  // syndromes of a whole code word, all zero for a valid one
  function automatic bit rs_syndromes_zero(ref bit [15:0] words[$], input int first, input int count);
    bit [7:0] s;
    bit [7:0] symbol;
    if (!ready)
      init_tables();
    for (int i = 0; i < 16; i++) begin
      s = 0;
      for (int k = 0; k < 2 * count; k++) begin
        symbol = k[0] ? words[first + k / 2][15:8] : words[first + k / 2][7:0];
        s = gf_mul(s, gf_exp[i]) ^ symbol;
      end
      if (s != 0)
        return 0;
    end
    return 1;
  endfunction

  // complete a packet: header and payload given, crc and parity appended
  function automatic void seal_packet(ref bit [15:0] words[$]);
    bit [31:0] crc;
    bit [7:0] q [0:15];
    int n;
    n = words.size();
    crc = crc32_words(words, 0, n);
    words.push_back(crc[15:0]);
    words.push_back(crc[31:16]);
    rs_parity(words, 0, n + 2, q);
    for (int j = 0; j < 8; j++)
      words.push_back({q[2 * j + 1], q[2 * j]});
  endfunction

  function automatic bit [63:0] up_frame(bit [3:0] kind, bit [7:0] argument, bit [31:0] data);
    bit [47:0] field;
    field = {kind, 4'd0, argument, data};
    return {field, crc16_ccitt(field)};
  endfunction

  function automatic bit [15:0] payload_word(int lane, int index);
    int unsigned v;
    v = (index * 40503 + lane * 15473 + 7) & 16'hffff;
    return v[15:0];
  endfunction

endpackage
