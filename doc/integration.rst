=================
Integration notes
=================

``aoa_top`` is a hard block that takes four antennas' channelized samples from the
channelizer, descriptors from the demodulator and an APB bus, and returns one 64-bit result
per packet with its bearing and arrival time. It holds four placements of the hardened
partition ``aoa_part`` (``u_part0`` to ``u_part3``) along its south edge and the top's own
logic and RAMs in a band along its north edge. These notes give what the chip has to
provide and keep, and what it gets. Port and register behaviour is in the interface
specification, and the offsets of the clock tree in the hand-off document "Skew schedule:
hand-off".

Every figure below that comes from a layout is in a generated table, written by
``make doc-tables`` from the layouts that the table names. The tables are rewritten from the
released layouts when those are built.


Hand-off views
==============

``make views`` writes the views of each level into ``build/views/aoa_top/`` and
``build/views/aoa_part/``. They are written from the level's final layout, and each is
read back before the folder's manifest lists it with its checksum.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``LEVEL.gds``
     - the layout. The top's GDS has the four partitions merged in.
   * - ``LEVEL.lef``
     - the abstract: size, pins, the supply straps as pins, and every layer in use closed
       over the whole block
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, one per corner, each written in a session of its own with only that
       corner's libraries loaded, from the functional constraints without their driving
       cell and with the extracted wires of that corner. They carry the clock tree's
       insertion delay and the offsets.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the netlist without and with supply pins, with the scan chains stitched. Cells
       without a signal pin, such as fill, are left out.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner, the maximum extraction at slow and the minimum at fast,
       as sign-off extracts them
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - stand-alone constraints of each mode, one file per corner. They need no helper
       script, and each port delay is written as a number from the clock's edge at its
       port (below).
   * - ``MANIFEST``
     - the checksums of the views and the commit they were written at

The corners are those of the kit's libraries.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Corner
     - Supply
     - Temperature
     - Use
   * - slow
     - 1.08 V
     - 125 C
     - setup, the clock period
   * - typical
     - 1.2 V
     - 25 C
     - power, IR drop
   * - fast
     - 1.32 V
     - -40 C (SRAMs -55 C)
     - hold

The SRAMs' fast view is characterized at -55 C and the cells' at -40 C, and both are used
together at the fast corner. The constraint files of the repository
(``constraints/aoa_top_func.sdc`` and ``_shift.sdc``, and the same for ``aoa_part``) are the
sources of the stand-alone files. They use the sign-off helper for their port delays and
are not meant for the chip.

Inside ``make views`` each view is read back as integration reads it: the LEF and
Liberty by the timer, the GDS by KLayout, and the netlist with each corner's SPEF linked
together. ``make views-broken`` shows each read-back failing on a broken copy of a good
view. ``make views-ports`` times each level's Liberty cell with its stand-alone SDC and
compares every port's worst slack with that of the level's last whole sign-off run on the
same layout. The top's timing view must reproduce the top's sign-off port slacks within
0.035 ns, and the partition's within 0.090 ns, at every corner. The reset inputs are left out,
since their bound is a ``set_max_delay -ignore_clock_latency`` that a timing model cannot
carry.

Each of the top's inputs may differ by the delay of its own pin wire on top of the
0.035 ns. This is the wire from the pin to the first cells, which the timing view carries
twice:

- as one capacitance on the pin, which the driving cell outside charges without the
  shielding of the wire's resistance, and
- inside the arc, which starts from an ideal ramp at the pin.

The view is therefore late on a long pin wire, pessimistic in setup and optimistic in
hold. Any Liberty view of an input does this, so integration sees the same when it drives
such a pin. The allowance is measured on the layout at each corner as the delay from the
pin to the wire's latest load for a step at the pin, so it follows the port paths of each
release. On the 1.0 layouts (``make views-ports`` at commit e4633ab) the longest pin wire
is that of ``scan_in[38]``, whose first buffer is placed 838 um from the pin. Its wire
takes 0.050 ns at the slow corner, and the view is 0.040 ns from sign-off there. Over the 25 to 27 inputs whose pin
wire is longer than 5 ps, the view differs by 0.05 to 0.80 of that delay at the three
corners. Partition 3's view, which that path passes through, is read by the top's
sign-off too and adds nothing, so the partition's margin does not enter the top's.
On the 1.1 layouts (``make views-ports`` at commit 25f0b2f) the longest pin wire is that
of ``scan_in[37]``, which widens its allowance to 0.060 ns at slow, and every input of
the top lies within -0.010 and +0.017 ns of sign-off at slow.

On the 1.4 layouts (``make views-ports`` on the layouts of 6e75597 against the sign-off
reports of their record run) every port of the partition's views is within its bound, and
the top's views miss it on one input, ``desc_valid``, on the hold side alone. There the
view's hold slack is below sign-off's by 0.267 ns at the slow corner, 0.154 ns at the
typical one and 0.101 ns at the fast one. The view is pessimistic, so integration that
meets it also meets sign-off's timing. The 1.3 layouts missed on the same port, where
placement had left its input buffer 708 um from the pin (runs/2026-12-24-power-recovery.rst,
"desc_valid in the top's view"). In 1.4 that buffer stands 60 um from the pin, so the pin
wire is not the cause here, and the cause has not been found. The longest pin wire of the
top is now that of ``scan_in[33]`` (1,419 um, its first buffer 672 um from the pin), which
widens its allowance to 0.088 ns at slow.

The views' timing models are written with the router's joint-input term off. That term
speeds up a gate whose inputs carry one signal, on its early side, and sign-off has no
such term. With it on, the slow view put ``desc_valid``'s hold 0.036 ns under sign-off
(runs/2026-12-24-release-1.1.rst). The partition's views that the flow writes for the
top's own timing keep the term, which makes them slightly pessimistic for hold.


Pins
====

All pins are on the die edge. The sample pins of antenna N lie on the south edge below
``u_partN``, the descriptor port on the west edge, and every other pin on the north edge:
the clocks, resets and scan pins at its middle, APB beside the manifold RAM and the result
port at its east end.

.. include:: generated/pins_aoa_top.rst

The partition's own pins matter only where ``aoa_part`` is used on its own. Its samples
enter on its south edge, in its west column, and all other pins leave on its north edge, in
its east column.

.. include:: generated/pins_aoa_part.rst

Port budgets
------------

Every port goes to or comes from a register inside the block, the samples straight to the
capture registers of the ``port`` offset group. The budgets are external delays, counted
from the mean arrival of the port's clock at the block's own registers.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Ports
     - Budget
     - Notes
   * - ``smpN_*``
     - 5.1 ns max, 1.0 ns min
     - The channelizer drives them from its rounding adder without an output register.
       Its clock-to-output, the adder and the wire must fit in that window.
   * - ``desc_*``
     - 3.52 ns (45%)
     - valid/ready, with ``desc_chunk``
   * - ``res_*``
     - 3.91 ns (50%)
     - valid/ready
   * - ``apb_*``
     - 8.0 ns (40%)
     - against ``apb_pclk``
   * - ``tbase_sync``
     - 12.5 ns (40%)
     - against ``tbase_clk``, rising edges at least 500 ns apart
   * - ``scan_*``
     - 16 ns of 40 ns in shift
     - against the chain's clock, ``scan_in[58]`` on ``apb_pclk`` and ``scan_in[59]`` on
       ``tbase_clk``

The stand-alone SDC turns each budget into a delay from the clock's edge at the port, by
adding the registers' arrival to an input's budget and taking it from an output's. The
chip therefore times the block from its pin with the arrivals of the clock table below.

The block relies on the channelizer's cadence. Each sample port carries the channels 0 to
63 in turn with exactly one valid sample on every second core cycle, and all four antennas
present a sample on the same cycle. Nothing checks this.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Frequency
     - What the chip provides
   * - ``core_clk``
     - 128 MHz
     - the clock from the chip's clock pad, which also times the channelizer's sample
       outputs and the demodulator's descriptor port
   * - ``apb_pclk``
     - 50 MHz
     - the APB bus clock, asynchronous to the core
   * - ``tbase_clk``
     - 32 MHz
     - the GPS-disciplined TCXO, asynchronous to the core

The block generates no clocks and needs no phase relation between the three. In scan
shift every clock runs at 25 MHz.

``core_clk`` reaches the partitions' clock pins through a trunk in the top's band, and each
partition has a tree of its own. The trunk delays each partition's pin so that the
partition's registers arrive at the mean of the top's own registers, and ``core_clk`` is
one domain over both levels. The arrivals below are counted from each level's own clock
pin, at every register outside the offset groups, and the row "both levels" counts the
partitions' registers through the trunk. The top's mean is the reference of the port
budgets, so it is the clock pin latency that the chip's tree must allow for at the block's
pin.

.. include:: generated/clocks.rst

The limits are 0.6 ns of skew per domain over both levels, 2.7 ns of insertion delay in a
partition and 5.1 ns through the hierarchy, and 2.4 ns of trunk.

The core tree is not balanced to zero. Three groups of clock pins are offset on purpose
(``sram`` -0.25 ns, ``loop`` +0.2 ns, ``port`` +0.2 ns), each within +/-0.15 ns at the slow
and the fast corner, and the ``port`` group is also held there against the top's mean. The offsets stay inside the block, and the timing views include them.
The chip sees only the ``port`` group, through the setup and hold of the sample ports,
which the 1.0 ns and 5.1 ns budgets already allow for. The realized offsets are in the
hand-off document "Skew schedule: hand-off".


Crossings and constraint limits
===============================

The three clocks meet inside the top's band, at the time-base count and at two four-phase
handshakes (the time-base capture and the APB registers). Each crossing passes a two-flop
synchronizer and is bounded by a ``set_max_delay -ignore_clock_latency`` with its hold
check removed. The stand-alone SDC carries the same bounds with every register written
out, but without comments, so the reasons stand here. The specification, section "Clocks,
resets and crossings", derives each bound.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - From, to
     - Bound
     - Reason
   * - ``u_time_base.gray*`` to ``u_timestamp.g_gray_sync*`` first stages
     - 2.5 ns
     - With the skew of both clocks the bits of one count arrive within half a core
       period of each other, so the core never samples two steps at once.
   * - ``u_time_base.hold_value*`` to ``u_time_base.capture_value*``
     - 14.0 ns
     - The held capture is taken two core cycles after the request can first reach the
       synchronizer, 15.6 ns after launch at the earliest.
   * - ``u_apb_regs.access_*`` to ``core_clk``
     - 14.0 ns
     - The held address, direction and write data are used 15.6 ns after launch at the
       earliest, for the same reason.
   * - the rest of ``tbase_clk`` to ``core_clk`` (the capture request)
     - 31.25 ns
     - A request carries no data, and its delay only adds latency.
   * - the rest of ``apb_pclk`` to ``core_clk`` (the access request)
     - 20.0 ns
     - A request, as above.
   * - ``core_clk`` to ``tbase_clk`` (the capture acknowledge)
     - 7.8125 ns
     - An acknowledge carries no data either.
   * - ``core_clk`` to ``apb_pclk`` (the access acknowledge and ``core_rdata``)
     - 7.8125 ns
     - The read data is taken 40 ns after launch at the earliest, far beyond the bound.
   * - ``core_rst_n``, ``apb_presetn``, ``tbase_rst_n``
     - 7.8125 ns
     - They reach only synchronizers, and the bound keeps their wires short.

In shift every crossing is bounded by one shift period (40 ns), since no handshake runs.
The register bounds match cells of the block's netlist. Timed from the Liberty view the
crossings lie inside the model, so the timer warns that those cells are not found and the
bounds do not apply there. A chip-level change inside the block must keep them, and must
not time these paths as synchronous ones.

The constraints also hold every data net to 0.75 ns of slew (``set_max_transition``)
and every net to a fanout of 8, at both levels and in both modes. The stand-alone SDC
carries both limits.


Resets
======

Each reset is active low, may be asserted at any time without a clock and may be released
in any order. It clears its own domain at once and is released there through a
synchronizer. Other domains see it only through synchronizers on their own clocks, so no
register is cleared at an arbitrary phase of another domain's clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Minimum low
     - What it does alone
   * - ``core_rst_n``
     - 80 ns
     - Clears the whole data path, the partitions and the registers. Packets in flight and
       queued results are lost, and the chunk numbering restarts. The time-base counter
       runs on, and APB accesses end with PSLVERR while the APB side sees the reset.
   * - ``apb_presetn``
     - 80 ns
     - Clears the APB side of the register handshake, and the core side returns to idle
       when it sees the request withdrawn. An access in flight is abandoned, the registers
       keep their values and the core goes on working.
   * - ``tbase_rst_n``
     - 125 ns
     - Clears the time-base counter, on ``tbase_clk`` edges, and its capture. The core
       goes on, takes a new anchor at the first chunk after the reset and flags the time
       stamps that cross it.

The minimum is four periods of the slowest clock that must see the reset (``apb_pclk`` for
the core and APB resets, ``tbase_clk`` for the time base), and all three together need
125 ns. The interface specification, section "Resets", gives the effects cycle by cycle.
The manifold RAM is cleared by no reset and holds no defined values at power-up, so
software must load it before the first results are used. ``scan_mode`` must be 0 in
functional operation, because it holds the internal resets off.


Chunk numbering and desc_chunk
==============================

The block numbers time in chunks of 1024 core cycles (8 us, one chip of a 125 kHz
channel). Chunk 0 starts at the first channel-0 sample after the core reset ends, and the
number counts up modulo 2^20 from there. ``desc_chunk[19:0]`` shows the current chunk
number (registered, 0 until the first chunk has started). The demodulator must number
chunks from this output and never from its own reset, because the two resets need not end
in the same pass of the channels.

A descriptor's start chunk is the chunk in which the packet's first symbol begins, and its
symbol count covers the whole packet from there. The block tracks the packet from the
first symbol boundary at least two chunks after the chunk in which it takes the
descriptor, so a descriptor sent soon after the preamble is detected loses only the symbols
already past. A packet whose last symbol begins earlier gets a late result and is counted
in ERRORS.

``desc_ready`` is low before the first chunk, while CTRL.enable is 0, and while no slot,
covariance entry or result place is free. The demodulator must hold the descriptor until
it is taken.

Time stamps stay correct for packets reported less than 2^19 chunks (4.19 s) after their
start chunk. For the first 2^w chunks after a core reset (0.52 s at the reset window
w = 16) stamps use the nominal 256 ticks per chunk, and STATUS[1] shows when the measured
ratio is in use.


Supply and power grid
=====================

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are TopMetal2 straps
that run east to west over the whole die, fed at both ends. The chip's grid meets them only
at the die's west and east edges: the chip's ring on those sides must join every strap
that ends there, at both ends, on TopMetal2. The chip must route no wire of its own over
the block on TopMetal2 or any layer below it, since the block's abstract closes every layer
that the block uses.

Each partition takes its supply from the top's TopMetal2 straps through its own TopMetal1
straps, which are the partition's supply pins. Where ``aoa_part`` is used on its own, its
host must cross those TopMetal1 straps with TopMetal2 straps of its own.

.. include:: generated/supply_pins.rst

The static IR-drop limit is 3% of the supply per rail, from the joints at the die edge to
every cell. The drops of the two levels add, so the limit is shared as 1% inside each
partition (12 mV) and 2% in the top's grid from its straps' ends to the partitions' pins
(24 mV). The drop in the chip's own ring and pads comes on top of these 3% and is the
chip's to budget.


Power
=====

The sign-off command measures power on the functional workload alone (120 packets in
flight, sign-off's typical corner, activity of the RTL workload run) and the static drop
with ideal supplies on every supply pin shape. In scan shift every clock gate is forced
open and every flop toggles, so a gated block draws more in test, relative to its clock,
than in operation. ``make shift-power`` estimates that case from the activity of the scan
shift simulation through the final netlists (128 shift cycles at 25 MHz), with the
router's power report at the typical corner, and runs the router's static grid analysis at
that power. Its sources are the level's real feeds: the ends of the top's TopMetal2 straps
at the west and east edges, and a partition's TopMetal1 pins.

.. list-table:: Release 1.3 layouts (a4a96c0)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Workload, sign-off
     - Drop, sign-off
     - Shift, estimate
     - Drop in shift
   * - ``aoa_part``
     - 46.19 mW
     - 0.093%
     - 19.60 mW
     - 0.179% (limit 1%)
   * - ``aoa_top``, partitions included
     - 224.92 mW
     - 0.082%
     - 117.73 mW
     - 0.459% (limit 2%)

Shift at 25 MHz draws about half the workload's power at 128 MHz, so test sets no new
supply or drop limit for the chip. The two drops are not taken from the same sources: fed
only at the strap ends, the workload's power would give about twice the shift drop at the
top, an estimate that scales the shift figure by power and was not run. Both levels stay
within their shares by that estimate too. A tester that shifts faster than 25 MHz raises the
shift figures in proportion. The shift estimate was not made again on the 1.4 layouts,
whose workload power at sign-off is 46.31 mW per partition and 226.27 mW at the top, with
0.085% and 0.091% of drop.


Metal density and fill
======================

The block carries no metal fill, and its density is checked at chip level once the chip's
fill is in. The sign-off of each level runs the kit's main DRC rules, and the extra rules
run once a release on each level's final GDS. Neither runs the density rules. The kit's density deck, run on each level's final 1.1 GDS on its own, gives
the densities below over the level's outline. No layer is above its maximum, and the chip's
fill must bring every layer listed with a minimum up to it, in every window that the deck
checks. The block keeps no fill exclusion of its own. Fill over the partitions and the
SRAMs follows the kit's rules for fill over macros.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layer
     - ``aoa_part``
     - ``aoa_top``, partitions included
     - Kit's limits
   * - Activ
     - 34.6%
     - 33.7%
     - 35 to 55% over the chip, 25 to 65% in any 800 um window
   * - GatPoly
     - over 15%, no marker
     - over 15%, no marker
     - at least 15%
   * - Metal1
     - 29.6%
     - 29.2%
     - 35 to 60%
   * - Metal2
     - 14.2%
     - 13.9%
     - 35 to 60%, at least 25% in any 800 um window
   * - Metal3
     - 17.2%
     - 17.5%
     - as Metal2
   * - Metal4
     - 14.3%
     - 14.2%
     - as Metal2
   * - Metal5
     - 7.1%
     - 9.9%
     - as Metal2
   * - TopMetal1
     - 5.7%
     - 6.9%
     - 25 to 70%
   * - TopMetal2
     - 0.0%
     - 20.5%
     - 25 to 70%

The figures come from the kit's density deck run by KLayout on the final GDS of commit
6d6b6c6 (runs/2026-12-23-drc.rst). The deck reads the density of a layer only where it
misses a limit, so GatPoly, which meets its minimum, has no figure. Metal2 to Metal5 are
also under 25% in 6 of the partition's 800 um windows and in 53 to 55 of the top's, which
the same fill brings up.


Scan
====

Scan is full scan, with chains per clock domain, so no chain crosses clocks. Each
partition has 11 chains, which pass through the top unchanged on ``scan_in[11N+10:11N]``
and ``scan_out[11N+10:11N]``. The top's own flops are on 14 core chains, one APB chain and
one time-base chain. ``scan_en`` and ``scan_mode`` are common to all chains.

In the ``shift`` mode ``scan_en`` = ``scan_mode`` = 1, every clock runs at 25 MHz (40 ns),
the clock gates are forced open and the internal resets are held off. The tester drives
and strobes the chains at 40% of the shift period. A chain's clock is the one that its
``scan_in`` bit is timed against, so the APB and time-base chains shift on ``apb_pclk`` and
``tbase_clk``.

.. include:: generated/scan_chains.rst

The chain check (``checks/scan_chains.tcl``) traces every chain of a layout from its
``scan_out`` bit back to its ``scan_in`` bit. It holds the chains to the placement's scan
settings: the set of chain bits, each chain's clock, its length from an even cut of that
clock's flops, at most 700 flops, the late registers first, no synchronizer first stage at
the end and every flop on exactly one chain. At the top each partition bit must pass
through its own partition pin and hold no flop of the top, and the partition's chains
themselves are checked in the partition's layout. CI runs the check on both placed levels
(``make check-floorplan``), and ``make scan-broken`` shows it failing on broken copies of
them. It follows inverter pairs in the scan enable tree, which timing repair can insert,
and the notes below the table count the inverters on every path from ``scan_en``. The scan
shift simulation runs on the placed netlist with its stitched chains, not on the routed
one.


Spare cells
===========

Both levels carry spare cells for metal-only fixes. They stand in clusters of 18 cells on a
grid over the level's standard-cell area, and every register of the level has a full
cluster within 150 um. A cluster holds one each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and ``sg13g2_buf_2``, two ``sg13g2_and2_1``, two
``sg13g2_antennanp`` diodes and one ``sg13g2_sdfrbp_1`` flop, with three ``sg13g2_tielo``
and one ``sg13g2_tiehi`` for their inputs.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Level
     - Clusters
     - Pitch
     - Spare cells
     - Nearest cluster, worst
   * - ``aoa_part``, each of four
     - 42
     - 216 x 172 um
     - 756 (9,068 um2)
     - 141.0 um
   * - ``aoa_top``, its own band
     - 65
     - 179 x 214 um
     - 1,170 (14,034 um2)
     - 140.8 um

The figures are those of release 1.1 (``make signoff``, placement log and layout check).
The specification's section "Spare cells" derives the grid and the mix.

Cells and nets of a cluster are named ``spare_COLUMN_ROW_*``. A gate's inputs are on the
cluster's tie nets (``spare_COLUMN_ROW_low_N`` and ``_high_N``), and its output is open. The
flops are clocked from a leaf of ``core_clk``, their ``SCE`` is on the scan enable tree, and
they are members of the core chains, with ``D`` tied low and ``RESET_B`` tied high. The
diodes' pin is open.

A metal-only fix takes the nearest full cluster to the logic that it changes:

- A gate input is cut from its tie net and wired to its new source, and the output is wired
  to its loads. A buffer drives a long new wire.
- A spare flop already has its clock and its place in the chain. Its ``D`` is cut from the
  tie net, and ``RESET_B`` goes to the domain's reset where the register needs one. The
  chain order and lengths stay as delivered.
- A diode is wired to a rerouted net that breaks an antenna rule.
- A used cell keeps its name. The fix lists its used cells (``spares.txt`` of the ECO),
  and the layout check holds those to be untied and every other spare to be tied.

Such a fix changes only metal and via layers. ``make fingerprint`` writes each level's
placed cells and a digest of its base layers (every layer of the kit but the metal and via
stack) from the final layouts into ``signoff/fingerprint/``. The files of a release are
committed with it, and a fix must leave the base digest unchanged.


Release 1.2
===========

Release 1.2 changes one rule of the ERRORS register (a write clears each count on its own
data bit, in the interface specification's register table) as a metal-only ECO of the
1.1 top. Five spare cells of three clusters near ``u_apb_regs`` carry it, and 16 nets
were rerouted, all in ``u_apb_regs`` and those clusters (runs/2026-12-24-errors-eco.rst).

- Masks. Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 differ from 1.1's,
  each in at most four 200 um tiles. Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and
  every base layer are 1.1's, and the partition is 1.1's to the byte.
- Clock table. Every clock pin's arrival is 1.1's within 1 ps at slow and fast (0.71 ps
  and 0.25 ps at worst), and the clock wires are 1.1's, so a chip tree balanced to 1.1's
  clock table needs no change.
- Views. The top's hand-off views come from the ECO's database
  (``make errors-clear-views``, into ``build/eco/errors_clear/views/``), beside the
  partition's 1.1 views. Pins, ports and outline are 1.1's.
- Spares. After the ECO the worst register of the top is 224.1 um from a cluster with no
  cell taken (140.8 um from a cluster as placed). Clusters ``spare_19_2`` and
  ``spare_19_3`` are left with one AND2 and no NAND2, and ``spare_20_2`` without its
  buffer.


What integration must keep
==========================

- The clock pin latency. The chip times the block from its pins with the arrivals of the
  clock table, and balances its own tree to those, because every port budget counts from
  them. The block's trees, their buffers and the ``skew_*`` cells must stay as delivered.
  Rebuilding or re-balancing them removes the skew schedule, and the block's own SRAM,
  loop and sample paths then fail.
- The offsets. They are built into the layout and judged on it, and an ECO inside the
  block must not resize or remove a ``skew_*`` cell nor add cells on a leaf net of an
  offset group without measuring the offsets again.
- The reset pins. Each reset reaches only synchronizers, and the chip drives each one
  low for at least its minimum. The three resets may come from separate sources.
- The scan pins. ``scan_mode`` and ``scan_en`` are tied low in functional operation, and
  the chains' order and lengths are those of the table above.
- The supply straps. Every TopMetal2 strap is joined at both ends, and nothing of the chip
  is routed over the block.


Open items
==========

The project's overview keeps the list of open items, with their figures. Those that reach
integration are these.

- Both levels are signed off at the release bars, the top as 1.1 and as 1.2. The kit's
  extra DRC rules run once a release outside sign-off and pass on both levels' 1.1 GDS
  and on the 1.2 top's GDS. Density is left to the chip's fill (section "Metal density
  and fill").
- Antenna faults on wires into a partition's pins are not judged by sign-off, which takes
  the partition as a black box. A stricter run of the kit's antenna deck, which gives no
  credit to a diode that only a higher metal joins, found no marker on the top's 1.1 GDS
  with the partitions merged in, and 186 markers on a copy without its diodes
  (runs/2026-12-23-drc.rst).
- The top keeps +0.055 ns of hold at the fast corner and +0.612 ns of setup at the slow
  one in sign-off, and +0.051 ns of hold in flat timing.
- The offsets are judged on the flow's extraction by the layout check alone, since the
  sign-off command does not judge the schedule. The worst error is 0.142 ns of the
  0.15 ns window (the top's loop group at the fast corner).
- The partition's timing views that the flow writes for the top's own timing keep the
  router's joint-input term, which makes them slightly pessimistic for hold. The hand-off
  views are written without it.
