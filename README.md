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

![placement](runs/r02_place.png)

The design is **not signed off**. It is synthesized and placed at full size
on the designed floorplan, and a trial global route has no overflow. A clock
tree was built only as a trial on a copy of the placed database. Detailed
routing, GDS and the whole sign-off run have not been done yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| setup, `func`, SS, 5% OCV | slack >= 0 | placed, ideal clocks: clk_link +33.4 ps, clk_sw +351.7 ps, clk_rb +661.4 ps, pclk +4150 ps | r02 |
| setup, `shift` | slack >= 0 | not measured | |
| hold, SS and FF | slack >= 0 | placed, before the tree and hold repair: SS +2.4 ps, FF -6.2 ps | r02 |
| skew within each domain | <= 80 ps | trial tree, placement parasitics: 71 / 48 / 51 ps at SS, 70 / 43 / 37 ps at FF | r03 |
| insertion clk_link / clk_sw, clk_rb | <= 350 / 420 ps | trial tree: **464 / 464 / 460 ps at SS (missed)**, 302 / 295 / 290 ps at FF | r03 |
| crossing skew at SS and FF | <= 80 ps | trial tree: 51 ps at SS, 45 ps at FF | r03 |
| SLVT share of cells | <= 28% | 13.9% at synthesis, 8.93% after the trial tree | r02, r03 |
| outline | 1.6:1, long sides west and east, 52% | core 169.8 x 271.1 um (1.597:1), 52.22% | r02 |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow; trial global route on M2 to M7, no overflow | r02 |
| static IR drop, 5 mW per SRAM | <= 3% per rail | not measured | |
| size | about 50,000 cells planned | 74,329 cells with buffers and SRAMs, 69,222 logic cells (NAK_RANGES 8) | r02 |
| `tx_cycles_per_flit` | <= 8.0 | 8.0 | bench, test=workload |
| `rx_cycles_per_flit` | <= 8.0 | 8.0 | bench, test=workload |
| `replay_resume_idle_beats` | 0 | 0 | bench |
| `nak_to_replay_cycles` | <= 32 | 31 | bench |
| divider phase after every reset release and scan exit | passes | passes | tests/divider_phase |
| scan shift through every chain | passes | passes on the 16 chains of the trial tree database | r03 |
| bench runs | every run passes | 11 of 12; the resets run is pending (below) | bench |

Figures that involve the SRAM rest on its typical-only timing view and are
estimates. The clock figures of r03 use placement parasitics and are
estimates too. The bench figures come from `signoff run --only bench` on
the RTL of the landing commit.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(see `signoff help`), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator and Icarus Verilog. `make model` also needs rumur,
which its script installs from Debian.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks (`.ci/run`): lock, design and bench by `signoff`, the divider-phase simulation, and the flow through placement with the floorplan check and the early sign-off |
| `make bench` | lock, design and bench |
| `make model` | the two Murphi protocol models (outside CI, about 10 minutes) |
| `make divider`, `make xcheck` | the divider-phase simulation and the four-state reset check |
| `make flow-place`, `make flow-check`, `make early` | the flow to placement, the floorplan and scan check, the early sign-off |
| `make signoff` | the whole sign-off run |

The test command is `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `usakos_llr` |
| `sim/` | simulation models of the SRAM and the clock-gate cell |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | own checks: divider phase, four-state reset check, floorplan, scan shift, clock report, SLVT share, and the protocol models' cases |
| `models/` | Murphi models of the link protocol and the issue pipeline |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS settings and hooks: scan swap, floorplan, power grid, placement, clock tree |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |

## Open items

- Clock tree, routing, GDS and a whole `signoff run` in both modes.
- Scan stitching is written and tested on a copy of the placed database, but not yet a hook of the flow, so the flow's placed database has unstitched scan flops.
- Clock insertion misses its SS limit on all three clocks in the trial tree (r03).
- The resets run of the bench expects no wait state on an APB access whose setup phase falls in the first two pclk cycles after `presetn` rises. The interface gives that access one wait state, so the run's check is to be changed; it stands in `signoff/pending`. Mutants are not yet in CI, since they need every bench run to pass.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and the crossing-skew report.
- Coverage and the RTL freeze.

Flat timing across a hierarchy does not apply, since the block is one flat
level.
