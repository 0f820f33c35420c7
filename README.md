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

The placed top (run of FIGURES_COMMIT): four partitions along the south edge, the top's
logic and its four SRAMs in the band along the north edge.

## Status

FIGURES_STATUS

## Targets and measured results

FIGURES_TABLE

## Using the repository

- `make ci` is the test command (CI runs it through `.ci/run`): the testbench under
  the sign-off command at both levels, the flow at full size through placement at both
  levels, the early sign-off run on each placed level and the floorplan check.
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
