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

The design is **not signed off**. It is synthesized and placed at 909 ps at both levels, with
scan flops and clock gates, and the bank has a clock tree. Routing, GDS and the full sign-off
run are the next stage of work.

## Targets and results

Placement figures come from commit 699003f (RTL, constraints and flow) and bench figures from commit 4e6c54c (testbench), unless a row says otherwise. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | synthesized and placed at 909 ps | `make place` |
| Placed setup at SS, bank | within about 5% of the period | WNS +57.3 ps, TNS 0 | `make place-adf_bank` |
| Placed setup at SS, top | within about 5% of the period | WNS +60.3 ps, TNS 0 | `make place-yreka_adf` |
| Setup at SS, top, trial global route | | WNS -38.8 ps, TNS -146 ps, no overflow; spine wires not yet repaired after routing | `flow/yreka_adf/congestion.tcl` |
| Hold at SS and FF | met at sign-off | bank after its clock tree: +25.1 ps at SS, +6.9 ps at FF (under the 10 ps margin); top not yet | `make clock-adf_bank`, `runs/bank-clock-and-trial-route.rst` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run --only bench` |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | bench run `workload` |
| SLVT share | at most 32% of cells | bank 4.9%, top 5.9% | placement reports |
| Bank utilization | 53% | 53.0% | `make place-adf_bank`, `scripts/check_floorplan.tcl` |
| Channels | at most 12 um | 5.13 to 5.18 um | `scripts/check_floorplan.tcl` on the top |
| Static IR drop | 0.7% in a bank, 1.8% top | not yet analysed in the flow | |
| Estimates against extraction | 5% capacitance, 10% delay | not yet measured (no extraction yet) | |
| Stage-to-stage slack | no endpoint worse by over 15 ps | not yet measured | |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, control 18 of 20; bank 28 of 30, control 18 of 20 | `make ci` at commit 87ecc5d |
| Coverage | 90% of lines and branches | top: 100% of 266 lines and 95 branches; bank not yet run | `signoff run --only coverage` on the testbench before commit e1f1742 |
| Gate-level runs | every run on both netlists | synthesized top netlist: all 12 runs pass from three random starts and all ones; final netlist not built | `signoff run --only gatesim`, same testbench |
| Sign-off | SIGNOFF PASS at both levels | not run (first full pass is open) | |

Cell counts at placement: a bank has 17,417 cells (3,223 scan flops, 176 clock gates, 1,910
buffers) plus 2,235 taps and four SRAMs; the top has 31,169 cells (4,864 scan flops, 64 clock
gates, 16,031 buffers, mostly repeaters on the spine's long wires) plus 12,200 taps. At
synthesis a bank is 17,458 cells and the top's own logic about 15,400, so the whole design is
about 155,000 cells at synthesis and 171,000 placed, against the 217,000 first planned
(`NUM_BANKS` = 8, the largest legal value, comes nearest).

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
twelve-run self-checking testbench (all runs pass on the RTL); the full RTL at both levels; the
constraints of both modes; the flow to placement at both levels on designed floorplans; CI.

Open: scan chain stitching, the top's clock tree, hold repair at FF, detailed routing (the
bank's first attempt was stopped), GDS, extraction, the full sign-off run of both levels,
coverage and gate-level runs in CI and at the bank, IR drop, the correlation and stage-to-stage
figures, and the project's own scan, four-state, flat-timing and SLVT scripts. Every check that
has run so far passes, so `signoff/pending` has no rows yet. Seven mutants survive the bench;
they and the bench's other known weaknesses are listed in the specification's verification
section.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutant checks of both levels, the bank through global placement, early sign-off of both levels and the floorplan target check. |
| `make place` | Synthesis, floorplan, power grid and placement of the bank, its abstract, then the top. |
| `make clock-LEVEL`, `route-LEVEL`, `finish-LEVEL` | Clock tree, routing, and fill with GDS; routing has not completed on either level yet. |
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
