# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the
lane's error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit
symbols into RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and
passes a neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates
in every region that has work only some of the time, and a scripted clk_core trunk down the corridor between the
partitions.

![Routed top of run T18 at 3ed44cd (release 1.5): the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) and shows cells (decaps among them),
macros and the trunk, not the metal fill. The specification is in `doc/` (start at `doc/index.rst`, ports and
registers in `doc/interface.rst`), the run records are in `runs/`, and every release is described in
[runs/release_history.rst](runs/release_history.rst).

## Targets and results

Release 1.5 is signed off. Its figures are those of the closing run, partition P20 and top T18, from one
`make signoff` at 8 threads with an empty build folder, in a clean clone of 49f5d59 that was fast-forwarded to bd80b7f
before the patch stages. The run is recorded at 3ed44cd (`runs/release_1_5_closing_run.rst`), and the release runs
at 3ed44cd on its build give `SIGNOFF PASS` with 32 checks at both levels. Where a row gives two figures, the first
is the partition's.

| Target | Specification | Release 1.5 | Run, commit |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 31 checks, density and `frozen` on | P20, T18, 3ed44cd |
| Lane polarity (`LANE_CTRL.invert`) | every mode | locks and counts on inverted data in every mode | P20, T18, 3ed44cd |
| Frozen base layout | outline, pins, placement and clock trees kept | pass, 106 and 46 cells added, 54 and 10 removed, none moved or resized | P20, T18, 3ed44cd |
| Block power, workload, typical corner | at most 78.0 mW | 63.54 mW, 10.14 mW a partition | T18, P20, 3ed44cd |
| Setup, hold, partition | no negative slack | +0.151 ns, +0.022 ns | P20, 3ed44cd |
| Setup, hold, top | no negative slack | +0.685 ns, +0.086 ns | T18, 3ed44cd |
| Checked words, slowest lane | at least 100 M words/s | 100 M words/s | P20, T18, 3ed44cd |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | T18, 3ed44cd |
| Static IR drop | at most 1.5% a level | 0.044%, 0.228% | P20, T18, 3ed44cd |
| Clock report | 28 targets, trunk arrival at most 1.8 ns | all met, trunk arrival 0.474 to 1.546 ns | T18, 3ed44cd |
| Flat timing | no negative slack | setup +0.151 ns, hold +0.086 ns | T18 with P20, 3ed44cd |
| Timing with the fill grounded | every target | pass, setup +0.076 ns | T18 with P20, 3ed44cd |
| Current density | at most 1.0 of the limit | 0.839, 0.837 | P20, T18, 3ed44cd |
| Metal density | the kit's rules | pass, Metal2 36.16% and 38.01% | P20, T18, 3ed44cd |
| Scan shift, reset simulation | pass | pass at both levels | P20, T18, 3ed44cd |
| Line and branch coverage | at least 90% each | 99.77% and 98.04%, 99.86% and 98.46% | P20, T18, 3ed44cd |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 18, 28 and 17 | P20, T18, 3ed44cd |

The base, release 1.4 rebuilt from 7c4efd9 in the same run, signs off with P19's and T17's figures.

## Releases

| Release | Commit | Tag | What changed | Record |
|---|---|---|---|---|
| 1.5 | 3ed44cd | `v1.5` | lane polarity control, made as an ECO on release 1.4's layout | `runs/release_1_5_closing_run.rst` |
| 1.4 | 7c4efd9 | `v1.4` | fill and density, current density, spare cells, calibrated estimates | `runs/release_1_4_closing_run.rst` |
| 1.3 | b7e5f3d | `v1.3` | clock buffers sized by tree level, 0.75 ns transition limit, 63.61 mW | `runs/closure.rst` |
| 1.2 | 423e346 | `v1.2` | log SRAMs upright for the global placer, no global route overflow | `runs/closure.rst` |
| 1.1 | 1f6e591 | `v1.1` | top signed off, both levels in one run from an empty build folder | `runs/closure.rst` |
| 1.0 | 4e80cdf | `v1.0` | partition signed off, top failed on an open trunk net | `runs/closure.rst` |

## Open

Release 1.6 is in progress from commit f5b04ce on, and nothing of it is signed off. Its development trials
are in `runs/release_1_6_trials.rst`.

- Done: the frozen design (release 1.4) is the checkout's own source again (`make frozen-sources`, 223 files equal
  to 7c4efd9), each change is a patch set in `eco/` applied to a copy under `build/eco/`, with its own sign-off
  configuration (`signoff/*_polarity.toml`, `agnel_ed_revision.toml`); `make fingerprint` compares a rebuild with
  release 1.4's layout shape for shape (all layers equal on release 1.5's rebuild of 7c4efd9); `REVISION` (0x024,
  0x0106) with its bench tests and faults; a bench check on top mutant 93; the patch stage's hold check in the
  sign-off modes (cfg_invert path +0.266 ns on a development build of release 1.5's partition); the polarity
  change built from its copy on the frozen layout, `frozen` passing at both levels (trial P1).
- Open: the metal-only `REVISION` change routes with no fault, antenna or other net changed (trial M7), but 47
  pins on base nets that now reach far spares are over the slew limit, and spare buffers for them (trial M8) bring
  back an antenna net; it has not been filled, finished or signed off; the number's bits come from the decode, not from tie cells; no closing run of release 1.6 has been
  made, and the polarity and revision configurations have no sign-off figures yet.

No row of `signoff/pending` is open. Partition mutant 25 and top mutant 23 rest on arguments that `make proofs` did
not decide, and top mutant 5 survived the revision copy's mutants draw.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog, KLayout and
`patch`. Only a `SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. Build output goes to `build/`,
best a link to a cache folder, and a stage reruns only when the content of its inputs changes.

- `make ci` is the test command that CI runs: `signoff run ... --only lock,design,bench,mutants,coverage` on the
  frozen design and on the released copy, the partition's flow through global placement with its checks,
  `signoff run --early` at both levels, the frozen sources check and the negative cases. It ends with a line
  `N passed, N failed`. A clean clone of e0373c5 with an empty `HOME` gave 19 passed, 0 failed in 15 minutes.
- `make signoff` (`scripts/signoff.sh`) builds and signs off the frozen design, then `make eco-polarity` and
  `make eco-revision`, signs each change off, runs the project's checks on the released layout in the revision copy,
  and ends with `signoff lock`.
- Flow stages per level (`channel-` or `top-`) are `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`,
  `route`, `eco`, `route-check`, `fill` and `finish`. The patch stages (`flow/patch.mk`) run in a copy with
  `LAYOUT_FROM=patch`; `LAYOUT_FROM=rtl` in a copy is a respin.
- The project's checks are `make power-activity`, `power-estimate`, `power-breakdown`, `scan-shift`, `reset-x`,
  `flat-timing`, `clock-report`, `utilization`, `density-report`, `fill-effect`, `em`, `spare-list`,
  `rc-calibration`, `rc-effect`, `proofs`, `frozen-sources`, `fingerprint` and `fingerprint-metal-only`, and their
  negative cases carry the suffix `-negative`. `make views` writes the hand-off views to `build/handoff/`.

## Known weaknesses

The release history gives each in full (section Known weaknesses at release 1.5).

- Estimates before routing understate routed slews (1.30 times for T17's slowest 300 pins), and the partitions'
  balance limit is set from T13's routed delay, not from a model.
- Further router calls in one session do not converge, so each ECO pass and the route check run in sessions of
  their own.
- Detailed routing keeps the stock antenna round, because the ECO stage without it stopped on DRT-1231 (P14).
- Sign-off's extraction does not see fill, and `make fill-effect` bounds its effect. Partition Metal2 is 1.2 points
  over its minimum (P19).
- `make em` holds rms currents to the kit's average limits, since the kit gives no rms limit.
- Decaps placed after routing can break Metal1 spacing (none found on P19 and T17).
- The route check's 0.03 um margin around held clock wires is wider than some spacing rules need.
- 216 top drivers have no wire and no parasitics.
- A macro at R90 or R270 needs an upright copy for the global placer.
- The elastic buffer's `clk_rx` flops are clocked on every lane clock cycle (2.34 mW a partition).
- Global route can drop the non-default rule of congested clock nets (GRT-0273).
- A clock net can stay over the flow's 0.18 ns slew target where no larger size is left.
- `ROTATIONS` of 8 or 16 do not scale the comparators one for one.
- Surviving mutants are argued in `doc/design_review.rst`. Top mutant 93 is caught only by an assertion, three rest
  on counts the bench does not reach, and partition 25 and top 23 on undecided proofs.
