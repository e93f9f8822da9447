Sibuyan-TLB design plan
=======================

Sibuyan-TLB is the nested radix TLB and invalidation processor of one server core. It is built in ASAP7 at
1.05 GHz (``clk``, 952 ps) as one hardened bank partition, ``tlb_bank``, placed four times under the top
level ``sibuyan_tlb``. What is seen at its ports is specified in the interface document; this plan gives the
units, the partition boundary, the clocks and resets, the floorplan and the budgets behind them.

Units
-----

Top level ``sibuyan_tlb``:

- ``snoop_decoder`` takes ``snp_*``, decodes scope, caches and page size, and keeps the 8-entry queue of
  invalidations and sync markers.
- ``inval_sequencer`` issues issue-slot invalidations, fills the staging batch, loads the free batch
  register set, runs the sweep counter and raises ``sync_ack``.
- ``walk_tracker`` follows 12 walks and their marks.
- ``request_issue`` owns the core request port and the issue slot, and forms each bank's set index and
  tag.
- ``response_merge`` combines the four bank responses and the table caches into ``core_rsp_*``.
- ``table_caches`` holds the partition-table cache and the process-table cache.
- ``apb_regs`` is the APB slave and the nest-domain register file.
- ``reset_sync`` synchronizes each reset in assertion and release.
- Wrappers: ``sram_256x128``, ``sram_64x256``, ``sram_256x32``, ``clock_gate`` (ICGx1_ASAP7_75t_R, test
  enable from ``test_mode`` or ``scan_en``) and ``sync_cell`` (two-flop synchronizer).

Bank partition ``tlb_bank``
---------------------------

The bank holds four TLB ways (one 256x128 SRAM each, 1,024 valid flip-flops), the page-walk cache of one
level (one 64x256 SRAM, 128 valid flip-flops) and two batch register sets of ``BATCH_DEPTH`` entries. Every
input and output is registered at the boundary. The top forms the set index and tag for the bank's page size
or level, so the four copies are one netlist.

======================  =====  =====  ====================================================================
port                    dir    width  function
======================  =====  =====  ====================================================================
``clk``                 in     1      nest clock
``rst_n``               in     1      synchronous reset, already synchronized at the top
``bank_req_op``         in     3      0 none, 1 lookup, 2 fill, 3 invalidate, 4 sweep, 5 clear all,
                                      6 page-walk cache lookup, 7 page-walk cache fill
``bank_req_set``        in     8      set index (page-walk cache: bits 5:0)
``bank_req_tag``        in     64     tag, row bits 63:0
``bank_req_data``       in     64     fill data, row bits 127:64
``bank_req_caches``     in     2      clear all: bit 0 TLB, bit 1 page-walk cache
``bank_req_batch``      in     1      batch register set that a sweep read compares with
``bank_batch_valid``    in     1      load one batch entry
``bank_batch_set``      in     1      register set loaded
``bank_batch_index``    in     4      entry loaded, 0 to ``BATCH_DEPTH - 1``
``bank_batch_value``    in     64     match value over row bits 63:0
``bank_batch_mask``     in     64     match mask over row bits 63:0
``bank_batch_caches``   in     2      bit 0 TLB ways, bit 1 page-walk cache ways; 0 is an empty entry
``bank_rsp_valid``      out    1      lookup or page-walk cache lookup result
``bank_rsp_hit``        out    1      hit
``bank_rsp_multi``      out    1      more than one way hit
``bank_rsp_entry``      out    128    row of the hit way, zero on a miss
``scan_en``             in     1      scan shift enable
``test_mode``           in     1      test mode
``scan_in``             in     4      scan chain inputs
``scan_out``            out    4      scan chain outputs
======================  =====  =====  ====================================================================

Operations at the bank, by the pipeline edges of the interface document:

- Lookup: edge 3 reads the four ways of ``set`` and samples their valid bits; edge 4 registers the rows;
  edge 5 registers the result. A way hits when ``row[63:0] == tag`` and its valid bit was set at edge 3
  and still is just before edge 5.
- Fill: edge 3 writes ``{data, tag}`` to the lowest invalid way of ``set`` (else the way of the
  replacement counter) and sets its valid bit.
- Invalidate: edge 3 reads the set; edge 5 clears each way with ``row[63:0] == tag``.
- Sweep: edge 3 reads the set and, for ``set < 64``, page-walk cache row ``set[5:0]``; edge 5 clears every
  way that matches an entry of register set ``batch``: ``((row[63:0] ^ value) & mask) == 0`` and the
  entry's cache bit for that way.
- Clear all: edge 5 clears every valid bit of the caches named.
- Page-walk cache lookup: as a lookup, on the two ways of row ``set[5:0]``.
- Page-walk cache fill: edge 3 reads the row; edge 4 writes it back with the lowest invalid way (else the
  way of the replacement bit) replaced by ``{data, tag}``, and sets its valid bit. The top leaves the next
  slot empty.

A set and a clear of one valid bit at the same edge leave it clear. A batch entry is written at the edge
after its ``bank_batch_valid`` is sampled at the boundary register; the top loads a register set only
while no sweep read of that set is in flight.

Top-level unit ports
--------------------

The table caches follow the bank's pipeline edges, so that every lookup is answered at edge 6. Their
request comes from the top input register (after edge 1) and is registered again at edge 2.

``table_caches``:

======================  =====  =====  ====================================================================
port                    dir    width  function
======================  =====  =====  ====================================================================
``clk``, ``rst_n``      in     1      nest clock, synchronized nest reset
``test_enable``         in     1      clock-gate test enable (``test_mode`` or ``scan_en``)
``tc_req_op``           in     3      0 none, 1 partition lookup, 2 partition fill, 3 process lookup,
                                      4 process fill, 5 sweep read, 6 clear all
``tc_req_lpid``         in     12     LPID
``tc_req_pid``          in     20     PID
``tc_req_entry``        in     128    fill entry
``tc_req_set``          in     8      sweep set
``tc_req_batch``        in     1      batch register set of a sweep read
``tc_batch_valid``      in     1      load one batch entry
``tc_batch_set``        in     1      register set loaded
``tc_batch_index``      in     4      entry loaded
``tc_batch_enable``     in     1      entry applies to the table caches; 0 is an empty entry
``tc_batch_match_pid``  in     1      entry matches the PID too (process scope)
``tc_batch_lpid``       in     12     LPID
``tc_batch_pid``        in     20     PID
``tc_rsp_valid``        out    1      lookup result, registered at edge 5
``tc_rsp_hit``          out    1      hit
``tc_rsp_multi``        out    1      both partition-table ways hit
``tc_rsp_entry``        out    128    entry of the hit, zero on a miss
======================  =====  =====  ====================================================================

A sweep read of set ``s`` clears process-table entry ``s`` if it is valid and its tag matches an enabled
entry of the batch (LPID, and PID where ``match_pid``), and, for ``s < 64``, each partition-table way of set
``s`` whose LPID equals an enabled entry's. Clear all clears every valid bit of both caches.

``apb_regs`` holds the APB slave in the ``pclk`` domain and the register file in the nest domain:

==========================  ======  =====  ================================================================
port                        dir     width  function
==========================  ======  =====  ================================================================
``pclk``, ``apb_rst_n``     in      1      APB clock, synchronized APB reset
``apb_*``                   in/out         the APB port of the interface document
``clk``, ``rst_n``          in      1      nest clock, synchronized nest reset
``nest_in_reset``           in      1      nest domain in reset, already synchronized to ``pclk``
``control_lookup_enable``   out     1      ``CONTROL`` bit 0, nest domain
``control_fill_enable``     out     1      ``CONTROL`` bit 1, nest domain
``error_snoop``             in      1      one-cycle pulse: reserved snoop encoding
``error_snoop_data``        in      32     bits 31:0 of that message
``error_multi``             in      1      one-cycle pulse: multiple hit
``error_op``                in      1      one-cycle pulse: reserved core operation
``splinter``                in      4      splinter flags
``sync_ack``                in      1      sync acknowledge, counted in ``SYNC_COUNT``
==========================  ======  =====  ================================================================

``reset_sync`` synchronizes one reset to one clock in three flip-flops, of which only the third drives
anything outside the chain:

======================  =====  =====  ====================================================================
port                    dir    width  function
======================  =====  =====  ====================================================================
``clk``                 in     1      clock
``reset_in_n``          in     1      raw reset pin
``test_mode``           in     1      bypass: ``reset_n = reset_in_n``
``reset_n``             out    1      third stage, drives the logic's synchronous resets
``synced_n``            out    1      third stage without the bypass, for a synchronizer in another domain
======================  =====  =====  ====================================================================

The nest reset enters the ``pclk`` domain from ``synced_n``, so that this crossing starts at a register in
test mode too. Taken from ``reset_n``, scan shift timed the raw pin, with the tester's input window, and the
whole nest reset network into the ``pclk`` synchronizer against the one-period crossing bound (run r10).

The port readies are gated by the same ``reset_n``, so they are low at every edge at which the logic behind
them is reset. Taking them from an earlier stage would drop them one cycle sooner, but a stage that feeds
anything besides the next flip-flop can pass on a metastable value.

Clocks and resets
-----------------

``clk`` is 952 ps, the 1.05 GHz nest clock (a quarter of the DDR5-8400 I/O clock), delivered undivided.
``pclk`` is 10 ns and asynchronous to it. In scan shift both run at 10 ns.

Every flip-flop but the APB read-response register has a synchronous reset, because the ASAP7 scan
flip-flops (SDFH) have no asynchronous one. Each reset pin is therefore synchronized in assertion and
release by ``reset_sync``. The response register keeps a read's value through a nest reset that begins while
its acknowledge crosses to the APB side. The synchronized nest reset also holds ``core_req_ready`` and
``snp_ready`` low, so no transfer is accepted while the logic behind the port is in reset. The bank takes the synchronized nest reset as an ordinary synchronous
input.

The only clock-domain crossings are the APB register handshake (a request and an acknowledge, each through a
``sync_cell``, with the data held stable while the request is up) and the nest reset brought into the
``pclk`` domain for ``apb_pready``. Their paths are bounded by a maximum delay of one ``clk`` period in the
constraints, not cut.

Clock insertion delay at the slow corner is at most 595 ps to every flip-flop and SRAM clock pin, with skew
within 100 ps, measured flat across the hierarchy. We split it as follows.

==========================================  ==========
segment                                     budget
==========================================  ==========
``clk`` pin to each bank's clock pin        250 ps
bank clock pin to its flip-flops and SRAMs  300 ps
spread inside a bank                        60 ps
margin                                      45 ps
==========================================  ==========

Insertion is counted from the clock pin of the level, so the driver that the constraints put on a port
(about 48 ps at the slow corner) is not part of a level's own share.

Inside the bank the tree reaches every flip-flop and SRAM clock pin within 300 ps of the bank's clock pin
after routing, and the earliest and latest of these sinks lie within 60 ps of each other, which leaves 40 ps
of the flat skew for the trunk and the top's own registers. A buffer at the clock pin takes the run to the
tree's root off the port's driver. Each SRAM clock pin gets a leaf buffer of its own at the depth of the
flip-flops, and each clock gate drives a buffered subtree of its own, so that no gate drives a long net.
Delay buffers ahead of the gates and the register root bring every branch to one mean arrival, in place of
the tree builder's own latency balancing, which left two row-register branches 45 to 70 ps late. The tree
is sized with the clock wire figures that extraction gave r04's routed tree, 32 ohm and 0.21 fF per um of
estimated length, detours included. Sized with M5's 19 ohm per um, that tree was estimated 100 ps short of
its routed insertion. Clock-pin slew stays within 45 ps at the typical corner, against the 60 ps limit.

At the top, ``clk`` enters at the west end of the central channel. A trunk of four SLVT BUFx16f buffers
runs along the channel: one beside the pin, one at the channel's middle, and one under each column of
banks, which drives the two clock pins facing each other across the channel. Both branches have the same
length, so the four bank pins are clocked together. The tree builder makes the top's register tree from
the same pin, and delay buffers at its root then bring its mean arrival to within 10 ps of the trunk's
arrival at a bank pin plus the bank's insertion from its Liberty view. Left to itself, the tree builder
put the bank pins on a macro tree with the top's 168 clock gates, reached them at 339 ps and clocked the
top's flip-flops at up to 766 ps (run r04). The top's own flip-flops and its three
SRAMs are balanced to the same total as the bank's registers. Each SRAM clock pin gets a leaf buffer of its
own inside the register tree, at the depth of the flip-flops, not a separate macro tree: the tree builder
would otherwise clock them well ahead of the flip-flops. The register tree's leaves are clustered as small
as the bank's (at most 12 sinks within 30 um), since the default clusters left a ``pclk`` leaf driving 20
flip-flops over 30 x 50 um, with 108 ps of clock slew at SS on the placed top of run r07. As in the bank,
each leaf buffer then moves to the centre of its flip-flops, a leaf spanning more than 40 um is split, and
each clock gate stands beside the first buffer of its own subtree; the top's tree is sized with the bank's
clock wire figures. The
trees are built of SLVT buffers, because LVT ones gave the bank 297 ps from its pin to the latest flip-flop,
against 251 ps with SLVT (run r03).

The tree stage's estimate of the top's long clock nets is not good enough for that balance: the trunk
runs straight along the central channel on M4 to M6 and routes faster than the bank's wire figures say,
while the tree's long nets detour around the banks (run r23: bank pins 78 to 83 ps earlier than
estimated, flat skew 144.1 ps). The register tree's root wire, from the central channel to the north
strip, can route round the top row of banks on M4 and M5: about 300 um of wire whose own resistance
gave its far end 482.5 ps of slew at SS on run r27's detailed route. So the route ECO gives each ``clk``
net above the leaves that has more than 250 ps of slew at SS a buffer where its global route runs
midway, off the macros. After the last wire ECO the clock ECO balances the routed top on its extracted
arrivals, timed against the bank's final views: buffers at the trunk's root delay the four banks until
their registers lie no earlier than the latest top flip-flop less the 100 ps skew plus a 5 ps margin,
as far as the bank pins stay 5 ps inside their 250 ps budget from the clock pin; buffers at the
register tree's root delay the top's flip-flops and SRAMs where they lie earlier than the banks' latest
registers less the same; an SRAM clock pin earlier than the floor gets buffers at its pin, each sized to
the delay still needed, ``pclk`` leaf
copies that stand together are merged and a far group of them gets a buffer of its own where the
vertical channel meets the central one, and input paths with less than 25 ps of hold slack at FF get a
delay cell (run r24: flat skew 95.9 ps). Its own timing after these edits lacks the cut nets'
parasitics, so a hold ECO then works on the extracted routes of the clock ECO, against the bank's final
views: it moves and sizes up clock leaf drivers whose registers see more than 70 ps of clock slew at SS,
buffers any pin with more than 290 ps of slew at SS where its route runs midway, repairs hold to 8 ps at
FF, and swaps cells on setup paths with less than 10 ps of slack at SS for faster ones (a delay cell for
a smaller one) wherever hold stays at 8 ps, since a clock edit can leave an earlier hold repair's delay
cell on a path that no longer needs it. Its reroute can take a pin that stood under the slew limit over
it, so a slew ECO then gives the driver of each pin over 305 ps at SS a faster flavour of its own cell,
which has the same outline and pins, with no new placement or route (run r29: flat skew 84.4 ps, bank
pins at 182.2 ps, flat hold +6.0 ps at FF).

Top-to-bank timing
~~~~~~~~~~~~~~~~~~

A path from a top register to a bank register (or back) crosses the partition pin once. Of the 952 ps
period, 30 ps go to setup uncertainty, up to 100 ps to skew between the two registers, and about 5% of the
unshared clock path to the late derate, which leaves about 800 ps for data. We give the bank side at most
122 ps from an input pin to its first register or from an output register to its pin, because the bank
registers every port right at its edge and its outputs drive the top's 40 fF of wire. The top side gets
the rest, 800 ps each way. The bank's constraints state these as input and output delays, and a flat
timing run over both netlists checks the sum.

Inside the bank a port path loses about 28 ps to the derates, since the bank's constraints count port delays
from the mean clock arrival and the 5% early and late derates then act on about 280 ps of insertion that
the port register does not share with the reference. That holds for setup and hold alike. With a minimum
input delay of 0 the input window closed: at global route, hold on ``bank_req_data`` needed 40 ps more
delay where setup had 28 ps to give (run r05). The top changes a bank input no sooner than 30 ps after its
clock edge, in shift as in func, because each input comes from a top register through at least one buffer
and 115 um of M7, so the bank's constraints take 30 ps as the minimum input delay. The top's own hold
checks against the bank's timing view, and flat timing, cover that assumption. With 100 ps inside, the
routed inputs still missed setup by 11 ps once their hold was repaired, and the outputs missed in shift
(run r05), which is why every port keeps 122 ps.

Hold margin
~~~~~~~~~~~

Hold is repaired twice before routing, at the clock-tree stage on the placement estimate and at the
global-route stage on the global routes, and each repair keeps a margin for the drift from its estimate
to the extracted route. The pins that a repair leaves near its margin decide it. On the bank of run r20,
of the pins that the tree stage left under 40 ps, 1% lost 9.7 ps or more by the route and the worst 22.4
ps. Of those that the global-route stage left under 40 ps, 1% lost 6.9 ps or more, 0.1% 10.6 ps, and the
worst 13.5 ps. Release 1.0's bank and top drifted alike from the tree stage (1% at -10.9 and -9.1 ps,
run r17).

The tree stage therefore repairs to 5 ps only, since the global-route stage repairs again with the
better estimate, and the global-route stage to 8 ps, which covers the drift of all but the worst 1% of
its pins near the margin. A pin beyond that would show as a hold miss at sign-off; the bank of run r20
ended with +6.6 ps of hold at FF. Release 1.0 kept 20 ps at both stages, and the census of its final
databases (run r17) found that this margin alone bought 70% of the bank's hold buffers and 45% of the
top's. A bank's hold reads a few ps worse in flat timing than alone, which the flat timing check
covers.

Hold repair may use the library's delay cells (HB1xp67 to HB4xp67, RVT), which give more delay for
their area than buffers but are about two and a half times slower at SS than at FF. On a port path
whose setup and hold windows are both narrow they can use the whole setup window: in run r21 two
HB4xp67 cells on the path from ``snp_valid`` kept 25 ps of setup at global route and missed by 15.6
ps at sign-off, a drift of 40.6 ps. At the top the delay cells therefore go only where 50 ps of
setup slack stays, which covers that drift, and a second pass with buffers alone mends the rest at
the stage's own setup margin. The bank has no such path and repairs in one pass.

Floorplan
---------

Bank
~~~~

The bank is a 3:2 rectangle at 53% starting utilization, SRAMs counted, with a whole, even number of
0.27 um rows, so that the rails line up when the top mirrors it. At ``BATCH_DEPTH`` 4 the synthesized bank
holds 3,220 um2 of cells and 7,174 um2 of SRAM (four 16.72 x 84.0 um ways and one 33.25 x 46.8 um
page-walk cache), so the core needs 19,600 um2. With two rows of margin on every side the die is
173.34 x 115.56 um (run r02).

The five SRAMs stand in one row on the south edge. West to east: way 0 (MY) and way 1 (R0) facing each
other across a channel, a logic bay, the page-walk cache (R0) with its pin edge facing the bay, and way 2
(MY) and way 3 (R0) across a second channel. Every bank pin is on the north edge, which faces the top's
central channel, and the clock pin sits at the middle of that edge.

We place the logic by its data flow:

- Each way's 128 read bits feed the tag compare (against the 64-bit ``s4_tag``), the sweep compare
  (against the four batch entries selected by ``s4_batch``, a value and a mask of 64 bits each) and the
  six-way response mux. The compares need 584 broadcast bits and the mux needs the rows of all six ways,
  so all three sit together in the bay and the strip above the row. In a channel they would pull the
  584 bits into each channel and send the far pair's rows across an SRAM.
- The row registers sit with the compare rather than at the SRAM pins. The SRAM-to-row path has the
  slack for the wire: the read takes 240 ps with its 10% derate, which leaves about 680 ps for at most
  130 um. The row-to-response path carries the compare, the six-way priority and the 128-bit mux.
- The address, write data and enables come from the stage-2 registers, which all five SRAMs share, so
  they sit in the bay and strip as well and fan out to the pin edges.
- The valid bits (1,152 flip-flops) are read and written by set index with the stage registers, so they
  go with them.

The channels therefore carry only the wires to the SRAM pins, and their rows are cut out at the
floorplan, so no cell can be placed there. In run r04 a repair buffer in a 24 um channel drove a net out over the SRAM row (58 fF),
which cost the worst path 415 ps. Each channel serves two pin edges of about 270 pins, whose wires leave
north on M3 and M5 or rise over the SRAMs to M5 and M6. We made the channels 12 um, so that the 72 um of
core width that the SRAMs leave gives the bay 48 um. The bay (about 44 um clear of its halos, 84 um
high), the 28.5 um strip above the row and the 35 um over the page-walk cache hold 9,780 um2, against
the 6,490 um2 that the cells need at the 62% placement density with a quarter added for the tree,
repair and hold buffers. The floorplan stage stops if that room falls short.

The top reaches a bank's pins on M7 straight over the north banks, the only layer it has there, and a north
bank's pins share that stretch of M7 with the pins of the south bank below it. The pins are therefore spread
evenly over the edge (3 um from each corner), in the order of the logic each one serves, rather than left
where that logic happens to be. Left clustered, 294 of the 421 signal pins stood in 30 um of the edge, and
the top's global route overflowed there (run r03).

Top
~~~

The four banks form a 2 x 2 array with 12 um channels. The north pair is mirrored MX and the south pair is
R0, so that all four pin edges and clock pins face the central horizontal channel. The top's logic and its
three SRAMs sit in a strip along the north edge, as tall as its cells need at 53% and never lower than the
84 um SRAM with its halo. The partition-table and process-table SRAMs stand at the west end of the strip,
beside the core port on the west edge; the snoop pins are in the middle third of the north edge, and APB,
test, ``pclk`` and ``presetn`` at the south mouth of the vertical channel. The outline must stay within an
aspect of 1.2.

The channels are kept for wires. Soft placement blockages cover the central channel and the vertical
channel between the north banks, so the placer puts no logic there, while timing repair may still put
buffers on the nets to the bank pins. Left open, the channels took 1,700 cells, and the global route
overflowed where they cross (run r03). The south half of the vertical channel stays open for the APB and
test logic at its mouth.

The bank responses and requests reach the strip over the north banks, so the logic that meets them sits
at the strip's south edge. The core response register and the bank request and batch registers are put
in a band 12 um high along that edge, each at the mean x of the bank pins it serves, and held there
through the second global placement, together with each response register's own merge gates. In run r04
the merge was pulled toward the core port at the west end, and the bank-to-top paths missed by 320 ps;
with the registers alone held, its gates still strayed west and the top missed by 295 ps at its clock
tree (run r05), and with the gates held too by 0.5 ps (run r07). A placement region made the placer
diverge (GPL-0307). The core response register then drives its port across the
strip, which is within the 580 ps that the port's 340 ps budget leaves.

Over a bank the top has M7 alone for signals. The global router treats its top routing layer as blocked
over a block that obstructs the layer below, so the top's signal range for global routing runs to M8 with
M8 given no capacity: M7 then counts in full over the banks. The detailed router is bounded to M7, and
the route stage stops before routing if any global route uses M8. The top's pins are on M4 to M6, so no
pin pulls a route up. In run r04 the pins on M7 took 19 short global routes onto M8, and the detailed
router, which was then allowed M8, left 71 nets there. The 108 APB, test and ``pclk`` pins at the south
mouth share its 11 um of M5 at one pin a track.

Scan chains are stitched by location after global placement. The bank has four chains of about 905
flip-flops. The top has eight: chain 7 holds the top's 55 ``pclk`` flip-flops, and chains 0 to 6 share the
sixteen bank chains and the top's ``clk`` flip-flops so that each holds about 2,997 scan cells (two or three
bank chains, then top flip-flops up to the mean). No chain mixes clocks, and none ends on a synchronizer's
first stage. A chain's last flip-flop drives its ``scan_out`` pin in func mode too, against half the
period, and the top's test pins are a bank row away from its registers, so each top chain ends at the
flip-flop of its stripe nearest the south mouth, among those that placement may still move. Once the
clock tree stands, each chain keeps its flip-flops, its length, its bank segments and
its last flip-flop, and each run of flip-flops between them is reordered so that the flip-flops of one
clock leaf follow each other, and the leaves of one parent buffer too. A hop between two leaves carries
their skew and the derate on both clock paths after they part, which the hold repair otherwise pays for
with delay. In the bank this took the leaf changes along the four chains from 2,789 to 559.

Power grid
----------

One supply pair, VDD and VSS, is used at both levels.

- Bank: M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um, both as VSS and VDD pairs at a
  5.4 um pitch. The M6 straps are the bank's supply pins. Over the SRAM row the M5 straps stay out of the
  2 um on each side of every pin edge, where the router drops onto the M4 pins. Where cells stand beside
  such a keep-out, one more M5 pair is placed just outside it, unless a regular pair is already within
  1 um. Channels that are blocked to cells get none, so the pin escapes keep their M5 tracks.
- Top: M7 straps of 0.544 um at 10.8 um land on the banks' M6 pins. M8 carries both nets in 1.8 um
  straps at a 5.6 um pitch over the whole block, the densest pattern that the deck's 2 um maximum width
  and 1 um spacing of wide lines allow. Under each column of bumps M9 is a group of six 1.8 um straps of
  the column's net (15.8 um across), so that a 16 um pad lands on all six. M8 and M9 carry supply only.
- Bumps: 16 um pads at a 50 um pitch, as many as fit inside the die and centred on it (7 by 7 on the
  360 x 333 um top). Columns alternate VSS and VDD from the west, so VSS has 28 bumps and VDD 21.
- Vias: the V6 arrays (M6 to M7) keep a 0.078 um cut pitch and the V8 arrays (M8 to M9) 0.114 um, the
  deck's spacing. An M7 to M6 crossing has 28 cuts (4 x 7), M8 to M7 161 and M9 to M8 256, as read
  back from the top's sign-off database of run r10.

The grid is sized here, at the floorplan, and goes to sign-off unchanged. The bump map for sign-off is read
back from the top's grid by ``make bump-map``: each pad is given as points every 2 um along every M9 strap
under it, since M9 is too thin for one point per bump.

The bump table is made from those same points, as the top's sign-off configuration includes them, so it
lists exactly the bumps that sign-off feeds. ``make bump-table`` groups each pad's points back into one
bump and writes the `Sibuyan-TLB bump map <bumps.rst>`_ (name, net, pad centre and pad size of every bump)
and its picture of the bumps over the top's outline and the four banks, ``runs/sibuyan_tlb_bumps.png``.
It stops if the bumps leave the 50 um pitch, do not alternate by column, or are not centred on the
359.80 x 332.64 um die, which it takes with the bank outline from this plan. ``make bump-table-check``
fails when the committed table or picture differs from what the bump map gives.

Limits and currents
~~~~~~~~~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power, so 2.4% at the workload's own power,
which is what sign-off runs. We give 0.6% to the bank and 1.8% to the top. The SRAM Liberty charges
2.69 pJ of clock-pin energy per cycle, 2.83 mW at 952 ps, so 0.2 mW is added to each 256x128 and 64x256
instance to count the requirement's 3.0 mW, and nothing to the 256x32, which already counts more than its
1.0 mW. Drop is taken at 0.7 V, the typical corner at which sign-off computes power. The workload's power
comes from the sign-off power check of run r04.

=====  =========  ============  =============  ===================================
level  power      current/rail  limit          current per bump
=====  =========  ============  =============  ===================================
bank   24.65 mW   35.2 mA       0.6%, 4.2 mV   none, fed over its M6 pins
top    119.97 mW  171.4 mA      1.8%, 12.6 mV  VSS 6.1 mA (28 bumps), VDD 8.2 mA (21)
=====  =========  ============  =============  ===================================

The top's figure holds the four banks (98.62 mW) and the top's own 21.36 mW.

Expected drop
~~~~~~~~~~~~~

The solver feeds a hardened block's current into the middle of each of its pin straps, so at the top a
bank is a line load of 35.2 mA down its centre (x = 87.2 um and 272.6 um) and does not spread over its
area. That current reaches the line along M8 from the nearest bump columns of each net, and M8 sets the
top's drop:

- VSS columns stand 42.7 um and 57.3 um from a bank's centre, so 57% of the current (20.2 mA) takes the
  short side. Across the bank's 115.6 um height M8 holds 37.2 um of VSS metal, 0.46 ohm over 42.7 um at
  0.401 ohm a square, which gives 9.3 mV (1.33%).
- VDD columns stand 7.3 um from the bank centres. Its worst load is the 64x256 SRAM at the west end of
  the strip, 4.5 mA at 62.7 um from a VDD column over 15 um of M8 metal (its 46.8 um height), which
  gives 7.6 mV (1.08%).
- An M9 group holds 10.8 um of metal and carries a column's current at most 17 um past a pad: under
  1 mV at the bank's 1.76 uA/um2.
- M7 carries current at most 2.8 um between M8 straps, and a bank's 352 V6 arrays a net stand in
  parallel: under 0.1 mV together.

In the bank, away from the keep-outs, the drop was 0.30% in run r04 (2.1 mV, at the clock buffers of the
strip). Beside a keep-out the rails of the edge cells ran about 5 um past the last M5 strap, and the clock
buffers of the SRAM row registers stand there, which gave 1.0%. The edge pair puts a strap within half a
micron of those cells, so the bank is expected at 0.3%. Together the levels come to about 1.7%, within the
2.4%. The split holds for this grid, with the top's share taken mostly by the line load of the banks.

Early check
~~~~~~~~~~~

``make ir-early`` runs the solver on each level's placed database, at the workload's power per instance
from the last sign-off run, with the top fed at its bump pads, and fails when a rail exceeds its level's
share or an input is missing. Instances that placement has not made yet, mostly the clock tree (4.2 mW in
the bank), are shared equally by the clocked cells. That understates a cluster of clock buffers: on the
grid of run r04 the check read 0.33% on the placed bank and 1.00% on its clock-tree database, which is
what sign-off found. We therefore run it on the clock-tree database too (``IR_BANK_ODB``).

=====  ====  ====================  ====================
level  rail  grid of run r04       this grid
=====  ====  ====================  ====================
bank   VDD   1.00%                 0.30%
bank   VSS   0.79%                 0.31%
top    VDD   7.79%                 1.05%
top    VSS   7.54%                 1.42%
=====  ====  ====================  ====================

The bank figures are on the clock-tree database of run r04 with each grid rebuilt on it. On the
clock-tree database of the rebuilt bank floorplan (two 12 um channels), with this grid, the check reads
0.28% on VDD and 0.26% on VSS. The top's figures are on the routed top of run r04 with its own grid and
bump points, and on its placed top with this grid and bump map. Both levels stay estimates until their
layouts are rebuilt on this grid.

Size
----

We planned about 26,000 cells for the bank and 17,000 for the top as placed (the architecture plan,
Units). Synthesis gives the bank 22,945 cells with 3,617 flip-flops and the top 28,652 standard cells with
6,562 flip-flops. ``make unit-cells`` synthesizes each level again with its hierarchy kept, which counts
each unit on its own:

=====================  =======  ==========  ============  ==================================================
unit                   cells    flip-flops  port buffers  main content
=====================  =======  ==========  ============  ==================================================
``tlb_bank``           22,945   3,617       4             1,152 valid bits, 768 SRAM data registers, 1,040
                                                          batch registers, six 64-bit tag compares
``table_caches``       10,350   2,108       0             768 tag flip-flops, 384 valid bits, 128 clock gates
``walk_tracker``       7,734    957         0             37 compares of about 72 bits
``inval_sequencer``    6,772    1,586       1,511         17 unapplied invalidations of 80 bits
``snoop_decoder``      3,594    980         641           8-entry queue, 128-bit message register
``request_issue``      2,640    637         244           request port, set index and tag forming
``response_merge``     1,731    140         1             five 128-bit selects
``apb_regs``           787      154         0             APB slave and register file
resets, top glue       32       8           4
top total              33,644   6,570       2,401         28,652 when synthesized flat
=====================  =======  ==========  ============  ==================================================

The top's total counts the four bank instances as one cell each. Mapped alone, the top's units need
4,985 cells more than the flat netlist: 2,397 port buffers, which are
wires when flat, and inverters that the mapper cannot move across a unit's ports, since the flip-flops
have inverted outputs only.

The bank is 12% under the plan because ``BATCH_DEPTH`` is 4, not the 8 that the estimate assumed. Each
batch entry costs 2,775 cells (260 flip-flops in two register sets, two clock gates, a set select and a
64-bit masked compare against the six rows read), and at a depth of 8 the bank synthesizes to 34,046. The
top is 69% over, in three units that the estimate did not size. The walk tracker compares every walk
against each arriving invalidation (12 compares) and also every starting walk against the 8 queued and
17 unapplied invalidations (25 more). The invalidation sequencer keeps those 17 invalidations (the
staging batch, a copy of both bank batch sets and five issue stages), 1,360 flip-flops in all. The table
caches keep the partition-table tags and every valid bit in flip-flops, behind 128 clock gates.

The corrected estimate is therefore 23,000 cells for a bank and 28,700 for the top at synthesis. Placement
and the clock tree add 7% in the bank and 6% at the top, and hold repair adds its buffers on top of that
(3,749 in a bank and 11,693 at the top in release 1.0, run r17).

Budgets
-------

=====================================  ===================================================================
item                                   budget
=====================================  ===================================================================
setup at SS                            952 ps less 30 ps uncertainty and 5% derates (10% on the SRAMs,
                                       whose clock-to-output of 218 ps comes from a typical view only)
hold at FF                             8 ps uncertainty, 5% derates
bank port                              122 ps inside the bank, 800 ps outside in func, and at least 30 ps
                                       of hold from the top on every input
top ports                              340 ps core and sync, 520 ps snoop, 4.5 ns APB
hit latency                            6 cycles, port to port
sweep                                  512 cycles per batch with lookups at full rate
SLVT                                   at most 35% of cells, per level and in total
layers                                 bank M1 to M6; top signals M1 to M7, M8 and M9 supply only
=====================================  ===================================================================
