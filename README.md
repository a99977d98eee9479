# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The picture shows the finished database of `route-18` (commit b3ac26c), which `make signoff` signs off as routed.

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
their way west (design review row B9), and the bench resets the core inside a drain and reads `COMMIT`
right after `hresetn` (040602f, `runs/repair-2.rst`). A read of `DELAY`, `RATE` or `WEIGHT` now has two
wait states, since `acr_regs` registers the joined shadow word before `hrdata` (396fa22 and 28c7831, design
review row B10, tests in b3ac26c); stray clock sinks are moved to a near leaf after the tree, and detailed
routing has a third antenna round (2cddcfd). `make signoff` signs off the routed database and runs no ECO
stage (`runs/repair-3.rst`).

The layout is `route-18`, built and finished by the `make signoff` of b3ac26c from a clean clone. That
run's sign-off step was killed by the kernel for memory 25 minutes in, when trial routings ran beside it,
so the sign-off run and the project's checks ran again on the same database by the same steps:
`make -o signoff-build signoff` in the same clone (`signoff-10`), and the checks by their make targets in
a second clone beside it (`checks-9`). `signoff-10` ended with `SIGNOFF OPEN`: 23 checks pass, DRC, LVS, IR, routing, the parasitics, the crossings and the netlist simulation among them, and five stay open (`slack`, `electrical`, `clocks`, `antenna` and the `rtl` tool row). Output setup is met, hold inside the block is met at every corner in both modes, and skew is within 0.6 ns in every domain; one output misses hold at ff by 0.034 ns and setup inside the block misses by 0.051 ns. No whole `make signoff` has run b3ac26c in one go.
Figures of a placed or routed database in the table below come from `signoff-10` and `checks-9` unless a
row names another run.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 17 of 17 bench items on the RTL, with two wait states on `DELAY`, `RATE` and `WEIGHT` reads (12 of 17 on the RTL of 5a8f9fb, `waits-1`); the directed cases of the hazard and settings benches pass, `shadow_clear` among them, which fails on 396fa22 and 5a8f9fb (`hazard-2`); 16 of 16 reset runs with random synchronizer latency (`jitter-4`, 040602f) | `signoff-10`, b3ac26c |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | `signoff-10`, b3ac26c |
| Line and branch coverage | 90% or more | 3 of 3 items pass; 98.4% of lines, 98.1% of branches | `signoff-10`, b3ac26c |
| Mutants | 85% of 30, 70% of 20 in control | 3 of 3 items pass, with `acr_delay_model` kept as written (fault of the check); 96.7% over all, 90.0% in control | `signoff-10`, b3ac26c |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 14 of 16 | `mutants-14`, 040602f |
| Size | planned 124,000 cells, synthesis within 1.5 times that | 179,471 cells in synthesis (`route-18`); the check passes | `signoff-10`, b3ac26c |
| Setup, ss, `func` (estimate) | 0 ns or better | met at every output (-1.004 ns at 5 `hrdata` outputs on `route-17`'s ECO variant, `signoff-9`); -0.051 ns inside the block at 14 of 53,903 endpoints, 0.279 ns in all, from lane 0's delay model (open) | `signoff-10`, b3ac26c |
| Setup, ss, `shift` | 0 ns or better | met | `signoff-10`, b3ac26c |
| Hold and removal, ss, tt and ff (estimate) | 0 ns or better | removal met; hold met inside the block at every corner in both modes; -0.034 ns at ff in `func` at one output, `m_axis_cmb_tdata[28]` (open) | `signoff-10`, b3ac26c |
| Clock insertion at ss | 3.5 ns or less | 3.919 ns `clk_core`, 3.803 ns `clk_smp`, 3.956 ns `hclk` (open; 4.097, 3.953 and 4.157 ns on `route-14`); four attempts at the tree missed 3.5 ns | `checks-9`, b3ac26c |
| Skew within a domain | 0.6 ns or less | 0.516 ns `clk_core`, 0.277 ns `clk_smp`, 0.228 ns `hclk` at ss; 0.552 ns over the three trees in `shift` | `checks-9`, b3ac26c |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.370 ns and 0.123 ns at ss | `checks-9`, b3ac26c |
| Hold cells | under 8% of cell area, by cause | 245 cells, 0.17%: crossing 10, SRAM pin 20, scan 117, port 97, and one on the removal path from lane 1's reset copy `u_reset_lane/copy_n` to `u_delay/frame_phase[1]` without any of the four causes (open) | `checks-9`, b3ac26c |
| Scan chains | eight, lengths within 10% | 8 chains of 2,795 to 2,796 flops; shift through every chain and the four-state reset simulation pass | `checks-9`, b3ac26c |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 46.17%; die 9,427,800 um2 | `checks-9`, b3ac26c |
| Routing layers | met1 to met4 for signals | no overflow at global routing, no detailed-routing violation; `routing` passes 5 of 5; 30 nets over the antenna rule after three antenna rounds (open; 45 on `route-14`) | `route-18`, `signoff-10`, b3ac26c |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 280 pins over the slew limit and 19 over capacitance at ss, worst `u_lane[3].u_farrow/_25592_/Y` (2.125 ns against 1.486 ns); one SRAM output over capacitance at tt and ff (open); clock-pin slew at tt 159.15 ps against 150 ps at 23 of 22,417 pins, worst `u_solver/read_own[2]/CLK`, in both modes (open; 182.17 ps at 20 pins on `route-14`) | `signoff-10`, b3ac26c |
| Static IR drop | 3% per rail | 0.97% `VDD`, 0.99% `VSS` at 293 mW for the workload | `signoff-10`, b3ac26c |
| DRC, LVS | clean | DRC 3 of 3 and LVS 11 of 11 pass | `signoff-10`, b3ac26c |
| Build time of `make signoff` | 5 hours to the summary | not measured in one run: 3 h 24 min to the finished database (`route-18`), 1 h 29 min of sign-off run (`signoff-10`) and about 50 min of project checks (`checks-9`), about 5 h 45 min in parts (open) | `route-18`, `signoff-10`, `checks-9`, b3ac26c |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage (mutants and coverage also run the directed benches `tb/acr_hazard_tb.sv` and `tb/acr_settings_tb.sv`), two seeds of `make sync-jitter`, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | Flow stages; each saves its database under `build/flow/` |
| `make eco`, `eco-reroute-trial` | The ECO stage, outside `make signoff` and CI: `eco` repairs the routed database and finishes it as the variant `eco` (with up to four detailed-routing tries, each releasing the nets of the pins that DRT-1231 named, then a step that draws again the wires that the router cut); it last ran whole at commit 05a4646 on `route-17` (`eco-15`). `eco-reroute-trial` routes the nets in `TRIAL_NETS` again as the stage does and runs the clock report on the result (`runs/repair-3.rst`) |
| `make signoff` | Rebuilds from a clean tree to the routed database (with a move of stray clock sinks to a near leaf after the tree and three antenna rounds after detailed routing), finishes it, then runs `signoff run signoff/acr.toml --record` whole on it, which writes the run's figures to `runs/signoff.csv`, and the project's checks (scan shift, four-state reset, power cones, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. It signs off the routed database (variant `base`) and runs no ECO stage. It takes hours and runs outside CI |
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

Every open item stands in `signoff/pending` with its figure and cause, and `runs/repair-3.rst` gives the
latest round. The sign-off rows there describe `route-18`, `signoff-10` and `checks-9`.

- **One whole `make signoff`.** The `make signoff` of b3ac26c built and finished `route-18`, but its sign-off
  step was killed for memory when trial routings ran beside it (`stop-3`). The sign-off run and the checks
  ran again on the same database by the same steps (`signoff-10`, `checks-9`), so the result has not yet
  come from one run, and the build time is not measured.
- **Timing of `route-18`.** Hold at ff in `func` misses by 0.034 ns at one output, `m_axis_cmb_tdata[28]`,
  whose budget follows the clock at `u_ingress/odd_data[32]` while the egress flop, on another tap of
  `clk_smp`, gets its clock 16 ps earlier. Setup at ss misses by 0.051 ns inside the block at 14 endpoints
  in lane 0's delay model, where `route-14` missed by 0.129 ns. The hold-cell report finds one cell,
  `u_lane[1].u_reset_lane/hold6505` on a removal path from lane 1's reset copy, with none of its four
  causes. Each needs a change on the routed database; none was made.
- **ECO stage.** `make eco` is outside `make signoff` and CI; it last ran whole at 05a4646 on `route-17`
  (`eco-15`), where it lost hold at every corner at scan inputs of lane 3's correlator, delayed that
  correlator's ring clock by about 0.5 ns, raised the antenna count from 45 to 51, and added one hold cell
  without a cause (`runs/repair-2.rst`). Since b6ce5c1 it routes changed nets with the global routing
  stage's layer adjustments and resistance awareness, but on `route-18` the 42 nets of that ring clock got
  the same guides with and without them (`reroute-1`, `reroute-2`), so why the stage's routing moves that
  clock is still not known (`runs/repair-3.rst`, section 4).
- **Antenna diodes.** Global routing of `route-16` placed 16,620 diodes (13,948 in `route-15`), nearly
  all on nets whose pins lie more than 300 um apart, where a met3 run of about 340 um into a small gate
  needs some 17 diodes under the kit's side-area rule and the 30% margin of the repair
  (`runs/repair-1.rst`, section 4.3).
- **Slew and capacitance.** 280 pins over the slew limit and 19 over capacitance at ss (200 and 14 on
  `route-16`), the worst at `u_lane[3].u_farrow/_25592_/Y` (2.125 ns against 1.486 ns); at tt and ff one
  SRAM output exceeds capacitance. No repair runs after detailed routing.
- **Clock trees.** Insertion at ss is 3.80 to 3.96 ns against 3.5 ns, set by the two levels below each
  tap; four attempts missed it (`runs/closure-1.rst`, `runs/closure-3.rst`). Skew is within 0.6 ns in each
  domain and over the three trees in `shift`. Clock-pin slew at tt is 159.15 ps at 23 pins, the worst at the solver's read word register (182.17 ps at 20 pins on `route-14`).
- **Antennas.** 30 nets after three antenna rounds; the worst is a met3 run into a lane 0 shadow gate. The
  cause is known (long runs that end at small gates, `runs/closure-1.rst`).
- **Netlist against RTL.** On `route-18`'s netlist the `rtl` check pairs the registers again and reports
  45 differences, all in lane 1's `b_power` (`signoff-10`), the pattern that was shown to be the check's
  own fault on `route-14`'s netlist (`bpower-1`, `runs/pass-5.rst`). `make power-cone` proves that cone
  equal to the RTL in all four lanes of the same netlist (`checks-9`), and the row is kept as a `tool:` row.
  On the netlists of `route-16` and `route-17` the check had paired far fewer registers, for a reason not
  analysed.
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
