# Chard-ACR array combining receiver

Chard-ACR combines the sample streams of 16 antennas of a deep-space ground station into one. Each antenna
is delayed by a 512-sample buffer and a cubic Farrow interpolator, weighted and summed, and correlated
against the requantized sum. A weight solver turns the correlations into new weights and delay trims once
per integration, and a second-order carrier loop derotates the sum. The block is one flat level, `acr`, in
sky130hd at 75 MHz, with four lanes and nine SRAMs. `acr` is the only level, so no flat timing across a
hierarchy is needed.

![Layout](runs/layout.png)

The design is not signed off. The third full pass (`runs/pass-3.rst`) builds revision C, whose shadow
read words are registered in their units (commit e080930), from a clean checkout of commit 4a39e81 on the
core of 4,264.2 x 2,162.4 um that 46% utilization gives (specification 12.1). After the clock trees and
their repair, setup reads -0.03 ns and hold +0.02 ns with placement parasitics, with 283 hold cells.
Global routing converged with no overflow. Every standard cell of the routed design then covers
1.770 mm2, which with the macros reads 45.95% on the core, so the outline stands, and RTL freeze is
declared at commit e080930 (specification 12.1). With global routing parasitics setup reads -2.80 ns.
Detailed routing of that pass stalled at 1,126 violations after nine iterations (`route-4b`), so there is
no routed database, GDS or whole sign-off run yet. The stall came from two placement regions that
overlapped, which stacked the carrier loop on the combiner. The regions are corrected in the flow of
commit 1230f87, and their placement passes every floorplan rule (`runs/pass-4.rst`).

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 12 of 12 runs pass | CI function steps `ci-7`, f655e60 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI function steps `ci-7`, f655e60 |
| Line and branch coverage | 90% or more | 98.64% of lines, 98.64% of branches | CI dry run `ci-6`, d7a0613; passes again in `ci-7`, f655e60 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20, with `acr_delay_model` kept as written (fault of the check) | CI dry run `ci-6`, d7a0613; the same in `ci-7`, f655e60 |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | about 37,000 cells; sign-off holds synthesis to 111,000 logic cells | 180,327 cells in synthesis, 174,150 of them logic cells (open) | `place-8`, `signoff --only size`, 4a39e81 |
| Setup, ss, `func` (estimate) | 0 ns or better | -0.03 ns after the tree's repair with placement parasitics, -2.80 ns with global routing parasitics (open); -0.37 ns after the tree on the committed flow | `cts-6`, `route-4`, 4a39e81; `cts-9`, 1230f87 |
| Setup, ss, `shift` | 0 ns or better | not run on the tree | |
| Hold, ss, tt and ff (estimate) | 0 ns or better | +0.02 ns after the tree's repair, -0.05 ns with global routing parasitics, both corners of the flow (open); -0.04 ns after the tree on the committed flow | `cts-6`, `route-4`, 4a39e81; `cts-9`, 1230f87 |
| Clock insertion at ss | 3.5 ns or less | 4.136 ns `clk_core`, 4.124 ns `clk_smp`, 4.199 ns `hclk` (open) | `cts-9`, 1230f87 |
| Skew within a domain | 0.6 ns or less | 0.587 ns `clk_core`, 0.329 ns `clk_smp`, 0.502 ns `hclk` at ss; 0.649 ns over the three trees in `shift` (open) | `cts-9`, 1230f87 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.427 ns and 0.414 ns at ss | `cts-9`, 1230f87 |
| Hold cells | under 8% of cell area, by cause | 178 cells, 0.13%: crossing 5, SRAM pin 1, scan 81, port 91; after the tree, not yet on a routed design | `cts-9`, 1230f87 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,768 to 2,769 flops | `place-8`, 4a39e81 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 of 8 chains and no unknown output on the netlist after the tree; not run on a routed netlist | `sim-6`, 4a39e81 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 45.95% with every cell of the routed design | `route-4`, 4a39e81 |
| Routing layers | met1 to met4 for signals | global routing on met1 to met4 with no overflow; detailed routing 1,126 violations after iteration 9 (open) | `route-4`, `route-4b`, 4a39e81 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage, runs `signoff run signoff/acr.toml -D variant=eco` whole and the project's checks (scan shift, four-state reset, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. It takes hours and runs outside CI |
| `make handoff` | GDS, LEF abstract, Liberty per corner, routed netlist, SPEF and both mode SDCs into `build/handoff/`, from the last sign-off run |
| `make clock-report`, `hold-cells`, `scan-shift`, `xprop`, `utilization`, `scan-balance` | The project's own checks, one at a time; each has a `-fault` target that shows it failing on a bad input |
| `make model` | Writes the testbench vectors in `tests/cases/` from the reference model |
| `make mutants` | The project's own mutation run (`scripts/mutants.py`), which covers `acr_delay_model` (see below) |
| `make picture PLACED=...` | The layout picture `runs/layout.png` from a database |

Tools that the project needs: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.
`.ci/run` installs the Debian and Python packages that the scripts use and stops if a tool is missing.

## Open items

- **Routing, GDS and the whole sign-off run.** Detailed routing of the third pass fell to 1,133
  violations in eight iterations and to 1,126 in the ninth, at about 14 minutes an iteration
  (`route-4`, `route-4b`). Most of them lay where `u_combine` and `u_carrier_loop` meet. The global
  placer keeps a region to the bounding box of its boxes, so the shared units' three channel columns
  became one box over the centre, and the carrier loop was stacked on the combiner. With one rectangle
  a region and the carrier loop east of the centre, the densest tile after global placement fell from
  0.68 to 0.58 and the highest pin density from 0.89 to 0.69 pins per um2 (`place-9-gp`), and global
  routing's last overflow moved to the SRAM pin rows (`route-5`). Its detailed routing had 1,152
  violations after iteration 5 against `route-4`'s 1,840, and ended with the session in iteration 6.
  The GDS, the routed netlist, the hand-off views and a whole sign-off run wait for a routed database of
  the fourth pass.
- **Timing.** After the tree (`cts-6`) setup reads -0.03 ns with placement parasitics, and -2.80 ns with
  global routing parasitics (`route-4`), where the path was not identified. Before the tree's repair the
  worst path ran from `haddr` through the address decode of `acr_regs` (`read_take`, `read_antenna`,
  `read_select`) to lane 3's registered shadow word at the east end, at -6.38 ns, and -6.03 ns on the
  corrected regions (`cts-7`, which ends at -0.28 ns after repair). Revision C registers the
  read word in the units but decodes the address combinationally, so that path crosses the band inside
  the address phase behind a 10 ns input delay. Registering the address in `acr_regs` and taking a unit's
  read word one `hclk` cycle later, with one wait state, would start the broadcast from a register; that
  change is not made. The ECO stage (`make eco`, `flow/eco.tcl`) extracts the routed database at the
  slow and fast corners, repairs slew, capacitance, setup and hold, routes the changed nets again and
  finishes the result as the flow variant `eco`, which `make signoff` signs off.
- **Netlist against RTL.** On the netlist after the tree, `signoff --only logic` passes `structure`,
  `equiv` and `crossings`, and `rtl` reports 80 registers different from the RTL, with 507 undecided. The
  bench passes on the same netlist (`gatesim`, 24 of 24). The differing registers named in its points
  file are all `u_solver.weight_store[1][*]`. Synthesis inferred the solver's register arrays as
  memories and merged their ports into two words of 192 bits, so flop names no longer follow the RTL's
  entries, and the check paired flops of different entries. From commit f43cf24 on, synthesis keeps
  register arrays as registers (`--no-implicit-memories`); no full pass has checked it yet
  (`signoff-cts`, `runs/pass-4.rst`).
- **Clock trees.** Every clock misses the 3.5 ns insertion limit at ss, by 0.58 to 0.75 ns, and the three
  trees together spread by 0.638 ns in `shift` (`cts-6`). On the corrected regions insertion is 4.03 to
  4.08 ns and the spread 0.511 ns, within its limit (`cts-7`). On the latest sink's path the three tree
  levels below a tap take 1.59 ns of 3.83 ns, the trunk 1.06 ns and the balancing delay cells 0.71 ns.
  Two trunk trials were slower (`runs/pass-2.rst`), and so was a trial with eight tap columns, which
  hangs 32 taps on the trunk's last repeater (`cts-8`, 4.46 to 4.61 ns). Taps fed along the trunk are
  the next change to try.
- **Hold cells.** On the third pass 12 hold cells mended same-clock hold between lane 1's correlator and
  the accumulator's holding word, from the skew between their taps, and fit none of the four causes
  (`cts-6`), and 16 did on `place-9` (`cts-7`). On the committed flow every hold cell has a cause and the
  report passes (`cts-9`), so the figure moves with small changes of placement and waits for a routed
  pass.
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
- `doc/design_review.rst`: the design review table.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: every open sign-off item with its figure.
