# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The design is not signed off. The latest whole pass is the `make signoff` of commit 362419f from a clean
clone (`route-13`, `runs/closure-4.rst`). It reached the routed database in 3 h 21 min. Its ECO stage
stopped on DRT-1231 in detailed routing, and the pass was then stopped, so that the sign-off run on the
routed database before the ECO stage (`signoff-5`) could run alone. That run ended with `SIGNOFF FAIL`:
23 checks pass, DRC and LVS among them, five stay open (`slack`, `electrical`, `clocks`, `antenna` and
the `rtl` tool row), and `record` fails because `runs/signoff.csv` still holds the figures of an older
run (`signoff-3`). The figures in the table below come
from `route-13` and `signoff-5` unless a row names another run. The commits after 362419f change the
leaf clusters of the clock trees (dad5a4a, trial `cts-29`), the Liberty check of the hand-off views
(b7612bb) and the records, and no routed database of them exists yet.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 17 of 17 bench items on the RTL, 24 of 24 on the routed netlist; 16 of 16 reset runs with random synchronizer latency (`jitter-1`, b77a3a8) | `signoff-5`, 362419f |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI function steps `ci-7`, f655e60 |
| Line and branch coverage | 90% or more | 3 of 3 items pass; 98.75% of lines, 98.76% of branches in `bench-7` | `signoff-5`, 362419f; `bench-7`, b77a3a8 |
| Mutants | 85% of 30, 70% of 20 in control | 3 of 3 items pass, with `acr_delay_model` kept as written (fault of the check); 30 of 30, 18 of 20 in `mutants-9` | `signoff-5`, 362419f |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-11`, c61ad79 |
| Size | planned 124,000 cells, synthesis within 1.5 times that | passes | `signoff-5`, 362419f |
| Setup, ss, `func` (estimate) | 0 ns or better | -0.361 ns, 5 endpoints, all from `lockup_0_0` to scan-data inputs of the ingress, a path the `func` constraints time between `hclk` and `clk_smp` (open); every other path met | `signoff-5`, 362419f |
| Setup, ss, `shift` | 0 ns or better | met | `signoff-5`, 362419f |
| Hold, ss, tt and ff (estimate) | 0 ns or better | met in both modes at every corner | `signoff-5`, 362419f |
| Clock insertion at ss | 3.5 ns or less | 4.008 ns `clk_core`, 3.894 ns `clk_smp`, 4.016 ns `hclk`; four attempts at the tree missed 3.5 ns (open) | `checks-4`, 362419f |
| Skew within a domain | 0.6 ns or less | 0.561 ns `clk_core`, 0.254 ns `clk_smp`, 0.243 ns `hclk` at ss, 0.569 ns over the three trees in `shift` | `checks-4`, 362419f |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.272 ns and 0.229 ns at ss | `checks-4`, 362419f |
| Hold cells | under 8% of cell area, by cause | 201 cells, 0.14%: crossing 14, SRAM pin 0, scan 88, port 97, 2 without one of the four causes (open) | `checks-4`, 362419f |
| Scan chains | eight, lengths within 10% | 8 chains of 2,785 to 2,786 flops; shift through every chain and the four-state reset simulation pass | `checks-4`, 362419f |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 46.18% | `checks-4`, 362419f |
| Routing layers | met1 to met4 for signals | no overflow at global routing, no detailed-routing violation; `routing` passes; 49 nets over the antenna rule (open) | `route-13`, `signoff-5`, 362419f |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 379 pins over the slew limit and 38 over capacitance at ss, one SRAM output at tt and ff (open); clock-pin slew at tt 210.79 ps against 150 ps (open) | `signoff-5`, 362419f |
| Static IR drop | 3% per rail | 0.94% `VDD`, 0.96% `VSS` at 287 mW for the workload | `signoff-5`, 362419f |
| DRC, LVS | clean | DRC 3 of 3 and LVS 11 of 11 pass | `signoff-5`, 362419f |
| Build time of `make signoff` | 5 hours to the summary | 3 h 21 min to the routed database; no pass has reached the summary (open) | `route-13`, 362419f |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage, two seeds of `make sync-jitter`, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage, then `signoff run signoff/acr.toml` whole and the project's checks (scan shift, four-state reset, power cones, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. Where the ECO stage fails, the checks run on the database before it (variant `base`) and the summary fails on the ECO row. It takes hours and runs outside CI |
| `make handoff` | GDS, LEF abstract, Liberty per corner, routed netlist with and without supplies, SPEF, stand-alone SDCs of both modes at each corner and the south-edge pin order into `build/handoff/`, from the last sign-off run (`HANDOFF_ODB`, `HANDOFF_GDS` and `HANDOFF_SPEF` name another database; an empty `HANDOFF_SPEF` estimates parasitics from placement) |
| `make handoff-check`, `handoff-abstract`, `handoff-liberty`, `handoff-pins` | The checks of the hand-off views: the LEF abstract against the GDS, the timing models against the database at each corner, the south-edge pin order against the fabric's; each has a `-fault` target that shows it failing on a broken view |
| `make clock-report`, `hold-cells`, `scan-shift`, `xprop`, `power-cone`, `utilization`, `scan-balance` | The project's own checks, one at a time; each has a `-fault` target that shows it failing on a bad input. `power-cone` stands in for the sign-off `rtl` check on the correlators' power registers (see below) |
| `make model` | Writes the testbench vectors in `tests/cases/` from the reference model |
| `make mutants` | The project's own mutation run (`scripts/mutants.py`), which covers `acr_delay_model` (see below) |
| `make sync-jitter`, `sync-jitter-fault` | `reset_h` and `reset_core` with random synchronizer latency, eight seeds (`scripts/sync_jitter.sh`), and the case that shows it failing on reset indications without their hold |
| `make picture PLACED=...` | The layout picture `runs/layout.png` from a placed or routed database: cells coloured by unit, the SRAMs outlined, the met4 and met5 straps drawn light under the cells |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and stops if a tool is missing.

## Open items

Every open item stands in `signoff/pending` with its figure and cause, and `runs/closure-4.rst` gives
the latest round.

- **Setup.** The five misses of `signoff-5` run from the lockup latch `lockup_0_0` (`hclk`) to scan-data
  inputs of the ingress (`clk_smp`). The `func` constraints hold `scan_en` low but still time this path
  between two clocks with no common period. The flow's constraints bound it (67118ed), so the repair no
  longer saw it; the bound belongs in the `func` constraints, with its reason.
- **ECO stage.** Detailed routing of the repaired database stops on DRT-1231 at a `RESET_B` pin that keeps
  its access points (`eco-4` to `eco-6`, `eco-8`). The incremental global routing around the repair also
  removes the wires of nets that the repair did not change. `make signoff` then signs off the database
  before the stage, and its summary fails on the ECO row.
- **Slew and capacitance.** 379 and 38 pins at ss remain after the repair at global routing, and lane 2's
  even SRAM drives 51 fF at `dout0[20]` against 27.56 fF.
- **Clock trees.** Insertion at ss is 4.0 ns against 3.5 ns, set by the two levels below each tap; four
  attempts missed it (`runs/closure-1.rst`, `runs/closure-3.rst`). Clock-pin slew at tt is 210.79 ps in the
  register file; leaves of 20 sinks (dad5a4a) take the estimate after the tree to 139.2 ps, not yet routed.
- **Antennas.** 49 nets, most at SRAM data inputs on met4. The cause is known (long runs that end at small
  gates, `runs/closure-1.rst`).
- **Hold cells.** Two of 201 cells have no cause among the four: a path from a gated to an ungated branch of
  `clk_core`, and a removal path of the register file's reset.
- **Build time.** `route-13` reached its routed database in 3 h 21 min (placement repair 37 minutes,
  detailed routing 1 h 55 min), and a whole pass would take about six hours to its summary.
- **Netlist against RTL.** The `rtl` check's random simulation reports 45 differences, all in `b_power` of
  lane 1's correlator, where the netlist's cone equals the RTL by SAT proof and by simulation of all
  operand pairs (`bpower-1`). The item is a `tool:` row, and `make power-cone` proves each lane's cone in its
  place (`runs/pass-5.rst`).
- **Mutants.** The check's netlist of `acr_delay_model` is misread by Verilator, so the module is kept as
  written under `[[mutants.keep]]` and `scripts/mutants.py` mutates it instead (`runs/mutants-tool.rst`). The
  check leaves two survivors in control, the lost resets of `bank_rd_req` and `readback_req`, each
  equivalent at the ports (`runs/pass-2.rst`).
- **Verification gaps.** No simulation shows metastability, so a reset pin that falls inside the setup
  window of a register that the other domain samples is judged by argument alone (design review, row 14).
  An `hresetn` pulse in `test_mode` with no `clk_core` edge inside it is not simulated.
- **Hand-off views.** The views of `route-13`'s database were written and pass all three checks of
  `make handoff-check` at every corner (`handoff-3`); the design is not signed off, so no release has
  been made from them.
- **Delay loads** complete within six frames rather than the four that the plan gave, because three words a
  switch must be read in the spare slots (specification 4.4).
- **Size (closed).** The plan's first estimate of about 37,000 cells was corrected to the first full-size
  synthesis at four lanes with fast adders, about 124,000 cells (`runs/synthesis-first.rst`, specification
  12.1). Four lanes are the fewest that hold 16 antennas of 512 samples in the nine SRAMs.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: behaviour at the ports and registers.
- `doc/integration.rst`: the integration notes, with the outline, pins, power grid, clocks and hand-off views.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
