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
| Function against the reference model | every run passes | 12 of 12 runs pass | `bench-2`, e46c1f5 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | `bench-2`, e46c1f5 |
| Line and branch coverage | 90% or more | 98.5% lines, 98.3% branches | `signoff --only coverage`, e46c1f5 |
| Mutants | 26 of 30, 14 of 20 in control | passes, with `acr_delay_model` kept as written (tool fault) | `mutants-1`, bafe414 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | about 37,000 cells; sign-off holds synthesis to 111,000 logic cells | 177,430 cells, 170,651 logic (open) | `synth-first`, e46c1f5 |
| Setup, ss, `func` and `shift` (placed, estimate) | 0 ns or better | `clk_core` -0.18 ns, recovery -10.41 ns on the core reset net (open), `shift` +19.91 ns | `place-rtl-1`, RTL 6c386d5 |
| Hold, ss, tt and ff | 0 ns or better | not run (no clock tree on the full design) | |
| Clock insertion and skew | 3.5 ns, 0.6 ns, 0.6 ns at crossings | not run on the full design; a trial tree on an early stand-in netlist read 3.41 ns insertion and 0.675 ns skew of `clk_core` at ss | `cts-trial` |
| Hold cells | under 8% of cell area | not run | |
| Scan chains | eight, lengths within 10% | not stitched | |
| Outline and utilization | about 2:1, 46% within one point | core 4,200 x 2,100 um, 48.3% after placement repair (judged on the routed design) | `place-rtl-1` |
| Routing layers | met1 to met4 for signals | not routed | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |


## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench and mutants, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make model` | Writes the testbench vectors in `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts` | Flow stages; each saves its database under `build/flow/` |
| `make report-timing PLACED=...` | Placed setup slack in each mode from a placed database |
| `make picture PLACED=...` | The layout picture `runs/layout.png` from a placed database |
| `make mutants` | The project's own mutation run (`scripts/mutants.py`), which covers `acr_delay_model` (see below) |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and stops if a tool is missing.

## Open items

- **Size.** The first full-size synthesis gives 177,430 cells against the planned 37,000, and sign-off holds
  synthesis to 111,000 logic cells. The plan's rule would choose 3 lanes, but 3 lanes of two 512x32 SRAMs
  cannot hold 16 antennas of 512 samples, so `N_LANES` stays 4 (`runs/synthesis-first.rst`). A mapping with
  fast adders and the default ABC script gives 124,000 cells and is the next one to place.
- **Reset recovery.** The synchronized core reset reaches every core register from one flop, and placement
  repair strings about 60 buffers along it: recovery misses by 10.4 ns (`runs/place-rtl-1.rst`).
- **Mutants.** The sign-off check's instrumented copy of `acr_delay_model` fails the testbench with no mutant
  on, while Yosys's own netlist of it passes. The module is kept as written under `[[mutants.keep]]`, and
  `scripts/mutants.py` mutates it instead (`runs/mutants-tool.rst`). Two of its mutants survive: a lost
  reset of a synchronizer stage and a change that only shortens `BANK` read wait states.
- **Not built yet.** Scan stitching, clock trees, hold repair, routing, GDS, the hand-off views and a whole
  sign-off run. The designed clock trunk has been tried only on an early stand-in netlist, where the
  skew of `clk_core` missed 0.6 ns (`runs/cts-trial.rst`).
- **Verification gaps.** The simulations give every synchronizer a fixed delay, so a reset of `hclk` or of
  the core at a random synchronizer delay is not simulated. With a signal filling the band the delay trim
  settles about 0.04 sample off zero, from the cubic interpolator's bias near the band edge.
- **Delay loads** complete within six frames rather than the four that the plan gave, because three words a
  switch must be read in the spare slots (specification 4.4).

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: behaviour at the ports and registers.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
