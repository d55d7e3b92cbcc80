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

**Status: release 1.0 is not signed off yet.** The lane `xbc_lane` signs
off (SIGNOFF PASS, its whole run on the final layout). On the top
`xbc_top`, the candidate's antenna net is repaired at its cause, and every
check but DRC passes on the final layout of commit `f3796ba` (28 checks,
SIGNOFF PARTIAL). The top's last whole run, on the layout of `871c488`,
passed DRC with 0 violations and failed setup by 0.6 ps on one path, which
`f3796ba` repairs. The top's whole run on the final layout, with its DRC of
over two hours, and the clean-checkout release run have not been made
(`runs/release_1_0.rst`). Every serious finding of the plan's review has a
covering test or run; R27, a 1.0 erratum found in the review of release
1.1, has a rule in its place.

## Targets and results

The limits are the specification's (`signoff/*.limits.toml`); the other
targets are its requirements. Every figure comes from the layouts of commit
`f3796ba`, built by `make` at 8 threads into the main build; later commits
change no RTL, constraint or flow script of release 1.0. The last column
names the run. Sign-off figures are recorded in `runs/signoff.csv`: the
lane's from its whole run (SIGNOFF PASS), the top's from its run of every
check but DRC (SIGNOFF PARTIAL, 28 passed), both on `f3796ba`. The other
rows come from the make target named, run on the same layouts.

| Target | Limit | Result | Run |
|---|---|---|---|
| lane throughput | at most 8 cycles per sample | 8.000 | lane and top sign-off `bench` |
| decision loop | at most 24 cycles | 21 | `make loop-length` |
| longest latency, pins to output | 106 cycles (specification) | 106 cycles, lane 3 at `ALIGN_DELAY` 7 | bench run `pin_timing` |
| mode switch settle | 6 `clk_nb` cycles (62.5 ns) | 45.3 ns at zero delay (188 of 188 cases); 53.9 ns slow, 44.7 ns fast with SDF delays | `make mode-switch`, `make timed-sim` |
| shortest `clk_core` phase | 3.756 ns | 3.756 ns at zero delay; 3.756 ns referred with SDF delays at both corners | `make mode-switch`, `make timed-sim` ([record](runs/timed_simulation.rst)) |
| review races R18 to R24 | no short phase, table kept, `MODE` right | 393 of 393 inside-rule cases at each corner | `make timed-sim` |
| testbench | passes, bit-exact against the model | 18 of 18 items, 12 runs (top); 8 runs (lane) | sign-off `bench` |
| mutants, top | at least 85% of all, 70% of control | 100% (30 of 30) against a bar of 85%; control 90% (18 of 20) against 70% | top sign-off `mutants` |
| mutants, lane | at least 85% of all, 70% of control | 90% (27 of 30), control 95% (19 of 20) | lane sign-off `mutants` |
| coverage | 90% lines and branches | 99.4% lines, 99.4% branches (top), 100% (lane) | top sign-off `coverage` |
| lane setup, slow, W / N / shift | 0 ns | +0.484 / +2.836 / +18.641 ns | lane sign-off |
| lane hold, fast | 0 ns | +0.076 ns | lane sign-off |
| lane static drop | 1.5% | 0.072% | lane sign-off |
| lane DRC, LVS, antennas | clean | clean | lane sign-off |
| top setup, slow, W / N / shift | 0 ns | +0.394 / +0.097 / +0.097 ns (W / N / shift; the worst inside the clock mux) | top sign-off |
| top hold | 0 ns | +0.068 ns | top sign-off |
| top static drop | 1.0% | 0.192%, bumps on a 200 um grid | top sign-off |
| top DRC, LVS, antennas | clean | LVS clean, antennas clean; DRC 0 violations on the layout of `871c488`, not yet run on the final layout | top sign-off |
| flat timing, W slow | 0 ns | +0.594 ns setup, +0.068 ns hold (fast), no failing endpoint | `make flat-timing` |
| insertion, pin to every flop | 5.1 ns | 2.69 to 3.07 ns (W), 3.49 to 3.86 ns (shift) | `make clock-report`, slow |
| skew across lanes and top | 0.7 ns | 0.374 ns (W and N), 0.374 ns (shift) | `make clock-report`, slow |
| lane clock share | 1.3 ns inside a lane | 1.04 to 1.23 ns | `runs/lane_clock_tree.rst` |
| scan shift, every chain | passes | 28 of 28 top chains, every lane chain | `make scan-shift` |
| four-state, control outputs known after reset | passes | 1,310 checks | `make four-state` |
| port check of the hand-off views | within 50 ps or 5% | passes in every mode at slow and fast | `make port-check` |
| starting utilization | 52% lane, 54% strip | 51.97%, 54.0% (strip at its table floor) | `make check-floorplan-*` |
| outline | 2:1, at most 8.57 mm2 | 4134.72 x 2067.66 um, 8.549 mm2, 1.9997 | top floorplan |
| lane outline | at most 1.92 mm2 | 1010.88 x 1893.78 um, 1.914 mm2 | lane floorplan |
| power, sustained workload | reported | lane 84.2 mW, top 373 mW | sign-off `power` |

## Open items

Open, each with its record:

- The top's whole sign-off run on the final layout (commit `f3796ba`) and
  the clean-checkout `make signoff SIGNOFF_FLAGS=--release`, which together
  take about five hours, most of it in the top's DRC. The run on the layout
  of `871c488` passed every check but setup (-0.0006 ns), and `lvs` and
  `levels`, which read the lane's report of an earlier GDS file
  (`runs/release_1_0.rst`). On the final layout the top's `slack`,
  `electrical` and `antenna` checks and the whole run without DRC pass
  (SIGNOFF PARTIAL, 28 checks passed, DRC not run).
- Review finding R27, a 1.0 erratum: a `MODE` write request held during
  `rst_reg_n` writes `MODE` with no answer. The interface and the
  integration notes state the rule that stands in; release 1.1 fixes it.
- Release 1.1, the hardware interlock on `MODE` writes as a functional ECO
  (`doc/eco_1_1.rst`, `eco/`). On 1.0's final layout it adds 32 cells,
  removes 13, moves none and reroutes 73 nets, within its targets; the
  ECO's netlist is proved equal to the patched RTL; the patched
  mode-switch (320 cases at RTL), the timed simulation of the ECO's
  routed netlist (418 inside cases at each corner), flat timing, clock
  report, scan shift and four-state pass; and
  its sign-off configuration's electrical, slack (+0.091 ns), frozen,
  routing, antenna and target checks pass. Its whole sign-off run, the
  ECO's place in `make signoff`, and its records and release notes wait
  for 1.0's sign-off.

`signoff/pending` is empty: no item is waived.

Weaknesses that no check fails, each in its record: the flow times its
routed stages on the nominal extraction, 12% under sign-off's capacitance
at the slow corner, so the routed setup margin of 0.70 ns stands in for
it, and flat timing reads the same nominal extraction (+0.594 ns in `func_w`
and +1.024 ns in `func_n`, where sign-off reads +0.394 and +0.097 ns); the clock mux's select logic into the enable
synchronizers still sits by the register port and holds the top's worst
setup path; the timed simulation models no metastability and runs the
lanes as a port model (`runs/timed_simulation.rst`); three top and three
lane mutants survive as equivalent (`runs/mutants_closure.rst`).

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It
checks the lock, design, benches, mutants and coverage with the sign-off
command, takes the lane through synthesis and placement, holds the placed
lane to its constraint, macro, supply, floorplan and scan targets, proves the
lane's netlist equal to its RTL, runs the early sign-off of both levels,
places the top, and runs the mode-switch, loop-length and lane benches. Its
last line is `N passed, M failed` (16 passed on commit `f859566`, in 10 minutes at 12 threads).

`make signoff` rebuilds both levels from RTL to GDS, ECO included, runs
their whole sign-off, the own scripts (flat timing, clock report, scan
shift, four-state, mode switch, timed simulation, loop length, floorplan
checks), builds the hand-off views and runs the port check.
`SIGNOFF_FLAGS=--release` applies the release bars; `--record` writes
`runs/signoff.csv`, in a run of its own. `make views` builds into
`build/views/` the GDS, LEF with antenna values, Liberty per mode and corner,
netlist, SPEF per corner and standalone SDC per mode (`doc/integration.rst`).
`build/` should be a link to a folder outside the checkout; each stage
redoes only when the content of its inputs changes. A whole top sign-off run
takes about two hours, most of it in DRC.

Required tools: the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Release notes

### 1.0 (not yet signed off)

Release 1.0 will be the commit whose clean-checkout `make signoff
SIGNOFF_FLAGS=--release` gives SIGNOFF PASS at both levels; that run has
not been made. Since the candidate `98b11eb`:

- The lane's and the top's abstracts carry antenna values written from
  their own databases, so the top's router judges each lane pin like a
  cell's input; the candidate's failing antenna net is repaired at global
  route (`runs/antenna_fix.rst`).
- The timed simulation of the routed top (`make timed-sim`) found a 3.392
  ns `clk_core` low phase at the slow corner after `clk_nb` stopped high.
  The clock tree stage now keeps the blocking muxes' select logic at the
  clock corner, with a 1.5 ns bound (exception X12).
- The bench's `pin_timing` run measures the longest latency (106 cycles)
  and the slot boundary; the mode switch writes `MODE` at the stated bound.
- The routed top is repaired to a 0.70 ns setup margin.
- The lane's abstract extracts once; one procedure writes the views' SDC;
  the flat timing, clock report and port check share one loading step;
  the mode-switch cases run through one task.

### 1.1 (in progress)

The hardware interlock on `MODE` writes of `doc/eco_1_1.rst`, made as a
functional ECO on 1.0's routed top (`make eco-sources eco-synth eco-layout
eco-equiv eco-timed-sim`). It also fixes review finding R27. It waits for
1.0's sign-off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `tests/` | lane bench, mode-switch, timed, four-state and smoke benches |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | one layout script per stage, settings per level |
| `scripts/` | own checks, pictures, SDF, strip demand and generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, design review, integration notes, release 1.1 change |
| `eco/` | release 1.1: the RTL and bench patch and its layout ECO stage |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |
