.. ============================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ============================================================================

======================================
Ormskirk-NTD interface specification
======================================

1 Design
========

Ormskirk-NTD decodes vector-quantized neural textures for one shader core. The
texture unit sends a request that names one texel by two pairs of 8.8
coordinates, one pair for each latent grid, together with a network ID and a
tag. The block returns the texel as RGBA8 with the same tag. Index tiles,
codebooks, network weights, biases and shifts are loaded through an
AXI4-Stream fill port that runs on its own clock.

Results are bit-exact to the reference model (``model/ntd_model.py``). The
model and this document define the same function. Where they disagree, the
disagreement is a fault to be corrected in one of them.

The block has four interfaces: the request port, the return port, the fill port,
and the clock, reset and scan pins. The request and return ports run on
``clk_core`` (1.47 GHz, 680 ps). The fill port runs on ``clk_fill`` (800 MHz,
1,250 ps), which is asynchronous to ``clk_core``. ``clk_fill`` may run slower
than 800 MHz or stop at either level, with any phase to ``clk_core``, once one
edge has followed each beat's transfer. A slower ``clk_fill`` lengthens the
bounds of sections 7.4 and 9.3 by its extra period, and each reset still needs
four of its cycles.

2 Ports
=======

The ports are listed in the following table. Directions are seen from the
block. The side is that of the outline in the plan.

===================  =====  =====  ========  ==============  =======================================
Port                 Dir    Width  Clock     Side            Description
===================  =====  =====  ========  ==============  =======================================
``clk_core``         in     1                south           core clock, 680 ps
``clk_fill``         in     1                south           fill clock, 1,250 ps or slower
``rst_core_n``       in     1      async     south           core reset, active low
``rst_fill_n``       in     1      async     south           fill reset, active low
``scan_en``          in     1                south           scan shift enable, 0 in functional use
``scan_in``          in     8                south           scan chain inputs
``scan_out``         out    8                south           scan chain outputs
``req_valid``        in     1      core      notch           request valid
``req_ready``        out    1      core      notch           request ready
``req_data``         in     96     core      notch           request word
``ret_valid``        out    1      core      notch           result valid
``ret_ready``        in     1      core      notch           result ready, one cycle ahead
``ret_data``         out    40     core      notch           result word
``fill_tvalid``      in     1      fill      west            fill beat valid
``fill_tready``      out    1      fill      west            fill beat ready
``fill_tdata``       in     128    fill      west            fill beat data
``fill_tlast``       in     1      fill      west            last beat of a packet
===================  =====  =====  ========  ==============  =======================================

The fill port carries no ``tkeep``, ``tstrb``, ``tid`` or ``tuser``. Each beat
is a whole 128-bit word.

3 Request and result words
==========================

3.1 Request word
----------------

The request word is laid out as shown below. Each coordinate is unsigned 8.8
fixed point, with the integer part in bits 15:8 and the fraction in bits 7:0.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
15:0     ``u0``     grid 0 column coordinate
31:16    ``v0``     grid 0 row coordinate
47:32    ``u1``     grid 1 column coordinate
63:48    ``v1``     grid 1 row coordinate
71:64    ``tag``    returned unchanged with the result
74:72    ``net``    network ID, 0 to 7
95:75    reserved   ignored
=======  =========  =================================================

3.2 Result word
---------------

The result word is laid out as shown below. Each channel is UNORM8.

=======  =========  =================================================
Bits     Field      Meaning
=======  =========  =================================================
7:0      ``R``      output neuron 0
15:8     ``G``      output neuron 1
23:16    ``B``      output neuron 2
31:24    ``A``      output neuron 3
39:32    ``tag``    tag of the request
=======  =========  =================================================

4 Handshakes
============

4.1 Request port
----------------

A request transfers at a rising edge of ``clk_core`` at which ``req_valid`` and
``req_ready`` are both high. The block reads ``req_data`` only at a transfer, so
a request that has not transferred may be changed or withdrawn.

``req_ready`` is driven from a register, with no path from ``req_valid``,
``req_data`` or ``ret_ready`` in the same cycle. It is high only when a request
of any network can be placed, so the network of the waiting request never
matters. ``req_ready`` is low in the following cycles, and high in every other
cycle:

- a cycle in which the block's stall register is set, which follows each cycle
  with ``ret_ready`` low and each extra codebook round (section 9.1),
- a cycle that the block keeps free for an index write (section 7.5),
- the cycles from the moment a drain packet stops acceptance until it has been
  applied (section 7.4),
- a cycle in which no lane could take a request,
- the cycles in which the core domain is in reset (section 11).

4.2 Return port
---------------

The return port has a ready latency of one cycle. A beat transfers in every
cycle in which ``ret_valid`` is high at the rising edge, whatever the level of
``ret_ready`` in that cycle. The block raises ``ret_valid`` in cycle *t* only if
``ret_ready`` was high in cycle *t* - 1. The texture unit therefore needs
exactly one beat of skid, which takes the beat of the first cycle in which it
holds ``ret_ready`` low. The rules are listed in the following table.

==================================  =================================================
``ret_ready`` in cycle *t* - 1      ``ret_valid`` in cycle *t*
==================================  =================================================
low                                 low
high                                high if a result is waiting, else low
==================================  =================================================

``ret_valid`` is the return valid register ANDed with NOT the stall register
beside the pin and with the released core reset. A beat that is held by a stall
is therefore never presented twice, and each tag returns once.

4.3 Fill port
-------------

A fill beat transfers at a rising edge of ``clk_fill`` at which ``fill_tvalid``
and ``fill_tready`` are both high. ``fill_tready`` falls when the crossing into
the core domain is full: while a drain packet waits for the block to drain, and
during an index packet, whose beats are applied at most one in every three core
cycles. ``fill_tready`` is driven from a register and changes only just after
a rising edge of ``clk_fill``, except that it falls at once when ``rst_fill_n``
is asserted. It is low while either side of the crossing is in reset, as
section 11.2 gives. The AXI4-Stream rules apply to the fabric: once
``fill_tvalid`` is high it stays high, with ``fill_tdata`` and ``fill_tlast``
stable, until the beat transfers. ``rst_fill_n`` is the interface's reset and
resets the fabric too.

5 Addressing
============

5.1 Window and corners
----------------------

Each grid has a resident window of 64 columns by 32 rows, and coordinates wrap
modulo the window. For grid *g* with coordinates (*u*, *v*), the column, row and
fractions are:

.. code-block:: text

   col = u[13:8]                 (u integer part mod 64)
   row = v[12:8]                 (v integer part mod 32)
   fu  = u[7:0]
   fv  = v[7:0]
   c0  = col        c1 = (col + 1) mod 64
   r0  = row        r1 = (row + 1) mod 32

The four corners are numbered as shown in the following table.

======  ===========  ====================
Corner  Position     Bilinear weight
======  ===========  ====================
0       (c0, r0)     w0
1       (c1, r0)     w1
2       (c0, r1)     w2
3       (c1, r1)     w3
======  ===========  ====================

5.2 Index banks
---------------

Each grid has four index banks, selected by the parity of row and column. Each
bank word holds two 10-bit indices. The mapping is given in the following
table.

=====================  ==========================================
Item                   Value
=====================  ==========================================
index SRAM number      4 * g + 2 * row[0] + col[0]
word address           {row[4:1], col[5:2]}, 8 bits
index                  word[25:16] if col[1] is 1, else word[9:0]
other word bits        stored, never read
=====================  ==========================================

The four corners of one grid always fall in four different index banks, so a
footprint never conflicts in the index stage.

5.3 Codebook banks
------------------

Each grid has four codebook banks, selected by the two low bits of the index.
Each entry holds eight signed INT8 features. The mapping is given in the
following table.

=====================  ==========================================
Item                   Value
=====================  ==========================================
codebook SRAM number   4 * g + index[1:0]
word address           index[9:2]
feature *j* (0 to 7)   word[8j+7:8j], signed
=====================  ==========================================

Grid 0 gives features 0 to 7 and grid 1 gives features 8 to 15.

5.4 Weight and bias rows
------------------------

One weight row and one bias word serve each neuron of each network. Rows are
addressed {``net``\[2:0\], neuron\[4:0\]}. Neurons 0 to 15 are the hidden
neurons, and output neuron *m* is at neuron 16 + *m*. Rows 20 to 31 of each
network are unused. The layout is given in the following table.

=====================  ==========================================
Item                   Value
=====================  ==========================================
weight *i* (0 to 15)   row[8i+7:8i], signed INT8
bias                   word[23:0], signed 24 bits
bias word bits 31:24   stored, never read
=====================  ==========================================

6 Arithmetic
============

6.1 Bilinear weights
--------------------

The weights are 8-bit unsigned and truncated. With *a* = ``fu``, *b* = ``fv``,
*na* = 255 - *a* and *nb* = 255 - *b*:

.. code-block:: text

   w0 = (na * nb) >> 8
   w1 = (a  * nb) >> 8
   w2 = (na * b ) >> 8
   w3 = (a  * b ) >> 8

A few values for checking are given in the following table.

=============  =====================
fu, fv         w0, w1, w2, w3
=============  =====================
0, 0           254, 0, 0, 0
128, 128       63, 63, 63, 64
128, 0         126, 127, 0, 0
255, 0         0, 254, 0, 0
255, 255       0, 0, 0, 254
=============  =====================

The four weights never sum to more than 254.

6.2 Rounding shift
------------------

``rne(x, n)`` divides the signed integer *x* by 2\ :sup:`n` and rounds to the
nearest integer, with ties to even. For *n* = 0 it returns *x*. For *n* > 0:

.. code-block:: text

   q = x >>> n                     (floor)
   r = x - q * 2^n
   if r > 2^(n-1), or r = 2^(n-1) and q is odd:  q = q + 1

For example, rne(384, 8) = 2, rne(640, 8) = 2, rne(-384, 8) = -2 and
rne(-640, 8) = -2.

6.3 Interpolation
-----------------

Feature *j* of grid *g* is formed from the codebook entries *e*\ :sub:`k` of the
four corners:

.. code-block:: text

   s = w0*e0[j] + w1*e1[j] + w2*e2[j] + w3*e3[j]      (exact)
   F = min(127, max(-128, rne(s, 8)))

Because the weights sum to at most 254, *F* always lies within -127 to 126 and
the saturation never acts. It is kept so that the rule does not depend on the
weight formula.

6.4 Hidden layer
----------------

Hidden neuron *n* (0 to 15) of network ``net`` is computed as:

.. code-block:: text

   acc = bias(n) + sum over i of W(n, i) * F[i]                  (exact)
   h[n] = min(127, rne(max(acc, 0), hidden_shift[net]))

The sum is exact. It needs 25 bits, because the 24-bit bias and the sixteen
products together can pass the 24-bit range, and nothing wraps. For example, a
bias of 8,200,000 with all weights and inputs at -128 gives 8,462,144.
This saturates *h* to 127 at shifts 0 and 16 and gives 1 at shift 23. A 24-bit
sum would have wrapped to -8,315,072 and given 0.

6.5 Output layer
----------------

Output neuron *m* (0 to 3) of network ``net`` is computed from the hidden
values as:

.. code-block:: text

   acc = bias(16 + m) + sum over i of W(16 + m, i) * h[i]        (exact)
   o[m] = min(255, max(0, rne(acc, output_shift[net])))

The rounding shift acts on the signed sum, and the result is clamped to UNORM8.
R, G, B and A are *o*\ [0] to *o*\ [3].

6.6 Ranges
----------

The widths and ranges of the values above are given in the following table.

======================  ==============  =====================================
Value                   Type            Range
======================  ==============  =====================================
bilinear weight         unsigned 8      0 to 254
codebook feature        signed 8        -128 to 127
interpolated feature    signed 8        -127 to 126 in practice
weight                  signed 8        -128 to 127
bias                    signed 24       -8,388,608 to 8,388,607
hidden and output sum   signed 25       exact, no wrap
shift                   unsigned 5      0 to 31
hidden value            unsigned 7      0 to 127
output value            unsigned 8      0 to 255
======================  ==============  =====================================

7 Fill packets
==============

7.1 Header
----------

A packet begins with a header beat and ends with the beat that carries
``fill_tlast``. The header may carry ``fill_tlast`` itself. Its fields are given
in the following table.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
3:0        type        packet type, see section 7.2
7:4        target      SRAM number for types 1 and 2, ignored otherwise
15:8       start       first address
24:16      length      number of payload beats to apply
127:25     reserved    ignored
=========  ==========  ==================================================

7.2 Types
---------

The packet types are given in the following table. Payload beat *i* counts from
0 after the header. Addresses wrap modulo 256.

========  ==========  =========================  ==============================================
Type      Name        Target                     Payload beat *i* writes
========  ==========  =========================  ==============================================
1         index       target[2:0], SRAM 0 to 7   index word at start + *i*, from tdata[31:0]
2         codebook    target[2:0], SRAM 0 to 7   codebook word at start + *i*, from tdata[63:0]
3         weight      ignored                    weight row at start + *i*, from tdata[127:0]
4         bias        ignored                    bias word at start + *i*, from tdata[31:0]
5         shift       ignored                    all shift registers, see section 8
0, 6-15   unknown     ignored                    nothing
========  ==========  =========================  ==============================================

Target bit 3 is ignored. Each write replaces the whole word.

7.3 Payload rule
----------------

Payload beat *i* is applied if and only if *i* is less than the length and the
type is known. The packet ends at the beat with ``fill_tlast``, so the next beat
is taken as a header. There is no time-out. The cases are given in the following
table.

==================================================  ==================================================
Case                                                Outcome
==================================================  ==================================================
``fill_tlast`` on payload beat *length* - 1         all *length* beats are applied
``fill_tlast`` before *length* payload beats        the beats up to and including the one with
                                                    ``fill_tlast`` are applied
more payload beats than *length*                    the beats after the first *length* are discarded
                                                    up to and including the one with ``fill_tlast``
``fill_tlast`` on the header                        no beat is applied
length 0                                            all payload beats are discarded
length above 256                                    beats are applied by the same rule, and the
                                                    address wraps, so later beats overwrite earlier
                                                    ones
unknown type                                        all payload beats are discarded up to and
                                                    including the one with ``fill_tlast``, and
                                                    acceptance never stops
==================================================  ==================================================

A shift packet with more than one applied beat writes all shift registers once
for each beat, so the last applied beat decides.

7.4 Drain packets
-----------------

Codebook, weight, bias and shift packets (types 2 to 5) change state that
requests in flight read. Their header stops acceptance, and ``req_ready`` falls.
The block then waits until every accepted request has returned, meaning that its
result beat has transferred. It then applies the payload beats, at most one in
each core cycle, and releases the stop after the beat with ``fill_tlast``.
``req_ready`` rises within 32 clk_core cycles of the later of the transfer of
the last result beat and the transfer of the beat with ``fill_tlast``, one cycle
later for each stall cycle, unless the header of another drain packet has
transferred by then. A drain packet whose header carries ``fill_tlast`` has no
payload, so it neither stops acceptance nor drains. A drain packet that never
sends ``fill_tlast`` keeps acceptance stopped until it does or until a reset.

Requests accepted before the stop takes effect read the old contents, and
requests accepted after its release read the new contents. The stop takes
effect within the crossing bound of section 9.3 after the header transfers at
the fill port.

7.5 Index packets
-----------------

Index packets (type 1) do not drain. Each applied payload beat becomes an index
write that takes a slot of its own in the request stage. The block lowers
``req_ready`` for one cycle and places the write in the request register at the
edge that ends that cycle, where a request would have been accepted. The slot
enters only at an edge that is not held by the stall. It then moves and holds
with the pipeline, and it writes the index SRAM at the edge where a request in
that slot would have sampled its index address. A request accepted before the
slot reads the old word, and a request accepted after it reads the new word.

8 Registers and memories
========================

The configuration registers are written only by shift packets and cannot be
read. They are listed in the following table. The remaining payload bits of a
shift packet are ignored.

===========================  =====  =====  =====================  ============
Register                     Count  Width  Payload bits           Reset value
===========================  =====  =====  =====================  ============
``hidden_shift[n]``          8      5      [16n+4 : 16n]          0
``output_shift[n]``          8      5      [16n+12 : 16n+8]       0
===========================  =====  =====  =====================  ============

The memories are listed in the following table. They are written only through
the fill port and cannot be read from outside. No reset changes them, and their
contents are undefined after power-up and after scan shift.

==============  =====  ==========  ===============================================
Memory          Count  Word        Contents
==============  =====  ==========  ===============================================
index banks     8      32 bits     two 10-bit indices per word
codebook banks  8      64 bits     eight INT8 features per entry
weight rows     1      128 bits    16 INT8 weights per row
bias words      1      32 bits     24-bit signed bias in bits 23:0
==============  =====  ==========  ===============================================

9 Ordering and shared resources
===============================

9.1 Codebook bank conflicts
---------------------------

The eight corner indices of a request read the codebook banks of their grids.
Equal indices merge and are read once. Different indices in one bank are read
in successive rounds, one round per cycle, and the two grids' banks work in
parallel. A request therefore needs *R* rounds, where *R* is the largest number
of distinct indices in any one codebook bank, taken over both grids (the
reference model's ``codebook_rounds``). *R* is 1 to 4. Each round beyond the
first holds the rest of the block for exactly one cycle, so a request with *R*
rounds costs *R* - 1 stall cycles, and ``req_ready`` is low in each of them. The
result does not depend on *R*. A conflict never changes the words of another
request in flight, including the request accepted in the cycle before.

9.2 Outcomes where requests meet
--------------------------------

The outcome, or the freedom of order, wherever two operations can meet on one
address or resource is given in the following table.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
different indices in one codebook bank          extra rounds as in section 9.1, results exact
equal indices in one codebook bank              merged, no extra round
return order of results                         free, and each result carries its request's tag
tag reuse                                       not before the tag's result beat has transferred,
                                                because the block does not check tags
``ret_ready`` low while a conflict runs         both hold the block, the rounds finish, and every
                                                result is exact and returns once
index write and request on the same word        decided by the order of the write's slot and the
                                                request's acceptance (section 7.5)
index write and request on other words          no effect on the request
index write slot at a stalled edge              the slot waits for the next unheld edge, then
                                                moves and holds with the pipeline
drain packet and requests                       requests accepted before the stop read the old
                                                contents, later ones read the new contents
two packets                                     applied in stream order, each one whole before
                                                the next header is decoded
==============================================  ==================================================

A request that meets a refill of its tile reads each index word old or new by
the order of section 7.5.

9.3 Crossing bound
------------------

A fill beat reaches the core domain through an asynchronous FIFO. With the
decoder idle, no stall and no drain packet ahead, the block acts on a beat
within 32 clk_core cycles of its transfer at the fill port. This covers a drain
header's stop and an index beat's write slot. Each stall cycle adds one cycle to
the bound, each beat queued ahead of the beat adds up to three, and behind a
drain packet the count starts at its release. The testbench may therefore take a
request accepted later than this bound after an index beat transferred as
reading the new word, and a request accepted before the beat transferred as
reading the old word. The bound is to be confirmed by the ``config`` and
``index_writes`` runs.

10 Latency and throughput
=========================

Throughput is one texel per lane every 20 core cycles. With ``LANES`` lanes the
block returns ``LANES`` results every 20 cycles in sustained traffic of one
network with no conflicts and no back-pressure.

The latency of a request counts from its acceptance edge to the edge at which
its result beat transfers, in cycles that no stall holds. Each stall cycle adds
one cycle. The parts on the path of a request are given in the following table.

=============================================  ============
Part                                           Cycles
=============================================  ============
fetch, acceptance to landing buffer            5
interpolation, 8 corner words and registers    10
copy of the ready flags before a group start   1
slot, 16 hidden rows and 4 earlier outputs     20
output rows, in an output-only slot            4
output rows, in the next group's slot          20
weight read to the lanes                       3
lane pipeline after output row 3               6
return buffer and return register              2
=============================================  ============

A lone request after the block has been idle takes 5 + 10 + 1 + 20 + 4 + 3 + 6
+ 2 = 51 cycles, because its output rows run in an output-only slot.

Under load, a request waits after landing for the slot that is running to end,
and then for one slot of 20 cycles for each group queued ahead of its own. Its
interpolation fits within that wait. Its output rows then run in the next
group's slot. With *k* groups ahead the latency is therefore at most 5 + 20 +
20 *k* + 20 + 20 + 3 + 6 + 2 = 76 + 20 *k* cycles. In sustained traffic of one
network only the group of the lane's pending features can be ahead, so *k* is
at most 1 and the latency at most 96 cycles. With mixed networks at most 2 *
``LANES`` - 1 groups can wait ahead, so the latency stays within 40 * ``LANES``
+ 56 cycles (216 for four lanes). A request that joins the group at the head of
the queue before its start holds that start until its own features are ready,
16 cycles after its acceptance, and up to ``LANES`` - 1 requests can join in
turn. These figures therefore bound the latency only where no request joins a
group late, and latency is not bounded by them when requests join late.

The testbench measures the latency of every request in its ``workload`` and
``mixed`` runs and checks it against these bounds. The results with four lanes
are given in the following table. The steady state of the ``workload`` run
returns every result 76 cycles after its acceptance.

===================================  ==========  ==========  ================
Traffic                              Run         Bound       Measured
===================================  ==========  ==========  ================
one request, block idle              workload    51          51
400 requests of one network          workload    96          60 to 76
280 requests of eight networks       mixed       216         60 to 196
===================================  ==========  ==========  ================

11 Resets
=========

11.1 Minimum length
-------------------

Each reset pin feeds a three-stage synchronizer in each clock domain. The
synchronizers assert at once and release on the third or fourth rising edge of
their clock after the pin rises. Either reset clears both sides of the fill
crossing. Each pin must be held low for at least 8 clk_core cycles and at least
4 clk_fill cycles (5.44 ns at the functional clocks). The reason is that the
worst order needs one core edge to reset the core side, then three fill edges
to carry the reset pointer through the crossing's two-stage synchronizer,
allowing one edge for a metastable first stage. That is 0.68 + 3 * 1.25 = 4.43
ns, rounded up to four whole fill cycles of 5.00 ns and so to eight core cycles.
The same length also fills the three stages of the reset synchronizers with
the asserted level in both domains. The minimum is the same for both resets,
alone or together.

11.2 Effect of each reset
-------------------------

The effect of each reset is given in the following table.

=======================  ==============================  ==============================  ==============================
Item                     ``rst_core_n`` alone            ``rst_fill_n`` alone            both together
=======================  ==============================  ==============================  ==============================
ports held low           ``req_ready``, ``ret_valid``    ``fill_tready`` at once         ``req_ready``, ``ret_valid``,
                         at once, ``fill_tready``                                        ``fill_tready`` at once
                         after the next ``clk_fill``
                         edge
requests in flight       dropped, never returned         unaffected                      dropped, never returned
result beats waiting     dropped                         unaffected                      dropped
beats in the crossing    dropped                         dropped                         dropped
packet in progress       the rest is discarded at the    dropped, the decoder returns    dropped, the decoder returns
                         fill port up to and including   to idle                         to idle
                         its ``fill_tlast``
acceptance stop          released                        released                        released
writes already applied   kept                            kept                            kept
shift registers          0                               kept                            0
SRAM contents            kept                            kept                            kept
=======================  ==============================  ==============================  ==============================

A packet is in progress from the transfer of its header at the fill port to the
transfer of its beat with ``fill_tlast``. The fill side keeps this state through
a core reset alone, because the fabric is not reset and goes on with the same
packet. The fill side enters the core reset at the first rising edge of
``clk_fill`` that samples ``rst_core_n`` low, and ``fill_tready`` is low after
that edge. Until then ``fill_tready`` keeps its level, so the fabric and the
block agree on every transfer. A beat that transfers at that edge, and every
beat still in the crossing, is dropped, and a packet that is then still in
progress is discarded up to and including its beat with ``fill_tlast``. After
the core reset, the fill port accepts the rest of that packet with
``fill_tready`` high and discards it, so a payload beat is never taken as a
header. A fill reset clears the state, because the fabric then starts again
with a header.

In silicon, where ``rst_core_n`` falls within the setup time of a ``clk_fill``
edge, the fill side may enter the core reset one edge later, and the rule
above then applies at that edge.

Note that a reset during a packet leaves each word that the packet targets
holding either its old or its new value, since the ports do not show which
beats had been applied. After a fill reset the testbench must therefore write
those words again before it checks results that read them.

11.3 First cycle after release
------------------------------

Each ready output is low from the assertion of the reset that holds it. The
edge after which it is first high on a clean release is given in the following
table. Edges are rising edges of the named clock, and edge 1 is the first edge
that samples the released reset pin high. Where both resets were low, the
count for ``fill_tready`` starts from the pin that rises last.

=================  ===============================  ==========  =============  ================
Port               Reset released                   Clock       First high     First transfer
                                                                after edge     at edge
=================  ===============================  ==========  =============  ================
``req_ready``      ``rst_core_n``, alone or with    clk_core    5              6
                   ``rst_fill_n``
``fill_tready``    ``rst_core_n`` alone             clk_fill    4              5
``fill_tready``    ``rst_fill_n`` alone             clk_fill    4              5
``fill_tready``    both, from the later pin         clk_fill    4              5
=================  ===============================  ==========  =============  ================

The synchronized reset releases after edge 3, and the ready registers take
their first high value at edge 4. ``req_ready`` needs one more edge, because
the scheduler decides it from a registered copy of the lanes' free flags, which
loads at edge 4. ``req_ready`` rises after edge 5 only if ``ret_ready`` was high
in the cycle that ends at edge 5. Otherwise the stall rule of section 4.1 holds
it low, and it rises after the first later edge that ends a cycle with
``ret_ready`` high. No fill beat reaches the core domain that early, because
the crossing restarts with the core reset. ``ret_valid`` stays low after a
core reset until a result is ready.

In silicon a metastable first synchronizer stage can delay each of these
releases by one edge of its clock.

A request presented in the first cycle in which ``req_ready`` is high is
accepted and computed normally. A fill beat presented in the first cycle in
which ``fill_tready`` is high is taken as a header, unless a core reset alone
interrupted a packet. Both resets may be asserted and released in any order. A
reset that starts while the other is still held adds its own effects, and the
block is fully reset once both have been low together for the minimum length.

``req_ready`` and ``ret_valid`` fall as soon as ``rst_core_n`` is asserted, at
any time in the cycle. The texture unit samples them up to 270 ps before its
edge, so in the cycle in which ``rst_core_n`` falls it may still count a request
as sent or take a result beat. Such a request is dropped with the other
requests in flight and never returns. Such a beat carries a complete result and
its tag, because ``ret_data`` changes only at a ``clk_core`` edge, and the block
holds it as not sent. A fill beat in the cycle in which ``rst_fill_n`` falls is
not taken, and the fabric is reset with it.

12 Scan
=======

In shift mode ``scan_en`` is 1 and both clocks run at 5.000 ns. The block has
eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the fill
domain and chains 0 to 6 the core domain, balanced by length. The reset
synchronizers are not on the chains. While ``scan_en`` is 1 all clock gates
pass the clock, so the SRAMs are clocked with arbitrary controls and their
contents are lost.

Capture uses the functional clocks with ``scan_en`` at 0. After scan the block
needs both resets together and a refill of the memories and shift registers
before functional use.

In functional use ``scan_en`` must be 0. ``scan_out`` then toggles with the
state of the last register of each chain and carries no meaning, and
``scan_in`` is ignored.
