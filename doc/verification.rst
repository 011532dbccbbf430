Eufaula-DOA verification
========================

The top-level testbench is the module ``eufaula_doa_tb`` in ``tb/eufaula_doa_tb.sv``. It holds one instance of
``eufaula_doa`` (``dut``) at its default lane count and checks every result beat against the files that the
bit-exact model writes into ``tests/cases`` (Test vectors). It is written from the interface and specification
documents alone and sees only the ports. Sign-off builds it with Verilator and makes the runs listed in the
``bench`` entry of ``design.json``. A run passes when its last line is ``BENCH PASS``.

Stimulus
--------

The clock period is taken from ``+period_ns`` (0.938 ns by default). The bench drives every input and samples
every output at the falling edge of ``clk``, so that what it samples is what the next rising edge sees, and a
transfer is counted at a rising edge where ``tvalid`` and ``tready`` are both high. ``scan_en`` and ``scan_in``
are held low.

Every run starts with ``rst_n`` low for the first eight edges, the minimum length, and every later reset has
the same length. The input beats of a case are offered in file order. A beat stays on the port with ``s_axis_tvalid``
high and its data unchanged until it is taken. Configuration and snapshot packets are told apart by
``s_axis_tuser[0]`` of their first beat, and a snapshot packet of 32 beats with ``s_axis_tlast`` on the 32nd is
counted as a detection, so the bench knows which detection each result belongs to.

Runs with a seed add stalls on both streams. Before each input beat the source waits 1 to 4 cycles with
probability 0.3, 5 to 40 cycles with probability 0.1 and 100 to 3,000 cycles with probability 0.006, and the
idle input pins carry random values. ``m_axis_tready`` follows random segments of up to 200 cycles (always high,
random in every cycle, or low for up to 40 cycles). A third of the detections are also held with
``m_axis_tready`` low for 1,000 to 20,000 cycles from their first beat, so that the next detection waits at the
end of its scan and the input fills behind it.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Result beats
     - Every beat taken equals the next line of ``NAME.out.hex`` in ``m_axis_tdata`` and ``m_axis_tlast``. A beat
       beyond the end of the file is an extra beat. A stream is complete when every input beat has been taken
       and every expected beat has arrived, and the run then waits 1,000 more cycles for extra beats.
   * - Result handshake
     - When ``m_axis_tvalid`` is high and ``m_axis_tready`` low at an edge that samples ``rst_n`` high,
       ``m_axis_tvalid`` stays high and ``m_axis_tdata`` and ``m_axis_tlast`` keep their values.
   * - Unknown outputs
     - After the first reset, ``s_axis_tready`` and ``m_axis_tvalid`` are never unknown, nor ``m_axis_tlast``
       while ``m_axis_tvalid`` is high.
   * - Quiet reset
     - ``s_axis_tready`` is low as sampled from the second edge that samples ``rst_n`` low, and ``m_axis_tvalid``
       from the third, up to the fourth edge that samples it high again, so no transfer takes place in that time.
       The benches of releases 1.0 and 1.1 check ``s_axis_tready`` from the third low edge too.
   * - First beat after reset
     - A beat is offered in the first cycle after every reset. It must wait out the quiet window and be taken
       within 1,000 cycles.
   * - Watchdogs
     - A run fails when no transfer takes place for 2 · 90,000 / ``LANES`` cycles while the design owes one
       (a beat on offer or a result still expected, and the bench holding neither stream), and when it exceeds
       its cycle limit, which grows with the detections and beats that the run offers.

A reset restarts the case from its first input beat. A beat taken at the first edge that samples ``rst_n`` low
goes into a block that is about to be cleared, so it is counted as lost and offered again after the reset
(``+test=reset_write`` keeps it instead, below). Result beats taken at the first two low edges still belong to
the stream before the reset and are checked against it. From the third low edge the expected results start again from the first line of the file, so a
result from before the reset that appears afterwards fails the comparison.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusargs
     - Covers
   * - ``+test=workload``
     - The 18 detections of ``workload`` back to back, with no stall on either stream. Prints the figures, and
       gives the activity for power.
   * - ``+test=stalls +seed=1``
     - ``sources`` (or the case named by ``+case``) with stalls on both streams.
   * - ``+test=config +delays=0:15000:end-300:1000:end-950:5000:1425:end-1600:end-100``
     - ``config_hold`` played three times, with a reset between plays. The three configuration packets of each
       play (lag weights, threshold, steering bank 1, in that order) are offered at the listed delays after the
       last beat of the detection ahead, which puts them in its covariance, weight reads, eigensolver and scan
       (Design review, R9).
   * - ``+test=config +seed=2``
     - One play with three random delays from 0 to 18,000 cycles.
   * - ``+test=malformed +seed=3``
     - Malformed and ignored packets, with stalls, so that gaps fall inside the dropped packets.
   * - ``+test=extremes``
     - Full-scale, dead-channel, negated-channel and ±λ scenes, all −32768 and all zero (Design review, R1, R5
       and R16).
   * - ``+test=sources``
     - No source, more than four above the threshold, exactly four, 18 equal eigenvalues, a fifth minimum 7
       below the fourth with the same depth field, and one minimum for four sources (Design review, R18).
   * - ``+test=lag31``
     - 31 pairs on one lag at full scale, then 32 and 40, which wrap (Design review, R15).
   * - ``+test=reset_entry``
     - Resets with ``s_axis_tvalid`` and ``m_axis_tready`` rising in each cycle around reset entry, with the
       units idle and with results waiting (Design review, R8 and R19), then ``after_reset``.
   * - ``+test=resets +seed=1`` and ``+seed=2``
     - Resets in mid-traffic at random points, then ``after_reset`` to the end (Design review, R7).

The two configuration runs read ``end-N`` as N cycles before the last result beat of the detection ahead. The
bench measures that latency on the first detection of the run, from its last input beat to its last result
beat, so ``end-N`` can only follow a plain delay in the list. Each play writes every table again, and the
reset between plays returns the threshold, the dropped-packet count and the detection number to their reset
values, so every play must give the same results.

Reset runs
~~~~~~~~~~

Both reset runs first load the tables by playing only the configuration packets of ``workload``, because
``after_reset`` writes no table and expects those of ``workload``. A reset must then come before the first
detection of ``after_reset`` gives its results, since the stream expects the threshold at its reset value.

``reset_entry`` starts from an unknown state: ``rst_n`` is high for 24 cycles with random values on every
input before the first reset. It then makes eight resets with every unit idle. In reset *d* (*d* = −2 to 5)
``s_axis_tvalid`` and ``m_axis_tready`` rise at edge *d* counted from the first edge that samples ``rst_n`` low,
and the source offers one-beat configuration packets of target 3 without a gap until one is taken after the
reset. These packets change nothing, so the units are idle again before the next reset. Five more resets follow
with results waiting: ``after_reset`` is played with ``m_axis_tready`` low until the first result beat has
waited 300 cycles and the input has filled, and ``s_axis_tvalid`` and ``m_axis_tready`` then rise at edge
*d* = −1 to 3. The last of them is followed by the whole of ``after_reset``, checked beat by beat.

``resets`` plays ``after_reset`` with stalls. Its first reset comes after six beats with no ``s_axis_tlast``
have been taken ahead of the stream, which turns the first snapshot packet into a dropped one, and falls inside
the third snapshot packet, while the second detection is in the engine. It must clear the dropped-packet count
and the threshold. Four more resets follow: inside a snapshot packet after a random beat, after a random 0 to
40,000 cycles of traffic, after the first result beat has been held for a random 0 to 20,000 cycles, and inside
a packet again. ``s_axis_tvalid`` stays high through a reset when a beat is on offer, and otherwise rises at a
random edge from −2 to 2. The stream is then played to the end.

Run length
~~~~~~~~~~

At two lanes a detection takes about 24,600 cycles from its last input beat to its last result beat, and the
eleven runs take 2.04 million cycles together. The cycle counts below are those of run verif-function, whose
bench check took 34.9 seconds of simulation in all, with the coverage build running beside it (25.9 seconds
for 1.98 million cycles in the whole sign-off of run route-tracks, before ``sources`` gained a detection).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Run
     - Cycles
   * - ``+test=workload``
     - 444,000
   * - ``+test=stalls +seed=1``
     - 168,000
   * - ``+test=config +delays=...``
     - 303,000
   * - ``+test=config +seed=2``
     - 102,000
   * - ``+test=malformed +seed=3``
     - 119,000
   * - ``+test=extremes``
     - 150,000
   * - ``+test=sources``
     - 151,000
   * - ``+test=lag31``
     - 101,000
   * - ``+test=reset_entry``
     - 203,000
   * - ``+test=resets +seed=1``
     - 134,000
   * - ``+test=resets +seed=2``
     - 163,000

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Meaning
   * - ``detection_cycles``
     - Mean interval in clock cycles between the last result beats of consecutive detections of ``workload``,
       over its 17 intervals
   * - ``lanes``
     - ``doa_pkg::LANES``, the lane count of the build

The goal figure scales ``detection_cycles`` to three lanes (``detection_cycles`` · ``lanes`` / 3).

Plusargs
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Use
   * - ``+test=NAME``
     - ``workload``, ``stalls``, ``config``, ``malformed``, ``extremes``, ``sources``, ``lag31``,
       ``reset_entry`` or ``resets``
   * - ``+seed=N``
     - Seeds ``$urandom``. It adds stalls to the runs of a single case, and gives the ``config`` run random
       delays when ``+delays`` is absent
   * - ``+case=NAME``
     - The case of the ``stalls`` run
   * - ``+delays=A:B:...``
     - Delays of the configuration packets in the ``config`` run, in cycles, or ``end-N``
   * - ``+period_ns=P``
     - Clock period, added by sign-off to every run

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 and 14
of them. A mutant that it cannot prove equivalent within its time limit and that no run catches is a survivor.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - All, caught
     - All, equivalent
     - Control, caught
     - Control, equivalent or set aside
   * - route-tracks (whole sign-off)
     - 26 of 30
     - 3
     - 15 of 20
     - 1 and 2
   * - verif-function
     - 27 of 30
     - 3
     - 15 of 20
     - 1 and 2
   * - route-trunk (whole sign-off, release)
     - 27 of 30
     - 3
     - 15 of 20
     - 1 and 2

Run verif-function is the lock, design, bench, coverage and mutants checks of sign-off 1.6d on this revision.
It draws the same mutants as route-tracks, since the RTL is unchanged. The whole sign-offs of runs route-trunk and signoff-clean drew them
again, and each left the same eight survivors. Of the nine survivors of route-tracks,
mutant 28 is now caught by ``+test=sources``. The other eight change no output under any input. Five of them
are proved so by the SymbiYosys runs in ``tb/formal``, and the other three by the arguments below. They stay
survivors in the sign-off, whose own proof gives up on a design of this size.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 11
     - ``doa_control.sv:176``, ``covariance_enable`` stuck at 1, so the covariance clock never stops
     - Equivalent, by argument
   * - 15
     - ``doa_lag_gather.sv:22``, ``clear_q`` set instead of cleared by reset
     - Equivalent, by argument
   * - 18
     - ``doa_regfile_128x64.sv:11``, write enable of ``u_jacobi.u_vec1`` stuck at 1
     - Equivalent, proved by ``jacobi.sby``
   * - 28
     - ``doa_prefix_adder.sv:28``, generate bit 4 inverted in the compare of kept minimum 3 in the result unit
     - Caught by ``+test=sources`` in run verif-function
   * - 92
     - ``doa_jacobi.sv:196``, the pair-pass arm of ``next_pair`` taken in every state
     - Equivalent, proved by ``jacobi.sby``
   * - 96
     - ``doa_scan.sv:518``, ``power_pending`` no longer cleared at start
     - Equivalent, proved by ``scan.sby``
   * - 98
     - ``doa_source_select.sv:80``, the equality of the tie term inverted
     - Equivalent, proved by ``source_select.sby``
   * - 107
     - ``doa_source_select.sv:80``, the index compare of the tie term stuck at 0
     - Equivalent, proved by ``source_select.sby``
   * - 111
     - ``doa_matrix_build.sv:105``, reset puts the state in ``MAXIMUM`` instead of ``IDLE``
     - Equivalent, by argument

Caught mutant
~~~~~~~~~~~~~

Mutant 28 breaks the carry of bits 5 and 4 in the comparison of a new minimum with the fourth entry of the
kept list, which changes the sign only when the two values agree from bit 6 up. No case had two minima that
close, so the ``sources`` case now plays its four-source scene once more with bin 120 set to the vector of bin
105, elements 9 and 11 raised by 1 and 2. D(120) is then 7 below D(105), the fourth minimum, and both give the
same depth field. The specification ranks the minima by D itself, so bin 120 must be reported at rank 3. The
mutant keeps bin 105 there and fails at result beat 16. ``+test=stalls +seed=1`` plays the same case, and
fails on the mutant in the same way when the bench of run verif-function is repeated on it alone
(``+signoff_mutant=28``).

Proofs
~~~~~~

Each proof binds a checker to one unit, starts from any state with reset asserted in the first cycle, and
leaves every input free after it, with the assumptions listed. The memory macros are replaced by free
outputs. Each was run with ``sby -f NAME.sby`` in ``tb/formal`` and passed with ``abc pdr``. Every assertion was
also seen to fail once its condition or one of the assumptions was changed, so none holds vacuously.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Proof
     - Assertion
     - Assumption
   * - ``jacobi.sby``
     - The pair-pass expression of ``next_pair`` equals ``next_pair`` in every state, so mutant 92 changes
       nothing. vec1 word 0 is never read or written by the design, and an idle vec1 port carries address 0 and
       data 0, so mutant 18 writes only zeros to an unused word.
     - Matrix build writes and the scan reads rows 0 to 17 and words 0 to 4 only
   * - ``scan.sby``
     - At a start in ``IDLE``, ``power_pending`` is already low and no projection is setting it, so the clear
       that mutant 96 removes has nothing to clear
     - None
   * - ``source_select.sby``
     - When a candidate above the threshold arrives, every valid rank holds a lower index, so the term
       ``candidate_index < rank_index[r]`` is false, as are both mutated forms of it (mutants 98 and 107)
     - Eigenvalues arrive in rising index order after each start

The assumptions hold in the block. Matrix build counts rows to 17 and words to 4, and the scan copies the rows
that source select reports, which are eigenvalue rows or 0. Control starts jacobi and source select in the same
cycle. The eigenvalue pass of jacobi reads rows 0 to 17 in order, five words each, every eigenvalue leaves a
fixed number of cycles after the last word of its row, and jacobi returns to ``IDLE`` only after row 17 has
left. A proof of this order on jacobi alone did not finish within 20 minutes with ``abc pdr`` and was left out.

Equivalent by argument
~~~~~~~~~~~~~~~~~~~~~~

Mutant 11 holds the covariance clock gate open. The gate is closed only while covariance is idle with no start
and no lag map write. The bank, the configuration and the counters are loaded in every idle cycle that the
clock reaches, and so also at the start edge, which the gate passes in both designs. The phase is ``IDLE``, and
``done``, ``clear`` and the valid flags of the read, entry, operand and lag pipelines are low from the edge that
leaves ``FINISH``, the last one that the gate passes. The map word, the lag weights and the snapshot buffers
load only under those flags. The other pipeline registers (``lag_delay``, the entry fields) do change in the
extra cycles, but each is read only beside a valid flag that is low. The lag map output turns unknown in each
extra cycle and is read only in the cycle after a read. Of the unit's outputs only ``add_lag`` changes, and the
lag gather reads it only with ``add_valid`` high and is gated off at the time.

Mutant 15 sets ``clear_q`` through reset, so the lag sums are zeroed in reset instead of keeping their old
values. Matrix build reads the sums only after covariance ``done``, and every covariance starts with ``clear``,
which zeroes every sum before its first product arrives (an RTL assertion checks that ``clear`` never meets a
product). No sum from before a reset is ever read.

Mutant 111 sends matrix build into ``MAXIMUM`` at reset, so after every reset it runs one build on stale lag
sums. That build takes about 730 cycles (52 maximum steps, 13 exponent cycles, 648 element cycles and the
flush), writes the eigensolver memories and ends with ``done``, which control ignores in ``IDLE`` and
``COVARIANCE``. The first real build cannot start until a detection has been received and has passed
covariance, which is more than 1,450 cycles after reset (32 beats, then 8 preload, 1,408 walk and 18 weight
cycles). That build writes every word of both memories, the block exponent and σ again before jacobi starts.
The datapath registers of the unit have no reset, so a real build already starts from whatever an earlier
build left in them. The eigensolver stays idle during the extra build, and its lane operands stay zero, so the
covariance of a detection that arrives meanwhile is not disturbed.

Coverage
--------

All runs together must reach 90% of the RTL's lines and branches. Run verif-function reached 99.46% of the
lines (1,478 of 1,486) and 99.09% of the branches (652 of 658), the same as runs route-tracks and route-trunk, the
release. Sign-off leaves
out 23 points in constant functions. Every point that stays uncovered is unreachable at two lanes with
``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Reason
   * - ``doa_jacobi.sv:219``, ``WAIT_ANGLES`` after a V rotation
     - The eigensolver's schedule does not depend on the data, since the CORDIC has a fixed latency and every
       pass has 81 cycles. At two lanes the angles of the next round are always complete when a V rotation
       ends.
   * - ``doa_jacobi.sv:246`` and 247, the ``default`` arm of the state case
     - Codes 10 to 15 of the 4-bit state are never entered
   * - ``doa_jacobi.sv:644``, the arm for an element beyond 17
     - At two lanes, lane *m* of cycle *c* holds element 2 *c* + *m*, which is at most 17. The arm serves four
       lanes.
   * - ``doa_jacobi.sv:749`` to 754, the delayed write of word 4
     - ``DELAY_LAST_WORD`` is false at two lanes, so ``late_valid`` is always low. Words 3 and 4 complete in
       the same cycle only at three lanes.
   * - ``doa_matrix_build.sv:116`` and ``doa_source_select.sv:114``, ``IDLE`` without ``start``
     - The clock gates of both units open only for reset, start or busy, so an edge in ``IDLE`` outside reset
       always comes with ``start``. The arm is reachable only with ``scan_en`` high, which opens every gate.

Checks that are not made
------------------------

- The cycle at which a configuration packet is released is not checked. The interface allows it only after every
  earlier detection has completed its scan, but that point cannot be seen at the ports. A write that reached the
  detection ahead would change its results, and ``config_hold`` is built so that every packet does.
- ``m_axis_tdata`` and ``m_axis_tlast`` are not checked while ``m_axis_tvalid`` is low, because the interface does
  not define them.
- ``scan_out`` is not checked. It is low in the RTL but is driven by the chains in the netlist, which runs the
  same bench. Scan shift is covered by the scan simulation of the project's own scripts.
- Extra result beats are awaited for only 1,000 cycles after the last expected beat, so a spurious detection
  after the last one of a case would not be seen. A spurious detection earlier in a case shifts the detection
  numbers and fails the comparison.
- The interface gives no upper bound on the time after reset at which ``s_axis_tready`` rises. The bench allows
  1,000 cycles.
- Verilator has two states, so the unknown-value checks can fail only in a four-state simulator. The four-state
  simulation after reset is one of the project's own scripts. The RTL runs do not start from a random state, so
  the reset from an unknown state is a real test only in the gate-level runs, which start from random states
  and from all ones.
- The first reset of a run is judged only from the first edge that samples ``rst_n`` high, because outputs are
  not judged before that reset has acted.
- The bench makes no assertion on internal signals, since it does not reach inside ``dut``. The regfile write
  window and the bank placement of the eigensolver (Design review, R2 to R4) are checked by assertions in the
  RTL.
- Only the default lane count is run, because the bench does not override parameters.
- Table contents after power-up are undefined, so every run writes the tables before its first detection.

Release 1.1
-----------

Release 1.1 is ECO 1, which widens the detection number to seven bits (Eufaula-DOA interface, Result beats). Its
testbench is the one above with the ECO's patch applied to the copy that ``make eco-source`` writes into
``build/eco1/source``. It reads the vectors in ``tests/cases/eco1`` and compares all 64 bits of every result beat
and ``m_axis_tlast``, as before. In those vectors only ``workload`` passes detection 15, so bit 13 is set in the
beats of detections 16 and 17 and bits 14 and 15 stay low. ``make eco-function`` runs the lock, design, bench,
coverage and mutants checks of sign-off on the copy with ``signoff/eufaula_doa-eco1.toml``, and ``make eco-unit``
runs the wrap harness below. Run eco1-function is one ``make eco-function JOBS=6`` with sign-off 1.6d, and the
figures of this section come from it unless another run is named.

Clock gates
~~~~~~~~~~~

The testbench derives from the ports alone a window in which the whole engine is idle, as the specification
defines it (Eufaula-DOA specification, Control sequencing). It counts a detection when a snapshot packet of 32
beats is taken and clears it with the last result beat, and it opens the window when no detection is
outstanding, no packet is open, ``scan_en`` is low and 16 cycles have passed without a transfer on either stream
and with ``rst_n`` high. A reset clears the count. In every cycle of the window, every unit clock gate must have
its ``ENA`` low at the rising edge.

Every unit gate is one ICGx1 instance in the RTL, and the final netlist has 176 ICGx4_SL gates (the tree's
copies of each unit's gate). The check sits in a model of each of those kit cells (``tb/models`` of the copy),
which gives the cell's Liberty function and shares the package ``clock_gate_check`` with the testbench. The
configuration names it under ``[sim]``, so the sign-off uses it in the RTL runs, in the mutant netlists and in the
synthesized netlist, where the cell stays an instance. A checker bound to the cell from the testbench would be
simpler, but the design check refuses a ``bind`` in the bench as reaching inside the design (``bench/inside``),
and the configuration's ``[sim]`` entry is meant for delay lines, oscillators and own cells. The models therefore
replace the kit's own models of both cells in every simulation of sign-off, and the gate-level runs report them
as project models. This use of ``[sim]`` is listed as a weakness.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Fails with
   * - A gate has ``ENA`` high at an edge in the window
     - ``a clock gate is enabled while the engine is idle``, with the gate named
   * - The run spent fewer than 500 cycles in the window
     - ``the engine was idle for only N cycles``
   * - A run has no gate model
     - ``no clock gate model is in the design``

The last rule first exempted the runs that start from random states, while only ICGx1 had a model. The sign-off
of the ECO block at commit ab787c6 then stopped its power and IR checks, because the workload run on the final
netlist, which starts from zeros, had no gate model (run eco1-clean). With the ICGx4_SL model added, no run is
exempt. Every run ends with 1,000 cycles of drain, so it has at least 984 cycles in the window, and
``reset_entry`` adds short windows after its eight idle resets. In the sign-off of run eco1-clean each of the eleven RTL runs
checked 10 gates, over 984 cycles (1,257 in ``reset_entry``, 1,020 and 1,025 in the two ``resets`` runs). The workload run on the final netlist, which gives the activity for power, checked 176 gates over 984 cycles.

Each rule was seen to fail once, on ``+test=lag31`` in a Verilator build of the testbench. With
``tests/cases/clock_gate_unbound.sv``, the cell's function without the check, compiled in place of the model, the
run ends with ``ERROR edge 101282: no clock gate model is in the design, so the clock gates were not checked``
and ``BENCH FAIL``. With the 16 cycles raised to 600 in a scratch copy of the testbench, it ends with ``the engine
was idle for only 400 cycles``. The rule on an open gate fails on mutants 11, 95 and 111 below.

The gate-level runs were made once, as run eco1-gateprobe2, with a scratch copy of the configuration that took the
synthesized netlist of release 1.1 (``make eco-synth``) and, since no routed block of release 1.1 existed, the
final netlist of release 1.0. On the synthesized netlist all 44 runs (eleven runs from four starts) passed with
10 gates checked. On the final netlist every run passed with no gate checked, except ``+test=workload``, which
fails at detection 16 because that netlist still has zeros in bits 15 to 13.

Detection number wrap
~~~~~~~~~~~~~~~~~~~~~

``tests/unit/number_tb.sv`` holds the whole block of the copy and offers 130 snapshot packets of zero samples,
with the array configuration cycling through 0 to 3. Each detection then finds no source and gives one beat, and
the harness compares every beat with the beat expected for its index *n*: bits 63 to 60 hold *n* mod 16, bits 15
to 13 hold (*n* mod 128) / 16, bits 55 to 54 hold *n* mod 4, and every other bit is zero. The number therefore
passes 127 and wraps to 0 and 1 at detections 128 and 129. ``make eco-unit`` printed ``PASS number 130
detections, the last numbered 1 after the wrap at 128`` in 53.5 s, of which 15.8 s were the Verilator build with
``-j 4`` and 33.8 s the simulation of about 3.2 million cycles. With ``DOA_RELEASE=1.0`` the harness runs on the RTL of
release 1.0 and fails with ``FAIL number 112 errors in 130 of 130 detections``, at every detection from 16 to 127.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Run eco1-function
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Check
     - Caught
     - Equivalent or set aside
     - Survivors
     - Release 1.0 (route-trunk)
   * - All modules
     - 28 of 30
     - 3 proved
     - 15, 18
     - 27 of 30
   * - Control logic
     - 16 of 20
     - 1 proved, 1 set aside
     - 92, 96, 98, 107
     - 15 of 20

The draw is that of release 1.0, because the ECO changes no expression that it drew. Three verdicts changed, all
through the clock gate check. Mutant 11 is caught by ``+test=lag31``, the shortest run, at the end of its drain.
Mutant 111 is caught by ``+test=reset_entry``, whose windows after its idle resets fall inside the stale matrix
build that the mutant starts at each reset. Mutant 95, which holds ingest ``busy`` high and was set aside in
release 1.0, is caught by ``+test=lag31``, so the control draw ends at mutant 111 instead of 112. Mutant 15 still
survives, because it changes no clock enable, and the argument above still holds for it. The other survivors
are those of release 1.0, proved equivalent by the runs in ``tb/formal``, and there is no new one. Coverage in
run eco1-function is 99.46% of the lines (1,479 of 1,487) and 99.09% of the branches (654 of 660), with the same
uncovered points as release 1.0.

Not checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Bits 14 and 15 of a result beat rise only in the wrap harness, because no testbench case passes detection 31.
- The gates of the final netlist are not checked for idle, as said above.
- The gate-level runs were not made on a final netlist of release 1.1.

Release 1.3
-----------

Release 1.3 is ECO 2, which clears ``s_axis_tready`` from the ``rst_n`` pin at the first edge that samples it
low (Eufaula-DOA interface, Reset). Its testbench is release 1.1's with the ECO's patch applied, in the copy that
``make eco2-source`` writes into ``build/eco2/source``, and it reads the same vectors as release 1.1. The patch
checks ``s_axis_tready`` low from the second low edge, as the Quiet reset row above gives it, and adds the run
``+test=reset_write``. ``make eco2-function`` runs the lock, design, bench, coverage and mutants checks of
sign-off on the copy with ``signoff/eufaula_doa-eco2.toml``, and CI runs it. Run eco2-function is one
``make eco2-function JOBS=3`` with sign-off 1.6d, and the figures of this section come from it.

Table write across reset
~~~~~~~~~~~~~~~~~~~~~~~~

``+test=reset_write`` plays the case ``reset_write``: a one-beat packet that writes 9461 to lag map word 35, the
weight of lag 3 in configuration 0, then a detection on configuration 0. Seven times over, the run loads the
tables of ``workload``, which hold 8192 in that word, offers the write from one of the edges −3 to 3 counted
from the first edge that samples ``rst_n`` low (edge 0), holds it on offer through a reset of eight edges, and
then sends the detection and compares its four result beats. In this run the source behaves as an AXI4-Stream
source: a beat taken at any edge, in reset too, counts as delivered and is not offered again, and the reset does
not restart the stream. The write must therefore land in every step, either before the reset or as the first
beat after it. The log gives the edge at which it was taken: −1 and 0 for the first two offers, and 13, that is
*L* + 6 counted from 1, for the others. With the RTL of release 1.1 the run fails twice over, on the quiet check
(``s_axis_tready is high at the low edge 2 of reset``) and on all four result beats of the step that offers the
write from edge −1, whose write is taken at edge 1 and lost. Three other runs of that RTL fail on the quiet
check alone (``reset_entry``, ``resets +seed=2`` and the ``config`` run with ``+delays``). The sign-off of run
eco2-clean ran all twelve runs on the synthesized netlist of the changed RTL and on the final netlist of release
1.3, each from all ones and from three random starts (gatesim, 24 of 24 items). On the final netlist
``+test=reset_write`` took the writes at the same edges, with 176 clock gates checked.

Mutants of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The draw is that of release 1.1, and no mutant falls on the changed lines. The verdicts are those of release
1.1: 28 of 30 caught in all modules (survivors 15 and 18, three proved equivalent) and 16 of 20 in control logic
(survivors 92, 96, 98 and 107, one proved equivalent and mutant 103 set aside by sign-off's rule). Coverage is
99.46% of the lines (1,483 of 1,491) and 99.09% of the branches (656 of 662), with the uncovered points of
release 1.0.

Not checked in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

- That the first transfer after reset comes at edge *L* + 6 is read from the log, not checked. The bench holds
  only the interface's rule, no transfer up to the fourth edge that samples ``rst_n`` high.
- A snapshot beat taken at the first low edge is not followed through reset with the source keeping it, so the
  loss of its packet is not checked by a result.
