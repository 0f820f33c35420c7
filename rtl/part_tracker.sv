// Slot tracker: slot opens, active slots, the lane schedule and the time-slot frame of both 512x64 RAMs.
module part_tracker
  import aoa_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en, // forces the clock gates open in shift
  input  logic                           rst_n,

  // SAMPLE INTAKE
  input  logic                           chunk_write_valid,
  input  logic [8:0]                     chunk_write_addr,
  input  logic [47:0]                    chunk_write_data,
  input  logic                           window_start,
  input  logic [CHUNK_BITS-1:0]          window_chunk,
  input  logic [CHUNK_BITS-1:0]          current_chunk,

  // SLOT-OPEN LINK
  input  logic                           open_valid,
  output logic                           open_ready,
  input  logic [63:0]                    open_data,

  // CHUNK RAM
  output logic                           chunk_ram_enable,
  output logic                           chunk_ram_write,
  output logic [8:0]                     chunk_ram_addr,
  output logic [63:0]                    chunk_ram_wdata,
  input  logic [63:0]                    chunk_ram_rdata,

  // STATE RAM
  output logic                           state_ram_enable,
  output logic                           state_ram_write,
  output logic [8:0]                     state_ram_addr,
  output logic [63:0]                    state_ram_wdata,
  input  logic [63:0]                    state_ram_rdata,

  // LANE SCHEDULE
  output logic [LANES-1:0][4:0]          lane_phase,
  output logic [CHUNK_BITS-1:0]          data_chunk,
  output logic [LANES-1:0][7:0]          lane_start_slot,
  output logic [LANES-1:0]               lane_start_running,
  output logic [LANES-1:0]               lane_desc_load,
  output logic [LANES-1:0]               lane_init0_load,
  output logic [LANES-1:0]               lane_init1_load,
  output logic [LANES-1:0]               lane_word_load,
  output logic                           word_odd,
  output logic [63:0]                    state_word,
  output logic [47:0]                    chunk_word,

  // LANE CONTEXTS
  input  logic [LANES-1:0]               lane_prep_process,
  input  logic [LANES-1:0][7:0]          lane_prep_slot,
  input  logic [LANES-1:0][5:0]          lane_prep_channel,
  input  logic [LANES-1:0]               lane_comp_process,
  input  logic [LANES-1:0][5:0]          lane_comp_channel,
  input  logic [LANES-1:0]               lane_run_set,

  // FINISH UNIT
  output logic                           finish_capture,
  output logic [1:0]                     finish_lane,
  input  logic                           finish_valid,
  input  logic [7:0]                     finish_slot,
  input  logic                           finish_done,
  input  logic [63:0]                    finish_save_word0,
  input  logic [63:0]                    finish_save_word1,
  input  logic                           finish_snap,
  input  logic [2:0][31:0]               finish_snap_words,

  // SNAPSHOT WRITES
  output logic                           snap_write_valid,
  output logic                           snap_write_first,
  output logic [31:0]                    snap_write_data
);

  localparam int POSITIONS = SLOTS_PER_LANE;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [8:0] INIT0_BASE = 9'(SLOTS);
  localparam logic [8:0] INIT1_BASE = 9'(2 * SLOTS);

  // FRAME TABLES
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DESC = 3'd1;
  localparam logic [2:0] STATE_INIT0 = 3'd2;
  localparam logic [2:0] STATE_INIT1 = 3'd3;
  localparam logic [2:0] STATE_SAVE0 = 3'd4;
  localparam logic [2:0] STATE_SAVE1 = 3'd5;
  localparam logic [2:0] STATE_OPEN = 3'd6;

  localparam logic [1:0] CHUNK_IDLE = 2'd0;
  localparam logic [1:0] CHUNK_WRITE = 2'd1;
  localparam logic [1:0] CHUNK_PREP = 2'd2;
  localparam logic [1:0] CHUNK_COMP = 2'd3;

  function automatic logic [4:0] state_frame(input logic [4:0] cycle);
    case (cycle)
      5'd0:   state_frame = {STATE_DESC, 2'd0};
      5'd1:   state_frame = {STATE_INIT0, 2'd1};
      5'd2:   state_frame = {STATE_INIT1, 2'd1};
      5'd3:   state_frame = {STATE_OPEN, 2'd0};
      5'd4:   state_frame = {STATE_SAVE0, 2'd0};
      5'd5:   state_frame = {STATE_SAVE1, 2'd0};
      5'd6:   state_frame = {STATE_DESC, 2'd1};
      5'd7:   state_frame = {STATE_INIT0, 2'd2};
      5'd8:   state_frame = {STATE_INIT1, 2'd2};
      5'd9:   state_frame = {STATE_OPEN, 2'd0};
      5'd10:  state_frame = {STATE_SAVE0, 2'd1};
      5'd11:  state_frame = {STATE_SAVE1, 2'd1};
      5'd12:  state_frame = {STATE_DESC, 2'd2};
      5'd13:  state_frame = {STATE_INIT0, 2'd3};
      5'd14:  state_frame = {STATE_INIT1, 2'd3};
      5'd15:  state_frame = {STATE_OPEN, 2'd0};
      5'd16:  state_frame = {STATE_SAVE0, 2'd2};
      5'd17:  state_frame = {STATE_SAVE1, 2'd2};
      5'd18:  state_frame = {STATE_DESC, 2'd3};
      5'd19:  state_frame = {STATE_INIT0, 2'd0};
      5'd20:  state_frame = {STATE_INIT1, 2'd0};
      5'd21:  state_frame = {STATE_OPEN, 2'd0};
      5'd22:  state_frame = {STATE_SAVE0, 2'd3};
      5'd23:  state_frame = {STATE_SAVE1, 2'd3};
      default: state_frame = {STATE_IDLE, 2'd0};
    endcase
  endfunction

  function automatic logic [5:0] chunk_frame(input logic [4:0] cycle);
    case (cycle)
      5'd0:    chunk_frame = {CHUNK_WRITE, 2'd0, 2'd0};
      5'd1:    chunk_frame = {CHUNK_COMP, 2'd0, 2'd2};
      5'd2:    chunk_frame = {CHUNK_COMP, 2'd3, 2'd3};
      5'd3:    chunk_frame = {CHUNK_COMP, 2'd1, 2'd1};
      5'd4:    chunk_frame = {CHUNK_WRITE, 2'd0, 2'd0};
      5'd5:    chunk_frame = {CHUNK_PREP, 2'd2, 2'd0};
      5'd6:    chunk_frame = {CHUNK_IDLE, 2'd0, 2'd0};
      5'd7:    chunk_frame = {CHUNK_COMP, 2'd0, 2'd3};
      5'd8:    chunk_frame = {CHUNK_WRITE, 2'd0, 2'd0};
      5'd9:    chunk_frame = {CHUNK_COMP, 2'd1, 2'd2};
      5'd10:   chunk_frame = {CHUNK_PREP, 2'd3, 2'd0};
      5'd11:   chunk_frame = {CHUNK_COMP, 2'd2, 2'd1};
      5'd12:   chunk_frame = {CHUNK_WRITE, 2'd0, 2'd0};
      5'd13:   chunk_frame = {CHUNK_PREP, 2'd0, 2'd0};
      5'd14:   chunk_frame = {CHUNK_PREP, 2'd3, 2'd1};
      5'd15:   chunk_frame = {CHUNK_COMP, 2'd1, 2'd3};
      5'd16:   chunk_frame = {CHUNK_WRITE, 2'd0, 2'd0};
      5'd17:   chunk_frame = {CHUNK_COMP, 2'd2, 2'd2};
      5'd18:   chunk_frame = {CHUNK_IDLE, 2'd0, 2'd0};
      5'd19:   chunk_frame = {CHUNK_PREP, 2'd0, 2'd1};
      5'd20:   chunk_frame = {CHUNK_WRITE, 2'd0, 2'd0};
      5'd21:   chunk_frame = {CHUNK_PREP, 2'd1, 2'd0};
      5'd22:   chunk_frame = {CHUNK_COMP, 2'd3, 2'd2};
      5'd23:   chunk_frame = {CHUNK_COMP, 2'd2, 2'd3};
      default: chunk_frame = {CHUNK_IDLE, 2'd0, 2'd0};
    endcase
  endfunction

  function automatic logic [4:0] snap_frame(input logic [4:0] cycle);
    case (cycle)
      5'd1:    snap_frame = {1'b1, 2'd3, 2'd0};
      5'd2:    snap_frame = {1'b1, 2'd3, 2'd1};
      5'd3:    snap_frame = {1'b1, 2'd3, 2'd2};
      5'd7:    snap_frame = {1'b1, 2'd0, 2'd0};
      5'd8:    snap_frame = {1'b1, 2'd0, 2'd1};
      5'd9:    snap_frame = {1'b1, 2'd0, 2'd2};
      5'd13:   snap_frame = {1'b1, 2'd1, 2'd0};
      5'd14:   snap_frame = {1'b1, 2'd1, 2'd1};
      5'd15:   snap_frame = {1'b1, 2'd1, 2'd2};
      5'd19:   snap_frame = {1'b1, 2'd2, 2'd0};
      5'd20:   snap_frame = {1'b1, 2'd2, 2'd1};
      5'd21:   snap_frame = {1'b1, 2'd2, 2'd2};
      default: snap_frame = {1'b0, 2'd0, 2'd0};
    endcase
  endfunction

  function automatic logic [2:0] finish_frame(input logic [4:0] cycle);
    case (cycle)
      5'd2:    finish_frame = {1'b1, 2'd0};
      5'd8:    finish_frame = {1'b1, 2'd1};
      5'd14:   finish_frame = {1'b1, 2'd2};
      5'd20:   finish_frame = {1'b1, 2'd3};
      default: finish_frame = {1'b0, 2'd0};
    endcase
  endfunction

  // LANE CONTEXTS, FOUR WIDE
  logic [3:0]       prep_process;
  logic [3:0][7:0]  prep_slot;
  logic [3:0][5:0]  prep_channel;
  logic [3:0]       comp_process;
  logic [3:0][5:0]  comp_channel;

  always_comb begin
    prep_process = '0;
    prep_slot = '0;
    prep_channel = '0;
    comp_process = '0;
    comp_channel = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      prep_process[lane] = lane_prep_process[lane];
      prep_slot[lane] = lane_prep_slot[lane];
      prep_channel[lane] = lane_prep_channel[lane];
      comp_process[lane] = lane_comp_process[lane];
      comp_channel[lane] = lane_comp_channel[lane];
    end
  end

  // FRAME COUNTERS
  // The frame restarts with every lane window (1024 cycles, 42 frames and 16 cycles), so every
  // partition schedules its slots in the same order whatever the cadence offset between them.
  logic [4:0] frame_cycle;
  logic [5:0] frame_number;      // 63 before the first window
  logic [4:0] cycle_next;
  logic [5:0] number_next;
  logic       aligned;

  always_comb begin
    if (window_start) begin
      cycle_next = 5'd0;
      number_next = 6'd0;
    end else if (frame_cycle == 5'd23) begin
      cycle_next = 5'd0;
      number_next = (frame_number == 6'd63) ? 6'd63 : frame_number + 6'd1;
    end else begin
      cycle_next = frame_cycle + 5'd1;
      number_next = frame_number;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 5'd0;
      frame_number <= 6'd63;
      aligned <= 1'b0;
      data_chunk <= '0;
    end else begin
      frame_cycle <= cycle_next;
      frame_number <= number_next;
      if (window_start) begin
        aligned <= 1'b1;
        data_chunk <= window_chunk;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_phase[lane] <= (cycle_next >= 5'(6 * lane)) ? cycle_next - 5'(6 * lane) : cycle_next + 5'(24 - 6 * lane);
      end
    end
  end

  // OPEN INTAKE
  // Ready is offered every other cycle and dropped until the accepted open is written, so the
  // input registers take the link without logic in front of them.
  logic        open_valid_q;
  logic [63:0] open_data_q;
  logic        ready_q;
  logic        accepted;
  logic        open_pending;
  logic [7:0]  open_slot;
  logic [63:0] open_word;
  logic        open_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      open_valid_q <= open_valid;
      ready_q <= open_ready;
    end
  end

  always_ff @(posedge clk) begin
    open_data_q <= open_data;
  end

  assign accepted = open_valid_q & ready_q;

  // late rule on the signed 20-bit distance
  logic [CHUNK_BITS-1:0] open_begin;
  logic [CHUNK_BITS-1:0] begin_distance;
  logic                  open_late;

  assign open_begin = open_data_q[OPEN_BEGIN_LSB +: CHUNK_BITS];
  assign begin_distance = open_begin - current_chunk;
  assign open_late = begin_distance[CHUNK_BITS-1];

  // SF from the marker bit, peak bin below it
  logic [12:0] marked_bin;
  logic [2:0]  open_sf_code;
  logic [11:0] open_bin;

  assign marked_bin = open_data_q[OPEN_MARKED_BIN_LSB +: 13];

  always_comb begin
    open_sf_code = 3'd0;
    for (int code = 1; code < 8; code++) begin
      if (marked_bin[code + 5]) begin
        open_sf_code = 3'(code);
      end
    end
    open_bin = marked_bin[11:0];
    for (int position = 5; position < 12; position++) begin
      open_bin[position] = marked_bin[position] & (|(marked_bin >> (position + 1)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_ready <= 1'b0;
      open_pending <= 1'b0;
    end else begin
      open_ready <= ~open_ready & ~accepted & ~open_pending;
      if (accepted) begin
        open_pending <= 1'b1;
      end else if (open_commit) begin
        open_pending <= 1'b0;
      end
    end
  end

  // OPEN WORD GATE
  logic open_clk;

  lib_clock_gate u_open_gate (
    .clk       (clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_slot <= open_data_q[OPEN_SLOT_LSB +: 8];
    open_word <= {6'd0,
                  open_late,
                  open_data_q[OPEN_ENTRY_LSB +: 8],
                  open_data_q[OPEN_SYMBOLS_LSB +: 8],
                  open_begin,
                  open_bin,
                  open_sf_code,
                  open_data_q[OPEN_CHAN_LSB +: 6]};
  end

  // ACTIVE AND RUNNING SLOTS
  // Opens commit at frame cycles 2, 8, 14 and 20, slots end at 3, 9, 15 and 21, and lanes mark
  // a slot running at 5, 11, 17 and 23, so one slot decoder serves all three.
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] running;
  logic             run_event;
  logic [7:0]       run_slot;

  always_comb begin
    run_event = 1'b0;
    run_slot = lane_prep_slot[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_run_set[lane]) begin
        run_event = 1'b1;
        run_slot = lane_prep_slot[lane];
      end
    end
  end

  // Events take effect one cycle late, still before the next descriptor read of any slot.
  logic       slot_event;
  logic       event_open;
  logic       event_done;
  logic [7:0] event_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_event <= 1'b0;
    end else begin
      slot_event <= open_commit | finish_done | run_event;
    end
  end

  always_ff @(posedge clk) begin
    event_open <= open_commit;
    event_done <= finish_done;
    if (open_commit) begin
      event_slot <= open_slot;
    end else if (finish_done) begin
      event_slot <= finish_slot;
    end else begin
      event_slot <= run_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      running <= '0;
    end else if (slot_event) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (event_slot == 8'(slot)) begin
          active[slot] <= event_open | (active[slot] & ~event_done);
          running[slot] <= ~event_open & ~event_done;
        end
      end
    end
  end

  // STATE RAM SCHEDULE
  logic [2:0] state_op;
  logic [1:0] state_lane;
  logic [7:0] position_slot;
  logic       position_valid;

  assign {state_op, state_lane} = state_frame(cycle_next);
  assign position_valid = (number_next < 6'(POSITIONS)) && (32'(state_lane) < LANES);
  assign position_slot = 8'(number_next * LANES) + 8'(state_lane);

  logic       state_issue;
  logic       state_store;
  logic [8:0] state_addr_next;
  logic [63:0] state_data_next;
  logic       start_active;

  logic       start_running;

  assign start_active = (32'(position_slot) < SLOTS) ? active[SLOT_BITS'(position_slot)] : 1'b0;
  assign start_running = (32'(position_slot) < SLOTS) ? running[SLOT_BITS'(position_slot)] : 1'b0;

  always_comb begin
    state_issue = 1'b0;
    state_store = 1'b0;
    state_addr_next = 9'd0;
    state_data_next = '0;
    open_commit = 1'b0;
    case (state_op)
      STATE_DESC: begin
        state_issue = position_valid & start_active;
        state_addr_next = {1'b0, position_slot};
      end
      STATE_INIT0: begin
        state_issue = prep_process[state_lane];
        state_addr_next = INIT0_BASE + 9'(prep_slot[state_lane]);
      end
      STATE_INIT1: begin
        state_issue = prep_process[state_lane];
        state_addr_next = INIT1_BASE + 9'(prep_slot[state_lane]);
      end
      STATE_SAVE0: begin
        state_issue = finish_valid;
        state_store = 1'b1;
        state_addr_next = INIT0_BASE + 9'(finish_slot);
        state_data_next = finish_save_word0;
      end
      STATE_SAVE1: begin
        state_issue = finish_valid;
        state_store = 1'b1;
        state_addr_next = INIT1_BASE + 9'(finish_slot);
        state_data_next = finish_save_word1;
      end
      STATE_OPEN: begin
        state_issue = open_pending;
        state_store = 1'b1;
        state_addr_next = {1'b0, open_slot};
        state_data_next = open_word;
        open_commit = open_pending;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start_slot <= '0;
      lane_start_running <= '0;
    end else if (state_op == STATE_DESC && position_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (state_lane == 2'(lane)) begin
          lane_start_slot[lane] <= position_slot;
          lane_start_running[lane] <= start_running;
        end
      end
    end
  end

  // STATE RAM PORT
  logic [2:0] state_op_q;
  logic [1:0] state_lane_q;
  logic       state_read_q;
  logic [2:0] state_op_d;
  logic [1:0] state_lane_d;
  logic       state_read_d;
  logic [2:0] state_op_w;
  logic [1:0] state_lane_w;
  logic       state_read_w;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_ram_enable <= 1'b0;
      state_ram_write <= 1'b0;
      state_read_q <= 1'b0;
      state_read_d <= 1'b0;
      state_read_w <= 1'b0;
    end else begin
      state_ram_enable <= state_issue;
      state_ram_write <= state_issue & state_store;
      state_read_q <= state_issue & ~state_store;
      state_read_d <= state_read_q;
      state_read_w <= state_read_d;
    end
  end

  always_ff @(posedge clk) begin
    state_ram_addr <= state_addr_next;
    state_ram_wdata <= state_data_next;
    state_op_q <= state_op;
    state_lane_q <= state_lane;
    state_op_d <= state_op_q;
    state_lane_d <= state_lane_q;
    state_op_w <= state_op_d;
    state_lane_w <= state_lane_d;
    state_word <= state_ram_rdata;
  end

  always_comb begin
    lane_desc_load = '0;
    lane_init0_load = '0;
    lane_init1_load = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (state_read_w && state_lane_w == 2'(lane)) begin
        lane_desc_load[lane] = state_op_w == STATE_DESC;
        lane_init0_load[lane] = state_op_w == STATE_INIT0;
        lane_init1_load[lane] = state_op_w == STATE_INIT1;
      end
    end
  end

  // CHUNK RAM SCHEDULE
  logic [1:0] chunk_op;
  logic [1:0] chunk_lane;
  logic [1:0] chunk_pair;
  logic       chunk_read;
  logic [5:0] chunk_channel;

  assign {chunk_op, chunk_lane, chunk_pair} = chunk_frame(cycle_next);

  always_comb begin
    chunk_read = 1'b0;
    chunk_channel = prep_channel[chunk_lane];
    if (chunk_op == CHUNK_PREP) begin
      chunk_read = prep_process[chunk_lane];
    end else if (chunk_op == CHUNK_COMP) begin
      chunk_read = comp_process[chunk_lane];
      chunk_channel = comp_channel[chunk_lane];
    end
  end

  // CHUNK RAM PORT
  logic       chunk_read_q;
  logic       chunk_read_d;
  logic       chunk_read_w;
  logic [1:0] chunk_lane_q;
  logic [1:0] chunk_lane_d;
  logic [1:0] chunk_lane_w;
  logic       chunk_odd_q;
  logic       chunk_odd_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_ram_enable <= 1'b0;
      chunk_ram_write <= 1'b0;
      chunk_read_q <= 1'b0;
      chunk_read_d <= 1'b0;
      chunk_read_w <= 1'b0;
    end else begin
      chunk_ram_enable <= chunk_write_valid | chunk_read;
      chunk_ram_write <= chunk_write_valid;
      chunk_read_q <= chunk_read & ~chunk_write_valid;
      chunk_read_d <= chunk_read_q;
      chunk_read_w <= chunk_read_d;
    end
  end

  always_ff @(posedge clk) begin
    chunk_ram_addr <= chunk_write_valid ? chunk_write_addr : {data_chunk[0], chunk_channel, chunk_pair};
    chunk_ram_wdata <= {16'd0, chunk_write_data};
    chunk_lane_q <= chunk_lane;
    chunk_lane_d <= chunk_lane_q;
    chunk_lane_w <= chunk_lane_d;
    chunk_odd_q <= chunk_pair[0];
    chunk_odd_d <= chunk_odd_q;
    word_odd <= chunk_odd_d;
    chunk_word <= chunk_ram_rdata[47:0];
  end

  always_comb begin
    lane_word_load = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word_load[lane] = chunk_read_w && chunk_lane_w == 2'(lane);
    end
  end

  // SNAPSHOT WRITES
  logic       snap_slot;
  logic [1:0] snap_lane;
  logic [1:0] snap_word_index;

  assign {snap_slot, snap_lane, snap_word_index} = snap_frame(cycle_next);
  assign snap_write_valid = snap_slot & finish_snap;
  assign snap_write_first = snap_word_index == 2'd0;
  assign snap_write_data = (snap_word_index == 2'd0) ? finish_snap_words[0]
                         : (snap_word_index == 2'd1) ? finish_snap_words[1] : finish_snap_words[2];

  // FINISH CAPTURE
  // Lane L hands its sums over at frame cycle 6L+2, its slot cycle 50.
  assign {finish_capture, finish_lane} = finish_frame(frame_cycle);

  logic [1:0] held_lane;

  always_ff @(posedge clk) begin
    if (finish_capture) begin
      held_lane <= finish_lane;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({open_commit, finish_done, run_event}))
    else $error("two slot events in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) snap_write_valid |-> snap_lane == held_lane)
    else $error("snapshot write slot of another lane");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (finish_valid && (state_op == STATE_SAVE0 || state_op == STATE_SAVE1)) |-> state_lane == held_lane)
    else $error("write-back slot of another lane");
  assert property (@(posedge clk) disable iff (!rst_n) !(chunk_write_valid && chunk_read))
    else $error("chunk RAM read and write in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (chunk_write_valid && aligned) |-> chunk_op == CHUNK_WRITE)
    else $error("chunk RAM write outside its frame slot");
  assert property (@(posedge clk) disable iff (!rst_n)
                   accepted |-> |open_data_q[OPEN_MARKED_BIN_LSB + 5 +: 8])
    else $error("slot-open message without an SF marker");
  assert property (@(posedge clk) disable iff (!rst_n)
                   accepted |-> 32'(open_data_q[OPEN_SLOT_LSB +: 8]) < SLOTS)
    else $error("slot-open message names a slot beyond SLOTS");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (accepted && 32'(open_data_q[OPEN_SLOT_LSB +: 8]) < SLOTS) |-> !active[SLOT_BITS'(open_data_q[OPEN_SLOT_LSB +: 8])])
    else $error("slot-open message for an active slot");

endmodule
