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

The final top of release 1.3: four partitions along the south edge, the top's logic and
its four SRAMs in the band along the north edge. Placed and final pictures of both levels
are in doc/images/, made by `make images` on the layouts of a4a96c0.

## Status

Release 1.3 (power recovery at the sustained workload) is the current release. Its layouts
are built from a4a96c0. `make signoff SIGNOFF_ARGS=--record` ran once in a fresh clone of
it (record 9091a15), and `--release` then ran at both levels at 9091a15 (partition SIGNOFF
PASS, top SIGNOFF FAIL on its mutants alone). The checks still open after the record ran
again on a fresh build of 17b1a31, whose layouts equal the 1.3 fingerprints
(runs/2026-12-24-release-1.3-checks.rst):

| Level | Power 1.2 | Power 1.3 | Goal | Verdict |
|---|---|---|---|---|
| `aoa_part` | 59.8 mW | 46.19 mW | 50.0 mW | SIGNOFF PASS (setup +0.053 ns, hold +0.034 ns) |
| `aoa_top`, partitions included | 299.3 mW | 224.92 mW | 250 mW | SIGNOFF OPEN: mutants alone, on signoff/pending (setup +0.498 ns, hold +0.077 ns) |

- 139 clock gates per partition clock 4,469 of its 6,764 flops, and 101 at the top clock
  8,219 of 9,753 (doc/power/gates_1.3.rst). The pairing store is written in place. In
  the partition the banks with an asynchronous reset keep the free clock; at the top each
  such bank's gate also opens in reset (the specification's "Clock gating").
- Synthesized cells fell from 35,293 to 33,576 per partition and from 87,337 to 81,612 at
  the top, and cell area from 764,848 to 764,006 um2 in the partition and from 1,530,830
  to 1,497,161 um2 at the top. The floorplan stage derived the outline
  from the gated netlists: the die is 4,518.2 x 2,234.0 um (1.2: 4,518.2 x 2,268.0 um),
  with partitions of 1,105.0 x 1,564.9 um (1.2: 1,105.0 x 1,583.8 um).
- Power by class and unit before and after: doc/power/breakdown_1.2.rst and
  breakdown_1.3.rst. Holding banks before and after: doc/power/banks_1.2.rst and
  banks_1.3.rst. Steps, causes and the enable-path slacks: runs/2026-12-24-power-recovery.rst.
- Scan shift draws an estimated 19.60 mW per partition and 117.73 mW at the top
  (`make shift-power`), with 0.179% and 0.459% of static drop; doc/integration.rst
  ("Power") compares them with the workload.
- Every own check of `make signoff` passed on the 1.3 layouts (model, scan shift, four-state
  reset, flat timing, crossings, floorplan, equivalence) except `check-layout`, which had
  counted the route stage's superseded DRC report; fixed in 74d9e2a, it passed on the same
  build (runs/2026-12-24-power-recovery.rst).
- The kit's whole DRC deck, extra rules included, passed on the 1.3 GDS of both levels:
  862 rules and no marker at the top (4,712 s), with the partitions black-boxed on their
  own drc and lvs report of the same GDS, and no marker in the partition (1,021 s). These
  runs were made on a fresh build of 17b1a31, whose layouts equal the committed 1.3
  fingerprints. An earlier top run had ended in ERROR (one deck killed for memory) with
  10,240 off-grid markers inside the partitions' SRAM copies, which it can only have read
  with the partitions taken flat (runs/2026-12-24-release-1.3-checks.rst).
- `make views` passed on the 1.3 layouts, each view read back. `make views-ports` passed
  for the partition at every corner and for the top at the fast corner, and failed the
  top's slow and typical views on `desc_valid` alone, where the view is 0.151 to 0.158 ns
  pessimistic against sign-off. Placement left that port's input buffer 708 um from its
  pin, and the view lumps the wire's 0.114 pF onto the pin (doc/integration.rst,
  "Hand-off views").

Open:
- The top is SIGNOFF FAIL at the release bars, on its mutants alone: the `--release` run
  does not take the pending list.
- `make views-ports` fails on the top's `desc_valid` at the slow and typical corners
  (pessimistic). Placement moves port buffers away from their pins: 50 of the top's ports
  and 22 of the partition's have over 100 um of pin wire. Placing each port buffer beside
  its pin is the fix for the next layout.
- Three of the top's bench runs fail on the 1.3 RTL, each on a fault that its new test
  shows at the ports (runs/2026-12-25-bench-faults.rst, listed in signoff/pending):
  `begin_edge` on starts 2^15 chunks or more ahead and on packets with antenna 0 silent,
  `core_reset +seed=1` on MAN_HI after a dropped write, and `timebase` on an anchor that
  CTRL writes hold back. The mutant check needs every run to pass meanwhile.
- Top mutants: 76.7% (23 of 30) against 85%, with the bench held at release 1.2's.
  signoff/pending gives each survivor's reason. Four change no port, and five change a
  port that the bench does not check or provoke. A later release's tests take them.
- The top's bench runs take about 140 s of CPU against the 40 s that the sign-off command
  asks for (it notes this and passes), and a Verilator run that powers up with random
  state still fails the top's bench at cycle 0 where the top's own reset synchronizer
  starts deasserted (seed 13 of 15 tried); release 1.2 fails it the same way, and the
  gate-level runs, which simulate the top as a netlist, pass.
- Two cases of the ERRORS clear rule are not exact from the ports: a clear acting before
  an event of the same count in its cycle, and a link error in the cycle of a write that
  clears only the other count (runs/2026-12-24-errors-eco.rst).
- Weaknesses of the gated RTL: the lanes' `bin_count` got a reset so that the step gate's
  enable is never unknown, which leaves the proof against 1.2 inconclusive at that
  counter; after a mid-stream core reset, the pairing store's stale first-pass words
  differ from 1.2's in a bank that is rewritten before it is read; the bench cannot see
  the `f_valid` term of the lanes' accumulator enables.
- The reset's recovery paths are the partition's critical paths (setup +0.053 ns), and
  the ECO rounds swing them by up to 0.5 ns from round to round.
- The offsets are judged only by the layout check, on the flow's extraction.
- The block carries no metal fill, and every metal layer lies under the kit's density
  minimum until the chip's fill is in (doc/integration.rst, "Metal density and fill").
- LANES = 4 misses the slow-corner estimate by 1.11 ns and needs a change before layout;
  the release is built at LANES = 3 (runs/2026-12-23-lanes.rst).

Release 1.2 is rebuilt from the commit of its layouts: `git checkout 4912d4e && make
signoff` rebuilds 1.1, holds it to the 1.1 fingerprint and runs the ECO. Its sources are
folded into `rtl/`, `tb/`, `model/` and `tests/` on main (the specification's "RTL
freeze").

## Targets and measured results

Release 1.3, from the record run of make signoff on the layouts of a4a96c0 (record
9091a15) and the layout check of the same build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power (project goal) | partition 50.0 mW, top with partitions 250 mW | 46.19 mW (1.2: 59.84); 224.92 mW (1.2: 299.31), of it 40.15 mW in the top's own logic (1.2: 59.95) | sign-off, typical corner, workload |
| Core clock | 7.8125 ns at the slow corner, 0.23 ns setup uncertainty | partition +0.053 ns setup (slow), +0.034 ns hold (fast); top +0.498 ns, +0.077 ns | sign-off |
| Flat timing | met in both modes at both corners | worst setup +0.334 ns, worst hold +0.034 ns | make signoff (check-flat) |
| Clock-gate enables | timed at the gate | worst setup +2.213 ns (partition), +0.790 ns (top); worst hold +0.265 ns, +0.295 ns | scripts/gate_slack.py on sign-off |
| Crossing bounds | derived per handshake | all rows met at slow and fast | make signoff (check-crossings) |
| Deadline | 120 packets within 600 us (76,800 cycles), from the end of the symbol's last chunk to the last result on `res_data` | 34,101 cycles, 120 packets | top bench |
| Skew schedule | sram -0.25, loop +0.2, port +0.2 ns, each within +/-0.15 ns at slow and fast | worst error 0.125 ns (partition port, fast); 0.131 ns (top sram, slow) | layout check |
| Skew per domain | 0.6 ns | partition 0.418 ns; top 0.422 ns (core) | layout check |
| Clock-pin slew | 150 ps at typical | partition 74 ps; top 113 ps | sign-off |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 1.933 ns; 3.299 ns at the latest register | layout check |
| Hold buffers | under 2% of cell area per level | 0.72%; 1.11% | layout check |
| Spare cells | about 1% of cell area, a full cluster within 150 um of every register | 39 and 58 clusters; 138.3 um and 139.2 um at worst | layout check |
| Utilization | 62% partitions, 64% top's own area, placed within 3 points | placed 63.2%; top's own area 66.0% | floorplan check |
| Channels | at most 30 um | 19.7 to 20.2 um | layout check |
| Outline | near 2:1, die area within the locked ceilings | 4,518.2 x 2,234.0 um, 2.02:1 (1.2: 4,518.2 x 2,268.0 um); partition 1,105.0 x 1,564.9 um (1.2: 1,105.0 x 1,583.8 um) | sign-off goals |
| IR drop | 1% in a partition, 2% at the top | 0.093%; 0.082% (ideal supplies); in scan shift 0.179% and 0.459% fed at the real feeds | sign-off; make shift-power |
| Coverage | 90% of lines and branches | partition 99.06% and 98.51%; top 99.31% and 98.25% | sign-off |
| Mutants | sign-off's bars, at least 85% of all mutants caught | partition 96.7% (control logic 90%); top 76.7% (control logic 90%), open | sign-off |
| Cells | 25,000 per partition, 34,000 at the top (plan) | 33,576 and 81,612 synthesized (1.2: 35,293 and 87,337); cell area 764,006 um2 (1.2: 764,848) and 1,497,161 um2 (1.2: 1,530,830) | sign-off |

Final utilization is 65.2% in the partition and 90.6% of the top's core with the
partitions.

Power by class, each partition and the top's own logic (doc/power/breakdown_1.2.rst and
breakdown_1.3.rst, both totals equal to sign-off's):

| Class (mW) | Partition 1.2 | Partition 1.3 | Top own 1.2 | Top own 1.3 |
|---|---|---|---|---|
| Flip-flops | 31.63 | 21.75 | 30.34 | 15.26 |
| Clock gates | 0.01 (2) | 0.32 (139) | 0.07 (35) | 0.20 (101) |
| Clock tree | 10.45 | 6.48 | 12.84 | 8.22 |
| Combinational | 7.36 | 7.17 | 7.83 | 7.48 |
| SRAMs | 6.65 | 6.65 | 4.31 | 4.31 |
| Other buffers, inverters and delay cells | 3.74 | 3.82 | 4.56 | 4.67 |
| Total | 59.84 | 46.19 | 59.95 | 40.15 |
| With the four partitions | | | 299.31 | 224.92 |

## Using the repository

- `make ci` is the test command (CI runs it through `.ci/run`): the model's tests; the
  testbench, coverage and mutants under the sign-off command at both levels; the flow at
  full size through the ECO stage and GDS at both levels; the early sign-off run on each
  placed level; the floorplan check and the scan chain trace of each placed level, with
  the trace shown failing on broken copies of both (`make scan-broken`); the scan shift
  simulation through every chain; the layout, flat timing and crossing checks; the
  equivalence proofs; and the four-state reset simulation.
- `make signoff` rebuilds both levels from an empty build folder, runs the whole sign-off
  of `aoa_part` and `aoa_top` and the own checks (`model`, `scan-shift`, `xprop`,
  `check-flat`, `check-crossings`, `check-layout`, `check-floorplan`, `equiv-ci`), and
  fails if any of them fails. `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release`
  applies the release bars. The model's tests need Python's pytest, which `.ci/run`
  installs (`python3 -m pip install pytest`).
- `eco/` keeps the general parts of a metal-only change: `make fingerprint-check` (the
  rebuilt layouts against signoff/fingerprint), held-net routing (`eco/route_held.tcl`,
  `eco/splice.py`) and `make check-clock-equal` (clock arrivals against the base layout).
- `make flow-routed` builds both levels through the ECO stage, GDS and the partition's
  timing views under `build/` (a stage reruns when the content of its inputs changes);
  `make flow` stops after placement. `make images` draws the pictures.
- `make views` writes the hand-off views of both levels into `build/views/`, each read
  back; `make views-broken` shows each read-back failing on a broken view, and
  `make views-ports SIGNOFF_REPORTS=...` compares the timing views with a sign-off run.
- `make fingerprint` writes each level's placed cells and base-layer digest.
- `make shift-power` estimates each level's power and static drop in scan shift;
  `make power-estimate LEVEL=... STAGE=...` gives the router's power on the workload at a
  flow stage. `scripts/power_breakdown.py` sums sign-off's per-instance power by class and
  unit, `scripts/bank_duty.py` and `scripts/gate_duty.py` write the bank and gate tables of
  doc/power/, and `scripts/gate_slack.py` the gates' enable slacks from a sign-off run.
- `make doc-tables` regenerates the layout tables of the documents, `make lanes` the
  LANES sweep, `make model` the reference model's tests.
- `tests/run_bench.sh` runs the bench outside sign-off (`--long` adds the SF12 run and
  the far-start run, whose packets begin 300,000 chunks in, `--part` the partition's bench); `tests/relay/run.sh`, `tests/unit/*/run.sh` and
  `tests/scan/run.sh` run the relay, unit and scan shift benches.
- The kit's whole DRC deck runs once a release with `signoff run signoff/LEVEL_drc.toml
  --only drc` (runs/2026-12-23-drc.rst). The top's run black-boxes the partitions only
  where the partition's own run with drc and lvs passed on the same GDS stands at
  `build/signoff/aoa_part/report.json` (`-D reports=DIR` names another folder).

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF
PASS counts as signed off. Synthesis, place-and-route, simulation and equivalence tools
are named only in `tools/` (see `tools/README.rst` for versions and which tool runs each
step). Open tools do the extraction, the pictures, the views' read-back and what the
sign-off command runs.

## Releases

A tag is not carried with the repository, so each release is named by its commits: the
commit whose sources built the layouts, the commit at which the release runs were made,
and the last commit of the release's records, which this overview's own commit follows.
Integration takes from `make views` the GDS, LEF, Liberty (slow, typical, fast), netlists
with and without supplies, SPEF per corner and the stand-alone SDC of each mode, for both
levels, and the notes in doc/integration.rst and doc/skew_schedule.rst. Release 1.2's
top views came from its ECO database (`make errors-clear-views` at 4912d4e). The views are
built files and are not committed.

| Release | Layouts | Release runs | Last record | What changed |
|---|---|---|---|---|
| 1.0 | a64ebda | 0c47b4d | b508e8b | first signed-off release |
| 1.1 | 6d6b6c6 | 8f1564c | f398bc9 | crossing bounds derived from the handshakes; a 0.75 ns data slew limit; spare cells at both levels and the layout fingerprints; the kit's whole DRC deck run on both levels; local tie cells for constants; the timing view's pin-wire allowance at the top's inputs; the simulator as default of the own simulation scripts |
| 1.2 | 4912d4e | 2b123f8 | 4ff856e | ERRORS cleared per count (bit 0, bit 16) as a metal-only ECO of the 1.1 top on five spare cells; new masks Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 of the top, every other layer and the partition as 1.1 |
| 1.3 | a4a96c0 | 9091a15 | fbe8679 | power recovery: holding banks clocked through 139 gates per partition and 101 at the top, the pairing store written in place, gates placed beside their banks and buf_4 tree leaves; partition 59.8 to 46.19 mW, top 299.3 to 224.92 mW; the partition's reset banks on the free clock; ECO rounds that buffer detoured wires; the die 34 um lower; function and bench of 1.2 |

## Documents

- `doc/specification.rst`: the specification (data flow, arithmetic, floorplan,
  clocking, skew schedule, sizes and margins, spare cells)
- `doc/interface.rst`: ports, registers, message formats, collision outcomes and resets
- `doc/design_review.rst`: review findings with their fixes and covering tests
- `doc/integration.rst`: notes for chip integration
- `doc/skew_schedule.rst`: the skew schedule's hand-off document (groups, how the offsets
  are built, realized offsets, what integration must keep)
- `runs/`: the run table and a record of each run that decided something
- `model/README.rst`: the bit-exact reference model and the test cases
