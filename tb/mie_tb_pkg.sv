package mie_tb_pkg;

  // CONSTANTS

  localparam int MAX_REQUESTS = 32768;
  localparam int MAX_BURSTS = 4096;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;
  localparam longint MAC_REGION_BYTES = 64'h200_0000;

  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_MAC_BASE = 16'h0008;
  localparam bit [15:0] REG_FLUSH_TIME = 16'h000C;
  localparam bit [15:0] REG_IRQ_STATUS = 16'h0010;
  localparam bit [15:0] REG_IRQ_ENABLE = 16'h0014;
  localparam bit [15:0] REG_ERR_COUNT = 16'h0020;
  localparam bit [15:0] REG_ERR_INFO0 = 16'h0024;
  localparam bit [15:0] REG_ERR_INFO1 = 16'h0028;
  localparam bit [15:0] REG_ERR_INFO2 = 16'h002C;
  localparam bit [15:0] REG_ERR_CLEAR = 16'h0030;
  localparam bit [15:0] REG_TENSOR_BASE = 16'h0040;
  localparam bit [15:0] REG_TENSOR_LENGTH = 16'h0044;
  localparam bit [15:0] REG_VERSION_LO = 16'h0048;
  localparam bit [15:0] REG_VERSION_HI = 16'h004C;
  localparam bit [15:0] REG_KEY0 = 16'h0050;
  localparam bit [15:0] REG_POWERS0 = 16'h0060;
  localparam bit [15:0] REG_COMMAND = 16'h0080;

  localparam bit [3:0] OP_TENSOR_SET = 4'd1;
  localparam bit [3:0] OP_TENSOR_CLEAR = 4'd2;
  localparam bit [3:0] OP_BUMP = 4'd3;
  localparam bit [3:0] OP_KEY_LOAD = 4'd4;
  localparam bit [3:0] OP_POWERS_WRITE = 4'd5;
  localparam bit [3:0] OP_FLUSH = 4'd6;

  localparam bit [3:0] CAUSE_MALFORMED = 4'd1;
  localparam bit [3:0] CAUSE_TENSOR = 4'd2;
  localparam bit [3:0] CAUSE_ADDRESS = 4'd3;
  localparam bit [3:0] CAUSE_KEY = 4'd4;
  localparam bit [3:0] CAUSE_STROBE = 4'd5;
  localparam bit [3:0] CAUSE_COMPARE = 4'd6;
  localparam bit [3:0] CAUSE_READ = 4'd7;
  localparam bit [3:0] CAUSE_WRITE = 4'd8;
  localparam bit [3:0] CAUSE_FETCH = 4'd9;
  localparam bit [3:0] CAUSE_LINE_WRITE = 4'd10;
  localparam bit [3:0] CAUSE_BUMP = 4'd11;

  // Fields of an expected error that the log must match.
  localparam bit [3:0] FIELD_ID = 4'b0001;
  localparam bit [3:0] FIELD_CHUNK = 4'b0010;
  localparam bit [3:0] FIELD_TENSOR = 4'b0100;
  localparam bit [3:0] FIELD_LINE = 4'b1000;
  localparam bit [3:0] FIELD_ALL = 4'b0111;

  typedef struct packed {
    bit [3:0]  cause;
    bit        write;
    bit [5:0]  id;
    bit [21:0] chunk;
    bit [8:0]  tensor;
    bit [3:0]  fields;
  } error_record_t;

  // SM4 CONSTANTS
  // Typed from the SM4 block cipher standard (GB/T 32907); sm4_self_test checks them against its vector.

  localparam bit [7:0] SM4_SBOX [256] = '{
    8'hd6, 8'h90, 8'he9, 8'hfe, 8'hcc, 8'he1, 8'h3d, 8'hb7, 8'h16, 8'hb6, 8'h14, 8'hc2, 8'h28, 8'hfb, 8'h2c, 8'h05,
    8'h2b, 8'h67, 8'h9a, 8'h76, 8'h2a, 8'hbe, 8'h04, 8'hc3, 8'haa, 8'h44, 8'h13, 8'h26, 8'h49, 8'h86, 8'h06, 8'h99,
    8'h9c, 8'h42, 8'h50, 8'hf4, 8'h91, 8'hef, 8'h98, 8'h7a, 8'h33, 8'h54, 8'h0b, 8'h43, 8'hed, 8'hcf, 8'hac, 8'h62,
    8'he4, 8'hb3, 8'h1c, 8'ha9, 8'hc9, 8'h08, 8'he8, 8'h95, 8'h80, 8'hdf, 8'h94, 8'hfa, 8'h75, 8'h8f, 8'h3f, 8'ha6,
    8'h47, 8'h07, 8'ha7, 8'hfc, 8'hf3, 8'h73, 8'h17, 8'hba, 8'h83, 8'h59, 8'h3c, 8'h19, 8'he6, 8'h85, 8'h4f, 8'ha8,
    8'h68, 8'h6b, 8'h81, 8'hb2, 8'h71, 8'h64, 8'hda, 8'h8b, 8'hf8, 8'heb, 8'h0f, 8'h4b, 8'h70, 8'h56, 8'h9d, 8'h35,
    8'h1e, 8'h24, 8'h0e, 8'h5e, 8'h63, 8'h58, 8'hd1, 8'ha2, 8'h25, 8'h22, 8'h7c, 8'h3b, 8'h01, 8'h21, 8'h78, 8'h87,
    8'hd4, 8'h00, 8'h46, 8'h57, 8'h9f, 8'hd3, 8'h27, 8'h52, 8'h4c, 8'h36, 8'h02, 8'he7, 8'ha0, 8'hc4, 8'hc8, 8'h9e,
    8'hea, 8'hbf, 8'h8a, 8'hd2, 8'h40, 8'hc7, 8'h38, 8'hb5, 8'ha3, 8'hf7, 8'hf2, 8'hce, 8'hf9, 8'h61, 8'h15, 8'ha1,
    8'he0, 8'hae, 8'h5d, 8'ha4, 8'h9b, 8'h34, 8'h1a, 8'h55, 8'had, 8'h93, 8'h32, 8'h30, 8'hf5, 8'h8c, 8'hb1, 8'he3,
    8'h1d, 8'hf6, 8'he2, 8'h2e, 8'h82, 8'h66, 8'hca, 8'h60, 8'hc0, 8'h29, 8'h23, 8'hab, 8'h0d, 8'h53, 8'h4e, 8'h6f,
    8'hd5, 8'hdb, 8'h37, 8'h45, 8'hde, 8'hfd, 8'h8e, 8'h2f, 8'h03, 8'hff, 8'h6a, 8'h72, 8'h6d, 8'h6c, 8'h5b, 8'h51,
    8'h8d, 8'h1b, 8'haf, 8'h92, 8'hbb, 8'hdd, 8'hbc, 8'h7f, 8'h11, 8'hd9, 8'h5c, 8'h41, 8'h1f, 8'h10, 8'h5a, 8'hd8,
    8'h0a, 8'hc1, 8'h31, 8'h88, 8'ha5, 8'hcd, 8'h7b, 8'hbd, 8'h2d, 8'h74, 8'hd0, 8'h12, 8'hb8, 8'he5, 8'hb4, 8'hb0,
    8'h89, 8'h69, 8'h97, 8'h4a, 8'h0c, 8'h96, 8'h77, 8'h7e, 8'h65, 8'hb9, 8'hf1, 8'h09, 8'hc5, 8'h6e, 8'hc6, 8'h84,
    8'h18, 8'hf0, 8'h7d, 8'hec, 8'h3a, 8'hdc, 8'h4d, 8'h20, 8'h79, 8'hee, 8'h5f, 8'h3e, 8'hd7, 8'hcb, 8'h39, 8'h48
  };

  localparam bit [31:0] SM4_FK [4] = '{32'ha3b1bac6, 32'h56aa3350, 32'h677d9197, 32'hb27022dc};

  localparam bit [31:0] SM4_CK [32] = '{
    32'h00070e15, 32'h1c232a31, 32'h383f464d, 32'h545b6269,
    32'h70777e85, 32'h8c939aa1, 32'ha8afb6bd, 32'hc4cbd2d9,
    32'he0e7eef5, 32'hfc030a11, 32'h181f262d, 32'h343b4249,
    32'h50575e65, 32'h6c737a81, 32'h888f969d, 32'ha4abb2b9,
    32'hc0c7ced5, 32'hdce3eaf1, 32'hf8ff060d, 32'h141b2229,
    32'h30373e45, 32'h4c535a61, 32'h686f767d, 32'h848b9299,
    32'ha0a7aeb5, 32'hbcc3cad1, 32'hd8dfe6ed, 32'hf4fb0209,
    32'h10171e25, 32'h2c333a41, 32'h484f565d, 32'h646b7279
  };

  // SM4

  function automatic bit [31:0] rotl32(bit [31:0] value, int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic bit [31:0] sm4_tau(bit [31:0] value);
    return {SM4_SBOX[value[31:24]], SM4_SBOX[value[23:16]], SM4_SBOX[value[15:8]], SM4_SBOX[value[7:0]]};
  endfunction

  function automatic bit [31:0] sm4_round_transform(bit [31:0] value);
    bit [31:0] b;
    b = sm4_tau(value);
    return b ^ rotl32(b, 2) ^ rotl32(b, 10) ^ rotl32(b, 18) ^ rotl32(b, 24);
  endfunction

  function automatic bit [31:0] sm4_key_transform(bit [31:0] value);
    bit [31:0] b;
    b = sm4_tau(value);
    return b ^ rotl32(b, 13) ^ rotl32(b, 23);
  endfunction

  function automatic bit [127:0] sm4_encrypt(bit [127:0] key, bit [127:0] block);
    bit [31:0] k [36];
    bit [31:0] x [36];
    for (int i = 0; i < 4; i++) begin
      k[i] = key[127 - 32*i -: 32] ^ SM4_FK[i];
      x[i] = block[127 - 32*i -: 32];
    end
    for (int i = 0; i < 32; i++) begin
      k[i+4] = k[i] ^ sm4_key_transform(k[i+1] ^ k[i+2] ^ k[i+3] ^ SM4_CK[i]);
      x[i+4] = x[i] ^ sm4_round_transform(x[i+1] ^ x[i+2] ^ x[i+3] ^ k[i+4]);
    end
    return {x[35], x[34], x[33], x[32]};
  endfunction

  function automatic bit sm4_self_test();
    bit [127:0] vector;
    bit [127:0] cipher;
    bit seen [256];
    vector = 128'h0123456789abcdeffedcba9876543210;
    cipher = sm4_encrypt(vector, vector);
    if (cipher != 128'h681edf34d206965e86b3e94f536e4246) begin
      return 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      seen[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      if (seen[SM4_SBOX[i]]) begin
        return 1'b0;
      end
      seen[SM4_SBOX[i]] = 1'b1;
    end
    return 1'b1;
  endfunction

  // NONCE AND PAD

  function automatic bit [127:0] make_nonce(bit [55:0] version, bit [8:0] tensor, bit [7:0] layer,
                                            bit [21:0] chunk_index);
    return {version, tensor, layer, chunk_index, 33'b0};
  endfunction

  function automatic bit [63:0] make_pad(bit [127:0] key, bit [127:0] nonce);
    bit [127:0] block;
    block = sm4_encrypt(key, nonce);
    return block[127:64];
  endfunction

  // GF(2^64)

  function automatic bit [126:0] clmul64(bit [63:0] a, bit [63:0] b);
    bit [126:0] product;
    product = '0;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) begin
        product ^= {63'b0, a} << i;
      end
    end
    return product;
  endfunction

  function automatic bit [63:0] gf_reduce(bit [126:0] value);
    bit [126:0] work;
    work = value;
    for (int i = 126; i >= 64; i--) begin
      if (work[i]) begin
        work ^= 127'h1b << (i - 64);
        work[i] = 1'b0;
      end
    end
    return work[63:0];
  endfunction

  function automatic bit [63:0] gf_multiply(bit [63:0] a, bit [63:0] b);
    return gf_reduce(clmul64(a, b));
  endfunction

  // Word k of a slot holds H^(128-4k) to H^(125-4k), low bits first.
  function automatic bit [255:0] power_word(bit [63:0] key, int index);
    bit [63:0] powers [129];
    powers[1] = key;
    for (int j = 2; j <= 128; j++) begin
      powers[j] = gf_multiply(powers[j-1], key);
    end
    return {powers[125 - 4*index], powers[126 - 4*index], powers[127 - 4*index], powers[128 - 4*index]};
  endfunction

  // HASHES

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [127:0] content_hash(longint unsigned content, int beat);
    bit [63:0] low;
    bit [63:0] high;
    low = mix64(content * 64'h100000001b3 + 64'(beat) * 2);
    high = mix64(content * 64'h100000001b3 + 64'(beat) * 2 + 1);
    return {high, low};
  endfunction

endpackage
