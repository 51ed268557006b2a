# Yreka-ADF

Yreka-ADF is the action data fetch and alignment unit of one match-action stage of a 6.4 Tb/s
switch. Every core cycle it takes up to four table results from the match unit, turns each
pointer into bank rows, reads one, two or four 128-bit rows from eight SRAM banks, aligns
sub-row entries, and steers the bytes into a 512-bit operand bus with byte valids for the ALU
array. The 1,280-bit header vector passes beside it through two flop stages. It runs at
1.1 GHz on ASAP7 as eight hardened bank partitions (`adf_bank`, four 256x128 SRAMs each) and a
top (`yreka_adf`). Tables are written over AXI4-Lite on a 550 MHz clock, in idle slots, so
lookups never stall.

![Top level of the seventh build (final database, not yet signed off): eight banks around the spine, the spine shown by placement density](runs/yreka_adf_final.png)

![Bank partition of the seventh build (final database, SIGNOFF PASS): four SRAMs, the logic in the middle column, the channels and the south strip](runs/adf_bank_final.png)

The figures below come from the **fifth build** (`runs/fifth-build.rst`): both levels built
from an empty `build/` on the RTL of 783516f, which mends the AXI slave's READY at the first
edge of a core reset and the merge at an odd bank count, with the flow of 3161e41 and the top
floorplan's odd-count change. The top's ECO, finish and sign-off ran in a second session on the
same build folder, in a checkout at 912de89, whose RTL and flow are those of the first. A row that quotes another build names it.

**The bank partition `adf_bank` passes the sign-off command** on this build: `make
signoff-adf_bank SIGNOFF_FLAGS=--record` says SIGNOFF PASS, 28 checks passed and 6 not
applicable, with the lock compared; every figure equals the fourth build's. Its scan, SLVT and
utilization checks pass, and its correlation and stage-to-stage checks fail (below).

**The top `yreka_adf` passes the sign-off command** on this build: `signoff run
signoff/yreka_adf.toml --record` says SIGNOFF PASS, 29 passed, with the lock compared and the
bank's run read by its levels check. Its flat timing, scan shift and SLVT checks pass.

The design is still not signed off as the requirements define it, since that needs every
project check to pass as well: the correlation check fails at both levels, and the
stage-to-stage check fails at both levels (below, and `signoff/pending`).

**The flow has changed since the fifth build.** Placement times its ideal clocks at each
level's predicted insertion, with input ports launching at its late arrival (68b01df). The
global-route stage repairs again after its last reroute while setup is below 25 ps or hold
below 0 (b8a04d0). The tree and global-route stages repair setup to 50 and 30 ps, the
stage-to-stage floor plus 5 ps, and keep it there in their hold repair (4b03bc9;
`flow/README.rst`, stage margins). The seventh build (`runs/seventh-build.rst`, flow of
4b03bc9) is laid out at both levels to GDS. Its bank passes the stage-to-stage check at every
pair and the sign-off command (SIGNOFF PASS, 28 passed, setup +64.5 ps, hold +10.05 ps). Its top
passes the check from placement to the tree and from the tree to global route (the AXI READY
registers at +69.99 ps or more at every stage) and fails it from global route to extraction at
2 endpoints, bank 3's `cfg_wdata[29]` and `[15]` inputs. The path into the first, the one
traced, loses 68 ps on two long repeater nets whose extracted wire capacitance is 20 and 27%
above the global-route estimate. After its ECO the top is
at SS +10.4 ps and FF hold +9.2 ps with no router marker; its sign-off run has not been made on
this build. The sixth build (`runs/sixth-build.rst`) holds the steps that led there. The
figures below are the fifth build's unless a row names another.

## Targets and results

Each figure names the run that made it. Run records are in `runs/`. "Fifth build" is the build of
`runs/fifth-build.rst`; "fourth build" (flow 3161e41) is `runs/fourth-build.rst`, whose top said
SIGNOFF PASS, 29 passed, before the AXI slave mend.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | bank: setup SS +80.0, TT +209.0, FF +237.0 ps; hold SS +27.5, TT +18.1, FF +10.3 ps, both modes; shift setup +4.74 ns (fifth build). Top: setup SS +20.1, TT +125.5, FF +173.7 ps; hold SS +29.4, TT +17.3, FF +9.8 ps, both modes; shift setup +4.14 ns (fifth build) | `signoff run` |
| Placed setup at SS | within about 5% of the period | bank +70.7 ps; top +62.9 ps (fifth build) | `make place-LEVEL` |
| Setup and hold after the tree | met, 10 ps hold margin | bank SS +72.6 ps, 19,037 cells, SS skew 114.8 ps; top SS +21.5, FF hold +10.0 ps, 33,805 cells (fifth build) | `make clock-LEVEL` |
| Setup and hold at global route | met | bank SS +2.0, FF hold -109.5 ps (one byte gate's clock net rerouted long by the last incremental reroute, `runs/fourth-build.rst`); top SS +18.4, FF hold +3.8 ps; no overflow at either level (fifth build) | `make groute-LEVEL` |
| Extracted setup and hold | met | bank route stage SS +69.2, FF hold -65.8 ps, after the ECO +79.6 and +10.2 ps (fifth build). Top route stage SS +9.9, FF hold +4.0 ps, after the ECO +18.0 and +9.9 ps (fifth build) | route and ECO stage reports |
| Flat timing across the hierarchy | met in both modes, SS, TT, FF | passes: setup +20.59 ps (func SS), hold +5.10 ps (FF, both modes), no pin over its slew limit (fifth build). Seventh build: **fails**, setup +10.95 ps and hold +2.61 ps met, 2 pins inside bank 7 behind its cfg_wdata[11] and [9] inputs over the 320 ps slew limit at SS (348.34 ps the worst) | `make flat-timing` |
| Detailed routing | no marker | bank: 15,449 markers after the first pass, none after the eighth; ECO route with 603 router markers on the ECO's nets, sign-off's routing check clean (fifth build). Top: 9,331 markers after the first pass, none after the ninth, 159.8 min for the stage on 10 threads; ECO route of 81 nets clean after 5 passes, sign-off's routing check clean (fifth build) | `make route-LEVEL`, `make eco-LEVEL` |
| DRC and LVS | clean | bank: drc clean on its 36 of 130 windows, lvs clean (fifth build). Top: drc clean on its 317 of 1,581 windows, lvs clean (fifth build) | `signoff run` |
| Static IR drop | 0.7% in a bank, 1.8% top | bank 0.235% VDD, 0.248% VSS (fifth build); top 1.762% VDD, 1.540% VSS (fifth build) | `signoff run` |
| Clock slew at register pins | 60 ps at TT | bank 52.6 ps, top 33.5 ps (fifth build) | `signoff run` |
| Port registers against their mean arrival | within 5% of the period (45.5 ps) | bank 40.6 ps, top 24.8 ps, at SS (fifth build) | `signoff run` |
| Signal slew and capacitance | 0.32 ns, Liberty limits | bank: electrical passes, worst 0.2778 ns at SS; top passes, worst 0.3103 ns at SS on a bank's configuration address input (fifth build) | `signoff run` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run` |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | `signoff run` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (both levels' fifth-build runs) | `signoff run`; in CI |
| Mutants | 85% of 30, 70% of 20 in control | bank 96.7% and 95.0%; top 100% and 95.0% (fifth build) | `signoff run`; in CI |
| Bank counts | the bench passes at 6, 7 and 8 banks | 12 of 12 runs at 6 and at 7 banks (783516f, `scripts/bank_count_sim.sh` in CI) | `make bank-count-sim`; in CI |
| Gate-level runs | every run on both netlists | bank 24 of 24, top 24 of 24 (fifth build) | `signoff run` |
| Logic proofs of the final netlists | equal to synthesis and RTL | equiv, rtl, structure and crossings pass at both levels (fifth build) | `signoff run` |
| Scan | every flop on a chain of at most 1,000, one clock a chain | bank 4 chains of 818, 3,272 flops shifted through on the final netlist; top with its banks 40 chains and 31,040 flops traced on its placement and shifted through the final netlists, 1,908 shift cycles (fifth build) | `make scan-chains-LEVEL`, `make scan-shift-LEVEL` |
| Reset | no control output unknown after reset | passes on the RTL, from all-X | `scripts/reset_xcheck.sh`; in CI |
| SLVT share | at most 32% of cells | bank 4.5% of 19,497 cells, top 5.1% of 34,372 (fifth build) | `make slvt-LEVEL` |
| Bank utilization | 53% | 53.7% of the core less SRAMs and halos at placement, 58.0% after the ECO (fifth build) | `make utilization-adf_bank`, ECO stage report |
| Channels | at most 12 um | bank side channels 11.0 um (`scripts/check_floorplan.tcl` on the bank, in CI); top 5.18 um by the floorplan's construction (`flow/yreka_adf/floorplan.tcl`), not checked by a script | `scripts/check_floorplan.tcl` |
| Outline | bank at most 12,020 um2, top 157,600 um2 | bank 12,019 um2 (fifth build); top 157,592 um2 (fifth build) | `signoff run` goals |
| Power | reported | bank 30.98 mW, top 290.06 mW with its banks, at TT on the workload run (fifth build) | `signoff run` |
| Estimates against extraction | capacitance within 5% on every layer with routed wire; 95% of nets over 50 um within 10% on each of the placement, clock-tree and global-route estimates | **missed.** bank: capacitance within 0.42%; global route 74.9% of 1,507 nets, placement 60.1% of 1,490 signal nets, clock tree 35.3% of 17 clock nets (fifth build). Top final: capacitance within 2.7% on every layer with wire; global route 74.6% of 12,046 nets, placement 69.2% of 11,995 signal nets, clock tree 31.4% of 51 clock nets (fifth build). Seventh build, final: bank 75.1%, 60.1%, 41.2%, capacitance within 0.96%; top 74.3%, 68.9%, 31.9%, capacitance within 1.15% | `make correlation-LEVEL` |
| Stage-to-stage slack | no endpoint worse by over 15 ps | **missed on the signed-off layout.** Fifth build: bank 1 endpoint (cfg_rdata[8]_reg/D +266.3 ps after the tree to +2.0 ps at global route); top 8 endpoints from placement to the tree, among them the AXI slave's READY registers behind the `core_rst_n` pin (s_axi_awready_reg/D 242.9 to 21.5 ps the worst). Seventh build (flow of 4b03bc9; bank SIGNOFF PASS, top not yet signed off): the bank passes every pair to extraction (lowest +57.38, +49.54, +64.70 ps); the top passes placement to tree and tree to global route (lowest +50.50 and +30.01 ps; s_axi_awready_reg/D +173.86, +69.99, +77.94, +98.40 ps extracted) and misses global route to extraction at 2 endpoints (g_bank[3].u_bank/cfg_wdata[29] +53.49 to -16.26 ps, cfg_wdata[15] +55.83 to -6.62 ps) | `make stage-slack-LEVEL` |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 28 passed; top: SIGNOFF PASS, 29 passed; both with the lock compared (fifth build) | `signoff run` |

Cell counts: a bank has 18,292 synthesized cells and 3,272 scan flops behind 176 byte gates
and their 113 twins; 17,867 cells placed, 19,037 after its tree, 19,458 routed and 19,497
after the ECO (fifth build). The top's own logic is 29,576 cells placed, 33,805 after its
tree, 34,290 routed and 34,372 after the ECO (fifth build).

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both SDC, with a
manifest) were written by `make views` and read back by `make views-readback` on the fifth
build, and again on the seventh build, at both levels.

## What is closed and what is open

Closed: the specification, interface, integration and review documents; the reference model and
the self-checking testbench, with coverage, mutants and the bench at 6 and 7 banks in CI; the
full RTL at both levels; the constraints of both modes, with the SRAM's setup and hold checks
derated by 10% like its arcs; the flow from RTL to GDS at both levels, with the ECO stage in
the chain; the layer RC fitted to extraction (`make rc-fit`); both levels with SIGNOFF PASS on the fifth
build, with flat timing, scan shift and SLVT passing; the project's reset, scan chain and scan
shift checks, in CI.

Open (`signoff/pending` lists each with its figure and cause):
- Estimates against extraction, missed at both levels on each of the three delay estimates
  (bank: global route 74.9%, placement 60.1%, clock tree 35.3%; top: 74.6%, 69.2%, 31.4%;
  against 95%); the capacitance is met on every layer.
  The per-net spread (wire over the SRAMs, detours, the layer a net takes) is beyond a per-layer
  or per-class figure; a trial fit of the resistance on the global route's own lengths raised
  the bank's global-route share to 87.3% and was not kept.
- Stage-to-stage, missed on the fifth build at both levels (bank 1 endpoint, top 8). The flow
  now predicts the clock arrival at placement, repairs again after the global route's last
  reroute, and repairs the tree and global-route stages to the rule's floor plus 5 ps. On the
  seventh build the bank passes every pair; the top passes up to global route and misses from
  global route to extraction at 2 bank 3 configuration-data inputs, where the global-route
  estimate puts 20 to 27% too little capacitance on two long repeater nets of the path traced
  (not mended).
- Flat timing on the seventh build fails at 2 slew pins inside bank 7 (348.34 ps against 320
  ps): the top drives bank 7's cfg_wdata[11] and [9] pins at 348.09 and 329.09 ps after its
  ECO, which the sign-off command's electrical check can be expected to fail as well. They need
  a scripted repair on the routed top before its sign-off run.
- The top's sign-off run on the seventh build has not been made; the README's sign-off figures
  stay the fifth build's until it is.
- The ECO's slew rescue reads nets that repair_design has split a moment before on their old
  extracted wire, and so can add buffers that nothing needs (8 of 9 on the fourth build's top).
- The ECO's detailed route of its changed nets reports router markers on the nets that it made
  (603 on the bank) where the written database holds no wire; sign-off's routing check, which
  reads the database back, passes. Their cause inside the router is not traced.
- The clock stage halves a wide byte along its longer side, which left one register across
  SRAM 1 from its half; the ECO stage gave it a clock buffer.
- The release v1.0 and its notes, not yet written, since it waits for the project checks above.
- Mutant survivors (CI on 783516f): the top's draw leaves one in control logic
  (`rtl/adf_bank_config.sv` line 200, bank 6's `row_command` stuck at 1 in the logic of its row
  number register); the bank's draw leaves `bank_number[0]` inverted and `row_command` inverted
  in the logic of `row_write`. None of the three changes an output under legal inputs. For the two row
  mutants that holds only while each reset lasts its minimum of 8 cycles (specification,
  Surviving mutants, with the scratch proof and runs behind it). The bench's known weaknesses are listed in the specification's verification section.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of both levels, the bank through global placement with its chains, early sign-off of both levels, the floorplan target check, the reset check, the bench at 6 and 7 banks, and the bank's scan chain check and shift simulation. |
| `make place` | Synthesis, floorplan, power grid and placement of the bank, its abstract, then the top. |
| `make clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `finish-LEVEL` | Clock tree, global route with repair, detailed route with extraction, and fill with GDS. |
| `make eco-LEVEL` | Repair on the extracted routed database and a detailed route of the changed nets; the finish stage starts from its database. |
| `make -k signoff` | Both levels to GDS, `signoff run` on the bank and then on the top, and the project's physical checks (`phys-checks`); `-k` goes on past a failing check so that every failure is listed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make reset-xcheck`, `bank-count-sim`, `scan-chains-LEVEL`, `scan-shift-LEVEL`, `slvt-LEVEL`, `utilization-LEVEL`, `correlation-LEVEL`, `stage-slack-LEVEL`, `flat-timing` | The project's own checks (`scripts/README.rst`). |
| `make views`, `make views-readback`, `make pin-map` | Hand-off views of both levels with a manifest in `build/views/`, their read-back as integration reads them, and the generated pin tables of `doc/integration.rst`. |
| `make rc-fit` | Fits the layer RC to both routed levels and writes `flow/lib/rc_fit.tcl` (run by hand after a routed build; every stage depends on that file). |
| `make synth-LEVEL`, `floorplan-LEVEL`, `power-LEVEL`, `place-LEVEL` | One stage of one level (`adf_bank` or `yreka_adf`). |
| `signoff run signoff/yreka_adf.toml --only design,bench` | The testbench on the RTL. |

Results go to `build/LEVEL/`, one database a stage. A stage reruns only when the content of
its inputs changes. On the fifth build the bank ran at `THREADS=8` throughout and the top at 6 to
placement and 10 from the tree, as on the fourth, whose bank it repeated to the figure. At a fixed thread count a build repeated every figure on one machine; on
the replaced machine of 2026-12-22 the bank's global route, and every figure after it, came out
differently from the same inputs (`runs/second-rebuild.rst`).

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
