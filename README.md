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

![Bank partition 46dc15c, signed off: four SRAMs, the logic in the middle column, the channels and the south strip](runs/adf_bank_final.png)

The **bank partition `adf_bank` is signed off**: a whole `signoff run signoff/adf_bank.toml`
with the lock compared says SIGNOFF PASS (28 checks passed, 6 not applicable) on the bank
whose ECO, finish and views were made by the flow of commit 46dc15c (its earlier stages are
those of the build of 1078db9, which 46dc15c did not change), run in a worktree of that
commit on 2026-12-22 (`runs/third-build.rst`). **The top `yreka_adf`, and so the design, is
not signed off.** Its last whole run (second rebuild, flow of 89db931) failed drc alone with
18 M4.S.2 markers at the bank's SRAM-grid vias; the bank has taken those vias out since
1078db9, but the top built on that bank this session did not reach a whole run: after a
clean route (0 markers) its ECO stage crashed OpenROAD in a second repair round, and the
first round's database was lost with it. The flow now saves that database and keeps the
second round from the move that crashed (8759445). The bank's views were found to leave the
timing derates out of their input checks (11 to 15 ps of setup at SS), which made the top's
timing through them kinder than flat timing; views that carry them, the SDC read after the
parasitics in every stage, and a layer RC refitted to the last routed builds are in the flow
since bbb466e and have not been through a finished build. Correlation and stage-to-stage fail
at both levels. Figures below name their builds.

## Targets and results

Each figure names the run and commit that made it. Run records are in `runs/`. "Bank 46dc15c"
is the bank of `runs/third-build.rst`: synthesis to detailed route on the flow of 1078db9,
ECO, finish and views on the flow of 46dc15c, and a whole `signoff run --record` with the lock
compared (`runs/signoff.csv`); "bank 1078db9" is the same bank before that ECO. "Top 1078db9"
is the top built on bank 1078db9 in the same record, to detailed route (its ECO crashed).
"Bank 89db931" and "top 89db931" are the two levels of the second rebuild
(`runs/second-rebuild.rst`), each through a whole `signoff run --record`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps (1.1 GHz), SS 0.63 V 100 C | bank: setup SS +35.4, TT +178.7, FF +216.3 ps; hold SS +35.0, TT +20.3, FF +10.3 ps, both modes; shift setup +4.74 ns (bank 46dc15c). Top: setup SS +19.8, TT +126.7, FF +176.7 ps; hold SS +31.8, TT +18.9, FF +9.7 ps, both modes, through the bank's views (top 89db931) | `signoff run` |
| Placed setup at SS | within about 5% of the period | bank +65.8 ps (1078db9, as on 89db931); top +57.4 ps (1078db9) | `make place-LEVEL` |
| Setup and hold after the tree | met, 10 ps hold margin | bank SS +35.3, FF hold +8.6 ps, 19,155 cells (1078db9); top SS +22.1, FF hold +10.0 ps, SS skew 63.7 ps, 35,127 cells (1078db9) | `make clock-LEVEL` |
| Setup and hold at global route | met | bank SS +14.2, FF hold -6.1 ps (1078db9); top SS +11.8, FF hold -4.9 ps (1078db9); no overflow at either level | `make groute-LEVEL` |
| Extracted setup and hold | met | bank route stage SS +35.8, FF hold -4.3 ps (1078db9); ECO first round +35.4 and +4.7 ps, second round +35.4 and +10.3 ps (46dc15c). Top route stage SS -7.2, FF hold -10.8 ps (1078db9); ECO first round +3.95 and +8.55 ps, then the stage crashed (top 1078db9); the last finished top: +19.1 and +9.7 ps after its ECO (89db931). Flat timing of both levels: -17.74 ps at SS into bank 3 on the second rebuild; with that top and bank 1078db9 a scratch run passes in func (setup +5.1 ps, hold across the banks +15.01 ps) | route and ECO stage reports; `make flat-timing` |
| Detailed routing | no marker | bank: 15,562 markers after the first pass, none after the eighth, 28.3 min on 8 threads (1078db9); ECO rounds of 45 and 5 cells routed clean in 17.3 and 15.9 min on 4 threads (46dc15c). Top: 9,239 after the first pass, none after the fifth, 77.1 min on 10 threads; ECO route of 198 nets clean in 78.8 min (1078db9). Sign-off's routing check passes on bank 46dc15c and top 89db931 | `make route-LEVEL`, `make eco-LEVEL` |
| DRC and LVS | clean | bank: drc clean on its 36 of 130 windows, lvs clean (bank 46dc15c; three more window draws clean on 89db931). Top: lvs clean; drc 18 M4.S.2 on 317 of 1,581 windows, at the bank's SRAM-grid vias that bank 1078db9 no longer has (top 89db931; no whole run of a top on bank 1078db9) | `signoff run` |
| Static IR drop | 0.7% in a bank, 1.8% top | bank 0.227% VDD, 0.236% VSS (46dc15c); top 1.765% VDD (inside bank 5), 1.542% VSS (89db931) | `signoff run` |
| Clock slew at register pins | 60 ps at TT | bank 53.4 ps (46dc15c; bank 1078db9 read 60.345 ps at one pin, which failed its run); top 25.9 ps (89db931) | `signoff run` |
| Port registers against their mean arrival | within 5% of the period (45.5 ps) | bank 42.4 ps at SS (46dc15c); top 29.9 ps at SS (89db931) | `signoff run` |
| Signal slew and capacitance | 0.32 ns, Liberty limits | bank: no pin over, worst 0.2775 ns at SS (46dc15c); top: no pin over, worst 0.3036 ns at SS (89db931); flat, no pin over in any mode and corner (second rebuild) | `signoff run`, `make flat-timing` |
| Match result to operand bus | at most 9 cycles | 9 cycles in every bench run | `signoff run` |
| Throughput | one lookup set, 1,024 bits, per cycle | 1.0 set and 1,024 bits per cycle | `signoff run` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run`; in CI |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 95.0% at both levels (bank 68785a2; top 587fa3b); both levels' mutant checks pass in the runs of 89db931 | `signoff run`; in CI |
| Gate-level runs | every run on both netlists | 24 of 24 at both levels (bank 46dc15c, top 89db931) | `signoff run` |
| Logic proofs of the final netlists | equal to synthesis and RTL | equiv, rtl, structure, crossings pass at both levels (bank 46dc15c, top 89db931) | `signoff run` |
| Scan | every flop on a chain of at most 1,000, one clock a chain | bank 4 chains of 818, shifted on the final netlist (bank 68785a2, make scan-chains-adf_bank and scan-shift-adf_bank); top with its banks 40 chains and 31,040 flops (first build, 3f8fb5d) | `make scan-chains-LEVEL`, `make scan-shift-LEVEL` |
| Reset | no control output unknown after reset | passes on the RTL, from all-X | `scripts/reset_xcheck.sh`; in CI |
| SLVT share | at most 32% of cells | bank 4.4% of 19,809 cells (46dc15c, ECO stage report); top 5.0% of 35,676 (89db931) | `make slvt-LEVEL` |
| Bank utilization | 53% | 53.7% of the core less SRAMs and halos at placement (bank 89db931, whose placement bank 1078db9 repeats), 58.5% after the ECO (bank 46dc15c, stage report) | `make utilization-adf_bank`, ECO stage report |
| Channels | at most 12 um | top 5.18 um; bank side channels 11.0 um | `scripts/check_floorplan.tcl` in CI |
| Outline | bank at most 12,020 um2, top 157,600 um2 | bank 12,019 um2, top 157,590 um2; the goals pass at both levels (89db931) | `signoff run` goals |
| Power | reported | bank 31.03 mW at TT on the workload run (46dc15c); top 290.71 mW with each bank at that figure (89db931) | `signoff run` |
| Estimates against extraction | 5% capacitance per layer, 95% of long nets within 10% | bank: capacitance within 5% on every layer (worst M3 +4.31%); 75.9% of 1,417 nets over 50 um within 10% on the global-route estimate, 59.4% on the placement estimate (1078db9 route). Top: capacitance +10.55% on M2 to -9.81% on M5; 72.2% of 12,054 long nets within 10% on the global-route estimate (89db931). Layer RC refitted to bank 1078db9 and top 89db931 in bbb466e; the unfinished rebuild's bank route on it (8759445): capacitance within 0.7% on every layer, 74.6% of 1,511 long nets | `make correlation-LEVEL` |
| Stage-to-stage slack | no endpoint worse by over 15 ps | bank: 5 endpoints, SRAM inputs and one clock-gate enable (1078db9 route); 1 on the unfinished rebuild's bank route (8759445). Top: 45 endpoints, 40 of them port paths from placement to the tree (1078db9, to route) | `make stage-slack-LEVEL` |
| Sign-off | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 28 passed, lock compared (46dc15c; bank 1078db9 failed clocks by 0.35 ps). Top: SIGNOFF FAIL, 28 passed, drc failed (89db931); no whole run since | `signoff run`, `runs/third-build.rst` |

Cell counts: a bank has 18,292 synthesized cells and 3,272 scan flops behind 176 byte gates
and their 113 twins; 17,857 cells placed, 19,155 after its tree, 19,759 routed and 19,809
after the ECO (bank 46dc15c). The top's own logic is 29,693 cells placed, 35,127 after its tree
and 35,730 routed (top 1078db9); the last finished top had 35,676 after its ECO (89db931).

The bank's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both SDC) were
written by `make views-adf_bank` from bank 68785a2, with a manifest, and read back by
`make views-readback-adf_bank`: PASS. No view of the later builds has been written or read
back; since bbb466e the Liberty views' input checks are tables over the input transition that
carry the bank's own derates.

## What is closed and what is open

Closed: the specification, interface and review documents; the reference model and the
self-checking testbench, with coverage and mutants in CI; the full RTL at both levels (frozen);
the constraints of both modes, with the SRAM's setup and hold checks derated by 10% like its
arcs; the flow from RTL to GDS at both levels, with the ECO stage in the chain; the layer RC
fitted to extraction (`make rc-fit`); **the bank partition, signed off** (bank 46dc15c, and
banks 89db931 and 68785a2 before it); every check of the top's last whole run but drc (top
89db931); the project's reset, scan chain and scan shift checks, in CI.

Open:
- The top's sign-off. Its last whole run (top 89db931) failed drc with 18 M4.S.2 markers at the
  bank's SRAM-grid vias, which the bank has left out since 1078db9; the top built on that bank
  routed clean, and its ECO stage then crashed OpenROAD in a second repair round (signal 11 in
  the setup repair's buffer removal), losing the first round's database. Since 8759445 the
  first round is saved and the second round neither starts for setup over zero nor removes
  buffers. Both levels are to be built again on the current flow, then the whole runs.
- The bank's views left the timing derates out of their input checks, so the top's timing into
  a bank was 11 to 15 ps kinder at SS than flat timing (the second rebuild's -17.74 ps flat miss
  into bank 3). Views that carry them are in the flow since bbb466e (scratch: +2.43 ps through
  them against +5.1 ps flat); no top has been repaired on them.
- Flat timing: no top of the current flow has a final database.
- The rebuild on the current flow (8759445) stopped short with the session: its bank routed
  clean (extracted SS +69.2 ps), and its ECO left 603 router markers on the nets that the ECO
  itself made, which a full reroute on the guides did not clear; its global route also showed
  a byte gate's clock net rerouted long by the repair rounds (FF hold -109.5 ps there), which
  the ECO's clock rescue then took in hand (`runs/third-build.rst`). Neither is traced.
- Estimates against extraction at both levels: 75.9% (bank 1078db9) and 72.2% (top 89db931) of
  long nets within 10% on the global-route estimate against 95%. The layer RC refit of bbb466e
  brings each layer's capacitance to the last builds; the delay share needs more than that.
- Stage-to-stage: bank 5 endpoints (SRAM inputs behind hold buffers that the tree's skew to the
  SRAM clocks needs, and one clock-gate enable); top 45, 40 of them port paths, whose input
  delay counts from the clock edge on ideal clocks at placement and whose nets carry the hold
  buffers that a 0 ps minimum input delay needs at FF after the tree.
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
its inputs changes. The bank of 1078db9 ran at `THREADS=8` to detailed route and 6 for its
ECO, its ECO of 46dc15c at 4; the top of 1078db9 at 6 to placement and 10 from the tree.
At a fixed thread count a build repeated every figure on one machine; on the replaced machine
of 2026-12-22 the bank's global route, and every figure after it, came out differently from
the same inputs (`runs/second-rebuild.rst`).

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
