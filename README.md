# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`,
in sky130hd at 75 MHz, with nine SRAMs and about 37,000 cells.

![Placed design](runs/layout.png)

## Targets

STATUS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI: model self-checks, vectors, the testbench with mutants through `signoff`, the flow through global placement, `signoff --early` and the floorplan check |
| `make model` | Regenerates the testbench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts` | Flow stages; each saves its database under `build/flow/` |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and checks that the tools are there.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: behaviour at the ports and registers.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
