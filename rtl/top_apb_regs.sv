// APB slave whose registers live in the core domain, reached by a toggle handshake.
module top_apb_regs
  import aoa_pkg::*;
(
  // APB DOMAIN
  input  logic                  apb_pclk,
  input  logic                  scan_en,  // forces the clock gates open in shift
  input  logic                  apb_rst_n,
  input  logic                  core_rst_n_in_apb,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // CORE DOMAIN
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // CONTROL
  output logic                  ctrl_enable,
  output logic [4:0]            window_log2,
  output logic                  window_write,

  // MANIFOLD WRITES
  output logic                  man_wr_valid,
  input  logic                  man_wr_ready,
  output logic [8:0]            man_wr_addr,
  output logic [63:0]           man_wr_data,

  // STATUS
  input  logic                  started,
  input  logic                  ratio_valid,
  input  logic                  reanchored,
  input  logic [7:0]            results_queued,
  input  logic [CHUNK_BITS-1:0] chunk_now,
  input  logic [24:0]           ratio,
  input  logic [31:0]           capture_value,
  input  logic [7:0]            capture_count,
  input  logic                  late_count_pulse,
  input  logic                  link_error_pulse
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERRORS = 10'h003;
  localparam logic [9:0] ADDR_MAN_ADDR = 10'h004;
  localparam logic [9:0] ADDR_MAN_LO = 10'h005;
  localparam logic [9:0] ADDR_MAN_HI = 10'h006;
  localparam logic [9:0] ADDR_CHUNK = 10'h007;
  localparam logic [9:0] ADDR_RATIO = 10'h008;
  localparam logic [9:0] ADDR_CAPTURE = 10'h009;
  localparam logic [9:0] ADDR_CAPTURES = 10'h00a;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        core_ok;
  logic        start;
  logic        request;
  logic        acknowledge_seen;
  logic        acknowledged;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  logic        request_seen;
  logic        acknowledge;
  logic        serving;
  logic        manifold_wait;
  logic [31:0] read_word;
  logic [31:0] core_rdata;
  logic [31:0] man_lo;
  logic [15:0] late_errors;
  logic [15:0] link_errors;
  logic        errors_clear;
  logic        late_clear;
  logic        link_clear;
  logic        ctrl_write;
  logic [4:0]  window_field;
  logic        man_addr_write;
  logic        man_lo_write;
  logic        man_hi_write;

  // APB SIDE
  // Four-phase handshake: request is high for the whole access, and the core holds the
  // acknowledge high until it sees the request fall. Each side is cleared by its own reset
  // alone, so a cleared request withdraws the access and a cleared acknowledge never
  // completes one.
  // The core reset is resynchronized as data, because its synchronizer asserts
  // asynchronously. It reads 1 after an APB reset, so an access waits for the handshake
  // rather than failing.
  lib_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ok_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n_in_apb),
    .q     (core_ok)
  );

  // The acknowledge reads 1 until it is first sampled after an APB reset, so that no
  // access starts before the core side is seen idle.
  lib_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start = (apb_state == APB_IDLE) && apb_psel && core_ok && !acknowledge_seen;
  assign acknowledged = acknowledge_seen;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (apb_state == APB_WAIT && (acknowledged || !core_ok)) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_WAIT;
          end else if (apb_psel && !core_ok) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        APB_WAIT: begin
          if (acknowledged) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
          end else if (!core_ok) begin
            apb_state <= APB_DONE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  // read data
  // Loaded with the read word on the acknowledge, and with zero on an error response.
  logic        read_done;
  logic        error_done;
  logic        response_load;
  logic        response_clk;

  assign read_done = (apb_state == APB_WAIT) && acknowledged;
  assign error_done = !core_ok &&
                      ((apb_state == APB_WAIT) || (apb_state == APB_IDLE && apb_psel));
  assign response_load = read_done | error_done;

  lib_clock_gate u_response_gate (
    .clk       (apb_pclk),
    .enable    (response_load | ~apb_rst_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_done ? core_rdata : '0;
    end
  end

  // access held for the core
  // Held stable from the request toggle until the acknowledge returns.
  logic        access_clk;

  lib_clock_gate u_access_gate (
    .clk       (apb_pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_addr <= apb_paddr[11:2];
    access_write <= apb_pwrite;
    access_wdata <= apb_pwdata;
  end

  // CORE SIDE HANDSHAKE
  // An APB reset reaches the core only as the request falling. A manifold write that
  // still waits for the sweep is then dropped.
  lib_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign serving = request_seen && !acknowledge && !manifold_wait;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      manifold_wait <= 1'b0;
      man_wr_valid <= 1'b0;
    end else begin
      if (serving && access_write && access_addr == ADDR_MAN_HI) begin
        manifold_wait <= 1'b1;
        man_wr_valid <= 1'b1;
      end else if (man_wr_valid && man_wr_ready) begin
        manifold_wait <= 1'b0;
        man_wr_valid <= 1'b0;
        acknowledge <= 1'b1;
      end else if (manifold_wait && !request_seen) begin
        manifold_wait <= 1'b0;
        man_wr_valid <= 1'b0;
      end else if (serving) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // read word for the APB side
  logic        rdata_clk;

  lib_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (serving),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= access_write ? '0 : read_word;
  end

  // CORE REGISTERS
  assign ctrl_write = serving && access_write && access_addr == ADDR_CTRL;
  assign errors_clear = serving && access_write && access_addr == ADDR_ERRORS;
  assign late_clear = errors_clear && access_wdata[0];
  assign link_clear = errors_clear && access_wdata[16];
  assign man_addr_write = serving && access_write && access_addr == ADDR_MAN_ADDR;
  assign man_lo_write = serving && access_write && access_addr == ADDR_MAN_LO;
  assign man_hi_write = serving && access_write && access_addr == ADDR_MAN_HI;

  always_comb begin
    window_field = access_wdata[12:8];
    if (access_wdata[12:8] < 5'd4) begin
      window_field = 5'd4;
    end else if (access_wdata[12:8] > 5'd16) begin
      window_field = 5'd16;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable <= 1'b1;
      window_log2 <= 5'd16;
      window_write <= 1'b0;
    end else begin
      window_write <= ctrl_write && (window_field != window_log2);
      if (ctrl_write) begin
        ctrl_enable <= access_wdata[0];
        window_log2 <= window_field;
      end
    end
  end

  // manifold address, low word and write word
  logic        man_written;
  logic        man_addr_load;
  logic        man_addr_clk;
  logic        man_lo_clk;
  logic        man_hi_clk;
  logic        man_read_clk;
  logic [31:0] man_hi;

  assign man_written = man_wr_valid & man_wr_ready;
  assign man_addr_load = man_addr_write | man_written;

  lib_clock_gate u_man_addr_gate (
    .clk       (core_clk),
    .enable    (man_addr_load | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (man_addr_clk)
  );

  lib_clock_gate u_man_lo_gate (
    .clk       (core_clk),
    .enable    (man_lo_write | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (man_lo_clk)
  );

  lib_clock_gate u_man_hi_gate (
    .clk       (core_clk),
    .enable    (man_hi_write | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (man_hi_clk)
  );

  lib_clock_gate u_man_read_gate (
    .clk       (core_clk),
    .enable    (man_written | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (man_read_clk)
  );

  always_ff @(posedge man_addr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      man_wr_addr <= '0;
    end else if (man_addr_write) begin
      man_wr_addr <= access_wdata[8:0];
    end else begin
      man_wr_addr <= man_wr_addr + 9'd1;
    end
  end

  always_ff @(posedge man_lo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      man_lo <= '0;
    end else begin
      man_lo <= access_wdata;
    end
  end

  always_ff @(posedge man_hi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      man_wr_data <= '0;
    end else begin
      man_wr_data <= {access_wdata, man_lo};
    end
  end

  // MAN_HI reads back the word that the RAM took, because the write word is loaded while
  // the write still waits for a sweep and an APB reset may drop it there.
  always_ff @(posedge man_read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      man_hi <= '0;
    end else begin
      man_hi <= man_wr_data[63:32];
    end
  end

  // error counts
  // A clear and an event in one cycle leave a count of one.
  logic        late_change;
  logic        link_change;
  logic        late_clk;
  logic        link_clk;

  assign late_change = late_clear | late_count_pulse;
  assign link_change = link_clear | link_error_pulse;

  lib_clock_gate u_late_gate (
    .clk       (core_clk),
    .enable    (late_change | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (late_clk)
  );

  lib_clock_gate u_link_gate (
    .clk       (core_clk),
    .enable    (link_change | ~core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge late_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late_errors <= '0;
    end else if (late_clear) begin
      late_errors <= 16'(late_count_pulse);
    end else if (late_errors != 16'hffff) begin
      late_errors <= late_errors + 16'd1;
    end
  end

  always_ff @(posedge link_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_errors <= '0;
    end else if (link_clear) begin
      link_errors <= 16'(link_error_pulse);
    end else if (link_errors != 16'hffff) begin
      link_errors <= link_errors + 16'd1;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_word = '0;
    case (access_addr)
      ADDR_ID: read_word = {16'ha0a1, 8'(LANES), 8'(SLOTS)};
      ADDR_CTRL: read_word = {19'd0, window_log2, 7'd0, ctrl_enable};
      ADDR_STATUS: read_word = {16'd0, results_queued, 5'd0, reanchored, ratio_valid, started};
      ADDR_ERRORS: read_word = {link_errors, late_errors};
      ADDR_MAN_ADDR: read_word = {23'd0, man_wr_addr};
      ADDR_MAN_LO: read_word = man_lo;
      ADDR_MAN_HI: read_word = man_hi;
      ADDR_CHUNK: read_word = 32'(chunk_now);
      ADDR_RATIO: read_word = {7'd0, ratio};
      ADDR_CAPTURE: read_word = capture_value;
      ADDR_CAPTURES: read_word = {24'd0, capture_count};
      default: read_word = '0;
    endcase
  end

endmodule
