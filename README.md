# Eufaula-DOA

Eufaula-DOA is the coarray MUSIC direction-of-arrival engine of a 77 GHz automotive radar processor. It takes the
32 snapshots of a selected detection from an eight-channel virtual array (two transmitters, four receivers) on a
256-bit AXI4-Stream input, sums the channel-pair products of each lag into an 18 x 18 Hermitian Toeplitz matrix,
makes it real symmetric by the unitary forward-backward transform, diagonalizes it by one-sided cyclic Jacobi
with a CORDIC angle unit, and scans 128 angle bins for up to four spectrum minima, which leave on a 64-bit
AXI4-Stream output. It is one flat block on ASAP7 at 1.066 GHz, with ten SRAM macros.

![Routed layout, M3 to M7, of runs route-trunk and signoff-clean](runs/route-trunk.png)

The block is signed off at run signoff-clean: one `make signoff` from a clean checkout of commit 6ad3ddd, with
an empty build folder, built every stage from synthesis to the GDS in 2 h 23 min 48 s and gave SIGNOFF PASS (27
checks passed), and every project check passed. The lock check had nothing to compare in that run, because the
clone had no locked copy beside it. `signoff run --release` on the same build, with the locked copy beside it,
then gave SIGNOFF PASS with 29 checks passed, the lock compared and every figure within the record of
runs/signoff.csv. The run's final database, DEF and netlist are byte-identical to those of run route-trunk, and
its GDS and SPEF differ from them only in their dates. signoff/pending is empty. runs/signoff-clean.rst is the
record, and runs/index.rst has the table of runs. Release 1.1, ECO 1 on that block, is signed off at run eco1-clean (Release 1.1 below). Release 1.2 adds spare cells to it and is signed off at run spares-trunk (Release 1.2 below). Release 1.3, ECO 2 in
the metal layers of release 1.2, is signed off at run eco2-clean (Release 1.3 below).

The figures below are from run signoff-clean (commit 6ad3ddd) unless the Run column names another source.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, func | 938 ps | 938 ps constrained | every run |
| Setup WNS at SS, signed off | ≥ 0 | +5.1 ps, func (shift +1,327.4 ps) | signoff-clean, sign-off |
| Hold, every corner and mode | ≥ 0 | +5.9 ps at FF, +31.3 ps at SS | signoff-clean, sign-off |
| Detection interval × LANES / 3 | ≤ 21,000 cycles | 16,377 (24,566 cycles at two lanes) | bench `+test=workload`, sign-off goals |
| Cells | about 50,000 planned, at most 150,000 | 105,760 synthesized | signoff-clean, sign-off |
| Starting utilization | 54% | 53.9% (57.3% final with taps) | signoff-clean |
| Region cells against free area | ≤ 60% each | 59% at most (lag gather) | signoff-clean, `make check-floorplan` on its build |
| SLVT share | ≤ 32% of cells | 25.5% of 112,323 cells | signoff-clean |
| Die and core | die ≤ 34,300 um², width to height 1.99 to 2.01 | 261.900 x 130.950 um (34,296 um², 2.000), core 259.740 x 128.790 um | signoff-clean, sign-off goals |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 307.9 ps, 27.1 ps (26 taps within 3.4 ps), extracted | signoff-clean, clock report |
| Clock-pin slew | ≤ 60 ps at every corner | 55.8 ps at SS, 53.1 ps at TT, 54.4 ps at FF, extracted, both modes | signoff-clean, clock report |
| Port registers from the mean arrival | ≤ 47 ps | −11.2 ps at most at SS, extracted | signoff-clean, clock report |
| Signal slew | ≤ 320 ps | 318 ps at most, no pin over | signoff-clean, sign-off |
| Global route | no overflow | no overflow | signoff-clean |
| Detailed route | no violation | no marker at pass 17, and at pass 49 after the repair | signoff-clean |
| DRC and LVS | clean | no marker outside the stock classes on 76 of 378 windows; 0 opens, 0 shorts | signoff-clean, sign-off |
| Static IR drop per rail | ≤ 3% | 1.26% on VDD, 1.39% on VSS, with 2.0 mW per memory | signoff-clean, sign-off |
| Power | | 79.13 mW at TT on the workload | signoff-clean, sign-off |
| Slice registers from their sites after routing | ≤ 1 um | 0.000 um (1,644 registers) | signoff-clean |
| Mutants | | 27 of 30 caught; of the three others, one proved equivalent and two equivalent by written argument | signoff-clean, sign-off |

The deck of the sign-off runs on a sample of the die's windows (76 of 378). Figures on paths, power and
clocks that touch the three memories rest on their typical-only timing views and are estimates.

## Release 1.0

Release 1.0 is commit 6f99058. It contains:

- the frozen RTL (0af251d), its testbench, reference model and vectors
- the flow that rebuilds the layout of run route-trunk, with every stage's thread count pinned
- the sign-off configuration with the locked limits, an empty pending list and the figures of route-trunk in
  runs/signoff.csv
- `make handoff`, which writes the GDS, LEF, SS and FF Liberty, sign-off netlist, SPEF and a flat SDC for each
  mode, and loads each back (HANDOFF PASS, 24 of 24, on route-trunk)
- the specification, interface, integration notes, design review and verification documents with the figures of
  that run

The release's RTL, flow and sign-off configuration are unchanged at commit 6ad3ddd, which differs from it in
three documents only, and one `make signoff` from a clean checkout of that commit gave SIGNOFF PASS with the
figures of route-trunk (run signoff-clean). Nothing is open at the release. The deck was run on the sign-off's sample of 76 windows, and three mutants of
the full draw are equivalent by written argument only (doc/verification.rst).

## Release 1.1

Release 1.1 is commit b5c54cb. Since release 1.0 it widens the detection number of the result beat from 4 to 7
bits: bits 63 to 60 keep bits 3 to 0, and bits 15 to 13, zero in release 1.0, carry bits 6 to 4, so the number
wraps at 128 detections instead of 16 (doc/interface.rst). The change is ECO 1, made on the routed block of
release 1.0: the RTL and bench changes are patches in eco/ that make applies to a copy, and the stages in eco/
copy the new registers' logic onto release 1.0's final database, place it in free sites and route only the
changed nets (doc/backend.rst). The bench now also checks that every unit clock gate is closed while the engine
is idle, which catches mutant 11 of release 1.0. Release 1.0 still builds and signs off from the same
checkout, since none of its files changed.

The ECO block is signed off at run eco1-clean: release 1.0 built from a clean checkout with an empty build
folder, then ECO 1 and the sign-off of `signoff/eufaula_doa-eco1.toml` gave SIGNOFF PASS (28 checks passed),
and every project check passed on the ECO's final database. The run was stopped twice on the way, by the
machine's memory in the first detailed route of release 1.0 and by two failed sign-offs of the ECO, each
fixed by a later commit (runs/eco1-clean.rst). The figures below are from that run.

| Target | Limit | ECO block (eco1-clean) | Release 1.0 (signoff-clean) |
|---|---|---|---|
| Setup WNS at SS | ≥ 0 | +4.0 ps, func (shift +1,294.2 ps) | +5.1 ps |
| Hold, every corner and mode | ≥ 0 | +6.3 ps at FF, +30.9 ps at SS | +5.9 ps, +31.3 ps |
| Signal slew | ≤ 320 ps | no pin over | no pin over |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 308.1 ps, 27.4 ps (26 taps within 3.4 ps) | 307.9 ps, 27.1 ps |
| Clock-pin slew | ≤ 60 ps | 55.7 ps at SS, 53.0 at TT, 54.3 at FF, both modes | 55.8, 53.1, 54.4 ps |
| Port registers from the mean arrival | ≤ 47 ps | −11.1 ps at most at SS | −11.2 ps |
| Die and core | die ≤ 34,300 um², 1.99 to 2.01 | unchanged, 261.900 x 130.950 um | the same |
| Starting utilization | 54% | 53.9% (57.4% final) | 53.9% (57.3%) |
| SLVT share | ≤ 32% | 25.5% | 25.5% |
| Slice registers from their sites | ≤ 1 um | 0.000 um (1,644 registers) | 0.000 um |
| Static IR drop | ≤ 3% per rail | 1.39% worst rail | 1.39% |
| DRC and LVS | clean | no marker outside the stock classes on the sample of windows; 0 opens, 0 shorts | the same |
| Scan chains | every flop on a chain | SCAN PASS, 8 chains of 1,493 to 1,505 flops (11,969) | 11,948 flops |
| Power at TT | | 79.14 mW | 79.13 mW |
| Mutants | | 28 of 30 and 16 of 20 caught | 27 of 30, 15 of 20 |
| Coverage | ≥ 90% | 99.46% of lines, 99.09% of branches | the same |

| ECO figure (frozen check) | Value |
|---|---|
| Cells added | 124 (21 registers, 79 gates, 21 scan input buffers, 3 port buffers) |
| Cells removed | 3 (the tie cells of bits 15 to 13) |
| Cells resized | 1 (one flop to SLVT for slew) |
| Cells moved | 0 |
| Nets rerouted | 485 (173 with changed pins, 212 scan enable nets, the rest laid again by the router beside its markers) |

`make eco-handoff` wrote the ECO block's views from the final database of run eco1-clean and loaded each back: HANDOFF PASS, 24 of 24. Open at the release: the
deck still runs on the sign-off's sample of windows; mutant 15 keeps its written argument; the outputs of bits 15
to 13 are driven from buffers that stand about 150 um from their pins, because the old buffers of the tied bits
may not move, so their pins show 15.9 to 17.4 fF in the SS view (doc/integration.rst); and the idle-gate check
lives in project models of two kit cells under the sign-off's `[sim]` entry, which is meant for own cells
(doc/verification.rst).

## Release 1.2

Release 1.2 adds spare cells to the routed block of release 1.1 and changes no function, so that the next
change can be made in the metal layers alone (doc/specification.rst, Spare cells; doc/backend.rst, Metal-only
changes on release 1.2). It is commit c7594fb, signed off at run spares-trunk: the run's clone of
05c79ef was fast-forwarded to c7594fb, which only empties `signoff/pending`, while ECO 1 was routed and before
the sign-off read that file (runs/spares-trunk.rst); later commits change documents and records only. The spares are 1,120 LVT gates (224 INVx2, 184 BUFx2, 224 NAND2x1, 112 NOR2x1, 112
AOI21x1, 40 AOI22x1, 112 OAI21x1, 72 XOR2x1, 40 XNOR2x1) and 120 SDFHx1 scan registers, 1.0% of the cells and
of the registers, in 72 clusters over the standard-cell area, with 328 tie cells and 120 scan input buffers:
1,688 cells and 174.3 um², 1.2% of the cell area. Every cell of the block has a spare of each kind within
22.4 um at most (Manhattan, bar 30 um; doc/spare_map.rst, run spares-trunk).

Run spares-trunk built releases 1.0, 1.1 and 1.2 with one `make spares-signoff` from a clean checkout and an
empty build folder in 3 h 19 min 52 s (peak 42.4 GB). Releases 1.0 and 1.1 came out byte-identical to runs spares-clean and eco1-clean,
and `make eco-signoff` in the same folder gave SIGNOFF PASS (29 passed) with every figure of release 1.1 above repeated. The
sign-off of release 1.2 gave SIGNOFF PASS with 28 checks passed (lock, antenna, rebuilt, levels, faults and record not applicable). The spares route reads the clock trunk with RECTs at its rule's width
(doc/backend.rst, Spare cells on the routed block): without them the router took 0.064 um beside the 0.096 um
trunk for enough, and run spares-clean failed on that one M6 spacing marker.

| Target | Limit | Release 1.2 (spares-trunk) | Release 1.1 (spares-trunk, eco-signoff) |
|---|---|---|---|
| Setup WNS at SS | ≥ 0 | +2.5 ps, func (shift +1,211.3 ps) | +4.0 ps |
| Hold, every corner and mode | ≥ 0 | +5.9 ps at FF, +29.0 ps at SS | +6.3 ps, +30.9 ps |
| Routing and DRC | clean | 0 markers (routing check), 0 router violations; no deck marker outside the stock classes on the sample of windows; LVS clean | clean |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 308.2 ps, 27.4 ps over 12,089 registers | 308.1 ps, 27.4 ps |
| Clock-pin slew | ≤ 60 ps | 55.7, 53.0 and 54.3 ps at SS, TT, FF, both modes | 55.7, 53.0, 54.3 ps |
| Port registers from the mean arrival | ≤ 47 ps | −11.2 ps at most at SS | −11.1 ps |
| Static IR drop | ≤ 3% per rail | 1.39% worst rail | 1.39% |
| Power at TT | | 79.26 mW, of which the spares 0.12 mW | 79.14 mW |
| Utilization | 54% at the start | 53.9% (57.9% final, the spares 0.5 points of it) | 53.9% (57.4%) |
| Spare map | every kind within 30 um | 21.2 to 22.4 um | – |

| Frozen figure (start: release 1.1's final database) | Value |
|---|---|
| Cells added | 1,688 (1,120 gates, 120 registers, 328 ties, 120 scan input buffers) |
| Cells removed, resized, moved | 0, 0, 0 |
| Nets rerouted | 1,692 (872 with changed pins, 137 scan enable nets within 10 um of a change, 1 that stopped the router, 682 laid again by the router beside its markers) |

Every own check passed on release 1.2 in that run: FOURSTATE, the clock report above, SLVT 25.1% of 114,132
cells, slices 0.000 um, and SCAN PASS on all 8 chains at their new lengths (1,500 to 1,519 registers, 12,089
in all). `make spares-handoff` wrote release 1.2's views from the final database of the last trunk build, which is byte-identical to this run's, and loaded each back: HANDOFF PASS, 24 of 24. Open: the deck runs on the sign-off's sample of windows, and the memory views are
typical-only.

## Release 1.3

Release 1.3 clears `s_axis_tready` from the `rst_n` pin at the first edge that samples it low, so no beat is
transferred at the second low edge into an input register that the reset pipeline clears at that edge
(doc/interface.rst, Reset). Releases 1.0 to 1.2 cleared it one edge later. The change is ECO 2, made in the metal layers of release 1.2: the RTL and bench changes are patches in eco2/ on top of
ECO 1's, and the stages in eco2/ take five spares into use and route only the changed nets (doc/backend.rst). A
NAND2 and an inverter of cluster 9, beside the register, gate its next state with `rst_n`, and three buffers of
clusters 71, 53 and 34 carry `rst_n` about 280 um from the pin at the north-east corner. The bench checks
`s_axis_tready` low from the second low edge and adds `+test=reset_write`, a table write offered around reset
entry and read back by a detection, which fails on the RTL of release 1.1 and passes on release 1.3's
(doc/verification.rst, Release 1.3). It is commit ad9d76a, signed off at run eco2-clean; later commits change
documents, records and the picture script only.

Run eco2-clean built releases 1.0, 1.1 and 1.2 with `make spares` from a clean checkout and an empty build folder,
fast-forwarded to ad9d76a while release 1.0 was built (runs/eco2-clean.rst), in 2 h 39 min 38 s (peak 42.4 GB), then ECO 2 with `make eco2` in 24 min 44 s (19.0 GB) and its sign-off with
`make eco2-signoff` (runs/eco2-clean.rst). The sign-off gave SIGNOFF PASS with 28 checks passed (lock, antenna,
rebuilt, levels, faults and record not applicable), and every own check passed.

| Target | Limit | Release 1.3 (eco2-clean) | Release 1.2 (spares-trunk) |
|---|---|---|---|
| Setup WNS at SS | ≥ 0 | +2.5 ps, func (shift +1,212.5 ps) | +2.5 ps (shift +1,211.3 ps) |
| `rst_n` to `s_axis_tready` | ≥ 0 | +90.3 ps setup at SS, +88.3 ps hold at FF (`make eco2-timing`) | – |
| Hold, every corner and mode | ≥ 0 | +6.0 ps at FF, +29.0 ps at SS | +5.9 ps, +29.0 ps |
| Routing and DRC | clean | 0 markers (routing check), 0 router violations; no deck marker outside the stock classes on the sample of windows; LVS clean | clean |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 308.3 ps, 27.5 ps over 12,089 registers | 308.2 ps, 27.4 ps |
| Clock-pin slew | ≤ 60 ps | 55.7, 53.0 and 54.3 ps at SS, TT, FF, both modes | 55.7, 53.0, 54.3 ps |
| Port registers from the mean arrival | ≤ 47 ps | −11.2 ps at most at SS | −11.2 ps |
| Static IR drop | ≤ 3% per rail | 1.39% worst rail | 1.39% |
| Power at TT | | 79.26 mW | 79.26 mW |
| Utilization | 54% at the start | 53.9% (57.9% final) | 53.9% (57.9%) |

| Frozen figure (start: release 1.2's final database) | Value |
|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 (goals of `signoff/eufaula_doa-eco2.toml`) |
| Kept | ports, base layers (every cell of the same master in the same place, fill included), placement, clock tree, pins, pin order, outline |
| Nets rerouted | 75 of release 1.2's nets, by the sign-off's count: the 7 with changed pins (`rst_n`, the register's old next-state net, 5 tie nets) and nets that the route laid again (74 scan enable nets within 10 um of a changed net's route, 1 at the pin that stopped the router's first attempt, 1 of the router's own choice); 5 nets are new |

Every own check passed on release 1.3 in that run: FOURSTATE, the clock report above, SLVT 25.1% of 114,132
cells, utilization 53.9% at the start and 57.9% final, slices 0.000 um, and SCAN PASS on all 8 chains (1,500 to
1,519 registers, 12,089 in all). `make eco2-handoff` wrote release 1.3's views from the final database of that run and loaded each back: HANDOFF PASS, 24 of 24. Open: the deck runs on the sign-off's sample of windows, the
memory views are typical-only, and the spare map was not made again for the five spares now in use.

## RTL freeze

The RTL is frozen at the commit that cleared ``m_axis_tlast`` with ``m_axis_tvalid`` (0af251d). Coverage is part of
the CI run from there on. A later functional change comes as an ECO: a patch in eco/ that make applies to a
copy, with a script on the frozen design's database and a sign-off configuration of its own. ECO 1 (release 1.1)
and ECO 2 (release 1.3) are the only such changes.

## Using it

The block's ports, packets, tables and result beats are given in doc/interface.rst, and the design, its arithmetic
and its floorplan in doc/specification.rst. doc/design_review.rst lists the review findings and the run that
covers each, doc/verification.rst the testbench, doc/checks.rst the project's own implementation checks, doc/backend.rst
the stages after placement and doc/integration.rst what chip integration needs.

The test command is `make ci`, which CI calls through `.ci/run`. It runs the model's self-checks, the sign-off
command on the design description, the bench and its mutants for release 1.0 and again for the changed RTL of
release 1.3 (`make eco2-function`, whose copy carries ECO 1's patch as well), the wrap test of the detection number (`make eco-unit`), the flow through
global placement with its failure checks, the early sign-off on the placed database, and the floorplan and scan
check, the spare map check on its failing case (`make spare-map-case`), and the spares route's compare of the clock trunk on a moved trunk wire (`make trunk-def-case`). `make signoff`
rebuilds every stage and runs the whole sign-off with the project's own scripts. Synthesis and every stage up to
the second detailed route run on 14 threads and every later stage on 8 (`THREADS`), the counts of the recorded
runs. A `THREADS=` on the make command line overrides them all, so it must be left out to repeat a recorded
run. `make grid-drc` gives the power grid alone to the sign-off's deck, and `make handoff` writes the hand-off
views and loads each back. `make eco-signoff` builds release 1.0's final database if it is missing, makes ECO 1
on it and signs off the ECO block with the project's own scripts, and `make eco-handoff` writes and loads back
the ECO block's views. `make spares-signoff` builds releases 1.0 and 1.1 where they are missing, adds the spare
cells, checks the spare map and signs off release 1.2 with every own check, and `make spares-handoff` writes and
loads back its views. `make eco2` makes ECO 2 on release 1.2's final database, `make eco2-signoff` signs off
release 1.3 with every own check, `make eco2-handoff` writes and loads back its views, and `make eco-function`
checks the bench and mutants of release 1.1 outside CI. Each stage depends on a stamp of its own inputs' checksums (doc/backend.rst), so a
checkout laid anew over a finished build rebuilds nothing, and a changed script rebuilds its stage and the
stages after it.

## Tools

The project needs the machine's `signoff` command (the sign-off: only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog and KLayout, and python3 with NumPy, make and jq. `.ci/run` installs the
Debian packages of the last three where they are missing.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `doa_pkg` holds `LANES` |
| tb/ | the top-level testbench and the behavioural models of the three macros |
| model/ | the bit-exact reference model, its self-checks and the vector generator |
| tests/cases/ | the generated vectors and the project's own bad inputs for its checks |
| tests/unit/ | unit and integration harnesses of the RTL |
| flow/ | synthesis settings, constraints by mode and the Tcl stages after synthesis |
| scripts/ | the project's own checks of the targets that the sign-off command does not measure |
| eco/ | ECO 1 (release 1.1): the RTL and bench patches and the stages on release 1.0's routed database |
| spares/ | release 1.2: the spare cell stages on release 1.1's routed database, the spare map and its check |
| eco2/ | ECO 2 (release 1.3): the RTL and bench patches and the metal-only stages on release 1.2's routed database |
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| runs/ | the table of runs and their records |
| doc/ | specification, interface, design review, verification and checks |
