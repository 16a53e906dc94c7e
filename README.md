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

![layout](runs/r10_layout.png)

The design is **not signed off**. Release 1.0 hands it over from r09
(flow of commit 9d9e5fc, RTL of bd14352), whose sign-off run ends in
SIGNOFF FAIL. The latest run, r10 (RTL of 4826741, flow of 0ecb775), was
built from a clean build folder and also ends in SIGNOFF FAIL: it closes
the register match, clock-pin slew, shift setup and the M6 width rule and
cuts shift hold from -105.2 to -17.9 ps, but its tree came out worse
(a fault of the tree stage, fixed at 5ce16bb and not yet routed) and its
ECO did not finish routing. Routing, LVS, IR drop, the bench on RTL and
netlists, equivalence, crossings, mutants and coverage pass in both; what
is still open stands below and in `signoff/pending`, each with its figure
and cause.

## Targets and results

Figures are extracted, at SS with 5% OCV unless a row says otherwise,
from r09 (`runs/r09_clock_wires_and_hold.rst`) and r10
(`runs/r10_setup_stand_in_and_eco.rst`), neither with the ECO, and from
the bench on the RTL of 4826741.

| target | limit | r09 (release 1.0) | r10 (latest) |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 | **-320.5 ps, 141 endpoints** (HB4 cells of the shift FF hold session) | **-346.9 ps, 185 endpoints** (hold chains spread along `pcs_rx_data` wires); TT **-101.1 ps** |
| setup, `shift`, SS | slack >= 0 | **-15.7 ps** | met (+18.3 ps) |
| hold, `func`, SS / TT / FF | slack >= 0 | **-26.4 / -19.4 / -17.7 ps** | **-25.2 / -18.0 / -20.9 ps** |
| hold, `shift`, SS / TT / FF | slack >= 0 | **-105.2 / -70.7 / -68.5 ps** | **-8.5 / -13.9 / -17.9 ps** |
| insertion clk_link / clk_sw / clk_rb, SS | <= 350 / 420 / 420 ps | **441.0 / 437.8 / 429.8 ps (missed after four attempts)** | **594.9 / 437.2 / 461.7 ps** |
| insertion, FF | <= 350 / 420 / 420 ps | 307.5 / 282.7 / 278.2 ps | **370.9** / 279.7 / 292.7 ps |
| skew within each domain, SS | <= 80 ps | 70.6 / 57.2 / 61.7 ps | **202.0** / 39.8 / 78.5 ps |
| crossing skew, SS / FF | <= 80 ps | 50.2 / 58.5 ps | **182.0 / 105.5 ps** |
| clock-pin slew, TT | <= 60 ps (sign-off) | **72.2 ps on 7 of 20,126 pins** | met |
| slew, SS | <= 250 ps | **188 pins over, worst 448 ps** | **186 pins over, worst 569 ps** (enable pins of clock gate copies) |
| SLVT share of cells | <= 28% | 20.10% | 26.05% (31,856 of 122,286) |
| outline | 1.6:1, long sides west and east, 52% | die 174.096 x 275.400 um (47,946 um2, locked 47,940 to 47,950), core 1.597:1, 52.17% at the floorplan, 62.00% routed | same outline, 52.13% at the floorplan, 63.18% routed |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | same |
| static IR drop, 5 mW per SRAM | <= 3% per rail | 1.16% VDD, 0.93% VSS | 1.05% (sign-off figure) |
| DRC, LVS | clean | LVS passes; **4 M6.W.3, 2 V1.S.2** | LVS passes; **4 V1.S.2** |
| power, workload at TT | reported | 92.1 mW, estimate | 95.0 mW, estimate |
| size | about 50,000 cells planned | 74,248 cells at synthesis, 113,788 routed | 74,024 at synthesis, 122,286 routed |
| register match (`signoff` rtl) | every register matched | **24 registers of `u_tx_issue.peer_credits_q[1]`** | met |
| gate simulation | every run passes | passes | passes |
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

Closed in r10, against r09:

- The register match of `signoff` rtl. Synthesis had taken the per-VC
  credit registers of `u_tx_issue` for a memory and widened it, so the
  flop named for VC 1 held VC 4. Each VC now keeps its own register.
- Clock-pin slew at TT (72.2 ps on 7 pins in r09).
- Setup in `shift` at SS, which the shift SS session now repairs.
- DRC rule M6.W.3, from the double width that the clock trunks no longer
  get.

Closed in r08 and r09, against r07: the buffer between the `clk_link` pin
and the divider flops, reset removal in `shift`, scan shift through all
16 chains, gate simulation of test=errors, the outline held at its frozen
value, clock-pin slew on 2,282 of r07's 2,289 pins, and the east-port arcs
of the `func` timing models.

Open, each in `signoff/pending` with its figure and cause:

- Clock insertion at SS: best 441.0 / 437.8 / 429.8 ps (r09) against
  350 / 420 / 420 after four attempts (r03, r04, r05 to r08, r09). The
  divided trees start behind `clk_link` by the divider and the crossing
  skew limit makes `clk_link` follow them. The clock layer range takes
  only for the nets above the leaves, which the global router alone
  applies it to, and the leaf nets, 80% of the clock wire, are routed as
  signals on M2 and M3. Design review C1 proposes one tree for the three
  clocks, an RTL change not made. r10's tree is worse (594.9 ps, 202.0 ps
  of `clk_link` skew), because the tree stage delayed leaf drivers that
  also fed lower leaves at their inputs. That is fixed at 5ce16bb, tried
  at the tree stage on r10's placement, and not yet routed.
- Setup at SS: -346.9 ps in `func` in r10, on hold chains at
  `u_rx_link.beat_data` that legalization spread along the
  `pcs_rx_data` wires (768 ps for 16 buffers against the 25 ps a buffer
  counted). r09's -320.5 ps came from HB4 cells of the shift FF session,
  which r10's shift repair no longer puts on func paths.
- Hold in both modes and slew at SS, which the ECO stage repairs on
  extracted wires. In r10 the slow ECO took setup to +2.0 ps and hold to
  +3.2 ps on its estimate, but detailed routing stopped twice on a pin
  without access and then started over with 102,150 markers at 45 GB, and
  it was stopped. Shift hold is -17.9 ps (r10), from -105.2 ps.
- DRC: 4 markers of V1.S.2 (r10) left by detailed routing.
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
for the last of these, which bd14352 had not cleared.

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
| `make flow-final` | the flow to GDS: tree, hold repair in both modes, route, the ECO on the routed database (slew, setup and hold, one corner a session), final report and GDS |
| `make signoff` | the flow to GDS, then side by side the own scripts on the final database, the hand-off views and the whole `signoff run` (about four hours from a clean checkout, half of it in routing; r10's ECO did not finish, see its record) |
| `make -o flow-eco flow-final`, `make -o flow-final signoff` | the final stage and sign-off on the routed database without the ECO, as r09 and r10 were signed off |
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
views come from r09's routed database. Main has moved on since: a clean
`make signoff` builds r10's RTL and flow, whose views were built and
checked too but whose tree is worse than r09's, so release 1.0 stays at
r09 until a run betters it. `make signoff` and then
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
