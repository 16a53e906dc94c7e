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

![layout](runs/r12_layout.png)

The design is **not signed off**. Release 1.0 hands it over from r09
(flow of commit 9d9e5fc, RTL of bd14352), whose sign-off run ends in
SIGNOFF FAIL. The latest run, r12 (RTL of 4793b40, flow of b8ab119, no
ECO), is r11, built from a clean build folder, rerun from the hold stage.
It ends in SIGNOFF OPEN, every failed item listed, and is not signed
off, but much closer than r10: func setup -35.5 ps at SS
(r10: -346.9 ps), hold within 3.2 ps in func and 11.4 ps in shift
(r10: 25.2 and 17.9 ps), slew and shift setup met, crossing skew within
41.2 ps, SLVT 20.33%. Routing, LVS,
IR drop, the bench on RTL and netlists, equivalence, the register match,
crossings, mutants and coverage pass; what is still open stands below and
in `signoff/pending`, each with its figure and cause. The picture is r12's
routed block with the supplies hidden.

## Targets and results

Figures are extracted, at SS with 5% OCV unless a row says otherwise,
from r09 (`runs/r09_clock_wires_and_hold.rst`) and r12
(`runs/r12_mode_nets.rst`, which follows
`runs/r11_word_crossing_and_chains.rst`), neither with the ECO, and from
the bench on the RTL of 4793b40.

| target | limit | r09 (release 1.0) | r12 (latest) |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 | **-320.5 ps, 141 endpoints** (HB4 cells of the shift FF hold session) | **-35.5 ps, 48 endpoints** (transmit CRC data term); TT met |
| setup, `shift`, SS | slack >= 0 | **-15.7 ps** | met |
| hold, `func`, SS / TT / FF | slack >= 0 | **-26.4 / -19.4 / -17.7 ps** | **-3.2 / -2.3 / -2.1 ps** (2 scan inputs) |
| hold, `shift`, SS / TT / FF | slack >= 0 | **-105.2 / -70.7 / -68.5 ps** | **-5.9 / -9.7 / -11.4 ps** |
| insertion clk_link / clk_sw / clk_rb, SS | <= 350 / 420 / 420 ps | **441.0 / 437.8 / 429.8 ps (missed after four attempts)** | **445.9 / 436.2 / 446.1 ps** (latest register) |
| insertion, FF | <= 350 / 420 / 420 ps | 307.5 / 282.7 / 278.2 ps | met (clock report at FF passes) |
| skew within each domain, SS | <= 80 ps | 70.6 / 57.2 / 61.7 ps | 62.3 / 42.5 / 70.4 ps |
| crossing skew, SS / FF | <= 80 ps | 50.2 / 58.5 ps | 41.2 ps at SS; FF passes |
| clock-pin slew, TT | <= 60 ps (sign-off) | **72.2 ps on 7 of 20,126 pins** | met |
| slew, SS | <= 250 ps | **188 pins over, worst 448 ps** | met |
| SLVT share of cells | <= 28% | 20.10% | 20.33% (25,344 of 124,649) |
| outline | 1.6:1, long sides west and east, 52% | die 174.096 x 275.400 um (47,946 um2, locked 47,940 to 47,950), core 1.597:1, 52.17% at the floorplan, 62.00% routed | same outline, 52.13% at the floorplan, 64.27% routed |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | same |
| static IR drop, 5 mW per SRAM | <= 3% per rail | 1.16% VDD, 0.93% VSS | 0.98% (sign-off figure) |
| DRC, LVS | clean | LVS passes; **4 M6.W.3, 2 V1.S.2** | LVS passes; **2 V1.S.2** |
| power, workload at TT | reported | 92.1 mW, estimate | 93.8 mW, estimate |
| size | about 50,000 cells planned | 74,248 cells at synthesis, 113,788 routed | 74,024 at synthesis, 124,649 routed |
| register match (`signoff` rtl) | every register matched | **24 registers of `u_tx_issue.peer_credits_q[1]`** | met |
| gate simulation | every run passes | passes | passes (24 of 24) |
| scan shift through every chain | passes | 16 of 16 chains | 16 of 16 chains |
| divider phase, four-state reset check | passes | passes | passes |
| `tx_cycles_per_flit`, `rx_cycles_per_flit` | <= 8.0 | 8.0, 8.0 | 8.0, 8.0 |
| `replay_resume_idle_beats` | 0 | 0 | 0 |
| `nak_to_replay_cycles` | <= 32 | 31 | 31 |
| bench runs | every run passes | 17 of 17 `signoff` bench items | 17 of 17 |
| mutants | 85% / 70% of control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| coverage | 90% lines and branches | 99.7% lines, 99.2% branches | 99.7% lines, 99.2% branches |

Figures that involve the SRAM rest on its typical-only timing view and are
estimates, and so does the power figure. Flat timing across a hierarchy
does not apply, since the block is one flat level.

## Closed and open

Closed in r11 and r12, against r10: setup in `func` at TT and in
`shift` at SS, slew at SS and TT, and the crossing skew (182.0 to
41.2 ps) and `clk_link` skew (202.0 to 62.3 ps) that r10's tree stage
fault had made. The hold check of the word registers into the gearbox is
now made against the `clk_link` edge before the load, since the gearbox
gates never pass the edge on which `clk_rb` rises; a bench assertion
shows it. Hold chains are threaded from driver to load after
legalization; in shift, `scan_clk` is delayed at the `clk_rb` and
`clk_sw` muxes by what the divider gives those clocks in func; and the
constant `scan_mode` nets, which `repair_design` leaves alone, are
buffered. Chain buffers went from 26,425 (r10) to 19,953, and the gearbox
inputs' from 13,238 to 6,624.

Closed in r10, against r09: the register match of `signoff` rtl,
clock-pin slew at TT, setup in `shift` at SS (open in r11 by
6.5 ps, met again in r12), and DRC rule M6.W.3. Closed in r08 and r09, against r07: the
buffer between the `clk_link` pin and the divider flops, reset removal in
`shift`, scan shift through all 16 chains, gate simulation of
test=errors, the outline held at its frozen value, clock-pin slew on
2,282 of r07's 2,289 pins, and the east-port arcs of the `func` timing
models.

Open, each in `signoff/pending` with its figure and cause:

- Clock insertion at SS: r12 445.9 / 436.2 / 446.1 ps against
  350 / 420 / 420 (r09's 441.0 / 437.8 / 429.8 ps is the best after four
  attempts, r03, r04, r05 to r08 and r09). The divided trees start behind
  `clk_link` by the divider and the crossing skew limit makes `clk_link`
  follow them, and the leaf nets, most of the clock wire, are routed as
  signals on M2 and M3. Design review C1 proposes one tree for the three
  clocks, an RTL change not made.
- Setup in `func` at SS: -35.5 ps (48 endpoints) on the transmit CRC data
  term, whose launch register's tree branch is about 50 ps later than the
  capture's.
- Hold: -3.2 ps in `func` on two scan inputs and -11.4 ps in `shift` at
  FF on `u_replay_ctrl` inputs from `u_rx_link`, where routing took more
  than the hold stage's 15 and 25 ps of margin. The ECO stage, which would
  repair these on extracted wires, is off: a detailed route in a new
  session routes every net again, so each corner costs a whole route, and
  r10's did not finish.
- DRC: 2 markers of V1.S.2 left by detailed routing, at the same places
  in r11 and r12.
- A ninth received beat after an idle cycle counts as a CRC error of its
  own while the eight beats before it stay delivered (design review B1).

## RTL freeze

The RTL was frozen at commit eab680c, which every run from r02 to r07
uses, with a die of 174.096 x 275.400 um (47,946 um2) around a core of
169.776 x 271.080 um (46,023 um2). The floorplan script writes that outline
and the floorplan check holds the placed design to it, and the locked
limits hold the die area between 47,940 and 47,950 um2. From the freeze an
RTL change needs a reason from a report, a review or a failing test.
Commit bd14352, used by r08 and r09, changed it for three such reasons:
the nine-beat flit (B1, failing run test=errors), the wait state after
`presetn` (B2, failing run test=resets), and register names of
`u_tx_issue` that the `signoff` rtl check could not match. Commit 4826741,
used by r10, keeps each VC's credit register in its own generate block
for the last of these, which bd14352 had not cleared. Commit 4793b40,
used by r11, adds the simulation-only assertion on which the gearbox hold
check rests; a `translate_off` pragma keeps it out of synthesis.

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
| `make flow-final` | the flow to GDS: tree, hold repair in both modes, route, final report and GDS; the ECO stage on the routed database is off (`LLR_ECO = 0`, see `flow/flow.mk`) |
| `make signoff` | the flow to GDS, then side by side the own scripts on the final database, the hand-off views and the whole `signoff run` (about three hours from a clean checkout: r11 took 2 min of synthesis, 17 of placement, 13 of tree, 17 of hold repair, 60 of routing, 15 of final stage and 55 of sign-off with 4 jobs beside another route; r12 routed in 56 min and signed off in 32) |
| `make LLR_ECO=1 flow-final` | the flow with the ECO stage, which in its present form routes every signal net again for each corner; not run in that form |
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
views come from r09's routed database. Main has moved on since: r12, built by
`make signoff`, betters r09 on every timing item but clock insertion, and
its views were built and checked too (`make views` passes), but it is not
signed off either, so release 1.0 stays at r09. `make signoff` and then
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
