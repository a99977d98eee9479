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

Since then the RTL has one change, made for the worst path of that ECO stage: reads of `DELAY`, `RATE`
and `WEIGHT` take one wait state, so the shadow units take the read from a registered address (commit
55a96b4, specification 9.4 and 12.1). The sixth pass built it through the clock trees (`place-12`,
`cts-11`, `runs/pass-5.rst`), but its detailed routing stalled in an 80 x 90 um square at the west end,
where the register file and the ingress had both been spread to full density in the same bins
(`route-9b`, `runs/closure-1.rst`, `runs/closure-2.rst`).

Commit 77c51ae keeps the register file in the north of the west column and holds a partial blockage over
that column during global placement, which takes the densest west-end bin from 81% to 69.5%
(`runs/closure-2.rst`). Its `make signoff` from a clean checkout (`place-14`, `cts-23`, `route-10`,
`runs/route-10.rst`) gave the first routed database of the current RTL: global routing with no overflow
in 8.5 minutes of routing, and detailed routing with no violation after 21 iterations in 55 minutes,
against `route-9b`'s 880 after 3 h 15 min; the stage took 2 h 08 min with its two antenna rounds, which
left 59 nets over the antenna rule. The routed database reads -3.47 ns setup and -0.07 ns hold with the
ECO stage's extraction, led by the readback select, which crosses the band and returns in one `clk_core`
cycle. The ECO stage repaired setup to -2.138 ns and hold to +0.050 ns and then stopped on an error of
the incremental global routing at a buffer that its repair had inserted (GRT-0029, `eco-2`), so the run
ended there, 3 h 45 min after it started, with no sign-off run. The routed figures in the table below
therefore still come from `route-6` and `signoff-3` where `route-10` gives none.

The closure work before that run changed the flow at the tree and global routing, judged on `place-12`
(`runs/closure-1.rst`, `runs/clock-model.rst`): the tap balance no longer puts delay buffers on the
latest tap and legalizes its buffers every round, the tree's nets are timed with the clock wire model,
and global routing is resistance-aware, which brings it within 0.2 ns of the tree's estimate. The
default mapping script was tried for its 31% fewer cells and rejected for its slower arithmetic
(`map-1`). The cause of the antenna diodes was found (long runs that end at small gates); `route-10`
still needed 12,834 diodes at global routing.

## Targets

The table gives each target against the latest figure, with the run that made it (runs are listed in
`runs/runs.rst`). Every figure of a placed or routed database rests on the SRAMs' typical-only views and
is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Function against the reference model | every run passes | 12 of 12 runs pass on the RTL (17 of 17 bench items), and 16 of 16 reset runs with random synchronizer latency; 24 of 24 on the synthesized and the placed netlist of the RTL, with the bench before `bench-7` | `bench-7`, `jitter-1`, b77a3a8; `signoff --only gatesim` on `place-12`, d01a55b |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI function steps `ci-7`, f655e60 |
| Line and branch coverage | 90% or more | 98.75% of lines, 98.76% of branches | `signoff --only coverage` in `bench-7`, b77a3a8 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20, with `acr_delay_model` kept as written (fault of the check) | `mutants-9`, 0cf032c |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-2`, bafe414 |
| Size | planned 124,000 cells, synthesis within 1.5 times that | 181,706 cells in synthesis (pass) | `place-12`, `signoff --only size` on f838927 |
| Setup, ss, `func` (estimate) | 0 ns or better | -3.47 ns on the routed database of the current RTL with the ECO stage's extraction, the readback select; -2.138 ns after the ECO stage's repair, 18 endpoints, not rerouted (open) | `route-10`, `eco-2`, 77c51ae |
| Setup, ss, `shift` | 0 ns or better | timed in `signoff-3`, whose shift setup figure was not read | `signoff-3`, 1230f87 |
| Hold, ss, tt and ff (estimate) | 0 ns or better | -0.07 ns at ss on the routed database of the current RTL, +0.050 ns after the ECO stage's repair, not rerouted; tt and ff not read on it; -0.320 ns at ss, -0.169 ns at tt, -0.108 ns at ff on `route-6` (open) | `route-10`, `eco-2`, 77c51ae; `signoff-3` on `route-6`, 1230f87 |
| Clock insertion at ss | 3.5 ns or less | 4.009 ns `clk_core`, 3.868 ns `clk_smp`, 3.937 ns `hclk` after the tree and its repair, placement parasitics; latest sinks 4.190, 4.100 and 4.135 ns (late, with the 5% derate) at global routing (open) | `cts-23`, `route-10`, 77c51ae |
| Skew within a domain | 0.6 ns or less | 0.494 ns `clk_core`, 0.167 ns `clk_smp`, 0.239 ns `hclk` at ss, 0.494 ns over the three trees in `shift` after the tree; not yet read on a routed database of the current RTL (1.145, 0.631 and 0.880 ns on `route-6`) | `cts-23`, 77c51ae; `checks-1` on `route-6`, 1230f87 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.284 ns and 0.154 ns at ss after the tree; 0.582 ns and 0.268 ns on the routed database of `route-6` | `cts-23`, 77c51ae; `checks-1` on `route-6`, 1230f87 |
| Hold cells | under 8% of cell area, by cause | 288 cells, 0.19% after the tree's repair: crossing 35, SRAM pin 0, scan 161, port 92, none unclassified; 178 cells, 0.13%, each with its cause, on the routed database of `route-6` | `cts-17`; `checks-1` on `route-6`, 1230f87 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,766 to 2,767 flops after placement; 2,768 to 2,769 in the routed database of `route-6` | `place-12`, d01a55b; `checks-1` on `route-6`, 1230f87 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 of 8 chains shift, no unknown control output, on the routed netlist | `checks-1` on `route-6`, 1230f87 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 45.95% with every cell of the routed design | `checks-1` on `route-6`, 1230f87 |
| Routing layers | met1 to met4 for signals | no overflow, no detailed-routing violation on met1 to met4 after 21 iterations; 59 nets over the antenna rule after two antenna rounds (open) | `route-10`, 77c51ae |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 3,213 pins over the slew limit and 431 over capacitance at ss, no buffer on `scan_out` (fail) | `signoff-3`, 1230f87 |
| Static IR drop | 3% per rail | run in `signoff-3`, verdict not read | `signoff-3`, 1230f87 |
| DRC, LVS | clean | LVS 11 of 11 pass; DRC run in `signoff-3`, verdict not read | `signoff-3`, 1230f87 |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The test command of CI (`scripts/ci_test.sh`): model self-checks, vectors against their generator, `signoff` on lock, design, bench, mutants and coverage, two seeds of `make sync-jitter`, the flow through global placement with scan stitching, `signoff --early` on the placed database, the floorplan check and its fault case, the chain balance and its fault case |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `eco` | Flow stages; each saves its database under `build/flow/`. `eco` repairs the routed database and finishes it as the variant `eco` |
| `make signoff` | Rebuilds from a clean tree to the routed database, runs the ECO stage, runs `signoff run signoff/acr.toml -D variant=eco` whole and the project's checks (scan shift, four-state reset, power cones, clock report, hold cells, utilization, chain balance) on the result, and prints a summary. It takes hours and runs outside CI |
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

- **Routing and antennas.** With the register file in the north of the west column under a partial
  blockage (77c51ae), global routing reaches no overflow in 8.5 minutes of routing and detailed routing
  ends with no violation after 21 iterations in 55 minutes (`route-10`, `runs/route-10.rst`); the west-end
  stack that stalled `route-9b` is gone (`runs/closure-2.rst`). The densest west-end bin still holds
  69.5% after global placement, where the ingress, lane 0's shadow words and delay model and the
  register file meet. Antenna repair is unchanged: 12,834 diodes and 691 jumpers at global routing, two
  antenna rounds of detailed routing (1,216 and 674 diodes, 32 and 22 minutes), and 59 nets over the rule
  after them. Its cause is known (long runs that end at small gates, `runs/closure-1.rst`); buffers at the
  far ends took 64% of the first round's diodes away in `grt-17` but crowded the west end, and were tried
  before the west end was spread.
- **Whole sign-off run.** The `make signoff` of 77c51ae stopped at its ECO stage (`eco-2`, below), so
  the last whole sign-off run is still `signoff-3` on `route-6`. It ended and wrote `runs/signoff.csv`.
  Sixteen checks passed, among them `lvs`, `gatesim`, `power` and `parasitics`. `size`, `antenna`, `rtl`
  and `slack` were open, and `electrical` failed, because nothing repaired slew and capacitance after
  routing and the scan stitch's `scan_out` gates drove their ports without a buffer. The machine was
  shut down before the later verdicts (`drc`, `routing`, `ir`, `clocks`, `sdc`, `constrained`,
  `exceptions`, `goals`) and the last line were read, so those have no recorded verdict.
- **ECO stage.** On `route-10` the stage's repair took setup from -3.47 to -2.138 ns and hold to +0.050
  ns, and then the incremental global routing of the 2,119 changed nets stopped with GRT-0029 on a
  buffer that the repair had inserted (`eco-2`). The buffer was a `sky130_fd_sc_hd__probe_p_8`, whose
  output lies on met5 only: the stage reads the views itself and did not apply the kit's list of cells
  not to use, which names the probe cells. The stage now applies it. Run again (`eco-3`), it routed the changed nets globally and then stopped in detailed routing on 160 non-orthogonal wires (DRT-1010) that its own check did not find, so no repaired routed database exists (`runs/route-10.rst`).
- **Build time.** The run of 77c51ae took 54 minutes to the placed database (39 of them in placement
  repair, against 17 in `place-12`), 12 to the tree, 25 in global routing and 2 h 08 min in detailed
  routing, 3 h 45 min to the failed ECO stage. With the ECO stage and a sign-off run of 1.5 to 2 hours
  after it, the chain would miss the 5 hours of `make signoff`.
- **Electrical.** On the routed database of the current RTL the ECO stage's repair found 468 slew, 3
  fanout and 81 capacitance violations at its own extraction and mended them (`eco-2`), but its result
  was not routed. `signoff-3` on `route-6` had 3,213 pins over the slew limit and 431 over capacitance at
  ss. The scan stitch buffers the `scan_out` ports from commit 5fa4095 on, which no sign-off run has
  shown yet.
- **Timing.** The worst path of the routed database of the current RTL is the readback select: it leaves
  `acr_regs` at the west end, crosses the band through eight repeaters to a lane's shadow words and
  returns through four more within one `clk_core` cycle, -3.47 ns with the ECO stage's extraction and
  -2.138 ns after its repair (`route-10`, `eco-2`, `runs/route-10.rst`). About 3 ns of it is repeated
  wire, so repair cannot close it; the fix is a register in each lane on the returning word or on the
  select, an RTL change after freeze that needs its review row and test. Lane 2's and lane 3's Farrow
  outputs into their weight multiplies follow at -1.6 to -1.2 ns before repair. With global-routing
  parasitics the same database read -1.05 ns (TNS -64.69 ns) and +0.02 ns hold, so global routing's
  estimate lies about 2.4 ns under the extracted figure on the readback path. The path from `haddr`
  into lane 3's shadow word (-6.03 ns on `cts-7`) left the worst paths with the wait state of commit
  55a96b4 (interface 3.1, specification 9.4, design review B7). No repair runs at global routing; its
  trial (`grt-rep-1`) stopped on the same probe cell as the ECO stage.
- **Netlist against RTL.** Synthesis keeps register arrays as registers from commit f43cf24 on, and
  on the placed netlists of `place-11` and `place-12` the `rtl` check now pairs every register: 22,016
  of 22,225 are proved equal to the RTL on `place-12` and none differs by proof. Its random simulation
  of the rest reports 43 differences, all in `b_power` of lane 1's correlator, so the check fails. The
  netlist is right there: in every lane the cone into `b_power` equals the RTL's sum of squares by SAT
  proof and by simulation of all 65,536 operand pairs (`bpower-1`), and the bench passes 24 of 24 runs
  on the netlist (`gatesim`). The fault lies in the check's simulation, whose operands drift apart,
  probably because the RTL reader makes the operand arrays memory words. The item stands as a `tool:`
  row in `signoff/pending`, and the project's own `make power-cone` (`scripts/power_cone.tcl`) proves
  each lane's cone on the final netlist in its place; on `place-12` it passes all four lanes and fails
  on a netlist with two power bits swapped. `structure`, `equiv` and `crossings` pass. On `route-6`, synthesized before that commit, 80 registers of the solver's weight store were
  paired across entries and reported different (`signoff-3`).
- **Clock trees.** The flow's tree with its repair arrives at 4.009 ns (`clk_core`), 3.868 ns
  (`clk_smp`) and 3.937 ns (`hclk`) at ss with placement parasitics, against 3.5 ns, with skew, the
  spread in `shift` and the crossings within their limits (`cts-23`); the trial `cts-22` on `place-12`
  read 3.866, 3.775 and 3.802 ns before repair. The tap balance no longer puts delay buffers on the
  latest tap and legalizes its buffers every round, which gained 0.33 to 0.40 ns on `cts-11`
  (`runs/closure-1.rst`). Global routing puts the latest sinks 0.11 to 0.19 ns after the tree's
  estimate since it is resistance-aware (`grt-ra-21`, `runs/clock-model.rst`). Three attempts at the
  tree's structure missed 3.5 ns (end columns fed along the trunk, eight tap columns, three static tree
  levels). The limit is set by the two levels of `buf_16` that the tree builder puts below each tap,
  1.17 to 1.23 ns against 0.80 ns in the budget of specification 12.4, and the item stays open.
- **Hold cells.** 178 cells, 0.13% of the standard-cell area, each with its cause, on the routed
  database (`checks-1`), and 282 cells, 0.19%, each with its cause, after the tree of `cts-11`. After
  the tree of `cts-10` the report failed, because 25 of 289 cells mended same-clock hold from lane 1's
  correlator holding registers to `u_accumulator/hold_word` and had no cause of the four, so the count
  moves with placement. The ECO stage adds 335 hold buffers (`eco-1`), which no report has classified yet.
- **Placement.** Placement took 54 minutes at 12 threads in `place-14`, 39 of them in `repair_design`
  with most of its CPU time spent in the system, against 24 to 28 minutes in `place-11` and `place-12`.
  The same repair at 3 threads gave the identical database, but it ran at the lowest priority beside
  detailed routing, so the effect of the thread count is not measured. The sample flops stay in the band
  since the regions start one halo inside it.
- **Mapping.** The default ABC script gives 31% fewer cells (124,724 against 181,706) and 3.5% less area,
  but slower arithmetic: -0.47 ns after the tree and -4.08 ns with global-routing parasitics, against
  -0.08 and -2.97 ns, and its global routing kept 146 overflow at the west end (`map-1`). The flow keeps
  the area script.
- **Size (closed).** The plan's first estimate of about 37,000 cells was corrected to the first full-size
  synthesis at four lanes with fast adders, about 124,000 cells (`runs/synthesis-first.rst`, specification
  12.1 derives it unit by unit). Four lanes are the fewest that hold 16 antennas of 512 samples in the nine
  SRAMs, since 3 lanes give six 512x32 delay SRAMs of 1,024 samples each. Sign-off allows 1.5 times the
  planned size, and `signoff --only size` passes on `place-12`'s netlist (181,706 cells).
- **Mutants.** The sign-off check's netlist of `acr_delay_model` renders the slice write of `trim_now` as a
  part-select with a negative base, which Verilator evaluates wrongly, so the unmutated testbench fails.
  The module is kept as written under `[[mutants.keep]]`, and `scripts/mutants.py` mutates it instead
  (`runs/mutants-tool.rst`, retried without the entry in `mutants-7`, `mutants-8` and `mutants-10` with the same result). The check
  leaves two survivors in control, the lost resets of `bank_rd_req` and `readback_req` (`mutants-9`).
  Each is equivalent at the ports, by the arguments in `runs/pass-2.rst`. The project run's two survivors are listed in `runs/mutants-tool.rst`.
- **Verification gaps.** The bench gives every synchronizer a fixed delay. `make sync-jitter` runs
  `reset_h` and `reset_core` with synchronizer models that may take a change one destination cycle late,
  and all 16 runs of eight seeds pass (`jitter-1`); CI runs two seeds. No simulation shows
  metastability, so a reset pin that falls inside the setup window of a register that the other domain
  samples is judged by argument alone (design review, row 14). With a signal filling the band the delay
  trim settles about 0.04 sample off zero, from the cubic interpolator's bias near the band edge.
- **Reset in `test_mode` (not simulated).** An `hresetn` pulse with no `clk_core` edge inside it may let
  the toggle that the reset leaves reach the core after the bus reset indication has ended, which would
  make a spurious readback. Outside `shift`, `test_mode` is not a specified mode.
- **Hand-off views.** `make handoff` and its three checks have run only on the clock-tree database of
  `cts-11`, with placement parasitics and a GDS streamed from that database (`handoff-1`,
  `runs/handoff-1.rst`). Views of a routed database, read with the sign-off run's SPEF files, have not
  been written or checked.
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
