// Fabric reference arithmetic

package fdc_ref_pkg;

  localparam int BINS = 256;
  localparam int TXS = 8;
  localparam int RXS = 4;
  localparam int LINKS = 32;
  localparam int BEATS = 512;
  localparam int WORDS = 4096;

  // out beats of a block cut by a core reset are driven only up to e0 + OUT_TAIL
  localparam int OUT_TAIL = 4;

  // the first AXI handshake after a cfg reset is at cfg_clk edge f1 + T_AXI_ON
  localparam int T_AXI_ON = 3;

  // RSP_ADDR load at L = W + T_LOAD, or at e1 + T_LOAD_RESET for W from e0 + 1 to e1 + 1, and bvalid at the
  // first cfg_clk edge at or after L + T_LOAD_B
  localparam int T_LOAD = 1;
  localparam int T_LOAD_RESET = 2;
  localparam int T_LOAD_B = 1;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_RSP = 12'h008;
  localparam logic [11:0] ADDR_LINK = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4644_4307;
  localparam logic [31:0] LINK_MASK = 32'h0003_3fff;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // one link as held in LINK[i]: offset [7:0], weight [13:8], current slot [16], phase correction [17]
  typedef logic [17:0] link_t;
  typedef logic [LINKS-1:0][17:0] link_set_t;

  // one phase bit a link
  typedef logic [LINKS-1:0] phase_set_t;

  typedef struct packed {
    logic [31:0] edge_number;
    logic [95:0] data;
  } rsp_entry_t;

  function automatic link_t link_value(int offset, int weight, int slot, int correct = 0);
    link_t value;
    value = '0;
    value[7:0] = 8'(offset);
    value[13:8] = 6'(weight);
    value[16] = 1'(slot);
    value[17] = 1'(correct);
    return value;
  endfunction

  // phase bits of block `index`, each XORed with the parity of the offset that the block reads
  // Block 0 after a core reset keeps its phase bits at 0, so its own offset is left out.
  function automatic phase_set_t next_phase(phase_set_t phase, link_set_t links, int index);
    if (index == 0) return phase;
    for (int i = 0; i < LINKS; i++) phase[i] = phase[i] ^ links[i][0];
    return phase;
  endfunction

  // a link's terms are negated when its correction bit and its phase bit are both 1
  function automatic bit negated(link_t link, logic phase);
    return link[17] && phase;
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
    phase_set_t phase;
    // number counts every block of the run, index the blocks since the last core reset
    int number;
    int index;
    int start_edge;
    int gap_permille;
    // idle cycles before beat hold_beat, of which held are driven so far
    int hold_beat;
    int hold_cycles;
    int held;
    int last_edge;
    int first_out_edge;
    bit broken;
    bit committed;
    bit back_to_back;

    function new(int number);
      this.number = number;
      start_edge = 0;
      gap_permille = 0;
      hold_beat = -1;
      hold_cycles = 0;
      held = 0;
      last_edge = 0;
      first_out_edge = 0;
      broken = 0;
      committed = 0;
      back_to_back = 0;
      index = -1;
      links = '0;
      phase = '0;
    endfunction
  endclass

endpackage
