# Yreka-ADF

Yreka-ADF is the action data fetch and alignment unit of one match-action stage of a 6.4 Tb/s
switch. Every core cycle it takes up to four table results from the match unit, turns each
pointer into bank rows, reads one, two or four 128-bit rows from eight SRAM banks, aligns
sub-row entries, and steers the bytes into a 512-bit operand bus with byte valids for the ALU
array. The 1,280-bit header vector passes beside it through two flop stages. It runs at
1.1 GHz on ASAP7 as eight hardened bank partitions (`adf_bank`, four 256x128 SRAMs each) and a
top (`yreka_adf`). Tables are written over AXI4-Lite on a 550 MHz clock, in idle slots, so
lookups never stall.

![Placed top level: eight banks around the spine, spine cells shown by placement density](runs/yreka_adf_place.png)

The design is **not signed off**. Both levels are synthesized, placed, clock-tree built and
globally routed at 909 ps, with scan chains stitched and gated. Detailed routing has run at
both levels but no routed database has been kept yet (see below), so there is no GDS and no
full sign-off run. Figures below are from commit ca32b3b (RTL and bank flow) and cf4d820 (top
route stage) unless a row says otherwise.

## Targets and results

Each figure names the run and commit that made it. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | synthesized, placed, clock-tree built and globally routed at 909 ps | `make groute-LEVEL` |
| Placed setup at SS | within about 5% of the period | bank +66.3 ps, top +60.3 ps, TNS 0 | `make place-LEVEL`, ca32b3b |
| Setup and hold after the tree | met, 10 ps hold margin | bank SS setup +49.0, FF hold +10.0 ps, skew 43.9 ps at FF; top +39.8 and +10.0 ps, skew 32.4 ps at FF (on the bank's clock-stage views) | `make clock-LEVEL`, ca32b3b |
| Setup and hold at global route | met | bank after two repair rounds: SS setup -55.8 ps, FF hold -29.9 ps; top: SS setup +20.6 ps, FF hold -1.6 ps; no overflow at either level | `make groute-LEVEL`, `runs/bank-route-density.rst`, `runs/top-merge-chain.rst` |
| Detailed routing | no marker | bank: three passes in 2 h 48 min on 8 threads, 21,191 then 7,207 then 6,473 markers, a third of them in the configuration rows; the database was lost to a fault in the stage script, since fixed. Top: first pass 68 min on 6 threads, 14,331 markers | `make route-LEVEL`, `runs/bank-route-density.rst`, `runs/top-merge-chain.rst` |
| Port registers against their mean arrival | within 30 ps | top trial: -15.1 to +20.0 ps at SS, -10.7 to +17.3 ps at FF (e669a7e); not measured on this tree | `runs/top-clock-tree.rst` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run --only bench`, ca32b3b |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | bench run `workload`, ca32b3b |
| Coverage | 90% of lines and branches | pass at both levels | `make ci`, clean clone of 18580b2 |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | `make ci`, clean clone of 18580b2 |
| Gate-level runs | every run on both netlists | synthesized netlists of both levels: all 12 runs pass from three random starts and all ones (the top's run read the bank's clock-stage views); final netlists not built, so that item fails | `signoff run --only gatesim`, 18580b2 |
| Scan | every flop on a chain of at most 1,000, one clock a chain | bank 4 chains of 818 (ca32b3b); chain check in CI; shift simulation on final netlists not run | `make scan-chains-LEVEL`, `scripts/scan_shift.py` |
| Reset | no control output unknown after reset | passes on the RTL, from all-X | `scripts/reset_xcheck.sh`; in CI |
| SLVT share | at most 32% of cells | bank 4.2% after the tree, 3.7% after global-route repair; top 4.9% after the tree | stage reports, ca32b3b |
| Bank utilization | 53% | 53.2% of the core less SRAMs and halos at placement; 58.3% after the tree, 62.9% after global-route repair | `make utilization-adf_bank`, stage reports, ca32b3b |
| Channels | at most 12 um | top 5.18 um; bank side channels 11.0 um | `scripts/check_floorplan.tcl`, `make utilization-adf_bank` |
| Static IR drop | 0.7% in a bank, 1.8% top | not yet analysed (no final layout) | |
| Estimates against extraction | 5% capacitance, 10% delay | not yet measured (no extraction) | |
| Stage-to-stage slack | no endpoint worse by over 15 ps | bank: 27 endpoints miss (1 place to clock, 26 clock to global route, worst -55.8 ps after +296.7); top: 10 (5 and 5) | `make stage-slack-LEVEL` (views through global route), listed in `signoff/pending` |
| Sign-off | SIGNOFF PASS at both levels | not run (no final layout) | |

Cell counts (ca32b3b): a placed bank has 17,527 cells (3,272 scan flops, 176 clock gates) plus
2,235 taps and four SRAMs, 20,159 after its tree (1,937 hold buffers) and 23,226 after repair at
global route; the placed top has 29,538 cells and 33,444 after its tree.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
self-checking testbench, with coverage and mutants in CI; the full RTL at both levels; the
constraints of both modes; the flow through global routing at both levels, with scan chains
stitched by location, regrouped by clock net and gated by `scan_en`, the buffers behind clock
gates reduced to BUFx4, and the merge built as a chain of column ORs so that the top's spine
routes without overflow; the project's reset, scan chain and scan shift checks, in CI.

Open:
- Detailed routing. In the bank, three router passes (2 h 48 min) leave 6,473 markers, a third
  of them in the configuration rows of the middle column, which are also the densest bins
  after the tree; repair at global route also adds about 3,000 cells, mostly hold buffers. The
  top's first pass leaves 14,331 markers. No routed database is kept yet: the bank's was lost
  to a fault in the route stage's script (fixed: the stage now writes its database straight
  after the router), and the top's runs were stopped. Until both levels route, there is no GDS,
  extraction, IR drop, correlation figure, flat timing, final-netlist gate-level or scan run,
  or sign-off run.
- Timing at global route misses in the bank (SS setup -55.8 ps on `row_format` paths behind
  chains of hold buffers, FF hold -29.9 ps). The ECO stage is written but kept out of the chain
  to GDS while routing leaves markers, since its router pass reroutes every marked region.
- The top's back end reads views of the bank's clock stage, not of the routed bank, so its
  tree must be checked again against the final views.
- Stage-to-stage slack misses at both levels (`signoff/pending`).
- RTL freeze is not declared: no sign-off run has yet shown whether the RTL must change. The
  outline at 53% bank utilization is in the specification (Sizes and budgets, Outline at 53%
  utilization).
- The AXI slave also uses the raw `cfg_rst_n` on its READY/VALID flops to meet the
  interface's reset edge. Bank instances are `g_bank[b].u_bank` (a generate loop), not
  `u_bank0` to `u_bank7`.
- Three mutants survive the bench, and its known weaknesses are listed in the specification's
  verification section.
- The clock stage's slack-by-corner report repeats the shared one in
  `flow/stages/slack_report.tcl`; it moves there when the clock stage next has to rerun.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of both levels, the bank through global placement with its chains, early sign-off of both levels, the floorplan target check, the reset check and the bank's scan chain check and shift simulation. |
| `make place` | Synthesis, floorplan, power grid and placement of the bank, its abstract, then the top. |
| `make clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `finish-LEVEL` | Clock tree, global route with repair, detailed route with extraction, and fill with GDS. |
| `make eco-LEVEL` | Repair on the extracted routed database and a detailed route of the changed nets; kept out of the chain to GDS while routing leaves markers. |
| `make -k signoff` | Both levels to GDS, `signoff run` on the bank and then on the top, and the project's physical checks (`phys-checks`); `-k` goes on past a failing check so that every failure is listed. |
| `make reset-xcheck`, `scan-chains-LEVEL`, `scan-shift-LEVEL`, `slvt-LEVEL`, `utilization-LEVEL`, `correlation-LEVEL`, `stage-slack-LEVEL`, `flat-timing` | The project's own checks (`scripts/README.rst`). |
| `make synth-LEVEL`, `floorplan-LEVEL`, `power-LEVEL`, `place-LEVEL` | One stage of one level (`adf_bank` or `yreka_adf`). |
| `signoff run signoff/yreka_adf.toml --only design,bench` | The testbench on the RTL. |

Results go to `build/LEVEL/`, one database a stage. A stage reruns only when the content of
its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/` | Reference model and the SRAM simulation model |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow library, synthesis, stage scripts and per-level scripts |
| `signoff/` | Sign-off configurations, limits and the pending list |
| `scripts/`, `tests/` | Project checks and their test inputs |
| `runs/` | Run table, run records and layout pictures |
