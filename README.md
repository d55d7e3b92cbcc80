# Kokanee-XBC

Kokanee-XBC is the cross-beam interference canceller of a multibeam
gateway's return-link demodulator, in IHP SG13G2. Four lanes, one per beam,
subtract the leakage of two neighbor beams from their own T/2-spaced samples
with a decision-directed LMS canceller of 8 complex taps per neighbor, then
derotate, slice (QPSK or 8PSK) and measure Gardner timing error, for up to 32
MF-TDMA carriers each. The top level holds the beam alignment buffers, the
slot-multiplexed beam bus and crossbar, the context table, the register port
and the glitch-free clock mux. The lane `xbc_lane` is hardened once and placed
four times in `xbc_top`. The block runs at 133.12 MHz (`func_w`) or 96 MHz
(`func_n`), with scan shift (`scan_shift`) on the same layout.

<img src="runs/xbc_top.png" width="480" alt="Routed top level: four lanes over the south strip, units colored">

**Status: not signed off.** The lane `xbc_lane` signs off (SIGNOFF PASS,
also with `--release`). The top `xbc_top`'s whole sign-off run passed 29
checks and failed only the antenna check, on one net that `signoff/pending`
lists (an antenna-only run with the row reads it as open). Release 1.0 is
therefore not signed off at the top.

The figures below come from the layouts of commit `98b11eb`, built by
`make` at 8 threads (`runs/closure.rst`). The lane's layout is the same as
that of a clean checkout of commit `86166e9`, which ran `make signoff` into an
empty build folder; the top's differs from it by the ECO stage's 3 antenna
cells and 31 ties. The sign-off command's whole runs and the own scripts ran
on the main build of `98b11eb`.

## Targets and results

The limits are the specification's (`signoff/*.limits.toml`); the other
targets are its requirements.

| Target | Limit | Result | Run |
|---|---|---|---|
| lane throughput | at most 8 cycles per sample | 8.000 | lane and top sign-off `bench` |
| decision loop | at most 24 cycles | 21 | `make loop-length` |
| mode switch settle | 6 `clk_nb` cycles (62.5 ns) | 45.3 ns worst, 188 of 188 cases | `make mode-switch`, [record](runs/mode_switch.rst) |
| shortest `clk_core` phase | 3.756 ns | 3.756 ns | `make mode-switch` |
| testbench | passes, bit-exact against the model | 17 of 17 (top), 8 runs (lane) | sign-off `bench` |
| mutants, top / lane | 26 of 30, 14 of 20 control | 100% and 90% control / 27 and 19 | sign-off `mutants`, `runs/mutants_closure.rst` |
| coverage | 90% lines and branches | 99.4% lines, 99.4% branches (top), 100% (lane) | sign-off `coverage` |
| lane setup, slow, W / N / shift | 0 ns | +0.484 / +2.565 / +18.641 ns | lane sign-off |
| lane hold, fast | 0 ns | +0.076 ns | lane sign-off |
| lane static drop | 1.5% | 0.072% | lane sign-off |
| lane DRC, LVS, antennas | clean | clean | lane sign-off |
| top setup, slow, W / N / shift | 0 ns | +0.551 / +1.460 / +2.152 ns | top sign-off |
| top hold | 0 ns | +0.070 ns | top sign-off |
| top static drop | 1.0% | 0.236%, bumps on a 200 um grid | top sign-off |
| top DRC, LVS, antennas | clean | DRC 0 violations, LVS clean, 1 antenna net open | top sign-off |
| flat timing, W slow | 0 ns | +0.594 ns setup, +0.071 ns hold (fast), no failing endpoint | `make flat-timing` |
| insertion, pin to every flop | 5.1 ns | 2.70 to 3.10 ns (W), 3.14 to 3.55 ns (shift) | `make clock-report`, slow |
| skew across lanes and top | 0.7 ns | 0.395 ns (W), 0.413 ns (shift) | `make clock-report`, slow |
| lane clock share | 1.3 ns inside a lane | 1.04 to 1.23 ns | `runs/lane_clock_tree.rst` |
| scan shift, every chain | passes | every chain of lane and top | `make scan-shift` |
| four-state, control outputs known after reset | passes | 1,310 checks | `make four-state` |
| starting utilization | 52% lane, 54% strip | 51.97%, 54.0% (strip at its table floor) | `make check-floorplan-*` |
| outline | 2:1, at most 8.57 mm2 | 4134.72 x 2067.66 um, 8.549 mm2, 1.9997 | top floorplan |
| lane outline | at most 1.92 mm2 | 1010.88 x 1893.78 um, 1.914 mm2 | lane floorplan |
| power, sustained workload | reported | lane 84.2 mW, top 373 mW | sign-off `power` |

## Closed and open

Closed: the specification, interface, design review (with the review of
the slot-multiplexed buses, rows R18 to R26) and integration notes in `doc/`;
the model and both benches; RTL of both levels; constraints by mode with
every exception's reason; synthesis, equivalence, floorplan, scan, placement,
clock tree, routing, ECO and GDS of both levels; the hand-off views and their
port check; CI. `signoff/pending` is empty.

Open, a row in `signoff/pending`: one net into lane 0's `in_param[3]`
reads a Metal3 antenna ratio of 337 against 200 in the top's sign-off run.
A repair buffer 460 um away drives the lane pin, the antenna cell beside
the pin is not counted for that Metal3 piece, and the router's own check
cannot see the lane's gate area behind its abstract. The top is therefore
not signed off.

Weaknesses that no check fails, each in its record: the tree's spans in the
lane were set on one placement (`runs/lane_clock_tree.rst`); the review's
setup-window, MODE-reset and drain cases rest on rules and zero-delay
simulation, not on a timed simulation (`doc/design_review.rst`, R18 to
R22); three top and three lane mutants survive as equivalent
(`runs/mutants_closure.rst`).

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It
checks the lock, design, benches, mutants and coverage with the sign-off
command, takes the lane through synthesis and placement, holds the placed
lane to its constraint, macro, supply, floorplan and scan targets, proves the
lane's netlist equal to its RTL, runs the early sign-off of both levels,
places the top, and runs the mode-switch, loop-length and lane benches. Its
last line is `N passed, M failed` (16 passed on commit `86166e9`).

`make signoff` rebuilds both levels from RTL to GDS, ECO included, runs
their whole sign-off, the own scripts (flat timing, clock report, scan
shift, four-state, mode switch, loop length, floorplan checks), builds the
hand-off views and runs the port check. `SIGNOFF_FLAGS=--release` applies the
release bars; `--record` writes `runs/signoff.csv` in a run of its own.
`make views` builds into `build/views/` the GDS, LEF, Liberty per mode and
corner, netlist, SPEF per corner and standalone SDC per mode
(`doc/integration.rst`). `build/` should be a link to a folder outside the
checkout; each stage redoes only when the content of its inputs changes.

Required tools: the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Release notes 1.0

Release 1.0 is commit `98b11eb` with its records. It contains the RTL of
both levels, their benches, constraints, layout flow with the ECO stage,
sign-off configurations, the hand-off views (`make views`) and the
integration notes. The lane signs off, also with `signoff run --release`
(SIGNOFF PASS, 30 checks with the record). The top does not: its antenna
check fails on one net, listed in `signoff/pending`, so its release run was
not made. The clean-checkout run of `make signoff` was made on commit
`86166e9`, whose sign-off steps stopped at once on a flag clash (`--release`
with `--record`); its own scripts and port check passed, and its
four-state simulation failed on an assertion at power-up, fixed in
`61bc74b`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `tests/` | lane bench, mode-switch, four-state and smoke benches |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | one layout script per stage, settings per level |
| `scripts/` | own checks, pictures, strip demand and generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |
