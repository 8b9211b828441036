.. ===========================================================================
.. interface.rst  Alhena-VVP ports, protocols and register map
.. ===========================================================================

==============================================================
Alhena-VVP Volumetric View Projector: Interface Specification
==============================================================

1. Ports
========

The VVP takes four beamformer sample streams on its west edge and sends the
merged views to the frame buffer on its east edge. Its core runs at 115 MHz
from its own PLL, and a 25 MHz register ring programs the PLL, the geometry
table and the lanes' gain curves.

1.1 Top-level ports
-------------------

The top-level ports are listed below. ``N`` is the lane, 0 to 3. Every reset
is asserted asynchronously and released in the clock named in its row.

====================  =====  =====  ==============  ==============================================
Port                  Dir.   Width  Clock           Function
====================  =====  =====  ==============  ==============================================
``bf_clk``            in     1                      beamformer link clock, 100 MHz
``bf_rst_n``          in     1      ``bf_clk``      beamformer domain reset, active low
``bfN_data``          in     16     ``bf_clk``      sample amplitude or encoder position
``bfN_law``           in     8      ``bf_clk``      focal law of a header
``bfN_flags``         in     4      ``bf_clk``      word kind and flags
``bfN_valid``         in     1      ``bf_clk``      word valid
``bfN_ready``         out    1      ``bf_clk``      link ready, registered
``fb_clk``            in     1                      frame-buffer link clock, 100 MHz
``fb_rst_n``          in     1      ``fb_clk``      frame-buffer domain reset, active low
``fb_data``           out    32     ``fb_clk``      merged view word
``fb_first``          out    1      ``fb_clk``      first word of a packet
``fb_last``           out    1      ``fb_clk``      last word of a packet
``fb_valid``          out    1      ``fb_clk``      word valid
``fb_ready``          in     1      ``fb_clk``      frame buffer ready, without a boundary register
``ring_clk``          in     1                      register ring clock, 25 MHz
``ring_rst_n``        in     1      ``ring_clk``    ring domain reset, active low
``ring_in``           in     8      ``ring_clk``    ring byte from the ring master
``ring_in_valid``     in     1      ``ring_clk``    ring byte valid
``ring_out``          out    8      ``ring_clk``    ring byte back to the ring master
``ring_out_valid``    out    1      ``ring_clk``    ring byte valid
``pll_ref_clk``       in     1                      PLL reference, 25 MHz
``core_rst_n``        in     1      ``core_clk``    core domain reset, active low
``scan_clk``          in     1                      core clock while ``test_mode`` is 1, 25 MHz
``test_mode``         in     1      static          test mode
``scan_en``           in     1      test            scan shift enable and clock gate test enable
``scan_in``           in     48     per chain       scan chain inputs
``scan_out``          out    48     per chain       scan chain outputs
====================  =====  =====  ==============  ==============================================

The clocks are described in the specification, Section 2.1, and the port
timing budgets in Section 7.1 there. The pin sides are given in the
integration notes, Section 3.

2. Links
========

2.1 Beamformer links
--------------------

Each lane has its own link ``bfN``, clocked by ``bf_clk``. A word moves at
every rising edge of ``bf_clk`` at which ``bfN_valid`` and ``bfN_ready`` are
both high, and at no other edge. The word and its valid go straight into
registers at the boundary.

``bfN_ready`` is a register, so it answers one edge late. It stays high while
the stored words, the word in the port register and the word that the current
ready still admits come to 31 or fewer. A source may therefore send at every
edge at which it sees ``bfN_ready`` high, and no word is ever dropped. The
input FIFO holds 33 words when full, 32 stored and one in its head register.

2.2 Frame-buffer link
---------------------

The merged words leave on one link clocked by ``fb_clk``. A word moves at
every rising edge of ``fb_clk`` at which ``fb_valid`` and ``fb_ready`` are
both high. ``fb_valid``, ``fb_data``, ``fb_first`` and ``fb_last`` come from
registers, and a word stays on the port unchanged until it moves. With
``fb_ready`` held high the link carries one word per ``fb_clk`` cycle. The
frame buffer may hold ``fb_ready`` low for any time, and no word is lost,
because readout grants wait for room in the output FIFO (Section 5.4).

``fb_ready`` drives the load enable of the output registers directly and has
no register of its own. A ready that went into a register first would act one
edge late, and the output registers could then not carry one word per
``fb_clk`` cycle under the rule above. This is the one input without a
boundary register, and it has the same outside delay as the other link inputs
(the specification, Section 7.1).

2.3 Packets
-----------

Each readout leaves as one packet. ``fb_first`` is set on the first word of a
packet and ``fb_last`` on its last word, and the packets leave in the order of
the markers on the beamformer links. Their contents are given below, where
``s`` is the retired row.

==========  ======  ==================================================================
Packet      Words   Contents
==========  ======  ==================================================================
retire      32      Words 0 to 15 hold top-view row ``s`` in index order, word ``t``
                    holding index bins ``4t`` to ``4t+3``. Words 16 to 31 hold end-view
                    row ``s`` in depth order, word ``16+t`` holding depth bins ``4t`` to
                    ``4t+3``.
frame end   1,024   Word ``w`` holds index bin ``w >> 4`` and depth bins
                    ``4*(w mod 16)`` to ``4*(w mod 16)+3`` of the side view.
==========  ======  ==================================================================

3. Word Formats
===============

3.1 Beamformer words
--------------------

Each beamformer word is 28 bits wide (``bfN_data[15:0]``, ``bfN_law[7:0]``,
``bfN_flags[3:0]``). Its kind is coded in ``flags[1:0]`` as shown below.

================  ================  ==============================================================
``flags[1:0]``    Kind              Meaning of the other fields
================  ================  ==============================================================
``00``            sample            ``data`` is the signed 16-bit echo amplitude. ``flags[2]`` = 1
                                    marks a blank sample, which advances the ray but is not
                                    written. ``flags[3]`` and ``law`` are ignored.
``01``            A-scan header     ``data`` is the 16-bit encoder position (scan position),
                                    ``law`` the focal law and ``flags[3:2]`` the leg limit L
                                    (0 means 3).
``10``            retire marker     Retires the oldest scan row. ``data`` is the marker number.
                                    ``flags[3:2]`` and ``law`` are ignored.
``11``            frame-end marker  Exports and clears the side view. ``data`` is the marker
                                    number. ``flags[3:2]`` and ``law`` are ignored.
================  ================  ==============================================================

Every lane must carry every marker, in the same order. The beamformer
numbers its markers, retire and frame-end markers in one sequence, and
increments the number by one (modulo 2^16) from each marker to the next. The
four copies of one marker carry the same number. The number starts at any
value and is used only to pair the lanes' markers (Section 5.3). A sample
before the first header after a core reset is dropped.

3.2 Geometry entry
------------------

The geometry table holds one 64-bit entry for each of the 256 focal laws.
All positions are in view bins with 10 fraction bits (1/1024 bin). The fields
are listed below.

===========  =================  ========  ================================================
Bits         Field              Format    Meaning
===========  =================  ========  ================================================
``[63:48]``  ``index_start``    u6.10     index position of the ray at its entry point
``[47:32]``  ``index_step``     s5.10     index advance per sample, two's complement
``[31:16]``  ``depth_step``     u6.10     depth advance per sample
``[15:8]``   ``thickness``      u6.2      wall thickness T in depth bins
``[7:0]``    ``delay``          u8        samples before the ray enters the wall
===========  =================  ========  ================================================

3.3 Pixels and view words
-------------------------

A pixel is an unsigned 8-bit amplitude, and an empty pixel is 0. A view word
holds four pixels, pixel ``k`` in bits ``[8k+7:8k]``.

4. Lane Function
================

Each lane maps its samples into three orthographic views of the weld and
exports them on markers. The top view is scan position by index position and
the end view scan position by depth, each a ring of 32 scan rows. The side
view is index position by depth, 64 by 64 pixels.

4.1 Ray mapping
---------------

A header starts an A-scan. It loads the geometry entry of its law, its scan
position ``P`` and its leg limit ``L``, and sets the sample count ``n`` to 0.
Each following sample, blank or not, has the current ``n``, after which ``n``
increments and saturates at 65535. A sample with count ``n`` is mapped as
follows:

1. If ``n < delay`` the sample is dropped. Otherwise ``m = n - delay``.
2. ``x = index_start + m * index_step`` and ``z = m * depth_step``, exact
   integers in 1/1024 bin, with ``index_step`` signed.
3. ``T = thickness * 256``. If ``T = 0`` the sample is dropped.
4. The ray is folded. If ``z < T`` then ``d = z`` (leg 1). Else if ``z < 2T``
   then ``d = 2T - z`` (leg 2, reflected at the backwall). Else if ``z < 3T``
   then ``d = z - 2T`` (leg 3, reflected at the top surface). A sample on a
   leg above ``L`` (``z >= L*T``), or with ``z >= 3T``, is dropped.
5. The index bin is ``i = floor(x / 1024)`` and the depth bin is
   ``j = floor(d / 1024)``. A sample with ``i`` outside 0 to 63 is dropped.
   ``j`` is always below 64 because ``T`` is below 64 bins.
6. A blank sample is dropped after ``n`` has been counted.

The lane saturates its accumulators, and every drop decision and every bin
equals the exact result.

4.2 Scan window
---------------

Each lane keeps a 16-bit retire count ``B``, cleared by the core reset and
incremented when the 32nd grant of a retire readout reaches the lane. The top
and end views hold scan positions ``B`` to ``B + 31``, and row
``s = P mod 32`` holds position ``P``. A sample whose ``P - B`` (16-bit,
modulo 2^16) is 32 or more is dropped from the top and end views. The side
view has no scan axis and takes every sample that Section 4.1 keeps, whatever
its scan position.

4.3 Amplitude
-------------

The pixel of a sample is computed from its data ``a`` (signed 16-bit) and its
count ``n`` in three steps:

1. Rectify. ``r = |a|``, with -32768 giving 32767.
2. Gain curve. The lane holds ``GAIN_POINTS`` points ``g[0]`` to
   ``g[GAIN_POINTS-1]`` (u4.8, 256 is unity) and a segment shift ``S``, which
   is ``GAIN_SHIFT`` limited to 8. With ``q = n >> S`` the gain is
   ``G = g[GAIN_POINTS-1]`` if ``q >= GAIN_POINTS-1``. Otherwise, with
   ``f = n mod 2^S``, ``G = g[q] + floor((g[q+1] - g[q]) * f / 2^S)``.
3. Scale and saturate. ``pixel = min(255, floor(r * G / 2^15))``.

4.4 View addressing
-------------------

Each view is a max-write store, in which a kept sample sets the addressed
pixel to the larger of its old value and the sample's pixel. The addresses
are given below.

=========  ==========================  ======================  =============
View       SRAM                        Word address            Pixel
=========  ==========================  ======================  =============
top        top ring, 512x32            ``{s, i[5:2]}``         ``i[1:0]``
end        end ring, 512x32            ``{s, j[5:2]}``         ``j[1:0]``
side       side SRAM ``i[5]``, 512x32  ``{i[4:0], j[5:2]}``    ``j[1:0]``
=========  ==========================  ======================  =============

A sample dropped from the top and end views by the scan window is still
written to the side view. Samples and readout operations act on the views in
the order in which they reach the lane. Their outcome when they meet on one
word is given in Section 10.

4.5 Readout
-----------

A retire marker reads and clears row ``B mod 32`` of the top view (16 words,
index order) and then of the end view (16 words, depth order), and then
increments ``B``. A frame-end marker reads and clears the side view, 512
words of side SRAM 0 and then 512 of side SRAM 1, in address order. The
readout is destructive, and each word read is written back as zero. A
marker's data field is ignored.

Each readout word needs one grant from the top on ``rd_ready``
(Section 11.2).

5. Distributor and Merger
=========================

5.1 Word flow
-------------

The distributor pops each lane's FIFO head into a fixed-delay pipeline to its
lane. Every word, whatever its kind, reaches the lane's input port 8 core
cycles after its pop, and so does every readout grant. The four lanes are
popped independently. A sample or header is popped in a cycle in which the
lane's registered ``in_ready`` is high and no readout is granting.

A header is not popped within three cycles after the previous header of its
lane. The header's own pop counts as the first cycle of its 4-cycle spacing
window, so the shortest A-scan that keeps full rate is four words (a header
and three samples).

5.2 Geometry slots
------------------

The geometry table has one port. A free-running 2-bit slot counter gives lane
``k`` the cycles in which it equals ``k``. A header is served in its lane's
first slot at least 2 cycles after its pop, which falls 2 to 5 cycles after
the pop, and reaches its lane with its entry attached, without waiting.

The ring reaches the table through the root (Section 8.1). A write to words 0
to 2 of an entry goes to a staging register and completes in the next cycle.
A read, and a write to word 3, wait for a slot whose lane has no header to
serve, use that slot and complete two cycles after it. A word-3 write stores
the three staged words and its own as one entry. The staging register serves
every law, so a word-3 write stores the words 0 to 2 written last, whatever
their law. The table serves one ring access at a time.

5.3 Markers
-----------

Markers are inspected at the four FIFO heads without popping. The markers are
popped when all of the following hold:

* all four heads hold a marker, the four marker numbers are equal, and every
  lane's registered ``in_ready`` is high,
* the previous readout has issued all its grants,
* the output FIFO's free count exceeds the words already granted and not yet
  written, which reserves the credit of the first word of the new readout.

The four markers are then popped in one cycle, so the lanes retire in
lockstep. The new readout's grants are paced by the credits (Section 5.4),
and its marker reaches the lanes after the last grant of the previous
readout.

A marker at a head is behind when another head holds a marker whose number
is ahead of it, that is 1 to 32,767 higher modulo 2^16. A marker that is
behind is popped alone in the cycle after it is found behind, and discarded.
It never reaches its lane, and ``MARKER_SKIPPED`` is set. Words other than
markers are never discarded. After a flush of some input FIFOs the lanes so
pair their markers again at the first number that all four carry. Each
discarded marker set retires no row, so the rows of later retires come out
one packet later for each.

No word of any kind is popped while ``TABLE_VALID`` is 0 (Section 8.1). The
words wait in the input FIFOs.

5.4 Grants
----------

After popping retire markers the distributor issues 32 readout grants, and
after frame-end markers 1,024. The first grant is issued in the cycle after
the pop, and each grant goes to all four lanes in the same cycle, one grant
per cycle at most. A grant is issued only while the output FIFO's free count
exceeds the words already granted and not yet written, so no word of a
destructive readout is ever dropped. The free count is registered, so a
credit returns one cycle after the merger's write. No word is popped for any
lane until the last grant of a readout has been issued.

5.5 Merger
----------

The merger takes the byte-wise maximum of the four lanes' readout words and
writes it into the output FIFO, which holds 32 words. A lane whose
``rd_valid`` is low adds empty pixels. If the lanes' ``rd_valid`` differ in a
cycle, the valid words are merged and ``READOUT_SKEW`` is set. ``fb_last`` is
the OR of ``rd_last`` over the valid lanes, and ``fb_first`` is set on the
first valid word after a last word and on the first word after a core reset.

6. Performance
==============

The limits below are requirements and bind verification. The design values
were measured in simulation of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 20

   * - Figure
     - Definition
     - Limit
     - Design
   * - Retire latency
     - Core cycles from the pop of retire markers to the write of the first
       merged word into the output FIFO.
     - 28
     - 26
   * - Lost cycles per retire (``bench_lane_lost_cycles_per_retire``)
     - Core cycles per retire in which a lane took no word, measured between
       frame ends with every input FIFO kept full.
     - 32
     - 32
   * - Frame-end cost
     - Core cycles from the pop of frame-end markers to the pop of the next
       word.
     - 1,250
     - 1,171 to 1,173

A lane takes one word each core cycle, so the four lanes take up to
460 Msamples/s at 115 MHz. Each retire costs every lane its 32 grant cycles.
A retire marker is popped as soon as the previous readout has issued its
grants and one credit is free, so a lane loses only the 32 grant cycles of
each retire while the frame-buffer link keeps up. With ``fb_clk`` at 100 MHz
and ``fb_ready`` held high the link takes 32 words in 37 core cycles, so a
row of 5 or more words per lane, its header, samples and marker counted,
loses no more cycles than a long row. A frame end exports 1,024 words at the frame-buffer
link's rate, and no lane takes a word meanwhile.

The stage split behind the retire latency is derived in the specification,
Section 3.2.

7. Register Ring
================

7.1 Packets
-----------

The register ring runs on ``ring_clk`` from ``ring_in`` through the root node
(hop 0) and the nodes of lanes 0 to 3 (hops 1 to 4) to ``ring_out``. A packet
is four bytes on consecutive cycles with ``ring_in_valid`` high, and packets
may follow each other without a gap. A gap in ``ring_in_valid`` ends a packet,
and the bytes of an incomplete packet are removed from the ring.
``ring_in_valid`` must be low until the third ``ring_clk`` edge after
``ring_rst_n`` is released. The bytes are laid out as shown below.

======  ======================================================================
Byte    Contents
======  ======================================================================
0       ``[7]`` write (1) or read (0), ``[6:4]`` hop count, ``[3]`` fail flag
        (0 when sent), ``[2:0]`` address bits ``[10:8]``
1       address bits ``[7:0]``
2       data bits ``[15:8]``
3       data bits ``[7:0]``
======  ======================================================================

7.2 Hops and delays
-------------------

Every node decrements the hop count of every packet, modulo 8, and serves a
packet that arrives with hop count 0. A packet sent with hop count ``h`` of 0
to 4 is therefore served by node ``h`` and leaves it with hop count 7, so no
later node serves it. A packet sent with hop count 5 to 7 passes unserved.
Every packet leaves ``ring_out`` with its hop count 5 lower, modulo 8, than
it was sent.

Each node delays the byte stream by 10 ring cycles. Each partition port has
its own top-side ring register, and so do ``ring_in`` and ``ring_out``, so
two registers lie between lanes. The delays along the ring are listed below.

============================================================  ===========
Path                                                          Ring cycles
============================================================  ===========
``ring_in`` register                                          1
Root node                                                     10
Root to lane 0, one top-side register                         1
Each lane, port to port, node and its two boundary registers  4 x 12
Between lanes, two top-side registers                         3 x 2
Lane 3 to ``ring_out``, two top-side registers                2
Total, ``ring_in`` to ``ring_out``                            68
============================================================  ===========

7.3 Accesses
------------

A node serves a packet when its byte 3 arrives, and puts the answer into the
same packet as it leaves. A read's data replaces bytes 2 and 3, and the fail
flag is set in byte 0 when the access fails.

A ring-domain access never fails. A write takes effect in the ring cycle after
byte 3 arrives, and a read returns the register's value in the cycle in which
byte 3 arrives.

A core-domain access crosses to ``core_clk`` through a four-phase request and
acknowledge handshake, which starts when byte 3 arrives. A read fails when
its data comes too late for its packet. At the rated clocks every register
read of a lane and of the root is in time, and a read of the geometry table
can be late only while headers hold its slots (Section 10). A node is busy
from serving a core-domain access until its answer has left and the handshake
is idle again. An access refused as busy does not extend the busy window.
Two core-domain accesses to one node therefore need at least three idle ring
cycles between their packets: the second of two accesses with fewer than
three idle ring cycles between them fails. The outcome of every core-domain
access is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition when byte 3 arrives, or later
     - Write
     - Read
   * - Served in time
     - done, no fail flag
     - data returned, no fail flag
   * - Node busy with an earlier core-domain access
     - fail flag, write dropped
     - fail flag, zero data
   * - Node's core domain in reset
     - fail flag, write dropped
     - fail flag, zero data
   * - Core reset seen by the node before the core domain has answered
     - fail flag, write may have taken effect
     - fail flag, zero data
   * - Answer too late for its packet
     - no fail flag, done when the core domain serves it
     - fail flag, zero data

A node sees a core reset only on its own ``ring_clk`` edges, through the
synchronizer of the core domain's out-of-reset flag, and drops a pending
request at the third or fourth ring edge after the reset reaches it. The
core domain ignores a request that is still raised when it leaves reset, so
an access is served at most once and never after a core reset that follows
the arrival of its byte 3. An access whose byte 3 arrives while the node has
not yet seen the reset may be served after the release as a new access.
Outside these cases an access that is late still completes in the core
domain, and the node stays busy until it has. A ring reset withdraws a
pending request at once, so the core domain serves it only if it has already
taken it.

A minimum-length core reset keeps the out-of-reset flag low for at least
47 ns at the root node (30 ns at the port and two core cycles of release),
which is longer than one ring cycle, so the node never misses it.

8. Register Map
===============

8.1 Root registers (hop 0)
--------------------------

Every root address below 0x400 except ``CORE_STATUS`` and ``TABLE_CTRL`` is
in the ring domain.
Addresses that are not listed read zero, ignore writes and never fail, and
bits that are not listed read zero. The root's registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 11 15 8 8 10 48

   * - Address
     - Register
     - Domain
     - Reset
     - Access
     - Fields
   * - 0x000
     - ``PLL_CTRL``
     - ring
     - 0
     - RW
     - ``[0]`` PLL enable. The PLL's ``EN`` pin is held low while
       ``test_mode`` is 1, whatever the register holds.
   * - 0x001
     - ``PLL_DIV``
     - ring
     - none
     - RW
     - ``[3:0]`` R, ``[11:4]`` F, ``[13:12]`` D. Loads only while
       ``PLL_CTRL[0]`` is 0, whatever the ``EN`` pin. A write while
       ``PLL_CTRL[0]`` is 1 is ignored and sets ``DIV_IGNORED``. Keeps its
       value through a ring reset.
   * - 0x002
     - ``RING_STATUS``
     - ring
     - 0
     - RO, W1C
     - ``[0]`` PLL lock, synchronized to ``ring_clk`` (RO). ``[1]``
       ``DIV_IGNORED``, sticky (W1C). ``[2]`` core domain out of reset, a
       core-domain flip-flop synchronized to ``ring_clk`` (RO).
   * - 0x003
     - ``CORE_STATUS``
     - core
     - 0
     - W1C
     - ``[0]`` ``MARKER_MISMATCH``, ``[1]`` ``READOUT_SKEW``, ``[2]``
       ``MARKER_SKIPPED``. All are sticky.
   * - 0x004
     - ``TABLE_CTRL``
     - core
     - 0
     - RW
     - ``[0]`` ``TABLE_VALID``. The host sets it once the geometry table
       holds every law in use. The distributor pops no word while it is 0
       (Section 5.3). Every core reset clears it.
   * - 0x400 to 0x7FF
     - ``GEOMETRY``
     - core
     - none
     - RW
     - Word ``w`` of the entry of ``law`` at ``0x400 + 4*law + w``, holding
       entry bits ``[16w+15:16w]``. Writes to words 0 to 2 are staged, and a
       write to word 3 stores the entry (Section 5.2). A read returns the
       stored entry, never the staged words.

8.2 Lane registers (hops 1 to 4)
--------------------------------

Every lane register is in the lane's core domain and takes its reset value
on the core reset. The lane answers every access one core cycle after its
request. ``GAIN_POINTS`` is a synthesis parameter of 32 to 128
(the specification, Section 10). Addresses from ``GAIN_POINTS`` to 0x0FF and
from 0x101 to 0x7FF read zero and ignore writes. They are in the core domain
like the registers. The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 8 8 46

   * - Address
     - Register
     - Domain
     - Reset
     - Access
     - Fields
   * - 0x000 + p
     - ``GAIN[p]``
     - core
     - 256
     - RW
     - ``[11:0]`` gain point ``p`` (u4.8), for ``p`` below ``GAIN_POINTS``.
       Bits ``[15:12]`` read zero.
   * - 0x100
     - ``GAIN_SHIFT``
     - core
     - 4
     - RW
     - ``[3:0]`` segment shift. Values above 8 act as 8 and read back as
       written.

9. Resets and Test Mode
=======================

9.1 Reset ports
---------------

Each clock domain has an active-low reset port. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. The core domain is also held in reset while ``PLL_CTRL[0]`` is 0 or
the PLL has not locked.

A reset of either side of an asynchronous FIFO flushes the whole FIFO. Each
side is cleared asynchronously by its own domain's reset only. The other
domain's reset reaches it through a two-stage synchronizer, on assertion as
well as on release, and clears it on its own clock edges, so a domain that
keeps running never sees a change between its edges. The flush is held on
both sides until both have been cleared, and it ends on the read side after
the write side. Transfers stop at the ports meanwhile: ``bfN_ready`` stays
low until the read side of its FIFO has been released, and ``fb_valid``
stays low while the read side of the output FIFO is flushed.

A flush of the output FIFO also discards the rest of a packet that it cuts.
From the flush on, the FIFO stores no word until the merger writes the first
word of a packet after both sides have been released. The discarded words
still return their credits, so the readout in progress completes in the core
and the next packet leaves whole, beginning with ``fb_first``.

The table below gives what each reset does alone and its minimum length,
which covers three cycles of the slowest clock that the reset must clear. An
assertion shorter than the minimum has no defined outcome.

================  ==========  ==========================================================================
Reset             Min. (ns)   Outcome of this reset alone
================  ==========  ==========================================================================
``bf_rst_n``      30          Flushes all four input FIFOs. The core, fb and ring domains keep running.
``fb_rst_n``      30          Flushes the output FIFO. The core, bf and ring domains keep running.
``core_rst_n``    30          Resets the core domain, flushes the input and output FIFOs, returns the
                              lane registers to their reset values, clears the lanes' views and
                              ``TABLE_VALID`` (Section 9.2). The bf, fb and ring domains keep running.
``ring_rst_n``    120         Resets the ring domain and drops packets in flight. ``PLL_CTRL[0]``
                              returns to 0, so the PLL stops and the core domain is held in reset until
                              the PLL is enabled and locked again. ``PLL_DIV`` keeps its value.
================  ==========  ==========================================================================

9.2 View clear
--------------

Reset clears the control flip-flops and never SRAM contents. The geometry
table's staging register has no reset and keeps its words through a core
reset. After every release of its
core reset each lane writes zero to all 512 words of its four SRAMs in
parallel. Its ``in_ready`` rises 515 core cycles after the release reaches
the lane's ``core_rst_n`` port, which is three core cycles after the input of
the top's core reset synchronizer is released. Beamformer words that arrive
meanwhile wait in the input FIFOs.

The geometry table is not cleared, and its contents are undefined after
power-up and after scan shift. A core reset can cut a table access or follow
clock cycles out of range while the PLL loses lock, so every core reset
invalidates the table by clearing ``TABLE_VALID``. No word is popped until the
host has loaded the laws in use again and set ``TABLE_VALID``. The bf and fb
resets alone leave the table and ``TABLE_VALID`` as they are. A ring reset
stops the PLL, so it holds the core domain in reset and clears the bit too.

9.3 Test mode
-------------

While ``test_mode`` is 1 the block behaves as follows:

* ``scan_clk`` replaces the PLL output as the core clock,
* the reset synchronizers are bypassed, and every domain takes its reset
  straight from its port, so that a reset also acts while the clocks are
  stopped,
* the core reset follows ``core_rst_n`` alone, without the PLL terms,
* the PLL's ``EN`` pin is held low.

Scan shift loads every register, ``PLL_CTRL`` and ``PLL_DIV`` included. A
ring reset is therefore required after test mode, and ``ring_rst_n`` must be
asserted before ``test_mode`` falls, so that an enable left by the last
pattern never reaches the PLL. ``PLL_DIV`` has no reset and must be written
again before the PLL is enabled.

10. Concurrent Requests
=======================

Where requests can meet on one address or resource, the outcome is given
below. Where the table calls the order free, no order may be assumed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Samples of one lane on one view word
     - Merged in arrival order. The result is the maximum of all of them
       whatever the order. A sample that addresses a word still in flight
       in the max engine takes it from the bypass and never from the SRAM.
   * - A sample and a readout operation on one view word
     - Applied in arrival order. A sample that reached the lane before the
       grant is in the exported word, and a later one merges into the
       cleared word.
   * - Read and write of one address of a two-port view SRAM in one cycle
     - The macro's read data is undefined. The max engine discards it and
       takes the word being written from its bypass, so nothing of it is seen
       at the ports.
   * - A header lookup and a ring access on the geometry table's port
     - The header owns its lane's slot, and the ring access takes the next
       slot whose lane has no header to serve. A header receives the entry as
       it stands in its slot, so a word-3 write of the same law is seen only
       if its slot came first.
   * - A ring read or word-3 write of the table while every slot carries a
       header (every lane sending 4-word A-scans at full rate)
     - The access waits for a free slot, at the latest until the heads hold
       markers. The read fails at the ring. The write reports no fail and is
       stored in the first free slot, and the root stays busy until then
       (Section 7.3).
   * - A ``PLL_DIV`` write while the PLL is enabled
     - Ignored by the rule of Section 8.1. The enable register decides,
       not the ``EN`` pin.
   * - A ring write to a gain point that samples are using
     - A sample reads both points of its interpolation in one core cycle, one
       cycle after it enters the lane's input register. A write is seen from
       the cycle after its core-domain request. Both points of a sample
       therefore always come from the same cycle.
   * - A retire and a frame end
     - Markers are popped one set at a time, so frame-end markers behind
       retire markers wait until the retire's readout has ended by the rules
       of Section 5.3.
   * - Marker kinds that differ between lanes, with equal numbers
     - The kind at lane 0 is executed in every lane, and
       ``MARKER_MISMATCH`` is set.
   * - Markers whose numbers differ between lanes (after an input flush, or
       a lost or extra marker on one lane)
     - Each marker that is behind is discarded and ``MARKER_SKIPPED`` is set
       (Section 5.3). The lanes pair again at the first number that all four
       carry, and no lane stops. Heads 32,768 apart are not allowed.
   * - A header within three cycles after the previous header of its lane
     - The header waits at the FIFO head until the fourth cycle after the
       previous header's pop (Section 5.1), so each header meets its own
       geometry entry.
   * - A marker at one head and words at the others
     - The other lanes keep popping words until their heads hold markers.
   * - Words of different lanes
     - Popped independently. The order across lanes is free.
   * - A core-domain ring access to a node still busy
     - Fails (Section 7.3).
   * - A ring-domain access to the root while the root is busy
     - Served. The busy window holds only for core-domain accesses.
   * - Ring accesses to different nodes
     - Independent, each node with its own busy window. The order is free.
   * - A ``CORE_STATUS`` event in the cycle of its clear
     - The event wins, and the bit stays set.
   * - A core reset during a core-domain ring access
     - The request is cleared and never repeated (Section 7.3).
   * - ``fb_rst_n`` during a readout
     - The rest of the cut packet is discarded, its credits return, the
       readout completes in the core, and the next packet leaves whole,
       beginning with ``fb_first`` (Section 9.1).
   * - ``bf_rst_n`` or ``core_rst_n`` while the other domain of a FIFO runs
     - The running side is cleared on its own clock edges, through a
       synchronizer, and transfers there stop first (Section 9.1).
   * - A marker at a partition while its readout still has grants to come
     - The readout sequence restarts for the new marker, and ``B`` is not
       incremented for the cut retire. The top never sends this.
   * - ``in_valid`` and ``rd_ready`` in one cycle at a partition
     - Not allowed (Section 11.2). The top never sends this.

11. Partition Interface
=======================

11.1 Ports
----------

The lane partition ``vvp_lane`` is placed four times. Every partition port is
registered on both sides of the boundary, except the clocks, the test
controls and the scan ports. The resets pass a top-side register and then the
lane's own two-stage synchronizer. The ports are listed below.

====================  =====  =====  ===========================================================
Port                  Dir.   Width  Function
====================  =====  =====  ===========================================================
``core_clk``          in     1      core clock
``ring_clk``          in     1      ring clock
``core_rst_n``        in     1      core reset, synchronized by the top
``ring_rst_n``        in     1      ring reset, synchronized by the top
``in_valid``          in     1      input word valid
``in_ready``          out    1      lane accepts a word every cycle while high
``in_flags``          in     4      word kind and flags, as ``bfN_flags``
``in_data``           in     16     sample or encoder position
``in_geometry``       in     64     geometry entry, valid with a header
``rd_ready``          in     1      readout grant, one operation for each cycle high
``rd_valid``          out    1      readout word valid
``rd_data``           out    32     readout word
``rd_last``           out    1      last word of the readout
``ring_in``           in     8      ring byte from the previous node
``ring_in_valid``     in     1      ring byte valid
``ring_out``          out    8      ring byte to the next node
``ring_out_valid``    out    1      ring byte valid
``scan_en``           in     1      scan shift enable, clock gate test enable
``test_mode``         in     1      test mode
``scan_in``           in     8      scan chain inputs
``scan_out``          out    8      scan chain outputs
====================  =====  =====  ===========================================================

11.2 Words and grants
---------------------

A word is taken in each cycle in which ``in_valid`` is high, with
``in_flags``, ``in_data`` and, for a header, ``in_geometry`` of the same
cycle. ``in_ready`` is low from the core reset until the view clear ends
(Section 9.2). Words and grants that arrive meanwhile are dropped, except in
the last two cycles before ``in_ready`` rises, in which none may arrive.

Each cycle in which ``rd_ready`` is high starts one readout operation, which
enters the lane pipeline exactly as a word would and takes the slot that a
word of the same cycle would have taken. A grant outside a readout is
ignored. ``in_valid`` and ``rd_ready`` are never high in the same cycle.

11.3 Readout latency
--------------------

A grant sampled on ``rd_ready`` gives its word on ``rd_data``, with
``rd_valid``, exactly 12 core cycles later. ``rd_last`` is set with the last
word of the readout. The stages behind this latency are listed in the
specification, Section 3.2.

12. PLL
=======

The core clock PLL ``vvp_pll`` is a black box at the middle of the north
edge (the specification, Section 5.2). Its signal pins are on TopMetal1 along
its south edge and its supply pins on TopMetal2. The pins are listed below.

===========  =====  =====  ===========================================================
Pin          Dir.   Width  Function
===========  =====  =====  ===========================================================
``REF_CLK``  in     1      25 MHz reference
``EN``       in     1      enable. The oscillator stops and ``LOCK`` falls when low.
``DIV_REF``  in     4      R, 1 to 15
``DIV_FB``   in     8      F
``DIV_OUT``  in     2      D, output divided by 2^D
``CLK_OUT``  out    1      output clock, low while disabled
``LOCK``     out    1      lock, asynchronous, high within 100 reference cycles of enable
``VDDA``     inout  1      analog supply, 1.2 V, 4 mA
``VSSA``     inout  1      analog ground
===========  =====  =====  ===========================================================

The divider pins must not change while ``EN`` is high. They are driven from
``PLL_DIV``, whose load rule keeps them static (Section 8.1), and the
behavioural model flags any such change as an error.
