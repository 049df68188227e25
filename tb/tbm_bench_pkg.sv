// Stimulus for the testbench: random quads, stencil states and noise
package tbm_bench_pkg;
  import tbm_ref_pkg::*;

  // Static methods, because Verilator compiles class methods as functions
  // of their own instead of inlining them at every call
  class tbm_stimulus;

    static function bit chance(int percent);
      return int'($urandom_range(99)) < percent;
    endfunction

    static function bit [279:0] noise();
      return 280'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                   $urandom(), $urandom(), $urandom(), $urandom()});
    endfunction

    static function bit [7:0] interesting_byte();
      case ($urandom_range(7))
        0: return 8'h00;
        1: return 8'hFF;
        2: return 8'h01;
        3: return 8'h80;
        4: return 8'h7F;
        5: return 8'hFE;
        default: return 8'($urandom());
      endcase
    endfunction

    static function stencil_state_t random_stencil();
      stencil_state_t state;
      state.func = 3'($urandom());
      state.fail_op = 3'($urandom());
      state.depth_fail_op = 3'($urandom());
      state.pass_op = 3'($urandom());
      state.read_mask = chance(50) ? 8'hFF : 8'($urandom());
      state.write_mask = chance(50) ? 8'hFF : 8'($urandom());
      return state;
    endfunction

    // Position owned by one port: (qx + qy + sample) mod 4 equals the owner,
    // so ports never meet on one sample of a slot
    static function quad_t random_quad(bit [1:0] slot, int owner);
      quad_t q;
      q = noise();
      q.slot = slot;
      q.qx = 3'($urandom());
      q.qy = 3'($urandom());
      q.sample = 2'(owner - int'(q.qx) - int'(q.qy));
      q.coverage = chance(60) ? 4'hF : 4'($urandom());
      q.depth_func = 3'($urandom());
      q.depth_write = chance(70);
      q.stencil_ref = interesting_byte();
      q.blend = chance(40);
      q.color_mask = chance(60) ? 4'hF : 4'($urandom());
      for (int i = 0; i < 4; i++) begin
        q.color[i] = {interesting_byte(), interesting_byte(), interesting_byte(), interesting_byte()};
        if (chance(50))
          q.color[i] = $urandom();
        q.depth[i] = chance(20) ? {interesting_byte(), interesting_byte(), interesting_byte()} : 24'($urandom());
      end
      return q;
    endfunction

    // A value equal to the reference, one bit off, or one step off
    static function bit [23:0] near_depth(bit [23:0] reference);
      case ($urandom_range(3))
        0: return reference;
        1: return reference ^ (24'd1 << $urandom_range(23));
        2: return reference + 24'd1;
        default: return reference - 24'd1;
      endcase
    endfunction

    static function bit [7:0] near_stencil(bit [7:0] reference);
      case ($urandom_range(2))
        0: return reference;
        1: return reference ^ (8'd1 << $urandom_range(7));
        default: return reference + 8'($urandom_range(2)) - 8'd1;
      endcase
    endfunction

    static function quad_t same_position(quad_t q, quad_t position);
      q.qx = position.qx;
      q.qy = position.qy;
      q.sample = position.sample;
      return q;
    endfunction

    // Result independent of the tile, for use across a core reset where
    // tile contents are lost
    static function quad_t overwrite_quad(bit [1:0] slot, int owner);
      quad_t q;
      q = random_quad(slot, owner);
      q.depth_func = FUNC_ALWAYS;
      q.depth_write = 1'b1;
      q.blend = 1'b0;
      return q;
    endfunction

    // Blend pairs (dst, 255 - src_a) whose rounded divide lies within 128 of
    // a carry into the integer part, where a slip of the adder tree shows.
    // Each pair is tested in every lane and every channel: a replacing quad
    // writes {d, d, d, d} and a blending quad on the same sample follows.
    // The quads stay in rows 2 to 7 of the tile.
    static function void blend_sweep(bit [1:0] slot, ref quad_t quads[$]);
      bit [7:0] pair_dst [$];
      bit [7:0] pair_inverse [$];
      int fraction;
      int count;
      int pair;
      int limit;
      quad_t write;
      quad_t blend;
      for (int d = 0; d < 256; d++)
        for (int inverse = 0; inverse < 256; inverse++) begin
          fraction = ((d * inverse + 128) * 257) % 65536;
          if (fraction >= 65536 - 128 || fraction < 128) begin
            pair_dst.push_back(8'(d));
            pair_inverse.push_back(8'(inverse));
          end
        end
      count = pair_dst.size();
      for (int position = 0; position < count; position++) begin
        write = random_quad(slot, 0);
        write.qx = 3'(position);
        write.qy = 3'(2 + (position / 8) % 6);
        write.sample = 2'(position / 48);
        write.coverage = 4'hF;
        write.depth_func = FUNC_ALWAYS;
        write.depth_write = 1'b1;
        write.color_mask = 4'hF;
        write.blend = 1'b0;
        blend = write;
        blend.blend = 1'b1;
        blend.depth_write = chance(50);
        for (int lane = 0; lane < 4; lane++) begin
          pair = (position + lane) % count;
          write.color[lane] = {4{pair_dst[pair]}};
          limit = 256 - int'(div255(16'(pair_dst[pair]) * 16'(pair_inverse[pair])));
          blend.color[lane] = {8'd255 - pair_inverse[pair], 8'($urandom_range(limit - 1)),
                               8'($urandom_range(limit - 1)), 8'($urandom_range(limit - 1))};
        end
        quads.push_back(write);
        quads.push_back(blend);
      end
    endfunction

  endclass

endpackage
