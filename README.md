# helvetios-aoa

helvetios-aoa is a four-antenna chirp angle-of-arrival and time-stamp estimator for an
LPWAN gateway chip, in IHP SG13G2 at 128 MHz. Each antenna's channelizer output (64
channels of 125 kHz, 8x oversampled) enters one of four identical hardened partitions
(`aoa_part`), which dechirp up to 120 concurrent packets at their peak bin and both
neighbours. The top (`aoa_top`) joins the four partitions' snapshots, accumulates each
packet's 4x4 covariance, finds its principal eigenvector by power iteration, searches a
calibrated 256-angle manifold for the bearing and stamps the arrival time against a
GPS-disciplined time base. Results leave as 64-bit valid/ready words.

![placed aoa_top](doc/images/aoa_top_placed.png)

The placed top (RTL at commit 514b828, placement record in runs/): four partitions along
the south edge, the top's logic and its four SRAMs in the band along the north edge.
Routed pictures of both levels are in doc/images/.

## Status

Neither level is signed off. Both levels go from RTL to routed layout and GDS from make,
at full size (LANES = 3, 16 SRAMs). Figures below come from the RTL at commit 68f2235
(layouts) and from the commits named in each row; runs/ has the records.

Closed:
- The testbench (ten runs) passes at both levels under the sign-off command, with coverage
  and mutants passing at both levels.
- The routed partition passes every sign-off check of its whole run except `gatesim` and
  `record` (runs/2026-12-22-both-signoff.rst).
- The workload: 120 packets ending in one symbol are reported in 33,978 cycles against
  the 76,800-cycle deadline.
- The routed layout check (skew schedule, skew, insertion, trunk, hold buffers,
  utilization, channels) passes at the partition; at the top all but one item pass.

Open (each listed in signoff/pending with its figure):
- The partition's gate-level runs stop on an RTL assertion of the top's covariance unit
  from one random start state (`gatesim`).
- The top: one setup endpoint at -0.039 ns in the last routed layout, 2,000 supply pins
  reported cut off at the west end of the band (`grid`), 604 eigen multiplier registers
  that the RTL check cannot match (`rtl`), and no whole sign-off run of the top has yet
  ended with all its checks.
- The top's loop group misses its +0.20 ns offset at the slow corner by 0.153 to 0.193 ns
  (window 0.15 ns). In the layout placed from the unit regions (the flow as committed),
  the SRAM group misses too, by 0.168 ns at both corners; that layout routes with a
  worst setup slack of +0.10 ns in the flow's own report (CI run of commit 822d333 in a
  fresh clone).
- The die is 3.84 x 2.60 mm (1.48:1), not near 2:1, because the partition (35,300 cells)
  and the top (86,700 cells) came out above the plan's 25,000 and 34,000 (see the
  specification's Sizing section). RTL freeze is not declared yet.
- The bench takes about 147 s of CPU for its ten runs, against the 40 s that the sign-off
  command expects; gate-level runs and mutants are slow because of it. The SF12 run (4.2
  million cycles) runs only in `tests/run_bench.sh --long`.
- The routed top netlist's equivalence proof had not finished after 34 minutes, so CI
  proves the routed partition and the synthesized top.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns at the slow corner, 0.23 ns setup uncertainty, 5% OCV | partition +0.677 ns setup, +0.040 ns hold (fast); top -0.039 ns setup, +0.105 ns hold | sign-off runs in runs/2026-12-22-both-signoff.rst |
| Placed WNS | no worse than -0.39 ns | partition +0.366 ns; top -0.355 ns with unit regions | runs/2026-12-22-aoa_part-place.rst, runs/2026-12-22-aoa_top-regions.rst |
| Deadline | 120 packets within 600 us (76,800 cycles) | 33,978 cycles, 120 packets | bench run +test=workload at 34e66c4 |
| Skew schedule | sram -0.25, loop +0.2, port +0.2 ns, each within +/-0.15 ns at slow and fast | partition within 0.142 ns; top sram within 0.137 ns (0.168 ns off with the unit regions), loop 0.153 to 0.193 ns off at slow | runs/2026-12-22-aoa_part-route.rst, runs/2026-12-22-aoa_top-route.rst |
| Skew per domain | 0.6 ns | partition 0.31 ns; top 0.47 ns (core), 0.09 ns (time base) | same |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 1.65 ns; 2.86 to 2.94 ns | same |
| Hold buffers | under 2% of cell area per level | 0.69%; 0.73 to 0.86% | same |
| Utilization | 62% partitions, 64% top's own area | 63.1%; 63.9% | same |
| Channels | at most 30 um | 19.7 to 20.2 um | same |
| IR drop | 1% in a partition, 2% at the top | 0.074% in the partition; top not yet run | partition sign-off run |
| Cells | 25,000 per partition, 34,000 at the top (plan) | 35,305 and 86,696 | synthesis at 514b828 |
| Mutants | 85% of 30, 70% of 20 in control logic | partition 29 of 30 and 19 of 20 (26 of 30 by the top's bench alone); top 27 of 30 and 19 of 20 | runs/2026-12-23-aoa_part-mutants.rst, runs/2026-12-22-aoa_top-mutants.rst |

## Using the repository

- `make ci` is the test command (CI runs it through `.ci/run`): the model's tests; the
  testbench, coverage and mutants under the sign-off command at both levels; the flow at
  full size through routing and GDS at both levels; the early sign-off run on each placed
  level; the floorplan and routed layout checks; the equivalence proofs; and the
  four-state reset simulation.
- `make flow`, `make aoa_part-place`, `make aoa_top-place` build the layouts under
  `build/` (a stage reruns when the content of its inputs changes).
- `make model` runs the reference model's own tests; `python3 model/gen_cases.py`
  regenerates `tests/cases/`.
- `tests/run_bench.sh` runs the whole-design bench outside sign-off (`--long` adds the
  SF12 run, `--sim` the four-state simulator); `tests/relay/run.sh` runs the relay test;
  `tests/unit/*/run.sh` the unit benches; `tests/scan/run.sh` the scan shift simulation.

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
- `runs/`: the run table and a record of each run that decided something
- `model/README.rst`: the bit-exact reference model and the test cases
