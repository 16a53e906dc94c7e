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

![layout](runs/r09_layout.png)

The design is **not signed off**. Release 1.0 hands it over from the best
routed database, r09 (flow of commit 9d9e5fc, RTL of bd14352), whose
sign-off run ends in SIGNOFF FAIL. Routing, LVS, IR drop, the bench on
RTL and netlists, equivalence, crossings, mutants and coverage pass;
what is still open stands below and in `signoff/pending`, each with its
figure and cause.

## Targets and results

Figures come from r09 (`runs/r09_clock_wires_and_hold.rst`), extracted,
at SS with 5% OCV unless a row says otherwise, and from the bench on the
RTL of bd14352.

| target | limit | measured | run |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 | **-320.5 ps, 141 endpoints**, on HB4 cells that the FF hold session put on `clk_sw` to `clk_link` paths (-186.5 ps in r08, from the shift sessions) | r09 |
| setup, `shift`, SS | slack >= 0 | **-15.7 ps, 2 endpoints** (`u_clock_reset.phase_mark` to `reset_hold`) | r09 |
| hold, `func`, SS / TT / FF | slack >= 0 | **-26.4 / -19.4 / -17.7 ps** on the routed database, no ECO | r09 |
| hold, `shift`, SS / FF | slack >= 0 | **-105.2 / -68.5 ps**, `rst_n` into its synchronizer | r09 |
| removal, `shift` | slack >= 0 | met | r08, r09 |
| skew within each domain, SS | <= 80 ps | 70.6 / 57.2 / 61.7 ps (clk_link / clk_sw / clk_rb) | r09 |
| skew within each domain, FF | <= 80 ps | 54.1 / 36.5 / 47.7 ps | r09 |
| insertion clk_link / clk_sw, clk_rb, SS | <= 350 / 420 ps | **441.0 / 437.8 / 429.8 ps (missed after four attempts)** | r09 |
| insertion, FF | <= 350 / 420 ps | 307.5 / 282.7 / 278.2 ps | r09 |
| crossing skew, SS / FF | <= 80 ps | 50.2 / 58.5 ps | r09 |
| port register skew, SS | <= 50 ps (sign-off) | met (50.7 ps on 2 registers in r08) | r09 |
| clock-pin slew, TT | <= 60 ps (sign-off) | **72.2 ps on 7 of 20,126 pins** (2,289 pins in r07) | r09 |
| slew, SS | <= 250 ps | **188 pins over, worst 448 ps** on the ENA pins of `u_rx_buffer` bank gate copies, no ECO | r09 |
| SLVT share of cells | <= 28% | 20.10% (22,874 of 113,788) | r09 |
| outline | 1.6:1, long sides west and east, 52% | die 174.096 x 275.400 um (47,946 um2, locked 47,940 to 47,950), core 1.597:1, 52.17% at the floorplan, 62.00% routed | r09 |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supplies on M8 and M9 (route check) | r09 |
| static IR drop, 5 mW per SRAM | <= 3% per rail | 1.16% VDD, 0.93% VSS (ideal supplies on the 16 M9 pin straps of each rail) | r09 |
| DRC, LVS | clean | LVS passes; **4 markers of M6.W.3 and 2 of V1.S.2**, which stock blocks do not break | r09 |
| power, workload at TT | reported | 92.1 mW, estimate | r09 |
| size | about 50,000 cells planned | 74,248 cells at synthesis, 113,788 routed with the tree, hold and repair cells | r09 |
| `tx_cycles_per_flit`, `rx_cycles_per_flit` | <= 8.0 | 8.0, 8.0 | bench, test=workload |
| `replay_resume_idle_beats` | 0 | 0 | bench |
| `nak_to_replay_cycles` | <= 32 | 31 | bench |
| divider phase after every reset release and scan exit | passes | passes | tests/divider_phase, r09 |
| scan shift through every chain | passes | 16 of 16 chains on the final netlist | r08, r09 |
| four-state reset check | passes | passes | tests/xcheck, r09 |
| bench runs | every run passes | 12 of 12 runs (17 of 17 `signoff` bench items) on the RTL | bench, RTL bd14352, r09 |
| gate simulation | every run passes | every run on the synthesis and final netlists (r08 failed test=resets on the epoch after a scan shift, a bench expectation fixed at 8405ce9) | r09 |
| register match (`signoff` rtl) | every register matched | **24 of 20,139 registers of `u_tx_issue.peer_credits_q[1]` not proved** | r09 |
| mutants | 85% / 70% of control | 27 of 30 (90%), 17 of 20 (85%) | `signoff` mutants, r09 |
| coverage | 90% lines and branches | 99.7% lines, 99.2% branches | `signoff` coverage, RTL bd14352 |

Figures that involve the SRAM rest on its typical-only timing view and are
estimates, and so does the power figure. Flat timing across a hierarchy
does not apply, since the block is one flat level.

## Closed and open

Closed in r08 and r09, against r07:

- The buffer between the `clk_link` pin and the divider flops, for the
  clocks tree and port buffer items.
- Reset removal in `shift` (-68.2 ps in r07).
- Scan shift through all 16 chains of the final netlist, with each lockup
  latch on its source flop's clock net (chain 4 failed in r07).
- Gate simulation of test=errors on the netlists, and the seed-2 beat of
  r07, a bench fault.
- The outline, written into the floorplan script at its frozen value and
  held by the floorplan check and the locked die area goal.
- The SLVT share, counted with the hold chain buffers: 18.07%.
- Clock-pin slew at TT on 2,282 of the 2,289 pins of r07.
- The east-port arcs of the `func` timing models, now against `clk_link`.

Open, each in `signoff/pending` with its figure and cause:

- Clock insertion at SS: 441.0 / 437.8 / 429.8 ps against 350 / 420 /
  420 after four attempts (r03, r04, r05 to r08, r09). The divided trees
  start behind `clk_link` by the divider, the crossing skew limit makes
  `clk_link` follow them, and the clock layer range set for routing did
  not take (61.8% of the clock wire on M2 and M3). Design review C1
  proposes one tree for the three clocks, an RTL change not made.
- Setup at SS, -320.5 ps in `func`: hold cells of the FF hold session
  (HB4, about 110 ps each at SS) on `clk_sw` to `clk_link` paths. The next
  run should keep them out of that session.
- Hold in both modes and slew at SS on the routed database, which the ECO
  stage repairs on extracted wires. The ECO was not run on r09, and on r08
  it stopped on a pin without access, which the ECO now handles. Shift
  hold at `rst_n` fell to -105.2 ps because the shift sessions left out the
  D pin of the synchronizer's first stage with every scan flop's.
- Clock-pin slew at TT: 72.2 ps against 60 on 7 of 20,126 pins.
- DRC: 4 markers of M6.W.3 from the trunks' double width on M6 (an even
  multiple of the minimum) and 2 of V1.S.2 left by detailed routing.
- The register match of `signoff` rtl: 24 of 20,139 registers,
  `u_tx_issue.peer_credits_q[1]`, are not proved equal to the RTL's, while
  the equivalence check passes. The cause was not found.
- A ninth received beat after an idle cycle counts as a CRC error of its
  own while the eight beats before it stay delivered (design review B1).

## RTL freeze

The RTL was frozen at commit eab680c, which every run from r02 to r07
uses, with a die of 174.096 x 275.400 um (47,946 um2) around a core of
169.776 x 271.080 um (46,023 um2). The floorplan script writes that outline
and the floorplan check holds the placed design to it, and the locked
limits hold the die area between 47,940 and 47,950 um2. From the freeze an
RTL change needs a reason from a report, a review or a failing test.
Commit bd14352 is the one change since, used by r08 and r09, for three such
reasons: the nine-beat flit (B1, failing run test=errors), the wait state
after `presetn` (B2, failing run test=resets), and the register names of
`u_tx_issue` that the `signoff` rtl check could not match.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(see `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), KLayout with its Python module, Verilator and Icarus
Verilog. `make model` also needs rumur, which its script installs from
Debian. No item of `signoff/pending` is a fault of the `signoff` command.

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
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty for each corner and mode, netlists, SPEF, SDC, the crossing-skew report, then the views check |
| `make flow-picture` | the layout picture of the routed block, supplies hidden, in `build/flow/layout.png` |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `usakos_llr` |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | own checks: divider phase, four-state reset check, floorplan, scan shift, clock report, SLVT share, route check, views, and the protocol models' cases |
| `models/` | Murphi models of the link protocol and the issue pipeline |
| `constraints/` | SDC for `func` and `shift`, and the scan ports in `func` |
| `flow/` | ORFS settings and hooks: scan swap, floorplan, power grid, placement, scan stitching, clock tree, hold repair, routed timing report, final report, hand-off views |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, records and `signoff.csv` |

## Release 1.0

Release 1.0 hands the block to chip integration with open items. Its
design is the RTL of bd14352 with the flow of commit 9d9e5fc, and its
views come from r09's routed database. A clean `make signoff` also runs
the ECO stage on the routed database, which r09 did not reach, so its
figures will differ from r09's. `make signoff` and then
`make views` rebuild everything from a clean checkout into
`build/views`: the GDS with the SRAM abstracts drawn in, the abstract LEF,
Liberty models at SS and FF for `func` and `shift`, the netlists with and
without physical cells, the SPEF, the SDC of both modes, the crossing-skew
reports at SS and FF, and `manifest.txt` with the SHA-256 of each. The
views check (`tests/views_check`) reads each view back. What the top level
needs is in `doc/integration.rst`.

The block is not signed off, and `signoff run --release` was not run,
since items are open. Each stands in `signoff/pending` and above with its
figure and cause.

Release 1.0 is commit 6548e50, tagged `v1.0`.
