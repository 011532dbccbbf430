# Eufaula-DOA

Eufaula-DOA is the coarray MUSIC direction-of-arrival engine of a 77 GHz automotive radar processor. It takes the
32 snapshots of a selected detection from an eight-channel virtual array (two transmitters, four receivers) on a
256-bit AXI4-Stream input, sums the channel-pair products of each lag into an 18 x 18 Hermitian Toeplitz matrix,
makes it real symmetric by the unitary forward-backward transform, diagonalizes it by one-sided cyclic Jacobi
with a CORDIC angle unit, and scans 128 angle bins for up to four spectrum minima, which leave on a 64-bit
AXI4-Stream output. It is one flat block on ASAP7 at 1.066 GHz, with ten SRAM macros.

![Routed layout, M3 to M7](runs/route-tracks.png)

The design is not signed off. A routed GDS exists, and the first whole sign-off run on it gave SIGNOFF FAIL
with 23 checks passed and five failed (slack, electrical, routing, drc, lvs); each miss stands in
signoff/pending. The figures below name the run that gave each; runs/index.rst has the table of runs and a
record of each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, func | 938 ps | 938 ps constrained | every run |
| Setup WNS at SS, signed off | ≥ 0 | −72.0 ps, 328 endpoints, TNS −7.243 ns (missed) | route-tracks, sign-off |
| Hold, every corner and mode | ≥ 0 | +1.9 ps worst | route-tracks, sign-off |
| Detection interval × LANES / 3 | ≤ 21,000 cycles | 16,377 (24,566 cycles at two lanes) | bench `+test=workload`, sign-off goals |
| Cells | about 50,000 planned, at most 150,000 | 105,760 synthesized, 111,438 final | route-tracks |
| Starting utilization | 54% | 53.9% (57.0% final) | route-tracks |
| Region cells against free area | ≤ 60% each | 59% at most (lag gather) | floorplan check in CI, commit d4ef0c0 |
| SLVT share | ≤ 32% of cells | 25.5% final | route-tracks |
| Die and core | 2:1 outline | 261.900 x 130.950 um, core 259.740 x 128.790 um | route-tracks |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 313.5 ps, 35.0 ps (taps within 4.6 ps), extracted | route-tracks |
| Clock-pin slew | ≤ 60 ps at every corner | 64.1 ps at SS with 7 gate clock pins of tap 6 over (missed), 54.8 ps at TT, 52.3 ps at FF | route-tracks |
| Port registers from the mean arrival | ≤ 47 ps | +15.2 ps at most | route-tracks |
| Signal slew | ≤ 320 ps | 40 pins over at SS, worst 1.203 ns on a tie net (missed) | route-tracks, sign-off |
| Global route | no overflow | no overflow | route-tracks |
| Detailed route | no violation | 146 markers when stopped at pass 24, 128 of them M3 against supply via stacks (missed) | route-tracks |
| DRC and LVS | clean | power-grid via arrays break V6, V8 and M7 rules; one supply short at a V8 (missed) | route-tracks, sign-off |
| Static IR drop per rail | ≤ 3% | 1.11% on VDD, 2.48% on VSS, with 2.0 mW per memory | route-tracks, sign-off |
| Power | | 78.9 mW at TT on the workload, 43.9 mW of it in the memories (their Liberty power and 2.0 mW each) | route-tracks, sign-off |
| Slice registers from their sites after routing | ≤ 1 um | 0.000 um | route-tracks |

## RTL freeze

The RTL is frozen at the commit that cleared ``m_axis_tlast`` with ``m_axis_tvalid`` (0af251d). Coverage is part of
the CI run from there on. A later functional change comes as an ECO: a patch in eco/ that make applies to a
copy, with a script on the frozen design's database and a sign-off configuration of its own.

## Using it

The block's ports, packets, tables and result beats are given in doc/interface.rst, and the design, its arithmetic
and its floorplan in doc/specification.rst. doc/design_review.rst lists the review findings and the run that
covers each, doc/verification.rst the testbench, doc/checks.rst the project's own implementation checks, doc/backend.rst
the stages after placement and doc/integration.rst what chip integration needs.

The test command is `make ci`, which CI calls through `.ci/run`. It runs the model's self-checks, the sign-off
command on the design description, the bench and its mutants, the flow through global placement with its
failure checks, the early sign-off on the placed database, and the floorplan and scan check. `make signoff`
rebuilds every stage and runs the whole sign-off with the project's own scripts. Its stages and the sign-off
ran to the end once (runs/route-tracks), with detailed routing stopped at its limit of pass 24
(`ROUTE_ITERATIONS` in flow/backend.mk). The tree and global route of that run used 8 threads and detailed
routing 14, where `make signoff` uses `THREADS` (6 unless given).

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
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| runs/ | the table of runs and their records |
| doc/ | specification, interface, design review, verification and checks |
