# Yreka-ADF

Yreka-ADF is the action data fetch and alignment unit of one match-action stage of a 6.4 Tb/s
switch. Every core cycle it takes up to four table results from the match unit, turns each
pointer into bank rows, reads one, two or four 128-bit rows from eight SRAM banks, aligns
sub-row entries, and steers the bytes into a 512-bit operand bus with byte valids for the ALU
array. The 1,280-bit header vector passes beside it through two flop stages. It runs at
1.1 GHz on ASAP7 as eight hardened bank partitions (`adf_bank`, four 256x128 SRAMs each) and a
top (`yreka_adf`). Tables are written over AXI4-Lite on a 550 MHz clock, in idle slots, so
lookups never stall.

![Routed top level: eight banks around the spine, the spine shown by placement density](runs/yreka_adf_final.png)

The design is **not signed off**. Both levels now go from RTL to GDS: the bank is routed
(two router passes, 5,829 markers left) and has had a whole `signoff run` (SIGNOFF FAIL, every
failure listed in `signoff/pending`); the top is routed on the bank's clock-stage views (one
router pass, 14,331 markers left) and its whole `signoff run` (started at 102c184) was still
running when these figures were written: its function and logic checks, grid, placement,
power, parasitics, corners and crossings pass, and slack, electrical, macros and lvs fail
(`signoff/pending`); routing, ir, drc, clocks, sdc and the verdict were not in yet. The bank's global route, route and finish ran on the flow of commit
0aea5c4 (unchanged through 3f8fb5d), and its sign-off run and the top's finish at 3f8fb5d. The
top's global route is from cf4d820 and its detailed route from ade57c3; both were kept across a
later change that only moved its route settings between files (their stamps were renewed, see
`runs/README.rst`).

## Targets and results

Each figure names the run and commit that made it. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | bank: all 36 slack items of `signoff run` pass at SS, TT and FF in both modes (extracted, 3f8fb5d); top, with the routed bank's views: setup -23.5 ps at SS on 2 endpoints (bank 0's `xb_data[187]` into the merge), hold -17.6 ps at FF on 58 endpoints (configuration bridge) (102c184) | `signoff run` |
| Placed setup at SS | within about 5% of the period | bank +66.3 ps, top +60.3 ps, TNS 0 | `make place-LEVEL`, ca32b3b |
| Setup and hold after the tree | met, 10 ps hold margin | bank SS setup +49.0, FF hold +10.0 ps, skew 43.9 ps at FF; top +39.8 and +10.0 ps, skew 32.4 ps at FF | `make clock-LEVEL`, ca32b3b |
| Setup and hold at global route | met | bank with its SRAM-crossing clock nets split: SS setup +21.3 ps, SS hold +29.3, FF hold +5.9 ps, TNS 0 (before the split -55.8 and -29.9 ps); top SS setup +20.6, FF hold -1.6 ps; no overflow | `make groute-LEVEL`, 0aea5c4 and cf4d820; `runs/bank-clock-skew-at-global-route.rst` |
| Extracted setup and hold | met | bank SS setup +20.9, SS hold +29.7, FF setup +108.1, FF hold -3.5 ps (one endpoint); top on the bank's clock-stage views SS setup -36.0 ps (6 endpoints), FF hold -17.6 ps (58 endpoints, TNS -531.7); flat with the routed bank: setup +12.96 ps at SS, hold -17.96 ps at FF (TNS -732.5) | route stage reports; `make flat-timing` |
| Detailed routing | no marker | bank: two passes, 91.7 min on 8 threads, 18,487 then 5,829 markers, a third of them in the configuration rows; top: one pass, 72 min on 7 threads, 14,331 markers, most in the west end of the spine | `make route-LEVEL`, `runs/bank-route-density.rst` |
| DRC and LVS | clean | bank: drc 374 violations in 10 of 13 rule groups on the windows the deck ran (M4, M5, M6 spacing, V3 to V5), lvs 303 shorts (VDD to VSS among them), all at router markers (3f8fb5d); top: lvs stops because the top's GDS draws adf_bank differently from the bank's own GDS, drc still running (102c184) | `signoff run` |
| Static IR drop | 0.7% in a bank, 1.8% top | bank: ir passes; top: not yet judged on this layout | `signoff run`, 3f8fb5d |
| Port registers against their mean arrival | within 30 ps | top trial: -15.1 to +20.0 ps at SS, -10.7 to +17.3 ps at FF (e669a7e); sign-off's clocks check of the top not yet in | `runs/top-clock-tree.rst` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run`, 3f8fb5d |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | `signoff run`, 3f8fb5d |
| Coverage | 90% of lines and branches | pass at both levels | `signoff run`, 3f8fb5d; in CI |
| Mutants | 85% of 30, 70% of 20 in control | pass at both levels | CI on a clean clone of a310de2 |
| Gate-level runs | every run on both netlists | bank: 24 of 24 on the synthesized and final netlists (3f8fb5d); top: 24 of 24 on both (whole run at 102c184, in progress) | `signoff run` |
| Logic proofs of the final netlists | equal to synthesis and RTL | bank: equiv, rtl, structure, crossings pass; top: pass with the corrected configuration (`signoff run --only structure,equiv,rtl,crossings`, 102c184) | `signoff run` |
| Scan | every flop on a chain of at most 1,000, one clock a chain | shift simulation passes on the final netlists: bank 4 chains of 818; top with its banks 40 chains and 31,040 flops (the banks' 32 of 818, the top's seven core_clk chains of 681 and 682 and one cfg_clk chain of 94) | `make scan-shift-LEVEL` |
| Reset | no control output unknown after reset | passes on the RTL, from all-X | `scripts/reset_xcheck.sh`; in CI |
| SLVT share | at most 32% of cells | bank 3.9% of 21,860 cells, top 5.0% of 34,231 (final databases) | `make slvt-LEVEL` |
| Bank utilization | 53% | 53.2% of the core less SRAMs and halos at placement; 61.1% after routing | `make utilization-adf_bank`, route stage report |
| Channels | at most 12 um | top 5.18 um; bank side channels 11.0 um | `scripts/check_floorplan.tcl`, `make utilization-adf_bank` |
| Estimates against extraction | 5% capacitance, 10% delay | bank: wire capacitance under-estimated by 7 to 14% on M3 to M6 (M2 -1.4%); 65.5% of the 1,512 nets over 50 um within 10% of their delay on the global-route estimate, 38.0% on the placement estimate; top: 61.1% and 66.8%, M2 to M6 off by more than 5% | `make correlation-LEVEL` |
| Stage-to-stage slack | no endpoint worse by over 15 ps | bank: 2 endpoints (1 place to clock, 1 clock to global route), none from global route to extraction; top: 18 (5, 5 and 8) | `make stage-slack-LEVEL` |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF FAIL (routing, drc, lvs, clocks, electrical), failures in `signoff/pending`; top: whole run in progress, slack, electrical, macros and lvs failed so far | `signoff run`, 3f8fb5d and 102c184 |

Cell counts: a placed bank has 17,527 cells (3,272 scan flops, 176 clock gates) plus 2,235
taps and four SRAMs (ca32b3b), 20,159 after its tree and 21,860 routed (0aea5c4), 3,434 of them
hold cells; the top's own logic is 29,538 cells placed, 33,444 after its tree and 34,231 routed.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
self-checking testbench, with coverage and mutants in CI; the full RTL at both levels; the
constraints of both modes; the flow from RTL to GDS at both levels, with scan chains stitched
by location, regrouped by clock net and gated by `scan_en`, the buffers behind clock gates
reduced to BUFx4, the merge built as a chain of column ORs, and the bank's clock nets that
cross an SRAM split on their global routes; the project's reset, scan chain and scan shift
checks, in CI; RTL freeze (no run of this round called for an RTL change).

Open:
- Bank routing: 5,829 router markers after two passes, a third of them in the configuration
  rows of the middle column; they are the drc, lvs (303 shorts) and routing failures of the
  bank's run, and the 69 slew misses at SS sit among them. Next: spread the configuration
  registers and their clock gates, then an ECO round on the routed database.
- Top routing: 14,331 markers after one pass, mostly at the west end of the spine, where the
  port registers and their repeaters sit; the second pass covered a fifth of the die in
  33 min in an earlier run. Extracted on the bank's clock-stage views, the top misses SS
  setup by 36.0 ps (bank 0's `xb_data` into the merge) and FF hold by 17.6 ps (configuration
  bridge).
- The top's whole `signoff run` was still running when these figures were written; routing,
  ir, drc, clocks, sdc, levels and record were not in. A scratch run of its layout and timing
  checks, on an earlier GDS with the bank's global-route layout merged in, read 8.8% IR drop
  on VDD and 10.4% on VSS against 1.8%; that figure is not from the final layout and is not a
  sign-off result. The top's slack misses (-23.5 ps setup, -17.6 ps hold), four repeaters over
  the slew limit, four scan-port gates over their capacitance limit, the bank LEF it was laid
  out with (the clock stage's) and the lvs stop on the merged bank GDS are in
  `signoff/pending`.
- Estimates against extraction: the layer capacitances in `flow/lib/rc.tcl` read 7 to 14%
  low on M3 to M6; they are to be refitted from these extractions.
- The top's tree and repair read the views of the bank's clock stage, not of the routed bank.
- Flat timing across the hierarchy (`runs/flat-timing.rst`): setup is met in every mode and
  corner (func SS +12.96 ps, TT +105.78, FF +152.91 ps), hold misses inside the top at FF
  (-17.96 ps, TNS -732.5) and TT (-13.87 ps); across a bank boundary the tightest hold is
  +5.47 ps and the tightest setup +23.05 ps (`make flat-timing`).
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
| `make -k signoff` | Both levels to GDS, `signoff run` on the bank and then on the top, and the project's physical checks (`phys-checks`); `-k` goes on past a failing check so that every failure is listed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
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
