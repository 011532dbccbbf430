Design review
=============

The plan was reviewed before design work, against the requirements alone, by reading concrete cases through it
and recomputing its budgets. A second reading of the plan later added four cases (R16 to R19). Each row gives the
failing case, its severity, the fix that the design carries and the test or run that shows it closed. The
bench runs are those of the verification document, and the flow runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A block exponent sized from 18 r(0) does not bound the eigenvalues, because the coarray matrix need not be
       positive semidefinite. A dead channel at the shared position gives λmax = 21.1 r(0), and a negated
       overlapped channel gives λmin = −5.3 r(0), so the Jacobi diagonal overflows.
     - serious
     - The exponent is taken from 36 max\|C\ :sub:`ij`\|, which bounds every eigenvalue of the shifted matrix
       (Gershgorin), as the specification's block exponent rule gives.
     - Bench run ``+test=extremes`` (dead channel, negated overlapped channel, full scale) against the model
   * - R2
     - A two-sided column pass in row-major storage needs words of other rows, so a word is written 8 to 9
       cycles after its read.
     - serious
     - One-sided Jacobi on rows: every pass combines word *k* of two rows only.
     - Assertion in jacobi that no regfile word is written more than seven cycles after its read, in every run
   * - R3
     - With five register stages in a lane, the fourth element of a word enters a cycle late and is written at
       the eighth edge.
     - serious
     - Three register stages from operand to round, with the rotation sum inside the compressor and the round
       register driving the write port.
     - The same assertion, at every lane count that is built
   * - R4
     - Under a fixed two-bank split, half the pairs read both rows from one bank, so a pair takes six cycles.
     - moderate
     - Each round writes its rows by a colouring of this round's and the next round's pairs in which both
       pairings join opposite banks.
     - Assertion in jacobi that the two rows of every pair are read and written in opposite banks
   * - R5
     - θ = ½ atan2(2a\ :sub:`pq`, a\ :sub:`qq` − a\ :sub:`pp`) gives outer rotations (a\ :sub:`pp` = 100,
       a\ :sub:`qq` = 50, a\ :sub:`pq` = 1 gives 88.85°), and five sweeps then leave the matrix far from diagonal.
     - moderate
     - The vectoring input is (\|d\|, g sgn d), so \|θ\| ≤ 45°.
     - ``model/check_model.py`` (off-diagonal norm after five sweeps), and every bench scene but two has pairs
       with W[p][p] > W[q][q]
   * - R6
     - At four lanes the two-sided passes are bound by the banks, and the detection interval scaled to three
       lanes reaches 20,860 to 22,900 cycles against the 21,000 goal.
     - moderate
     - One-sided passes and the bank colouring give five cycles a pair at four lanes.
     - Bench run ``+test=workload`` (detection_cycles), and the trial synthesis at three lanes (runs/synth-trial)
   * - R7
     - Gated units never see the synchronous reset, because their gates stay closed through it, so an idle
       unit keeps its state across a mid-traffic reset and ``m_axis_tvalid`` can be unknown.
     - serious
     - Each unit's reset also enables its clock gate, and the gate's latch counts in the minimum reset length.
     - ``make fourstate``, and the bench runs ``+test=resets`` with the units in different phases
   * - R8
     - A beat is taken on the edge at which the units reset, because the ``s_axis_tready`` flop was last written
       before reset reached it.
     - moderate
     - The handshake flops are cleared from the first reset stage and released at least a cycle after the units.
       ``s_axis_tready`` is also cleared from the ``rst_n`` pin, so it is low from the second low edge.
     - Bench runs ``+test=reset_entry`` (``s_axis_tvalid`` high through reset, a transfer in the first cycle after
       it) and ``+test=reset_write``
   * - R9
     - A lag map rewrite can land while the detection ahead is in the matrix build, which reads the weights, and
       the single port sees a read and a write in one cycle.
     - serious
     - A configuration packet waits until every earlier detection has completed its scan.
     - Bench runs ``+test=config`` with configuration packets offered in each phase of the detection ahead
   * - R10
     - ``scan_en`` held constant in both modes leaves its own transitions untimed.
     - moderate
     - ``scan_en`` is timed as an input against the 10 ns clock in the shift mode.
     - Sign-off timing in both modes
   * - R11
     - A macro clock pin (25 fF, two on a regfile) on a leaf built for flops takes the leaf's slew to 136 ps,
       over the 60 ps limit.
     - moderate
     - Each macro clock pin gets its own buffer from its tap, built and balanced with the tree.
     - ``make clock-report`` on the routed design, and sign-off clocks
   * - R12
     - The west of the core was about 80% full against 21% elsewhere.
     - serious
     - Lanes spread over x = 30 to 150 um, cordic, source select and scan east of ``vec1``, and no region above
       60% of its free area at the floorplan.
     - ``make check-floorplan`` in CI, and the layout picture of each placed run
   * - R13
     - A linear clock trunk that taps each region on its way west arrives 75 to 95 ps later at the west, which
       breaks the skew target and the port window.
     - serious
     - A trunk from the pin to the core centre, then an H-tree of equal branches to 16 taps.
     - ``make clock-report`` (insertion, skew, tap arrivals) and sign-off port skew at every corner
   * - R14
     - Cell area was underestimated, because 10,000 scan flops alone take 3,645 um².
     - moderate
     - Core sized from the first scan-swapped synthesis.
     - runs/synth-trial
   * - R15
     - No two-transmitter, four-receiver geometry with exactly one overlap covers lags 0 to 17, and a map can put
       32 pairs on one lag, which overflows 42 bits at full scale.
     - moderate
     - The engine reads the map as data, test maps are given as channel positions, and a lag sum wraps modulo
       2\ :sup:`42` beyond 31 pairs.
     - Bench run ``+test=lag31`` (31 pairs at full scale, and maps of 32 and 40 pairs)
   * - R16
     - One-sided Jacobi diagonalizes C², so eigenvalues +λ and −λ are not separated. Positions 0, 1 and 17 carrying
       u, v and u + v give a block with rows (−0.5, −1) U and (−1, 0.5) U that is never rotated, and the engine
       reports ±0.5 U for ±1.118 U.
     - serious
     - The solver starts from W = X + σI with σ = 18 max\|X\|, which makes every eigenvalue non-negative, and
       subtracts σ from each eigenvalue afterwards.
     - ``model/check_model.py`` (±λ scene), and the same scene in the bench run ``+test=extremes``
   * - R17
     - The clock slew limit applied at the typical corner alone lets a pin at 58 ps typical reach 64 ps at the
       slow corner.
     - moderate
     - The tree is built to the 60 ps limit at the slow corner, and every clock-tree pin is measured at each
       corner and mode on the final layout.
     - ``make clock-report`` at every corner and mode in ``make signoff``
   * - R18
     - A threshold compared directly with eigenvalues under a per-detection exponent drops a source when the
       inputs grow by 0.2% and the exponent steps up.
     - moderate
     - The threshold is given in absolute power with its own exponent, and the comparison aligns both exactly.
     - ``model/check_model.py`` (threshold across an exponent step), and the bench run ``+test=sources``
   * - R19
     - A closed clock gate delays the early clear of ``s_axis_tready``, so a beat offered in the cycle that the
       internal reset starts is taken into an ingest in reset.
     - serious
     - The ``s_axis_tready`` and ``m_axis_tvalid`` flops are on the free clock, and ``s_axis_tready`` falls at the
       first edge that samples ``rst_n`` low.
     - Bench runs ``+test=reset_entry`` (``s_axis_tvalid`` and ``m_axis_tready`` rising in each cycle around reset
       entry) and ``+test=reset_write`` (a table write offered in each cycle around reset entry, then a detection
       that reads it)

Closure of the routed block found the following, each of which changed the implementation. The RTL did not
change. The runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Every memory pin stood 30 nm off the M4 tracks, so the router reached each one by a via, which left
       1,368 markers at the register-file columns.
     - serious
     - The M4 tracks are laid again through the memory pins, and global route keeps M3 and M5 clear for 1 um
       beside each register-file pin column.
     - Detailed routing of runs route-tracks and later, and the sign-off's routing check
   * - C2
     - The power grid's via stacks broke the deck's V6 and V8 spacing, V8 width and M7 maximum width, and 2,520
       stack pads of one net stood inside the other net's M8 straps, which shorted VDD to VSS. A 17.7 um
       cantilever past the last VSS strap took VSS to 2.48% drop.
     - serious
     - Five-cut stacks at a 116 nm pitch, 0.4 um M8 straps centred on rails of their own net, and a VDD and VSS
       pair at the east edge.
     - ``make grid-drc`` (runs/grid-stacks), and the sign-off's drc, lvs and ir checks
   * - C3
     - One TIEHIx1 drove 268 pins, with 1.203 ns of slew.
     - serious
     - Each tie load gets a tie cell beside it at placement repair.
     - The sign-off's electrical check (slew at every corner)
   * - C4
     - Placement estimates read the worst paths 82 ps better than extraction, so repair before routing left
       -72.0 ps at SS.
     - serious
     - Per-layer resistance and capacitance fitted to the extraction (``scripts/rc_correlation.tcl``), global-route
       repair with 20 ps of margin, repair on the extracted routed block and flavour swaps after the last route.
     - The sign-off's slack check
   * - C5
     - Seven gate clock pins of tap 6 were over the 60 ps clock slew limit at SS (64.1 ps).
     - moderate
     - Taps with more than 12 loads or 200 um of reach drive their loads through twin buffers.
     - ``make clock-report`` at every corner and mode in ``make signoff``
   * - C6
     - The repair stages on the routed block lost wires: a database written after extraction missed the
       router's patches (22 wires), and the open global router took the wires off every net of a swapped cell
       (161 open nets).
     - serious
     - Extraction runs in a session of its own, and the flavour swaps are applied to the routed database in a
       session with no timer or router, which stops on any net without wire.
     - The sign-off's lvs, parasitics and routing checks, and the stop of ``flow/scripts/eco_vt_apply.tcl``
       (runs/route-grid)
   * - C7
     - The clock trunk's rule at twice the width of M6 and M7 broke the deck's rule against even multiples of
       the minimum width (12 markers).
     - moderate
     - The rule is three times the layers' width.
     - The sign-off's drc check

The requirement's array description (two transmitters, four receivers, one overlap, lags 0 to 17) fits no
geometry, so the design reads the map as data and does not depend on it.
