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

The pictures in `runs/` show the layouts of `f98007d` at 6.667 ns (release
1.3, not signed off).

**Status: releases 1.0, 1.1 and 1.2 are signed off; release 1.3 is open
and not signed off.** Release 1.3 times `func_w` at the 150 MHz grade
(6.667 ns), which the limits now give. The main branch builds at that
period, and its layouts do not yet pass sign-off (Release notes, 1.3, and
`runs/speed_1_3.rst`), so release 1.2 stands as the signed-off base at
133.12 MHz.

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
targets are its requirements. The table gives release 1.2's figures at
7.512 ns; the limits now time `func_w` at 6.667 ns, and release 1.3's
figures so far are in its release notes. Every figure here is release 1.2's, from the main
build of the layouts of commit `1ec8745`, built at 8 threads: "sign-off"
means that level's whole sign-off run with `--record` (SIGNOFF PASS, lane
29 checks, top 30), and the own scripts ran on the same layouts.
Release 1.0's figures are in `runs/release_1_0.rst` and release 1.1's in
its release notes below.

| Target | Limit | Result | Run |
|---|---|---|---|
| lane power, sustained workload | at most 71.5 mW (release 1.0: 84.2) | 67.25 mW (-20.1%) | lane sign-off `power`, `goals` ([record](runs/power_1_2.rst)) |
| top power, sustained workload | at most 317 mW (release 1.0: 372.8) | 305.55 mW (-18.0%) | top sign-off `power`, `goals` |
| lane throughput | at most 8 cycles per sample | 8.000 | lane and top sign-off `bench` |
| decision loop | at most 24 cycles | 21 | `make loop-length` |
| longest latency, pins to output | 106 cycles (specification) | 106 cycles, lane 3 at `ALIGN_DELAY` 7 | bench run `pin_timing` |
| mode switch settle | 6 `clk_nb` cycles (62.5 ns) | 45.3 ns at zero delay with both sources running (320 of 320 cases); 51.7 ns slow, 47.3 ns fast with SDF delays | `make mode-switch`, `make timed-sim` |
| shortest `clk_core` phase | 3.756 ns | 3.756 ns at zero delay; 3.756 ns referred with SDF delays at both corners | `make mode-switch`, `make timed-sim` |
| review races R18 to R24 | no short phase, table kept, `MODE` right | 418 of 418 inside-rule cases at each corner | `make timed-sim` |
| review cases R28, R29 | outcome at each edge, no short phase inside the rule | 160 of 160; 36 of 36 inside | `make review-cases` |
| delay lines equal their shift registers | proved | 4 of 4 by induction, instances checked | `make delay-line` |
| testbench | passes, bit-exact against the model | 18 of 18 items (top); 11 of 11 items (lane) | sign-off `bench` |
| mutants, top | at least 85% of all, 70% of control | 100% (30 of 30); control 95% (19 of 20) | top sign-off `mutants` |
| mutants, lane | at least 85% of all, 70% of control | 96.7% (29 of 30); control 100% (20 of 20) | lane sign-off `mutants` |
| mutants, gated storage | at least 85% of all, 70% of control | 96.7% (29 of 30); control 90% (18 of 20) in the release run | `make gating-mutants` |
| coverage | 90% lines and branches | 99.4% lines, 99.4% branches (top), 100% (lane) | sign-off `coverage` |
| lane equivalence, netlist to RTL | proved | equivalent | `make equiv-lane` |
| lane setup, slow, W / N / shift | 0 ns | +0.724 / +2.921 / +17.713 ns | lane sign-off |
| lane hold, fast | 0 ns | +0.011 ns | lane sign-off |
| lane static drop | 1.5% | 0.059% | lane sign-off |
| lane DRC, LVS, antennas | clean | clean | lane sign-off |
| top setup, slow, W / N / shift | 0 ns | +0.268 / +0.660 / +0.420 ns | top sign-off |
| top hold | 0 ns | +0.067 ns | top sign-off |
| top static drop | 1.0% | 0.302%, bumps on a 200 um grid | top sign-off |
| top DRC, LVS, antennas | clean | clean | top sign-off |
| flat timing, slow, W / N / shift | 0 ns | +0.527 / +0.685 / +0.446 ns setup, +0.068 ns hold (fast), no failing endpoint | `make flat-timing` |
| insertion, pin to every flop | 5.1 ns | 2.72 to 3.37 ns (W), 3.30 to 3.95 ns (shift) | `make clock-report`, slow |
| skew across lanes and top | 0.7 ns (target 0.6) | 0.653 ns (W, N and shift): over the target | `make clock-report`, slow |
| lane clock share | 1.3 ns inside a lane | 1.021 to 1.420 ns: over the share | `flow/timing_report.tcl`, routed lane |
| scan shift, every chain | passes | 28 of 28 top chains, 6 of 6 lane chains | `make scan-shift` |
| four-state, control outputs known after reset | passes | 1,310 checks | `make four-state` |
| port check of the hand-off views | within 50 ps or 5% | passes in every mode at slow and fast | `make port-check` |
| starting utilization | 52% lane, 54% strip | 51.95%, 54.0% | `make check-floorplan-*` |
| outline | 2:1, at most 8.57 mm2 | 4132.80 x 2067.66 um, 8.545 mm2, 1.9988 | top floorplan |
| lane outline | at most 1.92 mm2 | 1010.40 x 1893.78 um, 1.913 mm2 | lane floorplan |

## Open items

`signoff/pending` holds release 1.3's two sign-off misses on the layouts of
`0569b12`; no item is waived at any earlier release. Release 1.3 is not
signed off, and its other open items are listed here.

Release 1.3 (150 MHz grade) is open, with these items
(`runs/speed_1_3.rst`):

- Not signed off. No whole sign-off run and no release run have been made
  on 1.3's layouts; the timing groups (slack, clocks, electrical, sdc,
  constrained, exceptions, corners, parasitics) have. The checks of the
  function, logic, layout and decks groups, power and the own scripts
  (`make own-signoff`, `make timed-sim`, `make port-check`) have not run
  at 6.667 ns.
- The lane's clock latency is 1.151 to 1.776 ns (share 1.3 ns), read with
  the technology's cut resistances; the gated branches are not yet
  balanced by delay. The flat skew against the 0.6 ns target and the
  tree's budget table with measured figures are not yet derived again.
- The flow reads the lane's setup up to 0.112 ns worse than sign-off on
  37 of 120 endpoints (pessimistic), cause not found.
- The sequencer's tokens and the slot counter are not replicated. Their
  paths meet 6.667 ns without it in the timing groups' runs.
- The mux's settling table and its worst case with every wire at its bound
  are not derived again at 6.667 ns; the table's 7.512 ns figures bound
  both grades (specification). Exceptions X7 to X11 take the new period;
  X12 stays 1.5 ns.
- The architecture changes (the output bank's branch, the select logic at
  the corner) have had no fresh review, and `doc/design_review.rst` has no
  rows for them.
- The top's ECO stage repairs only the kinds of violation that it found,
  so on `0569b12` its rerouting left the context table's read path at
  -0.027 ns and `A_DOUT[7]` at 64.66 fF against 64 fF in sign-off
  (`signoff/pending`, `runs/speed_1_3.rst`).

Departures and weaknesses that no check fails, each in its record:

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
- The worst-case settling of three rows of the specification's interlock
  table, with every wire at its bound, exceeds the clock mux rules' limits;
  that worst case is not closed (specification, `MODE` write interlock
  subsection).
- At the top, 4 lane inputs (2 at release 1.0) lost their antenna cell to
  a later repair that rebuffered their nets. They rest on the lane
  abstract's antenna values, which the router and sign-off judge; no
  stricter antenna deck was run.
- The timed simulation models no metastability and runs the lanes as a port
  model (`runs/timed_simulation.rst`).
- Three top and three lane mutants survive as equivalent
  (`runs/mutants_closure.rst`). In the draw over the gated storage, the
  mutants that remove the gates' `!rst_n` term survive, as a term with no
  effect on outputs must (review finding R35).
- Later cleanups: the timed bench and the review benches' include repeat
  the top's port list, input ties and clock generators of the mode-switch
  and four-state benches, which one shared include could serve.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It
checks the lock, design, benches, mutants and coverage with the sign-off
command, takes the lane through synthesis and placement, holds the placed
lane to its constraint, macro, supply, floorplan and scan targets, proves the
lane's netlist equal to its RTL, runs the early sign-off of both levels,
places the top, and runs the mode-switch, loop-length, review and lane
benches and the delay-line proofs. Its last line is `N passed, M failed`
(18 passed on commit `b21b596`, in 16 minutes at 12 threads from a clean
checkout with an empty HOME).

`make signoff` rebuilds both levels from RTL to GDS and runs their whole
sign-off, the own scripts (flat timing, clock report, scan shift,
four-state, mode switch, timed simulation, loop length, floorplan checks),
the review cases of findings R28 and R29 (`make review-cases`), the
delay-line proofs (`make delay-line`), the mutants drawn over the lane's
gated storage (`make gating-mutants`), the hand-off views and their port
check. `SIGNOFF_FLAGS=--release` applies the
release bars; `--record` writes `runs/signoff.csv`, in a run of its own.
`make views` builds into `build/views/` the GDS, LEF with antenna values,
Liberty per mode and corner, netlist, SPEF per corner and standalone SDC per
mode (`doc/integration.rst`). `build/` should be a link to a folder outside
the checkout; each stage redoes only when the content of its inputs changes.
From a clean checkout into an empty build at 8 threads, `make signoff`
took 34 minutes for release 1.0 (`d01f656`), 57 minutes with release 1.1's
ECO (`8396982`) and 36 minutes for release 1.2 (`1616581`). The released layouts were built at 8
threads; the flow repeats exactly at a fixed thread count, so `THREADS=8`
rebuilds them.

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
limits now give, on release 1.2's base, and the same layout serves the
133.12 MHz plan (specification, speed grades subsection). It is not signed
off: no whole sign-off run has been made on its layouts. The work so far
(`runs/speed_1_3.rst`):

- The routed stages, the ECO stage and flat timing read each corner's
  capacitance (1.12 and 0.88 times the nominal extraction) with the
  technology LEF's cut resistances, as sign-off does. The top's flow and
  sign-off agree within 41 ps on the 20 worst setup and hold endpoints of
  each mode (`scripts/correlation.py`); the routed setup margin falls from
  0.70 to 0.20 ns and the ECO stage's is 0.05 ns. On the lane the flow
  reads up to 0.112 ns worse than sign-off, a cause not yet found.
- The output bank hangs on an early branch from the mux output (mean
  insertion 2.6 ns against 3.48 ns behind the balanced tree), and the beam
  outputs are timed from the pin in every mode.
- Both levels' constraints limit slew to 0.80 ns on data and 0.50 ns on
  clock nets. `scan_en`'s tree and the loads behind tie cells and their
  inverters, which no timing session sees, are repaired for it.
- The logic in front of the mux's enable synchronizers sits with the
  corner cells.
- The own benches run at 6.667 ns, and the mode-switch, review and top
  clock-mux benches at both 6.667 and 7.512 ns, each with the minimum
  phase of the period in force (3.333 and 3.756 ns).
- The power goals are 80.5 mW (lane) and 357 mW (top), release 1.2's
  targets times 150 / 133.12.

Sign-off's timing groups ran on the layouts of `f98007d` (lane with power
and goals), each with `signoff run --only`, against release 1.2's release
run:

| Figure | Release 1.2, 7.512 ns | `f98007d`, 6.667 ns |
|---|---|---|
| lane setup / hold | +0.724 / +0.011 ns | +0.169 / +0.099 ns |
| top setup / hold | +0.268 / +0.067 ns | +0.181 / +0.073 ns |
| lane power (goal 80.5 mW) | 67.25 mW | 76.24 mW |
| lane clock latency, skew (sign-off) | | 1.275 ns, 0.547 ns |
| output bank insertion, mean at cts | 3.48 ns | 2.61 ns |
| electrical | pass | lane pass; top 28 `scan_en` pins at 1.16 ns |

On the layouts of `0569b12`, whose ECO stage repairs `scan_en`'s slew,
sign-off's timing groups (`signoff run --only`) pass every group at the
lane (setup +0.169 ns, hold +0.099 ns). At the top the `scan_en` pins
pass, and the ECO's rerouting left two misses on the context table's
SRAM read-data nets: setup -0.027 ns on 2 endpoints into its read-data
registers, and 64.66 fF on `A_DOUT[7]` against 64 fF. Both are rows in
`signoff/pending`. Release 1.3 therefore has no layout that passes every
timing group at both levels at once.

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
