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

![layout](runs/r21_layout.png)

The RTL at the head of the repository is release 1.2's with eight repairs
found at the ports and the event counts registered ahead of the counters.
Its layout r21 (`runs/r21_goback_cover.rst`, picture above) is release
1.4. It was built by this checkout's flow from synthesis, and `make signoff
SIGNOFF_FLAGS=--record` on it ended in SIGNOFF PASS (27 groups pass; lock,
frozen, antenna, rebuilt, levels, faults and record not applicable) with
every own script and the views check passing. `signoff run --release` on
the same database, in a run of its own, ended in SIGNOFF PASS as well
(see Release 1.4 below). No target of the specification is open.

Insertion is judged on the late arrival at SS with 5% OCV, the condition of
the limits, and on that measure r20 and r21 meet all three clock limits
(table below).

## Targets and results

Figures are extracted, at SS with 5% OCV unless a row says otherwise, from
each layout's `make signoff SIGNOFF_FLAGS=--record`, read from that run's
reports, with its own scripts on the same final database
(`runs/r20_walk_slew.rst`, `runs/r21_goback_cover.rst`). `runs/signoff.csv`
holds r21's figures.

| target | limit | r20 (release 1.3) | r21 (release 1.4) |
|---|---|---|---|
| setup, `func`, SS | slack >= 0 | +11.4 ps; TT +264.9 ps | +15.8 ps; TT +242.3 ps |
| setup, `shift`, SS | slack >= 0 | +3,782.6 ps | +3,859.1 ps |
| hold, `func`, SS / TT / FF | slack >= 0 | +24.4 / +12.9 / +7.0 ps | +32.1 / +19.4 / +9.8 ps |
| hold and removal, `shift`, SS / TT / FF | slack >= 0 | +24.4 / +12.9 / +7.0 ps | +11.1 / +6.8 / +0.3 ps |
| insertion clk_link / clk_sw / clk_rb, SS, late arrival | <= 350 / 420 / 420 ps | 342.4 / 335.0 / 326.4 ps | 337.1 / 337.9 / 332.2 ps |
| insertion, FF, late arrival | <= 350 / 420 / 420 ps | 245.9 / 237.4 / 223.2 ps | 237.2 / 238.3 / 227.0 ps |
| skew within each domain, SS, midway latency | <= 80 ps | 50.0 / 37.7 / 33.4 ps | 42.6 / 56.8 / 35.9 ps |
| crossing skew, SS / FF, midway latency | <= 80 ps | 27.5 / 26.5 ps | 50.0 / 34.7 ps |
| clock-pin slew, TT | <= 60 ps (sign-off) | 51.40 ps | 48.44 ps |
| slew, SS | <= 250 ps | met, worst 206.1 ps | met, worst 202.6 ps |
| SLVT share of cells | <= 28% | 13.01% (14,891 of 114,433) | 12.34% (14,128 of 114,458) |
| outline | 1.6:1, long sides west and east, 52% | die 174.096 x 275.400 um (47,946 um2); 52.77% at the floorplan, 63.26% routed (route check) | same die; 52.76% at the floorplan, 63.29% routed |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supplies on M8 and M9 | same |
| static IR drop, 5 mW per SRAM | <= 3% per rail | 1.05% (7.32 mV) | 1.08% (7.54 mV) |
| DRC, LVS | clean | deck clean (258 rules), routing check clean; LVS passes | same |
| power, workload at TT | reported | 91.0 mW, estimate | 90.5 mW, estimate |
| size | about 50,000 cells planned | 75,921 cells at synthesis, 114,433 routed | 75,766 cells at synthesis, 114,458 routed |
| register match (`signoff` rtl) | every register matched | met | met |
| gate simulation | every run passes | passes (24 of 24) | passes (24 of 24) |
| scan shift through every chain | passes | 16 of 16 chains | 16 of 16 chains |
| divider phase, four-state reset check | passes | passes | passes |
| `tx_cycles_per_flit`, `rx_cycles_per_flit` | <= 8.0 | 8.0, 8.0 | 8.0, 8.0 |
| `replay_resume_idle_beats` | 0 | 0 | 0 |
| `nak_to_replay_cycles` | <= 32 | 31 | 31 |
| bench runs | every run passes | 17 of 17 `signoff` bench items | 17 of 17 |
| mutants | 85% / 70% of control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| coverage | 90% lines and branches | 99.8% lines, 99.4% branches | 99.8% lines, 99.4% branches |

Figures that involve the SRAM rest on its typical-only timing view and are
estimates, and so does the power figure. Flat timing across a hierarchy
does not apply, since the block is one flat level.

## Closed and open

Repaired in the RTL at the head (r21's, release 1.4), each with a bench
step that passes on the head's RTL (`tb/README.rst`). The steps of the
first seven fail on release 1.2's RTL. The last one's step fails on release
1.3's RTL and was not run on release 1.2's, whose compare is the same.

- The east handshake outputs and `xb_eg_link_up` clear on the `clk_sw`
  edge that registers `rst_sw`, from the sequencer's hold, not one `clk_sw`
  cycle later.
- The receive store gives a place only to the flits that it keeps. A
  short, bad, dropped or discarded flit leaves its place to the next one,
  so no flit is dropped while `xb_ig_ready` stays high and the store
  allowance holds as specified. The two beat registers that this needs add
  about 480 flops.
- In selective mode a burst of bad flits is answered by one NAK cell, and
  no cell goes out for a NAK whose ranges have all arrived.
- The ACK timer compares the credit counts with the last cell's, so no
  cell follows with nothing changed.
- `pcs_tx_data` is zero whenever `pcs_tx_valid` is low, in `rst_n` too.
- In selective mode a range beyond the received numbers that the expected
  number steps over still counts as missing, so a bad flit during the
  steps asks for a NAK and the NAK timer keeps running. The two steps for
  this also fail on the RTL of 05cd744.
- Two bad flits judged in one `clk_sw` cycle count twice in
  `RX_CRC_ERRORS` or `RX_FEC_ERRORS`. The counts are registered on
  `clk_sw` ahead of the counters' adders, which gives the adders a whole
  `clk_sw` cycle and makes a counter step one `clk_sw` cycle later.
- In go-back mode a NAK in the `clk_sw` cycle after a pointer load is
  compared with the loaded pointer. A NAK of a number ahead of the oldest
  unacknowledged flit, in a cell whose ACK is stale or out of the window,
  no longer replaces a replay timeout's go-back, which left the flits
  before it waiting a whole `REPLAY_TIMEOUT`.

Insertion is judged on the late arrival. The tree's nets above the leaf
drivers are routed at 160 nm with 72 nm spacing on M6 and M7, set at the
tree stage, the `pclk` tree is matched to `clk_link` on a global route
with those layers, and the latest path is budgeted stage by stage in the
specification.

Open: no target and no item of `signoff/pending`, which is empty.

Weaknesses, listed and not fixed:

- A ninth received beat after an idle cycle counts as a CRC error of its
  own while the eight beats before it stay delivered (design review B1).
- A good flit that is discarded for its number and finds its place in the
  store in use is counted in `RX_DROPS`, as the counter table says, not in
  `RX_SEQ_ERRORS`.
- The RTL keeps a copy of each phase register for every unit with gates
  of its own, but synthesis merges them, so one register per clock drives
  all of its gate enables through repair buffers.
- The hold stage's shift query reads 5,000 paths, so some func inputs
  between the `pclk` and `clk_link` trees can stay under the 40 ps target
  between trees before routing (192 in r16).
- The tree stage fixes its entry buffers beside the muxes without their
  row's orientation, and the final stage flips them in place.
- The tree stage does not bound the routed slew of the `pclk` leaves at
  their register clock pins. Two leaf nets reached 210.6 ps in r19, one
  74.5 ps in r20 and one 92.6 ps in r21 (SS), and the ECO moved those pins
  behind a new buffer on each net. Nor does it keep a register near its
  gate copy. In r21 one register 23 um from its copy read 121.2 ps at SS,
  and the ECO moved it behind a buffer as well.
- Detailed routing starts with Rect Only markers on the wide wires (256
  on M6 and 120 on M7 after r19's first pass) and holds one marker for
  several iterations before it clears it (seven in each of r19's routes).
- The global router drops the wide rule from a net that it cannot fit
  (GRT-0273), which is then routed at the default width: five nets on
  the tree stage's global route and four in the route stage in r21 (r20:
  three and one). The tree stage does not read which nets lost the
  rule.
- The final stage's step that drew r18's wide wires at 96 nm after the
  route is not needed with the rule set at the tree stage; it stays
  outside the build in `flow/retired/widen_clock_wires.tcl`, which says
  at which commits it ran (8764362 to 52d2483).
- The hold stage's shift repair is bounded by shift setup alone, and its
  hold buffers can land on func paths. In r21 func setup at SS on
  placement parasitics fell from +50.8 ps after the slow session to
  -75.2 ps after the shift sessions, at a `u_ack_ctrl.ctl_cell` input
  behind one of their hold buffers, and the ECO's setup repair at SS
  recovered it.
- Shift hold at FF has +0.3 ps in r21, on
  `u_clock_reset.link_in_reset` to the first flop of the status
  synchronizer in `u_apb_regs`.
- Eight mutants survive (26 of 30 and 16 of 20), listed in
  `tb/README.rst` with what a test would need. No new test for them was
  added.
- The flow's shift view leaves `scan_en` free and so also closes capture
  on `scan_clk`, which no sign-off mode times.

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
three buffers). Commit 3d2bf66, used by r16, gates the divided clocks from
the `clk_link` tree (design review C1 and rows N1 to N9), since the clock
report had failed insertion at SS through four tree attempts. Commit
cee8b93, used by r17, repairs six faults found at the ports against the
specification and the interface (commits dc1456f, 1fa1ccb, 8b093e9,
39cd8b6 and cee8b93), and the bench has a step for each that fails on
release 1.2's RTL. Ports are unchanged. Commit 05cd744, used by r18 and
r19, registers the event counts ahead of the counters after r17's
setup miss on those paths. Commit d31c94c, used by r20, keeps a range
missing while the expected number steps over received numbers, after two
bench steps showed a bad flit and the NAK timer lost during the steps.
Commit 8ace7af, used by r21, compares a go-back NAK in the cycle after a
replay pointer load with the loaded pointer, after a crafted cell showed a
NAK cutting a timeout's replay.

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
| `make flow-final` | the flow to GDS: tree, hold repair in both modes, route, the ECO stage on the routed database (extraction at SS and FF, func repair at both, shift hold repair at FF, one detailed route, and a slew check of that route at SS that stops the flow on any pin over 250 ps), final report and GDS; `LLR_ECO=0` leaves the ECO out |
| `make signoff` | the flow to GDS, then side by side the own scripts on the final database, the hand-off views and the whole `signoff run` (about five hours from a clean checkout: r21 took 2 min of synthesis, 12 of floorplan and placement, 50 of tree, 9 of hold repair, 76 of routing, 67 of ECO and 6 of the final stage, and its sign-off with `--record` 40); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `signoff run --release` must then run on its own, since `signoff` refuses `--release` with `--record` |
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

## Release 1.4

Release 1.4 hands r21 to chip integration. Its design is the RTL of
8ace7af with the flow of 48d0854 (`runs/r21_goback_cover.rst`), laid out
once from synthesis. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of 48d0854, every flow stage kept by its stamp, ended in SIGNOFF
PASS (27 groups pass) with every own script and the views check (8 of 8)
passing, and renewed `runs/signoff.csv`. `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release` on the same
database then ran `signoff run --release` on its own, which ended in
SIGNOFF PASS (29 groups pass, `lock` and `record` among them; frozen,
antenna, rebuilt, levels and faults not applicable), every own script
passing again. No target of the specification is open.

`make signoff` and then `make views` rebuild everything from a clean
checkout into `build/views`, as for release 1.3. What the top level needs
is in `doc/integration.rst`, with r21's figures. Release 1.4 is the commit
tagged `v1.4`.

Changes against release 1.3: the go-back NAK compared with the loaded
pointer (RTL, `llr_replay_ctrl`, ten more flops); a register clock
pin behind a clock gate copy moved to a buffer, and hold read again after
the slow session's setup repair and clock-pin step (ECO stage). Setup at
SS is +15.8 ps against +11.4 ps and `clk_link` insertion 337.1 ps against
342.4 ps, while shift hold at FF fell from +7.0 ps to +0.3 ps.

## Release 1.3

Release 1.3 hands r20 to chip integration. Its design is the RTL of
d31c94c with the flow of bc640ca (`runs/r20_walk_slew.rst`), laid out once
from synthesis for all the repairs listed under Closed and open. `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout of e40282a,
every flow stage kept by its stamp, ended in SIGNOFF PASS (27 groups pass)
with every own script and the views check (8 of 8) passing, and renewed
`runs/signoff.csv`. `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff/release` on the same database then ran `signoff
run --release` on its own, which ended in SIGNOFF PASS (29 groups pass,
`lock` and `record` among them; frozen, antenna, rebuilt, levels and
faults not applicable), every own script passing again. No target of the specification
is open.

`make signoff` and then `make views` rebuild everything from a clean
checkout into `build/views`: the GDS with the SRAM abstracts drawn in, the
abstract LEF, Liberty models at SS and FF for `func` and `shift` (each
written in a session with its corner alone, from the constraints without
`set_driving_cell` and `set_load`), the netlists with and without physical
cells, the SPEF, the SDC of both modes, the crossing-skew reports at SS and
FF, and `manifest.txt` with the SHA-256 of each. Its integration notes,
with r20's figures, are `doc/integration.rst` at that commit. Release 1.3
is commit 2ccba70, tagged `v1.3`.

Changes against release 1.2: the seven repairs at the ports and the
registered event counts (RTL); insertion judged on the late arrival at SS
with 5% OCV (clock report); the tree's upper nets on a wide rule of 160 nm
width and 72 nm spacing on M6 and M7, set at the tree stage, and `pclk`
matched to `clk_link` on a global route with it (tree stage); shift hold
chains at the scan inputs and setup repair with margin (ECO stage); and
the ECO's slew repair on the global route with a slew check of its route
(ECO stage). With them release 1.3 meets the `clk_link` insertion limit
that release 1.2 missed, for 2,730 more routed cells (114,433 against 111,703) and setup at SS of
+11.4 ps against +25.3 ps.

## Release 1.2

Release 1.2 hands r16 to chip integration. Its design is the RTL of
3d2bf66 with the flow of 74618f3 (`runs/r16_one_clock_tree.rst`). `make
signoff SIGNOFF_FLAGS=--record` built it from synthesis and ended with
SIGNOFF PASS and every own script passing except the views, whose
east-port script then learned the divided gates. `make signoff
SIGNOFF_FLAGS=--release` on the same database, every flow stage kept by
its stamp, ended with `signoff run --release` in SIGNOFF PASS (29 groups pass, `record` among them) and every
own script passing, the views check among them (8 of 8). No target of the
specification is open.

`make signoff` and then `make views` rebuild everything from a clean
checkout into `build/views`: the GDS with the SRAM abstracts drawn in, the
abstract LEF, Liberty models at SS and FF for `func` and `shift` (each
written in a session with its corner alone, from the constraints without
`set_driving_cell`), the netlists with and without physical cells, the
SPEF, the SDC of both modes, the crossing-skew reports at SS and FF, and
`manifest.txt` with the SHA-256 of each. Its integration notes, with r16's
figures, are `doc/integration.rst` at that commit. Release 1.2 is commit
debe1ee, tagged `v1.2`; release 1.1 stays buildable at 39a9923
(`v1.1`).

Changes against release 1.1: the divided clocks gated from one `clk_link`
tree (RTL, constraints, tree, shift timing in the flow), the ECO's split of
a clock net at its largest driver, the final stage's orientation check, and
the views' east-port script. With them insertion at SS is met, the hold
chains fell from 28,628 to 9,372 buffers, the cells from 133,728 to
111,703, the SLVT share from 24.37% to 15.00% and the workload power from
94.2 to 90.6 mW (estimates).

## Release 1.1

Release 1.1 handed r15 to chip integration. Its design is the RTL of
b50c23d with the flow of bad49c8, built by `make signoff
SIGNOFF_FLAGS=--record` at fb1cf88 (`runs/r15_hold_fix_signoff.rst`).
`signoff run --release` on r15's database, in a run of its own, ended in
SIGNOFF PASS (29 groups pass, `record` among them; frozen, antenna,
rebuilt, levels and faults not applicable). One target of the
specification is open and is not judged by `signoff`: the clock insertion
at SS of `clk_link` (432.8 ps against 350) and `clk_sw` (420.6 ps against
420), in `signoff/pending` with its cause; the top's clock budget must
allow for it. Its `make signoff` ended in FAIL on that own check, so it
was not signed off. Release 1.1 is commit 39a9923, tagged `v1.1`.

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
