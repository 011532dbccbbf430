# Eufaula-DOA

Eufaula-DOA is the coarray MUSIC direction-of-arrival engine of a 77 GHz automotive radar processor. It takes the
32 snapshots of a selected detection from an eight-channel virtual array (two transmitters, four receivers) on a
256-bit AXI4-Stream input, sums the channel-pair products of each lag into an 18 x 18 Hermitian Toeplitz matrix,
makes it real symmetric by the unitary forward-backward transform, diagonalizes it by one-sided cyclic Jacobi
with a CORDIC angle unit, and scans 128 angle bins for up to four spectrum minima, which leave on a 64-bit
AXI4-Stream output. It is one flat block on ASAP7 at 1.066 GHz, with ten SRAM macros.

![Placed layout](runs/place-channels.png)

The design is not signed off, and no routed database or GDS exists yet. The figures below name the run that gave each; runs/index.rst has the table of
runs and a record of each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock period, func | 938 ps | 938 ps constrained | every run |
| Setup WNS at SS, placed | ≥ −47 ps at placement, ≥ 0 at sign-off | +20.0 ps, TNS 0 (ideal clocks) | route-channels |
| Hold at FF, placed | ≥ 0 after hold repair | −14.5 ps before repair | route-channels |
| Detection interval × LANES / 3 | ≤ 21,000 cycles | 16,377 (24,566 cycles at two lanes) | bench `+test=workload` |
| Cells | about 50,000 planned, at most 150,000 | 105,770 synthesized, 106,688 placed | route-channels |
| Starting utilization | 54% | 53.9% | route-channels |
| Region cells against free area | ≤ 60% each | 59% at most (lag gather) | floorplan check in CI, commit d4ef0c0 |
| SLVT share | ≤ 32% of cells | 24.6% placed | route-channels |
| Die and core | 2:1 outline | 261.900 x 130.950 um, core 259.740 x 128.790 um | route-channels |
| Insertion delay, skew at SS | ≤ 350 ps, ≤ 80 ps | 333.4 ps, 23.9 ps (taps within 3.6 ps), tree stage with placement parasitics | route-channels |
| Clock-pin slew | ≤ 60 ps at every corner | 61.4 ps at SS with 3 gate clock pins over, 51.4 ps at TT, 49.0 ps at FF | route-channels |
| Port registers from the mean arrival | ≤ 47 ps | +8.8 ps at most | route-channels |
| Setup and hold after the tree | ≥ 0 | setup −1.9 ps at SS (TNS −3.8 ps), hold +28.8 ps at SS and +7.1 ps at FF | route-channels |
| Global route | no overflow | no overflow, setup +0.2 ps at SS, hold +29.5 ps at SS and +9.6 ps at FF | route-channels |
| Detailed route | no violation | 1,871 violations when stopped at pass 19, 1,368 of them at the register-file pin columns; no GDS yet | route-channels |
| Static IR drop per rail | ≤ 3% | not run | |
| Slice registers from their sites after routing | ≤ 1 um | 0 um placed, not routed | place-floorplan |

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
rebuilds every stage and runs the whole sign-off with the project's own scripts. It has not yet run to the end,
because detailed routing has not converged (runs/route-channels), so no whole sign-off run exists.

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
