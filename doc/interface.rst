Eufaula-DOA interface
=====================

Eufaula-DOA takes the snapshots of one radar detection on a 256-bit AXI4-Stream input and returns up to four
angle bins of that detection on a 64-bit AXI4-Stream output. Tables and the eigenvalue threshold are written
in band, by configuration packets on the same input. Every port is synchronous to ``clk``, and every
transfer is an AXI4-Stream handshake (``tvalid`` and ``tready`` high at a rising edge of ``clk``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock, 938 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - Snapshot beat or configuration beat
   * - ``s_axis_tuser``
     - in
     - 3
     - Bit 0 marks a configuration packet, bits 2:1 select the array configuration of a snapshot packet
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input beat accepted, driven straight from a flip-flop
   * - ``m_axis_tdata``
     - out
     - 64
     - Result beat
   * - ``m_axis_tlast``
     - out
     - 1
     - Last result beat of a detection
   * - ``m_axis_tvalid``
     - out
     - 1
     - Result beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - Result beat accepted
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and test enable of every clock gate, held low in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, low in the RTL and driven by the chains once they are stitched

The kind of a packet and, for a snapshot packet, its array configuration are taken from ``s_axis_tuser`` of its
first beat. ``s_axis_tuser`` on later beats is ignored.

Snapshot packet
---------------

A snapshot packet is one detection. It has exactly 32 beats, and ``s_axis_tlast`` is high on the 32nd beat
only. Beat *n* carries snapshot *n* of the eight virtual channels. Each sample is Q1.15 two's complement.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Field
   * - 32 *c* + 15 to 32 *c*
     - I of channel *c* (*c* = 0 to 7)
   * - 32 *c* + 31 to 32 *c* + 16
     - Q of channel *c*

``s_axis_tuser[2:1]`` of the first beat selects the array configuration *k* (0 to 3), which names the lag map
and weights used for the detection.

A snapshot packet with ``s_axis_tlast`` on any beat other than the 32nd is malformed. Its beats are accepted up
to and including the beat with ``s_axis_tlast`` and discarded, and no detection or result follows from it. Each
discarded packet increments the dropped-packet count, which saturates at 15. The count is reported in the result
beats of the next detection that is accepted, and is cleared when that detection is accepted.

The block holds two detections in its snapshot banks. While both banks hold detections that the engine has not
yet read, ``s_axis_tready`` stays low at the first beat of the next packet until a bank is free. The engine frees
a bank when it has read the detection's last snapshot.

Configuration packet
--------------------

A configuration packet has one or more beats, and ``s_axis_tlast`` ends it. Each beat is one write.

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Field
   * - 63 to 0
     - Write data
   * - 65 to 64
     - Target: 0 lag map table, 1 steering table, 2 threshold register, 3 none (the beat is ignored)
   * - 75 to 66
     - Address
   * - 255 to 76
     - Ignored

For the lag map table, address bits 7:0 give the word, address bits 9:8 are ignored and data bits 31:0 are
written. For the steering table,
address bits 9:8 give the bank (0 to 2, and a beat with bank 3 is ignored), address bits 7:0 give the word and
data bits 63:0 are written. For the threshold register, the address is ignored and data bits 21:0 are written.

A configuration packet is held at its first beat, with ``s_axis_tready`` low, until every detection accepted
before it has completed its scan, which is the last phase that reads a table or the threshold. Its writes
therefore apply to every detection accepted after it and to none accepted before it. Table contents survive a
reset, and are undefined after power-up until written.

Lag map table
~~~~~~~~~~~~~

The table has 256 words of 32 bits. Array configuration *k* uses words 64 *k* to 64 *k* + 63.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 64 *k* + *w*, *w* = 0 to 21
     - Map word *w*, three entries
   * - 64 *k* + 32 + *l*, *l* = 0 to 17
     - Weight of lag *l*
   * - others
     - Unused

Entry *i* (0 to 2) of a map word sits in bits 10 *i* + 9 to 10 *i*. Bits 31:30 are ignored.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 4 to 0
     - Lag (0 to 17)
   * - 5
     - Conjugate flag
   * - 6
     - Valid
   * - 9 to 7
     - Ignored

Entry *e* = 3 *w* + *i* describes the channel pair (*a*, *b*) = (*e* div 8, *e* mod 8) for *e* below 64. Entries 64
and 65 are ignored. A valid entry adds the product x\ :sub:`a` conj(x\ :sub:`b`), or its conjugate when the flag
is set, to the sum of its lag, for every snapshot. A valid entry with a lag above 17 is ignored.

A weight word holds the reciprocal redundancy weight of its lag in bits 15:0, unsigned, with 32768 standing for
1.0. Bits 31:16 are ignored.

Steering table
~~~~~~~~~~~~~~

The table has three banks of 256 words of 64 bits and holds 128 angle bins of 18 real elements, Q1.15 two's
complement. Element *j* of bin *b* is in bank *s*, word 2 *b* + *h*, bits 16 *t* + 15 to 16 *t*, where
*j* = 4 (3 *h* + *s*) + *t*. Slots with *j* above 17 are ignored.

Threshold register
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
   * - 15 to 0
     - Mantissa *t*\ :sub:`m`, unsigned
     - 0
   * - 21 to 16
     - Exponent *t*\ :sub:`e`, unsigned
     - 0

The threshold is *t*\ :sub:`m` · 2\ :sup:`−t_e` in units of full-scale power, where full scale is a sample of
magnitude 1.0. It is compared with each eigenvalue in the same absolute units, whatever block exponent the
detection gets. The comparison is exact, as the specification gives it.

Result beats
------------

Every accepted detection gives at least one result beat, and the beats of one detection leave in order, the last
with ``m_axis_tlast`` high. Detections leave in the order in which they were accepted. A detection with *K* sources (0 to 4) and *N* local minima gives max(1, min(*K*, *N*))
beats. Beat *r* reports the *r*-th deepest minimum and the *r*-th largest selected eigenvalue. With no source, the
one beat has the valid bit low and zero in its bin, depth and eigenvalue fields.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_axis_tdata``
     - Field
   * - 6 to 0
     - Angle bin of the minimum
   * - 7
     - Valid, high when the beat reports a minimum
   * - 9 to 8
     - Rank *r* (0 for the deepest)
   * - 12 to 10
     - Source count *K*
   * - 15 to 13
     - Detection number, bits 6 to 4 (zero in release 1.0)
   * - 31 to 16
     - Spectrum depth at the bin, two's complement
   * - 47 to 32
     - Eigenvalue of rank *r*, two's complement, under the block exponent
   * - 53 to 48
     - Block exponent *e*
   * - 55 to 54
     - Array configuration
   * - 59 to 56
     - Dropped-packet count
   * - 63 to 60
     - Detection number, bits 3 to 0

The detection number is counted over accepted detections from 0 after reset, modulo 128. Release 1.0 counted
it modulo 16 in bits 63 to 60 alone.

The eigenvalue field *L* stands for *L* · 2\ :sup:`e − 50` of full-scale power, and the depth field is the
spectrum value in units of 2\ :sup:`−15` of the steering table's squared norm. The specification defines both.

Back-pressure on the result stream holds the result unit. While it holds beats that have not left, the next
detection waits at the end of its scan, and the input fills behind it. No beat is lost or repeated. With the
result stream held, the block accepts four detections, or five when the first of them gives a single beat, and
the next packet then waits at its first beat.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``. It must stay low for at least eight consecutive edges. A
reset clears the whole block at once: every detection in flight, every partly received packet, the beats held
for the result stream, the dropped-packet count, the detection number and the threshold register. The tables in
SRAM keep their contents.

``s_axis_tready`` is low at the second edge at which ``rst_n`` is sampled low and at every later edge while
``rst_n`` is low, and for at least the first four edges at which ``rst_n`` is sampled high again. No input
transfer takes place in that time, so no beat is taken into logic that is in reset. A beat transferred at the
first edge that samples ``rst_n`` low still belongs to the traffic before the reset: a configuration write
completes, and a snapshot beat is lost with its packet. A beat offered during or after reset waits, and is taken
as the first beat of a new packet.

``m_axis_tvalid`` is low from the third edge at which ``rst_n`` is sampled low, and stays low while ``rst_n`` is
low. A result beat taken at the first or second low edge is a beat of the stream before the reset.

From power-up to the third edge of the first reset, both streams are undefined: the source must not offer a
beat, and the sink must ignore ``m_axis_tvalid``.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Configuration packet while earlier detections are in flight
     - The packet waits at its first beat until they have completed their scan
   * - Snapshot packet while both banks are full
     - The packet waits at its first beat until a bank is free
   * - Back-pressure on the result stream
     - The engine waits at the end of the next scan, and the input fills
   * - Malformed snapshot packet
     - Accepted and discarded, counted in the dropped-packet count
   * - Configuration beat with target 3 or steering bank 3
     - Accepted and ignored
   * - Reset in mid-traffic
     - Everything in flight is lost, tables are kept, and both streams idle as given above
   * - First cycle after reset
     - ``s_axis_tready`` is low, so the beat waits
   * - Map with more than 31 valid pairs on one lag
     - The lag sum wraps modulo 2\ :sup:`42`, as the specification defines
