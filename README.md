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
ended there, 3 h 45 min after it started, with no sign-off run.

The next round (`runs/closure-3.rst`) registers the core readback word in each lane and in the solver
and takes it one `clk_core` cycle later (commits ece93d8 and c61ad79, design review B8, specification
9.4); the bench passes 17 of 17 items, and 10 of 17 fail when the word is taken one cycle early
(`readback-1`). The `make signoff` of c61ad79 reached its routed database in 3 h 16 min (`place-15`,
`cts-24`, `route-11`) and was stopped before the ECO stage, whose detailed routing still stops
(DRT-1231, below). Its base database was signed off as it stood (`signoff-4`): function on the routed
netlist, size, LVS, IR, SDC and hold at ss and tt pass, and setup (-1.505 ns), slew and capacitance
(no repair after the tree), antennas (57 nets), clock slew at tt and the `rtl` tool row stay open.
Repair at global routing took setup there from -1.01 to -0.44 ns in 260 s (`grt-rep-2`), so commit
cb59399 runs it in the flow; its routed database (`route-12`) was not finished when these records
were written. The figures in the table below come from `route-11` and `signoff-4` unless a row names
another run.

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
| Function against the reference model | every run passes | 17 of 17 bench items on the RTL of c61ad79, and 24 of 24 on the routed netlist of `route-11`; 16 of 16 reset runs with random synchronizer latency (`jitter-1`, b77a3a8) | `readback-1`, `signoff-4`, c61ad79 |
| Throughput | at most 4.0 core cycles per combined sample | 4.0 | CI function steps `ci-7`, f655e60 |
| Line and branch coverage | 90% or more | 98.75% of lines, 98.76% of branches | `signoff --only coverage` in `bench-7`, b77a3a8 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20, with `acr_delay_model` kept as written (fault of the check) | `mutants-9`, 0cf032c |
| Project mutation run | 85% over all, 70% in control | 12 of 12, 12 of 14 | `mutants-11`, c61ad79 |
| Size | planned 124,000 cells, synthesis within 1.5 times that | passes on the netlist of c61ad79; 181,706 cells in synthesis on `place-12` | `signoff-4`, c61ad79; `place-12`, f838927 |
| Setup, ss, `func` (estimate) | 0 ns or better | -1.505 ns on the routed database of `route-11` with no repair after the tree, 264 endpoints, TNS -119 ns; output `hrdata[0]` -1.151 ns; with the repair at global routing -0.44 ns (one `clk_smp` scan-data input) at global routing, not yet routed (open) | `signoff-4`, c61ad79; `route-12`, cb59399 |
| Setup, ss, `shift` | 0 ns or better | among the 41 of 45 slack items that pass on `route-11`; the four misses are func setup, func output setup and ff hold in both modes | `signoff-4`, c61ad79 |
| Hold, ss, tt and ff (estimate) | 0 ns or better | met at ss and tt in both modes; -0.0024 ns at ff at one scan input in both modes (open) | `signoff-4`, c61ad79 |
| Clock insertion at ss | 3.5 ns or less | latest sinks 4.156 ns `clk_core`, 4.099 ns `clk_smp`, 4.121 ns `hclk` (late, with the 5% derate; midpoints 3.958, 3.903, 3.924 ns) at global routing; tap balance target 3.781 ns after the tree; four attempts at the tree missed 3.5 ns (open) | `route-11`, `cts-24`, `cts-25` to `cts-27`, c61ad79 |
| Skew within a domain | 0.6 ns or less | 0.494 ns `clk_core`, 0.167 ns `clk_smp`, 0.239 ns `hclk` at ss, 0.494 ns over the three trees in `shift` after the tree; not yet read on a routed database of the current RTL (1.145, 0.631 and 0.880 ns on `route-6`) | `cts-23`, 77c51ae; `checks-1` on `route-6`, 1230f87 |
| `clk_smp` and `clk_core` at crossings | within 0.6 ns | 0.284 ns and 0.154 ns at ss after the tree; 0.582 ns and 0.268 ns on the routed database of `route-6` | `cts-23`, 77c51ae; `checks-1` on `route-6`, 1230f87 |
| Hold cells | under 8% of cell area, by cause | 288 cells, 0.19% after the tree's repair: crossing 35, SRAM pin 0, scan 161, port 92, none unclassified; 178 cells, 0.13%, each with its cause, on the routed database of `route-6` | `cts-17`; `checks-1` on `route-6`, 1230f87 |
| Scan chains | eight, lengths within 10% | 8 chains of 2,766 to 2,767 flops after placement; 2,768 to 2,769 in the routed database of `route-6` | `place-12`, d01a55b; `checks-1` on `route-6`, 1230f87 |
| Scan shift, four-state reset | every chain, no unknown control output | 8 of 8 chains shift, no unknown control output, on the routed netlist | `checks-1` on `route-6`, 1230f87 |
| Outline and utilization | about 2:1, 46% within one point | core 4,264.2 x 2,162.4 um (aspect 1.97), 45.95% with every cell of the routed design | `checks-1` on `route-6`, 1230f87 |
| Routing layers | met1 to met4 for signals | no overflow at global routing, no detailed-routing violation after the main routing and two antenna rounds; 57 nets over the antenna rule (open) | `route-11`, `signoff-4`, c61ad79 |
| Slew, capacitance, port buffers | Liberty's and the SDC's limits | 4,380 pins over the slew limit and 481 over capacitance at ss with no repair after the tree; clock slew at tt 178 ps against 150 ps (open) | `signoff-4`, c61ad79 |
| Static IR drop | 3% per rail | passes (2 of 2) | `signoff-4`, c61ad79 |
| DRC, LVS | clean | LVS 11 of 11 pass; DRC gave no verdict, the run was killed for memory | `signoff-4`, c61ad79 |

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
  register file meet. Antenna repair is unchanged: 13,871 diodes and 713 jumpers at global routing, two
  antenna rounds of detailed routing (1,230 and 780 diodes), and 57 nets over the rule after them, most at
  SRAM data inputs on met4 (`route-11`, `signoff-4`). Its cause is known (long runs that end at small gates, `runs/closure-1.rst`); buffers at the
  far ends took 64% of the first round's diodes away in `grt-17` but crowded the west end, and were tried
  before the west end was spread.
- **Whole sign-off run.** No `make signoff` has reached its summary. `signoff-4` ran the sign-off
  command whole on the base database of `route-11` (no ECO stage, none of the project's own checks),
  from the pass's clone, so `lock` compared nothing there. The kernel killed it for memory after about
  an hour, with a detailed routing run beside it, so `drc`, `routing`, `goals`, `levels` and `record`
  gave no verdict (`runs/closure-3.rst`, section 6).
- **ECO stage.** The stage's extraction now runs in a process of its own (commit d93b060): in the
  repair's process it had reordered every wire, and the detailed router then stopped on 160 of them
  (DRT-1010, `eco-3`); DRT-1010 is gone (`eco-4`, `eco-5`). Detailed routing of the 2,119 changed nets
  of `route-10` now stops on a flop pin with no access point (DRT-1231), whether it runs in the repair's
  process (`eco-4`), in its own with the views (`eco-5`) or with the database alone (`eco-6`); with
  `-no_pin_access` it stops on an assertion (`eco-7`). The flop is unchanged by the repair and keeps its
  access points in the database; the cause is not found. Until it is, the repair runs at global
  routing (commit cb59399), and no repaired routed database exists.
- **Build time.** The `make signoff` of c61ad79 took 40 minutes to the placed database (29 of them in
  placement repair), 8 to the tree, 20 in global routing and 2 h 07 min in detailed routing, 3 h 16 min
  to the routed database, with trial runs beside it (`route-11`). Detailed routing is the main routing
  (71 minutes) and two antenna rounds (about 55 minutes). With the repair at global routing (about 5
  minutes), an ECO stage and a sign-off run of about an hour after it, the chain would miss the 5 hours
  of `make signoff`.
- **Electrical.** On `route-11`, with no repair after the tree, 4,380 pins are over the slew limit and
  481 over capacitance at ss (`signoff-4`); the repair at global routing of cb59399 has not reached a
  sign-off run. The clock pins' slew at tt is 178 ps against 150 ps on 2,027 of 22,322 pins, a cause
  not yet examined.
- **Timing.** The readback select (-3.47 ns on `route-10`) is gone with the readback register. On
  `route-11` setup at ss in `func` is -1.505 ns (lane 0's weight multiply, 264 endpoints) and the output
  `hrdata[0]` from the solver's shadow word -1.151 ns, with no repair after the tree; hold passes at ss
  and tt and misses by 2.4 ps at ff at one scan input (`signoff-4`). At global routing the repair
  leaves -0.44 ns on one scan-data input of the ingress in the `clk_smp` group (`grt-rep-2`,
  `route-12`).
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
- **Clock trees.** The latest sinks at global routing are 4.156 ns (`clk_core`), 4.099 ns (`clk_smp`)
  and 4.121 ns (`hclk`) late at ss on `route-11`, against 3.5 ns; skew, the spread in `shift` and the
  crossings were within their limits after the tree of `cts-23`. Four attempts missed 3.5 ns: end
  columns fed along the trunk, eight tap columns, three static tree levels (`runs/closure-1.rst`) and
  clock buffers below the taps (`cts-25` to `cts-27`, `runs/closure-3.rst`), of which `clkbuf_16`
  levels gained 0.06 ns. The limit is set by the two levels below each tap, 1.17 to 1.23 ns against
  0.80 ns in the budget of specification 12.4, and the item stays open.
- **Hold cells.** 188 cells, 0.14% of the standard-cell area, on the routed database of `route-11`
  with `signoff-4`'s parasitics: crossing 14, SRAM pin 0, scan 76, port 97, and one unclassified, a
  same-clock path from lane 1's correlator `held_power` to `u_accumulator/hold_word`, so the report
  fails (`checks-2`); the same path had 25 cells after the tree of `cts-10`. The clock report on the same
  database reads insertion 4.002, 3.905 and 3.965 ns at ss, skew 0.567 ns and the `clk_smp` to
  `clk_core` crossing 0.280 ns, and then stops with STA-2204 at the other crossing, a fault of the
  report that is not yet found.
- **Placement.** Placement repair took 29 minutes at 12 threads in `place-15` (39 in `place-14`). Its
  main thread runs alone and the 12 worker threads each took about 2 minutes 20 seconds, so the repair
  is serial work and its threads add system time; a run at fewer threads beside nothing else has not
  been made. The sample flops stay in the band since the regions start one halo inside it.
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
