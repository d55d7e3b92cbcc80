# Kokanee-XBC

Kokanee-XBC is the cross-beam interference canceller of a multibeam
gateway's return-link demodulator, in IHP SG13G2. Four lanes, one per beam,
subtract the leakage of two neighbor beams from their own T/2-spaced samples
with a decision-directed LMS canceller of 8 complex taps per neighbor, then
derotate, slice (QPSK or 8PSK) and measure Gardner timing error, for up to 32
MF-TDMA carriers each. The top level holds the beam alignment buffers, the
slot-multiplexed beam bus and crossbar, the context table, the register port
and the glitch-free clock mux. The lane `xbc_lane` is hardened once and placed
four times in `xbc_top`. The block runs at 150 MHz or 133.12 MHz
(`func_w`, timed at the 150 MHz grade) or 96 MHz (`func_n`), with scan
shift (`scan_shift`) on the same layout.

<img src="runs/xbc_top.png" width="480" alt="Routed top level at 6.667 ns: four lanes over the south strip, units colored">

The pictures in `runs/` show the top of `577a9d9` on the lane of
`95b4487`, at 6.667 ns (release 1.3).

**Status: releases 1.0, 1.1 and 1.2 are signed off; release 1.3 is open.**
Release 1.3 times `func_w` at the 150 MHz grade (6.667 ns), which the
limits now give. The clock mux of `c903443` failed after both sources had
stopped in turn: a source stopped in its side's takeover cycle could hold
`clk_core` high after the switch away from it, and a source that resumed
after that switch reached `clk_core`. The mux now decides by two claim
flops which side's force counts (`828e0bc`), and a force ends only once
the old gate's enable and its enable of the cycle before are both off
(`577a9d9`), which also mends a third input that a probe of `828e0bc` found: an old
source that resumes for exactly two rises and stops high. Directed and
random tests show the faults on the RTL before and none after
(`make clock-mux`), and the top was laid out again from RTL on the lane of
`95b4487`. On those layouts both levels' whole sign-off runs end in
SIGNOFF PASS in all three modes with both power goals met, and every own
script of `make signoff` passes, flat timing now included. Three misses
are listed in `signoff/pending`: the lane's 1.3 ns clock share, still
missed after three recorded attempts (1.475 ns as sign-off extracts it);
the flat skew in `scan_shift`, 0.674 ns, within its 0.7 ns limit but over
the specification's 0.6 ns target; and one endpoint of the top, in the
clock mux, where the flow's slack exceeds sign-off's by 0.065 ns against
the 50 ps tolerance of `scripts/correlation.py`. Release 1.3 is
therefore not signed off, and release 1.2 stands
as the signed-off base at 133.12 MHz (Release notes, 1.3, and
`runs/speed_1_3.rst`, sections 17 to 22).

Release 1.2 is commit `1616581`, a power recovery on a new base: a clean
checkout of it ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release` into an
empty `build/` to SIGNOFF PASS at `xbc_lane` and `xbc_top`, with both power
goals met and every own script passing (`runs/power_1_2.rst`). The lane
takes 67.25 mW (release 1.0: 84.2 mW, -20.1%) and the top 305.55 mW
(372.8 mW, -18.0%). The new base carries release 1.1's interlock on `MODE`
writes in its RTL and benches, and the documents give it as the base
design's function. Release 1.0 is commit `d01f656` and release 1.1 commit
`8396982`; each is rebuilt from its own commit (Release notes). A checkout
of `1616581` keeps the 7.512 ns limits of its own time, so its `lock`
check fails against today's lock and passes as not applicable without
one; its `signoff/pending` is empty.

## Targets and results

The limits are the specification's (`signoff/*.limits.toml`); the other
targets are its requirements. The table gives release 1.3's figures at
6.667 ns, from the main build of the top of `577a9d9` and the lane of
`95b4487` at 8 threads:
"sign-off" means that level's whole sign-off run with `--record` (SIGNOFF
PASS, lane 29 checks, top 30), and the own scripts ran on the same
layouts. Release 1.2's figures are in its release notes, release 1.0's in
`runs/release_1_0.rst`.

| Target | Limit | Result | Run |
|---|---|---|---|
| lane power, sustained workload | at most 80.5 mW (1.2: 67.25 at 7.512 ns) | 78.43 mW | lane sign-off `power`, `goals` |
| top power, sustained workload | at most 357 mW (1.2: 305.55 at 7.512 ns) | 355.41 mW | top sign-off `power`, `goals` |
| lane throughput | at most 8 cycles per sample | 8.000 | lane and top sign-off `bench` |
| testbench | passes, bit-exact against the model | 18 of 18 items (top); 11 of 11 (lane) | sign-off `bench` |
| mutants, top | at least 85% of all, 70% of control | 96.7% (29 of 30); control 95% (19 of 20) | top sign-off `mutants` |
| mutants, lane | at least 85% of all, 70% of control | 96.7% (29 of 30); control 100% (20 of 20) | lane sign-off `mutants` |
| coverage | 90% lines and branches | 99.4% lines, 98.8% branches (top), 100% (lane) | sign-off `coverage` |
| lane setup, slow, W / N / shift | 0 ns | +0.093 / +2.836 / +18.281 ns | lane sign-off |
| lane hold, fast | 0 ns | +0.100 ns (1.2: +0.011) | lane sign-off |
| top setup, slow, W / N / shift | 0 ns | +0.098 / +0.488 / +0.233 ns | top sign-off |
| top hold, fast | 0 ns | +0.064 ns (1.2: +0.067) | top sign-off |
| static drop | 1.5% lane, 1.0% top | 0.096%, 0.170% | sign-off `ir` |
| DRC, LVS, antennas | clean | clean at both levels | sign-off |
| outline | 2:1, at most 8.57 mm2; lane at most 1.92 mm2 | 8.553 mm2; lane 1.9153 mm2 at 52.2% start | sign-off `goals` |
| flat timing, slow, W / N / shift | 0 ns | +0.094 / +0.490 / +0.232 ns setup; hold +0.046 ns (fast, `scan_shift`) | `make flat-timing` |
| insertion, pin to every flop | 5.1 ns | 3.36 to 3.81 ns (W, slow) | `make clock-report` |
| skew across lanes and top, W and N | 0.7 ns (target 0.6) | 0.445 ns | `make clock-report`, slow |
| skew across lanes and top, shift | 0.7 ns (target 0.6) | 0.674 ns: over the target | `make clock-report`, slow |
| output bank insertion | at most 3.0 ns | 2.81 to 2.88 ns | `make clock-report`, slow |
| lane clock share | 1.3 ns inside a lane | 1.096 to 1.475 ns: over the share | `flow/timing_report.tcl`, routed lane |
| flow against sign-off | within 50 ps on the 20 worst setup and hold ends of each mode | lane 0 of 120 over, at most 0.010 ns; top 1 of 120 over, 0.065 ns (`force_nb` in `func_n`): FAIL | `scripts/correlation.py` |
| timed simulation, 150 MHz | no short phase on `clk_core` or `clk_bank`, settle in 62.5 ns | 401 of 401 inside cases at slow and fast, shortest referred phase 3.333 ns of 3.333 (bank 3.334) | `make timed-sim` |
| timed simulation, 133.12 MHz | no short phase on `clk_core` or `clk_bank`, settle in 62.5 ns | 418 of 418 inside cases at slow and fast, shortest referred phase 3.756 ns of 3.756 (bank 3.756) | `make timed-sim-plan` |
| clock mux wires, routed | X7 6.0, X8 3.0, X9 1.5 ns (checked bounds) | 5.884, 2.756, 1.003 | `make mux-wires` |
| scan shift, every chain | passes | 28 of 28 top chains, 6 of 6 lane chains | `make scan-shift` |
| port check of the hand-off views | within 50 ps or 5% | passes in every mode at slow and fast | `make port-check` |
| mode switch, both periods | no phase under 3.333 / 3.756 ns, settle in 62.5 ns; restart within 11 cycles and `MODE` accepted by the 7th edge after both resets behind a stopped `clk_nb` | 343 of 343 at each period, shortest phase 3.333 / 3.756 ns | `make mode-switch` |
| clock mux, `clk_nb` still from power-up | restart on `clk_wb` within 11 cycles from every power-up state | 48 of 48 runs, at most 10.9 cycles | `make clock-mux` |
| clock mux, both sources stopped in turn, and an old source back after the switch | switch within 62.5 ns, no short phase, the old source never on `clk_core` | 208 of 208 and 400 of 400 runs (688 of 688 with the earlier groups) | `make clock-mux` |
| clock mux, random stops, resumes and switches | no short phase, `clk_core` exactly on the selected source | 400 of 400 runs | `make clock-mux` |
| `rst_reg_n` alone after crossing transfers | no access served again, counters keep their counts | 4 of 4 cases at each period | `make review-cases` |

## Open items

`signoff/pending` lists the three misses of release 1.3, under keys of
the project's own: the lane's clock share (`release_1_3:lane_clock_share`),
the flow's slack against sign-off's at one endpoint of the top
(`release_1_3:flow_correlation`) and the flat skew in `scan_shift` against
its target (`release_1_3:shift_skew_target`). No sign-off item is pending
or waived at any release. Release 1.3 has these open items
(`runs/speed_1_3.rst`, `doc/design_review.rst`):

- The lane's clock share is 1.096 to 1.475 ns at slow against 1.3 ns, as
  sign-off extracts the lane, after three recorded attempts (release 1.2's
  tree at 1.420 ns, the balance by delay at 1.609 ns, and the shorter tree
  at 1.393 ns, each as the router's extraction read it). The SRAM rows
  block Metal1 to Metal4 across most of the lane's width, so the wires to
  its north half run up the channel beside them (about 2.3 mm from the
  pin to the north-west), sign-off's extraction takes the double-width
  trunks at the minimum width's resistance (1,103 ohms on the root net
  where the router read 740), and the clock gate has one drive strength.
- `scripts/correlation.py` fails on the top of `577a9d9`: at the clock
  mux's `force_nb` in `func_n` the flow reads 0.065 ns more slack than
  sign-off (1.355 against 1.290 ns), over the 50 ps tolerance; the other
  119 ends agree within 0.003 ns. The path from the stop detector to that
  force runs through ten rebuffered nets of up to 290 fF, because the
  force's next-state logic lies about 1.5 mm from the mux corner; why
  only the flow's `func_n` session parts from sign-off there was not
  found. One attempt was not kept: every mux flop's fan-in at the corner
  (`12e9807`) shortened that path to 1.23 ns but left flat timing's shift
  hold at -0.058 ns on 14 beam outputs (speed record, section 21).
- The flat skew in `scan_shift` is 0.674 ns, within its 0.7 ns limit and
  over the specification's 0.6 ns target. The output bank's scan branch,
  padded for the beam outputs' hold in shift, puts the bank's registers up
  to 0.51 ns after the top registers' mean. The bank's padding trades this
  skew against flat timing's shift hold: the layouts of `c903443` (0.482
  ns, hold -0.054 ns) and `12e9807` (0.475 ns, hold -0.058 ns) met the
  target and missed the hold, after the three attempts at that hold of
  section 19. No attempt at the skew was made on this layout.
- The core reset's wire to the clock mux (X7) takes 5.884 ns against its
  checked bound of 6.0 ns (6.060 ns on the layout of `95b4487`). Nothing
  in the flow bounds it, so a later layout can miss again.
- The clock mux's tests run at zero delay and model no metastability: the
  directed cases, the random stops and switches, the mode switch and the
  review cases. The earlier resolution of the request flag's synchronizer
  against the core half's register reset is not simulated, and the
  restart behind a stopped `clk_nb` takes up to 10.9 of its 11 allowed
  cycles there. The mux bench reaches the power-up states by depositing
  three named flops of the `clk_nb` side.
- Each side's claim reads the other side's force and claim without a
  synchronizer (specification, S19). By reasoning they hold still
  whenever a claim takes them, except where a source resumes within a
  few cycles of the other one or of the assertion of `rst_core_n`; no
  such case failed in the benches or the probes.
- Two conditions of the mux are rules for software that the register
  port does not check, and the mux before the claims needed them too
  (found by a probe of `828e0bc`): a `MODE` write that leaves a source
  that resumed after it was taken as stopped waits until that source has
  run for 100 ns (a probe gave short phases at 10 and 25 ns, none from
  40 ns), and a source that the mux forces off as stopped does not
  resume within 32 ns before or after the assertion of `rst_core_n` (a
  resume inside the reset gave phases down to 0.003 ns in the probe of
  `828e0bc`; on `577a9d9`, resumes from 11.75 ns before to 18.0 ns after
  the assertion gave phases down to 0.006 ns, speed record, section 22).
- Mutant 20 of the top's draw, the `clk_nb` side's synchronized copy of
  the `clk_wb` held enable stuck at 1, survives the top bench and `make
  clock-mux`. It holds that side's force until the side's own enable
  falls, which blocks only a gate that is already closed, so by reasoning
  it is equivalent at the mux's ports; it was not proved.
- The balance session of the top's clock-tree stage still defines its
  scenes twice, bare and on its global route's SPEF (review finding R58,
  fixed in the ECO and the routed stage).
- The top's ECO holds the register outputs in `scan_shift` against a
  reference 0.15 ns later than the top's own (speed record, section 17):
  flat timing counts the shift ports from the mean over every register,
  which the lanes' registers put 0.12 ns later at the fast corner.
  Sign-off times the budget as given. Flat timing's worst hold is
  +0.046 ns there on the layout of `577a9d9`.
- Power at the 133.12 MHz plan is not measured on the 150 MHz layout; the
  150 MHz figures bound it (review finding R44).
- Of the settling table's worst cases with every wire at its checked bound,
  only the switch to `func_w` at 150 MHz now meets its mux rule; the
  others stay listed with their figures (specification, `MODE` write
  interlock subsection).
- The sequencer's tokens and the slot counter are not replicated. Their
  paths meet 6.667 ns without it.
- Further ECO state shared by its passes (R62, R63) and the per-pass
  reports (R60) are listed in the review.

Departures and weaknesses that no check fails, each in its record (the items that name release 1.2 describe that release):

- Releases 1.1 and 1.2 accept a `MODE` write whose request edge is the
  first or second `clk_reg` edge after `rst_core_n` is asserted (and may
  at the third), where release 1.1's requested function refused every
  write during that reset. The interlock sees the reset through the `clk_reg` synchronizer, since an
  asynchronous assertion taken straight into the decision could split
  `reg_ack`, `reg_err` and the write; such a write is harmless to
  `clk_core`, which the reset holds off (specification, `MODE` write
  interlock subsection).
- The review of release 1.1's final patch found two serious faults that
  rules cover, with no RTL fix (`doc/design_review.rst`). R28: a `MODE`
  write first sampled at the second `clk_reg` edge after `rst_reg_n` is
  asserted is taken without an answer, so 1.0's rule that the master holds
  `reg_req` low during `rst_reg_n` stays. R29: a write back to a source
  taken as stopped, which resumes within one `clk_core` phase of the other
  side's last pulse, cuts that phase short; software switches back only
  after the source has run again for 100 ns. The cause of R29 lies in the
  1.0 mux, so it applies to release 1.0 as well.
- Review finding R27 is a release 1.0 erratum: a `MODE` write request held
  during `rst_reg_n` writes `MODE` with no answer. The interface and the
  integration notes give the rule that stands in at 1.0; release 1.1 fixes
  it.
- Release 1.2's gated branches arrive later than the free ones in the
  lane. Its routed latency is 1.021 to 1.420 ns against the
  specification's 1.3 ns share inside a lane (release 1.0: 1.038 to 1.229
  ns), and the flat skew across the block is 0.653 ns, under the 0.7 ns
  limit but over the 0.6 ns target (release 1.0: 0.374 ns). Five tree
  structures were tried (`runs/power_1_2.rst`); the gates' copies beside
  their registers gave the best figure. The gate is the kit's single-drive
  cell.
- The flow times its routed stages on the nominal extraction, 12% under
  sign-off's capacitance at the slow corner, so the routed setup margin of
  0.70 ns stands in for it; flat timing reads the same nominal extraction.
  Release 1.2 did not take this up (`runs/power_1_2.rst`).
- The clock mux's select logic into the enable synchronizers still sits by
  the register port; release 1.2 did not move it to the clock corner.
- The lane's hold margin at the fast corner is +0.011 ns in release 1.2
  (release 1.0: +0.076 ns).
- The power targets were written into the specification and the sign-off
  configurations (`3a966e1`) after the lane's first trial runs of the
  banked lines, not before them.
- The lane's equivalence job lets an unknown value of the RTL stand for
  any value, since the banks' read select reads out of range only from
  states that no reset reaches; without that the proof gave no verdict.
- At the top of `577a9d9`, 11 lane inputs (`c903443`: 6, `95b4487`: 4, `eb6a9c1`: 9,
  release 1.2: 4, release 1.0: 2) lost their antenna cell to a later repair that
  rebuffered their nets. They rest on the lane abstract's antenna values,
  which the router and sign-off judge. A stricter copy of the kit's
  antenna deck, which counts no diode that only a higher metal joins,
  found no violation on the merged top GDS of `eb6a9c1`
  (`runs/speed_1_3.rst`, section 16); it was run once, as a probe, and
  not seen to fail on a bad input, and not on the later layouts.
- The timed simulation models no metastability and runs the lanes as a port
  model (`runs/timed_simulation.rst`).
- Three top and three lane mutants survive as equivalent
  (`runs/mutants_closure.rst`). In the draw over the gated storage, the
  mutants that remove the gates' `!rst_n` term survive, as a term with no
  effect on outputs must (review finding R35).
- Later cleanups: the timed bench and the review benches' include repeat
  the top's port list, input ties and clock generators of the mode-switch
  and four-state benches, which one shared include could serve. In the
  clock mux benches the random bench repeats the directed bench's
  argument helpers and clock set-up and its runner the build line, and
  the top's clock tree stage gathers the claims' fan-in in a loop beside
  its twin for the enable synchronizers, which one loop over both
  patterns could serve (left as is, since any change to a flow script
  re-runs every layout stage).

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It
checks the lock, design, benches, mutants and coverage with the sign-off
command, takes the lane through synthesis and placement, holds the placed
lane to its constraint, macro, supply, floorplan and scan targets, proves the
lane's netlist equal to its RTL, runs the early sign-off of both levels,
places the top, and runs the mode-switch, clock mux, loop-length, review
and lane benches and the delay-line proofs. Its last line is `N passed, M failed`
(19 passed on commit `5078ebd`, at 8 threads from a clean checkout with
an empty HOME; also on `2e3d611`, beside a release run).

`make signoff` rebuilds both levels from RTL to GDS and runs their whole
sign-off, the own scripts (flat timing, clock report, scan shift, the
clock mux wires, four-state, mode switch, the clock mux bench, timed
simulation at both `clk_wb` periods, loop length, floorplan checks), the
review cases of findings R28 and R29 and of `rst_reg_n` alone after
crossing transfers (`make review-cases`), the
delay-line proofs (`make delay-line`), the mutants drawn over the lane's
gated storage (`make gating-mutants`), the hand-off views and their port
check. `SIGNOFF_FLAGS=--release` applies the
release bars; `--record` writes `runs/signoff.csv`, in a run of its own.
`make views` builds into `build/views/` the GDS, LEF with antenna values,
Liberty per mode and corner, netlist, SPEF per corner and standalone SDC per
mode (`doc/integration.rst`). `build/` should be a link to a folder outside
the checkout; each stage redoes only when the content of its inputs changes,
or when `BUILD` names the folder by another path, since each stage's
digest lists its inputs by path.
From a clean checkout into an empty build at 8 threads, `make signoff`
took 34 minutes for release 1.0 (`d01f656`), 57 minutes with release 1.1's
ECO (`8396982`), 36 minutes for release 1.2 (`1616581`), 46 minutes for
the 1.3 candidate `587e1ea`, 54 minutes for `1273492`, whose layout
stages extract in OpenROAD, 53 minutes for `f683d6b` and 61 minutes for
`2e3d611`. The released
layouts were built at 8 threads; the flow repeats exactly at a fixed
thread count, so `THREADS=8` rebuilds them.

Required tools: the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD,
KLayout, SymbiYosys with Yosys and Yices for the delay-line proofs, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Release notes

### 1.0: commit `d01f656`

Release 1.0 is rebuilt from a checkout of `d01f656` with `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`. A clean checkout of it did so into an
empty `build/`, and every step passed (`runs/release_1_0.rst`):

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Since the candidate `98b11eb`:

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
- The Makefile exports the kit's and the flow's folders to every recipe.
- The lane's abstract extracts once; one procedure writes the views' SDC;
  the flat timing, clock report and port check share one loading step;
  the mode-switch cases run through one task.

Errata, found after the release (see Open items): review finding R27, fixed
in 1.1, and R29, whose rule in the release 1.1 document applies to 1.0 as
well.

### 1.1: commit `8396982`, an ECO on release 1.0 (`d01f656`)

A `MODE` write that arrives while the core is seen in reset, or at the
second `clk_reg` edge after an accepted `MODE` write, before the clock mux
has settled, ends with `reg_err` and changes neither `MODE` nor
`clk_core`; a request from the third `clk_reg` edge of `rst_reg_n` on
writes nothing (review finding R27). `doc/eco_1_1.rst` gives the function, the settling bounds, the
windows of refusal and the passages of the 1.0 documents that it replaces.
The repository's RTL, constraints and flow scripts stay those of 1.0; the
RTL and bench change was `eco/mode_interlock.patch` at that commit, and the ECO stage
brings the changed cones into 1.0's routed top (`runs/eco_1_1.rst`):

| Figure | Target | Result |
|---|---|---|
| cells added | at most 40 | 32 (20 in the cones, 12 hold delay cells) |
| cells removed | at most 15 | 13 |
| released cells moved or resized | 0 | 0 |
| nets rerouted | at most 100 | 77 (73 touched by the stage, 4 neighbours the router reshaped) |
| setup, slow, W / N / shift | 0 ns | +0.394 / +0.091 / +0.091 ns (1.0: +0.394 / +0.097 / +0.097 ns) |
| hold, fast | 0 ns | +0.068 ns (1.0: +0.068 ns) |
| equivalence with the patched RTL | proved | equivalent |
| mutants over the register port | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) |

The figures come from the ECO's whole sign-off run with `--record` on the
main build (SIGNOFF PASS, 30 checks) and the stage's own counts. The
patched mode switch (320 of 320 cases), the top bench (12 of 12 runs,
bit-exact), the review cases (findings R28 and R29), flat timing, the clock
report, scan shift, four-state and the timed simulation of the ECO's
routed netlist (418 of 418 inside cases at each corner) pass on it. The
review of the final patch left two rules in place of RTL fixes (R28, R29,
see Open items).

Release 1.1 is rebuilt from a checkout of `8396982` with `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`, which runs the ECO stage of that
commit after 1.0's steps. A clean checkout of it did so into an empty
`build/` in 57 minutes, and every step passed (`runs/eco_1_1.rst`):

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS xbc_top_eco: 31 passed; not applicable: lock, rebuilt, faults

### 1.2: commit `1616581`, power recovery on a new base

The base carries release 1.1's interlock in its RTL and benches, and the
specification, the interface and the integration notes give it as the
base design's function. On it, release 1.2 recovers power
(`runs/power_1_2.rst`):

- The tap engines' three delay lines, which clocked every word at every
  edge, are banks of words behind one clock gate each, written in turn,
  with a few lead stages and an output register (specification, power
  section). Proofs show each line equal to its shift register
  (`make delay-line`).
- Registers that load once a slot or a sample (the engines' history
  write, the rotator's products and results, the context state, the timing
  error's read registers) load through clock gates.
- The lane's tree stage builds the gated branches beside the free ones and
  places a copy of a gate beside each group of its spread registers.
- Synthesis runs at high effort, which keeps the lane within its die-area
  goal with the banks' muxes; the strip takes the row count nearest its
  54% utilization.

| Figure | Release 1.0 | Release 1.2 |
|---|---|---|
| lane power | 84.2 mW | 67.25 mW (-20.1%) |
| top power | 372.8 mW | 305.55 mW (-18.0%) |
| top setup, slow, W / N / shift | +0.394 / +0.097 / +0.097 ns | +0.268 / +0.660 / +0.420 ns |
| lane setup, slow, W | +0.484 ns | +0.724 ns |
| hold, lane / top | +0.076 / +0.068 ns | +0.011 / +0.067 ns |
| flat skew, slow, W | 0.374 ns | 0.653 ns |
| lane latency, routed | 1.038 to 1.229 ns | 1.021 to 1.420 ns |
| outline, top | 4134.72 x 2067.66 um | 4132.80 x 2067.66 um |

The review of the gated storage (R32 to R40, `doc/design_review.rst`)
left the lane's latency share and the flat skew target open (Open items).

Release 1.2 is rebuilt from a checkout of `1616581` with `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`. A clean checkout of it did so into an
empty `build/` in 36 minutes, and every step passed, with final DEFs equal
to the main build's (`runs/power_1_2.rst`):

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

### 1.3: open, the 150 MHz grade of `func_w`

Release 1.3 times `clk_wb` and `func_w`'s `clk_core` at 6.667 ns, as the
limits give, on release 1.2's base, and the same layout serves the
133.12 MHz plan (specification, speed grades subsection). Its changes
(`runs/speed_1_3.rst`):

- The layout stages take their routed parasitics, the hand-off SPEF and
  the lane's timing views from OpenROAD's extraction with default
  options, as sign-off extracts, and read each corner's capacitance as
  sign-off does; the flow and sign-off agree within 0.010 ns on the 120
  worst endpoints of each level (`runs/correlation_1_3.rst`).
- The output bank has a test mux of its own (`u_test_bank`) and an early
  branch in the functional modes (insertion 2.75 to 2.82 ns), and in
  shift its scan input is padded into the core window, so the beam
  outputs are timed from the tree's mean arrival in `scan_shift` like the
  other functional ports.
- The context table's two lowest rows run under it, so its read
  registers sit under the pins (longest read net 107 um, from 357 um).
- Both levels limit slew to 0.80 ns on data and 0.50 ns on clock nets;
  the mux's select logic sits at the clock corner; the clock ports' nets
  lose placement's buffers when the muxes move to the corner.
- The lane's tree has one level fewer, each clock gate drives its own
  leaves, relays stand on the path round the SRAM rows, and early branches
  are held back by delay; the lane starts at 52.2% to meet its die-area
  goal.
- The top pads each lane pin until the lane's registers sit level with the
  top's, both read on a global route at each corner's capacitance, and
  the bank's scan branch is padded with buffers for the outputs' hold
  after the setup repair. `test_mode`'s corner loads have a buffer at the
  corner.
- The top's ECO sizes up weak drivers on the paths of ends that miss setup
  in their own session, and may make a second pass on what its first
  pass leaves. Each pass runs in a session of its own that defines each
  scene once with its parasitics. The lanes are padded to within 0.05 ns
  of the top's mean. The ECO holds the register outputs in `scan_shift`
  against the flat tree's later reference.
- The timed bench holds `clk_scan` low in its functional cases and holds
  `clk_bank` to the same phase rule as `clk_core`; `make signoff` runs it
  at both periods.
- The specification's settling table is derived again at both grades, with
  the routed mux wires under checked bounds (`make mux-wires`).
- `c903443` repairs two faults of the top's RTL. A side of the clock mux
  that takes the other source as stopped clears that side's force with a
  one-cycle pulse, so a stale force and enable of a stopped `clk_nb` no
  longer hold `clk_wb` off through every reset (and the same on the other
  side). `rst_reg_n` leaves the crossing's request flag as it is, and the
  core half takes the flag for answered as it enters its register reset
  and serves nothing in it, so the reset no longer serves the last access
  again. The top was laid out again from RTL (speed record, section 19).
- In the clock mux of `577a9d9` two claim flops decide which side's force
  counts, in place of `c903443`'s takeover pulses, which failed after
  both sources had stopped in turn; a force ends only once the old gate's
  enable and its enable of the cycle before are both off; and X13 cuts
  the blocking muxes' gating hold check of a side's own claim. The clock
  tree stage pulls the claims' fan-in to the mux corner. The top was laid
  out again from RTL (speed record, section 21).
- The clock mux conditions give the limit on a resume, around the
  assertion of `rst_core_n`, of a source that the mux forces off as
  stopped, in place of a rule that contradicted the rule for the selected
  source (specification, clock mux subsection, and speed record, section
  22). The RTL and the layouts are unchanged.

| Figure | Release 1.2, 7.512 ns | Release 1.3, 6.667 ns (top of `577a9d9`, lane of `95b4487`) |
|---|---|---|
| lane power (goal) | 67.25 mW (71.5) | 78.43 mW (80.5) |
| top power (goal) | 305.55 mW (317) | 355.41 mW (357) |
| lane setup / hold | +0.724 / +0.011 ns | +0.093 / +0.100 ns |
| top setup / hold | +0.268 / +0.067 ns | +0.098 / +0.064 ns |
| flat skew, W / shift | 0.653 / 0.653 ns | 0.445 / 0.674 ns |
| lane clock share | 1.021 to 1.420 ns (router's extraction) | 1.096 to 1.475 ns (sign-off's extraction) |
| output bank insertion | 3.48 ns (on the tree) | 2.81 to 2.88 ns |

The energy per sample stays within release 1.2's: the power goals are
release 1.2's targets times 150 / 133.12.

The main build of the top of `c903443` on the lane of `95b4487`, beside
the lock, gave these verdicts in both levels' whole sign-off runs with
`--record`:

    SIGNOFF PASS xbc_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS xbc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Before the repair, a clean checkout of `1273492`, which adds only the
records of the layouts of `95b4487`, placed beside the lock so that the
`lock` check applies, ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release` into an empty `build/` in
54 minutes. Both levels' sign-off passed under the release bars, and the
final DEFs of both levels and the top's netlist equal the main build's:

    SIGNOFF PASS xbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing: PASS
    clock report: PASS
    scan: lane PASS, top PASS
    mux wires: FAIL
    X7  rst_core_n to mux resets          6   5.834   6.060   6.00  FAIL
    mode switch: PASS at 6.667 7.512 ns
    timed slow: PASS at clk_wb 6.667 ns, 401 of 401 inside cases, 10 of 19 outside cases with a fault
    timed fast: PASS at clk_wb 7.512 ns, 418 of 418 inside cases, 9 of 19 outside cases with a fault
    port check: PASS

Every other step passed (four-state, the review cases, the delay-line
proofs, the gating mutants, the timed simulation at both periods and
corners, loop length, both floorplan checks and the views); the make
target ends with status 2 for the mux-wire step alone (Open items). CI
(`bash .ci/run`, clean clone, empty HOME) passed 18 of 18 on `95b4487`
and `1273492` at 6 threads and on `4678397` and `65d9900` at 8 threads. The later
commits change only the README, the speed record, a comment in
`flow/xbc_top.tcl` and, in `f8a6d00`, the branch of
`read_corner_parasitics` for scenes, which no stage called any more (the
lane's ECO report session of `func_w` at slow gave the same figures and
endpoint table without it). The earlier layouts of `eb6a9c1` (release run of
`587e1ea`) and `5eb13bf` (release run of `69d4f99`) also signed off,
with the router's extraction in the flow.

A clean checkout of `f683d6b`, the records of the repaired layouts,
placed beside the lock, ran `make signoff THREADS=8
SIGNOFF_FLAGS=--release` into an empty `build/` in 53 minutes. The final
DEFs of both levels and the top's netlist equal the main build's:

    SIGNOFF PASS xbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing: FAIL
    mode switch: PASS at 6.667 7.512 ns
    clock mux: 56 of 56 runs passed
    timed slow: PASS at clk_wb 6.667 ns, 401 of 401 inside cases, 9 of 19 outside cases with a fault
    timed fast: PASS at clk_wb 7.512 ns, 418 of 418 inside cases, 9 of 19 outside cases with a fault
    port check: PASS

Every other step passed (four-state, the review cases, the delay-line
proofs, the gating mutants, loop length, both floorplan checks and the
views), and the make target ended with status 2 for flat timing (Open
items). At that commit the four own scripts formed one step that stopped
at flat timing, so the clock report, scan shift and the mux wires ran
afterwards in the same checkout and passed; `07bb8f2` makes each a step
of its own (speed record, section 20). CI (`bash .ci/run`, clean clone,
empty HOME) passed 19 of 19 on `f683d6b` at 6 threads and on `8e56da4`
at 8 threads, and on `4519e0c` at 8 threads after `d8f2ba6` restructured
two benches without changing their results. The later commits change
only the README.

On the top of `577a9d9` and the lane of `95b4487` (speed record,
section 21) the whole sign-off runs with `--record` end in SIGNOFF PASS at
both levels (lane 29 checks, top 30), and flat timing, the clock report,
scan shift, the mux wires, the timed simulation at both periods and
corners, the port check, the views and the floorplan checks pass.
A clean checkout of `2e3d611`, the records of those layouts, placed
beside the lock, ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
into an empty `build/` in 61 minutes, and every one of its 20 steps
passed. The final DEFs of both levels and the top's netlist equal the
main build's:

    SIGNOFF PASS xbc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xbc_top: 31 passed; not applicable: frozen, rebuilt, faults
    flat timing: PASS
    mode switch: PASS at 6.667 7.512 ns
    clock mux: 688 of 688 runs passed
    clock mux random: 400 of 400 runs passed
    timed slow: PASS at clk_wb 6.667 ns, 401 of 401 inside cases, 10 of 19 outside cases with a fault
    timed fast: PASS at clk_wb 7.512 ns, 418 of 418 inside cases, 9 of 19 outside cases with a fault
    port check: PASS

CI (`bash .ci/run`, clean clone, empty HOME) passed 19 of 19 on `2e3d611`
at 8 threads, beside the release run. The later commits change the
README and the speed record's wording, and `cd13a4b` gives the clock mux
bench's two stopped-source cases shared steps; `make clock-mux` passed
688 of 688 and 400 of 400 after it, with run logs identical to before.
CI passed 19 of 19 again on `5078ebd`, which changes only the documents
and the speed record (section 22).

Release 1.3 is not signed off: the lane's 1.3 ns clock share (1.475 ns as
sign-off extracts it) stays missed after three attempts, and the flat
skew in `scan_shift` (0.674 ns against the 0.6 ns target) and the flow's
slack against sign-off's at one endpoint of the top (0.065 ns against
50 ps) are missed on this layout (`signoff/pending`, Open items).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top-level testbench |
| `tests/` | lane bench, mode-switch, review, timed, four-state and smoke benches |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | one layout script per stage, settings per level |
| `scripts/` | own checks, pictures, SDF, strip demand and generators |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, design review, integration notes, release 1.1 record |
| `runs/` | run table and records |
| `tools/` | tool commands, synthesis script and versions |
