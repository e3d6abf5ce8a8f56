<!-- ========================================================================
     README.md
     Planet-SGDMA block: what it is, status, how to build
     ======================================================================== -->

# Planet-SGDMA

Planet-SGDMA is the scatter-gather DMA engine of an 8-port 3 Gb/s SAS/SATA
RAID-on-chip controller, built in IHP SG13G2 for a 135 MHz core clock. The
top level `sgdma_top` holds the AXI4 manager (128-bit data, 40-bit address),
the context manager with its element fetcher for 256 tags, the host arbiter,
the register port, the TAP and MBIST. It places one hardened slice,
`sgdma_slice`, four times. Each slice serves two drive ports with a reorder
tracker, frame buffers in four two-port SRAMs, a frame splitter and byte
realigners. The design has 19 SRAMs.

The design is **not signed off** yet. Both levels are laid out to GDS at
full size. The slice's whole sign-off run, in every mode at three corners,
ends `SIGNOFF PASS` (28 checks). The top's whole run ends `SIGNOFF FAIL`:
28 checks pass, timing in every mode and corner among them, and its drc
and lvs checks failed without judging the design (a DRC session stopped
for lack of memory, and LVS began before the slice's run had ended). Each
of the two passed when run alone on the same GDS (`runs/signoff.rst`).
The RTL is frozen (specification, section 9.7), so a later change needs a
reason from a report, a review finding or a failing test.
`signoff/pending` lists every open item with its reason.

![Routed top, run top-09](runs/sgdma_top_routed.png)

The routed top (run top-09, 8 um a pixel): the spine with the three
context SRAMs against its west edge, and the four slices stacked east of it,
slices 2 and 3 mirrored so that every slice's host pins face the centre.

## Targets and results

The table gives each target of the specification against the latest
measurement and the run that made it. Layout runs are listed in
`runs/runs.csv`, sign-off figures in `runs/signoff.csv`, and the sign-off
runs and own checks in `runs/signoff.rst`. The figures come from the RTL
frozen at commit 203668a with the tracker fix of review finding S15, laid
out as runs slice-16 and top-09 and signed off at commit a00a6e8, with the
bench of commit fb9b33f where a row says so.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice cells (synthesis) | 34,000 (17,000 planned) | 27,105 | slice-16 |
| Top cells of its own (synthesis) | 28,000 (14,000 planned) | 25,903 | top-09 |
| Tracker depth per port | 8 to 20 | 8 | slice-16 |
| Slice utilization at floorplan | 50% | 49.9% (outline of the frozen netlist) | slice-16 |
| Slice outline | about 2:1 | 1,013.3 x 2,022.3 um (2,049,156 um2) | slice-16 |
| Top die | column of four slices | 1,893.1 x 8,161.0 um (15,449,790 um2) | top-09 |
| Placed setup WNS, slow corner | -0.37 ns or better | slice +0.334 ns, top +0.806 ns | slice-16, top-09 |
| Setup and hold, every mode, both corners | no negative slack | slice +0.267 / +0.094 ns; top +0.043 / +0.049 ns | sign-off slack check |
| Flat timing across the hierarchy | no negative slack | every mode of both levels passes; top func +0.214 ns setup, +0.108 ns hold; shift and capture hold +0.028 ns | `make check-flat-timing` |
| Clock insertion, flat | 5.1 ns | 3.572 ns | `make check-clock-spread` |
| Clock skew across all slices, flat | 0.6 ns | 0.262 ns across the slices' registers, 0.302 ns with the top's own | `make check-clock-spread` |
| Slice utilization, routed | 60% (own limit) | 54.9% | `make check-utilization` |
| Static IR drop at 1.25 times, per level | 1.0% | slice 0.42% and 0.42%, top 0.68% and 0.62% (VDD, VSS) | `make check-supply-ir` |
| Static IR drop at 1.25 times, both levels | 2% | 1.10% and 1.04% | `make check-supply-ir` |
| Supply EM, worst segment | 0.35 of the LEF DC limit at 1.25 times | slice 0.58, top 0.59 of the limit (Metal1 rails) | `make check-supply-em` |
| DRC and LVS | clean | slice clean; top clean, each check run alone after the whole run lost both results (main rules; the extra rules passed once on the slice) | sign-off drc, lvs |
| Inbound rate, one slice | 91% or more | 99.2% | bench test=throughput |
| Outbound rate, one slice | 91% or more | 98.5% | bench test=throughput |
| Header to first host request | 12 cycles or fewer | 11 | bench test=throughput |
| Peak workload, aggregate AXI rate | | 32.65 Gb/s | bench test=workload |
| Bench runs passing on the RTL and both netlists | 12 of 12 | 12 of 12, from random and all-ones starts | sign-off bench, gatesim |
| Coverage, lines and branches | 90% | slice 98.8% and 97.7%; top 98.8% and 98.0% | sign-off coverage, bench of fb9b33f |
| Mutants caught, all and control | 85%, 70% | slice 26 of 30 and 17 of 20; top 26 of 30 and 18 of 20 | sign-off mutants |
| Scan chains shift | every chain | 20 chains at the top and 4 in each slice shift through, 37,492 cells | `make check-scan-shift` |
| Control outputs known after reset | every output | 25 slice and 65 top control outputs known | `make check-four-state` |
| Protocol models | pass | 7 configurations pass, 13 rule variants fail as expected | `make model` |
| Protocol rules caught when broken | P2, P3, P4, P12 | 4 of 4, on assertions inside the RTL | sign-off faults, `signoff/sgdma_slice_faults.toml` |
| Antenna, strict own check of the top GDS | no violation | 0 violations on every layer, with no credit for a diode reached only through an upper layer | `make check-antenna-strict` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the slice flow through placement with the flow's own
checks, equivalence of the placed slice against the RTL, early sign-off of
both levels, the floorplan check with its bad case, and the own layout
checks on their bad cases. The floorplan check fails on the placed slice's
utilization (53.1% against 50% +/- 3), a miss listed in
`tests/listed_misses/floorplan.txt` and `signoff/pending`. CI passes only
while the check fails on exactly the listed items.

`make signoff` builds both levels from the checkout to GDS, runs the
sign-off command on the slice and then the top, in every mode at the slow,
typical and fast corners, with `--record`, and then the project's own
checks: scan shift through every chain, the four-state reset simulation,
flat timing of every mode at both corners, clock insertion and skew,
utilization, supply current density and static drop, and the strict
antenna check of the top's merged GDS. The layouts take about fifteen
minutes on 15 cores and the slice's sign-off run about half an hour. The
top's run takes about five hours, most of it in its DRC, LVS and timing
audit, and its DRC needs over 30 GB of memory, so nothing else large
should run beside it. `make layout` builds both levels, and `make model` runs the
protocol models (outside CI).

The project needs the sign-off command `signoff`, which judges every level,
OpenROAD, KLayout, Verilator and the IHP SG13G2 kit in `$PDK_ROOT`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`. `build/` may be a link to a
folder outside the checkout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, wrappers in `rtl/common` |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models of walks, tags and the tracker |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts and settings by stage |
| `tools/` | tool commands, the synthesis script, hooks and notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, sign-off figures, run records and the layout pictures |
| `scripts/` | the project's own checks and their benches |
| `mk/` | make rules for CI, sign-off, own checks and models |
| `tests/cases/` | bad inputs that each own check must fail on |
