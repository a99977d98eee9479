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
Its layout, the `make signoff` of 21249d7 (`route-16`), is described under Open items. Figures of a
placed or routed database in the table below still come from `route-14`, `signoff-6` and the project
checks on the same database (`checks-5`) unless a row names another run. Commit afd3520 changes the ECO
stage (incremental global routing opened after the repair, no antenna round in the stage), which trials
on `route-14`'s database routed to no violation (`eco-11` to `eco-13`); no whole `make signoff` has run
it to the end yet.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 17 of 17 bench items on the RTL; the five directed cases of the bus, reset and settings faults fail on 50a0b3c and pass (`hazard-1`); 4 of 4 reset runs with random synchronizer latency (`jitter-3`, 21249d7; 16 of 16 in `jitter-2`, 3a0e7da) | `join-1`, 21249d7 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | `signoff-6`, 9b34cd3 |
| Line and branch coverage | 90% or more | 3 of 3 items pass; 98.4% of lines, 98.2% of branches | `join-1`, 21249d7 |
| Mutants | 85% of 30, 70% of 20 in control | 3 of 3 items pass, with `acr_delay_model` kept as written (fault of the check); 30 of 30, 18 of 20 | `join-1`, 21249d7 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-13`, 21249d7 |
| Size | planned 124,000 cells, synthesis within 1.5 times that | 179,400 cells in synthesis (the check passed at 182,078 in `signoff-6`, 9b34cd3) | `route-16`, 21249d7 |
| Setup, ss, `func` (estimate) | 0 ns or better | -0.129 ns, 5 endpoints, all in the delay models of lanes 0, 1 and 3 (open); the lockup paths pass with their bound | `signoff-6`, 9b34cd3 |
| Setup, ss, `shift` | 0 ns or better | met | `signoff-6`, 9b34cd3 |
| Hold and removal, ss, tt and ff (estimate) | 0 ns or better | hold met in both modes at every corner; removal at ss in `func` -0.090 ns, 29 endpoints from `hresetn` to the register file (open) | `signoff-6`, 9b34cd3 |
| Clock insertion at ss | 3.5 ns or less | 4.097 ns `clk_core`, 3.953 ns `clk_smp`, 4.157 ns `hclk`; four attempts at the tree missed 3.5 ns (open) | `checks-5`, 9b34cd3 |
| Skew within a domain | 0.6 ns or less | 0.620 ns `clk_core` (open), 0.132 ns `clk_smp`, 0.384 ns `hclk` at ss, 0.680 ns over the three trees in `shift` (open) | `checks-5`, 9b34cd3 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.269 ns and 0.138 ns at ss | `checks-5`, 9b34cd3 |
| Hold cells | under 8% of cell area, by cause | 214 cells, 0.15%: crossing 15, SRAM pin 0, scan 101, port 97, 1 without one of the four causes (open) | `checks-5`, 9b34cd3 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,785 to 2,786 flops; shift through every chain and the four-state reset simulation pass | `checks-5`, 9b34cd3 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 46.29%; die 9,427,800 um2 | `checks-5`, `signoff-6`, 9b34cd3 |
| Routing layers | met1 to met4 for signals | no overflow at global routing, no detailed-routing violation; `routing` passes; 45 nets over the antenna rule (open) | `route-14`, `signoff-6`, 9b34cd3 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 461 pins over the slew limit and 31 over capacitance at ss, 11 and 4 at tt, two SRAM outputs at ff (open); clock-pin slew at tt 182.17 ps against 150 ps at 20 pins (open) | `signoff-6`, 9b34cd3 |
| Static IR drop | 3% per rail | 0.96% `VDD`, 0.98% `VSS` at 292.8 mW for the workload | `signoff-6`, 9b34cd3 |
| DRC, LVS | clean | DRC 3 of 3 and LVS 11 of 11 pass | `signoff-6`, 9b34cd3 |
| Build time of `make signoff` | 5 hours to the summary | 5 h 30 min to the summary (00:58:37 to 06:28:24): 2 h 35 min to the routed database, 58 min in the ECO stage, stopped in its second routing try, 9 min to finish the database before it, 1 h 17 min of sign-off run and 31 min of project checks (open); `route-16` reached its routed database in 3 h 51 min, its summary not yet reached (open) | `route-14`, 9b34cd3; `route-16`, 21249d7 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage (mutants and coverage also run the directed benches `tb/acr_hazard_tb.sv` and `tb/acr_settings_tb.sv`), two seeds of `make sync-jitter`, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage (with up to four detailed-routing tries, each releasing the nets of the pins that DRT-1231 named), then `signoff run signoff/acr.toml --record` whole, which writes the run's figures to `runs/signoff.csv`, and the project's checks (scan shift, four-state reset, power cones, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. Where the ECO stage fails, the checks run on the database before it (variant `base`) and the summary fails on the ECO row. It takes hours and runs outside CI |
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

Every open item stands in `signoff/pending` with its figure and cause, and `runs/closure-5.rst` gives
the latest round of closure. The sign-off rows there describe `route-14` and `signoff-6`.

- **Layout and sign-off of the repaired RTL.** The repairs of design review rows C1 to C6 change the RTL,
  so the layout is redone once. The `make signoff` of cf8e92a (`route-15`, `runs/repair-1.rst`,
  section 4) took 3 h 41 min in detailed routing to its first pass with no violation, two hours of it on
  the register file's read multiplexer at the west end, where 320 read bits ended among 982 antenna
  diodes. It was not finished. With the read words joined on their way west (c4f0841, 21249d7, design
  review row B9), the `make signoff` of 21249d7 (`route-16`, section 5) reached global routing in 1 h 55
  min with no overflow after 16 extra iterations (33), setup +0.46 ns and hold +0.05 ns at ss after the
  repair there, and its detailed routing reached no violation in 12 iterations and 1 h 07 min, with the
  last violations spread over the band. With its two antenna rounds the routed database took 3 h 51 min
  (`route-14`: 2 h 35 min), with no detailed-routing violation and 45 nets over the antenna rule. Its
  ECO stage, sign-off run and project checks, and the target table from them, are still to come; they go
  on from this routed database.
- **Antenna diodes.** Global routing of `route-16` placed 16,620 diodes (13,948 in `route-15`), nearly
  all on nets whose pins lie more than 300 um apart, where a met3 run of about 340 um into a small gate
  needs some 17 diodes under the kit's side-area rule and the 30% margin of the repair (section 4.3).
  The largest cluster is now at lane 0's joins (1,022 diodes in x 575 to 725 um, y 1,250 to 1,450 um),
  which did not hold up detailed routing. The four trials on `route-15` that aimed at the clusters
  (repeater limits, a lower west blockage, cell padding) were not adopted (section 4.3).
- **ECO stage.** On `route-14` the retry on DRT-1231 (9b34cd3) released the two nets the router named,
  and the second try went past that stop, but its detailed routing came down only from 11,018 to 1,771
  violations in eight iterations and was stopped (`eco-10`). The incremental global routing around the
  repair had removed the wires of about 480 nets that the repair did not change, up to 78 pins each, and
  routing those again among all other wires is what did not converge. The stage now opens that routing
  after the repair, so that it routes the 192 changed nets alone, and counts antennas instead of repairing
  them; on `route-14`'s database its routing then reached no violation in ten minutes (`eco-11`,
  `eco-12`, `eco-13`), but no whole `make signoff` has run it, and its sign-off is still to be seen.
- **Setup and removal.** Without the ECO stage, setup at ss misses by 0.129 ns at 5 endpoints in the delay
  models of lanes 0, 1 and 3, and removal by 0.090 ns at 29 register-file endpoints behind `hresetn`'s buffer tree. The
  lockup paths, the cause of `signoff-5`'s misses, now pass with their bound in the `func` constraints.
- **Slew and capacitance.** 461 and 31 pins at ss remain after the repair at global routing, the worst in
  the register file, whose cells partly lie far east of its column; two SRAM outputs at ff and four pins
  at tt exceed capacitance.
- **Clock trees.** Insertion at ss is 4.1 ns against 3.5 ns, set by the two levels below each tap; four
  attempts missed it (`runs/closure-1.rst`, `runs/closure-3.rst`). Skew at ss is now 0.620 ns in
  `clk_core` and 0.680 ns over the trees in `shift`, over 0.6 ns; clock-pin slew at tt is 182.17 ps at 20
  register-file pins.
- **Antennas.** 45 nets, most at SRAM data inputs on met4. The cause is known (long runs that end at small
  gates, `runs/closure-1.rst`).
- **Hold cells.** One of 214 cells has no cause among the four: a removal path of the register file's
  reset within `clk_core`.
- **Build time.** `make signoff` of 9b34cd3 reached its summary in 5 h 30 min, of which the ECO stage took 58 min to a stop by hand in its second routing try; the routed database took 2 h 35 min, 46 min less than in `route-13`.
- **Netlist against RTL.** The `rtl` check's random simulation reports 45 differences, all in `b_power` of
  one lane's correlator (lane 2 in `signoff-6` with signoff 1.6d, lane 1 before), where the netlist's cone equals the RTL by SAT proof and by simulation of all
  operand pairs (`bpower-1`). The item is a `tool:` row, and `make power-cone` proves each lane's cone in its
  place (`runs/pass-5.rst`).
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
  (`handoff-4`, `doc/release_notes.rst`); the design is not signed off.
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
