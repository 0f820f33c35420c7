// Result ring and ended-entry list sharing one 256 x 32 RAM.
module top_result_queue
  import aoa_pkg::*;
(
  input  logic        core_clk,
  input  logic        scan_en,  // forces the clock gates open in shift
  input  logic        rst_n,

  // ENDED LIST
  input  logic        ended_valid,
  output logic        ended_ready,
  input  logic [7:0]  ended_entry,
  output logic        next_valid,
  input  logic        next_ready,
  output logic [7:0]  next_entry,

  // RESULTS IN
  input  logic        rq_valid,
  output logic        rq_ready,
  input  logic [63:0] rq_data,
  input  logic        err_valid,
  output logic        err_ready,
  input  logic [63:0] err_data,

  // RESULT PORT
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  // STATUS
  output logic        full,
  output logic [7:0]  results_queued,

  // RAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  output logic [31:0] ram_wmask,
  input  logic [31:0] ram_rdata
);

  localparam int RING_WORDS = 2 * RESULT_DEPTH;

  typedef enum logic [1:0] {
    NO_READ,
    ENDED_READ,
    RESULT_LOW,
    RESULT_HIGH
  } read_t;

  // ended list
  logic        ended_offered;      // ended_valid of the last cycle
  logic        ended_ready_last;
  logic        ended_hold_valid;
  logic [7:0]  ended_hold;
  logic [7:0]  ended_tail;
  logic [7:0]  ended_head;
  logic [8:0]  ended_count;
  logic [8:0]  ended_count_next;
  logic        ended_fetching;
  logic        ended_popped;       // pop of the last cycle

  // result ring
  logic        rq_offered;         // valids of the last cycle
  logic        err_offered;
  logic        rq_granted;
  logic        err_granted;
  logic        rq_granted_last;
  logic        err_granted_last;
  logic        grant_next;
  logic        result_hold_valid;
  logic        result_hold_high;   // word 1 of the held result is next
  logic [63:0] result_hold;
  logic [6:0]  ring_tail;
  logic [6:0]  ring_head;
  logic [6:0]  ring_count;         // written and not yet fetched
  logic        result_fetching;
  logic        result_fetch_high;
  logic        take_result;
  logic        take_error;
  logic        pop;
  logic        popped;             // pop of the last cycle

  // arbitration
  logic        grant_append;
  logic        grant_write;
  logic        grant_ended_read;
  logic        grant_result_read;
  read_t       read_issue;
  read_t       read_at_ram;
  read_t       read_in_ram;
  read_t       read_returned;
  logic [1:0]  byte_issue;
  logic [1:0]  byte_at_ram;
  logic [1:0]  byte_in_ram;
  logic [1:0]  byte_returned;
  logic [31:0] rdata_q;

  // REQUESTS
  // The covariance unit, the descriptor and the time stamp lie across the die. Each ready
  // leaves from a register, and the queue takes an entry or a result in the cycle after
  // the handshake, from registered copies of the valid and the ready. Logic that used a
  // remote valid with the queue's own ready in the same cycle was shared by synthesis with
  // the source's handshake, and the ready's path crossed the die twice.
  assign full = (results_queued == 8'(RESULT_DEPTH));
  assign err_ready = err_granted;
  assign rq_ready = rq_granted && !err_valid;
  assign take_error = err_offered && err_granted_last;
  assign take_result = rq_offered && rq_granted_last && !err_offered;
  assign pop = res_valid && res_ready;

  // A result ready is out for one cycle at a time, and only while the hold register is
  // free for the next cycle and the ring has room. Errors go first.
  assign grant_next = !err_granted && !rq_granted && !take_error && !take_result &&
                      (!result_hold_valid || (grant_write && result_hold_high)) &&
                      (results_queued - 8'(popped) != 8'(RESULT_DEPTH));
  assign ended_hold_valid = ended_offered && ended_ready_last;

  // One RAM access a cycle. Appends and writes come first, so the covariance and the
  // result sources never wait behind reads; the read clients use the cycles left over.
  assign grant_append = ended_hold_valid;
  assign grant_write = !grant_append && result_hold_valid;
  assign grant_ended_read = !grant_append && !grant_write && !next_valid && !ended_fetching &&
                            !ended_popped && (ended_count != 9'd0);
  assign grant_result_read = !grant_append && !grant_write && !grant_ended_read &&
                             !res_valid && (result_fetch_high || (!result_fetching && ring_count != 7'd0));

  assign ended_count_next = ended_count + 9'(grant_append) - 9'(ended_popped);

  // ENDED LIST AND RESULT STATE
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_offered <= 1'b0;
      ended_ready_last <= 1'b0;
      ended_ready <= 1'b1;
      ended_fetching <= 1'b0;
      next_valid <= 1'b0;
      ended_popped <= 1'b0;
      rq_offered <= 1'b0;
      err_offered <= 1'b0;
      rq_granted <= 1'b0;
      err_granted <= 1'b0;
      rq_granted_last <= 1'b0;
      err_granted_last <= 1'b0;
      result_hold_valid <= 1'b0;
      result_hold_high <= 1'b0;
      result_fetching <= 1'b0;
      result_fetch_high <= 1'b0;
      res_valid <= 1'b0;
      popped <= 1'b0;
    end else begin
      // ended appends
      // An append always wins the RAM, so the ready stays up while the list has room for
      // the entry that may be in flight and one more.
      ended_offered <= ended_valid;
      ended_ready_last <= ended_ready;
      ended_ready <= (ended_count_next + 9'(ended_ready)) < 9'(ENDED_DEPTH);

      // ended pops
      if (grant_ended_read) begin
        ended_fetching <= 1'b1;
      end else if (read_returned == ENDED_READ) begin
        ended_fetching <= 1'b0;
      end
      if (read_returned == ENDED_READ) begin
        next_valid <= 1'b1;
      end else if (next_ready) begin
        next_valid <= 1'b0;
      end
      // The eigen engine's ready reaches only next_valid and ended_popped, and the list
      // position and count follow a cycle later. No read is issued in that cycle.
      ended_popped <= next_valid && next_ready;

      // result handshakes
      rq_offered <= rq_valid;
      err_offered <= err_valid;
      err_granted <= grant_next && err_offered;
      rq_granted <= grant_next && !err_offered && rq_offered;
      err_granted_last <= err_granted;
      rq_granted_last <= rq_granted;

      // result writes
      if (take_error || take_result) begin
        result_hold_valid <= 1'b1;
      end else if (grant_write && result_hold_high) begin
        result_hold_valid <= 1'b0;
      end
      if (grant_write) begin
        result_hold_high <= !result_hold_high;
      end

      // result fetches
      if (grant_result_read) begin
        result_fetch_high <= !result_fetch_high;
      end
      if (grant_result_read && !result_fetch_high) begin
        result_fetching <= 1'b1;
      end else if (read_returned == RESULT_HIGH) begin
        result_fetching <= 1'b0;
      end
      if (read_returned == RESULT_HIGH) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end

      // The port's ready reaches only res_valid and this register. The count follows a
      // cycle later, so the queue shows full a cycle longer after a pop.
      popped <= pop;
    end
  end

  // LIST AND RING POSITIONS
  logic ended_move;
  logic ring_move;
  logic count_move;
  logic ended_clk;
  logic ring_clk;
  logic count_clk;

  assign ended_move = grant_append | ended_popped;
  assign count_move = take_error | take_result | popped;

  // The ring pointers move only in a cycle with a high word granted, and the high flags
  // are registers, so they enable the gate directly.
  assign ring_move = result_hold_high | result_fetch_high;

  lib_clock_gate u_ended_gate (
    .clk       (core_clk),
    .enable    (ended_move | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ended_clk)
  );

  lib_clock_gate u_ring_gate (
    .clk       (core_clk),
    .enable    (ring_move | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  lib_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (count_move | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge ended_clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_tail <= '0;
      ended_head <= '0;
      ended_count <= '0;
    end else begin
      if (grant_append) begin
        ended_tail <= ended_tail + 8'd1;
      end
      if (ended_popped) begin
        ended_head <= ended_head + 8'd1;
      end
      ended_count <= ended_count_next;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_tail <= '0;
      ring_head <= '0;
      ring_count <= '0;
    end else begin
      if (grant_write && result_hold_high) begin
        ring_tail <= (ring_tail == 7'(RESULT_DEPTH - 1)) ? '0 : ring_tail + 7'd1;
      end
      if (grant_result_read && result_fetch_high) begin
        ring_head <= (ring_head == 7'(RESULT_DEPTH - 1)) ? '0 : ring_head + 7'd1;
      end
      ring_count <= ring_count + 7'(grant_write && result_hold_high) -
                    7'(grant_result_read && result_fetch_high);
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      results_queued <= '0;
    end else begin
      results_queued <= results_queued + 8'(take_error || take_result) - 8'(popped);
    end
  end

  // HOLD REGISTERS
  // The result hold loads in the handshake cycle, and the take in the next cycle keeps it.
  logic hold_load;
  logic hold_clk;

  assign hold_load = err_granted | rq_granted;

  lib_clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    result_hold <= err_granted ? err_data : rq_data;
  end

  always_ff @(posedge core_clk) begin
    ended_hold <= ended_entry;
  end

  // RAM COMMAND REGISTERS
  // Commands leave from registers because the RAM stands apart from this logic.
  always_comb begin
    read_issue = NO_READ;
    byte_issue = ended_head[1:0];
    if (grant_ended_read) begin
      read_issue = ENDED_READ;
    end else if (grant_result_read) begin
      read_issue = result_fetch_high ? RESULT_HIGH : RESULT_LOW;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_at_ram <= NO_READ;
      read_in_ram <= NO_READ;
      read_returned <= NO_READ;
    end else begin
      ram_enable <= grant_append || grant_write || grant_ended_read || grant_result_read;
      ram_write <= grant_append || grant_write;
      read_at_ram <= read_issue;
      read_in_ram <= read_at_ram;
      read_returned <= read_in_ram;
    end
  end

  always_ff @(posedge core_clk) begin
    byte_at_ram <= byte_issue;
    byte_in_ram <= byte_at_ram;
    byte_returned <= byte_in_ram;
    if (grant_append) begin
      ram_addr <= 8'(RING_WORDS) + {2'd0, ended_tail[7:2]};
    end else if (grant_write) begin
      ram_addr <= {ring_tail, result_hold_high};
    end else if (grant_ended_read) begin
      ram_addr <= 8'(RING_WORDS) + {2'd0, ended_head[7:2]};
    end else begin
      ram_addr <= {ring_head, result_fetch_high};
    end
  end

  // write data and mask
  logic ram_store;
  logic store_clk;

  assign ram_store = grant_append | grant_write;

  lib_clock_gate u_store_gate (
    .clk       (core_clk),
    .enable    (ram_store),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (grant_append) begin
      ram_wdata <= {4{ended_hold}};
      ram_wmask <= 32'hff << {ended_tail[1:0], 3'd0};
    end else begin
      ram_wdata <= result_hold_high ? result_hold[63:32] : result_hold[31:0];
      ram_wmask <= '1;
    end
  end

  // READ RETURN
  logic entry_return;
  logic low_return;
  logic high_return;
  logic entry_clk;
  logic low_clk;
  logic high_clk;

  assign entry_return = (read_returned == ENDED_READ);
  assign low_return = (read_returned == RESULT_LOW);
  assign high_return = (read_returned == RESULT_HIGH);

  always_ff @(posedge core_clk) begin
    rdata_q <= ram_rdata;
  end

  lib_clock_gate u_entry_gate (
    .clk       (core_clk),
    .enable    (entry_return),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  lib_clock_gate u_low_gate (
    .clk       (core_clk),
    .enable    (low_return),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  lib_clock_gate u_high_gate (
    .clk       (core_clk),
    .enable    (high_return),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge entry_clk) begin
    next_entry <= rdata_q[{byte_returned, 3'd0} +: 8];
  end

  always_ff @(posedge low_clk) begin
    res_data[31:0] <= rdata_q;
  end

  always_ff @(posedge high_clk) begin
    res_data[63:32] <= rdata_q;
  end

endmodule
