# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The picture shows the finished database of `route-17` (commit 6d9892a) after its ECO stage (`eco-15`).

The design is not signed off. Release 1.0 (`doc/release_notes.rst`) hands it over from the release pass,
the `make signoff` of commit 9b34cd3 from a clean clone (`route-14`, `runs/closure-5.rst`), whose sign-off
run (`signoff-6`) ended with `SIGNOFF OPEN`: 23 checks pass, DRC, LVS, IR, routing, the constraints and
the netlist simulation among them, and five stay open (`slack`, `electrical`, `clocks`, `antenna` and the
`rtl` tool row). Its ECO stage did not converge and was stopped, so that pass signed off the routed
database before the stage.

Since the release, directed simulation at the ports found faults at the AHB-Lite port, the resets and the
settings pipeline (design review rows C1 to C6). The RTL repairs are in commits 9e8c0a0 and cf8e92a, and
their tests, which fail before the repairs and pass after them, in f8a2326 and 3a0e7da
(`runs/repair-1.rst`). Commits c4f0841 and 21249d7 join the read words of the lanes and the solver on
their way west (design review row B9). The bench also resets the core inside a drain and reads `COMMIT`
right after `hresetn` (040602f, `runs/repair-2.rst`), and the function checks pass on that bench
(`bench-9`). The layout is `route-17`, the rebuild of 6d9892a to the routed database, which gives the same
layout as `route-16`. Its ECO stage (`eco-15`) ran with the step of 05a4646, which joins four clock nets
that the stage's detailed router had cut inside the tree, and its sign-off run (`signoff-9`) ended with
`SIGNOFF OPEN`: 23 checks pass, DRC, LVS, IR, routing, the parasitics and the netlist simulation among
them, and five stay open (`slack`, `electrical`, `clocks`, `antenna` and `rtl`). The ECO variant misses
hold at scan inputs of lane 3's correlator, which the routed database before the stage meets
(`signoff-8`), and its output setup is worse. Figures of a placed or routed database in the table below
come from `signoff-9` and the project checks on the same database (`checks-8`) unless a row names another
run. No whole `make signoff` has run 05a4646 in one go.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 17 of 17 bench items on the RTL, with the core reset inside a drain and `COMMIT` read after `hresetn`; the five directed cases of the bus, reset and settings faults fail on 50a0b3c and pass (`hazard-1`), and `bus_release` passes; 16 of 16 reset runs with random synchronizer latency (`jitter-4`) | `bench-9`, 040602f |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | `signoff-9`, 05a4646 |
| Line and branch coverage | 90% or more | 3 of 3 items pass; 98.4% of lines, 98.2% of branches | `bench-9`, 040602f |
| Mutants | 85% of 30, 70% of 20 in control | 3 of 3 items pass, with `acr_delay_model` kept as written (fault of the check); 30 of 30, 18 of 20 | `bench-9`, 040602f |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 14 of 16 | `mutants-14`, 040602f |
| Size | planned 124,000 cells, synthesis within 1.5 times that | 179,391 cells in synthesis; the check passes | `signoff-9`, 05a4646 |
| Setup, ss, `func` (estimate) | 0 ns or better | met inside the block; -1.004 ns at 5 of 67 outputs, all `hrdata`, 2.77 ns in all, from a lane 3 shadow word through the read joins to the port (open); -0.333 ns at 4 outputs before the ECO stage (`signoff-8`) | `signoff-9`, 05a4646 |
| Setup, ss, `shift` | 0 ns or better | met | `signoff-9`, 05a4646 |
| Hold and removal, ss, tt and ff (estimate) | 0 ns or better | removal met; hold misses in both modes at scan inputs of lane 3's correlator, by 0.202 ns at 31 endpoints at ss, 0.182 ns at 46 at tt and 0.140 ns at 51 at ff (open); met at every corner before the ECO stage (`signoff-8`) | `signoff-9`, 05a4646 |
| Clock insertion at ss | 3.5 ns or less | 4.378 ns `clk_core`, 3.950 ns `clk_smp`, 4.200 ns `hclk`; 3.873, 3.907 and 4.121 ns before the ECO stage (`checks-7`); four attempts at the tree missed 3.5 ns (open) | `checks-8`, 05a4646 |
| Skew within a domain | 0.6 ns or less | 0.856 ns `clk_core`, from lane 3's correlator to its own ring registers, 0.246 ns `clk_smp`, 0.479 ns `hclk` at ss; 0.856 ns over the three trees in `shift`; 0.454 ns `clk_core` and 0.701 ns in `shift` before the ECO stage (`checks-7`) (open) | `checks-8`, 05a4646 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.229 ns and 0.086 ns at ss | `checks-8`, 05a4646 |
| Hold cells | under 8% of cell area, by cause | 218 cells, 0.15%: crossing 6, SRAM pin 2, scan 110, port 99, and one that the ECO stage added inside lane 3's delay buffer without any of the four causes (open) | `checks-8`, 05a4646 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,791 to 2,792 flops; shift through every chain and the four-state reset simulation pass | `checks-8`, 05a4646 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 46.11%; die 9,427,800 um2 | `checks-8`, 05a4646 |
| Routing layers | met1 to met4 for signals | no overflow at global routing, no detailed-routing violation; `routing` passes 5 of 5; 51 nets over the antenna rule (open), 45 before the ECO stage | `route-17`, `eco-15`, `signoff-9`, 05a4646 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 127 pins over the slew limit and 14 over capacitance at ss, worst at the inputs of two clones that the ECO stage made (3.17 ns against 1.5 ns); 6 and 2 pins at tt (open); clock-pin slew at tt 258.46 ps against 150 ps at 29 pins (open) | `signoff-9`, 05a4646 |
| Static IR drop | 3% per rail | 0.965% `VDD`, 0.988% `VSS` at 292 mW for the workload | `signoff-9`, 05a4646 |
| DRC, LVS | clean | DRC 3 of 3 and LVS 11 of 11 pass | `signoff-9`, 05a4646 |
| Build time of `make signoff` | 5 hours to the summary | about 4 h 46 min in parts, not in one run: 1 h 58 min to the routed database, 28 min in the ECO stage, 1 h 38 min of sign-off run, 42 min for the project checks after it (open until one run measures it) | `route-17`, `eco-15`, `signoff-9`, `checks-8`, 05a4646 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage (mutants and coverage also run the directed benches `tb/acr_hazard_tb.sv` and `tb/acr_settings_tb.sv`), two seeds of `make sync-jitter`, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage (with up to four detailed-routing tries, each releasing the nets of the pins that DRT-1231 named, then a step that draws again the wires that the router cut, at port pins and inside nets, and stops on a net that stays cut or has no wires), then `signoff run signoff/acr.toml --record` whole, which writes the run's figures to `runs/signoff.csv`, and the project's checks (scan shift, four-state reset, power cones, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. Where the ECO stage fails, the checks run on the database before it (variant `base`) and the summary fails on the ECO row. It takes hours and runs outside CI |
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

Every open item stands in `signoff/pending` with its figure and cause, and `runs/repair-2.rst` gives the
latest round. The sign-off rows there describe the ECO variant of `route-17` and `signoff-9`.

- **ECO stage.** On `route-17` the stage repaired setup at ss from -0.36 ns in its own estimate, routed its
  changes in the second try after DRT-1231 in the first, and its last step drew again three port wires and
  five wires of four clock nets that the detailed router had cut (`eco-15`, `runs/repair-2.rst`). The result
  is connected and passes DRC, LVS, routing and the parasitics check, but its timing is worse than before
  the stage. Hold misses at scan inputs of lane 3's correlator at every corner (0.202 ns at ss), and output
  setup by 1.004 ns instead of 0.333 ns. The clock report shows where: the latest `clk_core` sink is now a
  ring register of lane 3's correlator, at 4.378 ns, 0.5 ns later than the latest sink before the stage, and
  the skew of `clk_core` is 0.856 ns. The stage's hold repair, which saw hold met (+0.03 ns) on the
  parasitics from before its routing, added one hold cell without any of the four causes. Why the stage
  delays that clock was not analysed. The router's cause for cutting the nets is not known either, and the
  step mends its output rather than preventing it.
- **Antenna diodes.** Global routing of `route-16` placed 16,620 diodes (13,948 in `route-15`), nearly
  all on nets whose pins lie more than 300 um apart, where a met3 run of about 340 um into a small gate
  needs some 17 diodes under the kit's side-area rule and the 30% margin of the repair
  (`runs/repair-1.rst`, section 4.3). The largest cluster is at lane 0's read joins (1,022 diodes), which
  did not hold up detailed routing.
- **Setup at the read port.** Setup at ss misses by 1.004 ns at 5 of 67 outputs after the ECO stage,
  and by 0.333 ns at 4 before it, all `hrdata`. The path runs with no register from a lane 3 shadow word
  through the read joins of every lane and the solver (0.8 to 1.5 ns each) to the port. Setup inside the
  block and removal pass.
- **Slew and capacitance.** 127 and 14 pins at ss remain after the ECO stage (200 and 14 before it),
  the worst at the inputs of two clones that the stage made (3.17 ns against 1.5 ns); at tt 6 pins exceed
  slew and 2 capacitance, one of them an SRAM output.
- **Clock trees.** Insertion at ss is 3.9 to 4.4 ns against 3.5 ns, set by the two levels below each tap;
  four attempts missed it (`runs/closure-1.rst`, `runs/closure-3.rst`). Before the ECO stage skew within each
  domain was within 0.6 ns, but not over the three trees in `shift` (see the table); clock-pin slew at tt is
  258.46 ps at 29 pins, the worst at the solver's read word register.
- **Antennas.** 45 nets after two antenna rounds, and 51 after the ECO stage, which counts its antennas
  without repairing them; the worst is now a met3 run into a lane 0 shadow gate. The cause is known (long
  runs that end at small gates, `runs/closure-1.rst`).
- **Build time.** The parts of the rebuild add up to about 4 h 46 min: 1 h 58 min to the routed database
  (`route-17`), 28 min in the ECO stage (`eco-15`), 1 h 38 min of sign-off run (`signoff-9`) and
  42 min for the project checks after it (`checks-8`). The summary was not reached in one run, so the
  target is not yet measured.
- **Netlist against RTL.** On the netlists of `route-16` and `route-17` the `rtl` check pairs far fewer
  registers than before (12,506 of the RTL without a partner) and reports 2,358 registers and 8 outputs
  different through them,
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
