# helvetios-aoa

helvetios-aoa is a four-antenna chirp angle-of-arrival and time-stamp estimator for an
LPWAN gateway chip, in IHP SG13G2 at 128 MHz. Each antenna's channelizer output (64
channels of 125 kHz, 8x oversampled) enters one of four identical hardened partitions
(`aoa_part`), which dechirp up to 120 concurrent packets at their peak bin and both
neighbours. The top (`aoa_top`) joins the four partitions' snapshots, accumulates each
packet's 4x4 covariance, finds its principal eigenvector by power iteration, searches a
calibrated 256-angle manifold for the bearing and stamps the arrival time against a
GPS-disciplined time base. Results leave as 64-bit valid/ready words.

![routed aoa_top](doc/images/aoa_top_routed.png)

The routed top of commit 7c3c012 (RTL 68f2235): four partitions along the south edge, the
top's logic and its four SRAMs in the band along the north edge, inside the supply ring.
Placed and routed pictures of both levels are in doc/images/, made by `make images`.

## Status

Layout figures below come from commit 7c3c012 (RTL frozen at 68f2235), built from an
empty folder at 8 threads, unless a row names another run. The sign-off runs judged the
same layouts at commit 6e7e741, whose only change is a GDS without time stamps. runs/ has
the records.

- The RTL is frozen at commit 68f2235. The specification's sections "RTL freeze" and
  "Floorplan" give the freeze and the outline that 62% in the partitions and 64% in the
  top's own area give: a partition die of 1,105.0 x 1,583.8 um and a top die of
  4,518.2 x 2,268.0 um (1.99:1).
- The partition is signed off: its whole sign-off run, both modes, ends SIGNOFF PASS
  (28 checks, runs/2026-12-23-both-signoff.rst).
- The top's whole sign-off run, both modes, ends SIGNOFF OPEN: 29 checks pass, and the
  only open one (`rtl`) is listed in signoff/pending with a reason that starts with
  'tool:' (below). The top is therefore not signed off.
- Both levels go from RTL through routing and GDS from make in about 3.5 minutes, and
  their routed layouts pass the project's own checks: the layout check (router DRC,
  unrouted nets, routed slack, the skew schedule, skew, insertion delay, trunk, hold
  buffers, channels), the floorplan check (utilization, outline, macros, pins, scan), flat
  timing across the hierarchy in both modes at both corners, the scan shift simulation,
  the equivalence proofs and the four-state reset simulation
  (runs/2026-12-23-both-route.rst).
- The skew schedule is met at both levels, at both corners, within 0.139 ns of each
  intended offset. The hand-off document is doc/skew_schedule.rst.
- The workload: 120 packets ending in one symbol are reported in 33,978 cycles against
  the 76,800-cycle deadline.

Open:
- The top's `rtl` check: its random runs never start the power iteration, which runs
  only on a whole packet from the covariance unit, so nothing behind the eigen multipliers
  that synthesis restructured moves, and the check stops with an error (without the
  `[[retimed]]` entry it failed on the same 604 registers). The row is a 'tool:' row in
  signoff/pending. The equivalence proofs of `make equiv-ci` stand in: the synthesized
  top against its RTL, and the routed top against the synthesized one, register by
  register, both in CI.
- The top's setup slack in sign-off is only +0.007 ns at the slow corner (a descriptor
  bin into partition 3's open relay), against +0.250 ns in the flow's own figure.
- The top's placed WNS is -1.918 ns against the specification's -0.39 ns. The worst path
  (u_result_queue.ended_ready, a loop out to the band's far end and back) is built from
  weak length buffers at placement. Repair after the clock tree mends it, and the routed
  top meets setup by +0.250 ns in the flow and +0.007 ns in sign-off.
- The bench takes 85 to 105 s of CPU for its ten runs, against the 40 s that the sign-off
  command would like; gate-level runs and mutants are slow because of it. The SF12 run
  (4.2 million cycles) runs only in `tests/run_bench.sh --long`.
- Mutants that survive: at the partition, two that cannot change a port, with their
  reasons in runs/2026-12-23-aoa_part-mutants.rst; at the top, four that still need a
  better test (the core link's reset synchronizer's first stage never reset, a search
  squarer bit, partition 2's snap_write_first inverted, the covariance unit's
  info_wait[0] stuck at 0; runs/2026-12-23-both-signoff.rst). The partition's extra
  case `held` catches three earlier survivors, but the release figure counts the design's
  own bench alone (26 of 30).
- The DR-3 case of an open arriving in the last cycle before its begin chunk is covered
  only approximately (3 cycles before), and LANES = 4 is not simulated.
- The kit's extra DRC rules and the density rules are not run in sign-off (the command
  leaves them out above 10,000 cells). The sign-off command does not see antenna faults
  on wires into a partition's pins; a stricter copy of the kit's antenna deck, which
  counts only diodes, reported no violation on the top's GDS of 7c3c012 (39 minutes),
  but was not seen to fail on a bad input.
- Flat timing reads one nominal extraction of each level for both corners.
- The offsets are judged on the flow's own extraction; the sign-off command does not judge
  the schedule. Both SRAM groups keep only 11 to 12 ps of the window at the fast corner.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns at the slow corner, 0.23 ns setup uncertainty, 5% OCV | partition +0.107 ns setup, +0.060 ns hold; top +0.007 ns setup, +0.053 ns hold | sign-off runs, runs/2026-12-23-both-signoff.rst |
| Routed slack, flow | met at slow and fast | partition +0.047 / +0.048 ns (setup slow / hold fast); top +0.250 / +0.028 ns | runs/2026-12-23-both-route.rst |
| Flat timing | met in both modes at both corners | setup +0.047 ns, hold +0.020 ns (inside a partition and at a scan input) | same |
| Placed WNS | no worse than -0.39 ns | partition +0.371 ns; top -1.918 ns | flow's placement report at 7c3c012 |
| Deadline | 120 packets within 600 us (76,800 cycles) | 33,978 cycles, 120 packets | sign-off bench at both levels |
| Skew schedule | sram -0.25, loop +0.2, port +0.2 ns, each within +/-0.15 ns at slow and fast | worst error 0.139 ns (partition sram, fast); top 0.138 ns (sram, fast) | runs/2026-12-23-both-route.rst |
| Skew per domain | 0.6 ns | partition 0.412 ns; top 0.411 ns (core), 0.002 ns (APB), 0.019 ns (time base) | same |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 1.905 ns; 2.967 ns | same |
| Trunk | 2.4 ns to the partitions' clock pins | 0.762 to 0.824 ns | same |
| Hold buffers | under 2% of cell area per level | 0.91%; 0.75% | same |
| Utilization | 62% partitions, 64% top's own area | 62.0%; 64.0% placed | same |
| Channels | at most 30 um | 19.7 to 20.2 um | same |
| Outline | near 2:1 | 4,518.2 x 2,268.0 um, 1.99:1 | floorplan check |
| IR drop | 1% in a partition, 2% at the top | 0.095% in the partition; top 0.104%, inside u_part0 | sign-off runs |
| Power | reported | partition 55.9 mW on the workload (typical corner); top 269.2 mW, 225.7 mW of it in the partitions | sign-off runs |
| Coverage | 90% of lines and branches | partition 98.4% and 97.9%; top 99.1% and 97.9% | sign-off runs |
| Cells | 25,000 per partition, 34,000 at the top (plan) | 35,483 and 87,397 synthesized (220,056 over all levels) | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 19 of 20 (26 of 30 by the design's bench alone); top 27 of 30 and 19 of 20 | runs/2026-12-23-aoa_part-mutants.rst, sign-off runs |

## Using the repository

- `make ci` is the test command (CI runs it through `.ci/run`): the model's tests; the
  testbench, coverage and mutants under the sign-off command at both levels; the flow at
  full size through routing and GDS at both levels; the early sign-off run on each placed
  level; the floorplan, routed layout and flat timing checks; the equivalence proofs; and
  the four-state reset simulation.
- `make flow-routed` builds both levels through GDS and the partition's timing views
  under `build/` (a stage reruns when the content of its inputs changes); `make flow`
  stops after placement. `make check-layout`, `check-floorplan`, `check-flat`,
  `equiv-ci`, `xprop` and `images` run the own checks and draw the pictures.
- `signoff run signoff/aoa_part.toml`, then `signoff run signoff/aoa_top.toml`, is the
  whole sign-off of each level on those layouts (the top reads the partition's report).
- `make model` runs the reference model's own tests; `python3 model/gen_cases.py`
  regenerates `tests/cases/`.
- `tests/run_bench.sh` runs the whole-design bench outside sign-off (`--long` adds the
  SF12 run, `--sim` the four-state simulator); `tests/relay/run.sh` runs the relay test;
  `tests/unit/*/run.sh` the unit benches (`tests/unit/part/run.sh held` is the
  partition's extra sign-off bench); `tests/scan/run.sh` the scan shift simulation.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF
PASS counts as signed off. Synthesis, place-and-route, simulation and equivalence tools
are named only in `tools/` (see `tools/README.rst` for versions and which tool runs each
step). Open tools do the pictures and what the sign-off command runs.

## Documents

- `doc/specification.rst`: the specification (data flow, arithmetic, floorplan,
  clocking, skew schedule, sizes and margins)
- `doc/interface.rst`: ports, registers, message formats, collision outcomes and resets
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration
- `doc/skew_schedule.rst`: the skew schedule's hand-off document (groups, how the offsets
  are built, realized offsets, what integration must keep)
- `runs/`: the run table and a record of each run that decided something
- `model/README.rst`: the bit-exact reference model and the test cases
