# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs.

![Placed design](runs/layout.png)

The design is not signed off. It has reached global placement, and no clock tree, routing or GDS of the
full design exists yet.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Figures of the placed design rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 12 of 12 runs pass | `bench-1`, e46c1f5 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | `bench-1`, e46c1f5 |
| Line and branch coverage | 90% or more | 98.5% lines, 98.3% branches | `signoff --only coverage`, e46c1f5 |
| Mutants | 26 of 30, 14 of 20 in control | passes, with `acr_delay_model` kept as written (tool fault) | `mutants-1`, bafe414 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | about 37,000 cells; sign-off holds synthesis to 111,000 logic cells | 177,430 cells, 170,651 logic (open) | `synth-first`, e46c1f5 |
| Setup, ss, `func` and `shift` | 0 ns or better | PLACE_WNS | PLACE_RUN |
| Hold, ss, tt and ff | 0 ns or better | not run (no clock tree on the full design) | |
| Clock insertion and skew | 3.5 ns, 0.6 ns, 0.6 ns at crossings | not run on the full design | |
| Hold cells | under 8% of cell area | not run | |
| Scan chains | eight, lengths within 10% | not stitched | |
| Outline and utilization | about 2:1, 46% within one point | PLACE_UTIL | PLACE_RUN |
| Routing layers | met1 to met4 for signals | not routed | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |


## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench and mutants, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make model` | Writes the testbench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts` | Flow stages; each saves its database under `build/flow/` |
| `python3 scripts/mutants.py` | The project's own mutation run, which covers `acr_delay_model` (see below) |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and stops if a tool is missing.

## Open items

OPEN_ITEMS

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: behaviour at the ports and registers.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
