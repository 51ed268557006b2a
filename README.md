# Yreka-ADF

Yreka-ADF is the action data fetch and alignment unit of one match-action stage of a 6.4 Tb/s
switch. Every core cycle it takes up to four table results from the match unit, turns each
pointer into bank rows, reads one, two or four 128-bit rows from eight SRAM banks, aligns
sub-row entries, and steers the bytes into a 512-bit operand bus with byte valids for the ALU
array. The 1,280-bit header vector passes beside it through two flop stages. It runs at
1.1 GHz on ASAP7 as eight hardened bank partitions (`adf_bank`, four 256x128 SRAMs each) and a
top (`yreka_adf`). Tables are written over AXI4-Lite on a 550 MHz clock, in idle slots, so
lookups never stall.

![Top level of the second rebuild (flow of 89db931, routed and through its ECO stage): eight banks around the spine, the spine shown by placement density](runs/yreka_adf_final.png)

![Bank partition of the second rebuild (flow of 89db931), signed off: four SRAMs, the logic in the middle column, the channels and the south strip](runs/adf_bank_final.png)

The **bank partition `adf_bank` is signed off**: a whole `signoff run signoff/adf_bank.toml`
in the checkout, with the lock compared, says SIGNOFF PASS (28 checks passed, 6 not
applicable) on the bank built from synthesis to GDS by the flow of commit 89db931 on
2026-12-22 (`runs/second-rebuild.rst`; it also passed on the flow of 68785a2). **The top
`yreka_adf`, and so the design, is not signed off.** Built on that bank with the same flow
(route 0 markers, ECO 0 markers, SS setup +19.1 ps, FF hold +9.7 ps), its whole sign-off run
says SIGNOFF FAIL with 28 checks passed and only drc failing: 18 M4.S.2 violations on the 317
windows the deck ran, traced to vias of the bank's SRAM grid 39 nm from the wires on SRAM 1's
pins; slack (setup 19.8 ps, hold 9.7 ps), ir (1.765% against 1.8%), electrical, clocks,
routing, lvs and levels pass. Flat timing across both levels misses setup by 17.74 ps at SS
into bank 3, traced to the bank views' scalar input checks. The fixes of both causes are in the
flow since commit 1078db9 and have not been through a rebuild; correlation at both levels and
stage-to-stage (bank 3 endpoints; the top's check cannot run) stay open. Figures below that
name older runs come from them.

## Targets and results

Each figure names the run and commit that made it. Run records are in `runs/`. "Bank 89db931"
and "top 89db931" are the two levels built from synthesis to GDS with the flow of commit
89db931 on 2026-12-22 (`runs/second-rebuild.rst`), each through a whole `signoff run --record`
in the checkout with the lock compared (`runs/signoff.csv`). Older builds: "bank 68785a2"
(signed off, `runs/bank-gate-twins.rst`, `runs/clean-rebuild.rst`) and "top 43b525c" (the clean
rebuild of `runs/clean-rebuild.rst`, whose whole run failed drc alone with 22 markers).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | bank: setup SS +29.2, TT +124.9, FF +146.5 ps; hold SS +33.4, TT +18.5, FF +10.2 ps, both modes; shift setup +4.65 ns (bank 89db931). Top: setup SS +19.8, TT +126.7, FF +176.7 ps; hold SS +31.8, TT +18.9, FF +9.7 ps, both modes, through the bank's views (top 89db931) | `signoff run` |
| Placed setup at SS | within about 5% of the period | bank +65.8 ps; top +60.8 ps (89db931) | `make place-LEVEL` |
| Setup and hold after the tree | met, 10 ps hold margin | bank SS +35.3 ps, 19,155 cells; top SS +20.3, FF hold +10.0 ps, SS skew 54.0 ps, 34,985 cells (89db931) | `make clock-LEVEL` |
| Setup and hold at global route | met | bank SS +20.4, FF hold +7.9 ps; top SS +23.1, FF hold +1.9 ps; no overflow at either level (89db931) | `make groute-LEVEL` |
| Extracted setup and hold | met | bank route stage SS +25.4, FF hold +4.9 ps, after the ECO stage +29.0 and +10.0 ps; top route stage SS +4.7, FF hold -1.3 ps, after the ECO stage +19.1 and +9.7 ps (89db931). Flat timing of both levels: setup -17.74 ps at SS into bank 3 (`cfg_addr[6]`), hold met (+9.68 ps, FF); with views whose input checks are tables over the input transition the same path reads -2.60 ps through the view (scratch, `runs/second-rebuild.rst`) | route and ECO stage reports; `make flat-timing` |
| Detailed routing | no marker | bank: 15,819 markers after the first pass, none after the eighth, 20.5 min on 8 threads; ECO route of 16 nets clean in 8.8 min. Top: 9,564 after the first pass, none after the fifth, 66 min on 10 threads; ECO route of 160 nets clean in 80.2 min (89db931). Sign-off's routing check passes at both levels | `make route-LEVEL`, `make eco-LEVEL` |
| DRC and LVS | clean | bank: drc clean (0 on its 36 of 130 windows, and on three more draws), lvs clean (bank 89db931). Top: lvs clean; drc 18 M4.S.2 on 317 of 1,581 windows, the bank's SRAM-grid vias at SRAM 1's pin edge (top 89db931; 22 on 43b525c, with 4 M6.W.3 that the single-width trunk removed) | `signoff run` |
| Static IR drop | 0.7% in a bank, 1.8% top | bank 0.229% VDD, 0.224% VSS; top 1.765% VDD (inside bank 5), 1.542% VSS (89db931) | `signoff run` |
| Clock slew at register pins | 60 ps at TT | bank 41.4 ps, top 25.9 ps (89db931) | `signoff run` |
| Port registers against their mean arrival | within 5% of the period (45.5 ps) | bank 43.1 ps at SS; top 29.9 ps at SS (89db931) | `signoff run` |
| Signal slew and capacitance | 0.32 ns, Liberty limits | bank: no pin over, worst 0.280 ns at SS; top: no pin over, worst 0.3036 ns at SS (89db931); flat, no pin over in any mode and corner | `signoff run`, `make flat-timing` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run` |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | `signoff run` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`; in CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% at both levels (bank 68785a2; top 587fa3b); both levels' mutant checks pass in the runs of 89db931 | `signoff run`; in CI |
| Gate-level runs | every run on both netlists | 24 of 24 at both levels (89db931) | `signoff run` |
| Logic proofs of the final netlists | equal to synthesis and RTL | equiv, rtl, structure, crossings pass at both levels (89db931) | `signoff run` |
| Scan | every flop on a chain of at most 1,000, one clock a chain | bank 4 chains of 818, shifted on the final netlist (bank 68785a2, make scan-chains-adf_bank and scan-shift-adf_bank); top with its banks 40 chains and 31,040 flops (first build, 3f8fb5d) | `make scan-chains-LEVEL`, `make scan-shift-LEVEL` |
| Reset | no control output unknown after reset | passes on the RTL, from all-X | `scripts/reset_xcheck.sh`; in CI |
| SLVT share | at most 32% of cells | bank 4.37% of 19,892 cells; top 5.0% of 35,676 (89db931) | `make slvt-LEVEL` |
| Bank utilization | 53% | 53.7% of the core less SRAMs and halos at placement, 58.7% after the ECO (bank 89db931) | `make utilization-adf_bank`, ECO stage report |
| Channels | at most 12 um | top 5.18 um; bank side channels 11.0 um | `scripts/check_floorplan.tcl` in CI |
| Outline | bank at most 12,020 um2, top 157,600 um2 | bank 12,019 um2, top 157,590 um2; the goals pass at both levels (89db931) | `signoff run` goals |
| Power | reported | bank 31.03 mW at TT on the workload run; top 290.71 mW with each bank at that figure (89db931) | `signoff run` |
| Estimates against extraction | 5% capacitance per layer, 95% of long nets within 10% | bank: capacitance within 5% on every layer (worst M3 +4.56%); 77.9% of 1,425 nets over 50 um within 10% on the global-route estimate, 61.0% on the placement estimate. Top: capacitance +10.55% on M2 to -9.81% on M5; 72.2% of 12,054 long nets within 10% on the global-route estimate, 70.4% on the placement estimate (89db931) | `make correlation-LEVEL` |
| Stage-to-stage slack | no endpoint worse by over 15 ps | bank: 3 endpoints, all SRAM inputs (2 place to tree, 1 tree to global route), none from global route to extraction (bank 89db931; 18 on 68785a2). Top: the check cannot run on 89db931 (its clock view reads 3.47 ps where the stage reported 20.3 ps); 2 endpoints place to tree on 43b525c | `make stage-slack-LEVEL` |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 28 passed, lock compared. Top: SIGNOFF FAIL, 28 passed, drc failed (89db931) | `signoff run`, `runs/second-rebuild.rst` |

Cell counts: a bank has 18,292 synthesized cells and 3,272 scan flops behind 176 byte gates
and their 113 twins; 17,857 cells placed, 19,155 after its tree, 19,871 routed and 19,892
after the ECO. The top's own logic is 29,703 cells placed, 34,985 after its tree, 35,513 routed
and 35,676 after the ECO (89db931).

The bank's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both SDC) were
written by `make views-adf_bank` from bank 68785a2, with a manifest, and read back by
`make views-readback-adf_bank` (netlist linked against the LEF and Liberty, SPEF annotating
every driver, both SDC read, GDS top cell at the LEF's size): PASS. Neither level's views have
been written from the builds of 89db931, and since 1078db9 the Liberty views carry input checks
as tables over the input transition, which no read-back has yet read.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
self-checking testbench, with coverage and mutants in CI; the full RTL at both levels (frozen);
the constraints of both modes, with the SRAM's setup and hold checks derated by 10% like its
arcs; the flow from RTL to GDS at both levels, with the ECO stage in the chain; the layer RC
fitted to extraction (`make rc-fit`); **the bank partition, signed off** (bank 89db931, and
bank 68785a2 before it); every check of the top's whole run but drc (top 89db931); the project's
reset, scan chain and scan shift checks, in CI.

Open:
- Top drc: 18 M4.S.2 markers in the whole run of top 89db931, at SRAM 1's pin edge inside every
  bank, where a via of the bank's SRAM grid ends 39 nm from the router's wire on the pin. The
  bank's power stage takes those vias out since 1078db9 (110 in a scratch run); both levels
  must be rebuilt and run again.
- Flat timing: setup -17.74 ps at SS into bank 3, because the bank's views gave every input
  check at 0 ps of input slew. Views with tables over the input transition are in the flow
  since 1078db9 (the path reads -2.60 ps through them on top 89db931, scratch); the top has
  not been repaired and routed on them, and about 15 ps of the gap to flat timing is not traced.
- Estimates against extraction at both levels: 77.9% (bank) and 72.2% (top) of long nets within
  10% on the global-route estimate against 95%; top capacitance up to 10.6% off on M2 and M5.
- Stage-to-stage: bank 3 endpoints, all SRAM inputs; the top's check cannot run on 89db931,
  because its clock view (both corners loaded) reads 3.47 ps where the clock stage reported
  20.3 ps and a session with SS alone reads 13.36 ps.
- The clock stage halves a wide byte along its longer side, which left one register across
  SRAM 1 from its half; the ECO stage gave it a clock buffer. A split that minimizes the larger
  half's span would remove the cause.
- Hand-off views of both levels from the final builds, the release (`doc/release.rst`, v1.0)
  and the integration notes' figures of the final run.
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
its inputs changes. The builds of 89db931 ran at `THREADS=8` (bank to detailed route), 6 (bank
ECO to views, top to placement) and 10 (top tree to finish). At a fixed thread count a build
repeated every figure on one machine; on the replaced machine of 2026-12-22 the bank's global
route, and every figure after it, came out differently from the same inputs
(`runs/second-rebuild.rst`).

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
