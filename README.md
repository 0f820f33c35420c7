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

The final top of release 1.4: four partitions along the south edge, the top's logic and
its four SRAMs in the band along the north edge. Placed and final pictures of both levels
are in doc/images/, made by `make images` on the layouts of 6e75597.

## Status

Release 1.4 (function repairs and one core clock domain over both levels) is the current
release. Its layouts are built from 6e75597. `make signoff SIGNOFF_ARGS=--record` ran once
in a fresh clone of it (record 6767543), and `--release` then ran at both levels at
1f37f10, whose bench catches two more of the top's mutants (runs/2026-12-25-release-1.4.rst):

| Level | Release run | Setup, hold | Power (goal) |
|---|---|---|---|
| `aoa_part` | SIGNOFF PASS | +0.603 ns, +0.058 ns | 46.31 mW (50.0 mW) |
| `aoa_top`, partitions included | SIGNOFF PASS (record run: OPEN on mutants alone, 25 of 30 with the bench of 6e75597) | +0.517 ns, +0.098 ns | 226.27 mW (250 mW) |

signoff/pending is empty.

Every own check of `make signoff` passed on these layouts (model, scan shift, four-state
reset, flat timing, crossings with the new reset-domain check, layout, floorplan with the
chain trace, equivalence).

What 1.4 changed against 1.3, each with a test that failed before the change
(doc/specification.rst, "RTL freeze"):

- A start chunk 2^15 or more chunks ahead was tracked at the wrong chunks. The open
  message now carries the whole 20-bit begin chunk (runs/2026-12-25-begin-range.rst).
- A packet with antenna 0 silent came back weak. The power iteration now starts at the
  antenna of the largest diagonal term (runs/2026-12-25-eigen-start.rst).
- MAN_HI read back a write that an APB reset had dropped, and CTRL writes closer together
  than the ratio window held the anchor back for good. MAN_HI reads the word that the RAM
  took, only a write that changes w restarts the window, and every window end or restart
  moves the anchor (runs/2026-12-25-register-faults.rst).
- A reset of one domain cleared handshake flops at any phase of another domain's clock.
  Both handshakes are four-phase, each side cleared by its own reset only, and a
  reset-domain check of the netlist now runs with the crossing check
  (runs/2026-12-25-reset-crossings.rst).
- The core clock spread 0.85 ns over both levels. The top now delays each partition's
  clock pin so that both levels share one mean, and the layout check measures the flat
  skew (runs/2026-12-25-core-skew.rst).
- CI traces every scan chain of both placed levels and shows the trace failing on broken
  copies (runs/2026-12-25-scan-ci.rst).
- The bench has a test for each function fault, and the cases were renewed from the
  mended model (runs/2026-12-25-bench-faults.rst). An exact time check and a channel-13
  packet catch two more of the top's mutants (runs/2026-12-25-top-mutants.rst).

After the release, with the RTL unchanged: the top bench and the APB unit bench check (34ddee2) that
an APB response with PSLVERR, and every write, returns PRDATA = 0, as the interface's
"Register map" defines; a fault that left the read word in place on an error response had
passed every CI test (runs/2026-12-26-apb-error-data.rst).

Open:

- `make views-ports` fails the top's `desc_valid` at every corner, on the hold side alone:
  the view is 0.101 to 0.267 ns pessimistic against sign-off. Its input buffer now stands
  60 um from the pin, so 1.3's cause (a 720 um pin wire) does not hold, and the cause has
  not been found (doc/integration.rst, "Hand-off views"). The partition's views pass at
  every corner. `make views` wrote and read back every view.
- The top's bench runs take about 96 s of CPU (145 s in the release run, on a loaded
  machine) against the 40 s that the sign-off command asks for (it notes this and
  passes). The far-start packets reach their own chunks only in the long run
  (`tests/run_bench.sh --long`), since sign-off's runs cannot stream 300,000 chunks. The
  bench's `+test=domain_resets +seed=2`, which is not among the sign-off runs, ends on its
  watchdog with every result in, on the 1.3 RTL as on 1.4.
- Three of the top's mutants survive within the bar: 23 and 30 change no port, and 28
  matters only with fewer than three words free in a snapshot FIFO, which the top never
  lets happen (runs/2026-12-25-top-mutants.rst).
- A Verilator run that powers up with random state failed the 1.3 top's bench at cycle 0,
  where the top's reset synchronizer started deasserted (seed 13 of 15 tried). It was not
  tried again on 1.4, whose reset block changed.
- Two cases of the ERRORS clear rule are not exact from the ports: a clear acting before
  an event of the same count in its cycle, and a link error in the cycle of a write that
  clears only the other count (runs/2026-12-24-errors-eco.rst).
- Weaknesses found with the repairs: the power iteration's start can still be orthogonal
  to the principal eigenvector when two sources of comparable power meet (design review
  DR-20); a partition whose chunk count lags the top's reads an open close to 2^19 - 1
  chunks ahead as late; the reset-domain check sees structure only, not the order of two
  synchronized signals; the core side of the register handshake relies on the 80 ns
  minimum core reset; writes that change w more often than once a window leave the ratio
  unmeasured (the anchor still follows); the partition's arrivals behind its clock pin
  are taken with an ideal edge there; the chain trace does not check the order inside a
  clock's run, hop lengths or inversion.
- Weaknesses of the gated RTL: the lanes' `bin_count` got a reset so that the step gate's
  enable is never unknown, which leaves the proof against 1.2 inconclusive at that
  counter; after a mid-stream core reset, the pairing store's stale first-pass words
  differ from 1.2's in a bank that is rewritten before it is read; the bench cannot see
  the `f_valid` term of the lanes' accumulator enables.
- The offsets are judged only by the layout check, on the flow's extraction.
- The block carries no metal fill, and every metal layer lies under the kit's density
  minimum until the chip's fill is in (doc/integration.rst, "Metal density and fill").
- LANES = 4 misses the slow-corner estimate by 1.11 ns and needs a change before layout;
  the release is built at LANES = 3 (runs/2026-12-23-lanes.rst).
- The kit's whole DRC deck with the extra rules passed on the partition's 1.4 GDS. At the
  top its back-end, front-end and well decks found no marker, and the extra-rules deck
  had not ended when release 1.4 was recorded, so the top's whole deck is open for 1.4.
  Sign-off's own DRC check passed at both levels.

Release 1.2 is rebuilt from the commit of its layouts: `git checkout 4912d4e && make
signoff` rebuilds 1.1, holds it to the 1.1 fingerprint and runs the ECO. Release 1.3 is
rebuilt by `git checkout a4a96c0 && make signoff`.

## Targets and measured results

Release 1.4, from the record run of make signoff on the layouts of 6e75597 (record
6767543) and the layout check of the same build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power (project goal) | partition 50.0 mW, top with partitions 250 mW | 46.31 mW (1.3: 46.19); 226.27 mW (1.3: 224.92) | sign-off, typical corner, workload |
| Core clock | 7.8125 ns at the slow corner, 0.23 ns setup uncertainty | partition +0.603 ns setup (slow), +0.058 ns hold (fast); top +0.517 ns, +0.098 ns | sign-off |
| Flat timing | met in both modes at both corners | worst setup +0.517 ns, worst hold +0.058 ns | make signoff (check-flat) |
| Clock-gate enables | timed at the gate | worst setup +2.278 ns (partition), +0.951 ns (top); worst hold +0.180 ns, +0.271 ns | scripts/gate_slack.py on sign-off |
| Crossing bounds | derived per handshake | all rows met at slow and fast; reset-domain check passes | make signoff (check-crossings) |
| Deadline | 120 packets within 600 us (76,800 cycles), from the end of the symbol's last chunk to the last result on `res_data` | 34,101 cycles, 120 packets | top bench |
| Skew schedule | sram -0.25, loop +0.2, port +0.2 ns, each within +/-0.15 ns at slow and fast | worst error 0.143 ns (partition sram, fast); 0.144 ns (top sram, fast); port group against the top's mean 0.142 ns (fast) | layout check |
| Skew per domain | 0.6 ns, over both levels | core_clk over both levels 0.480 ns (slow), 0.224 ns (fast); partition alone 0.423 ns, top alone 0.418 ns | layout check |
| Clock-pin slew | 150 ps at typical | partition 107.5 ps; top 99.8 ps | sign-off |
| Insertion delay | 2.7 ns in a partition, 5.1 ns through the hierarchy | 2.013 ns; 3.332 ns at the latest register | layout check |
| Hold buffers | under 2% of cell area per level | 0.77%; 1.04% | layout check |
| Spare cells | about 1% of cell area, a full cluster within 150 um of every register | 39 and 58 clusters; 136.5 um and 142.6 um at worst | layout check |
| Utilization | 62% partitions, 64% top's own area, placed within 3 points | placed 63.2%; top's own area 66.5% | floorplan check |
| Channels | at most 30 um | 19.7 to 20.2 um | layout check |
| Outline | near 2:1, die area within the locked ceilings | 4,518.2 x 2,230.2 um, 2.03:1 (1.3: 4,518.2 x 2,234.0 um); partition 1,105.0 x 1,564.9 um | sign-off goals |
| IR drop | 1% in a partition, 2% at the top | 0.085%; 0.091% (ideal supplies) | sign-off |
| Coverage | 90% of lines and branches | partition 99.07% and 98.52%; top 99.13% and 98.05% | sign-off |
| Mutants | sign-off's bars, at least 85% of all mutants caught | partition 96.7% (control logic 90%); top 90.0% (control logic 90%) with the bench of 1f37f10, 83.3% in the record run | sign-off (release runs) |
| Cells | 25,000 per partition, 34,000 at the top (plan) | 33,506 and 81,716 synthesized; cell area 765,470 um2 and 1,504,889 um2 | sign-off |

Final utilization is 65.3% in the partition and 90.8% of the top's core with the
partitions.

Power by class of release 1.3, each partition and the top's own logic
(doc/power/breakdown_1.2.rst and breakdown_1.3.rst, both totals equal to sign-off's). The
breakdown was not made again for 1.4:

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
  simulation through every chain; the layout check (skew per level and over both levels),
  the flat timing check, and the crossing check with the reset-domain check of the routed
  top (`make check-resets` runs the latter on the synthesized top); the equivalence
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
- `make shift-power` estimates each level's power and static drop in scan shift;
  `make power-estimate LEVEL=... STAGE=...` gives the router's power on the workload at a
  flow stage. `scripts/power_breakdown.py` sums sign-off's per-instance power by class and
  unit, `scripts/bank_duty.py` and `scripts/gate_duty.py` write the bank and gate tables of
  doc/power/, and `scripts/gate_slack.py` the gates' enable slacks from a sign-off run.
- `make doc-tables` regenerates the layout tables of the documents, `make lanes` the
  LANES sweep, `make model` the reference model's tests.
- `tests/run_bench.sh` runs the bench outside sign-off (`--long` adds the SF12 run and
  the far-start run, whose packets begin 300,000 chunks in, `--part` the partition's
  bench); `tests/relay/run.sh`, `tests/unit/*/run.sh` and `tests/scan/run.sh` run the
  relay, unit and scan shift benches.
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
| 1.4 | 6e75597 | 1f37f10 | 253a52f | the begin chunk carried whole (starts up to 2^19 - 1 chunks ahead); the power iteration started at the largest diagonal term; MAN_HI read back from the word the RAM took; the anchor kept at most W chunks old under any CTRL writes; four-phase handshakes with each side cleared by its own reset, and a reset-domain check; the partitions' clock pins delayed so that core_clk is one domain over both levels (0.480 ns); the scan chains traced in CI; a bench test for each fault, and bench checks that catch two more of the top's mutants |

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
