// Reference model of Igloo-TBM as seen at its ports
package tbm_ref_pkg;

  // Encodings
  localparam int QUAD_BITS = 280;
  localparam int SAMPLES = 1024;
  localparam int RAW_BURSTS = 32;
  localparam int RESOLVE_BURSTS = 4;
  localparam int BURST_BEATS = 16;

  localparam bit [2:0] OP_CLEAR = 3'd0;
  localparam bit [2:0] OP_LOAD = 3'd1;
  localparam bit [2:0] OP_STORE_RESOLVE = 3'd2;
  localparam bit [2:0] OP_STORE_RAW = 3'd3;
  localparam bit [2:0] OP_SET_STENCIL = 3'd4;
  localparam bit [2:0] OP_SET_CLEAR_COLOR = 3'd5;

  localparam bit [2:0] FUNC_NEVER = 3'd0;
  localparam bit [2:0] FUNC_LESS = 3'd1;
  localparam bit [2:0] FUNC_EQUAL = 3'd2;
  localparam bit [2:0] FUNC_LEQUAL = 3'd3;
  localparam bit [2:0] FUNC_GREATER = 3'd4;
  localparam bit [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam bit [2:0] FUNC_GEQUAL = 3'd6;
  localparam bit [2:0] FUNC_ALWAYS = 3'd7;

  localparam bit [2:0] STENCIL_KEEP = 3'd0;
  localparam bit [2:0] STENCIL_ZERO = 3'd1;
  localparam bit [2:0] STENCIL_REPLACE = 3'd2;
  localparam bit [2:0] STENCIL_INCR_SAT = 3'd3;
  localparam bit [2:0] STENCIL_DECR_SAT = 3'd4;
  localparam bit [2:0] STENCIL_INVERT = 3'd5;
  localparam bit [2:0] STENCIL_INCR_WRAP = 3'd6;
  localparam bit [2:0] STENCIL_DECR_WRAP = 3'd7;

  localparam bit [5:0] REG_ID = 6'h00;
  localparam bit [5:0] REG_STATUS = 6'h01;
  localparam bit [5:0] REG_QUAD_COUNT = 6'h02;
  localparam bit [5:0] REG_COMMAND_COUNT = 6'h03;
  localparam bit [5:0] REG_ERROR_LOG = 6'h04;
  localparam bit [5:0] REG_ERROR_CLEAR = 6'h05;
  localparam bit [5:0] REG_SCRATCH = 6'h06;
  localparam bit [31:0] ID_VALUE = 32'h7B4D_0100;

  localparam bit [2:0] ERROR_RESERVED_OPCODE = 3'd1;
  localparam bit [2:0] ERROR_WRITE_RESPONSE = 3'd2;
  localparam bit [2:0] ERROR_READ_RESPONSE = 3'd3;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  typedef struct packed {
    bit [24:0] reserved;
    bit [3:0] color_mask;
    bit blend;
    bit [7:0] stencil_ref;
    bit depth_write;
    bit [2:0] depth_func;
    bit [1:0] slot;
    bit [1:0] sample;
    bit [2:0] qy;
    bit [2:0] qx;
    bit [3:0] coverage;
    bit [3:0][23:0] depth;
    bit [3:0][31:0] color;
  } quad_t;

  typedef struct packed {
    bit [2:0] func;
    bit [2:0] fail_op;
    bit [2:0] depth_fail_op;
    bit [2:0] pass_op;
    bit [7:0] read_mask;
    bit [7:0] write_mask;
  } stencil_state_t;

  localparam stencil_state_t STENCIL_DEFAULT = '{
    func: FUNC_ALWAYS,
    fail_op: STENCIL_KEEP,
    depth_fail_op: STENCIL_KEEP,
    pass_op: STENCIL_KEEP,
    read_mask: 8'hFF,
    write_mask: 8'hFF
  };

  // Sample and pixel addressing
  function automatic int sample_index(int x, int y, int s);
    return ((16 * y + x) * 4) + s;
  endfunction

  function automatic int quad_pixel_x(quad_t q, int i);
    return 2 * int'(q.qx) + (i % 2);
  endfunction

  function automatic int quad_pixel_y(quad_t q, int i);
    return 2 * int'(q.qy) + (i / 2);
  endfunction

  // Word layout: color [63:32], depth [31:8], stencil [7:0]
  function automatic bit [63:0] sample_word(bit [31:0] color, bit [23:0] depth, bit [7:0] stencil);
    return {color, depth, stencil};
  endfunction

  // Arithmetic
  function automatic bit compare(bit [2:0] func, int unsigned a, int unsigned b);
    case (func)
      FUNC_NEVER: return 1'b0;
      FUNC_LESS: return a < b;
      FUNC_EQUAL: return a == b;
      FUNC_LEQUAL: return a <= b;
      FUNC_GREATER: return a > b;
      FUNC_NOTEQUAL: return a != b;
      FUNC_GEQUAL: return a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit [7:0] stencil_op(bit [2:0] op, bit [7:0] stored, bit [7:0] reference);
    case (op)
      STENCIL_KEEP: return stored;
      STENCIL_ZERO: return 8'd0;
      STENCIL_REPLACE: return reference;
      STENCIL_INCR_SAT: return (stored == 8'hFF) ? 8'hFF : stored + 8'd1;
      STENCIL_DECR_SAT: return (stored == 8'h00) ? 8'h00 : stored - 8'd1;
      STENCIL_INVERT: return ~stored;
      STENCIL_INCR_WRAP: return stored + 8'd1;
      default: return stored - 8'd1;
    endcase
  endfunction

  function automatic bit [7:0] div255(bit [15:0] product);
    bit [31:0] scaled;
    scaled = 32'd257 * (32'(product) + 32'd128);
    return scaled[23:16];
  endfunction

  function automatic bit [7:0] blend_channel(bit [7:0] source, bit [7:0] destination, bit [7:0] source_alpha);
    int unsigned sum;
    sum = int'(source) + int'(div255(16'(destination) * 16'(8'd255 - source_alpha)));
    return (sum > 255) ? 8'hFF : 8'(sum);
  endfunction

  function automatic bit [31:0] blend_color(bit [31:0] source, bit [31:0] destination);
    bit [31:0] result;
    for (int c = 0; c < 4; c++)
      result[8*c +: 8] = blend_channel(source[8*c +: 8], destination[8*c +: 8], source[31:24]);
    return result;
  endfunction

  function automatic bit [31:0] resolve_pixel(bit [31:0] c0, bit [31:0] c1, bit [31:0] c2, bit [31:0] c3);
    bit [31:0] result;
    bit [9:0] sum;
    for (int c = 0; c < 4; c++) begin
      sum = 10'(c0[8*c +: 8]) + 10'(c1[8*c +: 8]) + 10'(c2[8*c +: 8]) + 10'(c3[8*c +: 8]) + 10'd2;
      result[8*c +: 8] = sum[9:2];
    end
    return result;
  endfunction

  // Background of the memory model: a word that was never written holds a
  // hash of its address, so loads from fresh memory carry varied data.
  function automatic bit [63:0] initial_word(longint unsigned word_address);
    bit [63:0] value;
    value = 64'(word_address) * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  // Command words; unnamed bits carry noise because the block must ignore them
  function automatic bit [63:0] command_noise();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [63:0] cmd_clear(bit [1:0] slot, bit [23:0] depth, bit [7:0] stencil);
    bit [63:0] word;
    word = command_noise();
    word[2:0] = OP_CLEAR;
    word[4:3] = slot;
    word[31:8] = depth;
    word[39:32] = stencil;
    return word;
  endfunction

  function automatic bit [63:0] cmd_memory(bit [2:0] opcode, bit [1:0] slot, bit [39:0] address);
    bit [63:0] word;
    word = command_noise();
    word[2:0] = opcode;
    word[4:3] = slot;
    word[47:18] = address[39:10];
    return word;
  endfunction

  function automatic bit [63:0] cmd_set_stencil(bit [1:0] slot, stencil_state_t state);
    bit [63:0] word;
    word = command_noise();
    word[2:0] = OP_SET_STENCIL;
    word[4:3] = slot;
    word[10:8] = state.func;
    word[13:11] = state.fail_op;
    word[16:14] = state.depth_fail_op;
    word[19:17] = state.pass_op;
    word[27:20] = state.read_mask;
    word[35:28] = state.write_mask;
    return word;
  endfunction

  function automatic bit [63:0] cmd_set_clear_color(bit [1:0] slot, bit [31:0] color);
    bit [63:0] word;
    word = command_noise();
    word[2:0] = OP_SET_CLEAR_COLOR;
    word[4:3] = slot;
    word[39:8] = color;
    return word;
  endfunction

  function automatic bit [63:0] cmd_reserved(bit [2:0] opcode, bit [1:0] slot);
    bit [63:0] word;
    word = command_noise();
    word[2:0] = opcode;
    word[4:3] = slot;
    return word;
  endfunction

  // One expected AXI burst: 16 beats of data and the bits that are known
  class axi_burst;
    bit [39:0] address;
    bit [1:0] id;
    int order;
    bit [127:0] data [16];
    bit [127:0] known [16];
    bit [1:0] response [16];
  endclass

  // Block state at the ports: tiles, per-slot state, counters, error log and
  // the memory contents that the stores accepted so far will leave. A bit of
  // a tile or of memory may be unknown (after a core reset, for example);
  // unknown bits are never compared.
  class tbm_model;
    bit [63:0] tile [4][SAMPLES];
    bit [63:0] tile_known [4][SAMPLES];
    stencil_state_t stencil [4];
    bit [31:0] clear_color [4];

    bit [63:0] memory [longint unsigned];
    bit [63:0] memory_known [longint unsigned];

    int unsigned quad_count;
    int unsigned command_count;
    int unsigned reserved_count;
    int unsigned error_count;
    bit [2:0] first_error;
    int order;

    function new();
      for (int slot = 0; slot < 4; slot++)
        for (int i = 0; i < SAMPLES; i++) begin
          tile[slot][i] = 64'd0;
          tile_known[slot][i] = 64'd0;
        end
      order = 0;
      core_reset(4'hF);
    endfunction

    // Core reset. Tiles are kept, except that quads, clears and loads in
    // flight may or may not have landed in the slots named by busy_slots.
    function void core_reset(bit [3:0] busy_slots);
      for (int slot = 0; slot < 4; slot++) begin
        stencil[slot] = STENCIL_DEFAULT;
        clear_color[slot] = 32'd0;
        if (busy_slots[slot])
          for (int i = 0; i < SAMPLES; i++)
            tile_known[slot][i] = 64'd0;
      end
      quad_count = 0;
      command_count = 0;
      reserved_count = 0;
      clear_errors();
    endfunction

    function void clear_errors();
      error_count = 0;
      first_error = 3'd0;
    endfunction

    function void log_error(bit [2:0] code);
      if (error_count == 0)
        first_error = code;
      if (error_count < 255)
        error_count++;
    endfunction

    function bit [31:0] error_log();
      return {21'd0, first_error, 8'(error_count)};
    endfunction

    // Memory
    function bit [63:0] memory_word(longint unsigned word_address);
      if (memory.exists(word_address))
        return memory[word_address];
      return initial_word(word_address);
    endfunction

    function bit [63:0] memory_word_known(longint unsigned word_address);
      if (memory_known.exists(word_address))
        return memory_known[word_address];
      return '1;
    endfunction

    function void write_memory(longint unsigned word_address, bit [63:0] value, bit [63:0] known);
      memory[word_address] = value;
      memory_known[word_address] = known;
    endfunction

    function void forget_memory(bit [39:0] address, int bytes);
      for (int i = 0; i < bytes / 8; i++)
        memory_known[longint'(address / 8) + i] = 64'd0;
    endfunction

    // One covered sample of a quad
    function void process_sample(bit [1:0] slot, int index, quad_t q, int pixel);
      stencil_state_t state;
      bit [63:0] word;
      bit [63:0] known;
      bit [31:0] stored_color;
      bit [23:0] stored_depth;
      bit [7:0] stored_stencil;
      bit stencil_pass;
      bit depth_pass;
      bit outcome_known;
      bit [2:0] op;
      bit [7:0] op_result;
      bit op_known;
      bit [7:0] new_stencil;
      bit [7:0] new_stencil_known;
      bit [31:0] new_color;
      bit [31:0] new_color_known;
      bit [31:0] source;

      state = stencil[slot];
      word = tile[slot][index];
      known = tile_known[slot][index];
      stored_color = word[63:32];
      stored_depth = word[31:8];
      stored_stencil = word[7:0];
      source = q.color[pixel];

      // tests
      outcome_known = 1'b1;
      stencil_pass = compare(state.func, int'(q.stencil_ref & state.read_mask), int'(stored_stencil & state.read_mask));
      if (state.func != FUNC_NEVER && state.func != FUNC_ALWAYS && ((known[7:0] & state.read_mask) != state.read_mask))
        outcome_known = 1'b0;
      depth_pass = 1'b0;
      if (stencil_pass) begin
        depth_pass = compare(q.depth_func, int'(q.depth[pixel]), int'(stored_depth));
        if (q.depth_func != FUNC_NEVER && q.depth_func != FUNC_ALWAYS && known[31:8] != '1)
          outcome_known = 1'b0;
      end
      if (!outcome_known) begin
        tile_known[slot][index] = 64'd0;
        return;
      end

      // stencil update
      if (!stencil_pass)
        op = state.fail_op;
      else if (!depth_pass)
        op = state.depth_fail_op;
      else
        op = state.pass_op;
      op_result = stencil_op(op, stored_stencil, q.stencil_ref);
      op_known = (op == STENCIL_ZERO || op == STENCIL_REPLACE || known[7:0] == 8'hFF);
      new_stencil = (stored_stencil & ~state.write_mask) | (op_result & state.write_mask);
      new_stencil_known = (known[7:0] & ~state.write_mask) | (op_known ? state.write_mask : 8'h00);
      word[7:0] = new_stencil;
      known[7:0] = new_stencil_known;

      // depth and color where both passed
      if (stencil_pass && depth_pass) begin
        if (q.depth_write) begin
          word[31:8] = q.depth[pixel];
          known[31:8] = '1;
        end
        new_color = q.blend ? blend_color(source, stored_color) : source;
        new_color_known = known[63:32];
        for (int c = 0; c < 4; c++)
          if (q.color_mask[c]) begin
            word[32 + 8*c +: 8] = new_color[8*c +: 8];
            if (!q.blend)
              new_color_known[8*c +: 8] = 8'hFF;
            else if (known[32 + 8*c +: 8] != 8'hFF)
              new_color_known[8*c +: 8] = 8'h00;
          end
        known[63:32] = new_color_known;
      end

      tile[slot][index] = word;
      tile_known[slot][index] = known;
    endfunction

    function void process_quad(quad_t q);
      quad_count++;
      for (int i = 0; i < 4; i++)
        if (q.coverage[i])
          process_sample(q.slot, sample_index(quad_pixel_x(q, i), quad_pixel_y(q, i), int'(q.sample)), q, i);
    endfunction

    // Commands. A store returns its expected bursts, a load the bursts it
    // must request; the load's data comes from the memory that every store
    // accepted before it leaves.
    function void command(bit [63:0] word, ref axi_burst bursts[$]);
      bit [2:0] opcode;
      bit [1:0] slot;
      bit [39:0] address;
      opcode = word[2:0];
      slot = word[4:3];
      address = {word[47:18], 10'd0};
      bursts.delete();
      order++;
      case (opcode)
        OP_CLEAR: begin
          for (int i = 0; i < SAMPLES; i++) begin
            tile[slot][i] = sample_word(clear_color[slot], word[31:8], word[39:32]);
            tile_known[slot][i] = '1;
          end
          command_count++;
        end
        OP_LOAD: begin
          for (int i = 0; i < SAMPLES; i++) begin
            tile[slot][i] = memory_word(longint'(address / 8) + i);
            tile_known[slot][i] = memory_word_known(longint'(address / 8) + i);
          end
          for (int b = 0; b < RAW_BURSTS; b++)
            bursts.push_back(new_burst(slot, address + 40'(256 * b)));
          command_count++;
        end
        OP_STORE_RESOLVE: begin
          resolve_bursts(slot, address, bursts);
          command_count++;
        end
        OP_STORE_RAW: begin
          raw_bursts(slot, address, bursts);
          command_count++;
        end
        OP_SET_STENCIL: begin
          stencil[slot].func = word[10:8];
          stencil[slot].fail_op = word[13:11];
          stencil[slot].depth_fail_op = word[16:14];
          stencil[slot].pass_op = word[19:17];
          stencil[slot].read_mask = word[27:20];
          stencil[slot].write_mask = word[35:28];
          command_count++;
        end
        OP_SET_CLEAR_COLOR: begin
          clear_color[slot] = word[39:8];
          command_count++;
        end
        default: begin
          reserved_count++;
          log_error(ERROR_RESERVED_OPCODE);
        end
      endcase
    endfunction

    function axi_burst new_burst(bit [1:0] slot, bit [39:0] address);
      axi_burst burst;
      burst = new();
      burst.address = address;
      burst.id = slot;
      burst.order = order;
      for (int n = 0; n < BURST_BEATS; n++) begin
        burst.data[n] = '0;
        burst.known[n] = '0;
        burst.response[n] = RESP_OKAY;
      end
      return burst;
    endfunction

    // Raw store: beat n of burst b holds words 2(16b + n) and 2(16b + n) + 1
    function void raw_bursts(bit [1:0] slot, bit [39:0] address, ref axi_burst bursts[$]);
      axi_burst burst;
      int word_index;
      for (int b = 0; b < RAW_BURSTS; b++) begin
        burst = new_burst(slot, address + 40'(256 * b));
        for (int n = 0; n < BURST_BEATS; n++) begin
          word_index = 2 * (16 * b + n);
          burst.data[n] = {tile[slot][word_index + 1], tile[slot][word_index]};
          burst.known[n] = {tile_known[slot][word_index + 1], tile_known[slot][word_index]};
          write_memory(longint'(address / 8) + word_index, tile[slot][word_index], tile_known[slot][word_index]);
          write_memory(longint'(address / 8) + word_index + 1, tile[slot][word_index + 1], tile_known[slot][word_index + 1]);
        end
        bursts.push_back(burst);
      end
    endfunction

    // Resolved store: beat n of burst b holds pixels 4(16b + n) to 4(16b + n) + 3
    function void resolve_bursts(bit [1:0] slot, bit [39:0] address, ref axi_burst bursts[$]);
      axi_burst burst;
      int pixel;
      bit [63:0] pair;
      bit [63:0] pair_known;
      for (int b = 0; b < RESOLVE_BURSTS; b++) begin
        burst = new_burst(slot, address + 40'(256 * b));
        for (int n = 0; n < BURST_BEATS; n++) begin
          for (int k = 0; k < 4; k++) begin
            pixel = 4 * (16 * b + n) + k;
            burst.data[n][32*k +: 32] = resolved(slot, pixel);
            burst.known[n][32*k +: 32] = resolved_known(slot, pixel);
          end
          for (int h = 0; h < 2; h++) begin
            pair = burst.data[n][64*h +: 64];
            pair_known = burst.known[n][64*h +: 64];
            write_memory(longint'(address / 8) + 2 * (16 * b + n) + h, pair, pair_known);
          end
        end
        bursts.push_back(burst);
      end
    endfunction

    function bit [31:0] resolved(bit [1:0] slot, int pixel);
      return resolve_pixel(tile[slot][4*pixel][63:32], tile[slot][4*pixel + 1][63:32],
                           tile[slot][4*pixel + 2][63:32], tile[slot][4*pixel + 3][63:32]);
    endfunction

    function bit [31:0] resolved_known(bit [1:0] slot, int pixel);
      bit [31:0] known;
      known = tile_known[slot][4*pixel][63:32] & tile_known[slot][4*pixel + 1][63:32]
            & tile_known[slot][4*pixel + 2][63:32] & tile_known[slot][4*pixel + 3][63:32];
      for (int c = 0; c < 4; c++)
        known[8*c +: 8] = (known[8*c +: 8] == 8'hFF) ? 8'hFF : 8'h00;
      return known;
    endfunction

  endclass

endpackage
