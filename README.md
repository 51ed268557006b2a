# Yreka-ADF

Yreka-ADF is the action data fetch and alignment unit of one match-action stage of a 6.4 Tb/s
switch. Every core cycle it takes up to four table results from the match unit, turns each
pointer into bank rows, reads one, two or four 128-bit rows from eight SRAM banks, aligns
sub-row entries, and steers the bytes into a 512-bit operand bus with byte valids for the ALU
array. The 1,280-bit header vector passes beside it through two flop stages. It runs at
1.1 GHz on ASAP7 as eight hardened bank partitions (`adf_bank`, four 256x128 SRAMs each) and a
top (`yreka_adf`). Tables are written over AXI4-Lite on a 550 MHz clock, in idle slots, so
lookups never stall.

![Top level of its first build (finished on the flow of 3f8fb5d after one router pass), on the first bank: eight banks around the spine, the spine shown by placement density](runs/yreka_adf_final.png)

![Signed-off bank partition (flow of 68785a2): four SRAMs, the logic in the middle column, the channels and the south strip](runs/adf_bank_final.png)

The **bank partition `adf_bank` is signed off**: a whole `signoff run signoff/adf_bank.toml`
in the checkout, with the lock compared, says SIGNOFF PASS (28 checks passed, 6 not
applicable) on the bank built from synthesis to GDS by the flow of commit 68785a2, and it said
so again on 2026-12-22 on a replaced machine, where the bank was rebuilt from the committed
files and every stage figure came out the same (`runs/clean-rebuild.rst`). **The top
`yreka_adf`, and so the design, is not signed off.** Rebuilt clean on the same day (route 0
markers, ECO 0 markers, SS setup +25.4 ps, FF hold +9.4 ps), its whole sign-off run said
SIGNOFF FAIL with 28 checks passed and only drc failing: 22 violations (M4.S.2 18, M6.W.3 4)
on the 317 windows the deck ran; ir 1.77% against 1.8%, slack, electrical, routing, lvs and
levels pass. Flat timing across both levels misses setup by 8.39 ps at SS into bank 3;
correlation and stage-to-stage (2 endpoints, place to tree) stay open. Figures below that
name older runs come from them.

## Targets and results

Each figure names the run and commit that made it. Run records are in `runs/`. "Bank 68785a2"
is the bank built from synthesis to GDS with the flow of commit 68785a2 and signed off with a
whole `signoff run -j 10 --record` in the checkout (lock compared; `runs/signoff.csv`);
"rebuilt top" is the top built with the flow of 440b38b on an earlier bank, through a scratch
`signoff run --only layout,timing,lvs`; "top deb7d51" is the top on the flow of deb7d51 (bank clock-stage views), which
reached global route; "top aef2bc6" and "top ca569d2" are the top on the routed bank's views
with the calibrated global route, the second with the trunk change in its route stage
(`runs/top-route-calibration.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | bank: setup SS +38.1, TT +127.7, FF +147.2 ps; hold SS +35.2, TT +19.2, FF +10.3 ps, both modes; shift setup +4.65 ns (bank 68785a2). Top ca569d2 routed, without its ECO, in a scratch sign-off: setup and hold met in both modes at SS, TT and FF (rebuilt top of 440b38b: setup SS -26.8 ps, hold FF -18.3 ps) | `signoff run` |
| Placed setup at SS | within about 5% of the period | bank +65.8 ps (bank 68785a2); top +60.6 ps (top aef2bc6, the same as on deb7d51) | `make place-LEVEL` |
| Setup and hold after the tree | met, 10 ps hold margin | bank SS +35.3, FF hold +8.6 ps, 113 twin gates, 289 gates on 45 cluster buffers (bank 68785a2); top SS +39.3, FF hold +10.0 ps, FF skew 34.7 ps, 34,077 cells (top aef2bc6) | `make clock-LEVEL`, `runs/bank-gate-twins.rst` |
| Setup and hold at global route | met | bank SS -81.7 ps (TNS -223.2) through nets detoured around SRAM 2, FF hold +8.3 ps, no overflow (bank 68785a2); top SS +13.4, FF hold +9.2 ps, no overflow (top aef2bc6) | `make groute-LEVEL` |
| Extracted setup and hold | met | bank route stage SS -56.1, FF hold +7.2 ps; after the ECO stage +37.9 and +10.3 ps (bank 68785a2); rebuilt top SS -26.8, FF hold -18.3 ps (440b38b); top route stage SS +21.9, FF hold +3.6 ps (top ca569d2); top route stage SS +24.7, FF hold -2.1 ps on 1 endpoint (top 43b525c); flat timing of top ca569d2 without its ECO, every edge net joined: setup -44.57 ps at SS into bank 3, hold +1.85 ps (shift, FF), 408 pins over their slew limit (`runs/top-bank-pin-slew.rst`; read without the edge nets' wire, as before, it gave hold -7.58 ps at FF out of bank 7) | route and ECO stage reports; `make flat-timing` |
| Detailed routing | no marker | bank: the router ran to its own end, 15,293 markers after the first pass and none after the eighth, 50.5 min on 8 threads; the ECO stage's route of the changed nets ended with none in 29.1 min; sign-off's routing check passes (bank 68785a2). Top 43b525c: the router to its own end, 8,816 markers after the first pass and none after the seventh, 1 h 59 min on 14 threads; top ca569d2: 10,074 after the first pass and none after the fifth, 2 h 1 min (top aef2bc6 stopped at 160 after eight passes, 159 Rect Only on the trunk's double-width wires; 13,881 after the first pass before the calibration) | `make route-LEVEL`, `runs/bank-gate-twins.rst` |
| DRC and LVS | clean | bank: drc clean on all 258 rules (29,809 markers in rules that stock blocks break too), lvs clean (bank 68785a2); rebuilt top: lvs 595 shorts, drc not run (440b38b); first build drc 3,191 violations (587fa3b) | `signoff run` |
| Static IR drop | 0.7% in a bank, 1.8% top | bank 0.230% VDD (1.61 mV), 0.225% VSS, with M5 straps at 2.16 um (bank 68785a2; 1.24% on b274ca4); rebuilt top 2.72% VDD, 2.36% VSS, at nodes inside the banks, spine 0.73% (440b38b) | `signoff run` |
| Clock slew at register pins | 60 ps at TT | bank 48.0 ps (bank 68785a2; 192.2 ps on b274ca4) | `signoff run` |
| Port registers against their mean arrival | within 5% of the period (45.5 ps) | bank 43.6 ps at SS, 33.2 at TT, 27.3 at FF (bank 68785a2); rebuilt top 39.6 ps (440b38b) | `signoff run` |
| Signal slew and capacitance | 0.32 ns, Liberty limits | bank: no pin over, worst 0.285 ns at SS (bank 68785a2); top ca569d2 without its ECO, scratch: 3 of the top's pins over at SS, worst 0.3345 ns (rebuilt top of 440b38b: 8 pins); flat, 405 more inside the banks behind their inputs, which views without a pin limit hid (`runs/top-bank-pin-slew.rst`) | `signoff run`, `make flat-timing` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run`, bank 68785a2 |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | `signoff run`, bank 68785a2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`; in CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% at both levels (bank 68785a2; top 587fa3b) | `signoff run`; in CI |
| Gate-level runs | every run on both netlists | 24 of 24 on the synthesized and final netlists (bank 68785a2; top 587fa3b) | `signoff run` |
| Logic proofs of the final netlists | equal to synthesis and RTL | equiv, rtl, structure, crossings pass (bank 68785a2; top 587fa3b) | `signoff run` |
| Scan | every flop on a chain of at most 1,000, one clock a chain | bank 4 chains of 818, shifted on the final netlist (bank 68785a2, make scan-chains-adf_bank and scan-shift-adf_bank); top with its banks 40 chains and 31,040 flops (first build, 3f8fb5d) | `make scan-chains-LEVEL`, `make scan-shift-LEVEL` |
| Reset | no control output unknown after reset | passes on the RTL, from all-X | `scripts/reset_xcheck.sh`; in CI |
| SLVT share | at most 32% of cells | bank 4.35% of the cells (865; make slvt-adf_bank, bank 68785a2); top 5.1% of 34,077 after its tree (top aef2bc6) | stage reports, `make slvt-LEVEL` |
| Bank utilization | 53% | 53.7% of the core less SRAMs and halos at placement, 58.7% after the ECO (bank 68785a2) | `make utilization-adf_bank`, ECO stage report |
| Channels | at most 12 um | top 5.18 um; bank side channels 11.0 um | `scripts/check_floorplan.tcl` in CI |
| Outline | bank at most 12,020 um2, top 157,600 um2 | bank 12,018.6 um2 (goal passes, bank 68785a2); top 157,592.3 um2 by its floorplan, not yet through a run with the goal | `signoff run` goals |
| Power | reported | bank 31.04 mW at TT on the workload run (SRAMs 24.4 mW, clock 2.7 mW) (bank 68785a2) | `signoff run` |
| Estimates against extraction | 5% capacitance per layer, 95% of long nets within 10% | bank: capacitance within 5% on every layer (worst M3 +4.59%); 76.4% of the 1,441 nets over 50 um within 10% on the global-route estimate, 60.6% on the placement estimate (bank 68785a2; 82.8% on b274ca4); top 72.4% of 12,060 long nets on the global-route estimate, capacitance +10.5% on M2 to -9.6% on M5 (top 43b525c, route stage; 68.1% on the fit's own database, 440b38b) | `make correlation-LEVEL` |
| Stage-to-stage slack | no endpoint worse by over 15 ps | bank: 18 endpoints (2 place to tree at SRAM inputs, 16 tree to global route through the detoured nets), none from global route to extraction (bank 68785a2); top: 2 place to tree, none later, on the route stage's databases (top 43b525c; 13 on ca569d2, 18 on the first build) | `make stage-slack-LEVEL` |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 28 passed, lock compared (bank 68785a2); top: no run on the current bank; SIGNOFF FAIL on its first build (587fa3b) | `signoff run`, `runs/bank-gate-twins.rst`, `runs/top-signoff.rst` |

Cell counts: a bank has 18,292 synthesized cells and 3,272 scan flops behind 176 byte gates
and their 113 twins; 17,857 cells placed, 19,155 after its tree, 19,877 routed and 19,905
after the ECO (bank 68785a2). The top's own logic is 29,391 cells placed and 34,077 after its
tree (top aef2bc6).

The bank's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both SDC) were
written by `make views-adf_bank` from this bank, with a manifest, and read back by
`make views-readback-adf_bank` (netlist linked against the LEF and Liberty, SPEF annotating
every driver, both SDC read, GDS top cell at the LEF's size): PASS. The top's views wait for
a routed top.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
self-checking testbench, with coverage and mutants in CI; the full RTL at both levels (frozen);
the constraints of both modes, with the SRAM's setup and hold checks derated by 10% like its
arcs; the flow from RTL to GDS at both levels, with the ECO stage in the chain; the layer RC
fitted to extraction (`make rc-fit`); **the bank partition, signed off** (bank 68785a2); the
bank's hand-off views and their read-back; the project's reset, scan chain and scan shift
checks, in CI.

Open:
- The top: the rebuild on bank views with a slew limit at every pin is routed clean (commit
  43b525c); its ECO stage's route, finish and GDS, whole sign-off run (IR, drc, levels and electrical rows in
  `signoff/pending` are from earlier builds), flat timing on it (the routed top of ca569d2
  missed setup by 44.57 ps at SS into bank 3 and drove 408 pins over their slew limit,
  `runs/top-bank-pin-slew.rst`), stage-to-stage (2 endpoints, place to tree, on the rebuilt top's route stage; 13 on
  ca569d2) and correlation (72.4% of long nets within 10%, capacitance up to 10.5% off, same
  databases) on the final top,
  and its views. The ECO stage's first try on ca569d2 (`runs/top-route-calibration.rst`) buffered
  249 nets, most of them into the banks, and its router's first two passes, which keep every
  other net's wire, took about as long as a full pass.
- Bank estimates: 76.4% of long nets within 10% on the global-route estimate against 95%;
  the global route's second repair round detours nets around SRAM 2 on the denser M5 grid.
- Bank stage-to-stage: 18 endpoints lose more than 15 ps (the detours above, and two SRAM
  inputs from placement to the tree).
- The clock stage halves a wide byte along its longer side, which left one register across
  SRAM 1 from its half; the ECO stage gave it a clock buffer. A split that minimizes the larger
  half's span would remove the cause.
- Hand-off views of the top, the release (`doc/release.rst`, v1.0) and the integration notes'
  figures of the final run.
- The AXI slave also uses the raw `cfg_rst_n` on its READY/VALID flops to meet the interface's
  reset edge. Bank instances are `g_bank[b].u_bank` (a generate loop).
- Three mutants survive the bench, and its known weaknesses are listed in the specification's
  verification section.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks of both levels, the bank through global placement with its chains, early sign-off of both levels, the floorplan target check, the reset check and the bank's scan chain check and shift simulation. |
| `make place` | Synthesis, floorplan, power grid and placement of the bank, its abstract, then the top. |
| `make clock-LEVEL`, `groute-LEVEL`, `route-LEVEL`, `finish-LEVEL` | Clock tree, global route with repair, detailed route with extraction, and fill with GDS. |
| `make eco-LEVEL` | Repair on the extracted routed database and a detailed route of the changed nets; the finish stage starts from its database. |
| `make -k signoff` | Both levels to GDS, `signoff run` on the bank and then on the top, and the project's physical checks (`phys-checks`); `-k` goes on past a failing check so that every failure is listed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. |
| `make reset-xcheck`, `scan-chains-LEVEL`, `scan-shift-LEVEL`, `slvt-LEVEL`, `utilization-LEVEL`, `correlation-LEVEL`, `stage-slack-LEVEL`, `flat-timing` | The project's own checks (`scripts/README.rst`). |
| `make views`, `make views-readback`, `make pin-map` | Hand-off views of both levels with a manifest in `build/views/`, their read-back as integration reads them, and the generated pin tables of `doc/integration.rst`. |
| `make rc-fit` | Fits the layer RC to both routed levels and writes `flow/lib/rc_fit.tcl` (run by hand after a routed build; every stage depends on that file). |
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
