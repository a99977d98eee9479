# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The design is not signed off. The first full pass (`runs/pass-1.rst`) placed the design with its scan
chains, built the clock trees and repaired timing to -0.04 ns of setup and -0.02 ns of hold with placement
parasitics, with 249 hold cells. Global routing then overflowed in the logic band west of the centre, where
the setting and readback buses of `acr_regs` (about 2,700 bits) ran to and from every lane. The RTL now
keeps the shadow registers and readback multiplexers in the units that use them and narrows the solver's
broadcasts (specification 9.4, revision B, reviewed before it was built). A global routing of its global
placement reads 108 of overflow, against 95,516 before. Its full pass is the next work, so there is no
detailed routing, GDS or whole sign-off run yet, and RTL freeze is not declared.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 12 of 12 runs pass | `signoff --only design,bench`, e69759e; CI dry run `ci-5`, 01800b7 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI dry run `ci-5`, 01800b7 |
| Line and branch coverage | 90% or more | passes, 3 of 3 items (98.6% of lines and branches) | `signoff --only coverage`, e69759e |
| Mutants | 26 of 30, 14 of 20 in control | passes, 3 of 3 items, 3 survivors, with `acr_delay_model` kept as written (fault of the check) | `mutants-5`, e69759e |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | about 37,000 cells; sign-off holds synthesis to 111,000 logic cells | 178,958 cells in synthesis (open) | `place-6-gp`, 01800b7 |
| Setup, ss, `func` (estimate) | 0 ns or better | -0.04 ns after the tree's repair, placement parasitics (open) | `cts-3`, 93b2a47 |
| Setup, ss, `shift` | 0 ns or better | not run on the tree | |
| Hold, ss, tt and ff (estimate) | 0 ns or better | -0.02 ns after the tree's repair, both corners of the flow (open) | `cts-3`, 93b2a47 |
| Clock insertion at ss | 3.5 ns or less | 4.13 ns `clk_core`, 4.04 ns `clk_smp`, 3.89 ns `hclk` (open) | `cts-3`, 93b2a47 |
| Skew within a domain | 0.6 ns or less | 0.654 ns `clk_core`, 0.128 ns `clk_smp`, 0.102 ns `hclk` at ss (open) | `cts-3`, 93b2a47 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.372 ns and 0.325 ns at ss (passes on the tree) | `cts-3`, 93b2a47 |
| Hold cells | under 8% of cell area, by cause | 249 cells, 0.17%: crossing 20, SRAM pin 0, scan 132, port 97 (passes on the tree) | `cts-3`, 98371ab (report) |
| Scan chains | eight, lengths within 10% | 8 chains of 2,703 to 2,704 flops, 11 lockup latches | `place-3`, 93b2a47 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 of 8 chains and no unknown output on a netlist stitched by the current script after a trial placement; not run on a routed netlist | trial, 9417631 |
| Outline and utilization | about 2:1, 46% within one point | core 4,200 x 2,100 um, 47.9% after placement (judged on the routed design) | `place-3`, 93b2a47 |
| Routing layers | met1 to met4 for signals | global routing overflows, 88,277 after 15 iterations (open) | `route-2`, 93b2a47 |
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

- **Routing.** Global routing of `cts-3`'s database overflowed (88,277 after 15 iterations) in the logic
  band between the west edge and the centre, three quarters of it on the horizontal layers. The SRAM rows
  close the band's top and bottom to routing, so a vertical cut offers only about 3,600 horizontal tracks,
  and the 1,460 setting bits out of `acr_regs` and 1,240 readback bits into it crossed such cuts. A trial
  placement with the registers beside the centre cut the demand by 26% but moved the overflow to the centre
  (`runs/pass-1.rst`). Revision B of the register distribution (specification 9.4, commits ed567ec and
  01800b7) cut the ports of `acr_regs` to 683 bits and the solver's ports to the lanes from 881 to 373. With
  its first step, global routing of the global placement reads 108 of overflow and 36% less wire
  (`place-5-gp`). The stock global routing stage cannot carry overflow to detailed routing (its incremental
  route after power recovery stops with GRT-0116), so detailed routing, GDS, the hand-off views and a whole
  sign-off run wait for the full pass of revision B.
- **Revision B's timing.** After the tree (`cts-4`), setup reads -0.43 ns and hold -0.01 ns with placement
  parasitics. The worst path is the shadow read from a lane to `hrdata`, the path that specification 9.4
  named as the tightest.
- **Clock trees.** Every clock misses the 3.5 ns insertion limit at ss, by 0.39 to 0.63 ns, and
  `clk_core`'s skew misses 0.6 ns by 0.05 ns between a lane 2 interpolator register and lane 2's even SRAM
  (`cts-3`). About 4 mm of trunk to the far taps sets the insertion.
- **Placement.** Seven `u_ingress` sample flops are legalized into a south channel between SRAMs
  (floorplan check on `place-3`'s database). Placement repair took 89 minutes and 12,226 buffers there,
  for the long nets of `acr_regs`, and 44 minutes and 5,928 buffers with revision B (`place-6`,
  `runs/pass-2.rst`).
- **Setup.** Repair after the tree closed the solver's product and the delay model's step by sizing
  (-0.04 ns left, placement parasitics). A pipelined version of both was written and passes the
  testbench, but is not committed, because no run of this pass asks for it.
- **Size.** The first full-size synthesis gives 177,000 cells against the planned 37,000, and sign-off holds
  synthesis to 111,000 logic cells. 3 lanes cannot hold 16 antennas of 512 samples in six 512x32 SRAMs,
  so `N_LANES` stays 4 (`runs/synthesis-first.rst`).
- **RTL freeze** is not declared. It waits for the routed cell area of revision B's full pass, from which
  the outline follows. The cell area after the tree is 1.80 mm2
  (`cts-3`), which with the macros' 2.47 mm2 gives a core of about 4,310 x 2,155 um at 46%, an estimate.
- **Mutants.** The sign-off check's netlist of `acr_delay_model` renders the slice write of `trim_now` as a
  part-select with a negative base, which Verilator evaluates wrongly, so the unmutated testbench fails.
  The module is kept as written under `[[mutants.keep]]`, and `scripts/mutants.py` mutates it instead
  (`runs/mutants-tool.rst`), retried with signoff 1.6d with the same result. The check leaves three
  survivors (`mutants-5`), the lost resets of `q_valid`, `bank_rd_req` and `readback_req`. In `func`
  the internal reset spans at least two clock edges, at which these flags load 0 from their own logic, so
  no port shows the mutation. The reset phases at the end of `reset_smp`, `reset_core` and `reset_h` catch
  the other three survivors of the earlier runs. The project run's two survivors are listed in that record.
- **ECO stage.** `flow/eco.tcl` (timing repair on the routed database with the sign-off run's parasitics)
  is written and has not been run.
- **Verification gaps.** The simulations give every synchronizer a fixed delay, so a reset of `hclk` or of
  the core at a random synchronizer delay is not simulated. With a signal filling the band the delay trim
  settles about 0.04 sample off zero, from the cubic interpolator's bias near the band edge.
- **Reset in `test_mode` (not simulated).** An `hresetn` pulse with no `clk_core` edge inside it may let
  the toggle that the reset leaves reach the core after the bus reset indication has ended, which would
  make a spurious readback. Outside `shift`, `test_mode` is not a specified mode.
- **Shadow write right after `rst_core_n` (found by reading the RTL, not simulated).** For about six `hclk`
  edges after `rst_core_n` rises, the bus side still sees the core in reset, so a shadow write there gets
  OKAY with no wait state and joins the initial load. `doc/interface.rst` 4.7 and 5.1 say such a write
  waits and belongs to the next commit. The `reset_core` run does not write a shadow register in that
  window.
- **Delay loads** complete within six frames rather than the four that the plan gave, because three words a
  switch must be read in the spare slots (specification 4.4).

Every open item with a figure stands in `signoff/pending`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: behaviour at the ports and registers.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
