// Command sequencing of the slice and the quad stop around commands.
// A command is taken only in IDLE, which drops quad_ready at once. The
// slice then waits until every quad ahead of it has written its bank and
// runs the command: clear one row of all banks a cycle, load two samples per
// ld beat, store one res beat a cycle under the output queue's credit, or an
// update of the slot's stencil state or clear color.
module tbm_slice_ctrl #(
  parameter int BLEND_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        quad_valid,
  input  logic        quad_blend,
  output logic        quad_ready,
  output logic        quad_take,
  input  logic        ctl_valid,
  output logic        ctl_ready,
  input  logic [2:0]  ctl_op,
  input  logic [31:0] ctl_data,
  output logic        sts_busy,
  input  logic        pipe_busy,
  input  logic        ld_valid,
  output logic        ld_ready,
  output logic        load_take,
  output logic [8:0]  load_beat,
  output logic        clear_valid,
  output logic [6:0]  clear_row,
  output logic [63:0] clear_word,
  output logic        store_mode,
  output logic        store_issue,
  output logic        store_raw,
  output logic [9:0]  store_index,
  output logic        store_y0,
  input  logic        store_credit,
  input  logic        store_pop,
  output logic [2:0]  stencil_func,
  output logic [2:0]  fail_op,
  output logic [2:0]  depth_fail_op,
  output logic [2:0]  pass_op,
  output logic [7:0]  read_mask,
  output logic [7:0]  write_mask
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    LOAD,
    STORE,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ctl_take;
  logic [2:0]  command_op;
  logic [31:0] command_data;
  logic        command_clk;
  logic [9:0]  index;
  logic [9:0]  pop_count;
  logic [9:0]  last_index;
  logic        last_row;
  logic        last_beat;
  logic        issue_done;
  logic        set_stencil;
  logic        set_clear_color;
  logic        stencil_clk;
  logic        clear_color_clk;
  logic [31:0] clear_color;
  logic        blend_stop;

  assign quad_take = quad_valid & quad_ready;
  assign ctl_take  = ctl_valid & ctl_ready;

  // command register
  tbm_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (ctl_take),
    .test_enable (test_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op   <= ctl_op;
    command_data <= ctl_data;
  end

  // sequence
  assign last_index = command_op[0] ? 10'd1023 : 10'd127;
  assign last_row   = index[6:0] == 7'd127;
  assign last_beat  = index[8:0] == 9'd511;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (ctl_take) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!pipe_busy) begin
          case (command_op)
            3'd0:    state_next = CLEAR;
            3'd1:    state_next = LOAD;
            3'd2:    state_next = STORE;
            3'd3:    state_next = STORE;
            default: state_next = IDLE;
          endcase
        end
      end
      CLEAR: begin
        if (last_row) begin
          state_next = FINISH;
        end
      end
      LOAD: begin
        if (load_take && last_beat) begin
          state_next = FINISH;
        end
      end
      STORE: begin
        if (store_pop && pop_count == last_index) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (!pipe_busy) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      index      <= '0;
      pop_count  <= '0;
      issue_done <= 1'b0;
    end else begin
      if (clear_valid || load_take || store_issue) begin
        index <= index + 10'd1;
      end
      if (store_pop) begin
        pop_count <= pop_count + 10'd1;
      end
      if (store_issue && index == last_index) begin
        issue_done <= 1'b1;
      end
    end
  end

  // bank side
  assign clear_valid = state == CLEAR;
  assign clear_row   = index[6:0];
  assign clear_word  = {clear_color, command_data[23:0], command_data[31:24]};
  assign load_take   = ld_valid & ld_ready;
  assign load_beat   = index[8:0];
  assign store_issue = (state == STORE) & ~issue_done & store_credit;
  assign store_raw   = command_op[0];
  assign store_index = index;

  // y[0] of the row: a raw row is index[9:3], a resolve row index[6:0]
  assign store_y0 = command_op[0] ? index[6] : index[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_mode <= 1'b0;
    end else begin
      store_mode <= state_next == STORE;
    end
  end

  // slot state
  assign set_stencil     = (state == DRAIN) & ~pipe_busy & (command_op == 3'd4);
  assign set_clear_color = (state == DRAIN) & ~pipe_busy & (command_op == 3'd5);

  tbm_clock_gate u_gate_stencil (
    .clk         (clk),
    .enable      (set_stencil | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (stencil_clk)
  );

  always_ff @(posedge stencil_clk) begin
    if (!rst_n) begin
      stencil_func  <= 3'd7;
      fail_op       <= 3'd0;
      depth_fail_op <= 3'd0;
      pass_op       <= 3'd0;
      read_mask     <= 8'hff;
      write_mask    <= 8'hff;
    end else begin
      stencil_func  <= command_data[2:0];
      fail_op       <= command_data[5:3];
      depth_fail_op <= command_data[8:6];
      pass_op       <= command_data[11:9];
      read_mask     <= command_data[19:12];
      write_mask    <= command_data[27:20];
    end
  end

  tbm_clock_gate u_gate_clear_color (
    .clk         (clk),
    .enable      (set_clear_color | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (clear_color_clk)
  );

  always_ff @(posedge clear_color_clk) begin
    if (!rst_n) begin
      clear_color <= '0;
    end else begin
      clear_color <= command_data;
    end
  end

  // Handshakes. With two blend lanes a blended quad leaves the next slot empty.
  assign blend_stop = (BLEND_LANES == 2) & quad_take & quad_blend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      ctl_ready  <= 1'b0;
      ld_ready   <= 1'b0;
      sts_busy   <= 1'b0;
    end else begin
      quad_ready <= (state_next == IDLE) & ~blend_stop;
      ctl_ready  <= state_next == IDLE;
      ld_ready   <= state_next == LOAD;
      sts_busy   <= (state_next != IDLE) | quad_take | pipe_busy;
    end
  end

endmodule
