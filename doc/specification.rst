Penghu-CT specification
=======================

Design
------

Penghu-CT is the beamlet corner-turn and UDP packetizer of the station beamformer chip.
It receives 256 beamlets of time-ordered samples from the beamformer on four lanes of 64
beamlets, stores them in LPDDR5 in beamlet-major order, reads them back as packets of 4
beamlets by 64 time samples and sends each packet as a UDP frame to one of four 25GbE
MACs. Lane L handles beamlets 64L to 64L+63 and drives MAC port L.

The block is built in ASAP7 at clk_core 1.0 GHz. The top level ``ct_top`` holds the memory
path, the read buffer (eight ``fakeregfile_128x64`` macros), the reset and alignment logic,
the first node of the register ring and four copies of the hardened lane partition
``ct_lane`` (``u_lane0`` to ``u_lane3``, no parameter override). Each lane holds four
macros for the stage-1 transpose.

The ports, the registers, the register ring and the frame format are specified in the
Penghu-CT interface document, fully enough to verify from. How the chip connects and
drives the block is given in the Penghu-CT integration notes.

Data flow and rates
-------------------

Each lane receives one 32-bit sample (dual-polarization complex int8) at most every second
clk_core cycle, beamlet 0 to 63 of one time sample, then the next time sample. The input
has no backpressure. The quantities below follow from that rate.

=====================================  ===============================================
quantity                               value
=====================================  ===============================================
lane input                             2.0 GB/s, 8.0 GB/s for the block
time sample (64 beamlets)              128 clk_core cycles
stage-1 buffer                         8 time samples of 64 beamlets, 2 KiB, filled in
                                       1,024 clk_core cycles
burst                                  8 time samples of one beamlet, 32 bytes, one
                                       AXI beat
block                                  64 time samples of 64 beamlets, 16 KiB, 512
                                       bursts, filled in 8,192 clk_core cycles
packet payload                         4 beamlets by 64 time samples, 1,024 bytes,
                                       32 beats, 4 read bursts of 8 beats
packets per block                      16
frame                                  1,098 bytes, 69 stream beats
average frame period                   8,192 ns / 16 = 512 ns = 128 clk_qtr cycles
frame on the stream at full rate       69 clk_qtr cycles (276 ns)
frame at the 25GbE line rate           1,122 bytes with preamble, FCS and gap,
                                       359 ns (89.8 clk_qtr cycles)
=====================================  ===============================================

Input and output rates are equal. The design has no throughput margin in steady state, and
the frame period averaged over whole blocks is exactly 128 clk_qtr cycles whenever no data
is dropped. Because a block can be read only once all its writes have been answered, each
lane sends the 16 frames of a block in one run at the MAC's rate and then waits for the
next block. The buffers in the chain absorb only this jitter. An overload ends in counted
drops at the block boundary or in stage 1, never in a deadlock or a lane that stops.

The AXI port carries 256 bits per clk_half cycle in each direction (16 GB/s). Averaged over
a block, the four lanes load its channels as follows.

=========  ============================================  ======
channel    transfers per block period (4,096 clk_half)   load
=========  ============================================  ======
AW         4 x 512 write addresses                       50%
W          4 x 512 beats                                 50%
B          4 x 512 responses                             50%
AR         4 x 64 read addresses                         6.25%
R          4 x 512 beats                                 50%
=========  ============================================  ======

While the four lanes send a block together, R runs at 128 beats per frame time, which is
93% at the full stream rate (138 clk_half cycles per frame) and 71% at the line rate.

Units
-----

The lane partition contains the following units.

===========================  =====================  ========================================
unit                         clock                  function
===========================  =====================  ========================================
ct_lane_input                clk_core               registers ``bf_*``, counts beamlets and
                                                    time samples, checks ``bf_first``,
                                                    accepts or drops blocks
ct_stage1                    clk_core               writes samples into four banks, reads
                                                    one 256-bit burst per cycle, drops a
                                                    buffer when the burst FIFO is full
ct_burst_fifo                clk_core in,           ``LANE_FIFO_DEPTH`` entries of a burst
                             clk_half out           and its tags
ct_wr_link_tx                clk_half               sends bursts and skip tags on the write
                                                    link under credits
ct_rd_link_rx                clk_half in,           receives payload beats into a staging
                             clk_core out           FIFO of 4 beats and returns credits
ct_header                    clk_core               builds the frame on a 64-bit path, with
                                                    the IPv4 checksum and the payload
                                                    realigned behind the 74-byte header
ct_mac_tx                    clk_core in,           64-to-128-bit gearbox, output FIFO and
                             clk_qtr out            AXI4-Stream master
ct_ring_node, ct_lane_regs   cfg_clk, clk_core      ring node, lane registers and their
                                                    core copies
ct_clk_div                   clk_core               the lane's divider, gating clk_core
                                                    into clk_half and clk_qtr
===========================  =====================  ========================================

The top contains the following units.

===========================  =====================  ========================================
unit                         clock                  function
===========================  =====================  ========================================
ct_wr_arbiter                clk_half               landing buffer of 2 per lane,
                                                    round-robin grant, AW and W, B
                                                    responses counted per lane and block
ct_rd_sequencer              clk_half               reads each complete block, 4 AR bursts
                                                    of 8 beats per packet
ct_rd_buffer                 clk_half               eight macros, R beats in, payload beats
                                                    out to the four read links
ct_ring_node, ct_top_regs    cfg_clk, clk_half      the first ring node, DDR base, stride
                                                    and number of slots
ct_clk_div                   clk_core               the top's divider (its clk_qtr gate
                                                    drives nothing)
ct_reset_ctrl                clk_core, cfg_clk      reset synchronizers and the equal-depth
                                                    distribution of resets and the
                                                    alignment pulse
===========================  =====================  ========================================

``LANE_FIFO_DEPTH`` (default 4, legal 2 to 6) is the sizing parameter of the lane. It was
set after the first synthesis so that the lane comes nearest 26,000 cells, which keeps it
at 4 (Size). Throughput does not depend on it, and its effect on the memory stall that a
lane rides out is derived under Budgets.

Pipeline
--------

A sample passes the following steps. Paths between clk_core, clk_half and clk_qtr are
ordinary single-cycle timed paths, because the three clocks are synchronous with aligned
rising edges. Each crossing from or to cfg_clk passes a ``ct_sync`` synchronizer or a
handshake built from one.

#. ``ct_lane_input`` registers the sample straight from the pins, counts beamlet and time
   and decides at each block boundary whether the block is accepted.
#. ``ct_stage1`` writes the sample into one bank of the buffer that is filling. When a
   buffer is full it is handed to the reader, which reads one burst per clk_core cycle
   into ``ct_burst_fifo``.
#. ``ct_wr_link_tx`` sends each burst, or a skip tag, on the write link in one clk_half
   cycle, register to register, with no flop between the lane and the top.
#. ``ct_wr_arbiter`` takes the transfer into the lane's landing buffer, returns the
   credit when the entry is freed, and issues one AW and one W per burst. It counts B
   responses and skip tags to find complete blocks.
#. ``ct_rd_sequencer`` reads each complete block packet by packet into the read buffer.
#. ``ct_rd_buffer`` sends each full payload slot to its lane on the read link, 32 beats
   per packet.
#. ``ct_rd_link_rx`` stages the beats, ``ct_header`` builds the frame as 64-bit words at
   one word per clk_core cycle, and ``ct_mac_tx`` packs two words per stream beat and
   sends the frame on clk_qtr.

The 64-bit header path runs at 8 GB/s and the stream at 4 GB/s. The MAC therefore sets
the pace of a frame once its payload is on chip. A frame needs one read-link beat per 4
clk_half cycles, and the read buffer serves the lanes of each bank round-robin, which
gives each lane at least that rate. A frame therefore leaves without gaps between its
beats while the MAC is ready.

Stage 1
-------

A stage-1 buffer holds time samples 8j to 8j+7 (j = 0 to 7 within the block) of all 64
beamlets. The sample of time t (t = T mod 8) and beamlet b is written to bank
(t[2:1] + b[1:0]) mod 4 at address {buffer, b[5:0]}, into the 32-bit half t[0] through the
write mask. The diagonal placement puts the consecutive beamlets of one time sample into
all four banks in turn, and it puts the 8 samples of one beamlet into the four banks two
by two. A burst of beamlet b therefore reads address {buffer, b} in all four banks at
once, and rotating the four 64-bit words by b[1:0] puts the samples in time order (sample
t at bits 32t+31 to 32t). The macro read, the two 2:1 mux levels of the rotation and the
burst register are one clk_core cycle, as the architecture fixes.

One buffer is written while the other is read. The reader takes one burst per cycle when
the burst FIFO has room. It must have finished the previous buffer when the next one is
full, 1,024 cycles after it was handed over. If it has not, the buffer that has just
filled is dropped (see below).

Blocks, time and drops
----------------------

Each lane counts time samples from the first ``bf_first`` after rst_n, whether it is
enabled or not. T of that first time sample is 0, and T is 48 bits wide. Samples before
that first ``bf_first`` are ignored. A sample with ``bf_first`` at a beamlet count other
than 0, or without ``bf_first`` at count 0, counts one alignment error, and a new time
sample begins with it. The samples that a shortened time sample did not deliver are left
undefined in the frames.

A block is the 64 time samples T = 64k to 64k+63 of all 64 beamlets. Blocks begin only at
multiples of 64, and all frames of a block carry the block's first T as timestamp. At
the first sample of each block the lane decides. The block is accepted if the lane's core
enable is set and fewer than 2 blocks are in flight. Otherwise the whole block is dropped.
A block dropped while the lane is enabled is counted in ``dropped_blocks``, and a block
passed over while it is disabled is not. A block is in flight from its
acceptance until ``ct_header`` has taken the last payload beat of its 16th frame.

Inside an accepted block, a full buffer that cannot be handed to the reader is dropped and
counted in ``skipped_buffers``. In its place the lane sends one skip tag (burst index j)
on the write link, in the position of the buffer's 64 bursts. The top counts a skip tag as
64 writes, and the block still completes and is read. The frames of such a block carry
flag bit 0, and the time samples 8j to 8j+7 of the dropped buffer hold whatever the DDR
slot held before, for all 64 beamlets of the block. At most 8 skip tags belong to a block,
and a skip tag owed by a dropped buffer is sent ahead of the next buffer's bursts.

A block leaves flight only after all its samples have arrived. If the beamformer stops
inside an accepted block, that block stays in flight, and the lane is not idle and loads no
settings until the input resumes or rst_n is asserted.

This policy keeps a stall from leaving work behind. After a long MAC stall the lane drops
whole blocks at the boundary while its two blocks in flight are sent, and then accepts
again. Because it keeps no backlog of skip tags, it does not replay stale blocks.

Memory layout
-------------

The top's settings give each lane a region of ``blocks`` slots in DDR. The settings are
``base[L]`` (address bits 31 to 8 of lane L's region), ``stride`` (the distance between
beamlet rows in units of 256 bytes) and ``blocks`` (the number of slots, taken as 2 when
below 2). Burst j of beamlet b in slot d of lane L is at

    base[L] x 256 + d x 64 x stride x 256 + b x stride x 256 + 32 x j

modulo 2^32. A beamlet row holds 8 bursts (256 bytes) in time order, and a packet quarter is
one 8-beat read of a whole row. Because base and stride are multiples of 256, each write is
an aligned 32-byte beat and no read crosses a 4 KB boundary. A lane's region spans
``blocks`` x 64 x ``stride`` x 256 bytes. Software must keep the four regions apart and
set ``stride`` to at least 1, because the block does not check either.

The slot d of lane L counts the lane's blocks arriving at the top, modulo ``blocks``. It
restarts at 0 at rst_n and at each settings load that changes base, stride or the number
of slots used (blocks below 2 counting as 2). A settings load happens only while the
memory path is idle, when no block is open.

Ordering rules
--------------

Writes follow the lane's order. Blocks go out one after another, within a block buffers
j = 0 to 7, and within a buffer beamlets 0 to 63, or one skip tag in place of a dropped
buffer. The top finds block boundaries by counting transfers (a burst counts 1, a skip tag
64, a block 512) and needs no block marker. Each lane uses one AXI ID (AWID = ARID = L),
and its responses return in order. The top keeps one AW per W in the same order and may
present the two channels in any order relative to each other. The write arbiter grants the
lanes round-robin, and the order between lanes is free.

The top opens a block when the write arbiter takes its first transfer, and gives it the
lane's slot count, which then advances. Each open block keeps a transfer count and an
acknowledged count. A burst adds 1 to the transfer count when it is granted, and its B
response adds 1 to the acknowledged count of the oldest open block of its lane whose
acknowledged count is below its transfer count. This is correct because the B responses of
one ID return in AW order and the AWs are issued in block order. A skip tag adds 64 to both
counts when the arbiter takes it and makes no AXI traffic. A block is complete when its
acknowledged count reaches 512, in whatever order tags and responses came. A transfer count
of 512 alone does not make a block readable.

The read sequencer reads the complete blocks of a lane in order. The first AR of the next
block may be issued as soon as that block is complete and the quarter it needs is free, so
it does not wait for the reads of the block before. Packet g (0 to 15) holds beamlets 4g to
4g+3 and goes to read-buffer slot (L, p), where the bank p is the lane's packet count mod
2, carried across blocks (with 16 packets per block it equals g mod 2). Quarter q of a
packet is beamlet 4g+q, read as one 8-beat burst. A quarter is free, filling (its AR has
been issued) or full. The AR for quarter q is issued only for a free quarter, so an R beat
always has a filling quarter to go to, and the top holds ``axi_bready`` and ``axi_rready``
high. The AR arbiter grants the lanes round-robin.

The sender of a lane takes packets in order, alternating banks, and starts one only when
all four quarters of its bank hold that packet's 32 beats. A quarter is released in the
cycle in which the macro read of its last beat is issued, and the AR for that quarter of the
next packet in the same bank may be issued in the same cycle. The earliest R beat comes a
cycle after the AR, and a read and a write of one address in one cycle return the old
word. Releasing a quarter does not wait for the credits of its beats, because credits count
beats, not quarters. The slots of all lanes in bank p lie in the same four macros, so the
top grants each bank's read port to one lane per cycle, round-robin.

A block closes, and its DDR slot is released, when all its ARs have been issued and the last
R beat of its last AR has returned. A DDR slot may be written again only after that. Two
rules keep to this. The lane's limit of 2 blocks in flight keeps the top at no more than 2
open blocks per lane, because a block leaves flight only after its last R beat, and with
``blocks`` of at least 2 the two open blocks always have different slots. The top also holds
any transfer that would open a third block of a lane in the landing buffer, which is the
same as holding a write to a slot whose read has not finished. The hold never engages
while the lane keeps its limit, and the RTL may keep it as a guard with an assertion. As a
result the top never has a write and a read of the same address outstanding together, and
the memory needs no ordering between its write and read channels.

Packets reach the lane block by block, 16 per block, in order g = 0 to 15. ``ct_header``
counts them to find the block boundary. An accepted block is always sent whole and the top
reads a complete block whole, which keeps the count from slipping.

The read credit is usable again 7 clk_half cycles after it was spent (top read and link
flop, lane input flop and staging FIFO, lane credit flop, top credit flop and counter). The
4 credits therefore carry up to 4 beats per 7 cycles (0.57 beat per cycle), against the 0.5
beat per cycle that the header path can take and the 0.25 that a frame needs on the
stream. The lane's staging FIFO holds at least ``RD_CREDITS`` beats, and the landing buffer
holds ``WR_CREDITS`` transfers.

Enables and settings
--------------------

The core logic reads only copies of the ring registers. The copies are reset by
rst_n and loaded from the ring registers over two four-phase handshakes per node, each
built from ``ct_sync``. The enable channel (lanes only) carries the control register's
enable and completes whether the lane is running or not. The settings channel carries all
other read-write registers, and the core takes it only while its unit is idle. A lane is
idle when its core enable is clear, no block is in flight and its output is empty. The top
is idle when no block of any lane is open, no AXI transaction is outstanding and the read
buffer is empty.

A write marks its channel pending. A pending channel copies the ring registers into holding
registers and raises its request only while request and synchronized acknowledge are both
low. The holding registers are not reset by cfg_rst_n and change only in that state. A
cfg_rst_n during a transfer therefore cannot change the values that the core may be taking.
The core loads its copies on the cycle it first sees the synchronized request high (the
settings only while its unit is idle, otherwise it waits), and raises its acknowledge.
While rst_n holds the core in reset its acknowledge stays high. A transfer already running
when rst_n is asserted completes without a load, while a later write made during the reset
waits and is loaded after it (the interface, Loading the core copies, gives the bound).

A rising core enable makes the lane accept blocks from the next block boundary and restarts
its frame sequence at 0 from the next frame that starts, so that no frame carries two
sequence numbers. A falling core enable stops acceptance at the next block boundary.
The blocks accepted before it are written, read and sent whole, and the lane is then idle.
The lane's status reports the core enable and reads disabled while the drain is still in
progress.

Frame construction
------------------

``ct_header`` builds each frame from the lane's core copies, the sequence counter and a
two-entry queue holding the timestamp and skip flag of each block in flight. The header
fields are fixed by the frame format in the Penghu-CT interface document. The IPv4 checksum
changes with the sequence number (the identification field) and is computed for each
frame. The 74-byte header leaves the payload 2 bytes off the 64-bit word grid, and the
payload beats are realigned by 2 bytes. ``ct_mac_tx`` packs two words per stream beat and
crosses to clk_qtr through its output FIFO.

The sequence counter of a lane counts the frames sent. It restarts at 0 after the core
enable rises and at rst_n.

Protocol model
--------------

The ordering rules above are model-checked in Murphi. ``make model`` runs the two models
with rumur outside CI, each under a limit of 5 minutes, and fails when a model reports an
error, times out or crashes. It also runs four variants with one fault switched on, and
fails unless each gives a counterexample.

``ct_memory_path`` models one lane at message level, with every step an atomic event in any
order: block acceptance, write-link transfers under credits, the landing buffer, the write
grant, the AXI write with its B response, AR issue, R beats, read-buffer quarters,
read-link beats under credits, the lane taking beats from its staging FIFO and both credit
returns. Every DDR cell holds the block version, beamlet and burst of the write that last
reached it, and a skip tag marks its cells as stale in the model. The model checks
ownership (no DDR write to a slot with an AR still outstanding, no third open block, no
slot given to a new block while still open, no R beat into a quarter that is not filling
or still being sent, no overflow, credits conserved), data (every read-link beat carries
the beamlet, burst and version of its position unless its buffer was skipped), order (beats
in packet, quarter and beat order, responses counted to the right block) and deadlock (no
stuck state, and from every state a state can be reached in which all accepted blocks have
been sent).

``ct_read_pipeline`` models the read path of one lane cycle by cycle on clk_half, with the
real packet size (4 quarters of 8 beats), 2 banks, 4 read credits, a 4-entry staging FIFO
and an AXI read queue of 2. Its inputs ``arready``, ``rvalid``, the lane taking a beat and
the grant of the bank's read port are free in every cycle.

The models are cut down as follows.

=====================================  =====================  ====================
item                                   ct_memory_path         design
=====================================  =====================  ====================
lanes                                  1                      4
DDR slots                              2                      2 and up
block                                  2 buffers of 4         8 buffers of 64
                                       beamlets               beamlets
skip tag weight                        4                      64
packet                                 2 quarters of 2 beats  4 quarters of 8 beats
packets per block                      2                      16
write credits and landing buffer       2                      2
read credits and staging FIFO          2                      4
AXI queue per ID                       2                      the controller's
=====================================  =====================  ====================

They leave out the following.

* Only one lane is modeled, because two lanes at these sizes exceed the time limit. The
  lanes share no protocol state at the top, and the top does not drop ``bready`` or
  ``rready``, so another lane can only delay this lane's requests, and both models already
  allow any delay. Round-robin fairness is not modeled.
* AW and W are one request in ``ct_memory_path``, so their separate handshakes and the rule
  of one AW per W in order are not checked.
* Enable, disable, the drain, resets, settings loads and the address arithmetic (base,
  stride, 4 KB) are not modeled. A dropped block is a block that is not accepted.
* Only ``blocks`` = 2 is modeled. A larger count only spaces slot reuse further.
* ``ct_read_pipeline`` has no write side, and its blocks are always readable.
* Neither model measures throughput.

Each counterexample is a directed test at full size, and every payload beat is checked in
each of them.

#. Early read after a skipped last buffer (the sequencer tests the transfer count instead
   of the acknowledged count). Stage-1 buffer 7 of a block is dropped while the memory
   holds the B responses of buffer 6 longer than its read latency, and no AR of that block
   may be issued before its last B response (``test=wstall``).
#. Quarter released at its first beat. Two blocks go back to back with the read and write
   latency at 1 cycle, every partner always ready and the four lanes in step, so that the
   banks' read ports are shared (``test=layout``).
#. The same fault at cycle level, covered by the same two blocks (``test=layout``).
#. Staging FIFO shorter than the credits. ``mac_tready`` is held low in mid-packet while
   the top sends, once for a long stall and four times for short ones, and the staging
   FIFO must not overflow (``test=backpressure``).

Clocks
------

===========  ================================  =======  ====================
clock        source                            period   used in
===========  ================================  =======  ====================
clk_core     pin ``clk_core``                  1.0 ns   top, lanes
clk_half     ``ct_clk_div`` in each partition  2.0 ns   top, lanes
clk_qtr      ``ct_clk_div`` in each partition  4.0 ns   lanes
cfg_clk      pin ``cfg_clk``                   10 ns    top, lanes
===========  ================================  =======  ====================

clk_core, clk_half and clk_qtr are synchronous with aligned rising edges. cfg_clk is
asynchronous to all of them. The SDC clock names are the names above at each level. At
the top each lane's divided clocks are generated clocks named ``lane0_clk_half``,
``lane0_clk_qtr`` and so on.

Each divider (one in the top, one in each lane) holds a free-running 2-bit count. The next
count is 0 on a cycle with the alignment input high and the count plus 1 otherwise. The
count has no reset and runs from power-up and through all resets. The divided clocks are
made by gating clk_core with two kit clock gates (``ICGx2_ASAP7_75t_R`` behind the wrapper
``ct_clk_gate``). Their enables are

    half_enable = align or count[0],  qtr_enable = align or count = 3

and each gate latches its enable while clk_core is low. clk_half therefore passes exactly
the clk_core edges after which the count is even, and clk_qtr those after which it is 0.
The edge that samples the alignment input high is a rising edge of both divided clocks, and
they rise together on every fourth clk_core edge from then on. Each divided clock is high
only for the high half (0.5 ns) of the clk_core cycle that begins at an edge it passes,
which gives clk_half a duty cycle of 25% and clk_qtr one of 12.5%. Every flop of the block
captures on the rising edge, so only the rising edges are timed.

Because a divided edge comes from clk_core through the gate in the same time step, a
divided clock rises before any clk_core flop has updated in zero-delay simulation. RTL and
netlist simulation therefore capture every clk_core to clk_half or clk_qtr path on the same
edge as the silicon.

In scan mode ``test_mode`` drives the test enable (``SE``) of both gates, which then pass
every clk_core edge. The divided trees take clk_core through the same cell in both modes,
so the delay that the clk_core leaves are matched to is the same in both.

The ``clk_align`` pulse is registered in the top and reaches the top's divider and each
lane's ``div_align`` pin through the same number of flops, so all five dividers take the
same phase on the same edge. A pulse is passed on only while the core reset is asserted,
and a pulse while running is ignored. The cycle count from the pulse at the pin to the
first aligned edge is given in the integration notes.

OpenSTA's timing model of a hardened block has no arcs for paths on a clock created inside
the block. Each lane therefore brings its divided clocks out of its clock gates on
``clk_half_o`` and ``clk_qtr_o`` and takes them back on the clock inputs ``clk_half_i``
and ``clk_qtr_i``, which drive its divided trees. The top joins each pair with a short wire
beside the lane's divider. The lane's SDC creates clk_half and clk_qtr on the ``_i`` pins
with a source latency per corner equal to the loop from the clk_core pin through the
clock gate and the top's wire, taken from the extracted loop. The estimate is about
70 ps at the slow corner. The first placed lane's Liberty view is checked for arcs on
``wr_link_*``, ``rd_link_*`` and ``mac_*``.

=======  ==================================  ==========================================
mode     clocks                              settings
=======  ==================================  ==========================================
func     clk_core, clk_half, clk_qtr,        ``test_mode`` = 0, ``scan_en`` = 0
         cfg_clk
shift    10 ns on pin ``clk_core`` and on    ``test_mode`` = 1 (gates held open),
         ``clk_half_i`` and ``clk_qtr_i``,   ``scan_en`` timed
         cfg_clk at 10 ns
=======  ==================================  ==========================================

Scan chains stay inside one partition and one group of clock leaves (clk_core, clk_half,
clk_qtr or cfg_clk), and no chain ends on the first stage of a synchronizer. The flow
repairs hold against both modes' SDCs. The skew targets are judged in functional mode.

Resets
------

The block has two reset domains. ``rst_n`` resets the clk_core family (clk_core, clk_half
and clk_qtr) and ``cfg_rst_n`` resets the cfg_clk logic. Both are active low and asserted
asynchronously at the pins. ``ct_reset_ctrl`` synchronizes each with a two-stage ``ct_sync``
in its clock and sends it to the top's logic and to the lanes through flops of equal
depth, and all partitions leave reset on the same edge. All logic behind the synchronizers
uses synchronous reset, because ASAP7 has no scan flop with an asynchronous reset, and
data path registers that need no reset have none. The clk_half and clk_qtr flops sample
the clk_core reset directly, as an ordinary timed path. No port accepts a transfer while
the logic behind it is in reset.

The core reset is released only when the synchronized rst_n is high and an alignment pulse
has been taken since the core last left reset. It is then released so that the distribution
flops rise on a clk_core edge that is also a rising edge of clk_qtr. The controller keeps
a copy of the divider phase, loaded by the same pulse. Without a pulse the block
stays in reset. The controller's record of a taken pulse is cleared only while the core
runs, so it is unknown at power-up, and the first reset after power-up must carry a pulse
(interface document, Resets at the ports).

``rst_n`` is also the reset of the AXI controller's port and of the four MAC inputs. A
transfer cut by rst_n is abandoned on both sides and nothing half done is left on either.

A reset of one domain alone has the following effect.

==========  =====================================  =====================================
reset       cleared                                kept
==========  =====================================  =====================================
rst_n       data path, links, AXI and stream       ring registers (they are not sent
            state, core copies of settings and     again, and software writes the enable
            enables (lanes disabled), counters,    and the settings again), holding
            T, sequence and slot counts            registers
cfg_rst_n   ring registers, pending flags and      everything that runs: core copies,
            requests, ring node state              enables, counters and traffic
==========  =====================================  =====================================

Each reset must be held long enough for the clocks, pipelines and handshakes that it
clears. The release on a common rising edge of clk_core, clk_half and clk_qtr makes all
domains sample the reset at that edge, and the block's pipelines need no extra length. The
rst_n length must also reset the partners on the divided clocks. The four-phase handshakes
need no extra length, because a request is raised only while request and acknowledge are
both low, and a load cut by either reset is either finished or lost. The lengths below are
counted at the pins.

==============================================  ============  ============
need                                            rst_n         cfg_rst_n
                                                (clk_core)    (cfg_clk)
==============================================  ============  ============
synchronizer sees the pin                       2             2
alignment pulse after the synchronized edge     1
partner on clk_qtr with a 3-stage synchronizer  12
sum                                             15            2
minimum length                                  64            8
==============================================  ============  ============

The minimum for rst_n is 64 clk_core cycles, more than four times the need and 16 cycles
of clk_qtr.
The minimum for cfg_rst_n is 8 cfg_clk cycles. The window for the alignment pulse is
given in the integration notes, and the edge-by-edge timing of assertion and release at
the ports in the interface document (Resets at the ports).

Floorplan
---------

The die is a rectangle of about 1.2:1 (width to height). The top strip runs along the north
edge and holds the top's logic and its eight macros. The four lanes are stacked below it,
lane 0 directly under the strip and lane 3 lowest, at a pitch of 43.2 um (20 steps of the
2.16 um grid that the top's rows and M4 tracks share). Plain channels of 4.86 um separate
the lanes, a channel of 4.32 um lies under lane 3, and side channels of 12.96 um lie on the
west and east edges. The channels hold no flops and no logic. Soft placement blockages keep
the global placer out of them, so that only the top's port buffers, the repeaters of the
top's wires over the lanes and of the ring, and clock repeaters are placed there, and the
flow's floorplan check fails on any other cell found in a channel.

The lane's size follows from its area at 56% utilization. Utilization is the area of the
standard cells, taps and macros over the lane's core area, before fill. The core is inset
from the lane's outline by 0.54 um at the sides and 0.27 um at top and bottom. The height
is 142 rows (38.34 um), which the stage-1 macros and the rows round them set, and the
width is sized from the routed area. lane-eco-2, at 242.0 um, routed at 58.3% with
5,308 um² of cells, taps and macros, 0.3 point over the band. At 252.0 um the same area
gives 56.0% of the 250.92 x 37.80 um core. The lane is widened rather than heightened,
because a taller lane would take rows from the strip, while the width only narrows
margins that the link columns (218 um) do not use. The outline of 252.0 x 38.34 um
(9,662 um²) is within the specification's 9,800 um². The tree, port and hold buffers
added 4 points to lane-eco-2 between placement and routing, so the placed lane is held to
52% within 2 points, and the routed lane to 56% within 2.

The channel under lane 3 exists because that lane's ring, scan and test pins lie on its
south edge, where the top had no room to reach them. The lane stack with its channels is
172.26 um tall (the 4.32 um channel, three lane pitches of 43.2 um and lane 0's 38.34 um), and the die is as wide as
a lane and two side channels of 12.96 um, 277.92 um. The strip takes the rest of the
height. With side channels of 6.48 um and a strip of 41.6 um, the top's global route
overflowed on M3 and M4 across the strip (11,865 tracks). With a 50.2 um strip
(top-route-7) it routed, but global routing sent nets of the strip round the lanes
through the side channels, because the strip had no horizontal capacity left: one net
with an 87 um bounding box was routed about 700 um, and setup missed by 310 ps at SS.
The strip's horizontal demand was measured on top-route-7 by net class (run records,
top strip demand). Across the whole strip M4 and M6 were only about 25% used, but the worst
10 um column under the macros, over the settings registers and the middle of the write
arbiter, took 71% of the M4 and 69% of the M6 tracks in the global routes. The global
router derates M2 to M6 by 0.25, so a margin of 80% of what it sees is 60% of the raw
tracks, and at that margin the band under the macros needs 3.24 um (12 rows) more. M2 is
left out of that sum because the global router puts no horizontal wire on it there. The
height is set to 237.6 um (880 rows, 110 steps of the 2.16 um grid), which leaves a strip
of 65.34 um, 15.1 um more than before. That is more than the measured need, because the
detours followed local hot spots that a column's average understates, and the outline
still lands two grid steps inside the aspect limit: 1.170:1 and 66,034 um², within the
specification's 68,000 um² and 1.15 to 1.25. Nearly all of the gain is in free rows under
the read-buffer macros, whose 33.6 um height is unchanged.

===============================  ==========================  ==========================  ==========================
figure                           first placement             top-route-7                 as set in the flow
===============================  ==========================  ==========================  ==========================
lane outline                     242.0 x 35.64 um            242.0 x 38.34 um            252.0 x 38.34 um
lane utilization                 58.5%                       54.3% placed, 58.3% routed  56% routed, by design
die                              250.64 x 203.04 um (1.23)   267.92 x 222.48 um (1.204)  277.92 x 237.60 um (1.170)
channels between lanes           5.4 um                      4.86 um                     4.86 um
channel under lane 3             none                        4.32 um                     4.32 um
side channels                    4.32 um                     12.96 um                    12.96 um
top strip height                 38.88 um                    50.22 um                    65.34 um
top strip utilization            not measured                49.2% placed, 51.3% routed  see the run records
top logic cells in channels      12,713                      0                           0
===============================  ==========================  ==========================  ==========================

Inside a lane the data flows from west to east. The ``bf_*`` pins and the four stage-1
macros sit at the west end, the macros flush with the south edge in two facing pairs with
their pins toward the logic between them. The burst FIFO and the write-link flops run along
the north edge under their pins, the header path and gearbox sit to the east, and the
``mac_*`` pins are on the east edge. The divider sits at the middle of the north edge,
beside the ``clk_core``, ``clk_half_o``, ``clk_qtr_o``, ``clk_half_i``, ``clk_qtr_i``,
``div_align`` and reset pins, which lie among the link pins. The ring, scan and test pins
are on the south edge, east of the stage-1 macros.

The pins and their density are as follows.

===============================================  ==========  =====  ======================
pins                                             edge        count  spacing
===============================================  ==========  =====  ======================
top ``axi_*``, clocks, resets, ``clk_align``     north       663    0.41 um over 240 um,
                                                                    8 and 9 M5 tracks
top ``mac_*``                                    east        588    0.24 um, 147 beside
                                                                    each lane, 5 M4 tracks
top ``bf_*``                                     west        136    34 beside each lane
top ``ring_*``, scan and test                    south       60
lane link pins                                   lane north  528    0.41 um over 218 um,
                                                                    8 and 9 M5 tracks
===============================================  ==========  =====  ======================

The link pins of each lane lie on M5 along its north edge in bit order, in a column of 17
M5 tracks per bit with the write bit on track 0 and the read bit on track 8. The ``axi_*``
pins follow the same order. Bit i of the AXI data, of the read buffer and of all eight
links stays in one column. The top's eight macros stand in four pairs, one pair per 64-bit
slice, at the x position of that slice's pins, 1.08 um below the north edge, so that the
router can reach the ``axi_*`` pins above them. The top routes to lanes 1 to 3 over the
lanes on M7, which the lanes do not use. Over lane 0 that is 1,584 link wires in 218 um,
about half of the 3,400 M7 tracks there before the power straps. The global router must
assign those wires to M7 itself: FastRoute left them on M3 and M5, which the lanes block,
so the top is routed globally with CUGR. CUGR still sends some of the 1,464 links of lanes
1 to 3 round the lane stack through the side channels, at up to five times their
half-perimeter, where they miss the slew limit, whether or not the M7 straps are over the
lanes. The global route stage therefore ends by giving each detoured link a straight
guide in its column (flow/ct_top/link_guides.tcl), and the post-route repair does the same
after its route.

The post-route repair (flow/eco.tcl) repairs slew and setup at SS, then hold at FF in each
mode, and its last hold session routes the whole level again. That route packs the links
side by side on M7, which raises their slew out of reach of a repair made before it. The
first session therefore repairs slew at a margin of 35% and then sizes every inverter or
buffer of size 1 or 2 whose net reaches 160 ps, half the limit, to size 3. The hold
sessions keep 12 ps of margin. After the last route, the route fix
(flow/ct_top/route_fix.tcl) routes again, alone and round the wires in place, each net
over the slew limit at SS and each net in a violation of the detailed router: a two-pin
net between cells on a straight M7 guide, and a link to a repeater in a side channel on a
guide through the gap above its lane and the channel. The flow stops if a violation or a
slew miss is left. Two more sessions, one a mode at FF, then meet the hold that the route
took back by threshold voltage alone, on the same footprints and wires: a gate of the data
path first, then the launching register.

The lane grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over the macros, whose
supply pins are on M4. Its supply pins are its M6 straps. The top grid adds M7 straps over
the whole die, joined to the lanes' M6 pins, and its supply pins are on M7. The static IR
drop limit of 2% is shared as 1% for the lane and 1% for the top, with 1.0 mW for each
macro.

Clock tree
----------

The ``clk_core`` pin sits at the middle of the north edge. Every register of the clk_core
family (clk_core, clk_half and clk_qtr, at the top and in the lanes) is built to one target
arrival from that pin, at each corner. The budget is put together from the lane's own
insertion, the top's feed to each lane's ``clk_core`` pin, the top's clk_core tree, and
each divider with the tree behind it.

The lane's insertion is fixed once the lane is routed, and the top is built round it. Its
pin-to-register latency is taken from the lane's timing view, which the top's tree
builder also reads, and its spread from the lane's clock report. The budget below was set
on the figures in the table, from an earlier routed lane (lane-eco-2); a lane routed
since is read from its own clock report.

=============================================  ===================  ===================
lane, clk_core pin to its registers            SS, mean (range)     FF, mean (range)
=============================================  ===================  ===================
clk_core registers and stage-1 macros          266 ps (246 to 320)  164 ps (148 to 205)
clk_half registers, through the divider        257 ps (242 to 273)  150 ps (140 to 165)
clk_qtr registers, through the divider         222 ps (214 to 228)  137 ps (127 to 143)
=============================================  ===================  ===================

The target arrival T is 490 ps at SS and 300 ps at FF, for the mean arrival of each
group of registers. It is the lane's clk_core mean on top of a feed P of 224 ps at SS
(136 ps at FF), which the top can reach at every lane from the pin with margin. The
budget is as follows.

=============================================  ===========  ===========  ==============
step                                           SS           FF           tolerance
=============================================  ===========  ===========  ==============
top, pin to each lane's ``clk_core`` pin (P)   224 ps       136 ps       13 ps, half a
                                                                         delay buffer
lane registers                                 P + lane     P + lane     the lane's own
                                                                         spread
top clk_core registers                         T = 490 ps   T = 300 ps   20 ps
top divider, its gates' clock pins             T - 45 ps    T - 30 ps    as the tree
                                               - clk_half   - clk_half   allows
                                               tree         tree
top clk_half registers and read-buffer macros  T = 490 ps   T = 300 ps   40 ps SS,
                                                                         25 ps FF
=============================================  ===========  ===========  ==============

At the middle of each tolerance the targets are met with margin at SS. Between the top's
clk_core registers and a lane's clk_qtr registers (the reset and alignment registers) the
difference is T - (P + 214) = 52 ps. Between a lane's clk_half registers (466 to 497 ps)
and the top's (450 to 530 ps) it is at most 64 ps, and between the top's clk_core and
clk_half registers 60 ps. clk_core spans 470 to 544 ps across the hierarchy, a skew of
74 ps, and its latest register is 56 ps inside the insertion limit. The tolerances add
up against the crossing limit in one case only: with a lane fed 13 ps early and the
top's clk_core registers 20 ps late, the top's clk_core against that lane's clk_qtr
registers reaches 85 ps, over the 80 ps limit. The crossing is therefore measured on the
extracted layout, pair by pair, and not taken from the budget.

The tree is built in three steps, each on a closer estimate of the wires than the one
before.

1. The tree builder balances the top's clk_core registers against the lanes, which it
   takes as macro sinks with the latency of their view. The step after it
   (flow/ct_top/post_cts.tcl) first matches the four lane pins one by one, then delays
   the top's clk_core registers, the lanes or the top's divider gates until all three
   groups meet the latest of them, on placement's estimate of the wires.
2. Once the tree stage's repairs are done, the same balance runs again on a global route
   of its own (flow/ct_top/clock_balance.tcl), because placement's estimate of the lanes'
   pins is off by tens of picoseconds. It shortens or lengthens the divider gates' chain and
   delays the lanes and the top's clk_core registers, and the global route stage that
   follows routes the edits. The chain's buffer (26 ps at SS) sets the step, so each group
   lands within 13 ps of the target, and the lanes' rest is trimmed by the threshold
   voltage of their delay buffers: each buffer in SLVT takes about 9 ps off and each in
   RVT adds about 12 ps.
3. Routed, the lanes' pins come out later than on that global route. The post-route
   repair's first session therefore measures, on the routed database at SS, each lane's
   pin arrival plus the lane's own latest clk_core register (from the clock report of the
   routed lane) against the top's earliest clk_core register. While that lies more than
   85 ps after it, it makes the lane's delay buffers faster by one threshold voltage step
   at a time, on the same footprints and wires. The estimate is held 15 ps inside the
   100 ps limit because flat timing, which drives the clock port with no cell, reads the
   top's registers about 9 ps earlier. The step runs again after the post-route repair's
   last route. The route fix after that route (flow/ct_top/route_fix.tcl) measures each
   lane with its delay buffers all made SLVT, and a lane still over 85 ps loses the delay
   buffer that drives its pin. Its other delay buffers go back to RVT, the net to the pin
   is routed again, and the threshold voltage step after the route fix makes them faster
   only as far as the lane needs.

Clock nets are routed on M4 to M7 without the tree's non-default rule. Hold repair then
takes only what the arrivals leave.

The divided trees start at the outputs of the divider's clock gates. The gates' clock pins
are tapped early from the tree, because core-to-half and core-to-quarter paths lose setup
if the gate's delay comes on top of the clk_core arrival and fail hold at the fast corner
if it is overcorrected. The SRAM clock pins hang on the register tree. The tree builder
puts each read-buffer macro's two clock pins (25 fF each) on a leaf with flops, whose
clock slew at TT the macro's load would take over the limit, so the post-route repair
gives each read-buffer macro a leaf buffer of its own beside that leaf buffer, on the
same parent net.

The run records (clock tree) give the figures that set each of these steps.

============================================================  ========
clock target                                                  limit
============================================================  ========
insertion, pin to flop, clk_core                              600 ps
insertion, pin to flop, clk_half and clk_qtr                  700 ps
skew within a domain inside a lane                            80 ps
skew within a domain across the hierarchy                     100 ps
launch-to-capture arrival, clk_core and a divided clock       80 ps
launch-to-capture arrival, a lane's divider and the top's     100 ps
============================================================  ========

Budgets
-------

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane's SDC gives each port an external delay counted from the mean clock arrival at the
lane's registers. The lane's share is the period less the setup uncertainty (3%) and
the external delay. Minimum delays are 0 at all lane ports. The lane meets hold against
a zero external delay and the top repairs the rest, including the skew between dividers,
on its side of the pin.

=======================================  ========  ==========  ==========  =============
ports                                    clock     external    lane share  lane estimate
=======================================  ========  ==========  ==========  =============
``bf_valid``, ``bf_first``, ``bf_data``  clk_core  0.60 in     0.37        0.05
``rst_n``, ``div_align``                 clk_core  0.45 in     0.52        0.27
``wr_link_*``, ``rd_link_credit``        clk_half  1.50 out    0.44        0.10
``rd_link_*``, ``wr_link_credit``        clk_half  1.50 in     0.44        0.03
``mac_*`` outputs                        clk_qtr   1.80 out    2.08        0.10
``mac_tready``                           clk_qtr   1.80 in     2.08        0.30
``ring_in_*``, ``cfg_rst_n``             cfg_clk   5.50 in     4.20        0.10
``ring_out_*``                           cfg_clk   5.50 out    4.20        0.10
``scan_in``, ``scan_en`` (shift)         10 ns     3.50 in     6.20        0.40
``scan_out`` (shift)                     10 ns     3.50 out    6.20        0.10
=======================================  ========  ==========  ==========  =============

All figures are in ns. ``test_mode`` is a constant in each mode. The external delays at the
``bf_*`` and ``mac_*`` ports are the top's pin budgets (0.45 ns and 1.6 ns) plus the top's
port buffer and side-channel wire (0.15 ns and 0.2 ns). The ``rst_n`` and ``div_align``
budget covers the top's distribution flop and its wire to lane 3 (0.35 ns) and the skew
between the top's and the lane's clk_core registers. The lane's path from ``div_align`` ends
on the divider's count flop and on the enables of its clock gates, whose clock is about
0.17 ns early, which leaves 0.35 ns for the pin to those inputs. The ring budgets cover a hop
from one lane's south edge to the next lane's and lane 3's path to the top's ``ring_out``
pins with their 5 ns budget. The scan budgets add 0.5 ns of top wire from the south pins to
the 3 ns pin budget, and in functional mode the scan ports take 30% of their chain's clock.

The write and read links are the tightest case by distance. The path of lane 3's write link
is estimated below at the slow corner from the kit's RVT Liberty tables and the platform's
layer RC.

====================================================================  ========
item                                                                  estimate
====================================================================  ========
launch flop clock-to-output (DFFHQNx2)                                92 ps
lane wire, 11 um on M5                                                below 1 ps
top wire, 166 um on M7, four BUFx4 repeaters in the channels          234 ps
capture setup                                                         11 ps
5% late derate on the data path                                       17 ps
5% derate on the unshared clock paths (2 x 5% of about 450 ps)        45 ps
setup uncertainty (3%)                                                60 ps
skew allowed between the lane's divider and the top's                 100 ps
total                                                                 560 ps
====================================================================  ========

The path needs about 560 ps of the 2,000 ps period. The split gives the lane 0.44 ns for an
estimated 0.10 ns and the top 1.50 ns for an estimated 0.41 ns (write link) or 0.50 ns
(read link, which adds the top's launch flop). Both sides have three to four times their
need. At the fast corner the shortest link (lane 0, one repeater) takes about 65 ps, less
than the hold requirement when the capture clock is late by the full 100 ps. The top
adds hold delay on those wires.

DDR read latency
~~~~~~~~~~~~~~~~

The read latency is counted in clk_half cycles from the AR handshake to the first R beat of
that burst, with the R channel otherwise free. The memory returns a burst's 8 beats on
consecutive cycles and the B response within the same latency of the W handshake.

While a block is sent, each lane drains one packet per frame time P (138 clk_half cycles at
the full stream rate, 179.5 at the line rate). The last quarter of packet g is released when
the macro read of its last beat is issued. The 4 read credits let the sender run up to 4
beats (P/8) ahead of the lane, so that happens about P/8 before packet g ends. Its AR for
packet g+2 follows, and packet g+2 must be complete in slot g mod 2 when packet g+1 ends,
one frame time later. With the four lanes in step, the burst can wait behind the bursts of
the other three lanes, and its last beat arrives up to L + 31 cycles after the AR. With
about 4 more cycles from the release to the AR and from the last R beat to the start of
the packet, the frames follow each other without a gap while

    L <= 9P/8 - 35 cycles

which is 120 cycles (240 ns) at the full stream rate and 167 cycles (334 ns) at the line
rate. The budget is L = 90 clk_half cycles (180 ns), and the workload runs at that latency.

Above the gap-free limit the lane still keeps up as long as each block is sent before the
block after next is due, 8,192 clk_half cycles after its start. The last write of a block is
answered about 4,360 + L cycles after the block's first sample (the four lanes' last buffers
take 256 cycles of the W channel), the first packet of the four lanes is complete about
L + 134 cycles later, and the 16 frames then take 16 P or, above the gap-free limit,
15 (7P/8 + L + 35) / 2 + P cycles.

======================================  ===================  ===================
figure (estimate, four lanes in step)   full stream rate     25GbE line rate
======================================  ===================  ===================
gap-free read latency                   120 cycles (240 ns)  167 cycles (334 ns)
slack per block at the budget of 90     1,310 cycles         646 cycles
                                        (2.6 us)             (1.3 us)
latency above which blocks drop         about 250 cycles     about 219 cycles
                                        (500 ns)             (438 ns)
======================================  ===================  ===================

The figures take every burst to wait behind the other three lanes, which the spread between
the lanes makes rarer, so they are on the safe side.

The slack at the budget is also the MAC stall that a lane rides out once per block without
a drop. At four times the budget (360 clk_half cycles) the latency is above both drop
limits, whole blocks are dropped and counted, and the lane returns to no drops once the
latency is back at the budget.

Write stall
~~~~~~~~~~~

A W stall (``axi_wready`` low) fills the landing buffer (2 per lane) and then the burst FIFO
(``LANE_FIFO_DEPTH`` = D entries), and the stage-1 reader then stops. The reader must finish
a buffer within 1,024 ns of receiving it. Without a stall, the four lanes' 256 bursts of
one buffer take 512 ns of the W channel. After a stall of S ns the W channel drains
round-robin, and a lane's reader finishes when its 64 - (D + 2)-th burst has been accepted.
A lane alone drains more slowly, because its two write credits carry 2 transfers per 7
clk_half cycles. A buffer is therefore dropped, to within a few ns of arbitration, when

    S > 512 + 8 (D + 2) ns

with the four lanes in step, or S > 1024 - 7 (62 - D) ns with one lane alone.

=====================  ===================  ===================
burst FIFO depth D     four lanes in step   one lane alone
=====================  ===================  ===================
2                      544 ns (272 cycles)  604 ns (302 cycles)
4                      560 ns (280 cycles)  618 ns (309 cycles)
6                      576 ns (288 cycles)  632 ns (316 cycles)
=====================  ===================  ===================

Each entry adds only 8 ns (7 ns for one lane alone), and the depth is chosen for area, as
planned. A longer stall drops about one buffer per 1,024 ns that it lasts, each as a
counted skip tag, and the lane recovers within one buffer time after the stall. These are estimates that leave out one or
two pipeline flops on each side.

Size
~~~~

The counts below were measured at first synthesis, as flat cell counts from the flow's
synthesis report (the commit is given in the Targets section of the project README).

===========  ==================  ==================  ======
level        cells, planned      cells, measured     macros
===========  ==================  ==================  ======
ct_lane      26,000 each         25,562 each         4
ct_top own   15,000              about 33,950        8
block        119,000             about 136,200       24
===========  ==================  ==================  ======

The lane was synthesized at ``LANE_FIFO_DEPTH`` = 4. The burst FIFO costs about 1,100 cells
an entry, so a depth of 3 would give about 24,500 cells and a depth of 5 about 26,700. Of
the legal depths 2 to 6, 4 comes nearest to 26,000 cells and is kept.

The top's own logic is about 18,950 cells (2.3 times) above the plan's estimate. It divides
as follows.

=========================================  =========
unit                                       cells
=========================================  =========
ct_wr_arbiter                              23,939
ct_rd_buffer                               3,961
ct_rd_sequencer                            3,627
ct_top_regs                                2,025
ct_ring_node, ct_reset_ctrl, ct_clk_div    about 400
=========================================  =========

Most of the write arbiter is its landing buffers and the select that feeds W. At first
synthesis they held 16 entries (4 lanes by 4 entries) of 257 bits each, 4,112 bits, and
each bit is a flop with a hold mux in front of it, because ASAP7 has no enable flop. The W
register then selected one of the 16 entries. The placed top then put about 12,700 cells
in the channels between the lanes, where only buffers belong. Two write credits carry a
lane's bursts with room to spare (a lane needs one transfer per 8 clk_half cycles on
average and the credit loop is about 7 cycles), and the message model of the memory path
was checked with two, so ``WR_CREDITS`` was lowered from 4 to 2. That halves the landing
buffers and the W select. It shortens the W stall that four lanes in step ride out by
16 ns, and the stall that one lane alone rides out by far more, because the credits set its
drain rate (see Write stall). The plan's estimate left out this cost of the landing
buffers. Nothing was added to reach a size, and no function was left out to meet the
estimate, so the difference is carried as measured.

The fakeregfile_128x64 model has only a typical view, so any figure that includes a macro
path is an estimate at all corners. Measured figures are recorded with the runs that
produced them.
