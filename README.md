# Eufaula-DOA

Eufaula-DOA is the coarray MUSIC direction-of-arrival engine of a 77 GHz automotive radar processor. It takes the
32 snapshots of a selected detection from an eight-channel virtual array (two transmitters, four receivers) on a
256-bit AXI4-Stream input, sums the channel-pair products of each lag into an 18 x 18 Hermitian Toeplitz matrix,
makes it real symmetric by the unitary forward-backward transform, diagonalizes it by one-sided cyclic Jacobi
with a CORDIC angle unit, and scans 128 angle bins for up to four spectrum minima, which leave on a 64-bit
AXI4-Stream output. It is one flat block on ASAP7 at 1.066 GHz, with ten SRAM macros.

![Routed layout, M3 to M7](runs/route-grid.png)

The design is not signed off. The last whole sign-off run (run route-grid, commit bfb0398) met setup and hold
at every corner in both modes, slew, the clocks, IR drop and power, and failed LVS, parasitics, routing and DRC: 161 nets
are open after the second detailed route, and the GDS of that run had lost the router's patches. A stage fix
(commit c82ace3, run route-grid-fix, partial sign-off) restored the patches and kept timing, and the 161 open
nets remain. Each open item stands in signoff/pending. runs/index.rst has the table of runs and a record of each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, func | 938 ps | 938 ps constrained | every run |
| Setup WNS at SS, signed off | ≥ 0 | +8.2 ps, func (shift +1,174.8 ps) | route-grid and route-grid-fix, sign-off |
| Hold, every corner and mode | ≥ 0 | +2.2 ps at FF (+4.0 ps after the hold swaps), +23.0 ps at SS | route-grid, route-grid-fix, sign-off |
| Detection interval × LANES / 3 | ≤ 21,000 cycles | 16,377 (24,566 cycles at two lanes) | bench `+test=workload`, sign-off goals |
| Cells | about 50,000 planned, at most 150,000 | 105,760 synthesized | route-tracks |
| Starting utilization | 54% | 53.9% (57.3% final with taps) | route-grid |
| Region cells against free area | ≤ 60% each | 59% at most (lag gather) | floorplan check in CI, commit d4ef0c0 |
| SLVT share | ≤ 32% of cells | 25.5% of 112,256 cells | route-grid |
| Die and core | die ≤ 34,300 um², width to height 1.99 to 2.01 | 261.900 x 130.950 um (34,296 um², 2.000), core 259.740 x 128.790 um | route-grid |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 307.1 ps, 35.6 ps (26 taps within 10.4 ps), extracted | route-grid, clock report |
| Clock-pin slew | ≤ 60 ps at every corner | 54.5 ps at SS, 51.4 ps at TT, 52.4 ps at FF, extracted, both modes | route-grid, clock report |
| Port registers from the mean arrival | ≤ 47 ps | −14.3 ps at most, extracted | route-grid, clock report |
| Signal slew | ≤ 320 ps | no pin over | route-grid, sign-off |
| Global route | no overflow | no overflow | route-grid |
| Detailed route | no violation | no marker at pass 27, and at pass 33 after the repair | route-grid |
| DRC and LVS | clean | grid alone clean; 161 open nets and signal-wire markers (missed) | grid-stacks, route-grid, route-grid-fix |
| Static IR drop per rail | ≤ 3% | 1.26% on VDD, 1.39% on VSS, with 2.0 mW per memory | route-grid, sign-off |
| Power | | 79.07 mW at TT on the workload | route-grid, sign-off |
| Slice registers from their sites after routing | ≤ 1 um | 0.000 um | route-grid |
| Mutants | | 27 of 30 caught, the three others shown equivalent | verif-function |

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
rebuilds every stage and runs the whole sign-off with the project's own scripts. Detailed routing and the
repair on the routed database run on 14 threads and every other stage on 8 (`THREADS`), the counts of the
recorded runs. `make grid-drc` gives the power grid alone to the sign-off's deck, and `make handoff` writes the
hand-off views and loads each back.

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
