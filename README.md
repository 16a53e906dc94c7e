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

![layout](runs/r15_layout.png)

r15 is **signed off**: its whole `signoff run` ends in SIGNOFF PASS
(28 groups pass, the rest not applicable), with setup and hold met in both
modes at SS, TT and FF, clock-pin slew at TT within 60 ps, DRC clean and
LVS passing (`runs/r15_hold_fix_signoff.rst`). r15 is the RTL of b50c23d
through the flow of bad49c8, built by `make signoff` at fb1cf88. One
target of the specification stays open, judged by the project's own
clock report, not by `signoff`: the clock insertion at SS of `clk_link`
and `clk_sw` (432.8 and 420.6 ps against 350 and 420), missed after four
tree attempts and listed in `signoff/pending` with its cause. So
`make signoff` ends in FAIL on that one own check. Release 1.1 hands r15
to chip integration (see the release notes below); release 1.0 was r09.
The picture is r15's routed block with the supplies hidden.

## Targets and results

Figures are extracted, at SS with 5% OCV unless a row says otherwise,
from r09 (`runs/r09_clock_wires_and_hold.rst`, no ECO) and r15
(`runs/r15_hold_fix_signoff.rst`, with the ECO), and from the bench on
the RTL of b50c23d in r15's sign-off run.

| target | limit | r09 (release 1.0) | r15 (release 1.1) |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 | **-320.5 ps, 141 endpoints** (HB4 cells of the shift FF hold session) | +4.1 ps; TT +237.5 ps |
| setup, `shift`, SS | slack >= 0 | **-15.7 ps** | +48.6 ps |
| hold, `func`, SS / TT / FF | slack >= 0 | **-26.4 / -19.4 / -17.7 ps** | +24.4 / +17.7 / +8.7 ps |
| hold, `shift`, SS / TT / FF | slack >= 0 | **-105.2 / -70.7 / -68.5 ps** | +10.2 / +6.5 / +6.5 ps |
| insertion clk_link / clk_sw / clk_rb, SS | <= 350 / 420 / 420 ps | **441.0 / 437.8 / 429.8 ps** | **432.8 / 420.6 ps**, 415.6 ps (latest register; missed after four attempts) |
| insertion, FF | <= 350 / 420 / 420 ps | 307.5 / 282.7 / 278.2 ps | 292.7 / 267.7 / 268.3 ps |
| skew within each domain, SS | <= 80 ps | 70.6 / 57.2 / 61.7 ps | 72.7 / 53.0 / 72.7 ps |
| crossing skew, SS / FF | <= 80 ps | 50.2 / 58.5 ps | 51.0 / 67.3 ps |
| clock-pin slew, TT | <= 60 ps (sign-off) | **72.2 ps on 7 of 20,126 pins** | 49.02 ps at worst |
| slew, SS | <= 250 ps | **188 pins over, worst 448 ps** | met |
| SLVT share of cells | <= 28% | 20.10% | 24.37% (32,593 of 133,728) |
| outline | 1.6:1, long sides west and east, 52% | die 174.096 x 275.400 um (47,946 um2, locked 47,940 to 47,950), core 1.597:1, 52.17% at the floorplan, 62.00% routed | same outline, 52.14% at the floorplan, 65.84% routed |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | same |
| static IR drop, 5 mW per SRAM | <= 3% per rail | 1.16% VDD, 0.93% VSS | 1.08% (7.57 mV, sign-off figure) |
| DRC, LVS | clean | LVS passes; **4 M6.W.3, 2 V1.S.2** | clean; LVS passes |
| power, workload at TT | reported | 92.1 mW, estimate | 94.2 mW, estimate |
| size | about 50,000 cells planned | 74,248 cells at synthesis, 113,788 routed | 74,089 at synthesis, 133,728 routed |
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

Closed in r15, against r14: clock-pin slew at TT (61.69 ps on one pin to
49.02 ps at worst), and with it the last item that `signoff` judged open.
r15 ran main's hold stage, whose shift chains read the clock-tree
membership with unescaped names, so that every func input reached from
another tree got its 40 ps target (23,078 chain buffers in the shift FF
session against r13's 17,746), and the shift constraints that bound the
paths out of the divider's held flops. Hold in both modes rose to at
least +6.5 ps at every corner, the SLVT share to 24.37% and the cell count
to 133,728. The ECO's new clock-driver step found no register clock pin
over 60 ps at SS on r15's route and sized nothing: r14's pin is still the
worst, on the same leaf net and driver, at 49.02 ps, so the slew closed
with that net's new route, and the step has acted only in a trial on
r14's database.

Closed in r13 and r14, against r12: setup in `func` at SS (-35.5 to
+7.6 ps), hold in both modes (-3.2 and -11.4 to +3.4 ps at worst), the
V1.S.2 markers, and insertion on `clk_rb`. The transmit beat mux has a
copy of its lane selects for each 32-bit slice (r12's worst paths started
at one select register that drove 256 gates). The router keeps its V1
cuts 23 nm from the clock gates' own pin cuts, through V1 obstructions
that global routing puts in and detailed routing takes out. The ECO stage
on the routed database extracts SS and FF, repairs func at both and shift
hold at FF on the extraction, and routes once: on r13 it took func setup
at SS from -64.9 to +7.6 ps with 12 added or resized cells, and on r15
from -65.5 to +4.1 ps. The shift constraints bound the paths out of the
divider's flops, which `scan_mode` holds through shift, to one `scan_clk`
period, as they did the path into them; the divider-phase bench checks
that hold with `clk_link` running.

Closed in r11 and r12, against r10: setup in `func` at TT and in
`shift` at SS, slew at SS and TT, and the crossing skew (182.0 to
41.2 ps) and `clk_link` skew (202.0 to 62.3 ps) that r10's tree stage
fault had made. Closed in r10, against r09: the register match of
`signoff` rtl and DRC rule M6.W.3. Closed in r08 and r09, against r07:
the buffer between the `clk_link` pin and the divider flops, reset
removal in `shift`, scan shift through all 16 chains, gate simulation of
test=errors, the outline held at its frozen value, and the east-port arcs
of the `func` timing models.

Open, in `signoff/pending` with its figure and cause:

- Clock insertion at SS, judged by the own clock report
  (`tests/clock_report`): r15 432.8 / 420.6 / 415.6 ps against
  350 / 420 / 420, so `clk_rb` is met, `clk_sw` is 0.6 ps over and
  `clk_link` 82.8 ps over (r09's 441.0 / 437.8 / 429.8 ps after the fourth
  attempt; r11 to r15 changed no tree structure). The divided trees start
  behind `clk_link` by the divider, and the crossing skew limit makes
  `clk_link` follow them. Design review C1 proposes one tree for the three
  clocks, an RTL change not made.

Weaknesses, listed and not fixed:

- A ninth received beat after an idle cycle counts as a CRC error of its
  own while the eight beats before it stay delivered (design review B1).
- The flow's shift view leaves `scan_en` free, so that shift paths get
  hold repair, while sign-off holds it at 1; sign-off's shift figures
  above are the ones that count.
- The ECO's clock-driver step has not acted in a routed run.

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
check rests; a `translate_off` pragma keeps it out of synthesis. Commit
b50c23d, used by r13, gives each 32-bit slice of the transmit beat mux its
own copy of the four lane-select registers, since r12's worst setup paths
started at one of them (`u_tx_link.data_lane[0]`, 256 mux gates behind
three buffers).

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
| `make flow-final` | the flow to GDS: tree, hold repair in both modes, route, the ECO stage on the routed database (extraction at SS and FF, func repair at both, shift hold repair at FF, one detailed route), final report and GDS; `LLR_ECO=0` leaves the ECO out |
| `make signoff` | the flow to GDS, then side by side the own scripts on the final database, the hand-off views and the whole `signoff run` (about four hours from a clean checkout: r13 took 2 min of synthesis, 16 of placement and 14 of tree, and r15 16 of hold repair, 57 of routing, 55 of ECO, 5 of the final stage and 26 of sign-off); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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

## Release 1.1

Release 1.1 hands r15 to chip integration. Its design is the RTL of
b50c23d with the flow of bad49c8, built by `make signoff
SIGNOFF_FLAGS=--record` at fb1cf88 (`runs/r15_hold_fix_signoff.rst`).
`signoff run --release` on r15's database, in a run of its own, ended in
SIGNOFF PASS (29 groups pass, `record` among them; frozen, antenna,
rebuilt, levels and faults not applicable). One target of the
specification is open and is not judged by `signoff`: the clock insertion
at SS of `clk_link` (432.8 ps against 350) and `clk_sw` (420.6 ps against
420), in `signoff/pending` with its cause; the top's clock budget must
allow for it (`doc/integration.rst`). Release 1.1 is commit 39a9923,
tagged `v1.1`.

`make signoff` and then `make views` rebuild everything from a clean
checkout into `build/views`: the GDS with the SRAM abstracts drawn in, the
abstract LEF, Liberty models at SS and FF for `func` and `shift` (each
written in a session with its corner alone, from the constraints without
`set_driving_cell`), the netlists with and without physical cells, the
SPEF, the SDC of both modes, the crossing-skew reports at SS and FF, and
`manifest.txt` with the SHA-256 of each. The views check
(`tests/views_check`) read each of r15's views back and passed (8 of 8).
What the top level needs is in `doc/integration.rst`, with r15's figures.

Changes against release 1.0: the register match of `u_tx_issue`, the
lane-select copies of the transmit beat mux, V1 keep-outs at the clock
gates' pin cuts, the ECO stage on the routed database, hold chains with a
margin between clock trees, and the shift constraints on the divider's
held flops; with them setup, hold, slew, clock-pin slew and DRC, which
release 1.0 missed, are met.

## Release 1.0

Release 1.0 handed the block to chip integration with open items, from
r09's routed database (the RTL of bd14352 with the flow of commit
9d9e5fc), whose sign-off run ended in SIGNOFF FAIL; `signoff run
--release` was not run for it. Release 1.0 is commit 6548e50, tagged
`v1.0`.
