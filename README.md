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

**Status: releases 1.0 and 1.1 are signed off; release 1.2, a power
recovery on a new base, is in work.** Release 1.0 is commit `d01f656`: a
clean checkout of it ran `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
into an empty `build/` to SIGNOFF PASS at `xbc_lane` and `xbc_top`, in all
three modes, with every own script passing (`runs/release_1_0.rst`).
Release 1.1, commit `8396982`, added a hardware interlock on `MODE` writes
as a functional ECO on 1.0's routed top (`runs/eco_1_1.rst`). The interlock
is now part of the RTL and the benches, and the documents give it as the
base design's function; the ECO stage has left the repository, and each
earlier release is rebuilt from its own commit (Release notes).
`signoff/pending` is empty.

## Open items

`signoff/pending` is empty: no item is waived or open at either release.

Departures and weaknesses that no check fails, each in its record:

- Release 1.1 accepts a `MODE` write whose request edge is the first or
  second `clk_reg` edge after `rst_core_n` is asserted (and may at the
  third), where its function refuses every write during that reset. The
  interlock sees the reset through the `clk_reg` synchronizer, since an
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
- The flow times its routed stages on the nominal extraction, 12% under
  sign-off's capacitance at the slow corner, so the routed setup margin of
  0.70 ns stands in for it; flat timing reads the same nominal extraction
  (+0.594 ns in `func_w` and +1.024 ns in `func_n`, where sign-off reads
  +0.394 and +0.097 ns).
- The clock mux's select logic into the enable synchronizers sits by the
  register port and holds the top's worst setup path (+0.097 ns, +0.091 ns
  after the 1.1 ECO).
- The timed simulation models no metastability and runs the lanes as a port
  model (`runs/timed_simulation.rst`).
- Three top and three lane mutants survive as equivalent
  (`runs/mutants_closure.rst`).
- Later cleanups: the timed bench and the review benches' include repeat
  the top's port list, input ties and clock generators of the mode-switch
  and four-state benches, which one shared include could serve.

## Building and testing

The test command is `bash .ci/run`, which CI runs on every landing. It
checks the lock, design, benches, mutants and coverage with the sign-off
command, takes the lane through synthesis and placement, holds the placed
lane to its constraint, macro, supply, floorplan and scan targets, proves the
lane's netlist equal to its RTL, runs the early sign-off of both levels,
places the top, and runs the mode-switch, loop-length and lane benches. Its
last line is `N passed, M failed` (16 passed on commit `e4eac41`, in 10 minutes
at 12 threads).

`make signoff` rebuilds both levels from RTL to GDS and runs their whole
sign-off, the own scripts (flat timing, clock report, scan shift,
four-state, mode switch, timed simulation, loop length, floorplan checks),
the review cases of findings R28 and R29 (`make review-cases`), the
hand-off views and their port check. `SIGNOFF_FLAGS=--release` applies the
release bars; `--record` writes `runs/signoff.csv`, in a run of its own.
`make views` builds into `build/views/` the GDS, LEF with antenna values,
Liberty per mode and corner, netlist, SPEF per corner and standalone SDC per
mode (`doc/integration.rst`). `build/` should be a link to a folder outside
the checkout; each stage redoes only when the content of its inputs changes.
From a clean checkout into an empty build at 8 threads, `make signoff`
took 34 minutes for release 1.0 alone (`d01f656`) and 57 minutes with
release 1.1 (`8396982`). The released layouts were built at 8
threads; the flow repeats exactly at a fixed thread count, so `THREADS=8`
rebuilds them.

Required tools: the `signoff` command, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD and
KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
