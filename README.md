# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The design is not signed off. The fourth full pass routes revision C (RTL frozen at commit e080930) with
the flow of commit 1230f87 on the core of 4,264.2 x 2,162.4 um that 46% utilization gives (specification
12.1). Global routing converged with no overflow, and detailed routing ended with no violation after 17
iterations and two antenna rounds (`route-6`, `runs/route-6.rst`). Every standard cell of the routed
design covers 1.770 mm2, which with the macros reads 45.95% on the core, so the outline of RTL freeze
stands. The first whole sign-off run to reach its end (`signoff-3`, `runs/signoff-3.rst`) timed that
database with no repair after routing, wrote `runs/signoff.csv`, and failed `electrical`, with `size`,
`antenna`, `rtl` and `slack` open. Its later verdicts were lost with the machine it ran on. The ECO
stage on the same database (`eco-1`) brought setup from -3.82 ns to -0.996 ns and hold from -0.32 ns to
+0.05 ns with its own extraction, and has no routed result yet.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 12 of 12 runs pass on the RTL; 24 of 24 on the synthesized and the routed netlist | CI function steps `ci-7`, f655e60; `signoff-3` gatesim, 1230f87 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI function steps `ci-7`, f655e60 |
| Line and branch coverage | 90% or more | 98.64% of lines, 98.64% of branches | CI dry run `ci-6`, d7a0613; passes again in `ci-7`, f655e60 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20, with `acr_delay_model` kept as written (fault of the check) | CI dry run `ci-6`, d7a0613; the same in `ci-7`, f655e60 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | about 37,000 cells; sign-off holds synthesis to 111,000 logic cells | 180,327 cells in synthesis, 174,150 of them logic cells (open) | `place-8`, `signoff --only size`, 4a39e81 |
| Setup, ss, `func` (estimate) | 0 ns or better | -3.824 ns on the routed database with no repair after routing, 609 endpoints (open); -0.996 ns after the ECO stage's repair with its own extraction, 88 endpoints left | `signoff-3` on `route-6`, 1230f87; `eco-1`, 102a59d |
| Setup, ss, `shift` | 0 ns or better | timed in `signoff-3`, whose shift setup figure was not read | `signoff-3`, 1230f87 |
| Hold, ss, tt and ff (estimate) | 0 ns or better | -0.320 ns at ss, -0.169 ns at tt, -0.108 ns at ff in both modes on the routed database (open); +0.05 ns after the ECO stage's repair with its own extraction | `signoff-3` on `route-6`, 1230f87; `eco-1`, 102a59d |
| Clock insertion at ss | 3.5 ns or less | 4.581 ns `clk_core`, 4.354 ns `clk_smp`, 4.732 ns `hclk` on the routed database, 1,001 nets of the SPEF files unread (open) | `checks-1` on `route-6`, 1230f87 |
| Skew within a domain | 0.6 ns or less | 1.145 ns `clk_core`, 0.631 ns `clk_smp`, 0.880 ns `hclk` at ss; 1.296 ns over the three trees in `shift` (open) | `checks-1` on `route-6`, 1230f87 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.582 ns and 0.268 ns at ss | `checks-1` on `route-6`, 1230f87 |
| Hold cells | under 8% of cell area, by cause | 178 cells, 0.13%: crossing 5, SRAM pin 1, scan 81, port 91, on the routed database | `checks-1` on `route-6`, 1230f87 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,768 to 2,769 flops in the routed database | `checks-1` on `route-6`, 1230f87 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 of 8 chains shift, no unknown control output, on the routed netlist | `checks-1` on `route-6`, 1230f87 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 45.95% with every cell of the routed design | `checks-1` on `route-6`, 1230f87 |
| Routing layers | met1 to met4 for signals | no overflow, no detailed-routing violation on met1 to met4; 33 nets break the antenna rule at SRAM data inputs (open) | `route-6`, `signoff-3`, 1230f87 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 3,213 pins over the slew limit and 431 over capacitance at ss, no buffer on `scan_out` (fail) | `signoff-3`, 1230f87 |
| Static IR drop | 3% per rail | run in `signoff-3`, verdict not read | `signoff-3`, 1230f87 |
| DRC, LVS | clean | LVS 11 of 11 pass; DRC run in `signoff-3`, verdict not read | `signoff-3`, 1230f87 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage, runs `signoff run signoff/acr.toml -D variant=eco` whole and the project's checks (scan shift, four-state reset, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. It takes hours and runs outside CI |
| `make handoff` | GDS, LEF abstract, Liberty per corner, routed netlist, SPEF, both mode SDCs and the south-edge pin order into `build/handoff/`, from the last sign-off run |
| `make clock-report`, `hold-cells`, `scan-shift`, `xprop`, `utilization`, `scan-balance` | The project's own checks, one at a time; each has a `-fault` target that shows it failing on a bad input |
| `make model` | Writes the testbench vectors in `tests/cases/` from the reference model |
| `make mutants` | The project's own mutation run (`scripts/mutants.py`), which covers `acr_delay_model` (see below) |
| `make picture PLACED=...` | The layout picture `runs/layout.png` from a database |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and stops if a tool is missing.

## Open items

- **Routing and antennas.** The fourth pass routes with no overflow and no detailed-routing violation
  (`route-6`). The regions that start one halo inside the band cut the violations after iteration 5 from
  1,152 on `route-5` to 665, and the run converged in 17 iterations. 33 nets still break the antenna
  rule at SRAM data inputs on met4 after the flow's two antenna rounds (`signoff-1`, `signoff-3`). The ECO stage
  has a third antenna round, which was not reached.
- **Whole sign-off run.** `signoff-3`, alone at 12 jobs, ended and wrote `runs/signoff.csv`. Sixteen
  checks passed, among them `lvs`, `gatesim`, `power` and `parasitics`. `size`, `antenna`, `rtl` and
  `slack` are open, and `electrical` failed, because nothing repairs slew and capacitance after routing
  and the scan stitch's `scan_out` gates drive their ports without a buffer. The machine was shut down
  before the later verdicts (`drc`, `routing`, `ir`, `clocks`, `sdc`, `constrained`, `exceptions`,
  `goals`) and the last line were read, so those have no recorded verdict. The two earlier attempts
  did not end (`signoff-1` was killed for memory).
- **Electrical.** 3,213 pins over the slew limit and 431 over their capacitance limit at ss on the
  routed database. The ECO stage's `repair_design` is the fix, and its result has not been routed yet.
  The scan stitch buffers the `scan_out` ports from commit 5fa4095 on, which the next pass will show.
- **Timing.** With its own extraction of the routed database, the ECO stage (`eco-1`) took setup from
  -3.82 ns to -0.996 ns and hold from -0.32 ns to +0.05 ns, and left 88 setup endpoints. The worst is the
  path that every pass has shown before the tree's repair (-6.03 ns on `cts-7`): `haddr` is decoded in
  `acr_regs` at the west end and selects the antenna and register of lane 3's shadow unit at the east
  end inside the address phase, behind a 10 ns input delay. Registering the decoded address and taking
  the read word one `hclk` cycle later, with one wait state on shadow reads, would start that broadcast
  from a register. The change touches the interface (3.1) and the testbench and is not made. The
  readback select also crosses the band and returns in one `clk_core` cycle. It was the worst endpoint
  when `eco-1`'s setup repair began (-2.60 ns), and no longer the worst when it ended. The ECO stage (`make eco`, `flow/eco.tcl`) extracts
  the routed database at the slow and fast corners, repairs slew, capacitance, setup and hold, routes the
  changed nets again and finishes the result as the flow variant `eco`, which `make signoff` signs off.
  Its rerouting in `eco-1` reported 67 non-orthogonal wires (DRT-1010) and was stopped before its first
  iteration, so no repaired database exists yet.
- **Netlist against RTL.** On the netlist after the tree, `signoff --only logic` passes `structure`,
  `equiv` and `crossings`, and `rtl` reports 80 registers different from the RTL, with 507 undecided. The
  bench passes on the same netlist (`gatesim`, 24 of 24). The differing registers named in its points
  file are all `u_solver.weight_store[1][*]`. Synthesis inferred the solver's register arrays as
  memories and merged their ports into two words of 192 bits, so flop names no longer follow the RTL's
  entries, and the check paired flops of different entries. From commit f43cf24 on, synthesis keeps
  register arrays as registers (`--no-implicit-memories`); no full pass has checked it yet
  (`signoff-cts`, `runs/pass-4.rst`).
- **Clock trees.** On the routed database the trees arrive later than the placement estimate gave:
  4.35 to 4.73 ns at ss against 3.5 ns, with skew of 1.145 ns in `clk_core` and 0.880 ns in `hclk`
  against 0.6 ns, and 1.296 ns over the three trees in `shift` (`checks-1`). 1,001 nets of the SPEF
  files were not found by name, so these figures are not final. They are the tap balance's delay
  buffers, whose full hierarchical names got the module path twice. From commit 5492b90 on they are named
  by the tap's local name, which a small two-level test routed and read back with no missing net. The
  next clock tree will show it on this design. After the tree the estimate was 4.12 to
  4.20 ns (`cts-9`). On the latest sink's path of `cts-7` the three tree levels below a tap took 1.59 ns
  of 3.83 ns, the trunk 1.06 ns and the balancing delay cells 0.71 ns. Two trunk trials were slower
  (`runs/pass-2.rst`), and so was a trial with eight tap columns (`cts-8`).
- **Hold cells.** 178 cells, 0.13% of the standard-cell area, each with its cause, on the routed
  database (`checks-1`). The ECO stage adds 335 hold buffers (`eco-1`), which no report has classified yet.
- **Placement.** Placement repair takes 38 to 51 minutes and about 6,200 buffers. The sample flops that
  the legalizer moved into a south channel (`place-8`, `place-9`) stay in the band since the regions
  start one halo inside it (`place-10`).
- **Size.** The first full-size synthesis gives 177,000 cells against the planned 37,000, and sign-off holds
  synthesis to 111,000 logic cells. 3 lanes cannot hold 16 antennas of 512 samples in six 512x32 SRAMs,
  so `N_LANES` stays 4 (`runs/synthesis-first.rst`).
- **Mutants.** The sign-off check's netlist of `acr_delay_model` renders the slice write of `trim_now` as a
  part-select with a negative base, which Verilator evaluates wrongly, so the unmutated testbench fails.
  The module is kept as written under `[[mutants.keep]]`, and `scripts/mutants.py` mutates it instead
  (`runs/mutants-tool.rst`, retried without the entry in `mutants-7` and `mutants-8` with the same result). The check
  leaves three survivors in control, the lost resets of `bank_rd_req` and `readback_req` and a redundant
  `ready_now` term in the read select of `acr_regs`. Each is equivalent at the ports, by the arguments in
  `runs/pass-2.rst`. The project run's two survivors are listed in `runs/mutants-tool.rst`.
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
- `doc/integration.rst`: the integration notes, with the outline, pins, power grid, clocks and hand-off views.
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
