// Fabric reference arithmetic

package fdc_ref_pkg;

  localparam int BINS = 256;
  localparam int TXS = 8;
  localparam int RXS = 4;
  localparam int LINKS = 32;
  localparam int BEATS = 512;
  localparam int WORDS = 4096;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_RSP = 12'h008;
  localparam logic [11:0] ADDR_LINK = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4644_4301;
  localparam logic [31:0] LINK_MASK = 32'h0001_3fff;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // one link as held in LINK[i]: offset [7:0], weight [13:8], current slot [16]
  typedef logic [LINKS-1:0][16:0] link_set_t;

  typedef struct packed {
    logic [31:0] edge_number;
    logic [95:0] data;
  } rsp_entry_t;

  function automatic logic [16:0] link_value(int offset, int weight, int slot);
    logic [16:0] value;
    value = '0;
    value[7:0] = 8'(offset);
    value[13:8] = 6'(weight);
    value[16] = 1'(slot);
    return value;
  endfunction

  // bin carried by arrival index n (base-4 digit reversal)
  function automatic int arrival_bin(int n);
    return (n & 3) * 64 + ((n >> 2) & 3) * 16 + ((n >> 4) & 3) * 4 + ((n >> 6) & 3);
  endfunction

  // read cycle of the response word (r, p, k) within a block
  function automatic int read_cycle(int r, int p, int k);
    return 8 * (k / 4) + 2 * ((p - r + 4) % 4);
  endfunction

  function automatic int word_address(int r, int p, int k);
    return r * 1024 + p * 256 + k;
  endfunction

  function automatic int signed_12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // interpolate one component between the current and the other snapshot
  function automatic int interpolate(int current, int other, int weight);
    return current + ((weight * (other - current)) >>> 6);
  endfunction

  // round half up, shift by 11 and saturate to 16 bits
  function automatic logic [15:0] round_saturate(int acc);
    int value;
    value = (acc + 1024) >>> 11;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  // one 24-bit complex sample from I and Q
  function automatic logic [23:0] sample(int re, int im);
    return {12'(re), 12'(im)};
  endfunction

  class fdc_block;
    logic [23:0] x [TXS][BINS];
    link_set_t links;
    int number;
    int start_edge;
    int gap_permille;
    int last_edge;
    int first_out_edge;
    bit broken;
    bit committed;
    bit back_to_back;

    function new(int number);
      this.number = number;
      start_edge = 0;
      gap_permille = 0;
      last_edge = 0;
      first_out_edge = 0;
      broken = 0;
      committed = 0;
      back_to_back = 0;
      links = '0;
    endfunction
  endclass

endpackage
