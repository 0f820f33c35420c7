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

The final top of release 1.1, whose cells and base layers release 1.2 keeps: four
partitions along the south edge, the top's logic and its four SRAMs in the band along the
north edge. Placed and final pictures of both levels are in doc/images/, made by
`make images`.

## Status

Release 1.3 (power recovery at the sustained workload) is in work on main and is not
released. Its layouts are built from 9b79337, and `make signoff SIGNOFF_ARGS=--record` ran
once in a fresh clone of it (record d08aa91):

| Level | Power 1.2 | Power 1.3 | Goal | Verdict |
|---|---|---|---|---|
| `aoa_part` | 59.8 mW | 44.41 mW | 50.0 mW | SIGNOFF PASS (setup +0.580 ns, hold +0.071 ns) |
| `aoa_top`, partitions included | 299.3 mW | 217.63 mW | 250 mW | SIGNOFF FAIL: gatesim and mutants, both on signoff/pending |

- 147 clock gates per partition clock 4,807 of its 6,764 flops, and 101 at the top clock
  8,219 of 9,753 (doc/power/gates_1.3.rst). The pairing store is written in place.
  Synthesized cells fell from 35,293 to 33,406 per partition and from 87,337 to 82,566 at
  the top; the outline and die area are 1.2's.
- Every own check of `make signoff` passed on the 1.3 layouts (scan shift, four-state
  reset, flat timing, crossings, layout, floorplan, equivalence, model).
- The kit's whole DRC deck passed on the 1.3 partition GDS. It was not yet run on the 1.3
  top, nor were `make views`, `make views-ports`, `make doc-tables` and `make images`.
- Open: the top's gate-level runs all fail from their second seed at the tracker's
  assertion "chunk RAM read and write in one cycle" in a partition (cause not yet found),
  and the top's mutants reach 80% against 85% with the bench held at 1.2's.
- Power by class and unit of 1.2: doc/power/breakdown_1.2.rst; holding banks before and
  after: doc/power/banks_1.2.rst and banks_1.3.rst; shift power: `make shift-power`.

Release 1.2's sources are folded into `rtl/`, `tb/`, `model/` and `tests/`. The figures
below are still those of release 1.2, built from 4912d4e. Release 1.2 is rebuilt with
`git checkout 4912d4e && make signoff` (it rebuilds 1.1, holds it to the 1.1 fingerprint
and runs the ECO).

Release 1.2 is release 1.1 with one change of the ERRORS register, made as a metal-only
ECO of the 1.1 top with its spare cells: a write clears ERRORS[15:0] only when its bit 0
is 1 and ERRORS[31:16] only when its bit 16 is 1. The partition and every base layer are
1.1's. The layouts are built from commit 4912d4e, and the figures below come from
one `make signoff SIGNOFF_ARGS=--record` run in a fresh clone of it (79 minutes
at 8 threads), which rebuilt 1.1, held it to the 1.1 fingerprint, ran the ECO and signed
off the partition, the 1.1 top and the 1.2 top, and from the release run of the 1.2 top
at 2b123f8 (runs/2026-12-24-errors-eco.rst).

- The 1.2 top (`signoff/aoa_top_eco.toml`) ends SIGNOFF PASS in both modes, with
  `--record` and again with `--release`, with the partition's 1.1 report. The partition
  and the 1.1 top end SIGNOFF PASS in the same run. signoff/pending is empty.
- The frozen check proves a metal-only change against the 1.1 top of the same build,
  which make first holds to the committed 1.1 fingerprint: no cell added, removed, moved
  or resized, ports, pins, pin order, outline, clock tree and base layers unchanged, and
  16 nets rerouted, each named in the run record.
- The clock tree keeps 1.1's wires, and every clock pin's arrival is within 0.71 ps of
  1.1's at slow and 0.25 ps at fast (`make check-clock-equal`, limit 1 ps).
- The new rule is checked by a bench run of its own on the patched RTL and, in sign-off's
  gate-level runs, on the synthesized and the ECO netlists. The ECO netlist is proved
  equal to the patched RTL's synthesis, and that to the patched RTL.
- Every own check passed on both tops: scan shift through every chain, the four-state
  reset run, flat timing in both modes at both corners, the crossing bounds (1.1), the
  layout and floorplan checks and the equivalence proofs.
- The kit's whole DRC deck, extra rules included, passes on the 1.2 GDS (862 rules, no
  marker, 4,808 s). The metal masks Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
  Metal5 differ from 1.1's; Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every
  base layer do not.
- The hand-off views of the 1.2 top are written from the ECO's database
  (`make errors-clear-views`), each read back, beside the partition's 1.1 views.
- At 4912d4e the RTL in `rtl/` was release 1.1's, and release 1.2's sources were
  patches that make applied to a copy; on main they are folded into the sources (the
  specification's "RTL freeze" section). The picture of the 1.2 ECO, with its generator,
  is in the tree at 3a9da51 (`doc/images/aoa_top_eco.png`, `make eco-image`).

Open:
- The top's bench runs take 70 to 91 s of CPU against the 40 s that the sign-off
  command asks for, since the new run saturates a count with 65,535 events. The command
  notes this and passes.
- Two cases of the new rule are not exact from the ports: that a clear acts before an
  event of the same count in its cycle, and a link error in the cycle of a write that
  clears only the other count (runs/2026-12-24-errors-eco.rst).
- After the ECO, three spare clusters are partly taken, and the worst register is
  224.1 um from a cluster with no cell taken. The layout check judges spare reach on the
  clusters as placed (140.8 um, limit 150 um) and prints this figure unjudged.
- Mutant survivors keep written reasons: four at the top (20, 23, 28, 94, the same on
  the 1.2 top) and two in the partition (1, 90). None changes an output that the
  interface specifies.
- The offsets are judged only by the layout check, on the flow's extraction. The worst
  error is 0.142 ns of the 0.15 ns window (the top's loop group at the fast corner).
- The block carries no metal fill, and every metal layer lies under the kit's density
  minimum until the chip's fill is in (doc/integration.rst, "Metal density and fill").
- The partition's timing views that the flow writes for the top keep the router's
  joint-input term, which makes the top's timing slightly pessimistic for hold; the
  hand-off views are written without it.
- LANES = 4 misses the slow-corner estimate by 1.11 ns and needs a change before layout;
  the release is built at LANES = 3 (runs/2026-12-23-lanes.rst).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 7.8125 ns at the slow corner, 0.23 ns setup uncertainty | partition +0.652 ns setup, +0.051 ns hold (fast); 1.1 top +0.612 ns setup, +0.055 ns hold (fast); 1.2 top +0.612 ns, +0.055 ns | make signoff, 4912d4e |
| Flat timing | met in both modes at both corners | worst setup +0.611 ns, worst hold +0.051 ns, both tops | make signoff |
| Metal-only ECO (1.2) | no cell added, removed, moved or resized; base layers, ports, pins, outline and clock tree kept; rerouted nets only those the change needs | 0, 0, 0, 0; all kept; 16 nets | sign-off frozen check, make signoff |
| Clock arrivals (1.2) | every clock pin within 1 ps of 1.1 at slow and fast | 0.709 ps; 0.249 ps | make check-clock-equal, make signoff |
| Crossing bounds | derived per handshake | worst +0.991 ns (Gray count, slow) | make signoff |
| Data slew | 0.75 ns | partition 0.710 ns; top 0.745 ns (slow) | sign-off |
| Deadline | 120 packets within 600 us (76,800 cycles) | 34,101 cycles, 120 packets | top bench, make signoff |
| Skew schedule | sram -0.25, loop +0.2, port +0.2 ns, each within +/-0.15 ns at slow and fast | worst error 0.142 ns (top loop, fast); partition 0.124 ns | layout check, make signoff |
| Skew per domain | 0.6 ns | partition 0.387 ns; top 0.443 ns (core) | sign-off |
| Clock-pin slew | 150 ps at typical | partition 100 ps; top 120 ps | sign-off |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 1.860 ns; 2.883 ns at the latest register | layout check |
| Hold buffers | under 2% of cell area per level | 0.68%; 0.26% | layout check |
| Spare cells | about 1% of cell area, a full cluster within 150 um of every register | 1.26%, 141.0 um; 0.97%, 140.8 um (1.2: 140.8 um to a cluster as placed, 224.1 um to one with no cell taken) | layout check |
| Utilization | 62% partitions, 64% top's own area, placed within 3 points | placed 62.7% (62.2% without spares); top's own area 65.9% (65.4%) | floorplan check |
| Channels | at most 30 um | 19.7 to 20.2 um | layout check |
| Outline | near 2:1 | 4,518.2 x 2,268.0 um, 1.99:1; partition 1,105.0 x 1,583.8 um | sign-off goals |
| IR drop | 1% in a partition, 2% at the top | 0.120%; 0.112% | sign-off |
| Power | reported | partition 59.8 mW (typical, workload); top 299.3 mW, 239.4 mW of it in the partitions | sign-off |
| Coverage | 90% of lines and branches | partition 99.06% and 98.58%; top 99.11% and 97.99%; 1.2 top 99.30% and 98.31% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30, 19 of 20; top 27 of 30, 19 of 20 (1.2 top the same) | sign-off |
| Cells | 25,000 per partition, 34,000 at the top (plan) | 35,293 and 87,482 synthesized (228,654 over all levels); the patched top 87,337 | sign-off |

Final utilization is 64.4% in the partition (63.9% without spares) and 90.4% of the top's
core with the partitions (90.3%).

## Using the repository

- `make ci` is the test command (CI runs it through `.ci/run`): the model's tests; the
  testbench, coverage and mutants under the sign-off command at both levels; the flow at
  full size through the ECO stage and GDS at both levels; the early sign-off run on each
  placed level; the floorplan, layout, flat timing and crossing checks; the equivalence
  proofs; and the four-state reset simulation.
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
- `make doc-tables` regenerates the layout tables of the documents, `make lanes` the
  LANES sweep, `make model` the reference model's tests.
- `tests/run_bench.sh` runs the bench outside sign-off (`--long` adds the SF12 run,
  `--part` the partition's bench); `tests/relay/run.sh`, `tests/unit/*/run.sh` and
  `tests/scan/run.sh` run the relay, unit and scan shift benches.
- The kit's whole DRC deck runs once a release with `signoff run signoff/LEVEL_drc.toml
  --only drc` (runs/2026-12-23-drc.rst).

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
top views came from its ECO database (`make errors-clear-views` at 4912d4e). The views are built files and are
not committed.

| Release | Layouts | Release runs | Last record | What changed |
|---|---|---|---|---|
| 1.0 | a64ebda | 0c47b4d | b508e8b | first signed-off release |
| 1.1 | 6d6b6c6 | 8f1564c | f398bc9 | crossing bounds derived from the handshakes; a 0.75 ns data slew limit; spare cells at both levels and the layout fingerprints; the kit's whole DRC deck run on both levels; local tie cells for constants; the timing view's pin-wire allowance at the top's inputs; the simulator as default of the own simulation scripts |
| 1.2 | 4912d4e | 2b123f8 | 4ff856e | ERRORS cleared per count (bit 0, bit 16) as a metal-only ECO of the 1.1 top on five spare cells; new masks Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 of the top, every other layer and the partition as 1.1 |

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
