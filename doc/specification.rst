Eufaula-DOA specification
=========================

Eufaula-DOA refines the angle of a selected radar detection by coarray MUSIC. A detection is 32 snapshots of an
eight-channel virtual array. The engine sums the channel-pair products of each lag, averages them into an
18 x 18 Hermitian Toeplitz matrix, makes that matrix real symmetric with the unitary forward-backward transform,
diagonalizes it by one-sided cyclic Jacobi and scans 128 angle bins for the minima of the noise-subspace
spectrum. The block is one flat level on ASAP7 at 1.066 GHz (938 ps). The ports, packet formats and tables are
given in the interface document (Eufaula-DOA interface). This document gives the arithmetic that the reference
model and the RTL share bit for bit, the schedule, the floorplan and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Memories
   * - ingest
     - Input register at the west pins, packet parser, eight SRAM writes per snapshot beat, configuration writes
     - ``snap0``, ``snap1``
   * - covariance
     - Reads a snapshot into a double-buffered register, walks the lag map three entries a cycle, issues channel
       pairs with their lag and conjugate flag
     - ``lagmap``
   * - lane (``LANES`` copies)
     - Operand select, four pipelined 16 x 16 signed multipliers, sums of two products in two compressor trees
     -
   * - lag gather
     - Crossbar and 18 complex accumulators of 42 bits, each accumulate finishing in its cycle
     -
   * - matrix build
     - Weighted averages, unitary transform, block exponent, rounding, diagonal shift, writes W and Vᵀ
     -
   * - jacobi
     - Round-robin pair schedule, dot-product pass, rotations of the rows of W and Vᵀ, bank placement
     - ``mat0``, ``mat1``, ``vec0``, ``vec1``
   * - cordic
     - Vectoring to 2θ and rotation to cos θ and sin θ, one pair a cycle
     -
   * - source select
     - Eigenvalues, threshold comparison, up to four largest
     -
   * - scan
     - Eigenvector registers, projection of each bin's steering vector on the signal subspace
     - ``steer0``, ``steer1``, ``steer2``
   * - result
     - Minima search, result beats, output register at the east pins
     -
   * - control
     - Sequencer, configuration register, clock gates, reset pipeline
     -

The lanes serve three phases that never overlap: complex products for the covariance, plane rotations and dot
products for the eigensolver, and real products for the eigenvalues and the scan. A lane forms four products
P0 = x0 y0, P1 = x1 y1, P2 = x2 y2 and P3 = x3 y3 of 16-bit signed operands and returns
P0 ± P1 and P2 ± P3 exactly, in 33 bits each.

Number formats
--------------

Samples, steering elements and eigenvector elements are Q1.15 two's complement. RNE(*v* / 2\ :sup:`k`) rounds
to nearest, ties to even, and SAT16 clamps to −32768 to 32767. Every other step below is exact in the widths
given.

Arithmetic of a detection
-------------------------

Lag sums
~~~~~~~~

For each of the 32 snapshots and each valid map entry of the detection's configuration with lag *l* ≤ 17 and
pair (*a*, *b*), the product p = x\ :sub:`a` conj(x\ :sub:`b`) is formed as

    p\ :sub:`re` = I\ :sub:`a` I\ :sub:`b` + Q\ :sub:`a` Q\ :sub:`b`, p\ :sub:`im` = Q\ :sub:`a` I\ :sub:`b` − I\ :sub:`a` Q\ :sub:`b`

and p, or conj(p) when the entry's conjugate flag is set, is added to S(*l*). S\ :sub:`re`\ (*l*) and
S\ :sub:`im`\ (*l*) start at zero for each detection and are 42-bit two's complement sums that wrap modulo
2\ :sup:`42`. A product is at most 2\ :sup:`31` in magnitude, so the sums are exact for any map with at most 31
valid pairs on one lag. A map with more wraps, and the result then follows from the wrapped sums.

Weighted lags
~~~~~~~~~~~~~

T(*l*) = S(*l*) · w\ :sub:`l`, with w\ :sub:`l` the unsigned 16-bit weight of lag *l*, exactly, for the real and
the imaginary part. T stands for the averaged lag T · 2\ :sup:`−50`, since the samples carry 2\ :sup:`−15` each,
the weight 2\ :sup:`−15` and the average over 32 snapshots 2\ :sup:`−5`.

From T the signed lag values are

- Re(*l*) = T\ :sub:`re`\ (\|l\|) for every *l*,
- Im(*l*) = T\ :sub:`im`\ (*l*) for *l* > 0, −T\ :sub:`im`\ (−*l*) for *l* < 0, and 0 for *l* = 0.

Unitary transform
~~~~~~~~~~~~~~~~~

The Toeplitz matrix R\ :sub:`ij` = r(*i* − *j*) of 18 x 18 becomes the real symmetric
C = Q\ :sup:`H` R Q under the unitary forward-backward transform with m = 9. For *a*, *b* = 0 to 8, with
*l*\ :sub:`1` = *a* − *b* and *l*\ :sub:`2` = *a* + *b* − 17,

- C[*a*][*b*] = Re(*l*\ :sub:`1`) + Re(*l*\ :sub:`2`)
- C[*a*][9 + *b*] = −Im(*l*\ :sub:`1`) + Im(*l*\ :sub:`2`)
- C[9 + *a*][*b*] = −Im(*b* − *a*) + Im(*l*\ :sub:`2`)
- C[9 + *a*][9 + *b*] = Re(*l*\ :sub:`1`) − Re(*l*\ :sub:`2`)

Each element is the sum or difference of two lag values, exactly. C has the eigenvalues of R.

Block exponent and rounding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

M is the largest \|C[*i*][*j*]\| over all 324 elements. The block exponent *e* is the smallest integer of at
least 0 with 36 M < 2\ :sup:`15 + e`. Each element is rounded once,
X[*i*][*j*] = RNE(C[*i*][*j*] / 2\ :sup:`e`), and then \|X\| ≤ 910.

The coarray matrix need not be positive semidefinite, and one-sided Jacobi orthogonalizes the rows of the
matrix, which separates the magnitudes of the eigenvalues and not their signs. The matrix is therefore shifted
before the eigensolver: with m\ :sub:`X` the largest \|X[*i*][*j*]\| and σ = 18 m\ :sub:`X`, every eigenvalue of
X + σI lies in 0 to 36 m\ :sub:`X` by Gershgorin's theorem, which is below 2\ :sup:`15`. The eigenvectors are
unchanged and σ is subtracted from each eigenvalue afterwards.

The eigensolver starts from W = X + σI and Vᵀ = 32767 I.

Eigensolver
~~~~~~~~~~~

The solver runs exactly five sweeps of 17 rounds. Round *t* (0 to 16) has nine disjoint pairs, the round-robin
tournament order: pair 0 is (*t*, 17), and pair *i* (1 to 8) is (min(*u*, *v*), max(*u*, *v*)) with
*u* = (*t* + *i*) mod 17 and *v* = (*t* − *i*) mod 17. In a pair (*p*, *q*), *p* is the first row. The pairs of a
round are disjoint, so every pair reads rows of W and Vᵀ as they were at the start of its round.

For each pair, with the sums over *j* = 0 to 17,

- d = Σ (W[*q*][*j*]\ :sup:`2` − W[*p*][*j*]\ :sup:`2`) and g = Σ 2 W[*p*][*j*] W[*q*][*j*], exactly
- X\ :sub:`0` = \|d\|, and Y\ :sub:`0` = g when d ≥ 0, else −g

With g = 0 the rotation is c = 16384, s = 0. Otherwise the vector is normalized, with k = max(0, n − 22) where
n is the bit length of max(X\ :sub:`0`, \|Y\ :sub:`0`\|): x = X\ :sub:`0` >> k and y = Y\ :sub:`0` >> k, where >> is an
arithmetic shift that rounds toward minus infinity.

Vectoring runs 16 iterations *i* = 0 to 15 from z = 0. When y ≥ 0, x, y, z become x + (y >> *i*), y − (x >> *i*),
z + A\ :sub:`i`. Otherwise they become x − (y >> *i*), y + (x >> *i*), z − A\ :sub:`i`. The angle table is
A\ :sub:`i` = round(atan(2\ :sup:`−i`) · 2\ :sup:`16`):

    51472, 30386, 16055, 8150, 4091, 2047, 1024, 512, 256, 128, 64, 32, 16, 8, 4, 2

z is then 2θ in units of 2\ :sup:`−16` rad, and θ = z >> 1. Because the vectoring input has X\ :sub:`0` ≥ 0, the
rotation is always the inner one, and \|θ\| ≤ 45° up to the resolution of the iterations. The registers must
still hold the sum of the table (\|z\| ≤ 114247, θ from −57124 to 57123), because y stops changing once
x >> *i* is zero, which a vectoring input of a few bits reaches early. X\ :sub:`0` = 0 and Y\ :sub:`0` = 2, for
example, give θ = 57123 (about 49.9°).

Rotation runs 16 iterations from x = 39797 (2\ :sup:`16` divided by the CORDIC gain), y = 0, z = θ. When z ≥ 0,
x, y, z become x − (y >> *i*), y + (x >> *i*), z − A\ :sub:`i`. Otherwise they become x + (y >> *i*),
y − (x >> *i*), z + A\ :sub:`i`. Then c = RNE(x / 4) and s = RNE(y / 4), each clamped to −16384 to 16384, so
that c and s are Q2.14 and 16384 is exactly 1.0.

Every element *j* of the pair's rows of W, and likewise of Vᵀ, is then rotated:

- W'[*p*][*j*] = SAT16(RNE((c W[*p*][*j*] − s W[*q*][*j*]) / 2\ :sup:`14`))
- W'[*q*][*j*] = SAT16(RNE((s W[*p*][*j*] + c W[*q*][*j*]) / 2\ :sup:`14`))

A lane forms the two sums of one element in one pass, with x = (W[*p*][*j*], W[*q*][*j*], W[*p*][*j*], W[*q*][*j*])
and y = (c, s, s, c). In the dot-product pass it forms W[*q*][*j*]\ :sup:`2` − W[*p*][*j*]\ :sup:`2` and
2 W[*p*][*j*] W[*q*][*j*] in the same way.

Eigenvalues and sources
~~~~~~~~~~~~~~~~~~~~~~~

After the fifth sweep, E\ :sub:`k` = Σ W[*k*][*j*] Vᵀ[*k*][*j*] − σ · 2\ :sup:`15` for *k* = 0 to 17, exactly. E
stands for the eigenvalue E · 2\ :sup:`e − 65` of full-scale power.

Eigenvalue *k* is above the threshold when E\ :sub:`k` · 2\ :sup:`u` > *t*\ :sub:`m`, with
*u* = *e* − 65 + *t*\ :sub:`e`. The comparison is exact: for *u* ≥ 0 it compares E\ :sub:`k` · 2\ :sup:`u` with
*t*\ :sub:`m`, and for *u* < 0 it compares E\ :sub:`k` with *t*\ :sub:`m` · 2\ :sup:`−u`. The source count *K* is the
number above the threshold, at most 4. The sources are the *K* largest E\ :sub:`k` above it, in falling order,
and the lower *k* first among equal values.

Scan
~~~~

Source *r* has the eigenvector e\ :sub:`r` = Vᵀ[*k*\ :sub:`r`]. For each bin *b* = 0 to 127, with a\ :sub:`b` the
bin's steering vector,

- p\ :sub:`r` = SAT16(RNE(Σ e\ :sub:`r`\ [*j*] a\ :sub:`b`\ [*j*] / 2\ :sup:`15`)) for *r* < *K*
- P(*b*) = Σ p\ :sub:`r`\ :sup:`2` and A(*b*) = Σ a\ :sub:`b`\ [*j*]\ :sup:`2`, exactly
- D(*b*) = A(*b*) − P(*b*)

With no source, D(*b*) = A(*b*).

Minima and results
~~~~~~~~~~~~~~~~~~

Bin *b* is a local minimum when D(*b*) < D(*b* − 1) and D(*b*) ≤ D(*b* + 1), where a neighbour outside 0 to 127
does not count. The first bin of the smallest value is always one, so a detection with a source has at least
one minimum. The reported minima are the min(*K*, *N*) smallest of the *N* local minima, the lower bin first
among equal values, in rising order of D.

Result beat *r* carries the bin of minimum *r*, the depth SAT16(RNE(D / 2\ :sup:`15`)) and the eigenvalue
SAT16(RNE(E\ :sub:`k_r` / 2\ :sup:`15`)), which stands for that value times 2\ :sup:`e − 50` of full-scale power.

Ingest
------

The input register sits at the west pins and loads ``s_axis_tdata``, ``s_axis_tuser`` and ``s_axis_tlast``
in every cycle in which ``s_axis_tready`` is high. A flop beside it records whether the cycle was a transfer.
These registers, the ``s_axis_tready`` flop and the packet boundary tracking run on the free clock, so that
ingest answers the stream while its own gate is closed. The packet parser and the SRAM writes run on the
ingest clock, which control enables while a transfer or a write is in progress.

A snapshot beat is written as eight words, channel *c* of snapshot *n* to word 8 *n* + *c* of the bank with I
in bits 15 to 0 and Q in bits 31 to 16. The writes take the eight cycles after the transfer, and
``s_axis_tready`` is low for the first seven of them, so the next beat can be taken at the eighth edge after the
transfer and a packet takes at least 256 cycles.

.. list-table:: Snapshot beat transferred at edge *E*
   :header-rows: 1

   * - Edge
     - Event
   * - *E* + 1 to *E* + 8
     - Writes of channels 0 to 7
   * - *E* + 7
     - ``s_axis_tready`` set again if the packet continues
   * - *E* + 8
     - Earliest transfer of the next beat

The first beat of every packet is held with ``s_axis_tready`` low until ingest has seen it for one cycle,
because its ``s_axis_tuser[0]`` decides what it waits for. A configuration packet waits for ``tables_free`` from
control. A snapshot packet waits until the bank next in turn is free. Either waits until the writes of the
previous packet are done, so the first beat is taken two cycles after it is offered at the earliest. A
configuration beat is one write, issued the cycle after its transfer, and ``s_axis_tready`` stays high between
the beats of a configuration packet.

The two snapshot banks fill and empty in turn. A detection is accepted at the last write of its 32nd beat,
which marks the bank full and records its descriptor (array configuration, dropped-packet count and detection
number). The bank is freed when the covariance has read the last word of its snapshot 31. A malformed packet
never marks its bank full, its beats beyond the 32nd are not written, and it increments the dropped-packet
count at its last beat.

Covariance schedule
-------------------

After ``start`` the covariance clears the lag sums, reads the eight words of snapshot 0 into its current
snapshot register and then walks the lag map once per snapshot. Each cycle reads one map word, and its three
entries go to lanes 0 to 2. With two lanes a word takes two cycles, entries 0 and 1 on lanes 0 and 1 and then
entry 2 on lane 0. With four lanes, lane 3 stays idle. After the last snapshot the 18 weight words are read
into ``lag_weight``.

.. list-table:: Covariance phases
   :header-rows: 1

   * - Phase
     - Cycles (``LANES`` = 3 or 4)
     - Cycles (``LANES`` = 2)
   * - Preload of snapshot 0
     - 8
     - 8
   * - Walk of 32 snapshots
     - 704
     - 1,408
   * - Weight reads
     - 18
     - 18
   * - Last cycle, ``done`` high
     - 1
     - 1
   * - Total busy cycles
     - 731
     - 1,435

A map word read in cycle *t* is registered from the macro in cycle *t* + 1, and its operands go to the lanes
in cycle *t* + 2. The lane results reach the lag gather in cycle *t* + 6, and ``add_valid`` and ``add_lag``
one cycle earlier, in cycle *t* + 5. An entry drives its lane only when its valid bit is set, its lag is at most
17 and its index is below 64. Otherwise the lane gets zeros and ``add_valid`` stays low.

The snapshot register is double-buffered. The eight words of snapshot *n* + 1 are read into the shadow
register while map words 4 to 11 of snapshot *n* are read, and the shadow is copied into the current
register in the cycle after the last operands of snapshot *n*. ``bank_release`` is high for one cycle after
the read of the last word of snapshot 31.

The conjugate flag is applied by routing the operands of the imaginary sum, so that no result is negated
after the lane. For the pair (*a*, *b*) the lane gets

.. list-table::
   :header-rows: 1

   * - Entry
     - x0, y0
     - x1, y1
     - x2, y2
     - x3, y3
   * - Plain
     - I\ :sub:`a`, I\ :sub:`b`
     - Q\ :sub:`a`, Q\ :sub:`b`
     - Q\ :sub:`a`, I\ :sub:`b`
     - I\ :sub:`a`, Q\ :sub:`b`
   * - Conjugate
     - I\ :sub:`a`, I\ :sub:`b`
     - Q\ :sub:`a`, Q\ :sub:`b`
     - I\ :sub:`a`, Q\ :sub:`b`
     - Q\ :sub:`a`, I\ :sub:`b`

with ``subtract_re`` low and ``subtract_im`` high.

Lane pipeline
-------------

A lane has four register stages and no reset or valid bit. Operands presented in cycle *t* give their results
in cycle *t* + 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic ahead of the registers
   * - Operand
     - x, y, ``subtract_re``, ``subtract_im``
     - OR of the three clients in the top
   * - Multiply 1
     - Carry-save pair of each product, 33 bits
     - Baugh-Wooley partial products and a carry-save tree
   * - Multiply 2
     - Sums P0 ± P1 and P2 ± P3, 33 bits
     - 4 to 2 compression and a 33-bit adder
   * - Result
     - ``result_re``, ``result_im``, ``rounded_re``, ``rounded_im``
     - SAT16(RNE(sum / 2\ :sup:`14`))

Each product is formed from 16 Baugh-Wooley rows and the constant 2\ :sup:`32` + 2\ :sup:`31` + 2\ :sup:`16`,
modulo 2\ :sup:`33`, so that its carry-save pair sign-extends into the 33-bit sums. A subtraction adds the
inverted pair of P1 (or P3) and the constant 2, whose two ones go into bit 0 of two carry rows that are known to
be zero there.

Lag gather
----------

The lag gather holds 18 complex accumulators of 42 bits. ``add_valid`` and ``add_lag`` arrive one cycle ahead
of the lane results and are decoded into a registered hit for each accumulator and lane, which takes the
decoder out of the accumulate path. In every cycle each accumulator adds every lane result whose hit is set,
sign-extended to 42 bits, so several lanes can add to one lag in the same cycle. The addends and the old sum are
compressed into a carry-save pair and added by a single 42-bit adder, which completes the accumulate in the
cycle it starts. ``clear`` is registered in each accumulator and zeroes the old sum one cycle after it arrives,
and no product may arrive with it. The sums are held while the lag gather's gate is closed and are read by the
matrix build.

Matrix build
------------

The matrix build has one weighted-lag multiplier and forms one product T = ±S(*l*) · w\ :sub:`l` a cycle. The
product pipeline has four registers: the lag and its sign and part flags, the selected lag sum and weight, the
carry-save pair of the partial products, and the 59-bit product. A product with a negative sign is formed as
−S w = ~S w + w, so the lag sum is inverted as it is registered and the weight is added as a 17th partial
product, which needs no adder ahead of the multiplier.

.. list-table:: Matrix build phases
   :header-rows: 1

   * - Phase
     - Cycles
     - Work
   * - Largest element
     - 52
     - Magnitudes of the weighted lags in the order below, for the real parts and then the imaginary parts
   * - Exponent
     - 13
     - Pipeline drain, 36 M, the block exponent *e*, m\ :sub:`X` = RNE(M / 2\ :sup:`e`) and σ = 18 m\ :sub:`X`
   * - Elements
     - 648
     - Two products an element, the element rounded to X, σ added on the diagonal, a word written every fourth
       element
   * - Flush and ``done``
     - 9
     - Last words leave the pipeline, ``done`` follows the last ``init_write``
   * - Total
     - 722
     -

The largest magnitude M is found without forming the 324 elements. Every element is the sum or difference of
two lag values, and the four blocks of C contain both signs of each pair, so M is the largest
\|T(*d*)\| + \|T(*l*)\| over the pairs that meet in an element (with \|Im(0)\| = 0). For *d* = \|*a* − *b*\| the
partners are *l* = *d* + 1, *d* + 3, ..., 17 − *d*, and these sets are nested for each parity of *d*. The pass
therefore grows a running maximum over the partner set from the middle outward and tries each *d* once its set
is complete.

.. list-table:: Order of the largest-element pass (S adds to the partner set, D tries a lag)
   :header-rows: 1

   * - Steps
     - Lags
   * - 0 to 13
     - S9 D8 S7 S11 D6 S5 S13 D4 S3 S15 D2 S1 S17 D0
   * - 14 to 25
     - S8 S10 D7 S6 S12 D5 S4 S14 D3 S2 S16 D1

Because RNE is monotonic and odd, m\ :sub:`X` = RNE(M / 2\ :sup:`e`) is the largest \|X\|, so σ is known
before the first element is written. Elements are issued in row order, word by word. Element (*i*, *j*) with
*a* = *i* mod 9 and *b* = *j* mod 9 is the sum of the products for lags \|*a* − *b*\| and 17 − *a* − *b*, of the real
parts when *i* and *j* lie in the same half and of the imaginary parts otherwise, with the signs of the unitary
transform applied to the lag sum before the multiplier. Each ``init_write`` carries a W word and the matching
word of the identity row 32767 I.

Eigensolver schedule
--------------------

A round has three passes, each taking ``PAIR_CYCLES`` = ⌈18 / ``LANES``⌉ lane cycles a pair and 9 ``PAIR_CYCLES``
cycles in all:

- the dot-product pass reads the pair's rows of W and gives d and g to the CORDIC,
- the W pass rotates the pair's rows of W with that round's c and s,
- the Vᵀ pass rotates the pair's rows of Vᵀ with the same c and s.

The passes run back to back in the order D\ :sub:`0`, W\ :sub:`0`, D\ :sub:`1`, V\ :sub:`0`, W\ :sub:`1`,
D\ :sub:`2`, V\ :sub:`1`, ..., W\ :sub:`84`, V\ :sub:`84`. The Vᵀ pass of round *r* thus runs while the CORDIC
computes the angles of round *r* + 1, and only W\ :sub:`0` waits for the CORDIC. The eigenvalue pass follows
after 8 cycles that let the last Vᵀ writes land. The pairs of a pass run in the order of the pair index *i*. Pair
*i* of round *r* + 1 reads rows from pairs *i* − 1 and *i* + 1 of round *r* (0 and 1 for *i* = 0, 7 and 8 for
*i* = 8), which were written at least 30 cycles earlier at any lane count.

Element *j* of a pair goes to lane *j* mod ``LANES`` in lane cycle *j* div ``LANES`` of the pair. A word is read
in the cycle before its first element enters the lanes, and its data goes to the lanes straight from the
regfile and into a holding register for a later cycle. The lane's round register drives the write port, and a
word is written in the cycle in which its last element leaves the lanes.

The rows and bank colours of all 153 pairs of the 17 round indices are kept in a table. While a pair runs, the
round index and pair index of the pair after it are registered from the sequencer state, its table entry is
registered a cycle later, and the entry is taken over when the pair ends. Pairs must therefore last at least
three cycles, which holds up to eight lanes.

Bank placement
~~~~~~~~~~~~~~

Word *k* of row *p* of W is at address 5 *p* + *k* of ``mat0`` or ``mat1``, and the bank is
K(*p*) ⊕ (*k* mod 2) for a colouring K of the rows. Vᵀ is placed the same way in ``vec0`` and ``vec1``. The two
rows of a pair must have opposite colours, so that they deliver word *k* from opposite banks in the same cycle
and take their rotated words in the same cycle. Colouring C\ :sub:`t` is valid for the pairs of round *t* and
of round *t* + 1 mod 17. It exists because the union of two perfect matchings is a set of even cycles, and it is
computed at elaboration by walking those cycles from the lowest uncoloured row, which is given colour 0. A
round with index *t* reads with C\ :sub:`(t − 1) mod 17` and writes with C\ :sub:`t`. The initial rows, the
eigenvalue pass and the row read port use C\ :sub:`16`.

.. list-table:: Colourings, row 0 first
   :header-rows: 1

   * - *t*
     - C\ :sub:`t`
     - *t*
     - C\ :sub:`t`
   * - 0
     - 001010101010101011
     - 9
     - 010101010110101010
   * - 1
     - 011010101010101010
     - 10
     - 010101010100101011
   * - 2
     - 010010101010101011
     - 11
     - 010101010101101010
   * - 3
     - 010110101010101010
     - 12
     - 010101010101001011
   * - 4
     - 010100101010101011
     - 13
     - 010101010101011010
   * - 5
     - 010101101010101010
     - 14
     - 010101010101010011
   * - 6
     - 010101001010101011
     - 15
     - 010101010101010110
   * - 7
     - 010101011010101010
     - 16
     - 010101010101010101
   * - 8
     - 010101010010101011
     -
     -

Cycle table of a pair
~~~~~~~~~~~~~~~~~~~~~

With three lanes a pair takes six lane cycles. Cycle 0 is the pair's first lane cycle, and each entry gives the
cycle in which the enable is high.

.. list-table:: Pair at three lanes
   :header-rows: 1

   * - Cycle
     - Read
     - Lanes 0, 1, 2
     - Write
   * - −1
     - Word 0
     -
     -
   * - 0
     - Word 1
     - Elements 0, 1, 2
     -
   * - 1
     - Word 2
     - Elements 3, 4, 5
     -
   * - 2
     -
     - Elements 6, 7, 8
     -
   * - 3
     - Word 3
     - Elements 9, 10, 11
     -
   * - 4
     - Word 4
     - Elements 12, 13, 14
     -
   * - 5
     -
     - Elements 15, 16, 17
     - Word 0
   * - 6
     -
     -
     - Word 1
   * - 7
     -
     -
     - Word 2
   * - 9
     -
     -
     - Word 3
   * - 10
     -
     -
     - Word 4

Words 3 and 4 leave the lanes in the same cycle and would need the same write port, so word 4 waits one cycle
in a register. The next pair starts at cycle 6, so its reads and writes never meet those of this pair in one
bank.

.. list-table:: Read and write cycles of words 0 to 4
   :header-rows: 1

   * - ``LANES``
     - ``PAIR_CYCLES``
     - Reads
     - Writes
     - Read to write
   * - 2
     - 9
     - −1, 1, 3, 5, 7
     - 5, 7, 9, 11, 12
     - 6, 6, 6, 6, 5
   * - 3
     - 6
     - −1, 0, 1, 3, 4
     - 5, 6, 7, 9, 10
     - 6
   * - 4
     - 5
     - −1, 0, 1, 2, 3
     - 4, 5, 6, 7, 8
     - 5

The dot-product pass reads the same way and writes nothing. The results of the active lanes are compressed to
a carry-save pair four cycles after each lane cycle and added to the running sums a cycle later, and d and g
are registered with ``cordic_valid`` in cycle 6 *i* + 11 of the pass for pair *i*.

Cycle table of a round
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Round *r* + 1 at three lanes, cycle 0 at the first lane cycle of D\ :sub:`r+1`
   :header-rows: 1

   * - Cycles
     - Lanes
     - CORDIC
   * - 0 to 53
     - D\ :sub:`r+1`, pair *i* in 6 *i* to 6 *i* + 5
     - d, g of pair *i* in 6 *i* + 11
   * - 54 to 107
     - V\ :sub:`r`
     - c, s of pair *i* in 6 *i* + 47, the last in 95
   * - 108 to 161
     - W\ :sub:`r+1`
     -

The per-lane copies of c and s are loaded in the cycle before a pair's first lane cycle, so the coefficients
of round *r* + 1 are needed from cycle 107, and the last of them arrives in cycle 95. Two tables of nine c, s pairs
alternate between rounds, because V\ :sub:`r` still uses round *r*'s while round *r* + 1's arrive. A round takes
27 ``PAIR_CYCLES`` cycles: 243, 162 and 135 at two, three and four lanes. At four lanes the last c and s arrive
in cycle 86, three cycles before they are needed, and a longer CORDIC would soon hold every round in the wait
for angles.

Eigenvalue pass and row reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eigenvalue pass reads one word of a row of W and the same word of that row of Vᵀ in each cycle, and lane 0
forms the four products of the word. Word 4 has its upper two elements forced to zero. The five words of
a row are summed with −σ · 2\ :sup:`15`, and E\ :sub:`k` leaves with ``eigen_valid`` seven cycles after the read
of word 4, in the order *k* = 0 to 17. ``done`` is high in the cycle after E\ :sub:`17`.

A row read request in cycle *t* is registered, the regfile is read in cycle *t* + 1, and ``row_read_data`` is
valid in cycle *t* + 2. Row reads are only allowed while the eigensolver is idle. ``busy`` is high with
``init_write``, with ``row_read`` and while a request is in flight, so that the jacobi clock runs for the matrix
build's writes and the scan's reads.

Checks
~~~~~~

Jacobi contains assertions for these rules. They are checked in every simulation and are not synthesized.

.. list-table::
   :header-rows: 1

   * - Rule
     - Checked at
   * - The two rows of a pair are read from opposite banks
     - Every pair read
   * - The rows taken from the pair table are those of the round-robin order
     - Every pair read
   * - The two rows of a pair are written to opposite banks
     - Every rotated write
   * - A word is written at most seven cycles after its read
     - Every rotated write, against the cycle of the last read of that address
   * - No word is read in the cycle in which it is written
     - Every cycle, each bank
   * - One write port serves one word a cycle, and no matrix build write meets a rotation
     - Every cycle
   * - No row read while a pass runs
     - Every cycle

CORDIC pipeline
---------------

The CORDIC takes one pair a cycle and returns c and s 36 cycles after ``valid``, in order. Each stage holds one
iteration, because two chained iterations of the 25-bit datapath do not fit in a clock period.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
   * - 1
     - X\ :sub:`0` = \|d\|, Y\ :sub:`0`, \|d\| OR \|g\|, g = 0 flag
   * - 2
     - Shift k = max(0, n − 22)
   * - 3
     - x = X\ :sub:`0` >> k, y = Y\ :sub:`0` >> k
   * - 4 to 18
     - Vectoring iterations 0 to 14
   * - 19
     - Vectoring iteration 15, then θ = z >> 1 with x = 39797 and y = 0
   * - 20 to 35
     - Rotation iterations 0 to 15
   * - 36
     - c and s, RNE(· / 4) clamped to ±16384, or 16384 and 0 for g = 0

The vectoring datapath is 25 bits wide for x and y and 18 bits for z. The vector starts below 2\ :sup:`22.5` in
magnitude and grows by at most the CORDIC gain of 1.647, so x and y stay below 2\ :sup:`24`, and \|z\| stays
below the sum of the angle table, 114,247. The rotation datapath is 18 bits wide. Over every θ from −57,124 to
57,123 the largest values are 65,541 for x, 59,695 for y and 51,472 for z.

Source select
-------------

Source select is started together with jacobi and collects the 18 eigenvalues as they leave the eigenvalue
pass. At start it latches *t*\ :sub:`m` and *u* = *e* − 65 + *t*\ :sub:`e`, and forms the limit *t*\ :sub:`m` >> *u*
for *u* ≥ 0, or *t*\ :sub:`m` << −*u* for *u* < 0 with a flag for a limit of 2\ :sup:`40` or more. E\ :sub:`k` is
above the threshold when it exceeds the limit and the flag is clear, which is the exact comparison of the
arithmetic above. In the next cycle a value above the threshold is inserted into a ranked list of four, behind
every entry that is larger or equal with a lower index. *K*, the rows and SAT16(RNE(E / 2\ :sup:`15`)) of each
rank are valid from ``done``, three cycles after the 18th value, until the next start.

Scan schedule
-------------

The scan first copies the *K* source rows of Vᵀ into its eigenvector registers through the row read port, one
word a cycle, and clears the rows beyond *K*. This takes 25 cycles whatever *K* is. It then runs 131 bin slots
of ``BIN_CYCLES`` = 24 / ``LANES`` cycles. Slot *s* reads the steering words of bin *s*, projects bin *s* − 1 and
forms the power of bin *s* − 3.

A slot has 48 half-lane sums. Half 2 ``LANES`` *c* + 2 *m* is the first sum of lane *m* in cycle *c* of the slot,
and the next half is its second sum.

.. list-table::
   :header-rows: 1

   * - Halves
     - Operands
     - Result
   * - 0, 1
     - p\ :sub:`0`, p\ :sub:`1` and p\ :sub:`2`, p\ :sub:`3` of an earlier bin, squared
     - P(*b*)
   * - 2 + *n*, *n* = 0 to 8
     - a\ :sub:`b`\ [2 *n*], a\ :sub:`b`\ [2 *n* + 1], squared
     - A(*b*)
   * - 11 + 9 *r* + *n*, *r* = 0 to 3
     - a\ :sub:`b`\ [2 *n*], a\ :sub:`b`\ [2 *n* + 1] with e\ :sub:`r`\ [2 *n*], e\ :sub:`r`\ [2 *n* + 1]
     - p\ :sub:`r` before rounding
   * - 47
     - Zero
     -

The low steering words (address 2 *b* of all three banks) are read in cycle ``BIN_CYCLES`` − 2 of the slot and
registered in the last cycle, and the high words (address 2 *b* + 1 of banks 0 and 1) are read in the last cycle
and registered in cycle 0 of the next slot, which uses them from cycle 1. Four cycles after each lane cycle the
halves of each vector are compressed to a carry-save pair, at most two vectors a cycle. A cycle later the pair
and the running sum are added by one adder, and a vector that starts in that cycle has its own adder, so no
two adders are chained in one cycle. A finished projection
is rounded to p\ :sub:`r` = SAT16(RNE(· / 2\ :sup:`15`)), and when p\ :sub:`3` is ready the four values and A(*b*) are
kept for the power halves of the first slot that starts after them, which is slot *b* + 3 at every lane count. D(*b*) = A(*b*) − P(*b*) leaves with ``spectrum_valid`` five cycles after its power halves, in
bin order, and ``done`` follows the value of bin 127.

Steering writes are registered and written in the next cycle, and only while the scan is idle. ``busy`` is high
with ``steer_write`` and the pending write, so that the scan clock runs for them.

Cycle budget
------------

The figures are busy cycles of each unit from its start to its ``done``, measured in the unit harnesses, and the
detection interval measured by the workload run of the testbench. The goal figure is the interval times
``LANES`` / 3.

.. list-table::
   :header-rows: 1

   * - Phase
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - Covariance
     - 1,435
     - 731
     - 731
   * - Matrix build
     - 722
     - 722
     - 722
   * - Jacobi, 85 rounds
     - 20,655
     - 13,770
     - 11,475
   * - Jacobi, start, first angles, eigenvalue pass and drain
     - 152
     - 152
     - 152
   * - Scan
     - 1,593
     - 1,073
     - 813
   * - Detection interval, workload run
     - 24,566
     - 16,457
     - 13,902
   * - Goal figure
     - 16,377
     - 16,457
     - 18,536

Source select runs under jacobi and adds 3 cycles after the last eigenvalue. The rest of the interval is the
hand-over between units in control.

Result unit
-----------

The result unit takes D(*b*) in bin order at up to one bin a cycle and keeps the four deepest local minima in a
sorted list. Bin *b* − 1 is tested when D(*b*) arrives, and bin 127 one cycle after its own value, so two
minima are always at least two cycles apart. A minimum takes two more cycles to be compared with the list and
inserted, behind every entry of equal or smaller D, which keeps the lower bin first among equal values. The list
is complete four cycles after bin 127.

The list, *K*, the eigenvalues and the detection's descriptor are kept in two banks. The search fills one bank
while the beats of the previous detection leave from the other, and the banks swap when the list is complete
and every beat of the other bank has been loaded into the output register. Until the swap ``searching`` stays
high, and control holds the next covariance start. The output register, ``m_axis_tlast`` and ``m_axis_tvalid``
run on the free clock at the east pins. A beat is loaded when the register is empty or its beat is being
accepted, so back-pressure loses and repeats nothing. ``busy`` stays high until the last beat has been accepted.

A detection gives max(1, min(*K*, *N*)) beats, with *N* counted up to four. Beats beyond min(*K*, *N*) carry the
valid bit low and zero bin, depth and eigenvalue fields, which only happens for *K* = 0.

Control sequencing
------------------

Control runs on the free clock. It holds one detection in the engine at a time and starts each unit with a
one-cycle pulse.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Starts
   * - Idle
     - The bank next in turn is full and the result unit is not searching
     - Covariance, with the bank and the bank's descriptor
   * - Covariance
     - Covariance ``done``
     - Matrix build
   * - Matrix build
     - Matrix build ``done``
     - Jacobi and source select together
   * - Eigensolver
     - Both jacobi and source select have given ``done``
     - Scan and result together
   * - Scan
     - Scan ``done``
     - None, back to idle

``tables_free`` is high in the idle state with both banks empty, so a configuration packet waits for every
detection accepted before it. The threshold register is written by a configuration beat with target 2 and is
reset to 0.

Each unit's clock gate is enabled while the unit has work and while ``reset`` is high. A unit is enabled from
its start pulse until its ``busy`` falls, and some units are also enabled for another unit's accesses to their
memories.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enabled by, besides ``reset``
     - Idle, with the gate closed
   * - Ingest
     - Ingest ``busy`` and the covariance's snapshot reads
     - No beat in the input register, no snapshot or table write under way and no snapshot read
   * - Covariance
     - Covariance work and lag map writes
     - From the fall of its ``busy`` to its next start, with no lag map write
   * - Lag gather
     - Covariance work
     - While the covariance is idle
   * - Lane
     - Covariance, jacobi and scan work
     - While the covariance, jacobi and the scan are idle
   * - Matrix build
     - Matrix build work
     - From the fall of its ``busy`` to its next start
   * - Jacobi
     - Matrix build, jacobi and scan work
     - While matrix build, jacobi and the scan are idle, so no memory write or row read is under way
   * - CORDIC
     - Jacobi work and CORDIC ``busy``
     - While jacobi is idle and no angle is in the CORDIC pipeline
   * - Source select
     - Source select work
     - From the fall of its ``busy`` to its next start
   * - Scan
     - Scan work and steering writes
     - From the fall of its ``busy`` to its next start, with no steering write pending
   * - Result
     - Result work
     - From the acceptance of a detection's last beat to the next start

Work is the start pulse and ``busy`` of the unit. Seen from the ports, the whole engine is idle when every
accepted detection has given its last result beat, no packet is open on the input stream, ``scan_en`` is low,
and for 16 cycles neither stream has made a transfer and ``rst_n`` has been high. Every gate is then closed.

Reset
-----

``rst_n`` is registered at the east pins and passes through two more stages on the free clock. The third stage
is ``reset``, which every unit takes. The flops of ``s_axis_tready`` and ``m_axis_tvalid`` are cleared while any
of the three stages is set, which starts one edge after the pin is sampled low and ends one edge after the
units leave reset. The ``s_axis_tready`` flop is also cleared straight from the pin at every edge that samples
it low, so that no beat is transferred at edge 2 into an input register that the first stage clears at that
edge. The path from the ``rst_n`` pin on the east edge to this flop beside the west pins is timed against the
pin's 470 ps input budget.

With ``rst_n`` sampled low at edges 1 to *L* and high from edge *L* + 1,

.. list-table::
   :header-rows: 1

   * - Edges
     - Effect
   * - 1 to *L* + 3
     - ``s_axis_tready`` cleared, from the pin at edges 1 to *L* and from the stages at edges 2 to *L* + 3
   * - 2 to *L* + 3
     - ``m_axis_tvalid`` cleared
   * - 4 to *L* + 3
     - Control state of every unit reset through its open gate
   * - *L* + 4
     - First edge of normal operation in the units and the handshake flops, which see a beat on offer
   * - *L* + 5
     - Earliest edge that sets ``s_axis_tready``
   * - *L* + 6
     - Earliest transfer on the input stream

The gate of a unit opens for reset in the low phase ahead of edge 4, because its latch samples the enable while
the clock is low. A beat transferred at edge 1 is processed before reset reaches ingest and is then discarded
with its packet, except a configuration beat, whose write completes at edge 3. No beat is transferred at edges 2
to *L* + 5, because ``s_axis_tready`` is low there. The bank state in ingest is reset with the units and not with
the handshake flops, because writes already under way continue until edge 4 and must keep their bank.

The minimum reset length follows from the lanes, whose pipeline has no reset. Every client drives zeros on its
lane outputs from edge 4, and these zeros reach the result registers at edge 8, which the lane gate passes only
while ``reset`` is high, that is for *L* + 3 ≥ 8. The block therefore needs *L* ≥ 5, and the eight edges that
the interface requires leave three edges of margin. Every other unit clears its control state at its first
reset edge.

Floorplan
---------

The block is one flat level with a 2:1 die. The ten memories stand in one row along the north edge of the core,
and the logic below them runs west to east in the order of the data flow, from the input stream's pins on the
west edge to the result stream's pins on the east edge. All figures below are for two lanes. Coordinates are in
um from the lower-left corner of the core.

Die and core
~~~~~~~~~~~~

The core is sized so that the standard cells and the memories fill 54% of it, with every flip-flop counted as
its scan twin (SDFH) because the swap comes after the floorplan. The die keeps a margin of four rows (1.08 um)
on every side. The core height is rounded to whole rows and the width to whole sites, which leaves the starting
utilization at 53.9%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after the scan swap
     - 13,744.4 um²
   * - Memories
     - 4,283.7 um²
   * - Core
     - 259.740 x 128.790 um (477 rows, 4,810 sites)
   * - Die
     - 261.900 x 130.950 um
   * - Starting utilization
     - 53.9%, which the floorplan check holds to within one point of 54%

Memory row
~~~~~~~~~~

The memories stand flush with the north edge of the core in data-flow order. Their pins lie on the west edge of
the master (M4), so neighbours alternate between R0 and MY and stand back to back in pairs, and every pin edge
faces a channel. The channel at the west edge of the core is 5.05 um wide and the channel between two pairs
6.0 um, except where two register files face each other (mat0 and mat1, vec0 and vec1). A register file has
210 pins at 0.144 um, against 75 and 139 on the RAMs, so those two channels carry 420 pins each and are
12.0 um wide. Each memory is then moved by less than one M5 pitch (48 nm) toward its channel, so that its pin
column lies midway between two M5 tracks, and the M4 tracks are laid 42 nm off the platform's origin so that
they pass through the memories' pins. A keep-out of four rows (1.08 um) surrounds each memory, and no cell may stand in it. Every memory input
needs about 50 ps of hold at each corner, that is about five buffers, and the channels hold them.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Orientation
     - x
     - y
   * - ``snap0``
     - fakeram7_256x32
     - R0
     - 5.05 to 13.41
     - 86.79 to 128.79
   * - ``snap1``
     - fakeram7_256x32
     - MY
     - 13.41 to 21.77
     - 86.79 to 128.79
   * - ``lagmap``
     - fakeram7_256x32
     - R0
     - 27.77 to 36.13
     - 86.79 to 128.79
   * - ``mat0``
     - fakeregfile_128x64
     - MY
     - 36.13 to 44.49
     - 95.19 to 128.79
   * - ``mat1``
     - fakeregfile_128x64
     - R0
     - 56.49 to 64.85
     - 95.19 to 128.79
   * - ``vec0``
     - fakeregfile_128x64
     - MY
     - 64.85 to 73.21
     - 95.19 to 128.79
   * - ``vec1``
     - fakeregfile_128x64
     - R0
     - 85.21 to 93.57
     - 95.19 to 128.79
   * - ``steer0``
     - fakeram_256x64
     - MY
     - 93.57 to 110.29
     - 86.79 to 128.79
   * - ``steer1``
     - fakeram_256x64
     - R0
     - 116.29 to 133.01
     - 86.79 to 128.79
   * - ``steer2``
     - fakeram_256x64
     - MY
     - 133.01 to 149.73
     - 86.79 to 128.79

The table gives each memory's place before its move toward the channel, as the floorplan's log reports it, so
the row ends at x = 149.73 um.

Unit regions
~~~~~~~~~~~~

Each unit has a rectangular region, and the regions tile the core. Ingest and covariance take the west strip
under the snapshot banks and ``lagmap``. The lag gather lies along the south edge under the lanes, jacobi under
the register files, and scan under the steering memories. The CORDIC unit, the matrix build, source select
and control fill the east part, and the result unit takes the north-east corner beside its pins.

Registers, clock gates and memories belong to the unit in their name. A gate belongs to the unit of the first
register or memory found behind it, walking back from their inputs, and any other cell belongs to control. The
free area of a region is its area less the memories and their keep-outs. At the floorplan, every region's cells
must stay at or below 60% of its free area, because the clock tree, timing repair and hold buffers later add
8 to 24% to the cell area.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Free area (um²)
     - Cells (um²)
     - Fill
   * - Ingest
     - 0.0 to 11.9
     - 0.0 to 128.8
     - 1,195
     - 270
     - 23%
   * - Covariance
     - 11.9 to 28.1
     - 0.0 to 128.8
     - 1,453
     - 580
     - 40%
   * - Lag gather
     - 28.1 to 170.1
     - 0.0 to 34.0
     - 4,831
     - 2,836
     - 59%
   * - Lanes
     - 28.1 to 170.1
     - 34.0 to 64.0
     - 4,263
     - 2,431
     - 57%
   * - Jacobi
     - 28.1 to 109.1
     - 64.0 to 128.8
     - 2,684
     - 1,416
     - 53%
   * - Scan
     - 109.1 to 176.1
     - 64.0 to 128.8
     - 2,615
     - 1,466
     - 56%
   * - CORDIC
     - 176.1 to 236.1
     - 64.0 to 128.8
     - 3,887
     - 2,197
     - 57%
   * - Result
     - 236.1 to 259.7
     - 64.0 to 128.8
     - 1,531
     - 568
     - 37%
   * - Matrix build
     - 170.1 to 214.0
     - 0.0 to 64.0
     - 2,810
     - 1,479
     - 53%
   * - Source select
     - 214.0 to 259.7
     - 0.0 to 31.9
     - 1,460
     - 401
     - 27%
   * - Control
     - 214.0 to 259.7
     - 31.9 to 64.0
     - 1,466
     - 99
     - 7%

Only the result unit is held in its region during global placement, so that the result stream's registers
stand beside their pins. The placer takes a region as its bounding box and puts cells on any memory or
bit-slice register inside it, so the other regions are budgets for the floorplan and the placer is otherwise
free. The fence is removed before repair, whose buffers belong to no unit.

Pins
~~~~

The input stream's 262 pins (``s_axis_tdata`` with bit 0 southmost, then ``s_axis_tuser``, ``s_axis_tlast``,
``s_axis_tvalid`` and ``s_axis_tready``) are centred on the west edge. All other pins are on the east edge. From
1.0 um below the top of the core downwards they are ``clk``, ``rst_n``, ``m_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``m_axis_tdata`` from bit 63 to bit 0 and ``scan_en``. The rest of the east edge is cut into
eight bands of equal height, and ``scan_in[c]`` and ``scan_out[c]`` stand together in the middle of band *c*,
counted from the north. Consecutive pins alternate between M4 and M6, and the pins of one layer are 0.192 um
apart, which is a whole number of tracks on both layers.

Bit-slice array
~~~~~~~~~~~~~~~

The lane result registers and the lag accumulators are placed by a script before global placement and locked.
The array has one column for each bit in the crossbar's order (real bits 0 to 41, then imaginary bits 0 to 41)
with the two lanes' registers at the head of a column and the 18 accumulators below them. Lane results have 33
bits, so columns 33 to 41 of each half have no lane registers. Every register in the array is an SDFHx1,
because a stronger flop does not fit its column.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Registers
     - 1,644 (2 x 2 x 33 lane bits and 18 x 84 accumulator bits)
   * - Columns
     - 84, at a pitch of 1.4 um rounded up to whole sites
   * - Rows
     - 20, at a pitch of four cell rows (1.08 um)
   * - First column
     - x = 30.0 um, rounded up to a site, with the first row 0.54 um above the core edge
   * - Size
     - 120.0 x 21.6 um

A column that would cover a tap cell moves east of it, and the columns after it follow. The script records each
register's site in the instance properties ``slice_x`` and ``slice_y``.

Scan chains
~~~~~~~~~~~

The flops are cut into eight bands of equal flop count, north to south, one chain for each. A chain runs west
along the upper half of its band and back east along the lower half, so both of its ends lie near its pins. With
11,948 flops the chains are 1,493 or 1,494 flops long. The floorplan check requires every flop on a chain and
every chain's length to lie between the flop count divided by eight, rounded down, and the same rounded up.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Placement
   * - M1, M2
     - horizontal
     - 0.018 um
     - Rails on every row edge, so each net repeats every 0.54 um
   * - M9
     - vertical
     - 0.8 um
     - A VDD and VSS pair, 0.8 um apart, on every memory and in every channel of the memory row
   * - M9
     - vertical
     - 1.6 um
     - VDD and VSS 9.2 um apart, every 21.6 um east of the memory row
   * - M9
     - vertical
     - 0.8 um
     - A VDD and VSS pair, 0.8 um apart, 3 um from the east edge
   * - M8
     - horizontal
     - 0.4 um
     - Centred on a rail of its own net, VSS and VDD 5.13 um apart, every 10.8 um, below the memory row

Via stacks join the M9 straps to the M1 and M2 rails where they cross and to the memories' M4 supply pins. Every
stack is five cuts wide at a pitch of 0.116 um. That pitch meets the V6 and V8 spacing rules, keeps the M7 pads
under their maximum width of 640 nm, and gives no pad a width that is an even multiple of its layer's minimum
width, which the deck forbids on M5 to M7. An M8 strap covers only its own rail, so no stack of the other net
crosses it, and the rail's stacks join it to the M9 straps. Inside each M8 to M9 array, the rail stack's V8 cuts
are removed, because the two arrays' cuts would overlap. The M8 straps stop below the memory row, because over a
memory an M8 strap of one net would block the via stacks from the other net's M4 pins to M9. The block's supply
pins are the M9 straps.


Placement
~~~~~~~~~

Global placement is timing and routability driven at a target density of 0.62. Setup is repaired at placement
against ideal clocks at the slow corner, with a margin of 20 ps and at most ten passes. Hold is left for the
stage after the clock tree.

Clocks and modes
----------------

The block has one clock, ``clk``, and no asynchronous input. Each unit's registers are clocked through their own
gate (``doa_clock_gate`` around the kit's ICGx1), which control enables while the unit has work and while the
unit's reset is asserted. The gate's test enable is ``scan_en``, so every register shifts. Control, the reset
pipeline and the flip-flops of ``s_axis_tready`` and ``m_axis_tvalid`` run on the free clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 938 ps
     - 0 by case analysis
     - Normal operation
   * - ``shift``
     - 10 ns
     - Timed as an input
     - Scan shift through eight chains

The tree is rooted at the ``clk`` pin, the northmost pin of the east edge. A trunk of buffers runs from the pin
to the core centre, and an H-tree of equal branches feeds 16 taps, from which the leaf trees are built below the
unit clock gates. Each macro clock pin has its own buffer from its tap. A trunk that tapped each region on its
way west would reach the west registers 75 to 95 ps after the east ones, which the skew and port windows below
cannot absorb.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Limit
   * - Insertion delay at SS
     - 350 ps
   * - Skew at SS
     - 80 ps
   * - Tap arrivals at SS
     - within 15 ps of each other
   * - Slew at every clock-tree pin, every corner
     - 60 ps
   * - Port registers against the mean arrival
     - 47 ps

Timing constraints
------------------

Setup is timed at SS (0.63 V, 100 °C) and hold at SS and FF, with 5% derates on cells and nets, early and late,
and 10% on the memories, whose Liberty is typical only. Uncertainty is 30 ps for setup and 8 ps for hold. Every
port is driven by a BUFx4 and loaded with 5 fF. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay, max
     - Output delay, max
     - Modes
   * - ``s_axis_*``
     - 375 ps
     - 375 ps
     - both
   * - ``m_axis_*``, ``rst_n``
     - 470 ps
     - 470 ps
     - both
   * - ``scan_in``, ``scan_out``
     - 40% of the period
     - 40% of the period
     - both
   * - ``scan_en``
     - 40% of the period
     -
     - ``shift``

The minimum delays are zero. The input stream's first flop and the result stream's last flop sit beside their
pins, so ``s_axis_tready`` comes straight from a flop. The scan ports' budget is the tester's share of the
period, and in the functional mode it only bounds the scan-in paths that the case analysis leaves.

The block is one flat level with no hardened partition, so the sign-off's own timing of the routed block is its
flat timing, and no separate flat-timing script across levels is needed.

Test
----

Scan is full. Every flip-flop but the clock gates' latches is swapped for the kit's SDFH by a script after the
floorplan and stitched into eight chains by location after global placement. SDFH has only an inverted
output, so each chain inverts at every stage. ``scan_out`` is tied low in the RTL and driven by the chains once
they are stitched. Equivalence and the bench compare the functional mode with ``scan_en`` held at 0.

RTL freeze
----------

The RTL is frozen at the commit that cleared ``m_axis_tlast`` with ``m_axis_tvalid``. From there on the testbench
must cover 90% of the RTL's lines and branches in every CI run, and a functional change is made as an ECO on the
frozen design's database, with its RTL change as a patch that the build applies to a copy.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Release
     - Commit
     - Contents
   * - 1.0
     - 6f99058
     - The frozen RTL, the flow that rebuilds the signed-off layout of run route-trunk (setup +5.1 ps at SS, hold
       +5.9 ps at FF, 79.13 mW at TT), the hand-off views of ``make handoff`` and the documents with that run's
       figures
   * - 1.1
     - b5c54cb
     - ECO 1 on the routed block of release 1.0, the seven-bit detection number, signed off at run eco1-clean
       (setup +4.0 ps at SS, hold +6.3 ps at FF, 79.14 mW at TT)
   * - 1.2
     - c7594fb
     - Spare cells on the routed block of release 1.1, without a change of function, so that the next change can
       be made in the metal layers alone (Spare cells), signed off at run spares-trunk (setup +2.5 ps at SS,
       hold +5.9 ps at FF, 79.26 mW at TT)
   * - 1.3
     - ad9d76a
     - ECO 2 in the metal layers of release 1.2, which clears ``s_axis_tready`` from the ``rst_n`` pin at the
       first low edge (Reset), signed off at run eco2-clean (setup +2.5 ps at SS, hold +6.0 ps at FF, 79.26 mW
       at TT)

Release 1.1 widens the detection number of the result beat from 4 to 7 bits. A 4-bit number wraps after 16
detections, which is too soon for a tracker to pair result beats with the detections of one frame. Bits 63 to
60 keep bits 3 to 0 of the number and bits 15 to 13, zero in release 1.0, carry bits 6 to 4, so a reader of
the fields of release 1.0 sees the same values. No other field, port, cycle count or timing budget changes.
The change is the one exception to the RTL freeze. It is made as ECO 1 on the routed block of release 1.0,
with its RTL and bench changes as patches in ``eco/`` that the build applies to a copy, and the frozen RTL of
release 1.0 still builds and signs off from the same checkout.

Release 1.3 clears ``s_axis_tready`` at the first edge that samples ``rst_n`` low, one edge earlier than
releases 1.0 to 1.2, so that no beat is transferred at the second low edge into an input register that the
reset pipeline clears at that edge. The change is ECO 2, made in the metal layers of
release 1.2 from five of its spares, with its RTL and bench changes as patches in ``eco2/`` on top of ECO 1's.
A NAND2 and an inverter beside the register gate its next state with ``rst_n``, and three buffers carry
``rst_n`` about 280 um from the pin at the north-east corner.

Spare cells
-----------

Release 1.2 adds spare cells to the routed block of release 1.1 and changes no function. A change found after
the base layers are made can then be wired from spares in the metal layers alone, so that only those masks are
made again.

The kinds follow the logic of ECO 1, whose cones held 21 registers and 79 gates: 19 inverters, 14 NAND2 and 8
NOR2, 29 AND-OR and OR-AND gates (AO21, OA21, OA211, OAI21, AOI22) and 9 AND and OR gates, and the change also
needed 24 buffers (21 on scan inputs, 3 at ports). The AND-OR and OR-AND forms are built from their inverting
cells, an AND or OR from a NAND or NOR and an inverter, and an XOR or XNOR stands in for the parity and compare
logic that no cell of the other kinds makes cheaply. Every gate is LVT, the block's main flavour, because a
flavour cannot be changed without the base layers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each 20 gates
     - Count
   * - Inverter
     - INVx2
     - 4
     - 224
   * - Buffer
     - BUFx2
     - 3
     - 184
   * - NAND2
     - NAND2x1
     - 4
     - 224
   * - NOR2
     - NOR2x1
     - 2
     - 112
   * - AND-OR-invert
     - AOI21x1, AOI22x1
     - 2, 1
     - 112, 40
   * - OR-AND-invert
     - OAI21x1
     - 2
     - 112
   * - XOR or XNOR
     - XOR2x1, XNOR2x1
     - 1, 1
     - 72, 40
   * - Scan register
     - SDFHx1
     -
     - 120

The 1,120 spare gates are 1.0% of the 112,444 standard cells of release 1.1, and the 120 spare registers 1.0%
of its 11,969 registers. With their 328 tie cells and the 120 buffers on the registers' scan inputs they add
1,688 cells and 174.3 um² (gates 107.4, registers 43.7, ties 14.4, scan input buffers 8.7), 1.2% of the cell
area.

The spares stand in clusters of one or more half clusters of ten gates, with one register or more, on free
sites over the whole standard-cell area. A cluster lies within 22 um of every cell at the plan, so that every
cell has a spare of each kind within 30 um (Manhattan) in the layout. Clusters are shared out by the cells and
registers around them, so the regions with the most cells hold the most spares: the lanes (51 inverters, 20
scan registers), the lag gather (42, 18) and the CORDIC unit (32, 19), then the matrix build, Jacobi and scan
units (the spare map, runs spares-clean and spares-trunk). Each input of a spare gate and the D input of each spare register are tied low by a TIELOx1 of the same
cluster with at most eight loads, and every output is left open. A spare register joins the scan chain of the nearest old
register, right after it, and is clocked from the leaf of the register that follows it in the chain when that
leaf hangs on a unit's gate and has room in its slew, so it toggles only while that unit works.

Spare cells, their tie cells and the scan input buffers of the spare registers are named with the prefix
``spare_`` followed by the cluster and the kind (``spare_c14_nand2_3``), and every spare is dont_touch. The
spare map (Backend, Spare cells on the routed block) lists them with their places and tie nets.
