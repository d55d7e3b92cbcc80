# Kokanee-XBC

Kokanee-XBC is the cross-beam interference canceller of a multibeam
gateway's return-link demodulator, in IHP SG13G2. Four lanes, one per beam,
subtract the leakage of two neighbor beams from their own T/2-spaced samples
with a decision-directed LMS canceller of 8 complex taps per neighbor, then
derotate, slice (QPSK or 8PSK) and measure Gardner timing error, for up to 32
MF-TDMA carriers each. The top level holds the beam alignment buffers, the
neighbor-select crossbar, the context table, the register port and the
glitch-free clock mux. The lane `xbc_lane` is hardened once and placed four
times in `xbc_top`. The block runs at 133.12 MHz (`func_w`) or 96 MHz
(`func_n`), with scan shift (`scan_shift`) on the same layout.

<img src="runs/xbc_top.png" width="480" alt="Routed top level: four lanes over the south strip">

**Status: not signed off.** The lane `xbc_lane` signs off (SIGNOFF PASS,
29 checks, commit `8d0c42d`). The top `xbc_top` reaches GDS in all three
modes; its whole sign-off run is SIGNOFF OPEN (29 checks passed, commit
`8f54b1d`), open only on the clock mux's reset crossing, which is listed in
`signoff/pending` with the other misses. Figures below come from those two
runs unless a row names another.

## Targets and results

The limits are the specification's (`signoff/*.limits.toml`); the other
targets are its requirements. Each figure names the run that made it.

| Target | Limit | Result | Run |
|---|---|---|---|
| lane throughput | at most 8 cycles per sample | 8.000 | bench `workload` |
| decision loop | at most 24 cycles | 21 | `make loop-length` |
| mode switch settle | 6 `clk_nb` cycles (62.5 ns) | 44.4 ns worst, 81 of 81 cases | `make mode-switch` |
| shortest `clk_core` phase | 3.756 ns | 3.756 ns | `make mode-switch` |
| testbench | passes | 11 runs, bit-exact against the model | sign-off `bench` |
| mutants, top / lane | 26 of 30, 14 of 20 control | 29 and 18 / 26 and 18 | sign-off `mutants` |
| coverage, top | 90% lines and branches | 99.4%, 99.3% | sign-off `coverage` |
| lane setup, slow, W / N / shift | 0 ns | +0.602 / +2.623 / +18.512 ns | lane sign-off |
| lane hold, fast | 0 ns | +0.044 ns | lane sign-off |
| lane static drop | 1.5% | 0.048% | lane sign-off |
| lane DRC, LVS, antennas | clean | clean | lane sign-off |
| top setup, slow, W / N / shift | 0 ns | +0.407 / +2.182 / +4.742 ns | top sign-off |
| top hold | 0 ns | +0.053 ns | top sign-off |
| flat timing, lanes by path, W slow | 0 ns | +0.448 ns setup, +0.069 ns hold (fast) | `make flat-timing` |
| top DRC, LVS, antennas | clean | clean | top sign-off |
| scan shift, every chain | passes | 34 of 34 chains | `make scan-shift` |
| insertion, pin to every flop | 5.1 ns | 2.95 to 3.35 ns (W), 2.45 to 3.03 ns (shift) | `make clock-report`, slow |
| skew across lanes and top | 0.7 ns | 0.40 ns (W), 0.59 ns (shift) | `make clock-report`, slow |
| lane clock budget | 1.3 ns inside a lane | 1.40 ns mean, 1.52 ns worst (open) | lane sign-off |
| top static drop | 1.0% | 0.134%, bumps on a 200 um grid | top sign-off |
| starting utilization | 52% lane, 54% strip | 51.9%, 36% (open) | `make check-floorplan-*` |
| outline | 2:1 | 4201.92 x 2097.90 um, 2.003 | top final |
| lane outline | from the top | 1027.68 x 1863.54 um | lane final |
| cells at first synthesis | planned 18,000 lane, 12,000 top | 31,721 and 11,844 (plan corrected to 32,000) | `runs/first_synthesis.rst` |

## Closed and open

Closed: the specification, interface, design review and integration notes
in `doc/`; the bit-exact reference model and the self-checking testbench;
the full-size RTL of both levels; the mode-switch and four-state
simulations; constraints by mode; hierarchical synthesis and the lane's
equivalence proof; floorplan, scan, placement, clock tree, routing and GDS of
both levels; the lane's sign-off; flat timing, clock and scan-shift scripts;
CI.

Open, each a row in `signoff/pending`:

* `rst_core_n` clears the clock mux's stop detectors directly, which the
  crossing check reads as an unsynchronized reset.
* The strip starts at 36% utilization against 54%: at 54% global routing
  overflowed once the hold delay cells were in.
* The lane's clock tree takes 1.4 to 1.5 ns against its 1.3 ns budget.
* Three top mutants survive that no port shows (`runs/mutants_first.rst`).

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It
checks the lock, design, testbench and mutants with the sign-off command,
takes the lane through synthesis and placement, holds the placed lane to its
constraint, macro, supply, floorplan and scan targets, proves the lane's
netlist equal to its RTL, runs the early sign-off of both levels, and runs the
mode-switch, loop-length and lane benches. Its last line is
`N passed, M failed`.

`make signoff-lane` and `make signoff-top` rebuild a level from RTL to GDS
and run its whole sign-off; the top needs the lane's views first
(`make views-lane`). `build/` should be a link to a folder outside the
checkout. Each stage redoes only when the content of its inputs changes.

Required tools: the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `tests/` | mode-switch, four-state, lane and smoke benches |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | one layout script per stage, settings per level |
| `scripts/` | own checks, pictures and generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |
