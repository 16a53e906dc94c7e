# Usakos-LLR

Usakos-LLR is the link-level retry slice of one port of a scale-up
accelerator switch, built as one flat ASAP7 block (`usakos_llr`) with a
1.0 GHz link clock at SS (0.63 V, 100 C). It sits at the die edge between
the port's PCS/FEC (west) and the run to the central crossbar (east). Fresh
flits from the crossbar get a sequence number and a CRC-64 and are kept in
a replay buffer of eight 256x128 SRAMs until the far end acknowledges them.
Bad or missing flits are replayed by go-back or selective replay. Received
flits are checked and passed to the crossbar, and acknowledgements, NAKs and
credits travel in control cells. `clk_sw` (500 MHz) and `clk_rb` (250 MHz)
are divided on the block from `clk_link`, and an APB port on `pclk` holds
the timers, thresholds and counters.

![layout](runs/r07_layout.png)

The design is **not signed off**. It is routed at full size on the designed
floorplan, with GDS, and two whole `signoff run`s in both modes at SS, TT
and FF are recorded (r06 and r07, SIGNOFF FAIL). Setup is met in both modes,
and routing, DRC and LVS pass in r07. Every remaining miss stands in
`signoff/pending` with its figure and cause. The RTL changed after r07
(bd14352), and r08, with the flow's answers to r07's misses, has reached
the end of hold repair and is not yet routed (runs/r08_clock_gates_and_hold.rst).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup, `func`, SS, 5% OCV, extracted | slack >= 0 | met | r07 |
| setup, `shift` | slack >= 0 | met | r07 |
| hold, `func`, SS and FF | slack >= 0 | **-45.2 ps at SS, -29.9 ps at FF**, from the scan ports and from clk_link into clk_sw | r07 |
| hold and removal, `shift` | slack >= 0 | **-61.5 ps hold, -68.2 ps removal at SS** | r07 |
| skew within each domain | <= 80 ps | 54.5 / 53.1 / 66.3 ps at SS, 35.3 / 45.5 / 51.2 ps at FF (clk_link / clk_sw / clk_rb, extracted) | r07 |
| insertion clk_link / clk_sw, clk_rb | <= 350 / 420 ps | **394.8 / 425.7 / 430.5 ps at SS (missed)**, 248.0 / 266.1 / 266.4 ps at FF | r07 |
| crossing skew at SS and FF | <= 80 ps | 78.0 ps at SS, 44.4 ps at FF | r07 |
| clock-pin slew at TT | <= 60 ps (sign-off) | **115.4 ps on 2,289 of 20,123 pins** | r07 |
| SLVT share of cells | <= 28% | 19.05% (18,083 of 94,937) | r07 |
| outline | 1.6:1, long sides west and east, 52% | core 169.8 x 271.1 um (1.597:1), 52.22% at the floorplan, 56.72% routed | r07 |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supplies on M8 and M9 (route check) | r07 |
| static IR drop, 5 mW per SRAM | <= 3% per rail | passes (`signoff` ir, ideal supplies on the M9 pins) | r07 |
| DRC, LVS | clean | pass (`signoff` routing, drc, lvs) | r07 |
| size | about 50,000 cells planned | 74,321 cells at synthesis, 69,222 logic cells (NAK_RANGES 8); 94,937 with the tree and hold cells | r02, r07 |
| `tx_cycles_per_flit` | <= 8.0 | 8.0 | bench, test=workload |
| `rx_cycles_per_flit` | <= 8.0 | 8.0 | bench, test=workload |
| `replay_resume_idle_beats` | 0 | 0 | bench |
| `nak_to_replay_cycles` | <= 32 | 31 | bench |
| divider phase after every reset release and scan exit | passes | passes | tests/divider_phase |
| scan shift through every chain | passes | **15 of 16 chains on the final netlist; chain 4 fails** on a lockup latch clocked from a later gate copy (all 16 passed in r06) | r07 |
| bench runs | every run passes | 12 of 12 | bench, RTL bd14352 |
| gate simulation | every run passes | five runs failed at seed 2 on the final netlist of r07, on a bench fault since fixed (a beat sent before reset acted); not rerun | r07 |
| mutants | 85% / 70% of control | 27 of 30 (90%), 17 of 20 (85%) | `signoff` mutants, RTL bd14352 |
| coverage | 90% lines and branches | 99.7% lines, 99.2% branches | `signoff` coverage, RTL bd14352 |

Figures that involve the SRAM rest on its typical-only timing view and are
estimates, and so does the power figure (`signoff` power, r07). The bench figures
come from `signoff run --only bench` on the RTL of the landing commit. Flat
timing across a hierarchy does not apply, since the block is one flat
level.

## RTL freeze

The RTL was frozen at commit eab680c, which every run from r02 to r07
uses. The outline that the measured utilization
gives is a die of 174.096 x 275.400 um (47,946 um2) around a core of
169.776 x 271.080 um (46,023 um2), and the core area stands as a goal in
`signoff/usakos_llr.toml`. From here an RTL change needs a reason from a
report, a review or a failing test. Commit bd14352 is the one change since,
for three such reasons: the nine-beat flit (B1, failing run test=errors),
the wait state after `presetn` (B2, failing run test=resets), and the
register names of `u_tx_issue` that the `signoff` rtl check could not match.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(see `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), KLayout, Verilator and Icarus Verilog. `make model` also
needs rumur, which its script installs from Debian.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (`.ci/run`): lock, design, bench, mutants and coverage by `signoff`, the divider-phase simulation, and the flow through placement with the floorplan check and the early sign-off |
| `make bench` | lock, design and bench |
| `make model` | the two Murphi protocol models (outside CI, about 10 minutes) |
| `make divider`, `make xcheck` | the divider-phase simulation and the four-state reset check |
| `make flow-place`, `make flow-check`, `make early` | the flow to placement, the floorplan and scan check, the early sign-off |
| `make flow-final` | the flow to GDS: tree, hold repair in both modes, route, the ECO on the routed database (slew and hold, one corner a session), final report and GDS |
| `make signoff` | the flow to GDS, the own scripts on the final database, the hand-off views and the whole `signoff run` (about three hours from a clean checkout) |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty for each corner and mode, netlists, SPEF, SDC, the crossing-skew report |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `usakos_llr` |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | own checks: divider phase, four-state reset check, floorplan, scan shift, clock report, SLVT share, route check, and the protocol models' cases |
| `models/` | Murphi models of the link protocol and the issue pipeline |
| `constraints/` | SDC for `func` and `shift`, and the scan ports in `func` |
| `flow/` | ORFS settings and hooks: scan swap, floorplan, power grid, placement, scan stitching, clock tree, hold repair, routed timing report, final report, hand-off views |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, records and `signoff.csv` |

## Open items

- Clock insertion at SS misses on all three clocks (394.8 / 425.7 / 430.5 ps, r07) after three attempts (r03, the r04 trials, r05 to r07): the farthest registers lie about 360 um of wire from the north clock pins. r08 delays `clk_link` at its root to keep the crossings within 80 ps, which adds to its insertion.
- r08 carries the flow's answers to the r07 misses (clock gate copies and their slew, the divider buffer, hold in both modes, lockup latch clocks, slew margin, the ECO stage on the routed database) but was stopped after hold repair. Routing, the ECO, GDS and a whole sign-off of r08 are still to run (`make signoff`), and the pending list still gives the r07 figures.
- The hold stage of r08 added 15,214 SLVT chain buffers, about three times r05's, because the shared leaf aim removed the offset that gave the 1,024-bit word crossing its hold margin. Their SLVT share (limit 28%) was not counted.
- A ninth received beat after an idle cycle counts as a CRC error of its own while the eight beats before it stay delivered (design review B1).
- `signoff` rtl: 44 registers of `u_tx_issue` were not matched to the RTL in r07; the names change at bd14352 and the check has not been rerun on a layout.
- The `func` Liberty views have no arcs on the `xb_*` ports, since `write_timing_model` ties arcs to clock ports and `clk_sw` is generated inside the block (doc/integration.rst).
