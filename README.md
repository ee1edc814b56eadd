# Agnel-ED

Agnel-ED is the error detector and analyzer of a four-channel bit-error-ratio tester, in IHP SG13G2 at 133 MHz.
Each of its four channel partitions (`agnel_channel`, instances `u_ch0` to `u_ch3`) takes one lane's 32-bit words on
the lane's forwarded clock, checks them against a PRBS7/15/23/31 sequence or a stored user pattern, and keeps the
lane's error counters, bursts and two histograms in SRAM. The top (`agnel_ed`) assembles the lanes' errored 10-bit
symbols into RS(544,514) codewords and histograms them, logs error events in two SRAMs, holds the APB3 registers and
passes a neighbor's 136-bit transmit bus through one register stage. There are 14 SRAM macros, regional clock gates
in every region that has work only some of the time, and a scripted clk_core trunk down the corridor between the
partitions.

![Routed top of run T20 at 575bc12 (release 1.6): the four partitions, the log SRAMs (purple) on the corridor's west side, the corridor's cells (grey) and the clk_core trunk (yellow)](runs/agnel_ed_layout.png)

The picture is drawn by `make layout-picture` (`scripts/layout_picture.tcl`) and shows cells (decaps among them),
macros and the trunk, not the metal fill. The specification is in `doc/` (start at `doc/index.rst`, ports and
registers in `doc/interface.rst`), the run records are in `runs/`, and every release is described in
[runs/release_history.rst](runs/release_history.rst).

## Targets and results

Release 1.6 is release 1.4's design with the lane polarity control, the read-only register `REVISION` (0x024, reads
0x0106) and three mends of the lane and codeword statistics, laid out anew at both levels. The design is signed off
at 575bc12: one `make signoff` at 8 threads gave `SIGNOFF PASS` at both levels and passed every project script
(20 passed, 0 failed), on partition P22 and top T20. Release 1.6 is not yet tagged, since its release runs are not
made, and release 1.5 (3ed44cd, `v1.5`) is the last release.

P22 and T19 are release 1.6's closing run (`runs/release_1_6_closing_run.rst`): a clean clone whose build started
empty at 5040642 (the partition's sign-off P21 missed setup by 1.3 ps) and was advanced to b0dcd82, which gives the
partition's ECO stage three passes. T19 missed two project targets, timing with the fill grounded and current density
at the top. T20 is the same build advanced to 575bc12, whose top ECO stage (`flow/lib/eco_stage.tcl`) repairs hold to
0.04 ns and splits a clock net over its current bound; only the top's stages from its ECO stage on ran again, and
`make signoff` signed both levels off and ran every project script on the result (same record, section T20). Where a
row gives two figures, the first is the partition's. Release 1.5's figures are those of P20 and T18 at 3ed44cd.

| Target | Specification | Release 1.6 | Release 1.5 | Run, commit |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 and 31 checks | `SIGNOFF PASS`, 31 checks | P22, T20, 575bc12 |
| Statistics mends (receive reset, clear, codewords) | a test each, failing before the mend | `reset_rx`, `bursty`, `hist_access` fail on fd37d7a's RTL and pass | not made | bench, 578a863 |
| `REVISION` | reads 0x0106, writes fail | pass (bench and two faults) | answers `pslverr` | P22, T20, 575bc12 |
| Block power, workload, typical corner | at most 78.0 mW | 64.04 mW, 10.25 mW a partition | 63.54 mW, 10.14 mW | T20, P22, 575bc12 |
| Setup, hold, partition | no negative slack | +0.024 ns, +0.121 ns | +0.151 ns, +0.022 ns | P22, b0dcd82 |
| Setup, hold, top | no negative slack | +0.818 ns, +0.062 ns | +0.685 ns, +0.086 ns | T20, 575bc12 |
| Cells, cell area | reported | 24,228 and 31,192, 376,312 and 542,063 um2 | 24,177 and 30,955, 375,898 and 539,378 um2 | P22, T20, 575bc12 |
| Checked words, slowest lane | at least 100 M words/s | 100 M words/s | 100 M words/s | P22, T20, 575bc12 |
| User-pattern lock, words x rotations | at most 8,192 | 256 x 32 = 8,192 | 256 x 32 | T20, 575bc12 |
| Static IR drop | at most 1.5% a level | 0.048%, 0.095% | 0.044%, 0.228% | P22, T20, 575bc12 |
| Clock report | 28 targets, trunk arrival at most 1.8 ns | all met, trunk arrival 0.492 to 1.645 ns, block skew 0.760 ns | all met, 0.474 to 1.546 ns, 0.620 ns | T20, 575bc12 |
| Flat timing | no negative slack | setup +0.325 ns, hold +0.062 ns (slow corner) | +0.151 ns, +0.086 ns | T20 with P22, 575bc12 |
| Timing with the fill grounded | every target | pass: setup +0.222 ns, hold +0.062 ns (slow corner); T19 missed hold by 3 ps | pass, +0.076 ns | T20 with P22, 575bc12 |
| Current density | at most 1.0 of the limit | pass: 0.952, 0.814; T19 read 1.248 at the top | 0.839, 0.837 | P22, T20, 575bc12 |
| Metal density | the kit's rules | pass | pass | P22, T20, 575bc12 |
| Scan shift, reset simulation | pass | pass at both levels | pass | P22, T20, 575bc12 |
| Line and branch coverage | at least 90% each | 99.77% and 98.06%, 99.86% and 98.49% | 99.77% and 98.04%, 99.86% and 98.46% | P22, T20, 575bc12 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 and 18, 27 and 16 | 27 and 18, 28 and 17 | P22, T20, 575bc12 |

## Releases

| Release | Commit | Tag | What changed | Record |
|---|---|---|---|---|
| 1.6 | not yet tagged | | polarity, `REVISION`, three statistics mends, a new run of both levels | `runs/release_1_6_closing_run.rst` |
| 1.5 | 3ed44cd | `v1.5` | lane polarity control, made as an ECO on release 1.4's layout | `runs/release_1_5_closing_run.rst` |
| 1.4 | 7c4efd9 | `v1.4` | fill and density, current density, spare cells, calibrated estimates | `runs/release_1_4_closing_run.rst` |
| 1.3 | b7e5f3d | `v1.3` | clock buffers sized by tree level, 0.75 ns transition limit, 63.61 mW | `runs/closure.rst` |
| 1.2 | 423e346 | `v1.2` | log SRAMs upright for the global placer, no global route overflow | `runs/closure.rst` |
| 1.1 | 1f6e591 | `v1.1` | top signed off, both levels in one run from an empty build folder | `runs/closure.rst` |
| 1.0 | 4e80cdf | `v1.0` | partition signed off, top failed on an open trunk net | `runs/closure.rst` |

## Open

- The ECO scripts and patch sets of releases 1.5 and 1.6 (`flow/patch.mk`, `flow/lib/eco_apply.tcl`, `eco_hold.tcl`, `eco_metal.tcl`, `eco_patch.py`, `scripts/*fingerprint*`,
  `scripts/frozen_sources.sh`, `eco/`, configurations in `eco/signoff/`) stay in the tree and run at 9521aff, where
  the sources are release 1.4's; neither `make` nor CI runs them. The metal-only `REVISION` change on release 1.5's
  top was never completed (`runs/release_1_6_trials.rst`).
- No bench section changes the lane mask while a codeword is forming, although the `fec_stats` mend covers that
  case too. Run `reset_core` checks `FEC_CODEWORDS` and 10 bins as two-value bounds since the reference model
  takes acquisitions one word later (`tb/README.rst`).
- Partition mutant 25 and top mutant 23 rest on arguments that `make proofs` did not decide. Top mutant 5 survives
  the draw again and is argued (`doc/design_review.rst`). Sign-off's `equiv` of the partition rests 2 of 8,990
  compare points (`u_burst_track.shape_inner[2:1]`) on 20,000 random cycles.
- The partition's layout P22 keeps `flow/lib/eco.tcl`, the ECO stage without the hold margin and the clock current
  bound, until its next layout run. Its heaviest clock tree net, `clknet_3_1_0_clk_core_regs`, reads 0.952 of the
  current limit in `make em` (a pass, near the limit), and its hold slack is +0.121 ns.
- The top's trunk nets are outside the clock current bound and read up to 0.814 of the limit (`clk_trunk_middle_out`).
- No run from an empty build folder was made at 575bc12 or b0dcd82: the build started empty at 5040642 and was
  advanced, each stage rerunning where the content of its inputs changed.
- The release runs (`signoff run ... --release`) and the tag are not done.
- No row of `signoff/pending` is open.

## Building and testing

The project needs the tools of this machine: `signoff` (the sign-off command), yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`), Verilator, Icarus Verilog and KLayout. Only
a `SIGNOFF PASS` from `signoff run signoff/NAME.toml` signs a level off. Build output goes to `build/`, best a link
to a cache folder, and a stage reruns only when the content of its inputs changes.

- `make ci` is the test command that CI runs: `signoff run ... --only lock,design,bench,mutants,coverage` at both
  levels, the partition's flow through global placement with its checks, `signoff run --early` at both levels, the
  bench at 8 and 16 rotations (`make bench-rotations`) and the negative cases. It ends with a line
  `N passed, N failed`. A clean clone of fb8457d with an empty `HOME` gave 14 passed, 0 failed in 15 minutes.
- `make signoff` (`scripts/signoff.sh`) builds both levels, signs each off with `--record`, runs the project's
  checks on the result and ends with the current density check.
- Flow stages per level (`channel-` or `top-`) are `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`,
  `route`, `eco`, `route-check`, `fill` and `finish`. `make views` writes the hand-off views to `build/handoff/`.
- The project's checks are `make bench-rotations`, `power-activity`, `power-estimate`, `power-breakdown`,
  `scan-shift`, `reset-x`, `flat-timing`, `clock-report`, `utilization`, `density-report`, `fill-effect`, `em`,
  `spare-list`, `rc-calibration`, `rc-effect` and `proofs`, and their negative cases carry the suffix `-negative`.

## Known weaknesses

Those of release 1.5 still hold (release history): slews before routing are underestimated (1.30 times, T17),
further router calls in one session do not converge, sign-off's extraction does not see fill, 216 top drivers have
no wire, and the elastic buffer's `clk_rx` flops are clocked on every cycle (2.34 mW a partition).
Surviving mutants are argued in `doc/design_review.rst`: top mutant 95 (release 1.4's 93) is caught only by an
assertion, three rest on counts the bench does not reach, and partition 25 and top 23 on undecided proofs. At 8
and 16 rotations the bench runs (`make bench-rotations`), but no coverage or mutant draw is measured. The post-CTS
repair can string buffers on a path that needs none (15 on `cfg_clear` to `host_inject` in P21), and the ECO stage's
passes only resize them.
