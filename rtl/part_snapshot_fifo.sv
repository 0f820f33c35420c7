// Snapshot FIFO of 85 three-word snapshots in the 256x32 RAM, driving the snapshot link.
module part_snapshot_fifo (
  input  logic        clk,
  input  logic        scan_en, // forces the clock gates open in shift
  input  logic        rst_n,

  // LANE WRITES, ONE CYCLE AHEAD
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [31:0] write_data,

  // SNAPSHOT LINK
  output logic        snap_valid,
  input  logic        snap_ready,
  output logic [31:0] snap_data,

  // SNAPSHOT RAM
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  localparam logic [7:0] CAPACITY = 8'd255;

  // POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] occupancy;
  logic       room;
  logic       discard;
  logic       store;

  assign occupancy = write_pointer - read_pointer;
  assign room = occupancy <= CAPACITY - 8'd3;
  assign store = write_valid & (write_first ? room : ~discard);

  // READ-AHEAD
  // At most three words are in flight or held (two RAM cycles, the capture register and the
  // relay station), so the capture register always drains when a new word arrives.
  logic [2:0] items;
  logic       fetch;
  logic       pop;
  logic       read_q;
  logic       read_d;

  assign fetch = ~store & (occupancy != 8'd0) & (items <= 3'd2);
  assign pop = snap_valid & snap_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      discard <= 1'b0;
      items <= 3'd0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_q <= 1'b0;
      read_d <= 1'b0;
    end else begin
      if (write_valid && write_first) begin
        discard <= ~room;
      end
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end
      items <= items + 3'(fetch) - 3'(pop);
      ram_enable <= store | fetch;
      ram_write <= store;
      read_q <= fetch;
      read_d <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= store ? write_pointer : read_pointer;
    ram_wdata <= write_data;
  end

  // CAPTURE AND LINK
  // The RAM output holds its last read word, so the capture register loads every cycle.
  logic [31:0] capture;
  logic        capture_valid;
  logic        capture_ready;

  always_ff @(posedge clk) begin
    capture <= ram_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_d | (capture_valid & ~capture_ready);
    end
  end

  lib_relay_station #(
    .WIDTH (32)
  ) u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (capture_valid),
    .in_ready  (capture_ready),
    .in_data   (capture),
    .out_valid (snap_valid),
    .out_ready (snap_ready),
    .out_data  (snap_data)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && write_first && !room))
    else $error("snapshot FIFO full, snapshot lost");
  assert property (@(posedge clk) disable iff (!rst_n) !(read_d && capture_valid && !capture_ready))
    else $error("snapshot capture register overrun");

endmodule
