# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The picture shows the routed database of `route-16` (commit 21249d7), before its ECO stage.

The design is not signed off. Release 1.0 (`doc/release_notes.rst`) hands it over from the release pass,
the `make signoff` of commit 9b34cd3 from a clean clone (`route-14`, `runs/closure-5.rst`), whose sign-off
run (`signoff-6`) ended with `SIGNOFF OPEN`: 23 checks pass, DRC, LVS, IR, routing, the constraints and
the netlist simulation among them, and five stay open (`slack`, `electrical`, `clocks`, `antenna` and the
`rtl` tool row). Its ECO stage did not converge and was stopped, so that pass signed off the routed
database before the stage.

Since the release, directed simulation at the ports found faults at the AHB-Lite port, the resets and the
settings pipeline (design review rows C1 to C6). The RTL repairs are in commits 9e8c0a0 and cf8e92a, and
their tests, which fail before the repairs and pass after them, in f8a2326 and 3a0e7da
(`runs/repair-1.rst`). The first layout of the repaired RTL (`route-15`) stalled in detailed routing at the
register file's read multiplexer, so commits c4f0841 and 21249d7 join the read words of the lanes and
the solver on their way west (design review row B9). The function checks pass on that RTL (`join-1`).
Its layout is the `make signoff` of 21249d7 from a clean clone (`route-16`). The ECO stage on it
(`eco-14`) left a database with opens (`signoff-7`), so the routed database before the stage was signed
off, as `make signoff` does when that stage fails. That sign-off run (`signoff-8`) ended with
`SIGNOFF OPEN`: 23 checks pass, DRC, LVS, IR, routing, the parasitics and the netlist simulation among them, and
five stay open (`slack`, `electrical`, `clocks`, `antenna` and `rtl`). Figures of a placed or routed
database in the table below come from `route-16`, `signoff-8` and the project checks on the same database
(`checks-7`) unless a row names another run. Commits 57220b4 and 2f6255f mend two of the ECO stage's
three faults (see Open items); no whole `make signoff` has run them.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 17 of 17 bench items on the RTL; the five directed cases of the bus, reset and settings faults fail on 50a0b3c and pass (`hazard-1`); 4 of 4 reset runs with random synchronizer latency (`jitter-3`, 21249d7; 16 of 16 in `jitter-2`, 3a0e7da) | `join-1`, 21249d7 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | `signoff-8`, 21249d7 |
| Line and branch coverage | 90% or more | 3 of 3 items pass; 98.4% of lines, 98.2% of branches | `join-1`, 21249d7 |
| Mutants | 85% of 30, 70% of 20 in control | 3 of 3 items pass, with `acr_delay_model` kept as written (fault of the check); 30 of 30, 18 of 20 | `join-1`, 21249d7 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-13`, 21249d7 |
| Size | planned 124,000 cells, synthesis within 1.5 times that | 179,391 cells in synthesis; the check passes | `signoff-8`, 21249d7 |
| Setup, ss, `func` (estimate) | 0 ns or better | met inside the block; -0.333 ns at 4 of 67 outputs, all `hrdata`, from a lane 3 shadow word through the read joins to the port (open) | `signoff-8`, 21249d7 |
| Setup, ss, `shift` | 0 ns or better | met | `signoff-8`, 21249d7 |
| Hold and removal, ss, tt and ff (estimate) | 0 ns or better | met in both modes at every corner | `signoff-8`, 21249d7 |
| Clock insertion at ss | 3.5 ns or less | 3.873 ns `clk_core`, 3.907 ns `clk_smp`, 4.121 ns `hclk`; four attempts at the tree missed 3.5 ns (open) | `checks-7`, 21249d7 |
| Skew within a domain | 0.6 ns or less | 0.454 ns `clk_core`, 0.245 ns `clk_smp`, 0.479 ns `hclk` at ss; 0.701 ns over the three trees in `shift` (open) | `checks-7`, 21249d7 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.291 ns and 0.124 ns at ss | `checks-7`, 21249d7 |
| Hold cells | under 8% of cell area, by cause | 215 cells, 0.15%: crossing 6, SRAM pin 2, scan 109, port 98, none without a cause | `checks-7`, 21249d7 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,791 to 2,792 flops; shift through every chain and the four-state reset simulation pass | `checks-7`, 21249d7 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 46.11%; die 9,427,800 um2 | `checks-7`, 21249d7 |
| Routing layers | met1 to met4 for signals | no overflow at global routing, no detailed-routing violation; `routing` passes 5 of 5; 45 nets over the antenna rule (open) | `route-16`, `signoff-8`, 21249d7 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 200 pins over the slew limit and 14 over capacitance at ss, one SRAM output over capacitance at tt (open); clock-pin slew at tt 258.54 ps against 150 ps at 29 pins (open) | `signoff-8`, 21249d7 |
| Static IR drop | 3% per rail | 0.96% `VDD`, 0.99% `VSS` at 292 mW for the workload | `signoff-8`, 21249d7 |
| DRC, LVS | clean | DRC 3 of 3 and LVS 11 of 11 pass | `signoff-8`, 21249d7 |
| Build time of `make signoff` | 5 hours to the summary | about 6 h 50 min in parts, not in one run: 3 h 51 min to the routed database, 48 min in the ECO stage to its failed finish, 13 min to finish the database before it, 1 h 51 min of sign-off run beside five project checks, 9 min for the clock and hold-cell reports (open) | `route-16`, `eco-14`, `signoff-8`, `checks-7`, 21249d7 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage (mutants and coverage also run the directed benches `tb/acr_hazard_tb.sv` and `tb/acr_settings_tb.sv`), two seeds of `make sync-jitter`, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage (with up to four detailed-routing tries, each releasing the nets of the pins that DRT-1231 named, then a step that draws again the port wires the router cut and stops on any net left without wires), then `signoff run signoff/acr.toml --record` whole, which writes the run's figures to `runs/signoff.csv`, and the project's checks (scan shift, four-state reset, power cones, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. Where the ECO stage fails, the checks run on the database before it (variant `base`) and the summary fails on the ECO row. It takes hours and runs outside CI |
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

Every open item stands in `signoff/pending` with its figure and cause, and `runs/repair-1.rst`, section 5,
gives the latest round. The sign-off rows there describe `route-16` and `signoff-8`.

- **ECO stage.** On `route-16` the stage repaired setup at ss from -0.36 ns in its own estimate and routed
  its changes in the second try, after DRT-1231 in the first (`eco-14`). Its database was not usable, for
  three reasons. The detailed router cut the three clock port nets at their pins, which stopped the
  finish on the SPEF; `flow/eco_pins.tcl` (57220b4) now draws those wires again. It cut four clock nets of
  the tree inside it, which nothing mends yet. And 18 nets that the repair created got no global routes
  and no wires, which `signoff-7` found as unannotated nets; `flow/eco.tcl` now routes them and
  `flow/eco_pins.tcl` stops the stage on any net without wires (2f6255f, trial `exp-guides`). No whole
  `make signoff` has run either commit.
- **Antenna diodes.** Global routing of `route-16` placed 16,620 diodes (13,948 in `route-15`), nearly
  all on nets whose pins lie more than 300 um apart, where a met3 run of about 340 um into a small gate
  needs some 17 diodes under the kit's side-area rule and the 30% margin of the repair
  (`runs/repair-1.rst`, section 4.3). The largest cluster is at lane 0's read joins (1,022 diodes), which
  did not hold up detailed routing.
- **Setup at the read port.** Without the ECO stage, setup at ss misses by 0.333 ns at 4 of 67 outputs,
  all `hrdata`. The path runs with no register from a lane 3 shadow word through the read joins of every
  lane and the solver (0.8 to 1.5 ns each) to the port. Setup inside the block, hold and removal pass.
- **Slew and capacitance.** 200 and 14 pins at ss remain after the repair at global routing, the worst at
  a solver gate (1.975 ns against 1.486 ns); one SRAM output at tt exceeds capacitance.
- **Clock trees.** Insertion at ss is 3.9 to 4.1 ns against 3.5 ns, set by the two levels below each tap;
  four attempts missed it (`runs/closure-1.rst`, `runs/closure-3.rst`). Skew within each domain is now
  within 0.6 ns, but 0.701 ns over the three trees in `shift`; clock-pin slew at tt is 258.54 ps at 29
  pins, the worst at the solver's read word register.
- **Antennas.** 45 nets after two antenna rounds, the worst at an SRAM data input on met4. The cause is
  known (long runs that end at small gates, `runs/closure-1.rst`).
- **Build time.** The parts of `route-16`'s `make signoff` add up to about 6 h 50 min: 3 h 51 min to the
  routed database, 48 min in the ECO stage, 13 min to finish the database before it, and 1 h 51 min of
  sign-off run beside the project checks. The summary was not reached in one run.
- **Netlist against RTL.** On `route-16`'s netlist the `rtl` check pairs far fewer registers than before
  (12,506 of the RTL without a partner) and reports 2,358 registers and 8 outputs different through them,
  while the same netlist passes `equiv` and the bench on the netlist, and `make power-cone` passes. The
  cause was not analysed. On `route-14`'s netlist its 45 differences in one lane's `b_power` were shown to
  be the check's own fault (`bpower-1`, `runs/pass-5.rst`).
- **Mutants.** The check's netlist of `acr_delay_model` is misread by Verilator, so the module is kept as
  written under `[[mutants.keep]]` and `scripts/mutants.py` mutates it instead (`runs/mutants-tool.rst`). The
  check leaves two survivors in control, the lost resets of `bank_rd_req` and `readback_req`, each
  equivalent at the ports (`runs/pass-2.rst`).
- **Verification gaps.** No simulation shows metastability, so a reset pin that falls inside the setup
  window of a register that the other domain samples is judged by argument alone (design review, rows 14
  and C6). The core reset's clear of the egress toggle pair reaches `m_axis_cmb_tvalid` within one
  `clk_smp` cycle, as interface 2.3 requires, and `core_ready` is sampled in `clk_smp` by one flop, so a
  fall inside those flops' setup windows can leave them metastable for part of a cycle (row C6).
  An `hresetn` pulse in `test_mode` with no `clk_core` edge inside it is not simulated.
- **Hand-off views.** Release 1.0's views come from `route-14`'s database and `signoff-6`'s parasitics
  (`handoff-4`, `doc/release_notes.rst`). `make handoff VARIANT=base` wrote views of `route-16` before
  its ECO stage from `signoff-8` (`handoff-5`); their abstract and pin order checks pass, and
  their timing models were not checked (the check was stopped in its first corner). The design is not signed off, so they are not a release.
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
- `doc/release_notes.rst`: the release notes, with the hand-off views and the open items of each release.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
