Integration notes
=================

Mulanje-TDI (level ``tdi``) is handed to the chip as one hard block on
sky130hd. It sits between the equalizer, the shared cell memory and the
demapper, and it takes only the root clock from the chip. The outline was
frozen with the RTL at commit b10ff87: a die of 2,849.70 by 2,042.72 um
with the core from (10.12, 10.88) to (2,839.58, 2,031.84) um. The reasons
behind the figures below are given in the Design plan.

On release 1.3's closing run (runs/closure_a86b79c.rst)
``signoff run signoff/tdi.toml --release`` ended in SIGNOFF PASS (31 groups
passed, the record's 17 figures matched, nothing pending), and ``make
signoff`` from a fresh clone rebuilt the layout and passed every step
(runs/clean_rebuild_a86b79c.rst). It mends two defects of release 1.2.1:
virtual FEC blocks behind the data FEC blocks, and a reset that sync
pulses can stretch past the demapper port and the clk_dm registers.
The figures below are those of release 1.3's closing run unless a release
is named. The figures of the layout that you receive are in
``build/views/tables.rst``, which ``make tables`` writes from the same
database as the views, so read them there.

Hand-off views
--------------

``make views`` writes every view from the final routed database into
``build/views/handoff/``, and ``make tables`` writes the two timing tables.
Hand-off views and tables gives the file names, the commands that write
them and the content of each table.

.. list-table::
   :header-rows: 1

   * - View
     - Format
     - Corners or modes
   * - layout
     - GDS
     -
   * - abstract
     - LEF
     -
   * - timing model
     - Liberty
     - ss_100C_1v60 and ff_n40C_1v95, func mode
   * - netlist
     - Verilog, with the scan chains stitched
     -
   * - parasitics
     - SPEF
     - maximum RC for ss, minimum RC for ff
   * - constraints
     - SDC
     - func and shift
   * - timing tables
     - reStructuredText
     - worst setup and hold slack per clock pair at ss and ff in both
       modes, with every exception and its reason, and insertion delay
       and skew per clock at both corners against the cap

Note these points when you use the views.

- The Liberty model has only the clk_core pin as a clock, because clk_eq
  and clk_dm are made inside the block. The in_* and dm_* arcs refer to
  clk_core edges, while the block transfers on those pins only at the
  clk_eq and clk_dm edges. At the top you must give the cell input paths
  two core cycles and the demapper paths four, with a multicycle path
  whose hold check stays at the launching edge (a setup multiplier of 2
  with a hold multiplier of 1, and 4 with 3). You can also time these two
  interfaces flat, from the netlist, the SPEF and the func SDC, which
  defines both divided clocks.
- The SDC that is handed over has every budget as a number counted from
  a named register clock pin inside the block. Read it with the netlist
  linked.
- ``make views-check`` must pass on the views that you receive. What the
  models leave out, and how the views are checked, is described in Hand-off
  views and tables.

Clocks and sync
---------------

The chip distributes only clk_core (80 MHz). The block makes clk_eq
(40 MHz) and clk_dm (20 MHz) with two clock gates fed from the root of
its own clk_core tree.

clk_core is the block's only clock pin, on met2 at the centre of the south
edge. The insertion delay must be at most 3.0 ns for every clock at every
flop and SRAM clock pin, counted from the clk_core pin. The neighbours are
built to the same figure, so the top adds no balancing. Your clock tree
must deliver clk_core to this pin at the same arrival as to the
neighbours' clock pins. The skew within each clock is held to 0.6 ns,
and each divided clock stays within 0.4 ns of clk_core at the registers
where the two exchange data.

The figures are those of release 1.3's closing run (runs/closure_a86b79c.rst),
extracted with the kit's rules at each corner and read back by
scripts/clock_report.tcl, which takes each register, latch and SRAM clock
pin at the edge that opens it: the rising edge at flip-flops and SRAMs,
the falling edge at the lockup latches (sky130_fd_sc_hd__dlxtn, open
while GATE_N is low). The ECO stage put a clock delay buffer and a
clkbuf_4 in place of the clkbuf_16 leaves of the clocking unit, which the
tree builder had placed near the root, and gave the one lockup latch that
opened too early a clkbuf_1 of its own, so that every clk_core sink opens
at 2.202 ns or later; release 1.2 read 2.317 to 2.810 ns and 0.493 ns over
rising edges. Sign-off's recorded clock_skew_ns, with the 5% early
derate, is 0.549 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at ss_100C_1v60 (ns)
     - Insertion at ff_n40C_1v95 (ns)
     - Skew at ss (ns)
   * - clk_core
     - 2.202 to 2.769
     - 0.818 to 1.019
     - 0.567
   * - clk_eq
     - 2.192 to 2.260
     - 0.833 to 0.843
     - 0.068
   * - clk_dm
     - 2.333 to 2.517
     - 0.844 to 0.916
     - 0.184

At the registers where the clocks exchange data, clk_eq and clk_dm are
within 0.271 ns of clk_core at ss (clk_core to clk_dm) and 0.088 ns at ff,
the worst over the four exchange pairs. The figures of the
delivered layout are in the clock table of ``build/views/tables.rst``.
The timing models also carry the earliest and latest insertion to the
registers as clock tree arcs on clk_core, taken from the views' own SPEF.

sync is a one-cycle pulse on clk_core with a 5.0 ns input budget. When
the block samples sync high at edge *s*, clk_eq rises at edges *s* + 2,
*s* + 4 and so on, and clk_dm at edges *s* + 4, *s* + 8 and so on. The
equalizer and the demapper must derive their own clk_eq and clk_dm edges
from the same pulse at the same edge, because the ports carry no clock.
sync can be given at any time, also in mid-traffic, and a realignment
only lengthens the divided cycle in progress.

Reset
-----

rst_n is active low, synchronous to clk_core, with a 5.0 ns input budget.
It resets all three domains together, and no domain can be reset alone.
These rules apply at the chip.

1. A single edge with rst_n low is enough. The block closes both ports
   itself, and each port is idle from its first divided edge after the
   edge that follows the low sample. The reset is asserted only after
   both ports are idle, at the earliest 9 core cycles after the low
   sample, and it is held for at least 8 core cycles and until each
   divided clock has had an edge in it. Without sync pulses in the way,
   the ports are idle within 8 core cycles and the reset is asserted 9
   cycles after the low sample. Each sync pulse that lengthens a divided
   cycle during the reset sequence moves both later.
2. Once the ports are closed, in_ready and dm_valid are low. A cell on
   dm_data that the demapper has not yet taken is dropped, so the
   demapper must accept a cut FEC block at a reset. No port takes a
   transfer while the logic behind it is in reset.
3. Requests queued before the reset took hold can still leave on
   mem_req_*. Read data that returns while the block is in reset is
   ignored.
4. After rst_n returns high, both ports stay closed until the block
   samples sync high after it has left reset. You must therefore give a
   sync pulse after every reset that the block samples at least 18 core
   cycles after the edge at which rst_n was first sampled low and at least
   2 edges after rst_n is sampled high again, plus 3 core cycles for each
   sync pulse given during the reset sequence. An earlier sync only aligns
   the divided clocks.

The cycle-by-cycle sequence is in the Reset section of the Interface
specification.

Ports and pins
--------------

The budgets below are the time that the chip and the neighbour may take
outside the block in func mode. They count from the mean clock arrival
at the block's port registers, and every minimum delay is 0 ns. The
budgets hold only if the neighbour's registers see the clock at about
the same mean arrival, so compare the block's figure in runs/ with the
neighbour's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Pins
     - Outside the block
   * - cell input
     - west, south end
     - clk_eq
     - 37
     - in_* arrive within 11.0 ns, in_ready leaves 11.0 ns outside
   * - memory port
     - north, centre
     - clk_core
     - 89
     - mem_req_* leave 5.0 ns outside, mem_slot_* and mem_rdata* arrive
       within 6.0 ns
   * - demapper output
     - east, south end
     - clk_dm
     - 37
     - dm_* leave 22.0 ns outside, dm_ready arrives within 22.0 ns
   * - control
     - south, centre
     - clk_core
     - 7
     - rst_n and sync arrive within 5.0 ns, cfg_error leaves 6.25 ns
       outside
   * - test
     - south, centre
     - clk_core
     - 17
     - 20.0 ns each way in shift mode

The equalizer must hold back every cell that it has while in_ready is
low. The stretch is longest in two cases, each measured with one PLP at
the full input rate and dm_ready high (``make hold-back``,
runs/hold_back.rst):

- at a frame start of an in-place PLP with the cell interleaver on, up to
  about 5 *N* core cycles (9,412 measured at *N* = 2,000). At one cell per
  clk_eq cycle that is about 2.5 *N* cells, and at one cell per 11 core
  cycles about 0.45 *N* cells, less what the staging buffer still takes;
- at a marker that changes a PLP's settings, up to about
  5 (*N* x *F* + 512) core cycles for each changed PLP, with *F* that of
  its last TI block (15,758 measured at *N* = 1,000 and *F* = 3), so about
  2.5 (*N* x *F* + 512) cells at one cell per clk_eq cycle and about
  0.45 (*N* x *F* + 512) cells at one per 11 core cycles. For large TI
  blocks this is more than a buffer can take, so stall the source or
  leave a gap in the stream at such markers.

A PLP that has entered CTI is drained only once the clear of the pointer
table that its start began has ended, 483 core cycles after that marker
(Interface specification, Settings changes). A marker that changes such a
PLP before then holds in_ready low for the rest of the clear and the
PLP's checks, up to about 483 + 175 core cycles, even when the PLP holds
no cell.

cfg_error[3:0] holds one bit for each PLP whose last configuration was
refused, and changes only at a frame marker. Every port has the drive of a sky130_fd_sc_hd__buf_4 and a load of 20 fF
in the block's own timing, so a longer wire on the chip side counts
against the budgets above.

Power
-----

The block has one supply domain, VDD and VSS. The SRAM supplies vccd1 and
vssd1 join them inside. The supply pins are the block's met5 straps,
3.2 um wide, with VDD and VSS alternating every 50 um and the first VDD
strap centred 25 um above the block's lower edge. Place the block's
origin on the chip's 100 um grid, and its straps then lie exactly on the
chip's met5 straps. Signals inside the block use met1 to met4, and its
grid uses met4 and met5.

Static drop inside the block must stay within 3% per rail, measured from its
met5 straps at tt_025C_1v80 with each SRAM taken at 5 mW. The drop of the
chip's own grid up to those straps adds to it, so the chip's budget for
the drop at the block's cells is its own share plus these 3%.

The sign-off run of closure_ce4ae8d (release 1.2) gave 80.4 mW at tt on
the testbench's four-PLP workload, 12.8 mW of it in the clock network, with
the SRAMs counted as the specification sets them, and a static drop of
0.0837% on VDD (1.51 mV) and 0.0845% on VSS (1.52 mV), fed over the 68 VDD
and 68 VSS met5 pin shapes. Releases 1.1 and 1.0 gave 112.6 mW and
116.4 mW on the same workload. The 5 mW per SRAM is an assumption of the
specification and not a figure of the macro, so the SRAM share of both
figures is an estimate.

Scan
----

The block has eight chains of muxed flip-flops, from scan_in[7:0] to
scan_out[7:0], stitched by location after the clock tree. In release
1.3 (closure_a86b79c) each chain holds 877 or 878 flops, and 19 lockup
latches (sky130_fd_sc_hd__dlxtn) stand where a chain passes from one clock
branch to another. In shift mode (scan_en high) both clock gates and every
register gate (their test enable) are held open, every register runs on
clk_core at 20 MHz (50 ns), and every SRAM is deselected. scan_en must be low in functional mode, because it opens the
clock gates and deselects the SRAMs. It changes only with the clock
stopped, and neither mode times it.

The chain order of the delivered netlist is in
``build/flow/reports/scan_chains.txt``, and ``make scan-shift`` shifts
patterns through every chain of that netlist.

SRAM timing
-----------

The sky130_sram_2kbyte_1rw1r_32x512_8 macros have only a typical Liberty
view (TT, 1.8 V, 25 C). The block's timing at ss and ff uses it at both
corners with a derate of 10% each way. Every figure that rests on an SRAM
arc is therefore an estimate: the slack of paths into and out of the
macros in the timing tables, the slew at the SRAM input pins, and the
SRAM share of power and drop. The SRAM read data is registered beside
each macro before any logic, and no port reaches an SRAM without a
register between them, so the port figures of the timing models do not
rest on an SRAM arc.

Tolerated SRAM figures
~~~~~~~~~~~~~~~~~~~~~~

The table gives, on the routed database of release 1.2, the macro figures
at which the first path of each kind reaches zero slack
(runs/sram_margin.rst). They are estimates, because the slack itself rests
on the typical view. Compare them with the macro figures that your own
characterization gives at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical view (ns)
     - Tolerated (ns)
     - Worst path
   * - read data, clock to output after the falling edge, at ss
     - 0.422 at the path's load
     - 3.280 (7.78 times)
     - u_staging_1 dout0[30] to its capture register
   * - input setup (address, data in, select, write enable), at ss
     - 0.103
     - 0.863
     - u_staging_3 addr0[1]
   * - input hold, at ff
     - -0.056
     - +0.215
     - u_staging_2 addr0[2]

At ff the read data tolerates any clock-to-output time. The like cells of
the kit are at most 1.95 times slower at ss than at tt (a flip-flop's
clock to output), and at most 2.25 times for a flip-flop's setup, so each
tolerance covers the typical figure scaled by these ratios. The second
port and the write mask are tied off and are not timed. In your own
timing, note that a ``-cell_delay`` derate on the macro moves only its
clock-to-output arcs. Its setup and hold checks follow ``-cell_check``.

Limits of the block
-------------------

The block refuses these configurations with cfg_error, and you should
keep them out of the chip's configuration software.

- An HTI PLP whose *U* + 1 TI-block slots do not fit the store above
  its base, unless it can fall back to the in-place map of *U* slots of
  *N* x *M* cells. Only one PLP at a time may hold the in-place map.
- CTI with 1,254 or 1,448 rows, which need more cells than the store
  holds.

The settings of a PLP, the FEC blocks per TI block *F* among them, hold
for every TI block until a frame marker changes them. A/322 divides the
FEC blocks of a frame among its TI blocks, so the TI blocks of one PLP can
hold different numbers of FEC blocks. For such a stream the configuration
software must send a marker with the new *F* before each TI block whose
*F* differs. Each such marker holds in_ready low while the PLP drains,
and with *U* greater than 1 the last *U* - 1 TI blocks before it are
dropped.

The cell interleaver's pseudo-random generator is the one defined in the
Interface specification. It differs from A/322's generator as a
third-party transmitter states it, in both the basic permutation and the
shift of each FEC block (runs/cell_interleaver_generator.rst).

Known limitations and open items
--------------------------------

The sign-off runs of release 1.3, on its closing run closure_a86b79c
(runs/closure_a86b79c.rst), passed every group, among them routing, LVS,
DRC, antennas, parasitics, slew, setup and hold in both modes at every
corner, the clocks check, power and static drop. These items remain open.

- A second in-place HTI PLP is refused with cfg_error (case R7 of the
  Design review).
- The cell interleaver is the one of the Interface specification, not
  A/322's. Compared with a third-party transmitter's statement of A/322's
  generator, no FEC block of any ATSC cell count is placed the same
  (runs/cell_interleaver_generator.rst). With the cell interleaver on, do
  not expect the block to restore the cells of an A/322 transmitter.
- The interleaving units are the Interface specification's *U* contiguous
  units of a TI block, not checked against A/322's convolutional delay
  line, whose text was not available. A third-party test-signal generator
  sends groups of *F* cells through the branches in turn, and a
  third-party receiver's documentation takes A/322's unit as a row of
  *N_FEC_TI* consecutive cells of the twisted block read-out; neither
  reading is checked against a signal. With *U* greater than 1, do not
  expect the block to restore the cells of an A/322 transmitter.
- Every figure on an SRAM path is an estimate from the typical view.
- The read data at ss tolerates a clock-to-output time of 3.679 ns, below
  the 5.373 ns that the kit's 100 C view of another macro of the same
  compiler (sram_1rw1r_32_256_8_sky130, 13.2 times its typical figure)
  would give this macro. That view is doubtful, but nothing in the kit
  rules it out (runs/sram_margin.rst).
- The divided edges of the cell input and the demapper output cannot be
  expressed by the timing models, so you set them at the top.

The block is signed off only when one full ``make signoff`` run passes at
every level and ``signoff run signoff/tdi.toml --release`` ends in SIGNOFF
PASS with nothing pending, which the README records. Release 1.2.1 did
(runs/clean_rebuild_119df6b.rst). Release 1.3 did
(runs/clean_rebuild_a86b79c.rst).
