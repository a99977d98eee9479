# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The design is not signed off. The full design has been placed with its scan chains and given its clock trees
(runs `place-2` and `cts-2`). Global routing of that database did not converge, because the shared units
had gathered in the central channel's column, and no detailed routing, GDS or whole sign-off run exists
yet (`runs/route-1.rst`). The placement regions were changed for that, and global placement with the new
regions has no tile above 75% cell density. RTL freeze is not declared, because the outline is to be fixed
from a routed cell area.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 12 of 12 runs pass | CI dry run, 81327c6 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI dry run, 81327c6 |
| Line and branch coverage | 90% or more | passes, 3 of 3 items | CI dry run, 81327c6 |
| Mutants | 26 of 30, 14 of 20 in control | passes, 3 of 3 items, with `acr_delay_model` kept as written (fault of the check) | CI dry run, 81327c6 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | about 37,000 cells; sign-off holds synthesis to 111,000 logic cells | 177,030 cells, 170,705 logic (open) | `place-2`, 937ec1f |
| Setup, ss, `func` (estimate) | 0 ns or better | -3.07 ns after the tree's repair, placement parasitics (open) | `cts-2`, 8742e09 |
| Setup, ss, `shift` | 0 ns or better | not run on the tree | |
| Hold, ss, tt and ff (estimate) | 0 ns or better | -0.28 ns at ff, SRAM pins of lane 2 (open) | `cts-2`, 8742e09 |
| Clock insertion at ss | 3.5 ns or less | 5.76 ns (`clk_core`); 4.02 ns in a trial of the current balance (open) | `cts-2`, `cts-trial-2` |
| Skew within a domain | 0.6 ns or less | 2.18 ns (`clk_core`); 0.44 ns in the trial | `cts-2`, `cts-trial-2` |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 1.04 ns; 0.35 ns in the trial | `cts-2`, `cts-trial-2` |
| Hold cells | under 8% of cell area, by cause | 1,088 cells in `cts-2`, the report stops in OpenSTA there; 308 cells, 0.19%, in the trial | `cts-2`, `cts-trial-2` |
| Scan chains | eight, lengths within 10% | 8 chains of 2,703 to 2,704 flops, 8 lockup latches | `place-2` |
| Scan shift, four-state reset | every chain, no unknown control output | 8 of 8 chains and no unknown output on a netlist stitched by the current script after a trial placement; not run on a routed netlist | trial, 9417631 |
| Outline and utilization | about 2:1, 46% within one point | core 4,200 x 2,100 um, 46.5% after placement (judged on the routed design) | `place-2` |
| Routing layers | met1 to met4 for signals | global routing did not converge (`route-1`) | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Flow stages; each saves its database under `build/flow/` |
| `make signoff` | Rebuilds from a clean tree to GDS, runs `signoff run signoff/acr.toml` whole and the project's checks (scan shift, four-state reset, clock report, hold cells, utilization, chain balance), and prints a summary. It takes hours and runs outside CI |
| `make handoff` | GDS, LEF abstract, Liberty per corner, routed netlist, SPEF and both mode SDCs into `build/handoff/`, from the last sign-off run |
| `make clock-report`, `hold-cells`, `scan-shift`, `xprop`, `utilization`, `scan-balance` | The project's own checks, one at a time; each has a `-fault` target that shows it failing on a bad input |
| `make model` | Writes the testbench vectors in `tests/cases/` from the reference model |
| `make mutants` | The project's own mutation run (`scripts/mutants.py`), which covers `acr_delay_model` (see below) |
| `make picture PLACED=...` | The layout picture `runs/layout.png` from a database |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and stops if a tool is missing.

## Open items

- **Not built yet.** Detailed routing, GDS, the hand-off views and a whole sign-off run. Global routing
  of `cts-2`'s database kept finding overflow for three rounds of 30 iterations, and with lighter layer
  adjustments too (`runs/route-1.rst`). 41 tiles of 100 x 100 um stood above 80% cell density around the
  central channel, where the shared region had gathered the solver and its neighbours (the dense block at
  the centre of the layout picture). The new regions of `flow/macros.tcl` spread them at global placement;
  their repair, trees and routing are the next pass.
- **Clock trees.** Every clock misses the 3.5 ns insertion limit at ss, by about 0.5 ns at best, from four
  millimetres of trunk wire and six buffers to the far regions. The tree of the routed pass came from a
  balance that overshot (`runs/cts-2.rst`); the committed balance is the corrected one.
- **Setup.** The solver's Booth step (a 36-bit three-input sum in one cycle) and the delay model's step
  are the worst paths. Setup repair after the tree reached -0.03 ns before hold repair and legalization,
  and the tree's skew left -3.07 ns.
- **Size.** The first full-size synthesis gives 177,000 cells against the planned 37,000, and sign-off holds
  synthesis to 111,000 logic cells. 3 lanes cannot hold 16 antennas of 512 samples in six 512x32 SRAMs,
  so `N_LANES` stays 4 (`runs/synthesis-first.rst`).
- **RTL freeze** is not declared. It waits for the routed cell area that fixes the outline. From the cell
  area after the clock tree (1.70 mm2) and the macros (2.47 mm2), 46% gives a core of about
  4,256 x 2,128 um, an estimate only.
- **Mutants.** The sign-off check's netlist of `acr_delay_model` renders the slice write of `trim_now` as a
  part-select with a negative base, which Verilator evaluates wrongly, so the unmutated testbench fails.
  The module is kept as written under `[[mutants.keep]]`, and `scripts/mutants.py` mutates it instead
  (`runs/mutants-tool.rst`). The check's last run (on commit 93b2a47's testbench) left six survivors.
  The runs `reset_smp`, `reset_core` and `reset_h` now end with reset phases that catch three of them in
  hand-mutated copies of the RTL: the `test_mode` bypass of the reset synchronizer, the `test_mode` branch
  of the reset copies and the lost reset of `quadrature_step`. The lost resets of `q_valid`, `bank_rd_req`
  and `readback_req` still survive, because in `func` mode the internal reset spans at least two clock
  edges, at which these flags load 0 from their own logic. The project run's two survivors are listed in
  that record.
- **ECO stage.** `flow/eco.tcl` (timing repair on the routed database with the sign-off run's parasitics)
  is written and has not been run.
- **Verification gaps.** The simulations give every synchronizer a fixed delay, so a reset of `hclk` or of
  the core at a random synchronizer delay is not simulated. With a signal filling the band the delay trim
  settles about 0.04 sample off zero, from the cubic interpolator's bias near the band edge.
- **Reset in `test_mode` (not simulated).** An `hresetn` pulse with no `clk_core` edge inside it may let
  the toggle that the reset leaves reach the core after the bus reset indication has ended, which would
  make a spurious readback. Outside `shift`, `test_mode` is not a specified mode.
- **Delay loads** complete within six frames rather than the four that the plan gave, because three words a
  switch must be read in the spare slots (specification 4.4).

Every open item with a figure stands in `signoff/pending`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: behaviour at the ports and registers.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
