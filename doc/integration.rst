=================
Integration notes
=================

``aoa_top`` is a hard block of about 3.9 x 2.0 mm (first estimate) that takes four
antennas' channelized samples from the channelizer, descriptors from the demodulator, and
an APB bus, and returns one 64-bit result per packet with its bearing and arrival time.
These notes cover what the chip has to provide and what it gets back. Port and register
details are in the interface specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Frequency
     - What the chip provides
   * - ``core_clk``
     - 128 MHz
     - the clock from the chip's clock pad, the same clock that times the channelizer's
       sample outputs and the demodulator's descriptor port
   * - ``apb_pclk``
     - 50 MHz
     - the APB bus clock, asynchronous to the core
   * - ``tbase_clk``
     - 32 MHz
     - the GPS-disciplined TCXO, asynchronous to the core

All three clock pins are at the middle of the north edge. The block generates no clocks
and needs no phase relation between the three. In scan shift every clock runs at 25 MHz.

The block's ``core_clk`` tree has up to 5.1 ns of insertion delay from the pin (at most
2.4 ns to each partition's pin and 2.7 ns inside a partition). The chip's tree must
treat the pin as one sink with that latency, which the block's timing views carry.


Resets
======

Each reset is active low, may be asserted at any time without a clock, and may be
released in any order. The block synchronizes every release itself.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum low time
     - Used for
   * - ``core_rst_n``
     - 80 ns
     - the whole data path, the partitions and the registers
   * - ``apb_presetn``
     - 80 ns
     - the APB side only, normally the bus reset
   * - ``tbase_rst_n``
     - 125 ns
     - the time-base counter and its capture

All three together need 125 ns. A reset of one domain leaves the others working. The
register values survive an APB reset, and the core goes on through a time-base reset,
flagging the time stamps that cross it. The manifold RAM is not cleared by any reset and
holds no defined values at power-up, so software must load it before the first results
are used. ``scan_mode`` must be 0 in functional operation, because it holds the internal
resets off.


Chunk numbering and desc_chunk
==============================

The block numbers time in chunks of 1024 core cycles (8 us, one chip of a 125 kHz
channel). Chunk 0 starts at the first channel-0 sample after the core reset ends, and the
number counts up modulo 2^20 from there. ``desc_chunk[19:0]`` shows the current chunk
number at every cycle (registered, 0 until the first chunk has started). The demodulator
must number chunks from this output and never from its own reset, because the two resets
need not end in the same pass of the channels.

A descriptor's start chunk is the chunk in which the packet's first symbol begins, and its
symbol count covers the whole packet from there. The block tracks the packet from the
first symbol boundary that is at least two chunks after the chunk in which it takes the
descriptor. Earlier symbols are skipped, so a descriptor sent soon after the preamble is
detected loses only the symbols already past. If the packet's last symbol begins less
than two chunks after the chunk in which the descriptor is taken, the block answers with a
late result and counts it in ERRORS.

``desc_ready`` is low before the first chunk, while CTRL.enable is 0, and while no slot,
covariance entry or result place is free. The demodulator must hold the descriptor until
it is taken.

Time stamps stay correct for packets reported less than 2^19 chunks (4.19 s) after their
start chunk, which covers SF12 packets of up to 127 symbols. For the first 2^w chunks after
a core reset (0.52 s at the reset window w = 16) stamps use the nominal 256 ticks per
chunk, and STATUS[1] shows when the measured ratio is in use.


Sample ports
============

Each antenna N drives ``smpN_valid``, ``smpN_chan[5:0]``, ``smpN_i[11:0]`` and
``smpN_q[11:0]``. The pins are on the south edge below partition ``u_partN``, in a west
column of about 150 um of that partition.

The channelizer drives these ports straight from its rounding adder, without an output
register, to save detection latency. The block therefore allows an input delay of 5.1 ns
at most (65% of the period) and 1.0 ns at least, measured from the ``core_clk`` edge at
the block's clock pin. The chip must keep the channelizer's clock-to-output, its adder and
the wire to the pins within that window. The block registers the samples at once, with
their capture registers clocked 0.2 ns late, which leaves 2.7 ns inside the block and
pays the hold from the 1.0 ns minimum.

The block relies on the channelizer's cadence. Each port carries the channels 0 to 63 in
turn with exactly one valid sample on every second core cycle, and all four antennas
present their samples on the same cycle.


Other ports
===========

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 46

   * - Ports
     - Side
     - External delay
     - Notes
   * - ``desc_*``
     - west
     - 3.52 ns (45%)
     - valid/ready, 64-bit descriptor, and ``desc_chunk``
   * - ``res_*``
     - north, east end
     - 3.91 ns (50%)
     - valid/ready, 64-bit result
   * - ``apb_*``
     - north, beside the manifold RAM
     - 8.0 ns (40%)
     - APB with wait states and PSLVERR
   * - ``tbase_sync``
     - north
     - 12.5 ns (40%)
     - rising edge captures the time-base count, edges at least 500 ns apart
   * - ``scan_*``
     - north, middle
     - shift only
     - 60 chains, 44 through the partitions (11 each), 14 in the top's core, one APB and
       one time-base chain

Every port other than the samples is registered inside the block.


Skew schedule
=============

The block's core tree is not balanced to zero. Three groups are offset on purpose, and
the routed layouts must meet each offset within +/-150 ps at the slow and the fast corner.
The offsets stay inside the block, and the block's timing views include them. The chip
sees only the ``port`` group, through the setup and hold of the sample ports.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 20 20

   * - Group
     - Members
     - Intended offset
     - Slow corner, routed
     - Fast corner, routed
   * - ``sram``
     - clock pins of all 16 SRAMs
     - -0.25 ns
     - -0.365 to -0.283 ns
     - -0.148 to -0.111 ns
   * - ``loop``
     - power-iteration stage registers whose next stage has slack
     - +0.2 ns
     - +0.209 to +0.316 ns
     - +0.079 to +0.135 ns
   * - ``port``
     - sample capture registers in the partitions
     - +0.2 ns
     - +0.230 to +0.307 ns
     - +0.086 to +0.127 ns

The routed figures are from the layout check on the layouts of commit 7c3c012, the
worst of both levels. The hand-off document "Skew schedule: hand-off" gives the members, how
the offsets are built and what integration must keep.

The reasons and the derivation of the 0.25 ns limit are in the specification.


IR drop
=======

The static IR-drop limit is 3% of the supply per rail, shared as 1.0% inside each
partition and 2.0% in the top's grid, because the two drops add. The top's TopMetal2
straps run over the whole die and are fed at both ends, east and west, where the chip's
ring meets them. The chip must join every strap to the ring at both ends. The block's 3%
is counted from those joints, and the drop in the chip's own ring and pads comes on top.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Content
   * - GDS
     - ``aoa_top`` with the four partitions merged in, and ``aoa_part`` alone
   * - LEF
     - abstracts of ``aoa_top`` and ``aoa_part``, with pins, blockages and the supply
       pins (TopMetal2 straps at the top, TopMetal1 in the partition)
   * - Liberty
     - timing views of ``aoa_top`` and ``aoa_part`` at the slow and the fast corner, one
       per corner, written from the routed layout and an SDC without driving cells
   * - Netlist
     - routed Verilog of both levels, with the scan chains stitched
   * - SPEF
     - parasitics of both levels at the slow and the fast corner
   * - SDC
     - ``constraints/aoa_top_func.sdc``, ``constraints/aoa_top_shift.sdc``,
       ``constraints/aoa_part_func.sdc`` and ``constraints/aoa_part_shift.sdc``

The Makefile builds all of them from the routed databases. Until the block is signed off,
they come from the best routed database, and the README says so.
