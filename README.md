# helvetios-aoa

helvetios-aoa is a four-antenna chirp angle-of-arrival and time-stamp estimator for an
LPWAN gateway chip, in IHP SG13G2 at 128 MHz. Each antenna's channelizer output (64
channels of 125 kHz, 8x oversampled) enters one of four identical hardened partitions
(`aoa_part`), which dechirp up to 120 concurrent packets at their peak bin and both
neighbours. The top (`aoa_top`) joins the four partitions' snapshots, accumulates each
packet's 4x4 covariance, finds its principal eigenvector by power iteration, searches a
calibrated 256-angle manifold for the bearing and stamps the arrival time against a
GPS-disciplined time base. Results leave as 64-bit valid/ready words.

![final aoa_top](doc/images/aoa_top_final.png)

The final (post-ECO) top of release 1.0: four partitions along the south edge, the top's
logic and its four SRAMs in the band along the north edge. Placed and final pictures of
both levels are in doc/images/, made by `make images`.

## Status

Release 1.0 (tag `v1.0`). Every figure below comes from one `make signoff
SIGNOFF_ARGS=--record` run in a fresh clone of commit a64ebda (60 minutes at 8 threads),
and the release runs of both levels at commit 0c47b4d, which changed only the record
(runs/2026-12-23-make-signoff.rst).

- Both levels are signed off. `aoa_part` and `aoa_top` end SIGNOFF PASS, both modes in
  each run, with `--record` and again with `--release`. signoff/pending is empty.
- Every own check of `make signoff` passed: the scan shift through every chain of both
  levels, the four-state reset run, flat timing in both modes at both corners, and the
  layout and floorplan checks.
- The RTL is frozen at commit 68f2235 with three later changes, each listed with its
  reason in the specification's "RTL freeze" section.
- Placement predicts the routed result: the top places at +0.369 ns and ends at +0.146 ns
  in sign-off (runs/2026-12-23-placement.rst).
- The flow times both corners as sign-off does and agrees with it within 0.02 ns on the
  same layout (runs/2026-12-23-flow-corners.rst).
- The hand-off views of both levels (`make views`) are built from the final layouts and
  read back, and a broken copy of each view fails its read-back (runs/2026-12-23-views.rst).
- CI's script `.ci/run` passed in a fresh clone with an empty HOME at commit 0c47b4d.

Open:
- The top's timing view reproduces its sign-off port slacks within the stated 0.035 ns at
  every port but `scan_in[38]`, which is off by 0.040 ns at the slow corner and 0.035 ns at
  the typical one; `make views-ports` fails on it and the cause is not found
  (runs/2026-12-23-views.rst).
- The bench takes 68 to 76 s of CPU against the 40 s that the sign-off command asks for,
  half of what it took before (runs/2026-12-23-bench.rst). The command notes this and
  passes.
- Mutant survivors keep written reasons: four at the top (20, 23, 28, 94) and two in the
  partition. None changes an output that the interface specifies.
- The top's hold margin at the fast corner is +0.026 ns.
- The kit's extra DRC rules and density are not run by sign-off above 10,000 cells. The
  offsets are judged only by the layout check.
- LANES = 4 misses the slow-corner estimate by 1.11 ns and needs a change before layout;
  the release is built at LANES = 3 (runs/2026-12-23-lanes.rst).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns at the slow corner, 0.23 ns setup uncertainty | partition +0.655 ns setup, +0.092 ns hold (fast); top +0.146 ns setup, +0.026 ns hold (fast) | make signoff, a64ebda |
| Flow against sign-off | within 0.02 ns | partition within 0.019 ns at each corner; top within 0.003 ns | runs/2026-12-23-flow-corners.rst, make signoff |
| Flat timing | met in both modes at both corners | worst setup +0.146 ns, worst hold +0.026 ns | make signoff |
| Placed WNS | no worse than -0.39 ns | partition +0.460 ns; top +0.369 ns | flow reports, a64ebda |
| Deadline | 120 packets within 600 us (76,800 cycles) | 34,101 cycles, 120 packets | top bench, make signoff |
| Skew schedule | sram -0.25, loop +0.2, port +0.2 ns, each within +/-0.15 ns at slow and fast | worst error 0.128 ns (top sram, fast); partition 0.115 ns | layout check, make signoff |
| Skew per domain | 0.6 ns | partition 0.375 ns; top 0.422 ns (core) | sign-off |
| Clock-pin slew | 150 ps at typical | partition 95 ps; top 103 ps | sign-off |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 1.563 ns; 2.647 ns | sign-off |
| Hold buffers | under 2% of cell area per level | 0.81%; 0.50% | layout check |
| Utilization | 62% partitions, 64% top's own area | 63.6% final (62.0% placed); 89.7% of the top's core with the partitions | sign-off, floorplan check |
| Channels | at most 30 um | 19.7 to 20.2 um | layout check |
| Outline | near 2:1 | 4,518.2 x 2,268.0 um, 1.99:1; partition 1,105.0 x 1,583.8 um | sign-off goals |
| IR drop | 1% in a partition, 2% at the top | 0.099%; 0.111% | sign-off |
| Power | reported | partition 59.5 mW (typical, workload); top 297.0 mW, 242.3 mW of it in the partitions | sign-off |
| Coverage | 90% of lines and branches | partition 99.06% and 98.58%; top 99.11% and 97.99% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30, 19 of 20; top 27 of 30, 19 of 20 | sign-off, --release |
| Cells | 25,000 per partition, 34,000 at the top (plan) | 35,293 and 87,436 synthesized (218,930 over all levels) | sign-off |

## Using the repository

- `make ci` is the test command (CI runs it through `.ci/run`): the model's tests; the
  testbench, coverage and mutants under the sign-off command at both levels; the flow at
  full size through the ECO stage and GDS at both levels; the early sign-off run on each
  placed level; the floorplan, layout and flat timing checks; the equivalence proofs; and
  the four-state reset simulation.
- `make signoff` rebuilds both levels from an empty build folder, runs the whole sign-off
  of `aoa_part` and then of `aoa_top`, and the own checks (`scan-shift`, `xprop`,
  `check-flat`, `check-layout`, `check-floorplan`), and fails if any of them fails.
  `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` applies the release bars.
- `make flow-routed` builds both levels through the ECO stage, GDS and the partition's
  timing views under `build/` (a stage reruns when the content of its inputs changes);
  `make flow` stops after placement. `make images` draws the pictures.
- `make views` writes the hand-off views of both levels into `build/views/`, each read
  back; `make views-broken` shows each read-back failing on a broken view, and
  `make views-ports SIGNOFF_REPORTS=...` compares the timing views with a sign-off run.
- `make doc-tables` regenerates the layout tables of the documents, `make lanes` the
  LANES sweep, `make model` the reference model's tests.
- `tests/run_bench.sh` runs the bench outside sign-off (`--long` adds the SF12 run,
  `--part` the partition's bench); `tests/relay/run.sh`, `tests/unit/*/run.sh` and
  `tests/scan/run.sh` run the relay, unit and scan shift benches.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF
PASS counts as signed off. Synthesis, place-and-route, simulation and equivalence tools
are named only in `tools/` (see `tools/README.rst` for versions and which tool runs each
step). Open tools do the extraction, the pictures, the views' read-back and what the
sign-off command runs.

## Release 1.0

Tag `v1.0` marks the released repository. Its layouts are those built at a64ebda and
signed off with `--release` at 0c47b4d; the commits after it change documents and run
records only. Integration takes from `make views` the GDS, LEF, Liberty (slow, typical,
fast), netlists with and without supplies, SPEF per corner and the stand-alone SDC of
each mode, for both levels, and the notes in doc/integration.rst and
doc/skew_schedule.rst. The views are built files and are not committed.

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
